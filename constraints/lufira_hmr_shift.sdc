# Lufira-HMR scan shift mode

# Units are ps and fF.
set scan_clk_period 10000

# scan_clk, from the tester through the core_clk port
create_clock -name scan_clk -period $scan_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Hold scan_en high because this mode covers shift alone, where every clock gate is open
# and every macro enable is held low.
set_case_analysis 1 [get_ports scan_en]

# neighbors' drive and load, the clock's driver included
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 $outputs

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
set outside [at_mean_arrival scan_clk]

# every port at half the period
set_input_delay {*}$outside -max [expr {0.50 * $scan_clk_period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.50 * $scan_clk_period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
