Protocol models
===============

Two Murphi models check the parts of the quad where an ordering or credit
rule is a main job of the logic. The first covers the link credit protocol of
one port, with both VCs, escape admission, the ready output and a core reset
of the quad alone. The second follows the flow-table read and write-back
pipeline of one port cycle by cycle, with colliding flows, per-group health
and idle expiry by a drain checkpoint. Both are scaled down to the smallest
size at which requests collide.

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
the receive register at E1, holds a descriptor from E2, reads the flow table
at E3 and is decided and written back at E4. The table has a single port.
The plan gives it one stall and one bypass, and the model has only those. A
write-back that meets a read waits in the one-entry pending register, and a
read of the waiting entry is given the pending word.

What the model contains:

- Table entries with valid, tag, plane and last-seen time, and the pending
  register with its entry index, its word and whether the word is a new
  plane or a time refresh.
- The table port. A read always takes the port. A write-back that meets a
  read waits, and the waiting word is written in the next cycle without a
  read, ahead of a newer write-back, which then waits in its place. A later
  write-back of the same entry replaces the waiting word.
- Two write-backs of different entries that meet a read. A new plane is kept
  over a time refresh. Of two new planes the waiting one is kept, and the
  later head is dropped with its packet. Of two time refreshes either may be
  kept, because the documents leave that open. In every case the checkpoint
  and the waiting probe are discarded, a checkpoint promoted at that edge
  included, and a probe starts over every packet held.
- Three planes and a health bit per group and plane, changed at any edge.
- A timer that ticks at any edge.
- The adaptive buffer as a queue of packets, each with flow, plane and
  whether it was detoured or dropped. The front packet leaves whenever its
  plane serves it, after the front check against the health table. A front
  check that finds the plane down moves the packet to the next healthy
  plane. A head's pick of an empty or expired entry may take any healthy
  plane, which stands for every outcome of the load ranking.
- The drain checkpoint. The running probe keeps the number of packets held
  at its start that the VC still holds, and it completes when that number is
  zero. One completed probe waits. It becomes the checkpoint, with its start
  tick, once its completion is a gap old. A probe that completes while
  another waits keeps its completion age until it takes the wait slot. A
  running or waiting probe whose start reaches the discard age is
  discarded, and a running one starts again. The checkpoint is dropped when
  its age reaches the drop age.
- The expiry rule, the refresh of the last-seen time by every head that hits
  an unexpired entry, the collision rule and the down-plane rule.

``make model`` runs the model in three configurations. The number of packets
held counts from the receive register, so it also bounds how many heads can
follow each other in consecutive cycles.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Flows and entries
     - Packets held
     - Health table
   * - ``flow_table``
     - two flows of different groups on one entry
     - 2
     - any bit changes at any edge, at most one down
   * - ``flow_table_cuts``
     - two flows of different groups, each on an entry of its own
     - 3
     - fixed, every plane up
   * - ``flow_table_chain``
     - as ``flow_table_cuts``
     - 4
     - fixed, every plane up

Two write-backs can only be left without a cycle when they are for
different entries, since a later write-back of the same entry replaces the
waiting one. The collision configuration therefore never drops a
write-back. Three packets are the fewest for two one-flit cuts in a row
(three heads in consecutive cycles), and four are needed for three cuts.

The timer is scaled down with the gap.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Quad
     - Model
   * - ``IDLE_GAP``
     - up to 4,095 ticks
     - 1 tick
   * - Start age at which a probe is discarded
     - 4,096 ticks
     - 2 ticks
   * - Age at which the checkpoint is dropped
     - 8,191 ticks
     - 3 ticks

The model's gap stands for the largest ``IDLE_GAP``. The discard age is one
tick above it, as in the quad, so a probe that completes within a tick of
its start can still be promoted, and the drop age is twice the discard age
less one. Where a waiting probe reaches its promotion and its discard at the
same edge, the model promotes it. The documents do not order the two, and
the promotion is the case that can expire an entry. The 13-bit wrap of the
timer is left out. A wrapped entry age can only look younger, so the entry
is kept.

The model holds no tick values. Expiry only compares a last-seen tick with
the start tick of a probe, so every stored word, in the table or in the
pending register, keeps one flag for each tick it may be compared with: the
current tick and the start ticks of the running probe, the waiting probe and
the checkpoint. The flags move with the probes when one starts, waits or is
promoted, a discard clears those of the probe or checkpoint discarded, and a
tick sets the first one. The ages that are counted are the start and
completion ages of both probes, the age of the checkpoint and that of a
flow's last departure, and each saturates at the largest value compared.

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
   * - The table port sees at most one read or write per cycle
     - assertion
   * - A decision never takes a plane that is down for the head's group
     - assertion
   * - A colliding head never changes the tag or plane of an unexpired
       entry, taken with its waiting word
     - assertion
   * - A packet that leaves on the plane of its decision (not detoured and
       not moved at the front check) finds that plane in its entry, which
       is valid and unexpired
     - assertion
   * - A flow's first departure on a new plane comes at least ``IDLE_GAP``
       after its last departure on the old plane, unless the health of the
       flow's group changed while the flow was active
     - assertion
   * - Every reachable state has a rule that leads to another state
     - rumur's deadlock check

The deadlock check is rumur's default. An idle cycle is always enabled, so
it mainly shows that the guard of the cycle rule never shuts every choice
off.

A flow is active from its first head until it holds no packet in the
pipeline or the buffer and its last departure is a gap old. The interface
document excuses only a health change on one of the two planes in between,
so the model's exception is looser in two ways. It accepts a change on the
third plane, because a check per plane did not finish within fifteen
minutes. It also accepts a change that came before the last departure on
the old plane. The design needs the second. With the excuse limited to
changes on the two planes after that departure, the model fails on a plane
that goes down and comes back up while a flow has one packet queued on it.
The flow's next head is detoured during the down time, the queued packet
leaves on the plane that is up again, and the detoured one follows it on the
next plane.

To stay under five minutes a configuration leaves out some of the design:

- The collision configuration has one entry and holds two packets, so it
  has no two cuts in a row and never drops a write-back.
- The cut configurations have no collision and a fixed health table, so
  they have no detour and no front-check move.
- All leave out the escape VC, more than one down bit in the health table
  at a time, the four-cycle skew between a health update and its use (the
  decision reads the health of its own cycle, one of the values that the
  specification allows), and the load ranking itself.

Escape heads are left out because they neither read nor write the table, so
for the table an escape head after a cut head is an idle cycle. With one
down bit and three planes no head is dropped for want of a plane. A head
dropped at a double cut keeps its place in the probe count, and the cut
configurations exercise that.

Decisions taken while writing it:

- A head in the cycle after a head cut after one flit reads at the edge
  where the first head writes back. The read takes the port and the
  write-back waits. If the write-back were written in that cycle, the table
  would see two operations in one cycle (variant ``flow_table_wb``).
- A read of the waiting entry is given the pending word, also when the word
  starts to wait at the edge of the read. Given the table's word instead,
  the second head finds the entry as it was before the first head's pick,
  and its own write-back then replaces that pick. With two colliding flows
  the second flow takes the entry from the first (variant
  ``flow_table_lost_pick``).
- Of two new planes left without a cycle, the waiting one is kept and the
  later head is dropped with its packet. If the later pick is kept instead,
  which was the rule before the change, the earlier head's packet leaves on
  a plane that its entry never holds. The flow's next head, which read the
  entry in that cycle, picks another plane and leaves in the same tick
  (variant ``flow_table_newer_pick``).
- A dropped time refresh leaves a held packet out of every last-seen tick,
  so a checkpoint whose probe started between the entry's last-seen tick
  and the cut head's descriptor could expire the entry while that packet
  waits. The checkpoint and the waiting probe are therefore discarded
  whenever a write-back is dropped, and a probe over every packet held
  starts at that edge. Without the restart the model fails after 10 or 11
  cycles (variant ``flow_table_lost_refresh``).
- The discard includes a checkpoint promoted at the same edge, and the head
  that reads at that edge sees no checkpoint. If that promotion is kept, the
  model fails after 10 or 11 cycles (variant ``flow_table_restart_wins``).
- Every head that hits an unexpired entry writes the current tick back,
  including a detoured or colliding head. A probe covers only the packets
  allocated before it started, so the entry must have been seen after every
  packet that used it. If a detoured head writes nothing, a checkpoint whose
  probe started after the owner's last head expires the entry while the
  detoured packet waits, and the detoured flow's next head picks a new plane
  (variant ``flow_table_detour``).
- A waiting probe becomes the checkpoint only when its completion is at
  least ``IDLE_GAP`` ticks old. Promoted earlier, the checkpoint expires an
  entry whose last packet has just left, and the flow's next head leaves on
  another plane in the same tick (variant ``flow_table_early_promote``).
- The waiting probe's age counts from its completion, as the design now
  measures it, also for a probe that completed while another waited.
  Counting from its entry into the wait slot would only delay expiry.
- The checkpoint takes the tick at which its probe started. With the start
  tick of the probe after it, which is at or after its completion, an entry
  last seen after the probe started is taken as expired, although the probe
  did not cover its packet (variant ``flow_table_completion_tick``).
- A probe that completes while another waits is held until the waiting one
  is taken, as the plan describes, so the model keeps a count rather than a
  pointer compare. An equality compare of the launch pointer with the
  probe's pointer loses the completion when a later packet leaves during
  the wait, and the probe then completes only after the pointer has wrapped.
  That delays expiry and never breaks the flow order, so the model cannot
  show it.
- A head whose stored plane is down for its own group takes the next healthy
  plane after it and writes back only the last-seen time, whether or not it
  owns the entry. The plane is re-picked only when the entry expires. If the
  owner rewrites the plane instead, a packet that followed the old plane
  leaves while the entry holds the new one, and a colliding flow of another
  group can follow the new plane within its gap (variant
  ``flow_table_owner``).
- A packet that the front check moves takes the next healthy plane after
  its own, as a detoured head does. With a pick of any healthy plane there,
  a queued packet and the next head of its flow take different planes within
  the gap.

The earlier expiry rule, which asked for no packet and no recent departure
on the stored plane and no detoured packet in the VC, has no variant. It
passed the model's checks, and its fault is that no entry expires on a busy
port. That is a loss of adaptive choice rather than a broken safety
property, so none of the model's checks can show it.

A chain of three cuts
~~~~~~~~~~~~~~~~~~~~~

The chain configuration found a case that the documents had left open.
Flow X uses entry 0 and flow Y entry 1.

- Heads of X, X, Y and X reach the link pins in cycles 0 to 3, so each of
  the first three is cut after one flit.
- At edge 4 the entry is empty, and X's first head picks plane 0. The
  second head reads, so the pick waits and the second head is given it.
- At edge 5 the second head follows plane 0. Its time refresh meets Y's
  read and replaces the waiting pick, since both are for entry 0.
- At edge 6 Y picks plane 0 for entry 1 and meets the read of X's third
  head. Counted as a time refresh, X's word gave way to Y's pick, so entry 0
  stayed empty, and at edge 7 X's first packet left on plane 0 while the
  entry was empty (after 7 cycles). With the entry check off, the third
  head picked plane 1 and left in the same tick as X's second packet on
  plane 0.

A write-back that replaces a waiting new plane of its own entry now counts
as a new plane, because the table does not hold that plane yet. The
specification and the interface document state it, the design follows it,
and variant ``flow_table_replaced_pick`` restores the earlier reading and
fails in this way.

Results
-------

The figures below come from one run of ``make model`` after the change for
the chain of three cuts, on a machine that was busy with layout runs, so the
times are longer than on an idle one. The whole run, compilation included,
took 5 minutes 5 seconds.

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
     - 150 s
     - no error, liveness proved
   * - Flow table, collision
     - 1,702,051
     - 21,749,758
     - 213 s
     - no error
   * - Flow table, two cuts
     - 918,775
     - 6,388,494
     - 38 s
     - no error
   * - Flow table, chain of three cuts
     - 3,033,175
     - 24,889,398
     - 106 s
     - no error

Before the pending register the flow-table model had 600,581 states. The
collision configuration has nearly three times as many, mainly from the
waiting word and the ages of the probes and the checkpoint. A single
configuration with a third flow on a second entry, three packets held and
health changes did not finish within ten minutes, which is why the model
runs in configurations.

Broken variants
---------------

Each variant changes one rule. ``link_credit_refund``,
``flow_table_early_promote`` and ``flow_table_completion_tick`` are
deliberate errors, in the credit count and in the checkpoint.
``flow_table_newer_pick`` restores the double-cut rule from before the
change, ``flow_table_replaced_pick`` the earlier reading of a replaced
pick, and the others drop a rule of the design. ``flow_table_replaced_pick``
runs on the chain configuration, the three variants before it on the
two-cut configuration and the other flow-table variants on the collision
configuration. Every one is caught.

``flow_table_newer_pick`` also turns off the entry check, which it breaks at
the first departure of the lost pick's packet, and its run must end on the
flow order.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Caught by
   * - ``link_credit_gap``
     - an idle cycle inside a packet is ignored
     - granted packet ran dry, after 7 to 9 cycles
   * - ``link_credit_refund``
     - a discarded flit with credit is not counted as received
     - sender and receiver disagree on credits, after 5 cycles
   * - ``flow_table_wb``
     - a write-back that meets a read is written in the same cycle
     - two table operations in one cycle, after 4 cycles
   * - ``flow_table_lost_pick``
     - a read of the waiting entry is given the table's word
     - colliding head moved the stored flow, after 5 or 6 cycles
   * - ``flow_table_detour``
     - a detoured head does not write back the last-seen time
     - flow changed plane within the gap, after 11 cycles
   * - ``flow_table_owner``
     - the owner rewrites the entry when its plane is down
     - packet left on a plane that its entry does not hold, after
       6 or 7 cycles
   * - ``flow_table_early_promote``
     - a waiting probe becomes the checkpoint before its completion is a gap
       old
     - flow changed plane within the gap, after 9 or 10 cycles
   * - ``flow_table_completion_tick``
     - the checkpoint takes the start tick of the probe after it instead of
       its own
     - packet left on a plane that its entry does not hold, after
       7 or 8 cycles
   * - ``flow_table_lost_refresh``
     - a dropped write-back leaves the checkpoint and the probes alone
     - packet left on a plane that its entry does not hold, after
       10 or 11 cycles
   * - ``flow_table_restart_wins``
     - a checkpoint promoted at the edge of a dropped write-back is kept
     - packet left on a plane that its entry does not hold, after
       10 or 11 cycles
   * - ``flow_table_newer_pick``
     - of two new planes the later is kept and the waiting one dropped
     - flow changed plane within the gap, after 7 cycles
   * - ``flow_table_replaced_pick``
     - a write-back that replaces a waiting new plane counts as a time
       refresh
     - packet left on a plane that its entry does not hold

The flow-table cycle counts are the range seen over three runs. The trace
length varies between runs because the search is shared by two threads.

One trace of ``flow_table_newer_pick`` runs as follows, all within one
tick. Heads of flow X, flow Y and X again reach the link pins in cycles 0
to 2, so the first two are cut after one flit. At edge 4 X's first head
picks plane 0 for its empty entry and waits, because Y reads. At edge 5 Y
picks plane 0 for its own entry while X's second head reads. The variant
keeps Y's pick and drops X's, so the second head is given the empty entry,
and X's first packet leaves on plane 0. At edge 6 the second head picks
plane 1, and its packet leaves at edge 7. With the rule of the documents
Y's head is dropped with its packet, X's pick waits and is written, and the
second head follows plane 0.

Specification changes
---------------------

The findings above were adopted into *Altamaha-XBAR quad: ports and
registers*:

- Link credit protocol. Credits may start in the cycle in which
  ``lnk{n}_rdy`` rises, ``lnk{n}_crd`` is zero while ``lnk{n}_rdy`` is low,
  and a sender counts every pulse that it sees with ``lnk{n}_rdy`` high.
- Link errors. A flit is *without credit* when the credits returned on its VC
  do not exceed the flits received with credit on that VC, stored or
  discarded. A cycle without a flit while a packet is in progress cuts the
  packet.
- Plane choice, expiry. The detour conditions were adopted and have since
  been replaced by the drain checkpoint, under which a detoured or colliding
  head refreshes the last-seen time.
- Plane choice, down plane. A head whose stored plane is down for its group
  takes the next healthy plane after it in the order 0, 1, 2, 3, 0 and writes
  back only the last-seen time, whether it owns the entry or collides with it.
  A waiting packet whose plane goes down, at the front check or through a
  withdrawn request, moves to the next healthy plane in the same order.
- Plane choice, flow order. The exception is a change in the health of the
  flow's group on one of the two planes in between.
- Where requests meet. A head in the cycle after a head cut after one flit is
  accepted. If it is adaptive, it reads the table in that cycle.

The model first proposed to discard the second head. The design keeps the
head and gives the table port to its read. The first head's write-back was
then dropped, which could lose a pick. The design now keeps that write-back
in a pending register, writes it in the next cycle without a read and
forwards it to a read of its entry, and it settles two write-backs that are
left without a cycle as described above. It also measures the waiting
probe's age from its completion. The model follows both points, and every
configuration passes, the chain of three cuts after the change described
under `A chain of three cuts`_.

The words "in between" of the flow order rule now say that a health change
counts from the arrival of the flow's last packet that left on the old
plane, which the design needs.

Bench tests
-----------

Each counterexample of a design rule becomes a directed test. The tests use
port 0, ``TIMER_DIV`` = 0 so that a tick is one cycle, and an ``IDLE_GAP`` of
32 or more. Labels X and Y are two flow labels that give the same table index
and different tags under ``HASH_SEED`` = 0, with destination groups 1 and 2. Plane choice is
steered with ``pln{p}_qdepth``, and a plane is held back by withholding its
credits. Each test starts after reset, once the initial credits are in.

Variants ``flow_table_early_promote`` and ``flow_table_completion_tick`` are
errors in the checkpoint rather than dropped rules, so they have no directed
test of their own. Every directed head is checked against the expiry window
of the reference model in ``model/quad_model.py`` instead.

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

Head after one flit (``flow_table_wb``)
   Stimulus: with plane 0 the least loaded and planes 0, 1 and 3 down for
   group 2, an adaptive head of label X for group 1 with length 2 and no
   second flit, then in the next cycle an adaptive head of label Y for group
   2 with length 2 and its tail. Repeat with a fresh label X2 whose head is
   followed in the next cycle by an escape head, then send a head of a label
   Z that collides with X2. After the gap, send X again.

   Expected: X leaves plane 0 as its head and one fill flit with the tail
   set, and ``LINK_ERR`` counts one for the cut. Y is accepted and reads the
   entry in the cycle of X's write-back, which waits and is forwarded to the
   read, so Y collides with X's entry and, with plane 0 down for group 2,
   follows plane 2 without writing it. After the escape head X2's write-back
   is kept, and Z collides and follows plane 0. A second head of Y collides
   again, and the last X finds its own entry and follows plane 0, so
   ``COLLISION`` counts 3. A credit comes back for every flit sent, and the
   flow-table port assertion never sees a read and a write-back in one
   cycle.

Detour and expiry (``flow_table_detour``)
   Stimulus: with plane 0 down for group 2 only and plane 0 the least loaded,
   send X (goes to plane 0). Withhold adaptive credits of plane 1. Within the
   gap send Y. Wait 40 cycles with no traffic, then make plane 2 the least
   loaded and plane 1 the most, send Y again and release plane 1's credits.
   Repeat with plane 1's credits released just before the second Y head, so
   that the first Y packet has left less than a gap before.

   Expected: both Y packets collide (``COLLISION`` counts 2), take plane 1 and
   leave in order. If the first Y head did not refresh the entry, the entry
   could expire while that packet waits, and the second Y packet would take
   plane 2 and leave ahead of the first one, or right after it in the
   repeat. The bench flags a flow whose first departure on a new plane comes
   less than ``IDLE_GAP`` ticks after its last on the old plane with no health
   change for its group on either plane.

Owner's plane goes down (``flow_table_owner``)
   Stimulus: with every plane up and plane 0 the least loaded, send X (plane
   0), then Y (collides, follows plane 0). Mark plane 0 down for group 1 only.
   Five cycles later send X, and within the gap of Y's first departure send Y.

   Expected: the second X packet takes plane 1, the next healthy plane after
   0, and the entry still holds X on plane 0. The second Y packet follows
   plane 0, and ``COLLISION`` counts 2. If the owner rewrote the entry, it
   would move to X's new plane and Y would follow it within the gap although
   plane 0 is still up for group 2.

Cut head around a checkpoint promotion (``flow_table_lost_refresh``)
   Stimulus: part of the collisions run, with the gaps and dividers given
   here. Plane 0 is the only healthy plane for group 13 and plane 1 is the
   least loaded. Plane 0 starts with 17 adaptive credits and holds back its
   returns. A head of a fresh label X for group 13 takes plane 0 and leaves.
   After a delay a second head of X for group 13 is cut after one flit by a
   third head of X for group 14, which has every plane up. Plane 0's credits
   are released once the third head has been decided. The delay steps one
   cycle at a time from 2 cycles up to 16, 28 and 40 cycles, with
   ``IDLE_GAP`` of 1, 4 and 3 and ``TIMER_DIV`` of 0, 0 and 2 (159 steps).
   The pair therefore meets a checkpoint promotion at every phase of the
   tick, including the edge of the dropped write-back
   (``flow_table_restart_wins``).

   Expected: every packet of X takes plane 0. If a checkpoint expired the
   entry while the second packet waited, the third head would take plane 1
   and could leave ahead of it.

Pick lost to a one-flit cut (``flow_table_lost_pick``)
   Stimulus: part of the link_errors run, on port 1 with ``IDLE_GAP`` of 400. An adaptive head of a
   fresh flow A, of length 2 and then 16, finds its entry empty with plane y the least loaded. It is
   cut after one flit by a head of another entry in the next cycle. Another plane is then made the
   least loaded, and A's next packet arrives 68 cycles after the first.

   Expected: both packets of A leave plane y, the first with its fill flits. The flow-order rule
   has no exception for a pick that was not written.

Second cut in a row
   Stimulus: part of the link_errors run, on port 3 with ``IDLE_GAP`` of 300. Adaptive heads of
   fresh flows A and B and of a flow C whose group is up on plane 2 alone arrive in cycles 0, 1 and
   2 with plane 0 the least loaded, and A and B are cut after one flit. Plane 1 is then made the
   least loaded, and the next packets of A and B arrive 40 and 60 cycles after A's head. Two more
   rounds first send A, and then B, alone to plane 3, so that its head in the chain only refreshes
   its entry. A last round cuts C as well, by a head in cycle 3.

   Expected: B's packet is dropped and counted in ``DROP``, A's leaves plane 0 with its fill flit,
   and A's next packet follows it to plane 0 while B's takes plane 1. A new plane is kept over a
   time refresh, so when A or B refreshes, both packets of the chain leave, the refreshing flow on
   plane 3 and the other on plane 0, and their next packets follow them. In the last round C's new
   plane meets A's, so C's packet is dropped too. A design that keeps the later of two new planes
   moves A within the gap and delivers the packets that should be dropped.

Replaced pick in a chain of cuts (``flow_table_replaced_pick``)
   Stimulus: part of the link_errors run, on port 2 with ``IDLE_GAP`` of 300. Adaptive heads of a
   fresh flow X, of X again, of a fresh flow Y on another entry and of a fourth flow arrive in
   cycles 0 to 3 with plane 0 the least loaded, and the first three are cut after one flit. The
   fourth head is X, a flow that collides with X's entry, or a flow of a third entry whose group is
   up on plane 2 alone. Plane 1 is then made the least loaded, and X's next packet arrives 40 cycles after X's
   first head.

   Expected: Y's packet is dropped and counted in ``DROP``, and every packet of X leaves plane 0.
   The colliding flow follows plane 0 and is counted in ``COLLISION``, and the flow of the third
   entry takes plane 2. A design that counts the replaced pick as a time refresh delivers Y's packet
   instead, and when the fourth head is of the third entry it leaves X's entry empty, so X's next
   packet moves to plane 1 within the gap.

Health window at its edge
   Stimulus: part of the link_errors run, on port 1. Flow S holds plane 2, and its next packet
   arrives alone, then behind a 2-flit packet whose request waits while a 16-flit packet of port 0
   holds plane 2, and then behind a 3-flit packet that waits in the same way. Plane 2 goes down for
   S's group in a cycle t that steps one cycle at a time from before S's head to after its grant
   (51 steps). The steps run twice, with S's group up on every plane and on plane 2 alone.

   Expected: every S leaves plane 2 with its head at the plane pins by cycle t + 11 and from a head
   that reached the link pins before cycle t + 4, or else moves to plane 3, or is dropped and
   counted in ``DROP`` when plane 2 is its group's only plane. The design's latest departure on
   plane 2 comes at cycle t + 10, behind the 3-flit packet.

Expiry bound on an idle port
   Stimulus: part of the collisions run, on port 2. X leaves plane 0 from an idle port, and Y, on
   X's entry with another tag, arrives 136 cycles later with plane 2 the least loaded, past the
   bound of 2 x (50 + 8) + 2 ticks for an ``IDLE_GAP`` of 50. Eight rounds step X by 7 cycles
   through the phase of the port's probes. Six more rounds use an ``IDLE_GAP`` of 300, with Y 850
   cycles after X.

   Expected: every Y finds the entry expired, takes plane 2 and is not counted in ``COLLISION``.

Probe older than the timer
   Stimulus: part of the collisions run, with ``IDLE_GAP`` of 4,095. Planes 1 and 2 return no
   credits. Packet A of port 3 waits on plane 1 for 8,300 cycles, so the probe that covers it
   starts more than 8,192 ticks before it can become the checkpoint. Flow F arrives behind A for
   plane 2 and is still held when its next head arrives, a gap and 100 cycles after A left, with
   plane 3 the least loaded.

   Expected: F still has a packet in the VC, so its entry has not expired and the next head takes
   plane 2. A checkpoint whose age wrapped would expire the entry and send the head to plane 3.
