# Lufira-HMR floorplan

source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

log_step "reading $netlist"
load_libraries
read_verilog $netlist
link_design $design_name
read_constraints
check_constraints

# Measure the scan netlist
# Each flop is counted at the area of its scan twin, since the swap comes after the floorplan.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set flop_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> function vt
  if {[info exists function] && [dict exists $scan_twins $function]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins $function]_ASAP7_75t_$vt]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    incr flop_count
  }
  unset -nocomplain function
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
}

# Estimate the spares
# A cluster holds one cell of each entry, a tie cell, and a flop in every second cluster.
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}
set cluster_area [expr {[master_area $tie_master] + 0.5 * [master_area $flop_master]}]
set cluster_cells_count [expr {[llength $cluster_cells] / 3}]
foreach {kind first second} $cluster_cells {
  set cluster_area [expr {$cluster_area + 0.5 * ([master_area $first] + [master_area $second])}]
}
set cluster_count [expr {round($spare_share * $cell_count / ($cluster_cells_count + 0.5))}]
set spare_area [expr {$cluster_count * $cluster_area}]
puts [format "scan netlist: %d cells, %.1f um2 (%d flops at scan size), %.1f um2 of macros" \
  $cell_count $cell_area $flop_count $macro_area]
puts [format "spares: %d clusters, %.1f um2" $cluster_count $spare_area]

# Derive the outline that this netlist gives
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set used_area [expr {$cell_area + $spare_area + $macro_area}]
set derived_area [expr {$used_area / $start_utilization}]
set derived_width [expr {round(sqrt($derived_area * $aspect_ratio) / $site_width) * $site_width}]
set derived_height [expr {round($derived_area / $derived_width / $row_height) * $row_height}]
puts [format "derived core: %.3f x %.3f um (%d sites by %d rows), die %.3f x %.3f um" \
  $derived_width $derived_height [expr {round($derived_width / $site_width)}] \
  [expr {round($derived_height / $row_height)}] \
  [expr {$derived_width + 2 * $core_margin}] [expr {$derived_height + 2 * $core_margin}]]
if {[info exists ::env(FLOORPLAN_MEASURE_ONLY)]} {
  exit 0
}

# Check the committed outline
# It must be whole sites and rows, with the margin on each side, or the pins and the frozen
# outline of a later stepping would move by a fraction of a site.
foreach {name value unit} [list core_width $core_width $site_width core_height $core_height $row_height \
    core_margin $core_margin $row_height] {
  set count [expr {$value / $unit}]
  if {abs($count - round($count)) > 1e-6} {
    error [format "%s of %.4f um is not a whole number of %.3f um steps" $name $value $unit]
  }
}
if {abs($die_width - $core_width - 2 * $core_margin) > 1e-6 || abs($die_height - $core_height - 2 * $core_margin) > 1e-6} {
  error [format "die %.3f x %.3f um is not the core %.3f x %.3f um with %.3f um each side" \
    $die_width $die_height $core_width $core_height $core_margin]
}
puts [format "core: %.3f x %.3f um (%d sites by %d rows), aspect %.3f, starting utilization %.2f%% with spares" \
  $core_width $core_height [expr {round($core_width / $site_width)}] [expr {round($core_height / $row_height)}] \
  [expr {$core_width / $core_height}] [expr {100 * $used_area / ($core_width * $core_height)}]]
if {abs($core_width - $derived_width) > 1e-6 || abs($core_height - $derived_height) > 1e-6} {
  puts "note: the committed outline is not the one that this netlist gives"
}

# Make the die, rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

save_stage 2_1_floorplan
