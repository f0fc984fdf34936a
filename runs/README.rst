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

The run with the router's register copies gives the flow's routed slack; it
did not reach sign-off. Further DRC draws on the layout of f82d5ec, with their
window coverage, are in ``08-drc-coverage.rst``.

``signoff.csv`` is written by sign-off itself (``signoff run
signoff/jtx.toml --record``) and holds the figures of the run of record,
full8, which equal those of full6 and full7. The short summaries of whole runs
are in ``excerpts/``.

RTL freeze
==========

The RTL is frozen at commit f82d5ec, the last change to ``rtl/``. From there,
an RTL change needs a reason from a report, a review finding or a failing
test, named in its commit.

