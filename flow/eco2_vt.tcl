# Second ECO round, second part: setup by threshold-voltage swaps on the routed wires
# Reads 5_eco2_vt_start.odb (a copy of the routed database that the Makefile's ECO2_FROM
# names) with its extraction (flow/eco2_extract.tcl) and writes the round's 5_route.odb,
# which the flow's final stage takes.
#
# The first round repaired setup on its placement estimate of the nets that it changed,
# read +3.1 ps before its route and -24.6 ps after it on 184 endpoints: the worst path's
# OA21x2 net grew from 16.2 to 22.8 fF and its launch clock leaf from 8.2 to 15.8 fF
# (run record "ECO check of the routed third gating round"). Any repair that moves a cell meets that error again. The kit's LVT,
# RVT and SLVT cells of one function have the same outline and pins (their LEF macros
# differ only in the threshold-voltage layers of OBS), so a swap to the SLVT twin changes
# no wire and is timed here on the extraction of the wires as routed.
#
# A cell is swapped when it drives a net of a path under the setup margin (not a clock
# net) and the hold slack at its output pin is at least hold_guard. Hold paths that the
# swaps take under hold_floor get their swapped cells back.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco2_common.tcl]
load_design 5_eco2_vt_start.odb 5_eco2_vt_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco2_vt_start.spef
}
eco_summary "ECO2 VT start"
eco_report $::env(REPORTS_DIR)/5_eco2_vt_start.rpt "Start of the threshold-voltage step (extracted in a session of its own)"

set setup_margin 10.0
set hold_guard 8.0
set hold_floor [expr {min(2.0, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]

proc eco_sl_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem vt]} {
    return ""
  }
  set master [[ord::get_db] findMaster "${stem}SL"]
  return [expr {$master eq "NULL" ? "" : $master}]
}
# Drivers over the slew limit
# On the first round's result of the repaired RTL one pin stayed over the libraries'
# 320 ps max_transition at SS: the BUFx2 (RVT) that the first round puts between the
# scan_out[6] gate and its port, which drives 45.4 fF over about 200 um of wire (377.3 ps).
# Its SLVT twin gives 255.7 ps on the same extraction, with no wire changed. So the driver
# of every net with a pin over the limit is swapped to its SLVT twin first; a pin still
# over after that is reported, for a repair with a wire change. These swaps are kept when
# hold is restored below.
proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  return $pins
}
set over [eco_slew_violators]
set slew_swapped [dict create]
if {[dict size $over]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set hit 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
      if {[dict exists $over [string map {\\ ""} [$iterm getName]]]} {
        set hit 1
      }
    }
    foreach bterm [$net getBTerms] {
      if {[dict exists $over [string map {\\ ""} [$bterm getName]]]} {
        set hit 1
      }
    }
    if {!$hit || $driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [eco_sl_master $inst]
    if {$master eq ""} {
      puts "ECO2 VT: net [$net getName] over the slew limit, driver [$inst getName] has no SLVT twin"
      continue
    }
    dict set slew_swapped [$inst getName] [list $inst [$inst getMaster]]
    $inst swapMaster $master
    puts "ECO2 VT: net [$net getName] over the slew limit, driver [$inst getName] to [$master getName]"
  }
}
set left [eco_slew_violators]
puts [format "ECO2 VT: %d pins over the slew limit, %d drivers swapped, %d pins over after: %s" \
  [dict size $over] [dict size $slew_swapped] [dict size $left] [dict keys $left]]

# Cells that drive a data net of a path end, with the pin they drive it from
proc eco_path_cells {path_ends} {
  set cells [dict create]
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL"} {
        continue
      }
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      dict set cells [$inst getName] [list $inst $pin]
    }
  }
  return $cells
}

set swapped [dict create]
for {set round 0} {$round < 10} {incr round} {
  set path_ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $setup_margin]
  set candidates {}
  dict for {name cell} [eco_path_cells $path_ends] {
    lassign $cell inst pin
    set master [eco_sl_master $inst]
    if {$master ne "" && ![dict exists $swapped $name]} {
      lappend candidates [list $inst $master [get_property $pin slack_min]]
    }
  }
  set count 0
  set held 0
  foreach candidate $candidates {
    lassign $candidate inst master hold
    if {$hold < $hold_guard} {
      incr held
      continue
    }
    dict set swapped [$inst getName] [list $inst [$inst getMaster]]
    $inst swapMaster $master
    incr count
  }
  puts [format "ECO2 VT: round %d, %d path ends under %.1f ps, %d candidates, %d swapped, %d held by the hold guard, setup %.1f ps" \
    $round [llength $path_ends] $setup_margin [llength $candidates] $count $held [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {$count == 0} {
    break
  }
}

set restored 0
for {set round 0} {$round < 10} {incr round} {
  set path_ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_floor]
  set count 0
  dict for {name cell} [eco_path_cells $path_ends] {
    if {[dict exists $swapped $name]} {
      lassign [dict get $swapped $name] inst master
      $inst swapMaster $master
      dict unset swapped $name
      incr count
    }
  }
  incr restored $count
  puts [format "ECO2 VT: hold round %d, %d path ends under %.1f ps, %d cells restored" $round [llength $path_ends] $hold_floor $count]
  if {$count == 0} {
    break
  }
}

set swaps [open $::env(REPORTS_DIR)/5_eco2_vt_swaps.txt w]
dict for {name cell} [dict merge $slew_swapped $swapped] {
  lassign $cell inst master
  puts $swaps "$name [$master getName] [[$inst getMaster] getName]"
}
close $swaps
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
}
puts [format "ECO2 VT: %d cells swapped to SLVT for setup (%d restored for hold), %d for slew; SLVT %d of %d core cells (%.2f%%)" \
  [dict size $swapped] $restored [dict size $slew_swapped] $slvt $cells [expr {100.0 * $slvt / $cells}]]
eco_summary "ECO2 VT after"
eco_report $::env(REPORTS_DIR)/5_eco2_routed.rpt "After the threshold-voltage swaps (the start's extraction; the swaps change no wire)"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
