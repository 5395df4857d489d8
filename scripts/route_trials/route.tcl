# Global and detailed routing of one cropped window, iteration 0 only
read_db $::env(INPUT)
set_thread_count 4

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose

# End iteration 0 stops after the first pass, so the report holds its markers.
set start [clock milliseconds]
detailed_route -droute_end_iter 0 -output_drc $::env(DRC) -verbose 1
puts "detailed_route wall [expr {([clock milliseconds] - $start) / 1000.0}] s"
write_db $::env(OUTPUT)
