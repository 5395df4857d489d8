# Timing ECO on the routed database
# Run in the flow's environment by `make eco`: the routed database of a variant is copied to
# the results of its _eco variant as 5_eco_start.odb and timed with extracted parasitics at
# both corners. A design that meets setup, hold, slew and capacitance there is kept as
# routed. Otherwise it is repaired, legalised and routed again where cells moved or changed,
# and the result is that variant's 5_route.odb, which the flow's final stage takes as usual.
#
# The second routing is not small. The router keeps no state between sessions, and even in
# the session that routed the design a second detailed_route redoes pin access and works
# through every tile again: on a cropped window of 939 instances, five swapped buffers took
# 384 s to route again against 516 s for the whole window (runs/route_convergence.rst). On
# the block the repair branch therefore costs about as much as the first routing pass.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extracted parasitics
# The kit has one set of extraction rules, which both corners use. The extraction reaches
# the timer only through a SPEF read for each corner, as in the flow's final report.
# Without it the first run of this stage timed the routed third gating round on the
# estimates of the stage before, and read hold at -76.6 ps on 2,348 endpoints and setup at
# +116.6 ps, where the extraction gives -7.9 ps on 14 and -41.6 ps (runs/eco_g3.rst).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_start.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_start.spef
}
puts "Before the ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_count [sta::max_slew_violation_count]
set cap_count [sta::max_capacitance_violation_count]
puts "ECO check: setup $setup_wns, hold $hold_wns, slew violations $slew_count, capacitance violations $cap_count"
if {$setup_wns >= 0 && $hold_wns >= 0 && $slew_count == 0 && $cap_count == 0} {
  puts "ECO: the routed design meets setup, hold, slew and capacitance and is kept as routed"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# Cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Slew and capacitance first. On the global-route database 54 slew violations on long
# nets accounted for 140 ps of the worst setup slack (runs/release.rst).
remove_fillers
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin 5 -verbose

# Only new and resized cells move in legalisation, so that few routed nets are touched.
# Left free, the legaliser moved cells all over the block and touched 3,031 nets, and
# the incremental global route then ended in congestion.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires, and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $routed $name] && [dict get $routed $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# Detailed routing of the touched nets, in steps as in the routing stage
# A plain detailed_route on a routed design runs its first three iterations in the
# incremental mode, each of them as long as a whole first pass on this block. One
# incremental pass routes the nets without wires and finds the markers, and repair
# steps follow. They start on a grid shifted from the incremental pass's: in the block's
# detailed route a repair step on the first pass's own grid took 116 minutes to go from
# 16,539 to 5,980 markers, and the next, shifted by four gcells, took 47 to reach 107.
set steps [list {14 0 8 8 32 8 0.95 3 true}]
foreach costs {{8 32 16} {16 64 32} {32 128 64}} {
  foreach offset {-4 -8 -12 0 -2 -6 -10} {
    lappend steps [list 14 $offset 8 {*}$costs 0.95 0 false]
  }
}
detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
foreach step $steps {
  set step_start [clock seconds]
  drt::step_dr {*}$step
  set violations [detailed_route_num_drvs]
  puts "ECO route: step {$step} left $violations violations in [expr {[clock seconds] - $step_start}] s"
  if {$violations == 0} {
    break
  }
}
drt::step_end
if {$violations != 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_eco_unrouted.odb
  error "ECO: $violations routing violations remain after the last step"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Timing after the ECO
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
puts "After the ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
