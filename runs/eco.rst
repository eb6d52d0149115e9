Hold and transition ECO
=======================

The correlation revision raises hold uncertainty from 5 to 10 ps on every
clock and mode and lowers the slew limit on data pins from 120 to 90 ps. The
netlist is frozen, so the revision is met by an ECO on each level's routed
base database: hold buffers, resizing and buffering only, with at most 3% of
a level's cells added or resized and no existing cell moved more than 2 um.
Setup must still close at SS, or where the base already misses it, must get
no worse.

How the ECO runs
----------------

The revised constraints are ``constraints/LEVEL_eco.sdc``. Each reads the
base SDC and then sets ``set_clock_uncertainty -hold 10`` on all clocks and
``set_max_transition -data_path 90`` on all clocks, so clock pins keep the
base's 120 ps. A pin that no clock times in a mode also keeps 120 ps there,
for example the top's scan inputs in functional mode. Those scan paths are
timed, and held to 90 ps, in shift mode, but we did not check that every
data pin is timed in some mode.

The sign-off configurations ``signoff/LEVEL_eco.toml`` name
that SDC in both modes and freeze logic, pins, outline and the clock tree
against the base's ``6_final.odb``. The locked limits bind first and keep the
base's 5 ps and 120 ps, which the revised SDC meets, and sign-off then times
and judges with the SDC's own figures. We checked that on the base crossbar:
its electrical check fails at 90 ps with the revised SDC and passes with the
base one.

``make LEVEL-eco-final`` runs the ECO as a variant of its own (``eco``) with
the routed repair's stage (``flow/common/routed_repair.mk``) and the level's
script in ``eco/``. It starts from a copy of the base's ``5_2_route.odb``,
the routed database before filler cells. The finish stage fills from that
database anyway: on the base crossbar it holds the same logic cells in the
same places as ``6_final.odb`` (by ``scripts/eco_share.py``; wires were not
compared), and every free site is open to new cells without
``remove_fillers``. The ECO's detailed route is the routed repair's,
so a stop on DRT-1231 is handled by clearing the listed pins' nets and
routing again. Fill, final report, SPEF, netlist and merged GDS are then
written by the flow's own finish steps, and ``make LEVEL-eco-views`` writes
hand-off views into ``build/views-eco``.

Each ECO script does the following on the extracted parasitics of its input:

- every net gets the placement estimate and the extraction is read over it
  again, so only nets that the ECO makes or changes are timed on the estimate
  (without it the resizer times them with no wire, EST-0027);
- ``repair_design`` against 90 ps on the whole design, since the resizer does
  not read a clock's data-path limit, then port buffers whose pin is still
  over the limit are sized up;
- hold repair at a 1 ps margin, then setup repair with sizing and buffering
  only (no pin swap, clone or buffer removal);
- legalization with every unchanged cell locked. A resized cell that the
  legalizer takes further than 2 um from its base place gets its old master
  back at its old place and orientation.

On the ingress and the top the slews over 90 ps need more changes than 3% of
the cells allow, so their scripts repair only the worst nets, ranked by the
SDC's own limit, within the changes left (``eco_budget`` and
``eco_hold_slew_nets`` in ``eco/changes.tcl``).

The routed repair keeps a round only if no corner's slack or the slew count
gets worse. The crossbar and the top take two rounds: the second (variant
``eco``) starts from the first's routed database (variant ``eco1``) whether
that was kept or not, and repairs on extracted wires what the first left.
The ingress takes one round, because its detailed route takes the longest.

``scripts/eco_share.py`` compares the ECO's final database with the base's
(``make LEVEL-eco-share``). It counts logic cells only (no taps, fill or
macros), so its share is slightly higher than the flow's own count, and it
measures moves as Manhattan distance, which is never less than the straight
one. ``make eco-share-bad`` gives it three bad inputs, and each fails: a
copy of the base crossbar with one RVT cell in 20 swapped to LVT and one
inverter moved 2.5 um (``tests/cases/checks/eco_cells_changed.tcl``), a text
file, and a missing file::

    crossbar: 12589 cells in the base, 12589 in the ECO
    added 0, resized 449 (threshold swaps included), removed 0
    FAIL added or resized 3.57% of the cells, limit 3%
    FAIL largest move of an existing cell 2.500 um (Manhattan) at _05895_, limit 2.0 um
    PASS cells removed 0

    FAIL openroad could not read tests/cases/checks/not_a_database.odb: database file is not an OpenDB Database
    FAIL no database build/checks/cases/missing.odb

Crossbar
--------

The base signs off with 5 ps of hold uncertainty, and under the revision it
still meets hold by 0.1 ps but has 220 pins over 90 ps at SS, up to
108.7 ps. The slews sit on the reset and load fan-out and on the
``hq_group`` outputs, whose BUFx2 port buffers drive long wires to the pins.

.. list-table:: Crossbar, base and ECO under the revised constraints
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - hold WNS at 10 ps (sign-off, FF)
     - +0.115 ps
     - +0.913 ps
   * - pins over 90 ps (sign-off, SS / TT / FF)
     - 220 / 12 / 11, worst 108.7 ps
     - 0 / 0 / 0, worst 87.99 ps
   * - setup WNS / TNS at SS (sign-off)
     - +0.007 ps / 0
     - +2.028 ps / 0
   * - cells added / resized
     - 
     - 212 / 23 (1.87% of 12,589)
   * - largest move of an existing cell
     - 
     - 0.81 um (``_06821_``)

The base figures are from ``signoff run signoff/crossbar_eco.toml -D
variant=base --only slack,electrical`` on the base of the clean run of
f758067; the ECO's are from the whole run of ``signoff/crossbar_eco.toml``
on ``build/flow/crossbar/results/asap7/crossbar/eco/6_final.odb``, built with
the scripts of 6d4ca81. That run (``build/so-crossbar-eco/report.json``)
ends ``SIGNOFF PASS crossbar-eco: 27 passed``. These checks pass: lock,
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, frozen, placement, grid, routing, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained and exceptions.
Macros, antenna, rebuilt, levels, goals and faults have nothing to judge,
and record wrote the figures. ``frozen`` passes all four items (logic, pins,
outline, clock tree) and counts 212 cells added, 23 resized, 8 moved and 708
nets rerouted. The first whole run failed only ``record``, since
``runs/signoff.csv`` had no row for ``crossbar-eco``, and the second was run
with ``--record``. ``make crossbar-eco-share`` prints::

    PASS added or resized 1.87% of the cells, limit 3%
    PASS largest move of an existing cell 0.810 um (Manhattan) at _06821_, limit 2.0 um
    PASS cells removed 0

From ``5_2_route_repair.rpt`` of the two rounds::

    ECO cells added 204, resized 21 (4 threshold swaps), removed 0, of 15099 (1.49%)
    after  slow setup worst     1.0 ps  total       0.0 ps
    after  fast hold  worst    -0.3 ps  total      -0.3 ps
    repair not kept: fast hold worst slack from 0.00012490009076940623 to -0.28008151465646186 ps, ...
    ECO cells added 8, resized 2 (1 threshold swaps), removed 0, of 15303 (0.07%)
    after  slow setup worst     1.9 ps  total       0.0 ps
    after  fast hold  worst     0.6 ps  total       0.0 ps
    repair kept

What the crossbar costs, from the trials that led to these settings:

- Hold at 10 ps needs almost nothing: the base meets it. A 5 ps margin took
  386 hold buffers (2.6% of the cells) in the first trial, whose routed hold
  still read -0.2 ps in the flow, and a 1 ps margin takes 75.
- The slews take about 130 buffers and a dozen resized cells at a 5% slew
  margin. At 15% they took 326 buffers and 50 resized cells.
- Setup is where the ECO can fail. With the new nets timed without wire, a
  round that buffered the slews at a 15% margin ended at -34.4 ps at SS
  (46 endpoints), the worst on reset paths through the new buffers. With the
  placement estimate on changed nets the first round ended at +1.0 ps, and
  the second round at +1.9 ps.
- The last hold endpoint (``in_data`` into ``out_bits``, which meets setup
  by a few ps) was mended by the second round on extracted wires.

The final report of the flow (``6_corners.rpt``) reads -1.9 ps of setup and
-1.2 ps of hold for the ECO, as it read -2.8 ps and +3.3 ps (at 5 ps) for the
base that signs off at +0.007 ps and +5.1 ps. It is off by about the same
amount on both, the cause was not traced, and it is not used for the verdict
here.

Ingress
-------

Under the revision the base ingress still meets hold, by 3.9 ps at FF, but
2,118 pins are over 90 ps at SS (260 at TT, 219 at FF), up to 144.7 ps, and
setup misses by 66.7 ps at SS as in the base (870 endpoints, -25.34 ns). The
2,220 slew misses that the flow counts lie on 577 nets. Repairing them all
at a 5% margin took 998 buffers and 165 resized cells in a trial session,
more than the 959 changes (3% of the base's 31,993 cells) that the ECO may
make, so the script repairs the 450 worst nets.

One round was run with an earlier state of ``eco/ingress.tcl``, before the
port buffer pass and the orientation fix below were added. Before routing it
had made these changes, and setup repair by sizing alone had taken the
ingress to +0.1 ps on the extracted and estimated wires::

    Slew nets 577, repaired at most 450, held 127
    [INFO RSZ-0038] Inserted 564 buffers in 446 nets.
    [INFO RSZ-0051] Resized 130 instances: 34 up, 0 up match, 0 down, 96 VT
    Resized cells returned to their old master and place: 25
    ECO cells added 564, resized 202 (86 threshold swaps), removed 0, of 34973 (2.19%)
    ECO largest move of an existing cell 1.67 um (place13879), resized cells returned 25

The detailed route of that round did not finish. It stopped twice on
DRT-1231, each time on the scan enable pin of a flop
(``g_vc[0].u_vc.s_sb[0][15]``, ``u_rx.rx_data[17]``), and was started again
each time after those nets lost their wires, as the routed repair does. The
third attempt was at its eighth iteration with 1,487 violations after
57 minutes, nearly two hours into the route, when we stopped it.
Its result would have been unusable anyway, since the 25 cells returned to
their old place had kept the legalizer's flip. There is no routed ingress
ECO, no sign-off run of one and no views of one.

Top
---

The top's ECO read the crossbar's ECO views and the base ingress views
(``QUAD_ECO_VIEWS=build/views-mixed``), since the ingress had none. Under
the revision the base top misses setup by 80.9 ps at SS (21 endpoints) and
hold by up to 85.6 ps (shift mode, SS), and has 2,595 pins over 90 ps at SS.
Most of its hold misses are on the AXI logic, which the flow times on
``axi_clk`` and whose hold it leaves to sign-off
(``flow/quad/repair_setup.tcl``), so the ECO does not see them.
3% of its 28,089 cells allows 842 changes.

.. list-table:: Top, flow figures of the two rounds (``5_2_route_repair.rpt``)
   :header-rows: 1

   * - Figure
     - Base
     - First round
     - Second round
   * - hold WNS at 10 ps (FF)
     - -4.7 ps, 19 endpoints
     - -0.5 ps, 1 endpoint
     - -0.5 ps, 1 endpoint
   * - slew misses at 90 ps
     - 2,588
     - 1,057
     - 1,069
   * - setup WNS / TNS at SS
     - -81.4 / -1,250 ps
     - -83.7 / -401 ps
     - -82.8 / -267 ps
   * - cells added / resized against the base
     - 
     - 544 / 145 (2.45%)
     - 550 / 160
   * - largest move of an existing cell
     - 
     - 1.84 um
     - 1.84 um

Neither round was kept, the first for its 2.3 ps of WNS and the second for
12 more slew misses, so the ECO's database is the first round's. The worst
path (``u_crossbar/xb_grant[0]`` into ``u_ingress0``) has the same three
buffers, masters and places as in the base, and we did not trace where its
2.3 ps went.

The first run of this ECO stopped in the final report::

    [WARNING PSM-0039] Unconnected instance place23761/VDD at location (123.471um, 32.670um).
    [WARNING PSM-0039] Unconnected instance output1798/VDD at location (195.210um, 187.110um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

Both are the cells that the first round resized, found moved more than 2 um,
and returned to their old master and place. The legalizer had flipped them
(R0 in the base, MX after the ECO), and the return kept the flip, so their
supply pins sat on the wrong rails. ``eco_legalize`` now restores the
orientation too (commit e4fe345). A session that resized 20 inverters and
forced them back found all 6 that had moved in their old place and
orientation. Both rounds of the top were then run again with the fix, with
the same figures as above, and the finish stage wrote the final database,
SPEF, netlist and merged GDS. ``make quad-eco-share`` prints::

    added 544, resized 145 (threshold swaps included), removed 0
    PASS added or resized 2.45% of the cells, limit 3%
    PASS largest move of an existing cell 1.836 um (Manhattan) at output2073, limit 2.0 um
    PASS cells removed 0

``signoff run signoff/quad_eco.toml -D views=build/views-mixed --only
slack,electrical,frozen`` on the top's ECO (``build/so-quad-eco``) fails
slack and electrical and passes frozen (logic, pins, outline, clock tree):

.. list-table:: Top, sign-off under the revised constraints
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - setup WNS / TNS at SS
     - -80.9 ps / -0.390 ns, 21 endpoints
     - -83.7 ps / -0.278 ns, 12 endpoints
   * - output setup at SS
     - -11.0 ps, 4 endpoints
     - met
   * - hold WNS, func (SS / FF)
     - -60.8 / -43.8 ps
     - -53.0 / -39.2 ps
   * - hold WNS, shift (SS)
     - -85.6 ps, 71 endpoints
     - -85.7 ps, 70 endpoints
   * - pins over 90 ps (SS / TT / FF)
     - 2,595 / 153 / 116
     - 1,059 / 0 / 0, worst 110.9 ps

The hold misses left are the AXI ones named above.

Crossbar ECO on the rebuilt crossbar
------------------------------------

The crossbar was rebuilt on the partition budget pairs (xb6, finished with
the flow of a2a4aa1; see the closure record), and the ECO ran on its routed
database with four threads. Its input already met hold under the revised
constraints and had three slews over 90 ps::

    before fast hold  worst     7.6 ps  total       0.0 ps
    before slew violations 3, capacitance violations 0
    ECO cells added 4, resized 1 (0 threshold swaps), removed 0, of 14134 (0.04%)
    ECO largest move of an existing cell 1.78 um (_10534_), resized cells returned 0

The detailed route after those five changes ended its first round with
1,509 violations, came down to 3 by its 13th round and to 1 by its 32nd,
and kept that marker to its 47th round, where the run was stopped.
The ECO revision of this crossbar is therefore not built. Why five changed
cells cost a route several hundred violations in its first round, and what
the last marker is, were not traced.

Crossbar ECO inside make signoff
--------------------------------

``make signoff`` now runs each level's ECO after its base, and the
crossbar's was run alone (``make eco-flow-crossbar``, four threads) on the
crossbar of commit cab59cf, rebuilt at eight threads with the figures of the
clean run of ff75972 (setup +16.5 ps, routed repair round 1 kept). Under the
revised constraints its input missed hold at 14 endpoints and had 263 slews
over 90 ps::

    before slow setup worst    16.4 ps  total       0.0 ps
    before fast hold  worst    -0.8 ps  total      -2.5 ps
    before slew violations 263, capacitance violations 0
    ECO cells added 253, resized 12 (0 threshold swaps), removed 0, of 14650 (1.81%)
    ECO largest move of an existing cell 1.78 um (_10534_), resized cells returned 0

The detailed route came down to one marker and held it from about its 30th
round. The stubborn-tile rounds then took up to 18 minutes each, and the run
was stopped in its 53rd round after 78 minutes, so the step recorded no
result. This is the behaviour of the xb6 trial above, now with 253 cells.

The same route started again from the round's global route with 12 rounds
(run ecox, 18.4 minutes) ended with 3 markers, all M3 spacing between a new
net and a supply via stack at the crossbar's west edge, in the middle of the
strip::

    Metal Spacing  net:VSS net:net5187  (0.4530, 177.3730) - (0.4680, 177.3740) on Layer M3
    Metal Spacing  net:VDD net:net4586  (0.6450, 177.1030) - (0.6480, 177.1370) on Layer M3
    Metal Spacing  net:VDD net:net1066  (0.6450, 177.6430) - (0.6480, 177.6770) on Layer M3

These are nets of the ECO's buffers beside the west pins, where the M2 to
M5 supply stacks leave little room on M3. Keeping the ECO's buffers off the
first micron at that edge, or giving them sites away from the stacks, is
the next attempt.

The crossbar's ECO script now keeps new and resized cells 1.5 um off the
west edge while they are legalized (a placement blockage that is removed
before the placement check). With it the ECO step ran to its end in both
rounds, each kept by its verdict, and wrote the ECO views:

.. list-table::
   :header-rows: 1

   * - Crossbar, revised constraints
     - Base
     - ECO round 1
     - ECO round 2
   * - setup at SS
     - +16.4 ps
     - +16.3 ps
     - +16.3 ps
   * - hold at FF (10 ps uncertainty)
     - -0.8 ps (14 endpoints)
     - +0.7 ps
     - +1.0 ps
   * - slews over 90 ps
     - 263
     - 5
     - 2
   * - cells added, resized
     - 
     - 253, 11 (1.80%)
     - 6, 1
   * - router markers, route time
     - 0
     - 0, 14.2 min
     - 0, 6.1 min

The largest move of an existing cell was 1.89 um (``output1241``), and one
resized cell went back to its old master and place.

The revision's whole ``signoff run`` (``signoff/crossbar_eco.toml``, without
``--record``) passes 26 checks, slack among them (setup +16.1 ps, hold
+1.2 ps), and fails on two slews and the recorded figures::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst hq_group[0] 0.0942 ns (at most 0.09),
            output1199/Y 0.09056 ns (at most 0.09)
    FAIL  record       15 of 16 items passed
            fail cell_area_um2: 1569.3, recorded as 1602.2 (within 32)

The project's own share check on the two final databases passes (259 cells
added and 12 resized, 2.23% of the cells, largest move 1.890 um). The two
slews are port nets that the ECO estimated under 90 ps. A trial that sized
port drivers against 85 ps instead made the first round's route hold 4
markers from its 16th round to its 38th, where it was stopped, so that
change was not kept. The base crossbar's run of the same build fails only
its recorded figures (cell area 1,546.5 against the 1,583.8 um2 recorded).

Ingress ECO with the whole-net reroute
--------------------------------------

The ingress's ECO ran once on the rebuilt ingress (global route of cba76ae)
with four threads. Under the revised constraints its input had 1,595 slews
over 90 ps, setup -19.0 ps at SS and hold +5.6 ps at FF::

    ECO cells added 452, resized 160 (16 threshold swaps), removed 0, of 32553 (1.88%)
    ECO largest move of an existing cell 3.94 um (_36056_), resized cells returned 26

The largest move breaks the 2 um limit even after 26 resized cells went
back to their old place; why the legalizer moved an unchanged cell that
far was not traced. With every signal net routed again from its guides, the
detailed route stood at 3,115 violations after 11 rounds (34,169, 8,720,
6,258 and 4,764 in the first four), where the base's route at eight threads
had come down to 177 by its ninth, and it was stopped. The ingress has no
ECO database.

Ingress ECO bounded for make signoff
------------------------------------

The ECO on the ingress keeps the base's wires again, as the other levels do,
and its detailed route stops after ten rounds
(``DETAILED_ROUTE_END_ITERATION`` for the ECO flow only). Neither way has
routed the ingress's ECO clean: 1,487 and 1,933 violations after eight
rounds with the wires kept, 3,115 after eleven with every signal net routed
again, at about ten minutes a round on four threads, and a route at the
thirty rounds of the base would have held ``make signoff`` for about five
hours. A round that ends with more markers than the base is not kept, and
the revision's sign-off then reads the base database (closure record,
"Ingress probes on the routed database of 197191e", for the routed
repair's route on the same database). The base's ``5_2_route.log``, from
which "177 by its ninth" above was read, holds two detailed routes written
at once, so that figure is not a reference.

ECO revision in the make signoff run of 80ce33d
-----------------------------------------------

The crossbar's ECO gave the figures above again (both rounds kept, setup
+16.1 ps, hold +1.2 ps at 10 ps of uncertainty, 2.23% of the cells changed,
largest move 1.890 um, ``SIGNOFF OPEN`` on the two port slews). The
ingress's ECO route on the new base (setup +2.95 ps) stopped on DRT-1231
after two rounds, started again, and stood at 5,911 violations after six
rounds of the second attempt; it was stopped by process id, so the ingress
and the top have no ECO database in that run (make signoff record, "The run
of commit 80ce33d"). The router's failure to settle on the ingress is the
open cause, shared with the routed repair (closure record).

.. list-table::
   :header-rows: 1

   * - Level
     - Hold WNS at 10 ps
     - Slews over 90 ps
     - Setup WNS (base, ECO)
     - Added and resized
     - Largest move
   * - crossbar
     - +1.2 ps
     - 2 (94.2 ps)
     - +16.5 ps, +16.1 ps
     - 2.23%
     - 1.890 um
   * - ingress
     - not built
     - not built
     - +2.95 ps, not built
     - not built
     - not built
   * - quad
     - not built
     - not built
     - +11.7 ps, not built
     - not built
     - not built

ECO rounds with the bands over the ingress's cell rows
-----------------------------------------------------

With the M6 bands over the ingress's cell rows, the ingress's ECO route
settles. In the stopped clean run of 0cdf90e (band phase 6.976 um) the round
added 251 cells and resized 48 (0.92%, largest move 1.57 um), and its route
went from 4,387 violations to none in seven rounds (12.4 minutes at four
threads). In the run of 19f8ae8 (phase 12.48 um) it added 234 and resized
50 (0.87%, largest move 1.35 um) and went from 5,282 to none in nine rounds
(14.6 minutes). Neither round was kept:

.. list-table::
   :header-rows: 1

   * - Ingress ECO round
     - Setup WNS at SS (base, after)
     - Hold WNS at FF at 10 ps (base, after)
     - Slews over 90 ps (base, after)
     - Verdict
   * - 0cdf90e
     - -1.0 ps, -125.6 ps
     - +8.7 ps, -103.4 ps
     - 604, 105 with 377.0 ps on a macro clock net
     - not kept
   * - 19f8ae8
     - +6.0 ps, -112.4 ps
     - +9.4 ps, +5.0 ps
     - 686, 231
     - not kept

In the first, the incremental global route also gave new guides to a macro
clock net that the ECO did not touch, and the router took it along them
(closure record, "The ingress's ECO and the guides of untouched nets"); the
ingress now passes ``-allow_congestion`` there. In the second only the
changed nets were routed again, and setup was still lost on them. Its worst
path ends in ``g_one_path.u_merge.launch_data[56]``, through ``_23863_``
(OAI21x1), whose net to a new buffer spans 10.5 um and was routed to
16.3 fF (256 ps of slew). The router keeps every other net's wires in its
first three rounds and fits the changed nets round them, which in the
ingress's cell rows means long detours. The detours are not the detailed router's. Run er took the same ECO on the
same input and removed every signal net's wires before the route
(``ROUTED_REPAIR_REROUTE_ALL``, three threads, 39.4 minutes, 10 markers left
after its 10 rounds), and lost as much (setup -111.6 ps at 201 endpoints,
330 slews over 90 ps). The net above has 15.6 fF there too, against 4.5 fF in
the base for a longer net. Its guides show why: the incremental global route
gave it 38 guides spanning 99.2 um for 10.5 um of half-perimeter, west on M6
to the core's edge, up M5 past the band to y = 54.7 um and back, where the
base's global route gave it 16 guides spanning 28.5 um. The incremental
route fits each changed net into the usage that every other net's guides
leave, and in the ingress's cell rows that sends it round the band. The
ECO and the routed repair time the changed nets on the placement estimate,
so neither sees these detours before routing.

The crossbar's first ECO round in the run of 19f8ae8 added 249 cells and
resized 9 (1.76%), including a buffer beside the pin of ``hq_group[0]``
(``Port hq_group[0]: buffer port_buffer_06360 at 2.11 171.85``). Its route
started from 3,564 violations (1,331 in the run of 80ce33d) and still held 2
after 53 rounds and 100 minutes, and the run was stopped there. The crossbar's
ECO route is now bounded at 20 rounds.

What failed or went unchecked
-----------------------------

- Only the crossbar ECO on the clean run's crossbar is finished and signed
  off. The ECO on the rebuilt crossbar stopped at one marker (above), the
  ingress ECO was not routed to the end, and the top's has no whole sign-off
  run.
- The top was run on the base ingress views, not on ingress ECO views, and
  no views of the top's ECO were written.
- The crossbar result does not depend on the orientation fix (no cell was
  returned in either round); the ingress round ran without it.
- The committed ``eco/ingress.tcl`` adds the port buffer pass and holds
  nets through the database rather than ``set_dont_touch``. Neither change
  ran on the ingress.
- The top's setup WNS got 2.8 ps worse at sign-off (-80.9 to -83.7 ps) while
  TNS improved (-0.390 to -0.278 ns), which breaks the rule that no setup is
  lost. The cause was not traced.
- The top keeps 1,059 pins over 90 ps at SS, since the 3% of cells that the
  ECO may change run out first.
- Hold on the top's AXI logic is outside the flow's repair, as in the base,
  so the ECO leaves the top's largest hold misses as they were.
- The base figures of the ingress and the top are from ``signoff run
  signoff/LEVEL_eco.toml -D variant=base --only slack,electrical`` (and
  ``-D views=build/views`` at the top); only slack and electrical were
  run on them.
- Wires of the base's ``5_2_route.odb`` and ``6_final.odb`` were not
  compared.

Crossbar ECO: new guides for the changed nets only
--------------------------------------------------

In the run of 3b1587d the crossbar's first ECO round added 247 cells and
resized 25, and its detailed route ended after 20 iterations and 63 minutes
with 45 markers. The second round started from that database and stalled at
418 violations. All 45 markers lay in one corner (x 0.2 to 5.9 um, y 171.4
to 181.2 um), where the M6 band at 168.0 to 182.4 um passes over the west
control group's pins, and 27 of their 33 signal nets were nets that the ECO
did not touch. The stock incremental global route had rerouted 520
untouched nets to clear its overflow (``rerouting 478 nets``, then ``Routed
nets: 998``) and removed the wires of 513, of which 511 cross the rows at 165
to 185 um. Sixteen of them were clock nets of the frozen tree. They were timed
on their old extraction, and once routed lane 2's capture clock came later,
so fast hold fell to -4.2 ps at 19 ``in_data`` and ``in_sb`` inputs.

The crossbar's ECO now passes ``-allow_congestion`` to that route, so only
the changed nets get new guides, and reports the nets left to the router.
A keep-out for new cells along the band's west end was tried and dropped,
since the route was clean without it and it returned more resized cells.

.. list-table:: Crossbar ECO on the base of 3b1587d
   :header-rows: 1

   * - Round
     - Markers
     - Setup, SS
     - Hold, FF
     - Slews over 90 ps
     - Route
     - Verdict
   * - as run, first
     - 45
     - +7.5 ps
     - -4.2 ps
     - 48
     - 62.8 min
     - not kept
   * - changed nets only, first
     - 0
     - +9.9 ps
     - +0.1 ps
     - 4
     - 18.4 min
     - kept
   * - changed nets only, second
     - 1
     - +9.9 ps
     - +1.0 ps
     - 2
     - 26.0 min
     - not kept

The kept round changes 2.21% of the cells with a largest move of 1.944 um
(``scripts/eco_share.py`` on the trial's databases). The four slews left
are on ``hq_group[0]``, ``[7]`` and ``hq_plane[3]``, whose nets run about 34 um
along the edge from their drivers to the pins. Sizing their drivers barely
moves them (``hq_group[7]`` 99.0 to 98.2 ps), and the port buffer pass did
not fire because the estimate met the limit. The second round's marker is
an M3 spacing between VDD and ``hq_group[7]`` at (0.645, 179.8) um, where
the run of 3b1587d had markers too. The second round of a two-round ECO now
starts from the first round's result only when that round was kept.

The four slews left by the kept round had a second cause. At the start 13
output ports were over 90 ps on their extracted wires. The slew pass sized
their ``BUFx2`` drivers at the west edge, up to 35 um from the pins, and
from then on their nets were timed on the placement estimate
(``hq_group[7]``: 78 ps estimated, 105 ps extracted), so the port buffer
pass skipped them. The ECO now lists those ports from the extraction before
the slew pass, holds their nets out of it, and gives each a buffer beside
its pin (13 buffers at x = 2.11 um).

The crossbar ECO was then built again inside the layout runs of this
session, from the crossbar base of the run of 3b1587d, and signed off with
``signoff run signoff/crossbar_eco.toml --record`` at commit 3f6121f:

::

   ECO cells added 259, resized 14 (0 threshold swaps), removed 0, of 14812 (1.84%)
   router markers 0, every net routed 1
   after  slow setup worst     9.5 ps  total       0.0 ps
   after  fast hold  worst     0.2 ps  total       0.0 ps
   repair kept: slew violations from 334 to 0
   (second round) nothing to repair, the round is skipped
   SIGNOFF PASS crossbar-eco: 27 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults, record

``crossbar-eco-share`` on the final databases: 2.22% of the cells added or
resized, largest move 1.782 um, no cell removed.

Crossbar ECO: registers over the slew limit
-------------------------------------------

In the ``make signoff`` run of commit 430677b the crossbar's ECO revision
failed electrical on three pins of one net:

::

   crossbar-eco:electrical:slew/func/SS: 3 pins over; worst u_alloc.left_q[13]$_SDFFE_PN0P_/SI 0.09026 ns (at most 0.09),
   g_lane[1].u_lane.sel_q[15]$_DFF_P_/QN 0.09008 ns (at most 0.09)

The net is driven by the scan flop ``g_lane[1].u_lane.sel_q[15]``
(``SDFHx1``), which feeds a slew buffer beside it and the scan input of
``u_alloc.left_q[13]`` 7 um away, 4.95 fF in all. The scan masters are
barred from the resizer, and ``repair_design`` does not buffer a net this
short, so both rounds left it at 90.2 ps. The ECO now puts a ``BUFx4``
beside every register whose net is still over 95% of the revision's limit
after the slew pass (``eco_buffer_register_slews``).

The ECO was run again with it on a copy of the same run's crossbar base
(``make crossbar-eco-views``, four threads):

.. list-table::
   :header-rows: 1

   * - ECO
     - Round 1
     - Round 2
     - Slews over 90 ps
     - Setup, hold
     - Changed cells, largest move
   * - as at 430677b
     - 309 slews to 4, 283 cells added
     - 8 cells added
     - 3
     - +8.2 ps, +1.0 ps
     - not measured
   * - with the register buffers
     - 309 slews to 4, 283 cells added
     - 8 cells added, one register buffer
     - 0
     - +8.3 ps, +1.1 ps (sign-off)
     - 2.51%, 1.782 um

Its whole ``signoff run signoff/crossbar_eco.toml --record`` ends
``SIGNOFF PASS crossbar-eco: 26 passed``, with the lock check not applicable
in that clone.
