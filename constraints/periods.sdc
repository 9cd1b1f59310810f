# ==============================================================================
# periods.sdc : clock periods of the grade, from its design file
# ==============================================================================

# Each speed grade writes its clock periods once, in its design file, which
# the testbench and the power check read as well: design.json for the
# 1.05 GHz part, design_1200.json for the 1.2 GHz grade. DESIGN_FILE names
# the grade's file, from the project's root; without it the 1.05 GHz part's
# is read. The file gives ns and the constraints are in ps.

proc design_period_ps {design_file port} {
    set handle [open $design_file]
    set text [read $handle]
    close $handle
    # The clock's own object in the clocks list, in any key order
    set entries [regexp -all -inline {\{[^{}]*\}} $text]
    set found {}
    foreach entry $entries {
        if {[regexp "\"port\"\\s*:\\s*\"$port\"" $entry]
            && [regexp {"period_ns"\s*:\s*([0-9]+(\.[0-9]+)?)} $entry -> period_ns]} {
            lappend found $period_ns
        }
    }
    if {[llength $found] != 1} {
        error "periods.sdc: $design_file gives [llength $found] periods for $port, not one"
    }
    return [expr {round([lindex $found 0] * 1000.0)}]
}

set design_file design.json
if {[info exists ::env(DESIGN_FILE)] && $::env(DESIGN_FILE) ne ""} {
    set design_file $::env(DESIGN_FILE)
}

set core_period_ps [design_period_ps $design_file core_clk]
set cmd_period_ps  [design_period_ps $design_file cmd_clk]

# One period of the faster clock bounds every crossing, reset and test
# control in mode func.
set fast_period_ps [expr {min($core_period_ps, $cmd_period_ps)}]
