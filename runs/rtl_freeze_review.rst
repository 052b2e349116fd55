RTL freeze review
=================

The RTL is not frozen yet. The top's global route had not cleared because the
configuration and status buses ran along the 12 um middle channel. Commit
61180ff narrowed both to 32-bit words (*Design review*, finding L3), and
commit 4a12e05 wrote the staged words by constant selects, so that the
netlist that sign-off builds for its mutants holds no ``$bwmux``. The last
change to ``rtl/`` is commit 4a12e05, and both partitions' routed databases
of this pass were built from it (the merge's RTL did not change). The top
being routed was synthesized from commit 61180ff, whose snapshot capture
wrote the same words by a variable select. The freeze
waits for the top's routed timing, since the sync broadcast is the next
candidate for a change (``runs/aggregator_route.rst``).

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
   * - top global route, 621,275 overflow, led by nets such as
       ``u_normalizer_2/cfg_relock_limit[2]`` and
       ``u_normalizer_3/sync_master_time[54]``
     - the sync bus and the shared configuration run about 300 um each along
       a channel of about 560 horizontal tracks
     - made in commit 61180ff: configuration and status go as 32-bit words;
       demand on the top's layers fell from 1.41 to 0.67 million units
   * - ``mutants: with no mutant on, run test=workload ... 668 records in
       2000 cycles``
     - Yosys turns a write to a part-select with a variable base into a
       ``$bwmux``, and the mutant netlist built from it failed the bench
     - made in commit 4a12e05: one case item for each word

Coverage
--------

Line and branch coverage of each level's testbench, from ``signoff run`` on
the RTL of commit 4a12e05:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - aggregator
     - 98.8% (747 of 756)
     - 98.6% (355 of 360)
   * - normalizer
     - 97.9% (458 of 468)
     - 97.3% (219 of 225)
   * - merge
     - 100% (46 of 46)
     - 100% (21 of 21)

Among the lines not reached is the normalizer's empty default for
configuration addresses 12 to 15, which the top never writes, so no test of
the top can reach it. Coverage runs in CI with the lock, design, bench and
mutants checks of every level.

Die outline
-----------

The utilization targets give these outlines, which the routed partitions
hold at 50% each (``report_design_area`` on the routed databases). They are
stated for the freeze and do not change with the configuration path:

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
