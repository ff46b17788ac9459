# ==============================================================================
# check_scan_shift.tcl  Trace the scan chains of a placed level
# ==============================================================================

# Run in openroad with TTC_DEF, TTC_LEFS (technology LEF first), TTC_CHAINS
# and TTC_OUT set in the environment.

set out    $::env(TTC_OUT)
set chains $::env(TTC_CHAINS)

foreach lef $::env(TTC_LEFS) {
  read_lef $lef
}
read_def $::env(TTC_DEF)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] ""
  }
}

# ------------------------------------------------------------------------------
# Chain links
# ------------------------------------------------------------------------------
# A link runs from a net to the next SI pin or scan_out port, through any
# buffers and inverters that placement put on the way. Functional loads of
# the net are passed over.
proc link_targets {net parity depth} {
  set targets {}
  if {$depth > 64} {
    return $targets
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend targets [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend targets [list flop [$inst getName] $parity]
    } elseif {[regexp {^(CKINV|CKBUF|BUF|HB|INV)} $master kind] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set step [expr {$kind in {INV CKINV} ? 1 : 0}]
      lappend targets {*}[link_targets $output [expr {$parity + $step}] [expr {$depth + 1}]]
    }
  }
  return $targets
}

set table    [open $out/chains.txt w]
set failures 0
set visited  [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL  chain $chain  no scan_in\[$chain\] port with a net"
    incr failures
    continue
  }
  set net    [$port getNet]
  set length 0
  set parity 0
  set end    ""
  while {$end eq ""} {
    set targets [link_targets $net $parity 0]
    if {[llength $targets] != 1} {
      set names [lmap target [lrange $targets 0 3] {lindex $target 1}]
      set end "broken after $length flops at net [$net getName] with [llength $targets] next stages $names"
      break
    }
    lassign [lindex $targets 0] kind name parity
    if {$kind eq "port"} {
      set end $name
      break
    }
    if {[dict exists $visited $name]} {
      set end "loops back to $name after $length flops"
      break
    }
    dict set visited $name $chain
    incr length
    # SDFH and SDFL have QN only, so every flop inverts.
    incr parity
    set net [[[$block findInst $name] findITerm QN] getNet]
    if {$net eq "NULL"} {
      set end "broken at $name, whose QN has no net"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "FAIL  chain $chain  $end"
    incr failures
    continue
  }
  puts $table "chain $chain length $length invert [expr {$parity % 2}]"
  puts "      chain $chain  $length flops, [expr {$parity % 2 ? "inverting" : "not inverting"}]"
}
close $table

set missing [expr {[dict size $flops] - [dict size $visited]}]
if {$missing != 0} {
  puts "FAIL  chains  $missing of [dict size $flops] scan flops are on no chain"
  incr failures
}

# ------------------------------------------------------------------------------
# Netlist for simulation
# ------------------------------------------------------------------------------
write_verilog $out/netlist.v

if {$failures} {
  exit 1
}
