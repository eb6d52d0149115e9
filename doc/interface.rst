Altamaha-XBAR quad: ports and registers
=======================================

The quad receives four 256-bit link ports, buffers each port's two virtual
channels (VCs), chooses a fabric plane for every packet and forwards up to
four flits a cycle to four plane outputs. This document gives what is seen at
the quad's pins and registers, in enough detail to verify the quad from its
pins alone. Cycle numbers below count rising edges of ``clk``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Used by
   * - ``clk``
     - pin
     - 1.111 ns (900 MHz) in ``func``, 10 ns in ``shift``
     - every port except ``s_axi_*``
   * - ``axi_clk``
     - ``clk`` divided by two inside the quad
     - 2.222 ns
     - the ``s_axi_*`` ports

``axi_clk`` is not a pin. Its rising edges coincide with every second rising
edge of ``clk``. ``axi_phase`` is a registered output on ``clk`` that is high
in each ``clk`` cycle that ends with a rising edge of ``axi_clk``. An AXI
master therefore samples ``axi_phase`` just before a ``clk`` edge and treats
that edge as an AXI edge when the sampled value is 1. The AXI master drives
and samples ``s_axi_*`` only at AXI edges.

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
synchronizers, so a reset must be held low for at least four ``clk`` cycles.
At power-up both resets must be asserted.
The ``axi_clk`` divider stops only while both resets are low and the AXI
channel logic has been cleared, so ``axi_phase`` can still pulse in the first
8 cycles after both resets are low. During a reset of one domain alone it
keeps running.

Modes: ``func`` has ``test_mode`` = 0 and ``scan_en`` = 0. ``shift`` has
``test_mode`` = 1 and ``scan_en`` = 1, at 100 MHz, and shifts the 24 scan
chains from ``scan_in[23:0]`` to ``scan_out[23:0]``. In ``shift`` the AXI
logic is clocked by ``clk``. Functional behaviour below applies to ``func``.

Ports
-----

``n`` is the link port (0 to 3) and ``p`` the plane (0 to 3). All ports
except ``s_axi_*`` are sampled or launched on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``lnk{n}_vld``
     - in
     - 1
     - flit valid
   * - ``lnk{n}_vc``
     - in
     - 1
     - VC of the flit, 0 adaptive, 1 escape
   * - ``lnk{n}_data``
     - in
     - 256
     - flit data
   * - ``lnk{n}_sb``
     - in
     - 16
     - flit sideband
   * - ``lnk{n}_crd``
     - out
     - 2
     - credit pulses, bit 0 adaptive, bit 1 escape
   * - ``lnk{n}_rdy``
     - out
     - 1
     - receiver ready
   * - ``lnk{n}_sender_rdy``
     - in
     - 1
     - sender ready, low while the link sender is in reset
   * - ``pln{p}_vld``
     - out
     - 1
     - flit valid
   * - ``pln{p}_vc``
     - out
     - 1
     - VC of the flit
   * - ``pln{p}_data``
     - out
     - 256
     - flit data
   * - ``pln{p}_sb``
     - out
     - 16
     - flit sideband
   * - ``pln{p}_rdy``
     - out
     - 1
     - sender ready, low while the quad's core is in reset
   * - ``pln{p}_receiver_rdy``
     - in
     - 1
     - plane ready, low while the plane's receiver is in reset
   * - ``pln{p}_crd``
     - in
     - 2
     - credit pulses from the plane, bit 0 adaptive, bit 1 escape
   * - ``pln{p}_qdepth``
     - in
     - 6
     - queue depth reported by the plane, sampled every cycle
   * - ``hlth_vld``
     - in
     - 1
     - health update valid
   * - ``hlth_plane``
     - in
     - 2
     - plane of the update
   * - ``hlth_group``
     - in
     - 6
     - destination group of the update
   * - ``hlth_up``
     - in
     - 1
     - new state, 1 up, 0 down
   * - ``hlth_rdy``
     - out
     - 1
     - health table ready
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - AXI4-Lite slave: ``awvalid``, ``awready``, ``awaddr[11:0]``,
       ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``,
       ``bready``, ``bresp[1:0]``, ``arvalid``, ``arready``,
       ``araddr[11:0]``, ``rvalid``, ``rready``, ``rdata[31:0]``,
       ``rresp[1:0]``
   * - ``axi_phase``
     - out
     - 1
     - high in a ``clk`` cycle that ends with an ``axi_clk`` edge
   * - ``clk``, ``rst_n``, ``axi_rst_n``
     - in
     - 1
     - clock and resets
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24
     - scan chain ends

Flit format
-----------

A packet is 2 to 16 flits sent in consecutive cycles on one VC. The head
flit's data bits [63:0] are the flow label. The sideband is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - head
     - first flit of a packet
   * - 1
     - tail
     - last flit of a packet
   * - 6:2
     - length
     - packet length in flits (head flit only), legal values 2 to 16
   * - 12:7
     - group
     - destination group (head flit only)
   * - 13
     - poison
     - the flit's data is not to be trusted
   * - 15:14
     - user
     - carried unchanged unless the flit is poisoned

On the plane side the quad forwards data and sideband unchanged, with two
exceptions. The head and tail bits always give the packet's real framing. A
flit that the quad could not correct or did not receive has the poison bit set
and may carry other data and user bits (see `Link errors`_ and
`Buffer errors and error injection`_).

Link credit protocol
--------------------

Each link port has 64 buffer slots per VC. The quad advertises 64 credits on
the adaptive VC and 48 on the escape VC, and holds 16 escape slots back so
that an escape packet is admitted only with room for itself and one more
packet of the maximum length.

- ``lnk{n}_rdy`` is low while the core is in reset and during the flow-table
  clear that follows it (256 cycles). It rises within 300 cycles of
  ``rst_n`` rising.
- Each high bit of ``lnk{n}_crd`` in a cycle is one credit for that VC.
  ``lnk{n}_crd`` is zero whenever ``lnk{n}_rdy`` is low, and a sender counts
  every pulse it sees with ``lnk{n}_rdy`` high. Starting in the cycle in
  which ``lnk{n}_rdy`` rises or later, the quad first returns the initial 64
  adaptive and 48 escape credits, then one credit for each flit that it frees
  or discards. At most one credit per VC is returned per cycle, so returns can
  trail the freed slots.
- A sender uses one credit per flit. It starts a packet only when it holds
  credits for all the packet's flits, then sends them in consecutive cycles
  on one VC.
- A sender that sees ``lnk{n}_rdy`` low clears its credit counts and abandons
  the packet in progress. While ``lnk{n}_rdy`` is low the quad ignores
  ``lnk{n}_vld`` and returns no credits.

The sender drives ``lnk{n}_sender_rdy`` the same way. It is low while the
sender is in reset, for at least 4 cycles at a time, and the sender starts
with no credits when it rises.

- The quad ignores ``lnk{n}_vld`` in every cycle in which
  ``lnk{n}_sender_rdy`` is low. A packet in progress when it falls is cut
  (see `Link errors`_).
- When ``lnk{n}_sender_rdy`` falls, the quad takes back every credit that it
  had returned and that the sender had not used. Pulses on ``lnk{n}_crd``
  in the cycle in which it falls and in the next cycle are taken back too,
  and no credit is returned from the second cycle after it falls until it
  rises again.
- From the second cycle after ``lnk{n}_sender_rdy`` rises, the quad returns
  one credit for every slot that the sender may fill: 64 adaptive and 48
  escape credits less the flits still held in each VC, then one credit for
  each flit that it frees or discards. Flits already in the buffers are not
  affected and leave as usual.

Link errors
-----------

The receive stage checks every flit before it reaches a buffer or the flow
table. The next expected flit of a packet in progress is on the same VC, has
the head bit clear, and has the tail bit set exactly when it is the packet's
last flit by length. A flit is *without credit* if the credits returned on its
VC in earlier cycles do not exceed the flits received with credit on that VC
in earlier cycles, whether they were stored or discarded.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A head with a length outside 2 to 16, without credit, or (escape) with
       fewer free escape slots than its length plus 16
     - The head is discarded, and so is every following flit up to the next
       head flit.
   * - A head while no packet is in progress, passing the checks above
     - The packet is accepted.
   * - A flit that is not the expected next flit of the packet in progress
       (other VC, head bit set, wrong tail bit, or without credit)
     - The packet in progress is *cut*. The flit is then judged again as if
       no packet were in progress.
   * - A cycle without a flit while a packet is in progress
     - The packet in progress is cut.
   * - A body flit while no packet is in progress
     - The flit is discarded.

A cut packet still leaves the quad at its full length, because its head may
already have been granted to a plane under cut-through. Flits after the cut
are replaced by fill flits, which have zero data and a sideband of zeros
apart from the poison bit and the tail bit of the last flit. The counter
``LINK_ERR`` of the port counts one for each discarded flit and one for each
cut packet. A credit is returned for every
flit that arrived with a credit, whether it was stored or discarded, and none
for a flit without credit. A fill flit uses no slot and no credit.

Plane outputs
-------------

- Each plane output carries at most one flit per cycle. The flits of a packet
  leave on consecutive cycles on one plane, with ``pln{p}_vc`` equal to the
  packet's VC on the link.
- The quad starts a packet on VC v of plane p only when it holds at least
  16 credits for that VC, the maximum packet length, whatever the length of
  the packet. It counts the pulses on ``pln{p}_crd[v]`` (at most 127
  outstanding per VC) and spends one per flit. Because every packet waits for
  the same balance, a stream of short packets cannot hold a long packet back
  on a plane that returns credits slowly.
- ``pln{p}_rdy`` is low while the core is in reset and during the flow-table
  clear, and it rises within 2 cycles of ``lnk{n}_rdy``. The quad ignores
  ``pln{p}_crd`` while ``pln{p}_rdy`` is low and starts from zero credits,
  so a plane sends its initial credits after ``pln{p}_rdy`` rises.
- ``pln{p}_receiver_rdy`` is the plane's own ready. It is low while the
  plane's receiver is in reset, for at least 4 cycles at a time. From the
  second cycle after it falls until it rises, the quad ignores
  ``pln{p}_crd`` and holds zero credits for plane p, so no packet starts on
  the plane, and the plane sends its initial credits after it rises.
- A packet that is leaving on plane p when ``pln{p}_receiver_rdy`` falls is
  abandoned. Its flits are still read from the buffer and their link credits
  returned, but from the third cycle after the fall ``pln{p}_vld`` stays low
  for the rest of that packet, even if the ready rises again before its end.
  Before the third cycle after the fall its flits may or may not be driven.
  Flits driven before then reach a plane in reset, which discards them.
- A packet granted on plane p in the cycle after ``pln{p}_receiver_rdy``
  falls is abandoned whole. None of its flits is driven, its link credits are
  returned, and it is counted in neither ``DROP`` nor ``PKT_OUT``.
- ``pln{p}_qdepth`` is ranked in plane choice only (see below).

Plane choice
------------

Escape packets go to plane ``group mod 4``. Adaptive packets are spread by
flow. Each port hashes the flow label into its own 256-entry flow table,
which stores the plane, a tag and a last-seen time for each entry. The hash
of a label ``L`` with seed ``S`` (register ``HASH_SEED``) is:

- ``y = (L[63:32] ^ S) + L[31:0]``, a 32-bit sum that drops its carry out
- index ``= y[7:0] ^ y[15:8] ^ y[23:16] ^ y[31:24]``, tag ``= y[31:16]``

The carries of the sum make the seed change which flows share an entry, not
only where they land. A write to ``HASH_SEED`` moves flows to other entries,
so the flow-order rule does not hold across it.

Time is counted in ticks of ``TIMER_DIV`` + 1 cycles on a 13-bit timer.
Every adaptive head that finds a valid, unexpired entry writes the current
tick into it as the last-seen time, and a head that picks a plane writes the
plane, the tick and its tag. For an adaptive head whose entry is valid with
a matching tag, the packet keeps the stored plane unless the entry has
*expired*. An entry expires only once the flows on it have no packet left in
the port's adaptive VC and the last of them left at least ``IDLE_GAP`` ticks
ago. Departures of other flows, to any plane, do not hold an entry back.

The ingress proves a departure with a drain checkpoint. A probe notes the
current tick and the packets then held by the adaptive VC, and it completes
when the last of them has left (granted, or dropped at the front check). The
next probe starts at once, or when the waiting probe has been taken, since
only one completed probe waits at a time. A waiting probe that completed at
least ``IDLE_GAP`` ticks ago becomes the checkpoint, and an entry has expired
when its last-seen tick is earlier than the tick at which the checkpoint's
probe started. A probe whose start is 4,096 ticks old is discarded, and a
running one starts again. A checkpoint is discarded when its age reaches
8,191 ticks. As a result:

- An entry never expires within ``IDLE_GAP`` ticks of the departure of a
  packet that was counted in it.
- If every packet leaves the adaptive VC within ``H`` ticks of its arrival,
  an entry has expired at most ``2 x (IDLE_GAP + H) + 2`` ticks after its
  last-seen time. A dropped write-back (see `Where requests meet`_) restarts
  this time for every entry of the port. The bound holds while
  ``IDLE_GAP + H`` is below 4,096 ticks. With a larger ``IDLE_GAP + H``,
  entries may never expire.

An empty or expired entry is given the healthy plane of lowest load. The load
ranks first the number of the quad's read paths that hold or queue the plane
and then the plane's reported ``pln{p}_qdepth``. Ties go to the first tied
plane at or after plane (n + c) mod 4 in the order 0, 1, 2, 3, where c is a
2-bit count that is 0 after a core reset and advances with each lowest-load
pick of port n. Ages are taken modulo the 13-bit timer, so an entry idle
for more than 8,192 ticks can look recent and keep its plane.

The following rules are observable at the pins:

- Flow order. Packets of one flow (same port, label and VC) leave in the
  order they arrived. A flow's first departure on a new plane comes at least
  ``IDLE_GAP`` ticks after its last departure on the old plane, unless the
  health of the flow's group changed on one of the two planes after that last
  packet on the old plane arrived.
- Health. A packet leaves only on a plane marked up for its group, apart from
  the window given under `Health table`_.
- Collisions. A head whose entry is valid, unexpired and holds another tag
  collides. It follows the stored plane and refreshes only the last-seen
  time, so the stored flow keeps its plane. If the stored plane is down for
  the colliding head's group, the head takes the next healthy plane after it
  in the order 0, 1, 2, 3, 0 and refreshes only the last-seen time.
  ``COLLISION`` counts each colliding head.
- Down plane. A head whose entry is valid and unexpired, and whose stored
  plane is down for its group, is detoured to the next healthy plane after
  the stored one in the order 0, 1, 2, 3, 0 and refreshes only the
  last-seen time, whether it owns the entry or collides with it. A packet that is waiting in
  a buffer is checked again when it reaches the front, and a waiting request
  whose plane goes down is withdrawn and checked again. Such a packet moves to
  the next healthy plane in the same order, so a flow's waiting and later
  packets keep one plane.
- No plane. A packet with no healthy plane for its group (for escape, its
  fixed plane down) is dropped and counted in ``DROP``. Its slots are freed
  and credited as they are read.

Health table
------------

The health table holds one bit for each of 4 planes and 64 groups, 1 for up.
Core reset sets every bit to 1. While ``hlth_rdy`` is high, a cycle with
``hlth_vld`` high writes ``hlth_up`` into the bit of ``hlth_plane`` and
``hlth_group``. ``hlth_rdy`` is low while the core is in reset and during the
flow-table clear, and updates are then ignored. It rises within 2 cycles of
``lnk{n}_rdy``. The health source replays its table when ``hlth_rdy`` rises.
The table is also readable and writable through the ``HEALTH`` registers.

An update in cycle t is used by the plane decision of every head that
reaches the link pins in cycle t + 4 or later. A packet whose head reaches the
plane pins after cycle t + 11 leaves only on a plane that the update left up
for its group, also when it was decided before the update. An earlier packet
may still leave on a plane that the update took down.

Buffer errors and error injection
---------------------------------

Every flit written into a VC buffer carries a SEC-DED code over each 64-bit
data lane and over the sideband. A single-bit error in a lane, the sideband
or their check bits is corrected. A double-bit error sets the poison bit of
that flit only. Framing never depends on buffer contents, so packet lengths,
head and tail bits and the plane choice are unaffected. ``ECC_CORR`` counts
flits with a corrected error and no uncorrectable one, and ``ECC_UNCORR``
counts flits poisoned by an uncorrectable buffer error. A flit that bypasses
the buffer carries no error. The data and user bits of a poisoned flit may be
wrong, but its framing, length and group are kept.

``ERR_INJ`` flips one or two bits of a flit as it is written into one VC
buffer. While it is armed, that VC bypasses nothing, so the next flits of that
VC are written to the buffer. Every write with arm set starts a new shot, also
when the register is already armed. The shot skips ``skip`` written flits of
the selected port and VC and then corrupts the next one, after which ``arm``
clears. The flits counted are those that reach the link pins in the cycle in
which ``s_axi_bvalid`` rises for the write or later.

With double set and equal bit numbers, one bit is flipped. Word values 5 to 7
and check-word bits 63:54 change nothing, and the shot still fires and clears
``arm``.

A write replaces a shot that has not fired. The old shot can still corrupt a
flit that reaches the link pins two or more cycles before ``s_axi_bvalid``
rises for the new write, but never a later one, and its hit does not clear
the arm of the new write. A write with arm clear ends a shot in the same way.

After a write with arm set, a read of ``ERR_INJ`` returns ``arm`` as 1 until
the shot fires. A read whose ``s_axi_rvalid`` rises 4 or more cycles after the
corrupted flit reached the link pins returns 0, and an earlier read returns 1.

Reset behaviour
---------------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low
     - Within 3 cycles every ready output is low, every plane output is idle
       (``pln{p}_vld`` low), no credits are returned and all inputs except
       ``s_axi_*`` are ignored. Packets held in the quad are lost.
       Configuration, counters and the health table return to their reset
       values.
   * - ``rst_n`` high again
     - The flow tables are cleared (256 cycles). Then the ready outputs rise
       and the initial link credits follow.
   * - AXI access in flight when ``rst_n`` falls
     - Completes with OKAY or SLVERR. The reset undoes any write in it.
   * - AXI access while the core is in reset
     - Completes with SLVERR and has no effect, also outside the map.
   * - AXI access in the first cycles after ``rst_n`` rises
     - An access whose address arrives within 4 ``clk`` cycles of ``rst_n``
       rising either completes with SLVERR and no effect, or completes
       normally. Later accesses complete normally.
   * - ``axi_rst_n`` low
     - The AXI handshake in flight is abandoned. ``s_axi_awready``,
       ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
       ``s_axi_rvalid`` are low within 2 AXI cycles and stay low while the
       reset lasts. A write whose address and data were both accepted may or
       may not have taken effect. Traffic, configuration and counters are
       unaffected.
   * - ``axi_rst_n`` high again
     - Accesses complete normally from the first AXI cycle in which the slave
       shows ready.

AXI4-Lite registers
-------------------

The slave handles one access at a time. When a read and a write are both
waiting, the order is free. Every register is a 32-bit word, and address bits
1:0 are ignored. A write with ``wstrb`` other than ``4'hF`` returns SLVERR
and has no effect, also outside the map. Any other access outside the map
returns DECERR, and a read of it returns 0. A write to a read-only register
returns OKAY and has no effect. Every register below is in the core domain. A
write is in effect for every head that reaches the link pins in the cycle in
which ``s_axi_bvalid`` rises for it or later.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x414C5851
     - identification
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 ready (flow-table clear done)
   * - 0x008
     - ``HASH_SEED``
     - RW
     - 0
     - seed of the flow hash
   * - 0x00C
     - ``IDLE_GAP``
     - RW
     - 64
     - bits 11:0, idle gap in timer ticks
   * - 0x010
     - ``TIMER_DIV``
     - RW
     - 255
     - bits 15:0, a tick is ``TIMER_DIV`` + 1 cycles
   * - 0x014
     - ``ERR_INJ``
     - RW
     - 0
     - 1:0 port, 2 VC, 5:3 word (0 to 3 data lane, 4 check word), 11:6 first
       bit, 17:12 second bit, 18 double, 22:19 skip, 31 arm
   * - 0x100 + 0x20 n
     - ``PKT_IN``
     - RW
     - 0
     - packets accepted on port n
   * - 0x104 + 0x20 n
     - ``LINK_ERR``
     - RW
     - 0
     - link errors on port n
   * - 0x108 + 0x20 n
     - ``DROP``
     - RW
     - 0
     - packets dropped on port n for no healthy plane, or for a new plane
       that the flow table had no cycle to write (see `Where requests meet`_)
   * - 0x10C + 0x20 n
     - ``COLLISION``
     - RW
     - 0
     - colliding heads on port n
   * - 0x110 + 0x20 n
     - ``ECC_CORR``
     - RW
     - 0
     - corrected flits on port n
   * - 0x114 + 0x20 n
     - ``ECC_UNCORR``
     - RW
     - 0
     - flits poisoned by an uncorrectable buffer error on port n
   * - 0x200 + 0x10 p
     - ``PKT_OUT``
     - RW
     - 0
     - packets whose head flit was driven on plane p
   * - 0x300 + 8 p + 4 w
     - ``HEALTH``
     - RW
     - 0xFFFFFFFF
     - bit i is group 32 w + i of plane p (w = 0, 1)

Bits outside the listed fields read 0 and ignore writes. Counters are 32
bits and wrap. Any write to a counter clears it. Data bits of the check word
in ``ERR_INJ`` are laid out as lane check bits 8 l + 7 : 8 l for lane l,
sideband 47:32 and sideband check bits 53:48.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two read paths request one plane
     - The allocator grants one. An escape request wins over an adaptive one.
       Among requests of one VC, the one that has lost more allocation
       cycles since it reached the front of its queue wins, and a priority
       that rotates once per granting cycle breaks ties. Requesters that
       contend at every packet boundary therefore take turns, whatever the
       packet lengths and the grants on other planes. An eligible request
       of a VC is granted after at most three further grants of its plane to
       other requests of that VC.
   * - AXI write to ``HEALTH`` and a health update on a bit of that word in
       the same cycle
     - The health update wins for its bit; the other bits take the AXI data.
   * - AXI write to a counter and an event in the same cycle
     - The counter is cleared and the event is lost.
   * - AXI read of a counter as it counts
     - Returns the value before or after the event (order free).
   * - AXI access during a core reset
     - SLVERR, no effect (see `Reset behaviour`_).
   * - AXI write to ``ERR_INJ`` with arm set in the cycle an earlier shot
       fires
     - The write starts a new shot, and the earlier shot's hit does not clear
       arm, which reads back set until the new shot fires. Whether the
       earlier shot's flit is corrupted depends on when it reached the link
       pins (see `Buffer errors and error injection`_).
   * - Two flows on one flow-table entry
     - See Collisions under `Plane choice`_.
   * - A head in the cycle after a head that was cut after one flit
     - The second head is accepted. If it is adaptive, it reads the flow
       table in that cycle and the first head's write-back is written in the
       next cycle without a read, so both heads see the first head's entry.
       If a second such cut follows before two cycles pass without an
       adaptive head, the table has no cycle for one of the two waiting
       write-backs, and one is dropped. A new plane is kept over a time
       refresh, and a write-back that replaced a waiting new plane of its
       own entry counts as a new plane. When both give a new plane, the earlier one is kept and the
       later head's packet, itself cut after one flit, is dropped and counted
       in ``DROP`` (its lowest-load pick still advances c). In every case the
       port's expiry checkpoint is then discarded and a new probe starts, so
       no entry of the port expires until every packet held at that moment
       has been gone for a gap.

Performance
-----------

- A head flit that reaches the link pins in cycle 0, with its VC's buffer
  empty and its plane free with credits, is driven on the plane pins after
  clock edge 8 (8 cycles).
- With all four ports loaded and planes returning credits at once, each port
  delivers one flit per cycle, 256 bits at 900 MHz, 230.4 Gb/s. Back-to-back
  two-flit packets on one port reach the same rate.
