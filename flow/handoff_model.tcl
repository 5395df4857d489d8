# Timing model of pondweed_qm at one corner, and at the slow corner the abstract LEF

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Functional constraints without the board driver and load
# write_timing_model sets the port delays, loads and derates aside, but the driver's
# delay and the load's effect on the output delays stay in its arcs.
set ::clock_tree_built 1
set timing_model 1
source constraints/func.sdc

# The model's clock arcs carry the tree's insertion delay, and the source latency
# stays with the top.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pondweed_qm_$corner -cell_name pondweed_qm $out/pondweed_qm_$corner.lib

if {$corner ne "SS"} {
  exit
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Netlist with supply pins
write_verilog -include_pwr_gnd $out/pondweed_qm_pg.v

# Pins and outline of the database for the read-back
set file [open $out/check/pins.tsv w]
puts $file "outline\t-\t[expr {[$die xMin] / double($dbu)}]\t[expr {[$die yMin] / double($dbu)}]\t[expr {[$die xMax] / double($dbu)}]\t[expr {[$die yMax] / double($dbu)}]"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $file [join [list [$bterm getName] [[$box getTechLayer] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \t]
    }
  }
}
close $file

# Supply pins on M8
# The grid makes only its M9 straps into pins. The M8 straps are added as pins of the
# same nets, so that the top can also join the block's rows there.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}

# Abstract LEF
# The tool's obstruction also covers M8, M9 and the threshold-voltage layers, and stops
# short of the east edge. It is replaced by the whole outline on M1 to M7, the signal
# layers, so that the supply straps above stay open to the top.
write_abstract_lef -bloat_occupied_layers $out/check/pondweed_qm_tool.lef
set outline [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set lines {}
set in_obs 0
set file [open $out/check/pondweed_qm_tool.lef]
foreach line [split [read -nonewline $file] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
    lappend lines "  OBS"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      lappend lines "    LAYER $layer ;" "      RECT $outline ;"
    }
    lappend lines "  END"
    continue
  }
  if {$in_obs} {
    set in_obs [expr {![regexp {^\s*END\s*$} $line]}]
    continue
  }
  lappend lines $line
}
close $file
set file [open $out/pondweed_qm.lef w]
puts $file [join $lines \n]
close $file

# Wrapper that instantiates the model for the read-back in sta
set buses [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set range ""
  if {[llength $bits]} {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
set file [open $out/check/model_top.v w]
puts $file "module pondweed_qm_model_top ([join [dict keys $buses] {, }]);"
puts $file [join $declarations \n]
puts $file "  pondweed_qm u_block ("
puts $file [join $connections ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file
