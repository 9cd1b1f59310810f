.. ----------------------------------------------------------------------
.. signoff_timing_01.rst : sign-off timing checks on the routed layout
.. ----------------------------------------------------------------------

==============================================
Run signoff-timing-01: timing on route-02
==============================================

1 Setting
=========

The sign-off command's timing checks were run on the routed DEF of the CI
run on commit e84fd29, which routes the flow of d77d002 again from a clean
checkout, with ``signoff run signoff/seim_asr.toml -D layout=... --only
corners,parasitics,slack,clocks,electrical``. The command extracts its own
parasitics and times both modes (``func`` and ``shift``) at SS and FF, with
5% derates and 10% on the typical-only SRAM views.

2 Result
========

The report's lines follow, shortened.

.. code-block:: text

   OPEN  electrical   10 of 13 items passed, 1098 s
           fail slew/func/SS: 15 pins over; worst hold28125/Y 0.4032 ns (at most 0.32)
           fail slew/shift/SS: 15 pins over; worst hold28125/Y 0.4032 ns (at most 0.32)
           fail port_buffers: 12 ports meet logic with no buffer or pad between:
                cmd_valid, cpl_ready, cpl_valid, fet_valid, fil_credit and 7 more
   OPEN  parasitics   0 of 3 items passed, 1107 s
           fail SS: 48 of 120174 loaded nets have no or partial parasitics (unrouted or open?):
                sram_clkbuf_u_bank0_u_way0_u_ram, sram_clkbuf_u_bank0_u_way0_u_ram_feed, ...
   FAIL  slack        42 of 43 items passed, 1116 s
           fail pending/*: nothing fails under the pending row seim_asr:slack: remove the row
           note: paths that touch fakeram7_128x64, fakeram_256x128, fakeram_256x64 are
                 estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 1116 s

Setup, hold, recovery, removal and pulse width pass in both modes at both
corners, so the slack row was removed from the pending list. The slack
figures rest on the typical-only SRAM views and are estimates where paths
touch the macros.

3 Open
======

- The 48 SRAM clock branch nets that the clock-tree stage adds carry no or
  partial parasitics in the command's extraction, although the router left
  no violation and the routing check finds no open. The cause is not yet
  found. Their timing in this run rests on what the extraction did give.
- Fifteen hold buffers drive loads beyond the slew limit, and twelve ports
  of the command, completion and link interfaces reach logic without a
  buffer.
- The clocks check had not finished when this record was written.
