Run of record, release 1.1
==========================

Release 1.1 is commit 78ef64f, the first commit with the register copies made
by the placement stage (``11-copies-from-placement.rst``) and with the
records of its first whole sign-off, full9. full9 was ``signoff run
signoff/jtx.toml -j 8 --record`` on the working checkout of b2df6ba. It ended
SIGNOFF PASS with 29 checks passed and wrote the figures of the new layout to
``signoff.csv`` (``excerpts/signoff-full9.txt``).

The run of record, full10, is ``make signoff`` on a fresh clone of 78ef64f
with ``build/`` a link to an empty folder and an empty ``HOME``, so that
synthesis, layout, the whole sign-off run and the project's own checks were
all rebuilt from committed files. It took 25 minutes, and 8.6 GB of memory at
most. Sign-off ended SIGNOFF PASS, with 29 checks passed, among them
``record`` (17 of 17 figures equal to full9's) and the goals (subcarrier
cycles 10, latency cycles 20, die area 39,616 um2 against 42,500). The lock
check is not applicable in a clone that has no locked limits beside it; in the
working checkout the copy equals the lock (full9). Every own check passed:
feed points, SLVT share, fanout placed and routed, stage balance, routing
layers, chains, the scan shift through every chain, the ten bad inputs of the
routed checks, the four-state reset check, the floorplan, and both equivalence
jobs on the routed netlist (``excerpts/signoff-full10.txt``).

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS jtx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    PASS fanout: 0 of 9256 datapath registers drive more than 24 loads, the most 21 (site[0].u_bank.channel[0]_copy2$_SDFF_PP0_)
    PASS chains: 34 chains of 47 to 288 flops (at most 400), 9544 of 9544 scan flops stitched

The rebuilt DEF, netlist and SPEF are identical to those of the working
checkout's layout, on which full9 and the DRC draws of ``08-drc-coverage.rst``
ran. The GDS differs in 1,512 bytes, in the date fields of its headers.

.. list-table::
   :header-rows: 1

   * - figure
     - full8 (release 1.0)
     - full10 (release 1.1)
   * - setup slack at SS, hold slack at FF
     - +32.5 ps, +5.8 ps
     - +31.3 ps, +10.2 ps
   * - shift setup slack at SS
     - +5.65 ns
     - +5.64 ns
   * - die area
     - 42,438 um2 (252.3 x 168.2 um)
     - 39,616 um2 (243.8 x 162.5 um)
   * - cells after synthesis, registers
     - 68,106, 12,373
     - 60,881, 7,826 (and 1,736 copies in layout)
   * - standard cells placed, cell area
     - 81,047, 12,247 um2
     - 74,987, 11,056 um2
   * - utilization routed
     - 57.4%
     - 58.5%
   * - IR drop (block's share)
     - 0.99% (6.96 mV)
     - 0.92% (6.45 mV)
   * - power at the workload, leakage (TT)
     - 50.0 mW, 1.06 mW
     - 49.2 mW, 1.09 mW
   * - clock latency, skew, port skew, clock slew
     - 299 ps, 28.0 ps, 14.4 ps, 27.1 ps
     - 315 ps, 21.5 ps, 10.6 ps, 31.2 ps
   * - SLVT share
     - 3.2%
     - 7.8%
   * - worst lane and rotator stages
     - 853.5 to 889.8 ps, 36.2 apart
     - 865.3 to 905.2 ps, 39.9 apart
   * - scan chains
     - 34, 47 to 373 flops
     - 34, 47 to 288 flops
   * - sign-off RTL check, points on random cycles
     - 20 of 38,561
     - 20 of 31,370

On the same clone, ``signoff run signoff/jtx.toml --release -j 8`` (run
release2, 19 minutes) applied the release bars and compared the figures with
``signoff.csv``. It ended SIGNOFF PASS with 29 checks passed, ``record`` 17 of
17 and ``faults`` among them, and nothing pending
(``excerpts/signoff-release2.txt``). Then ``make handoff handoff-selftest``
built the hand-off package from this layout and read it back in both modes
(``excerpts/handoff-78ef64f.txt``). The read-back at the slow corner with the
flow's SPEF gave +22.2 ps of setup and +38.8 ps of hold in ``func`` and
+5,634 ps of setup in ``shift``; these are not sign-off's figures. The Liberty
views of the package are byte for byte those that run views2 compared with
flat timing.

Not checked by this run: the DRC windows that sign-off did not draw (85 of
425 at its seed; the further draws are in ``08-drc-coverage.rst``), the
phasor terms that sign-off's RTL check rests on random cycles, power-up
states in which a register copy starts unlike its source, and the SRAM beyond
its typical-only view.
