# snowfinch-rxe: regex match cluster

The regex match cluster `rxe_cluster` scans reassembled packet data for
regular expressions with a hybrid automaton: a compressed DFA follows each
rule's prefix and hands over to a 192-position bit-parallel NFA at a split
state. Four hardened match lanes (`rxe_lane`) each scan one byte per cycle
at 850 MHz, 3.4 GB/s for the cluster, and a flow-context store keeps the
state of 512 flows between packets. The kit is ASAP7 and the flow is
OpenROAD-flow-scripts with the project's own Tcl hooks.

<img src="runs/reset_rebuild_5_top.png" alt="routed cluster top" width="400">

The picture is the routed cluster top, run 21 after its route repair
(`reset_rebuild_5`): four lanes in a row along the south edge, the
flow-context store macros at the centre of the band above them, and every
signal pin on the north edge.

## Status

The design is not signed off. On the current RTL (commit 74f844e and
later), lane run 21 gives SIGNOFF PASS at `rxe_lane` (`make
signoff-run-lane`, 8 threads, 27 min): setup +8.1 ps, hold +6.8 ps, clock
slew 58.7 ps, port skew 33.4 ps, IR drop 0.40% (2.80 mV), power 29.42 mW,
43,111 cells, DRC 0, coverage 99.4% / 99.5% and mutants 100%
(`reset_rebuild_4`). Lane run 20 gave the same figures (`reset_rebuild_2`).

The top is not closed. Top run 21 moves the tree stage's branch buffers
of the port-fed trees to the centre of their loads, and reads setup
-0.0 ps and hold +20.0 ps at global route, 32,583 cells and 52.9%
utilization, with no overflow (`reset_rebuild_4`). Routed with 0 markers
and repaired once on sign-off's parasitics of the routed top, with the
routed clock step's two buffer moves in the same apply route, its
sign-off run reads setup -52.0 ps on 17 endpoints, hold -24.7 ps at FF on
13 endpoints (the top's scan inputs into lane 3) and 146 slew pins, 103
of them on one rerouted BUFx10 net (`reset_rebuild_5`,
`build/signoff/rxe_cluster`). Before the repair the flow's final report
read -82.43 ps, 13 hold and 529 slew violations. The worst setup path is
the store's save word into bank 1's access register, whose gated capture
clock arrives 82 ps before the launch clock. Flat timing reads -56.2 ps
setup and -36.5 ps hold; the last buffer of each lane's clock trunk
stands 55 to 96 um from the lane's clock pin, so lane 3's tree starts
158 ps late behind a slow edge, which the lane's views do not show to
the top. The tree stage now ends each lane's trunk in a buffer beside the
pin, which in a trial on top run 21's placement brought the lane pins'
slew from 114 to 200 ps down to 29 to 31 ps. Sign-off also fails port
skew on the core reset synchronizer's two registers (152 ps against
58.8 ps), which gate `in_ready` and `match_valid` since the reset changes
and are clocked early for the register block's reset paths (+3.4 ps).
The ports need a reset register of their own at the mean clock, an RTL
change not yet made. The kit update on lane run 21 read -160.57 ps after its first
route, as on lane run 19, and its second round had not been routed at
this commit. `rxe_lane_eco` and `rxe_cluster_eco` have not been signed
off on the current RTL.

Each row of the table below names the run that gave its figure. Rows of
lane run 19 and top runs 13 to 18 are on the RTL of commit 5de6354, before
the reset changes; lane run 21 gave the same lane figures on the current
RTL.

On that RTL, lane run 19 gives SIGNOFF PASS at `rxe_lane` (`make signoff-run-lane`,
6 threads, 17 min 56 s, commit 94eeca7 for the lane's files): setup
+8.1 ps, hold +6.8 ps, clock slew 58.7 ps, IR drop 0.40% (2.80 mV),
power 29.42 mW, DRC, LVS, bench, gate-level simulation, equivalence,
coverage and mutants, and every figure within 2% of `runs/signoff.csv`.
It took 3 h 32 min from synthesis to its views, with the top's column
beside it. The lane comes from the stages of `make signoff` started one by
one, not from one uninterrupted run.

Top run 18 (RTL commit 6cb5ce5, laid out on lane run 19's routed views)
routed with 0 markers and read setup -70.1 ps, hold -32.2 ps and 173 slew
pins on sign-off's parasitics. Its second route repair, from the routed
database and with the hold leftover cells at their lane pins (commit
468978d), and the clock leaf step (commit 2b319e7) give setup +13.4 ps,
hold -1.4 ps on 2 endpoints (the top's scan inputs into lane 3), clock pin
slew 56.4 ps, capacitance and port skew passing, and 65 slew pins on
high-fanout nets that the repair's route drew again
(`top_route_repair_2`, `build/signoff/top18r2_timing`). Flat timing on
lane run 19 and this top passes in shift mode and at the fast corner, and
misses func setup at the slow corner by 49.0 ps from the `match_ready`
port into the merger. The top's whole sign-off run on this database
passed LVS, IR, routing, power and the function groups, and had not ended
DRC, antennas and mutants when its build folder was lost.

The kit update ran in two rounds on lane run 19. The first repaired on
the frozen wires and read -160.6 ps after the route of 33,962 nets
(`kit_update_2`); the second repaired on its own scaled extraction to
+9.5 ps, with a buffer halfway along each routed net still over the slew
limit, and read -69.35 ps after the route of its 1,450 nets (0 markers, 0
banned cells, `kit_update_3`). Each route draws again the nets beside the
changed cells, so the loss moves to other nets. A third round was started
and did not end before its build folder was lost. `rxe_lane_eco`, `rxe_cluster_eco` and the hand-off views of the update
have not been signed off or built; `make handoff-lane HANDOFF_SOURCE=base`
built all 11 lane views from lane run 19 in 20 minutes on 1 thread.

Figures are from the commit that carries this README and the runs named,
whose records are in `runs/`.

| target | specification | measured | source |
|---|---|---|---|
| lane setup / hold, sign-off, all modes and corners | WNS 0 | +8.1 ps / +6.8 ps | `signoff run`, lane run 19 after its route repair and swap round (`build_signoff_2`), and the same in lane runs 20 and 21 on the current RTL (`reset_rebuild_2`, `reset_rebuild_4`); run 18: +8.0 / +7.7 ps |
| lane signal / clock slew | 320 ps / 60 ps at typical | pass / pass (58.7 ps) | `signoff run`, lane run 19 |
| lane setup / hold at global route, fitted wire RC | (guide) | -60.4 ps (clock gate enable) / +9.0 ps | lane run 17 (`lane_route_9`); run 16: -87.4 ps / -50.8 ps |
| lane setup / hold, routed, final report | (guide) | -32.2 ps (26 endpoints) / -1.0 ps | lane run 17 (`lane_route_10`) |
| lane detailed route | no marker | 0, in 1 h 8 min on 8 threads beside the top | lane run 19, router (`build_signoff_2`); run 18: 55 min alone |
| lane register clock pins over 60 ps at typical, global-route wires | none | 15 with the builder's clusters, 0 with the 90% branch share | tree trials on lane run 16's placement (`lane_route_8`) |
| lane DRC / LVS | limits of `signoff/` | pass / pass | `signoff run`, lane run 19 |
| lane static IR drop | 0.6% (lane share of 2%) | 0.40% (2.80 mV) | `signoff run`, lane run 19 |
| lane power, workload | (figure) | 29.42 mW | `signoff run`, lane run 19 |
| lane outline | 21,035 to 21,141 um2 | 21,141 um2 (112.176 x 188.46 um) | `signoff run`, lane run 19 |
| lane utilization, start / routed | 54% / (figure) | 55.8% (lane run 15) / 60.4% (lane run 17) | `make check-floorplan`, `signoff run` |
| lane SLVT share | at most 32% | 7.3% | lane run 17 (final report) |
| lane cells, routed | about 24,000 planned | 42,943 | lane run 17 |
| top setup / hold, sign-off, all modes and corners | WNS 0 | -52.0 ps (17 endpoints, SS) / -24.7 ps (13 endpoints, FF) | `signoff run`, top run 21 after its route repair, on lane run 21 (`reset_rebuild_5`); top run 18 on the RTL before the reset changes: +13.4 / -1.4 ps |
| top setup / hold at global route, fitted wire RC | (guide) | -0.0 ps / +20.0 ps | top run 21 (`reset_rebuild_4`) |
| top signal / clock slew | 320 ps / 60 ps at typical | 422 ps (146 pins, SS; 103 on one net) / pass; capacitance passes | `signoff run`, top run 21 after its route repair (`reset_rebuild_5`) |
| top global-route overflow | 0 | 0 | top run 21 (`reset_rebuild_4`) |
| top setup / hold, routed, final report | (guide) | -82.43 ps / 13 violations before the route repair, -56.17 ps / -18.5 ps after | top run 21, flow's final report (`reset_rebuild_4`, `reset_rebuild_5`) |
| top detailed route | no marker | 0 (2 h 40 min on 6 threads; the repair's apply 1 h 42 min on its second attempt) | top run 21, router (`reset_rebuild_4`, `reset_rebuild_5`) |
| top DRC / LVS | limits of `signoff/` | DRC: not run to its end (top run 21's run had not ended it after 1 h 32 min; run 11: 2 markers, M4.S.2) / LVS: pass | `signoff run`, top run 21 after its route repair (`reset_rebuild_5`) |
| top power, workload | (figure) | 142.7 mW | `signoff run`, top run 14 |
| top static IR drop | 1.4% (top share of 2%) | 1.08% VDD, 1.13% VSS; with the lane's 0.40%, 1.53% in all | `signoff run`, top run 21 after its route repair (`reset_rebuild_5`); top run 14 gave the same |
| top outline | 183,200 to 184,200 um2 | 184,134 um2 (524.34 x 351.173 um), fixed in the flow | top run 13 floorplan |
| top utilization, start | 52% | 52.9% | run `cluster_cts_9` |
| top SLVT share | at most 32% | 0.0% (0 of 33,267 cells) | `make check-targets`, top run 21 after its route repair |
| top aspect ratio | about 1.5:1 | 1.49 | top run 13 floorplan |
| top port skew, core_clk | 58.8 ps | 152 ps (2 of 226 port registers, the core reset synchronizer) | `signoff run`, top run 21 after its route repair (`reset_rebuild_5`) |
| channels between lanes | at most 12 um | 10.8 um | `make check-targets` |
| kit update, whole (bans and 1.12x M1-M7 capacitance) | ECO sign-off at unchanged limits | -94.4 ps before repair, -0.9 ps after the ECO repair (lane, global route) | run `lane_trial_update_1` |
| kit update, 1.12x M1-M7 capacitance alone, routed lane | within the 30 ps update margin | -55.4 ps (-19.9 to -75.3 ps at SS), all on the lane freeze path; run 13: -75.0 ps | run `lane_trial_extraction_3`, lane run 15 |
| kit update, banned instances | 0 at both levels | routed lane run 19: 14,377 before, 0 of 44,330 after the update's route; lane tree stage: 14,318 before, 0 after | `make lane-kit-update-repair` (`kit_update_2`), `make check-banned` in `kit_update_1` |
| kit update, whole ECO on the lane tree stage | ECO sign-off at unchanged limits | -70.4 ps before, +8.5 ps after (placement estimates); -308.6 ps to -64.3 ps on global routes | `make lane-kit-update-trial`, `kit_update_1` |
| kit update on the routed lane | ECO sign-off at unchanged limits | first round: -36.0 ps before, +6.2 ps estimated, -160.6 ps routed; second round: +9.5 ps estimated, -69.35 ps routed (TNS -493.0 ps, 0 markers, 0 banned cells of 44,488); no sign-off yet | `make lane-kit-update-repair lane-kit-update-route` (`kit_update_2`), `make lane-kit-update-second-repair lane-kit-update-route` (`kit_update_3`), on lane run 19 |
| no unknown control output after reset | none | none (Icarus, four-state) | `make check-xstate` |
| RTL assertions in the cluster bench (freeze, macro enables, staging, read-back, sweep, restore within 8 cycles) | every run passes | 12 of 12 runs | `make check-assertions`, at the commit that carries this README |
| scan shift through every chain | all chains intact | lane 12 chains, 0 wrong bits (routed, lane run 13); cluster 53 chains, 0 wrong bits (routed, run 11) | `make check-scan-shift` |
| rated throughput | 4,000 bytes per 1,000 cycles | 4,000 | bench `test=workload` (`throughput_1`) |
| 4-byte packets of one bank / mixed short packets (the bench's draw, seed 3) | 2,000 / 1,925 bytes per 1,000 cycles (specification, section 5.2), each within 5% | 2,000 / 1,925 | bench `test=short_packets`, commit 6cb5ce5 |
| 1,500-byte packets | about 0.3 bytes per cycle | 0.290 | bench `test=long_packets` |
| mutants, all / control | 85% / 70% | cluster 29 of 30, 19 of 20; lane 30 of 30, 20 of 20; another draw (`--seed 2`): cluster 26 of 30, 20 of 20, lane 30 of 30, 19 of 20 | `signoff run --only mutants`, both levels and both draws, at commit 387fe37; cluster again at commits c06eb56, 2f58fd0, 6cb5ce5, ec24109 and 70ad022: 29 of 30, 19 of 20, survivors 19 and 90 as listed below |
| coverage, lines / branches | 90% / 90% | lane 99.4% / 99.5%, cluster 99.8% / 99.6% | `signoff --only coverage`, at commit eddaf46; cluster the same at commits c06eb56, 2f58fd0, 6cb5ce5 and ec24109 |
| flat timing across the hierarchy | WNS 0, both modes and corners | func slow setup -56.2 ps (23 endpoints) and hold -36.5 ps; func fast hold -45.9 ps and shift fast hold -34.2 ps, both at lane 3's pins; shift slow passes | `make check-flat-timing` on lane run 21 and top run 21 after its route repair (`reset_rebuild_5`) |

The SRAMs have typical views only, so every figure on a path through an
SRAM is an estimate. The top's routed database was laid out on the lane's
clock-tree-stage views, and is judged here on the routed lane's views.

The RTL is frozen at commit 350d0d4. Any later change to `rtl/` needs a
reason from a timing or layout report, a review finding or a failing test,
and names it in its commit. Four changes followed. The first, to the
checks alone: the lane's sign-off gatesim (lane run 13) fired the cluster's
drained check from a random start before any reset had acted, so each
module's assertions now wait for a flag that the reset sets. The second
copies the two worst routed selects per group of their loads (lane run 13:
the read-back select into the classifier, -128.9 ps; top run 11: the table
lane mask into the banks' word multiplexers, -143.0 ps), each copy with the
D input and enable of its original (`select_replication_1`). The third
gives each store bank's data clock gate an enable from the waiting saves
alone, outside table accesses (top run 12: -31.1 ps at global route from a
lane's raw restore request into that enable). The fourth opens each
context's staging clock gate in its capture window without the lane
freeze, which reached those enables late (lane run 15's sign-off: -17.8 ps,
and 55.4 ps of the kit update trial's cost, `lane_trial_extraction_3`); a
restore word that arrives for a context is staged during a freeze, and the
register holds otherwise. The bench, mutants and coverage were run again on
it. The fifth forms the store's save word select beside each half bank
from registered save requests and the bank arbiter's last lane, or copies
of both, with the table's lane and active flag copied for each half bank
(top run 16 after its route repair: -76.1 ps from `save_grant` into the
288-bit access register; `save_select_1`). A check bound into the store
by the bench holds each register and copy to its original in every cycle.
The bench, mutants and coverage were run again on it. The last two changes before the freeze came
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

The cluster's reset handling changed at commits 983fdff and 74f844e, on
failing bench tests (`reset_read_cut`, `reset_ports` and
`test_mode_reset`, commit 72bb644), which the runs `test=apb_reset` and
`test=core_reset` now include. The bridge's held words stay out of
the reset, `in_ready` and `match_valid` are gated with the core reset, and
the cluster's own logic leaves reset one edge after the synchronizer, with
the lanes. The lane's RTL is unchanged.

## Known weaknesses

These were found by tests, probes or reading, and are not yet fixed.

- The top's tree stage moves a branch buffer only when it stands over
  20 um from the centre of its loads, on placement positions, and only in
  trees fed from a clock port. A branch behind a clock gate whose routed
  wire comes out long is still mended only by the routed clock step, at
  the cost of another detailed route of the top.
- The tree stage leaves the last buffer of each lane's clock trunk 55 to
  96 um from the lane's clock pin (top run 21), so the pin sees a slow
  edge that the lane's views, made with a sharp edge, do not show to the
  top's sign-off. Only flat timing shows it (`reset_rebuild_5`).
- The route repair's apply step routes again every net with a pin beside
  a changed cell, high-fanout nets too. A BUFx10 net of 103 loads came out
  with 422 ps of slew in top run 21, after the repair had judged it on its
  extracted wires.
- Cells that the clock step moves ahead of the route repair keep their
  nets' extracted values during the repair, so the repair times the clock
  tree as it was before the moves.
- A whole build from an empty folder takes longer than a working session:
  the lane's repair routes every wire again from the guides (1 h 29 min to
  2 h 28 min), and the top's clock step and route repair each add a
  detailed route.

- Mutants that the sign-off bench does not catch, all of which change
  nothing at the ports or cannot be reached. Cluster mutants 19 (the reach
  SRAM enabled during a freeze), 1 and 21 of the second draw and lane
  mutant 99 of the second draw are caught only by bound checks of `make
  check-assertions` (mutant 19 in some runs only), which sign-off's mutant
  count does not include; the interface sheet states the rule that each
  check holds, and `make check-faults` breaks an RTL copy for each. Cluster
  mutant 90 (the sweep term of the register window's write enable) is
  redundant, because the APB half refuses every transfer during a sweep.
  Cluster 11 of the second draw cannot be reached, because table reads are
  always many cycles apart, and its equivalence proof is undecided in some
  runs, so that draw's cluster figure can vary. Cluster 15 of the second
  draw gives an outcome that the interface sheet allows, and a bound check
  catches it.
- The one-edge core resets in test mode of `test=core_reset` are timed to
  the lane's context turns, and the 16 of `test=test_mode_reset` all fall
  at the same point of the clock cycle. A record from before such a reset
  is caught only if a lane holds one at that moment (2 of the 16 pulses).
  A ninth beat into a context was not tested at the ports. The tail
  position walk of `test=table_load` assumes 192 positions.
- `test=reset_read_cut` cuts a TABLE_DATA0 read and an unmapped write, but
  not a command refused while not drained. It leaves the phase between the
  two clocks to drift and does not check that a refused transfer takes 3
  cycles. `test=reset_ports` looks at the ports at clock edges only, in
  functional mode. The sign-off bench does not load the bound checks, so a
  cut request that reaches the register block inside the sweep shows only
  in `make check-assertions`.
- The bench's wait for a command to be ready reads STATUS bits 2 and 3,
  which the RTL always reads as zero (interface sheet, section 3), so it
  does not wait for a table access to end; the refusal with
  `apb_pslverr` covers the case.
- The bench binary exits with code 0 after printing BENCH FAIL, so a run
  by hand is judged by its printed result line, not its exit code.
- A lane loads a table read-back word into its save register without
  checking for a pending grant. This is safe only because table access
  runs while the cluster is drained; the interface sheet (section 7.4)
  states the precondition and a bound check asserts it.
- The 288-bit save word still crosses from the lane pins to the store's
  access register in one cycle; only its select left the pins.
- A store bank's data clock gate still sees a lane's raw restore
  request: -4.5 ps at top run 13's global route from lane 3's request into
  bank 0's gate enable, after the RTL took the enable from the waiting
  saves (-31.1 ps at top run 12).
- The lane's save select leaves the context port's control logic at the
  north edge and reaches the save register 90 um south through one
  buffered net (208 ps on a BUFx8 at lane run 16's global route, -87.4 ps
  with 76 ps of clock skew against it). The select is not registered near
  its loads.
- The lane's tree setting of the next run still leaves one register clock
  pin at 62.4 ps at the slow corner and 40 tree buffer inputs over 60 ps
  at typical, among them the 81.5 um net from the `core_clk` port to the
  root buffer (85.8 ps), on global-route wires (`lane_route_8`).
- The kit update resizes most banned cells to twins whose pin shapes
  differ, so on a routed lane the route of its changed nets comes close to
  a full detailed route (`kit_update_1`).
- The fitted wire RC reads the lane's worst endpoints within about 20 ps
  of extraction, but not the coupling on single nets, so the last step is
  the route repair on extracted parasitics.
- The route repair's detailed route still visits every tile in its first
  pass and takes about 20 GB at the top. It stops on DRT-1231 at scan pins
  (SI, SE) of flip-flops that no change touched, up to 15 um from any
  change, once or twice a round, and each attempt costs 25 to 60 minutes
  (`top_route_repair_2`, `kit_update_3`).
- A repair round judges the nets it changes on placement estimates, and
  the apply step also routes again the nets beside changed cells, whose
  new routes can come out longer. At the top this left 65 slew pins, and
  on the kit update each round recovers less than its estimate
  (`kit_update_3`).
- The top's new grid (core M5 at 2.7 um, M8 and M9 at 5.76 um) has not
  yet been through a routed sign-off run, so its DRC and routing cost are
  unknown. Top run 13's first detailed route was stopped for memory after
  its first pass (79 minutes, 23,761 markers) and started again.
- The lanes raise a new save request exactly three cycles after their
  grant pulse and never sooner (a bound check counts 491 such requests in
  `model_cases`, and the grant spacing case must make some), so the
  store's t+2 mask term (`save_grant_delayed` in `save_masked_next`) is
  never exercised: the bench passes with it removed. A store-level bench
  with a lane model would be needed to reach it. The count and the case's
  guard exist only in the assertion build (`make check-assertions`),
  because sign-off's bench may not reach inside the design.
- The top's four core scan chains are full to 14 flops: the top holds
  3,986 core flops in chains of 997, 997, 997 and 995 (top run 18)
  against 4 chains of at most 1,000, and the chain ports are fixed.
- `flow/rxe_lane/report_stage.tcl` takes the register clock arrivals from
  a procedure of the installed sign-off command rather than its own.
- The dispatcher's placement loop has little margin in the unit-level
  timing (+0.3 ps); the placed top met setup after repair.

## Building and testing

The project needs the `signoff` command on PATH (the project's sign-off
checks), OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 kit, Yosys,
Verilator, Icarus Verilog and KLayout, and, for `make model` only, rumur
from Debian's packages.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels beside the lane flow through global placement, then the lane's
floorplan and scan check and `signoff run --early` on the placed lane beside
the lane's views, and last the cluster's synthesis with `signoff run
--early` on its netlist. Each part has its own log and thread count, 15 in
all. The CI run of the last landing took 1,888 s, and `.ci/run` at commit
af2ff2d 1,951 s with an empty HOME beside a 6-thread layout run, over the
20 minutes aimed at and within the hard limit; the lane's global placement
sets the time.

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
time. `make signoff` rebuilds both levels from a clean checkout to GDS and
runs the sign-off command at both levels and the own checks, then the
kit update of both levels (`signoff-eco`: two rounds at each level, the
lane's views, `signoff run` at `rxe_lane_eco` and `rxe_cluster_eco`, the
banned-cell, scan shift, target and flat timing checks on the updated
databases). It builds the
lane to its clock tree, then routes the lane (8 threads) while the top is
laid out on the lane's tree-stage views (6 threads), and finishes and
repairs the top on the routed lane's views. Each level's route repair reads
the parasitics of a `signoff run --only parasitics` on its routed database. The top's routed
clock step writes its buffer moves, which the route repair then makes in
its own apply route, so the top is routed again once.
It runs outside CI. A whole run has not been timed. The stages of lane run
16 and top run 13, run in that arrangement beside other jobs, took 36
minutes from synthesis to the lane's tree, 47 minutes for the lane's global
route and 3 h 34 min for its detailed route, while the top took 57 minutes
from the lane's views to its global route. Lane run 17's detailed route
took 1 h 45 min on 12 threads, and its route repair's detailed route about
as long as the route itself on 6, so with the top's detailed route the
whole exceeds the 5 hours aimed at. `make
lane-trial-update` applies the kit update's cell bans, wire capacitance and
repair (`eco/kit_update/`) to a copy of the lane's latest database, and
`make cluster-bumps` writes the modeled supply bumps that the top's IR drop
check is fed from. The kit update's targets (`eco/kit_update/kit_update.mk`) generate
the scaled extraction rules and check them row by row
(`kit-update-rules`), list the banned cells from the installed kit
(`kit-update-bans`), prove the decompositions (`kit-update-proof`), apply
the update to a copy of the routed lane or top (`lane-kit-update`,
`cluster-kit-update`), count banned instances (`check-banned`) and show
those checks failing on bad inputs (`kit-update-faults`). `make cluster-route-repair` and `make lane-route-repair` repair slew, setup
and hold on a routed level's extracted parasitics and route the changed nets
again incrementally (`eco/route_repair/`, runs `cluster_route_2` and
`cluster_route_3`). `make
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
