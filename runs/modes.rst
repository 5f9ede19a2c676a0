The flow against sign-off
=========================

Sign-off times five modes (func, bist, tap, shift and capture), each at the
slow, typical and fast corner, one mode and corner to a session. Until this
run the flow timed one set of constraints: the functional SDC with
``scan_en`` and the BIST select left free. That set timed shift and BIST
paths at the functional period, which no mode does, and showed them as
misses of up to -88 ps. It also left out the test modes, in which the clock
mux gives the pclk domain ``clk``, so the handshake paths between the two
domains are timed for hold there and nowhere else. Their hold at the fast
corner (+5.6 ps, ``u_cdc_status.ack`` to ``u_cdc_status.u_sync_ack``) was the
tightest figure of the earlier hand-off layout, and no flow step repaired
it. The ECO read the functional mode alone, did not check that the
parasitics it read belonged to the database it edited, and the make step
that produced them ignored any failure of that run.

Fix
---

``flow/modes.tcl`` reads each mode's own SDC into a timing mode of its own.
The functional mode takes over the flow's slow and fast corners, and every
test mode gets a scene at each of them, so that ten scenes are timed
together. Every timed path is then a path of some mode, and no mode is left
out. The repair after the clock tree (``clock_tree_repair.tcl``), the
repair after global routing (through the global route hook), the stage
reports and the ECO source it. Before the tree, the layout reads the
functional SDC with scan and BIST held off, as sign-off does. Only
synthesis still reads the functional SDC with both left free, so that the
shift and BIST paths are sized with the functional ones.

The ECO reads the sign-off run's SS parasitics for every slow scene and its
FF parasitics for every fast one. ``scripts/parasitics_ready.py`` runs
before it and after the sign-off timing run in ``signoff-layout``. It
passes only when that run left a report whose parasitics check passed and
whose only possible failure is slack, and when the hash of the DEF that the
run recorded equals the hash of the DEF of the database the ECO edits. A
crash, an ERROR verdict, a missing SPEF or parasitics of another layout
stop the step. ``make parasitics-bad`` shows six such broken runs failing
it and two sound ones passing.

A first try, timing the merged scenes on the earlier routed layout with
sign-off's own parasitics, matched sign-off within 0.1 ps for hold in every
mode and within 10 ps for slow-corner setup (the flow is the more
pessimistic). The same session's ``repair_timing -hold`` found the 242
endpoints under a 20 ps margin across all scenes, which showed that the
repair sees the test modes.

Results
-------

The flow's figures are its own stage reports (worst over the ten scenes);
sign-off's are ``signoff run --only slack`` on the same layout, worst over
all modes at the SS, TT and FF corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier hand-off (f19ce33)
     - This layout
   * - flow, setup at the last report
     - not comparable (scan_en free, -88 ps)
     - +57.0 ps
   * - sign-off, setup
     - +75.4 ps
     - +68.9 ps
   * - flow, hold at the last report
     - not comparable (functional mode only)
     - +15.5 ps
   * - sign-off, hold
     - +5.6 ps (shift, FF)
     - +15.9 ps (shift and capture, FF)
   * - sign-off, functional hold at FF
     - +16.2 ps
     - +16.4 ps
   * - hold buffers, share of cell area
     - 4.88 %
     - 3.91 %
   * - cell area (no taps or fill)
     - 6,095 um2
     - 5,841 um2

The flow's final setup and hold lie 11.9 ps and 0.4 ps from sign-off's, and
the ECO's own timing of the routed database with sign-off's parasitics, read
before its edits, gave +54.6 ps and +15.8 ps. The remaining setup gap is
pessimism of the flow at the slow corner; its cause was not traced.

The ECO found no violation to mend. With its 5 ps margins it inserted 25
hold buffers, resized 4 cells and routed 58 nets again, with no detailed
route marker.
