# Napoli-WDE sign-off configuration: paths and lists that follow the implementation
include = "signoff/napoli_wde.limits.toml"
design = "design.json"
patience = 4

# The stage whose database and GDS are judged: the final database, which make signoff passes as
# SIGNOFF_STAGE, the last ECO stage when the flow has one.
[vars]
stage = "6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/$stage.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/napoli_wde.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/napoli_wde.sdc"]

# DRC runs the kit's density deck too. It bounds each metal's density from above over the whole die and has
# no minimum, so the block takes no metal fill for it.
[decks]
density = true

# kit memories
# The flow's run-time LEF copies give every SRAM input a gate area, which the kit's LEFs lack, so
# that antenna checks see the gates behind those pins.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# The SRAM views are characterized for at most 0.04 ns of transition on the address and mask inputs,
# and sign-off holds addr0 and wmask0 to that limit: each is driven by a clkinv_16 beside the macro,
# fed by an inv_16 and that by a buf_8.
[[timing.macro_pin]]
name = ["*.u_macro/addr1*"]
reason = "address of the unused second port, tied to a constant"

[power]
mode = "func"

# ports: drivers and loads as the plan gives them, every port and mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# scan ports: a quarter of the period outside the block in each mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# functional ports keep their budgets while the clocks run at the shift period
[[timing.port]]
name = ["desc_*", "sts_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["rdreq_*", "rdat_*"]
modes = ["shift"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]

[[timing.port]]
name = ["rx_*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["pdu_*"]
modes = ["shift"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

# Scan is stitched after placement: the RTL ties the scan outputs low, and the layout drives them
# from the chain ends. Both netlists are compared with scan and test mode held off.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement, so the RTL only ties the scan outputs low"

# clock domain crossings
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_r2t_cdc.in_ready", "u_win_cdc.in_ready"]
reason = "asynchronous clear of the two clk_rx ready flops, whose D stays 0 until core_up_rx shows the core out of reset, so the release of the clear cannot set them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.first", "u_core_reset.second"]
modes = ["func"]
reason = "asynchronous assertion, release through two flops of clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_rx_n"]
to = ["u_rx_reset.first", "u_rx_reset.second"]
modes = ["func"]
reason = "asynchronous assertion, release through two flops of clk_rx"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.second", "u_rx_reset.second"]
reason = "each domain's reset state, a level taken into the other domain over two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_r2t_cdc.write_gray", "u_r2t_cdc.read_gray_core", "u_r2t_cdc.read_pointer[3]", "u_win_cdc.write_gray", "u_win_cdc.read_gray_core", "u_win_cdc.read_pointer[3]"]
stages = 3
reason = "Gray-coded FIFO pointers over three flops; the top bit of a 4-bit Gray count equals the binary pointer's, so synthesis shares that flop"

[[crossing]]
scheme = "qualified"
from = ["u_r2t_cdc.g_entry[*].stored", "u_win_cdc.g_entry[*].stored"]
to = ["u_r2t_cdc.out_data", "u_win_cdc.out_data"]
reason = "FIFO entries, read only below the synchronized write pointer"

# outline fixed at RTL freeze, from 46% starting utilization of the frozen netlist
[[goal]]
figure = "die_width_um"
min = 3103.0
max = 3104.2

[[goal]]
figure = "die_height_um"
min = 2074.8
max = 2076.0
