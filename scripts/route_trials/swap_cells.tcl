# Window A with the two worst pin-access masters swapped for wider cells of the same pin names
# Only routing is studied here, so the inverted logic of the swapped cells does not matter.
read_db win_a.odb
set db [ord::get_db]
set swaps {OA211x2_ASAP7_75t_R AOI211x1_ASAP7_75t_R AO221x1_ASAP7_75t_L AOI221x1_ASAP7_75t_L}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $swaps $name]} {
    $inst swapMaster [$db findMaster [dict get $swaps $name]]
    incr swapped
  }
}
puts "swapped $swapped cells"

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement
write_db win_a_swap.odb
