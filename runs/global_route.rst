Global route overflow under the macro row
=========================================

Global routing of the earlier hand-off layout (the layout signed off from
commit f19ce33) ended with 11 gcell edges one track over their adjusted
capacity on M6, 5 after the repair steps, and detailed routing started from
that state. The detailed router found free tracks and left no marker, but
the overflow was real demand against derated capacity.

Cause
-----

The earlier record placed the overflow at the channel mouth between
``u_sram_lb0_odd`` and ``u_sram_lb1_even``. The congestion report says
otherwise. All 11 edges lie in one gcell row, y = 35.91 to 36.48 um, from
x = 136.8 to 202.4 um, and their spacing along x (5.1 to 5.7 um, 5.4 on
average) is the pitch of the M5 straps. That row is covered by an M8 strap
(centre 36.29 um, 1.6 um wide) whose pair partner sits at 39.49 um, right
over the macro row's south edge at 39.168 um. Every M5 crossing under the
strap carries an M5 to M8 via stack, and each stack's M6 pad takes tracks
from the gcell row in which the channels' and the corridor's wires turn
east and west under the macros. Further south the same straps and stacks
caused no overflow, because the demand there is lower. The channels
themselves were not over capacity.

Fix
---

The M8 mesh keeps its width, spacing and pitch (1.6, 1.6 and 10.8 um), and
the power grid script now derives its offset from the placed macros, so
that the macro row's south edge falls midway in the 6.0 um gap between two
pairs. With the row at 39.168 um the offset is 8.678 um, the nearest pairs
stand at 32.17/35.37 um and 42.97/46.17 um, and the gcell rows from 36.2 to
42.2 um carry no stack. The M9 straps, and with them the bump feed points,
are unchanged. The topmost pair now holds both nets (118.57/121.77 um,
where the earlier grid had only one strap at 122.69 um), and the south edge
of the core loses its lowest pair (the first now stands at 10.57 um).

Both maps are drawn by ``scripts/congestion_map.py`` from the layout's DEF
and the router's congestion report: overflowed gcell edges in red, M8 straps
in blue, macros in green.

.. image:: global_route_before.png

.. image:: global_route_after.png

Results
-------

Both rows are the flow's own global routing report, on the layout of the
same RTL; the second run also times every mode in the repairs (see the
record on the flow against sign-off).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (M8 offset 2.0 um)
     - After (M8 offset 8.678 um)
   * - first routes, tracks over capacity
     - 5,807 on 2,246 edges
     - 5,780 on 2,523 edges
   * - after the congestion rounds
     - 11 edges, one track each (M6)
     - 0
   * - after repair and incremental routing
     - 5 edges, one track each (M6)
     - 0
   * - M6 demand (share of resource)
     - 18.50 %
     - 19.54 %
   * - detailed route markers
     - 0
     - 0

The static drop of the shifted grid is recorded with the sign-off runs of
the new layout (see the runs table).
