Mutants and the one-beat chaining fault
=======================================

The first mutation runs caught 18 of 30 mutants in the quad (60%) and 19 of 30
at the top (63%), with 13 of 20 control mutants at each level (65%), against
bars of 85% and 70%. The bench gained directed checks for the survivors: exact
page accounting at five and ten free pages, discards with exact drop counts,
descriptor reuse, the four-oldest request, cut-through from a narrower input,
pauses inside cut-through packets, the phase-locked chaining case in three port
sets, and bounds on the BIST length.

One new check, that chained packets leave back to back, failed on the RTL::

   ERROR @4048 buffer fill: packet 376 began on tx8 5 cycles after packet 375 of the same input ended

Cause. The reader's first choice is registered two cycles behind the
descriptor table. At the end of a one-beat packet it still named the packet in
flight, so the chain was refused and the input released its output. The
request builder now also registers the runner-up, and the reader chains to it
when the first choice is the packet in flight. limits passes, also with seeds 3
to 22 of limits, random and contention.

.. list-table::
   :header-rows: 1

   * - Level
     - First run
     - With the new checks, before the fix (one-beat pairs eased)
     - After the fix
   * - quad, all
     - 60%
     - 90%
     - 83% (25 of 30)
   * - quad, control
     - 65%
     - 80%
     - 75% (15 of 20)
   * - top, all
     - 63%
     - 83%
     - 87% (26 of 30), passes
   * - top, control
     - 65%
     - 85%
     - 80% (16 of 20), passes

The fix added new expressions to the draw and masked two mutants that were
caught before: ``~start`` stuck at 1 in the descriptor table's waiting term no
longer changes any port, because the reader skips a first choice that is in
flight. Of the other quad survivors, two are in descriptor entry 13, which a port
never uses (at most 12 packets are stored and the lowest free entry is taken),
three are in the age order of entries 4 and 11 and need a test that fills more
descriptors of one priority, and one is the BIST collar's compare enable, which
only ``make test-bist-fault`` exercises. They stay listed in ``signoff/pending``
and need better tests.
