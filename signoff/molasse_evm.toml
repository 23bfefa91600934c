# Molasse-EVM sign-off configuration

include = "signoff/molasse_evm.limits.toml"
design = "design.json"

# 45,000 cells and eight macros, flat: every tool gets four times its
# default time
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The flow reads copies of the SRAM abstracts with an antenna gate area on
# every input, which the kit's LEF lacks. Sign-off reads a copy of each SRAM
# view whose address and mask pins are limited to the transition that their
# fixed buf_16 drivers give in the layout, in place of the 0.04 ns that no kit
# cell meets, because an SDC limit can't name an instance pin. The view is
# typical only, so it serves every corner.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { slow = "build/flow/kit/signoff/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", typical = "build/flow/kit/signoff/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "build/flow/kit/signoff/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "build/flow/kit/signoff/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", typical = "build/flow/kit/signoff/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/flow/kit/signoff/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

# The specification budgets no scan port in functional mode. The SDCs time
# each chain's ports at 40% of its clock's period in both modes.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 40.0]

# The specification budgets 5 mW for each SRAM macro in the IR analysis. The
# command adds this to whatever the macro's Liberty states, so the drop is
# taken with somewhat more than the budget.
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "Every register is a whole 32-bit word, so the byte offset in paddr[1:0] selects nothing. The slave starts an access on psel in the setup phase and holds pready low until the core answers, so penable carries nothing that it needs."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every flip-flop for its scan twin at the floorplan and stitches the chains by location after placement. The scan ports are declared in the RTL with scan_out tied low."

# Gray pointers, both directions
[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_buffer.wr_gray*", "g_lane*.u_buffer.rd_gray*"]
reason = "5-bit Gray write and read pointers of each lane buffer, one sync_2ff a bit"

# Levels and toggles between a lane and the core
[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_buffer.hold*", "g_lane*.u_buffer.overflow_toggle*", "u_core_reset.stage2*"]
reason = "The lane's hold level and overflow toggle cross to the core, and the core's reset level to every lane and to the APB side, each through a sync_2ff"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_reg", "u_csr.ack_reg"]
reason = "Request and acknowledge of the APB handshake, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write*", "u_apb.req_addr*", "u_apb.req_wdata*", "u_csr.ack_rdata*", "u_csr.ack_error*"]
reason = "Address, data and direction held by the APB slave from the request until the acknowledge returns, and read data and error held by the register file until the request falls"

# Lane buffer words
[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_buffer.g_entry*"]
reason = "Buffer words written on the lane clock and read by the core only below the synchronized write pointer"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_lane0_n", "rst_lane1_n", "rst_lane2_n", "rst_lane3_n", "rst_apb_n"]
modes = ["func"]
reason = "Asynchronous reset inputs, each asserted at once and released through its own reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_lane0_n", "rst_lane1_n", "rst_lane2_n", "rst_lane3_n", "rst_apb_n"]
modes = ["shift"]
reason = "With test_mode set the tester drives each reset past its reset_sync, in step with the test clock"

# Faults of this project
[[fault]]
patch = "tests/faults/late_timing_step.patch"
fails = "bench"
