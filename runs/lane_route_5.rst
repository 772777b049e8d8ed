======================================================
Lane run 13: detailed route to the end, GDS and views
======================================================

Run 13 is the detailed route of lane run 12's global route
(``5_1_grt.odb``, unchanged), run alone beside one job of 4 threads so
that it could finish, and stopped at pass 12
(``DETAILED_ROUTE_END_ITERATION``). It ran on 11 threads
(``make lane-route NUM_CORES=11``), then the final stage and GDS
(``make lane-finish``), and the views for the top, one corner a session
(``make lane-abstract``).

1. Detailed route
=================

Every pass gave exactly the count of run 12, which ran on 8 threads, so
the router's result does not depend on the thread count. Only the time
changed.

.. table:: Detailed route passes of lane runs 12 and 13

   ====== ============ ==================== ====================
   pass   violations   run 12 elapsed (min) run 13 elapsed (min)
   ====== ============ ==================== ====================
   0      24,697       45                   40
   1      4,515        80                   52
   2      3,612        61                   43
   3      169          42                   25
   4      27           12                   8
   5      10           16                   15
   6      10           5                    4
   7      1            26                   14
   8-11   1            1                    1
   ====== ============ ==================== ====================

The step took 3 h 28 min with a peak of 21.2 GB. The one marker left is
the one of runs 10 and 12, between the reach SRAM and the wire of the
seed SRAM's output ``seed_read[0]``::

   violation type: Metal Spacing
     srcs: inst:u_tail_engine.u_reach.u_sram.g_64x256.u_macro net:u_tail_engine.seed_read\[0\]
     bbox = (77.8280, 121.1520) - (77.8640, 121.2000) on Layer M4

The macro script stacks the reach and seed SRAMs with no gap
(``macros.tcl``: the second sits 46.8 um above the first), so the seed
SRAM's lowest pin, on its west edge, lies at the reach SRAM's top-left
corner, and the pin's M4 wire can't keep its spacing from the reach
SRAM's M4 obstruction. The router can't move a macro pin, so no pass
removes it. A gap of one row pitch or more between the two SRAMs is the
fix, and it changes the floorplan, so it waits for the lane's next run
from placement.

2. Timing on extracted parasitics
=================================

The final stage extracts the routed lane (OpenRCX, the platform's rules)
and reports one corner a session.

.. table:: Lane run 13 from global route to the routed layout

   ================================ ================ ================
   figure                           global route     routed
   ================================ ================ ================
   setup WNS, slow                  -38.1 ps         -128.9 ps
   setup TNS, slow                  --               -3,046.5 ps
   hold WNS, fast                   +2.3 ps          +5.1 ps
   cells                            40,820           40,847
   SLVT share                       8.6%             8.6%
   utilization                      59.1%            59.1%
   ================================ ================ ================

The global route column is the step's own report after the port delay
cells of ``before_detail_route.tcl``, which cost 48 ps of setup on the
paths they share with input ports. Setup at the routed layout is 91 ps
worse than that estimate. The worst path runs from the context port's
``readback_active`` through a 68-load select buffer into the head walker's
class register, and most of its loss is in xp33 gates driving routed wire
loads of 5 to 6 fF with 215 ps slews::

     1    5.89  215.21  148.11 1173.09 v _45081_/Y (AOI211xp5_ASAP7_75t_R)
     1    5.86  213.93  160.14 1333.23 ^ _45082_/Y (A2O1A1Ixp33_ASAP7_75t_R)

.. table:: Worst setup slack by unit, routed lane, slow corner

   ================ ========== ===========
   unit             endpoints  worst (ps)
   ================ ========== ===========
   u_head_walker    24         -128.9
   u_match_output   28         -78.3
   u_context_port   129        -34.0
   u_tail_engine    3          -30.4
   u_input_buffer   14         -18.5
   ================ ========== ===========

3. Layout
=========

The layout picture (``lane_route_5.png``, the flow's routing view) shows
the cause of the long router passes. The standard cells fill the band
between the macro columns and the north edge, and the south-east quarter
of the core holds almost no logic. At a placement density of 0.60 the
cells need about 10,200 um2 of the 14,500 um2 left beside the macros, and
the timing-driven placer draws them north to the reach and seed SRAMs and
the pins. Global route put 56% of M3's resource to use against 7.5% of
M6's.

.. image:: lane_route_5.png
   :width: 300

4. Sign-off run
===============

The lane's first full sign-off run (``signoff run signoff/rxe_lane.toml
--record``, build folder ``rxe_lane_run13``) passed 22 checks, DRC, LVS,
IR drop, power, crossings, equivalence, mutants and coverage among them,
and failed five.

.. table:: Sign-off of lane run 13

   ================ =============================================================
   check            result
   ================ =============================================================
   slack            setup -128.9 ps at SS in func mode, 282 of 20,026 endpoints,
                    TNS -3.43 ns; hold +5.5 ps; shift mode meets both
   electrical       slew over 320 ps on 134 pins at SS (worst 398 ps), 52 at TT,
                    69 at FF; six scan outputs with no port buffer
   clocks           clock slew 70.1 ps at TT against 60 on one of 9,575 pins
   routing          the one M4 marker at the reach and seed SRAMs
   gatesim          every test from the third random start: the cluster's
                    drained check fired at 1 ns, before any reset had acted
   drc              pass (46 of the die's 228 windows)
   lvs              pass (metal and vias traced to the cells' pins)
   ir               0.33% on VDD, 0.37% on VSS, against the lane's 0.6%
   power            29.2 mW on the workload
   ================ =============================================================

The gatesim miss was in the checks, not the design. The synchronized
reset can power up high, so the assertions were armed before the reset
had acted. Each module's checks now wait for a flag that the reset sets,
and the lane's gatesim passes 24 of 24 (``signoff --only gatesim``).

5. Next
=======

* Leave a gap between the reach and seed SRAMs, the fix for the last
  marker.
* Place at a lower density, so that the cells spread into the empty south
  of the core, and steer long nets to M5 and M6, to shorten the router's
  passes.
* Buffer each scan output after the chains are stitched.
* Repair on the routed lane's extracted parasitics, as the top's route
  repair stage does (``eco/route_repair/``), or make the global-route
  estimate match extraction, so that the repair at global route sees the
  routed wire loads.
