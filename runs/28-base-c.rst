Base C: the status synchronizer in test mode
============================================

With ``test_mode`` high and ``scan_en`` low, an APB transfer could wait for
``apb_pready`` until ``rst_apb_n`` was asserted, when a core reset met it in
one of two ways: a pulse of a few ``clk_core`` cycles that no ``clk_apb``
edge sampled low, or a release within about two ``clk_core`` cycles before
the edge that sampled the transfer's setup. In function mode both end with
``apb_pslverr``. Base C mends it in the RTL (486697d) and is a new layout of
both grades from all layers.

Cause
-----

The bridge's core-in-reset status comes from ``u_core_status``, a
``jtx_reset_sync`` on ``clk_apb`` whose bypass select was the ``test_mode``
port, so in test mode the status was the raw ``~rst_core_n``. The bridge
reads the status only at ``clk_apb`` edges, and the register file arms itself
again after a core reset only once it has seen the status rise and fall with
the request low. With the raw status, the status fell within two ``clk_core``
cycles of the release, while the request was already up (the pulse) or rose
with it (the late release). The register file then stayed unarmed, neither
took nor dropped the request, and the bridge waited for an acknowledge that
never came. In function mode the status is held until the fourth ``clk_apb``
edge after the release, and the bridge ends the transfer with an error.

Fix
---

``u_core_status`` gets a bypass select tied low, so the status keeps its
synchronizer in test mode while the two domains' reset synchronizers stay
bypassed for scan. The status's four flops are off the chains, as before.
``INFO[11:8]``, the base revision, becomes 2 (``INFO`` 0x204 at four sites).

Bench
-----

Two scenarios of the run ``apb_core_reset`` state the cases
(``doc/verification.rst``, section Directed scenarios). ``test_mode_core_pulse``
holds ``rst_core_n`` low for three ``clk_core`` cycles from one cycle after
the edge that samples a ``CTRL`` read or write, released 6 ns before the next
``clk_apb`` edge. ``test_mode_first_transfer`` drives a setup while
``rst_core_n`` is low for 3, 7, 12 or 40 cycles and releases it 157 to 702 ps
before the edge that samples the setup (28 cases), then checks the fourth and
fifth edges after a release. The bench's copy of the status now follows the
synchronizer in both modes and reads clear from the fifth edge that samples
``rst_core_n`` high.

On the RTL of release 1.5 (a6af2e0), in the simulator at both grades:

.. code-block:: text

   BENCH FAIL INFO reads 00000104, expected base revision 2, metal revision 0 and 3 to 5 sites (at 354.3 ns)

and, with the bench's expected base revision set back to 1 in a scratch copy:

.. code-block:: text

   jtx      BENCH FAIL test_mode_core_pulse, read of CTRL: apb read of 000 did not end within 20 cycles (at 28458.3 ns)
   jtx_1g2  BENCH FAIL test_mode_core_pulse, read of CTRL: apb read of 000 did not end within 20 cycles (at 28388.3 ns)
   jtx      BENCH FAIL test_mode_first_transfer, read of 000, 3 cycles low, released 0.157 ns before the edge: apb read of 000 did not end within 20 cycles (at 28458.3 ns)

Each of the 28 cases of ``test_mode_first_transfer``, run alone, failed at
both grades. At ``jtx`` every one hung. At ``jtx_1g2`` the releases 408 and
702 ps before the edge let a ``clk_core`` edge fall between the release and
the setup, and the transfer ended without an error, which the bench refuses
since the setup was before the fifth edge (interface document, section
Resets); the other 26 hung.

On the mended RTL all nine runs pass at both grades in the simulator and in
sign-off's bench (13 of 13), the model's tests and the cases' regeneration
pass, and the four-state reset check passes.

Layouts
-------

Both grades were built with ``make final GRADE=... THREADS=8`` on the
working checkout from the RTL of 486697d, in 112 s (``jtx``) and 116 s
(``jtx_1g2``). The base digests of both grades changed in cells, fill, nets
and M1, and kept outline, pins, blockages, the supply nets, M8 and M9
(667aa63). A base of release 1.5 built again from a6af2e0 at four threads
matched release 1.5's digests in both grades, so the thread count does not
change a layout.

The first whole runs with ``--record``, rec16-jtx and rec16-jtx_1g2:

.. list-table::
   :header-rows: 1

   * - figure
     - rec16-jtx
     - rec16-jtx_1g2
   * - verdict
     - SIGNOFF FAIL, ``clocks`` 15 of 16
     - SIGNOFF PASS, 29 checks
   * - setup, hold (ps)
     - +37.6, +6.5
     - +2.2, +9.1
   * - port register skew (ps)
     - 57.3, over the window of 50
     - 29.3, window 41.65
   * - static drop (mV)
     - 4.10
     - 4.69
   * - power (mW)
     - 49.36
     - 57.92
   * - cells after synthesis
     - 60,836
     - 61,332

Port skew of ``jtx``
--------------------

.. code-block:: text

   fail port_skew/func/SS/clk_core: 0.057334 ns (at most 0.05), u_passthru.data_south[38]$_DFF_P_/CLK at 0.3504, mean 0.2931; 3 of 921 port registers over

Every port register 30 ps or more after the mean (18 of them, all
pass-through registers in the SRAM row's channels on either side of site 2's
SRAM pair and between them)
hangs below one buffer, ``clkbuf_4_20__f_clk_core`` (BUFx8), which the
channel keep-out had moved to y 87.5 um, north of the SRAM row, while its ten
loads stand at y 5 to 18 um. Its leaf buffers stand in the strap gaps of one
channel and reach sinks in the neighbouring channels across the SRAMs:

.. code-block:: text

   clkbuf_4_20__f_clk_core/Y (BUFx8_ASAP7_75t_R)      57.91 ps
   clkbuf_leaf_182_clk_core/Y (BUFx4_ASAP7_75t_R)     90.91 ps   11 sinks, x 123.3 to 171.4 um
   u_passthru.data_south[38]$_DFF_P_/CLK             1322.48 ps (capture edge)

``flow/cts_post.tcl`` now gives each buffer that leaves a channel, and each
leaf buffer in a strap gap with a sink outside its channel, about twice the
drive (41 buffers in ``jtx``, cabd7f2). With ``--only
clocks,slack,electrical`` (s2-jtx) the port skew was 44.9 ps, the clock slew
35.8 ps (45.3 before), setup +38.2 ps and hold +8.8 ps.

The same rule in ``jtx_1g2`` (s2-jtx_1g2) moved its weight-port inputs
instead, and ``wgt_data[72]`` to ``u_wload.data_in[72]`` missed setup by
3.0 ps. That path carries four hold buffers and met hold at FF by 33.4 ps,
so one buffer more than sign-off's hold needs sits on it; the 128 weight
input registers met hold at FF by 13.5 ps or more. The grade needed no
stronger buffers (port skew 29.3 ps in rec16-jtx_1g2), so
``CHANNEL_CLOCK_STRENGTHEN`` keeps the rule to ``jtx``, and ``jtx_1g2``'s
layout is the one of rec16-jtx_1g2 (its digest matches). Its setup margin of
2.2 ps on a weight-port input (release 1.5: +17.5 ps) stays as it is; a
routed-database step that takes surplus hold buffers off such paths was not
written.

ECO trial lists on base C
-------------------------

The trial lists of base B (``eco/jtx_trial.eco``, ``eco/jtx_1g2_trial.eco``)
were applied to base C's final layouts by ``make eco-stage`` (two threads):
both passed the stage, with 11 and 10 nets rerouted, every other net, cell,
pin and special net unchanged, no router or DRC violation and no worst slack
gone negative. Their port buffers drive other bits in base C
(``output762`` drives ``smp_data[31]``, where the list's comment names
``smp_data[4]``), and in ``jtx`` the islands lie farther from them
(``net727`` rerouted at 60.2 um against 10.0 um). No sign-off run was made
on these results; the lists belong to base B and run at a6af2e0.
