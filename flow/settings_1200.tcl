# ----------------------------------------------------------------------
# settings_1200.tcl : layout settings of the 1.2 GHz grade
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# Macro power scales with the access rate (1.2 / 1.05), rounded up
set macro_power_mw        {fakeram_256x128 4.572 fakeram_256x64 2.858 fakeram7_128x64 1.715}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The SLVT gate takes 23 to 30 ps less setup at its enable than the RVT one
# (first grade build, routed, SS), on the 14 gates whose enable a port drives.
set port_gate_master      ICGx1_ASAP7_75t_SL
# The tree builder moves each gate back towards its registers (the fill
# gate from (163.5, 24.0) to (151.7, 64.3) um on seed 1). Held where the
# move put it (FIRM through the tree, tried once), the gate drove a longer
# clock wire, was clocked earlier (enable -112 ps after the tree, against
# -40) and ended at -13 ps after the ECO, so the tree builder keeps its way.
set port_gate_pull        0.7
set port_gate_window      30.0
# The tree builder put BUFx4 below the fill link's gate (three levels for
# 120 registers), which clocked the gate 167 ps ahead of the register mean
# on the second placement seed, where its enable missed by 2.8 ps at
# sign-off. With BUFx16f below every port gate its enable read +13.9 ps in
# mode func at SS after the ECO; seed 1 gave up 2.8 ps at sign-off, where
# the fill link's data inputs, whose registers the second pad makes later,
# became the worst ends.
set port_gate_tree_buffer BUFx16f_ASAP7_75t_L

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# Setup repair may swap pins and rebuild logic, which the 1.05 GHz part
# does not need.
set setup_repair_options  {}

# Hold pads keep 8 ps of setup. The fill link's input registers have about
# 40 ps of setup at SS against +5 ps of hold at FF, and a pad that gives
# 8 ps at FF takes about 18 ps at SS; at 12 ps the repair left them at
# +4.7 ps. The guard also keeps a pad off the stem of fil_valid, whose
# gate's enable keeps about 10 ps of setup.
set hold_setup_guard      8

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# test_mode bounds the flow's paths through the reset multiplexers to the
# gated outputs, and core_rst_n sign-off's reset paths to them, both within
# one period with the output budget.
set port_trees            {test_mode core_rst_n}
set port_tree_spacing     70.0

# ----------------------------------------------------------------------
# ECO on the routed block
# ----------------------------------------------------------------------

# Setup repair resizes routed cells too, which it cannot do while they are
# locked. Locked, it left the first routed build of the grade at -62.6 ps;
# free, the same repair reached -6.3 ps with 54 resized cells.
set eco_resize_placed     1

# ----------------------------------------------------------------------
# Leakage recovery after the ECO
# ----------------------------------------------------------------------

# Data cells go back to a higher Vt, the pairs below in order, where routed
# setup at SS keeps the margin (ps). On the three layouts timed by both,
# sign-off read the worst setup from 0.9 ps worse than the flow's extraction
# (eco-01) to 5.8 ps better (nospare-1). The flow's constraints, read with
# both corners, take other reference registers for the port budgets than
# mode func at SS alone, which read the ready outputs up to 10 ps worse
# after the swaps (req1_ready +7.6 ps in func at SS where the flow kept
# 15 ps, build g10). The margin is the ECO's 10 ps, 5 ps for the thousands
# of paths that the stage brings near it at once, and those 10 ps.
set leakage_setup_margin  25

#                         from  to
set leakage_swaps {
                          L     R
                          SL    R
                          SL    L
}

# Cells on port paths keep their Vt (1 = on), the paths of the static
# ports below excepted. On seed 2 the recovery had taken req1_ready from
# +57.7 to -2.9 ps in mode func at SS, where the flow's constraints still
# read it above the 25 ps margin.
set leakage_port_paths    1
set leakage_static_ports  {core_clk cmd_clk core_rst_n cmd_rst_n scan_en test_mode}

# Each batch takes the cells whose slack clears the margin by the next step
# (ps), so the widest slack goes first.
set leakage_batch_steps   {200 100 50 25 12 6 3 0}

# The grade's SRAM inputs read hold up to 18.4 ps better on the flow's
# extraction than on sign-off's (make hold-correlation on build g12), and
# 21 ps of uncertainty in the ECO kept +8.9 ps at sign-off (build g14-2).
set sram_hold_uncertainty 21

# ----------------------------------------------------------------------
# Setup touch-up after the leakage recovery
# ----------------------------------------------------------------------

# The ECO's setup repair left a fill link data input 2.7 ps short at
# sign-off (build g14-1), because its path from the port is mostly two hold
# pads of 80 to 91 ps each at SS, which that repair keeps. Timed in mode
# func at SS alone, as sign-off times it, cells on the paths under the
# margin (ps) go to a lower Vt, the pairs below in order, for a few rounds
# and cells at most, and each keeps the hold margin at FF in both modes.
set touchup_setup_margin  10
set touchup_rounds        8
set touchup_limit         200
#                         from  to
set touchup_swaps {
                          R     L
                          L     SL
}
