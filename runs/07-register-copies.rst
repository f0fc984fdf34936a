Register copies by the router
=============================

The requirements have the copies of datapath registers come from placed
timing, while the project writes them into the RTL (``05-fanout-copies.rst``).
This run let the router copy registers in their place. The RTL was that of
f82d5ec's parent, without the copies, with ``CHAINS=23`` and every other file
as in commit da0d246. The router's register copying was switched on for
every register by a placement hook that was not committed (its setting and
log lines are in ``tools/logs/register-copies.txt``); the database keeps the
setting for the later stages. The
run went through ``make final THREADS=4`` in a separate checkout and build
folder, then ``make check-routed check-fanout-placed equiv-place`` and
``signoff run signoff/jtx.toml --only rtl,equiv -j 4``.

The router made no copy. It copies only a register that starts a late path and
has slack ahead of it, and a register without a reset only where its clock
never stops. Of the 843 registers over 24 loads, 800 stand behind clock gates
(the lane vector copies and the bank channel registers), so none of them is a
candidate. The other 43 are on the free clock, but sizing, buffering and
restructuring closed their late paths first: the repair after the tree went
from -62.5 ps to +16.8 ps with none copied, and ``u_rotator.in_phasor[25]``,
29.9 ps late at placement, was not copied either. The router copies for
timing, not for a load count, and the fanout check counts loads through the
buffers that repair adds.

::

    FAIL fanout: 843 of 7520 datapath registers drive more than 24 loads, the most 239 (u_rotator.load_busy$_SDFFE_PP0P_)
    PASS  equiv        6 of 6 items passed, 60 s
    PASS  rtl          7 of 7 items passed, 223 s

.. list-table::
   :header-rows: 1

   * - figure
     - copies in the RTL (f82d5ec)
     - copies by the router
   * - registers
     - 12,373
     - 7,826, none copied
   * - cells after synthesis
     - 68,106
     - 60,740
   * - datapath registers over 24 loads, placed and routed
     - 0 of 12,067, the most 23
     - 843 of 7,520, the most 239
   * - setup WNS at global placement
     - +5.8 ps (CI run of 7993ce3)
     - -31.2 ps
   * - flow's routed setup WNS
     - +24.0 ps
     - +20.5 ps
   * - worst lane and rotator stages
     - 853.5 to 889.8 ps, 36.2 apart
     - 865.8 to 895.5 ps, 29.7 apart
   * - placed netlist equal to the RTL
     - pass
     - pass
   * - sign-off ``equiv`` and ``rtl``
     - pass (full7)
     - pass

The attempt fails the fanout limit, so the copies stay in the RTL, as the
specification's section Fanout now says. Balance, timing after the tree and
both equivalence checks held, but only because the netlist held no copy: how
sign-off's register pairing would take a router's copy was not tested. The
bench was not run on this RTL, and sign-off's other checks were not run on
this layout. Copying only registers with a reset was not tried, since it
copies a subset of the same candidates, and neither was a fanout bound for the
repair, which buffers rather than copies.

The flow variable for the setting, exported from the make include, did not
reach the design, so the setting went into a placement hook. The stage hashes cover no placement hook, so the
placement stamp had to be removed by hand for the hook to act.
