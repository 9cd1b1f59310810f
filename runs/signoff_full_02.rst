.. ----------------------------------------------------------------------
.. signoff_full_02.rst : whole sign-off runs after the ECO
.. ----------------------------------------------------------------------

================================================
Runs signoff-4 and signoff-5: after the ECO
================================================

1 Setting
=========

Both runs read the layout that the flow of commit f94a2cf built from a clean
folder on 8 threads: route-03 with the ECO of eco-01, the fill, the filled
DEF and the GDS with the SRAMs as empty cells. The power sources are the
bumps at the strap crossings (commit ec7221b). Signoff-4 ran with the
pending list of that commit. It was stopped in its constraint audit, after
every layout and deck check had ended, because the list still held rows
under which nothing failed any more. Signoff-5 ran the whole set again with
the cleaned list, with ``--record``.

2 Signoff-4
===========

Every check that ended passed its items. The lines below are the report's,
shortened. The five FAIL lines name only the pending rows that had to go.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  parasitics   3 of 4 items passed   fail pending/*: nothing fails under the pending row
   FAIL  electrical   13 of 14 items passed  fail pending/*: nothing fails under the pending row
   PASS  slack        42 of 42 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  power        4 of 5 items passed   fail pending/*: nothing fails under the pending row
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  ir           2 of 3 items passed   fail pending/*: nothing fails under the pending row
   FAIL  drc          3 of 4 items passed   fail pending/*: nothing fails under the pending row
           note: the deck ran on 165 of the die's 825 windows; --seed draws others
   PASS  mutants      2 of 2 items passed

The worst paths of its timing reports are given below, in ns.

=====  ======  ========  ========
Mode   Corner  Setup     Hold
=====  ======  ========  ========
func   SS      +0.0263   +0.0256
func   FF      +0.2158   +0.0031
shift  SS      +6.9706   +0.0256
shift  FF      +7.2231   +0.0031
=====  ======  ========  ========

The static drop was 1.30% on VDD (9.1 mV) and 1.65% on VSS (11.5 mV),
against 1.55% and 3.85% in signoff-3. The ECO took the one hold miss of
signoff-3 (-0.3 ps at FF) to +3.1 ps, where the worst endpoint is now a
command data input (``cmd_data[49]`` into ``u_cmd_cdc.g_command_word[1]``),
and no pin is over its slew limit.

3 Signoff-5
===========

Signoff-5 ran every check in 74 minutes and ended in SIGNOFF PASS. The
report's last lines follow.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3106 s
   PASS  exceptions   3 of 3 items passed, 4409 s
   PASS  constrained  19 of 19 items passed, 4410 s
   PASS  clocks       16 of 16 items passed, 4411 s
   PASS  sdc          21 of 21 items passed, 4412 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS seim_asr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures are listed below.

=============================  ================================
Figure                         Value
=============================  ================================
setup_slack_ns (func, SS)      +0.026
hold_slack_ns (FF)             +0.003
clock_latency_ns (SS)          0.356
clock_skew_ns                  0.045
port_skew_ns                   0.025
clock_slew_ps (TT)             31.7
power_mw (TT)                  177.5, SRAMs 151.4
ir_drop_pct                    1.65 (VSS, 11.5 mV)
drc_violations                 0 (177,321 stock-rule markers)
router_violations              0
placed_cells                   125,734
cell_area_um2                  17,059
wire_length_um                 1,021,486
lines_percent, branches        98.9, 97.8
mutants_percent, control       86.7, 95.0
=============================  ================================

4 Left unchecked
================

The notes of the report that say what the checks leave out are listed
below.

- The RTL check rests on 20,000 random cycles for 73 of 78,602 compare
  points (the bank's EC stage registers among them); the rest is proved.
- DRC ran on 165 of 825 windows of 10 um, as the command does for a die of
  this size.
- The SRAM timing views are typical only, so paths that touch them are
  estimates, and their power is the stated macro power.
- The crossing entry for the asynchronous reset assert is listed with a
  reason and not verified.
- The shift mode was not searched for crossings.
