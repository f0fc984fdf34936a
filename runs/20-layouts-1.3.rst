Layouts of release 1.3: DRC draws, views against flat timing, drop map
=====================================================================

Questions: on the base layouts of release 1.3 (commit f0d3904, the layouts
of full13 and g-full4, byte for byte those of full12 and g-full3 and of the
committed base digests), do the windows that sign-off's default draw leaves
out hold markers beyond the stock rules; do the Liberty views of
``jtx_1g2`` agree with flat timing at the fast corner too; and where does
the drop of ``jtx_1g2``, 10.13 mV of its 10.5 mV limit, come from?

DRC draws
---------

Each draw is ``signoff run signoff/GRADE.toml --only drc --seed N -j 3
--out build/signoff/d13-N`` (``jtx``) or ``g-d13-N`` (``jtx_1g2``), on the
working checkout of f0d3904 and 64b8bea, whose layouts are those of the
release. Two to five ran side by side, 28 to 37 minutes each; a draw was
counted only once its run had ended. ``make drc-coverage DRC_RUNS=...``
(``GRADE=jtx_1g2`` for the grade) counted the windows with the default
draw of full12 or g-full3 first. Every draw passed, with no marker beyond
the rules that stock blocks break too (41,807 to 46,813 stock markers a
draw, not judged).

.. list-table::
   :header-rows: 1

   * - draws
     - windows checked, ``jtx``
     - windows checked, ``jtx_1g2``
   * - default draw
     - 85
     - 85
   * - seeds 1 to 5
     - 236
     - 234
   * - seeds 1 to 8
     - 268
     - 266
   * - ``jtx``: seeds 9 to 13
     - 287
     -
   * - ``jtx_1g2``: seeds 61 to 65
     -
     - 290
   * - seeds 121 to 125
     - 307
     - 305

Nineteen seeds of ``jtx`` (1 to 13, 121 to 125) and eighteen of
``jtx_1g2`` (1 to 8, 61 to 65, 121 to 125) were drawn, of the 45 planned
for each: the rest (``jtx`` 14 to 18, 61 to 72, 126 to 130, 181 to 185;
``jtx_1g2`` 9 to 18, 66 to 72, 126 to 130, 181 to 185) were not run, for
the session's time. 307 and 305 of the 425 windows are checked; 118 and
120 are not, 102 and 103 of them over the SRAM row (window rows 0 to 8) and
15 and 17 along the north edge (rows 14 to 16). The last five draws of
each grade still added 1 to 9 windows each. The unchecked windows are
listed by ``make drc-coverage`` in the same form as in the records of
earlier releases.

Views against flat timing
-------------------------

``make views-compare GRADE=jtx_1g2`` ran on the working checkout of
f0d3904 (each side, corner and mode in a session of its own, as for
``jtx``); its fast corner, open in the record of the run of record, had
ended and is read here. The ``func`` lines, worst difference of view
against flat timing:

.. list-table::
   :header-rows: 1

   * - group
     - ``jtx`` SS
     - ``jtx`` FF
     - ``jtx_1g2`` SS
     - ``jtx_1g2`` FF
   * - layer input
     - -0.8 ps
     - -0.6 ps
     - -10.3 ps at ``lyr_data[91]``, FAIL
     - -6.2 ps at ``lyr_data[91]``
   * - weight load, pilot errors, samples
     - -2.7 ps at most
     - -2.3 ps at most
     - -2.4 ps at most
     - -1.8 ps at most
   * - pass-through in and out
     - -5.9 ps
     - -4.1 ps
     - -3.6 ps
     - +3.0 ps
   * - APB in and out
     - +2.3 ps at most
     - +2.0 ps at most
     - +3.8 ps at most
     - +3.1 ps at most
   * - scan in
     - -12.6 ps at ``scan_in[23]``, FAIL
     - -7.9 ps
     - -11.2 ps at ``scan_in[33]``, FAIL
     - -6.1 ps
   * - scan out, clocks
     - +2.2 ps at most
     - +1.9 ps at most
     - +3.1 ps at most
     - +2.8 ps at most
   * - resets (bound without clock latency)
     - +49.6 ps, FAIL
     - +24.7 ps, FAIL
     - +117.0 ps, FAIL
     - +63.5 ps, FAIL

The misses are those of earlier releases, for the same reasons: the longest
port nets, which a view holds as a lumped pin capacitance, and the resets'
bound, which ignores clock latency. ``shift`` was compared as far as before
and stops where flat timing stops at clock gates held open, so the target
ends FAIL on those lines in both grades, as in release 1.2.

Drop map of ``jtx_1g2``
-----------------------

Read from sign-off's own static drop results of g-full3 and full12 (the
voltage at each cell's supply pin, ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` in each run's folder), grouped by the SRAM row's
channels (the SRAMs stand in one row along the south edge, 84 um high;
a channel is the gap between two SRAMs, counted from the west):

.. list-table::
   :header-rows: 1

   * - region
     - ``jtx_1g2`` VDD
     - ``jtx_1g2`` VSS
     - ``jtx`` VDD
     - ``jtx`` VSS
   * - channel 111.7 to 126.8 um (sites 1 and 2)
     - 7.66 mV
     - 10.13 mV
     - 5.01 mV
     - 5.29 mV
   * - channel 169.3 to 184.4 um (sites 2 and 3)
     - 9.38 mV
     - 4.75 mV
     - 4.80 mV
     - 2.63 mV
   * - channel 143.5 to 152.5 um (inside site 2)
     - 5.51 mV
     - 6.91 mV
     - 3.60 mV
     - 5.72 mV
   * - the logic above the SRAM row
     - 5.21 mV
     - 5.79 mV
     - 3.15 mV
     - 2.98 mV

The worst VSS point of ``jtx_1g2`` is at the east end of a row at (124.4,
36.7) um, beside ``clkbuf_5_4__f_clk_core``, a BUFx12f of the clock tree's
second level, whose 29 uW (power/instances.tsv of g-full3) is the fourth
largest of any standard cell; the same buffer draws 7.9 uW in ``jtx``,
where it stands elsewhere. A stacked via from M2 to M9 on VSS stands 0.55 um
from that point, so the drop is not a missing via; why the channels drop
more in this grade than in ``jtx`` (the clock buffers' switching at
1.2 GHz, the path along the straps to the source points) was not traced.
Any fix, moving the buffer or adding straps in the channels, changes the
base, and none is made in this release.
