# Second ECO round, first part: wide nets over the slew limit split by location
# Run by `make eco2` on the first round's routed result, copied in as 5_eco_start.odb and
# extracted in a session of its own (flow/eco2_extract.tcl). Writes 5_eco2_slew.odb.
#
# After the first round's route, sign-off read 24 pins over the 320 ps slew limit at FF,
# all loads of net18897: a BUFx10 (place18898) that drives 96 AND2 and AOI21 inputs of the
# relink controller's entry multiplexer over about 20 x 20 um. The driver's own slew is
# 22 ps; the far loads see up to 331 ps through the wire, and slew at the near loads is
# 60 ps. A larger driver does not help a slew that the wire's resistance sets, so such a
# net gets one buffer for every group of at most 24 loads, placed at the group's centre,
# and the driver drives the group buffers. Every load then gains the same stage.
# The first round now makes the same split on its own start, in its own route; this step
# takes what the first round's route left over the limit, and keeps a design with no such
# net as routed, without a route of its own.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco2_common.tcl]
load_design 5_eco_start.odb 5_eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco2_start.spef
}
eco_summary "ECO2 start"
eco_report $::env(REPORTS_DIR)/5_eco2_start.rpt "First round's result (extracted in a session of its own)"

# A signal net qualifies with more than 24 loads and a load over 90% of the libraries'
# 320 ps max_transition at any corner, while its driver stays under half of it.
set slew_limit 320.0
set group_size 24
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] <= $group_size} {
    continue
  }
  set loads {}
  set driver ""
  set worst 0.0
  foreach iterm $iterms {
    set pin [get_pins [$iterm getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      set driver_slew $slew
      continue
    }
    lappend loads $iterm
    set worst [expr {max($worst, $slew)}]
  }
  if {$driver eq "" || [llength [$net getBTerms]] || $worst <= 0.9 * $slew_limit} {
    continue
  }
  if {$driver_slew > 0.5 * $slew_limit} {
    puts [format "ECO2: net %s reaches %.1f ps with %.1f ps at its driver, left as built" [$net getName] $worst $driver_slew]
    continue
  }
  set setup 1e9
  foreach iterm $loads {
    set setup [expr {min($setup, [get_property [get_pins [$iterm getName]] slack_max])}]
  }
  puts [format "ECO2: net %s (%s), %d loads, driver %.1f ps, worst load %.1f ps, worst setup slack at its loads %.1f ps" \
    [$net getName] [[[$driver getInst] getMaster] getName] [llength $loads] $driver_slew $worst $setup]
  lappend candidates [list $net $loads]
}
if {[llength $candidates] == 0} {
  puts "ECO2: no net to split; the design is kept as routed"
  orfs_write_db $::env(RESULTS_DIR)/5_eco2_slew.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_eco2_slew.sdc
  exit
}

set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [eco_cell_state $inst]
}
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

set group_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set buffers 0
foreach candidate $candidates {
  lassign $candidate net loads
  set groups [eco_groups $loads $group_size]
  foreach group $groups {
    set name "eco2_slewbuf_${buffers}"
    incr buffers
    set x 0
    set y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] ok load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set buffer [odb::dbInst_create $block $group_buffer $name]
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
  }
  puts "ECO2: net [$net getName] split into [llength $groups] groups"
}
puts "ECO2: [llength $candidates] nets split with $buffers buffers"

# Only the new buffers move in legalisation.
set unchanged {}
foreach inst [$block getInsts] {
  if {[dict exists $routed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Nets to route again: every net of a new or moved cell, and for a cell that only had a
# pin reconnected, the old and the new net of that pin. The first round touched every net
# of a reconnected cell; here that took 912 nets for 354 reconnected loads, where their
# other pins' wires still end where they did.
set touched [dict create]
proc eco_touch {name} {
  upvar touched touched
  set net [[ord::get_db_block] findNet $name]
  if {$name ne "" && $net ne "NULL" && ![$net isSpecial]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [eco_cell_state $inst]
  if {![dict exists $routed $name]} {
    foreach {pin net} [lindex $now end] {
      eco_touch $net
    }
    continue
  }
  set was [dict get $routed $name]
  if {$was eq $now} {
    continue
  }
  if {[lrange $was 0 end-1] ne [lrange $now 0 end-1]} {
    foreach {pin net} [concat [lindex $was end] [lindex $now end]] {
      eco_touch $net
    }
    continue
  }
  set old_pins [lindex $was end]
  foreach {pin net} [lindex $now end] {
    set old_net [dict get $old_pins $pin]
    if {$old_net ne $net} {
      eco_touch $old_net
      eco_touch $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO2: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco2_start.spef
}
eco_summary "ECO2 split, before routing (start SPEF, placement estimate on changed nets)"

# Detailed routing of the touched nets in steps, as in the first round: an incremental
# pass, then repair steps on shifted grids. A step that stops on DRT-1231 is logged and the
# next step goes on; a fourth such stop, or any other error, ends the stage.
set steps [list {14 0 8 8 32 8 0.95 3 true}]
foreach costs {{8 32 16} {16 64 32} {32 128 64}} {
  foreach offset {-4 -8 -12 0 -2 -6 -10} {
    lappend steps [list 14 $offset 8 {*}$costs 0.95 0 false]
  }
}
set_thread_count $::env(NUM_CORES)
detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/5_eco2_drc.rpt -verbose 1
set stopped_steps 0
set violations -1
foreach step $steps {
  set step_start [clock seconds]
  if {[catch {drt::step_dr {*}$step} message]} {
    if {![string match "*1231*" $message] || [incr stopped_steps] > 3} {
      error "ECO2: step {$step} stopped: $message"
    }
    puts "ECO2 route: step {$step} stopped after [expr {[clock seconds] - $step_start}] s: $message"
    continue
  }
  set violations [detailed_route_num_drvs]
  puts "ECO2 route: step {$step} left $violations violations in [expr {[clock seconds] - $step_start}] s"
  if {$violations == 0} {
    break
  }
}
drt::step_end
if {$violations != 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_eco2_unrouted.odb
  error "ECO2: $violations routing violations remain after the last step"
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_eco2_antennas.log]
if {$antenna_nets != 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_eco2_antenna.odb
  error "ECO2: check_antennas reports $antenna_nets nets"
}
if {![design_is_routed]} {
  error "ECO2: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
# Written before any extraction in this session, which would rewrite the wires it reads
orfs_write_db $::env(RESULTS_DIR)/5_eco2_slew.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco2_slew.sdc
