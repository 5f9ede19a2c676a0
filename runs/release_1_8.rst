Release 1.8
===========

Release 1.8 is commit 4029b5c. It carries the BIST start mend of record
Release 1.8: BIST start near the core's release, with the changes that
runs r18 and r19 led to, and new layouts of all three parts: n4 for the 2:1
part and n3 for the square part and the derivative. It was made from a
clean clone of that commit, with the build folder linked to an empty folder
and the locked limits beside it, by

.. code-block:: sh

   make signoff SIGNOFF_RELEASE=--release

which built the three layouts side by side from the sources, signed each
part off with ``signoff run ... --release`` in turn (``signoff/dru.toml``,
``signoff/dru_square.toml`` and ``signoff/dru_lb256.toml``), ran each
part's all-macro BIST load and own checks beside the next part's sign-off
run, and ended with the commit check. It took 92 min 42 s and ended with
exit 0. ``runs/release_1_8.txt`` holds an excerpt of its output.

The sign-off command gave **SIGNOFF PASS** under the release bars for all
three parts, with nothing pending: 29 checks passed for each and 5 had
nothing to judge. The goals checks passed 12 of 12 goals on the 2:1 and
square parts and 8 of 8 on the derivative, and the record checks found all
21 figures of each part within their bars of ``runs/signoff.csv``, whose
rows come from run r20 for the 2:1 part and run r19 for the other two. Each
BIST load's run is a partial run by design, and its goals check passed (9
of 9, 9 of 9 and 8 of 8), with the window inside the march.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2:1 part
     - Square part
     - Line-buffer derivative
   * - Setup, hold (ps)
     - +78.0, +18.0
     - +59.7, +18.0
     - +83.3, +17.7
   * - Power, dense scene and BIST load (mW)
     - 27.68, 28.19
     - 27.86, 28.37
     - 27.93, 28.47
   * - Static drop, dense scene and BIST load
     - 1.69%, 1.85%
     - 1.52%, 1.69%
     - 1.77%, 1.85%
   * - Hand-off DEF, sha256
     - 56aa6d86aef4
     - a55b03d831de
     - 2fcacb2c0ea0

The three hand-off DEFs are byte-equal to those of runs r20 (2:1) and r19
(square part and derivative), which ``make layout-frozen`` holds. The own
checks all passed on each part: the targets that the sign-off command does
not measure, the frozen layout, the floorplan, die slot, spare plan and
scan checks on the final DEF (the 2:1 part's ``tck`` groups among them),
the scan shift simulation, the four-state reset check on the RTL and the
final netlist, the readback of every hand-off view, BIST through the TAP
with a stuck-at in each macro on the RTL and the final netlist, the power
classes, the scan enable's timing in capture and the clock tree report. The
commit check passed (205 commits since release 1.2, none mixing ``tools/``
with other files).

Under the release bars the mutants check counts the design's own bench
alone. The 2:1 and square parts give 27 of 30 and 18 of 20, and the
derivative 26 of 30 and 18 of 20, at the bar of 85%. Their survivors are
proved or shown to change no output on the mended RTL, with the one broken
input of those proofs that runs into its time-out (record Release 1.8: BIST
start near the core's release, section Mutants).

CI (``.ci/run``) passed from a clean clone of commit 4029b5c with an empty
HOME in 12 min 51 s, beside the release run's sign-off runs. Further draws
of the layout deck were not run, so each part's deck judged the 65 windows
of one draw. ``make hold-before`` and ``make hold-setup`` were not run on
these layouts.
