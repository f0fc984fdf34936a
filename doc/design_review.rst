=============
Design review
=============

The plan was reviewed against the requirements before design work began, and
again later by a second reading of the plan. Each row gives the failing case,
its severity, the change that was made, and the test or run that covers it.
Bench runs are named by their ``+test`` value. Runs of the flow are recorded
in runs/.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Latency counted from the input register: with five sites the last
       sample came at port cycle 21, and four added stages would reach 25.
     - medium
     - Latency runs from ``lyr_valid`` on the port to the last ``smp_valid`` on
       the port; the schedule is renumbered (20 with four sites, 22 with five).
     - Latency monitor of the bench on every subcarrier of every run, and the
       figure ``latency_cycles``.
   * - R2
     - The phasor generator makes one site a cycle, faster than the rotator
       uses them, and nothing held them.
     - low
     - The rotator keeps a phasor register a site, written in cycle ``6+s``
       and held through ``10+2s``.
     - ``workload``: every site with its own non-zero phase and slope, at
       10-cycle spacing, compared bit for bit.
   * - R3
     - A short core reset during an APB write let the core take the stale
       request after its reset, after the bridge had already answered with an
       error.
     - high
     - Core-in-reset status into ``clk_apb``; the bridge raises no request
       until the acknowledge is low and the status clear; the core takes a
       request only after seeing it low since its reset ended.
     - ``apb_core_reset``: pulses of 1, 3, 5 and 30 ns at ten ``clk_apb``
       phases during a gain write and a counter clear.
   * - R4
     - Synchronous reset never reached registers behind a closed clock gate,
       so a bank never loaded could be swapped in from power-up state.
     - medium
     - Every clock gate's enable is ORed with its domain's synchronous reset.
     - ``core_reset`` (slot start with no loads after reset), gate-level runs
       from all ones, and the four-state reset simulation.
   * - R5
     - A slot start dropped for spacing lost the swap and the rest of the
       symbol.
     - medium
     - A dropped vector still acts on its flags, and every vector advances
       the count and the angle.
     - ``drops``: slot start nine cycles after its predecessor.
   * - R6
     - Load flags changed meaning at the swap, so a load near the slot
       boundary marked the wrong bank or was cleared by the swap.
     - medium
     - Flag updates carry their bank; the update in the decision cycle is
       discarded; the last load that counts is stated in port cycles.
     - ``banks``: loads at cycles -3, -2, -1 and 0 around a slot start, each
       followed by a slot with one word missing.
   * - R7
     - Five sites fitted neither the floorplan nor the chain count.
     - medium
     - Pass-through pins over the SRAM row, bus over the SRAMs on M5 and M7,
       west strip at most 10 um, chain count fixed after ``SITES``.
     - Floorplan and global placement at three, four and five sites with the
       floorplan check; chain-length check on the placed design.
   * - R8
     - The lane's product tree did not fit one stage and could not match the
       rotator within 200 ps.
     - high
     - Stages cut by adder levels: each layer's two products (18 rows to 2),
       then the remaining eight rows, then the add, then the rounding.
     - Worst path of each lane and rotator stage after placement, the routed
       balance check, and the SLVT share.
   * - R9
     - A CORDIC phasor generator missed the phasor deadline and its cell
       budget.
     - medium
     - Octant folding, a 128-entry table and a first-order correction in four
       stages.
     - Phasor unit synthesized and timed alone at the slow corner, and the
       latency monitor.
   * - R10
     - The block took the whole IR-drop limit that it shares with the SoC.
     - medium
     - The block's share is 1.5%, fed at the integration notes' points on its
       M9 straps.
     - Sign-off drop check at the locked limit with those sources.
   * - R11
     - Lane columns were too full at three sites.
     - medium
     - The lanes share the whole band above the SRAM row; shared units move
       east of the row.
     - Floorplan and global placement at three and four sites with each lane
       region's density.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A refused swap kept ``phase_next``, so the same pilot error reported
       again in the next slot was added twice.
     - medium
     - On a refusal the loop reloads the next phase and slope from the active
       ones, then applies a pilot error of the same cycle.
     - ``loop``: refusal with a pilot error before and in the decision cycle.
   * - S2
     - Load flags survived a refused swap, so a bank mixing words of two slots
       could be swapped in later.
     - medium
     - A refusal clears the site's flags too; the flag update in the decision
       cycle is discarded.
     - ``banks``: a refused swap followed by a reload with a different word
       missing.
   * - S3
     - A core reset shorter than a ``clk_apb`` period could fall between two
       ``clk_apb`` edges, leaving the request high and the bus hung.
     - high
     - The status comes from a reset synchronizer clocked by ``clk_apb`` and
       cleared asynchronously by ``rst_core_n``, held for four ``clk_apb``
       edges after the reset ends.
     - ``apb_core_reset``: a core reset pulse between two ``clk_apb`` edges
       during a request.
   * - S4
     - A dropped vector one cycle after an accepted one advanced the angles
       and could swap the banks between the accepted subcarrier's two reads.
     - medium
     - Angles, group, read bank and enables are captured at acceptance; a
       load to a bank still being read is dropped.
     - ``drops``: a dropped slot start one cycle after an accepted vector.
   * - S5
     - A reset synchronizer whose output fell asynchronously reached
       synchronous-reset flops at different times, so an APB reset could leave
       a request high with half-reset data.
     - medium
     - Two plain flops follow the asynchronously cleared pair in every reset
       synchronizer, so assertion is synchronous and timed.
     - Timing of the reset paths in every mode, and ``apb_reset``.

Found during modelling and integration
======================================

Writing the reference model, the RTL and the testbench apart from each other
brought up these cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The completeness bit was formed from the previous cycle's flags, so a
       second slot start one cycle after a swap swapped the banks back.
     - medium
     - A decision clears the completeness bit together with the flags.
     - ``drops``: two slot starts in consecutive cycles after a full load.
   * - M2
     - A core reset pulse that ended before the bridge raised its request let
       the core perform the access, while the late status made the bridge
       answer with an error.
     - high
     - The core takes a request only after it has seen the core-in-reset
       status, brought into ``clk_core``, set and clear since its reset; the
       bridge completes normally once it has the acknowledge.
     - ``apb_core_reset``: pulses at ten ``clk_apb`` phases, with the outcome
       checked against the read-back.
   * - M3
     - The core's held read data was reset by a core reset while the
       acknowledge was still crossing, so a read completed normally with 0.
     - medium
     - The held read data has no reset.
     - ``apb_core_reset``: a read of ``INFO`` during a short core reset.
   * - M4
     - The specification had the bridge complete normally once the
       acknowledge was seen, even with the core-in-reset status set in the
       same cycle, while the bridge gives the status precedence. A transfer
       that the core had performed, but whose acknowledge had not come back
       before the status, ended with ``apb_pslverr``.
     - low
     - None in the RTL, which was frozen. The reset returns every register to
       its reset value, so the transfer has no effect either way, and the
       error tells software so. In test mode a core reset that no
       ``clk_core`` edge samples resets no register, and a write so ended
       may have been performed (interface, section Resets). The
       specification and the interface document now describe the precedence.
     - ``core_pulse_gain`` in ``apb_core_reset``: after every transfer that
       ends with an error, ``GAIN0`` must read its reset value.

First full pass
===============

The first whole sign-off of the routed block and the layout work around it
brought up these cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The locked limits gave the scan ports no budget in ``func`` and the
       functional ports none in ``shift``, while the SDC constrains every port
       in both modes. The ``sdc`` check failed on those 16 items, so the block
       could not be signed off.
     - high
     - The corrected limits give every port its budget in both modes and add
       the outline goal. They are copied unchanged, and the pending rows that
       they settle are gone.
     - ``sdc`` in run sdc1 and in the run of record full8, 21 of 21 items
       each.
   * - C2
     - The requirements have the copies of datapath registers come from
       placed timing, but they are written in the RTL, sized from a placed
       fanout report.
     - low
     - None. With the copies taken out of the RTL and the router's register
       copying switched on, the router made no copy, so 843 registers stayed
       over 24 loads. The copies stayed in the RTL for release 1.0. Release
       1.1 makes them in the flow instead (D1).
     - ``runs/07-register-copies.rst``; ``make check-fanout-placed`` and
       ``make check-routed`` on every layout.
   * - C3
     - ``constraints/jtx.sdc`` sources the sign-off command's helper from this
       machine, so the SoC top cannot read the constraints as handed over.
     - medium
     - ``make handoff`` writes each mode's SDC with every number resolved and
       the budgets' reference pins named, and reads the package back in a
       fresh timing session.
     - ``make handoff`` and ``make handoff-selftest``, which passes only when
       the read-back fails on an SDC naming a port the block lacks.
   * - C4
     - The Makefile and the flow's make include named the equivalence tool in
       a target and a build folder.
     - low
     - The target is ``equiv-place`` and the folder ``equiv``. The job's
       template comes from a variable of the tools' make include.
     - ``make tool-names`` in CI, which fails when a tracked file outside
       ``tools/`` names one of the four programs.
   * - C5
     - Sign-off's DRC draws 89 of the 442 windows of the die at each run, so
       no single run checks the whole layout.
     - medium
     - None in the layout. Draws with 22 further seeds, one at a time,
       found no marker beyond the stock rules and checked 321 windows. The
       121 never drawn, mostly over the SRAM row, are listed and remain
       unchecked.
     - ``scripts/drc_windows.py`` on the draws, ``runs/08-drc-coverage.rst``.

Release 1.1
===========

An integrator's reading of release 1.0 brought up these cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The requirements have the copies of datapath registers come from
       placed timing. Release 1.0 wrote them into the RTL, and only the
       router's own copying had been tried in their place (C2).
     - medium
     - A stage of the flow between the first placement and the scan stitch
       copies every datapath register over 20 loads and shares its loads out
       by place. The RTL copies are gone, and the placed and routed netlists
       are proved equal to the RTL in two jobs, for power-up states in which
       each copy starts as its source. Copies in synthesis from the placement
       were tried too and refused the registers behind clock gates.
     - ``runs/11-copies-from-placement.rst``; ``make check-fanout-placed``,
       ``make check-routed``, ``make equiv-place`` in CI and ``make
       equiv-final`` in ``make signoff``; ``make register-copies-selftest``.
   * - D2
     - Sign-off's DRC checks a fifth of the die's windows at each run, and
       121 windows of the 1.0 layout were never drawn.
     - medium
     - None in the layout. Draws of 45 further seeds on the layout of
       release 1.1 found no marker beyond the stock rules and checked 347 of
       its 425 windows. The 78 never drawn, 72 of them over the SRAM row, are
       listed and remain unchecked.
     - ``make drc-coverage``, ``runs/08-drc-coverage.rst``.
   * - D3
     - The Liberty views had not been compared with flat timing of the routed
       block, and were written from an SDC read as before the clock tree.
     - medium
     - The views are written with the tree marked as built (they came out
       unchanged). In ``func`` every data group agrees with flat timing
       within 3.7 ps at SS and FF but ``scan_in`` (12.7 ps, the port wire
       behind the pin) and the resets (up to 87.9 ps, a bound that ignores
       clock latency). ``shift`` is not compared where flat timing stops at
       clock gates held open. Both stay listed in the integration notes.
     - ``make views-compare`` and ``make views-compare-selftest``,
       ``runs/10-view-comparison.rst`` (runs views1 and views2).
   * - D4
     - The README named a tag for release 1.0, and a fresh clone of the
       repository holds no tag.
     - low
     - Releases are named by commit in the README's release table, with the
       run of record and the release run of each.
     - The README's release table.

Speed grade 1.2 GHz
===================

The plan for the speed grade ``jtx_1g2`` (section Speed grade 1.2 GHz of the
specification) was read against the requirements, the released
specification and the grade's limits, with the grade running at 833 ps
through traffic, a slot swap, a refused swap, a dropped slot start, a core
reset and scan shift. E6 came up at the first placed trial.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The SDC sets the scan ports' functional budget at 20% of the period,
       166.6 ps at 833 ps, and a limit of 167 ps would fail 66 scan ports by
       0.4 ps.
     - low
     - The grade's limits ask for 166 ps, and the SDC takes 20% of the
       period to the picosecond below (``$core_period / 5`` in whole ps).
     - The grade's whole sign-off run g-full1: ``sdc`` 21 of 21 items
       passed (``runs/14-signoff-1g2.rst``).
   * - E2
     - The added stages may not fit the 34 chains of at most 400 flops: a
       cut of the lane's stage 1 after its fourth level holds about 1,000
       flops a lane.
     - medium
     - Cuts where the rows are few, with the bits that the sign constant
       fixes left out: 1,261 registers in all, 9,073 after synthesis.
     - The chain check of the grade's layout: 34 chains of 47 to 338 flops
       in the trial (``runs/13-trial-1g2.rst``) and on the layout of
       g-full1, with the scan shift through every chain
       (``runs/14-signoff-1g2.rst``).
   * - E3
     - The phasor generator's stages had 49 to 110 ps of routed slack at
       1.0 GHz and miss 833 ps.
     - medium
     - Its terms are taken in two stages (the products with the gain's low
       and high bits, then their sum); the phasor reaches the rotator in
       cycle ``7+s``, inside its use window.
     - The placed trial (phasor stages +14.3 ps or better placed, +22.8 ps
       routed), the bench's ``loop`` and ``extremes`` runs at the grade's
       setting, and g-full1 (setup +11.0 ps at SS, the worst path from the
       weights port).
   * - E4
     - The locked goal allows 42,500 um2, so only the project's checks hold
       the grade to the 1.0 GHz outline and pins.
     - medium
     - The grade's flow takes jtx's die and core, and ``make check-dropin``
       compares its outline and every pin's direction, layer and shape with
       the 1.0 GHz block's LEF (jtx's placed DEF in CI); it fails on a copy
       with one pin moved by a track.
     - ``make check-dropin GRADE=jtx_1g2``: 1,018 of 1,018 pins and the
       outline equal to release 1.1's LEF on the routed layout of g-full1
       (``runs/14-signoff-1g2.rst``).
   * - E5
     - Added stages that moved the swap would move the load rules that the
       bench checks.
     - medium
     - The SRAM reads stay at cycles 2 to 4 and the swap decision at cycle
       1; the stages come after the reads.
     - The bench's ``banks`` run at the grade's setting, in ``make sim
       GRADE=jtx_1g2`` and in g-full1's bench and gate-level runs.
   * - E6
     - The plan has one more lane stage and one more rotator stage, the last
       sample in cycle 22. The locked bench reads the expected outputs cycle
       by cycle from the same case files for both grades, so every run
       failed with the sample one cycle late (trial 2).
     - high
     - The grade keeps the 1.0 GHz schedule at the ports (last sample in
       cycle 20): the lane moves work between its stages, the rotator's
       output register takes the rounding, and the added stages are inside
       the lanes' and the phasor generator's slack cycles.
     - Every bench run at the grade's setting (``make sim GRADE=jtx_1g2``,
       sign-off's bench of ``signoff/jtx_1g2.toml``): latency 20 cycles.

Release 1.2
===========

A reading of release 1.2 (commit e1dbdaa, runs of record full11 and g-full2),
without a run of the flow, brought up this case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The integration notes called the grades' registers and scan chains
       the same. ``jtx_1g2`` has 11,183 scan flops in chains of up to 338
       (g-full2), against 9,544 and 288 in ``jtx`` (full11), so a test
       program written for one grade shifts too few cycles for the other.
     - medium
     - The notes' section Speed grades states what the grades share (ports,
       pins, outline, the 34 chains, scan ports, schedule at the ports) and
       gives each grade's scan flops, longest chain and shift cycles per
       pattern.
     - The grade table of the integration notes, from the chain check of
       each grade's routed layout (``make check-routed``) in
       full12 and g-full3.

Spare cells and the metal revision
==================================

The plan for release 1.3 (section Spare cells and the metal revision of the
specification) was read against the requirements, the flow as released and
sign-off's frozen check. The reading followed the base through its stages,
scan shift, a reset, the project's own checks and a later functional ECO.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The floorplan stage removes a tie-high that drives nothing and
       replaces each tie-low with a new cell at its load, so the base would
       keep no revision pair to rewire.
     - high
     - The eight tie cells of the revision are dont_touch by instance name
       before the floorplan stage, and the spare stage places each pair side
       by side and FIXED. Their simulation models stay out of ``rtl/`` and
       ``tb/``.
     - The spare check of the routed layout (``make check-spares``), which
       counts the four pairs and the tie that drives each bit of
       ``INFO[7:4]``.
   * - G2
     - Islands made after the first placement would be placed again by the
       main global placement, which moves every cell that is not fixed. An
       island tied only to itself goes wherever density allows, away from its
       grid point and its unit.
     - medium
     - Islands are made after the main global placement, on legal sites
       within 6 um of their points, and are FIXED.
     - The spare check, which compares each island's place with its point.
   * - G3
     - A spare flop has its clock tied low, so the placed-design check finds
       an unclocked register and an unconstrained endpoint at its data pin,
       about 100 lines a grade, and CI fails.
     - medium
     - The project's timing checks know the spare flops by name and tie,
       count them, and still fail on any other unclocked register.
     - CI's placed-design check of both grades (``make place-check``) and
       its bad input (``make place-check-spares-selftest``).
   * - G4
     - The frozen check compares the ECO with a rebuild of the base, not with
       the base that was released. A later tool or setting can rebuild a
       different base, and the check still passes.
     - medium
     - The release of a base commits a digest of its routed layout, and the
       ECO stage fails where the rebuilt base differs from it.
     - The trial ECO of each grade (``make eco-trial``) with its check of the
       base digest, and ``make base-check-selftest``, which must fail on a base
       that differs from its digest.
   * - G5
     - The router reroutes the neighbours of touched nets and clock trunks as
       well. Hold slack at FF was +10.2 ps (full11) and +8.3 ps (g-full2),
       and no new cell may mend a miss.
     - high
     - The stage routes only the touched nets, holds the wiring of every
       other net, keeps a touched clock net on M4 to M7, and fails where the
       wiring of an untouched net changed.
     - The trial ECO's record in runs/ (nets rerouted against the change
       list) and its whole sign-off runs with ``[frozen]`` under the
       grade names, eco2 and g-eco2 (both SIGNOFF PASS, 9 and 10 nets
       rerouted, hold at FF +12.0 ps and +9.7 ps as in the bases).

Two points were weighed and left out. The ASAP7 technology LEF has no antenna
rules, so the stage's rule against antenna diodes costs nothing in this kit.
The locked bench compares ``INFO`` with ``SITES``, which holds at revision 0,
and changing that comparison is left to the later functional ECO that sets the
revision.

Release 1.3
===========

Release 1.3 (commit f0d3904, runs of record full13 and g-full4, trial ECOs
eco2 and g-eco2) was read without a flow run. F1 and G1 to G5 stood closed by
their records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - ``inv0`` of every island abuts the island's tie-low, and its input via
       lies one site from the tie's output via on the same M2 track, so the
       two cannot be kept apart once they are on two nets. An island has 14
       usable cells, and a unit island one usable inverter besides the
       multiplexer's.
     - low
     - The specification and the integration notes give the usable mix, and
       the change lists of revision 1 leave ``inv0`` alone. The next base
       puts a site between the ties and the logic cells.
     - The revision-1 change lists (``eco/jtx_rev1.eco``,
       ``eco/jtx_1g2_rev1.eco``), which route clean without ``inv0``. The
       next base's stage self-test, which is to connect an ``inv0``, is not
       written yet.
   * - H2
     - The drop of ``jtx_1g2`` rose to 10.13 of its 10.5 mV with its power
       nearly unchanged. A change that adds clock load in the SRAM channel
       between sites 1 and 2 can fail the grade.
     - medium
     - Traced from the runs' own results (``runs/22-ir-channel.rst``): the
       channel's second-level clock buffer ``clkbuf_5_4__f_clk_core`` draws
       29.2 uW at the far end of a VSS rail that has one via stack to M9,
       6.7 um away, since the strap at x 124.7 um carries stacks on 54 of
       the 156 rails. The next base keeps buffers above the leaf level out
       of the SRAM channels and puts stacks on every rail. Revision 1 adds
       no clock load in that channel.
     - The records h2-ir and h2-g-ir, and the revision-1 sign-off's IR check
       of ``jtx_1g2``.
   * - H3
     - The DRC draws of the 1.3 layouts reached 307 and 305 of the 425
       windows, with the last draws still adding windows.
     - medium
     - Listed as open. A metal change's draws must cover every window that
       holds its wiring (``make rev1-drc-coverage``).
     - The revision-1 draws, with the windows of the touched nets named.
   * - H4
     - The README's release paragraph ended without saying which releases
       were rebuilt where.
     - low
     - One sentence names the release rebuilt (1.1, on release 1.2's
       machine) and the run that shows it.
     - The README, section Releases.

Metal revision 1
================

The plan for release 1.4 (section Metal revision 1 of the specification) was
read against the requirements, the RTL of the input unit, the ECO stage, the
bench and sign-off's frozen check. The reading followed a clean rebuild, the
input stream after each kind of reset, the touched clock net at FF, the
revision edit and the bench comparison.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - Every make target synthesizes ``rtl/``, so with ``seen_start`` in the
       tree a clean checkout gives one more register, a new layout and a
       failed digest, and the ECO never starts.
     - high
     - ``rtl/``, ``model/``, ``tb/``, the cases and the flow stay those of
       release 1.3. Revision 1's changes are patches in ``eco/rev1/`` that
       ``make rev1-source`` applies to a copy in the build folder, and each
       grade's revision-1 configuration points its design, bench and
       ``files.synth`` at the copy.
     - ``make signoff`` from a fresh clone, which matches both bases to their
       digests before the stage runs. CI applies the patches and runs the
       patched bench at both grades.
   * - J2
     - The input unit's data and flag registers sit behind ``u_input_gate``
       (enable ``lyr_valid | rst``). A flop on that leaf samples a start
       vector's flags only if the next cycle has a vector too, so with
       vectors 10 cycles apart it never sets.
     - high
     - The flop takes a leaf of the ungated ``clk_core`` tree, named in the
       change list (``clknet_leaf_119_clk_core`` in ``jtx``,
       ``clknet_leaf_43_clk_core`` in ``jtx_1g2``).
     - The revision-1 bench at gate level in sign-off's gatesim (jtx_rev1,
       jtx_1g2_rev1), whose drops and prestart runs read ``VEC_DROPS`` after
       spacing drops that follow a start, and the equiv and rtl checks of
       the same runs.
   * - J3
     - The stage routes a touched clock net anew from its driver, and the
       leaves near the input unit clock the west strip's port registers,
       whose hold at FF has 8 to 10 ps.
     - high
     - The leaf is chosen from the base's timing so that its other sinks are
       internal registers with hold to spare. The stage reports each
       register of a rerouted clock net (arrival and hold at FF, before and
       after) and fails below the start's worst hold
       (``make eco-sinks-selftest`` shows it failing).
     - The stage's report in ``runs/21-rev1-change-lists.rst`` and the hold
       check of the revision-1 sign-off runs.
   * - J4
     - Moving a revision bit's loads gives the tie-high's pin a new VIA12 and
       leaves the tie-low's net without wiring, and ``[frozen]`` counts
       either as a change of M1.
     - medium
     - The two tie nets are excepted by name with their reason, and the
       revision edit alone went through the stage and ``[frozen]`` before
       the functional list was written.
     - The runs rev-frozen and g-rev-frozen (``frozen`` 9 of 9 on both
       grades, two nets rerouted each), ``runs/21-rev1-change-lists.rst``.
   * - J5
     - The bench ends at its first failing check, and the first ``INFO``
       read fails at once on the other revision, so "exactly these checks"
       is never shown.
     - medium
     - A carry-on patch (``eco/compare/carry_on.patch``) logs each failing
       check and goes on, and ``make rev1-bench-compare`` holds the list of
       mismatches to the ``INFO`` checks and the ``VEC_DROPS`` checks whose
       expected value differs between the two case sets.
     - The comparison's record in ``runs/21-rev1-change-lists.rst`` (29 and
       38 checks at both grades, exactly the expected ones).

Release 1.4
===========

Release 1.4 (commit 798968a, runs of record jtx_rev1 and jtx_1g2_rev1) was read
without a flow run. H1 to H4 and J1 to J5 stood closed by their records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - Four windows of ``jtx_1g2`` that hold revision 1's wiring (c3r7,
       c7r7, c8r7, c8r8) were never drawn in 19 draws, since sign-off
       weights its sample by signal wiring.
     - medium
     - Listed as open in release 1.4, beside the router's check of the whole
       layout. ``make drc-coverage DRC_START=DEF`` names every window that
       holds a supply wire, via or clock buffer that an earlier layout lacks,
       and fails while one is undrawn.
     - The DRC draws of base B and their window list in
       ``runs/27-run-of-record-1.5.rst``.
   * - K2
     - Revision 1's flop is outside scan, so a stuck fault on ``seen_start``
       or its gates is tested only functionally.
     - medium
     - Base B holds ``seen_start`` in the RTL (e5b1e87), on a scan chain.
     - The own chain check of base B, with no functional register off the
       chains, and the scan shift run (``runs/27-run-of-record-1.5.rst``).
   * - K3
     - The README's CI paragraph strung six runs on four commits together,
       with the current figure last.
     - low
     - The paragraph gives the current commit's time and machine first; the
       history stands in the runs table.
     - The README.

Base B
======

The plan for base B (revision 1 in the RTL, ``INFO[11:8]``, the islands' gap
and the SRAM channels' supply and clock tree) was read against the released
grid and clock scripts, the IR trace, the DRC draws of release 1.4, the
revision-1 patches and the bench comparison script.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The new stacks and any moved clock buffer lie in windows that sign-off
       seldom draws (c12r4 was never drawn in 12 and 19 draws of the 1.4
       layouts).
     - medium
     - Base B's record names every changed window against release 1.3's
       layout (all 425 in each grade, since the whole grid moved), and the
       draws go on until each is drawn or 20 further draws a grade have run.
     - ``runs/27-run-of-record-1.5.rst``, ``make drc-coverage DRC_START=...``.
   * - L2
     - A keep-out of the wide channels alone moves a fan-out buffer into a
       pair's own channel, where a rail has one stack up to 3.3 um away.
     - high
     - No clock buffer above the leaf level stands in any channel of the
       SRAM row, and each leaf or SRAM clock buffer there stands in a strap
       pair's 1.0 um gap (``flow/cts_post.tcl``).
     - ``make check-channel-clock`` on both grades and its self-test, which
       fails on release 1.3's ``jtx_1g2`` and on two bad copies; sign-off's
       ``ir`` check in the run of record (r15-jtx_1g2: 4.79 mV, was 10.13,
       ``runs/27-run-of-record-1.5.rst``).
   * - L3
     - A stack rule written for M8/M9 crossings asks for nothing in the
       channels, whose rows no M8 covers, and would pass release 1.3's grid.
     - high
     - Every rail has a stack under each M9 strap of its own net that covers
       it by a stack's width; the cause of the 102 short rails (the SRAM
       grid's 2 um halo) is mended in ``flow/pdn.tcl``.
     - ``rail_stacks`` of ``make check-floorplan`` on both grades, and
       ``make check-floorplan-selftest`` on release 1.3's grid made again by
       the same script (``runs/26-base-b.rst``).
   * - L4
     - Revision 1's bench tests the revision field and then range-tests the
       whole word, so one ``INFO`` read of 0x104 gives two failures.
     - low
     - Base B's bench compares ``INFO`` as one check a read, and the
       comparison counts each read once.
     - ``make bench-compare`` at both grades: 21 reads each way
       (``runs/26-base-b.rst``).
