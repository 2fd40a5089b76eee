# Manakin-RSP release 1.3 (the 100 MHz speed grade) on sky130hd: release
# 1.2's sources in a new layout at clk 10 ns, on release 1.2's outline, pins
# and power grid
include = "signoff/manakin_rsp_r13.limits.toml"
design = "build/r13/design.json"
patience = 3

[files]
synth = "build/r13/synth/manakin_rsp.v"
def = "build/r13/layout/final.def"
gds = "build/r13/layout/final.gds"

# A drop-in replacement for release 1.2 at the chip
[frozen]
start = "build/r12/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/manakin_rsp_func.sdc"]
vars = { CLK_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/manakin_rsp_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# run-time copies: antenna gate areas on the inputs, and the read data's
# unknown state after each rising edge of clk1 as a timing arc
lef = "build/r13/layout/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "build/r13/layout/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
# run-time copies: antenna gate areas on the inputs, and the read data's
# unknown state after each rising edge of clk1 as a timing arc
lef = "build/r13/layout/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = "build/r13/layout/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped at floorplan and stitched after the first global placement"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 11

[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 6.2]

[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 11.0]

# Chain 7 runs on pclk, whose scan ports keep half of its period
[[timing.port]]
name = "scan_*7]"
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM tables stop at 0.04 ns, which no cell meets at the slow corner; the SDC holds these pins to its design-wide limit of 0.75 ns"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode passes both resets straight to every register of their domain in scan"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_ack", "u_cdc.config_request", "u_cdc.event_ack", "u_cdc.event_request"]
reason = "four-phase handshake levels, each into a two-stage rsp_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, released through rsp_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.report_hold"]
reason = "frame report hold, loaded only as a FRAME_DONE request rises and still until that handshake has closed; copied on the synchronized FRAME_DONE"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.hold"]
reason = "holding copy, still while a request is open; loaded into the shadow on the synchronized request"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "s_axis_tuser[3]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "byte-address bits, the reserved tuser bit, and write-data bits above every register field"
