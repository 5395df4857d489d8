# After global placement: scan stitching, then the gap's partial blockage comes off

source flow/scan_insert.tcl

# The detailed placer takes a partial blockage for a hard one and reports the gap's taps
# and row ends as outside their rows (DPL-0004), so the blockage only steers global
# placement. Legalisation and the tree's and repairs' buffers may then use the gap.
set partial 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && ![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr partial
  }
}
puts "Partial placement blockages removed: $partial"
