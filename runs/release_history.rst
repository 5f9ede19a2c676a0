Release history
===============

Releases 1.0 to 1.3 built the 2:1 part alone, each from its own commit.
Every one of them was made from a clean checkout of its commit, with the
build folder linked to an empty folder, by ``make signoff
SIGNOFF_RELEASE=--release``, which gave SIGNOFF PASS under the release bars
with nothing pending, and the project's own checks passed. Release 1.2 built
two layouts from one commit: the base, with 64 spare clusters, and revision
2, a metal-only ECO of 19 spares on the base, which is the hand-off. Its
patch, configuration and make targets stay with that commit. Release 1.3
made the block a 1.25 GHz grade of revision 2, a new full-mask part with
release 1.2's die. Release 1.4 added the square derivative and kept release
1.3's 2:1 layout, and its figures stand in section Release 1.4 below.
Releases 1.5 and 1.6 stand in a section of their own, and release 1.7 in
another. Release 1.8's figures stand in the README's targets table and in
its record (``runs/release_1_8.rst``).

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
     - Record rows from
     - Layout deck draws
   * - 1.0
     - 6a599a0
     - ``make signoff SIGNOFF_RELEASE=--release`` from a clean checkout,
       37 min 38 s (record Release 1.0)
     - a whole sign-off run of the same layout in the working build
     - ``runs/drc_windows.txt``
   * - 1.1
     - 8d18840
     - the same, 53 min 24 s (record Release 1.1)
     - the recorded whole sign-off of a build of commit 91630f4, whose final
       and ECO DEFs and netlist are byte-equal to the release's
     - ``runs/drc_windows_1_1.txt``
   * - 1.2, base and revision 2
     - cafb3a2
     - the same for both configurations, 49 min 42 s (record Release 1.2)
     - the recorded whole sign-off runs of a build of commit 5666742, whose
       base DEF, revision 2 DEF and revision 2 netlist are byte-equal to the
       release's
     - ``runs/drc_windows_1_2.txt``
   * - 1.3
     - 4eca243
     - the same from a clean clone, 45 min 35 s (record Release 1.3)
     - the recorded run i2 of commit 0ee1fcd, whose final and hand-off DEFs
       are byte-equal to the release's
     - ``runs/drc_windows_1_3.txt``
   * - 1.4, 2:1 and square parts
     - e8b88b4
     - the same from a clean clone, both parts, 67 min 55 s (record
       Release 1.4)
     - the release run itself for the square part, whose layout is
       byte-equal to run s6's; release 1.3's for the 2:1 part, whose layout
       it keeps
     - ``runs/drc_windows_1_3.txt``, ``runs/drc_windows_1_4_square.txt``
   * - 1.5, 2:1 and square parts
     - bac87fc
     - the same from a clean clone, both parts, 68 min 10 s (record
       Release 1.5)
     - the recorded runs lp4 of commit a9845b3, whose hand-off DEFs are
       byte-equal to the release's
     - one draw of each part in run lp4
   * - 1.6, 2:1, square and line-buffer parts
     - 1ea1182
     - the same from a clean clone, three parts, 86 min 15 s (record
       Release 1.6)
     - runs lp4 for the released parts and lb-r (commit 0ceb3a6) for the
       line-buffer derivative, whose hand-off DEFs are byte-equal to the
       release's
     - one draw of each part in the release run
   * - 1.7, 2:1, square and line-buffer parts
     - f8a401b
     - the same from a clean clone, three parts, 90 min 33 s (record
       Release 1.7)
     - run r17 (record Release 1.7: BIST, status copy and TAP mends), whose
       hand-off DEFs are byte-equal to the release's
     - one draw of each part in the release run
   * - 1.8, 2:1, square and line-buffer parts
     - 4029b5c
     - the same from a clean clone, three parts, 92 min 42 s (record
       Release 1.8)
     - runs r20 (2:1) and r19 (square part and derivative), record Release
       1.8: BIST start near the core's release, whose hand-off DEFs are
       byte-equal to the release's
     - one draw of each part in the release run

Figures are from the release runs unless a row names another. The release
1.3 build's layouts are byte-equal to those of the recorded run of commit
0ee1fcd (run i2 of the runs table), and its figures are equal. The layout
deck counts join the release run's own draw, or that of the run behind its
record rows, with twelve further draws (``make signoff-drc-seeds``) on a
layout equal to the release's.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.0 (6a599a0)
     - Release 1.1 (8d18840)
     - Release 1.2 base (cafb3a2)
     - Release 1.2 revision 2 (cafb3a2), the hand-off
     - Release 1.3 (4eca243)
   * - Core clock period
     - 889 ps to release 1.2, 800 ps from release 1.3
     - 889 ps
     - 889 ps
     - 889 ps
     - 889 ps
     - 800 ps
   * - Core clock, SS 0.63 V 100 C
     - 27 ps setup and 8 ps hold uncertainty, 5% OCV. Goals of 45 ps setup
       and 15 ps hold in releases 1.1 and 1.2, 40 ps and 15 ps in release 1.3
     - setup +120.7 ps, hold +19.1 ps over all modes and corners
     - setup +92.2 ps, hold +17.1 ps over all modes and corners
     - setup +90.9 ps, hold +17.1 ps over all modes and corners
     - setup +90.9 ps, hold +17.1 ps over all modes and corners
     - setup +81.5 ps, hold +16.9 ps over all modes and corners
   * - Modes
     - func, bist, tap, shift, capture closed
     - 105 of 105 slack items pass
     - 105 of 105 slack items pass
     - 105 of 105 slack items pass, capture now times ``scan_en``
     - 105 of 105 slack items pass
     - 105 of 105 slack items pass
   * - Power at the dense-scene workload
     - releases 1.1 and 1.2: at most 32.0 mW; release 1.3: at most 35.6 mW
     - 35.05 mW (15.22 mW of it the macros' fixed estimate)
     - 29.55 mW (15.22 mW of it the macros' fixed estimate)
     - 29.44 mW (15.22 mW of it the macros' fixed estimate)
     - 29.44 mW
     - 32.81 mW (16.98 mW of it the macros' fixed estimate)
   * - Flow against sign-off
     - the flow's last slack within about 25 ps of sign-off's
     - setup +108.8 against +120.7 ps, hold +19.2 against +19.1 ps
     - setup +92.2 against +92.2 ps, hold +17.0 against +17.1 ps
     - setup +90.8 against +90.9 ps, hold +17.1 against +17.1 ps
     - setup +90.8 against +90.9 ps, hold +17.1 against +17.1 ps
     - setup +81.5 against +81.5 ps, hold +17.0 against +16.9 ps
   * - Throughput
     - 2 pixels per cycle
     - 2.000 (bench workload run)
     - 2.000 (bench workload run)
     - 2.000 (bench workload run)
     - 2.000 (patched bench workload run)
     - 2.000 (bench workload run)
   * - Output latency beyond 2 x LINE_TIME
     - 0 to 16 cycles, equal for every pixel
     - 10 for every line (bench workload run)
     - 10 for every line (bench workload run)
     - 10 for every line (bench workload run)
     - 10 for every line (patched bench workload run)
     - 10 for every line (bench workload run)
   * - Instances
     - about 48,000 first estimated; corrected planned size about 30,000
       synthesized cells (two lanes, see above), 60,000 at most
     - 30,292 synthesized cells; 36,569 placed cells with taps and fill
     - 27,356 synthesized cells; 30,891 placed cells with taps and fill
     - 27,356 synthesized cells; 31,944 placed cells with taps, fill and 1,088 spares
     - 27,411 synthesized cells of the patched RTL; the base's 31,944 placed cells
     - 27,070 synthesized cells; 31,735 placed cells with taps, fill and 1,104 spares
   * - SLVT share
     - at most 35% of cells
     - 2.49%
     - 2.86% of 30,891 cells
     - 2.69% of 31,944 cells
     - the base's cells
     - 1.92% of 31,735 cells
   * - Hold buffers
     - under 8% of cell area; from release 1.1: at most 1,500
     - 3,875 cells, 5.43% of cell area
     - 629 cells, 0.75% of cell area
     - 627 cells, 0.73% of cell area
     - the base's 627
     - 810 cells, 0.93% of cell area
   * - Utilization, core and die
     - 54%; a die of at most 30,944 um², and from release 1.4 the slot of each part
     - 53.82%, core 243.0 x 121.5 um
     - 53.09%, core 240.84 x 120.42 um
     - 53.44%, core 240.84 x 120.42 um (spares counted)
     - the base's outline
     - 53.39%, core 240.84 x 120.42 um (spares counted), release 1.2's die
   * - Scan
     - 16 chains within 4 flops, hops up to 25 um, lockups at domain changes
     - 567 to 568 flops, longest hop 21.06 um, 74 lockups, scan shift passes
     - 567 to 568 flops, longest hop 19.22 um, 12 lockups, scan shift passes
     - 567 to 568 flops, longest hop 19.76 um, 12 lockups, scan shift passes
     - the base's chains, scan shift passes
     - 572 to 573 flops, longest hop 20.41 um, 14 lockups, scan shift passes
   * - Static IR drop
     - 2.4% at the measured load (3% at 1.25 times); releases 1.1 and 1.2:
       at most 2.2%; release 1.3: at most 2.2% at both loads
     - 2.04% dense scene (35.0 mW), 2.05% all-macro BIST (30.5 mW)
     - 1.74% dense scene (29.5 mW), 1.72% all-macro BIST (24.3 mW), worst on VDD
     - 2.02% dense scene (29.4 mW), 2.12% all-macro BIST (24.4 mW), worst on VDD
     - 2.02% dense scene (29.4 mW), 2.12% all-macro BIST (24.4 mW)
     - 1.98% dense scene (32.8 mW), 1.77% all-macro BIST (27.3 mW), worst on VDD
   * - Clock pin slew at TT
     - at most 60 ps
     - 27.1 ps
     - 25.0 ps
     - 25.2 ps
     - 25.2 ps
     - 30.2 ps
   * - Clock tree of ``clk`` on the hand-off layout (``make clock-tree``,
       func, sign-off engine's parasitics, no derates)
     - no target; the tree builder's skew bound is 20 ps
     - not measured
     - not measured
     - not measured
     - not measured
     - 708 buffers and 76 gates; registers 7 to 10 cells from the port,
       macro clock pins 4 to 6; insertion at the registers 272.5, 281.5 and
       298.2 ps (min, mean, max) at SS and 162.9, 172.6 and 184.2 ps at FF;
       skew over the registers 25.7 ps at SS and 21.3 ps at FF
       (record Clock tree of release 1.3)
   * - Global routing
     - no overflow before detailed routing
     - 0 edges over capacity
     - 0 edges over capacity
     - 3 M6 edges one track over the router's adjusted capacity, all with free tracks (``runs/spare_cells.rst``)
     - 41 nets routed again, M1 to M6 only
     - 0 edges over capacity
   * - DRC and LVS
     - no marker beyond a stock block's
     - 0 judged markers on 196 of 325 windows over 13 draws (178 of the 218
       without macros), LVS passes
     - 0 judged markers on 192 of 325 windows over 13 draws (179 of the 218
       without macros), LVS passes (``runs/drc_windows.rst``)
     - 0 judged markers on 189 of 325 windows over 13 draws (179 of the 218
       without macros), LVS passes
     - 0 judged markers on 189 of 325 windows over 13 draws (179 of the 218
       without macros), LVS passes (``runs/drc_windows_1_2.txt``)
     - 0 judged markers on 189 of 325 windows over 13 draws (175 of the 218
       without macros), LVS passes (``runs/drc_windows_1_3.txt``)
   * - Coverage
     - 90% of lines and branches
     - 99.5% lines, 96.2% branches
     - 99.5% lines, 95.9% branches
     - 99.5% lines, 95.9% branches
     - 99.5% lines, 95.9% branches of the patched RTL
     - 99.5% lines, 95.8% branches
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 96.7% (29 of 30), 90% control (18 of 20)
     - 93.3% (28 of 30), 95% control (19 of 20)
     - 93.3% (28 of 30), 95% control (19 of 20)
     - 93.3% (28 of 30), 95% control (19 of 20) on the patched RTL
     - 90% (27 of 30, one more proved equivalent), 90% control (18 of 20)
   * - BIST through the TAP on the final netlist
     - passes, names a failing macro and address
     - a stuck-at in each of the ten macros named with its address, on the
       RTL and the final netlist (``runs/bist_faults.rst``)
     - the same eleven faults named with macro and address on the RTL and the
       final netlist, and a passing BIST run on the final netlist
     - the eleven faults named with macro and address on the RTL and the final netlist, and a passing BIST run
     - the eleven faults and a passing run on the final netlist
     - the eleven faults named with macro and address on the RTL and the final netlist, and a passing BIST run, at 800 ps
   * - Hand-off views
     - LEF, Liberty at two corners, netlist, SPEF, SDC of every mode, scan
       definitions
     - read back: LEF pins equal the DEF's, 755 port slacks of each model
       within 2 ps of flat timing
     - read back: LEF pins equal the DEF's, 755 port slacks of each model
       within 2 ps of flat timing, the ten SDC files read with no helper
       (``runs/views.rst``)
     - read back as in 1.1
     - read back: LEF pins equal the DEF's, port slacks of each model within 2 ps of flat timing, the ten SDC files read with no helper
     - read back: LEF pins equal the DEF's, 755 port slacks of each model within 2 ps of flat timing, the ten SDC files read with no helper
   * - Spare cells
     - about 2% of the standard-cell area, every register within 30 um of a
       complete cluster; release 1.3: also with any one cluster used, and
       spare flops on ``pclk`` and ``tck``
     - none
     - none
     - 64 clusters, 1,088 cells, 113.8 um2; farthest register 19.63 um from a complete cluster
     - 19 spares of 4 clusters in use; the unused ones leave the farthest register 30.62 um from a complete cluster
     - 64 clusters and 4 groups, 1,104 cells, 116.6 um2; farthest register 19.17 um from a complete cluster, 22.73 um with the worst single cluster used; APB registers within 16.52 um of each ``pclk`` group, TAP registers within 15.42 um of each ``tck`` group
   * - Metal-only change
     - cells, places, fill, pins, clock tree and the supply layers M8 and M9 kept
     - none
     - none
     - none
     - masks M1 to M6 and V1 to V5 changed, M7 to M9 kept; ``frozen`` passes with no cell added, removed, resized or moved (``runs/rev2_eco.rst``)
     - none, a new full-mask part

Release 1.4
-----------

Both columns come from the release run of commit e8b88b4. The 2:1 part's
figures equal release 1.3's, whose layout it keeps, and the square part's
equal those of its recorded run s6, whose layout is byte-equal. Their
window row is ``make window-power`` on those sign-off runs (record Release
1.5: the low-power revision, section Starting point). The specification's
figures for each row are those of the README's targets table.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.4, 2:1 part (e8b88b4)
     - Release 1.4, square derivative (e8b88b4)
   * - Core clock period
     - 800 ps
     - 800 ps
   * - Core clock, SS 0.63 V 100 C
     - setup +81.5 ps, hold +16.9 ps over all modes and corners
     - setup +96.2 ps, hold +17.1 ps over all modes and corners
   * - Modes
     - 105 of 105 slack items pass
     - 105 of 105 slack items pass
   * - Power at the dense-scene workload
     - 32.81 mW (16.98 mW of it the macros' fixed estimate)
     - 33.26 mW (16.98 mW of it the macros' fixed estimate)
   * - Window's power at the dense-scene workload (its flops, gates and the
       leaf nets behind them)
     - 6.535 mW (3,096 flops, one gate and 125 branch buffers), 19.9% of the
       block
     - 6.531 mW (3,096 flops, one gate, 126 branch buffers and 3 scan lockup
       latches), 19.6% of the block
   * - Flow against sign-off
     - setup +81.5 against +81.5 ps, hold +17.0 against +16.9 ps
     - setup +95.4 against +96.2 ps, hold +17.0 against +17.1 ps
   * - Throughput
     - 2.000 (bench workload run)
     - 2.000 (bench workload run)
   * - Output latency beyond 2 x LINE_TIME
     - 10 for every line (bench workload run)
     - 10 for every line (bench workload run)
   * - Instances
     - 27,070 synthesized cells; 31,735 placed cells with 1,104 spares, besides taps and fill
     - 27,070 synthesized cells; 31,720 placed cells with 1,104 spares, besides taps and fill
   * - SLVT share
     - 1.92% of 31,735 cells
     - 2.90% of 31,720 cells
   * - Hold buffers
     - 810 cells, 0.93% of cell area
     - 837 cells, 0.95% of cell area
   * - Utilization, core and die
     - 53.39%, core 240.84 x 120.42 um, 446 rows; die 244.836 x 124.2 um (30,408.6 um²), release 1.3's
     - 53.18%, core 170.64 x 170.64 um, 632 rows; die 174.42 x 174.42 um (30,422.3 um²), the square slot
   * - Scan
     - 572 to 573 flops, longest hop 20.41 um, 14 lockups, scan shift passes
     - 572 to 573 flops, longest hop 22.79 um, 16 lockups, scan shift passes
   * - Static IR drop
     - 1.98% dense scene (32.8 mW), 1.77% all-macro BIST (27.3 mW), worst on VDD
     - 1.80% dense scene (33.3 mW, VSS), 1.80% all-macro BIST (27.7 mW, VDD)
   * - Clock pin slew at TT
     - 30.2 ps
     - 29.3 ps
   * - Clock tree of ``clk``, buffers and levels
     - 708 buffers and 76 gates, registers 7 to 10 cells from the port,
       macro clock pins 4 to 6
     - 804 buffers and 76 gates, registers 7 to 8 cells from the port,
       macro clock pins 4 to 5
   * - Clock tree of ``clk``, insertion at the registers (min, mean, max)
     - 272.5, 281.5 and 298.2 ps at SS, 162.9, 172.6 and 184.2 ps at FF
     - 250.2, 261.1 and 278.5 ps at SS, 144.7, 155.9 and 167.0 ps at FF
   * - Clock tree of ``clk``, skew over the registers
     - 25.7 ps at SS, 21.3 ps at FF
     - 28.3 ps at SS, 22.4 ps at FF
   * - Global routing
     - 0 edges over capacity
     - 0 edges over capacity
   * - DRC and LVS
     - release 1.3's layout: 0 judged markers on 189 of 325 windows over 13
       draws, LVS passes
     - 0 judged markers on 205 of 324 windows over 13 draws (165 of the 199
       without macros), LVS passes (``runs/drc_windows_1_4_square.txt``)
   * - Coverage
     - 99.5% lines, 95.8% branches
     - 99.5% lines, 95.8% branches
   * - Mutants
     - 90% (27 of 30, one more proved equivalent), 90% control (18 of 20) under the release bars; 28 of 30 and 19 of 20 with the 0.9 ns extra bench
     - the same
   * - BIST through the TAP on the final netlist
     - the eleven faults named with macro and address on the RTL and the final netlist, and a passing BIST run, at 800 ps
     - the same on the square part's final netlist
   * - Hand-off views
     - read back: LEF pins equal the DEF's, port slacks of each model within 2 ps of flat timing, the ten SDC files read with no helper
     - the same
   * - Spare cells
     - 64 clusters and 4 groups, 1,104 cells, 116.6 um2; farthest register 19.17 um from a complete cluster, 22.73 um with the worst single cluster used; pclk groups 16.52 um, tck groups 15.42 um
     - 64 clusters and 4 groups, 1,104 cells, 116.6 um2; farthest register 22.49 um from a complete cluster, 25.22 um with the worst single cluster used; pclk groups 20.11 um, tck groups 17.74 um
   * - Metal-only change
     - none, release 1.3's layout
     - none, a new full-mask part

Releases 1.5 and 1.6
--------------------

Both release 1.5 columns come from run lp4 of commit a9845b3, the layouts
that release 1.5's release run of commit bac87fc rebuilt byte for byte
(``runs/release_1_5.rst``): the sign-off runs of both parts at the
dense-scene workload and at the all-macro BIST load, their own checks,
``make window-power`` on the dense-scene runs and the flow's timing report
after the ECO. The line-buffer derivative's column comes from its recorded
run lb-r of commit 0ceb3a6 in the same way (record Release 1.6: the
line-buffer derivative). The clock tree rows are ``make clock-tree`` on the
hand-off layout in each run's own checks (func, with the sign-off engine's
parasitics and no derates), where a level counts every cell between the
port and the pin. The figures of releases 1.0 to 1.4 are in
``runs/release_history.rst``.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.5, 2:1 part (bac87fc)
     - Release 1.5, square derivative (bac87fc)
     - Line-buffer derivative, run lb-r (0ceb3a6)
   * - Core clock period
     - 800 ps
     - 800 ps
     - 800 ps
     - 800 ps
   * - Core clock, SS 0.63 V 100 C
     - 27 ps setup and 8 ps hold uncertainty, 5% OCV, with goals of 40 ps
       setup and 15 ps hold
     - setup +79.1 ps, hold +17.1 ps over all modes and corners
     - setup +60.3 ps, hold +15.6 ps over all modes and corners
     - setup +85.2 ps, hold +17.0 ps over all modes and corners
   * - Modes
     - func, bist, tap, shift, capture closed
     - 105 of 105 slack items pass
     - 105 of 105 slack items pass
     - 105 of 105 slack items pass
   * - Power at the dense-scene workload
     - at most 35.6 mW in release 1.4, and 30.0 mW in release 1.5, also at
       the all-macro BIST load
     - 27.77 mW (16.98 mW of it the macros' fixed estimate), 28.30 mW at the
       all-macro BIST load
     - 27.67 mW (16.98 mW of it the macros' fixed estimate), 28.15 mW at the
       all-macro BIST load
     - 27.58 mW (17.00 mW of it the macros' fixed estimate), 28.15 mW at the
       all-macro BIST load
   * - Window's power at the dense-scene workload (its flops, gates and the
       leaf nets behind them)
     - no target of its own
     - 0.454 mW (3,104 flops with the pointer's 8, 129 gates and 157 branch
       buffers), 1.6% of the block
     - 0.456 mW (3,104 flops with the pointer's 8, 129 gates, 147 branch
       buffers and 4 scan lockup latches), 1.6% of the block
     - 0.452 mW (3,104 flops with the pointer's 8, 129 gates and 129 branch
       buffers), 1.6% of the block
   * - Flow against sign-off
     - the flow's last slack within about 25 ps of sign-off's
     - setup +79.0 against +79.1 ps, hold +17.0 against +17.1 ps
     - setup +60.1 against +60.3 ps, hold +16.9 against +15.6 ps
     - setup +85.2 against +85.2 ps, hold +14.2 against +17.0 ps
   * - Throughput
     - 2 pixels per cycle
     - 2.000 (bench workload run)
     - 2.000 (bench workload run)
     - 2.000 (bench workload run)
   * - Output latency beyond 2 x LINE_TIME
     - 0 to 16 cycles, equal for every pixel
     - 10 for every line (bench workload run)
     - 10 for every line (bench workload run)
     - 10 for every line (bench workload run)
   * - Instances
     - about 48,000 first estimated; corrected planned size about 30,000
       synthesized cells (two lanes, see above), 60,000 at most
     - 25,471 synthesized cells; 30,466 placed cells with 1,104 spares, besides taps and fill
     - 25,471 synthesized cells; 30,397 placed cells with 1,104 spares, besides taps and fill
     - 25,671 synthesized cells; 30,672 placed cells with 1,104 spares, besides taps and fill
   * - SLVT share
     - at most 35% of cells
     - 2.56% of 30,466 cells
     - 2.87% of 30,397 cells
     - 3.55% of 30,672 cells
   * - Hold buffers
     - under 8% of cell area and at most 1,500
     - 962 cells, 1.08% of cell area
     - 993 cells, 1.11% of cell area
     - 1,099 cells, 1.22% of cell area
   * - Utilization, core and die
     - 54%, and at most 54% placed in release 1.5, a die of at most
       30,944 um² and the slot of each part
     - 53.64%, core 240.84 x 120.42 um, 446 rows; die 244.836 x 124.2 um (30,408.6 um²), the 2:1 slot
     - 53.27%, core 170.64 x 170.64 um, 632 rows; die 174.42 x 174.42 um (30,422.3 um²), the square slot
     - 53.25%, core 241.92 x 120.96 um, 448 rows; die 245.916 x 124.74 um (30,675.6 um²), the derivative's slot
   * - Scan
     - 16 chains within 4 flops, hops up to 25 um, lockups at domain changes
     - 573 to 574 flops, longest hop 20.30 um, 16 lockups, scan shift passes
     - 573 to 574 flops, longest hop 19.22 um, 22 lockups, scan shift passes
     - 593 to 594 flops, longest hop 20.68 um, 12 lockups, scan shift passes
   * - Static IR drop
     - 2.4% at the measured load (3% at 1.25 times), with a goal of at most
       2.2% at both loads
     - 1.68% dense scene (27.8 mW), 1.77% all-macro BIST (28.3 mW), worst on VDD
     - 1.52% dense scene (27.7 mW), 1.65% all-macro BIST (28.1 mW), worst on VDD
     - 1.76% dense scene (27.6 mW), 1.83% all-macro BIST (28.1 mW), worst on VDD
   * - Clock pin slew at TT
     - at most 60 ps
     - 27.2 ps
     - 25.5 ps
     - 30.2 ps
   * - Clock tree of ``clk``, buffers and levels
     - no target
     - 877 buffers and 204 gates, registers 7 to 8 cells from the port,
       macro clock pins 4 to 5
     - 779 buffers and 204 gates, registers 8 to 9 cells from the port,
       macro clock pins 4 to 5
     - 747 buffers and 204 gates, registers 7 to 8 cells from the port,
       macro clock pins 4
   * - Clock tree of ``clk``, insertion at the registers (min, mean, max)
     - no target
     - 259.8, 272.9 and 288.1 ps at SS, 155.0, 165.6 and 181.1 ps at FF
     - 258.2, 272.1 and 288.2 ps at SS, 150.6, 160.3 and 172.6 ps at FF
     - 263.9, 277.0 and 291.9 ps at SS, 159.1, 170.0 and 182.6 ps at FF
   * - Clock tree of ``clk``, skew over the registers
     - no target (the tree builder's skew bound is 20 ps)
     - 28.3 ps at SS, 26.1 ps at FF
     - 30.0 ps at SS, 22.1 ps at FF
     - 28.1 ps at SS, 23.5 ps at FF
   * - Global routing
     - no overflow before detailed routing
     - 0 edges over capacity
     - 0 edges over capacity
     - 0 edges over capacity
   * - DRC and LVS
     - no marker beyond a stock block's
     - 0 judged markers on 65 of 325 windows in one draw, LVS passes
     - 0 judged markers on 65 of 324 windows in one draw, LVS passes
     - 0 judged markers on 65 of 325 windows in one draw, LVS passes
   * - Coverage
     - 90% of lines and branches
     - 99.5% lines, 95.9% branches
     - 99.5% lines, 95.9% branches
     - 99.5% lines, 95.9% branches
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 90% (27 of 30, one more proved equivalent), 90% control (18 of 20) by the locked bench alone; 28 of 30 and 19 of 20 with the 0.9 ns extra bench
     - the same
     - 86.7% (26 of 30), 90% control (18 of 20) by its own bench; 27 of 30 and 19 of 20 with the 0.9 ns extra bench
   * - BIST through the TAP on the final netlist
     - passes, names a failing macro and address
     - the eleven faults named with macro and address on the RTL and the final netlist, and a passing BIST run, at 800 ps
     - the same on the square part's final netlist
     - ten faults in its eight macros named with macro and address on the RTL and the final netlist, and a passing BIST run, at 800 ps
   * - Hand-off views
     - LEF, Liberty at two corners, netlist, SPEF, SDC of every mode, scan
       definitions
     - read back: LEF pins equal the DEF's, port slacks of each model within 2 ps of flat timing, the ten SDC files read with no helper
     - the same
     - the same, on the derivative's views
   * - Spare cells
     - about 2% of the standard-cell area, every register within 30 um of a
       complete cluster, also with any one cluster used, and spare flops on
       ``pclk`` and ``tck``
     - 64 clusters and 4 groups, 1,104 cells, 116.6 um2; farthest register 19.98 um from a complete cluster, 22.98 um with the worst single cluster used; pclk groups 14.31 um, tck groups 13.96 um
     - 64 clusters and 4 groups, 1,104 cells, 116.6 um2; farthest register 19.60 um from a complete cluster, 23.09 um with the worst single cluster used; pclk groups 16.44 um, tck groups 17.50 um
     - 64 clusters and 4 groups, 1,104 cells, 116.6 um2; farthest register 19.39 um from a complete cluster, 23.22 um with the worst single cluster used; pclk groups 19.60 um, tck groups 15.82 um
   * - Metal-only change
     - cells, places, fill, pins, clock tree and the supply layers M8 and M9 kept
     - none, a new full-mask revision
     - none, a new full-mask revision
     - none, a new full-mask part

Release 1.7
-----------

All three release 1.7 columns come from run r17 (record Release 1.7: BIST,
status copy and TAP mends), whose layouts the release run of commit f8a401b
rebuilt byte for byte (``runs/release_1_7.rst``): the sign-off runs of each
part at the dense-scene workload and at the all-macro BIST load, their own
checks, ``make window-power`` on the dense-scene runs and the flow's timing
report after the ECO. The clock tree rows are ``make clock-tree`` on the
hand-off layout in each run's own checks (func, with the sign-off engine's
parasitics and no derates), where a level counts every cell between the port
and the pin.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.7, 2:1 part (f8a401b)
     - Release 1.7, square derivative (f8a401b)
     - Release 1.7, line-buffer derivative (f8a401b)
   * - Core clock period
     - 800 ps
     - 800 ps
     - 800 ps
     - 800 ps
   * - Core clock, SS 0.63 V 100 C
     - 27 ps setup and 8 ps hold uncertainty, 5% OCV, with goals of 40 ps
       setup and 15 ps hold
     - setup +80.5 ps, hold +16.9 ps over all modes and corners
     - setup +87.7 ps, hold +17.0 ps over all modes and corners
     - setup +77.7 ps, hold +16.7 ps over all modes and corners
   * - Modes
     - func, bist, tap, shift, capture closed
     - 105 of 105 slack items pass
     - 105 of 105 slack items pass
     - 105 of 105 slack items pass
   * - Power at the dense-scene workload
     - at most 35.6 mW in release 1.4, and 30.0 mW in release 1.5, also at
       the all-macro BIST load
     - 27.81 mW (16.98 mW of it the macros' fixed estimate), 28.34 mW at the
       all-macro BIST load
     - 27.82 mW (16.98 mW of it the macros' fixed estimate), 28.37 mW at the
       all-macro BIST load
     - 28.30 mW (17.00 mW of it the macros' fixed estimate), 28.94 mW at the
       all-macro BIST load
   * - Window's power at the dense-scene workload (its flops, gates and the
       leaf nets behind them)
     - no target of its own
     - 0.454 mW (3,104 flops with the pointer's 8, 129 gates and 129 branch
       buffers), 1.6% of the block
     - 0.458 mW (3,104 flops with the pointer's 8, 129 gates, 155 branch
       buffers and 5 other flops and latches behind the gates), 1.6% of the
       block
     - 0.458 mW (3,104 flops with the pointer's 8, 129 gates and 129 branch
       buffers), 1.6% of the block
   * - Flow against sign-off
     - the flow's last slack within about 25 ps of sign-off's
     - setup +80.4 against +80.5 ps, hold +17.0 against +16.9 ps
     - setup +87.6 against +87.7 ps, hold +17.0 against +17.0 ps
     - setup +77.6 against +77.7 ps, hold +16.5 against +16.7 ps
   * - Throughput
     - 2 pixels per cycle
     - 2.000 (bench workload run)
     - 2.000 (bench workload run)
     - 2.000 (bench workload run)
   * - Output latency beyond 2 x LINE_TIME
     - 0 to 16 cycles, equal for every pixel
     - 10 for every line (bench workload run)
     - 10 for every line (bench workload run)
     - 10 for every line (bench workload run)
   * - Instances
     - about 48,000 first estimated; corrected planned size about 30,000
       synthesized cells (two lanes, see above), 60,000 at most
     - 25,354 synthesized cells; 30,350 placed cells with 1,104 spares, besides taps and fill
     - 25,354 synthesized cells; 30,501 placed cells with 1,104 spares, besides taps and fill
     - 25,669 synthesized cells; 30,878 placed cells with 1,104 spares, besides taps and fill
   * - SLVT share
     - at most 35% of cells
     - 4.02% of 30,350 cells
     - 4.13% of 30,501 cells
     - 5.30% of 30,878 cells
   * - Hold buffers
     - under 8% of cell area and at most 1,500
     - 989 cells, 1.14% of cell area
     - 1,024 cells, 1.14% of cell area
     - 1,107 cells, 1.21% of cell area
   * - Utilization, core and die
     - 54%, and at most 54% placed in release 1.5, a die of at most
       30,944 um² and the slot of each part
     - 53.54%, core 240.84 x 120.42 um, 446 rows; die 244.836 x 124.2 um (30,408.6 um²), the 2:1 slot
     - 53.38%, core 170.64 x 170.64 um, 632 rows; die 174.42 x 174.42 um (30,422.3 um²), the square slot
     - 53.44%, core 241.92 x 120.96 um, 448 rows; die 245.916 x 124.74 um (30,675.6 um²), the derivative's slot
   * - Scan
     - 16 chains within 4 flops, hops up to 25 um, lockups at domain changes
     - 573 to 574 flops, longest hop 19.87 um, 14 lockups, scan shift passes
     - 573 to 574 flops, longest hop 19.22 um, 24 lockups, scan shift passes
     - 593 to 594 flops, longest hop 20.63 um, 14 lockups, scan shift passes
   * - Static IR drop
     - 2.4% at the measured load (3% at 1.25 times), with a goal of at most
       2.2% at both loads
     - 1.67% dense scene (27.8 mW), 1.76% all-macro BIST (28.3 mW), worst on VDD
     - 1.54% dense scene (27.8 mW), 1.72% all-macro BIST (28.4 mW), worst on VDD
     - 1.79% dense scene (28.3 mW), 1.86% all-macro BIST (28.9 mW), worst on VDD
   * - Clock pin slew at TT
     - at most 60 ps
     - 29.7 ps
     - 24.9 ps
     - 26.1 ps
   * - Clock tree of ``clk``, buffers and levels
     - no target
     - 748 buffers and 204 gates, registers 7 to 8 cells from the port,
       macro clock pins 4 to 5
     - 794 buffers and 204 gates, registers 7 to 9 cells from the port,
       macro clock pins 4 to 5
     - 856 buffers and 204 gates, registers 8 to 11 cells from the port,
       macro clock pins 5 to 6
   * - Clock tree of ``clk``, insertion at the registers (min, mean, max)
     - no target
     - 272.8, 285.6 and 299.7 ps at SS, 164.8, 174.8 and 184.3 ps at FF
     - 261.5, 274.5 and 288.0 ps at SS, 159.5, 166.0 and 178.8 ps at FF
     - 296.9, 315.0 and 325.8 ps at SS, 182.7, 192.8 and 203.9 ps at FF
   * - Clock tree of ``clk``, skew over the registers
     - no target (the tree builder's skew bound is 20 ps)
     - 26.9 ps at SS, 19.5 ps at FF
     - 26.5 ps at SS, 19.3 ps at FF
     - 28.9 ps at SS, 21.3 ps at FF
   * - Global routing
     - no overflow before detailed routing
     - 0 edges over capacity
     - one gcell edge over its adjusted capacity by one track, with free
       tracks on it; 0 router markers
     - one gcell edge over its adjusted capacity by one track, with free
       tracks on it; 0 router markers
   * - DRC and LVS
     - no marker beyond a stock block's
     - 0 judged markers on 65 of 325 windows in one draw, LVS passes
     - 0 judged markers on 65 of 324 windows in one draw, LVS passes
     - 0 judged markers on 65 of 325 windows in one draw, LVS passes
   * - Coverage
     - 90% of lines and branches
     - 99.5% lines, 96.0% branches
     - 99.5% lines, 96.0% branches
     - 99.5% lines, 96.0% branches
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 90% (27 of 30, survivors 10 and 20 proved equivalent), 90% control (18 of 20, survivor 105 proved) by the locked bench alone; 28 of 30 and 19 of 20 with the 0.9 ns extra bench
     - the same
     - 86.7% (26 of 30), 90% control (18 of 20) by its own bench; 27 of 30 and 19 of 20 with the 0.9 ns extra bench
   * - BIST through the TAP on the final netlist
     - passes, names a failing macro and address
     - the eleven faults named with macro and address on the RTL and the final netlist, and a passing BIST run, at 800 ps
     - the same on the square part's final netlist
     - ten faults in its eight macros named with macro and address on the RTL and the final netlist, and a passing BIST run, at 800 ps
   * - Hand-off views
     - LEF, Liberty at two corners, netlist, SPEF, SDC of every mode, scan
       definitions
     - read back: LEF pins equal the DEF's, port slacks of each model within 2 ps of flat timing, the ten SDC files read with no helper
     - the same
     - the same, on the derivative's views
   * - Spare cells
     - about 2% of the standard-cell area, every register within 30 um of a
       complete cluster, also with any one cluster used, and spare flops on
       ``pclk`` and ``tck``
     - 64 clusters and 4 groups, 1,104 cells, 116.6 um2; farthest register 20.41 um from a complete cluster, 24.79 um with the worst single cluster used; pclk groups 16.09 um, tck groups 15.71 um
     - 64 clusters and 4 groups, 1,104 cells, 116.6 um2; farthest register 20.82 um from a complete cluster, 23.19 um with the worst single cluster used; pclk groups 20.93 um, tck groups 14.17 um
     - 64 clusters and 4 groups, 1,104 cells, 116.6 um2; farthest register 21.11 um from a complete cluster, 24.57 um with the worst single cluster used; pclk groups 20.12 um, tck groups 15.88 um
   * - Metal-only change
     - cells, places, fill, pins, clock tree and the supply layers M8 and M9 kept
     - none, a new full-mask revision
     - none, a new full-mask revision
     - none, a new full-mask revision
