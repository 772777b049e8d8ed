# snowfinch-rxe: regex match cluster

The regex match cluster `rxe_cluster` scans reassembled packet data for
regular expressions with a hybrid automaton: a compressed DFA follows each
rule's prefix and hands over to a 192-position bit-parallel NFA at a split
state. Four hardened match lanes (`rxe_lane`) each scan one byte per cycle
at 850 MHz, 3.4 GB/s for the cluster, and a flow-context store keeps the
state of 512 flows between packets. The kit is ASAP7 and the flow is
OpenROAD-flow-scripts with the project's own Tcl hooks.

<img src="runs/cluster_place_5.png" alt="placed cluster top" width="300">

The picture is the placed cluster top as a cell-density map (run
`cluster_place_5`): four lanes in a row along the south edge, the
flow-context store macros at the centre of the band above them, and every
signal pin on the north edge.

## Status

The design is not signed off. The RTL is frozen (see below). Both levels
are at full size, routed, streamed to GDS and judged by a full sign-off
run. The lane (run `lane_route_5`) passes 22 checks, among them DRC,
LVS, IR drop and power, and misses setup by 128.9 ps on its extracted
wires, slew on 134 pins, one routing marker at an SRAM corner, one clock
pin's slew and six unbuffered scan outputs. The top (run
`cluster_route_1`, judged on the routed lane's views and GDS) passes 18
checks and misses setup by 143.0 ps and hold by 11.1 ps, slew on 477
pins and clock slew on 85, with three routing and two DRC markers in one
spot, one LVS short from its supply into lane 3, a lane LEF that changed
after the top was laid out, and a static IR drop of 7.35% against its
1.4% share. A route repair of the top's routed database reached +6.3 ps
of setup in its own count, but its detailed route stopped in the third
pass (run `cluster_route_2`). Figures are from the commit that carries
this README and the runs named, whose records are in `runs/`.

| target | specification | measured | source |
|---|---|---|---|
| lane setup / hold, sign-off, all modes and corners | WNS 0 | -128.9 ps (282 endpoints, SS) / +5.5 ps | `signoff run`, lane run 13 (`lane_route_5`) |
| lane signal / clock slew | 320 ps / 60 ps at typical | 398 ps (134 pins, SS) / 70.1 ps (1 pin) | `signoff run`, lane run 13 |
| lane detailed route | no marker | 1 (M4, reach and seed SRAM corner) | lane run 13, router and sign-off |
| lane DRC / LVS | limits of `signoff/` | pass / pass | `signoff run`, lane run 13 |
| lane static IR drop | 0.6% (lane share of 2%) | 0.37% | `signoff run`, lane run 13 |
| lane power, workload | (figure) | 29.2 mW | `signoff run`, lane run 13 |
| lane utilization, start | 54% | 55.8% | run `lane_cts_3` |
| lane utilization, routed | (figure) | 59.1% | lane run 13 |
| lane SLVT share | at most 32% | 8.6% | lane run 13 (final report) |
| lane cells, routed | about 24,000 planned | 40,847 | lane run 13 |
| top setup / hold, sign-off, all modes and corners | WNS 0 | -143.0 ps (200 endpoints, SS) / -11.1 ps (5 endpoints, FF) | `signoff run`, top run 11 on lane run 13's views |
| top setup / hold after the route repair, repair's own count | WNS 0 | +6.3 ps / -3.7 ps (no routed database) | run `cluster_route_2` |
| top signal / clock slew | 320 ps / 60 ps at typical | 546 ps (477 pins, SS) / 131.3 ps (85 pins) | `signoff run`, top run 11 |
| top global-route overflow | 0 | 0 | run `cluster_route_1` |
| top detailed route | no marker | 0 in the router's count; 3 in sign-off's routing check | run `cluster_route_1` |
| top DRC / LVS | limits of `signoff/` | 2 markers (M4.S.2, one spot) / 1 short (VSS into lane 3) | `signoff run`, top run 11 |
| top power, workload | (figure) | 141.4 mW, lanes at 29.19 mW each | `signoff --only power,ir`, top run 11 |
| top static IR drop | 1.4% (top share of 2%) | 7.35% VDD, 5.54% VSS, worst at the lanes' supply pins | `signoff --only power,ir`, top run 11 |
| top utilization, start | 52% | 52.9% | run `cluster_cts_9` |
| top SLVT share | at most 32% | 0% | run `cluster_cts_9` |
| top aspect ratio | about 1.5:1 | 1.50 | run `cluster_place_5` |
| channels between lanes | at most 12 um | 10.8 um | `make check-targets` |
| kit update, whole (bans and 1.12x M1-M7 capacitance) | ECO sign-off at unchanged limits | -94.4 ps before repair, -0.9 ps after the ECO repair (lane, global route) | run `lane_trial_update_1` |
| kit update, 1.12x M1-M7 capacitance alone, routed lane | within the 30 ps update margin | -75.0 ps (-128.9 to -203.9 ps at SS) | run `lane_trial_extraction_2` |
| no unknown control output after reset | none | none (Icarus, four-state) | `make check-xstate` |
| scan shift through every chain | all chains intact | lane 12 chains, 0 wrong bits (routed, lane run 13); cluster 53 chains, 0 wrong bits (routed, run 11) | `make check-scan-shift` |
| rated throughput | 4,000 bytes per 1,000 cycles | 3,998 | bench `test=workload` |
| 1,500-byte packets | about 0.3 bytes per cycle | 0.290 | bench `test=long_packets` |
| mutants, all / control | 85% / 70% | cluster 29 of 30, 18 of 20; lane 30 of 30, 19 of 20 | `signoff run`, both levels |
| coverage, lines / branches | 90% / 90% | lane 99.4% / 99.5%, cluster 99.6% / 99.4% | `signoff --only coverage` |
| flat timing across the hierarchy | WNS 0, both modes and corners | func slow -185.4 ps, shift slow +89.5 ps; fast corner not obtained | `make check-flat-timing` on lane run 13 and top run 11 |

The SRAMs have typical views only, so every figure on a path through an
SRAM is an estimate. The top's routed database was laid out on the lane's
clock-tree-stage views, and is judged here on the routed lane's views.

The RTL is frozen at commit 350d0d4. Any later change to `rtl/` needs a
reason from a timing or layout report, a review finding or a failing test,
and names it in its commit. One change followed so far, to the checks
alone: the lane's sign-off gatesim (lane run 13) fired the cluster's
drained check from a random start before any reset had acted, so each
module's assertions now wait for a flag that the reset sets. The last two changes before the freeze came
from the top's global route. The first registers the lanes' save requests
beside the store's bank arbiters (run `cluster_cts_9`: -232.6 ps on lane
3's save request into the 288-bit word select). The second gives the
store's idle term the registered save and restore requests in place of
the lanes' raw outputs (run `cluster_cts_10`: -229.7 ps into the drained
status bit), with a cluster assertion that a drained cluster sees no lane
request (`make check-assertions`). On the frozen RTL the bench, both
Murphi models, mutants and coverage pass. The 1,500-byte and rated rates
are unchanged, and the 4-byte short-packet rate fell from 1,949 to 1,815
bytes per 1,000 cycles, outside the rated condition.

## Known weaknesses

These were found by tests, probes or reading, and are not yet fixed.

- Mutants that the bench does not catch: in the cluster, an SRAM enable
  during a freeze, two recodings of the register window's write enable, and
  in `rxe_registers` a table word write during the sweep and an inverted
  `register_request`; in the lane, the list SRAM enabled while idle
  (`rxe_head_walker`, mutant 110).
- The specification's restore pipeline table (section 4.1) has the
  restore request registered at the arbiter. The RTL and the protocol
  sheet take it unregistered, so a restore is shorter than the table says.
- The 4-byte short-packet rate is 1,815 bytes per 1,000 cycles, below the
  2 bytes per cycle the specification gives for it.
- A lane loads a table read-back word into its save register without
  checking for a pending grant. This is harmless only because table
  access runs while the cluster is drained.
- The 288-bit save word still crosses from the lane pins to the store's
  access register in one cycle; only its select left the pins.
- A store bank's data clock gate takes its enable from the arbiter's
  choice, which follows a lane's raw restore request, so its gating check
  starts in the lane (-65.5 ps at the top's global route, run
  `cluster_route_1`). The enable can be made independent of restores.
- The lane's detailed route leaves one spacing marker on M4 where the
  seed SRAM's `seed_read[0]` pin meets the corner of the reach SRAM
  (77.8, 121.2 um) in runs 10, 12 and 13, whose macro script stacked the
  two SRAMs with no gap. The script now leaves 2.16 um between them; run
  14 has reached global route with it (run `lane_route_6`), not yet
  detailed route.
- At both levels the global-route estimate under-reads the routed wire
  loads: the lane lost 91 ps of setup from global route to its extracted
  wires, and the top 143 ps.
- The lane's scan outputs are stitched after the flow buffers its ports,
  so six of them were driven straight by a flop in run 13. The stitch
  script now buffers each of them (12 buffers in run 14), not yet routed.
- The top's routed database was laid out on the lane's tree-stage LEF.
  The routed lane's obstructions reach closer to its edge, and the merged
  GDS has one short from the top's VSS into lane 3.
- The route repair's detailed route rips up and routes every tile again,
  so it costs as much as a full route, and its first attempt stopped on a
  cell whose other pins kept their wires (DRT-1231).
- Flat timing across the hierarchy finds a -185.4 ps path from lane 2 to
  a top scan output, through a top port buffer with 669 ps of wire.
- The top's supply mesh (M8 and M9 at 43.2 um) and its modeled bumps (every
  other M9 strap, rows 50 um apart) give a 7.35% static drop at the lanes'
  supply pins against the top's 1.4% share.
- The dispatcher's placement loop has little margin in the unit-level
  timing (+0.3 ps); the placed top met setup after repair.

## Building and testing

The project needs the `signoff` command on PATH (the project's sign-off
checks), OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 kit, Yosys,
Verilator, Icarus Verilog and KLayout, and, for `make model` only, rumur
from Debian's packages.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the
lane flow through global placement with the floorplan and scan check,
`signoff run --early` on the placed lane, and the cluster's synthesis with
`signoff run --early` on its netlist. It takes about 50 minutes, beyond the
20 minutes aimed at, most of it in the lane's global placement and the two
mutant runs.

Other targets: `make lane` and the lane stages (`lane-synth`,
`lane-floorplan`, `lane-place`, `lane-legalize`, `lane-cts`, `lane-grt`,
`lane-route`, `lane-finish`, `lane-abstract`), the cluster stages
(`cluster-synth`, `cluster-floorplan`, `cluster-place`, `cluster-cts` and
on), `make check-floorplan`, `make model` (the Murphi models of the
flow-ownership protocol, outside CI), and the project's own checks of what
`signoff` does not measure: `make check-xstate`, `check-scan-shift`,
`check-assertions` (the cluster bench with the RTL's assertions enabled),
`check-targets`, `check-flat-timing` and `check-faults`, which shows each of
them failing on a bad input from `tests/cases/checks/` or made at run
time. `make signoff` rebuilds both levels from a clean checkout to GDS,
writes the lane's views from its routed layout, and runs the sign-off
command at both levels and the own checks. It runs outside CI and takes
most of a working day on 15 threads. `make
lane-trial-update` applies the kit update's cell bans, wire capacitance and
repair (`eco/kit_update/`) to a copy of the lane's latest database, and
`make cluster-bumps` writes the modeled supply bumps that the top's IR drop
check is fed from. `make cluster-route-repair` repairs slew, setup and
hold on the routed top's extracted parasitics and routes the touched nets
again (`eco/route_repair/`, run `cluster_route_2`). `make
cluster-eco-reroute ECO_NETS=...` routes the named nets of the routed top
again; its one trial ran into a full detailed route and was stopped (run
`cluster_route_1`, section 5).

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, tables and record format
- `doc/protocol.rst`: the flow-ownership protocol and its model check
- `doc/design_review.rst`: review findings and what covers each
- `doc/integration.rst`: notes for chip integration
- `runs/runs.rst`: the table of flow runs and a record of each
