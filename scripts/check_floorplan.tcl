# Floorplan and scan rule check of a placed pondweed_qm database
#
#   ODB=build/flow/results/asap7/pondweed_qm/base/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl
#
# FLOW_CONFIG (default flow/config.mk) names the flow settings, read through the
# flow's own make so that platform defaults count. Exits 1 on any failure.

set failures 0

proc report {ok check detail} {
  global failures
  if {$ok} {
    puts "PASS $check: $detail"
  } else {
    puts "FAIL $check: $detail"
    incr failures
  }
}

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# Flow settings
set config flow/config.mk
if {[info exists ::env(FLOW_CONFIG)]} {
  set config $::env(FLOW_CONFIG)
}
set setting_names {DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y}
set settings [dict create]
set queries {}
foreach name $setting_names {
  lappend queries print-$name
}
if {[catch {exec make -s -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=$config {*}$queries 2>@1} output]} {
  puts "FAIL settings: make could not read $config: $output"
  exit 1
}
foreach line [split $output \n] {
  if {[regexp {^([A-Z_]+): *(.*)$} $line -> name value] && $name in $setting_names} {
    dict set settings $name [string trim $value]
  }
}
foreach name $setting_names {
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    puts "FAIL settings: $name is not set by $config"
    exit 1
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
report [expr {abs($die_width / $die_height - 4.0) < 0.02}] outline \
  "die $die_width x $die_height um, aspect [format %.3f [expr {$die_width / $die_height}]], long edges north and south"

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set expected_die [lmap value [dict get $settings DIE_AREA] {expr {round($value * $dbu)}}]
set expected_core [lmap value [dict get $settings CORE_AREA] {expr {round($value * $dbu)}}]
set actual_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set actual_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set outline_ok [expr {$actual_die eq $expected_die}]
foreach expected $expected_core actual $actual_core {
  # initialize_floorplan rounds the core to whole sites and rows
  if {abs($expected - $actual) >= max($site_width, $row_height)} {
    set outline_ok 0
  }
}
report $outline_ok outline_settings \
  "die [lmap v $actual_die {um $v}] core [lmap v $actual_core {um $v}] against DIE_AREA and CORE_AREA"

# Utilization
# The outline is sized for 52% at synthesis. Taps and placement repair add a few
# points, so a placed design may stand between 49% and 57%.
set utilization_low 49.0
set utilization_high 57.0
set instance_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $instance_area / $core_area}]
report [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] utilization \
  "[format %.1f $utilization]% of the core (cells, taps and macros), band $utilization_low to $utilization_high%"

# Macro row
# West to east: banks 0 and 1 as link, queue, map, then banks 2 and 3 mirrored.
# Each MY macro (pins east) faces an R0 macro (pins west) across a channel.
set masters {fakeregfile_128x64 link fakeram7_256x34 queue fakeram7_256x32 map}
set expected_row {
  link0 MY  queue0 R0  map0 MY  link1 R0  queue1 MY  map1 R0
  map2 MY  queue2 R0  link2 MY  map3 R0  queue3 MY  link3 R0
}
set channel_range {13.0 16.0}
set gap_range {26.0 30.0}

proc macro_bank {name kind} {
  if {[regexp "${kind}_ram\[_\\\[\]*(\[0-9\]+)" $name -> bank]} {
    return $bank
  }
  return [lindex [regexp -all -inline {[0-9]+} $name] end]
}

set keys {}
set macro_of [dict create]
foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $masters $master_name]} {
    report 0 macro_masters "[$inst getName] is a $master_name, which the row does not hold"
    continue
  }
  set key [dict get $masters $master_name][macro_bank [$inst getName] [dict get $masters $master_name]]
  if {[dict exists $macro_of $key]} {
    report 0 macro_banks "[$inst getName] and [[dict get $macro_of $key] getName] both read as $key"
  }
  dict set macro_of $key $inst
}
set expected_keys [lsort [dict keys [dict create {*}$expected_row]]]
report [expr {[lsort [dict keys $macro_of]] eq $expected_keys}] macro_count \
  "[llength $macros] macros, found [lsort [dict keys $macro_of]]"

if {[lsort [dict keys $macro_of]] eq $expected_keys} {
  set by_x [lsort -integer -index 1 [lmap key [dict keys $macro_of] {
    list $key [[[dict get $macro_of $key] getBBox] xMin]
  }]]
  set order [lmap entry $by_x {lindex $entry 0}]
  set expected_order [lmap {key orient} $expected_row {set key}]
  report [expr {$order eq $expected_order}] macro_order "west to east: $order"

  set manufacturing_grid [$tech getManufacturingGrid]
  set m4_pitch [expr {round(0.048 * $dbu)}]
  set index 0
  foreach {key orient} $expected_row {
    set inst [dict get $macro_of $key]
    set box [$inst getBBox]
    set name [$inst getName]
    report [expr {[$inst getOrient] eq $orient}] macro_orientation "$key $name is [$inst getOrient], wants $orient"
    report [$inst isFixed] macro_fixed "$key is [$inst getPlacementStatus]"
    report [expr {[$box yMax] == [$core yMax]}] macro_flush \
      "$key top at [um [$box yMax]], core top at [um [$core yMax]]"
    set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0 && [$box yMin] % $m4_pitch == 0 \
      && [$box xMin] % $manufacturing_grid == 0 && [$box yMin] % $manufacturing_grid == 0}]
    report $on_grid macro_grid "$key at [um [$box xMin]] [um [$box yMin]]: site grid in x, M4 track grid in y"
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin]}]
    report $inside macro_inside "$key inside the core"
    if {$index < 11} {
      set next_box [[dict get $macro_of [lindex $expected_row [expr {2 * $index + 2}]]] getBBox]
      set space [expr {([$next_box xMin] - [$box xMax]) / double($dbu)}]
      if {$index == 5} {
        set range $gap_range
        set what "centre gap"
      } elseif {$index % 2 == 0} {
        set range $channel_range
        set what channel
      } else {
        set range [list 0.0 [expr {$site_width / double($dbu)}]]
        set what "back to back"
      }
      report [expr {$space >= [lindex $range 0] && $space <= [lindex $range 1]}] macro_spacing \
        "$what after $key: [format %.3f $space] um, wants [lindex $range 0] to [lindex $range 1]"
    }
    incr index
  }

  # Keep-outs
  # No standard cell may stand within the row halo of a macro, which keeps the
  # macro pins reachable and matches the rows cut at the tapcell step.
  set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
  set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
  set intruders {}
  foreach inst $cells {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keep_out [$macro getBBox]
      if {[$box xMax] > [$keep_out xMin] - $halo_x && [$box xMin] < [$keep_out xMax] + $halo_x
          && [$box yMax] > [$keep_out yMin] - $halo_y && [$box yMin] < [$keep_out yMax] + $halo_y} {
        lappend intruders "[$inst getName] at [um [$box xMin]] [um [$box yMin]]"
      }
    }
  }
  report [expr {[llength $intruders] == 0}] macro_keep_out \
    "[llength $intruders] cells within [um $halo_x] x [um $halo_y] um of a macro [lrange $intruders 0 4]"
  set unplaced [llength [lmap inst $cells {if {[$inst isPlaced]} continue; set inst}]]
  report [expr {$unplaced == 0}] cells_placed "$unplaced standard cells unplaced"

  # Channel density
  # Each channel holds the bank arbiters, write buffers and hold buffers of its
  # two macros. Above 80% of its area in cells they will not legalize near
  # their pins.
  set channel_limit 80.0
  foreach {west east} {link0 queue0 map0 link1 queue1 map1 map2 queue2 link2 map3 queue3 link3} {
    set west_box [[dict get $macro_of $west] getBBox]
    set east_box [[dict get $macro_of $east] getBBox]
    set x1 [$west_box xMax]
    set x2 [$east_box xMin]
    set y1 [expr {min([$west_box yMin], [$east_box yMin])}]
    set y2 [$core yMax]
    set used 0.0
    foreach inst $cells {
      set box [$inst getBBox]
      set overlap_x [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
      set overlap_y [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set used [expr {$used + double($overlap_x) * $overlap_y}]
      }
    }
    set density [expr {100.0 * $used / (double($x2 - $x1) * ($y2 - $y1))}]
    report [expr {$density <= $channel_limit}] channel_density \
      "[format %.1f $density]% cells between $west and $east, limit $channel_limit%"
  }

  set gap_west [[[dict get $macro_of map1] getBBox] xMax]
  set gap_east [[[dict get $macro_of map2] getBBox] xMin]
} else {
  set gap_west [expr {([$core xMin] + [$core xMax]) / 2 - 10 * $dbu}]
  set gap_east [expr {([$core xMin] + [$core xMax]) / 2 + 10 * $dbu}]
}

# Pins
proc port_side {name} {
  if {[regexp {^(enq_|core_clk$|core_rst_n$)} $name]} {
    return north
  }
  if {[regexp {^(deq_|cpl_valid|mbr_up)} $name]} {
    return south
  }
  if {[regexp {^(H[A-Z]+|fabric_clk$|fabric_rst_n$|test_mode$|scan_en$|scan_in|scan_out)} $name]} {
    return west
  }
  return unknown
}

proc port_member {name} {
  if {[regexp {^deq_data\[([0-9]+)\]$} $name -> bit]} {
    return [expr {$bit / 32}]
  }
  if {[regexp {^(deq_valid|deq_ready|cpl_valid|mbr_up)\[([0-9]+)\]$} $name -> base member]} {
    return $member
  }
  return -1
}

set max_level [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set member_span [expr {double([$core dx]) / 16}]
set edge_pins [dict create]
set side_errors {}
set member_errors {}
set layer_errors {}
set track_errors {}
set gap_errors {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  if {[llength $boxes] != 1} {
    lappend side_errors "$name has [llength $boxes] pin shapes"
    continue
  }
  incr pin_count
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  set wanted [port_side $name]
  if {$side ne $wanted} {
    lappend side_errors "$name on $side, wants $wanted"
  }
  set direction [$layer getDirection]
  if {[$layer getRoutingLevel] > $max_level
      || ($side in {north south} && $direction ne "VERTICAL")
      || ($side in {west east} && $direction ne "HORIZONTAL")} {
    lappend layer_errors "$name on [$layer getName] ($side)"
  }
  set grid [$block findTrackGrid $layer]
  if {$side in {north south}} {
    set along $centre_x
    set tracks [$grid getGridX]
  } else {
    set along $centre_y
    set tracks [$grid getGridY]
  }
  if {[lsearch -exact -integer -sorted $tracks $along] < 0} {
    lappend track_errors "$name at [um $along] is off the [$layer getName] tracks"
  }
  dict lappend edge_pins "$side [$layer getName]" [list $along $name]
  if {$side eq "south"} {
    set member [port_member $name]
    set sixteenth [expr {int(($centre_x - [$core xMin]) / $member_span)}]
    if {$member != $sixteenth} {
      lappend member_errors "$name of member $member in sixteenth $sixteenth"
    }
  }
  if {$side eq "north" && ($centre_x <= $gap_west || $centre_x >= $gap_east)} {
    lappend gap_errors "$name at [um $centre_x] outside the gap [um $gap_west] to [um $gap_east]"
  }
}
report [expr {[llength $side_errors] == 0}] pin_sides "$pin_count pins [lrange $side_errors 0 7]"
report [expr {[llength $member_errors] == 0}] pin_member_order \
  "south pins each in their member's sixteenth, member 0 west [lrange $member_errors 0 7]"
report [expr {[llength $gap_errors] == 0}] pin_centre_gap "north pins within the macro row's centre gap [lrange $gap_errors 0 7]"
report [expr {[llength $layer_errors] == 0}] pin_layers \
  "up to [dict get $settings MAX_ROUTING_LAYER], vertical layers north and south, horizontal west [lrange $layer_errors 0 7]"
report [expr {[llength $track_errors] == 0}] pin_tracks "pin centres on their layer's tracks [lrange $track_errors 0 7]"

set close_pairs {}
dict for {edge entries} $edge_pins {
  set pitch [[$tech findLayer [lindex $edge 1]] getPitch]
  set previous ""
  foreach entry [lsort -integer -index 0 $entries] {
    if {$previous ne "" && [lindex $entry 0] - [lindex $previous 0] < $pitch} {
      lappend close_pairs "[lindex $previous 1] and [lindex $entry 1]"
    }
    set previous $entry
  }
}
report [expr {[llength $close_pairs] == 0}] pin_spacing "at least one track apart [lrange $close_pairs 0 7]"

# Routing layers
set level_m7 [[$tech findLayer M7] getRoutingLevel]
report [expr {$max_level <= $level_m7}] routing_settings \
  "signals route [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
set high_nets {}
set routed_nets 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    $decoder begin $wire
    # opcodes 0 to 3 are path, junction, short and virtual wire, 6 and 7 vias
    for {set opcode [$decoder next]} {$opcode != 12} {set opcode [$decoder next]} {
      if {$opcode <= 3 || $opcode == 6 || $opcode == 7} {
        lappend layers [$decoder getLayer]
      }
    }
  }
  foreach guide [$net getGuides] {
    lappend layers [$guide getLayer]
  }
  foreach layer $layers {
    if {[$layer getRoutingLevel] > $level_m7} {
      lappend high_nets "[$net getName] on [$layer getName]"
      break
    }
  }
}
report [expr {[llength $high_nets] == 0}] routing_layers \
  "$routed_nets routed signal nets, [llength $high_nets] with wires or guides above M7 [lrange $high_nets 0 4]"

# Scan chains
# A chain runs from scan_in[i] through scan flops, SI to QN, to the gate that
# drives scan_out[i]. Buffers added by the placer may sit on any link, and a
# lockup latch (D to Q) on a link between two clock gates' groups.
set chain_target 16
proc follow_buffers {net} {
  # Sinks of a net, looking through buffers
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set latch [expr {[regexp {^DLL} $master] && [[$iterm getMTerm] getName] eq "D"}]
    if {$latch} {
      set ::latch_passed 1
    }
    if {[regexp {^(BUF|HB)} $master] || $latch} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend sinks {*}[follow_buffers [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks $bterm
    }
  }
  return $sinks
}

proc clock_gate {net} {
  # The clock gate or clock port behind a clock net, through buffers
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

set scan_flops [lmap inst $cells {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set inst
}]
set stitched [llength [lmap inst $scan_flops {
  if {[[$inst findITerm SI] getNet] eq "NULL"} continue
  set inst
}]]
if {[llength $scan_flops] == 0 || $stitched == 0} {
  puts "NOTE scan_chains: [llength $scan_flops] scan flops, no chains stitched yet"
} else {
  set seen [dict create]
  set complete 0
  set chain_errors {}
  set lengths {}
  set gate_changes 0
  set unlatched {}
  for {set chain 0} {$chain < $chain_target} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend chain_errors "no scan_in\[$chain\]"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set ending ""
    set previous_gate ""
    while {$ending eq ""} {
      set next ""
      set ::latch_passed 0
      foreach sink [follow_buffers $net] {
        if {[string match *dbBTerm* $sink]} {
          set ending [$sink getName]
        } elseif {[$sink getMTerm] ne "NULL" && [[$sink getMTerm] getName] eq "SI"} {
          set next [$sink getInst]
        } elseif {[regexp {^AND2} [[[$sink getInst] getMaster] getName]]} {
          foreach output [[$sink getInst] getITerms] {
            if {[$output isOutputSignal]} {
              foreach end [follow_buffers [$output getNet]] {
                if {[string match *dbBTerm* $end]} {
                  set ending [$end getName]
                }
              }
            }
          }
        }
      }
      if {$ending ne ""} {
        break
      }
      if {$next eq "" || [dict exists $seen [$next getName]]} {
        set ending "a break after $length flops"
        break
      }
      dict set seen [$next getName] $chain
      set gate [clock_gate [[$next findITerm CLK] getNet]]
      if {$previous_gate ne "" && $gate ne $previous_gate} {
        incr gate_changes
        if {!$::latch_passed} {
          lappend unlatched "[$next getName] ($previous_gate to $gate)"
        }
      }
      set previous_gate $gate
      incr length
      set net [[$next findITerm QN] getNet]
    }
    lappend lengths $length
    if {$ending eq "scan_out\[$chain\]"} {
      incr complete
    } else {
      lappend chain_errors "scan_in\[$chain\] ends at $ending"
    }
  }
  report [expr {$complete == $chain_target}] scan_chain_count \
    "$complete of $chain_target chains complete, lengths $lengths [lrange $chain_errors 0 4]"
  set left_out [expr {[llength $scan_flops] - [dict size $seen]}]
  report [expr {$left_out == 0}] scan_flops_chained "[dict size $seen] of [llength $scan_flops] scan flops on a chain"

  # A hop from one clock gate's registers to another's holds only through a lockup latch.
  report [expr {[llength $unlatched] == 0}] scan_lockups \
    "$gate_changes clock gate changes along the chains, [llength $unlatched] without a lockup latch [lrange $unlatched 0 4]"
}

puts "floorplan check: $failures failures"
exit [expr {$failures > 0}]
