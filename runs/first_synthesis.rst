First synthesis and the choice of READ_PATHS
============================================

We synthesised every level with the flow's own synthesis step (ORFS with the
project's synthesis script, slow-corner RVT mapping, clock gating, scan flops
not yet swapped) at both values of ``READ_PATHS`` and counted the cells in
``synth_stat.txt``. The top was synthesised with the partitions as black
boxes, so its count is its own logic only.

.. list-table::
   :header-rows: 1

   * - Level
     - READ_PATHS = 2
     - READ_PATHS = 1
   * - ``ingress`` (each of four)
     - 21,578
     - 21,063
   * - ``crossbar``
     - 21,385
     - 12,100
   * - ``quad`` own logic
     - 17,541
     - 17,541
   * - Total
     - 125,238
     - 113,893

The rule is to take the value whose total lies nearest 110,000 cells, so
``READ_PATHS`` is 1: both VCs of a port share one read path and the
crossbar is 4 x 4. At 2 the total is 13.9% over the plan, and the crossbar
alone accounts for most of the difference.

The counts above come from the RTL at commit 816da7b (the top count is the
same for both values because its lookup ports did not yet follow
``READ_PATHS``). The change to ``READ_PATHS`` = 1 then made the shared path
drive the partition ports straight from registers and cut the top's health
lookups from three to two per ingress. The counts of that RTL are recorded in
the placement records.

What the bench showed at ``READ_PATHS`` = 1 before the shared path was
reworked:

- ``test=workload`` still reached 230.42 Gb/s per port.
- ``test=link_errors`` failed because an adaptive request waiting on a
  stalled plane held up the escape VC behind it in the crossbar queue.
- ``test=plane_fail`` failed on the flow-order rule: a packet re-picked at
  the front check and the next head of its flow chose different planes.

Both were fixed in the RTL (escape requests may pass a waiting adaptive one,
and a plane that goes down moves the flow to the next healthy plane in order),
and all eleven bench runs pass at commit 1b0b272.
