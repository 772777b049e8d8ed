=====================================================
Cluster run 4: port paths behind registers
=====================================================

The RTL moved the byte count of a beat and the ``match_ready`` logic behind
input registers and re-pipelined the dispatcher's placement loop. Run 4 took
that RTL through the flow of run 3 from synthesis: ``make cluster-synth
cluster-floorplan cluster-place cluster-timing cluster-picture
cluster-congestion``. The lane views were those of run 3, so lane figures
remain estimates. An attempt between runs 3 and 4 read the RTL while it was
being changed and was stopped. It is not recorded.

1. Results
==========

The figures below come from ``cluster_timing_slow.txt`` and
``cluster_timing_fast.txt`` after placement and the scan stitch, with
placement parasitics and ideal clocks, before any timing repair. The columns
compare run 3 with run 4.

.. table:: Cluster after placement, runs 3 and 4

   ========================== ============== ==============
   figure                     run 3          run 4
   ========================== ============== ==============
   cells from Yosys           22,268         22,285
   scan flops                 3,654          3,671
   chains 48 to 51            893 (890)      897 (895)
   chain 52                   85             85
   cells after placement      24,546         24,517
   cell area, no taps         3,022.8 um2    3,095.5 um2
   utilization                52.4%          52.4%
   SLVT share                 0.0%           0.0%
   setup WNS, slow            -108.9 ps      -118.2 ps
   setup TNS, slow            -2,642.9 ps    -3,404.8 ps
   failing endpoints, slow    43             48
   hold WNS, slow             18.0 ps        14.3 ps
   hold WNS, fast             -10.9 ps       -11.9 ps
   hold TNS, fast             -1,279.4 ps    -526.1 ps
   ========================== ============== ==============

The slow corner of run 4 reported::

   port in -> u_dispatcher             -118.2   32  in_flow[7] -> u_dispatcher.head_match[20]
   u_apb_bridge_core -> u_registers     -49.4   16  u_apb_bridge_core.register_address[8] -> u_registers.register_read_data[27]
   u_context_store -> u_context_store    18.5    0  ... -> u_context_store.g_bank[1].u_bank.u_state_sram.g_256x32.u_macro/wd_in[31]
   port match -> u_result_merger         35.0    0  match_ready -> u_result_merger.output_record[43]

The byte count and the merger path now pass. The worst path compares
``in_flow`` with the flows held in the lane contexts. It spends 129.6 ps on
the port net alone, because the input buffer was placed next to the logic,
and the port net carries 35.6 fF::

   470.00  470.00 ^ input external delay
   129.56  599.56 ^ in_flow[7] (in)
    52.16  651.72 ^ input214/Y (BUFx2_ASAP7_75t_L)
   ...
          1221.75   data arrival time
           -118.19   slack (VIOLATED)

The register read path decodes ``register_address`` into a wide mux in one
cycle. Every path into or out of a lane met setup by at least 72.8 ps and
hold by at least 79.7 ps. The hold misses at the fast corner are again only
on the data inputs of the 256x256 macros (84 endpoints). ``check_setup``
reported nothing at either corner.

A trace of the placed netlist from each ``scan_in`` pin through the SI pins
found 897, 897, 897, 895 and 85 flops, each chain ending at its own
``scan_out`` pin. No shift simulation was run.

2. Global route estimate
========================

``make cluster-congestion`` routed the placed database globally on M2 to M7
with ten rounds of rip-up and reroute, before any clock tree. It finished
with congestion, about half that of run 2::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             2553063        306729           12.01%             2 /  0 / 53
   M6             1761795        214974           12.20%             3 /  0 / 64
   Total         14602720       1489722           10.20%            10 /  4 / 132
   [INFO GRT-0018] Total wirelength: 918693 um

All 105 congested cells lie between x = 241 and 282 um and y = 205 and 254
um, which is the part of the central channel between the two 256x32 macros
and its mouth above the lanes. The overflow is horizontal (126 of 132) on M6
and M4, among bits of ``restore_data``, ``beat_data`` and ``save_data`` and
the buffers on them. That is where the buses converge, as the plan expected,
and the rest of the die uses about 10% of its tracks. A wider channel at the
256x32 macros, a taller gap above the lanes, or the two-beat transfer are the
next steps to try there. None was tried.

Not run: clock tree, timing repair, detailed routing.
