====
Runs
====

Each row is a run that decided something. Its record gives the cause, the
fix and the tool's own lines. Setup slack is at the slow corner. Hold slack
is at the fast corner up to detailed placement, and the worse of the two
corners after the clock tree. Slack is from placement parasitics with ideal
clocks up to detailed placement, with propagated clocks after the tree, and
from global routing parasitics at global route.

.. table:: Runs of the match lane

   ====================== ============= ========= ========= ========= ========== ===== ========= ======== ============
   run                    stage reached WNS (ps)  TNS (ps)  hold (ps) overflow   DRC   area um2  cells    utilization
   ====================== ============= ========= ========= ========= ========== ===== ========= ======== ============
   `lane_place_1.rst`_    global place  -95.7     -259.1    -5.2      1.22%      --    5,313.0   34,076   55.1%
   `lane_place_2.rst`_    global place  -3.2      -3.7      -5.2      1.22%      --    5,313.0   34,076   55.1%
   `lane_place_3.rst`_    detail place  -1.8      -1.8      -5.2      --         --    5,322.0   34,158   55.2%
   `lane_place_4.rst`_    detail place  -39.7     -128.6    -6.4      1.63%      --    5,521.1   36,791   56.2%
   `lane_cts_1.rst`_      clock tree    -38.8     -84.5     -47.3     --         --    5,958.3   39,535   58.3%
   `lane_cts_2.rst`_      clock tree    -25.2     -25.2     -28.8     --         --    5,959.4   39,544   58.3%
   `lane_cts_3.rst`_      clock tree    -9.0      -27.7     +1.3      1.48%      --    6,063.4   40,412   58.8%
   `lane_route_1.rst`_    global route  -2.5      -2.5      -32.4     0          --    6,091.0   40,625   58.9%
   `lane_trial_1.rst`_    global route  -58.1     -2,748.0  -28.0     --         --    6,091.0   40,625   58.9%
   `lane_route_3.rst`_    detail route  -2.5      -2.5      +0.46     0          49    6,091.0   40,625   58.9%
   `lane_route_2.rst`_    global route  --        --        --        90         --    --        --       --
   `lane_update_1.rst`_   global route  -0.9      -1.7      -28.0     --         --    --        43,055   --
   `lane_route_4.rst`_    detail route  +9.9      0.0       -31.0     0          1     6,115.8   40,820   59.1%
   `lane_route_5.rst`_    GDS           -128.9    -3,046.5  +5.1      0          1     6,117.4   40,847   59.1%
   `lane_trial_2.rst`_    GDS           -203.9    -27,759.6 +15.4     --         --    6,117.4   40,847   59.1%
   `lane_route_6.rst`_    global route  +18.4     0.0       -4.6      0          --    6,172.3   41,783   59.3%
   `lane_route_7.rst`_    GDS           -19.9     -19.9     -10.0     0          0     6,100.6   40,230   59.0%
   `lane_trial_3.rst`_    GDS           -75.3     -523.7    -4.8      --         --    6,100.6   40,230   59.0%
   `lane_route_8.rst`_    GDS           -20.6     -34.3     -36.9     0          0     6,359.1   42,893   60.2%
   `lane_route_9.rst`_    global route  -60.4     -344.3    +9.0      0          --    6,380.4   42,942   60.4%
   `lane_route_10.rst`_   GDS           -32.2     -284.9    -1.0      0          0     6,380.5   42,943   60.4%
   `lane_route_11.rst`_   GDS           -29.0     --        --        0          0     --        43,120   --
   `build_signoff_1.rst`_ GDS           -22.0     -22.0     +7.6      0          0     6,398.4   43,111   60.4%
   `build_signoff_2.rst`_ GDS           +8.1      0.0       +6.8      0          0     6,398.4   --       60.4%
   `reset_rebuild_1`_     detail route  -21.4     -157.3    -0.5      0          0     6,375.3   42,880   60.3%
   `reset_rebuild_2`_     GDS           +8.1      0.0       +6.8      0          0     6,398.4   43,111   60.4%
   `reset_rebuild_3`_     detail route  -21.4     -157.3    -0.5      0          0     --        42,880   60.3%
   `reset_rebuild_4`_     GDS           +8.1      0.0       +6.8      0          0     6,398.4   43,111   60.4%
   ====================== ============= ========= ========= ========= ========== ===== ========= ======== ============

The row ``lane_trial_1`` is the trial extraction of ``lane_route_1``'s
database at 1.12 times the M1 to M7 capacitance, the kit update's wire
change, with no repair. The row ``lane_update_1`` is the whole kit update
on the same database (cell bans, 1.12 times the capacitance) after the
ECO's repair. The row ``lane_route_3`` gives the slack of run 10's global
route after the port delay cells, and the detailed router's marker count
after its last finished pass.
The row ``build_signoff_2`` is lane run 19 after its route repair and
swap round, with the figures of its whole sign-off run (SIGNOFF PASS).
The row ``lane_route_11`` is run 17 after its route repair, with the
setup slack of the flow's final report; its TNS, hold and area were not
taken from that report, and sign-off's timing groups passed hold.

The area is that of the standard cells without taps. Overflow is the share
of tiles that the global placer's routing estimate overflows, or the global
router's overflow once a run reaches global route. Run 7 (``lane_cts_3``)
was placed afresh after an RTL change, so its overflow is that placement's.

.. _lane_place_1.rst: lane_place_1.rst
.. _lane_place_2.rst: lane_place_2.rst
.. _lane_place_3.rst: lane_place_3.rst
.. _lane_place_4.rst: lane_place_4.rst
.. _lane_cts_1.rst: lane_cts_1.rst
.. _lane_cts_2.rst: lane_cts_2.rst
.. _lane_cts_3.rst: lane_cts_3.rst
.. _lane_route_1.rst: lane_route_1.rst
.. _lane_trial_1.rst: lane_trial_extraction_1.rst
.. _lane_route_2.rst: lane_route_2.rst
.. _lane_route_3.rst: lane_route_3.rst
.. _lane_update_1.rst: lane_trial_update_1.rst
.. _lane_route_4.rst: lane_route_4.rst
.. _lane_route_5.rst: lane_route_5.rst
.. _lane_trial_2.rst: lane_trial_extraction_2.rst
.. _lane_route_6.rst: lane_route_6.rst
.. _lane_route_7.rst: lane_route_7.rst
.. _lane_trial_3.rst: lane_trial_extraction_3.rst
.. _lane_route_8.rst: lane_route_8.rst
.. _lane_route_9.rst: lane_route_9.rst
.. _lane_route_10.rst: lane_route_10.rst
.. _lane_route_11.rst: lane_route_11.rst
.. _build_signoff_1.rst: build_signoff_1.rst
.. _build_signoff_2.rst: build_signoff_2.rst
.. _reset_rebuild_1: reset_rebuild_1.rst
.. _reset_rebuild_2: reset_rebuild_2.rst
.. _reset_rebuild_3: reset_rebuild_3.rst
.. _reset_rebuild_4: reset_rebuild_4.rst
.. _reset_rebuild_5: reset_rebuild_5.rst

The cluster runs are given in the table below. Runs 1 to 6 rest on lane
views from a placed lane with an ideal clock, and run 7 on views from the
lane's clock tree stage, so every figure that involves a lane pin is an
estimate. Overflow is the global router's total of overflowed edges, where
it was run. Slack in the table is that after placement, with ideal clocks,
for runs 1 to 6, whose clock tree is given in the record of run 6. Run 7
gives the slack at global route before repair, because that repair was
stopped, and the area and cells of the database it started from. Run 8
gives the slack of its clock tree step, with placement parasitics. Run 9
gives the slack at global route, which ran without repair, on lane views of
the lane's clock tree stage, and so does run 10, on the RTL with the
store's registered save requests.

.. table:: Runs of the cluster top

   ======================== ============= ========= ========== ========= ========== ===== ========= ======== ============
   run                      stage reached WNS (ps)  TNS (ps)   hold (ps) overflow   DRC   area um2  cells    utilization
   ======================== ============= ========= ========== ========= ========== ===== ========= ======== ============
   `cluster_place_1.rst`_   detail place  -259.3    -15,762.6  -6.6      --         --    --        27,007   53%
   `cluster_place_2.rst`_   detail place  -532.9    -5,348.2   -10.8     254        --    --        25,879   52%
   `cluster_place_3.rst`_   detail place  -108.9    -2,642.9   -10.9     --         --    3,022.8   24,546   52.4%
   `cluster_place_4.rst`_   detail place  -118.2    -3,404.8   -11.9     132        --    3,095.5   24,517   52.4%
   `cluster_place_5.rst`_   detail place  +0.4      0.0        -3.3      0          --    3,085.1   24,541   52.4%
   `cluster_cts_6.rst`_     clock tree    +10.0     0.0        +0.4      0          --    3,216.6   26,278   52.4%
   `cluster_cts_7.rst`_     global route  -369.9    -213,735.7 -172.3    0          --    3,960.9   32,140   52.9%
   `cluster_cts_8.rst`_     clock tree    -19.1     -23.9      +18.9     --         --    3,950.8   32,035   52.8%
   `cluster_cts_9.rst`_     global route  -232.6    -92,782.8  -40.8     0          --    3,986.1   32,321   52.9%
   `cluster_cts_10.rst`_    global route  -229.7    -4,097.5   -52.3     0          --    3,997.2   32,170   52.9%
   `cluster_route_1.rst`_   detail route  -65.5     -424.1     +19.4     0          0     4,087.6   33,237   52.9%
   `cluster_route_2.rst`_   detail route  +6.3      0.0        -3.7      0          --    --        --       --
   `cluster_route_3.rst`_   detail route  --        --         --        --         --    --        --       --
   `cluster_route_4.rst`_   global route  -4.5      -6.0       +19.7     0          --    4,018.0   32,282   52.9%
   `cluster_route_5.rst`_   GDS           -86.8     -1,112.8   -51.1     0          0     4,185.8   33,791   53.0%
   `store_gate_enable_1`_   global route  -10.5     -68.3      +16.4     0          --    4,097.2   32,998   52.9%
   `build_signoff_2`_       GDS           -79.2     -1,951.7   -17.1     0          0     --        --       --
   `save_select_1`_         global route  -112.9    -3,410.1   +5.1      0          --    4,251.7   34,286   53.0%
   `save_select_1`_         GDS           -106.9    -3,761.2   -31.2     0          0     --        --       --
   `restore_register_1`_    global route  -0.1      -0.1       +20.0     0          --    4,054.9   31,883   52.9%
   `restore_register_1`_    GDS           -0.5      -0.5       -2.3      0          0     --        --       --
   `top_route_repair_2`_    GDS           +13.4     0.0        -1.4      0          0     --        --       --
   `reset_rebuild_1`_       global route  -75.6     -137.8     -53.0     0          --    4,226.1   34,416   53.0%
   `reset_rebuild_2`_       detail route  -73.95    -563.0     -73.1     0          0     --        --       --
   `reset_rebuild_3`_       global route  -28.1     -203.9     -46.6     0          --    4,211.3   34,254   53.0%
   `reset_rebuild_3`_       detail route  -96.25    -248.8     --        0          0     --        --       --
   `reset_rebuild_4`_       global route  -0.0      -0.0       +20.0     0          --    4,041.0   32,583   52.9%
   `reset_rebuild_4`_       detail route  -82.43    -1,262.3   --        0          0     --        --       --
   `reset_rebuild_5`_       GDS           -52.0     -337.1     -24.7     0          0     --        33,267   --
   ======================== ============= ========= ========== ========= ========== ===== ========= ======== ============

.. _cluster_place_1.rst: cluster_place_1.rst
.. _cluster_place_2.rst: cluster_place_2.rst
.. _cluster_place_3.rst: cluster_place_3.rst
.. _cluster_place_4.rst: cluster_place_4.rst
.. _cluster_place_5.rst: cluster_place_5.rst
.. _cluster_cts_6.rst: cluster_cts_6.rst
.. _cluster_cts_7.rst: cluster_cts_7.rst
.. _cluster_cts_8.rst: cluster_cts_8.rst
.. _cluster_cts_9.rst: cluster_cts_9.rst
.. _cluster_cts_10.rst: cluster_cts_10.rst
.. _cluster_route_1.rst: cluster_route_1.rst
.. _cluster_route_2.rst: cluster_route_2.rst
.. _cluster_route_3.rst: cluster_route_3.rst
.. _cluster_route_4.rst: cluster_route_4.rst
.. _cluster_route_5.rst: cluster_route_5.rst
.. _store_gate_enable_1: store_gate_enable_1.rst
.. _build_signoff_2: build_signoff_1.rst
.. _save_select_1: save_select_1.rst
.. _restore_register_1: restore_register_1.rst
.. _top_route_repair_2: top_route_repair_2.rst

The rows ``reset_rebuild_1`` are lane run 20, routed, from the flow's
final report before its route repair, and top run 19 at global route,
both on the RTL after the reset changes. The rows ``reset_rebuild_2`` are
lane run 20 in its sign-off run after the route repair and swap round, and
top run 19 finished again on the routed lane's views before its repair,
setup from the flow's final report and hold from the repair's report on
sign-off's parasitics. The rows ``reset_rebuild_3`` are lane run 21
routed before its repair, and top run 20 at global route and routed,
finished on the lane's views before the lane's repair. The row ``reset_rebuild_5``
is top run 21 after its route repair, with the figures of its sign-off
run and its cells without taps.

The rows ``lane_route_4`` and ``cluster_route_1`` give the slack of their
global route after repair and the detailed router's marker count after
its last finished pass. The rows ``lane_trial_2`` and ``lane_trial_3`` are the trial
extractions of lane runs 13 and 15's routed databases at 1.12 times the M1 to M7
capacitance, with OpenRCX. The row ``lane_route_5`` gives the slack of the
routed lane on its extracted parasitics, from the final stage's report,
and the marker count of the router's last pass, and so do the rows
``lane_route_7`` and ``lane_route_8``. The row
``cluster_route_2`` is the route repair of run 11's routed top, with the
slack of its first session (extracted parasitics for untouched nets,
placement estimates for changed ones); its detailed route stopped in the
third pass, so it has no routed database. Their sign-off figures, where a run has them, are
in the records.

The row ``cluster_route_3`` is the incremental form of the same route
repair; no attempt finished its detailed route, so it has no figures.

The first row ``save_select_1`` is top run 17 at global route, on the RTL
of commit 2f58fd0 and lane run 19's tree-stage views; the second is the
same run after its route repair, with sign-off's setup and hold and the
flow's final TNS.
The rows ``restore_register_1`` are top run 18, on the RTL of commit
6cb5ce5 and laid out on lane run 19's routed views, at global route and
after its route repair, the second with sign-off's setup, TNS and hold.
The row ``cluster_route_5`` is top run 14 routed, with the slack of the
flow's final report on its extracted parasitics (sign-off read -85.3 ps and
-36.8 ps) and cell count and area from its global route; the row
``store_gate_enable_1`` is top run 15 at global route, on the RTL change
that the record describes.

Some records judge one class of miss across runs rather than a flow run.
They are listed below.

.. table:: Records of single classes of miss

   =========================== ========================================================
   record                      subject
   =========================== ========================================================
   `rc_calibration_1.rst`_     per-layer wire RC fitted to sign-off's extraction
   `lane_abstract_1.rst`_      one lane LEF for every stage, and the LVS short
   `cluster_ir_1.rst`_         the top's grid sized from its current, bump array
   `throughput_1.rst`_         every lost cycle of the workload, and the window
   `select_replication_1.rst`_ high-fanout selects copied per group of loads in RTL
   `kit_update_1.rst`_         the kit update's scripts end to end on the lane's tree stage
   `kit_update_2.rst`_         the kit update's repair on the routed lane of run 19
   `kit_update_3.rst`_         the kit update's second round on its own routed lane
   =========================== ========================================================

.. _rc_calibration_1.rst: rc_calibration_1.rst
.. _lane_abstract_1.rst: lane_abstract_1.rst
.. _cluster_ir_1.rst: cluster_ir_1.rst
.. _throughput_1.rst: throughput_1.rst
.. _select_replication_1.rst: select_replication_1.rst
.. _kit_update_1.rst: kit_update_1.rst
.. _kit_update_2.rst: kit_update_2.rst
.. _kit_update_3.rst: kit_update_3.rst
