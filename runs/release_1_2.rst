Release 1.2
===========

Release 1.2 is the pair of layouts built from commit cafb3a2: the base,
with the spare cells, and revision 2, the metal-only change of the base
that is the hand-off. Both were made from a clean checkout of that commit,
with the build folder linked to an empty folder, by

.. code-block:: sh

   make signoff SIGNOFF_RELEASE=--release

which rebuilt the base from the sources, signed it off with
``signoff run signoff/dru.toml --release``, and beside it applied the patch
to a copy, synthesized the patched RTL, made the change on the base's
routed database, built revision 2's views and signed it off with
``signoff run signoff/dru_rev2.toml --release``. Each layout then had its
all-macro BIST power and drop run and the project's own checks, and the
changed paths were timed on both. The command started 1 h 24 min into the
session, once the design work was done, took 49 min 42 s with CI running
beside it, and ended with exit 0. ``runs/release_1_2.txt`` holds an excerpt
of its output.

The sign-off command gave **SIGNOFF PASS** under the release bars for both
configurations, with nothing pending:

- ``dru``: 29 checks passed, 5 had nothing to judge, and the record check
  found all 21 figures within their bars of ``runs/signoff.csv``.
- ``dru-rev2``: 30 checks passed (``frozen`` among them: ports, pins, pin
  order, outline, clock tree and base layers unchanged, M8, V8 and M9
  unchanged, no cell added, removed, resized or moved, 41 nets routed again),
  4 had nothing to judge, and its record check found all 21 figures within
  their bars.

The record rows come from whole sign-off runs of a build of commit 5666742
(``runs/spare_cells.rst``, ``runs/rev2_eco.rst``). The release build's base
DEF, revision 2 DEF and revision 2 netlist are byte-equal to that build's;
the commits between change only the checks' harnesses and reports, records
and documents.

The own checks all passed on both layouts: the targets that the sign-off
command does not measure (627 hold buffers of at most 1,500, SLVT 2.69%),
the floorplan, spare plan and scan checks on the final DEF (for revision 2
with its record of 19 used spares), the mask comparison of revision 2 with
the base, the scan shift simulation through all 16 chains, the four-state
reset check on the RTL and the final netlist (revision 2's with its patched
harness), the readback of every hand-off view, BIST through the TAP with a
stuck-at in each macro on the final netlist (and on the RTL for the base),
the power classes, and the scan enable's timing in capture.

CI (``.ci/run``) passed from a clean clone of commit cafb3a2 with an empty
build folder and an empty HOME in 7 min 25 s, beside the release run. It ran
the patched bench of revision 2 after the base's checks.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or limit
     - Release 1.1
     - 1.2 base
     - 1.2 revision 2
   * - power, dense-scene workload
     - 32.0 mW
     - 29.55 mW
     - 29.44 mW
     - 29.44 mW
   * - setup slack, all modes and corners
     - 45 ps
     - +92.2 ps
     - +90.9 ps
     - +90.9 ps
   * - hold slack, all modes and corners
     - 15 ps
     - +17.1 ps
     - +17.1 ps
     - +17.1 ps
   * - static drop, stream workload
     - 2.2 %
     - 1.74 %
     - 2.02 %
     - 2.02 %
   * - static drop, all-macro BIST
     - 2.2 %
     - 1.72 %
     - 2.12 %
     - 2.12 %
   * - hold buffers
     - 1,500 cells
     - 629
     - 627
     - 627
   * - die
     - 30,944 um2 at most
     - 30,408.6 um2
     - 30,408.6 um2
     - 30,408.6 um2
   * - spares
     - about 2% of the cells, 30 um reach
     - none
     - 1,088 cells, 113.8 um2, reach 19.63 um
     - 19 in use
   * - global route overflow
     - 0
     - 0
     - 3 M6 edges over the adjusted capacity
     - 41 nets routed incrementally
   * - masks changed against the base
     - metal only, M8 and M9 held
     - not applicable
     - not applicable
     - M1 to M6, V1 to V5
   * - mutants, drawn and control
     - 85 %, 70 %
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 (patched RTL)
   * - coverage, lines and branches
     - 90 %
     - 99.5 %, 95.9 %
     - 99.5 %, 95.9 %
     - 99.5 %, 95.9 % (patched RTL)

The static drop rose from release 1.1. Its worst point now lies under both
loads in the channel between the line-buffer and run-table macros
(x = 139.5 um, y = 64.3 um), where the clock tree set a macro clock tap
(``clkbuf_macro_4_tap``) and a leaf buffer (``clkbuf_leaf_0_clk``) beside
each other; in 1.1 it lay at a trunk buffer in the west zone. It stays
within the goal. The cause was read from the drop map and not tested.

After the release run, twelve further draws of the layout deck
(``make signoff-drc-seeds`` with ``DRC_CONFIG=signoff/dru_rev2.toml``) ran
on the revision 2 hand-off of the build whose DEF is byte-equal to the
release's. With the whole sign-off run's draw they judged 189 of the 325
windows, 179 of the 218 not mostly over macros, with 0 markers
(``runs/drc_windows_1_2.txt``). The same twelve draws on the base judged
the same 189 windows with 0 markers. No fix of the three M6 edges of global routing was tried
(``runs/spare_cells.rst``).
