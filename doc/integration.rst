Integration notes
=================

You integrate the aggregator as one hard block of 512.352 x 248.13 um in
ASAP7. It contains four ``normalizer`` partitions and one ``merge`` partition, routes
signals up to M7, and takes its supply from bumps on M9. It comes in two
revisions, a base and an ECO, which differ only in where the sync-sample bus
enters and in two port budgets. You choose one once the floorplan of the
neighbouring capture writer and time unit is settled. The ports, registers and
their behaviour are in *Interface*, and the block's structure and floorplan in
*Specification*.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Corners and modes
   * - GDS
     - ``aggregator`` base and ECO (partitions merged in), ``normalizer``,
       ``merge``
     - 
   * - LEF abstract
     - ``aggregator`` base and ECO, ``normalizer``, ``merge``
     - 
   * - Liberty timing model
     - ``aggregator`` base and ECO, ``normalizer``, ``merge``
     - SS and FF, ``func``
   * - Verilog netlist, with scan
     - every level
     - 
   * - SPEF
     - every level
     - SS and FF
   * - SDC
     - every level
     - ``func`` and ``shift``
   * - routed OpenROAD database
     - ``aggregator`` base and ECO, ``normalizer``, ``merge``
     - 
   * - runs table and sign-off reports
     - every level
     - 

The Makefile builds every view from a clean checkout and the installed tools.
Each Liberty model is written in a session with only its own corner loaded.
Timing that involves the SRAM macros rests on the kit's typical view of the
macro with a 10% derate, so those figures are estimates. The partitions'
abstracts come with their port budgets, which are given in *Specification*,
section "Partition port budgets".

Every level is routed. For the normalizer, the merge and both revisions of
the top, ``make final-LEVEL`` builds the routed database, the GDS, the
netlist with scan, the SPEF at SS and FF and the final timing reports of both
modes (LEVEL is ``normalizer``, ``merge``, ``aggregator`` or
``aggregator-eco``). ``make views-LEVEL`` writes the level's LEF abstract and
its Liberty models from its routed database: SS, TT and FF for a partition,
on which the top is built, and SS and FF for the top, timed through the
partitions' models of the same corner. ``make views`` builds all of them.
The top's abstract carries its M9 supply straps as pins. The kit has one set
of extraction rules, so the SS and FF SPEF of a level come from the same
rules and differ only in name.

.. list-table::
   :header-rows: 1

   * - View
     - File, under ``build/LEVEL``
   * - routed database, GDS, netlist
     - ``6_final.odb``, ``6_final.gds``, ``6_final.v``
   * - SPEF
     - ``6_final_SS.spef``, ``6_final_FF.spef``
   * - LEF abstract
     - ``views/LEVEL.lef``
   * - Liberty timing models
     - ``views/LEVEL_SS.lib``, ``views/LEVEL_FF.lib`` (and ``_TT`` for a
       partition)

The ECO revision's files are under ``build/aggregator_eco`` with the level
name ``aggregator_eco``.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``cap_valid``, ``cap_ready``, ``cap_timestamp``, ``cap_descriptor``
     - north
     - port k in port order, west to east, each bit straight above the
       normalizer pin that it feeds
   * - ``out_valid``, ``out_port``, ``out_timestamp``, ``out_descriptor``
     - south
     - east half, centred below the merge's record pins
   * - ``sync_valid``, ``sync_port``, ``sync_local_time``,
       ``sync_master_time`` (base)
     - west
     - at the middle channel, above the merge
   * - the same (ECO)
     - south
     - east of the ``out_*`` pins, a span that the base keeps free
   * - AHB-Lite ports, ``hclk``, ``hresetn``
     - east
     - at the south channel
   * - ``clk_core``
     - south
     - at the southwest corner
   * - ``rst_core_n``
     - west
     - just south of the sync pins
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - each near the scan pin of its partition, chains 20 and 21 at the west
       end

Pins on the north and south edges are on M5, and pins on the east and west
edges on M4.

Port budgets
------------

Budgets are input and output delays in percent of the period of the clock
named, and count from the mean clock arrival at the block's registers on those
ports. Every input has a minimum delay of 0. Inputs are taken as driven by
``BUFx4_ASAP7_75t_R`` and every output as loaded by 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Base, in
     - Base, out
     - ECO, in
     - ECO, out
   * - capture (``cap_*``)
     - ``clk_core``
     - 40%
     - 40%
     - 40%
     - 40%
   * - sync samples (``sync_*``)
     - ``clk_core``
     - 40%
     - 
     - 50%
     - 
   * - merged records (``out_*``)
     - ``clk_core``
     - 
     - 45%
     - 
     - 55%
   * - AHB-Lite (``h*``)
     - ``hclk``
     - 45%
     - 45%
     - 45%
     - 45%
   * - scan (``scan_*``)
     - shift clock, 10 ns
     - 40%
     - 45%
     - 40%
     - 45%

``rst_core_n`` is asynchronous and has no budget. Inside the block its wire
is bounded to one ``clk_core`` period, with no hold check. ``hresetn`` is
timed like the other AHB-Lite inputs. In the ``shift`` mode ``cap_ready``
takes the 45% output budget that every output gets there. ``out_*`` has no ready, because the downstream
writer must take a record in every cycle.

Every read holds the bus for one wait state (``hreadyout`` low in the first
cycle of its data phase), so your interconnect must route ``hreadyout`` back
to ``hready`` as AHB-Lite requires. During a bus reset ``hreadyout`` is forced
high through one gate from ``hresetn``, which makes ``hresetn`` to
``hreadyout`` a combinational path within the block. It is timed with both
45% budgets, which leave it 10% of the ``hclk`` period.

Clocks
------

Bring ``clk_core`` from the chip's spine to the southwest corner. The
insertion from that pin to any register of the block, and the skew between the
partitions, stay within the limits given in *Specification*, section "Clock
tree". The top level's sign-off reports the measured insertion and skew at SS
and FF, and your clock balancing should take them from there. ``hclk`` enters
on the east edge. It is asynchronous to ``clk_core``, and every crossing
between the two is synchronized inside the block.

Resets
------

``rst_core_n`` may be asserted at any time without a clock, and it is released
inside each level through its own synchronizer. ``hresetn`` must be released
synchronously to ``hclk``, as AHB-Lite requires. The minimum lengths of both
and what each reset does alone are in *Interface*, section "Clocks and
resets".

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Its top grid runs
on M7, M8 and M9, and it takes its supply at bump sites on M9, placed on a
regular grid for each rail over the whole die. The drop budget from the bumps
to the cells, the bump pitch that it assumes and the power estimate are in
*Specification*, section "Power grid". If your bump map differs from that
grid, the top's drop analysis must be run again with your bump sites before
the block is taken as signed off.

Scan
----

The block has 22 scan chains, listed in *Interface*, section "Scan chains".
Connect ``scan_in`` and ``scan_out`` to your test controller, bit for bit, and
note that a chain may invert the data that it shifts. Only the ``func`` and
``shift`` modes are timed, so capture runs at the functional clocks.

Revisions
---------

Both revisions hold the same partition databases, the same clock tree, the
same power grid and the same pins, apart from the sync-sample bus. The ECO
revision moves the sync pins to the south edge, east of the record output, and
tightens the two budgets shown under "Port budgets". Each revision is timed
against its own budgets. Take the base revision if the neighbouring block
keeps its present floorplan, and the ECO revision if its move is approved.

In the ECO revision the 133 sync input flops sit in the south channel beside
the output stage's clock leaves, between x 360 and 501 um, and shift as one
run of chain 20,
ahead of the output stage's flops. Chain 20 keeps its flops and its length,
but its order differs from the base's, so take each revision's scan order from
its own netlist.
