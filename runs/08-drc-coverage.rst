DRC coverage by further draws
=============================

Sign-off cuts the die into 442 windows of 9.70 by 9.89 um (26 columns and 17
rows) and runs the DRC deck on 89 of them at each run, drawn by its seed. Each
draw below is ``signoff run signoff/jtx.toml --only drc --seed N -j 8 --out
build/signoff/drcN`` on the layout of f82d5ec, one at a time, six and a
half to eight minutes each. Every draw passed with no marker beyond the 12 rules that
stock blocks break too.

``scripts/drc_windows.py`` finds the window of each file that a draw leaves in
its ``drc/`` folder from the layers that the cut clips to one window, and
counts the windows checked by all the draws together. It fails when a file's
centre is off the window grid, when a layer is cut wider than a window, or when
a run folder holds no window files. It was seen failing on a window file moved
by half a window:

::

    FAIL drc windows: /tmp/drcbad/drc/window0.gds: centre (116.44, 133.38) is off the window grid

.. list-table::
   :header-rows: 1

   * - draws
     - windows checked
     - new in the last draw
   * - full6 (seed 1)
     - 89
     - 89
   * - seeds 2 to 5
     - 229
     - 18
   * - seeds 6 to 9
     - 274
     - 6
   * - seeds 10 to 13
     - 290
     - 3
   * - seeds 14 and 15
     - 300
     - 5
   * - seeds 16 to 19
     - 308
     - 3
   * - seeds 20 to 23
     - 321
     - 3

Twenty-three draws checked 321 windows. The draw favours windows with more
shapes in them. Of the 121 windows left, 103 lie over the SRAM row (rows 0 to
8), where the SRAMs are black boxes with their LEF pins and the deck sees only
the routing above them, and 18 along the north edge (rows 13 to 16). The last
eight draws added one to five windows each, so the count was still rising
slowly when the draws were stopped; at that rate the rest would take about
forty more draws, some five hours.

Windows not checked by any draw, as column and row from the south-west corner
(``make drc-coverage`` prints them):

::

    c2r0 c7r0 c8r0 c13r0 c16r0 c19r0 c22r0 c24r0 c25r0 c1r1 c2r1 c4r1 c8r1
    c10r1 c16r1 c17r1 c21r1 c22r1 c25r1 c0r2 c1r2 c2r2 c4r2 c10r2 c16r2 c17r2
    c18r2 c19r2 c20r2 c22r2 c23r2 c24r2 c25r2 c1r3 c2r3 c4r3 c6r3 c7r3 c8r3
    c10r3 c11r3 c13r3 c16r3 c19r3 c20r3 c21r3 c22r3 c24r3 c25r3 c0r4 c1r4 c2r4
    c4r4 c5r4 c7r4 c8r4 c10r4 c13r4 c14r4 c16r4 c17r4 c18r4 c19r4 c20r4 c22r4
    c23r4 c24r4 c1r5 c2r5 c4r5 c10r5 c13r5 c14r5 c18r5 c22r5 c23r5 c24r5 c25r5
    c0r6 c1r6 c2r6 c4r6 c7r6 c8r6 c10r6 c14r6 c16r6 c19r6 c22r6 c23r6 c1r7
    c2r7 c3r7 c7r7 c8r7 c13r7 c14r7 c22r7 c24r7 c25r7 c10r8 c13r8 c16r8 c13r13
    c25r13 c0r14 c13r14 c25r14 c0r15 c2r15 c24r15 c25r15 c1r16 c2r16 c3r16
    c11r16 c19r16 c21r16 c22r16 c24r16 c25r16

The layout has not been checked by the deck in these windows.

Layout of release 1.1
---------------------

The layout with the register copies from placement (full9, full10) has a
smaller die, cut into 425 windows of 9.75 by 9.56 um (25 columns and 17 rows),
of which sign-off draws 85 at each run. The window grid of
``scripts/drc_windows.py`` now follows the die, one column and one row for
each 10 um or part of it. The draws of release 1.0 do not count here. Each
draw is ``signoff run signoff/jtx.toml --only drc --seed N -j 4 --out
build/signoff/drcN`` on that layout (a checkout of b2df6ba, whose DEF, netlist
and SPEF are those of full10), up to four at a time, 11 to 17 minutes each.
A seed's windows count only once its run has ended. Every draw passed with no
marker beyond the 14 rules that stock blocks break too. The sign-off runs
full9, full10 and release2 draw with the default seed, the same windows as
the first run on this layout.

.. list-table::
   :header-rows: 1

   * - draws
     - windows checked
     - new in the last draw
   * - full9 (the default seed)
     - 85
     - 85
   * - seeds 1 to 5
     - 229
     - 14
   * - seeds 6 to 10
     - 271
     - 5
   * - seeds 11 to 18
     - 291
     - 2
   * - seeds 61 to 72
     - 320
     - 1
   * - seeds 121 to 130
     - 339
     - 0
   * - seeds 181 to 185
     - 347
     - 0

Forty-five seeds and the default one checked 347 of the 425 windows, with no
marker beyond the stock rules. The last twenty draws added none to four
windows each, and three of them (seeds 128, 130 and 185) added none. Of the
78 windows left, 72 lie over the SRAM row (rows 0 to 8), where the SRAMs are
black boxes with their LEF pins and the deck sees only the routing above them,
so the draw, which favours windows with more shapes, rarely reaches them. The
other six lie along the north edge (rows 15 and 16). The draws were stopped
for time, with the count still rising by about one and a half windows a draw.

Windows of the 1.1 layout not checked by any draw, as column and row from the
south-west corner (``make drc-coverage`` prints them):

::

    c4r0 c7r0 c19r0 c22r0 c23r0 c24r0 c4r1 c10r1 c11r1 c23r1 c1r2 c4r2 c10r2
    c12r2 c22r2 c23r2 c24r2 c1r3 c4r3 c7r3 c8r3 c11r3 c16r3 c19r3 c22r3
    c23r3 c24r3 c0r4 c1r4 c4r4 c7r4 c8r4 c10r4 c16r4 c17r4 c19r4 c22r4 c23r4
    c24r4 c0r5 c4r5 c8r5 c10r5 c11r5 c13r5 c16r5 c18r5 c22r5 c23r5 c24r5
    c1r6 c2r6 c4r6 c7r6 c8r6 c11r6 c18r6 c19r6 c22r6 c1r7 c2r7 c7r7 c8r7
    c10r7 c13r7 c14r7 c22r7 c23r7 c24r7 c10r8 c22r8 c24r8 c6r15 c3r16 c6r16
    c15r16 c16r16 c24r16

The layout of release 1.1 has not been checked by the deck in these windows.
