=====================================================
Top run 18, second route repair and clock leaf step
=====================================================

The route repair of top run 18 ran again from the routed database before
its first repair (``5_route.pre_repair.odb``), with the hold leftover cells
placed at their load pins (commit 468978d) and the clock leaf step
(commit 2b319e7) after it. The repair read the parasitics of sign-off's
extraction of that database (``build/signoff/rxe_cluster.repair``), as in
the first repair. Commands, all on 10 threads::

   make cluster-redo-final
   make cluster-route-repair cluster-redo-gds CLUSTER_REPAIR_SPEF_DIR=...
   signoff run signoff/rxe_cluster.toml --only parasitics --out build/signoff/rxe_cluster.leaves
   make cluster-clock-leaves CLUSTER_LEAF_SPEF_DIR=...
   signoff run signoff/rxe_cluster.toml --only parasitics,slack,clocks,electrical \
     --out build/signoff/top18r2_timing

1. Repair
=========

The repair made the same changes as the first one (654 new cells, 127
resizes, 29 hold leftover cells), now with each leftover cell at its lane
pin. Its own estimate::

   eco: before repair                     worst slack max -70.13, min -35.65, slew violators 173
   eco: after threshold voltage swaps     worst slack max  28.67
   eco: hold leftovers, round 1, 28 delay cells on 28 endpoints
   eco: after repair, changed nets estimated from placement
   worst slack max 6.82, min 10.38, slew violators 0

The apply step routed 2,727 nets. The router stopped twice on DRT-1231, at
``u_result_merger.fifo[42]`` SI and at ``u_dispatcher.g_queue[0].data_q[83]``
SI, scan pins of flip-flops that no change touched, and the third attempt
routed with 0 markers in 43 minutes. The repair and its three attempts took
2 h 6 min. The flow's final report then read setup +10.76 ps, TNS 0.

2. Clock leaf
=============

The clock leaf step found one leaf over 60 ps on sign-off's slow
parasitics::

   clock leaves: u_context_store.g_bank[1].u_bank.access_data[277]$_DFF_P_/CLK 79.0 ps
   clock leaves: clknet_leaf_17_u_context_store.g_bank\[1\].u_bank.data_clock, 14 sinks,
     clkbuf_leaf_17_... from (308.664, 234.09) to (294.597, 233.82)

It moved the buffer 14 um to the centre of its flops and routed 6 nets
again.

3. Sign-off timing
==================

.. table:: Top run 18 before and after the repairs (sign-off, ``--only parasitics,slack,clocks,electrical``)

   ======================== ================= ================== ==================
   item                     before repair     first repair       second repair
   ======================== ================= ================== ==================
   setup, func SS           -70.1 ps (7)      -0.5 ps (1)        +13.4 ps
   setup, shift SS          --                +18.6 ps           +13.2 ps
   hold, worst corner       -32.2 ps (28, FF) -2.3 ps (3, FF)    -1.4 ps (2, FF)
   signal slew, SS          173 pins          104 pins (1.065 ns) 65 pins (407 ps)
   capacitance              pass              23 pins            pass
   clock pin slew, TT       78.4 ps           79.0 ps            56.4 ps (pass)
   port skew                pass              40.0 ps (pass)     37.2 ps (pass)
   ======================== ================= ================== ==================

The remaining hold misses are lane 3's scan inputs ``scan_in[41]`` and
``scan_in[44]`` (-1.4 and -1.2 ps). The slew misses sit on placement
buffer nets of high fanout that the apply step routed again; the worst is
``net16546``, a BUFx10 with 99 loads (407 ps at ``_25851_/B``, 36 um from
the driver). The repair judged these nets on placement estimates, and
their new routes came out longer, as in the kit update's second round
(``kit_update_3``).

4. Flat timing
==============

``make check-flat-timing`` on lane run 19 and this database, all four
sessions reported:

.. table:: Flat timing, lane run 19 and top run 18 after the second repair

   ============ ================================= ====================
   session      setup                             hold
   ============ ================================= ====================
   func slow    -49.0 ps (26 endpoints)           +26.5 ps
   func fast    +174.2 ps                         +2.5 ps
   shift slow   +10.8 ps                          +26.5 ps
   shift fast   +481.2 ps                         +6.8 ps
   ============ ================================= ====================

The func slow miss runs from the ``match_ready`` port into the merger's
``output_record[20]``, which the top's own sign-off times at a pass; the
difference between the two was not read in this run. The first repair's
-176.3 ps through the misplaced leftover cells is gone.

5. Not run
==========

The whole sign-off run at the top (``signoff run signoff/rxe_cluster.toml
-j 6``) was started on this database. Before this record was written it
had passed lock, size, structure, crossings, equiv, placement, design,
coverage, bench (16 of 16), parasitics, grid, corners, constrained,
exceptions, sdc, power (143 mW), macros, gatesim (24 of 24), lvs, ir (VDD
1.08%, VSS 1.13%), routing and rtl; slack, clocks and electrical failed as
in section 3 (clocks only on a pending row that this record removes).
DRC, antenna and mutants had not ended, so the run gives no verdict yet. A repair round with the slew split of the kit update's repair was
not run at the top.
