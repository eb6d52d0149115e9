Altamaha-XBAR quad: integration notes
=====================================

The quad is the ingress and crossbar stage of a 128-port fabric switch, which
holds 32 of them. It receives four 256-bit link ports on its west edge, picks
one of four fabric planes for every packet and drives the four plane outputs
on its east edge, all on one 900 MHz clock. It is delivered as a hard block in
ASAP7 that contains four ``ingress`` copies, one ``crossbar`` strip and the
top's own logic.

Behaviour at the pins is specified in "Altamaha-XBAR quad: ports and
registers", and the design behind it in "Altamaha-XBAR quad: specification".

Outline
-------

The die is 195.696 x 359.91 um (1.84:1, 70,433 um²) with its core at
(0.216, 0.27) to (195.48, 359.64) um. Every partition stands in R0 on a grid
of 1.728 um in x and 8.64 um in y, so its rows and tracks continue the top's.

.. list-table:: Regions from west to east
   :header-rows: 1

   * - Region
     - x (um)
     - Contents
   * - west strip
     - 0 to 3.456
     - link port buffers
   * - ingress column
     - 3.456 to 122.688
     - ``u_ingress0`` (north) to ``u_ingress3`` (south), 119.232 x 80.19 um
       each, 86.4 um apart
   * - spine
     - 122.688 to 164.16
     - health table, configuration and status registers, repeater rows,
       transposition into lane order
   * - crossbar
     - 164.16 to 177.66
     - ``u_crossbar``, 13.5 x 339.39 um
   * - channel
     - 177.66 to 181.692
     - repeaters only
   * - east column
     - 181.692 to 195.696
     - plane output stages, credit and queue-depth registers

The ingress copies stand at y = 17.28, 103.68, 190.08 and 276.48 um
(``u_ingress3`` to ``u_ingress0``), and the crossbar at y = 17.28 um. The
17.28 um strip along the south edge holds the AXI front end, the clock
divider and the reset synchronizers.

Pins
----

Signal pins are placed by ``flow/quad/pins.tcl`` before global placement.
Pins on the west and east edges are on M4 and those on the south edge on M5.
Each pin is 0.096 um long and 0.024 um wide, with its centre 0.048 um inside
the die and on a track (0.012 + n 0.048 um). The north edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Order
   * - west
     - ``lnk{n}_vld``, ``_vc``, ``_data``, ``_sb``, ``_sender_rdy``,
       ``_crd``, ``_rdy``
     - 1,112
     - M4
     - Each pin is at the height of the ingress pin it connects to, so link n
       lies beside ``u_ingress{n}``, below that copy's flow-table RAM. Within a
       link the order is the ingress's: ``vld``, ``vc``, ``sb[0:15]``,
       ``data[0:255]``, ``sender_rdy``, ``crd``, ``rdy``.
   * - east
     - ``pln{p}_data``, ``_sb``, ``_vld``, ``_vc``, ``_crd``, ``_qdepth``,
       ``_receiver_rdy``
     - 1,132
     - M4
     - Each pin is at the height of the crossbar pin of the same bit. Data
       bits leave in lane bands, lane g beside ``u_ingress{g}``, with bit k of
       the four planes side by side. Sideband, valid, VC, credits, queue
       depths and receiver ready form the middle group.
   * - east
     - ``pln{p}_rdy``
     - 4
     - M4
     - Below the lowest pin of the middle group, 0.096 um apart, plane 0
       highest.
   * - south
     - ``clk``
     - 1
     - M5
     - On the M5 track nearest the middle of the edge (x = 97.848 um).
   * - south
     - resets, test, ``axi_phase``, health, AXI
     - 170
     - M5
     - From 1 um east of the ingress column's east edge (x = 123.7 um),
       eastward at a 0.192 um pitch under the spine, ending near
       x = 156.2 um: ``rst_n``, ``axi_rst_n``, ``scan_en``, ``test_mode``,
       then ``scan_in[i]`` and ``scan_out[i]`` in pairs for i = 0 to 23,
       ``axi_phase``, ``hlth_vld``, ``hlth_up``, ``hlth_rdy``,
       ``hlth_plane[0:1]``, ``hlth_group[0:5]``, and the ``s_axi_*`` ports in
       dictionary order.
   * - M9 straps
     - ``VDD``, ``VSS``
     - 
     - M9
     - See `Supplies and IR drop`_.

The pin counts were taken from the placed database of the clean make signoff
run of f758067 (``3_2_place_iop.odb`` of the top), which has the same ports.
That run and the top trial of c23543b had the test pins west of the clock and
the health and AXI pins east of it. No top has been routed yet with the south
pins under the spine.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Used by
   * - ``clk``
     - pin ``clk``
     - 1.111 ns in ``func``, 10 ns in ``shift``
     - every port except ``s_axi_*``
   * - ``axi_clk``
     - clock gate ``u_clocks.u_axi_gate.u_icg/GCLK`` on ``clk``, enabled by the
       divider's phase register
     - 2.222 ns, ``func`` only
     - the ``s_axi_*`` ports and the AXI front end

``axi_clk`` is not a pin. It is divided from ``clk`` inside the quad and is
synchronous to it, so the crossings between the two are timed by STA and
have no synchronizers. It rises on every second rising edge of ``clk`` and
falls half a ``clk`` period later (``-edges {1 2 5}`` in the SDC).

``axi_phase`` is a registered output on ``clk`` that is high in each ``clk``
cycle that ends with a rising edge of ``axi_clk``. The chip's AXI master runs
on ``clk``. It samples ``axi_phase`` before a ``clk`` edge, treats that edge
as an AXI edge when the sample is 1, and drives and samples ``s_axi_*`` only
at AXI edges. Once both resets are asserted and the AXI channel has been
cleared, the divider is held, and ``axi_phase`` stays low with no AXI edge. In ``shift`` the gate is held
open by ``test_mode`` and the AXI logic runs on ``clk``.

The quad builds its own clock tree and balances it against the partitions'
latencies. The port budgets below count from the mean clock arrival at the
quad's port registers, which the chip's tree must allow for.

.. list-table:: Mean clock arrival at the port registers (clean make signoff run of f758067, top ``6_final.odb``)
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``axi_clk``
   * - SS
     - 799 ps
     - 810 ps
   * - TT
     - 570 ps
     - 576 ps
   * - FF
     - 437 ps
     - 440 ps

Resets and ready outputs
------------------------

.. list-table::
   :header-rows: 1

   * - Reset pin
     - Active
     - Scope
   * - ``rst_n``
     - low
     - the core domain: link receive, buffers, flow tables, crossbar, plane
       outputs, health table, configuration registers and counters
   * - ``axi_rst_n``
     - low
     - the AXI4-Lite channel logic only

Both resets are asserted asynchronously and released through two-stage
synchronizers: ``rst_n`` on ``clk`` and ``axi_rst_n`` on ``axi_clk`` from the
kit's asynchronous set/reset flop, and ``axi_rst_n`` and the core reset on
``clk`` from plain flops, for the divider and the register handshake. Each must be held low for at least
four ``clk`` cycles. Their input delay of 560 ps counts from the clock edge at
the ``clk`` pin and not from the mean register arrival. They have no hold or
removal check, and the wire to the synchronizers is bounded to one ``clk``
period of the mode (``set_max_delay -ignore_clock_latency``).

A core reset alone drops every ready output, loses the packets held in the
quad, returns configuration, counters and the health table to their reset
values, and leaves the AXI front end up. An AXI access to a core register
during a core reset completes with SLVERR and has no effect, and an access
whose address arrives within 4 ``clk`` cycles of ``rst_n`` rising may do
either. An AXI reset alone abandons the handshake in flight and touches no
configuration, counter or traffic.

.. list-table:: Ready outputs
   :header-rows: 1

   * - Output
     - Toward
     - Behaviour
   * - ``lnk{n}_rdy``
     - link sender n
     - Low within 3 cycles of ``rst_n`` falling. Rises within 300 cycles of
       release, after the 256-cycle flow-table clear, and the initial link
       credits follow.
   * - ``pln{p}_rdy``
     - plane p
     - Low with the core reset and the clear. Rises within 2 cycles of
       ``lnk{n}_rdy``. The plane then sends its initial credits.
   * - ``hlth_rdy``
     - health source
     - Low with the core reset and the clear. The health source replays its
       table when it rises.

A partner that sees a ready low clears its credit counts and drops the packet
in progress. Every partner drives a ready of its own toward the quad
(``lnk{n}_sender_rdy``, ``pln{p}_receiver_rdy``), low while it is in reset and
for at least 4 cycles at a time.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock
   * - ``func``
     - 0
     - 0
     - ``clk`` at 900 MHz, ``axi_clk`` at 450 MHz
   * - ``shift``
     - 1
     - 1
     - ``clk`` at 100 MHz for every register

The SDC takes the mode from ``SIGNOFF_MODE`` (``func`` when unset) and holds
``scan_en`` and ``test_mode`` by case analysis only when it is set. Full scan
uses 24 chains from ``scan_in[23:0]`` to ``scan_out[23:0]``.

.. list-table:: Scan chains (flops from ``make scan-shift-sim`` on the final databases of the clean make signoff run of f758067)
   :header-rows: 1

   * - Chains
     - Owner
     - Stitched by
     - Flops a chain
   * - 0 to 3
     - ``u_ingress0``
     - the ingress flow (``SCAN_CHAINS`` = 4)
     - 901 or 902
   * - 4 to 7
     - ``u_ingress1``
     - the ingress flow
     - 901 or 902
   * - 8 to 11
     - ``u_ingress2``
     - the ingress flow
     - 901 or 902
   * - 12 to 15
     - ``u_ingress3``
     - the ingress flow
     - 901 or 902
   * - 16 to 19
     - ``u_crossbar``
     - the crossbar flow (``SCAN_CHAINS`` = 4)
     - 390 or 391
   * - 20, 21
     - top, flops west of the crossbar
     - the top flow (``SCAN_CHAINS`` = 4, ``SCAN_CHAIN_OFFSET`` = 20)
     - 812, 813
   * - 22, 23
     - top, flops east of the crossbar
     - the top flow (``SCAN_EAST_CHAINS`` = 2)
     - 568, 568

The partitions' chains pass straight through the top. Each level stitches its
chains after global placement (``flow/common/scan_stitch.tcl``) from strips of
equal flop count. Every link goes from QN to SI, so a chain inverts at each
flop, and falling-edge flops come last in their chain, so no lockup latch is
needed. Every ``scan_out`` has a port buffer of its own. Clock gates take
``scan_en`` as their test enable, so every gated register shifts. The reset
synchronizer flops are not scanned, and no chain ends on a synchronizer's
first stage. In ``func`` the scan ports are false paths, since ``scan_en`` is
held low there. The chains are timed in ``shift``.

Port budgets
------------

The budgets of ``constraints/quad.sdc`` are the specification's figures. They
are in ps and count from the mean clock arrival at the quad's registers
(``at_mean_arrival`` from the sign-off command's SDC procedures), except
where the table says otherwise. Every minimum delay is 0 ps. Inputs
are modelled as driven by ``BUFx4_ASAP7_75t_R`` and outputs as loaded with
5 fF, and the maximum transition is 120 ps.

.. list-table:: ``func``
   :header-rows: 1

   * - Interface
     - Ports
     - Input
     - Output
   * - links
     - ``lnk*_vld``, ``lnk*_vc``, ``lnk*_data``, ``lnk*_sb``,
       ``lnk*_sender_rdy``
     - 450
     - 
   * - links
     - ``lnk*_crd``, ``lnk?_rdy``
     - 
     - 610
   * - planes
     - ``pln*_crd``, ``pln*_qdepth``, ``pln*_receiver_rdy``
     - 560
     - 
   * - planes
     - ``pln*_vld``, ``pln*_vc``, ``pln*_data``, ``pln*_sb``, ``pln?_rdy``
     - 
     - 610
   * - health
     - ``hlth_vld``, ``hlth_plane``, ``hlth_group``, ``hlth_up``
     - 500
     - 
   * - health
     - ``hlth_rdy``
     - 
     - 610
   * - AXI4-Lite, on ``axi_clk``
     - ``s_axi_*``
     - 900
     - 900
   * - resets, from the clock edge at the pin
     - ``rst_n``, ``axi_rst_n``
     - 560
     - 
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``
     - 560
     - 
   * - other outputs
     - ``axi_phase``, ``scan_out``
     - 
     - 610

The specification gives no figure for the link credit and ready outputs, and
they are budgeted like a plane output because both drive a link receiver. In
``shift`` every port has 2,500 ps in and out of the 10 ns period.

The budgets between the partitions inside the quad are given as pairs in
"Partition port budgets", section "Pairs between partitions". They do not
change the quad's pins.

M6 pass-over bands
------------------

A third of the M6 tracks is reserved for the chip's pass-over buses to
neighbouring quads. The bands are horizontal, 14.4 um (225 tracks) tall on a
43.2 um (675 tracks) period, and run across the whole width of the quad. They
are placed from the quad's die origin at a phase of 12.48 um
(``flow/common/m6_bands.tcl``). The ingress and crossbar flows take
``M6_BAND_ORIGIN_Y`` = 17.28 um, the origin of ``u_ingress3`` and
``u_crossbar``, so their bands continue the top's. The 86.4 um ingress spacing
is two periods, so every ingress copy has one band from 38.4 to 52.8 um above
its origin, over the cell rows between its regfile rows, and another over its
lowest 9.6 um.

The phase was chosen for the ingress. Over a regfile row M6 is the only
horizontal layer, while the cell rows between the rows also have M2 and M4.
With the bands over the regfile rows (phase 28.16 um, up to commit 80ce33d)
the ingress's detailed route kept 19 to 23 markers at the north regfiles after
30 rounds, and with a band over the cell rows it ended with none (run bp). A
band centred on the cell rows (phase 6.976 um) also covered the whole
channel between two ingress copies, where the top's grid then had no M6 strap
for the channel's rows (PDN-0179). At 12.48 um the lowest 1.4 um of each
channel stays outside the bands, and the top puts one strap pair there.

.. list-table:: Bands in the quad
   :header-rows: 1

   * - Band
     - y (um)
     - Over
   * - 1
     - 12.48 to 26.88
     - ``u_ingress3`` (its lowest 9.6 um) and the south strip above 12.48 um
   * - 2
     - 55.68 to 70.08
     - ``u_ingress3`` (cell rows and 1.15 um of the north regfile row)
   * - 3
     - 98.88 to 113.28
     - ``u_ingress2`` (its lowest 9.6 um)
   * - 4
     - 142.08 to 156.48
     - ``u_ingress2`` (cell rows and 1.15 um of the north regfile row)
   * - 5
     - 185.28 to 199.68
     - ``u_ingress1`` (its lowest 9.6 um)
   * - 6
     - 228.48 to 242.88
     - ``u_ingress1`` (cell rows and 1.15 um of the north regfile row)
   * - 7
     - 271.68 to 286.08
     - ``u_ingress0`` (its lowest 9.6 um)
   * - 8
     - 314.88 to 329.28
     - ``u_ingress0`` (cell rows and 1.15 um of the north regfile row)
   * - 9
     - 358.08 to 359.91
     - the strip above ``u_ingress0``, cut by the die edge

Every band also crosses the spine, the crossbar, the channel and the east
column. Each level blocks M6 in its bands with an obstruction from 0.016 um
above the band's lower edge to 0.048 um below its upper edge, which covers the
band's 225 tracks and keeps the M6 spacing to the tracks beside it. No top
net, partition pin or M6 supply strap of any level is placed in a band, so
chip integration may route M6 through every band from the west edge to the
east edge. The quad's M7 straps and its M8 and M9 mesh pass over the bands.

Two points need care:

- The abstract obstructs every layer from M1 to M9 over the whole outline
  except the bands, which are cut out of the M6 obstruction (commit d1e4816).
  The views of the clean make signoff run of f758067 predate that change and
  block M6 everywhere.
- No run has put wires in the bands, so their coupling to the quad's nets is
  not measured.

Supplies and IR drop
--------------------

The quad has one supply pair, ``VDD`` and ``VSS``, and its pins are the M9
straps of the top's grid (``flow/quad/pdn.tcl``). The straps are 0.96 um
wide and alternate VSS and VDD every 2 um, so each net has one strap every
4 um over the full height. The floorplan of the top trial of c23543b
(``2_floorplan.odb``) has 49 VSS and 48 VDD straps. The chip's bumps feed
these straps. The specification plans bumps on a 64 um pitch for each net,
with the VSS sites offset by half a pitch in x and y.

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Straps
   * - M1, M2
     - 0.018 um rails on the rows
   * - M5
     - 0.12 um every 5.4 um
   * - M6
     - 0.288 um, five in every 43.2 um band period, outside the bands and in
       line with the partitions' own straps, and a sixth in the lowest 1.4 um
       of each channel between the ingress copies
   * - M7
     - 0.544 um pairs every 8.64 um, plus one pair, both centred on the
       ingress pin column at x = 63.072 um
   * - M8
     - 0.96 um, one a net every 4 um
   * - M9
     - 0.96 um, one a net every 4 um, a VSS and a VDD strap 1.0 um either side
       of the ingress pin column

The partitions' supply pins are their M6 straps, and the top reaches them
from M7 through V6 vias at a 0.078 um cut pitch. M8 and M9 carry no signals.
The grid is sized for the way the sign-off drop analysis feeds an ingress,
with its whole current entering at the midpoints of its M6 pin straps on one
column. The grid script stops if the four ingress copies no longer share
that column.

The specification allows a static drop of 3% on each rail, shared between the
levels. ``scripts/check_ir_split.py`` holds each level to its share and the
top's drop plus the larger partition drop to the 3%.

.. list-table:: Static drop by level, VDD and VSS
   :header-rows: 1

   * - Level
     - Share
     - At 0.70 V
     - Clean make signoff run of f758067
     - Later
   * - ``ingress``
     - 1.0%
     - 7 mV
     - 0.89%, 0.87%
     - not run
   * - ``crossbar``
     - 1.0%
     - 7 mV
     - 0.41%, 0.43%
     - 0.42%, 0.42% in the crossbar's whole run of the a2a4aa1 flow
   * - ``quad``
     - 2.0%
     - 14 mV
     - 1.88%, 3.04% (fails)
     - 0.46%, 0.44% in the top trial of c23543b, without the partitions'
       currents. 1.13%, 1.16% by our own analysis of the current grid with
       each ingress at 109.6 mA (estimate).
   * - stacked, top and the larger partition
     - 3.0%
     - 21 mV
     - 3.93% (fails)
     - not run

The 1.13% and 1.16% are an estimate, and the run record "Top supply grid over
the ingresses" calls them so. They come from ``analyze_power_grid`` with the
check's resistances on the top's floorplan with the current grid, not from
the sign-off IR check on a routed top.

Power
-----

Power is taken by the sign-off power check at TT in ``func``, on the top
bench's ``test=workload`` run (3,868 ns), with the final netlist and its
parasitics. Activity comes from a run without cell delays, so glitch power is
left out. The fakeram and fakeregfile Liberty files have typical data only,
and the check counts their power from Liberty and the specification's 1.5 mW
a ``fakeregfile_64x64`` and 1.0 mW a ``fakeram7_256x32``. Every figure that
contains the memories is therefore an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Basis
     - Run
   * - ``ingress``, each
     - 76.7 mW, of which 68.3 mW in the memories (estimate)
     - the memories' typical-only Liberty and the specification's macro
       figures
     - clean make signoff run of f758067, ingress ``6_final.odb``
   * - ``crossbar``
     - 4.68 mW
     - its own cells
     - the same run, crossbar ``6_final.odb``
   * - ``crossbar``
     - 4.63 mW
     - its own cells
     - whole run of the base database of the a2a4aa1 flow, not recorded
   * - ``crossbar``, ECO revision
     - 4.70 mW
     - its own cells
     - ECO of the clean run's crossbar with the scripts of 6d4ca81
   * - top's own cells
     - 9.0 mW
     - the quad total less the figures counted for its partitions
     - clean make signoff run of f758067, top ``6_final.odb``
   * - quad
     - 320.7 mW, 458 mA at 0.70 V (estimate)
     - each partition counted at its own run's figure through its abstract
     - the same run

The quad draws about twice the 164 mW that the specification assumed for its
IR plan. The memories take 273 mW of it (4 x 68.3 mW) against the 64 mW
planned.

Revisions
---------

The quad has two revisions. The ECO revision meets the revised constraints
of the correlation revision on each level's routed base database, as
recorded in "Hold and transition ECO". Which of the two databases tapes out
is decided by the correlation review's approval. The ECO keeps the base's
logic, pins, outline and clock tree, so the chip floorplan does not depend on
the choice.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - maximum transition
     - 120 ps
     - 90 ps on data pins, 120 ps on clock pins
   * - setup uncertainty, clock
     - 35 ps, 900 MHz
     - 35 ps, 900 MHz
   * - constraints
     - ``constraints/LEVEL.sdc``
     - ``constraints/LEVEL_eco.sdc``, the base SDC and the two revised lines
   * - sign-off configuration
     - ``signoff/LEVEL.toml``
     - ``signoff/LEVEL_eco.toml``
   * - final database
     - ``build/flow/LEVEL/results/asap7/LEVEL/base/6_final.odb``
     - ``build/flow/LEVEL/results/asap7/LEVEL/eco/6_final.odb``
   * - views
     - ``build/views/LEVEL``, by ``make LEVEL-views`` or ``make views``
     - ``build/views-eco/LEVEL``, by ``make LEVEL-eco-views`` (``flow/eco.mk``)

The ECO starts from a copy of each level's routed base database before fill
(``5_2_route.odb``). It adds hold buffers and resizes and buffers data nets,
with at most 3% of the cells added or resized and no existing cell moved more
than 2 um. The ECO sign-off configurations freeze logic, pins, outline and
clock tree against the base ``6_final.odb``. The ECO databases therefore
differ from the base in their cells, routing, fill, GDS, netlist, SPEF and
Liberty, and the LEF pins and outline are the same. The top's ECO reads the
partitions' ECO views.

.. list-table:: State of each revision (make signoff run of 3b1587d)
   :header-rows: 1

   * - Level
     - Base
     - ECO
   * - ``crossbar``
     - every layout check met: setup +9.9 ps at SS, hold +5.2 ps at FF; the
       run failed its mutant bar with the bench of that commit, which the
       present bench meets
     - not finished: the run was stopped in its first round's route (in the
       run of 80ce33d it was built, with two port slews over 90 ps open)
   * - ``ingress``
     - ``SIGNOFF FAIL``: setup +0.4 ps met; hold -5.5 ps at one link input
       register, 2 slews up to 125.2 ps, two router markers and port skew
       55.65 ps open
     - its round lost setup and was not kept, so the revision is the base
   * - ``quad``
     - setup +18.4 ps, hold +10.7 ps, DRC, LVS, routing, slew and IR drop
       met; levels and the outline goal open
     - not built, since it reads the partitions' ECO views

The ECO figures come from the records "Hold and transition ECO" and "make
signoff from a clean checkout".

Hand-off views
--------------

``make quad-views`` writes the top's views into ``build/views/quad`` from its
final database, and ``make views`` writes those of all three levels. The ECO
revision's go into ``build/views-eco`` under the same names.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - GDS
     - ``quad.gds``
     - ``6_final.gds``, merged with the partitions' GDS. The kit's memories
       have an abstract and no layout, so the 44 memory instances are empty
       cells in it.
   * - LEF
     - ``quad.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database,
       with the M6 bands cut out of the M6 obstruction
   * - Liberty
     - ``quad_slow.lib``, ``quad_fast.lib``, ``quad_typical.lib``
     - ``write_timing_model`` on the final database and SPEF with the SS, FF
       and TT cell libraries and the partitions' own views, one session a
       corner, under ``quad_views.sdc``
   * - netlist
     - ``quad.v``
     - ``6_final.v``
   * - SPEF
     - ``quad.spef``
     - ``6_final.spef``, the top's own nets
   * - SDC
     - ``quad.sdc``
     - ``6_final.sdc`` as the flow writes it, ``func`` with ``scan_en`` and
       ``test_mode`` left free
   * - SDC for the timing models
     - ``quad_views.sdc``
     - ``constraints/quad.sdc`` without its driving cells

The Liberty models are written in ``func`` only. The SDC for each mode comes
from the constraint files:

.. list-table:: SDC by mode
   :header-rows: 1

   * - Mode
     - Base
     - ECO
   * - ``func``
     - ``constraints/quad.sdc`` with ``SIGNOFF_MODE`` = ``func``
     - ``constraints/quad_eco.sdc`` with ``SIGNOFF_MODE`` = ``func``
   * - ``shift``
     - ``constraints/quad.sdc`` with ``SIGNOFF_MODE`` = ``shift``
     - ``constraints/quad_eco.sdc`` with ``SIGNOFF_MODE`` = ``shift``

Timing in ``shift`` at the chip therefore needs the netlist and SPEF of every
level rather than the Liberty models. The partitions' views are in
``build/views/ingress`` and ``build/views/crossbar`` under the same names,
and ``make flat-timing`` reads each level's netlist and SPEF for timing
across the hierarchy.

Open items
----------

The design is not signed off at the quad and the ingress as of this writing.
The crossbar and its ECO revision are signed off (layout of the make
signoff run of 3b1587d, sign-off runs at commits 0ad7807 and 3f6121f). The
other recorded sign-off figures (``runs/signoff.csv``) are those of the make
signoff run of 3b1587d. The ingress's last routed layout predates the
flow-table changes of commits cdf2570 and cc4a1e3, and the layout of the
present RTL missed setup by 188.3 ps. The rows down to the ECO revision
carry the rows of ``signoff/pending`` with the figures as each row gives
them; the rows after them are open items that the list does not carry.

.. list-table::
   :header-rows: 1

   * - Level
     - Item
     - Figure
     - Run
   * - ``crossbar``
     - starting utilization
     - 27.0% of its rows against the specification's 50%. Three attempts at
       that width did not route, so the strip stays 13.5 um wide (DR-21).
     - make signoff run of 3b1587d
   * - ``quad``
     - outline goal
     - 70,433 um² (195.696 x 359.91 um) against 68,600 um², for the same reason
     - the same run
   * - ``ingress``
     - slew
     - up to 125.2 ps at 2 pins at SS against 120 ps
     - the same run
   * - ``ingress``
     - routing
     - two M4 markers at the pins of the south regfile of VC 1 word 0
     - the same run
   * - ``ingress``
     - hold
     - -5.5 ps at FF at ``u_rx.rx_data[125]`` from the link input
     - the same run
   * - ``ingress``
     - port skew
     - 55.65 ps against 55.55 ps at one port register
     - the same run
   * - ``ingress``
     - rtl, equivalence
     - the last routed layout predates the present RTL
     - the same run
   * - ``quad``
     - levels
     - the ingress run of the layout that the top reads fails
     - the same run
   * - all
     - flat timing
     - setup -29.0 ps at SS on the grant return from the crossbar into the
       launch registers of ``u_ingress2``, with the memory macros at their
       10% derate; hold passes. The partitions' views now carry derated check
       arcs, so a top rebuilt on them times this crossing as flat timing does.
     - the same run
   * - ``ingress``, ``quad``
     - ECO revision
     - the ingress's ECO round of that run lost setup on the incremental
       global routes of its changed nets and was not kept, so neither level
       has an ECO database of its own
     - the same run
   * - partitions
     - scan ports in ``func``
     - treated as false paths because ``scan_en`` is held low. Shown in
       simulation for the top's own chains only, with no proof for the chains
       inside the partitions.
     - see "Scan inputs in functional mode"
   * - ``ingress``
     - ``DROP``
     - a second one-flit cut within two cycles of the first, whose head and
       the waiting head both take a new plane, is dropped and counted in
       ``DROP`` rather than leaving with fill flits, because the flow table
       has no cycle to write its plane. It occurs only after link protocol
       errors.
     - DR-41; bench run ``link_errors``
