# Crop the routed-placement database to one window for routing experiments
lassign $::env(WINDOW) x_low y_low x_high y_high
read_db base.odb
set block [ord::get_db_block]
set window_x_low [ord::microns_to_dbu $x_low]
set window_y_low [ord::microns_to_dbu $y_low]
set window_x_high [ord::microns_to_dbu $x_high]
set window_y_high [ord::microns_to_dbu $y_high]

# Macros stay when they reach into the window, because a 42 um RAM never fits whole
# in a 35 um window and the channel would otherwise disappear.
set kept 0
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= $window_x_low && [$box yMin] >= $window_y_low \
    && [$box xMax] <= $window_x_high && [$box yMax] <= $window_y_high}]
  if {!$inside && [[$inst getMaster] isBlock]} {
    set inside [expr {[$box xMax] > $window_x_low && [$box xMin] < $window_x_high \
      && [$box yMax] > $window_y_low && [$box yMin] < $window_y_high}]
  }
  if {$inside} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
    incr removed
  }
}

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  odb::dbBTerm_destroy $bterm
}

set nets_removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  if {[llength [$net getITerms]] < 2} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}

set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
puts "window $x_low $y_low $x_high $y_high kept $kept removed $removed nets_removed $nets_removed nets_left [llength [$block getNets]]"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "  %-28s %5d" $master $count]
}
write_db $::env(OUTPUT)
