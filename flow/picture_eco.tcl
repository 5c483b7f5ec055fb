# Lufira-HMR ECO layout picture

source [file join [file dirname [info script]] config.tcl]

# The highlights need the window, so this script runs in the GUI on an offscreen display,
# which stays open on an error unless the script ends it.
if {[catch {
# Read the layout, with the SLVT abstracts that stepping B's rounds may bring
set slvt_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [list $tech_lef {*}$cell_lefs $slvt_lef {*}$macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Highlight the cells named in each list, one colour for each list
# PICTURE_LISTS holds files of instance names, one a line; a missing file is an error, and an
# empty one highlights nothing.
set group 0
foreach file [split [expr {[info exists ::env(PICTURE_LISTS)] ? $::env(PICTURE_LISTS) : ""}]] {
  if {$file eq ""} continue
  set channel [open $file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set count 0
  foreach name $names {
    if {$name eq ""} continue
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      error "$file names $name, which the layout does not hold"
    }
    gui::highlight_inst $name $group
    incr count
  }
  puts "highlight group $group: $count cells from $file"
  incr group
}

# Highlight the nets named in PICTURE_NETS, a file of net names, in the next colour
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
  set channel [open $::env(PICTURE_NETS)]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set count 0
  foreach name $names {
    if {$name eq ""} continue
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
      error "$::env(PICTURE_NETS) names net $name, which the layout does not hold"
    }
    gui::highlight_net $name $group
    incr count
  }
  puts "highlight group $group: $count nets from $::env(PICTURE_NETS)"
}

# Hide the supply nets, the routing layers and the fillers, so that the cells, macros and
# highlights show
foreach control {Nets/Power Nets/Ground Misc/Instances/Names Misc/Instances/Pins {Instances/Physical/Fill cell}} {
  gui::set_display_controls $control visible false
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  gui::set_display_controls Layers/$layer visible false
}

file mkdir [file dirname $::env(PICTURE_PNG)]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
# Fit the view first, since the window has no view of its own until it is shown
file delete $::env(PICTURE_PNG)
gui::fit
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width $width $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
  error "no picture was written to $::env(PICTURE_PNG)"
}
puts "picture written to $::env(PICTURE_PNG)"
} message]} {
  puts "Error: $message"
  exit 1
}
exit
