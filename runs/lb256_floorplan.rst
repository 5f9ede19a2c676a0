Release 1.6: floorplan of the line-buffer derivative
====================================================

The line-buffer derivative holds each line buffer in one ``fakeram7_256x256``
(33.25 x 84 um, all pins on the west edge on M4) beside the six
``fakeram_256x64`` table macros, so the macro row has five columns where the
2:1 part has seven. This record derives the derivative's outline from its
own synthesized cells, compares three arrangements of the five columns at
global routing, and gives the checks of the chosen one after placement. The
runs are lb1 to lb7 of the runs table, made with ``PART=lb256`` and the
settings in ``flow/lb256.mk``, each arrangement in a build folder of its own
(``make route-congestion PART=lb256 LB256_ARRANGEMENT=a
BUILD=build/flow-lb256-a`` and so on).

Outline
-------

The outline script derives the core from the synthesized cells, 2:1 at 54 %
with the 12 % reserve, as for release 1.0. On the derivative's RTL as of
commit a91ca57 (the sixteen-pixel words with the word parity masked)::

  outline: cells 4457.8 um2 (9508 flops, scan +693.1), reserve 12%, macros 9799.4 um2
  outline: spares 116.6 um2 (64 clusters of 1.78 um2, 4 clock groups of 0.69 um2)
  outline: derived core 241.920 x 120.960 um (448 rows of 448.6), die 245.916 x 124.740 um
  outline: the derived rows hold for -35.8 to +89.9 um2 of synthesized cells

The derivative has 77.5 um² of synthesized cells and 316 flops more than
release 1.5's 2:1 netlist (4,380.3 um², 9,192 flops), and 32 um² less macro
area. The derivation gives 448.6 rows, floored to 448: a core of
241.920 x 120.960 um and, with the 2:1 part's margins (37 sites across, 7
rows up), a die of 245.916 x 124.740 um (30,675.6 um², under the locked
30,944 um²). ``flow/lb256.mk`` holds that die as the derivative's slot
(``DIE_SLOT_UM``). The derived rows hold for 35.8 um² less and 89.9 um² more
synthesized cells. 90 um² more would derive 450 rows, the last that the area
goal allows.

The first synthesizable RTL (commit e3637f3) had 4,547.8 um² and 9,588
flops, and derived 450.1 rows (246.996 x 125.280 um, 30,943.7 um²). The
RTL changes up to commit a91ca57 took 90 um² and 80 flops off, and the slot
was derived again. The first comparison below ran on that RTL and
die.

The placed design of lb7 fills 52.46 % of the core (5,439.1 um² of cells
with the spares, 112.9 um² of taps, 9,799.4 um² of macros), 450.4 um² under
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

.. list-table:: Arrangements (columns from west to east, what each pin edge faces in brackets)
   :header-rows: 1

   * - Arrangement
     - Columns
     - Channels
     - Band, east zone
   * - a
     - line buffer 0 (west zone), line buffer 1 (channel 1), stacks 0
       (channel 1), 1 and 2 (channel 2)
     - 20.32 um facing line buffer 1 and stack 0 (801 nets), 14.11 um
       facing stacks 1 and 2 (556 nets)
     - 151.3 um, 35.6 um
   * - b
     - line buffer 0 (west zone), line buffer 1 (channel 1), stacks 0 and 1
       (channel 2), 2 (east zone)
     - 14.11 um between line buffer 0's back and line buffer 1's pins (523
       nets), 14.11 um facing stacks 0 and 1 (556 nets)
     - 145.1 um, 41.8 um
   * - c
     - line buffer 0 (west zone), stacks 0 and 1 (channel 1), 2 (channel 2),
       line buffer 1 (east zone)
     - 14.11 um facing stacks 0 and 1 (556 nets), 14.11 um facing stack 2
       and line buffer 1's back (278 nets)
     - 145.1 um, 41.8 um

The figures below are the flow's own. Placed timing is read before the
clock tree (slow corner for setup, fast for hold, ideal clocks), and the
stage report after global routing times every mode at the slow and fast
corners on global-routing parasitics. The gcell figures come from ``make
route-congestion``, which reads the usage and capacity that global routing
leaves on each gcell (``flow/congestion_grid.tcl``) and counts a gcell at
the larger of its horizontal and vertical usage over capacity, leaving out
the layers under a macro's obstructions. The router's reservations count as
usage, so an empty gcell reads about 25 %. The pin edge rows give the usage
of all tracks in the gcells within 2 um of each line buffer's pin edge, with
M4, the pins' layer, in brackets.

.. list-table:: Arrangements at placement and global routing (RTL a91ca57, 448 rows)
   :header-rows: 1

   * - Figure
     - a (lb4)
     - b (lb5)
     - c (lb6)
   * - Placed setup, worst and total (ps)
     - -26.7, -28.5
     - -18.9, -29.7
     - -17.2, -47.6
   * - Placed setup, register to register (ps)
     - +52.1
     - +75.2
     - -15.2
   * - Placed hold (ps)
     - -10.6
     - -11.6
     - -7.5
   * - Setup after global routing (ps)
     - +67.5
     - +69.7
     - +56.1 (tap), +117.6 (func)
   * - Hold after global routing, fast and slow (ps)
     - +3.1, +16.0
     - +3.6, +13.1
     - +2.1, +12.5
   * - Hold buffers, cell area (um2)
     - 235, 5,639.5
     - 236, 5,617.9
     - 227, 5,711.9
   * - Overflow (tracks)
     - 0
     - 0
     - 34 (31 on M6, 2 on M4, 1 on M2)
   * - Gcells at 90 % or more, of 93,958
     - 1,809
     - 1,504
     - 6,012
   * - Tightest area (router's estimate of what detailed routing can fill)
     - 92 % at (66.1, 112.9) um
     - 92 % at (69.5, 112.9) um
     - 98 % at (199.5, 122.0) um
   * - Wire length (um)
     - 390,185
     - 385,961
     - 458,778
   * - Line buffer 0's pin edge
     - 63.9 % (M4 68 %)
     - 60.9 % (M4 69 %)
     - 65.0 % (M4 69 %)
   * - Line buffer 1's pin edge
     - 53.1 % (M4 59 %)
     - 56.7 % (M4 67 %)
     - 61.1 % (M4 56 %)

Placed hold is read before the tree, which clocks each macro ahead of its
registers, so its misses (all into table macros' inputs, -2.6 ps on release
1.5's 2:1 part) say little. The worst placed setup misses are the scan
outputs' port budgets before the tree, from window registers in the west
zone to ``scan_out`` on the north edge, as on release 1.5's 2:1 part
(-15.1 ps at the same stage). The tree's mean arrival moves those budgets,
and no arrangement misses after global routing. Release 1.5's 2:1 part, for
scale, routes globally with 374,231 um of wire, no overflow and +68.5 ps of
setup.

Worst paths after global routing:

- a: ``u_back.u_output.tag_table[2][1]`` to
  ``u_back.u_output.head_fill[1][6]`` (+67.5 ps), in the output stage in
  the east zone, which is 6.2 um narrower than in b and c. At placement the
  worst register path ran from the check to the classifier
  (``g_lane[1].pick_right[2]`` to ``cls_fail[1]``, +52.1 ps).
- b: ``u_front.u_window.g_pair[74].entries[17]`` to ``scan_out[1]``
  (+69.7 ps, a port path), then the output stage,
  ``u_back.u_output.head_fill[1][27]`` to ``out_disp[22]`` (+74.1 ps).
- c: in the tap mode ``u_mbist.bist_active`` to ``addr_in`` of
  ``u_sram_lb0`` (+56.1 ps), since the BIST select reaches the line buffers
  at both ends of the band. At placement the ingress missed by 15.2 ps
  (``u_front.u_ingress.draining`` to ``spacing_met``).

Pictures
--------

Placed layouts (``flow/picture.tcl``, after placement) of a, b and c:

.. image:: lb256_place_a.png
   :width: 32%
.. image:: lb256_place_b.png
   :width: 32%
.. image:: lb256_place_c.png
   :width: 32%

Congestion maps after global routing of a, b and c, drawn by
``scripts/congestion_map.py`` in ``make route-congestion``. The shade runs
from white through yellow at half and orange at 80 % to red at 100 %, macro
outlines are grey and edges over capacity are red squares.

.. image:: lb256_congestion_a.png
   :width: 32%
.. image:: lb256_congestion_b.png
   :width: 32%
.. image:: lb256_congestion_c.png
   :width: 32%

The PNG files are the flow's pictures scaled to 600 pixels with
ImageMagick's ``convert -resize 600x -colors 48`` (64 colours for the
maps).

Over a macro only M6 carries horizontal wires. In a the gcells over both
line buffers are full along the north edge (66.5 um of macro side by side)
and over the lower third of line buffer 0, and over the middle of the last
stack. In b the full rows lie over the top of line buffer 0 and over the
second stack pair. In c the line buffers stand at both ends of the band, the
rows over all the stacks fill, and the overflow lies at the tops of the
stacks and in the corridor under the last one.

First comparison
----------------

On the first synthesizable RTL (e3637f3) and its 450-row die, runs lb1 to
lb3 ranked the arrangements the same way, with wider gaps: setup after
global routing +57.3 ps (a), +78.8 ps (b) and +47.7 ps (c), overflow 3 tracks
on M6, none and 26 tracks, 2,294, 1,835 and 5,898 gcells at 90 % or more,
and 394,537, 389,684 and 456,354 um of wire.

Choice
------

Arrangement b is the derivative's (``LB256_ARRANGEMENT = b``, the default in
``flow/lb256.mk``). On both netlists it routes globally without overflow,
with the fewest gcells at 90 % or more, the shortest wire and the best setup
after global routing. Its margin over a on the current RTL is small in setup
(2.2 ps) and clear in congestion (17 % fewer full gcells). Its band is the
narrowest, because no channel has to carry two edges, so the east zone keeps
41.8 um for the output stage, whose paths bound a. Both line buffers keep
their pins toward the west zone, where the stream that they hold comes in,
and the channel between them carries one edge of 523 nets. Their pin edges are as full as in a (60.9
and 56.7 % of all tracks, M4 at 67 to 69 %). c spreads the line buffers over
the band and costs 19 % more wire, 34 tracks of overflow and the worst
setup.

Run lb7 (``make route-congestion PART=lb256``, ``build/flow-lb256``) is the
part's own flow with the default. Its placed DEF and its global-routing
database are byte-equal to those of b's own folder (lb5).

Power grid and bumps
--------------------

The grid script needs no change for the wider macro. Its macro grid puts M5
pairs at 2.7 um over every macro, so each 256x256 gets 12 or 13 pairs across
its M4 supply bars, joined to the M8 mesh as over the table macros. The
macro row's foot lies at 38.64 um, and the M8 offset that puts it midway
between two pairs is 8.150 um. Six row ends beside the macros get pairs of
their own. ``make bumps PART=lb256`` writes ``signoff/dru_lb256.bumps.toml``
from the floorplan's M9 straps: 5 x 3 bumps at 50 um, 13 VDD and 12 VSS feed
points, the same for all three arrangements. Both of the derivative's
configurations include it.

Checks of the chosen floorplan
------------------------------

On lb7's placed design:

- ``make place-checks PART=lb256``: passes (constraints, unconstrained
  ends, eight macros, supplies, legality).
- ``scripts/check_floorplan.py --stage place --config flow/lb256.mk``:
  every item passes. Utilization 52.46 % by the check's count, eight
  macros, every pin edge with 14 um or more, no channel facing two
  line-buffer pin edges (channels of 523 and 556 nets, 37.1 and 39.4 nets
  per um), 16 chains of 593 to 594 flops with a lockup at every change of
  clock, the longest hop 20.79 um, and every register within 19.39 um of a
  spare cluster and 23.22 um with any one cluster used (limit 30 um).
- ``make check-mutants PART=lb256``: all 16 broken copies are caught, among
  them the new one that turns the two line buffers to face one channel
  (``FAIL line-buffer channels: channel at x 97.3 faces u_sram_lb0.u_macro
  and u_sram_lb1.u_macro``).
- ``make outline`` and ``make outline-bad``: above.
- ``signoff run signoff/dru_lb256.toml --early build/flow-lb256/dru_place.def``
  (``-j 4``): SIGNOFF PARTIAL, as an early run ends, with lock, placement,
  exceptions, constrained and sdc passed (49 of 49 sdc items) and the
  other checks not run.

Routing and hand-off views
--------------------------

``make signoff-layout PART=lb256 SIGNOFF_JOBS=4`` took lb7 on through
detailed routing (0 router markers), a sign-off timing run on the routed
layout for the ECO's parasitics (105 of 105 slack items, setup +96.3 ps,
hold +1.7 ps), the ECO (0 router markers, and +85.2 ps of setup, +14.2 ps
of hold and 1,099 hold buffers in the flow's report) and the hand-off
views.
``make views-check PART=lb256`` passes: the views read back against the
layout, the 16 chains (593 to 594 flops, 12 lockup latches) agree, and 755
port slacks of the timing models lie within 2.0 ps of flat timing at both
corners. No sign-off run has judged this layout yet.

Before the derivative's RTL was ready, the scripts were tried on a stand-in
netlist (release 1.5's, with each pair of 256x128 macros merged into one
256x256). Its figures are not used here.

Both released parts were built through placement from this branch
(``build/check-wide``, ``build/check-square``): their synthesized netlist
(sha256 ca0a7c77), floorplan DEFs and placed DEFs are byte-equal to
release 1.5's. Both were also taken through routing, a sign-off timing
run for the ECO's parasitics and the ECO, and ``make layout-frozen`` passes
on both hand-off DEFs (sha256 67392b70494f and 956cf8bfa46f).
