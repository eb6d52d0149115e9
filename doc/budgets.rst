Partition port budgets
======================

The ingress and the crossbar are hardened on their own, so every partition
port carries a delay for the part of its path that lies outside the block.
All figures are for the slow corner in the functional mode, in ps, and count
from the mean clock arrival at the registers, as the quad's own budgets do.
Minimum delays are 0 ps except at the ingress's link inputs, which are
derived under Ingress ports. The ECO revision of each partition is signed
off against the same budgets as its base.

Every partition port is driven from a register or captured into one. A path
between two partitions is therefore the sender's own part (clock-to-output
and its wire to the pin), the top's wire with its repeaters, and the
receiver's own part (its logic and setup). The clock period is 1,111 ps and
35 ps of setup uncertainty is taken once, so the three parts share 1,076 ps.
With an output delay O at the sender and an input delay I at the receiver,
each partition's own run allows it 1,076 - O and 1,076 - I, and the pair adds
up when

    O + I >= 1,076 + W + S

where W is the top's wire at the floorplan's distance and S = 30 ps covers
the skew between the two partitions' registers and the derate on their
separate clock paths, which neither partition's own run sees. Both runs set
their port delays on the registers' mean clock arrival, so a block's own
insertion delay does not enter the sum.

Wire in the top
---------------

The top repeats every long net at most 90 um apart, and one such stage costs
about 90 ps at the slow corner. A register's clock-to-output with its port
driver is about 100 ps. The distances come from the floorplan in the
specification:

- The west strip between the quad's link pins and the ingress west edge is
  4 um wide, with one port buffer.
- The spine, 41.5 um wide, starts at the ingress east edge, and the crossbar
  strip stands beside it. A wire straight across the spine is about 45 um
  and takes one stage.
- The crossbar's request queues sit at the middle of the 339 um column. From
  the request pins at the north end of ingress 0's east edge that is up to
  170 um along the column and 41.5 um across the spine, about 211 um and
  three stages.
- The crossbar's grant return registers and its load-figure copies stand at
  the west pins of each port's own lane band, across the spine from that
  ingress.
- A launch word reaches its crossbar lane band through up to 320 um of the
  spine and 41.5 um across it, about 360 um and four stages.

The stage figure is on the safe side. In the routed top of the clean make
signoff run of f758067 the grant wire from the middle of the crossbar to
ingress 0, about 170 um with three repeaters, took 110 ps.

Pairs between partitions
------------------------

.. list-table::
   :header-rows: 1

   * - Ports (sender to receiver)
     - O
     - I
     - W + S allowed
     - W at the floorplan
     - W measured
     - Own parts in the run of f758067
   * - ``launch_data``, ``launch_sb`` (ingress to crossbar lane)
     - 650
     - 800
     - 374
     - about 360 um, four stages (about 400 by the stage figure, about 235
       at the speed measured below)
     - 336
     - ingress about 390, crossbar about 210 before its hold buffers
   * - ``req_*`` (ingress to crossbar queues)
     - 780
     - 590
     - 294
     - about 211 um, three stages (about 250)
     - 176
     - ingress about 250, crossbar about 445
   * - ``xb_grant``, ``xb_reject``, ``xb_take`` (crossbar band to ingress)
     - 900
     - 260
     - 84
     - about 45 um across the spine, one stage (50)
     - 46
     - ingress about 740; the crossbar's band register about 145 in its first routed run
   * - ``plane_load`` (crossbar band to ingress)
     - 700
     - 520
     - 144
     - 30 to 45 um across the spine, one stage (50)
     - 113
     - registered on arrival in the ingress

The measured W is the worst wire of each pair in the routed top trial of
c23543b (the clean run's ingress views and the crossbar views of its own
flow), from the sending partition's pin to the receiving one's, with its
repeaters, at SS. The load pair was 19 ps short of the sum by that figure,
and its input budget went from 500 to 520 ps, which the ingress meets, since
it registers the load figure on arrival. The launch pair keeps 8 ps over its
measured wire and the skew allowance.

Until commit 746aaaf the request pair had 400 and 450 ps, which add up to
less than one period, the grant pair 850 and 300 ps with the grant registers
at the middle of the strip, 170 um from ingress 0 and 3, and the launch pair
500 and 861 ps, which left 285 ps for about 360 um. Both partitions passed
their own runs while the paths between them could not, and the grant return
was the quad's worst path (-80.9 ps). The grant, reject and take registers
now have a copy for each port in that port's lane band, and each pair is
split by what its two sides measured. The own parts are those of each block's
final database in the clean make signoff run of f758067, taken as the budget
less the worst slack at those ports. The crossbar's launch inputs need hold
buffers, since they have no minimum delay, and at 861 ps its routed repair
could not add them without losing setup, so its part is 61 ps larger.

Ingress ports
-------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Delay
     - Derivation
   * - ``lnk_vld``, ``lnk_vc``, ``lnk_data``, ``lnk_sb``
     - in
     - 480, minimum -40
     - 450 at the quad pins, plus the west strip's port buffer and about 10 um
       of wire (30). The minimum is below zero because the quad times its pins
       from its own registers' mean clock, and the ingress's receive registers
       are clocked later in the quad's tree. In flat timing of commit 80ce33d
       link data reached ``u_ingress3``'s receive registers 50 ps ahead of
       their clock at FF, against 24 ps in the ingress's own run, and missed
       hold by 4.1 ps. The minimum is those 26 ps with 14 ps of margin
   * - ``lnk_crd``, ``lnk_rdy``
     - out
     - 640
     - 610 at the quad pins, as for a plane output, plus the west strip (30)
   * - ``launch_data``, ``launch_sb``
     - out
     - 650
     - launch pair above
   * - ``req_push``, ``req_plane``, ``req_len``, ``req_esc``, ``req_group``
     - out
     - 780
     - request pair above
   * - ``xb_grant``, ``xb_reject``, ``xb_take``
     - in
     - 260
     - grant pair above
   * - ``hl_group``
     - out
     - 500
     - 600 for the health lookup, less the ingress's own 100. The rest covers
       the wire into the spine and the 64:1 select with its setup
   * - ``hl_up``
     - in
     - 340
     - the lookup result drives clock-gate enables through about twelve
       gates. In flat timing of commit 80ce33d it reached ``u_ingress0``'s
       pins 280 ps after the ingress's mean clock (the spine register's
       clock-to-output and the wire from the middle of the spine), and the
       variation over the quad's tree cost about 35 ps more than the ingress
       sees alone, so the path missed by 29.9 ps while both levels met their
       own budgets of 220 ps. The budget is those 315 ps with 25 ps of margin
   * - ``plane_load``
     - in
     - 520
     - load pair above
   * - ``cfg_*``, ``inj_*`` inputs
     - in
     - 500
     - register file clock-to-output (100) and up to 211 um from the middle
       of the column (about 250), with room, since the ingress registers
       them at its pins
   * - ``port_id``
     - in
     - 300
     - tied in the top to the copy's number, so it never switches; budgeted
       like configuration to keep every input under a real figure
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - in
     - 560
     - the quad's figure for other core ports
   * - ``evt_*``, ``inj_done``, ``scan_out``
     - out
     - 610
     - the quad's figure for other core ports

Crossbar ports
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Delay
     - Derivation
   * - ``in_data``, ``in_sb``
     - in
     - 800
     - launch pair above. The select and output register take about 210 ps,
       and the rest is room for the hold buffers that these inputs need,
       since the specification's limits hold every minimum delay at 0 ps
   * - ``req_*``
     - in
     - 590
     - request pair above
   * - ``xb_grant``, ``xb_reject``, ``xb_take``
     - out
     - 900
     - grant pair above
   * - ``plane_load``
     - out
     - 700
     - load pair above
   * - ``hq_plane``, ``hq_group``
     - out
     - 700
     - into the spine's health selects, whose output is registered there
   * - ``hq_up``
     - in
     - 750
     - from the spine's lookup registers, registered on arrival
   * - ``pln_crd``, ``pln_qdepth``, ``pln_ready``
     - in
     - 200
     - from the east column's registers across the 12 um channel
   * - ``out_vld``, ``out_vc``, ``out_data``, ``out_sb``
     - out
     - 850
     - output registers into the east column's plane stage registers across
       the 12 um channel, which need little more than their setup
   * - ``rst_n``
     - in
     - 350
     - the top's synchronizer register in the south strip (100) and about
       170 um to the control pins, which took 110 ps for the grant wire of
       the same length, with room
   * - ``scan_en``, ``scan_in``
     - in
     - 560
     - the quad's figure for other core ports
   * - ``scan_out``
     - out
     - 610
     - the quad's figure for other core ports

In shift mode the period is 10,000 ps and every port has 2,500 ps in and out.
``scan_en`` is held by case analysis in the functional and shift modes only.
The flow leaves it free under the functional period, so that repair sees the
shift paths too.

Electrical
----------

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF. The
maximum transition is 120 ps. The regfiles and the flow-table RAM have only a
typical view, so their cell delays carry a 10% derate where other cells and
all nets carry 5%.
