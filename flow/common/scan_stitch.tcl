# ==============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ==============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(TTC_SCAN_CHAINS)

# ------------------------------------------------------------------------------
# Order the flops
# ------------------------------------------------------------------------------
# The scan pins stand on the north edge, so every chain starts and ends
# there. The flops are split west to east into one strip a chain, and a
# chain runs down the west half of its strip and back up the east half. Each
# half is read in bands of 10 um, west to east and back again, so that each
# link is short. Every flop of a partition is on clk.
set band [expr {10 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFHx* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set flops  [lsort -integer -index 0 $flops]
set count  [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]

# One half of a strip, north first or south first
proc snake {flops band downward} {
  set keyed {}
  foreach entry $flops {
    lassign $entry x y inst
    set row [expr {$y / $band}]
    set order [expr {$downward ? -$row : $row}]
    set key [expr {$order % 2 ? -$x : $x}]
    lappend keyed [list $order $key $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

set chain_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half  [expr {[llength $strip] / 2}]
  lappend chain_flops [concat \
    [snake [lrange $strip 0 [expr {$half - 1}]] $band 1] \
    [snake [lrange $strip $half end] $band 0]]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# When the chains are stitched again after the final global placement, a
# chain starts behind its port buffer, and a port buffer that changes driver
# is moved next to its pin, since it stood by the old end of the chain.
set restitch [expr {[info exists ::ttc_restitch] && $::ttc_restitch}]

proc port_net {block name restitch} {
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
    return $net
  }
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {$restitch && [llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    set output [$buffer findITerm Y]
    if {[string match BUF* [[$buffer getMaster] getName]] && [$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  }
  return $net
}

proc place_at_pin {block term inst} {
  set box  [[lindex [$term getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
}

# The RTL ties scan_out low. Its driver (a port buffer or a tie cell) is
# turned over to the last flop of the chain.
proc drive_port {block name net restitch} {
  set term [$block findBTerm $name]
  set old [$term getNet]
  if {$old eq "NULL"} {
    $term connect $net
    return
  }
  foreach iterm [$old getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set input [$driver findITerm A]
    if {[string match BUF* [[$driver getMaster] getName]] && $input ne "NULL"} {
      $input disconnect
      $input connect $net
      if {$restitch} {
        place_at_pin $block $term $driver
      }
      return
    }
    $iterm disconnect
  }
  $term disconnect
  $term connect $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [port_net $block "scan_in\[$chain\]" $restitch]
  foreach inst [lindex $chain_flops $chain] {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  drive_port $block "scan_out\[$chain\]" $previous $restitch
}

# Tie cells left without a load go.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr loads
    }
  }
  if {!$loads} {
    odb::dbInst_destroy $inst
  }
}

utl::info FLW 11 "Scan stitch: $count flops in $chains chains of up to $length."
