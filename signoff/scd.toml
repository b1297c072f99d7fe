# ===========================================================================
# scd.toml : sign-off configuration of the decoder
# ===========================================================================

include = "signoff/scd.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

[files]
synth = "build/synth/scd.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The layout is made with the flow's run-time copy of the SRAM LEF, which adds
# the input gate areas that the antenna check reads.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Unread inputs
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "accesses are word aligned, so the APB decode ignores the two low address bits"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2", "u_apb.core_reset_flag"]
reason = "released through the core reset synchronizer; only scan mode, which bypasses it, lets the pin set u_apb.core_reset_flag directly"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2"]
to     = ["u_apb.core_reset_flag"]
reason = "the core's synchronized reset sets the core-reset flag in the pclk domain at once, and the flag's release at a pclk edge is followed by the two stages of u_apb.u_core_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
reason = "released through the APB reset synchronizer"

# request and acknowledge
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req"]
to     = ["u_ctrl.u_req_sync.stage1"]
reason = "request of the four-phase handshake, taken into clk by u_ctrl.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.ack"]
to     = ["u_apb.u_ack_sync.stage1"]
reason = "acknowledge of the four-phase handshake, taken into pclk by u_apb.u_ack_sync"

# request and response fields
[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_addr", "u_apb.request_wdata", "u_apb.request_strb", "u_apb.request_write"]
reason = "loaded only while req is low and held while it is high, and read by the core only on the rising edge of its synchronized req"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.response_data", "u_ctrl.response_error"]
reason = "loaded on the clk edge that raises ack and held while ack is high, and captured by the APB side only while its synchronized ack is high"

# ---------------------------------------------------------------------------
# Ports the specification leaves to the implementation
# ---------------------------------------------------------------------------

# clocks and resets in func, and every port in shift, held at least to the
# spike link's budgets; the shift SDC gives the scan ports 40% of the 50 ns
# period on each side
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.6]
output_ns = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

# SRAM address and mask pins carry a 0.04 ns limit that no cell meets
[[timing.macro_pin]]
name   = ["*/addr0[*]", "*/addr1[*]", "*/wmask0[*]"]
reason = "the macro's Liberty sets 0.04 ns on address and mask pins, below any driver's transition; held to the SDC's limit"
