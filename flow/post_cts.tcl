# After the clock tree: timing from the built tree, then repair at both corners

set ::clock_tree_built 1
source $::env(PQ_SDC)

# Trunk rule
# Every clock net that drives another clock buffer, inverter or clock gate is part of the trunk.
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match "BUF*" $master] || [string match "ICG*" $master] || [string match "CKINV*" $master] || [string match "INV*" $master]} {
      $net setNonDefaultRule $trunk_rule
      incr trunk_nets
      break
    }
  }
}
puts "Clock trunk rule on $trunk_nets nets"

source flow/scan_reorder.tcl
estimate_parasitics -placement
source flow/delay_trim.tcl
repair_timing_helper
detailed_placement
check_placement -verbose

# Supplies of the tree's and the repair's new cells
global_connect
