=============================
Merapi-JTX integration notes
=============================

``jtx`` is a hardened block of 243.765 by 162.518 um. The SoC top carries
four instances, one per 100 MHz carrier. Ports and registers are specified in
the Merapi-JTX interface document, and the function in the Merapi-JTX
joint-transmission expander specification. Figures in this document come
from full12 (``jtx``) and g-full3 (``jtx_1g2``), the
whole sign-off runs on the layouts of release 1.3, or from the run or
file that is named with them. Supply and power figures come from r16-jtx and
r16-jtx_1g2, the run of record of base C (release 1.6). Figures of full9
(release 1.1) and of full10
and g-full1 (release 1.2) were measured on layouts without the spare cells.
The notes for release 1.0 are in the history of this file. What sign-off
leaves unchecked is listed in the Merapi-JTX README, Status.

Speed grades
============

The block comes in two speed grades, the configurations ``jtx`` (1.0 GHz,
the block of the requirements) and ``jtx_1g2`` (1.2 GHz). Both have the
module name ``jtx``, the same ports, pins, outline, functions and modes, the
same number of scan chains (34) on the same scan ports, and the same
schedule at the ports, so the top takes either into the same place without a
change to its floorplan, routing or logic. The grades differ in the clock
period of ``clk_core``, in the timing views, and in the flops behind the
ports. ``jtx_1g2`` has more pipeline registers, so its chains are longer,
and scan patterns and their shift count must be made for each grade (Scan of
the grades, below). In the table that follows, ``jtx`` figures come from
full10 (the run of record of release 1.1, whose layout release 1.2 rebuilt
byte for byte); ``jtx_1g2`` figures from g-full1, the grade's whole sign-off
run (Merapi-JTX run record Layout and sign-off of the speed grade jtx_1g2).

.. list-table::
   :header-rows: 1

   * - figure
     - ``jtx``
     - ``jtx_1g2``
   * - ``clk_core`` period; setup slack at SS, hold slack at FF
     - 1000 ps; +31.3 ps, +10.2 ps
     - 833 ps; +11.0 ps, +8.3 ps
   * - latency, ``lyr_valid`` to the last ``smp_valid``; subcarrier spacing
     - 20 cycles (20.0 ns); 10 cycles
     - 20 cycles (16.7 ns); 10 cycles
   * - power at the workload (TT), leakage
     - 49.2 mW, 1.09 mW
     - 57.4 mW, 1.08 mW
   * - static IR drop, block's share, at the feed points of section Supply
     - 0.92% (6.45 mV)
     - 1.10% (7.72 mV)
   * - outline and pins
     - 243.765 x 162.518 um, 1,018 pins (section Pins)
     - the same outline, and each of the 1,018 pins with the same
       direction, layer and shapes (``make check-dropin GRADE=jtx_1g2``)
   * - drop-in for the other grade
     - yes
     - yes
   * - clock latency, skew, port register skew at TT
     - 315 ps, 21.5 ps, 10.6 ps
     - 314 ps, 33.6 ps, 15.4 ps
   * - hand-off folder (``make handoff GRADE=...``)
     - ``build/flow/sites4/handoff/``
     - ``build/flow/jtx_1g2/handoff/``

The port budgets of section Port budgets hold for both grades in
picoseconds, so at 833 ps the block keeps less of each cycle for itself
(283 ps behind ``wgt_*``, the grade's worst setup path). Two numbers follow
the period: the functional budget of the scan ports on ``clk_core``, 20% of
the period to the picosecond below (200 ps, and 166 ps at 833 ps), and the
bound of ``rst_core_n`` in ``func``, one period. The SRAM figures are
estimates in both grades (section Supply and the README's status).

For ``jtx_1g2`` the slow and fast views were held against flat timing of its
routed block as for ``jtx`` (``make views-compare GRADE=jtx_1g2``, on the
layout of g-full1). In ``func`` they agree within 4.8 ps at both corners
(the next layer inputs), with three exceptions. ``lyr_data[75]`` (setup
10.5 ps tighter at SS, 5.8 ps at FF) and ``scan_in`` (12.0 ps and 6.4 ps)
have the longest port nets, 20 to 21 fF against a median of 6.6 fF, which
the view holds as a lumped pin capacitance; the resets are up to 54.0 ps
looser at SS, for the reason given
below. As for ``jtx``, ``shift`` was not compared where flat timing stops at
clock gates held open.

On the layouts of release 1.3, with the spares, the comparison ran again for
both grades (run record Layouts of release 1.3, section Views against flat
timing). The views of ``jtx`` agree in ``func`` within 7.9 ps at both
corners but for ``scan_in`` (12.6 ps at SS) and the resets (49.6 ps looser);
those of ``jtx_1g2`` within 3.8 ps at SS and 3.1 ps at FF but for
``lyr_data[91]`` (10.3 ps and 6.2 ps tighter), ``scan_in`` (11.2 ps and
6.1 ps) and the resets (117.0 ps looser at SS). The port nets' capacitances
were not measured again on these layouts.

Scan of the grades
------------------

All chains shift together, so a pattern takes as many shift cycles as the
longest chain holds flops. The figures come from the chain check of each
grade's routed layout (``make check-routed``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``jtx``
     - ``jtx_1g2``
   * - chains, scan ports
     - 34, ``scan_in[33:0]`` and ``scan_out[33:0]``
     - the same
   * - scan flops
     - 9,555
     - 11,188
   * - longest chain
     - 289
     - 338
   * - shift cycles per pattern
     - 289
     - 338
   * - run
     - full12
     - g-full3

In release 1.2 the layout of ``jtx`` had 9,544 scan flops with a longest
chain of 288 (full11), and that of ``jtx_1g2`` 11,183 and 338 (g-full2). The
spare flops are on no chain. The register copies are made from the first
placement, which the revision field's read logic moved a little, so
``jtx`` has 11 more copies and ``jtx_1g2`` 5 more than in release 1.2, and
a test program must take the figures of the release that it tests.

Views
=====

``make handoff`` writes the views into one folder,
``build/flow/sites4/handoff/``, from the routed database. ``MANIFEST`` in that
folder gives the commit and the size and checksum of each file. The target
ends by reading the netlist, the SPEF and the SDC of each mode back in a fresh
timing session, and fails on a read error or on a constraint whose object
matches nothing.

.. list-table::
   :header-rows: 1

   * - file
     - made from
     - left to the top
   * - ``jtx.gds``
     - the routed layout, merged with the standard-cell layouts
     - The eight ``fakeram_256x128`` SRAMs are empty cells, since the SRAM of
       the kit has no layout, and the top merges the layout of the real SRAM.
       Sign-off DRC checks 85 of its 425 windows of about 10 um at each
       run. The draws of further seeds and the windows that none reached are
       in the run record DRC coverage by further draws. Sign-off LVS traced
       the metal to the cell pins without extracting devices, and the kit has
       no antenna rules. Chip DRC and LVS are therefore the first complete
       checks of this layout.
   * - ``jtx.lef``
     - an abstract of the routed database, with the occupied layers bloated
       to the outline
     - The top places and routes nothing over the block on M1 to M9 (see
       Routing over the block).
   * - ``jtx_slow.lib``, ``jtx_typical.lib``, ``jtx_fast.lib``
     - a timing model of the routed database and its SPEF at SS, TT and FF,
       with the ``func`` SDC read as after the clock tree, propagated clocks
       and no source latency
     - Delay arcs and clock tree paths carry no derate, so the top applies
       its own. The setup and hold checks at the inputs already include the
       derate of the block (5%, and 10% on SRAM arcs). The views model
       ``func`` alone.
   * - ``jtx.v``
     - a flat netlist of the routed database
     - It holds the stitched scan chains and the SRAMs as ``fakeram_256x128``
       instances, without supply pins. The top supplies a simulation model
       of the SRAM.
   * - ``jtx.spef``
     - the parasitics extracted from the routed layout
     - One extraction serves all corners.
   * - ``jtx_func.sdc``, ``jtx_shift.sdc``
     - the SDC of each mode, with all numbers resolved, no file of the build
       machine referenced, and the budgets counted against a named register
       clock pin at the mean clock arrival of the block
     - They time the block from its netlist and SPEF, for example in a flat
       timing of the top. Where the top uses the Liberty views, its
       constraints replace the port budgets.

Each Liberty view is written in a session that holds its corner alone,
because a session with several corners gave the fast view the slow
clock-to-output. The SDC is read without its driving cell, because the model
writer would otherwise add the driver of the clock port to each arc.

Views against flat timing
-------------------------

The slow and fast views were held against flat timing of the routed netlist
and its SPEF in run views2 (``make views-compare``, described in the run
record Views against flat timing, section Layout of release 1.1). Each port
was timed once through a top that holds only the view and once flat, with the
same clocks, budgets, drivers, loads and 5% derates. A top that uses a view
cannot name the register clock pin that the budgets count from, so the
budgets were stated against the clock at the block's pin, with the pin's
clock arrival added to each number. The arrival added is the late one for a
maximum delay and the early one for a minimum delay, and it is subtracted for
an output.

.. list-table::
   :header-rows: 1

   * - clock
     - arrival at SS, early and late
     - arrival at FF, early and late
   * - ``clk_core``
     - 286.9, 336.3 ps
     - 164.1, 190.7 ps
   * - ``clk_apb``
     - 103.9, 121.1 ps
     - 53.9, 62.5 ps

In ``func`` the views agree with flat timing as follows. The figure is the
largest difference, view less flat, over the setup and hold slack of the
inputs, the latest and earliest arrival at the outputs, or the insertion
delay of the clocks.

.. list-table::
   :header-rows: 1

   * - ports
     - SS
     - FF
   * - ``lyr_*``, ``wgt_*``, ``plt_*``, ``ul_in_*``, APB in
     - within 3.1 ps
     - within 3.1 ps
   * - ``smp_*``, ``ul_out_*``, APB out, ``scan_out``
     - within 3.7 ps
     - within 3.5 ps
   * - ``scan_in``
     - -12.7 ps
     - -8.1 ps
   * - ``rst_core_n``, ``rst_apb_n``
     - +87.9 ps
     - +48.0 ps
   * - ``clk_core``, ``clk_apb`` insertion delay
     - within 2.5 ps
     - within 2.6 ps

The clock-to-output of ``jtx_fast.lib`` is that of FF (``smp_valid``
295.5 ps, against 295.3 ps flat and 564.4 ps in ``jtx_slow.lib``).

The view's setup checks at ``scan_in`` are up to 12.7 ps tighter than the
block and its hold checks up to 10.2 ps looser, because the view shows the
port net behind the pin as a lumped pin capacitance. The reset checks are up
to 87.9 ps looser, because the view counts the reset from the clock pin and
the reset bound of the block ignores clock latency.
The top therefore keeps treating both resets as asynchronous. The timer
applies no derate to the insertion delay of a view, so a top that balances
its tree to these delays adds its own (5% is about 17 ps at SS).

The views model ``func`` alone and do not serve ``shift``. There the top
times the block from its netlist and SPEF with ``jtx_shift.sdc``. Note that
the timer then passes no clock edge through a clock gate whose test enable
is held at 1, so most scan chains are left untimed there. Sign-off times
them.

Pins
====

Layer input, weight load, pilot errors, ``clk_core`` and ``rst_core_n`` are on
the west edge, with ``clk_core`` near the middle. Samples are on the east
edge. APB, ``clk_apb`` and ``rst_apb_n`` are on the north edge west of the
uplink bus, and the scan pins are on the south edge west of the SRAMs. Signal
pins are 24 nm wide and 84 nm deep, on M4 on the east and west edges and on M5
on the north and south edges. The supply pins are described under Supply.

The uplink bus runs straight through. ``ul_in_data`` is on the south edge over
the east half of the SRAM row, bit 0 westmost, with ``ul_in_valid`` east of
bit 255. Each ``ul_out`` pin is on the north edge at the x of its ``ul_in``
pin, so the bus keeps the neighbours' bit order with no crossing on either
side. The sides and the bit order hold for an instance placed in R0.

The table is generated from the routed DEF by ``scripts/pin_table.py``, which
fails when a ``ul_out`` pin is not at the x of its ``ul_in`` pin. Positions
are pin centres in um from the south-west corner of the block, x on the north
and south edges and y on the east and west edges. First and last are the
positions of the lowest and the highest bit.

.. include:: pin_table.rst

Port budgets
============

Budgets are given in ``constraints/jtx.sdc`` and ``signoff/jtx.limits.toml``.
Each counts from the mean clock arrival at the registers of the block, and all
minimum delays are 0 against the same reference. An input budget is the latest
time after the clock edge at which the top delivers the input to the pin. An
output budget is the time that the top keeps for itself, from the pin to its
register, before the next edge. The port register skew was 10.6 ps in full9,
within the 30 ps of the specification and the 50 ps that sign-off allows.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
     - driver or load
   * - ``lyr_*`` in
     - ``clk_core``
     - 400 ps
     - 400 ps
     - ``BUFx4_ASAP7_75t_R``
   * - ``wgt_*`` in
     - ``clk_core``
     - 550 ps
     - 550 ps
     - ``BUFx4_ASAP7_75t_R``
   * - ``plt_*`` in
     - ``clk_core``
     - 500 ps
     - 500 ps
     - ``BUFx4_ASAP7_75t_R``
   * - ``ul_in_*`` in
     - ``clk_core``
     - 500 ps
     - 500 ps
     - ``BUFx4_ASAP7_75t_R``
   * - ``smp_*`` out
     - ``clk_core``
     - 450 ps
     - 450 ps
     - 10 fF
   * - ``ul_out_*`` out
     - ``clk_core``
     - 450 ps
     - 450 ps
     - 10 fF
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata`` in
     - ``clk_apb``
     - 4 ns
     - 4 ns
     - ``BUFx4_ASAP7_75t_R``
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` out
     - ``clk_apb``
     - 4 ns
     - 4 ns
     - 10 fF
   * - ``scan_in[33:1]`` in
     - ``clk_core``
     - 200 ps
     - 2 ns
     - ``BUFx4_ASAP7_75t_R``
   * - ``scan_out[33:1]`` out
     - ``clk_core``
     - 200 ps
     - 2 ns
     - 10 fF
   * - ``scan_in[0]`` in
     - ``clk_apb``
     - 2 ns
     - 2 ns
     - ``BUFx4_ASAP7_75t_R``
   * - ``scan_out[0]`` out
     - ``clk_apb``
     - 2 ns
     - 2 ns
     - 10 fF
   * - ``rst_core_n`` in
     - asynchronous
     - 1 ns
     - 10 ns
     - ``BUFx4_ASAP7_75t_R``
   * - ``rst_apb_n`` in
     - asynchronous
     - 10 ns
     - 10 ns
     - ``BUFx4_ASAP7_75t_R``
   * - ``scan_en``, ``test_mode`` in
     - static
     - held at 0
     - held at 1
     - ``BUFx4_ASAP7_75t_R``
   * - ``clk_core``, ``clk_apb`` in
     -
     -
     -
     - ``BUFx4_ASAP7_75t_R``

The reset bounds are maximum delays from the pin without clock latency, to
the synchronizers in ``func`` and through their bypass to the registers in
``shift``. The top treats both resets as asynchronous.

The block meets hold at its inputs with a minimum delay of 0 and little to
spare. In full9 the worst margins at FF were ``ul_in_data[248]`` into the
south pass-through register (10.2 ps), ``apb_paddr[9]`` into the bridge
(11.9 ps) and ``scan_in[3]`` into its chain (17.7 ps), so no input may change
before the mean clock arrival at the block's registers.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - uncertainty (setup, hold)
     - mean arrival at SS, TT, FF (full9)
   * - ``clk_core``
     - 1.0 ns
     - 10 ns
     - 30 ps, 10 ps
     - 314.5, 228.7, 179.6 ps
   * - ``clk_apb``
     - 10 ns
     - 10 ns
     - 30 ps, 10 ps
     - 113.0, 78.3, 58.8 ps

``clk_core`` and ``clk_apb`` are asynchronous to each other. Inside the block
each crossing passes through a two-stage synchronizer or is held stable by the
four-phase APB handshake, and each direction is bounded to one ``clk_core``
period. Each data port is timed against one clock, so the top declares the
two clocks asynchronous and needs no phase relation between them.

The Liberty views give the insertion delay of each clock pin as the earliest
and the latest arrival at the clock sinks of the block
(``min_clock_tree_path`` and ``max_clock_tree_path``), as tables against the
transition at the pin. The table gives the rising edge at a transition of
20 ps.

.. list-table::
   :header-rows: 1

   * - view (corner)
     - ``clk_core`` earliest
     - ``clk_core`` latest
     - ``clk_apb`` earliest
     - ``clk_apb`` latest
   * - ``jtx_slow.lib`` (SS, 0.63 V, 100 C)
     - 284.2 ps
     - 340.3 ps
     - 83.7 ps
     - 93.7 ps
   * - ``jtx_typical.lib`` (TT, 0.70 V, 25 C)
     - 206.8 ps
     - 249.1 ps
     - 62.9 ps
     - 69.6 ps
   * - ``jtx_fast.lib`` (FF, 0.77 V, 0 C)
     - 161.5 ps
     - 195.9 ps
     - 50.1 ps
     - 55.1 ps

These are the views that ``make views`` wrote from the layout of full9 with
its clock tree built. The timing arcs of the views already contain the clock
tree of the block, so the top must not add these delays to them. They serve
the clock tree of the top, which should reach the clock pin of the block
earlier than the neighbouring registers by about this insertion delay.
Without that, the inputs fail hold, because the hold checks of the views at
the ``clk_core`` inputs are large. For ``lyr_data`` they are up to 199 ps at
SS (``jtx_slow.lib``) and 130 ps at FF (``jtx_fast.lib``), at zero
transitions.

Resets
======

Both resets are active low, asserted asynchronously and released through a
synchronizer in their domain. The logic behind each synchronizer uses
synchronous reset, so a reset acts only while the clock of its domain runs.
After power-up the outputs of a domain are unknown until its clock has given
three edges with its reset low, and ``ul_out_data`` until two cycles of input
have passed. ``scan_en`` and ``test_mode`` must be held at 0 in function,
because ``test_mode`` bypasses the reset synchronizers of both domains. The two resets may be
applied in either order or alone, with the effects below, as in the
Merapi-JTX interface document, Resets.

.. list-table::
   :header-rows: 1

   * - event
     - at the ports
   * - ``rst_core_n`` low
     - From the third ``clk_core`` edge that samples it low, ``smp_*`` and
       ``ul_out_valid`` are 0, and the layer, weight and pilot inputs are
       ignored. ``ul_out_data`` still follows ``ul_in_data`` two cycles later,
       since its registers have no reset. Once the core-in-reset status of
       the bridge is set, two ``clk_apb`` edges after ``rst_core_n`` falls,
       each APB transfer ends with ``apb_pready`` and ``apb_pslverr`` high and
       ``apb_prdata`` at 0. The registers return to their reset values, so no
       access leaves an effect. The SRAM contents stay but are not used until
       each site has been loaded and swapped again.
   * - ``rst_core_n`` high again
     - The core inputs accept transfers from the fifth ``clk_core`` edge that
       samples it high. An APB transfer whose setup cycle is at the fifth
       ``clk_apb`` edge that samples ``rst_core_n`` high, or later, is
       handled normally, and one set up earlier ends with ``apb_pslverr``.
   * - ``rst_apb_n`` low
     - From the third ``clk_apb`` edge, ``apb_pready``, ``apb_pslverr`` and
       ``apb_prdata`` are 0 and ``apb_psel`` is ignored. An access that the
       reset cuts off is performed once or not at all, without a response,
       and never after the fourth ``clk_apb`` edge after ``rst_apb_n`` falls.
       The ``clk_core`` ports are not affected.
   * - ``rst_apb_n`` high again
     - A transfer is accepted when its setup cycle is at the fifth ``clk_apb``
       edge that samples the reset high or later, once any access still in
       the core has been acknowledged.

With ``test_mode`` at 1 and ``scan_en`` at 0, the reset synchronizers of the
core and of the bridge are bypassed, and each domain is in reset exactly while
its reset input is low. The bridge's core-in-reset status keeps its
synchronizer, so the APB port meets a core reset as the table gives, with the
same edge counts. A core reset that no ``clk_core`` edge samples leaves the
core as it was, but the status still ends a transfer that it meets with
``apb_pslverr``, and a write so ended may have been performed. Releases 1.3
to 1.5 bypass the status too, and there an APB transfer that meets a core
reset in test mode can wait for ``apb_pready`` until ``rst_apb_n`` is asserted
(section Telling the dies apart).

Supply
======

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - supply pins
     - 42 VDD and 42 VSS straps on M9, vertical, 1.2 um wide, from about
       y = 1.1 um to 161.2 um
     - ``jtx.lef``
   * - strap positions
     - at a pitch of 5.76 um, VSS centred at 2.939 + 5.76k um and VDD at
       5.139 + 5.76k um (k = 0 to 41)
     - ``jtx.lef``
   * - feed points
     - every strap at y = 20, 60, 100 and 140 um, 168 points for each net
     - ``signoff/feed.toml``
   * - static drop limit
     - 3% a rail (21 mV of 0.7 V), of which 1.5% (10.5 mV) is the block's and
       1.5% the SoC's up to the feed points
     - ``signoff/jtx.limits.toml``
   * - static drop of the block
     - 0.71% (4.99 mV) on VDD and 0.53% (3.73 mV) on VSS in ``jtx``, 0.67%
       (4.69 mV) on VDD and 0.63% (4.43 mV) on VSS in ``jtx_1g2``, at TT with
       the power of the workload, fed at ideal sources on the feed points
     - r16-jtx, r16-jtx_1g2
   * - current
     - about 71 mA per instance at TT (49.5 mW at 0.7 V), 83 mA in
       ``jtx_1g2`` (57.9 mW)
     - r16-jtx, r16-jtx_1g2

Base B (release 1.5) moved the straps: releases 1.0 to 1.4 had 33 VDD and
34 VSS straps at a pitch of 7.2 um (VSS at 2.339 + 7.2k um, VDD at
4.539 + 7.2k um), fed at 132 and 136 points. A top that holds an earlier
release must take the new positions from base B's LEF and feed points. Base C
(release 1.6) keeps them.

The SoC must feed each strap at all four points, because sign-off of the
block takes these points as its only sources. The grid of the SoC must keep
its drop up to the points within 1.5% at the typical corner, with the current
of all four instances.

Routing over the block
======================

The LEF obstructs M1 to M9 and the six threshold-voltage implant layers over
the whole outline, so the top can route nothing over the block below Pad.
This holds for M8 and M9 too, although inside the block M8 carries straps
only over the SRAM row (south of y = 81 um in the routed DEF) and M9 leaves
3.8 um between strap pairs. Offering that room would take an abstract
with obstructions cut to the shapes, which this LEF does not have. Pad, the
kit's layer above M9, is not obstructed, so the rails of the SoC can reach the
feed points only from Pad through V9. Nets that cross the area of the block
route around it, except the uplink bus, which passes through.

Power
=====

.. list-table::
   :header-rows: 1

   * - figure
     - one instance
     - four instances
     - run
   * - power at the workload, TT
     - 49.5 mW
     - 198 mW
     - r16-jtx
   * - of which the eight SRAMs
     - 34.6 mW
     - 138 mW
     - r16-jtx
   * - leakage
     - 1.08 mW
     - 4.31 mW
     - r16-jtx

The workload is the sustained run of the testbench, with 2,000 subcarriers at
one every 10 cycles on all four sites, weight loads and pilot errors, and the
uplink bus valid a quarter of the time with random data. Its activity comes
from a simulation without cell delays, so glitch power is left out.

The SRAM is ``fakeram_256x128`` of the kit, whose only timing view is typical
and whose power is not that of a real SRAM. Its arcs get twice the derate of
the logic at each corner, and full9 counts each SRAM at the power of its
Liberty view at the workload (2.8 mW) plus the 1.5 mW that the limits give it.
Timing through the SRAMs, the power and the static drop are therefore
estimates, and they must be checked again with the views of the real SRAM.

Scan
====

The block has 34 scan chains, stitched by placement. Chain 0 holds the
``clk_apb`` flops, and the others are on ``clk_core``. The table gives the
chains of ``jtx`` in full9, 9,544 flops in all, from the chain report of the
placement (``scan_chains.rpt``). The totals of both grades are in section
Speed grades, Scan of the grades. The spare flops are on no chain. The
project's check of the routed layout (``make check-routed``) finds every scan
flop stitched, and the scan shift simulation passes through every chain.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0
     - ``clk_apb``
     - 47
   * - 1, 5, 10, 15, 19, 24, 29
     - ``clk_core``
     - 287 each
   * - 2 to 4, 6 to 9, 11 to 14, 16 to 18, 20 to 23, 25 to 28, 30 to 33
     - ``clk_core``
     - 288 each

``scan_in[k]`` feeds the first flop of chain ``k`` and ``scan_out[k]`` comes
from its last. In shift, ``scan_en`` and ``test_mode`` are 1 and both clocks
run at 100 MHz. The clock gates are then open through their test enable, and
the reset synchronizers of both domains are bypassed, so the tester must hold
both resets high. With ``test_mode`` at 1 and ``scan_en`` at 0 the block
captures as in function, with each reset acting directly on its domain. The
bridge's core-in-reset status is not bypassed. Its four flops on ``clk_apb``
are off the chains, so after shift the status is clear, and a pattern that
pulses ``rst_core_n`` sees it set from the second ``clk_apb`` edge and clear
at the fourth edge after the release, as in function. Shift met setup by 5.64 ns at SS
(full9). The chains are described by the netlist alone, and the hand-off holds
no test patterns.

Spare cells and the metal revision
==================================

From release 1.3 both grades carry islands of spare cells and a metal
revision field, so that a later functional change can be made in metal alone.
Such a change keeps the outline, the pins, the supply straps and the feed
points, so the floorplan, routing and supply of the top stay as they are. The
hand-off package is delivered again with the change.

Islands
-------

The block holds 51 islands. Positions are in um from the south-west corner of
the block, as in section Pins, and each island lies within 6 um of its point.

.. list-table::
   :header-rows: 1

   * - islands
     - points
     - count
   * - over the logic north of the SRAM row
     - x = 12.5 to 237.5 in steps of 25, at y = 87.5, 112.5 and 137.5
     - 30
   * - beside the SRAMs and east of the row
     - x = 62.5 (between the SRAM pairs of sites 0 and 1), 87.5 (in the
       channel of site 1), 112.5 (between the pairs of sites 1 and 2) and
       237.5 (east of the row), at y = 12.5, 37.5 and 62.5
     - 12
   * - beside a unit
     - one each for the APB bridge, the register file, the input unit, the
       bank control of each site, the rotation loop and the output stage
     - 9

Each island holds the same cells, all LVT, with their inputs tied so that no
output toggles and their outputs left open. Every island holds these cells:

.. list-table::
   :header-rows: 1

   * - cells
     - library cell
     - count
   * - inverter
     - ``INVx1_ASAP7_75t_L``
     - 2
   * - buffer
     - ``BUFx4_ASAP7_75t_L``
     - 1
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
   * - AOI22, OAI22, XOR2
     - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``, ``XOR2x1_ASAP7_75t_L``
     - 1 each
   * - 2:1 multiplexer, made of an AO22 and an inverter
     - ``AO22x1_ASAP7_75t_L``, ``INVx1_ASAP7_75t_L``
     - 1
   * - flip-flop without scan
     - ``DFFHQNx1_ASAP7_75t_L``
     - 1

The names of the cells and nets, the rules of placement and the rules of the
ECO stage are given in the specification, section Spare cells and the metal
revision. A spare flop that an ECO puts to use is on no scan chain, and that
ECO lists it as untested by scan. Section Metal revision 1 gives the cells
that an ECO can use on this base.

Metal-only change
-----------------

.. list-table::
   :header-rows: 1

   * - a metal-only change may alter
     - it holds
   * - the signal wiring of the nets that it touches, on M2 to M7 and the
       vias V1 to V7
     - every cell and its place, the fill, M1, M8 and M9, the wiring of every
       other net, the outline, the ports and the pins

Reading the metal revision
--------------------------

Software reads the metal revision of a die with an APB read of ``INFO``
(offset 0x008). Bits [7:4] hold the revision, bits [11:8] the base revision
and bits [3:0] the number of sites (4). Each metal-only change sets a
revision of its own, and section Base B gives the values of the released
dies.

Metal revision 1
================

Release 1.4 is metal revision 1 of both grades, made in metal alone on the
base of release 1.3. ``VEC_DROPS`` no longer counts the layer vectors that
arrive before the first symbol or slot start after a core reset. These vectors
are still dropped and their flags still act, and drops for spacing or overrun
after that start are counted as before. Every other register, output and
cycle is that of release 1.3. The rule and its reason are given in the
Merapi-JTX specification, section Metal revision 1, and the registers in the
Merapi-JTX interface document, section Registers.

Telling the revisions apart
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - revision 0
     - revision 1
   * - release
     - 1.3
     - 1.4
   * - ``INFO[7:4]``
     - 0
     - 1
   * - ``INFO`` at four sites, both grades
     - 0x4
     - 0x14
   * - ``VEC_DROPS`` after a core reset, until the first start
     - one count for each vector
     - 0

Software must take the number of sites from ``INFO[3:0]`` alone, because
``INFO`` as a whole differs between the revisions.

Hand-off
--------

The change is made in the signal wiring on the base of release 1.3, so the
LEF, the pins, the outline, the supply straps and feed points, the scan chains
and the scan ports are those of release 1.3. The top keeps its floorplan,
routing, supply and chain description. The GDS, the netlist, the SPEF and the
timing views are written again from the routed layout of revision 1 and
delivered in its hand-off package.

Spare cells
-----------

In the base of release 1.3, ``inv0`` of every island abuts the island's
tie-low and cannot be used (Merapi-JTX specification, section Spare cells and
the metal revision). The usable mix of an island is therefore 14 cells:
``inv1``, ``buf0``, ``nand0`` and ``nand1``, ``nor0`` and ``nor1``, ``aoi0``,
``oai0``, ``xor0``, the multiplexer's ``muxao`` and ``muxinv``, ``dff0`` and
the two ties. A unit island, like every other, has one usable inverter
besides the multiplexer's inverter, and a change can take ``muxinv`` as a
second inverter only by giving up the multiplexer.

.. list-table::
   :header-rows: 1

   * - figure
     - ``jtx``
     - ``jtx_1g2``
   * - spare cells used, by island and kind
     - island ``g02_4``: ``dff0``, ``muxao``, ``nand0``, ``nand1``, ``inv1``
     - island ``g01_3``: ``dff0``, ``muxao``, ``nand0``, ``nand1``,
       ``inv1``, ``muxinv``
   * - spare cells left
     - 760 of 765: 50 flops, 50 AO22, 100 NAND2, 152 inverters (51 of them
       ``inv0``)
     - 759 of 765: as ``jtx``, with 151 inverters
   * - clock leaf of the flop
     - ``clknet_leaf_119_clk_core``
     - ``clknet_leaf_43_clk_core``
   * - setup slack at SS, hold slack at FF
     - +35.2 ps, +12.0 ps
     - +9.0 ps, +9.7 ps
   * - static IR drop, block's share
     - 0.82% (5.72 mV)
     - 1.45% (10.13 mV)
   * - run
     - jtx_rev1, the release run of release 1.4, with the spares from
       ``make rev1-check-spares``
     - jtx_1g2_rev1, the same

Scan and test
-------------

The spare flop that holds ``seen_start`` is on no scan chain. Apart from the
synchronizers, it is the one functional register of the block off the chains,
so ATPG sees it as a non-scan flop. It powers up unknown and is cleared by the
core reset, which acts on it directly in capture with ``test_mode`` at 1. It
gates the event of the ``VEC_DROPS`` counter, so patterns made from the
netlist of release 1.3 can fail on revision 1 and are made again from its own
netlist.

Base B
======

Release 1.5 is base B of both grades, a new base made from all layers. Its
RTL counts dropped layer vectors as metal revision 1 does, in a register on a
scan chain, and ``INFO[11:8]`` reads its base revision, 1. The metal revision
is 0 again. Every other register, output and cycle is that of revision 1
(Merapi-JTX specification, section Base B).

Telling the dies apart
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
     - release 1.5
     - release 1.6
   * - base, metal revision
     - base of release 1.3, 0
     - base of release 1.3, 1
     - base B, 0
     - base C, 0
   * - ``INFO`` at four sites, both grades
     - 0x004
     - 0x014
     - 0x104
     - 0x204
   * - ``VEC_DROPS`` after a core reset, until the first start
     - one count for each vector
     - 0
     - 0
     - 0
   * - ``seen_start``
     - none
     - spare flop, not on a scan chain
     - scan flop on a ``clk_core`` chain
     - scan flop on a ``clk_core`` chain
   * - bridge's core-in-reset status in test mode
     - bypassed
     - bypassed
     - bypassed
     - synchronized, as in function
   * - APB transfer that meets a core reset in test mode
     - can wait for ``apb_pready`` until ``rst_apb_n`` is asserted
     - the same
     - the same
     - ends with ``apb_pslverr``, as in function; a write so ended may have
       been performed where no ``clk_core`` edge samples the reset (section
       Resets)

Software must take the number of sites from ``INFO[3:0]`` alone and tell the
dies apart by ``INFO[11:4]``. A driver that handles ``VEC_DROPS`` after a reset
sees the same counts on releases 1.4 to 1.6.

Scan and test of base B
-----------------------

``seen_start`` is on a scan chain in base B, so no functional register is off
the chains and ATPG sees it as any other scan flop. The netlist and the chains'
contents differ from those of releases 1.3 and 1.4, so scan patterns must be
made anew from base B's netlist of each grade. Patterns of release 1.4 do not
serve, because they take the flop as non-scan.

Spare cells and supply of base B
--------------------------------

Each island of base B parts its ties from its logic cells by an empty site,
so all 15 cells of an island can be used by a metal change, ``inv0`` among
them: two inverters besides the multiplexer's in every island. The islands
keep their points, mix and names. No spare cell is used in base B, so every
spare flop is unclocked and off the chains, as in release 1.3.

The M9 straps, which are the block's supply pins, stand at a pitch of 5.76 um
in base B (section Supply). Signal pins, their order and the outline are those
of release 1.4, so base B drops into the same slot, with the top's feed
points moved to the new straps.

Base C
======

Release 1.6 is base C of both grades, a new base made from all layers. Its
RTL keeps the bridge's core-in-reset status synchronized to ``clk_apb`` in test
mode (section Resets), and ``INFO[11:8]`` reads its base revision, 2. Every
other register, output and cycle is that of base B, and the layout keeps base
B's outline, signal pins, chains, islands, revision pairs, grid and clock
keep-out (Merapi-JTX specification, section Base C). The netlist is new, so
scan patterns are made from base C's own netlist of each grade.
