# ----------------------------------------------------------------------
# seim_asr_eco_tracker.toml : sign-off of the rehearsal ECO on the tracker
# ----------------------------------------------------------------------

include = ["signoff/seim_asr.limits.toml", "signoff/seim_asr_bumps.toml"]
name = "seim_asr-eco_tracker"
design = "build/eco/tracker/design.json"
patience = 3

[vars]
layout = "build/eco/tracker/layout"

# The patched RTL resynthesized, so that equiv proves the ECO netlist
# against the change itself
[files]
synth = "build/eco/tracker/synth/seim_asr.v"
def   = "$layout/final.def"
gds   = "$layout/seim_asr.gds"

# ----------------------------------------------------------------------
# Frozen masks
# ----------------------------------------------------------------------

# The ECO starts from the released layout after fill. The change joins the
# ALL term, a net that runs on M1 to M7, which is routed anew from end to
# end (eco_report.txt of make eco-tracker), so only the supply mesh on M8
# and M9 and their vias stay as released.
[frozen]
start  = "build/layout/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "metal-only rehearsal ECO: wrap_clear joins the ALL term of the tracker's invalidation hit through one spare gate"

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
# Goals of the ECO
# ----------------------------------------------------------------------

# Spares alone: no cell added, moved or resized
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# About twice the nets that the change list touches, to leave room for hold repair
[[goal]]
figure = "nets_rerouted"
max    = 16

# The release's hold target at FF holds in both modes
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.005

# ----------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------

# No [[rebuilt]] entry: the views in views/ are those of the release, and
# a rehearsal builds none of its own to compare with them.
