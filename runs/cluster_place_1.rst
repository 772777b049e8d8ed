=====================================================
Cluster run 1: first placement on a stand-in lane
=====================================================

The cluster RTL was synthesized flat and taken through floorplan, scan
insertion and global placement with ``make cluster-synth cluster-floorplan
cluster-place cluster-timing``. The lane had not been placed yet, so the top
used a stand-in lane view made for this run in ``build/rxe_cluster/`` and
never committed: an outline of 105.084 by 186.3 um with the lane pins of the
interface datasheet on the north edge (M3 and M5), supply straps on M6, and
Liberty arcs of 120 ps setup, 20 ps hold and 180 ps clock-to-output at the
slow corner. Every figure here that involves a lane pin rests on that view
and is an estimate.

1. Floorplan
============

The core was sized by ``initialize_floorplan -utilization 52`` with an
aspect ratio of 0.667, so the instance area (lanes and SRAMs at their LEF
size, flops at the size of their scan twins) fixed the outline. The floorplan
step reported::

   Design area 87253 um^2 52% utilization.
   [INFO FLW-0125] Lanes end at 188.46 um, store stack spans 199.80 to 331.32 um.

The core came out at 501.55 by 334.53 um, inside a die with a margin of
2.16 um.

2. Results
==========

The figures below are from ``cluster_timing_slow.txt`` and
``cluster_timing_fast.txt`` after global placement, detailed placement and
the scan stitch, with placement parasitics, ideal clocks and no timing repair.
Timing was read with the constraints as changed in section 3, except that the
reset bound then covered register endpoints only.

.. table:: Cluster after placement, run 1

   ======================= ==============
   figure                  value
   ======================= ==============
   cells (without taps)    27,007
   scan flops              3,526
   chains 48 to 51         861, 861, 861, 858
   chain 52                85
   SLVT share              0.0%
   setup WNS, slow         -259.3 ps
   setup TNS, slow         -15,762.6 ps
   hold WNS, fast          -6.6 ps
   hold TNS, fast          -496.9 ps
   ======================= ==============

The worst setup groups were the 32-bit byte counter in ``u_registers``
(-259.3 ps, 24 endpoints), ``in_keep`` into the dispatcher's byte count
(-162.7 ps), the dispatcher's credit counters (-134.6 ps, 86 endpoints) and
the save bus from the lane pins into the store's data registers (-121.6 ps,
222 endpoints). The hold misses were all on the SRAM data inputs, which need
about 50 ps, before any hold repair.

3. Constraint fixes
===================

The early sign-off check (``signoff run signoff/rxe_cluster.toml --early``
on ``3_place.odb``) failed on the first constraints. The table below gives
each item, the change that followed and the result of the last early run.

.. table:: Early check of the constraints, before and after

   ============================= ============================================= ==========================================
   item                          first constraints                             change
   ============================= ============================================= ==========================================
   constrained, port_hold        reset pins timed to a clock, hold cut          ``set_max_delay`` on every reset path
   exceptions, reasons           two exceptions without a comment next to them  one comment above each group of lines
   sdc, derate                   early ``-cell_check`` derate on the SRAMs       cell delay derate only
   sdc, input_delay/shift        ``apb_rst_n`` held to the APB budget           covered by the reset bound
   constrained, func             scan ports without delays in func              stream budget on the chain ports
   ============================= ============================================= ==========================================

In test mode ``apb_rst_n`` gates ``apb_pready`` through the reset mux. With
the reset bound of one core period on that path, the 4 ns output delay left
-3,030 ps of slack, so that path alone now has a bound of one APB period. The
last early run gave::

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  sdc          19 of 21 items passed
        fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 49 more:
        no [[timing.port]] gives input_ns

The limits give the scan ports a budget in shift mode only. With a
``[[timing.port]]`` entry for ``scan_*`` in func mode of [0, 0.47] ns, tried
in a configuration under ``build/`` only, the early run gave ``SIGNOFF
PARTIAL`` with every judged check passed. The entry belongs in
``signoff/rxe_cluster.toml`` and is not there yet.

4. Flow fixes
=============

Before the RTL arrived, the scripts were brought up on a synthetic top
netlist in ``build/`` with the same ports, lanes and SRAMs. Three faults
found there were fixed ahead of this run:

* Detailed placement stopped with ``DPL-0033`` because the tap cells had
  been placed in rows that lay under the hard blockages of the save bus
  corridors. The rows under the corridors are now cut when the corridors
  are made.
* Routability-driven global placement oscillated near an overflow of 0.72
  for over 1,200 iterations and was stopped. It is off
  (``GPL_ROUTABILITY_DRIVEN = 0``), and congestion is judged at global route
  instead.
* ``buffer_ports`` chose ``HB3xp67_ASAP7_75t_R``, a delay cell, as the port
  buffer once the xp cells were allowed. The flow now names
  ``BUFx2_ASAP7_75t_L``.

Not run: clock tree, timing repair, global route and the congestion
estimate.
