Hand-off packages of metal revision 1
=====================================

Question: do the revision-1 layouts of both grades give a hand-off package
that reads back as release 1.3's did, with the same LEF and pins, and do
their Liberty views still agree with flat timing as release 1.3's did?

The layouts are the ECO stage's results as they stand (``make eco-stage
ECO=GRADE_rev1``, written at 02:21, ``jtx.def`` sha256 7edc7b7f... for
``jtx`` and 850c4de9... for ``jtx_1g2``). Nothing here rebuilds or changes
them. The runs used the working checkout, one grade at a time with four
threads: ``jtx`` on ba4a01c (its view comparison ended on 997f9dc), and
``jtx_1g2`` on d1d38c1, both with uncommitted changes, among them the files
that this record describes. Neither later commit touched the hand-off, view
or timing scripts. The runs are these:

.. list-table::
   :header-rows: 1

   * - run
     - command
   * - base views
     - ``make views GRADE=jtx THREADS=4``, ``make views GRADE=jtx_1g2 THREADS=4``
   * - rev1-handoff-jtx
     - ``make rev1-handoff``, then ``rev1-handoff-selftest``, ``rev1-lef-check``,
       ``rev1-lef-check-selftest``, ``rev1-extraction-check`` and
       ``rev1-extraction-check-selftest``, each ``GRADE=jtx THREADS=4``
   * - rev1-handoff-jtx_1g2
     - the same with ``GRADE=jtx_1g2``
   * - rev1-views-jtx
     - ``make rev1-views-compare`` and ``rev1-views-compare-selftest``,
       ``GRADE=jtx THREADS=4``
   * - rev1-views-jtx_1g2
     - the same with ``GRADE=jtx_1g2``

Database and parasitics
-----------------------

The ECO stage leaves only a DEF and a GDS in its flow variant
(``results/asap7/jtx/eco_GRADE_rev1``), while the hand-off and the views read
a database and a SPEF. ``flow/rev1_database.tcl`` therefore reads the
platform LEFs and the variant's ``6_final.def``, writes ``6_final.odb`` and
extracts ``6_final.spef`` into the variant, and ``jtx.v`` of the stage is
copied there as ``6_final.v``. ``make rev1-database`` does this, and the
targets above then call the base's own ``handoff``, ``views-compare`` and
their self-tests with ``FLOW_BUILD`` set to ``$(FLOW_BUILD)/rev1`` and
``FLOW_RESULTS`` to the variant. The stage's DEF, GDS and netlist are
copied to ``rev1/final/``, so the hand-off's own check that the package
takes one layout compares them with the variant's files. ``flow/handoff.mk``
is unchanged.

The extraction matches that of the base's final stage: the platform's
``rcx_patterns.rules`` with one process corner (``-ext_model_index 0``),
default options, and the layer values that the final stage sets before it
extracts (the platform's ``setRC.tcl`` and the M8 and M9 values of
``flow/final_pre.tcl``). The first version of the script read the DEF alone.
The extractor then warned that the LEF gives no resistance for M1 to M9 and
guessed it, and the base's DEF gave a SPEF of 97.4 MB against the final
stage's 84.6 MB. With the layer values set but no library loaded, the values
took the wrong units, and the SPEF was 73.1 MB. The values take the units of
the first library read, so the script now reads the slow libraries first.
``make rev1-extraction-check`` runs the script on the base's own DEF and
compares the result with the base's ``6_final.spef``, net by net:

.. code-block:: text

   jtx      PASS spef nets: 87182 nets in both
   jtx      PASS spef capacitance: each net within 0.001 fF, worst 1e-06 fF at site\[2\]\.u_lane\._03073_ of 0.116659 fF
   jtx      PASS spef resistance: each net within 0.01 ohm or 0.01%, worst 0.0011 ohm at site\[3\]\.u_lane\._10055_ of 209.948 ohm
   jtx_1g2  PASS spef nets: 88151 nets in both
   jtx_1g2  PASS spef capacitance: each net within 0.001 fF, worst 1e-06 fF at site\[2\]\.u_lane\._08931_ of 0.604048 fF
   jtx_1g2  PASS spef resistance: each net within 0.01 ohm or 0.01%, worst 0.07687 ohm at net3769 of 1463.67 ohm

The first run of the check had a bound of 0.01 ohm alone and failed on
``jtx_1g2`` at ``net3769`` (0.077 ohm of 1,464 ohm): the same wire was cut
into its 54 resistors at slightly different points, and why only this net
moved was not traced. The bound is now 0.01 ohm or 0.01% of the net's
resistance. The coupling capacitors are not compared one by one, since the
extractor splits them differently from one session to the next (374,587
against 375,233 on ``jtx``) while every net's total stays the same. The
pieces of metal are the same in number (901,162 and 913,925). The
self-test raised the first net of the extracted copy by 0.01 fF, and the
comparison failed on that net alone.

Against release 1.3's SPEF, revision 1 adds 28.6 fF to the 86.86 pF of
``jtx`` and 15.4 fF to the 89.66 pF of ``jtx_1g2``. 1,083 and 694 nets
change by more than 0.001 fF, which are the touched nets and the nets that
run beside their new wiring.

Hand-off packages
-----------------

Both packages were written to ``build/flow/GRADE/rev1/handoff/`` (``jtx``
in ``build/flow/sites4/rev1/handoff/``) and read back at the slow corner
with every port constrained in both modes, 652 inputs and 364 outputs.
Each read-back failed on a port the block lacks, as it should
(``FAIL func sdc: Warning 366: jtx_func.sdc line 3074, port 'no_such_port'
not found.``). The base's package was not rebuilt, so the figures of
release 1.3 are those of the run of record of release 1.3, section Hand-off
and views. Both use the flow's SPEF.

.. list-table::
   :header-rows: 1

   * - read-back at SS
     - ``jtx`` 1.3
     - ``jtx`` rev. 1
     - ``jtx_1g2`` 1.3
     - ``jtx_1g2`` rev. 1
   * - ``func`` setup, hold
     - +27.54, +25.36 ps
     - +27.54, +25.42 ps
     - +9.55, +24.38 ps
     - +9.77, +24.39 ps
   * - ``shift`` setup, hold
     - not recorded
     - +5675.21, +42.64 ps
     - not recorded
     - +5584.68, +40.92 ps

The revision moves the worst ``func`` slacks by 0.22 ps at most. The setup
slack of ``jtx_1g2`` rises by 0.22 ps, and the path behind it was not
traced.

LEF and pins
------------

The base's views (``make views``) were built for both grades. Their LEF has
sha256 6efc7a2c..., the file of release 1.2, in both grades. The revision-1
LEF of both grades is one file (sha256 5c6bc9c3...). ``make rev1-lef-check``
holds it against the base's:

.. code-block:: text

   PASS lef macro: jtx, size 243.765 BY 162.518
   PASS lef pins: 1018 pins, each with the same direction, use, layers and shapes
   PASS lef obstructions: 15 shapes on 15 layers, the same
   INFO lef pin order: differs, first VDD and last wgt_valid, against apb_paddr[0] and VSS
   PASS lef text: 8254 lines equal with the pins in name order, 1 and 1 comment lines set aside

The first run failed on the text at ``PIN VDD``. The writer lists the pins
in the order of its database, and a database read from the DEF holds the
supply pins first, where the router's database holds them last. The check
now takes the pins in name order, and sets aside the comment line, which
names the writer and its version. The two files differ in nothing else. The
self-test moved ``lyr_valid`` north by 0.144 um in a copy of the revision-1
LEF, and the check failed on that pin and on the text alone:

.. code-block:: text

   FAIL lef pins: lyr_valid shapes differ, M4 0.0 99.696 0.084 99.72
   FAIL lef text: first difference at line 1802, without comments and with the pins in name order: RECT  0 99.696 0.084 99.72 ;

The slow and typical Liberty views have the same lines as the base's. Their
values differ by 0.14 ps at most in ``jtx``. In ``jtx_1g2`` the
``clk_apb`` arcs of ``apb_prdata[0]`` and ``scan_out[0]`` are 4.2 and
3.4 ps slower at SS (2.6 and 2.1 ps at TT), and every other value is within
0.8 ps. Why those two outputs moved was not traced. The fast views have
the same 1,018 pins and 1,963 timing groups, but some tables have a
breakpoint more or less, so their values were not compared.

Views against flat timing
-------------------------

Every ``func`` line of ``make rev1-views-compare`` equals that of release
1.3 (run record Layouts of release 1.3, section Views against flat timing)
to the 0.1 ps printed, in both grades and at both corners:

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

So the views of ``jtx`` agree in ``func`` within 7.9 ps at both corners but
for ``scan_in`` (12.6 ps at SS) and the resets (49.6 ps looser), and those
of ``jtx_1g2`` within 3.8 ps at SS and 3.1 ps at FF but for
``lyr_data[91]`` (10.3 ps and 6.2 ps tighter), ``scan_in`` (11.2 ps and
6.1 ps) and the resets (117.0 ps looser at SS). The ``func`` FAIL lines:

.. code-block:: text

   jtx      FAIL slow func scan in: worst -12.6 ps at scan_in[23] (setup slack), by figure setup slack -12.6, hold slack +11.8, 34 ports
   jtx      FAIL slow func resets: worst +49.6 ps at rst_apb_n (setup slack), by figure setup slack +49.6, 2 ports, 2 figures untimed on both sides
   jtx      FAIL fast func resets: worst +24.7 ps at rst_apb_n (setup slack), by figure setup slack +24.7, 2 ports, 2 figures untimed on both sides
   jtx_1g2  FAIL slow func layer input: worst -10.3 ps at lyr_data[91] (setup slack), by figure setup slack -10.3, hold slack +8.5, 131 ports
   jtx_1g2  FAIL slow func scan in: worst -11.2 ps at scan_in[33] (setup slack), by figure setup slack -11.2, hold slack +8.8, 34 ports
   jtx_1g2  FAIL slow func resets: worst +117.0 ps at rst_core_n (setup slack), by figure setup slack +117.0, 2 ports, 2 figures untimed on both sides
   jtx_1g2  FAIL fast func resets: worst +63.5 ps at rst_core_n (setup slack), by figure setup slack +63.5, 2 ports, 2 figures untimed on both sides

``shift`` was compared as far as before and stops where flat timing stops
at clock gates held open. Fourteen lines fail in each grade, seven at each
corner, as in release 1.3:

.. list-table::
   :header-rows: 1

   * - ``shift`` group, each corner
     - ``jtx``
     - ``jtx_1g2``
   * - layer input, weight load, pilot errors
     - 260, 280 and 70 figures not compared
     - the same
   * - APB in
     - 38 figures not compared
     - the same
   * - scan in, scan out
     - 56 and 54 figures not compared
     - 54 and 56 figures not compared
   * - resets
     - +764.5 ps (SS), +393.0 ps (FF)
     - +751.6 ps (SS), +391.9 ps (FF)

The target therefore ends FAIL, with 17 lines in ``jtx`` and 18 in
``jtx_1g2``. The self-test raised the late rise of ``smp_data[0]`` by 30 ps
in a copy of the slow view, and the comparison failed in that group alone
(+32.1 ps in ``jtx``, +31.9 ps in ``jtx_1g2``).

Not compared
------------

The base's package was not rebuilt, so the revision-1 SDC files (their
reference pins among them), netlist, SPEF and GDS were not compared file by
file with release 1.3's. The fast Liberty views were not compared value by
value, and the port nets' capacitances were not measured. The revision-1
database holds what the DEF holds, not the router's own database. The equal
LEF and the unchanged comparison show that the writers of the views lost
nothing by this, but no other use of that database was tried. No sign-off
ran on these packages.
