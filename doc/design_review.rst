Design review
=============

The first version of the specification was reviewed against the requirements
before any design work began. The review worked concrete cases through it step
by step, recomputed its area, pin counts and timing budgets across boundaries
and corners, checked the clock and power plans and the design's own hazards,
and kept only faults that it could show with a failing case. Findings R11 to
R15 came from a second reading of the corrected specification. Every fix below
is part of the design, and no requirement was eased.

Later work found further faults, each with a failing case of its own. The
Murphi models of the leaf protocol and the merge node found C1 to C4 before
the merge's RTL was written. The top-level testbench found B1 to B3, and the
first synthesis and placement found L1 and L2, the top's first global
route found L3, and the top's routed timing found L4. Each changed the design or its floorplan, and each went
through the same review. The rules that answered R15 were reviewed in turn,
from the requirements and the changed specification alone, which gave J1 to
J10. The passed time that answered J4 was reviewed the same way, which gave
P1 to P6.

The review did not cover the node loop and the multiply-add at gate level, the
SLVT share, the counter widths, split AHB-Lite reads of 64-bit values, or the
range of the servo gains. The IR split and the ECO's 10% cap had only rough
checks.

Tests are runs of the top-level testbench, named by their ``+test=`` argument
and followed by the step of the run that covers the case. Layout checks are
named by their run record in ``runs/``. Every level has been routed, and the
flat timing and skew checks run on the routed levels. Findings whose cover is
a layout figure stay open in ``signoff/pending`` until that figure passes.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 30 16

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1. Unsigned time compares
     - After reset ``C(E)`` is 0, so the first bound ``C(E) - allowance``
       wraps to nearly 2^64. ``A`` never falls again and every record of every
       port is dropped as late. The same happens when common time wraps after
       78 hours.
     - serious
     - Every time comparison takes the sign of the 64-bit difference, live
       times stay within 2^63 units of each other, and ``A`` is loaded, not
       raised, when a port joins.
     - ``wrap``: lock near 2^64 - 2^40 with the reset allowance, and relock
       every port just before the wrap of common time
   * - R2. One ``local_step`` for sixteen port clocks
     - A cycle is 69,905.07 units. A port 50 ppm slow puts ``E`` 10 ns ahead
       in 200 us and its records are dropped. A port 50 ppm fast lags, its
       bound goes stale beyond 14 cycles and holds the merge. ``E`` could only
       rise, so neither recovered.
     - serious
     - A step ``S`` for each port with 32 fraction bits, trimmed at every
       sync sample, and ``E`` set to the sample's local time.
     - ``drift``: samples every 2048 cycles, records only after each sample
       (ports at -1000, -100, +100 and +1000 ppm)
   * - R3. Backward servo steps and acquisition
     - A negative proportional step moves common time back under a fixed
       ``A`` and drops the next few hundred nanoseconds of records. A first
       sample with an error of seconds wraps the 32-bit rate integrator.
     - serious
     - The first sample, and any error above ``RELOCK_LIMIT``, sets the
       offset outright and leaves the rate. Backward steps are clamped to
       ``STEP_LIMIT``, and the rate saturates.
     - ``servo``: servo from an unsynchronized start, with overshoot, clamps,
       saturation and relock, and its steps against the reference model
   * - R4. Sync samples close together
     - With one busy servo per normalizer, a time unit that samples ports 0
       to 15 on consecutive cycles leaves ports 1 to 3, 5 to 7, 9 to 11 and
       13 to 15 unsynchronized for ever.
     - serious
     - One pending sample for each port, replaced by a newer one that is
       counted as dropped, and pending samples served in turn.
     - ``servo``: sixteen back-to-back samples, each repeated
   * - R5. An absent port stalls the merge
     - Port 15 with no link keeps a bound near 0 while master time is hours
       ahead. Every FIFO fills within about 3.4 us and every port stops.
     - serious
     - A disabled or unlocked port sends ``leaf_absent``, which loses every
       compare, and its records are dropped and counted. The output stage
       drops and counts any record earlier than the last one emitted, which
       covers a port that joins late.
     - ``merge``: idle and disabled ports, and a port enabled in
       mid-traffic. ``output``: a port that joins below what has left
   * - R6. AHB-Lite transfer in the first cycle after ``hresetn``
     - With a synchronizer and a pipelined reset, a NONSEQ write sampled at
       the first edge after release is lost while ``hreadyout`` answers OKAY.
     - serious
     - The ``hclk`` domain uses ``hresetn`` directly as a synchronous reset.
       The core side stays not ready until its own reset has ended.
     - ``registers``: first transfer after the bus reset. ``bus_reset``: bus
       reset in each hclk cycle of a configuration transfer. ``both_resets``:
       the same, with a read in the first cycle after the core reset
   * - R7. A reset of one domain breaks the configuration crossing
     - With a toggle handshake, a core reset after one write makes a phantom
       transfer, and after two writes leaves the core on reset values while
       the registers read the programmed ones.
     - serious
     - A four-phase handshake, each domain sees the other's reset through a
       synchronizer, and after either reset the whole configuration is sent
       again while the ports stay absent and not ready.
     - ``core_reset`` and ``bus_reset``: the reset in each hclk cycle of a
       configuration transfer and of a snapshot, and a long reset in
       mid-traffic. ``both_resets``: both resets in each hclk cycle of a
       configuration transfer and of a snapshot, from a random start state
   * - R8. The merge outline held half its registers
     - The leaves, leaf bounds and node buffers make about 11,600 flops, or
       4,230 um2 as scan flops, against 2,760 um2 of cells allowed at 50% in
       a 230 x 24 um outline.
     - serious
     - The merge is sized from its synthesized netlist and is as wide as the
       normalizer row, 508.032 x 29.43 um.
     - *Merge first synthesis* and *Merge placement* (42% placed). Routed
       utilization not yet measured
   * - R9. The south band broke the channel limit
     - A 230 um merge under a 318 um row of normalizers put port 0's leaf
       pins 42 um from its leaf, and 596 east-west wires had 14 um of channel.
     - serious
     - The merge is as wide as the normalizer row with leaf k under port k,
       and the top's logic lies in channels of 11.88 um north and south of
       it.
     - *Top-level placement* (channels of 10.368 and 11.88 um, leaf pins
       straight above their leaves). Global routing and its overflow not yet
       run
   * - R10. Partition skew against wire-only boundary paths
     - With the merge clocked 100 ps late, a leaf-bus bit needs 149 ps of
       hold and has 72 to 90 ps, so about 1,800 nets need 2 to 3 buffers
       each.
     - serious
     - Mean clock arrivals at the boundary registers lie within 30 ps, the
       merge 0 to 30 ps early, and the hold cells are counted in the top's
       estimate.
     - Not yet covered. No clock tree is built, and the flat timing and the
       skew check have not run. The placement records read hold with ideal
       clocks only
   * - R11. Output stage after a long idle period
     - After 39 hours without a record, the stored last time has not
       advanced, so a record more than 2^63 units later looks early under the
       modular compare. It and every later record are dropped, for up to 39
       more hours.
     - serious
     - ``IDLE_LIMIT``. After that many cycles without a record the stored
       time is invalid and the next record passes.
     - ``output``: a record far later than the last one after the idle
       limit, and a small idle limit keeps the order check while records
       flow
   * - R12. Records biased the step trim
     - Records arrive 50 ns after their timestamps and samples 100 ns after
       theirs, so records kept raising ``E`` and each sample found ``E``
       ahead and cut ``S``. After 100 samples at a share of 2^-20, ``S`` was
       0.45% slow. When the port went idle its bound fell 4.5 us behind and
       held the merge while the other ports' 3.44 us FIFOs filled.
     - serious
     - The trim error comes from samples alone, measured against the
       accumulator ``P``, which records never raise.
     - ``drift``: port 6 busy, its records 20 cycles behind its local time,
       then port 6 idle, with the probe records' latency checked
   * - R13. A legal backward step drops punctual records
     - With a margin of 200 ns and a step limit of 100 ns, a record
       converted just after a 100 ns backward step fell below the ``A`` that
       the record 26.88 ns before it had set. It was dropped although it was
       punctual and in order.
     - serious
     - The hardware also caps a backward step at 2^20 units (16 ns), below
       the shortest record spacing of a 25GbE port.
     - ``servo``: backward steps at the 25GbE record spacing
   * - R14. A large allowance fills the FIFOs
     - The merge holds every port for the largest allowance. With 4.1 us
       (``ALLOWANCE`` = 0x1000_0000) on one port, every port at line
       rate fills its 128-record FIFO, ``cap_ready`` falls, and records held
       at the pins can become late and be dropped.
     - serious
     - ``ALLOWANCE[k]`` plus the arrival skew between ports must stay below
       3.44 us (128 records at line rate), a limit stated with the register.
     - ``merge``: every FIFO full behind a port with a long allowance
   * - R15. A relock ahead and back holds the port
     - Port p takes one sample whose master time is 20 us too high and
       relocks 20 us ahead, and 500 cycles later a correct sample relocks it
       back. Its bound fell by the step while the records converted with the
       bad offset stayed queued ahead of its new ones, so ``cap_ready`` stayed
       low for over 5,000 cycles and its punctual records were dropped at the
       output. A step of master time back, with the ports relocking one by
       one, stopped the merge in the same way.
     - serious
     - A relock is a leave and a join. A join discards the port's records
       converted before it that are still in the normalizer or the merge,
       and a port whose bound lies more than its allowance plus
       ``RELOCK_LIMIT`` below the last record out is behind: absent at its
       leaf, with its records below that time late.
     - ``relock``: a step back with dense and with sparse samples, and a
       relock ahead and back
   * - M1. ``LEAF_DEPTH`` equal to the credit loop
     - Any stage on the leaf or credit path makes one port alone supply 4
       records in 5 cycles.
     - minor
     - Spare cycles go only inside the normalizer, and a stage on those paths
       raises ``LEAF_DEPTH``.
     - ``merge``: one port alone drains its backlog at one record per cycle
   * - M2. FIFO bypass only when empty
     - The macro's read is registered. With one record held as head and a
       new one written, the next head would be read in its own write cycle.
     - minor
     - A two-entry output stage, and a bypass whenever the SRAM holds no
       unread entry.
     - ``merge``: credits returning while records trickle in, and every FIFO
       full behind a port with a long allowance
   * - M3. Sync counters without a source
     - ``SYNC_TAKEN`` and ``SYNC_DROPPED`` had no event on any partition
       port to count.
     - minor
     - Event pulses for served and replaced samples on the normalizer's
       ports.
     - ``servo``: sixteen back-to-back samples, each repeated.
       ``registers``: sync samples replaced while pending
   * - M4. Normalizer sized without growth
     - 52.2% at synthesis becomes 58 to 63% after scan, the clock tree and
       repair.
     - minor
     - Size with growth for scan, the tree and repair, now from the
       synthesized netlist (119.232 x 177.66 um), and derive the die again.
     - *Normalizer first synthesis* and *Normalizer placement* (46% placed).
       Routed utilization not yet measured
   * - M5. Stacked macros and their hold buffers
     - Two stacked macros need 67 um plus halos, and their 50 ps input hold
       could cost about 2,900 buffers a normalizer.
     - minor
     - The pairs are stacked from 3.84 um above the south edge, the write
       mask is tied, the macro clock pins join the register tree after it is
       built, and the buffers are counted.
     - *Normalizer placement* (macros placed, hold read with ideal clocks).
       Hold at FF after the clock tree not yet run
   * - C1. Absent with records upstream
     - A port went absent while a record waited between its late check and
       its leaf. Its leaf lost every compare, a later record of another port
       passed, and the waiting record was then dropped at the output stage.
     - serious
     - A port sends ``leaf_absent`` only once none of its records is left
       upstream of its leaf.
     - ``merge``: idle and disabled ports. ``bus_reset``: long bus reset in
       mid-traffic
   * - C2. Bound past a waiting record
     - A port sent a newer bound while its record waited for a credit. The
       record then reached the leaf below that bound, and the leaf's key
       fell.
     - serious
     - While a record waits, the port repeats the last key that it sent.
     - ``merge``: full FIFO and no credits for one port, and credits
       returning while records trickle in
   * - C3. Relock below records in the leaf
     - A port relocked below records that its leaf still held, so its new
       records ordered before its own older ones.
     - serious
     - A relock is a join, which discards the records that the port still
       holds (R15).
     - ``output``: a port that joins below what has left
   * - C4. Join below what has left
     - A port joined below records that other ports had already sent. Its
       first records then left out of (time, port) order, which the order
       rule of the protocol did not allow.
     - serious
     - Only the joining port's records below the high-water mark may be
       dropped (*Interface*, section "Bounds and the late check").
     - ``output``: a port that joins below what has left, and a small idle
       limit lets a late join through after an idle time
   * - J1. A port stays behind for good
     - A port whose records lag the others by more than the merge does,
       within its allowance, joined with a bound below the last record out.
       Under a first rule (behind when ``A`` is below the last record out),
       it stayed behind while the others sent, and none of its records left.
     - serious
     - A port is behind only when ``A`` lies more than its allowance plus
       ``RELOCK_LIMIT`` below the last record out, that is on another time
       scale.
     - ``relock``; ``merge``: every FIFO full behind a port with a long
       allowance
   * - J2. A join discards good records
     - After a step back, a relocking port's old-scale records were on the
       scale of the ports not yet relocked and would have left in order. The
       join discards them too (1 to 8 records at the reset allowance).
     - minor
     - No fix. The join cannot tell good records from bad ones, and a rule
       keyed to the last record out would need that time at every leaf. The
       limit is stated in *Interface*, section "Bounds and the late check".
     - ``relock``, its counter checks
   * - J3. Records above the leaf escape the discard
     - Port 0 relocked ahead beside a disabled port 1. Its records passed the
       absent leaf into their level-1 node and waited there, and the
       discarded and new records stayed stuck behind them for the size of
       the step.
     - serious
     - ``leaf_discard`` marks the port's records in every node buffer on its
       leaf's path as well, matched on their port bits.
     - RTL harness of the merge's marks (not in the bench); ``relock``
   * - J4. No time out yet
     - With no valid time at the output stage (before the first record out,
       after ``IDLE_LIMIT`` expires, or with ``IDLE_LIMIT`` = 0), no port is
       behind, and a port that joined far below the others held them as
       before.
     - serious
     - While the output stage holds no valid time, the reference is the
       merge's passed time, the highest key that has won at the root, which
       rises with the present ports' bounds and is dropped once every port is
       absent.
     - ``relock``: step back with ``IDLE_LIMIT`` = 0 and samples 20,000 to
       45,000 cycles apart, after an idle timeout and before the first
       record out; ``joins``: the passed time alone decides a port's fate
   * - J5. A step of master time forward
     - The ports that relock first wait for the others' bounds, and with
       samples 20,000 or more cycles apart their ``cap_ready`` falls.
     - serious
     - No fix. A port cannot tell this step from R15's wrong relock ahead
       without a vote among ports. The limit is stated in *Interface*.
     - none
   * - J6. Drop rule for joining ports lost
     - The changed text said that only discarded records and records below
       the last record out are dropped. A port that joins above it can still
       meet another port's record that entered a shared node while it was
       absent.
     - serious
     - The rule for joining ports is restored, and covers a port that stops
       being behind.
     - ``output``: a port that joins below what has left
   * - J7. Behind against the leaf rule
     - A behind port was to send ``leaf_absent`` while its records, below the
       last record out, were upstream of its leaf, against rule C1.
     - minor
     - A behind port's records below the last time out are late at the late
       check, so none is upstream while it is absent.
     - ``relock``
   * - J8. ``IDLE_LIMIT`` = 0 wording
     - The text said both that every record is emitted and that a discarded
       record is always dropped.
     - minor
     - Every record that is not discarded is emitted, and ``OUTPUT_DROPPED``
       counts discarded records too.
     - ``output``: order check off
   * - J9. Drops in the wrong place
     - A behind port's records were sent through the tree to be dropped at
       the output, where the requirements give the late check that job.
     - minor
     - Fixed with J7.
     - ``relock``
   * - J10. Budgets and figures
     - ``leaf_discard`` had no port budget of its class, and the merge's flop
       counts were stale.
     - minor
     - ``leaf_discard`` takes the leaf inputs' budget, and the figures follow
       the synthesis of commit 0c492c9.
     - sign-off of the merge on the rebuild
   * - P1. Step back during an idle time
     - All ports idle for 200 us, well inside ``IDLE_LIMIT``. Master time
       steps back by 100 us and port 0 relocks. Against the last time out,
       which stood still through the idle time, port 0 is not behind, and
       when traffic resumes it holds the other ports for about 97 us.
     - serious
     - The reference is the later of the last time out and the passed time,
       which rose with the bounds through the idle time.
     - ``relock``: step back during an idle time of 20,000 cycles
   * - P2. Wrong first lock while alone
     - Port 0 locks first, on a sample 10 s ahead, and its records leave.
       Once it relocks back, every port is behind the last time out, and
       their records are late until ``IDLE_LIMIT`` expires (1.15 s at reset).
     - serious
     - No fix. A port alone cannot be told wrong. The limit is stated in
       *Interface*, section "Bounds and the late check".
     - none
   * - P3. Order with ``IDLE_LIMIT`` = 0
     - With the order check off, a port that joins with a larger allowance,
       or stops being behind against a reference some cycles old, sends
       records below some that have left, and they leave out of order. The
       record order rule stated no exception.
     - serious
     - No change to the hardware, since ``IDLE_LIMIT`` = 0 turns the order
       check off. *Interface*, section "Merged records", states the
       exception.
     - ``output``: order check off
   * - P4. A record accepted while behind
     - The text had a behind port absent at its leaf while a record that it
       had accepted was on its way there.
     - minor
     - The port is present while such a record is on its way, as for any
       record (the leaf protocol), and the text says so.
     - ``relock``
   * - P5. Relock just inside the margin
     - A relock back by less than ``RELOCK_LIMIT`` plus the allowance is not
       behind and holds the others for up to its step. With
       ``RELOCK_LIMIT`` at 4.1 us the FIFOs fill.
     - minor
     - Stated in *Interface*: ``RELOCK_LIMIT`` + ``ALLOWANCE[k]`` plus the
       arrival skew must stay below 3.44 us for the FIFOs to cover it.
     - none
   * - P6. Ages and idle count
     - The age of the reference had no stage list, the passed time's drop
       waits for discarded records to drain (about 150 cycles after a full
       FIFO), and it was not said whether a discarded record restarts the
       idle count.
     - minor
     - *Interface* gives 7 cycles for both times, the drain, and that a
       discarded record does not restart the idle count.
     - none
   * - B1. Bound-budget assertion from a random start
     - The assertion on the bound's age judged registers that held a random
       start state before the reset had acted, and failed.
     - minor
     - The assertion waits for the raw reset and for the cleared tracking
       registers.
     - ``both_resets`` (random start state): both resets in each hclk cycle
       of a configuration transfer
   * - B2. A queued sample held the bound back
     - ``E`` took ``L`` only when the servo served the sample. A sample that
       waited behind other ports' samples held its port's bound back by its
       wait.
     - serious
     - ``E`` takes ``L`` as the sample arrives, as the trim base already did.
     - ``servo``: sixteen back-to-back samples, each repeated, with the
       bound-budget assertion
   * - B3. Lower ``IDLE_LIMIT`` during an idle time
     - A lower ``IDLE_LIMIT`` written while no record flowed did not restart
       the order check until the next record had passed.
     - serious
     - Idle cycles are counted up and compared with the limit in force, and
       once expired the stored time stays invalid until the next record.
     - ``output``: an idle limit lowered during an idle time restarts the
       order check
   * - L1. Partitions far above their estimates
     - The normalizer synthesized to 51,915 cells against 21,000 and the merge
       to 67,254 against 23,000, so neither fitted its 83 x 127 um or 362 x
       29 um outline.
     - serious
     - The merge's slots load through clock gates (38,197 cells). Both
       outlines and the die are drawn again from the netlists, 512.352 x
       234.09 um.
     - *Normalizer first synthesis*, *Merge first synthesis*, *Top-level
       placement*
   * - L2. Order check across the die
     - The output stage's order check took the merged record straight from
       the merge's pins, and a gate placed 300 um away in the middle channel
       made the path miss by 90.6 ps.
     - serious
     - The output stage registers the merged record in a cycle of its own
       before the check, and timing-driven placement weights critical nets.
     - *Top-level placement* (+2.4 ps, with the read multiplexer as the
       worst path)
   * - L3. Top-level buses along the middle channel
     - The top sent the whole 717-bit configuration to every normalizer and
       took 161 status bits from each, so about 1,500 wires ran east and west
       in a 12 um channel of about 560 horizontal tracks. The top's global
       route ended with 621,275 overflow, and opening M6 over the partitions
       took only a fifth of it away.
     - serious
     - The configuration goes to the normalizers as 32-bit words, staged and
       applied together by ``cfg_valid``, and the status is held on a capture
       strobe and read back one 32-bit word at a time. The handshakes'
       acknowledges wait for the words, so the register file's ``CFG_BUSY``
       and ``SNAPSHOT_BUSY`` keep their meaning.
     - *Top-level clock tree and global route* (before) and the top's global
       route after the change; ``registers`` (transfer and snapshot steps),
       ``core_reset``, ``bus_reset`` and ``both_resets`` (resets in each
       ``hclk`` cycle of a transfer and of a snapshot)
   * - L4. Read multiplexer across the die
     - A read loaded ``hrdata`` at the end of its address phase, so the
       multiplexer from ``haddr`` over 1,855 bits of configuration and
       snapshot copies, which lie along both channels, had the 1.3 ns that
       the 45% input delay leaves. The routed top missed setup on it by
       449.7 ps at SS.
     - serious
     - Every read takes one wait state. The address phase registers the word
       address, and the multiplexer has a whole ``hclk`` cycle to the
       ``hrdata`` register. Writes keep no wait state, and a read right
       behind a write to its address still returns the new value.
     - ``registers`` (every read, with the bus monitor's check of the wait
       state), *Top-level route*, sixth pass
