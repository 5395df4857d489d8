# Constraints of one mode of pondweed_qm at one corner, written out against the routed design
# The port budgets name the register nearest the mean clock arrival at this corner, so the
# written SDC needs no helper.

suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
source constraints/$::env(HANDOFF_MODE).sdc
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_DIR)/pondweed_qm_$::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER).sdc

foreach clock {core_clk fabric_clk} {
  puts "mean clock arrival of $clock: [format %.1f [mean_clock_arrival $clock]] ps"
}
