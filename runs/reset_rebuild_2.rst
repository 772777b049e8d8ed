===================================================
Lane run 20 signed off, top run 19's clock branches
===================================================

This record continues ``reset_rebuild_1``. The build folder of that
session survived, so lane run 20 went on from its finished repair step
and top run 19 from its routed database. Both ran on the RTL of commit
74f844e (the lane's RTL is that of lane run 19).

1. Lane run 20
==============

The repair session had ended before the stop, so only its route was run
again: every signal wire removed and routed from the guides
(``LANE_ROUTE_APPLY_ALL_WIRES=1``, 8 threads beside the top on 6). It took
2 h 28 min and ended with 0 markers. The swap round and the three views
followed as ``make signoff-build-lane`` runs them.

.. table:: Lane run 20 repairs (sign-off extraction, slow and fast corners)

   ======================== ================ ================ =====================
   round                    setup WNS        hold WNS         slew over the limit
   ======================== ================ ================ =====================
   before the repair        -21.6 ps         -0.3 ps          83 pins
   after the repair         -14.4 ps         +6.8 ps          0
   after the swap round     +11.2 ps (est.)  +6.8 ps          0
   ======================== ================ ================ =====================

Every figure, the repair's 231 new cells and 75 resizes, and the swap
round's single resize equal lane run 19's (``build_signoff_2``), as they
should for the same RTL, flow and thread count. The flow's final report
reads 0 setup, hold, slew and capacitance violations.

The first sign-off run (``make signoff-run-lane``, 8 threads) failed only
``record``::

   bench_short_packet_bytes_per_kcycle  1925, recorded as 1815 (within 36.3)

The bench's short-packet draw changed to seed 3 with the interface
datasheet's rates (section 5.2 of the specification), and
``runs/signoff.csv`` still held the old draw's figure. The run was made
again with ``--record`` (20 min 25 s, 8 threads)::

   SIGNOFF PASS rxe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Lane run 20 sign-off figures (``build/signoff/rxe_lane``)

   ============================= ====================
   figure                        value
   ============================= ====================
   setup WNS, all modes          +8.1 ps
   hold WNS, all modes           +6.8 ps
   clock pin slew, typical       58.7 ps
   port skew                     33.4 ps
   static IR drop                0.40% (2.80 mV)
   power, workload               29.42 mW
   placed cells                  43,111
   DRC, router markers           0, 0
   lines, branches covered       99.4%, 99.5%
   mutants, control mutants      100%, 100%
   ============================= ====================

2. Top run 19: slow clock branches
==================================

Before its route repair, the top was finished again on the routed lane's
views (``make cluster-redo-final``): setup -73.95 ps, TNS -563.0 ps, 353
slew pins, 27 setup and 64 hold violations in the flow's report. The
repair's own report on sign-off's parasitics read hold -73.1 ps, and its
hold step left 35 endpoints. The worst hold path at the fast corner::

   330.6 ^ clkbuf_3_5_0_core_clk_regs/Y (BUFx24_ASAP7_75t_L)
   520.2 ^ clkbuf_leaf_68_core_clk_regs/Y (BUFx24_ASAP7_75t_L)
   524.3 ^ u_result_merger.match_valid$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
   -73.1   slack (VIOLATED)

The port reference sits at 340 ps at that corner, so the merger's port
registers were 180 ps late, three times what the port skew check allows.
The level-3 buffer ``clkbuf_3_5_0`` stands at (278, 212) um beside its
dummy load, while 11 of its 12 leaf buffers stand 40 to 60 um east. The
router took that net 166 um on M5 (M4 53 um, M6 27 um), 5.9 kOhm in all,
and the leaves' inputs read 406 to 425 ps of slew at the slow corner. The
lane trunk's last net, 185 um from lane 0's buffer to lane 3's, read 233
to 347 ps, over the 320 ps slew limit. No other clock buffer input was
over 150 ps.

The repair was stopped before its apply step, and the clock step
(``eco/clock_leaves/clock_leaves.tcl``) now mends such nets and runs
before the route repair, so that the repair times the tree that stays. A
buffer whose loads read over 150 ps at the slow corner moves to the
centre of its loads when they lie within 50 um of each other, and its
dummy loads move with it. Otherwise each such group of loads gets a new
buffer at its centre. On top run 19 the step wrote::

   clock branches: clknet_clkbuf_lane_trunk_2, 2 loads on clkbuf_branch_split_0
   clock branches: clknet_clkbuf_lane_trunk_2, 2 loads on clkbuf_branch_split_1
   clock branches: clknet_3_5_0_core_clk_regs, 12 loads, clkbuf_3_5_0_core_clk_regs moved to their centre
   clock leaves: 0 leaves over 60 ps, 2 branch nets over 150 ps

The apply step routes 18 nets, yet its detailed route visits the whole
top. Its first attempt stopped after 48 minutes on a flop that the step
did not touch::

   [ERROR DRT-1231] Pin u_context_store.g_bank\[0\].u_bank.access_data\[18\]$_DFF_P_/SI does not have access point

The step now has the route repair's three attempts, each of which also
removes the wires of the nets listed so far (commit fc10e35). The second
attempt routed 19 nets.

3. Not run
==========

The build folder was lost while the clock step's final stage ran, before
its timing had been read. The top's route repair, its sign-off run at
``rxe_cluster``, the flat timing check on the final views and the kit
update of both levels were not run on these databases.

Because global route had already shown the late branch (160 ps on the
wire to the merger's leaf, ``reset_rebuild_1``), the same branch rule now
also runs in the top's global route stage, before its repair and the
detailed route (``flow/cluster/clock_branches.tcl``). The routed clock
step stays after the route, for what the router's wires add.
