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
