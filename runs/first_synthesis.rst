First synthesis and the lane count
==================================

The first synthesis of the full RTL was made at the slow corner with the clock
at 889 ps, once for each lane count that the specification allows, to choose
``LANES``. Both runs used the project's synthesis script unchanged (LVT, RVT
and SLVT, registers kept for the equivalence check) with the parameter set on
the command line of a scratch run.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells with the ten macros
     - Registers
     - Area (um2, macros 9,831)
   * - 2
     - 30,101
     - 9,163
     - 14,309
   * - 4
     - 38,951
     - 10,207
     - 15,564

Neither count comes near the planned 48,000 instances. Four lanes would be
nearer, but the RTL at four lanes only elaborates: its run tables take two
records a cycle (one per macro), while four lanes can close up to five runs in
a line's last beat and four runs in any beat, and the output would need four
record reads a beat. Four lanes therefore need a change of the record path
(more macros per table, or a stated bound on records per beat with a defined
loss beyond it), which is an architecture change with its own review.

``LANES`` stays 2, which meets the stated throughput of two pixels a cycle
(a 4,096-pixel line in 2,048 cycles). The planned size is corrected to about
30,000 synthesized cells with the macros, and about 39,000 placed instances
once the 4,529 tap cells, scan and repair are in (placement run of the flow,
build of the same day). Function is neither padded nor cut to approach the
first estimate.
