Release 1.0
===========

Release 1.0 is the layout built from commit 6a599a0. It was made from a
clean checkout of that commit, with the build folder linked to an empty
folder, by

.. code-block:: sh

   make signoff SIGNOFF_RELEASE=--release

which rebuilt every result from the sources (synthesis, layout, the sign-off
timing run that supplies the ECO's parasitics, the ECO and the hand-off
views), then ran ``signoff run signoff/dru.toml --release``, the power and
drop run with the all-macro BIST load, and the project's own checks. It took
37 min 38 s and ended with exit 0. ``runs/release.txt`` holds an excerpt of
its output.

The sign-off command gave **SIGNOFF PASS** under the release bars: 29 checks
passed, 5 had nothing to judge, nothing is pending, and the record check
found every main figure within 2 % of ``runs/signoff.csv``. That record was
written by a whole sign-off run of the same layout in the working build
(``make signoff-run``, also SIGNOFF PASS), because the release bars refuse a
run that writes the record. The released DEF and netlist are byte-equal to
that build's, and the GDS differs only in its time stamps (KLayout's layout
comparison found the geometry equal).

The own checks all passed: the targets that the sign-off command does not
measure, the floorplan and scan checks on the final DEF, the scan shift
simulation through all 16 chains, the four-state reset check on the RTL and
the final netlist, the readback of every hand-off view, and BIST through the
TAP with a stuck-at in each macro on the RTL and the final netlist.

CI (``.ci/run``, the README's test command) passed from a clean clone of
commit dcfd121 with an empty build folder and an empty HOME in 7 min 3 s.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Earlier hand-off (f19ce33)
     - Release 1.0
   * - setup slack, all modes and corners
     - 0
     - +75.4 ps
     - +120.7 ps (func, SS)
   * - hold slack, all modes and corners
     - 0
     - +5.6 ps (shift, FF)
     - +19.1 ps (func, FF)
   * - static drop, stream workload
     - 2.4 %
     - 2.13 % (34.7 mW)
     - 2.04 % (35.0 mW), VSS at the north edge (54.76, 122.85)
   * - static drop, all-macro BIST
     - 2.4 %
     - 2.34 % (30.4 mW)
     - 2.05 % (30.5 mW), VSS at the north edge (140.18, 123.39)
   * - global route overflow
     - 0
     - 11 edges (5 after repair)
     - 0
   * - mutants, drawn and control
     - 85 % and 70 %
     - 83.3 % and 85 %
     - 96.7 % and 90 %
   * - hold buffers, share of cell area
     - 8 %
     - 4.88 %
     - 5.43 %
   * - SLVT share of cells
     - 35 %
     - 6.72 %
     - 2.49 %
   * - clock pin slew at TT
     - 60 ps
     - 32.5 ps
     - 27.1 ps
   * - scan chains
     - within 4 flops
     - 567 to 568
     - 567 to 568, each starting and ending on a ``clk`` flop

Margins
-------

Hold rose from +5.6 to +19.1 ps because the repairs now time the test
modes, whose handshake paths between the two clock domains had no repair
before (see The flow against sign-off), and the ECO restores 15 ps of hold
at the fast corner. The drop under the all-macro BIST load fell from 2.34 to
2.05 % when the M8 pairs moved off the macro row's edge (see Global route
overflow under the macro row): the topmost pair now carries both nets by
the north edge, where the earlier grid had only one strap. The worst point
is still by the north edge over the macro row, now 14.3 mV, 85 % of the
limit.

Open
----

- Three mutants survive (20, 100 and 103); the record of the mutants gives
  why no specified behaviour shows them.
- The fakeram views are typical only, so the macro paths, the macro power
  and the static drop are estimates, as the sign-off command notes.
- The layout deck judges a sample of windows in each run. Thirteen draws
  together judged the windows given in the record of the DRC windows; the
  windows that lie mostly over the macros, which have no layout, were never
  drawn.
- The checks on broken inputs (``checks-bad``, ``bist-faults-bad``,
  ``drc-windows-bad``, ``targets-bad``, ``views-check-bad``) are not part of
  ``make signoff``; they were run after the release on the working build,
  whose layout is the release's (see the runs table).
