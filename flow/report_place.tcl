# Lufira-HMR placement report

source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count
load_stage 3_3_placed
file mkdir $reports_dir
set report $reports_dir/3_place.rpt
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 30}]

log_step "timing at the slow corner, func mode, wires estimated from placement"
estimate_parasitics -placement

proc hierarchy {pin} {
  set name [get_full_name $pin]
  if {[regexp {^((u_[a-z_]+\.)*u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return "(top)"
}

# Split each worst path into cell and wire delay and count its logic levels
proc path_table {count} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    set points [get_property $path_end points]
    set cell_delay 0.0
    set wire_delay 0.0
    set levels 0
    set previous ""
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne ""} {
        set delta [expr {$arrival - $previous}]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          set cell_delay [expr {$cell_delay + $delta}]
          incr levels
        } else {
          set wire_delay [expr {$wire_delay + $delta}]
        }
      }
      set previous $arrival
    }
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    lappend rows [list [get_property $path_end slack] [expr {$levels - 1}] $cell_delay $wire_delay \
      [hierarchy $start] [hierarchy $end] [get_full_name $start] [get_full_name $end]]
  }
  return $rows
}

set rows [path_table $path_count]
set table [format "%8s %6s %8s %8s  %-28s %-28s %s\n" slack levels cell wire from to "startpoint -> endpoint"]
foreach row $rows {
  lassign $row slack levels cell wire from to start end
  append table [format "%8.1f %6d %8.1f %8.1f  %-28s %-28s %s -> %s\n" \
    $slack $levels $cell $wire $from $to $start $end]
}

# Count the failing endpoints by the units they start and end in
set by_units {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set key "[hierarchy [get_property $path_end startpoint]] -> [hierarchy [get_property $path_end endpoint]]"
  dict incr by_units $key
}
set units ""
foreach {key count} [lsort -integer -decreasing -stride 2 -index 1 $by_units] {
  append units [format "%6d  %s\n" $count $key]
}
if {$units eq ""} {
  set units "  none\n"
}

sta::with_output_to_variable area_text {report_design_area}
sta::with_output_to_variable wns_text {report_worst_slack -max -digits 1}
sta::with_output_to_variable tns_text {report_tns -max -digits 1}
sta::with_output_to_variable hold_text {report_worst_slack -min -digits 1}
sta::with_output_to_variable paths_text {
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {slew capacitance fanout} -digits 1
}

# Write the worst setup paths in nanoseconds, for scripts/group_paths.py
set_cmd_units -time ns -capacitance fF
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout cap slew input_pins} -digits 4 > $reports_dir/3_place_worst_paths.rpt
set_cmd_units -time ps -capacitance fF

# Estimate congestion by a global route
log_step "global route for a congestion estimate"
global_route -allow_congestion -verbose

# Map the routing demand over capacity in tiles of about 10 um, the worse direction of each gcell counted
proc congestion_map {tile_um} {
  set grid [[block] getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [[block] getDieArea]
  set tile [dbu $tile_um]
  set columns [expr {int(ceil(double([$die xMax]) / $tile))}]
  set rows [expr {int(ceil(double([$die yMax]) / $tile))}]
  set layers {}
  foreach name [list M2 M3 M4 M5 M6 M7] {
    set layer [[[ord::get_db] getTech] findLayer $name]
    lappend layers $layer [$layer getDirection]
  }
  set worst {}
  set over 0
  for {set i 0} {$i < [llength $xs]} {incr i} {
    set column [expr {[lindex $xs $i] / $tile}]
    for {set j 0} {$j < [llength $ys]} {incr j} {
      set row [expr {[lindex $ys $j] / $tile}]
      foreach direction {HORIZONTAL VERTICAL} {
        set capacity 0
        set usage 0
        foreach {layer layer_direction} $layers {
          if {$layer_direction ne $direction} continue
          set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
          set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
        }
        if {$capacity > 0} {
          set ratio [expr {double($usage) / $capacity}]
          if {$ratio > 1.0} {
            incr over
          }
          set key "$column,$row"
          if {![dict exists $worst $key] || [dict get $worst $key] < $ratio} {
            dict set worst $key $ratio
          }
        }
      }
    }
  }
  set macro_boxes [lmap inst [macro_insts] { $inst getBBox }]
  set text [format "Worst routing demand over capacity in each %.0f um tile, north at the top:\n" $tile_um]
  append text "  ' ' under 50%, '.' to 70%, '-' to 85%, 'o' to 100%, 'X' over 100%, '#' macro\n"
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    append text "  |"
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {($column + 0.5) * $tile}]
      set y [expr {($row + 0.5) * $tile}]
      set in_macro 0
      foreach box $macro_boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          set in_macro 1
        }
      }
      if {$in_macro} {
        append text "#"
        continue
      }
      set ratio [expr {[dict exists $worst "$column,$row"] ? [dict get $worst "$column,$row"] : 0}]
      append text [expr {$ratio > 1.0 ? "X" : $ratio > 0.85 ? "o" : $ratio > 0.7 ? "-" : $ratio > 0.5 ? "." : " "}]
    }
    append text "|\n"
  }
  append text [format "%d of %d gcell directions over capacity\n" $over [expr {2 * [llength $xs] * [llength $ys]}]]
  return $text
}
set congestion_text [congestion_map 6.0]

set file [open $report w]
puts $file "Lufira-HMR after detailed placement: SS corner, func mode, placement parasitics, ideal clock\n"
puts $file "$wns_text$tns_text$hold_text"
puts $file $area_text
puts $file "Worst $path_count endpoints (ps; levels are cells between the launching register and the endpoint)\n"
puts $file $table
puts $file "Failing endpoints by start and end unit\n"
puts $file $units
puts $file $congestion_text
puts $file $paths_text
close $file
puts "$wns_text$tns_text$area_text"
puts $table
puts $units
puts $congestion_text
puts "report written to $report"
