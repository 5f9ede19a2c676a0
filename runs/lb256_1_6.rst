Release 1.6: the line-buffer derivative
=======================================

Release 1.6 adds a third part to the main line, the line-buffer derivative
(``PART=lb256``), for an SoC that offers the ``fakeram7_256x256`` and not
the 256x128. Each line buffer is one 256x256 macro holding sixteen pixels a
word, beside release 1.5's six table macros. This record gives the RTL
change, the tests, the layout and the sign-off of the recorded run lb-r,
and what is still open. The floorplan's comparison is in record Release
1.6: floorplan of the line-buffer derivative, the tree and hold traces in
record Clock tree and hold buffers of the line-buffer derivative, and the mutants in record Mutants of the frozen RTL.

Starting point
--------------

Release 1.5 (commit bac87fc) signed off both released parts. The
derivative's plan was reviewed before the RTL (M1 to M4 of the review
table) and its section of the specification after it was written (N1 to
N5). Two faults of section Timing inequalities came to light while the
inequalities were derived again with eight beats to a word (R24, R25): the
bound is ``D_W + R_B + 3`` with ``D_W + R_B = 11``, and partial words are
already written in their full word's cycle. Both are corrected in the
text; the RTL and its margins are unchanged.

RTL
---

One parameter of ``dru``, ``LINE_WORD_PIXELS``, takes its default from the
define ``DRU_LINE_WORD_PIXELS`` that ``design_lb256.json`` sets to 16. Word
numbers at the line buffer's ports still count eight pixels, so the two
256x256 macros stand in the even places of the four, as BIST macros 0 and
2. The write assembly, holding and output word registers widen with the
word, the backward sweep picks from sixteen fields, and BIST clears mask
bits 1 and 3 and compares 256-bit words. The define chooses the wrappers,
since a generate block would add its scope to the released parts' instance
names.

The released configuration is unchanged, which three checks show:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make rtl-equiv``, RTL at ``LINE_WORD_PIXELS`` 8 against bac87fc
     - equivalent, 19,557 of 19,557 points; ``rtl-equiv-bad`` fails both
       broken copies
   * - ``make synth``, 2:1 part
     - netlist sha256 ca0a7c777291, byte-equal to release 1.5's
   * - ``make layout-frozen`` on both parts rebuilt from the current line
     - 67392b70494f and 956cf8bfa46f, the frozen hashes

Tests
-----

The lock no longer holds the bench, and release 1.5's bench still holds.
Its diff against release 1.5 adds, and changes no expectation of the two
released parts:

* added: the ``word_ends`` case in the ``line_ends`` run (lines ending in
  each beat of a word after a longer line at the shortest spacing, and
  1,602-pixel lines after full lines at every spacing modulo 8), the check
  that a mask of bits 1 and 3 ends as an all-zero mask does (derivative
  only), and the selection of the derivative's ID value and wrapper names
* changed, in ``test_bist_fault``: the fault text is matched as part of a
  wrapper name, with the bit inside the macro's word, as the models match
  it, so that one text can fault several macros. The single macro number
  becomes the first faulty macro and the set of faulty ones, the masked
  run masks all faulty macros, each fitted macro is then run alone (faulty
  ones named as before, sound ones passing), and the all-macro run expects
  the count times the number of faulty macros. With one faulty macro every
  expected value is release 1.5's
* changed: ``ID_VALUE`` and the wrapper names are chosen by the define, and
  two messages name the mask and the wrapper text

``design_lb256.json`` keeps the twelve runs, with the two ``bist_fault``
runs faulting all eight macros at once (``u_sram_``, address 77, bit 5)
and line buffer 1 alone (``u_sram_lb1``, bit 200). ``make bist-faults
PART=lb256`` faults each of the eight macros alone at its own address on
the RTL and the final netlist, and its seven broken inputs fail.

``make lockstep`` has a fourth pair: the derivative's block beside a
renamed copy of bac87fc's 2:1 block for 400,000 cycles (12 s at two
threads). Seed 1 had 171 lines, 86 of them shorter than the line two
before, line ends at every beat of a word, every spacing from
``LINE_TIME`` to ``LINE_TIME + 7``, gaps, 7 BIST runs, core, APB and TAP
resets and 13 flushes. Seeds 1 to 6 pass. Every port is compared in every
cycle but the ID read data and ``out_disp`` and ``out_class`` while
``out_valid`` is 0, which differ in most invalid cycles because the output
registers hold pixels of the last word read. The broken copies fail:

.. list-table::
   :header-rows: 1

   * - Broken line buffer
     - Lockstep fails at cycle
   * - partial word written at once (M2)
     - 110,878
   * - pixels of a word in reverse order
     - 10,207
   * - held word dropped
     - 14,309

``make word-cover`` counts the ``line_ends`` run's forward writes at each
of the eight cycles after an output read on their macro (4,175, 101, 211,
200, 301, 201, 101 and 201) and 3 lines that end in a word's first beat
while the word before waits in the holding register. The ``workload`` run
fails both counts, and the copy that writes a partial word at once fails
the run.

Coverage on the derivative's configuration is 99.5% of lines and 95.9% of
branches. Its mutants are 26 of 30 and 18 of 20 by its own bench, exactly
at the release bar, with survivors 10, 12, 21 and 105 proved or shown to
change no output (record Mutants of the frozen RTL, section Release 1.6).

Layout
------

The derivative's synthesis gives 4,457.8 um² of cells and 9,508 flops,
from which the outline script derives 448 rows, a die of 245.916 x
124.74 um held as the slot. The floorplan is arrangement B (record Release
1.6: floorplan of the line-buffer derivative). Run lb-r is ``make
signoff-part PART=lb256`` from a clean clone of commit 0ceb3a6 with an
empty build link: the flow to the routed layout, a sign-off timing run on
it, the scripted ECO and the hand-off views, then the whole sign-off with
``--record``, the BIST load and the own checks. It took 58 min 58 s and
ended with exit 0 (``runs/signoff_lb256.txt``). A build of the same inputs
before it gave the same final and hand-off DEFs (sha256 2232ad2ad1bb and
44d5d0807f4f).

.. code-block:: text

   worst slack by mode and corner (ps), after the ECO, flow's report
   slow           setup     85.2 hold     39.2
   fast           setup    212.2 hold     14.2
   bist_fast      setup    213.4 hold     15.3

The flow's stage report reads 14.2 ps of hold at a scan input of a table
arbiter, and sign-off reads 17.0 ps over every mode and corner. The ECO
inserted 863 hold buffers, 1,099 in all with the tree's and global
route's.

Sign-off
--------

.. list-table:: Run lb-r
   :header-rows: 1

   * - Figure
     - Goal
     - Dense-scene workload
     - All-macro BIST load
   * - Setup slack, every mode and corner
     - +40 ps
     - +85.2 ps
     - +85.2 ps
   * - Hold slack, every mode and corner
     - +15 ps
     - +17.0 ps
     - +17.0 ps
   * - Power
     - 30.0 mW
     - 27.58 mW, 17.00 mW of it the macros
     - 28.15 mW, 16.96 mW of it the macros
   * - Static drop
     - 2.2%
     - 1.76% (VDD), 1.42% (VSS)
     - 1.83% (VDD), 1.47% (VSS)
   * - Die
     - 30,944 um²
     - 30,675.6 um²
     -
   * - SLVT, hold buffers
     - 35%, 8% of cell area
     - 3.55% of 30,672 cells, 1,099 buffers (1.22%)
     -

The whole sign-off gave SIGNOFF PASS, 28 passed, and passed every check, with the layout deck on 65 of 325
windows in one draw (0 judged markers), LVS, equivalence, crossings, the
bench on the RTL and on both netlists, coverage and mutants. Its record
rows are in ``runs/signoff.csv``. The BIST load's goals passed 8 of 8 and
its window lies inside the march (1,397.7 to 3,297.7 ns). Every own check
passed: targets, floorplan and spares (16 chains of 593 to 594 flops,
longest hop 20.68 um, spares within 19.39 um and 23.22 um after the worst
single use), scan shift, the four-state check on the RTL and the final
netlist, the views' readback, BIST faults, power classes, the scan enable
in capture and the clock tree.

Release and open points
-----------------------

* Release 1.6's release run rebuilt this layout and signed all three parts
  off under the release bars (record Release 1.6).
* The layout deck judged one draw of 65 windows on the derivative.
* The derivative's mutants stand exactly at the release bar, and one
  broken input of mutant 12's proofs runs into the time-out instead of
  failing.
* The flow reads 2.8 ps less hold than sign-off at the worst end.
* The part's worst setup path (+85.2 ps into ``select_high[11]``) ends in
  an ECO hold buffer that costs it 40.4 ps at SS and answers a 0.2 ps
  shortfall against the ECO's margin on a path from ``active_tolerance[11]``
  (record Clock tree and hold buffers of the line-buffer derivative). The
  ECO took the worst setup slack from +96.3 to +85.2 ps. It was left, as
  the goals hold with 45 ps to spare.
