Passed time, servo select and bottom rail
=========================================

Behind test without a time out
------------------------------

The behind test of commit 0c492c9 compared a port's bound with the time of the
last record out, which the top sent only while the output stage's order check
held it (``order_armed``). With ``IDLE_LIMIT`` = 0 that is never, and it is
also not the case before the first record out and once the idle limit has
expired. A port relocked 20 us back then stayed present at its leaf, with a
bound far below the others, and held them for the size of the step.

Commit 1ce23f3 gives the merge's root a passed time: it registers the key that
wins there in every cycle, a bound as well as a record, leaves out discarded
records, and keeps the highest. Both level-3 heads absent and empty drop it.
The top's relay sends it to the normalizers whenever the order check holds no
time, and the late check is unchanged. The merge gains 131 flops and one
clock gate, and the outputs ``passed_time`` and ``passed_time_valid`` on its
south edge. At synthesis the merge reads 5,619 um2 and its root 988 cells
(132.9 um2).

A review of that rule from the requirements and the changed documents alone
(*Design review*, P1 to P6) found that the last time out, which the relay
preferred whenever the order check held it, stands still through an idle
time. After 200 us of idle and a step of 100 us back, a relocked port was not
behind and held the others for about 97 us. Commit 8816a82 makes the relay
register both times where they arrive and send the later one.

The bench cases (``+test=relock`` and ``+test=joins``, the latter also inside
``+test=workload``) were run on the RTL of commit f72d0b7 and on the mended
RTL, each a 20 us step back with samples 20,000 to 45,000 cycles apart:

.. list-table::
   :header-rows: 1

   * - Case
     - Longest wait at the pins, before
     - After
   * - ``IDLE_LIMIT`` = 0
     - 16,303 cycles (ports 0xffef over 40)
     - 0 cycles, counters agree (33,126 out, 6,382 late)
   * - idle past ``IDLE_LIMIT`` = 2,000, some ports relocked
     - 637 cycles (window of 4,000 cycles)
     - 1 cycle, counters agree
   * - core reset, some ports relocked before any record out
     - 648 cycles (window of 4,000 cycles)
     - 1 cycle, counters agree
   * - 20,000 idle cycles with the order check holding its time (P1)
     - 637 cycles
     - 1 cycle, counters agree
   * - ``joins``: ``IDLE_LIMIT`` = 0, the passed time alone decides
     - latency 875 cycles against 525, the behind port's 50 records accepted
     - latency 503 cycles, 50 late, then 20 accepted and out when alone

The older RTL ran each case in a copy of the bench that called it alone,
because the run stops at 25 errors. The first build of the relay on commit
1ce23f3 was not run against the P1 case. Of 17 faults put by hand into the
merge root's passed-time logic, 15 fail ``+test=joins``. The two that pass
(an absent left winner counted, and the valid register's priorities
swapped) change nothing that the ports can see, since a left winner is
absent only when both sides are, and then the drop wins.

Three existing checks had to follow the rule. The scoreboard took no port as
behind while the output stage held no time, and now lets a relocked port's
record be dropped below the highest time out or bound of a scale since
reset, or below another port's possible bound. The exact late boundary of
``check_behind_ports`` lengthens port 0's allowance first, so that the
passed time rests at the last time out while port 1 sends. ``+test=relock``
now takes 260 us of simulated time, and its watchdog is 300 us. Every run of
the bench passes, about 17 s together.

Normalizer sign-off on commit 9774442
-------------------------------------

The build of commit 9774442 reached sign-off for the normalizer, which failed
three checks::

    FAIL  slack        41 of 42 items passed
          fail setup/func/SS: -0.014406 ns (at least 0), u_servo/pending_valid[0]$_SDFFE_PP0P_/QN
          to u_servo/pending[3].error[52]$_DFF_P_/D; 5 of 17782 endpoints miss, by 0.02438 ns in all
    FAIL  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught
    FAIL  ir           1 of 2 items passed
          fail drop/VSS: 0.52206 % (at most 0.5), 3.29 mV at clkbuf_9_128_0_clk_core_regs (69.606, 0.27)

The mutant score came from that commit's bench, before the checks of commit
6ca5e30, which bring the normalizer to 30 of 30.

The route repair had read +16.7 ps on the routed wires before its own
detailed route, and sign-off read -14.4 ps after it. The path runs from the
servo's pending flags through the round-robin pick and a buffer tree of 48
loads into the 55-bit three-operand add of each pending error. Commit
1ce23f3 forms the error both with and without the carried one, so that the
replace decision only selects between the two sums. As first written
(commit 1ce23f3) the carried sum added the error to the fresh one, so the two
55-bit carry chains stood in series, and the rebuild's clock-tree repair read
-148.0 ps before and -94.2 ps after repair, global route -122.5 ps, on
``u_servo/pending[3].error[54]``. Commit 006251e forms each sum as one
three-operand add. On the unplaced netlists at SS with ideal clocks the
latest pending-error arrival is 5,393 ps, against 5,395 ps for the single sum
of commit f72d0b7 and 5,681 ps for the series form.

The drop lay on one rail. Every other row read at most 1.6 mV:

.. list-table::
   :header-rows: 1

   * - VSS rail
     - Via stacks from M2 to M5
     - Largest drop
   * - y = 0.27 um (bottom)
     - 12 of 23
     - 3.29 mV
   * - y = 0.81 um
     - 23 of 23
     - 0.36 mV
   * - y = 186.57 um (top)
     - 20 of 23
     - 1.07 mV

pdngen left out the stack where an M5 pin of the south edge stands beside
the strap, so the bottom rail had a via every 20.7 um under the port buffers
and a clock buffer. ``pdngen -skip_trim`` gave the same 12 stacks. The grid
script now blocks the rows on both sides of a rail where they lie farther
than 0.8 strap pitches (4.15 um) from a via, which is as far as the east end
of a full row. On the normalizer's grid that is 11 stretches (four on the
bottom rail, three on the top one, four short ones below the register files),
and on the merge's one, under the merged-record pins.

Top on commit 9774442
---------------------

The top was placed and routed against those partitions. Its clock tree put
``clk_core`` at 542.0 ps mean insertion at SS with 38.6 ps of spread. Global
route left 2,682 units of overflow and read setup -180.9 ps at SS, on a
configuration-receiver path where a NAND2x1 drove 39.5 fF (645 ps of slew).
Detailed route finished with no violation. On the routed wires the route
repair read -147.8 ps and reached +4.4 ps by sizing alone, and the machine
stopped during its detailed route, so no sign-off of that top exists.

Rebuild
-------

The rebuild started on commit 4ea6b4b and was restarted on commit 8816a82
for the relay, keeping the partitions' finished stages. On that commit both
partitions failed their placement check at global placement::

    [WARNING DPL-0004] Placed in rows check failed (1).
     TAP_TAPCELL_ROW_0_229
    [ERROR DPL-0033] detailed placement checks failed.
    place: 1 of 4 checks failed

and the build stopped. The rail blockages covered one tap cell in each
partition's bottom row. Commit 37b4f88 cuts them around every placed cell,
after which the normalizer's grid gives no DPL-0004, and the build started
again from the power grid. Both partitions then passed their placement
checks. The normalizer's run was stopped in detailed route for the servo's
series adds (above) and started again from synthesis on commit 006251e,
while the merge's went on.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Figures
   * - normalizer, synthesis (commit 4ea6b4b, series adds)
     -
     -
     - 9,763 um2
   * - normalizer, placement repair (commit 37b4f88, series adds)
     - -58.6
     -
     - SLVT 21.9%
   * - normalizer, global route (commit 37b4f88, series adds)
     - -122.5
     - +0.4
     - 64,529 cells, SLVT 22.9%
   * - normalizer, placement repair (commit 006251e)
     - +27.5
     -
     - SLVT 20.3%
   * - normalizer, global route (commit 006251e)
     - -23.3
     - +2.9
     - 64,185 cells, SLVT 20.5%
   * - merge, global route (commit 37b4f88)
     - -11.8
     - +2.9
     - 43,335 cells, SLVT 26.9%
   * - merge, synthesis (commit 4ea6b4b)
     -
     -
     - 5,619 um2, root 988 cells
   * - normalizer, sign-off (commit ffd4710)
     - +13.1
     - +3.0
     - ``SIGNOFF PASS``, 64,185 cells, 50.92%, IR 0.272%
   * - merge, sign-off (commit ffd4710)
     - +10.1
     - +3.2
     - ``SIGNOFF PASS``, 43,336 cells, 47.81%, IR 0.396%

Full build on commit ffd4710
----------------------------

The machine was replaced before that build reached the top, so ``make -j3
signoff`` ran again from an empty build folder on commit ffd4710, whose RTL,
constraints and flow are those of commit 006251e. Each partition's stages
gave the same figures as the interrupted build at the same thread count
(normalizer global route -23.3 ps, merge -11.8 ps), and both partitions
passed sign-off::

    SIGNOFF PASS normalizer: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS merge: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The normalizer's route repair took setup from -23.3 ps at global route to
+13.1 ps at SS, hold is +3.0 ps at FF, and the VSS drop that failed on
commit 9774442 reads 0.272% against its 0.5% share with the rail blockages of
commit 37b4f88. Its mutants reach 100% (90% of the control mutants), and the
routed core is 50.92% full. The merge reads +10.1 ps of setup at SS, +3.2 ps
of hold at FF, 0.396% of drop and 47.81% utilization, with 90% of mutants.

The top's route repair left 9 router markers on one net, a hold buffer's
input net that incremental FastRoute had guided round the merge's west end.
Commit 76203ad has the drive repair route such nets afresh; the drive
repair's detailed route then ended with no violation. The top's sign-off run
then gave::

    SIGNOFF FAIL aggregator (not signed off): 24 passed; failed: drc, slack, electrical; open: ir

DRC failed only because its pending row (M4.W.3 at the register-file vias)
no longer matched anything, so the narrowed vias of commit 0d246af hold.
Setup missed by 63.5 ps at SS on the configuration receiver (-236.2 ps at
global route, +13.4 ps after the route repair's sizing), hold by 0.05 ps at
FF, and three pins exceed the slew limit. The ECO revision was being built on
this base when the session ended; it has no sign-off run.
