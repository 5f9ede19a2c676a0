Clock tree and hold buffers of release 1.5
==========================================

The low-power revision replaces the window's single clock gate with 129
pair gates, each through ``dru_clock_gate``, so the gated branches of the
clock tree and the hold repair's work both change. Two reports measure
every layout with the same commands before and after the change.
``make clock-tree`` gives the levels, insertion delay and skew of the core
clock's tree and splits its buffers into the gated branches and the
ungated part. ``make hold-buffers`` gives the hold buffers of the hand-off
layout by the stage that inserted them and by endpoint group. This record
also traces the two rises that release 1.4 left open, the 2:1 part's hold
buffers from 627 in release 1.2 to 810 in release 1.3 and the 96 buffers
that the square part's tree has over the 2:1 part's.

Reports
-------

A buffer belongs to the gated branch of the nearest clock gate above it.
The ungated part is everything that the edge reaches from the port without
passing a gate, including the buffers that feed the gates. A leaf is a
buffer that drives registers or macro clock pins. The tree is read from the
hand-off layout (``results/asap7/dru/eco``) with the sign-off engine's
parasitics and the func constraints without derates. The per-gate table of
every run is written to ``gates.tsv`` beside the report, and the report
lists the gates under ``u_front.u_window.`` in full when there are at most
twelve.

The hold buffers are the cells that the router's hold repair inserts and
names ``hold<N>``. A buffer's stage is the first of three layouts that holds
its name: the clock tree stage's (``4_cts.odb``), the routed layout before
the ECO (``base/6_final.odb``) and the ECO's. Its endpoint group is the
register bank of the ends that its fanout reaches, with bus bits and
generate indices taken off as in the endpoint slack reports. A buffer whose
ends lie in more than one group counts in the group with most ends (15 of
810 on the 2:1 part).

The report also lists every register to register hop that passes buffers
and inverters alone. Nearly all are scan hops (a flop's output to the next
flop's ``SI``) and the window's shift register (``D``). For each hop it
gives the divergent clock path, which is the launch and capture clock
delays below the last tree cell that both registers share, at the fast
corner. The derates of the constraints (0.95 early, 1.05 late) act on
that part of the clock, so it sets how much of the ECO's 17 ps hold target
the tree takes from a hop that has no logic to spare.

The release 1.4 layouts were measured from the build of release 1.4's
release run (a clean clone of commit e8b88b4), read-only, with the outputs
under ``build/trace-before``. ``R`` below stands for that clone's build
link:

.. code-block:: sh

   make clock-tree BUILD=$R/flow \
     CLOCK_TREE_OUT=build/trace-before/wide/clock_tree BUILD_THREADS=2
   make hold-buffers BUILD=$R/flow \
     CLOCK_TREE_OUT=build/trace-before/wide/clock_tree \
     HOLD_BUFFERS_OUT=build/trace-before/wide/hold_buffers THREADS=2
   make clock-tree-bad hold-buffers-bad BUILD=$R/flow \
     CLOCK_TREE_OUT=build/trace-before/wide/clock_tree \
     HOLD_BUFFERS_OUT=build/trace-before/wide/hold_buffers CHECKS=build/trace-before/wide/checks

and the same with ``PART=square``, ``BUILD=$R/flow-square``
and ``square`` in the output folders. Release 1.4 keeps release 1.3's
2:1 layout, so the 2:1 figures are release 1.3's as well.

Release 1.2's stage layouts are gone. Its hand-off cells survive in the
revision 2 layout of the shared build folder
(``build/flow/results/asap7/dru/rev2``), which is a metal-only change of the
base and matches release 1.2's recorded figures (31,944 cells, 858 of them
SLVT, 627 hold buffers). That layout was read with the same reports, the
stages coming from the counts in release 1.2's build log (7 and 112 at the
clock tree, 61 at global routing, 447 in the ECO):

.. code-block:: sh

   make clock-tree CLOCK_TREE_LAYOUT=build/flow/results/asap7/dru/rev2 \
     CLOCK_TREE_OUT=build/trace-before/release_1_2/clock_tree BUILD_THREADS=2
   make hold-buffers HOLD_BUFFERS_LAYOUT_eco=build/flow/results/asap7/dru/rev2/6_final.odb \
     HOLD_BUFFERS_STAGE_COUNTS=119,61,447 CLOCK_TREE_OUT=build/trace-before/release_1_2/clock_tree \
     HOLD_BUFFERS_OUT=build/trace-before/release_1_2/hold_buffers THREADS=2

The counts are taken in the order of the buffers' names, which the repair
numbers on from one stage to the next. ``make hold-buffers-bad`` checks
that order on every layout that it runs on, and on both release 1.4 parts
the counts (114, 67, 629 and 84, 78, 675) gave exactly the stages of the
layouts.

Before (release 1.4 layouts)
----------------------------

Clock tree
~~~~~~~~~~

.. list-table:: The core clock's tree on the hand-off layouts (``make clock-tree``)
   :header-rows: 1

   * - Figure
     - 2:1 part (release 1.4 and 1.3)
     - Square part (release 1.4)
     - Release 1.2 (for reference)
   * - Buffers, clock gates
     - 708, 76
     - 804, 76
     - 823, 74
   * - Register levels
     - 7 to 10
     - 7 to 8
     - 8 to 9
   * - Insertion min, mean, max at SS (ps)
     - 272.5, 281.5, 298.2
     - 250.2, 261.1, 278.5
     - 287.8, 296.5, 307.3
   * - Skew at SS, FF (ps)
     - 25.7, 21.3
     - 28.3, 22.4
     - 19.5, 16.8
   * - Ungated part: buffers, registers
     - 206, 2,590
     - 280, 2,588
     - 221, 2,509
   * - of them driving buffers only
     - 44
     - 59
     - 32
   * - driving gates (also driving buffers)
     - 23 (16)
     - 40 (13)
     - 17 (11)
   * - leaves, registers a leaf
     - 139, 20.1
     - 181, 15.1
     - 172, 15.5
   * - Gated branches: buffers, registers
     - 502, 6,486
     - 524, 6,489
     - 602, 6,495
   * - leaves, registers a leaf
     - 443, 14.6
     - 465, 14.0
     - 531, 12.2
   * - leaves with fewer than 8 registers
     - 61
     - 117
     - 195
   * - Window's gate: level, buffers, registers
     - 4, 125, 3,096
     - 4, 126, 3,099
     - 4, 140, 3,096

The window's branch alone holds a quarter of each tree's buffers and a third
of its registers. Every one of the 76 gates has buffers below it. Apart
from the window's, the gates carry 1 to 17 buffers each on the 2:1 part and
1 to 13 on the square part.

Hold buffers
~~~~~~~~~~~~

.. list-table:: Hold buffers by stage and by the pin that their fanout ends at (``make hold-buffers``)
   :header-rows: 1

   * - Stage or pin
     - Release 1.2
     - 2:1 part (1.3 and 1.4)
     - Square part
   * - Clock tree
     - 119
     - 114
     - 84
   * - Global route
     - 61
     - 67
     - 78
   * - ECO
     - 447
     - 629
     - 675
   * - All
     - 627
     - 810
     - 837
   * - Scan input (``SI``)
     - 473
     - 633
     - 693
   * - Data input (``D``)
     - 151
     - 164
     - 142
   * - Macro input, scan enable
     - 0, 3
     - 10, 3
     - 0, 2

The clock tree stage's buffers sit mostly on the input ports' flops in
``u_front.u_ingress`` (82 of 114 on the 2:1 part). The ECO's are nearly all
on scan hops.

.. list-table:: Hold buffers by unit, all stages (ECO in brackets)
   :header-rows: 1

   * - Unit
     - Release 1.2
     - 2:1 part
     - Square part
   * - ``u_back.u_output``
     - 92 (86)
     - 149 (145)
     - 195 (184)
   * - ``u_front.u_ingress``
     - 117 (24)
     - 118 (25)
     - 83 (21)
   * - ``u_back.u_bwd_sweep``
     - 90 (84)
     - 100 (88)
     - 148 (140)
   * - ``u_back.u_run_tables``
     - 42 (37)
     - 86 (75)
     - 57 (43)
   * - ``u_front.u_check``
     - 47 (41)
     - 85 (73)
     - 70 (66)
   * - ``u_back.u_line_buffer``
     - 77 (63)
     - 74 (62)
     - 84 (63)
   * - ``u_front.u_window``
     - 69 (48)
     - 60 (54)
     - 59 (54)
   * - ``u_back.u_schedule``
     - 34 (32)
     - 35 (34)
     - 57 (54)
   * - ``u_back.u_fwd_sweep``
     - 20 (15)
     - 32 (28)
     - 29 (21)
   * - ``u_apb_regs``
     - 31 (11)
     - 23 (3)
     - 29 (9)
   * - ``u_mbist``
     - 5 (3)
     - 23 (20)
     - 10 (5)
   * - others
     - 3 (3)
     - 25 (22)
     - 16 (15)

.. list-table:: Register to register hops and the clocks of their two registers
   :header-rows: 1

   * - Clocks of the two registers
     - Release 1.2: hops, with a hold buffer
     - 2:1 part
     - Square part
     - Mean divergent clock path (ps), 1.2 / 2:1 / square
   * - One leaf buffer
     - 7,578, 13 (0.2%)
     - 8,088, 31 (0.4%)
     - 7,715, 43 (0.6%)
     - 0 / 0 / 0
   * - One branch, two leaves
     - 4,007, 51 (1.3%)
     - 3,629, 121 (3.3%)
     - 3,961, 154 (3.9%)
     - 48.1 / 53.1 / 52.8
   * - A gated and an ungated register
     - 690, 173 (25.1%)
     - 706, 198 (28.0%)
     - 712, 190 (26.7%)
     - 155.0 / 168.0 / 172.8
   * - Two gates
     - 821, 240 (29.2%)
     - 742, 293 (39.5%)
     - 777, 340 (43.8%)
     - 119.8 / 133.5 / 126.3

The hold buffers go where the two clocks part high in the tree. A hop
between two gates' branches is roughly a hundred times likelier to carry
one than a hop within one leaf.

The 2:1 part's rise from 627 to 810
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All of the rise is in the ECO (447 to 629). The clock tree and global route
stages changed by -5 and +6. The ECO's rise lies at the scan inputs, which
took 160 more buffers, while the data inputs took 13 and the macro inputs
10 more. By unit it is ``u_back.u_output`` (+57), ``u_back.u_run_tables``
(+44), ``u_front.u_check`` (+38), ``u_mbist`` (+18) and
``u_back.u_fwd_sweep`` (+12), while the window lost 9. The largest single
group is ``u_back.u_output.g_bank.g_entry.entry_fill`` (51 to 85), whose
registers sit behind the output's 16 entry gates.

The tree of release 1.3 does not hold more of the hops that need buffers.
The hops with over 75 ps of divergent clock path fell from 2,246 to 2,144,
and the hops between two gates from 821 to 742. Each hop needed a buffer
more often, in every class and every band of divergent clock path. Between
two gates the share rose from 29.2 to 39.5%, within one branch from 1.3 to
3.3%, and at 100 to 125 ps of divergent clock path from 15.6 to 35.8%. The
hops of release 1.3 therefore came to the ECO with less hold slack, as its
logs show: 673 ends under its 17 ps target against 484 in release 1.2. The
somewhat deeper divergence between gated branches (119.8 to 133.5 ps for
hops between two gates) accounts for under 1 ps of that at the derates.

Part of the loss is seen in the launching flops. The 800 ps repair of
release 1.3 left more scan flops on LVT and SLVT, and their faster output
reaches the next ``SI`` sooner. SDFHx1 flops on those threshold voltages
launch 158 scan hops in release 1.3 against 88, with buffers on 54 of them
against 16. The RVT SDFHx1 hops took most of the rest of the rise (426 of
8,802 to 548 of 8,833, from 4.8 to 6.2%), which the tree and the launch
cell do not explain in these figures. Registers that release 1.3 added or renamed
carry some of it, ``u_back.u_output.head_fill`` (11),
``u_back.u_run_tables.g_queue.g_entry.entry_record`` (21, where ``records``
had 9) and the ``D`` inputs of ``u_front.u_check.g_lane.g_bank.entry`` (21,
none in release 1.2), and the ECO put 10 on write-data inputs of
``u_sram_lb1_odd``.

The square tree's 96 extra buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

74 of the 96 are in the ungated part (206 to 280) and 22 in the gated
branches (502 to 524). The ungated part clocks the same registers (2,590
and 2,588) through 42 more leaves, 15.1 registers a leaf against 20.1, and
feeds the 76 gates through 40 buffers against 23. On the square part 27 of
those drive gates alone, against 7. The trunk has 15 more buffers. The
gated branches have 22 more leaves, most of them small (117 with fewer than
8 registers against 61), and the window's branch has one more. Per gate the
change runs from -4 (``u_back.u_fwd_sweep.u_beat_gate``, 17 to 13) to +7
(``u_front.u_ingress.u_pending_gate``, 1 to 8).

Against release 1.2's tree the square part's figures are the usual ones:
release 1.2 clocked its ungated registers at 15.5 a leaf and had 195 small
gated leaves. The lean tree is the 2:1 part's of release 1.3, whose
ungated registers sit in larger clusters and whose gates share their feed
buffers with the trunk (16 of 23). The part's settings differ only in the
outline, the slot, the macro band and the grid's gaps, so the difference
comes from the tree builder's clustering of the same sinks over another
floorplan. The square part also has more buffered hops between two gates
(340 against 293) and 837 hold buffers against 810.

After (release 1.5 layouts)
---------------------------

The revision's layouts are those of run lp4, built by ``make
signoff-layout`` of commit 2b00e1d, whose hand-off DEFs commit a9845b3
freezes (2:1 part 67392b70494f, square part 956cf8bfa46f). The DEFs in
``build/flow`` and ``build/flow-square`` hash to those values, and the
layouts were measured there in place:

.. code-block:: sh

   make clock-tree PART=wide CLOCK_TREE_OUT=build/trace-after/wide/clock_tree \
     BUILD_THREADS=2 THREADS=2
   make hold-buffers PART=wide CLOCK_TREE_OUT=build/trace-after/wide/clock_tree \
     HOLD_BUFFERS_OUT=build/trace-after/wide/hold_buffers THREADS=2
   make clock-tree-bad hold-buffers-bad PART=wide \
     CLOCK_TREE_OUT=build/trace-after/wide/clock_tree \
     HOLD_BUFFERS_OUT=build/trace-after/wide/hold_buffers \
     CHECKS=build/trace-after/wide/checks THREADS=2

and the same with ``PART=square`` and ``square`` in the output folders. On
both parts the bad-input tests caught all 16 broken tree files and all 22
broken listings, passed the unbroken copies and ended in exit 0. The stage
counts (98, 123, 741 and 109, 61, 823) gave the same stages as the
layouts. Run lp2, the layouts of commit 2c6d618, was measured first with
the same commands, and its figures were dropped when lp4 replaced its
layouts after the window's data went through the AND with ``beat_accept``
and the scan stitcher kept a synchronizer's two stages together.

Apart from the window's leaves and the hops into the window, the figures
in the tables are the reports'. Those two, and the levels, leaves, feed
buffers, per-gate changes, groups and hop counts quoted in the text, were
counted from the tree files, ``gates.tsv``, ``buffers.tsv`` and the ECO
listings, read with the report scripts' own parsers and the classes of
their tables.

Clock tree
~~~~~~~~~~

.. list-table:: The core clock's tree before and after (``make clock-tree``)
   :header-rows: 1

   * - Figure
     - 2:1 part, 1.4
     - 2:1 part, 1.5
     - Square part, 1.4
     - Square part, 1.5
   * - Buffers, clock gates
     - 708, 76
     - 877, 204
     - 804, 76
     - 779, 204
   * - Register levels
     - 7 to 10
     - 7 to 8
     - 7 to 8
     - 8 to 9
   * - Insertion min, mean, max at SS (ps)
     - 272.5, 281.5, 298.2
     - 259.8, 272.9, 288.1
     - 250.2, 261.1, 278.5
     - 258.2, 272.1, 288.2
   * - Insertion min, mean, max at FF (ps)
     - 162.9, 172.6, 184.2
     - 155.0, 165.6, 181.1
     - 144.7, 155.9, 167.0
     - 150.6, 160.3, 172.6
   * - Skew at SS, FF (ps)
     - 25.7, 21.3
     - 28.3, 26.1
     - 28.3, 22.4
     - 30.0, 22.1
   * - Ungated part: buffers, registers
     - 206, 2,590
     - 255, 2,608
     - 280, 2,588
     - 218, 2,607
   * - of them driving buffers only
     - 44
     - 32
     - 59
     - 49
   * - driving gates (also driving buffers)
     - 23 (16)
     - 26 (12)
     - 40 (13)
     - 35 (16)
   * - leaves, registers a leaf
     - 139, 20.1
     - 197, 13.9
     - 181, 15.1
     - 134, 21.0
   * - Gated branches: buffers, registers
     - 502, 6,486
     - 622, 6,487
     - 524, 6,489
     - 561, 6,491
   * - leaves, registers a leaf
     - 443, 14.6
     - 552, 11.8
     - 465, 14.0
     - 501, 13.0
   * - leaves with fewer than 8 registers
     - 61
     - 204
     - 117
     - 135
   * - Window's gates and their level
     - 1 at 4
     - 129 at 5 and 6
     - 1 at 4
     - 129 at 6 and 7
   * - Window's buffers (a gate)
     - 125
     - 157 (1 to 7)
     - 126
     - 147 (1 to 6)
   * - Window's leaves, registers a leaf
     - 117, 26.5
     - 151, 20.5
     - 118, 26.3
     - 143, 21.7
   * - Window's registers (a gate)
     - 3,096
     - 3,096 (24)
     - 3,099
     - 3,100 (24 to 26)
   * - Other 75 gates: buffers (a gate)
     - 377 (1 to 17)
     - 465 (1 to 18)
     - 398 (1 to 13)
     - 414 (1 to 14)

The window's leaves and registers a leaf come from ``gates.tsv``, the rest
from the reports, whose window lines read:

.. code-block:: text

   gates under u_front.u_window.: 129, 157 buffers (1 to 7 a gate), 3096 registers (24 a gate)
   gates under u_front.u_window.: 129, 147 buffers (1 to 6 a gate), 3100 registers (24 to 26 a gate)

The window's branch no longer hangs from one gate at level 4. On the 2:1
part 123 of the 129 pair gates sit at level 6 and 6 at level 5, all fed by
12 BUFx12f buffers of the ungated part. Each of the 123 drives exactly one
BUFx16f leaf with its pair's 24 flops, and the other 6 drive 4 to 7
buffers, so the window's registers stay at level 7 and 25 of its 151
leaves clock fewer than 8 registers. On the square part 128 gates sit at
level 7 and one at level 6, fed by 21 buffers. 125 of them drive one
BUFx16f leaf and 4 drive 4 to 6 buffers, 16 of the 143 leaves are small,
and the registers sit at levels 8 (3,024) and 9 (76). The four registers
over 3,096 are scan lockup latches.

Outside the window the two parts went opposite ways. On the 2:1 part the
1,448 registers at levels 9 and 10 are gone, every ungated register is at
level 7, 176 gated registers remain at level 8, and the macro clock pins
are at levels 4 and 5 against 4 to 6. On the square part the ungated
registers stay at level 8 (4 at 9), while the gated registers sit one
level deeper, at 8 and 9 against 7 and 8, with the gates at levels 6 and 7
against 4 to 7.

The 2:1 part's tree grew by 169 buffers. The ungated part took 49 of them.
It has 197 leaves against 139, at 13.9 registers a leaf against 20.1, and
26 buffers feed gates against 23. The window's branch took 32 and the
other 75 gates 88, from -4 (``u_back.u_fwd_sweep.u_beat_gate``, 17 to 13)
to +7 (the data gate of ``u_back.u_line_buffer.g_macro[3]``, 11 to 18) a
gate, and the schedule's four open gates went from 1 buffer to 6 or 7.
Those gates' branches have 179 small leaves against 61. The square part's
tree lost 25. Its ungated part lost 62 buffers and 47 leaves and now
clocks 21.0 registers a leaf against 15.1, while the window's branch took
21 and the other gates 16 (-3 to +5 a gate).

The difference between the parts is therefore reversed. The 2:1 tree has
98 buffers more than the square tree, 37 of them in the ungated part, 10
in the window's branch and 51 under the other gates, and it is now the
square part whose ungated registers sit in the larger clusters (21.0 a
leaf against 13.9). The lean ungated part moved from one part to the other
between layouts, so it does not follow either part's floorplan.

Mean insertion fell on the 2:1 part, by 8.6 ps at SS and 7.0 ps at FF, and
rose on the square part, by 11.0 and 4.4 ps, in its ungated and gated
registers alike (SS means 269.5 and 273.2 ps against 257.7 and 262.4 ps).
The 2:1 part's skew rose from 25.7 to 28.3 ps at SS and from 21.3 to
26.1 ps at FF. At SS its earliest registers are scan lockup latches of the
ungated part (``scan_lockup_9_393``, 259.8 ps) and its latest are
``u_back.u_bwd_sweep.g_write[0].entry_record`` (288.1 ps), while the
window's registers lie between 264.1 and 278.6 ps. At FF the window's
registers are the earliest (from 155.0 ps) and the line buffer's ungated
``beat`` register the latest (181.1 ps). The square part's skew rose at SS
(28.3 to 30.0 ps) and stayed at FF (22.4 to 22.1 ps).

Hold buffers
~~~~~~~~~~~~

.. list-table:: Hold buffers by stage and by endpoint pin before and after (``make hold-buffers``)
   :header-rows: 1

   * - Stage or pin
     - 2:1 part, 1.4
     - 2:1 part, 1.5
     - Square part, 1.4
     - Square part, 1.5
   * - Clock tree
     - 114
     - 98
     - 84
     - 109
   * - Global route
     - 67
     - 123
     - 78
     - 61
   * - ECO
     - 629
     - 741
     - 675
     - 823
   * - All
     - 810
     - 962
     - 837
     - 993
   * - Scan input (``SI``)
     - 633
     - 817
     - 693
     - 814
   * - Data input (``D``)
     - 164
     - 145
     - 142
     - 179
   * - Macro input, scan enable
     - 10, 3
     - 0, 0
     - 0, 2
     - 0, 0

.. list-table:: Hold buffers by unit, all stages (ECO in brackets)
   :header-rows: 1

   * - Unit
     - 2:1 part, 1.4
     - 2:1 part, 1.5
     - Square part, 1.4
     - Square part, 1.5
   * - ``u_front.u_window``
     - 60 (54)
     - 167 (149)
     - 59 (54)
     - 135 (132)
   * - ``u_back.u_output``
     - 149 (145)
     - 186 (170)
     - 195 (184)
     - 168 (156)
   * - ``u_front.u_ingress``
     - 118 (25)
     - 102 (20)
     - 83 (21)
     - 103 (47)
   * - ``u_back.u_bwd_sweep``
     - 100 (88)
     - 116 (112)
     - 148 (140)
     - 118 (116)
   * - ``u_back.u_run_tables``
     - 86 (75)
     - 94 (75)
     - 57 (43)
     - 73 (55)
   * - ``u_front.u_check``
     - 85 (73)
     - 69 (64)
     - 70 (66)
     - 127 (118)
   * - ``u_back.u_line_buffer``
     - 74 (62)
     - 77 (51)
     - 84 (63)
     - 110 (78)
   * - ``u_back.u_schedule``
     - 35 (34)
     - 47 (39)
     - 57 (54)
     - 47 (45)
   * - ``u_back.u_fwd_sweep``
     - 32 (28)
     - 29 (23)
     - 29 (21)
     - 31 (29)
   * - ``u_apb_regs``
     - 23 (3)
     - 33 (13)
     - 29 (9)
     - 21 (1)
   * - ``u_mbist``
     - 23 (20)
     - 20 (10)
     - 10 (5)
     - 21 (19)
   * - others
     - 25 (22)
     - 22 (15)
     - 16 (15)
     - 39 (27)

.. list-table:: Endpoint groups with 30 or more buffers on any of the four layouts, all stages (ECO in brackets)
   :header-rows: 1

   * - Endpoint group
     - 2:1 part, 1.4
     - 2:1 part, 1.5
     - Square part, 1.4
     - Square part, 1.5
   * - ``u_front.u_window`` entries (``g_bank.entries``, then
       ``g_pair.entries``)
     - 60 (54)
     - 165 (147)
     - 59 (54)
     - 134 (131)
   * - ``u_back.u_output.g_bank.g_entry.entry_fill``
     - 85 (84)
     - 126 (122)
     - 113 (112)
     - 84 (84)
   * - ``u_front.u_check.g_lane.g_bank.entry``
     - 50 (44)
     - 23 (22)
     - 38 (34)
     - 51 (51)
   * - ``u_front.u_ingress.port_right``
     - 50 (4)
     - 44 (5)
     - 28 (0)
     - 43 (18)
   * - ``u_front.u_ingress.port_left``
     - 36 (6)
     - 41 (6)
     - 34 (5)
     - 36 (12)
   * - ``u_back.u_bwd_sweep.g_write.entry_record``
     - 26 (23)
     - 26 (25)
     - 39 (38)
     - 36 (36)
   * - ``u_back.u_line_buffer.hold_data``
     - 13 (13)
     - 16 (8)
     - 9 (9)
     - 37 (33)
   * - ``u_back.u_run_tables.read_data``
     - 36 (32)
     - 14 (12)
     - 16 (12)
     - 24 (13)
   * - ``u_back.u_run_tables.g_queue.g_entry.entry_record``
     - 21 (21)
     - 33 (27)
     - 19 (17)
     - 23 (23)

.. list-table:: Register to register hops and the clocks of their two registers, before and after (hops, with a hold buffer)
   :header-rows: 1

   * - Clocks of the two registers
     - 2:1 part, 1.4
     - 2:1 part, 1.5
     - Square part, 1.4
     - Square part, 1.5
     - Mean divergent clock path (ps), 1.4 and 1.5, 2:1 / square
   * - One leaf buffer
     - 8,088, 31 (0.4%)
     - 6,282, 15 (0.2%)
     - 7,715, 43 (0.6%)
     - 6,631, 35 (0.5%)
     - 0, 0 / 0, 0
   * - One branch, two leaves
     - 3,629, 121 (3.3%)
     - 1,832, 94 (5.1%)
     - 3,961, 154 (3.9%)
     - 1,514, 203 (13.4%)
     - 53.1, 46.1 / 52.8, 64.3
   * - A gated and an ungated register
     - 706, 198 (28.0%)
     - 741, 181 (24.4%)
     - 712, 190 (26.7%)
     - 752, 180 (23.9%)
     - 168.0, 151.5 / 172.8, 151.1
   * - Two gates
     - 742, 293 (39.5%)
     - 1,232, 493 (40.0%)
     - 777, 340 (43.8%)
     - 1,190, 439 (36.9%)
     - 133.5, 120.8 / 126.3, 133.1

The report lines of the 2:1 part:

.. code-block:: text

   endpoint group                                         clock tree global route          ECO          all
   u_front.u_window.g_pair.entries                                 3           15          147          165
     clocks of the two registers    hops  buffered  share    ECO  mean divergent (ps)
     two gates                      1232       493  40.0%    456                120.8

The window took 107 of the 2:1 part's 152 more buffers and 76 of the
square part's 156, nearly all in the ECO, and every buffer of the window
now sits at a scan input. The window's data inputs lost all their buffers
(19 and 23). Every entry's ``D`` now takes its lane's right disparity from
the port register through the AND with ``beat_accept`` (the
specification's section Low-power revision, Window), and the hop listing
stops at that AND, so these paths are not in the hop tables. The shift
register's 3,072 ``D`` hops inside the window are gone as well, which
leaves 1,116 and 1,122 data hops in the listings against 4,210 and 4,212,
and the hops between a gated and an ungated register at 741 and 752. In
release 1.4, 1 and 4 of the shift register's hops carried a buffer, and 18
and 19 of the 24 hops from the port register.

The scan path takes the flops of one clock net after another, and a hop
between two gates' branches loses about 8 ps of hold to the derates
(section Scan of the specification). A window flop's clock net is now its
pair gate's leaf, so the hops on which the path changes net became hops
between two pair gates, whose clocks part above the gates. The hops into
the window's registers were counted from the hop lines of each ECO listing
(``eco.tsv``) against its fast corner tree file:

.. list-table:: Hops into the window's registers (hops, with a hold buffer)
   :header-rows: 1

   * - Hop
     - 2:1 part, 1.4
     - 2:1 part, 1.5
     - Square part, 1.4
     - Square part, 1.5
   * - Scan, one leaf
     - 2,166, 0
     - 2,514, 0
     - 2,002, 0
     - 2,534, 0
   * - Scan, two leaves of one branch
     - 866, 6
     - 30, 0
     - 1,023, 0
     - 22, 0
   * - Scan, two pair gates under one feed buffer
     - none
     - 335, 54
     - none
     - 263, 15
   * - Scan, two pair gates under two feed buffers
     - none
     - 132, 79
     - none
     - 187, 99
   * - Scan, from another gate or the ungated part
     - 57, 27
     - 78, 20
     - 65, 35
     - 82, 19
   * - Data, from the window's own entries
     - 3,072, 1
     - none
     - 3,072, 4
     - none
   * - Data, from the port register
     - 24, 18
     - not listed
     - 24, 19
     - not listed

In release 1.4 the window's scan hops between two leaves had a mean
divergent clock path of 52.2 ps (2:1) and 51.2 ps (square), and 6 of 866
and none of 1,023 carried a buffer. Between two pair gates under one feed
buffer it is 75.4 and 73.0 ps, with a buffer on 16.1 and 5.7% of the hops.
Under two feed buffers it is 147.8 and 137.3 ps, with a buffer on 59.8 and
52.9%. The buffered scan hops into the window rose from 33 to 153 on the
2:1 part and from 35 to 133 on the square part, and the window's ``SI``
buffers from 40 to 167 and from 36 to 135.

Outside the window the 2:1 part has 45 more buffers and the square part
80. On the 2:1 part ``u_back.u_output`` took 37 (its ``entry_fill`` group
41, all at ``SI``), ``u_back.u_bwd_sweep`` 16, ``u_back.u_schedule`` 12 and
``u_apb_regs`` 10, while ``u_front.u_ingress`` and ``u_front.u_check`` lost
16 each. The check's ``g_bank.entry`` group lost all 21 of its ``D``
buffers and 6 at ``SI``, and the ECO put none on the write data of
``u_sram_lb1_odd`` (10 before). ``u_front.u_ingress`` took 43 buffers at
the clock tree stage and 39 at global route, against 82 and 11. On the
square part ``u_front.u_check`` took 57, ``u_back.u_line_buffer`` 26,
``u_front.u_classify`` 22, ``u_front.u_ingress`` 20 and
``u_back.u_run_tables`` 16, while ``u_back.u_bwd_sweep`` lost 30 and
``u_back.u_output`` 27 (``entry_fill`` 113 to 84). Its data inputs have 37
more buffers. ``u_back.u_line_buffer.hold_data`` took 23,
``u_front.u_classify.cls_left`` 16, ``port_right`` 14 and
``u_back.u_output.line_column`` 10, while the window lost 23. Its clock
tree stage inserted 15 in ``u_back.u_line_buffer`` and 15 in
``u_back.u_run_tables``, against 5 and 1.

Two kinds of hop outside the window changed most. On the square part 200
of the 909 hops between two leaves of the ungated part carry a buffer, at
88.0 ps of mean divergent clock path, against 147 of 1,041 at 67.4 ps in
release 1.4. On the 2:1 part the buffered ones among the same hops fell to
88 of 1,149 at 56.5 ps, from 108 of 929 at 66.0 ps. The data hops between
two gates, 294 on each part, carried no buffer in release 1.4 and now
carry one on 9 (2:1) and 34 (square). The 13 hops from the output's start
gate into its line gate carry 9 and 11, at 202.4 and 218.0 ps of mean
divergent clock path against 96.2 and 83.5 ps. On the square part 23 of
the 120 hops from the line buffer's slot gates into its hold gate
(``hold_data``) carry one, at 173.4 ps against 130.5 ps, while the 2:1
part's 120 carry none at 196.2 ps.

Neither report times a path, so the hold slack that the ECO saw on any of
these hops was not measured. The causes of the changes outside the window
were not traced, in particular the 2:1 part's 88 more buffers and 179
small leaves under the other gates, the square part's deeper gated
branches and higher insertion, and the buffers on its hops between
ungated leaves. Why the 2:1 part's slot-to-hold hops need no buffer at a
larger divergent clock path than the square part's was not traced either,
nor was the tree builder's choice of one leaf for most pair gates and 4 to
7 for a few.

The release 1.5 figures of this section are those of run lp4. The release
run of release 1.5 rebuilds the same layouts, and the hand-off DEFs are
held by ``make layout-frozen``.

Not checked
-----------

Neither report times a path. The divergent clock paths and the branches
come from the tree's arrivals at the fast corner without derates, and no
hop's hold slack before the ECO was measured on any release. The launching
flops' clock-to-output delay under their output loads, which the setup
repair of release 1.3 changed, and the local skew at sign-off with the
derates were not measured, so about 120 of the 2:1 part's rise stays
without a traced cause. No tree was built again on either part, so the
square part's clustering was not traced to a cause inside the tree
builder. Release 1.2's layout is a copy in the shared build folder whose
cells match the release's figures. Its file was not compared byte for byte
with the release build's, and its stages rest on the log counts and the
order of names. Release 1.2 ran at 889 ps, so its repair differed from
release 1.3's at more than the period. The hop listing stops at the first
cell with more than one input, so the 49 buffers of the 2:1 part that sit
before logic are counted by their ends but not in the hop tables.
