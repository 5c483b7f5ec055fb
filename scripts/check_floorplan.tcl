# Lufira-HMR floorplan and scan check

source [file join [file dirname [info script]] .. flow config.tcl]
set committed_outline [list $die_width $die_height $core_width $core_height]

# targets of the specification
set target_utilization 0.52
set target_aspect 1.6
set target_chains 16
set target_top_layer M7
set target_channel 10.0

set placed_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$results_dir/3_3_placed.def"}]
set start_def [expr {[info exists ::env(CHECK_START_DEF)] ? $::env(CHECK_START_DEF) : "$results_dir/2_5_scan.def"}]
set passed 0
set failed 0

proc result {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc um {value} {
  expr {double($value) / $::dbu_per_micron}
}

proc area_um2 {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

proc is_tap {master} {
  expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

# Stepping B's ECO may use SLVT cells, so their abstracts are read as well
proc load_def {file} {
  set db [odb::dbDatabase_create]
  set slvt_lef $::platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach lef [list $::tech_lef {*}$::cell_lefs $slvt_lef {*}$::macro_lefs] {
    odb::read_lef $db $lef
  }
  odb::read_def [$db getTech] $file
  set ::dbu_per_micron [[$db getTech] getDbUnitsPerMicron]
  return [[$db getChip] getBlock]
}

proc row_box {block} {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  list $x0 $y0 $x1 $y1
}

proc macros {block} {
  lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set inst } else continue
  }
}

# Settings of the flow against the targets
set settings [list start_utilization $start_utilization $target_utilization aspect_ratio $aspect_ratio $target_aspect \
  scan_chain_count $scan_chain_count $target_chains pin_channel $pin_channel $target_channel \
  "top signal layer" [lindex [split $signal_layers -] 1] $target_top_layer]
set differences {}
foreach {name value target} $settings {
  if {$value != $target} {
    lappend differences "$name is $value, not $target"
  }
}
result [expr {[llength $differences] == 0}] settings \
  "utilization $start_utilization, aspect $aspect_ratio, $scan_chain_count chains, $pin_channel um channels, signals $signal_layers [lrange $differences 0 3]"

# Starting utilization and outline, on the design as the floorplan sized it
puts "== outline and starting utilization ($start_def)"
set block [load_def $start_def]
lassign [row_box $block] x0 y0 x1 y1
set core_width [um [expr {$x1 - $x0}]]
set core_height [um [expr {$y1 - $y0}]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
  } elseif {![is_tap $master]} {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
result [expr {abs($utilization - $target_utilization) <= 0.01}] utilization \
  [format "%.2f%% of the %.1f x %.1f um core (%.0f um2 cells with scan flops, %.0f um2 macros), target %.0f%%" \
    [expr {100 * $utilization}] $core_width $core_height $cell_area $macro_area [expr {100 * $target_utilization}]]
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - $target_aspect) <= 0.05}] aspect \
  [format "%.3f wide over high, target %.2f with the long side east-west" $aspect $target_aspect]

# Outline: the die and the core exactly as the settings commit them
set die [$block getDieArea]
set die_size [list [um [expr {[$die xMax] - [$die xMin]}]] [um [expr {[$die yMax] - [$die yMin]}]]]
set measured [list {*}$die_size [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
set mismatches {}
foreach name {"die width" "die height" "core width" "core height"} want $committed_outline got $measured {
  if {round($want * $dbu_per_micron) != round($got * $dbu_per_micron)} {
    lappend mismatches [format "%s %.3f um, not %.3f" $name $got $want]
  }
}
result [expr {[llength $mismatches] == 0}] outline \
  [format "die %.3f x %.3f um, core %.3f x %.3f um, as committed %s" {*}$measured [join $mismatches ", "]]

# Everything else on the placed design
puts "== placed design ($placed_def)"
set block [load_def $placed_def]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
}
puts [format "note: placed utilization %.2f%% with taps, port buffers and repairs" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macro keep-outs: each macro carries its halo, and no cell lies inside one
set halo_x [expr {round($macro_halo_x * $dbu_per_micron)}]
set halo_y [expr {round($macro_halo_y * $dbu_per_micron)}]
set keepouts {}
set short_halos {}
foreach inst [macros $block] {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $halo_x || [$halo xMax] < $halo_x ||
      [$halo yMin] < $halo_y || [$halo yMax] < $halo_y} {
    lappend short_halos [$inst getName]
  }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [$inst getName]]
}
result [expr {[llength $short_halos] == 0}] halos \
  "[llength $keepouts] macros with halos of at least $macro_halo_x um east-west and $macro_halo_y um north-south, short: [lrange $short_halos 0 4]"
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1 name
    if {[$box xMin] < $kx1 && $kx0 < [$box xMax] && [$box yMin] < $ky1 && $ky0 < [$box yMax]} {
      lappend intruders "[$inst getName] in the keep-out of $name"
      break
    }
  }
}
result [expr {[llength $intruders] == 0}] keep-outs \
  "[llength $intruders] cells inside a macro keep-out [lrange $intruders 0 2]"

# Macro orientation: the line banks in one north row, SQ west, LIST middle, PAYLOAD east,
# in pairs of MY then R0 whose pins meet in one channel; the south macros paired alike
set row {}
foreach inst [macros $block] {
  if {[[$inst getMaster] getName] eq $line_bank_master} {
    lappend row [list [[$inst getBBox] xMin] $inst]
  }
}
set row [lmap entry [lsort -integer -index 0 $row] { lindex $entry 1 }]
set expected_banks {}
foreach bank $line_bank_order {
  lappend expected_banks {*}[lrepeat 4 $bank]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set problems {}
set channels {}
for {set index 0} {$index < [llength $row]} {incr index} {
  set inst [lindex $row $index]
  set expected [lindex $expected_banks $index]
  if {![regexp [dict get $line_bank_patterns $expected] [$inst getName]]} {
    lappend problems "[$inst getName] stands where $expected belongs"
  }
  set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $orient} {
    lappend problems "[$inst getName] is [$inst getOrient], not $orient"
  }
  # Snapping the pins to M4 tracks can leave a macro up to a few tracks below the edge, so
  # flush means that no row fits above it.
  set gap [expr {$y1 - [[$inst getBBox] yMax]}]
  if {$gap < 0 || $gap >= $row_height} {
    lappend problems "[$inst getName] is not flush with the north edge of the core"
  }
  if {$index % 2 == 1} {
    set previous [lindex $row [expr {$index - 1}]]
    lappend channels [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
  }
}
if {[llength $row] != 12} {
  lappend problems "[llength $row] line-bank macros, not 12"
}
foreach channel $channels {
  if {abs($channel - $target_channel) > 0.5} {
    lappend problems [format "a pin channel is %.2f um wide" $channel]
  }
}

# Keep half a channel at each end of the row for the pin fields and the macro halos
set row_ends {}
if {[llength $row]} {
  set row_ends [list [um [expr {[[[lindex $row 0] getBBox] xMin] - $x0}]] \
    [um [expr {$x1 - [[[lindex $row end] getBBox] xMax]}]]]
  foreach end $row_ends side {west east} {
    if {$end < $target_channel / 2} {
      lappend problems [format "the row ends %.2f um from the %s end of the core" $end $side]
    }
  }
}
result [expr {[llength $problems] == 0}] line-bank-row \
  "[llength $row] macros, SQ-LIST-PAYLOAD west to east, MY then R0 in pairs, channels [lmap c $channels {format %.2f $c}] um, ends [lmap e $row_ends {format %.2f $e}] um [lrange $problems 0 3]"

set problems {}
foreach master [list $completion_master $tag_master] {
  set pairs {}
  foreach inst [macros $block] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend pairs [list [[$inst getBBox] xMin] $inst]
    }
  }
  set index 0
  foreach entry [lsort -integer -index 0 $pairs] {
    set inst [lindex $entry 1]
    set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $orient} {
      lappend problems "[$inst getName] is [$inst getOrient], not $orient"
    }
    if {[[$inst getBBox] yMin] != $y0} {
      lappend problems "[$inst getName] is not on the south edge"
    }
    incr index
  }
}
result [expr {[llength $problems] == 0}] south-macros \
  "completion-entry and tag macros on the south edge, MY then R0 in pairs [lrange $problems 0 3]"

# Pins: west and east edges only, each bus in bit order, the clock at the middle of the west edge
proc edge_of {bterm} {
  set box [$bterm getBBox]
  if {[$box xMin] <= $::die_x0} { return west }
  if {[$box xMax] >= $::die_x1} { return east }
  if {[$box yMin] <= $::die_y0} { return south }
  if {[$box yMax] >= $::die_y1} { return north }
  return inside
}

set misplaced {}
set layers {}
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set edge [edge_of $bterm]
  if {[regexp {^(rx_|scan_in|scan_en|rst_n|core_clk)} $name]} {
    set side west
  } elseif {[regexp {^(tx_|scan_out)} $name]} {
    set side east
  } else {
    set side "west or east"
  }
  if {$edge ni $side} {
    lappend misplaced "$name on the $edge edge"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit [[$bterm getBBox] yMin]]
  }
}
result [expr {[llength $misplaced] == 0}] pin-sides \
  "rx_*, scan_in, scan_en, rst_n and core_clk west; tx_* and scan_out east; none north or south [lrange $misplaced 0 4]"

set disordered {}
dict for {bus bits} $buses {
  set ys [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
  if {$ys ne [lsort -integer $ys]} {
    lappend disordered $bus
  }
}
result [expr {[llength $disordered] == 0}] pin-order \
  "[dict size $buses] buses in bit order from south to north [lrange $disordered 0 4]"

set clock [[$block findBTerm $clock_port] getBBox]
set clock_offset [um [expr {abs(([$clock yMin] + [$clock yMax]) / 2 - ($die_y0 + $die_y1) / 2)}]]
result [expr {$clock_offset <= 1.0}] clock-pin [format "%s %.3f um from the middle of the west edge" $clock_port $clock_offset]

# Routing layers: signals and pins on M1 to M7
set top_signal [lindex [split $signal_layers -] 1]
set bottom_signal [lindex [split $signal_layers -] 0]
set allowed {M1 M2 M3 M4 M5 M6 M7}
set bad_layers [lmap layer [concat [dict keys $layers] $bottom_signal $top_signal [split $clock_layers -]] {
  if {$layer in $allowed} continue else { set layer }
}]
result [expr {[llength $bad_layers] == 0 && $top_signal eq $target_top_layer}] routing-layers \
  "signal layers $signal_layers, clock layers $clock_layers, pins on [dict keys $layers] [lrange $bad_layers 0 3]"

# Scan chains: every chain runs from scan_in[i] to scan_out[i] through buffers, west to east
proc is_buffer {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1}
}

# Scan inputs and scan outputs reachable from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_buffer [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}
# A chain runs west to east when the order of its flops follows their order in x. Placement after
# the stitch moves flops by a few microns, so the rank correlation is held to 0.95, not to 1.
set least_correlation 0.95

proc rank_correlation {values} {
  set count [llength $values]
  set order [lsort -real -indices $values]
  set sum 0.0
  for {set rank 0} {$rank < $count} {incr rank} {
    set position [lindex $order $rank]
    set sum [expr {$sum + ($rank - $position) ** 2}]
  }
  expr {1.0 - 6.0 * $sum / ($count * (double($count) ** 2 - 1))}
}
set chain_problems {}
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [$block findBTerm "$scan_in_port\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_problems "chain $chain has no $scan_in_port\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set xs {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_problems "chain $chain reaches [llength $loads] scan inputs from net [$net getName] after $length flops"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "$scan_out_port\[$chain\]"} {
        lappend chain_problems "chain $chain ends at $target"
      }
      break
    }
    set name [$target getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      lappend chain_problems "chain $chain reaches $name twice or off the list"
      break
    }
    dict set scan_flops $name 1
    incr length
    set box [$target getBBox]
    lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set qn [[$target findITerm QN] getNet]
    if {$qn eq "NULL"} {
      lappend chain_problems "chain $chain stops at $name, whose QN is open"
      break
    }
    set net $qn
  }
  lappend lengths $length
  if {$length > 1} {
    set correlation [rank_correlation $xs]
    puts [format "  chain %d: %d flops from x %.0f to %.0f um, rank correlation with x %.3f" \
      $chain $length [lindex $xs 0] [lindex $xs end] $correlation]
    if {$correlation < $least_correlation} {
      lappend chain_problems [format "chain %d does not run west to east (rank correlation %.3f)" $chain $correlation]
    }
  }
}
set unchained [llength [lmap {name used} $scan_flops { if {$used} continue else { set name } }]]
result [expr {[llength $chain_problems] == 0 && $unchained == 0}] scan-chains \
  "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, [dict size $scan_flops] scan flops, $unchained outside a chain [lrange $chain_problems 0 3]"

set enable [[$block findBTerm $scan_enable_port] getNet]
set reached 0
proc enable_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE" && [[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr count
    } elseif {[is_buffer [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [enable_loads [$output getNet]]
        }
      }
    }
  }
  return $count
}
set reached [enable_loads $enable]
result [expr {$reached == [dict size $scan_flops]}] scan-enable \
  "$scan_enable_port reaches $reached of [dict size $scan_flops] scan flops through buffers"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
