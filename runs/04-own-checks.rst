Own checks on the routed layout of 2d77d02
==========================================

The project's checks of what sign-off does not measure were run on the routed
layout of commit 2d77d02 (``make check-routed check-fanout-placed scan-shift
check-routed-faults``). The layout was rebuilt from commit 25e21e0, which
changes only the placement check and CI, and gave the same figures. Two
checks failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - SLVT share
     - pass
     - 3,861 of 72,305 cells, 5.3% (at most 32%)
   * - datapath fanout, routed and placed
     - **fail**
     - 843 of 7,520 registers over 24 loads, the most 239
   * - stage balance
     - pass
     - worst adder stages 867.8 to 897.0 ps, 29.2 ps apart (at most 200)
   * - signal layers
     - pass
     - none above M7, none on M1 off the pins
   * - clock layers
     - **fail**
     - 3,175 clock shapes below M4 more than 0.57 um from a pin
   * - supply layers
     - pass
     - none off the grid's layers and places
   * - chains
     - pass
     - 23 chains of 47 to 353 flops, 7,808 of 7,808 stitched
   * - scan shift
     - pass
     - every chain shifts its length and pattern
   * - checks on bad inputs
     - pass
     - 9 of 9 fault scripts see their check fail

Fanout
------

The worst registers were ``u_rotator.load_busy`` (239 loads, the enable of
every rotator input register), the odd bits of each lane's vector copy (39 to
74), the rotator's phasor register (44 to 74), the bank channel registers (41
to 62, every bit of them) and the phasor generator's residual (39 to 51).
Each is an operand of a Booth product tree. A multiplicand bit is selected in
two places a row over eight rows, and synthesis takes a digit's selects into
one or two cells at every one of a row's 17 positions, so one register serves
32 to 72 cells. Buffers do not lower the count, which the check takes through
buffers and inverters. The fix, register copies that each serve a share of
the rows or positions, is recorded in ``05-fanout-copies.rst``.

Clock layers
------------

The clock wire lay 2,045 um on M2 and 4,115 um on M3, against 14,865 um on M4
to M7. The flow sets the clock layers to M4-M7, but the router applies that
range only to clock nets that reach no register's clock pin, so every leaf net
was routed as a signal. A routing hook now gives every clock net M4-M7 before
global routing, so only the way into each pin leaves them.
