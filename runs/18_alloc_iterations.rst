Allocator iterations and uniform traffic
========================================

The specification accepts ``ALLOC_ITERS`` from 1 to 3, and the design ships
with 1. Until now the bench ran two and three iterations only with the
default edited in a private copy. The bench now takes the setting from a
build define (``XBAR_ALLOC_ITERS``), so every run can be repeated at 2 and 3
without touching the RTL, and a new run, ``uniform``, measures throughput at
full load with uniform destinations. The testbench README gives the targets.

Every run below used the RTL of commit 71fad3c, exported with ``git archive``
into ``build/alloc/head/repo``, with this change's bench and make fragments
copied in. Verilator 5.046, three build jobs::

   make ci-alloc-iters BUILD=/var/cache/lagan-xbar/build/alloc/head/build SIM_JOBS=3
   make signoff-alloc-iters BUILD=/var/cache/lagan-xbar/build/alloc/head/build SIM_JOBS=3
   make sim BUILD=/var/cache/lagan-xbar/build/alloc/head/build \
     SIM_DIR=/var/cache/lagan-xbar/build/alloc/head/build/checks/sim SIM_JOBS=3

The last lines of ``signoff-alloc-iters``:

.. code-block:: text

   sim: iters3-uniform PASS in 5619 ms
   sim-alloc-iters: ALLOC_ITERS 1, uniform traffic 10.954350 beats per cycle
   sim-alloc-iters: ALLOC_ITERS 2, uniform traffic 10.551900 beats per cycle
   sim-alloc-iters: ALLOC_ITERS 3, uniform traffic 10.717500 beats per cycle


Results
-------

All 13 runs of ``make sim`` pass at every setting, so no failure at 2 or 3
iterations was found. Head latency grows by one cycle per iteration, as the
interface specification states, which shows that the define reaches the
design.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 22 24 16

   * - ``ALLOC_ITERS``
     - Runs passed
     - Head latency (cycles)
     - Workload (beats per cycle)
     - Uniform, seed 1 (beats per cycle)
     - Share of line rate
   * - 1
     - 13 of 13
     - 10
     - 16.0
     - 10.954
     - 68.5%
   * - 2
     - 13 of 13
     - 11
     - 16.0
     - 10.552
     - 66.0%
   * - 3
     - 13 of 13
     - 12
     - 16.0
     - 10.718
     - 67.0%

One seed leaves the order of the three settings to chance, because the
figure's standard deviation over seeds is up to 2%. The uniform run was therefore
repeated with seeds 1 to 8 at each setting, three runs at a time (48 s in
all), with each build's binary called directly::

   for seed in 1 2 3 4 5 6 7 8; do
     build/alloc/head/build/checks/sim/obj/lagan_xbar_tb +test=uniform +seed=$seed +period_ns=8
   done

and the same for ``iters2/obj`` and ``iters3/obj``. All 24 runs end
``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 22 20

   * - ``ALLOC_ITERS``
     - Mean (beats per cycle)
     - Standard deviation
     - Range
     - Share of line rate
   * - 1
     - 10.916
     - 0.228
     - 10.550 to 11.268
     - 68.2%
   * - 2
     - 10.780
     - 0.170
     - 10.552 to 11.009
     - 67.4%
   * - 3
     - 10.570
     - 0.116
     - 10.395 to 10.751
     - 66.1%

The specification states that one iteration keeps the sustained permutation
at 16 beats per cycle and that only uniform traffic loses throughput. It
gives no figure for uniform traffic, so there is no limit to compare. The
runs support the first half, since the workload run gives 16.0 at every
setting. They do not support reading the second half as a loss caused by the
single iteration. Uniform traffic reaches about two thirds of line rate at
every setting, and more iterations lower the mean slightly (3.2% from one to
three iterations, about four standard errors). The specification was not
edited.

The runs do not separate the causes of the loss. Two follow from the
specification and are a likely explanation, not a measured one. Under
uniform destinations an input's next packet goes to the same output only one
time in 16, so chaining seldom hides the idle cycles of a new allocation,
and each further iteration adds a cycle to every allocation, as it does to
head latency. A buffer also holds at most three maximum-size packets, so an
output can stay idle while every input holding a packet for it is busy with
another output.


Run times and CI
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Command
     - Time
     - Contents
   * - ``make ci-alloc-iters``, clean
     - 56 s
     - One build, ``workload`` and ``random`` at 3 iterations
   * - ``make signoff-alloc-iters``, clean
     - 199 s
     - Three builds and 27 runs
   * - one ``uniform`` run
     - about 5 s
     - 24,850 cycles

The last whole ``make ci`` run whose log was read (commit 36b0cca, from a
clean build, ``SIGNOFF_JOBS=12``) took 18 min 14 s. The 56 s above bring it
to about 19 min 10 s, under the 20 minutes of CI but with less than a minute
to spare, so CI takes only the three-iteration build. ``make ci`` was not run
again as a whole.


Checks seen to fail
-------------------

Each new check was seen to fail once on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Result
   * - The default build's binary put in place of the two-iteration build
       (``make sim-iters2-random`` with ``SIM_DIR`` on a scratch folder)
     - ``sim: iters2-random lacks the line 'allocator iterations 2 (build
       define)'``, then ``FAIL``
   * - A scratch copy of the bench that lets input 5 pause up to one cycle
       between packets (``rx_gap_max[5] = 1``)
     - ``ERROR @22054 uniform: rx5 offered no beat in 113 cycles of the
       window``, then ``BENCH FAIL``


Left out
--------

- Sign-off's design and bench checks passed at both levels on the changed
  bench (``signoff run ... --only design,bench``, 33 s and 37 s). Coverage
  and mutants were not run again. The bench's 12 sign-off runs are unchanged
  and build without the define.
- No ``[[extra_bench]]`` entry was added. Sign-off's bench must not override
  parameters, and an extra bench counts for coverage and mutants, which
  sign-off draws from the design at its default of one iteration.
- The uniform run sets no throughput limit, and its figure is not judged by
  sign-off.
