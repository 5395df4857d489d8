# Instances, signal pins and supply vias of a cropped window, for marker statistics
read_db $::env(INPUT)
set block [ord::get_db_block]
set out [open $::env(DUMP) w]

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out "inst [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} { continue }
    set pin [$iterm getBBox]
    puts $out "pin [$inst getName] [[$iterm getMTerm] getName] [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]"
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} { continue }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} { set via [$sbox getBlockVia] }
      puts $out "via [$net getName] [[$via getBottomLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
    }
  }
}
close $out
