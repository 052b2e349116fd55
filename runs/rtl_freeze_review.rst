RTL freeze review
=================

The RTL is not frozen yet. The partitions' first pass calls for no RTL change,
but the top's global route does: the register file gathers a 1,825-bit
snapshot into one read multiplexer, and the configuration banks carry about
760 bits each, across both 12 um channels. Those buses are the bulk of the
top's 930,000 um of global routes, and they do not fit (see
``runs/aggregator_clock_tree.rst``). The read path has to be distributed along
the channels before the RTL can freeze. The last change to ``rtl/`` is
commit 3ee0b2c, and every routed database of this pass was built from it.

RTL changes that the runs call for
----------------------------------

The first pass was read for misses whose cause is in the RTL:

.. list-table::
   :header-rows: 1

   * - Report line
     - Cause
     - Why not in the RTL
   * - ``grt: on global routes, setup -28.8 ps`` (first normalizer build),
       ``sync_port_in[1]`` through the servo's decode into
       ``pending[1].error[51]``
     - fanout 52 of the decoded port on a path that also crossed a late leaf
     - gone in the second build: the routed normalizer's only setup miss is
       ``leaf_key[209]``, an output driven by an INVx1
   * - ``setup/func/SS: -0.007027 ns, leaf_valid[14] to
       leaf[14].u_leaf/u_buffer/slot[2].u_clock_gate/u_icg/ENA``
     - a port drives a clock gate's enable through two gates, and the gate's
       clock pin is 170 ps ahead of its registers
     - an input register would add a cycle to the credit loop and raise
       ``LEAF_DEPTH`` from 4 to 5 (16 x 112 more flops); cloning the gate at
       its register groups gives the enable the same time in the layout
   * - ``output_setup/func/SS: -0.011042 ns`` at ``leaf_key[209]``
     - the output register's QN drives the pin through an INVx1 across the
       partition
     - drive strength, a layout fix
   * - top global route, 621,275 overflow; ``u_register_file`` takes
       ``snapshot[1824:0]`` from ``u_snapshot_copy``, whose 1,831 flops lie
       from x 54 to 413 um in both channels
     - every snapshot bit runs to the register file's read multiplexer at the
       east end, where the two channels hold about 1,100 horizontal tracks
     - called for: the read multiplexer split by port group and placed with
       its counters, so that 32 bits a group reach the register file

Coverage
--------

Line and branch coverage of each level's testbench runs, from ``signoff run
--only coverage`` on this RTL (commit 6fd1b61's tree):

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - aggregator
     - 98.7% (658 of 667)
     - 98.3% (298 of 303)
   * - normalizer
     - 98.0% (433 of 442)
     - 97.5% (196 of 201)
   * - merge
     - 100% (46 of 46)
     - 100% (21 of 21)

Coverage runs in CI with the lock, design, bench and mutants checks of every
level.

Die outline
-----------

The utilization targets give these outlines, which the routed partitions
hold at 50% each (``report_design_area`` on the routed databases). They are
stated for the freeze and do not change with the read path:

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
     - Utilization, routed
   * - ``aggregator`` (die)
     - 512.352
     - 234.09
     - 119,936
     - channels 11.88 um
   * - ``normalizer``
     - 119.232
     - 177.66
     - 21,183
     - 50% (target 52%)
   * - ``merge``
     - 508.032
     - 29.43
     - 14,951
     - 50% (target 50%)
