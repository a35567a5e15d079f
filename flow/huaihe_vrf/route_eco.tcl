# Routed ECO on supply via stacks

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# power and ground violations from the router's final report
set report [open $::env(ECO_DRC_REPORT)]
set text [read $report]
close $report
set targets {}
foreach {- type sources x0 y0 x1 y1 layer} [regexp -all -inline \
  {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\s+bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $text] {
  set supply ""
  foreach source $sources {
    if { [regexp {^net:(VDD|VSS)$} $source -> name] } {
      set supply $name
    }
  }
  if { $supply eq "" || [llength $sources] != 2 } {
    continue
  }
  lappend targets [list $supply [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
}
set violations [llength [regexp -all -inline {violation type:} $text]]
puts "route_eco: $violations violations in the report, [llength $targets] between a wire and a supply"

proc via_layers { box } {
  set via [$box getBlockVia]
  if { $via eq "NULL" } {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Stacks at the violations
#
# Under the spine M7 straps each rail crossing is an M2 to M7 stack whose
# pads cover the strap width, and dense crossbar wires on M3 can short to
# them. A stack named in the router report loses its vias above M2. The rail
# keeps the stacks at the neighbouring straps, and the static drop check
# judges the grid that is left.
set removed 0
set stacks 0
set margin [expr { round(0.3 * $dbu) }]
foreach target $targets {
  lassign $target supply x0 y0 x1 y1
  set net [$block findNet $supply]
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      if { [$box xMax] < $x0 - $margin || [$box xMin] > $x1 + $margin
        || [$box yMax] < $y0 - $margin || [$box yMin] > $y1 + $margin } {
        continue
      }
      lassign [via_layers $box] bottom top
      if { $bottom in {M2 M3 M4 M5 M6} } {
        lappend found $box
      }
    }
  }
  if { [llength $found] == 0 } {
    continue
  }

  # stack pads on M3 to M6
  set xmin [tcl::mathfunc::min {*}[lmap box $found {$box xMin}]]
  set xmax [tcl::mathfunc::max {*}[lmap box $found {$box xMax}]]
  set ymin [tcl::mathfunc::min {*}[lmap box $found {$box yMin}]]
  set ymax [tcl::mathfunc::max {*}[lmap box $found {$box yMax}]]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ni {M3 M4 M5 M6} } {
        continue
      }
      if { [$box xMin] >= $xmin && [$box xMax] <= $xmax && [$box yMin] >= $ymin && [$box yMax] <= $ymax } {
        lappend found $box
      }
    }
  }
  incr stacks
  foreach box $found {
    odb::dbSBox_destroy $box
    incr removed
  }
}
puts "route_eco: $removed vias and pads removed from $stacks stacks"
if { [llength $targets] && !$stacks } {
  error "route_eco: no via stack found at any supply violation"
}

write_db $::env(ECO_OUTPUT)
