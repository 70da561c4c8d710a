kind = "block"
kit = "sky130hd"
cells = 76000

# corners of the specification
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

# signals on met1 to met4, met5 carries the SoC grid
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 4 mW for each SRAM while accessed
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# crossings are bounded by one mclk period
[timing]
max_delay_ns = 12.0

[[timing.clock]]
name = "mclk"
modes = ["func", "capture"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "aclk"
modes = ["func", "capture"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "sclk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# dfi on the east edge
[[timing.port]]
name = "dfi_*"
modes = ["func", "capture"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# axi on the west edge
[[timing.port]]
name = "axi_*"
modes = ["func", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# register ring and test on the north edge
[[timing.port]]
name = "ring_*"
modes = ["func", "shift", "capture"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "test_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# sustained sequential reads: 8 words per 36 mclk cycles at the dfi
[[goal]]
figure = "bench_read_cycles_per_8_words"
max = 36.0

# all seven SRAMs at their full size
[[goal]]
figure = "macro_area_um2"
min = 1722800

# outline fixed at RTL freeze: die 2883.3 x 1822.4 um, from 45% starting utilization at about 1.6:1
[[goal]]
figure = "die_area_um2"
max = 5255000
