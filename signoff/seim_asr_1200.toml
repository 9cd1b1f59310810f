# ----------------------------------------------------------------------
# seim_asr_1200.toml : sign-off configuration of the 1.2 GHz grade
# ----------------------------------------------------------------------

# The same level, RTL, outline and pins as the 1.05 GHz part (seim_asr.toml),
# built by make GRADE=1200 in build/grade_1200. Its design file holds the
# grade's clock periods, which the constraints read through DESIGN_FILE.
include = ["signoff/seim_asr_1200.limits.toml", "signoff/seim_asr_bumps.toml"]
design = "design_1200.json"
patience = 3

[vars]
layout = "build/grade_1200/layout"

[files]
synth = "build/grade_1200/synth/seim_asr.v"
def   = "$layout/final.def"
gds   = "$layout/seim_asr.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/seim_asr_func.sdc"]
vars = { DESIGN_FILE = "design_1200.json" }

[[mode]]
name = "shift"
sdc  = ["constraints/seim_asr_shift.sdc"]
vars = { DESIGN_FILE = "design_1200.json" }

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

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

# The block writes its own epoch and check bits into every installed way
# (seim_asr Interface, section 3.8), so the fill word's epoch field
# [53:46] and ecc field [127:120] are never read.
[[allow]]
what   = "unread_input"
names  = ["fil_data[46]", "fil_data[47]", "fil_data[48]", "fil_data[49]",
          "fil_data[50]", "fil_data[51]", "fil_data[52]", "fil_data[53]",
          "fil_data[120]", "fil_data[121]", "fil_data[122]", "fil_data[123]",
          "fil_data[124]", "fil_data[125]", "fil_data[126]", "fil_data[127]"]
reason = "the fill word's epoch and ecc fields are ignored by specification; the block writes both itself"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# Only the command and completion FIFOs cross between core_clk and
# cmd_clk (seim_asr Specification, sections 10 and 11).
[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_cdc.command_read_gray", "u_cmd_cdc.command_write_gray",
          "u_cmd_cdc.completion_read_gray", "u_cmd_cdc.completion_write_gray",
          "u_cmd_cdc.core_reset_seen_cmd", "u_cmd_cdc.cmd_reset_seen_core"]
gated_by = ["u_cmd_cdc.core_open"]
reason = "Gray-coded FIFO pointers, each bit through an asr_sync synchroniser of the other domain, and the two reset handshake levels, each through an asr_sync synchroniser of the other domain; the core side's synchronisers are cleared while it waits for the handshake (core_open low)"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_cdc.g_command_word[*].stored", "u_cmd_cdc.g_completion_word[*].stored"]
reason = "FIFO words, written before the write pointer moves and read through the read pointer, which follows the synchronised write pointer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_rst_sync.stage_q", "u_cmd_cdc.u_core_reset_cmd_sync.stage_q"]
modes  = ["func"]
reason = "core_rst_n is asynchronous and is released through its own synchroniser in each domain"

[[crossing]]
scheme = "reset"
from   = ["cmd_rst_n"]
to     = ["u_cmd_rst_sync.stage_q", "u_cmd_cdc.u_cmd_reset_core_sync.stage_q"]
modes  = ["func"]
reason = "cmd_rst_n is asynchronous and is released through its own synchroniser in each domain"

[[crossing]]
scheme = "reset"
from   = ["u_core_rst_sync.stage_q[1]", "u_cmd_rst_sync.stage_q[1]"]
modes  = ["func"]
reason = "each domain's synchronised reset is carried into the other domain through a reset synchroniser of that domain"

# The functional flops have synchronous resets, so each reset's
# asynchronous assert reaches their reset logic through the synchronisers'
# clear. The synchronised reset then stays asserted for at least the two
# edges that its release takes, so a flop that samples the asserting edge
# late is reset at the next one.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cmd_rst_n"]
modes  = ["func"]
reason = "asynchronous reset assert into synchronous resets, held for at least two edges of each clock by the synchronisers' release; a FIFO's reading side opens only after a synchroniser has shown it the writing side held in the same reset and released, so no pointer moves under the other side whatever the reset tree's delay"

# ----------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------

# The grade shares the 1.05 GHz part's abstract and notch pin order, which
# its layout must give unchanged, and keeps its own timing models in
# views/1200, copied by make views-update GRADE=1200.
[[rebuilt]]
committed = "views/seim_asr.lef"
built     = "$layout/views/seim_asr.lef"

[[rebuilt]]
committed = "views/1200/seim_asr_*.lib"
built     = "$layout/views/seim_asr_*.lib"

[[rebuilt]]
committed = "views/notch_pin_order.csv"
built     = "$layout/views/notch_pin_order.csv"
