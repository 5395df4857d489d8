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
# 384 s to route again against 516 s for the whole window (run record "Detailed routing convergence"). On
# the block the repair branch therefore costs about as much as the first routing pass.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Worst setup and hold paths of each corner and the slew and capacitance violators, to a
# report of the stage, so that a reading after the repair or the route can be traced.
proc eco_report_section {file header script} {
  set out [open $file a]
  puts $out "## $header"
  close $out
  sta::redirect_file_append_begin $file
  uplevel 1 $script
  sta::redirect_file_end
}
proc eco_report {file title} {
  set out [open $file w]
  puts $out "# $title"
  close $out
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      eco_report_section $file "$corner $delay" [list report_checks -corner $corner -path_delay $delay \
        -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    }
  }
  eco_report_section $file "slew and capacitance violators" {report_check_types -max_slew -max_capacitance -violators}
}

# Extracted parasitics
# The kit has one set of extraction rules, which both corners use. The extraction reaches
# the timer only through a SPEF read for each corner, as in the flow's final report.
# Without it the first run of this stage timed the routed third gating round on the
# estimates of the stage before, and read hold at -76.6 ps on 2,348 endpoints and setup at
# +116.6 ps, where the extraction gives -7.9 ps on 14 and -41.6 ps (run record "ECO check of the routed third gating round").
# The SPEF comes from flow/eco_extract.tcl, run in a session of its own.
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

# Loads split into groups of at most size by halving along the longer side
proc eco_groups {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
  }
  set sorted {}
  foreach entry [lsort -integer -index $index $keyed] {
    lappend sorted [lindex $entry 0]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [eco_groups [lrange $sorted $half end] $size]]
}

# Cells and connections as routed
# A cell's pins are recorded with their nets, since the setup repair also swaps the pins
# of unchanged cells (11 on the third gating round), and a swapped pin's wire then ends on
# the other net's pin.
proc eco_cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
}
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [eco_cell_state $inst]
}

# The global router's layers and adjustments as in the flow's global route. Without them
# the first repair branch's incremental global route ran on the router's defaults.
source $::env(FASTROUTE_TCL)

# Fill out, and the global router follows every change from here
remove_fillers
global_route -start_incremental

# Wide signal nets over the slew limit
# A net whose far loads miss the limit through the wire's own resistance is not mended by a
# larger driver, and repair_design leaves it: after the first round on the RTL before the
# repairs, sign-off read 24 pins over the 320 ps limit at FF, all loads of one BUFx10 that
# drove 96 inputs over about 20 x 20 um at 22 ps of its own slew. The second round's slew
# step split such nets by location (run record "Second ECO round"), and its route cost
# about as much as this round's, since an incremental detailed route works through every
# tile of the die whatever it routes. The split is therefore made here, on the start SPEF
# before any other edit, so that one route serves both; the second round's slew step then
# finds what is left, if anything. A signal net qualifies with more than 24 loads and a
# load over 90% of the libraries' 320 ps max_transition at any corner, while its driver
# stays under half of it (a net whose driver is slow is a sizing matter for
# repair_design). Each group of at most 24 loads gets a BUFx4f at its centre.
set slew_limit 320.0
set wide_group 24
set wide_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] <= $wide_group} {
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
  if {$driver eq "" || $worst <= 0.9 * $slew_limit} {
    continue
  }
  if {$driver_slew > 0.5 * $slew_limit} {
    puts [format "ECO: net %s reaches %.1f ps with %.1f ps at its driver, left to repair_design" [$net getName] $worst $driver_slew]
    continue
  }
  puts [format "ECO: net %s (%s), %d loads, driver %.1f ps, worst load %.1f ps" \
    [$net getName] [[[$driver getInst] getMaster] getName] [llength $loads] $driver_slew $worst]
  lappend wide_nets [list $net $loads]
}
set wide_buffers 0
foreach candidate $wide_nets {
  lassign $candidate net loads
  foreach group [eco_groups $loads $wide_group] {
    set name "eco_slewbuf_${wide_buffers}"
    incr wide_buffers
    set x 0
    set y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] ok load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set buffer [odb::dbInst_create $block $wide_buffer $name]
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
}
puts "ECO: [llength $wide_nets] wide nets split with $wide_buffers buffers"

# Clock nets over the clock-pin slew limit
# On the routed third gating round two upper nets of the tree missed the 60 ps limit at
# every pin: clknet_0_u_ring.lane_clk, where one BUFx16f drives sixteen BUFx16f over
# about 100 um of wire (93 ps at TT, 98 ps at SS), and the net above the leaves of
# u_cdc.table_clk (up to 75 ps). The wire's resistance sets these slews, so a larger driver
# does not help. Each such net whose loads are all tree cells gets one BUFx8 for every
# group of at most four loads, placed at the group's centre, which puts the same extra
# stage on every branch of the net. A net with register or macro loads is left for the
# clock slew check to report.
set clock_limit 60.0
set clock_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set split_nets 0
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set worst 0.0
  set tree_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend loads $iterm
    set pin [get_pins [$iterm getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set tree_only 0
    }
  }
  if {$worst <= $clock_limit} {
    continue
  }
  if {!$tree_only || [llength $loads] < 2} {
    puts [format "ECO: clock net %s reaches %.1f ps and has register or macro loads, left as built" [$net getName] $worst]
    continue
  }
  set groups [eco_groups $loads 4]
  puts [format "ECO: clock net %s reaches %.1f ps at %d loads, %d groups" [$net getName] $worst [llength $loads] [llength $groups]]
  incr split_nets
  foreach group $groups {
    set name "eco_clkbuf_${clock_buffers}"
    incr clock_buffers
    set x 0
    set y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] ok load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
  }
}
puts "ECO: $split_nets clock nets split with $clock_buffers buffers"

# Delay buffers of the clock tree
# The tree builder makes its delay chains of its root buffer, BUFx16f, each driving one more
# BUFx16f. On the repaired RTL's second ECO round the 296 delay buffers drew 1.23 of the
# 6.95 mW of standard-cell power at partial load and 0.92 of 2.14 mW at idle, since most of
# them sit above the clock gates. A BUFx6f has half the input capacitance. Timed on the same
# extraction with every delay buffer swapped, the registers' late clock arrivals moved by
# -50 to +2 ps, setup went to -4.9 ps and hold to -5.9 ps, which the repair below takes up;
# BUFx4f, BUFx4 and BUFx8 moved arrivals by up to 65, 200 and 98 ps. The swap comes before
# the port registers' arrivals are read.
set delay_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set delay_swaps 0
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]] && [[$inst getMaster] getName] eq "BUFx16f_ASAP7_75t_L"} {
    $inst swapMaster $delay_master
    incr delay_swaps
  }
}
puts "ECO: $delay_swaps clock delay buffers to BUFx6f"

# Registers at the ports near their clock's mean arrival
# Sign-off wants each register at a port within 5% of the period of the mean clock
# arrival of its clock's port registers (55.6 ps for core_clk). On the routed third gating
# round at SS 150 of the 1,730 core_clk port registers missed it, all late: members 9 and
# 10 and 20 of their deq_data output registers at 553 to 562 ps against a mean of 497 ps.
# The tree builder balanced their leaf against deeper branches with a chain of BUFx16f
# delay buffers (delaybuf_165 and delaybuf_166, 22 ps each) that serves only the insert
# gate of the enqueue unit and the gates of members 9 and 10. A delay buffer of the tree
# above late port registers is taken out, and its loads go to its input net, when every
# port register below it stays inside the window after the loss of its delay. The one
# nearest the registers is taken first, and the arrivals are read again after each.
# Read on route_g3 with sign-off's SS extraction (and no repair after it), the step took
# out delaybuf_166, delaybuf_29 and delaybuf_165 and left no port register outside the
# window; setup stayed at -41.6 ps and the worst hold at SS went from 11.8 to 9.2 ps.
# The ports that sign-off leaves out of the window are left out here too: the resets,
# which reach their synchronisers and asynchronous pins, test_mode and scan_en, which are
# static in function, and the scan ports, which are used only in shift.
proc eco_port_registers {block} {
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [regexp {^(core_clk|fabric_clk|core_rst_n|fabric_rst_n|test_mode|scan_en|scan_in|scan_out)} $name]} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set seen [dict create]
    set todo [list $net]
    while {[llength $todo]} {
      set todo [lassign $todo net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
          if {![regexp {^ICG} [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
            dict set registers [$inst getName] $inst
          }
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next ne "NULL" && [$next getSigType] ni {POWER GROUND}
              && ($input ? [$other isOutputSignal] : [$other isInputSignal])} {
            lappend todo $next
          }
        }
      }
    }
  }
  return [dict values $registers]
}
# The clock path of a clock pin, from the pin up to the port: the cells that drive it.
proc eco_clock_path {iterm} {
  set path {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $path]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [list [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}] $path]
    }
    set inst [$driver getInst]
    lappend path $inst
    set iterm ""
    foreach name {A CLK} {
      set pin [$inst findITerm $name]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set iterm $pin
        break
      }
    }
    if {$iterm eq ""} {
      return [list "" $path]
    }
  }
}
# The step reads the late arrival of the slow corner with its derate, where sign-off
# takes the mean of the early and the late arrival at each corner. With both corners
# loaded the timer gives only the latest and the earliest over all of them, and the
# earliest is the fast corner's. On route_g3 at SS the late arrival spreads about 7%
# wider than sign-off's (604.0 against 562.5 ps at member 10's latest register, mean
# about 530 against 497 ps), so the step aims 15 ps inside the window.
proc eco_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}
set skew_clock core_clk
set skew_window [expr {0.05 * [get_property [get_clocks $skew_clock] period]}]
set skew_aim [expr {$skew_window - 15.0}]
set skew_registers {}
set skew_paths [dict create]
foreach inst [eco_port_registers $block] {
  lassign [eco_clock_path [$inst findITerm CLK]] root path
  if {$root eq $skew_clock} {
    lappend skew_registers $inst
    dict set skew_paths [$inst getName] $path
  }
}
proc eco_skew_state {} {
  global skew_registers
  set arrivals [dict create]
  set sum 0.0
  foreach inst $skew_registers {
    set arrival [eco_arrival $inst CLK]
    dict set arrivals [$inst getName] $arrival
    set sum [expr {$sum + $arrival}]
  }
  return [list [expr {$sum / [llength $skew_registers]}] $arrivals]
}
lassign [eco_skew_state] mean arrivals
set late 0
dict for {name arrival} $arrivals {
  if {abs($arrival - $mean) > $skew_window} {
    incr late
  }
}
puts [format "ECO: %d %s port registers, mean arrival %.1f ps, %d outside %.1f ps" [llength $skew_registers] $skew_clock $mean $late $skew_window]
set bypassed 0
for {set round 0} {$round < 12} {incr round} {
  lassign [eco_skew_state] mean arrivals
  set worst ""
  dict for {name arrival} $arrivals {
    if {$arrival > $mean + $skew_aim && ($worst eq "" || $arrival > [dict get $arrivals $worst])} {
      set worst $name
    }
  }
  if {$worst eq ""} {
    break
  }
  set chosen ""
  foreach cell [dict get $skew_paths $worst] {
    if {![string match delaybuf_* [$cell getName]] || [$cell getMaster] eq "NULL"} {
      continue
    }
    set gain [expr {[eco_arrival $cell Y] - [eco_arrival $cell A]}]
    set low 1e9
    dict for {name path} $skew_paths {
      if {[lsearch -exact $path $cell] >= 0} {
        set low [expr {min($low, [dict get $arrivals $name] - $gain)}]
      }
    }
    if {$low >= $mean - $skew_aim} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq ""} {
    puts [format "ECO: %s at %.1f ps has no delay buffer that can go" $worst [dict get $arrivals $worst]]
    break
  }
  set input [[$chosen findITerm A] getNet]
  set output [[$chosen findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  puts [format "ECO: %s taken out above %s (%.1f ps), %d loads to %s" [$chosen getName] $worst \
    [dict get $arrivals $worst] [llength $loads] [$input getName]]
  set chosen_name [$chosen getName]
  [$chosen findITerm A] disconnect
  [$chosen findITerm Y] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $chosen
  odb::dbNet_destroy $output
  dict for {name path} $skew_paths {
    set at [lsearch -exact $path $chosen]
    if {$at >= 0} {
      dict set skew_paths $name [lreplace $path $at $at]
    }
  }
  incr bypassed
}
lassign [eco_skew_state] mean arrivals
set late 0
set spread_low 1e9
set spread_high -1e9
dict for {name arrival} $arrivals {
  if {abs($arrival - $mean) > $skew_window} {
    incr late
  }
  set spread_low [expr {min($spread_low, $arrival)}]
  set spread_high [expr {max($spread_high, $arrival)}]
}
puts [format "ECO: %d delay buffers taken out; mean arrival %.1f ps, %.1f to %.1f ps, %d outside %.1f ps" \
  $bypassed $mean $spread_low $spread_high $late $skew_window]

# Ports that meet logic without a buffer
# The scan stitching gates each scan_out with test_mode by an AND2 after the flow has
# buffered its ports, and the hold repair left scan_in[8] straight on a flop's SI pin.
# Sign-off's electrical check wants a buffer between every port and its logic, so each
# such port gets a BUFx2 at its pin.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  # An input's buffer goes at its pin and drives the wire into the core. An output's goes
  # at the cell that drives the port and takes over its wire: placed at the pin, the BUFx2
  # of scan_out[12] left its AND2 driving the whole wire, at 974 ps of slew.
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set at_x [$pin_box xCenter]
  set at_y [$pin_box yCenter]
  if {[$bterm getIoType] eq "OUTPUT"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] at_x at_y
      }
    }
  }
  set x [expr {min(max($at_x, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max($at_y, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  set name "eco_portbuf_${port_buffers}"
  incr port_buffers
  set buffer [odb::dbInst_create $block $port_buffer $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "${name}_net"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  puts "ECO: port [$bterm getName] buffered by $name"
}
puts "ECO: $port_buffers ports buffered"

# Slew and capacitance first. On the global-route database 54 slew violations on long
# nets accounted for 140 ps of the worst setup slack (run record "Release run").
# The cells that every stage of the flow bars are barred here too. Without them the fourth
# route's repair buffered long scan and control wires with HB1xp67 delay cells (wire26859
# to wire26869, 220 ps and 343 ps of slew each), which gave its worst path, -225.2 ps from
# scan_lockup_7_15 to an SI pin of bank 1's queue arbiter, before routing.
set_dont_use $::env(DONT_USE_CELLS)
# The resizer times a net that it changes or creates on its own estimate. With no estimate
# made in the session it falls back to the Liberty wire-load models (EST-0027). The fourth
# route's repair ran so: it found 13 slew violations where the extraction shows 109, and
# read +3.1 ps of setup after it. Its repaired database, read with a placement estimate
# under the start SPEF, gives -225.2 ps before routing, and the route read -222.6 ps.
# A placement estimate is therefore made here, after the edits above (an estimate made
# before them leaves their nets pending, and repair_design then stops with EST-0104), and
# the SPEF is read over it again, so that every net it holds keeps its extraction and the
# new ones have an estimate. On the unrepaired database this reading gives the SPEF's
# -41.6 ps exactly.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_start.spef
}
repair_design -verbose
# Setup is repaired by sizing, threshold-voltage swaps and pin swaps only. With the
# placement estimate the resizer also buffered, and one of those moves stopped the stage
# inside the incremental global route (GRT-0703, no segment at a pin position) after 8
# inserted buffers; with the wire-load view of the run before it had used no such move.
repair_timing -setup -setup_margin 3 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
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
# A cell that is new, resized, moved or reconnected touches the nets on its pins now and
# the nets it had as routed; a removed cell touches the nets it had.
set touched [dict create]
proc eco_touch {name} {
  upvar touched touched
  set net [[ord::get_db_block] findNet $name]
  if {$name ne "" && $net ne "NULL" && ![$net isSpecial]} {
    dict set touched $name $net
  }
}
# A cell that kept its master, place and orientation and only had pins reconnected (the
# loads of a split net, or a pin swap) keeps the wires of its other pins where they end,
# so only the old and the new net of each such pin are touched. The second round's slew
# step on the RTL before the repairs routed 23 nets by this rule, where the rule for every
# net of a reconnected cell listed 912 for 354 reconnected loads, among them the clock
# leaf nets of flops among the loads.
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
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
    set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
    if {$old_net ne $net} {
      eco_touch $old_net
      eco_touch $net
    }
  }
}
dict for {name state} $routed {
  if {![dict exists $present $name]} {
    foreach {pin net} [lindex $state end] {
      eco_touch $net
    }
  }
}
set own_nets [dict size $touched]

# Neighbours of changed cells are not routed again. The second ECO route of route_g3
# stopped with DRT-1231 at the SE pin of engine_eval_marker[37], an unchanged cell, and the
# third and fourth routed the nets of every cell within 1 um of a changed cell as well.
# That rule took the nets to route again from 1,146 to 4,750 and the markers after the
# incremental pass from 1,312 to 5,106, and both routes stopped at the same pin all the
# same (run record "ECO check of the routed third gating round"). The repair steps below go on past such a stop.
puts "ECO: $own_nets nets on changed cells"

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental
# Checkpoint for diagnosis and restart: repaired, legalised, touched wires removed
orfs_write_db $::env(RESULTS_DIR)/5_eco_repaired.odb
set touched_file [open $::env(RESULTS_DIR)/5_eco_touched.txt w]
foreach {name net} $touched {
  puts $touched_file "$name [llength [$net getITerms]]"
}
close $touched_file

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
# The repaired design's worst paths and electrical violations as the repair sees them
eco_report $::env(REPORTS_DIR)/5_eco_repaired.rpt "Repaired, before routing (start SPEF, placement estimate on changed nets)"

set_thread_count $::env(NUM_CORES)
detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
# A repair step can stop on DRT-1231 at a pin of an unchanged cell whose access points lie
# outside the route box of the tile that rips its net up. Three ECO routes of route_g3
# stopped so in their first repair step (offset -4), at the SE pin of
# engine_eval_marker[37], whose cell, neighbours and nets the ECO had not changed, and a
# pin access run on the repaired database gives that pin its preferred access point. The
# tiles of the next step lie on another grid, so a step that stops on DRT-1231 is logged
# and the next step goes on from the routing as the stopped one left it: in the fourth
# route the next step took 3,721 markers to 46 and the one after to none. A fourth such
# stop, or any other error, ends the stage.
set stopped_steps 0
set violations -1
foreach step $steps {
  set step_start [clock seconds]
  if {[catch {drt::step_dr {*}$step} message]} {
    if {![string match "*1231*" $message] || [incr stopped_steps] > 3} {
      error "ECO: step {$step} stopped: $message"
    }
    puts "ECO route: step {$step} stopped after [expr {[clock seconds] - $step_start}] s: $message"
    continue
  }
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
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log]
if {$antenna_nets != 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_eco_antenna.odb
  error "ECO: check_antennas reports $antenna_nets nets"
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Timing after the ECO, extracted after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
puts "After the ECO:"
eco_report $::env(REPORTS_DIR)/5_eco_routed.rpt "Routed (extracted in the routing session)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "ECO after: slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
