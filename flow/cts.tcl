# Clock tree set-up, sourced ahead of clock_tree_synthesis

# Clock wire estimate
# The tree is routed on M5 and above. The platform's clock estimate is far more resistive,
# which would make the tree builder insert buffers that the routed tree does not need.
set_wire_rc -clock -layer M5

# Root and trunk rule
# The upper levels of both trees carry every sink's edge across the 360 um outline. They get
# twice the width and spacing on M5 to M7, which cuts their resistance and coupling, while
# the leaf nets keep the default rule so the register rows stay routable.
create_ndr -name clock_trunk \
  -width {M5 0.048 M6 0.064 M7 0.064} \
  -spacing {M5 0.048 M6 0.064 M7 0.064}

# Clock gate sizes
# Synthesis maps every gate to the smallest cell. A macro gate drives a 25 fF clock pin and
# a unit gate a whole subtree, so both are upsized here, and every gate moves to LVT like
# the clock buffers. An x5 macro gate gave the macro pins 70 to 86 ps of slew at SS on the
# first closure trial, against the 60 ps the flow's SDC asks for, so macro gates take x8.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} {
    continue
  }
  set size ICGx2_ASAP7_75t_L
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL" && [lsearch -exact [lmap iterm [$gated getITerms] {[[$iterm getInst] getMaster] isBlock}] 1] >= 0} {
    set size ICGx8DC_ASAP7_75t_L
  } elseif {[string match *_gate.u_icg [$inst getName]]} {
    set size ICGx4_ASAP7_75t_L
  }
  $inst swapMaster [[ord::get_db] findMaster $size]
}

# Unit gates at their subtrees
# The placer leaves a unit gate next to its enable logic, often tens of microns from the
# registers it clocks. Each one is moved to the middle of its own sinks, so its subtree
# starts where its registers are, and the enable (one flop and at most two gates) takes the
# longer wire instead.
foreach inst [$block getInsts] {
  if {![string match *_gate.u_icg [$inst getName]] || [[$inst getMaster] getName] eq "ICGx8DC_ASAP7_75t_L"} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {$sinks > 0} {
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  }
}
# Macro gates at their macro's clock pin
# Each macro gate stands just outside the macro's keep-out, level with its clock pin, so the
# gated net is a short stub.
set macro_halo [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx8DC_ASAP7_75t_L"} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set pin [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {([$pin xMin] + [$pin xMax]) / 2 < ([$macro xMin] + [$macro xMax]) / 2} {
      set x [expr {[$macro xMin] - $macro_halo - [[$inst getMaster] getWidth]}]
    } else {
      set x [expr {[$macro xMax] + $macro_halo}]
    }
    $inst setLocation $x $pin_y
  }
}
detailed_placement
