======================================================
Top run 21 repaired on the routed top, lane kit update
======================================================

This record continues ``reset_rebuild_4``. The build folder survived, so
top run 21 went on from its routed database (``5_route.pre_leaves.odb``,
which the stopped apply route had left unchanged) and the lane's kit
update from its first round's change script. The RTL is that of commit
74f844e.

1. Clock leaf moves in the repair's apply step (commit bbc4ca7)
===============================================================

The routed clock step's changes were two branch buffer moves behind the
store's clock gates, with their dummy loads. Routed on their own, they
cost a whole-die detailed route of the top (the stopped attempt had run
45 minutes). The route repair now makes such moves ahead of its own
repair (``REPAIR_FIRST_CHANGES``) and writes them into its change script,
so the top is routed again once. ``make signoff`` takes this path when the
clock step's changes are moves alone.

The repair read sign-off's parasitics of the routed top
(``build/signoff/rxe_cluster.leaves``) and took 3 minutes::

   eco: before repair                        wns -77.76  hold -24.77  tns -1068.46  slew 495
   eco: 4 cells moved from .../5_7_clock_leaves.changes.tcl
   eco: after the moves ...                  wns -77.76  hold -24.77  tns -1068.46  slew 495
   eco: after threshold voltage swaps        wns  40.49  (36 cells swapped)
   eco: after slew splits                    slew 0
   eco: after repair, changed nets estimated from placement
   worst slack max 8.43
   worst slack min 11.05
   eco: 659 new nets, cells 659 sizes 120 moves 4 pins 2896

The moves did not change the timing in the repair session, because the
moved cells' nets kept their extracted values there. Of the 659 new cells,
476 are hold cells and 162 slew buffers of ``repair_design``.

2. The apply route
==================

The first attempt (6 threads) stopped on DRT-1231 after 1 h 51 min, in its
second pass::

   [ERROR DRT-1231] Pin u_context_store.g_bank\[1\].u_bank.access_data\[161\]$_DFF_P_/SI does not have access point

The flip-flop's scan input lies 1.06 um from a new hold cell in its row;
the rule that frees the nets of pins beside changed cells reached one site.
The second attempt, with that net freed, took 1 h 42 min and ended with 0
markers (2,977 nets routed, 19,647 markers after the first pass). The
reach is now 1.2 um along the row (commit b24d43e), which no run has used
yet at the top.

3. Sign-off's timing after the repair
=====================================

``signoff run signoff/rxe_cluster.toml -j 6`` on the repaired top
(``build/signoff/rxe_cluster``)::

   fail setup/func/SS: -0.051999 ns, u_context_store.last_lane_copy[3]$_SDFFE_PN0P_/QN to u_context_store.g_bank[1].u_bank.access_data[285]$_DFF_P_/D; 17 of 10701 endpoints miss, by 0.3371 ns in all
   fail hold/func/FF: -0.024687 ns, scan_in[42] to u_lane3/scan_in[6]; 13 of 10699 endpoints miss, by 0.08745 ns in all
   fail slew/func/SS: 146 pins over; worst _26349_/A1 0.4221 ns (at most 0.32)

.. table:: Top run 21 before and after the route repair

   ========================== ==================== ====================
   figure                     before (flow report) after (sign-off)
   ========================== ==================== ====================
   setup WNS, func SS         -82.43 ps            -52.0 ps
   setup endpoints, TNS       55, -1,262.3 ps      17, -337.1 ps
   hold WNS, FF               (13 violations)      -24.7 ps, 13 endpoints
   slew pins over 320 ps, SS  529                  146
   router markers             0                    0
   ========================== ==================== ====================

The flow's own final report on the repaired top reads -56.17 ps (22 setup,
16 hold and 164 slew violations).

The worst setup path is still the store's save word into bank 1's
access register. Its capture clock passes the bank's data clock gate and
three buffers and reaches the register at 533 ps, against 615 ps at the
launching ``last_lane_copy[3]``, so 82 ps of skew stand against it. The
repair estimated +8.4 ps from vt swaps on this path; the routed wires of
the changed nets around it took that back.

Of the 146 slew pins, 103 are loads of one net, ``net16001``, driven by
the BUFx10 ``place16002`` at (245.9, 202.5) um, about 30 um west of its
loads. Its pins lie beside changed cells, so the apply step routed it again
as a neighbour net. Top run 18 lost 65 slew pins the same way, on a BUFx10
net of 99 loads.

4. Flat timing
==============

``make check-flat-timing`` on lane run 21 and the repaired top reads, in
func mode at the slow corner::

   setup_wns            -56.2
   hold_wns             -36.5
   lane_setup_wns       -49.5
   lane_hold_wns        -36.5

At the fast corner, func hold reads -45.9 ps and shift hold -34.2 ps,
from the top's ``scan_in[42]`` into lane 3's input buffer; shift at the
slow corner passes.

The worst paths through a lane pin start inside lane 3, whose clock pin
is fed over a long wire. The last buffer of each lane's trunk chain does
not stand at the lane's pin::

   buffer              at (um)          lane clock pin at (um)
   clkbuf_u_lane0_1    (173.3, 194.7)   (84.5, 190.2)
   clkbuf_u_lane1_0    (262.2, 194.4)   (207.5, 190.2)
   clkbuf_u_lane2_0    (262.2, 194.9)   (330.5, 190.2)
   clkbuf_u_lane3_1    (357.8, 194.7)   (453.5, 190.2)

In lane 3 the first buffer behind the pin takes 158 ps (83 ps in the trunk
buffer before it), so the lane's own tree starts late and slow, which the
lane's views, made with a sharp edge at the pin, do not show to the
top's sign-off. The next tree stage must put each lane's last trunk buffer
beside its clock pin.

5. Tree stage trial: the last trunk buffer at the lane's pin
============================================================

The tree stage now adds one more buffer to each lane's trunk chain, so the
first stands at the hub and the last beside the lane's clock pin
(``flow/cluster/post_cts.tcl``). A trial of the tree stage alone, on
top run 21's placed database (2 threads, 14 min 40 s, in a folder of its
own), gives on placement parasitics at the slow corner::

   lane pin     top run 21   trial
   u_lane0      188.9 ps     30.5 ps
   u_lane1      114.0 ps     29.1 ps
   u_lane2      138.2 ps     29.3 ps
   u_lane3      199.8 ps     30.8 ps

   [INFO FLW-0173] Balanced: lane pins at 290.3, 297.5, 302.5, 295.1 ps, lane flops at 621.9 ps, top flops at 608.5 ps.

Top run 21's stage balanced the lane pins to 290.9 to 297.1 ps with lane
flops at 616.5 ps. The top's own tree is unchanged (448.0 to 642.1 ps,
10 flops beyond 30 ps of the mean). The trial was not taken to global
route.

6. Port skew at the core reset synchronizer
===========================================

The top's sign-off run fails its clock group on two port registers::

   fail port_skew/func/SS/core_clk: 0.15165 ns (at most 0.0588), u_core_reset_sync.stage2$_DFF_PN0_/CLK at 0.4057, mean 0.5573; 2 of 226 port registers over

Since the reset changes, the synchronized core reset and the register
that holds the cluster one edge longer gate ``in_ready`` and
``match_valid``, so both registers are port registers. The tree stage
clocks them as early as the clock gates, because they also start the
store's synchronous resets and the clock gate enables. On sign-off's slow
parasitics of top run 21, their worst setup slack is small::

   from core_rst_n_late:  u_registers.table_request_index[7]/D   3.44 (MET)
   from u_core_reset_sync: u_registers.table_request_index[7]/D 16.66 (MET)
   to in_ready and match_valid: 128.00 (MET) and more

Clocked at the mean, 152 ps later, those paths would miss by about 148 ps.
The port gating therefore needs a register of its own at the mean clock,
such as a second reset synchronizer for the ports, which falls with the
pin as the first does. Its release may differ by one edge from the
internal reset, which the ports' own registers, held by the internal
reset, make harmless. That is an RTL change and has not been made.

7. Lane kit update on lane run 21
=================================

The first round's route of its changed nets (``make lane-kit-update-route``,
8 threads) took 3 h 5 min beside the top and wrote its routed database.
The session then stopped at the script's last report, because the apply
script had been changed on disk while the run was reading it::

   [ERROR STA-0562] estimate_parasitics -global_routi----------------------- is not a known keyword or flag.

The database had been written before that line, so the final stage, GDS
and banned-cell count ran on it by hand. Its final report reads -160.57 ps
(TNS -1,945.6 ps, 81 endpoints), hold +2.9 ps and 0 banned instances of
44,330, the figures of lane run 19's first round (``kit_update_2``). The
second round repaired on its own scaled extraction to +9.5 ps with 54 slew
splits, again as on lane run 19 (``kit_update_3``). Its first apply
attempt stopped on DRT-1231 at once, at pin access (``net11545``).

8. Not run
==========

The second round's route and everything after it at the lane
(``lane-eco-views``, ``signoff/rxe_lane_eco.toml``), the top's kit update
and ``signoff/rxe_cluster_eco.toml`` did not run to their end in this
working session. The top's sign-off run was started in full; its DRC and
the checks that had not ended when this record was made are named below.

The top's sign-off run (6 threads, beside the lane's second kit update
route) had given these verdicts after 1 h 32 min::

   PASS lock 2 of 2 items
   PASS size 2 of 2 items
   PASS design 14 of 14 items
   PASS structure 7 of 7 items
   PASS crossings 11 of 11 items
   PASS equiv 6 of 6 items
   PASS placement 4 of 4 items
   PASS bench 16 of 16 items
   PASS parasitics 3 of 3 items
   OPEN electrical 7 of 13 items
   OPEN slack 37 of 42 items
   PASS corners 11 of 11 items
   PASS grid 7 of 7 items
   PASS coverage 3 of 3 items
   PASS power 4 of 4 items
   PASS lvs 7 of 7 items
   PASS macros 15 of 15 items
   FAIL clocks 13 of 16 items
   PASS constrained 19 of 19 items
   PASS exceptions 3 of 3 items
   PASS sdc 21 of 21 items
   PASS gatesim 24 of 24 items
   PASS ir 2 of 2 items
   PASS routing 6 of 6 items
   PASS rtl 6 of 6 items
   PASS mutants 2 of 2 items

Its antenna and DRC checks had not ended, so the run gave no verdict
in this working session.

.. image:: reset_rebuild_5_top.png
   :width: 400
