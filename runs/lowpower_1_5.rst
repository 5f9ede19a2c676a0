Release 1.5: the low-power revision
===================================

Release 1.5 keeps the function, ports, registers, latency and die slots of
release 1.4, and must bring the power of each part at the dense-scene
workload to 30.0 mW or less, at the same 800 ps clock.

Starting point
--------------

The figures of this section come from release 1.4, commit e8b88b4, and its
release sign-off run (record Release 1.4): the runs ``signoff/dru`` and
``signoff/dru-square`` at the dense-scene workload, and the all-macro BIST
loads ``signoff/dru-bist`` and ``signoff/dru-square-bist``. The power is
sign-off's, at TT with the workload's activity. Each run was read by

.. code-block:: sh

   make window-power WINDOW_POWER_RUN=<run folder>
   make window-power PART=square WINDOW_POWER_RUN=<run folder>

which takes the run's per-instance power (``power/instances.tsv``) and the
layout that the run measured (``layout/final.def``). The window's flops are
the flip-flops under ``u_front.u_window``, its gates are the ICG cells under
it, and each gate's branch is traced from its output through buffers and
inverters to the clock pins that it reaches. A buffer carries the switching
power of the net that it drives, so the branch row holds the leaf nets and
the gate row the net from the gate to the first buffers.

.. list-table:: The window at release 1.4 (mW)
   :header-rows: 1

   * - Item
     - 2:1 part, cells
     - 2:1 part
     - Square part, cells
     - Square part
   * - Window flops
     - 3,096
     - 5.027
     - 3,096
     - 5.018
   * - Gate (ICGx1)
     - 1
     - 0.003
     - 1
     - 0.002
   * - Gated branch buffers, with the leaf nets
     - 125
     - 1.506
     - 126
     - 1.508
   * - Scan lockup latches on the branch
     - 0
     - 0.000
     - 3
     - 0.003
   * - Window total
     - 3,222
     - 6.535
     - 3,226
     - 6.531
   * - Block total (``power_mw``)
     -
     - 32.809
     -
     - 33.256
   * - Window share of the block, of its standard cells
     -
     - 19.9%, 41.3%
     -
     - 19.6%, 40.1%
   * - Window total at the BIST load
     -
     - 0.018
     -
     - 0.017

In both parts the one gate, ``u_front.u_window.u_clock_gate``, clocks all
3,096 window flops through three levels of buffers, and no window flop is
clocked from elsewhere. The flops' power is nearly all internal (4.46 mW of
5.03 mW), which the clock pin draws at every edge that the gate passes. The
branch's 1.51 mW is mostly the switching of its leaf nets (1.09 mW), a
third of the clock tree's power on the 2:1 part and 30% on the square part. On the square part the scan stitching put
three lockup latches (``scan_lockup_8_89``, ``scan_lockup_9_71`` and
``scan_lockup_9_323``) on the branch, and they are counted in its total. The
logic that loads only window flops (3,232 cells on the 2:1 part and 3,245 on
the square part, 0.16 mW in each) carries synthesis' names and is left out
of the window's total. Under the BIST loads the gate is shut.

.. list-table:: Block power by class at release 1.4 (mW)
   :header-rows: 1

   * - Class
     - 2:1 part, cells
     - 2:1 part
     - Square part, cells
     - Square part
     - 2:1 part, BIST load
     - Square part, BIST load
   * - Macros
     - 10
     - 16.983
     - 10
     - 16.982
     - 16.963
     - 16.963
   * - Flops
     - 9,321
     - 10.006
     - 9,323
     - 10.031
     - 4.669
     - 4.703
   * - Clock tree
     - 739
     - 4.585
     - 843
     - 5.060
     - 2.829
     - 3.330
   * - Clock gates
     - 76
     - 0.050
     - 76
     - 0.050
     - 0.042
     - 0.043
   * - Logic
     - 20,789
     - 1.152
     - 20,641
     - 1.100
     - 2.681
     - 2.646
   * - Hold buffers
     - 810
     - 0.032
     - 837
     - 0.033
     - 0.071
     - 0.050
   * - Total
     - 31,745
     - 32.809
     - 31,730
     - 33.256
     - 27.255
     - 27.734

The macro row is ``macro_power_mw`` of the run's ``report.json``, which
holds the sign-off command's fixed estimate. The clock tree holds the
buffers and the clock mux on clock nets. Logic holds the repair buffers
(1,917 and 1,790), and its power includes the fill, tap and decap cells,
which draw none and are in no count. Hold buffers are the repeaters named
``hold*``, which the flow's and the ECO's hold repair insert, as the targets
check counts them. In each of the four runs the classes sum to the run's
``power_mw`` within 0.001 mW. At the dense-scene workload the 2:1 part is
2.81 mW over the goal and the square part 3.26 mW. Both BIST loads are under
it.

The index stage adds each lane's constant to ``beat_left``, which is the
ingress register ``u_front.u_ingress.port_left``, and loads the sum into the
lane's ``index_reach`` and its low bits into the copies
``g_bank[*].entry_select`` of ``u_front.u_check.g_lane[*]``. Each part has
144 ends there (128 copy bits and 16 ``index_reach`` bits). Sign-off's
timing at SS lists every setup end with its slack and start point
(``timing/<mode>/SS/sta.tsv``), and the func, bist and tap modes give the
same worst slack. Every worst path starts at a bit of ``port_left``.

.. list-table:: Index stage, worst setup slack at SS in sign-off's timing (ps)
   :header-rows: 1

   * - Ends
     - 2:1 part
     - Square part
   * - ``entry_select``
     - +226.7 (lane 0, bank 9, bit 2, from ``port_left[3]``)
     - +264.3 (lane 0, bank 7, bit 3, from ``port_left[5]``)
   * - ``index_reach``
     - +228.6 (lane 0, bit 2, from ``port_left[3]``)
     - +237.5 (lane 0, bit 6, from ``port_left[5]``)

The stages of each part's worst path were taken from the router's timer on
the run's own layout, SS parasitics and func constraints as sign-off
applied them. Its slack is 0.8 ps under sign-off's on the 2:1 part and
5.7 ps under it on the square part. The commands were these, after the
kit's LEF files and the SS libraries that the run's
``timing/func/SS/sta.tcl`` lists, with the macro views of the release
build:

.. code-block:: tcl

   read_def $run/layout/final.def
   read_spef $run/parasitics/SS.spef
   set_cmd_units -time ns -capacitance pF -resistance kOhm
   read_sdc $run/timing/func/SS/effective.sdc
   report_checks -path_delay max -to [get_pins $end] -format full_clock_expanded \
     -fields {slew cap fanout input_pins} -digits 4

.. list-table:: Index stage, worst path by stage in the router's timer (ps)
   :header-rows: 1

   * - Stage
     - 2:1 part, to bank 9's ``entry_select[2]``
     - Square part, to ``index_reach[6]``
   * - Clock at ``port_left``
     - 291.7
     - 265.2
   * - Clock to output
     - 99.8
     - 111.0
   * - Reach adder
     - 272.6 (INV, AO332, AND3, INV, AO32)
     - 380.8 (INV, AO332, AND3, INV, OR3, NOR2, OA21)
   * - Repair inverters to the copies
     - 101.7 (two INVx1, the second with a fanout of 5)
     - none
   * - Arrival
     - 765.8
     - 757.0
   * - Clock at the end, after the 800 ps period
     - 249.4
     - 229.0
   * - Uncertainty, pessimism removed, setup
     - -27.0, +19.5, -50.1
     - -27.0, +20.8, -34.1
   * - Slack
     - +225.9
     - +231.8

On both parts the launching register's clock arrives later than the end's
(42.3 ps and 36.2 ps), and the adder takes 273 ps to 381 ps of the path.

Not measured here: the gate's duty at the workload, and the power of the
window's data logic by any measure other than the cells that load only
window flops.

RTL change
----------

Commit 3b5e9cb writes the window in place (specification, section Low-power
revision). Synthesis of both parts gave 4,358.6 um² of cells, 18 um² more
than release 1.4's, inside the window of the row count, so the derived
outline is still each part's slot. The first bench run on the RTL passed
17 of 17, and the mutant draw of the new netlist is 27 of 30 and 18 of 20
by the locked bench alone (survivors 9, 20 and 105).

The index stage now starts at the pointer as well as at ``port_left``. Its
worst setup slack, from ``place-index-slack`` and ``route-index-slack`` on
the first layouts (run lp1 below) and from the sign-off run's end list at
SS (func):

.. list-table:: Index stage and gate enables, worst setup slack (ps)
   :header-rows: 1

   * - Ends
     - 2:1, placement
     - 2:1, global route
     - 2:1, sign-off
     - Square, placement
     - Square, global route
     - Square, sign-off
   * - ``entry_select`` (per-bank copies)
     - +148.6
     - +135.9
     - +155.5
     - +229.8
     - +142.7
     - +153.1
   * - ``index_bank`` (bank number)
     - +86.8
     - +137.2
     - +156.1
     - +171.2
     - +180.3
     - +184.7
   * - ``index_column`` (column test)
     - +252.8
     - +206.7
     - +218.0
     - +267.0
     - +184.8
     - +204.8
   * - Gate enables of the window
     - +190.3
     - +160.9
     - +182.9
     - +240.9
     - +149.3
     - +187.5

Placement runs with ideal clocks, so its worst path there starts at the
pointer, whose fanout to the 129 gate decodes and both lanes' subtractors
leads into the wrapped subtraction. With the tree built the worst ends
start at ``port_left`` as before, and the stage has lost about 70 ps
against release 1.4's +226.7 and +237.5 ps at sign-off. Every figure stays
over 80 ps above the 40 ps goal, so the RTL was frozen as it stood.

Trials
------

lp1 was the first layout of the revision, with the flow of release 1.4 and
the outline check on the slots. Both parts gave SIGNOFF PASS, at 28.503 mW
(2:1) and 28.342 mW (square), setup +122.0 and +115.5 ps and hold +15.8 and
+17.0 ps. The own checks then failed the floorplan check on chain hops:

.. code-block:: text

   FAIL chain hops: longest hop 42.61 um (chain 9, u_back.u_line_buffer.g_macro[3].u_arbiter.macro_data[14]$_DFF_P_ to u_back.u_line_buffer.g_macro[3].u_arbiter.macro_data[22]$_DFF_P_)
   FAIL chain hops: longest hop 34.29 um (chain 0, u_back.u_line_buffer.g_macro[0].u_arbiter.macro_data[120]$_SDFF_PP0_ to u_back.u_line_buffer.g_macro[0].u_arbiter.macro_data[26]$_DFF_P_)

The same check fails at placement, where CI runs it, so the cause lay in
stitching. On the 2:1 part, global placement had left both line-buffer
flops over a macro, at (122.34, 53.36) and (121.63, 61.90). The stitcher
counts such a flop at the macro's nearest edge, but legalization moved them
to (122.6, 36.7) and (139.3, 62.6), 17 um away. On the square part three
hops between sparse flops of the west strip, 19.1, 33.3 and 17.8 um at
y = 162 to 95, were already there at stitching, and the step that draws a
long hop's ends together may not lengthen the hops on either side past
20 um. The revision's placement had moved these flops; release 1.4 left
19.76 and 22.79 um.

Commit 254e745 legalizes the flops before the path is laid and, where a
long hop's outer neighbours allow it, spreads its two ends evenly between
them (the three hops of the square part then become about 22.4 um each).
lp2 is the layout of that commit.

lp2 placed both parts within the hop limit (longest hop 20.41 um and
23.17 um at placement and at the end) with global routing free of overflow,
and both gave SIGNOFF PASS: 28.412 and 28.409 mW, setup +115.8 and
+89.3 ps, hold +17.1 and +15.4 ps. The all-macro BIST load of the 2:1 part
then failed its goals check:

.. code-block:: text

   FAIL  goals        8 of 9 items passed, 0 s
   power_mw: 31.5 (at most 30)

By ``make window-power`` on that run, the window's flops drew 1.96 mW with
their clocks gated and the logic that loads only them 1.20 mW, against
0.72 and 0.41 mW at the stream load. The testbench inverts every input
data bit in each idle cycle, and the port register fed the data pins of all
3,096 window flops, where release 1.4's entries took their data from their
neighbours. Commit b008dea takes the window's data through an AND with
``beat_accept`` in ``dru_front`` (review table, R19). The goals check of
that run also needed the timing, which the BIST load had not run until the
locked limits gave every configuration setup and hold goals (commit
f18db66). lp3 is the layout of commit b008dea.

lp3's square placement failed the floorplan check on chain hops again, at
46.17 and 39.85 um in chain 9 around ``u_apb_regs.u_sync_core_reset``.
Global placement had left its first stage at (94.5, 49.8), by the core
logic that it samples, and its second stage at (93.2, 10.9), by the APB
registers, and the path pairs the two stages. A trial that moved the second
stage beside the first passed the hops (19.22 um) but moved the APB block's
extent, so a register stood 30.35 um from a ``pclk`` spare group (limit
30 um). Commit 7d25f32 moves the first stage beside the second instead, by
the logic of the domain that it samples into, and the path takes the pair
there. lp4 is the layout of that commit, and its placement passed every
check of the floorplan on both parts (longest hop 20.30 and 19.22 um).

Power
-----

The figures are sign-off's at the dense-scene workload, from the recorded
runs of lp4 (commit a9845b3, record in ``runs/signoff.csv``), split by
``make window-power`` as for the starting point.

.. list-table:: Block power by class, release 1.4 and the revision (mW)
   :header-rows: 1

   * - Class
     - 2:1, release 1.4
     - 2:1, revision
     - Square, release 1.4
     - Square, revision
   * - Macros (fixed estimate)
     - 16.983
     - 16.980
     - 16.982
     - 16.980
   * - Flops
     - 10.006
     - 5.525
     - 10.031
     - 5.521
   * - Clock tree
     - 4.585
     - 3.535
     - 5.060
     - 3.462
   * - Clock gates
     - 0.050
     - 0.107
     - 0.050
     - 0.106
   * - Logic
     - 1.152
     - 1.591
     - 1.100
     - 1.566
   * - Hold buffers
     - 0.032
     - 0.027
     - 0.033
     - 0.035
   * - Total
     - 32.809
     - 27.766
     - 33.256
     - 27.671

.. list-table:: The window's own power (mW)
   :header-rows: 1

   * - Item
     - 2:1, release 1.4
     - 2:1, revision
     - Square, release 1.4
     - Square, revision
   * - Flops (3,096 entries, and the pointer's 8 in the revision)
     - 5.027
     - 0.377
     - 5.018
     - 0.379
   * - Gates
     - 0.003 (one)
     - 0.059 (129)
     - 0.002 (one)
     - 0.058 (129)
   * - Gated branch buffers and leaf nets
     - 1.506
     - 0.018
     - 1.508
     - 0.018
   * - Window total
     - 6.535
     - 0.454
     - 6.531
     - 0.456

The window's own power falls by 6.08 mW on each part and the block's by
5.04 and 5.59 mW. The flops fall by 4.48 mW, more than the window's
clocking alone, since the entries no longer take new data at every beat.
The clock tree falls by 1.05 and 1.60 mW, most of it the leaf nets behind
the window's gates. Logic rises by 0.44 and 0.47 mW: the right disparities
are now broadcast to 129 pairs through buffer trees and the AND with
``beat_accept``, where each entry used to take its neighbour's output. The
estimate of the specification's section Low-power revision gave 28.0 and
28.5 mW. The macros' fixed estimate is 61% of what remains.

Release
-------

Release 1.5 is commit bac87fc, which adds lp4's record rows to commit
a9845b3. ``make signoff SIGNOFF_RELEASE=--release`` from a clean clone of it
rebuilt both layouts byte-equal to lp4's and gave SIGNOFF PASS under the
release bars for both parts, the goals of both BIST loads (28.30 and
28.15 mW) and every own check, in 68 min 10 s (record Release 1.5). Both
parts meet the 30.0 mW goal at the dense-scene workload with 2.2 and 2.3 mW
to spare. The square part's hold, +15.6 ps, is 0.6 ps over its goal.
