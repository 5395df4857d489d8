# Constraints of one mode of pondweed_qm, written out against the routed design
# The port budgets name the register nearest the mean clock arrival, which is found here
# on the slow corner with extracted parasitics, so the written SDC needs no helper.

suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
source constraints/$::env(HANDOFF_MODE).sdc
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_DIR)/pondweed_qm_$::env(HANDOFF_MODE).sdc

foreach clock {core_clk fabric_clk} {
  puts "mean clock arrival of $clock: [format %.1f [mean_clock_arrival $clock]] ps"
}
