# Slew at every pin of the clock tree, one corner and one mode
#
#   ODB=... SPEF=... CORNER=SS|TT|FF MODE=func|shift openroad -exit -no_init scripts/clock_slew.tcl
#
# SPEF=placement estimates the wires from placement instead, for a database before routing.
# The limit is the flow SDC's clock-path transition, which the tree is built to at the slow
# corner. Every pin on a clock net counts: buffer and gate pins, macro and register clocks.

proc fail {message} {
  puts "CLOCK_SLEW FAIL: $message"
  exit 1
}

foreach name {ODB SPEF CORNER MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set paths [list $::env(ODB) constraints/flow.sdc constraints/$mode.sdc]
if {$::env(SPEF) ne "placement"} {
  lappend paths $::env(SPEF)
}
foreach path $paths {
  if {![file exists $path]} {
    fail "no $path"
  }
}

# Limit from the flow SDC
set sdc [open constraints/flow.sdc]
set limit ""
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path} $line -> limit]} {
    break
  }
}
close $sdc
if {$limit eq ""} {
  fail "constraints/flow.sdc sets no clock-path transition"
}

# Design, libraries of the corner, parasitics
read_db $::env(ODB)
set libraries [lsearch -all -inline -not -regexp \
  [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_*.lib*] {FAKE|SRAM}]
if {[llength $libraries] < 15} {
  fail "only [llength $libraries] Liberty files found for corner $corner"
}
foreach library $libraries {
  read_liberty $library
}
foreach macro {fakeregfile_128x64 fakeram7_256x34 fakeram7_256x32} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
source constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {$::env(SPEF) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
}

# Every flop, gate and macro clock pin must sit on a net marked as clock, or the count
# below would miss it
set block [ord::get_db_block]
set unmarked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]] && ![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {CLK clk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
      incr unmarked
    }
  }
}
if {$unmarked > 0} {
  fail "$unmarked flop, gate or macro clock pins are on nets not marked as clock"
}

# Slew at each pin
set pins 0
set over 0
set worst 0.0
set worst_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set name [$iterm getName]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "pin $name not found in timing"
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    incr pins
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $limit} {
      incr over
      if {$over <= 20} {
        puts [format "over %-70s %7.1f ps" $name $slew]
      }
    }
  }
}
if {$pins == 0} {
  fail "no clock pins found"
}
puts [format "clock slew %s %s: %d pins, %d over %s ps, worst %.1f ps at %s" $mode $corner $pins $over $limit $worst $worst_pin]
if {$over > 0} {
  puts "CLOCK_SLEW FAIL: $mode $corner"
  exit 1
}
puts "CLOCK_SLEW PASS: $mode $corner"
