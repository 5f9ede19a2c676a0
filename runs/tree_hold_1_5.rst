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

The release 1.4 layouts were measured from their read-only copies, with the
outputs under ``build/trace-before``:

.. code-block:: sh

   make clock-tree BUILD=/var/cache/dru-release14/flow \
     CLOCK_TREE_OUT=build/trace-before/wide/clock_tree BUILD_THREADS=2
   make hold-buffers BUILD=/var/cache/dru-release14/flow \
     CLOCK_TREE_OUT=build/trace-before/wide/clock_tree \
     HOLD_BUFFERS_OUT=build/trace-before/wide/hold_buffers THREADS=2
   make clock-tree-bad hold-buffers-bad BUILD=/var/cache/dru-release14/flow \
     CLOCK_TREE_OUT=build/trace-before/wide/clock_tree \
     HOLD_BUFFERS_OUT=build/trace-before/wide/hold_buffers CHECKS=build/trace-before/wide/checks

and the same with ``PART=square``, ``BUILD=/var/cache/dru-release14/flow-square``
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

The revision's layouts are those of run lp2, built by ``make
signoff-layout`` of commit 2c6d618, whose hand-off DEFs commit 65a1207
freezes. They were measured in place in ``build/flow`` and
``build/flow-square``:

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
counts (111, 108, 727 and 151, 57, 887) gave the same stages as the
layouts.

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
     - 754, 204
     - 804, 76
     - 807, 204
   * - Register levels
     - 7 to 10
     - 7 to 8
     - 7 to 8
     - 6 to 7
   * - Insertion min, mean, max at SS (ps)
     - 272.5, 281.5, 298.2
     - 259.8, 279.6, 296.4
     - 250.2, 261.1, 278.5
     - 246.9, 260.6, 272.7
   * - Insertion min, mean, max at FF (ps)
     - 162.9, 172.6, 184.2
     - 156.8, 169.8, 185.5
     - 144.7, 155.9, 167.0
     - 136.0, 149.6, 161.9
   * - Skew at SS, FF (ps)
     - 25.7, 21.3
     - 36.6, 28.7
     - 28.3, 22.4
     - 25.8, 25.9
   * - Ungated part: buffers, registers
     - 206, 2,590
     - 237, 2,607
     - 280, 2,588
     - 237, 2,607
   * - of them driving buffers only
     - 44
     - 38
     - 59
     - 50
   * - driving gates (also driving buffers)
     - 23 (16)
     - 50 (14)
     - 40 (13)
     - 39 (11)
   * - leaves, registers a leaf
     - 139, 20.1
     - 149, 18.8
     - 181, 15.1
     - 148, 18.9
   * - Gated branches: buffers, registers
     - 502, 6,486
     - 517, 6,487
     - 524, 6,489
     - 570, 6,492
   * - leaves, registers a leaf
     - 443, 14.6
     - 469, 13.8
     - 465, 14.0
     - 516, 12.6
   * - leaves with fewer than 8 registers
     - 61
     - 108
     - 117
     - 140
   * - Window's gates and their level
     - 1 at 4
     - 129 at 6
     - 1 at 4
     - 129 at 5
   * - Window's buffers (a gate)
     - 125
     - 129 (1)
     - 126
     - 162 (1 to 7)
   * - Window's leaves, registers a leaf
     - 117, 26.5
     - 129, 24.0
     - 118, 26.3
     - 156, 19.9
   * - Window's registers (a gate)
     - 3,096
     - 3,096 (24)
     - 3,099
     - 3,100 (24 to 25)
   * - Other 75 gates: buffers (a gate)
     - 377 (1 to 17)
     - 388 (1 to 15)
     - 398 (1 to 13)
     - 408 (1 to 14)

The window's leaves and registers a leaf come from ``gates.tsv`` and the
tree files, the rest from the reports, whose window lines read:

.. code-block:: text

   gates under u_front.u_window.: 129, 129 buffers (1 a gate), 3096 registers (24 a gate)
   gates under u_front.u_window.: 129, 162 buffers (1 to 7 a gate), 3100 registers (24 to 25 a gate)

The window's branch no longer hangs from one gate at level 4. On the 2:1
part the 129 pair gates sit at level 6, fed by 25 buffers of the ungated
part, and each drives exactly one BUFx16f leaf with its pair's 24 flops, so
the window's registers stay at level 7. On the square part they sit at
level 5, fed by 12 buffers. 118 of them drive one leaf and 11 drive 2 to 7
buffers, so the branch has 162 buffers and 26 of its 156 leaves clock fewer
than 8 registers. Its registers moved up to level 6 (2,952) and 7 (148).
The rest of the tree became shallower as well. The 2:1 part's 1,448
registers at levels 9 and 10 are gone and 590 remain at level 8, and the
macro clock pins are all at level 4 on the 2:1 part and at 3 to 4 on the
square part.

The 2:1 part's tree grew by 46 buffers. The ungated part took 31 of them,
where 50 buffers now feed gates against 23 and 63 lie above a gate against
35. The window's branch took 4 and the other 75 gates 11, and those gates'
branches have 108 small leaves against 61. The square part's tree grew by
3. Its ungated part lost 43 buffers and 33 leaves, while the window's
branch took 36 and the other gates 10. The two ungated parts now have 237
buffers each, so the square tree's 53 buffers over the 2:1 part's all lie
in the gated branches (33 in the window's, 20 in the other gates').

Mean insertion fell on both parts, by 1.9 ps at SS and 2.8 ps at FF on the
2:1 part and by 0.5 and 6.3 ps on the square part. The 2:1 part's skew rose
from 25.7 to 36.6 ps at SS and from 21.3 to 28.7 ps at FF. At SS its
earliest registers are in the ungated part, a spare flop
(``spare_07_dffhqnx1_0``, 259.8 ps) and ``u_mbist.mem_ce`` (260.3 ps),
and its latest are the output's ``entry_fill`` (296.4 ps), while the
window's registers lie between 272.5 and 283.2 ps. The square part's skew
fell at SS (28.3 to 25.8 ps) and rose at FF (22.4 to 25.9 ps).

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
     - 111
     - 84
     - 151
   * - Global route
     - 67
     - 108
     - 78
     - 57
   * - ECO
     - 629
     - 727
     - 675
     - 887
   * - All
     - 810
     - 946
     - 837
     - 1,095
   * - Scan input (``SI``)
     - 633
     - 792
     - 693
     - 885
   * - Data input (``D``)
     - 164
     - 154
     - 142
     - 208
   * - Macro input, scan enable
     - 10, 3
     - 0, 0
     - 0, 2
     - 0, 2

.. list-table:: Hold buffers by unit, all stages (ECO in brackets)
   :header-rows: 1

   * - Unit
     - 2:1 part, 1.4
     - 2:1 part, 1.5
     - Square part, 1.4
     - Square part, 1.5
   * - ``u_front.u_window``
     - 60 (54)
     - 164 (155)
     - 59 (54)
     - 242 (232)
   * - ``u_back.u_output``
     - 149 (145)
     - 154 (149)
     - 195 (184)
     - 188 (157)
   * - ``u_front.u_ingress``
     - 118 (25)
     - 96 (32)
     - 83 (21)
     - 113 (46)
   * - ``u_back.u_bwd_sweep``
     - 100 (88)
     - 118 (105)
     - 148 (140)
     - 170 (142)
   * - ``u_back.u_run_tables``
     - 86 (75)
     - 73 (57)
     - 57 (43)
     - 59 (48)
   * - ``u_front.u_check``
     - 85 (73)
     - 116 (95)
     - 70 (66)
     - 99 (91)
   * - ``u_back.u_line_buffer``
     - 74 (62)
     - 71 (52)
     - 84 (63)
     - 92 (75)
   * - ``u_back.u_schedule``
     - 35 (34)
     - 25 (21)
     - 57 (54)
     - 41 (38)
   * - ``u_back.u_fwd_sweep``
     - 32 (28)
     - 35 (29)
     - 29 (21)
     - 15 (11)
   * - ``u_apb_regs``
     - 23 (3)
     - 28 (4)
     - 29 (9)
     - 41 (21)
   * - ``u_mbist``
     - 23 (20)
     - 23 (11)
     - 10 (5)
     - 19 (14)
   * - others
     - 25 (22)
     - 43 (17)
     - 16 (15)
     - 16 (12)

.. list-table:: Largest endpoint groups, all stages (ECO in brackets)
   :header-rows: 1

   * - Endpoint group
     - 2:1 part, 1.4
     - 2:1 part, 1.5
     - Square part, 1.4
     - Square part, 1.5
   * - ``u_front.u_window`` entries (``g_bank.entries``, then
       ``g_pair.entries``)
     - 60 (54)
     - 163 (154)
     - 59 (54)
     - 239 (229)
   * - ``u_back.u_output.g_bank.g_entry.entry_fill``
     - 85 (84)
     - 86 (82)
     - 113 (112)
     - 76 (69)
   * - ``u_back.u_bwd_sweep.g_write.entry_record``
     - 26 (23)
     - 41 (36)
     - 39 (38)
     - 53 (46)
   * - ``u_front.u_check.g_lane.g_bank.entry``
     - 50 (44)
     - 46 (38)
     - 38 (34)
     - 45 (40)
   * - ``u_front.u_ingress.port_left``
     - 36 (6)
     - 40 (13)
     - 34 (5)
     - 51 (19)
   * - ``u_front.u_ingress.port_right``
     - 50 (4)
     - 33 (7)
     - 28 (0)
     - 34 (4)
   * - ``u_back.u_line_buffer.g_macro.u_arbiter.macro_data``
     - 22 (19)
     - 27 (21)
     - 26 (17)
     - 27 (23)
   * - ``u_back.u_output.head_fill``
     - 11 (10)
     - 20 (20)
     - 9 (7)
     - 23 (15)
   * - ``u_cdc_config.dst_data``
     - 2 (2)
     - 22 (5)
     - 1 (1)
     - 1 (1)
   * - ``u_back.u_run_tables.read_data``
     - 36 (32)
     - 20 (19)
     - 16 (12)
     - 14 (7)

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
     - 6,628, 52 (0.8%)
     - 7,715, 43 (0.6%)
     - 6,519, 36 (0.6%)
     - 0, 0 / 0, 0
   * - One branch, two leaves
     - 3,629, 121 (3.3%)
     - 1,490, 128 (8.6%)
     - 3,961, 154 (3.9%)
     - 1,602, 130 (8.1%)
     - 53.1, 54.3 / 52.8, 56.9
   * - A gated and an ungated register
     - 706, 198 (28.0%)
     - 3,819, 154 (4.0%)
     - 712, 190 (26.7%)
     - 3,832, 208 (5.4%)
     - 168.0, 144.0 / 172.8, 154.7
   * - Two gates
     - 742, 293 (39.5%)
     - 1,246, 432 (34.7%)
     - 777, 340 (43.8%)
     - 1,230, 539 (43.8%)
     - 133.5, 111.1 / 126.3, 143.3

The report lines of the 2:1 part:

.. code-block:: text

   endpoint group                                         clock tree global route          ECO          all
   u_front.u_window.g_pair.entries                                 2            7          154          163
     clocks of the two registers    hops  buffered  share    ECO  mean divergent (ps)
     two gates                      1246       432  34.7%    401                111.1

The window took 104 of the 2:1 part's 136 more buffers and 183 of the
square part's 258, nearly all in the ECO, and every buffer of the window
now sits at a scan input. The window's data inputs lost all their buffers
(19 and 23), because every entry's ``D`` now takes its lane's right
disparity from the port register (the specification's section Low-power
revision, Window). Each of the 24 ``u_front.u_ingress.port_right`` flops
reaches its 129 entries through buffers alone. These hops join an ungated
and a gated register at a mean divergent clock path of 145.0 ps (2:1) and
149.3 ps (square), and none of the 3,096 carries a hold buffer. They make
up most of the 3,113 and 3,120 more hops
between a gated and an ungated register in the table above. In release 1.4
the shift register's 3,072 ``D`` hops inside the window carried 1 and 4
buffered hops, and the 24 hops from the port register 18 and 19.

The scan path takes the flops of one clock net after another, and a hop
between two gates' branches loses about 8 ps of hold to the derates
(section Scan of the specification). A window flop's clock net is now its
pair gate's leaf, so the hops on which the path changes net became hops
between two pair gates, whose clocks part above the gates. The hops into
the window's registers were counted from the hop lines of each ECO listing
(``eco.tsv``) against its fast corner tree file, with the classes and the
divergent clock path of the report's hop table:

.. list-table:: Hops into the window's registers (hops, with a hold buffer)
   :header-rows: 1

   * - Hop
     - 2:1 part, 1.4
     - 2:1 part, 1.5
     - Square part, 1.4
     - Square part, 1.5
   * - Scan, one leaf
     - 2,166, 0
     - 2,534, 0
     - 2,002, 0
     - 2,511, 0
   * - Scan, two leaves of one branch
     - 866, 6
     - 2, 0
     - 1,023, 0
     - 41, 2
   * - Scan, two pair gates under one feed buffer
     - none
     - 279, 31
     - none
     - 248, 63
   * - Scan, two pair gates under two feed buffers
     - none
     - 211, 112
     - none
     - 211, 144
   * - Scan, from another gate or the ungated part
     - 57, 27
     - 75, 15
     - 65, 35
     - 83, 30
   * - Data, from the window's own entries
     - 3,072, 1
     - none
     - 3,072, 4
     - none
   * - Data, from the port register
     - 24, 18
     - 3,096, 0
     - 24, 19
     - 3,096, 0

In release 1.4 the window's scan hops between two leaves had a mean
divergent clock path of 52.2 ps (2:1) and 51.2 ps (square), and 6 of 866
and none of 1,023 carried a buffer. Between two pair gates under one feed
buffer it is 71.9 and 75.7 ps, with a buffer on 11.1 and 25.4% of the hops.
Under two feed buffers it is 124.1 and 159.3 ps, with a buffer on 53.1 and
68.2%. The
buffered scan hops into the window rose from 33 to 158 on the 2:1 part and
from 35 to 239 on the square part, and the window's ``SI`` buffers from 40
to 164 and from 36 to 242.

Outside the window the 2:1 part has 32 more buffers and the square part 75.
On the 2:1 part ``u_front.u_check`` took 31 (its ``g_bank.entry`` group
lost all 21 ``D`` buffers and gained 17 at ``SI``), ``u_cdc_config`` 22
(``dst_data``, 16 of them at global route) and ``u_back.u_bwd_sweep`` 18,
while ``u_front.u_ingress`` lost 22, ``u_back.u_run_tables`` 13,
``u_back.u_schedule`` 10, and the ECO put none on the write data of
``u_sram_lb1_odd`` (10 before). On the square part the clock tree stage
inserted 151 against 84, of them 24 in ``u_back.u_output`` and 21 in
``u_back.u_bwd_sweep`` against 1 each. There, 37 data hops between two
gates outside the window carry a buffer against none, at 196.6 ps of mean
divergent clock path against 120.8 ps. 12 of them run from the output's
waiting gate to its fetch gate, and 24 of 140 from ``u_back.u_fwd_sweep``'s
line gate into the schedule's close gates.

Neither report times a path, so the hold slack that the ECO saw on any of
these hops was not measured. Why the port register's 3,096 hops need no
buffer at a mean of 145 ps of divergent clock path was not traced, nor were
the changes outside the window (the 2:1 part's skew at SS and its 47 more
small gated leaves, the square part's clock tree stage, ``u_cdc_config``
and the check's ``D`` inputs). The tree builder's choice of one leaf a gate
on the 2:1 part against up to 7 on the square part was not traced either.

The release 1.5 figures of this section are those of run lp2. The release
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
