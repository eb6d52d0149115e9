make signoff from a clean checkout
==================================

``make -j3 signoff`` was started on a fresh clone of commit 6d61fc7 with an
empty build folder, at eight flow threads a level. It was stopped by hand
after 5 h 40 min, in the top's global route, so that the session's other runs
could use the cores; the top's detailed routing of that commit takes about
two hours more. Nothing was edited in the clone while it ran.

.. list-table:: Steps reached
   :header-rows: 1

   * - Step
     - Started
     - Ended
     - Outcome
   * - crossbar flow, synthesis to final report
     - 23:18
     - 00:04
     - GDS and views written
   * - crossbar whole ``signoff run``
     - 00:05
     - 00:17
     - ``SIGNOFF OPEN``, 24 checks pass; open: slack, electrical
   * - ingress flow, synthesis to global route
     - 23:18
     - 00:26
     - 482 units of overflow, -385.1 ps, as in the flow's own run
   * - ingress detailed routing, 16 rounds
     - 00:26
     - 03:52
     - 287 markers
   * - ingress fill, final report, views
     - 03:52
     - 04:00
     - GDS and views written
   * - ingress whole ``signoff run``
     - 04:00
     - 04:25
     - ``SIGNOFF FAIL``, 19 checks pass; failed: ir (the pending row has
       nothing left to excuse), drc, lvs, record
   * - top flow, synthesis to tree
     - 23:18
     - 04:34
     - placed on the routed views written by this run
   * - top global route
     - 04:34
     - stopped at 04:58
     - in its 19th extra iteration

The crossbar and ingress runs read as expected for this commit. The ingress
flow of this commit is the one that kept 482 units of overflow, and its run
shows the same misses as the routing record (setup -427.6 ps at SS on the
correction path, 797 slews up to 527 ps, 97 M4 shorts near the regfile pins,
18 shorts in LVS and 10 DRC markers in 5 rules at the west end of the south
row). The ingress and the top have changed since (the routing record and the
clock tree and routing record), so these are not the project's current
figures.

What this run shows and does not show:

- Every step up to the top's global route runs from committed files alone,
  with the partitions built side by side and each partition's sign-off run
  started with its views.
- The target recorded a level whose misses are all listed (``SIGNOFF
  OPEN``) as passed. The target now records open, which still fails it.
- The top's detailed routing, fill, views and whole run, and the project's
  own checks on the final databases, were not reached. At the current flow
  the ingress takes about 2 h 45 min to its views and the top about 2 h to
  its views, so a whole ``make signoff`` needs about six hours.
