Memory BIST with planted faults
===============================

The March C- BIST must name the failing macro and address when run through
the TAP. Each run plants one stuck-at bit in the macro model, at the wrapper
instance given by ``+sram_fault_inst``, and the testbench's ``bist_fault``
run then starts three BIST runs through the TAP: every macro but the faulty
one, the faulty one alone, and all ten. It compares each BIST_STATUS word
with the expected one (FAIL, DONE, MACRO, ADDRESS, ELEMENT and FAIL_COUNT),
so a wrong macro or address is a testbench error.

``make bist-faults`` wraps the testbench in ``tests/bist_harness.sv``, which
follows the TAP from the pins and prints every BIST_STATUS that is shifted
out after a run has ended. ``scripts/bist_faults.py`` passes a run only when
the testbench passes, the model planted exactly the asked fault in the asked
macro, and every failing status read through the TAP names the planted macro
and address. A ``bist_pass`` run must read no failure at all. The same list
of faults runs on the RTL and on the final netlist, with the kit's cell
models, the fakeram models of ``tb/models`` and no timing (``-nospecify``).

Every address has bit 7 set with other bits, and each macro has its own.
Bits 0 to 6 of the address are each set in some runs and clear in others.
The stuck bit is the lowest or the highest of the word, at 0 or at 1. One
more run, on macro 0, has bit 7 clear, because a reported bit 7 stuck at 1
passes every other run.

Commands
--------

The check first ran on the ECO netlist of an earlier layout of the same RTL
(``6_final.v``, MD5 ``566db62cdf655c2b6c0b8a628da181b8``), with the broken
copies below. It ran again, with the same reports, on the hand-off layout's
netlist as one of the project's own checks of ``make signoff``, in the
release run. The simulator ran with 3 threads and seed 1.

.. code-block:: sh

   make bist-faults BIST_NETLIST=build/flow/results/asap7/dru/eco/6_final.v
   make bist-faults-bad

Results
-------

Both ended with ``bist faults: PASS``. A line of a netlist run:

.. code-block:: text

   fakeram_256x128 bist_harness.bench.dut.u_sram_lb0_odd.u_macro: bit 127 of address 129 stuck at 1
   bist monitor: status after start 2: fail 1 macro 1 address 129 element 1 count 3 raw 0x000cc08e

Reports are given as macro, address and march element, from the last status
read. A bit stuck at 1 is first seen in element 1 and a bit stuck at 0 in
element 2, as the testbench expects.

.. list-table::
   :header-rows: 1

   * - Macro
     - Address
     - Bit
     - Stuck at
     - RTL report
     - Netlist report
     - Verdict
   * - none (``bist_pass``)
     -
     -
     -
     - 5 runs, no failure
     - 5 runs, no failure
     - pass
   * - 0 ``u_sram_lb0_even``
     - 255 (0xFF)
     - 0
     - 0
     - 0, 255, 2
     - 0, 255, 2
     - pass
   * - 1 ``u_sram_lb0_odd``
     - 129 (0x81)
     - 127
     - 1
     - 1, 129, 1
     - 1, 129, 1
     - pass
   * - 2 ``u_sram_lb1_even``
     - 194 (0xC2)
     - 0
     - 1
     - 2, 194, 1
     - 2, 194, 1
     - pass
   * - 3 ``u_sram_lb1_odd``
     - 164 (0xA4)
     - 127
     - 0
     - 3, 164, 2
     - 3, 164, 2
     - pass
   * - 4 ``u_sram_rt0_even``
     - 152 (0x98)
     - 0
     - 0
     - 4, 152, 2
     - 4, 152, 2
     - pass
   * - 5 ``u_sram_rt0_odd``
     - 144 (0x90)
     - 63
     - 1
     - 5, 144, 1
     - 5, 144, 1
     - pass
   * - 6 ``u_sram_rt1_even``
     - 224 (0xE0)
     - 63
     - 0
     - 6, 224, 2
     - 6, 224, 2
     - pass
   * - 7 ``u_sram_rt1_odd``
     - 181 (0xB5)
     - 0
     - 1
     - 7, 181, 1
     - 7, 181, 1
     - pass
   * - 8 ``u_sram_rt2_even``
     - 219 (0xDB)
     - 63
     - 1
     - 8, 219, 1
     - 8, 219, 1
     - pass
   * - 9 ``u_sram_rt2_odd``
     - 254 (0xFE)
     - 0
     - 0
     - 9, 254, 2
     - 9, 254, 2
     - pass
   * - 0 ``u_sram_lb0_even``
     - 106 (0x6A)
     - 64
     - 1
     - 0, 106, 1
     - 0, 106, 1
     - pass

Each fault run simulates 12,451.6 ns and each ``bist_pass`` run 36,403.1 ns,
the same on the RTL and the netlist. A run took 0.3 s to 0.4 s of wall time on
the RTL and 1.7 s to 2.0 s on the netlist (4.4 s for ``bist_pass``). The
whole of ``bist-faults`` took 29 s to 34 s over two runs.

Bad inputs
----------

``make bist-faults-bad`` (``tests/bist_faults_bad.py``) runs the check on
broken copies and passes only when each copy fails it with the expected
finding. It took 6 s.

.. list-table::
   :header-rows: 1

   * - Copy
     - Planted
     - Reported
     - Testbench
     - Check
   * - model plants at the address with bit 7 inverted (RTL)
     - 3, 164
     - 3, 36
     - fails
     - fails
   * - BIST result register with address bit 7 at 0 (RTL)
     - 6, 224
     - 6, 96
     - fails
     - fails
   * - BIST result register with address bit 7 at 1 (RTL)
     - 0, 106
     - 0, 234
     - fails
     - fails
   * - netlist with ``u_sram_rt0_even`` and ``u_sram_rt0_odd`` renamed to each other
     - 4, 152
     - 5, 152
     - fails
     - fails
   * - netlist with ``u_sram_lb1_even.u_macro`` renamed
     - 2, 194 (not planted)
     - none
     - fails
     - fails
   * - unchanged RTL, check told address 1
     - 1, 129
     - 1, 129
     - passes
     - fails
   * - unchanged RTL, check told macro 3
     - 1, 129
     - 1, 129
     - passes
     - fails

The testbench's own lines on the first copy:

.. code-block:: text

   ERROR at 8617.700 ns: BIST of the faulty macro alone: expected 0x9521e, got 0x9121e
   ERROR at 12437.700 ns: BIST of every macro with one fault: expected 0x9521e, got 0x9121e

The simulator exits 0 on ``BENCH FAIL``, because the testbench reports errors
with ``$display``. The check reads the testbench's verdict line and fails a
run without exactly one.

Not checked
-----------

The netlist runs have no timing, so they show the BIST's logic after layout,
not its speed at 1.125 GHz, which is left to the timing sign-off. The fakeram
models are behavioural, and only single stuck-at bits are planted, one per
run. Coupling, transition and address decoder faults are not planted, and
neither is more than one failing macro in a run, for which MACRO must name
the lowest. Only bits 0, 63, 64 and 127 are stuck. The macro numbers in the
check and in the testbench are both typed from the specification's table of
macro numbers, so an error in that table would not be seen. The model finds
its instance by the wrapper name inside its hierarchical name, which the
simulator prints without the escape of the netlist's flattened names
(``bench.dut.u_sram_lb0_odd.u_macro``). A simulator that kept the escape
would still find the wrapper name in it, but no other simulator was run. A
netlist whose macro names lose the wrapper name fails the check, as the
renamed copy shows.
