Scan enable in the capture mode
===============================

``scan_en`` enters on the west edge and reaches the scan enable (SE) of
every scan flop and the test enable (SE) of every clock gate through its own
tree of buffers and inverters, with the hold buffers that the flow placed
on it. Until now every mode held it by case analysis, so its paths and the
slew at those pins were never timed by sign-off. The capture constraints now
leave it free, and ``scan_clock.tcl`` gives it the scan port budget: 5 ns
late and 0 early against the 10 ns scan clock, from the clock's mean
arrival. Shift still holds it at 1.

What is timed
-------------

``make scan-enable`` runs ``scripts/scan_enable.py``. For each of the SS and
FF corners it starts one session of the router's timer on
``flow/scan_enable.tcl``, which reads the final DEF, the kit's LVT, RVT and
SLVT Liberty of that corner with the macro views, the corner's parasitics
from a sign-off timing run and the capture constraints, as sign-off reads
them (propagated clocks, on-chip variation). The session takes the worst
late and early path from ``scan_en`` to the SE pin of every scan flop
(``SDF*``) and clock gate (``ICG*``), and the slew at each such pin. The script then holds each slew to the
``max_transition`` of pin SE in the corner's Liberty (320 ps for every cell
used).

The check fails when the sign-off run has no parasitics of the very DEF
(its recorded hash must equal the file's), when a file, a session or a line
of its output is missing or cannot be read, when a driver in the cone of
``scan_en`` has no parasitics, when ``scan_en`` is constant or reaches no
enable pin or misses any of them, when a setup or hold slack is negative,
and when a slew is over its limit.

Release 1.1
-----------

The release 1.1 layout (``dru_eco.def``, sha256 1a14209eab23) was checked
with the parasitics of its release sign-off run (``signoff/dru`` of that
build, SIGNOFF PASS) and the current capture constraints. The build is the
release run's, from a clean clone of commit 8d18840, and ``R`` below stands
for that clone's build link:

.. code-block:: sh

   make scan-enable SCAN_ENABLE_RUN=$R/signoff/dru SCAN_ENABLE_DEF=$R/flow/dru_eco.def \
     SCAN_ENABLE_MACRO_LIBERTY="$R/views/fakeram_256x128.lib $R/views/fakeram_256x64.lib"

It passed with no findings. Every one of the 9,085 scan flops and 74 clock
gates is reached at both corners. Arrival times are as the timer gives them,
so they include the 5 ns budget (late) or 0 ns (early) and the clock's mean
arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1, SS
     - 1.1, FF
   * - pins reached (scan flops, clock gates)
     - 9,085, 74
     - 9,085, 74
   * - latest arrival, scan flops (ns)
     - 6.5275
     - 5.7782
   * - setup slack, scan flops (ns)
     - +3.6242
     - +4.3107
   * - setup slack, clock gates (ns)
     - +3.7671
     - +4.3839
   * - earliest arrival, scan flops (ns)
     - 0.3617
     - 0.2116
   * - hold slack, scan flops (ns)
     - +0.0725
     - +0.0288
   * - hold slack, clock gates (ns)
     - +0.2470
     - +0.1234
   * - worst slew at an SE pin (ns, limit 0.320)
     - 0.1595
     - 0.0855

The latest arrival is at ``u_front.u_classify.cls_sol$_SDFF_PP0_/SE`` and
the worst setup slack at ``u_front.u_classify.cls_island[0]$_SDFFE_PP0P_/SE``
at both corners, 1.22 ns (SS) after the port pin. The worst hold is at
``u_front.u_window.g_bank[1].entries[161]$_DFF_P_/SE`` at SS and at
``u_front.u_ingress.port_sol$_DFF_P_/SE`` at FF, whose path from the port
takes 55 ps. The worst slews are at SDFHx1 inputs in
``u_back.u_run_tables.g_macro[*].u_arbiter``. Among the clock gates,
``u_mbist.u_march_gate.u_icg`` has the latest arrival and
``u_back.u_run_tables.g_macro[4].u_arbiter.u_data_gate.u_icg`` the
tightest hold.

``signoff run --only slack,electrical`` on the same layout with the current
constraints (a copy of the configuration whose files point at the release
1.1 build) passed both checks. Its capture mode now has its worst setup on
the ``scan_en`` path (+3.6229 ns SS, +4.3106 ns FF). Its worst capture hold
(+37.9 ps SS, +17.1 ps FF) lies on other paths, and its ``scan_en`` paths
hold by +71.5 ps (SS) and +28.9 ps (FF). Over all 18,318 late and early ends
of ``scan_en`` its slacks are 0.6 to 2.0 ps below this check's at SS and
within 0.4 ps at FF, on parasitics that differ only in their header. The gap comes from the port
budget's reference: the router's timer gives the ``clk`` port's driving
cell 0.8 ps less delay and so picks another register as nearest the mean
arrival, 1.2 ps earlier. The capture mode therefore carries the path at
release 1.1 with a wide setup margin, a hold margin above the 15 ps goal
at both corners, and slews under half the limit.

Bad inputs
----------

``make scan-enable-bad`` (``tests/scan_enable_bad.py``) runs the check on the
unbroken inputs and on eight broken copies. Each copy must fail with a
finding that the unbroken run does not have. On the release 1.1 inputs the
unbroken run passed and all eight were caught:

.. list-table::
   :header-rows: 1

   * - Copy
     - Finding
   * - late budget of the whole period
     - setup slack -1.3758 ns (SS)
   * - early budget 1 ns ahead of the clock
     - hold slack -0.9275 ns (SS)
   * - ``scan_en`` held at 0 again
     - no enable pin reached
   * - an unknown SDC command
     - timer session failed
   * - 1 pF more on one net that drives SE pins
     - slew 5.3632 ns over 0.320 ns (SS, 338 pins)
   * - no FF parasitics
     - parasitics missing
   * - DEF with the loads of ``scan_en`` cut, run unchanged
     - the run did not read this layout
   * - the same DEF with a run that records it
     - no enable pin reached

Not covered
-----------

Only the SS and FF corners are checked here. The TT corner is timed by
sign-off alone. The slew is read at the SE pins, not inside the tree,
which sign-off's electrical check covers. Capacitance and fanout limits
are left to that check too. The figures are the router's timer's, 2 ps
optimistic at SS against sign-off as described above, so a margin under
that needs sign-off's own figure.

Release 1.2
-----------

On the release 1.2 layouts, with the parasitics of their own whole
sign-off runs (``make signoff`` of the base and of revision 2), the check
passed on both. The base gave:

.. code-block:: text

   corner pins                 reached  late ns  setup ns  early ns  hold ns  slew ns  limit ns
   SS     scan flop SE       9085/9085   6.4359    3.7195    0.3844   0.0567   0.1566    0.3200
   SS     clock gate SE          74/74   6.3310    3.7641    0.5181   0.3260   0.1467    0.3200
   FF     scan flop SE       9085/9085   5.7650    4.3347    0.2261   0.0231   0.0832    0.3200
   FF     clock gate SE          74/74   5.7008    4.3681    0.2937   0.1654   0.0735    0.3200

Revision 2 routes none of the ``scan_en`` tree again, and its figures lie
within 1 ps of these (hold at FF +22.3 against +23.1 ps, from the changed
coupling of rerouted neighbours). The sign-off command's capture mode timed
the same paths in both runs
(``slack`` passed, 105 of 105 items), so the capture mode carries them and
no own check has to stand in for it.
