# Routed timing ECO on the extracted layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_INPUT)] 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Slice views derated
#
# The slice arcs take an extra 10% early and the slice checks 50% late for
# this repair only, because the views leave out the 5% derates inside the
# slice. Sign-off and flat timing use the constraints as written.
set_timing_derate -early -cell_delay 0.85 [get_cells u_slice*]
set_timing_derate -late -cell_check 1.50 [get_cells u_slice*]

# The kit has one set of extraction rules, and both corners read the same
# parasitics. load_design has set the platform via resistances. The
# placement estimate goes first because nets that repair changes or adds
# would otherwise have no parasitics. The other nets keep the extracted values.
proc eco_extract { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc eco_report { when } {
  puts "timing_eco: $when: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    slew violations [sta::max_slew_violation_count],\
    clock pins over $::eco_clock_slew ps: [llength [eco_slow_clock_pins]]"
}

# Slow clock pins
#
# Sign-off limits clock-pin slew at TT to 60 ps. These pins read up to 1.29
# times slower at SS than at TT, and 62 ps at SS keeps them under 56 ps at TT.
set ::eco_clock_slew 62
proc eco_slow_clock_pins { } {
  set pins {}
  foreach pin [get_pins -hierarchical -quiet */CLK] {
    if { [get_property $pin slew_max] > $::eco_clock_slew } {
      lappend pins $pin
    }
  }
  return $pins
}

# Snapshot before repair
proc eco_snapshot { } {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}
proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc eco_net_state { } {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    dict set state [$net getName] [eco_net_pins $net]
  }
  return $state
}

eco_extract 5_5_eco_before
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
eco_report "routed"

remove_fillers
set insts_before [eco_snapshot]
set nets_before [eco_net_state]

unset_dont_use [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}]

# Clock-pin slew
#
# Slow pins on one net are grouped into clusters of at most 25 um, and each
# cluster gets a buffer at its centre. The long wire then drives a buffer
# input, and the pins of a cluster gain the same delay.
set new_clock_buffers 0
set by_net [dict create]
foreach pin [eco_slow_clock_pins] {
  dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {net_name pins} $by_net {
  set places {}
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    lappend places [list $x $y $pin]
  }
  set clusters {}
  foreach place [lsort -integer -index 0 $places] {
    lassign $place x y pin
    set placed 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      lassign [lindex $clusters $i] x0 y0 x1 y1 members
      set nx0 [expr {min($x0, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set nx1 [expr {max($x1, $x)}]
      set ny1 [expr {max($y1, $y)}]
      if { ($nx1 - $nx0) + ($ny1 - $ny0) <= 25 * $dbu } {
        lset clusters $i [list $nx0 $ny0 $nx1 $ny1 [concat $members [list $pin]]]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend clusters [list $x $y $x $y [list $pin]]
    }
  }
  foreach cluster $clusters {
    lassign $cluster x0 y0 x1 y1 members
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    incr new_clock_buffers
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets $net_name] -load_pins $members \
      -location [list $x $y] -buffer_name eco_clkbuf_$new_clock_buffers \
      -net_name eco_clknet_$new_clock_buffers
    puts "timing_eco: eco_clkbuf_$new_clock_buffers on $net_name at ([format %.1f $x], [format %.1f $y])\
      drives [llength $members] clock pins"
  }
}
puts "timing_eco: $new_clock_buffers clock buffers added"

# Repair
#
# Setup and hold keep a few ps in hand for the difference from the sign-off
# extraction. Slew repair keeps 35% of the limit in hand, not the usual 20%,
# because eco_route.tcl routes every signal net again and can lengthen them.
# Only hold repair may use the delay cells.
set ::env(SLEW_MARGIN) 35
repair_design_helper
eco_report "after slew repair"
repair_timing -setup -setup_margin 10 -sequence "unbuffer,sizeup,swap,buffer" -skip_last_gasp
eco_report "after setup repair"
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8
set_dont_use $delay_cells
eco_report "after hold repair"
repair_design_helper
eco_report "after the second slew repair"

# Legalize new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $insts_before $name] && [$inst getPlacementStatus] eq "PLACED"
    && [dict get $insts_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, moved or were resized lose their wires.
set changed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [eco_net_pins $net] } {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
set new_insts 0
foreach inst [$block getInsts] {
  if { ![dict exists $insts_before [$inst getName]] } {
    incr new_insts
  }
}
puts "timing_eco: $new_insts new cells, $changed nets to route again"

# Global routing of the whole top again, because incremental global routing
# around the repairs stopped setup repair on GRT-0703 once the slice checks
# were derated.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/5_5_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
orfs_write_db $::env(ECO_OUTPUT)
