Runs
====

Each row is one run of the flow from the placed design on, or of sign-off on
its result, in the order they were made. Slacks are the worst over the
corners. Rows up to detailed routing give the flow's own timing at that
stage (estimated wires, with the flow's constraints, which leave
``scan_en`` free), and rows with a sign-off run give sign-off's figures over
every mode and corner. Cell area counts standard cells without taps and
fill. The records beside this file describe the runs that decided
something.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - own clock tree (see Clock tree from the project's own settings)
     - clock tree
     - -88.0
     - -10,895
     - +13.4
     - not routed
     - not routed
     - 6,006
   * - macro feet on rows (see Macro pin access and spacing)
     - global route, stopped
     - -88.0
     - -10,895
     - +13.4
     - no access to 1,902 macro pins
     - not routed
     - 6,006
   * - macro feet on the M4 pitch (see Macro pin access and spacing)
     - detailed route
     - -51.2
     - -6,547
     - +19.8
     - 0
     - 4
     - 6,096
   * - first GDS, sign-off slack and electrical (see First sign-off timing of a routed layout)
     - GDS
     - -802.8
     - -25,690
     - +2.0
     - 0
     - 0
     - 6,056
   * - new RTL, placed (see Scan chains after the layout)
     - placement
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - final GDS, sign-off slack and electrical
     - GDS
     - +20.7
     - 0
     - +11.6
     - 0
     - 0
     - 5,995
   * - final GDS, full sign-off (see Full sign-off of the first clean route)
     - GDS
     - +20.7
     - 0
     - +11.6
     - 0
     - 0
     - 5,995
   * - macro clock buffers and grid via rows, sign-off slack, electrical and clocks (see Full sign-off of the first clean route)
     - GDS
     - +75.4
     - 0
     - +5.6
     - 11 edges by one track on M6 (5 after repair)
     - 0
     - 6,095
   * - M6 reserve cut to 15 % (reverted)
     - GDS
     - not signed off
     - not signed off
     - not signed off
     - 10 edges by one track on M6 (5 after repair)
     - 0
     - 6,065
   * - ECO on the hand-off layout, sign-off slack, electrical and clocks (see ECO on the routed database)
     - GDS
     - +75.4
     - 0
     - +5.6
     - as above
     - 0
     - 6,095
   * - whole sign-off of the hand-off layout (see Whole sign-off of the hand-off layout)
     - GDS
     - +75.4
     - 0
     - +5.6
     - as above
     - 0 (deck on 65 of 325 windows)
     - 6,095

The first GDS row's TNS is sign-off's sum over the 34 capture-mode endpoints
at the slow corner. The DRC column counts the router's markers; the layout
deck was run on the full sign-off row only (271 judged markers, see its
record). Global routing of the last two layouts ends with M6 edges one
track over their adjusted capacity; the earlier reading of their place (the
channel mouth between ``u_sram_lb0_odd`` and ``u_sram_lb1_even``) was wrong,
and the record of the global route overflow gives their cause and the fix.
Two plain-text excerpts beside the records hold the summary of the full
sign-off run and its worst setup and hold paths.

Runs with every mode in the flow
--------------------------------

From here the flow's repairs and reports time all five modes at the slow
and fast corners, so its last figures can be set beside sign-off's. The
flow's columns are its own stage report (estimated wires up to global
route, its own extraction after routing); sign-off's are the worst over all
modes at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup, flow (ps)
     - Setup, sign-off (ps)
     - Hold, flow (ps)
     - Hold, sign-off (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - every mode in the repairs, M8 pairs off the macro row's edge (see Global route overflow under the macro row, The flow against sign-off)
     - global route
     - +29.5
     - not run
     - +19.9
     - not run
     - 0
     - not routed
     - 5,839
   * - same run, routed, sign-off slack of the routed database
     - GDS
     - +57.0
     - +68.9
     - +15.5
     - +15.2
     - 0
     - 0
     - 5,839
   * - ECO on it, whole sign-off from commit 041bba6 (28 checks pass, record fails on the moved figures)
     - GDS
     - +57.0
     - +68.9
     - +15.5
     - +15.9
     - 0
     - 0 (deck on 65 of 325 windows)
     - 5,841
   * - chains start on a ``clk`` flop (see Hand-off views), routed, sign-off slack of the routed database
     - GDS
     - +108.8
     - +120.7
     - +8.0
     - +6.5
     - 0
     - 0
     - 5,867
   * - ECO with a 15 ps hold margin, whole sign-off from commit 6a599a0, recorded (SIGNOFF PASS)
     - GDS
     - +108.8
     - +120.7
     - +19.2
     - +19.1
     - 0
     - 0 (deck on 65 of 325 windows)
     - 5,928
   * - release 1.0, make signoff from a clean checkout of commit 6a599a0 (see Release 1.0)
     - GDS
     - +108.8
     - +120.7
     - +19.2
     - +19.1
     - 0
     - 0 (deck on 196 of 325 windows over 13 draws)
     - 5,928


Release 1.1 runs
----------------

Power and area recovery (``runs/clock_plan.rst``, ``runs/power_recovery.rst``).
The flow's columns after routing come from a SPEF that OpenROAD extracts as
sign-off does (``runs/flow_signoff_gap.rst``); power is sign-off's at the
dense-scene workload.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup, flow (ps)
     - Setup, sign-off (ps)
     - Hold, flow (ps)
     - Hold, sign-off (ps)
     - Hold buffers
     - Power (mW)
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial on the 1.0 RTL: macro advance, missed ends only, BUFx6f leaves (see Clock plan trials)
     - ECO
     - +88.7
     - +93.3 before the ECO
     - +16.2
     - -5.8 before the ECO
     - 822
     - not run
     - not kept
     - not run
     - 5,663
   * - first gated layout, build of commit 2298885, whole sign-off (SIGNOFF PASS, targets check fails)
     - GDS
     - +72.4 before the ECO
     - +73.3
     - -4.0 before the ECO
     - +15.7
     - 2,340
     - 29.22
     - 0
     - 0 (deck on 65 of 325 windows)
     - 5,529
   * - scan chains by clock net, build of commit 91630f4, whole sign-off, recorded (SIGNOFF PASS, own checks pass)
     - GDS
     - +92.2 before the ECO
     - +92.2
     - +2.5 before the ECO
     - +17.1
     - 629
     - 29.55
     - 0
     - 0 (deck on 65 of 325 windows)
     - 5,434
   * - release 1.1, make signoff from a clean checkout of commit 8d18840 (see Release 1.1)
     - GDS
     - +92.2
     - +92.2
     - +17.0
     - +17.1
     - 629
     - 29.55
     - 0
     - 0 (deck on 65 of 325 windows)
     - 5,434


Release 1.2 runs
----------------

Spare cells in the base and revision 2 as a metal-only change
(``runs/spare_cells.rst``, ``runs/rev2_eco.rst``). Both configurations were
signed off on one build, revision 2 on the base's hand-off layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup, flow (ps)
     - Setup, sign-off (ps)
     - Hold, flow (ps)
     - Hold, sign-off (ps)
     - Hold buffers
     - Power (mW)
     - Overflow
     - DRC
     - Cell area (um2)
   * - first spare placement, outline rounded up (stopped; see Faults met on the way)
     - placement
     - not timed
     - not run
     - not timed
     - not run
     - not run
     - not run
     - not routed
     - not routed
     - not measured
   * - spare base, build of commit 5666742, whole sign-off, recorded (SIGNOFF PASS, own checks pass)
     - GDS
     - +90.8
     - +90.9
     - +17.1
     - +17.1
     - 627
     - 29.44
     - 3 M6 edges one track over the adjusted capacity
     - 0 (deck on 65 of 325 windows)
     - 5,537
   * - revision 2 on that base, whole sign-off with ``frozen``, recorded (SIGNOFF PASS, own checks pass)
     - GDS
     - +90.8
     - +90.9
     - +17.1
     - +17.1
     - 627
     - 29.44
     - 41 nets routed again, none over
     - 0 (deck on 65 of 325 windows)
     - 5,537
   * - release 1.2, make signoff from a clean checkout of commit cafb3a2, base and revision 2 (see Release 1.2)
     - GDS
     - +90.8
     - +90.9
     - +17.1
     - +17.1
     - 627
     - 29.44
     - 3 M6 edges one track over the adjusted capacity (base)
     - 0 (deck on 65 of 325 windows, each layout)
     - 5,537


Release 1.3 runs
----------------

The 1.25 GHz grade of revision 2, with ``clk`` at 800 ps in the func, bist
and tap modes (record Release 1.3: the 1.25 GHz grade). The flow's columns
are the stage report of the last layout step, on a SPEF that OpenROAD
extracts as sign-off does, and power is sign-off's at the dense-scene
workload. Before the ECO, sign-off's timing run gave setup +92.1 ps and hold
+0.2 ps in i1, and +81.5 ps and +4.1 ps in i2.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup, flow (ps)
     - Setup, sign-off (ps)
     - Hold, flow (ps)
     - Hold, sign-off (ps)
     - Hold buffers
     - Power (mW)
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial at 800 ps, build of commit f03cb34 in ``build/trial`` with no change for timing, sign-off slack, power and drop before any ECO (see Trial at 800 ps)
     - GDS, no ECO
     - +48.6
     - +72.1
     - +2.1
     - +3.1
     - 185
     - 32.63
     - 0 (3 edges one track over after the second extra iteration)
     - 0 router markers, deck not run
     - 5,513.7
   * - i1, the grade's RTL, spare plan and BIST load before the grid and clock tap change of 641c8cc, whole ``make signoff`` (SIGNOFF FAIL on the drop goal alone, own checks pass)
     - GDS
     - +92.2
     - +92.1
     - +17.0
     - +17.0
     - 924
     - 32.85
     - 0 (2 edges one track over after the fourth extra iteration)
     - 0 (deck on 65 of 325 windows)
     - 5,514.1
   * - i2, the grade with the grid and clock tap change of 641c8cc, whole ``make signoff`` of the main line (SIGNOFF PASS, BIST load goals met, own checks pass)
     - GDS
     - +81.5
     - +81.5
     - +17.0
     - +16.9
     - 810
     - 32.81
     - 0 (5 edges one track over after the second extra iteration)
     - 0 (deck on 65 of 325 windows)
     - 5,522.3
   * - release 1.3, ``make signoff SIGNOFF_RELEASE=--release`` from a clean clone of commit 4eca243 (SIGNOFF PASS under the release bars, record 21 of 21, BIST load goals met, own checks pass; layouts byte-equal to i2's)
     - GDS
     - +81.5
     - +81.5
     - +17.0
     - +16.9
     - 810
     - 32.81
     - 0
     - 0 (deck on 65 of 325 windows; see Release 1.3)
     - 5,522.3

The drop is sign-off's static drop on the worse rail, at the dense-scene
workload and at the all-macro BIST load (``signoff/dru_bist.toml``, its
window 1,397.7 to 3,297.7 ns). The SLVT share is the targets check's on the
final DEF. The trial's run did not include that check, so it was run on the
trial's DEF afterwards.

.. list-table::
   :header-rows: 1

   * - Run
     - Drop, stream (%)
     - Drop, BIST (%)
     - Power, BIST (mW)
     - SLVT share
   * - trial
     - 1.95 (VDD)
     - 1.97 (VDD)
     - 27.09
     - 3.09 % of 31,473 cells
   * - i1
     - 2.211 (VDD), over the 2.2 % goal
     - 2.02 (VSS)
     - 27.33
     - 2.67 % of 31,890 cells
   * - i2
     - 1.98 (VDD)
     - 1.77 (VDD)
     - 27.25
     - 1.92 % of 31,735 cells
   * - release 1.3
     - 1.98 (VDD)
     - 1.77 (VDD)
     - 27.25
     - 1.92 % of 31,735 cells

Release 1.4 runs
----------------

The square derivative, built with ``PART=square`` from the main line of the
1.3 part (record Release 1.4: the square derivative). The flow's columns are
the stage report of the last layout step; s6's sign-off columns are the
whole sign-off run of the square part. Power is sign-off's at the
dense-scene workload.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup, flow (ps)
     - Setup, sign-off (ps)
     - Hold, flow (ps)
     - Hold, sign-off (ps)
     - Hold buffers
     - Power (mW)
     - Overflow
     - DRC
     - Cell area (um2)
   * - s1, first placement of the square floorplan, commit de60de1's settings before its scan and spare changes (chain hop 54.65 um)
     - global route
     - +74.7
     - not run
     - +4.3
     - not run
     - 221
     - not run
     - 0
     - not routed
     - 5,485.4
   * - s2, one scan strip down the west strip (spare reach after a use 30.56 um)
     - detailed route, no ECO
     - +75.9
     - not run
     - -0.6
     - not run
     - 155
     - not run
     - not kept
     - 0 router markers
     - 5,461.3
   * - s3, spare plan trials in ``build/sq-t3`` (see Spares)
     - placement
     - not timed
     - not run
     - not timed
     - not run
     - none
     - not run
     - not routed
     - not routed
     - not kept
   * - s4, the second spare traversal, commit de60de1
     - detailed route, no ECO
     - +90.5
     - not run
     - +1.7
     - not run
     - 177
     - not run
     - 1 M6 edge one track over
     - 0 router markers
     - 5,477.9
   * - s5, M8 gaps at both band edges, ``build/sq-t5``
     - global route
     - +83.1
     - not run
     - +4.3
     - not run
     - 162
     - not run
     - 0
     - not routed
     - 5,493.7
   * - s6, ``make signoff-part PART=square`` of commit c9a0a2f, recorded (SIGNOFF PASS, BIST load goals met, own checks pass after the build fault of 9924f41)
     - GDS
     - +95.4
     - +96.2
     - +17.0
     - +17.1
     - 837
     - 33.26
     - 0
     - 0 (deck on 65 of 324 windows)
     - 5,533.0

   * - release 1.4, square part, ``make signoff SIGNOFF_RELEASE=--release`` from a clean clone of commit e8b88b4 (SIGNOFF PASS under the release bars, record 21 of 21, BIST load goals met, own checks pass; layout byte-equal to s6's)
     - GDS
     - +95.4
     - +96.2
     - +17.0
     - +17.1
     - 837
     - 33.26
     - 0
     - 0 (deck on 65 of 324 windows; see Release 1.4)
     - 5,533.0
   * - release 1.4, 2:1 part, the same run (SIGNOFF PASS under the release bars, record 21 of 21, BIST load goals met, own checks pass; hand-off DEF release 1.3's)
     - GDS
     - +81.5
     - +81.5
     - +17.0
     - +16.9
     - 810
     - 32.81
     - 0
     - 0 (deck on 65 of 325 windows)
     - 5,522.3

In s6 and in the release run the square part's drop was 1.80 % (VSS) at the
stream load and 1.80 % (VDD) at the all-macro BIST load (27.73 mW), and the
SLVT share 2.90 % of 31,720 cells.

Release 1.5 runs
----------------

The low-power revision of both parts (record Release 1.5: the low-power
revision). Each run built both parts side by side with ``make
signoff-layout``; the flow's columns are the ECO stage's report and the
sign-off columns the whole sign-off run of each part at the dense-scene
workload, with the 2:1 part first in each cell.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup, flow (ps)
     - Setup, sign-off (ps)
     - Hold, flow (ps)
     - Hold, sign-off (ps)
     - Hold buffers
     - Power (mW)
     - Overflow
     - DRC
     - Cell area (um2)
   * - lp1, commit 0d399d3 (the in-place window; own checks failed chain hops, 42.61 and 34.29 um)
     - GDS
     - +121.3, +115.4
     - +122.0, +115.5
     - +15.7, +14.8
     - +15.8, +17.0
     - 1,024, 1,020
     - 28.50, 28.34
     - 1 M6 edge over its adjusted capacity on the 2:1 part, 0
     - 0 router markers, deck 0 on 65 windows
     - 5,581.8, 5,582.5
   * - lp2, commit 2c6d618 (stitching on legalized flops; the 2:1 BIST load drew 31.5 mW)
     - GDS
     - +115.8, +89.3
     - +115.8, +89.3
     - +16.8, +13.0
     - +17.1, +15.4
     - 946, 1,095
     - 28.41, 28.41
     - 0, 0
     - 0 router markers, deck 0 on 65 windows
     - 5,561.6, 5,564.5
   * - lp3, commit b008dea (window data through the AND; square placement failed chain hops at 46.17 um)
     - placement
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not routed
     - not routed
     - not kept
   * - lp4, commit a9845b3 (a synchronizer's first stage beside its second), recorded (SIGNOFF PASS on both parts, BIST load goals met, own checks pass)
     - GDS
     - +79.0, +60.1
     - +79.1, +60.3
     - +17.0, +16.9
     - +17.1, +15.6
     - 962, 993
     - 27.77, 27.67
     - 0, 0
     - 0 router markers, deck 0 on 65 windows
     - 5,593.1, 5,560.0
   * - release 1.5, both parts, ``make signoff SIGNOFF_RELEASE=--release`` from a clean clone of commit bac87fc (SIGNOFF PASS under the release bars, record 21 of 21, BIST load goals met, own checks pass; hand-off DEFs byte-equal to lp4's)
     - GDS
     - +79.0, +60.1
     - +79.1, +60.3
     - +17.0, +16.9
     - +17.1, +15.6
     - 962, 993
     - 27.77, 27.67
     - 0, 0
     - 0 (deck on 65 of 325 and 65 of 324 windows)
     - 5,593.1, 5,560.0

Release 1.6 runs
----------------

The line-buffer derivative, built with ``PART=lb256`` (record Release 1.6:
floorplan of the line-buffer derivative). lb1 to lb6 are the three
arrangements of its macro columns, first on its first synthesizable RTL
(commit e3637f3, 450-row die) and again on the RTL of commit a91ca57
(448-row die), each in a build folder of its own; lb7 is the part's own flow
with the chosen arrangement. The flow's columns are the placed timing before
the tree (slow corner) and the stage report after global routing (every
mode, slow and fast corners).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup, placed (ps)
     - Setup, global route (ps)
     - Hold, global route (ps)
     - Hold buffers
     - Overflow
     - Cell area (um2)
   * - lb1, RTL e3637f3, arrangement a, line buffer 1 facing the first table stack across 20.2 um
     - global route
     - -18.4
     - +57.3
     - +4.8
     - 215
     - 3 tracks on M6
     - 5,725.0
   * - lb2, RTL e3637f3, arrangement b, line buffer 1 facing line buffer 0's back, the last stack facing the east zone
     - global route
     - -7.0
     - +78.8
     - +3.3
     - 177
     - 0
     - 5,742.2
   * - lb3, RTL e3637f3, arrangement c, line buffer 1 at the east end facing the east zone
     - global route
     - -21.0
     - +47.7
     - +2.4
     - 234
     - 26 tracks (16 on M6, 9 on M4, 1 on M2)
     - 5,803.7
   * - lb4, RTL a91ca57, arrangement a (``build/flow-lb256-a``)
     - global route
     - -26.7
     - +67.5
     - +3.1
     - 235
     - 0
     - 5,639.5
   * - lb5, RTL a91ca57, arrangement b (``build/flow-lb256-b``)
     - global route
     - -18.9
     - +69.7
     - +3.6
     - 236
     - 0
     - 5,617.9
   * - lb6, RTL a91ca57, arrangement c (``build/flow-lb256-c``)
     - global route
     - -17.2
     - +56.1
     - +2.1
     - 227
     - 34 tracks (31 on M6, 2 on M4, 1 on M2)
     - 5,711.9
   * - lb7, RTL a91ca57, arrangement b as the part's flow (``build/flow-lb256``; placed DEF and global route byte-equal to lb5's; place checks, floorplan check, mutants and outline checks pass; early sign-off SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passed, the rest not run)
     - global route
     - -18.9
     - +69.7
     - +3.6
     - 236
     - 0
     - 5,617.9

lb7 was then taken on by ``make signoff-layout PART=lb256``: detailed routing
and the ECO with 0 router markers, sign-off timing of the routed layout
+96.3 ps setup and +1.7 ps hold before the ECO, the flow's +85.2 ps and
+14.2 ps after it with 1,099 hold buffers, and hand-off views that pass
``make views-check``. A whole sign-off of that layout, without the
record, passed every check but the record.

Run lb-r is the derivative's recorded run: ``make signoff-part
PART=lb256`` from a clean clone of commit 0ceb3a6, whose final and hand-off
DEFs are byte-equal to lb7's (record Release 1.6: the line-buffer
derivative). Its sign-off figures are over every mode and corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Power, dense scene and BIST (mW)
     - Overflow
     - DRC
     - Cell area (um2)
   * - lb-r, commit 0ceb3a6, arrangement b, whole sign-off with the record,
       BIST load and own checks
     - sign-off
     - +85.2
     - 0
     - +17.0
     - 27.58, 28.15
     - 0
     - 0 (deck on 65 of 325 windows)
     - 5,668.6
   * - release 1.6, commit 1ea1182, the three parts from a clean clone with
       ``make signoff SIGNOFF_RELEASE=--release`` (2:1, square, derivative)
     - sign-off, release bars
     - +79.1, +60.3, +85.2
     - 0, 0, 0
     - +17.1, +15.6, +17.0
     - 27.77 and 28.30, 27.67 and 28.15, 27.58 and 28.15
     - 0, 0, 0
     - 0 (deck on 65 windows of each die)
     - 5,593.1, 5,560.0, 5,668.6
   * - m1, RTL c419253 with the five BIST, status copy and TAP mends,
       ``make signoff-layout`` of the three parts side by side (2:1,
       square, derivative), flow timing after the ECO
     - ECO
     - +80.4, +83.6, +77.6
     - 0, 0, 0
     - +17.0, +17.1, +16.5
     - not run
     - 0, 0, one edge by one track
     - 0, 0, 0
     - 5,565.6, 5,595.3, 5,726.1
   * - m2, square part with the stitch change of 338b40f (m1's failed the
       chain hop check at 25.27 um), flow timing after the ECO
     - ECO
     - +87.6
     - 0
     - +17.0
     - not run
     - one edge by one track
     - 0
     - 5,591.5
   * - r17, recorded sign-off of m1's 2:1 and derivative layouts
       (``make signoff`` at d0781bc) and of m2 (``make signoff-part
       PART=square`` in a clone of 0c90ecf), with the record, BIST loads
       and own checks (2:1, square, derivative)
     - sign-off
     - +80.5, +87.7, +77.7
     - 0, 0, 0
     - +16.9, +17.0, +16.7
     - 27.81 and 28.34, 27.82 and 28.37, 28.30 and 28.94
     - 0, one edge by one track, one edge by one track
     - 0 (deck on 65 windows of each die)
     - 5,565.6, 5,591.5, 5,726.1
   * - release 1.7, commit f8a401b, the three parts from a clean clone with
       ``make signoff SIGNOFF_RELEASE=--release`` (2:1, square, derivative)
     - sign-off, release bars
     - +80.5, +87.7, +77.7
     - 0, 0, 0
     - +16.9, +17.0, +16.7
     - 27.81 and 28.34, 27.82 and 28.37, 28.30 and 28.94
     - 0, one edge by one track, one edge by one track
     - 0 (deck on 65 windows of each die)
     - 5,565.6, 5,591.5, 5,726.1
   * - n1, RTL 5ea4100 with the BIST start mend, ``make signoff-layout`` of
       the three parts side by side (2:1, square, derivative), flow timing
       after the ECO
     - ECO
     - +73.2, +81.9, +97.8
     - 0, 0, 0
     - +17.0, +16.6, +16.6
     - not run
     - 0, 0, one edge by one track
     - 0, 0, 0
     - 5,573.6, 5,568.8, 5,704.5
   * - r18, recorded sign-off of n1's layouts (``make signoff``), with the
       record, BIST loads and own checks (2:1, square, derivative)
     - sign-off, stopped in the derivative's own checks
     - +73.8, +81.8, +97.8
     - 0, 0, 0
     - +17.0, +13.8, +16.6
     - 28.08 and 28.48, 27.78 and failed goals, 28.12 and not run
     - 0, 0, one edge by one track
     - 0 (deck on 65 windows of each die); square failed its hold goal,
       the derivative its crossing check (see ``runs/mends_1_8.rst``)
     - 5,573.6, 5,568.8, 5,704.5
   * - n2, mask gates and port hold margin, ``make signoff-layout`` of the
       three parts, flow timing after the ECO
     - ECO
     - +70.1, +63.1, +81.2
     - 0, 0, 0
     - +17.0, +16.7, +15.7
     - not run
     - 0, 0, one edge by one track
     - 0, 0, 0
     - not measured
   * - n3, group copies stacked and hold margins 18 and 21 ps, ``make
       signoff-layout`` of the three parts, flow timing after the ECO
     - ECO
     - +80.1, +59.7, +83.3
     - 0, 0, 0
     - +18.0, +18.0, +16.1
     - not run
     - 0, 0, one edge by one track
     - 0, 0, 0
     - 5,580.6, 5,597.1, 5,755.8
   * - r19, recorded sign-off of n3's layouts (``make signoff`` at 7a5b17d),
       with the record, BIST loads and own checks (2:1, square, derivative)
     - sign-off
     - +80.1, +59.7, +83.3
     - 0, 0, 0
     - +18.0, +18.0, +17.7
     - 27.88 and 28.38, 27.86 and 28.37, 27.93 and 28.47
     - 0, 0, one edge by one track
     - 0 (deck on 65 windows of each die); the 2:1 part's floorplan check
       fails (``tck`` group reach 31.59 um)
     - 5,580.6, 5,597.1, 5,755.8
   * - n4, synchronizer second stages moved to their block before the
       spare groups (adb81f4), ``make signoff-layout`` of the three parts,
       flow timing after the ECO; the square and derivative DEFs are those
       of n3 byte for byte
     - ECO
     - +77.9, +59.7, +83.3
     - 0, 0, 0
     - +18.0, +18.0, +16.1
     - not run
     - 0, 0, one edge by one track
     - 0, 0, 0
     - 5,583.0, 5,597.1, 5,755.8
   * - r20, recorded sign-off of n4's 2:1 layout (``make signoff-part
       PART=wide`` at dce5cee), with the record, BIST load and own checks
     - sign-off
     - +78.0
     - 0
     - +18.0
     - 27.68 and 28.19
     - 0
     - 0 (deck on 65 windows); every own check passes (``tck`` group
       reach 12.74 um)
     - 5,583.0
   * - release 1.8, commit 4029b5c, the three parts from a clean clone with
       ``make signoff SIGNOFF_RELEASE=--release`` (2:1, square, derivative)
     - sign-off, release bars
     - +78.0, +59.7, +83.3
     - 0, 0, 0
     - +18.0, +18.0, +17.7
     - 27.68 and 28.19, 27.86 and 28.37, 27.93 and 28.47
     - 0, 0, one edge by one track
     - 0 (deck on 65 windows of each die); every own check passes
     - 5,583.0, 5,597.1, 5,755.8
