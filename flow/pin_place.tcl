# Lufira-HMR pin placement

source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count
load_stage 2_2_macros

set die [[block] getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set core_y0 [microns [[[block] getCoreArea] yMin]]

# Find the band under the line-bank row that the pins face
set row_bottom $die_y1
foreach inst [macro_insts] {
  if {[[$inst getMaster] getName] eq $line_bank_master} {
    set row_bottom [expr {min($row_bottom, [microns [[$inst getBBox] yMin]])}]
  }
}
set band_y0 [expr {$core_y0 + 1.0}]
set band_y1 [expr {$row_bottom - $macro_halo_y}]
set middle [expr {$die_y1 / 2}]

set layer [[[ord::get_db] getTech] findLayer $pin_layer]
set track_pitch [microns [$layer getPitch]]
set track_offset [microns [$layer getOffset]]
set track_offset [expr {$track_offset + $track_pitch / 4}]
foreach grid [[block] getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq $pin_layer} {
    set track_offset [microns [lindex [$grid getGridY] 0]]
  }
}

proc port_bits {name} {
  set bterms {}
  foreach bterm [[block] getBTerms] {
    set bit [$bterm getName]
    if {$bit eq $name} {
      lappend bterms [list -1 $bit]
    } elseif {[string first "$name\[" $bit] == 0} {
      lappend bterms [list [string range $bit [string length $name]+1 end-1] $bit]
    }
  }
  if {![llength $bterms]} {
    error "no port $name"
  }
  lmap pair [lsort -integer -index 0 $bterms] { lindex $pair 1 }
}

# List the buses of one side: the planned order first, then any other port with the side's prefix
proc side_groups {planned prefix extra} {
  set names {}
  foreach bterm [[block] getBTerms] {
    set name [regsub {\[\d+\]$} [$bterm getName] {}]
    if {[string match $prefix* $name] && $name ni $names} {
      lappend names $name
    }
  }
  set groups [lmap group $planned { if {$group in $names} { set group } else continue }]
  foreach name [lsort $names] {
    if {$name ni $groups} {
      puts "  $name joins the $prefix side after the planned buses"
      lappend groups $name
    }
  }
  concat $groups $extra
}

# Place one edge: buses in bit order from south to north, the scan pins spread over the band
# so that each chain starts or ends beside its own stripe, and the clock at the middle.
proc place_edge {x groups scan_port {clock ""}} {
  set pins {}
  foreach group $groups {
    lappend pins {*}[port_bits $group]
  }
  set scan_pins [port_bits $scan_port]
  set count [llength $pins]
  set chains [llength $scan_pins]
  for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
    set at [expr {round(($chain + 0.5) * $count / $chains)}]
    set pins [linsert $pins $at [lindex $scan_pins $chain]]
  }
  set total [expr {[llength $pins] + ($clock ne "")}]
  set first_track [expr {int(ceil(($::band_y0 - $::track_offset) / $::track_pitch))}]
  set last_track [expr {int(floor(($::band_y1 - $::track_offset) / $::track_pitch))}]
  set step [expr {double($last_track - $first_track) / ($total - 1)}]
  if {$step < 2} {
    error "the band holds too few $::pin_layer tracks for $total pins"
  }

  # Give the clock its slot in the released pin order, and shift the edge so that the clock
  # lands exactly at the middle
  set shift 0
  if {$clock ne ""} {
    set middle_track [expr {round(($::middle - $::track_offset) / $::track_pitch)}]
    set clock_slot $::clock_pin_slot
    set step [expr {min($step, double($middle_track - $first_track) / $clock_slot)}]
    set shift [expr {$middle_track - $first_track - round($clock_slot * $step)}]
    set pins [linsert $pins $clock_slot $clock]
  }
  set top_y [expr {$::track_offset + ($first_track + $shift + round(($total - 1) * $step)) * $::track_pitch}]
  set bottom_y [expr {$::track_offset + ($first_track + $shift) * $::track_pitch}]
  if {$bottom_y < $::core_y0 || $top_y > $::die_y1 - $::core_y0} {
    error [format "the edge's pins run from y %.3f to %.3f um, outside the core's height" $bottom_y $top_y]
  }

  set slot 0
  foreach pin $pins {
    set track [expr {$first_track + $shift + round($slot * $step)}]
    set y [expr {$::track_offset + $track * $::track_pitch}]
    place_pin -pin_name $pin -layer $::pin_layer -location [list $x $y] \
      -pin_size [list $::pin_length [microns [$::layer getWidth]]] -force_to_die_boundary
    if {$slot == 0} {
      set y0 $y
    }
    incr slot
  }
  puts [format "  %d pins from y %.3f to %.3f, %.2f tracks apart" [llength $pins] $y0 $y $step]
}

log_step "west edge, RX"
place_edge [expr {$pin_length / 2}] [side_groups $west_groups rx_ $west_extra] $scan_in_port $clock_port
log_step "east edge, TX"
place_edge [expr {$die_x1 - $pin_length / 2}] [side_groups $east_groups tx_ {}] $scan_out_port

# Fail on any port left without a place on the west or east edge
set unplaced {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: [lrange $unplaced 0 9]"
}

save_stage 2_3_pins
