=============================================
Lane run 3: repair and detailed placement
=============================================

Run 2's global placement was taken on through the rest of the stock
placement stage, ``repair_design`` and detailed placement, with ``make
lane-legalize``. The SDC and settings are those of run 2. The run shows
whether the global placement legalizes without a change to the floorplan.

1. Results
==========

Repair and legalization moved little::

   [INFO RSZ-0034] Found 42 slew violations.
   [INFO RSZ-0038] Inserted 82 buffers in 42 nets.
   max displacement            3.0 u
   [INFO DPL-0023] HPWL delta               -0.1 %

The figures from ``make lane-report LANE_STAGE=3_place`` are compared with
run 2 below.

.. table:: Lane after global and after detailed placement

   ======================= ============ ============
   figure                  run 2        run 3
   ======================= ============ ============
   setup WNS, slow         -3.2 ps      -1.8 ps
   setup TNS, slow         -3.7 ps      -1.8 ps
   hold WNS, fast          -5.2 ps      -5.2 ps
   hold TNS, fast          -48.2 ps     -50.3 ps
   cells                   34,076       34,158
   SLVT share              6.1%         6.1%
   utilization             55.1%        55.2%
   ======================= ============ ============

One setup endpoint misses, ``u_context_port.restore_data_q[4]`` from the
input ``restore_data[4]``, by 1.8 ps. The worst hold misses are ``scan_in``
to the first flop of a chain (-5.2 ps) and the list SRAM address
(-4.9 ps), neither of which has seen hold repair yet.

2. Checks
=========

``make check-floorplan`` on the legal database gave::

   check_floorplan: utilization 54.9%, 862 signal pins, 6 macros, 9516 flops in 12 chains of at most 793
   check_floorplan: PASS

With every cell in a row, ``check_power_grid`` without ``-floorplanning``
found all shapes of VDD and VSS connected. The 82 repair buffers had no
supply connection until ``global_connect`` was run, because the stock flow
connects them only at its final report.

3. Not checked
==============

No clock tree, timing repair or routing was run. Slack is from placement
parasitics with ideal clocks.
