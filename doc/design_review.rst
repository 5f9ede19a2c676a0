=================================================
Disparity refinement unit: design review findings
=================================================

The architecture was reviewed before any design work by working concrete cases
through it: area and pins against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Findings 1 to 9 come from that review, and findings 10 to 13 from a
second review of the architecture once its open points had been settled.
Findings 14 to 16 came from mutants that the bench missed, and 17 to 19 from
the closure of the layout. Findings 20 to 26 came from a review of the
clocking plan of release 1.1 (clock gating and the macro clock) by a reviewer
who had no part in it, given only the requirements and the plan. Findings 27
to 35 came from a review of the spare-cell plan of release 1.2 by a reviewer
who had no part in it, given the requirements, the plan and the section, with
the layout flow's scripts and a placed layout to read. Findings 36 and 37
came from the spare plan's move to the 1.25 GHz grade, and 38 to 43 from a
review of the grade's section of the specification by a reviewer who had no
part in it, given the requirements, the section and the sources to read.
Findings 44 to 46 came from reading release 1.2's results. The square
derivative's plan was reviewed before its layout (D1 to D4), and its section
of the specification by a reviewer who had no part in it, given the
requirements and the section (S1 to S6). R10 to R14 came from reading
release 1.3's results and records. The low-power revision's plan was
reviewed before its RTL (P1 to P3), and its section of the specification by
a reviewer who had no part in it, given the requirements and the section,
with the RTL to read (L1 to L5). R19 came from the revision's first
complete layout. The line-buffer derivative's plan was reviewed before its
RTL (M1 to M4), and its section of the specification by a reviewer who had
no part in it, given the requirements, the plan and the section, with
release 1.5's RTL to read (N1 to N5). R20 to R23 came from reading release
1.5's results and records, and R24 and R25 from deriving the derivative's
inequalities again. F1 came from a one-line fault of release 1.8's RTL that
passed every CI run. Only faults shown with a failing case
are listed. No requirement was eased; S1 records where the derivative's
outline departs from the requirements' at the order of the part, and P3
where the revision's window departs from the requirements' shift-register
file. M3 records where the derivative departs from the requirements'
macro list.

The last column names the testbench run (``workload``, ``bist_pass``,
``bist_fault``, ``resets``, ``spacing``, ``line_ends``, ``limits``,
``protocol``, ``lt_change``, ``apb``), the record under ``runs/`` or the
check that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Buffers and tables chosen by the line number within the frame. With
       frames back to back, the first line of a frame takes buffer 0 and
       table 0 while the last lines of the previous frame are still being
       output from them. With an odd line count the buffers collide as well.
     - high
     - Free-running modulo-2 and modulo-3 selectors advance at every accepted
       SOL. Only ``rst_n`` and the restart after BIST clear them, and each
       line descriptor carries its own selector values.
     - ``workload`` and ``spacing`` runs, back-to-back frames of an odd line
       count with lines exactly ``LINE_TIME`` apart, checked against the
       model
   * - 2
     - Output read and forward write on one line-buffer macro. The read is
       timed from line ``t-2``'s SOL and the write from line ``t``'s. At a
       spacing of ``LINE_TIME + d`` for suitable ``d``, the read of word
       ``w+2`` and the write of word ``w`` fall on one macro in one cycle,
       for every word.
     - medium
     - An arbiter on each macro: the output read wins, a losing write waits
       one cycle in a one-word holding register, and backward-sweep reads
       come last. The bound on ``L`` allows the one-cycle slip.
     - ``spacing`` run, line spacings ``LINE_TIME + 0`` to ``+ 7`` mixed
   * - 3
     - Pixels at the ends of a line judged with another line's data. Pixel 3
       with a disparity of 10 pixels indexes a window entry that holds pixel
       4,089 of the previous line, and can pass. The last pixel's classifier
       neighbour would be pixel 0 of the next line.
     - medium
     - A rounded disparity larger than the pixel's column fails the check.
       The last pixel of a line has no right neighbour.
     - ``line_ends`` run
   * - 4
     - TAP deaf to the first two ``tck`` edges after ``trst_n``. With a
       release synchronizer the controller stays in Test-Logic-Reset for two
       edges, and a host's first instruction is lost.
     - medium
     - ``trst_n`` clears and releases the TAP directly, and is listed as a
       reset crossing of its own with that reason.
     - ``bist_pass`` run, which reads IDCODE and starts BIST from the first
       edge after ``trst_n`` rises
   * - 5
     - ``bist`` mode timed with ``clk`` and ``tck`` only. The APB registers
       are unclocked there and the APB ports have no budget.
     - medium
     - The ``bist`` mode is ``func`` with the case analysis on the BIST
       select reversed, with all three clocks and every port budget.
     - static timing in the ``bist`` mode, before and after layout
   * - 6
     - Shorter ``LINE_TIME`` applied with lines in flight. Going from 4,000
       to 2,048 at a SOF, the old frame's last line and the new frame's first
       line need the output at once, and a line of the new frame overwrites
       a buffer about 1,950 cycles before it is read. An APB reset alone
       could load the reset value and do the same.
     - high
     - Shadows reach the core only on an explicit commit, never from a
       reset. A new ``LINE_TIME`` waits until every line in flight has left
       the output, with input dropped until then. ``LINE_TIME`` resets to
       65,535.
     - ``lt_change`` run across back-to-back frames, and the ``resets`` run
       with ``presetn`` alone in mid-traffic
   * - 7
     - Registers with an asynchronous clear. The kit has no scan flop with a
       clear, so counters, valid bits, scheduler, sweep, BIST and APB state
       would map to DFFASRHQNx1 and fall off every chain.
     - high
     - Every register takes a synchronous reset from its domain's reset
       pipeline, except the pipeline's first two stages and the TAP.
     - chain report after scan stitching (every flop on a chain except the
       listed ones), and the scan shift simulation through every chain
   * - 8
     - Macro power counted twice. The fakeram Liberty files charge 1.345 pJ
       on each clock edge, about 3 mW a macro at speed, so with the
       specification's figures added the ten macros would count 46.8 mW
       instead of 15.2 mW.
     - high
     - Sign-off reads fakeram views with the power groups removed and the
       timing unchanged, made at build time. Each bump is fed over its pad,
       and the bump array is read strictly as a 50 um checkerboard.
     - sign-off power and IR analysis on the ``workload`` and ``bist_pass``
       activity, with the macro power in the report equal to 15.2 mW
   * - 9
     - The sign-off cell ceiling of 96,000, with the size check's ratio of
       1.5, lets a netlist of 144,000 cells pass, three times the estimate.
     - medium
     - No change. The ceiling is set at twice the estimate because synthesis
       settings alone move the count by about half. Nearness to 48,000 is
       judged by the first synthesis, which sets ``LANES`` and corrects the
       planned size.
     - run record of the first synthesis and the ``LANES`` decision
   * - 10
     - Torn reset. A reset synchronizer whose output is asserted
       asynchronously, feeding synchronous resets, reaches some registers at
       one edge and some at the next. A configuration arriving in that cycle
       can be loaded in part, and ``out_valid`` can go metastable.
     - high
     - Two plain flops follow each reset synchronizer, so every register of
       the domain enters and leaves reset at one edge.
     - ``resets`` run (a reset in each cycle of a commit), and static timing
       of the reset path
   * - 11
     - Class of a run that holds both occlusion and mismatch pixels, left
       open by the architecture, so the model and the RTL could disagree.
     - medium
     - The run is an occlusion run if any of its failed pixels is an
       occlusion, and the whole run, absorbed pixels included, takes that
       class.
     - ``line_ends`` run
   * - 12
     - Output reads and forward writes meeting on a run table. Table
       ``t mod 3`` is written again by line ``t+3`` while the output may
       still be reading line ``t``'s last records.
     - medium
     - None needed in the logic. The specification (Line schedule and
       memories) derives that the output's last record read of line ``t`` precedes line ``t+3``'s first record
       write (``L <= D_F + R_T``), and an assertion in the table arbiter
       checks it.
     - ``line_ends`` and ``workload`` runs
   * - 13
     - Three runs closing in a line's last beat, against two record writes a
       cycle (one per table macro).
     - high
     - A record write queue writes one record per macro per cycle. The third
       record goes a cycle later, and the backward sweep starts after it.
     - ``line_ends`` run
   * - 14
     - A held line-buffer write made again a cycle later to the same word
       changes no output, so nothing showed it (a mutant survived).
     - low
     - The specification (Arbitration) now says that a held write is made
       once and that no macro is written at one address on two successive
       edges, and the macro models check it.
     - ``limits`` run
   * - 15
     - Status snapshots sent back to back, or one left out, pass every read
       made within the 32 pclk bound (two mutants survived).
     - low
     - The interface specification now states that each snapshot is the
       core's state in one cycle, never older than the last, with changes
       of the copy at least 6 pclk cycles apart.
     - ``protocol`` run
   * - 16
     - The edge on which a drain ends was not specified, and the model
       accepted a frame start one edge earlier than the RTL.
     - medium
     - Specified in the interface (a SOF two edges after the dropped one is
       accepted) and the model follows it.
     - ``lt_change`` run, model test ``test_drain_end``
   * - 17
     - Global routing overflowed by one track on 11 M6 edges in the gcell
       row under the macro row, where an M8 strap's via stacks took tracks
       every 5.4 um.
     - medium
     - The M8 offset is derived so that the macro row's edge falls midway
       between two strap pairs.
     - global route record, flow's global route report
   * - 18
     - The flow timed the functional constraints with scan and BIST free,
       so the test modes' handshake paths were never repaired for hold
       (+5.6 ps at sign-off) and the flow showed misses of no mode.
     - medium
     - The repairs, reports and ECO time every mode at the slow and fast
       corners.
     - record of the flow against sign-off, ``slack`` check
   * - 19
     - The ECO read whatever parasitics lay in the sign-off timing folder,
       and a crash of that run was ignored, so a reused build folder could
       repair on another layout's parasitics.
     - medium
     - The ECO stops unless the run finished with a timing verdict on the
       DEF of the database it edits.
     - ``make parasitics-bad``
   * - 20
     - In the bist mode the BIST select holds the arbiters' block at 1, so
       the enables of the 20 arbiter gates were constant 0, and the timer
       left their 976 flops unclocked in that mode.
     - high
     - The arbiter gates take the requests without the block, which stays on
       the chip enable. The specification names the one gate whose enable a
       mode holds constant (the window's, in bist).
     - ``constrained`` and ``slack`` checks in the bist mode
   * - 21
     - The tap for a macro's clock was looked for above its nearest register
       leaf, which can lie behind a clock gate (an arbiter's write-data
       bank): the macro would then lose its clock whenever the gate is
       closed, and every BIST read would fail.
     - high
     - Only leaves with buffers alone between them and the clock port are
       taken, checked by query in the clock tree script.
     - ``bist_pass`` run on the final netlist, ``make bist-faults``
   * - 22
     - The plan gave the advance as the lead of the tapped net, not of the
       edge at the macro's clock pin, and the tap and macro buffers take about
       48 ps at SS, so the advance at FF could fall under the 15 ps miss.
     - medium
     - The advance is measured at the macro's clock pin and is at least
       80 ps at SS (it always was so measured by the script).
     - clock tree stage log, ``slack`` check
   * - 23
     - An advance of up to 150 ps, allowed by the setup into the macros,
       leaves the macro read paths' hold at SS near 0, because the macro's
       clock to output does not change with the corner.
     - medium
     - The advance is bounded at 120 ps, with BUFx2 delay cells after the tap
       where a net comes out further ahead.
     - ``slack`` check at SS
   * - 24
     - The timing budgets still gave the macro paths without the advance and
       met the macro input hold by hold buffers.
     - medium
     - The budgets are stated with the advance, with a row for the read
       paths' hold at SS.
     - ``slack`` check
   * - 25
     - The bist mode was said to time every port budget, but ``out_valid`` is
       held at 0 there.
     - low
     - Reworded.
     - ``exceptions`` check
   * - 26
     - The scan section said that the clock gates read ``scan_in``; only
       ``scan_en`` reaches them.
     - low
     - Reworded.
     - none needed
   * - 27
     - The tree stage's repair swapped all 64 spare flops from the low-Vt
       DFFHQNx1 to the regular-Vt one, so that no cluster held the planned
       mix on the routed layout.
     - high
     - The spare flops are held ``dont_touch`` from the tree's repair on,
       once the tree builder has taken them as sinks.
     - floorplan check on the final layout (spare count, spare clusters)
   * - 28
     - Counting the spares in the outline and rounding the height up to an
       even number of rows grew the core by 261 um² for 110 um² of spares and
       left the routed utilization at 52.87%, under the check's 53%.
     - high
     - The outline takes the largest even number of rows that the derived
       area holds, so the die grows by no more than the spares' share. It
       stays at release 1.1's 244.836 x 124.2 um.
     - floorplan check (utilization), ``die_area_um2`` goal
   * - 29
     - The spares and their tie nets are ``dont_touch``, and the database
       refuses to disconnect a pin of such a cell or to connect to such a
       net, so a change as the section described it could not be made.
     - high
     - A change clears ``dont_touch`` on the spares it uses and on the tie
       net while it lifts their pins, and sets it again after.
     - revision 2 layout stage log
   * - 30
     - A used spare fails the floorplan check's tie and open-output items.
     - medium
     - The check takes the change's record of used spares and holds only the
       others to the tie-off rules.
     - floorplan check on the revision 2 layout
   * - 31
     - The setup rule counted only the wire. A chain of four spare gates adds
       about 59 ps at SS before any wire, so a path with 60 ps of slack
       passed the rule and missed by about 50 ps.
     - medium
     - The rule adds about 15 ps a gate level at SS to the wire's delay.
     - ``slack`` check of the changed layout
   * - 32
     - A spare flop fed straight from a register has about 20 ps of hold at
       FF before skew, under the 15 ps goal once skew passes about 5 ps, and
       the mix had no delay cell.
     - medium
     - Each cluster holds an HB1xp67 delay cell, and a pipeline bit takes its
       D through it or through a gate.
     - ``slack`` check of the changed layout
   * - 33
     - Every spare flop is on ``clk``, so a new APB or TAP state bit has no
       spare flop of its own clock.
     - medium
     - The section states that such a bit takes a spare flop off the
       ``clk`` tree onto the nearest leaf of its own clock, as a change of the
       clock tree and not a metal-only one. The APB and TAP registers hold
       few state bits, and none of the planned changes needs one.
     - none needed
   * - 34
     - The section's figures came from a placement made before the clusters
       were kept clear of the macros, and the spares stayed movable by every
       later legalization, so a cluster could still be split.
     - low
     - The spares are fixed once legalized, and the figures are those of the
       release 1.2 base run.
     - floorplan check (spare reach)
   * - 35
     - The section did not say which masks a change may touch.
     - low
     - A change routes on M2 to M7 and their vias, and the supply layers M8
       and M9 are held.
     - ``frozen`` check of revision 2, mask comparison in the revision 2
       record
   * - 36
     - The plan kept every register within 30 um of a complete cluster only
       while every cluster was unused. Placed at 800 ps, the release 1.2
       plan leaves register ``u_back.u_line_buffer.read_data[1]`` 31.75 um
       from a complete cluster once cluster 31 is used, and revision 2's
       four clusters left the release 1.2 base at 30.62 um.
     - medium
     - The rule holds with any one cluster used. After the farthest-first
       traversal, each centre moves to the point nearest the farthest
       register that has it as nearest or second nearest, in eight passes.
       With the worst single cluster used every register is within
       25.24 um of a complete cluster, at no cost in area.
     - floorplan check (spare reach after a use), bad copy
       ``spare_cluster_second_moved``
   * - 37
     - A new APB control bit or TAP state bit, the commonest late change of
       a register block, had no spare flop on ``pclk`` or ``tck``. Moving a
       ``clk`` spare flop onto their trees, as finding 33 allowed, is no
       metal-only change.
     - medium
     - Two groups of two DFFHQNx1, an HB1xp67 and a TIELO stand at the
       centre of the APB registers on their ``pclk`` net, and two at the
       TAP registers on ``tck``, 2.7 um² in all. Every APB register is
       within 22.14 um of each ``pclk`` group and every TAP register within
       14.20 um of each ``tck`` group.
     - floorplan check (spare flops pclk, spare flops tck), bad copies
       ``spare_group_flop_on_clk`` and ``spare_group_moved_far``; clock tree
       stage
   * - 38
     - The grade keeps release 1.2's die, but the outline is derived. With
       the 12% growth reserve the trial synthesis at 800 ps derived 447.9
       rows, so about 7 um² of added cells (the head registers of the record
       window alone would be more) step the die to 448 rows, 245.916 x
       124.74 um, another slot in the SoC floorplan.
     - high
     - The grade's RTL changes are costed in um² and take 40.9 um² off the
       trial's cells, which with the spare groups derives 447.4 rows and
       keeps 446. A reserve of 10%, derived from the measured growth, was
       tried first and floored the changed design to 444 rows, so the
       reserve stays 12%. The floorplan check fails any die but the slot's.
     - floorplan check (die slot), bad copy ``die_grown``; outline line of
       the release run
   * - 39
     - At 889 ps the register-to-macro-input paths kept 114 ps of setup in
       the tap mode, where the BIST select is free and one ``bist_active``
       flop drives about 1,000 multiplexer selects. Less the 89 ps of the
       shorter period that leaves about 25 ps, under the 40 ps goal.
     - high
     - None needed. The trial layout at 800 ps, before any RTL change of the
       grade, gave +72.1 ps of setup in the tap mode at SS at sign-off, set
       by the output's record banks, and no macro input among the worst
       paths (all over +83.6 ps).
     - ``slack`` check, tap mode, of the trial and the release run
   * - 40
     - The drop was planned for the BIST load alone. The stream load scaled
       to 800 ps gives 2.02 x 1.25 / 1.125 = 2.24%, over the 2.2% goal,
       and 2.44% if closure spends the whole power budget.
     - medium
     - The section scales both loads, and both are measured on the 800 ps
       layout before closure: the trial gave 1.95% at the stream and 1.97%
       at the BIST load. The BIST load's drop is held to the goal by the
       sign-off command.
     - ``ir`` and ``goals`` of ``signoff/dru.toml`` and
       ``signoff/dru_bist.toml``
   * - 41
     - The record queue's new structure contradicts the clock gating section,
       which clocks each parity's queue on ``pop`` or ``append`` and keeps
       it packed.
     - low
     - The section and its table give the queue's entry gates, enabled by a
       write into the entry, and the gate and flop counts of the grade.
     - specification, Clock gating
   * - 42
     - Figures left at 889 ps: the BIST time (2.3 us), the bist mode holding
       ``out_valid`` at 0 by case analysis though it leaves a register,
       release 1.1's cell power, and read data said to be registered before
       the BIST engine compares it.
     - low
     - Each is corrected in the specification.
     - specification
   * - 43
     - The BIST load's window ends at a time written in the configuration,
       which nothing ties to the bench's start of the march; the bench's
       own end (3,397.7 ns) lies 52 ns after the march.
     - low
     - The window check holds the window to 1,900 ns from
       ``bist_start_ns`` and inside the march at the clock's period.
     - ``scripts/bist_window.py`` after the BIST load run, bad
       configurations (``bist-window-bad``)
   * - 44
     - Release 1.2's static drop rose to 2.02% (stream) and 2.12% (BIST)
       from 1.1's 1.74% and 1.72%, at a row end in the channel
       (139.54, 64.26) um where a macro clock tap and a leaf buffer stood
       on one rail. At 800 ps the clock current rises, and the BIST drop
       would reach about 2.35%, over the 2.2% goal.
     - medium
     - The regular M5 pairs that fall in a macro halo are cut off, so rows
       beside a macro were fed from one side over 3 to 5 um. Each such row
       end now gets its own VDD and VSS pair, and the macro clock taps,
       buffers and delay chains stand at least 2.7 um apart along the
       rails. The grade reads 1.98% and 1.77%.
     - ``ir`` and ``goals`` of ``signoff/dru.toml`` and
       ``signoff/dru_bist.toml``; ``runs/grade_1_3.rst``
   * - 45
     - Release 1.2's global routing ended with three M6 gcell edges one
       track over the adjusted capacity, at the VDD M8 strap row at
       y = 23.5 um, where 1.0 and 1.1 had none.
     - low
     - The M5-to-M8 via stacks of four cut rows had M6 pads of 288 nm that
       took five of a gcell row's nine M6 tracks. The stacks have two cut
       rows, and global routing of release 1.2's own clock-tree database
       and of the grade ends with none.
     - global-route log of every run; ``runs/grade_1_3.rst``
   * - 46
     - A commit of release 1.2 named as a change of the tools (73b0755)
       also carried the Spare cells section and a Makefile change, though a
       commit that touches ``tools/`` must hold only ``tools/``.
     - low
     - The commit check reads every commit since release 1.2 and fails one
       that mixes ``tools/`` with other files. History is not rewritten.
     - ``scripts/check_commits.py`` in the own checks of ``make signoff``,
       bad history (``check-commits-bad``)
   * - D1
     - Only the layout's folder followed the part. A square sign-off would
       shift the square netlist against the 2:1 part's chain listing, the
       floorplan check read the 2:1 settings as text, the ECO key hashed the
       other part's timing run, and the bump script wrote the 2:1 part's
       bumps by default.
     - high
     - Every output of a part lies in folders of its own name (``PART``),
       the square settings file includes the main one and is what the flow
       and the floorplan check read, and the bump script's output is named.
     - both parts built side by side by ``make signoff``, each own check on
       its own part's files
   * - D2
     - One netlist feeds two floored outlines. The 2:1 die holds for -85.1
       to +39.9 um² of synthesized cells and the square die for -37.9 to
       +50.6 um², so release 1.3's own change of -40.9 um² would have
       stepped the square die to 630 rows.
     - medium
     - The specification states the shared window. The outline check
       derives both outlines from the synthesized netlist and fails a die
       outside its slot.
     - ``make outline`` and ``outline-bad`` (100 um² either way) for both
       parts in CI
   * - D3
     - The plan's first outline figures were wrong (630 rows), and the 2:1
       part's margins of 37 sites across and 7 rows up make a die of
       174.636 x 174.420 um.
     - low
     - The square part's margin is 1.89 um (35 sites, 7 rows) on both
       axes: a die of 174.42 x 174.42 um, 30,422.3 um².
     - floorplan check's die slot on the square part, with the
       ``die_grown`` bad copy
   * - D4
     - Seven columns and three 14 um channels take 159.6 um of the 170.64 um
       core. Placed from the west zone's 55 um the band would leave the
       core, and the first column's pins face an 11 um strip that carries
       about 251 nets.
     - low
     - The band's start is a setting of its own: it ends at the core's east
       edge, found from the macros, and the west strip is the first column's
       pin space with rows and spares of its own.
     - square placement, congestion map and spare reach
       (``runs/square_1_4.rst``)
   * - S1
     - The requirements give a core twice as wide as tall, and the floorplan
       check took the aspect from the square part's own settings, so it
       passed a 1:1 core.
     - high
     - The square part is ordered for a square slot, and the 2:1 outline
       stays that of the 2:1 part. The check holds each part to the aspect
       and die slot of its own settings, and the README states that the
       derivative departs from the requirements' outline.
     - floorplan check (aspect, die slot) on each part
   * - S2
     - The own checks of ``make signoff`` ran the floorplan check of the
       final layout with the 2:1 settings, so the square part would fail its
       aspect and die slot.
     - high
     - The check reads the part's settings file, as the placed check did.
     - own checks of ``make signoff`` on the square part
   * - S3
     - The shared window is 77.9 um² wide. A change of -40.9 um² derives 630
       rows for the square part, and +40 um² 448 rows for the 2:1 part.
     - medium
     - The die stays derived, as the plan asks, so that it follows the
       cells. A change that steps either die fails CI when it lands, and its
       part then gets a new outline, decided with the change.
     - ``make outline`` and ``outline-bad`` in CI
   * - S4
     - The 2:1 part is in production, and the derivative's changes touch
       its outline, floorplan, grid and spare scripts, with nothing that
       compares its rebuilt layout with release 1.3's.
     - medium
     - Each change keeps the 2:1 part's results: its floorplan and placed
       DEFs are byte-equal to release 1.3's, and its own checks hold the
       hand-off DEF to release 1.3's hash.
     - ``make layout-frozen`` (with ``layout-frozen-bad``)
   * - S5
     - The square plan's second-nearest cluster was 28.66 um away at global
       placement, and after legalization a west-strip register was
       30.56 um from a complete cluster with one cluster used.
     - medium
     - Where the first plan misses 25 um, a second traversal by the distance
       to the second centre, with registers over a macro counted where
       legalization puts them and centres kept off the macros, gives
       25.10 um at global placement and 25.19 um after legalization.
     - floorplan check's spare reach after a use on the square part
   * - S6
     - The section stated that the drop goal holds at both loads on the
       square part, with no run behind it; under the logic band the square
       bump grid has 7 VDD feed points against the 2:1 part's 8.
     - low
     - Written as a goal, and measured at both loads on the square layout.
     - goals of ``dru-square`` and ``dru-square-bist``
   * - R10
     - The Speed grade section said that sizing and Vt could not give the
       40 ps, but the trial at 800 ps reached +72.1 ps at sign-off with no
       RTL change.
     - low
     - The section gives the measured figures.
     - ``runs/grade_1_3.rst`` (the trial)
   * - R11
     - Release 1.3's worst path launches through leaf buffers in series,
       and the tree lost 111 buffers while its skew and the hold buffers
       rose, untraced.
     - low
     - Traced to the tree builder's balancing of the clock gates, which
       clusters them under leaf buffers near the top; release 1.2 has the
       same structure. No fault of the flow, which is unchanged. The
       tree's levels, insertion and skew are reported for each part.
     - ``runs/clock_tree_1_3.rst``; ``make clock-tree`` with
       ``clock-tree-bad``
   * - R12
     - Mutants 13 and 98 survived because the locked bench runs the core at
       exactly a fifth of ``pclk``, while the clocks are asynchronous.
     - low
     - The bench takes the first ``+period_ns`` it is given. The protocol
       case at a 0.9 ns core period catches both; design.json holds the
       twelve runs that the command allows, so the run is an extra bench of
       both parts' configurations. The command counts no extra bench at a
       release.
     - mutants check with the extra bench; ``runs/mutants.rst``, section
       Core period of 0.9 ns
   * - R13a
     - No bench run reached one record left, a pop and a record landing in
       the same cycle in the output's head copies (0 in each of the twelve
       runs). A head copy that missed the landing record in that cycle
       passed every run.
     - medium
     - The ``line_ends`` case ends with six full lines of four runs at the
       shortest spacing, generated from the model, whose last records in
       each bank are popped over a span of beats round the cycle in which
       the next line's first records land. The run reaches the case once in
       each bank, and the copy without that refill fails it.
     - ``line_ends`` run; ``make head-cover``, with the ``spacing`` run as
       its bad input (``head-cover-bad``)
   * - R13b
     - The grade's record rested on work that the repository did not hold:
       a side-by-side simulation of the earlier and the new record queue
       (400,000 cycles) and the recomputation of the Wire delay table.
     - low
     - Both are tests. The output stage and the run tables run beside their
       versions before the grade's changes for 400,000 cycles each, with
       every port compared in every cycle, and the router's timer times the
       Wire delay table again within 0.5 ps. Figures that no test repeats
       are written as observations.
     - ``make lockstep`` with three broken copies (``lockstep-bad``);
       ``make wire-delay`` with broken tables and layer settings
       (``wire-delay-bad``)
   * - R14
     - The row-end pairs of the power grid used typed offsets, on which the
       square part's grid depends.
     - low
     - The offsets follow from the strap width, spacing, pitch and offset;
       the 2:1 part's floorplan DEF is byte-equal.
     - ``make layout-frozen``; the square part's drop at both loads
   * - P1
     - The plan defined the select's head by what an entry holds, which does
       not match when the index copies load. A head taken as the entry last
       written gives physical entry 256 for the first beat after reset (lane
       1, x = 1, idx = 1), never written since reset, so ``pick_fail`` is
       unknown, and in traffic it reads ``dR[x - idx - 2]``. Filling the
       pair in release 1.4's order (entry ``2 * wp`` from lane 1) makes lane
       0 at x = 0, idx = 0 read the last pixel of the previous line.
     - medium
     - The mapping is stated outright: entry ``2 * wp + l`` takes lane ``l``
       at the edge where ``wp`` advances, and lane ``l`` selects
       ``(2 * wp + l - idx) mod 258`` with the pointer before it advances.
     - ``line_ends`` (first beat after a core reset with idx 0 and 1, idx
       256 at x of 256 and more, the wrap at ``wp`` 0 and 128, a gap in
       mid-line); ``make lockstep`` (window pair beside release 1.4's,
       with six broken copies in ``lockstep-bad``); ``make window-cover``
   * - P2
     - A subtraction and wrap chained after the rounding adder would not fit
       800 ps with the 40 ps goal: port register 111 ps, rounding adder
       about 220 ps, 9-bit subtraction about 260 ps, wrap 100 to 150 ps and
       the fanout to 17 copies a lane about 100 ps, 790 to 840 ps against
       697 ps.
     - medium
     - The rounding and lane offset are folded into the pointer,
       ``p = {wp, l} - dL[11:4] - dL[3]``, computed with and without 258
       added, the borrow choosing. The logical column stays registered for
       ``idx > x``.
     - ``place-index-slack`` and ``route-index-slack`` on both parts before
       the RTL was frozen; sign-off's setup slack
   * - P3
     - The revision departs from the requirements' shift-register file
       without recording it, and the plan's units table and pipeline text
       still described the shifting window.
     - medium
     - The departure and its reason stand in the specification (section
       Low-power revision), the README and this table. The units table,
       pipeline steps, reset and clock gating tables describe the revision.
     - L1 to L5 below; the locked bench's reset cases
   * - L1
     - The section called the folded stage the depth of release 1.4's. At
       global routing the 2:1 part's worst index path has 516.7 ps of logic
       against 374.3 ps before, through the wrapped result's three operands,
       and at placement the pointer's fanout to the 129 gate decodes leads
       the worst path.
     - medium
     - The section gives the measured slack at placement and global routing
       on both parts (+86.8 and +171.2 ps, +135.9 and +142.7 ps), all over
       the goal by more than 45 ps, and keeps the RTL.
     - ``route-index-slack``; sign-off's setup slack on both parts
   * - L2
     - The pair gates' table said that no gate opens in reset. At the first
       edge of a core reset the ingress still holds a beat from before it,
       so ``beat_accept`` is 1 and the gate at the pointer opens once.
     - low
     - The table states the first edge. The entry written then is read only
       by a pixel with ``idx > x``, so the RTL is kept.
     - ``make lockstep`` (core resets with a beat in their first cycle)
   * - L3
     - The section put the 1.4 mW by which the window exceeds the estimate
       mostly in the gated branch. By the starting point's figures about
       1.0 mW of it lies in the flops and 0.4 mW in the branch.
     - low
     - Corrected.
     - ``runs/lowpower_1_5.rst``, Starting point
   * - L4
     - Section Power grid and IR drop still gave 35.6 mW near 1.2 W/mm² as
       the budget, where the revision's is 30.0 mW.
     - low
     - The section gives both, 1.2 W/mm² for releases 1.3 and 1.4 and about
       1.0 W/mm² for the revision.
     - drop goals of both parts at both loads
   * - L5
     - The departure from the requirements' shift-register file had no row
       of its own in this table, with no test that compares the window with
       a shifting one.
     - low
     - Recorded as P3. The window and check run beside release 1.4's
       shifting window for 400,000 cycles with every port of the check
       compared in every cycle, ``pick_fail`` only while ``pick_valid`` is
       1 (section Low-power revision, Select).
     - ``make lockstep`` (window pair)
   * - R19
     - On the revision's first complete layout (run lp2) the all-macro BIST
       load of the 2:1 part drew 31.5 mW against the 30.0 mW goal. The
       testbench inverts the input data in every idle cycle, and the port
       register fed the data pins of all 3,096 window flops, which drew
       1.96 mW with their clocks gated, and their buffer trees 1.20 mW.
     - medium
     - The window takes the right disparities through an AND with
       ``beat_accept`` in ``dru_front``, so its data pins hold zero without a
       beat.
     - goals of ``dru-bist`` and ``dru-square-bist``; ``make lockstep``
       (the harness wires the AND)
   * - M1
     - The derivative's macro power came from the wrong limits file. The
       2:1 part's limits count ``fakeram_256x128`` and not
       ``fakeram7_256x256``, the sign-off command rejects a macro power
       entry for a macro that the layout lacks, and the 256x256's Liberty
       charges 1.345 pJ an edge, about 3.4 mW a macro at 1.25 GHz, so the
       macro class would read 14.8 mW, or 23.7 mW with both counts.
     - high
     - Both configurations of the derivative include its own locked limits
       (``signoff/dru_lb256.limits.toml``), which count 4.46 mW a 256x256.
       Sign-off reads a copy of the 256x256's Liberty without its power
       groups, as for the other two macros.
     - power and drop of ``dru-lb256`` and ``dru-lb256-bist``, macro class
       16.96 mW
   * - M2
     - A partial last word written at once can meet the previous word's
       held write on the one macro. Two lanes, line ``t-2`` of 4,096 pixels,
       line ``t`` of 1,602: word 99 loses its cycle to an output read and
       leaves the holding register one cycle later, when word 100, partial,
       requests on the same macro. Pixels 1,600 and 1,601 of line ``t`` are
       never written.
     - high
     - A partial last word is written in the cycle of its full word, so
       writes on one macro stay eight cycles apart, and the inequalities
       are derived again (specification, section Line-buffer derivative).
       An assertion holds the eight cycles.
     - ``line_ends`` (``word_ends`` case); ``make word-cover``;
       ``make lockstep-block`` at commit f5dfb20 (block pair and its broken
       copy that writes the partial word at once)
   * - M3
     - New ID values and a mask without bits 1 and 3 would fail the bench
       as locked, which fixes the ID and IDCODE, expects TEST_SETUP to read
       back 0x3FF and names the ten wrappers of release 1.5. The derivative
       also departs from the requirements' macro list (four 256x128 and six
       256x64).
     - medium
     - TEST_SETUP stays a 10-bit mask that resets to all ones and reads
       back as written, and its bits 1 and 3 select nothing. The APB ID
       holds the derivative's own value and the IDCODE default is kept. The
       bench selects each part's wrappers, ID and models. The departure and
       its reason stand in the specification and the README.
     - ``apb``, ``bist_pass`` and ``bist_fault`` on all three
       configurations; ``make bist-faults PART=lb256``
   * - M4
     - The plan gave a row of a 2:1 core about 31 um² of synthesized cells.
       The core grows in both directions, so a row holds about 62 um², and
       the room below 452 rows is about 250 to 300 um², not half of it.
     - low
     - The plan keeps full-word registers, and the output reads a word
       once.
     - the outline line of the derivative's synthesis; the
       ``die_area_um2`` goal
   * - N1
     - The section said the outline script derives the derivative's die,
       but the script builds the core from the part's slot and the outline
       check holds the die to it. With no slot of its own the derivative
       would be laid out on the 2:1 part's 446 rows and pass.
     - medium
     - The first synthesis of the derivative derives its outline, and
       ``flow/lb256.mk`` holds that die as the part's slot, which the
       outline check then holds, as for the released parts.
     - ``make outline PART=lb256`` and ``outline-bad``
   * - N2
     - An output read and a forward write meet in one cycle only when the
       line spacing is ``LINE_TIME`` plus a multiple of eight, so a meeting
       at each of the eight phases cannot be built.
     - low
     - The case is a forward write at each of the eight cycles after an
       output read on its macro.
     - ``make word-cover``
   * - N3
     - The ID was said to let test tell the macro geometry. A tester that
       reads BIST through the TAP alone sees IDCODE 0x1D4A_7001 on every
       part, and macro 0, address 0x41 is a different word on each.
     - low
     - The claim is limited to software, the ID's fields are defined, and
       the interface states that the SoC sets its own IDCODE where a
       TAP-only tester must tell the parts apart.
     - ``apb`` (ID value per part)
   * - N4
     - The section said a 256x256 draws two macros' current through one
       macro's supply bars. It has as many bars, each twice as long, and
       about the same power per area.
     - low
     - Corrected.
     - drop of ``dru-lb256`` at both loads
   * - N5
     - The area plan counted the output's word register as 120 flops.
       Synthesis keeps 96 of them (the disparity bits).
     - low
     - Corrected, 344 flops in place of 368.
     - the outline line of the derivative's synthesis
   * - R20
     - The square part's worst setup path ends in a 51.7 ps hold buffer on
       the D pin of ``cls_occl[1]``, whose capture clock arrives 32 ps
       before the launch clock.
     - low
     - The buffer answers a one-gate path from ``step_limit[12]``, whose
       clock leads the capture clock by 33 ps at FF. On that branch alone
       it would leave the long path about 50 ps better. Not changed, since
       the square layout stays byte-equal.
     - ``runs/square_setup_1_5.rst``
   * - R21
     - About 120 of the 2:1 part's 152 new hold buffers in release 1.5 had
       no traced cause, and no hop's hold slack was measured before the ECO.
     - low
     - The derivative's buffered hops are timed before each repair. Of its
       863 ECO buffers one answers a violation and 847 the ECO's 17 ps
       margin, and none of the 2:1 part's 741 ECO buffers of release 1.5
       answers a violation. The margin, not misses, sets the count.
     - ``make hold-before``; ``runs/tree_hold_lb256.rst``
   * - R22
     - The tree builder gives most pair gates one leaf and a few four to
       seven, and the square part's registers sit one level deeper, with no
       cause traced.
     - low
     - The derivative's tree is reported for each gate: all 129 gates get
       one leaf of 24 flops. The 2:1 part's six gates with four to seven
       leaves are exactly its six gates at level 5, all under one level-4
       trunk leaf, and the builder adds a level under them. Why it hangs
       them there is not traced.
     - ``make clock-tree``; ``runs/tree_hold_lb256.rst``
   * - R23
     - Records gave commands with absolute folders of the machine that ran
       them.
     - low
     - Records name a build by its commit and the build link.
     - ``runs/``
   * - R24
     - Section Timing inequalities gave the read-before-rewrite bound as
       ``D_W + R_B`` and its value as 14. Counted to the arbiter's request,
       ``D_W + R_B`` is 11, and the 14 is the full-word bound
       ``D_W + R_B + 3``.
     - low
     - Corrected. The RTL already defers partial words, so the margin of
       four cycles stands.
     - the back end's unit simulation (read-to-write gaps of at least four
       cycles)
   * - R25
     - Section Records and line-buffer formats and section Timing
       inequalities described partial words as written at once, where the
       RTL writes them in their full word's cycle, and the last word before
       the sweep then depends on the scheduler's interlock, not on the
       depths alone.
     - low
     - Both sections state the deferred write and the interlock (the sweep
       waits for the line's forward writes).
     - ``line_ends``; ``make lockstep``
   * - F1
     - The APB registers' reset of COMMIT_ABANDONED could be left out and
       every run passed: no run applied ``presetn`` while the bit was set,
       and the bench's two-state simulation starts an unreset flop at 0.
     - medium
     - No RTL change. The ``apb`` run sets the bit by a clear while the core
       is in reset, then applies ``presetn`` with the core still in reset
       and again after its release, and reads CONTROL each time (0x2, then
       the reset values). The RTL with the reset left out fails both reads.
     - ``apb`` run
