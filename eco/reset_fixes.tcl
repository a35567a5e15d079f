# Functional ECO on release 1.0's routed top for reset_fixes.patch: iss_ready
# is also cleared by the second reset stage, and the handshake resets are
# decided once, on ring_clk, and held for six ring cycles. Gates are found by
# their connections to the registers the patch names, and the script stops on
# any structure it does not expect. New cells go into free sites, no base
# cell moves, and the wires of every net whose pins changed are removed for
# eco/route_touched.py. The six new hold registers are scan flops on the
# scan enable of u_core_on_ring, stitched into its ring_clk chain right
# after it; ECO_CHAIN_EDIT receives that insertion for eco/chains.py.

proc stop {message} {
  puts "reset_fixes: ERROR: $message"
  exit 1
}

foreach variable {ECO_INPUT ECO_OUTPUT ECO_NETS ECO_CHAIN_EDIT} {
  if { ![info exists ::env($variable)] } {
    stop "$variable is not set"
  }
}

read_db $::env(ECO_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set created {}
set touched {}

proc inst {name} {
  set found [$::block findInst $name]
  if { $found eq "NULL" } {
    stop "no instance $name"
  }
  return $found
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    stop "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  stop "net [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc touch {net} {
  if { [lsearch -exact $::touched $net] < 0 } {
    lappend ::touched $net
  }
}

# Back from a net through buffers to the gate that drives it
proc root_gate {net} {
  set gate [driver $net]
  while { [string match BUF* [master_of $gate]] } {
    set gate [driver [pin_net $gate A]]
  }
  return $gate
}

# Back through buffers to a register output, or empty
proc source_register {net} {
  set gate [root_gate $net]
  foreach pin {QN Q} {
    set iterm [$gate findITerm $pin]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      return [$gate getName]
    }
  }
  return ""
}

proc new_cell {master name x y} {
  set lib_master [$::db findMaster $master]
  if { $lib_master eq "NULL" } {
    stop "no master $master"
  }
  set cell [odb::dbInst_create $::block $lib_master $name]
  if { $cell eq "NULL" } {
    stop "cannot create $name"
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::created $cell
  return $cell
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if { $net eq "NULL" } {
    stop "cannot create net $name"
  }
  touch $net
  return $net
}

proc connect {cell pin net} {
  set iterm [$cell findITerm $pin]
  if { [$iterm getNet] ne "NULL" } {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Each distinct gate at the root of the D nets of the named registers
proc roots_of {registers} {
  set roots {}
  foreach name $registers {
    set root [root_gate [pin_net [inst $name] D]]
    if { [lsearch -exact $roots $root] < 0 } {
      lappend roots $root
    }
  }
  return $roots
}

# A NAND2 root whose two inputs come from the named registers' QN
proc check_nand {root first second} {
  if { ![string match NAND2* [master_of $root]] } {
    stop "[$root getName] is [master_of $root], not a NAND2"
  }
  set sources [list [source_register [pin_net $root A]] [source_register [pin_net $root B]]]
  if { [lsort $sources] ne [lsort [list $first $second]] } {
    stop "[$root getName] reads $sources, not $first and $second"
  }
}

set ring_sync u_rst.u_ring_sync.q\$_DFF_P_
set core_on_ring u_rst.u_core_on_ring.q\$_DFF_P_
set core_sync u_rst.u_core_sync.q\$_DFF_P_
set old_meta u_rst.u_ring_on_core.meta\$_DFF_P_
set old_q u_rst.u_ring_on_core.q\$_DFF_P_
set ring_early u_rst.top_ring_hs_early_n\$_DFF_P_
set ring_late u_rst.top_ring_hs_rst_n\$_DFF_P_
set core_early u_rst.top_hs_early_n\$_DFF_P_
set top_rst u_rst.top_rst_n\$_DFF_P_
set ring_tree [list $ring_early]
set core_tree [list $core_early]
foreach d {0 1 2 3 4} {
  lappend ring_tree "u_rst.ring_hs_rst_n_tree\\\[$d\\\]\$_DFF_P_"
  lappend core_tree "u_rst.hs_rst_n_tree\\\[$d\\\]\$_DFF_P_"
}
set issue_ready [$block findInst u_issue.iss_ready\$_SDFF_PN0_]
if { $issue_ready eq "NULL" } {
  stop "no iss_ready register in u_issue"
}
foreach name [concat $ring_sync $core_on_ring $core_sync $old_meta $old_q $ring_late $top_rst $ring_tree $core_tree] {
  inst $name
}
foreach name [list u_rst.u_hs_on_core.meta\$_DFF_P_ "u_rst.hs_hold\\\[0\\\]\$_DFF_P_"] {
  if { [$block findInst $name] ne "NULL" } {
    stop "$name exists already: the input is not release 1.0's top"
  }
}

# base placement, to prove afterwards that nothing moved
set base_place {}
foreach cell [$block getInsts] {
  if { ![[$cell getMaster] isFiller] } {
    dict set base_place [$cell getName] [concat [$cell getLocation] [$cell getOrient]]
  }
}

# ring side: ring_hs = !both_ring && (hs_hold == 0 || hs_hold[5])
set ring_roots [roots_of $ring_tree]
if { [llength $ring_roots] != 1 } {
  stop "the ring-side handshake tree has [llength $ring_roots] roots"
}
set ring_root [lindex $ring_roots 0]
check_nand $ring_root $ring_sync $core_on_ring
lassign [$ring_root getLocation] x y
set ring_hs [pin_net $ring_root Y]
set ring_sync_n [pin_net $ring_root A]
set core_on_ring_n [pin_net $ring_root B]
touch $ring_hs
touch $ring_sync_n
touch $core_on_ring_n
odb::dbInst_destroy $ring_root

set ring_clock [pin_net [inst $core_on_ring] CLK]
touch $ring_clock
set scan_enable [pin_net [inst $core_on_ring] SE]
touch $scan_enable
set hold_n {}
set hold_flops {}
set names [list "u_rst.hs_hold\\\[0\\\]\$_DFF_P_"]
foreach bit {1 2 3 4 5} {
  lappend names "u_rst.hs_hold\\\[$bit\\\]\$_SDFF_PN0_"
}
foreach bit {0 1 2 3 4 5} {
  set flop [new_cell SDFHx1_ASAP7_75t_L [lindex $names $bit] $x $y]
  lappend hold_flops $flop
  connect $flop CLK $ring_clock
  connect $flop SE $scan_enable
  set qn [new_net eco_hs_hold_n_$bit]
  connect $flop QN $qn
  lappend hold_n $qn
  set next [new_net eco_hs_hold_next_$bit]
  connect $flop D $next
  if { $bit == 0 } {
    set gate [new_cell INVx1_ASAP7_75t_R eco_hs_hold_set $x $y]
    connect $gate A $ring_hs
  } else {
    set gate [new_cell NOR2x1_ASAP7_75t_R eco_hs_hold_shift_$bit $x $y]
    connect $gate A [lindex $hold_n [expr {$bit - 1}]]
    connect $gate B $ring_hs
  }
  connect $gate Y $next
}
set none [new_cell AND5x1_ASAP7_75t_R eco_hs_hold_none_and $x $y]
set none_net [new_net eco_hs_hold_none]
foreach bit {0 1 2 3 4} pin {A B C D E} {
  connect $none $pin [lindex $hold_n $bit]
}
connect $none Y $none_net
set any [new_cell INVx1_ASAP7_75t_R eco_hs_hold_any_inv $x $y]
set any_net [new_net eco_hs_hold_any]
connect $any A $none_net
connect $any Y $any_net
set decide [new_cell AOI22x1_ASAP7_75t_R eco_ring_hs $x $y]
connect $decide A1 $ring_sync_n
connect $decide A2 $core_on_ring_n
connect $decide B1 $any_net
connect $decide B2 [lindex $hold_n 5]
connect $decide Y $ring_hs

# Scan: the chain's hop out of u_core_on_ring (its QN, through any hold
# buffers, to the SI of the next flop) now passes the six hold registers in
# order. The first takes u_core_on_ring's QN, and the hop's first load moves
# to the last one's QN.
set chain_net [pin_net [inst $core_on_ring] QN]
set hop {}
foreach iterm [$chain_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set load [$iterm getInst]
  set reach $iterm
  while { [regexp {^(BUF|HB)} [master_of $load]] } {
    set out [pin_net $load Y]
    set next {}
    foreach other [$out getITerms] {
      if { [$other isInputSignal] } {
        lappend next $other
      }
    }
    if { [llength $next] != 1 } {
      break
    }
    set reach [lindex $next 0]
    set load [$reach getInst]
  }
  if { [[$reach getMTerm] getName] eq "SI" } {
    lappend hop [list $iterm $load]
  }
}
if { [llength $hop] != 1 } {
  stop "[$chain_net getName] leads to [llength $hop] scan inputs, not one"
}
lassign [lindex $hop 0] hop_iterm next_flop
touch $chain_net
set previous $chain_net
foreach flop $hold_flops qn $hold_n {
  connect $flop SI $previous
  set previous $qn
}
set hop_cell [$hop_iterm getInst]
set hop_pin [[$hop_iterm getMTerm] getName]
connect $hop_cell $hop_pin $previous
set out [open $::env(ECO_CHAIN_EDIT) w]
puts $out [string map {\\ {}} [join [concat [list $core_on_ring [$next_flop getName]] [lmap flop $hold_flops {$flop getName}]] \n]]
close $out
puts "reset_fixes: chain hop $core_on_ring -> [$next_flop getName] passes the six hold registers, from [$hop_cell getName]/$hop_pin"

# core side: the old u_ring_on_core registers become u_hs_on_core and take
# the registered ring-side decision
set ring_early_net [pin_net [inst $ring_late] D]
if { [source_register $ring_early_net] ne "" } {
  stop "[$ring_early_net getName] is not a gate output of $ring_early"
}
set early_gate [root_gate $ring_early_net]
if { ![string match INV* [master_of $early_gate]] || [source_register [pin_net $early_gate A]] ne $ring_early } {
  stop "[$ring_early_net getName] is not the inverted QN of $ring_early"
}
set meta [inst $old_meta]
set sync_q [inst $old_q]
connect $meta D $ring_early_net
$meta rename u_rst.u_hs_on_core.meta\$_DFF_P_
$sync_q rename u_rst.u_hs_on_core.q\$_DFF_P_

set core_roots [roots_of $core_tree]
if { [llength $core_roots] != 1 } {
  stop "the core-side handshake tree has [llength $core_roots] roots"
}
set core_root [lindex $core_roots 0]
check_nand $core_root $core_sync u_rst.u_hs_on_core.q\$_DFF_P_
lassign [$core_root getLocation] x y
set core_hs [pin_net $core_root Y]
set sync_n ""
foreach pin {A B} {
  set net [pin_net $core_root $pin]
  touch $net
  if { [source_register $net] ne $core_sync } {
    set sync_n $net
  }
}
touch $core_hs
odb::dbInst_destroy $core_root
set gate [new_cell INVx1_ASAP7_75t_R eco_core_hs $x $y]
connect $gate A $sync_n
connect $gate Y $core_hs

# iss_ready also cleared by the second stage: D = next && top_rst_n
set rst_n_nets {}
set queue [list [list [pin_net [inst $top_rst] QN] 0]]
while { [llength $queue] > 0 } {
  set queue [lassign $queue item]
  lassign $item net inverted
  if { $inverted } {
    lappend rst_n_nets $net
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [master_of $cell]
    if { [string match BUF* $master] } {
      lappend queue [list [pin_net $cell Y] $inverted]
    } elseif { [string match INV* $master] } {
      lappend queue [list [pin_net $cell Y] [expr {!$inverted}]]
    }
  }
}
if { [llength $rst_n_nets] == 0 } {
  stop "no net carries top_rst_n"
}
lassign [$issue_ready getLocation] x y
set nearest ""
set best 0
foreach net $rst_n_nets {
  lassign [[driver $net] getLocation] dx dy
  set distance [expr {abs($dx - $x) + abs($dy - $y)}]
  if { $nearest eq "" || $distance < $best } {
    set nearest $net
    set best $distance
  }
}
set next_net [pin_net $issue_ready D]
set gate [new_cell AND2x2_ASAP7_75t_SL eco_iss_ready_reset $x $y]
set gated [new_net eco_iss_ready_next]
connect $gate A $next_net
connect $gate B $nearest
connect $gate Y $gated
connect $issue_ready D $gated
puts "reset_fixes: iss_ready takes top_rst_n from [$nearest getName], [format %.1f [expr {$best / 1000.0}]] um away"

global_connect

# Legalize the new cells alone. Fill cells within 6 um and four rows of each
# new cell make room, the base cells are locked, and the gaps are filled
# again afterwards.
set margin_x 6000
set margin_y 1080
set fill_masters {}
set cleared 0
foreach cell [$block getInsts] {
  if { ![[$cell getMaster] isFiller] } {
    continue
  }
  set name [master_of $cell]
  if { [lsearch -exact $fill_masters $name] < 0 } {
    lappend fill_masters $name
  }
  set box [$cell getBBox]
  foreach new $created {
    lassign [$new getLocation] x y
    if { [$box xMax] > $x - $margin_x && [$box xMin] < $x + $margin_x
         && [$box yMax] > $y - $margin_y && [$box yMin] < $y + $margin_y } {
      odb::dbInst_destroy $cell
      incr cleared
      break
    }
  }
}
puts "reset_fixes: $cleared fill cells cleared"
set status {}
foreach cell [$block getInsts] {
  if { [lsearch -exact $created $cell] < 0 } {
    dict set status [$cell getName] [$cell getPlacementStatus]
    $cell setPlacementStatus LOCKED
  }
}
detailed_placement
foreach cell [$block getInsts] {
  set name [$cell getName]
  if { [dict exists $status $name] } {
    $cell setPlacementStatus [dict get $status $name]
  }
}
filler_placement $fill_masters
check_placement -verbose

set moved 0
dict for {name place} $base_place {
  set cell [$block findInst $name]
  if { $cell eq "NULL" } {
    continue
  }
  if { [concat [$cell getLocation] [$cell getOrient]] ne $place } {
    puts "reset_fixes: ERROR: $name moved from $place"
    incr moved
  }
}
if { $moved > 0 } {
  stop "$moved base cells moved"
}

# wires of the changed nets out, for the router
set names {}
foreach net $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend names [$net getName]
}
set out [open $::env(ECO_NETS) w]
puts $out [join [lsort $names] \n]
close $out
puts "reset_fixes: [llength $created] cells added, 2 removed, 2 renamed, [llength $names] nets to route"
foreach cell $created {
  puts "reset_fixes: added [$cell getName] [master_of $cell] at [$cell getLocation]"
}
write_db $::env(ECO_OUTPUT)
