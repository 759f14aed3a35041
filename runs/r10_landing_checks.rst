Run 10: testbench, coverage and mutants on the pinned slice ingress
==================================================================

The landing checks (``.ci/run``, which runs ``make ci``) ran on a clean clone
of commit d0dea3c, with the directed phases of the second review and the
slice's ingress pin registers in place. All five groups passed in about
13 minutes::

    ci: function passed
    ci: slice_flow passed
    ci: 5 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 10
   * - Bench runs passing
     - 12 of 12
     - 12 of 12
   * - Port rate (``workload``)
     - 99.9%
     - 99.9%
   * - Idle latency
     - 20 cycles
     - 20 cycles
   * - RTL simulation, all runs
     - 4.3 s
     - 5.1 s
   * - Line coverage
     - not run
     - 99.66% (871 of 874)
   * - Branch coverage
     - not run
     - 99.63% (270 of 271)
   * - Mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The lines not reached are the push branch of ``xbar_queue_fifo`` at line 52,
taken when only the second entry keeps copies after a cycle and a new entry
arrives in the same cycle. No run reached it, and it was not analysed whether
any input sequence can. It is listed in the coverage report and not excluded. Gate-level simulation, equivalence and the
layout checks were not part of this run.
