# Detailed routing in steps
# Run by `make route` in place of the flow's own detailed routing stage. The router's
# default schedule rips up and reroutes every net three times before it repairs, and
# on this block each of those passes costs about as much as the first, because a
# router tile spends most of its time building its costs from the cells and the grid,
# whatever it routes (run record "Detailed routing convergence"). Here the first pass routes every net
# with the repair iterations' own effort, and every later step only repairs around the
# markers that are left.
#
# A stage ends after the step that leaves no marker, or once the next step would run
# past ROUTE_BUDGET_MIN minutes. In the second case the routing so far is written as
# 5_2_route_partial.odb and the stage fails, and the next `make route` starts from that
# database. The router keeps no markers between sessions, so a resumed stage first
# rebuilds them with one pass that routes only the nets that have no wires yet, which
# costs about as much as the first pass.
source $::env(SCRIPTS_DIR)/load.tcl
set partial $::env(RESULTS_DIR)/5_2_route_partial.odb
set resume [file exists $partial]
if {$resume} {
  load_design 5_2_route_partial.odb 5_1_grt.sdc
} else {
  load_design 5_1_grt.odb 5_1_grt.sdc
  if {![grt::have_routes]} {
    error "route: the database has no global route"
  }
}
source_step_tcl PRE DETAIL_ROUTE
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

# Schedule
# Arguments of drt::step_dr: tile size in gcells, tile offset, maze iterations per
# net, DRC cost, marker cost, fixed-shape cost, marker decay, rip-up mode (0 only
# around markers, 1 every net, 3 only nets without wires) and whether guides bind.
# The first pass takes tiles of 14 gcells: on a cropped window of 8,929 instances it
# left 660 violations for 1.6 CPU hours, against 1,873 for 1.5 with the schedule's
# tiles of 7 and 1,220 for 2.1 with tiles of 7 and the same effort. The repair steps
# take tiles of 14 as well: after that first pass, window A reached zero in three repair
# steps, 4.0 CPU hours in all, against 6.8 for tiles of 7 throughout.
if {$resume} {
  set steps [list {14 0 8 8 32 8 0.95 3 true}]
} else {
  set steps [list {14 0 8 8 32 8 0.95 1 true}]
}
foreach costs {{8 32 16} {16 64 32} {32 128 64}} {
  foreach offset {0 -4 -8 -12 -2 -6 -10} {
    lappend steps [list 14 $offset 8 {*}$costs 0.95 0 false]
  }
}

set budget [expr {60.0 * $::env(ROUTE_BUDGET_MIN)}]
set start [clock seconds]
detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
puts "route: set-up took [expr {[clock seconds] - $start}] s"

set last_step 0
set violations -1
foreach step $steps {
  set elapsed [expr {[clock seconds] - $start}]
  if {$violations >= 0 && $elapsed + $last_step > $budget} {
    puts "route: stopping with $violations violations after [expr {$elapsed / 60}] min, the next step would pass the budget of $::env(ROUTE_BUDGET_MIN) min"
    break
  }
  set step_start [clock seconds]
  drt::step_dr {*}$step
  set last_step [expr {[clock seconds] - $step_start}]
  set violations [detailed_route_num_drvs]
  puts "route: step {$step} left $violations violations in $last_step s"
  if {$violations == 0} {
    break
  }
}
drt::step_end

if {$violations != 0} {
  orfs_write_db $partial
  error "route: $violations violations remain, written to 5_2_route_partial.odb, run make route again to go on"
}

# Antennas
# The kit's rules carry no antenna values, so a violation here means a rule was read
# that this flow does not expect: the stage stops rather than repair and route again.
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log]
if {$antenna_nets != 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_antenna.odb
  error "route: check_antennas reports $antenna_nets nets"
}
if {![design_is_routed]} {
  error "route: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
file delete $partial
