Full sign-off of the first clean route
======================================

The final GDS of the route with clean detailed routing (before the clock and
grid changes below) was run through the whole sign-off. It took 44 minutes.
24 checks passed: lock, placement, size, structure, grid, design,
crossings, lvs, parasitics, electrical, slack, corners, macros, equiv,
routing, power, rtl, ir, bench, gatesim, exceptions, constrained, sdc and
goals. Five failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Owner of the cause
   * - clocks
     - clock pin slew at the typical corner 71.9 ps against 60 ps, 87 pins
       (``u_back.u_line_buffer.g_macro[2].u_arbiter.macro_data[124]``), in
       every mode
     - layout: the leaves that also drove a macro's clock pin
   * - drc
     - M6.W.2 (226 markers, M6 wider than 640 nm) and V7.M7.EN.1 (45
       markers), on the 65 of 325 windows that were checked
     - layout: the via stacks from the M5 straps to the M8 mesh
   * - coverage
     - error: the workload test fails on the RTL (STATUS 0x014 never shows
       the pending configuration)
     - RTL and testbench
   * - mutants
     - error: the workload test fails on the RTL as read for mutation
       (output mismatch at cycle 4126)
     - RTL and testbench
   * - record
     - error: ``runs/signoff.csv`` has no row for the block
     - a run with ``--record``, once the figures settle

Setup slack was +20.7 ps (bist mode, slow corner, from the BIST write data
register to ``u_sram_rt0_odd``) and hold slack +11.6 ps (shift mode, fast
corner). Power was 34.7 mW with the workload's activity.

Clock slew
----------

The fakeram clock pin loads about 25 fF, some forty register clock pins. It
had been hung on the nearest leaf of the register tree, whose buffer was
sized for its registers only, so the edges at those registers slowed past
the 60 ps limit. Each macro now gets a buffer of its own, of the leaf
buffer's size, fed from the leaf buffer's input net and placed 2 um outside
the macro at its clock pin. At the clock tree stage the hold buffers fell
from 3,191 to 2,382, because the macros' clocks no longer arrive late.

Grid vias
---------

The grid joins the M5 straps to the 1.6 um M8 straps with stacked vias, and
the router's grid generator filled each crossing with cuts over the whole
strap width, which drew M6 and M7 pads 1.6 um tall. M6 may be at most
640 nm wide. The connections from M5 to M8 now have at most four rows of
cuts. A clipped region of the new grid (85 to 175 um by 20 to 45 um, which
held both kinds of marker before) ran through the same deck with no M6.W.2
or V7.M7.EN.1 marker. The whole die was not run through the deck again.
