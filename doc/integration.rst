============================================
Disparity refinement unit: integration notes
============================================

The block is delivered as one flat hard macro, ``dru``, a rectangle about
twice as wide as tall with its stream input on the west edge, its output on
the east edge, the APB slave on the south edge, and clocks, resets, TAP and
scan on the north edge. Signals use M1 to M7 and the block's power mesh uses
M8 and M9, so the SoC does not route over it. The outline is an
estimate (about 242 x 121 um) until synthesis gives the cell area, and the
LEF view gives the final figure.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 1.125 GHz
     - core clock, and the scan clock at 100 MHz in the scan modes
   * - ``pclk``
     - 250 MHz
     - APB clock
   * - ``tck``
     - 50 MHz
     - TAP clock

The three clocks are asynchronous to each other, and the block synchronizes
every crossing itself. Its constraints carry 27 ps of setup and 8 ps of hold
uncertainty on every clock, which the SoC's jitter must fit within. The
``pclk`` domain is clocked from ``clk`` when ``test_mode`` is 1, so ``pclk``
may stop in the scan modes. The port budgets below are written against the
mean arrival of each clock at the block's port registers, and the Liberty
views include the block's clock insertion delay in their arcs.

Resets
======

``rst_n``, ``presetn`` and ``trst_n`` are active low, asserted
asynchronously, and must each stay low for at least 200 ns. They may be
asserted and released in any order. ``rst_n`` and ``presetn`` are
synchronized inside the block, so their release needs no timing. ``trst_n``
clears the TAP directly, so that the controller moves on the first rising
``tck`` edge after release. Its release must either meet the TAP flops'
recovery and removal times against that edge, or happen while ``tms`` is 1,
which keeps the controller in Test-Logic-Reset whatever the edge does. The
specification's section on resets gives what each reset does alone.

Port budgets
============

Every port is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and to drive a
5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 36 12 26 26

   * - Ports
     - Clock
     - Input delay outside
     - Output delay outside
   * - ``in_*``
     - ``clk``
     - 355 ps
     -
   * - ``out_*``
     - ``clk``
     -
     - 445 ps
   * - APB
     - ``pclk``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_*``, ``test_mode`` in the scan modes
     - ``clk``
     - 5 ns
     - 5 ns
   * - ``tms``, ``tdi``
     - ``tck``
     - 10 ns
     -
   * - ``tdo``
     - ``tck``
     -
     - 10 ns, against the falling edge

``test_mode`` is static in every mode. ``scan_en`` is static in function and
changes only between shift and capture.

TAP and IDCODE
==============

The TAP is a private 1149.1 controller without a boundary-scan register. It
can be placed on the SoC's TAP chain or behind a TAP linker. Its IDCODE is
the 32-bit parameter ``IDCODE`` of ``dru``, with a default of
``32'h0D4A_7001``. Bit 0 must be 1. The default carries no manufacturer code
(bits [11:1] are 0), so the SoC team supplies its own value, which is fixed
when the hand-off views are built.

BIST through the TAP
--------------------

BIST needs ``clk`` running at speed and ``rst_n`` high. It stops the stream
for its duration, and the core restarts at the next SOF afterwards. A run
goes as follows:

1. Reset the TAP with ``trst_n``, or with five ``tck`` cycles with ``tms``
   at 1.
2. To test only some macros, load TEST_SETUP (instruction ``1010``) with a
   10-bit mask, bit ``i`` for macro ``i``. It resets to all ones.
3. Load BIST_CTRL (instruction ``1000``) and shift in a 1. The run starts at
   Update-DR.
4. Wait at least 2,560 core cycles (2.3 us, about 115 ``tck`` cycles), then
   load BIST_STATUS (instruction ``1001``) and shift out its 30 bits.
   Repeat the read until DONE (bit 1) is 1.
5. FAIL (bit 2) 0 means every selected macro passed. Otherwise bits [6:3]
   give the first failing macro, [14:7] its address, [17:15] its march
   element and [29:18] the count of failing reads.

The macro numbers and the status fields are defined in the interface
specification.

Scan
====

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, whose
lengths are within four flops of each other. Shift runs at 100 MHz on
``clk`` with ``test_mode`` 1 and ``scan_en`` 1, and capture with
``test_mode`` 1 and ``scan_en`` 0. In test mode the ``pclk`` domain runs on
``clk`` and every domain reset comes from ``rst_n`` directly, so ``rst_n``
must be held high during shift and capture unless a pattern resets the
block. The first two stages of each reset synchronizer and the TAP's flops
are not on chains. Chains invert at each flop whose inverted output feeds the
next scan input, and lockup latches sit where a chain passes from one clock
tree to another. The scan definitions handed over give each chain's order,
length and inversion.

Power and bumps
===============

The block has one supply pair, VDD and VSS, and no power domains. The mesh
on M8 and M9 is fed from bumps at a 50 um pitch, with VDD and VSS alternating
in a checkerboard, each bump landing on the M9 straps under its pad. The
block's own static drop, from its bumps to its cells, is held within 2.4% of
the supply at the measured load, which is 3% at 1.25 times that load. The
drop ahead of the bumps (package and SoC) adds to it and must be budgeted by
the SoC.

The macros count at the specification's 2.0 mW per ``fakeram_256x128`` and
1.2 mW per ``fakeram_256x64``, 15.2 mW in all. The block's total power comes
from the sign-off power analysis at the typical corner with the activity
of the testbench's workload run: 34.7 mW with the dense-scene stream and
30.4 mW with all ten macros under BIST (whole sign-off of the hand-off
layout, recorded in runs/). The macro figures are the specification's, so
both totals are estimates for the macros' share.

Views
=====

``make views`` builds the hand-off views from the routed database after the
ECO, into ``build/flow/views``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - the routed block, merged with the kit's standard cells. The kit has no
       layout for the fakeram macros, so the GDS refers to them by name, and
       their LEF stands for them
   * - LEF
     - abstract of the block: outline, pins with their layers, and
       obstructions
   * - Liberty
     - one view for the slow corner and one for the fast corner, each written
       in a session of its own. The macros' arcs come from their
       typical-only views, so the macro paths are estimates
   * - Netlist
     - final Verilog netlist, with scan chains and lockup latches
   * - SPEF
     - extracted parasitics of the final layout (ASAP7 has one set of RC
       rules for both corners)
   * - SDC
     - the constraints folder with one file for each mode: ``func``,
       ``bist``, ``tap``, ``shift`` and ``capture``, and the flow's own
       written SDC of the functional mode
   * - Scan definitions
     - ``scan_chains.txt``: the order of the flops and lockup latches in each
       of the 16 chains, from which length and inversion follow
