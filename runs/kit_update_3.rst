==========================================================
Kit update 3: second repair round on the routed update
==========================================================

The first round of the kit update on lane run 19 (``kit_update_2``) read
-160.56 ps at the flow's final report after the route of its changed
nets. The worst path ended in 300 um of wire from ``wire13811``, a
BUFx16f that the first repair had added for a load 140 um away, with
623 ps of slew at ``u_context_port.save_active[65]``::

   wire13811 net net13810 loads 1
       wire um per layer {'M3': 93.9, 'M4': 88.5, 'M5': 46.0, 'M2': 19.2, 'M6': 51.6}

The repair had judged the net on its placement estimate, and its route went
far round. The second round (``make lane-kit-update-second-repair``, commit
b31eb19) starts from the first round's routed database and repairs on its
own scaled extraction. The same net kept 623 ps after ``repair_design``,
which buffers by placement estimate, so the repair now gives each load pin
still over the slew limit a buffer halfway to its driver (commit ab8e60b,
``kit_update.tcl``).

1. Repair
=========

.. table:: Second round's repair on the scaled extraction (4 threads)

   ================================ ============================ ===========================
   item                             before                       after
   ================================ ============================ ===========================
   setup, slow                      -160.6 ps (81 endpoints,     +9.5 ps
                                    TNS -1,945.6 ps)
   hold, fast                       +4.7 ps                      +4.7 ps
   slew pins                        212                          0
   routed nets split for slew       --                           54
   cells inserted / resized         --                           158 / 60
   changed nets                     --                           436
   banned instances                 0                            0
   ================================ ============================ ===========================

Without the split, the same round left 8 slew pins, all on the context
port's ``save_active`` inputs.

2. Route
========

The apply step routed 1,450 nets (436 changed, 1,048 beside changed
cells). The router stopped twice on DRT-1231 at scan enable pins of
untouched flip-flops (``u_tail_engine.first_mask[18]`` SE on ``net11545``,
then ``u_input_buffer.g_slot[28].data_q[48]`` SE on ``net11520``); the
nearest changed cell was 15 um from the first. The third attempt routed
with 0 markers. The route took 3 h 43 min on 4 threads, beside the top's
second route repair. ``make check-banned`` passes: 0 banned among 44,488
cells.

The flow's final report on the scaled extraction reads setup -69.35 ps,
TNS -493.0 ps. The worst path runs from the context port's
``readback_select[3]`` to the head walker's ``class_s1[0]`` through
``wire13853``, a BUFx24 with 77 loads, whose route gives 103 ps of wire
delay and 316 ps of slew at ``_62921_/B``. The route of nets beside the
changed cells moves the loss to other nets, so each round recovers less
than its estimate.

3. Not run
==========

A third round was started from this database after this record. The
lane's views, the sign-off of ``rxe_lane_eco`` and the top's update were
not run.
