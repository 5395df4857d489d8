# Scan chain order after the clock tree
# The chains were stitched by clock gate before the tree, with a lockup latch wherever a
# chain passes from one gate's group to the next. The tree then splits each group into
# leaf nets, and neighbours in a chain often sit on different leaves. Each stretch between
# two latches is stitched again leaf by leaf: the flops of one leaf net follow each other,
# and the leaves follow the stretch's old course, by the place of each leaf's first flop in
# the old order. The latches stay where they are, so no stretch gains a flop of another
# gate. A synchroniser's two stages stay together.
set block [ord::get_db_block]

# The next chain pin behind a net, through any buffers that placement put on the way:
# a scan input, a lockup latch's D, or the A pin of the chain's output gate.
proc chain_next {net tail_gate} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($inst eq $tail_gate && $pin eq "A")} {
        return $iterm
      }
      if {$pin eq "D" && [string match DLL* [[$inst getMaster] getName]]} {
        return $iterm
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# The clock gate behind a clock net, through the tree's buffers and inverters
proc clock_gate {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    } elseif {[regexp {^(BUF|HB|CKINVDC|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set leaf_changes_before 0
set leaf_changes_after 0
set gate_changes 0
set unlatched {}
set latch_total 0
set dropped_buffers 0
for {set chain 0} {$chain < 16} {incr chain} {
  # the chain as stitched, from its head, cut into stretches at the latches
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
  set stretches {}
  set latches {}
  set flops {}
  set net $head_net
  while {1} {
    set iterm [chain_next $net $tail_gate]
    if {$iterm eq ""} {
      error "scan chain $chain is broken after [llength $flops] flops"
    }
    set inst [$iterm getInst]
    if {$inst eq $tail_gate} {
      break
    }
    if {[[$iterm getMTerm] getName] eq "D"} {
      if {![llength $flops]} {
        error "scan chain $chain has lockup latch [$inst getName] with no flop ahead of it"
      }
      lappend stretches $flops
      lappend latches $inst
      set flops {}
      set net [[$inst findITerm Q] getNet]
      continue
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {![llength $flops]} {
    error "scan chain $chain ends on a lockup latch"
  }
  lappend stretches $flops
  incr latch_total [llength $latches]

  # branch changes as stitched
  set previous_leaf ""
  set previous_gate ""
  foreach flops $stretches {
    set stretch_gate ""
    foreach flop $flops {
      set clock [[$flop findITerm CLK] getNet]
      if {$previous_leaf ne "" && [$clock getName] ne $previous_leaf} {
        incr leaf_changes_before
      }
      set gate [clock_gate $clock]
      if {$previous_gate ne "" && $gate ne $previous_gate} {
        incr gate_changes
      }
      if {$stretch_gate ne "" && $gate ne $stretch_gate} {
        lappend unlatched "[$flop getName] ($stretch_gate to '$gate')"
      }
      set previous_leaf [$clock getName]
      set previous_gate $gate
      set stretch_gate $gate
    }
  }

  # new order of each stretch
  # The leaf that clocks the latch after a stretch goes last, so that the latch and its
  # launching flop share one clock net.
  set ordered {}
  for {set s 0} {$s < [llength $stretches]} {incr s} {
    set flops [lindex $stretches $s]
    set units {}
    for {set i 0} {$i < [llength $flops]} {incr i} {
      set flop [lindex $flops $i]
      if {[regexp {(^|\.)stage1(\[[0-9]+\])?\$} [$flop getName]]} {
        lappend units [list $flop [lindex $flops [incr i]]]
      } else {
        lappend units [list $flop]
      }
    }
    set branch_units [dict create]
    foreach unit $units {
      set leaf [[[[lindex $unit 0] findITerm CLK] getNet] getName]
      dict lappend branch_units $leaf $unit
    }
    if {$s < [llength $latches]} {
      set latch_leaf [[[[lindex $latches $s] findITerm CLK] getNet] getName]
      if {[dict exists $branch_units $latch_leaf]} {
        set last_units [dict get $branch_units $latch_leaf]
        dict unset branch_units $latch_leaf
        dict set branch_units $latch_leaf $last_units
      }
    }
    set stretch {}
    dict for {leaf members} $branch_units {
      foreach unit $members {
        lappend stretch {*}$unit
      }
    }
    if {[llength $stretch] != [llength $flops]} {
      error "scan chain $chain: [llength $stretch] flops in a stretch after the reorder, [llength $flops] before"
    }
    lappend ordered $stretch
    incr leaf_changes_after [expr {[dict size $branch_units] - 1}]
  }
  incr leaf_changes_after [llength $latches]

  # stitch again, straight from each QN and latch Q, and drop buffers left without a load
  set old_nets {}
  foreach flop [concat {*}$stretches] {
    lappend old_nets [[$flop findITerm SI] getNet]
    [$flop findITerm SI] disconnect
  }
  foreach latch $latches {
    lappend old_nets [[$latch findITerm D] getNet]
    [$latch findITerm D] disconnect
  }
  lappend old_nets [[$tail_gate findITerm A] getNet]
  [$tail_gate findITerm A] disconnect
  set previous $head_net
  for {set s 0} {$s < [llength $ordered]} {incr s} {
    foreach flop [lindex $ordered $s] {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    if {$s < [llength $latches]} {
      set latch [lindex $latches $s]
      [$latch findITerm D] connect $previous
      set previous [[$latch findITerm Q] getNet]
    }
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
  lassign [[lindex $ordered end end] getLocation] x y
  $tail_gate setLocation $x $y
}
puts "Scan chains stitched again by clock leaf: $gate_changes clock gate changes along the chains, $latch_total lockup latches, $leaf_changes_before leaf changes before, $leaf_changes_after after, $dropped_buffers chain buffers dropped"
if {[llength $unlatched]} {
  utl::warn FLW 910 "[llength $unlatched] scan hops change clock gate without a lockup latch: [lrange $unlatched 0 9]"
}
