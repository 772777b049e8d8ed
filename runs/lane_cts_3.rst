=================================================
Lane run 7: second RTL change, tree and repair
=================================================

The context port changed again, so that a second new flow for one context
waits behind the first. The lane was synthesized and placed again with the
scripts of run 4, and taken through the clock tree with the fixes of runs 5
and 6: the ``scan_in`` buffers, the ``scan_in`` exception outside shift mode,
and the delay cells on hold misses from input ports. The targets were
``make lane-synth lane-floorplan lane-place lane-legalize lane-abstract
lane-cts``.

1. Placement
============

The change added 40 flip-flops::

   scan: 9575 flops replaced by SDFH
   check_floorplan: utilization 55.8%, 862 signal pins, 6 macros, 9575 flops in 12 chains of at most 798
   check_floorplan: PASS

The placed lane had 36,252 cells at 56.2% utilization, with 1.48% of the
placer's routing tiles overflowed. Its worst setup slack, with ideal clocks,
was -61.9 ps on ``save_data[110]``. The lane views for the cluster were
written again from this database.

2. Clock tree and repair
========================

The tree has 1,338 buffers and 776 dummy loads. The SRAM clock pins were
joined to leaves 4.8 to 27.0 um from their drivers. ``repair_timing`` again
repaired setup and the register-to-register hold checks, and the input paths
were then mended by the hook::

   cts: hold round 1, 423 delay cells on 432 input endpoints
   cts: hold round 2, 383 delay cells on 393 input endpoints
   cts: hold round 3, 338 delay cells on 351 input endpoints
   cts: hold round 4, 51 delay cells on 160 input endpoints
   cts: hold round 5, 0 delay cells on 109 input endpoints
   worst slack max -8.96
   worst slack min 1.32

The figures from ``make lane-report LANE_STAGE=4_cts`` are compared with
run 6 below.

.. table:: Lane after the clock tree, runs 6 and 7

   ======================== ============= =============
   figure                   run 6         run 7
   ======================== ============= =============
   setup WNS, slow          -25.2 ps      -9.0 ps
   setup TNS, slow          -25.2 ps      -27.7 ps
   hold WNS, fast           -22.8 ps      +1.3 ps
   hold WNS, slow           -28.8 ps      +16.9 ps
   hold TNS, fast           -2,633.6 ps   0.0 ps
   mean arrival, slow       306.6 ps      308.1 ps
   register spread, slow    61.9 ps       54.9 ps
   port registers, slow     -30.2..+24.9  -19.1..+27.9
   port registers, fast     -16.1..+20.7  -11.1..+16.4
   cells                    39,544        40,412
   utilization              58.3%         58.8%
   ======================== ============= =============

3. Diagnosis
============

Hold is met at both corners. The 1,195 delay cells are on 432 input
endpoints, most of them in the input buffer and the context port. Ten input
endpoints now miss setup by up to 9.0 ps, because a round adds an
``HB1xp67`` while 30 ps of setup slack is left, and at the slow corner one
such cell takes 24 to 29 ps. The worst is ``beat_data[40]``::

   56.57 1329.36 v input141/Y (HB3xp67_ASAP7_75t_L)
   29.28 1358.64 v port_hold10715/Y (HB1xp67_ASAP7_75t_L)
   27.56 1386.21 v port_hold11101/Y (HB1xp67_ASAP7_75t_L)
   23.56 1409.76 v port_hold11441/Y (HB1xp67_ASAP7_75t_L)
   26.13 1435.89 v port_hold11538/Y (HB1xp67_ASAP7_75t_L)
           -8.96   slack (VIOLATED)

These misses are left to the repair at global route.

4. Not checked
==============

The setup slack that the delay cells must keep was not tuned. A limit of
40 ps would end each chain one cell earlier, at some cost in hold margin.
