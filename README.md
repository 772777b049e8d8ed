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
are at full size and pass the testbench. The top is routed clean in the
router's own count (run `cluster_route_1`), and its sign-off routing check
finds three markers in one spot on M4. The lane's detailed route came down
to one marker, at a pin of the tail engine's reach SRAM (run
`lane_route_4`), and was killed at its 43rd pass when the machine ran out
of memory, before it wrote its database. Neither level has a GDS yet, and
the top's sign-off run rests on lane views from the
lane's clock tree stage. Figures are from the commit that carries this
README and the runs named, whose records are in `runs/`.

| target | specification | measured | source |
|---|---|---|---|
| lane setup, slow, global route | 1176 ps period, WNS 0 | +9.9 ps | run `lane_route_4` |
| lane hold, fast, global route | WNS 0 | -31.0 ps before the port delay cells of detailed route | run `lane_route_4` |
| lane detailed route | no marker | 1 from pass 7 to 42, killed out of memory at pass 43 | run `lane_route_4` |
| lane utilization, start | 54% | 55.8% | run `lane_cts_3` |
| lane SLVT share after global route | at most 32% | 8.6% | run `lane_route_4` (stage report) |
| lane cells, placed | about 24,000 planned | 36,252 | run `lane_cts_3` |
| top setup / hold after clock tree and repair | WNS 0 | -11.9 ps / +17.1 ps | run `cluster_route_1` |
| top setup / hold at global route after repair | WNS 0 | -65.5 ps (17 endpoints) / +19.4 ps | run `cluster_route_1` |
| top global-route overflow | 0 | 0 | run `cluster_route_1` |
| top detailed route | no marker | 0 in the router's count; 3 in sign-off's routing check | run `cluster_route_1` |
| top utilization, start | 52% | 52.9% | run `cluster_cts_9` |
| top SLVT share | at most 32% | 0% | run `cluster_cts_9` |
| top aspect ratio | about 1.5:1 | 1.50 | run `cluster_place_5` |
| channels between lanes | at most 12 um | 10.8 um | `make check-targets` |
| kit update, whole (bans and 1.12x M1-M7 capacitance) | ECO sign-off at unchanged limits | -94.4 ps before repair, -0.9 ps after the ECO repair (lane, global route) | run `lane_trial_update_1` |
| no unknown control output after reset | none | none (Icarus, four-state) | `make check-xstate` |
| scan shift through every chain | all chains intact | lane 12, cluster 53, 0 wrong bits | `check_scan_shift.py` on lane run 12's global route and cluster run 11's routed netlist |
| rated throughput | 4,000 bytes per 1,000 cycles | 3,998 | bench `test=workload` |
| 1,500-byte packets | about 0.3 bytes per cycle | 0.290 | bench `test=long_packets` |
| mutants, all / control | 85% / 70% | cluster 29 of 30, 18 of 20; lane 30 of 30, 19 of 20 | `signoff --only mutants` |
| coverage, lines / branches | 90% / 90% | lane 99.4% / 99.5%, cluster 99.6% / 99.4% | `signoff --only coverage` |
| flat timing across the hierarchy | WNS 0, both modes and corners | not yet run on routed levels | `make check-flat-timing` |
| top sign-off setup / hold, all modes and corners | WNS 0 | -143.0 ps (226 endpoints, SS) / -26.7 ps (12 endpoints, FF), on the lane's tree-stage views | `signoff run`, top, run `cluster_route_1` |
| top signal / clock slew | 320 ps / 60 ps at typical | 546 ps (485 pins, SS) / 131.3 ps (85 pins) | `signoff run`, top, run `cluster_route_1` |
| top DRC, LVS, IR drop, power | limits of `signoff/` | not run: no top GDS while the lane has none | |
| lane sign-off run | SIGNOFF PASS | not run: no routed lane database | |

Slack at the top rests on lane views from the lane's clock tree stage, and
the SRAMs have typical views only, so every top figure is an estimate.

The RTL is frozen at commit 350d0d4. Any later change to `rtl/` needs a
reason from a timing or layout report, a review finding or a failing test,
and names it in its commit. The last two changes before the freeze came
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
- The lane's detailed route leaves one spacing marker on M4 at the reach
  SRAM's `seed_read[0]` pin (77.8, 121.2 um) in runs 10 and 12, which no
  later pass removes.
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
check is fed from. `make cluster-eco-reroute ECO_NETS=...` routes the named
nets of the routed top again; its one trial ran into a full detailed
route and was stopped (run `cluster_route_1`, section 5).

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, tables and record format
- `doc/protocol.rst`: the flow-ownership protocol and its model check
- `doc/design_review.rst`: review findings and what covers each
- `doc/integration.rst`: notes for chip integration
- `runs/runs.rst`: the table of flow runs and a record of each
