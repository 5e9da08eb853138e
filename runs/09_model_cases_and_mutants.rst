Protocol model cases and the quad's mutants
===========================================

The bench has a twelfth run, ``model_cases``, which holds the eight directed
cases listed under Bench cases in Protocol and reference models. Each case
checks the bound, order or counters stated there, and each failed on one of
six broken copies of the RTL that were built for this purpose only. With the
new run the twelve runs take 10.0 s of simulation at the quad and 10.1 s at
the top (``rtl_simulation_s`` of the sign-off bench checks in
``build/h1/quad_bench_final`` and ``build/h1/top_bench``), against 40 s.

Two first versions of the cases were wrong. Case 5 counted the packets of
input 0 from the ``rx`` transfer of the waiting head and failed::

   ERROR @862 model case 5: tx1 began 9 packets of rx0 before the one of rx2

At one packet per cycle, seven of those nine were read out before the request
of input 2 was registered, so the count was the bench's error and not a pass
over. Counts now begin 7 edges after the waiting head's ``rx`` transfer, and
case 5 gives 2. Case 1 passed even on a copy of the reader that chains any
packet for the same output, because the packets for output 9 arrived just in
time and none waited behind the priority-2 packet. One packet of input 10 now
holds output 9 first, so that input 2 chains from stored packets, and the
broken copy fails with 10 packets.

Mutants
-------

The quad's first mutation run (``build/h1/quad_mutants_before``, commit
1046587) left ten survivors. Six are in descriptor entries 13 and 14, one is
the BIST collar's ``check_valid_q`` stuck at 0, two are ``~start[d]`` stuck at
1 in the waiting term (port 2 entry 1, port 3 entry 11) and one inverts the
condition that writes the age order of entries 4 and 8 at port 2.

With ``~start[d]`` stuck at 1 a descriptor stays eligible one cycle after it
starts. That shows only when it is a one-beat packet chained into another
one-beat packet, because the next chain decision then takes it for the first
choice and refuses the chain. The fill probe stores no more than two one-beat
packets in a row. The new age probe of the limits run stores twelve one-beat
packets of priority 3 for a busy output and two more behind them, so every
entry is followed by two one-beat packets, and both mutants now fail. A first
form with packets of one to three beats missed entry 11 at port 3, which no two
one-beat packets followed::

   ERROR @3978 buffer age: packet 535 began on tx11 5 cycles after packet 534 of the same input ended

The age-order mutant rewrites the bit in every cycle from the priority on
``rx``. It shows when entries 4 and 8 hold packets of one priority for one
output, which the fill probe never had. It now fails ``model_cases``, where
the round-robin case stores priority-1 packets at input 10 (port 2 of its
quad), and the age probe fails on a scratch copy with the same change.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Before
     - After
   * - quad, all
     - 25 of 30 (83%)
     - 27 of 30 (90%)
   * - quad, control
     - 15 of 20 (75%)
     - 16 of 20 (80%)
   * - top, all
     - 26 of 30 (87%)
     - 26 of 30 (87%)
   * - top, control
     - 16 of 20 (80%)
     - 16 of 20 (80%)

The top's figures before are those of the record Mutants and the one-beat
chaining fault. The figures after come from ``signoff run signoff/xbar_quad.toml --only mutants``
(``build/h1/quad_mutants_final``) and the same run of
``signoff/lagan_xbar.toml`` (``build/h1/top_mutants``). Both ran on the bench
of commit 048c623 and the RTL of commit 71ddaf4, which adds the egress write
enable. Both levels pass their bars, and the quad's row is removed from
``signoff/pending``.

What is left
------------

Six quad survivors are in descriptor entries 13 and 14 (for example
``dest_is_active[13]`` stuck at 0 and ``g_entry[13].complete_q`` stuck at 0).
Every stored packet holds a page, a head needs five free pages and the lowest
free entry is taken, so at most entries 0 to 11 are ever used and no test can
reach these. The proof did not decide them within its time.

The collar's ``check_valid_q`` stuck at 0 only hides a failing read, and the
kit's SRAM model never fails, so no sign-off run can see it. ``make
test-bist-fault`` planted faults in macros 2, 7, 9 and 14 only and missed it
too at port 1. It now plants a fault in every macro but 11, and a scratch
collar with ``check_valid_q`` stuck at 0 fails it. That test is not a sign-off
run.

Case 2 takes the time when input 1 has no packet on ``tx`` for the time when
it holds no output, which is longer, so its count is an upper bound of the
model's. The top's four survivors in each draw were not examined, and coverage
and gate-level simulation were not run again with the new run.
