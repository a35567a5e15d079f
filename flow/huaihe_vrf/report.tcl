# Placed timing, area and picture of huaihe_vrf

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

report_units
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_design_area

# Slew limits and the partitions' port budgets after placement repair
report_check_types -max_slew -max_capacitance -violators
set slew_pins [sta::max_slew_violation_count]
puts "placed: $slew_pins pins over the slew limit"
foreach partition {u_slice0 u_slice1 u_slice2 u_slice3 u_mask} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $partition]] {
    if { [regexp {/(clk|ring_clk|scan_[a-z]+.*|VDD|VSS)$} [get_full_name $pin]] } {
      continue
    }
    if { [get_property $pin direction] == "input" } {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set slack {}
  foreach {side pins} [list -to $inputs -from $outputs] {
    set path [lindex [find_timing_paths $side $pins -path_delay max] 0]
    if { $path eq "" } {
      error "report: no path $side the ports of $partition"
    }
    lappend slack [get_property $path slack]
  }
  puts [format "placed: %-9s inputs %8.1f ps, outputs %8.1f ps" $partition {*}$slack]
}

# Cells and area by top-level instance, and the top's own utilization of
# the rows outside the partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set count {}
array set area {}
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" } {
    continue
  }
  set owner (top)
  regexp {^(u_[A-Za-z0-9_]+)[./]} [$inst getName] -> owner
  set cell_area [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  incr count($owner)
  set area($owner) [expr { ([info exists area($owner)] ? $area($owner) : 0.0) + $cell_area }]
  set total [expr { $total + $cell_area }]
}
foreach owner [lsort [array names count]] {
  puts [format "cells %-10s %7d %9.1f um2" $owner $count($owner) $area($owner)]
}
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr { $rows + [$box dx] * double([$box dy]) / $dbu / $dbu }]
}
puts [format "top cells %.1f um2 in %.1f um2 of rows, %.1f%%" $total $rows [expr { 100 * $total / $rows }]]

# Picture of the placed die, without the power grid. The viewer runs the
# commands once its window is up, so they go in as a script.
set picture [list \
  {gui::fit} \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Layers/*" visible true} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Shape Types/Pins" visible true} \
  {gui::set_display_controls "Misc/Instances/Names" visible true} \
  {gui::set_display_controls "Misc/Scale bar" visible true} \
  "save_image -width 1600 $::env(REPORTS_DIR)/huaihe_vrf_placed.png"]
gui::show [join $picture "\n"] false
