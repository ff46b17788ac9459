# ==============================================================================
# port_registers.tcl  Port registers drawn within reach of their pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Chains on the final global placement
# ------------------------------------------------------------------------------
# The chains are stitched after the first global placement, and the scan
# pins placed at their ends. The final global placement then moves the end
# registers with their logic: in the root a fill buffer register at the south
# edge ended chain 1, and its scan_out path on the north edge missed by
# 169 ps. Where the level asks for it, the chains are stitched again here on
# the final places, so that they end in the north band next to their pins.
if {[info exists ::env(TTC_SCAN_RESTITCH)] && $::env(TTC_SCAN_RESTITCH)} {
  set ::ttc_restitch 1
  source [file join [file dirname [info script]] scan_stitch.tcl]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set reach [expr {round($::env(TTC_PORT_REACH_UM) * $dbu)}]
set inset [expr {round(2.16 * $dbu)}]

# ------------------------------------------------------------------------------
# Trace a port to its register
# ------------------------------------------------------------------------------
# An output reaches its register through buffers and inverters only. An
# input may pass a few gates on the way, such as an enable multiplexer, which
# then move with the register. Ports that meet more than one register, or
# more logic, are left alone.
proc is_register {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# Returns the register followed by the cells on its way.
proc input_path {net} {
  set register {}
  set cells {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] ne "D" || $register ne ""} {
          return {}
        }
        set register $inst
      } elseif {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        return {}
      } elseif {$inst ni $cells} {
        lappend cells $inst
        if {[llength $cells] > 6} {
          return {}
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  if {$register eq ""} {
    return {}
  }
  return [list $register {*}$cells]
}

proc output_path {net} {
  set repeaters {}
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[is_register $driver]} {
      return [list $driver {*}$repeaters]
    }
    set input [$driver findITerm A]
    if {![is_repeater $driver] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    lappend repeaters $driver
    set net [$input getNet]
  }
  return {}
}

# ------------------------------------------------------------------------------
# Scan chain links
# ------------------------------------------------------------------------------
# A moved register leaves its chain where it stood and joins the chain of the
# nearest register at its new place, so that no scan link spans the core.
# The next link may sit behind repeaters that timing-driven placement put on
# the output, and the last register of a chain drives the buffer of its
# scan_out port. The search covers 32 nets, because a repeater tree of more
# than 8 on the output of mq_line[9] hid its link, and a register whose link
# is not found is never drawn in.
proc scan_load {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  set seen 0
  while {[llength $nets] && [incr seen] < 32} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      set cell [$iterm getInst]
      if {![is_repeater $cell]} continue
      foreach out [$cell getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        set terms [[$out getNet] getBTerms]
        if {[llength $terms] == 1 && [string match scan_out* [[lindex $terms 0] getName]] &&
            [llength [[$out getNet] getITerms]] == 1} {
          return $iterm
        }
        lappend nets [$out getNet]
      }
    }
  }
  return {}
}

# The moved register's own link stays open until it joins its new chain.
proc splice_out {inst} {
  set next [scan_load $inst]
  set input [$inst findITerm SI]
  set previous [$input getNet]
  $input disconnect
  $next disconnect
  $next connect $previous
}

proc splice_in {inst after} {
  set next [scan_load $after]
  [$inst findITerm SI] connect [[$after findITerm QN] getNet]
  $next disconnect
  $next connect [[$inst findITerm QN] getNet]
}

# ------------------------------------------------------------------------------
# Find the far registers
# ------------------------------------------------------------------------------
# An input register is moved next to its pin, since its far side is a whole
# cycle to the next register. An output register gets its data from logic,
# on a path that is often the longest already, so it is only drawn in to
# the reach of its pin.
set moves {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} continue
  set net [$term getNet]
  if {$net eq "NULL" || [$term getName] eq "clk" || [string match scan_* [$term getName]]} continue
  if {[$term getIoType] eq "INPUT"} {
    set path [input_path $net]
    set keep 0
  } else {
    set path [output_path $net]
    set keep $reach
  }
  set register [lindex $path 0]
  if {$register eq "" || [scan_load $register] eq ""} continue

  set pins [$term getBPins]
  if {![llength $pins]} continue
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$register getLocation] x y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$distance <= $reach} continue

  # Along the line from the pin to the register, inside the core
  set master [$register getMaster]
  set share [expr {double($keep) / $distance}]
  set x [expr {round($pin_x + $share * ($x - $pin_x) - [$master getWidth] / 2)}]
  set y [expr {round($pin_y + $share * ($y - $pin_y))}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin] + $inset, min($y, [$core yMax] - $inset - [$master getHeight]))}]
  dict set moves [$register getName] [list $path $x $y [$term getName] $pin_x $pin_y]
}

# ------------------------------------------------------------------------------
# Move and relink
# ------------------------------------------------------------------------------
set moved [dict keys $moves]

# Repeaters are spread from the pin to the register, the port buffer first,
# so that a long port wire is repeated from its start.
foreach name $moved {
  lassign [dict get $moves $name] path x y port pin_x pin_y
  set register [lindex $path 0]
  splice_out $register
  $register setLocation $x $y
  set repeaters [lrange $path 1 end]
  set count [llength $repeaters]
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {double($index) / $count}]
    set rx [expr {round($pin_x + $share * ($x - $pin_x))}]
    set ry [expr {round($pin_y + $share * ($y - $pin_y))}]
    set rx [expr {max([$core xMin], min($rx, [$core xMax] - $inset))}]
    set ry [expr {max([$core yMin] + $inset, min($ry, [$core yMax] - $inset))}]
    [lindex $repeaters $index] setLocation $rx $ry
  }
}

# Registers that stay are the anchors of the moved ones. The last register
# of a chain is no anchor, since a moved register spliced in after it would
# drive the scan_out pin from its own place, far from the pin.
set anchors {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [dict exists $moves [$inst getName]]} continue
  set next [scan_load $inst]
  if {$next ne "" && [[$next getMTerm] getName] eq "SI"} {
    lappend anchors $inst
  }
}
foreach name $moved {
  lassign [dict get $moves $name] path x y port
  set register [lindex $path 0]
  set best {}
  set best_distance inf
  foreach anchor $anchors {
    lassign [$anchor getLocation] ax ay
    set distance [expr {abs($ax - $x) + abs($ay - $y)}]
    if {$distance < $best_distance} {
      set best $anchor
      set best_distance $distance
    }
  }
  splice_in $register $best
  lappend anchors $register
  utl::info FLW 20 [format "Port register %s moved toward %s (%.1f um from the anchor)." \
    $name $port [expr {$best_distance / double($dbu)}]]
}
utl::info FLW 21 "[llength $moved] port registers moved within reach of their pins."

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] port_buffers.tcl]
