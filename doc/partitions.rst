Partition interfaces
====================

The quad is built from four copies of ``ingress`` (``u_ingress0`` to
``u_ingress3``), one ``crossbar`` (``u_crossbar``) and the top's own logic.
Every partition port is driven from a register on one side or captured into a
register on the other, so that the port budgets of the hardened blocks stay
simple. All partition ports are on ``clk``. Widths use the names of
``altamaha_pkg``.

The quad is built with ``READ_PATHS`` = 1, so both VCs of a port share one
read path. Requester ``r`` of the crossbar is then ingress ``r``, and
``NUM_REQ`` is 4. With ``READ_PATHS`` = 2, requester ``r`` is read path ``r mod
2`` of ingress ``r / 2`` and the path index equals the VC. ``LOOKUPS`` is
``1 + READ_PATHS``.

Common ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset from the top's synchronizer, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``CHAINS``
     - chain ends; ``scan_out`` is tied low in RTL and stitched by the flow

Ingress
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``port_id``
     - in
     - 2
     - port number, tied in the top
   * - ``lnk_vld``, ``lnk_vc``, ``lnk_data``, ``lnk_sb``
     - in
     - 1, 1, 256, 16
     - link flit, captured into the receive register at E1
   * - ``lnk_sender_rdy``
     - in
     - 1
     - link sender's own ready, registered at E1 with the flit
   * - ``lnk_crd``, ``lnk_rdy``
     - out
     - 2, 1
     - credit pulses and ready, driven from registers
   * - ``cfg_hash_seed``, ``cfg_idle_gap``, ``cfg_timer_div``
     - in
     - 32, 12, 16
     - configuration registers of the top, copied into local registers at
       the pins together with the ``inj_*`` fields
   * - ``inj_arm``
     - in
     - 1
     - level: an error injection is armed for this port
   * - ``inj_vc``, ``inj_word``, ``inj_bit_a``, ``inj_bit_b``, ``inj_double``,
       ``inj_skip``
     - in
     - 1, 3, 6, 6, 1, 4
     - fields of ``ERR_INJ``
   * - ``inj_done``
     - out
     - 1
     - one-cycle pulse when the injection has been written
   * - ``hl_group``
     - out
     - ``LOOKUPS`` x 6
     - registered lookup group: 0 head, 1 front check of the shared path
   * - ``hl_up``
     - in
     - ``LOOKUPS`` x 4
     - registered in the top one edge after ``hl_group``; bit p is plane p's
       health for that group
   * - ``plane_load``
     - in
     - 4 x ``LOAD_W``
     - this band's registered copy of the plane load figure; plane p in bits
       ``LOAD_W`` p and up, holders above depth
   * - ``req_push``
     - out
     - ``READ_PATHS``
     - one-cycle request push, registered
   * - ``req_plane``, ``req_len``, ``req_esc``, ``req_group``
     - out
     - ``READ_PATHS`` x (2, 5, 1, 6)
     - request fields, registered, valid with ``req_push``
   * - ``xb_grant``, ``xb_reject``, ``xb_take``
     - in
     - ``READ_PATHS`` each
     - from crossbar registers
   * - ``launch_data``, ``launch_sb``
     - out
     - ``READ_PATHS`` x (256, 16)
     - launch register of the path
   * - ``evt_pkt_in``, ``evt_collision``
     - out
     - 1 each
     - counter events, registered
   * - ``evt_link_err``, ``evt_drop``, ``evt_ecc_corr``, ``evt_ecc_uncorr``
     - out
     - 2 each
     - counter events as counts of 0 to 2 a cycle, registered

Crossbar
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``req_push``, ``req_plane``, ``req_len``, ``req_esc``, ``req_group``
     - in
     - ``NUM_REQ`` x (1, 2, 5, 1, 6)
     - requests from the ingress request registers
   * - ``xb_grant``, ``xb_reject``, ``xb_take``
     - out
     - ``NUM_REQ`` each
     - registered
   * - ``in_data``, ``in_sb``
     - in
     - ``NUM_REQ`` x (256, 16)
     - ingress launch registers
   * - ``pln_crd``
     - in
     - 4 x 2
     - plane credit pulses, registered in the top and held at zero while the
       planes' ready is low
   * - ``pln_qdepth``
     - in
     - 4 x 6
     - plane queue depths, registered in the top
   * - ``pln_ready``
     - in
     - 4
     - planes' own ready, registered in the top; low clears the plane's
       credit counters and abandons the packet leaving on it
   * - ``hq_plane``, ``hq_group``
     - out
     - 4 x 2 x (2, 6)
     - plane and group of each queue's head (entry 0) and queued successor
       (entry 1), straight from the queue registers
   * - ``hq_up``
     - in
     - 4 x 2
     - health of each entry's plane for its group, selected in the top from
       a copy of the table one cycle behind it
   * - ``out_vld``, ``out_vc``, ``out_data``, ``out_sb``
     - out
     - 4 x (1, 1, 256, 16)
     - crossbar output registers (E7)
   * - ``plane_load``
     - out
     - 4 bands x 4 x ``LOAD_W``
     - registered plane load figure, one copy per lane band; band g feeds
       ingress g

Request, grant and launch
-------------------------

- An ingress pushes a request for the packet at the front of a read path and
  may push the next packet's request while the first is waiting or leaving.
  It never has more than two requests that are neither granted nor rejected,
  so the crossbar's two-entry queue per requester never overflows. On a
  shared path the second request of the same VC needs a two-flit packet
  ahead of it, while a request of the other VC may always be the second.
- On a shared path an escape request that arrives while the queue head is an
  adaptive request not granted in that cycle is placed ahead of it. An
  adaptive packet that waits for plane credits therefore never holds up the
  escape VC. The ingress keeps a copy of the queue, one cycle late, to route
  each grant and reject to its VC.
- The allocator looks at the head of every queue in each cycle. A head whose
  plane is down for its group (``hq_up``) is popped and answered with
  ``xb_reject``. In the cycle in which ``xb_reject`` is high and in the next
  one, every head of that requester is rejected too. This catches the
  remaining queued entry and a request pushed before the ingress saw the
  reject, so the ingress requests the packets again in order and a later
  packet never overtakes a rejected one. Otherwise a head may be granted when
  its plane is free or frees in this cycle and the plane's credit counter for
  its VC holds at least its length. An escape head beats an adaptive head on
  the same plane, a head that lost the plane in an earlier cycle beats a fresh
  one, and the rotating wavefront priority picks among the rest. A requester
  holds at most one grant at a time. Only the head is answered, so a
  requester never sees ``xb_grant`` and ``xb_reject`` in the same cycle, and
  its successor's health result is only registered for the cycle in which it
  becomes the head.
- The grant pops the queue and is registered. ``xb_grant`` is high for one
  cycle and ``xb_take`` is high for ``len`` consecutive cycles starting in
  the same cycle. At the end of each cycle with ``xb_take`` high the crossbar
  captures ``in_data`` and ``in_sb`` of that requester into its output
  register for the plane, so the ingress launch register must show the
  packet's k-th flit in the k-th take cycle and the next flit in the cycle
  after. A shared path loads its launch register from the launch stage of
  one VC: the VC of the packet being taken while it continues, otherwise the
  VC at the head of the crossbar queue.
- A grant to a requester whose previous grant ends in the same cycle
  continues ``xb_take`` without a gap, so back-to-back packets leave no idle
  cycle.
- Credits are taken at the grant (``len`` at once) and returned by
  ``pln_crd`` pulses.

Health lookups
--------------

The ingress registers a group on ``hl_group`` at edge t. The top looks it up
in the health table and registers the four plane bits on ``hl_up`` at edge
t + 1, and the ingress uses them in cycle t + 1. Lookup 0 is the head's
(group registered at E2, decision at E4). The other lookups are the front
checks, one per read path. With ``READ_PATHS`` = 1 both VCs share lookup 1
and the escape VC starts its check first when both are ready. With
``READ_PATHS`` = 2, lookups 1 and 2 belong to the adaptive and escape VCs.

A front check that finds an adaptive packet's plane down moves the packet to
the next healthy plane after it in the order 0, 1, 2, 3, 0 and marks it as
detoured. An escape packet whose plane is down, and an adaptive packet with no
healthy plane, is dropped. A head whose stored plane is down for its group
takes the next healthy plane in the same order and leaves its entry
unchanged, whether it owns the entry or collides with it. Both places use one
rule, so the packets of a flow that were queued before the plane went down
and those that arrive after it leave on the same plane.
