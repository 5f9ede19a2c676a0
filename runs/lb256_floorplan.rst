Release 1.6: floorplan of the line-buffer derivative
====================================================

The line-buffer derivative holds each line buffer in one ``fakeram7_256x256``
(33.25 x 84 um, all pins on the west edge on M4) beside the six
``fakeram_256x64`` table macros, so the macro row has five columns where the
2:1 part has seven. This record derives the derivative's outline from its
own synthesized cells, compares three arrangements of the five columns at
global routing, and gives the checks of the chosen one after placement. The
runs are lb1 to lb4 of the runs table, made with ``PART=lb256`` from the
derivative's RTL (design description ``design_lb256.json``) and the
settings in ``flow/lb256.mk``, each arrangement in a build folder of its
own (``make route-congestion PART=lb256 LB256_ARRANGEMENT=a
BUILD=build/flow-lb256-a`` and so on).

Outline
-------

The outline script derives the core from the synthesized cells, 2:1 at 54 %
with the 12 % reserve, as for release 1.0::

  outline: cells 4547.8 um2 (9588 flops, scan +699.0), reserve 12%, macros 9799.4 um2
  outline: spares 116.6 um2 (64 clusters of 1.78 um2, 4 clock groups of 0.69 um2)
  outline: derived core 243.000 x 121.500 um (450 rows of 450.1), die 246.996 x 125.280 um
  outline: the derived rows hold for -6.0 to +120.2 um2 of synthesized cells

The derivative has 167.5 um² of synthesized cells and 396 flops more than
release 1.5's 2:1 netlist (4,380.3 um², 9,192 flops), and 32 um² less
macro area. The derivation gives 450.1 rows, floored to 450: a core of
243.000 x 121.500 um and, with the 2:1 part's margins (37 sites across, 7
rows up), a die of 246.996 x 125.280 um (30,943.7 um²). That is the largest
even row count under the locked 30,944 um², and ``flow/lb256.mk`` holds it
as the derivative's slot (``DIE_SLOT_UM``). The derived rows hold for
6.0 um² less and 120.2 um² more synthesized cells. Below that window the
outline report derives 448 rows, and above it 452, which the area goal
does not allow.

The placed design of lb4 fills 52.35 % of the core (5,543.9 um² of cells
with the spares, 113.3 um² of taps, 9,799.4 um² of macros), 486.6 um² under
the 54 % limit of ``make outline``. ``make outline-bad PART=lb256`` fails a
die two rows taller, a die one site wider and cell area 0.5 um² over that
room, and passes 0.5 um² under it.

Arrangements
------------

Every arrangement starts the band 55 um into the core, flush with the north
edge, and keeps the west zone, the corridor under the macros and the east
zone in their roles. A channel is as wide as the nets of the pin edges that
face it need at the density of the released parts' table channel (556 nets
in 14 um), and never narrower than 14 um. A 256x256 edge carries 523 nets
and a table stack's edge 278.

.. list-table:: Arrangements (columns from west to east, pins in brackets)
   :header-rows: 1

   * - Arrangement
     - Columns
     - Channels
     - Band, east zone
   * - a
     - line buffer 0 (west zone), line buffer 1 (east), stacks 0 (west),
       1 (east), 2 (west)
     - 20.32 um facing line buffer 1 and stack 0 (801 nets), 14.11 um
       facing stacks 1 and 2 (556 nets)
     - 151.3 um, 36.7 um
   * - b
     - line buffer 0 (west zone), line buffer 1 (west), stacks 0 (east),
       1 (west), 2 (east zone)
     - 14.11 um between line buffer 0's back and line buffer 1's pins (523
       nets), 14.11 um facing stacks 0 and 1 (556 nets)
     - 145.1 um, 42.9 um
   * - c
     - line buffer 0 (west zone), stacks 0 (east), 1 (west), 2 (east), line
       buffer 1 (east zone)
     - 14.11 um facing stacks 0 and 1 (556 nets), 14.11 um facing stack 2
       and line buffer 1's back (278 nets)
     - 145.1 um, 42.9 um

The figures below are the flow's own: placed timing before the clock tree
(slow corner, ideal clocks), and the stage report after global routing
(every mode at the slow and fast corners, global-routing parasitics). The
gcell figures come from ``make route-congestion``, which reads the usage and
capacity that global routing leaves on each gcell (``flow/congestion_grid.tcl``)
and counts a gcell at the larger of its horizontal and vertical usage over
capacity, leaving out the layers under a macro's obstructions. The router's
reservations count as usage, so an empty gcell reads about 25 %. The pin
edge columns are the usage of all tracks in the gcells within 2 um of each
line buffer's pin edge, with M4, the pins' layer, in brackets.

.. list-table:: Arrangements at placement and global routing
   :header-rows: 1

   * - Figure
     - a
     - b
     - c
   * - Placed setup, worst and total (ps)
     - -18.4, -19.7
     - -7.0, -13.6
     - -21.0, -38.8
   * - Placed setup, register to register (ps)
     - +62.2
     - +60.5
     - -9.2
   * - Placed hold, fast corner (ps)
     - -10.3
     - -8.8
     - -1.3
   * - Setup after global routing (ps)
     - +57.3 (all slow modes)
     - +78.8 (tap), +90.9 (func)
     - +47.7 (tap), +119.1 (func)
   * - Hold after global routing, fast and slow (ps)
     - +4.8, +14.5
     - +3.3, +15.8
     - +2.4, +5.7
   * - Hold buffers, cell area (um2)
     - 215, 5,725.0
     - 177, 5,742.2
     - 234, 5,803.7
   * - Overflow (tracks)
     - 3 on M6
     - 0
     - 26 (16 on M6, 9 on M4, 1 on M2)
   * - Gcells at 90 % or more
     - 2,294 of 94,827
     - 1,835
     - 5,898
   * - Tightest area (router's estimate of what detailed routing can fill)
     - 94 % at (54.7, 114.0) um
     - 91 % at (57.0, 51.3) um
     - 95 % at (141.4, 31.9) um
   * - Wire length (um)
     - 394,537
     - 389,684
     - 456,354
   * - Line buffer 0's pin edge
     - 65.0 % (M4 63 %)
     - 63.1 % (M4 68 %)
     - 60.2 % (M4 62 %)
   * - Line buffer 1's pin edge
     - 57.4 % (M4 57 %)
     - 56.1 % (M4 67 %)
     - 61.1 % (M4 59 %)

Placed hold is read before the tree, which clocks each macro ahead of its
registers, so its misses (all into table macros' inputs, -2.6 ps on
release 1.5's 2:1 part) say little. The placed setup misses are the scan
outputs' port budgets before the tree, from window registers in the west
zone to ``scan_out`` on the north edge, as in release 1.5's 2:1 part
(-15.1 ps at the same stage). The tree's mean arrival moves those budgets,
and no arrangement misses after global routing.

Release 1.5's 2:1 part, for scale, routes globally with 374,231 um of wire,
no overflow and +68.5 ps of setup.

Worst paths after global routing:

- a: ``u_back.u_output.runs_left[2]`` to ``u_back.u_output.head_fill[1][29]``
  (+57.3 ps), the output stage in the east zone, which is 6.2 um narrower
  than in b and c.
- b: in the tap mode ``u_mbist.bist_active`` to ``addr_in[3]`` of
  ``u_sram_rt1_even`` (+78.8 ps), the BIST select across the band; in the
  func mode ``u_back.u_output.g_index[0].index[3]`` to the clock gate of
  ``g_index[1]`` (+90.9 ps).
- c: in the tap mode ``u_mbist.bist_active`` to ``addr_in[5]`` of
  ``u_sram_lb0`` (+47.7 ps), since the BIST select reaches the line
  buffers at both ends of the band. At placement the forward sweep missed
  by 9.2 ps (``u_front.u_classify.cls_fail[0]`` to
  ``u_back.u_fwd_sweep.runs[8]``).

Pictures
--------

Placed layouts (``flow/picture.tcl``, after placement) of a, b and c:

.. image:: lb256_place_a.png
   :width: 32%
.. image:: lb256_place_b.png
   :width: 32%
.. image:: lb256_place_c.png
   :width: 32%

Congestion maps after global routing of a, b and c (``make
route-congestion``, drawn by ``scripts/congestion_map.py``; white to
yellow at half, orange at 80 %, red at 100 %, macro outlines in grey):

.. image:: lb256_congestion_a.png
   :width: 32%
.. image:: lb256_congestion_b.png
   :width: 32%
.. image:: lb256_congestion_c.png
   :width: 32%

The PNG files are the flow's pictures scaled to 600 pixels with
ImageMagick's ``convert -resize 600x -colors 48`` (64 colours for the
maps).

Over a macro only M6 carries horizontal wires. In a, the gcells over both
line buffers are full along the north edge (the band of red over the first
two columns, 66.5 um of macro side by side), and the overflow lies at the
top of line buffer 0's pin edge. In b the full rows lie over the top of line
buffer 0 and over the middle of the second stack pair, and none is over
capacity. In c the line buffers stand at both ends of the band, and the
corridor under the stacks overflows on M4 and M6.

Choice
------

Arrangement b is the derivative's (``LB256_ARRANGEMENT = b``, the default
in ``flow/lb256.mk``). It is the only one without overflow, has the fewest
gcells at 90 % or more, the shortest wire, the best setup after global
routing (+78.8 ps against +57.3 and +47.7) and the fewest hold buffers. Its
band is the narrowest, because no channel has to carry two edges, so the
east zone keeps 42.9 um for the output stage, whose paths bound a. Both
line buffers keep their pins toward the forward sweep, which writes them,
and the channel between them carries one edge of 523 nets, as the rule
asks. The pin edges are no more crowded than in a (M4 at 67 to 68 % against
57 to 63 %, with all tracks at 56 to 63 %). c spreads the line buffers
over the band and costs 17 % more wire, 26 tracks of overflow and the worst
setup.

Run lb4 (``make route-congestion PART=lb256``, ``build/flow-lb256``) is the
part's own flow with the default; its placed DEF and its global-routing
database are byte-equal to those of b.

Power grid and bumps
--------------------

The grid script needs no change for the wider macro. Its macro grid puts
M5 pairs at 2.7 um over every macro, so each 256x256 gets 12 or 13 pairs
across its M4 supply bars, joined to the M8 mesh as over the table
macros. The macro row's foot lies at 39.168 um as on the 2:1 part, so the
M8 offset is the same 8.678 um. Six row ends beside the macros get pairs
of their own. ``make bumps PART=lb256`` writes
``signoff/dru_lb256.bumps.toml`` from the floorplan's M9 straps: 5 x 3
bumps at 50 um, 11 VDD and 12 VSS feed points, the same for all three
arrangements. Both of the derivative's configurations include it.

Checks of the chosen floorplan
------------------------------

On lb4's placed design:

- ``make place-checks PART=lb256``: passes (constraints, unconstrained
  ends, eight macros, supplies, legality).
- ``scripts/check_floorplan.py --stage place --config flow/lb256.mk``:
  every item passes. Utilization 52.35 % by the check's count, eight
  macros, every pin edge with 14 um or more, no channel facing two
  line-buffer pin edges (channels of 523 and 556 nets, 37.1 and 39.4 nets
  per um), 16 chains of 598 to 599 flops with a lockup at every change of
  clock, the longest hop 19.28 um, and every register within 20.12 um of a
  spare cluster and 23.95 um with any one cluster used (limit 30 um).
- ``make check-mutants PART=lb256``: all 16 broken copies are caught,
  among them the new one that turns the two line buffers to face one
  channel (``FAIL line-buffer channels: channel at x 97.3 faces
  u_sram_lb0.u_macro and u_sram_lb1.u_macro``).
- ``make outline`` and ``make outline-bad``: above.
- ``signoff run signoff/dru_lb256.toml --early build/flow-lb256/dru_place.def``
  (``-j 4``): SIGNOFF PARTIAL, as an early run must end, with lock,
  placement, exceptions, constrained and sdc passed (49 of 49 sdc items)
  and the other checks not run.

Before the derivative's RTL was ready, the scripts were tried on a stand-in
netlist (release 1.5's, with each pair of 256x128 macros merged into one
256x256); its figures are not used here.

Both released parts were built through placement from this branch
(``build/check-wide``, ``build/check-square``): their synthesized netlist
(sha256 ca0a7c77), floorplan DEFs and placed DEFs are byte-equal to
release 1.5's.
