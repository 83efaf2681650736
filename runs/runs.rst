Runs
====

One row per run that decided something. Slack is at the slow corner after
placement, with ideal clocks, scan flops, clock gates, 5% derates and the
specification's uncertainty. Hold before the clock tree is shown for
reference only. No run has reached global routing, so there is no overflow or
DRC figure yet.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS slow / fast (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - R01
     - tsr_bank, N = 256
     - placement
     - +0.112
     - 0
     - -0.603 / -0.245
     - not run
     - not run
     - 853,175 (synthesis, with SRAMs)
     - r01_fft_length.rst
   * - R02
     - tsr_bank, N = 128
     - placement
     - +1.557
     - 0
     - -0.532 / -0.215
     - not run
     - not run
     - 532,144 cells + 192,533 SRAMs
     - r02_trial_placement.rst
   * - R03
     - tsr_top, N = 128
     - placement
     - -0.040
     - -0.040
     - -0.545 / -0.220
     - not run
     - not run
     - 635,807 cells + 6,328,822 macros
     - r02_trial_placement.rst
