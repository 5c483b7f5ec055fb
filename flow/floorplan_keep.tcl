# Lufira-HMR floorplan on a kept outline

source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

log_step "reading $netlist"
load_libraries
read_verilog $netlist
link_design $design_name
read_constraints
check_constraints

# Take the die from the layout whose outline is kept
# A later release keeps the outline of the release it follows, whatever its own cell area,
# so the die comes from that release's DEF and the core lies the usual margin inside it.
set outline_def $::env(FLOORPLAN_OUTLINE_DEF)
set def_file [open $outline_def]
set def_text [read $def_file]
close $def_file
if {![regexp {UNITS DISTANCE MICRONS ([0-9]+) ;} $def_text -> def_units]} {
  error "no distance units in $outline_def"
}
if {![regexp {DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;} $def_text -> die_x die_y]} {
  error "no rectangular die in $outline_def"
}
set die_width [expr {double($die_x) / $def_units}]
set die_height [expr {double($die_y) / $def_units}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "outline of %s: die %.3f x %.3f um, core %.3f x %.3f um" \
  $outline_def $die_width $die_height $core_width $core_height]

# Report the utilization that the kept core gives this netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> function vt
  if {[info exists function] && [dict exists $scan_twins $function]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins $function]_ASAP7_75t_$vt]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  unset -nocomplain function
  set cell_area [expr {$cell_area + $area}]
}
puts [format "scan netlist: %.1f um2 of cells, %.1f um2 of macros, starting utilization %.2f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the die, rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

save_stage 2_1_floorplan
