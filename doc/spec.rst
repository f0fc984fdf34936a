======================================
Merapi-JTX joint-transmission expander
======================================

The expander takes one layer vector per subcarrier, applies the precoding
weights of each cooperating site for two antenna ports, rotates every port sum
by the phase correction of its site, and sends the rotated samples out one per
cycle on a fixed schedule. It also carries the 256-bit uplink sample bus from
the receive combiner (south) to the fronthaul packer (north) through two
register stages.

The block is one flat hardened level, ``jtx``, in ASAP7 at 1.0 GHz. Its size
parameter ``SITES`` is the number of cooperating sites, 3 to 5, set to 4. Each
site has a lane, a bank unit and two ``fakeram_256x128`` SRAMs. Figures in this
document are for ``SITES = 4`` unless stated. Ports and registers are listed in
the interface document (Merapi-JTX interface).

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk_core``
     - 1.0 ns (``func``), 10 ns (``shift``)
     - datapath, banks, rotation loop, registers and counters
   * - ``clk_apb``
     - 10 ns
     - APB bridge only

The two clocks are asynchronous to each other. Each domain has an active-low
reset input (``rst_core_n``, ``rst_apb_n``). A reset synchronizer of the domain
(``jtx_reset_sync``) has two flops that the input clears asynchronously,
followed by two plain flops. Assertion and release are therefore both
synchronous at the logic, which uses synchronous reset throughout. Taking the
edge that first samples the reset input low as edge 1, the logic behind the
synchronizer is in reset from edge 3. Taking the edge that first samples the
input high as edge 1, the logic leaves reset after edge 4, and edge 5 is the
first at which a port of that domain accepts a transfer.

The mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. In ``shift`` both
are 1, both clocks run at 100 MHz, clock gates are open through their test
enable, and the reset synchronizers of both domains are bypassed, so that the
raw reset inputs drive the logic. The bridge's core-in-reset status (section
APB and the register file) is never bypassed.

Data formats
============

A complex value is 32 bits with I in bits 15:0 and Q in bits 31:16, each a
two's-complement Q1.15 number. ``lyr_data`` carries layer ``l`` (0 to 3) in
bits ``32l+31:32l``. A weight word carries the weights of layers 0 to 3 for one
port in the same positions. ``smp_data`` is one sample in the same format.
Phase, slope and angle are 24-bit two's-complement values with 2^24 to a turn;
all angle arithmetic is modulo 2^24.

Subcarrier counting
===================

Every layer vector that arrives (``lyr_valid`` high while the core is out of
reset) advances the subcarrier count ``k`` and the angle of every site, whether
it is accepted or dropped. A vector with ``lyr_sym_start`` high has ``k = 0``.
``lyr_slot_start`` high also counts as a symbol start. Otherwise ``k`` is one
more than for the previous vector, and stops at 3,312. After reset ``k`` is
3,312, so vectors before the first symbol start are dropped. The precoding group
is ``g = k / 48`` (integer division), 0 to 68.

A vector is accepted when all three hold:

- ``k`` is below 3,312;
- no vector was accepted in the previous nine cycles (the first vector after
  reset always passes this test);
- the core is out of reset.

A vector that fails the first or second test is dropped: it gives no samples,
and the dropped-vector counter increments, except for the vectors before the
first start after a core reset (section Base B, which gives the rule of each
release). Its symbol and slot flags still act. A dropped slot start makes the
swap decision exactly as an accepted one.

Every accepted subcarrier gives exactly ``2*SITES`` samples, unless the global
enable was 0 when it was accepted, in which case it gives none.

Schedule
========

Cycle 0 is the cycle in which ``lyr_valid`` is high on the port. A register
written at the end of cycle ``c`` shows its value in cycle ``c+1``. Latency is
counted from cycle 0 to the cycle in which the subcarrier's last ``smp_valid``
is high on the port.

.. list-table::
   :header-rows: 1

   * - cycle
     - register contents
   * - 1
     - vector and flags in the input register; ``k``, the group and the swap
       decision are formed
   * - 2
     - vector copy in each lane; port 0 SRAM address beside the SRAMs; angle
       snapshot of every site
   * - 3
     - port 0 word at the SRAM output; port 1 address
   * - 4
     - port 0 weights in the bank channel register; port 1 word at the SRAM
       output
   * - 5
     - port 0 after Booth selection and the reduction of each layer's two
       products (18 rows to 2)
   * - 6
     - port 0 after the reduction of the remaining eight rows to 2
   * - 7
     - port 0 carry-propagate sum (35-bit I and Q)
   * - 8
     - port 0 rounded and saturated in the lane's port 0 hold register (port 1
       one cycle behind in every row from 4 on)
   * - 9 to 16
     - rotator input, one port sum a cycle, site-major and port-minor: site
       ``s`` port ``p`` in cycle ``9+2s+p``
   * - 10 to 19
     - rotator product tree (18 rows to 2), carry-propagate add, rounding and
       saturation, each a cycle
   * - 13 to 20
     - samples on ``smp_*``: site ``s`` port ``p`` in cycle ``13+2s+p``

The last sample of a subcarrier is in cycle ``12+2*SITES``: 20 with four sites
and 22 with five. The requirement's bound is 24 for every subcarrier.

The phasor generator takes one site a cycle from the angle snapshot, site ``s``
in cycle ``2+s``, through four stages, so the phasor of site ``s`` is in its
rotator register in cycle ``6+s``. The rotator keeps a phasor register for each
site, written in cycle ``6+s`` and used until cycle ``10+2s``. Each lane keeps
both port sums in its hold registers until the rotator has taken them.

Everything that an accepted subcarrier uses is captured when it is accepted
(the end of cycle 1): the angles of all sites, the group, the read bank of
each site, the site enables and the global enable. A later vector, dropped or
not, changes none of these for the subcarrier already accepted.

Output
------

``smp_valid`` is high for the ``2*SITES`` cycles of each accepted subcarrier
while the global enable was 1 at its acceptance. With it come ``smp_site`` and
``smp_port``, and ``smp_sym_start`` and ``smp_slot_start`` on the first sample
of a subcarrier that carried those flags (the slot flag implies the symbol
flag). In every cycle with ``smp_valid`` low, all other ``smp_*`` outputs are 0.
A site whose enable was 0, or which had had no swap since reset, at the
subcarrier's acceptance sends ``smp_data = 0`` in its two places, still valid
and tagged.

Arithmetic
==========

Port sums
---------

For port ``p`` of site ``s``, with weights ``w(l)`` and layer samples ``x(l)``:

.. code-block:: text

   PI = sum over l of ( wI(l)*xI(l) - wQ(l)*xQ(l) )
   PQ = sum over l of ( wI(l)*xQ(l) + wQ(l)*xI(l) )

Each product is exact (32-bit, Q2.30) and each sum is exact (35-bit, Q5.30).
Each part is then reduced to 16 bits by ``rs15`` below.

Rotation
--------

With the phasor ``(c, s)`` of the site (cosine and sine, Q1.15):

.. code-block:: text

   RI = PI*c - PQ*s
   RQ = PI*s + PQ*c

``PI`` and ``PQ`` here are the 16-bit port sums. Each result is exact (33-bit,
Q3.30) and is reduced by ``rs15``.

Rounding and saturation
-----------------------

``rs15(v)`` drops the 15 least significant bits of the two's-complement integer
``v``, rounding to nearest and ties to even, and saturates the result to
``[-32768, 32767]``:

.. code-block:: text

   q = floor(v / 2^15);  r = v - q*2^15
   if r > 2^14, or r = 2^14 and q is odd:  q = q + 1
   result = min(max(q, -32768), 32767)

``rs2`` is the same with 2 bits in place of 15, and is used only by the phasor
generator.

Phasor generator
----------------

The phasor of angle ``theta`` (24 bits, unsigned view) is formed by octant
folding, a table over one octant and a first-order correction:

.. code-block:: text

   o = theta[23:21]                 octant
   a = theta[20:0]                  angle within the octant
   if o is odd:  a = ~a (21 bits)   reflected, 2^21 - 1 - a
   i = a[20:14]                     table index, 0 to 127
   d = a[13:0] - 8192               residual from the interval's centre, -8192 to 8191
   sf = S[i] + floor(d * GC[i] / 2^16)
   cf = C[i] - floor(d * GS[i] / 2^16)
   s0 = rs2(sf),  c0 = rs2(cf)      Q1.15, 0 to 32767

The tables have 128 entries each. With ``x(i) = (i + 0.5) * pi / 512`` radians
(the centre of interval ``i``, one octant being ``pi/4``) and
``rnd(v) = floor(v + 0.5)``:

.. code-block:: text

   S[i]  = rnd(sin(x(i)) * 2^17)               17 bits
   C[i]  = rnd(cos(x(i)) * 2^17)               17 bits
   GS[i] = rnd(sin(x(i)) * (pi/512) * 2^19)    12 bits
   GC[i] = rnd(cos(x(i)) * (pi/512) * 2^19)    12 bits

The residual ``d`` counts ``(pi/512) / 2^14`` radians, so ``d * GC[i] / 2^16``
is the first-order term ``d * cos(x(i))`` in units of 2^-17. The second-order
error is below 2^-17 over the whole interval. The octant is then unfolded:

.. list-table::
   :header-rows: 1

   * - octant ``o``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cosine ``c``
     - ``c0``
     - ``s0``
     - ``-s0``
     - ``-c0``
     - ``-c0``
     - ``-s0``
     - ``s0``
     - ``c0``
   * - sine ``s``
     - ``s0``
     - ``c0``
     - ``c0``
     - ``s0``
     - ``-s0``
     - ``-c0``
     - ``-c0``
     - ``-s0``

The reference model computes the tables with IEEE double arithmetic and the
RTL holds them as constants generated from the same formulas. A CORDIC was
rejected because its sixteen dependent steps need about nine stages at 1 GHz
and miss the phasor deadline of cycle ``6+s``.

Angles
------

For each site, the angle of a vector is ``theta = phase_active`` when the
vector has ``k = 0`` and ``theta = theta_prev + slope_active`` otherwise, where
``theta_prev`` is the angle of the previous vector. The active values used are
those after any swap that the same vector causes. The angle advances on every
vector that arrives, and is 0 after reset.

Weight banks
============

Each site has two banks (0 and 1), each one SRAM of 256 words of 128 bits. The
word at address ``2*g + p`` holds the four weights of port ``p`` for group
``g``; 138 of the 256 words are used. One bank is active (read) and the other is
inactive (loaded). Both SRAMs are single-port. The active one only reads and
the inactive one only writes.

Loads
-----

A load is the weight-load port's transfer in one cycle. Take the cycle in
which it is on the port as its cycle 0. It is judged in this order:

1. ``wgt_site`` of ``SITES`` or more, or ``wgt_group`` of 69 or more: dropped,
   and the dropped-load counter increments.
2. ``wgt_bank`` equal to the site's active bank as it stands in the load's
   cycle 2, that is after any swap decided in its cycle 1: dropped, and the
   site's active-write counter increments.
3. ``wgt_bank`` equal to the read bank of a subcarrier that was on the layer
   port one cycle before the load (whose port 1 read is still to come): dropped
   and counted as in 2. This arises only when a dropped slot start has swapped
   the banks one cycle after an accepted vector.
4. Otherwise the word is written to the SRAM at the end of the load's cycle 2,
   and the flag of its word is set at the same edge, unless that cycle is a
   swap decision cycle.

Swap decision
-------------

A slot start (accepted or dropped) makes the swap decision for every site in
its cycle 1, the decision cycle. A site swaps when all 138 flags of its
inactive bank were set in cycle 0 (the completeness bit is a register formed
from the flags of the previous cycle, and a decision clears it together with
the flags, so a second slot start in the next cycle refuses). On a swap, the active bank toggles, the
flags are cleared, and the loop copies the next phase and slope to the active
ones. A site with a flag still clear refuses: it keeps its bank, its flags are
cleared as well, the loop reloads the next phase and slope from the active
ones, and the site's refused-swap counter increments. Clearing the flags on a
refusal keeps a bank from being swapped in with words left over from an
earlier slot, and the reload keeps a pilot correction from being applied twice
when the same error is reported again in the next slot.

In port cycles relative to the slot start (cycle 0):

- a load in cycle ``-3`` or earlier counts towards that slot start;
- loads in cycles ``-2`` and ``-1`` are written to the bank that was inactive
  before the decision, but their flags are cleared or discarded, so they count
  towards nothing;
- a load in cycle 0 (with the slot start) is judged against the roles after
  the decision, and counts towards the next slot start.

Every write ends at least one cycle before the first read of a bank that has
just become active (port 0 of the slot start, at the end of its cycle 2).

After reset, both banks' roles are bank 0 active and bank 1 inactive, all flags
are clear, and the site has had no swap. A site that has had no swap since
reset sends zero samples.

Rotation loop
=============

Each site has ``phase_active``, ``slope_active``, ``phase_next`` and
``slope_next``, all 0 after reset, and the gains ``phase_gain`` and
``slope_gain`` (0 to 15) from its register. A pilot error (``plt_valid`` high,
``plt_site`` below ``SITES``) arrives at the loop in its cycle 1 and updates
the site's next values at the end of that cycle:

.. code-block:: text

   phase_next = phase_next + ( (sext(plt_phase_err) << 8) >>> phase_gain )
   slope_next = slope_next + ( sext(plt_time_err) >>> slope_gain )

``sext`` extends to 24 bits and ``>>>`` is an arithmetic shift (rounding
towards minus infinity). A pilot error for a site of ``SITES`` or more is
dropped and the dropped-pilot counter increments. Pilot errors may come in
consecutive cycles for one site, and all are applied.

A slot start's decision cycle (its cycle 1) is also a loop cycle. A pilot error
that reaches the loop in that cycle is applied after the copy or the reload:

.. code-block:: text

   swap:    active = next;    next = next + delta
   refuse:  (active kept);    next = active + delta

Gains take effect from the next pilot update after their write.

APB and the register file
=========================

Registers and counters live in ``clk_core``. The bridge (``jtx_apb``) holds
address, data and direction in ``clk_apb`` registers and raises a request
level, which a ``jtx_sync`` brings into ``clk_core``. The register file
(``jtx_regs``) performs the access, returns read data in a held register and
raises an acknowledge, which returns through a ``jtx_sync``. ``apb_pready``
then rises, and the request and acknowledge fall in turn (a four-phase
handshake). The held fields cross as qualified data.

A second ``jtx_reset_sync``, clocked by ``clk_apb`` and cleared asynchronously
by ``rst_core_n``, gives the bridge a core-in-reset status. It is set from the
second ``clk_apb`` edge after ``rst_core_n`` falls and stays set until the
fourth ``clk_apb`` edge after it rises,
which is longer than the core's own synchronizer takes, so that even a short
pulse between two ``clk_apb`` edges is seen. Its bypass is held off, so the
status is the same in test mode, where the bridge, which samples it only at
``clk_apb`` edges, would otherwise miss a core reset that no edge samples. While the status is set, the
bridge ends any transfer with ``apb_pslverr`` and drops its request, and it
raises no new request until the synchronized acknowledge is low and the status
is clear. The core takes a request only after, since its own reset ended, it
has seen the status set and then clear (through a ``jtx_sync`` into
``clk_core``) and has seen the request low. A request that the core takes was
therefore raised after the bridge had seen the status clear. The status takes
precedence over the acknowledge: a transfer whose acknowledge has not been
seen by the cycle in which the status is set ends with an error, even where
the core had already performed it. The same reset returns every register to
its reset value, so such an access leaves no effect either, except in test
mode after a core reset that no ``clk_core`` edge samples: that reset leaves
the core as it was, the status still ends the access with an error, and a write
so ended may have been performed. The held read data in the core has no
reset, so that a core reset that comes after the acknowledge has left does not
change the data that the bridge returns. An access that meets a core reset
therefore ends with an error within a few ``clk_apb`` cycles and has no effect,
but for that test-mode exception, and no stale access is performed later. An
APB reset alone returns the bridge to idle, and an access that the core has
already taken completes there once.

Counters are 16 bits, saturate at 65,535 and are cleared by a write of any
value. An event in the cycle of a clear leaves the counter at 1. Enables take
effect from the next accepted subcarrier.

Floorplan
=========

The die is a 1.5:1 rectangle with long edges north and south, sized so that
cells and SRAMs fill 52% of the core after the first synthesis. The SRAMs
(16.72 by 84 um) stand in one row along the south edge, from the west strip
eastward, one face-to-face pair per site in site order. In each pair the pins
face the channel between the two macros (west SRAM ``R180``, east SRAM ``MX``).
The channel, 8 to 10 um wide, holds the read mux, the channel weight register
and the hold buffers of the SRAM inputs. The west strip, at most 10 um wide,
holds the input, weight-load and pilot registers and the sequencer. The lanes
share the band above the SRAM row, each centred over its pair. The loop, the
phasor generator, the rotator and the output registers take the area east of
the SRAM row and the east end of the band, with the output registers at the
east edge.

The pass-through pins lie on the south edge over the east part of the SRAM
row, bit 0 westmost, and each output bit sits on the north edge at the x of its
input bit. The bus crosses the SRAMs on M5 and M7, which the SRAMs leave free.
The first register stage sits just north of the SRAM row and the second near
the north edge. APB pins and the bridge sit on the north edge, west of the
pass-through. Pins are on M4 on the east and west edges and on M5 on the north
and south edges. Signals route on M2 to M7.

Power grid
==========

Followpins run on M1 and M2. Vertical M9 straps, 1.2 um wide in VDD and VSS
pairs 1.0 um apart, cover the core at a pitch of 5.76 um, a tenth of the
SRAM pair pitch, with via stacks two cuts wide from M9 to the followpins.
Each pair is centred on the channel between the two SRAMs of a site, so that
the short rows there and in the west strip have one strap of each net, and a
wide channel between two pairs has two straps of each net over its rows.
Every rail has a stack under each M9 strap of its own net that covers it by a
stack's width (0.168 um). M8 runs over the SRAMs only: M5 straps over each
SRAM join its M4 supply pins to M8 straps over the SRAM, and those to M9. The
SRAM grid reaches 1 um beyond each SRAM, short of the rows, which end 2 um
from it. M8 stays off the cell rows, where its straps would cover the rails
and cut their stacks to M9, so the rails of the channels are fed only by the
stacks under the M9 straps over them. Releases 1.0 to 1.4 had the pairs at a
pitch of 7.2 um, half a strap west of each channel's middle, and an SRAM grid
reaching 2 um, which left 102 of the 156 VSS rails of the channel between
sites 1 and 2 without a stack under the strap at x 124.7 um.
The block's supply pins are its M9 straps.
The requirement's 3% a rail covers the SoC's grid and the block's together,
since their drops add. The block takes 1.5% (10.5 mV of 0.7 V) at the typical
corner with the workload's power and 1.5 mW per SRAM, fed at the points on its
M9 straps that the integration notes give.

Clock trees
===========

The ``clk_core`` tree starts near the middle of the west edge. The SRAM clock
pins are taken off the tree builder and joined to the register tree after it,
to keep them near the flops' arrival. Registers on port paths stay within 30
ps of the mean arrival. Clock gates (``jtx_clock_gate``, an ICG cell) cover the
lane stages, the lane vector copies, the phasor generator's angle snapshot and
the bank channel registers. Every gate's
enable is ORed with its domain's synchronous reset, so that every register
with a reset sees clock edges while the reset is asserted, and its test enable
is ``scan_en``. ``clk_apb`` has its own small tree at the north edge. Clock
wires use M4 to M7.

No buffer above the leaf level of either tree stands in a channel of the
SRAM row (between two SRAMs, up to 2 um above their top), since a channel's
rails are fed only at their stacks. A leaf buffer or SRAM clock buffer there
stands in the gap between the closest VSS and VDD straps over its channel,
within 1 um of a stack of each net on its own rails. In ``jtx`` a buffer that
leaves a channel, and a leaf buffer there with a sink in another channel,
take about twice the drive, since their longer wires put the pass-through
registers in the channels up to 57 ps after the mean arrival.

Scan
====

Scan flops replace the flops after the floorplan, and chains are stitched by
placement after the first global placement. A chain holds at most 400 flops of
one clock domain. The reset synchronizers and the ``jtx_sync`` stages stay off
the chains. ``CHAINS`` is 34. The first synthesis at four sites gives 7,826
flops, and the register copies that the placement stage adds (section Fanout)
bring the layout to 9,544 scan flops (run full9), which need 24 chains of 400
at least. The count stays at the 34 of release 1.0, when the copies were
written in the RTL, so that the block's ports are unchanged, and the chains
hold 47 to 288 flops. The RTL declares
the scan ports, with outputs tied low until insertion.

Timing budget
=============

A stage at the slow corner (SS, 0.63 V, 100 C) has about 800 ps for logic and
wire: 1,000 ps less 30 of uncertainty, about 45 of derate, 75 of
clock-to-output, 25 of setup and 25 of skew. Lane and rotator stages are cut
by adder levels (about six full-adder levels after the Booth selection) so that
their routed worst paths lie within 200 ps of each other. No datapath register
drives more than 24 loads after placement (see Fanout below). LVT is the base
flavour, RVT serves slack-rich logic, and SLVT comes only from repair, at most
32% of cells.

Fanout
======

Loads are counted through buffers and inverters, so only a copy of a register
lowers them. The RTL holds the layer vector once in each lane, as the
architecture has it, and no other copies. After the first placement 847 of
7,520 datapath registers drive more than 24 loads, up to 229
(``u_rotator.load_busy``), with the bank channel registers at 41 to 62 and the
odd bits of the lane vector copies at up to 74, because a radix-4 Booth product
tree selects from each multiplicand bit in two places a row.

The further copies come from the placement. A stage of the flow between the
first global placement and the scan stitch counts the loads of every datapath
register as the fanout check counts them, and copies each register over 20
loads until no share holds more than 20. The loads are ordered along a
Hilbert curve over the core and cut into equal runs, so that each copy serves
loads that lie together, and each copy is placed at the centre of its share. A
copy has the cell, clock, data and scan enable of its source, loads of the
other polarity get an inverter of the share's own, and the buffers and
inverters that no longer drive anything are removed. The placement is then
legalized, and the stage fails if any datapath register is still over 24
loads. The share stays four below the limit because the scan stitch adds one
load and timed placement and repair copy gates: with copies only over 24
loads, six registers came to 25 at placement.

In the layout of run full9 the stage copied 881 registers into 1,736 copies,
and no datapath register drives more than 21 loads placed or routed. Copies
of registers without a reset may power up unlike their sources. The RTL leaves
those registers unknown until their first load, and the equivalence check of
the placed netlist holds for power-up states in which each copy starts as its
source. The bench passes on the routed netlist from random start states too,
in which copies start unlike their sources (see the README's status).

Speed grade 1.2 GHz
===================

The block has a second configuration, the speed grade ``jtx_1g2``: the same
``jtx`` at four sites, with the same ports, functions, modes and bench, at
``clk_core`` 833 ps (1.2 GHz) in ``func``. The grade's design file sets the
define ``JTX_1G2``, which turns on the changed stages below, and the period.
Without the define (the 1.0 GHz configuration ``jtx``) the RTL of release
1.2 gives the netlist of release 1.1 bit for bit, and release 1.3 adds the
metal revision to both grades. Every other section of this document holds
for both grades; where a figure differs, this section gives the grade's.

Stage budget
------------

A stage at the slow corner has about 640 ps for logic and wire at 833 ps:
833 less 30 of uncertainty, about 38 of derate, 75 of clock-to-output, 25 of
setup and 25 of skew. The first placed trial of the 1.0 GHz RTL at 833 ps put
three stages over the budget: the phasor generator's first-order terms
(-74.6 ps), the lane's stage 1 (-67.4 ps) and the rotator's product tree
(-49.6 ps). Every other register group was at -4.5 ps (the event counters of
the register unit) or better, and the lane vector copy, the rotator input
selection, the output stage, the bank read path, the angle accumulator and
the port paths were at +62 ps or more (``runs/13-trial-1g2.rst``).

Schedule
--------

Both grades keep the same schedule at the ports: the last sample of a
subcarrier is in cycle ``12+2*SITES`` (20), as the Schedule section gives it.
The bench's case files give the expected outputs cycle by cycle, and the bench
reads the same case files for both grades, so a grade with a later sample
would fail every bench run. The grade therefore moves work between the stages
it has, and adds a stage only where a short stage follows to absorb it.

.. list-table::
   :header-rows: 1

   * - cycle
     - ``jtx`` (1.0 GHz)
     - ``jtx_1g2`` (1.2 GHz)
   * - 2
     - lane: vector copy
     - lane: the radix-4 digits of the vector's samples (its vector copy)
   * - 5
     - lane: Booth selection and six reduction levels of each layer's two
       products (18 rows to 2)
     - lane: selection by the held digits and five reduction levels (18 rows
       to 3)
   * - 6
     - lane: the remaining eight rows to 2 (four levels)
     - lane: the remaining twelve rows to 2 (five levels)
   * - 7, 8
     - lane: carry-propagate sum; rounded in the hold register
     - the same
   * - 3+s to 6+s
     - phasor generator: table, first-order terms, correction, sign; phasor
       of site ``s`` in its rotator register in cycle ``6+s``
     - phasor generator: table, the two partial products of each term, their
       sum, correction, sign; phasor in its register in cycle ``7+s``
   * - 9+2s+p
     - rotator input (site ``s``, port ``p``)
     - the same
   * - 10+2s+p
     - rotator: Booth selection and the product tree (18 rows to 2)
     - rotator: Booth selection and four levels (18 rows to 4)
   * - 11+2s+p
     - rotator: carry-propagate add
     - rotator: the last two levels (4 rows to 2)
   * - 12+2s+p
     - rotator: rounding and saturation
     - rotator: carry-propagate add
   * - 13+2s+p
     - sample on ``smp_*``
     - sample on ``smp_*``, rounded and saturated into the output register

The rotator's phasor register of site ``s`` is written in cycle ``7+s`` in the
grade and first read in cycle ``8+2s``, when the input register takes site
``s`` port 0, so the extra phasor stage is within the window; the next
subcarrier's phasor comes ten cycles later. The SRAM reads stay at cycles 2 to
4 and the swap decision at cycle 1, so the bank rules and load windows of the
Weight banks section are those of ``jtx`` in both grades.

Cuts and registers
------------------

The vector reaches each lane two cycles before its weights, so the grade's
vector copy holds the samples' Booth digits ({negative, two, one} for each of
the eight digits of a sample, 192 bits in place of 128), and stage 1 starts
from the selection. Each cut is placed where the rows are few. Bits that the sign constant holds
at a fixed value whatever the inputs are not registered, as in stage 1 of
``jtx``: the lane's third row of stage 1 keeps bits 31:10, the rotator's four
rows keep 31, 22, 32 and 22 bits. The phasor generator's terms are each taken
as the products of ``d`` with the gain's low seven and high six bits, kept to
21 and 19 bits, and summed modulo 2^26 in the next stage, which equals the
one-stage product.

.. list-table::
   :header-rows: 1

   * - unit
     - registers added in ``jtx_1g2``
   * - lanes: third row of stage 1, 22 bits for each layer and part, and the
       digits in the vector copy (64)
     - 240 a lane, 960 in all
   * - rotator: four rows of the split stage (214) and their tags (7), less
       the rounding register (32) and its tags (7)
     - 182
   * - phasor generator: partial products (80) and the carried table values,
       octant, site and valid (39)
     - 119
   * - sum of the above
     - 1,261
   * - synthesis of the grade
     - 9,073 registers against 7,826 for ``jtx`` (1,247 more; the synthesis
       report was read, the 14 between the two counts were not traced)

The 33 ``clk_core`` chains held 9,497 flops in release 1.1, which leaves about
3,700 places of the 400 a chain. The grade's layout of the trial holds 11,183
scan flops with its register copies, 1,639 more than release 1.1's 9,544, in
the same 34 chains (47 to 338 flops), so the scan ports and the port list are
unchanged.

Spare cells and the metal revision
==================================

From release 1.3 the base layout of both grades can take a functional change
made in metal alone, of up to about 30 gates and 4 flip-flops, so that a block
taped out from this release can be mended without new base masks. The
function of release 1.3 is that of release 1.2, and its bench is unchanged.
Both grades keep the outline, core and pin places of release 1.2 (243.765 by
162.518 um), and the spare cells take sites inside that core.

Islands
-------

Spare cells stand in islands of 15 cells, every island with the same mix. All
are LVT, and no spare is SLVT. The library has no multiplexer cell, so the
island's 2:1 multiplexer is an AO22 together with an inverter that gives the
complement of the select.

.. list-table::
   :header-rows: 1

   * - cell
     - library cell
     - function
   * - ``inv0``, ``inv1``
     - ``INVx1_ASAP7_75t_L``
     - inverter
   * - ``buf0``
     - ``BUFx4_ASAP7_75t_L``
     - buffer
   * - ``nand0``, ``nand1``
     - ``NAND2x1_ASAP7_75t_L``
     - two-input NAND
   * - ``nor0``, ``nor1``
     - ``NOR2x1_ASAP7_75t_L``
     - two-input NOR
   * - ``aoi0``
     - ``AOI22x1_ASAP7_75t_L``
     - AND-OR-invert, 2-2
   * - ``oai0``
     - ``OAI22x1_ASAP7_75t_L``
     - OR-AND-invert, 2-2
   * - ``xor0``
     - ``XOR2x1_ASAP7_75t_L``
     - two-input XOR
   * - ``muxao``, ``muxinv``
     - ``AO22x1_ASAP7_75t_L``, ``INVx1_ASAP7_75t_L``
     - 2:1 multiplexer
   * - ``dff0``
     - ``DFFHQNx1_ASAP7_75t_L``
     - flip-flop without scan
   * - ``tielo``, ``tiehi``
     - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - the island's ties

A cell is named ``spare_<island>_<cell>`` (for example
``spare_g03_4_nand1``). The tie-low drives the net ``spare_<island>_lo`` and
the tie-high the net ``spare_<island>_hi``. Every input of the 13 logic cells
is on one of these two nets, with the flop's clock and data on
``spare_<island>_lo``, and no tie drives more than 14 inputs. Every output of
the 13 logic cells is left unconnected, and no spare pin connects to any other
net. No spare output therefore toggles, and the spare flop is never clocked.

One empty site, filled as the rest of the rows are, parts each tie from the
logic cells beside it, so that all 13 logic cells of an island can take a
net. In the base of release 1.3 ``inv0`` abutted the island's tie-low, and its
input via lay one site from the tie's output via on the same M2 track, so the
router could not put the two on separate nets. There ``inv0`` cannot be used,
and an island has 14 usable cells.

Grid and units
--------------

Grid points lie at x = 12.5 + 25 *col* um and y = 12.5 + 25 *row* um from the
south-west corner of the die, with *col* from 0 to 9 and *row* from 0 to 5.
The points over standard-cell area are kept. These are every column in rows 3
to 5 (the logic north of the SRAM row, 30 points) and columns 2, 3, 4 and 9 in
rows 0 to 2 (between the SRAMs and east of the row, 12 points). Columns 3 and
4 fall just inside the 2 um halo of an SRAM, so their islands take the nearest
free sites beside it. The 42 grid islands are named ``g<col>_<row>`` with the
column in two digits, ``g02_0`` to ``g09_5``.

Nine more islands each serve a unit where a functional change is most likely.
The point of a unit island is the place of the unit's cell that lies nearest
to the centroid of its cells after the main global placement, because the
centroid itself can fall on an SRAM.

.. list-table::
   :header-rows: 1

   * - island
     - unit
     - cells that set its point
   * - ``apb``
     - APB bridge
     - ``u_apb.*``
   * - ``regs``
     - register file
     - ``u_regs.*``
   * - ``input``
     - input unit
     - ``u_input.*``
   * - ``bank0`` to ``bank3``
     - bank control of site 0 to 3
     - ``site[s].u_bank.*``
   * - ``loop``
     - rotation loop
     - ``u_loop.*``
   * - ``output``
     - output stage
     - the registers that drive ``smp_*``

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - release 1.3, both grades
   * - islands
     - about 50
     - 51 (42 on the grid, 9 at units)
   * - spare cells
     - about 750
     - 765, and the 8 cells of the revision pairs
   * - spare cell area
     - under 0.5% of the core
     - 79.6 um2, 0.21% of the core
       (full12)

Placement
---------

The spare stage runs at the end of the main global placement, after the scan
stitch and the register copies. Islands made before that placement would be
moved by it, and an island that connects only to its own ties would go
wherever density allows. Each island is two abutting rows of legal sites, clear
of taps, SRAM halos and other fixed cells, and is centred as near to its point
as free sites allow. Its place is the centre of its cells' bounding box, and it
must lie within 6 um of its point. Every spare cell is FIXED.

On a later layout of the same base, a grid island must still lie within 6 um
of its point. A unit island must lie within 15 um of its unit's centroid
computed again on that layout, because repair moves the unit's cells a little.
Where the centroid falls on an SRAM, the island may lie up to 15 um farther
from it than the unit's nearest cell does.

Spare gates and ties are dont_touch, so that repair neither sizes nor removes
them. The spare flops are not, because a dont_touch flop stops the clock tree
builder, and their FIXED status alone keeps them in place. The spare flops are
on no scan chain, so the chain count and the scan ports are those of release
1.2 (section Scan). The chains' lengths follow the register copies, which the
first placement decides: with the revision field's read logic in the netlist
the longest chain of ``jtx`` holds 289 flops (288 in release 1.2), that of
``jtx_1g2`` 338 as before. A flop that a later ECO puts to use
stays off the chains, and that ECO lists it as untested by scan.

The project's timing checks, the placed-design check among them, know the
spare flops by name and by the tie on their clock, count them (51 in each
grade), and still fail on any other unclocked register.

Metal revision
--------------

``INFO[7:4]`` is the metal revision (Merapi-JTX interface, section
Registers). Each bit is driven by a pair of tie cells in ``u_metal_rev``.

.. list-table::
   :header-rows: 1

   * - bit of ``INFO``
     - tie-low, drives the bit in the base
     - tie-high, drives nothing in the base
   * - 4 + N (N = 0 to 3)
     - ``u_metal_rev.bitN_lo`` (``TIELOx1_ASAP7_75t_L``, pin ``L``)
     - ``u_metal_rev.bitN_hi`` (``TIEHIx1_ASAP7_75t_L``, pin ``H``)

A metal change sets bit 4+N of ``INFO`` by moving the loads of
``bitN_lo/L`` onto ``bitN_hi/H``. In the base of release 1.3 every bit is
driven by its tie-low, so revision 0 reads 0 and ``INFO`` reads as in release
1.2. Revision 1 (release 1.4) moves bit 0 to its tie-high and reads 1. Base B
(release 1.5) keeps the four pairs with every bit on its tie-low, so its metal
revision is 0 again, and so does base C (release 1.6).

The RTL instantiates the eight tie cells, because a constant would be folded
away by synthesis and leave nothing to rewire. Their simulation models are
kept in ``cells/``, outside ``rtl/``, which synthesis reads, and outside
``tb/``. The floorplan stage removes a tie that drives nothing and replaces
tie cells with new ones at their loads, so the eight cells are made
dont_touch by instance name before that stage. The spare stage then places
each pair in one row at the place that global placement gave its tie-low,
with the tie-high abutting the tie-low on its east side, and makes both
FIXED.

Metal-only change
-----------------

A metal-only change alters only the signal wiring of the nets that it
touches. Everything else is held as released.

.. list-table::
   :header-rows: 1

   * - item
     - in a metal-only change
   * - signal wiring on M2 to M7 and vias V1 to V7
     - may change on the touched nets
   * - wiring of every net that is not touched
     - held
   * - cells, their places and orientations, and the fill
     - held
   * - M1, M8 and M9, and the supply wiring
     - held
   * - outline, ports and pins
     - held

The ECO stage takes the routed layout of a grade and a committed change list,
which names the spare pins to connect and their nets, the pins to move off a
net, and the revision bits to set. It writes a final DEF and GDS as a flow
variant of its own, under these rules:

- The release of a base commits a digest of its routed layout (cells and
  places, fill, the wiring of M1, M8 and M9, and the wiring of every net).
  The stage first rebuilds the base and fails if it differs from that digest,
  so that the change is made on the released base and not merely on a
  rebuild.
- Only the touched nets are routed. Every other net keeps its wiring, and the
  stage fails if the wiring of any untouched net differs from the base. The
  router would otherwise reroute neighbours and clock trunks as well, and
  hold slack at FF was +10.2 ps in full11 and +8.3 ps in g-full2.
- A touched clock net keeps to M4 to M7.
- No cell is added, resized or removed, and that includes buffers and
  antenna diodes. Hold and slew are mended with spare buffers or by routing,
  and antenna faults by layer changes in the routing.

The ECO is signed off by the grade's whole sign-off run with a ``[frozen]``
table. Its start is the routed DEF of the checked base, it keeps
``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``, and its
held layers are M1, M8 and M9. Release 1.3 proves the stage with a trial
change that keeps the function, in which a few nets of the output stage are
moved behind spare buffers or inverter pairs as a timing ECO would do, and
``logic`` is kept as well. The trial is rebuilt by ``make eco-trial`` for each
grade and signed off in its own run, and it is not released.

Metal revision 1
================

Release 1.4 is metal revision 1 of both grades, a functional change made in
metal alone on the base of release 1.3. It changes the counting of dropped
layer vectors and sets ``INFO[7:4]`` to 1, so ``INFO`` reads 0x14 at four
sites, against 0x4 in revision 0 (release 1.3). Every other register, output
and cycle is that of release 1.3.

Dropped vectors before the first start
--------------------------------------

After a core reset the subcarrier count rests at 3,312, so every vector is
dropped until the first symbol or slot start. The layer stream runs before the
framer has aligned to a symbol, so in revision 0 the dropped-vector counter
reads non-zero after every reset, and software cannot use it to flag a spacing
fault. In revision 1 the vectors before that first start are still dropped and
their flags act as before, but they are not counted.

.. list-table::
   :header-rows: 1

   * - dropped vector
     - revision 0
     - revision 1
   * - arrives before the first symbol or slot start after a core reset
     - counted
     - not counted
   * - carries a symbol or slot start itself
     - counted
     - counted
   * - arrives after the first start since the last core reset (spacing or
       overrun beyond the 3,312th subcarrier)
     - counted
     - counted

The first start after a core reset always passes the spacing test, because no
vector before it was accepted, so the second row matters only for later starts.

The input unit holds the state in one register, ``seen_start``. The core reset
clears it, and a valid vector with ``lyr_sym_start`` or ``lyr_slot_start`` high
sets it at the end of the vector's cycle 1. A drop is counted when
``seen_start`` is set or when the dropped vector carries the start. The
subcarrier count cannot serve in its place, because it rests at 3,312 both
after a reset and after an overrun.

``seen_start`` is in the ``clk_core`` domain, with the input unit and the
counters. A core reset clears it, in the middle of a symbol as well, and the
vectors up to the next start are then not counted. An APB reset alone leaves
it as it is, as it leaves the counters.

Change in metal
---------------

The change uses spare cells of the input unit's island or of a grid island
near it: one spare flop for ``seen_start`` and a few spare gates that qualify
the drop event before the counter. The loads of ``u_metal_rev.bit0_lo/L`` move
to ``u_metal_rev.bit0_hi/H``. Each grade has its own change list, because the
netlists of the grades differ, and the list names every cell, net and pin that
the change touches.

The flop is clocked from a leaf of the ungated ``clk_core`` tree, which the
change list names. Most leaves near the input unit are behind
``u_input_gate``, whose enable is ``lyr_valid`` or the reset. A flop on such a
leaf gets an edge at the end of a start vector's cycle 1 only when another
vector follows at once, so with vectors 10 cycles apart it would never set.
The ECO stage routes a touched clock net anew from its driver, so the leaf is
chosen with internal registers that have hold margin at FF as its other sinks,
and not the port registers of the west strip, which have the least.

The used flop stays off the scan chains (section Placement), so the chains
and scan ports are those of release 1.3. Revision 1 is signed off as the trial
of release 1.3 was, with the grade's whole run and a ``[frozen]`` table from
the checked base, except that ``logic`` is not kept, because the function
changes.

Base B
======

Release 1.5 is a new base of both grades, base B, made from all layers. Its
RTL holds the rule of metal revision 1, so that the register that keeps it is
on a scan chain, and ``INFO`` gets a third field, the base revision. Every
other register, output and cycle is that of revision 1.

Dropped vectors
---------------

``seen_start`` is a register of the input unit, cleared by the core reset
with the unit's other control registers and set by a valid vector with
``lyr_sym_start`` or ``lyr_slot_start`` high. A dropped vector is counted in
``VEC_DROPS`` when ``seen_start`` is set or when the vector carries the start
itself. The vectors before the first start after a core reset are still
dropped, and their flags act as before. Drops for spacing and for overrun
after that start are counted, and an APB reset alone leaves ``seen_start`` as
it is. The rule is that of section Metal revision 1, which gives its reason.

``INFO``
--------

``INFO[11:8]`` is the base revision, a constant of the RTL: 0 in releases
1.0 to 1.4, 1 in base B and 2 in base C. ``INFO[7:4]`` is the metal revision of the tie
pairs and ``INFO[3:0]`` the number of sites.

.. list-table::
   :header-rows: 1

   * - die
     - ``INFO`` at four sites, both grades
     - dropped vectors before the first start after a core reset
   * - release 1.3 (base of release 1.3, metal revision 0)
     - 0x004
     - counted
   * - release 1.4 (base of release 1.3, metal revision 1)
     - 0x014
     - not counted
   * - release 1.5 (base B, metal revision 0)
     - 0x104
     - not counted
   * - release 1.6 (base C, metal revision 0)
     - 0x204
     - not counted

Scan
----

``seen_start`` is a scan flop on a ``clk_core`` chain like every other
functional register, so base B has no functional register off the chains.
Its netlist differs from that of release 1.3 and release 1.4, and scan
patterns must be made anew from base B's own netlist.

Layout
------

Base B keeps the outline, every signal pin and its order, the scan ports and
34 chains, the 51 islands and the four revision pairs. It changes three
things that no metal change can mend. Each island parts its ties from its
logic cells by a site (section Islands), the M9 pairs stand at 5.76 um so that
every wide channel has two straps of each net (section Power grid), and no
clock buffer above the leaf level stands in a channel of the SRAM row (section
Clock trees). The block's supply pins are its M9 straps, so they move with the
grid: 42 straps of each net, against 34 in releases 1.0 to 1.4. The project
aims at a worst static drop of 8.0 mV of the 10.5 mV in each grade.

Base C
======

Release 1.6 is a new base of both grades, base C, made from all layers. Its
RTL differs from base B's in two places. The bridge's core-in-reset status
keeps its synchronizer in test mode (section APB and the register file), and
the base revision in ``INFO[11:8]`` is 2. Every other register, output and
cycle is that of base B, and the layout keeps the rules of section Base B,
Layout. The netlist is new, so scan patterns are made from base C's own.
