Run of record, release 1.5
==========================

Release 1.5 is base B of both grades (``runs/26-base-b.rst``): revision 1's
rule in the RTL, ``INFO`` 0x104, the grid with a stack on every rail under
each strap of its net, the clock keep-out of the SRAM row's channels and
the islands' gap, on the layouts of 21eafce (digests 2f8a82d).

Record runs
-----------

Sign-off's release bars compare each grade's figures with ``runs/signoff.csv``,
and a run may not write the record and apply the bars at once (a first
attempt, ``make signoff SIGNOFF_FLAGS="--release --record"`` on a fresh clone
of 2f8a82d, stopped at once with SIGNOFF ERROR on both grades). The record
was written first by two whole runs on the working checkout, one after the
other, ``signoff run signoff/GRADE.toml -j 8 --record``:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - time
     - setup (SS), hold (FF)
     - static drop, power
   * - rec-jtx
     - SIGNOFF PASS, 29 checks passed
     - 23.8 min
     - +37.2 ps, +7.6 ps
     - 4.32 mV (0.62%), 49.23 mW
   * - rec-jtx_1g2
     - SIGNOFF PASS, 29 checks passed
     - 22.9 min
     - +17.5 ps, +3.6 ps
     - 4.79 mV (0.68%), 57.35 mW

The record (a6af2e0) holds these figures; the run of record compares with
it.

Run of record
-------------

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of a6af2e0, with
``build/`` a link to an empty folder and an empty ``HOME``. The target builds
both grades' layouts from the RTL, runs the two whole sign-off runs one after
the other with the release bars, and the own checks of both grades beside
them. Its two runs are named r15-jtx and r15-jtx_1g2 here (their folders are
``build/signoff/jtx`` and ``build/signoff/jtx_1g2`` of the clone). A first
start at 16:58 was ended at 17:04, with every job on the machine, when the
disk filled with old build folders; they were removed, and the run was
started again at 17:20 on the same commit.

The run took 52.9 minutes (3,171 s) and the make target exited 0:

- r15-jtx: SIGNOFF PASS with the release bars, 29 checks passed, ``record``
  17 of 17 (every figure equal to rec-jtx's), ``rtl`` 7 of 7 (20 of 31,385
  points on random cycles), ``equiv``, ``bench`` 13 of 13, ``gatesim`` 18 of
  18, coverage 100% and 99.0%, mutants 100%; setup +37.2 ps, hold +7.6 ps,
  shift +5.70 ns, drop 4.32 mV, 49.23 mW (``excerpts/signoff-r15-jtx.txt``).
- r15-jtx_1g2: SIGNOFF PASS with the release bars, 29 checks passed,
  ``record`` 17 of 17, ``rtl`` 7 of 7 (25 of 36,908 points on random
  cycles); setup +17.5 ps, hold +3.6 ps, shift +5.65 ns, drop 4.79 mV,
  57.35 mW (``excerpts/signoff-r15-jtx_1g2.txt``).
- Own checks, all passing (``own checks exit 0``): for each grade the feed
  points, the routed checks (SLVT 4.7% and 5.7%, fanout 21 and 22, stages
  17.8 and 12.0 ps apart, 34 chains of 47 to 288 and 47 to 338 flops with
  no functional register off them), the scan shift (102 of 102), the 14 bad
  inputs of the routed checks, the reset check, the floorplan with
  ``rail_stacks`` (0 rails short) and its self-test on release 1.3's grid,
  the equivalence jobs, the spare check (51 islands, 153 gaps) and its
  self-test, the channel clock check (106 and 134 clock buffers in the
  channels, none above the leaf level, none over 1.0 um from a stack) and
  its self-test, the base digest, and the drop-in for ``jtx_1g2`` (1,018 of
  1,018 pins). ``u_input.seen_start`` is a scan flop (SDFHx1) in both
  routed netlists, with its scan input from the previous flop of its chain,
  and the chain check counts no functional register off the chains.

The routed DEFs equal those of the working checkout (md5 387e292e... and
d80c3867...), on which the record runs, the DRC draws, the trials and the
hand-off ran. The lock check is not applicable in a clone without the locked
limits beside it; in the working checkout each grade's copy equals the lock
(rec-jtx, rec-jtx_1g2: ``lock`` 2 of 2).

Supply drop
-----------

.. list-table::
   :header-rows: 1

   * - grade
     - worst VDD
     - worst VSS
     - run
   * - ``jtx``, release 1.4
     - 5.64 mV at an SRAM of site 1
     - 5.72 mV in site 2's own channel
     - ``22-ir-channel.rst``
   * - ``jtx``, base B
     - 4.32 mV at ``site[1].u_bank._1674_`` (88.155, 7.29)
     - 4.24 mV at ``hold10407`` (149.661, 7.56)
     - r15-jtx
   * - ``jtx_1g2``, release 1.4
     - 9.38 mV at ``_14600_`` (171.531, 43.47)
     - 10.13 mV at ``clkbuf_5_4__f_clk_core`` (124.2, 36.72)
     - ``22-ir-channel.rst``
   * - ``jtx_1g2``, base B
     - 4.79 mV at ``site[2].u_bank._1677_`` (145.719, 4.59)
     - 4.79 mV at ``u_passthru.data_south[89]`` (149.715, 4.32)
     - r15-jtx_1g2

The project's aim of 8.0 mV is met in both grades. Every worst point now lies
at the south end of a site's own channel (x 88 and 145 to 150 um, y under
8 um), where the rows of the pair's own channel are fed from one strap of
each net.

Against release 1.4
-------------------

``jtx``'s setup is 2.0 ps better and its hold 4.4 ps worse (+7.6 against
+12.0 ps, at ``ul_in_data[254]``), outside the noise that the plan asked for;
``jtx_1g2`` closes at 833 ps with setup +17.5 ps and hold +3.6 ps (at
``wgt_data[97]``). Neither hold path was traced. The port register skew of
``clk_core`` rose from 13.8 to 36.3 ps in ``jtx`` (latest register
``u_passthru.data_south[236]``) and from 13.2 to 25.8 ps in ``jtx_1g2``,
within sign-off's window (50 and 41.65 ps) and, in ``jtx``, over the plan's
30 ps. Power is 0.3 mW lower in ``jtx`` (49.23 against 49.51 mW) and 0.5 mW
lower in ``jtx_1g2`` (57.35 against 57.81 mW).

Hand-off and views
------------------

``make handoff handoff-selftest`` on the run of record's clone of a6af2e0,
for both grades (``excerpts/handoff-a6af2e0.txt``, with each package's
MANIFEST), wrote both packages and read them back at the slow corner: every view read and linked, 652 inputs and 364
outputs constrained in ``func`` and ``shift``, and the self-test failed the
read-back on a port the block lacks. Slack in the read-back (the flow's
SPEF): ``jtx`` setup +28.19 ps and hold +28.08 ps in ``func``, ``jtx_1g2``
+17.12 ps and +21.12 ps. The same target on the working checkout gave the
same figures. Both grades' LEFs are one file (sha256 5a6790ce...).

``make views-compare`` (with the fix of ba0c4e1, after the release commit:
at a6af2e0 the target reads the bench comparison's folder and fails on every
line) held the Liberty views against flat timing of each routed block. In ``func`` every group agrees within 2.3 ps in ``jtx`` and
5.4 ps in ``jtx_1g2`` (at ``lyr_data``), except the known lines: ``scan_in``
(-15.4 ps and -15.7 ps of setup slack at SS on ``scan_in[31]``) and the
resets, which the views time looser (+48.1 ps at ``rst_core_n`` in
``jtx``, +53.4 ps at ``rst_apb_n`` in ``jtx_1g2``). In ``shift`` the groups
behind clock gates held open are untimed in flat timing and not compared.
Both runs end ``views compare: FAIL``, on 17 lines each over 10 ps or not
compared, all of them of these kinds, as in release 1.3
(``20-layouts-1.3.rst``).

``make lef-compare LEF_REFERENCE=...`` held each grade's LEF against release
1.4's: the macro's size and all 1,016 signal pins (direction, use, layers and
shapes) are equal, and the obstructions are the same 15 shapes. The supply
pins differ as planned: 42 VDD and 42 VSS shapes against 33 and 34, none in
the old places, since the straps moved to the 5.76 um pitch (first new VDD
strap at x 240.699 to 241.899 um, VSS at 238.499 to 239.699 um).

DRC draws
---------

``signoff run signoff/GRADE.toml --only drc --seed N -j 3``, each with its own
out folder, one lane a grade side by side on the working checkout's layouts
(equal to the run of record's), beside the record runs and the run of
record. Seeds 4 to 20 of ``jtx`` and 3 to 20 of ``jtx_1g2`` were started
again at 17:20, after the disk filled and ended the draws then running, and
two to three more lanes ran from 19:04 until the draws were stopped at 19:53
for time. Every draw ended PASS, with no marker beyond the stock rules.
``make drc-coverage DRC_START=...`` names every window that holds a supply
wire, via or clock buffer that release 1.3's routed layout lacks (all 425 in
each grade, since the grid moved everywhere) and counts those drawn:

.. list-table::
   :header-rows: 1

   * - grade
     - draws
     - changed windows drawn
     - left undrawn
   * - ``jtx``
     - rec-jtx (default) and seeds 1 to 12 and 18 to 20
     - 288 of 425
     - 137
   * - ``jtx_1g2``
     - rec-jtx_1g2 (default) and seeds 1 to 11, 15, 16 and 18 to 20
     - 319 of 425
     - 106

The undrawn windows are listed in ``excerpts/drc-base-b.txt``; most lie in
the SRAM row (rows r0 to r8), which the draw, weighted by signal wiring,
reaches least. The last five draws of each grade added 1 to 7 windows each.
The rule of 20 further draws a grade was not reached (15 and 16 ran), so the
windows left stay open, and review cases K1 and L1 with them. One window
file of g-d-15 (centre 119.23, 42.32 um) lies off the counting script's
grid; the script fails on it and that window is not counted.
