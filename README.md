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
each in every mode and corner. DRC, LVS, equivalence, gate-level simulation,
grid, crossings, clocks, IR drop (merge) and the rest pass; each is left open
on timing and a few electrical items (below). The top's global route had not
cleared because the configuration and status buses to the normalizers ran
along the 12 um middle channel; they now go as 32-bit words. The top is
routed globally by CUGR, whose layer assignment uses M7 over the merge where
FastRoute's did not, and which starts at M1 so that it routes on M2 too
(1,536 wire overflow, `runs/aggregator_route.rst`). Its first detailed route
stalled near 230 violations in the north strip among the capture ports'
buffers and was stopped, so the top has no routed database, GDS or sign-off
run yet, and its timing on the global routes is far from met. The RTL is not
frozen (`runs/rtl_freeze_review.rst`). Every open item stands in `signoff/pending`.

Figures come from `runs/runs.csv`, `runs/signoff.csv` and the records beside
them. The partitions' figures are from the sign-off runs of this pass, on the
RTL of commit 4a12e05 and the flow of commit 61180ff. The top's are from the
flow of commit bded103 (scan restitch, CUGR from M1) on the partitions' views
of the first normalizer build of this pass (commit 61180ff), except the
stopped detailed route, which ran on the flow of commit 5e30fb8.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained merge rate | 1000 records per 1000 cycles | 1000 | bench run `workload` |
| Bench, mutants, coverage | every run passes; 85% and 70% of mutants; 90% lines and branches | every run passes at every level, on RTL and on the routed partitions' netlists; coverage 98.8% / 98.6% (top), 97.9% / 97.3% (normalizer), 100% (merge) | `signoff` |
| Normalizer setup / hold, routed | no negative slack | -18.3 ps at SS / -12.0 ps at FF (106 scan-in endpoints) | `runs/partition_routing.rst` |
| Merge setup / hold, routed | no negative slack | -19.5 ps at SS / -5.7 ps at FF | `runs/partition_routing.rst` |
| Top setup / hold at SS | no negative slack | +3.9 ps / +2.3 ps after the tree on placement estimates; -1,493.2 ps / -116.0 ps on CUGR's global routes, with no repair on them yet | `runs/aggregator_route.rst` |
| Top routing | no overflow, no router violation | CUGR: 1,536 wire overflow; the first detailed route, from earlier guides, stopped near 230 violations, most in the north strip at the capture ports | `runs/aggregator_route.rst` |
| DRC and LVS | clean | normalizer and merge clean; top not streamed | `signoff` |
| Clock insertion | at most 595 ps | northeast normalizer's farthest register 581 ps (pin 280.7 ps plus the rebuilt view's 300.6 ps); the top's own registers up to 630.9 ps | `runs/aggregator_clock_tree.rst` |
| Skew across partitions | at most 100 ps | top registers about 80 ps after the partitions' at SS, by design; flat skew not measured | open |
| Clock-pin slew at TT | at most 60 ps | both partitions pass `signoff`'s clock checks | `signoff` |
| SLVT share | at most 28% | normalizer 21.1%, merge 25.8%, top 3.9%, flat 19.5% | `make slvt-share` |
| Utilization | normalizer 52%, merge 50%, routed | 51% and 50% | final reports |
| Top channels | at most 12 um | 11.88 um | `scripts/check_floorplan.tcl` |
| Scan flush | every chain | every chain at every level flushes clean in Verilator on this pass's netlists (top: 22 chains, on its global-route database before the restitch) | `make scan-flush` |
| Static IR drop | 2% per rail, 0.5% a partition | normalizer 0.95% VDD / 0.98% VSS; merge passes; top not run | `signoff` |
| ECO revision | 55% out, sync on the south edge at 50% in | not started | open |

Every level came in far above its cell estimate: the normalizer at 53,678
synthesized cells against 21,000, the merge at 38,197 against 23,000, and
the top at 30,225 against 10,000. The causes are in
`runs/normalizer_first_synthesis.rst`, `runs/merge_first_synthesis.rst` and
`runs/aggregator_synthesis.rst`. No function was cut or added to move them.
The die grew with them to 512.352 x 234.09 um.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the Murphi models of the
leaf protocol and the merge node (`make model`, no error), the top-level
testbench with its reference model, coverage in CI, the constraints of every
level and mode, the partitions' flow to GDS and views, buffers at every
partition port, the partitions' clock checks, and every sign-off check of the
partitions except those listed below.

Open: the partitions' timing (a setup miss at the normalizer's servo decode
and at the merge's slot clock gates, hold on scan-in paths at FF), slew at a
few routed pins, the normalizer's IR drop, the top's detailed route and
everything after it (GDS, sign-off, flat timing, flat skew), the top's timing
on its routes, the RTL freeze, the top's insertion and skew targets, and the
ECO revision. `runs/partition_routing.rst` and `runs/aggregator_route.rst`
give the causes and the next steps.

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
