# Sizes of a routed database as the specification gives them: cells, areas, macro row, pins, clock tree and arrival

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  error "asbuilt: set ODB to a routed database, and SPEF with CORNER (SS, TT or FF) for the clock arrival"
}
set corner ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)] || ![info exists ::env(CORNER)] || $::env(CORNER) ni {SS TT FF}} {
    error "asbuilt: SPEF needs an existing file and CORNER set to SS, TT or FF"
  }
  set corner $::env(CORNER)
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "database $::env(ODB)"

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc thousands {value} {
  regsub -all {\d(?=(\d{3})+$)} $value {&,} value
  return $value
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Instance classes
# Buffers are told apart by the names that each stage gives them: hold and the
# placement repair (place) by the resizer's prefixes, port buffers (input, output) by
# the flow's port buffering, and wire, max_length, load_slew, rebuffer and split by
# the slew, length and setup repairs. A buffer on a clock net is a tree buffer
# whatever its name.
set classes {
  flop_scan flop_other latch_lockup latch_other clock_gate clock_tree tie
  buffer_hold buffer_port buffer_placement buffer_repair logic tap fill macro
}
set count [dict create]
set area [dict create]
foreach class $classes {
  dict set count $class 0
  dict set area $class 0
}
set cells {}
set tree_masters [dict create]
set tree_origins [dict create]
set gate_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set buffer [regexp {^(BUF|INV|CKINV)} $master_name]
  if {[$master isBlock]} {
    set class macro
  } elseif {[string match TAPCELL* $master_name]} {
    set class tap
  } elseif {[regexp {^(FILLER|DECAP)} $master_name]} {
    set class fill
  } elseif {[string match SDF* $master_name]} {
    set class flop_scan
  } elseif {[string match DFF* $master_name]} {
    set class flop_other
  } elseif {[regexp {^(DLL|DHL)} $master_name]} {
    set class [expr {[string match scan_lockup_* $name] ? "latch_lockup" : "latch_other"}]
  } elseif {[string match ICG* $master_name]} {
    set class clock_gate
    dict incr gate_masters $master_name
  } elseif {$buffer && [drives_clock $inst]} {
    set class clock_tree
    dict incr tree_masters $master_name
    switch -regexp -- $name {
      {^clkbuf} { dict incr tree_origins builder }
      {^delaybuf} { dict incr tree_origins delay }
      {_port_buffer} { dict incr tree_origins port }
      {^(wire|max_length)[0-9]} { dict incr tree_origins long_wire }
      default { dict incr tree_origins other }
    }
  } elseif {[string match TIE* $master_name]} {
    set class tie
  } elseif {$buffer && [string match hold* $name]} {
    set class buffer_hold
  } elseif {$buffer && [regexp {^(input|output)[0-9]} $name]} {
    set class buffer_port
  } elseif {$buffer && [regexp {^place[0-9]} $name]} {
    set class buffer_placement
  } elseif {$buffer && [regexp {^(wire|max_length|load_slew|rebuffer|split)[0-9]} $name]} {
    set class buffer_repair
  } else {
    set class logic
  }
  dict incr count $class
  if {$class ni {tap fill macro}} {
    lappend cells [list $inst $class]
  }
  dict set area $class [expr {[dict get $area $class] + [$master getWidth] * [$master getHeight]}]
}

puts "instances"
set placed 0
foreach class $classes {
  puts [format "  %-18s %8s  %10.1f um2" $class [thousands [dict get $count $class]] \
    [expr {[dict get $area $class] / double($dbu * $dbu)}]]
  if {$class ni {tap fill}} {
    incr placed [dict get $count $class]
  }
}
puts "  without taps and fill: [thousands $placed] (macros included)"
puts "  clock gates: [lsort -stride 2 -index 0 $gate_masters]"

# Areas and utilisation
set cell_area 0
foreach class $classes {
  if {$class ni {tap fill macro}} {
    incr cell_area [dict get $area $class]
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area [dict get $area macro]
set tap_area [dict get $area tap]
puts "area"
puts "  die [um [$die dx]] x [um [$die dy]], core [um [$core dx]] x [um [$core dy]] from ([um [$core xMin]], [um [$core yMin]]), [format %.1f [expr {$core_area / ($dbu * $dbu)}]] um2"
puts [format "  standard cells %.1f um2 without fill and taps, taps %.1f, macros %.1f" \
  [expr {$cell_area / double($dbu * $dbu)}] [expr {$tap_area / double($dbu * $dbu)}] [expr {$macro_area / double($dbu * $dbu)}]]
puts [format "  utilisation %.1f%% (cells, taps and macros over core), %.1f%% without taps" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Macro row, west to east
set macros [lsort -integer -index 0 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [list [[$inst getBBox] xMin] $inst] : [continue]}
}]]
puts "macro row"
set previous ""
set gaps {}
foreach entry $macros {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  puts [format "  %-34s %-20s %-3s x %8s to %8s, y %7s to %7s" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
  if {$previous ne ""} {
    lappend gaps [expr {[$box xMin] - [[$previous getBBox] xMax]}]
  }
  set previous $inst
}

# Channels and the centre gap
# Each space wider than a micron, from the shorter macro's foot to the core top, with
# the share of it that standard cells cover and what they are.
set spaces {}
set previous ""
foreach entry $macros {
  set box [[lindex $entry 1] getBBox]
  if {$previous ne "" && [$box xMin] - [$previous xMax] > $dbu} {
    lappend spaces [list [$previous xMax] [expr {max([$previous yMin], [$box yMin])}] [$box xMin] [$core yMax]]
  }
  set previous $box
}
set covered [lrepeat [llength $spaces] 0]
set kinds [lrepeat [llength $spaces] {}]
foreach entry $cells {
  lassign $entry inst class
  set box [$inst getBBox]
  set index 0
  foreach space $spaces {
    lassign $space x_low y_low x_high y_high
    set width [expr {min([$box xMax], $x_high) - max([$box xMin], $x_low)}]
    set height [expr {min([$box yMax], $y_high) - max([$box yMin], $y_low)}]
    if {$width > 0 && $height > 0} {
      lset covered $index [expr {[lindex $covered $index] + $width * $height}]
      set counts [lindex $kinds $index]
      dict incr counts $class
      lset kinds $index $counts
    }
    incr index
  }
}
foreach space $spaces area_covered $covered counts $kinds {
  lassign $space x_low y_low x_high y_high
  puts [format "  space x %s to %s (%s wide, %s deep): %.0f%% covered, %s" [um $x_low] [um $x_high] \
    [um [expr {$x_high - $x_low}]] [um [expr {$y_high - $y_low}]] \
    [expr {100.0 * $area_covered / (double($x_high - $x_low) * ($y_high - $y_low))}] [lsort -stride 2 -index 0 $counts]]
}
set first [[lindex $macros 0 1] getBBox]
set last [[lindex $macros end 1] getBBox]
puts "  spaces between neighbours (um): [lmap gap $gaps {um $gap}]"
puts "  row [um [expr {[$last xMax] - [$first xMin]}]] wide, [um [expr {[$first xMin] - [$die xMin]}]] from the west die edge, [um [expr {[$die xMax] - [$last xMax]}]] from the east; core top [um [$core yMax]], die top [um [$die yMax]]"

# Pins by edge
set edges [dict create]
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        set edge supply
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } else {
        set edge inside
      }
      dict incr edges "$edge $layer"
      break
    }
  }
}
puts "pins"
foreach key [lsort [dict keys $edges]] {
  puts "  $key: [dict get $edges $key]"
}

# Clock trees from each clock port
# Buffers and gates are levels of the tree, and every other pin that a clock net
# reaches is a sink.
set sinks [dict create]
foreach clock {core_clk fabric_clk} {
  set levels [dict create]
  set buffers_max 0
  set tree_cells 0
  set front [list [list [[$block findBTerm $clock] getNet] 0 0]]
  while {[llength $front] > 0} {
    set front [lassign $front item]
    lassign $item net depth buffers
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|ICG)} $master_name] && [drives_clock $inst]} {
        incr tree_cells
        set is_buffer [expr {![string match ICG* $master_name]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [list [$output getNet] [expr {$depth + 1}] [expr {$buffers + $is_buffer}]]
          }
        }
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        set kind macro
      } elseif {[regexp {^(DFF|SDF)} $master_name]} {
        set kind flop
      } elseif {[regexp {^(DLL|DHL)} $master_name]} {
        set kind latch
      } else {
        set kind other
      }
      dict lappend sinks "$clock $kind" [$iterm getName]
      dict incr levels $depth
      set buffers_max [expr {max($buffers_max, $buffers)}]
    }
  }
  set kinds [lmap kind {flop latch macro other} {
    expr {[dict exists $sinks "$clock $kind"] ? "$kind [llength [dict get $sinks "$clock $kind"]]" : [continue]}
  }]
  puts "clock tree $clock: $tree_cells buffers and gates; sinks: [join $kinds {, }]"
  puts "  sinks by levels of buffers and gates from the port: [lsort -integer -stride 2 -index 0 $levels] (at most $buffers_max buffers)"
}
puts "tree buffers by master: [lsort -stride 2 -index 0 $tree_masters]"
puts "tree buffers by origin: [lsort -stride 2 -index 0 $tree_origins]"

# Routed wire by layer
# Shapes of the clock nets are summed here, and the total is the router's own report.
set clock_length [dict create]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        dict incr clock_length [[$shape getTechLayer] getName] [$shape getLength]
      }
    }
  }
}
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq "clock_trunk"} {
    incr trunk_nets
  }
}
puts "clock nets with the trunk rule: $trunk_nets"
puts "clock wire by layer (um): [lmap {layer length} [lsort -stride 2 -index 0 $clock_length] {format "%s %.0f" $layer [expr {$length / double($dbu)}]}]"
report_wire_length -summary -detailed_route

if {$corner eq ""} {
  puts "clock arrival: not read (no SPEF given)"
  exit
}

# Clock arrival at one corner, from the SPEF
set libraries [lsearch -all -inline -not -regexp \
  [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_*.lib*] {FAKE|SRAM}]
if {[llength $libraries] < 15} {
  error "asbuilt: only [llength $libraries] Liberty files for corner $corner"
}
foreach library $libraries {
  read_liberty $library
}
foreach macro {fakeregfile_128x64 fakeram7_256x34 fakeram7_256x32} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Arrival of the rising edge, late and early, with the SDC's derates. The mean of the
# two is the reference that the port budgets count from.
foreach clock {core_clk fabric_clk} {
  foreach group {registers macros} {
    set names {}
    foreach kind [expr {$group eq "macros" ? "macro" : "flop latch"}] {
      if {[dict exists $sinks "$clock $kind"]} {
        lappend names {*}[dict get $sinks "$clock $kind"]
      }
    }
    if {[llength $names] == 0} {
      continue
    }
    set late {}
    set middle 0.0
    foreach name $names {
      set pin [get_pins $name]
      set arrival [get_property $pin arrival_max_rise]
      lappend late [list $arrival $name]
      set middle [expr {$middle + ($arrival + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    set late [lsort -real -index 0 $late]
    set times [lmap entry $late {lindex $entry 0}]
    set total [llength $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $total}]
    puts [format "clock arrival %s %s %s: %d pins, late min %.1f mean %.1f max %.1f ps (spread %.1f), mean of early and late %.1f ps" \
      $corner $clock $group $total [lindex $times 0] $mean [lindex $times end] \
      [expr {[lindex $times end] - [lindex $times 0]}] [expr {$middle / $total}]]
    puts [format "  1%% and 99%% of the pins by %.1f and %.1f ps; earliest %s, latest %s" \
      [lindex $times [expr {$total / 100}]] [lindex $times [expr {$total - 1 - $total / 100}]] \
      [lindex $late 0 1] [lindex $late end 1]]
  }
}
