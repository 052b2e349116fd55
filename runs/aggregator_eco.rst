Top-level ECO: sync samples on the south edge
=============================================

The ECO revision takes the base revision's routed database and makes the two
changes that the chip's new floorplan asks for: the merged-record outputs get
55% of the core period as output delay (45% in the base), and the sync-sample
bus moves from the west edge to the south edge, east of the record output,
with 50% input delay (40%). The base's RTL and scripts stay as they are. The
change is ``flow/aggregator/eco_place.tcl`` and
``flow/aggregator/eco_route.tcl`` on ``build/aggregator/6_final.odb``, built
by ``make final-aggregator-eco``, with its own constraints
(``sdc/aggregator_eco_*.sdc``, which read the base's and raise the two
budgets) and its own sign-off configuration (``signoff/aggregator_eco.toml``).

What the change does
--------------------

The pin placement of the base keeps a span of the south edge free east of the
``out_*`` pins. The ECO puts the 133 sync pins there, two M5 tracks apart,
from 398.748 to 411.420 um. Each pin's input flop, and the cells between the
pin and the flop (port and hold buffers, and the gate of the valid's reset),
move into the south channel. Each port gets a column of its own there, and
the columns share out the channel's free area evenly between x 299 and 509 um
in pin order, so that the 962 moved cells do not pile up beside the pins. The
legalizer places them with every other cell fixed. No RTL changes, so no
patch is needed in ``eco/``.

Clock and scan follow the requirements' limits on an ECO:

- Each moved flop joins the nearest clock leaf of the output stage, at most
  eight to a leaf over its 25 leaves. No clock cell is added, moved or
  resized. Three leaves of the base clocked only sync input flops; they keep
  their place with their output left open, since the router takes no net
  with a single pin.
- The moved flops stay on chain 20. Each run of them in the chain's order
  (34 runs) is bridged, so that the flop after it takes the scan input that
  the run had, and the 133 flops are linked in one run, by leaf and place,
  ahead of the output-stage flop nearest the first of them. The chain keeps
  its length.

Each flop's far loads (the distribution stage's registers, at the west end of
the middle channel for 131 of them) are reached by a laid path: west along the
south channel, whose west half holds almost no cells or wires, to the x of the
loads, then north over the merge on M7. Repeaters (BUFx4f) sit in the south
channel at equal steps below 108 um, the last one under the loads. The rest of
the change's nets are then repaired for slew, capacitance, setup and hold with
every other cell and net held (``dont_touch``), the laid nets too, so that the
change stays small.

Placement stage
---------------

On the eighth pass's routed base the placement stage of commit 800d9a6
reports (run at 3 threads in a scratch build folder, whose database the ECO
build then took; the committed script differs from the one run only in
comments):

::

    eco: 133 input flops, 829 cells between them and their ports
    eco: sync pins on the south edge from 398.748 to 411.420 um
    eco: port columns from 299.2 to 509.2 um, over 953 um2 of free area
    eco: flops joined 25 clock leaves of the output stage, at most 8 each
    eco: 3 leaves clocked only moved flops and keep their place with no sink
    eco: 34 runs of moved flops bridged on the chain to scan_out[20]
    eco: moved flops linked ahead of u_output_stage.out_timestamp\[8\]$_SDFFE_PP0P_, 78.9 um from the first
    eco: 552 repeaters laid along the south channel on 133 flops' nets
    eco: before repair, setup 18.8 ps at SS, hold 10.7 ps at SS and -15.1 ps at FF
    eco: repaired, setup 18.8 ps at SS, hold 10.7 ps at SS and 0.9 ps at FF
    eco: 604 cells added, 962 moved, 0 resized, 0 removed: 1566 changed of 38199, 4.1% (at most 10%)

The figures are on placement estimates. The count of the top's cells takes in
its tap cells and leaves out fillers and the partitions. The worst setup path
of the change (the input ports to their flops) has 121 ps of slack; the laid
long nets have over 600 ps. The stage stops with an error above 10% of the
top's cells and when a partition has moved; neither guard has been seen to
fail.

Two earlier placements led to this one. The first left the long nets to
repair, which put 1,337 buffers on 139 nets along both channels (2,333 cells
changed, 6.1%). The second laid the repeaters as now but put each port's
cells above its pin, which took the south channel between x 400 and 420 um to
89% of its area (61% in the base, 73% now at most):

==============  =====================================================
x (um)          south channel cell area: base / cells above pins / columns
==============  =====================================================
380 to 400      70% / 76% / 73%
400 to 420      61% / 89% / 66%
420 to 440      58% / 74% / 63%
==============  =====================================================

Route
-----

The route stage gives every net CUGR's guides, gives the kept nets the base's
guides back, removes every wire and routes the whole top again in detail.
With the port columns and laid repeaters it converges as the base's own route
did (12 threads, 44.9 minutes):

::

    [INFO DRT-0199]   Number of violations = 21757.
    [INFO DRT-0199]   Number of violations = 3682.
    [INFO DRT-0199]   Number of violations = 2907.
    [INFO DRT-0199]   Number of violations = 135.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 antenna violations

CUGR's wire overflow was 2,337 (the base's 2,240), and the routed wire
464,325 um (the base's 395,885 um). The tries that led there:

.. list-table::
   :header-rows: 1

   * - Placement
     - Route
     - Outcome
   * - long nets left to repair (1,337 buffers along both channels)
     - CUGR on every net, kept nets on the base's guides, their wires kept
       (seventh pass's base)
     - 14,992 violations at 30% of round 0, stopped
   * - the same
     - FastRoute, incremental on the base's routes
     - still in its maze rounds after 15 minutes, stopped
   * - the same
     - CUGR on every net, kept nets on the base's guides, every wire routed
       again
     - 38,534, 20,476, 18,807 and 13,578 violations after rounds 0 to 3,
       stopped
   * - laid repeaters, port cells above their pins
     - FastRoute, incremental on the base's routes
     - still in its maze rounds after 8 minutes, stopped
   * - the same
     - CUGR on the changed nets alone (kept nets marked special), every
       kept wire kept
     - 24,112 and 7,425 violations after rounds 0 and 1; round 2 stopped with
       ``[ERROR DRT-1231] Pin u_snapshot_copy.snapshot\[33\]$_DFF_P_/SE does
       not have access point``, a net that the change had not touched
   * - the same
     - CUGR on every net, kept nets on the base's guides, every wire routed
       again
     - 27,496, 10,006 and 9,649 violations after rounds 0 to 2, stopped in
       round 3 (about 7,000)
   * - port columns and laid repeaters
     - the same
     - 0 violations after round 7

The kept-wire routes fail for two reasons. FastRoute loads the base's guides,
whose overflow it cannot clear, and spends its maze rounds on them. The
detailed router, among kept wires, rips up untouched nets near the change and
then finds pins of theirs without an access point. The placement was the
cause of the slow full routes: the port cells above the pins filled the
channel beside them.

Repair on the routed wires
--------------------------

The routed change met setup (+14.5 ps at SS) but missed hold at FF by 0.5 ps
on one scan path and the slew limit on 264 pins at SS. Of those, 206 lie on
the moved flops' own nets: each SDFHx1 drives the first leg of its long net,
about 100 um to the first repeater, and its scan link to the next flop. The
rest are base nets that the full route laid longer than the base had.

The ECO's repair stage (``flow/aggregator/eco_repair.tcl``, after an
extraction of the routed wires) repairs slew and capacitance with the clock
nets held, sizes for setup, buffers the hold endpoints under 3 ps, and routes
the changed nets among the kept wires, FastRoute incremental for the global
route as in the base's route repair. It ran at 8 threads in a scratch build
folder, whose extraction and database the ECO build then took:

::

    eco: on the routed wires, setup 14.5 ps at SS, hold 13.6 ps at SS and -0.5 ps at FF
    eco: 264 slew and 0 capacitance violations
    [INFO RSZ-0038] Inserted 211 buffers in 138 nets.
    eco: after repair of the design rules, 8 slew and 0 capacitance violations
    eco: 3 hold buffers added
    eco: 215 cells added or resized
    route: 350 nets to route among the kept wires
    [INFO DRT-0199]   Number of violations = 5768.
    [INFO DRT-0199]   Number of violations = 304.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    route: detailed route done in 39.9 minutes, 0 violations

With the placement's 1,566, the change comes to 1,781 of the top's 38,199
cells (4.7%).

Sign-off
--------

``signoff run signoff/aggregator_eco.toml`` on the repaired ECO database
(``build/signoff_eco4``, every check but DRC in one run, DRC in a run of its
own):

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  placement    4 of 4 items passed, 51 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  design       14 of 14 items passed, 105 s
    PASS  equiv        6 of 6 items passed, 143 s
    PASS  parasitics   3 of 3 items passed, 151 s
    FAIL  electrical   7 of 13 items passed, 156 s
            fail slew/func/SS: 17 pins over; worst wire10686/A 1.741 ns (at most 0.32), wire10685/A 0.9207 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 160 s
    PASS  frozen       4 of 4 items passed, 231 s
    PASS  rtl          6 of 6 items passed, 314 s
    PASS  gatesim      20 of 20 items passed, 355 s
    PASS  power        4 of 4 items passed, 422 s
    PASS  routing      6 of 6 items passed, 459 s
    FAIL  ir           1 of 2 items passed, 533 s
            fail drop/VDD: 1.9219 % (at most 1.5), 12.1 mV at clkbuf_8_191_0_clk_core_regs (390.69, 8.37)
    PASS  lvs          7 of 7 items passed, 1035 s
    FAIL  clocks       14 of 16 items passed, 1060 s
            fail slew/func/TT: 80.602 ps (at most 60), u_sync_distribution.input_port[0]$_DFF_P_/CLK; 13 of 8297 pins over

DRC, run on its own on 5 cores (78 minutes):

::

    PASS  drc          3 of 3 items passed, 4768 s
            note: the deck ran on 250 of the die's 1248 windows; --seed draws others
            note: 160311 markers lie in 18 rules that stock blocks break too, and are not judged

The same run on the routed change before its repair stage
(``build/signoff_eco3``) failed slack as well (hold -0.5 ps at FF on one scan
path) and read 264 slew misses; its DRC run was stopped when the repaired
database was ready.

The misses and their causes:

- Slew. The three worst pins are repeaters that the repair stage put on
  long nets crossing the merge. FastRoute, which places the repair's routes,
  routed their legs with long detours: wire10686's input net has 501 um of
  wire for 86 um between its pins (113 um of it on M2 and 79 um on M3). Why
  FastRoute's guides ran so was not examined. The rest are the base's own long-wire buffers (wire6370/A 0.515 ns,
  0.484 ns in the base) and nets that the full route laid longer.
- Clock-pin slew at TT. The 13 pins are moved flops (80.6 ps at
  ``u_sync_distribution.input_port[0]``, in the second column from the west).
  Each flop joined the nearest output-stage leaf with room, but the columns
  reach from x 299 to 509 um while the leaves stay where the base placed
  them. The distances from the leaves' drivers to these flops were not
  measured.
- VDD drop. The moved flops and port cells draw their current from the
  output stage's rails, where the base already reads 1.64%.

Own checks on the repaired ECO database: the scan flush passes on all 22
chains, the SLVT share is 19.92% flat (3.38% in the top), clock insertion is
552.7 ps and skew across partitions 77.2 ps at SS (both pass), and flat timing
passes func at SS (the ``sync_valid`` setup miss of the base is gone, since
its flop now sits next to its pin) but fails hold at FF by 19.7 ps on the
same leaf paths from ``u_normalizer_0`` to ``u_merge`` as the base.

Changes after this build
------------------------

Tracing the three worst slew pins back showed what they carry: the chain
wire10637, wire10684, wire10636 and wire10635 is the scan enable of 24 moved
flops, fed from the base's enable tree in the middle channel and buffered by
the repair across the merge and back. The placement stage of commit aad2ae2
and later therefore changes three things:

- Each moved flop is placed within 15 um of the driver of the clock leaf that
  it joins; the port cells stay in their columns.
- Each moved flop's scan enable joins the nearest enable branch of the output
  stage (at most 10 to a branch), as its clock joins a leaf.
- Each laid path gets one more repeater, beside its flop.

The repair stage gives paths between partitions the base's hold margin, and
the drive stage of the base (``flow/aggregator/route_drive.tcl``) follows the
repair, as in the base.

Run as a probe on the eighth pass's base (1 thread, outside the build), the
placement stage reports:

::

    eco: flops joined 25 clock leaves of the output stage, at most 8 each
    eco: flops moved beside their leaves, from 359.8 to 500.9 um
    eco: flops joined 18 scan enable branches of the output stage, at most 10 each
    eco: 703 repeaters laid along the south channel on 133 flops' nets
    eco: 718 cells added, 962 moved, 0 resized, 4 removed: 1680 changed of 38199, 4.4% (at most 10%)

On placement estimates, the worst clock-pin slew of the moved flops at SS
falls from 84.4 ps (the build above) to 30.1 ps, against 28.9 ps for the
output stage's own flops, and the south channel's densest 20 um bin goes from
73% to 76%. These are estimates at SS; the limit of 60 ps applies at TT after
extraction.

The build on the ninth pass's base (``make final-aggregator-eco`` at 7
threads, flow of commit a32c8e7) has reached its route. Its placement
stage reported the same figures as the probe, against the ninth pass's 39,030
cells of the top (1,680 changed, 4.3%), and wrote the same frozen-design
table. Its full detailed route converged in 76.8 minutes (21,957, 4,085,
2,722, 133, 7, 5, 5 and 0 violations, no antenna violation). Its repair,
drive and final stages and its sign-off have not run yet, so every figure
above the probe's is that of the build on the eighth pass.

Repair on the ninth pass's base
-------------------------------

The repair stage of that build (flow of commit 2d8d10d) stopped three minutes
into the first round of its detailed route:

::

    eco: after repair of the design rules, 11 slew and 0 capacitance violations
    eco: 4 hold buffers added
    eco: 7 cells added or resized
    [ERROR DRT-1231] Pin u_snapshot_copy.snapshot\[235\]$_DFF_P_/SE does not have access point

The pin's net (28 pins, from ``wire7624``) kept its wires, and its cell lies
at x 203.4 um in the south channel, 65 um from the nearest of the seven changed
cells. A probe that also cleared the nets of every cell within 8 um of the
changed cells (as the base's drive stage does) stopped at the same pin. A
probe that also cleared that cell's nets and the nets around it passed that
point and stopped in the second round at
``u_config_receiver.partition_config[391]/D``. The router raises the error
when none of a pin's access points lies inside the window that it is working
on. Why pins of kept nets so far from the changes enter such windows was not
found.

The make recipes of the stages that route among kept wires (the ECO's repair
and drive, and the base's drive) therefore retry (commit c4ba82d): when a
stage stops with DRT-1231, the pin goes into ``reports/STAGE_unreached.txt``
and the stage runs again, up to three more times, with that pin's cell's nets
and the nets around it cleared as well. Each attempt that stops costs 10 to 35
minutes. With both pins listed from the start, the repair (commit 35d8e7d, 7
threads, in a scratch folder) routed 3,096 nets in 35.5 minutes to 0
violations.

The drive stage was run on that result as a probe and stopped once its first
figures were out: 5 pins over the slew limit on 3 nets, one of them the
base's own drive net across the merge (``route_drive_net_10903``), which
the ECO's route had kept from the ninth pass. The tenth pass's base routes
that net across the merge on M7 (``runs/aggregator_route.rst``), so the build
on the ninth pass's base was not taken further. The rebuild on the tenth
pass's base (``make final-aggregator-eco``, 8 threads) started at once.

Rebuild on the tenth pass's base
--------------------------------

The rebuild (``make final-aggregator-eco``, 8 threads, flow of commit
35d8e7d) placed the same change as on the ninth pass's base (1,680 of 39,030
cells, 4.3%, the same frozen-design table) and routed the whole top again in
45.5 minutes (0 violations, no antenna violation). Its repair stage took two
attempts:

::

    eco: on the routed wires, setup 19.2 ps at SS, hold 12.7 ps at SS and -2.6 ps at FF
    eco: 26 slew and 0 capacitance violations
    eco: after repair of the design rules, 3 slew and 0 capacitance violations
    route: attempt 1 stopped at u_snapshot_capture.snapshot_status\[111\]$_DFFE_PP_/SE, which has no access point; it is cleared in the next
    route: 13 changed nets, 6 of them on CUGR's guides; 42555 nets keep their own
    route: detailed route done in 30.8 minutes, 0 violations

The first attempt stopped six minutes into its first round, on the same
scan enable pin as the ninth pass's first try. The second, with that cell
and the 2,081 cells around the changed ones cleared, converged in seven rounds
(8,317, 645, 436, 48, 12, 5, 0). The drive stage found one net left over the
limits (``net802``, 23 loads, 3 pins over the slew limit) and buffered it:

::

    drive: 3 slew and 0 capacitance violations
    drive: net802 from route_drive_11636 at 320.5 46.3 um, 23 loads
    route: 2 changed nets, 1 of them on CUGR's guides; 42567 nets keep their own

The final stage then wrote the ECO's database (38,372 cells). Its flow timing
(``build/aggregator_eco/reports/final_*.txt``) is +19.8 ps of setup at SS and
+3.3 ps of hold at FF in func (+3.9 ps in shift), with 7 pins over the slew
limit. A first part of its sign-off (``build/signoff_eco5``: electrical, slack,
IR, frozen, placement and routing in one run, clocks in another) reads:

.. list-table::
   :header-rows: 1

   * - Check
     - Build on the eighth pass's base (``build/signoff_eco4``)
     - Build on the tenth pass's base (``build/signoff_eco5``)
   * - Cells added, moved, removed
     - 1,781 changed (4.7%)
     - 726, 962, 4 (1,692 of 38,372, 4.4%)
   * - Frozen design
     - pass
     - pass (0 changes to logic, clock tree and outline)
   * - Setup at SS / hold at FF, both modes
     - +13.8 ps / +3.3 ps
     - +19.8 ps / +3.3 ps
   * - Pins over the slew limit at SS
     - 17 (worst 1.741 ns)
     - 7 (worst 0.357 ns)
   * - IR drop, VDD / VSS
     - 1.92% / passes
     - 1.28% / 1.29%
   * - Routing
     - pass
     - pass (0 opens, shorts and rule violations)
   * - Clock-pin slew at TT
     - 80.6 ps
     - 34.2 ps (pass)

The seven pins over the slew limit are all loads of the drive stage's own net
(``route_drive_net_11634``, a scan enable branch of 23 loads): both global
routes of it were long (864.7 um of guides from FastRoute, 415.5 um from
CUGR), and the one buffer at its driver does not carry that much wire. The IR
row in ``signoff/pending`` is removed, since the drop now passes; the
check's only failure was that row.

Flat timing of the ECO's final netlists (``build/own_checks_eco``) fails hold
at FF in func by 6.2 ps, from 19.7 ps, now on paths from the merge's root
registers to the output stage's (``u_merge/u_root/merged_timestamp[24]`` to
``u_output_stage.received_timestamp[24]``). Sign-off, through the merge's
view, reads those paths as passing: the repair's 27 ps of extra hold target
goes only to paths between two partitions, and these start in one and end at
the top. Shift fails at FF by the same 6.2 ps on the same paths, and both
modes pass at SS (hold +1.8 ps, setup +19.7 ps in func). Clock insertion is
563.1 ps and skew across partitions 78.7 ps at SS, the scan flush passes on
all 22 chains, and the SLVT share is 3.30% in the top and 19.88% flat.

The rest of the sign-off but DRC (``build/signoff_eco5/rest``, 12 cores)
passes design, structure, equivalence, the grid, parasitics, the RTL
comparison, gate-level simulation, power, LVS and the rebuilt check:

::

    PASS  gatesim      20 of 20 items passed, 132 s
    PASS  lvs          7 of 7 items passed, 641 s

DRC, run on its own (``build/signoff_eco5/drc``, 14 cores, 24 minutes),
passes in the deck's 250 windows; its 165,342 markers in the 18 rules that
stock blocks break too are not judged.

Next steps for the ECO: give the drive stage a second buffer, at the far
loads, for nets that one buffer cannot carry; extend the repair's extra hold
target to paths that start at a partition's output; then the whole sign-off
of the revision.

Second build on the tenth pass's base
-------------------------------------

Two changes to the repair stage (``flow/aggregator/eco_repair.tcl``, commit
5e1d884) answer the two misses above. The change, the route and the route's
extraction are the same as in the first build, so ``make
final-aggregator-eco`` (8 threads) ran again from the repair stage.

The slew misses came from the routed wire, not from the driver. After the
repair of the design rules, three loads of ``net802`` (a scan enable branch
driven by a BUFx16f in the middle channel) were still over the limit: three
counter flops in the south channel, which the route reached over the merge
36 um west of them. The drive stage's BUFx12f beside a BUFx16f could not
help. Every branch of a buffer tree carries the same signal, so the repair
now moves such a load to the nearest branch of its own tree whose driver is
within 20 um of it. Only loads that are not buffers move, so no loop can
form::

    eco: after repair of the design rules, 3 slew and 0 capacitance violations
    eco: u_event_counters.g_single[27].count[13]$_SDFFE_PP0P_/SE moved from net802 to net786, driven 4.2 um away
    eco: u_event_counters.g_single[27].count[15]$_SDFFE_PP0P_/SE moved from net802 to net786, driven 4.5 um away
    eco: u_event_counters.g_single[27].count[14]$_SDFFE_PP0P_/SE moved from net802 to net786, driven 4.2 um away
    eco: 2 nets rebalanced, 0 slew violations

For the flat hold misses, every endpoint with a hold slack under 40 ps at FF
was read twice on the first build, once through the partitions' views (as
the repair and sign-off read them) and once flat. On the 128 paths that start
in a partition and end at the top's registers, the views read hold 11.3 to
17.7 ps better than flat timing (the merge's root to the output stage, 117
paths, 11.3 to 14.1 ps; the normalizers' event pulses to the counters, 11
paths, 13.3 to 17.7 ps). The repair's extra target had covered only paths
between two partitions (27 ps). Paths that start in a partition and end at
the top now take 18 ps more target. The moved sync flops load the output
stage's clock leaves, so its registers are clocked later than in the base,
which makes these paths the tightest in the ECO::

    eco: 87 endpoints under their hold targets
    eco: 107 hold buffers added
    eco: 110 cells added or resized
    route: attempt 1 stopped at u_snapshot_capture.snapshot_status\[111\]$_DFFE_PP_/SE, which has no access point; it is cleared in the next
    route: 5832 nets to route among the kept wires
    route: detailed route done in 33.6 minutes, 0 violations

The first attempt stopped on the same scan enable pin as in the first build.
The drive stage then found no net over the limits and changed nothing. The
final timing of the flow (``build/aggregator_eco/reports/final_*.txt``) is
+25.5 ps of setup at SS and +2.5 ps of hold at FF in func (+4.0 ps in
shift), with no pin over the slew or capacitance limit.

.. list-table::
   :header-rows: 1

   * - Check
     - First build (``build/signoff_eco5``)
     - Second build (``build/signoff_eco6``)
   * - Cells added, moved, removed
     - 726, 962, 4 (1,692, 4.4%)
     - 828, 962, 4 (1,794 of 38,474, 4.7%)
   * - Frozen design
     - pass
     - pass (0 changes to logic, clock tree and outline)
   * - Setup at SS / hold at FF, both modes
     - +19.8 ps / +3.3 ps
     - +25.5 ps / +2.5 ps
   * - Pins over the slew limit, every corner
     - 7 at SS (worst 0.357 ns)
     - 0 (worst 0.300 ns at SS)
   * - Flat hold at FF, func / shift
     - -6.2 ps / -6.2 ps
     - +2.5 ps / +2.5 ps
   * - Flat setup at SS, func
     - +19.7 ps
     - +16.5 ps
   * - Clock insertion / skew across partitions, flat at SS
     - 563.1 ps / 78.7 ps
     - 564.1 ps / 79.5 ps
   * - Clock-pin slew at TT
     - 34.2 ps
     - 35.0 ps

The own checks of the revision (``make own-checks-eco``, a new target that
runs the scan flush, the SLVT share, flat timing and clock skew on the ECO's
final database against its own constraints) pass: all 22 chains flush, the
SLVT share is 3.29% in the top and 19.87% flat, and flat timing passes at SS
and FF in both modes.

The whole sign-off run of this build (``build/signoff/aggregator_eco``, 7
jobs, 53 minutes) was made after the partitions' entries in the shared
configuration were given their GDS (``runs/aggregator_route.rst``, "Whole
sign-off runs of the tenth pass"). It passes 29 checks, the frozen-design
check, slack, electrical, LVS and DRC in the deck's 250 windows among them,
and leaves two open::

    OPEN  ir           0 of 2 items passed, 914 s
            fail drop/VDD: 7.9065 % (at most 1.5), 49.8 mV at u_normalizer_2 (320.976, 140.757)
    OPEN  levels       1 of 2 items passed, 0 s
            fail normalizer: build/signoff/normalizer/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN aggregator_eco (not signed off): 29 passed; open: ir, levels; not applicable: antenna, faults, record

The drop is the base's, since the ECO keeps the base's grid and the
partitions draw the same power. Both rows stand in ``signoff/pending``.
