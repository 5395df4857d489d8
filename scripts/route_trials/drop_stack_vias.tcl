# Window A without the M2-to-M5 supply via stacks (V2, V3 and V4 under the M5 straps)
read_db win_a.odb
set block [ord::get_db_block]
set dropped 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} { continue }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} { set via [$sbox getBlockVia] }
      if {[[$via getBottomLayer] getName] in {M2 M3 M4}} {
        odb::dbSBox_destroy $sbox
        incr dropped
      }
    }
  }
}
puts "dropped $dropped supply vias"
write_db win_a_novia.odb
