# snowfinch-rxe: regex match cluster

The regex match cluster `rxe_cluster` scans reassembled packet data for
regular expressions with a hybrid automaton: a compressed DFA follows each
rule's prefix and hands over to a 192-position bit-parallel NFA at a split
state. Four hardened match lanes (`rxe_lane`) each scan one byte per cycle
at 850 MHz, 3.4 GB/s for the cluster, and a flow-context store keeps the
state of 512 flows between packets. The kit is ASAP7 and the flow is
OpenROAD-flow-scripts with the project's own Tcl hooks.

<img src="runs/lane_place_2.png" alt="placed match lane" width="160">

The picture is the match lane after global placement (run `lane_place_2`):
the header and list SRAMs stand in the west column, reach and seed in the
north-east, and every signal pin is on the north edge.

## Status

The design is not signed off. Both levels exist at full size in RTL and
pass the testbench; the lane is placed; clock tree, routing and the
cluster's placement are in progress. Figures below are from commit
`c6ac9c5` and the runs named.

| target | specification | measured | run |
|---|---|---|---|
| core_clk, lane setup WNS (slow, ideal clocks, placed) | 1176 ps period, 0 ps | -1.8 ps | `lane_place_3` |
| lane hold WNS (fast, before hold repair) | 0 ps | -5.2 ps | `lane_place_3` |
| lane utilization | 54% start | 54.9% | `lane_place_3` |
| lane SLVT share | at most 32% | 6.1% | `lane_place_3` |
| lane cells (placed) | about 24,000 planned | 34,158 | `lane_place_3` |
| rated throughput | 4,000 bytes per 1,000 cycles | 3,986 | bench `test=workload` |
| 1,500-byte packets | about 0.3 bytes per cycle | 0.289 | bench `test=long_packets` |
| cluster setup, hold, IR drop, DRC, LVS | signoff limits | not yet run | |

## Building and testing

The project needs the `signoff` command on PATH (the sign-off checks),
OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 kit, Yosys, Verilator,
Icarus Verilog, KLayout and, for `make model` only, rumur from Debian's
packages.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench` at both levels, the lane
flow through global placement with its checks, and `signoff run --early`
on the placed lane.

Other targets: `make lane` (lane through global placement), `make
check-floorplan`, `make model` (the Murphi models of the flow-ownership
protocol, outside CI), and the cluster stages `make cluster-synth`,
`cluster-floorplan` and `cluster-place`.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, tables and record format
- `doc/protocol.rst`: the flow-ownership protocol and its model check
- `doc/design_review.rst`: review findings and what covers each
- `doc/integration.rst`: notes for chip integration
- `runs/runs.rst`: the table of flow runs and a record of each
