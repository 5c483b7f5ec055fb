# Lufira-HMR metal-only ECO

source [file join [file dirname [info script]] scenes.tcl]
set_thread_count $thread_count

# stepping, folders and constraints
set stepping [expr {[info exists ::env(METAL_ECO_STEPPING)] ? $::env(METAL_ECO_STEPPING) : "A"}]
set start_dir [expr {[info exists ::env(METAL_ECO_START)] ? $::env(METAL_ECO_START) : "build/final"}]
set eco_dir [expr {[info exists ::env(METAL_ECO_RESULTS)] ? $::env(METAL_ECO_RESULTS) : "build/metal-eco/A"}]
set spare_list [expr {[info exists ::env(METAL_ECO_SPARES)] ? $::env(METAL_ECO_SPARES) : "build/spares/reports/spares.csv"}]
if {[info exists ::env(METAL_ECO_SDC)]} {
  set func_sdc $::env(METAL_ECO_SDC)
}
set mode_sdcs [list func $func_sdc shift constraints/lufira_hmr_shift.sdc]
set reports_dir $eco_dir/reports
file mkdir $reports_dir

# Plan the change on the base's own spares
log_step "plan from $start_dir/6_final.def"
set plan_file $eco_dir/metal_eco_plan.txt
exec python3 [file join [file dirname [info script]] .. scripts metal_eco_plan.py] \
  --def $start_dir/6_final.def --spares $spare_list --plan $plan_file \
  --record $reports_dir/metal_eco_cells.csv --usage $reports_dir/metal_eco_spares.txt >@ stdout 2>@ stderr

# List the pins of a net as instance/pin names, ports by their names
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# List every cell, fill and taps included, with its master, place and orientation
proc cell_places {} {
  set places {}
  foreach inst [[block] getInsts] {
    lappend places [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $places]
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

# Read the base with both modes and its own extraction
log_step "base $start_dir/6_final"
set results_dir $start_dir
load_scenes 6_final
set results_dir $eco_dir
set clock_tree_built 1
read_spef $start_dir/6_final.spef
read_modes
read_spef $start_dir/6_final.spef
set before [report_scenes "base, extracted"]
set base_places [cell_places]
set base_grid [grid_shapes]
set base_nets {}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set base_nets [$net getName] [net_pins $net]
}
puts "base: [llength $base_places] cells with fill and taps, [dict size $base_nets] signal and clock nets, [llength $base_grid] grid shapes above M7"

# Apply the plan: new nets, then the spares' pins and the loads that move onto them
log_step "reconnection"
global_route -start_incremental
set channel [open $plan_file]
set lines [split [read $channel] \n]
close $channel
set connections 0
foreach line $lines {
  if {$line eq "" || [string match #* $line]} continue
  lassign $line action first second third
  switch $action {
    net {
      if {[[block] findNet $first] ne "NULL"} {
        error "the base already has a net $first"
      }
      odb::dbNet_create [block] $first
    }
    connect - move {
      set inst [[block] findInst $first]
      if {$inst eq "NULL"} {
        error "no cell $first in the base"
      }
      set iterm [$inst findITerm $second]
      set net [[block] findNet $third]
      if {$iterm eq "NULL" || $net eq "NULL"} {
        error "cannot connect $first/$second to $third"
      }
      if {$action eq "connect" && ![string match spare_* $first]} {
        error "only spare cells take new inputs, not $first"
      }
      # Lift dont_touch for the moment, since the spares and their tie nets carry it
      set held {}
      foreach object [list $inst $net [$iterm getNet]] {
        if {$object eq "NULL" || ![$object isDoNotTouch]} continue
        $object setDoNotTouch 0
        lappend held $object
      }
      $iterm disconnect
      $iterm connect $net
      foreach object $held {
        $object setDoNotTouch 1
      }
      incr connections
    }
    default {
      error "unknown plan line: $line"
    }
  }
}
puts "$connections pins reconnected"

# Find the nets whose pins changed, and route them again from scratch
set touched {}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set pins [net_pins $net]
  if {![dict exists $base_nets $name]} {
    dict set touched $name new
  } elseif {[dict get $base_nets $name] ne $pins} {
    dict set touched $name pins
  }
}
set reasons {}
dict for {name reason} $touched {
  dict incr reasons $reason
}
puts "[dict size $touched] nets to route: $reasons"
dict for {name reason} $touched {
  set net [[block] findNet $name]
  if {[$net getSigType] eq "CLOCK"} {
    error "the plan touches clock net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  # Take the pins off and put them back, so that the incremental router sees the net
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
  set net [[block] findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} { set name } else continue
}]
if {[llength $unguided]} {
  error "[llength $unguided] touched nets got no global route, first [lrange $unguided 0 4]"
}
set antenna_count [check_antennas -report_file $reports_dir/metal_eco_global_antenna.rpt]
puts "antenna violations on global routes: $antenna_count"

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

# Route the changed nets in detail on the signal layers, with the fill in place
log_step "detailed route"
set drc_report $reports_dir/metal_eco_route_drc.rpt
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
  write_db $eco_dir/metal_eco_failed.odb
  error "detailed routing left $route_violations violations, listed in $drc_report"
}

# Check that only metal changed: every cell, fill and taps in place, and the grid above M7
log_step "final checks"
set antenna_count [check_antennas -report_file $reports_dir/metal_eco_antenna.rpt]
drt::check_drc -output_file $reports_dir/metal_eco_drc.rpt
set violations [route_violations $reports_dir/metal_eco_drc.rpt]
puts "antenna violations: $antenna_count, routing violations: $violations"
if {$antenna_count > 0 || $violations > 0} {
  error "the ECO layout breaks the rules, see $reports_dir/metal_eco_antenna.rpt and metal_eco_drc.rpt"
}
if {[cell_places] ne $base_places} {
  error "a cell was added, removed, moved or changed"
}
puts "cells: all [llength $base_places] as in the base, fill and taps included"
set final_grid [grid_shapes]
if {$final_grid ne $base_grid} {
  error "the grid on V7, M8, V8 and M9 differs from the base"
}
puts "grid on V7, M8, V8 and M9: all [llength $final_grid] shapes as in the base"
check_placement -verbose

# Write the database and the DEF before extraction, which drops the router's patches
log_step "final views"
save_stage 6_final 1
set fill_cells {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] && $master ni $fill_cells} {
    lappend fill_cells $master
  }
}
write_verilog -remove_cells [concat $tap_master $fill_cells] $eco_dir/6_final.v
write_sdc -mode func $eco_dir/6_final.sdc
write_sdc -mode shift $eco_dir/6_final_shift.sdc

# Time the extracted layout at every scene, with M8 and M9 priced as in the base
log_step "extraction"
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
write_spef $eco_dir/6_final.spef
read_spef $eco_dir/6_final.spef
read_modes
read_spef $eco_dir/6_final.spef
set after [report_scenes "metal-only ECO, extracted"]
write_stage_report $reports_dir/6_final.rpt "stepping $stepping with the metal-only ECO, routed, extracted"

# Report the worst paths through the spares that the change uses
set used {}
set channel [open $reports_dir/metal_eco_cells.csv]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line] || [string match gate,* $line]} continue
  lappend used [lindex [split $line ,] 2]
}
close $channel
set through [get_pins -of_objects [get_cells $used]]
set text ""
foreach scene $scene_names {
  foreach side {max min} {
    sta::with_output_to_variable part {
      report_checks -through $through -path_delay $side -scenes $scene -group_path_count 3 -digits 1 \
        -fields {capacitance slew fanout} -format full_clock_expanded
    }
    append text "== $scene $side, through the ECO's spares\n$part\n"
  }
}
set channel [open $reports_dir/metal_eco_paths.rpt w]
puts -nonewline $channel $text
close $channel

# Summarize the change against the base
set through_slack {}
foreach scene $scene_names {
  foreach side {max min} {
    set paths [find_timing_paths -through $through -path_delay $side -scenes $scene -group_path_count 1]
    dict set through_slack $scene $side [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  }
}
set lines [list "# generated by flow/eco_metal.tcl: the metal-only ECO of stepping $stepping on $start_dir" \
  "spares used: [llength $used]; pins reconnected: $connections" \
  "nets_rerouted: [dict size $touched] ($reasons)" \
  "routing violations: $violations; antenna violations: $antenna_count; cells changed: 0; grid shapes changed: 0" \
  [format "%-12s %19s %19s %19s %19s %14s %14s" scene "setup WNS ps" "setup TNS ps" "hold WNS ps" "hold TNS ps" "ECO setup ps" "ECO hold ps"]]
foreach scene $scene_names {
  lassign [dict get $before $scene] setup_before total_before hold_before hold_total_before
  lassign [dict get $after $scene] setup_after total_after hold_after hold_total_after
  lappend lines [format "%-12s %8.1f -> %8.1f %8.1f -> %8.1f %8.1f -> %8.1f %8.1f -> %8.1f %14s %14s" $scene \
    $setup_before $setup_after $total_before $total_after $hold_before $hold_after $hold_total_before $hold_total_after \
    [dict get $through_slack $scene max] [dict get $through_slack $scene min]]
}
set channel [open $reports_dir/metal_eco_summary.txt w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines 1 end] \n]
set worst_setup [tcl::mathfunc::min {*}[lmap {scene figures} $after { lindex $figures 0 }]]
set worst_hold [tcl::mathfunc::min {*}[lmap {scene figures} $after { lindex $figures 2 }]]
# Keep a layout that misses timing, whose sign-off then fails, so that its records stay
if {$worst_setup < 0 || $worst_hold < 0} {
  puts [format "the ECO layout misses timing: setup %.1f ps, hold %.1f ps" $worst_setup $worst_hold]
}
