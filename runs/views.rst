Hand-off views
==============

``make views`` brings the ECO up to date and builds the hand-off views from
its final database (``results/asap7/dru/eco/6_final.odb``), merged GDS and
netlist. ``make views-build`` builds them from an existing ECO result alone.
``make views-check`` reads every view back in a fresh session and holds it
to the layout's DEF and GDS, the timing models to flat timing of the
netlist, and the hand-off constraints to the project's constraints as
sign-off reads them. ``make signoff`` runs that check among the project's own
checks.

The views are those of the release 1.1 run (``make signoff`` from commit
8d18840), built by its ``make views`` at six threads in under a minute from
the ECO database of the release 1.1 layout (244.836 x 124.2 um, 30,901 cells
in the netlist), and checked by its ``make views-check``. ``make
views-check-bad`` ran on a build of commit 91630f4, whose ECO DEF and netlist
are byte-equal to the release's, at three threads in 15 minutes.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/flow/views``
     - Made by
   * - GDS
     - ``dru.gds``
     - the flow's merged ``6_final.gds``, copied. The fakeram cells in it are
       empty, since the kit has no layout for them
   * - LEF abstract
     - ``dru.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with the layers above
       the top signal layer rewritten from the drawn supply shapes
   * - Liberty
     - ``dru_slow.lib``, ``dru_fast.lib``
     - ``write_timing_model``, one session for each corner with that corner's
       libraries alone, functional constraints without ``set_driving_cell``
   * - Netlist
     - ``dru.v``
     - the flow's ``6_final.v``, copied
   * - SPEF
     - ``dru_slow.spef``, ``dru_fast.spef``
     - ``extract_parasitics`` with the kit's rules file, in the session of
       each corner
   * - SDC
     - ``dru_<mode>_<corner>.sdc``, ten files
     - each mode (``func``, ``bist``, ``tap``, ``shift``, ``capture``) read at
       each corner on the database and SPEF as sign-off reads it after the
       tree, and written back with the sourced files inline and each
       ``at_mean_arrival`` budget replaced by the ``-reference_pin`` register
       that it chose
   * - Scan definitions
     - ``dru_scan.def``, ``dru_scan.txt``
     - the chains traced from ``scan_in`` to ``scan_out`` in the database:
       a SCANCHAINS section and a plain listing with each chain's ports,
       length, order, lockup latches, the clock tree of each segment and
       the pin settings of shift and capture

The abstract obstructs M1 to M7 over the whole die, because signal routing
and the macros use them throughout. M8 carries only the mesh, so its 22
obstructions are exactly the drawn straps, and the SoC can route between
them. The 45 M9 straps are the pins ``VDD`` (22, power) and ``VSS`` (23,
ground) and carry no obstruction.

The budgets of each clock count from the clock pin of the register whose
arrival lies nearest the clock's mean arrival at that corner, so the slow
and fast files of one mode may name different registers. No file sources
another, names the sign-off helper or reads an environment variable.

Each chain's listing gives the clock tree of every cell by its root: the
``clk`` port, or ``u_pclk_mux.u_mux`` for the pclk domain, which the test
clock mux feeds from ``clk`` while ``test_mode`` is 1. The settings are read
from the shift and capture constraints: ``test_mode`` 1 in both, ``scan_en``
1 in shift and 0 in capture, ``rst_n`` held at 1 in shift, with ``clk`` at a
10 ns period.

Readback
--------

.. list-table::
   :header-rows: 1

   * - View
     - Read back in
     - Held to
     - Tolerance
   * - LEF
     - the router, with the technology LEF
     - size and every pin shape against the DEF, use and direction of each
       pin, obstructions and pins of M1 to M9 against the GDS
     - none (database units)
   * - GDS
     - KLayout
     - top cell, outline layer, count of each placed master against the DEF
     - none
   * - Netlist
     - the router (flat timing session)
     - count of each master against the DEF, all cells linked
     - none
   * - SPEF
     - the router (flat timing session)
     - every driver annotated but those whose net has no load
     - none
   * - Liberty
     - the router, the model alone in a top of its own
     - setup and hold slack at each port and edge against flat timing of
       the netlist and SPEF, one corner a session
     - 2 ps
   * - SDC
     - the router, each mode at each corner on the netlist and SPEF, with no
       sign-off variable set and ``source`` refused
     - no file sourced, no helper and no environment in the text, the clocks
       of each mode, every command as the timer writes it back against the
       project's constraints read with the helper at the same corner
     - none
   * - Scan
     - own parser
     - DEF and listing against each other, a trace of the netlist, the
       stitching list of the flow and the two test mode constraints
     - none

The flat session reads the hand-off ``func`` constraints of its corner
without ``set_driving_cell`` and without the reference registers, so that it
counts the port delays from the clock edge at the port, as a top does for the
model. The model session reads the port constraints that the flat session
wrote out, with the design's 5 % derates. Both see an ideal input transition
and the 5 fF output load. The 2 ps tolerance covers the models' tables,
which are written to 0.01 ps and put 5 fF between their load points of 2.88
and 11.52 fF.

The first comparison read the model without derates and found every output
slower in flat timing, because the clock-to-output arcs of the models carry
no derate while their input checks carry the block's. Without the top's
derates the outputs read up to 25.9 ps more setup slack (``prdata[0]``) and
23.1 ps more hold slack (``scan_out[11]``) than flat timing at the slow
corner, and 13.6 and 13.1 ps at the fast corner, about 5 % of each path.
The inputs were unchanged. A top that sets the 5 % derates of the
constraints on the model, as sign-off requires, gets flat timing back, and
the check now reads the models so.

Results
-------

On the release 1.1 layout all 37 checks passed. The largest differences of
port slack between the model and flat timing, over setup and hold at both
edges, were these:

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Slow corner (ps)
     - Fast corner (ps)
   * - stream (``in_*``, ``out_*``)
     - 88
     - 0.89 (``out_disp[20]``)
     - 0.50 (``out_class[2]``)
   * - APB (``p*`` but ``pclk`` and ``presetn``)
     - 81
     - 0.49 (``prdata[8]``)
     - 0.36 (``prdata[8]``)
   * - scan (``scan_in``, ``scan_out``)
     - 32
     - 0.66 (``scan_out[6]``)
     - 0.43 (``scan_out[13]``)
   * - TAP (``tdi``, ``tms``, ``tdo``)
     - 3
     - 0.28
     - 0.25

The resets' recovery figures are compared as in release 1.0 and passed. On
the release 1.0 layout the same check had given 0.88 ps (slow) and 0.41 ps
(fast) at most.

Of the figures at each corner, 755 were compared. The others are untimed in
both flat timing and the model: ``pwdata[31:16]`` (never read), ``scan_en``
and ``test_mode`` (held by case analysis) and the falling edge of each
reset. The last three are the resets' removal, which the model lacks (see
below).

The layout checks found the abstract equal to the DEF (214 pins with 257
shapes) and to the GDS on M8 and M9 (no area in the difference), the GDS
and netlist equal to the DEF in the count of each of 232 masters (22 of them
physical only and absent from the netlist), and 4 drivers without
parasitics, each driving nothing. The ten SDC files source no file, name no
helper and read no environment; they read at both corners, with 412 port
delays in ``func``, ``bist`` and ``tap`` and 414 in ``shift`` and
``capture``, every one from a reference register, and gave the same commands
as the project's constraints read with the helper. The 16 scan chains hold
567 to 568 flops each, 9,085 in all, with 12 lockup latches, 4 in chain 8
and 8 in chain 9 (74 in release 1.0).

On the layout before the scan chains were made to start on a ``clk`` flop,
the check failed at one port: ``scan_in[9]`` led to a ``pclk`` flop, so its
path was a ``clk`` to ``pclk`` crossing timed by the crossing's
``set_max_delay -ignore_clock_latency``, which a timing model cannot carry.
The model read 467.7 ps of setup slack against 343.8 ps in flat timing at
the slow corner (80 ps apart at the fast corner). Every chain now starts and
ends on a ``clk`` flop, and the port agrees.

Bad inputs
----------

``make views-check-bad`` breaks one view at a time in a copy of the views
folder and runs the whole check on it. Each must fail at the check named.
On the views of the release 1.1 layout all 17 copies were caught, as they
were on those of release 1.0, and failed at the checks below.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Failed at
   * - ``lef_pin_moved``
     - ``in_left[0]`` moved up 24 nm in the LEF
     - lef pins
   * - ``lef_size``
     - LEF width less 54 nm
     - lef size
   * - ``lef_strap_missing``
     - one M8 obstruction removed
     - lef M8
   * - ``lef_supply_use``
     - ``VDD`` made a signal pin
     - lef pins, lef supply pins
   * - ``gds_top_renamed``
     - top cell renamed
     - gds top cell
   * - ``lib_input_setup``
     - setup of ``in_left[0]`` raised 5 ps, slow model
     - liberty slow
   * - ``lib_output_delay``
     - clock to ``out_disp[0]`` 5 ps longer, fast model
     - liberty fast
   * - ``lib_hold_dropped``
     - hold arc of ``paddr[0]`` removed, slow model
     - liberty slow
   * - ``spef_net_dropped``
     - parasitics of the net ``out_disp[0]`` removed, slow SPEF
     - spef slow, liberty slow
   * - ``netlist_cell_dropped``
     - ``scan_in_buffer_3`` removed from the netlist
     - netlist cells, scan netlist, liberty slow and fast
   * - ``scan_def_swapped``
     - two cells of chain 4 swapped in the DEF
     - scan def
   * - ``scan_mode_setting``
     - ``scan_en`` 0 in shift in the listing
     - scan shift settings
   * - ``scan_lockup_tree``
     - clock tree of the first lockup latch on the ``clk`` tree changed in
       the listing
     - scan stitching, clock trees, segments
   * - ``sdc_file_dropped``
     - ``dru_shift_fast.sdc`` removed
     - sdc files, sdc shift
   * - ``sdc_helper_sourced``
     - ``clk`` budgets of ``dru_func_slow.sdc`` taken from the sign-off
       helper, which the file sources
     - sdc files, sdc func, and the layout, SPEF and Liberty groups
   * - ``sdc_budget_unresolved``
     - reference register of the ``clk`` budgets removed from
       ``dru_tap_fast.sdc``
     - sdc tap
   * - ``sdc_mode_unresolved``
     - ``scan_en`` case analysis of ``dru_func_fast.sdc`` put under a test
       of the sign-off mode variable
     - sdc files, sdc func, liberty fast

``sdc_helper_sourced`` also stops the flat session at the slow corner, which
reads that file, so the groups that need its figures report that they could
not be compared. ``sdc_mode_unresolved`` also fails the model comparison at
the fast corner, whose flat session reads that file with ``scan_en`` left
free.

The first run of these let ``spef_net_dropped`` through the SPEF check,
which took a driver of an output port for one that drives nothing, and an
earlier copy that removed a sourced file from the copied constraints folder
failed only as a whole, since the missing figures of the flat session
stopped the comparison before the constraints were looked at. The check now
counts a port as a load, and runs each group of checks on its own, so that
both copies fail where they were broken.

Not compared
------------

- The models are compared at one point of their tables each (ideal input
  transition, 5 fF load), and for the functional mode alone. No model is
  written for the other modes.
- The models have no removal arcs for ``rst_n``, ``presetn`` and
  ``trst_n``, because the constraints leave removal from them untimed. Their
  own bound, a ``set_max_delay -ignore_clock_latency``, ignores the clock
  tree, which an arc of the model includes, so their recovery is compared
  against their own clock with an input delay of 0.
- The two SPEF files come from the one set of extraction rules of the kit.
  They differ only on two nets, by under 0.001 fF and 0.03 ohm, which the
  two sessions extracted slightly differently. Neither is compared with the
  parasitics of sign-off.
- The GDS is compared on its top cell, outline, placed cells and the M8 and
  M9 shapes, not by an XOR of every layer against the DEF. Cut and implant
  layers of the abstract are not compared, and the abstract has no antenna
  data.
- The reference register of each budget is the one that the sign-off
  helper chooses, and the check holds the hand-off constraints to that
  choice without judging it. The registers belong to the layout that the
  files were written from, so the files are written again for any other.
- No timing of the scan modes is compared. With the kit's stock Liberty
  files, which the check reads, the registers behind the clock gates are
  untimed in shift, as the integration notes describe in their section on
  hand-off views.
- The scan DEF is read by the project's own parser, not by a test tool.
