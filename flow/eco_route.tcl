# Lufira-HMR routing of added cells

source [file join [file dirname [info script]] scenes.tcl]
set_thread_count $thread_count

# folders, stages and constraints
# The added cells are the spare cells and a functional patch, where there is one; stepping A's
# final database adds only the spare cells. The base is the routed database that the cells are
# added to, and the start is the database with them placed.
set base_dir [expr {[info exists ::env(ECO_BASE_DIR)] ? $::env(ECO_BASE_DIR) : "build/flow"}]
set start_dir [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/functional_eco"}]
set start_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "6_2_spares"}]
set eco_dir [expr {[info exists ::env(ECO_RESULTS)] ? $::env(ECO_RESULTS) : "build/functional_eco"}]
if {[info exists ::env(ECO_FUNC_SDC)]} {
  set func_sdc $::env(ECO_FUNC_SDC)
}
set mode_sdcs [list func $func_sdc shift constraints/lufira_hmr_shift.sdc]

# Name a master without its Vt
proc master_base {name} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $name {}]
}

# Tell a filler cell by its master
proc is_filler {master} {
  return [string match FILLER* [$master getName]]
}

# List the pins of a net as instance/pin names, ports by their names
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# List the supply nets' wires on M8 and M9 and their vias from M7 up
proc grid_shapes {} {
  set shapes {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
          if {$layer ni {M7-M8 M8-M9}} continue
        } else {
          set layer [[$box getTechLayer] getName]
          if {$layer ni {M8 M9}} continue
        }
        lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Record the routed base: every cell's master and place, every net's pins and the grid above M7
log_step "base $base_dir/6_final"
read_db $base_dir/6_final.odb
set base_cells {}
foreach inst [[block] getInsts] {
  if {[is_filler [$inst getMaster]]} continue
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set base_nets {}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set base_nets [$net getName] [net_pins $net]
}
set base_grid [grid_shapes]
puts "base: [dict size $base_cells] cells, [dict size $base_nets] signal and clock nets, [llength $base_grid] grid shapes on V7, M8, V8 and M9"

# Clear the session, since it holds one database at a time
ord::clear

# Read the database with the patch and the spares
log_step "database $start_dir/$start_stage"
set results_dir $start_dir
load_scenes $start_stage
set results_dir $eco_dir
set reports_dir $eco_dir/reports
file mkdir $reports_dir
set clock_tree_built 1
read_modes

# Sort the cells against the base
# A cell whose new master keeps the old one's outline and pins, as a change of Vt does, keeps
# its wires.
proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lappend shapes [list [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc same_footprint {first second} {
  if {[$first getWidth] != [$second getWidth] || [$first getHeight] != [$second getHeight]} {
    return 0
  }
  foreach mterm [$first getMTerms] {
    set other [$second findMTerm [$mterm getName]]
    if {$other eq "NULL" || [pin_shapes $mterm] ne [pin_shapes $other]} {
      return 0
    }
  }
  return 1
}

proc changed_cells {} {
  set changes [dict create added {} removed {} resized {} vt_changed {} moved {} new_footprint {}]
  set present {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[is_filler $master]} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $::base_cells $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $::base_cells $name] old_master old_location old_orient
    if {$old_master ne [$master getName]} {
      dict lappend changes [expr {[master_base $old_master] eq [master_base [$master getName]] ? "vt_changed" : "resized"}] $name
      if {![same_footprint [[ord::get_db] findMaster $old_master] $master]} {
        dict lappend changes new_footprint $name
      }
    }
    if {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
      dict lappend changes moved $name
    }
  }
  foreach name [dict keys $::base_cells] {
    if {![dict exists $present $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

proc report_changes {title changes} {
  puts "-- cells against the base, $title"
  foreach kind {added removed resized vt_changed moved new_footprint} {
    puts [format "  %-14s %6d" $kind [llength [dict get $changes $kind]]]
  }
}

set changes [changed_cells]
report_changes "at the start" $changes
set patch_cells [lmap name [dict get $changes added] {
  if {[string match spare_* $name]} continue else { set name }
}]
set spare_cells [lmap name [dict get $changes added] {
  if {[string match spare_* $name]} { set name } else continue
}]
puts "[llength $patch_cells] cells added by the patch, [llength $spare_cells] spare and tie cells"

# Find the nets to route: new nets, nets whose pins changed, nets on moved cells or cells of
# another footprint, and any other net with pins but no wire
proc touched_nets {changes} {
  set moved_cells {}
  foreach kind {moved new_footprint} {
    foreach name [dict get $changes $kind] {
      dict set moved_cells $name 1
    }
  }
  set touched {}
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [net_pins $net]
    if {[llength $pins] < 2} continue
    if {![dict exists $::base_nets $name]} {
      dict set touched $name new
    } elseif {[dict get $::base_nets $name] ne $pins} {
      dict set touched $name pins
    } elseif {[$net getWire] eq "NULL"} {
      dict set touched $name unwired
    } else {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved_cells [[$iterm getInst] getName]]} {
          dict set touched $name moved
          break
        }
      }
    }
  }
  return $touched
}

# Time the layout with a set of extracted wires
# The SDC sets the port budgets from the registers' mean clock arrival when it is read, so it
# is read again once the wires are in, and the wires once more after it.
proc time_extracted {spef title} {
  read_spef $spef
  read_modes
  read_spef $spef
  return [report_scenes $title]
}

# Time the start with the base's extracted wires; new nets have none yet
log_step "timing at the start"
set before [time_extracted $base_dir/6_final.spef "start, base parasitics, new nets without wires"]
write_stage_report $reports_dir/6_eco_route_start.rpt "start, base parasitics, new nets without wires"
read_spef $base_dir/6_final.spef

# Return the worst slack of the paths through a set of cells in each scene
proc worst_slack_through {cells side} {
  set pins [get_pins -of_objects [get_cells $cells]]
  set worst {}
  foreach scene $::scene_names {
    set paths [find_timing_paths -through $pins -path_delay $side -scenes $scene -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "inf"}]
    lappend worst $scene $slack
  }
  return $worst
}

# Return the worst slack of all scenes
proc worst_of {slacks} {
  return [tcl::mathfunc::min inf {*}[lmap {scene slack} $slacks { set slack }]]
}

# Take the fillers out, so that repaired cells find room
log_step "fillers out"
remove_fillers
global_route -start_incremental

# Repair the patch's paths on placement wires, only where they miss
# Every cell and net outside the patch is held, so the repair can only size and buffer the
# patch's own cells and nets, and the clock tree stays as it is.
set setup_margin 10
set hold_margin 5
set repaired {}
if {[llength $patch_cells]} {
  estimate_parasitics -placement
  set patch_setup [worst_slack_through $patch_cells max]
  set patch_hold [worst_slack_through $patch_cells min]
  puts "patch paths on placement wires: setup $patch_setup; hold $patch_hold"
  if {[worst_of $patch_setup] < $setup_margin || [worst_of $patch_hold] < $hold_margin} {
    log_step "repairing the patch's paths"
    set patch_set {}
    foreach name $patch_cells {
      dict set patch_set $name 1
    }
    set held {}
    foreach inst [[block] getInsts] {
      if {[dict exists $patch_set [$inst getName]] || [$inst isDoNotTouch]} continue
      $inst setDoNotTouch 1
      lappend held $inst
    }
    foreach net [[block] getNets] {
      if {[$net isDoNotTouch]} continue
      set ours 0
      foreach iterm [$net getITerms] {
        if {[dict exists $patch_set [[$iterm getInst] getName]]} {
          set ours 1
          break
        }
      }
      if {!$ours || [$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    set masters_before {}
    foreach inst [[block] getInsts] {
      dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal -skip_last_gasp -skip_cell_moves
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
    foreach object $held {
      $object setDoNotTouch 0
    }
    foreach inst [[block] getInsts] {
      set name [$inst getName]
      if {![dict exists $masters_before $name]} {
        dict set repaired $name added
      } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        dict set repaired $name resized
      }
    }
    puts "the repair touched [dict size $repaired] cells"
    puts "patch paths after repair: setup [worst_slack_through $patch_cells max]; hold [worst_slack_through $patch_cells min]"
  }
}

# Legalize the repaired cells around the others, which stay where they are
if {[dict size $repaired]} {
  log_step "detailed placement"
  set locked {}
  foreach inst [[block] getInsts] {
    if {[dict exists $repaired [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Destroy the wires of the touched nets and route them globally
# Nets that the earlier stages made are not yet known to the incremental router, so each
# touched net's pins are taken off and put back inside the session, with dont_touch lifted
# for the moment.
log_step "incremental global route"
set changes [changed_cells]
set touched [touched_nets $changes]
set reasons {}
dict for {name reason} $touched {
  dict incr reasons $reason
}
puts "[dict size $touched] nets to route: $reasons"
set clock_nets [lmap name [dict keys $touched] {
  if {[[[block] findNet $name] getSigType] eq "CLOCK"} { set name } else continue
}]
puts "clock nets among them: [llength $clock_nets] [lrange $clock_nets 0 9]"
dict for {name reason} $touched {
  set net [[block] findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $inst_held
  }
  $net setDoNotTouch $net_held
}
global_route -end_incremental
set unguided [lmap name [dict keys $touched] {
  if {[llength [[[block] findNet $name] getGuides]] == 0} { set name } else continue
}]
if {[llength $unguided]} {
  error "[llength $unguided] touched nets got no global route, first [lrange $unguided 0 4]"
}
set antenna_count [check_antennas -report_file $reports_dir/6_eco_global_antenna.rpt]
puts "antenna violations on global routes: $antenna_count"
if {$antenna_count > 0} {
  repair_antennas -ratio_margin 30
  check_placement -verbose
}

# Keep M5 off the macro pin columns while routing, as the base routing does
set m5 [[[ord::get_db] getTech] findLayer M5]
set pin_blockages {}
foreach inst [macro_insts] {
  set boxes [lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    $iterm getBBox
  }]
  set margin [dbu 0.036]
  lappend pin_blockages [odb::dbObstruction_create [block] $m5 \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin}] \
    [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin}] \
    [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
}

# Route the open nets in detail, once more from the wires left if a few markers remain
log_step "detailed route"
set drc_report $reports_dir/6_eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set route_violations [route_violations $drc_report]
puts "routing violations after detailed route: $route_violations"
if {$route_violations > 0 && $route_violations <= 20} {
  log_step "detailed route again, from $route_violations violations"
  detailed_route -output_drc $drc_report -verbose 1
  set route_violations [route_violations $drc_report]
}
foreach blockage $pin_blockages {
  odb::dbObstruction_destroy $blockage
}
if {$route_violations > 0} {
  write_db $eco_dir/6_eco_route_failed.odb
  error "detailed routing left $route_violations violations, listed in $drc_report"
}
set antenna_count [check_antennas -report_file $reports_dir/6_eco_antenna.rpt]
puts "antenna violations after detailed routing: $antenna_count"
if {$antenna_count > 0} {
  error "detailed routing left $antenna_count antenna violations"
}

# Fill the rows again, with fillers of each flavour in use, since a filler takes the implant
# of the cells beside it
log_step "fill"
set flavours {}
foreach inst [[block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> tag]} {
    dict set flavours $tag 1
  }
}
set fill_cells [concat {*}[lmap tag [dict keys $flavours] { list FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag }]]
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies

# Check the filled layout's antennas, routing rules and the grid above M7
log_step "final checks"
set antenna_count [check_antennas -report_file $reports_dir/6_antenna.rpt]
drt::check_drc -output_file $reports_dir/6_drc.rpt
set violations [route_violations $reports_dir/6_drc.rpt]
puts "antenna violations: $antenna_count, routing violations: $violations"
if {$antenna_count > 0 || $violations > 0} {
  error "the ECO layout breaks the rules, see $reports_dir/6_antenna.rpt and 6_drc.rpt"
}
set final_grid [grid_shapes]
if {$final_grid ne $base_grid} {
  error "the grid on V7, M8, V8 and M9 differs from the base ([llength $final_grid] shapes against [llength $base_grid])"
}
puts "grid on V7, M8, V8 and M9: all [llength $final_grid] shapes as in the base"
set changes [changed_cells]
report_changes "in the final layout" $changes
report_design_area

# Write the database and the DEF before extraction, which drops the router's patches
log_step "final views"
save_stage 6_final 1
write_verilog -remove_cells [concat $tap_master $fill_cells] $eco_dir/6_final.v
write_sdc -mode func $eco_dir/6_final.sdc
write_sdc -mode shift $eco_dir/6_final_shift.sdc

# List the patch's cells for the layout picture
set channel [open $reports_dir/patch_cells.txt w]
puts $channel [join $patch_cells \n]
close $channel

# Time the extracted layout at every scene, with M8 and M9 priced as in the base
log_step "extraction"
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
write_spef $eco_dir/6_final.spef
set after [time_extracted $eco_dir/6_final.spef "added cells, extracted"]
report_macro_clocks $clock_port
write_stage_report $reports_dir/6_final.rpt "added cells, routed, extracted"

# Compare the figures before and after, in the log and in a summary
set lines [list "# generated by flow/eco_route.tcl: the added cells' routing, against the base $base_dir" \
  "start $start_dir/$start_stage, constraints $func_sdc" \
  "cells added by the patch: [llength $patch_cells]; spare and tie cells: [llength $spare_cells]; cells touched by timing repair: [dict size $repaired]" \
  "nets routed again: [dict size $touched] ($reasons), of them clock nets: [llength $clock_nets]" \
  "routing violations after detailed route: $route_violations; after fill: $violations; antenna violations: $antenna_count" \
  [format "%-12s %19s %19s %19s %19s" scene "setup WNS ps" "setup TNS ps" "hold WNS ps" "hold TNS ps"]]
foreach scene $scene_names {
  lassign [dict get $before $scene] setup_before total_before hold_before hold_total_before
  lassign [dict get $after $scene] setup_after total_after hold_after hold_total_after
  lappend lines [format "%-12s %8.1f -> %8.1f %8.1f -> %8.1f %8.1f -> %8.1f %8.1f -> %8.1f" $scene \
    $setup_before $setup_after $total_before $total_after $hold_before $hold_after $hold_total_before $hold_total_after]
}
set channel [open $reports_dir/6_eco_route_summary.txt w]
puts $channel [join $lines \n]
close $channel
puts "-- added cells, before and after"
puts [join [lrange $lines 1 end] \n]
set worst_setup [tcl::mathfunc::min {*}[lmap {scene figures} $after { lindex $figures 0 }]]
set worst_hold [tcl::mathfunc::min {*}[lmap {scene figures} $after { lindex $figures 2 }]]
if {$worst_setup < 0 || $worst_hold < 0} {
  error [format "the ECO layout misses timing: setup %.1f ps, hold %.1f ps" $worst_setup $worst_hold]
}
