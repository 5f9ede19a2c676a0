Clock tree of release 1.3
=========================

The worst setup path of release 1.3 (func, SS) starts at
``u_back.u_run_tables.read_data[156]``, whose clock passes eight buffers and
arrives 301.6 ps after the port in the sign-off timing report. Below
``clkbuf_3_4__f_clk`` the edge runs through ``clkbuf_leaf_10_clk``,
``clkbuf_leaf_21_clk``, ``clkbuf_6_9__f_clk`` and ``clkbuf_leaf_94_clk``, so
that leaf buffers drive leaf buffers. Between releases 1.2 and 1.3 the tree
also lost 111 buffers, its sign-off skew rose from 19.1 to 27.0 ps and the
hold buffers rose from 627 to 810. This record traces the tree of both
releases. The cause is the tree builder's normal handling of the clock gates
for the sink set of release 1.3, and the flow was left as it is.

Trace
-----

The tree builder balances the branches behind the 76 clock gates against the
rest of the tree, which the router's help gives as always on. A clock gate
must see the edge early by the delay of its own branch, so the gates are
gathered into clusters near the top of the tree, each driven by a
``BUFx12f`` leaf buffer. The register tree then hangs below those same leaf
buffers, which become stages of the trunk. On the hand-off layout of release
1.3, 24 such buffers (``clkbuf_leaf_0_clk`` to ``clkbuf_leaf_23_clk``,
levels 3 to 7) drive all 76 gates, and 16 of them also drive the next
buffers of the trunk. ``clkbuf_leaf_10_clk`` drives six gates and
``clkbuf_leaf_21_clk``, which drives one gate, ``clkbuf_6_10__f_clk`` and
``clkbuf_6_9__f_clk``, which drives nine register leaves.

The deepest gated branch sets the depth of the rest. The window's single
gate, at level 4, clocks 3,096 flops through a ``BUFx16f``, a ``BUFx12f``
and a ``BUFx6f``, whose stages take 37 to 47 ps each at the slow corner on
the hand-off layout, and its flops see the edge at 277 ps after seven cells.
The trunk stages take 23 to 37 ps, so the ungated registers need eight to
ten cells to arrive with them: ``read_data[156]`` sees it at 287 ps after
eight. The tree builder reported the same balance on both releases: ``clk
reaches a clock gate or divider 175.0 ps before its last register`` in
release 1.3, and 186.9 ps in release 1.2.

Release 1.2 has the same structure. Commit cafb3a2 was rebuilt through the
clock tree stage for this comparison. There 17 gate-cluster leaf buffers
drive 73 of the 74 gates, 10 of them also drive trunk buffers, and 4,942
registers have two to four leaf buffers above their own
(``clkbuf_leaf_0_clk``, ``clkbuf_leaf_1_clk``, ``clkbuf_leaf_7_clk``,
``clkbuf_leaf_13_clk``, then ``clkbuf_5_7__f_clk``), against 1,928 registers
with two or three in release 1.3.

Buffer count
------------

All of the drop is in leaf buffers (725 against 609 in the tree builder's
report, 116 fewer), and most of it in small clusters behind gates: 195 gated
leaves drove fewer than eight registers in release 1.2 and 61 in release
1.3. The gated groups are placed more compactly in release 1.3. The 22 flops
of ``u_back.u_schedule.g_slot[2].u_open_gate`` spread over 60 by 15 um in
release 1.2 and took a root and seven leaves. In release 1.3 they lie within
9 by 24 um and take one buffer. The tree settings (``CTS_ARGS``,
``CTS_MAX_SKEW``, the clock tree scripts and the buffer cells) are the same
in both releases. ``CTS_ARGS`` replaces the stock argument list, which drops
``-sink_clustering_enable`` and ``-repair_clock_nets``, but the router's
help gives both as always on.

Skew
----

The timer's skew comes mostly from the tree as built. Trees built again on
the placed databases of both releases, with the flow's clock tree script and
settings and no later step, show 15.5 ps in release 1.2 and 20.5 ps in
release 1.3, where the tree builder reported 16.9 and 17.3 ps. The latest
registers in release 1.3 sit behind gates placed far from their flops:
``u_front.u_ingress.u_active_gate`` at (111.1, 20.5) um drives its leaf at
(45.1, 39.4) um, and the gate of ``u_back.u_bwd_sweep.g_write[3]`` at
(194.5, 46.4) um drives its leaf at (127.6, 31.9) um. The macro clock taps
add 3.5 ps in release 1.3 and 2.4 ps in release 1.2. In release 1.3 they
hang on five trunk nets driven from levels 2 to 4 (``clknet_1_0__f_clk``,
``clknet_2_1__f_clk``, ``clknet_3_1__f_clk`` and two more), and in release
1.2 all ten hung on ``clknet_leaf_0_clk``, driven from level 3. The taps'
search climbs from each macro's leaf to the first net that gives 80 ps of
advance, so the nets follow the tree.

Trials on the placed database of release 1.3 ruled out a setting of the
flow. Each row is a tree built again with the flow's clock tree script, with
the one change named, and measured by ``flow/clock_tree_report.tcl`` at the
slow corner on estimated wires, without the macro taps.

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers (tree builder)
     - Register levels
     - Skew, tree builder (ps)
     - Skew, timer (ps)
     - Mean insertion (ps)
   * - release 1.2, as built
     - 815
     - 8 to 9
     - 16.9
     - 15.5
     - 312.9
   * - release 1.3, as built
     - 703
     - 7 to 10
     - 17.3
     - 20.5
     - 296.0
   * - spare flops taken off ``clk``
     - 729
     - 8 to 11
     - 20.1
     - 22.0
     - 320.9
   * - ``-no_timing``
     - 705
     - 7 to 9
     - 18.1
     - 22.5
     - 297.4
   * - ``-max_skew 52`` (the tree builder's own advice)
     - 705
     - 7 to 9
     - 21.6
     - 22.8
     - 294.6
   * - no ``-max_skew``
     - 711
     - 7 to 9
     - 25.3
     - 25.3
     - 290.1

No trial brings back release 1.2's buffer count or skew. The spare flops
make the tree shallower, not deeper, and a looser skew bound gives more
skew. The difference lies in the sink set, that is the placed positions of
the gates and their flops.

Results
-------

The tree stage of both builds, measured by ``flow/clock_tree_report.tcl`` at
the slow corner on estimated wires (release 1.2 from the rebuild):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Buffers created by the tree builder (leaf buffers)
     - 815 (725)
     - 703 (609)
   * - Buffers on ``clk`` after the stage, with macro taps and delay cells
     - 823
     - 708
   * - Register levels, macro pin levels
     - 8 to 9, 5 to 6
     - 7 to 10, 4 to 6
   * - Insertion min, mean, max (ps)
     - 312.8, 319.9, 330.5
     - 291.2, 299.7, 316.2
   * - Skew over the registers (ps)
     - 17.7
     - 25.0
   * - Hold buffers after the stage
     - 119
     - 114

The hand-off layout of release 1.3, by ``make clock-tree`` with the sign-off
engine's parasitics of the ECO layout (``results/asap7/dru/eco``), func
constraints without derates:

.. code-block:: text

   clock tree of clk, slow corner, spef parasitics
     clock buffers 708 (62 BUFx12f_ASAP7_75t_L, 77 BUFx16f_ASAP7_75t_L, 569 BUFx6f_ASAP7_75t_L), clock gates 76
     register sinks 9076: levels 7 to 10 (3404 at 7, 4224 at 8, 1441 at 9, 7 at 10)
     macro clock pins 10: levels 4 to 6, arrival 179.6 to 218.6 ps
     insertion at the registers: min 272.5, mean 281.5, max 298.2 ps
     skew over the registers (latest less earliest arrival): 25.7 ps
   clock tree of clk, fast corner, spef parasitics
     insertion at the registers: min 162.9, mean 172.6, max 184.2 ps
     skew over the registers (latest less earliest arrival): 21.3 ps

A level counts every cell that passes the edge between the port and the pin,
clock gates included. The skew is the latest less the earliest rising
arrival over the register clock pins. It is not sign-off's figure, which
includes derates and reconvergence, nor the tree builder's own.
``u_pclk_mux`` takes ``clk`` at level 4 on its test input, which the func
mode does not select, and the report does not follow it.

What was not checked
--------------------

The rebuild of release 1.2 ran on five cores, so the router used five
threads against the six of the release build, and its tree can differ from
the release's own. Its buffer counts are those of the clock tree stage and
were not compared with the release's final layout (849 clock buffers in
its power report). The rise of the hold buffers happens in the ECO, which
inserted 629 of release 1.3's 810 (114 after the tree, 181 after global
routing). The ECO of release 1.2 was not rebuilt, so how much of the rise
the skew causes was not traced. No tree with gates sized up, cloned or
split was tried, since that changes the design and not a fault of the flow.
