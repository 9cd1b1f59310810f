.. ----------------------------------------------------------------------
.. signoff_full_01.rst : first whole sign-off run
.. ----------------------------------------------------------------------

=========================================
Run signoff-3: the first whole sign-off
=========================================

1 Setting
=========

``signoff run signoff/seim_asr.toml -D layout=... -j 8`` ran every check on
the layout of route-03 with its fill and its first GDS (commit db0e4b9,
before the ECO stage). It read the synthesized netlist, the filled DEF and
the GDS, timed both modes at SS and FF on its own extraction, and took the
72 supply bumps as power sources. The run took 88 minutes, most of it in
the constraint audit behind the sdc, constrained, exceptions and clocks
checks.

2 Result
========

The lines of the report that failed or stayed open follow, shortened.

.. code-block:: text

   FAIL  structure    fail unread_input: 16 unread inputs not listed:
                           fil_data[120], fil_data[121], ... and 11 more
   FAIL  crossings    fail unlisted/func: 5801 crossings with no [[crossing]] entry
   OPEN  electrical   fail slew/func/SS: 1 pins over; worst hold31061/Y 0.3471 ns
                           (at most 0.32)
   FAIL  slack        fail hold/func/FF: -0.000302 ns, u_bank1.is_word_q[99]$_DFF_P_/QN
                           to u_bank1.u_way3.u_ram/wd_in[99]; 1 of 52881 endpoints
   OPEN  ir           fail drop/VSS: 3.852 % (at most 3), 27 mV at
                           u_tracker.g_payload[0].u_payload.u_ram
   OPEN  drc          fail rule/M4.S.2: 128 markers; fail rule/M4.W.5: 8 markers
   FAIL  parasitics, lvs, power
                      fail pending/*: nothing fails under the pending row

Placement, size, design, grid, bench, coverage, equivalence with the
synthesized netlist and with the RTL, macros, corners, the gate-level
simulation, routing (with the fill cells), mutants, sdc, constrained,
exceptions and goals passed, and clocks passed all its items. The record
check stopped with an error, because runs/signoff.csv held no row yet. The
run's figures included a workload power of 177.41 mW and a setup slack of
+30.9 ps. The port
buffers, missing in run signoff-2, now pass, and the SRAM clock nets carry
their parasitics.

3 Causes and fixes
==================

The table below gives each miss, what was read to find its cause, and the
fix that went into the next run.

============  ==========================================  ===========================================
Check         Cause                                       Fix
============  ==========================================  ===========================================
structure     The fill word's epoch [53:46] and ecc       Listed under [[allow]] with the reason
              [127:120] fields are ignored by the         (commit edda89f).
              interface.
crossings     The configuration listed no crossing. The   The Gray pointers, FIFO words, reset
              drafts named the Gray pointers, the FIFO    synchronizers and the asynchronous assert
              words and the resets. The raw resets also   into synchronous resets are listed
              reach every flop's synchronous reset        (edda89f). A run of crossings alone then
              through the synchronizers' clear.           passed 8 of 8.
slack         The flow's extraction read this endpoint    ECO stage on the routed block with an 8 ps
              at +3.6 ps, sign-off's at -0.3 ps.          hold margin (101eb63).
electrical    A hold buffer on a wide net, 329 ps on      Slew repair with a 10% margin after the
              the flow's extraction and 347 ps here.      ECO's hold repair.
ir            Each VSS feed point lay between two via     Feed points moved onto the strap crossings
              arrays of its M9 strap, and the analysis    (ec7221b). An own analysis of the same
              reached the grid only through the farther   layout dropped VSS's mean drop to a
              one, 7 um away (the VSS minimum drop was    quarter.
              10.6 mV against 2.1 mV on VDD).
drc           The SRAMs' LEF pins were streamed into      The SRAMs are streamed as empty cells, as
              their cells, and their M4 supply bars end   the stock flow does (f94a2cf).
              24 nm from the signal pins.
============  ==========================================  ===========================================

The rows for parasitics, LVS, power and clocks were removed from the
pending list, since nothing fails under them now. VDD dropped 1.55%.
