============================================
Regex Match Cluster: Flow Ownership Protocol
============================================

The state of a flow (head state, offset and active set) is owned by exactly
one place at a time: the flow-context store or one lane context. The
dispatcher decides ownership from its residency table, the lanes save and
restore contexts over the ports of the interface datasheet (sections 6 and
7), and the store serves both banks through one arbiter per bank. This sheet
gives the rules that the dispatcher and the store must follow, cycle by
cycle where the order matters. The rules were checked with the two Murphi
models in ``model/murphi`` (section 9).

1. Residency table
==================

The dispatcher keeps two slots for each of the 16 lane contexts. Slot 0
holds the older flow of the context and slot 1 the newer. A flow is
resident while it has a valid slot, and it has at most one valid slot in
the whole table. The fields of one slot are listed below.

.. table:: Residency slot

   ============= ===== ===========================================================
   field         bits  content
   ============= ===== ===========================================================
   valid         1     the slot holds a flow
   flow          9     flow index
   packets       4     packets sent to the context and not yet reported by
                       ``packet_done`` (0 to 8)
   clear_pending 1     a flow clear arrived while the flow was resident
   ============= ===== ===========================================================

The table holds 16 x 2 x 15 = 480 bits in flip-flops. Beside it the
dispatcher keeps a credit count of 4 bits (0 to 8) for each context. When
slot 0 is freed and slot 1 is valid, slot 1 moves into slot 0 in the same
update.

2. Table updates
================

Every lookup in a cycle uses the registered table. All events of one cycle
are merged into a single update at the end of that cycle, so that an event
is never lost to another event of the same cycle. The events are listed
below.

.. table:: Events that change the residency table

   =================== ============================ =============================================
   event               seen by the dispatcher as    update
   =================== ============================ =============================================
   packet appended     first beat sent to a         ``packets`` of the flow's slot + 1
                       resident flow's context
   packet placed       first beat of a flow that    new slot (0 if the context is empty, else 1),
                       is not resident              ``packets`` = 1, ``clear_pending`` = 0
   packet done         ``packet_done`` pulse of     ``packets`` - 1 on the oldest slot of that
                       the context                  context whose count is not zero
   save write          store access cycle of a      if the merged ``packets`` is 0, the slot is
                       save (section 5)             freed, otherwise it stays
   flow clear          ``FLOW_CLEAR`` write         resident: ``clear_pending`` = 1; not
                       reaching the core            resident: the store clears the flow
   core reset          synchronized reset           every slot invalid, every credit 8
   =================== ============================ =============================================

The merged count is the registered count plus an append of this cycle minus
a ``packet_done`` of this cycle. A save write that finds a merged count
above zero belongs to a save that the context started before it received
another packet of the flow. The context then restores the flow again, and
the slot is freed by a later save.

A ``packet_done`` pulse that finds no slot with a nonzero count, and a save
write whose flow has no slot in the saving context, are protocol errors.
The dispatcher carries an assertion for each.

3. Packet placement
===================

At the first beat of a packet the dispatcher looks up the flow and acts as
follows.

* If the flow is resident, is in the newest valid slot of its context, has
  ``clear_pending`` low and the context has a credit, the packet is
  appended to that context.
* If the flow is resident in any other way, the packet waits. The stream is
  held until the slot is freed or the condition above holds.
* If the flow is not resident, the packet goes to the context chosen in
  the cycle before, provided that this context still has a credit and an
  empty slot 1. Otherwise the packet waits.
* No packet is placed in a cycle in which a flow clear is applied. The
  clear is therefore always ordered before the packet.

The context for a new flow is chosen one cycle ahead from the registered
table and credits of that cycle. The candidates are the contexts that have
a credit and an empty slot 1, and the choice is the candidate with the most
credits. Ties go to the lowest index ``4*context + lane``, so that
consecutive new flows spread over the lanes. A context in which a packet is
placed or appended in the choosing cycle is left out of the choice. With no candidate
no context is chosen and the next first beat of a new flow waits.

The check at use fails only when the chosen context spends its last credit
in the choosing cycle, on an append or on a later beat of the current
packet. The packet then waits one cycle, and the next choice cannot name
that context. The choice affects only the rate, because the ownership rules
hold for any context that has a credit and an empty slot 1.

A flow that is waiting for its own save never blocks the save, because a
context saves without help from the stream. Every wait therefore ends once
the lanes drain.

4. Lane context rules
=====================

The lane follows the rules of the interface datasheet, section 6. The
dispatcher and the store depend on the following points, which the lane
must meet exactly.

* A context holds at most two flows: one live, and one staged or being
  saved. Its one staging register holds either the staged restore or the
  flow just left, until that flow's save moves to the lane's single save
  register.
* A context has at most one restore outstanding. The staged restore is
  requested only after the live context is loaded, because
  ``restore_context`` alone steers the returning word. A second new flow
  that reaches the context before the first one's restore is requested
  (the lane's request port can be held by another context) waits behind
  it, and the lane asserts that no third one arrives.
* ``packet_done`` pulses in the cycle after the last byte is scanned and
  before the save that follows it is requested.
* A save is requested only when no record of the saved flow from that
  context is unsent on ``match_*``, by the ``record_sent`` count.
* A context that holds a save of flow F requests F's restore only after it
  has seen ``save_grant`` for that save.

5. Store
========

5.1 Bank pipeline
-----------------

Each bank (flow bit 0) makes one macro access per cycle. Saves and
restores pass through the same two-stage pipeline, so the order in which
a bank takes requests is the order of its accesses. A save or a restore is
taken at the earliest in the cycle after its valid rises, because its
request is registered at the store first (section 5.2). The stages are given below
for a word taken in cycle t.

.. table:: Bank pipeline

   ===== ============================================================================
   cycle action
   ===== ============================================================================
   t     the arbiter takes the word into the bank's access register and sets the
         grant register (``save_grant`` or ``restore_request_grant``)
   t+1   grant pulse at the lane; the macro is written (save) or read (restore);
         for a save the dispatcher updates the table (section 2)
   t+2   the lane registers the grant and drops or replaces its word; read data
         is registered from the macro
   t+3   restore word on the restore bus with ``restore_valid`` of the lane
   t+4   context loaded in the lane
   ===== ============================================================================

A restore thus takes 5 cycles from the take, and 6 from the rise of
``restore_request_valid``, to the loaded context without contention,
within the 8 cycles of the interface datasheet.

5.2 Arbiter
-----------

The arbiter of each bank serves the four lanes in round-robin order, saves
and restores alike. The lane after the last one served goes first, and
within one lane the save port goes before the restore port. A port taken in
cycle t is not considered in cycles t+1 and t+2, because the old word is
still on the port in t+1, the cycle of the grant pulse, and the valid
falls only in t+2.

The save request (valid, kind, context and flow) reaches the arbiters
through a register beside the store, which shows the old word one cycle
later than the port. A save port taken in cycle t is therefore not
considered in cycles t+1 to t+3. The save word is not registered and is
read from the port in cycle t, which is safe because the lane holds it
until it has seen ``save_grant``.

The restore request reaches the arbiters through a register of its own in
each bank, loaded from the next state of the request: the lane's valid, the
flow's bank, and no grant about to be set, set or delayed for that lane. A
restore port taken in cycle t is thus not considered in cycles t+1 to t+3.
The context and flow are read from the port in cycle t, which is safe
because the lane holds them until it has seen ``restore_request_grant``.

The restore bus is shared by both banks, so one restore is taken per
cycle over the two banks. When both banks could take a restore, the bank
that was refused at the last such conflict goes first. A bank refused a
restore may still take a save in that cycle.

5.3 Save write
--------------

The save word is written with ``valid`` set. It is written with ``valid``
clear when the merged count of the slot is zero and either
``clear_pending`` is set or a flow clear of the same flow arrives in the
same cycle. The store tells the dispatcher of the write in the access cycle
(lane, context and flow), and the dispatcher answers in that cycle whether
the word is written cleared. The answer is a short path from the table
into the data input of the 256x32 macro, and it must be timed as such.

5.4 Flow clear of a stored flow
-------------------------------

When a flow clear names a flow that is not resident, the arbiter of the
flow's bank takes no request in that cycle and the store writes the flow's
``valid`` bit to zero in the next cycle. A restore of that flow is always
taken after the clear, so it reads the cleared word.

6. Flow clear and clear-all
===========================

The cases below follow from sections 2 to 5. In each, the bytes given to a
lane before the clear are scanned with the old state and every packet
placed after it starts afresh.

.. table:: Flow clear against the state of the flow

   ================================== ==================================================
   state of the flow at the clear     outcome
   ================================== ==================================================
   stored                             valid cleared in the next cycle
   resident, packets queued           ``clear_pending`` set; later packets of the flow
                                      wait; the save that frees the slot is written
                                      cleared
   resident, save taken and not yet   as above; the write of that cycle is cleared if
   written                            it frees the slot
   resident, save started and a       that save is written normally, the flow is
   packet appended before the clear   restored again, and the save after the appended
                                      packet is written cleared
   first beat in the same cycle       the packet waits one cycle and then starts
                                      afresh
   ================================== ==================================================

Two clears of one flow set the same bit and act as one.
``COMMAND.clear_all`` is accepted only while ``STATUS.drained`` is set. The
table is then empty, and the valid sweep needs no interaction with the
dispatcher.

7. Resets
=========

A core reset clears every slot, sets every credit to 8 and drops the
contents of the bank pipelines, the restore bus and the grant registers.
The store's valid bits are then swept (256 cycles). A save that was taken
but not written is lost, which is correct because every flow reads as new
after the sweep. An APB reset alone changes no part of the protocol. A
``FLOW_CLEAR`` transfer whose request has already crossed to ``core_clk``
acts as a normal clear.

8. Results of the models
========================

Each counterexample below was found by the model named, with the rule
changed as given in the first column. The protocol above holds the rule in
the last column.

.. table:: Counterexamples and decisions

   ==== ======================================= ================ ==========================================
   id   rule tried                              model, failure   rule adopted
   ==== ======================================= ================ ==========================================
   M1   slot freed when ``packets`` reaches 0   message, flow    slot freed only by the save write
                                                held but not
                                                resident
   M2   slot freed by every save write          message, flow    slot kept when the merged count is not
                                                held but not     zero
                                                resident
   M3   restore of F while F's save is          message, two     restore only after ``save_grant`` of
        outstanding in the same context         copies of F      that save
   M4   packet appended to a flow with a        message, old     ``clear_pending`` blocks appends
        pending clear                           state after
                                                clear
   M5   pending clear applied at the next       message, packet  clear applied only by the save that
        save of the flow                        sent before the  frees the slot
                                                clear scanned
                                                fresh
   M6   save before the flow's records are      message, records save waits for ``record_sent``
        sent                                    of one flow in
                                                two contexts
   M7   new flow placed in a context with two   message, slot    at most two flows per context, as the
        flows                                   overwritten      lane has one save and one staging
                                                                 register
   C1   port masked only in t+1                 cycle, word      port masked in t+1 and t+2, the registered
                                                taken twice      save request in t+1 to t+3
   C2   slot freed from the registered count    cycle, packet    one merged update per cycle
        of the save-write cycle                 done with no
                                                packet queued
   C3   clear of the save-write cycle not seen  cycle, old state same-cycle clear joins the save write
        by that write                           after clear
   C4   packet placed in the cycle of a clear   cycle, old state no placement in a clear cycle
        of its flow                             after clear
   C5   one restore per bank per cycle          cycle, restore   one restore per cycle over both banks
                                                word lost, lane
                                                never loads
   ==== ======================================= ================ ==========================================

The context choice of section 3 is a decision and no counterexample. The
message model allows any candidate, so the result holds for every choice
rule and tie order.

8.1 Testbench scenarios
-----------------------

Each counterexample maps to a scenario that the cluster testbench must
drive, with per-flow checks of offsets and record order in every one. The
scenarios are listed below.

.. table:: Testbench scenarios

   ==== ============================ ==================================================================
   id   scenario                     stimulus
   ==== ============================ ==================================================================
   M1   ``reuse_while_saving``       one packet of F, ``match_ready`` low so the save waits, then more
                                     packets of F; F must not go to another context
   M2   ``append_during_save``       F runs out of data and starts its save, and a packet of F arrives
                                     in each cycle of a window around the save request
   M3   ``restore_after_grant``      as M2; the restore request of F must follow ``save_grant``
   M4   ``clear_then_packet``        F resident with packets queued, ``FLOW_CLEAR`` F, then a packet
                                     of F; it must start at offset 0
   M5   ``clear_after_append``       as M2, then ``FLOW_CLEAR`` F before the save write; the appended
                                     packet continues the old offsets and the next starts at 0
   M6   ``backpressure_flow_hop``    ``match_ready`` low, F alternating between two lanes with matches
                                     in every packet
   M7   ``third_flow_held``          every context holding a flow being saved and a queued flow, then
                                     a new flow; it must wait
   C1   ``grant_port_spacing``       one lane with 16-byte packets of alternating flows, so its save
                                     and restore requests follow each other; every store access once
   C2   ``append_on_save_write``     first beat of F swept over the cycles around F's save write
   C3   ``clear_on_save_write``      ``FLOW_CLEAR`` F swept over the cycles around F's save write
   C4   ``clear_with_first_beat``    ``FLOW_CLEAR`` of a stored flow F and the first beat of F in one
                                     core cycle
   C5   ``restore_both_banks``       an even and an odd flow new to two lanes in one cycle, repeated
   ==== ============================ ==================================================================

9. Models
=========

``model/murphi/run.sh`` compiles both models with rumur and runs them. It
fails on any error or on a run longer than 5 minutes. Both check one owner
per flow, the data of every restore (a small version per flow, or fresh
after a clear), the order of records (no flow with unsent records in two
contexts) and progress (a liveness property that the stream head is placed
and every context empties). The message model also fails on a state from
which no rule can fire before the stimulus ends, and the cycle model on a
save taken after its word has left the lane's port. The sizes and results
are given below for a run with four checker threads (``MURPHI_THREADS=4``)
on a shared 15-thread host. A clear in the stimulus is either a flow clear
or a clear-all.

.. table:: Model sizes and results

   ================== ========================================== ========== ======
   model              size                                       states     time
   ================== ========================================== ========== ======
   flow_ownership.m   2 lanes x 2 contexts, 3 flows, 1 bank,     1,521,364  145 s
                      2 credits, 4 packets, 2 clears, 1 reset
   store_pipeline.m   2 lanes x 1 context, 3 flows, 2 banks,     2,094,510  155 s
                      2 credits, 4 packets, 1 clear, 1 reset
   ================== ========================================== ========== ======

The stimulus is bounded so that each model finishes within 5 minutes. Each
packet is one beat. The models leave out the following:

* Both: packets of more than one beat, table access over the buses, the
  256-cycle sweep (done in one step), the APB bridge, more than four
  packets, and more than one reset per run. The message model allows two
  clears and the cycle model one.
* Message model: the delay between a request and the store's service of
  it, because the requested flow cannot change meanwhile, and the timing
  of every event.
* Cycle model: more than one context per lane, the four-cycle turn of the
  contexts (a context may scan in every cycle), the choice whether a byte
  matches (every packet gives one record), and the macro output register
  (the restore word reaches the lane in t+2, one cycle early). The
  merger serves the lowest lane first.
