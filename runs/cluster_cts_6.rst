=====================================================
Cluster run 6: registered stream, first clock tree
=====================================================

Run 6 took the RTL that registers every ``in_*`` input at its pin and reads
a register over two cycles through the flow of run 5, from synthesis. The
port buffer script now also finds the buffers that the timing-driven placer
had resized, so 285 buffers were moved under their pins. ``make cluster-cts``
ran synthesis, floorplan and placement again, because the RTL and the lane
views were newer than the databases of run 5, and placement used the lane
views of the lane's placed database. The clock tree was then built again on lane views
written from the lane's clock tree stage (section 2).

1. Placement
============

The figures below are from ``cluster_timing_slow.txt`` and
``cluster_timing_fast.txt`` on ``3_place.odb``, each read with one corner,
placement parasitics and ideal clocks. The setup repair after detailed
placement found 12 failing endpoints and ended at +10.2 ps.

.. table:: Cluster after placement, runs 5 and 6

   ========================== ============== ==============
   figure                     run 5          run 6
   ========================== ============== ==============
   cells after placement      24,541         26,278
   scan flops                 3,671          3,987
   cell area, no taps         3,085.1 um2    3,216.6 um2
   utilization                52.4%          52.4%
   setup WNS, slow            +0.4 ps        +10.0 ps
   setup TNS, slow            0.0 ps         0.0 ps
   hold WNS, slow             9.6 ps         11.9 ps
   hold WNS, fast             -3.3 ps        +0.4 ps
   ========================== ============== ==============

The slow corner of run 6 reported::

   port match -> u_result_merger           10.0   0  match_ready -> u_result_merger.output_record[43]
   u_context_store -> u_dispatcher         24.2   0  u_context_store.g_bank[1].u_bank.access_lane[0] -> u_dispatcher.slot_flow[0][13]
   u_context_store -> u_context_store      60.3   0  ... -> u_context_store.g_bank[0].u_bank.u_state_sram.g_256x32.u_macro/wd_in[31]

The stream inputs no longer appear among the worst paths. Every path into
or out of a lane met setup by at least 102.0 ps and hold by at least
80.7 ps.

2. Lane views for the clock tree
================================

The first tree, built on the lane views of the lane's placed database, put
the top's registers at up to 5.5 ns before repair (WNS -5,135.9 ps). Built
again alone on the same database in ``build/rxe_cluster/diag``, it held 908
delay buffers and reached the lanes' clock pins at 2.2 ns and more. Those
views were written with an ideal clock inside the lane, so the lane's
``core_clk`` pin carries the clock pins of all its flops::

   pin("core_clk") {
     capacitance : 960.3101;
     ...
     timing_type : max_clock_tree_path;
     values("673.12988");

No buffer of the top drives 960 fF at a usable slew, and the 673 ps is that
slew inside the lane rather than a tree. The run was stopped in its repair.
Views of the same lane were then written from its ``4_cts.odb`` (built tree,
placement parasitics, one corner a session) into
``build/rxe_cluster/lane_views_cts/`` by ``flow/cluster/lane_views.tcl``,
and the tree step was run again alone (``do-cts``) on the placed database of
this run, with ``RXE_LANE_SLOW_LIB`` and ``RXE_LANE_FAST_LIB`` pointing at
them. The table below compares the two views.

.. table:: Lane clock pin in the two views

   ============================ ============== ==============
   figure                       placed lane    lane tree
   ============================ ============== ==============
   pin capacitance, slow        960.3 fF       17.1 fF
   insertion, slow (min, max)   0, 673.1 ps    266.7, 379.5 ps
   insertion, fast (min, max)   0, 321.9 ps    174.4, 246.0 ps
   delay buffers in the tree    908            66
   ============================ ============== ==============

3. Clock tree
=============

The SRAM clock pins were taken off before the tree was built and joined to
the nearest leaf of the register tree afterwards::

   [INFO FLW-0163] u_context_store.g_bank\[0\].u_bank.u_active_sram.g_256x256.u_macro clocked from clknet_leaf_87_core_clk_regs, 47.3 um from its pin.
   [INFO FLW-0163] u_context_store.g_bank\[1\].u_bank.u_state_sram.g_256x32.u_macro clocked from clknet_leaf_3_core_clk_regs, 17.8 um from its pin.

With the constraints read again after the tree, placement parasitics and
before repair, the tree step reported::

   Clock core_clk
    980.28 source latency u_core_reset_sync.stage2$_DFF_PN0_/CLK ^
   -274.58 target latency u_lane0/core_clk ^
   --------------
    740.70 setup skew

   wns max -540.91
   tns max -581671.06

The macro tree reaches the lane pins at about 275 ps. The register tree
starts behind 14 delay buffers (about 380 ps at the slow corner), which the
builder added to allow for the lanes' insertion, and its flops then range
from 359 ps (``u_registers.packet_count[8]``) to 913 ps
(``u_dispatcher.stage_valid``), a skew of 554 ps among the top's flops.
A tree built alone on the same database (``build/rxe_cluster/diag``) gave
these three findings::

   886.51 ^ clkbuf_leaf_87_core_clk_regs/Y (BUFx24_ASAP7_75t_L)
   895.70 ^ u_core_reset_sync.stage2$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
   ...
  1663.96 ^ u_context_store.g_bank[0].u_bank.u_data_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
  -268.33   slack (VIOLATED)

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_apb_slave.apb_prdata[2]$_SDFFE_PN0P_
  1176.00 1176.00   max_delay
  -273.56   slack (VIOLATED)

* The core reset synchronizer sits on a late leaf (896 ps). Its output
  fans out as a synchronous reset to every register of the store, so the
  worst setup paths start there (-541 ps before repair).
* The clock gates hang on the macro tree with the lanes, about 490 ps, so
  an enable launched from a late register misses the gating check.
* In the flow's own mode ``scan_en`` keeps the core stream budget, and the
  crossing bound of 1,176 ps into ``apb_clk`` then also counts the mean
  clock arrival (705.88 ps) from its input delay. Sign-off holds
  ``scan_en`` constant in both modes, so the bound exists in the flow alone.

4. Fixes and state
==================

The repair of the first tree on the new lane views was stopped at iteration
1,700 with the WNS at -193.6 ps and 1,927 failing endpoints, because it was
no longer gaining. Two fixes went into the tree step, which was then started
again with ``do-cts`` and ``do-grt``:

* Each SRAM clock pin now gets its own clock buffer beside it, fed from the
  net above the nearest register leaf, instead of joining that leaf.
* In the flow's mode ``scan_en`` joins ``test_mode`` in a false path into
  ``apb_clk``.

The second tree gave the same picture before repair, so the SRAM pins were
not the cause of the late leaf::

   Clock core_clk
   1024.72 source latency u_core_reset_sync.stage2$_DFF_PN0_/CLK ^
   -274.58 target latency u_lane0/core_clk ^
    785.14 setup skew

   wns max -541.30
   tns max -561315.69
   [INFO RSZ-0094] Found 1843 endpoints with setup violations.

Its repair stalled in the same way (-197.6 ps at iteration 1,430, 1,843
failing endpoints) and was stopped. The tree step was started a third time
with ``TNS_END_PERCENT=5``, so that repair works on the worst 92 endpoints
and the run reaches global route. That repair was at iteration 1,392 with
the WNS at -171.1 ps, and it and the global route after it were still
running when this record was written
(``build/rxe_cluster/logs_runs/cts6d.log`` and ``grt6d.log``), so no figure
after the tree is final. The global route estimate on the placed database
of run 6, before the tree, finished without overflow::

   Total         14613510       1398929            9.57%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 868163 um

The next tree needs the register tree balanced before the delay buffers are
judged (554 ps of skew among the top's flops), the reset synchronizer and
the clock gates clocked early enough for their fanout, and views of the
routed lane in place of those from its clock tree stage.

Not run: hold repair after the tree, global route after the tree, detailed
routing and the early sign-off check on the new constraints.
