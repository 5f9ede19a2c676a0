Release 1.1: power and area recovery
====================================

Release 1.0 drew 35.05 mW at the dense-scene workload. Its power classes
(``make power-classes`` on its sign-off run) put 15.22 mW in the macros,
which is the sign-off command's fixed estimate, and 19.85 mW in the standard
cells, of which 18.3 mW was clock: 12.86 mW in 9,238 flops and latches,
almost all of it clock-pin power, and 5.44 mW in the tree, mostly the
switching of the leaf nets. The design had one clock gate, the window's.
2,866 flops with a load enable, and the macro arbiters' address and data
registers, were clocked in every cycle. The same layout had 3,875 hold
buffers: 2,351 before macro inputs, whose 50 ps hold the registers beside
them missed by about 15 ps at FF, and 1,247 before scan inputs, where the
repairs padded ends that met their 20 ps margin narrowly.

Changes
-------

- RTL: 73 more clock gates, on the banks that load on some cycles and on the
  arbiters' address and write-data registers (3,397 flops, see Clock gating
  in the specification). The arbiters' gates take the requests without the
  BIST block, because the bist mode holds the block constant and a constant
  enable stops the gated clock in that mode's timing.
- Clock tree: BUFx6f at the leaves, and each macro clocked 80 to 120 ps ahead
  of its register leaf at SS through a tap on the free-running tree (see
  Macro clock in the specification and ``runs/clock_plan.rst``).
- Repairs: hold repair mends missed ends only, with the delay cells freed for
  it alone, at 0 ps after the tree, -1 ps after global routing and 17 ps in
  the ECO on sign-off's parasitics; setup repair keeps 45 ps in hand, the
  ECO 50 ps.
- Scan: within each 8 um window of a strip the chains take the flops of one
  clock net after another.
- Flow: the bist constraints are read first, so that their port budgets count
  from a register that the mode clocks, and the stage reports read
  parasitics extracted as sign-off extracts them.

First layout with the clock gates
---------------------------------

After the tree the flow read bist setup at -366 ps on the output ports and
bist hold at -338 ps. The port budgets count from the register nearest the
clock's mean arrival, measured over every scene that has constraints by the
time a mode is read. The bist mode stops the window's gated clock, and with
the functional constraints read first that register was a window register:
its clock arrival in bist was 0. With the bist constraints read first the
flow read -1 ps there before repair.

The whole sign-off of that layout (the build of commit 2298885) gave
SIGNOFF PASS at
29.22 mW, with setup +73.3 ps and hold +15.7 ps, but the ECO inserted 1,982
hold buffers and the targets check failed at 2,340. The sign-off timing of
the routed layout had 2,079 ends under 17 ps in func at FF, 1,997 of them
scan inputs, and 1,919 of those were hops between the branches of two clock
gates, which share only the top of the tree. The chains now take one clock
net at a time in each window. With that the lockup latches fell from 74 to
12 and the hold buffers to 629.

.. list-table:: Power by class at the dense-scene workload (mW)
   :header-rows: 1

   * - Class
     - Release 1.0, cells
     - Release 1.0
     - First gated layout, cells
     - First gated layout
     - Release 1.1, cells
     - Release 1.1
   * - fakeram macros (fixed estimate)
     - 10
     - 15.22
     - 10
     - 15.22
     - 10
     - 15.22
   * - flip-flops and latches
     - 9,238
     - 12.86
     - 9,238
     - 8.86
     - 9,176
     - 8.87
   * - clock gates
     - 1
     - 0.00
     - 74
     - 0.04
     - 74
     - 0.04
   * - clock tree buffers
     - 306
     - 5.44
     - 746
     - 4.01
     - 906
     - 4.36
   * - combinational logic
     - 21,125
     - 0.97
     - 18,237
     - 0.81
     - 18,202
     - 0.82
   * - hold buffers
     - 3,875
     - 0.27
     - 2,340
     - 0.07
     - 629
     - 0.02
   * - repair buffers
     - 2,023
     - 0.29
     - 1,918
     - 0.21
     - 1,903
     - 0.20
   * - total
     -
     - 35.05
     -
     - 29.22
     -
     - 29.55

.. list-table:: Hold buffers by the pin behind them
   :header-rows: 1

   * - Endpoint
     - Release 1.0
     - First gated layout
     - Release 1.1
   * - macro inputs
     - 2,351
     - 0
     - 0
   * - scan inputs (SI)
     - 1,247
     - 2,139
     - 483
   * - flop data inputs and others
     - 277
     - 201
     - 146
   * - total
     - 3,875
     - 2,340
     - 629

.. list-table:: Flip-flop power by module (mW)
   :header-rows: 1

   * - Module
     - Release 1.0
     - Release 1.1
   * - window (gated in both)
     - 4.53
     - 4.53
   * - check
     - 1.39
     - 1.38
   * - line buffer
     - 1.73
     - 0.76
   * - run tables
     - 1.35
     - 0.48
   * - output
     - 1.31
     - 0.34
   * - backward sweep
     - 0.96
     - 0.34
   * - forward sweep
     - 0.45
     - 0.35
   * - schedule
     - 0.38
     - 0.08
   * - others
     - 0.78
     - 0.61

The gates took 4.0 mW out of the flops and 1.1 mW out of the tree, against
the specification's estimate of 5.3 mW. The window (beat valid at a duty of
0.82) and the check stages, which load in every cycle, now hold 67% of the
flops' power. The tree has 906 buffers against 306, because each gate's
branch has a root buffer and leaves of its own, and the BUFx6f leaves
drive smaller clusters. Fewer hold buffers and the smaller netlist brought
the die down to 244.836 x 124.2 um (30,408.6 um2) from 30,943.7 um2, with
the outline still derived at 54% and 2:1.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.0
     - First gated layout
     - Release 1.1
   * - power at the dense-scene workload (mW, goal 32.0)
     - 35.05
     - 29.22
     - 29.55
   * - setup, all modes and corners (ps, goal 45)
     - +120.7
     - +73.3
     - +92.2
   * - hold, all modes and corners (ps, goal 15)
     - +19.1
     - +15.7
     - +17.1
   * - static drop, dense scene / all-macro BIST (%, goal 2.2)
     - 2.04 / 2.05
     - 1.96 / 1.92
     - 1.74 / 1.72
   * - hold buffers (goal 1,500)
     - 3,875
     - 2,340
     - 629
   * - synthesized cells
     - 30,292
     - 27,356
     - 27,356
   * - die (um2)
     - 30,943.7
     - 30,408.6
     - 30,408.6

The worst setup and hold path of every mode at SS and FF are in
``runs/signoff_timing_1.0.txt`` and ``runs/signoff_timing_1.1.txt``, written
by ``scripts/worst_paths.py`` from the two release runs. In release 1.1 the
worst setup path at SS runs from the output stage's ``cursor[0]`` to
``out_disp[20]`` (+92.2 ps, as in release 1.0 an output cursor path), and the
worst hold path at FF is a scan hop in the scheduler, from
``g_slot[1].beats_value[2]`` to ``g_slot[2].runs_value[0]`` (+17.1 ps, where
the ECO's 17 ps margin left it).

Not done
--------

The power figures rest on the fakeram's fixed estimate and typical view. The
flops' share of the check stages (820 flops, 1.38 mW) and the read-data
registers of the line buffer and run tables (728 flops, about 1.2 mW by the
plan's estimate) were left on the free-running clock: the first load in
every cycle, and the second would need a registered chip enable from the
macro pins, the BIST's included. The crossing payloads were left ungated.
