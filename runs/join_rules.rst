Join discard and behind ports
=============================

A relock of a locked port lowered its bound while the records converted with
the old offset stayed queued ahead of its new ones (*Design review*, R15).
Commits 0c492c9 and eecd296 change the RTL so that every relock is a leave
and a join, a join discards what the port still holds up to the merge, and a
port whose bound lies more than its allowance plus ``RELOCK_LIMIT`` below the
last record out is behind. The same commits register the snapshot's
normalizer select, and leave records that are dropped, or that will be
discarded, out of the leaf port's pending flag. This record gives the bench
runs that decided the change and the first layout runs of the new RTL.

Bench before and after
----------------------

Each new check was run on the RTL of commit 5c89c25 (before the change) and
on the changed RTL, with ``signoff run signoff/aggregator.toml --only bench``.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``relock``: step of master time back by 20 us, samples 450 to 900 cycles apart
     - worst wait at the pins 15,770 cycles
     - worst wait 0 cycles; 11,509 records late and 627 dropped at the output
   * - ``relock``: step back by 5 us, samples 20,000 to 45,000 cycles apart
     - worst wait 1,368 cycles
     - worst wait 0 cycles
   * - ``relock``: port 9 relocked 20 us ahead and back
     - 0 of 112 records taken after the correct relock leave
     - 194 of 194 leave, worst wait 0 cycles
   * - ``registers``: ``STATUS_PORT`` written during a snapshot
     - words of ports 2 and 15, which were never selected
     - all six words of the port selected before or after the write
   * - ``merge``: backlog of 141 records beside a disabled port that receives a record every cycle
     - 211 cycles, 70 of them without a record
     - 141 cycles
   * - four-state check with traffic on a disabled port
     - ``out_valid`` unknown from 652 ns
     - no unknown control output in 1,484 cycles

The backlog case with a port that was never enabled passes before the change
too, because two-state simulation gives the unreset bound register a known
value; only the four-state check shows that case. The four-state check had
not been called by ``make`` or CI before; it now runs in both.

The bench run ``relock`` takes 2.0 s, and all eleven runs together about
10 s on Verilator.

Review and models
-----------------

A review of the changed specification from the requirements alone found ten
cases (*Design review*, J1 to J10). Three changed the rules before any layout
run: a port is behind only on another time scale (J1), the discard reaches
the merge's nodes (J3), and a behind port's records below the last time out
are late at the late check (J7, J9). The Murphi model of the leaf protocol,
extended with joins in any state, then found two sequences on the first RTL,
in which a relocked port showed a key above its new records (*Merge models*),
and commit eecd296 mends both. ``make model`` passes both models (305,442
and 297,885 states, 94 s and 166 s on 2 threads).

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Area at synthesis, before (um2)
     - After (um2)
     - Registers at the clock tree, before
     - After
   * - normalizer (with its eight register files)
     - 9,553
     - 9,857
     - 8,399
     - 8,842
   * - merge
     - 5,572
     - 5,552
     - 10,608
     - 10,717

The routed normalizer of the rebuild on commit ebad3f4 filled 52.1% of its
core, 14.4% above its synthesized area. With the added 304 um2 and the same
growth it would have filled about 52.1% of the core of 678 rows that the
first resize gave, so commit 93a266d takes 690 rows (119.232 x 186.84 um) and
the die 512.352 x 248.13 um. On that outline the normalizer's global route
(commit d0f74de) read 11,214 um2, 50.9% of the core.

The merge's timing repair after the clock tree raised its SLVT share from
24.9% to 28.9% on commit 0c492c9 (27.9% on the rebuild of commit ebad3f4),
over the 28% limit, since the discard select sits on the node loop::

    repair: timing repaired again, worst slack 136.8 ps, SLVT share 24.9%
    cts: 43004 cells, SLVT 28.9%, setup 19.3 ps, hold 7.1 ps

Commit d0f74de trades placement down to 23%, and the clock tree's repair then
ended at 27.0%::

    cts: 42999 cells, SLVT 27.0%, setup 19.3 ps, hold 7.1 ps

Layout runs
-----------

The machine that held the earlier builds was replaced before this work, so
every level is built again from an empty ``build`` in a clone of its own.
The first start, on commit 0c492c9, was stopped at placement for the
normalizer's outline, and the second, on commit d0f74de, in the normalizer's
detailed route for commit eecd296, which changes the normalizer's RTL again.
A third start, on commit eecd296, was stopped in the normalizer's detailed
route for commit 9774442, which takes out the leaf ports' second key
register (256 flops); the merge, whose RTL those commits leave alone, went
on. The run on commit 9774442 is the one that counts.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Figures
   * - merge, sign-off (``SIGNOFF PASS merge``, 26 checks)
     - +36.3
     - +3.8
     - 42,999 cells, SLVT 27.0%, 47% utilization, IR drop 0.27%, clock slew
       54.6 ps at TT, 10.5 mW
   * - normalizer, global route (commit eecd296)
     - -31.2
     - -8.5
     - 11,386 um2, 51.6%
   * - normalizer, global route (commit 9774442)
     - -38.8
     - +3.4
     - 11,171 um2, 50.7%, SLVT 20.8%

The merge's setup margin fell from +54.3 ps on the rebuild of commit ebad3f4
to +36.3 ps, with the discard select beside the node loop's subtract. The
normalizer's detailed route, its route repair and views, the top and the ECO
revision were still to run at the end of this record.
