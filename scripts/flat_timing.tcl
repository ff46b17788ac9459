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
foreach {instance level} $instances {
  set groups [dict create]
  foreach pin [get_pins $instance/*] {
    set name [get_property $pin name]
    set group [lindex [split $name _\[] 0]
    if {$group in {clk scan}} continue
    set direction [get_property $pin direction]
    dict lappend groups "$group $direction" $pin
  }
  foreach key [lsort [dict keys $groups]] {
    lassign $key group direction
    set pins [dict get $groups $key]
    puts $report [format "%-10s %-8s %-5s %10s %10s" $instance $group \
      [string range $direction 0 2] [worst_slack_through $pins max] [worst_slack_through $pins min]]
  }
}
close $report
puts "flat timing: mode $mode, corner $corner, setup $setup ps, hold $hold ps, report $out"
