# ==============================================================================
# post_cts.tcl  Gate and macro clock taps, port budgets and repair
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Late arrival of the rising clock edge at a pin, slow corner
proc ttc_clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {[regexp {\(clk \^\) r +[-0-9.]+:([-0-9.]+)} $text -> late]} {
    return $late
  }
  return ""
}

proc ttc_mean_arrival {pins} {
  set times [lmap pin $pins { ttc_clock_arrival [get_pins $pin] }]
  expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

# Nets below a clock net through buffers, with their depth
proc ttc_tree_nets {net depth} {
  set found [list [list $net $depth]]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[ttc_tree_nets [$out getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Clock pins of the cells on a list of nets, buffers and macros aside
proc ttc_sinks {nets} {
  set found {}
  foreach net $nets {
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
      if {[string match BUF* [[$inst getMaster] getName]]} continue
      lappend found [$inst getName]/[[$load getMTerm] getName]
    }
  }
  return $found
}

# Moves a clock input to the tap whose timed arrival at the measured pins
# comes nearest the target. The first guess keeps the present delay from the
# input to the measured pins and adds 0.1 ps/um for the new branch, and each
# timed try corrects it.
proc ttc_retap {input measured target taps} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$input getInst] getLocation] pin_x pin_y
  set input_name [[$input getInst] getName]/[[$input getMTerm] getName]
  set now [ttc_mean_arrival $measured]
  set offset [expr {$now - [ttc_clock_arrival [get_pins $input_name]]}]
  set best [list [$input getNet] $now]
  set tried [list [$input getNet]]
  for {set try 0} {$try < 5 && abs([lindex $best 1] - $target) >= 4.0} {incr try} {
    set choice ""
    foreach tap $taps {
      lassign $tap net depth arrival x y
      if {$net in $tried} continue
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set guess [expr {$arrival + 0.1 * $distance + $offset}]
      set cost  [expr {abs($guess - $target) + 0.1 * $distance}]
      if {$choice eq "" || $cost < [lindex $choice 0]} {
        set choice [list $cost $net $guess]
      }
    }
    lassign $choice cost net guess
    lappend tried $net
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [ttc_mean_arrival $measured]
    set offset [expr {$offset + $arrival - $guess}]
    if {abs($arrival - $target) < abs([lindex $best 1] - $target)} {
      set best [list $net $arrival]
    }
  }
  $input disconnect
  $input connect [lindex $best 0]
  return [lindex $best 1]
}

# Registers below a clock driver, through buffers
proc ttc_driver_registers {driver} {
  set found {}
  foreach out [$driver getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      set found [ttc_sinks [lmap entry [ttc_tree_nets [$out getNet] 0] { lindex $entry 0 }]]
    }
  }
  return [lmap pin $found { if {[string match ICG* [[[[ord::get_db_block] findInst [file dirname $pin]] getMaster] getName]]} continue; set pin }]
}

# A buffer that drives another stays, so that no branch is hung below itself.
proc ttc_drives_buffer {inst} {
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# Moves every leaf buffer and clock gate on the ungated tree whose registers
# clock more than bound ps from the mean of all registers to a nearer tap.
# Returns the number moved.
proc ttc_balance_leaves {tree_nets taps mean bound} {
  set drivers {}
  foreach net $tree_nets {
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal]} continue
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match ICG* $master]} continue
      set registers [ttc_driver_registers $inst]
      if {[llength $registers] == 0} continue
      if {[string match BUF* $master] && [ttc_drives_buffer $inst]} continue
      set sample [lrange $registers 0 15]
      set offset [expr {[ttc_mean_arrival $sample] - $mean}]
      if {abs($offset) > $bound} {
        lappend drivers [list [expr {abs($offset)}] $load $sample $offset]
      }
    }
  }
  set moved 0
  foreach entry [lsort -real -decreasing -index 0 $drivers] {
    lassign $entry size load sample offset
    set before [expr {[ttc_mean_arrival $sample] - $mean}]
    if {abs($before) <= $bound} continue
    set after [expr {[ttc_retap $load $sample $mean $taps] - $mean}]
    if {abs($after) < abs($before)} { incr moved }
  }
  return $moved
}

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------
# Sign-off measures the budgets from the registers' mean clock arrival, so
# the tree counts as built from here on.
set ::clock_tree_built 1
read_sdc $::env(TTC_SDC_FILE)
estimate_parasitics -placement

# Taps are the inputs of the tree's buffers, where a new branch is short.
set tree_nets [lmap entry [ttc_tree_nets [[$block findBTerm clk] getNet] 0] { lindex $entry 0 }]
set taps {}
foreach entry [ttc_tree_nets [[$block findBTerm clk] getNet] 0] {
  lassign $entry net depth
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set arrival [ttc_clock_arrival [get_pins [$inst getName]/[[$load getMTerm] getName]]]
    if {$arrival ne ""} {
      lappend taps [list $net $depth $arrival {*}[$inst getLocation]]
    }
  }
}

set registers [lmap pin [ttc_sinks $tree_nets] { if {[string match ICG* [[[$block findInst [file dirname $pin]] getMaster] getName]]} continue; set pin }]
set register_mean [ttc_mean_arrival $registers]
puts [format "ungated registers: %d, mean clock arrival %.1f ps (slow)" [llength $registers] $register_mean]

# Port budgets and the port skew limit count from the mean of every
# register, the gated ones included. A level with a leaf balance bound
# aims its gates and leaves at that mean. Aimed at the ungated mean, which
# lay 10 ps below, the root's gate step moved 51 gates and piled them onto
# a few taps.
set leaf_bound [expr {[info exists ::env(TTC_LEAF_BALANCE_PS)] ? $::env(TTC_LEAF_BALANCE_PS) : 0}]
if {$leaf_bound > 0} {
  set all_registers [lmap pin [get_pins -quiet [all_registers -clock_pins]] {
    set inst [$block findInst [file dirname [get_full_name $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    get_full_name $pin
  }]
  set register_mean [ttc_mean_arrival $all_registers]
  puts [format "all registers: %d, mean clock arrival %.1f ps (slow)" [llength $all_registers] $register_mean]
}

# ------------------------------------------------------------------------------
# Clock gate taps
# ------------------------------------------------------------------------------
# The tree builder balances the registers behind clock gates against the
# others only coarsely. A gate whose registers come out more than 8 ps from
# the mean is moved to the tap that brings them to it, since port registers
# sit behind gates too.
foreach net $tree_nets {
  foreach load [$net getITerms] {
    set gate [$load getInst]
    if {![$load isInputSignal] || ![string match ICG* [[$gate getMaster] getName]]} continue
    set gated {}
    foreach out [$gate getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set gated [ttc_sinks [lmap entry [ttc_tree_nets [$out getNet] 0] { lindex $entry 0 }]]
      }
    }
    set sample [lrange $gated 0 15]
    set before [ttc_mean_arrival $sample]
    if {abs($before - $register_mean) <= 8.0} continue
    set after [ttc_retap $load $sample $register_mean $taps]
    puts [format "gate %s: %d registers moved from %.1f to %.1f ps" [$gate getName] [llength $gated] $before $after]
  }
}

# ------------------------------------------------------------------------------
# Leaf balance
# ------------------------------------------------------------------------------
# Every gate moved above loads the tap it joins, and delays the leaves
# already there. Where the level sets a bound, every leaf buffer and gate
# is held within it of the mean, in two rounds, since each move loads a tap
# again.
for {set round 1} {$leaf_bound > 0 && $round <= 2} {incr round} {
  set register_mean [ttc_mean_arrival $all_registers]
  set moved [ttc_balance_leaves $tree_nets $taps $register_mean $leaf_bound]
  puts [format "leaf balance round %d: %d leaves moved, mean %.1f ps (slow)" $round $moved $register_mean]
}
if {$leaf_bound > 0} {
  set register_mean [ttc_mean_arrival $all_registers]
}

# ------------------------------------------------------------------------------
# Macro clock taps
# ------------------------------------------------------------------------------
# Every macro gets a buffer of its own beside its clock pin, on the tap that
# clocks the macro 40 ps ahead of the registers. That covers most of the
# macros' 50 ps hold requirement on address and data. The buffer keeps the
# macro's 25 fF off the tree, whose registers would otherwise clock late.
set core_x [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set macro_target [expr {$register_mean - 40.0}]
set macro_inputs {}
foreach entry $::ttc_macro_clock_pins {
  lassign $entry name terminal
  set pin   [[$block findInst $name] findITerm $terminal]
  set box   [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side  [expr {$pin_x < $core_x ? 1 : -1}]

  $pin connect [lindex $taps 0 0]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/$terminal] \
    -location [list [expr {($pin_x + $side * 3 * $dbu) / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name macro_clock -net_name macro_clock
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  set input [lindex [lmap term [$buffer getITerms] { if {![$term isInputSignal]} continue; set term }] 0]
  ttc_retap $input [list $name/$terminal] $macro_target $taps
  lappend macro_inputs [list $input $name/$terminal $buffer]
}

# The branches to the buffers load their taps, and so move the macros placed
# before them. A second pass sets each again.
foreach entry $macro_inputs {
  lassign $entry input macro_pin buffer
  set arrival [ttc_retap $input [list $macro_pin] $macro_target $taps]
  set_dont_touch [get_cells [$buffer getName]]
  puts [format "macro %s: clock at %.1f ps" [file dirname $macro_pin] $arrival]
}

# ------------------------------------------------------------------------------
# Macro branches above late port registers
# ------------------------------------------------------------------------------
# Each macro buffer joins its tap by a branch of up to 140 um, whose wire
# loads that trunk net after the leaf balance has set the leaves below it.
# Where a port register then clocks later than the level's port bound after
# the mean, the macro branches on the nets above it get a buffer beside the
# net's driver, so that the trunk sees one input pin. The bound counts from
# the mean of every register, so a level that sets it sets the leaf bound too.
set port_bound [expr {[info exists ::env(TTC_PORT_LATE_PS)] ? $::env(TTC_PORT_LATE_PS) : 0}]
if {$port_bound > 0} {
  set inputs [lmap port [all_inputs] { if {[get_full_name $port] in {clk scan_en}} continue; set port }]
  set port_pins {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] == 0} continue
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      dict set port_pins [$inst getName]/CLK $clock_pin
    }
  }
  set port_mean [ttc_mean_arrival $all_registers]

  # Nets on the clock paths of the late port registers
  set late 0
  set latest -1e9
  set above {}
  dict for {name clock_pin} $port_pins {
    set offset [expr {[ttc_clock_arrival [get_pins $name]] - $port_mean}]
    set latest [expr {max($latest, $offset)}]
    if {$offset <= $port_bound} continue
    incr late
    set net [$clock_pin getNet]
    while {$net ne "NULL" && ![dict exists $above [$net getName]]} {
      dict set above [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set net "NULL"
      foreach term [[$driver getInst] getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
          set net [$term getNet]
        }
      }
    }
  }
  puts [format "port registers: %d, latest %+.1f ps, %d over %.1f ps after the mean %.1f ps (slow)" \
          [dict size $port_pins] $latest $late $port_bound $port_mean]

  set buffered 0
  foreach entry $macro_inputs {
    lassign $entry input macro_pin buffer
    set net [$input getNet]
    if {![dict exists $above [$net getName]]} continue
    incr buffered
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    unset_dont_touch [get_cells [$buffer getName]]
    set branch [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L \
                  -load_pins [get_pins [$buffer getName]/[[$input getMTerm] getName]] \
                  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                  -buffer_name macro_branch -net_name macro_branch]
    set_dont_touch [get_cells [list [$buffer getName] [get_full_name $branch]]]
    puts [format "macro %s: branch buffered at the driver of %s" [file dirname $macro_pin] [$net getName]]
  }
  if {$buffered > 0} {
    estimate_parasitics -placement
    set port_mean [ttc_mean_arrival $all_registers]
    set latest [tcl::mathfunc::max {*}[lmap name [dict keys $port_pins] {
      expr {[ttc_clock_arrival [get_pins $name]] - $port_mean}
    }]]
    puts [format "port registers after %d macro branches buffered: latest %+.1f ps after the mean %.1f ps (slow)" \
            $buffered $latest $port_mean]
  }
}
detailed_placement

# ------------------------------------------------------------------------------
# Budgets and repair
# ------------------------------------------------------------------------------
read_sdc $::env(TTC_SDC_FILE)
estimate_parasitics -placement
puts [format "register mean clock arrival %.1f ps (slow)" [mean_clock_arrival clk slow]]
foreach entry $::ttc_macro_clock_pins {
  set arrival [ttc_clock_arrival [get_pins [join $entry /]]]
  puts [format "macro %s clock %.1f ps ahead of the registers" [lindex $entry 0] [expr {$register_mean - $arrival}]]
}

repair_timing_helper
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock wiring rule
# ------------------------------------------------------------------------------
# Trunk nets, those that drive no register, take double spacing on the clock
# layers. The leaf nets keep the default rule, since they are many and short.
# A double width is not used because the router writes such wires at the
# least width as tapers, without the rule's spacing, since the vias under
# them cannot be as wide.
create_ndr -name ttc_clock_trunk -spacing {M4:M6 *2}
set trunks 0
foreach entry [ttc_tree_nets [[$block findBTerm clk] getNet] 0] {
  set net [lindex $entry 0]
  if {[llength [ttc_sinks [list $net]]] > 0} continue
  assign_ndr -ndr ttc_clock_trunk -net [$net getName]
  incr trunks
}
puts "clock trunk nets with double spacing: $trunks"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/ttc_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/ttc_cts_hold.rpt
