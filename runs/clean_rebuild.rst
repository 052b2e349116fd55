Clean rebuild by make signoff
=============================

Until this run every level had reached its recorded database over several
sessions, each stage restarted only when its inputs changed, at thread counts
that varied between passes. ``make signoff`` from a fresh clone is the one
command that rebuilds everything from committed files, so it runs in a clone
of its own, with ``build`` linked to an empty folder outside the checkout. The
top's back end now runs at 8 threads by default (commit 4157226), the count of
its recorded builds' last stages, and ``make signoff`` starts each level's
sign-off run once that level is built (commit 2cdf7c1), so the partitions'
runs overlap the top's build. It was started with ``make -j3 signoff``.

Merge
-----

The merge went from synthesis to the end of its sign-off run in under 80
minutes on 8 threads and gave ``SIGNOFF PASS merge`` (26 checks passed), with
the recorded figures: setup +54.3 ps at SS, hold +3.9 ps at FF, no router violation. Its
final netlist, DEF and SPEF, and its LEF and Liberty views of every corner,
are byte for byte those of the recorded build (compared by SHA-256; the SPEF
differs in its ``*DATE`` line alone, the GDS in its header's time stamp).
The flow is therefore deterministic at a fixed thread count, and the
recorded merge is what the committed files build.

Normalizer: route repair stopped by EST-0104
--------------------------------------------

On commit 2cdf7c1, with four M5 strap pairs over each register file
(``runs/power_grid.rst``), the normalizer's route repair left one endpoint
under its 3 ps hold target after 44 threshold swaps, the first partition
build to reach the buffer step, and stopped there::

    eco: 44 launch cells swapped to RVT, 1 endpoints still under 3.0 ps, hold 2.8 ps at FF
    eco: cells sized, setup 11.2 ps at SS, hold 13.1 ps at SS and 2.8 ps at FF
    [ERROR EST-0104] inconsistent parasitics state

The swaps change masters through the database, which marks the swapped
cells' nets as having stale parasitics, and the resizer refuses to start on
such a state. A repair of the design rules put in the same place stopped the
same way. The stage now estimates every net again after the swaps and reads
the extracted wires over the estimates once more (commit 64050d8). In a
scratch copy it then added its one buffer and routed on; every earlier
partition build had ended with swaps alone and never reached this step.

Normalizer with the register-file straps
----------------------------------------

The resumed run routed the normalizer with no violation (43.8 minutes for the
repair's full route), at +10.9 ps of setup at SS and +1.7 ps of hold at FF,
61,662 cells and 52% utilization. Its sign-off run failed on the drop in the
register files' pin channels and on clock slew at TT; ``runs/power_grid.rst``
gives both causes. Commit 92e26ba took the register-file straps back out, and
the normalizer is built again on the grid of the recorded build.

The top on the new mesh
-----------------------

The top's stages ran on the views of the normalizer with the register-file
straps while that normalizer was judged, so they served as a trial of the
top's flow on the new M8 and M9 mesh. The power grid stage laid the mesh
without a warning, and floorplan to global route took 14 minutes. The tree
gave a clk_core insertion of 537.5 ps mean and 562.3 ps at most at SS, with
49.1 ps of spread over the top's registers. Detailed routing ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    route: detailed route done, 0 violations

The route repair read the extracted wires and began as in earlier passes::

    repair: on the routed wires, setup -17.0 ps at SS, hold -16.3 ps at SS and -19.6 ps at FF
    repair: 488 endpoints under their hold targets (3.0 ps, 30.0 ps between partitions)
    repair: cells sized, setup 31.8 ps at SS, hold -16.3 ps at SS and -19.6 ps at FF

It was stopped there, since its views were set aside.

Normalizer on the recorded grid: the layout followed the checkout's path
--------------------------------------------------------------------------

On commit 92e26ba the normalizer routed with no violation (60 minutes of
detailed routing on 8 threads), and its route repair took 14 threshold swaps
to reach 3.2 ps of hold at FF. Its final netlist and DEF, however, differed
from the recorded build's, where the merge's had been equal. The synthesized
netlists differ in their names: Yosys names the nets of a function's result
after the source file as it was read, and the partitions' RTL was read by
absolute paths, so 1,375 of the normalizer's net names carried the
checkout's folder::

    u_multiply_add/carry_save$func$/var/cache/aggregator/clean/repo/rtl/normalizer/normalizer_multiply_add.v:156$13228.$result[81]

With the paths replaced, the two synthesized netlists are equal line for
line, so the names are the one difference in what the back end reads, and
the tools break ties by name in places. The merge's names carry no path, and
it came out the same. The recorded normalizer's stages did not all run at 8
threads, so the names are the likely cause of the new layout rather than a
proven one. Commit
3d10405 reads the partitions' RTL by paths from the checkout's root (a
synthesis in a scratch folder then named the same nets
``$func$./rtl/normalizer/normalizer_multiply_add.v:...``), and the top's
netlist, whose names carry no path, is left as it is. The rebuild was started
again from an empty ``build`` on that commit. The normalizer that it gives
will differ from the recorded one, and from here on any checkout gives the
same.

Rebuild on commit 3d10405
-------------------------

The rebuild on commit 3d10405 started at 05:51 on 2026-12-28 from an empty
``build``, and went on from its saved stages after the session's break. Its
merge, synthesized from the RTL by relative paths, was routed with no
violation by 06:40, its final netlist and DEF are again equal to the recorded
build's, and its whole sign-off run passed (``SIGNOFF PASS merge``). The
normalizer routed with no violation, needed only threshold swaps in its route
repair (setup +9.5 ps at SS, hold +3.1 ps at FF), and its whole sign-off run
was open on the drop alone (``SIGNOFF OPEN normalizer``, 25 checks passed,
0.95% and 0.98%). The top was in detailed routing on those views when the
normalizer's grid changed (commit ebad3f4, ``runs/power_grid.rst``), and it
was stopped there.

The rebuild then started again on commit ebad3f4 in the same folder, reusing
the syntheses, whose inputs had not changed. Its first attempt showed the
hazard of a folder that holds older results. The top's stages depend on the
partitions' views only while those are missing, so with the views of commit
3d10405 still in place ``make -j3`` started the top's clock tree on them
while the partitions were placed again. It was stopped within a minute, the
partitions' views and every stage of the top but its synthesis were deleted,
and ``make -j3 signoff`` started again at 09:43 on 2026-12-28.

Rebuild on commit ebad3f4
-------------------------

Both partitions were placed, routed and signed off in that run. The merge's
final netlist and DEF are equal to its recorded build's again, and its whole
run gave ``SIGNOFF PASS merge`` (26 checks passed). The normalizer routed
with no violation, its route repair found no slew or capacitance miss this
time, swapped 37 launch cells to RVT and added 5 hold buffers (43 minutes of
detailed routing), and its whole run gave ``SIGNOFF PASS normalizer`` (26
checks passed)::

    drop/VDD 0.25968 % (at most 0.5), 1.64 mV at leaf[3].u_skew_fifo/u_sram_high/u_macro (109.696, 54.384)
    drop/VSS 0.39175 % (at most 0.5), 2.47 mV at clkbuf_9_130_0_clk_core_regs (65.07, 0.27)
    slew/func/TT 46.573 ps (at most 60), u_servo/pending[0].master_time[57]$_DFF_P_/CLK; 0 of 8399 pins over
    setup/func/SS 0.003348 ns (at least 0)
    hold/func/FF 0.00265 ns (at least 0)

Setup at SS has 3.3 ps to spare and hold at FF 2.6 ps.

Top's route repair on commit ebad3f4
------------------------------------

The top's route repair on the new views sized its cells for setup (from
-16.3 ps to +10.0 ps at SS) and added hold buffers at 324 endpoints under
their targets, and then its detailed route among the kept wires stopped::

    [ERROR DRT-1231] Pin u_event_counters.g_single\[14\].count\[29\]$_SDFFE_PP0P_/SE does not have access point
    Error: route_repair.tcl, 178 DRT-1231

The pin is a scan enable pin of a kept cell next to a resized one, which is
the case that the drive stage and the ECO's repair already handle: a failed
attempt writes the pin to a file, and the next attempt clears the nets of
its cell and of every cell within 8 um and 2 um of it as well. Commit
5d004db gives the route repair the same retry (``make`` runs it up to four
times).

The run was resumed with ``make -j3 signoff`` at 14:59 on 2026-12-28. It
started the top again from its clock tree, because the stamps of the top's
back-end stages had been written by a ``make`` that began before the views
existed, and a wildcard had left the partitions' latency files out of them.
The clock tree itself had read those files, so the rebuilt stages are the same
as the first ones. Commit a8129ad names the latency files in the stamps outright.
Both partitions' sign-off runs were repeated on the same layouts and passed
again (``SIGNOFF PASS normalizer``, 26 checks, and ``SIGNOFF PASS merge``,
26 checks).

The second attempt cleared 1,309 nets, among them those of 342 cells around
the unreached one, and routed them with no violation. The drive stage added
9 buffers, and the final timing of the top read setup +33.1 ps at SS and
hold +1.8 ps at FF in the functional mode, with no slew or capacitance miss.

Top's sign-off run on commit ebad3f4
------------------------------------

The top's whole run (``build/signoff/aggregator``) passed 26 checks and
failed one::

    SIGNOFF FAIL aggregator (not signed off): 26 passed; failed: drc; open: ir
    fail rule/M4.W.3: 1934 of 'M4 vertical width may not be an even integer multiple of its minimum width'
        at (344.56, 57.46) in aggregator, (344.35, 57.46) in aggregator, (341.97, 57.46) in aggregator and 1931 more; stock blocks have none
    fail drop/VSS: 3.5665 % (at most 1.5), 22.5 mV at u_normalizer_3 (450.576, 140.373) [open: tool: ...]
    fail drop/VDD: 3.4767 % (at most 1.5), 21.9 mV at u_normalizer_2 (320.976, 140.757) [open: tool: ...]
    setup/func/SS 0.040427 ns (at least 0), u_config_receiver.stream_done$_SDFF_PP0_/QN to u_config_receiver.u_hold_gate.u_icg/ENA
    output_setup/func/SS 0.033136 ns (at least 0), hresetn to hreadyout
    hold/func/FF 0.0022 ns (at least 0), u_sync_distribution.normalizer_master_time[26]$_DFF_P_/QN to u_normalizer_0/sync_master_time[26]

Every M4.W.3 marker lies on a via from a register file's M5 straps to its M4
supply bars inside a normalizer (``runs/power_grid.rst``, "Vias onto the
register files' bars"). Commit 0d246af narrows those vias. ``levels`` passed,
since both partitions' runs now pass. The drop is the command's fault listed
under ``aggregator:ir``, at 3.48% and 3.57% on the mesh of commit 2cdf7c1
against 7.91% and 7.49% on the tenth pass.

The own checks of the base (``make own-checks``, run beside the ECO's build)
passed the scan flush (22 chains) and the SLVT share (flat 19.95%), and flat
timing failed hold at FF in the functional mode::

    flat: whole design hold, worst slack -2.9 ps: FAIL
    flat: boundary of u_normalizer_0 hold, worst slack -2.9 ps: FAIL
    flat: boundary of u_normalizer_3 hold, worst slack -2.2 ps: FAIL

The worst path runs from ``u_sync_distribution.normalizer_master_time[26]``
to ``u_normalizer_0/sync_master_in[26]``, the path whose hold sign-off reads
as +2.2 ps through the normalizer's view. The views read paths from the
top's registers into a partition 5.1 ps better than flat timing does, and
the route repair gave them only the top's own 3 ps target. Commit 87d48fc
gives them 8 ps more, in the ECO's repair too. Setup was met flat at every
corner (+6.3 ps at SS), and hold at SS (+13.1 ps).

The ECO revision was built on that base in the same run. Its placement
stage changed 1,601 of the top's 38,635 cells (723 added, 878 moved, 4
removed, 4.1% against 10%), its repair added or resized 111 more, and its
final reports read setup +27.6 ps at SS and hold +2.0 ps at FF in the
functional mode. Its sign-off run had not finished when this was written.

Routed normalizer's utilization
-------------------------------

The own floorplan check of the routed designs failed on the normalizer
alone::

    check: normalizer, build/normalizer/5_2_route.odb
    check: utilization: FAIL (52.1% placed, 52.0% at routing and 62% placement density planned)

A count of the cells of the routed normalizer (before route repair) of the
tenth pass and of this rebuild shows where the area went. The logic is the
the same in the counts of its main cell types (flops, XNOR2, AO21, INV and others), and the growth is in buffers:

=====================================  ===========  ===============
Routed normalizer                      tenth pass   rebuild, ebad3f4
=====================================  ===========  ===============
hold buffers driving a hold buffer     2,164        2,440
other hold buffers                     2,206        2,102
clock-balance buffers                  345          423
buffer area, logic and hold (um2)      619.7        638.2
clock buffer area (um2)                162.9        168.4
utilization                            51.8%        52.1%
=====================================  ===========  ===============

The longer hold chains and the extra balance buffers came with commit
ebad3f4, which moved the register-file stacks and put their clock buffers
on the strap pairs west of them. Which endpoints need the longer chains has
not been traced yet, so no fix has been made; the rebuild on commit 87d48fc
keeps the same placement and clock tree, and will miss by the same amount.

Rebuild on commit 87d48fc
-------------------------

The fixes above change the normalizer's grid and the top's route repair, so
a second clean folder was laid out for them at 18:24 on 2026-12-28, with
the merge's build and the syntheses of every level copied from the first
folder (their inputs are unchanged, and their stamps compare content). The
normalizer is built again from its grid stage, and the top and the ECO
revision from their floorplans. Its repeat of the merge's sign-off run was
stopped after 35 minutes, when the two detailed routes beside it left 3 GB
of memory free; the merge's run of the first folder stands for that layout.

Neither folder outlived the machine, which was replaced before the next
session. The rebuild on commit 87d48fc had not reached the top, the ECO
revision's sign-off run on the first folder had not finished, and their
results were lost with the machine, so no figure of this record comes from
them. The next build, of the changed RTL, is in *Join discard and behind
ports*.
