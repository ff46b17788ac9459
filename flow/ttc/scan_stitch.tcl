# =============================================================================
# scan_stitch.tcl  Top scan chains by clock and location
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Chains of each clock
# -----------------------------------------------------------------------------
# TTC_TOP_CHAINS lists clock:chain pairs. The other chains belong to the
# partitions and are wired in the RTL.
set chains_of [dict create]
foreach pair $::env(TTC_TOP_CHAINS) {
  lassign [split $pair :] clock chain
  dict lappend chains_of $clock $chain
}

# -----------------------------------------------------------------------------
# Sort the flops
# -----------------------------------------------------------------------------
# A flop goes to the chains of the clock that STA finds on it, and each
# clock's flops are taken in rows of 10 um from south to north.
set row_height [expr {10 * $dbu}]
set clock_of [dict create]
foreach clock [dict keys $chains_of] {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

set first_clock [lindex [dict keys $chains_of] 0]
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFHx* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set clock $first_clock
  if {[dict exists $clock_of $name]} {
    set clock [dict get $clock_of $name]
  }
  lassign [$inst getLocation] x y
  dict lappend flops_of $clock [list [expr {$y / $row_height}] $x $inst]
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
proc ttc_port_net {block name} {
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# The RTL ties the top's scan outputs low. Their driver (a port buffer or a
# tie cell) is turned over to the last flop of the chain.
proc ttc_drive_port {block name net} {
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

# Rows run west to east and back again, so that each link is short, and the
# last row runs west, so that the chain ends near its pin on the west edge.
# A chain must not end on the first stage of a synchronizer, whose output
# the crossing checks treat as metastable, so such a flop moves to the front.
proc ttc_chain_order {entries} {
  set last_row [lindex [lsort -integer -index 0 $entries] end 0]
  set keyed {}
  foreach entry $entries {
    lassign $entry row x inst
    set key [expr {($last_row - $row) % 2 ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set last [lindex $keyed end 2]
  if {[llength $keyed] > 1 && [string match *first_stage* [$last getName]]} {
    set keyed [linsert [lrange $keyed 0 end-1] 0 [lindex $keyed end]]
  }
  return $keyed
}

dict for {clock chains} $chains_of {
  set flops {}
  if {[dict exists $flops_of $clock]} {
    set flops [lsort -integer -index 1 [dict get $flops_of $clock]]
    set flops [lsort -integer -index 0 $flops]
  }
  set count  [llength $flops]
  set length [expr {($count + [llength $chains] - 1) / [llength $chains]}]

  set index 0
  foreach chain $chains {
    set previous [ttc_port_net $block "scan_in\[$chain\]"]
    set entries [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    foreach entry [ttc_chain_order $entries] {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }
    ttc_drive_port $block "scan_out\[$chain\]" $previous
    utl::info FLW 13 "Scan stitch: chain $chain on $clock, [llength $entries] flops."
    incr index
  }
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
