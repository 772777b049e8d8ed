==================================================
Cluster run 11: frozen RTL, repair at global route
==================================================

Run 11 built the top from synthesis on the frozen RTL, in which the
store's idle term takes the registered lane requests. Flow settings and
tree scripts were those of run 10, on the lane views of the lane's clock
tree stage (``make cluster-lane-views``). Global route ran with the stock
repair this time, since the total negative slack it starts from is now
small (``make cluster-redo-grt``, 6 threads). Detailed route ran on 7
threads beside the lane's.

1. Clock tree and global route
==============================

.. table:: Run 11 against run 10, slow corner

   ==================================== ================ ================
   figure                               run 10           run 11
   ==================================== ================ ================
   tree, setup before repair            -357.4 ps        -218.6 ps
   tree, TNS before repair              -2,742.7 ps      -2,954.3 ps
   tree, setup after repair             -4.0 ps          -11.9 ps
   tree, hold after repair              +19.3 ps         +17.1 ps
   hold buffers at the tree             3,229            1,809
   global route, wire                   904,889 um       906,916 um
   global route, overflow               0                0
   global route, setup before repair    -229.7 ps        -208.8 ps
   global route, setup after repair     (not run)        +0.4 ps
   global route, hold after repair      (not run)        +20.0 ps
   ==================================== ================ ================

The repair at global route took the setup slack from -208.8 ps (220
endpoints, worst on the 256x32 macro's ``wd_in[31]``) to +0.4 ps in its
own count, with 21 buffers inserted and 149 cells resized, and then hold
from -25.9 ps (677 endpoints) to +20.0 ps with 6 hold buffers. The
report after the stage, which loads one corner a session, reads setup at
-65.5 ps on 17 endpoints, all from a lane's ``restore_request_flow`` into
the enable of a store bank's data clock gate::

   u_lane0 -> u_context_store   -65.5   17
   u_lane0/restore_request_flow[0] -> u_context_store.g_bank[1].u_bank.u_data_gate.u_icg/ENA

Every other group meets setup, and hold is at +19.4 ps or better.

The tree again balanced the lanes against the top's flops by delay stages
(lane flops at 602.6 ps, top flops at 579.8 ps on average), but at the
slow corner 650 top flops lie more than 30 ps from the mean on placement
parasitics (455.2 to 622.7 ps), against 2 at the fast corner.

2. Cause of the remaining miss
==============================

The data clock gate of a bank loads the 288-bit access register only for
an access that carries a word. Its enable follows the arbiter's choice
between saves and restores, and the restore request reaches the arbiter
straight from the lane pin, so the gate's enable ends a path that starts
in the lane and crosses the channel to the store. The enable can be made
independent of the restore request (any registered save or table word
request), which removes the lane from the path. That is an RTL change
after the freeze, and this report is its reason.

3. Detailed route
=================

Detailed route ran on 7 threads beside the lane's and ended clean after
six passes in 2 h 21 min, with a peak of 19.9 GB.

.. table:: Detailed route passes of cluster run 11

   ====== ============ =============
   pass   violations   elapsed (min)
   ====== ============ =============
   0      18,084       42
   1      4,146        58
   2      3,586        28
   3      137          11
   4      5            2
   5      0            0.2
   ====== ============ =============

The final report of the flow, which loads both corners in one session and
the lane views of the lane's clock tree stage, reads setup at -143.0 ps
(TNS -9.6 ns) on the routed parasitics. The sign-off figures on the
routed lane's views are in the sign-off run, not here.

.. image:: cluster_route_1.png
   :width: 600

The picture is the routed top from the flow's final report: the four
lanes along the south edge, the store's macros in the centre of the band
above them, and the signal pins on the north edge.

4. Sign-off run
===============

The full sign-off run on this layout (``build/signoff/rxe_cluster_run11``)
took the lane views of run 10's tree stage, since the lane had no routed
views, and the top had no GDS, which waits for the lane's. It passes
lock, size, design, structure, bench, crossings, equivalence, coverage,
mutants, placement, parasitics, corners, gate-level simulation, grid,
macros, RTL, constrained, exceptions and sdc. It fails slack (setup
-143.0 ps at the slow corner on 226 endpoints, TNS -9.55 ns; hold
-26.7 ps at the fast corner on 12 endpoints), electrical (485 pins over
the 320 ps slew limit at the slow corner, worst 546 ps), clocks (131.3 ps
of clock slew at the typical corner against 60, at 85 of 4,051 pins) and
routing (three markers on M4 between ``net11721`` and ``net11788`` at
(253.0, 244.5) um), and cannot run drc, lvs, power and ir without the
GDS.

The worst setup path runs from the register that selects the table word
(``table_request_lane_mask``) through a buffer tree of 110 and 40 loads
into every bit of both banks' access registers::

   place11849/Y (BUFx8)    110 loads   1.1938 ns
   place11847/Y (BUFx3)     40 loads   1.3771 ns
   _28323_/Y (OAI211xp5)   slew 390 ps 1.6113 ns
   access_data[254]/D                  1.7538 ns, slack -143.0 ps

Global route had put the same group at +0.5 ps, so the loss comes with
the routed wires of this high-fanout select.

5. Reroute trial
================

``make cluster-eco-reroute`` was tried on a copy of the routed database
against the two nets of the routing markers. The stage freed the two
nets, but the router then read guides for every net and ran its first
pass over every tile: after 14 minutes of pin access and 18 minutes of
routing it was at 30% of that pass with 88 markers, and it was stopped.
As written, the stage costs a full detailed route of the top, so it is
not yet the quick repair it is meant to be.

6. Repair trial on the routed parasitics
========================================

``eco/route_repair/repair_trial.tcl`` read the routed top with the
flow's extracted parasitics (``6_final.spef``, both corners, the lane
views of section 4), removed the fill cells and ran repair_design (wires
up to 150 um), setup repair and hold repair, with no routing after them.

.. table:: Repair trial on cluster run 11, routed parasitics

   ====================== ================ =================
   figure                 before           after
   ====================== ================ =================
   setup WNS              -143.0 ps        -87.9 ps
   setup TNS              -9,553.1 ps      -383.1 ps
   hold WNS               -16.3 ps         -66.5 ps
   buffers inserted       --               1,164 (661 nets)
   hold buffers           --               270
   ====================== ================ =================

repair_design found 553 wires longer than 150 um and 358 slew misses.
The setup figure shows that buffering the select nets recovers most of
the total negative slack. The slew and hold figures after repair cannot
be trusted: a net that repair splits keeps the extracted values of the
whole net on its first part, so the new buffers read up to 563 ps of
slew. The repair round for the routed top therefore has to estimate the
nets it touches, route them, and extract again before it is judged.

7. Sign-off on the routed lane
==============================

Once lane run 13 had written its GDS and its views from the routed
layout, run 11's database was streamed again with the lane's GDS
(``make cluster-redo-gds``) and judged in full with ``--record``
(build folder ``rxe_cluster_run13``). The top's database itself is
unchanged, so it was still laid out on the lane's tree-stage LEF.

.. table:: Top sign-off of run 11 on the lane's tree-stage and routed views

   ============================== =========================== ===========================
   figure                         lane run 10 tree views      lane run 13 routed views
   ============================== =========================== ===========================
   setup, func, SS                -143.0 ps, 226 endpoints    -143.0 ps, 200 endpoints
   setup TNS                      -9.55 ns                    -9.01 ns
   hold, FF                       -26.7 ps, 12 endpoints      -11.1 ps, 5 endpoints
   slew over 320 ps, SS           485 pins                    477 pins
   clock slew, TT                 131.3 ps, 85 pins           131.3 ps, 85 pins
   routing markers                3                           3
   DRC                            not run (no GDS)            2 markers, M4.S.2
   LVS                            not run (no GDS)            1 short
   power / IR                     not run (no GDS)            workload period refused
   checks passed                  18                          18
   ============================== =========================== ===========================

Hold at lane 3's scan inputs moved from -26.7 to -11.1 ps on the routed
views, and the setup miss is the top's own path, so it did not move. The
DRC deck ran on 382 of the die's 1,908 windows, and its two judged
markers (M4.S.2) lie at the routing markers' spot, (253.0, 244.5) um.
LVS found one short from the top's VSS into lane 3, and the macro check
found that the routed lane's LEF differs from the tree-stage LEF in its
obstruction boxes on M1 and the implant layers, which now reach 0.04 um
from the lane's edge against 1.08 um before. Both point to a top laid out
on the earlier LEF, and the next top run starts from the routed lane's
views. The power check refused the workload, which ran ``apb_clk`` at
the core period; with the bench's new ``+apb_period_ns=10`` power passes
(``signoff --only power,ir``), each lane counted at the 29.19 mW of its
own run. The levels check needs the lane's own run to pass, and it does
not.
