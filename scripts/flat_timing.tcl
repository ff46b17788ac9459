# ==============================================================================
# flat_timing.tcl  Flat timing across the partitions and the top
# ==============================================================================

# Inputs come from the environment, so that one script serves every mode and
# corner. A missing file stops the run, since a partial design gives no
# figure worth recording.
set mode    $::env(TTC_FLAT_MODE)
set corner  $::env(TTC_FLAT_CORNER)
set out     $::env(TTC_FLAT_OUT)
set designs [list ttc $::env(TTC_FLAT_TOP) ttc_bank $::env(TTC_FLAT_BANK) ttc_root $::env(TTC_FLAT_ROOT)]

foreach library $::env(TTC_FLAT_LIBS) {
  if {![file exists $library]} {
    puts "FAIL  flat  missing library $library"
    exit 1
  }
}
foreach {level stem} $designs {
  if {![file exists $stem.v] || ![file exists $stem.spef]} {
    puts "FAIL  flat  $level has no netlist or no parasitics at $stem"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach library $::env(TTC_FLAT_LIBS) {
  read_liberty $library
}
read_verilog [dict get $designs ttc_bank].v
read_verilog [dict get $designs ttc_root].v
read_verilog [dict get $designs ttc].v
link_design ttc

# Parasitics
# The top's own nets come first, then each partition copy under its instance.
set instances {u_bank0 ttc_bank u_bank1 ttc_bank u_bank2 ttc_bank u_bank3 ttc_bank u_root ttc_root}
read_spef [dict get $designs ttc].spef
foreach {instance level} $instances {
  read_spef -path $instance [dict get $designs $level].spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The top's constraints of the mode, with the clock trees as built.
set ::clock_tree_built 1
read_sdc $::env(TTC_FLAT_SDC)
set_propagated_clock [all_clocks]

# The SRAM derates of the partitions' constraints, which the top's leave out.
# They name library cells, so they hold for every copy of a partition.
set macro_derates 0
foreach sdc $::env(TTC_FLAT_PARTITION_SDCS) {
  if {![file exists $sdc]} {
    puts "FAIL  flat  missing partition constraints $sdc"
    exit 1
  }
  set input [open $sdc]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
      eval $line
      incr macro_derates
    }
  }
  close $input
}
if {$macro_derates == 0} {
  puts "FAIL  flat  no SRAM derate in the partitions' constraints"
  exit 1
}
puts "flat: $macro_derates SRAM derates from the partitions' constraints"

# ------------------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------------------
set report [open $out w]
puts $report "# flat timing, mode $mode, corner $corner"
puts $report [format "%-10s %-8s %-5s %10s %10s" instance group dir setup_ps hold_ps]

proc worst_slack_through {pins kind} {
  set paths [find_timing_paths -through $pins -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set setup [sta::format_time [sta::worst_slack_cmd max] 1]
set hold  [sta::format_time [sta::worst_slack_cmd min] 1]
puts $report [format "%-10s %-8s %-5s %10s %10s" ttc all - $setup $hold]

# ------------------------------------------------------------------------------
# Port groups of each partition copy
# ------------------------------------------------------------------------------
# A group is the pins of one prefix (lk, rs, mf and so on) and one direction.
# Its slack is that of the worst path through any of its pins, so it
# includes the top's wires and the partition's own logic on that path.
set port_groups [dict create]
foreach {instance level} $instances {
  set groups [dict create]
  foreach pin [get_pins $instance/*] {
    set name [get_property $pin name]
    set group [lindex [split $name _\[] 0]
    if {$group in {clk scan}} continue
    set direction [get_property $pin direction]
    dict lappend groups "$group $direction" $pin
  }
  dict set port_groups $instance $groups
  foreach key [lsort [dict keys $groups]] {
    lassign $key group direction
    set pins [dict get $groups $key]
    puts $report [format "%-10s %-8s %-5s %10s %10s" $instance $group \
      [string range $direction 0 2] [worst_slack_through $pins max] [worst_slack_through $pins min]]
  }
}
close $report

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
# The worst setup and hold path of every port group, and of each copy's
# interior (register to register inside one instance), for reading.
set paths $::env(TTC_FLAT_PATHS)
close [open $paths w]
proc write_path {file title kind args} {
  set found [find_timing_paths {*}$args -path_delay $kind -group_path_count 1 -sort_by_slack]
  set channel [open $file a]
  puts $channel "=== $title, [expr {$kind eq {max} ? {setup} : {hold}}]"
  if {[llength $found] == 0} {
    puts $channel "no path"
  }
  close $channel
  if {[llength $found] > 0} {
    sta::redirect_file_append_begin $file
    report_checks {*}$args -path_delay $kind -sort_by_slack -digits 1
    sta::redirect_file_end
  }
}
write_path $paths "whole design" max
write_path $paths "whole design" min
foreach {instance level} $instances {
  set registers [get_cells -filter "ref_name =~ SDF*" $instance/*]
  set clocks [get_pins -of_objects $registers -filter "name == CLK"]
  write_path $paths "$instance interior" max -from $clocks -to $registers
  write_path $paths "$instance interior" min -from $clocks -to $registers
  set groups [dict get $port_groups $instance]
  foreach key [lsort [dict keys $groups]] {
    write_path $paths "$instance $key" max -through [dict get $groups $key]
    write_path $paths "$instance $key" min -through [dict get $groups $key]
  }
}
puts "flat timing: mode $mode, corner $corner, setup $setup ps, hold $hold ps, report $out"
