=============================
Merapi-JTX interface
=============================

This document gives what is seen at the ports and registers of ``jtx``, fully
enough to verify the block from. Behaviour inside the block, its arithmetic and
its schedule are in the Merapi-JTX joint-transmission expander specification.
Cycle numbers count ``clk_core`` cycles. A port's cycle 0 is the cycle in which
its transfer is on the port, and a register written at the end of cycle ``c``
shows its value in cycle ``c+1``.

Four dies of the block exist. Release 1.3 is the first base with the metal
revision field (revision 0). Release 1.4 is metal revision 1 on that base.
Release 1.5 is a new base, base B, which has revision 1's function in its RTL
and metal revision 0 again. Release 1.6 is base C, a new base with base B's
function at metal revision 0. The dies differ only in ``INFO``, in which
dropped layer vectors ``VEC_DROPS`` counts and in how the APB port meets a
core reset in test mode, and this document gives each wherever they differ.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - west, middle
     - core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``clk_apb``
     - in
     - 1
     -
     - north
     - APB clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - north
     - APB reset, active low
   * - ``lyr_valid``
     - in
     - 1
     - core
     - west
     - layer vector present
   * - ``lyr_data``
     - in
     - 128
     - core
     - west
     - layers 0 to 3, layer ``l`` in bits ``32l+31:32l``
   * - ``lyr_sym_start``
     - in
     - 1
     - core
     - west
     - first subcarrier of a symbol
   * - ``lyr_slot_start``
     - in
     - 1
     - core
     - west
     - first subcarrier of a slot (also a symbol start)
   * - ``wgt_valid``
     - in
     - 1
     - core
     - west
     - weight word present
   * - ``wgt_data``
     - in
     - 128
     - core
     - west
     - weights of layers 0 to 3 for one port
   * - ``wgt_site``
     - in
     - 3
     - core
     - west
     - target site
   * - ``wgt_bank``
     - in
     - 1
     - core
     - west
     - target bank
   * - ``wgt_group``
     - in
     - 7
     - core
     - west
     - precoding group, 0 to 68
   * - ``wgt_port``
     - in
     - 1
     - core
     - west
     - antenna port
   * - ``plt_valid``
     - in
     - 1
     - core
     - west
     - pilot error present
   * - ``plt_site``
     - in
     - 3
     - core
     - west
     - site of the error
   * - ``plt_phase_err``
     - in
     - 16
     - core
     - west
     - phase error, two's complement, 2^16 to a turn
   * - ``plt_time_err``
     - in
     - 16
     - core
     - west
     - timing error as a slope change, two's complement, 2^24 to a turn per subcarrier
   * - ``smp_valid``
     - out
     - 1
     - core
     - east
     - sample present
   * - ``smp_data``
     - out
     - 32
     - core
     - east
     - rotated sample, I in 15:0 and Q in 31:16
   * - ``smp_site``
     - out
     - 3
     - core
     - east
     - site of the sample
   * - ``smp_port``
     - out
     - 1
     - core
     - east
     - antenna port of the sample
   * - ``smp_sym_start``
     - out
     - 1
     - core
     - east
     - first sample of a symbol's first subcarrier
   * - ``smp_slot_start``
     - out
     - 1
     - core
     - east
     - first sample of a slot's first subcarrier
   * - ``ul_in_valid``, ``ul_in_data``
     - in
     - 1, 256
     - core
     - south
     - uplink bus from the receive combiner
   * - ``ul_out_valid``, ``ul_out_data``
     - out
     - 1, 256
     - core
     - north
     - uplink bus to the fronthaul packer
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - north
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb
     - north
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - north
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - north
     - read data, valid with ``apb_pready``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - apb
     - north
     - transfer end and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - south
     - 0 in function, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 34 each
     - core or apb
     - south
     - scan chains; ``scan_out`` is not defined in function mode

Every core-domain input is sampled at the rising edge of ``clk_core`` that ends
its cycle 0. Every output comes from a register.

Layer input
-----------

A vector is on the port in each cycle with ``lyr_valid`` high. There is no
back-pressure. The block accepts at most one vector every 10 cycles. A vector
that arrives fewer than 10 cycles after the last accepted one, or beyond the
3,312th subcarrier of a symbol, or before the first symbol start after reset,
is dropped. Its ``lyr_sym_start`` and ``lyr_slot_start`` still act, and it
still advances the subcarrier count and the angles. ``lyr_data``,
``lyr_sym_start`` and ``lyr_slot_start`` are ignored in cycles with
``lyr_valid`` low.

In release 1.3 every dropped vector is counted in ``VEC_DROPS``. From release
1.4 on a dropped vector is counted when a vector with ``lyr_sym_start`` or
``lyr_slot_start`` high has arrived since the last core reset, or when the
dropped vector carries such a start itself. The vectors before the first start
after a core reset are therefore dropped without being counted, while drops for
spacing or overrun after that start are counted as in release 1.3. After a
later core reset the same holds from its own first start. An APB reset alone
does not change which drops are counted.

Samples
-------

An accepted subcarrier whose vector is on the port in cycle 0 gives its
samples in cycles 13 to ``12+2*SITES``, one per cycle, site ``s`` port ``p`` in
cycle ``13+2s+p``, when ``CTRL.enable`` was 1 at its acceptance. ``smp_site``
and ``smp_port`` tag each sample. ``smp_sym_start`` and ``smp_slot_start`` are
high with the first sample (site 0, port 0) of a subcarrier whose vector
carried ``lyr_sym_start`` or ``lyr_slot_start`` (a slot start sets both).
``smp_data`` is 0 for a site whose ``SITE_EN`` bit was 0, or which had had no
swap since reset, at the subcarrier's acceptance. In cycles with ``smp_valid`` low, all other
``smp_*`` outputs are 0. With vectors 10 or more cycles apart, the samples of
two subcarriers never overlap.

Weight load
-----------

A word is on the port in each cycle with ``wgt_valid`` high, with no
back-pressure. Loads may come in consecutive cycles. The rules for dropping,
writing and counting a load, and which loads count towards a slot start, are
given under Weight banks in the specification. In short, relative to a slot
start on the layer port in cycle 0, the last load that counts towards it is on
the port in cycle ``-3``; loads in cycles ``-2`` and ``-1`` are written but
count towards nothing; a load in cycle 0 counts towards the next slot start.

Pilot errors
------------

An error is on the port in each cycle with ``plt_valid`` high. Errors for one
site may come in consecutive cycles, and all are applied. An error with
``plt_site`` of ``SITES`` or more is dropped and counted in ``PILOT_DROPS``.
An error on the port in the same cycle as a slot start applies after that
slot's swap or refusal.

Uplink pass-through
-------------------

``ul_out_data`` in cycle ``c+2`` equals ``ul_in_data`` in cycle ``c``, in every
cycle, valid or not. ``ul_out_valid`` in cycle ``c+2`` equals ``ul_in_valid``
in cycle ``c`` when the core was out of reset at both register stages, and is 0
otherwise. The data registers have no reset, so ``ul_out_data`` is unknown
until two cycles of input have passed.

APB
---

APB3 slave on ``clk_apb``. A transfer starts with ``apb_psel`` high and
``apb_penable`` low, and ends in the first cycle with ``apb_psel``,
``apb_penable`` and ``apb_pready`` all high. ``apb_pready`` is low in the
setup cycle and during the crossing. A transfer that meets no reset takes five
or six ``clk_apb`` cycles, from its setup cycle to the cycle with
``apb_pready``. ``apb_prdata`` and ``apb_pslverr`` are valid with
``apb_pready`` and are 0 otherwise. ``apb_pslverr`` is high for an unmapped
address, a write to a read-only register, and a transfer that meets a core
reset before its acknowledge has come back from the core. Such a transfer has
no effect, except in test mode after a core reset that no ``clk_core`` edge
samples (section Resets), and its read data is 0. This holds even where the
core had already performed it, because the reset then returns the registers
to their reset values. A transfer whose acknowledge was back before the reset
completes normally with its read data.

``clk_apb`` may stop at any time, inside a transfer too. The core does not
need it, and an open transfer ends once the clock runs again.

Registers
=========

Addresses are byte offsets; each register is 32 bits. Bits not listed read 0
and ignore writes. ``s`` is a site number, 0 to ``SITES-1``; the addresses of
sites ``SITES`` and above are unmapped.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x1
     - [0] ``enable``: accepted subcarriers give samples
   * - 0x004
     - ``SITE_EN``
     - RW
     - all ones
     - [``SITES-1``:0] one bit per site; a site whose bit is 0 sends zero samples
   * - 0x008
     - ``INFO``
     - RO
     - see below
     - [3:0] number of sites, [7:4] metal revision, [11:8] base revision
   * - 0x010 + 4s
     - ``GAIN``\ s
     - RW
     - 0x0
     - [3:0] ``phase_gain``, [11:8] ``slope_gain``
   * - 0x040
     - ``VEC_DROPS``
     - WC
     - 0x0
     - [15:0] dropped layer vectors. Release 1.3 counts every drop, for
       spacing, overrun or before the first symbol start. From release 1.4 on
       the same drops are counted except those before the first symbol or slot
       start after a core reset (section Layer input)
   * - 0x044
     - ``LOAD_DROPS``
     - WC
     - 0x0
     - [15:0] loads dropped for a bad site or group
   * - 0x048
     - ``PILOT_DROPS``
     - WC
     - 0x0
     - [15:0] pilot errors dropped for a bad site
   * - 0x080 + 4s
     - ``ACTIVE_WRITES``\ s
     - WC
     - 0x0
     - [15:0] loads dropped because they targeted the active bank (or a bank
       still being read)
   * - 0x0A0 + 4s
     - ``REFUSED``\ s
     - WC
     - 0x0
     - [15:0] refused swaps
   * - 0x0C0 + 4s
     - ``BANK_STATUS``\ s
     - RO
     -
     - [0] active bank, [1] has swapped since reset, [2] all 138 flags of the
       inactive bank set
   * - 0x100 + 16s
     - ``PHASE_ACTIVE``\ s
     - RO
     - 0x0
     - [23:0] active phase
   * - 0x104 + 16s
     - ``SLOPE_ACTIVE``\ s
     - RO
     - 0x0
     - [23:0] active slope
   * - 0x108 + 16s
     - ``PHASE_NEXT``\ s
     - RO
     - 0x0
     - [23:0] next phase
   * - 0x10C + 16s
     - ``SLOPE_NEXT``\ s
     - RO
     - 0x0
     - [23:0] next slope

WC counters are 16 bits, saturate at 0xFFFF, and are cleared by a write of any
value. All registers are in the ``clk_core`` domain and are read and written
there, once, when the core takes the request.

``INFO`` holds no flop, so a reset does not change it. The metal revision in
[7:4] is wired from tie cells, and the base revision in [11:8] is a constant
of the RTL (Merapi-JTX specification, sections Metal revision, Metal revision 1,
Base B and Base C). Software takes the number of sites from [3:0] alone.

.. list-table::
   :header-rows: 1

   * - die
     - base revision
     - metal revision
     - ``INFO`` at four sites, both grades
   * - release 1.3
     - 0
     - 0
     - 0x004
   * - release 1.4 (metal revision 1)
     - 0
     - 1
     - 0x014
   * - release 1.5 (base B)
     - 1
     - 0
     - 0x104
   * - release 1.6 (base C)
     - 2
     - 0
     - 0x204

Releases before 1.3 read ``SITES`` alone, as release 1.3 does.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - counter event in the cycle of its clear
     - the counter is 1 afterwards
   * - two events for one counter in one cycle
     - cannot happen: each counter has at most one event source a cycle
   * - load and slot start in the same port cycle
     - the load is judged against the roles after the swap decision, and counts
       towards the next slot start
   * - load two or one cycles before a slot start
     - written to the bank that was inactive, flag lost
   * - load to the bank that a subcarrier accepted one cycle earlier still reads
     - dropped, counted in ``ACTIVE_WRITES``
   * - pilot error with a slot start
     - applied after the copy (swap) or the reload (refusal)
   * - pilot errors in consecutive cycles for one site
     - all applied in order
   * - ``GAIN`` write and a pilot error
     - the order is free: the new gain applies from some pilot error no later
       than the first one on the port after the write's ``apb_pready``
   * - ``SITE_EN`` or ``CTRL`` write and a vector
     - the order is free: the new value applies from some subcarrier no later
       than the first one accepted after the write's ``apb_pready``
   * - counter clear and its events
     - the order is free within the crossing; a read after the clear's
       ``apb_pready`` sees the events from the clear onwards
   * - dropped slot start one cycle after an accepted vector
     - the accepted subcarrier reads both ports from the bank it was accepted
       with, and rotates with its captured angles; the slot start swaps in its
       own cycle 1
   * - two vectors closer than 10 cycles
     - the later one is dropped; the earlier one's samples are unaffected

Resets
======

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_core_n`` low
     - From the third ``clk_core`` edge that samples it low, all core logic is
       in reset: counts, flags, roles, loop state, registers and counters
       return to their reset values (from release 1.4 on this includes the
       record that a start has arrived), samples in flight are lost, and
       ``smp_valid`` and ``ul_out_valid`` are 0. The SRAM contents are kept but
       unusable, since no bank has swapped. The layer, weight and pilot ports
       accept nothing. The APB bridge sees the core-in-reset status and ends
       any transfer with ``apb_pslverr``.
   * - ``rst_core_n`` high again
     - The core ports accept transfers from the fifth ``clk_core`` edge that
       samples it high (edges one to four accept nothing). A transfer whose setup
       cycle is at the fifth ``clk_apb`` edge that samples ``rst_core_n`` high,
       or later, is handled normally. One set up earlier ends with
       ``apb_pslverr``. This holds in test mode as well.
   * - ``rst_apb_n`` low
     - From the third ``clk_apb`` edge, the bridge is idle: ``apb_pready``,
       ``apb_pslverr`` and ``apb_prdata`` are 0, and ``apb_psel`` is ignored.
       An access that the reset cuts off is performed once or not at all, and
       never after the fourth ``clk_apb`` edge after ``rst_apb_n`` falls. The
       core domain is not affected.
   * - ``rst_apb_n`` high again
     - The bridge accepts a transfer whose setup cycle is at the fifth
       ``clk_apb`` edge that samples it high, or later, once any access still
       in the core has been acknowledged.

The first transfer after a reset of either domain may come in the first cycle
that the table gives, and is then handled like any other.

With ``test_mode`` high and ``scan_en`` low, the reset synchronizers of the
core and of the bridge are bypassed, so the core and the bridge are in reset
exactly while their reset input is low. The bridge's core-in-reset status
keeps its own synchronizer, so a core reset acts on APB transfers as in
function mode. A core reset that no ``clk_core`` edge samples leaves the core
as it was, but the status still ends a transfer that it meets with
``apb_pslverr``, and a write so ended may have been performed. Everything else
works as in function mode. Releases 1.3 to 1.5 bypass the status as well, and
there a transfer that meets a core reset in test mode can be left without
``apb_pready`` until ``rst_apb_n`` is asserted.
