Top-level clock tree and global route, second build
===================================================

These runs rebuilt the top's tree on the placed top (``repair.odb``, placed on
the partitions' early views from their global routes, -1.6 ps at SS). The
tree stages read the same early views (``make cts-aggregator
NORMALIZER_VIEWS=build/normalizer/views_early MERGE_VIEWS=build/merge/views_early``),
whose latencies are 250.3 ps for the normalizer and 333.0 ps for the merge at
SS. The routed views, written later, give 236.0 ps and 310.7 ps, so the
partitions' registers now come 14 and 22 ps earlier than this balance
assumed. Figures are at SS on the placement estimate unless stated.

Trunk
-----

The first trunk (BUFx12f at each normalizer's pin, about 120 um apart)
brought the northeast normalizer's pin to 373 ps. Each stage spent 28 ps in
the wire and up to 71 ps in the buffer, with 87 to 94 ps edges at the buffer
inputs. Three trunks were tried on the same placement:

.. list-table::
   :header-rows: 1

   * - Trunk
     - ``u_normalizer_3`` pin (ps)
   * - BUFx12f, LVT, at each normalizer pin
     - 373.5
   * - BUFx16f, LVT, every 90 um
     - 350.9
   * - INVx11, LVT, every 90 um
     - 305.9
   * - INVx11, SLVT, every 90 um (kept)
     - 266.8

An inverter is about half a buffer's delay. Taps are buffers where the trunk
node is in phase with the pin and inverters where it is not. A buffer at the
pin now feeds the top's register tree, because the delay cells later added
ahead of that tree had lightened the pin's load and moved every partition pin
30 ps earlier than the balance had measured.

Register trees
--------------

The top's own trees are balanced at their leaves like the partitions'
(``flow/common/clock_balance.tcl``). ``clk_core`` took 454 delay buffers and
``hclk`` 261. With the top's tree in LVT and the partitions' in SLVT, the two
scale apart between corners: balanced at SS, the top's registers were 76 ps
ahead of the partitions' at FF, and hold repair added 13,342 buffers. The
top's tree is now in SLVT as well (the top's logic keeps no SLVT cell).

Corner skew
-----------

Even with both trees in SLVT, the trunk is mostly wire, which slows less
from FF to SS than cells do. With the top's registers set 30 ps after the
partitions' at SS, a capture path into a normalizer still missed hold by
52.9 ps at FF::

    331.6   input external delay (the top's mean arrival)
    349.2 v u_normalizer_3/cap_descriptor[165] (normalizer)
    226.3 ^ u_normalizer_3/clk_core (normalizer)
    167.8   library hold time
    -52.9   slack (VIOLATED)

The capture ports pass from the top's pins straight into the normalizers, and
their hold buffers filled the 3.24 um north strip (6,742 of them). The top's
registers are now set ``top_lag`` after the partitions' boundary registers at
SS, where boundary paths have setup to spare:

.. list-table::
   :header-rows: 1

   * - Top tree, ``top_lag`` (ps)
     - Top registers, mean at SS (ps)
     - Hold buffers
     - In the north strip
     - Cells
   * - LVT, 0
     - 531.9
     - 13,342
     - not counted
     - 58,785
   * - SLVT, 0
     - 519.5
     - 8,550
     - not counted
     - 52,914
   * - SLVT, 30
     - 548.2
     - 13,868
     - 6,742
     - 49,623
   * - SLVT, 80 (kept)
     - 596.6
     - 9,185
     - 2,662
     - 44,944

The LVT and first SLVT builds also lost their setup in legalization, which
moved hold buffers up to 188 um out of the crowded strips (setup -522.9 and
-580.2 ps after it).

The kept tree::

    aggregator: u_normalizer_0 clock pin at 281.4 ps at SS
    aggregator: u_normalizer_1 clock pin at 274.8 ps at SS
    aggregator: u_merge clock pin at 175.0 ps at SS
    aggregator: u_normalizer_2 clock pin at 268.8 ps at SS
    aggregator: u_normalizer_3 clock pin at 266.8 ps at SS
    cts: clk_core at SS, 4800 registers, insertion mean 596.6 ps, max 628.4 ps, min 581.6 ps, spread 46.7 ps
    cts: clk_core at FF, 4800 registers, insertion mean 381.6 ps, max 414.6 ps, min 370.3 ps, spread 44.4 ps

The northeast normalizer's farthest register is its pin plus its view's
largest latency: 266.8 + 291.5 = 558 ps on the routed view, inside 595 ps.
The top's own registers, though, reach 628 ps, over the insertion limit, and
sit 80 ps after the partitions' at SS, inside the 100 ps allowed across
partitions but far from the plan's 30 ps.

Open
----

- The real fix is to keep the capture ports' hold inside the normalizers,
  where there is room: their input minimum of 53 ps assumes a partner
  register, but a capture port is the top's pin and a buffer. With it, the
  top's registers could go back to the partitions' arrival and under 595 ps.
- The merge is clocked 175 ps at its pin, and its routed latency of
  310.7 ps puts its registers 30 ps ahead of the normalizers', at the edge of
  the plan's 0 to 30 ps.

Global route
------------

The global route after the tree reads the constraints first and routes the
2,266 clock nets ahead of the rest. With the partitions' abstracts now
blocking every layer that they use (M1 to M6), it did not clear its overflow:
the stage's run was stopped after 67 rounds in 82 minutes, and a probe of the
same database with two rounds a pass ended at::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              553509        400456           72.35%            52 /  5 / 222436
    M3              682157        415854           60.96%             4 / 32 / 198490
    M4              547798        300703           54.89%            28 /  2 / 102082
    M5              514550        153049           29.74%             1 /  7 / 47087
    M6              372271        120719           32.43%            16 /  1 / 46860
    M7              330708         22244            6.73%             1 /  7 / 4320
    Total          3000993       1413025           47.09%            102 / 54 / 621275

Sorted by place, 59,223 of the overflow sits over the normalizer row and
33,203 over the merge, where the routing layers below M7 have no capacity.
The nets that overflow most are the configuration and sync-sample buses that
the top broadcasts to every normalizer along the middle channel::

    net6769: u_normalizer_2/cfg_relock_limit[2]@(336,53) u_normalizer_1/cfg_relock_limit[2]@(207,53) u_normalizer_0/cfg_relock_limit[2]@(77,53)
    net7066: u_normalizer_3/sync_master_time[54]@(410,53) u_normalizer_2/sync_master_time[54]@(280,53) u_normalizer_1/sync_master_time[54]@(151,53)

Each such bit runs east and west along the whole 12 um channel. Summed by the
cell that drives them, the half-perimeter lengths of the top's nets
(555,000 um in all, against 930,000 um of global routes) come out as:

.. list-table::
   :header-rows: 1

   * - Nets driven by
     - Half-perimeter (um)
   * - repeaters that placement repair put on long nets, nearly all on the
       sync and configuration buses to the normalizers
     - 263,760
   * - the top's synthesized logic (counters, read multiplexer, configuration)
     - 103,551
   * - the partitions' outputs
     - 39,459
   * - hold buffers
     - 21,903
   * - scan-enable and other slew buffers
     - 21,010
   * - the snapshot copy flops
     - 20,289

The sync bus (133 bits) and the configuration that every normalizer takes
(about 300 bits) each run some 300 um along the middle channel, with the
per-port allowances and the status and event buses beside them, and the
channel holds about 560 horizontal tracks.

A second probe took the M6 blockage off the partitions' masters in the
database and blocked only their M6 strap pairs, as if the partitions left M6
to the top. Its overflow was 618,963, less than 1% better, and the horizontal
overflow that its report places over the normalizer row fell only from 44,969
to 43,366. With some 1,800 free M6 tracks over that row, the router most
likely did not take up the freed layer from an edited master.

A third probe therefore rebuilt the top from its floorplan (the same netlist,
44,944 cells after repair) on abstracts written from the routed partitions
with M1 to M5 blocked whole and M6 blocked only by its real shapes (straps and
the partitions' own M6 wires). The router then used M6 over the partitions,
and the overflow fell by a fifth, not more::

    M6              806752        312860           38.78%            37 /  2 / 163983
    M7             1211774        228392           18.85%             3 / 10 / 106742
    Total          4235430       1415311           33.42%            109 / 45 / 502232

The overflow sits in two bands: 83,000 of it from 50 to 80 um up, over the
normalizers' southern edges just above the middle channel where their pins
are, and 42,600 from 10 to 40 um, over the merge. The demand, 1.4 million
units for 937,000 um of routes, is the same in all three probes. The first build's route had converged on
abstracts that left M2 to M6 open over the partitions.

The top was therefore not routed in detail, and it has no GDS or sign-off
run.

Next steps for the top
----------------------

- Cut the wires that the top routes along its channels. M6 over the
  partitions gives a fifth, so the broadcast buses have to cross the channel
  with fewer wires, for example one configuration bus loaded into each
  normalizer in turn. That is an RTL change to the normalizer's ports, and the
  RTL freeze waits for it.
- Keep the capture ports' hold inside the normalizers, so that the top needs
  few hold buffers and its registers can return to the partitions' arrival.
