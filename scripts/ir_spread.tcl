# ==============================================================================
# ir_spread.tcl  Static drop with partition current along its pins
# ==============================================================================
#
# The drop solver gives a hardened block one terminal and joins it to the
# middle of each of its pin shapes, so a partition's whole current enters
# its M6 pins there. Here the current is drawn along every pin shape
# instead, by taps placed on the shapes at a fixed step, each drawing an
# equal share. TTC_IR_MODE=lumped keeps the solver's own model, for
# comparison with sign-off's figure.

set mode      $::env(TTC_IR_MODE)
set out       $::env(TTC_IR_OUT)
set volts     $::env(TTC_IR_VOLTS)
set limit_pct $::env(TTC_IR_LIMIT_PCT)
set step_um   $::env(TTC_IR_STEP_UM)
set pad_um    $::env(TTC_IR_PAD_UM)
file mkdir $out

# ------------------------------------------------------------------------------
# Tap cells
# ------------------------------------------------------------------------------
set tap_lef [open $out/taps.lef w]
puts $tap_lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach {net use} {VDD POWER VSS GROUND} {
  puts $tap_lef "MACRO TAP_$net\n  CLASS BLOCK ;\n  SIZE 0.2 BY 0.288 ;"
  puts $tap_lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  puts $tap_lef "        RECT 0 0 0.2 0.288 ;\n    END\n  END $net\nEND TAP_$net"
}
puts $tap_lef "END LIBRARY"
close $tap_lef

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach lef $::env(TTC_IR_LEFS) {
  read_lef $lef
}
read_lef $out/taps.lef
if {[info exists ::env(TTC_IR_SETUP)]} {
  source $::env(TTC_IR_SETUP)
} else {
  read_def $::env(TTC_IR_DEF)
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Resistance
# ------------------------------------------------------------------------------
# The platform's figures per micron of minimum-width wire and per cut, as
# ohms a square and a cut. M8 and M9 take M7's, since the platform states
# none for them. No Liberty is read, so that each instance draws exactly the
# power given below.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
while {[gets $rc line] >= 0} {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> layer kohm_per_um]} {
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    [$tech findLayer $layer] setResistance [expr {$kohm_per_um * 1000.0 * $width}]
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohm]} {
    [$tech findLayer $layer] setResistance [expr {$kohm * 1000.0}]
  }
}
close $rc
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}

# ------------------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------------------
# A table of instance and watts, and for each hardened block its own power.
# Every instance gets a figure above zero, since the solver estimates its
# own power for an instance without one or with zero.
array set watts {}
if {$::env(TTC_IR_POWER) ne ""} {
  set table [open $::env(TTC_IR_POWER)]
  gets $table
  while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    set watts([string map {\\ {}} [lindex $fields 0]]) [lindex $fields end]
  }
  close $table
}
array set block_mw $::env(TTC_IR_BLOCK_MW)

# Pin shapes of one instance on one net, in database units
proc ttc_pin_boxes {inst net_name} {
  set bbox   [$inst getBBox]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      lappend boxes [list [$box getTechLayer] [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] \
                       [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]]
    }
  }
  return $boxes
}

set loads {}
set tap_count 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set power  [expr {[info exists watts($name)] ? max($watts($name), 1e-12) : 1e-12}]
  if {![info exists block_mw($master)]} {
    lappend loads [list $inst $power]
    continue
  }
  set power [expr {$power + $block_mw($master) / 1000.0}]
  if {$mode eq "lumped"} {
    lappend loads [list $inst $power]
    continue
  }

  # The pins become wires of the net, and taps along them draw the current
  foreach net_name {VDD VSS} {
    set net  [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    set taps {}
    foreach box [ttc_pin_boxes $inst $net_name] {
      lassign $box layer x0 y0 x1 y1
      odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
      if {[$layer getName] ne "M6"} continue
      set step [expr {round($step_um * $dbu)}]
      for {set x [expr {$x0 + $step / 2}]} {$x + round(0.2 * $dbu) <= $x1} {incr x $step} {
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster TAP_$net_name] tap_${net_name}_[incr tap_count]]
        $tap setLocation $x [expr {($y0 + $y1) / 2 - round(0.144 * $dbu)}]
        $tap setPlacementStatus FIRM
        [$tap findITerm $net_name] connect $net
        lappend taps $tap
      }
    }
    [$inst findITerm $net_name] disconnect
    foreach tap $taps {
      lappend loads [list $tap [expr {$power / [llength $taps]}]]
    }
    puts [format "%s %s: %d taps, %.2f mW" $name $net_name [llength $taps] [expr {$power * 1e3}]]
  }
}
foreach load $loads {
  psm::set_inst_power [lindex $load 0] [sta::cmd_scene] [lindex $load 1]
}

# ------------------------------------------------------------------------------
# Feed points and solve
# ------------------------------------------------------------------------------
set sources [open $::env(TTC_IR_SOURCES)]
set bumps {}
while {[gets $sources line] >= 0} {
  if {[string match "#*" $line] || [llength $line] != 4} continue
  lappend bumps $line
}
close $sources

set failed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set_pdnsim_net_voltage -net VDD -voltage $volts
  set_pdnsim_net_voltage -net VSS -voltage 0
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set wire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set term [lindex [$net getBTerms] 0]
  if {$term eq ""} {
    set term [odb::dbBTerm_create $net feed_$net_name]
  }
  set pin [odb::dbBPin_create $term]

  # A bump feeds every M9 strap of its net under its pad, over the pad's
  # height. Without a pad size it feeds the nearest strap over the strap's
  # width.
  set pad [expr {round($pad_um * $dbu)}]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      if {[$box getDY] > [$box getDX]} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  set count 0
  foreach bump $bumps {
    lassign $bump bump_net layer x y
    if {$bump_net ne $net_name} continue
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    set under {}
    set best ""
    foreach strap $straps {
      lassign $strap x0 x1 y0 y1
      if {$cy < $y0 || $cy > $y1} continue
      set distance [expr {abs(($x0 + $x1) / 2 - $cx)}]
      if {$pad > 0 && $x1 > $cx - $pad / 2 && $x0 < $cx + $pad / 2} {
        lappend under [list $x0 $x1 [expr {max($y0, $cy - $pad / 2)}] [expr {min($y1, $cy + $pad / 2)}]]
      }
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x0 $x1]
      }
    }
    if {$best eq "" || [lindex $best 0] > round(2.0 * $dbu)} {
      puts "ERROR: no $net_name strap under the bump at $x $y"
      exit 1
    }
    if {$pad == 0} {
      lassign $best distance x0 x1
      set half [expr {($x1 - $x0) / 2}]
      set under [list [list $x0 $x1 [expr {$cy - $half}] [expr {$cy + $half}]]]
    }
    foreach box $under {
      lassign $box x0 x1 y0 y1
      odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    incr count
  }
  $pin setPlacementStatus FIRM
  if {$count == 0} {
    puts "ERROR: no feed point for $net_name"
    exit 1
  }
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv

  # Worst instance terminal
  set csv [open $out/$net_name.voltage.csv]
  gets $csv
  set worst -1.0
  set where ""
  while {[gets $csv line] >= 0} {
    set fields [split $line ","]
    set drop [expr {$net_name eq "VDD" ? $volts - [lindex $fields end] : [lindex $fields end]}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields 0 4]
    }
  }
  close $csv
  if {$where eq ""} {
    puts "ERROR: no voltage for $net_name"
    exit 1
  }
  set pct [expr {100.0 * $worst / $volts}]
  set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "DROP %s %s %.2f%% %.1f mV at %s (%d feed points, limit %.2f%%) %s" \
          $mode $net_name $pct [expr {$worst * 1e3}] [join $where " "] $count $limit_pct $verdict]
}
exit $failed
