==================================================================
Cluster run 13: fixed outline, stage-free lane abstract, sized grid
==================================================================

Run 13 rebuilt the top from synthesis (``build/rxe_cluster``, 6 threads)
on the lane's tree-stage views of lane run 16 (``make cluster-lane-views``)
and on the lane abstract that is the same at every stage
(``lane_abstract_1.rst``). It is the first top run to reach detailed route
with every fix that the last routed top (run 11) called for:

* the table word select copied per group of loads in the RTL
  (``select_replication_1.rst``), and each bank's data clock gate enabled
  by the waiting saves alone;
* the outline fixed in the flow at 524.34 by 351.173 um;
* the grid sized from the current, with core M5 straps at 2.7 um and the
  M8 and M9 mesh at 5.76 um, and a 1.08 um keep-out round each lane
  (``cluster_ir_1.rst``);
* the fitted per-layer wire RC (``rc_calibration_1.rst``);
* every ``repair_design`` 15% under the slew limit and 10% under the
  capacitance limit.

1. Tree and global route
========================

The tree script balanced the top's own flops against the lanes' insertion
delay (``post_cts.tcl``)::

   [INFO FLW-0172] Lane pins at 323.8, 264.6, 268.4, 328.6 ps, lane insertion 322.5 ps, top flops at 418.4 ps.
   [INFO FLW-0173] Balanced: lane pins at 274.7, 292.3, 296.2, 305.1 ps, lane flops at 627.6 ps, top flops at 599.1 ps.

The global route had no overflow on any layer, with at most 13.3% of a
layer's resource used (M6) and 912,388 um of wire. Its repair inserted 207
buffers for 569 slew misses at the 15% margin and 46 hold buffers. The
project's timing report at global route (``cluster_timing_grt.txt``) gives
the figures below.

.. table:: Top runs 11 and 13 at global route

   ======================= ====================== ======================
   figure                  run 11                 run 13
   ======================= ====================== ======================
   setup WNS / TNS, slow   -65.5 / -424.1 ps      -4.5 / -6.0 ps
   failing endpoints       --                     4
   hold WNS, fast          +19.4 ps               +19.7 ps
   cells                   33,237                 32,282
   utilization             52.9%                  52.9%
   SLVT share              0%                     0%
   overflow                0                      0
   ======================= ====================== ======================

The worst endpoints left are a lane's restore request into bank 0's data
clock gate enable (-4.5 ps, lane 3), a save kind bit into bank 1's access
word (-0.8 ps) and lane 0's restore request into bank 0's row register
(-0.6 ps). The table word select of run 11 (-143.0 ps at sign-off) is no
longer among them.

2. Detailed route
=================

The first detailed route (6 threads) ran beside lane run 16's and ended its
first pass after 79 minutes with 23,761 markers and 20.0 GB of peak
memory. A guard that stops the top's router when less than 2.5 GB of
memory is left stopped it in its second pass, and the step was started
again from the global route, beside lane run 16's sign-off and lane run
17. It repeated the first pass exactly and then cleared markers slowly.

.. table:: Detailed route passes of top run 13, second start (6 threads)

   ====== ============ ========= ===============
   pass   time         markers   peak memory
   ====== ============ ========= ===============
   0      67.5 min     23,761    20.2 GB
   1      67.0 min     7,179     21.3 GB
   2      28.9 min     6,172     21.3 GB
   ====== ============ ========= ===============

After the third pass started, 6,120 markers were left. They lie mostly on
the lower layers: M2 end-of-line keep-outs (1,582), M3 spacing (979), M4
end-of-line keep-outs (598) and shorts on M2 to M4 (897), so the router is
short of room in the pin layers rather than on the long wires, which used
at most 13.3% of any layer at global route. Lane run 16 had 1,387 markers
at the same point. The route had not ended, and the route repair on the
routed lane's views and the sign-off of the merged layout (LVS, DRC, IR
drop on the new grid) had not been reached, when this record was written.
Where the markers gather is the first thing to read from the router's
report once the route ends.

3. Where the markers gather
===========================

The step was started a third time on 7 threads, beside lane run 17's
repair, with the router's marker report written after every pass
(``-drc_report_iter_step 1``). It repeated the first three passes exactly
(23,761, 7,179 and 6,172 markers) and had 3,165 markers at 60% of the
fourth when the memory guard stopped it, 2 h 46 min in, as a full lane
sign-off started beside it. The top has no routed database from run 13. The
report after the second pass puts most markers in one patch of the band
above the lanes, around the store's four SRAMs. The table counts them in
25 um squares, by their lower-left corner.

.. table:: Markers after the second pass, by 25 um square

   ================== ======= ============================================
   square (um)        markers place
   ================== ======= ============================================
   (250, 200)         1,293   between the banks, below the 256x256 SRAMs
   (250, 175)         858     above lane 2's north edge
   (250, 225)         776     between the banks
   (225, 200)         714     bank 0's 256x32 SRAM and its logic
   (200, 175)         440     above lanes 1 and 2
   (200, 200)         434     west of bank 0
   other squares      2,664   --
   ================== ======= ============================================

End-of-line keep-outs (3,031), metal spacing (1,610) and shorts (1,209)
lead, on M2 (2,794), M3 (2,265) and M4 (1,438). The placed cell area in
the same squares shows why: the store's logic is packed around its SRAMs
at up to 69% of a square, while the band as a whole holds about 5% of
cells. The placement density of 0.55 lets the placer pack the bank
registers and the save word multiplexers, which the 288-bit words from four
lanes pull towards the SRAM pins, as densely as the lane's logic.

.. table:: Standard cell area by 25 um square, top run 13 at global route

   ======== ====== ====== ====== ====== ====== ====== ======
   y \\ x   150    175    200    225    250    275    300
   ======== ====== ====== ====== ====== ====== ====== ======
   225      15%    16%    14%    31%    69%    37%    0%
   200      9%     43%    35%    50%    63%    18%    15%
   175      5%     17%    18%    17%    21%    11%     4%
   ======== ====== ====== ====== ====== ====== ====== ======

4. Top run 14 at global route
=============================

Top run 14 (``build/cluster_run14``, 3 threads at low priority beside the
lane's work) placed the same netlist on the same lane views with a density
of 0.35, so that the store's logic spreads over more of the empty band.
At global route the densest square holds 43% of cells in place of 69%, the
cells are spread over the squares west of bank 0, and setup misses only on
the store's bank 0 data clock gate enable, from a lane's restore request.

.. table:: Top runs 13 and 14 at global route

   ========================== ================== ==================
   figure                     run 13 (0.55)      run 14 (0.35)
   ========================== ================== ==================
   setup WNS / TNS, slow      -4.5 / -6.0 ps     -43.2 / -56.1 ps
   failing endpoints          4                  3
   worst endpoint             bank 0 data gate   bank 0 data gate
   next endpoint              -0.8 ps            +0.2 ps
   hold WNS, fast             +19.7 ps           +15.8 ps
   densest 25 um square       69%                43%
   cells                      32,282             33,791
   overflow                   0                  0
   ========================== ================== ==================

The gate enable step of commit cd1807c ran after run 14's tree, and the
path was read again at global route at -43.2 ps; its slew there was not
read. The route repair runs the same step on sign-off's parasitics. Run 14 was not routed in this build, so its
detailed route time is not known. The flow now places the top at 0.35.
