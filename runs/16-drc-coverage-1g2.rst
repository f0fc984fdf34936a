DRC coverage of the 1.2 GHz grade by further draws
==================================================

Question: do the layout's windows that sign-off's default draw leaves out
hold markers beyond the stock rules, on the layout of ``jtx_1g2``?

Sign-off cuts the die of 243.8 by 162.5 um, the same as ``jtx``'s, into 425
windows of 9.75 by 9.56 um (25 columns and 17 rows), and draws 85 of them at
each run, weighted by the signal wires in each. Each draw below is
``signoff run signoff/jtx_1g2.toml --only drc --seed N -j 3 --out
build/signoff/g-drcN`` on the layout of g-full1 (the working checkout of
6d6ff18, whose DEF, netlist and SPEF are those of release 1.2), the same 45
seeds as for ``jtx`` (``08-drc-coverage.rst``): 1 to 18, 61 to 72, 121 to
130 and 181 to 185. Three to five ran side by side, 14 to 23 minutes each. A
seed counts only once its run has ended; ``make drc-coverage GRADE=jtx_1g2
DRC_RUNS=...`` counted the windows of the runs that had ended
(``scripts/drc_windows.py``, seen failing on a moved window file in
``08-drc-coverage.rst``). Every draw passed with no marker beyond the rules
that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - draws
     - windows checked, ``jtx_1g2``
     - new in the last draw
     - ``jtx`` after the same seeds
   * - g-full1 (the default seed)
     - 85
     - 85
     - 85
   * - seeds 1 to 5
     - 236
     - 11
     - 229
   * - seeds 6 to 10
     - 284
     - 6
     - 271
   * - seeds 11 to 18
     - 303
     - 0
     - 291
   * - seeds 61 to 72
     - 326
     - 1
     - 320
   * - seeds 121 to 130
     - 342
     - 0
     - 339
   * - seeds 181 to 185
     - 351
     - 0
     - 347

Forty-five seeds and the default one checked 351 of the 425 windows, with
no marker beyond the stock rules, against 347 for ``jtx`` after the same
seeds. The last twenty draws added none to five windows each, and
4 of them (seeds 125, 128, 130 and 185) added none. Of the
74 windows left, 66 lie over the SRAM row (rows 0 to 8), where the
SRAMs are black boxes with their LEF pins and the deck sees only the routing
above them, so the draw, which favours windows with more wires, rarely
reaches them; the other 8 lie along the north edge (c24r13, c0r14, c0r15, c23r15, c15r16, c16r16, c21r16, c24r16).
The draws were stopped at the 45 seeds that ``jtx`` had, with the count
still rising by about 1.7 windows a draw (35 in the last twenty). These windows have not
been checked by the deck.

Windows of the ``jtx_1g2`` layout not checked by any draw, as column and
row from the south-west corner (``make drc-coverage GRADE=jtx_1g2`` prints
them):

::

    c4r0 c7r0 c19r0 c22r0 c23r0 c24r0 c4r1 c10r1 c23r1 c0r2 c1r2 c4r2
    c10r2 c11r2 c21r2 c22r2 c23r2 c24r2 c1r3 c4r3 c7r3 c8r3 c11r3 c12r3
    c16r3 c19r3 c22r3 c23r3 c24r3 c0r4 c1r4 c2r4 c4r4 c5r4 c7r4 c8r4 c10r4
    c16r4 c19r4 c22r4 c23r4 c24r4 c2r5 c4r5 c8r5 c10r5 c11r5 c13r5 c22r5
    c23r5 c24r5 c1r6 c2r6 c4r6 c7r6 c8r6 c11r6 c19r6 c22r6 c7r7 c8r7 c10r7
    c13r7 c22r7 c10r8 c14r8 c24r13 c0r14 c0r15 c23r15 c15r16 c16r16 c21r16
    c24r16
