# Slow-corner check of the routed database for the ECO stage
# Run with the slow corner alone (CORNERS=WC). Setup, slew and capacitance are read with
# extracted parasitics and written to 5_eco_slow.txt for flow/eco.tcl, which runs with the
# fast corner alone. Sign-off times one corner at a time, and with both corners loaded in
# one session the third gating round's routed design read hold -76.6 ps on 2,348
# endpoints at the fast corner, against -7.9 ps on 14 with the fast corner alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set_propagated_clock [all_clocks]

# The extraction reaches the timer only through a SPEF, as in the flow's final report.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_slow.spef
read_spef $::env(RESULTS_DIR)/5_eco_slow.spef
puts "Slow corner before the ECO:"
report_worst_slack -max -digits 1
report_tns -digits 1

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set slew_count [sta::max_slew_violation_count]
set cap_count [sta::max_capacitance_violation_count]
set file [open $::env(RESULTS_DIR)/5_eco_slow.txt w]
puts $file "setup $setup_wns slew $slew_count capacitance $cap_count"
close $file
puts "ECO slow corner: setup $setup_wns, slew violations $slew_count, capacitance violations $cap_count"
