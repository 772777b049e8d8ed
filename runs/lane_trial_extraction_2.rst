=========================================================
Lane trial extraction 2: the routed lane at 1.12x wire C
=========================================================

``make lane-trial-extraction`` ran on lane run 13's routed database
(``6_final.odb``), which it extracts with OpenRCX twice in one session per
corner: once with the platform's rules and once with a generated copy in
which the coupling and fringe capacitance of M1 to M7 is multiplied by
1.12 and the resistance is left as it is. Constraints are ``func.sdc``
with propagated clocks.

.. table:: Routed lane, slow corner, platform rules against 1.12x capacitance

   ==================== ============ ============ ============
   figure               platform     scaled       difference
   ==================== ============ ============ ============
   setup WNS            -128.9 ps    -203.9 ps    -75.0 ps
   setup TNS            -3,425.7 ps  -27,759.6 ps -24,334.0 ps
   setup failures       282          1,041        +759
   hold WNS             +17.9 ps     +15.4 ps     -2.5 ps
   ==================== ============ ============ ============

At the fast corner hold goes from +5.5 to +3.3 ps and setup from +65.7
to +56.8 ps, with no failing endpoint in either run.

The worst endpoints are those of the routed lane's own miss, the head
walker's class register and the match output's FIFO entries, and each
loses 59 to 75 ps::

   u_head_walker.class_s1[2]$_DFFE_PN_/D        -128.9    -203.9     -75.0
   u_match_output.entries[0][54]$_DFFE_PP_/D     -78.3    -149.8     -71.6

On the global route of lane run 7 the same scaling cost 55.7 ps (record
``lane_trial_extraction_1``). On routed wires it costs 75 ps at the worst
endpoint, more than twice the 30 ps margin that the plan keeps for the
update, and the paths that lose most are the long select nets into xp33
gates, which the update's cell bans also hit. The update's repair on the
routed database therefore has to recover about 75 ps on top of the lane's
present miss.
