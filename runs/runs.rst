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
=========  =======  ==========  ===========  ==========  ==========  ========  =====  ==========  ======================

(*) Cell area after the scan swap, before placement repair; the placed
area of these runs was not kept.
