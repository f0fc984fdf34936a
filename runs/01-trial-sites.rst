Trial synthesis and placement at three, four and five sites
============================================================

The whole RTL was synthesized and taken through floorplan, scan stitching and
global placement at ``SITES`` of 3, 4 and 5 (``make place check-floorplan
SITES=N THREADS=4``), each on its own floorplan sized for 52% utilization. The
three and five site runs are from commit e12304a, the four site run from the
same RTL and flow after the fix of the scan input buffers (commit given in the
runs table).

.. list-table::
   :header-rows: 1

   * - ``SITES``
     - cells after synthesis
     - registers
     - die (um)
     - utilization, floorplan and placed
     - lane region density
     - chains (longest)
     - WNS and TNS at global placement, slow corner
   * - 3
     - 47,727
     - 6,259
     - 213.8 x 142.5
     - 52.0% and 55.1%
     - 46.6 to 47.6%
     - 18 (365)
     - -25.2 ps, -87.5 ps
   * - 4
     - 60,740
     - 7,826
     - 243.8 x 162.5
     - 52.1% and 55.0%
     - 38.2%
     - 23 (353)
     - -31.2 ps, -245.3 ps
   * - 5
     - 73,825
     - 9,398
     - 270.5 x 180.3
     - 52.1% and 55.1%
     - 35.1%
     - 27 (359)
     - -31.8 ps, -90.9 ps

The floorplan check passed at every size: outline 1.5:1, SRAM pairs in site
order along the south edge with the channel 8 to 10 um, west strip under
10 um, each lane region under 55%, pins on their sides with the uplink bits in
columns, and every chain under 400 flops of one clock. Review items R7 and R11
are covered by these runs.

The worst paths at every size are the rotator's product tree
(``u_rotator.g_part[*].tree_sum``) and the lane's first reduction stage
(``site[s].u_lane.g_layer[*].g_part[*].stage1_sum``), both about 25 ps short
before the clock tree and repair, which is within 5% of the period.

Choice of ``SITES``
-------------------

Each site costs about 13,000 cells, not the 10,400 that the plan estimated,
mostly because every ASAP7 flop has only an inverted output and every full
adder inverted outputs, so that about 12,000 of the cells at four sites are
single inverters. Three sites (47,727) would come nearer the estimate of
52,000 cells than four (60,740). ``SITES`` stays at 4, because the
requirements fix eight 256x128 SRAMs, which only four sites give, and call
the cell count an estimate; the locked size of 104,000 cells holds either
way. This is a departure from the plan's rule of the nearest count, and is
listed as open in the README.
