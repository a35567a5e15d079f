# Pin sides of huaihe_vrf

source $::env(TOP_PLAN_TCL)

lassign $::plan_die die_x0 die_y0 die_x1 die_y1
lassign $::plan_spine spine_x0 spine_y0 spine_x1 spine_y1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc span { low high } {
  return "[format %.3f $low]-[format %.3f $high]"
}

# the channel between the slice rows, as placed
set channel_y0 0
set channel_y1 $die_y1
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "vrf_slice" } {
    continue
  }
  set box [$inst getBBox]
  set y0 [expr { [$box yMin] / double($dbu) }]
  set y1 [expr { [$box yMax] / double($dbu) }]
  if { $y1 < ($die_y0 + $die_y1) / 2 } {
    set channel_y0 [expr { max($channel_y0, $y1) }]
  } else {
    set channel_y1 [expr { min($channel_y1, $y0) }]
  }
}
set centre_y [expr { ($channel_y0 + $channel_y1) / 2 }]

# The clock enters at the middle of the west edge, on the channel's line,
# so the trunk to the die centre is straight and the far slices are no
# further from it than the near ones are from a corner.
set_io_pin_constraint -region left:[span [expr { $centre_y - 3 }] [expr { $centre_y + 3 }]] \
  -pin_names [get_ports {clk ring_clk}]

# Scan ports sit beside the end of the chain they serve: at the channel's
# east end for the chains of the slices east of the spine, on the north or
# south edge next to the spine for chains that end among the stations and
# the crossbar, on the west edge for the rest.
set east {}
set north {}
set south {}
set west_scan {}
foreach port [get_ports {scan_in* scan_out*}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set x -1
  set y -1
  if { $net ne "NULL" } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] || [string match SDF* [[$inst getMaster] getName]] } {
        set box [$inst getBBox]
        if { [[$inst getMaster] isBlock] } {
          lassign [$iterm getAvgXY] - x y
        } else {
          set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
          set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        }
        set x [expr { $x / double($dbu) }]
        set y [expr { $y / double($dbu) }]
        break
      }
    }
  }
  if { $x < 0 } {
    error "pins: [get_full_name $port] reaches no flop or partition"
  }
  if { $x > $spine_x1 } {
    lappend east $port
  } elseif { $x >= $spine_x0 } {
    if { $y > $centre_y } {
      lappend north $port
    } else {
      lappend south $port
    }
  } else {
    lappend west_scan $port
  }
}
set beside_spine [span [expr { $spine_x0 - 24 }] [expr { $spine_x0 - 2 }]]
if { [llength $east] } {
  set_io_pin_constraint -region right:[span $channel_y0 $channel_y1] -pin_names $east
}
if { [llength $north] } {
  set_io_pin_constraint -region top:$beside_spine -pin_names $north
}
if { [llength $south] } {
  set_io_pin_constraint -region bottom:$beside_spine -pin_names $south
}
puts "pins: scan ports east [llength $east], north [llength $north], south [llength $south], west [llength $west_scan]"

# West edge: issue, scalar and completion links, ring, resets and the
# other scan ports
set west [concat [get_ports {iss_* scl_* cmp_* ring_in* ring_out* ring_rst_n rst_n scan_en}] $west_scan]
set_io_pin_constraint -region left:* -pin_names $west

# Load-return bus under the spine, in on the south edge and out on the north
# edge, on M5 and M7
set bus_span [span $spine_x0 $spine_x1]
set_io_pin_constraint -region bottom:$bus_span -pin_names [get_ports ldi_*]
set_io_pin_constraint -region top:$bus_span -pin_names [get_ports ldo_*]

# No bus pin under an M7 strap over the spine. The pin placer does not see
# the grid, and in the first routed top 18 pins landed on a strap and
# shorted to it, and the pins beside them could escape only under it.
set excluded {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] ne "M7" } {
        continue
      }
      set x0 [expr { [$wire xMin] / double($dbu) }]
      set x1 [expr { [$wire xMax] / double($dbu) }]
      if { $x1 < $spine_x0 || $x0 > $spine_x1 } {
        continue
      }
      set window [span [expr { $x0 - 0.5 }] [expr { $x1 + 0.5 }]]
      if { $window ni $excluded } {
        lappend excluded $window
        append ::env(PLACE_PINS_ARGS) " -exclude bottom:$window -exclude top:$window"
      }
    }
  }
}
puts "pins: [llength $excluded] strap windows kept free of bus pins"

set constrained [expr { [llength $west] + 2 + [llength $east] + [llength $north] + [llength $south] \
  + [llength [get_ports {ldi_* ldo_*}]] }]
set total [llength [concat [all_inputs] [all_outputs]]]
if { $constrained != $total } {
  error "pin sides cover $constrained of $total ports"
}
