Views against flat timing
=========================

The Liberty views of the routed block were held against flat timing of the
same layout in run views1. The layout is that of the run of record full8.
``flow/write_abstract.tcl`` now sets ``::clock_tree_built`` before it reads the
constraints, as the clock tree and hand-off SDC steps do, and ``make views
THREADS=4`` wrote the views again. They came out identical to the earlier
ones, byte for byte at all three corners, because the model writer sets the
port budgets aside and characterizes each port on its own. The run was then
``make views-compare THREADS=4`` and ``make views-compare-selftest
THREADS=4`` on commit db94f11 with the changes of this record in the working
tree. The comparison took 9 minutes, almost all of it in the four flat
sessions.

Each corner (SS, FF) and mode (``func``, ``shift``) is timed twice in
OpenSTA, one session each. The flat side reads the kit's LVT, RVT and SLVT
Liberty of the corner, the SRAM view, the routed netlist and its SPEF, and
``constraints/jtx.sdc`` with the tree built, as sign-off does. The view side
reads only the kit's cells and the view, under a top that instantiates
``jtx`` with ports of the same names. Both sides carry the same clocks,
uncertainty, case analysis, drivers, loads, bounds and 5% derates.

A budget in the SDC counts from a register clock pin near the mean arrival,
which a top of the view cannot name. The flat session therefore writes the
port conditions with that pin's arrival added to each number (the late
arrival for ``-max``, the early one for ``-min``, subtracted for outputs), as
the timer itself takes the reference pin. The view side reads that file. The
hand-off SDC was not used, because its reference pins are chosen with both
corners loaded and would have added an offset of their own (up to 4.6 ps in
full8).

.. list-table:: added to the budgets, from the reference pin's arrival
   :header-rows: 1

   * - clock
     - SS early, late
     - FF early, late
   * - ``clk_core``
     - 270.5, 320.0 ps
     - 153.5, 180.0 ps
   * - ``clk_apb``
     - 71.7, 86.2 ps
     - 36.1, 42.9 ps

Compared are the worst setup and hold slack of the paths from each input,
the latest and earliest arrival at each output, and the earliest and latest
clock arrival at the sinks of each clock (the view's clock tree path). The
insertion delays are read with the derate at 1 on both sides, since the timer
applies no derate to a view's clock tree path. A difference is the view's
figure less the flat one, in ps.

.. list-table:: worst difference, view less flat (ps)
   :header-rows: 1

   * - group
     - SS ``func``
     - FF ``func``
     - SS ``shift``
     - FF ``shift``
   * - layer input
     - -5.3 setup, +5.3 hold
     - -4.3, +4.1
     - not compared
     - not compared
   * - weight load
     - -0.9, +0.7
     - -0.7, +0.6
     - not compared
     - not compared
   * - pilot errors
     - -1.4, +1.3
     - -1.1, +1.2
     - not compared
     - not compared
   * - samples
     - +0.7 max, -0.6 min
     - +0.5, +0.3
     - +0.7, -0.6
     - +0.5, +0.3
   * - pass-through in
     - -1.5, +1.2
     - -1.0, +0.9
     - -1.5, +1.2
     - -1.0, +0.9
   * - pass-through out
     - +0.8, -0.7
     - +0.6, +0.3
     - +0.8, -0.7
     - +0.6, +0.3
   * - apb in
     - +0.8, -1.7
     - +0.8, -1.9
     - not compared
     - not compared
   * - apb out
     - +2.5, +1.7
     - +2.2, +1.8
     - +2.5, +1.7
     - +2.2, +1.8
   * - scan in
     - **-10.2**, +8.3
     - -6.5, +5.8
     - not compared
     - not compared
   * - scan out
     - +2.1, +1.6
     - +2.1, +1.7
     - not compared
     - not compared
   * - resets (setup)
     - **+54.5**
     - **+27.3**
     - **+781.4**
     - **+388.1**
   * - clocks, early and late insertion
     - +1.3, +1.0
     - +1.4, +1.0
     - +1.3, +8.6
     - +1.4, +6.0

In ``func`` every data group agrees within 5.3 ps at both corners, with the
derate inside the input checks and the top's 5% on the delay arcs. The fast
view's clock-to-output is that of FF (``smp_valid`` 266.9 ps against 266.4 ps
flat, and 514.4 ps in the slow view), so writing each corner in its own
session keeps the slow delays out of the fast view. Three differences over
10 ps remain.

The worst, ``scan_in[20]`` at SS, is 10.2 ps less setup slack in the view. Its
port net holds 13.2 fF of wire and reaches the first inverter with 83 ps of
slew. The flat timer drives that routed net from the driving cell, while the
view characterizes the port from its pin with an ideal ramp and shows the top
a lumped pin capacitance. The driver's delay comes out as 38.1 ps flat and
27.3 ps in the view, and the view's setup time is 20.8 ps larger. The
longest layer inputs show the same effect at half the size. The writer has no
setting that models the port net behind the pin, and keeping the driving cell
in its SDC would count the clock port's driver into every arc, so this
difference stays.

::

    FAIL slow func scan in: worst -10.2 ps at scan_in[20] (setup slack), by figure setup slack -10.2, hold slack +8.3, 34 ports
    FAIL slow func resets: worst +54.5 ps at rst_core_n (setup slack), by figure setup slack +54.5, 2 ports, 2 figures untimed on both sides

The resets are bounded by ``set_max_delay -ignore_clock_latency``. The view
can express the bound only as a check against the clock pin of the block,
and that check already takes off the clock latency of the ``clk_apb``
synchronizer that the reset reaches, which the bound ignores. The view
therefore shows more slack than the block has, and the difference halves
from SS to FF as the ``clk_apb`` latency does. Flat timing also
ends the bound at the bypass gate where case analysis stops it, an end that
the view lacks, so the comparison leaves out ends with no capture clock. In
``shift`` the view still holds the ``func`` path to the synchronizers, while
flat timing follows the bypass to every register, hence the 781 ps. This
stays, and the top keeps treating both resets as asynchronous.

The views model ``func`` alone. In ``shift`` the layer, weight and pilot
inputs reach no check in flat timing, because ``scan_en`` selects the scan
input of every flop, yet the view still times them. The scan and APB ports
could not be compared either. With ``scan_en`` held at 1, the timer passes no
clock edge through a clock gate, so flat timing leaves the gated registers
unclocked, where sign-off times them. Only 3 scan inputs and 5 scan outputs
of 34 were timed flat, and 2 of the 21 APB inputs that the logic uses. The flat ``clk_apb``
latency in ``shift`` (8.6 ps off) is most likely taken over the ungated
sinks alone. A view written from the ``shift`` constraints would meet the
same clock gates in the writer's timer, and it was not tried.

The self-test copies the slow view, raises the late rise delay of
``smp_data[0]`` by 30 ps (``scripts/edit_view_arc.tcl``) and times the copy at
SS in ``func``. It must fail the samples group at that port, and every other
line must stay as the view itself gives it. It did:

::

    FAIL slow func samples: worst +32.0 ps at smp_data[0] (max arrival), by figure max arrival +32.0, min arrival -0.6, 39 ports
    PASS views-compare-selftest: the changed arc fails its group alone

Not compared: the typical view, which has no flat corner here, and the
SRAM's 10% derate, which has no object in the top of the view. No port
group showed a difference that points to the SRAM, and the SRAM clock pins
are the latest sinks at SS, where the late insertion delay agrees within
1.0 ps. The min pulse width and
minimum period of the views, the output slews and the pin capacitances were
not compared. The flat figures use the flow's SPEF, not sign-off's
extraction, and the comparison uses the timer of sign-off outside sign-off.

Layout of release 1.1
---------------------

The layout with the register copies from placement (run full9,
``11-copies-from-placement.rst``) was compared the same way, with
``make views-compare THREADS=4`` after ``make views`` on commit b2df6ba (run
views2). Shift is as above: the same groups are not compared, and the resets
differ by 786.5 ps at SS and 404.2 ps at FF for the same cause.

.. list-table:: worst difference in ``func``, view less flat (ps), run views2
   :header-rows: 1

   * - group
     - SS
     - FF
   * - layer input
     - -1.3 setup, +1.0 hold
     - -0.9, +0.9
   * - weight load
     - -2.9, +2.4
     - -2.7, +2.4
   * - pilot errors
     - +0.2, -0.3
     - -0.1, -0.2
   * - samples
     - +0.8 max, -0.6 min
     - +0.4, -0.3
   * - pass-through in
     - -3.1, +2.6
     - -2.5, +2.3
   * - pass-through out
     - +0.8, -0.7
     - +0.5, -0.3
   * - apb in
     - +1.8, -3.1
     - +1.8, -3.1
   * - apb out
     - +3.7, +2.7
     - +3.5, +2.5
   * - scan in
     - **-12.7**, **+10.2**
     - -8.1, +6.9
   * - scan out
     - +3.0, +2.3
     - +3.2, +2.4
   * - resets (setup)
     - **+87.9**
     - **+48.0**
   * - clocks, early and late insertion
     - +2.3, +2.5
     - +2.6, +2.4

Every data group but scan in agrees within 3.7 ps. ``scan_in[28]`` differs
by 12.7 ps in setup and 10.2 ps in hold at SS, for the cause given above: the
port's wire to the chain's input buffer lies behind the pin, where the view
holds only a lumped capacitance. The writer cannot model it. A layout that
puts each scan input buffer at its pin would remove most of the wire, and was
not tried, so the difference stays listed. The resets differ for the cause
given above, now most at ``rst_apb_n`` (87.9 ps, against 54.5 ps at
``rst_core_n`` in views1); the synchronizer latencies behind the change were
not read.

::

    FAIL slow func scan in: worst -12.7 ps at scan_in[28] (setup slack), by figure setup slack -12.7, hold slack +10.2, 34 ports
    FAIL slow func resets: worst +87.9 ps at rst_apb_n (setup slack), by figure setup slack +87.9, 2 ports, 2 figures untimed on both sides
    views compare: FAIL, 17 lines over 10.0 ps or not compared
