# nilgai_cse_eco limits, from the specification: the same as release 1.0
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling; the planned 50,000 placed cells were an estimate, and one round unit synthesizes to about 101,000

[limits]
ir_drop_pct = 3                # static drop on each rail

[timing]
max_delay_ns = 0.941           # longest bound on a clk/hclk crossing or an asynchronous input

# core clock, 1.0625 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# fabric clock, 400 MHz, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

# scan shift, every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# north edge, L2 slice, 40% of the core period
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# south edge, frame-buffer partition, 45% of the core period
[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# west edge, AHB-Lite and interrupt, on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# scan data in shift, 40% of the shift period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# every other port and mode, clocks and resets too
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 for power

# 4 mW for each SRAM at full rate, for IR
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 4.0
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_64x256 = 4.0

# one 64-byte line with its node update every 90 cycles at one round unit (N_ROUND_UNITS = 1 by the sizing rule)
[[goal]]
figure = "bench_save_line_cycles"
max = 90

[[goal]]
figure = "bench_restore_line_cycles"
max = 90

# restore data beat from south input to north output, when its keystream is ready
[[goal]]
figure = "bench_restore_beat_cycles"
max = 4

# restore last beat with its verify result
[[goal]]
figure = "bench_restore_last_cycles"
max = 24

# outline fixed at RTL freeze, 481.68 x 120.42 um for 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 58004
