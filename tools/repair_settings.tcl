# ==============================================================================
# repair_settings.tcl  laypnr repair settings kept in the partition database
# ==============================================================================

# Run int-2 left the bank 262.7 ps and the root 187.4 ps short at SS. At that
# miss the repair judged the clock out of reach and stopped early (RSZ-9960,
# RSZ-9962), sized at the default price of 1.2% of area for 1% of period
# while the core had room (RSZ-9933), and left the write words to the data
# macros, 200 to 240 um long, on small repeaters with about 380 ps of wire.
# High effort, a price of 20, closing the ends within reach, and room beside
# long late nets answer those four messages.
set_opt_config -effort high -area_per_period 20 -close_reachable 1 -wide_late_nets 1
report_opt_config
