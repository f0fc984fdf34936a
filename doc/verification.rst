=============================
Merapi-JTX verification
=============================

Reference model
===============

``model/jtx_model.py`` is a cycle model of ``jtx`` at its ports. Its class
``Jtx`` takes the core-domain inputs of one ``clk_core`` cycle, returns the
outputs on the ports during that cycle and then applies the rising edge that
ends it. Register accesses are applied between cycles. The model is written
from the Merapi-JTX joint-transmission expander specification and the
Merapi-JTX interface document alone, and shares no code or tables with the
RTL. The phasor tables are computed from their formulas in IEEE double
arithmetic. ``SITES`` is a constructor argument (3 to 5, default 4).

The model covers the reset synchronizer of the core domain edge by edge, so an
output is exact in every cycle around a core reset. Only the power-up state is
unknown. The model reports it as unknown until the first edge at which the
logic is in reset, and reports the pass-through data as unknown until two
cycles of input have passed.

Where the documents leave a point open, the model takes the following reading.
A slot start's own subcarrier uses the bank, the loop values and the
has-swapped state after its own decision, so the first swap after reset
already gives non-zero samples for that subcarrier. A subcarrier accepted while
``CTRL.enable`` is 0 still counts as the subcarrier on the layer port for the
load rule on a bank still being read. Of two slot starts one cycle apart, the
second refuses, because the first decision clears the completeness bit with
the flags.

``model/gen_cases.py`` drives the model through the runs below and writes one
case file per run. Both use Python 3 and its standard library only. The seeds
are fixed, so the files are reproduced exactly. They are regenerated with

.. code-block:: text

   python3 model/gen_cases.py --out tests/cases

``--sites N`` builds the same runs for another value of ``SITES``, for checks
of the model only, since the testbench runs the default. ``--coverage`` prints
how often each rounding and saturation branch, octant, swap decision and drop
was reached. The model's own tests run with
``python3 -m unittest discover -s model``.

Case files
==========

A run reads ``tests/cases/NAME.txt`` (plusarg ``+test=NAME``), relative to the
project root. ``+cases=DIR`` reads ``DIR/NAME.txt`` instead, which the
comparison with revision 1 uses. The file is plain text with one command a line and fields
separated by single spaces. Numbers are hexadecimal without prefix, and leading
zeros are dropped. The first line names the command that wrote the file.

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``# text``
     - comment
   * - ``C`` and 27 fields
     - one ``clk_core`` cycle (below)
   * - ``W addr data err``
     - APB write of ``data`` to ``addr``, run on ``clk_apb`` to completion,
       with ``apb_pslverr`` equal to ``err``
   * - ``R addr data mask err``
     - APB read, with ``apb_prdata & mask`` equal to ``data`` and
       ``apb_pslverr`` equal to ``err``
   * - ``A n``
     - ``rst_apb_n`` low for ``n`` ``clk_apb`` cycles, released, then 6
       ``clk_apb`` cycles of waiting
   * - ``X name``
     - directed scenario run by the testbench (see Directed scenarios)
   * - ``E``
     - end of file, after which the testbench prints its figures and its
       verdict

Cycle lines
-----------

.. list-table::
   :header-rows: 1

   * - fields
     - contents
   * - 1
     - ``rst_core_n``
   * - 2 to 5
     - ``lyr_valid``, ``lyr_sym_start``, ``lyr_slot_start``, ``lyr_data``
   * - 6 to 11
     - ``wgt_valid``, ``wgt_site``, ``wgt_bank``, ``wgt_group``,
       ``wgt_port``, ``wgt_data``
   * - 12 to 15
     - ``plt_valid``, ``plt_site``, ``plt_phase_err``, ``plt_time_err``
   * - 16, 17
     - ``ul_in_valid``, ``ul_in_data``
   * - 18
     - ``emit``
   * - 19
     - ``care``
   * - 20 to 25
     - expected ``smp_valid``, ``smp_data``, ``smp_site``, ``smp_port``,
       ``smp_sym_start``, ``smp_slot_start``
   * - 26, 27
     - expected ``ul_out_valid``, ``ul_out_data``

At each falling edge of ``clk_core`` the testbench compares the outputs with
the expected fields of the current line and then drives its inputs, which the
next rising edge samples. The expected values are those on the ports during
the same cycle. Since every output is registered, they do not depend on the
inputs of the same line.

``care`` bit 0 enables the comparison of the six ``smp_*`` fields and bit 1
that of ``ul_out_valid`` and ``ul_out_data``. Fields that are not compared are
written as 0. Care is clear only in the first three lines of a file, before
the power-up reset has reached the logic. Every other line is compared in
full.

``emit`` is 1 on a line whose layer vector is accepted while
``CTRL.enable`` is 1, so that it gives ``2*SITES`` samples unless a core
reset follows. A reset that takes effect while a subcarrier is in flight loses
the rest of its samples (from the third edge that samples ``rst_core_n`` low).
This occurs in ``core_reset`` only, where four subcarriers are cut short after
some of their samples. ``emit`` is never set on a line with ``rst_core_n``
low.

Input fields of a port whose valid is 0 are written as 0. The pass-through
data is also 0 in most cycles without ``ul_in_valid``, to keep the files
small.

Sequence rules
--------------

The generator keeps these rules, which the testbench may rely on:

- Every file begins with ``rst_core_n`` low for six lines, followed by idle
  lines and ``A 4``, so that both domains start from reset.
- Every ``W``, ``R``, ``A`` or ``X`` line follows at least 40 idle ``C``
  lines, or another such line, which itself lasts longer than 40 ``clk_core``
  cycles. Idle means ``rst_core_n`` 1 and every other input 0.
- A ``W``, ``R`` or ``A`` line comes at least 120 ``clk_core`` cycles after
  the last line with ``rst_core_n`` low, so the bridge has seen the
  core-in-reset status clear.
- The last ``C`` lines before ``E`` are idle.

During ``W``, ``R`` and ``A`` lines, and ``X`` lines other than
``test_mode_access`` and ``counter_flood``, the testbench holds the core
inputs idle with ``clk_core`` running and checks that ``smp_valid`` and
``ul_out_valid`` stay 0. Those two scenarios drive the core ports themselves
and check the samples with the latency and order monitor. The model takes such a line as taking no
``clk_core`` cycles. It applies a write at once. It treats an ``X`` line as a
reset of both domains, after which every register, count, flag, role and loop
value is at its reset value and the SRAM contents are kept but unusable until
a swap.

Directed scenarios
------------------

The testbench defines the stimulus and the checks of each scenario. Every
scenario ends with both resets low together for 20 ``clk_apb`` cycles, then
released, then 10 ``clk_apb`` cycles of waiting.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - name
     - content
   * - ``apb_reset_write``
     - APB reset while a ``GAIN`` write is open, then the first transfer after
       the reset ends
   * - ``apb_reset_read``
     - APB reset while a read is open, then the first read after the reset
       ends
   * - ``apb_reset_idle_access``
     - APB resets of several lengths while idle, each followed by an access
       in the first cycle that the interface document allows
   * - ``core_pulse_gain``
     - core reset pulses of 1, 3, 5 and 30 ns at ten phases of ``clk_apb``
       during a ``GAIN`` write, then the access right after the core-in-reset
       status clears
   * - ``core_pulse_clear``
     - the same during a counter clear
   * - ``core_pulse_between_edges``
     - core reset pulses shorter than a ``clk_apb`` period that fall between
       two of its edges during a request
   * - ``core_held_access``
     - transfers while ``rst_core_n`` is held low, then the first access
       after the status clears
   * - ``test_mode_access``
     - ``test_mode`` high with ``scan_en`` low: both resets pulsed, a symbol
       start on the first core edge that samples ``rst_core_n`` high (eight
       zero samples), an ``INFO`` read and a ``GAIN`` write and read on the
       first APB edge that samples ``rst_apb_n`` high, and a core reset that
       stops samples from the first edge that samples it low
   * - ``test_mode_core_pulse``
     - ``test_mode`` high with ``scan_en`` low: a read and a write of ``CTRL``,
       each met by a core reset of three ``clk_core`` cycles that starts one
       ``clk_core`` cycle after the edge that samples the setup and ends
       about 6 ns before the next ``clk_apb`` edge, so that no ``clk_apb``
       edge samples it low. Each must end with ``apb_pslverr`` within the
       APB wait limit (20 ``clk_apb`` cycles), and a read set up at the fifth
       ``clk_apb`` edge after the release must end normally
   * - ``test_mode_first_transfer``
     - ``test_mode`` high with ``scan_en`` low: core resets of 3, 7, 12 and
       40 ``clk_core`` cycles, each released 157, 185, 241, 269, 311, 408 or
       702 ps before the ``clk_apb`` edge that samples a setup driven while
       the reset is low (reads and writes of ``CTRL``, ``SITE_EN``, a
       ``GAIN`` register and ``PILOT_DROPS`` in turn). Each of the 28
       transfers must end with ``apb_pslverr``, and a read set up at the
       fifth edge after the release must return the reset value. After
       resets of 3 and 40 cycles, a ``GAIN`` write set up at the fourth edge
       must end with ``apb_pslverr`` and leave the register at 0, and one at
       the fifth must be performed
   * - ``counter_flood``
     - 74,000 cycles with a slot start, a pilot error for a bad site and a
       load (bad site or active bank, in turn) in every cycle; every counter
       read during the flood must lie between its event count at the read's
       setup edge and that count one ``clk_apb`` period and five
       ``clk_core`` cycles later, and is read exactly after it, with three
       counters saturated at 65,535

Runs
====

The figures are for ``SITES = 4``.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - run
     - ``C`` lines
     - contents
   * - ``workload``
     - 20,722
     - Bank 1 of every site is loaded together with pilot errors, and the
       first slot start swaps it in with a non-zero phase and slope at every
       site. Then 2,000 subcarriers follow at a spacing of 10 cycles, with
       symbol starts at subcarriers 500 and 1,500 and a slot start at 1,000.
       Bank 0 of every site is loaded during the first slot, and pilot errors
       arrive throughout, so every site swaps at the slot start with new loop
       values. ``ul_in_valid`` is random with a duty of one quarter, with
       random data. This run gives the activity for the power estimate.
   * - ``banks``
     - 4,520
     - Complete and incomplete bank loads, loads to the active bank, loads
       with a bad site or group (alone and together with the active bank).
       The word at address 0 is loaded in cycle -3, -2, -1 or 0 of a slot
       start, once when it completes a bank and once over a complete bank,
       with new data that the slot start's own subcarrier reads. Each case is
       followed by a slot with that word missing, so a flag that survives
       wrongly shows as a swap. A refused swap is followed by a load of the
       remaining words, which must not swap. Loads to the active bank are
       placed beside subcarriers. Status and counters are read and cleared.
   * - ``loop``
     - 2,007
     - Phase and slope gains of 0, 1, 7 and 15, extreme and negative errors,
       up to four consecutive errors for one site, errors for bad sites.
       Errors in cycle -1, 0 and 1 of a swapping slot start and of a refusing
       one. A refusal that discards stale next values. The gains are changed
       and read back. All loop registers are read after every slot start.
       The weights pass layer 0 (port 0) and layer 1 (port 1) through
       unchanged, so each sample shows its rotation.
   * - ``drops``
     - 6,584
     - Vectors before the first symbol start, vectors 1 to 9 cycles after an
       accepted one, one symbol with a vector in every cycle up to
       ``k`` = 3,301 and then at a spacing of 10 past 3,312 (every group is
       read). A slot start 9 cycles after an accepted vector, followed by
       ``k`` = 1 from the new bank. A dropped slot start 1 cycle after an
       accepted vector, with loads to the bank that the vector still reads
       in the cycle of the slot start and the cycle before it. Slot starts 1
       to 9 cycles after an accepted vector with nothing to swap. Two slot
       starts in consecutive cycles after a full load, of which the second
       refuses. The scenario ``counter_flood``.
   * - ``extremes``
     - 2,284
     - Weights and layer values at -32768, 32767, 16384, -16384 and small
       odd values, so that every rounding branch (down, up, tie kept even, tie
       rounded up) and both saturation limits occur in the port sums and in
       the rotation, for I and Q. Phases of 0, 1, -1, 2, -2 and other
       offsets with a slope of one octant, so that every octant boundary is
       crossed. ``SITE_EN`` and ``CTRL`` are changed between subcarriers,
       also with address bits 1:0 set, and vectors 5 cycles apart arrive
       while ``CTRL.enable`` is 0.
   * - ``core_reset``
     - 3,938
     - Four core resets (9, 1, 2 and 3 cycles low) in the middle of
       vectors, loads, pilot errors, pass-through traffic and samples leaving
       the block. Accesses on every core port while the logic is in reset,
       on the fourth edge that samples ``rst_core_n`` high (ignored) and on
       the fifth (taken). Registers, status and counters are read after each
       reset. A slot start after reset with no loads gives zero samples and
       one refused swap per site.
   * - ``apb_reset``
     - 531
     - Every register is read at its reset value. Unmapped addresses are
       read and written, and read-only registers are written, all with
       ``apb_pslverr``. Writable bits are set and cleared and read back.
       APB resets of 1, 3 and 12 cycles leave the core registers and
       counters as they were. The scenarios ``apb_reset_write``,
       ``apb_reset_read`` and ``apb_reset_idle_access``, each followed by
       register accesses and traffic.
   * - ``apb_core_reset``
     - 538
     - The scenarios ``core_pulse_gain``, ``core_pulse_clear``,
       ``core_pulse_between_edges``, ``core_held_access``,
       ``test_mode_access``, ``test_mode_core_pulse`` and
       ``test_mode_first_transfer``, each followed
       by register reads at their reset values, register accesses and
       traffic.
   * - ``prestart``
     - 4,179
     - Vectors before the first start after both resets, after an APB reset
       alone, after a core reset alone while idle, and after a core reset in
       the middle of a symbol, some closer than 10 cycles. A first start that
       is a slot start with no bank loaded, followed by a vector in every
       cycle past the end of the symbol. ``VEC_DROPS`` is read at each step,
       so that drops for spacing and overrun after the start show as counted
       and those before it as not counted.

Together the runs reach each branch of the two rounding stages at least 11
times, each octant, 67 swaps and 81 refusals (counted per site), 29 drops
before the first start after a reset, every spacing from 1 to 9 cycles, the
overrun, every precoding group, the loss of a flag in a decision cycle and the
drop of a load to the bank that a subcarrier still reads.

Checks of the layout
====================

Sign-off judges the layout as a whole. The targets that it does not measure
are held by the project's own checks on the routed and placed design. Each
has a script that builds a bad input and passes only when the check fails on
it (``make check-routed-faults``, ``make check-floorplan-selftest``,
``make place-check-selftest``, ``make check-spares-selftest``, ``make
check-channel-clock-selftest``, ``make lef-compare-selftest``).

.. list-table::
   :header-rows: 1

   * - check
     - target
     - make target
     - bad input
   * - SLVT share
     - at most 32% of the cells
     - ``check-routed``
     - RVT cells turned SLVT up to 33%
   * - datapath fanout
     - at most 24 loads a register, through buffers and inverters, placed and
       routed
     - ``check-routed``, ``check-fanout-placed``
     - one lane register given 30 loads
   * - stage balance
     - worst adder stages of the lanes and the rotator within 200 ps
     - ``check-routed``
     - 100 fF more on a rotator register output
   * - signal layers
     - M2 to M7, M1 only at pins
     - ``check-routed``
     - a segment moved to M8, another to M1
   * - clock layers
     - M4 to M7, lower only within a routing cell of a pin
     - ``check-routed``
     - a clock segment moved to M3
   * - supply layers
     - M1 and M2 rails, M5 and M8 over the SRAMs, M9 straps
     - ``check-routed``
     - a strap moved to M4, an M8 strap moved over the cell rows
   * - scan chains
     - at most 400 flops of one clock, every scan flop on a chain
     - ``check-routed``, ``check-floorplan``
     - one flop's scan input taken off its net
   * - scan shift
     - every chain shifts its length and pattern in the routed netlist
     - ``scan-shift``
     - one scan input of chain 5 reconnected in the routed netlist
   * - floorplan
     - outline, utilization, SRAM row and orientations, keep-outs, lane
       density, pin sides and bit order
     - ``check-floorplan``
     - an SRAM turned from ``MX`` to ``R0``
   * - rail stacks
     - a stack from M2 to M9 on every rail under each M9 strap of its net that
       covers it by 0.168 um
     - ``check-floorplan``
     - release 1.3's grid, made again by the grid script with its settings
       (102 VSS rails short)
   * - clock buffers in the SRAM channels
     - none above the leaf level, each leaf or SRAM clock buffer within 1.0 um
       of a stack of each net on its rails
     - ``check-channel-clock``
     - a fan-out buffer moved into a wide channel, a leaf buffer moved to a
       row's end; release 1.3's ``jtx_1g2`` fails too
   * - spare islands
     - mix, names, places, ties, revision pairs, and one empty site (filler
       when routed) between each tie and its neighbours
     - ``check-spares``
     - an island's ``inv0`` moved one site onto its gap
   * - LEF against an earlier release
     - macro and every signal pin the same, supply pin and obstruction
       differences named
     - ``lef-compare``
     - ``lyr_valid`` moved by 0.144 um
   * - feed points
     - sign-off's sources on the routed layout's M9 straps
     - ``feed-check``
     - feed points of an earlier layout
   * - reset
     - no control output unknown after reset, in four states
     - ``reset-check``
     - a patch that removes the active bank's reset

Base C, base B and revision 1
=============================

Release 1.4 (metal revision 1) was verified from patches on the sources of
release 1.3, which stayed as they were so that the base rebuilt to its digest.
The patches and their make targets are kept in the commit of release 1.4
(798968a), where ``make rev1-source`` applies them to a copy in
``build/rev1/src``. Base B and base C (specification, sections Base B and
Base C) hold the same function in their own sources, so the model, the cases
and the testbench above are those of base C at both grades.

The testbench keeps every check of the patched bench of revision 1, the run
``prestart`` among them. Each ``INFO`` read is one check of the whole word
against 0x200 + ``SITES`` (base revision 2, metal revision 0). The first read
of a run gives the site count, and its one check needs bits [11:4] to read
0x20 and bits [3:0] a site count of 3 to 5. The bench of revision 1 instead
tests the revision field and then the whole word as a site count, so one read
of a wrong value can fail twice there.

The bench's copy of the bridge's core-in-reset status follows the status
synchronizer in both modes, and reads clear from the fifth ``clk_apb`` edge
that samples ``rst_core_n`` high. Base C's bench differs from base B's in this
copy, in ``INFO`` and in the scenarios ``test_mode_core_pulse`` and
``test_mode_first_transfer``.

Sign-off's bench, coverage and mutants on base C (rec16b-jtx and
rec16-jtx_1g2, whole runs on the RTL and bench of 486697d) passed at both
grades. Every drawn mutant was caught (30 of 30 of all mutants and 20 of 20 of
the control logic, with 3 proved equivalent), and coverage was 100% of lines
(643 and 661) and 99.0% of branches (307 of 310 in ``jtx``, 309 of 312 in
``jtx_1g2``), the three branches missed being those of the phasor generator
at ``rtl/jtx_phasor.v`` lines 223 to 225.

Comparison with revision 1
--------------------------

The comparison belongs to base B and runs on the commit of release 1.5
(a6af2e0). From base C the bench expects ``INFO`` 0x204 and holds the two
test-mode scenarios, which revision 1's RTL does not pass, so the comparison
is not run on later commits. Each bench is run on the other's RTL, at RTL only, at each grade's period:
the bench and cases of revision 1 on base B's RTL, and the bench and cases of
base B on the patched RTL of revision 1. Both benches run with a patch that
logs each failing check and goes on (``BENCH MISMATCH``), logs the value of
every ``INFO`` read that ends without an error, and closes with the count of
mismatches. The benches differ only in ``INFO``, so each list must be exactly
the logged ``INFO`` reads, each counted once however many of its checks fail,
with every read showing the other die's ``INFO``. The case sets of the two
must differ in ``INFO`` reads alone, and each such case line must mismatch.
Any other mismatch, a logged read without one, or a run that ends without its
closing line fails the comparison.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``bench-compare``
     - extracts release 1.4 with ``git archive`` into
       ``build/compare/release14``, runs its ``make rev1-source`` there, runs
       both benches in carry-on mode and writes both lists of the grade to
       ``build/compare/GRADE/``; it fails where the commit of release 1.4
       is not in the clone
   * - ``bench-compare-selftest``
     - the comparison failing on base B's RTL with ``LOAD_DROPS`` counting
       nothing, on case files with one ``INFO`` read taken out of the
       expected list, and on a log cut before its closing line

With ``make bench-compare`` and ``make bench-compare-selftest`` at both
grades, on commit 0fa9786 (24 December 2026), both lists of each grade held
21 ``INFO`` reads in the nine runs and nothing else.

.. list-table::
   :header-rows: 1

   * - list, each grade
     - ``INFO`` reads
     - failing checks
     - value read
   * - revision 1's bench on base B's RTL
     - 21
     - 30 (the first read of each run fails twice)
     - 0x104
   * - base B's bench on revision 1's RTL
     - 21
     - 21
     - 0x014

The 21 reads of a grade are the first read of each of the nine runs, the two
``INFO`` lines of the ``apb_reset`` cases, the five reads of
``apb_reset_read``, the three reads of ``core_pulse_between_edges`` that end
without an error, and the two reads of ``test_mode_access``. The self-test
failed the comparison on each of its three inputs at both grades.

Not covered
===========

The model does not include the APB bridge, because the case files have no
``clk_apb`` cycles. The reset timing of the APB domain and every crossing of a
reset with a transfer are checked by the directed scenarios alone. Register
writes take place only while the core is idle, so a counter event in the
cycle of its clear and the order of a ``GAIN`` or enable write against traffic
are not tested. The counters of loads reach about 14,800 and do not
saturate.
