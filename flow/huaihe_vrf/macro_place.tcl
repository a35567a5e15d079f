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
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM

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

# The spine and the channel lie between the partitions as placed, since
# placement moves each by up to a track.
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

# Placement regions. Every cell placed here belongs to one: the stations
# and the crossbar in the spine, the rest of the top in the west column. No
# region covers a channel, so global placement leaves the channels to
# routing and to the repeaters that later steps add. Blockages would serve
# as well, but the global placer counts every blockage against each region.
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

# Region edges fall on the site and row grid, so no row straddles one.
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

# Ports are buffered after global placement, at their pins, so the regions
# stop short of the edges that carry ports and leave a band of rows there.
set port_band 4.32

# Each spine region is as tall as its cells need at the spine's width and
# a density: the stations are plain register rows, the crossbar's select
# wiring needs room.
set station_density 0.45
set crossbar_density 0.35
set spine_width [expr { $spine_x1 - $spine_x0 }]
set centre_y [expr { ($channel_y0 + $channel_y1) / 2.0 }]

lassign [region_cells u_entry] members area
set height [expr { $area / $station_density / $spine_width }]
set y0 [expr { $die_y0 + $port_band }]
make_region bus_entry $members [list $spine_x0 $y0 $spine_x1 [expr { $y0 + $height }]]

lassign [region_cells u_exit] members area
set height [expr { $area / $station_density / $spine_width }]
set y1 [expr { $die_y1 - $port_band }]
make_region bus_exit $members [list $spine_x0 [expr { $y1 - $height }] $spine_x1 $y1]

lassign [region_cells {u_middle u_xbar}] members area
set height [expr { $area / $crossbar_density / $spine_width }]
make_region spine_centre $members [list $spine_x0 [expr { $centre_y - $height / 2 }] \
  $spine_x1 [expr { $centre_y + $height / 2 }]]

# The global placer sees a partition inside a region only when the partition
# belongs to the region's group, so u_mask joins the west column's.
lassign [region_cells {}] members area
lappend members [$block findInst u_mask]
make_region west_column $members [list [expr { $die_x0 + $port_band }] $die_y0 [edge u_mask xMax] $die_y1]
