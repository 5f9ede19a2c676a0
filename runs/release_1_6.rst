Release 1.6
===========

Release 1.6 is commit 1ea1182. It adds the line-buffer derivative (record
Release 1.6: the line-buffer derivative) and keeps the 2:1 and square parts
of release 1.5. It was made from a clean clone of that commit, with the
build folder linked to an empty folder and the locked limits beside it, by

.. code-block:: sh

   make signoff SIGNOFF_RELEASE=--release

which built the three layouts side by side from the sources, signed each
part off with ``signoff run ... --release`` in turn (``signoff/dru.toml``,
``signoff/dru_square.toml`` and ``signoff/dru_lb256.toml``), ran each
part's all-macro BIST load and own checks beside the next part's sign-off
run, and ended with the commit check. The command started 3 h 44 min into
the session, after the derivative's design work and its recorded run lb-r,
took 86 min 15 s and ended with exit 0. ``runs/release_1_6.txt`` holds an
excerpt of its output.

The sign-off command gave **SIGNOFF PASS** under the release bars for all
three parts, with nothing pending: 29 checks passed for each and 5 had
nothing to judge. The goals checks passed 12 of 12 goals on the released
parts and 8 of 8 on the derivative, whose configuration adds none to its
locked limits, and the record checks found all 21 figures of each part
within their bars of ``runs/signoff.csv``, whose rows come from the
recorded runs lp4 (the released parts) and lb-r (the derivative). Each BIST
load's run is a partial run by design, and its goals check passed (9 of 9,
9 of 9 and 8 of 8), with the window inside the march.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2:1 part
     - Square part
     - Line-buffer derivative
   * - Setup, hold (ps)
     - +79.1, +17.1
     - +60.3, +15.6
     - +85.2, +17.0
   * - Power, dense scene and BIST load (mW)
     - 27.77, 28.30
     - 27.67, 28.15
     - 27.58, 28.15
   * - Static drop, dense scene and BIST load
     - 1.68%, 1.77%
     - 1.52%, 1.65%
     - 1.76%, 1.83%
   * - Hand-off DEF, sha256
     - 67392b70494f
     - 956cf8bfa46f
     - 44d5d0807f4f

The three hand-off DEFs are byte-equal to those of the recorded runs, which
``make layout-frozen`` holds, so the released parts' layouts are release
1.5's. The own checks all passed on each part: the targets that the
sign-off command does not measure, the frozen layout, the floorplan, die
slot, spare plan and scan checks on the final DEF, the scan shift
simulation, the four-state reset check on the RTL and the final netlist,
the readback of every hand-off view, BIST through the TAP with a stuck-at
in each macro on the RTL and the final netlist, the power classes, the scan
enable's timing in capture and the clock tree report. The commit check
passed (164 commits since release 1.2, none mixing ``tools/`` with
other files).

Under the release bars the mutants check counts the design's own bench
alone. The released parts give 27 of 30 and 18 of 20, and the derivative 26
of 30 and 18 of 20, exactly at the bar of 85%. Their survivors are proved
or shown to change no output, with the one broken input of those proofs
that runs into its time-out (record Mutants of the frozen RTL, section
Release 1.6).

CI (``.ci/run``) passed from a clean clone of commit 1ea1182 with an empty
HOME in 10 min 11 s, beside the end of the release run. Further draws of the
layout deck were not run, so each part's deck judged the 65 windows of one
draw.
