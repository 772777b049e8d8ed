=============================================
Lane run 8: global and detailed route
=============================================

The tree of run 7 was routed with ``make lane-grt lane-route lane-finish``.
Global routing uses M2 to M6 for signals and M4 to M6 for clocks, with the
platform's layer adjustment of 0.25. The stock repair at global route
(``repair_design`` and ``repair_timing``, both corners, hold margin 10 ps)
runs on global routing parasitics.

1. Global route
===============

Global routing needed ten extra passes and then ended without overflow::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 10/30
   Total          2071477        676097           32.64%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 476031 um

The usage is highest on M3 (53.6%) and M2 (36.6%), and M6 carries 5.6%. The
congestion was not looked at further, because nothing overflowed.

Setup repair took the worst slack from -103.6 ps to 0.0 ps, partly by
removing buffers, and some of those were the delay cells that the tree step
had put on input paths. Hold on those paths then failed again, and
``repair_timing`` did not mend it::

   [INFO RSZ-0059] Removed 139 buffers.
   [INFO RSZ-0046] Found 373 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1 hold buffers.

The stage's own figures were a setup WNS of -2.5 ps and a hold WNS of
-32.4 ps (hold TNS -300.0 ps), with 40,625 cells (taps aside) at 58.9%.

2. Fix before detailed route
============================

The delay cell rounds of the tree step now run again in
``before_detail_route.tcl``, on global routing parasitics, with each pin
keeping 40 ps of setup slack. The new cells are legalized and their nets
routed with ``global_route -start_incremental`` and ``-end_incremental``
after each round. Two faults were met on the way: ``insert_buffer`` crashed
inside an incremental session, and crashed with signal 8 in a session where
``detailed_placement`` had not yet run. The hook therefore inserts the cells
first and runs the detailed placer once before the first round::

   port hold: round 1, 14 delay cells on 106 input endpoints
   port hold: round 2, 14 delay cells on 106 input endpoints
   port hold: round 3, 7 delay cells on 104 input endpoints
   port hold: round 4, 0 delay cells on 104 input endpoints
   worst slack max -2.47
   worst slack min 0.46

Hold is met at both corners after the hook, although 104 input endpoints
stay under the 10 ps margin, held back by their setup slack.

3. Detailed route
=================

Detailed routing runs on M1 to M6 with 8 threads. Its first pass took 40
minutes on the shared machine and ended with the markers below, a usual
count for this kit before the repair passes::

   [INFO DRT-0199]   Number of violations = 21327.
   eolKeepOut           0   5985      0   1263      0    759      0    127      0      3
   [INFO DRT-0267] cpu time = 05:08:32, elapsed time = 00:39:54, memory = 15165.94 (MB), peak = 16567.79 (MB)
   Total wire length = 391530 um.
   Total number of vias = 528818.

4. Not checked
==============

The repair passes of the detailed router, fill, the final report and the
GDS had not finished when this record was written, so no DRC count,
extracted slack or layout picture is given here. The lane views will be
written again from ``6_final.odb`` with ``make lane-abstract``, and the
sign-off run follows it.
