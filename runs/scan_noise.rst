Scan inputs in functional mode
==============================

The top's SDC makes ``scan_in`` and ``scan_out`` false paths in ``func``,
because ``scan_en`` is held low there and every scan flop then selects its
D input. We added a bench run that shows this in simulation. It is the
flows4 case (all four ports at line rate on every plane) with a new random
value on each of the 24 ``scan_in`` pins in every cycle, while ``scan_en``
and ``test_mode`` stay low. The run is listed in the bench's plusargs as
``+test=flows4 +scan_noise``, so the sign-off runs it on the RTL and in the
gate-level check on both netlists. Every flit, credit, ready, AXI response
and counter must still be exactly what the reference model gives.

To see the run fail, ``+scan_en_at=N`` raises ``scan_en`` for four cycles
from cycle N. It is not in the run list. With ``+scan_en_at=1500`` the
chains of the final netlist shift in noise, and the bench reports the
corruption in the first cycle after the pulse. This was the seed 1 command
of the gate-level check with the plusarg added::

    [1501] ERROR axi_phase is 1 in two clk cycles in a row
    [1501] ERROR plane 2: flit while pln_rdy is low
    [1501] ERROR plane 2: VC changed inside packet 351
    [1501] ERROR plane 2: packet 351 left with 3 flits, length is 16
    [1501] ERROR plane 3: gap inside packet 421 after 4 flits
    [1503] ERROR AXI outputs changed on a clk edge that axi_phase did not mark (0000000000 to 7fbf55a064)
    [5476] 66 errors
    BENCH FAIL

The same pulse with ``scan_in`` held at 0 gives different flit data in the
errors, so the noise does reach the stitched chains of the final netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Synthesized netlist
     - Final netlist
   * - ``+test=flows4 +scan_noise``
     - pass
     - pass, 4 starts
     - pass, 4 starts
   * - the same with ``+scan_en_at=1500``
     - pass
     - pass
     - fail, 66 errors

The netlists are those of the clean ``make signoff`` run of commit f758067.
The RTL and the synthesized netlist have no scan multiplexers, so the pulse
changes nothing there. The quad's gate-level runs simulate the partitions
from their RTL, so the noise reaches the top's own chains but not the chains
inside the ingress and crossbar. Their own gate-level runs hold the inserted
``scan_in`` pins at 0. ``scan_out`` is not compared, because the
specification gives it no value in ``func``.
