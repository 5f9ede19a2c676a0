Release 1.8: BIST start near the core's release
===============================================

Release 1.7's RTL (commit f8a401b) had one fault that shows at the ports in
simulation: a BIST start made in the last ``clk`` cycle of the core's reset
ran after the release when ``tck`` was stopped during the reset. All three
parts share the RTL, so it was mended once and all three parts were laid
out again. The first recorded run of the new layouts (r18) failed on two
parts and one own check, which three further changes mended before the
parts were laid out and recorded again (r19). One own check still failed
on the 2:1 part in r19, so that part was laid out once more and recorded
alone (r20). This record gives the fault, the test that fails before the
mend, the window that results, the failures of r18 and their causes, the
mutant draws, the layouts, runs r19 and r20, and what was not run.

Fault and mend
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Seen at the ports
     - Cause
     - Mend (commit)
   * - With IR at BIST_CTRL and a 1 shifted into Exit1-DR, ``tck`` stopped
       through a ``rst_n`` pulse of 200 ns or more and resumed so that the
       falling edge in Update-DR comes between the third and the fourth
       rising ``clk`` edge after ``rst_n`` rises: a run starts after the
       release (BIST_STATUS BUSY, then DONE), and the next frame is dropped
       (DROPPED) with nothing output
     - the engine cleared ``req_seen_low`` in its reset and set it at any
       later edge with ``req_sync`` at 0. A request raised in the last
       cycles of the reset was still in the two-flop synchronizer at the
       first edge out of reset, whose output there was the older, low
       sample, so the request counted as seen low and was taken one or two
       edges later. The TAP holds a start back only while it sees the core
       in reset, which takes two rising ``tck`` edges inside the reset: none
       when ``tck`` is stopped, fewer than two when it runs slowly
     - ``req_seen_low`` is set only from the third edge out of reset, when
       the synchronizer's output is a sample taken at or after the first
       edge out of reset (``req_settle``, two flops that the reset clears;
       5ea4100)

The window that results stands in the interface specification, section
Requests that meet, and the engine's rule in the specification, section
BIST: a start whose falling ``tck`` edge in Update-DR comes while ``rst_n``
is low or before the fifth rising ``clk`` edge after ``rst_n`` rises starts
no run, whatever ``tck`` did during the reset, nor does one that comes while
the TAP still sees the core in reset; a start after the seventh edge, while
the TAP does not see the reset, starts a run, and one between the fifth and
the seventh edge may or may not. The fifth edge is the core's first edge
out of reset when the reset synchronizer takes the rise at the first edge;
when it takes it one edge later, the window grows by that edge, and the
bounds hold either way.

Test
----

The ``resets`` run gained six points (05f327f). Each makes a BIST_CTRL scan
into Exit1-DR with a 1, stops ``tck`` at 0, holds ``rst_n`` low for 240 ns
and resumes ``tck`` so that its rising edge enters Update-DR with ``rst_n``
still low and the falling edge in Update-DR comes between the 1st, 2nd,
3rd, 4th, 7th or 8th rising ``clk`` edge after the rise and the next, with
``rst_n`` rising half a ``clk`` period after an edge. Up to the 4th edge
BIST_STATUS must read 0, at the 7th and 8th the run must end with DONE and
no FAIL, and at the 3rd edge LINE_TIME 2,048 is committed after the release
and the short_b frame must come out whole, its SOF line 2 * LINE_TIME + 10
cycles after the input, with no sticky bit set.

On 588dcd4's RTL the run fails for both design descriptions: 285 output
beats of short_b missing, the sticky DROPPED bit (0x20), BIST_STATUS
0x00000002 at the 3rd edge and 0x00000001 at the 4th. The points at edges
1, 2, 7 and 8 pass there. With the mend the whole bench passes, 17 of 17
items, on both design descriptions. The ``resets`` run grows from 119 to
141 us of simulated time, 2.3 s of wall time.

Comparisons with release 1.5
----------------------------

``make rtl-equiv`` and ``make lockstep-block`` already differed from
release 1.5 on purpose and stay out of ``make ci``, passing at f5dfb20 as
before; ``req_settle`` adds two more registers without a partner. They were
not run on the mended RTL.

Mutants
-------

The two new flops change the sign-off command's draws.

The new flops and the mask's gates change the sign-off command's draws.
The control draws of the 2:1 part and the derivative gain mutant 96
(``'!req_sync' inverted`` in ``req_seen_low``, caught by the ``bist_pass``
run), so the backward sweep's survivor becomes 106 in both (105 before).
The derivative's other survivors keep their numbers (11, 13 and 21), and so
does the 2:1 part's 20. The 2:1 part's mutant 10 was proved equivalent by
the sign-off command itself in some runs of the draw and left a survivor in
others (run r18 proved it, a ``--only mutants`` run on a loaded machine did
not), so its own proof stays. Mutants 16 and 99 (98 before) are caught only
by the 0.9 ns protocol run. The renumbered proofs (c225c23) pass on the
final RTL:

.. list-table::
   :header-rows: 1

   * - Proof
     - Result on the RTL of e2195d0
   * - ``make mutant-proofs`` (2:1)
     - 10 lemma 62 s and miter 419 s, 20 miter 64 s, 106 miter 35 s: PASS
   * - ``make mutant-proofs PART=lb256``
     - 11 lemma 66 s and miter 460 s, 21 miter 66 s, 106 miter 34 s,
       13-write 410 s, 13-read 346 s, 13-bist lemma 54 s: PASS
   * - ``make mutant-proofs-bad`` (2:1), on the RTL of 5ea4100 and again
       on that of e2195d0
     - all four broken inputs fail in both
   * - ``make mutant-proofs-bad PART=lb256``, on the RTL of 5ea4100 and
       again on that of e2195d0
     - eight of nine fail in both; ``13-read-disparity`` runs into the
       time-out, as before

Layouts
-------

Each layout run built the three parts side by side from the sources with
``make signoff-layout`` at six threads: detailed routing, a sign-off timing
run of the routed layout, and the scripted ECO on its parasitics. The flow's
timing after the ECO, worst over every mode (setup, hold in ps), with the
hold buffers:

.. list-table::
   :header-rows: 1

   * - Run, inputs
     - 2:1
     - Square
     - Derivative
   * - n1, RTL 5ea4100, ECO margin 17 ps
     - +73.2, +17.0, 959
     - +81.9, +16.6, 1,057
     - +97.8, +16.6, 1,146
   * - n2, mask gates (e2195d0), ports repaired to 20 ps (8acf632)
     - +70.1, +17.0, 977
     - +63.1, +16.7, 1,023
     - +81.2, +15.7, 1,075
   * - n3, group copies stacked (34b6bb9), margins 18 and 21 ps (44b9973)
     - +80.1, +18.0, 1,176
     - +59.7, +18.0, 1,174
     - +83.3, +16.1, 1,271
   * - n4, second stages moved to their block (adb81f4)
     - +77.9, +18.0, 1,176
     - n3's DEF, byte for byte
     - n3's DEF, byte for byte

Detailed routing ended with 0 markers on every layout. Global routing left
no edge over capacity on the 2:1 and square parts and one edge over its
adjusted capacity by one track on the derivative, in each run.

Layout n2 failed the floorplan check on the 2:1 part: in this placement the
TAP's registers stand on both sides of a run-table macro at the north edge,
so the centre of its ``tck`` groups (211.88, 119.79) lies on the macro, and
the two copies went to opposite sides of it. ``u_tap.dr_shift[13]`` was
39.12 um from the copy on the west side, against the specification's 30 um.
The group copies now stand one above the other, as the specification
(section Spare cells) describes, so in n3 both stand east of the macro. The
farthest TAP register, ``u_tap.u_sync_core_reset.q`` on the west side, is
then 31.59 um from each, still over the limit, and no spot beside that macro
reaches every TAP register within 30 um in this placement. The 2:1 part's
floorplan check therefore fails in n3 and in run r19 made from it. The same
check passes on the square part (18.09 um) and the derivative (17.85 um).

The stages west of the macro were the second stages of three of the TAP's
synchronizers (acknowledge, busy and core reset), which global placement
pulls toward their first stages in the core's domain. Before the spare
groups are planned, a second stage farther than the plan's reach (25 um)
from the median place of its block's other registers now moves to that
place, and detailed placement legalizes it (adb81f4). In n4 the three
stages moved 30.6, 34.3 and 39.1 um at global placement, the ``tck`` groups
centre at (223.26, 116.45) east of the macro, and every TAP register ends
within 12.74 um of each group. The core-reset stage's input wire is longer,
and the repair put two inverters on it beside the one that synthesis left,
which the crossing check accepts. No second stage of the square part or
the derivative lies that far, and their n4 hand-off DEFs equal n3's. In n2 the derivative's ECO also ended 1.3 ps under
its own 17 ps margin (15.7 ps in the bist mode at FF), which the 18 ps
margin of n3 answers.

Run r18 and its failures
------------------------

The three parts were laid out from 5ea4100's RTL (run n1) and signed off
with the record by ``make signoff`` (run r18). The 2:1 part passed (SIGNOFF
PASS, setup +73.8 ps, hold +17.0 ps, 28.08 mW), the other two failed, and
one own check failed on the 2:1 part. The run was stopped during the
derivative's own checks.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Part and check
     - Seen
     - Cause and change (commit)
   * - Square part, goals of the sign-off run and of its BIST load
     - hold 13.8 ps against the goal of 15 ps, on ``pwdata[7]`` to
       ``u_apb_regs.tolerance[7]`` in the shift and capture modes at FF,
       where the ECO's own timing showed 16.6 ps or more
     - the test modes' input budgets count from the register nearest the
       clock's mean arrival, which the ECO's session finds over all its
       scenes and sign-off within one, and sign-off's reference came
       2.8 ps earlier. The ECO now repairs paths from the ports to 20 ps of
       hold after the 17 ps repair of all ends (8acf632). On r18's square
       layout that added 7 buffers and gave +16.6 ps of hold at sign-off
   * - Derivative, crossings
     - ``u_mbist.mask[0] takes u_tap.bist_mask with no select, enable or
       clock gate that follows from a listed synchroniser out of tck``, in
       the func and bist modes
     - synthesis had folded the TAP's mask into the hold term of that
       register, beside its AND-gated load. Each mask bit now enters
       through an instantiated kit AND2 gate driven by the start
       (e2195d0, specification f51d544), and the derivative's new netlist
       shows the mask only behind those gates
   * - 2:1 part, own check of the hand-off views
     - 144 of the slow timing model's port slacks read INF
     - the slow corner's clk budgets count from
       ``spare_62_dffhqnx1_0/CLK``, written without braces, which the
       check's copy of the constraints did not strip, so the model's port
       constraints lost the clk ports. The views were sound. The copy now
       strips both forms (b0fee42), and the comparison then passed at both
       corners on r18's views

Recorded run r19
----------------

The three layouts of n3 were signed off with the record by ``make
signoff`` at commit 7a5b17d (run r19). It recorded each part's figures in
``runs/signoff.csv`` and ended with exit 2, because the 2:1 part's floorplan
check failed (section Layouts). ``make signoff`` then skips that part's own
checks after the floorplan check, so they were run one by one on the same
layout (scan shift, four-state reset check on the RTL and the final netlist,
views readback, BIST faults, power classes, scan enable, clock tree), and
all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2:1 part
     - Square part
     - Line-buffer derivative
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - Setup, hold (ps), release 1.7 in brackets
     - +80.1, +18.0 (+80.5, +16.9)
     - +59.7, +18.0 (+87.7, +17.0)
     - +83.3, +17.7 (+77.7, +16.7)
   * - Power, dense scene and BIST load (mW)
     - 27.88, 28.38 (27.81, 28.34)
     - 27.86, 28.37 (27.82, 28.37)
     - 27.93, 28.47 (28.30, 28.94)
   * - Static drop, dense scene and BIST load
     - 1.70%, 1.85% (1.67%, 1.76%)
     - 1.52%, 1.69% (1.54%, 1.72%)
     - 1.77%, 1.85% (1.79%, 1.86%)
   * - Synthesized cells
     - 25,388 (25,354)
     - 25,388 (25,354)
     - 26,285 (25,669)
   * - Hold buffers
     - 1,176 (989)
     - 1,174 (1,024)
     - 1,271 (1,107)
   * - Own checks
     - all passed but the floorplan check (``tck`` group reach 31.59 um)
     - all passed
     - all passed

The mutants check gave 28 of 30 and 19 of 20 on the 2:1 and square parts
(27 and 18 by the design's own bench) and 27 of 30 and 19 of 20 on the
derivative (26 and 18), with survivors 10, 20 and 106, and 11, 13, 21 and
106. ``runs/signoff_1_8.txt`` holds excerpts of the run's output.

Recorded run r20
----------------

The 2:1 layout of n4 was signed off with the record by ``make signoff-part
PART=wide`` at commit dce5cee (run r20), which replaced the part's rows of
``runs/signoff.csv``. It gave SIGNOFF PASS, 28 passed, the BIST load's goals
and window passed, and every own check passed, the floorplan check with
the ``tck`` groups 12.74 um from the farthest TAP register. The square part
and the derivative keep run r19, whose layouts n4 reproduced.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2:1 part, r20
     - 2:1 part, r19
   * - Setup, hold (ps)
     - +78.0, +18.0
     - +80.1, +18.0
   * - Power, dense scene and BIST load (mW)
     - 27.68, 28.19
     - 27.88, 28.38
   * - Static drop, dense scene and BIST load
     - 1.69%, 1.85%
     - 1.70%, 1.85%
   * - Placed cells, hold buffers
     - 30,616, 1,176
     - 30,551, 1,176
   * - Mutants (by the design's own bench)
     - 28 of 30 (27), 19 of 20 (18); survivors 10, 20, 106
     - 28 of 30 (27), 19 of 20 (18); survivors 10, 20, 106

CI (``.ci/run``) passed on dce5cee from a clean clone in 10 min 39 s.

Not run
-------

* CI (``.ci/run``) on 7a5b17d failed at the 2:1 part's placed floorplan
  check (the same ``tck`` group reach, 31.62 um after placement). It was
  not run again on that commit after n4.
* ``make hold-before`` and ``make hold-setup`` were not run on the new
  layouts, so which ECO hold buffers answer a margin rather than a
  violation, and whether one lies on a worst setup path, is not known for
  them.
* Further draws of the layout deck were not run, so each part's deck
  judged the 65 windows of one draw.
* The lockstep of the derivative's block with the 2:1 part of the current
  RTL was not built, so no port-level comparison of the two parts stands
  in for the block pair with release 1.5.

The new test leaves these cases open: the points at the 5th and 6th edges,
where the specification allows either outcome, are not run; ``rst_n``
always rises half a ``clk`` period after an edge, so the reset
synchronizer's later take of the rise is not simulated; the reset is 240 ns
long at every point and ``tck`` runs at 20 ns; the frame is checked at the
3rd edge only; and because ``tck`` resumes half a period before the
update's falling edge with ``rst_n`` still low, the TAP samples the core's
reset at that rising edge and drops the request at the next falling edge,
so the points at the 7th and 8th edges show that the engine takes the start
before then, not a start that the TAP keeps raised.
