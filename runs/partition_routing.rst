Partition routing and first sign-off
====================================

Both partitions were routed from the clock trees of ``runs/partition_clock_trees.rst``
(RTL of commits 3ee0b2c and 4a3c9ce, flow of commit 5c1846b), through fill,
extraction, GDS, views and a full ``signoff run``. The normalizer's router ran
on 7 threads and the merge's on 6, side by side.

Global route
------------

The global routes now read the constraints first, so the router knows the
2,263 clock nets, and M2 and M3 keep half and 60% of their tracks for the
detailed router. Neither partition overflowed::

    M2   44.28%   M3   47.23%   M4   21.80%   M5   29.17%   M6   14.21%    (normalizer)
    M2   41.05%   M3   45.02%   M4   35.21%   M5   10.68%   M6   10.87%    (merge)

Detailed route
--------------

Both routes ended with no violation, the normalizer after 29 iterations and
61 minutes, the merge after 20 and 57 minutes, in 17 and 14 GB::

    normalizer: 15588 2299 1680 171 56 51 51 18 18 14 ... 3 3 4 3 3 0
    merge:      12308 1365 767 17 6 6 3 3 2 2 2 1 1 1 1 1 2 2 2 0

The first pass gave 15,588 markers on the normalizer against 19,410 in the
first build, still nine in ten of them on M2 and M3. The last dozen held for
twenty iterations at the south edge, between pins on M5 and the VSS straps
next to them::

    violation type: Metal Spacing
        srcs: net:leaf_key[46] net:VSS
        bbox = (5.8320, 0.2480) - (5.8440, 0.3230) on Layer M5

Timing on the extracted routes
------------------------------

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Slew misses
   * - normalizer, func
     - -9.9
     - -43.6
     - -38.1
     - 93
   * - normalizer, shift
     - +2,405.7
     - -36.9
     - -26.8
     - 93
   * - merge, func
     - -6.8
     - -1.7
     - -6.9
     - 0
   * - merge, shift
     - +2,407.9
     - +25.5
     - +16.7
     - 0

The register arrivals spread wider on the extracted wires than on the
placement estimate that the tree was balanced on (normalizer 78.8 ps against
28.7 ps at SS), and the hold misses are at input registers on the late leaves
(``cfg_allowance_in[19]``). The normalizer's setup miss is ``leaf_key[209]``,
whose register drives the pin through an INVx1; the merge's are the slot clock
gates' enables behind ``leaf_valid``.

Repair on the routed database
-----------------------------

A stage was tried that extracts the routed database, repairs on the extracted
wires and routes the touched nets again (``global_route -start_incremental``,
``repair_timing``, ``detailed_placement``, the wires of every touched net
removed, ``global_route -end_incremental``, ``detailed_route``). Repair itself
closed the normalizer with one resize and 160 hold buffers::

    eco: routed, setup -9.9 ps, hold -43.6 ps
    eco: hold repaired, setup 0.4 ps, hold 5.0 ps
    eco: 3623 nets touched, 1246 wires removed

but the detailed router then routed the whole partition again and stood at
205,409 violations at 70% of its first pass (the merge at 120,774), so both
were stopped after ten minutes and the stage was taken out of the flow. The
partitions were filled and finished from their clean routes, and their timing
misses stand open. The repair needs an incremental route that keeps the
untouched wires.

Fill first stopped on the threshold implants (``DPL-0050 No fillers found
for RVTN``); the fill stage now offers the fillers of all three thresholds.

Sign-off
--------

``signoff run`` on each partition, with the routed views written one corner a
session. The normalizer passed lock, size, coverage, design, bench, gatesim,
mutants, equivalence, RTL, structure, crossings, placement, macros, grid,
routing, antenna, power, DRC, LVS, corners, parasitics, constraints and
exceptions. It failed::

    ir           drop/VDD: 0.94635 % (at most 0.5), 5.96 mV at leaf[3].u_skew_fifo/u_sram_high/u_macro
    slack        output_setup/func/SS: -0.011042 ns, leaf[3].u_leaf_port/leaf_key[17] to leaf_key[209]
    slack        hold/func/SS: -0.041521 ns, cfg_allowance[19] to cfg_allowance_in[19]; 238 of 17262 endpoints miss
    slack        hold/func/FF: -0.038096 ns; 452 of 17262 endpoints miss
    clocks       port_skew/func/SS/clk_core: 0.05701 ns (at most 0.053334); 93 of 2003 port registers over
    clocks       slew/func/TT: 81.838 ps (at most 60), leaf[1].u_leaf_port/credits[1]/CLK; 5 of 8326 pins over
    electrical   slew/func/SS: 93 pins over; worst sync_master_in[32]/SI 0.5515 ns (at most 0.32)
    electrical   port_buffers: 592 ports meet logic with no buffer or pad between

The record check failed too, because the run was made without
``--record``; the sign-off targets now record. With the pending rows brought
to these figures, the recorded runs end::

    SIGNOFF OPEN normalizer (not signed off): 23 passed; open: ir, slack, clocks, electrical
    SIGNOFF OPEN merge (not signed off): 25 passed; open: slack, electrical

The merge passes everything but its six setup and thirteen hold endpoints and
its port buffers: clock-pin slew 44.7 ps at TT, port-register skew 29.1 ps,
static drop 0.25%, utilization 50.0%, and DRC and LVS pass. In the
normalizer's power run the register files take 51.0 mW of the 67.0 mW, far
over the specification's 1.2 mW each, so its IR drop rests on that figure and
is an estimate.

Causes and next steps
---------------------

- Hold, port skew and clock slew: the tree is balanced on the M5 estimate,
  and the upper tree's long nets are slower on the routes. The balance has to
  be taken on the global routes, or the upper levels split like the leaves.
- Port buffers: the partitions' ports reach logic directly. Placement has to
  buffer every switching port, as the top's does.
- IR drop: the register files at 1.2 mW each sit in the southern 72 um of the
  columns, and the drop there is twice the partition's share of 0.5%.
- Setup: the INVx1 at ``leaf_key[209]`` and the merge's gate enables. The
  enables come from the ``leaf_valid`` pins through two gates into clock
  gates whose clock pin sits 170 ps ahead of their registers; cloning each
  gate at its register group would give the enable that time back.

Second build: narrow ports and buffered ports
---------------------------------------------

The normalizer was built again for its word-wide configuration and status
ports (*Design review*, finding L3), and both partitions now buffer every port
in placement repair (``buffer_ports``: 638 input and 511 output buffers in
the normalizer, 1,830 and 137 in the merge). The normalizer was built twice:
first from commit 61180ff, whose allowance write used a part-select with a
variable base, then from commit 4a12e05, which writes each word by a constant
select so that sign-off's mutant netlist holds no ``$bwmux``. Both routed to
zero violations (40 minutes on 8 threads for the second); the merge, on 4
threads, in 20 iterations.

.. list-table::
   :header-rows: 1

   * - Build
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Slew misses
     - Cells
   * - normalizer, first build
     - -11.0
     - -41.5 / -38.1
     - 93
     - 57,472
   * - normalizer, 61180ff
     - +9.3
     - +6.8 / -7.0
     - 107
     - 60,388
   * - normalizer, 4a12e05
     - -18.3
     - +4.0 / -12.0
     - 6
     - 59,666
   * - merge, first build
     - -7.0
     - -2.0 / -6.9
     - 0
     - 47,728
   * - merge, ports buffered
     - -20.1
     - +6.7 / -5.7
     - 64
     - 47,596

Sign-off now passes the port-buffer item at both levels. The normalizer's
remaining setup miss is the servo's port decode again
(``sync_port_in[1]`` to ``pending[3].error[51]``, fanout 52), which the
61180ff build had met by 9.3 ps, so it sits at the edge of the run-to-run
spread. Its hold misses, and the merge's, are now on scan-in paths between
neighbouring flops on different leaves (``allowance[44]`` to
``cfg_allowance_in[61]``, 106 endpoints, -12.0 ps at FF), where the input
registers had missed before. The merge's setup miss grew from -7.0 to
-19.5 ps, since ``leaf_valid`` now passes a port buffer on its way to the
slot clock gates' enables, and 62 of its pins now miss the slew limit after
detailed routing, where the first build had none.

Third build: port budgets, the servo's decode and the capture pins
------------------------------------------------------------------

This build moved the capture inputs' hold from the top into the normalizer,
gave the merge's leaf inputs a budget of 50% outside, and repaired slew with a
margin of 25% and setup with a margin of 15 ps after the tree. Four normalizer
runs were stopped or failed on the way, each at its global route or before:

.. list-table::
   :header-rows: 1

   * - Run
     - What it showed
     - Change that followed
   * - capture inputs -35 ps to 70%
     - 8,606 hold buffers, and -35.2 ps of setup after legalization on the
       capture paths, each through six BUFx2 in series (``cap_descriptor[60]``
       to ``port[1].u_intake/entry0[12]``); -88.8 ps on the global routes
     - the capture inputs' later edge at 55% (``sdc/normalizer_ports.sdc``),
       which covers the top's 40%, its port buffer and its lag
   * - capture inputs -35 ps to 55%
     - -64.3 ps on the global routes from ``sync_port_in[1]`` through buffers
       of fanout 48, 50 and 54 into ``u_servo/pending[3].error[54]``
     - RTL (commit afb13ad): each pending register sums its own trim base and
       carried error, so that the sample's port selects only its clock gate
   * - servo change
     - ``[ERROR GRT-0116] Global routing finished with congestion``, 92
       overflow, 39 of the 40 congested tiles within 10 um of the northwest
       corner under port 0's capture pins
     - capture pins four tracks apart across each column, from two tracks
       apart in its west third (``flow/normalizer/pins.tcl``)
   * - pins spread
     - no overflow; -5.4 ps setup and -4.7 ps hold on the global routes,
       66,726 cells
     - routed in detail

The capture budget costs about 2,700 cells: 9,279 hold buffers after the tree
against about 6,000 in the last build.

The last run's detailed route was stopped twice when the machine ran out of
memory beside the top's detailed route (``Out of memory: Killed process ...
openroad.bin``, 19 GB at 33 violations). Run alone it routed to zero
violations, and met setup::

    level normalizer mode func setup_SS_ps 5.9 tns_SS_ps 0.0 hold_SS_ps -2.0 setup_FF_ps 144.0 hold_FF_ps -7.5 slew_violations 0 ... cells 66726 slvt_pct 19.5 area_um2 11237 utilization_pct 54

The worst hold path is between neighbouring registers
(``u_slot_frame/operation_allowance[31]`` to ``[26]``, -7.5 ps at FF). The
partition now holds 53.6% of its core against the specification's 52%
(``scripts/check_floorplan.tcl``), from the capture inputs' delay cells and
the servo's four sums. Its routed clock latency is 259.3 ps at SS (mean), and
its farthest register 317.4 ps.

The merge, on the same flow with its leaf inputs at 50%, met setup by 34.5 ps
after the tree and by 6.8 ps on its global routes, and routed to zero
violations::

    level merge mode func setup_SS_ps 49.1 tns_SS_ps 0.0 hold_SS_ps 11.0 setup_FF_ps 195.1 tns_FF_ps 0.0 hold_FF_ps -0.5 slew_violations 0 ...

.. list-table::
   :header-rows: 1

   * - Build
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Slew misses
     - Cells
   * - merge, ports buffered (last build)
     - -20.1
     - +6.7 / -5.7
     - 64
     - 47,596
   * - merge, leaf inputs at 50%, margins after the tree
     - +49.1
     - +11.0 / -0.5
     - 0
     - 47,096
   * - normalizer, last build (4a12e05)
     - -18.3
     - +4.0 / -12.0
     - 6
     - 59,666
   * - normalizer, capture budget, servo sums, pins spread
     - +5.9
     - -2.0 / -7.5
     - 0
     - 66,726

Fourth build: scan restitched along the clock leaves
----------------------------------------------------

The normalizer filled 53.6% of its core against 52%, and 9,212 of its cells
were hold buffers from the repair after the tree. 5,420 of them sat in front
of scan inputs. On the built tree, 7,089 of the 8,393 hops of its placed
chains joined flops of two different clock leaves, and 4,087 of those came
under the 10 ps hold margin at FF; no hop within one leaf did::

    ALL: same-leaf hops 1304, under margin 0 (sum 0 ps); cross-leaf 7089, under margin 4087 (sum 47379 ps)

The top's restitch by clock leaf (``runs/aggregator_route.rst``, "Scan
restitch after the tree") now serves the partitions as well
(``flow/common/restitch.tcl``, called at the start of the repair after the
tree). Each chain keeps its flops and its ends, its flops are grouped by clock
leaf, and the groups keep the order of the placed stitch::

    restitch: before restitch, 2132 scan inputs miss hold at FF, total -16101.1 ps, 4087 under the 10 ps margin
    restitch: after restitch, 28 scan inputs miss hold at FF, total -99.8 ps, 261 under the 10 ps margin

Both partitions were rebuilt from the tree on commit ffa658f. The trees are
the same as before (the tree stage is unchanged), so their latencies and
boundary timing stand.

.. list-table::
   :header-rows: 1

   * - Figure
     - Normalizer, third build
     - Normalizer, fourth build
     - Merge, third build
     - Merge, fourth build
   * - Hold buffers after the tree
     - 9,212
     - 4,366
     - 6,159
     - 854
   * - Cells after the tree
     - 66,726 (routed)
     - 61,661
     - 47,096 (routed)
     - 41,683
   * - SLVT share
     - 21.1%
     - 21.1%
     - 25.8%
     - 27.9%
   * - Detailed route
     - 0 violations
     - 0 violations, 21 rounds
     - 0 violations
     - 0 violations, 21 rounds
   * - Setup SS / hold SS / hold FF on the routed wires
     - +5.9 / -2.0 / -7.5 ps
     - +16.3 / +14.3 / -2.4 ps
     - +49.1 / +11.0 / -0.5 ps
     - +54.3 / +10.7 / +0.5 ps

The merge's SLVT share rose to 27.9% because 5,300 fewer RVT and LVT hold
buffers count in the total. Its limit is 28%.

Route repair and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The new route repair stage (``flow/common/route_eco.tcl``) reads the filled
database with its parasitics extracted in a session of its own. Its first
form added hold buffers and routed the changed nets among the kept wires, but
the router, given the routed wires back from the database, met 136
violations in its first round with no net changed, and 321 remained after
two rounds on the normalizer. It now swaps the launching cell of each short
hold path to its RVT twin first, which keeps every wire, and adds buffers
only where swaps do not reach the 3 ps target, routing every net again from
its guides in that case. The first swap run also showed that the incremental
global route drops the wires of the swapped cells' nets (38 nets of the
normalizer unrouted, -10.4 ps of hold at FF on the final extraction), so the
swaps now come before it::

    eco: u_multiply_add/result_time[18]$_DFF_P_/SI, hold -2.4 ps, launch u_servo/rate_sum\[16\]$_DFF_P_ swapped from L to RVT
    eco: 8 launch cells swapped to RVT, 0 endpoints still under 3.0 ps, hold 3.2 ps at FF
    eco: threshold swaps only, database written with its routes

The merge needed two swaps (hold +0.5 to +3.9 ps at FF). Both partitions'
final databases, views, GDS and pictures were then written from the repaired
databases by hand, with the flow's own scripts, and ``signoff run`` ran on
each::

    level normalizer mode func setup_SS_ps 16.3 tns_SS_ps 0.0 hold_SS_ps 14.3 setup_FF_ps 138.3 tns_FF_ps 0.0 hold_FF_ps 3.2 slew_violations 0 cap_violations 0 ... cells 61661 slvt_pct 21.1 area_um2 10867
    level merge mode func setup_SS_ps 54.3 tns_SS_ps 0.0 hold_SS_ps 10.7 setup_FF_ps 199.2 tns_FF_ps 0.0 hold_FF_ps 3.9 slew_violations 0 cap_violations 0 ... cells 41683 slvt_pct 27.9 area_um2 6838
    SIGNOFF FAIL normalizer (not signed off): 25 passed; failed: slack; open: ir

The normalizer's one failed check is its pending row for slack, which has
nothing left to cover: every slack item passes. The row is removed. Its drop
stays open (``normalizer:ir`` in ``signoff/pending``).

With the row removed, the merge's sign-off run passes::

    SIGNOFF PASS merge: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
