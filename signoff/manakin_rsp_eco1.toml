# Manakin-RSP release 1.1 (ECO 1, a CFAR floor for the fine sequence) on
# sky130hd: the ECO layout made on the routed release 1.0 database
include = "signoff/manakin_rsp_eco1.limits.toml"
design = "build/eco1/src/design.json"
patience = 3

[files]
synth = "build/eco1/synth/manakin_rsp.v"
def = "build/eco1/layout/final.def"
gds = "build/eco1/layout/final.gds"

# Cells that the ECO removes (gates of the old cones and the buffers behind
# them), the new registers and the new clock cells are listed in
# build/eco1/layout/reports/frozen_except.txt, which flow/eco1.tcl writes;
# the list below is that file as of the last ECO run.
[frozen]
start = "build/manakin_rsp/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_27503_", "_27505_", "_27508_", "_27512_", "_27521_", "_27524_", "_27535_", "_27536_", "_27539_", "_27541_", "_27542_", "_27543_", "_27544_", "_27545_", "_27546_", "_27547_", "_27548_", "_27549_", "_27550_", "_27551_", "_27552_", "_27553_", "_27554_", "_27555_", "_27556_", "_27557_", "_27558_", "_27559_", "_27560_", "_27561_", "_27562_", "_27563_", "_27564_", "_27565_", "_27567_", "_27568_", "_27570_", "_27571_", "_27572_", "_27573_", "_27575_", "_27576_", "_27577_", "_27578_", "_27579_", "_27580_", "_27581_", "_27582_", "_27583_", "_27584_", "_27585_", "_27587_", "_27588_", "_27590_", "_27591_", "_27592_", "_27593_", "_27594_", "_27595_", "_27596_", "_27597_", "_27598_", "_27599_", "_27600_", "_27601_", "_27602_", "_27603_", "_27604_", "_27605_", "_27606_", "_27607_", "_27608_", "_27609_", "_27610_", "_27611_", "_27615_", "_27616_", "_27617_", "_27618_", "_27619_", "_27620_", "_27621_", "_27622_", "_27623_", "_27624_", "_27625_", "_27626_", "_27627_", "_27628_", "_27629_", "_27630_", "_27631_", "_27632_", "_27633_", "_27634_", "_27635_", "_27636_", "_27637_", "_27638_", "_27639_", "_27640_", "_27641_", "_27642_", "_27643_", "_31046_", "_31052_", "_31059_", "_31061_", "_31062_", "_31063_", "_31064_", "_31065_", "_31067_", "_31068_", "_31069_", "_31070_", "_31071_", "_31072_", "_31073_", "_31075_", "_31076_", "_31077_", "_31078_", "_31079_", "_31080_", "_31081_", "_31107_", "_31110_", "_31138_", "_31139_", "_31140_", "_31141_", "_31142_", "_31143_", "_33509_", "_33510_", "_33511_", "_46922_", "_46923_", "_47005_", "_47006_", "load_slew10747", "load_slew10748", "load_slew10749", "load_slew10751", "rebuffer18126", "rebuffer3586", "rebuffer3589", "rebuffer3608", "rebuffer3773", "rebuffer4302", "rebuffer4665", "rebuffer4670", "rebuffer4675", "rebuffer9634", "rebuffer9776", "rebuffer9777", "remap16274", "remap16275", "remap16435", "remap17262", "remap17263", "remap17303", "remap17304", "u_regs.cfg_floor_fine[0]$_DFFE_PN0P_", "u_regs.cfg_floor_fine[1]$_DFFE_PN0P_", "u_regs.cfg_floor_fine[2]$_DFFE_PN0P_", "u_regs.cfg_floor_fine[3]$_DFFE_PN0P_", "u_regs.cfg_floor_fine[4]$_DFFE_PN0P_", "u_regs.cfg_floor_fine[5]$_DFFE_PN0P_", "u_regs.cfg_floor_fine[6]$_DFFE_PN0P_", "u_regs.cfg_floor_fine[7]$_DFFE_PN0P_", "u_regs.cfg_floor_fine[8]$_DFFE_PN1P_", "u_regs.cfg_floor_fine[9]$_DFFE_PN0P_", "u_regs.cfg_floor_fine[10]$_DFFE_PN0P_", "u_regs.cfg_floor_fine[11]$_DFFE_PN0P_", "u_regs.cfg_floor_fine[12]$_DFFE_PN0P_", "u_regs.cfg_floor_fine[13]$_DFFE_PN0P_", "u_regs.cfg_floor_fine[14]$_DFFE_PN0P_", "u_regs.cfg_floor_fine[15]$_DFFE_PN0P_", "u_regs.cfg_floor_fine[16]$_DFFE_PN0P_", "u_regs.cfg_floor_fine[17]$_DFFE_PN0P_", "u_regs.cfg_floor_fine[18]$_DFFE_PN0P_", "u_regs.cfg_floor_fine[19]$_DFFE_PN0P_", "u_cdc.hold[45]$_DFFE_PP_", "u_cdc.hold[46]$_DFFE_PP_", "u_cdc.hold[47]$_DFFE_PP_", "u_cdc.hold[48]$_DFFE_PP_", "u_cdc.hold[49]$_DFFE_PP_", "u_cdc.hold[50]$_DFFE_PP_", "u_cdc.hold[51]$_DFFE_PP_", "u_cdc.hold[52]$_DFFE_PP_", "u_cdc.hold[53]$_DFFE_PP_", "u_cdc.hold[54]$_DFFE_PP_", "u_cdc.hold[55]$_DFFE_PP_", "u_cdc.hold[56]$_DFFE_PP_", "u_cdc.hold[57]$_DFFE_PP_", "u_cdc.hold[58]$_DFFE_PP_", "u_cdc.hold[59]$_DFFE_PP_", "u_cdc.hold[60]$_DFFE_PP_", "u_cdc.hold[61]$_DFFE_PP_", "u_cdc.hold[62]$_DFFE_PP_", "u_cdc.hold[63]$_DFFE_PP_", "u_cdc.hold[64]$_DFFE_PP_", "u_cdc.cfar_floor_fine[0]$_DFFE_PN0P_", "u_cdc.cfar_floor_fine[1]$_DFFE_PN0P_", "u_cdc.cfar_floor_fine[2]$_DFFE_PN0P_", "u_cdc.cfar_floor_fine[3]$_DFFE_PN0P_", "u_cdc.cfar_floor_fine[4]$_DFFE_PN0P_", "u_cdc.cfar_floor_fine[5]$_DFFE_PN0P_", "u_cdc.cfar_floor_fine[6]$_DFFE_PN0P_", "u_cdc.cfar_floor_fine[7]$_DFFE_PN0P_", "u_cdc.cfar_floor_fine[8]$_DFFE_PN1P_", "u_cdc.cfar_floor_fine[9]$_DFFE_PN0P_", "u_cdc.cfar_floor_fine[10]$_DFFE_PN0P_", "u_cdc.cfar_floor_fine[11]$_DFFE_PN0P_", "u_cdc.cfar_floor_fine[12]$_DFFE_PN0P_", "u_cdc.cfar_floor_fine[13]$_DFFE_PN0P_", "u_cdc.cfar_floor_fine[14]$_DFFE_PN0P_", "u_cdc.cfar_floor_fine[15]$_DFFE_PN0P_", "u_cdc.cfar_floor_fine[16]$_DFFE_PN0P_", "u_cdc.cfar_floor_fine[17]$_DFFE_PN0P_", "u_cdc.cfar_floor_fine[18]$_DFFE_PN0P_", "u_cdc.cfar_floor_fine[19]$_DFFE_PN0P_", "u_cfar.floor_active[0]$_DFFE_PN0P_", "u_cfar.floor_active[1]$_DFFE_PN0P_", "u_cfar.floor_active[2]$_DFFE_PN0P_", "u_cfar.floor_active[3]$_DFFE_PN0P_", "u_cfar.floor_active[4]$_DFFE_PN0P_", "u_cfar.floor_active[5]$_DFFE_PN0P_", "u_cfar.floor_active[6]$_DFFE_PN0P_", "u_cfar.floor_active[7]$_DFFE_PN0P_", "u_cfar.floor_active[8]$_DFFE_PN1P_", "u_cfar.floor_active[9]$_DFFE_PN0P_", "u_cfar.floor_active[10]$_DFFE_PN0P_", "u_cfar.floor_active[11]$_DFFE_PN0P_", "u_cfar.floor_active[12]$_DFFE_PN0P_", "u_cfar.floor_active[13]$_DFFE_PN0P_", "u_cfar.floor_active[14]$_DFFE_PN0P_", "u_cfar.floor_active[15]$_DFFE_PN0P_", "u_cfar.floor_active[16]$_DFFE_PN0P_", "u_cfar.floor_active[17]$_DFFE_PN0P_", "u_cfar.floor_active[18]$_DFFE_PN0P_", "u_cfar.floor_active[19]$_DFFE_PN0P_", "eco1_clock_0", "eco1_clock_1", "eco1_clock_2", "eco1_clock_3", "eco1_clock_4", "eco1_clock_5", "eco1_clock_6", "eco1_clock_7", "eco1_clock_8", "eco1_clock_9"]
reason = "ECO 1: the changed cones replace the old gates that drove the read data, pslverr and the CFAR detection enable; the 80 new registers hang on clock leaves and gate copies, ten of them new copies of a leaf or gate where no start net nearby had load to spare"

# ECO targets: no cell of the release 1.0 layout moves, and the ECO adds at
# most twice the difference between the two synthesized netlists (368 cells,
# from 30,950 to 31,318)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 736

[[mode]]
name = "func"
sdc = ["constraints/manakin_rsp_func.sdc"]
vars = { CLK_PERIOD = "12.5" }

[[mode]]
name = "shift"
sdc = ["constraints/manakin_rsp_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# run-time copies: antenna gate areas on the inputs, and the read data's
# unknown state after each rising edge of clk1 as a timing arc
lef = "build/eco1/layout/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "build/eco1/layout/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
# run-time copies: antenna gate areas on the inputs, and the read data's
# unknown state after each rising edge of clk1 as a timing arc
lef = "build/eco1/layout/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = "build/eco1/layout/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"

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

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]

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
