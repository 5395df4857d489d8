# Scan chain order after the clock tree
# The chains were stitched by location before the tree, so neighbours in a chain often sit
# on different clock branches, and every such hop is a shift hold path across up to 150 ps
# of skew. Each chain keeps its flops and ends, and is stitched again branch by branch:
# the flops of one leaf clock net follow each other, and the branches follow the chain's
# old course, by the place of each branch's first flop in the old order. A synchroniser's
# two stages stay together.
set block [ord::get_db_block]

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}

set hops_before 0
set hops_after 0
for {set chain 0} {$chain < 16} {incr chain} {
  # the chain as stitched, from its head
  set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$head_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set head_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set flops {}
  set net $head_net
  while {[set flop [scan_load $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set tail_gate [$block findInst "scan_out_gate_$chain"]
  if {$tail_gate eq "NULL" || [[$tail_gate findITerm A] getNet] ne $net} {
    error "scan chain $chain does not end on scan_out_gate_$chain"
  }

  # units: a synchroniser's second stage stays behind its first
  set units {}
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set flop [lindex $flops $i]
    if {[regexp {(^|\.)stage1(\[[0-9]+\])?\$} [$flop getName]]} {
      lappend units [list $flop [lindex $flops [incr i]]]
    } else {
      lappend units [list $flop]
    }
  }

  # branches in the order of their first unit
  set branch_units [dict create]
  set leaf_of [dict create]
  foreach unit $units {
    set leaf [[[[lindex $unit 0] findITerm CLK] getNet] getName]
    dict lappend branch_units $leaf $unit
  }
  set previous_leaf ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$leaf ne $previous_leaf} {
      incr hops_before
    }
    set previous_leaf $leaf
  }
  set ordered {}
  dict for {leaf members} $branch_units {
    foreach unit $members {
      lappend ordered {*}$unit
    }
  }
  if {[llength $ordered] != [llength $flops]} {
    error "scan chain $chain: [llength $ordered] flops after the reorder, [llength $flops] before"
  }

  # stitch again
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set previous $head_net
  foreach flop $ordered {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [$tail_gate findITerm A] disconnect
  [$tail_gate findITerm A] connect $previous
  lassign [[lindex $ordered end] getLocation] x y
  $tail_gate setLocation $x $y
  incr hops_after [dict size $branch_units]
}
puts "Scan chains stitched again by clock branch: $hops_before branch changes along the chains before, $hops_after after"
