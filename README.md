# Capture aggregator

The aggregator takes 112-bit capture records from sixteen 25GbE ports,
converts each record's 64-bit local timestamp to common time, and emits all
records as one stream in common-time order at up to one record per core
cycle. It is built in ASAP7 at 937.5 MHz as a top level (`aggregator`) that
holds four copies of a hardened `normalizer` partition, each with eight
`fakeregfile_128x64` SRAM macros, and one hardened `merge` partition.

![Routed normalizer partition: the eight register files in the southern columns, logic above them](runs/normalizer_routed.png)

The picture is the routed normalizer (`runs/normalizer_routed.png`). The routed merge is `runs/merge_routed.png`
and the routed top `runs/aggregator_routed.png`.

## Status

**The merge is signed off** (`SIGNOFF PASS merge`, 27 checks passed). The
normalizer and the top are not. Both partitions were rebuilt in this pass with
their scan chains restitched along the clock leaves after the tree, which
took the normalizer's hold buffers from 9,212 to 4,366 and its core to 51.8%
against 52%. Each routed with no violation, and the new route repair stage
closed their last hold picoseconds by threshold swaps alone, with every wire
kept. Sign-off on the normalizer passes every check but its IR drop (0.98%
against the partition's 0.5%, a limit that reads as misstated, see
`signoff/pending`); the merge passes every check. The top went through two passes. The
fourth, with straight trunk guides, gated banks left at the tree's own
arrival and a per-layer routing reserve, routed clean and took the extracted
setup from -3,205.5 to -1,235.9 ps. The fifth closes the gaps beside the
normalizers to the top's wires, routes the clock nets alone first and
registers the event lines beside their counters (an RTL change). It stopped
at 40 router rounds with 20 violations, 19 of them against the gaps' closure
where cells sat on the gaps' lowest rows (now kept out by the floorplan), and
on its extracted routes it misses setup by 449.9 ps at SS, on the AHB-Lite
read multiplexer, and hold by 28.6 ps at FF. Its sign-off run finds LVS and
the power grid clean. The route repair stage was not yet run on the top
(`runs/aggregator_route.rst`). The RTL is not frozen
(`runs/rtl_freeze_review.rst`). Every open item stands in `signoff/pending`.

Figures come from `runs/runs.csv`, `runs/signoff.csv` and the records beside
them. The partitions' are from their sign-off runs on the flow of commit
8756f9d (route repair) over the rebuild of commit ffa658f. The top's are from
its fifth pass (flow of commit 40059d4 with the RTL of commit 56190f3, placed
and built on the third build's partition views), timed and run through `signoff` on the
rebuilt partitions' views.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained merge rate | 1000 records per 1000 cycles | 1000 | bench run `workload` |
| Bench, mutants, coverage | every run passes; 85% and 70% of mutants; 90% lines and branches | every run passes at every level on RTL (CI) and on the routed partitions' netlists; normalizer mutants 90% / 90%, coverage 97.9% / 97.3% | `signoff` |
| Normalizer setup / hold, routed | no negative slack | +16.3 ps at SS / +14.3 ps at SS and +3.2 ps at FF | `signoff`, `runs/partition_routing.rst` |
| Merge setup / hold, routed | no negative slack | +54.3 ps at SS / +10.7 ps at SS and +3.9 ps at FF | `signoff`, `runs/partition_routing.rst` |
| Top setup / hold | no negative slack | -449.7 ps at SS (46 endpoints, the AHB-Lite read) / -28.6 ps at FF, `signoff` on the fifth pass's routes; flat, -449.7 ps / -21.4 ps | `signoff`, `make flat-timing` |
| Top routing | no overflow, no router violation | CUGR: 2,522 wire overflow; detailed route stopped at 40 rounds with 20 violations | `runs/aggregator_route.rst` |
| DRC and LVS | clean | normalizer and merge clean; top LVS clean; top DRC finds 24,129 V6 spacing markers in the supply via arrays of its M2-to-M7 connection, which has no cut pitch | `signoff` |
| Clock insertion | at most 595 ps | 557.5 ps flat at SS to the farthest register (in `u_normalizer_2`) | `make clock-skew` |
| Skew across partitions | at most 100 ps | 76.5 ps flat at SS from the earliest register to the latest (481.0 to 557.5 ps); means: top 498.5 ps, normalizers 504.4 to 537.3 ps, merge 520.5 ps | `make clock-skew` |
| Clock-pin slew at TT | at most 60 ps | normalizer 55.4 ps; the merge passes; top 87.8 ps on 84 pins of the gated snapshot bank | `signoff` |
| SLVT share | at most 28% | normalizer 21.1%, merge 27.9%, top 3.6%, flat 20.0% | `make slvt-share` |
| Utilization | normalizer 52%, merge 50%, routed | normalizer 51.8%, merge 46.7% | `scripts/check_floorplan.tcl` |
| Top channels | at most 12 um | 11.88 um on the routed top | `scripts/check_floorplan.tcl` |
| Scan flush | every chain | all 22 chains flush clean on the final netlists of every level | `make scan-flush` |
| Static IR drop | 2% per rail, 0.5% a partition | normalizer 0.95% VDD / 0.98% VSS; merge passes; top reads volts of drop at the channels' east edge, cause not yet found | `signoff` |
| ECO revision | 55% out, sync on the south edge at 50% in | not started | open |

Every level came in far above its cell estimate: the normalizer at 53,678
synthesized cells against 21,000, the merge at 38,197 against 23,000, and
the top at 30,225 against 10,000. The causes are in
`runs/normalizer_first_synthesis.rst`, `runs/merge_first_synthesis.rst` and
`runs/aggregator_synthesis.rst`. No function was cut or added to move them.
The die grew with them to 512.352 x 238.95 um.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the Murphi models of the
leaf protocol and the merge node (`make model`, no error), the top-level
testbench with its reference model, coverage in CI, the constraints of every
level and mode, the partitions' flow to GDS and views with their route repair,
buffers at every partition port, the partitions' timing, utilization and
clock checks, and every sign-off check of the partitions except the
normalizer's IR drop.

Open: the normalizer's IR drop, the top's timing, clock-pin slew, slew and
routing on its routes, its DRC and IR drop, flat timing (which fails with the top's misses), the
RTL freeze, and the ECO revision. `runs/partition_routing.rst` and `runs/aggregator_route.rst` give
the causes and the next steps.

## Using it

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: every level's lock, design, bench, mutants and coverage checks, the normalizer through global placement, the early sign-off check of every level, and the floorplan check with its failing case |
| `make model` | the two Murphi models (Debian's `rumur`, installed with `apt-get install rumur`) |
| `make place-normalizer`, `make final-merge`, `make final-aggregator` | a level through placement, or through routing to its final reports |
| `make own-checks` | scan flush, SLVT share, flat timing, clock skew and routed floorplan checks |
| `make signoff` | every level to GDS, the `signoff` command at every level (recording its figures), then the own checks |
| `make doc-check` | parses every document |

Every result goes under `build/`. The flow is ORFS through synthesis, then
the project's own OpenROAD stages in `flow/`. The project needs the
machine's `signoff` command (its sign-off), OpenROAD, Yosys, Verilator,
Icarus Verilog, KLayout and ORFS with the ASAP7 platform, Python 3 and
Debian's rumur.
