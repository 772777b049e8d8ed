=====================================================
Lane run 14: SRAM gap, scan output buffers, density
=====================================================

Run 14 rebuilt the lane from synthesis to global route in a folder of its
own (``build/lane_run14``, 8 threads), with three changes that lane run 13
called for:

* The reach and seed SRAMs stand 2.16 um apart (``macros.tcl``), so that
  the seed SRAM's lowest pin no longer meets the reach SRAM's corner.
* The stitch script buffers every scan output that the RTL ties straight
  to its port (``scan_stitch.tcl``). All 12 got a buffer under the pin.
* Global placement ran at a target density of 0.50 in place of 0.60
  (``PLACE_DENSITY=0.50`` on the command line), so that the cells spread
  into the south of the core, which run 13 left nearly empty.

The first two are committed flow changes. The density is a trial and not
yet in ``config.mk``.

1. Placement
============

The picture (``lane_route_6.png``, legal placement) shows the cells
spread over the whole band between the west SRAM column and the east
edge below the mask SRAMs. Only a strip of about 12 um along the
south-east corner stays empty, against a quarter of the core in run 13.

.. image:: lane_route_6.png
   :width: 300

2. Clock tree and global route
==============================

.. table:: Lane runs 12 and 14 to global route

   ==================================== ==================== ====================
   figure                               run 12               run 14
   ==================================== ==================== ====================
   placement density                    0.60                 0.50
   tree, setup after repair             -12.3 ps             -1.1 ps
   tree, hold after repair              +1.1 ps              +2.9 ps
   global route, wire                   506,783 um           499,538 um
   global route, overflow               0                    0
   M3 / M5 / M6 resource used           55.9 / 30.3 / 7.5%   55.1 / 39.2 / 5.8%
   global route, setup after repair     +9.9 ps              +18.4 ps
   global route, hold (fast)            -31.0 ps             -4.6 ps
   cells                                40,820               41,783
   utilization                          59.1%                59.3%
   SLVT share                           8.6%                 9.3%
   ==================================== ==================== ====================

Hold at global route is again before the port delay cells of
``before_detail_route.tcl``. The spread placement shortened the global
route by 1.4% and gained 8.5 ps of setup at global route, but M3 still
carries 55% of its resource and M6 under 6%, so the layer balance, which
sets the router's pass times, did not change. Run 13 lost 91 ps from
this stage to its extracted wires, so setup at global route is not yet a
guide to the routed result.

3. Next
=======

* Detailed route of run 14 (about 3.5 hours alone on the machine), then
  the marker count at the SRAMs and the slack on extracted wires.
* Steer long nets to M5 and M6 before the detailed route, and take
  ``PLACE_DENSITY = 0.50`` into ``config.mk`` if the routed result holds.
