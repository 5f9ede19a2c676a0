Release 1.1
===========

Release 1.1 is the layout built from commit 8d18840. It was made from a
clean checkout of that commit, with the build folder linked to an empty
folder, by

.. code-block:: sh

   make signoff SIGNOFF_RELEASE=--release

which rebuilt every result from the sources, ran ``signoff run
signoff/dru.toml --release``, the power and drop run with the all-macro BIST
load, and the project's own checks. It took 53 min 24 s, with other runs on
the machine beside it, and ended with exit 0. ``runs/release_1_1.txt`` holds
an excerpt of its output.

The sign-off command gave **SIGNOFF PASS** under the release bars: 29 checks
passed, 5 had nothing to judge, nothing is pending, and the record check
found all 21 figures within their bars of ``runs/signoff.csv``. That record
was written by a whole sign-off run (also SIGNOFF PASS) of a build of commit
91630f4, whose final and ECO DEFs and netlist are byte-equal to the
release's; the commits between change only the floorplan check's handling of
clock inverters, the bump feed points (which the record does not hold) and
documents.

The own checks all passed: the targets that the sign-off command does not
measure (hold buffers 629 of at most 1,500, 0.75% of cell area; SLVT 2.86%),
the floorplan and scan checks on the final DEF, the scan shift simulation
through all 16 chains, the four-state reset check on the RTL and the final
netlist, the readback of every hand-off view, BIST through the TAP with a
stuck-at in each macro on the RTL and the final netlist, and the power
classes.

CI (``.ci/run``) passed from a clean clone of commit 8d18840 with an empty
build folder and an empty HOME in 9 min 35 s, beside the release run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 1.0
     - Release 1.1
   * - power, dense-scene workload
     - 32.0 mW (goal of 1.1)
     - 35.05 mW
     - 29.55 mW
   * - setup slack, all modes and corners
     - 0; 45 ps (goal of 1.1)
     - +120.7 ps (func, SS)
     - +92.2 ps (func, SS)
   * - hold slack, all modes and corners
     - 0; 15 ps (goal of 1.1)
     - +19.1 ps (func, FF)
     - +17.1 ps (func, FF)
   * - static drop, stream workload
     - 2.4 %; 2.2 % (goal of 1.1)
     - 2.04 % (35.0 mW)
     - 1.74 % on VDD (29.5 mW)
   * - static drop, all-macro BIST
     - 2.4 %; 2.2 % (goal of 1.1)
     - 2.05 % (30.5 mW)
     - 1.72 % on VDD (24.3 mW)
   * - hold buffers
     - 8 % of cell area; 1,500 cells (goal of 1.1)
     - 3,875, 5.43 %
     - 629, 0.75 %
   * - die
     - 30,944 um2 at most
     - 30,943.7 um2
     - 30,408.6 um2
   * - global route overflow
     - 0
     - 0
     - 0
   * - mutants, drawn and control
     - 85 % and 70 %
     - 96.7 % and 90 %
     - 93.3 % and 95 %
   * - clock pin slew at TT
     - 60 ps
     - 27.1 ps
     - 25.0 ps
   * - scan chains
     - within 4 flops, hops up to 25 um
     - 567 to 568, 74 lockups
     - 567 to 568, longest hop 19.22 um, 12 lockups

Notes
-----

The sign-off's RTL check proved all but 203 of 28,682 compare points; those
203, in the forward sweep's record data, rest on 20,000 random cycles, which
the check accepts. The layout deck judged the 65 windows of its default draw
in the release run; twelve further draws on the same layout brought it to
192 of 325 windows with no marker (``runs/drc_windows.rst``). The
checks on broken inputs are not part of ``make signoff``. After the release
they ran on the build of commit 91630f4, whose layout is the release's:
``targets-bad``, ``power-classes-bad``, ``worst-paths-bad``, ``checks-bad``,
``bist-faults-bad`` and ``views-check-bad`` were each caught in full. The
first ``targets-bad`` run missed its hold-share copy on this smaller layout,
and the copy was made stronger (commit d05bd56).
