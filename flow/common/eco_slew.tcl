# ==============================================================================
# eco_slew.tcl  Repeaters on routed slew misses and long macro outputs
# ==============================================================================
#
# The routed repair mends most slew and load misses, but a net whose route
# detours round crowded gcells can keep a slew over the limit at its far
# loads (two pins of the root behind a repair inverter 85 um away, run
# int-4). This stage reads the routed database after the repair, extracts
# it, and for each net with loads over the slew limit inserts one buffer
# halfway between the driver and those loads, which then drives them.
#
# A macro output drives its wire alone, and the macro's output timing is the
# same at every corner. Data macro 6's rd_out[207] reached decide_column over
# 316 um in 548 ps at FF and missed setup there (root of run int-9). Every
# macro output with a load beyond TTC_ECO_MACRO_REACH_UM gets a chain of
# repeaters, evenly spaced towards its loads and at most TTC_ECO_REPEATER_UM
# apart, whose last one drives all of them.
#
# Only the new buffers are legalized; every other cell stays locked. The
# changed nets lose their wires and are routed again incrementally. A net
# whose driver or loads cannot be found stops the stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# The stage works to a tighter slew than the limit. Sign-off read 386 ps at
# the D pin of u_request.mq_line[13], 224 um from its driver, where the
# flow's extraction gave 287 ps (bank of run int-9).
set_max_transition $::env(TTC_ECO_SLEW_PS) [current_design]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set buffer_cell $::env(TTC_ECO_BUFFER)

define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# Pins over the slew limit, read from the check report. A report line that
# names a violation but can't be read stops the stage.
proc slew_violators {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators -digits 3
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^\s*(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      utl::error FLW 80 "eco_slew: can't read the slew report line '$line'"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# Each round buffers the nets found over the target, routes them again and
# extracts, since a buffer's own wire or the slower edge that it passes on
# can leave a net over the target. Macro outputs are chained in the first
# round.
set rounds $::env(TTC_ECO_ROUNDS)
extract
for {set round 1} {$round <= $rounds} {incr round} {
  set pins [slew_violators]
  puts "eco_slew: round $round, [llength $pins] pins over the slew limit"

  # Group the loads by net. A driver pin over the limit has its loads listed
  # too, so it is passed by.
  array unset loads
  array set loads {}
  array unset chain
  array set chain {}
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 81 "eco_slew: pin $pin is not in the database"
    }
    if {[$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 82 "eco_slew: pin $pin has no net"
    }
    lappend loads([$net getName]) $iterm
  }

  if {$round == 1} {
    # Long macro outputs
    set reach   [expr {$::env(TTC_ECO_MACRO_REACH_UM) * $dbu}]
    set spacing [expr {$::env(TTC_ECO_REPEATER_UM) * $dbu}]
    set macro_nets 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach driver [$inst getITerms] {
        if {![$driver isOutputSignal]} continue
        set net [$driver getNet]
        if {$net eq "NULL" || [info exists loads([$net getName])]} continue
        lassign [$driver getAvgXY] ok dx dy
        set far 0
        set net_loads {}
        foreach iterm [$net getITerms] {
          if {$iterm eq $driver} continue
          lassign [$iterm getAvgXY] ok x y
          set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
          lappend net_loads $iterm
        }
        if {$far <= $reach || [llength $net_loads] == 0} continue
        set loads([$net getName]) $net_loads
        set chain([$net getName]) [expr {max(1, int(ceil(double($far) / $spacing)) - 1)}]
        incr macro_nets
      }
    }
    puts "eco_slew: $macro_nets macro outputs with a load beyond $::env(TTC_ECO_MACRO_REACH_UM) um"
  }

  set inserted {}
  foreach name [lsort [array names loads]] {
    set net [$block findNet $name]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      utl::error FLW 83 "eco_slew: net $name has no cell driver"
    }
    lassign [$driver getAvgXY] ok dx dy
    set sx 0
    set sy 0
    set load_pins {}
    foreach iterm $loads($name) {
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend load_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set n [llength $loads($name)]
    set repeaters [expr {[info exists chain($name)] ? $chain($name) : 1}]
    for {set index $repeaters} {$index >= 1} {incr index -1} {
      set part [expr {$repeaters == 1 ? 0.5 : double($index) / ($repeaters + 1)}]
      set x [expr {($dx + $part * ($sx / $n - $dx)) / $dbu}]
      set y [expr {($dy + $part * ($sy / $n - $dy)) / $dbu}]
      set inst [insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins \
                  -location [list $x $y] -buffer_name eco_slew -net_name eco_slew]
      puts "eco_slew: net $name, [llength $load_pins] loads, buffer [get_full_name $inst] at ([format %.1f $x], [format %.1f $y])"
      lappend inserted [get_full_name $inst]
      set load_pins [list [get_full_name $inst]/A]
    }
  }

  if {[llength $inserted] == 0} break

  # Legalize the new buffers alone
  set new {}
  foreach name $inserted {
    lappend new [$block findInst $name]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The nets at each new buffer lose their wires and are routed again.
  foreach inst $new {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 0 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  extract
}

set left [slew_violators]
puts "eco_slew: [llength $left] pins over the slew limit after the stage"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
