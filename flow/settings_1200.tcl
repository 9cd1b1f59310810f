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

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# Setup repair may swap pins and rebuild logic, which the 1.05 GHz part
# does not need.
set setup_repair_options  {}

# Hold pads keep 20 ps of setup. At 30 the ECO left the fill link's input
# registers at +1.8 ps of hold at FF with 58 ps of setup at SS.
set hold_setup_guard      20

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
