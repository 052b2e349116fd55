RTL freeze review
=================

The RTL is not frozen yet. The partitions' first pass calls for no RTL change,
but the top's global route does not clear. Its routes are led by the sync and
configuration buses that the top broadcasts to all four normalizers along the
12 um middle channel (see ``runs/aggregator_clock_tree.rst``). Opening M6
over the partitions took only a fifth off the overflow in a probe, so the
configuration has to reach the normalizers over fewer wires, which changes
the normalizer's ports. The freeze waits for that change. The last change to ``rtl/`` is commit
3ee0b2c, and every routed database of this pass was built from it.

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
     - called for: a narrower configuration path to the normalizers, an RTL
       change to their ports; M6 over the partitions took a fifth off the
       overflow in a probe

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
