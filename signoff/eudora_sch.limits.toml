kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 2.0               # static drop per rail

[routing]
top_layer = "M7"                # signals M1-M7
top_supply_layer = "M9"         # power on M8-M9

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeregfile_128x64 = 1.2, fakeregfile_64x64 = 0.8 }

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS

[[timing.port]]
name = ["cmd_*", "miss_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["disp_*", "credit_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hready", "hwdata*", "hrdata*", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# SUSTAINED RATE: one insert plus one dispatch every four cycles

[[goal]]
figure = "sustained_cycles_per_dispatch"
value = "bench_sustained_cycles / bench_sustained_dispatches"
max = 4.0

[[goal]]
figure = "sustained_cycles_per_insert"
value = "bench_sustained_cycles / bench_sustained_inserts"
max = 4.0

# OUTLINE: fixed at RTL freeze, 52% starting utilization at 4:1 (core 345.6 x 86.4 um, die 349.92 x 90.72 um)

[[goal]]
figure = "die_area_um2"
max = 31745.0
