# Procedures of the second ECO round (flow/eco2_slew.tcl and flow/eco2_vt.tcl)
# The report, cell-state and grouping procedures are those of the first round
# (flow/eco.tcl).

# Worst setup and hold paths of each corner and the slew and capacitance violators, to a
# report of the stage.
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

# One line of figures, the same in both scripts
proc eco_summary {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "%s: setup %.1f ps, hold %.1f ps, slew violations %d, capacitance violations %d" $label \
    $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_tns -digits 1
}

# A cell's master, place and the nets on its pins
proc eco_cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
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
