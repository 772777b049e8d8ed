=====================================================
Cluster run 3: adders mapped by ABC
=====================================================

Run 2 missed setup by 533 ps on the byte count of a beat, which the stock
adder map had built from FAx1 and HAxp5 cells, and by 190 ps on the 32-bit
counters of the register block. Run 3 synthesized the same RTL with
``ADDER_MAP_FILE`` empty and ``SYNTH_ARGS = -noabc``, so that ABC maps the
adders for delay, as the lane flow does. Floorplan, placement, scan and the
reports were unchanged. Between the two runs the lane flow wrote its views
again from a new lane placement, with the same outline and pins, so lane
figures remain estimates and differ slightly between the runs.

1. Results
==========

None of the failing paths below touches a lane pin, so for them the two
columns differ by the synthesis settings alone. Both were read with
placement parasitics and ideal clocks, before any timing repair.

.. table:: Cluster after placement, runs 2 and 3

   ========================== ============== ==============
   figure                     run 2          run 3
   ========================== ============== ==============
   cells from Yosys           23,306         22,268
   cells after placement      25,879         24,546
   design area after place    94,383 um2     94,319 um2
   setup WNS, slow            -532.9 ps      -108.9 ps
   setup TNS, slow            -5,348.2 ps    -2,642.9 ps
   failing endpoints, slow    60             43
   hold WNS, slow             33.8 ps        18.0 ps
   hold WNS, fast             -10.8 ps       -10.9 ps
   hold TNS, fast             -1,112.3 ps    -1,279.4 ps
   SLVT share                 0.0%           0.0%
   ========================== ============== ==============

The slow corner of run 3 reported::

   port in -> u_dispatcher             -108.9   36  in_keep[0] -> u_dispatcher.bytes_accepted[4]
   port match -> u_result_merger        -45.7    4  match_ready -> u_result_merger.output_record[43]
   u_apb_bridge_core -> u_registers     -18.0    3  u_apb_bridge_core.register_address[7] -> u_registers.register_read_data[10]
   u_context_store -> u_context_store     0.7    0  ... -> u_context_store.g_bank[1].u_bank.u_state_sram.g_256x32.u_macro/wd_in[31]

The counters of the register block now pass. The byte count still starts at
the ``in_keep`` pins, 470 ps into the cycle, and reaches the register
through a wire of about 150 um from the west half of the north edge. The
merger path starts at ``match_ready``, 590 ps into the cycle. Both are port
paths that timing repair has not yet touched, and neither registers its
input before the logic. The hold misses at the fast corner are again only on
the data inputs of the 256x256 macros (200 endpoints).

The cell area grew by about 31% from the stock map (3,213 against 2,453 um2
of standard cells in Yosys), which the 52% utilization absorbs because the
lanes and macros hold 97% of the instance area.
