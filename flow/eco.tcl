# Lufira-HMR timing ECO round

source [file join [file dirname [info script]] scenes.tcl]
set_thread_count $thread_count

# stepping, folders, round and constraints
# Stepping B's round 1 starts from stepping A's routed final database, spares included, stepping
# C's round 1 from stepping B's last round, and each later round from the round before it.
set stepping [expr {[info exists ::env(ECO_STEPPING)] ? $::env(ECO_STEPPING) : "B"}]
set start_dir [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/final"}]
set eco_dir [expr {[info exists ::env(ECO_RESULTS)] ? $::env(ECO_RESULTS) : "build/eco/round1"}]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set base_record [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : ""}]
set func_sdc [dict get {B constraints/lufira_hmr_func_b.sdc C constraints/lufira_hmr_func_c.sdc} $stepping]
set mode_sdcs [list func $func_sdc shift constraints/lufira_hmr_shift.sdc]
set fill_cells [concat {*}[lmap tag $vt_tags { list FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag }]]

# Settings of each round: the setup margin aimed at, the threshold voltages offered beyond
# RVT and LVT, and whether sizing goes before buffering
# Stepping B: its paths at 0.962 ns are long chains of small LVT gates, where a larger cell gains
# more than a buffer, so round 1 sizes first within RVT and LVT. Round 2 offers SLVT as well,
# since the LIST macro's chains are LVT already and round 1's sizing took back its own steps.
# Stepping C: its paths at 0.926 ns are chains of the same kind, and round 1's sizing again
# gained little on the LIST macro's chains, so its rounds take the same settings.
# The 10 ps margin holds at sign-off, whose extraction reads the design a few ps better than the
# flow's.
set stepping_rounds {
  B {
    1 {setup_margin 10 extra_vts {} sizing_first 1}
    2 {setup_margin 10 extra_vts {SL} sizing_first 1}
  }
  C {
    1 {setup_margin 10 extra_vts {} sizing_first 1}
    2 {setup_margin 10 extra_vts {SL} sizing_first 1}
  }
}
set round_settings [dict get $stepping_rounds $stepping]
if {![dict exists $round_settings $round]} {
  error "stepping $stepping has no settings for round $round"
}
set setup_margin [dict get $round_settings $round setup_margin]
set sizing_first [dict get $round_settings $round sizing_first]
set extra_vts [dict get $round_settings $round extra_vts]

# Read SLVT in every round of stepping C, since stepping B's last round holds SLVT cells,
# and keep the flavours that the round does not offer out of the repair
set loaded_vts $extra_vts
if {$stepping eq "C" && "SL" ni $loaded_vts} {
  lappend loaded_vts SL
}
set held_vts [lmap tag $loaded_vts { if {$tag in $extra_vts} continue else { set tag } }]
set extra_lefs {}
foreach tag $loaded_vts {
  set vt [dict get {SL SLVT L LVT R RVT} $tag]
  lappend fill_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
  lappend extra_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE} {
    set libs [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]]
    lappend slow_cell_libs {*}$libs
    lappend fast_cell_libs {*}[lmap lib $libs { string map {_SS_ _FF_} $lib }]
  }
}

# Read a database with further flavours of cells
# The database brings its own cell libraries and replaces any read before it, so the further
# flavours' cells join it after it is read, and the Liberty files follow them: a Liberty cell
# read before its cell's layout exists is never offered as a swap.
proc load_scenes_with_flavours {stage} {
  read_db $::results_dir/$stage.odb
  foreach lef $::extra_lefs {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
      read_lef -library $lef
    }
  }
  foreach lib [concat $::slow_cell_libs $::fast_cell_libs $::macro_libs] {
    read_liberty $lib
  }
  set_dont_use $::dont_use_cells
  foreach tag $::held_vts {
    set_dont_use *_ASAP7_75t_$tag
  }
  suppress_message STA 1556
  read_modes
  foreach mode [dict keys $::mode_sdcs] {
    define_scene ${mode}_slow -mode $mode -liberty [concat $::slow_cell_libs $::macro_libs]
    define_scene ${mode}_fast -mode $mode -liberty [concat $::fast_cell_libs $::macro_libs]
  }
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_extraction_rules_file $::platform_dir/rcx_patterns.rules
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
puts "stepping $stepping ECO round $round from $start_dir: setup margin $setup_margin ps, threshold voltages\
  [concat $vt_tags $extra_vts]"

# Read the routed database and its extracted wires
log_step "round $round: database from $start_dir"
set results_dir $start_dir
if {[llength $loaded_vts]} {
  load_scenes_with_flavours 6_final
} else {
  load_scenes 6_final
}
set results_dir $eco_dir
set reports_dir $eco_dir/reports
file mkdir $reports_dir
set clock_tree_built 1
read_modes
read_spef $start_dir/6_final.spef
set period [get_property [get_clocks core_clk] period]
set before [report_scenes "round $round start at the stepping $stepping period, extracted"]
write_stage_report $reports_dir/6_eco_start.rpt "round $round start at the stepping $stepping period, extracted"

# Read the wires again, since the report's limit check reads the constraints anew
read_spef $start_dir/6_final.spef

# Take the fillers out so that resized and new cells find room
log_step "fillers out"
remove_fillers

# Record every cell as it stands at the start of the round
set start_cells {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $tap_master} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Stepping A's cells, against which every round counts: stepping B's round 1 writes them for
# the rounds after it, and every later round reads them back
file mkdir $eco_dir
if {$round == 1 && $stepping eq "B"} {
  set base_cells $start_cells
} else {
  if {$base_record eq "" || ![file exists $base_record]} {
    error "stepping $stepping round $round needs stepping A's cell record from stepping B's round 1 (ECO_BASE)"
  }
  set base_cells {}
  set channel [open $base_record]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 5} {
      error "unreadable line in $base_record: $line"
    }
    lassign $line name master x y orient
    dict set base_cells $name [list $master [list $x $y] $orient]
  }
  close $channel
}
set channel [open $eco_dir/eco_base_cells.txt w]
puts $channel "# stepping A's standard cells, taps left out: instance master x y orientation (dbu)"
dict for {name record} $base_cells {
  lassign $record master location orient
  puts $channel [list $name $master {*}$location $orient]
}
close $channel

# The budget of the specification's 5%, over all rounds together
set budget [expr {int(0.05 * [dict size $base_cells])}]
puts "stepping A holds [dict size $base_cells] standard cells, so all rounds together may touch $budget"

# Name a master without its Vt
proc master_base {name} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $name {}]
}

# Sort the cells that differ from a record by kind of change
proc changed_cells {{reference start}} {
  set cells [expr {$reference eq "base" ? $::base_cells : $::start_cells}]
  set changes [dict create added {} removed {} resized {} vt_changed {} moved {}]
  set present {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::tap_master || [$master getName] in $::fill_cells} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $cells $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $cells $name] old_master old_location old_orient
    if {[master_base $old_master] ne [master_base [$master getName]]} {
      dict lappend changes resized $name
    } elseif {$old_master ne [$master getName]} {
      dict lappend changes vt_changed $name
    }
    if {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
      dict lappend changes moved $name
    }
  }
  foreach name [dict keys $cells] {
    if {![dict exists $present $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Count the cells named in a set of changes
proc touched_count {changes} {
  set touched {}
  foreach kind {resized vt_changed added moved removed} {
    foreach name [dict get $changes $kind] {
      dict set touched $name 1
    }
  }
  return [dict size $touched]
}

# Print the round's changes by kind, and the cells touched by all rounds together, and fail
# when those exceed the budget
proc check_budget {title} {
  set changes [changed_cells start]
  puts "-- cells touched in round $::round, $title"
  foreach kind {resized vt_changed added moved removed} {
    puts [format "  %-12s %6d" $kind [llength [dict get $changes $kind]]]
  }
  puts [format "  %-12s %6d" total [touched_count $changes]]
  set count [touched_count [changed_cells base]]
  puts [format "  all rounds   %6d of %d allowed (%.2f%% of %d)" $count $::budget \
    [expr {100.0 * $count / [dict size $::base_cells]}] [dict size $::base_cells]]
  if {$count > $::budget} {
    error "the ECO rounds touch $count cells, over the budget of $::budget"
  }
  return $changes
}

# Keep flops, clock gates, macros and the clock tree as they are
# Flops are frozen with the netlist, and the tree was balanced for the port budgets, so
# timing repair may only size and buffer the logic between them.
log_step "frozen cells"
set frozen_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    $inst setDoNotTouch 1
    incr frozen_count
  }
}
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      incr frozen_count
    }
  }
}
puts "$frozen_count flops, clock gates, macros and clock drivers left untouched"

# Take the router's own repair settings, which stand with the tool's commands
if {[info exists ::env(ECO_ROUTER_SETTINGS)] && $::env(ECO_ROUTER_SETTINGS) ne ""} {
  source $::env(ECO_ROUTER_SETTINGS)
}

# Repair setup at the slow corner, aiming past it by the round's margin for the nets that are
# routed again. Cells are only sized, changed in Vt or buffered, because pin swaps and rebuilt
# logic would part the netlist from the frozen one, and clones and removed buffers cost more
# of the budget than they gain here.
log_step "setup repair"
global_route -start_incremental
if {$sizing_first} {
  # Sizing and Vt changes alone first; buffers then go only where those left a path short
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_last_gasp -skip_buffering
  report_scenes "after sizing and Vt changes"
  check_budget "after sizing and Vt changes"
}
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp
set after_setup [report_scenes "after setup repair"]
check_budget "after setup repair"

# Repair hold only where the setup changes left a scene under the margin
# The hold repair also pads hundreds of ends that already meet the margin, which the budget
# does not allow for.
log_step "hold repair"
set hold_margin 5
set worst_hold [tcl::mathfunc::min {*}[lmap {scene figures} $after_setup { lindex $figures 2 }]]
if {$worst_hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
  report_scenes "after hold repair"
} else {
  puts [format "hold is %.1f ps at worst, above the %d ps margin: no hold repair" $worst_hold $hold_margin]
}

# Repair slew and load where larger cells now load their drivers too much
log_step "repair_design"
repair_design
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
check_budget "after design repair"

# Legalize the new and resized cells around the others, which stay where they are
log_step "detailed placement"
set changes [changed_cells]
set changed {}
foreach kind {added resized vt_changed} {
  foreach name [dict get $changes $kind] {
    dict set changed $name 1
  }
}
set locked {}
foreach inst [[block] getInsts] {
  if {[dict exists $changed [$inst getName]]} continue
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
set changes [check_budget "after detailed placement"]

# List the shapes of a pin by layer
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

# Return true when two masters have the same outline and pin shapes
# A change of Vt alone keeps every shape of the cell, so its wires can stay.
proc same_footprint {first second} {
  if {[$first getWidth] != [$second getWidth] || [$first getHeight] != [$second getHeight]} {
    return 0
  }
  foreach mterm [$first getMTerms] {
    set other [$second findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    if {[pin_shapes $mterm] ne [pin_shapes $other]} {
      return 0
    }
  }
  return 1
}

# Find the signal nets on cells that are new, moved or of another footprint
set rerouted_cells {}
foreach kind {added resized moved} {
  foreach name [dict get $changes $kind] {
    dict set rerouted_cells $name 1
  }
}
set kept_wires 0
foreach name [dict get $changes vt_changed] {
  set inst [[block] findInst $name]
  set old_master [[ord::get_db] findMaster [lindex [dict get $start_cells $name] 0]]
  if {[same_footprint $old_master [$inst getMaster]]} {
    incr kept_wires
  } else {
    dict set rerouted_cells $name 1
  }
}
set touched_nets {}
foreach name [dict keys $rerouted_cells] {
  foreach iterm [[[block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched_nets [$net getName] $net
  }
}
puts "[dict size $touched_nets] nets to route again; $kept_wires cells changed in Vt alone keep their wires"

# Destroy the wires of those nets and route them again
log_step "incremental global route"
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set antenna_count [check_antennas -report_file $reports_dir/6_eco_global_antenna.rpt]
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

# Route the open nets in detail, once more from the wires left if a few markers remain
log_step "detailed route"
set drc_report $reports_dir/6_eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations [route_violations $drc_report]
if {$violations > 0 && $violations <= 20} {
  log_step "detailed route again, from $violations violations"
  detailed_route -output_drc $drc_report -verbose 1
  set violations [route_violations $drc_report]
}
foreach blockage $pin_blockages {
  odb::dbObstruction_destroy $blockage
}
if {$violations > 0} {
  write_db $eco_dir/6_eco_failed.odb
  error "detailed routing left $violations violations, listed in $drc_report"
}

# Fill the rows again, with fillers of each flavour in use, since a filler takes the implant of
# the cells beside it
log_step "fill"
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies

# Check the filled layout's antennas and routing rules
log_step "final checks"
set antenna_count [check_antennas -report_file $reports_dir/6_antenna.rpt]
drt::check_drc -output_file $reports_dir/6_drc.rpt
set violations [route_violations $reports_dir/6_drc.rpt]
puts "antenna violations: $antenna_count, routing violations: $violations"
if {$antenna_count > 0 || $violations > 0} {
  error "the ECO layout breaks the rules, see $reports_dir/6_antenna.rpt and 6_drc.rpt"
}
set changes [check_budget "in the final layout"]
report_design_area

# Write the database and the DEF before extraction, which drops the router's patches
log_step "final views"
save_stage 6_final 1
write_verilog -remove_cells [concat $tap_master $fill_cells] $eco_dir/6_final.v
write_sdc -mode func $eco_dir/6_final.sdc
write_sdc -mode shift $eco_dir/6_final_shift.sdc

# List each touched cell of the round with its kinds of change, old and new master and
# place, for the run record
proc write_cell_list {file changes} {
  set kinds {}
  foreach kind {resized vt_changed added moved removed} {
    foreach name [dict get $changes $kind] {
      dict lappend kinds $name $kind
    }
  }
  set channel [open $file w]
  puts $channel "# generated by flow/eco.tcl, round $::round: the cells that the round touched, against its\
    starting database; places are lower-left corners in um"
  puts $channel "instance,change,old_master,new_master,old_x_um,old_y_um,new_x_um,new_y_um"
  foreach name [lsort [dict keys $kinds]] {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      lassign {- - -} master x y
    } else {
      set master [[$inst getMaster] getName]
      lassign [lmap value [$inst getLocation] { format %.3f [microns $value] }] x y
    }
    if {[dict exists $::start_cells $name]} {
      lassign [dict get $::start_cells $name] old_master old_location
      lassign [lmap value $old_location { format %.3f [microns $value] }] old_x old_y
    } else {
      lassign {- - -} old_master old_x old_y
    }
    puts $channel [join [list $name [join [dict get $kinds $name] +] $old_master $master $old_x $old_y $x $y] ,]
  }
  close $channel
}
write_cell_list $reports_dir/6_eco_cells.csv $changes
set all_changes [changed_cells base]
set all_touched [touched_count $all_changes]

# Time the extracted layout at every scene, with M8 and M9 priced as in the base stepping
log_step "extraction"
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
write_spef $eco_dir/6_final.spef
read_spef $eco_dir/6_final.spef
set after [report_scenes "stepping $stepping layout, extracted"]
report_macro_clocks $clock_port
write_stage_report $reports_dir/6_final.rpt "stepping $stepping, routed, extracted"

# Compare the extracted figures before and after the round, in the log and in a summary
set_mode func
set lines [list "# generated by flow/eco.tcl: round $round of the stepping $stepping ECO, extracted by the flow" \
  "round $round from $start_dir at [get_property [get_clocks core_clk] period] ps" \
  [format "cells touched in the round: %d; by all rounds together: %d of %d allowed (%.2f%% of %d, budget 5%%)" \
    [touched_count $changes] $all_touched $budget [expr {100.0 * $all_touched / [dict size $base_cells]}] \
    [dict size $base_cells]] \
  [format "%-12s %19s %19s %19s %19s" scene "setup WNS ps" "setup TNS ps" "hold WNS ps" "hold TNS ps"]]
foreach scene $scene_names {
  lassign [dict get $before $scene] setup_before total_before hold_before hold_total_before
  lassign [dict get $after $scene] setup_after total_after hold_after hold_total_after
  lappend lines [format "%-12s %8.1f -> %8.1f %8.1f -> %8.1f %8.1f -> %8.1f %8.1f -> %8.1f" $scene \
    $setup_before $setup_after $total_before $total_after $hold_before $hold_after \
    $hold_total_before $hold_total_after]
}
set channel [open $reports_dir/6_eco_summary.txt w]
puts $channel [join $lines \n]
close $channel
puts "-- stepping $stepping, before and after round $round"
puts [join [lrange $lines 1 end] \n]

# Write the worst setup paths at the slow corner in nanoseconds, for scripts/group_paths.py
set_cmd_units -time ns -capacitance fF
report_checks -path_delay max -scenes func_slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew input_pins} -digits 4 > $reports_dir/6_eco_worst_paths.rpt
set_cmd_units -time ps -capacitance fF
puts "wrote $reports_dir/6_eco_worst_paths.rpt"

set worst_setup [tcl::mathfunc::min {*}[lmap {scene figures} $after { lindex $figures 0 }]]
set worst_hold [tcl::mathfunc::min {*}[lmap {scene figures} $after { lindex $figures 2 }]]
# Only the last round must meet timing, since an earlier one hands its misses on.
set last_round [tcl::mathfunc::max {*}[dict keys $round_settings]]
if {$worst_setup < 0 || $worst_hold < 0} {
  set miss [format "setup %.1f ps, hold %.1f ps" $worst_setup $worst_hold]
  if {$round == $last_round} {
    error [format "the ECO layout misses timing at %.3f ns: %s" [expr {$period / 1000.0}] $miss]
  }
  puts [format "round %d leaves %s at %.3f ns to round %d" $round $miss [expr {$period / 1000.0}] [expr {$round + 1}]]
}
