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

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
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
# Ports the specification leaves to the implementation
# ---------------------------------------------------------------------------

# clocks and resets in func; every port in shift, where scan takes 40% of the
# 50 ns period on each side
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
