==============================================
Lane run 12: clock cells spread, cells padded
==============================================

Run 12 took run 10's placement (``3_place.odb``, unchanged RTL and
settings) through the tree, global route and detailed route again, with
two changes after the tree in ``after_cts.tcl``:

* Every clock gate and BUFx12 tree buffer (1,406 cells) takes a slot of
  its own on a grid of 2.16 by 1.08 um, the nearest free one, before the
  cells around it are legalized (``spread_clock_cells.tcl``). The largest
  move was 11.0 um.
* Detailed placement pads every cell by one site on its right, and the
  clock cells by two sites a side, against the M2 line-end keep-outs
  between abutting pins.

1. Clock tree and global route
==============================

.. table:: Runs 10 and 12 of the lane

   ==================================== ================ ================
   figure                               run 10           run 12
   ==================================== ================ ================
   clock cells in the densest 3x3 um    15               6
   clock cells within 2 um of the spot  13               7
   tree, setup after repair             -9.0 ps          -12.3 ps
   tree, hold after repair              +1.3 ps          +1.1 ps
   global route, wire                   476,031 um       506,783 um
   global route, overflow               0                0
   global route, setup after repair     -2.5 ps          +9.9 ps
   global route, hold (fast / slow)     -32.4 ps         -31.0 / -39.9 ps
   cells                                40,625           40,820
   utilization                          58.9%            59.1%
   ==================================== ================ ================

The spot is the one where run 10's detailed route kept its last markers
(x = 62.5 to 63.8 um, y = 111.9 to 114.5 um). Hold at global route is
again on the input ports before the port delay cells of
``before_detail_route.tcl``. The padding lengthened the global route by
6.5%, within the layers' capacity (M3 at 55.9% of its resource, the
highest).

2. Detailed route
=================

Detailed route ran on 8 threads (``make lane-route``) beside the top's.
The padding did not lower the first pass's count, but the run reached
ten markers after pass 5, against 41 in run 10.

.. table:: Detailed route passes of lane run 12

   ====== ============ ============= =============
   pass   violations   elapsed (min) run 10
   ====== ============ ============= =============
   0      24,697       45            21,327
   1      4,515        80            4,206
   2      3,612        61            3,467
   3      169          42            265
   4      27           12            49
   5      10           16            41
   6      10           5             --
   ====== ============ ============= =============

After pass 5 nine of the ten markers still lie in run 10's spot, at x =
63.6 to 63.8 um and y = 113.9 to 114.6 um, on M2 to M4 (spacing, shorts
and line-end keep-outs between the nets ``net9109``, ``net7670``,
``net7890`` and ``net7015`` and the clock nets of the tail mask and the
fourth staging register). The tenth is a spacing marker on M4 at the tail
engine's reach SRAM pin ``seed_read[0]`` (77.8, 121.2 um), also as in
run 10. The spread did its part for the clock cells, but three tree
roots still sit within 1 um of each other there
(``clkbuf_0`` of ``g_mask[0].mask_clock``, ``g_staging[3].stage_clock``
and ``g_staging[1].stage_clock``), and the spot also holds two buffers
of high-fanout select nets and six hold buffers. The slot grid keeps
clock cells 1.08 um apart in y only, so roots in neighbouring rows of
slots still meet.

The first stubborn-tile pass (pass 7) cleared the spot in 26 minutes and
left one marker, a spacing marker on M4 between the reach SRAM
(``u_tail_engine.u_reach.u_sram``) and the wire of its pin
``seed_read[0]`` at (77.8, 121.2) um, the same one that run 10 had. The
passes after it took 2 to 60 seconds each and did not remove it. At pass 43,
after 4 h 59 min, the kernel's out-of-memory handler killed the router
(19.3 GB peak), while a trial reroute of the top (15.6 GB) and the top's
sign-off run shared the machine's 47 GB. No routed database was written,
so this run has no GDS, routed views or sign-off run. The router stops
after 64 passes by default, so about 20 short passes were left.

.. table:: Stubborn-tile passes of lane run 12

   ============ ============ =====================================
   passes       violations   note
   ============ ============ =====================================
   7            1            the spot cleared, the SRAM pin left
   8 to 42      1            2 to 60 s a pass
   43           --           killed, out of memory
   ============ ============ =====================================

3. Next
=======

* Cap the detailed route at a fixed pass (``DETAILED_ROUTE_END_ITERATION``,
  about 10), and clear the rest by routing the nets at the markers again
  (``eco/reroute/reroute_nets.tcl``).
* Run no other job above a few GB beside a detailed route of 19 GB.
* Keep M4 wires off the reach SRAM's top-left corner. The marker left in
  runs 10 and 12 sits exactly at that corner (the macro spans x = 77.828
  to 111.078 um and y = 74.352 to 121.152 um), between the macro's M4
  obstruction and a wire just above its top edge.
* Give the slot grid 2.16 um in y as well, and keep hold and select
  buffers out of a clock root's slot.
