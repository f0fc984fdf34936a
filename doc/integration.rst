=============================
Merapi-JTX integration notes
=============================

``jtx`` is handed to the SoC top as a hardened block with GDS, LEF, Liberty
(slow, typical and fast), a flat netlist, SPEF and the SDC of each mode. The
SoC carries four instances, one per 100 MHz carrier. Ports and registers are
described in the Merapi-JTX interface document.

Views
=====

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - notes
   * - GDS
     - ``make final``
     - merged with the cell and SRAM layouts
   * - LEF
     - ``make views``
     - abstract with pins on M4 (east and west) and M5 (north and south),
       supply pins on M9, obstructions on M1 to M9 and on the implant layers
       of the three threshold voltages
   * - Liberty
     - ``make views``
     - ``jtx_slow.lib`` (SS), ``jtx_typical.lib`` (TT) and ``jtx_fast.lib``
       (FF), each written in a session with that corner alone, from the
       ``func`` SDC without its driving cell (``JTX_SDC_DRIVERS=0``), with
       propagated clocks and no source latency. The delay arcs carry no
       derate, so the top applies its own, while the setup and hold checks at
       the inputs already hold the block's 5%.
   * - netlist, SPEF
     - ``make final``
     - flat, from the routed database
   * - SDC
     - ``constraints/jtx.sdc``
     - ``func`` and ``shift`` through ``SIGNOFF_MODE`` or ``JTX_SDC_MODE``

Pins
====

Layer input, weight load, pilot errors, ``clk_core`` and ``rst_core_n`` are on
the west edge, with ``clk_core`` near the middle. Samples are on the east
edge. ``ul_in_*`` are on the south edge over the east part of the SRAM row,
bit 0 westmost, and each ``ul_out_*`` bit is on the north edge at the x of its
input bit, so that the uplink bus runs straight through. APB, ``clk_apb`` and
``rst_apb_n`` are on the north edge west of the uplink bus, and the scan pins
on the south edge west of the SRAMs.

Budgets count from the mean clock arrival at the block's registers. The top
must deliver each input within its budget (layer input 400 ps, weight load
550 ps, pilot errors 500 ps, uplink 500 ps, APB 4 ns) and take each output
within its budget (samples and uplink 450 ps, APB 4 ns), driving inputs no
more weakly than ``BUFx4_ASAP7_75t_R`` and loading outputs with at most
10 fF.

Supply
======

The block's supply pins are its vertical M9 straps, in pairs of VDD and VSS at
a pitch of 7.2 um. The SoC feeds every strap where its supply rails cross it,
at 20, 60, 100 and 140 um from the south edge. Sign-off of the block takes
these points as its only sources. The block's share of the static drop is
1.5% of the supply (10.5 mV), and the SoC's grid up to these points may take
the other 1.5%.

Clocks and resets
=================

``clk_core`` (1.0 GHz) and ``clk_apb`` (100 MHz) are asynchronous to each
other. Both resets are asynchronous, active low and synchronized inside the
block, which needs the clock of the domain running for a reset to act. The
block's clock latency from its ``clk_core`` pin to its registers is given by
its Liberty view, so that the top can balance its own tree against it.
