==========================================================
Save word select from registers, top run 17
==========================================================

Top run 16 missed setup after its route repair by 76.1 ps on 76
endpoints, from the store's ``save_grant[3]`` into bank 0's 288-bit access
register (``build_signoff_1.rst``). The select of the save word multiplexer
was formed in the same cycle from ``save_grant``, ``save_grant_delayed`` and
``save_grant_late`` (the save mask), the lanes' registered save requests
and the bank arbiter's round-robin order, and then fanned out to 576
multiplexer bits. This record gives the three RTL forms that were tried on
top run 17's build, each judged at global route, and the run's figures.

1. Forms tried
==============

All three keep the function cycle for cycle. The arbiters read save
requests registered from the next state of their terms, which hold
exactly ``save_valid_q && !save_kind_q && the flow's bank && !save_masked``.
A check bound into the store by the bench (``tb/rxe_rtl_checks.sv``) holds
each register and copy to its original in every cycle, and
``make check-faults`` breaks each of them and sees the check fire.

.. table:: RTL forms of the save word select

   ======== ======================================= ================= =====================================
   commit   form                                    core scan flops   result
   ======== ======================================= ================= =====================================
   458fcd3  copies of the requests and the last      4,037 to 4,040    placement stopped: chain 48 held
            lane for each 72-bit group                                 1,010 flops, over 1,000 (FLW-0134)
   130edca  the next save lane registered, one       3,998             global route -147.6 ps, lane 3's
            copy for each 144 bits                                     ``restore_request_valid`` through the
                                                                       arbiter into the copies
   2f58fd0  the select formed beside each half       3,990             global route -112.9 ps, see below
            bank from the registered requests and
            the arbiter's last lane or copies of
            both; table copies one for each half
   ======== ======================================= ================= =====================================

The top's four core scan chains hold at most 1,000 flops each and the
chain ports are fixed, so the top can take at most 4,000 core flops. The
third form keeps 10 in hand.

2. Global route of the third form
=================================

The save word path no longer fails: the lane save data into the access
register reads +124.8 ps on the second form and the table copies +82.5 ps.
The worst path now runs from lane 3's ``restore_request_valid`` through
the bank arbiter into the control clock gate::

   u_lane3/restore_request_valid (rxe_lane)      532.61  979.86 v
   place19626/Y (BUFx12f_ASAP7_75t_L)            118.05 1097.91 v
   ...  12 gates of the arbiter's take decision
   gate_enable_buffer20605/Y (BUFx5_ASAP7_75t_L)   42.63 1645.34 ^
   u_context_store.g_bank[0].u_bank.u_control_gate.u_icg/ENA   -112.92 (VIOLATED)

The lane's output arrives 532 ps after its clock pin on the tree-stage
views, and the gate's setup time is 64 ps.

3. Checks run on the change
===========================

On commit 2f58fd0:

* ``signoff run --only lock,design,bench`` on the cluster: 16 of 16 bench
  items, 4,000 bytes per 1,000 cycles.
* ``make check-assertions``: 12 of 12 tests with the new bound check.
* ``check-faults``: each of the three broken copies (the last-lane copy
  loaded from the arbiter's present last lane, the save mask's next state
  without ``save_grant``, and the table lane copy loaded from the mask's
  low bits) fails the bound check.
* ``signoff run --only mutants,coverage`` on the cluster
  (``build/signoff/cl_mut_2f5``): 29 of 30 and 19 of 20 caught, with the
  same survivors as before (19 and 90); lines 99.8%, branches 99.6%.
* Equivalence and gate-level simulation run in the top's whole sign-off
  run, which had not been made on this RTL when this record was written.

A probe of the bench found one weakness. With ``save_grant_delayed`` left
out of the save mask's next state (which equals leaving
``save_grant_late`` out of the mask), every bench test and every bound
check still passes: no test has a lane raise a new save request within
three cycles of its grant.

4. Top run 17 routed, and its route repair
==========================================

The detailed route ended with no marker (19,022 markers after the first
pass). The repair session's own report, on sign-off's parasitics of the
routed database (``build/signoff/rxe_cluster.repair``):

.. table:: Top run 17 repair session (SS setup, FF hold)

   ==================================== ============== ============ ==============
   step                                 setup WNS      setup TNS    hold WNS
   ==================================== ============== ============ ==============
   routed, before the repair            -123.4 ps      -4,823.0 ps  -75.4 ps
   after swaps at a 40 ps margin        -67.6 ps       -1,162.0 ps  -75.4 ps
   after the whole repair (estimate)    -66.2 ps       -797.1 ps    -19.8 ps
   ==================================== ============== ============ ==============

Slew over the limit fell from 365 pins to 89. The repair added 1,050
cells (333 of them delay cells at hold endpoints, in four rounds of 86,
147, 69 and 31) and resized 292.

A timing session on the routed database before the repair, with the same
parasitics, grouped the failing endpoints by their start. Of 116 setup
endpoints, 95 start at lane 3's outputs, chiefly ``restore_request_valid``
and ``restore_request_flow``, which reach the pins 503 ps after the lane's
clock pin and then cross the top's wire to the bank arbiters at the
centre; the worst is the bank control clock gate at -123.4 ps. Of 79 hold
endpoints, 29 are the top's ``scan_in`` ports into the lanes' scan inputs
(-75.4 ps: the lane view asks 161.7 ps of hold at its ``scan_in`` pins at
the fast corner), 28 the dispatcher's beat registers into the lanes
(-26.1 ps) and 11 the restore bus register into the lanes (-28.8 ps).

5. Cause and next step
======================

The save word path is closed by the change. What is left is the restore
request, which the top takes in the cycle in which the lane drives it
(specification, section 4.1), across the top from the east lane. The
restore pipeline has two spare cycles, so registering the restore request
at the top, as the save request already is, costs one of them and takes
the arbiter's inputs from registers. The hold misses at the lanes' scan
inputs need about 75 ps of delay, which one HB1xp67 a round does not give
in four rounds; the leftover step should size its delay cell by the miss.

6. Hold leftover cells sized by the miss
========================================

The same repair session was run again on a copy of the routed database
(``/var/cache`` scratch folder, 4 threads) with the leftover step of commit
3de564d, which picks HB4xp67 above a 40 ps miss, HB2xp67 above 20 ps and
HB1xp67 below, each behind a setup floor, in up to six rounds.

.. table:: Leftover hold step, repair session estimates

   ==================================== ============== ==============
   leftover step                        hold WNS       delay cells
   ==================================== ============== ==============
   HB1xp67 a round, four rounds          -19.8 ps       333
   sized by the miss, five rounds        +10.1 ps       275
   ==================================== ============== ==============

Setup stayed at -66.2 ps. The route of the second set of changes was not
run; the top's repair in this record routes the first.

7. Top run 17 after its route repair
====================================

The changes of the first repair session (section 4) were routed in one
partial attempt: 3,709 nets, 28,491 markers after the first pass, 0 after
the seventh, 1 h 20 min on 6 threads. The final stage and the GDS followed
with the SLVT views read. Sign-off's timing groups
(``signoff run --only parasitics,slack,clocks,electrical``, 8 threads,
``build/signoff/top17_timing``):

.. table:: Top run 17 after its route repair, against top run 16

   ================================ ========================= ==========================
   figure                           top run 16 (top16_post)   top run 17 (top17_timing)
   ================================ ========================= ==========================
   setup WNS, func, SS              -76.1 ps (76 endpoints)   -106.9 ps (55 endpoints)
   output setup, func, SS           pass                      -66.7 ps (9 endpoints)
   setup, shift, SS                 -8.0 ps                   pass
   hold WNS, FF                     -17.1 ps (18 endpoints)   -31.2 ps (13 endpoints)
   signal slew over 320 ps, SS      7 pins                    241 pins
   capacitance                      pass                      6 pins
   clock slew, TT                   79.5 ps (2 pins)          104.8 ps (13 pins)
   port register skew               pass                      99.5 ps (10 registers)
   ================================ ========================= ==========================

The flow's final report reads -108.5 ps (TNS -3,761.2 ps). The worst
setup path is lane 3's ``restore_request_valid`` into bank 0's access
register, as at global route. The slew misses sit at the inputs of the
leftover hold cells (worst 1.06 ns at ``hold_leftover27520/A``):
``insert_buffer`` was given no location, and the cells drive long wires
to the lane pins. The step should place each cell at its pin.

.. image:: save_select_1_top.png
   :width: 500

The picture is the flow's final view of top run 17 after the repair,
reduced in size. DRC, LVS, the whole sign-off run and the own checks were
not run on this database.
