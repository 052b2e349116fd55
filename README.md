# Capture aggregator

The aggregator takes 112-bit capture records from sixteen 25GbE ports,
converts each record's 64-bit local timestamp to common time, and emits all
records as one stream in common-time order at up to one record per core
cycle. It is built in ASAP7 at 937.5 MHz as a top level (`aggregator`) that
holds four copies of a hardened `normalizer` partition, each with eight
`fakeregfile_128x64` SRAM macros, and one hardened `merge` partition.

![Routed normalizer partition: the eight register files in the southern columns, logic above them](runs/normalizer_routed.png)

The picture is the routed normalizer of the full build on commit ffd4710 (`runs/normalizer_routed.png`). The routed merge is `runs/merge_routed.png`;
the routed top `runs/aggregator_routed.png` and ECO revision
`runs/aggregator_eco_routed.png` are from the clean rebuild on commit ebad3f4,
with the RTL before the mends below.

## Status

**Not signed off at every level.** The normalizer and the merge pass their
sign-off on the current design. The top and its ECO revision were being
built from the same partitions at this landing, so neither has a sign-off run
or own check on the current design yet.

The RTL changed after the last complete build (commit ebad3f4) to mend four
faults found at the ports:

- A relock of a locked port lowered its bound while records converted with
  the old offset stayed queued ahead of its new ones, so after a step of
  master time back the merge stopped and `cap_ready` stayed low for
  thousands of cycles. Every relock is now a leave and a join, a join
  discards the port's records converted before it, and a port whose bound
  lies more than its allowance plus `RELOCK_LIMIT` below the reference time
  is behind and absent at its leaf (*Interface*, section "Bounds and the
  late check").
- The reference time held only while the output stage's order check was
  armed, so with `IDLE_LIMIT` = 0, before the first record out and after an
  idle timeout a relocked port still held the others. The reference is now
  the later of the last time out and the merge root's passed time, the
  highest key that has won there (*Design review*, J4 and P1 to P6).
- A `STATUS_PORT` write during a snapshot mixed two ports' servo words.
- A port that does not take part turned present at its leaf, with a stale or
  unknown key, for each record that it dropped.

The bench runs that fail before these mends and pass after them are in
`runs/join_rules.rst` and `runs/passed_time.rst`. The top's LEF abstract and
SS and FF Liberty models of both revisions, and SPEF at SS and FF for every
level, are built by `make views` and the final targets.

`make -j3 signoff` ran from an empty build folder on commit ffd4710, whose
RTL, constraints and flow are those of commit 006251e (`runs/passed_time.rst`,
"Full build on commit ffd4710"). It gave `SIGNOFF PASS normalizer` and
`SIGNOFF PASS merge` (26 checks each). The top, continued on commit 76203ad, routed with no violation and failed
sign-off on setup, hold and slew (`runs/passed_time.rst`). Every open item stands in
`signoff/pending`.

| Level | Sign-off | Open |
|---|---|---|
| `normalizer` | `SIGNOFF PASS` (26 checks), full build on ffd4710 | none |
| `merge` | `SIGNOFF PASS` (26 checks), full build on ffd4710 | none |
| `aggregator` | `SIGNOFF FAIL` on commit 76203ad: 24 checks pass, DRC, LVS and routing among them | `slack` (-63.5 ps setup at SS, -0.05 ps hold at FF), `electrical` (3 slew pins), `ir` (a `tool:` row) |
| `aggregator_eco` | not yet built on the current base | every check until its run |

The partitions' figures come from the full build on commit ffd4710
(`runs/runs.csv`, `runs/signoff.csv`). The top's are from the clean rebuild on
commit ebad3f4, with the RTL before the mends, and the ECO revision's from its
second build on the tenth pass (flow of commit 5e1d884); both stand until the
current build replaces them.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained merge rate | 1000 records per 1000 cycles | 1000 | bench run `workload` |
| Bench, mutants, coverage | every run passes; 85% and 70% of mutants; 90% lines and branches | every run passes at every level on RTL (CI) and on the partitions' routed netlists; mutants normalizer 100% / 90%, merge 90% / 90%; coverage normalizer 98.0% / 97.5%, merge 100% / 100% (ffd4710); top 96.7% / 80% mutants (commit 6ca5e30, outside CI) | `signoff`, CI |
| Normalizer setup / hold, routed | no negative slack | +13.1 ps at SS / +3.0 ps at FF, both modes (ffd4710) | `signoff` |
| Merge setup / hold, routed | no negative slack | +10.1 ps at SS / +3.2 ps at FF, both modes (ffd4710) | `signoff` |
| Top setup / hold, base | no negative slack | +33.1 ps at SS / +2.2 ps at FF (ebad3f4, RTL before the mends) | `signoff` |
| Top setup / hold, ECO | no negative slack at its own budgets | +25.5 ps at SS / +2.5 ps at FF (tenth pass) | `signoff` |
| Routing, DRC and LVS | no violation; clean | normalizer and merge: no router violation, DRC and LVS pass (ffd4710); top (ebad3f4): LVS passes, DRC failed on 1,934 M4.W.3 markers at the register-file vias, which commit 0d246af narrows, not yet built to the top | `signoff` |
| Clock insertion | at most 595 ps | 546.4 ps flat at SS (ebad3f4) | `make clock-skew` |
| Skew across partitions | at most 100 ps | 85.7 ps flat at SS (ebad3f4) | `make clock-skew` |
| Clock-pin slew at TT | at most 60 ps | normalizer 49.4 ps, merge 42.3 ps (ffd4710); top 25.0 ps (ebad3f4) | `signoff` |
| SLVT share | at most 28% | normalizer 20.5%, merge 26.9% at global route (ffd4710); flat 19.95% (ebad3f4) | flow, `make slvt-share` |
| Utilization | normalizer 52%, merge 50%, routed | normalizer 50.92%, merge 47.81% (ffd4710, sign-off's measure) | `signoff` |
| Top channels | at most 12 um | 11.88 um (ebad3f4) | `scripts/check_floorplan.tcl` |
| Scan flush | every chain | all 22 chains (ebad3f4) | `make scan-flush` |
| Flat timing across the hierarchy | no negative slack | hold -2.9 ps at FF into `u_normalizer_0` (ebad3f4; commit 87d48fc gives those paths 8 ps more) | `make flat-timing` |
| Static IR drop | 2% per rail, 0.5% a partition | normalizer 0.272%, merge 0.396% (ffd4710); top 3.48% / 3.57% in sign-off (a `tool:` row), 1.12% / 0.89% by the own check (ebad3f4) | `signoff`, `make ir-spread` |
| Power | | normalizer 67.8 mW, merge 10.5 mW (ffd4710) | `signoff` |
| ECO revision | 55% out, sync on the south edge at 50% in, at most 10% of the top's cells changed | 1,794 of 38,474 top cells (4.7%) on the tenth pass, frozen-design check passes | `runs/aggregator_eco.rst` |

Every level came in far above its cell estimate (normalizer 59,831
synthesized cells against 21,000, merge 39,387 against 23,000, top 31,010
against 10,000). The causes are in the first-synthesis records in
`runs/`. No function was cut or added to move them.

**The RTL was frozen at commit f0e3a4a** (`runs/rtl_freeze_review.rst`) and
changed after the freeze by the four mends above.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the Murphi models of the
leaf protocol and the merge node (`make model`, no error), the top-level
testbench with its reference model and the tests of the four mends, the
four-state check with traffic on a disabled port, the constraints of every
level and mode, the flow of every level to GDS and views, and the sign-off of
both partitions on the current design.

Open, each in `signoff/pending`:

- The top and its ECO revision on the current design: no sign-off run and
  no own check yet.
- The top's IR drop in sign-off, a fault of the command (`tool:` row); the
  own check (`make ir-spread`) stands in.
- The top's DRC (M4.W.3 at the register-file vias on commit ebad3f4) and its
  flat hold at FF (-2.9 ps on commit ebad3f4), both mended in the flow and
  not yet measured on a built top.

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
