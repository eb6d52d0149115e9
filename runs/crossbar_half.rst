Crossbar at half of its rows
============================

The specification asks for 50% starting utilization in the crossbar. The
flow builds a 13.5 um strip, 339.39 um tall, which starts at 27.1% of its
rows. We tried a strip at 50% a third time, now that the queue health
selects sit in the top's spine. It does not route in M2 to M6, and the
13.5 um strip stays in the flow.

The run was made on commit 746aaaf with the trial settings that commit
df184e7 keeps (``flow/crossbar/narrow.mk``), four threads, variant
``narrow``::

    make crossbar-place CROSSBAR_CONFIG=flow/crossbar/narrow.mk CROSSBAR_VARIANT=narrow CROSSBAR_THREADS=4
    make crossbar-grt   CROSSBAR_CONFIG=flow/crossbar/narrow.mk CROSSBAR_VARIANT=narrow CROSSBAR_THREADS=4

The stock global route never ends while overflow remains, so it was
stopped in its second series of 30 rounds, at about 21,800 units of
overflow after the first series' 25th round (``congestion-25.rpt``). The same tree database was then routed once with
the project's ``flow/common/global_route.tcl``, as the ingress and the top
do, to save the result (``5_1_grt.odb``, ``route.guide``,
``congestion.rpt`` and ``5_1_grt.log`` of the variant)::

    make -j1 --file=$FLOW_HOME/Makefile DESIGN_CONFIG=flow/crossbar/narrow.mk FLOW_VARIANT=narrow \
      NUM_CORES=4 DONT_USE_CELLS="<the crossbar's list>" run RUN_SCRIPT=flow/common/global_route.tcl \
      RUN_LOG_NAME_STEM=5_1_grt \
      GLOBAL_ROUTE_ARGS="-congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose"

Width
-----

The check-utilization script counts 1,219.6 um² of synthesized cells, scan
flops included and taps left out. Half of that is 2,439 um² of rows, or
7.20 um of row over the 338.85 um core height. We took 132 sites
(7.128 um) of row and a die of 7.344 um, which is a multiple of the site
(0.054 um) and of the M3 and M5 pitches (0.036 and 0.048 um):

.. code-block:: text

    crossbar: 1219.6 um2 of cells in 2415.3 um2 of rows
    PASS utilization 50.5%, target 50% (47% to 53%)

Track supply and demand
-----------------------

Nearly every wire of the strip runs along it, on M3 and M5. M2, M4 and M6
only reach pins and cross the strip, and the M6 bands do not bear on that.
The global router's grid is 0.57 um, and the table gives its vertical
capacity per grid row, against the number of nets whose M3 or M5 guides
cross a height in the band, from the saved route of the narrow strip and
from the clean run of f758067 for the 13.5 um strip.

.. list-table:: Vertical tracks per grid row and nets crossing a height
   :header-rows: 1

   * - Band
     - 13.5 um supply
     - 13.5 um demand, peak (mean)
     - 7.344 um supply
     - 7.344 um demand, peak (mean)
   * - lane 0
     - 525
     - 116 (85)
     - 283
     - 139 (93)
   * - lane 1
     - 525
     - 411 (192)
     - 283
     - 444 (370)
   * - between lanes 1 and 2
     - 525
     - 364 (356)
     - 283
     - 353 (346)
   * - lane 2
     - 525
     - 388 (185)
     - 283
     - 367 (318)
   * - lane 3
     - 525
     - 84 (60)
     - 283
     - 142 (69)

The supply is M3 and M5 after the flow's 12% margin (165 and 118 tracks a
row on the narrow strip, 191 and 141 without any margin). The lanes need
about 100 tracks at every height. The 36 load figure nets and 16 select nets
run the whole strip to their band copies, and each lane's select trees add
about 30. The queues, the allocator and the credit counters add about 300
more wherever they stand, which is why the 13.5 um strip already peaked at
411 nets.

Changes in the run
------------------

- Every lane is centred on its whole band at five M4 tracks a pin, with bit
  k of the four requesters on four consecutive slots and its four plane
  outputs at the same heights on the east edge (``pins_narrow.tcl``). The
  output registers stay fixed in each bit's row, as in the flow.
- The sideband is a 16-bit lane at the same pitch in the 16.6 um between
  lanes 1 and 2.
- The control pins take free tracks between the lane pins, one every
  0.48 um, outwards from the sideband, requesters 0 and 1 north and 2 and 3
  south. They span 126 to 215 um on the west edge.
- The placement density is 0.75 instead of 0.65. The lanes fill half of
  their own rows and the placed cells 64% of all rows, so at 0.65 the
  control logic could only be placed over the whole strip.

Result
------

Placement repair ended at WNS 0.00 ps with 1,549 um² of cells (64%). The
repair after the tree ended setup at +0.18 ps, and its hold pass stopped
10.3 ps short of its 20 ps margin (5.5 ps short on the 13.5 um strip of
f758067). Global routing did not converge. After eight more series of
rounds, each with the trunk rule taken off one more clock net, the final
report reads::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2               45335         27896           61.53%            13 /  2 / 277
    M3               98010         85142           86.87%             1 / 42 / 17623
    M4               55514         19796           35.66%            10 /  2 / 423
    M5               70092         42639           60.83%             1 / 30 / 12186
    M6               23056          3578           15.52%             2 /  2 / 96
    Total           292007        179051           61.32%            27 / 78 / 30605

    [INFO GRT-0018] Total wirelength: 143229 um

Of the 30,605 units, 30,023 are vertical and lie between 90 and 250 um. The
worst 10 um, at 200 um, holds 3,946. Lanes 0 and 3 have none. A typical
gcell beside the control pins::

    violation type: Vertical congestion
        comment: capacity:24 usage:46 overflow:22
        bbox = (4.5600, 163.0200) - (5.1300, 163.5900) on Layer -

.. list-table:: The three attempts at 50%
   :header-rows: 1

   * - Strip
     - Health selects
     - Pins
     - Starting utilization
     - Global route overflow
   * - 9 um
     - in the strip
     - lanes packed
     - 52.5%
     - about 35,000, not converging
   * - 9 um
     - in the strip
     - lanes spread, 12% margin on M3 and M5
     - 52.5%
     - about 19,000, not converging
   * - 7.344 um
     - in the spine
     - each bit at its own height, control spread
     - 50.5%
     - 30,605 (17,623 on M3, 12,186 on M5)
   * - 13.5 um (flow, f758067)
     - in the spine
     - lanes spread, control packed
     - 27.1%
     - 0

Cause
-----

The control logic does not fit its wiring into a 7 um strip. About 240 um²
of it (queues, allocator, credit counters, load figure), judged from the
cell area per height of the 13.5 um placement, has to share rows
that the lanes already half fill, so the placer spread it from 69 to
264 um. The queue registers of requesters 0 and 1 ended at 248 to 264 um,
those of 2 and 3 at 69 to 95 um, and the allocator's registers were split
between both ends. The nets between them then cross every height of lanes 1
and 2, 444 at the worst height against 283 tracks, and even without the
12% margin M3 and M5 give only 332. Moving the pins or the density cannot
take a third off that traffic, since the 13.5 um strip, with the same logic
packed into 70 um, already needed 411.

The lanes alone would fit, since lanes 0 and 3 peak at 142 nets, half of
the supply. The strip's width is set by the control traffic and not by its
cells. A strip at 50% would need the queues, allocator and credit counters
moved out of it, as the health selects were, or vertical layers above M5.

Not run
-------

Detailed routing, the routed repair, parasitic extraction and
``signoff run`` were not run, since global routing kept overflow. Setup and
hold were read only from the repairs' own reports before routing, and
timing on the global route was not read. The quad was not rebuilt on the
narrow strip.
