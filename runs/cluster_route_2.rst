======================================================
Cluster run 11, route repair: slew and setup on wires
======================================================

The routed top of run 11 missed sign-off by -143.0 ps of setup at the slow
corner (226 endpoints) and had 485 pins over the 320 ps slew limit, all of
it on nets that detailed route had made longer than global route's
estimate. This run repairs them on the routed database, from the top's own
extracted parasitics, as a scripted stage (``make cluster-route-repair``,
``eco/route_repair/``). The lane views are those of run 11 (lane run 10's
clock tree stage).

1. Method
=========

Two ways of repairing inside one session on the routed database failed
before the repair began:

* With placement estimates read ahead of the extracted values, the global
  router's incremental session open and the repair run,
  ``repair_design`` stopped with ``[ERROR EST-0104] inconsistent
  parasitics state``.
* With the extracted values alone and the incremental session open,
  ``repair_timing`` rebuilt changed nets from routes that the global
  router derives from the drawn wires, and stopped on the first net whose
  wires it could not follow::

     [ERROR RSZ-0074] Failed to build tree from global routes for pin
     '_40687_/Y' and net '_21017_' at grid (231705, 203775): found route
     to 1 pins, expected 2

  A fresh global route in the session did not help, since the router
  skips every net that has wires (``Routed nets: 0``).

The stage now runs in two sessions. The first reads the extracted SPEF,
removes every signal wire from its copy in memory so that the repair
estimates the nets it changes from placement, and repairs slew (15 ps
margin), setup (30 ps margin) and hold (20 ps) with pin swaps, gate
clones and buffer removal left out. Unchanged cells are locked while the
new and resized ones are legalized. It writes every change as a line of a
generated script (``5_5_route_repair.changes.tcl``: new nets, new cells,
new sizes and places, pin connections). The second session loads the
routed database, makes those changes with plain odb calls, removes the
wires of every net that a change touched, routes those nets globally
(the router takes only nets without wires) and then detailed routes,
repairs antennas, fills and writes ``5_route.odb``, from which the final
stage runs again.

2. Repair
=========

The first session's own count, on extracted values for the nets it left
alone and placement estimates for the ones it changed, is given below.

.. table:: Route repair of cluster run 11, first session

   ================================ ================ ================
   figure                           before           after
   ================================ ================ ================
   setup WNS, slow                  -143.01 ps       +6.32 ps
   setup TNS, slow                  -9,553.1 ps      0.0 ps
   hold WNS, fast                   -16.34 ps        -3.66 ps
   pins over the slew limit         485              3
   ================================ ================ ================

``repair_design`` found 768 slew violations with its margin, resized 382
cells and inserted 390 buffers on 405 nets. Setup repair resized 92 cells
(74 of them to a faster threshold voltage) and inserted 27 buffers; its
last endpoint is again a bank's data clock-gate enable
(``u_context_store.g_bank[1].u_bank.u_data_gate.u_icg/ENA``). Hold repair
took the worst hold from -16.3 ps (``u_lane3/scan_in[11]``) to -3.7 ps
(``u_lane1/beat_data[50]``) with 39 buffers and stopped short of its
margin (RSZ-0064). In all, 568 cells were added and 468 resized, with
2,546 pin connections changed. The legalizer moved 1,036 cells, at most
17.9 um.

The second session touched 2,028 nets, removed the wires of 1,458 of them
(the rest are new) and routed 2,026 nets globally.

3. Detailed route
=================

The detailed route of the second session ran on 4 threads beside the
lane's. It did not take the drawn wires of the untouched nets as they
were, but ripped up and routed again in every tile, so its first pass
cost as much as a full route of the top (1 h 10 min, 28,754 markers,
against 18,084 in run 11's own first pass). The second pass brought the
count to 1,276 in 1 h 0 min. The third pass stopped ten minutes in::

   [ERROR DRT-1231] Pin u_result_merger.fifo\[121\]$_DFFE_PP_/SI does not have access point

The flop is one whose scan enable the repair had moved to a new buffer
(``eco_pin ... SE net21232``), while the nets of its other pins kept their
wires. No routed database was written, so this run has no final report or
sign-off run, and the top's sign-off run of this session is on run 11's
database.

4. Fix
======

``route_apply.tcl`` now removes the wires of every net of a cell that has
a changed pin, not only of the changed nets, so that the router builds
the access of such a cell afresh. Since the router's first pass costs a
full route either way, the stage takes about 2.5 hours on 4 threads. The
apply session can run again from the same change script.
