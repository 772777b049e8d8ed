======================================================
Build from a clean checkout: lane run 19 and top run 17
======================================================

The build folder was empty again, so both levels were rebuilt from
committed files. The lane was started from a clean worktree at commit
94eeca7 (lane run 19) and the top, after the store's RTL change of
``save_select_1.rst``, at commit 2f58fd0 (top run 17), with the flow
changes of commit 5e39331 for its repair. The worktree moved to those
commits while the lane ran. Of the files that the lane's build reads, only
the route repair scripts changed, and their new steps are turned on by
settings that the lane does not give. The stages were started by hand in the
arrangement of ``make signoff``: the lane's column (8 threads) and the
top's (6 threads) side by side.

1. Stage times
==============

The table gives the wall time of each lane stage, read from the flow's logs.
The top's column and two cluster sign-off runs of mutants and coverage ran
beside the lane, so the lane's detailed routes took longer than in
``build_signoff_1.rst``.

.. table:: Stage times of lane run 19 (8 threads)

   ===================================== ============ ==============================
   stage                                 wall time    note
   ===================================== ============ ==============================
   synthesis to clock tree               15 min       19:12 to 19:27
   global route with repair              16 min       overflow 0
   detailed route                        1 h 8 min    0 markers, 20.2 GB
   route repair session                  5 min        231 cells added, 75 resized
   route of the repair, from the guides  1 h 29 min   5 markers took the last 30 min
   swap round and its apply step         10 min       1 cell resized, no net routed
   final stage and views                 6 min        three sessions, one a corner
   ===================================== ============ ==============================

The lane took 3 h 32 min from synthesis to its views. The top's column
started at 21:04, after two earlier forms of the RTL change had been tried
on it, and reached its global route in 39 min.

2. Lane run 19
==============

The repair's own report on sign-off's parasitics, before and after each
round:

.. table:: Lane run 19 repairs (sign-off extraction, slow and fast corners)

   ======================== ================ ================ =====================
   round                    setup WNS        hold WNS         slew over the limit
   ======================== ================ ================ =====================
   before the repair        -21.6 ps         -0.3 ps          83 pins
   after the repair         -14.4 ps         +6.8 ps          0
   after the swap round     +11.2 ps (est.)  +6.8 ps          0
   ======================== ================ ================ =====================

The first figure of each later row comes from a fresh sign-off extraction
of the routed database that the round before left. The whole sign-off run
was then made on the lane (``make signoff-run-lane``, 6 threads, 17 min 56
s, beside the top's detailed route)::

   SIGNOFF PASS rxe_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. table:: Lane run 19 sign-off figures (``build/signoff/rxe_lane``)

   ============================= ====================
   figure                        value
   ============================= ====================
   setup WNS, all modes          +8.1 ps
   hold WNS, all modes           +6.8 ps
   clock slew, typical           58.7 ps
   static IR drop                0.40% (2.80 mV)
   power, workload               29.42 mW
   utilization                   60.4%
   record (``signoff.csv``)      21 of 21 within 2%
   ============================= ====================

The run was made from a worktree outside the checkout's usual place, where
the tool found no locked limits to compare, so its lock check reads not
applicable. The same check run in the checkout (``signoff run --only
lock``) passes.

3. Picture
==========

The flow's final view of lane run 19 after its repairs, reduced in size:

.. image:: build_signoff_2_lane.png
   :width: 200
