Top supply grid over the ingresses
==================================

The top failed its IR check in the clean make signoff run of f758067, at
3.04% on VSS and 1.88% on VDD against its 2%::

    FAIL  ir           1 of 2 items passed, 488 s
            fail drop/VSS: 3.0391 % (at most 2), 21.3 mV at u_ingress3 (63.072, 56.681)

Cause
-----

We read the check's own IR script and solver output in that run's
``build/signoff/quad/ir``. The check gives each ingress instance the power of
the ingress's own run as one figure, and the VDD and VSS runs report 0.321 W
at 0.70 V::

    "u_ingress0" "0.07674462706093467"   (likewise u_ingress1 to 3)
    "u_crossbar" "0.004684109254505575"

That is 109.6 mA an ingress. The solver sees an ingress as its pins alone,
13 M6 straps a net, and ties the instance's node (the reported worst node, at
the pins' centroid) to a node at the midpoint of each strap through a
negligible resistance. The current file shows the whole current entering the
grid at x = 63.072 um on every pin strap, for example on the worst strap of
ingress 3::

    M6,61.6960,56.6240,M6,63.0720,56.6240,8.151e-03
    M6,63.0720,56.6240,M6,70.3360,56.6240,2.042e-03

So each strap carries 8.4 mA from one point, and the nearest VSS strap on M7
stood 1.376 um west of it. Thirteen straps take 109.6 mA in that column of each
ingress. We ran the same analysis ourselves (OpenROAD ``analyze_power_grid``
with the check's resistances, the partitions' powers applied with
``psm::set_inst_power`` and the net's M9 straps as sources) on the clean run's
final database. It gave the check's figures, and with the resistance of one
layer at a time set to nearly zero it showed where the drop sits:

.. list-table:: VSS drop of the clean top, own analysis
   :header-rows: 1

   * - Case
     - Worst drop
   * - as the check (partition currents only)
     - 21.3 mV
   * - M6 at nearly zero
     - 0.8 mV
   * - V6 at nearly zero
     - 19.9 mV
   * - M7 at nearly zero
     - 16.9 mV
   * - M8 at nearly zero
     - 19.1 mV
   * - each ingress at 16 mW (its macros alone)
     - 4.4 mV (0.63%), VDD 2.8 mV (0.39%)

Nearly all of the drop is on the partitions' pin straps between the current
column and the nearest via. Before the fix each ingress had 169 V6 vias on VDD
and 182 on VSS, and the top's M7 straps were 0.544 um wide with one pair every
8.64 um (VSS centres at 1.216 um plus multiples of the pitch), with M8 and M9
straps 2.0 um wide at 8 um a net. At 16 mW an ingress, which is what its
macros alone draw, the same grid reads 0.63%, close to the 0.57% of the top of
2227a94. The rise therefore follows the ingress figure the check now takes
from its own run. The script of that earlier run was not at hand, so this is
not confirmed.

Fix
---

``flow/quad/pdn.tcl`` now finds the ingress pin column by query (the midpoint
of each ingress's VSS pin box) and centres two M7 pairs on it in the order
VDD, VSS, VDD, VSS. One pair is the regular 8.64 um pattern, whose offset now
follows the column, and the other is added once. M8 and M9 are 0.96 um wide
with 1.04 um spacing at 4 um a net, and the M9 straps stand 1.0 um either side
of the column. The derivation is in the specification, under "Partition feed".

We rebuilt the top to its floorplan and grid with ``NUM_CORES=2``, on the
netlist and partition views of the clean run (copied into ``build``, so make
took synthesis and the views as made), and ran the analysis on
``2_floorplan.odb``. For the top's own cells we also regridded the clean run's
final database with each script and applied all 28,094 instance powers of the
check's run.

.. list-table:: Worst static drop, own analysis (estimate, not the check)
   :header-rows: 1

   * - Database
     - VDD
     - VSS
   * - clean final, as built
     - 13.2 mV (1.88%)
     - 21.3 mV (3.04%)
   * - floorplan, earlier grid
     - 13.2 mV (1.88%)
     - 21.3 mV (3.04%)
   * - floorplan, new grid
     - 7.9 mV (1.13%)
     - 8.1 mV (1.16%)
   * - clean final placement, new grid, all cells
     - 7.9 mV (1.13%)
     - 8.1 mV (1.16%)
   * - top's own cells, earlier and new grid
     - 4.3 and 4.5 mV
     - 4.4 and 4.2 mV

The analysis of the new floorplan ends with::

    [INFO PSM-0040] All shapes on net VSS are connected.
    Worstcase IR drop: 8.12e-03 V
    Percentage drop  : 1.16 %

.. list-table:: Grid over each ingress
   :header-rows: 1

   * - Item
     - Earlier grid
     - New grid
   * - V6 vias, VDD and VSS
     - 169, 182
     - 195, 182
   * - V6 cuts a via
     - 28, and 12 on the 13 VSS vias at the east edge
     - 28, and 8 on the 13 VDD vias at the east edge
   * - M7 tracks blocked by straps (of 1,863)
     - 297
     - 333
   * - M8 and M9 straps a net
     - 2.0 um every 8 um
     - 0.96 um every 4 um

The added pair costs 36 M7 tracks over each ingress (2% of them), at x = 63.2
to 64.7 um over the whole column. Over the spine the straps block 104 of 648
M7 tracks against 99 before. The M6 bands are not touched.

``signoff run signoff/quad.toml --early`` on the new floorplan database
(``--out build/so-ir-early``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 4 s
    PASS  exceptions   3 of 3 items passed, 66 s
    PASS  constrained  19 of 19 items passed, 66 s
    PASS  sdc          22 of 22 items passed, 69 s
    SIGNOFF PARTIAL quad (not signed off): 5 passed; not run: ... grid, routing, ... ir, drc, lvs, ...

Not run
-------

- The routed top and the check's own IR run on it. The figures above are our
  analysis and stand for the check only as far as its script was followed.
- The grid check, which the early run leaves out. Both nets were reported in
  one piece by the analysis (PSM-0040), and the M9 pins were written.
- Routing, DRC and LVS of the new straps. The M8 and M9 straps of 0.96 um have
  not been through the kit's deck, and the added M7 pair has not met the top's
  signal routing.
- The ``quad:ir`` row in ``signoff/pending`` still describes the clean run.

The grid is sized by the check's model, which puts each ingress's current on
one column. If a new ingress view splits its pin straps or moves them, the
column and the injected points move with it, and the script stops when the
four ingresses no longer share one column.
