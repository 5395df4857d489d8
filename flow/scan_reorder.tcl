# Scan chain order after the clock tree
# The chains were stitched by location before the tree, so neighbours in a chain often sit
# on different clock branches, and every such hop is a shift hold path across up to 150 ps
# of skew. Each chain keeps its flops and ends, and is stitched again branch by branch:
# the flops of one leaf clock net follow each other, and the branches follow the chain's
# old course, by the place of each branch's first flop in the old order. A synchroniser's
# two stages stay together.
set block [ord::get_db_block]

# The next chain pin behind a net, through any buffers that placement put on the way:
# a scan input, or the A pin of the chain's output gate.
proc chain_next {net tail_gate} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" || ($inst eq $tail_gate && [[$iterm getMTerm] getName] eq "A")} {
        return $iterm
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set hops_before 0
set dropped_buffers 0
set hops_after 0
for {set chain 0} {$chain < 16} {incr chain} {
  # the chain as stitched, from its head
  set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$head_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set head_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set tail_gate [$block findInst "scan_out_gate_$chain"]
  if {$tail_gate eq "NULL"} {
    error "scan chain $chain has no scan_out_gate_$chain"
  }
  set flops {}
  set net $head_net
  while {1} {
    set iterm [chain_next $net $tail_gate]
    if {$iterm eq ""} {
      error "scan chain $chain is broken after [llength $flops] flops"
    }
    if {[$iterm getInst] eq $tail_gate} {
      break
    }
    lappend flops [$iterm getInst]
    set net [[[$iterm getInst] findITerm QN] getNet]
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

  # stitch again, straight from each QN, and drop buffers left without a load
  set old_nets {}
  foreach flop $flops {
    lappend old_nets [[$flop findITerm SI] getNet]
    [$flop findITerm SI] disconnect
  }
  lappend old_nets [[$tail_gate findITerm A] getNet]
  [$tail_gate findITerm A] disconnect
  set previous $head_net
  foreach flop $ordered {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [$tail_gate findITerm A] connect $previous
  foreach net $old_nets {
    while {$net ne "NULL" && [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set buffer [$driver getInst]
      set upper [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr dropped_buffers
      set net $upper
    }
  }
  lassign [[lindex $ordered end] getLocation] x y
  $tail_gate setLocation $x $y
  incr hops_after [dict size $branch_units]
}
puts "Scan chains stitched again by clock branch: $hops_before branch changes along the chains before, $hops_after after, $dropped_buffers chain buffers dropped"
