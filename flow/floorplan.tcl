# Macro row of pondweed_qm along the north core edge

# ORFS sources hooks inside a procedure, so shared state lives in a namespace.
namespace eval macro_row {

variable block [ord::get_db_block]
variable dbu [$block getDbUnitsPerMicron]
variable core [$block getCoreArea]
variable site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# The M4 pins of every macro sit 0.060 um above a multiple of 0.048 um, so a
# macro whose lower edge is on a multiple of 0.048 um has its pins on the M4
# tracks (offset 0.012, pitch 0.048).
variable m4_pitch [expr {round(0.048 * $dbu)}]
variable channel_width [expr {round(14.0 * $dbu)}]
variable centre_gap [expr {round(28.0 * $dbu)}]

# Macros by master and bank
variable kinds {
  link  fakeregfile_128x64
  queue fakeram7_256x34
  map   fakeram7_256x32
}

proc macro_bank {name kind} {
  # Instance names may use '/' or '.' as the hierarchy separator and brackets
  # or suffixes for the bank, so take the number next to the wrapper name and
  # fall back to the last number in the name.
  if {[regexp "${kind}_ram\[_\\\[\]*(\[0-9\]+)" $name -> bank]} {
    return $bank
  }
  set numbers [regexp -all -inline {[0-9]+} $name]
  if {[llength $numbers] == 0} {
    utl::error FLW 701 "No bank number in macro instance $name"
  }
  return [lindex $numbers end]
}

variable macro_of [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {kind master_name} $kinds {
    if {$master ne $master_name} {
      continue
    }
    set name [$inst getName]
    set bank [macro_bank $name $kind]
    if {[dict exists $macro_of $kind$bank]} {
      utl::error FLW 702 "Two $kind macros for bank $bank: $name and [[dict get $macro_of $kind$bank] getName]"
    }
    dict set macro_of $kind$bank $inst
  }
}
foreach {kind master_name} $kinds {
  foreach bank {0 1 2 3} {
    if {![dict exists $macro_of $kind$bank]} {
      utl::error FLW 703 "No $master_name instance found for $kind bank $bank"
    }
  }
}

# Row order, west to east
# Banks 0 and 1 run link, queue, map toward the centre and banks 2 and 3 mirror
# them, so each bank stays together and the map macros lean toward the dequeue
# engine and walker under the gap. MY puts a macro's pins on its east edge.
# Each MY macro faces an R0 macro across a channel, and the macros between
# channels stand back to back.
variable row {
  link0 MY  queue0 R0  map0 MY  link1 R0  queue1 MY  map1 R0
  map2 MY  queue2 R0  link2 MY  map3 R0  queue3 MY  link3 R0
}

proc snap_up {value origin step} {
  return [expr {$origin + (($value - $origin + $step - 1) / $step) * $step}]
}

proc space_after {index} {
  variable channel_width
  variable centre_gap
  if {$index == 5} {
    return $centre_gap
  }
  if {$index % 2 == 0} {
    return $channel_width
  }
  return 0
}

variable row_width 0
variable index 0
foreach {key orient} $row {
  set row_width [expr {$row_width + [[[dict get $macro_of $key] getMaster] getWidth]}]
  if {$index < 11} {
    set row_width [expr {$row_width + [space_after $index]}]
  }
  incr index
}

variable core_left [$core xMin]
variable core_top [$core yMax]
if {$core_top % $m4_pitch != 0} {
  utl::error FLW 704 "Core top [expr {$core_top / double($dbu)}] is not on the M4 track grid"
}
variable x [expr {($core_left + [$core xMax] - $row_width) / 2}]

# Placement
variable index 0
foreach {key orient} $row {
  set inst [dict get $macro_of $key]
  set master [$inst getMaster]
  set x [snap_up $x $core_left $site_width]
  set y [expr {$core_top - [$master getHeight]}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 705 [format "%-40s %-20s %-3s %8.3f %8.3f" [$inst getName] [$master getName] $orient \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set x [expr {$x + [$master getWidth] + [space_after $index]}]
  incr index
}

# Channel and gap blockages
# The placer filled the channels and the centre gap with whatever logic sat nearby, so the
# enqueue's port registers and the macro inputs' hold buffers were later legalised across
# the macros. Each channel gets a soft blockage, which keeps global placement out and still
# lets the tree and the repairs put their buffers there. The gap gets a partial blockage, so
# the enqueue's port registers can sit under their pins with room left for their hold
# buffers and clock leaf.
variable gap_density 35
variable index 0
variable previous ""
foreach {key orient} $row {
  set inst [dict get $macro_of $key]
  if {$previous ne ""} {
    set left [$previous getBBox]
    set right [$inst getBBox]
    if {[$right xMin] - [$left xMax] > $dbu} {
      set y_low [expr {max([$left yMin], [$right yMin])}]
      if {$index == 6} {
        create_blockage -region [list [expr {[$left xMax] / double($dbu)}] [expr {$y_low / double($dbu)}] \
          [expr {[$right xMin] / double($dbu)}] [expr {$core_top / double($dbu)}]] -max_density $gap_density
        set kind "gap, at most $gap_density%"
      } else {
        create_blockage -region [list [expr {[$left xMax] / double($dbu)}] [expr {$y_low / double($dbu)}] \
          [expr {[$right xMin] / double($dbu)}] [expr {$core_top / double($dbu)}]] -soft
        set kind "channel, soft"
      }
      utl::info FLW 706 [format "Blockage %-24s %8.3f %8.3f %8.3f %8.3f" $kind \
        [expr {[$left xMax] / double($dbu)}] [expr {$y_low / double($dbu)}] \
        [expr {[$right xMin] / double($dbu)}] [expr {$core_top / double($dbu)}]]
    }
  }
  set previous $inst
  incr index
}

}
