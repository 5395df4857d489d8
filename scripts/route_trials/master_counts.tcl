# Instance count by master for the whole block
read_db base.odb
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%-28s %6d" $master $count]
}
