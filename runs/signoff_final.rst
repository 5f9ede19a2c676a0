Whole sign-off of the hand-off layout
=====================================

``make signoff`` rebuilt the design from the sources to the ECO layout and
ran the whole sign-off on it with ``--record``, then power and static drop
with the all-macro BIST run as the load, then the project's own checks. The
layout is the one that the route records describe, with macro clock buffers,
at most four rows of cuts from M5 to M8, and the hold ECO.

27 checks passed and one failed: mutants, with 25 of the 30 drawn mutants
caught (83.3 %, 85 % needed) and 17 of the 20 control mutants (85 %, 70 %
needed). The survivors and why no test reaches them are listed in
``signoff/pending``. Three earlier survivors got tests before this run: a
BIST start over a stopped core clock, the APB registers run from clk in test
mode with pclk stopped, and a line that selects every window entry from
both lanes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (first clean route)
     - Hand-off layout
   * - setup slack, all modes, slow corner
     - +20.7 ps
     - +75.4 ps
   * - hold slack, all modes, fast corner
     - +11.6 ps
     - +5.6 ps
   * - clock pin slew at the typical corner (limit 60 ps)
     - 71.9 ps
     - 32.5 ps
   * - judged DRC markers
     - 271
     - 0
   * - power, dense-scene workload
     - 34.7 mW
     - 34.7 mW
   * - static drop, dense-scene workload (limit 2.4 %)
     - 1.71 %
     - 2.13 % (VDD)
   * - power and static drop, all-macro BIST
     - not run
     - 30.4 mW, 2.34 % (VDD), 1.89 % (VSS)
   * - coverage, lines and branches
     - not run
     - 99.5 % and 96.2 %

The drop rose with the grid change because each M5-to-M8 crossing now has
four rows of cuts rather than the strap's width of them. The BIST load draws
less power than the stream but drops more, since all ten macros sit in one
row under the north edge; it is the larger load for the IR limit and passes
it by 0.06 points. The DRC deck ran on 65 of the die's 325 windows, as the
command does for a die of this size; the other windows were not checked.

The own checks passed on the same layout: the scan shift simulation through
all 16 chains (567 to 568 flops, lockups on chains 8 and 9), the four-state
reset check on the RTL and the final netlist, the floorplan and scan check
(54.39 % utilization, longest hop 18.95 um) and the targets check (SLVT
6.72 % of cells, hold buffers 4.88 % of cell area).

``signoff_final.txt`` beside this file holds the command's summary lines.
