# Manakin-RSP release 1.3 on sky130hd, flat: the 100 MHz speed grade of release 1.2.
# The specification's limits with clk at 10 ns and its setup uncertainty at 3% of
# that period. The port budgets keep the specification's delays in ns.
kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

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

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[goal]]
figure = "bench_sequence_cycles"
max = 16000

[[goal]]
figure = "bench_ramp_cycles"
max = 2000

# Outline at 45% utilization with the macros counted, 3:2: a core of about
# 6.62 mm2 and its ring (die 6.71 mm2 at the frozen RTL).
[[goal]]
figure = "die_area_um2"
min = 6550000
max = 6900000
