=====================================================
Kit update 2: the repair on the routed lane of run 19
=====================================================

The kit update's repair (``make lane-kit-update-repair``) ran on a copy of
lane run 19's routed and finished database, the lane that gives SIGNOFF
PASS at ``rxe_lane`` (``build_signoff_2.rst``). Timing is on the scaled
extraction (M1 to M7 capacitance at 1.12 times the kit's), 4 threads.

.. table:: Changes of the kit update's repair on lane run 19

   ==================================== ========
   item                                 count
   ==================================== ========
   banned masters in the session        113
   banned instances before              14,377
   resized to an allowed twin           13,111
   flip-flops swapped to LVT            96
   decomposed                           1,170
   cells inserted by the repair         49
   cells resized by the repair          42
   changed nets                         27,834
   banned instances after               0
   ==================================== ========

The repair session's own timing on the scaled extraction, before the bans
and after the repair (``5_5_kit_update.txt``)::

   stage   corner setup WNS  setup TNS   fail  hold WNS   hold TNS   fail
   before  slow      -36.0     -445.3     33      27.4        0.0      0
   before  fast      100.7        0.0      0       7.4        0.0      0
   after   slow        6.2        0.0      0      29.2        0.0      0
   after   fast      100.7        0.0      0      10.1        0.0      0

The scaled capacitance costs the routed lane 44.1 ps of setup (from +8.1
at sign-off to -36.0 here), within the 55.4 ps that the trial extraction
of lane run 15 measured, and the repair recovers it with 49 new and 42
resized cells. The 13,111 resizes and 1,170 decompositions change the pin
shapes of most cells, so 27,834 nets lose their wires, and the route of
the changed nets (``make lane-kit-update-route``) is nearly a whole
detailed route: 33,962 nets, 4 h 10 min on 4 threads beside the top's
repair, first pass 27,082 markers, last 0. The final database holds 0
banned instances among 44,330 cells (``make check-banned``, BANNED PASS).

The flow's final report of the routed update, on the scaled extraction,
reads setup -160.56 ps (TNS -1,945.6 ps), against +6.2 ps estimated by the
repair on the wires of the base lane. The worst path starts at the context
port's ``record_sent_context_q[0]`` and ends at its ``save_active[65]``,
through two buffers of 17 and 25 loads. The repair timed the changed nets
on the base lane's routes, and almost every net was then routed again, so
one repair round on placement estimates does not carry over. A second
repair round on the routed update's own extraction was not run, and
neither was the sign-off of ``rxe_lane_eco``.
