Ingress port budgets
====================

The ingress is hardened on its own, so every port carries a delay for the part
of its path that lies outside the block. We derive these delays from the quad's
port budgets and from the wire lengths of the floorplan. All figures are for
the slow corner in the functional mode, in ps, and count from the mean clock
arrival at the registers, as the quad's own budgets do. The clock period is
1,111 ps, and 35 ps of setup uncertainty and the 5% derates leave about
1,020 ps of logic and wire per cycle.

Every ingress port is driven from a register or captured into one, so each
figure below is one register's clock-to-output and some wire on one side and
the receiving logic on the other. Minimum delays are 0 ps throughout.

Wire in the top
---------------

The top repeats every long net at most 90 um apart, and one such stage costs
about 90 ps at the slow corner. A register's clock-to-output with its port
driver is about 100 ps. The distances are taken from the outline in the
specification (Floorplan, Outline):

- The west strip between the quad's link pins and the ingress west edge is
  4 um wide, with one port buffer.
- The spine, 41.5 um wide, starts at the ingress east edge. The health lookup
  registers of each ingress sit beside it.
- The crossbar's request queues and grant registers, and the top's register
  file, sit at the middle of the 339 um column, up to 170 um from the
  east-edge pins of ingress 0 and 3.
- The crossbar's load-figure registers sit on its west edge beside each
  ingress, 30 to 45 um away across the spine.
- A launch word reaches its crossbar lane band through up to 300 um of the
  spine.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Delay
     - Derivation
   * - ``lnk_vld``, ``lnk_vc``, ``lnk_data``, ``lnk_sb``
     - in
     - 480
     - 450 at the quad pins, plus the west strip's port buffer and about 10 um
       of wire (30)
   * - ``lnk_crd``, ``lnk_rdy``
     - out
     - 640
     - 610 at the quad pins, as for a plane output, plus the west strip (30)
   * - ``launch_data``, ``launch_sb``
     - out
     - 500
     - 600 for launch register to crossbar output register, less the
       ingress's own 100. The rest covers 300 um of spine (about 360) and the
       lane select with its setup
   * - ``req_push``, ``req_plane``, ``req_len``, ``req_esc``, ``req_group``
     - out
     - 400
     - 170 um to the request queues (two stages, 190), queue write and setup
       (110), and 100 kept for repeater placement in the spine
   * - ``xb_grant``, ``xb_reject``, ``xb_take``
     - in
     - 300
     - grant register clock-to-output (100) and 170 um back (190)
   * - ``hl_group``
     - out
     - 500
     - 600 for the health lookup, less the ingress's own 100. The rest covers
       the wire into the spine and the 64:1 select with its setup
   * - ``hl_up``
     - in
     - 150
     - spine register clock-to-output (100) and up to 45 um of wire (50)
   * - ``plane_load``
     - in
     - 500
     - registered on arrival, so the figure only has to reach a flop; the
       crossbar keeps 376 ps for its band register and output buffer
   * - ``cfg_*``, ``inj_*`` inputs
     - in
     - 300
     - register file clock-to-output (100) and 170 um from the middle of the
       column (190)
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
