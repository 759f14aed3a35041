Run 06: testbench and mutants
=============================

The landing checks ran on a clean clone of commit baa8eef with ``make ci``
(``ci: 5 passed, 0 failed`` in about 18 minutes). Their function part is
``signoff run signoff/xbar_top.toml --only lock,design,bench,mutants``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        16 of 16 items passed, 97 s
    PASS  mutants      2 of 2 items passed, 482 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``bench_port_rate_pct``
     - 99.9
   * - ``bench_idle_latency_cycles``
     - 20 (every run)
   * - Simulation time of the 12 runs
     - 4.3 s
   * - Mutants, all modules
     - 30 of 30
   * - Mutants, control logic
     - 20 of 20

The first mutant run, on the RTL of commit 4ece080 with eleven bench runs,
caught 27 of 30 and 19 of 20. Its four survivors each got a test:

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changed
     - Test added
   * - 9, egress arbiter
     - alternation flag held in reset, so the port always preferred multicast
     - both queues of each port loaded behind a stalled port, alternation checked
   * - 24, clock mux
     - ``scan_clk`` input stuck at 1
     - ``+test=scan``: the core runs from ``scan_clk`` at 10 ns with ``clk`` stopped
   * - 28, pointer bank
     - push straight into an empty queue's head row lost
     - idle latency must be exactly 20 cycles on every copy, also for a cell sent
       right after the previous one left
   * - 103, root
     - multicast copies released before their count was written
     - none at the ports, see below

Survivor 103 is not observable at the ports. The count engine takes a cell's
initialisation when its descriptor enters the root and starts no decrement
while an initialisation waits, so every release still finds its count
written. Applied by hand, the mutant fired the queue's assertion that no
multicast pointer is queued before its count is written, while every run
passed and ``FREE_COUNT`` returned to 1,024. It changes only when multicast
copies leave while the count engine is busy, which the specification leaves
free. The redrawn set after the queueing partition's rewrite no longer
contains it.

Each checker of the bench was also seen to fail on a deliberately broken
behavioural stand-in of the switch (21 planted faults, among them a dropped
beat, two reordered cells, 25 cycles of latency, data changed under a stall
and ``ing_ready`` high in reset).
