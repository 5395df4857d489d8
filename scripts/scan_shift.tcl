# Scan chains of a database as the shift simulation expects them, and its netlist
#
#   SCAN_ODB=... SCAN_OUT=dir openroad -exit -no_init scripts/scan_shift.tcl
#
# Writes dir/netlist.v and dir/chains.txt, one line per chain: chain, length in
# flops, and 1 where the chain inverts from scan_in to scan_out.

set chain_target 16

proc fail {text} {
  puts "SCAN_SHIFT FAIL: $text"
  exit 1
}

foreach name {SCAN_ODB SCAN_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(SCAN_ODB)]} {
  fail "no database $::env(SCAN_ODB)"
}
if {[catch {read_db $::env(SCAN_ODB)} message]} {
  fail "could not read $::env(SCAN_ODB): $message"
}
set block [ord::get_db_block]

# Next links of a chain
# From a net, through buffers, inverters and lockup latches, to every scan input
# and every scan_out gate that it reaches, each with the parity of the inverters
# passed. A lockup latch opens while its clock is low, so it hands the bit on in
# the same shift cycle and adds nothing to the chain's length.
proc chain_sinks {net parity} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $parity]
    } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
      lappend found [list gate $inst $parity]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[chain_sinks [[$inst findITerm Y] getNet] $parity]
    } elseif {[regexp {^INV} $master]} {
      lappend found {*}[chain_sinks [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
    } elseif {[regexp {^DLL} $master] && $pin eq "D"} {
      incr ::lockup_latches
      lappend found {*}[chain_sinks [[$inst findITerm Q] getNet] $parity]
    }
  }
  return $found
}

# The port that a scan_out gate drives, through buffers and inverters
proc gate_port {net parity} {
  foreach bterm [$net getBTerms] {
    return [list [$bterm getName] $parity]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      return [gate_port [[$inst findITerm Y] getNet] $parity]
    } elseif {[regexp {^INV} $master]} {
      return [gate_port [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
    }
  }
  return {}
}

set lines {}
set lockup_latches 0
for {set chain 0} {$chain < $chain_target} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on scan_in\[$chain\]"
  }
  set net [$bterm getNet]
  set parity 0
  set length 0
  set seen [dict create]
  while 1 {
    set sinks [chain_sinks $net $parity]
    if {[llength $sinks] != 1} {
      fail "chain $chain forks or breaks after $length flops ([llength $sinks] scan loads)"
    }
    lassign [lindex $sinks 0] kind inst parity
    if {$kind eq "gate"} {
      break
    }
    if {[dict exists $seen [$inst getName]]} {
      fail "chain $chain loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    incr length
    # SDFH has only an inverted output.
    set parity [expr {1 - $parity}]
    set net [[$inst findITerm QN] getNet]
  }
  set ending [gate_port [[$inst findITerm Y] getNet] $parity]
  if {[lindex $ending 0] ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at '[lindex $ending 0]', not at scan_out\[$chain\]"
  }
  lappend lines "$chain $length [lindex $ending 1]"
}

file mkdir $::env(SCAN_OUT)
set file [open $::env(SCAN_OUT)/chains.txt w]
puts $file [join $lines \n]
close $file
write_verilog $::env(SCAN_OUT)/netlist.v
puts "SCAN_SHIFT chains [join [lmap line $lines {lindex $line 1}] { }], $lockup_latches lockup latches"
