ECO on the routed database
==========================

The ECO stage (``make eco``) works on the final database of the flow as a
variant of its own. It reads the functional constraints as sign-off reads
them (scan and BIST held off, port budgets from the tree's mean arrival)
and the slow and fast parasitics of the last sign-off timing run of the
same layout. Fillers are removed, design rules and timing are repaired with
5 ps of setup and hold margin, only new and resized cells are legalized,
the wires of every net that changed are removed and routed again, and the
rows are filled. The final report and the merged GDS then run on the
variant as on the main flow.

On the hand-off layout the sign-off timing run found no violation, so the
ECO only added margin where the functional mode had less than 5 ps:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slack, electrical and clocks)
     - Before the ECO
     - After the ECO
   * - worst setup, all modes (functional, slow corner)
     - +75.4 ps
     - +75.4 ps
   * - worst hold, functional mode (fast corner)
     - +15.2 ps
     - +16.2 ps
   * - worst hold, all modes (shift, fast corner)
     - +5.6 ps
     - +5.6 ps
   * - clock checks
     - 49 of 49
     - 49 of 49
   * - hold buffers added
     - none
     - 9
   * - nets routed again
     - none
     - 20
   * - detailed route markers
     - 0
     - 0

The worst hold path is in the shift mode, which the ECO does not read, so
the margin it added did not reach it. The whole sign-off was not run again
on the ECO's result; drc, routing and lvs in particular were last run on the
layout before the clock and grid changes.

An earlier ECO, run on the layout before the clock and grid changes and with
the flow's own constraints, chased the scan enable paths that only those
constraints time (153 endpoints) and resized 29 cells for them. Reading the
sign-off constraints removed that. The figures above are of that layout.
Since then the ECO times every mode and checks that its parasitics are of
the database it edits (see The flow against sign-off).
