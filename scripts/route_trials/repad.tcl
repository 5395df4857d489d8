# Window A legalised again with two sites of padding on each side
read_db win_a.odb
set_placement_padding -global -left 2 -right 2
detailed_placement
check_placement
write_db win_a_pad2.odb
