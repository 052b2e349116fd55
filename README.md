# Capture aggregator

The aggregator takes 112-bit capture records from sixteen 25GbE ports,
converts each record's 64-bit local timestamp to common time, and emits all
records as one stream in common-time order at up to one record per core
cycle. It is built in ASAP7 at 937.5 MHz as a top level (`aggregator`) that
holds four copies of a hardened `normalizer` partition, each with eight
`fakeregfile_128x64` SRAM macros, and one hardened `merge` partition.

![Routed normalizer partition: the eight register files in the southern columns, logic above them](runs/normalizer_routed.png)

The picture is the routed normalizer (`runs/normalizer_routed.png`). The
routed merge is `runs/merge_routed.png`. The routed pictures of the top and
its ECO revision (`runs/aggregator_routed.png`,
`runs/aggregator_eco_routed.png`) are from the clean rebuild on commit
ebad3f4, an earlier RTL, until a build of the current design replaces them.

## Status

**Not signed off.** Every figure below names the build that gave it. The
full build on commit dd42972 (`make -j3 signoff` from an empty build folder,
`runs/last_repair.rst`) gave `SIGNOFF PASS` for both partitions; its top was
in its route repair when the machine was replaced. A second full build from
an empty folder, on commit 717a258 (the same flow, RTL and constraints), gave
both partitions `SIGNOFF PASS` again and the same top up to global route. At
this landing its top has routed with no violation and is in its route
repair, so the last repair stage of commit dd42972 has still never run on a
top. A full build from an empty folder takes longer than a working session
on this machine: the partitions, side by side, took 2 h 40 min to their
final databases, and the top's detailed route alone 2 h 22 min.

| Level | Last sign-off run | Open |
|---|---|---|
| `normalizer` | `SIGNOFF PASS` (26 checks), builds on dd42972 and 717a258 | none |
| `merge` | `SIGNOFF PASS` (26 checks), builds on dd42972 and 717a258 (on the second, after its first run's timing audit passed the 60-minute time-out; patience 3 from commit 0faed7d) | none |
| `aggregator` | `SIGNOFF FAIL` on commit 76203ad (24 checks pass, LVS and routing among them; `drc`, `slack` and `electrical` fail, `drc` only because its pending row then matched no marker), RTL as now | `slack`, `electrical`, `ir` (a `tool:` row); neither full build on the flow of dd42972, with its last repair stage, has brought the top to sign-off |
| `aggregator_eco` | `SIGNOFF OPEN` on the tenth pass (flow of commit 5e1d884), RTL before the current one | every check, until a build on the current base |

| Target | Specification | Measured | Build |
|---|---|---|---|
| Sustained merge rate | 1000 records per 1000 cycles | 1000 | bench run `workload`, dd42972 |
| Bench, mutants, coverage | every run passes; 85% and 70% of mutants; 90% lines and branches | every run passes on RTL and on the partitions' routed netlists; mutants normalizer 100% / 90%, merge 90% / 90%; lines and branches normalizer 98.0% / 97.5%, merge 100% / 100% | dd42972 |
| Normalizer setup / hold | no negative slack | +13.1 ps at SS / +3.0 ps at FF | dd42972 |
| Merge setup / hold | no negative slack | +14.6 ps at SS / +3.7 ps at FF | dd42972 |
| Top setup / hold, base | no negative slack | -63.5 ps at SS / -0.05 ps at FF | 76203ad |
| Top setup / hold, ECO | no negative slack at its own budgets | +25.5 ps at SS / +2.5 ps at FF | tenth pass, RTL before the current one |
| Routing, DRC and LVS | no violation; clean | normalizer and merge clean (dd42972); top: routing and LVS clean, DRC found no marker but the check failed on a pending row that matched nothing (76203ad) | `signoff` |
| Slew and capacitance | 0.32 ns and the cells' limits | normalizer and merge: no pin over (dd42972); top: 3 pins over the slew limit, worst 0.363 ns (76203ad) | `signoff` |
| Clock insertion | at most 595 ps | 546.4 ps flat at SS | ebad3f4, `make clock-skew` |
| Skew across partitions | at most 100 ps | 85.7 ps flat at SS | ebad3f4, `make clock-skew` |
| Clock-pin slew at TT | at most 60 ps | normalizer 49.4 ps, merge 44.5 ps (dd42972); top 30.0 ps (76203ad) | `signoff` |
| SLVT share | at most 28% | normalizer 20.5%, merge 26.9% at global route (dd42972); flat 19.95% (ebad3f4) | flow, `make slvt-share` |
| Utilization | normalizer 52%, merge 50% | normalizer 50.92%, merge 47.81% | dd42972, `signoff` |
| Top channels | at most 12 um | 11.88 um | ebad3f4, `scripts/check_floorplan.tcl` |
| Scan flush | every chain | all 22 chains | ebad3f4, `make scan-flush` |
| Flat timing across the hierarchy | no negative slack | hold -2.9 ps at FF into `u_normalizer_0` | ebad3f4, `make flat-timing` |
| Static IR drop | 2% per rail, 0.5% a partition | normalizer 0.272%, merge 0.395% (dd42972); top 3.42% / 3.39% in sign-off, a `tool:` row (76203ad); 1.12% / 0.89% by the own check (ebad3f4) | `signoff`, `make ir-spread` |
| Power | | normalizer 67.8 mW, merge 10.5 mW (dd42972); top in all 290.0 mW (76203ad) | `signoff` |
| ECO revision | 55% out, sync on the south edge at 50% in, at most 10% of the top's cells changed | 1,794 of 38,474 top cells (4.7%), frozen-design check passes | tenth pass |

Every level came in far above its cell estimate (normalizer 59,831
synthesized cells against 21,000, merge 39,387 against 23,000, top 31,010
against 10,000). The causes are in the first-synthesis records in `runs/`.
No function was cut or added to move them.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the Murphi models of the
leaf protocol and the merge node (`make model`, no error), the top-level
testbench with its reference model, the four-state check, the constraints of
every level and mode, and the sign-off of both partitions on the current
design with their GDS, LEF abstracts, SS and FF Liberty models and SPEF.

Open, each in `signoff/pending`:

- The top on the current design: its last sign-off run (commit 76203ad)
  failed on setup, hold and slew, which the last repair stage of commit
  dd42972 addresses; no build on that commit's flow has reached the stage.
- The ECO revision on the current base: not built.
- The top's LEF abstract, Liberty models and SPEF, base and ECO, from a final
  database of the current design (`make views-aggregator`,
  `make views-aggregator-eco` and the final targets build them).
- The top's IR drop in sign-off, a fault of the command (`tool:` row); the
  own check (`make ir-spread`) stands in.
- The own checks on the current design's top (flat timing, clock skew,
  scan flush, routed floorplan, drop).

## Using it

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: every level's lock, design, bench, mutants and coverage checks, the normalizer through global placement, the early sign-off check of every level, and the floorplan check with its failing case |
| `make model` | the two Murphi models (Debian's `rumur`, installed with `apt-get install rumur`) |
| `make place-normalizer`, `make final-merge`, `make final-aggregator` | a level through placement, or through routing to its final reports |
| `make final-aggregator-eco` | the ECO revision on the routed base, to its final reports, GDS and picture |
| `make views` | every level's LEF abstract and Liberty models (`views-LEVEL` for one level); the final targets write SPEF at SS and FF |
| `make own-checks` | scan flush, SLVT share, flat timing, clock skew, routed floorplan and top-level drop checks |
| `make own-checks-eco` | scan flush, SLVT share, flat timing, clock skew and top-level drop on the ECO revision, against its own constraints |
| `make signoff` | every level to GDS, the ECO revision too, the `signoff` command at every level and on the ECO revision (recording its figures, each level's run starting once that level is built), then the own checks of both revisions; `make -j3 signoff` runs the partitions side by side |
| `make doc-check` | parses every document |

Every result goes under `build/`. The flow is ORFS through synthesis, then
the project's own OpenROAD stages in `flow/`. The project needs the
machine's `signoff` command (its sign-off), OpenROAD, Yosys, Verilator,
Icarus Verilog, KLayout and ORFS with the ASAP7 platform, Python 3 and
Debian's rumur.
