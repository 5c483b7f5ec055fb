# Lufira-HMR spare cells

source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

# folders and stages
set start_dir [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/flow"}]
set start_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "6_final"}]
set eco_dir [expr {[info exists ::env(ECO_RESULTS)] ? $::env(ECO_RESULTS) : "build/functional_eco"}]
set spares_stage 6_2_spares

# Read the patched database
log_step "database $start_dir/$start_stage"
set results_dir $start_dir
load_stage $start_stage
set results_dir $eco_dir
set reports_dir $eco_dir/reports
file mkdir $reports_dir

# Take the fillers out so that the spares find room
log_step "fillers out"
remove_fillers

# Count the standard cells, taps and fillers aside
set standard_cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} continue
  incr standard_cells
}

# Fail on a database that already holds spares
if {[[block] findInst spare_tie_band_00] ne "NULL"} {
  error "the database already holds spare cells"
}

# Check that the kit has every spare master
set masters [list $tie_master $flop_master]
foreach {kind first second} $cluster_cells {
  lappend masters $first $second
}
foreach master $masters {
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    error "the kit has no cell $master"
  }
}

# Size the spares at the spare share of the standard cells, with a flop in every second cluster
set cluster_size [expr {[llength $cluster_cells] / 3 + 0.5}]
set cluster_count [expr {round($spare_share * $standard_cells / $cluster_size)}]
puts [format "%d standard cells: %d clusters of %.1f spares" $standard_cells $cluster_count $cluster_size]

# Units that a later fix is most likely to reach, with their shares of the focused clusters
# Half the clusters go to these units and half are spread over the band, so that the units
# get several times the band's density.
set focus_share 0.5
set focus_units {
  list_walker        u_front.u_list_walker 0.40
  classifier         u_front.u_classifier  0.25
  completion_builder u_cpl_builder         0.35
}
set focus_count [expr {round($focus_share * $cluster_count)}]
set band_count [expr {$cluster_count - $focus_count}]

# Find the logic band: the core below the line-bank row
set core [[block] getCoreArea]
set row_bottom [$core yMax]
foreach inst [macro_insts] {
  if {[[$inst getMaster] getName] eq $line_bank_master} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
  }
}
set band [list [$core xMin] [$core yMin] [$core xMax] [expr {$row_bottom - [dbu $macro_halo_y]}]]
lassign [lmap value $band { microns $value }] band_x0 band_y0 band_x1 band_y1
puts [format "logic band x %.1f to %.1f um, y %.1f to %.1f um" $band_x0 $band_x1 $band_y0 $band_y1]

# Keep-out of each macro: its halo and a margin for the cluster's width
set cluster_margin [dbu 4.0]
set keepouts [lmap inst [macro_insts] {
  set box [$inst getBBox]
  list [expr {[$box xMin] - [dbu $macro_halo_x] - $cluster_margin}] \
    [expr {[$box yMin] - [dbu $macro_halo_y] - $cluster_margin}] \
    [expr {[$box xMax] + [dbu $macro_halo_x] + $cluster_margin}] \
    [expr {[$box yMax] + [dbu $macro_halo_y] + $cluster_margin}]
}]

# Move a cluster centre out of any macro keep-out, to the nearest edge inside the band
proc clear_of_macros {x y} {
  lassign $::band band_x0 band_y0 band_x1 band_y1
  foreach keepout $::keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves {}
    if {$x0 > $band_x0} { lappend moves [list [expr {$x - $x0}] $x0 $y] }
    if {$x1 < $band_x1} { lappend moves [list [expr {$x1 - $x}] $x1 $y] }
    if {$y1 < $band_y1} { lappend moves [list [expr {$y1 - $y}] $x $y1] }
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# Spread the band's clusters on a grid about three times as wide as high
set centres {}
set grid_rows [expr {max(1, round(sqrt($band_count / 3.0)))}]
set grid_columns [expr {int(ceil(double($band_count) / $grid_rows))}]
lassign $band band_x0 band_y0 band_x1 band_y1
set placed 0
for {set row 0} {$row < $grid_rows && $placed < $band_count} {incr row} {
  for {set column 0} {$column < $grid_columns && $placed < $band_count} {incr column} {
    set x [expr {round($band_x0 + ($column + 0.5) * ($band_x1 - $band_x0) / $grid_columns)}]
    set y [expr {round($band_y0 + ($row + 0.5) * ($band_y1 - $band_y0) / $grid_rows)}]
    lappend centres band [format %02d $placed] {*}[clear_of_macros $x $y]
    incr placed
  }
}

# Find each unit's cells and cut them into groups of equal count from west to east
# Each group's centroid takes one cluster, so the clusters follow the unit's own spread.
foreach {region prefix share} $focus_units {
  set points {}
  foreach inst [[block] getInsts] {
    if {![string match $prefix.* [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] == 0} {
    error "no instance matches $prefix.*"
  }
  set points [lsort -integer -index 0 $points]
  set count [expr {max(1, round($share * $focus_count))}]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  puts [format "%s: %d cells of %s.*, centroid %.1f %.1f um, %d clusters" $region [llength $points] $prefix \
    [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] $count]
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * [llength $points] / $count}]
    set last [expr {($group + 1) * [llength $points] / $count - 1}]
    set group_xs [lrange $xs $first $last]
    set group_ys [lrange $ys $first $last]
    set x [expr {[tcl::mathop::+ {*}$group_xs] / [llength $group_xs]}]
    set y [expr {[tcl::mathop::+ {*}$group_ys] / [llength $group_ys]}]
    lappend centres $region [format %02d $group] {*}[clear_of_macros $x $y]
  }
}

# Create a spare at a cluster's centre, placed but not yet legal
proc add_spare {name master x y} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Tie every input of a spare to the cluster's tie net, a flop's clock pin included
proc tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm connect $net
    }
  }
}

# Record every cell's place, so that a move can be caught
set start_places {}
foreach inst [[block] getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# Create the clusters
# Gates are set dont_touch so that later repairs leave them alone. Flops stay free, because a
# dont_touch flop stops the clock tree builder, and their clock pin is tied with the inputs.
log_step "creating spares"
set spares {}
set cluster_index 0
foreach {region number x y} $centres {
  set cluster ${region}_$number
  set net [odb::dbNet_create [block] spare_low_$cluster]
  $net setSigType SIGNAL
  set tie [add_spare spare_tie_$cluster $tie_master $x $y]
  [$tie findITerm L] connect $net
  $tie setDoNotTouch 1
  lappend spares [list [$tie getName] tie $region $cluster]
  set index 0
  foreach {kind first second} $cluster_cells {
    set master [expr {$cluster_index % 2 == 0 ? $first : $second}]
    set offset_x [expr {$x + ($index % 6 - 3) * [dbu 1.0]}]
    set offset_y [expr {$y + ($index / 6) * [[[lindex [[block] getRows] 0] getSite] getHeight]}]
    set inst [add_spare spare_${cluster}_[format %02d $index] $master $offset_x $offset_y]
    tie_inputs $inst $net
    $inst setDoNotTouch 1
    lappend spares [list [$inst getName] $kind $region $cluster]
    incr index
  }
  if {$cluster_index % 2 == 0} {
    set inst [add_spare spare_flop_$cluster $flop_master $x $y]
    tie_inputs $inst $net
    lappend spares [list [$inst getName] flop $region $cluster]
  }
  $net setDoNotTouch 1
  incr cluster_index
}
global_connect
puts "[llength $spares] cells in $cluster_index clusters, tie cells included"

# Legalize the spares with every other cell locked
log_step "legalizing spares"
set locked {}
foreach inst [[block] getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Fail if any cell of the start moved
set moved {}
dict for {name place} $start_places {
  set inst [[block] findInst $name]
  if {$inst eq "NULL" || [list [$inst getLocation] [$inst getOrient]] ne $place} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "[llength $moved] cells of the start moved, first [lrange $moved 0 4]"
}
puts "no cell of the start moved"

# Fail on a spare inside a macro keep-out
set intruders {}
foreach record $spares {
  set box [[[block] findInst [lindex $record 0]] getBBox]
  foreach inst [macro_insts] {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] + [dbu $macro_halo_x] && [$box xMax] > [$macro xMin] - [dbu $macro_halo_x] &&
        [$box yMin] < [$macro yMax] + [dbu $macro_halo_y] && [$box yMax] > [$macro yMin] - [dbu $macro_halo_y]} {
      lappend intruders [lindex $record 0]
    }
  }
}
if {[llength $intruders]} {
  error "[llength $intruders] spares inside a macro keep-out, first [lrange $intruders 0 4]"
}

# Write the spare list and its summary
set channel [open $reports_dir/spares.csv w]
puts $channel "# generated by flow/eco_spares.tcl: every spare cell and tie cell, with its lower-left corner in um"
puts $channel "instance,master,kind,region,cluster,x_um,y_um,orientation"
set kind_counts {}
set region_counts {}
foreach record $spares {
  lassign $record name kind region cluster
  set inst [[block] findInst $name]
  lassign [lmap value [$inst getLocation] { format %.3f [microns $value] }] x y
  puts $channel [join [list $name [[$inst getMaster] getName] $kind $region $cluster $x $y [$inst getOrient]] ,]
  dict incr kind_counts $kind
  dict incr region_counts "$region $kind"
  dict incr region_counts "$region total"
}
close $channel

set kinds {inverter buffer nand2 nor2 and_or and_or_inverting mux flop tie}
proc column_width {kind} {
  return [expr {max(6, [string length $kind])}]
}
set regions [concat band [lmap {region prefix share} $focus_units { set region }]]
set spare_count [expr {[llength $spares] - [dict get $kind_counts tie]}]
set lines [list "# generated by flow/eco_spares.tcl: spare cells by kind and region" \
  [format "%d spares and %d tie cells for %d standard cells (%.2f%%)" $spare_count [dict get $kind_counts tie] \
    $standard_cells [expr {100.0 * $spare_count / $standard_cells}]] \
  [format "%-20s%s %6s" region [join [lmap kind $kinds { format " %*s" [column_width $kind] $kind }] ""] total]]
foreach region $regions {
  set row [format %-20s $region]
  foreach kind $kinds {
    append row [format " %*d" [column_width $kind] [expr {[dict exists $region_counts "$region $kind"] ? [dict get $region_counts "$region $kind"] : 0}]]
  }
  lappend lines "$row [format %6d [dict get $region_counts "$region total"]]"
}
set row [format %-20s all]
foreach kind $kinds {
  append row [format " %*d" [column_width $kind] [dict get $kind_counts $kind]]
}
lappend lines "$row [format %6d [llength $spares]]"
set channel [open $reports_dir/spares_summary.txt w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines 1 end] \n]

# Write the names for the layout picture
set channel [open $reports_dir/spares.txt w]
puts $channel [join [lmap record $spares { lindex $record 0 }] \n]
close $channel

save_stage $spares_stage
