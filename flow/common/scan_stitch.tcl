# ==============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ==============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(TTC_SCAN_CHAINS)

# ------------------------------------------------------------------------------
# Order the flops
# ------------------------------------------------------------------------------
# Flops are read in bands of 10 um, west to east and back again, so that
# each link of a chain is short. Every flop of a partition is on clk, and
# lsort keeps the west-east order within a band.
set band [expr {10 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFHx* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
proc port_net {block name} {
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# The RTL ties scan_out low. Its driver (a port buffer or a tie cell) is
# turned over to the last flop of the chain.
proc drive_port {block name net} {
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
      return
    }
    $iterm disconnect
  }
  $term disconnect
  $term connect $net
}

set count  [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  drive_port $block "scan_out\[$chain\]" $previous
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
