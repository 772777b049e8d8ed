==============================================
Lane run 4: new context port, placed again
==============================================

The context port was changed so that a context switch no longer waits for
the shared save register (``rtl/lane/rxe_context_port.sv``). The lane was
synthesized again with the scripts and settings of run 3 and taken through
floorplan, placement, repair and detailed placement with ``make lane-synth
lane-floorplan lane-place lane-legalize``. The outline of run 1 was kept.

1. Results
==========

The change added about 2,800 cells and 19 flip-flops. The floorplan step
reported::

   scan: 9535 flops replaced by SDFH
   Design area 11260 um^2 55% utilization.

The figures from ``make lane-report LANE_STAGE=3_place`` are compared with
run 3 below. Slack is from placement parasitics with ideal clocks.

.. table:: Lane after detailed placement, runs 3 and 4

   ======================= ============ ============
   figure                  run 3        run 4
   ======================= ============ ============
   setup WNS, slow         -1.8 ps      -39.7 ps
   setup TNS, slow         -1.8 ps      -128.6 ps
   hold WNS, fast          -5.2 ps      -6.4 ps
   cells                   34,158       36,791
   scan flops              9,516        9,535
   SLVT share              6.1%         3.9%
   cell area               5,322.0 um2  5,521.1 um2
   utilization             55.2%        56.2%
   routing overflow (GPL)  1.22%        1.63%
   ======================= ============ ============

Seven endpoints miss setup. The worst is a record output, whose first flop
is the smallest scan flop and drives the port through two weak cells::

   141.73  141.73 ^ u_match_output.entries[0][24]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    48.07  189.81 v _47333_/Y (INVx1_ASAP7_75t_R)
    47.51  237.32 v place5109/Y (BUFx2_ASAP7_75t_L)
                                -39.67   slack (VIOLATED)

The others are in the tail engine (-27.3 ps, from ``u_head_walker.phase[0]``
through two placement buffers) and the list SRAM address (-13.8 ps). No
timing repair has run at this point, and these misses are left to the
repair after the clock tree.

2. Checks
=========

``make lane-check`` passed, and ``make check-floorplan`` reported::

   check_floorplan: utilization 55.8%, 862 signal pins, 6 macros, 9535 flops in 12 chains of at most 795
   check_floorplan: PASS

The lane views for the cluster were written from this database with
``make lane-abstract``.

3. Not checked
==============

The early sign-off run was not repeated on this database.
