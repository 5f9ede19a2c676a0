Release 1.3: the 1.25 GHz grade
===============================

The grade runs ``clk`` at 800 ps in the func, bist and tap modes and carries
the revision 2 function in its RTL. The specification's Speed grade section
gives its budgets. This record follows the closure from a trial at 800 ps
to the release.

Trial at 800 ps
---------------

The trial (``build/trial``, commit f03cb34) is the revision 2 RTL as it
stood, with the constraints at 800 ps and no change for timing. Synthesis
gave 4,418.9 um² of cells (release 1.2: 4,413.8 um²), 9,103 flops and the
same 446 rows::

  outline: cells 4418.9 um2 (9103 flops, scan +663.6), reserve 12%, macros 9831.4 um2
  outline: core 240.840 x 120.420 um (446 rows), 29002.0 um2, die 0.000 0.000 244.836 124.200

``make place-endpoints`` and ``make route-endpoints`` list every setup end
under 200 ps at the slow corner in the func mode and group them by register
bank (``scripts/slack_groups.py``). After placement the clocks are ideal and
no timing repair has run. After global routing the tree is built, the
repair after the tree and after global routing has run, and the clocks are
propagated.

.. list-table:: Trial, worst groups (ps, slow corner)
   :header-rows: 1

   * - Group
     - Placement
     - Global route
     - Ends under 130 / 200 ps at global route
   * - ``u_back.u_output.bank_count``
     - +65.8
     - +49.8
     - 6 / 8
   * - ``u_back.u_output.out_disp``
     - +70.5
     - +56.8
     - 24 / 24
   * - ``u_back.u_run_tables.g_queue.tables``
     - +147.0
     - +65.1
     - 2 / 8
   * - ``u_back.u_output.cursor``
     - +117.4
     - +72.7
     - 10 / 10
   * - ``u_back.u_run_tables.g_queue.addresses``
     - +127.0
     - +79.4
     - 14 / 32
   * - ``u_back.u_run_tables.g_queue.records``
     - +123.9
     - +83.1
     - 120 / 209
   * - ``u_back.u_output.bank_head``
     - +119.3
     - +86.1
     - 5 / 6
   * - ``out_disp`` (port)
     - +113.9
     - +88.0
     - 16 / 24
   * - ``u_mbist.fail_count``
     - +41.9
     - +112.6
     - 9 / 12
   * - ``out_valid`` (port), tap mode
     - +43.9 (func)
     - +34.3
     - 1 / 1

At placement the worst ends were ports and long wires that the repair after
the tree mends (``scan_out`` -0.7 ps, a ``scan_in`` port into a window flop
+21.8 ps, ``spacing_left`` +44.8 ps). By global routing the output stage's
record loop (cursor, bank head, record compare, lane pick, bank count) and
the run tables' record queue led, and in the tap mode, where the BIST select
is free, the port ``out_valid`` through its AND with ``bist_active``.

The trial was taken on to the routed layout and timed by the sign-off
command (``--only parasitics,slack,power,ir``) before any ECO: setup
+72.1 ps and hold +3.1 ps over every mode and corner, 32.63 mW at the
dense-scene workload, a drop of 1.95% at the stream and 1.97% at the BIST
load (``signoff/dru_bist.toml``, 27.09 mW), SLVT 3.09% of 31,473 cells and
185 hold buffers. The repair at 800 ps reached the goal without the RTL
changes, with 1,615 Vt swaps and 949 upsizings after the tree. The RTL
changes below were made to cut the loops at their causes and leave the
margin to the layout.

RTL changes
-----------

Each change keeps every latency and every macro access in its cycle, so
the output still leaves ``2 * LINE_TIME + 10`` cycles after its input, and
the bound of the specification's Timing inequalities is unchanged. The
bench passed all 17 runs after each, and ``make lockstep`` compares each
changed unit with its version before the change (section Side by side with
the earlier units below).

.. list-table:: Changes and the paths they removed (slow corner, func mode, global route)
   :header-rows: 1

   * - Change
     - Path removed
     - Trial
     - After
   * - Output stage: a registered copy of each bank's head record, a
       count of the line's records still to come, the cursor cut to its
       parity, each lane's pixel formed for both windows ahead of the pick
       (commit 9074b54)
     - cursor, bank head, 8:1 record mux, run compares, lane pick, back to
       the cursor and the bank counts
     - ``bank_count`` +49.8, ``out_disp`` +56.8, ``cursor`` +72.7,
       ``bank_head`` +86.1 ps
     - ``bank_count`` +151.9, ``out_disp`` +77.8, ``runs_left`` +150.6,
       ``head_fill`` (new) +78.6 ps
   * - ``out_valid`` from a register, its input masked with the BIST
       engine's next ``bist_active`` (same commit)
     - ``bist_active`` through the AND to the port, timed in the tap mode
     - +34.3 ps (tap mode)
     - +145.7 ps
   * - Run tables: the record write queue of each parity as a two-entry
       ring (commit ebeec0d)
     - the output's read request through the arbitration's pop into the
       queue's compaction and every entry
     - ``tables`` +65.1, ``addresses`` +79.4, ``records`` +83.1 ps
       (120 ends under 130 ps)
     - every queue end over +98.8 ps (17 under 130 ps)

Synthesized cells went from 4,418.9 to 4,378.0 um² (-40.9 um²) with 71 more
flops: the ring needs a head pointer per parity, and the head copies' 76
flops are paid for by smaller record multiplexers. The derived height is
447.4 rows, so the die keeps release 1.2's 446 rows. The worst group at
global routing is now the classifier (``cls_occl``, +75.9 ps), and the stage
report gives +81.9 ps over every mode at SS.

The outline's growth reserve was lowered to 10% after the trial, from the
measured growth, to keep room for the changes. With the changes it floored
the design to 444 rows, a smaller die than the slot, so it is back at 12%.

Side by side with the earlier units
-----------------------------------

``make lockstep`` simulates the output stage and the run tables, each beside
its version before the grade's change, from one random stimulus. The earlier
versions are copies of ``rtl/dru_output.sv`` and ``rtl/dru_run_tables.sv``
at the parents of commits 9074b54 and ebeec0d in ``tests/lockstep/``,
written by ``make lockstep-references``. The stimulus keeps the units' input
protocols: line starts at least 2,048 cycles apart, each line's record fetch
offered early enough for its first beat, at most two records waiting in
each queue, the three tables at distinct places of the line schedule, and
BIST runs and resets in mid-line with the flush of the BIST engine. Every
port of both versions is compared in every cycle, except ``out_disp`` and
``out_class`` while ``out_valid`` is low, where the interface specification
leaves them unqualified. The first difference stops the run. With seed 1:

.. list-table:: ``make lockstep``, seed 1
   :header-rows: 1

   * - Figure
     - Output stage
     - Run tables
   * - Cycles
     - 400,000
     - 400,000
   * - Ports compared in a cycle
     - 15 with ``out_valid`` high, 13 otherwise
     - 7
   * - Compares
     - 5,615,226
     - 2,800,000
   * - Traffic
     - 178 lines (30 with overflow), 22,448 records, 207,613 output beats
     - 475 lines, 132,003 records queued, 328,993 macro writes
   * - BIST runs, resets
     - 8, 2
     - 6, 4
   * - Cover
     - one record left, a pop and a record landing in one cycle: 34 in
       bank 0, 34 in bank 1
     - two records into one ring in a cycle 16,529, a write as the ring
       pops 80,373, cycles with a full ring 36,214

Every head-copy hit came from the record fetches that the stimulus times so
that a line's first record lands as the line before pops the last record of
a bank (107 of 188 lines); the early and late fetches gave none. The earlier
output stage's ``out_disp`` and ``out_class`` differ from the new one's in
6,203 cycles with ``out_valid`` low. After a flush in mid-line it forms its
windows from the flushed line's run count, which is not reset, where the new
stage's count of runs left is.

``make lockstep-bad`` runs three broken copies of the current RTL with the
RTL's own assertions left out, so that only the comparison can catch them:
the head copy not refilled from the landing record when its bank pops its
last record (first difference at cycle 16,743), ``out_valid`` without the BIST engine's
next state (cycle 184,082), and the ring's tail at its head (cycle 16).
Each fails. The side-by-side simulation that commit ebeec0d reports
(400,000 cycles, 502,111 writes) was not kept, and its stimulus is not
known. ``make lockstep`` takes its place and queues fewer records, because a
line holds at most 512 runs and the tables turn only with both queues empty.

Before this record no bench run reached one record left, a pop and a
record landing in one cycle in the output's head copies (0 in each of the
twelve runs, counted by a monitor bound into the output stage), and the
broken copy above passed every run. The ``line_ends`` case now ends with six
full lines of four runs each at the shortest spacing, generated from the
model by ``tests/gen_cases.py``. A line's records are fetched once it is
swept, which for these lines happens while the line before leaves, and the
first records land as that line forms its beat 18. The last record of each
bank ends at beats 16 to 21 over the six lines, so that two of them are
popped as the next line's first record lands. ``make head-cover`` counts one
hit in each bank in the ``line_ends`` run (28,479.5 and 30,117.9 ns), and
``make head-cover-bad`` holds the ``spacing`` run, which has none, to a
failure. The broken copy now fails the ``line_ends`` run on the bench's own
comparison (6,614 pixel errors with the RTL's assertions left out) and on the
head copy's assertion. The landing cycle is a figure of the RTL, not of the
model, so a change to the output's fetch or to the backward sweep's timing
can move it outside the six lines, and ``make head-cover`` then fails.

Drop and global routing
-----------------------

At 800 ps the trial did not reproduce release 1.2's drop finding: both
loads gave 1.95% (these BIST runs used the bench's own window, 1,397.7 to
3,397.7 ns; with the grade's window the trial's BIST drop is 1.97%), and the worst points were row ends beside the macros'
halos (stream: (55.70, 51.84) um by ``u_sram_lb0_even`` and
``clkbuf_leaf_58_clk``; BIST: (150.98, 122.04) um by ``u_sram_rt0_even``).
Release 1.2's worst point (``_36567_``, ``clkbuf_leaf_0_clk`` and
``clkbuf_macro_4_tap`` within 1.5 um on one rail at (139.536, 64.260) um,
2.02% and 2.12%) is the same kind: the regular M5 pairs that fall in a halo
are cut off, so the rails beside a macro are fed from one side over 3 to
5 um (0.6895 V at the strap at x = 142.8 um against 0.6852 V at the row
end), and the taps of one feed net were all placed on its nearest cell and
packed together by legalization. The grid now gives each row end beside a
macro its own VDD and VSS pair 0.3 um inside the row, and each macro clock
tap, buffer and delay chain stands over a core VDD strap at least 2.7 um
along the rail from any other clock driver. On the trial layout the BIST
drop fell to 1.72% (worst point a macro's VDD pin at (177.43, 101.38) um)
and the stream's stayed at 1.97%, whose worst point moved into the window's
dense west zone.

The three M6 edges of release 1.2's global routing lie where the VDD M8
strap at y = 23.512 um crosses the M5 straps at x = 164.49 and 169.89 um::

  comment: capacity:18 usage:13 congestion:1
  bbox = (163.5900, 23.3700) - (164.1600, 23.9400) ... (164.16-164.73) ... (169.29-169.86)
  [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.

Each crossing's M5-to-M8 stack had four cut rows, whose 288 nm M6 pad
(``VIA56_4_1_78_78``) lies inside one gcell row and takes five of its nine
M6 tracks, and the clock trunk ``clknet_leaf_1_clk`` and the run-table read
data can cross there only on M6. Global routing of release 1.2's own
clock-tree database reproduced the three edges with four rows and with
three, and ended with none at two, which the core and macro grids now use.
Release 1.1 was not rebuilt to see why it had none. The two-row stacks raise
the drop by about 0.1% where they feed.

Against release 1.2
-------------------

Release 1.2's figures come from its release run (commit cafb3a2, base
layout, 889 ps). The grade's come from ``make signoff`` of commit 0ee1fcd,
a whole recorded run with SIGNOFF PASS, whose figures ``runs/signoff.csv``
holds. The slack by group is ``make eco-endpoints`` on each hand-off
layout, with the parasitics of the sign-off engine and the flow's func
constraints at the slow corner; it reads the grade's worst end 4.9 ps lower
than the sign-off command, which gives +81.5 ps.

.. list-table:: Slack by group at SS, func mode (ps; ends under 130 ps)
   :header-rows: 1

   * - Group
     - 1.2 at 889 ps
     - 1.3 at 800 ps
   * - ``u_back.u_output.out_disp``
     - +90.4 (24)
     - +131.9 (0)
   * - ``u_back.u_output.bank_count``
     - +100.5 (6)
     - +112.9 (2)
   * - ``u_back.u_output.cursor``, now ``runs_left``
     - +101.4 (2)
     - +132.7 (0)
   * - ``u_back.u_fwd_sweep.runs``
     - +110.8 (1)
     - +107.8 (1)
   * - ``u_back.u_output.bank_head``
     - +118.0 (1)
     - +189.2 (0)
   * - ``u_mbist.fail_count``
     - +129.3 (1)
     - +101.4 (9)
   * - ``u_back.u_output.head_fill`` (new)
     - not present
     - +76.6 (20)
   * - ``u_front.u_check.g_lane.select_low``
     - over +200
     - +88.9 (22)
   * - ``u_back.u_bwd_sweep.record_count``
     - +163.1 (0)
     - +88.7 (2)
   * - ends under 130 ps, all groups
     - 36
     - 149

.. list-table:: The hand-off layouts
   :header-rows: 1

   * - Figure
     - 1.2 (889 ps)
     - 1.3 (800 ps)
   * - Setup, hold over every mode and corner (sign-off)
     - +90.9, +17.1 ps
     - +81.5, +16.9 ps
   * - Cells, LVT / RVT / SLVT
     - 31,944: 9.9 / 87.4 / 2.7%
     - 31,735: 9.6 / 88.5 / 1.9%
   * - Hold buffers
     - 627
     - 810
   * - Power at the dense-scene workload
     - 29.44 mW
     - 32.81 mW
   * - of it: macros (fixed estimate)
     - 15.22 mW
     - 16.98 mW
   * - flip-flops and latches
     - 8.95 mW (9,240)
     - 10.01 mW (9,321)
   * - clock tree buffers and gates
     - 4.22 mW (849 and 74)
     - 4.63 mW (738 and 76)
   * - combinational, repair and hold buffers
     - 1.05 mW
     - 1.18 mW
   * - Drop, stream load
     - 2.02% at (139.54, 64.26) um: ``_36567_``, ``clkbuf_leaf_0_clk``,
       ``clkbuf_macro_4_tap`` on one rail in the channel
     - 1.98% at (32.13, 72.90) um: ``clkbuf_leaf_71__10203_`` among the
       window's flops in the west zone
   * - Drop, all-macro BIST load
     - 2.12%, same point
     - 1.77% at (142.24, 101.52) um: ``clkbuf_4_1__f_clk``,
       ``clkbuf_leaf_17_clk``
   * - Synthesized cells
     - 4,413.8 um², 27,356 cells
     - 4,378.0 um², 27,070 cells
   * - Placed cell area, utilization
     - 5,536.9 um², 53.44%
     - 5,522.3 um², 53.39%
   * - Die
     - 244.836 x 124.2 um, 446 rows
     - the same
   * - Clock skew, slew, latency (sign-off)
     - 19.1 ps, 25.2 ps, 286 ps
     - 27.0 ps, 30.2 ps, 275 ps

The standard cells draw 15.83 mW, within the 18.64 mW that the power goal
leaves them and near release 1.2's 14.22 mW scaled by the clock (15.80 mW).
The clock tree has 111 fewer buffers (738 against 849), and its slew and
skew rose within their limits (record Clock tree of release 1.3). The maps
below are ``scripts/drop_map.py`` of the VDD pin voltages of each run (0 to
2.4% of 0.7 V): release 1.2's red row ends in the channels are gone.

.. image:: drop_1_2_bist.png
.. image:: drop_1_3_bist.png
.. image:: drop_1_3_stream.png
