Defects found at the quad's pins
================================

Simulation at the quad's pins against "Altamaha-XBAR quad: ports and
registers" and the specification, and a reading of the reset paths, found
seven defects in the RTL of commit d6b1945. Every input was legal. We mended
each one at its cause and added a bench test from the specification that
fails on d6b1945 and passes on the mended RTL. The test and the failing line
are below. The layout of the mended RTL is in "The run of commit 3b1587d" of
the ``make signoff`` record.

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Mend
     - Test (run) and its line before the mend
   * - An escape packet behind two waiting two-flit adaptive packets did not
       leave until plane 0 returned adaptive credits
     - the two adaptive requests filled the port's two open requests, and the
       escape push would have been a third
     - an escape request may join two open adaptive ones, takes the queue
       head and displaces the second, which the ingress withdraws and
       requests again later
     - fairness: ``ERROR packet 4190 (port 1) still waiting 12 cycles after
       its head arrived, limit 9``
   * - A packet checked while another waited left on a plane marked down 250
       cycles before, or left on the escape VC instead of being dropped
     - the front check ran ahead with no bound on the age of its result, and
       the crossbar trusts a pushed head for its first cycle
     - a check result older than three cycles is checked again from the
       request pointer (``CHECK_LIFE``)
     - link_errors: ``ERROR plane 0: packet 510 expected on plane 3`` and
       ``ERROR plane 2: packet 517 should have been dropped``
   * - A packet that lost its last plane while waiting was requested in the
       cycle its check dropped it
     - ``r_checked`` counted the checks in flight and assumed they belonged to
       the packets just below the check pointer
     - the packet under check is matched by descriptor index
     - link_errors: ``Assertion failed in quad_tb.dut.u_ingress0.g_vc[0].u_vc``
       (launch register take while its packet is dropped)
   * - Entries of an idle port expired late (136 ticks after the head at
       ``IDLE_GAP`` 50, against 118), and on a busy port with a large gap
       flows moved well inside the gap
     - the wait slot took the tick of its entry, not of the probe's
       completion, and a probe start 8,192 ticks old wrapped to a small age
     - the completion tick is kept, a probe whose start is 4,096 ticks old is
       discarded, and the checkpoint is kept until its age reaches 8,191
       ticks
     - collisions: ``ERROR plane 0: packet 713 expected on plane 2`` and
       ``ERROR plane 3: flow 258 moved from plane 2 after 4 cycles, idle gap
       is 4094 cycles``
   * - At power-up the AXI slave could leave reset with ``bvalid`` or
       ``rvalid`` high
     - the divider's hold and phase had no reset, and from power-up the hold
       could start closed, so no AXI edge cleared the slave
     - the divider is held only while the slave's channel state is at its
       reset value
     - registers (random initial values, seed 19): ``ERROR s_axi_bvalid is 1
       at an AXI edge with no write response due``
   * - An AXI reset falling inside a register write could leave a mixed
       value
     - the core's copy of the AXI reset was asserted straight from the pin and
       gated the write enables of registers that it does not clear
     - the core's copies of both resets for the handshake are asserted and
       released at ``clk`` edges, and the AXI side's request toggle is cleared
       by the same copy
     - ``make check-reset-domains``: ``FAIL 23 reset-domain paths`` (21 from
       ``axi_rst_core_n``, 2 from ``core_rst_n``)
   * - A flow cut after one flit by the next head moved within the gap
     - the next head's read took the table port and the cut head's
       write-back was dropped
     - the write-back waits in a pending register, is written in the next
       free cycle and is forwarded to a read of its entry
     - link_errors: ``ERROR plane 3: flow 403 moved from plane 1 after 68
       cycles, idle gap is 399 cycles``, and in the head-after-one-flit case
       ``ERROR plane 2: packet 74 expected on plane 0``

After the mends the bench passes all 15 items on the RTL of commit e2b788d
(``signoff run signoff/quad.toml --only bench``), with 230.42 Gb/s per port
and a head latency of 8 cycles.

The check life
--------------

The life of a front check result trades the health window against the
back-to-back rate of two-flit packets, which must wait for their push a few
cycles after their check. We ran the bench at three values:

.. list-table::
   :header-rows: 1

   * - ``CHECK_LIFE``
     - b2b run, lowest port rate
   * - 1
     - 131.80 Gb/s (fails)
   * - 2
     - 167.52 Gb/s (fails)
   * - 3
     - 230.42 Gb/s
   * - 4
     - 230.42 Gb/s

We kept 3. A result is then pushed at most two cycles after the cycle in
which it could first be pushed. By our count of the pipeline a departure
after cycle t + 10 has then seen an update of cycle t. The interface
document gives t + 11. A later case of the link_errors run steps a health
update one cycle at a time across the path of a packet (decided, waiting
behind a two-flit or a three-flit packet, queued, granted). With the bench's
window at 10 cycles it fails (``ERROR plane 2: packet 1100 for group 61
left on a plane down since cycle 43097 (head in at 43086)``), and at 11 and
12 it passes, so the design's edge is t + 10, one cycle inside the
document's figure.

Turns of waiting packets
------------------------

With the check life above, a packet that waited behind the one being
requested was checked again from the request pointer whenever its answer
reached three cycles. That threw away the checks in flight, and the packet
could be pushed in only three cycles of every seven or so. When the packet
ahead was granted, the next request often reached the crossbar after the
plane's packet boundary, so the other port was granted again or the plane
idled. The fairness and b2b runs now hold two ports that stream to one plane
to strict turns with a flit on the plane in every cycle (fixed lengths 2 to
16 in every pair, and lengths that change every 5 to 30 packets), and four
ports to at most three grants to others.

.. list-table::
   :header-rows: 1

   * - Input (ports 0 and 1 to plane 0 alone)
     - RTL of commit 866a252
     - RTL of commit 99ef9ec
   * - 2 and 3 flits
     - port 1 carries 498 of 1,200 flits, one port takes 3 grants in a row
     - strict turns, plane busy
   * - 3 and 3 flits
     - plane idle in 48 of 1,200 cycles
     - plane busy
   * - 3 and 6 flits
     - 2 grants in a row
     - strict turns
   * - four ports, random and 2-flit packets
     - a port waits through 4 grants to others
     - at most 3
   * - the other 117 pairs from 2 to 16 flits
     - 37 pairs fail, each with a length of 6 or less
     - all pass
   * - changing lengths, six windows of 4,000 cycles
     - all six fail
     - all pass

Checked packets now keep their answer while they are checked again. The
first version refreshed the oldest answer first (commit 921ea67). The packet
at the request pointer could then lose its turn for the lookup to an older
one behind it and was stale for a cycle, and in one window of six on the
changing-length input a port took two grants in a row (``ERROR plane 0: port
0 took two grants while port 1 waited``). The packet at the request pointer
now goes first (commit 0f369f4). That version also refreshed it in the cycle
in which it was pushed and took the lookup from the packet behind, which
then missed its direct request, and the workload run's port 0 carried 1,499
flits in 1,500 cycles (``ERROR ports 0001 left 1 of 1500 cycles without a
flit, limit 0``). Commit 99ef9ec leaves out that refresh. Its layout then
showed that the refresh's write enable carried the push, and with it the
head decision and the grant inputs, into every descriptor's plane and drop
enables (``make signoff`` record, layout runs of 99ef9ec to d6821e0).
Commit 65c6753 writes a refresh's plane whenever its packet is still in the
window and drops a packet only a cycle after a refresh finds no plane, if it
still waits, holding its request meanwhile. Its first version counted a
packet twice in ``DROP`` when two refreshes found no plane (``ERROR DROP[2]
is 27, expected 26`` in the link_errors run). On 65c6753: bench 15 of 15,
230.42 Gb/s, latency 8 cycles, mutants 30 of 30 and 19 of 20 (the survivor
is in the README's open items).

The refresh logic took the ingress's synthesis from 5,704.9 to 5,892.7 um2
and its starting row utilization from 53.8% to 56.4%, outside the floorplan
check's window of 49% to 55%, and ``make ci`` failed. Commit 250e8f6 reads a
refresh's group from a four-entry copy made at each first check (the select
of the descriptors behind the late refresh choice had been built three
times over), decides whether the packet at the request pointer goes first
from registers, and skips only that packet when it is dropped. Synthesis
then gave 5,793.0 um2 and the check 54.9%, one tenth of a point inside the
window. Bench 15 of 15, 230.42 Gb/s, latency 8 cycles.

The changing-length case is one draw of random lengths. On commit 921ea67
one window in six failed over 16 draws, and the draw in the bench fails three
of its six windows, so another draw could miss that version.

Two cuts in a row
-----------------

The pending register holds one write-back. When a second one-flit cut
follows before a cycle without an adaptive head, two write-backs of
different entries meet one free cycle and one is dropped. The first mend
kept the later of two new planes, so the earlier flow's packet left on a
plane that its entry never held, and the flow's next head could take
another plane within the gap. Now the waiting new plane is kept and the
later head, itself a one-flit cut, is dropped with its packet and counted in
``DROP``. A case of the link_errors run with heads of fresh flows in cycles
0, 1 and 2 fails on the RTL of commit 4a9d21d (``ERROR plane 1: flow 469
moved from plane 0 after 40 cycles, idle gap is 299 cycles`` and ``ERROR
DROP[3] is 23, expected 26``) and passes after the mend (commit cdf2570).

The flow-table Murphi model, brought up to the mended pipeline, then found
a chain of three cuts (heads X, X, Y, X in cycles 0 to 3) in which the
second X head's time refresh replaced the waiting pick of its entry and was
then dropped for Y's pick, since it counted as a time refresh. X's first
packet left on a plane that its empty entry did not hold. A write-back that
replaces a waiting new plane now counts as a new plane (commit cc4a1e3), the
model passes in all three configurations, and a bench case of that chain
fails on the RTL of commit 872293b (``ERROR plane 0: packet 1251 should
have been dropped (no healthy plane)``, ``ERROR plane 1: flow 490 moved
from plane 0 after 38 cycles, idle gap is 299 cycles``, ``ERROR DROP[2] is
26, expected 29``) and passes on cc4a1e3. The ingress layout of this RTL
missed setup by 188 ps once routed and is not signed off (``make signoff``
record, The layout runs of commits 0ad7807 to 3f6121f), so the last routed
ingress still predates both changes.

The checkpoint's own age
------------------------

With the completion tick kept and old probes discarded, a variant that
still dropped the checkpoint at 4,096 ticks failed a scratch sweep of the
late-expiry input at gaps of 2,500 ticks and more (``ERROR plane 1: packet
53 expected on plane 3``), because the next promotion can come up to
2 x (``IDLE_GAP`` + H) ticks after the last one. The drop moved to 8,191
ticks, below the wrap of the 13-bit age.

Refresh drops of waiting packets
--------------------------------

Simulation at the quad's pins on commit 7b2f23e found two more defects of
the refresh of waiting packets (DR-47). Both need a packet that waits for a
plane with no credits and followers of one group that lose their last plane
behind it.

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Mend
     - Test (run) and its line before the mend
   * - A follower that lost its last plane left on it, 71 cycles after its
       group went down there, when it sat in descriptor 0 and the follower
       ahead of it in descriptor 31
     - a refresh's drop took the packet's offset from the request pointer as
       the difference of two 5-bit indexes evaluated at 6 bits, which read 33
       or 34 across the ring's wrap, so the drop was skipped and the packet
       was pushed with its down plane as freshly checked
     - the offset is a 5-bit wire, as it already was for the refresh's plane
     - queued_fail (followers_lose_last_plane, 32 rounds a VC): ``ERROR plane
       3: packet 592 for group 27 left on a plane down since cycle 37838
       (head in at 37821)``
   * - ``DROP`` rose by one for two drops
     - a first check and a refresh that both found no plane in one cycle gave
       one pulse to the drop sum
     - each VC gives a count of up to two, the sum takes five a cycle, and
       the rest that waits for the two-wide counter output has four bits,
       with an assertion that it never fills
     - queued_fail (two_drops_together, the update stepped from 3 cycles
       before the second packet's head to 8 after it): ``ERROR DROP[0] is
       21, expected 24``

On the RTL of commit 7b2f23e the queued_fail run gives 12 errors, on
packets 592 and 644 (one round of each VC), on packet 832 (the escape VC's
sweep with two packets waiting, the same wrap) and on ``DROP`` after each of
the four sweeps. With the cases of commit 510caa8 all 12 runs of the ingress
list and of the crossbar list pass on commit f177b3f, and the ingress list
passes on commit fb87a6d. The queued_fail run now ends at cycle 65,778 and
takes about 2 s. The ingress's mutant sample (``signoff run --only mutants``
at fb87a6d) catches 28 of 30 and 17 of 20, the same five survivors as before.

The first version of the drop count (commit f177b3f) gave each VC a two-bit
count that the drop sum added again. The ingress then synthesized to
5,805.6 um2 and started at 55.09% row utilization, outside the floorplan
check's window of 49 to 55%. Commit fb87a6d gives each VC's two drops as two
single-bit signals, summed once, and synthesizes to 5,781.9 um2 (54.74%).
Most of the difference lies in the buffers and AO cells that ABC chose
(BUFx2 171.3 um2 against 144.9 um2 in the layout of commit 430677b), not in
the drop logic, so the margin to the window's edge rests on synthesis noise
of about 0.2 points.

Open
----

- The reset-domain check runs on the RTL. The sign-off's crossing check of
  the new plain synchronizers runs only on the layout netlists, in the
  ``make signoff`` run.
