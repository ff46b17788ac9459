# ==============================================================================
# check_scan_shift.tcl  Trace the scan chains of a laid-out level
# ==============================================================================

# Run in openroad with TTC_DEF, TTC_LEFS (technology LEF first), TTC_CHAINS
# and TTC_OUT set in the environment. TTC_NETLIST, where set, names the
# netlist to write for simulation. TTC_BLOCK_CHAINS lists pairs of a
# partition and its chain table, for a level that holds partitions.

set out    $::env(TTC_OUT)
set chains $::env(TTC_CHAINS)

foreach lef $::env(TTC_LEFS) {
  read_lef $lef
}
read_def $::env(TTC_DEF)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Partition chains
# ------------------------------------------------------------------------------
# A partition's chain is taken as traced at its own level, and stepped over
# from its scan_in pin to its scan_out pin.
set block_chains [dict create]
if {[info exists ::env(TTC_BLOCK_CHAINS)]} {
  foreach {master path} $::env(TTC_BLOCK_CHAINS) {
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^chain (\d+) length (\d+) invert ([01])} $line -> inner length invert]} {
        dict set block_chains $master $inner [list $length $invert]
      }
    }
    close $handle
  }
}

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
# A link runs from a net to the next SI pin, partition scan_in pin or
# scan_out port, through any buffers and inverters that placement put on the
# way. Functional loads of the net are passed over.
proc link_targets {net parity depth} {
  global block_chains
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
    } elseif {[dict exists $block_chains $master] && [regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
      lappend targets [list block [$inst getName]/$inner $parity]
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
  set net     [$port getNet]
  set length  0
  set parity  0
  set end     ""
  set through {}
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
    if {$kind eq "block"} {
      set instance [string range $name 0 [expr {[string last / $name] - 1}]]
      set inner    [string range $name [expr {[string last / $name] + 1}] end]
      set inst   [$block findInst $instance]
      set master [[$inst getMaster] getName]
      if {![dict exists $block_chains $master $inner]} {
        set end "enters $master chain $inner, which its level does not hold"
        break
      }
      lassign [dict get $block_chains $master $inner] block_length block_invert
      incr length $block_length
      incr parity $block_invert
      lappend through $name
      set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
      if {$net eq "NULL"} {
        set end "broken at $instance, whose scan_out\[$inner\] has no net"
        break
      }
      continue
    }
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
  set row "chain $chain length $length invert [expr {$parity % 2}]"
  if {[llength $through]} {
    append row " through [join $through ,]"
  }
  puts $table $row
  puts [string trimright "      chain $chain  $length flops, [expr {$parity % 2 ? "inverting" : "not inverting"}] [join $through ,]"]
}
close $table

# Every scan flop, and every partition chain, on exactly one chain
set expected [dict size $flops]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $block_chains $master]} {
    incr expected [dict size [dict get $block_chains $master]]
  }
}
set missing [expr {$expected - [dict size $visited]}]
if {$missing != 0} {
  puts "FAIL  chains  $missing of $expected scan flops and partition chains are on no chain"
  incr failures
}

# ------------------------------------------------------------------------------
# Netlist for simulation
# ------------------------------------------------------------------------------
if {[info exists ::env(TTC_NETLIST)]} {
  write_verilog $::env(TTC_NETLIST)
}

if {$failures} {
  exit 1
}
