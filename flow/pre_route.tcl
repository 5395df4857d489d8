# Detailed routing set-up, sourced after the global route is loaded

# Trunk rule at the default width
# The tree stage gives the clock trunk twice the width and twice the spacing on M5 to M7
# (flow/cts.tcl). M5 is a rect-only layer, and a 48 nm M5 wire with a 24 nm via landing at
# its end is not a rectangle. On the third release run's first pass that left 2,181 M5
# rect-only markers, and on a cropped window of the first closure trial the router's whole
# schedule ended with 12 markers, all M5 rect-only on trunk nets, that no later iteration
# removed. Here each layer of the rule keeps its double spacing and goes back to the
# layer's own width. The tree was built with default-width M5 parasitics (set_wire_rc
# -clock -layer M5), so its estimate already assumed this width.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  error "pre_route: the clock trunk rule is missing from the global route"
}
foreach name {M5 M6 M7} {
  set layer [$tech findLayer $name]
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    error "pre_route: the clock trunk rule has no $name entry"
  }
  puts "Clock trunk rule on $name: width [$layer_rule getWidth] to [$layer getWidth] nm, spacing [$layer_rule getSpacing] nm"
  $layer_rule setWidth [$layer getWidth]
}
