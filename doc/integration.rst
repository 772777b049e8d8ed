=========================================
Regex Match Cluster: Integration Notes
=========================================

1. Placement in the chip
========================

``rxe_cluster`` is a hard block in the ASAP7 PDK that contains four
hardened ``rxe_lane`` partitions, and the chip places it eight times. All
of its signal pins are on the north edge. Three neighbours face that edge.
The reassembly buffer drives the packet stream ``in_*``, the host queue
manager takes the match records on ``match_*``, and the APB fabric reaches
the registers on ``apb_*``. The ports, registers and formats are defined
in the interface datasheet (``doc/interface.rst``), and the derivation of
sizes and budgets is in the specification (``doc/specification.rst``).

The outlines of both levels are fixed. They are given below.

.. table:: Outlines

   ==================== ========================================= ============================================
   item                 value                                     source
   ==================== ========================================= ============================================
   cluster die          524.34 x 351.173 um (184,134 um2)         ``flow/cluster/config.mk``, ``cluster_route_4``
   cluster core         (2.160, 2.160) to (522.180, 348.840) um   ``flow/cluster/config.mk``
   cluster aspect       1.49                                      ``cluster_route_4``
   lane die             112.176 x 188.46 um (21,140.7 um2)        ``lane_route_10``
   lanes                4 in R0 on the south edge, lane 0 west    ``flow/cluster/macro_placement.tcl``
   lane channels        10.8 um                                   ``flow/cluster/macro_placement.tcl``
   ==================== ========================================= ============================================

The origin of the cluster is its lower left corner. The cluster has been
laid out, timed and analysed in orientation R0 only, with its pins facing
north, and every position in this sheet is given in R0. The bump array of
section 7.1 is tied to the cluster's M9 straps, so it must follow the
cluster into any other orientation.

The cluster routes signals up to M7 and carries its power mesh on M8 and
M9 (``signoff/rxe_cluster.limits.toml``). Its LEF obstructs every layer
that it uses, so chip signals are not routed over it.

2. North edge pin order
=======================

The pins are placed in seven groups. The order of the groups follows the
units under the edge and the neighbour that each group serves. The
dispatcher lies in the west of the top and the merger in the east, with the
store and the register block between them. The lanes stand in a row below,
lane 0 at the west, and the scan pins of each lane lie above it. The groups
are listed below from west to east.

.. table:: Pin groups, west to east

   ===== ============================================== ======= ========================
   group pins                                           count   neighbour
   ===== ============================================== ======= ========================
   1     ``scan_in[0:23]``, ``scan_out[0:23]``          48      chip test controller
   2     ``in_*``                                       157     reassembly buffer
   3     ``core_clk``, ``core_rst_n``, ``scan_en``,     4       clock and reset, test
         ``test_mode``
   4     ``scan_in[48:52]``, ``scan_out[48:52]``        10      chip test controller
   5     ``apb_clk``, ``apb_rst_n``, ``apb_*``          83      APB fabric
   6     ``match_*``                                    66      host queue manager
   7     ``scan_in[24:47]``, ``scan_out[24:47]``        48      chip test controller
   ===== ============================================== ======= ========================

The order is set by ``flow/cluster/pin_placement.tcl``, which stops the
floorplan if its groups do not hold exactly the 416 ports of
``rtl/cluster/rxe_cluster.sv``. Within a group the order follows the
neighbour's interface:

* Group 2 starts with ``in_valid``, ``in_ready``, ``in_sop``, ``in_eop`` and
  ``in_flow[0:8]``. The data follows byte by byte, from byte 0 to byte 15,
  each byte as ``in_keep[k]`` and then ``in_data[8k]`` to ``in_data[8k+7]``.
  The reassembly buffer writes a beat as bytes with their enables, and each
  enable is kept next to its byte.
* Group 5 is ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``,
  ``apb_pwrite``, ``apb_paddr[0:11]``, ``apb_pwdata[0:31]``,
  ``apb_prdata[0:31]``, ``apb_pready`` and ``apb_pslverr``.
* Group 6 is ``match_valid``, ``match_ready`` and ``match_data[0:63]``, so
  the record fields (flow, kind, rule, offset, lane, context) run from west
  to east.
* In the scan groups each ``scan_in[n]`` is followed by ``scan_out[n]``.

Bus bits ascend from west to east. Every pin is on M5, 0.024 by 0.24 um,
on an even pitch of about 1.10 um with four empty slots between groups and
20 um clear at each end of the edge. The neighbours must place their facing
pins in the same order, so that the nets cross the channel without crossing
one another. The exact positions are those of the cluster's LEF view, and
the kit update keeps the top pins where they are (specification,
section 11).

3. Clocks, resets and boundary timing
=====================================

3.1 Clocks
----------

``core_clk`` (850 MHz) must reach the cluster and the interface registers of
the reassembly buffer and the queue manager from one balanced tree. The port
budgets count from the mean arrival of ``core_clk`` at the cluster's
registers, and the insertion delay from the pin to those registers is given
in the cluster's Liberty view. ``apb_clk`` (100 MHz) is asynchronous to
``core_clk`` and must be the clock of the APB fabric's interface registers.
If the chip derives ``apb_clk`` by division, the divided clock itself is
brought to the pin, so that the APB ports are timed against the clock that
the fabric uses. In scan shift both clocks run at 100 MHz (interface
datasheet, section 1).

3.2 Resets
----------

``core_rst_n`` and ``apb_rst_n`` are active low. Either may be asserted
asynchronously and at any time, alone or with the other, and each is
released through a two-stage synchronizer at the second rising edge of its
clock that finds the pin high. With ``test_mode`` high the synchronizers are
bypassed and the pins drive the resets directly. No minimum pulse width is
given for a reset in test mode.

The effect of a reset of one domain alone is summarized below from the
interface datasheet, sections 1.1 and 1.2. Section 5 gives the accesses
that bring the cluster back into service.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 14 52 34

   * - reset
     - effect
     - first access after the release
   * - ``core_rst_n``
     - ``in_ready`` and ``match_valid`` are low until the valid sweep ends,
       257 cycles of ``core_clk`` after the release. Contexts, beats and
       records in flight are dropped, and every flow reads as new.
       ``CONTROL``, the counters, TABLE_DATA0 to 8, ``TABLE_ADDR``, the
       masks and the classifier are cleared.
       The SRAM tables keep their contents. APB transfers during the reset
       and the sweep complete with ``apb_pslverr`` and have no effect.
     - A transfer that completes without ``apb_pslverr``, then the table
       load of section 5.1.
   * - ``apb_rst_n``
     - ``apb_pready`` is low, and traffic on ``in_*`` and ``match_*``
       continues. A transfer in progress gets no response and may or may
       not have taken effect.
     - The first transfer is served normally. The abandoned one is read
       back or repeated.

3.3 Port budgets
----------------

The budgets below are the part of each path outside the cluster, set as
both input and output delay in ``flow/cluster/rxe_cluster.sdc`` and required
by ``signoff/rxe_cluster.limits.toml`` and ``signoff/rxe_cluster.toml``.
They count from the mean clock arrival at the cluster's registers.

.. table:: Port budgets

   ======================================= ========== ============ ============
   ports                                   clock      func         shift
   ======================================= ========== ============ ============
   ``in_*``                                core_clk   470 ps       4.0 ns
   ``match_*``                             core_clk   590 ps       4.0 ns
   ``apb_*``                               apb_clk    4.0 ns       4.0 ns
   ``scan_in[0:51]``, ``scan_out[0:51]``   core_clk   470 ps (1)   4.0 ns
   ``scan_in[52]``, ``scan_out[52]``       apb_clk    4.0 ns       4.0 ns
   ``scan_en``, ``test_mode``              core_clk   held at 0    held at 1
   ======================================= ========== ============ ============

(1) Outside shift mode the core chains' scan paths get eight core periods
for setup, with hold at the same edge, as at the lane's own scan ports:
they carry shift data only, and the chip samples ``scan_out[0:51]`` only
while shifting (section 6).

The minimum external delay is 0, so hold at the boundary must be met on
the chip side. The reset pins are not timed against a clock edge. Their
paths are bounded by one core period (1,176 ps) and are not checked for
hold. Sign-off times every port with a BUFx4_ASAP7_75t_L driver and a 5 fF
load, and a neighbour with a weaker driver or a longer wire must add a
buffer near the pin. The neighbours' side of each path must fit these
budgets (specification, section 9.1).

3.4 Timing views
----------------

The Liberty views of both levels are timed with ``flow/cluster/views.sdc``
and ``flow/rxe_lane/views.sdc``. Each reads the flow constraints of its
level at the functional periods with the test pins free, so the views
carry the scan arcs as well as the functional ones. Neither sets a driving
cell, because ``write_timing_model`` would add the driver's delay to every
arc. The 5 fF output load and the derates are kept. Clocks are propagated
on the corner's extracted parasitics, and the source latency is set to 0,
so that the chip adds its own. The chip must therefore time the cluster's
inputs with its own drivers. The SDC files for
the ``func`` and ``shift`` modes are written from ``flow/cluster/func.sdc``
and ``flow/cluster/shift.sdc`` with the budgets' reference pins resolved,
and they do set the BUFx4_ASAP7_75t_L driver. Section 8 gives the views.

4. Packet stream from the reassembly buffer
===========================================

The cluster scans 4 bytes per cycle only under the rated condition of the
interface datasheet, section 5.4. The reassembly buffer is therefore asked
to cut the data of each flow into packets of 16 to 64 bytes and to
interleave flows, so that a flow does not recur within 2,560 bytes of
stream. Because the flow state is kept between packets, a packet may be cut
at any byte without changing the records. Longer packets lower the rate
sharply, to about 0.3 bytes per cycle for 1,500-byte packets, because a long
packet holds the stream while its lane context drains.

The stream must follow the interface datasheet, section 2.1. In particular
``in_keep`` is all ones on all beats but the last of a packet, and
``in_flow`` is read only with ``in_sop``. A beat with ``in_sop`` low that
arrives outside a packet is discarded and counted in ``DROP_COUNT``.

The queue manager may hold ``match_ready`` low for any time. No record is
lost, but the lanes freeze and ``in_ready`` falls once the buffers fill.

5. Use after a reset
====================

5.1 After a core reset
----------------------

The masks and the classifier are flip-flops and are cleared by a core
reset. The SRAM tables keep their contents, but they are loaded again with
the rest, because the masks and the classifier that go with them are lost.
Software must bring the cluster back as follows:

1. Repeat a read of ``STATUS`` until it completes without ``apb_pslverr``.
   Every transfer during the reset and the sweep is refused that way and
   has no effect. A transfer whose answer had already crossed to
   ``apb_clk`` before the reset was seen there completes normally.
2. Load all tables with ``TABLE_WRITE``, with lane mask ``0xF`` to reach all
   four lanes. A table write is accepted only while ``STATUS.drained`` is
   set and no table access is in progress. Otherwise it completes with
   ``apb_pslverr``, has no effect and must be repeated. The same holds for
   writes to ``TABLE_DATA0`` to ``TABLE_DATA8`` and ``TABLE_ADDR`` during a
   table access.
3. Set ``CONTROL.enable``. ``in_ready`` then rises and ``STATUS.running``
   reads 1.

All flows restart at offset 0 with an empty active set, and a match that
spans the reset is not reported. The reassembly buffer is not reset with the
cluster, and the dispatcher discards its beats until the next ``in_sop``.

5.2 After an APB reset
----------------------

An APB reset does not stop traffic. A transfer in flight at the reset gets
no response and may or may not have taken effect, so software must read it
back or repeat it after the release. The first transfer after the release
is served normally.

5.3 After a table load
----------------------

Tables may be written only while the cluster is drained. A reload in service
is done by clearing ``CONTROL.enable``, waiting for ``STATUS.drained``,
writing the tables, issuing ``COMMAND.clear_all`` and setting
``CONTROL.enable`` again. The clear is needed because the saved flow states
refer to the old tables. ``clear_all`` starts the 256-cycle sweep, during
which every transfer is refused with ``apb_pslverr``, so the write of
``CONTROL.enable`` is repeated until it is accepted.

6. Scan
=======

The cluster has 53 scan chains, each between a ``scan_in`` and a
``scan_out`` pin of the same index. ``flow/rxe_lane/scan_stitch.tcl``
stitches 12 chains in each lane, and ``rtl/cluster/rxe_cluster.sv``
connects chain k of lane l to pin 12l + k. ``flow/cluster/scan_stitch.tcl``
splits the top's own ``core_clk`` flip-flops evenly over chains 48 to 51
and puts its ``apb_clk`` flip-flops on chain 52. The chains map to the
design as shown below.

.. table:: Chain map

   ============ ============================================== ============
   chains       flip-flops                                     shift clock
   ============ ============================================== ============
   0 to 11      lane 0, lane chains 0 to 11                    core_clk
   12 to 23     lane 1, lane chains 0 to 11                    core_clk
   24 to 35     lane 2, lane chains 0 to 11                    core_clk
   36 to 47     lane 3, lane chains 0 to 11                    core_clk
   48 to 51     top, ``core_clk`` domain                       core_clk
   52           top, ``apb_clk`` domain                        apb_clk
   ============ ============================================== ============

Both stitch scripts stop on a chain of more than 1,000 flip-flops. The last
counts in the run records are 9,575 lane flip-flops in chains of at most
798 (``lane_cts_3``) and 897, 897, 897, 895 and 85 flip-flops on chains 48
to 52 (``cluster_place_4``). Every flip-flop is on a chain except the two
stages of each reset synchronizer, and no chain ends on the first stage of
one (interface datasheet, section 8). The order along each chain is set by
stitching in the layout and is given by the netlist handed over. In the RTL
the scan outputs are driven low.

Shift is done with ``scan_en`` and ``test_mode`` high and both clocks at
100 MHz, ``core_clk`` being driven from its pin. In functional mode the
scan outputs show the last flip-flop of each chain and are not timed for
the 850 MHz clock, so the chip must sample them only while shifting, and
may leave the scan inputs at any value. ``scan_en`` also opens
every clock gate, and ``test_mode`` bypasses the reset synchronizers. The
latest shift through every chain was checked on the routed lane of
``lane_route_5`` (12 chains) and the routed top of ``cluster_route_1`` (53
chains), with no wrong bit in either (``make check-scan-shift``,
``README.md``).

7. Power
========

The cluster has one supply pair (VDD and VSS) with no power gating. Its grid
(``flow/cluster/pdn.tcl``) has M1 and M2 rails, M5, M6 and M7 straps and a
mesh of 1.6 um M8 and M9 straps at a pitch of 5.76 um. M7 straps of each
lane's own grid join the lane's M6 supply pins. The supply pins of the
cluster are the M9 straps, and the chip must feed them from the bump array
of section 7.1.

The static IR limit is 2.0% of the supply on each rail, of which the top
takes 1.4% and the lane 0.6% (specification, section 9.2). Sign-off's IR
check runs at the workload's power at the typical corner, so its
percentages are of 0.7 V (``cluster_ir_1``, section 4). The drop is
measured from the bumps, and the drop of the package and of the bumps
themselves is not part of it. The sign-off figures are given below.

.. table:: Static IR drop, sign-off

   ========== ======= ============= ================ ================ ==========================
   level      share   limit         VDD              VSS              run
   ========== ======= ============= ================ ================ ==========================
   top        1.4%    9.8 mV        1.08% (7.6 mV)   1.13% (7.9 mV)   ``cluster_route_5``
   lane       0.6%    4.2 mV        0.40% (2.79 mV)  0.36% (2.5 mV)   ``lane_route_10``
   both       2.0%    14.0 mV       1.48% (10.4 mV)  1.49% (10.4 mV)  both runs
   ========== ======= ============= ================ ================ ==========================

The worse rails of the two levels add up to 1.53% (10.7 mV). Against the
slow corner's 0.63 V the top's share would be 8.8 mV, which the top's worse
rail meets by 0.9 mV (``cluster_ir_1``, section 4). The cluster draws
142.7 mW on the testbench's workload (``cluster_route_5``), about 204 mA on
each rail at 0.7 V, and each lane 29.41 mW (``lane_route_10``). Eight
clusters draw about 1.14 W. Dynamic drop and current density have not been
analysed (``cluster_ir_1``, section 5).

7.1 Bump array
--------------

The chip must place the supply bump array below over each cluster. It is
the array from which sign-off's IR check of the top is fed
(``signoff/rxe_cluster.bumps.toml``, written by
``flow/cluster/bump_sites.py``). Positions are pad centres relative to the
cluster's origin in orientation R0.

.. table:: Supply bumps of one cluster

   ===== ============================ ============================ ======= ======== ========
   net   x (um)                       y (um)                       bumps   mean     peak
   ===== ============================ ============================ ======= ======== ========
   VDD   45.6 + 86.4 i, i = 0 to 5    21.6 + 86.4 j, j = 0 to 3    24      8.4 mA   13.9 mA
   VSS   88.8 + 86.4 i, i = 0 to 4    64.8 + 86.4 j, j = 0 to 3    20      10.1 mA  18.2 mA
   ===== ============================ ============================ ======= ======== ========

Each pad is 16 by 16 um and lands on M9 on the three straps of its own net
beneath it. ``bump_sites.py`` starts from cell positions of 46.1 and
89.3 um for the first columns and centres each pad on the nearest strap of
its net. The currents are those of the analysis in ``cluster_ir_1`` on its
trial database, at top run 11's 141.4 mW, which is 202 mA on each rail at
0.7 V.

Each net has one bump in every 86.4 by 86.4 um cell, and the VSS array is
offset by half a cell in both directions, so neighbouring bumps stand
61.1 um apart. This is a micro-bump array of 44 bumps. The four lanes draw
83% of the cluster's current at about 2 A/mm2 (41.7 mA each on each rail,
``cluster_ir_1``), and M8 and M9 (0.4 ohm a square) carry it from the bumps
to the lanes. A C4 array at 150 um would drop about 28 mV in the mesh by a
sheet estimate, about three times the top's share (``cluster_ir_1``,
section 3). The columns are placed so that a VDD column passes within
32 um of the middle of each lane, where the lanes' current enters the grid,
and the array must keep that alignment.

8. Views handed over
====================

The views of both levels are written by ``flow/handoff/handoff.mk`` and
``flow/handoff/write_views.tcl`` into ``build/handoff/rxe_lane/`` and
``build/handoff/rxe_cluster/``. Each level has the 11 files below, named
after the level.

.. list-table:: Views of one level
   :header-rows: 1
   :widths: 10 30 60

   * - view
     - files
     - how it is made
   * - GDS
     - ``LEVEL.gds``
     - copy of the routed layout
   * - LEF
     - ``LEVEL.lef``
     - abstract with outline, pins and obstructions, by
       ``flow/rxe_lane/write_abstract.tcl`` for the lane and
       ``write_abstract_lef -bloat_occupied_layers`` for the cluster
   * - netlist
     - ``LEVEL.v``
     - Verilog of the routed database with the scan chains stitched and
       without physical-only cells
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model`` in one session per corner, on that corner's
       SPEF with the views SDC of section 3.4
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - extraction in the corner's session
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``write_sdc`` in one session per mode, on the slow corner's SPEF

Each corner and each mode is written in a session of its own, because with
several corners loaded the fast view takes the slow clock-to-output. The
corners run first, since a mode session reads the slow SPEF back. The PDK
has one set of extraction rules, so the three SPEF files of a level hold
the same extraction. The cluster's views are timed on the lane's views of
the same source. The targets are listed below.

.. table:: Hand-off targets

   ======================== ===============================================================
   target                   action
   ======================== ===============================================================
   ``make handoff``         the lane, then the cluster, then the list
   ``make handoff-lane``    the lane's views from its routed database
   ``make handoff-cluster`` the cluster's views, which needs the lane's views of that source
   ``make handoff-list``    lists the 22 views with their sizes, and fails on a missing one
   ======================== ===============================================================

``HANDOFF_SOURCE=kit_update``, the default, takes the kit update's routed
databases of both levels and its extraction rules with 1.12 times the M1 to
M7 capacitance. ``HANDOFF_SOURCE=base`` takes the base levels and the kit's
own rules.

The views of the kit update have not been built, because neither updated
level is signed off yet. ``make handoff-lane HANDOFF_SOURCE=base`` built
the 11 views of the base lane (lane run 19) in 20 minutes on one thread;
the cluster's base views were not built. Nothing in this sheet is
measured on the kit update's views.

The lane LEF has the outline of 112.176 by 188.46 um, its signal pins on
the north edge on M3 and M5, its supply pins on M6, and obstructions on M1
to M6 out to the outline (``lane_abstract_1``). The top places it four
times in orientation R0.

9. Figures on typical-only SRAM views
=====================================

The store's fakeram7_256x256 and fakeram7_256x32 and the lanes'
fakeram_256x64 and fakeram7_64x256 have typical views only. Every corner
times them from that view with a 10% derate each way
(``flow/cluster/rxe_cluster.sdc``, ``flow/rxe_lane/rxe_lane.sdc``), which
takes the clock-to-output from 218 to 240 ps and the setup from 50 to 55 ps
(specification, section 3). Every figure on a path that starts at, ends at
or passes through an SRAM is therefore an estimate. This covers the
following:

* the arcs of the slow, typical and fast Liberty views of both levels whose
  paths meet an SRAM,
* the budgets of 808 ps from an SRAM to a register and 965 ps from a
  register to an SRAM (specification, section 9.1),
* every sign-off slack on such a path, for example lane run 17's hold miss
  of -0.7 ps from ``restore_data_q[3]`` into a list SRAM before its repair
  (``lane_route_10``).

The worst paths named in section 10 do not pass through an SRAM. The power
and IR figures of section 7 count the macros at 3.0 mW for each 256x256
macro and 1.5 mW for each other one (``signoff/rxe_cluster.limits.toml``,
``signoff/rxe_lane.limits.toml``), not from a view.

10. Known misses
================

The design is not signed off. Each open miss stands in ``signoff/pending``
with its figure and the run that gave it, and ``README.md`` (Known
weaknesses) lists the open points of the testbench and of the mutant
count.
