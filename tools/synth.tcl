# ==============================================================================
# synth.tcl : gatesyn synthesis of seim_asr
# ==============================================================================

set top        $::env(SYNTH_TOP)
set pass       $::env(SYNTH_PASS)
set output_dir $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow corner of all three Vts, RVT first because the first file sets the
# units. The macros come last, since their views are in ns and pF.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]] end]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# Approved cells only, less the cells that the layout adds or swaps in.
set handle [open $::env(SYNTH_DONT_USE)]
set barred [split [string trim [read $handle]]]
close $handle
set_dont_use $barred

# ------------------------------------------------------------------------------
# Registers and clock gates
# ------------------------------------------------------------------------------

# Registers keep their names, values and polarity from the RTL, so the
# equivalence check and sign-off's RTL check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Instantiated clock gates stay as written. More are inferred only on request,
# because an inferred gate's test enable is tied off and the scan step must
# then connect it to test_mode.
if {$::env(SYNTH_CLOCK_GATING)} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# The netlist is built flat, so the constraints find its registers by their
# flat names. The units pass keeps every module only to count its cells, with
# logic still optimised over the borders.
if {$pass eq "units"} {
    set_keep_hierarchy -all -across
}

# ------------------------------------------------------------------------------
# Threshold voltages
# ------------------------------------------------------------------------------

# The leakiest twin of each cell counts this much larger, which keeps SLVT to
# the paths that need it. The audit after synthesis holds the share to its
# limit.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

read_rtl -top $top -parameter TRACKER_ENTRIES=$::env(TRACKER_ENTRIES) -ignore_assertions {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis aims 5% past the layout's late derate, which placement and the
# scan swap use up.
set_timing_derate -late $::env(SYNTH_LATE_DERATE) -cell_delay

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

if {$pass eq "netlist"} {
    synthesize -effort $::env(SYNTH_EFFORT) -stages $output_dir/stages
    if {$::env(SYNTH_CLOCK_GATING)} {
        write_hints $output_dir/hints
    }
    write_netlist -flat $output_dir/$top.v

    report_results > $output_dir/reports/results.txt
    report_cell_usage > $output_dir/reports/cell_usage.txt
    report_estimate -path_count 4 > $output_dir/reports/estimate.txt
    report_checks -path_count 20 -format end > $output_dir/reports/endpoints.txt
    report_checks -path_count 5 > $output_dir/reports/paths.txt
    report_self_check > $output_dir/reports/self_check.txt
    write_register_record -flat $output_dir/reports/registers.tsv
}

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------

# Each top-level instance is one unit, and cells of the top itself count under
# its name. The crossing exceptions name flat registers and match nothing in
# this pass, so its crossings are timed as synchronous paths.
if {$pass eq "units"} {
    synthesize -effort $::env(SYNTH_EFFORT)

    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        set unit [expr {[string first / $name] < 0 ? $top : [lindex [split $name /] 0]}]
        if {![info exists cells($unit)]} {
            array set cells  [list $unit 0]
            array set flops  [list $unit 0]
            array set macros [list $unit 0]
            array set area   [list $unit 0.0]
        }
        if {[get_property $cell is_macro]} {
            incr macros($unit)
            continue
        }
        incr cells($unit)
        if {[string match *DFF* [get_property $cell ref_name]]} {
            incr flops($unit)
        }
        set area($unit) [expr {$area($unit) + [get_property $cell area]}]
    }

    set handle [open $output_dir/units/units.tsv w]
    puts $handle "unit\tcells\tflops\tmacros\tarea_um2"
    foreach unit [lsort [array names cells]] {
        puts $handle [format "%s\t%d\t%d\t%d\t%.1f" $unit $cells($unit) $flops($unit) $macros($unit) $area($unit)]
    }
    close $handle

    report_cell_usage > $output_dir/units/cell_usage_by_module.txt
    report_results > $output_dir/units/results.txt
}
