======================================================
Lane run 21 and top run 20, from an empty build folder
======================================================

The build folder was empty again, so both levels were laid out from the
committed files at commit 214b078 and later, in the arrangement of ``make
signoff-build``: the lane to its tree on 8 threads, then the lane's route
and repair (8 threads) beside the top on the lane's tree-stage views (6
threads). The RTL is that of lane run 20 and top run 19.

1. Lane run 21
==============

The lane repeats lane run 20 exactly, as it should at the same thread
count. It took 40 minutes from synthesis to its tree and 2 h 52 min from its
tree to its routed and finished database (0 markers). The route repair's own report on sign-off's
extraction equals lane run 20's::

   worst slack max -21.61
   worst slack min -0.27
   eco: before repair slew violators 83 capacitance violators 0

.. table:: Lane run 21 by stage (flow reports)

   ================== ========= ========= ========= ======== ============
   stage              WNS (ps)  TNS (ps)  hold (ps) cells    utilization
   ================== ========= ========= ========= ======== ============
   clock tree         +2.5      0.0       +9.8      41,687   --
   routed (finish)    -21.4     -157.3    -0.5      42,880   60.3%
   ================== ========= ========= ========= ======== ============

The repair's full route from the guides was running when this record was
made, so the lane has not been through its sign-off run again.

2. Top run 20: the branch rule before global route
==================================================

The branch rule of the routed clock step now also runs on a trial global
route between the tree and the global route stage (``make
cluster-clock-branches``). Made first as a hook inside the stage, its
changes left the stage's ``repair_design`` with::

   [ERROR EST-0104] inconsistent parasitics state

so it became a session of its own that writes the tree stage's database
again. On the trial routes it found the lane trunk alone::

   clock branches: clknet_clkbuf_lane_trunk_2, 2 loads on clkbuf_branch_split_0
   clock branches: clknet_clkbuf_lane_trunk_2, 2 loads on clkbuf_branch_split_1
   clock branches: 1 branch nets over 150 ps

The branch of ``clkbuf_3_5_0`` was not over the limit there. A fresh
global route of the stage's result gives the merger's leaf 425 ps of clock
arrival at the fast corner, with 78 ps on the branch wire alone, while the
stage's own routes after its repairs give 525 ps, so the wire grows in the
stage's incremental routes. The stage ended at setup -28.1 ps (top run 19:
-75.6 ps) and hold -46.6 ps on 18 endpoints, ``match_ready`` into the
merger's ``match_valid`` (top run 19: -53.0 ps)::

   setup from -> to          slack ps  failing  worst path
   u_lane2 -> u_dispatcher      -28.1       12  u_lane2/packet_done[1] -> u_dispatcher.slot_flow[6][2]
   hold from -> to
   port match -> u_result_merger  -46.6     18  match_ready -> u_result_merger.match_valid

The detailed route ended with 0 markers. Finished on the routed lane's
views before the lane's repair (``make cluster-redo-final``), the flow's
final report reads setup -96.25 ps (TNS -248.8 ps, 11 endpoints), 49 hold and 507 slew violations.
The routed clock step on sign-off's parasitics then found the same branch
as in top run 19, and a lane trunk split that was still slow::

   clock branches: clkbuf_leaf_75_core_clk_regs/A 417.7 ps
   clock branches: clknet_3_5_0_core_clk_regs, 12 loads, clkbuf_3_5_0_core_clk_regs moved to their centre
   clock branches: clknet_3_2_0_core_clk_regs, 18 loads, clkbuf_3_2_0_core_clk_regs moved to their centre
   clock branches: clknet_clkbuf_lane_trunk_2, 1 loads on clkbuf_branch_split_2
   clock branches: 4 branch nets over 150 ps

Its apply step routes 58 nets and was in its detailed route when this
record was made.

.. table:: Top runs 19 and 20 (flow reports)

   ========================= ============== ==============
   figure                    top run 19     top run 20
   ========================= ============== ==============
   global route, setup WNS   -75.6 ps       -28.1 ps
   global route, hold WNS    -53.0 ps       -46.6 ps
   routed, setup WNS         -73.95 ps      -96.25 ps
   routed, setup TNS         -563.0 ps      -248.8 ps
   routed, slew violations   353            507
   detailed route markers    0              0
   ========================= ============== ==============

The rule on slew does not see a branch whose wire is long but whose slew
stays under the limit at global route, and the branch buffer's place comes
from the tree builder. The next change is to move a branch buffer to the
centre of its loads in the tree stage, where the builder places it, by
distance rather than by slew.

3. Not run
==========

The lane's repair route, its swap round and sign-off run, the top's clock
step apply, route repair and sign-off run, the flat timing check and the
kit update were not finished in this build.

.. image:: reset_rebuild_3_top.png
   :width: 400
