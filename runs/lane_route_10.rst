=================================================================
Lane run 17: routed, clock gate enables, repair on sign-off's wires
=================================================================

Run 17 (``build/rxe_lane``, RTL of commit 7fc7e22, placed and clocked at
commit 962ba3d, globally routed at fd6542b) is the global route of
``lane_route_9.rst`` taken through detailed route, the final stage,
sign-off's extraction and the route repair. The global
route had met hold (+9.0 ps) and missed setup by 60.4 ps, worst on a tail
active set's clock gate enable.

1. Detailed route
=================

The router ran on 12 threads, with nothing else on the machine for most
of the step, and ended clean after seven passes in 1 h 45 min. Run 16's
route of a placement of the same size took 3 h 34 min on 8 threads beside
the top's route. Its first pass did about the same work (4 h 33 min of CPU
time against 5 h 07 min), so the step scales with the threads it gets.

.. table:: Detailed route passes of lane run 17 (12 threads)

   ====== ========= ========= ============
   pass   markers   minutes   CPU hours
   ====== ========= ========= ============
   0      18,576    23.9      4.55
   1      2,269     34.6      6.56
   2      1,388     24.6      4.64
   3      35        12.9      2.35
   4      8         2.4       0.06
   5      8         0.3       0.01
   6      0         6.7       1.29
   ====== ========= ========= ============

Wire fell from 540,070 um at global route to 437,831 um routed.

2. Before the repair
====================

The flow's final report and a sign-off run of the timing groups on the
routed database (``signoff run --only parasitics,slack,electrical,clocks``,
``build/signoff/lane17_pre``) give the figures below.

.. table:: Lane run 17 routed, before the route repair

   ============================= ====================== =====================
   figure                        flow's final report    sign-off
   ============================= ====================== =====================
   setup WNS, func, SS           -32.2 ps (26 endpoints) -34.3 ps (31 endpoints)
   hold WNS, func, FF            -1.0 ps                -0.7 ps (2 endpoints)
   hold WNS, shift               --                     -12.0 ps (SS), 270 endpoints at FF
   slew over 320 ps, SS          --                     189 pins, worst 376 ps
   clock checks                  --                     pass
   register spread, slow         71.6 ps                --
   ============================= ====================== =====================

The tree setting of run 17 (a branch may take 90% of a region's clusters)
held on routed wires: sign-off's clock checks pass, and the pending row for
register clock slew was removed. The tail gate enable of the global route
had improved to -3.0 ps on routed wires.

The worst setup endpoints are lane inputs (``restore_data[239]`` into
``restore_data_q``), whose paths carry a hold buffer and an HB3 input
buffer (156 ps at SS) left from the tree stage's hold repair. In shift mode
the SDC gave the lane inputs a minimum delay of 0 while the flow repaired
them for the functional 30 ps, so 270 input paths missed shift hold. The
cluster drives the lane inputs from the same registers and wires in both
modes, so the budget is now 30 ps in both (commit b8c2ada, specification
section 9.1).

3. Clock gate enables
=====================

A clock gate is clocked about 200 ps ahead of the registers it feeds, and
its setup time grows with the slew at its enable. The tail gate of run 17's
global route had an AOI21x1 driving 19 fF of wire::

     1   19.42  216.91   89.78 1262.01 ^ _56809_/Y (AOI21x1_ASAP7_75t_SL)
                225.89   24.93 1286.94 ^ u_tail_engine.g_active[2].u_active_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                        -92.15 1226.50   library setup time
                                -60.44   slack (VIOLATED)

The global route's ``repair_timing`` ended on this endpoint (-39.9 ps in
its own count) without changing it. ``flow/common/gate_enables.tcl`` now
puts a BUFx4f beside the driver of every gate enable with more than 60 ps
of slew at the slow corner. It runs after the tree at both levels, before
the lane's detailed route and in the route repair. On run 17's global
route it buffered 13 enables and took the four tail gates from -60.4,
-0.8, +5.8 and +19.5 ps to between +66.0 and +135.8 ps (placement estimate
of the new nets). In the route repair it buffered 14 enables, the worst at
281 ps of slew.

4. Route repair on sign-off's parasitics
========================================

``make lane-route-repair`` now reads sign-off's SS and FF parasitics when
``LANE_REPAIR_SPEF_DIR`` is given, and ``make signoff`` extracts them with
``signoff run --only parasitics`` before each level's repair. On run 17 the
repair read ``build/signoff/lane17_pre/parasitics``::

   eco: before repair
   worst slack max -32.19
   worst slack min -0.70
   eco: before repair slew violators 204 capacitance violators 0
   eco: after repair, changed nets estimated from placement
   worst slack max 10.01
   worst slack min 10.02
   eco: after repair, changed nets estimated from placement slew violators 0 capacitance violators 0
   eco: 177 new nets, cells 177 sizes 106 moves 0 pins 1100

The repair changed 1,018 nets and removed the wires of 841. Its detailed
route did as much work as the lane's own first passes: the first pass took
50 min on 6 threads and 4.8 CPU hours (the whole route's first pass, 4.55),
with 6,226 markers, and the second 48 min, with 682. At the start of the
third pass the router stopped on a pin it could no longer reach, on a net
the repair had not touched::

   [ERROR DRT-1231] Pin u_input_buffer.g_slot\[14\].data_q\[92\]$_DFF_P_/SE does not have access point
   eco: pin access failed on nets net11554, written to .../5_6_route_apply.access_nets

The make target then started the second attempt from the same change
script with that net's wires removed too, which routes everything again.
A repair round on the routed lane therefore costs about as much as the
lane's detailed route, and more when the router stops late. That is the
cost that the next runs must move ahead of detailed route: the repair of
slew, the gate enables and the input paths belongs on the global-route
database, with the margins that this run's sign-off shows.

5. Sign-off of the routed lane before the repair
================================================

The whole sign-off run on the routed lane before the repair
(``build/signoff/lane17_prefull``, 4 threads, 44 min, shift budget of
commit b8c2ada) gives SIGNOFF FAIL: setup, hold and slew are open under
their pending rows, and the record group fails until a final run is
recorded. Every other check passes.

.. table:: Sign-off of lane run 17 before the route repair

   ============================= ===================================================
   check                         result
   ============================= ===================================================
   setup, func, SS               -34.3 ps, 31 endpoints, lane inputs (``restore_data``)
   hold, func and shift, FF      -0.7 ps, 2 endpoints (``restore_data_q[3]`` to a list SRAM)
   hold, shift, SS and TT        pass (run 16: 459 endpoints in shift mode)
   slew over 320 ps              189 pins at SS (worst 376 ps), 158 at TT, 203 at FF
   clocks                        pass (run 16: 68.5 ps on 8 register clock pins)
   routing, DRC, LVS             pass (0 shorts, 0 opens, 258 rules)
   IR drop                       0.40% VDD (2.79 mV), 0.36% VSS, limit 0.6%
   power, workload               29.41 mW
   equivalence, gate level       pass, 24 of 24 gate-level items
   bench, coverage               pass, lines 99.4%, branches 99.5%
   mutants                       30 of 30, 20 of 20
   wire                          437,830 um
   ============================= ===================================================

.. image:: lane_route_10.png
   :width: 300

The picture is the routed lane before the repair, with the SRAMs along the
west and east edges and the port registers along the north edge under the
pins.

6. Not finished
===============

When this record was written the second attempt of the repair's route was
in its second pass, so the repaired lane has no sign-off figures. The
setup misses left are lane input paths that carry delay cells for hold,
and the slew misses nets that detailed route lengthened; both are the
repair's work, and the next run should meet them at global route with the
gate enable step and a slew margin that covers the lengthening seen here.
