Runs
====

Every run below is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
35 ps of setup uncertainty, scan flops swapped and stitched and clock gates in.
Runs up to placement have ideal clocks, and hold, global route overflow and DRC
were not measured there. Runs past the clock tree give the worst hold over SS
and FF. Area is the placed design area that the flow reports (standard cells
and macros) unless the row says otherwise. A record of each run that decided
something is linked in the last column.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - all levels
     - 816da7b
     - synthesis, both READ_PATHS values
     - 
     - 
     - not run
     - not run
     - not run
     - 
     - `First synthesis <first_synthesis.rst>`_
   * - ingress
     - ecfdac3
     - detailed placement, READ_PATHS = 2
     - -5.3
     - -72
     - not run
     - not run
     - not run
     - not recorded
     - `Placement <placement.rst>`_
   * - ingress
     - 1b0b272
     - detailed placement
     - -3.3
     - -11
     - not run
     - not run
     - not run
     - 3,695 (cells only)
     - `Placement <placement.rst>`_
   * - crossbar
     - 1b0b272
     - detailed placement
     - -100.3
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - `Placement <placement.rst>`_
   * - crossbar
     - d2391bc
     - detailed placement
     - -68.4
     - -4,276
     - not run
     - not run
     - not run
     - 1,950
     - `Placement <placement.rst>`_
   * - ingress
     - 86de5db
     - detailed placement
     - -31.7
     - -68
     - not run
     - not run
     - not run
     - 6,514
     - `Placement <placement.rst>`_
   * - crossbar
     - 86de5db
     - placement repair after detailed placement
     - +0.2
     - 0
     - not run
     - not run
     - not run
     - 1,950
     - `Placement <placement.rst>`_
   * - quad
     - 86de5db
     - placement repair after detailed placement
     - -123.9
     - -1,059
     - not run
     - not run
     - not run
     - 2,795 (own cells)
     - `Placement <placement.rst>`_
   * - ingress
     - f106e77
     - detailed placement
     - -109.2
     - -21,579
     - not run
     - not run
     - not run
     - 6,560
     - `Placement <placement.rst>`_
   * - crossbar
     - f106e77
     - detailed placement
     - 0.0
     - 0
     - not run
     - not run
     - not run
     - 1,935
     - `Placement <placement.rst>`_
   * - quad
     - f106e77
     - placement repair after detailed placement
     - -108.8
     - -1,681
     - not run
     - not run
     - not run
     - 1,940 (own cells at synthesis)
     - `Placement <placement.rst>`_
   * - crossbar
     - def2ceb
     - placement repair after detailed placement
     - 0.0
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - `Placement <placement.rst>`_
   * - quad
     - def2ceb
     - placement repair after detailed placement
     - -110.3
     - -3,830
     - not run
     - not run
     - not run
     - not recorded
     - `Placement <placement.rst>`_
   * - ingress
     - 6032aa6
     - detailed placement
     - -29.5
     - -96
     - not run
     - not run
     - not run
     - 6,483
     - `Placement <placement.rst>`_
   * - crossbar
     - 6032aa6
     - placement repair after detailed placement
     - 0.0
     - 0
     - not run
     - not run
     - not run
     - 1,907
     - `Placement <placement.rst>`_
   * - quad
     - 6032aa6
     - placement repair after detailed placement, functional mode
     - 0.0
     - 0
     - not run
     - not run
     - not run
     - 44,333 (with the partitions)
     - `Placement <placement.rst>`_
   * - ingress
     - 50ee0d8
     - detailed placement, configuration pins on the east edge
     - -2.1
     - -8
     - not run
     - not run
     - not run
     - not recorded
     - `Placement <placement.rst>`_
   * - crossbar
     - 15d085a
     - global routing, 9 um strip, stopped
     - +0.1 after the tree
     - 0
     - +10.0 after the tree
     - about 35,000, not converging
     - not run
     - 1,953 (cells)
     - `Routing <routing.rst>`_
   * - ingress
     - 15d085a
     - global routing, stopped
     - -40.9 after the tree
     - -7,012
     - +9.7 after the tree
     - 1,400 to 1,700, not converging
     - not run
     - 4,186 (cells)
     - `Routing <routing.rst>`_
   * - crossbar, 13.5 um
     - 15d085a
     - detailed routing, stopped at 44 markers
     - -0.08 at global route
     - -0.08
     - -8.1 at global route
     - 0
     - 44 (router)
     - 1,968 (cells)
     - `Routing <routing.rst>`_
   * - quad
     - 50ee0d8 and the flow changes of the record
     - global route, functional mode, one corner a session
     - -210.4
     - -2,284
     - -40.2 (FF)
     - 16
     - not run
     - not recorded
     - `Clock tree and routing of the top <top_route.rst>`_
   * - crossbar, 13.5 um
     - 5ee4c11
     - whole ``signoff run`` on the routed and filled strip
     - -7.8
     - -29
     - -9.0 (SS)
     - 0
     - 0 (router and deck)
     - 1,576 (cells)
     - `Routing <routing.rst>`_
   * - crossbar, 13.5 um
     - bc2fbe5 (flow of 1be961b)
     - whole ``signoff run``, recorded in ``runs/signoff.csv``
     - -16.2
     - -344 (75 endpoints)
     - -11.2 (SS)
     - 0
     - 0 (router and deck)
     - 1,554 (cells)
     - `Routing <routing.rst>`_
   * - quad, 183.6 um
     - cceebac
     - global route on routed crossbar and tree-stage ingress views, both corners in one session
     - -762.5
     - -531,285
     - -268.5 (FF)
     - 2,861
     - not run
     - 31,508 (cells)
     - `Clock tree and routing of the top <top_route.rst>`_
   * - ingress
     - flow of 1be961b, signed off at 68efd93
     - routed once from the tree, whole ``signoff run``, recorded in ``runs/signoff.csv``
     - -316.0
     - -238,200 (1,613 endpoints)
     - -63.2 (FF)
     - 3 (allowed into detailed routing)
     - 11 (router)
     - 6,728 (cells)
     - `Routing <routing.rst>`_
   * - ingress
     - e0b685c and the routing limit of the next commit, six threads
     - detailed routing, 16 rounds, started on the overflow; no final report
     - -385.1 at global route
     - -73,396 at global route
     - -21.8 at global route
     - 482
     - 287 after 16 rounds (router)
     - 6,441 (placed design)
     - `Routing <routing.rst>`_
   * - ingress
     - d221c8f
     - global route of the placed design, no tree
     - -97.9
     - -11,983
     - not run
     - 0
     - not run
     - 6,405 (placed design)
     - `Routing <routing.rst>`_
   * - ingress
     - d221c8f with the non-band parts of the gaps also at 30% (not kept)
     - global route of the placed design, no tree
     - -198.1
     - -22,147
     - not run
     - 0
     - not run
     - 6,395 (placed design)
     - `Routing <routing.rst>`_
   * - ingress
     - d221c8f with the corner beside the escape row at 25% (not kept)
     - global route of the placed design, no tree
     - -118.9
     - -7,174
     - not run
     - 0
     - not run
     - 6,395 (placed design)
     - `Routing <routing.rst>`_
   * - ingress
     - d221c8f, six threads
     - global route after the tree, no repair on it
     - -250.3
     - -19,538
     - -81.5
     - 0
     - not run
     - 6,623 (placed design)
     - `Routing <routing.rst>`_
   * - ingress
     - fa12507, six threads
     - repaired global route, routed (30 rounds), filled, GDS, views; whole ``signoff run`` without ``--record``
     - -66.7
     - -16,530 (756 endpoints)
     - +9.3 (FF)
     - 0
     - 18 (router)
     - 6,915 (cells)
     - `Routing <routing.rst>`_
   * - ingress
     - 7ab3585 (global route), 36bccb4 (detailed route, finish), six threads
     - repaired global route ending with a slew pass, M5 blocked over the regfile pin strips, routed (30 rounds), filled, GDS, views
     - -66.7
     - -25,541
     - +8.9 (FF)
     - 0
     - 1 (router)
     - 6,921 (cells)
     - `Routing <routing.rst>`_
   * - quad, 183.6 um
     - flow of 946a540
     - routed (12 rounds from 2,676 units of overflow), filled, GDS; whole ``signoff run``, recorded in ``runs/signoff.csv``
     - -581.1
     - -197,400 (1,103 endpoints)
     - -512.1 (shift, SS)
     - 2,676 (allowed into detailed routing)
     - 597 (router)
     - 26,789 (cells)
     - `Clock tree and routing of the top <top_route.rst>`_
   * - quad, 195.7 um (spine 41.5 um)
     - flow of the wider spine commit, four threads
     - global route on routed crossbar and ingress (flow of 1be961b) views
     - -239.0
     - -2,903
     - +2.7 (FF)
     - 0
     - not run
     - 28,046 (cells)
     - `Clock tree and routing of the top <top_route.rst>`_
   * - crossbar, 13.5 um
     - 3026209 (flow of de3b637 and the routed repair)
     - routed repair, fill, views, whole ``signoff run``
     - -11.6
     - -164 (29 endpoints)
     - +4.8 (FF)
     - 0
     - 0 (router and deck)
     - 1,583 (cells)
     - `Routing <routing.rst>`_
   * - crossbar, 13.5 um
     - 7b27e85 (two rounds of the routed repair)
     - second round of the routed repair, fill, views, whole ``signoff run --record``
     - +0.007
     - 0
     - +5.1 (FF)
     - 0
     - 0 (router and deck)
     - 1,584 (cells)
     - `Routing <routing.rst>`_
   * - quad, 195.7 um, routed ingress views of fa12507
     - 2227a94, six threads
     - clock tree, global route, 12 rounds of detailed routing, final report
     - -90.1
     - -1,571
     - +3.0 (FF)
     - 0
     - 5 (router)
     - 28,203 (cells)
     - `Clock tree and routing of the top <top_route.rst>`_
   * - quad, 195.7 um, routed ingress views of the 36bccb4 flow, two-round crossbar
     - cb1de56, four threads
     - clock tree and global route, with the gate balance and scan port buffers
     - -92.0
     - -1,013
     - +8.4 (FF)
     - 0
     - not run
     - 28,094 (cells)
     - `Clock tree and routing of the top <top_route.rst>`_
   * - all levels, ``make -j3 signoff``
     - 6d61fc7, fresh clone, eight threads a level
     - crossbar and ingress to GDS, views and whole runs; top to its global route, then stopped
     - -427.6 (ingress)
     - not read
     - -21.1 (ingress, FF)
     - 482 (ingress)
     - 287 (ingress router)
     - not read
     - `make signoff from a clean checkout <make_signoff.rst>`_
   * - all levels, ``make -j3 signoff SIGNOFF_FLAGS=--record``
     - f758067, fresh clone, eight threads a level
     - every level to GDS and views, whole ``signoff run`` of each, own checks
     - -80.9 (quad), -66.7 (ingress), +0.007 (crossbar)
     - -390 (quad), -25,340 (ingress), 0 (crossbar)
     - -80.6 (quad, shift, SS), +8.9 (ingress, FF), +5.1 (crossbar, FF)
     - 0
     - 0 (quad router), 1 (ingress router), 0 (crossbar router)
     - 3,315, 4,229.5, 1,583.8 (cells)
     - `make signoff from a clean checkout <make_signoff.rst>`_
   * - ingress, trial of the routed repair
     - e202708 scripts on the routed ingress of the f758067 clean run
     - one round of the routed repair, after one restart on DRT-1231; not kept
     - -150.1
     - -79,970
     - +7.5 (FF)
     - 0
     - 2 (router)
     - not read
     - `Routing <routing.rst>`_
   * - quad, supply grid over the ingresses
     - 7412e4a, two threads
     - floorplan and power grid on the netlist and views of the f758067 clean run; own drop analysis at 1.13% VDD, 1.16% VSS (was 1.88%, 3.04%)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `Top supply grid over the ingresses <top_grid.rst>`_
   * - crossbar, 7.344 um (50.5% of its rows)
     - 746aaaf with the trial settings of df184e7, four threads
     - global route after the tree, not converging; routed once more to save it
     - +0.18 after the tree
     - 0 after the tree
     - not read
     - 30,605 (17,623 on M3, 12,186 on M5)
     - not run
     - 1,549 (placed design)
     - `Crossbar at half of its rows <crossbar_half.rst>`_
   * - crossbar, hold and transition ECO (10 ps hold uncertainty, 90 ps data slews)
     - 6d4ca81 scripts on the routed crossbar of the f758067 clean run, two rounds
     - ECO database to GDS, whole ``signoff run`` of ``signoff/crossbar_eco.toml``: ``SIGNOFF PASS``
     - +2.0
     - 0
     - +0.9 (FF, at 10 ps)
     - 0
     - 0 (router)
     - 1,602.2 (cells)
     - `Hold and transition ECO <eco.rst>`_
   * - ingress, hold and transition ECO
     - scripts between ca7b8fa and 6d4ca81 on the routed ingress of the f758067 clean run
     - one round repaired; detailed route stopped at its third attempt, unfinished
     - +0.1 (before routing)
     - not read
     - not read
     - not read
     - 1,487 (router, eighth iteration)
     - not read
     - `Hold and transition ECO <eco.rst>`_
   * - quad, hold and transition ECO, on the crossbar's ECO views and the base ingress views
     - e4fe345 scripts on the routed top of the f758067 clean run, two rounds, neither kept
     - ECO database to GDS; ``signoff run --only slack,electrical,frozen``: frozen passes
     - -83.7
     - -278
     - -85.7 (shift, SS)
     - 0
     - 0 (router)
     - not read
     - `Hold and transition ECO <eco.rst>`_
   * - crossbar, xb1 on the budget pairs
     - 6d07a9d, four threads
     - routed repair, round 1 not kept
     - -16.2
     - -938
     - -8.3 (FF)
     - 0
     - 0
     - 
     - `Closure <closure.rst>`_
   * - crossbar, xb2
     - 8086ab9, four threads
     - routed repair, round 1 not kept
     - -6.1
     - -98
     - -7.1 (FF)
     - 0
     - 0
     - 
     - `Closure <closure.rst>`_
   * - crossbar, xb3
     - 54605dc, four threads
     - clock tree, stopped at the hold repair's buffer limit
     - 
     - 
     - 
     - not run
     - not run
     - 
     - `Closure <closure.rst>`_
   * - crossbar, xb4
     - 1fe9707, four threads
     - routed repair, round 1 not kept
     - -11.5
     - -80
     - +15.9 (FF)
     - 0
     - 0
     - 
     - `Closure <closure.rst>`_
   * - crossbar, xb5
     - 1527b36, four threads
     - final; whole sign-off run
     - +16.4
     - 0
     - +14.9 (FF)
     - 0
     - 0
     - 1,498.6 (cells)
     - `Closure <closure.rst>`_
   * - crossbar, xb6
     - 13f3300, four threads
     - routed repair, round 1 kept
     - +16.4
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 
     - `Closure <closure.rst>`_
   * - ingress, trials of the tree and the route
     - c20eae1 to 0d69e13, eight threads
     - global route, 130 to 195 units of overflow; stopped
     - -37.7 after the tree
     - -1,578
     - +19.7
     - 130 to 8,329
     - not run
     - 6,553 (after the tree)
     - `Closure <closure.rst>`_
   * - quad, trial on the grant return
     - c23543b, eight threads, clean run's ingress views
     - final; whole sign-off run
     - -19.4 (outputs)
     - -77
     - +6.2 (FF); -67.1 shift (SS)
     - 0
     - 2 (M6 shorts)
     - 
     - `Closure <closure.rst>`_
   * - crossbar, xb6 finished
     - a2a4aa1 flow, four threads
     - final; whole sign-off run (all but record pass)
     - +16.5
     - 0
     - +4.5
     - 0
     - 0
     - 1,546.5 (cells)
     - `Closure <closure.rst>`_
   * - ingress, congestion runs A1 to C2
     - 262b8ed to 30694dd, four and eight threads
     - global route without repair
     - -324.1 to -183.3 before repair
     - 
     - 
     - 9 to 967
     - not run
     - 
     - `Closure <closure.rst>`_
   * - ingress, C1 with the repair on the route
     - 30694dd flow, eight threads
     - detailed route, stopped at 748 violations in rounds 20 to 22
     - -63.7 (global route)
     - -886
     - +14.1
     - 55 before repair
     - 748 (stopped)
     - 
     - `Closure <closure.rst>`_
   * - quad, trial on the top fixes
     - 4737e82 flow, four threads, clean run's ingress views
     - final; whole sign-off run
     - -0.9
     - -0.9
     - -2.3 (FF); -6.5 shift (FF)
     - 0
     - 8 (7 M6 shorts, 1 M5 spacing)
     - 3,326.0 (cells)
     - `Closure <closure.rst>`_
   * - quad, the same with the routed clock balance
     - 20daea3 flow, eight threads, same views
     - final; whole sign-off run (clocks pass)
     - +2.2
     - 0
     - -2.8 (FF, func and shift)
     - 0
     - 8 (7 M6 shorts, 1 M5 spacing)
     - 3,325.9 (cells)
     - `Closure <closure.rst>`_
   * - quad, the same with the AXI hold margins
     - 20daea3 flow (with bcd3d06), six threads, same views
     - final; sign-off run of slack, clocks, electrical and routing only
     - +3.0
     - 0
     - +9.8
     - 0
     - 3 (M6 shorts)
     - 
     - `Closure <closure.rst>`_
   * - ingress, H1 with hold on HB delay cells
     - a314e80 flow, eight threads
     - final (detailed route 30 rounds)
     - -104.1
     - -4,720
     - +10.6 (FF)
     - 26
     - 16 (M4 shorts at the regfiles' west edges)
     - 
     - `Closure <closure.rst>`_
   * - quad, T1 with split partition clock runs and band drops
     - a314e80 and 3df449a flow, four threads, clean run's ingress views, crossbar of xb4
     - routed repair, two rounds kept; no sign-off run
     - +3.2
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 
     - `Closure <closure.rst>`_
   * - all levels, clean ``make signoff``
     - a314e80 (top 3df449a)
     - cut short by a machine restart in the top's detailed route; crossbar ``SIGNOFF PASS``, ingress ``SIGNOFF FAIL``
     - ingress -103.8
     - ingress -4,337
     - ingress +10.6 (FF)
     - top 0
     - ingress 18, top 97 at round 10
     - ingress 4,072.2 (cells)
     - `Make signoff <make_signoff.rst>`_
   * - all levels, clean ``make signoff``
     - ff75972
     - own checks (machine replaced while they ran); crossbar ``SIGNOFF PASS``, ingress and quad ``SIGNOFF FAIL``
     - ingress -101.3, top -138.4
     - ingress -4,092, top -1,354
     - ingress +10.5 (FF), top -8.1 (SS)
     - ingress 26, top 0
     - ingress 19, top 4
     - ingress 4,072.2, crossbar 1,546.5 (cells)
     - `Make signoff <make_signoff.rst>`_
   * - ingress, rebuilt at cab59cf
     - cab59cf, eight threads
     - final; flow reports only
     - -100.5
     - -4,391
     - +10.6 (FF)
     - 26
     - 16 (M4 shorts at the north regfiles)
     - 6,764.1 (cells)
     - `Closure <closure.rst>`_
   * - ingress, gx: global-route step with probes
     - cab59cf flow on the same tree, four threads
     - global route (probes after each stage)
     - -84.3
     - -1,771
     - +12.3
     - 26
     - not run
     - 
     - `Closure <closure.rst>`_
   * - ingress, gx2: setup passes after the last slew pass and each reroute
     - the same, four threads
     - global route
     - +0.2
     - 0
     - +12.7
     - 26
     - not run
     - 
     - `Closure <closure.rst>`_
   * - ingress, gx3: the same without buffer removal
     - the same, four threads
     - global route
     - -10.4
     - -36
     - +12.4
     - 26
     - not run
     - 
     - `Closure <closure.rst>`_
   * - crossbar ECO, ecox: the ECO round's route with 12 rounds
     - cab59cf flow, four threads
     - detailed route of the ECO round
     - 
     - 
     - 
     - 
     - 3 (M3 spacing at the west edge)
     - 
     - `ECO <eco.rst>`_
   * - ingress, with the global-route setup passes
     - 197191e (global route of cba76ae), eight threads
     - final; whole sign-off run (``SIGNOFF FAIL``)
     - -19.0
     - -330
     - +10.6 (FF)
     - 26
     - 17 (M4 at the north regfiles)
     - 4,071.2 (cells)
     - `Closure <closure.rst>`_
   * - quad, Q1 on the corrected abstracts
     - 7bde5d8, eight threads, this build's ingress and crossbar
     - final; whole sign-off run (``SIGNOFF FAIL``, misses listed but for retired rows)
     - +5.6
     - 0
     - +8.6
     - 0
     - 0 markers; DRC 2 (inside an ingress copy)
     - 
     - `Closure <closure.rst>`_
   * - crossbar ECO with the west-edge keep-out
     - 7bde5d8, four threads
     - ECO views; whole sign-off run of the revision (``SIGNOFF FAIL``, 2 slews over 90 ps)
     - +16.1
     - 0
     - +1.2 (FF, 10 ps uncertainty)
     - 
     - 0
     - 1,569.3 (cells)
     - `ECO <eco.rst>`_
   * - ingress, x1 and x2: gaps outside the M6 bands at 30% and 10% maximum density
     - 0dca62d and a local option, eight and six threads, from synthesis
     - global route
     - -12.8 and -362.9
     - -23.5 and -24,556
     - +18.5 and +3.2
     - 450 and 1,059 (first route)
     - not run
     - 
     - `Closure <closure.rst>`_
   * - ingress, c1: far leaf registers with driver copies
     - 0dca62d and a local change, seven threads, from the tree
     - global route
     - +0.2
     - 0
     - +19.2
     - 64 (first route)
     - not run
     - 
     - `Closure <closure.rst>`_
   * - ingress, rr: routed repair on the 197191e database
     - 0dca62d, seven threads
     - detailed route of the repair, stopped after six rounds
     - 
     - 
     - 
     - 
     - 2,231 violations
     - 
     - `Closure <closure.rst>`_
   * - ingress, m1 and m2: 20 and 10 ps setup margin on the global route
     - 0dca62d and the margin of 80ce33d, eight and six threads, from the tree of 197191e
     - global route
     - +1.8 and +1.8
     - 0
     - +13.1 and +12.1
     - 
     - not run
     - 
     - `Closure <closure.rst>`_
   * - crossbar, make signoff
     - 80ce33d, eight threads, clean clone
     - final; whole sign-off run with ``--record`` (``SIGNOFF PASS``)
     - +16.5
     - 0
     - +4.5
     - 0
     - 0
     - 1,546.5 (cells)
     - `make signoff <make_signoff.rst>`_
   * - ingress, make signoff with the 20 ps margin on the global route
     - 80ce33d, eight threads, clean clone
     - final; whole sign-off run with ``--record`` (``SIGNOFF FAIL``)
     - +2.95
     - 0
     - +9.5 (FF)
     - 
     - 23 (M4 at the north regfiles, one M2)
     - 4,074.7 (cells)
     - `make signoff <make_signoff.rst>`_
   * - quad, make signoff
     - 80ce33d, eight threads, clean clone
     - final; whole sign-off run with ``--record`` (``SIGNOFF FAIL``)
     - +11.7
     - 0
     - +8.7
     - 0
     - 0 markers; DRC 4 (inside an ingress copy)
     - 3,344.2 (cells)
     - `make signoff <make_signoff.rst>`_
   * - ingress, M6 bands over the cell rows (bp)
     - 80ce33d with ``M6_BAND_ORIGIN_Y=-4.736``, 8 threads
     - GDS; ``signoff run --only slack,clocks,electrical,routing,ir`` with the budgets of 5616ebb
     - -5.5
     - -9.6
     - -24.3 (FF, new link minimum)
     - 0
     - 0 (router)
     - 6,787
     - `Ingress: M6 bands over the cell rows <closure.rst>`_
   * - ingress, bands, 25% slew margin and the new budgets (bps)
     - 5616ebb settings without the port buffers and clock-wire cuts, 7 threads
     - GDS; ``signoff run --only slack,clocks,electrical,routing,ir``
     - +12.5
     - 0
     - +14.1
     - 0
     - 0 (router)
     - 6,853
     - `Ingress: M6 bands over the cell rows <closure.rst>`_
   * - ingress and crossbar, clean ``make signoff`` of 0cdf90e (band phase 6.976 um), stopped
     - 0cdf90e, eight threads a level
     - ingress and crossbar to GDS and whole ``signoff run --record``; the top stopped in its grid step (PDN-0179)
     - -1.0 (ingress), +15.7 (crossbar)
     - -1.7 (ingress)
     - +12.4 (ingress), +3.6 (crossbar)
     - 0
     - 0 (ingress router), 0 (crossbar router)
     - 4,055.2, 1,546.1 (cells)
     - `make signoff <make_signoff.rst>`_ and `Ingress: M6 bands over the cell rows <closure.rst>`_
   * - all levels, ``make -j3 signoff SIGNOFF_FLAGS=--record`` (band phase 12.48 um)
     - 19f8ae8
     - every level to GDS and whole sign-off runs: crossbar ``SIGNOFF PASS``, ingress and top ``SIGNOFF FAIL``; ingress repair and ECO rounds not kept; crossbar ECO route stopped
     - +6.0 (ingress), +16.3 (crossbar), +6.7 (top)
     - 0, 0, 0
     - +14.4 (ingress), +4.5 (crossbar), +7.4 (top)
     - 0 (ingress), not read (top)
     - 1 (ingress router), 0 (crossbar router), 0 (top router, 5 before its repair); DRC passes at the top
     - 4,064.4, 1,546.9, 3,353.7 (cells)
     - `make signoff <make_signoff.rst>`_
   * - ingress, ECO with every signal net routed again (er)
     - eco/ingress.tcl of 19f8ae8 with ``ROUTED_REPAIR_REROUTE_ALL=1`` on the routed base of the 19f8ae8 run, three threads
     - ECO round routed (10 markers after 10 rounds); not kept
     - -111.6
     - -6,857.6
     - +4.3 (FF, at 10 ps)
     - not read
     - 10 (router)
     - not read
     - `Hold and transition ECO <eco.rst>`_
   * - all levels, mended RTL
     - 3b1587d
     - every level to GDS and whole sign-off runs: ingress, crossbar and top ``SIGNOFF FAIL`` (crossbar on its mutant bar only, top on a stale pending row only); ingress repair and ECO rounds not kept; run stopped in the crossbar's ECO route
     - +0.4 (ingress), +9.9 (crossbar), +18.4 (top)
     - 0, 0, 0
     - -5.5 (ingress, FF), +5.2 (crossbar), +10.7 (top)
     - 0 (ingress), not read (top)
     - 2 (ingress router), 0 (crossbar), 0 (top, 9 before its repair); DRC passes at every level
     - 4,144.5, 1,560.8, 3,353.5 (cells)
     - `make signoff <make_signoff.rst>`_, `Defects found at the quad's pins <pin_defects.rst>`_
   * - crossbar and its ECO (layout of 3b1587d)
     - 0ad7807, 3f6121f
     - whole sign-off runs of the base and the ECO revision: both ``SIGNOFF PASS``
     - +9.9 (base), +9.5 (ECO)
     - 0, 0
     - +5.2 (base), +0.4 (ECO, 10 ps uncertainty)
     - not read
     - 0, 0
     - 1,560.8, 1,582.9 (cells)
     - `make signoff <make_signoff.rst>`_, `Hold and transition ECO <eco.rst>`_
   * - ingress, RTL of cc4a1e3, three attempts
     - 9a55c00, 29ac7bc
     - stopped twice in the global route's repairs (-429 and -658.5 ps on overflowing reroutes); third without them routed, repair not kept
     - -188.3 (routed), -129.7 (after the repair round)
     - -87,428 (routed)
     - -11.3 (FF, routed)
     - 0 (route without repair)
     - 2 (router, routed), 8 after the repair round
     - not read
     - `make signoff <make_signoff.rst>`_
   * - ingress, RTL of 99ef9ec
     - 99ef9ec
     - routed and finished; repair round not kept
     - -26.1 (routed), -75.0 (after the repair round)
     - -761.5 (routed)
     - +14.6 (FF, routed)
     - 0
     - 2 (router, routed), 0 after the repair round
     - not read
     - `make signoff <make_signoff.rst>`_
   * - ingress, RTL of 097108e, two placements
     - 097108e, 470a35b
     - first global route, stopped
     - -68.0 and -41.0 (after the tree)
     - 
     - 
     - none at 341,056 um; 3,601 at 362,827 um
     - not run
     - not read
     - `make signoff <make_signoff.rst>`_
   * - top rehearsal on the ingress of 99ef9ec
     - 1015a6c to d6821e0
     - routed, routed repair (stopped on EST-0104, then mended)
     - -103.4 (routed)
     - -1,632.9 (routed)
     - -12.1 (SS, routed)
     - not read
     - 14 (router, routed)
     - not read
     - `make signoff <make_signoff.rst>`_
   * - ingress, RTL of 250e8f6
     - d2ec001
     - routed, routed repair kept, finished; SIGNOFF PASS
     - +13.8
     - 0
     - +17.5 (FF)
     - none at 281,929 um
     - 0
     - 4,254.5 (cells)
     - `make signoff <make_signoff.rst>`_
   * - ingress ECO revision on that base
     - d2ec001
     - one round kept; SIGNOFF OPEN (40 slews over 90 ps)
     - +0.5
     - 0
     - +4.4 (FF, 10 ps uncertainty)
     - 
     - 0
     - 4,282.2 (cells)
     - `make signoff <make_signoff.rst>`_
   * - top on the ingress of d2ec001
     - d2ec001
     - routed, two routed repair rounds kept, finished
     - +3.6 (flow), +10.3 (flat)
     - 0
     - +9.0 (FF, flow), -9.9 (FF, flat)
     - none at 425,996 um
     - 3 (M6 shorts); 1 with the band drops' reroute
     - not read
     - `make signoff <make_signoff.rst>`_
   * - every level, ``make -j3 signoff`` from a fresh clone
     - 430677b
     - every level and ECO revision to GDS and whole sign-off runs: ingress and crossbar ``SIGNOFF PASS``, ingress ECO ``SIGNOFF OPEN``, crossbar ECO, top and top ECO ``SIGNOFF FAIL`` (3 slews over 90 ps; one clock pin over 120 ps and a stale routing row; stale power and IR rows)
     - +13.8 (ingress), +10.3 (crossbar), +0.4 (top)
     - 0
     - +17.5 (ingress), +4.9 (crossbar), +1.8 (top)
     - not read
     - 0 at every level
     - 4,254.5, 1,557.2, 3,399.8 (cells)
     - `make signoff <make_signoff.rst>`_
   * - crossbar ECO rebuilt on that base
     - b66a95f
     - two rounds kept, finished; ``SIGNOFF PASS``
     - +8.3
     - 0
     - +1.1 (10 ps uncertainty)
     - 
     - 0
     - 1,581.7 (cells)
     - `Hold and transition ECO <eco.rst>`_
   * - top rebuilt from that run's routed database
     - 6ade5c1, f04687e
     - routed repair, finish and sign-off run twice: ``SIGNOFF FAIL`` on setup (-0.54 ps), then ``SIGNOFF OPEN`` on the outline goal alone
     - -0.54, then +0.4
     - -0.6, then 0
     - +0.9 (second)
     - 
     - 0
     - 3,397.2 (cells, second)
     - `make signoff <make_signoff.rst>`_
   * - ingress, first start of the run of 0dfea57
     - f177b3f
     - global route with repair (stopped)
     - -174 (during repair)
     - not read
     - not read
     - 46, then 1,448
     - not run
     - 
     - `make signoff <make_signoff.rst>`_
   * - ingress, trials of the gap cap on the same synthesis
     - f177b3f
     - global route: at 45% finished, at 35% stopped in the tree step
     - +7.0 (45%)
     - 0
     - +20.0 (45%)
     - 0 (45%)
     - not run
     - 
     - `make signoff <make_signoff.rst>`_
   * - ingress, second start, gaps at 45%
     - fb87a6d
     - global route with repair (stopped at detailed route)
     - -61.2
     - -739.8
     - +10.2
     - 67, then 909
     - not run
     - 
     - `make signoff <make_signoff.rst>`_
   * - ingress, trial of the gaps at 80% on the same synthesis
     - fb87a6d, 0dfea57
     - global route with repair
     - +13.6
     - 0
     - +20.0
     - 0
     - not run
     - 
     - `make signoff <make_signoff.rst>`_
   * - every level, ``make -j3 signoff``, third start
     - 0dfea57
     - ingress, crossbar and their ECO revisions to GDS and whole sign-off runs: ingress and ingress ECO ``SIGNOFF FAIL`` (setup, slews, port skew; the ECO round not kept), crossbar and crossbar ECO ``SIGNOFF PASS``; the top stopped in its routed repair (``DRT-0206``)
     - -4.8 (ingress), +10.3 (crossbar), -155.1 (top, before its repair)
     - -9.5 (ingress), 0 (crossbar)
     - +12.2 (ingress), +4.9 (crossbar)
     - 0 (ingress)
     - 0 (ingress, crossbar), 9 (top router)
     - 4,268.9, 1,557.2 (cells)
     - `make signoff <make_signoff.rst>`_

Layout pictures
---------------

The picture in the README and the two below were drawn by ``make pictures``
(``scripts/layout_picture.py`` in KLayout) from the final GDS of the
layout of commit d2ec001, the crossbar's from the ``make signoff`` run of
commit 3b1587d and the ingress's from the run of commit 0dfea57 (its regfile
gaps capped at 80% for global placement), with the M6 bands over the
ingress's cell rows, which show as the strip without M6 wires between its
regfile rows. The top's GDS already contains the partitions' layout, so
nothing was merged in. The memories have no layout in
the kit, and their abstracts' outlines are drawn at each instance.

- Memories are hatched red and the partitions' outlines are black.
- Placed standard cells are blue, without fill, decap and taps.
- Each level's own signal wires are orange: M5 to M7 at the top, M6 in the
  ingress, M5 and M6 in the crossbar. Power straps are left out.

Every cell is drawn at least one pixel wide, so sparse areas, such as the
crossbar at 35% of its area, look denser than they are. The crossbar
(13.5 x 339.4 um) is cut into five pieces, set side by side with the south end
on the left.

.. image:: ingress_layout.png
   :width: 480

.. image:: crossbar_layout.png
   :width: 480
