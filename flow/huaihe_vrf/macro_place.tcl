# Partition sites and placement regions of huaihe_vrf

source $::env(TOP_PLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [lindex [$block getRows] 0]
set ::site_width [expr { [[$row getSite] getWidth] / double($dbu) }]
set ::row_height [expr { [[$row getSite] getHeight] / double($dbu) }]

proc to_dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Pin track shift
#
# The shift puts the most partition pins on the top tracks. It is at most
# a track either way, in y for pins on horizontal layers and in x for
# vertical ones. place_macro snaps pins itself but
# gives up on a slice mirrored about x (MX, R180). The slice M4 and M6
# tracks start 12 and 16 nm above its edge, and when mirrored only one of
# the two layers can land on the top tracks.
proc track_shift { inst orient x y axis } {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set flip [expr { $axis == "y" ? $orient in {MX R180} : $orient in {MY R180} }]
  set size [expr { $axis == "y" ? [$master getHeight] : [$master getWidth] }]
  set origin [to_dbu [expr { $axis == "y" ? $y : $x }]]
  set wanted [expr { $axis == "y" ? "HORIZONTAL" : "VERTICAL" }]
  set centres {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { [$layer getDirection] != $wanted } {
          continue
        }
        set grid [$block findTrackGrid $layer]
        lassign [expr { $axis == "y" ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0] }] start - step
        set centre [expr { $axis == "y" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2 }]
        lappend centres [expr { $flip ? $size - $centre : $centre }] $start $step
      }
    }
  }
  set best 0
  set fewest -1
  for {set shift -64} {$shift <= 64} {incr shift} {
    set off 0
    foreach {centre start step} $centres {
      if { ($origin + $shift + $centre - $start) % $step } {
        incr off
      }
    }
    if { $fewest < 0 || $off < $fewest || ($off == $fewest && abs($shift) < abs($best)) } {
      set best $shift
      set fewest $off
    }
  }
  return [list $best $fewest [expr { [llength $centres] / 3 }]]
}

# Hardened partitions, found by master
set placed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni {vrf_slice vrf_mask} } {
    continue
  }
  set name [$inst getName]
  if { ![info exists ::plan_partition($name)] } {
    error "partition $name ($master) has no site in the floorplan"
  }
  lassign $::plan_partition($name) x y orient
  lassign [track_shift $inst $orient $x $y x] shift_x off_x pins_x
  lassign [track_shift $inst $orient $x $y y] shift_y off_y pins_y
  set site [list [expr { ([to_dbu $x] + $shift_x) / double($dbu) }] [expr { ([to_dbu $y] + $shift_y) / double($dbu) }]]
  place_macro -macro_name $name -location $site -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "partition %-9s pins off the tracks: %d of %d in x, %d of %d in y" $name $off_x $pins_x $off_y $pins_y]

  set box [$inst getBBox]
  set dx [expr { [$box xMin] - [to_dbu $x] }]
  set dy [expr { [$box yMin] - [to_dbu $y] }]
  puts [format "partition %-9s %-9s %-5s at (%.3f, %.3f), %d/%d dbu from plan" \
    $name $master [$inst getOrient] [expr { [$box xMin] / double($dbu) }] \
    [expr { [$box yMin] / double($dbu) }] $dx $dy]
  if { abs($dx) > [to_dbu 0.5] || abs($dy) > [to_dbu 0.5] } {
    error "partition $name is off its planned site"
  }
  set die [$block getDieArea]
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
    || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    error "partition $name leaves the die"
  }
  lappend placed $name
}
foreach name [array names ::plan_partition] {
  if { $name ni $placed } {
    error "planned partition $name is not in the netlist"
  }
}

# Spine and channel between the partitions as placed, because placement
# moves each partition by up to a track
proc edge { name side } {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { [$box $side] / double($dbu) }]
}

lassign $::plan_die die_x0 die_y0 die_x1 die_y1
set spine_x0 [expr { max([edge u_slice0 xMax], [edge u_slice2 xMax]) }]
set spine_x1 [expr { min([edge u_slice1 xMin], [edge u_slice3 xMin]) }]
set channel_y0 [expr { max([edge u_slice2 yMax], [edge u_slice3 yMax]) }]
set channel_y1 [expr { min([edge u_slice0 yMin], [edge u_slice1 yMin]) }]

# Placement regions
#
# The stations and the crossbar go in the spine and the rest of the top in
# the west column. No region covers a channel, which stays free for routing
# and the repeaters. Blockages are not used because the global placer counts
# each blockage against each region.
proc region_cells { prefixes } {
  set members {}
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst isFixed] || [$inst getGroup] != "NULL" } {
      continue
    }
    set name [$inst getName]
    set match [expr { [llength $prefixes] == 0 }]
    foreach prefix $prefixes {
      if { [string match "$prefix/*" $name] } {
        set match 1
        break
      }
    }
    if { $match } {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr { $area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
    }
  }
  if { [llength $members] == 0 } {
    error "no cells for a region under $prefixes"
  }
  return [list $members $area]
}

# Region edges on the site and row grid
proc make_region { name members box } {
  lassign $box x0 y0 x1 y1
  set x0 [expr { ceil($x0 / $::site_width) * $::site_width }]
  set x1 [expr { floor($x1 / $::site_width) * $::site_width }]
  set y0 [expr { ceil($y0 / $::row_height) * $::row_height }]
  set y1 [expr { floor($y1 / $::row_height) * $::row_height }]
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %-12s %5d cells in (%.3f %.3f) (%.3f %.3f)" $name [llength $members] $x0 $y0 $x1 $y1]
}

# Port buffers are placed at the pins after global placement. The regions
# stop short of the port edges to leave a band of rows for them.
set port_band 4.32

# Station regions are sized at a density of 0.45 across the spine width,
# because the stations are plain register rows.
set station_density 0.45
set spine_width [expr { $spine_x1 - $spine_x0 }]
set centre_y [expr { ($channel_y0 + $channel_y1) / 2.0 }]

lassign [region_cells u_entry] members area
set entry_y1 [expr { $die_y0 + $port_band + $area / $station_density / $spine_width }]
make_region bus_entry $members [list $spine_x0 [expr { $die_y0 + $port_band }] $spine_x1 $entry_y1]

lassign [region_cells u_exit] members area
set exit_y0 [expr { $die_y1 - $port_band - $area / $station_density / $spine_width }]
make_region bus_exit $members [list $spine_x0 $exit_y0 $spine_x1 [expr { $die_y1 - $port_band }]]

# Split by slice
#
# The crossbar and the middle station are split by the slice that each cell
# serves. A register goes with the slice pins it reads or drives, and a gate
# with the registers it feeds. As one block, the crossbar select logic
# spreads over the centre and needs more vertical tracks than it has.
proc is_register { inst } {
  return [string match {SDF*} [[$inst getMaster] getName]]
}

# Slice pin behind buffers and inverters
proc slice_on_net { net direction } {
  set seen {}
  while { $net != "NULL" && [lsearch -exact $seen $net] < 0 } {
    lappend seen $net
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getName] == "vrf_slice" } {
        return [$inst getName]
      }
      if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        if { $direction == "forward" && [$iterm isInputSignal] } {
          set next [[$inst findITerm Y] getNet]
        } elseif { $direction == "backward" && [$iterm isOutputSignal] } {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Synthesis buffers the fan-out of each crossbar input before placement,
# and those trees reach all four quarters and crowd the centre. The buffers
# are removed, and placement repair buffers the placed nets.
set buffers {}
foreach inst [$block getInsts] {
  if { [string match {u_xbar/*} [$inst getName]] && [string match {BUF*} [[$inst getMaster] getName]] } {
    lappend buffers [sta::find_instance [$inst getName]]
  }
}
if { [llength $buffers] } {
  remove_buffers {*}$buffers
}

lassign [region_cells {u_middle u_xbar}] members area
set slice_of [dict create]
foreach inst $members {
  if { ![is_register $inst] } {
    continue
  }
  set slice [slice_on_net [[$inst findITerm D] getNet] backward]
  if { $slice == "" } {
    set slice [slice_on_net [[$inst findITerm QN] getNet] forward]
  }
  if { $slice != "" } {
    dict set slice_of $inst $slice
  }
}

# Gates take the slice of the registers in their fan-out. A gate that
# feeds two slices takes none.
set in_centre [dict create]
foreach inst $members {
  dict set in_centre $inst 1
}
set shared [dict create]
dict for {register slice} $slice_of {
  set frontier [list [$register findITerm D]]
  while { [llength $frontier] } {
    set pin [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    set net [$pin getNet]
    if { $net == "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set gate [$driver getInst]
    if { ![dict exists $in_centre $gate] || [is_register $gate] || [dict exists $shared $gate] } {
      continue
    }
    if { [dict exists $slice_of $gate] } {
      if { [dict get $slice_of $gate] != $slice } {
        dict unset slice_of $gate
        dict set shared $gate 1
      }
      continue
    }
    dict set slice_of $gate $slice
    foreach input [$gate getITerms] {
      if { [$input isInputSignal] } {
        lappend frontier $input
      }
    }
  }
}

# Buffers and inverters follow their driver
foreach inst $members {
  if { [dict exists $slice_of $inst] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
    continue
  }
  set driver $inst
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [[$driver findITerm A] getNet]
    set output [expr { $net == "NULL" ? "NULL" : [$net getFirstOutput] }]
    if { $output == "NULL" } {
      break
    }
    set driver [$output getInst]
    if { [dict exists $slice_of $driver] || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] } {
      break
    }
  }
  if { [dict exists $slice_of $driver] } {
    dict set slice_of $inst [dict get $slice_of $driver]
  }
}

# Quarter buffers
#
# A net that leaves its quarter gets one buffer in the other quarter of its
# half and one for the whole other half. Each crossbar input then crosses
# the channel line once. A control that serves all quarters, such as the
# element width, gets a buffer in each half in the same way, because repair
# alone chains its buffers along the spine.
proc half_of { name } {
  return [expr { $name in {u_slice0 u_slice1} ? "north" : "south" }]
}
set fanout_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set fanout_buffers 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![dict exists $in_centre [$driver getInst]]
    || [string match ICG* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set home ""
  if { [dict exists $slice_of [$driver getInst]] } {
    set home [dict get $slice_of [$driver getInst]]
  }
  set away [dict create]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { ![$iterm isInputSignal] || ![dict exists $slice_of $load] || [dict get $slice_of $load] == $home } {
      continue
    }
    set slice [dict get $slice_of $load]
    if { $home ne "" && [half_of $slice] == [half_of $home] } {
      dict lappend away $slice $iterm
    } else {
      dict lappend away [half_of $slice] $iterm
    }
  }
  if { $home eq "" && [dict size $away] < 2 } {
    continue
  }
  dict for {target pins} $away {
    if { [llength $pins] < 2 } {
      continue
    }
    # a half's buffer joins the quarter with more of its loads
    if { $target in {north south} } {
      set count [dict create]
      foreach pin $pins {
        dict incr count [dict get $slice_of [$pin getInst]]
      }
      set target [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    }
    incr fanout_buffers
    set buffer [odb::dbInst_create $block $fanout_master "u_xbar/fanout_$fanout_buffers"]
    set branch [odb::dbNet_create $block "u_xbar/fanout_net_$fanout_buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach pin $pins {
      $pin disconnect
      $pin connect $branch
    }
    dict set slice_of $buffer $target
    lappend members $buffer
  }
}
puts "spine centre: $fanout_buffers buffers for loads in other quarters and halves"

# Spine groups
#
# The middle station lanes sit beside the slice load taps, on the half of
# each spine edge away from the channel. The northern lanes go under the
# exit station and the southern ones over the entry station. The crossbar
# quarters fill the spine between the channel and those bands, beside the
# permute pins. Cells that serve no single slice (clock gates and sideband)
# join the group with the least area.
proc cell_area { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
}
set groups [dict create]
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 north south} {
  dict set groups $name [list {} 0.0]
}
set rest {}
foreach inst $members {
  set name [$inst getName]
  if { [string match u_middle/* $name] } {
    if { [dict exists $slice_of $inst] } {
      set group [half_of [dict get $slice_of $inst]]
    } else {
      lappend rest [list $inst {north south}]
      continue
    }
  } elseif { [dict exists $slice_of $inst] } {
    set group [dict get $slice_of $inst]
  } else {
    lappend rest [list $inst {u_slice0 u_slice1 u_slice2 u_slice3}]
    continue
  }
  lassign [dict get $groups $group] cells area
  dict set groups $group [list [lappend cells $inst] [expr { $area + [cell_area $inst] }]]
}
foreach item $rest {
  lassign $item inst choices
  set least ""
  foreach name $choices {
    if { $least == "" || [lindex [dict get $groups $name] 1] < [lindex [dict get $groups $least] 1] } {
      set least $name
    }
  }
  lassign [dict get $groups $least] cells area
  dict set groups $least [list [lappend cells $inst] [expr { $area + [cell_area $inst] }]]
}
puts "spine centre: [llength $rest] of [llength $members] cells serve no single slice"

lassign [dict get $groups north] cells area
set height [expr { $area / $station_density / $spine_width }]
make_region middle_north $cells [list $spine_x0 [expr { $exit_y0 - $height }] $spine_x1 $exit_y0]
set north_y0 [expr { $exit_y0 - $height }]
lassign [dict get $groups south] cells area
set height [expr { $area / $station_density / $spine_width }]
make_region middle_south $cells [list $spine_x0 $entry_y1 $spine_x1 [expr { $entry_y1 + $height }]]
set south_y1 [expr { $entry_y1 + $height }]

set spine_middle [expr { ($spine_x0 + $spine_x1) / 2.0 }]
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  lassign [dict get $groups $name] cells area
  set west [expr { [edge $name xMax] <= $spine_x0 + 1.0 }]
  set north [expr { [edge $name yMin] >= $centre_y }]
  set x0 [expr { $west ? $spine_x0 : $spine_middle }]
  set x1 [expr { $west ? $spine_middle : $spine_x1 }]
  set y0 [expr { $north ? $channel_y1 : $south_y1 }]
  set y1 [expr { $north ? $north_y0 : $channel_y0 }]
  puts [format "quarter %s at %.2f density" $name [expr { $area / (($x1 - $x0) * ($y1 - $y0)) }]]
  make_region "centre_[string range $name 2 end]" $cells [list $x0 $y0 $x1 $y1]
}

# The spine keeps no rows where it crosses the channel, because crossbar
# gates that serve several quarters crowd into that corner and leave it
# unroutable. It carries the channel and crossbar wires across.
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if { [$box yMin] < [to_dbu $channel_y0] || [$box yMax] > [to_dbu $channel_y1]
    || $x1 <= [to_dbu $spine_x0] || $x0 >= [to_dbu $spine_x1] } {
    continue
  }
  set site [$row getSite]
  set site_step [$site getWidth]
  set orient [$row getOrient]
  set y [$box yMin]
  set name [$row getName]
  odb::dbRow_destroy $row
  set left [expr { ([to_dbu $spine_x0] - $x0) / $site_step }]
  if { $left > 0 } {
    odb::dbRow_create $block ${name}_w $site $x0 $y $orient HORIZONTAL $left $site_step
  }
  set start [expr { $x0 + int(ceil(([to_dbu $spine_x1] - $x0) / double($site_step))) * $site_step }]
  set right [expr { ($x1 - $start) / $site_step }]
  if { $right > 0 } {
    odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $right $site_step
  }
  incr cut
}
puts "spine: $cut rows cut where it crosses the channel"

# Command copies in the channel
#
# Copies with slack in DA sit beside the pins they drive, one group for the
# west slices and one for the east. One copy of their inputs then crosses
# the channel mouth in DA, in place of four copies of their outputs in RA.
# The read commands and the op start settle within 45 ps of the DA edge and
# stay in the west column.
set channel_rows $::env(MACRO_ROWS_HALO_Y)
set late_copies {^u_sched\.(opr_hit|opr_bank|ex_imm|ex_op|ex_vd|ex_ew|ld_take|ld_wr|ld_vd)\[}
set near {}
set far {}
foreach inst [$block getInsts] {
  if { [$inst getGroup] != "NULL" || ![is_register $inst] } {
    continue
  }
  if { ![regexp $late_copies [string map {\\ {}} [$inst getName]]] } {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  set cells [list $inst]
  set slice ""
  set net $output
  for {set depth 0} {$depth < 8 && $slice eq ""} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { [[$load getMaster] getName] == "vrf_slice" } {
        set slice [$load getName]
      } elseif { [$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$load getMaster] getName]] && [$load getGroup] == "NULL" } {
        lappend cells $load
        set next [[$load findITerm Y] getNet]
      }
    }
    if { $slice ne "" || $next == "NULL" } {
      break
    }
    set net $next
  }
  if { $slice eq "" } {
    error "command copy [$inst getName] reaches no slice"
  }
  if { $slice in {u_slice0 u_slice2} } {
    lappend near {*}$cells
  } else {
    lappend far {*}$cells
  }
}
if { [llength $near] == 0 || [llength $far] == 0 } {
  error "command copies: [llength $near] cells west of the spine, [llength $far] east"
}
set rows_y0 [expr { $channel_y0 + $channel_rows }]
set rows_y1 [expr { $channel_y1 - $channel_rows }]
make_region commands_west $near [list [expr { [edge u_slice0 xMin] + 12.0 }] $rows_y0 [expr { $spine_x0 - 1.0 }] $rows_y1]
make_region commands_east $far [list [expr { $spine_x1 + 1.0 }] $rows_y0 [expr { [edge u_slice1 xMax] - 1.0 }] $rows_y1]

# u_mask joins the west column group, because the global placer sees a
# partition inside a region only when it belongs to that group.
lassign [region_cells {}] members area
lappend members [$block findInst u_mask]
make_region west_column $members [list [expr { $die_x0 + $port_band }] $die_y0 [edge u_mask xMax] $die_y1]

