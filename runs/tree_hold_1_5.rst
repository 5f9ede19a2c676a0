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

The revision's layouts are measured with the same targets, without the
``BUILD`` and output settings above, on both parts.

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
