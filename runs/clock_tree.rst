Clock tree from the project's own settings
==========================================

The first tree was built with the flow's default settings and repaired in the
same step, with the port budgets still counted from the ideal clock edge.
It clocked the ten macros on their own branches, reached 328 to 339 ps of
latency and needed 4,548 hold buffers. The output ports lost the whole
latency against their budget, so that ``scan_out[3]`` missed by 149 ps and
the repair gave up on the clock.

Cause and fix
-------------

Three changes were made to the clock tree stage:

- The macros' clock pins are taken off the clock net before the tree is
  built and joined afterwards to the nearest leaf net of the register tree
  (7 to 15 um from its driver), so that each macro is clocked with the
  registers around it.
- Clock wires are estimated on M5, the trunks are routed on M5 to M7, and
  the tree uses BUFx12f cells with a BUFx16f root, with the skew bounded to
  20 ps.
- Timing repair is moved after the tree. The constraints are read again
  with the tree marked as built, so that every port budget counts from the
  mean clock arrival at the registers, and the repair then runs at both
  corners.

Results
-------

Figures after the clock tree stage, with estimated wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Default tree
     - Own tree
   * - clk latency
     - 328 to 339 ps
     - 272 to 286 ps
   * - clk skew (tree)
     - 10.8 ps
     - 13.7 ps
   * - worst ``scan_out`` slack
     - -149.4 ps
     - +46.8 ps
   * - hold buffers
     - 4,548
     - 3,191 (4.4 % of cell area)

The worst setup path left at this stage runs from ``scan_en`` to the scan
enable of a pclk register (-88 ps, 172 endpoints). It exists only in the
flow's constraints, which leave ``scan_en`` free and bound the clk to pclk
crossing to one core period without clock latency while the input delay
counts from the tree's mean arrival. Every sign-off mode holds ``scan_en``
constant, and the sign-off timing of the final layout does not see it.
