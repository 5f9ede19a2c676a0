Macro pin access and spacing
============================

Global routing stopped before it began on the first routed run: none of the
1,902 signal pins of the ten macros had an access point. The macros' pins
lie on M4 at whole multiples of the 48 nm M4 pitch from each macro's foot,
and the floorplan had put the feet on the 270 nm row grid (39.690 um and
81.810 um), so that every pin lay between two M4 tracks.

The macro feet are now placed on the M4 pitch just above their row
(39.696 um and 81.840 um). The tops stay within one row of the core's top
edge, and the floorplan check accepts a macro foot on the row grid or on the
M4 track grid. A copy of the placed DEF with one macro moved by 10 nm still
fails that check.

With access solved, detailed routing left four spacing markers on M4, one
between each back-to-back pair of macros. The pairs stood 20 nm apart, and
the macros' M4 obstructions cover their whole outlines, so the wide-metal
spacing of 72 nm applies. Back-to-back macros now stand at least 72 nm
apart, rounded up to the site grid (74 nm).

.. list-table::
   :header-rows: 1

   * - Run
     - Macro pins without access
     - Global route overflow
     - Detailed route markers
   * - feet on the row grid
     - 1,902
     - not routed
     - not routed
   * - feet on the M4 pitch
     - 0
     - 0
     - 4 (M4 spacing)
   * - pairs 74 nm apart
     - 0
     - 0
     - 0

The tightest global routing cell after the fix is at the west pin edge of
``u_sram_lb0_even`` near the north edge, at 92 % of what detailed routing
can fill. No soft blockage over the channels was needed.
