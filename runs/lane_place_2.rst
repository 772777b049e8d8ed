=====================================================
Lane run 2: scan outputs timed at the test clock
=====================================================

Run 1 failed setup only where a chain's last flop drives ``scan_out``. The
SDC now gives paths to ``scan_out`` eight core periods in the functional and
flow modes, with the hold check kept at the launch edge, because that port
carries shift data alone. The netlist of run 1 was kept: ``make
lane-constraints`` read the new SDC into it, then ``lane-floorplan``,
``lane-place`` and ``lane-report`` ran as before.

1. Results
==========

The placement is the same database as run 1 (the same checksum after global
placement), so the two columns below differ by the constraint alone.

.. table:: Lane after global placement, runs 1 and 2

   ======================= ============ ============
   figure                  run 1        run 2
   ======================= ============ ============
   setup WNS, slow         -95.7 ps     -3.2 ps
   setup TNS, slow         -259.1 ps    -3.7 ps
   hold WNS, fast          -5.2 ps      -5.2 ps
   hold TNS, fast          -48.2 ps     -48.2 ps
   cells                   34,076       34,076
   SLVT share              6.1%         6.1%
   utilization             55.1%        55.1%
   routing overflow (GPL)  1.22%        1.22%
   ======================= ============ ============

Two endpoints still miss, each in its own unit.

.. table:: Failing setup endpoints by unit, run 2

   ================================= ========== ========== ========================================
   unit                              endpoints  worst (ps) endpoint
   ================================= ========== ========== ========================================
   u_context_port (rxe_context_port) 1          -3.2       restore_data_q[4], from restore_data[4]
   u_match_output (rxe_match_output) 1          -0.5       held_tail[120], from held_tail[65]
   ================================= ========== ========== ========================================

The worst path is a lane input, which keeps 20% of the period inside::

   940.80  940.80 ^ input external delay
    86.34 1028.77 ^ input473/Y (HB3xp67_ASAP7_75t_L)
    57.01 1085.78 ^ place9065/Y (BUFx3_ASAP7_75t_L)
    17.82 1103.60 ^ u_context_port.restore_data_q[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   -40.59 1100.41   library setup time
           -3.19   slack (VIOLATED)

The port buffer that the placer put in is the weakest one, so repair after
placement is expected to recover these few picoseconds without a change
to the floorplan.

The placed lane is shown below (``make lane-image``). The header and list
SRAMs form the west column, the reach and seed SRAMs the east stack, and the
pins run along the north edge. The cells gather between the two SRAM groups
and under the pins, and leave the corner below the east stack empty.

.. figure:: lane_place_2.png
   :width: 45%

   Lane after global placement: cell outlines, M6 straps and pins

2. Checks
=========

``make lane-check`` passed (``check_setup`` clean, six fixed SRAMs inside
the core, every supply pin connected), and ``make check-floorplan``
reported::

   check_floorplan: utilization 54.8%, 862 signal pins, 6 macros, 9516 flops in 12 chains of at most 793
   check_floorplan: PASS

``signoff run signoff/rxe_lane.toml --early`` on this database passed lock,
placement (taps), exceptions, constrained and sdc in both modes::

   PASS  sdc          20 of 20 items passed, 111 s
   SIGNOFF PARTIAL rxe_lane (not signed off): 5 passed; not run: design, ...

Its note asks for a proof of the multicycle paths to ``scan_out``, which the
scan shift simulation has to give.

3. Not checked
==============

Clock tree, detailed placement, routing and the repair steps were not run.
The hold figure is before any hold repair and with ideal clocks.
