# pondweed_qm constraints for the implementation flow (ps, fF)
# The functional mode with test_mode and scan_en left free, so that the flow also times the
# shift paths through the scan flops and the clock gates and repairs their hold.
set test_pins_free 1
source constraints/func.sdc

# Clock slew
# Sign-off allows 60 ps at every clock pin at the typical corner. The tree is built to that
# figure at the slow corner, which leaves the typical corner its margin.
set_max_transition 60 -clock_path [all_clocks]

# Reset bypass in test mode
# With test_mode free, each reset port also reaches every register of its domain through
# the synchroniser's test bypass. That path is live only in test mode, where the shift
# constraints bound it by the shift period, so the flow gives it the same bound. The
# synchronisers' own reset pins, and that of the AHB-Lite slave's early release, keep the
# functional bound of one period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins {*u_core_rst_sync.stage*/RESETN *u_enq_rst_sync.stage*/RESETN *u_port_rst_sync.stage*/RESETN}]
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_pins {u_fabric_rst_sync.stage*/RESETN u_fabric_rst_early.stage*/RESETN}]
