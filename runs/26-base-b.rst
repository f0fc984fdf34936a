Base B: grid, clock keep-out and the islands' gap
=================================================

Base B folds revision 1 into the RTL (e5b1e87) and mends the two faults of
release 1.3's base that no metal change could: the ``inv0`` that abuts each
island's tie-low (review case H1) and the drop of ``jtx_1g2`` in the SRAM
row's channels (H2, ``runs/22-ir-channel.rst``). Every layout here was built
with ``make final GRADE=... THREADS=8`` on the working checkout and judged with
sign-off's own checks, ``--only slack,electrical`` and ``--only power,ir`` at
``-j 4``, each with an ``--out`` of its own under ``build/signoff``.

Why 102 VSS rails had one stack
-------------------------------

The grid step of release 1.3's floorplan of ``jtx_1g2`` was rerun alone in
the router with a failed-via report (``pdngen -failed_via_report``). It listed
the 102 missing stacks under the VSS strap at x 124.139 to 125.339 um, each as
``Obstructed - core - M2 -> M9`` with the box (124.139 to 124.794 um) of the
rail's end under the strap. The strap covers the last 0.655 um of the rows of
the wide channel between sites 1 and 2, which end 2 um from site 2's west
SRAM. The SRAM grid's halo was also 2 um, and the grid builder drops a core
stack inside that halo wherever the stack lies level with one of the SRAM's
M4 supply pins (0.096 um wide every 0.384 um). The rails that kept their
stacks are exactly those that fall between two of those pins:

.. code-block:: text

   VSS rail y (um)   34.56  35.10  35.64  36.18  36.72  37.26  37.80  38.34
   SRAM M4 pin       gap    VSS    gap    VDD    VSS    gap    VDD    gap
   stack             yes    no     yes    no     no     yes    no     yes

The matching straps of the other wide channels end 0.02 and 0.04 um further
from their SRAM, outside the halo, and kept all 156. Two runs of the same step
settled it: with the SRAM grid's halo at 1 um, or with no SRAM grid, all 156
stacks were made.

A second fault of the same script put every M9 pair half a strap (0.6 um) west
of the channel it was meant to centre on: the builder's ``-offset`` places a
strap's centre line, and the script gave it the left edge.

Grid of base B
--------------

``flow/pdn.tcl`` now centres each pair on its channel, takes the pitch, the
pairs' shift and the SRAM grid's halo from ``flow/config.mk`` (``MESH_PITCH``
5.76, ``MESH_SHIFT`` 0, ``SRAM_GRID_HALO`` 1.0) and gives a wide channel two
straps of each net over its rows: at 5.76 um, a tenth of the pair pitch, the
pairs over a wide channel of 11.1 um of rows lie at its middle and 5.76 um to
either side. With ``MESH_PITCH=7.2 MESH_SHIFT=-0.6 SRAM_GRID_HALO=2.0`` the same
script gives release 1.3's special nets byte for byte, which is the floorplan
check's bad input (``make check-floorplan-selftest``).

.. list-table::
   :header-rows: 1

   * - channel of sites 1 and 2 (rows 113.67 to 124.79 um)
     - release 1.3
     - base B
   * - VDD straps over the rows (centre, um)
     - 119.739
     - 114.579, 120.339
   * - VSS straps over the rows (centre, um)
     - 117.539, 124.739 (covers 0.655 um)
     - 118.139, 123.899
   * - M9 straps of each net, block
     - 33 VDD, 34 VSS
     - 42, 42
   * - rails short of a stack (``rail_stacks`` of the floorplan check)
     - 102 VSS
     - 0 (8,022 VDD and 7,994 VSS stacks)

Clock buffers in the channels
-----------------------------

``flow/cts_post.tcl`` moves, once the tree is built and before the tree's
timing repair, every clock buffer that drives another one and stands between
two SRAMs to a free place on a row north of the SRAM row, and every leaf or
SRAM clock buffer there, within its row, to the 1.0 um gap inside the closest
strap pair. Both kinds are FIRM from then on. The channel clock check
(``make check-channel-clock``) lists each clock buffer in the channels with
its level and its distance to the nearest stack of each net on its own rails.

.. list-table::
   :header-rows: 1

   * - layout
     - commit
     - moved north, beside stacks
     - channel check
     - setup, hold (ps)
     - run
   * - ``jtx``, first
     - 2261880
     - 20, 109
     - FAIL: 4 above the leaf level, 42 leaves over 1.0 um
     - +25.1, +12.1
     - b1-jtx-slack
   * - ``jtx_1g2``, first
     - 2261880
     - 25, 103
     - FAIL: 34 leaves over 1.0 um
     - -0.39, +8.8
     - b1-g-slack
   * - ``jtx``, setup margin
     - 4aad018
     - 20, 109
     - as the first
     - +40.9, +2.5
     - b2-jtx-slack
   * - ``jtx_1g2``, setup margin
     - 4aad018
     - 25, 103
     - as the first
     - +5.4, +7.2
     - b2-g-slack
   * - ``jtx``, base B
     - 3d4d56b
     - 20, 109
     - PASS: 109 in the channels, none above the leaf level, none over 1.0 um
     - +36.8, +11.0
     - b3-jtx-slack
   * - ``jtx_1g2``, base B
     - 3d4d56b
     - 25, 103
     - PASS: 103, none, none
     - +6.2, +6.8
     - b3-g-slack

The first layouts took the 2.36 um between two neighbouring pairs as a gap
too, which leaves a buffer 1.07 to 1.61 um from the stacks, and the
legalizer put four of ``jtx``'s moved fan-out buffers back into the
channels' top row. The second attempt, ``SETUP_SLACK_MARGIN`` 10, answers
``jtx_1g2``'s one miss of 0.39 ps at ``ul_in_data[77]``, where the router's
final report read +1.3 ps: each pass-through input carries seven or eight
hold buffers, and with the leaf of its register fed from a fan-out buffer now
north of the row, the margin between hold at FF and setup at SS is small. On
the second ``jtx`` layout a scan input path (``scan_in[7]`` into its chain's
first flop) came out of detailed routing with 2.5 ps of hold against the 15
ps that repair had left it at global routing. The third layouts, with the
gap rule and the fan-out buffers held on a row north of the channels, are
base B; their hold is within 1 ps of release 1.4's in ``jtx`` (+12.0) and
2.9 ps under it in ``jtx_1g2`` (+9.7).

Supply drop
-----------

.. list-table::
   :header-rows: 1

   * - grade
     - worst VDD
     - worst VSS
     - power
     - run
   * - ``jtx_1g2``, release 1.3's base
     - 9.38 mV at ``_14600_`` (171.531, 43.47), channel of sites 2 and 3
     - 10.13 mV at ``clkbuf_5_4__f_clk_core`` (124.2, 36.72), channel of
       sites 1 and 2
     - 57.80 mW
     - h2-g-ir
   * - ``jtx_1g2``, base B
     - 5.79 mV at ``hold8383`` (88.965, 4.59), site 1's own channel
     - 6.41 mV at ``site[1].u_bank.address1[6]`` (92.151, 4.32), the same
       channel
     - 57.49 mW
     - b3-g-ir
   * - ``jtx``, release 1.3's base
     - 5.64 mV at an SRAM of site 1
     - 5.72 mV in site 2's own channel
     - 49.51 mW
     - h2-ir
   * - ``jtx``, base B
     - 4.26 mV at ``clkbuf_leaf_18_clk_core`` (148.014, 7.83), site 2's own
       channel
     - 4.24 mV at ``site[2].u_bank._1540_`` (150.309, 8.1), the same channel
     - 49.27 mW
     - b3-ir

The aim of 8.0 mV is met in both grades, by 1.6 mV in ``jtx_1g2`` and 3.8 mV
in ``jtx``. Power is 0.3 mW lower than release 1.4's in ``jtx_1g2`` (57.81 mW in
jtx_1g2_rev1) and 0.2 mW lower in ``jtx`` (49.51 mW in jtx_rev1). The worst
points of ``jtx_1g2`` now lie
at the south end of site 1's own channel, where the rows are fed by one strap
of each net and the bank registers of site 1 draw their current.

Islands
-------

``flow/spares.tcl`` leaves one site empty between each tie and the logic
cells beside it (``aoi0``, ``tielo``, ``inv0`` in the lower row, ``nor1``,
``tiehi`` in the upper). The spare check counts 153 gaps of one site in
both grades, empty in the placed layout and holding filler alone in the
routed one; on release 1.3's layouts it fails with 153 ties abutting a logic
cell. The islands keep their points (``3_spares.rpt``: 51 islands, 773 cells
with the revision pairs).

Function
--------

The bench comparison of base B with revision 1 (``make bench-compare
GRADE=...``, at RTL, commit 0fa9786) gave exactly the ``INFO`` reads both
ways at both grades: revision 1's bench on base B's RTL 21 reads in 30
failing checks (its first read of each of the nine runs fails twice, on the
revision field and on the site-count range, and counts once), base B's bench
on revision 1's patched RTL the same 21 reads in 21 checks, with no other
mismatch. The reads are the first of each run, two case lines of
``apb_reset``, five reads of its ``apb_reset_read`` scenario, three of
``core_pulse_between_edges`` and two of ``test_mode_access``. The lists are
in ``build/compare/GRADE/``. ``make function`` passed at both grades: 30 of 30
mutants caught, line coverage 100%, branch coverage 99.03% (``jtx``) and
99.04% (``jtx_1g2``).

Not checked here
----------------

- The jtx hold of the second layout (+2.5 ps at ``scan_in[7]``) was not
  mended by a flow change of its own; the third layout's scan inputs came out
  with more.
- No DRC draw was made of these layouts; the draws are in the run of
  record's record.

Port skew and the fourth layout
-------------------------------

The trials' whole runs on the layouts of 3d4d56b (trial-jtx, trial-jtx_1g2,
``runs/25-eco-trial-base-b.rst``) failed sign-off's clocks check: port skew
82.7 ps in ``jtx`` (limit 50) and 99.1 ps in ``jtx_1g2`` (limit 41.65) at SS,
on bank registers behind each site's flag and write clock gates. Each gate
stood in its channel, and its tree's root had been moved north of the SRAM
row, so the clock left the channel and came back. A tree built with the
channels blocked (placement blockages while the tree was built, the placed
cells held) gave 1,604 clock buffers, 14 levels and -18.0 ps at the router's
final report of ``jtx_1g2``, and was dropped. a1f57e9 takes the eight such
roots into their gates (ICGx4): b4-jtx-slack passes slack, clocks and
electrical with setup +39.2 ps and hold +7.1 ps, b4-g-slack with +12.7 ps and
+7.6 ps, and the channel clock check passes in both grades.

The rtl check and the snapshot copy
-----------------------------------

b4-g-rtl (``--only rtl`` on ``jtx_1g2``'s layout of a1f57e9) failed: 3,514 of
10,186 registers' next states differ from the RTL, led by
``u_phasor.stage1_octant``, with ``u_rotator.load_index[3:0]`` and
``u_phasor.stage1_octant[2:0]`` left without a partner. Every register it
names lies behind the phasor unit's first stage (its octant, residual, table
and product registers, and the rotator's input and product registers that
take the phasor), and every value of the first stage passes through
``theta[21]``, the octant's low bit, which selects the fold. The register copy
stage had given ``u_phasor.g_site[0].snapshot[21]`` one copy (21 loads, over
the share size of 20); release 1.4's ``jtx_1g2`` had no
copy, and ``jtx``'s layouts have none. A snapshot has no reset and is clocked
through the phasor's clock gate.

- ``make equiv-final GRADE=jtx_1g2`` on the same layout proved the routed
  netlist equal to the RTL from reset, with each copy paired to its source.
- exp-g-uncopy: the same layout with that one copy taken out (its loads moved
  back to the source's output, by a script outside the flow) passed the rtl
  check, 7 of 7 items, 598 s.
- b5-jtx-rtl: ``jtx``'s layout of a1f57e9 passed it, 7 of 7 items.

The sign-off check thus did not pair that copy with its source, though the
netlist is equal to the RTL. The flow now leaves the angle snapshots single
while their loads are within the limit of 24 (``REGISTER_COPY_SINGLE`` in
``flow/config.mk``, read by ``flow/register_copies.tcl``, which lists such a
register as ``single`` in its report). With one copy fewer, the first global
placement of ``jtx_1g2`` left a ``site[0].u_bank`` cell over an SRAM, and the
spare stage, which takes the unit's cell nearest its centroid as the island's
point, found no room within 6 um of (43.22, 51.34). The spare stage now takes
only cells outside the SRAMs' hard blockages; that moved ``jtx``'s islands
too (its layout changed, where the copy rule alone left it byte for byte).

Both grades were built again from the floorplan with both rules (21eafce) and
judged with ``--only rtl,slack,clocks,electrical`` at ``-j 4``:

.. list-table::
   :header-rows: 1

   * - grade
     - rtl
     - setup (SS)
     - hold (FF)
     - port skew, SS (limit)
     - run
   * - ``jtx``
     - PASS, 20 of 31,385 points on random runs
     - +37.2 ps, ``u_phasor.stage1_sine_gain[4]`` to ``stage2_cosine_term[5]``
     - +7.6 ps, ``ul_in_data[254]``
     - 36.3 ps (50)
     - b6-jtx
   * - ``jtx_1g2``
     - PASS
     - +17.5 ps, ``wgt_group[5]`` to ``u_wload.group_in[5]``
     - +3.6 ps, ``wgt_data[97]`` to ``u_wload.data_in[97]``
     - 25.8 ps (41.65)
     - b6-jtx_1g2

``jtx_1g2``'s hold of +3.6 ps at an input port is the thinnest of base B
(release 1.4: +9.7 ps); it was not mended, since it passes and the flow's hold
margin is applied at the router's estimate of the port's arrival. The own
checks of both grades (``make own-checks``) passed on these layouts, the base
digest apart, which was renewed (2f8a82d) once the layouts were final.
