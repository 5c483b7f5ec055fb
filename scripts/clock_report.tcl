# Lufira-HMR clock skew and insertion delay

source [file join [file dirname [info script]] .. flow scenes.tcl]
set_thread_count $thread_count

# Stepping B's layout has functional constraints of its own, and its ECO may use SLVT cells
if {[info exists ::env(CLOCK_FUNC_SDC)]} {
  dict set mode_sdcs func $::env(CLOCK_FUNC_SDC)
}
foreach group {AO INVBUF OA SIMPLE} {
  set libs [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_SLVT_SS_nldm_2*.lib.gz]]
  lappend slow_cell_libs {*}$libs
  lappend fast_cell_libs {*}[lmap lib $libs { string map {_SS_ _FF_} $lib }]
}
load_scenes 6_final
set clock_tree_built 1
read_modes
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$reports_dir/6_clock.rpt"}]
set clock core_clk
set corners {func_slow func_fast}

# Read the routed wires as extracted by the finishing step
read_spef $results_dir/6_final.spef

# Sort the clock pins into registers and macros, leaving out the clock gates
log_step "clock pins"
set macro_pins {}
set macro_names {}
foreach inst [macro_insts] {
  set cell [get_cells [$inst getName]]
  lappend macro_pins {*}[get_pins -of_objects $cell -filter "is_clock"]
  dict set macro_names [get_full_name $cell] 1
}
# A spare flop's clock is tied off until a metal change uses it, so it is counted apart.
set registers {}
set tied_clocks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[dict exists $macro_names [get_full_name $cell]]} continue
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    lappend tied_clocks [get_full_name $cell]
    continue
  }
  if {![llength [get_pins -of_objects $cell -filter "direction == output && is_clock"]]} {
    lappend registers [list $pin [get_full_name $cell]]
  }
}

# Find the registers that ports reach or that drive ports
set port_registers {}
set port_cells [concat \
  [get_fanout -from [get_ports -filter "direction == input" {rx_* tx_* rst_n}] -endpoints_only -only_cells] \
  [get_fanin -to [get_ports -filter "direction == output" {rx_* tx_*}] -startpoints_only -only_cells]]
foreach cell $port_cells {
  if {[get_full_name $cell] ne "" && ![dict exists $macro_names [get_full_name $cell]]} {
    dict set port_registers [get_full_name $cell] 1
  }
}
puts "[llength $registers] register clock pins, [dict size $port_registers] of them at ports, [llength $macro_pins] macro clock pins"
puts "[llength $tied_clocks] registers with a tied-off clock (spare flops) left out"

# Measure each register's arrival at each corner, midway between early and late
set lines {}
lappend lines "Lufira-HMR clock tree of $clock, func mode ([dict get $mode_sdcs func]), routed and extracted (ps)" ""
lappend lines [format "%-10s %9s %9s %9s %9s %11s %12s %12s" corner registers "min" mean "max" "max - min" "port spread" "macro spread"]
set macro_table {}
foreach corner $corners {
  log_step "arrivals at $corner"
  set arrivals {}
  foreach entry $registers {
    lassign $entry pin cell
    dict set arrivals $cell [clock_arrival $pin $corner $clock]
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set port_offset 0
  dict for {cell arrival} $arrivals {
    if {[dict exists $port_registers $cell]} {
      set port_offset [expr {max($port_offset, abs($arrival - $mean))}]
    }
  }
  set macro_offsets {}
  foreach pin $macro_pins {
    set arrival [clock_arrival $pin $corner $clock]
    lappend macro_offsets [list [expr {$arrival - $mean}] [get_full_name $pin]]
  }
  set macro_spread [tcl::mathfunc::max {*}[lmap entry $macro_offsets { expr {abs([lindex $entry 0])} }]]
  lappend lines [format "%-10s %9d %9.1f %9.1f %9.1f %11.1f %12.1f %12.1f" $corner [llength $values] \
    $least $mean $most [expr {$most - $least}] $port_offset $macro_spread]
  dict set macro_table $corner $macro_offsets
}

# Explain the spreads and add the timer's own view of skew
lappend lines "" "port spread: largest distance of a register at a port from the mean"
lappend lines "macro spread: largest distance of a macro clock pin from the register mean"
lappend lines "[llength $tied_clocks] registers whose clock is tied off (spare flops) are left out" ""
foreach corner $corners {
  foreach side {setup hold} {
    sta::with_output_to_variable text {report_clock_skew -$side -scenes $corner -clocks $clock -digits 1}
    if {[regexp {([-0-9.]+)\s+setup skew} $text -> skew] || [regexp {([-0-9.]+)\s+hold skew} $text -> skew]} {
      lappend lines [format "%-10s timer's worst %s skew, with uncertainty, CRPR and the clock-gate enable checks: %s" $corner $side $skew]
    }
  }
}
lappend lines "" "Macro clock pins against the register mean"
foreach corner $corners {
  foreach entry [lsort -index 1 [dict get $macro_table $corner]] {
    lassign $entry offset name
    lappend lines [format "%-10s %-56s %+7.1f" $corner $name $offset]
  }
}

# Write the report
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
log_step "wrote $report"
