======================================================
Top run 21: branch buffers at their loads before route
======================================================

This record continues ``reset_rebuild_3``. The build folder survived, so
lane run 21 went on from its routed database before the repair, and the
top was laid out again from its tree stage. The RTL is that of lane run
20 and top run 19 (commit 74f844e).

1. The cause of the slow branch
===============================

The tree builder places some branch buffers of the top at taps of its own
pattern, far from their loads. On top run 20's tree stage (placement
positions; offset from the driver to the centre of its loads, and the
half perimeter of the loads)::

   net                          loads  offset  loads' box
   clknet_3_4_0_core_clk_regs       9  58.3 um   47.4 um
   clknet_3_5_0_core_clk_regs      12  49.9 um   59.9 um
   clknet_3_2_0_core_clk_regs      18  36.2 um   67.0 um
   clknet_clkbuf_lane_trunk_2        4   6.1 um  184.8 um

``clkbuf_3_5_0`` is the buffer whose routed net read over 400 ps of slew
in top runs 19 and 20. Its slew at global route stayed under the branch
rule's 150 ps, so the rule saw it only after the detailed route. The lane
hub ``clkbuf_lane_trunk_2`` drove the first buffer of each lane's chain,
placed out along the lanes, so that its own net spanned all four lanes.

2. The change (commit a4a9112)
==============================

In the tree stage (``flow/cluster/post_cts.tcl``), before the top's own
balancing, every buffer of a tree fed from a clock port that drives two
loads or more and stands more than 20 um (``CLOCK_CENTRE_OFFSET``) from
their centre moves to that centre, deepest first, with the dummy loads on
its net. Each lane's first trunk buffer now stands at the hub, and its
last drives the wire to the lane's pin.

A first trial moved the buffers of the gated trees as well (35 buffers).
The dispatcher's gated registers then landed 60 to 90 ps behind the mean,
and the stage added eight late-branch copies. Which of the 19 moves in
gated trees made them late was not isolated::

   slow: top flops 448.0 to 675.6, mean 611.0 ps, 230 beyond 30 ps of the mean
   wns max -105.65
   tns max -880.87

That trial was stopped before global route. With the port-fed trees alone
(16 buffers, 20 to 58 um each)::

   [INFO FLW-0178] Moved 16 branch buffers to the centre of their loads.
   [INFO FLW-0174] slow: top flops 448.0 to 642.1, mean 608.5 ps, 10 beyond 30 ps of the mean
   [INFO FLW-0174] fast: top flops 255.0 to 367.5, mean 342.5 ps, 3 beyond 30 ps of the mean
   wns max -105.65
   tns max -655.26
   worst slack min 14.81

Top run 20 had 135 flops beyond 30 ps of the mean at the slow corner
(range 448.0 to 639.6 ps). The branch session before global route then
found no clock net over 150 ps (top run 20: the lane hub)::

   clock branches: 0 branch nets over 150 ps

3. Lane run 21 signed off
=========================

The repair session ran again on lane run 21's routed database and gave
lane run 20's report (setup -21.61 ps, hold -0.27 ps, 83 slew pins before;
+10.51 ps and +10.01 ps estimated after). Its route of every signal wire
from the guides took 2 h 31 min on 8 threads beside the top and ended with
0 markers. The flow's final report reads setup +9.78 ps and 0 setup, hold,
slew and capacitance violations. The swap round and the three views
followed, and the sign-off run (``make signoff-run-lane``, 8 threads,
27 min, beside the top's detailed route) gives::

   SIGNOFF PASS rxe_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. table:: Lane run 21 sign-off figures (``build/signoff/rxe_lane``)

   ============================= ====================
   figure                        value
   ============================= ====================
   setup WNS, all modes          +8.1 ps (func, SS)
   hold WNS, all modes           +6.8 ps (FF)
   clock pin slew                58.7 ps
   port skew                     33.4 ps
   static IR drop                0.40% (2.80 mV)
   power, workload               29.42 mW
   placed cells                  43,111
   cell area, utilization        6,398.4 um2, 60.4%
   DRC, router markers           0, 0
   lines, branches covered       99.4%, 99.5%
   mutants, control mutants      100%, 100%
   ============================= ====================

Every figure equals lane run 20's, and ``record`` passes against
``runs/signoff.csv`` without a new record.

4. Top run 21 at global route
=============================

The global route stage (6 threads, its repair 5 min 39 s against 21 min in
top run 20) reads (``cluster_timing_grt.txt``)::

   cells             32583
   cell area         4041.0 um2
   utilization       52.9 %
   setup WNS         -0.0 ps
   hold WNS          20.0 ps

   port match -> u_result_merger      -0.0   1  match_ready -> u_result_merger.output_record[12]
   hold: port match -> u_result_merger  32.5  0  match_ready -> u_result_merger.match_valid

Top run 20 read setup -28.1 ps, hold -46.6 ps on 18 endpoints at the same
point (``match_ready`` into the merger's ``match_valid``), with 34,254
cells. Global route has no overflow on any layer (10.45% usage).

5. Top run 21 routed
====================

The detailed route (6 threads, beside the lane's repair route, sign-off
run and kit update) took 2 h 40 min and ended with 0 markers (top run 20:
1 h 55 min). After 2 passes it held 3,589 markers (top run 20: 3,662).
Finished on the routed lane's views (``make cluster-redo-final``), the
flow's final report reads::

   tns max -1262.25
   wns max -82.43
   max slew violation count 529
   setup violation count 55
   hold violation count 13

Top run 20 read -96.25 ps (TNS -248.8 ps), 11 setup, 49 hold and 507 slew
violations at the same point. The worst path runs from
``u_context_store.last_lane_copy[3]`` into bank 1's
``access_data[283]``: its launch clock arrives at 615.9 ps and its capture
clock, behind the bank's data clock gate, at 531.9 ps, so 84 ps of skew
stand against it.

The routed clock step on sign-off's parasitics
(``build/signoff/rxe_cluster.leaves``) no longer finds the free-running
tree's branch, and finds two slow nets behind the store's clock gates,
which the tree stage's rule leaves alone::

   clock branches: clkbuf_leaf_13_u_context_store.g_bank[0].u_bank.data_clock/A 156.4 ps
   clock branches: clkbuf_leaf_13_u_context_store.u_table_access.read_clock/A 159.8 ps
   clock branches: clkbuf_leaf_12_u_context_store.u_table_access.read_clock/A 193.5 ps
   clock branches: clknet_1_1__leaf_u_context_store.g_bank\[0\].u_bank.data_clock, 10 loads, clkbuf_1_1__f_u_context_store.g_bank\[0\].u_bank.data_clock moved to their centre
   clock branches: clknet_1_1__leaf_u_context_store.u_table_access.read_clock, 9 loads, clkbuf_1_1__f_u_context_store.u_table_access.read_clock moved to their centre
   clock branches: 2 branch nets over 150 ps
   clock leaves: 0 leaves over 60 ps

Both moved buffers are fed from another buffer, not from the gate itself.
A rule for gated trees in the tree stage needs its own trial first, since
the first trial of section 2 made the dispatcher's gated registers late.

6. Not run
==========

The clock step's apply route (stopped in its second pass at the end of the
working session; ``5_route.pre_leaves.odb`` holds the routed database before
it), the top's route repair, its sign-off run,
the flat timing check and the kit update on both levels had not ended when
this record was made. The lane's kit update was started on lane run 21
(``make lane-kit-update``, 8 threads). Its first round's repair on the
frozen wires read -36.0 ps before and +6.2 ps after, as on lane run 19
(``kit_update_2``), and the route of its changed nets was stopped after
40 minutes, because it could not end within the working session.

.. image:: reset_rebuild_4_top.png
   :width: 400
