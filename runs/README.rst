Runs
====

Each row is one run of the layout flow, by the commit it was made from. Slacks
are at the slow corner for setup and the fast corner for hold, in the
functional mode. Rows that reached sign-off give sign-off's figures, with
parasitics extracted from the routed layout; earlier rows give the flow's own
estimate at the stage reached. Overflow is that of global routing, in gcell
edges over their adjusted capacity. DRC counts the markers that stock blocks
do not have. Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial, three sites
     - e12304a
     - global placement
     - -25.2
     - -87.5
     - -8.1
     -
     -
     -
     - ``01-trial-sites.rst``
   * - trial, four sites
     - 2d77d02
     - global placement
     - -31.2
     - -245.3
     - -7.8
     -
     -
     -
     - ``01-trial-sites.rst``
   * - trial, five sites
     - e12304a
     - global placement
     - -31.8
     - -90.9
     - -8.3
     -
     -
     -
     - ``01-trial-sites.rst``
   * - first sign-off
     - 3a81172
     - sign-off, FAIL
     - +28.6
     - 0
     - +10.7
     - 4
     - 36
     - 10,415
     - ``02-first-signoff.rst``
   * - sign-off after the fixes
     - 2d77d02
     - sign-off, OPEN
     - +23.1
     - 0
     - +7.6
     - 2 to 4
     - 0
     - 10,405
     - ``03-signoff-open.rst``, ``04-own-checks.rst``
   * - register copies, clock layers
     - f82d5ec
     - sign-off, OPEN
     - +32.5
     - 0
     - +5.8
     - 0
     - 0
     - 12,247
     - ``05-fanout-copies.rst``, ``06-signoff.rst``
   * - corrected limits, layout of f82d5ec (full7)
     - 3d60aee
     - sign-off, PASS
     - +32.5
     - 0
     - +5.8
     - 0
     - 0
     - 12,247
     - ``09-run-of-record.rst``
   * - register copies in synthesis from the placement, copies out of the RTL
     - db94f11 with the RTL of f82d5ec's parent, scratch synthesis script
     - global placement
     - -6.4
     - -10.4
     - -8.1
     -
     -
     -
     - ``11-copies-from-placement.rst``
   * - copy stage at placement, copies out of the RTL
     - eb3e856
     - routed, own checks
     - +22.1
     - 0
     -
     - 1
     - 0
     -
     - ``11-copies-from-placement.rst``
   * - copy stage, whole sign-off (full9)
     - b2df6ba
     - sign-off, PASS
     - +31.3
     - 0
     - +10.2
     - 1
     - 0
     - 11,056
     - ``11-copies-from-placement.rst``
   * - run of record of release 1.1, fresh clone (full10)
     - 78ef64f
     - sign-off, PASS
     - +31.3
     - 0
     - +10.2
     - 1
     - 0
     - 11,056
     - ``12-run-of-record-1.1.rst``
   * - ``jtx_1g2`` trial 1, the 1.0 GHz RTL at 833 ps
     - a62cee6's configuration, 1d65890's RTL
     - global placement
     - -74.6
     - -5,193.6
     -
     -
     -
     -
     - ``13-trial-1g2.rst``
   * - ``jtx_1g2`` trial 4, the grade's cuts (adopted)
     - a62cee6
     - routed, partial sign-off (g-t2)
     - +14.9 after the tree
     -
     -
     - 1
     -
     -
     - ``13-trial-1g2.rst``
   * - ``jtx_1g2`` whole sign-off (g-full1), layout of trial 4
     - 6d6ff18
     - sign-off, PASS
     - +11.0
     - 0
     - +8.3
     - 1
     - 0
     - 11,716
     - ``14-signoff-1g2.rst``
   * - run of record of release 1.2, fresh clone, ``jtx`` (full11)
     - e1dbdaa
     - sign-off, PASS
     - +31.3
     - 0
     - +10.2
     - 1
     - 0
     - 11,056
     - ``15-run-of-record-1.2.rst``
   * - run of record of release 1.2, fresh clone, ``jtx_1g2`` (g-full2)
     - e1dbdaa
     - sign-off, PASS
     - +11.0
     - 0
     - +8.3
     - 1
     - 0
     - 11,716
     - ``15-run-of-record-1.2.rst``
   * - ``jtx`` with spares and revision pairs (full12)
     - 418d2ef
     - sign-off, PASS
     - +35.2
     - 0
     - +12.0
     - 2
     - 0
     - 11,209
     - ``17-spares-base.rst``
   * - ``jtx_1g2`` with spares and revision pairs (g-full3)
     - 418d2ef
     - sign-off, PASS
     - +7.2
     - 0
     - +9.7
     - 4
     - 0
     - 11,770
     - ``17-spares-base.rst``
   * - trial ECO of ``jtx`` (eco1)
     - f0d3904
     - sign-off, FAIL (record only)
     - +35.2
     - 0
     - +12.0
     - -
     - 0
     - 11,209
     - ``18-eco-trial.rst``
   * - trial ECO of ``jtx_1g2`` (g-eco1p)
     - f0d3904
     - sign-off, partial
     - +8.2
     - 0
     - +9.7
     - -
     - 0
     - 11,770
     - ``18-eco-trial.rst``
   * - run of record of release 1.3, fresh clone, ``jtx`` (full13)
     - f0d3904
     - sign-off, PASS, release
     - +35.2
     - 0
     - +12.0
     - 2
     - 0
     - 11,209
     - ``19-run-of-record-1.3.rst``
   * - run of record of release 1.3, fresh clone, ``jtx_1g2`` (g-full4)
     - f0d3904
     - sign-off, PASS, release
     - +7.2
     - 0
     - +9.7
     - 4
     - 0
     - 11,770
     - ``19-run-of-record-1.3.rst``
   * - trial ECO of ``jtx``, named as its grade (eco2)
     - 64b8bea
     - sign-off, PASS
     - +35.2
     - 0
     - +12.0
     - -
     - 0
     - 11,209
     - ``18-eco-trial.rst``
   * - trial ECO of ``jtx_1g2``, named as its grade (g-eco2)
     - 64b8bea
     - sign-off, PASS
     - +8.2
     - 0
     - +9.7
     - -
     - 0
     - 11,770
     - ``18-eco-trial.rst``
   * - revision 1 of ``jtx``, attempt 1
     - 963c109 and the list
     - ECO stage, FAIL: 10 router violations
     - -
     - -
     - -
     - -
     - 10
     - -
     - ``21-rev1-change-lists.rst``
   * - revision 1 of ``jtx``, attempt 2
     - 963c109 and the list
     - ECO stage, FAIL: 2 router violations
     - -
     - -
     - -
     - -
     - 2
     - -
     - ``21-rev1-change-lists.rst``
   * - revision 1 of ``jtx_1g2``, attempt 2
     - 963c109 and the list
     - ECO stage, FAIL: 3 router violations
     - -
     - -
     - -
     - -
     - 3
     - -
     - ``21-rev1-change-lists.rst``
   * - revision 1 of ``jtx``, attempt 3 (r1)
     - dc759b8
     - sign-off, FAIL on record alone (excepted endpoints 4,188 against 4,186)
     - +35.2
     - 0
     - +12.0
     - -
     - 0
     - 11,209
     - ``21-rev1-change-lists.rst``
   * - revision 1 of ``jtx_1g2``, attempt 3 (g-r1)
     - 997f9dc
     - sign-off, FAIL on record alone (excepted endpoints 4,190 against 4,188)
     - +9.0
     - 0
     - +9.7
     - -
     - 0
     - 11,770
     - ``21-rev1-change-lists.rst``
   * - run of record of release 1.4, ``jtx`` (jtx_rev1)
     - 798968a
     - sign-off, PASS, release bars
     - +35.2
     - 0
     - +12.0
     - -
     - 0
     - 11,209
     - ``24-run-of-record-1.4.rst``
   * - run of record of release 1.4, ``jtx_1g2`` (jtx_1g2_rev1)
     - 798968a
     - sign-off, PASS, release bars
     - +9.0
     - 0
     - +9.7
     - -
     - 0
     - 11,770
     - ``24-run-of-record-1.4.rst``
   * - base B, ``jtx``, first (b1-jtx-slack)
     - 2261880
     - slack and electrical only
     - +25.1
     - 0
     - +12.1
     - -
     - -
     - 11,397
     - ``26-base-b.rst``
   * - base B, ``jtx_1g2``, first (b1-g-slack)
     - 2261880
     - slack and electrical only, FAIL (setup)
     - -0.4
     - -0.4
     - +8.8
     - -
     - -
     - -
     - ``26-base-b.rst``
   * - base B, ``jtx``, setup margin (b2-jtx-slack)
     - 4aad018
     - slack and electrical only
     - +40.9
     - 0
     - +2.5
     - -
     - -
     - 11,403
     - ``26-base-b.rst``
   * - base B, ``jtx_1g2``, setup margin (b2-g-slack)
     - 4aad018
     - slack and electrical only
     - +5.4
     - 0
     - +7.2
     - -
     - -
     - 12,035
     - ``26-base-b.rst``
   * - base B, ``jtx`` (b3-jtx-slack, b3-ir)
     - 3d4d56b
     - slack, electrical, power and ir
     - +36.8
     - 0
     - +11.0
     - 1
     - -
     - 11,401
     - ``26-base-b.rst``
   * - base B, ``jtx_1g2`` (b3-g-slack, b3-g-ir)
     - 3d4d56b
     - slack, electrical, power and ir
     - +6.2
     - 0
     - +6.8
     - 2
     - -
     - 12,017
     - ``26-base-b.rst``
   * - base B, ``jtx``, roots into gates (b4-jtx-slack)
     - a1f57e9
     - slack, clocks and electrical
     - +39.2
     - 0
     - +7.1
     - -
     - -
     - -
     - ``26-base-b.rst``
   * - base B, ``jtx_1g2``, roots into gates (b4-g-slack, b4-g-rtl)
     - a1f57e9
     - slack, clocks and electrical; rtl FAIL
     - +12.7
     - 0
     - +7.6
     - -
     - -
     - -
     - ``26-base-b.rst``
   * - base B, ``jtx``, single snapshots (b6-jtx, rec-jtx)
     - 21eafce
     - sign-off, PASS (record written)
     - +37.2
     - 0
     - +7.6
     - -
     - 0
     - 11,268
     - ``27-run-of-record-1.5.rst``
   * - base B, ``jtx_1g2``, single snapshots (b6-jtx_1g2, rec-jtx_1g2)
     - 21eafce
     - sign-off, PASS (record written)
     - +17.5
     - 0
     - +3.6
     - -
     - 0
     - 11,866
     - ``27-run-of-record-1.5.rst``
   * - base C, ``jtx``, first layout (c1-jtx, rec16-jtx)
     - 486697d
     - sign-off, FAIL (clocks: port skew 57.3 ps)
     - +37.6
     - 0
     - +6.5
     - -
     - 0
     - 11,322
     - ``28-base-c.rst``
   * - base C, ``jtx``, stronger channel clock buffers (s2-jtx, rec16b-jtx)
     - cabd7f2
     - sign-off, PASS (record written)
     - +38.2
     - 0
     - +8.8
     - -
     - 0
     - 11,298
     - ``28-base-c.rst``
   * - base C, ``jtx_1g2``, stronger channel clock buffers (s2-jtx_1g2)
     - cabd7f2, the rule on for both grades
     - clocks, slack, electrical; slack FAIL
     - -3.0
     - -3.0
     - -
     - -
     - -
     - -
     - ``28-base-c.rst``
   * - base C, ``jtx_1g2`` (c1-jtx_1g2, rec16-jtx_1g2)
     - 486697d (unchanged at cabd7f2)
     - sign-off, PASS (record written)
     - +2.2
     - 0
     - +9.1
     - -
     - 0
     - 11,902
     - ``28-base-c.rst``
   * - router's register copies, copies out of the RTL
     - da0d246
     - routed, own checks
     - +20.5
     -
     -
     -
     -
     -
     - ``07-register-copies.rst``
   * - run of record, fresh clone (full8)
     - e59ab5d
     - sign-off, PASS
     - +32.5
     - 0
     - +5.8
     - 0
     - 0
     - 12,247
     - ``09-run-of-record.rst``

The steps between 2d77d02 and f82d5ec, each taken to a routed layout, are in
``05-fanout-copies.rst``. The layout of f82d5ec was built again from ad90f9e,
whose SDC gained a switch for the views alone, and came out identical (DEF,
GDS, netlist and SPEF).

The runs with the router's register copies and with the copy stage give the
flow's routed slack; the copy stage's layout then reached sign-off as full9.
Overflow there is the last global-routing pass's, which detailed routing
cleared. Further DRC draws on the layout of f82d5ec, with their
window coverage, are in ``08-drc-coverage.rst``.

``signoff.csv`` is written by sign-off itself (``signoff run
signoff/jtx.toml --record``) and holds, under the name ``jtx``, the figures
of rec16b-jtx and under ``jtx_1g2`` those of rec16-jtx_1g2, the whole runs
on base C's layouts (00dadd5). Those of earlier releases are in its
history. The short summaries of whole runs
are in ``excerpts/``.

RTL freeze
==========

The RTL was frozen at commit f82d5ec. From there, an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit. The changes since are eb3e856 (the register copies out of the RTL
for review case D1, with the copy stage of the flow), a62cee6 (the 1.2 GHz
grade's stage cuts behind ``JTX_1G2``), 81f792b (``INFO[7:4]`` from the tie
pairs, review case G1), e5b1e87 (``seen_start`` on a chain and the base
revision, K2) and 486697d (the status synchronizer kept in test mode, for
the failing bench cases of ``28-base-c.rst``, and base revision 2).


Continuous integration
======================

Times of ``.ci/run`` on a clean checkout with an empty ``HOME``, newest last.
The README gives the current one.

.. list-table::
   :header-rows: 1

   * - commit
     - machine, load
     - time
   * - 95e9861 (one grade)
     - first machine, eight threads
     - 4.8 min
   * - 1675653
     - first machine, eight threads, a DRC coverage count in the first two
       minutes
     - 13.9 min
   * - 7edf57e
     - the machine that replaced it (15 cores, 47 GB), nothing else running
     - 24.0 min
   * - f0d3904 (release 1.3)
     - the same, at a lower priority beside the run of record and a partial
       sign-off run
     - 29.0 min
   * - 64b8bea
     - CI's own run on the landed commit
     - 25.7 min (1,541 s)
   * - 798968a (release 1.4)
     - the same machine, at a lower priority beside the run of record
     - 18.5 min (1,112 s)
   * - eb1d73b
     - CI's own run on the landed commit
     - 12.3 min (736 s)
   * - e153ccc (base B, before the keep-out's last change)
     - the same machine, at a lower priority beside two DRC draws, a trial's
       whole sign-off run and partial runs
     - 29.9 min (1,792 s)
   * - 4582fd5
     - CI's own run on the landed commit
     - 16.6 min (998 s)
   * - ba0c4e1 (base B's final flow)
     - the same machine, at a lower priority beside release 1.5's run of
       record, two DRC draws and the views comparison
     - 33.4 min (2,005 s)
   * - 46b1de9
     - CI's own run on the landed commit
     - 15.9 min (951 s)
   * - 00dadd5 (release 1.6)
     - the same machine, at a lower priority beside the run of record; failed
       at the placed layout's spare check (``29-run-of-record-1.6.rst``)
     - 6.5 min (392 s), FAIL
   * - e80ea30
     - the same machine, at a lower priority beside the run of record
     - 14.3 min (856 s)
