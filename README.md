# Capture aggregator

The aggregator takes 112-bit capture records from sixteen 25GbE ports,
converts each record's 64-bit local timestamp to common time, and emits all
records as one stream in common-time order at up to one record per core
cycle. It is built in ASAP7 at 937.5 MHz as a top level (`aggregator`) that
holds four copies of a hardened `normalizer` partition, each with eight
`fakeregfile_128x64` SRAM macros, and one hardened `merge` partition.

![Routed normalizer partition: the eight register files in the southern columns, logic above them](runs/normalizer_routed.png)

The picture is the routed normalizer (`runs/normalizer_routed.png`). The
routed merge is `runs/merge_routed.png` and the placed top
`runs/aggregator_placed.png`.

## Status

**Nothing is signed off.** Both partitions are routed with no router
violation, filled, extracted and streamed to GDS, and `signoff run` has run on
each in every mode and corner: DRC, LVS, equivalence, gate-level simulation,
antenna, grid and the rest pass, and each is left open on timing and a few
electrical items (below). The top is placed and its clock tree built and
repaired, but its global route does not clear: the sync and configuration
buses that the top broadcasts to all four normalizers do not fit the 12 um
middle channel beside the rest of its wiring. The top therefore has no
routed database, GDS or sign-off run yet
(`runs/aggregator_clock_tree.rst`). The RTL is not frozen: the top's route
calls for a narrower configuration path to the normalizers first
(`runs/rtl_freeze_review.rst`). Every open item stands in `signoff/pending`.

Figures come from `runs/runs.csv`, `runs/signoff.csv` and the records beside
them. The partitions' figures are from the sign-off runs of commit 6fd1b61's
flow on the RTL of commit 3ee0b2c; the top's are from its tree stages of the
same flow, on the partitions' early views.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained merge rate | 1000 records per 1000 cycles | 1000 | bench run `workload` |
| Bench, mutants, coverage | every run passes; 85% and 70% of mutants; 90% lines and branches | every run passes at every level, on RTL and on the routed partitions' netlists; coverage 98.7% / 98.4% (top), 98.0% / 97.5% (normalizer), 100% (merge) | `signoff` |
| Normalizer setup / hold at SS, routed | no negative slack | -11.0 ps / -41.5 ps (hold -38.1 ps at FF) | `runs/partition_routing.rst` |
| Merge setup / hold at SS, routed | no negative slack | -7.0 ps / -2.0 ps (hold -6.9 ps at FF) | `runs/partition_routing.rst` |
| Top setup / hold at SS, after the tree | no negative slack | +2.9 ps / -5.4 ps on placement estimates; not routed | `runs/aggregator_clock_tree.rst` |
| DRC and LVS | clean | normalizer and merge clean; top not streamed | `signoff` |
| Clock insertion | at most 595 ps | northeast normalizer's farthest register 558 ps (pin 266.8 ps plus the routed view's 291.5 ps); the top's own registers up to 628 ps | `runs/aggregator_clock_tree.rst` |
| Skew across partitions | at most 100 ps | top registers 80 ps after the partitions' at SS, by design (see the record); flat skew not measured | open |
| Clock-pin slew at TT | at most 60 ps | normalizer 81.8 ps at 5 of 8,326 pins; merge 44.7 ps | `signoff` |
| SLVT share | at most 28% | normalizer 22.3%, merge 24.8%, top 5.0% (its clock tree alone), flat 20.3% | `make slvt-share` |
| Utilization | normalizer 52%, merge 50%, routed | 49.8% and 50.0% | `signoff` |
| Top channels | at most 12 um | 11.88 um | `scripts/check_floorplan.tcl` |
| Scan flush | every chain | every chain at every level flushes clean in Verilator (top: 22 chains, on its repaired tree) | `make scan-flush` |
| Static IR drop | 2% per rail, 0.5% a partition | normalizer 0.95% VDD / 0.98% VSS; merge 0.25%; top not run | `signoff` |
| ECO revision | 55% out, sync on the south edge at 50% in | not started | open |

Every level came in far above its cell estimate: the normalizer at 51,915
synthesized cells against 21,000, the merge at 38,197 against 23,000, and
the top at 29,758 against 10,000. The causes are in
`runs/normalizer_first_synthesis.rst`, `runs/merge_first_synthesis.rst` and
`runs/aggregator_synthesis.rst`. No function was cut or added to move them.
The die grew with them to 512.352 x 234.09 um.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the Murphi models of the
leaf protocol and the merge node (`make model`, no error), the RTL of every
level as far as the partitions go, the top-level testbench with its reference
model, coverage in CI, the constraints of every level and mode, the
partitions' flow to GDS and views, and every sign-off check of the partitions
except those listed below.

Open: the partitions' timing (hold at input registers on late leaves, a
setup miss at one output and at the merge's slot clock gates), the
normalizer's clock-pin slew, port-register skew and IR drop, buffers at the
partitions' ports, the top's routing (the broadcast buses need fewer wires)
and everything after it (GDS, sign-off, flat timing, flat skew), the RTL
freeze, the top's insertion and skew targets, and the ECO revision.
`runs/partition_routing.rst` and `runs/aggregator_clock_tree.rst` give the
causes and the next steps.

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
