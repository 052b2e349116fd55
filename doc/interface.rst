Interface
=========

The aggregator takes capture records from sixteen 25GbE ports, converts the
64-bit local timestamp of each record to common time, and emits all records as
one stream in common-time order at up to one record per ``clk_core`` cycle.
This page gives everything that can be seen at the top-level ports, the
registers and the partition ports. You can build a testbench or a model from
it alone.

Time format
-----------

Every time is a 64-bit unsigned value in units of 2^-16 ns. Times wrap after
2^64 units (2^48 ns, about 78 hours). Every comparison of two times is modular:
``a`` is earlier than ``b`` when ``a - b``, taken modulo 2^64, is negative as a
signed 64-bit number. Live times must lie within 2^63 units (about 39 hours) of
each other.

The rate correction is a signed 32-bit value in units of 2^-40. The local
step is unsigned with 24 integer bits and 32 fraction bits, in units of 2^-16
ns per ``clk_core`` cycle. One cycle of the nominal 937.5 MHz clock is 16/15 ns,
which is 69905 + 1/15 units, so the reset value of the step is
``LOCAL_STEP_INT`` = 69905 and ``LOCAL_STEP_FRAC`` = 0x1111_1111.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Rules
   * - ``clk_core``
     - core clock, 937.5 MHz (1.06667 ns)
     - every capture, sync, merged-record and partition port is timed to it
   * - ``hclk``
     - AHB-Lite clock, 400 MHz (2.5 ns)
     - asynchronous to ``clk_core``
   * - ``rst_core_n``
     - core reset, active low
     - asserted asynchronously, released synchronously inside each level
   * - ``hresetn``
     - AHB-Lite reset, active low
     - synchronous to ``hclk``, used directly as a synchronous reset

In the ``func`` mode ``scan_en`` is 0, and each clock may run at any frequency
up to its rated one, in any ratio to the other. In the ``shift`` mode
``scan_en`` is 1 and both clocks run at 100 MHz.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Reason
   * - ``rst_core_n``
     - 24 ``clk_core`` cycles and 10 ``hclk`` cycles, whichever is longer
     - two synchronizer stages and three reset pipeline stages in each level,
       and the register file's synchronizer on ``hclk``
   * - ``hresetn``
     - 4 ``hclk`` cycles and 2 ``clk_core`` cycles, whichever is longer
     - the core domain samples it through a two-flop synchronizer

A shorter assertion has no defined outcome. Both resets may be asserted at any
time, alone or together, in any cycle of a transfer between the clocks.

What a reset does
~~~~~~~~~~~~~~~~~

A reset of ``rst_core_n`` alone clears every core-domain register: the
records in flight, the servo state, the bounds, the counters and the output
stage. ``cap_ready`` goes low within 6 ``clk_core`` cycles of the assertion.
A record transferred in those cycles is discarded with the rest of the core
state. ``cap_ready`` and ``out_valid`` then stay low until the core's internal
reset has ended and the configuration has arrived again. Sync samples are ignored over the same
time. The register file keeps its programmed values. It sees the core reset
through a synchronizer, and after the core reset ends it sends the whole
configuration again without any AHB-Lite access. Counters read 0 after the next
snapshot. ``STATUS.CORE_READY`` is 0 while the core waits for its configuration.

A reset of ``hresetn`` alone returns every register to its reset value and
clears the snapshot copies. The core domain sees that reset through a
synchronizer. It then drops the configuration that it holds: every port
becomes absent and not ready, records in the skew FIFOs and in the merge
still drain to ``out_*``, and sync samples are ignored. ``cap_ready`` is low
within 7 ``clk_core`` cycles of the first ``hclk`` edge that samples
``hresetn`` low. The core's counters keep their values and go on counting.
After ``hresetn`` ends, the register file sends the reset values of the
configuration, and the ports resume with them. A record accepted before the
configuration was dropped is either emitted or counted as dropped, never lost
without a count.

An AHB-Lite transfer whose address phase is in the first ``hclk`` cycle after
``hresetn`` is released is taken normally.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``cap_valid``
     - in
     - 16
     - ``clk_core``
     - bit k: port k presents a record
   * - ``cap_ready``
     - out
     - 16
     - ``clk_core``
     - bit k: port k can take a record
   * - ``cap_timestamp``
     - in
     - 1024
     - ``clk_core``
     - bits [64k+63:64k]: port k's local timestamp
   * - ``cap_descriptor``
     - in
     - 768
     - ``clk_core``
     - bits [48k+47:48k]: port k's descriptor, carried unchanged
   * - ``sync_valid``
     - in
     - 1
     - ``clk_core``
     - a sync sample is present
   * - ``sync_port``
     - in
     - 4
     - ``clk_core``
     - the port that the sample belongs to
   * - ``sync_local_time``
     - in
     - 64
     - ``clk_core``
     - the port's local time ``L`` at the sampling instant
   * - ``sync_master_time``
     - in
     - 64
     - ``clk_core``
     - master time ``M`` at the same instant
   * - ``out_valid``
     - out
     - 1
     - ``clk_core``
     - a merged record is present (no ready: it is taken every cycle)
   * - ``out_port``
     - out
     - 4
     - ``clk_core``
     - the capture port that the record came from
   * - ``out_timestamp``
     - out
     - 64
     - ``clk_core``
     - the record's common time
   * - ``out_descriptor``
     - out
     - 48
     - ``clk_core``
     - the record's descriptor
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - 
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 22
     - 
     - scan chains (see below)

Capture ports
~~~~~~~~~~~~~

A record is transferred on port k in a cycle in which ``cap_valid[k]`` and
``cap_ready[k]`` are both 1. ``cap_ready`` is registered and does not depend on
``cap_valid`` in the same cycle. ``cap_valid`` may be held high with a record
waiting, and the record may change while ``cap_ready`` is low. Each port can
transfer a record in every cycle for short bursts, and from idle a port takes
two records in consecutive cycles. Its sustained rate is limited by the
normalizer's shared slots (two in every six cycles for the four ports of one
normalizer, less the servo's share), which is above four ports at line rate
(148.8 M records/s for each normalizer). One port alone can take both shared
slots.

Every transferred record is counted once: as accepted (it will be emitted,
unless the output stage drops it), as late, or as absent.

Sync samples
~~~~~~~~~~~~

A sample is taken in every cycle in which ``sync_valid`` is 1. It carries the
port number, the port's local time ``L`` and master time ``M`` of the same
instant. Samples are never back-pressured. Each normalizer keeps one pending
sample for each of its ports. A new sample for a port whose previous sample is
still pending replaces it, and the replaced one is counted in
``SYNC_DROPPED``. Pending samples are served in turn (port 0 to 3 of each
normalizer, round robin). Each sample is counted in ``SYNC_TAKEN`` as the
servo takes it, so a sample that the servo holds when the configuration is
dropped is counted. Samples that arrive while the core has no configuration
are ignored and not counted. A sample for a disabled port is served and
counted. It sets the offset and anchor as a lock does, but the port stays
unlocked until the servo serves a sample of it while it is enabled.

Merged records
~~~~~~~~~~~~~~

``out_valid`` is 1 for one cycle with each merged record. Records leave in
order of common time and, for equal times, of port number. The only exception
is a record of a port that has just joined or stopped being behind, whose time
equals that of the last record out. It leaves after that record whatever its
port (see "Bounds and the late check"). Between any two records that leave,
the later one is never earlier than the one before, unless ``IDLE_LIMIT`` has
expired between them or is 0 (see "Output stage"). The outputs hold their
last values while ``out_valid`` is 0.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave never signals an error: ``hresp`` is always 0 (OKAY). A transfer is
taken in an address phase with ``hsel``, ``hready`` and ``htrans[1]`` all 1
(NONSEQ or SEQ). A write has no wait state, and its data is taken in the
following cycle. A read has exactly one: ``hreadyout`` is 0 in the first cycle
of its data phase and 1 in the second, in which ``hrdata`` carries the word.
``hreadyout`` is 1 in every other cycle and while ``hresetn`` is asserted.
``hrdata`` is 0 after a bus reset and otherwise changes only at the edge that
ends a read's wait state, so it holds the last word read over writes and idle
cycles. Only word accesses (``hsize`` =
2, ``haddr[1:0]`` = 0) act: a write of another size is ignored, and a read of
another size returns the whole word. ``hburst`` and ``hprot`` are not used. A
read of an address that is not in the map returns 0, and a write to it is
ignored. A read whose address phase is in the data phase of a write to the
same address (back-to-back write then read) returns the new value. A write
whose address phase is held through a read's wait state acts after that read,
so the read returns the old value.

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chain
   * - [4n+3:4n], n = 0 to 3
     - the four chains of normalizer n (``clk_core``)
   * - [19:16]
     - the four chains of the merge (``clk_core``)
   * - [20]
     - the top's own ``clk_core`` registers
   * - [21]
     - the top's ``hclk`` registers

Each chain lies in one clock domain. Scan flops are ASAP7 ``SDFH`` cells,
whose only output is inverted, so a chain may invert the data that it shifts.
The synchronizer flops and the reset synchronizers are not on a chain.

Registers
---------

Every register is 32 bits wide, at a word address. Bits not listed read 0 and
are ignored on write. RW registers read back the last value written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x4147_0100
     - block identifier and version
   * - 0x004
     - ``CONTROL``
     - W
     - 0
     - bit 0 ``SNAPSHOT``: writing 1 starts a snapshot of counters and
       status. Reads 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 
     - bit 0 ``CFG_BUSY``: a configuration transfer is in flight. Bit 1
       ``CFG_PENDING``: a change waits to be sent, behind the transfer in
       flight or, with none in flight, until the core is out of reset.
       Bit 2 ``SNAPSHOT_BUSY``. Bit 3 ``CORE_READY``: the core holds a
       configuration and is out of reset, and no transfer is in flight or
       pending. A ``STATUS`` read whose address phase is in or after a
       configuration write's data phase shows ``CFG_BUSY`` or
       ``CFG_PENDING`` until that write is in use.
   * - 0x010
     - ``KP``
     - RW
     - 0x4000_0000
     - proportional gain, signed, in units of 2^-32
   * - 0x014
     - ``KI``
     - RW
     - 0x0000_0100
     - integral gain, signed: the rate changes by ``(e * KI) >>> 32``
   * - 0x018
     - ``LOCAL_STEP_FRAC``
     - RW
     - 0x1111_1111
     - fraction of the local step (32 bits)
   * - 0x01C
     - ``LOCAL_STEP_INT``
     - RW
     - 69905
     - integer part of the local step, bits [23:0]
   * - 0x020
     - ``TRIM_SHIFT``
     - RW
     - 20
     - bits [4:0]: the step trim takes ``d >>> TRIM_SHIFT`` of each
       sample interval's error ``d`` (see below)
   * - 0x024
     - ``STEP_LIMIT``
     - RW
     - 0x0010_0000
     - largest backward servo step, unsigned, in time units (see below)
   * - 0x028
     - ``RELOCK_LIMIT``
     - RW
     - 0x0400_0000
     - unsigned: an error ``e`` with ``|e|`` above this value relocks the
       port
   * - 0x02C
     - ``PORT_ENABLE``
     - RW
     - 0
     - bit k enables port k
   * - 0x030
     - ``STATUS_PORT``
     - RW
     - 0
     - bits [3:0]: the port whose servo state the snapshot takes
   * - 0x034
     - ``IDLE_LIMIT``
     - RW
     - 0x4000_0000
     - ``clk_core`` cycles without a record from the merge after which the
       output stage's order check restarts (2^30 cycles, 1.15 s, at reset)
   * - 0x040 + 4k
     - ``ALLOWANCE[k]``, k = 0 to 15
     - RW
     - 0x0100_0000
     - port k's latency allowance, in time units (256 ns at reset).
       ``ALLOWANCE[k]`` plus the arrival skew between ports must stay below
       3.44 us (128 records at line rate).
   * - 0x100 + 4k
     - ``ACCEPTED[k]``
     - RO
     - 0
     - records of port k that passed the late check
   * - 0x140 + 4k
     - ``LATE[k]``
     - RO
     - 0
     - records of port k dropped by the late check
   * - 0x180 + 4k
     - ``ABSENT[k]``
     - RO
     - 0
     - records of port k dropped because the port was absent
   * - 0x1C0
     - ``MERGED``
     - RO
     - 0
     - records emitted on ``out_*``
   * - 0x1C4
     - ``OUTPUT_DROPPED``
     - RO
     - 0
     - records dropped by the output stage: by its order check, and every
       discarded record
   * - 0x1C8
     - ``SYNC_TAKEN``
     - RO
     - 0
     - sync samples served by the servos
   * - 0x1CC
     - ``SYNC_DROPPED``
     - RO
     - 0
     - sync samples replaced while pending
   * - 0x1D0
     - ``STATUS_RATE``
     - RO
     - 0
     - rate correction of the selected port (signed, 2^-40)
   * - 0x1D4, 0x1D8
     - ``STATUS_OFFSET_LO``, ``_HI``
     - RO
     - 0
     - offset of the selected port, low and high words
   * - 0x1DC, 0x1E0
     - ``STATUS_ANCHOR_LO``, ``_HI``
     - RO
     - 0
     - anchor of the selected port, low and high words
   * - 0x1E4
     - ``STATUS_LOCKED``
     - RO
     - 0
     - bit 0: the selected port is locked

All counters are 32 bits and wrap. Counters and the status registers (0x100 to
0x1E4) read the values of the last completed snapshot, which are all taken in
the same ``clk_core`` cycle.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The registers from 0x010 to 0x07C form the configuration. Any word write from
0x010 to 0x07C, the unused words included, or the end of either reset, marks
the configuration as changed. When it
is changed and no transfer is in flight, the register file copies the whole
configuration into a send buffer and starts a transfer by a four-phase
request and acknowledge handshake. The core domain takes the whole buffer in
one cycle, sends it to the normalizers as 27 words, and applies it to all
sixteen ports in the same cycle, 31 ``clk_core`` cycles after taking it. The
acknowledge waits until the last word has been sent, so ``CFG_BUSY`` clears
only once the configuration is in use. A write
during a transfer takes effect in the register at once and is sent by the
next transfer (``CFG_PENDING``). Writes are never lost or reordered: after the
last write, the core ends with the last values. A transfer takes at most 12
``hclk`` cycles plus 37 ``clk_core`` cycles. Applying a configuration equal to
the one in use changes nothing that can be seen.

Snapshot
~~~~~~~~

Writing ``CONTROL.SNAPSHOT`` starts a snapshot: the core domain copies every
counter and the selected port's servo state in one cycle, at most one ``hclk``
cycle plus 5 ``clk_core`` cycles after the ``hclk`` edge that ends the write's
data phase, and the register file copies them into the readable registers.
``STATUS.SNAPSHOT_BUSY`` is 1 from the write until the copies are readable and
the handshake has ended, at most 6 ``hclk`` cycles plus 14 ``clk_core``
cycles after the ``hclk`` edge that ends the write's data phase. A snapshot
request while one is busy is ignored. A snapshot started while the core is in
reset, or before the core holds a configuration, returns the values of that
moment (zeros in reset). A snapshot cut by a core reset returns either the
values taken before the reset or zeros, never a mix. ``STATUS_PORT`` and
``IDLE_LIMIT`` take effect when the core takes the send buffer, 31
``clk_core`` cycles before the normalizers apply the rest of the same
transfer.

Conversion and servo
--------------------

Each port k has its own servo state: ``offset`` (64 bits), ``anchor`` (64),
``rate`` (signed 32), ``locked`` (1), the estimate ``E`` and step ``S`` of its
local time, and the trim accumulator ``P``.

Common time of a local time ``l`` is::

    C(l) = l + offset + (((l - anchor) * rate) >>> 40)

where ``l - anchor`` is a signed 64-bit difference, the product is a signed
96-bit value, ``>>>`` is an arithmetic shift, and the sums are modulo 2^64.
A port leaves reset with ``offset``, ``anchor`` and ``rate`` at 0 and unlocked.

A sync sample for port k with local time ``L`` and master time ``M`` is served
as follows:

1. ``e = M - C(L)`` (signed 64 bits).
2. If the port is not locked, or ``|e|`` is above ``RELOCK_LIMIT``: set
   ``offset = M - L``, ``anchor = L``, leave ``rate``, and mark the port
   locked. The port joins again (see bounds below).
3. Otherwise: ``p = (e * KP) >>> 32`` and ``i = (e * KI) >>> 32``. If ``p`` is
   below ``-min(STEP_LIMIT, 2^20)``, it is raised to that value: a backward
   step never exceeds 16 ns, which is below the shortest record spacing of a
   25GbE port (26.88 ns), so an in-order record never falls behind its own
   port's bound. Then ``offset = C(L) + p - L``, ``anchor = L`` and
   ``rate = sat32(rate + i)``, where ``sat32`` saturates at -2^31 and
   2^31 - 1.

The servo uses the parameters that were in force when its multiply-adds ran.
A record converted before an update uses the old parameters, one converted
after it the new ones. Between a sample's arrival and the update of its port,
at most 40 cycles pass while no other sample is pending.

Local-time estimate
~~~~~~~~~~~~~~~~~~~

Each port keeps ``E`` and ``P`` with 32 fraction bits, and the step ``S``.
While the port is not locked, ``S`` follows ``LOCAL_STEP``. In every cycle
``E`` and ``P`` advance by ``S``. An accepted record whose local timestamp
``t`` is later than ``E`` raises ``E`` to ``t``. A sample sets ``E = L`` as it
reaches the normalizer, at the third ``clk_core`` edge after the edge that
samples ``sync_valid``, not when the servo serves it, so a sample that waits
behind another port's does not hold the bound back.

The trim also starts as the sample arrives. At the same edge the sample
takes ``d = L - P`` (integer part, signed) and restarts ``P`` from ``L``, so
``P`` is ``L + S`` after that edge. When the
servo serves the sample of a locked port, it sets
``S = S + (d << 32) >>> TRIM_SHIFT`` (in fraction units). A sample that
replaces a pending one adds its ``d`` to the replaced one's, so no interval is
lost. A sample that locks or relocks a port leaves ``S`` alone. Records never
change ``P``, so busy ports do not bias their step.

Bounds and the late check
~~~~~~~~~~~~~~~~~~~~~~~~~

Each port advertises a bound ``A``: no record of the port that is emitted
later will be earlier than ``A``. While a port takes part, ``A`` never falls.
In each port's bound slot (once in every six cycles) the normalizer computes
``C(E) - ALLOWANCE[k]`` and raises ``A`` to it. When a port joins, ``A`` is
loaded with that value instead.

A record whose common time is earlier than ``A`` is late: it is dropped and
counted in ``LATE[k]``. Any other record is accepted, counted in
``ACCEPTED[k]``, and raises ``A`` to its own common time, so each port's stream
is non-decreasing.

A port takes part when it is enabled, locked and the core holds a
configuration. A port that does not take part is absent: its records are
dropped and counted in ``ABSENT[k]``, and the merge does not wait for it.
A port joins when it starts to take part. Every sample that relocks a locked
port makes it leave and join again in the same cycle. Disabling a port clears
its lock. After a join the port stays absent at its leaf until its first
bound has been computed in its bound slot. A record that reaches the late
check in that time is accepted without the check and sets ``A``.

When a port joins, every record of the port that was converted before the
join and has not yet left the merge is discarded. A discarded record was
counted in ``ACCEPTED[k]``. It leaves the merge ahead of every other record,
and the output stage drops it and counts it in ``OUTPUT_DROPPED``, so records
converted with the old offset never hold back the port's new ones.

A port is behind when its bound ``A`` lies more than ``ALLOWANCE[k]`` plus
``RELOCK_LIMIT`` below the reference time, that is when its common time lies
more than ``RELOCK_LIMIT`` below it. The reference time is the later of two
times, or the one that exists:

* the time of the last record out, while the output stage holds it for its
  order check (not after a reset until the first record is out, not once
  ``IDLE_LIMIT`` has expired, and never with ``IDLE_LIMIT`` = 0)
* the merge's passed time: the highest key, bound or record, that has won at
  the merge's root since every port was last absent at its leaf. Discarded
  records do not count. Once every port is absent at its leaf and no record
  waits at the last level of nodes, the passed time is dropped. After a join
  of a port with a full FIFO, that takes until its discarded records have
  left, up to about 150 cycles.

The passed time rises with the present ports' bounds while no record flows,
so it is the later one after an idle time, and an idle time does not leave
the reference behind the ports. With neither time, no port is behind.

A port is behind only when it is on another time scale than the merge, which
happens only after a join, for example after a relock that moved its common
time back. A port that is behind is absent at its leaf, so the merge does not
wait for it. Its records earlier than the reference time are late: they are
dropped and counted in ``LATE[k]``. A record at or after the reference time is
accepted and raises ``A``. The port is present at its leaf while that record
is on its way there, and no longer behind from its next bound slot. The
normalizer compares ``A`` in each of the port's bound slots with the
reference time as it stood at most 7 ``clk_core`` cycles earlier.

A port that joins, or stops being behind, may find records of other ports
that entered the merge while it was absent. Its record leaves out of (time,
port) order only if it orders below such a record, which another port sent
into the merge before the port's first bound reached its leaf. The output
stage then drops and counts it, unless its time equals that of the last record
out, in which case it leaves. Every other record leaves in order.

These rules have limits. A join discards records that were on the right
scale, such as the old-scale records of a port that relocks after a step of
master time back. After a step of master time forward, the ports that relock
first wait for the other ports' next samples, which their FIFOs cover for
3.44 us, and with samples further apart ``cap_ready`` falls until then. A
port relocked ahead by a wrong sample raises the passed time only while it is
the only port present, and its records then leave. Ports that join below it
are behind, and once it has relocked back every port is behind the last time
out, so their records are dropped as late until the order check's idle limit
expires (``IDLE_LIMIT`` cycles without a record from the merge) or their
common time reaches that time. A relocked port that is not behind, because
its step is below ``RELOCK_LIMIT``, holds the others for up to its step,
which the FIFOs cover only while ``RELOCK_LIMIT`` + ``ALLOWANCE[k]`` plus the
arrival skew stays below 3.44 us.

The bound reaches the merge at most 14 ``clk_core`` cycles after the local time
``E`` that it reflects. A record on ``leaf_*`` in cycle n is on ``out_*`` in
cycle n + 7 at the earliest: one cycle each for its merge leaf, the three
levels of nodes, the root register and the output stage's two registers. A
record held back by another port's bound is on ``out_*`` 7 cycles after the
bound that frees it is on ``leaf_*``, unless other records leave ahead of it.

Output stage
~~~~~~~~~~~~

The output stage keeps the common time of the last emitted record. A record
from the merge that is earlier than it is dropped and counted in
``OUTPUT_DROPPED``. Only a record discarded at a join, or a record of a port
that joined below what has already gone out, can cause this. A discarded
record is dropped whatever its time, leaves the stored time as it was and
does not restart the idle count. When no record has come from the merge for ``IDLE_LIMIT`` cycles
(2^30 cycles, about 1.15 s, at reset), the stored time is marked invalid and the
next record is emitted without the check. Without this, a record that follows
an idle period of more than 2^63 units (39 hours) would look early and be
dropped, together with every record after it. ``IDLE_LIMIT`` must stay far below
2^63 units and above the largest allowance. A value of 0 turns the order check
off, so every record that is not discarded is emitted, and a record of a port
that joins below what has gone out then leaves out of order.

Throughput
~~~~~~~~~~

With records waiting on every port, the merge emits one record in every
``clk_core`` cycle. A single port alone with a backlog also drains at one record
per cycle.

Partition ports
---------------

Every partition input and output is registered at the partition's edge.

normalizer
~~~~~~~~~~

Four copies, ``u_normalizer_0`` to ``u_normalizer_3``. Copy n serves ports 4n
to 4n+3 as its local ports 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - clock and raw asynchronous reset
   * - ``cap_valid``, ``cap_ready``
     - in, out
     - 4
     - capture handshake of the four ports
   * - ``cap_timestamp``, ``cap_descriptor``
     - in
     - 256, 192
     - capture records
   * - ``sync_valid``, ``sync_port``
     - in
     - 1, 2
     - a sample for this normalizer and its local port
   * - ``sync_local_time``, ``sync_master_time``
     - in
     - 64, 64
     - sample times
   * - ``cfg_write``, ``cfg_address``, ``cfg_data``
     - in
     - 1, 4, 32
     - one configuration word, staged until ``cfg_valid`` (word map below)
   * - ``cfg_valid``
     - in
     - 1
     - one-cycle strobe: apply every staged word at once
   * - ``cfg_clear``
     - in
     - 1
     - one-cycle strobe: drop the configuration held. It wins over
       ``cfg_valid`` in the same cycle.
   * - ``leaf_valid``, ``leaf_absent``
     - out
     - 4, 4
     - leaf transfer of each port (see the leaf protocol)
   * - ``leaf_key``, ``leaf_descriptor``
     - out
     - 256, 192
     - key and descriptor of each port
   * - ``leaf_credit``
     - in
     - 4
     - one-cycle pulse: the leaf freed one entry
   * - ``leaf_discard``
     - out
     - 4
     - one-cycle pulse: the leaf discards its records (see the leaf protocol)
   * - ``merged_time``, ``merged_time_valid``
     - in
     - 64, 1
     - reference time for the behind test, and whether there is one
   * - ``event_accepted``, ``event_late``, ``event_absent``
     - out
     - 4 each
     - one-cycle pulse for each record of a local port
   * - ``event_sync_taken``, ``event_sync_dropped``
     - out
     - 1 each
     - one-cycle pulse for each served or replaced sample
   * - ``status_port``
     - in
     - 2
     - local port whose servo state a capture takes
   * - ``status_capture``
     - in
     - 1
     - one-cycle strobe: hold that port's servo state
   * - ``status_word``, ``status_data``
     - in, out
     - 3, 32
     - one word of the held state (word map below)
   * - ``status_locked``
     - out
     - 1
     - the held lock bit
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

A word written with ``cfg_write`` is kept until it is written again, and
only ``cfg_valid`` applies the staged words, all in the same cycle. The
strobe must come at least one cycle after the last word. The top writes every
word before each ``cfg_valid``.

.. list-table::
   :header-rows: 1

   * - ``cfg_address``
     - Word
   * - 0, 1
     - ``KP``, ``KI``
   * - 2, 3
     - ``LOCAL_STEP_FRAC``, then ``LOCAL_STEP_INT[23:0]`` in bits [23:0]
   * - 4
     - trim shift in bits [4:0]
   * - 5, 6
     - ``STEP_LIMIT``, ``RELOCK_LIMIT``
   * - 7
     - enables of the local ports in bits [3:0]
   * - 8 to 11
     - allowance of local port 0 to 3
   * - 12 to 15
     - ignored

``status_capture`` reaches the input register one cycle after it is driven,
and the state of the port named by ``status_port`` is held at the end of the
next cycle. ``status_data`` is a register that shows the held word named by
``status_word`` two cycles after that word is driven.

.. list-table::
   :header-rows: 1

   * - ``status_word``
     - ``status_data``
   * - 0
     - rate
   * - 1, 2
     - offset bits [31:0], [63:32]
   * - 3, 4
     - anchor bits [31:0], [63:32]
   * - 5 to 7
     - 0

merge
~~~~~

One copy, ``u_merge``. Leaf k serves port k. After ``rst_core_n`` rises, the
merge takes leaf transfers from the sixth ``clk_core`` edge on, or from the
seventh when the rise comes too close before the first edge to be sampled by
it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - clock and raw asynchronous reset
   * - ``leaf_valid``, ``leaf_absent``
     - in
     - 16, 16
     - leaf transfers
   * - ``leaf_key``, ``leaf_descriptor``
     - in
     - 1024, 768
     - bits [64k+63:64k] and [48k+47:48k] for port k
   * - ``leaf_credit``
     - out
     - 16
     - one-cycle pulse when leaf k frees an entry
   * - ``leaf_discard``
     - in
     - 16
     - one-cycle pulse: leaf k discards its records
   * - ``merged_valid``, ``merged_discarded``
     - out
     - 1, 1
     - a merged record, and whether it was discarded
   * - ``merged_port``, ``merged_timestamp``, ``merged_descriptor``
     - out
     - 4, 64, 48
     - the record
   * - ``passed_time``, ``passed_time_valid``
     - out
     - 64, 1
     - highest key that has won at the root since every leaf was last absent
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

Leaf protocol
~~~~~~~~~~~~~

In every cycle each port's leaf outputs carry one of three transfers:

.. list-table::
   :header-rows: 1

   * - ``leaf_valid``
     - ``leaf_absent``
     - Transfer
   * - 1
     - 0
     - a record with common time ``leaf_key``. It spends one credit. Its key
       is also the port's new bound.
   * - 0
     - 0
     - a bound: ``leaf_key`` is the port's bound. It never falls while the
       port takes part.
   * - 0
     - 1
     - the port is absent
   * - 1
     - 1
     - never sent

The normalizer starts with ``LEAF_DEPTH`` = 4 credits and regains one for each
``leaf_credit`` pulse. It sends a record only with a credit. While a record of
the port is between its late check and its leaf, the normalizer does not send
a newer bound: ``leaf_key`` then holds the last key sent.

``leaf_discard`` may come with any of the transfers. The merge then marks as
discarded every record of the port that it holds, in the leaf and in the
nodes above it, and the record of the same transfer. The
normalizer pulses it once when a port joins, and again with each record that
it sends which was converted before the join. When a port joins,
its first bound may be below the bound that it had before.

The merge leaf holds up to ``LEAF_DEPTH`` records. Its key is its oldest
record if it holds one. Otherwise the leaf takes the key of every transfer
that it receives, so its key is the last bound that its port sent, or absent
while the port sends ``leaf_absent``. Records
held by a leaf whose port became absent still leave in order. Each merge node
compares its two children's keys. A discarded record wins every compare, an
absent key loses every compare, and the left child (lower port) wins a tie. A
record that is not discarded moves up only when its time is no later than
every bound on the other side. Discarded records leave the merge with
``merged_discarded``, and the top's output stage drops them.
