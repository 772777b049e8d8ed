=============================================
Lane run 5: first clock tree and repair
=============================================

The placed lane of run 4 was taken through clock tree synthesis with
``make lane-cts``. The tree is built from ``BUFx12_ASAP7_75t_L`` against M5
clock wires (``set_wire_rc -clock -layer M5``), and the six SRAM clock pins
are taken off ``core_clk`` before the tree and joined to the nearest ungated
register leaf after it. The stock repair after the tree is skipped
(``SKIP_CTS_REPAIR_TIMING``). The hook ``after_cts.tcl`` reads the SDC again
with ``clock_tree_built`` set, so that the port delays count from the mean
register arrival, and then repairs setup and hold at both corners with a
hold margin of 10 ps.

1. Results
==========

The tree has 1,282 buffers and 817 dummy loads under ``core_clk`` and the 52
clock gates. Each SRAM was joined to a leaf between 4.3 and 25.0 um from its
driver::

   cts: u_head_walker.g_header\[0\].u_header.u_sram.g_256x64.u_macro clock on clknet_leaf_140_core_clk_regs, 6.3 um from its driver
   cts: u_tail_engine.u_reach.u_sram.g_64x256.u_macro clock on clknet_leaf_113_core_clk_regs, 25.0 um from its driver

Repair did not converge::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1136 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 5 hold buffers.

The figures below are from ``make lane-report LANE_STAGE=4_cts``, with the
clocks propagated and placement parasitics. The arrival figures are the
midpoint of the early and late arrival at each register clock pin. "Port
registers" is the range of those arrivals, against the mean of all
registers, for the 792 registers on paths to and from the ports other than
``scan_en`` and ``test_mode``.

.. table:: Lane after the first clock tree, run 5

   ======================== ==============
   figure                   value
   ======================== ==============
   setup WNS, slow          -38.8 ps
   setup TNS, slow          -84.5 ps
   hold WNS, fast           -28.5 ps
   hold WNS, slow           -47.3 ps
   hold TNS, fast           -2,660.8 ps
   mean arrival, slow       306.6 ps
   register spread, slow    61.9 ps
   port registers, slow     -30.2 to +24.9 ps
   mean arrival, fast       180.2 ps
   port registers, fast     -16.1 to +20.7 ps
   cells                    39,535
   utilization              58.3%
   ======================== ==============

2. Diagnosis
============

The scan chains are stitched after the port buffers are placed, so each
``scan_in`` port drove the SI pin of its first flop directly. Chain 0 starts
far from the north edge, and its port net missed setup at the slow corner
with a 293 ps slew at the pin::

   940.80 1269.50 ^ input external delay
   123.74 1393.24 ^ scan_in[0] (in)
     0.00 1393.24 ^ u_input_buffer.g_slot[25].data_q[10]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
           -38.81   slack (VIOLATED)

The worst hold miss was also a ``scan_in`` path. The first flop of chain 1
sits below a slot clock gate and is clocked 60 ps after the register that
the input delay refers to, which with the derates leaves the port wire
47 ps short at the slow corner. Hold repair stayed on this endpoint for
its whole run and left the hold figures almost as they were.

3. Fix
======

Each ``scan_in`` port gets a ``BUFx4_ASAP7_75t_L`` just below its pin in
``before_cts.tcl``, ahead of the tree (run 6).

4. Not checked
==============

No routing was run. The sign-off port skew check was not run, so whether
the -30.2 ps port register at the slow corner is within its bound is not
known.
