# ==============================================================================
# scan_chains.tcl  Scan chain lengths and clocks of one routed level
# ==============================================================================

set build $::env(TTC_BUILD)
set level $::env(TTC_LEVEL)
set out   $::env(TTC_OUT)

set stem $build/$level/orfs/results/asap7/$level/base/6_final
if {![file exists $stem.odb]} {
  puts "FAIL  scan chains  missing $stem.odb"
  exit 1
}
read_db $stem.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------
# From a flop's output the next SI pin is searched breadth first through
# buffers and inverters, because the flow rebuffers outputs that also feed
# logic. At the top a partition's own chain is stepped over.
proc next_stage {net chain} {
  set queue [list $net]
  set seen  [dict create]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} { return [list end {} {}] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        return [list flop $inst {}]
      }
      if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
        return [list block [$inst findITerm "scan_out\[$inner\]"] [$inst getName]/$inner]
      }
      if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return [list none {} {}]
}

# The clock of a flop is the port found by walking its clock net back through
# the tree's buffers, inverters and clock gates.
set clock_of [dict create]
proc clock_port {net} {
  global clock_of
  set visited {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $clock_of $name]} {
      set port [dict get $clock_of $name]
      break
    }
    lappend visited $name
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set port undriven
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV|CKBUF|ICG)} $master]} {
      set port $master
      break
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  if {$net eq "NULL"} {
    set port unconnected
  }
  foreach name $visited {
    dict set clock_of $name $port
  }
  return $port
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
set chains 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    set chains [expr {max($chains, $index + 1)}]
  }
}

set report [open $out w]
puts $report "# scan chains of $level, written by scripts/scan_chains.tcl"
puts $report [format "%-8s %-6s %7s  %-12s %s" level chain flops clocks through]
set total  0
set broken 0
set bound  [llength [$block getInsts]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net     [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length  0
  set through {}
  set clocks  [dict create]
  while {$length <= $bound} {
    lassign [next_stage $net $chain] kind object partition
    if {$kind in {end none}} break
    if {$kind eq "block"} {
      lappend through $partition
      set net [$object getNet]
      continue
    }
    incr length
    dict incr clocks [clock_port [[$object findITerm CLK] getNet]]
    set net [[$object findITerm QN] getNet]
  }
  set ending ""
  if {$kind ne "end"} {
    set ending "  broken after $length flops"
    incr broken
  }
  puts $report [format "%-8s %-6d %7d  %-12s %s%s" $level $chain $length \
    [join [dict keys $clocks] ,] [join $through ,] $ending]
  incr total $length
}
puts $report "$level total $total flops in $chains chains"
close $report
if {$broken} {
  puts "FAIL  scan chains  $broken of $chains chains of $level do not reach their scan_out port"
  exit 1
}
puts "scan chains: $level, report $out"
