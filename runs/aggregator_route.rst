Top-level route: the channel buses
==================================

The top's global route after the tree had not cleared its overflow
(``runs/aggregator_clock_tree.rst``, 621,275 after a probe's last round).
These runs found which nets fill the channels, narrowed the two widest buses
in the RTL, and restitched the top's scan chains so that they cross the merge
only once.

Which nets overflowed
---------------------

The congestion report of the probe on the old netlist lists 131,404 units of
overflow by net. Each net was traced back through its repeaters to the cell
that drives it:

.. list-table::
   :header-rows: 1

   * - Driven by
     - Overflow
   * - configuration hold register and its copies (``partition_config``,
       ``allowance``, send buffer, gates)
     - about 37,000
   * - the normalizers' status outputs (``status_offset``,
       ``status_anchor``, ``status_rate``)
     - about 27,000
   * - the sync distribution (``normalizer_master_time``,
       ``normalizer_local_time``)
     - about 9,500
   * - snapshot copies and capture
     - about 4,100
   * - AHB-Lite inputs (``hwdata``, ``haddr``)
     - about 3,200

The whole configuration (717 bits) went to every normalizer, and each
normalizer's 161 status bits came back to the snapshot bank at the east end.
Both ran east and west along the 12 um middle channel beside the sync bus.

RTL change
----------

Commits 61180ff and the fix that followed (constant selects, so that
Yosys's netlist for sign-off's mutants has no ``$bwmux``) changed the
normalizer's ports (*Design review*, finding L3):

.. list-table::
   :header-rows: 1

   * - Bus
     - Before
     - After
   * - configuration, per normalizer
     - 321 wires of a 717-bit broadcast
     - 39 (32-bit word, 4-bit address, write strobe, apply, clear)
   * - status, per normalizer
     - 161
     - 33 (32-bit word, lock bit)

The top bench passes all 14 items, and sign-off's mutants pass on the new
normalizer. The hold register and the snapshot bank stay at the east end, so
the crossings between the clocks keep their structure.

Global route after the change
-----------------------------

A probe of two rounds on the new placement (before the tree) gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              553065        133278           24.10%             5 /  1 / 664
    M3              681197        205710           30.20%             3 /  5 / 71786
    M4              547798        171139           31.24%             3 /  1 / 233
    M5              513878         69759           13.58%             2 /  5 / 8279
    M6              372271         83838           22.52%             4 /  0 / 182
    M7              330708          2747            0.83%             0 /  2 / 114
    Total          2998917        666471           22.22%            17 / 14 / 81258

Demand fell from 1.41 million to 0.67 million units and the route length from
937,000 um to 455,000 um. The horizontal layers no longer overflow. What
remained was vertical, on M3 and M5 over the merge (between 10 and 40 um up),
where only M7 is free. A probe of 15 rounds after the tree still ended with
88,288, 76,017 of it on M3, with M7 at 1.9% of its tracks.

Of the 1,618 nets that cross the merge after the tree, 854 were driven by
scan flops. The chains had been split at the median height of their flops,
which fell inside the middle channel, so neighbours in a chain sat on both
sides of the merge::

    pin u_event_counters.g_single[49].count[19]/SI    373.950   0.810
    pin u_config_receiver.local_config[6]/QN           373.950  42.390
    guide M3 374.490 0.570 375.060 42.750

The chains now run east along the flops north of the merge and back west
along those south of it, so each crosses the merge once.

Scan restitch after the tree
----------------------------

About 9,000 hold buffers follow the tree at the top, and 4,419 of them sit
between one scan flop's QN and the next one's SI: neighbours in a chain hang
on different clock leaves, and at FF with the 5% derates the later capture
clock makes the shift path miss hold. ``flow/aggregator/scan_restitch.tcl``
restitches both of the top's chains on the built tree (``cts.odb``): it
groups the flops by leaf north and south of the merge, orders the groups east
then west so that each hop goes to a leaf that is not later, where the
geometry allows, and keeps every hop under 60 um. It was run on a copy of
this build's tree and repaired with the unchanged ``cts_repair.tcl``:

.. list-table::
   :header-rows: 1

   * - 
     - As stitched at placement
     - Restitched by leaf
   * - SI endpoints missing hold at FF before repair
     - 2,208 (-27,416 ps in all)
     - 23 (-94 ps)
   * - hold buffers on SI paths after repair
     - 4,419
     - 80
   * - hold buffers in all
     - 9,060
     - 6,035
   * - SI wire, pin to pin
     - 35,614 um
     - 23,610 um
   * - setup / hold after repair (SS / FF)
     - +3.8 / +2.4 ps
     - +3.9 / +2.3 ps

Hold buffers on functional paths rose from 4,641 to 5,955, because 1,749 of
the old buffers had delayed a D and an SI load together. The hop from
``scan_in[20]`` to its first flop still misses hold by 33.7 ps at FF, which is
the port's zero minimum input delay, not the order. The script reads clock
arrivals through ``::clock_arrival::edges`` of the sign-off command's SDC
helper, which the constraints already source. It is not yet a stage of the
flow: the routed top below was built without it, and the next top build puts
it between ``cts`` and ``cts_repair``.

A probe then took the restitched tree through the unchanged repair and CUGR's
global route. The cells fell from 43,165 to 40,140, but the route did not
improve: 35,696 wire overflow against 32,303, setup -1,241.8 ps against
-1,464.5 ps on the global routes, and hold -587.4 ps against -132.3 ps. Both
routes run horizontally on M4 and M6 alone in the channels, and neither
carries a wire on M2 across a single tile boundary there, so the channels'
horizontal capacity is about two fifths smaller than the tracks would give
(FastRoute put 30% of M2 to use).

CUGR takes the lowest routing layer for pin access only. A probe on the same
restitched tree with signal layers M1 to M7 let it route on M2: 40,364
horizontal M2 guides against 40 before, and the wire overflow fell from
35,696 to 1,463, the rest at the north strip (bottleneck on M2 at its top
row). It also put 1,238 vertical guides on M1, which the detailed router does
not route on, and a layer adjustment of 1 on M1 left them there (1,238
either way). Setup on those routes is still -1,605.7 ps: ``place3260`` (BUFx3) drives
``sync_master_time[43]`` to three normalizers through 180.8 fF, 2,051 ps of
wire, because the flow does not repair on the global routes.

Detailed route
--------------

The detailed route started from CUGR's guides on 6 threads. Its violation
count after each round fell quickly, then levelled off::

    26629 5204 4136 999 807 544 420 387 385 326 293 263 263 261 264 242 242 525 273 230 230

By then a round took five minutes at about 230 violations, so the router's
64 rounds would have needed more than three hours more. The run was stopped
in round 22, before it wrote a database, so the top has no detailed route,
GDS or sign-off run from this pass.

Of the 293 markers written after round 10, 232 lie in the 3.24 um strip
between the north edge and the normalizers, on the capture ports' nets
(``cap_descriptor``, ``cap_timestamp`` and the buffers behind them), 55 in
the middle channel and one in the south channel::

    Short M2 67, Lef58EolKeepOut M4 42, Lef58EolKeepOut M2 33, Short M4 24, Short M3 15

That strip holds a buffer for each of the 1,808 capture inputs and the hold
buffers that the capture paths into ``u_normalizer_2`` and ``u_normalizer_3``
take (about 780), and every one of them reaches the M5 pins above and below
it through M2 to M4.

Next steps for the top
----------------------

- Put the scan restitch between ``cts`` and ``cts_repair`` (3,025 fewer hold
  buffers in the channels); done, see the last section.
- Fix the capture inputs' hold inside the normalizer, where there is room,
  by a minimum input budget on ``cap_*`` that follows the top's clock
  arrival at the normalizers' pins, so that the north strip holds only the
  port buffers.
- Repair timing on the global routes before the detailed route, and take the
  sync broadcast's detours out of the middle channel (CUGR routes the 133
  bits around its busiest stretch).
- Bring the top's own registers back under 595 ps, which the 80 ps lag
  behind the partitions now breaks.

Flow after these probes
-----------------------

The scan restitch is now a stage between ``cts`` and ``cts_repair``, and the
top's global route starts CUGR at M1. Run through ``make`` from the tree, the
top repaired to +3.9 ps setup and +2.3 ps hold at SS with 6,035 hold buffers
(40,140 cells), and its global route ended with 1,536 wire overflow, the
bottleneck on M2 in the north strip's top row. Setup on the global routes is
-1,493.2 ps (TNS -126 ns) and hold -116.0 ps, since nothing repairs on them
yet: ``repair_design`` on CUGR's routes stopped with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_37489_/Y' and net 'counters\[449\]' at grid (284145, 44745): found route to 1 pins, expected 2

so the repair after the global route has to run on FastRoute's routes or on
placement estimates, or after the detailed route.

A second detailed route ran from these guides on 10 threads, to see how far
the new guides get::

    23998 4162 3290 908 642 504 451 438 435 430 393

It started lower than the first but levelled off higher, and after round 10
its 393 markers lay again in the north strip (296) and the middle channel
(90), on the capture ports' nets and the buffers behind them. It was stopped
in round 11 to land this pass, before it wrote a database. The north strip
is therefore the first thing to change before the top's next detailed route.

Third pass: the north strip cleared
-----------------------------------

Three changes went into the top's next run, each from the markers and paths of
the stopped routes:

- The capture ports' buffers are placed by script, each under its pin, with
  consecutive pins on six consecutive rows in the middle of a north strip
  widened from 3.24 to 8.1 um, and fixed there. The placer had packed the
  1,824 buffers into the strip's top four rows, where the edge wires coming
  down and the wires going on to the normalizers crossed the same rows on M5.
  A placement blockage keeps global placement out of the strip: with channel
  logic placed there first, legalizing around the buffers moved cells up to
  90 um and left -204.4 ps of setup at placement, against +3.0 ps with the
  blockage.
- The capture inputs' hold is taken inside the normalizer, by its capture
  budget of -35 ps (*Specification*, section "Partition port budgets"), and
  the top's own registers now sit 20 ps after the partitions' boundary
  registers instead of 80 ps. The strip holds no hold buffer any more, and the
  top took 4,341 hold buffers after the tree against 6,035.
- Repair at placement splits nets longer than 120 um.

The normalizer's capture pins were also spread to four tracks apart over each
column (``runs/partition_routing.rst``), and the top's pins follow them.

The tree put the top's own registers at a mean of 554.6 ps and at most
583.9 ps at SS, under the 595 ps cap::

    cts: clk_core at SS, 4856 registers, insertion mean 554.6 ps, max 583.9 ps, min 538.8 ps, spread 45.2 ps

Timing on CUGR's routes
~~~~~~~~~~~~~~~~~~~~~~~

The flow times the top on CUGR's global routes, which read -4,137.4 ps of
setup on this run. Those figures are not the wires' own. On the placed top
the reset path read 947.6 ps for a BUFx2 (``place3827``) that drives 13.3 fF,
and its net's guides run 33 um on M7 and 39 um on M6 from the buffer to the
reset synchronizer, about 0.9 kOhm of wire. The earlier record's reading of
these figures as detours of the sync broadcast was wrong. The top's timing is
therefore judged on the extracted routes.

Detailed route
~~~~~~~~~~~~~~

This run used the normalizer's early views (from its global route, with its
latency taken as 260.5 ps, the last build's step from early to routed views
applied to the new 274.6 ps) and the last merge's routed views (321.2 ps),
since the rebuilt partitions' routed views came later. The detailed route ran
on 8 threads, with at most 40 rounds. Its violation count after each round::

    25843 4240 3479 458 123 48 34 34 19 19 19 18 ... 16 16 21 21 16 16 16 16 16 16

It reached 34 by round 7 and ended its 40 rounds at 16, where the earlier
routes had stalled near 230 and 393 in rounds 10 to 22, three quarters of
them in the north strip. All 16 are shorts on M6 where top wires enter the
side edges of ``u_normalizer_0``, ``u_normalizer_1`` and ``u_normalizer_2``,
about 6 um above their south edges, against the partitions' M6 supply pins
and obstructions::

    Short M6 250.357 59.392 inst:u_normalizer_1 net:status_data\[21\]
    Short M6 261.792 59.648 inst:u_normalizer_2 net:net6527

The route peaked at 31 GB on 8 threads, which with the normalizer's own
detailed route beside it (18 GB) ran the machine out of memory and stopped
the normalizer's route (``Out of memory: Killed process ... openroad.bin``).

Extracted timing
~~~~~~~~~~~~~~~~

The top was filled, extracted and streamed. Its timing on the extracted
routes is far from met::

    level aggregator mode func setup_SS_ps -3205.5 tns_SS_ps -811175.6 hold_SS_ps -622.1 setup_FF_ps -2488.4 hold_FF_ps -680.1 slew_violations 728 cap_violations 9
    u_normalizer_0_pin_SS_ps 276.0 u_normalizer_1_pin_SS_ps 340.9 u_normalizer_2_pin_SS_ps 904.9 u_normalizer_3_pin_SS_ps 938.1 u_merge_pin_SS_ps 324.2

The reset path, which read -807.6 ps on the global routes, has +354.1 ps on
the real wires. The misses come from routes that step through the 12 um
middle channel on alternating layers, following CUGR's guides:

.. list-table::
   :header-rows: 1

   * - Net
     - Span
     - Routed wire
   * - ``clock_trunk_4`` (trunk inverter to the next, along the middle
       channel)
     - about 90 um
     - 380 um of M5, 165 um of M4
   * - ``net3570`` (``u_normalizer_3`` ``event_late[3]`` to the event
       counters)
     - about 300 um
     - 369 um of M3, 119 um of M2, 21 um of M4

The trunk's steps put the eastern normalizers' clock pins 640 to 670 ps later
than the tree planned (266 to 268 ps), and the event and status nets of the
eastern normalizers take 1.5 to 2 ns. CUGR's gcells are 0.57 um, about two
rows, so in a channel whose horizontal tracks are short of demand its maze
stage climbs between the vertical and horizontal layers every few gcells.

Sign-off
~~~~~~~~

Once the rebuilt normalizer's routed views and GDS were written, the top's
GDS was streamed again with them and ``signoff run`` ran on the top without
DRC (the longest check at the top) and without the bench, mutants and
coverage, which CI runs at every landing. Placement, structure, equivalence,
crossings, RTL, gate-level simulation, antenna, power, macros, parasitics,
corners, constraints and exceptions passed. The rest failed on this run's
routes::

    slack        setup/func/SS: -3.2062 ns, haddr[3] to u_register_file.hrdata[16]; 1476 of 20853 endpoints miss
    slack        hold/func/FF: -0.67037 ns, u_config_receiver.config_data[19] to u_normalizer_3/cfg_data[19]; 4271 of 18306 endpoints miss
    clocks       slew/func/TT: 668.79 ps (at most 60), u_register_file.ki[0]/CLK; 317 of 8246 pins over
    electrical   slew/func/SS: 722 pins over; worst place3211/A 3.718 ns (at most 0.32)
    routing      rules/Short/M6: 16
    lvs          shorts: 2 shorts: VSS to net6240 to net6575 to net6636, VDD to net3620 to net6328 to net6527
    grid         pins: 3648 supply pins are on no net of their kind: input4222/VDD, input4222/VSS, ...
    ir           the current of input4222, input4062, input4655 and 1821 more cannot be counted

The last two are the capture port buffers: ``global_connect`` passes over
cells marked dont_touch, and the repair stage had marked them before joining
their supplies. The stage now joins them first (commit c1dd51d).

The top's tree and repair used the normalizer's early views with an
estimated latency (260.5 ps, against the routed view's 259.3 ps) and the
previous merge's views (321.2 ps, where the rebuilt merge's is 299.1 ps), so
its boundary figures are estimates until it is built again on the routed
views.

A probe then tried FastRoute again on this run's repaired tree, with the
capacity of M2 to M6 over every partition set to zero by region adjustments,
so that nothing but M7 could cross them. It was still in its extra rounds
after 40 minutes, disabling the non-default rule of one clock net after
another (24 of them), as the earlier FastRoute runs had done, and was stopped.

Next steps for the top
~~~~~~~~~~~~~~~~~~~~~~

- Route the clock trunk on fixed layers before the signals (M6 along the
  channel and M7 up to the taps), so that no router steps it.
- Lower the horizontal demand in the middle channel, or give it horizontal
  capacity that CUGR does not have to climb for: the channel carries the sync
  broadcast, the configuration and status words, the event lines and the
  local wiring of 52 event counters and two snapshot banks.
- Keep the top's routes off the normalizers' side edges on M6.
- Run the top's detailed route alone on the machine, or with fewer threads.

Fourth pass: detours, gated banks and the trunk
-----------------------------------------------

The third pass's routes were read again from its guides and its DEF before
anything was changed.

- CUGR left 7,227 nets over capacity after its maze stage. Its guides filled
  about 470 horizontal tracks of the middle channel on average, against about
  520 once a quarter of each layer is kept back, and sent long nets out of the
  channel: up a gap between two normalizers, along the north strip and down
  another gap. ``clock_trunk_4_out``, a 90 um segment, had 567 um of guides
  that way.
- Of the 4,341 hold buffers after the tree, most sat on bulk copies into
  clock-gated banks: the event counters into the snapshot bank and the
  register file into the send buffer. Leaf balance at SS had delayed those
  gated leaves up to its target, and at FF they then came 20 to 45 ps after
  their sources::

      u_event_counters.g_single[34].count[2] to u_snapshot_capture.snapshot_counters[1090], FF: -12.7 ps,
      of which 21.0 ps is the balance buffer clock_balance_clk_core_187 on the capture leaf

Four changes followed (commit 0c2601b):

- Leaf balance leaves every leaf below a clock gate as the tree builder made
  it. Hold buffers after the tree fell from 4,341 to 1,814 and the top from
  39,109 to 36,145 cells.
- Global route keeps back 35% of M2, 25% of M3, 15% of M4 and M5 and 10% of
  M6 and M7, in place of a quarter of each layer.
- The trunk's guides are laid straight after global route, along M6 and up
  or down M7, three gcells wide.
- Routing obstructions cover the strips along the partitions' sides that
  their abstracts leave open, where the third pass left its 16 M6 shorts.

This run used the partitions' routed views of the third build
(normalizer 259.3 ps, merge 299.1 ps of latency). CUGR's overflow fell as
below, and the detailed route ended clean after 30 rounds in 61 minutes,
peaking at 19.8 GB::

    20571 3224 2551 574 301 211 178 134 123 61 29 10 10 17 10 2 2 3 2 2 2 1 1 1 1 1 1 1 1 1 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - Fourth pass
   * - Nets over capacity after CUGR's maze stage
     - 7,227
     - 4,448
   * - CUGR wire overflow
     - 1,340
     - 816
   * - Detailed route violations
     - 16 after 40 rounds
     - 0 after 30 rounds
   * - Routed wire, M2 to M7
     - 500,400 um
     - 464,700 um
   * - Setup at SS, extracted, ``func``
     - -3,205.5 ps
     - -1,235.9 ps (TNS -83,821.5 ps)
   * - Hold at FF, extracted, ``func``
     - -680.1 ps
     - -124.5 ps
   * - Slew violations
     - 728
     - 422
   * - Partition clock pins at SS, extracted
     - 276.0 to 938.1 ps
     - 223.3 (merge), 247.8 to 280.1 ps

The normalizers' clock pins now lie within 33 ps of one another, and the merge's 24 ps ahead of the first. The
worst setup paths still came from detours, now of buffered nets rather than
of the trunk. ``u_normalizer_3`` ``event_late[2]`` reaches its counter
through ``place3602``, whose output net (100 um from driver to loads) took
518 um of wire up the gap east of ``u_normalizer_2``, along the north strip
and down over its west edge::

    u_normalizer_3/event_late[2] (normalizer)   489.5 ps, 87.9 fF
    place3602/Y (BUFx3_ASAP7_75t_R)             985.4 ps, 57.3 fF
    ... u_event_counters.g_single[30].count[31] -1183.7 ps slack at SS

The worst hold path was a clock of the same kind: the send buffer's gated
branch of ``hclk`` reached its registers at 377.6 ps at FF against 228.6 ps
for the register file, through clock nets that CUGR had routed among the
signals (``clkbuf_3_6_0_u_config_sender.buffer_clock`` driving 50 fF).

Fifth pass: gaps closed, clock nets routed alone, events registered
-------------------------------------------------------------------

Three changes followed from the fourth pass's paths:

- The gaps beside the normalizers and M7 over them are closed to the top's
  wires from a micrometre above the normalizers' south edges (commit 40059d4),
  and the clock nets are routed alone by CUGR in a session of their own,
  whose guides they keep through the full route. On the fourth pass's
  netlist no guide entered a gap any more, and CUGR's clock guides were 11%
  shorter in all.
- The 50 event lines are registered beside their counters (commit 56190f3,
  RTL), so the paths from the normalizers' event outputs are wire alone.
- The tree and everything after it ran again from the new synthesis.

The pass used the third build's partition views for the tree and repair
(the fourth build's trees are the same), and the fourth build's views for
its final timing and sign-off. CUGR's wire overflow rose from 816 to 2,522,
since the long nets now stay in the channels. The detailed route stopped at
its 40 rounds with 20 violations::

    22861 4234 3215 404 101 43 36 36 27 26 26 26 26 26 30 27 27 27 25 25 25 25 26 26 24 24 24 24 24 24 24 24 20 20 20 20 20 20

Nineteen are shorts against the gaps' closure at its lower edge
(y 54.19 um), where the placer had put cells on the gaps' lowest rows, and
one is an M3 spacing between VSS and ``net960``. The floorplan now keeps cells
out of the gaps (commit 374f0bf), for the next run.

Two attempts at this route were stopped by the machine running out of
memory (``Out of memory: Killed process ... openroad.bin``, 27 GB and 22 GB
resident), each beside a partition's detailed route or sign-off run. The
third ran alone and took 69 minutes, peaking at 30.7 GB.

.. list-table::
   :header-rows: 1

   * - Figure (``func``, extracted)
     - Fourth pass
     - Fifth pass
   * - Setup at SS
     - -1,235.9 ps (TNS -82,626.2 ps)
     - -449.9 ps (TNS -7,813.9 ps)
   * - Hold at FF
     - -124.5 ps
     - -28.2 ps
   * - Slew and capacitance violations
     - 421 and 1
     - 805 and 3
   * - Top registers at SS, mean and largest
     - 518.2 and 561.6 ps
     - 498.5 and 519.1 ps
   * - Normalizer clock pins at SS
     - 248.5 to 280.8 ps
     - 246.1 to 277.7 ps
   * - Cells
     - 36,145
     - 36,887

The worst setup paths are now the AHB-Lite read, from ``haddr`` through the
register file's read multiplexer over 1,855 bits of registers and snapshot
copies, which spread along both channels, to ``hrdata`` (-449.9 ps). In
``clk_core`` the worst is -131.5 ps, from
``u_config_receiver.config_address[0]`` to ``u_normalizer_0``. The worst hold
paths run from ``scan_in`` pins and the top's registers into the
partitions' pins (-28.6 ps at FF in sign-off).

Sign-off on this pass (without DRC, mutants and coverage, which CI and a run
of its own cover) passes placement, structure, design, crossings,
equivalence, the bench, macros, RTL, parasitics, corners, gate-level
simulation, power, constraints, exceptions and the grid. LVS is clean. It
fails on slack, clock-pin slew (87.8 ps at TT on 84 pins of the gated
snapshot bank), electrical (805 slew and 3 capacitance misses) and the
router's 20 violations. The route repair stage was not run on the top in
this pass, for want of time for its full route.

Next steps for the top:

- Run the floorplan with the gaps' placement blockages and route again.
- Bring the read multiplexer together: keep the snapshot copies and the
  register file in one stretch of the south channel, or split the read
  across the address and data phases.
- Run the route repair stage on the top, whose hold misses need buffers and
  therefore a full route from the guides.

Sixth pass: read wait state, edge rails, leaf buffers
-----------------------------------------------------

This pass takes the fifth pass's causes one by one. It was built from the
synthesis on the RTL of commit f0e3a4a, with the flow of commit 411ca59 and
the route stopped after iteration 13 (commit ce7d7b3), on the rebuilt
partitions' views.

- The AHB-Lite read takes one wait state (design review L4, RTL commit
  f0e3a4a). The multiplexer from the registered word address to ``hrdata``
  now has a whole ``hclk`` cycle.
- The rails at the partitions' edges had no supply vias. The instance halo
  of 0.54 um ended exactly on a rail, pdngen put no via stack where a stack
  would reach into a halo, and the rail at the merge's north edge had one
  stack in 511 um::

      VDD M2 41850 : 1 via stacks      (merge north edge, fifth pass)
      VSS M2 11340 : 1 via stacks      (merge south edge)
      VDD M2 52650 : 3 via stacks      (normalizers' south edge)

  Those rows' cells were the volts of drop that the fifth pass's IR check
  read at the channels' east end. Commit 8bb5f87 narrowed the halo by half
  a row just before pdngen, but pdngen had already read the halos when the
  grids were defined, so this pass kept the bare rails (found only on the
  seventh pass, below). The stacks from M2 to M7 take the 78 nm cut pitch
  that the V6 spacing rule needs.
- The gaps' rows stop at the closure's lower edge (commit 5c7d879). A
  placement blockage over them, the first attempt, left the rows' end caps
  inside it and detailed placement rejected them (``DPL-0004 Placed in rows
  check failed``, three runs).
- 288 clock leaf buffers move to the middle of their loads before the
  balance. The builder had left leaves of the gated banks up to 75.1 um
  from their registers; the farthest load now sits 33.6 um from its leaf.
- The repair after the tree takes a 20% slew and capacitance margin, half
  the wire length and a 40 ps setup margin. A repair on trial global routes
  was tried first and stopped at a net that CUGR had left open::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin
      '_38338_/Y' and net 'reg_allowance\[208\]' ... found route to 1 pins,
      expected 2

.. list-table::
   :header-rows: 1

   * - On global routes (``func``)
     - Fifth pass
     - Sixth pass
   * - Setup at SS
     - -446.8 ps (TNS -4,618.1 ps)
     - -42.6 ps (TNS -101.0 ps)
   * - Hold at FF
     - -185.2 ps
     - -153.6 ps
   * - CUGR wire overflow
     - 2,522
     - 2,527
   * - Cells
     - 36,887
     - 36,605

The worst setup path on the global routes is now inside the configuration
receiver (``u_config_receiver.target[0]`` to ``config_data[22]``, an INVx1
driving 42.3 fF), and ``hclk``'s worst is +18.2 ps. The worst hold paths
are the ``scan_in`` pins into the normalizers, as in the fifth pass, where
the global routes read 157 ps worse than the extracted routes.

The detailed route ran out of memory twice. Its 15th round (iteration 14)
grew from 13 GB to 49 GB, at 77 markers, and the kernel killed it::

    Completing 30% with 77 violations.
    elapsed time = 00:06:28, memory = 38990.84 (MB).
    Out of memory: Killed process 29235 (openroad.bin) ... anon-rss:48959052kB

The rounds before it repeat exactly, at 8 and 12 threads alike (24,900,
6,573, 6,002, 893, 343, 168, 133, 117, 95, 100, 80, 79, 77, 77), so the top
now stops after iteration 13. The markers left are shorts and spacing of
signal wires on M3 against the supply via stacks in the channels, where the
fifth pass's route, with 15 narrower cuts in each V2 array and no stacks on
the edge rails, had 26 at the same round.

The route, fill, extraction, final database, GDS and timing then ran by hand
(12 threads) on the route of 14 rounds, without the route repair stage.

.. list-table::
   :header-rows: 1

   * - Figure (``func``, extracted)
     - Fifth pass
     - Sixth pass
   * - Setup at SS
     - -449.9 ps (TNS -7,813.9 ps)
     - -16.3 ps (TNS -39.1 ps, 4 endpoints)
   * - Hold at FF
     - -28.2 ps
     - -25.4 ps (sign-off: -23.4 ps, 94 endpoints)
   * - Slew and capacitance violations at SS
     - 805 and 3
     - 30 and 0
   * - Clock-pin slew at TT, largest
     - 87.8 ps
     - 28.6 ps
   * - Router violations
     - 20
     - 77
   * - Cells
     - 36,887
     - 36,605

``hclk`` now meets setup. The four setup misses are inside the
configuration receiver (``u_config_receiver.target[0]`` to
``config_data[23]``, -16.3 ps), and the hold misses are the ``scan_in`` pins
into the partitions and the top's paths into them, which the route repair
stage's buffers are for.

Sign-off on this pass (``build/signoff_top7``; the lock, bench, mutants and
coverage ran in CI on the same RTL and bench) passes size, placement,
structure, design, grid, parasitics, crossings, corners, the bench, macros,
exceptions, constraints, SDC and goals, and now clocks (slew 28.6 ps at TT,
port skew 31.0 ps). It fails equivalence and the RTL comparison at one
register, and gate-level simulation with them::

    fail registers: 1 of 8297 registers' next states differ from the
    synthesised netlist: u_register_file.hrdata[4]
    final/test=workload ... port 2 counts 207 accepted + 0 late + 0 absent,
    but 223 records were transferred

Tracing every input pin of that register's cone back through its buffers,
in the synthesized netlist and in each stage's database, found one pin that
changed its source in the scan restitch::

    repair:        _28259_ A u_snapshot_copy.snapshot[68]$_DFF_P_/QN
    cts:           _28259_ A u_snapshot_copy.snapshot[68]$_DFF_P_/QN
    scan_restitch: _28259_ A u_snapshot_copy.snapshot[96]$_DFF_P_/QN

The restitch walked from ``scan_out[21]`` back through a buffer that the
placement's repair had put on ``snapshot[68]``'s output, where it fed both
the port and the read multiplexer, and moved that buffer's input to the new
last flop. The walk now stops at a buffer that feeds anything else (commit
b1e6986). Run again on this pass's tree, the restitch keeps the source of
every functional input pin (55,241 compared, none differ). Power and IR drop
could not be computed, because they take their activity from the workload on
the final netlist. LVS finds two shorts, VDD and VSS to signal nets, which
are the router's M3 shorts.

Seventh pass: the corrected restitch
------------------------------------

The seventh pass rebuilt the top from its tree with the corrected restitch
(flow of commit 02c2645, through ``make`` to the extraction at 12 threads,
then the final stages by hand as in the sixth). Its sign-off run
(``build/signoff_top8``, the checks that the restitch fault had failed and
those of the layout) passes equivalence, the RTL comparison, gate-level
simulation of every test and power. What it still fails:

.. list-table::
   :header-rows: 1

   * - Figure (``func``, extracted)
     - Sixth pass
     - Seventh pass
   * - Setup at SS
     - -16.3 ps (TNS -39.1 ps)
     - -24.4 ps (TNS -37.0 ps)
   * - Hold at FF
     - -25.4 ps
     - -24.1 ps
   * - Slew violations at SS
     - 30
     - 31
   * - Router violations after iteration 13
     - 77
     - 81
   * - Static drop, VDD and VSS
     - not computed
     - 343.8% and 241.6%

The drop reads volts on the rows at the merge's edges, falling from the west
end to the east (0.26 V at x 0 to -1.54 V at x 500 um on the row at
41.85 um), which is a rail fed from one end. A count of the via stacks in the grid stage's database shows
why: the edge rails still had one via stack, because pdngen reads the halos
when a grid is defined, and the halos were narrowed after that. Commit
c8c2e2a narrows them ahead of the definitions; a run of the grid stage
alone on this pass's taps gives each of the four edge rails 47 stacks. It
has not yet gone through placement and the route.


Next steps for the top:

- Route the restitched tree (seventh pass, started from the tree with this
  fix).
- Narrow the supply via stacks in the channels. With ``-max_columns 3`` on
  the M2-to-M7 connection each stack's M3 metal is 0.18 um wide instead of
  0.50 um (a trial of the grid stage alone), which frees about nine M3
  tracks at every strap.
- Run the route repair stage on the top for the last hold and setup
  picoseconds.

Eighth pass: narrower supply stacks, edge rails, route repair
-------------------------------------------------------------

The eighth pass ran the top from its power grid (flow of commit 619ffcb,
``make final-aggregator`` at 12 threads) with two grid changes: the
partitions' halos are narrowed before the grids are defined (commit
c8c2e2a), so every rail at the merge's and normalizers' edges gets its via
stacks, and each rail's stack to M7 keeps three cuts across the strap
(``-max_columns 3``), which narrows its M3 pad from 0.5 um to 0.18 um. The
detailed route then converged to no violation by its eighth round
(18,255, 3,219, 2,606, 200, 39, 10, 10, 8, 0), in 33.8 minutes and 18.6 GB.
The M3 markers against the stacks, 77 to 81 in the sixth and seventh
passes, are gone.

The route repair stage then ran on the top for the first time. The shared
script stopped at once, because it swaps launch cells to RVT and the
capture port buffers are held (``ODB-0368 Attempt to change master of
dont_touch instance input5386``). The top now has its own repair script,
``flow/aggregator/route_repair.tcl``: it sizes for setup, puts RVT buffers
before every endpoint under 3 ps of hold at either corner (the partitions'
input pins among them, through their views' checks), reroutes globally by
FastRoute on the kept wires, and routes in detail only the nets that it
cleared. On this pass it added 214 hold buffers (u_normalizer_3/scan_in[3]
at -27.2 ps took four) and cleared 351 nets; the router took 19.3 minutes
from 609 markers to none.

Its sign-off run (``build/signoff_top9``, the checks of the main set) then
passed setup and hold in every mode and corner, equivalence, the RTL
comparison, gate-level simulation, power, structure, placement and the grid.
The routing and LVS checks each found one open and nothing else:

::

    fail opens: 1 of 41027 signal nets open: clk_core (port clk_core on M5 at 1.212 0.150 um
    does not reach clock_root_input/A)

The extraction had warned of it (``RCX-0114 Net 25934 clk_core does not
start from an iterm or a bterm``). In the filled route, clk_core ran from
its port on M5 up to M6 and along M4 to the root buffer, 126 um; after the
repair's route only the 73 um between the root buffer and the trunk's first
buffer were left. Two of the new hold buffers sit 10 um above the root buffer, and the router,
reworking that corner, cut the port off without counting a violation. The repair now clears the wires of the clock ports' nets
(clk_core and hclk) before its detailed route, so that they are routed from
their guides as in the full route. Run again with that change, the repair
routed 353 nets in 20.1 minutes to no violation, and the extraction no longer
warns.

The second run's sign-off (``build/signoff_top10``) passes every check of the
main set but one:

.. list-table::
   :header-rows: 1

   * - Check (extracted, every mode and corner)
     - Seventh pass
     - Eighth pass
   * - Setup, worst at SS (``func``)
     - -24.4 ps, 5 endpoints
     - met (+9.5 ps in the flow's own timing)
   * - Hold, worst at FF
     - -24.1 ps
     - met (+3.0 ps in the flow's own timing)
   * - Router violations
     - 81
     - 0
   * - Opens and shorts (routing, LVS)
     - 2 shorts
     - none
   * - Slew over the limit at SS
     - 31 pins
     - 24 pins (worst wire6370/A, 0.484 ns against 0.32)
   * - Equivalence, RTL comparison, gate-level simulation, power
     - pass
     - pass

The worst slew misses are at the inputs of buffers that the placement repair
put on long wires (``wire*``). The route repair sizes for setup and buffers
for hold and does not repair slew, so the misses of the filled route stay.

The IR check of the same run reads 1.64% on VDD against the top's 1.5%, and
VSS passes (343.8% and 241.6% on the seventh pass):

::

    fail drop/VDD: 1.6383 % (at most 1.5), 10.3 mV at clkbuf_8_191_0_clk_core_regs (390.69, 8.37)

All 106 cells over the limit lie in the output stage, x 380 to 400 um and y 0
to 10 um, where its 18 clock leaves (BUFx16f, sized with room for the ECO's
flops) sit within 13 um of each other.

DRC, run on its own (``build/signoff_top10/drc``, 2 cores, 170 minutes),
passes in the deck's 250 windows of the die's 1,248; its 151,187 markers in
the 18 rules that stock blocks break too are not judged.

Next steps for the top:

- Repair slew in the route repair as well, on the routed wires.
- Spread the output stage's clock leaves, or give the south channel's rails
  more VDD stacks there, for the last 0.14% of drop.
- Buffer for hold the wire-only leaf paths that flat timing finds short at
  FF (``runs/own_checks.rst``), which the partitions' views do not show.

Ninth pass: hold between partitions, slew on the routed wires, the south strap
------------------------------------------------------------------------------

The ninth pass keeps the eighth pass's placement, tree and route (flow of
commit b32fdfc up to the extraction of the filled route) and changes what
follows it:

- The route repair gives paths from one partition to another 27 ps more
  hold target (30 ps in place of 3 ps). The partitions' views read hold 22.1
  to 26.2 ps better than flat timing on the merge's leaf inputs of the eighth
  pass, since each view's arcs come from its partition's late paths
  (``runs/own_checks.rst``).
- The route repair first runs repair_design on the routed wires, with the
  clock nets held.
- A new stage extracts the repaired route and drives every net that is still
  over the slew or capacitance limit from a BUFx12f beside its driver
  (``flow/aggregator/route_drive.tcl``). It also clears the signal nets of
  the cells within 8 um of each new buffer, for the reason below.
- A last stage adds one VDD strap on M8 along the middle of the south
  channel, with its vias to the M7 and M9 straps
  (``flow/aggregator/south_strap.tcl``). The lowest VDD pair of the mesh lies
  45 um north of the output stage, whose clock leaves and registers drew
  their current up 40 um of M7 alone. M8 and M9 carry no signal, so the
  routed wires stay as they are.

A first try at this pass also put each sync port's input register beside
its west pin (the placer had left the valid's register 342 um east, which
fails flat setup by 10.3 ps) and added the strap in the grid stage. The 269
cells packed at the west end of the middle channel left the full route with
61 violations there after 14 rounds (x 4 to 6 um, y 45 to 52 um), and its
route repair stopped twice, about seven minutes into the first round, with

::

    [ERROR DRT-1231] Pin u_snapshot_capture.snapshot_status\[111\]$_DFFE_PP_/SE does not have access point

on a kept net that the repair had not touched. A retry in the same session,
with the nets around that pin cleared, routed far more than the cleared nets
(18,239 violations after the first round, 8,412 after the fourth) and was
stopped. That try's databases are kept outside the build folder, and the
placement change is withdrawn for this pass.

On the eighth pass's filled route, the route repair of commit 522e33b (run at
4 threads in a scratch folder, whose database the build then took) reports:

::

    repair: on the routed wires, setup 9.8 ps at SS, hold -8.1 ps at SS and -27.2 ps at FF
    repair: 489 endpoints under their hold targets (3.0 ps, 30.0 ps between partitions)
    repair: 24 slew and 0 capacitance violations
    repair: after repair of the design rules, 7 slew and 0 capacitance violations
    repair: 1032 buffers added, 0 endpoints left for want of setup
    repair: wires of 1537 nets cleared
    route: detailed route done in 59.9 minutes, 0 violations

Its rounds went 2,368, 332, 273, 13, 6, 6 and 0. Flat timing of that
database, with the final stage's extraction, passes func at FF (boundary
of ``u_merge`` +3.9 ps, of ``u_normalizer_3`` +4.0 ps), where the eighth
pass failed by 20.2 ps. It still had 15 pins over the slew limit and one over
the capacitance limit after extraction. All sat on six nets whose routes ran
far longer than their pins' spread (the snapshot register
``u_snapshot_capture.snapshot[1657]``'s QN drove 70.9 fF to two loads 31 um
apart across the merge). repair_design, which estimates a net from its pins,
had not seen them.

The drive stage (``flow/aggregator/route_drive.tcl``, 10 threads in the same
scratch folder on the same database and parasitics; the build took its
database) buffered those six nets. With only the split nets cleared, its
route stopped with DRT-1231 on a kept scan enable pin 7 um from a new buffer
(``u_config_sender.send_buffer[249]``); clearing the 2,050 nets of the 1,519
cells within 8 um of the new buffers, it converged in 36.8 minutes
(6,724, 597, 359, 15, 2, 2, 0). The strap stage then added the M8 strap with
68 shapes and vias.

The final timing of the flow (``build/aggregator/reports/final_*.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Eighth pass
     - Ninth pass
   * - Setup at SS, func
     - +9.5 ps
     - +1.6 ps (the ``sync_valid`` port path)
   * - Hold at FF, func / shift
     - +3.0 ps / +3.3 ps
     - +1.8 ps / +4.2 ps
   * - Pins over the slew limit
     - 24
     - 1 (``_25035_/A``, 1.218 ns)
   * - Hold buffers of the route repair
     - 214
     - 1,032

The pin left over the slew limit is on the drive buffer's own net: its route
to the south channel kept the snapshot net's long way round (70.3 fF).

The sign-off run of this pass (``build/signoff_top11``, the main set in one
run, IR and DRC in runs of their own) passes placement, design, structure,
equivalence, the grid, parasitics, slack (36 items), routing, the RTL
comparison, power, gate-level simulation, LVS and the clock checks, and fails
only electrical, on the one pin:

::

    fail slew/func/SS: 1 pins over; worst _25035_/A 1.218 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 549 s
    PASS  clocks       16 of 16 items passed, 2639 s

Setup is +2.1 ps at SS (the ``sync_valid`` port path), hold +14.1 ps at SS
and +1.8 ps at FF in both modes, and the clock-pin slew at TT 26.5 ps. The IR
check reads 1.13% on VDD and 1.19% on VSS against 1.5%, where the eighth pass
read 1.64% on VDD; its only failure is the pending row for the old miss,
which is now removed:

::

    fail pending/*: nothing fails under the pending row aggregator:ir: remove the row

DRC, run on its own (``build/signoff_top11/drc``, 5 cores, 94 minutes),
passes in the deck's 250 windows; its 157,289 markers in the 18 rules that
stock blocks break too are not judged.

The one slew miss needs a second drive round with its own route (CUGR's
guides, as the ECO's route stage uses, rather than FastRoute's, which keep
the long way round), or a repeater in the south channel below the net's
load.

Tenth pass: the drive stage's routes and a setup margin
-------------------------------------------------------

The tenth pass keeps the ninth pass's databases up to the extracted route
repair (``5_4_eco.odb`` and its SPEF) and runs the drive stage again with
three changes (flow of commit 35d8e7d):

- The stage's changed nets are routed globally by both FastRoute
  (incremental on the kept wires, as before) and CUGR, and each takes the
  shorter of its two routes (``guide_changed_nets`` in
  ``flow/aggregator/route_around.tcl``). The nets cleared around the new
  cells keep their own guides.
- The top's own cells are sized for setup with a margin of 20 ps, by which
  flat timing reads the port paths worse than the views (the ``sync_valid``
  path passed by 4 ps here and failed by 11 ps flat).
- A stage that stops with DRT-1231 runs again with the pin's cell cleared
  (commit c4ba82d, for the ECO's repair; ``runs/aggregator_eco.rst``). The
  base's drive stage routed at its first attempt.

Two tries came first, each to the final timing (8 threads):

.. list-table::
   :header-rows: 1

   * - Try
     - Guides of the changed nets
     - Guides of the nets cleared around them
     - Pins over the slew limit (final, SS)
   * - Ninth pass
     - FastRoute
     - FastRoute
     - 1, 1.218 ns (``_25035_/A``)
   * - First
     - CUGR
     - CUGR
     - 35, worst 434 ps
   * - Second (commit 032d224)
     - CUGR
     - their own
     - 5, worst 379 ps
   * - Tenth pass (commit 35d8e7d)
     - the shorter of FastRoute's and CUGR's
     - their own
     - 0

In the first try, CUGR routed every cleared net afresh around the ninth
pass's 1,032 added hold buffers, and laid many of them two to three times as
long as their old wires (the input net of ``wire7844``, 276 um against 90).
In the second, the drive buffer that follows the snapshot register
``u_snapshot_capture.snapshot[1657]`` now crossed the merge on M7, but
CUGR laid the 20-pin net of ``route_drive_10910`` in the middle channel, 84
um from end to end, as 239 um of wire (77 um of it on M7), where FastRoute's
route had 109 um. The tenth pass's drive log compares the two routes of each
changed net:

::

    route: route_drive_net_10903, guides of 812.8 um from FastRoute and 55.9 um from CUGR
    route: route_drive_net_10905, guides of 359.1 um from FastRoute and 182.4 um from CUGR
    route: route_drive_net_10908, guides of 201.2 um from FastRoute and 411.5 um from CUGR
    route: 12 changed nets, 5 of them on CUGR's guides; 41838 nets keep their own
    route: detailed route done in 31.4 minutes, 0 violations

The setup sizing swapped two cells to LVT and resized none
(``drive: 0 cells resized, 2 swapped to another threshold, setup 31.7 ps at
SS``). The final timing of the flow (``build/aggregator/reports/final_*.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Ninth pass
     - Tenth pass
   * - Setup at SS, func
     - +1.6 ps
     - +25.4 ps
   * - Hold at FF, func / shift
     - +1.8 ps / +4.2 ps
     - +1.7 ps / +4.2 ps
   * - Pins over the slew or capacitance limit
     - 1
     - 0

The sign-off run of this pass (``build/signoff_top12``, the main set in one
run, IR and DRC in runs of their own) passes every check that it ran. The
main set failed only the pending row for the old slew miss, which is now
removed (electrical alone was then run again, ``build/signoff_top12/electrical``):

::

    fail pending/*: nothing fails under the pending row aggregator:electrical: remove the row
    pass slew/func/SS: 0 pins over; worst u_event_counters.g_single[27].count[13]$_SDFFE_PP0P_/SE 0.2963 ns (at most 0.32)
    pass setup/func/SS: 0.025894 ns (at least 0), sync_valid to u_sync_distribution.input_valid$_SDFF_PP0_/D
    pass hold/func/FF: 0.001749 ns (at least 0), u_event_counters.sync_taken_count[12]$_SDFF_PP0_/QN to u_snapshot_capture.snapshot_counters[1612]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Check
     - Ninth pass (``build/signoff_top11``)
     - Tenth pass (``build/signoff_top12``)
   * - Setup at SS
     - +2.1 ps
     - +25.9 ps
   * - Hold at SS / FF, both modes
     - +14.1 ps / +1.8 ps
     - +13.4 ps / +1.7 ps
   * - Pins over the slew limit
     - 1 (1.218 ns)
     - 0 (worst 0.296 ns against 0.32)
   * - Clock-pin slew at TT
     - 26.5 ps
     - 26.5 ps
   * - IR drop, VDD / VSS
     - 1.13% / 1.19%
     - 1.13% / 1.19%
   * - DRC in the deck's 250 windows
     - pass (94 minutes, 5 cores)
     - pass (57 minutes, 5 cores)

The DRC run reports 157,395 markers in the 18 rules that stock blocks break
too, which it does not judge. The top's own checks on this pass are in
``runs/own_checks.rst``. The top still cannot pass a whole sign-off run: its
``levels`` check needs each hardened block to have passed one, and the
normalizer has not (its IR drop, ``signoff/pending``). No whole run of the
top was made.
