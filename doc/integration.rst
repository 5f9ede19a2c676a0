============================================
Disparity refinement unit: integration notes
============================================

The disparity refinement unit is delivered as one flat hard block, ``dru``,
with its stream input on the west edge, its output on the east edge, the APB
slave on the south edge, and clocks, resets, TAP and scan on the north edge.
Its function, ports and registers are defined in the specification and the
interface specification. The delivered layout is the 1.25 GHz grade of
revision 2 (specification, section Speed grade), a full-mask part built
from its own RTL, which carries the function of revision 2. It keeps
release 1.2's die, so it takes the same place in the SoC floorplan. The grade is a property of the part. The ID register and the
IDCODE hold revision 2's values and do not give the grade, which the SoC's
own part number must carry. The square derivative for a square slot and
the line-buffer derivative are described in sections of their own. Unless a
figure names another run, it was measured on the 2:1 part's hand-off layout
of release 1.8 by its recorded sign-off run (run r20 of the runs table) and
that run's own checks, and the pin and scan figures are read from that
layout's final DEF.

Outline and layers
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die
     - 244.836 x 124.200 um (30,408.6 um²)
   * - Core
     - 240.84 x 120.42 um, its lower left corner at (1.998, 1.890) um
   * - Utilization of the core
     - 53.60%, with 9,831 um² of macros and 116.6 um² of spare cells
   * - Macros
     - ten, in a row against the north edge of the core, from
       y = 38.112 um up
   * - Signal routing
     - M2 to M7
   * - Signal pins
     - M4 on the west and east edges, M5 on the north and south edges
   * - Supply mesh
     - M8 and M9, with the supply pins on M9

The block uses every layer up to M7 over its whole area, and the LEF
abstract obstructs M1 to M7 across the die, so the SoC cannot route over the
block on those layers. On M8 the abstract obstructs only the mesh straps and
their vias, which leaves a 6.0 um gap between strap pairs for the SoC's
routing. M9 holds the block's supply pins (see Power).

Pins
====

Every signal pin is a fixed 24 x 84 nm shape at the die edge. Along each
edge the ports follow one another in name order, with bus bits in ascending
order. Positions are pin centres, measured along the edge from the die's
lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 11 8 47 20 14

   * - Edge
     - Layer
     - Ports, in order along the edge
     - Span (um)
     - Pitch (um)
   * - West
     - M4
     - from the south: ``in_boundary[1:0]``, ``in_eof``, ``in_eol``,
       ``in_left[23:0]``, ``in_right[23:0]``, ``in_sof``, ``in_sol``,
       ``in_valid`` (55 pins)
     - y 2.988 to 121.212
     - 2.19
   * - East
     - M4
     - from the south: ``out_class[3:0]``, ``out_disp[23:0]``, ``out_eof``,
       ``out_eol``, ``out_sof``, ``out_sol``, ``out_valid`` (33 pins)
     - y 2.460 to 37.548
     - 1.10
   * - South
     - M5
     - from the west: ``paddr[11:0]``, ``penable``, ``prdata[31:0]``,
       ``pready``, ``psel``, ``pslverr``, ``pwdata[31:0]``, ``pwrite``
       (81 pins)
     - x 86.412 to 158.412
     - 0.90
   * - North, west part
     - M5
     - from the west: ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``,
       ``tck``, ``tdi``, ``tdo``, ``test_mode``, ``tms``, ``trst_n``
       (25 pins)
     - x 4.956 to 51.996
     - 1.96
   * - North, east part
     - M5
     - from the west: ``pclk``, ``presetn``, ``scan_out[15:0]`` (18 pins)
     - x 219.324 to 240.204
     - 1.23

The output pins lie below the macro row (y = 38.112 um), level with the
corridor under the row that carries the stream east. The north pins lie over
the zones west and east of the macros, none over a macro.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Clock
     - Frequency
     - Use
   * - ``clk``
     - 1.25 GHz, 100 MHz in the scan modes
     - core clock and scan clock
   * - ``pclk``
     - 250 MHz
     - APB clock, not used in the scan modes
   * - ``tck``
     - up to 50 MHz
     - TAP clock, may stop at 0 in any state

The three clocks are asynchronous to each other, and the block synchronizes
every crossing itself. Its constraints carry 27 ps of setup and 8 ps of hold
uncertainty on every clock, which the SoC's jitter must fit within. With
them the worst slack of the hand-off layout over every mode and corner is
+78.0 ps in setup (at SS) and +18.0 ps in hold (at FF), against the
grade's goals of 40 ps and 15 ps. When ``test_mode`` is 1 the ``pclk``
domain runs on ``clk``, so ``pclk`` may stop in the scan modes.

The ``clk`` tree ends in BUFx6f leaves. Registers that load only on some
cycles are clocked through 204 clock gates (the kit's ICGx1), 129 of them
the window's pair gates, whose banks are listed in the specification,
sections Clock gating and Low-power revision. The test enable of
every gate is ``scan_en``. The ten macros are clocked ahead of the registers
that drive them, from a tap on the part of the tree that no gate can stop.
The specification bounds this advance to 80 to 120 ps at SS at the macro's
clock pin. The clock tree stage placed it at 83.4 to 113.7 ps, with a
delay cell ahead of ``u_sram_rt2_even`` alone. Each macro's clock tap, with
its buffer and any delay cells, stands over a core VDD strap at least 2.7 um
along its row from every other clock driver, because clock drivers packed
side by side in a row had set the worst static drop of release 1.2.

Insertion delay
---------------

The insertion delay is the mean arrival of the clock at the block's
registers, measured from the clock pin with the extracted parasitics of the
final layout. The macros' clock pins are not counted in the mean, nor are
the registers of a clock gate that a mode holds off, which are those of the
disparity window in the ``bist`` mode.

.. list-table:: Insertion delay (ps)
   :header-rows: 1
   :widths: 19 27 18 18 18

   * - Clock
     - Modes
     - SS
     - TT
     - FF
   * - ``clk``
     - ``func``, ``tap``
     - 306.1
     - 227.0
     - 183.6
   * - ``clk``
     - ``bist``
     - 306.9
     - 228.7
     - 185.7
   * - ``clk``
     - ``shift``, ``capture``
     - 305.9
     - 227.0
     - 183.7
   * - ``pclk``
     - ``func``, ``bist``, ``tap``
     - 174.7
     - 130.9
     - 107.1
   * - ``tck``
     - every mode
     - 144.4
     - 108.3
     - 88.3

Over every clock, mode and corner, the earliest and latest register of one
clock lie at most 30.6 ps apart. No register on a port path lies more than
11.6 ps from its clock's mean in the ``capture`` mode, where ``scan_en``
makes every scan flop a port register, or more than 11.5 ps in the
other modes. The worst clock pin slew at the typical corner is 27.4 ps.

Port budgets
------------

The budgets below are the time left to the SoC outside the block. They count
from the clock edge as it reaches the block's registers, at the mean arrival
above, and not from the edge at the clock pin. The hand-off constraints give
this edge, for each mode and corner, as the clock pin of the register whose
arrival lies nearest the mean (``-reference_pin``). A top whose clock tree
balances its own registers with the block's registers, taking the insertion
delay as the latency of the block's clock pin, has exactly these budgets. A
top that balances its registers with the block's clock pin instead gains the
insertion delay on the input budgets and loses it on the output budgets and
on input hold. The Liberty views include the insertion delay in their arcs,
so a top timed with them sees either case correctly.

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output drives
5 fF in the block's own timing. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 16 14

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Modes
   * - ``in_*``
     - ``clk``
     - 355 ps
     -
     - ``func``, ``bist``, ``tap``
   * - ``out_*``
     - ``clk``
     -
     - 445 ps
     - ``func``, ``bist``, ``tap``
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``;
       ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 2.0 ns
     - 2.0 ns
     - ``func``, ``bist``, ``tap``
   * - ``scan_in``, ``scan_en``, ``test_mode``; ``scan_out``
     - ``clk``
     - 400 ps
     - 400 ps
     - ``func``, ``bist``, ``tap``
   * - every stream, APB and scan port, and ``rst_n`` in capture
     - ``clk``
     - 5 ns
     - 5 ns
     - ``shift``, ``capture``
   * - ``tms``, ``tdi``
     - ``tck``
     - 10 ns
     -
     - every mode
   * - ``tdo``
     - ``tck``, falling edge
     -
     - 10 ns
     - every mode

``test_mode`` is static in every mode. ``scan_en`` is 0 in the functional
modes and changes only between shift and capture.

Resets
======

All three resets are active low and asserted asynchronously, and each must
stay low for at least 200 ns. They may be asserted and released in any order.
``rst_n`` and ``presetn`` pass through a reset pipeline in their own domain,
so their release needs no timing against the clock. The domain enters reset
at the second edge of its clock after the pin falls and leaves it at the
fourth edge after the pin rises, so its clock must run while the reset is
held. The 200 ns covers the longest term, in which the APB domain sees the
core reset and abandons a commit in flight within three ``pclk`` edges
(12 ns). The TAP adds no term, since the BIST engine ignores a start request
raised before its reset ended, so ``tck`` may stop during a reset.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Reset
     - Domain
     - Effect when asserted alone
   * - ``rst_n``
     - ``clk``
     - The datapath, scheduler, selectors, active configuration, status and
       BIST engine are reset. The output is invalid, and input is dropped
       until the first SOF after release. A BIST run is aborted. The APB
       registers, the shadows and the TAP keep their state.
   * - ``presetn``
     - ``pclk``
     - The APB registers and shadows are reset, and ``pready`` is 0 until
       the domain leaves reset. The core keeps its active configuration and
       keeps streaming.
   * - ``trst_n``
     - ``tck``
     - The TAP enters Test-Logic-Reset with IDCODE selected and the
       TEST_SETUP mask at all ones. A BIST run continues.

``trst_n`` clears the TAP's flops directly, so that the controller moves on
the first rising ``tck`` edge after release. Its release must either meet
the TAP flops' recovery and removal times against that edge, or happen while
``tms`` is 1, which holds the controller in Test-Logic-Reset whatever the
edge does.

In test mode the ``clk`` and ``pclk`` domains both take ``rst_n`` directly,
and ``presetn`` must be held high. The specification defines the resets in
its section on resets, and the interface specification gives the first
accesses after each release in its section on requests that meet.

Registers
=========

The APB3 slave has eight 32-bit registers from offset 0x000 to 0x01C, with
no wait states and ``pslverr`` on a refused access. The register map, its
reset values and the commit protocol are defined in the interface
specification, section APB registers. The ID register (offset 0x000) of the
delivered layout reads 0x4452_5502, the value of revision 2, as release
1.2's revision 2 layout does. Revision 1 reads 0x4452_5501.

TAP and BIST
============

The TAP is a private IEEE 1149.1 controller without a boundary-scan
register. It can be placed on the SoC's TAP chain or behind a TAP linker.
``tdo`` is 0 outside Shift-IR and Shift-DR and has no tri-state, so a shared
TDO line needs a multiplexer at the SoC. The instruction register is 4 bits
wide, and the IDCODE register holds the ``IDCODE`` parameter of ``dru``,
whose default is ``32'h1D4A_7001`` in revision 2 and ``32'h0D4A_7001`` in
revision 1. The delivered layout is revision 2 and returns 0x1D4A_7001,
whichever grade it is. The default carries no manufacturer code, so the SoC
team supplies its own value and the block is rebuilt with it. The instructions and the BIST_STATUS
fields are defined in the interface specification, section TAP.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Instruction
     - Code
     - DR bits
     - Use
   * - IDCODE
     - 0001
     - 32
     - selected in Test-Logic-Reset
   * - BIST_CTRL
     - 1000
     - 1
     - a 1 at Update-DR starts BIST
   * - BIST_STATUS
     - 1001
     - 30
     - BIST result, read only
   * - TEST_SETUP
     - 1010
     - 10
     - macro mask, bit ``i`` for macro ``i``, all ones after reset
   * - BYPASS
     - 1111 and every other code
     - 1
     -

Registers shift bit 0 first, the instruction register included, and ``tdo``
changes on the falling edge of ``tck``. From Run-Test/Idle, an instruction
is loaded with ``tms`` 1, 1, 0, 0, then the four code bits on ``tdi`` with
``tms`` 0, 0, 0, 1, then ``tms`` 1, 0. A data register of n bits is scanned
with ``tms`` 1, 0, 0, then n bits with ``tms`` 1 on the last bit only, then
``tms`` 1, 0. Both end in Run-Test/Idle.

BIST needs ``clk`` at speed, ``rst_n`` high, ``test_mode`` 0 and
``scan_en`` 0. It stops the stream for its duration: input is dropped, the
output is held invalid and the lines in flight are abandoned. The core
restarts at the next SOF afterwards. A run goes as follows.

1. Reset the TAP with ``trst_n``, or with five ``tck`` cycles with ``tms``
   at 1, and go to Run-Test/Idle with ``tms`` 0.
2. To test only some macros, load the instruction TEST_SETUP (``tdi`` 0, 1,
   0, 1 in shift order), then shift the 10-bit mask through the data
   register. The mask is taken at Update-DR.
3. Load the instruction BIST_CTRL (``tdi`` 0, 0, 0, 1) and shift a single 1
   through the data register. The run starts at the falling edge of ``tck``
   in Update-DR, so ``tck`` may stop there. A start made while ``rst_n`` is
   low or just after it rises is ignored. The interface specification gives
   that window in its section on requests that meet.
4. Wait at least 2,564 ``clk`` cycles (2.051 us at 1.25 GHz, about 103
   ``tck`` cycles).
5. Load the instruction BIST_STATUS (``tdi`` 1, 0, 0, 1) and shift out the
   30 bits of the data register. Repeat the data register scan, which
   captures the status afresh each time, until DONE (bit 1) is 1.
6. FAIL (bit 2) at 0 means that every selected macro passed. Otherwise
   bits [6:3] give the first failing macro, [14:7] its address, [17:15] its
   march element and [29:18] the count of failing reads.

The macro numbers and the wrapper instance of each macro are listed in the
specification, section BIST.

Scan
====

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Both
scan modes run ``clk`` at 100 MHz with ``test_mode`` at 1, ``presetn`` high
and ``pclk`` unused, and give every stream, APB and scan port half the period
(5 ns) outside the block.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Mode
     - ``scan_en``
     - ``rst_n``
     - Notes
   * - ``shift``
     - 1
     - 1
     - ``rst_n`` held released
   * - ``capture``
     - 0
     - data
     - ``rst_n`` resets the ``clk`` and ``pclk`` domains directly, and a
       pattern may pulse it

The chains hold every flop except the first two stages of each reset
pipeline and the TAP's flops. The kit's scan flop has only an inverted
output, so every flop inverts the bit that it passes on, and a chain with an
odd number of flops inverts. Lockup latches (``DLLx1``) stand wherever a
chain passes between the ``clk`` tree and the tree of the ``pclk`` domain,
which the test clock mux (``u_pclk_mux.u_mux``) feeds from ``clk``. A latch
adds no shift cycle, so a chain takes as many shift cycles as it holds
flops. In shift every clock gate is open through its test enable, so every
flop shifts at each ``clk`` edge. In capture each gate follows its functional
enable.

.. list-table:: Chains of the hand-off layout
   :header-rows: 1
   :widths: 40 20 20 20

   * - Chains
     - Flops
     - Lockup latches
     - Inverting
   * - 0, 2, 4, 6, 7, 11, 13, 15
     - 574 each
     - 0
     - no
   * - 1, 3, 5, 12, 14
     - 573 each
     - 0
     - yes
   * - 8
     - 573
     - 4
     - yes
   * - 9
     - 574
     - 10
     - no
   * - 10
     - 573
     - 2
     - yes

In all, 9,177 flops and 16 lockup latches are on chains, and 153 of the
flops belong to the ``pclk`` domain. Every chain starts and ends on a
``clk`` flop. A full load takes 574 shift cycles. The longest hop between
neighbours on a chain is 18.74 um. The spare cells are on no chain.

The build of the hand-off views traces the chains in the final database
and writes the scan definitions in two forms: a DEF file with a SCANCHAINS
section, and a plain listing with each chain's ports, flop and latch counts
and inversion, its segments with their clock trees, every cell in shift
order with its polarity, and the pin settings and clock period of shift and
capture.

Spare cells
===========

The layout holds 64 clusters of 17 spare cells each and four groups of four,
1,104 cells and 116.6 um² in all, so that a later change of function needs
only metal and via masks. The layout flow places the clusters among the
registers after global placement: 19 in the west zone, 22 in the corridor
under the macro row, 16 in the channels between the macro columns and 7 in
the east zone. Each cluster lies within a box of at most 4.48 x 1.62 um. The
plan is that of the grade (specification, section Spare cells), which holds
every register within 30 um (Manhattan) of a complete cluster with any one
cluster used. On the hand-off layout every register is within 19.66 um of
a complete cluster, and within 23.17 um with the worst single cluster
(cluster 28) used. The cells are fixed and named ``spare_NN_<cell>_<i>`` (for
example ``spare_32_invx1_1``), with the tie cells ``spare_NN_tielo`` and
``spare_NN_tiehi``, where ``NN`` is the cluster from 00 to 63. The picture
below shows the clusters on the hand-off layout.

.. image:: spares.png
   :width: 600

.. list-table:: Cells of one cluster, all of the kit's low-Vt flavour
   :header-rows: 1
   :widths: 50 50

   * - Cell
     - Count
   * - INVx1, NAND2x1, NOR2x1
     - 2 each
   * - BUFx2, HB1xp67, NAND3x1, NOR3x1, AO21x1, OA21x2, AOI22x1, XOR2x1
     - 1 each
   * - DFFHQNx1
     - 1
   * - TIELOx1, TIEHIx1
     - 1 each

Every input of an unused spare is tied to its cluster's TIELO cell (net
``spare_NN_low``) and every output is open. The TIEHI cell is left
unconnected for a change that needs a constant 1. The flop's clock pin is a
sink of a free-running branch of the ``clk`` tree, with no clock gate ahead
of it, so a change can use the flop without adding a sink to the tree. The
flop has no scan twin and is on no chain, so scan neither loads nor observes
it once a change puts it to use.

A group holds two DFFHQNx1 flops, an HB1xp67 delay cell and a TIELO cell,
for a new control bit of the APB registers or a new state bit of the TAP on
its own clock. Two groups (``spare_pclk0_*``, ``spare_pclk1_*``) stand at the
APB registers, with their flops on the ``pclk`` net after the test-mode
multiplexer, and two (``spare_tck0_*``, ``spare_tck1_*``) at the TAP
registers on ``tck``. Every APB register is within 25.00 um of each
``pclk`` group and every TAP register within 12.74 um of each ``tck``
group. The group flops are on no chain either.

No spare is in use. Release 1.2's revision 2 made its change of function on
19 spares of four clusters, and the grade carries that change in its RTL.

A further metal-only change must use spares alone and keep every cell, its
place and the fill. It may rewire only on the signal layers M1 to M7 and the
vias between them, and must leave the M8 and M9 straps of the supply mesh
and their vias as they are. The pins and the LEF abstract then stay valid,
and the other views are built again from the changed layout.

Power
=====

The block has one supply pair, VDD and VSS, and no power domains. Power was
analysed at the typical corner from the activity of two testbench runs at
800 ps, the dense-scene stream workload and a BIST run with every macro
selected. Both come from run r20, the BIST figures from its all-macro BIST
load (``signoff/dru_bist.toml``). The BIST window starts 100 ns after the
start command and lasts 1,900 ns, inside the 2,048 ns of the march, which
the window check confirms. The macros count at the specification's
2.23 mW per ``fakeram_256x128`` and 1.34 mW per ``fakeram_256x64``.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Figure
     - Stream workload
     - All-macro BIST
   * - Testbench run and window
     - ``workload``, 592.3 to 20,478.7 ns
     - ``bist_pass``, 1,397.7 to 3,297.7 ns
   * - Total power
     - 27.68 mW
     - 28.19 mW
   * - Macros
     - 16.98 mW
     - 16.96 mW
   * - Clock network
     - 3.55 mW
     - 3.31 mW
   * - Registers
     - 5.51 mW
     - 4.81 mW
   * - Combinational logic
     - 1.63 mW
     - 3.11 mW
   * - Internal
     - 7.09 mW
     - 6.56 mW
   * - Switching
     - 3.61 mW
     - 4.65 mW
   * - Leakage
     - 0.023 mW
     - 0.025 mW
   * - Static drop, VDD
     - 1.69% (11.8 mV)
     - 1.85% (13.0 mV)
   * - Static drop, VSS
     - 1.35% (9.4 mV)
     - 1.38% (9.7 mV)

Clock network, registers and combinational logic split the power of the
standard cells. Internal, switching and leakage power split all but the
macros' fixed 16.96 mW.

The specification's limit is a static drop of 3% per rail at 1.25 times the
larger load, which is 2.4% at the measured load, and the grade's goal is
2.2% at each load (specification, section Speed grade), which sign-off
judges for both. The worst rail (VDD) uses 70% of the limit under the stream
and 77% under BIST. Scaled to 1.25 times the load, the block's own drop from
its bumps to its cells is 2.32% of the supply. The drop in the package and
in the SoC's supply network ahead of the bumps is not included, and adds to
the block's, so the limit must be shared out between the levels. Under the
stream the worst drop on VDD lies at the run-table macro ``u_sram_rt1_even``
(177.43, 101.38) um. Under BIST it lies at the inverter ``_26513_``
(193.13, 108.54) um, in the channel between the run-table columns
``u_sram_rt1_*`` and ``u_sram_rt2_*``. On VSS it lies at ``u_sram_rt1_odd``
(177.43, 58.90) um under both loads.

Bumps
-----

The analysis assumes 5 x 3 bumps at a 50 um pitch with 16 um pads, VDD and
VSS alternating in a checkerboard, centred on the die. Each bump feeds the
M9 straps of its own net that run under its pad, one point on each strap,
which gives 13 feed points on VDD and 12 on VSS. The SoC's bumps must match
this pattern, or the drop must be analysed again.

.. list-table:: Bump nets, centres in um
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - y \\ x
     - 22.418
     - 72.418
     - 122.418
     - 172.418
     - 222.418
   * - 112.1
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 62.1
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 12.1
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

VSS has seven bumps against eight for VDD.

Mesh and supply pins
--------------------

The mesh has straps 1.6 um wide on M8 (horizontal) and M9 (vertical),
with a VSS and a VDD strap 1.6 um apart in each pair and pairs at a 10.8 um
pitch. The first M9 strap is centred 2.0 um from the core's west edge. The
first M8 strap is centred 7.622 um from the core's south edge, an offset
derived from the macro row so that the row's south edge (y = 38.112 um)
falls in the middle of the 6.0 um gap between two pairs. Below the mesh are
the M1 and M2 cell rails, M5 straps 0.12 um wide at a 5.4 um pitch, and
M5 straps at a 2.7 um pitch over each macro, which join the macro's M4
supply bars. A row that ends beside a macro gets a VDD and VSS pair of M5
straps 0.3 um inside its end, unless a regular pair stands within 1 um of
it, so that no row end draws its current along the rails alone. The layout
has seven such pairs. The via stacks from M5 up to M8 have two rows of cuts,
whose M6 pads leave the signal routing its tracks under the M8 straps.

The supply pins are the M9 straps themselves: 22 for VDD (centres from
x = 7.198 um) and 23 for VSS (from x = 3.998 um), each 1.6 um wide and
running from y = 1.881 to 122.319 um.

Estimates
=========

The kit's fakeram Liberty views are characterized at the typical corner only
(0.7 V, 25 C), so the block's constraints derate the macros' cell delays by
10% either way and raise their setup and hold checks by 10%. The following
therefore rest on typical-only macro views and are estimates:

* slack on every path that touches a macro, at each corner, and any arc of
  the Liberty views that passes through a macro
* the macros' power, which is the specification's figure per macro and not
  a measurement, and with it the total power of both loads
* the static drop of both loads

Hand-off views
==============

``make views`` brings the hand-off layout, the database after the timing
ECO, up to date and builds the views from it into ``build/flow/views``.
``make views-check`` reads every view back in a fresh session, holds the
LEF, GDS, netlist, parasitics and scan definitions to the layout, and the
port slacks of each Liberty view to flat timing within 2 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - View
     - Files
     - Contents
   * - GDS
     - ``dru.gds``
     - the routed block merged with the kit's standard cells. The kit has no
       layout for the fakeram macros, so their cells are empty and their LEF
       stands for them
   * - LEF
     - ``dru.lef``
     - abstract of the block: outline, pins, M1 to M7 obstructed over the
       die, M8 obstructed as the mesh is drawn, supply pins on M9
   * - Liberty
     - ``dru_slow.lib``, ``dru_fast.lib``
     - timing models of the functional mode at the slow and the fast corner,
       each written in a session of its own
   * - Netlist
     - ``dru.v``
     - final Verilog netlist, with the scan chains, lockup latches and spare
       cells
   * - SPEF
     - ``dru_slow.spef``, ``dru_fast.spef``
     - extracted parasitics of the final layout for each corner (ASAP7 has
       one set of extraction rules for both)
   * - SDC
     - ``dru_<mode>_<corner>.sdc``
     - the constraints of each mode (``func``, ``bist``, ``tap``,
       ``shift``, ``capture``) at the slow and the fast corner, ten files,
       each complete in itself with the port budgets resolved
   * - Scan definitions
     - ``dru_scan.def``, ``dru_scan.txt``
     - the SCANCHAINS section and the plain listing described under Scan

The Liberty views are written with propagated clocks on the extracted
layout, so their arcs include the block's clock insertion delay. They are
written from the functional constraints without ``set_driving_cell``,
because a driver on the clock pin would count into every arc, so the top
supplies its own drivers. The clock-to-output arcs carry no derate, and a top
that applies the 5% early and late derates of the constraints to the model
gets back the block's flat timing. The models have no removal arcs for
``rst_n``, ``presetn`` and ``trst_n``, whose removal the constraints leave
untimed.

Each hand-off SDC file holds one mode at one corner, as sign-off reads it
after the clock tree, with the files that the project's constraints source
written inline and each budget counted from the register described under
Port budgets. The files source nothing and read no environment variable, so
they need no sign-off helper and a plain OpenSTA session reads them. The
registers are those of this layout, so the files hold for it alone.

In OpenSTA with the kit's stock Liberty files, the clock arcs of the clock
gate cell (ICGx1) carry a ``when`` condition that passes no rising edge while
``scan_en`` is held at 1. The ``shift`` constraints hold it at 1, so every
register behind a clock gate is untimed in shift unless the condition is
removed or the gates are otherwise handled. Sign-off reads a copy of the
kit's sequential Liberty files with the condition removed.

Square derivative
=================

The square derivative is a second part with the same RTL, ports, port
budgets, registers, TAP, BIST, reset and clock behaviour as the 2:1 part, so
every section above holds for it except the outline, the pin positions, the
clock tree's figures, the supply bumps and mesh, and the scan order
(specification, section Square derivative). Its figures are those of its
recorded run in run r19 of the runs table, and its pin positions are read
from that run's final DEF.

.. list-table:: Outline of the square part
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die
     - 174.42 x 174.42 um (30,422.3 um²)
   * - Core
     - 170.64 x 170.64 um, its lower left corner at (1.89, 1.89) um
   * - Utilization of the core
     - 53.40%, with 9,831 um² of macros and 116.6 um² of spare cells
   * - Macros
     - ten, in a band against the north edge of the core, from
       x = 12.906 um to the core's east edge and from y = 88.32 um up;
       channels of 14.1 um between the second and third, fourth and fifth,
       and sixth and seventh columns
   * - Signal routing, signal pins, supply mesh
     - as for the 2:1 part

.. list-table:: Pins of the square part
   :header-rows: 1
   :widths: 11 8 47 20 14

   * - Edge
     - Layer
     - Ports, in order along the edge
     - Span (um)
     - Pitch (um)
   * - West
     - M4
     - as for the 2:1 part (55 pins)
     - y 2.652 to 87.516
     - 1.57
   * - East
     - M4
     - as for the 2:1 part (33 pins)
     - y 3.180 to 86.988
     - 2.62
   * - South
     - M5
     - as for the 2:1 part (81 pins)
     - x 51.228 to 123.228
     - 0.90
   * - North
     - M5
     - from the west: ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``tck``,
       ``tdi``, ``tdo``, ``test_mode``, ``tms``, ``trst_n``, ``pclk``,
       ``presetn``, ``scan_out[15:0]``, in four groups over the west strip
       (x 3.420 to 11.868), the first channel (48.444 to 59.004), the second
       (95.580 to 107.148) and the third (143.724 to 154.284), with ``clk``
       at x 101.100 between ``pclk`` and ``presetn``
     - x 3.420 to 154.284
     - 1.06 within a group

No north pin stands over a macro. The clock's root buffer
(``clkbuf_0_clk``) stands in the second channel at (103.79, 113.94) um, about
60 um south of the ``clk`` pin.

.. list-table:: Clock figures of the square part (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` insertion, mean over the registers, ``func``
       (``make clock-tree``)
     - 250.5
     - not measured
     - 146.0
   * - ``clk`` skew over the registers (``make clock-tree``)
     - 27.8
     - not measured
     - 25.6
   * - ``clk`` mean over the registers, ``func`` (sign-off clocks check)
     - 241.3
     - 176.5
     - 141.6
   * - ``pclk`` mean over the registers (sign-off clocks check)
     - 165.7
     - 126.3
     - 104.2
   * - ``tck`` mean over the registers (sign-off clocks check)
     - 110.0
     - 84.2
     - 69.8
   * - Clock pin slew, worst
     - not read
     - 27.0
     - not read

The port budgets are counted from these means, as for the 2:1 part, so the
SoC's own budgets are unchanged; only the insertion that it balances
against differs.

.. list-table:: Power of the square part (typical corner)
   :header-rows: 1
   :widths: 32 34 34

   * - Figure
     - Stream workload
     - All-macro BIST
   * - Total power
     - 27.86 mW
     - 28.37 mW
   * - Macros
     - 16.98 mW
     - 16.96 mW
   * - Clock network
     - 3.72 mW
     - 3.46 mW
   * - Registers
     - 5.54 mW
     - 4.80 mW
   * - Combinational logic
     - 1.63 mW
     - 3.14 mW
   * - Static drop, VDD
     - 1.52% (10.6 mV)
     - 1.69% (11.8 mV)
   * - Static drop, VSS
     - 1.36% (9.5 mV)
     - 1.53% (10.7 mV)

The square part assumes 4 x 4 bumps at a 50 um pitch with 16 um pads, VDD
and VSS alternating in a checkerboard and centred on the die, with VDD at
the lower left bump. The bump centres lie at x and y = 12.21, 62.21, 112.21
and 162.21 um. They give 14 feed points on VDD and 12 on VSS, and each net
has eight bumps. The SoC's bumps must match this pattern, or the drop must
be analysed again.

The mesh has the 2:1 part's straps and pitches. The first M8 strap is
centred 2.678 um from the core's south edge, an offset that sets the gaps
between pairs 1.2 um from both the band's foot (y = 88.32 um) and its top,
so that the north ports' wires, which turn at the channels' north ends,
find their M6 tracks free. The supply pins are 16 M9 straps for VDD (centres
from x = 7.09 um) and 16 for VSS (from x = 3.89 um). Seven row ends get
their own M5 pair.

The 16 chains hold the same 9,177 flops with 18 lockup latches, 573 to 574
flops a chain, and the longest hop is 19.49 um. The spare cells are the
same 64 clusters and four groups, placed for the square part's registers.

Line-buffer derivative
======================

The line-buffer derivative is a third part, for an SoC that offers the
``fakeram7_256x256`` macro and not the ``fakeram_256x128``
(specification, section Line-buffer derivative). It holds each line buffer
in one 256x256 macro and keeps the six ``fakeram_256x64`` table macros, so
it has eight macros. Its ports, port sides, signal layers, port budgets,
register map, TAP, reset and clock behaviour are those of the 2:1 part,
and every section above holds for it except the figures of its own
layout, the ID value and the BIST macro numbers. Its figures are those of
its recorded run in run r19 of the runs table, and its pin positions are
read from that run's final DEF.

.. list-table:: Line-buffer derivative
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Macros
     - two ``fakeram7_256x256`` (33.25 x 84 um, pins on the west edge on
       M4) as the line buffers, BIST macros 0 and 2, and six
       ``fakeram_256x64``, BIST macros 4 to 9
   * - ID register (APB, offset 0x000)
     - 0x4452_5512
   * - IDCODE parameter, default
     - ``32'h1D4A_7001``, as for the 2:1 part
   * - TEST_SETUP
     - ten bits, all ones after reset, bit ``i`` for macro ``i``. Bits 1 and
       3 are read back but select nothing

The kit has no layout for the 256x256 either, so its cells in the GDS are
empty and its LEF stands for it, as for the other two macros.

.. list-table:: Outline of the line-buffer derivative
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die
     - 245.916 x 124.740 um (30,675.6 um²)
   * - Core
     - 241.92 x 120.96 um, its lower left corner at (1.998, 1.890) um
   * - Utilization of the core
     - 53.54%, with 9,799.4 um² of macros and 116.6 um² of spare cells
   * - Macros
     - eight, in a band against the north edge of the core, from
       x = 57.024 um to 202.102 um and from y = 38.64 um up
   * - Macro columns, from the west
     - line buffer 0 (``u_sram_lb0``) with its pins toward the west zone, a
       channel of 14.11 um, line buffer 1 (``u_sram_lb1``) with its pins
       toward that channel and line buffer 0's back, then the three table
       stacks, the first two with their pins facing each other across a
       channel of 14.11 um and the third with its pins toward the east zone
   * - Zones
     - west zone 55.03 um wide, east zone 41.82 um wide
   * - Signal routing, signal pins, supply mesh
     - as for the 2:1 part

.. list-table:: Pins of the line-buffer derivative
   :header-rows: 1
   :widths: 11 8 47 20 14

   * - Edge
     - Layer
     - Ports, in order along the edge
     - Span (um)
     - Pitch (um)
   * - West
     - M4
     - as for the 2:1 part (55 pins)
     - y 2.988 to 121.740
     - 2.20
   * - East
     - M4
     - as for the 2:1 part (33 pins)
     - y 2.460 to 38.076
     - 1.11
   * - South
     - M5
     - as for the 2:1 part (81 pins)
     - x 86.940 to 158.940
     - 0.90
   * - North, west part
     - M5
     - as for the 2:1 part (25 pins)
     - x 4.956 to 51.996
     - 1.96
   * - North, east part
     - M5
     - as for the 2:1 part (18 pins)
     - x 205.212 to 240.876
     - 2.10

The output pins lie below the macro row (y = 38.64 um), level with the
corridor under it. The north pins stand over the west and east zones, none
over a macro.

With the 2:1 part's constraints the worst slack of the hand-off layout
over every mode and corner is +83.3 ps in setup (at SS) and +17.7 ps in
hold (at FF), against the grade's goals of 40 ps and 15 ps. The clock
tree stage placed the macros' clock advance at 81.0 to 110.1 ps at SS,
inside the specification's 80 to 120 ps, with a delay cell ahead of line
buffer 1 (``u_sram_lb1``) alone.

.. list-table:: Clock figures of the line-buffer derivative (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` insertion, mean over the registers, ``func``
       (``make clock-tree``)
     - 284.1
     - not measured
     - 173.4
   * - ``clk`` skew over the registers (``make clock-tree``)
     - 24.2
     - not measured
     - 20.1
   * - ``clk`` mean over the registers, ``func`` and ``tap`` (sign-off
       clocks check)
     - 274.2
     - 206.2
     - 168.6
   * - ``clk`` mean over the registers, ``bist`` (sign-off clocks check)
     - 274.3
     - 206.4
     - 168.7
   * - ``clk`` mean over the registers, ``shift`` and ``capture``
       (sign-off clocks check)
     - 274.1
     - 206.1
     - 168.5
   * - ``pclk`` mean over the registers (sign-off clocks check)
     - 158.7
     - 115.9
     - 92.8
   * - ``tck`` mean over the registers (sign-off clocks check)
     - 130.9
     - 97.3
     - 78.5
   * - Clock pin slew, worst
     - not read
     - 24.5
     - not read

The sign-off means are taken over the registers of each clock that the
mode clocks, with the macros' clock pins left out, as for the 2:1 part's
insertion delay. The port budgets are counted from them, so the SoC's own
budgets are unchanged and only the insertion that it balances against
differs. In sign-off the earliest and latest register of one clock lie at
most 21.6 ps apart over every clock, mode and corner. No register on a port
path lies more than 12.1 ps from its clock's mean in the ``capture`` mode,
or more than 9.0 ps in the other modes.

.. list-table:: Power of the line-buffer derivative (typical corner)
   :header-rows: 1
   :widths: 32 34 34

   * - Figure
     - Stream workload
     - All-macro BIST
   * - Total power (estimate)
     - 27.93 mW
     - 28.47 mW
   * - Macros (estimate)
     - 17.01 mW
     - 16.96 mW
   * - Clock network
     - 3.70 mW
     - 3.44 mW
   * - Registers
     - 5.53 mW
     - 4.83 mW
   * - Combinational logic
     - 1.70 mW
     - 3.24 mW
   * - Static drop, VDD (estimate)
     - 1.77% (12.4 mV)
     - 1.85% (12.9 mV)
   * - Static drop, VSS (estimate)
     - 1.43% (10.0 mV)
     - 1.46% (10.2 mV)

Both loads use the testbench runs and windows of the 2:1 part, the BIST
figures from the derivative's all-macro BIST load
(``signoff/dru_lb256_bist.toml``). The macros count at the specification's
4.46 mW per ``fakeram7_256x256`` and 1.34 mW per ``fakeram_256x64``,
16.96 mW in all, and their row adds what the macro views give under each
load (0.05 mW under the stream). Sign-off reads a copy of the 256x256's
Liberty view with its power groups removed. The 256x256's views are typical
only like the others, so the macros' power, the totals, the static drop and
the slack of every path through a macro are estimates (see Estimates). Both
loads meet the goals of 30.0 mW and 2.2%. Under the stream the worst VDD
drop lies at the table macro ``u_sram_rt0_even.u_macro`` at
(146.11, 101.90) um, and the worst VSS drop at the clock leaf buffer
``clkbuf_leaf_123_clk`` (113.40, 35.37) um, in the corridor under line
buffer 1. Under BIST both lie west of line buffer 1, the VDD drop at the
cell ``_28842_`` (102.82, 82.62) um in the channel between the line buffers
and the VSS drop at the clock leaf buffer ``clkbuf_leaf_104_clk``
(97.09, 14.85) um in the corridor below that channel.

The derivative assumes 5 x 3 bumps at a 50 um pitch with 16 um pads, VDD
and VSS alternating in a checkerboard and centred on the die, with VDD at
the lower left bump, as the 2:1 part does. The bump centres lie at
x = 22.958, 72.958, 122.958, 172.958 and 222.958 um and at y = 12.37, 62.37
and 112.37 um. They give 13 feed points on VDD and 12 on VSS, and VDD has
eight bumps against seven for VSS. The SoC's bumps must match this pattern,
or the drop must be analysed again.

The mesh has the 2:1 part's straps and pitches, and its first M9 strap is
centred 2.0 um from the core's west edge. The first M8 strap is centred
8.150 um from the core's south edge, so that the macro row's south edge
(y = 38.64 um) falls in the middle of the 6.0 um gap between two pairs.
Each 256x256 gets 12 or 13 pairs of M5 straps at the 2.7 um pitch, joined
to its M4 supply bars. The supply pins are 22 M9 straps for VDD (centres
from x = 7.198 um) and 23 for VSS (from x = 3.998 um), each 1.6 um wide and
running from y = 1.881 to 122.859 um. Six row ends get their own M5 pair.

.. list-table:: Chains of the line-buffer derivative
   :header-rows: 1
   :widths: 40 20 20 20

   * - Chains
     - Flops
     - Lockup latches
     - Inverting
   * - 0, 2, 4, 6, 8, 13, 15
     - 593 each
     - 0
     - yes
   * - 1, 3, 5, 7, 12, 14
     - 594 each
     - 0
     - no
   * - 9
     - 593
     - 12
     - yes
   * - 10
     - 594
     - 4
     - no
   * - 11
     - 593
     - 2
     - yes

The 16 chains hold 9,495 flops and 18 lockup latches, and 153 of the flops
belong to the ``pclk`` domain. Every chain starts and ends on a ``clk``
flop, and a full load takes 594 shift cycles. The longest hop between
neighbours on a chain is 19.82 um. The spare cells are the same 64 clusters
and four groups, 1,104 cells and 116.6 um², placed for the derivative's
registers. Every register is within 20.30 um of a complete cluster, and
within 23.41 um with the worst single cluster (cluster 14) used. Every APB
register is within 21.95 um of each ``pclk`` group and every TAP register
within 17.85 um of each ``tck`` group.

``make views PART=lb256`` builds the derivative's hand-off views into
``build/flow-lb256/views``. On its hand-off layout ``make views-check
PART=lb256`` passes, with 755 port slacks of each Liberty view within
2.0 ps of flat timing.
