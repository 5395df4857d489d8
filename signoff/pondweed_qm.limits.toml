kind = "block"
kit = "asap7"
cells = 100000

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["enq_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["deq_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["cpl_*", "mbr_*"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["H*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeram7_256x34 = 1.5
fakeram7_256x32 = 1.5

[[goal]]
figure = "bench_enqueue_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_dequeue_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_relink_move_cycles"
max = 16.0

[[goal]]
figure = "bench_enqueue_to_eligible_cycles"
max = 8.0

[[goal]]
figure = "die_area_um2"
max = 34225
