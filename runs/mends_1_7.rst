Release 1.7: BIST, status copy and TAP mends
============================================

Release 1.6's RTL (commit f5dfb20) had five faults that show at the ports in
simulation. All three parts share the RTL, so each was mended once and all
three parts were laid out again. This record gives the faults, the tests
that fail before each mend, the checks whose comparison with release 1.5 no
longer holds, the layouts and the recorded sign-off run r17, and what was
not run.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Seen at the ports
     - Cause
     - Mend (commit)
   * - A BIST start survives ``rst_n``: with ``tck`` stopped after the
       start, slow, or the Update-DR made during the reset or within 0.9
       ``tck`` of its end, a run starts after the release and drops the
       next frame
     - ``start = req_sync && !start_ack && !bist_active`` with
       ``start_ack`` reset to 0, so the engine took any request high after
       its reset. The TAP dropped the request only at a ``tck`` edge, and
       raised it while it saw the core in reset
     - the engine takes a start only from a request it has seen low since
       its reset ended (``req_seen_low``), and the TAP raises none while it
       sees the core in reset (c4015e3)
   * - After ``rst_n`` a capture of BIST_STATUS reads DONE with FAIL,
       MACRO, ADDRESS, ELEMENT and FAIL_COUNT at 0 (0x00000002 after a
       failing run)
     - the result fields and DONE cleared at one ``clk`` edge, while the
       TAP's synchronized DONE stays 1 for two more ``tck`` edges
     - the fields clear only at a start (c93d2ed)
   * - The status copy shows the state from before ``rst_n`` for one read
       as CORE_IN_RESET falls
     - the copy was cleared only with both domains in reset and masked
       while the core was in reset
     - the copy is cleared while either domain is in reset (33cac39)
   * - After ``presetn`` the copy first shows a snapshot from before the
       reset (STATUS 0x010 without EARLY_SOL)
     - the status handshake's destination held its acknowledge at 0 in
       reset, so the request in flight loaded its old payload after it
     - the status destination acknowledges without loading while its
       domain is in reset (``ACK_IN_RESET``, fe80ee7); the commit
       handshake is unchanged
   * - BIST_CTRL, TEST_SETUP and the instruction act at the rising edge
       that leaves Update-DR or Update-IR, so a run made with ``tck``
       stopped in Update-DR does not start
     - the registers loaded at the rising edge from the Update state
     - they load at the falling edge in the Update state (c419253)

Tests
-----

Each test drives the ports as the fault's input does and was run on
f5dfb20's RTL, where it fails, and on the mended RTL, where the whole bench
passes (17 of 17 items for both design descriptions). The failing lines are
in each commit's message.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Test (commit)
     - Run
     - On f5dfb20's RTL
   * - BIST start with ``tck`` stopped, slow (100 and 200 ns) or near the
       release (c980951)
     - ``resets``
     - every point fails, BIST_STATUS 0x00000001 where 0 is expected, and
       285 beats of the stream point are missing
   * - BIST_STATUS captured as ``rst_n`` falls 0 to 40 ns before the edge
       leaving Capture-DR (e335a2c)
     - both ``bist_fault`` runs
     - 9 errors in each, from 3 ns on, for example 0x00000002 where
       0x000CA6BE or 0 is expected
   * - BIST_CTRL start with ``tck`` stopped in Update-DR (3279646)
     - both ``bist_fault`` runs
     - no frame is dropped and BIST_STATUS reads 0x1 where the run's
       result is expected
   * - status copy read back to back through ``rst_n`` (b2a1674)
     - ``resets``
     - 4 errors, a read of the copy from before the reset 7 to 11 ns after
       ``rst_n`` rises
   * - status copy read back to back through ``presetn`` (11ad420)
     - ``resets``
     - 5 errors, STATUS 0x10 15 to 39 ns after ``presetn`` rises where 0 or
       0x11 is expected, and 0x11 where 0 or 0x111 is expected

Each of the first three tests was also run with only its own mend taken out
of the mended RTL, and failed there. The status copy's ``presetn`` test
still fails with only 33cac39 applied, so it needs fe80ee7 too. The
``resets`` run grows from about 60 to 119 us of simulated time (run r17) and each
``bist_fault`` run from 47 to 97 us; the bench's wall time stays under
half a minute on an idle machine.

Comparisons with release 1.5
----------------------------

Since the TAP updates at the falling edge in Update-DR, every BIST start
reaches the core half a ``tck`` period earlier than in release 1.5. The
derivative's block beside release 1.5's (``make lockstep-block``) first
differed at cycle 229,800, ``out_valid`` 1 against 0 as the derivative's run
began. With only c419253 taken back the pair passed 400,000 cycles with 7
BIST runs and 6 core and 3 APB resets. ``make rtl-equiv`` ends with
registers without a partner (the TAP's falling-edge flops and
``req_seen_low``). Both comparisons pass at f5dfb20 and left ``make ci``
(21d82f6); the three other lockstep pairs and their nine broken copies still
pass.

Mutants
-------

The mends add statements ahead of the arbiter in the mutant draws, so the
sign-off command numbers the same survivors one higher. On the mended RTL
with the new tests the 2:1 configuration kills 27 of 30 and 18 of 20 by its
own bench (28 and 19 with the 0.9 ns protocol run), with survivors 10, 20
and 105, and the derivative 26 of 30 and 18 of 20 (27 and 19), with
survivors 11, 13, 21 and 105. Mutants 16 and 98 are caught only by the
0.9 ns run in both. The proofs, renumbered (279aaa1), all pass:

.. list-table::
   :header-rows: 1

   * - Proof
     - Result
   * - ``make mutant-proofs`` (2:1)
     - 10 miter 285 s, 20 miter 56 s, 105 miter 43 s: PASS
   * - ``make mutant-proofs PART=lb256``
     - 11 lemma 40 s and miter 280 s, 21 miter 38 s, 105 miter 20 s,
       13-write 249 s, 13-read 275 s, 13-bist 44 s: PASS
   * - ``make mutant-proofs-bad`` (2:1)
     - all four broken inputs fail
   * - ``make mutant-proofs-bad PART=lb256``
     - eight of nine fail; ``13-read-disparity`` runs into the time-out, as
       it did before the mends

Layouts
-------

The three parts were laid out from the sources with ``make signoff-layout``
at six threads: detailed routing, a sign-off timing run of the routed
layout, and the scripted ECO on its parasitics. The square part's first
layout failed the floorplan check's chain hops (25.27 um on chain 0 against
the 25 um limit), because the synchronizer pairing ran after the long hops
were drawn closer and joined two flops 24.5 um apart in the west strip.
The stitch now draws the hops that the pairing leaves (338b40f). The 2:1
part and the derivative have none, and their placed DEFs were rebuilt with
the change byte-equal (sha256 6b60c2fc72e5 and 6a5b6d799297), so only the
square part was laid out again.

Each part's flow timing after the ECO, worst over every mode, with sign-off
timing of the routed layout before it:

.. list-table::
   :header-rows: 1

   * - Part
     - Routed, sign-off setup and hold (ps)
     - After the ECO, flow setup and hold (ps)
     - Hold buffers
     - Global route
     - Hand-off DEF, sha256
   * - 2:1
     - +101.8, +2.0
     - +80.4, +17.0
     - 989
     - 0 edges over capacity
     - 41cdd09992e6
   * - square (first layout, chain hop failure)
     - +83.4, +1.4
     - +83.6, +17.1
     - 1,061
     - 0 edges over capacity
     - a42da83d0c99
   * - square (with 338b40f)
     - +103.5, +2.4
     - +87.6, +17.0
     - 1,024
     - one edge over its adjusted capacity by one track, with free tracks
     - a7e72bf2d729
   * - line-buffer derivative
     - +77.6, +0.3
     - +77.6, +16.5
     - 1,107
     - one edge over its adjusted capacity by one track, with free tracks
     - da66f8273dae

Detailed routing and the ECO's routing ended with 0 markers on every layout.
The ECO's setup goes down where its hold buffers lengthen short paths
through registers that also end a worst setup path, as in release 1.6. The
derivative's tree came out deeper than release 1.6's: registers 8 to 11
cells from the port against 7 to 8, 856 buffers against 747 and a mean
insertion of 315.0 ps at SS against 277.0 ps, which adds about 0.7 mW of
clock power. Its cause was not analysed.

Recorded run r17
----------------

The 2:1 part and the derivative were signed off by ``make signoff`` in the
working build at commit d0781bc, whose layouts are m1's. That run also
signed off the first square layout, whose own checks then failed the chain
hops, so the square part's record comes from ``make signoff-part
PART=square`` in a clone of 0c90ecf with m2's layout. Each run recorded its
figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2:1 part
     - Square part
     - Line-buffer derivative
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - Setup, hold (ps), release 1.6 in brackets
     - +80.5, +16.9 (+79.1, +17.1)
     - +87.7, +17.0 (+60.3, +15.6)
     - +77.7, +16.7 (+85.2, +17.0)
   * - Power, dense scene and BIST load (mW)
     - 27.81, 28.34 (27.77, 28.30)
     - 27.82, 28.37 (27.67, 28.15)
     - 28.30, 28.94 (27.58, 28.15)
   * - Static drop, dense scene and BIST load
     - 1.67%, 1.76% (1.68%, 1.77%)
     - 1.54%, 1.72% (1.52%, 1.65%)
     - 1.79%, 1.86% (1.76%, 1.83%)
   * - Synthesized cells
     - 25,354 (25,471)
     - 25,354 (25,471)
     - 25,669 (25,671)
   * - Goals of the BIST load
     - 9 of 9, window inside the march
     - 9 of 9, window inside the march
     - 8 of 8, window inside the march
   * - Own checks
     - all passed
     - all passed
     - all passed

The first square layout's sign-off run passed (+83.8 ps, +17.1 ps), and its
own checks failed only the chain hops. ``runs/signoff_1_7.txt`` holds
excerpts of the runs' output.

Not run
-------

* ``make hold-before`` and ``make hold-setup`` were not run on the new
  layouts, so which ECO hold buffers answer a margin rather than a
  violation, and whether one lies on a worst setup path, is not known for
  them.
* Further draws of the layout deck were not run, so each part's deck
  judged the 65 windows of one draw.
* The lockstep of the derivative's block with the 2:1 part of the current
  RTL was not built, so no port-level comparison of the two parts stands
  in for the block pair with release 1.5.

The tests leave these cases open: the first case of the BIST start is run
with a short frame (a SOF line and two lines) and LINE_TIME set after the
release rather than before the start, and only one of its three points
checks the stream; slow ``tck`` keeps the 10 ns high phase and leaves out
rising edges; the slow and late-release cases are sampled at four and ten
points; the capture as ``rst_n`` falls accepts the old word or 0 at every
offset, so the fourth-edge bound of the interface specification is not
tested at its edge; only BIST_CTRL is tested with ``tck`` stopped in
Update-DR, not TEST_SETUP or the instruction register; after ``presetn``
only STATUS is read. The bench's APB access task, called twice in one
process, loses ``psel`` on the second access under the compiled simulator
and reads 0 without selecting the register; no test calls it so.
