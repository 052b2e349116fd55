Partition clock trees, second build
===================================

The first trees (see the normalizer and merge route records) missed the
clock-pin slew limit of 60 ps at TT, clocked the normalizer's configuration
input registers 92 ps after the mean, and left the northeast normalizer's
farthest register near 690 ps against the 595 ps insertion limit. These runs
rebuilt both trees from the placed databases of the same RTL (commits 3ee0b2c
and 4a3c9ce). Every figure is at SS on the placement estimate unless stated,
with the register files' typical view derated by 10%, so the normalizer's
figures are estimates.

Causes
------

Reading the slowest clock pins at TT on the first normalizer tree gave three
causes::

    clknet_9_191_0_clk_core_regs   BUFx8_ASAP7_75t_L   fo 7   slew 77.8   cfg_port_enable_in[3]
     leaf[3].u_skew_fifo/u_sram_low/u_macro/rclk input (fakeregfile_128x64) 25.00
     leaf[3].u_skew_fifo/u_sram_low/u_macro/wclk input (fakeregfile_128x64) 25.00

- Each register file's two clock pins load 25 fF each. Joined to the nearest
  register leaf, they slowed that leaf's edge to 78 ps and clocked its
  registers, the configuration inputs among them, 40 ps after the rest.
- The tree builder leaves the branches behind clock gates 30 to 50 ps from
  the free-running ones (servo state at 274 ps, FIFO slots at 323 ps), and
  hold repair pays for every register pair across them.
- In the merge, the builder drives 7 to 11 slot clock gates from one BUFx8
  across 80 to 110 um of M5. The far gates' edge is 108 ps at TT on the
  placement estimate and 137 ps on the global routes, whatever drives it
  (BUFx24 gave 95 ps).

Changes
-------

The clock tree stage now adds four steps after the builder:

1. Each register file's clock pins get a BUFx12f of their own, fed from the
   parent of the nearest register leaf, so they keep the leaf's depth.
2. A buffer at the clock pin drives the partition's root wire.
3. Every buffered clock net whose slowest sink edge is over 55 ps at SS is
   split: a copy of its driver, fed from the same net, takes the far half of
   its sinks. The branch keeps its depth. In the merge, long wires are first
   broken at 100 um.
4. Each leaf that reaches its registers early is delayed by a chain of
   BUFx4 ahead of its driver, up to the arrival below which nine tenths of
   the registers lie. A net that also feeds the tree below it keeps its
   driver, and its registers move behind a chain of their own.

The tree is built in SLVT, which took 38 ps off the normalizer's mean
(308.2 to 270.6 ps) and 42 ps off the merge's (333.7 to 291.5 ps before the
balance). Clock cells add about 2.5 points to the SLVT share.

Trials that were not kept
-------------------------

.. list-table::
   :header-rows: 1

   * - Trial (merge)
     - Mean (ps)
     - Spread (ps)
     - Why it was dropped
   * - long wires broken at 40 um, then balanced
     - 395.1
     - 84.6
     - the inserted buffers made a late tail that the balance cannot reach
   * - long wires broken at 100 um, balanced
     - 302.5
     - 34.7
     - on the global routes the slot gates still saw 137.5 ps at TT
   * - split at 50 ps, balanced ahead of every leaf driver
     - 344.7
     - 51.3
     - a net that fed both registers and clock gates was delayed once for
       its registers and again for each gate's leaves: 2,146 buffers

Results
-------

.. list-table::
   :header-rows: 1

   * - Level and build
     - Mean (ps)
     - Largest (ps)
     - Spread (ps)
     - Hold buffers
     - Setup / hold after repair (ps)
   * - normalizer, first tree
     - 300.5
     - 348.7
     - 74.7
     - 7,238
     - +9.6 / +7.6
   * - normalizer, second tree
     - 282.8
     - 300.8
     - 28.7
     - 6,102
     - +37.0 / +7.4
   * - merge, first tree
     - 327.3
     - 343.4
     - 38.1
     - 8,171
     - -3.7 / +5.1
   * - merge, second tree
     - 332.3
     - 351.1
     - 35.2
     - 7,947
     - -17.2 / +4.8

On the global routes (both with no overflow) the normalizer read setup
-22.5 ps and hold -37.3 ps, and the merge -21.4 ps and -8.7 ps. The
normalizer's register arrivals spread to 69 ps there::

    grt: clk_core at SS, 8326 registers, insertion mean 293.2 ps, max 345.2 ps, min 276.1 ps, spread 69.1 ps

    231.4 ^ clkbuf_3_0_0_clk_core_regs/Y (BUFx8_ASAP7_75t_SL)
    320.1 ^ clkbuf_5_0_0_clk_core_regs/Y (BUFx8_ASAP7_75t_SL)
    357.9 ^ cfg_allowance_in[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The level-3 net of the upper tree reaches its far buffer with a 122 ps
falling edge on the global routes, where the M5 estimate that the stage
balances against showed none of it. The hold misses are at input registers
on that branch, and the setup misses at outputs driven by an INVx1 across
the partition (``leaf_key[209]``). Both were left to the routed database.

Known faults of this build
--------------------------

- The split step also split the net of the buffer at the clock pin, so the
  pin again drives a wire to a second buffer (22 fF at the pin, 96.6 ps
  edge at SS with the specification's BUFx4 driver).
- Balancing on the placement estimate does not hold on the routes, since
  the upper tree's long nets are slower there than the M5 estimate.
- The stage balances by register count. The merge's split raised its mean
  by 30 ps (302.5 to 332.3 ps), which the top's tree has to absorb.
