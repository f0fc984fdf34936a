Run of record, release 1.4
==========================

Release 1.4 is commit 798968a, metal revision 1 of both grades on release
1.3's bases. The run of record is ``make signoff SIGNOFF_FLAGS=--release``
on a fresh clone of 798968a, with ``build/`` a link to an empty folder and
an empty ``HOME``. For each grade the target rebuilds the base and holds it
to its committed digest, runs the stage's self-tests on it, applies the
change list (``make rev1``), applies the patches and synthesizes the
patched RTL, then runs the two whole sign-off runs one after the other with
the release bars, named jtx_rev1 and jtx_1g2_rev1, and the own checks of
both bases and of revision 1 beside them.

A first attempt on 2e822da ended both sign-off runs with SIGNOFF PASS, but
its own equivalence job of the revision-1 layout of ``jtx`` was still
searching after 37 minutes and the attempt was stopped
(``21-rev1-change-lists.rst``, section Equivalence with the patched RTL).
798968a adds only the equivalence job's change.

Result
------

The run took 57 minutes (05:12 to 06:10): both grades' revision-1 layouts
from an empty build folder in 12 minutes, then jtx_rev1 and jtx_1g2_rev1,
with the own checks of both grades beside them. The make target exited 0.

- jtx_rev1 (``jtx``): SIGNOFF PASS with the release bars, 30 checks
  passed, ``record`` 17 of 17, goals 7 of 7 (no cell added, removed,
  resized or moved), ``frozen`` 9 of 9 with 14 nets rerouted, bench 13 of
  13, gatesim 18 of 18, equiv 6 of 6, rtl 7 of 7, coverage 100% and 99.0%,
  mutants 100%; setup +35.2 ps, hold +12.0 ps, shift +5.68 ns, IR 0.82%
  (5.72 mV), 49.51 mW (``excerpts/signoff-jtx_rev1.txt``).
- jtx_1g2_rev1 (``jtx_1g2``): SIGNOFF PASS with the release bars, 30 checks
  passed, ``record`` 17 of 17, goals 7 of 7, ``frozen`` 9 of 9 with 15 nets
  rerouted, setup +9.0 ps, hold +9.7 ps, shift +5.59 ns, IR 1.45%
  (10.13 mV), 57.81 mW (``excerpts/signoff-jtx_1g2_rev1.txt``).
- Own checks, all passing (``own checks exit 0``, 176 PASS lines and no
  FAIL): for each base the feed points, the routed checks, placed fanout,
  the scan shift (102 of 102), the 14 bad inputs of the routed checks, the
  reset check, the floorplan, both equivalence jobs, the spares and
  revision pairs and the base digest, and the drop-in for ``jtx_1g2``; for
  each revision-1 layout the spare check with the change list (5 and 6
  spares used), the chain check naming ``spare_g02_4_dff0`` and
  ``spare_g01_3_dff0`` as the one functional register off the chains (the
  chain lengths the base's), the scan shift, the reset check with
  ``seen_start`` known after reset on the patched RTL and the routed
  netlist, the four bad inputs of these checks, and both equivalence jobs
  against the patched RTL (EQUIVALENT).

The routed DEFs of both revision-1 layouts are identical to those of the
working checkout on which r1, g-r1 and the DRC draws below ran (sha256
7edc7b7fa25b02f5... and 850c4de97291bcdd...), and both bases matched their
committed digests. The lock check is not applicable in a clone without the
locked limits beside it; in the working checkout each grade's copy equals
the lock (r1, g-r1).

CI on a clean clone of 798968a with an empty ``HOME`` (``.ci/run``) passed
in 1,112 s (18.5 minutes), at a lower priority beside the run of record.

DRC draws
---------

``signoff run signoff/GRADE_rev1.toml --only drc --seed N -j 3``, each with
its own out folder, one or two side by side on the working checkout's
layouts (identical to the run of record's). All ended PASS, with no marker
beyond the stock rules. ``make rev1-drc-coverage`` counts the windows and
names those with wiring of a touched net (the nets the stage rerouted):

.. list-table::
   :header-rows: 1

   * - grade
     - draws
     - windows drawn
     - touched-net windows drawn
     - not drawn
   * - ``jtx``
     - r1 (default) and seeds 1 to 11
     - 283 of 425
     - 24 of 24
     - none
   * - ``jtx_1g2``
     - g-r1 (default) and seeds 1 to 12, 17 to 21 and 23
     - 308 of 425
     - 16 of 20
     - c3r7, c7r7, c8r7, c8r8

Each window is 9.75 by 9.56 um, column c from the west and row r from the
south. The windows of the touched nets, each with the draw that first
checked it, and the windows left unchecked are in
``excerpts/drc-rev1.txt``. In ``jtx_1g2`` the four left lie in the rows just
above the SRAM row, where the draw, which favours windows that hold more
wiring, falls less often: the last nine draws (seeds 9 to 12, 18 to 21 and
23) added none of them. They stay open, and review case H3 with them. The
stage's own router check (``PASS eco drc: no violations`` on each whole
revision-1 layout) covers the router's rules there, not the kit's deck.
Three further draws (seeds 13, 22 and 24) were stopped unfinished for time
and are not counted.
