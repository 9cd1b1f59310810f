.. ----------------------------------------------------------------------
.. runs.rst : table of runs
.. ----------------------------------------------------------------------

=======
Runs
=======

Each row is one run that decided something. Slack is setup at SS in
``func`` unless said otherwise; hold is at SS and FF. Area is standard-cell
area without macros (for placed runs, the placement report's area less
26,725 um2 of macros). Records are in the files named in the last column.

=========  =======  ==========  ===========  ==========  ==========  ========  =====  ==========  ======================
Run        Commit   Stage       WNS (ns)     TNS (ns)    Hold (ns)   Overflow  DRC    Area (um2)  Record
=========  =======  ==========  ===========  ==========  ==========  ========  =====  ==========  ======================
synth-01   85608af  synthesis   -0.41 (est)  n/a         n/a         n/a       n/a    11,374      synth_01_depth.rst
place-01   85608af  placement   -0.307       -231.6      n/a         n/a       n/a    13,716 (*)  place_01_timing.rst
place-02   85608af  placement   -0.114       -4.66       n/a         n/a       n/a    13,716 (*)  place_01_timing.rst
place-03   d001f05  placement   0.000        0.000       n/a         n/a       n/a    15,263      place_01_timing.rst
cts-01     df8d311  clock tree  0.002        0.000       0.004       n/a       n/a    16,461      cts_01.rst
groute-01  df8d311  global rte  -0.095       -1.880      -0.018      1,169     n/a    16,461      groute_01.rst
groute-02  df8d311  global rte  -0.055       -0.494      -0.029      264       n/a    16,461      groute_01.rst
groute-03  4c2df7b  global rte  -0.247       -3.979      -0.018      61        n/a    16,429      groute_02.rst
groute-04  4c2df7b  global rte  -0.006       -0.006      0.007       4         n/a    16,709      groute_02.rst
groute-05  4c2df7b  global rte  0.019        0.000       0.004       1         n/a    16,758      groute_02.rst
groute-06  4c2df7b  global rte  0.005        0.000       0.006       4         n/a    16,709      groute_02.rst
groute-07  3c9c1d1  global rte  0.016        0.000       0.003       10        n/a    16,800      groute_02.rst
groute-08  3c9c1d1  global rte  0.032        0.000       0.003       7         n/a    16,631      groute_02.rst
groute-09  3c9c1d1  global rte  0.020        0.000       0.006       2         n/a    16,587      groute_02.rst
groute-10  3c9c1d1  global rte  -0.080       -1.002      0.003       1         n/a    16,722      groute_02.rst
groute-11  3c9c1d1  global rte  0.015        0.000       0.003       2         n/a    16,724      groute_02.rst
route-01   4c2df7b  detail rte  0.040        0.000       -0.005      n/a       0      16,758      route_01.rst
route-02   3c9c1d1  detail rte  0.025        0.000       0.003       n/a       0      16,724      route_01.rst
signoff-1  d77d002  layout chk  n/a          n/a         n/a         n/a       0      16,622      signoff_layout_01.rst
signoff-2  e84fd29  timing chk  met          met         met         n/a       n/a    16,622      signoff_timing_01.rst
place-04   94ec59d  placement   0.000        0.000       n/a         n/a       n/a    15,327      route_03.rst
groute-12  94ec59d  global rte  0.001        0.000       0.007       2         n/a    16,896      route_03.rst
route-03   94ec59d  detail rte  0.027        0.000       0.004       n/a       0      16,896      route_03.rst
eco-01     101eb63  ECO         0.027        0.000       0.009       n/a       0      17,162      route_03.rst
signoff-3  db0e4b9  full run    0.031        0.000       -0.000      n/a       136    16,793      signoff_full_01.rst
signoff-4  f94a2cf  full run    0.026        0.000       0.003       n/a       0      17,059      signoff_full_02.rst
signoff-5  6b3d7c2  full run    0.026        0.000       0.003       n/a       0      17,059      signoff_full_02.rst
sram-1     37d0bf8  ECO (w)     -0.022       n/a         0.011       n/a       0      16,782      closure_01.rst
sram-2     37d0bf8  ECO (w)     n/k          n/a         0.008       n/a       0      n/k         closure_01.rst
sram-3     37d0bf8  ECO (w)     0.025        n/a         0.009       n/a       0      17,020      closure_01.rst
sram-4     37d0bf8  ECO (w)     -0.019       n/a         0.008       n/a       0      17,001      closure_01.rst
sram-5     37d0bf8  ECO (w)     0.017        n/a         -0.002      n/a       0      17,002      closure_01.rst
sram-6     37d0bf8  timing chk  0.039        0.000       0.005       n/a       n/a    n/k         closure_01.rst
sram-7     f394c24  timing chk  0.039        0.000       0.013       n/a       n/a    17,266      closure_01.rst
signoff-6  f394c24  full run    0.039        0.000       0.013       n/a       0      17,163      release_1_0.rst
release-1  f394c24  --release   0.039        0.000       0.013       n/a       0      17,163      release_1_0.rst
drc-seed2  f394c24  DRC only    n/a          n/a         n/a         n/a       0      n/a         release_1_0.rst
drc-seed3  f394c24  DRC only    n/a          n/a         n/a         n/a       0      n/a         release_1_0.rst
hold-0     b0c3213  ECO         0.036        0.000       0.015       n/a       0      17,266      hold_01.rst
gr-try1    c289d3e  global rte  -0.104       -1.673      -0.029      n/a       n/a    n/k         hold_01.rst
gr-try2    c289d3e  global rte  -0.104       -1.674      -0.029      n/a       n/a    n/k         hold_01.rst
gr-try3    c289d3e  global rte  -0.104       -1.673      -0.029      n/a       n/a    n/k         hold_01.rst
gr-try4    c289d3e  global rte  -0.104       -1.673      -0.029      n/a       n/a    n/k         hold_01.rst
gr-try5    c289d3e  global rte  -0.104       -1.673      -0.029      n/a       n/a    n/k         hold_01.rst
gr-try6    c289d3e  global rte  -0.080       -0.429      -0.027      n/a       n/a    n/k         hold_01.rst
gr-try7    c289d3e  global rte  -0.003       -0.004      -0.027      n/a       n/a    n/k         hold_01.rst
hold-1     336e828  ECO         0.021        0.000       0.013       n/a       0      16,228      hold_01.rst
hold-1s    336e828  timing chk  0.021        0.000       0.009       n/a       n/a    n/k         hold_01.rst
signoff-7  336e828  full run    0.021        0.000       0.009       n/a       0      16,125      release_1_1.rst
release-2  336e828  --release   0.021        0.000       0.009       n/a       0      16,125      release_1_1.rst
drc11-s2   336e828  DRC only    n/a          n/a         n/a         n/a       0      n/a         release_1_1.rst
drc11-s3   336e828  DRC only    n/a          n/a         n/a         n/a       0      n/a         release_1_1.rst
ports-1    cfdba3d  timing chk  0.007        0.000       0.008       n/a       n/a    n/k         release_1_2.rst
spares-1   cfdba3d  ECO         0.018        0.000       0.013       n/a       0      16,297      release_1_2.rst
int-1      2997e9a  ECO         -0.008       -0.015      0.013       n/a       0      n/k         release_1_2.rst
int-2      2997e9a  timing chk  0.015        0.000       0.003       n/a       0      n/k         release_1_2.rst
int-3      2997e9a  timing chk  0.025        0.000       0.008       n/a       0      16,282      release_1_2.rst
nospare-1  2997e9a  timing chk  -0.042       n/k         0.009       n/a       0      n/k         release_1_2.rst
signoff-8  2997e9a  full run    0.025        0.000       0.008       n/a       0      16,282      release_1_2.rst
release-3  2997e9a  --release   0.025        0.000       0.008       n/a       0      16,282      release_1_2.rst
eco-trk-1  d269709  variant     0.025        0.000       0.008       n/a       0      16,282      eco/README.rst
eco-bnk-1  d7e9fda  variant     0.025        0.000       0.008       n/a       0      16,282      eco/README.rst
eco-trk-2  d7e9fda  variant     0.025        0.000       0.008       n/a       0      16,282      eco/README.rst
g1         f4d646c  ECO (g)     -0.058       -0.721      0.007       n/a       0      n/k         release_1_3.rst
g4         97db59d  ECO (g)     -0.007       -0.009      0.002       n/a       0      n/k         release_1_3.rst
g9         51094e4  timing chk  0.007        0.000       0.005       n/a       0      n/k         release_1_3.rst
g10b       b2393b9  timing chk  0.012        0.000       0.006       n/a       0      n/k         release_1_3.rst
g12        47bd8d5  timing chk  0.013        0.000       0.004       n/a       0      n/k         release_1_3.rst
g13        a811ff2  timing chk  0.011        0.000       0.009       n/a       0      16,562      release_1_3.rst
seed-2     bad3019  timing chk  -0.003       -0.003      0.008       n/a       0      n/k         release_1_3.rst
rel13-g    bad3019  full run    0.011        0.000       0.009       n/a       0      16,562      release_1_3.rst
rel13-r    bad3019  --release   0.011        0.000       0.009       n/a       0      16,562      release_1_3.rst
rel13-p    5e6e845  full run    0.025        0.000       0.008       n/a       0      16,282      release_1_3.rst
seed2-836  bad3019  timing chk  0.000        0.000       0.008       n/a       0      n/k         release_1_3.rst
gate-hold  a90d99d  ECO (g)     -0.013       n/k         n/k         n/a       n/k    n/k         release_1_3.rst
subtree-2  a90d99d  ECO (g)     -0.030       n/k         0.010       n/a       0      n/k         release_1_3.rst
subtree-1  1f8c20d  timing chk  0.008        0.000       0.008       n/a       0      n/k         release_1_3.rst
seed2-b    1f8c20d  timing chk  0.006        0.000       0.008       n/a       0      n/k         release_1_3.rst
seed3-b    1f8c20d  timing chk  0.016        0.000       0.008       n/a       0      n/k         release_1_3.rst
rel13b-g   e9883e9  full run    0.008        0.000       0.008       n/a       0      16,525      release_1_3.rst
rel13b-r   e9883e9  --release   0.008        0.000       0.008       n/a       0      16,525      release_1_3.rst
rel13c-p   74ef651  full run    0.025        0.000       0.008       n/a       0      16,282      release_1_3.rst
g14-1      e4b6872  timing chk  -0.003       -0.003      0.005       n/a       0      n/k         release_1_4.rst
p14-1      e4b6872  ECO         n/a          n/a         n/a         n/a       717    n/k         release_1_4.rst
exp1       e4b6872  ECO         0.000        0.000       0.013       n/a       0      n/k         release_1_4.rst
g14-2      5e99526  timing chk  0.012        0.000       0.009       n/a       0      n/k         release_1_4.rst
p14-2      5e99526  timing chk  0.027        0.000       -0.009      n/a       0      n/k         release_1_4.rst
rel14-p1   a48fde8  timing chk  0.028        0.000       -0.002      n/a       0      n/k         release_1_4.rst
rel14-p2   4ad575c  timing chk  0.027        0.000       0.007       n/a       0      n/k         release_1_4.rst
rel14-g1   97abeba  full run    0.012        0.000       0.009       n/a       0      16,477      release_1_4.rst
rel14-p3   6b055f8  timing chk  0.050        0.000       0.009       n/a       0      n/k         release_1_4.rst
rel14-g3   6b055f8  timing chk  0.008        0.000       -0.007      n/a       0      n/k         release_1_4.rst
rel14-g4   0755644  timing chk  0.012        0.000       0.007       n/a       0      n/k         release_1_4.rst
rel14-p    396dd7f  full run    0.050        0.000       0.009       n/a       0      16,266      release_1_4.rst
rel14-g    20ca3ed  full run    0.012        0.000       0.007       n/a       0      16,533      release_1_4.rst
g15-1      98c2dbf  timing chk  n/k          n/k         n/k         n/a       0      n/k         release_1_5.rst
p15-1      98c2dbf  timing chk  n/k          n/k         n/k         n/a       0      n/k         release_1_5.rst
p15-3q     e2e48ce  timing chk  0.010        n/k         0.009       n/a       0      n/k         release_1_5.rst
rel15-g    ef71be4  full run    0.009        n/k         0.009       n/a       0      16,896      release_1_5.rst
rel15-p    3fa8650  full run    0.010        n/k         0.009       n/a       0      16,683      release_1_5.rst
rel15-p2   2a52511  full run    0.010        n/k         0.009       n/a       0      16,683      release_1_5.rst
rel15-g2   2a52511  full run    0.009        n/k         0.009       n/a       0      16,896      release_1_5.rst
=========  =======  ==========  ===========  ==========  ==========  ========  =====  ==========  ======================

(*) Cell area after the scan swap, before placement repair; the placed
area of these runs was not kept.

(w) Run from the working tree on top of the commit named, while the flow
changes of commit 1a5638e were made; sram-7's flow is that of f394c24 and
gives the same ECO database. Slack of the ECO rows is the flow's own, of
the timing-check rows sign-off's (``--only timing``, or ``--only
slack,electrical`` for hold-1s). n/k: not kept. Hold-0 is the release 1.0
layout rebuilt from b0c3213, hold-1 the layout of release 1.1; their area
is the ECO's design area less the macros. The gr-try runs are the
global-route stage from the working tree on top of c289d3e, on the
tree-stage database of hold-1's flow, with hold as the global-route
estimate reads it, one change each: none, hold repaired to -6 ps first, few
cells, a hold margin of -30 ps for the setup repair, no downsizing, hold
repaired to +3 ps first, and to 0 ps first (kept). Ports-1 and spares-1
were run from working trees on top of cfdba3d with the flow findings and
with the spare cells alone; int-1 to int-3 are the working tree that
became 2997e9a, before the ECO's setup repair (int-1), before the SRAM
early margin of 50 ps (int-2) and as committed (int-3); nospare-1 is
2997e9a with the spare groups left out. The area of spares-1 counts the
spares. The eco rows are the whole sign-off runs of the rehearsal
variants (trk the tracker, bnk the bank), whose Stage is variant; eco-trk-1 failed only its record check,
run without --record.

(g) The 1.2 GHz grade at 0.833 ns, from the working tree on top of the
commit named; g1 to g12 were builds of the closure runs and their ECO rows
are the flow's own, their timing-check rows sign-off's ``--only slack`` on
a copy of the build. g13 is the development build whose final DEF equals
rel13-g's, and seed-2 the same flow with placement seed 2. Seed2-p836 is
seed-2's layout timed at a core_clk period of 0.836 ns. Gate-hold (port
gates held through the tree) and subtree-2 (BUFx16f below the port gates,
placement seed 2, which stopped in the leakage stage) are the working tree
on top of a90d99d, with gate-hold's row from seed 1 and both slacks the
flow's constraints, where subtree-2's worst end is the ``test_mode``
bound. Subtree-1, seed2-b and seed3-b are the flow of 1f8c20d (the first
two from the working tree that became it, whose later edits were comments)
with placement seeds 1, 2 and 3; subtree-1's final DEF equals rel13b-g's.

(r) Release 1.4, on the RTL of e4b6872: g14 and p14 rows are development
builds of the grade and of the part, exp1 the part's build p14-1 rerun from
the clock tree with estimates on the routes in the global route, whose
hold is the flow's; rel14 rows are builds in a clean checkout, where the
p rows are the part and the g rows the grade, and rel14-p and rel14-g are
their whole ``make signoff`` runs. Rel14-g1 failed on crossings alone.
