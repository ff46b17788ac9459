# ==============================================================================
# ir_spread_case.tcl  Small case of a block's current in the drop solver
# ==============================================================================
#
# One 40 um block with eight M6 strips a net, under an M8/M9 grid fed at
# every strap crossing. TTC_IR_MODE selects the solver's own block model or the taps of
# ir_spread.tcl. Both draw 100 mW on the same metal.

set out $::env(TTC_IR_OUT)
file mkdir $out

# ------------------------------------------------------------------------------
# Block
# ------------------------------------------------------------------------------
set lef [open $out/block.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $lef "MACRO CASE_BLOCK\n  CLASS BLOCK ;\n  SIZE 40.0 BY 40.0 ;"
foreach {net use offset} {VDD POWER 2.0 VSS GROUND 3.5} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  for {set strip 0} {$strip < 8} {incr strip} {
    set y [expr {$offset + $strip * 4.75}]
    puts $lef [format "        RECT 1.0 %.3f 39.0 %.3f ;" $y [expr {$y + 0.288}]]
  }
  puts $lef "    END\n  END $net"
}
puts $lef "  OBS\n    LAYER M1 ;\n      RECT 0 0 40 40 ;\n  END\nEND CASE_BLOCK\nEND LIBRARY"
close $lef

set def [open $out/case.def w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN ir_case ;"
puts $def "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 60000 60000 ) ;"
puts $def "COMPONENTS 1 ;\n - u_block CASE_BLOCK + FIXED ( 10000 10000 ) N ;\nEND COMPONENTS"
puts $def "SPECIALNETS 2 ;\n - VDD + USE POWER ;\n - VSS + USE GROUND ;\nEND SPECIALNETS\nEND DESIGN"
close $def

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------
set setup [open $out/setup.tcl w]
puts $setup "read_def $out/case.def"
puts $setup {
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10 -offset 2 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10 -offset 2 -extend_to_boundary
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name block -macro -cells {CASE_BLOCK} -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid block -layers {M6 M9} -cut_pitch 0.114 -max_columns 4 -dont_use_vias M7_M6widePWR1p152
pdngen
}
close $setup

set sources [open $out/bumps.txt w]
for {set x 0} {$x < 60} {incr x 10} {
  for {set y 0} {$y < 60} {incr y 10} {
    puts $sources [format "VDD M9 %.3f %.3f\nVSS M9 %.3f %.3f" [expr {$x + 2.8}] [expr {$y + 2.8}] [expr {$x + 7.8}] [expr {$y + 7.8}]]
  }
}
close $sources

# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------
set ::env(TTC_IR_LEFS)      "$::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $out/block.lef"
set ::env(TTC_IR_SETUP)     $out/setup.tcl
set ::env(TTC_IR_SOURCES)   $out/bumps.txt
set ::env(TTC_IR_POWER)     ""
set ::env(TTC_IR_BLOCK_MW)  "CASE_BLOCK 100"
set ::env(TTC_IR_VOLTS)     0.7
set ::env(TTC_IR_LIMIT_PCT) 100
set ::env(TTC_IR_STEP_UM)   2
set ::env(TTC_IR_PAD_UM)    0
source [file join [file dirname [info script]] ir_spread.tcl]
