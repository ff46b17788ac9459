# ==============================================================================
# clock_arrivals.tcl  Clock arrivals at the registers of one routed level
# ==============================================================================

set build  $::env(TTC_BUILD)
set level  $::env(TTC_LEVEL)
set corner $::env(TTC_CORNER)
set kit    $::env(TTC_LIB_DIR)
set out    $::env(TTC_OUT)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries \
    $kit/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $kit/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
    $kit/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro {fakeram7_64x256 fakeram7_64x28 fakeram7_64x21} {
  lappend libraries $kit/$macro.lib
}

# The top is timed on the partitions' views of the same corner, as its own
# timing reads them.
set view [dict get {SS slow FF fast} $corner]
if {$level eq "ttc"} {
  foreach partition {ttc_bank ttc_root} {
    lappend libraries $build/$partition/views/${partition}_$view.lib
  }
}

set stem $build/$level/orfs/results/asap7/$level/base/6_final
set sdc  $::env(TTC_SDC)
foreach file [list {*}$libraries $stem.odb $stem.spef $sdc] {
  if {![file exists $file]} {
    puts "FAIL  clock arrivals  missing $file"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach library $libraries {
  read_liberty $library
}
read_db $stem.odb
read_spef $stem.spef
set ::clock_tree_built 1
read_sdc $sdc

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
proc late_mean {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return "none"
  }
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  return [format "n %d  mean %.1f  min %.1f  max %.1f" [llength $arrivals] \
    [expr {$sum / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set report [open $out w]
puts $report "# clock arrivals of $level at $corner, ps, written by scripts/clock_arrivals.tcl"

# Partition clock pins count as register clock pins at the top, so they are
# kept apart from the flip-flops and macros.
foreach clock {clk cfg_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} continue
  set flops      {}
  set macros     {}
  set partitions {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell]} {
      lappend macros $pin
    } elseif {[string match ttc_* $cell]} {
      lappend partitions $pin
    } else {
      lappend flops $pin
    }
  }
  puts $report "$level $corner $clock flops  [late_mean $flops]"
  puts $report "$level $corner $clock macros  [late_mean $macros]"
  puts $report "$level $corner $clock partitions  [llength $partitions]"
}

if {$level eq "ttc"} {
  foreach instance {u_bank0 u_bank1 u_root u_bank2 u_bank3} {
    set pin [get_pins $instance/clk]
    puts $report [format "%s %s clk pin  early %.1f  late %.1f" $instance $corner \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
close $report
puts "clock arrivals: $level $corner, report $out"
