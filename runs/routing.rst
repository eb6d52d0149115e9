Clock tree and routing of the partitions
========================================

The partition flows now run from detailed placement through clock tree
synthesis, global and detailed routing, fill, the final report with
parasitics at each corner, the GDS and the hand-off views. Every run below
started from the RTL at commit 15d085a with the flow changes of this record.
Runs were made with four threads each, two at a time, beside other work on the
machine.

Clock tree
----------

Each partition builds its own tree from RVT buffers (``BUFx4``, ``BUFx8``,
``BUFx12``), with clock wires estimated on M5. The tree builder takes its
dummy loads from any inverter, so the faster flavours are barred until the
tree is built. After the tree, the SDC is read again with
``::clock_tree_built`` set, so that the port budgets count from the registers'
mean arrival, and only then are setup and hold repaired.

The SRAM clock pins of the ingress (``rclk`` and ``wclk`` of the ten regfiles,
``clk`` of the flow-table RAM) are taken off before the tree is built. Each
macro is then hung on the register tree through a ``BUFx12`` beside its clock
pins, at the tap whose arrival lands nearest 50 ps ahead of the registers'
mean. The taps are discrete, so the leads at SS came out between 33 and 56 ps:

.. list-table:: Ingress macro clock lead at SS after the tree
   :header-rows: 1

   * - Macro
     - Tap
     - Lead (ps)
   * - VC 0, words 0 and 1
     - ``clknet_2_1_0_clk``
     - 33.2, 34.0
   * - VC 0, words 2 and 4
     - ``clknet_2_2_0_clk``
     - 36.3, 38.9
   * - VC 0, word 3
     - ``delaynet_7_clk``
     - 55.6
   * - VC 1, word 0
     - ``clknet_2_1_0_clk_regs``
     - 41.4
   * - VC 1, words 1 to 4
     - ``delaynet_2_clk``
     - 39.2 to 42.2
   * - flow-table RAM
     - ``clknet_2_1_0_clk_regs``
     - 52.0

With the early macro clocks, hold repair put only five buffers in front of
macro pins. Of the ingress's 2,356 hold buffers, 579 sit on scan shift paths
(``SI``) and 190 on flop data pins, and the rest are upstream of those.

.. list-table:: After the tree and its repair
   :header-rows: 1

   * - Partition
     - Insertion at SS (ps)
     - WNS at SS (ps)
     - Worst hold (ps)
     - Hold buffers
     - Share of cell area
   * - crossbar, 9 um strip
     - 238 (mean), 48 spread
     - +0.1
     - +10.0
     - 819
     - 3.1%
   * - ingress
     - 385 (mean, late)
     - -40.9
     - +9.7
     - 2,356
     - 4.1%

The ingress placed at -109 ps. After the tree and repair it stood at -40.9 ps
(TNS -7.0 ns), mostly on regfile write data, which loses the macros' early
clock as planned.

Crossbar: the 9 um strip does not route
---------------------------------------

Global routing of the placed 9 um strip ended its first 30 rounds with about
35,000 gcell-track units of overflow, nearly all on the vertical layers, and
the router then began to drop the trunks' rule without converging. We stopped
it. In so narrow a strip almost every wire runs on M3 and M5. The vertical
half-perimeter of all nets was 93,500 um, against about 104,000 um of M3 and
M5 that the global router allows at its 25% derate (140,000 um without it).
Counted across the strip, up to 684 nets cross one height, where M3 and M5
give 427 tracks.

Two structures cause most of it:

- Each lane band packs its pins on every other M4 track (0.096 um), about a
  third of the band's height. The four pins of a bit need some 7 um of row for
  their input buffers, selects, registers and output buffers, so the placer
  spreads each lane's logic along the strip, and 159 input wires and 159
  select outputs crossed a single line across lane 2.
- Every queue selects its head's and its spare's health bit from all 256
  ``health`` inputs. The eight 256:1 selects spread around the control group,
  and the health bus follows them (12,500 um of vertical wire).

We tried the strip wider and the lane pins spread over their bands
(``LANE_PIN_SPREAD``), one change at a time, judged at global routing:

.. list-table:: Crossbar global routing
   :header-rows: 1

   * - Strip
     - Lane pins
     - M3 and M5 derate
     - Overflow
   * - 9.0 um
     - packed
     - 25%
     - about 35,000, not converging
   * - 9.0 um
     - spread
     - 12%
     - about 19,000, not converging
   * - 13.5 um
     - packed
     - 25%
     - about 2,000, lane 2 and below the control group
   * - 13.5 um
     - spread
     - 25%
     - about 1,000, below the control group (health)
   * - 13.5 um
     - spread
     - 12%
     - 0

The last is the ``wide`` variant of ``flow/crossbar/config.mk``. At global
routing it used 45% of M3 and 30% of M5, and stood at WNS -0.08 ps with four
hold misses, the worst -8.1 ps on ``g_lane[2].u_lane.out_bits[118]``, which
repair could not mend without breaking setup.

Detailed routing of the wide variant went down from 12,858 markers after the
first pass to 44 after the thirteenth, and then stayed at 44 for three more
passes, so we stopped it after 1 h 42 min. Every marker left lies at 0 to 6 um
and 150 to 160 um, beside the packed ``health`` pins of the control group, and
``health`` nets are named in 56 of the 78 markers of the tenth pass. The
control group's pins still sit on every other M4 track.

.. list-table:: Markers after each pass of detailed routing, wide variant
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 6
     - 8
     - 10
     - 12
     - 13 to 15
   * - Markers
     - 12,858
     - 5,819
     - 5,144
     - 1,110
     - 497
     - 254
     - 137
     - 78
     - 45
     - 44

The top has to grow by 4.5 um, or the spine give up as much, before the
crossbar can be routed, and the health pins need room as the lane pins got.
The wide variant keeps the strip's height, bands and pin heights within each
band, so only the east pins and the width move.

Ingress: global routing does not converge
-----------------------------------------

The ingress overflowed on the horizontal layers (4,500 at the first report
with the platform derate, 1,400 to 1,700 with 10% on M4 and M6), and the
overflow did not fall, so detailed routing was not started. Over half of it
lies over the west end of the south regfile row and beside the flow-table RAM.
The M6 band at 10.9 to 25.3 um lies across the south row and the band at 54.1
to 68.5 um across the north row. Under them the regfiles block M2 and M3 and
fill M4 with their supply pins, so no horizontal track crosses a row there,
and the wires between the west strip, the RAM and the decoders east of the
rows (``g_dec`` data, ``new_data``, regfile read data) crowd into what is
left. The macro arrangement needs rework with the ingress RTL; the 28 um rows
always meet a band on a 43.2 um period, so the decoders and write paths have
to reach their words without crossing a row.

A global route of the later placement (commit 50ee0d8, configuration pins on
the east edge, platform derates, no tree) ended at 5,432 overflows, 2,775 of
them on M4 and 1,406 on M6. Counted in 10 x 8 um tiles, the horizontal
overflow sits in the column x = 20 to 30 um across both rows and in x = 10 to
20 um across the middle, and the vertical overflow at the RAM's corners
(y = 16 to 24 um and 48 to 56 um)::

      y \ x  0   10   20   30   40   50   60   70
      64      0    0  357   66   81  155   74   39
      32     37  186    1   31   20   18    1    1
       8      0    0  219   53   41   56    0    0

The flow-table RAM stands at x = 7.6 to 15.9 um and y = 19.1 to 61.1 um, so
it closes the west end of the 23 um band between the rows (y = 28.6 to
51.7 um), and the first regfiles start at x = 21.9 um. Link data from the west
pins therefore enters the core only above or below the RAM, and it has to
cross a regfile row or squeeze through the 6 um column between the RAM and
the rows. Opening the middle band's west end, by moving the RAM out of it, is
the first change to try, together with the band pattern.

With the RAM moved to the north-west corner, pins east as before and the link
pins below it (commit after 313af33), the same global route ended at 27
overflows, 20 of them on M4 near the fourth regfile pair, and placement timing
stayed within the target:

.. list-table::
   :header-rows: 1

   * - Ingress placement
     - Overflow at global route
     - WNS (ps)
     - TNS (ps)
   * - RAM centred on the west edge, 50ee0d8
     - 5,432
     - -2.1
     - -8
   * - RAM in the north-west corner
     - 27
     - -15.2
     - -51

Both routes were made without a clock tree and with the platform's 25% derate
on every layer. Through the flow's own tree and global route (``make
ingress-grt`` on that placement, with the partition's layer margins), the
ingress ended the repair after the tree at +0.1 ps of setup slack with 2,222
hold buffers (2.4% added area), and global routing at 3 overflows (one on M4,
two on M5)::

    M4              203994         85233           41.78%             1 /  0 /  1
    M5              201944         61821           30.61%             0 /  1 /  2
    Total           931696        427747           45.91%             1 /  1 /  3

The flow stops on any overflow at global route, so detailed routing was not
started.

Trunk rule
----------

The plan asked for double width and double spacing on the trunks. Routed
alone on the wide crossbar with that rule, its 27 trunk nets kept 108 LEF58
RECTONLY markers on M4 and 5 spacing markers after ten rounds of detailed
routing, and the kit's deck bars wires of twice the minimum width (M4.W.3 to
M6.W.3) in short pieces. With double spacing alone they routed with no marker,
so the flow uses that.

Crossbar: the health selects move to the top
--------------------------------------------

The 13.5 um strip became the crossbar's outline (commit 5ee4c11), with the lane
pins spread over their bands. A first try also spread the 256 ``health`` pins
among the other control pins, which only moved the trouble: the flow's global
route after the tree ended at 868 units of overflow, all on the vertical
layers around the control group (y = 170 to 190 um), and a ``health`` net was
named in nearly every overflowing gcell::

    M3              182358         85401           46.83%             0 /  5 / 385
    M5              129492         38162           29.47%             0 /  7 / 483
    Total           570527        186932           32.76%             0 / 12 / 868

    violation type: Vertical congestion
        srcs: net:health[110] net:_01787_ net:_01975_ net:health[94] net:health[92] ...
        comment: capacity:19 usage:21 overflow:2

The cause is the eight 256:1 selects of the request queues, each fed by the
whole table. They now stand in the spine beside the top's copy of the table:
each queue sends the plane and group of its head and successor out (64 pins)
and takes the answer back (8 pins) in the same cycle, so the crossbar behaves
exactly as before and the bench passes unchanged. The same flow then routed
the strip globally with no overflow from the first pass, at two thirds of the
wiring, and detailed routing ended clean in 19 minutes on eight threads:

.. list-table::
   :header-rows: 1

   * - Crossbar, 13.5 um
     - Global route demand
     - Overflow
     - Detailed route
   * - 256 health pins, interleaved
     - 186,932 (32.8%)
     - 868
     - not started
   * - queue checks in the top (5ee4c11)
     - 123,146 (21.6%)
     - 0
     - 6,846, 2,180, 2,256, 185, 49, 0 violations after passes 0 to 5

The crossbar's cells shrank to 1,220 um² at the floorplan, so its starting
utilization is 27.1%, against the specification's 50%. It is listed open.

First whole sign-off of a routed level
--------------------------------------

``signoff run signoff/crossbar.toml`` on that layout (commit 5ee4c11) ended
in ``SIGNOFF FAIL`` with 24 checks passed, DRC and LVS among them, and three
failed::

    FAIL  electrical   8 of 13 items passed, 228 s
        fail slew/func/SS: 6 pins over; worst place4702/A 0.1296 ns (at most 0.12), _10157_/A 0.1295 ns (at most 0.12)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
    FAIL  slack        22 of 30 items passed, 228 s
        fail setup/func/SS: -0.007767 ns (at least 0), rst_n to g_lane[3].u_lane.sel_q[12]$_DFF_P_/D; 6 of 3124 endpoints miss, by 0.02867 ns in all
        fail hold/func/FF: -0.008822 ns (at least 0), in_data[578] to g_lane[1].u_lane.out_bits[130]$_DFF_P_/D; 2 of 3124 endpoints miss, by 0.0145 ns in all
    FAIL  record (runs/signoff.csv had no row for the crossbar yet)

Other figures of that run: IR drop 0.42% (3.0 mV), power 4.73 mW on the
workload, clock latency 250 ps with 29 ps of skew, 1,308 hold buffers (6.1%
of cell area), 164 SLVT cells (1.3%).

Two more runs of the same strip followed, with the run-1 slew and hold
misses in mind:

.. list-table:: Whole crossbar sign-off, figures at SS unless noted
   :header-rows: 1

   * - Run
     - Repair margins
     - Setup (ps)
     - Hold (ps)
     - Slews over 120 ps
     - Hold buffers
     - Verdict
   * - 1, commit 5ee4c11
     - hold 10 ps
     - -7.8 (6 endpoints)
     - -9.0 (2 endpoints)
     - 6, up to 129.6 ps
     - 1,308 (6.1%)
     - FAIL: slack, electrical, record
   * - 2
     - setup 10 and hold 20 ps, slew 15%
     - -9.2 (flow's own report)
     - -13.6 (flow's own report, FF)
     - not run
     - 810 (3.8%)
     - not signed off
   * - 3, flow of 1be961b, signed off at bc2fbe5
     - hold 20 ps, slew 15%
     - -16.2 (75 endpoints)
     - -11.2 (32 to 87 endpoints by corner)
     - 5, up to 125.6 ps
     - 1,004 (4.7%)
     - FAIL: slack, electrical; 24 checks pass

In runs 2 and 3, hold repair at global routing stopped on the lane inputs
with no buffer added::

    [INFO RSZ-0046] Found 1041 endpoints with hold violations.
        final |       0 |       0 |            0 |    +0.6% |  -9.029 | -324.026 | g_lane[1].u_lane.out_bits[238]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

A scratch session on the run-3 global route shows why. The misses are at
the slow corner, on lane-1 registers whose clock comes 42 ps after the mean
arrival from which the port budgets count, so 49 ps of input path is 9 ps
short of the 10 ps hold time and 5 ps of uncertainty, while the same path
keeps only 21 ps of setup slack under the 861 ps input budget. The repair
finds no buffer that fits both and stops::

    clock network delay (propagated) 303.4   (capture, lane 1)
    clock network delay (propagated) 260.9   (mean, the launch reference)
    input617/Y (BUFx2_ASAP7_75t_SL) 20.9, _08548_/Y (AO221x1_ASAP7_75t_SL) 23.4
    slack (VIOLATED) -9.0;  setup slack of the same endpoint 21.1

The lane registers need their clock no later than the mean, which is work
for the tree of the next run or the routed ECO. A 50 ps minimum input delay on the launch data, which
does leave a register in the ingress and cross the spine, was tried in the
SDC; sign-off's ``sdc`` check wants every minimum input delay at most 0::

    fail input_delay/func: in_data[0], in_data[1000], in_data[1001] and 1085 more: [0.05, 0.861] ns against the mean clock arrival at SS (min at most 0, max at least 0)

so it was withdrawn, and the layout of run 3 is the crossbar's sign-off
database (``runs/signoff.csv``). Its other figures: IR drop 0.42%, power
4.63 mW on the workload, clock latency 250 ps with 31 ps of skew, 12,196
cells, lines and branches 100%, mutants 86.7% and 95%.

The flow repaired slews, setup and hold without margins at global routing,
and routing added a few picoseconds and a few percent of slew. Repair now aims
15% below the slew limit and keeps 10 ps of setup and 20 ps of hold slack
(``flow/common/partition.mk``). Flop outputs that also feed logic reached
``scan_out`` without a buffer whenever repair had not put one there, so the
stitch now ends every chain on a buffer of its own. A repair on the routed
database with an incremental detailed route was tried on this layout: the
router lost the connectivity of 91 nets it had not been asked to touch and
crashed, so that step is not in the flow.

Ingress: global routing with three units of overflow
-----------------------------------------------------

With the RAM in the north-west corner, every global route of the ingress
this session ended at the same three units, all on one clock leaf net at the
edge of a regfile, over a gcell where the macro leaves M4 no track::

    M4              203994         85233           41.78%             1 /  0 /  1
    M5              201944         61821           30.61%             0 /  1 /  2
    Total           931696        427747           45.91%             1 /  1 /  3

    violation type: Horizontal congestion
        srcs: net:clknet_1_0__leaf__20879_
        comment: capacity:0 usage:1 overflow:1

The stock step then stopped twice. Without ``-allow_congestion`` it stops at
the first route (GRT-0116). With it, the reroute after repair stops after 36
minutes (GRT-0232), and a repair made inside an incremental route of our own
stopped with a usage underflow (GRT-0228, "usage=65532 limit=3300") after
reporting -339 ps to -666 ps on the regfile write data, against -34.5 ps after
the tree. The ingress is therefore routed once, as the top is
(``flow/common/global_route.tcl``), and its timing repair ends with the tree.
One run of that step was lost because it read the platform's layer
adjustments after the partition's own, which left M4 and M6 at the platform's
25% and 32% derates.

Ingress: routed
---------------

Routed once from the tree (commit 1be961b flow, eight threads), the ingress
went through all 64 rounds of detailed routing in 2 h 17 min and kept 11
markers, all on M4 where wires meet the regfiles' edge pins and supply shapes
(5 shorts, 5 spacing, 1 end of line)::

    Number of violations = 12576   (round 0)
    Number of violations = 2747    (round 1)
    Number of violations = 191     (round 3)
    Number of violations = 11      (round 63)

Its timing after routing is far from the tree's. The flow's final report at
SS gives -316.0 ps of setup (TNS -238 ns) and -53.3 ps of hold, -63.2 ps at
FF. The worst paths end at the write data of the regfiles in the middle of
the south row::

    g_vc[1].u_vc.g_word[2].u_rf.u_rf/wdata_in[0] (fakeregfile_64x64) 1263.11 1579.10 -315.99 (VIOLATED)

The tree's estimate for the same placement was -34.5 ps, and the global
route's -339 ps, so the loss is in the wires that detour around the regfile
rows to reach their pins, which no repair after the tree saw. The write-data
registers and their routes to the rows are the next ingress work. Other
figures: 29,822 cells (6,728 um²), 2,222 hold buffers (2.4% of cell area),
1,314 SLVT cells (4.4%). The placement of this run predates the scan-output
buffers.

``signoff run signoff/ingress.toml --record`` on this layout (commit 68efd93)
failed on slack, electrical, routing, clocks, ir and structure, with LVS,
equivalence, crossings, power, bench and gate simulation passing::

    fail setup/func/SS: -0.31599 ns (at least 0), g_vc[0].u_vc.d_cutpt[8][0]$_DFFE_PP_/QN to g_vc[1].u_vc.g_word[2].u_rf.u_rf/wdata_in[0]; 1613 of 8176 endpoints miss, by 238.2 ns in all
    fail hold/func/FF: -0.063171 ns (at least 0), g_vc[0].u_vc.d_cutpt[30][3]$_DFFE_PP_/QN to g_vc[0].u_vc.d_cutpt[24][3]$_DFFE_PP_/SI; 162 of 8176 endpoints miss, by 1.739 ns in all
    fail slew/func/SS: 708 pins over; worst _35945_/A 0.5602 ns (at most 0.12)
    fail port_skew/func/SS/clk: 0.056457 ns (at most 0.05555); 1 of 2326 port registers over
    fail slew/func/TT: 179.12 ps (at most 60), g_vc[0].u_vc.d_cutpt[24][4]$_DFFE_PP_/CLK; 7 of 3607 pins over
    fail drop/VDD: 2.1591 % (at most 1), 15.1 mV at g_vc[1].u_vc.g_word[4].u_rf.u_rf (76.54, 14.496)
    fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": evt_ecc_corr[1], evt_ecc_uncorr[1]

The two constant bits are the high bits of the per-cycle correction counts,
which cannot reach 2 with one shared read path; they are now allowed with
that reason, and ``signoff run --only structure`` passes. The others stand
in the pending list.

Ingress: gaps under the M6 bands
--------------------------------

The routed setup miss of commit 68efd93 came from cells that global placement
had put in the pin-side gaps of the regfile rows, not from the regfile pins.
An M6 band lies across each row (10.9 to 25.2 um over the south row, 54.1 to
68.4 um over the north row), and under a band no horizontal layer crosses a
regfile, since M2 to M4 are the macro's obstruction and M6 is reserved. A net
from a gap to the next gap or to the east logic therefore leaves the row and
comes back. The worst path of that run starts at ``d_cutpt[8][0]``, placed in
the gap east of VC 0 word 3 at y = 63.3 um. Its 3-pin net spans 12.6 um, but it
was extracted at 25.6 fF, so the scan flop's output took 258 ps with a 444 ps
slew, and its clock came 210 ps after the regfile's::

    446.9  446.9   clock network delay (propagated)
    2   27.0  444.1  257.8  704.7 ^ g_vc[0].u_vc.d_cutpt[8][0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    237.1 1348.1   clock network delay (propagated)    (capture, regfile wclk)
    -316.0   slack (VIOLATED)

In that placement the eight gaps held 3,968 cells (473 um2) and 146 flops,
among them 19 ``d_cutpt`` registers between VC 0 words 3 and 4. The clock
slew and hold misses of that run were on the same registers.

We now give each gap a soft placement blockage where it lies under a band
(``flow/ingress/macros.tcl``), so that global placement puts no logic there
while legalization can still use the rows for tree, repair and hold cells.
Blocking the whole gaps, the first try, raised the utilization that global
placement sees from 56.4% to 69.9%, and global routing kept about 5,900 units
of overflow at its 15th round, packed into the north-east and south-west
corners. With the band parts blocked it sees 62.7%, and the gaps hold 2,068
cells (229 um2), of which 228 small cells (14 um2) stand under a band.

The tree's repair now also repairs slew and capacitance (``CTS_REPAIR_DESIGN``,
set only by the ingress, so the crossbar and the top are unchanged) and
repairs setup once more after the hold buffers are legal. Legalizing 3,013
hold buffers had moved cells by up to 41 um and cost 47 ps in the first try.
The second pass took the tree's setup from -11.8 ps to +2.7 ps with hold at
+17.1 ps.

The supply grid has M5 pairs every 2.7 um instead of 5.4 um, and one more M6
pair at each edge of the free span of every band period, which halves the M5
run into the middle of a band. The flow's static drop on the placed design
went from 2.06% to 0.85% (VDD) and 0.83% (VSS).

The clock trunks keep the default rule. While overflow remained, global
routing dropped the rule from one of the 61 trunk nets per round of 30
iterations (GRT-0273), and a round took about 10 minutes.

Global routing still ends with overflow and far from the tree's timing::

    M4              201321        102319           50.82%             2 /  1 / 243
    M5              187293         66212           35.35%             1 /  2 / 98
    Total           895640        465103           51.93%             6 /  5 / 482
    worst slack max -385.1
    worst slack min -21.8

The worst paths now run from the read data of VC 1 word 2 through the
correction logic to the launch registers, and the long nets are again ones
that cross a regfile, now outside the bands. A syndrome gate in the lower part
of the gap east of VC 1 word 3, at (69.5, 3.5) um, drives two gates east of
word 4 at (85.3, 7.6) um, and its net had 33.3 fF at global routing. Over the
rows M6 is the only horizontal layer, the free spans are 10.3 um (south, low),
3.3 um and 2.4 um wide at the band edges and 11.2 um (north, high), and the
new edge pairs take part of them. The overflow sits over the west end of the
south row (x = 10 to 30 um) and over VC 1 word 4 (x = 70 to 80 um).

Detailed routing was started on that global route with its overflow,
because no other database of the new floorplan could be finished in the
session, and it was stopped after 16 rounds (``DETAILED_ROUTE_END_ITERATION``)::

    Number of violations = 22875   (round 0)
    Number of violations = 1992    (round 3)
    Number of violations = 348     (round 12)
    Number of violations = 287     (round 15, the last)

.. list-table:: Ingress before and after, figures at SS unless noted
   :header-rows: 1

   * - Figure
     - Flow of 1be961b, signed off at 68efd93
     - Commit e0b685c and later, six threads
   * - Row utilization seen by global placement
     - 56.4%
     - 62.7%
   * - Cells in the pin-side gaps
     - 3,968 (473 um2), 146 flops
     - 2,068 (229 um2), 228 small cells under a band
   * - Static drop, flow's analysis of the placed design
     - 2.06% (VDD)
     - 0.85% (VDD), 0.83% (VSS)
   * - Setup and hold after the tree's repair
     - -34.5 ps, +10.0 ps
     - +2.7 ps, +17.1 ps
   * - Global route overflow
     - 3
     - 482
   * - Setup and hold at global route
     - -339 ps (repair log), not reported
     - -385.1 ps, -21.8 ps
   * - Router markers
     - 11 after 64 rounds
     - 287 after the 16th and last round
   * - Setup, routed
     - -316.0 ps (1,613 endpoints)
     - not measured
   * - Hold at FF, routed
     - -63.2 ps
     - not measured
   * - Slews over 120 ps
     - 708, up to 560 ps
     - not measured
   * - Static drop, sign-off
     - 2.16%
     - not run

What was not run or is open:

- Fill, the final report, the views and ``signoff run`` of this floorplan had
  not finished when this record was written, so no routed timing, slew, clock
  or sign-off drop figure is given, and the ``ingress:`` rows of
  ``signoff/pending`` still hold the figures of 68efd93.
- The next placement has to keep every net that crosses a regfile off the
  narrow M6 spans over the rows. Blocking whole gaps does that, but the rows
  then need the area back elsewhere (fewer hold buffers, or a lower
  utilization), and the M6 edge pairs may have to give way to M5 alone.
- The ``rtl`` check's miss was read from the points list of the 68efd93 run.
  About 600 registers have no partner because the synthesized netlist names
  them differently from the RTL: each unpacked array ``s_data[2]`` of 256 bits
  became one 512-bit register ``s_data[0][0]`` to ``s_data[0][511]``, so the
  RTL's ``s_data[1][k]`` is ``s_data[0][256 + k]`` in the netlist, and
  ``s_sb[2]`` likewise. Some scalar registers (``fp``, ``fk``, ``occ``, the
  pointers and ``u_credit.pending``) are unpaired too, for reasons not traced
  yet. Every next state, macro input and output that reads an unpaired
  register is then reported as differing (1,326 registers, 694 macro inputs,
  3 outputs), while
  equivalence with the synthesized netlist and gate simulation pass. Keeping
  the element names in synthesis is the fix; nothing in the RTL changes.

Ingress: the link corner, the mask ties and repair on the global route
----------------------------------------------------------------------

We read the global route of commit e0b685c before changing anything. Of the
595 units of overflow in its report after 25 rounds, 546 lay at the west end
of the escape row and in the strip west of it, below the flow-table RAM
(x < 30 um, y < 40 um), 299 of them vertical on link data, the flow-table hash and the bypass data, 247
horizontal on VC 1 lane 0 read data and write data. Another 47 lay over VC 1
word 4. Two of the corner's gcells::

    violation type: Vertical congestion
        srcs: net:_01083_ net:net12606 net:net12029 net:lnk_data[224] net:net748 net:net795 ...
        comment: capacity:11 usage:12 overflow:1
        bbox = (0.5700, 28.5000) - (1.1400, 29.0700) on Layer -
    violation type: Horizontal congestion
        srcs: net:_08837_ net:g_vc\[1\].u_vc.g_dec\[0\].u_dec.data_in\[49\]
        comment: capacity:1 usage:2 overflow:1
        bbox = (15.3900, 1.7100) - (15.9600, 2.2800) on Layer -

That strip is 14 um wide and held cells on 76% of its area after the tree,
where global placement had aimed at 63%. It took 946 of the 3,615 hold
buffers, on the link inputs and on scan shift paths, and also 160 ``s_data``
and 28 ``launch_data`` registers of the launch stage, which is read out at the
east edge, and 44 of the 64 tie cells of VC 1 word 0's mask pins. That word's
pins face east into gap 0, so 59 nets (36 read data bits and 23 ties) crossed
the word on M6 to reach the strip.

Over a regfile row only M6 outside the bands runs horizontally. The tracks
there and the nets that the route of e0b685c took across the worst word of
each row are:

.. list-table:: M6 across the regfile rows
   :header-rows: 1

   * - Span over the row
     - M6 tracks
     - Free of supply straps
     - Nets across, e0b685c
     - Nets across, fa12507
   * - South, 0.58 to 10.90 um
     - 161
     - 125
     - 114 (VC 1 word 0), 103 (word 4)
     - 79 (word 0), 109 (word 4)
   * - South, 25.23 to 28.58 um
     - 52
     - 28
     - 28 (word 0), 24 (word 4)
     - 19 (word 0), 27 (word 4)
   * - North, 51.65 to 54.10 um
     - 38
     - 26
     - 22 (VC 0 word 4)
     - 21 (word 4)
   * - North, 68.43 to 79.65 um
     - 175
     - 139
     - 107 (word 4)
     - 106 (word 4)

The global router derates M6 by 10%, so the south row was full at both ends.
Each M6 edge pair takes 12 tracks from one of these spans. With the four
pairs taken out of a copy of the placed database of e0b685c, the flow's static
drop analysis gave 1.19% (VDD) and 1.16% (VSS), against 0.85% and 0.83% with
them and the ingress's 1.0%, so the pairs stay.

The worst path of that route crossed the south row three times. Read data of
VC 1 word 2 runs through syndrome gates in gaps 2 and 3 (``_24483_`` at
(69.0, 3.5) um), an XOR east of word 4 (``_24484_`` at (85.2, 7.6) um) and an
AND (``_28920_`` at (82.6, 11.6) um) that drives the correction back in gap 3
(``_28921_`` at (68.4, 10.0) um)::

     2   33.3  210.8   89.0  930.8 v _24483_/Y (XNOR2x2_ASAP7_75t_R)
     2    2.0   33.8  248.8 1179.6 ^ _24484_/Y (XOR2x2_ASAP7_75t_R)
     1   31.4  263.0   89.1 1392.3 ^ _28920_/Y (AND2x2_ASAP7_75t_R)
     1    5.5   48.8  224.4 1616.7 v _28921_/Y (XNOR2x2_ASAP7_75t_R)
                            -385.1   slack (VIOLATED)

Two changes went into the floorplan step (commit d221c8f):

- The strip west of the escape row, below the RAM, gets a soft blockage with
  a maximum density of 50%. Global placement sees half of the strip, while
  legalization, the tree and the hold buffers can use all of it.
- The 640 mask ties that the floorplan makes, one for each pin, become 40, each
  holding 16 neighbouring pins of one regfile.

To judge a placement before the tree we routed the placed database globally
in a session of its own (ideal clocks, the partition's layer adjustments, 30
rounds). The strip held 34% instead of 61% of cells by area, and:

.. list-table:: Global route of the placed design, no tree
   :header-rows: 1

   * - Placement
     - Overflow
     - WNS on the route (ps)
     - WNS on estimates (ps)
   * - e0b685c
     - 186
     - -279.7
     - -2.8
   * - d221c8f
     - 0
     - -97.9
     - -12.6
   * - d221c8f, non-band parts of the gaps also at 30%
     - 0
     - -198.1
     - -4.1
   * - d221c8f, the strip beside the escape row at 25%
     - 0
     - -118.9
     - -4.8

The last two routed without overflow too, but further from their estimates,
so they were not kept.

Through the flow, the placement of d221c8f reached the end of the tree at
-3.3 ps of setup and +19.8 ps of hold, and its global route ended with no
overflow at all, but at -250.3 ps. The worst path now began at VC 1 word 4's
check bits, whose syndrome gates for lane 0 stood in gap 0 and in the link
corner, and returned to ``s_corr`` at x = 91 um on a 57 um wire over the south
row.

Since the route has no overflow, the global routing step now repairs
design rules, setup and hold on its parasitics, in the stock step's order
with incremental reroutes (``GLOBAL_ROUTE_REPAIR``, set by the ingress only,
commit fa12507). The reroutes ended without overflow::

    [INFO RSZ-0038] Inserted 267 buffers in 149 nets.
    [INFO RSZ-0094] Found 1121 endpoints with setup violations.
    [INFO RSZ-0046] Found 455 endpoints with hold violations.
    worst slack max -25.7
    worst slack min 18.5
    tns max -317.1

Detailed routing of that route took 30 rounds and 1 h 24 min on six threads.
From round 19 the count stayed at 17 or 18::

    Number of violations = 19687   (round 0)
    Number of violations = 976     (round 3)
    Number of violations = 37      (round 11)
    Number of violations = 18      (round 29, the last)

All 18 markers are on M4 where wires reach the regfiles' pins on their east
edges (words 1 of both VCs, word 2 and word 4): 12 shorts with the macro's
obstruction or a supply shape, 5 spacing and 1 end of line, the same kind as
the 11 of commit 68efd93.

The flow's final report at SS gives -66.7 ps of setup (TNS -16.6 ns) on the
launch data and on regfile write data, and +42.7 ps of hold; at FF, hold is
+9.3 ps. The global route's estimate for the worst path was -25.7 ps, so
routing cost about 40 ps::

    g_one_path.u_merge.launch_data[84]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1418.40 1485.14  -66.73 (VIOLATED)
    g_vc[0].u_vc.g_word[4].u_rf.u_rf/wdata_in[3] (fakeregfile_64x64) 1325.20 1378.72  -53.52 (VIOLATED)
    slow  setup worst slack    -66.7 ps  total negative slack   -16612.7 ps
    fast  hold worst slack      9.3 ps  total negative slack        0.0 ps
    max slew violation count 187

The repair on the global route put in 576 more hold buffers. The ingress now
has 4,560 (332.6 um2), 7.88% of its cell area by the hold-buffer check on
the routed database, against the 8% target. Of their 2,706 chains, 1,238 end at a scan input.

``signoff run signoff/ingress.toml`` on that layout (commit fa12507, without
``--record``) ended in ``SIGNOFF FAIL`` with 21 checks passed. The static drop
now passes at 0.89% (VDD, at VC 1 word 3) and 0.87% (VSS), and hold passes at
every corner. Slack, electrical, routing, clocks and ``rtl`` fail on their
pending rows; LVS fails on two shorts to the supply that come from the router's
M4 shorts, and ``record`` on figures that differ from those recorded for
68efd93::

    fail setup/func/SS: -0.066732 ns (at least 0), g_vc[0].u_vc.d_cutpt[15][1]$_DFFE_PP_/QN to g_one_path.u_merge.launch_data[84]$_DFF_P_/D; 756 of 8176 endpoints miss, by 16.53 ns in all
    fail slew/func/SS: 187 pins over; worst _36115_/A 0.2472 ns (at most 0.12), _28550_/B 0.2471 ns (at most 0.12)
    fail shorts: 2 shorts: VSS to net10803 to net10832 to net13470, VDD to net10797
    fail port_skew/func/SS/clk: 0.076275 ns (at most 0.05555), g_vc[0].u_vc.s_data[0][451]$_DFFE_PP_/CLK at 0.3062, mean 0.3825; 1 of 2326 port registers over
    fail slew/func/TT: 128.62 ps (at most 60), g_vc[0].u_vc.d_group[2][2]$_DFFE_PP_/CLK; 18 of 3607 pins over
    pass drop/VDD: 0.89443 % (at most 1), 6.26 mV at g_vc[1].u_vc.g_word[3].u_rf.u_rf (62.176, 14.496)

.. list-table:: Ingress before and after, figures at SS unless noted
   :header-rows: 1

   * - Figure
     - Commit e0b685c and later, six threads
     - Commits d221c8f and fa12507, six threads
   * - Utilization seen by global placement
     - 62.7%
     - 65.1%
   * - Link corner at placement (x < 14.9 um, y < 37.6 um)
     - 2,258 cells on 61% of its area
     - 1,375 cells on 34%
   * - Mask tie cells
     - 640
     - 40
   * - Global route of the placed design, no tree
     - 186 overflow, -279.7 ps
     - 0 overflow, -97.9 ps
   * - Setup and hold after the tree's repair
     - +2.7 ps, +17.1 ps
     - -3.3 ps, +19.8 ps
   * - Global route overflow
     - 482
     - 0
   * - Setup and hold at global route
     - -385.1 ps, -21.8 ps (TNS -73.4 ns)
     - -250.3 ps, -81.5 ps before repair; -25.7 ps, +18.5 ps (TNS -0.3 ns) after
   * - Router markers
     - 287 after 16 rounds
     - 18 after 30 rounds (1 h 24 min)
   * - Wire length
     - 271,457 um after 16 rounds
     - 253,119 um
   * - Setup, routed
     - not measured
     - -66.7 ps (756 endpoints, TNS -16.5 ns)
   * - Hold, routed
     - not measured
     - +9.3 ps at FF, +34.2 ps at SS (sign-off)
   * - Slews over 120 ps
     - not measured
     - 187, up to 247 ps
   * - Hold buffers
     - 3,615
     - 4,560 (7.88% of cell area)
   * - Static drop, sign-off
     - not run (2.16% for the grid of 1be961b)
     - 0.89% (VDD), 0.87% (VSS)

The tree step took 11 min 17 s against 41 min, its hold repair 378 s against
2,031 s.

What failed, was not run or is open:

- The router's 18 markers, and the two LVS shorts that come from them, sit
  at the regfiles' east-edge pins, as the 11 of 68efd93 did. Their cause at
  the pins (the macro grid's M4 to M5 vias beside signal pins, or pin access)
  was not traced.
- The 187 slews over 120 ps, the 41 ps that routing added to the setup miss,
  the port skew and the clock slew at TT were not worked on. A design-rule
  repair after the timing repair on the global route, and a repair after
  routing, are the next steps for the first two.
- Hold buffers are at 7.88% of cell area against the 8% target; the repair on
  the global route added 576 of them.
- Dropping the M6 edge pairs was judged on the placed database of e0b685c
  with the flow's static analysis, not with sign-off.
- The placement comparisons (no tree) were made in sessions of their own and
  are not part of the flow; their scripts are not committed.
- The whole run was made without ``--record``, so ``runs/signoff.csv`` still
  holds the figures of 68efd93 and the ``record`` check fails on four of them.
- Of the project's own checks only the hold-buffer check was run on the
  routed database; no scan shift simulation, utilization or SLVT check was
  run on it.

Ingress: the regfile pin strips and a last slew pass
----------------------------------------------------

We traced the 18 router markers of fa12507 in its DRC report, DEF and route
guides. All are on M4 at a regfile's east edge and inside an M6 band: 14 at
word 1 of both VCs (x = 37.53 um), 3 at word 4 and 1 at word 2 of VC 0. The
regfile's signal pins are 24 nm squares on that edge, and its M4 obstruction
and M4 supply pins begin 0.100 um and 0.096 um inside it. The marker nets
that we read in the DEF (net10797, net10803, net13470 and net19231) reach
their pins from M5 wires over the macro, 0.13 to 0.32 um inside the edge,
through M4 wires that cross the obstruction and a supply pin of the macro. The two LVS shorts are four of these crossings at word 1 (net10803,
net13470 and net10797 at VC 1, net10832 at VC 0)::

    violation type: Short
        srcs: net:VDD net:net10797
        bbox = (37.4290, 18.2880) - (37.5320, 18.3120) on Layer M4

    - net10797 ( g_vc\[1\].u_vc.g_word\[1\].u_rf.u_rf wdata_in[48] ) ...
      NEW M5 ( 37452 18300 ) ( * 27088 )
      NEW M4 ( 37452 18300 ) ( 37740 * )

The route guides show where this comes from. The global router's gcells are
0.57 um wide from the die's origin, and word 1 ends at x = 37.628 um, 8 nm past
a gcell boundary, so the gcell that holds its pins (x = 37.05 to 37.62 um) lies
wholly over the macro. Each of the 11 signal nets named in the markers has an M5
guide in its pin's gcell column, and at word 1 that column offers the router no M5 track from which an
M4 wire can reach the pin without crossing the obstruction::

    net10797
    37050 12540 37620 13110 M4
    37050 12540 37620 27360 M5

The supply grid is not involved. The nearest M5 strap pairs stand 0.95 um
(word 1), 0.09 um (word 2), 1.07 um (word 4) and 1.8 to 1.9 um (words 0 and 3)
east of the pin edges, and every short is with the regfile's own M4 supply
pins. The grid, the halos and the floorplan are therefore unchanged.

Before detailed routing the flow now places an M5 routing obstruction over
each regfile's pin strip, from 0.6 um to 0.1 um inside the east edge, stopping
50 nm short of any supply strap (``flow/ingress/pin_strips.tcl``, commit
36bccb4). The router then has to leave the pin on M4 and turn up outside the
macro. We first asked the global router for the same thing with an M5 region
adjustment of 1.0 over the strip (commit 7ab3585). Its resource table and
guides came out as without it (M5 187,293 after derates, and the guide of
net10797 above), because the global router's region adjustment leaves the
first and last gcells of a region at their capacity, and a 0.5 um strip spans
no others. It was removed again (commit 907a62e). The route of this record was
made with it, so its guides still run up M5 over word 1.

The repair on the global route ended with setup and hold, and the global
route of fa12507 kept 98 slews over 120 ps at SS, up to 208 ps, mostly on the
scan enable pins of ``d_cutpt`` registers. Design rules are
now repaired once more after the timing repair, with its own incremental
reroute (``flow/common/global_route.tcl``, commit 7ab3585)::

    [INFO RSZ-0034] Found 32 slew violations.
    [INFO RSZ-0039] Resized 3 instances.
    [INFO RSZ-0038] Inserted 60 buffers in 32 nets.
    worst slack max -31.7
    worst slack min 18.5
    tns max -434.4

The 10 slews left on that route are all on clock nets (``clkbuf_1_0__f__20860_/A``
at 158 ps, ``macro_clkbuf_10/A`` and the ``d_group`` clock pins), which design
repair does not touch. Setup at the global route lost 6 ps against the route
of fa12507, hold was unchanged, and the route again ended without overflow.

Detailed routing of that route, with the strips blocked, took 1 h 57 min on
six threads while the machine carried other routing and sign-off jobs. It
came down to one marker by round 21 and kept it to the end::

    Number of violations = 21863   (round 0)
    Number of violations = 1202    (round 3)
    Number of violations = 15      (round 14)
    Number of violations = 1       (round 21 to the last)

    violation type: Metal Spacing
        srcs: net:_13390_ net:VSS
        bbox = (73.7850, 32.9230) - (73.8000, 32.9240) on Layer M3

That marker lies between the rows, where a signal wire on M3 passes the M3
landing of a supply via stack, and no marker is left at a regfile. The
flow's final report at SS gives the same worst setup slack as before, now on
VC 0 word 4's write data, with more endpoints behind it::

    g_vc[0].u_vc.g_word[4].u_rf.u_rf/wdata_in[3] (fakeregfile_64x64)
    slow  setup worst slack    -66.7 ps  total negative slack   -25540.6 ps
    fast  hold worst slack      8.9 ps  total negative slack        0.0 ps
    max slew violation count 146

The routed slews are now at most 144.7 ps (``macro_clkbuf_10/A``) against
247 ps. The repair on the global route aims 15% under the limit, at 102 ps on
the global route's parasitics, and the routed wires still carry 146 pins over
120 ps. Closing them, and the setup, is left to the routed repair stage.

.. list-table:: Ingress before and after, figures at SS unless noted
   :header-rows: 1

   * - Figure
     - Commit fa12507
     - Commits 7ab3585 (global route) and 36bccb4 (detailed route, finish)
   * - Global route overflow
     - 0
     - 0
   * - Setup and hold at global route
     - -25.7 ps, +18.5 ps (TNS -0.3 ns)
     - -31.7 ps, +18.5 ps (TNS -0.4 ns)
   * - Slews over 120 ps at global route
     - 98, up to 208 ps
     - 10, up to 158 ps, clock nets only
   * - Router markers
     - 18 on M4 at regfile pins after 30 rounds (1 h 24 min)
     - 1 on M3 between the rows (1 h 57 min, loaded machine)
   * - Wire length
     - 253,119 um
     - 254,770 um
   * - Setup, routed
     - -66.7 ps (TNS -16.6 ns)
     - -66.7 ps (TNS -25.5 ns)
   * - Hold at FF, routed
     - +9.3 ps
     - +8.9 ps
   * - Slews over 120 ps, routed
     - 187, up to 247 ps
     - 146, up to 144.7 ps
   * - Hold buffers (hold-buffer check)
     - 4,560, 7.88% of cell area (routed)
     - 4,560, 7.86% (global route)
   * - LVS, static drop, clocks (sign-off)
     - 2 shorts; 0.89% and 0.87%; port skew 76.3 ps, clock slew 128.6 ps
     - no short; 0.89% and 0.87%; port skew 74.0 ps, clock slew 124.3 ps

What failed, was not run or is open:

- ``signoff run signoff/ingress.toml`` on this layout (commit 12d63c6,
  without ``--record``) ended in ``SIGNOFF FAIL`` with 22 checks passed.
  LVS now finds no short and fails only because its pending row is to be
  removed, and ``record`` fails on figures that differ from those recorded
  for 68efd93. Slack, electrical, routing, clocks and ``rtl`` are open on
  their pending rows::

      fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and _13390_ at 73.792 32.924 um
      fail setup/func/SS: -0.066736 ns (at least 0), _40152_/QN to g_vc[0].u_vc.g_word[4].u_rf.u_rf/wdata_in[3]; 870 of 8176 endpoints miss, by 25.34 ns in all
      fail slew/func/SS: 146 pins over; worst macro_clkbuf_10/A 0.1447 ns (at most 0.12)
      fail port_skew/func/SS/clk: 0.074025 ns (at most 0.05555); 1 of 2326 port registers over

- The obstruction acts only in detailed routing. The global route still takes
  the word 1 pin nets up M5 over the macro, and the router had to leave its
  guides there. Placing the obstruction before the global route, so that the
  repair on it sees the detours, is the next step and was not run.
- The routed setup miss is unchanged at -66.7 ps, and TNS grew from -16.6 ns
  to -25.5 ns. The last slew pass cost 6 ps of setup at the global route, and
  how much of the routed TNS comes from it or from the detours at the strips
  was not traced.
- 146 routed slews remain over 120 ps, as do the port skew and the clock slew
  at TT, which were not worked on.
- After the region adjustment was removed (907a62e), ``make`` took the global
  route for stale and began to route again. We stopped it before it wrote
  anything, and set the script's time back, since the removal changes nothing
  in the route. Fill, the final report and the views then ran on the route
  above.
- The hold-buffer check was run on the global route's database, not on the
  routed one; no scan shift simulation, utilization or SLVT check was run.

Not run or not checked
----------------------

- The crossbar's views were written from its routed database and SPEF, one
  session a corner; the ingress views used by the top's last run came from
  the ingress after its tree, with placement parasitics.
- No scan shift simulation, utilization, hold-buffer or SLVT check was run on
  the routed databases; the figures above come from the flow's final report
  and from ``signoff run``.
- The repair on the routed database (incremental detailed route) was tried
  once on the crossbar outside the flow and crashed; it is not in the flow.
