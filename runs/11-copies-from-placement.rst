Register copies from the placement
==================================

The requirements have the copies of datapath registers come from placed
timing. Release 1.0 wrote them into the RTL (``05-fanout-copies.rst``), and the
router's own register copying made none (``07-register-copies.rst``). Two
further methods were tried here, each on the RTL of f82d5ec's parent (no
copies) with ``CHAINS`` kept at 34, so that the port list stays that of 1.0.
Each was judged at placement and after the clock tree before it was routed.

Without copies, the first placement has 847 of 7,520 datapath registers over
24 loads, the most 229 (``u_rotator.load_busy``), and a placed setup WNS of
-29.8 ps at the slow corner.

Attempt 2: a copy stage in the flow
-----------------------------------

The stage (``flow/register_copies.tcl``) runs in the placement hook between
the first global placement and the scan stitch. It counts each datapath
register's loads with the procedure of the fanout check, copies every register
over the share size into equal shares cut along a Hilbert curve over its
loads' places, wires each share to the source or a copy (with an inverter of
the share's own for loads of the other polarity), puts each copy at the centre
of its share, removes the buffers and inverters left without loads, legalizes,
and fails if any datapath register is still over 24 loads. It could work where
the router could not because it copies for the load count, reads it from the
placed netlist, and does not care whether the register's clock is gated.

The first run copied only registers over 24 loads (share size 20). The timed
placement and its repair that follow added loads to registers that had not
been copied, so six rotator input registers came to 25. The second run copies
every register over 20, which leaves four loads for the scan stitch and later
repair.

::

    FAIL fanout: 6 of 9216 datapath registers drive more than 24 loads, the most 25 (u_rotator.in_sum_ri[14]$_DFFE_PP_)
    [INFO FLW-0930] register copies: 881 registers over 20 loads, 1736 copies, 1381 buffers and inverters removed
    PASS fanout: 0 of 9256 datapath registers drive more than 24 loads, the most 21 (site[0].u_bank.channel[0]_copy2$_SDFF_PP0_)

The self-test (``make register-copies-selftest``) runs the stage on a first
placement with ``u_rotator.load_busy`` left alone, and passes only when the
stage stops on it:

::

    [ERROR FLW-0931] register copies: 1 datapath registers still over 24 loads: u_rotator.load_busy$_SDFF_PP0P_ (228)
    PASS register-copies-selftest: the stage fails on a register left over the limit (FLW-0931)

The project's equivalence check in its 1.0 form, the RTL against the placed
netlist in one job, gave no answer after 44 minutes: the 1,736 copies found
no partner, because a copy of a register without a reset may power up unlike
its source, and then the two differ until the register is loaded. The check
is now made in two jobs. The first proves the RTL equal to the placed netlist
with the copies taken out (``scripts/single_netlist.py`` removes each copy and
lets its loads read the source). The second proves the placed netlist equal to
that single netlist, with every register paired to its own or its source as a
hint, for the power-up states in which each copy starts as its source. Both
jobs pass in 20 s on the placed netlist. The same two jobs on the routed
netlist (``make equiv-final``) are now part of ``make signoff``. The single
netlist script fails on a copy whose source is missing (seen on a copy of the
placed netlist with one source renamed).

Attempt 2 passed at placement and after the tree, so it was routed, and the
whole sign-off was run on that layout (run full9, recorded in
``12-run-of-record-1.1.rst``).

Attempt 3: copies in synthesis, from the placement
--------------------------------------------------

Synthesis can read a placed DEF (``read_def -placement``) and copy registers
over a fanout bound, counted behind buffers and inverters, sharing their
readers out by the places in that DEF. It could work because the readers'
places come from a placement of the same RTL, and it would leave a netlist
whose copies synthesis proves. The DEF was that of the first placement
without copies, and the bound was 20. The settings and the synthesis messages
are in ``tools/logs/register-copies.txt``.

With the lanes and banks kept as modules and registers kept as written, no
register was copied: the lane's registers could not be copied in a module
built once. With the lanes built in place and copies allowed for registers
without a reset, synthesis made 18 copies. It refused 176 registers, the lane
vector copies and the rotator's input registers among them, because they stand
behind a clock gate. Placed, 864 of 7,537 datapath registers were over 24 loads
(the most 233), so the attempt stopped at placement.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - copies in the RTL (1.0, full8)
     - attempt 1, router (``07``)
     - attempt 2, copy stage
     - attempt 3, synthesis
   * - registers
     - 12,373
     - 7,826
     - 9,562
     - 7,844
   * - registers over 24 loads, placed
     - 0 of 12,067, the most 23
     - 843 of 7,520, the most 239
     - 0 of 9,256, the most 21
     - 864 of 7,537, the most 233
   * - registers over 24 loads, routed
     - 0, the most 23
     - 843, the most 239
     - 0, the most 21
     - not routed
   * - placed setup WNS (SS)
     - +5.8 ps
     - -31.2 ps
     - -37.9 ps (-6.3 ps in the first run)
     - -6.4 ps
   * - setup WNS after the tree's repair
     - not recorded
     - +16.8 ps
     - +18.1 ps, hold +15.0 ps
     - not run
   * - routed setup WNS (flow)
     - +24.0 ps
     - +20.5 ps
     - +22.1 ps
     - not routed
   * - worst lane and rotator stages
     - 853.5 to 889.8 ps
     - 865.8 to 895.5 ps
     - 865.3 to 905.2 ps, 39.9 apart
     - not routed
   * - cells after synthesis
     - 68,106
     - 60,740
     - 60,881
     - 60,496
   * - standard cells routed
     - 81,047
     - not recorded
     - 74,987
     - not routed
   * - scan chains
     - 34, 47 to 373 flops
     - 23
     - 34, 47 to 288 flops
     - not stitched
   * - power at the workload (TT), from sign-off
     - 50.0 mW (full8)
     - not run
     - 49.2 mW (full9)
     - not run

The placed setup WNS of the stage's two runs differs by 32 ps, with the copies
of registers between 21 and 24 loads the only change, so placement noise is
about that large at this stage; repair after the tree closed either. Attempt 2
meets every bar of the fanout target, and its whole sign-off and own checks
are in ``12-run-of-record-1.1.rst``. It is adopted: the RTL copies leave the
RTL in the same change that brings the stage in.
