# pondweed_qm clocks and exceptions shared by the func and shift modes (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x34 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Board driver and load
# The hand-off's timing models are written without either (timing_model set), because
# write_timing_model counts the driver's delay into every input arc and the load into
# every clock-to-output arc, on top of the load that the top gives the model.
if {![info exists timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 4 [all_outputs]
}

# Clock domain crossings
# core_clk and fabric_clk are asynchronous. Every crossing ends in a two-flop synchroniser or
# on data that a request/acknowledge handshake holds stable, so each one is bounded to
# crossing_delay instead of being timed against the other clock.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# No hold check between asynchronous clocks. The bound above stays in force.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Resets
# Both resets are asserted asynchronously and released through a reset synchroniser in
# each domain. They reach the synchronisers' reset pins, the handshake outputs that they
# clear at once and, in test_mode, every register, so each gets a bound of its own
# domain's period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fabric_rst_n]
# Assertion is asynchronous and release is synchronised, so a hold check means nothing here.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Port budgets count from the mean clock arrival at the registers.
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$fabric 0 [get_ports fabric_rst_n]
