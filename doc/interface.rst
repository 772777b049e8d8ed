=========================================
Regex Match Cluster: Interface Datasheet
=========================================

The regex match cluster ``rxe_cluster`` scans reassembled packet data of up
to 512 flows for regular expressions. Four match lanes (``rxe_lane``) each
scan one byte per cycle on ``core_clk``. This sheet gives every port, bus,
register and table format, and the outcome wherever two requests can meet
on one address or resource. It is the reference for the testbench and the
reference model in ``model/``.

1. Clocks and resets
====================

The cluster has two clocks, asynchronous to each other.

.. table:: Clocks

   ========== ========= =========================================
   clock      frequency domain
   ========== ========= =========================================
   core_clk   850 MHz   lanes, dispatcher, store, merger, registers
   apb_clk    100 MHz   APB slave and its half of the bridge
   ========== ========= =========================================

In scan shift both clocks run at 100 MHz, ``core_clk`` from its own pin.

Each domain has an active-low reset pin. The reset is asserted
asynchronously and released through a two-stage synchronizer in its own
domain, at the second rising clock edge that finds the pin high. All other
flip-flops take the synchronized reset synchronously. In test mode
(``test_mode`` high) the synchronizers are bypassed and the pin drives the
reset directly.

1.1 Core reset alone
--------------------

While ``core_rst_n`` is low, and until the valid sweep of the flow-context
store ends (257 cycles of ``core_clk`` after release):

* ``in_ready`` is low and ``match_valid`` is low.
* All lane contexts, beats in flight and match records in flight are
  dropped. Flow state held in lanes is lost.
* Every flow reads as new after the sweep (head state 0, offset 0, empty
  active set).
* The table contents (header, list, reach and seed SRAMs, classifier and
  masks) are kept only where the memory itself was not written. Masks and
  classifier flops are cleared to zero by the reset, so tables must be
  loaded again after a core reset.
* An APB transfer that arrives, or is in progress, during the reset or the
  sweep completes at once with ``apb_pslverr`` high, and has no effect. A
  transfer whose answer had already crossed to ``apb_clk`` before the
  reset was seen there completes normally, because the two clocks are
  asynchronous. A ``clear_all`` write is answered normally although it
  starts the sweep.

The core half of the register bridge takes the core reset at the same edge
as the register block, so no request or acknowledge of a cut transfer is
left after that edge.

After the sweep the dispatcher discards beats until the next beat with
``in_sop`` high, because the upstream block was not reset and may resume in
mid-packet. The control register is cleared by the reset, so software must
set ``CONTROL.enable`` before ``in_ready`` rises.

1.2 APB reset alone
-------------------

While ``apb_rst_n`` is low, ``apb_pready`` is low. Traffic on ``in_*`` and
``match_*`` continues. A transfer that was in progress is abandoned: if its
request had already crossed to ``core_clk`` it takes effect there, otherwise
it does not, and in either case no response is given for it. The core
half of the bridge is reset too (the APB reset reaches it through a
synchronizer), so no stale acknowledge can complete the next transfer. The
first transfer after the release is served normally.

2. Ports of the cluster
=======================

All ports are on the north edge. Inputs are sampled and outputs launched on
the rising edge of the named clock.

.. table:: Ports of rxe_cluster

   =============== ===== ======= ========== ==========================================
   port            dir   width   clock      function
   =============== ===== ======= ========== ==========================================
   core_clk        in    1       --         core clock
   core_rst_n      in    1       async      core reset, active low
   apb_clk         in    1       --         APB clock
   apb_rst_n       in    1       async      APB reset, active low
   in_valid        in    1       core_clk   beat valid
   in_ready        out   1       core_clk   beat accepted when valid and ready are high
   in_data         in    128     core_clk   beat data, byte 0 in bits [7:0] is first
   in_keep         in    16      core_clk   byte enables, contiguous from bit 0
   in_flow         in    9       core_clk   flow index, valid with in_sop
   in_sop          in    1       core_clk   first beat of a packet
   in_eop          in    1       core_clk   last beat of a packet
   match_valid     out   1       core_clk   record valid
   match_ready     in    1       core_clk   record taken when valid and ready are high
   match_data      out   64      core_clk   match record (section 4)
   apb_psel        in    1       apb_clk    APB select
   apb_penable     in    1       apb_clk    APB enable
   apb_pwrite      in    1       apb_clk    APB write
   apb_paddr       in    12      apb_clk    byte address, bits [1:0] ignored
   apb_pwdata      in    32      apb_clk    write data
   apb_prdata      out   32      apb_clk    read data
   apb_pready      out   1       apb_clk    transfer done
   apb_pslverr     out   1       apb_clk    transfer failed
   scan_en         in    1       --         scan shift enable
   test_mode       in    1       --         test mode, bypasses reset synchronizers
   scan_in         in    53      --         chain inputs (section 8)
   scan_out        out   53      --         chain outputs
   =============== ===== ======= ========== ==========================================

2.1 Packet stream
-----------------

The stream is an ordinary valid/ready interface. A packet is one or more
beats, the first with ``in_sop`` and the last with ``in_eop`` (both on a
one-beat packet). ``in_keep`` is ``16'hFFFF`` on every beat but the last,
whose enables are contiguous from bit 0 and not zero. ``in_flow`` is read
only on the first beat. The stream carries one packet at a time, and beats
of one flow are scanned in stream order.

A beat with ``in_sop`` low that arrives outside a packet is discarded and
counted in ``DROP_COUNT``. A beat with ``in_sop`` high inside a packet ends
the open packet at its last accepted byte and starts a new one.
Once ``in_valid`` is high, it stays high with the beat unchanged until the
beat is taken. ``in_ready`` may rise and fall at any time.

2.2 Match stream
----------------

Records are offered on ``match_*`` as a valid/ready interface. Once
``match_valid`` is high, it stays high with ``match_data`` unchanged until
taken. ``match_ready`` may be low for any length of time; the lanes then
freeze (section 5.5) and ``in_ready`` falls once the buffers fill. No
record is ever dropped.

Records of one flow leave in stream order: by offset, and within one byte
the head record before tail records, tail records lowest position first.
Records of different flows from different lanes are merged in round-robin
order of lanes: when several lanes have a record waiting, the next one is
taken from the first of them after the lane taken last. The merger takes
records from the lanes in this order into a buffer of five, and sends them
on ``match_*`` in the order taken. The order of records of different flows
is otherwise free.

3. Registers
============

The register block is on ``core_clk`` and is reached from APB through a
request/acknowledge bridge. A transfer takes 6 ``apb_clk`` cycles, and so
does one that the register block answers with ``apb_pslverr`` (an unmapped
address, or a command while not drained). Only a transfer refused during a
core reset or sweep takes 3. In functional mode, a transfer whose setup
phase falls in the first ``apb_clk`` cycle after an APB reset takes one
cycle more. Every
register is 32 bits wide. Reads of write-only registers, and of reserved
bits, return zero. Writes to read-only registers are ignored without an
error. An address that is not in the table below completes with
``apb_pslverr`` and has no effect.

.. table:: Register map

   ======= =============== ====== =====================================================
   offset  name            access function
   ======= =============== ====== =====================================================
   0x000   CONTROL         rw     [0] enable: accept packets on in_*
   0x004   STATUS          ro     [0] running, [1] drained
   0x008   COMMAND         wo     [0] clear_all
   0x00C   FLOW_CLEAR      wo     [8:0] flow to clear
   0x010   PACKET_COUNT    ro     packets accepted on in_*, wraps at 2^32
   0x014   BYTE_COUNT      ro     bytes of beats accepted and not discarded, wraps at 2^32
   0x018   RECORD_COUNT    ro     records sent on match_*, wraps at 2^32
   0x01C   DROP_COUNT      ro     beats discarded outside a packet, wraps at 2^32
   0x020   TABLE_DATA0     rw     table word bits [31:0]
   ...     ...             rw     ...
   0x03C   TABLE_DATA7     rw     table word bits [255:224]
   0x040   TABLE_ADDR      rw     [8:0] index, [11:9] target, [15:12] lane mask
   0x044   TABLE_WRITE     wo     any write: write TABLE_DATA to target and index
   0x048   TABLE_READ      wo     any write: read target and index into TABLE_DATA
   0x04C   TABLE_DATA8     rw     context word bits [287:256]
   0x050   FLOW_WRITE      wo     any write: write the context word to flow TABLE_ADDR.index
   0x054   FLOW_READ       wo     any write: read flow TABLE_ADDR.index into the context word
   ======= =============== ====== =====================================================

CONTROL, the four counters, TABLE_DATA0 to 8 and TABLE_ADDR are cleared by
a core reset. The STATUS bits are defined as follows.

.. table:: STATUS bits

   ===== ========== ============================================================
   bit   name       set when
   ===== ========== ============================================================
   0     running    CONTROL.enable is set and no sweep is in progress
   1     drained    enable is clear, no beat is held anywhere, every lane
                    context is empty and saved, and no record is in flight
   ===== ========== ============================================================

The valid sweep and a table access in progress are not shown, because
every transfer during a sweep is refused and a table access ends long
before the next transfer can read STATUS.

Clearing ``CONTROL.enable`` stops acceptance at the next packet boundary:
a packet that has started is accepted to its end. The cluster then drains.

``COMMAND.clear_all``, ``TABLE_WRITE``, ``TABLE_READ``, ``FLOW_WRITE`` and
``FLOW_READ`` are accepted only while ``STATUS.drained`` is set and no
table access is in progress; otherwise the transfer completes with
``apb_pslverr`` and has no effect. ``clear_all`` starts the valid sweep. A
COMMAND write with bit 0 clear does nothing, and is accepted without
``apb_pslverr`` whether or not the cluster is drained. While a table access
is in progress, writes to TABLE_DATA0 to 8 and TABLE_ADDR complete with
``apb_pslverr`` and have no effect, so the request fields stay stable until
the access ends. ``TABLE_WRITE`` broadcasts to every lane set in the lane
mask. ``TABLE_READ`` reads from the lowest lane in the mask (lane 0 if the
mask is zero) and overwrites TABLE_DATA0 to 7 with the entry,
zero-extended.

``FLOW_WRITE`` and ``FLOW_READ`` move one flow's stored context between the
store and the context word, which is TABLE_DATA0 to 8 taken as bits [287:0]
in the format of section 7.3. They serve migration of flow state and test.
The store keeps all 288 bits that FLOW_WRITE writes. A flow written with
``valid`` clear starts afresh. A stored word whose ``valid`` bit is clear
reads as all zeros, on ``FLOW_READ`` and on a restore alike.

``FLOW_CLEAR`` is accepted at any time outside reset and sweep. It makes
the named flow start afresh at its next packet (head state 0, offset 0,
empty active set). If the flow is in the store, its valid bit is cleared at
once. If it is held in a lane context, the clear is applied to the stored
copy by the save that leaves no packet of the flow queued in that context
(the protocol datasheet gives the exact rule), so the bytes already
given to the lane are scanned with the old state and every later packet
starts afresh. The clear is ordered against packets as the dispatcher
places them. A packet of the flow that ``in_*`` accepted before the clear,
and that still waits in the dispatcher's queue of 4 beats, also starts
afresh. Two clears of one flow act as one.

4. Match record
===============

The record on ``match_data`` has the fields below.

.. table:: Match record

   ======== ======= =========================================================
   bits     field   content
   ======== ======= =========================================================
   [8:0]    flow    flow index
   [9]      kind    0 head (DFA) match, 1 tail (NFA) match
   [18:10]  rule    head: the state entered; tail: the position, bit 18 zero
   [40:19]  offset  offset of the matching byte in its flow, modulo 2^22
   [42:41]  lane    lane that scanned the byte
   [44:43]  context lane context that scanned the byte
   [63:45]  --      zero
   ======== ======= =========================================================

The offset counts every byte of the flow since its last clear, from 0.

5. Match function
=================

5.1 Tables
----------

Each lane holds its own copy of the tables. Every lane is normally loaded
with the same tables by broadcast, but each may differ.

.. table:: Table targets (TABLE_ADDR.target)

   ====== ============ ======= ================ ==============================
   target table        entries index            entry
   ====== ============ ======= ================ ==============================
   0      header       512     state            64 bits, below
   1      list         512     list row         four 16-bit entries
   2      reach        32      class            256-bit position mask
   3      seed         64      split index      256-bit position mask
   4      first        1       ignored          256-bit position mask
   5      loop         1       ignored          256-bit position mask
   6      accept       1       ignored          256-bit position mask
   7      classifier   8       byte group       32 classes of 5 bits
   ====== ============ ======= ================ ==============================

The header of a state has these fields.

.. table:: Header word

   ======== ============ =================================================
   bits     field        content
   ======== ============ =================================================
   [31:0]   bitmap       bit k set: class k has an entry in the list
   [42:32]  base         list entry of the lowest class present
   [51:43]  default      next state for a class not in the bitmap
   [52]     default_acc  the default state is accepting
   [53]     split        the state seeds the tail
   [59:54]  split_index  seed mask used when split is set
   [63:60]  --           zero
   ======== ============ =================================================

Classifier entry ``g`` holds the classes of byte values ``32*g`` to
``32*g+31``, the class of byte value ``32*g+m`` in bits ``[5*m+4:5*m]``.

List entry ``i`` (0 to 2,047) is bits ``[16*j+15:16*j]`` of list row
``i/4``, with ``j = i mod 4``. Its bits [8:0] give the next state and bit
[9] says that this next state is accepting. Bits [15:10] are zero.

The next state from state ``s`` on class ``c`` is the list entry
``(base + popcount(bitmap & ((1 << c) - 1))) mod 2048`` when ``bitmap[c]``
is set, and ``default`` otherwise. The layout follows *Packet
Classification Through Regular Expression Matching on NetFPGA*, section
5.1 (a presence bitmap and a packed pointer list indexed by popcount). An
accepting flag is stored with each pointer so that a head match is known in
the cycle the state is entered.

5.2 Scan of one byte
--------------------

Each flow has a head state ``h`` (9 bits), an offset (22 bits) and an
active set ``a`` of 256 positions. A new or cleared flow has ``h = 0``,
offset 0 and ``a = 0``. For a byte ``b`` of class ``c = classifier[b]``:

1. The seed ``s`` is ``seed[split_index(h)]`` if ``split(h)`` is set in the
   header of ``h``, else zero.
2. ``a' = ((a << 1) & ~first | a & loop | s) & reach[c]``, where ``a << 1``
   moves position p to p+1 and position 0 receives zero.
3. ``h'`` is the next state of ``h`` on ``c``, with its accepting flag
   ``acc'`` from the list entry or ``default_acc``.
4. If ``acc'`` is set, a head record is sent with rule ``h'``.
5. A tail record is sent for each set bit p of ``a' & accept``, with rule p.
6. ``h = h'``, ``a = a'``, and the offset advances by one, modulo 2^22.

A split state therefore seeds the tail at that flow's next byte. A lane
built with ``NFA_POSITIONS`` below 256 holds only positions below that
number; mask bits above it are ignored and read back as zero.

5.3 Lane contexts
-----------------

Each lane has four contexts, served in turn, so each context steps one
byte every four cycles and the lane one byte every cycle. A context has an
input buffer of eight beats and holds its current packet and the next. A
context's flow is either resident (its head state, offset and active set
are in the lane) or stored (in the flow-context store).

5.4 Throughput
--------------

Under the rated condition the cluster scans 4 bytes per cycle of
``core_clk``: packets of 16 to 64 bytes, no flow recurring within 2,560
bytes of stream, and no lane receiving more than one match record per 16
bytes scanned. Outside it the rate is lower and every byte is still
scanned correctly. The reassembly buffer should send packets of at most 64
bytes interleaved across flows. A stream of 1,500-byte packets runs at
about 0.3 bytes per cycle, because a packet that exceeds its context's free
space holds the stream until that context drains.

5.5 Lane freeze
---------------

A lane whose match output cannot take the records of the bytes in flight
freezes whole: its loop, tail engine, buffers and SRAM read ports hold
their state until room is made. The freeze is not visible at the ports
except as a lower rate and, when buffers fill, ``in_ready`` low.

6. Flow ownership
=================

A flow is owned by exactly one place at a time: the store or one lane
context. The rules below are between the dispatcher, the lanes and the
store, and the ports of section 7 carry them.

* At a packet's first beat the dispatcher looks the flow up in its
  residency table. A flow owned by a context is appended to that context
  if its last queued packet is the same flow, no flow clear of it is
  pending and the context has a free beat. Otherwise the packet waits
  until the flow's save has been written to the store. A flow clear and
  the first beat of its flow in one cycle are ordered with the clear
  first.
* A stored flow goes to the context, with a free beat and at most one
  other flow queued or not yet saved, that will empty first. That is the
  context with the most free beats, and the lowest context index
  (4 x context + lane) among equals. Its restore is requested at once and
  staged in the lane, so that the context switches at the packet boundary
  without losing a turn.
* A context saves its flow when it switches to another flow or runs out of
  data at a packet end. The save is issued only after every record of that
  flow from that context has been sent on ``match_*``, so records of one
  flow leave in stream order.
* A context that has started a save of flow F requests F's restore again
  if a packet of F arrives for it later. That restore is issued only after
  the save has been written.
* A context has at most one restore outstanding.
* Restore latency, from the lane's request to the loaded context, is at
  most 8 cycles when no other request holds the bank. One restore is
  taken per cycle over both banks, because the restore bus is shared.

The store keeps flows in two banks by flow bit 0, each served once per
cycle by a round-robin arbiter over the four lanes. A save and a restore of
one flow are never outstanding together, because of the rules above.
Requests of different flows to one bank are served in round-robin order,
saves and restores alike.

7. Lane ports
=============

``rxe_lane`` is hardened and placed four times. Every input is registered
inside the lane, and every output comes from a register. All ports are on
``core_clk`` except the scan and test ports. ``core_rst_n`` is registered,
so the lane resets one cycle after the pin. Its outputs are valid, and a
beat may be sent, from the second cycle after ``core_rst_n`` rises.

.. table:: Ports of rxe_lane

   ========================= ===== ======= ================================================
   port                      dir   width   function
   ========================= ===== ======= ================================================
   core_clk                  in    1       core clock
   core_rst_n                in    1       synchronous reset from the cluster, active low
   scan_en                   in    1       scan shift enable
   test_mode                 in    1       test mode
   scan_in                   in    12      chain inputs
   scan_out                  out   12      chain outputs
   beat_valid                in    1       beat for this lane
   beat_context              in    2       context of the beat
   beat_flow                 in    9       flow, valid with beat_sop
   beat_sop                  in    1       first beat of a packet
   beat_eop                  in    1       last beat of a packet
   beat_keep                 in    16      byte enables
   beat_data                 in    128     beat data
   beat_credit               out   4       one-cycle pulse per context: a beat slot freed
   packet_done               out   4       one-cycle pulse per context: a packet's last byte scanned
   restore_request_valid     out   1       restore request pending
   restore_request_context   out   2       context to load
   restore_request_flow      out   9       flow to restore
   restore_request_grant     in    1       one-cycle pulse: request taken
   restore_valid             in    1       restore bus word for this lane
   restore_kind              in    2       0 context load, 1 table write, 2 table read
   restore_context           in    2       context to load
   restore_target            in    3       table target
   restore_index             in    9       table index
   restore_data              in    288     context or table word
   save_valid                out   1       save bus word pending
   save_kind                 out   1       0 context save, 1 table read-back
   save_context              out   2       context saved
   save_flow                 out   9       flow saved
   save_data                 out   288     context or table word
   save_grant                in    1       one-cycle pulse: save taken
   record_valid              out   1       record pending
   record_data               out   43      record bits [40:0], context in [42:41]
   record_take               in    1       one-cycle pulse: record taken
   record_sent               in    1       one-cycle pulse: a record of this lane left on match_*
   record_sent_context       in    2       context of that record
   ========================= ===== ======= ================================================

7.1 Beats and credits
---------------------

The dispatcher sends a beat to a lane context only when it holds a credit
for it. Each context starts with 8 credits after reset. The lane returns a
credit on ``beat_credit`` when the last byte of a beat has been scanned.
Both pulses are given when the last byte of the beat or packet is fetched
for its step, about three cycles before the step ends. ``packet_done``
always comes before the save that it may cause is requested. A beat with
``beat_sop`` inside an open packet of the same context ends that packet at
its last byte, and ``packet_done`` for it pulses when the new packet's first
byte is fetched. ``beat_keep`` is never zero.

7.2 Requests with grants
------------------------

``restore_request_*``, ``save_*`` and ``record_*`` are held stable from a
register while their valid is high. The cluster takes the word and pulses
the grant (``restore_request_grant``, ``save_grant``, ``record_take``) one
cycle later. The grant inputs are the one exception to registered inputs:
each clears its valid flop through one gate, so that the valid is low in
the cycle after the pulse. A word taken in cycle t is therefore still on
the port in cycle t+1, and its valid is low in t+2. The cluster ignores
the port in both cycles. The lane raises its next save at the earliest in
t+4, because its save register is freed by its registered copy of the
grant. A lane offers at most one record every three cycles. The cluster
holds at most five records taken from the lanes and not yet sent. A lane
counts up to 63 records per context, those in its own buffer of four
included, so at most 59 may be taken and not yet sent.

The cluster registers ``save_valid``, ``save_kind``, ``save_context`` and
``save_flow`` beside its arbiters, so a save is taken at the earliest in the
cycle after ``save_valid`` rises. ``save_data`` is not registered and is
read from the port in the cycle of the take, which the lane allows because
it holds the word until it has seen ``save_grant``. The registered copy of
a save taken in cycle t is ignored in cycles t+1 to t+3.

The cluster registers ``restore_request_valid``, with the flow's bank and
the grant terms, beside its arbiters in the same way, so a restore is
taken at the earliest in the cycle after ``restore_request_valid`` rises.
``restore_request_context`` and ``restore_request_flow`` are read from the
port in the cycle of the take.

7.3 Context words
-----------------

A context word on ``restore_data`` and ``save_data`` has the fields below.

.. table:: Context word

   ========== ========= =============================================
   bits       field     content
   ========== ========= =============================================
   [255:0]    active    active set, position p in bit p
   [264:256]  head      head state
   [286:265]  offset    offset of the next byte, modulo 2^22
   [287]      valid     0: a new flow, and the other fields are ignored
   ========== ========= =============================================

A save always has ``valid`` set. A lane ignores active bits at and above
``NFA_POSITIONS`` on a restore and saves them as zero. For a table
read-back the entry is in ``save_data`` from bit 0, zero-extended, and the
other save fields are zero.

7.4 Table access through a lane
-------------------------------

A word with ``restore_kind`` 1 writes ``restore_data`` to the entry given
by ``restore_target`` and ``restore_index`` (section 5.1). A word with
``restore_kind`` 2 reads that entry and returns it on the save bus with
``save_kind`` 1 within 8 cycles (``save_valid`` rises three cycles after
the restore word). Reach uses ``restore_index[4:0]``, seed ``[5:0]`` and the
classifier ``[2:0]``, and ``restore_context`` is ignored for table words.
Mask bits at and above ``NFA_POSITIONS`` read back as zero. A context load
is staged one cycle after it arrives, and the context switches at its next
pass through stage 3, at most four cycles later. Table access is offline: the cluster sends
it only while it is drained. Outside a freeze, a lane SRAM is enabled only
for a read that a byte in flight uses or for the entry of a table word, and
only a table write raises its write enable. A lane loads a read-back word
into its save register without checking whether a save there still waits
for its grant, so a table read must reach a lane only while no context of
that lane has a save pending or granted.

8. Scan
=======

Every flip-flop is on a scan chain except the two stages of each reset
synchronizer. Chains hold at most 1,000 flip-flops and stay inside one
clock domain. Chain ``12*l + k`` (``k`` 0 to 11) runs through chain ``k`` of
lane ``l``; chains 48 to 51 are the cluster's own ``core_clk`` flip-flops
and chain 52 its ``apb_clk`` flip-flops, shifted on ``apb_clk``. Clock
gates are transparent while ``scan_en`` is high. In the RTL the scan
outputs are driven low; the chains are stitched in the layout.
