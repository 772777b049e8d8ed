==========================================================
Restore request registered at the top, top run 18
==========================================================

Top run 17 missed setup after its route repair by 106.9 ps on 55
endpoints, from lane 3's ``restore_request_valid`` through the bank
arbiter into bank 0's access register (``save_select_1.rst``). The top took
the restore request in the cycle in which the lane drove it, while the
save request had been registered beside the arbiters since run 10. This
record gives the RTL change, the constraint and flow changes that went
with it, and top run 18, which was built on them.

1. Cause
========

Sign-off's timing of run 17 after its repair (slow corner, func)::

   u_lane3/core_clk (rxe_lane)                             0.4652 ^
   u_lane3/restore_request_valid (rxe_lane)       0.5154   0.9806 ^
   place19626/Y (BUFx12f_ASAP7_75t_L)             0.1168   1.0973 ^
   _23609_/Y (AND4x1_ASAP7_75t_L)                 0.1281   1.2255 ^
   ...  13 gates of the arbiter's take decision and the row select
   u_context_store.g_bank[0].u_bank.access_row[3]$_DFF_P_/D 1.7177 ^
                                                  -0.1069   slack (VIOLATED)

The lane's view gives 515 ps from its clock pin to the request pin at the
slow corner, and the request then crosses the top to the store, where the
arbiter's round-robin decision, the restore conflict between the banks and
the row select follow in the same cycle.

2. Change
=========

Commit 6cb5ce5. Each bank's arbiter reads a register of restore requests
loaded from the next state of their terms: the lane's valid, the flow's
bank, and no grant about to be set, set or delayed for that lane. The take
still reads context and flow from the lane's port, which holds them until
it has seen the grant. A restore is taken in cycle 2 at the earliest and
loaded in cycle 6, within the 8 cycles of specification section 4.1, whose
table now says so. The change adds 8 flip-flops; the top's four core scan
chains hold 997, 997, 997 and 995 flops in run 18 (``FLW-0135``), within
the 1,000 of each.

Checks on the change, each run on commit 6cb5ce5:

.. table:: Function checks of the change

   ================================== =========================================================
   check                              result
   ================================== =========================================================
   bench (``signoff run --only``)     16 of 16 tests; the mixed short-packet stream runs at
                                      1,925 bytes per 1,000 cycles, against 1,815 before
                                      (specification section 5.2 gives both traces)
   ``make check-assertions``          12 of 12 tests; 3,703 of 4,540 restores granted in
                                      cycle 3 and each loaded in cycle 6, the longest wait
                                      12 cycles
   bound check, seen to fail          the grant term left out of the next-state mask: a
                                      second grant of one request in all 12 tests
   ``make model``                     both Murphi models pass; the store's cycle model
                                      registers the restore request the same way and
                                      checks that the port still holds it at the take
   mutants (``--only mutants``)       29 of 30 and 19 of 20, survivors 19 and 90 as before
   coverage                           lines 99.8%, branches 99.6%
   ``signoff run --early`` on the     passes (netlist of top run 18)
   synthesized netlist
   ================================== =========================================================

The same commit places each hold leftover delay cell of the route repair
on its load's location before detailed placement (``eco_place_at_load`` in
``eco/route_repair/route_repair.tcl``); in run 17 they were left where
``insert_buffer`` put them and gave up to 1.06 ns of slew at their inputs.

Commit d1b1b2d gives the top's core scan ports eight core periods outside
shift mode, as the lane's own constraints give its scan ports. Run 17
missed the func output budget by 66.7 ps from lane 2's ``scan_out[3]`` to
``scan_out[27]``, where the lane's view gives 707 ps from the lane's clock
pin at the slow corner. The scan ports carry shift data only, and the
integration notes (sections 3.3 and 6) ask the chip to sample
``scan_out`` only while shifting. Run 18's synthesis, floorplan and
placement read the constraints before that commit, and its clock tree and
every later stage after it.

3. Top run 18
=============

Run 18 was laid out on the routed lane's views (lane run 19) from the
start, in place of the tree-stage views, on 8 threads to global route and
10 after it.

.. table:: Top run 17 against run 18

   ================================ ================== ==================
   figure                           run 17             run 18
   ================================ ================== ==================
   global route setup WNS           -112.9 ps (43)     -0.1 ps (1)
   global route hold WNS            +5.1 ps            +20.0 ps
   cells at global route            34,286             31,883
   cell area at global route        4,251.7 um2        4,054.9 um2
   global route overflow            0                  0
   ================================ ================== ==================

At global route the worst path left is lane 3's ``packet_done[0]`` into
the write data of bank 1's state SRAM (-0.1 ps); the restore request into
the bank arbiters is gone from the list (``cluster_timing_grt.txt``).

4. Routed, before the repair
============================

Detailed route took 63 minutes on 10 threads and ended with 0 markers
(run 17: about 95 minutes on 6). Sign-off's timing groups on the routed
database before its repair (``build/signoff/top18_pre``)::

   setup/func/SS   -0.07013 ns, u_lane3/packet_done[1] to
                   u_context_store.g_bank[1].u_bank.u_state_sram.g_256x32.u_macro/wd_in[31];
                   7 of 10699 endpoints miss
   hold/func/FF    -0.032228 ns, u_dispatcher.beat_flow[3]$_DFF_P_/QN to
                   u_lane0/beat_flow[3]; 28 of 10697 endpoints miss
   slew/func/SS    173 pins over; worst _31216_/A 0.5002 ns (at most 0.32)
   slew/func/TT    78.403 ps (at most 60),
                   u_context_store.g_bank[1].u_bank.access_data[277]$_DFF_P_/CLK;
                   13 of 4075 pins over

Output setup, capacitance and port skew pass. The setup path is the
dispatcher's answer to the store's save write (protocol section 5.3): lane
3's ``packet_done[1]`` drives 61 fF through one BUFx5 and reaches the
first gate with 480 ps of slew, which the repair's slew step buffers.

The 13 clock pins are the flops of one leaf of bank 1's data clock
(``clknet_leaf_17_u_context_store.g_bank[1].u_bank.data_clock``). Its
buffer stands 14 um east of its flops, and the router took the net north
on M3 to y = 257 um, west on M2 and south again on M3, about 60 um of M2
and M3 with 1.9 to 2.5 kohm from the buffer to each flop in the typical
extraction. Other leaves with their buffers as far from their flops pass.

5. Route repair
===============

The route repair ran on sign-off's parasitics of the routed database
(10 threads). Its own estimates (``5_5_route_repair.log``)::

   eco: before repair                    worst slack max -70.13, min -35.65, 173 slew violators
   eco: after threshold voltage swaps    worst slack max  28.67
   eco: hold leftovers, round 1, 28 delay cells on 28 endpoints
   eco: hold leftovers, round 2, 1 delay cells on 1 endpoints
   eco: after repair, changed nets estimated from placement
                                         worst slack max 6.82, min 10.38, 1 slew violator
   eco: 654 new nets, cells 654 sizes 127 moves 0 pins 2434

The apply step routed 2,727 nets. Its first two attempts stopped on
DRT-1231 at the start of the router's third pass, on scan inputs of
untouched flops (``u_result_merger.fifo[42]``, then
``u_dispatcher.g_queue[0].data_q[83]``); the third, with both nets freed
as well, ended with 0 markers after 53 minutes (2 h 10 min for the three).
The flow's final report then reads -0.82 ps of setup.

Sign-off's timing groups after the repair (``build/signoff/top18_timing``):

.. table:: Top run 18, routed, before and after its route repair

   ================================ ====================== ======================
   check (sign-off)                 before the repair      after the repair
   ================================ ====================== ======================
   setup, func, SS                  -70.1 ps (7)           -0.5 ps (1)
   setup, shift, SS                 -4.3 ps (1)            +18.6 ps
   hold, FF                         -32.2 ps (28)          -2.3 ps (3)
   hold, TT / SS                    -28.1 / -27.1 ps       -0.5 / -0.2 ps (1)
   output setup, func               pass                   pass
   signal slew, SS                  173 pins (0.50 ns)     104 pins (1.065 ns)
   capacitance                      pass                   23 pins (44.0 fF)
   clock pin slew, TT               78.4 ps (13 pins)      79.0 ps (13 pins)
   port skew, SS                    pass                   pass (40.0 ps)
   ================================ ====================== ======================

The last setup endpoint is the dispatcher's ``beat_data[21]`` into lane 0,
and the last hold endpoints are ``match_ready`` into the merger's
``match_valid`` at the fast corner and ``scan_in[44]`` into lane 3. The
slew and capacitance misses are all at the 29 hold leftover cells. The
placement step of commit 6cb5ce5 moved each of them to its load
instance's location, which for a lane is the lane's corner: the cells
stand at y = 2.16 um, 188 um south of the lane's north-edge pins that
they drive (``hold_leftover24890`` drives lane 0's ``beat_data[12]`` at
(28.9, 190.4) um from (20.2, 2.43) um). Commit 468978d places each cell at
its load pin's own shape. The clock pin slew is the leaf of section 4,
which the repair did not touch; the clock leaf step (commit 2b319e7) was
started on this database.

6. Not run
==========

Flat timing (``make check-flat-timing``) on the repaired top with lane
run 19's netlist and parasitics::

   func  slow   FLAT FAIL setup_wns -176.3 ps   (37 endpoints, hold +26.5 ps)
   shift slow   FLAT PASS                        (setup +15.9 ps, hold +26.5 ps)
   func  fast   FLAT PASS                        (hold +0.6 ps)
   shift fast   FLAT PASS                        (hold +6.8 ps)

The func slow miss runs from the dispatcher's ``beat_data[21]`` through
``hold_leftover24896`` (605 ps, driving the wire from the lane's corner to
its pin) into lane 0's input buffer, where the lane's own hold cells then
take 423 ps on the slow edge. The sign-off check of the top alone reads
the same paths through the lane's timing view at -0.5 ps.

The clock leaf step started on the repaired database was killed by the
kernel for memory (22.6 GB) while the kit update's route of the lane
(21.9 GB) and a flat timing session ran beside it, so its move is not
made or timed. Not run on run 18: the whole sign-off run, DRC, LVS, IR
drop, power and the project's scan shift, four-state and target checks.

The picture is the routed top of run 18 as a cell-density map
(``make cluster-picture`` on its final database).

.. image:: restore_register_1_top.png
   :width: 600
