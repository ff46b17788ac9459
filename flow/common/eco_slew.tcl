# ==============================================================================
# eco_slew.tcl  Repeaters on routed nets that still break the slew limit
# ==============================================================================
#
# The routed repair mends most slew and load misses, but a net whose route
# detours round crowded gcells can keep a slew over the limit at its far
# loads (two pins of the root behind a repair inverter 85 um away, run
# int-4). This stage reads the routed database after the repair, extracts
# it, and for each net with loads over the slew limit inserts one buffer
# halfway between the driver and those loads, which then drives them. Only
# the new buffers are legalized; every other cell stays locked. The changed
# nets lose their wires and are routed again incrementally. A net whose
# driver or loads cannot be found stops the stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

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

extract
set pins [slew_violators]
puts "eco_slew: [llength $pins] pins over the slew limit before the stage"

# Group the pins by net
array set loads {}
foreach pin $pins {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 81 "eco_slew: pin $pin is not in the database"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 82 "eco_slew: pin $pin has no net"
  }
  lappend loads([$net getName]) $iterm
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
  set x [expr {($dx + $sx / $n) / 2.0 / $dbu}]
  set y [expr {($dy + $sy / $n) / 2.0 / $dbu}]
  set inst [insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins \
              -location [list $x $y] -buffer_name eco_slew -net_name eco_slew]
  puts "eco_slew: net $name, [llength $load_pins] loads, buffer [get_full_name $inst] at ([format %.1f $x], [format %.1f $y])"
  lappend inserted [get_full_name $inst]
}

if {[llength $inserted]} {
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
  set left [slew_violators]
  puts "eco_slew: [llength $left] pins over the slew limit after the stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
