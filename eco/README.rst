.. ----------------------------------------------------------------------
.. README.rst : rehearsal ECOs of seim_asr
.. ----------------------------------------------------------------------

===================
Rehearsal ECOs
===================

1 Purpose
=========

Each rehearsal is a small functional fix to the RTL that is carried into
the released layout as a metal-only ECO on the spare cells. The two
rehearsals test the ECO flow and change no release: each patch is applied
to a copy of the RTL in build/eco/NAME, and neither is built by ``make
signoff`` or by CI. They were made on the layout of release 1.2 and run at
commit 9045459. Their change lists name nets and gates of that layout, so
they do not serve the layout of the RTL frozen at e4b6872. Each rehearsal is listed below with
the register that it changes and the place of its logic in the layout.

=======  ============================  ============================  ==========================  =========================
Name     Fix                           Registers whose input moves   Changed logic               Spares of the change list
=======  ============================  ============================  ==========================  =========================
tracker  an epoch wrap retries every   u_tracker.parked, ready,      the 24 invalidation-hit     1 and2 (group g058)
         parked entry                  retry, inflight, fetch_state  gates at x 115 to 126 um,
                                       and refetch of all 24         y 117 to 120 um
                                       entries
bank     a double tag match in bank 2  new u_bank2.tc_double_q,      the hit compare of bank 2,  1 and2, 2 nand2, 2 nor2,
         counts as a word error        read by the EC and XR         x 202 to 223 um,            1 aoi21, 1 or2, 1 inv,
                                       registers                     y 9 to 24 um                1 dff (group g009)
=======  ============================  ============================  ==========================  =========================

2 Tracker
=========

The banks clear every valid bit on an epoch wrap of an INDEX command, as
they do for INV_ALL (seim_asr Specification, section 9), while the
tracker marks only the entries that match the index. The patch feeds the
command unit's ``wrap_clear`` to the tracker, where it joins the ALL term
of ``inv_hit``, so that an act with a wrap turns every parked entry into a
retry. No register is added. The ALL term is one net into the 24
invalidation-hit gates of the entries, which the layout places at the
corner of the L beside the CAM keys and the ``cam_vector`` row, where the
invalidation and CAM key broadcasts arrive from the south edge. The ECO
is one spare AND2 of ``not ALL`` and the inverted output of the
``wrap_clear`` flop, which drives the 24 gates in place of the old term.
It suits the rehearsal because it reaches a net of high fanout on the
west arm through a long wire from the command unit, with no flop.

3 Bank
======

A tag bit flipped into another way's tag gives two ways that match. The
first is taken, and its word can pass its check while it belongs to
another key. The patch registers the double match in TC (``hit_way !=
hit_pick``) in a new flop ``tc_double_q`` and counts it in EC as a word
error, so the lookup is resolved as a miss and the way is cleared, as a
failed check does. The parameter ``DOUBLE_MATCH_CHECK`` enables it in
bank 2 alone, so that the rehearsal needs exactly one flop. The hit
compare of bank 2 is placed in the south arm under the notch, below the
way row of bank 2. The ECO takes nine cells of the spare group g009
beside it. Five gates form the double match from the way terms of the hit
compare, and the spare flop samples it on the ``core_clk`` leaf that
clocks ``u_bank2.tc_hit_q``. An inverter, an OR2 and a NOR2 put it into
the lookup's miss term and the valid-bit write. The word error of the
SEC-DED syndrome arrives late, so the OR2 joins the double match to the
early side of the miss term, the tag hit, and the NOR2 takes the place of
the word error's inverter, whose input goes to the tie net. A first list
that put two gates after the word error left -45.5 ps of setup at SS on
``u_bank2.queue_use_q[3]``, and one OR2 there left -17.9 ps, both on the
release 1.2 layout, so the stage failed them. It suits the rehearsal because a spare flop joins the routed
clock tree and its setup and hold must close.

4 Testbench
===========

The testbench does not see either change. Its context run wraps the epoch
of index 12 after 256 advances, and no run makes a double tag match. With
each patch, every run of ``make bench-assert`` gave a log equal to that of
the released RTL byte for byte, so a gate-level simulation of an ECO
netlist cannot tell a wrong connection of the new gates. The equivalence
proofs below carry that check, and no function check of sign-off is
expected to fail by design.

5 Change lists
==============

Each eco/NAME/changes.txt was written by hand on the released synthesized
netlist. The logic of the change was found in that netlist and mapped onto
the nearest spare group in the layout with spares. Cell and net names of
synthesis stay in every layout built from the same netlist, so the lists
name only those, the spares and one clock net. The clock net is the leaf
of the routed tree that clocks ``u_bank2.tc_hit_q``, and its name must be
read again from the final DEF of each new layout.

Before any layout, each list was applied to the released synthesized
netlist and proved equivalent, register by register, to the patched RTL
resynthesized. ``make eco-diff-NAME`` proves that the patched and released
netlists differ only at the registers of eco/NAME/differs.txt.

6 Targets
=========

The rehearsals build by the targets below, which take ``ECO_START`` as the
layout to start from (build/layout by default).

==========================  =================================================================
Target                      What it does
==========================  =================================================================
make eco-rtl-NAME           copies rtl/ to build/eco/NAME/rtl, applies the patch, lints the
                            copy and writes build/eco/NAME/design.json
make eco-synth-NAME         synthesizes the copy as the main synthesis does, into
                            build/eco/NAME/synth/seim_asr.v
make eco-diff-NAME          proves the patched netlist different from the released one only
                            at the listed registers
make eco-NAME               the two above, the ECO stage with eco/NAME/changes.txt into
                            build/eco/NAME/layout, then the cell audit, the routed chain
                            check, the routed scan shift and the routed clock table on it
make eco-signoff-NAME       ``signoff run signoff/seim_asr_eco_NAME.toml``
==========================  =================================================================

Each sign-off configuration stands alone. It includes the locked limits and
the bumps, freezes the base layers, pins, pin order, outline and the wire
layers that its change leaves as released (V7 to M9 for the tracker, V5 to
M9 for the bank) against the start's final DEF, and takes the
patched RTL and its netlist. It has no ``[[rebuilt]]`` entry, because a
rehearsal builds no views.

7 Records
=========

Both rehearsals were run on the final database of release 1.2 (2997e9a,
whose build equals signoff-8's) with ``make eco-NAME`` on 4 and 6 threads,
and each was signed off by ``make eco-signoff-NAME`` on 8 threads, one
after the other, with ``--record`` (runs eco-bnk-1 and eco-trk-2).
The first run of the tracker, eco-trk-1, was made without
``--record`` and passed every check but ``record``, which found no rows
for the variant in runs/signoff.csv. Every own check of
``make eco-NAME`` passed on both results: the cell audit with the spares
counted apart, the routed chain check (68 spare flops off the chains, the
used one included), the routed scan shift of 17 chains and the routed
clock table. The figures are given below.

================================  ==============================  ================================
Figure                            tracker                         bank
================================  ==============================  ================================
cells added, removed, resized,    0, 0, 0, 0                      0, 0, 0, 0
moved (sign-off frozen)
nets rerouted (sign-off frozen)   5                          21
spares used by function           and2 1                          and2 1, nand2 2, nor2 2, aoi21 1,
                                                                  or2 1, inv 1, dff 1
route kept by the stage           incremental (held changed the   held (incremental changed 13
                                  same 13 layers)                 layers)
layers whose shapes changed       M1 to M7, V1 to V6              M1 to M5, V1 to V4
layers frozen in sign-off         V7, M8, V8, M9                  V5 to V8, M6 to M9
ECO stage wall time               214 s                           183 s
sign-off                          SIGNOFF PASS, 29 passed                       SIGNOFF PASS, 29 passed
================================  ==============================  ================================

The slack of the paths through the touched nets, before and after, is
given below in ps, on the stage's extraction in mode func. The last rows
give the worst slack of the whole block on the same extraction, and that
of sign-off after the change.

===========================  ===============  ==============  ==============  =============
Paths                        SS setup before  SS setup after  FF hold before  FF hold after
===========================  ===============  ==============  ==============  =============
tracker, touched nets        +23.3            +23.3           +12.2           +12.2
bank, touched nets           +55.8            +42.2           +14.3           +15.6
bank, new flop D             none             +189.7          none            +61.6
bank, from the new flop      none             +382.5          none            +88.1
block, either ECO            +10.3            +10.3           +8.4            +8.4
sign-off, tracker            +24.8            +24.8           +7.9            +7.9
sign-off, bank               +24.8            +24.8           +7.9            +7.9
===========================  ===============  ==============  ==============  =============

The worst path through the tracker's touched nets ends at
``u_fill_link.g_install[0].word_q[69]``, far from the change, and did not
move. The bank change costs 13.5 ps on ``u_bank2.queue_use_q[3]``, the
end that the first change lists had failed, and no hold repair was needed
in either rehearsal.
