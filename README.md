# Capture aggregator

The aggregator takes 112-bit capture records from sixteen 25GbE ports,
converts each record's 64-bit local timestamp to common time, and emits all
records as one stream in common-time order at up to one record per core
cycle. It is built in ASAP7 at 937.5 MHz as a top level (`aggregator`) that
holds four copies of a hardened `normalizer` partition, each with eight
`fakeregfile_128x64` SRAM macros, and one hardened `merge` partition.

![Routed normalizer partition: the eight register files in the southern columns, logic above them](runs/normalizer_routed.png)

The picture is the routed normalizer (`runs/normalizer_routed.png`). The routed merge is `runs/merge_routed.png`,
the routed top `runs/aggregator_routed.png`, and the routed ECO revision
`runs/aggregator_eco_routed.png`.

## Status

**The merge is signed off** (`SIGNOFF PASS merge`, 27 checks passed). The
normalizer passes every sign-off check but its IR drop (0.98% against the
partition's 0.5%, a limit that reads as misstated, see `signoff/pending`).
The top is not signed off. **The RTL is frozen at commit f0e3a4a**
(`runs/rtl_freeze_review.rst`), with the die at 512.352 x 238.95 um
(122,427 um2).

The top's tenth pass (flow of commit 35d8e7d) keeps the eighth pass's
placement, tree and route and the ninth pass's route repair, which gives
paths between partitions 27 ps more hold target and repairs slew on the
routed wires. Its drive stage buffers the nets that the extracted route
leaves over the slew limit and routes each changed net on the shorter of
FastRoute's and CUGR's routes, and sizes the top's cells for setup with 20 ps
of margin; a last stage adds a VDD strap on M8 along the south channel. Its
sign-off runs (`build/signoff_top12`: the main set, IR and DRC) pass every
check that they ran: setup and hold in both modes at every corner, slew and
capacitance, routing, LVS, equivalence, the RTL comparison, gate-level
simulation, power, the grid, the clock checks, the IR drop (1.13% on VDD,
1.19% on VSS, against 1.5%) and DRC in the deck's 250 windows
(`runs/aggregator_route.rst`). No whole run of the top was made, since its
`levels` check needs the normalizer to have passed one.

The ECO revision (`runs/aggregator_eco.rst`) is built on the base's routed
database by `make final-aggregator-eco`: the sync pins move to the south
edge, their 133 input flops and port cells follow them into the south
channel, beside the output stage's clock leaves, the long nets to the
distribution stage are laid along the south channel with their own
repeaters, and the whole top is routed again in detail and repaired on the
routed wires. Its build on the tenth pass's base (flow of commit 35d8e7d)
changes 1,692 of the top's 38,372 cells (4.4%). Its sign-off runs
(`build/signoff_eco5`: the frozen-design, placement, routing, timing, electrical,
IR, clock, LVS, equivalence, gate-level simulation, power, grid, rebuilt and
DRC checks) pass the frozen-design check, setup and hold in both
modes at every corner at its own budgets (+19.8 ps at SS, +3.3 ps at FF),
routing and the IR drop (1.28% on VDD, 1.29% on VSS), and misses the slew
limit on 7 pins, all on one drive buffer's net (worst 0.357 ns against
0.32). The clock checks pass (clock-pin slew 34.2 ps at TT, 80.6 ps on its
build over the eighth pass), and so do LVS, equivalence, the RTL comparison,
gate-level simulation, power, the grid, the rebuilt check and DRC in the
deck's 250 windows.

Every open item stands in `signoff/pending`. Figures come from
`runs/runs.csv`, `runs/signoff.csv` and the records beside them. The
partitions' are from their sign-off runs on the flow of commit 8756f9d (route
repair) over the rebuild of commit ffa658f. The top's are from its tenth pass
(RTL of commit f0e3a4a, flow of commit 35d8e7d) and its sign-off runs
`build/signoff_top12`; the ECO revision's from its build on the eighth pass
(flow of commit 19a6882) and its sign-off run `build/signoff_eco4`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained merge rate | 1000 records per 1000 cycles | 1000 | bench run `workload` |
| Bench, mutants, coverage | every run passes; 85% and 70% of mutants; 90% lines and branches | every run passes at every level on RTL (CI), on the routed partitions' netlists and on the top's tenth-pass netlist; mutants: normalizer 90% / 90%, merge 96.7% / 95%, top 93.3% / 90%; coverage: normalizer 97.9% / 97.3%, merge 100% / 100%, top 98.8% / 98.6% | `signoff`, CI |
| Normalizer setup / hold, routed | no negative slack | +16.3 ps at SS / +14.3 ps at SS and +3.2 ps at FF | `signoff`, `runs/partition_routing.rst` |
| Merge setup / hold, routed | no negative slack | +54.3 ps at SS / +10.7 ps at SS and +3.9 ps at FF | `signoff`, `runs/partition_routing.rst` |
| Top setup / hold, base | no negative slack | +25.9 ps at SS / +13.4 ps at SS and +1.7 ps at FF, both modes (tenth pass) | `signoff`, `runs/aggregator_route.rst` |
| Top setup / hold, ECO | no negative slack at its own budgets | +19.8 ps at SS / +14.7 ps at SS and +3.3 ps at FF, both modes (build on the tenth pass) | `signoff`, `runs/aggregator_eco.rst` |
| Top routing | no overflow, no router violation | base (tenth pass) and ECO (build on the tenth pass): no router violation, no open or short; CUGR wire overflow before detailed routing 2,240 (base) and 2,375 (ECO's full route) | `signoff` |
| DRC and LVS | clean | normalizer and merge clean; top LVS clean (base and ECO, both on the tenth pass), top DRC passes in the deck's 250 windows (tenth pass, `build/signoff_top12/drc`); ECO DRC passes in the deck's 250 windows (build on the tenth pass, `build/signoff_eco5/drc`) | `signoff` |
| Clock insertion | at most 595 ps | 551.7 ps flat at SS to the farthest register (in `u_merge`), tenth pass; ECO 563.1 ps (build on the tenth pass) | `make clock-skew` |
| Skew across partitions | at most 100 ps | 80.6 ps flat at SS from the earliest register to the latest (471.0 to 551.7 ps); means: top 502.0 ps, normalizers 499.1 to 529.3 ps, merge 515.4 ps (tenth pass); ECO 78.7 ps (build on the tenth pass) | `make clock-skew` |
| Clock-pin slew at TT | at most 60 ps | normalizer 55.4 ps; the merge passes; top 26.5 ps (tenth pass); ECO 34.2 ps (build on the tenth pass) | `signoff` |
| Slew and capacitance | Liberty's and the SDC's limits | partitions pass; top passes at every corner in both modes (worst 0.296 ns against 0.32, tenth pass); ECO 7 pins over at SS, on one drive buffer's net (worst 0.357 ns, build on the tenth pass); none over capacitance | `signoff` |
| SLVT share | at most 28% | normalizer 21.1%, merge 27.9%, top 3.4%, flat 19.9% (tenth pass; ECO 3.3% and 19.9%) | `make slvt-share` |
| Utilization | normalizer 52%, merge 50%, routed | normalizer 51.8%, merge 46.7% | `scripts/check_floorplan.tcl` |
| Top channels | at most 12 um | 11.88 um on the routed top | `scripts/check_floorplan.tcl` |
| Scan flush | every chain | all 22 chains flush clean on the final netlists of every level (top: tenth pass, and the ECO build on it) | `make scan-flush` |
| Flat timing across the hierarchy | no negative slack, every boundary path | base passes at SS and FF in both modes: setup +5.4 ps at SS (the `sync_valid` port path), hold +1.1 ps at FF (tenth pass); ECO (build on the tenth pass): passes at SS in both modes, hold -6.2 ps at FF in both modes on the merge's root-to-output-stage paths | `make flat-timing` |
| Static IR drop | 2% per rail, 0.5% a partition | normalizer 0.95% VDD / 0.98% VSS; merge passes; top 1.13% VDD / 1.19% VSS against its 1.5% (tenth pass); ECO 1.28% / 1.29% (build on the tenth pass) | `signoff` |
| ECO revision | 55% out, sync on the south edge at 50% in, at most 10% of the top's cells changed | on the tenth pass's base: 726 cells added, 962 moved, 4 removed (1,692, 4.4%), frozen-design check passes; not signed off (slew on one net, flat hold at FF) | `runs/aggregator_eco.rst` |

Every level came in far above its cell estimate: the normalizer at 53,678
synthesized cells against 21,000, the merge at 38,197 against 23,000, and
the top at 30,225 against 10,000. The causes are in
`runs/normalizer_first_synthesis.rst`, `runs/merge_first_synthesis.rst` and
`runs/aggregator_synthesis.rst`. No function was cut or added to move them.
The die grew with them to 512.352 x 238.95 um.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the Murphi models of the
leaf protocol and the merge node (`make model`, no error), the top-level
testbench with its reference model, coverage in CI, the RTL freeze, the
constraints of every level and mode, the partitions' flow to GDS and views
with their route repair, buffers at every partition port, the partitions'
timing, utilization and clock checks, every sign-off check of the partitions
except the normalizer's IR drop, and at the top (base revision, tenth pass)
every sign-off check that was run (setup and hold, slew and capacitance,
routing, LVS, DRC in the deck's windows, equivalence, gate-level simulation,
power, the clock checks, the IR drop) and every own check (clock insertion
and skew across partitions, the SLVT share, the channels, the scan flush
and flat timing at every corner in both modes); in the ECO revision's build
on the tenth pass, its route, setup and hold at its own budgets, the
frozen-design check, the IR drop, the clock checks, LVS, equivalence,
gate-level simulation, the rebuilt check, clock insertion and skew, the scan
flush, the SLVT share and DRC in the deck's windows.

Open: the normalizer's IR drop, and with it a whole sign-off run of the top
(its `levels` check); and the ECO revision, whose build on the tenth pass's
base misses the slew limit on one drive buffer's net (7 pins) and flat hold
at FF (-6.2 ps on the merge's root-to-output-stage paths).
`runs/partition_routing.rst`, `runs/aggregator_route.rst` and
`runs/aggregator_eco.rst` give the causes and the next steps.

## Using it

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: every level's lock, design, bench, mutants and coverage checks, the normalizer through global placement, the early sign-off check of every level, and the floorplan check with its failing case |
| `make model` | the two Murphi models (Debian's `rumur`, installed with `apt-get install rumur`) |
| `make place-normalizer`, `make final-merge`, `make final-aggregator` | a level through placement, or through routing to its final reports |
| `make final-aggregator-eco` | the ECO revision on the routed base, to its final reports, GDS and picture |
| `make own-checks` | scan flush, SLVT share, flat timing, clock skew and routed floorplan checks |
| `make signoff` | every level to GDS, the ECO revision too, the `signoff` command at every level and on the ECO revision (recording its figures), then the own checks |
| `make doc-check` | parses every document |

Every result goes under `build/`. The flow is ORFS through synthesis, then
the project's own OpenROAD stages in `flow/`. The project needs the
machine's `signoff` command (its sign-off), OpenROAD, Yosys, Verilator,
Icarus Verilog, KLayout and ORFS with the ASAP7 platform, Python 3 and
Debian's rumur.
