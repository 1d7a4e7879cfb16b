# PAMPAS-MIE limits from the block specification
kind = "block"
kit = "asap7"
cells = 164000                    # ceiling: twice the specification's estimate of 82,000

[limits]
ir_drop_pct = 2.0                 # static drop per rail

[routing]
top_layer = "M7"                  # signals on M1 to M7
top_supply_layer = "M9"           # M8 and M9 carry power

# IR drop is judged at the slow corner with each SRAM at 2.5 mW
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_128x64 = 2.5
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram_256x64 = 2.5

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833                 # 1.2 GHz, the CK of LPDDR5X-9600
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0                   # 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

# Port budgets by interface, outside delay
[[timing.port]]
name = "w_*"
modes = ["func"]
input_ns = [0.0, 0.300]           # west edge, the encryption lanes abut
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.400]           # east edge, the controller is across a channel
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]             # register ring, north edge
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Sustained line rate on sequential lines with hitting metadata: one line per cycle with 8 lanes
[[goal]]
figure = "line_rate_per_lane_share"
value = "bench_lines_per_kcycle / (125.0 * bench_mac_lanes)"
min = 0.98

# A read whose metadata hits is returned verified within 7 cycles of its data
[[goal]]
figure = "bench_max_read_verify_cycles"
max = 7

# Outline fixed at RTL freeze: a 1.25:1 rectangle sized for 56% starting utilization
[[goal]]
figure = "die_area_um2"
min = 91990
max = 92080

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.2475
max = 1.2525
