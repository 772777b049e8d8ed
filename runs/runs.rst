====
Runs
====

Each row is a run that decided something. Its record gives the cause, the
fix and the tool's own lines. Slack is at the slow corner (setup) and the
fast corner (hold), from placement parasitics with ideal clocks.

.. table:: Runs of the match lane

   ====================== ============= ========= ========= ========= ========== ===== ========= ======== ============
   run                    stage reached WNS (ps)  TNS (ps)  hold (ps) overflow   DRC   area um2  cells    utilization
   ====================== ============= ========= ========= ========= ========== ===== ========= ======== ============
   `lane_place_1.rst`_    global place  -95.7     -259.1    -5.2      1.22%      --    5,313.0   34,076   55.1%
   `lane_place_2.rst`_    global place  -3.2      -3.7      -5.2      1.22%      --    5,313.0   34,076   55.1%
   `lane_place_3.rst`_    detail place  -1.8      -1.8      -5.2      --         --    5,322.0   34,158   55.2%
   ====================== ============= ========= ========= ========= ========== ===== ========= ======== ============

The area is that of the standard cells without taps. Overflow is the share
of tiles that the global placer's routing estimate overflows. No run has
reached detailed routing, so no DRC count exists yet.

.. _lane_place_1.rst: lane_place_1.rst
.. _lane_place_2.rst: lane_place_2.rst
.. _lane_place_3.rst: lane_place_3.rst
