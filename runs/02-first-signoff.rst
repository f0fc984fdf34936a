First whole sign-off run
========================

The block was taken from commit 3a81172 through synthesis, floorplan, scan,
placement, clock tree, routing and GDS by ``make final`` (about five minutes on
eight threads), and the whole sign-off run was made on it in both modes
(``signoff run signoff/jtx.toml -j 8``, 33 minutes). The verdict was SIGNOFF
FAIL. The report's summary is kept in ``runs/excerpts/signoff-full1.txt``.

Timing closed at every corner in both modes: setup slack 28.6 ps and hold
slack 10.7 ps at the worst corners, with extracted parasitics, 5% derates,
10% on the SRAM's typical-only view, and the locked uncertainties. The bench
passed on the RTL, on the synthesized netlist and on the final netlist from
three random starts and from all ones, and all 30 and 20 drawn mutants were
caught after the bench additions of commit 061a3c2 (the run itself saw three
survivors, listed in the excerpt). Static drop was 8.8 mV (1.25%) against the
block's share of 1.5%, fed at the 132 and 136 points that the integration
notes give.

.. list-table::
   :header-rows: 1

   * - check
     - line from the report
     - cause
     - fix
   * - structure
     - ``8 constant outputs ... apb_prdata[24]``; ``26 unread inputs ...
       apb_paddr[0]``
     - by design: no register is wider than 24 bits, and only some write bits
       are stored
     - listed under ``[[allow]]`` with their reasons
   * - crossings
     - ``u_apb.read_data[14] (clk_apb) to scan_out[0] (clk_core)``
     - chain 0 holds the ``clk_apb`` flops, but the SDC timed every scan port
       against ``clk_core``
     - ``scan_in[0]`` and ``scan_out[0]`` are constrained against
       ``clk_apb``
   * - crossings
     - ``rst_core_n reaches site[0].u_bank.u_channel_gate.u_icg.ENA ... and
       1255 more``
     - synthesis built the ``test_mode`` bypass of the reset synchronizers
       as an OA222 with a consensus term, through which the raw reset reaches
       the logic even with ``test_mode`` held at 0
     - the bypass is an instantiated AO22 cell kept through synthesis
   * - clocks
     - ``slew/func/TT: 157.46 ps (at most 60),
       site[1].u_bank.we1$_SDFF_PP0_/CLK; 77 of 7826 pins over``
     - each SRAM clock pin (25 fF) was joined to the nearest leaf net of the
       register tree, which slowed the edges of the flops on that leaf
     - each SRAM clock pin gets a buffer of its own, driven from the leaf
       buffer's input
   * - electrical
     - ``port_buffers: ... scan_in[0]``
     - the port buffering of placement passed one scan input over
     - the stitch gives every ``scan_in`` a buffer of its own
   * - drc
     - ``rule/M6.W.2: 36 of 'Max. vertical width of M6 : 640nm'``
     - the stacks from the M5 straps over the SRAMs to the 1.2 um M8 straps
       took 1.146 um landing pads on M6
     - the M8 straps over the SRAMs are 0.576 um wide
   * - sdc
     - ``input_delay/func: scan_in[10] ... no [[timing.port]] gives
       input_ns`` and the same for outputs, drivers and loads, and for the
       functional ports in ``shift``
     - the locked limits give scan ports budgets in ``shift`` only and the
       functional ports in ``func`` only
     - open in ``signoff/pending``; the limits are locked
   * - record
     - ``runs/signoff.csv has no row for jtx``
     - no run was recorded yet
     - the next run is recorded

.. list-table::
   :header-rows: 1

   * - figure
     - this run
   * - setup slack, worst corner
     - 28.6 ps
   * - hold slack, worst corner
     - 10.7 ps
   * - clock latency, skew (SS)
     - 295 ps, 105 ps
   * - port skew
     - 29.9 ps (limit 30)
   * - router violations
     - 0
   * - DRC markers beyond stock blocks
     - 36
   * - cell area, utilization
     - 10,415 um2, 56.8%
   * - power (workload)
     - 48.0 mW
   * - static drop
     - 8.8 mV (1.25%)

Not run here: the project's own checks of the routed design (SLVT share,
fanout, stage balance, layers) and the scan shift simulation, which came
later.
