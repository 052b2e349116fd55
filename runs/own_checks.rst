Own checks
==========

The checks that the sign-off command does not make run from ``make
own-checks`` (``mk/checks.mk``), and each writes under
``build/own_checks/``. This record gives what each one measured, on which
database, and the figure. The partitions are routed (``6_final.odb``, flow of
commit 6fd1b61). The top has its clock tree and repair (``cts_repair.odb``),
but no routed database, so no final netlist or SPEF exists at the top.

Results
-------

================  ==========================================  ===================================  ========
Check             Database                                    Figure                               Result
================  ==========================================  ===================================  ========
Scan flush        normalizer ``6_final.odb``                  4 chains of 2,081 flops, 0 wrong     pass
Scan flush        merge ``6_final.odb``                       3 chains of 2,652 and one of 2,650   pass
Scan flush        top ``cts_repair.odb`` and both above       22 chains, 0 wrong                   pass
SLVT share        normalizer ``6_final.odb``                  12,838 of 57,472 cells, 22.34%       pass
SLVT share        merge ``6_final.odb``                       11,832 of 47,728 cells, 24.79%       pass
SLVT share        top ``cts_repair.odb``, own cells           2,260 of 44,944 cells, 5.03%         pass
SLVT share        flat, 4 normalizers, merge and top          65,444 of 322,560 cells, 20.29%      pass
Flat timing       final netlists and SPEF of every level      the top's not present                fail
Clock skew        final netlists and SPEF of every level      the top's not present                fail
Routed floorplan  ``5_2_route.odb`` of every level            the top's not present                fail
================  ==========================================  ===================================  ========

Scan flush
----------

``scripts/scan_flush.sh`` writes the level's netlist from its database,
traces every chain in it from ``scan_in[i]`` to ``scan_out[i]`` and counts
its flops and inversions (each SDFH flop inverts, as do inverters on the
way). At the top a chain continues through the partition's own traced chain.
The testbench is generated from the trace. It holds ``scan_en`` high, runs
``clk_core`` and ``hclk`` together at 100 MHz, shifts a pseudo-random stream
into every chain at once for 128 cycles more than the longest chain, and
compares each ``scan_out`` bit with the bit shifted in exactly the chain's
length earlier, inverted where the chain's inversion count is odd.

The simulation is Verilator, two-state, on cell models that
``scripts/cell_models.py`` derives from each threshold's TT Liberty, with the
clock gate's model from ``tb/cells`` and the register file's from the RTL.
Every flop starts at a random value, since a two-state model has no unknown to
show an unset flop, and every step has a time limit. The 169 combinational
RVT models were compared with the kit's Verilog on every input vector and
agree. Icarus, which the check used before, had not finished the top in 51
minutes; Verilator converts, compiles and runs it in about 7::

    scan: chain 0, length 2081, inverting, 128 bits checked, 0 wrong
    scan: PASS, 4 chains flushed

The normalizer's chains hold an odd number of flops and invert, the
merge's do not. The top's chains 0 to 19 pass through the partitions with the
same lengths, and its own chains 20 and 21 hold 4,789 and 3,382 flops.

SLVT share
----------

``scripts/slvt_share.tcl`` counts the cells whose master ends in ``_SL``
over every standard cell (taps, fill and macros left out), for each level
from its latest database, and flat as four normalizers, one merge and the
top's own cells. The number of copies is read from the top's database. The
limit is the specification's 28%.

Flat timing and clock skew
--------------------------

``scripts/flat_timing.tcl`` and ``scripts/clock_skew.tcl`` load the flat
design in ``sta`` through ``scripts/flat_load.tcl``: one corner's Liberty,
each level's ``6_final.v``, the top linked over the partitions, the top's
SPEF, and each partition's SPEF once for every copy with ``-path``. The top's
``func`` or ``shift`` constraints follow, with clocks propagated, and the
load fails unless every driver is annotated. Flat timing reports the worst
setup and hold slack of the whole design and of every path through each
partition copy's pins, in both modes at SS and FF, and fails on negative
slack or an unconstrained endpoint. Clock skew reads the ``clk_core`` arrival
at every register at SS in the ``func`` mode, and fails when the latest is
over 595 ps or the spread over the whole chip is over 100 ps.

Neither could run on its inputs, because no level had a final netlist::

    flat: FAIL: normalizer has no final netlist (build/normalizer/6_final.v)

Their loading and reporting were run on the placed netlists from the scan
flush, as described under bad inputs below. Those figures mean nothing for
sign-off.

Routed floorplan
----------------

``make floorplan-routed`` runs ``scripts/check_floorplan.tcl`` on each
level's routed database before fill, where utilization is read against 52%
and 50% and the top's channels against 12 um. The fill stage would count its
fillers as cells. No routed database existed, so it failed on every level.

Bad inputs
----------

``make own-cases`` feeds each check a damaged input and expects it to fail.
The scan and SLVT cases damage a copy of the merge database. The flat cases
take the netlists that the scan flush wrote and a SPEF of the clock net alone
(``tests/cases/clock_only.spef``), so they need a scan flush first. Every case
failed as intended:

==============  ==============================================  ====================================================
Check           Damage                                          Line
==============  ==============================================  ====================================================
Scan flush      one flop's SE tied low (``scan_enable_cut``)    ``scan: chain 0, ... 128 bits checked, 72 wrong``
SLVT share      every cell swapped to SLVT (``slvt_swap``)      ``slvt: FAIL: merge at 100.00%, limit 28%``
Flat timing     parasitics on ``clk_core`` alone                ``flat: FAIL: 315630 drivers without parasitics``
Clock skew      parasitics on ``clk_core`` alone                ``flat: FAIL: 315630 drivers without parasitics``
==============  ==============================================  ====================================================

The flat cases stop at the parasitics, ahead of any slack or clock figure, so
a slack or skew miss has not yet been seen to fail on real inputs. Before the
annotation check was added, the same netlists with that SPEF ran through to
their figures, and both scripts failed on them (hold -4,034.8 ps, and 4,319.2
ps of insertion on the top, which had no clock tree yet).

What was not run
----------------

``make own-checks`` was not run end to end. ``make scan-flush`` and ``make
slvt-share`` were run through make on the databases above. The scan-flush
bad-input case was run by its two commands by hand on the merge database,
and rejected its input (``scan: FAIL, 1 of 4 chains wrong``, 72 of 128 bits
wrong on chain 0); the other cases were not run again. Flat timing, clock
skew and the routed floorplan check need the top's routed database, which
does not exist yet.

Sixth pass of the top
---------------------

Every own check ran on the final databases and netlists of the partitions'
rebuild and the top's sixth pass (commit ce7d7b3's flow), each target of
``make own-checks`` by itself and the flat runs one mode and corner a
session; the bad-input cases were not run again.

==============  ====================================================================
Check           Result
==============  ====================================================================
Scan flush      ``scan: PASS, 22 chains flushed`` (and 4 for each partition)
SLVT share      ``slvt: flat, 324932 cells, 64934 SLVT, 19.98%``, PASS
Routed outline  utilization 51.8% and 46.7%, channels 11.880 um, PASS
Clock skew      insertion 550.5 ps, skew 81.8 ps at SS, PASS
Flat timing     FAIL: func SS setup -16.3 ps, hold -3.1 ps; FF hold -23.9 ps in both modes
==============  ====================================================================

Flat timing in shift mode had counted 37,012 unconstrained endpoints on the
fifth pass. They were not only the D pins that scan_en's case analysis
leaves untimed: sta disables an ICG's CLK to GCLK arc when its SE pin is
held constant, so every register behind a clock gate lost its clock, and
their SI pins went untimed too. The script now holds the scan flops' own SE
pins at 1 and leaves the 249 clock gates' SE pins free (commit e88bce9), and
finds no unconstrained endpoint in either mode.

Eighth pass of the top
----------------------

The own checks ran again on the top's eighth pass (flow of commit b32fdfc)
with the partitions as before: ``make slvt-share floorplan-routed
scan-flush``, then each flat mode and corner in a session of its own and the
clock skew at SS. The bad-input cases were not run again.

==============  ====================================================================
Check           Result
==============  ====================================================================
Scan flush      ``scan: PASS, 22 chains flushed`` (and 4 for each partition)
SLVT share      ``slvt: flat, 325146 cells, 64934 SLVT, 19.97%``, PASS
Routed outline  utilization 51.8% and 46.7%, channels 11.880 um, PASS
Clock skew      insertion 550.9 ps, skew 80.8 ps at SS, PASS
Flat timing     FAIL: func SS setup -10.3 ps; FF hold -20.2 ps in both modes
==============  ====================================================================

Sign-off passes setup and hold on this pass, timing the partitions by their
views; flat timing still finds two misses. The setup miss at SS is the
``sync_valid`` port to its input flop, which the placer left 342 um from its
pin, at x 342.5 um: flat, the mean clock arrival that the port budget counts
from takes in the partitions' registers (515.7 ps, weighted from the clock
skew check's means, against the top's own 501.9 ps). The hold miss at FF is
a wire-only leaf path from ``u_normalizer_0`` to ``u_merge``, whose
capturing register is clocked 95 ps after the launching one at FF
(386.1 against 291.1 ps). Timed by the partitions' views, as sign-off and
the route repair time it, that path meets hold, so the repair did not buffer
it.

Why the views hide the leaf hold miss
-------------------------------------

A full list of the flat hold paths at FF in ``func`` (the eighth pass, under
6 ps of slack) gives 1,151 endpoints from ``u_normalizer_0`` into ``u_merge``,
774 of them failing, down to -20.2 ps. Every other pair of levels passes, and
the worst boundary path elsewhere is +0.1 ps (the top's configuration
registers into ``u_normalizer_3``). The same path timed on the top with the
partitions' views passes by 3.3 ps:

=====================================  ============  ============
Step (FF, ``leaf_descriptor[149]``)    Views         Flat
=====================================  ============  ============
normalizer clock pin to leaf pin       228.3 ps      214 ps
arrival at the merge pin               363.0 ps      349 ps
required time at the merge pin         359.7 ps      369 ps
slack                                  +3.3 ps       -20.2 ps
=====================================  ============  ============

The normalizer's FF view carries one clock-to-output arc per pin, 237.1 ps at
the smallest load for this pin. The normalizer timed alone at FF gives the
same path 248.1 ps late and 217.3 ps early with the OCV derates, and 236.2 ps
late and 228.7 ps early without them. The view's arc is therefore the late
path without derates, and the top's early derate of 5% takes it only to
228 ps, 14 ps above the real early arrival. On the capture side the merge's
view puts the required time 9.5 ps earlier than flat timing does; the
merge's arcs were not taken apart the same way. A view written with the derates removed (``unset_timing_derate``
before ``write_timing_model``, run outside the flow) gave the same arc to the
last digit, so the model ignores the derates and cannot be mended that way.

The two errors add to about 23 ps on these paths, where the merge's leaf
registers at FF are clocked 95 ps after ``u_normalizer_0``'s (the merge's
tree is long in wire, which the fast corner does not speed up, while the
normalizer's is mostly cells). The ninth pass raises the route repair's hold target on paths between
partitions by 27 ps, the largest gap measured between the two timings on
these paths (26.2 ps), and the flat run below confirms it.

Ninth pass of the top
---------------------

The own checks ran on the top's ninth pass (flow of commit a32c8e7) in the
same way. The bad-input cases were not run again.

==============  ====================================================================
Check           Result
==============  ====================================================================
Scan flush      ``scan: PASS, 22 chains flushed`` (and 4 for each partition)
SLVT share      ``slvt: flat, 325977 cells, 64934 SLVT, 19.92%``, PASS
Routed outline  utilization 51.8% and 46.7%, channels 11.880 um, PASS
Clock skew      insertion 551.8 ps, skew 80.5 ps at SS, PASS
Flat timing     FAIL: func SS setup -10.9 ps; hold passes, +1.7 ps at FF in both modes
==============  ====================================================================

The leaf hold paths from ``u_normalizer_0`` to ``u_merge`` now pass at FF
(the merge's boundary +3.4 ps, the worst of any boundary +1.7 ps at
``u_normalizer_3``), where the eighth pass failed by 20.2 ps. The setup miss
at SS is the same ``sync_valid`` port path as before (+2.1 ps in sign-off,
timed from the top's own mean clock arrival). The first try of this pass
placed that port's register beside its pin, and its route did not converge
(``runs/aggregator_route.rst``); the ECO revision moves the register in any
case.


Tenth pass of the top
---------------------

The own checks ran on the top's tenth pass (flow of commit 35d8e7d) in the
same way. The bad-input cases were not run again.

==============  ====================================================================
Check           Result
==============  ====================================================================
Scan flush      ``scan: PASS, 22 chains flushed`` (and 4 for each partition)
SLVT share      ``slvt: flat, 325977 cells, 64934 SLVT, 19.92%``, PASS
Routed outline  utilization 51.8% and 46.7%, channels 11.880 um, PASS
Clock skew      insertion 551.7 ps, skew 80.6 ps at SS, PASS
Flat timing     PASS at SS and FF in both modes: func setup +5.4 ps at SS, hold +1.1 ps at FF
==============  ====================================================================

The worst flat setup path is still the ``sync_valid`` port path, now +5.4 ps
at SS, where sign-off reads +25.9 ps. Flat timing reads it 20.5 ps worse
(13 ps on the ninth pass), which the drive stage's 20 ps setup margin only
just covers. The worst flat hold is +1.1 ps at FF in both modes, on a path
at the boundary of ``u_normalizer_3``.

ECO revision, second build on the tenth pass
--------------------------------------------

``make own-checks-eco`` now runs the scan flush, the SLVT share, flat timing
and clock skew on the ECO's final database and netlist, against the ECO's own
constraints, and writes under ``build/own_checks_eco``. Flat timing takes its
report folder from the make target, so the two revisions' reports no longer
share one. The routed outline is the base's and is not checked again. The
bad-input cases were not run again.

==============  ====================================================================
Check           Result
==============  ====================================================================
Scan flush      ``scan: PASS, 22 chains flushed`` (and 4 for each partition)
SLVT share      ``slvt: flat, 326801 cells, 64934 SLVT, 19.87%``, PASS
Clock skew      insertion 564.1 ps, skew 79.5 ps at SS, PASS
Flat timing     PASS at SS and FF in both modes: func setup +16.5 ps at SS, hold +2.5 ps at FF
==============  ====================================================================

On the first build over the tenth pass, flat hold at FF had failed by 6.2 ps
on the merge's root-to-output-stage paths. The repair now gives paths from a
partition to the top's registers 18 ps more hold target, from a comparison of
the views with flat timing on every such endpoint (``runs/aggregator_eco.rst``).
The worst flat hold is now +2.5 ps at FF in both modes, and the boundaries of
``u_merge`` and ``u_normalizer_0`` read +3.8 ps.

Top-level drop with the partitions' current spread
--------------------------------------------------

``make ir-spread`` (``scripts/ir_spread.tcl``) stands in for the sign-off
drop analysis at the top, which feeds each partition's current into the
middle of each of its supply straps (``runs/aggregator_route.rst``, "Whole
sign-off runs of the tenth pass"). It reads the power of each level's own
whole sign-off run from ``build/signoff``, splits the partitions' straps at
the M7 strap pitch, feeds each rail at the bump points of the sign-off
configuration and judges the worst node against the top's share in
``signoff/aggregator.limits.toml``. ``make own-checks-eco`` runs it on the
ECO revision. It fails, as ``signoff/pending`` lists under ``ir-spread``:

==============================  =================  =================
Run                             VDD                VSS
==============================  =================  =================
Base, runs' power               2.70%, FAIL        2.16%, FAIL
ECO, runs' power                2.69%, FAIL        2.16%, FAIL
Base, 1.2 mW a register file    1.28%, pass        0.94%, pass
==============================  =================  =================

Its bad input, a folder without the levels' sign-off reports, is one of the
cases of ``make own-cases``, which was run again and rejects every bad
input::

    cases: scan-flush rejected its bad input: scan: FAIL, 1 of 4 chains wrong
    cases: slvt-share rejected its bad input: slvt: FAIL: merge at 100.00%, limit 28%
    cases: flat-timing rejected its bad input: flat: FAIL: 327581 drivers with loads but without parasitics
    cases: clock-skew rejected its bad input: flat: FAIL: 327581 drivers with loads but without parasitics
    cases: ir-spread rejected its bad input: ir: FAIL: no file tests/cases/normalizer/report.json
