Supply drop in the SRAM channels of jtx_1g2
===========================================

Question: why does the static drop of ``jtx_1g2`` on release 1.3's base
reach 10.13 mV of its 10.5 mV limit (H2 of the design review), against 7.72 mV at
nearly the same power in release 1.2 and 5.72 mV in ``jtx`` at 17% less
power?

The runs are sign-off's own power and ir checks on the base layouts of both
grades, one after the other, on the working checkout of 963c109, with three
threads each:

- h2-g-ir (``jtx_1g2``): ``signoff run signoff/jtx_1g2.toml --only power,ir
  -j 3 --out build/h2/g-ir``, power 273 s and ir 413 s.
- h2-ir (``jtx``): ``signoff run signoff/jtx.toml --only power,ir -j 3 --out
  build/h2/ir``, power 295 s and ir 435 s.

Both ended SIGNOFF PARTIAL with power and ir passed, and their figures equal
those of g-full4 and full13. The two DEF files had the same checksums after
the runs as before. The ir items of ``report.json``:

.. code-block:: text

   h2-g-ir  drop/VDD  1.3404 % (at most 1.5), 9.38 mV at _14600_ (171.531, 43.47)
   h2-g-ir  drop/VSS  1.4467 % (at most 1.5), 10.1 mV at clkbuf_5_4__f_clk_core (124.2, 36.72)
   h2-ir    drop/VDD  0.80643 % (at most 1.5), 5.64 mV at site[1].u_bank.u_sram1.u_ram (103.308, 43.176)
   h2-ir    drop/VSS  0.81757 % (at most 1.5), 5.72 mV at site[3].u_bank.read_group[3]$_DFFE_PP_ (149.661, 5.94)

The rest of this record comes from each run's ``ir/VDD.voltage.csv``,
``ir/VSS.voltage.csv``, ``power/instances.tsv`` and ``parasitics/TT.spef``,
read with the routed DEF by ``scripts/drop_neighbourhood.py``. Channels are
named by the SRAMs beside them. The wide channel between sites 1 and 2
spans x = 111.7 to 126.8 um and the one between sites 2 and 3 x = 169.3 to
184.4 um, with the rows of each about 11.1 um wide. Both run from the core's
south edge up to the top of the SRAM row at y = 85.1 um.

Grid over the wide channels
---------------------------

The grid is the same in both grades (the special nets of the two DEFs are
identical). In the channels the M1 and M2 followpins (18 nm each, joined by
V1 along their length) are fed only by stacks from M2 up to the M9 straps
above them. A stack has two cuts at every via level but V5, which has one,
so it is about 46 ohm by the kit's resistances as sign-off takes them. The
rails are about 27.9 ohm/um. The M5 straps (2.88 um pitch) and the M8
straps (10.8 um pitch) of the SRAM grid stand over the SRAMs only, and M6
and M7 carry only the stacks' landing pads, so nothing else crosses the
channels' rows. The M9 straps are 1.2 um wide, 1.0 um apart in each pair,
and the pairs repeat every 7.2 um. The feed points are on
every strap at y = 20, 60, 100 and 140 um, and the nearest to the worst VSS
point are (124.739, 20) at 16.7 um and (117.539, 20) at 18.0 um.

.. list-table::
   :header-rows: 1

   * - channel
     - rows (x, um)
     - VDD straps over the rows, stacks of 156 rails
     - VSS straps over the rows, stacks of 156 rails
   * - sites 1 and 2
     - 113.670 to 124.794
     - 119.739: 156
     - 117.539: 156, 124.739: 54
   * - sites 2 and 3
     - 171.288 to 182.358
     - 177.339: 156
     - 175.139: 156, 182.339: 156

The VDD straps at 112.539, 126.939, 170.139 and 184.539 um lie beyond the
rows and feed no rail there, so every VDD rail of a wide channel has one
stack, 5.0 um from its east end and 6.1 um from its west end. The VSS strap
at 124.739 um overlaps the rows of its channel by 0.655 um and carries
stacks on only 54 of the 156 VSS rails. The other 102 rails, the one at
y = 36.72 um among them, reach their only stack at 117.539 um over up to
7.3 um of rail.

Cause
-----

The worst VSS point is the clock buffer ``clkbuf_5_4__f_clk_core`` itself,
at the east end of the rail at y = 36.72 um, 6.66 um from that rail's only
stack. The buffer draws 29.21 uW (41.7 uA), of which 22.48 uW is
switching, and that is 98% of the current of the cells on the rail. The
drop along the rail in h2-g-ir shows where the 10.13 mV comes from:

.. code-block:: text

   x (um)    VSS (mV)   pin
   113.724   2.51       PHY_EDGE_ROW_131_5_Left_2364
   116.748   2.51       FILLER_131_2121
   119.124   4.56       FILLER_131_2165
   121.635   7.38       rebuffer1589
   123.687   9.56       _24125_
   124.200   10.13      clkbuf_5_4__f_clk_core

About 7.6 mV lies along 6.7 um of rail and about 2.0 mV in the one stack
(42.5 uA through 46 ohm). The strap and the feed points add only about
0.5 mV, since the stacks of the rails 0.54 um above and below, at the same
strap, read 0.50 to 0.72 mV. Those two rails, with the same flops beside the
buffer, peak at 0.52 and 1.18 mV. The drop is therefore local to one rail
and set by one cell, not by the block's power. In h2-ir the same rail holds
seven cells that draw 2.5 uW, and it reads 1.06 mV at the same point.

In both grades the buffer drives leaf buffers and has five buffers between
it and the clock pin. At that level the tree of ``jtx_1g2`` has five
fan-out buffers (``clkbuf_5_1__f``, ``_2__f``, ``_3__f``, ``_4__f`` and
``_6__f``, 18.7 to 36.3 uW, 8 to 22 sinks each), four of which are the
grade's four heaviest standard cells, and two of them stand in the wide
channels. In ``jtx`` no buffer of that level draws more than 13.8 uW.

.. list-table::
   :header-rows: 1

   * - ``clkbuf_5_4__f_clk_core`` (BUFx12f)
     - h2-ir (``jtx``)
     - h2-g-ir (``jtx_1g2``)
   * - place
     - (41.7, 145.4) um, logic band, north-west
     - (124.2, 36.6) um, east end of a row in the channel of sites 1 and 2
   * - driven by
     - ``clkbuf_4_0__f_clk_core``, BUFx12f
     - ``clkbuf_4_4_0_clk_core``, BUFx3, at (123.8, 32.0) um
   * - sinks
     - 3 leaf buffers (``clkbuf_leaf_26`` to ``28``) at x = 32.4 to 48.8 um,
       y = 147.6 to 149.2 um
     - 10 leaf buffers (``clkbuf_leaf_83`` to ``92``) and
       ``sram_clock_buffer_5`` and ``6``, at x = 115.9 to 149.5 um,
       y = 6.9 to 58.7 um, 5 in this channel and 7 in site 2's own
       channel beyond the SRAM
   * - load (wire, pins)
     - 5.5 fF (2.5, 3.0)
     - 38.3 fF (15.8 over 141 um, 22.4)
   * - power, current
     - 7.93 uW, 11.3 uA
     - 29.21 uW, 41.7 uA
   * - drop at its pins, VDD and VSS
     - 0.88 mV, 0.98 mV
     - 7.66 mV, 10.13 mV

The worst VDD point has the same form. The VDD rail at y = 43.47 um in the
channel of sites 2 and 3 holds 30 cells that draw 35.6 uW (50.8 uA). Its
heaviest, ``clkbuf_leaf_75_clk_core`` (BUFx16f, 18.46 uW, 25 flops of the
pass-through at x = 149.3 to 173.2 um, 17.4 fF), stands within 1.2 um of
the rail's west end, which is 6.1 um from the rail's one stack. The rail
reads 4.58 mV at the stack and 9.38 mV at its west end, so 4.8 mV lies along
the rail. The rail below, whose cells draw 9.3 uW, reads 2.8 mV at its
stack (1.2 mV in ``jtx``), so about 2 mV of the point's drop lies in the
strap and the feed points, twice as much as in ``jtx``. The channel's one
VDD strap carries the current of rows whose cells draw 1.06 mW, against
0.81 mW in ``jtx``, among them the fan-out buffer ``clkbuf_5_3__f_clk_core``
(BUFx16f, 31.64 uW, 15 sinks, 39.0 fF) at (181.4, 36.0) um, which reads
8.57 mV on VDD. In h2-ir the rail at y = 43.47 um holds 7 cells that draw
4.8 uW, and it reads 1.79 mV. ``jtx``'s own worst point, 5.72 mV on VSS, is
the same case at a smaller scale. It lies in site 2's own channel, 3.3 um
from its rail's only stack, on a rail that also holds ``sram_clock_buffer_6``
and ``clkbuf_leaf_51_clk_core`` (18.20 and 14.71 uW).

.. list-table::
   :header-rows: 1

   * - figure
     - h2-ir (``jtx``)
     - h2-g-ir (``jtx_1g2``)
   * - power, of which clock
     - 49.51 mW, 2.45 mW
     - 57.80 mW, 3.18 mW
   * - worst drop, VDD and VSS
     - 5.64 mV (an SRAM of site 1), 5.72 mV (site 2's own channel)
     - 9.38 mV (sites 2 and 3), 10.13 mV (sites 1 and 2)
   * - VSS at (124.2, 36.72) um
     - 1.06 mV
     - 10.13 mV
   * - VDD at (171.56, 43.47) um
     - 1.79 mV
     - 9.38 mV
   * - channel of sites 1 and 2, worst VDD and VSS
     - 5.01 mV, 5.29 mV
     - 7.66 mV, 10.13 mV
   * - channel of sites 2 and 3, worst VDD and VSS
     - 4.80 mV, 2.63 mV
     - 9.38 mV, 4.75 mV
   * - power of the cells in the two channels
     - 537 uW, 807 uW
     - 702 uW, 1,060 uW
   * - heaviest clock buffer in the two channels
     - 17.40 uW, 13.06 uW
     - 29.21 uW, 31.64 uW

Fix for the next base
---------------------

The base of this release is not changed. The next base must keep heavy
cells off the far ends of rails that have one stack, and give those rails
a second stack. The figures below are estimates from the two runs' own
voltages and the resistances above, since no layout with the fix was built.

- Clock tree: the buffers above the leaf level are kept out of the SRAM
  channels, and leaf and SRAM clock buffers stand there only within about
  1 um of a stack of each net. The grade's heaviest leaf buffer (27.1 uW,
  39 uA) then puts at most about 1.1 mV on the rail between it and the
  stack, against the 7.6 mV of the fan-out buffer at y = 36.72 um. A
  placement blockage would keep every cell out of the channels, so the
  keep-out needs a step of the flow's own that moves such buffers once the
  tree is built.
- Grid: every VSS rail of the channel of sites 1 and 2 gets its stack under
  the strap at 124.739 um, as the other two wide channels already have, and
  the floorplan check counts the stacks of each channel rail. With that
  stack 0.27 um from the buffer, the worst VSS point of h2-g-ir would read
  about 3 mV.
- Grid: the VDD rails of each wide channel get a second stack, which takes
  another VDD strap over the rows. The M9 straps are the block's supply
  pins, so the LEF, the feed points and the integration notes' Supply
  section change with it.

Metal changes on this base
--------------------------

A metal change keeps every cell and the grid, so on this base it can only
avoid adding current at these rails. The VSS margin at
``clkbuf_5_4__f_clk_core`` is 0.37 mV. With about 230 ohm from that pin to
the strap, it allows about 1.6 uA, or 1.1 uW, which at 1.2 GHz and 0.7 V is
about 1.9 fF more load on ``clknet_5_4__f_clk_core`` (0.59 uW per fF of
switching). A spare flop's clock pin is 0.47 fF and that net's wire
0.11 fF per um, so one new sink with about 13 um of new wire uses up the
margin. A metal change therefore adds no sink to ``clknet_5_4__f_clk_core``
and does not reroute it. Clock load added to a leaf in either wide channel (the spare
islands ``g04_0`` to ``g04_2`` and ``bank3`` stand there) stays within a
few fF and is read at these points in that change's ir check. The VDD
margin at ``clkbuf_leaf_75_clk_core`` is 1.12 mV, about 7 fF on its net by
the same estimate.

Not checked
-----------

- No layout with a keep-out or added stacks was built, and no drop was
  solved for one. The figures of the fix and of the margins are estimates
  from the rail resistance and the runs' voltages, and they leave out the
  rise of a buffer's internal power with its load.
- Why the grid step placed stacks on only 54 of the 156 VSS rails under the
  strap at 124.739 um was not traced. Its overlap with the rows (0.655 um)
  differs little from that of the matching straps of the other wide
  channels (0.637 and 0.619 um), which carry all 156.
- Why the tree of ``jtx_1g2`` has heavier fan-out buffers than that of
  ``jtx``, and why two stand in the wide channels, was not traced.
- Release 1.2's layout of ``jtx_1g2`` (7.72 mV in g-full2) was not rebuilt,
  so the rise from release 1.2 is not split by cause within the grade.
- The drop is static at the typical corner, with activity from a run
  without cell delays and the SRAMs at their Liberty power plus 1.5 mW, as
  sign-off notes. Dynamic drop was not analysed.

The tracing is repeated, after the two runs, with

.. code-block:: text

   python3 scripts/drop_neighbourhood.py build/h2/g-ir build/flow/jtx_1g2/final/jtx.def \
       --point VSS 149.661 5.94 --instance clkbuf_5_4__f_clk_core
   python3 scripts/drop_neighbourhood.py build/h2/ir build/flow/sites4/final/jtx.def \
       --point VSS 124.2 36.72 --point VDD 171.558 43.47 --instance clkbuf_5_4__f_clk_core

Each prints the worst pin of each net and the given points, with the rail,
its stacks and its drop profile, the straps and stacks of the channel, the
nearest feed points and the cells that draw current there, and then the
channel's worst pins and its clock buffers with their loads. Each takes
about 15 s.
