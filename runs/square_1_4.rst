Release 1.4: the square derivative
==================================

The square derivative is the 1.25 GHz part's RTL in a square slot, with the
floorplan of the specification's Square derivative section: a band of the
seven macro columns along the north edge, flush east, the first column's
pins facing an 11.0 um strip at the west edge, and the logic band of
85.4 um under the macros. This record follows its floorplan from the first
placement to the routed layout. The runs are those of the runs table, s1 to
s5, made from commit de60de1 and its successors with ``PART=square``.

Outline
-------

The outline script derives the square core from the same synthesized
netlist as the 1.3 part::

  outline: cells 4378.0 um2 (9174 flops, scan +668.8), reserve 12%, macros 9831.4 um2
  outline: spares 116.6 um2 (64 clusters of 1.78 um2, 4 clock groups of 0.69 um2)
  outline: core 170.640 x 170.640 um (632 rows of 632.9 derived), 29118.0 um2, die 0.000 0.000 174.420 174.420
  outline: the rows hold for -37.9 to +50.6 um2 of synthesized cells

The 1.3 part's derivation gives -85.1 to +39.9 um², so the main line keeps
both dies while its synthesized cells stay within -37.9 to +39.9 um² of
release 1.3's. ``make outline`` derives both outlines in CI, and
``make outline-bad`` requires 100 um² either way to step each die.

Floorplan trials
----------------

The first placement (s1) met the floorplan plan at once: the band ends at
172.51 um against the core's 172.53 um, the west strip is 11.02 um wide, the
north ports stand 1.06 um apart over the strip and the three channels, and
``clk`` is at x = 101.1 um in the channel between the fourth and fifth
columns. Three targets needed work.

Scan. The stitch runs strips up and down, two to each segment, and split the
11 um west strip into two strips of 5.5 um. The strip's registers are the
first line buffer's interface, 93 of them at its top (y = 160 to 172 um) and
a few further down, so each strip held half of the sparse ones and the chain
took a hop of 54.65 um between them::

  FAIL chain hops: longest hop 54.65 um (chain 0, u_front.u_window.g_bank[0].entries[11]$_DFF_P_ to u_back.u_line_buffer.g_macro[0].u_arbiter.macro_data[127]$_SDFF_PP0_)

A narrow first segment beside a macro now gets one strip, run from the top
down, since the path may start there. The longest hop is 22.5 um (s2).

Spares. The plan's farthest-first traversal spreads the centres for one
cover, and the centring passes then pull them toward the registers that
have them as first or second centre. On the square part that left a
register 28.66 um from its second centre at global placement, and after
legalization the check found 30.56 um with one cluster used::

  FAIL spare reach after a use: with spare_06 used, register u_back.u_line_buffer.g_macro[0].u_arbiter.macro_data[23]$_DFF_P_ at (11.10, 96.53) is 30.56 um from spare_32, the worst loss of any one cluster; limit 30.0 um

Four changes were tried on the placed database of s3 (``build/sq-t3``),
each at placement only:

.. list-table:: Spare plan trials on the square part (s3)
   :header-rows: 1

   * - Plan
     - Second centre at global placement
     - Reach after a use, placed
   * - First traversal (1.3 part's rule)
     - 28.66 um
     - 30.56 um, fails
   * - 68 clusters, first traversal
     - 28.66 um
     - 30.59 um, fails
   * - Second traversal by the distance to the second centre
     - 23.61 um
     - 46.17 um, fails
   * - The same, registers over a macro counted at the edge that
       legalization pushes them to, centres kept off the macros, each
       cluster at the nearest free spot
     - 25.10 um
     - 25.19 um, passes

More clusters did not help, because the first traversal's weak point is the
strip, not the count. The second traversal alone counted registers that
global placement had left over the first column's macro where they stood
(x = 24.2 um), so it placed clusters for them there, and legalization moved
the registers 13 um west into the strip. It also doubled two centres, and
the cluster placement set the second copy across the macro pair in the next
channel. The last plan is the flow's: the second traversal runs where the
first plan misses ``SPARE_PLAN_REACH_UM`` (25 um). The 1.3 part's first
plan gives 23.35 um, so its spares are those of release 1.3.

Global routing. Run s4 took the square part to the routed layout. Global
routing ended with one M6 edge one track over capacity, at (93.5, 168.2) um:
the top of the channel between the fourth and fifth columns, under the top
M8 pair. There the north ports' wires and the macros' top pins turn, and the
M5-to-M8 via stacks of the pair take M6 tracks (finding R7 of release 1.3
was the same mechanism at the band's foot). The M8 offset put the gap
between pairs on the band's foot only, and the band's top, 84.1 um higher,
fell 0.6 um inside the next pair. With ``MESH_GAP_EDGES = south north`` the
gaps lie 1.2 um from both edges, and s5 ends global routing with none.

.. image:: square_global_route_s4.png
   :width: 45%
.. image:: square_global_route_s5.png
   :width: 45%

.. list-table:: Square part, trials (flow's own timing, slow corner)
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - Setup (ps)
     - Hold (ps)
     - Overflow
     - Floorplan check
   * - s1
     - first placement
     - global route
     - +74.7
     - +4.3
     - 0
     - chain hop 54.65 um
   * - s2
     - one strip down the west strip
     - detailed route
     - +75.9
     - -0.6
     - not kept
     - spare reach 30.56 um after a use
   * - s3
     - spare plan trials
     - placement
     - not timed
     - not timed
     - not routed
     - passes with the last plan
   * - s4
     - the spare plan
     - detailed route
     - +90.5
     - +1.7
     - 1 M6 edge
     - passes
   * - s5
     - M8 gaps at both band edges
     - global route
     - +83.1
     - +4.3
     - 0
     - passes

Setup after global routing, with the tree and every repair in, is well over
the 0 ps that detailed routing needs. The endpoint groups of s5 at global
route (``make route-endpoints PART=square``, func, slow corner) against
release 1.3's global route database:

.. list-table:: Worst groups at global route (ps)
   :header-rows: 1

   * - Group
     - 1.3 part
     - Square part
   * - ``u_back.u_output.head_fill``
     - +62.1
     - +98.0
   * - ``u_back.u_output.out_disp``
     - +106.2
     - +112.1
   * - ``u_back.u_bwd_sweep.g_write.entry_record``
     - +102.9
     - +126.1
   * - ``u_back.u_fwd_sweep.record_data``
     - +115.1
     - +127.3
   * - ``u_front.u_check.g_lane.select_low``
     - +77.7
     - +147.1
   * - Ends under 130 ps / 200 ps
     - 377 / 1,560
     - 88 / 1,072

The square part's logic band keeps the stream's units in one row from
west to east, and the macros' interface registers stand in channels that
open onto it, so its worst paths are shorter than the 1.3 part's, whose
backward sweep and output stage share the corridor under the macro row.

Sign-off of the square part
---------------------------

Run s6 is ``make signoff-part PART=square`` of commit c9a0a2f, which built
the layout of s5 through the ECO and the hand-off views and then ran the
sign-off command at both loads and every own check. Before the ECO,
sign-off's timing run gave setup +95.7 ps and hold +3.2 ps. The ECO mended
hold to the 17 ps that it aims at, and the sign-off run passed::

  SIGNOFF PASS dru-square: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... die_area_um2=30422 core_area_um2=29118 cell_area_um2=5533 wire_length_um=2.8156e+05
    power_mw=33.256 period_ns=0.8 setup_slack_ns=0.096228 hold_slack_ns=0.017056 ...

The all-macro BIST load passed its goals check (5 of 5) and the window
check. The own checks were first stopped by a fault of the build: the scan
shift target named the chain listing through a folder variable that make
had not yet set when it read the target, so it looked for
``/scan/chains.txt``. With the folder set ahead of the includes (commit
9924f41) every own check passed on the same layout.

.. list-table:: Square part against the 1.3 part (sign-off figures)
   :header-rows: 1

   * - Figure
     - 1.3 part (release 1.3)
     - Square part (s6)
   * - Setup, hold over every mode and corner
     - +81.5 ps, +16.9 ps
     - +96.2 ps, +17.1 ps
   * - Power at the dense-scene workload
     - 32.81 mW
     - 33.26 mW
   * - Drop, stream and BIST loads
     - 1.98 % (VDD), 1.77 % (VDD)
     - 1.80 % (VSS), 1.80 % (VDD)
   * - Hold buffers, SLVT share
     - 810, 1.92 % of 31,735 cells
     - 837, 2.90 % of 31,720 cells
   * - Wire length
     - 290,212 um
     - 281,557 um
   * - Clock tree (``make clock-tree``, SS)
     - 708 buffers, registers 7 to 10 cells deep, insertion 272.5 to
       298.2 ps, skew 25.7 ps
     - 804 buffers, registers 7 to 8 cells deep, insertion 250.2 to
       278.5 ps, skew 28.3 ps
   * - Utilization at hand-off
     - 53.39 %
     - 53.18 %
   * - Scan
     - longest hop 20.41 um, 14 lockups
     - longest hop 22.79 um, 16 lockups
   * - Spare reach, and with the worst single cluster used
     - 19.17 um, 22.73 um
     - 22.49 um, 25.22 um

The square part's tree is shallower and faster, since the root stands in
the middle channel over the logic band's middle, but it has 96 more
buffers and 2.6 ps more skew, and the ECO added 27 more hold buffers. Its
power is 0.45 mW higher, and the clock tree alone draws 0.48 mW more
(5.11 against 4.64 mW in the sign-off power report). The
worst drop point under the stream is a clock buffer in the window banks'
part of the logic band, on VSS, and under BIST the tree's root buffer at
the channel's north end, on VDD:

.. image:: drop_1_4_square_stream.png
   :width: 45%
.. image:: drop_1_4_square_bist.png
   :width: 45%

The maps are ``scripts/drop_map.py`` of the pin voltages of the worse rail
of each load (0 to 2.4 % of 0.7 V).

Not checked
-----------

The layout deck judged 65 of the square die's 324 windows in s6; with
twelve further draws it judged 205 of them, 165 of the 199 not mostly over
macros, all with 0 markers (``runs/drc_windows_1_4_square.txt``). The other
119, most of them over the macro band, were never drawn. The spare plan's second traversal was compared with the first
on the square part only; the 1.3 part keeps its first plan, which meets the
plan's bound. The clock tree's extra buffers against the 1.3 part were not
traced further than the figures above.
