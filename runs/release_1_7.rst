Release 1.7
===========

Release 1.7 is commit f8a401b. It carries the five mends of record Release
1.7: BIST, status copy and TAP mends, and new layouts of all three parts.
It was made from a clean clone of that commit, with the build folder linked
to an empty folder and the locked limits beside it, by

.. code-block:: sh

   make signoff SIGNOFF_RELEASE=--release

which built the three layouts side by side from the sources, signed each
part off with ``signoff run ... --release`` in turn (``signoff/dru.toml``,
``signoff/dru_square.toml`` and ``signoff/dru_lb256.toml``), ran each
part's all-macro BIST load and own checks beside the next part's sign-off
run, and ended with the commit check. The command started 2 h 40 min into
the session, after the recorded run r17, took 90 min 33 s and ended with
exit 0. ``runs/release_1_7.txt`` holds an excerpt of its output.

The sign-off command gave **SIGNOFF PASS** under the release bars for all
three parts, with nothing pending: 29 checks passed for each and 5 had
nothing to judge. The goals checks passed 12 of 12 goals on the 2:1 and
square parts and 8 of 8 on the derivative, and the record checks found all
21 figures of each part within their bars of ``runs/signoff.csv``, whose
rows come from run r17. Each BIST load's run is a partial run by design,
and its goals check passed (9 of 9, 9 of 9 and 8 of 8), with the window
inside the march.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2:1 part
     - Square part
     - Line-buffer derivative
   * - Setup, hold (ps)
     - +80.5, +16.9
     - +87.7, +17.0
     - +77.7, +16.7
   * - Power, dense scene and BIST load (mW)
     - 27.81, 28.34
     - 27.82, 28.37
     - 28.30, 28.94
   * - Static drop, dense scene and BIST load
     - 1.67%, 1.76%
     - 1.54%, 1.72%
     - 1.79%, 1.86%
   * - Hand-off DEF, sha256
     - 41cdd09992e6
     - a7e72bf2d729
     - da66f8273dae

The three hand-off DEFs are byte-equal to those of run r17, which ``make
layout-frozen`` holds. The own checks all passed on each part: the targets
that the sign-off command does not measure, the frozen layout, the
floorplan, die slot, spare plan and scan checks on the final DEF, the scan
shift simulation, the four-state reset check on the RTL and the final
netlist, the readback of every hand-off view, BIST through the TAP with a
stuck-at in each macro on the RTL and the final netlist, the power classes,
the scan enable's timing in capture and the clock tree report. The commit
check passed (187 commits since release 1.2, none mixing ``tools/`` with
other files).

Under the release bars the mutants check counts the design's own bench
alone. The released parts give 27 of 30 and 18 of 20, and the derivative 26
of 30 and 18 of 20, at the bar of 85%. Their survivors are proved or shown
to change no output on the mended RTL, with the one broken input of those
proofs that runs into its time-out (record Release 1.7: BIST, status copy
and TAP mends, section Mutants).

CI (``.ci/run``) passed from a clean clone of commit f8a401b with an empty
HOME in 13 min 20 s, beside the release run's sign-off runs. Further draws
of the layout deck were not run, so each part's deck judged the 65 windows
of one draw.
