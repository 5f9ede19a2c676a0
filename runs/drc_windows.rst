Layout rule coverage by further draws
=====================================

The sign-off command's layout deck judges a sample of 65 of the die's 325
windows (a grid of 25 by 13, each about 9.9 x 9.6 um) in each run, and
``--seed`` draws another sample. ``make signoff-drc-seeds`` runs the drc
check alone with seeds 1 to 12, each in a folder of its own, on the hand-off
layout, and ``make drc-windows`` (``scripts/drc_windows.py``) places each
judged window on the grid by the cell that holds most of its shapes and
counts them together with the default draw of the whole sign-off. The runs
were made on the working build, whose DEF, netlist and GDS geometry equal
the release's; the default draw is that of the recorded whole sign-off of
commit 6a599a0. ``make drc-windows-bad`` shows the count failing on a run
with markers, a run without a report and a window without shapes.

Each draw took 11 to 13 minutes at three cores, two draws at a time.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows judged
     - New windows
     - Judged markers
   * - default
     - 65
     - 65
     - 0
   * - seed 1
     - 65
     - 40
     - 0
   * - seed 2
     - 65
     - 20
     - 0
   * - seed 3
     - 65
     - 21
     - 0
   * - seed 4
     - 64
     - 8
     - 0
   * - seed 5
     - 63
     - 15
     - 0
   * - seed 6
     - 65
     - 8
     - 0
   * - seed 7
     - 65
     - 4
     - 0
   * - seed 8
     - 64
     - 8
     - 0
   * - seed 9
     - 65
     - 2
     - 0
   * - seed 10
     - 64
     - 2
     - 0
   * - seed 11
     - 65
     - 3
     - 0
   * - seed 12
     - 65
     - 0
     - 0

Together the thirteen draws judged 196 of the 325 windows with no judged
marker. The new windows per draw fell to 0 by the twelfth seed, so the
draws had reached about as far as they go. Of the 107 windows that lie
mostly over the macros, which have no layout of their own (the fakeram GDS
cells are empty), 18 were judged; of the other 218, 178 (81.7 %). A draw of
fewer than 65 windows put two of them in one grid cell, which the count
takes once. The 40 windows with standard cells that no draw reached lie
along the die's edges (the whole east column and the corners among them)
and next to the macros (listed in ``runs/drc_windows.txt``); they were not
judged by the deck. The markers of
the rules that stock blocks break too, which the command does not judge,
are not counted here.

Release 1.1
-----------

The same twelve seeds ran on the release 1.1 layout, on a build of commit
91630f4 whose final DEF and netlist are byte-equal to the release's, three
draws at a time at three cores each (about 14 minutes a draw), with the
default draw of that build's recorded whole sign-off. Together they judged
192 of the 325 windows with no judged marker: 179 of the 218 windows that do
not lie mostly over macros, and 13 of the 107 that do. The twelfth seed
added one window. ``runs/drc_windows_1_1.txt`` holds the output.

