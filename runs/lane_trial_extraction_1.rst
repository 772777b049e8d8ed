=============================================================
Lane trial extraction 1: wire capacitance of the kit update
=============================================================

The kit update raises the wire capacitance per unit length on M1 to M7 by
12%. Its cost was measured with ``make lane-trial-extraction``, which times
the lane's latest database twice in one session per corner, once with the
platform's wire models and once with every M1 to M7 capacitance scaled by
1.12. The constraints are ``func.sdc``, read after the clock tree flag is
set, with propagated clocks. Setup is taken at the slow corner and hold at
the fast corner.

The detailed route of run 9 had not finished, so the trial read
``5_1_grt.odb`` with global routing parasitics::

   trial: 5_1_grt.odb, slow corner, parasitics estimated from global routes
   trial: 5_1_grt.odb, fast corner, parasitics estimated from global routes

This database was written before the delay cells of
``before_detail_route.tcl`` went in, so the hold failures on input paths
described in run 8 are still present in it.

1. Parasitics
=============

The global routing estimate uses the platform's per-layer values. The
scaled run sets them again with the capacitance raised and the resistance
unchanged::

   trial: M2 capacitance 1.84542e-01 scaled to 2.06687e-01
   trial: M3 capacitance 1.53955e-01 scaled to 1.72430e-01
   trial: M4 capacitance 1.89434e-01 scaled to 2.12166e-01
   trial: M5 capacitance 1.71593e-01 scaled to 1.92184e-01
   trial: M6 capacitance 1.76146e-01 scaled to 1.97284e-01

The platform sets the M1 capacitance to 1e-10 pF/um, and signals are
routed on M2 to M6, so in this trial the change acts on M2 to M6 alone. The
script also writes the scaled copy of the extraction rules, in which the
coupling and fringe columns of 2,005 rows of M1 to M7 are multiplied and the
resistance tables are left as they are. That copy is read once a routed
database is present.

2. Setup at the slow corner
===========================

The slow corner loses 55.7 ps of worst slack, and the number of failing
endpoints rises from 13 to 222::

   trial: platform, slow corner
   worst slack max -2.47
   tns max -5.51
   trial: scaled, slow corner
   worst slack max -58.14
   tns max -2748.03

The worst endpoint is the same in both runs::

   u_context_port.save_active[80]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1407.39 1409.86   -2.47 (VIOLATED)
   u_context_port.save_active[80]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1419.61 1477.75  -58.14 (VIOLATED)

Its data path, from the clock pin of ``record_sent_context_q[1]``, grows from
1,057.8 to 1,114.1 ps (5.3%). Most of the increase is on the long nets of
the placement buffers ``place7242``, ``place7237`` and ``place7236`` (fanout
43) and on the xp33 gates behind them. The launch clock is 11.6 ps later and
the capture clock, which passes the save clock gate, 13.0 ps later, so the
clock tree takes back only 12.2 ps of the 67.9 ps of later arrival. The other
nine of the ten worst endpoints of the platform run lose 4 to 8 ps. The
worst endpoints of the scaled run are the ``save_active`` registers of
``u_context_port`` and the ``entries`` registers of ``u_match_output``,
between -50 and -58 ps.

3. Hold at the fast corner
==========================

Hold gains slightly, because the data paths slow down more than the clock
paths::

   trial: platform, fast corner
   worst slack min -28.55
   tns min -273.93
   trial: scaled, fast corner
   worst slack min -27.96
   tns min -261.63

The 14 failing endpoints are the ``beat_data_q`` and ``restore_data_q``
input registers that the hook before detailed route mends. Setup at the
fast corner falls from 88.4 to 81.2 ps.

4. Results
==========

The slack of both runs is given below.

.. table:: Slack with platform and scaled wire capacitance, 5_1_grt.odb

   ==================== ====== ============ ============ ============
   check                corner platform     scaled       difference
   ==================== ====== ============ ============ ============
   setup WNS (ps)       slow   -2.5         -58.1        -55.7
   setup TNS (ps)       slow   -5.5         -2,748.0     -2,742.5
   setup failures       slow   13           222          +209
   hold WNS (ps)        fast   -28.6        -28.0        +0.6
   hold TNS (ps)        fast   -273.9       -261.6       +12.3
   hold failures        fast   14           14           0
   hold WNS (ps)        slow   -33.0        -32.6        +0.3
   setup WNS (ps)       fast   +88.4        +81.2        -7.2
   ==================== ====== ============ ============ ============

The setup budget of the specification keeps 30 ps of flow margin for the
update. The wire change alone costs 55.7 ps on the worst path, 1.9 times the
margin, before the cell bans add about 17 ps for each SLVT flip-flop made
LVT and about 25 ps for each decomposed xp33 gate. The layout holds none of
the margin as slack, because its worst slack is already -2.5 ps. The margin
therefore does not cover the update on the ``save_active`` and
``entries`` paths, and the repair on the routed database must recover
about 58 ps there from wire load alone. Hold is not put at risk by the
change.

5. Not checked
==============

The routed database had not been written when this record was made (the
detailed router of run 9 was in its first repair pass), so no
extraction with OpenRCX and the scaled rules copy was run on the lane. The
routed branch of the script, with two extractions in one session, has only
been seen to read the scaled rules file on the second call, on a database
without detailed wires. The routed figures can differ, because the drawn
wires and their extracted capacitance differ from the global routing
estimate, and because the routed database carries the delay cells of the
hook before detailed route.

The cell bans of the update were not applied, and the typical corner, the
cluster level and ``signoff`` were not run. The reference register of the
port budgets is chosen once, with the platform parasitics, and kept for the
scaled run, so both runs measure the port paths against the same register.
