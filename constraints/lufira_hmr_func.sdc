# Lufira-HMR functional mode

# Units are ps and fF. Stepping A runs core_clk at the 1000 ps below; steppings B and C set
# core_clk_period before they read this file.
if {![info exists core_clk_period]} {
  if {[info exists ::env(CORE_CLK_PERIOD)]} {
    set core_clk_period $::env(CORE_CLK_PERIOD)
  } else {
    set core_clk_period 1000
  }
}

# core_clk
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Hold scan_en low because shift has its own mode with its own constraints, and the enable
# only opens the clock gates and blocks the macro enables there.
set_case_analysis 0 [get_ports scan_en]

# neighbors' drive and load, the clock's driver included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros by 10% because their Liberty has a typical view only.
# Their setup and hold times are checks, not delays, so each gets its own derate. Setup reads
# the late factor and hold the early one, so both are 1.10 to lengthen the check.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# west edge, RX link layer
set rx_inputs [get_ports -filter "direction == input" rx_*]
set rx_outputs [get_ports -filter "direction == output" rx_*]
set_input_delay {*}$outside -max [expr {0.40 * $core_clk_period}] $rx_inputs
set_input_delay {*}$outside -min 0 $rx_inputs
set_output_delay {*}$outside -max [expr {0.40 * $core_clk_period}] $rx_outputs
set_output_delay {*}$outside -min 0 $rx_outputs

# east edge, TX link layer and credits
set tx_inputs [get_ports -filter "direction == input" tx_*]
set tx_outputs [get_ports -filter "direction == output" tx_*]
set_input_delay {*}$outside -max [expr {0.45 * $core_clk_period}] $tx_inputs
set_input_delay {*}$outside -min 0 $tx_inputs
set_output_delay {*}$outside -max [expr {0.45 * $core_clk_period}] $tx_outputs
set_output_delay {*}$outside -min 0 $tx_outputs

# reset and scan ports
set other_inputs [get_ports -filter "direction == input" {rst_n scan_en scan_in*}]
set other_outputs [get_ports -filter "direction == output" scan_out*]
set_input_delay {*}$outside -max [expr {0.40 * $core_clk_period}] $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max [expr {0.45 * $core_clk_period}] $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
