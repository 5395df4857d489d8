# Global and detailed routing of one cropped window, every iteration of the router
# The flow's own layer settings, from flow/fastroute.tcl under the repository root ROOT.
read_db $::env(INPUT)
set_thread_count $::env(THREADS)

source $::env(ROOT)/flow/fastroute.tcl
global_route -verbose

set start [clock milliseconds]
detailed_route -output_drc $::env(DRC) -verbose 1
puts "detailed_route wall [expr {([clock milliseconds] - $start) / 1000.0}] s"
write_db $::env(OUTPUT)
