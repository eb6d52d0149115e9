make signoff from a clean checkout
==================================

``make -j3 signoff SIGNOFF_FLAGS=--record`` was run on a fresh clone of commit
f758067 with an empty build folder, at eight flow threads a level, and it
ran to its end: every level was built to GDS and views, every level had its
whole ``signoff run``, and the project's own checks ran on the final
databases. Nothing was edited in the clone while it ran.

The run was stopped once. At 12:40, 1 h 25 min in, a ``pkill`` that was meant
for a trial run in another folder also matched the clone's ingress flow and
ended it in the final report. The same command was started again in the clone
at 13:17. Make took every finished step as up to date (the final report had
written its files before the stop), merged the ingress GDS again, wrote the
ingress views, and ran the crossbar's whole run once more, with the same
result. Without the stop the run would have taken about 3 h 10 min.

.. list-table:: Steps reached
   :header-rows: 1

   * - Step
     - Ended
     - Outcome
   * - crossbar flow, synthesis to detailed route
     - 11:37
     - no router marker
   * - crossbar routed repair, two rounds, fill, final report, views
     - 11:53
     - both rounds kept
   * - crossbar whole ``signoff run``
     - 12:07 (again 13:25)
     - ``SIGNOFF PASS``, 25 checks pass
   * - ingress flow, synthesis to global route
     - 11:42
     - no overflow
   * - ingress detailed route
     - 12:38
     - 1 marker, 56 minutes
   * - ingress fill, final report, GDS, views
     - 13:18
     - written (stopped at 12:40, started again at 13:17)
   * - ingress whole ``signoff run``
     - 13:39
     - ``SIGNOFF OPEN``, 22 checks pass; open: rtl, routing, slack, clocks,
       electrical
   * - top flow, floorplan to global route, on the views of this run
     - 13:47
     - no overflow
   * - top detailed route
     - 14:11
     - no marker, 24 minutes
   * - top routed repair, one round
     - 14:29
     - not kept (1 marker, setup -80.9 to -82.7 ps)
   * - top fill, final report, GDS, views
     - 14:45
     - written
   * - top whole ``signoff run``
     - 15:03
     - ``SIGNOFF FAIL``, 21 checks pass; failed: routing, ir, lvs; open:
       slack, clocks, electrical, levels
   * - the project's own checks
     - 15:03
     - pass: scan shift simulation, four-state simulation, outline,
       hold buffers, SLVT; fail: utilization, flat timing, IR split

The target's own summary::

    ingress: open
    crossbar: pass
    quad: fail
    scan-shift-sim: pass
    four-state-sim: pass
    check-utilization: fail
    check-outline: pass
    check-hold-buffers: pass
    check-slvt: pass
    flat-timing: fail
    check-ir-split: fail
    make signoff: failed: ingress quad check-utilization flat-timing check-ir-split

The top's lines::

    FAIL  routing      6 of 7 items passed, 479 s
            fail pending/*: nothing fails under the pending row quad:routing: remove the row
    FAIL  ir           1 of 2 items passed, 488 s
            fail drop/VSS: 3.0391 % (at most 2), 21.3 mV at u_ingress3 (63.072, 56.681)
    FAIL  lvs          7 of 8 items passed, 903 s
            fail pending/*: nothing fails under the pending row quad:lvs: remove the row
    SIGNOFF FAIL quad (not signed off): 21 passed; failed: routing, ir, lvs; open: slack, clocks, electrical, levels

.. list-table:: Figures of this run (sign-off)
   :header-rows: 1

   * - Figure
     - ingress
     - crossbar
     - quad
   * - Setup at SS
     - -66.7 ps
     - +0.007 ps
     - -80.9 ps
   * - Hold, worst corner and mode
     - +8.9 ps
     - +5.1 ps
     - -80.6 ps (shift, SS)
   * - Slews over 120 ps at SS
     - 146, up to 144.7 ps
     - none
     - 228, up to 239.5 ps
   * - Router markers
     - 1
     - 0
     - 0
   * - Static drop (VDD, VSS)
     - 0.89%, 0.87%
     - 0.41%, 0.43%
     - 1.88%, 3.04%
   * - Cell area
     - 4,229.5 um2
     - 1,583.8 um2
     - 3,315.0 um2 (own cells)
   * - Power
     - 76.7 mW
     - 4.7 mW
     - 320.7 mW

The crossbar and the ingress give exactly the figures of their earlier runs
of the same flow, so both levels repeat at eight threads. The top is the
first whole run of the flow changes since 2227a94 (the gate balance after
the partitions, the scan port buffers and the routed repair). Its router left
no marker, so the LVS short and the router rows are gone, and hold in shift
mode went from -176.2 to -80.6 ps. The static drop is new: the worst node of
each rail is the supply node of each ingress instance, at 20.5 to 21.3 mV on
VSS for all four, while the top's own cells drop at most 4.4 mV. Why the top
of 2227a94 read 0.57% and this one 3.04% was not traced. The figures went to
``runs/signoff.csv`` with ``--record``, and every miss is in
``signoff/pending``.

What this run shows and does not show:

- Every level is built from committed files alone, to GDS and views, and
  judged whole, in about 3 h 10 min of running time on this machine.
- Lock is not applicable in a clone outside the project's own checkout, so
  the locked limits were not compared in this run.
- The two pending rows that no longer fail (quad:routing, quad:lvs) were
  taken off after the run, and quad:ir and check-ir-split were added. The
  run was not repeated with the new list.

An earlier clean run of commit 3dd5dd3 reached the top's detailed route
before the machine was restarted. Its crossbar (one round of the routed
repair) ended ``SIGNOFF OPEN`` at -11.6 ps, and its ingress gave the figures
above.

The run of commit 6d61fc7
-------------------------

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

The run of commit a314e80 (cut short)
-------------------------------------

``make -j3 signoff SIGNOFF_FLAGS=--record`` was started on a fresh clone of
commit a314e80 beside the project's checkout. About an hour in, before the
top's flow had passed synthesis, the clone was fast-forwarded to 3df449a,
which changed only the top's band drops and a document, so the partitions
are a314e80's and the top 3df449a's. The machine was restarted while the
top's detailed route stood at 97 markers after 10 of its 12 rounds, so the
top, the project's checks and the IR split have no result. Figures of the
partitions' whole runs:

- Crossbar: ``SIGNOFF PASS``.
- Ingress: ``SIGNOFF FAIL``. Setup -103.84 ps at SS (240 of 8,116
  endpoints, -4.337 ns, worst ``port_id[1]`` to ``d_plane[5][0]``), 109
  slews at SS (worst 211.6 ps), 13 at TT and 12 at FF, 18 router markers
  (16 M4 shorts, 1 M3 short, 1 M4 spacing) and 2 LVS shorts from them,
  clock slew 76.4 ps at TT at 2 pins. Port skew passed, and 23 checks
  passed. Cell area 4,072.2 um2, power 76.6 mW, hold +10.6 ps.

The top's global route had -23.7 ps of setup, +2.5 ps of hold and 127 slews
before its detailed route. The ingress is the same as run H1 (the closure
record), whose global route it reproduced exactly.

The run of commit ff75972
-------------------------

``make -j3 signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
ff75972 beside the project's checkout, with its build folder under
/var/cache. It reached the project's own checks after about 3 h 20 min, and
the machine was replaced while they ran, so the checks, flat timing and the
IR split have no result, and the run's reports and logs were lost with it.
The figures below were read off the three whole ``signoff run`` summaries
and the flow logs while the run went on.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold
     - Other misses
   * - crossbar
     - ``SIGNOFF PASS``, 26 checks pass
     - +16.5 ps
     - +4.5 ps
     - none (cell area 1,546.5 um2, 4.63 mW)
   * - ingress
     - ``SIGNOFF FAIL``, 23 checks pass
     - -101.34 ps (232 of 8,116 endpoints, -4.092 ns)
     - +10.5 ps
     - LVS (two supply shorts), routing (19 markers), clock slew 76.9 ps at TT at 2 pins, 117 slews at SS (worst 216.5 ps), 33 at TT, 30 at FF
   * - quad
     - ``SIGNOFF FAIL``, 21 checks pass
     - -138.4 ps (22 endpoints, -1.354 ns)
     - -8.1 ps at SS, -5.2 ps at FF
     - DRC (140 M6 rule hits), LVS (one supply short), port skew 64.6 ps, 135 slews at SS (worst 162.6 ps), 4 router markers, levels, die area

The crossbar's routed repair kept its first round (666 hold cells, no
marker, 21 minutes of detailed route) and skipped the second. Its run gives
the figures of xb6 exactly.

The ingress's global route is run H1's (26 units of overflow, 298,670 um of
wire, -84.3 ps after the repair on the route). Its worst setup path runs
from the flow-table RAM's read data (``rd_out[16]``) to
``g_vc[0].u_vc.d_plane[21][0]``, as in H1. The detailed route took 55
minutes and left 19 markers, M4 shorts but for two M3 spacings and one M4
spacing. Two of the shorts are supply shorts in LVS: VSS with ``wr_data[21]`` and two
internal nets, and VDD with three internal nets. The west-edge M5 block of
this commit did not clear the shorts it was aimed at (closure record,
"Ingress west edges and descriptor placement") and was taken out again.

The top read these partitions' views and did much worse than trial T1,
which read the crossbar of xb4. Its setup misses run from the core reset
synchronizer to ``u_planes.crd[1]``, hold misses from ``hlth_plane[1]`` to
``u_health.update_index[7]``, and port skew is 64.6 ps at 700 of 1,148 port
registers (``u_planes.pln_data[440]``). The DRC misses are M6 shapes (125
"M6 may not bend", 4 spacing, 11 width) at the bottom of the north ingress
copies, for example at (19.71, 154.69) and (45.36, 69.69) um, and the LVS
short is a VDD to VSS short on M6 at (63.072, 68.528) um. The top's routed
repair round took setup from -138.4 to -128.0 ps but TNS from -1.35 to
-2.97 ns and FF hold from -4.1 to -67.7 ps, so it was not kept. The cause of
the difference from T1 was not traced before the machine was replaced.

What this run shows and does not show:

- Every level is built from committed files alone to GDS and views, and the
  crossbar signs off from a clean checkout.
- The project's checks, flat timing and the IR split of this commit were
  not seen to end.

The run of commit 80ce33d
-------------------------

``make -j3 signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
80ce33d beside the project's checkout, with an empty build folder under
/var/cache, at eight flow threads a level and four for each ECO. It started
at 23:05 and ended at 01:53 (2 h 48 min), with the summary below. The
figures that ``--record`` wrote to ``runs/signoff.csv`` in the clone are
committed. Nothing in the clone was edited while it ran; three processes
of its ingress ECO were stopped by process id (below).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold
     - Other misses
   * - crossbar
     - ``SIGNOFF PASS``, 26 checks pass
     - +16.5 ps
     - +4.5 ps
     - none (cell area 1,546.5 um2, 4.63 mW)
   * - ingress
     - ``SIGNOFF FAIL``, 23 checks pass
     - +2.95 ps (every corner and mode met)
     - +9.5 ps (FF)
     - slack fails only on its pending row, which nothing fails under any
       more; electrical (97 slews at SS, worst 233.5 ps), routing (23
       markers), LVS (three shorts), clock slew 73.4 ps at TT at two pins
   * - quad
     - ``SIGNOFF FAIL``, 25 checks pass
     - +11.7 ps
     - +8.7 ps
     - electrical fails only on its pending row (no slew is over the
       limit); DRC (4 M4.AUX.3 hits inside ``u_ingress1``), levels (the
       ingress fails), die area (70,433 against 68,600 um2)

The ingress's global route ended as probe m1 (+1.8 ps, 6 pins over the slew
limit; closure record, "Ingress probes on the routed database of
197191e"), and its detailed route took 46 minutes and left 19 markers after
its 30th round (signoff counts 23). The 20 ps margin kept setup after
routing: +2.95 ps at SS, where the ingress of 197191e missed by 19.0 ps.
The worst path is ``g_vc[0].u_vc.cp[2]`` to ``g_vc[0].u_vc.cp[5]``. Slews
fell from 156 to 97 pins at SS (worst 338.3 to 233.5 ps, still the detour
net of ``g_vc[0].u_vc.d_plane[24][0]``).

The top's routed repair kept its first round: setup from -63.6 ps (10
endpoints, -417.4 ps in all) to +1.5 ps, slews from 119 to none, no
router marker, 140 cells added and 8 resized (0.40%), largest move 1.30 um,
10.9 minutes of detailed route; the second round found nothing to repair.
The new port-driver pass sized ``scan_out[9]``'s port buffer to BUFx10
(97.9 ps against the margin's 102 ps). No slew is over the limit in the
top's sign-off run, so the two ``scan_out`` slews of run Q1 are gone and the
pending row is removed. The DRC hits are M4 bends at (77.14, 254.11) um and
beside it, inside the copy ``u_ingress1`` at the ingress's own router
markers of VC 0 word 4.

The project's own checks on the base: scan shift (24 chains), four-state
reset, outline, hold buffers (ingress 4.76%, crossbar 4.62%), SLVT (ingress
3.6%, crossbar 0.2%, top 0.6%) and the IR split (0.89%, 0.42%, 1.16%, 2.05%
stacked) pass. Utilization fails on the crossbar's 27.1% (pending). Flat
timing fails: setup -29.9 ps at SS in func mode (-151.8 ps in all) from the
top's ``u_health.lookup_up[0]``, clocked at 801 ps, into clock-gate enables
of ``u_ingress0`` clocked at 592 ps, and hold -4.1 ps at FF at
``u_ingress3/u_rx.rx_sb[11]``; shift mode passes. The ingress-internal miss
of run Q1 (-19.5 ps) is gone; these are paths between the top and the
ingress that meet both levels' port budgets, so the budgets of the health
lookup return and the link inputs do not cover the top's clock latency as
built.

ECO revision:

- Crossbar: both rounds kept, its views written; its whole run is
  ``SIGNOFF OPEN`` with 26 checks passing and two slews over 90 ps
  (``hq_group[0]`` 94.2 ps, ``output1199/Y`` 90.6 ps), setup +16.1 ps,
  hold +1.2 ps at 10 ps of uncertainty. Its share check passes (2.23%,
  largest move 1.890 um).
- Ingress: the ECO's route stopped on DRT-1231 after two rounds (37,327 and
  11,041 violations), cleared the listed nets and started again: 37,351,
  11,170, 8,251, 6,865, 6,357 and 5,911 violations after six rounds, at
  about eight minutes a round beside the top's route. At 01:39 it was
  stopped by process id, since its ten rounds could not have reached the
  base's marker count and would have held the top's ECO past the time left.
  The stage's retry loop then read the first attempt's DRT-1231 list and
  started a third attempt, which was stopped too, with its make. A make of
  the top's ECO then started the ingress's ECO stage again through its own
  prerequisites and was stopped as well; why the top's ECO started although
  its step checks the ingress ECO's status was not traced. The ingress and
  top ECO steps are recorded as failed, their sign-off runs fail on missing
  databases, and the ECO checks that read them (share of the ingress and
  the top, hold buffers, SLVT, flat timing and the IR split on the ECO
  revision) fail for the same reason.

The target's own summary::

    ingress: fail
    crossbar: pass
    quad: fail
    scan-shift-sim: pass
    four-state-sim: pass
    check-utilization: fail
    check-outline: pass
    check-hold-buffers: pass
    check-slvt: pass
    flat-timing: fail
    check-ir-split: pass
    ingress-eco-flow: fail
    crossbar-eco-flow: pass
    quad-eco-flow: fail
    ingress-eco: fail
    crossbar-eco: open
    quad-eco: fail
    ingress-eco-share-eco: fail
    crossbar-eco-share-eco: pass
    quad-eco-share-eco: fail
    check-hold-buffers-eco: fail
    check-slvt-eco: fail
    flat-timing-eco: fail
    check-ir-split-eco: fail

What this run shows and does not show:

- Every base level is built from committed files alone to GDS and views,
  and judged whole with ``--record``; the crossbar signs off, and the ingress
  and the top meet setup and hold at every corner and mode in their own runs.
- The pending rows ``ingress:slack`` and ``quad:electrical`` failed only
  because nothing failed under them any more. They were removed after the
  run, which was not repeated. On the run's databases, ``signoff run
  signoff/ingress.toml --only slack`` and ``signoff run signoff/quad.toml
  --only electrical`` at commit 5f2c23c (each with its own ``--out``) then
  pass.
- The ECO revisions of the ingress and the top were not built.

The run of commit 19f8ae8
-------------------------

``make -j3 signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
19f8ae8 beside the project's checkout, with an empty build folder under
/var/cache, at eight flow threads a level and four for each ECO. It started
at 05:09 and ended at 08:10 (3 h 1 min), failing on the steps listed
below. The figures that ``--record`` wrote to ``runs/signoff.csv`` in the
clone are committed. Two earlier clean runs of this session were stopped: the one of
5616ebb in the ingress's tree step (EST-0104), and the one of 0cdf90e in
the top's grid step (PDN-0179), after its ingress and crossbar had finished
(closure record, "Ingress: M6 bands over the cell rows"). Runs of 7ebf8c5
and d1304e1 were started and stopped by process id within minutes, for the
pending rows and the incremental route setting.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold
     - Other misses
   * - crossbar
     - ``SIGNOFF PASS``, 26 checks pass
     - +16.3 ps
     - +4.5 ps
     - none (cell area 1,546.9 um2, 4.63 mW)
   * - ingress
     - ``SIGNOFF FAIL``, 24 checks pass
     - +6.0 ps (every corner and mode met)
     - +14.4 ps
     - electrical (4 slews at SS, worst 124.3 ps at ``place10845/A``),
       routing and LVS (one M6 short between
       ``g_vc[1].u_vc.g_dec[0].u_dec.data_in[50]`` and ``[52]`` at
       (18.83, 9.87) um), port skew 66.3 ps against 55.6 ps at 12 port
       registers (``g_one_path.u_merge.chk_group[4]``)

   * - quad
     - ``SIGNOFF FAIL``, 26 checks pass
     - +6.7 ps
     - +7.4 ps
     - electrical (2 slews at SS: ``u_ingress1/port_id[1]`` 221.8 ps,
       ``south_link_6_W23540/Y`` 145.4 ps), levels (the ingress fails),
       die area open (70,433 against 68,600 um2); DRC, LVS, routing, clocks
       and IR drop (1.13%) pass

The ingress's global route had no overflow (280,735 um of wire, setup
+20.1 ps), its detailed route ran its 30 rounds in 22 minutes and kept one
marker, the M6 short above, just over the band of the south regfile row
(local 0 to 9.6 um). Against the clean run of 80ce33d: slews from 97 pins
(worst 233.5 ps) to 4 (124.3 ps), router markers from 23 to 1, LVS shorts
from three to one, clock slew from 73.4 ps to 31.5 ps at TT, IR drop from
0.89% to 0.82%, and setup from +2.95 to +6.0 ps.

The port skew is new. The path to ``chk_group[4]`` passes two buffers
(``wire15295``, ``max_length15294``) that the tree step's new cut of long
clock wires put on a trunk net of the balanced tree, 64 ps on that branch.
The cut was meant for long leaf nets; on trunk nets it unbalances the tree.

The ingress's routed repair (its first use on this level) added 223 cells
and resized 47 (0.83%), and its route ended with no marker in 12.2 minutes,
but the round was not kept:

::

   after  slow setup worst  -121.2 ps  total   -5834.3 ps
   after  endpoints missing setup 213, hold 0
   after  slew violations 137, capacitance violations 0
   repair not kept: slow setup total slack from 0.0 to -5834.330375485235 ps, ...

Its ECO round, with only the changed nets rerouted by the incremental route
(465 of 465), also routed clean and was not kept for the same reason
(setup -112.4 ps, 213 endpoints, 231 slews at 90 ps). The worst path of the
ECO round shows the cause: ``_23863_`` (OAI21x1) drives
``g_one_path.u_merge.vc_stage_data[312]``, a net of 10.5 um half-perimeter
to a new buffer, whose routed capacitance is 16.3 fF, and its slew is
256 ps. That net's incremental global route spans 99.2 um of guides for
10.5 um of half-perimeter, round the band, and a trial that routed every
signal net again from its guides lost as much (ECO record, "ECO rounds with
the bands over the ingress's cell rows"). The crossbar, at a third of the
density, does not show it.

The top routed with the new bands kept 5 markers after its 12 rounds, all
M6 wires in the bands' obstructions, against none in the run of 80ce33d.
Its routed repair kept both rounds: the first put buffers outside the bands
for those nets (band drops) and took setup from -43.4 ps (23 endpoints,
-413.7 ps in all) to -4.0 ps, slews from 45 to 3 and markers to 0; the
second took setup to +3.1 ps and slews to 2. In its sign-off run DRC passes
for the first time (the four M4 hits of the run of 80ce33d were the
ingress's own markers), and only electrical and levels fail; the two
pending rows for them were added after the clone was made.

The project's own checks on the base: scan shift (24 chains), four-state
reset, outline, hold buffers (ingress 5.66%, crossbar 4.65%) and SLVT
(ingress 2.7%, crossbar 0.2%, top 0.8%) pass. Utilization fails on the
crossbar's 27.1% (pending), and the ingress reads 52.2%. Flat timing fails
in new places: setup -29.8 ps at SS in func mode (-4,971 ps in all) on the
ingress's own paths into ``g_one_path.u_merge.launch_data`` in
``u_ingress1`` and ``u_ingress2``, which meet +6.0 ps in the ingress's run,
and hold -21.8 ps at FF at the top's ``u_health.update_up`` and
``u_planes.qdepth`` registers; shift mode passes. The health lookup and link
paths that failed in the run of 80ce33d do not appear. The IR split passes
(0.82%, 0.58%, 1.13%, 1.96% stacked).

ECO revision: the ingress's round routed clean and was not kept (above), so
the ingress's ECO database is its base with the revision's constraints, and
its sign-off run fails on that. The crossbar's first round did not finish
its route (2 violations after 53 rounds) and its router was stopped by
process id; with the routed repair's retry now clearing its list each
attempt, the stage then ended at once, and the top's ECO was not started
(``the crossbar ECO failed``). The ECO checks that read those levels fail.

The target's own summary::

    make signoff: failed: ingress quad check-utilization flat-timing crossbar-eco-flow quad-eco-flow ingress-eco crossbar-eco quad-eco crossbar-eco-share-eco quad-eco-share-eco check-hold-buffers-eco ...

What this run shows and does not show:

- The crossbar signs off from a clean checkout with the bands moved, and the
  ingress comes within four small misses of signing off, against four large
  ones before.
- The top passes DRC, LVS, routing, clocks and IR drop on the new bands;
  two slews and the levels check (the ingress) keep it from signing off.
- Flat timing on the new bands misses by about as much as before, on other
  paths: the ingress's launch registers read 36 ps worse in flat timing than
  in the ingress's own run, and the cause was not traced.
- No ECO revision was built.

The run of commit 3b1587d
-------------------------

This run lays out the seven changes found at the quad's pins (record
"Defects found at the quad's pins"). ``make -j3 signoff SIGNOFF_FLAGS=--record``
started at 18:12 on a fresh clone of commit 3c16dc4, with an empty build
folder under /var/cache, at eight flow threads a level and four for each
ECO. While the partitions were routing and before the top's placement, the
clone was moved forward to 3b1587d, which changes only the top's register
handshake and documents, so the top was synthesized again from it and the
partitions were built from RTL identical to 3b1587d's. Every level was signed
off and the project's checks had run by about 22:05. The run was then
stopped in the crossbar's ECO route (detailed route round 9 of 20, 898
violations), so the ECO checks did not run. The figures that ``--record``
wrote to ``runs/signoff.csv`` in the clone are committed.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold
     - Other misses
   * - crossbar
     - ``SIGNOFF FAIL``, 25 checks pass
     - +9.9 ps
     - +5.2 ps
     - mutants only (24 of 30 with the bench of 3b1587d); every layout check
       passes (IR drop 0.58%, clock slew 38.3 ps)
   * - ingress
     - ``SIGNOFF FAIL``, 22 checks pass
     - +0.4 ps
     - -5.5 ps at FF (``lnk_data[125]`` to ``u_rx.rx_data[125]``)
     - 2 slews (125.2 ps at ``launch_data[96]``), two M4 router markers at
       the pins of the south regfile of VC 1 word 0, port skew 55.65 ps
       against 55.55 ps, the rtl check (below), and the stale pending row of
       the LVS short, which no longer occurs
   * - quad
     - ``SIGNOFF FAIL``, 26 checks pass
     - +18.4 ps
     - +10.7 ps
     - only the stale pending row of its slews, which no longer occur;
       levels and the outline goal open; DRC, LVS, routing, clocks, rtl and
       IR drop (1.13%) pass

The ingress's rtl check found 1,875 of 3,645 registers unmatched. Its points
list began with flow-table write data and with RTL registers missing from the
netlist, among them ``u_head.pending_word[31]``. That bit is the entry's
valid bit, which every write-back sets, and the register has no reset, so
synthesis removed it as a constant. The check starts both designs from
matching states, could not match a netlist constant with a free RTL
register, and lost every decision that the forwarded word feeds. Storing 31
bits (commit 5e3e510) changes no logic, and the same final netlist then
passes the rtl check (``signoff run --only rtl`` on the run's database,
6 of 6, 1,401 of 12,779 points resting on random cycles as before).

The crossbar's mutant sample, drawn again because the request queue
changed, held six survivors in the allocator's priority, which the fairness
run's turn checks allowed. Its turns are now checked exactly for every port
pair on every plane, and the crossbar's sample then catches 28 of 30 and 20
of 20 (commit 55ddb55).

The ingress's routed repair round was not kept: it took router markers from
2 to 2 and slews from 2 to 159 and lost 91.7 ps of setup on the nets whose
incremental global routes detour round the band, as in the run of 19f8ae8.
The top's routed repair kept both rounds (markers 9 to 1 to 0, setup total
-798.8 ps to 0).

Own checks: scan shift (24 chains), four-state reset, reset domains,
outline, hold buffers (ingress 6.12%, crossbar 4.98%), SLVT (2.3%, 0.3%,
0.8%) and the IR split (0.82%, 0.58%, 1.13%, 1.96% stacked) pass.
Utilization (crossbar 27.0%) and flat timing fail. With the memory macros at
their 10% derate in the flat session, flat setup is -29.0 ps at SS (20
endpoints, all ``u_ingress2/g_one_path.u_merge.launch_data``), against
-29.8 ps at 5% in the run of 19f8ae8. Flat hold now passes (+6.5 ps at FF).

Against the run of 19f8ae8:

.. list-table::
   :header-rows: 1

   * - Figure
     - 19f8ae8
     - 3b1587d
   * - ingress setup / hold
     - +6.0 / +14.4 ps
     - +0.4 / -5.5 ps
   * - ingress slews, router markers, port skew
     - 4, 1, 66.3 ps
     - 2, 2, 55.65 ps
   * - crossbar setup / hold
     - +16.3 / +4.5 ps
     - +9.9 / +5.2 ps
   * - top setup / hold, slews
     - +6.7 / +7.4 ps, 2
     - +18.4 / +10.7 ps, 0
   * - flat setup / hold
     - -29.8 / -21.8 ps
     - -29.0 / +6.5 ps

Not run in this run: the ECO checks of every level (the run was stopped),
and the ingress ECO's sign-off ran only on the base copy, which fails as the
base does.


The layout runs of commits 0ad7807 to 3f6121f
---------------------------------------------

These runs lay out the two flow-table changes (record "Defects found at the
quad's pins", Two cuts in a row) and the flow changes made since 3b1587d.
They ran level by level from a fresh clone under /var/cache, moved forward
between stages as the scripts changed, at eight flow threads for the
ingress and four for the crossbar's ECO. No ``make signoff`` ran to the end,
and the top was not rebuilt.

The crossbar's RTL and base scripts did not change after 3b1587d, so its
routed and final databases from that run were copied in. Its views were
written again with the derated check arcs, and ``make signoff-crossbar
SIGNOFF_FLAGS=--record`` at commit 0ad7807 passed. Its ECO was built from
that base and passed too (record "ECO", Crossbar ECO: new guides for the
changed nets only).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold
     - Notes
   * - crossbar (layout of 3b1587d)
     - ``SIGNOFF PASS``, 26 checks pass
     - +9.9 ps
     - +5.2 ps
     - signed off at commit 0ad7807
   * - crossbar ECO
     - ``SIGNOFF PASS``, 27 checks pass
     - +9.5 ps
     - +0.4 ps (10 ps uncertainty)
     - no slew over 90 ps, 2.22% of cells changed, 1.782 um largest move;
       signed off at commit 3f6121f
   * - ingress (RTL of cc4a1e3)
     - not signed off
     - -188.3 ps routed
     - -11.3 ps at FF
     - three attempts, below

The ingress was synthesized and placed at commit d8e396d. Its synthesis has
22,843 cells against 23,307 in the run of 3b1587d, and its global placement
ended at a weighted routability congestion of 1.53 against 1.42, with a
first global route of 296,968 um against 280,562 um, both without overflow.

- With the clock gate delay buffers and the 40 um longest wire (commit
  9a55c00), setup after the tree's hold pass was -59.1 ps (-9.4 ps in the run
  of 3b1587d), and the longest wire buffered 1,733 cells in 1,129 nets and
  took the route's estimate to -429 ps. We stopped it and took both changes
  out.
- Without them (commit 29ac7bc), the repairs on the global route added 348
  and then 546 buffers, every incremental reroute after them ended with
  overflow (``GRT-0115``), and overflowed nets took long detours. The net
  ``_02410_``, whose three pins lie within 26 um, was guided from x = 56 um
  west to x = 9 um. The step ended at -658.5 ps on its estimate, and we
  stopped it.
- With the repair on the global route left out (``GLOBAL_ROUTE_REPAIR=0`` on
  the command line, not committed), the route had no overflow and the
  detailed route converged. Routed and extracted, setup was -188.3 ps at
  1,044 endpoints, hold -11.3 ps at FF, 252 slews over the limit and 2
  router markers. The routed repair added 650 cells and resized 270 and
  reached -129.7 ps at 865 endpoints with 8 markers, so it was not kept.

The layout of the present RTL therefore fails, and the ingress's last
routed layout is still that of 3b1587d, which predates the two flow-table
changes. The cause of the denser placement was not traced. The ingress's
finish stage ran on the unrepaired route, and no sign-off was run on it.

The layout runs of commits 99ef9ec to d6821e0
---------------------------------------------

These runs followed the front check changes of DR-47 (``runs/pin_defects.rst``,
Turns of waiting packets), each from a fresh clone at eight threads. No run
reached a sign-off, and no ``make signoff`` ran.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement (weighted congestion)
     - First global route
     - Result
   * - ingress, RTL of 99ef9ec
     - 1.416
     - 298,795 um, no overflow; no reroute kept overflow
     - setup -7.5 ps after the route's repairs, routed -26.1 ps at 83
       endpoints, hold +17.8 ps (SS) and +14.6 ps (FF), 55 slews, 2 router
       markers; the repair round added 412 cells, cleared the markers and
       ended at -75.0 ps, so it was not kept
   * - ingress, RTL of 097108e
     - 1.511
     - 341,056 um
     - -68.0 ps after the tree, stopped in the global route
   * - ingress, RTL of 097108e, one timing-driven reweight (470a35b)
     - 1.299
     - 362,827 um, 3,601 units of overflow
     - -41.0 ps after the tree, stopped; the change was taken back
       (2a740c2)
   * - ingress, RTL of 65c6753
     - 1.450
     - 311,283 um
     - -30.0 ps after the tree, stopped in the global route's repairs

On 99ef9ec the routed misses were all paths from the head decision's health
inputs (``hl_up[0]`` to ``hl_up[3]``) into the descriptors' plane, drop and
check-age registers, -29.2 ps at worst, against +182.4 ps to the plane
registers in the layout of 3b1587d. The refresh's write enable took the
push, and with it the direct request and the head decision. Commit 097108e
takes the normal request instead, and commit 65c6753 takes no grant input
either (below); neither has been laid out to the end.

The placement of 097108e's netlist came out denser for the router, with the
flow unchanged. Its routability loop had reached 1.359 before the second
timing-driven reweight, which inserted 411 buffers, and the placement ended
at 1.511. Leaving that reweight out gave 1.299 on the placer's estimate, but
the router found it worse. The placer's congestion figure does not rank these
placements as the global router does, and we have no setting that gives a
routable ingress placement of the present RTL. The refresh logic had also
raised the starting utilization from 53.8% to 56.4% (design area 5,790 to
5,977 um2 at the floorplan), which the denser placements share; commit
250e8f6 took it back to 54.9%, and no placement of that RTL was made. A placement with the
router-based routability estimate (``-routability_use_grt``) stopped on a
floating-point exception in the placer when the second reweight followed
it. With the one early reweight it completed, and its first global route
took 337,598 um with 182 units of overflow after a tree at -76.7 ps, so it
is no better.

The top was rehearsed on the ingress of 99ef9ec, at six threads, from
synthesis to its routed repair. Routed, it missed setup by 103.4 ps at 41
endpoints, hold by 12.1 ps, with 213 slews and 14 router markers (112.7 ps,
8.3 ps, 11 slews and 9 markers in the run of 3b1587d). Its routed repair
stopped on EST-0104: the routed clock balance moved clock pins after the
estimate of changed nets had been made. Commit d6821e0 makes the balance
first. The round then added 194 cells and was kept: setup -56.0 ps at 47
endpoints, hold +31.0 ps (SS) and +10.0 ps (FF), no slew over the limit and
5 router markers. The worst endpoint is ``u_ingress0/xb_grant``, the grant
return into the ingress, whose enable paths in that ingress ran from
``xb_grant`` into every descriptor; commit 65c6753 takes the grant input off
them. The rehearsal is not a sign-off of the top, since its ingress is not
that of the present RTL.

The layout of commit d2ec001
----------------------------

The ingress of the present RTL (front check of 250e8f6) was laid out from a
fresh clone at eight threads. The placement came out at a weighted
routability congestion of 1.431, the first global route at 281,929 um with
no overflow (298,795 um on 99ef9ec), and the tree ended at +0.1 ps. The
global route's repairs ended at +3.5 ps, and detailed routing finished with
no marker in 28 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold (SS / FF)
     - Slews over 120 ps
     - Markers
   * - routed
     - +14.1 ps
     - +24.0 / +17.5 ps
     - 6, worst 130.8 ps
     - 0
   * - routed repair aimed at 90 ps (not kept)
     - +4.3 ps
     - +21.8 / +15.3 ps
     - 6, worst 160.1 ps
     - 0
   * - routed repair aimed at 114 ps (kept)
     - +13.8 ps
     - +35.8 / +17.5 ps
     - 0
     - 0

The routed repair aimed at the ECO revision's 90 ps, as the stages before it
do. It changed 185 nets for the six pins over the base's limit, and the new
routes of the changed nets left six other pins over it, up to 160.1 ps at
``u_rx.rx_data[251]``. The routed repair now has its own margin
(``ROUTED_SLEW_MARGIN``, 5% on the ingress): it added 12 cells and cleared
every slew. The ECO revision keeps its own repair to 90 ps.

The first sign-off run, on the layout before the routed repair, failed the six slews and port
skew at one register:

::

    fail port_skew/func/SS/clk: 0.069336 ns (at most 0.05555), g_vc[1].u_vc.s_sb[1][3]$_DFFE_PP_/CLK
    at 0.4624, mean 0.3931; 1 of 2354 port registers over

The register was the only sink of a chain of two wire buffers that the tree's
cut of long clock wires had made, 18 um from the next leaf. The routed
repair now moves such a register to the nearest leaf net that arrives near
the mean (``flow/ingress/routed_clock_balance.tcl``). Its first version took
any leaf net, and the sign-off equivalence and RTL checks failed on the two
registers it moved:

::

    fail registers: 2 of 3722 registers' next states differ from the synthesised netlist:
    g_vc[1].u_vc.s_sb[1][3], u_head.pending_pick

Both are enable registers behind clock gates, and the chosen leaves hung from
other gates. The script now takes only a leaf behind the register's own gate.
``s_sb[1][3]`` moved 6.4 um to such a leaf, and ``u_head.pending_pick``,
whose gate has no other leaf, stayed where it was. With that, the ingress's
whole ``signoff run --record`` gave SIGNOFF PASS: setup +13.8 ps, hold
+17.5 ps, no slew over the limit, no marker, equivalence, LVS, DRC, IR drop,
bench, coverage and mutants passing.

The ingress's ECO round then started from that base with 563 pins over
90 ps. It added or resized 1.09% of the cells, moved no cell more than
1.89 um, and left 40 pins over 90 ps (worst 111.4 ps at ``wire19095/A``),
setup +0.5 ps and hold +4.4 ps with the revision's 10 ps of hold
uncertainty. Its run is SIGNOFF OPEN on the slews alone.

The top was built on the ingress views of this run, from synthesis on, at
eight threads. The routed ingress changed under it: the top's stages up to
its routed repair read the views of the ingress before its routed repair,
and the ingress's final views (same LEF, 12 cells more inside) were put in
before the top's GDS merge and its sign-off run, which timed the top with
them. The top routed at -28.7 ps with hold -12.1 ps, 126 slews and 5
markers, and its two repair rounds ended at +3.6 ps, hold +20.2 ps (SS) and
+9.0 ps (FF), no slew over the limit and 3 router markers (-103.4 ps and 14
markers in the rehearsal on 99ef9ec). The three markers are M6 shorts
against the partitions' obstructions, which the top's sign-off run fails
under routing.

Flat timing across the hierarchy on these views passes setup (+10.3 ps at SS,
against -29.0 ps in the run of 3b1587d) and fails hold at FF by 9.9 ps in
functional mode and 4.5 ps in shift mode, at 20 of the top's plane queue
depth registers (``u_planes.qdepth``). Their input delay counts from the
mean arrival of the registers of the clock, which in the flat netlist lies
inside an ingress at 361 ps, while the queue depth registers in the east
column are clocked at 454 ps.

The top's sign-off run on this layout ends SIGNOFF FAIL on routing (the three
shorts) and levels (the crossbar's run of 0ad7807 judged an older ingress RTL
through the top's bench and a GDS that the present one does not match); the
outline goal stays open. Setup (+3.6 ps), hold (+7.4 ps), slews, clocks, DRC,
LVS, IR drop (1.13%) and mutants (30 of 30, 18 of 20) pass.

Two of the three shorts sit in a band far from their nets' pins, where the
band drops of the routed repair cannot put a buffer, and the third is at a
pin of ``u_ingress2`` just outside a band. The band drops now take the wires
of a net that no buffer can mend, so that the round routes it again from new
guides. A trial on a copy of the top's routed database:

.. list-table::
   :header-rows: 1

   * - Routed repair
     - Markers after round 1
     - Markers after round 2
     - Setup, hold (SS / FF) after round 2
   * - band drops only (layout of d2ec001)
     - 3
     - 3
     - +3.6 ps, +20.2 / +9.0 ps
   * - band drops, then reroute of the nets left
     - 1
     - 1
     - +3.6 ps, +20.2 / +9.0 ps

The short left is ``evt_ecc_uncorr[3]`` against ``u_ingress2`` on M6, at
the buffer that the first round's band drop put just outside the band, in
both trials. It has no mend yet. The trial's database was finished and
judged by the top's whole ``signoff run --record``, with the crossbar's run
repeated at d2ec001 on the present RTL. It ends SIGNOFF OPEN: routing is
open on the one short (pending row), the outline goal stays open, levels
now passes, and the other checks are as in the first run.

The top's ECO revision was built on the first layout of d2ec001 (before the
reroute trial) with the ingress's ECO views. Its two rounds took the base's
1,650 pins over 90 ps to 24 and ended at setup -15.2 ps, hold +3.5 ps at FF
and 2 router markers. Its sign-off run fails slack (-15.2 ps at
``u_ingress1/xb_grant``, 5 endpoints), electrical (24 pins up to 92.2 ps),
routing (2 M6 shorts) and macros:

::

    fail lef/ingress: 12 differences from the LEF that the layout was made with: the obstructions on
    LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, ...

The top's ECO starts from the top's base database, whose ingress master came
from the base LEF, while the revision names the ingress ECO's LEF, whose
threshold-implant obstructions follow the ECO's resized cells. The pins and
outline are the same. Neither LEF has been made to serve both yet.

The run of commit 430677b
-------------------------

``make -j3 signoff SIGNOFF_FLAGS=--record`` was run on a fresh clone of
commit 430677b with an empty build folder, at the pinned thread counts.
Nothing was edited in the clone while it ran. The partitions reached their
views in about 50 minutes and the top its final database 2 h 20 min after
the start. The ingress and its ECO revision repeat the layout of commit d2ec001
figure for figure.

.. list-table::
   :header-rows: 1

   * - Level or check
     - Result
     - Figures
   * - ingress
     - SIGNOFF PASS
     - setup +13.8 ps, hold +17.5 ps
   * - ingress ECO revision
     - SIGNOFF OPEN
     - 40 pins over 90 ps, worst 111.4 ps (pending row)
   * - crossbar
     - SIGNOFF PASS
     - setup +10.3 ps, hold +4.9 ps, hold buffers 4.75%
   * - crossbar ECO revision
     - SIGNOFF FAIL
     - 3 pins over 90 ps on one net, worst 90.26 ps
   * - top
     - SIGNOFF FAIL
     - one clock pin over 120 ps (123.6 ps); the routing class passed, so
       its pending row was stale; setup +0.4 ps, hold +1.8 ps
   * - project checks
     - utilization and flat timing fail, the rest pass
     - crossbar 27.0%; flat hold -0.0 ps at FF in functional mode, setup
       +14.0 ps; IR split 0.82%, 0.58%, 1.13%, 1.96% stacked

The top's routed repair took the router's 5 markers to none in its first
round, with the band drops' reroute, and its second round was not kept. The
one slew left is on the clock:

::

   fail slew/func/SS: 1 pins over; worst clock_link_0_E25123/A 0.1236 ns (at most 0.12)

The east column's clock link stands in the south strip at (183.7, 1.9) um,
and the routed clock balance had moved its input along the delay chain, which
stands in the spine near (131, 112) um. One ``BUFx12`` drove the 164 um run
with 40 ps of wire. On the router's first route of that net the slew had
been 200.8 ps. The balance now puts a ``BUFx12`` halfway along such a run
(more than 60 um), as the tree step does for the partitions' clock pins.

The crossbar's ECO revision failed on the register ``sel_q[15]`` of lane 1,
which the ECO could not size (runs/eco.rst, "Crossbar ECO: registers over
the slew limit").

Rebuilt top
~~~~~~~~~~~

The top's routed repair, finish and sign-off run were made again with the
new script on a copy of the run's top, from the router's database
(``5_2_route_unrepaired.odb``), at the same thread count. The balance first
moves the link from ``delaynet_39_clk`` to ``delaynet_40_clk``, as in the
run, and then splits its run:

::

   Routed clock balance: main mean 829.2 ps, east mean 786.6 ps
   Routed clock balance: clock_link_0_E25123 moves from delaynet_39_clk to delaynet_40_clk
   Routed clock balance: east_split_0 drives clock_link_0_E25123 from delaynet_40_clk, at 131.9 32.0 um

.. list-table::
   :header-rows: 1

   * - Top
     - Slews over 120 ps
     - Link input slew
     - Column lead
     - Markers
     - Setup, hold (sign-off)
     - Result
   * - run of 430677b
     - 1
     - 123.6 ps
     - 43.0 ps
     - 0
     - +0.4 ps, +1.8 ps
     - SIGNOFF FAIL (electrical; stale routing row)
   * - split, tap chosen again on the estimate (commit 6ade5c1)
     - 0
     - 36.3 ps
     - 43.2 ps
     - 0
     - -0.54 ps, not read
     - SIGNOFF FAIL (slack)
   * - split, tap kept (commit f04687e)
     - 0
     - 35.6 ps
     - 29.0 ps
     - 0
     - +0.4 ps, +0.9 ps
     - SIGNOFF OPEN (goals only)

The first version chose the split buffer's input again, among chain nets
near the old driver, on the placement estimate of the new run (40.6 ps for
the old run against 39.9 ps extracted, 77.1 ps with the buffer). It took a
parallel chain net, and the main tree, no longer loaded by the long run,
came 15 ps earlier. Its estimate also missed the link's own delay, which
falls with its input slew, so the column still led by 43.2 ps. Setup then
failed by 0.54 ps at ``u_ingress2/xb_grant``: ingress 2's clock pin hangs
straight on ``delaynet_39_clk``, whose reroute came 2.5 ps earlier, and the
grant return from the crossbar had only 0.4 ps in the run. The estimate
also had to follow the band drops, whose buffer insertion stopped on
``EST-0104`` once estimated and extracted parasitics were mixed. The version
kept only splits the run and makes no estimate.

With it the first repair round ended with no slew, no marker and no missing
endpoint, and the second round had nothing to repair. Its sign-off run:

::

   SIGNOFF OPEN quad (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +0.37 ps and hold +0.87 ps, IR drop 1.13%, the worst slew 115.8 ps at
``scan_out[10]``. The flow's own final report reads -3.85 ps at
``u_ingress2/lnk_vld``, which the sign-off run does not; the difference was
not examined. ``make flat-timing`` on the run's partition views and this
top passes setup (+9.5 ps) and misses hold by 0.7 ps at FF in functional
mode at ``u_health.update_index[2]``, the same cause as before (pending row
flat-timing). ``make check-slvt`` gives the top 0.6%. Scan shift, four-state
reset and the other project checks were not run again on the rebuilt top.

The run itself went on to the top's ECO revision, built on the top before
the split, and ended after 4 h 32 min:

::

   make signoff: failed: quad check-utilization flat-timing ingress-eco crossbar-eco quad-eco

The revision's run failed on two pending rows that no longer applied, power
and IR drop, which were written when the ingress ECO's report lay in another
clone. Both pass here, and the rows are removed. Its other rows now give
this run's figures: setup -17.9 ps at ``u_ingress2/xb_grant``, 48 slews over
90 ps (worst the east link's input at 123.9 ps), one M6 short, the LEF
mismatch, levels and the outline goal. Its changed cells (1.93%, largest move
0.540 um), hold-buffer and SLVT shares, flat timing (setup +0.5 ps, hold
+5.6 ps) and the IR split (1.96% stacked, the same as the base) pass. The
revision was not built on the rebuilt top.
