=====================================================
Cluster run 8: late branches on their own buffers
=====================================================

Run 8 repeated the tree step of run 7 (``do-cts`` on the placed database of
run 6, lane views of the lane's clock tree stage) with two changes to
``post_cts.tcl``:

* A flop that is late by more than 40 ps moves only to a leaf within
  40 um. In run 7 two flops had moved to a leaf 125 um away, which at
  global route cost 118 ps and 355 ps of slew.
* Each leaf more than 25 ps behind the mean takes its input from a copy of
  its parent buffer, placed among those leaves.

1. Tree
=======

The step reported::

   [INFO FLW-0171] Moved 10 late flops to leaves at the mean.
   [INFO FLW-0175] 1 late leaves of clkbuf_3_7__f_core_clk_regs moved to clkbuf_branch_0.
   [INFO FLW-0175] 13 late leaves of clkbuf_3_0__f_core_clk_regs moved to clkbuf_branch_1.

The arrivals after the balance, with placement parasitics, are compared
with those of run 7 in the table below.

.. table:: Clock arrivals after the balance, runs 7 and 8

   ============================== ================ ================
   figure                         run 7            run 8
   ============================== ================ ================
   top flops, slow (ps)           454.0 to 719.2   454.0 to 664.7
   top flops mean, slow (ps)      590.8            588.7
   beyond 30 ps of the mean, slow 315              145
   top flops, fast (ps)           262.8 to 441.8   262.8 to 400.6
   beyond 30 ps of the mean, fast 202              48
   lane flops, slow (ps)          602.7            602.7
   ============================== ================ ================

2. Repair
=========

Before repair the worst path was the same as in run 7, from lane 3 to the
enable of a store clock gate (-341.2 ps, 673 failing endpoints). The table
below gives the step's figures with placement parasitics.

.. table:: Clock tree step, runs 7 and 8

   ============================== ================ ================
   figure                         run 7            run 8
   ============================== ================ ================
   setup WNS before repair        -341.2 ps        -341.2 ps
   failing endpoints              654              673
   setup WNS after repair         -19.1 ps         -19.1 ps
   setup TNS after repair         -36.4 ps         -23.9 ps
   hold WNS after repair          +18.6 ps         +18.9 ps
   hold buffers                   2,552            2,247
   cells after the step           32,140           32,035
   cell area, no taps             3,960.9 um2      3,950.8 um2
   ============================== ================ ================

The setup repair again stopped on the enable of
``u_context_store.g_bank[0].u_bank.u_data_gate.u_icg`` at -17.0 ps. Before
repair the worst path into that enable started at lane 3, whose clock pin
lies 290 ps down its trunk. The gate itself is clocked about 150 ps ahead
of the flops it feeds (222 against 369 ps in tree C of run 7).

3. Global route, without repair
================================

A session of its own routed this database globally (no overflow, 905,943 um
of wire) and read the timing on routing parasitics, without repair. The
table below compares it with the same reading of run 7.

.. table:: Runs 7 and 8 on global route parasitics, before repair

   ============================== ================ ================
   figure                         run 7            run 8
   ============================== ================ ================
   top flops, slow (ps)           467.1 to 877.2   467.2 to 701.0
   top flops mean, slow (ps)      624.9            617.0
   beyond 30 ps of the mean, slow 994              602
   beyond 30 ps of the mean, fast 617              423
   lane pins, slow (ps)           296.5 to 341.9   300.4 to 334.7
   setup WNS, slow                -369.9 ps        -332.1 ps
   hold WNS, fast                 -172.3 ps        -31.6 ps
   ============================== ================ ================

The long leaf wire of run 7 is gone, but on routing parasitics the tree
still spreads by 234 ps at the slow corner, against 211 ps with the
placement estimate, and 602 flops lie beyond 30 ps of the mean.

4. Open points
==============

* The balance must be read on routing parasitics. The placement estimate
  with the M5 wire model was 28 ps early on the mean and gave 145 flops
  beyond 30 ps, against 602 after global routing.
* Global route with repair, detailed routing and the early sign-off check
  were not run on this tree. The open points of run 7 (port skew, the pin
  access failure on ``u_lane0/beat_context[0]``, routed lane views) stand.
