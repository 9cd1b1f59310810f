# ----------------------------------------------------------------------
# settings.tcl : layout settings by stage
# ----------------------------------------------------------------------

set design                seim_asr
set platform_dir          $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

set tech_lef              $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs             "$platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                           $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                           $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
set macro_masters         {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
set macro_lefs            [lmap master $macro_masters {string cat $platform_dir/lef/$master.lef}]

set liberty_dir           $platform_dir/lib/NLDM
set liberty_groups        {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz \
                           OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz \
                           SEQ_%s_SS_nldm_220123.lib}
set threshold_flavors     {LVT RVT SLVT}
set liberty_files         {}
foreach flavor $threshold_flavors {
  foreach group $liberty_groups {
    lappend liberty_files $liberty_dir/asap7sc7p5t_[format $group $flavor]
  }
}
foreach master $macro_masters {
  lappend liberty_files $liberty_dir/$master.lib
}

# The fast corner reads the same groups at FF. The SRAMs have one view,
# which serves both corners.
set fast_liberty_files    [lmap file $liberty_files {string map {_SS_ _FF_} $file}]
set slow_corner           ss
set fast_corner           ff

set rc_script             $platform_dir/setRC.tcl
set rcx_rules             $platform_dir/rcx_patterns.rules

# Sign-off's extractor reads 9% less wire capacitance than the flow's at
# the default context. Neighbours one layer away, and no further, brought
# the flow within 2.7% of it and halved the hold difference at registers.
set rcx_context_depth     1
set tracks_script         $platform_dir/openRoad/make_tracks.tcl

# The FF view of these six RVT cells holds an A-to-Y timing group that the
# SS view lacks. With both corners loaded, the timer drops that group at
# FF, so hold through pin A is not timed there as the FF view has it.
# Synthesis, repair and the ECO leave them out, beside the approved list,
# whose cell choice stays as the specification defines it.
set flow_barred_cells     {XOR2xp5_ASAP7_75t_R XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R \
                           XNOR2xp5_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set site                  asap7sc7p5t
set core_margin           0.54
set target_utilization    62.0

# The outline is frozen at the heights (um) that the netlist of the frozen
# RTL gave for the target: the south band, and the west arm above the
# corner. A later netlist moves the utilization, not the outline.
set frozen_heights        {120.960 123.120}
set utilization_tolerance 1.5
set utilization_ceiling   72.0
set macro_halo            2.0
set way_channel           6.56
set context_x             20.0
set mouth_depth           8.0
set min_row_strip         14.0
set clock_strip           3.24
set height_step           2.16
set width_step            0.108

# Pins on the notch edges stop this far short of the edge, because the
# checker treats the notch as an obstruction and marks a pin that touches it.
set notch_pin_inset       0.10
set pin_layer_horizontal  M4
set pin_layer_vertical    M5
set pin_pitch_tracks      3
set pin_edge_clearance    2.0

# The abstract's obstruction on a pin layer leaves a way from the edge to
# each pin, this much (um) wider than the pin on each side, one M4 track.
set pin_access_clearance  0.048

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

set tap_cell              TAPCELL_ASAP7_75t_R
set tap_distance          25
set tap_rule_distance     30

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set signal_layers         M2-M7
set clock_layers          M4-M7
set allowed_signal_layers {M1 M2 M3 M4 M5 M6 M7}
set power_only_layers     {M8 M9}

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set power_net             VDD
set ground_net            VSS
set rail_width            0.018
set rail_pitch            0.54

# The M5 straps stand twice as close as the platform's, because the drop in
# the densest logic came mostly from the rails between straps.
#                         layer width  pitch  offset
set grid_straps {
                          {M5   0.120  2.70   0.300}
                          {M6   0.288  5.40   0.513}
                          {M7   0.544  10.80  1.200}
                          {M8   1.600  10.00  2.000}
                          {M9   1.600  10.00  2.000}
}

# Cut pitches keep the via arrays of wide straps legal: V6 wants 45 nm
# between cuts and the V8 arrays fail the stream-out check below 0.114.
set cut_pitch_M6_M7       0.078
set cut_pitch_M8_M9       0.114

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set top_layer_resistance  {M8 0.01 M9 0.01}

# Each rail's bumps stand 40 um apart, in a checkerboard with the other
# rail's; at 50 um the drop estimate passed 3%.
set bump_pitch            40.0
set bump_size             16.0
set macro_power_mw        {fakeram_256x128 4.0 fakeram_256x64 2.5 fakeram7_128x64 1.5}
set supply_volts          0.70
set cell_activity         0.2

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_swap             {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_tie_cell         TIELOx1_ASAP7_75t_R
set scan_chains_core      16
set scan_chains_cmd       1

# On the clock tree each chain is re-ordered within itself, and a link
# between flops on two leaf buffers counts this much (um) above its
# length. At 2 um the order's estimated wire equals the stitch's, with
# twice as many links inside one leaf.
set scan_leaf_penalty     2.0

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Each group stands on two rows near a point of a square grid over the
# rows that logic may take, and no nearer than the clearance (um) to a
# blockage or a macro's halo. A point whose group fits nowhere within the
# reach (um) is dropped. The group's own tie cell holds every input low.
set spare_pitch           20.0
set spare_clearance       1.0
set spare_reach           6.0
set spare_tie_cell        TIELOx1_ASAP7_75t_R

#                         name   function  master                 count
set spare_group {
                          inv1   inv       INVx1_ASAP7_75t_R      2
                          inv2   inv       INVx2_ASAP7_75t_R      1
                          buf2   buf       BUFx2_ASAP7_75t_R      1
                          buf4   buf       BUFx4_ASAP7_75t_R      1
                          nand2  nand2     NAND2x1_ASAP7_75t_R    3
                          nor2   nor2      NOR2x1_ASAP7_75t_R     3
                          and2   and2      AND2x2_ASAP7_75t_R     1
                          or2    or2       OR2x2_ASAP7_75t_R      1
                          aoi21  aoi21     AOI21x1_ASAP7_75t_R    1
                          oai21  oai21     OAI21x1_ASAP7_75t_R    1
                          xor2   xor2      XOR2x1_ASAP7_75t_L     1
                          xnor2  xnor2     XNOR2x1_ASAP7_75t_L    1
                          delay  delay     HB2xp67_ASAP7_75t_R    1
                          dff    dff       SDFHx1_ASAP7_75t_R     1
                          icg    icg       ICGx1_ASAP7_75t_R      1
                          tiehi  tie       TIEHIx1_ASAP7_75t_R    1
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Static inputs whose wire is built as a fixed buffer tree at placement,
# the buffer, the trunk's spacing and the reach of a group of loads (um)
set port_trees            {}
set port_tree_buffer      BUFx12f_ASAP7_75t_L
set port_tree_spacing     50.0
set port_tree_reach       30.0

set place_density         0.70
set place_seed            1
# A build of its own may draw another placement (PLACE_SEED from make).
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
  set place_seed $::env(PLACE_SEED)
}
set dont_use_cells        {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The platform's clock wire estimate (51 ohm/um) is that of a thin wire,
# and the trees run on M5 (19 ohm/um).
set clock_wire_layer      M5
set clock_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer     BUFx24_ASAP7_75t_L
set clock_max_skew        40
set clock_cluster_size    24
set clock_min_registers   10
# Tree nets that drive no register and span more than this (um) take the
# tree builder's rule of double spacing. Shorter nets matched the routes
# within 3 ps on the release 1.4 layout of the part.
set clock_spacing_span    150
# Clock gates whose enable an input port drives, and the master that they
# take before the tree. Empty keeps them as synthesized.
set port_gate_master      {}
# Share of the way to its port's pin that such a gate is moved
set port_gate_pull        0.0
# After the tree, each such gate's clock is padded with this buffer, at most
# this many, until its enable keeps the slack (ps), as far as its registers
# stay within the window (ps) of the register mean. The step is about one
# pad's delay.
set port_gate_pad         BUFx2_ASAP7_75t_L
set port_gate_pads        6
set port_gate_slack       20.0
set port_gate_window      25.0
set port_gate_step        15.0
# Master of the clock buffers below such a gate, or empty to keep the tree
# builder's
set port_gate_tree_buffer {}

# The SRAMs' clock pins are taken off the tree and driven by buffers of
# their own, hung on a buffer of the register tree. Each SRAM clock is built
# to arrive the lead (ps) before the mean register arrival at SS, within the
# tolerance on the routes, because every SRAM input needs 50 ps of hold and
# the SRAM read and write paths have over 80 ps of setup slack. The tree
# stage aims the early margin further ahead, since estimates of the long
# branch wires ran up to 58 ps off the routes, and takes a tap within the
# tap tolerance of that aim, searching from the first reach (um) out to the
# second. It measures the branches again after each choice, up to the
# passes below, and hangs at most one feed on a tap, because each feed
# delays the tap's own registers (3 to 5 ps on a BUFx4 leaf). The
# global-route stage and the ECO pad each branch up to its target with
# buffers of about the pad delay on the routes.
set sram_clock_pin        clk
set sram_clock_buffer     BUFx12f_ASAP7_75t_L
set sram_tap_reach        120.0
set sram_tap_reach_max    240.0
set sram_tap_tolerance    10
set sram_tap_feeds        1
set sram_tap_passes       4
set sram_clock_lead       20
set sram_clock_early      50
set sram_clock_tolerance  15
set sram_pad_delay        18
set sram_pad_limit        8

# Limits of the clock table, on late arrivals at each corner (ps)
set clock_skew_limit      60
set sram_offset_limit     50

# ----------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------

# The HB delay cells are approved but fall under the *xp* bar above. Hold
# repair alone may use them, mostly on the scan chains at FF.
set setup_margin          0
set setup_repair_options  {-skip_pin_swap}
set hold_buffer_percent   20
set hold_delay_cells      {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Hold repair pads the first driver along a path whose loads miss hold,
# which on a port is the net into its input buffer, ahead of every sink.
# It moves on to the next driver only where the pad would take setup at SS
# under this guard (ps), so the pad lands on the branch to the late
# registers and not on a stem that also feeds a clock gate enable.
set hold_setup_guard      30

# Hold is repaired in full only on the routes, by the ECO. The tree stage
# and global route repair only where an end misses the ECO's margin by
# more than their estimates can read worse than the routes (ps, largest
# difference at a register end of hold-0). No repair keeps slack in hand
# above its margin; the options that say so come from the tool's make
# include. A repaired chain of delay cells is then replaced by fewer,
# larger ones, keeping this guard (ps).
set placement_hold_error  15
set groute_hold_error     19
set delay_chain_guard     1.0

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Each way channel was planned for about 396 nets on the 420 vertical
# tracks of M3, M5 and M7, so the vertical layers keep all but a tenth of
# their capacity. The horizontal layers overflowed at the south edge with
# 0.5, 0.3 and 0.2 on M2, M4 and M6, and keep less in hand since.
#                         layer adjustment
set groute_adjustments {
                          M2    0.30
                          M3    0.10
                          M4    0.15
                          M5    0.10
                          M6    0.10
                          M7    0.10
}
set groute_iterations     50
# Estimate every net on the routes again after the SRAM clock pads are
# legalized, ahead of the repair. On stale placement estimates the repair
# missed the lanes' output words, whose long paths the ECO then buffered
# in the corner east of the south payload pair, where the router could not
# close (717 violations on the part, build p14-1) and
# the grade read -72.9 ps at the end of the stage (first grade build).
set groute_estimate_again 1

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

set route_iterations      64

# The router stops after this many seconds of wall time, with any
# violations left, and the stage still writes its database.
set route_time_limit      2400

# ----------------------------------------------------------------------
# ECO on the routed block
# ----------------------------------------------------------------------

# Sign-off extracts its own parasitics and reads hold at FF worse than the
# flow: at registers by up to 7.5 ps, through the capacitance of the data
# cells' loads, and at SRAM inputs by up to 14.1 ps, through the coupling
# that it lumps at the far end of the long SRAM clock feeds. The margin of
# each class is its difference and the 5 ps that sign-off must keep. The
# SRAM class gets its own by a hold uncertainty on the SRAM clock pins in
# the ECO alone, which stands in place of the clocks' 8 ps there. Rounds
# repeat until routed hold meets the margin less the slack. Slew reads
# about 8% higher in sign-off. The SRAM inputs of the longest clock feed,
# u_bank1.u_way3, read hold 28.9 ps better on the flow's extraction than
# on sign-off's, whose clock reaches that SRAM 34 ps later (build rel14-p1,
# wd_in[1]), and 15 and 21 ps of uncertainty left them at -8.5 and -2.1 ps
# at sign-off (builds p14-2 and rel14-p1). The ECO repairs the SRAM inputs
# with 30 ps of hold uncertainty in place of 8, which covers 28.9 ps and
# 3 ps more at sign-off.
set eco_hold_margin       13
set sram_hold_uncertainty 30
set eco_hold_slack        1
# On the grade at 6b055f8 the rounds added 4,836, 59, 28 and 7 cells and
# hold read -30.7, -19.4, -32.8 and -2.5 ps, still short of the margin, so
# up to six rounds may run; the part met it in its fourth.
set eco_rounds            6
set eco_slew_margin       10

# Paths that global route left with slack on its estimates lose up to
# 60 ps once routed, mostly the lanes' output words. Each round therefore
# repairs setup on the routes' extraction first, to this margin (ps).
set eco_setup_margin      10
# The routed cells are locked through each round's repair, which therefore
# can add cells and not resize any.
set eco_resize_placed     0

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Every gap in the rows is filled after routing, the widest cells first.
# Decap cells take most of it, which keeps the count of fill instances
# low and puts charge beside the logic. Each Vt has its own fill, because
# a gap beside an LVT or SLVT cell takes that cell's implant.
set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# ----------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------

# The 1.05 GHz part takes the values above. Another grade (GRADE from the
# make file) sets what differs in settings_GRADE.tcl, read last.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne "" && $::env(GRADE) ne "1050"} {
  source [file join [file dirname [info script]] settings_$::env(GRADE).tcl]
}
