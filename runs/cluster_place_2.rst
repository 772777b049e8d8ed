=====================================================
Cluster run 2: placement on the placed lane's views
=====================================================

Run 1 was repeated from synthesis once the lane flow had written its views
(``build/rxe_lane/abstract``, made from the lane's ``3_place.odb`` with an
ideal clock and placement parasitics). The lane outline grew to 112.176 by
188.46 um, and the RTL had gained 128 flops since run 1. The same targets
were run: ``make cluster-synth cluster-floorplan cluster-place
cluster-timing cluster-picture``. Lane timing rests on views from an
unrouted lane with an ideal clock, so every figure that involves a lane pin
is an estimate.

1. Floorplan
============

The core is sized from the instance area at 52% and an aspect ratio of 0.667,
as ``initialize_floorplan -utilization`` counts it. The areas are listed
below.

.. table:: Instance area of run 2

   ============================================== ============
   item                                           area (um2)
   ============================================== ============
   four lanes, 112.176 x 188.46                   84,562.8
   two fakeram7_256x256, 33.25 x 84.0             5,586.0
   two fakeram7_256x32, 8.36 x 42.0               702.2
   standard cells, scan flops included            2,773.0
   total                                          93,624.0
   core at 52%                                    180,046
   ============================================== ============

The core came out at 519.53 by 346.41 um and the die at 523.87 by 350.86 um.
The lane row is 481.1 um wide with channels of 10.8 um, which leaves 19.2 um
at each end. Above the lanes a band of 157.95 um holds the store stack of
136.8 um (both macros and two corridors of 5.4 um), so 21.06 um remain
between the lanes' north edge and the 256x32 macros for the restore bus.
The floorplan step reported::

   Design area 93624 um^2 52% utilization.
   [INFO FLW-0125] Lanes end at 190.62 um, store stack spans 211.68 to 343.20 um.
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

2. Results
==========

The figures below come from ``cluster_timing_slow.txt`` and
``cluster_timing_fast.txt``, each read in a session with that corner alone,
with placement parasitics, ideal clocks and no timing repair.

.. table:: Cluster after placement, run 2

   ======================= ==============
   figure                  value
   ======================= ==============
   cells (without taps)    25,879
   scan flops              3,654
   chains 48 to 51         893, 893, 893, 890
   chain 52                85
   SLVT share              0.0%
   setup WNS, slow         -532.9 ps
   setup TNS, slow         -5,348.2 ps
   hold WNS, slow          33.8 ps
   hold WNS, fast          -10.8 ps
   hold TNS, fast          -1,112.3 ps
   ======================= ==============

Three groups of paths fail setup at the slow corner::

   port in -> u_dispatcher        -532.9   37  in_keep[0] -> u_dispatcher.bytes_accepted[2]
   u_registers -> u_registers     -190.3   22  u_registers.packet_count[0] -> u_registers.packet_count[30]
   port match -> u_result_merger   -83.1    1  match_ready -> u_result_merger.merger_empty

The worst path counts the bytes of a beat straight from ``in_keep``, after
the 470 ps input budget, through seven FAx1 and two HAxp5 of the stock adder
map. Each HAxp5 drives a placed wire with a slew near 280 ps and takes 160 to
190 ps. Every path into or out of a lane met setup by at least 143 ps and
hold by at least 77 ps. The hold misses at the fast corner are all on the
data inputs of the 256x256 macros (155 endpoints), before any hold repair.

3. Global route estimate
========================

``make cluster-congestion`` routed the placed database globally on M2 to M7
with the platform's layer adjustments and ten rounds of rip-up and reroute,
before any clock tree. It finished with congestion::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2624509        278221           10.60%             3 /  0 / 13
   M4             2553063        303119           11.87%             5 /  0 / 90
   M6             1761795        196371           11.15%             3 /  0 / 143
   Total         14602047       1412291            9.67%            11 /  5 / 254
   [INFO GRT-0018] Total wirelength: 873734 um

The 205 congested cells of ``cluster_congestion.rpt`` all lie between x =
240 and 300 um and y = 180 and 260 um, which is the foot of the central
channel between the two 256x32 macros and the gap above lanes 1 and 2. The
overflow is horizontal (246 of 254), on M6 and M4, and the named nets in it
are mostly bits of ``restore_data`` and ``save_data`` besides repair
buffers. The restore bus leaves its registers in the channel and turns
along the lanes' north edges through a gap of 21 um, so this is where the
buses meet. The rest of the die is routed at about 10% of its tracks.

Not run: clock tree, timing repair, detailed routing.
