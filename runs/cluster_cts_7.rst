=====================================================
Cluster run 7: top tree on its own sinks, lane trunk
=====================================================

Run 7 kept the placed database of run 6 (``3_place.odb``) and built the
clock tree again with ``do-cts``, on the lane views of the lane's clock tree
stage (``build/rxe_cluster/lane_views_cts``, 17.1 fF clock pin, 266.7 to
379.5 ps of insertion at the slow corner). The routed lane views had not
been written when the run started. An attempt before it stopped on a Tcl
error in the hook and is not recorded further. The background run of run 6 with
``TNS_END_PERCENT=5`` had ended before its global route and left no result.

1. Cause
========

The tree builder puts every sink that is not a flop on one macro tree: the
four lane pins and the 13 clock gates, which run 6 reported as::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 17 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1613 sinks.

It then balances that tree against the register tree with delay buffers on
both. The gates were clocked 490 ps deep, the 2,291 flops behind them came
after the free flops, and the top's flops spread from 359 to 913 ps. Three trial trees on the placed database, each built in a session
of its own with the lane and SRAM clock pins disconnected, separated the
causes. The table below gives their arrivals at the slow corner before any
repair.

.. table:: Trial trees without the lane and SRAM pins

   ============================== ========== ========== ==========
   figure (slow corner)           A          B          C
   ============================== ========== ========== ==========
   latency balancing              on         off        on
   clock wire estimate            platform   platform   M5
   free flops, min to max (ps)    378 to 652 248 to 479 320 to 486
   free flops, mean (ps)          431.6      297.7      356.7
   gated flops, mean (ps)         453.0      487.0      368.6
   clock gates, mean (ps)         297.8      335.7      222.2
   ============================== ========== ========== ==========

With the lanes off the tree builder balances the gated flops against the
free ones within 12 ps (tree C), so the lanes on the macro tree were the
cause of the late gates. Without latency balancing (tree B) the gated
flops came 190 ps after the free ones. The M5 estimate shortened the tree
by 75 ps.

The flops that remained late in tree C sat on a few leaves. The core reset
synchronizer and ``u_dispatcher.stage_valid`` shared a leaf whose three
flops lay 153 um apart along the top edge::

      40.85  289.85 ^ clkbuf_3_0__f_core_clk_regs/Y (BUFx24_ASAP7_75t_L)
     169.40  459.24 ^ clkbuf_leaf_95_core_clk_regs/Y (BUFx24_ASAP7_75t_L)
       9.17  468.41 ^ u_core_reset_sync.stage2$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)

2. Fix
======

The tree step now runs as follows:

* ``pre_cts.tcl`` sets the clock wire estimate to M5 and takes the clock
  pins of the four lanes and the four SRAMs off the net. The tree is built
  on the top's own flops and gates.
* ``post_cts.tcl`` moves each flop more than 40 ps behind the mean to the
  nearest leaf of its own gating domain whose flops sit at the mean, two
  flops a leaf at most.
* The core reset synchronizer gets a buffer of its own, fed from the
  register tree at the level of the clock gates, so that its fanout to the
  gates' enables sees no skew.
* Each SRAM gets a buffer beside a free leaf at the mean, fed from that
  leaf's net. A first attempt of this run fed them from the net above the
  nearest leaf, as in run 6. Three SRAMs then shared one level-3 net and
  were clocked up to 100 ps after the mean, so that attempt was stopped in
  its repair.
* The lanes are clocked from a trunk of BUFx24 buffers that runs from the
  clock pin down the store channel to a hub 6 um above the lanes, and along
  their top edge, a buffer every 120 um at most.
* The lane flops are taken to switch at the pin's arrival plus the midpoint
  of the view's insertion (306.1 ps). The top tree is put behind a chain of
  clock buffers until its flops' mean meets that time within 12 ps, and the
  earlier lanes get buffers of their own until all four pins match.
* The reset pins' input delays in ``rxe_cluster.sdc`` no longer name the
  reference pin. Their paths are bounded by ``set_max_delay
  -ignore_clock_latency``, which does not remove the reference pin's
  arrival, so the bound would otherwise start at the tree's mean latency
  (651 ps in a trial, -480 ps of slack).

The step reported::

   [INFO FLW-0170] Tree on the top's own sinks: 3904 flops, mean arrival 369.6 ps.
   [INFO FLW-0171] Moved 34 late flops to leaves at the mean.
   [INFO FLW-0172] Lane pins at 308.5, 250.8, 254.6, 313.2 ps, lane insertion 306.1 ps, top flops at 380.2 ps.
   [INFO FLW-0173] Balanced: lane pins at 291.8, 285.3, 289.2, 296.6 ps, lane flops at 602.7 ps, top flops at 590.8 ps.

The trunk reaches its hub at 144 ps and, before legalization, the lane pins
at 251 to 313 ps. The top tree was put behind 9 buffers (211 ps) to meet
the lanes, and the pins were then padded to within 12 ps of each other.

3. Tree and repair
==================

The arrivals after the balance are given in the table below, from the
step's own summary with placement parasitics.

.. table:: Clock arrivals of run 7 after the balance

   ============================== ================ ================
   figure                         slow             fast
   ============================== ================ ================
   top flops, min to max (ps)     454.0 to 719.2   262.8 to 441.8
   top flops, mean (ps)           590.8            336.1
   flops beyond 30 ps of the mean 315              202
   SRAM clock buffers (ps)        610.7 to 639.6   349.4 to 370.5
   lane pins (ps)                 285.3 to 296.6   166.3 to 179.1
   ============================== ================ ================

The 454 ps are the two reset synchronizer flops, which are early by
design. Most of the late flops hang below ``clkbuf_3_0__f_core_clk_regs``,
whose 15 leaves (87 fF) switch 55 ps after the mean. At the fast corner
the lane flops come 46 ps after the top's mean (171 plus 210.2 ps of
insertion against 336.1 ps), because the delay chain scales with the
corner faster than the lane's own tree.

The constraints were read again and timing repaired at both corners. The
table below compares the tree of run 6 with that of run 7, both with
placement parasitics.

.. table:: Clock tree step, runs 6 and 7

   ============================== ================ ================
   figure                         run 6            run 7
   ============================== ================ ================
   setup WNS before repair        -541.3 ps        -341.2 ps
   setup TNS before repair        -561,315.7 ps    -122,120.2 ps
   failing endpoints              1,843            654
   setup WNS after repair         -171.1 ps (1)    -19.1 ps
   setup TNS after repair         --               -36.4 ps
   hold WNS after repair          --               +18.6 ps
   hold buffers                   --               2,552
   cells after the step           --               32,140
   cell area, no taps             --               3,960.9 um2
   utilization                    --               52.9%
   ============================== ================ ================

(1) Run 6 was stopped in its repair at iteration 1,392.

The repair stopped on a single endpoint, the enable of a store clock gate
launched from a lane::

    final |      24 |     468 |       18 |      2 |    98 |    +0.0% |  -16.987 |    -8223.5 |      -17.0 |      1 | u_context_store.g_bank\[0\].u_bank.u_data_gate.u_icg/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 4550 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2552 hold buffers.

4. Global route
===============

The stock global route step stopped in its pin access, before routing::

   [ERROR DRT-0073] No access point for u_lane0/beat_context[0] (rxe_lane).

The pin is on M5 (0.024 by 0.4 um), 2.1 um from the lane's west edge, and
on the top's M5 track grid (offset 0.012, pitch 0.048 um). The nearest
special wire is the top's VSS strap on M5, 0.26 um to the east. The cause
was not found. Global routing needs no access points, so the step was run
from ``flow/cluster/global_route.tcl`` (``make cluster-global-route``),
which is the stock step without ``pin_access``. It routed without
overflow::

   Total         14613283       1448228            9.91%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 900303 um
   wns max -369.90
   tns max -213735.73
   worst slack min -172.27

The balance of the tree did not hold on routing parasitics. A second
session on the same database measured the arrivals after global routing,
which are compared in the table below with the placement estimate.

.. table:: Clock arrivals of run 7, placement and global route

   ============================== ================ ================
   figure (slow corner)           placement        global route
   ============================== ================ ================
   top flops, min to max (ps)     454.0 to 719.2   467.1 to 877.2
   top flops, mean (ps)           590.8            624.9
   flops beyond 30 ps of the mean 315              994
   lane pins (ps)                 285.3 to 296.6   296.5 to 341.9
   SRAM clock buffers (ps)        610.7 to 639.6   636.0 to 694.0
   ============================== ================ ================

The worst hold path at the fast corner ends on a flop that the late-leaf
step had moved to a leaf 125 um away. That leaf's wire took 118 ps with
355 ps of slew::

     13   78.37   10.86   27.92  355.82 ^ clkbuf_3_7__f_core_clk_regs/Y (BUFx24_ASAP7_75t_L)
     22   59.21   30.63  192.20  548.02 ^ clkbuf_leaf_18_core_clk_regs/Y (BUFx24_ASAP7_75t_L)
                355.07  118.00  666.03 ^ u_dispatcher.head_match[3]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                               -172.27   slack (VIOLATED)

``repair_design`` resized 398 cells and inserted 99 buffers for 507 slew
violations. The setup repair that followed reduced the WNS from -369.9 to
-97.8 ps by iteration 600, then stayed there for another 1,000 iterations
with 1,019 failing endpoints, the worst on the enable of a store clock
gate. It was stopped at iteration 1,600, so the step wrote no database and
no report, and hold was not repaired at global route.

5. Open points
==============

Two steps were changed after this run and taken through the tree step in
run 8: the late-leaf step takes no leaf more than 40 um away, and every leaf
more than 25 ps late is fed from a copy of its parent buffer.

The following were not run or remain open:

* The tree is not yet within the port-skew bound (30 ps of the mean) at
  either corner. Which of the flops beyond it lie on port paths was not
  counted.
* The two reset synchronizer flops are clocked about 135 ps before the
  mean on purpose. Whether sign-off counts them among the port registers
  of ``core_rst_n`` was not checked.
* The lanes were balanced at the slow corner only. At the fast corner
  their flops come 46 ps after the top's mean.
* The estimate with the M5 wire model was 34 ps early on the mean and far
  narrower than the routed spread, so the balance needs to be checked on
  routing parasitics before the next repair.
* The pin access failure on ``u_lane0/beat_context[0]`` stops the stock
  global route step and will stop detailed routing.
* Views of the routed lane were not available (the lane's
  ``abstract/README.txt`` still named ``3_place.odb``). The balance rests
  on the views of the lane's clock tree stage.
* Hold repair at global route, detailed routing and the early sign-off
  check were not run.
