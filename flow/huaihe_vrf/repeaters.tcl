# Repeaters on the long top-level links

# Globals, because ORFS sources a hook inside a procedure
global tile columns tile_rows open_tile pass_tile keep_out slice_x0 spine_x0 spine_x1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr { round(4.0 * $dbu) }]
set spacing [expr { round($::env(REPEATER_SPACING) * $dbu) }]
set die [$block getDieArea]
set columns [expr { int(ceil(([$die xMax] - [$die xMin]) / double($tile))) }]
set tile_rows [expr { int(ceil(([$die yMax] - [$die yMin]) / double($tile))) }]

proc tile_of { x y } {
  global tile columns tile_rows
  set i [expr { min($columns - 1, max(0, $x / $tile)) }]
  set j [expr { min($tile_rows - 1, max(0, $y / $tile)) }]
  return [list $i $j]
}

# tiles that hold rows
#
# Links between the west column, the channel and the spine are routed over
# tiles with rows and get a repeater every REPEATER_SPACING um. Repair would
# buffer them along a Steiner tree over a slice, where the top has no rows,
# and the legalizer would pile the buffers up at the nearest free rows.
array unset open_tile
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [tile_of [$box xMin] [$box yMin]] i0 j0
  lassign [tile_of [expr { [$box xMax] - 1 }] [expr { [$box yMax] - 1 }]] i1 j1
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      set open_tile($i,$j) 1
    }
  }
}

# zones of the floorplan, from the partitions as placed
proc box_of { name } {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [box_of u_mask] mask_x0 - mask_x1 -
lassign [box_of u_slice0] slice_x0 channel_y1 spine_x0 -
lassign [box_of u_slice2] - - - channel_y0
lassign [box_of u_slice1] spine_x1 - - -
set centre_y [expr { ($channel_y0 + $channel_y1) / 2 }]

# Routes pass over rows and over the spine crossing of the channel, which
# has no rows.
array set pass_tile [array get open_tile]
lassign [tile_of $spine_x0 $channel_y0] i0 j0
lassign [tile_of $spine_x1 $channel_y1] i1 j1
for {set i $i0} {$i <= $i1} {incr i} {
  for {set j $j0} {$j <= $j1} {incr j} {
    set pass_tile($i,$j) 1
  }
}

proc zone_of { x y } {
  global slice_x0 spine_x0 spine_x1
  if { $x < $slice_x0 } {
    return west
  } elseif { $x >= $spine_x0 && $x <= $spine_x1 } {
    return spine
  }
  return channel
}

# No repeaters at the channel mouth and the spine centre, because the mask
# pins, the first slice channel pins and the crossbar already fill them.
set keep_out [list \
  [list $mask_x1 $channel_y0 [expr { $slice_x0 + round(12 * $dbu) }] $channel_y1] \
  [list $spine_x0 [expr { $centre_y - round(20 * $dbu) }] $spine_x1 [expr { $centre_y + round(20 * $dbu) }]]]
proc site_ok { i j } {
  global open_tile keep_out tile
  if { ![info exists open_tile($i,$j)] } {
    return 0
  }
  set x [expr { $i * $tile + $tile / 2 }]
  set y [expr { $j * $tile + $tile / 2 }]
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 0
    }
  }
  return 1
}

# Shortest route over open tiles, as a list of tiles from the source
proc route { from to } {
  global pass_tile
  array set parent [list [join $from ,] start]
  set frontier [list $from]
  set goal [join $to ,]
  set found 0
  while { [llength $frontier] && !$found } {
    set next {}
    foreach node $frontier {
      lassign $node i j
      foreach {di dj} {1 0 -1 0 0 1 0 -1} {
        set key "[expr { $i + $di }],[expr { $j + $dj }]"
        if { [info exists parent($key)] } {
          continue
        }
        if { ![info exists pass_tile($key)] && $key ne $goal } {
          continue
        }
        set parent($key) "$i,$j"
        if { $key eq $goal } {
          set found 1
          break
        }
        lappend next [list [expr { $i + $di }] [expr { $j + $dj }]]
      }
      if { $found } {
        break
      }
    }
    set frontier $next
  }
  if { !$found } {
    return {}
  }
  set path {}
  set key $goal
  while { $key ne "start" } {
    lappend path [split $key ,]
    set key $parent($key)
  }
  return [lreverse $path]
}

proc pin_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

set master [[ord::get_db] findMaster $::env(REPEATER_CELL)]
set planned 0
set repeaters 0
set skipped 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL} || [llength [$net getBTerms]] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [regexp {^(TIE|ICG)} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set loads {}
  set clocked 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
      if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
        set clocked 1
      }
    }
  }
  if { $clocked || [llength $loads] == 0 || [llength $loads] > 8 } {
    continue
  }

  # Only links between zones, one of them at least 60 um long, are planned
  lassign [pin_xy $driver] dx dy
  set zone [zone_of $dx $dy]
  set far_load ""
  set far_distance 0
  set crossing 0
  foreach load $loads {
    lassign [pin_xy $load] lx ly
    if { [zone_of $lx $ly] ne $zone } {
      set crossing 1
    }
    set d [expr { abs($lx - $dx) + abs($ly - $dy) }]
    if { $d > $far_distance } {
      set far_distance $d
      set far_load $load
    }
  }
  if { !$crossing || $far_distance < round(60 * $dbu) } {
    continue
  }

  set path [route [tile_of $dx $dy] [tile_of {*}[pin_xy $far_load]]]
  if { [llength $path] == 0 } {
    incr skipped
    continue
  }

  # Every load must lie within 20 um of the route, or the net is left to
  # repair.
  set attach {}
  set aside 0
  foreach load $loads {
    lassign [pin_xy $load] lx ly
    set best 0
    set best_distance inf
    set index 0
    foreach node $path {
      lassign $node i j
      set d [expr { abs($i * $tile + $tile / 2 - $lx) + abs($j * $tile + $tile / 2 - $ly) }]
      if { $d < $best_distance } {
        set best $index
        set best_distance $d
      }
      incr index
    }
    if { $best_distance > round(20 * $dbu) } {
      set aside 1
      break
    }
    lappend attach $load $best
  }
  if { $aside } {
    incr skipped
    continue
  }

  # Repeater sites along the route, each slid back to an open tile
  set sites {}
  set last 0
  set index 0
  foreach node $path {
    if { ($index - $last) * $tile >= $spacing } {
      set site $index
      while { $site > $last + 2 && ![site_ok {*}[lindex $path $site]] } {
        incr site -1
      }
      if { ![site_ok {*}[lindex $path $site]] } {
        set site $index
        while { $site < [llength $path] - 1 && ![site_ok {*}[lindex $path $site]] } {
          incr site
        }
      }
      if { [site_ok {*}[lindex $path $site]] && $site < [llength $path] - 2 } {
        lappend sites $site
        set last $site
      }
    }
    incr index
  }
  if { [llength $sites] == 0 } {
    continue
  }

  # The chain of repeaters, each load taken from the last stage before the
  # point of the route nearest to it
  set stage_nets [list $net]
  set stage_sites [list -1]
  foreach site $sites {
    incr repeaters
    set buffer [odb::dbInst_create $block $master "repeater_$repeaters"]
    set output [odb::dbNet_create $block "repeater_net_$repeaters"]
    [$buffer findITerm A] connect [lindex $stage_nets end]
    [$buffer findITerm Y] connect $output
    lassign [lindex $path $site] i j
    $buffer setLocation [expr { $i * $tile + $tile / 2 }] [expr { $j * $tile + $tile / 2 }]
    $buffer setPlacementStatus PLACED
    lappend stage_nets $output
    lappend stage_sites $site
  }
  foreach {load position} $attach {
    set stage 0
    for {set k 1} {$k < [llength $stage_sites]} {incr k} {
      if { [lindex $stage_sites $k] <= $position } {
        set stage $k
      }
    }
    if { $stage > 0 } {
      $load disconnect
      $load connect [lindex $stage_nets $stage]
    }
  }
  incr planned
}
puts "repeaters: $planned links planned with $repeaters repeaters, $skipped left to repair"
