Power grid: register-file straps and the top's mesh
====================================================

The whole sign-off runs of the tenth pass left the static drop open at two
levels (``runs/aggregator_route.rst``, "Whole sign-off runs of the tenth
pass"). The normalizer dropped 0.95% on VDD and 0.98% on VSS against its 0.5%
share, and the top, with the partitions' current spread along their straps
(``make ir-spread``), 2.70% and 2.16% against 1.5%. Both figures are at the
power of the runs, in which each register file draws the kit view's own power
plus the limits' 1.2 mW (6.4 mW). This record gives the cause of each drop,
the probes that chose a fix for each, and what the rebuild with them gave.

Normalizer
----------

The worst node was a register file in each of the two eastern columns::

    leaf\[3\].u_skew_fifo/u_sram_high/u_macro,VDD,M1,114.0700,54.3840,0.624038

The analysis draws a register file's current from its 44 M4 supply bars,
which run across its width. The core grid's M5 straps, 0.12 um wide every
5.184 um, crossed each register file once or twice. Its current therefore ran
along up to 4 um of bar and then up to 2.7 um of narrow M5 to the nearest M6
strap (``build/signoff/normalizer/ir/VDD.current.csv``: 0.35 mA a bar into one
M5 strap, 1.59 mA through one M5 to M6 cut). The logic cells around it
dropped no more than 1.7 mV.

M5 over the register files is nearly free. The routed normalizer has 742 um
of signal wire on M5 over its eight register files, 1.6% of the track length
there (read from ``build/normalizer/6_final.def``). A macro grid of its own
can therefore place several strap pairs on each register file at no routing
cost.

The probe read the final database, removed the grid, rebuilt it with
pdngen, and ran the same static analysis as the sign-off command: its sheet
and cut resistances, sources on the M6 pins, 0.63 V, 6.4 mW a register file
and the run's remaining 16.2 mW spread over the logic cells by area. Its
script was a scratch file and is not kept. With the grid as built it
reproduced the sign-off figures exactly.

======================================================  ===========  ===========
Macro grid on M5 (width, pitch)                         VDD          VSS
======================================================  ===========  ===========
none, as built (sign-off run)                           0.95%        0.98%
none, rebuilt by the probe                              0.95%        0.98%
0.12 um, 2.592 um                                       0.45%        0.39%
0.216 um, 2.592 um                                      0.26%        0.25%
0.312 um, 2.16 um (chosen)                              0.23%        0.21%
0.504 um, 2.16 um                                       0.20%        0.18%
======================================================  ===========  ===========

The chosen grid put four VDD and VSS pairs on each register file, joined to
its M4 bars and to the M6 straps, and went into commit 2cdf7c1.

Rebuild with the register-file straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clean rebuild of commit 64050d8 (``make signoff``, normalizer on 8
threads) routed the normalizer with no violation, and its whole sign-off run
failed on two checks::

    SIGNOFF FAIL normalizer (not signed off): 24 passed; failed: ir, clocks
    drop/VDD fail 0.72349 % (at most 0.5), 4.56 mV at clock_macro_7 (108.378, 35.64)
    slew/func/TT fail 71.491 ps (at most 60), u_servo/pending[1].master_time[54]$_DFF_P_/CLK; 8 of 8399 pins over

The drop at the register files themselves fell as the probe said. The new
worst node had dropped the same 4.56 mV in the tenth pass too, hidden there
behind the register files' 5.96 mV (``build/signoff/normalizer/ir``). The
rows west of each register file end at its halo. In columns 0 and 3 the core
strap pair at the register file's west edge lies inside the halo, where no
rail reaches it, so the nearest pair that meets the rows is 4 to 5 um away.
The buffer that drives the register file's clock pins sits in that pin
channel and draws about 25 uW, along the 0.018 um M1 and M2 rails from one
side. Along its row the drop rises from 1.0 mV at the strap to 4.5 mV at the
buffer. The probe had spread the logic's power over the cells by area, so it
could not show this.

The clock leaf of ``u_servo/pending[1]`` (12 registers over 20 by 26 um,
beside the register files of columns 1 and 2) was routed mostly on M2 and M3.
At TT its driver's edge is 11.2 ps and its far register's 66.0 ps, after
19.6 ps of wire. With M5 over the register files now largely taken by
straps, the router had fewer tracks across them. The same leaf was the
slowest before as well, at 55.4 ps.

Both faults need another pass of the partition's grid and clock tree, so the
register-file straps were taken back out (the grid of commit 4157226 again)
and the normalizer rebuilt as before. Its drop stayed open under
``normalizer:ir`` at the limits' register-file power. A later grid for the
register files must keep the core straps in their pin channels and leave M5
tracks across them for the clock leaves, and its rebuild must be judged on
the clock slew at TT as well as on the drop.

Register files between strap pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clean rebuild of commit 3d10405, on the recorded grid, gave the tenth
pass's figures again (``SIGNOFF OPEN normalizer``, open on the drop alone:
0.95% and 0.98%, clock slew 55.4 ps at TT).

A second probe repeated the sign-off command's own analysis script, with the
power of every instance as its run had it, on that build's final database
with the grid ripped up and built again by pdngen. It could also move the
register files' clock buffers. Figures are for VDD.

================================  =====================  ========  =====================================
Register-file straps on M5        Clock buffers          VDD       Worst node
================================  =====================  ========  =====================================
none, as built                    in the pin channel     0.95%     a register file of column 3
0.312 um every 2.16 um            in the pin channel     0.72%     ``clock_macro_7``
0.216 um every 2.592 um           in the pin channel     0.72%     ``clock_macro_7``
0.216 um every 2.592 um           on the strap pair      0.45%     a buffer east of column 2's stack
0.312 um every 2.16 um            on the strap pair      0.45%     the same
================================  =====================  ========  =====================================

With the buffers moved, VSS read 0.49%, and the worst nodes were cells in
the rows east of a stack, whose next strap pair also lay under the halo. The
fix therefore moves the stacks rather than the cells. Between core pair k and
pair k + 2 there are 10.056 um, against 9.44 um of stack and halos, so
``geometry::macro_x`` moves each stack west from the east side of its column
until it fits between two pairs, and centres it there. The stacks move 3.5,
2.2, 0.9 and 4.4 um west, and the rows on both sides end about 0.3 um past a
strap. The register files get three pairs of 0.216 um every 2.592 um, which
leave more M5 tracks across them than four of 0.312 um, and each clock
buffer sits on the core pair west of its register file
(``flow/common/cts.tcl``).

A trial build of these changes (normalizer only, 8 threads, from the
floorplan of the clean rebuild's synthesis) routed with no violation, and a
sign-off run of ``ir`` and ``clocks`` on it passed both::

    drop/VDD pass 0.25968 % (at most 0.5), 1.64 mV at leaf[3].u_skew_fifo/u_sram_high/u_macro (109.696, 54.384)
    drop/VSS pass 0.39048 % (at most 0.5), 2.46 mV at clkbuf_9_130_0_clk_core_regs (65.07, 0.27)
    slew/func/TT pass 54.237 ps (at most 60), u_late_check/write_record[81]$_DFF_P_/CLK; 0 of 8399 pins over

Its final timing met setup and hold (+4.7 ps at SS, +2.3 ps at FF) but left
three pins of one routed net over the 320 ps slew limit (``bound[20]``, up to
338 ps). The partitions' route repair had no step for the design rules. It
now runs repair_design on the extracted wires when a partition has such
misses, with the clock tree held. On the trial's routed database it left no
slew or capacitance miss and took setup to +13.7 ps before its hold buffers.
That run was stopped during its detailed route, when the changes went into
commit ebad3f4 and the clean rebuild started again from them.

=========================================  ==========  ==========  ==============
Normalizer                                 VDD drop    VSS drop    Slew at TT
=========================================  ==========  ==========  ==============
recorded grid (clean rebuild, 3d10405)     0.95%       0.98%       55.4 ps
trial of commit ebad3f4's grid             0.26%       0.39%       54.2 ps
=========================================  ==========  ==========  ==============

The trial's sign-off run covered only those two checks. The whole run comes
from the clean rebuild of commit ebad3f4.

Vias onto the register files' bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The normalizer's whole sign-off run on the clean rebuild of commit ebad3f4
passed, but the top's failed DRC on markers that all lie in the normalizers::

    fail rule/M4.W.3: 1934 of 'M4 vertical width may not be an even integer multiple of its minimum width'
        at (344.56, 57.46) in aggregator, (344.35, 57.46) in aggregator, (341.97, 57.46) in aggregator and 1931 more; stock blocks have none

A query of the top's GDS at the markers found the cell
``VIA_via4_5_216_96_2_1_250_58`` inside ``normalizer``. Each of the 2,064
vias from a register file's M5 straps to its M4 supply bars draws M4 over
the whole crossing, 0.216 x 0.096 um, and 0.096 um is four times the M4
width. The register file's own bars are 0.096 um too, but its cell is empty
in the GDS, so the via's M4 stands alone there. The normalizer's run takes
the register file as a black box with its LEF pins and did not report the
rule; the top's run reads the normalizer's GDS as it is. The GDS of the
recorded grid holds no via of this kind, since its register files had no
straps of their own, and the tenth pass's top had no M4.W.3 marker.

Commit 0d246af replaces each of those vias, after pdngen, with one whose M4
is 0.216 x 0.072 um (three times the width) with one row of cuts
(``flow/normalizer/pdn.tcl``). That halves the cuts from each bar to each
strap. The merge's grid script is unchanged, so the merge keeps its build.
The rebuild of the normalizer and the top on that commit is the test of
both the rule and the drop.

Top
---

The top's drop lies between the bumps and the partitions' M6 pins. The probe
repeated ``make ir-spread`` with the resistance of chosen layers set near
zero, on the tenth pass's final database:

==========================================  ===========  ===========
Layers taken as ideal                       VDD          VSS
==========================================  ===========  ===========
none (the own check)                        2.70%        2.16%
V7, M8, V8, M9                              0.73%        0.70%
M7 as well                                  0.28%        0.19%
==========================================  ===========  ===========

So three quarters of the drop was in the M8 and M9 straps, one 1.6 um pair
every 50 um, along which each bump's current spreads. M8 and M9 carry no
signal. The second probe ran the top's power grid stage on its tapcell
database with other meshes on M8 and M9, then the own check on the result,
with the partitions' runs' power and none for the top's own cells, which
were not placed yet (7.3 mW of 285.8).

==================================================  ===========  ===========
M8 and M9 straps (width, pair pitch)                VDD          VSS
==================================================  ===========  ===========
1.6 um, 50 um (as built)                            2.63%        2.13%
1.8 um, 10 um (chosen)                              1.02%        0.87%
2.0 um, 10 um, off the bump sites by 1 um           0.80%        0.71%
2.0 um, 7.14 um                                     0.63%        0.57%
==================================================  ===========  ===========

The chosen mesh keeps each rail's bump sites on crossings of its own straps
and leaves the deck's 2 um limit on M8 and M9 width some room
(``flow/aggregator/pdn.tcl``). It also covers the south channel, VSS at 4.2 um
and VDD at 9.2 um from the die's edge, so the south strap stage of the ninth
pass is retired.

The sign-off command's own analysis, which feeds each partition's current
into the middle of each strap, reads 7.89% and 7.46% on the old grid in the
same probe (7.91% and 7.49% in the sign-off run), and 3.59% and 3.64% with
the chosen mesh. With V6 and every layer above it taken as ideal it still
reads 1.22% and 1.52%, all of it along the partitions' M6 straps to their
middles, so no top grid can meet the share in that analysis. The
``aggregator:ir`` row therefore stays a fault of the tool, with the own check
standing in. The sign-off command was run again on the tenth pass on
2026-12-28 (``build/signoff_irretry/aggregator``, ``--only ir``) and gave the
same 7.91% and 7.49%.

Not checked by the probes
-------------------------

The probes read the drop alone. Routing, timing and the rule deck on the
top's mesh come from the rebuild of every level by ``make signoff``, whose
figures replace the probe's once it has run.
