Last repair of the top
======================

The drive repair of the top reroutes every net that it touches and every net
within reach of its buffers and sized cells, and does not time the result.
On the build of commit 76203ad it rerouted 5,740 nets, and the setup slack at
SS went from +13.4 ps after the route repair's sizing to -63.5 ps at sign-off,
on two endpoints of the configuration receiver. Three pins went over the
0.32 ns slew limit and one hold endpoint read -0.05 ps at FF::

    SIGNOFF FAIL aggregator (not signed off): 24 passed; failed: drc, slack, electrical; open: ir

Commit dd42972 adds a last stage to both revisions of the top. It extracts
the drive repair's route, repairs slew and capacitance without margin, sizes
the paths under a 15 ps setup margin (and buffers them where sizing falls
short), puts hold buffers in front of the endpoints under the route repair's
targets, and routes only the nets that it changed. The final database comes
from that stage.

Full build on commit dd42972
----------------------------

The machine had been replaced, so ``make -j3 signoff`` started again from an
empty build folder. The partitions passed sign-off again::

    SIGNOFF PASS normalizer: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS merge: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The normalizer's figures equal those of the build on commit ffd4710. The
merge's detailed route came out slightly different at the same thread count,
and gave +14.6 ps of setup at SS and +3.7 ps of hold at FF (+10.1 ps and
+3.2 ps before).

The top's stages gave these figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Notes
   * - clock tree repair
     - +44.7
     - +2.1
     - 39,729 cells, placement estimates
   * - global route (CUGR)
     - -83.4
     - -118.9
     - 2,578 units of overflow
   * - detailed route
     -
     -
     - 0 violations
   * - route repair, on the extracted route
     - -121.3
     - -17.0 at FF
     - 57 slew pins left after repair_design
   * - route repair, after sizing
     - +23.7
     - -17.0 at FF
     - 952 hold buffers follow

Second full build, commit 717a258
---------------------------------

The machine was replaced again and its build folder was empty, so the build
started afresh on commit 717a258, whose flow, RTL and constraints are those
of commit dd42972 (``make -j3 final-aggregator views-aggregator
signoff-normalizer signoff-merge``, 8 threads a stage, from 15:21 UTC). The
stage times on this machine were:

.. list-table::
   :header-rows: 1

   * - Span
     - Time
   * - both partitions, synthesis to global route, side by side
     - 15:21 to 15:57
   * - both partitions' detailed routes, side by side
     - 15:46 to 17:54
   * - both partitions to their final databases and GDS
     - 17:45 to 18:02
   * - top, floorplan to global route
     - 18:02 to 18:33
   * - top, detailed route (0 violations)
     - 18:33 to 21:02, 2 h 22 min in the router
   * - top, fill and extraction
     - 21:02 to 21:04
   * - top, route repair, first attempt
     - 21:04 to 21:38; stopped in its detailed route with DRT-1231 on
       ``u_snapshot_capture.snapshot_counters[795]`` SE, as on dd42972
   * - top, route repair, second attempt
     - from 21:38; routing 2,274 nets among the kept wires, 7,302 markers after the
       router's first round (22:38), its second round running at 22:40

The partitions and the top up to global route gave the same figures as the
build on commit dd42972: the normalizer 64,185 cells, setup +13.1 ps at SS,
hold +3.0 ps at FF, 50.92% utilization; the top 39,729 cells after the clock
tree repair (setup +44.7 ps, hold +2.1 ps) and setup -83.4 ps, TNS -227.7 ps
and hold -118.9 ps on its global routes, with 2,578 units of overflow.

The normalizer's sign-off passed again::

    SIGNOFF PASS normalizer: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The merge's first run failed, with no finding against the design: its
functional-mode timing audit at SS, which runs on one thread, had not
finished after the 60-minute time-out, so four checks had no result::

    SIGNOFF FAIL merge (not signed off): 22 passed; failed: clocks, sdc, constrained, exceptions; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

A second run was stopped after 48 minutes with the same audit still going.
Commit 0faed7d gives the merge's sign-off a patience of 3, as the top's has.
The third run, from 20:08, passed; the audit took 4,655 s, and every figure
equals that of the build on commit dd42972 (setup +14.6 ps at SS, hold
+3.7 ps at FF, 47.81% utilization, 43,333 cells, 10.49 mW)::

    SIGNOFF PASS merge: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The route repair read the same figures as on dd42972: setup -121.3 ps at SS
and hold -17.0 ps at FF on the routed wires, 57 slew pins after
repair_design, +23.7 ps of setup at SS after sizing, and 951 hold buffers
for 712 endpoints under their targets (968 cells added or resized).

The test command (``.ci/run``) ran on commit 06df557 from a fresh clone, with
an empty HOME and five cores, beside the build: 14 steps passed and none
failed.
