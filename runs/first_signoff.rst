First sign-off timing of a routed layout
=========================================

The first layout that reached GDS was read by ``signoff run --only
slack,electrical``. Setup and hold passed in the functional, BIST, TAP and
shift modes at all three corners, with hold at +2.0 ps, and two items
failed:

.. code-block:: text

   FAIL  electrical   30 of 31 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[9]
   FAIL  slack        102 of 105 items passed
           fail output_setup/capture/SS: -0.80278 ns (at least 0), rst_n to prdata[1]; 34 of 84 endpoints miss, by 25.69 ns in all
           fail output_setup/capture/TT: -0.54167 ns (at least 0), rst_n to prdata[1]; 34 of 84 endpoints miss, by 17.36 ns in all
           fail output_setup/capture/FF: -0.398 ns (at least 0), rst_n to prdata[2]; 34 of 84 endpoints miss, by 12.77 ns in all

The capture misses are a path from port to port. In test mode ``rst_n``
reaches the APB outputs through the reset bypass and the combinational
reset gating of the read data, and the half-period budgets on both ports
use the whole 10 ns period. No layout can meet it. The RTL was changed to
register the APB outputs and to take them off the test-mode bypass, after
which the capture mode passed. The missing port buffer is described in the
record of the scan chains.

The flow's own timing of the same layout, with both corners in one session
and parasitics extracted without the timing option, gave hold misses of
-25.9 ps at the slow corner and -17.9 ps at the fast one (macro inputs). The
same session with the extraction for timing gave +12.4 ps on the later
layout, against sign-off's +11.6 ps, and the final stage report now uses it.

.. list-table::
   :header-rows: 1

   * - Figure
     - First GDS
     - Final GDS
   * - sign-off setup slack
     - -802.8 ps (capture)
     - +20.7 ps
   * - sign-off hold slack
     - +2.0 ps
     - +11.6 ps
   * - electrical items
     - 30 of 31
     - 31 of 31
