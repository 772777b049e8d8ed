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
