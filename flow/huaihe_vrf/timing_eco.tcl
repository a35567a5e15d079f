# Routed ECO on timing: clock-pin slew, signal slew, setup and hold, judged
# on the extracted layout
#
# Runs on the detailed router's database (ECO_INPUT) and writes ECO_OUTPUT
# with new global routes; eco_route.tcl routes that in
# detail in a session of its own (in this one the router crashed in its
# first iteration). Extraction here changes the signal wires it reads
# (eco_route.tcl), which does no harm since eco_route.tcl routes every
# signal net again. Cells that were there before keep their place and master
# unless repair resizes them; new cells are legalized around them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_INPUT)] 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The slices' timing views against flat timing
#
# On the first routed top, flat timing with the slices' own netlists and
# parasitics read a slice's clock-to-output at SS 20 ps earlier than its
# view (-23.5 ps of hold from u_slice0's permute outputs into the crossbar,
# where the view gave -3.0), and the setup that an east slice's read-command
# input needs 40 ps longer (-16.5 ps at u_slice1's rd_row against +23.1).
# The view's checks and arcs leave out the slice's own 5% derates on its
# inner paths. For this repair alone the slices' arcs take an extra 10% early
# and their checks 50% late; sign-off and flat timing apply the constraints
# as written. With 30% on the checks (the view's 128 ps for a falling
# rd_row[18] became 167 ps) the ECO left +11 ps where flat timing then read
# -5.2 ps, at u_slice3's rd_row input. With an extra 5% early (route-5) flat
# timing read -3.5 ps of hold at six crossbar inputs from the slices'
# permute outputs; with 10% (trial eco-5) it read +10.6 ps.
set_timing_derate -early -cell_delay 0.85 [get_cells u_slice*]
set_timing_derate -late -cell_check 1.50 [get_cells u_slice*]

# The kit has one set of extraction rules, so both corners read the same
# parasitics. load_design has set the platform's via resistances. The
# placement estimate goes first, so that nets which repair changes or adds
# are estimated from their placement; the rest keep the extracted values.
# On the first ECO the new nets had no parasitics at all (EST-0027): slew
# repair then left buffers 70 um from their loads, and hold repair turned
# them into delay cells, which drove those wires at up to 515 ps.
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

# Register and macro clock pins whose slew at the slow corner is over the
# target. Sign-off limits clock-pin slew at TT to 60 ps; on the first routed
# top the same pins read 1.11 to 1.29 times slower at SS than at TT, so
# 62 ps at SS keeps them under 56 ps at TT.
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

# Snapshot of every instance's master and place, and of every net's pins, so
# that the changes can be found after repair.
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

# clock-pin slew
#
# A clock pin over the target sits far along a long leaf net, or on an upper
# net of the tree beside buffer inputs. Its net's pins over the target are
# grouped into clusters of at most 25 um, and each cluster gets a buffer
# of its own at its centre, fed from the same net: the pins then see one
# short net, and the long wire drives a buffer's input. Every pin of a
# cluster gains the same buffer delay.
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

# Slew first, then setup and hold, with a few ps in hand for the difference
# between this extraction and sign-off's, then slew again for any wire that
# hold repair left to a delay cell. Hold repair alone may use the kit's
# delay cells. Slew repair keeps 35% of the limit in hand, not the flow's
# 20%, since eco_route.tcl routes every net again: on the second ECO the
# input of u_xbar/fanout_451, which this repair had left under 80% of the
# limit, came out at 326 ps after it.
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

# Legalize: cells that kept their master and place are locked, so only new
# and resized cells move.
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

# Global routing of the whole top again, as in the flow's own stage: with
# incremental global routing around the repairs, setup repair stopped on
# GRT-0703 once the slices' checks were derated by 50%.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/5_5_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
orfs_write_db $::env(ECO_OUTPUT)
