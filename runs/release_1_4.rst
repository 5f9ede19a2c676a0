Release 1.4
===========

Release 1.4 is commit e8b88b4. It holds two parts built from one main line:
the 2:1 part of release 1.3, whose layout it keeps, and the square
derivative (record Release 1.4: the square derivative). It was made from a
clean clone of that commit, with the build folder linked to an empty folder
and the locked limits and bench beside it, by

.. code-block:: sh

   make signoff SIGNOFF_RELEASE=--release

which built both layouts side by side from the sources, signed each off
with ``signoff run ... --release`` (``signoff/dru.toml`` and
``signoff/dru_square.toml``), ran each part's all-macro BIST load
(``signoff/dru_bist.toml`` and ``signoff/dru_square_bist.toml``) beside its
own checks, and ended with the commit check. The command started 1 h 55 min
into the session, after the square part's design work, took 67 min 55 s
with CI and further layout-deck draws running beside it, and ended with
exit 0. ``runs/release_1_4.txt`` holds an excerpt of its output.

The sign-off command gave **SIGNOFF PASS** under the release bars for both
parts, with nothing pending: 29 checks passed for each, 5 had nothing to
judge, the goals check passed all 8 goals and the record check found all 21
figures within their bars of ``runs/signoff.csv``. Each BIST load's run is a
partial run by design (``--only bench,placement,power,ir,goals``), whose
goals check passed 5 of 5, with the drop held to 2.2% (1.77% on the 2:1
part, 1.80% on the square part), and both window checks passed.

The own checks all passed on both parts: the targets that the sign-off
command does not measure, the 2:1 part's frozen layout, the floorplan, die
slot, spare plan and scan checks on the final DEF, the scan shift simulation
through all 16 chains, the four-state reset check on the RTL and the final
netlist, the readback of every hand-off view, BIST through the TAP with a
stuck-at in each macro on the RTL and the final netlist at 800 ps, the power
classes, the scan enable's timing in capture and the clock tree report, and
then the commit check (48 commits since release 1.2, none mixing ``tools/``
with other files).

The 2:1 part's hand-off DEF hashes to release 1.3's
(``d8c006ad8c16a8dc4390874b39bda38e0b7ed94ed9acff55415be56e0d304a79``), and
its floorplan, placed and final DEFs are byte-equal to release 1.3's, so
its masks are release 1.3's. The square part's hand-off DEF (sha256
``d8b49880d280``) is byte-equal to that of the recorded run s6 of commit
c9a0a2f, whose figures are the square part's record rows; the commits
between them change documents, the make include order, the extra bench of
the mutants check and the picture target.

Under the release bars the mutants check counts the design's own bench
alone, so it gives 27 of 30 and 18 of 20 for each part; the protocol case at
a 0.9 ns core period, which catches mutants 13 and 98, is an extra bench
that the command does not count at a release (record Mutants of the frozen
RTL, section Core period of 0.9 ns).

The square part's worst setup path at SS is in the tap mode, from the BIST
engine's ``bist_active`` to a data input of ``u_sram_lb0_even`` across the
die at the west strip, +96.2 ps; in the func mode the worst is
``u_back.u_output.head_fill`` at +105.9 ps
(``runs/signoff_timing_1.4_square.txt``, ``make worst-paths PART=square``
on the release build).

After the release run, twelve further draws of the layout deck
(``signoff run signoff/dru_square.toml --only drc --seed N``, seeds 1 to
12) ran on the square layout of run s6, byte-equal to the release build's.
With s6's own draw they judged 205 of the square die's 324 windows, 165 of
the 199 not mostly over macros, with 0 markers
(``runs/drc_windows_1_4_square.txt``). The window count reads the die from
the layout's DEF and the grid from the deck's window count since the
commits after e8b88b4; before, it took the 2:1 grid and release 1.0's die, which
mapped the square draws to the wrong cells. The 2:1 part's layout is
release 1.3's, whose thirteen draws judged 189 of 325 windows.

CI (``.ci/run``) passed from a clean clone of commit 53dba3e, the release
commit's parent but for the picture target, with an empty build folder and
an empty HOME in 10 min 0 s, beside the release run for part of its time.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 2:1 part
     - Square derivative
   * - Core clock
     - 800 ps in func, bist and tap; setup 40 ps and hold 15 ps over every
       mode and corner
     - setup +81.5 ps, hold +16.9 ps; 105 of 105 slack items
     - setup +96.2 ps, hold +17.1 ps; 105 of 105 slack items
   * - Power at the dense-scene workload
     - at most 35.6 mW
     - 32.81 mW (16.98 mW of it the macros' fixed estimate)
     - 33.26 mW (16.98 mW of it the macros' fixed estimate)
   * - Static drop, stream and all-macro BIST
     - at most 2.2% at both loads
     - 1.98% (32.81 mW) and 1.77% (27.25 mW)
     - 1.80% (33.26 mW) and 1.80% (27.73 mW)
   * - Hold buffers, SLVT
     - at most 1,500, at most 35% of cells
     - 810, 1.92% of 31,735 cells
     - 837, 2.90% of 31,720 cells
   * - Die, utilization
     - within 30,944 um², the part's slot, 54% derived
     - 244.836 x 124.2 um (30,408.6 um²), 53.39%
     - 174.42 x 174.42 um (30,422.3 um²), 53.18%
   * - Clock tree (``make clock-tree``, SS)
     - reported
     - 708 buffers, levels 7 to 10, insertion 272.5 to 298.2 ps, skew
       25.7 ps
     - 804 buffers, levels 7 to 8, insertion 250.2 to 278.5 ps, skew
       28.3 ps
   * - Scan
     - 16 chains within 4 flops, hops up to 25 um
     - 572 to 573 flops, longest hop 20.41 um, 14 lockups
     - 572 to 573 flops, longest hop 22.79 um, 16 lockups
   * - Spares
     - every register within 30 um of a complete cluster with any one used
     - 22.73 um with the worst single cluster used
     - 25.22 um with the worst single cluster used
   * - Global routing
     - no edge over capacity
     - 0
     - 0
   * - Throughput, latency
     - 2 pixels per cycle, 0 to 16 cycles beyond two line times
     - 2.000, 10 for every line
     - 2.000, 10 for every line
