Spare cells in the base layout
==============================

Release 1.2 keeps the RTL of release 1.1 and adds the spare-cell plan of the
specification's Spare cells section to the layout flow. The figures below
come from the release 1.2 base build (``make signoff-layout`` and
``make signoff-run`` on the commits of the plan), whose whole sign-off gave
SIGNOFF PASS with 28 checks passed.

Plan as built
-------------

``flow/spares.tcl`` runs before the resizer of the placement stage, once
global placement and scan stitching are done. It chooses 64 centres by
farthest-first traversal over the registers, sets each cluster's 17 cells in
two rows at its centre (beside a macro where the centre lies within 1 um of
one), ties every input to the cluster's TIELO net and the flop's clock to
``clk``, and marks the combinational spares and the tie nets
``dont_touch``. ``flow/spares_hold.tcl`` fixes the spares once the detailed
placement has legalized them, and the tree stage's repair holds the flops.

.. code-block:: text

   outline: spares 113.8 um2 (64 clusters of 1.78 um2)
   outline: core 240.840 x 120.420 um (446 rows), 29002.0 um2, die 0.000 0.000 244.836 124.200
   spare cells: 64 clusters over 9176 registers, farthest register 19.56 um from a centre (Manhattan)
   spare cells: 1088 cells in 64 clusters

The floorplan check on the final DEF of the hand-off layout:

.. code-block:: text

   PASS utilization: 53.44 % (cells and taps 5667.8 um2, macros 9831.4 um2), allowed 53.0 to 55.0 % at stage final
   PASS spare count: 1088 spares, found/planned per kind: INVx1 128/128, BUFx2 64/64, HB1xp67 64/64, NAND2x1 128/128,
        NOR2x1 128/128, NAND3x1 64/64, NOR3x1 64/64, AO21x1 64/64, OA21x2 64/64, AOI22x1 64/64, XOR2x1 64/64,
        DFFHQNx1 64/64, TIELOx1 64/64, TIEHIx1 64/64
   PASS spare clusters: 64 of 64 clusters hold the mix and their tie pair
   PASS spare reach: farthest register u_back.u_line_buffer.g_macro[0].u_arbiter.macro_data[127]$_SDFF_PP0_
        at (54.51, 111.91) is 19.63 um (Manhattan) from spare_14 ...; 9176 registers, 64 complete clusters, limit 30.0 um
   PASS spare ties: every spare input but the clock on its cluster's spare_NN_low
   PASS spare clocks: every spare flop clocked from the clk tree without a gate
   PASS spare outputs: spare outputs open, every tie-low only on its own cluster's inputs

Base against release 1.1
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 base
   * - die
     - 244.836 x 124.2 um
     - the same
   * - utilization, final
     - 53.09%
     - 53.44%
   * - cells (standard, without taps and fill)
     - 5,434 um2
     - 5,536.9 um2, 113.8 um2 of it spares
   * - setup slack, sign-off
     - +92.2 ps
     - +90.9 ps
   * - hold slack, sign-off
     - +17.1 ps
     - +17.1 ps
   * - hold buffers
     - 629
     - 627
   * - power, dense-scene workload
     - 29.55 mW
     - 29.44 mW
   * - global route overflow
     - 0
     - 3 M6 edges one track over the router's adjusted capacity, all with
       free tracks
   * - detailed route markers
     - 0
     - 0

The overflow lies at y 23.4 to 23.9 um and x 163.6 to 169.9 um, in the gcell
row of the M8 strap at y = 23.5 um, under the run-table macros, where the
strap's via stacks take M6 tracks (``runs/global_route_1_2.png``, drawn by
``scripts/congestion_map.py`` from the router's congestion report).
Cluster 51 stands 3 um below it.

.. image:: global_route_1_2.png
   :width: 600

The router's last congestion iterations stayed at three edges. Detailed routing
finished with no marker and the sign-off routing check passed, so the
layout went on; the plan's own rows were not moved to clear the strap rows.

Faults met on the way
---------------------

- The first run placed one cluster beside a line-buffer macro, and
  legalization split it 36 um apart. Clusters are now set clear of the
  macros before legalization.
- The tree stage's repair swapped all 64 spare flops to the regular-Vt
  DFFHQNx1, which the floorplan check caught on the final layout. The flops
  are held from that repair on.
- Rounding the height up to an even row count grew the core by 261 um2 for
  110 um2 of spares and left the routed utilization at 52.87%. The outline
  now takes the largest even row count that the derived area holds.

The specification's review of the plan (findings 27 to 35 of the design
review table) found these and the others, each covered by a check.
