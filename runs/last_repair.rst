Last repair of the top
======================

The drive repair of the top reroutes every net that it touches and every net
within reach of its buffers and sized cells, and does not time the result.
On the build of commit 76203ad it rerouted 5,740 nets, and the setup slack at
SS went from +13.4 ps after the route repair's sizing to -63.5 ps at sign-off,
on two endpoints of the configuration receiver. Three pins went over the
0.32 ns slew limit and one hold endpoint read -0.05 ps at FF::

    SIGNOFF FAIL aggregator (not signed off): 24 passed; failed: drc, slack, electrical; open: ir

Commit dd42972 adds a last stage to both revisions of the top. It extracts
the drive repair's route, repairs slew and capacitance without margin, sizes
the paths under a 15 ps setup margin (and buffers them where sizing falls
short), puts hold buffers in front of the endpoints under the route repair's
targets, and routes only the nets that it changed. The final database comes
from that stage.

Full build on commit dd42972
----------------------------

The machine had been replaced, so ``make -j3 signoff`` started again from an
empty build folder. The partitions passed sign-off again::

    SIGNOFF PASS normalizer: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS merge: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The normalizer's figures equal those of the build on commit ffd4710. The
merge's detailed route came out slightly different at the same thread count,
and gave +14.6 ps of setup at SS and +3.7 ps of hold at FF (+10.1 ps and
+3.2 ps before).

The top's stages gave these figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Notes
   * - clock tree repair
     - +44.7
     - +2.1
     - 39,729 cells, placement estimates
   * - global route (CUGR)
     - -83.4
     - -118.9
     - 2,578 units of overflow
   * - detailed route
     -
     -
     - 0 violations
   * - route repair, on the extracted route
     - -121.3
     - -17.0 at FF
     - 57 slew pins left after repair_design
   * - route repair, after sizing
     - +23.7
     - -17.0 at FF
     - 952 hold buffers follow
