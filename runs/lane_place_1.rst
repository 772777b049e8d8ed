===================================================
Lane run 1: first synthesis and global placement
===================================================

The lane RTL (``NFA_POSITIONS`` 192) was synthesized flat and taken through
floorplan, scan insertion and global placement with ``make lane-synth
lane-floorplan lane-place lane-report``. Timing used the flow's SDC, in which
``scan_en`` is free, at the slow corner (SS, 0.63 V, 100 C) for setup and the
fast corner for hold, with placement parasitics and ideal clocks.

1. Outline
==========

The outline was derived from this synthesis. The areas below are those that
``initialize_floorplan -utilization`` counts, with the SRAMs at their LEF size
and every flip-flop at the size of its scan twin.

.. table:: Area of the first synthesis

   ============================================== ============
   item                                           area (um2)
   ============================================== ============
   standard cells from Yosys (32,957)             4,452.8
   scan swap, 9,516 x (0.3645 - 0.2916)           693.7
   four fakeram_256x64 and two fakeram7_64x256    5,921.2
   total                                          11,067.7
   core at 54%                                    20,495.8
   ============================================== ============

The core keeps the planned height of 186.3 um (690 rows) and takes its
width from the area: 110.016 um (2,037 sites). The west column of SRAMs
reaches 169.4 um, so a band of 17.9 um is left above it, and its rows still
get taps. A margin of 1.08 um on every side
holds the pins outside the core rows and straps, so the die is 112.176 by
188.46 um. The floorplan step reported::

   Design area 11064 um^2 54% utilization.

2. Results
==========

The figures below are from the report of ``make lane-report`` after global
placement and the scan stitch.

.. table:: Lane after global placement, run 1

   ======================= ==============
   figure                  value
   ======================= ==============
   setup WNS, slow         -95.7 ps
   setup TNS, slow         -259.1 ps
   hold WNS, fast          -5.2 ps
   cells                   34,076
   scan flops              9,516
   SLVT share              6.1%
   utilization             55.1%
   routing overflow (GPL)  1.22% of tiles
   ======================= ==============

The failing endpoints by unit were the following.

.. table:: Failing setup endpoints by unit, run 1

   ================================= ========== ==========
   unit                              endpoints  worst (ps)
   ================================= ========== ==========
   ports (scan_out)                  5          -95.7
   u_context_port (rxe_context_port) 1          -3.2
   u_match_output (rxe_match_output) 1          -0.5
   ================================= ========== ==========

3. Diagnosis
============

Every large miss ended on a ``scan_out`` port::

   Startpoint: u_byte_classifier.g_group[4].entries_q[86]$_DFF_P_
   Endpoint: scan_out[4] (output port clocked by core_clk)
      2   33.31  427.63  200.82  200.82 ^ ...entries_q[86]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                500.09   95.09  295.91 ^ scan_out[4] (out)
                        -940.80  200.20   output external delay
                                -95.71   slack (VIOLATED)

The chains are cut from one ordered list, so most chains end far from the
north edge, and the last flop drives the port over an unbuffered wire. The
port carries shift data only, which moves on the 10 ns test clock, but the
SDC held it to the 235 ps that a functional output keeps. The SDC now gives
paths to ``scan_out`` eight core periods outside shift mode, with the hold
check left at the launch edge (run 2).

The two other misses are a few picoseconds on paths that timing repair after
the clock tree will reach. The hold misses are ``scan_in`` to the first SI
of a chain, before any hold repair.

Global placement ran its full 19 routability passes without meeting the
placer's congestion target::

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1005] Routability final weighted congestion: 1.3007

4. Not checked
==============

No clock tree, detailed placement or global route was run, so the slack
above has ideal clocks and no routed wire. The congestion figure is the
placer's estimate only.
