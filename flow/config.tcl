# Lufira-HMR layout settings

# design and files
set design_name lufira_hmr
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow"}]
set reports_dir $results_dir/reports
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$results_dir/1_synth.v"}]
set func_sdc constraints/lufira_hmr_func.sdc
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# libraries at the slow corner, every threshold voltage that synthesis may use
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L}
set cell_lefs [lmap tag $vt_tags {string cat $platform_dir/lef/asap7sc7p5t_28_ ${tag} _1x_220121a.lef}]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set macro_lefs [lmap master $macro_masters {string cat $platform_dir/lef/ $master .lef}]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASR* DFFL* DHL* DLL*}

# Read flops and clock gates in RVT alone, as synthesis does, so that every register keeps its flavour.
set slow_libs [list $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
foreach vt {RVT LVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]]
  }
}
foreach master $macro_masters {
  lappend slow_libs $platform_dir/lib/NLDM/$master.lib
}

# floorplan
set site_name asap7sc7p5t
set start_utilization 0.52
set aspect_ratio 1.6
set core_margin 2.16

# Outline of release 2.0, from its trial scan netlist with spares at 52% and aspect 1.60
# The floorplan stops unless the core is whole sites and rows, and the die the core with the
# margin on each side.
set core_width 292.950
set core_height 183.060
set die_width 297.270
set die_height 187.380
set signal_layers M2-M7
set clock_layers M4-M7

# scan flops, keyed by the functional master without its threshold suffix
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_chain_count 16
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set reset_port rst_n

# macros: line banks found by instance name, west to east
set line_bank_master fakeram_256x128
set line_bank_order {sq list payload}
set line_bank_patterns {
  sq      {(^|[._])u_sq_}
  list    {(^|[._])u_list_}
  payload {(^|[._])u_payload_}
}
set completion_master fakeram_256x64
set tag_master fakeregfile_128x64
set pin_channel 10.0
set pair_gap 0.432
set macro_halo_x [expr {$pin_channel / 2}]
set macro_halo_y 2.0
set mouth_depth 8.0

# Keep the tag files 24 um off the east edge, so that the TX pins beside them reach the band.
set south_macro_east_inset 24.0

# Centre the completion-entry pair at 55% of the core width, under the CQ monitor.
set completion_center 0.55

# pins
set pin_layer M4
set pin_length 0.192
set west_groups {rx_tdata rx_tkeep rx_tuser rx_tvalid rx_tlast rx_tready}
set west_extra {rst_n scan_en}
set east_groups {tx_tdata tx_tkeep tx_tuser tx_tvalid tx_tlast tx_tready tx_credit_cplh tx_credit_cpld
  tx_credit_ph tx_credit_pd tx_credit_infinite}
set clock_port core_clk

# The clock keeps the slot of the released pin order, between rx_tuser[105] and rx_tuser[106],
# so that a taller outline moves the west pins but not their order.
set clock_pin_slot 649

# taps, spaced inside the kit's 30 um reach
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 24

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544

# At this pitch every tag register file, 8.36 um wide, has M7 straps of both nets over it.
# At 10.8 um the static drop under the files was 1.76%, close to the 2% limit.
set m7_pitch 5.4
set m8_width 1.6
set m8_pitch 10.8
set m9_width 1.6
set m9_pitch 10.8
set register_file_m5_pitch 1.08
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# placement
set place_density 0.60

# spare cells, about 1% of the standard cells
# One cluster of spares shares one tie cell.
# Each entry is a kind and a master for each of two alternating clusters. The kit has no
# multiplexer cell, so a mux spare is an AO22 with an inverter for the select.
set tie_master TIELOx1_ASAP7_75t_R
set flop_master DFFHQNx1_ASAP7_75t_R
set cluster_cells {
  inverter         INVx1_ASAP7_75t_R   INVx1_ASAP7_75t_R
  inverter         INVx2_ASAP7_75t_R   INVx2_ASAP7_75t_R
  buffer           BUFx2_ASAP7_75t_R   BUFx4_ASAP7_75t_R
  nand2            NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
  nand2            NAND2x1_ASAP7_75t_R NAND2x2_ASAP7_75t_R
  nor2             NOR2x1_ASAP7_75t_R  NOR2x1_ASAP7_75t_R
  nor2             NOR2x1_ASAP7_75t_R  NOR2x2_ASAP7_75t_R
  and_or           AO21x1_ASAP7_75t_R  OA21x2_ASAP7_75t_R
  and_or_inverting AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
  and_or_inverting AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
  mux              AO22x1_ASAP7_75t_R  AO22x1_ASAP7_75t_R
  mux              INVx1_ASAP7_75t_R   INVx1_ASAP7_75t_R
}
set spare_share 0.01
