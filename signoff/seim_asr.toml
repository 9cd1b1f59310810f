# ----------------------------------------------------------------------
# seim_asr.toml : sign-off configuration of the seim_asr level
# ----------------------------------------------------------------------

include = ["signoff/seim_asr.limits.toml", "signoff/seim_asr_bumps.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/layout"

[files]
synth = "build/synth/seim_asr.v"
def   = "$layout/final.def"
gds   = "$layout/seim_asr.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/seim_asr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/seim_asr_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/asr_sram_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# The specification budgets the scan ports in shift mode only. In func mode
# they sit on the west edge beside the request lanes and take that budget.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched in the layout, and the RTL ties scan_out low"
