=====================================================
Cluster run 5: store channel widened, port buffers
=====================================================

Run 5 kept the synthesis of run 4 and changed three things in the flow:
the floorplan of the store stack, the placement of the port buffers, and a
setup repair after detailed placement. It was taken through ``make
cluster-redo-floorplan cluster-place cluster-timing cluster-congestion``.
The lane views were rewritten by the lane flow before this floorplan, with
the same outline, pins and a clock insertion of 673 ps (slow) and 322 ps
(fast). Lane figures remain estimates.

1. Store channel
================

In run 4 every overflowed edge lay in the 24 um between the two 256x32
macros and at its mouth above the lanes. The save buses of the four lanes
(4 x 288 bits), the shared restore bus (288) and the beat data (128) meet
there, and the macros block M1 to M4, so that over them only M6 and M7
remain. The congestion report named horizontal cells on top of the 256x32
macros, where save bits of lanes 1 and 2 had been pushed over the macros::

   net:save_data\[628\] ... capacity:6 usage:7 overflow:1
   bbox = (281.0100, 220.0200) - (281.5800, 220.5900) on Layer -

The 256x32 macros are now flush with the outer edges of the 256x256 macros,
still mirrored so that their pins face the channel. The channel between the
256x256 macros stays 24 um, and the mouth between the 256x32 macros grows to
73.78 um. Lanes, heights and corridors are unchanged, and so are the
utilization and the outline. The floorplan step reported::

   Design area 93630 um^2 52% utilization.
   [INFO FLW-0125] Lanes end at 190.62 um, store stack spans 211.68 to 343.20 um.
   [INFO FLW-0126] Channel 24.00 um between the 256x256 macros, 73.78 um between the 256x32 macros.

The global route estimate on the placed database, before any clock tree,
then finished without overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             2554377        304311           11.91%             0 /  0 /  0
   M6             1762026        212377           12.05%             0 /  0 /  0
   Total         14607590       1452354            9.94%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 896431 um

The estimated congestion of runs 4 and 5 is shown in
``cluster_place_4_congestion.png`` and ``cluster_place_5_congestion.png``,
and the cell density of run 5 in ``cluster_place_5.png``.

2. Port buffers and setup repair
================================

In run 4 the worst path spent 129.6 ps on the port net of ``in_flow[7]``,
because the placer had pulled the input buffer to its loads. Before the
placement is repaired, each buffer on an ``in_*``, ``match_*``, ``apb_*`` or
reset port is now moved to the top row under its pin, and the long net is
driven from there. In this run 281 buffers were moved. The buffers of
``in_valid``, ``in_sop``, ``in_eop`` and ``in_ready`` had been resized by
the timing-driven placer and were missed, which the script now allows for.
With the buffer at the pin, the port net of ``in_flow[4]`` takes 1.8 ps::

     1    1.00   12.19    1.80  471.80 ^ in_flow[4] (in)
     1    3.90   28.43   29.07  500.87 ^ input211/Y (BUFx2_ASAP7_75t_L)

The long wire then moved behind the buffer, so before repair the setup WNS
was -188.0 ps over 71 endpoints, all in the dispatcher's head lookup. A
setup repair (``repair_timing -setup``) with a second detailed placement
follows the stock detailed placement and reported::

    final |      13 |      91 |        1 |      0 |     4 |    -0.0% |    0.366 |    -8000.0 |        0.0 |      0 | u_dispatcher.head_match\[30\]$_SDFFE_PN0P_/D
   [INFO RSZ-0051] Resized 91 instances: 24 up, 0 up match, 0 down, 67 VT

3. Results
==========

The figures below are from ``cluster_timing_slow.txt`` and
``cluster_timing_fast.txt``, each read with one corner, placement parasitics
and ideal clocks. The columns compare run 4 with run 5.

.. table:: Cluster after placement, runs 4 and 5

   ========================== ============== ==============
   figure                     run 4          run 5
   ========================== ============== ==============
   cells after placement      24,517         24,541
   cell area, no taps         3,095.5 um2    3,085.1 um2
   utilization                52.4%          52.4%
   setup WNS, slow            -118.2 ps      +0.4 ps
   setup TNS, slow            -3,404.8 ps    0.0 ps
   hold WNS, slow             14.3 ps        9.6 ps
   hold WNS, fast             -11.9 ps       -3.3 ps
   hold TNS, fast             -526.1 ps      -8.9 ps
   global route overflow      132            0
   global route wirelength    918,693 um     896,431 um
   ========================== ============== ==============

The slow corner of run 5 reported::

   port in -> u_dispatcher                  0.4   0  in_flow[4] -> u_dispatcher.head_match[30]
   port match -> u_result_merger            3.7   0  match_ready -> u_result_merger.output_record[44]
   u_apb_bridge_core -> u_registers        13.0   0  u_apb_bridge_core.register_address[7] -> u_registers.register_read_data[11]
   u_context_store -> u_context_store      30.9   0  ... -> u_context_store.g_bank[0].u_bank.u_state_sram.g_256x32.u_macro/wd_in[31]

Every path into or out of a lane met setup by at least 102.8 ps and hold by
at least 73.7 ps. The hold misses at the fast corner are on the data inputs
of the 256x32 macros (7 endpoints), before any hold repair.

Not run: clock tree, global route after the tree, and the early sign-off
check. The RTL that registers every ``in_*`` input and splits the register
read landed during this run and is taken up by run 6.
