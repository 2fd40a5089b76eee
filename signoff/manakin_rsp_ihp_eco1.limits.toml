# Manakin-RSP reference with ECO 1 (fine-sequence CFAR floor), ihp-sg13g2, synthesized only: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 106000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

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
