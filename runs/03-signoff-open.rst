Sign-off with only the locked limits' gap open
===============================================

The fixes of the first run (commit e12304a) and the scan input buffers that
keep their port's net (commit 2d77d02) were taken through ``make final`` and
the whole sign-off run in both modes (``signoff run signoff/jtx.toml -j 8
--record``, 32 minutes). The verdict was SIGNOFF OPEN: 28 checks passed, and
the one open check, ``sdc``, fails only on port entries that the locked limits
do not give (scan ports in ``func``, functional ports in ``shift``), which
stand in ``signoff/pending``. The report's summary is kept in
``runs/excerpts/signoff-full3.txt`` and the recorded figures in
``runs/signoff.csv``.

A second run in between, on commit e12304a, was stopped after its structure
check failed: the scan input buffer had been given a new net for the port, so
the netlist held ``assign scan_input_1 = scan_in[1];`` and sign-off read every
``scan_in`` as unread and the buffers' inputs as undriven. The buffer now
takes the port's own net and drives a new net to the chain's head.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (3a81172)
     - this run (2d77d02)
   * - verdict
     - FAIL (6 checks)
     - OPEN (``sdc`` only)
   * - setup slack, SS, ``func``
     - 28.6 ps
     - 23.1 ps
   * - hold slack, FF
     - 10.7 ps
     - 7.6 ps
   * - clock pin slew, TT
     - 157.5 ps (77 pins over 60)
     - 37.9 ps
   * - clock skew, port skew
     - 105 ps, 29.9 ps
     - 26 ps, 11.4 ps
   * - DRC markers beyond stock blocks
     - 36 (M6.W.2)
     - 0
   * - static drop
     - 8.8 mV (1.25%)
     - 8.9 mV (1.27%)
   * - power (workload)
     - 48.0 mW
     - 48.0 mW
   * - cell area, utilization
     - 10,415 um2, 56.8%
     - 10,405 um2, 56.8%

The SRAM clock buffers took the clock skew from 105 ps to 26 ps as well as the
slew, since the SRAM pins no longer slowed one leaf of each pair. Both resets
now pass the crossing check in ``func``, the scan chain of ``clk_apb`` is
timed against its own clock, and every port meets a buffer.

The project's own checks were then run on this layout (``make check-routed
check-fanout-placed scan-shift``); their results are in the README and in
``04-own-checks.rst``.
