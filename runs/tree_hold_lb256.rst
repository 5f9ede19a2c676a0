Clock tree and hold buffers of the line-buffer derivative
=========================================================

The derivative is release 1.5's 2:1 part with two 256x256 line-buffer
macros, 316 more registers and its own floorplan. Its hand-off layout is
measured here with the reports of the record Clock tree and hold buffers of
release 1.5 (``make clock-tree`` and ``make hold-buffers``), and with two
new ones. ``make hold-before`` times the ends of every hold buffer on the
layout that its repair saw, which answers R21 of the review table.
``make hold-setup`` gives the worst setup path through each hold buffer,
for the pattern of R20. The tree is reported for each of the window's pair
gates (R22), and the power is split by class at both loads.

Layouts and runs
----------------

The layout is the derivative's build of commit 20e1e76 with its build
link, ``R`` below, whose layout inputs equal this commit's. It holds every
stage through the final layout, the ECO variant and the views, and its
hand-off DEF has the sha256 44d5d0807f4f. The sign-off timing run that the ECO
read (``$R/signoff-slack-lb256``) names the final layout's DEF now in that
build among its inputs, with the same hash. The whole sign-off run of the
hand-off layout (``$R/signoff/dru-lb256``) passed every check but the
record, which was not written, at +85.2 ps setup, +17.0 ps hold, 27.58 mW
and 1.76% drop. Its BIST load (``$R/signoff/dru-lb256-bist``) passed every
check that it ran and its goals, at 28.15 mW and 1.83% drop. Every folder
of ``R`` was only read, and every output went to this build's
``build/trace``:

.. code-block:: sh

   make clock-tree PART=lb256 BUILD=$R/flow-lb256 \
     CLOCK_TREE_OUT=build/trace/lb256/clock_tree BUILD_THREADS=4 THREADS=4
   make hold-buffers PART=lb256 BUILD=$R/flow-lb256 \
     CLOCK_TREE_OUT=build/trace/lb256/clock_tree \
     HOLD_BUFFERS_OUT=build/trace/lb256/hold_buffers THREADS=4
   make clock-tree-bad hold-buffers-bad PART=lb256 BUILD=$R/flow-lb256 \
     CLOCK_TREE_OUT=build/trace/lb256/clock_tree \
     HOLD_BUFFERS_OUT=build/trace/lb256/hold_buffers CHECKS=build/trace/lb256/checks
   make hold-before PART=lb256 BUILD=$R/flow-lb256 \
     HOLD_BUFFERS_OUT=build/trace/lb256/hold_buffers HOLD_BEFORE_OUT=build/trace/lb256/hold_before \
     HOLD_BEFORE_SPEF_DIR=$R/signoff-slack-lb256/parasitics BUILD_THREADS=4 THREADS=4
   make hold-setup PART=lb256 BUILD=$R/flow-lb256 \
     HOLD_BUFFERS_OUT=build/trace/lb256/hold_buffers HOLD_BEFORE_OUT=build/trace/lb256/hold_before \
     HOLD_SETUP_RUN=$R/signoff/dru-lb256 BUILD_THREADS=4 THREADS=4
   make hold-before-bad PART=lb256 BUILD=$R/flow-lb256 \
     HOLD_BUFFERS_OUT=build/trace/lb256/hold_buffers HOLD_BEFORE_OUT=build/trace/lb256/hold_before \
     CHECKS=build/trace/lb256/checks

The 2:1 part's figures come from a build of release 1.5 (commit bac87fc),
``Q`` below, whose hand-off DEF hashes to the frozen 67392b70494f and
whose slack run names its final layout's DEF with the same hash. The same
measuring commands, without the bad-input tests, with ``PART=wide``, ``BUILD=$Q/flow``,
``HOLD_BEFORE_SPEF_DIR=$Q/signoff-slack/parasitics``,
``HOLD_SETUP_RUN=$Q/signoff/dru`` and ``wide`` in the output folders gave
exactly the figures of release 1.5's record (877 tree buffers, 157 window
buffers, 962 hold buffers in 98, 123 and 741).

The bad-input tests caught all 16 broken tree files and all 22 broken
listings of the derivative, and the stage counts 144, 92 and 863 gave the
same stages as the layouts. ``make hold-before-bad`` caught all 18 broken
copies of the timing and setup files and passed the unbroken copy. ``make
hold-before`` stops with an error when the parasitics folder or a stage's
database is missing (both tried).

Clock tree
----------

.. list-table:: The core clock's tree on the hand-off layouts (``make clock-tree``)
   :header-rows: 1

   * - Figure
     - 2:1 part, release 1.5
     - Derivative
   * - Buffers, clock gates
     - 877, 204
     - 747, 204
   * - Register levels
     - 7 (8,919), 8 (176)
     - 7 (9,039), 8 (372)
   * - Macro clock pins, levels
     - 10, 4 and 5
     - 8, 4
   * - Insertion min, mean, max at SS (ps)
     - 259.8, 272.9, 288.1
     - 263.9, 277.0, 291.9
   * - Insertion min, mean, max at FF (ps)
     - 155.0, 165.6, 181.1
     - 159.1, 170.0, 182.6
   * - Skew at SS, FF (ps)
     - 28.3, 26.1
     - 28.1, 23.5
   * - Ungated part: buffers, registers
     - 255, 2,608
     - 210, 2,598
   * - leaves, registers a leaf, leaves under 8
     - 197, 13.9, 16
     - 142, 19.4, 4
   * - Gated branches: buffers, registers
     - 622, 6,487
     - 537, 6,813
   * - leaves, registers a leaf, leaves under 8
     - 552, 11.8, 204
     - 482, 14.1, 108
   * - Window's gates and their level
     - 123 at 6, 6 at 5
     - 129 at 6
   * - Window's buffers (a gate), leaves
     - 157 (1 to 7), 151
     - 129 (1), 129
   * - Other 75 gates: buffers (a gate)
     - 465 (1 to 18)
     - 408 (1 to 21)

The derivative's tree has 130 buffers fewer than the 2:1 part's, for 316
more registers. The ungated part clocks 19.4 registers a leaf against 13.9
and has 4 small leaves against 16. The gated registers rose by 326, 232
of them behind the line buffer's gates and 96 behind the output's, which
hold the wider word and holding registers. The line buffer's hold gate
(``u_back.u_line_buffer.u_hold_gate``) now clocks 266 registers through 21
buffers, and the data gates of the two line-buffer macros 256 each through
17 and 14. The window's branch lost 28 buffers. Every register sits at
level 7 but for 372 gated ones at level 8, behind nine of the output's 16
entry gates (38 each) and the line buffer's slot gate 7 (30), all gates at
level 6. On the 2:1 part the 176 at level 8 lie behind the data gate of
``g_macro[1]`` (128), slot gate 3 (30) and the overflow gate (18). Mean
insertion is 4.1 ps higher at SS and 4.4 ps higher at FF, and the skew at
FF is 2.6 ps lower.

Window gates
~~~~~~~~~~~~

On the derivative every one of the 129 pair gates sits at level 6 and
drives one BUFx16f leaf with its pair's 24 flops, so every window register
is at level 7. The gates hang from 18 BUFx12f feed buffers, all at level 5,
whose inputs see the edge at 167.6 to 180.1 ps at SS and which carry 3 to
9 gates each. The gates' clock pins see it at 199.2 to 210.4 ps, and their
registers at 269.5 to 279.8 ps (mean 273.2 ps at SS and 164.5 ps at FF).
The per-gate table is ``gates.tsv`` of the report, and the report's line
reads:

.. code-block:: text

   gates under u_front.u_window.: 129, 129 buffers (1 a gate), 3096 registers (24 a gate)

The 2:1 part's six gates with more than one leaf are exactly its six gates
at level 5 (``g_pair[9]``, ``[54]``, ``[85]``, ``[86]``, ``[94]`` and
``[107]``). All six hang from one feed buffer, ``clkbuf_leaf_1_clk``, a
level 4 leaf of the trunk whose input sees the edge at 130.3 ps at SS,
where the other 11 feed buffers sit at level 5 and see it at 152.3 to
166.0 ps. Below each of the six the tree builder put one buffer and then
3 to 6 leaves (4 to 7 buffers), so their registers reach level 7 like the
rest, at 264.1 to 267.7 ps against the one-leaf gates' mean of 271.7 ps.
Every gate clocks 24 registers, so the register count does not set the
split. The spread does
not set it either. The half perimeter of a pair's 24 flops is 23.8 to
34.7 um under the six gates and 10.6 to 29.1 um under the others, but
``g_pair[49]`` at 29.1 um has one leaf, and on the derivative
``g_pair[18]`` at 42.0 um has one leaf too. The data shows the split
following the gate's level, one level of buffers more below a gate that
hangs one level higher. Why the builder hung six gates on a level 4 leaf of
the 2:1 part's trunk was not traced, and the derivative has no such gate.
The feed buffers, levels, arrivals and leaves of this section were counted
from the tree files and ``gates.tsv`` with the report's own parser, and the
flops' places from each part's hand-off DEF.

The square part's registers at levels 8 and 9 were not measured again here.

Hold buffers
------------

.. list-table:: Hold buffers by stage and endpoint pin (``make hold-buffers``)
   :header-rows: 1

   * - Stage or pin
     - 2:1 part, release 1.5
     - Derivative
   * - Clock tree
     - 98
     - 144
   * - Global route
     - 123
     - 92
   * - ECO
     - 741
     - 863
   * - All
     - 962
     - 1,099
   * - Scan input (``SI``), data input (``D``)
     - 817, 145
     - 865, 234

.. list-table:: Hold buffers by unit, all stages (ECO in brackets)
   :header-rows: 1

   * - Unit
     - 2:1 part, release 1.5
     - Derivative
   * - ``u_back.u_line_buffer``
     - 77 (51)
     - 214 (169)
   * - ``u_back.u_output``
     - 186 (170)
     - 139 (129)
   * - ``u_front.u_window``
     - 167 (149)
     - 138 (123)
   * - ``u_front.u_check``
     - 69 (64)
     - 124 (106)
   * - ``u_front.u_ingress``
     - 102 (20)
     - 107 (40)
   * - ``u_back.u_bwd_sweep``
     - 116 (112)
     - 105 (102)
   * - ``u_back.u_run_tables``
     - 94 (75)
     - 99 (83)
   * - ``u_back.u_fwd_sweep``
     - 29 (23)
     - 45 (28)
   * - ``u_back.u_schedule``
     - 47 (39)
     - 38 (35)
   * - others
     - 75 (38)
     - 90 (48)

The derivative has 137 hold buffers more, exactly the line buffer's rise.
Its holding register (``hold_data``) took 97 against 16, the slot fields
47 against 9 and the macro write data 43 against 28. The output and the
window took 47 and 29 fewer and the check 55 more. The report lines of the
largest groups:

.. code-block:: text

   endpoint group                                         clock tree global route          ECO          all
   u_front.u_window.g_pair.entries                                 4           11          123          138
   u_back.u_line_buffer.hold_data                                  3            5           89           97
   u_back.u_output.g_bank.g_entry.entry_fill                       2            4           86           92

.. list-table:: Register to register hops by the clocks of their two registers (hops, with a hold buffer)
   :header-rows: 1

   * - Clocks of the two registers
     - 2:1 part, release 1.5
     - Derivative
     - Mean divergent clock path (ps), 2:1 / derivative
   * - One leaf buffer
     - 6,282, 15 (0.2%)
     - 6,845, 38 (0.6%)
     - 0 / 0
   * - One branch, two leaves
     - 1,832, 94 (5.1%)
     - 1,581, 142 (9.0%)
     - 46.1 / 56.8
   * - A gated and an ungated register
     - 741, 181 (24.4%)
     - 834, 190 (22.8%)
     - 151.5 / 155.6
   * - Two gates
     - 1,232, 493 (40.0%)
     - 1,366, 537 (39.3%)
     - 120.8 / 137.5

Hold slack before each repair
-----------------------------

``make hold-before`` (``flow/hold_before.tcl``) rebuilds the view of each
repair and times, in every mode at both corners, the ends that the
``hold-buffers`` listings give for the buffers of that stage. A buffer's
slack is the worst of its ends at the fast corner, and it is counted as a
violation under 0 ps, as margin from 0 ps to the repair's target, and as
neither at or over the target. The targets are 17 ps for the ECO and 0 ps
for the flow's repairs, whose -1 ps after global routing the flow takes as
no padding.

The ECO's view is exact. Its routed layout (``base/6_final.odb``) was read
with the slack run's parasitics and the ECO's own mode setup, and on both
parts the session's ten slack lines equal those of the ECO's log (on the
derivative fast +212.3 ps setup and -0.1 ps hold, slow +92.2 and +8.8 ps).
861 of the 890 ends under the derivative's ECO buffers lay under 17 ps,
against the log's 919 ends over the whole layout. The flow's repairs are
seen on their own stage's layout with their buffers taken out again and
the other cells where the stage left them. The clock tree stage's layout
(``4_cts.odb``) was timed with the placement estimates, and its worst end
at the slow corner (-32.4 ps on the derivative, -23.4 ps on the 2:1 part)
equals the repair's starting point in its log. The global route stage's
layout (``5_1_grt.odb``) was routed again and timed with the router's
estimates. 20 of the derivative's ends lay under -1 ps and the worst at
-14.4 ps, against the log's 20 ends and -14.2 ps, and 24 of the 2:1
part's at -15.8 ps against 23 and -15.7 ps.

.. list-table:: Hold buffers by the slack of their ends before the repair, fast corner (``make hold-before``; violation, margin, neither)
   :header-rows: 1

   * - Stage
     - 2:1 part, release 1.5
     - Derivative
     - Worst end (ps), 2:1 / derivative
   * - Clock tree (target 0 ps)
     - 96, none, 2
     - 139, none, 5
     - -25.5 / -27.0
   * - Global route (target 0 ps)
     - 42, none, 81
     - 32, none, 60
     - -15.8 / -14.4
   * - ECO (target 17 ps)
     - 0, 734, 7
     - 1, 847, 15
     - +0.4 / -0.1
   * - All
     - 138, 734, 90
     - 172, 847, 80
     -

Nearly every ECO buffer answers the margin. Only one end lay under 0 before
the ECO (``u_mbist.issue_element[1]/SI``, -0.1 ps), and the ECO's ends lay
at 0 to 5 ps (16), 5 to 10 ps (167), 10 to 15 ps (423) and 15 to 17 ps
(241), a median of 13.4 ps. Their worst mode was bist (641) or capture
(219). The 15 buffers counted as neither lie on ends at 17.01 to 17.10 ps,
within the rounding of the target. The clock tree stage's buffers answer
violations, most of them at the input ports' flops (41), the write data of
the line-buffer macros (13) and the APB line time register (12), and its 5
others lie at 0.06 to 0.41 ps.

The global route stage's 60 others lie on ends at 0.3 to 6.5 ps before the
repair, 48 of them worst in the bist mode and 51 at scan inputs. The
repair's log counts 20 ends under its margin at the start and 92 buffers
at the end. Whether these 60 lie on ends that fell under the margin while
the repair went on, or were set for other ends, was not traced.

.. list-table:: Classes by endpoint group, all stages
   :header-rows: 1

   * - Endpoint group
     - Violation
     - Margin
     - Neither
     - All
   * - ``u_front.u_window.g_pair.entries``
     - 9
     - 119
     - 10
     - 138
   * - ``u_back.u_line_buffer.hold_data``
     - 4
     - 89
     - 4
     - 97
   * - ``u_back.u_output.g_bank.g_entry.entry_fill``
     - 2
     - 85
     - 5
     - 92
   * - ``u_front.u_check.g_lane.g_bank.entry``
     - 1
     - 50
     - 5
     - 56
   * - ``u_front.u_ingress.port_right``
     - 31
     - 16
     - 1
     - 48
   * - ``u_back.u_line_buffer.g_slot.fields``
     - 3
     - 40
     - 4
     - 47
   * - ``u_back.u_line_buffer.g_macro.u_arbiter.macro_data``
     - 14
     - 24
     - 5
     - 43
   * - ``u_front.u_ingress.port_left``
     - 24
     - 11
     - 1
     - 36
   * - ``u_apb_regs.line_time``
     - 12
     - 5
     - 0
     - 17
   * - 132 other groups
     - 72
     - 408
     - 45
     - 525

The worst ends, all before the clock tree stage's repair:

.. code-block:: text

   -27.0 ps capture_fast  clock tree   hold3586  D   u_front.u_ingress.port_right from in_right[0]
   -25.9 ps capture_fast  clock tree   hold3683  D   u_front.u_ingress.port_boundary from in_boundary[0]
   -23.7 ps capture_fast  clock tree   hold3587  D   u_front.u_ingress.port_right from in_right[5]
   -23.3 ps capture_fast  clock tree   hold3684  D   u_front.u_ingress.port_left from in_left[14]
   -22.5 ps capture_fast  clock tree   hold3685  D   u_apb_regs.line_time from pwdata[8]

So the derivative's hold buffers are set by the ECO's 17 ps target, not by
violations. Of its 863 ECO buffers, 862 sit on ends that met hold before
the ECO. The line buffer's 169 answer the margin but one, on ends that
came to the ECO at 12.6 ps on average. The
2:1 part of release 1.5 is the same. None of its 741 ECO buffers answers
a violation, and its ends lay at 0 to 5 ps (4), 5 to 10 ps (128), 10 to
15 ps (366) and 15 to 17 ps (236), a median of 13.5 ps, worst in the bist
mode for 519. Its 81 global route buffers on ends that met lie at 0.1 to
8.6 ps.

Hold buffers on long paths
--------------------------

``make hold-setup`` (``flow/hold_setup.tcl``) reads the hand-off layout
with the sign-off run's SS parasitics, and its worst setup slack (+85.2 ps)
equals the sign-off run's. Two hold buffers on ``D`` pins share a setup
path under 100 ps, both from the ECO:

.. code-block:: text

   buffers on D pins that a setup path under 100 ps passes: 2
        85.2 ps hold3856  ECO          u_front.u_check.g_lane[1].select_high[11]$_DFF_P_/D from u_front.u_check.index_left[13]$_DFF_P_/QN
        92.0 ps hold4321  ECO          u_back.u_output.runs_left[9]$_SDFF_PP0_/D from u_back.u_output.stage_beat[3][5]$_DFF_P_/QN

No ``SI`` buffer shares a path under 100 ps. Under 150 ps there are 4 on
``D`` pins and 5 on ``SI`` pins, and under 200 ps 89 and 15. On the 2:1
part of release 1.5 (+78.8 ps in the same session, +79.1 ps at sign-off)
one buffer does, ``hold3738`` of the global route stage on
``u_back.u_output.runs_left[8]/D`` at 99.6 ps, and its worst setup path
passes no hold buffer.

The derivative's worst setup path ends in a hold buffer, as the square
part's does (R20). It was traced with the sign-off run's parasitics:

.. code-block:: sh

   make endpoint-trace PART=lb256 BUILD=build/trace/r20 TRACE_RUN=$R/signoff/dru-lb256 \
     TRACE_ODB=$R/flow-lb256/results/asap7/dru/eco/6_final.odb \
     'TRACE_PIN=u_front.u_check.g_lane?1?.select_high?11?*/D' TRACE_CELLS=hold3856 \
     TRACE_REPORT=build/trace/r20/trace.rpt

The long path is the carry chain from ``index_left[13]`` through ten full
adders and a majority gate to the sum output of ``_40962_``, then
``hold3856`` (HB1xp67, 40.4 ps at SS), at +85.2 ps. The buffer answers
``u_front.u_ingress.active_tolerance[11]``, which enters that last adder
directly. Its clock comes through the ingress gate ``u_active_gate`` and
parts from the capture clock at ``clkbuf_1_0__f_clk``:

.. list-table:: Short path into ``select_high[11]/D``, FF
   :header-rows: 1

   * - Path
     - Launch clock (ps)
     - Capture clock (ps)
     - Hold slack (ps)
   * - from ``active_tolerance[11]`` with ``hold3856`` (13.7 ps at FF)
     - 145.7
     - 182.7
     - +28.4
   * - before the ECO, worst mode (``make hold-before``)
     -
     -
     - +16.8

The buffer therefore answers the margin, 0.2 ps short of the target, and
costs the part's worst setup path 40.4 ps. On the adder's input from
``active_tolerance[11]`` alone the same delay would hold the short path
and leave the long path about 40 ps better, so the part's worst setup path
would move to the next endpoint. ``hold4321`` answers
``u_back.u_output.pending_runs[9]``, at +16.0 ps before the ECO, and was
not traced further. The slack run of the routed layout before the ECO
gave +96.3 ps of setup and +1.7 ps of hold, so the ECO took 11.1 ps from
the part's worst setup slack. No layout was changed here.

Power by class
--------------

The figures are sign-off's, from the derivative's runs at the stream load
and at the BIST load and from release 1.5's runs of the 2:1 part, split
by ``make power-classes`` with ``POWER_RUN`` at each run and ``POWER_DEF``
at its build's hand-off DEF, and by ``make window-power``, with every
output under this build's ``build/trace``:

.. code-block:: sh

   make power-classes PART=lb256 POWER_RUN=$R/signoff/dru-lb256 \
     POWER_DEF=$R/flow-lb256/dru_eco.def CHECKS=build/trace/lb256/power/dru-lb256
   make window-power PART=lb256 WINDOW_POWER_RUN=$R/signoff/dru-lb256 \
     WINDOW_POWER_LABEL="derivative dru-lb256" CHECKS=build/trace/lb256/power

and the same for ``dru-lb256-bist``, and for the 2:1 part's ``$Q/signoff/dru``
and ``$Q/signoff/dru-bist`` with ``PART=wide`` and ``$Q/flow/dru_eco.def``.
The classes are those of the record of the low-power revision, where logic
holds the repair buffers.

.. list-table:: Block power by class (mW)
   :header-rows: 1

   * - Class
     - 2:1 part, release 1.5
     - Derivative
     - 2:1 part, BIST load
     - Derivative, BIST load
   * - Macros (fixed estimate)
     - 16.980
     - 17.005
     - 16.962
     - 16.963
   * - Flops
     - 5.525
     - 5.532
     - 4.790
     - 4.851
   * - Clock tree
     - 3.535
     - 3.303
     - 3.284
     - 3.067
   * - Clock gates
     - 0.107
     - 0.103
     - 0.097
     - 0.096
   * - Logic
     - 1.591
     - 1.606
     - 3.104
     - 3.109
   * - Hold buffers
     - 0.027
     - 0.032
     - 0.063
     - 0.063
   * - Total
     - 27.766
     - 27.582
     - 28.300
     - 28.150

The derivative draws 0.18 mW less than the 2:1 part at the stream load and
0.15 mW less at the BIST load, both inside the 30.0 mW goal. Nearly all of
it is the clock tree, 0.23 and 0.22 mW less with 774 clock cells against
906. The macros' fixed estimate is 16.960 mW on the derivative, and the
stream run adds 0.045 mW that its instance list gives the macros. The
flops are 9,653 against 9,341 and draw 0.007 mW more at the stream load
and 0.061 mW more at the BIST load. The line buffer's flops (1,479 against
1,250) draw 0.877 against 0.848 mW and 0.738 against 0.679 mW, and the
output's (1,152 against 1,059) 0.480 against 0.487 mW. The 1,099 hold
buffers draw 0.032 mW against the 2:1 part's 0.027 mW.

.. list-table:: The window's own power (``make window-power``, mW)
   :header-rows: 1

   * - Item
     - 2:1 part, release 1.5
     - Derivative
     - 2:1 part, BIST load
     - Derivative, BIST load
   * - Flops (3,104)
     - 0.377
     - 0.377
     - 0.013
     - 0.014
   * - Gates (129)
     - 0.059
     - 0.058
     - 0.055
     - 0.055
   * - Gated branch buffers and leaf nets
     - 0.018 (157)
     - 0.017 (129)
     - 0.001
     - 0.001
   * - Window total
     - 0.454
     - 0.452
     - 0.070
     - 0.069

The window's power is that of the 2:1 part within 0.002 mW, 1.6% of the
block at the stream load. Its 28 fewer branch buffers save 0.001 mW.

Not checked
-----------

The flow's repairs were not run again. Their views are the stage's own
layout with the stage's buffers taken out, so the cells that the repair
moved stay where it left them, and the global route stage's layout was
routed again without the incremental routing of its repair. Their worst
ends and counts match the logs, but single ends can differ. The classes
take each buffer's ends from the listing of the first layout that holds
it, and the worst of them, so a buffer that the repair set for another end
than the worst is counted by the worst. The 60 global route buffers on ends
that met before that repair and the ECO's preference for the bist mode
were not traced to a cause, and neither was ``hold4321``'s short path.
Release 1.4's layouts were not timed, so the 2:1 part's 152 more buffers
in release 1.5 are shown to answer the margin but not traced to a cause.
The BIST load runs time the same layout and were used for power alone.
The square part was not measured. The window gates' split on the 2:1 part is traced to the
gates' level, not to a setting of the tree builder, and no tree was built
again.
