Register copies for the fanout limit
====================================

The routed layout of 2d77d02 had 843 datapath registers over 24 loads
(``04-own-checks.rst``). The operands of the product trees are now held as
equal copies, each serving a share of the rows or positions, as the
specification's section Fanout describes. Each step below was taken through
``make final THREADS=8`` (under two minutes) and ``make check-routed
check-fanout-placed``, from the working tree on top of 0cbf18d. The last step
is commit f82d5ec. The routing hook for the clock layers was in from the first
step, and the clock layer check passed at every step.

.. list-table::
   :header-rows: 1

   * - step
     - registers
     - chains
     - registers over 24 loads
     - most loads
     - flow's worst setup slack
   * - none (2d77d02)
     - 7,826
     - 23
     - 843 of 7,520
     - 239, ``u_rotator.load_busy``
     - not recorded
   * - lane digits of three bits, bank channel, rotator and residual copies
     - 10,572
     - 30
     - 676 of 10,266
     - 37, ``u_input.data_in``
     - 12.8 ps
   * - input vector once for each pair of lanes
     - about 10,700
     - 30
     - 629 of 10,394
     - 35, a lane digit's ``one`` select
     - 14.5 ps
   * - digits of five bits, rotator index and loop valid copies
     - 11,805
     - 33
     - 42 of 11,499
     - 29, a phasor gain bit
     - 12.0 ps
   * - digits of six bits, phasor terms as four part products
     - 12,372
     - 34
     - 1 of 12,066
     - 33, ``u_input.valid_in``
     - 30.5 ps
   * - input valid copy (f82d5ec)
     - 12,373
     - 34
     - 0 of 12,067
     - 23, ``u_input.data_in``
     - 24.0 ps

Digits of three bits (``{negative, two, one}``) cut the raw sample bits'
loads, but synthesis took each select into two cells at most of a row's 17
positions, which left the selects at 25 to 35 loads. Holding each digit twice,
one half for positions 0 to 8 and one for 9 to 16, halved them. The phasor
generator's products, written as ``d * G`` with a copy of ``d`` for each,
still left a gain bit at 29 loads, so each term is now four part products of
six or seven bits whose sum is exact. A one-off transcription of the sum into
Python, not kept, equalled ``d * G`` for every residual and gain value, and
the bench compares every phasor bit with the model. The bench and its mutants passed at every step
(``signoff run --only lock,design,bench,mutants,coverage``).

The copies raised the register count from 7,826 to 12,373 and the chain count
by the specification's rule from 23 to 34. The worst adder stages moved from
867.8-897.0 ps to 853.5-889.8 ps (``make check-routed``), since the Booth
encoding now sits in the copy stage ahead of the registers.

.. code-block:: text

   PASS fanout: 0 of 12067 datapath registers drive more than 24 loads, the most 23 (u_input.data_in[101]$_DFF_P_)
   PASS balance: worst adder stage of each lane and the rotator from 853.5 ps (site[1].u_lane stage1) to 889.8 ps (site[2].u_lane stage1), 36.2 ps apart (at most 200)
   PASS clock_layers: 688 clock nets, 113923 shapes, 0 below M4 farther than 0.57 um (one routing cell) from a pin of their net
   PASS chains: 34 chains of 47 to 373 flops (at most 400), 12355 of 12355 scan flops stitched
