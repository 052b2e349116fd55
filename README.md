# Capture aggregator

The aggregator takes 112-bit capture records from sixteen 25GbE ports,
converts each record's 64-bit local timestamp to common time, and emits all
records as one stream in common-time order at up to one record per core
cycle. It is built in ASAP7 at 937.5 MHz as a top level (`aggregator`) that
holds four copies of a hardened `normalizer` partition, each with eight
`fakeregfile_128x64` SRAM macros, and one hardened `merge` partition.

![Routed normalizer partition: the eight register files in the southern columns, logic above them](runs/normalizer_routed.png)

The picture is the routed normalizer of the clean rebuild on commit ebad3f4 (`runs/normalizer_routed.png`). The routed merge is `runs/merge_routed.png`,
the routed top `runs/aggregator_routed.png`, and the routed ECO revision
`runs/aggregator_eco_routed.png`.

## Status

**Not signed off.** The RTL changed after the last full build. Commits
0c492c9, eecd296, 9774442, 1ce23f3 and 8816a82 mend four faults found at the
ports:

- A relock of a locked port lowered its bound while records converted with
  the old offset stayed queued ahead of its new ones. After a step of master
  time back the merge stopped and `cap_ready` stayed low for thousands of
  cycles, and a port relocked ahead and back lost its punctual records. Every
  relock is now a leave and a join, a join discards the port's records
  converted before it (they leave with the new `merged_discarded` and the
  output stage drops and counts them), and a port whose bound lies more than
  its allowance plus `RELOCK_LIMIT` below the reference time is behind and
  absent at its leaf (*Interface*, section "Bounds and the late check";
  *Design review*, R15 and J1 to J10).
- That reference was the last time out, which the output stage holds only
  while its order check is armed. With `IDLE_LIMIT` = 0, before the first
  record out, after an idle timeout and through any idle time, a port
  relocked 20 us back still held the others (records waited up to 16,303
  cycles at the pins). The merge's root now keeps a passed time, the highest
  key that has won there, and the reference is the later of the two
  (*Design review*, J4 and P1 to P6).
- A `STATUS_PORT` write during a snapshot mixed two ports' servo words.
- A port that does not take part turned present at its leaf, with a stale or
  unknown key, for each record that it dropped.

The bench runs that fail before these commits and pass after them are in
`runs/join_rules.rst` and `runs/passed_time.rst`. The normalizer's outline is
119.232 x 186.84 um and the die 512.352 x 248.13 um (commit 93a266d).

The machine that held the earlier builds was replaced. A `make -j3 signoff`
of commit 9774442 gave `SIGNOFF PASS merge` (setup +36.3 ps at SS, hold
+3.8 ps at FF, SLVT 27.0%) and `SIGNOFF FAIL normalizer`: setup -14.4 ps at
SS on the servo's replace select, 0.522% of VSS drop against its 0.5% share
on a bottom rail that pdngen had left with a via every 20.7 um, and mutants
at 80% with that commit's bench. Commit 1ce23f3 moves the select behind the
adders and blocks the rows beside rail stretches far from a via
(`runs/passed_time.rst`). The machine stopped in the top's route repair. A
`make -j3 signoff` of commit 37b4f88 was under way at this landing, so no
level of the current design is signed off yet, and the own checks have not
run on it.

The top's LEF abstract and SS and FF Liberty models of both revisions, and
SPEF at SS and FF for every level, are now built by `make views` and the
final targets (commit 4ea6b4b). They were run on the routed top of the
9774442 build before its route repair, not yet on a final database.

The figures below are from the clean rebuild on commit ebad3f4, with the RTL
before these commits, and stand until the new build replaces them. That
build (`runs/clean_rebuild.rst`) gave:

| Level | Sign-off | Open |
|---|---|---|
| `normalizer` | `SIGNOFF PASS` (26 checks) | none |
| `merge` | `SIGNOFF PASS` (26 checks), netlist and DEF equal to the recorded build | none |
| `aggregator` | `SIGNOFF FAIL` (26 checks pass) | `drc` (M4.W.3 in the normalizers), `ir` (a `tool:` row) |
| `aggregator_eco` | built on this base to its final reports (placement changed 1,601 of 38,635 top cells, 4.1%; flow timing setup +27.6 ps at SS, hold +2.0 ps at FF); no sign-off run | |

The top failed DRC on one rule, in the normalizers alone. The vias from each
register file's M5 straps to its M4 supply bars (added by commit ebad3f4 to
meet the normalizer's 0.5% drop share) drew M4 0.096 um tall, four times
the M4 width, and since the register file's cell is empty in the GDS, that
shape stands alone and breaks M4.W.3 (1,934 markers in the deck's 250
windows). The normalizer's own run takes the register file as a black box
with its LEF pins and passes. Commit 0d246af narrows those vias to 0.072 um
on M4 (`runs/power_grid.rst`, "Vias onto the register files' bars"). No
build on that commit has reached the top yet, so it is the new build that
tests both the rule and the normalizer's drop.

Every other check of the top passed on that rebuild: setup +33.1 ps at SS and
hold +2.2 ps at FF in both modes, slew (worst 0.280 ns against 0.32), clock
slew 25.0 ps at TT, routing with no violation, LVS, equivalence, bench,
coverage, mutants, gate-level simulation, power (287.6 mW), the grid and
`levels`. The top's IR drop stays open as a fault of the command: it reads
3.48% on VDD and 3.57% on VSS against the top's 1.5% share, because it feeds
each partition's current into the middle of each of its supply straps, where
the partition draws it all along them, and a probe of that analysis still
read 1.22% and 1.52% with every layer from V6 up ideal
(`runs/power_grid.rst`). The project's own check (`make ir-spread`), which
spreads that current along the straps, stands in.

**The RTL was frozen at commit f0e3a4a** (`runs/rtl_freeze_review.rst`) and
changed after the freeze by the four mends above.

The ECO revision (`runs/aggregator_eco.rst`) is built on the base's routed
database by `make final-aggregator-eco`: the sync pins move to the south
edge, their 133 input flops and port cells follow them into the south
channel, beside the output stage's clock leaves, the long nets to the
distribution stage are laid along the south channel with their own
repeaters, and the whole top is routed again in detail and repaired on the
routed wires. On the tenth pass's base (flow of commit 5e1d884) it changed
1,794 of the top's 38,474 cells (4.7%), and its whole sign-off run passed
every check but the IR drop and `levels`, among them the frozen-design
check and setup and hold in both modes at its own budgets (+25.5 ps at SS,
+2.5 ps at FF). Its build on the rebuild's base wrote a new frozen-design
table (34 names that the change may alter), committed as
`signoff/aggregator_eco_frozen.toml`.

Every open item stands in `signoff/pending`. Figures come from
`runs/runs.csv`, `runs/signoff.csv` and the records beside them. The
partitions' and the base top's are from the clean rebuild on commit ebad3f4
(RTL of commit f0e3a4a) and its sign-off runs. The ECO revision's are from
its second build on the tenth pass (flow of commit 5e1d884), until the
rebuild's ECO is recorded.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained merge rate | 1000 records per 1000 cycles | 1000 | bench run `workload` |
| Bench, mutants, coverage | every run passes; 85% and 70% of mutants; 90% lines and branches | every run passes at every level on RTL (CI and the whole runs), on the routed partitions' netlists and on the top's netlists of both revisions; mutants on the changed RTL: normalizer 100% / 90% and top 96.7% / 80% (commit 6ca5e30, run outside CI), merge 90% / 85% (its sign-off on commit 9774442); coverage, on the RTL before the mends: normalizer 97.9% / 97.3%, merge 100% / 100%, top 98.8% / 98.6% | `signoff`, CI |
| Normalizer setup / hold, routed | no negative slack | +3.3 ps at SS / +1.8 ps at SS and +2.6 ps at FF, both modes (clean rebuild on ebad3f4) | `signoff`, `runs/clean_rebuild.rst` |
| Merge setup / hold, routed | no negative slack | +54.3 ps at SS / +11.5 ps at SS and +3.9 ps at FF, both modes (clean rebuild on ebad3f4) | `signoff`, `runs/clean_rebuild.rst` |
| Top setup / hold, base | no negative slack | +33.1 ps at SS / +14.3 ps at SS and +2.2 ps at FF, both modes (clean rebuild on ebad3f4) | `signoff`, `runs/clean_rebuild.rst` |
| Top setup / hold, ECO | no negative slack at its own budgets | +25.5 ps at SS / +15.9 ps at SS and +2.5 ps at FF, both modes (second build on the tenth pass) | `signoff`, `runs/aggregator_eco.rst` |
| Top routing | no overflow, no router violation | base (clean rebuild on ebad3f4) and ECO (second build on the tenth pass): no router violation, no open or short; CUGR wire overflow before detailed routing 2,218 (base) and 2,375 (ECO's full route) | `signoff` |
| DRC and LVS | clean | normalizer and merge pass (clean rebuild on ebad3f4); top LVS passes, and its DRC fails on 1,934 M4.W.3 markers at the normalizers' register-file vias in the deck's 250 windows (fixed in commit 0d246af, rebuild under way); the ECO revision passed both on the tenth pass; the top's LVS traces the partitions to their pins, and their own runs check inside them | `signoff` |
| Clock insertion | at most 595 ps | 546.4 ps flat at SS to the farthest register (in `u_normalizer_2`), clean rebuild on ebad3f4; ECO 564.1 ps (second build on the tenth pass) | `make clock-skew` |
| Skew across partitions | at most 100 ps | 85.7 ps flat at SS from the earliest register to the latest (460.7 to 546.4 ps); means: top 480.1 ps, normalizers 493.1 to 519.1 ps, merge 496.0 ps (clean rebuild on ebad3f4); ECO 79.5 ps (second build on the tenth pass) | `make clock-skew` |
| Clock-pin slew at TT | at most 60 ps | normalizer 46.6 ps, merge 45.3 ps, top 25.0 ps (clean rebuild on ebad3f4); ECO 35.0 ps (second build on the tenth pass) | `signoff` |
| Slew and capacitance | Liberty's and the SDC's limits | every level passes at every corner in both modes (worst at SS: normalizer 0.286 ns, merge 0.305 ns, top 0.280 ns against 0.32, clean rebuild on ebad3f4; ECO 0.300 ns, second build on the tenth pass); none over capacitance | `signoff` |
| SLVT share | at most 28% | normalizer 21.1%, merge 27.9%, top 3.3%, flat 19.95% (clean rebuild on ebad3f4); ECO 3.3% and 19.9% (second build on the tenth pass) | `make slvt-share`, `make own-checks-eco` |
| Utilization | normalizer 52%, merge 50%, routed | normalizer 52.1% (missed; 51.8% on the tenth pass), merge 46.7% (clean rebuild on ebad3f4) | `scripts/check_floorplan.tcl` |
| Top channels | at most 12 um | 11.88 um on the routed top (clean rebuild on ebad3f4) | `scripts/check_floorplan.tcl` |
| Scan flush | every chain | all 22 chains flush clean on the final netlists of every level (clean rebuild on ebad3f4, and the ECO's second build on the tenth pass) | `make scan-flush`, `make own-checks-eco` |
| Flat timing across the hierarchy | no negative slack, every boundary path | base: setup met at SS and FF in both modes (+6.3 ps at SS), hold met at SS (+13.1 ps) and missed at FF in the functional mode (-2.9 ps into `u_normalizer_0`, -2.2 ps into `u_normalizer_3`; fixed in commit 87d48fc, rebuild under way), clean rebuild on ebad3f4; ECO passes at SS and FF in both modes: setup +16.5 ps at SS, hold +2.5 ps at FF (second build on the tenth pass) | `make flat-timing`, `make own-checks-eco` |
| Static IR drop | 2% per rail, 0.5% a partition | normalizer 0.26% VDD / 0.39% VSS, merge 0.20% / 0.28% (both pass); top, with the partitions' current: sign-off 3.48% VDD / 3.57% VSS against its 1.5% (open, a `tool:` row), own check with that current spread along the partitions' straps 1.12% / 0.89% (passes), so the levels add up to 1.38% and 1.28% against 2% (clean rebuild on ebad3f4) | `signoff`, `make ir-spread` |
| ECO revision | 55% out, sync on the south edge at 50% in, at most 10% of the top's cells changed | second build on the tenth pass's base: 828 cells added, 962 moved, 4 removed (1,794 of 38,474, 4.7%), frozen-design check passes; open on the IR drop and `levels` alone; its build on the clean rebuild's base reached its final reports (1,601 of 38,635 cells by its placement stage, 4.1%), and its sign-off run was running at this landing | `runs/aggregator_eco.rst` |

Every level came in far above its cell estimate: the normalizer at 53,678
synthesized cells against 21,000, the merge at 38,197 against 23,000, and
the top at 30,225 against 10,000. The causes are in
`runs/normalizer_first_synthesis.rst`, `runs/merge_first_synthesis.rst` and
`runs/aggregator_synthesis.rst`. No function was cut or added to move them.
The die grew with them, to 512.352 x 248.13 um since commit 93a266d.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the Murphi models of the
leaf protocol and the merge node with joins, discards and behind ports
(`make model`, no error), the top-level testbench with its reference model
and the tests of the three mends, the four-state check with traffic on a
disabled port (in CI), the constraints of every level and mode, the
partitions' flow to GDS and views with their route repair, and buffers at
every partition port. On the RTL before the mends, the clean rebuild of
commit ebad3f4 passed the sign-off of both partitions (`SIGNOFF PASS`),
every sign-off check of the top but DRC and the IR drop, and the own checks
of the scan flush, the SLVT share, clock insertion and skew across
partitions, the top's channels, the merge's utilization and the top-level
drop with the partitions' current spread along their straps.

Open, each in `signoff/pending`:

- The normalizer, the top and the ECO revision of the changed RTL: their
  build was under way at this landing, and no sign-off run or own check has
  run on them. The merge passes its sign-off on it.
- DRC of the top: M4.W.3 at the vias onto the normalizers' register-file
  bars (fixed in commit 0d246af, not yet built to the top).
- Flat hold at FF into two normalizers (-2.9 ps on commit ebad3f4; fixed in
  commit 87d48fc, not yet built).
- The routed normalizer's utilization, 52.1% against 52% on commit ebad3f4.
  The outline grew with commit 93a266d; the new build read 51.6% at global
  route before commit 9774442 removed 256 flops.
- The top's IR drop in sign-off, a fault of the command (`tool:` row); the
  own check stands in and passes.
- The ECO revision: no sign-off run on a base of the current flow.
- The views of the top (LEF abstract and Liberty models of both revisions)
  and SPEF at SS and FF for every level are not built by `make` yet.

Until the new build has run, no run of `make signoff` has given
`SIGNOFF PASS` at every level.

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
