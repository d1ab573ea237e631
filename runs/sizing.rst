Sizing by tap count
===================

The lane was synthesized at two, three and four taps with ``make synth-lane``
on the RTL of commit 212bb40, the package edited for two and three taps in
copies of the checkout. The counts come from each run's
``build/lpm_lane/synth/counts.txt``.

.. list-table::
   :header-rows: 1

   * - Taps
     - Cells
     - Flops
     - Full adders
     - Majority
     - Fractional-drive
     - SLVT
   * - 2
     - 12,481
     - 2,148
     - 1,441
     - 131
     - 1,285
     - 10.1%
   * - 3
     - 15,245
     - 2,466
     - 2,041
     - 119
     - 1,524
     - 10.4%
   * - 4
     - 18,389
     - 2,784
     - 2,613
     - 104
     - 1,876
     - 13.6%

Four taps is nearest the planned 24,000 cells, so ``STEP_TAPS`` is 4. The
bench's snapshot figure moved from 132,392 to 132,396 cycles with it, since
only the FIR latency grows. All twelve bench runs passed at four taps.
