Specification
=============

The aggregator merges the capture records of sixteen 25GbE ports into one
stream in common-time order. Each record carries a 64-bit local timestamp and
a 48-bit descriptor. The block converts every timestamp to common time with a
servo for each port that follows the sync samples of the chip's time unit,
holds each port's records in a skew FIFO, and merges the sixteen streams in a
tournament tree at up to one record per ``clk_core`` cycle (937.5 M
records/s). The worst case at the inputs is sixteen ports at line rate with
minimum frames, 595 M records/s.

The block is built in ASAP7 as a top level, ``aggregator``, which holds four
copies of a hardened ``normalizer`` partition and one hardened ``merge``
partition. What you can see at the ports and registers, the arithmetic, and
the leaf protocol between the partitions are fixed in *Interface*. This
document gives the structure behind them, its budgets and the physical design.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Outline (um)
     - Macros
     - Utilization target
     - Signal layers
   * - ``aggregator``
     - 1
     - 512.352 x 248.13
     - none of its own
     - channels at most 12 um wide
     - M1 to M7, only M7 over the partitions
   * - ``normalizer``
     - ``u_normalizer_0`` to ``u_normalizer_3``
     - 119.232 x 186.84
     - 8 ``fakeregfile_128x64``
     - 52%
     - M1 to M6
   * - ``merge``
     - ``u_merge``
     - 508.032 x 29.43
     - none
     - 50%
     - M1 to M6

Utilization is cell plus macro area over core area, as OpenROAD reports it on
the routed design. M8 and M9 carry power only. Each partition is instantiated
without parameter overrides, built once and placed as built.

The floorplan was first drawn from cell estimates. The first synthesis came in
far above them, and every outline was drawn again from the synthesized
netlists. The table gives both. The locked limits of sign-off allow 1.5 times
their cell setting at synthesis.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate (cells)
     - First synthesis (cells)
     - Flip-flops
     - Locked setting (cells)
     - Commit
   * - ``normalizer``
     - 21,000
     - 51,915
     - 8,326
     - 42,000
     - 3ee0b2c
   * - ``merge``
     - 23,000
     - 38,197
     - 10,608
     - 46,000
     - 4a3c9ce
   * - ``aggregator``, own cells
     - 10,000
     - 29,758
     - 8,190
     - 20,000
     - 3ee0b2c

The flat design has about 275,600 cells, 52,100 flip-flops and 32 macros at
synthesis. The causes of the growth are given with each level under "Partition
sizes". The merge's node buffer depth, ``NODE_DEPTH``, stays at 2. A depth of
3 would add about 1,600 flops and move the merge further from its estimate. The
merge sustains one record per cycle at either depth.

Operation
---------

Intake and local time
~~~~~~~~~~~~~~~~~~~~~

Each capture port enters its normalizer through a two-entry skid buffer with a
registered ``cap_ready``. The ready flop assumes that the current cycle
transfers a record, so it never depends on ``cap_valid``. ``cap_ready`` is
high only while the core holds a configuration, one skid entry stays free after
this cycle, and the port's free skew-FIFO entries cover the skid entries, the
records between the skid buffer and the late check, and 2 more. A record that
arrives in the cycle after ``cap_ready`` falls therefore still finds room.

Each port keeps an estimate ``E`` of its own local time. ``E`` advances every
cycle by the port's step ``S``, is raised to the timestamp of any later
accepted record, and is set to the sample's local time ``L`` in the cycle that
a sync sample arrives, even when that moves it back. A sample that waits
behind another port's sample therefore never holds the port's bound back.
Each served sample also trims ``S`` by a shifted share of the error that the
port's step made over the last sample interval, so that ``E`` follows that
port's clock.

The trim error is measured against a second accumulator ``P``, which advances
by ``S`` like ``E`` but is set only by samples. The error ``d = L - P`` is
taken, and ``P`` restarted from ``L``, as the sample arrives, so the time that
the sample waits for the servo never enters the error. A sample that replaces
a pending one adds its error to the replaced one's. Records must not enter the
trim, because records and samples reach the normalizer at different delays
after the times that they carry. Where records arrive sooner, they raise ``E``
between samples. A trim against ``E`` would then find every busy port ahead
and cut its step, and the port's bound would fall behind once it goes idle.
The exact update is in *Interface*, section "Local-time estimate".

``E``, ``P`` and ``S`` each keep 32 fraction bits. To keep every adder at 64
bits, the carry out of the fraction enters the integer part one cycle late,
which leaves ``E`` short by less than one unit.

Multiply-add and conversion
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One signed 64 x 32 multiply-add in each normalizer serves its four ports. It
takes one operation a cycle on a fixed frame of six slots: the bounds of local
ports 0, 1, 2 and 3, then two slots that records and servo operations share.
When both a record and the servo ask for a shared slot, they take turns.
Records of the four ports are served in round robin. The shared slots give
312.5 M operations/s, against 148.8 M records/s for four ports at line rate,
and the servo takes its operations from the rest.

An operation passes five registers. The operand register selects the slot's
operands from the port state. The issue register forms the difference from
the anchor and the plain sum of time and offset. Three stages then form the
radix-4 Booth rows and compress them, compress the last rows and resolve the
carry into bit 40, and add the upper halves. The late check delays each port's
taking-part flag by the same five cycles, so that every result is judged with
the port as it stood when its operands were taken.

Common time is the local time plus the port's offset plus a rate term taken
from the distance to the port's anchor (*Interface*, section "Conversion and
servo"). Because each servo update moves the anchor to the sample's local
time, a change of rate never makes common time jump.

The servo's gain products use the same unit with a zero time and an anchor of
``-(e << 8)``, so the unit computes ``((e << 8) * K) >>> 40``, which equals
``(e * K) >>> 32``. The shift is exact, because the gain path runs only while
``|e|`` is within the 32-bit ``RELOCK_LIMIT``.

Servo
~~~~~

Each normalizer holds one pending sync sample for each of its ports. A newer
sample for the same port replaces the pending one and is counted as dropped.
The servo serves pending samples in turn and runs its products through the
shared multiply-add. For each sample it forms the error between master time
and the converted local time.

A sample for a port that is not locked, and any sample whose error exceeds
``RELOCK_LIMIT``, sets the offset outright, leaves the rate alone, locks the
port and makes it join again. This keeps an error of seconds out of the 32-bit
rate integrator. Any other sample moves the offset by the proportional term
and adds the integral term to the rate, which saturates.

A backward step would move common time back under a bound that the port has
already advertised. It is therefore clamped to ``STEP_LIMIT``, which you must
keep below the margin of the latency allowance. The hardware also caps it
below the shortest record spacing of a 25GbE port, whatever ``STEP_LIMIT``
holds, so a punctual record that follows another in order never falls behind
the bound that the earlier record set. The cap's value is in *Interface*,
section "Conversion and servo".

When the configuration is dropped, the servo abandons the sample in hand and
waits six cycles, so that operations already issued return before it takes
the next sample.

Late check and bound
~~~~~~~~~~~~~~~~~~~~

After the multiply-add, a stage for each port keeps the advertised bound
``A``. In the port's bound slot the estimate, converted to common time and
less the port's allowance, raises ``A``. A record earlier than ``A`` is late
and is dropped and counted. An accepted record raises ``A`` to its own common
time, so each port's stream is non-decreasing. ``A`` never falls while the
port takes part.

When a port joins, and at every relock, its bound is marked invalid, and the
port stays absent at its leaf until its first bound has been computed. The
first result after the join then loads ``A`` instead of raising it, which lets
a relocked port come back below its old bound. A record that reaches the late
check in that gap is accepted without the check and sets ``A`` itself.

A join also discards the records of the port that were converted before it.
The skew FIFO counts the records that it holds when the join passes the late
check, and the leaf port sends that many with ``leaf_discard``, after one
``leaf_discard`` pulse of its own that marks the port's records already in the
merge, in its leaf and in the four nodes above it. Discarded records leave the
merge ahead of the others and are dropped and counted at the output stage, so
the counters need no new path and the port's new records never wait behind
records converted with the old offset.

The top returns a reference time to every normalizer, the later of the time
of the last record out, while the output stage holds it, and the merge's
passed time. In each bound slot the late check compares the port's bound with
it. A port whose bound lies more than its allowance plus ``RELOCK_LIMIT``
below it is behind: it sends ``leaf_absent``, and its records earlier than the
reference time are dropped as late. The merge never sends a record later than a present port's
bound, so only a join on another time scale makes a port behind, and the merge
then goes on without it instead of waiting until its bound catches up. This
matters after a step of master time back, when the ports relock one by one: a
port on the new scale would otherwise hold every port still on the old one.
The margin of ``RELOCK_LIMIT`` keeps a port whose records merely lag the
others within its allowance from being taken as behind.

The passed time is kept at the merge's root, which registers the key that wins
there in every cycle, a bound as well as a record, and keeps the highest one
that is not a discarded record. It therefore rises with the present ports'
bounds while no record flows, which the last time out cannot do. That time
stands still through an idle time and is invalid before the first record out,
once ``IDLE_LIMIT`` has expired, and always with ``IDLE_LIMIT`` = 0. Against it
alone, a port relocked far back during an idle time, or in any of those
states, was not behind and held the others for the size of the step. The root drops the passed time when both
of its children are absent and hold no record, because every port is then
absent, and a time of a scale that every port has left must not make the
ports behind for good.

A port that is disabled, not locked, or waiting for its configuration is
absent. It drops and counts its records and sends ``leaf_absent`` to its leaf
(see "Leaf rules"), so the merge never waits for it. The rules are in *Interface*, section "Bounds and
the late check".

Skew FIFO and leaf
~~~~~~~~~~~~~~~~~~

Each port owns two ``fakeregfile_128x64`` macros, used side by side as one
FIFO of 128 entries of 128 bits (112 used, the write mask tied high). 128
records last 3.44 us at line rate with minimum frames. Because the macro's
read is registered, a two-entry output stage holds the head, and the FIFO
counts 130 entries in all. A record bypasses the SRAM whenever the SRAM holds
no unread entry and the output stage has room, and no entry is read in the
cycle in which it is written. A read is issued only when its word will find a
free output slot on arrival. The output slots and the skid entries load
through clock gates.

The head goes to the port's merge leaf under credits, as *Interface* describes
in section "Leaf protocol". The normalizer starts with ``LEAF_DEPTH`` credits,
and a credit that returns in a cycle can be spent in that cycle. A transfer
without a record carries only the bound, and a bound never overtakes a
record (see "Leaf rules").

Merge
~~~~~

Each of the 16 leaves holds ``LEAF_DEPTH`` = 4 entries. Fifteen two-input
nodes in four levels hold ``NODE_DEPTH`` = 2 entries each, and a root without
a buffer feeds the ``merged_*`` outputs. Every leaf and node buffer is a
shift register of entries whose first slot is the head.

While a buffer holds no record, its head slot loads the incoming key in every
cycle. A leaf's key is therefore its oldest record, or else the last bound that
its port sent, or else absent. There is no separate bound register, which
saves 1,024 flops. A node's head shows the registered minimum of its
children's keys in the same way.

Each node compares its children's keys. A discarded record wins every
compare, an absent key loses every compare, and the left child (the lower
port) wins a tie. A node takes the winner only if it
is a record and the node's registered count is below ``NODE_DEPTH``, and each
level adds one port bit to the entry, so the root's entries carry the whole
port number. The root takes its winner straight into the ``merged_*`` output
register in every cycle in which the winner is a record, because the output
has no ready. A record therefore moves up only when it is no later than every
bound on the other side, and records leave in order of common time, then port
number.

Every entry slot of the leaves and nodes, and the root's output register,
loads through its own clock gate instead of a hold multiplexer. Only the
discard mark of each slot loads without a gate, because a discard must reach
slots whose data stay put. At ``NODE_DEPTH`` 2 the merge has 10,848 flops and
94 clock gates.

Leaf rules
^^^^^^^^^^

The Murphi models of the leaf protocol and of one merge node (*Merge models*)
found sequences that broke the order or lost a record. Each led to a rule that
the RTL keeps:

* A port sends ``leaf_absent`` only once none of its records is left upstream
  of its leaf. Before this rule, a port that went absent while a record waited
  upstream let a later record of another port pass, and the waiting record was
  then dropped at the output stage.
* While a record of the port waits between its late check and its leaf, the
  port repeats the last key that it sent. A bound sent past a waiting record
  made the leaf's key fall.
* A join discards the records of the port that are still in the normalizer
  or the merge, and they leave ahead of every other record. Before this rule,
  records converted with the old offset stayed ahead of the port's new
  records, so a relock ahead and back held the port for the size of the step.
* A join forgets the port's last key. In the join gap the port is absent
  while only records to be discarded are upstream, and a discarded record
  never becomes the key that the port repeats while a later record waits.
  Before this rule, a relocked port went on showing its old key above its
  new records.
* A port that is behind is absent at its leaf, and its records below the
  reference time are dropped as late, so none of them is upstream of its
  leaf while it sends ``leaf_absent``.
  The exact rule is in *Interface*, section "Bounds and the late check".

What the models leave out is listed in *Merge models*, section "What the
models leave out".

Output stage
~~~~~~~~~~~~

The top registers the merged record at the merge's pins in a cycle of its
own, because those pins lie a channel away from the ``out_*`` pins, and then
checks its order. The stage keeps the time of the last record that it emitted,
and drops and counts any record earlier than that one, and every discarded
record, which leaves the stored time as it was. Only a join can cause such a
drop.

The stored time does not advance while no record flows. After an idle period
longer than half the time range, a new record would look early under the
modular compare, and it and every record after it would be dropped. The stage
therefore counts idle cycles up from the last record and compares the count
with the ``IDLE_LIMIT`` in force, so a lower limit written during an idle time
applies at once. Once the limit is reached, the stored time stays invalid
until the next record, even if the limit is raised again, and that record
passes unchecked (*Interface*, section "Output stage").

Top-level control
~~~~~~~~~~~~~~~~~

The top holds the port buffers, the sync-sample distribution, the AHB-Lite
slave with the register file, the core-domain counters and the output stage.
The sync distribution has an input register by the sync pins and one register
stage in the middle channel, which sends each sample to the normalizer that
owns its port. Each event line is registered beside its counter before it is
counted, because the lines cross up to 500 um of the middle channel, so a
counter follows its events one cycle later.

The configuration crosses from ``hclk`` to ``clk_core`` under a four-phase
request and acknowledge handshake. The register file copies all 753
configuration bits into a send buffer when it starts a transfer, and the core
takes the buffer into a hold register of the same width. The request and
acknowledge pass through two-flop synchronizers, and the data is held stable
while they do. Counters and status cross back as a 1,825-bit snapshot under
the same kind of handshake, into a second bank of the same width on the
``hclk`` side.

The hold register and the snapshot bank sit at the east end, by the register
file, and the normalizers are reached over narrow buses. The core sends the
configuration as 32-bit words: the seven words that every normalizer takes go
to all four at once, then each normalizer in turn takes its port enables and
four allowances under its own write strobe, and ``cfg_valid`` then applies
them. Each normalizer stages the words, so its servo never runs on a
half-written configuration, and the acknowledge waits for ``cfg_valid``. A
snapshot sends ``status_capture`` to the normalizers, which hold the selected
port's servo state two cycles later, in the cycle that the counters are
copied, and then reads the five words of the selected normalizer one at a
time. This puts 39 configuration wires and 33 status wires from each
normalizer in the middle channel, where the first layout had 717 and 161
(*Design review*, finding L3). Each domain sees the other's reset through a synchronizer.
After a reset of either domain alone the register file sends the whole
configuration again, and the core keeps every port absent and not ready until
it has arrived. An AHB-Lite access never waits on the core domain.

The core sends ``cfg_clear`` to the normalizers once, in the cycle that it
sees the bus reset. A normalizer that gets ``cfg_clear`` and ``cfg_valid`` in
the same cycle takes the clear, drops its configuration, clears its ports'
locks and discards its pending samples.

The ``STATUS`` bits are formed on the register file's side of the handshake,
from the synchronized acknowledge, core reset and configured flag. That is why
``CFG_PENDING`` also shows a change that waits for the core to leave its reset
(*Interface*, section "Registers").

``hrdata`` is a register that loads only at the end of a read's wait state,
from the word address that the address phase registered, so it holds its value
over writes and idle cycles. The wait state gives the read multiplexer a whole
``hclk`` cycle. Without it the multiplexer had the 55% of the cycle that the
input delay leaves, and its 1,855 inputs lie along both channels. The snapshot copies on the
``hclk`` side are not reset. A loaded flag, cleared by ``hresetn`` and by a
snapshot that the core cannot answer, makes them read 0 until a snapshot has
loaded them. This avoids a reset on 1,825 flops.

Pipeline budgets
----------------

Bound latency
~~~~~~~~~~~~~

A bound that reaches its leaf late holds the merge. *Interface* limits its
latency to 14 cycles from the local time that it reflects. The path takes 13.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - wait for the port's bound slot in the six-slot frame
     - up to 5
   * - operand register
     - 1
   * - issue register and three multiply-add stages
     - 4
   * - bound register of the late check
     - 1
   * - normalizer leaf output register
     - 1
   * - merge leaf head slot
     - 1
   * - total
     - 13

A bound therefore reaches ``leaf_key`` 7 cycles after its estimate was
sampled, and is at most 12 cycles old there. An assertion in the normalizer
checks this on every port that has had a valid bound and no record in flight
for three cycles, once the raw reset is high and the tracking registers have
been cleared.
Records and servo operations never take a bound slot, and the wait does not
depend on traffic.

The operand register takes one of the two spare cycles. The last spare cycle
may be spent only inside the normalizer, ahead of its leaf output register,
because a stage on the leaf bus would also lengthen the credit loop.

Credit loop
~~~~~~~~~~~

A credit goes round four registers before the entry that it frees is filled
again.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 1
     - the merge's ``leaf_credit`` output register, set by the pop
   * - 2
     - the normalizer's credit input register
   * - 3
     - the normalizer's leaf output register, which may spend that credit at
       once
   * - 4
     - the merge's leaf entry

``LEAF_DEPTH`` is 4, equal to the loop, so one port alone can refill its leaf
as fast as the tree drains it. A register added on the leaf or credit path, at
either boundary or in the top, lengthens the loop by one cycle and must raise
``LEAF_DEPTH`` by one. That costs the merge 1,792 flops (16 x 112).

Node loop
~~~~~~~~~

Each merge node compares its two children's keys, pops the winner and presents
the next head within one cycle. This loop cannot be pipelined without losing
throughput. It fits in a cycle because a child's next head is always
registered, so a pop reaches only one level down, and the compare is a single
64-bit subtraction whose sign decides. The loop ends at the enable of a slot's
clock gate, not at a multiplexer in front of 113 or more flops. Each node's
buffer sits beside its parent's comparator. The long wires of the 508 um wide
merge therefore lie on the push path from a node into its parent's buffer,
which has a cycle of its own.

On the placed merge of commit 4a3c9ce the node loop is no longer among the
worst paths. The worst path runs from a ``leaf_valid`` pin to a slot's clock
gate enable and meets the 1,066.67 ps period with 145.0 ps to spare, read with
ideal clocks (*Merge placement*).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Number
     - Size
     - Pins
     - Clocks
   * - ``fakeregfile_128x64`` (1R1W, 128 x 64 bits)
     - 8 in each normalizer, 32 in all
     - 8.36 x 33.6 um
     - 210 signal pins on the west edge, on M4
     - ``wclk`` and ``rclk``, both on ``clk_core``

The kit ships only a typical Liberty view for this macro. Its instances
therefore take a 10% derate in timing, and every figure that rests on that
view is an estimate. The macro's inputs need 50 ps of hold at every corner.
The kit's Verilog model has other ports than its LEF, and the design uses its
own model of the macro behind the wrapper ``sram_128x64``. Its power is an
estimate too (see "Power estimate").

Clocks, resets and modes
------------------------

The clocks, their periods and the resets are listed in *Interface*, section
"Clocks and resets". Timing holds at SS (0.63 V, 100 C) with 5% OCV, and hold
is also checked at FF. Setup uncertainty is 3% of each period and hold
uncertainty 8 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - ``clk_core`` and ``hclk`` at their own periods, asynchronous
   * - ``shift``
     - 1
     - both at the shift period of 10 ns

Every scan chain stays inside one clock domain, and no lockup latch is needed.
The chains and their ports are in *Interface*, section "Scan chains". SLVT
cells may make up at most 28% of the cells of each level, and the repair stage
of each partition swaps SLVT cells for LVT until the share is under 25%.

Each level releases ``rst_core_n`` through its own reset synchronizer (two
synchronizer flops and three pipeline stages), and the minimum reset lengths
in *Interface* follow from that depth. The ``hclk`` domain uses ``hresetn``
directly as a synchronous reset, because AHB-Lite releases it synchronously to
``hclk``. Every flop outside the reset synchronizers has a synchronous reset
or none, since no ASAP7 scan flop has an asynchronous one.

Floorplan
---------

Partition sizes
~~~~~~~~~~~~~~~

Every outline is sized from its synthesized netlist for the utilization
target on the routed design. Scan adds 0.0729 um2 a flop (``DFFHQNx1`` to
``SDFHx1``), and the clock tree, repair and hold buffers are taken as 15% of
the scan netlist. The width of both partitions is set by the row of
normalizers, so each height follows from the area.

The normalizer came in 2.5 times over its estimate. Each port keeps its own
estimate, trim base and step with 32 fraction bits (250 flops a port). The
servo holds a pending sample and its error for each port and the port state
(1,965 flops). The multiply-add carries 104-bit compressor rows between its
stages (1,201 flops), each skew FIFO has a two-entry output stage of 112-bit
slots (252 flops a port), and the edge registers of the configuration, sync
and status ports take 943 flops. The figures below are from *Normalizer first
synthesis*.

.. list-table::
   :header-rows: 1

   * - Normalizer content
     - Area (um2)
   * - standard cells at synthesis
     - 6,788
   * - scan flops, 8,326 x 0.0729
     - 607
   * - tree, repair and hold, 15%
     - 1,109
   * - register file hold buffers
     - 150
   * - eight register files, 8.36 x 33.6 um each
     - 2,247
   * - routed total
     - 10,901
   * - core at 52%
     - 20,963

The core is 118.368 um wide, so it needed 177.1 um of height, rounded up to
656 rows (177.12 um). The RTL of commit 3ee0b2c gave 51,915 cells and 6,831
um2 of standard cells, within 1% of these figures. Later RTL grew to 7,305
um2 at synthesis, and the routed normalizer of the clean rebuild on commit
ebad3f4 came to 52.1% (10,923 um2 of cells and macros), over the target,
which is 14.4% above its synthesized 9,553 um2. The join discard and the
behind test of commit 0c492c9 then added 304 um2 at synthesis (9,857 um2).
With the same growth, about 11,280 um2 need 21,690 um2 of core at 52%, or
183.3 um of height. The core takes 690 rows (186.3 um), 51.2% at that
estimate, which leaves room for hold repair, and with the core inset of 0.432 um
at the sides and one row above and below, the outline is 119.232 x 186.84
um.

The merge's cell count is 1.7 times its estimate, but its standard-cell area
is only 6% over, since its flops, which take most of that area, came in 9%
under the estimate. The first version held
every buffer slot through a feedback multiplexer and gave 67,254 cells.
Clock-gated slots brought it to 38,197 (*Merge first synthesis*).

.. list-table::
   :header-rows: 1

   * - Merge flops at ``NODE_DEPTH`` 2
     - Flops
   * - leaf entries, 16 x 4 x 112
     - 7,168
   * - node entries, 2 of 113 bits in each of 8 nodes, of 114 in 4, of 115
       in 2
     - 3,180
   * - root output register
     - 117
   * - counts, absent flags and credit registers
     - 138
   * - discard marks, one a slot, and the ``leaf_discard`` input registers
     - 109
   * - reset synchronizer
     - 5
   * - passed time: winning key, highest key, flags
     - 131
   * - total
     - 10,848

.. list-table::
   :header-rows: 1

   * - Merge content
     - Area (um2)
   * - standard cells at synthesis
     - 5,619
   * - scan flops, 10,846 x 0.0729
     - 791
   * - tree and repair, 15%
     - 962
   * - routed total
     - 7,372
   * - core at 50%
     - 14,744

The merge's core is 507.168 um wide, so it needs 29.07 um of height, a
little over 107 rows (28.89 um). The outline keeps 107 rows, because the
routed merge of commit 9774442 filled 47% of its core, less than this
estimate's 50%. With one row of inset above and below, the outline is
508.032 x 29.43 um. The two synchronizer flops of the reset synchronizer stay
off the scan chains, so 10,846 of the 10,848 flops are scan flops.

The top's own logic came in 2.8 times over its estimate, mainly in the
registers of the crossings: the two 1,825-bit snapshot banks, the 753-bit send
buffer and hold register, the 753 configuration bits of the register file and
the 1,664 counter bits of the 52 event counters (*Top-level synthesis*). Its
read multiplexer spans 1,855 bits of registers and snapshot copies, and gives
the top's worst path (*Top-level placement*).

Die
~~~

The die's width is the row of four normalizers with three 10.368 um channels
between them, and a 1.62 um gap and a 0.54 um core margin at the east and
west. The normalizers repeat every 129.6 um, which is 25 pitches of the
5.184 um M5 straps, so the straps of all five partitions fall on the same
tracks under the leaf pins. The merge is exactly as wide as the row, 508.032
um, so that leaf k lies under port k. The die's height is the 11.88 um south
channel, the merge, the 11.88 um middle channel, a normalizer and an 8.1 um
strip along the north edge, which holds the capture ports' buffers. Every
figure is a whole number of 0.27 um rows.

* die width = 4 x 119.232 + 3 x 10.368 + 2 x (1.62 + 0.54) = 512.352 um,
* die height = 11.88 + 29.43 + 11.88 + 186.84 + 8.1 = 248.13 um.

The die is 512.352 x 248.13 um (0.127 mm2), 2.06 times as wide as it is tall.
An exact ratio of 2 would need 256 um of height, which could only go into
empty rows or into a channel wider than 12 um, so the die keeps the height
that its partitions set. The 10.368 um gaps between the normalizers hold rows
only in their lowest 2 um, for repeaters, and the top's logic lies in the
middle and south channels.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Place
   * - die
     - 512.352 x 248.13
     -
   * - each normalizer
     - 119.232 x 186.84
     - a row along the north edge at y = 53.19 um with 10.368 um gaps,
       ``u_normalizer_0`` at the west
   * - middle channel
     - 508.032 x 11.88
     - between the normalizer row and the merge
   * - merge
     - 508.032 x 29.43
     - at y = 11.88 um, south of the die's centre, leaf k under port k
   * - south channel
     - 508.032 x 11.88
     - between the merge and the south edge

Placement
~~~~~~~~~

Capture pins lie along the north edge in port order, west to east, each
straight above the normalizer pin that it feeds, four tracks (0.192 um) apart
across each port's column. Each pin's buffer sits under it in the middle of
the north strip, consecutive pins on six consecutive rows. Inside a normalizer the
capture pins and intake registers lie along its north edge in port order, and
the multiply-add and servo sit in the middle. Port k's two macros are stacked
near the east side of the port's column, between two strap pairs of the
partition's grid, starting 3.84 um above the south edge, with their pins
facing west to that port's FIFO logic. A soft blockage keeps a 2.16 um channel along the pins clear for the
FIFO's own registers and the macros' hold buffers. The leaf pins leave the
normalizer's south edge straight above their merge leaves, and the clock pin
sits on the south edge near its middle.

The merge places its leaf pins along its north edge in port order, with its
clock pin in the middle of that edge, and its tree below the leaves. Its
merged-record pins lie on its south edge in the east quarter, above the output
stage.

The middle channel holds the sync distribution stage, the counters and the
core side of the configuration and status crossings. The south channel holds
the output stage in its east half, next to the ``out_*`` pins on the south
edge, and the AHB-Lite slave with the register file at its east end, next to
the AHB-Lite pins and ``hclk`` on the east edge. Sync pins enter the west edge
at the middle channel. The scan pins lie on the south edge, each near its
partition's own scan pin. The pin rules are in *Integration notes*, section
"Pins".

The top routes east and west only in the channels, and north and south on M7
over the partitions.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layers
     - Level
     - Use
   * - M1, M2
     - partitions and top
     - rails along the cell rows
   * - M5 (vertical), M6 (horizontal)
     - partitions
     - straps, M5 at a 5.184 um pitch and M6 at 5.4 um, with the partitions'
       supply pins on M6
   * - M5 (vertical)
     - normalizer
     - three strap pairs over each register file, 0.216 um wide every
       2.592 um, joined to its M4 supply bars and to the M6 straps
   * - M7 (vertical)
     - top
     - strap pairs every 10.8 um over the whole die, one pair crossing each
       gap between the normalizers and joining the partitions' M6 pins
   * - M8 (horizontal), M9 (vertical)
     - top
     - a mesh of 1.8 um straps, one VSS and one VDD strap every 10 um, with
       VSS centred 4.2 um and VDD 9.2 um from the die's origin

The top is fed at bump sites on M9, on a 50 um grid for each rail with VSS
25 um west and south of VDD (VDD at 49.2 + 50i um in both axes), which gives
50 sites a rail on this die. Each site lies where an M9 strap of its rail
crosses an M8 strap of the same rail. M8 and M9 carry no signal, so the
mesh costs no routing.

Each register-file stack and its halos lie between two M5 strap pairs of the
normalizer's grid, so the rows on both sides of it end at a strap. Where a
row ended 4 um from the nearest strap, its cells drew their current along
the M1 and M2 rails from one side only. The buffer that drives a register
file's clock pins draws more current than any other cell beside it, so it is
placed on the strap pair west of the register file.

IR budget
~~~~~~~~~

The static drop may reach 2% of the supply on each rail. Because the drops of
the levels add, the limit is shared between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of each rail
     - At 0.63 V
   * - ``aggregator``, bumps to the partitions' M6 pins
     - 1.5%
     - 9.45 mV
   * - each partition, its M6 pins to its cells
     - 0.5%
     - 3.15 mV
   * - total
     - 2%
     - 12.6 mV

Power estimate
~~~~~~~~~~~~~~

The estimate scales the plan's figures to the synthesized flop and cell
counts. It is an estimate throughout, and the power run of the sign-off
replaces it.

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - Power (SS)
   * - 32 macros
     - 1.2 mW each, an estimate
     - 38 mW
   * - registers
     - about 52,100 flops at about 1 fJ a cycle, half of them clocked in an
       average cycle
     - 24 mW
   * - clock tree
     - buffers and wire, in proportion to the flops
     - 10 mW
   * - logic, wires and leakage
     - in proportion to the 223,500 cells that are not flops
     - 12 mW
   * - total
     -
     - about 85 mW

The register figure rests on the clock gates of the wide record registers
(skid entries, FIFO output stages, merge entries and the crossing banks), which
load a record in only a few percent of cycles. The total gives about 0.71
W/mm2 over the die, and about 135 mA a rail, or 2.7 mA a bump site.

Clock tree
----------

``clk_core`` enters on the south edge at the southwest corner from the chip's
spine. The top's trunk runs north to the middle channel and east along it,
and feeds each partition's clock pin. The normalizers' clock pins lie on their
south edges, the merge's on its north edge, all facing the middle channel.
Each partition builds its own tree from its clock pin. ``hclk`` enters on the
east edge, and its tree stays in the east end of the south channel.

The farthest register, in the northeast normalizer, sets the insertion. The
budget below is for SS, with wire taken at 30 ps per 100 um.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
     - Basis
   * - ``clk_core`` pin to every partition's clock pin
     - 240 ps
     - about 503 um of trunk to ``u_normalizer_3``'s pin, 151 ps of wire,
       with the nearer pins delayed to match
   * - clock pin to the partition's farthest register
     - 325 ps
     - about 237 um from ``u_normalizer_3``'s pin to its far north corner
       (71 ps of wire), then the leaf levels
   * - reserve
     - 30 ps
     - the 5% late derate over the whole path
   * - total
     - 595 ps
     - the insertion limit

The larger die adds about 58 ps of wire to this path compared with the plan's
outline, and leaves about 343 ps for every buffer, clock gate and leaf level
between the pin and the farthest register.

As built, the trunk is a chain of SLVT inverters (INVx11) 90 um apart, north
from the pin to the middle channel and east along it. An inverter costs about
half a buffer's delay at SS. Each partition pin has a tap of its own from the
nearest trunk node, a buffer or an inverter as the node's phase requires, and
delay cells ahead of the taps bring the pins together. On the placement
estimate the northeast normalizer's pin is at 266.8 ps and its routed tree
adds up to 291.5 ps, so its farthest register is at about 558 ps.

Each partition's tree, and the top's own, is built in SLVT and then balanced
at its leaves. Every leaf that reaches its registers early is delayed by a
chain of buffers up to the arrival of nine tenths of the registers, and every
clock net whose far sinks see an edge slower than 55 ps at SS is split by a
copy of its driver. The register files' clock pins, 25 fF each, hang on a
buffer of their own at the depth of a register leaf, placed on the supply
strap pair west of the register file. At the top, the leaves
below a clock gate keep the arrival that the builder gives them. They clock
the banks that copy other registers in bulk (the snapshot banks, the send
buffer and the hold register), and when they were delayed to the others at
SS they came 20 to 45 ps after their sources at FF, so that every copied bit
needed hold buffers.

Once a tree is built, the scan chains of its level are stitched again so that
most hops join two flops of one clock leaf, whose arrivals are nearly equal.
Each chain keeps its flops and its ends, and the hops between leaves go where
hold needs the fewest buffers.

The trunk is mostly wire, and wire slows less than cells from FF to SS.
Balanced at SS, the partitions' registers came 58 ps after the top's at FF,
which would need hold buffers on every path from the top into a partition.
The top's own registers are therefore set 20 ps after the partitions'
boundary registers at SS. At 80 ps they came about level at FF, but reached
631 ps against the 595 ps insertion limit. The capture inputs, the only
boundary paths that start at the chip's pins, take their hold inside the
normalizer instead (see "Partition port budgets").

The chip allows 100 ps of skew across partitions. Because boundary paths carry
only wire, the design's own target is tighter. The mean clock arrivals at the
boundary registers of all partitions lie within 30 ps of each other, with the
merge the earliest by 0 to 30 ps. The top's tree is balanced to each
partition's own insertion as its abstract reports it.

An early merge works for hold on the 1,840 leaf-bus bits that it captures and
against hold on the 134 bits that it launches (16 credits and the 118-bit
merged record). The 134 paths that the merge launches may need hold buffers
at FF, and the top counts up to three a path, about 400 cells.

The macros' clock pins join the normalizer's register tree after that tree
is built, on a buffer of their own fed from the parent of the nearest register
leaf, so that the macros are clocked with the registers that drive them. Their
50 ps of input hold then needs few buffers. The output
stage's clock leaves must be built with room for the 133 flops that the ECO
moves onto them (see "ECO plan").

Partition port budgets
----------------------

Every partition port is registered at the partition's edge, so a boundary path
is the launching flop's clock-to-output, the top's wire and the capturing
flop's setup. Budgets count from the mean clock arrival at the partition's
boundary registers. The same budget applies to every data port of both
partitions, whichever partition or top register is at the other end, except
the normalizer's capture inputs, which come straight from the chip's pins,
and the merge's leaf inputs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay
     - Output delay
   * - every data port (sync, configuration, status, events, normalizer
       leaf outputs, credits, merged record, ``cap_ready``)
     - ``func``
     - -max 746.67 ps (70%), -min 53 ps (5%)
     - -max 746.67 ps (70%), -min 0
   * - merge leaf inputs (``leaf_valid``, ``leaf_absent``, ``leaf_key``,
       ``leaf_descriptor``)
     - ``func``
     - -max 533.33 ps (50%), -min 53 ps (5%)
     -
   * - normalizer capture inputs (``cap_valid``, ``cap_timestamp``,
       ``cap_descriptor``)
     - ``func``
     - -max 586.67 ps (55%), -min -35 ps
     -
   * - ``scan_en``, ``scan_in``
     - ``shift`` (10 ns)
     - -max 4,000 ps (40%), -min 53 ps
     -
   * - ``scan_out``
     - ``shift`` (10 ns)
     -
     - -max 4,500 ps (45%), -min 0

With 70% of the period outside, each partition keeps 320 ps for its own
pin-to-register or register-to-pin part, of which 288 ps remain after the
setup uncertainty. On a path from one partition to another, the top then has
about 400 ps for its wire, its port buffers and the skew between the two
ends. The top's last placement on the partitions' abstracts meets every such
path, and its worst path lies elsewhere (*Top-level placement*). Where the
other end is a chip pin, the top's own budget holds the rest (*Integration
notes*, section "Port budgets").

The minimum input delay of 53 ps stands for the partner register's
clock-to-output, so each partition repairs hold on its input paths only for
data that arrives earlier. Hold across a boundary is checked on the flat
design, where the top's hold cells are counted.

The capture inputs pass from the top's pins to the normalizer through one
port buffer and wire. The chip's minimum input delay of 0 counts from the
top's registers, and at FF the northeast normalizer's registers come later
than those, with the 5% derates acting on the whole top-level clock path, so
these inputs miss hold at the normalizer by about 45 ps with the 53 ps
minimum. Their minimum of -35 ps makes the normalizer place the delay cells
among its intake registers, where there is room, instead of in the top's north
strip. Their maximum of 55% covers the top's 40%, the port buffer and the
top registers' lag, with about 65 ps to spare, and leaves the delay cells room
at SS.

The merge's leaf inputs come from the normalizers' output registers, which keep
at most 30% of the period, over about 15 um of top wire, so 50% outside covers
both with about 200 ps to spare. The merge's slot clock gates take their
enables from ``leaf_valid`` through two gates, and their clock pins run about
170 ps ahead of the registers that they clock, so those paths need the rest.

``rst_core_n`` is asynchronous at every level and has no budget. In each
partition it is bounded by a maximum delay of 0.30 of the period (320 ps) from
its pin to the reset synchronizer, with no hold check, and the top bounds its
own wire by one core period in the same way.

ECO plan
--------

After netlist freeze the chip moves its capture writer and time unit. That
floorplan waits on the neighbouring block's approval, and both revisions are
delivered, and each signs off at its own budgets. The final revision changes
two things at the pins. The output delay of the merged record rises, and the
sync-sample bus moves to the south edge, east of the record output, with a
higher input delay. Both budgets are in *Integration notes*, section "Port
budgets".

The ECO must keep these limits:

* the clock tree is frozen, and no clock cell is added, moved or resized,
* the partition databases stay as built,
* at most 10% of the top's cells are added or moved, 3,819 of the 38,199
  cells of the routed base revision,
* new flops join existing clock leaves and scan chains.

The base layout is made ready for it. The output register lies within a few
micrometres of its pins, so the tighter output budget still leaves about 450
ps for a path of about 135 ps, and the output stage needs no change. The top
keeps the span of the south edge east of the ``out_*`` pins free of other pins
for the moved sync pins.

The ECO moves the 133 sync input flops (``sync_valid``, ``sync_port``,
``sync_local_time`` and ``sync_master_time``) from the west edge into the
south channel next to the new pins, with the port and hold buffers between
each pin and its flop. The flops join the output stage's clock leaves, and
stay on the top's ``clk_core`` scan chain as one run of it. Three clock leaves
that clocked only these flops keep their place with no sink. The flops'
outputs are rewired over the merge on M7 to the distribution stage in the
middle channel, within one cycle. The moved cells (962) and the buffers that
repair adds on the new wires (1,371) come to 2,333 changed cells, 6.1% of
the top's.

The frozen design's RTL and scripts stay as they are, and the base database
can always be rebuilt. The ECO is a script run on that database. If its timing
needs another register stage, the stage is added as an RTL patch in ``eco/``,
which the build applies to a copy. The ECO has its own sign-off configuration
with the same limits, a ``[frozen]`` table and its own port budgets.
