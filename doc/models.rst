Protocol models
===============

Two Murphi models check the parts of the quad where an ordering or credit
rule is a main job of the logic. The first covers the link credit protocol of
one port, with both VCs, escape admission, the ready output and a core reset
of the quad alone. The second follows the flow-table read and write-back
pipeline of one port cycle by cycle, with colliding flows, per-group health
and idle expiry. Both are scaled down to the smallest size at which requests
collide.

``make model`` builds and runs both with rumur (Debian package ``rumur``,
version 2025.02.02) on two threads. The generated C is compiled with
``gcc -O2 -mcx16``. The installed rumur has no option that undefines idle
fields, so the models do it themselves with the ``undefine`` statement on
empty buffer slots, popped descriptors, empty pipeline stages and idle packet
fields. A read of an undefined field is then an error as well.
``make -C model/murphi broken`` runs the variants listed under `Broken
variants`_ and fails if any of them passes.

Link credit model
-----------------

The model has one link sender and the quad receiver of one port. Every rule
firing is one clock cycle, in which the sender, the receive stage, both
drains and the credit return all act on the state of the previous edge.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Quad
     - Model
   * - Buffer slots per VC
     - 64
     - 4
   * - Maximum packet length and escape reserve
     - 16
     - 2
   * - Advertised credits, adaptive and escape
     - 64, 48
     - 4, 2
   * - Legal lengths
     - 2 to 16
     - 1 to 2
   * - Flow-table clear after reset
     - 256 cycles
     - 2 cycles

The ratios that matter are kept. The escape VC holds one maximum packet in
credits and one in reserve, and the adaptive VC holds two maximum packets.
The one-flit packet stands in for the shortest packet, so in the model a head
carries the tail bit exactly when its length is 1.

What the model contains:

- A sender that starts a packet only with credits for all its flits and sends
  it in consecutive cycles. In any cycle it can instead send a bad flit: a
  head of any length (0 to 3) on either VC without regard to credit, a body
  flit on either VC with either tail bit, or nothing in the middle of a
  packet.
- The receive stage with every case of the link error table: discarded heads
  and the flits after them, cut packets, stray body flits, the credit check
  and the escape room check.
- Per VC a RAM with read and write pointers, a descriptor queue, a pending
  credit counter that returns at most one credit a cycle, and a drain toward
  the plane. The plane grants at packet boundaries whenever it likes, so it
  can stall for any time, and a granted packet then streams one flit a cycle.
  Flits lost to a cut are sent as fill.
- A core reset at any edge. The sender keeps running, sees ``lnk_rdy`` low,
  clears its credits and drops its packet. After the walk the initial
  credits are returned one a cycle.

Each flit written into a buffer carries its acceptance number. The drain
checks it against its own count, so a lost, repeated or reordered flit is an
error.

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
   * - No write into a full buffer
     - assertion
   * - Flits leave once and in order per VC
     - assertion
   * - A granted packet never runs dry (the next flit is stored, or the
       packet was cut)
     - assertion
   * - Stored flits plus pending credits plus the receiver's credit balance
       equal the advertised amount (no credit lost)
     - invariant
   * - Sender credits never exceed the advertised amount, and they equal the
       receiver's balance whenever ready is high
     - invariant
   * - The escape reserve is never used
     - invariant
   * - A head from a sender that has sent no bad flit since ready rose is never
       refused for escape room
     - assertion
   * - From every state the escape VC can drain and the sender can hold all
       48 (scaled 2) escape credits again
     - liveness

The model leaves out the other three ports, the crossbar and plane credits
(the plane is a grant that can come or not), the buffer bypass, ECC and error
injection, and a reset of the link sender alone. The delay of up to three
cycles before ``lnk_rdy`` falls is folded into the reset edge. Flits sent in
those cycles are lost together with the buffer contents, which the model
already covers.

Decisions taken while writing it:

- A flit is *with credit* when the credits returned before it exceed the flits
  *received with credit* before it, stored or discarded. Counting only stored
  flits lets the receiver believe that the sender holds a credit that it has
  spent (variant ``link_credit_refund``).
- An idle cycle (``lnk_vld`` low) inside a packet cuts the packet. The link
  error table has no row for it, and without one a head that was granted
  under cut-through runs out of flits on the plane (variant
  ``link_credit_gap``).
- ``lnk_crd`` is zero in every cycle in which ``lnk_rdy`` is low. The first
  initial credit can come in the cycle in which ``lnk_rdy`` rises, and a
  sender counts every pulse that it sees with ``lnk_rdy`` high.

Two results hold with these decisions. The escape room check never refuses a
head from a sender that obeys the credit rule, because 48 advertised credits
leave 16 free slots at any time. It only refuses a head sent with credit for
the head but not for the whole packet. The bubble condition therefore rests
on the advertised 48 credits, and no credit is lost across a core reset.

Flow-table pipeline model
-------------------------

The model is one port's adaptive VC from the link pins to the plane
departure, one rule firing per clock cycle. A head accepted in cycle 0 is in
the receive register at E1, reads the flow table at E3 and is decided and
written back at E4. The plan provides no stall or bypass for the table, and
the model has none.

What the model contains:

- Two flows on one table entry (a collision), in different destination
  groups, and a table of that one entry. Entry contents are valid, tag, plane
  and age since last seen.
- Three planes and a health bit per group and plane, changed at any edge.
- A timer that ticks at any edge, with ``IDLE_GAP`` of one tick. Ages
  saturate at the gap.
- The adaptive buffer as a queue of two packets, each with flow, plane and a
  detour mark. The front packet leaves whenever its plane serves it, after
  the front check against the health table. A plane pick (head or front) may
  take any healthy plane, which stands for every outcome of the load ranking.
- A last-departure age per plane and one for detour packets.
- The expiry rule with all three conditions, the collision rule and the
  down-plane rule.

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
   * - The table sees at most one read or write per cycle
     - assertion
   * - A decision never takes a plane that is down for the head's group
     - assertion
   * - A colliding head never changes the tag or plane of an unexpired entry
     - assertion
   * - A flow's first departure on a new plane comes at least ``IDLE_GAP``
       after its last departure on the old plane, unless the health of the
       flow's group changed while the flow was active
     - assertion

A flow is active from its first head until it holds no packet in the
pipeline or the buffer and its last departure is a gap old.

To stay under five minutes the model leaves out a second table entry with a
flow of its own, the escape VC (its heads do not use the table), more than
one down bit in the health table at a time, the four-cycle skew between a
health update and its use (the decision reads the health of its own cycle,
one of the values that the specification allows), and the load ranking
itself. When a head decision and a front check pick a plane in the same
cycle, they take the same one. The 13-bit wrap of the timer is left out
because a wrapped age can only look younger, so the entry is kept.

Decisions taken while writing it:

- A head in the cycle after an accepted head is discarded, with every flit up
  to the next head, and the packet in progress is cut. Under the written
  rules the cut makes room for the new head, which reads the table at the
  edge where the first head writes (variant ``flow_table_cut``).
- An entry expires only if, besides the three written conditions, the
  adaptive VC holds no detour packet and its last detour packet left at least
  ``IDLE_GAP`` ticks ago. A detour packet is one that took the next healthy
  plane past a stored plane that was down for its group. Without this a
  colliding flow that detoured can expire the entry and move again within
  the gap (variant ``flow_table_detour``).
- A head whose stored plane is down for its own group takes the next healthy
  plane after it and leaves the entry unchanged, whether or not it owns the
  entry. The entry is re-picked only when it expires. If the owner rewrites
  the entry instead, a colliding flow of another group follows the new plane
  within the gap (variant ``flow_table_owner``).
- The exception to the flow order rule is any change of health for the
  flow's group while the flow is active. A front re-pick may send a queued
  packet to a plane other than the one that the flow's next head takes, and a
  plane that comes back up sends a detouring flow back. Both change plane
  within the gap although no plane of the flow went down at that moment. We
  found these cases while writing the check and did not run them as separate
  variants.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (2 threads)
     - Result
   * - Link credit
     - 287,134
     - 9,028,016
     - 107 s
     - no error, liveness proved
   * - Flow-table pipeline
     - 1,149,691
     - 15,354,594
     - 170 s
     - no error

Broken variants
---------------

Each variant changes one rule. The first four are the written rules of the
specification, and the last one (``link_credit_refund``) is a deliberate
error in the credit count. Every one is caught.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Caught by
   * - ``link_credit_gap``
     - an idle cycle inside a packet is ignored
     - granted packet ran dry, after 7 or 8 cycles
   * - ``link_credit_refund``
     - a discarded flit with credit is not counted as received
     - sender and receiver disagree on credits, after 5 cycles
   * - ``flow_table_cut``
     - a head one cycle after a head is accepted
     - two table operations in one cycle, after 4 or 5 cycles
   * - ``flow_table_detour``
     - expiry ignores detour packets
     - flow changed plane within the gap, after 10 cycles
   * - ``flow_table_owner``
     - the owner rewrites the entry when its plane is down
     - flow changed plane within the gap, after 12 cycles

The trace length varies by a cycle between runs because the search is
shared by two threads.

Specification changes
---------------------

The findings above call for these changes to *Altamaha-XBAR quad: ports and
registers*:

- Link credit protocol. Replace "In the cycles after ``lnk{n}_rdy`` rises"
  with "From the cycle in which ``lnk{n}_rdy`` rises", and add that
  ``lnk{n}_crd`` is zero in every cycle with ``lnk{n}_rdy`` low and that a
  sender counts every pulse seen with ``lnk{n}_rdy`` high.
- Link errors. In the definition of *without credit*, replace "the flits
  accepted on that VC" with "the flits received with credit on that VC,
  stored or discarded".
- Link errors. Add two rows. A cycle with ``lnk{n}_vld`` low while a packet
  is in progress cuts the packet. A head in the cycle after an accepted head
  cuts the packet in progress and is itself discarded, together with every
  following flit up to the next head.
- Where requests meet. The row "Two heads of one port in successive flit
  cycles" is wrong as written, because a cut lets the second head in. Its
  outcome becomes "The second head is discarded (see Link errors)".
- Plane choice, expiry. Add a fourth condition: the port's adaptive VC holds
  no detour packet, and its last detour packet left at least ``IDLE_GAP``
  ticks ago.
- Plane choice, down plane. Replace "A flow whose stored plane goes down for
  its group is moved at once to a healthy plane" with "A head whose stored
  plane is down for its group takes the next healthy plane after it in the
  order 0, 1, 2, 3, 0 and leaves the entry unchanged, whether or not it owns
  the entry".
- Plane choice, flow order. Replace "unless the old plane went down for the
  flow's group" with "unless the health of the flow's group changed on any
  plane after the flow last had no packet in the quad and no departure for
  ``IDLE_GAP`` ticks".

Bench tests
-----------

Each counterexample becomes a directed test. The tests use port 0,
``TIMER_DIV`` = 0 so that a tick is one cycle, and ``IDLE_GAP`` = 32. Labels
X and Y are two flow labels that give the same table index and different tags
under ``HASH_SEED`` = 0, with destination groups 1 and 2. Plane choice is
steered with ``pln{p}_qdepth``, and a plane is held back by withholding its
credits. Each test starts after reset, once the initial credits are in.

Idle cycle inside a packet (``link_credit_gap``)
   Stimulus: an escape head of length 4 for group 3 with the plane free, then
   ``lnk0_vld`` low for one cycle, then the remaining three body flits.
   Repeat with the idle cycle after the second and third flits, and with a
   16-flit adaptive packet.

   Expected: the packet leaves plane 3 as 4 flits in consecutive cycles. The
   flits received before the idle cycle are unchanged, the rest are fill
   flits (zero data, poison set, tail on the last). The body flits after the
   idle cycle are discarded. ``LINK_ERR`` counts one for the cut and one per
   discarded flit, and one escape credit comes back for every flit sent.

Discarded head with credit (``link_credit_refund``)
   Stimulus: an adaptive head with length field 1 and one body flit, then
   adaptive traffic that spends every credit the sender holds, for 200
   cycles, with plane credits withheld for the first 100.

   Expected: both bad flits are discarded, ``LINK_ERR`` counts 2, and two
   adaptive credits come back for them. Over the test the adaptive pulses on
   ``lnk0_crd`` equal 64 plus every flit sent. No flit is sent without
   credit, so ``LINK_ERR`` stays at 2 and no buffer write finds a full buffer.

Head after one flit (``flow_table_cut``)
   Stimulus: an adaptive head of label X with length 2, then in the next
   cycle an adaptive head of label Y with length 2, then Y's tail. Repeat with
   Y's head on the escape VC.

   Expected: X leaves as its head and one fill flit with the tail set. Y's
   head and tail are discarded, ``LINK_ERR`` counts 3 and three credits come
   back. The flow-table port assertion never sees a read and a write in one
   cycle, and ``COLLISION`` stays at 0.

Detour and expiry (``flow_table_detour``)
   Stimulus: with plane 0 down for group 2 only and plane 0 the least loaded,
   send X (goes to plane 0). Withhold adaptive credits of plane 1. Within the
   gap send Y. Wait 40 cycles with no traffic, then make plane 2 the least
   loaded and plane 1 the most, send Y again and release plane 1's credits.
   Repeat with plane 1's credits released just before the second Y head, so
   that the first Y packet has left less than a gap before.

   Expected: both Y packets collide (``COLLISION`` counts 2), take plane 1 and
   leave in order. Under the written expiry rule the second Y packet takes
   plane 2 and leaves right after the first one on plane 1. The reference
   model flags a flow whose first departure on a new plane comes less than
   ``IDLE_GAP`` ticks after its last on the old plane with no health change
   for its group.

Owner's plane goes down (``flow_table_owner``)
   Stimulus: with every plane up and plane 0 the least loaded, send X (plane
   0), then Y (collides, follows plane 0). Mark plane 0 down for group 1 only.
   Five cycles later send X, and within the gap of Y's first departure send Y.

   Expected: the second X packet takes plane 1, the next healthy plane after
   0, and the entry still holds X on plane 0. The second Y packet follows
   plane 0, and ``COLLISION`` counts 2. Under the written down-plane rule the
   entry moves to X's new plane and Y follows it within the gap although
   plane 0 is still up for group 2.
