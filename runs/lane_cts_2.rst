=============================================
Lane run 6: scan input buffers
=============================================

Run 5 was repeated with a ``BUFx4_ASAP7_75t_L`` on each ``scan_in`` port,
inserted before the tree. The tree itself came out the same.

1. Results
==========

Hold repair inserted delay cells this time but still stopped short::

   [INFO RSZ-0046] Found 1134 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 636 hold buffers.

.. table:: Lane after the clock tree, runs 5 and 6

   ======================== ============ ============
   figure                   run 5        run 6
   ======================== ============ ============
   setup WNS, slow          -38.8 ps     -25.2 ps
   setup TNS, slow          -84.5 ps     -25.2 ps
   hold WNS, fast           -28.5 ps     -22.8 ps
   hold WNS, slow           -47.3 ps     -28.8 ps
   hold TNS, fast           -2,660.8 ps  -2,633.6 ps
   cells                    39,535       39,544
   ======================== ============ ============

2. Diagnosis
============

Every remaining hold miss starts at an input port. The misses sorted by
starting port are listed below.

.. table:: Hold misses by starting port, run 6

   =================== ============ ============
   port                slow corner  fast corner
   =================== ============ ============
   restore_data        3            171
   beat_data           30           128
   beat_keep           9            15
   beat_flow           3            9
   scan_in             6            6
   other inputs        1            19
   =================== ============ ============

These are the lane's own port registers. Their input delay counts from the
mean register arrival, but most of them sit in the input buffer, below the
slot clock gates, and are clocked up to 36 ps after that mean at the fast
corner::

   167.89  167.89   clock network delay (propagated)
     0.00  167.89 v input external delay
    25.86  195.19 v input162/Y (HB3xp67_ASAP7_75t_L)
           203.67   clock network delay (propagated)
           -22.83   slack (VIOLATED)

``repair_timing`` does not insert delay on these paths, although their setup
slack at the slow corner is 40 to 80 ps. An ``HB4xp67`` inserted by hand on
``beat_data[5]`` gave +12.2 ps of hold slack, so the paths can be mended
with delay cells.

The remaining setup miss (-25.2 ps) is the ``scan_in[0]`` path to the far
end of the input buffer. It is a scan path that is timed at the core period
only because the flow and functional modes leave it unconstrained, while
``scan_out`` already had eight core periods.

3. Fix
======

The SDC gives paths from ``scan_in`` eight core periods outside shift mode,
as for ``scan_out``, with the hold check kept at the launch edge. After
``repair_timing``, the hook finds the hold misses from input ports at both
corners and puts an ``HB1xp67`` delay cell before each failing pin, in
rounds, as long as the pin keeps 30 ps of setup slack. Tried on the run 6
database, five rounds inserted 876 cells::

   cts: hold round 1, 445 delay cells on 447 input endpoints
   cts: hold round 2, 338 delay cells on 341 input endpoints
   cts: hold round 3, 91 delay cells on 135 input endpoints
   cts: hold round 4, 2 delay cells on 46 input endpoints
   cts: hold round 5, 0 delay cells on 44 input endpoints
   worst slack min 3.08
   tns min 0.00

The 44 pins left under the 10 ps margin are held back by their setup slack.

4. Not checked
==============

The trial ran with the run 6 SDC, before the ``scan_in`` exception. The new
lane RTL arrived before the full stage was run again, so the flow was
restarted from synthesis (run 7).
