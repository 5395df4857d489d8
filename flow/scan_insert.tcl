# Scan insertion by odb: flop swap after the floorplan, chain stitching after global placement
# The flow sources this file twice. While plain flip-flops remain it swaps them, and once
# they are all scan flops it stitches the chains by location.

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(REPORTS_DIR)
set primary_vt [string map {LVT L RVT R SLVT SL} [lindex $::env(VT_LIST) 0]]

# Scan enable
# Every scan flop and every clock gate takes its test enable from the net of the scan_en
# port (or from its port buffer, once the placer has added one).
set scan_enable_net [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[string match BUF* [$master getName]] && [$iterm isInputSignal]} {
    set scan_enable_net [[[$iterm getInst] findITerm Y] getNet]
  }
}

set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

if {[llength $plain_flops]} {

  # Flop swap
  # DFFHQNxN becomes SDFHxN of the same Vt: same clock, data and inverted output, plus
  # SE on scan_en. SI stays open until the chains are stitched.
  foreach inst $plain_flops {
    set name [$inst getName]
    regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable_net
  }

  # Clock gate test enables
  # Synthesis tied the SE pin of its own clock gates low. Those move to scan_en, so that
  # shift clocks every flop.
  set moved_gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq $scan_enable_net} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 901 "clock gate [$inst getName] has SE on [$net getName], neither scan_en nor a tie"
    }
    $test_pin disconnect
    $test_pin connect $scan_enable_net
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
    incr moved_gates
  }

  # Non-scan flops
  # Only the reset synchronisers' asynchronous-reset flops may stay without scan.
  set report [open $report_dir/scan_swap.txt w]
  puts $report "scan flops: [llength $plain_flops]"
  puts $report "clock gates moved to scan_en: $moved_gates"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match SDFH* [$master getName]]} continue
    if {[string match ICG* [$master getName]] || [$master isBlock]} continue
    puts $report "non-scan: [$inst getName] [$master getName]"
    if {![string match DFFASRHQN* [$master getName]]} {
      close $report
      utl::error FLW 902 "[$inst getName] ([$master getName]) has no scan version"
    }
  }
  close $report
  puts "Scan swap: [llength $plain_flops] flops, $moved_gates clock gates"

} else {

  # Clock domain of a flop
  # Follow the clock net back through clock gates and buffers to its input port.
  proc clock_port {net} {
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
        set net [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB|CKINVDC|INV)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        return ""
      }
    }
    return ""
  }

  # Clock gate of a flop
  # The nearest clock gate behind the clock net, through buffers. Registers on the
  # free clock answer with their clock port, so they form one group per domain.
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

  # Loads of a flop output
  # The flops and other cells that a net reaches through buffers and inverters.
  proc output_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend queue [[$inst findITerm Y] getNet]
        } else {
          lappend found $inst
        }
      }
    }
    return $found
  }

  # Chain units
  # A synchroniser's first stage (a register named stage1) is followed by the flop that it
  # feeds, its own second stage. It then drives that stage and nothing else, and no chain
  # ends on it.
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set second_stages {}
  set units {}
  foreach inst $flops {
    if {![regexp {(^|\.)stage1(\[[0-9]+\])?\$} [$inst getName]]} continue
    set loads [output_loads [[$inst findITerm QN] getNet]]
    if {[llength $loads] != 1 || ![string match SDFH* [[[lindex $loads 0] getMaster] getName]]} {
      utl::warn FLW 903 "[$inst getName] is named as a synchroniser stage but does not feed exactly one flop"
      continue
    }
    lappend units [list $inst [lindex $loads 0]]
    lappend second_stages [lindex $loads 0]
  }
  set first_stages [lmap unit $units {lindex $unit 0}]
  foreach inst $flops {
    if {$inst in $first_stages || $inst in $second_stages} continue
    lappend units [list $inst]
  }

  # Clock gate groups
  # Units are grouped by domain and by the clock gate of their first flop. A synchroniser
  # whose stages hang under two gates stops the flow, because no lockup latch may follow
  # its first stage.
  set domain_groups [dict create core_clk {} fabric_clk {}]
  foreach unit $units {
    set head_clock [[[lindex $unit 0] findITerm CLK] getNet]
    set domain [clock_port $head_clock]
    if {![dict exists $domain_groups $domain]} {
      utl::error FLW 904 "[[lindex $unit 0] getName] is clocked from '$domain', not from core_clk or fabric_clk"
    }
    set gate [clock_gate $head_clock]
    set tail_clock [[[lindex $unit end] findITerm CLK] getNet]
    if {[clock_port $tail_clock] ne $domain} {
      utl::error FLW 905 "synchroniser [[lindex $unit 0] getName] has its stages in two clock domains"
    }
    if {[clock_gate $tail_clock] ne $gate} {
      utl::error FLW 909 "synchroniser [[lindex $unit 0] getName] has its stages under two clock gates"
    }
    lassign [[lindex $unit end] getLocation] x y
    set groups [dict get $domain_groups $domain]
    dict lappend groups $gate [list $x $y $unit]
    dict set domain_groups $domain $groups
  }

  # Chain split
  # Chains 0 to 12 are in the core domain and 13 to 15 in the fabric domain, as the SDC
  # declares for the scan ports.
  set domain_chains {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12} fabric_clk {13 14 15}}

  # Chain filling
  # The groups of a domain are taken south to north by their centre and fill the chains
  # in turn. A chain takes whole groups while it stays within 2% of its share of the
  # domain's flops, so that chain lengths stay within a few percent of each other. Only a group
  # that would overrun that is split, west part first, and the rest opens the next chain.
  set chain_pieces [dict create]
  dict for {domain chains} $domain_chains {
    set queue {}
    set flop_total 0
    dict for {gate entries} [dict get $domain_groups $domain] {
      set size 0
      set sum_y 0
      foreach entry $entries {
        set count [llength [lindex $entry 2]]
        incr size $count
        incr sum_y [expr {[lindex $entry 1] * $count}]
      }
      incr flop_total $size
      lappend queue [list $gate [expr {$sum_y / $size}] [lsort -integer -index 0 $entries] $size]
    }
    set queue [lsort -integer -index 1 $queue]
    set chain_count [llength $chains]
    set margin [expr {$flop_total / $chain_count / 50}]
    set position 0
    set taken 0
    foreach chain $chains {
      incr position
      set goal [expr {($flop_total * $position) / $chain_count}]
      set pieces {}
      while {[llength $queue]} {
        lassign [lindex $queue 0] gate centre entries size
        if {$position == $chain_count || $taken + $size <= $goal + $margin} {
          lappend pieces [list $gate $entries]
          incr taken $size
          set queue [lrange $queue 1 end]
          continue
        }
        if {$taken >= $goal - $margin} {
          break
        }
        set part {}
        while {$taken < $goal} {
          set entries [lassign $entries entry]
          lappend part $entry
          set count [llength [lindex $entry 2]]
          incr taken $count
          incr size -$count
        }
        lappend pieces [list $gate $part]
        lset queue 0 [list $gate $centre $entries $size]
        break
      }
      if {![llength $pieces]} {
        utl::error FLW 906 "chain $chain of $domain has no flops"
      }
      dict set chain_pieces $chain [list $domain $pieces]
    }
  }

  # Stitching
  # A chain runs east along its northern pieces and back west along its southern ones,
  # both in the order of each piece's westmost flop, so that the chain starts and ends
  # at the westmost flops of its two halves, toward the scan ports on the west edge. Each piece keeps its flops together, in
  # the direction of travel. Where the chain passes from one clock
  # gate's group to the next, a lockup latch (DLLx1, open while its clock is low) on the
  # launching flop's clock holds the bit for half a cycle, so the hop needs no hold buffers.
  set report [open $report_dir/scan_chains.txt w]
  set and_master [$db findMaster AND2x2_ASAP7_75t_$primary_vt]
  set latch_master [$db findMaster DLLx1_ASAP7_75t_$primary_vt]
  set latch_total 0
  dict for {chain record} $chain_pieces {
    lassign $record domain pieces
    set placed {}
    foreach piece $pieces {
      lassign $piece gate entries
      set sum_y 0
      foreach entry $entries {
        incr sum_y [lindex $entry 1]
      }
      set west [lindex [lsort -integer [lmap entry $entries {lindex $entry 0}]] 0]
      lappend placed [list $gate $west [expr {$sum_y / [llength $entries]}] $entries]
    }
    set middle [lindex [lsort -integer [lmap piece $placed {lindex $piece 2}]] [expr {[llength $placed] / 2}]]
    set upper {}
    set lower {}
    foreach piece $placed {
      if {[lindex $piece 2] >= $middle} {
        lappend upper $piece
      } else {
        lappend lower $piece
      }
    }
    set course {}
    foreach piece [lsort -integer -index 1 $upper] {
      lappend course [list [lindex $piece 0] [lsort -integer -index 0 [lindex $piece 3]]]
    }
    foreach piece [lsort -integer -decreasing -index 1 $lower] {
      lappend course [list [lindex $piece 0] [lsort -integer -decreasing -index 0 [lindex $piece 3]]]
    }

    # Chain head: scan_in, through its port buffer if there is one
    set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach iterm [$head_net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set head_net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set previous $head_net
    set previous_gate ""
    set last ""
    set chain_flops {}
    set latches 0
    foreach piece $course {
      lassign $piece gate entries
      if {$last ne "" && $gate ne $previous_gate} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
        set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        lassign [$last getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        set previous $latch_net
        incr latches
      }
      foreach entry $entries {
        foreach flop [lindex $entry 2] {
          set scan_pin [$flop findITerm SI]
          if {[$scan_pin getNet] ne "NULL"} {
            utl::error FLW 907 "[$flop getName] already has its scan input connected"
          }
          $scan_pin connect $previous
          set previous [[$flop findITerm QN] getNet]
          lappend chain_flops $flop
          set last $flop
        }
      }
      set previous_gate $gate
    }
    incr latch_total $latches

    # Chain tail: scan_out is the last flop ANDed with scan_en, so it is low in functional use.
    # The gate takes the place of the tie cell that held the port low.
    set tail_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$tail_net getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set tail_net [[[$driver getInst] findITerm A] getNet]
      set driver [$tail_net getFirstOutput]
    }
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 908 "scan_out\[$chain\] is not held low by a tie cell"
    }
    odb::dbInst_destroy [$driver getInst]
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$last findITerm SE] getNet]
    [$gate findITerm Y] connect $tail_net
    lassign [$last getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    set first_location [[lindex $chain_flops 0] getLocation]
    set last_location [$last getLocation]
    puts $report "chain $chain $domain [llength $chain_flops] flops, [llength $course] clock gate groups, $latches lockup latches, head [lmap value $first_location {expr {$value / 1000.0}}] um, tail [lmap value $last_location {expr {$value / 1000.0}}] um"
    foreach piece $course {
      puts $report "  group [lindex $piece 0]"
      foreach entry [lindex $piece 1] {
        foreach flop [lindex $entry 2] {
          puts $report "    [$flop getName]"
        }
      }
    }
  }
  close $report
  global_connect
  puts "Scan chains stitched by clock gate with $latch_total lockup latches, see $report_dir/scan_chains.txt"
}
