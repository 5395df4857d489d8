# After the clock tree: timing from the built tree, then repair at both corners

# Clock port buffers
# The tree builder puts each root buffer at the middle of its tree, about 60 um from the
# clock pin, and the board's driver then reached it with 70 ps of slew at SS on the first
# closure trial. A buffer beside each clock pin takes that wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port {core_clk fabric_clk} {
  set bterm [$block findBTerm $port]
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net $port -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
  set buffer [[lindex [[$block findNet $port] getITerms] 0] getInst]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  puts "Clock port buffer [$buffer getName] beside $port"
}

# Long clock wires
# The builder still left upper and leaf nets of up to 160 um behind one buffer on the
# second closure trial, 145 clock pins over 60 ps at SS. A buffer every 40 um of clock
# wire took that to 13 pins and 70 ps at worst in a trial on its tree.
repair_clock_nets -max_wire_length 40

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
