# Delay chain trim, after the tree is built and the SDC is read again
# The tree builder balances each branch with a chain of delay buffers in front of it, but
# it overshoots: some branches (the root's own register tree among them) ended up on
# average later than the rest of their domain, so paths from them into the gated units
# lost that difference. Each chain is shortened, one buffer at a time from its end, while
# the mean clock arrival of the registers behind it stays later than the domain's mean
# by more than half a buffer's delay.
set block [ord::get_db_block]

# Registers behind a clock net, through buffers and gates
proc tree_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *DF* $master]} {
        lappend registers [$inst getName]
      } elseif {[string match BUF* $master] || [string match ICG* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $registers
}

proc mean_arrival {registers} {
  set sum 0.0
  foreach name $registers {
    set sum [expr {$sum + [get_property [get_pins "$name/CLK"] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $registers]}]
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

foreach clock {core_clk fabric_clk} {
  set domain [tree_registers [$block findNet $clock]]
  set domain_mean [mean_arrival $domain]

  # the cell at the end of each chain, which starts the branch that the chain delays
  set branches {}
  foreach inst [$block getInsts] {
    if {![string match "delaybuf_*_$clock" [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ![string match delaybuf_* [$load getName]]} {
        lappend branches $load
      }
    }
  }

  set removed 0
  foreach branch $branches {
    set input [lindex [lmap iterm [$branch getITerms] {expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "A" ? $iterm : [continue]}}] 0]
    set output [lindex [lmap iterm [$branch getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set registers [tree_registers [$output getNet]]
    if {[llength $registers] == 0} {
      continue
    }
    set share [expr {double([llength $registers]) / [llength $domain]}]
    # Taking out x ps moves the branch by x and the domain's mean by x times its share.
    set excess [expr {([mean_arrival $registers] - $domain_mean) / (1.0 - $share)}]
    set taken 0.0
    while {1} {
      set chain_net [$input getNet]
      set driver [$chain_net getFirstOutput]
      if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
        break
      }
      set delay_buffer [$driver getInst]
      if {[llength [$chain_net getITerms]] != 2} {
        break
      }
      set step [expr {[pin_arrival $branch [[$input getMTerm] getName]] - [pin_arrival $delay_buffer A]}]
      if {$taken + $step / 2.0 > $excess} {
        break
      }
      set upper_net [[$delay_buffer findITerm A] getNet]
      $input disconnect
      [$delay_buffer findITerm A] disconnect
      odb::dbInst_destroy $delay_buffer
      odb::dbNet_destroy $chain_net
      $input connect $upper_net
      set taken [expr {$taken + $step}]
      set domain_mean [expr {$domain_mean - $step * $share}]
      incr removed
    }
    if {$taken > 0} {
      puts [format "%s: %s (%d registers) %.1f ps earlier" $clock [$branch getName] [llength $registers] $taken]
    }
  }
  estimate_parasitics -placement
  puts [format "%s: %d delay buffers taken out, mean register arrival %.1f ps" $clock $removed [mean_arrival $domain]]
}
