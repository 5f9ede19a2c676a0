Mutants of the frozen RTL
=========================

The whole sign-off of the earlier hand-off layout caught 25 of the 30 drawn
mutants (85 % needed) and 17 of the 20 control mutants. Each survivor got a
check from the specification; the RTL, the draw and its seed are unchanged.
Where the specification left the changed behaviour open, it was settled in
the specification and the model first.

Checks added
------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Check that catches it
   * - 10
     - ``second_grant`` of the line-buffer arbiter of macro 1 stuck at 0, so
       a held write is made again a cycle later
     - The macro models flag a word written at two successive edges; the
       Arbitration section of the specification now says that a held write
       is made once. Fails in the ``limits`` run.
   * - 14, 97
     - the status handshake's ``waiting`` flag cleared early or never set,
       so snapshots are sent back to back
     - The interface now states that each status snapshot is the core's
       state in one cycle, never older than the one before, and that two
       changes of the copy are at least 6 pclk cycles apart (the shortest
       four-phase round trip). The ``protocol`` case reads STATUS every
       other pclk cycle in four windows where two bits change 9, 13, 18 and
       27 core cycles apart, and checks every read against the model's
       status history and the 32 pclk bound. Both mutants break the 6-cycle
       spacing in three of the windows.
   * - 23
     - one index bit of the output's record prefetch inverted, which ends a
       line's fetch one record early when both table banks refill together
     - A 42-run line in ``line_ends`` makes the refills meet; the last run
       then shows a stale record.
   * - 24
     - the output stage's idle term ``stage_valid[2]`` read from the wrong
       stage, which ends a drain two cycles early after a one-beat line
     - The first frame of ``lt_change`` ends on a one-beat line with no run,
       and the frame start one cycle before the drain's end must still be
       dropped. The interface now gives the edge on which a drain ends (a
       SOF is accepted two edges after the dropped one), and the model
       follows it (``test_drain_end``).

Each check was seen to fail on its mutant, from the mutant's repeated run
and from a scratch build of the mutated design with the new bench.

Result
------

``signoff run signoff/dru.toml --only mutants`` on the new bench:

.. list-table::
   :header-rows: 1

   * - Set
     - Before
     - After
   * - drawn (26 of 30 needed)
     - 25 of 30
     - 29 of 30
   * - control (14 of 20 needed)
     - 17 of 20
     - 18 of 20
   * - bench, all runs in Verilator
     - pass
     - pass, about 2.3 s of simulation
   * - coverage, lines and branches
     - 99.5 % and 96.2 %
     - 99.5 % and 96.2 %

Survivors
---------

In release 1.0 three stayed: 20 (drawn), 100 and 103 (control). The clock
gates of release 1.1 changed the RTL, so the draw moved. In the whole
sign-off of the release 1.1 layout 28 of 30 drawn mutants (93.3 %) and 19
of 20 control mutants (95 %) were caught. The bench is locked for that
release, and no new stimulus in ``tests/cases/`` was found that shows the
survivors. No specified behaviour shows them; the reasons below come from
reading the RTL and were not proved.

- 8 (drawn, new in 1.1): ``~block`` stuck at 1 in the chip enable of the
  second run-table arbiter, ``ce_next = request & ~block``. The chip-enable
  register could then load a request made while BIST owns the macros, and
  the macro would see it one cycle after the block falls. But a BIST start
  flushes the datapath and stream input is dropped while BIST runs, so no
  unit requests a macro while the block is on, and the chip enable reaches
  the macro through ``macro_enable``, which the block masks as well.
- 20 (drawn, as in 1.0): ``check_busy`` stuck at 0 in the ingress drain
  condition. The term only gates the end of a drain and the immediate apply
  of a commit in WAIT_SOF. During a drain, a beat in the check stages
  belongs to a line whose descriptor keeps the back end busy until its
  output ends, and the classified-beat valid is high in the same cycles. In
  WAIT_SOF without a drain the check stages are empty, because reset and
  BIST flush them on the edge that changes the state.
- 104 (control, 1.0's 103 under a new number): bit 4 of the backward
  sweep's ``remaining`` count forced to 1 while idle. It reaches only the
  run-table address while the sweep makes no request, with the macro's chip
  enable low, and the next job reloads the count.

1.0's mutant 100 is no longer drawn.

Known limits of the new checks: the write-once check in the macro models
runs only under a bench test plusarg, arms after 128 idle edges and is off
in the ``resets`` run, whose scan excursion drives the macro pins from scan
data in a netlist. Mutant 23 shows only with the designed run pattern.

Speed grade
-----------

The RTL changes of the 1.25 GHz grade moved the draw again.
``signoff run signoff/dru.toml --only mutants`` with its default seed, on
the grade's RTL with the bench and cases of revision 2:

.. list-table::
   :header-rows: 1

   * - Set
     - Caught
     - Survivors
     - Caught with the 0.9 ns run
     - Survivors
   * - drawn (26 of 30 needed)
     - 27 of 30 (90 %), and mutant 25 proved equivalent and replaced
     - 8, 13, 20
     - 28 of 30 (93.3 %)
     - 8, 20
   * - control (14 of 20 needed)
     - 18 of 20 (90 %)
     - 98, 105
     - 19 of 20 (95 %)
     - 105

The last two columns count the protocol run at a 0.9 ns core period, an
extra bench that the command does not count at a release (section Core
period of 0.9 ns). Under the release bars the first two still hold.

The grade's run and two repeats on the same RTL gave these figures, and
``--only lock,design,bench`` passed (17 of 17 bench items). No case was
changed for this grade, because no survivor shows in a behaviour that a
case can reach under the locked bench. The reasons below come from reading
the RTL and from simulations of the mutated RTL outside the sign-off, and
were not proved.

- 8 and 20: as in release 1.1.
- 105 (control): 1.1's mutant 104 under a new number, bit 4 of the backward
  sweep's ``remaining`` count forced to 1 while the sweep is idle. The count
  reaches only the record read address and the read tags. The run-table
  arbiter loads the sweep's address only on a sweep request, which needs
  ``busy``, and a tag is used only with its ``fetch_valid`` bit, which is
  never set while idle. With the mutation in the RTL, the run-table macros
  saw the same pins at every enabled edge of the workload, limits and resets
  runs. Their address pins differed only in the resets run's scan
  excursion, where ``scan_en`` opens the address gate and the chip enable
  is low.
- 13 (drawn) and 98 (control): the status handshake ``u_cdc_status``.
  Mutant 13 inverts the condition that clears ``waiting`` once the
  acknowledge has fallen. Mutant 98 clears ``waiting`` in every cycle
  without a request or a start (the whole else-if chain below the start
  branch stuck at 0). Both clear ``waiting`` one core cycle after the
  request falls, while the synchronized acknowledge is still high, so the
  source raises its request again before the four-phase handshake is
  complete. While the acknowledge stays high it sends a one-cycle request
  every third core cycle and takes a new payload with each.

With the bench's clocks, the core's 0.8 ns period is exactly a fifth of
``pclk``'s 4.0 ns, and the mutated handshake then loads the copy on the
same ``pclk`` edges as the design, six cycles apart. This was seen with
the mutation in ``u_cdc_status`` alone, in the workload, spacing,
line_ends, limits, protocol, lt_change, handshakes and bist_pass runs.
Only the first load after the power-on reset comes one ``pclk`` cycle
earlier. Each snapshot is five core cycles newer,
so the copy differs from the design's in at most three loads of a run (in
protocol), and it then holds a state that the core held later. The
interface limits the age of a snapshot from above only (a change is
readable within 32 ``pclk`` cycles), and the mutated copy keeps the other
rules (snapshots of one core cycle, never older than the one before, and
changes at least six cycles apart), so the bench's STATUS watch passes.

The six-cycle spacing breaks at other core periods. In a simulation of the
handshake alone, over 20,000 ``pclk`` cycles of continuous sending and with
five phases of ``clk`` against ``pclk`` for each period:

.. list-table:: Shortest spacing of two loads, in pclk cycles
   :header-rows: 1

   * - Core period
     - Design
     - Mutants 13 and 98
   * - 0.8 ns
     - 6
     - 6
   * - 0.5 ns
     - 6
     - 5 (6 at three phases)
   * - 0.7 ns
     - 6
     - 4
   * - 0.9 ns
     - 6
     - 2

In the resets run's test-mode excursion, where the ``pclk`` domain runs on
``clk``, the mutated copy is loaded 1 to 4 ns apart against about 10 ns for
the design, but the bench reads no STATUS there. No case can reset the core
or enter test mode, so no content of ``tests/cases/`` shows these two
mutants at 0.8 ns. The clocks are asynchronous in the specification, so a
bench run at another core period is a fair test of the handshake.

Core period of 0.9 ns
---------------------

The bench reads the core period once, at time 0, from the first
``+period_ns`` on its command line, and holds ``pclk`` at 4.0 ns with no
plusarg. The sign-off command adds the first clock's period
(``+period_ns=0.8``) after each run's own plusargs, so a run that gives its
own period keeps it. The protocol run, on the bench that the command had
built, printed these periods and ended at these times:

.. list-table::
   :header-rows: 1

   * - Plusargs after ``+test=protocol``
     - Period printed
     - ``$finish`` at
   * - ``+period_ns=0.8``
     - 0.800 ns
     - 26 us
   * - ``+period_ns=0.7 +period_ns=0.8``
     - 0.700 ns
     - 23 us
   * - ``+period_ns=0.8 +period_ns=0.7``
     - 0.800 ns
     - 26 us
   * - ``+period_ns=0.9 +period_ns=0.8``
     - 0.900 ns
     - 29 us

The mutants check's own command line for the new run is
``+test=protocol +period_ns=0.9 +period_ns=0.8 +signoff_mutant=13``, and
its log shows ``clk period 0.900 ns``.

All twelve runs were repeated at 0.7 and 0.9 ns on the mutants check's
build of the RTL, with no mutant and with mutant 13 or 98 switched on
(``+signoff_mutant``). Every run passed with no mutant. With either mutant
only the protocol run failed, and only at 0.9 ns:

.. code-block:: text

   ERROR at 22553.300 ns: case protocol: STATUS copy changed twice within six pclk cycles, to 0x10 and to 0x11 by 22201.3 ns

The protocol run alone, at more periods:

.. list-table::
   :header-rows: 1

   * - Core period
     - Design
     - Mutants 13 and 98
   * - 0.60, 0.65, 0.70 and 0.75 ns
     - pass
     - pass
   * - 0.85 and 0.90 ns
     - pass
     - fail, 1 error
   * - 0.95 ns
     - pass
     - fail, 3 errors
   * - 1.0 and 1.1 ns
     - pass
     - fail, 2 errors

The bench reads STATUS in every other ``pclk`` cycle and flags two changes
of the copy only when its reads show them within six ``pclk`` cycles. At
0.7 ns the mutated copy is loaded at least four ``pclk`` cycles apart, and
no window of the protocol case gave such a pair of reads. Why the reads miss
that spacing was not analysed, so 0.9 ns is used.

The bench of ``design.json`` holds at most twelve runs and has twelve. With
the run added there as a thirteenth entry, the design check failed:

.. code-block:: text

   $ signoff run signoff/dru.toml --only design,bench,mutants --out build/so-13 -j 3
   FAIL  design       13 of 14 items passed, 6 s
           fail bench/runs: 13 runs (at most 12)
   PASS  bench        18 of 18 items passed, 50 s
   PASS  mutants      2 of 2 items passed, 242 s
   SIGNOFF FAIL dru (not signed off): 2 passed; failed: design; ...

Its mutants check caught 13 and 98 on the new run (28 of 30 and 19 of 20).
The run therefore stands as an extra bench in ``signoff/dru.common.toml``,
which the configurations of both parts include: the same testbench with the one run ``+test=protocol +period_ns=0.9``, while
every run of ``design.json`` is unchanged. The command counts an extra
bench in the coverage and mutants checks, not in the bench check and not
at a release. Its run without a mutant is judged in the mutants check,
where it passed.

.. code-block:: text

   $ signoff run signoff/dru.toml --only lock,design,bench,coverage,mutants --out build/so-extra -j 3
   (with the extra bench then in signoff/dru.toml itself)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        17 of 17 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 99 s
           note: lines: 99.5% by the design's own bench alone, which is what binds at a release
           note: branches: 95.8% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 298 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 8 (all): rtl/dru_macro_arbiter.sv:44: '~block' stuck at 1 in 'request & ~block', ...
           note: survivor 20 (all): rtl/dru_front.sv:71: u_front.check_busy stuck at 0 in 'check_busy | cls_valid', ...
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 105 (control): rtl/dru_bwd_sweep.sv:101: u_back.u_bwd_sweep.remaining[4] stuck at 1 ...
   SIGNOFF PARTIAL dru (not signed off): 5 passed; not run: gatesim, size, ...

.. list-table::
   :header-rows: 1

   * - Checks of the test command
     - ``design.json`` runs only
     - With the extra bench
   * - drawn mutants
     - 27 of 30, survivors 8, 13, 20
     - 28 of 30, survivors 8, 20
   * - control mutants
     - 18 of 20, survivors 98, 105
     - 19 of 20, survivor 105
   * - coverage, lines and branches
     - 99.5 % and 95.8 %
     - 99.5 % and 95.8 %
   * - bench items
     - 17 of 17
     - 17 of 17
   * - wall time, ``-j 3``
     - 319, 342, 334 and 393 s (mean 347 s)
     - 300, 355, 400 and 393 s (mean 362 s)

Both columns come from the same command, with ``--out build/so-base`` and
``build/so-extra`` and three repeats of each in turn (``so-base2`` to
``so-base4`` and ``so-extra2`` to ``so-extra4``), every one with the same
verdicts and counts. The machine was shared with other jobs, so the extra
bench's cost to the test command, about 15 s on average, is smaller than
the spread between repeats of one configuration. It comes from a second
build of the bench in the coverage and mutants checks and one more run for
each clean pass and each survivor.

Giving the protocol entry of ``design.json`` its own 0.9 ns period would
count at a release. That was run too (``--out build/so-swap``) and caught
13 and 98 with no other verdict and no coverage figure changed, but it
drops the protocol case at the signed-off 0.8 ns, so it was not made.

Not run: the gatesim check, which needs the synthesized and final
netlists, so whether it takes the extra bench was not seen, and a
``--release`` run. Mutants 13 and 98 stay survivors under the release bars.

Proofs of the release 1.4 survivors
-----------------------------------

The three survivors of release 1.4 (8 and 20 drawn, 105 control) were
taken to unbounded proofs of equivalence over the reachable states, on
release 1.4's RTL (commit ``e8b88b4``), where they were drawn. ``make
mutant-proofs`` builds and runs the proofs in ``formal/`` and writes to
``build/formal``. It passes only when every task of every proof ends in a
proof. A counterexample, a time-out (20 minutes a task) or a missing status
fails it. All three were proved.

Each proof reads the RTL without delays or assertions, as the mutants check
does, flattens a unit and applies the mutant to a second copy of it, at the
cell that the check's description names. Both copies take the same inputs
and start from the same power-up state, which is otherwise free. The first
edge resets them, and the outputs are compared in every cycle after it, the
macro pins as a macro reads them: both enables always, the address under the
chip enable and the data under the write enable (specification, Held
values). A cut instance's outputs are free inputs of both copies and its
inputs are compared outputs, so a proof holds for any behaviour of the cut
logic. Each clock gate is modelled as a latch and an AND gate, which makes
each gated register a register with a load enable. The seven variable part
selects of the RTL were read and each stays inside its vector, so the proofs
read out-of-range bits as zeros, which keeps undefined values out of them.
Three methods are used:

* miter: the two copies side by side, with a pass that merges the
  registers proved equal in both before PDR;
* step: one copy, in which the mutated logic must give the original's next
  state and outputs in every reachable state, so the mutant steps through
  the same states;
* lemma: a property of the original unit, proved on one copy, and then
  assumed on the original copy of the miter.

Each proof ends in property-directed reachability (PDR), so a pass holds
for every cycle, not to a depth.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Unit
     - Method
     - Result
   * - 8
     - ``~block`` stuck at 1 in ``request & ~block``, the chip enable of
       the arbiter of run-table macro 1 (``dru_macro_arbiter.sv:44``)
     - core: ``dru`` without the reset pipelines, the clock mux, the APB
       registers and their crossings, the TAP and the ten macros
     - lemma, then miter
     - proved: lemma 23 s, miter 188 s
   * - 20
     - ``check_busy`` stuck at 0 in ``check_busy | cls_valid``, the drain
       and commit condition of the ingress (``dru_front.sv:71``)
     - core
     - step
     - proved, 26 s
   * - 105
     - bit 4 of the backward sweep's ``remaining`` forced to 1 while the
       sweep is idle (``dru_bwd_sweep.sv:101``)
     - sweep: ``dru_back`` without the forward sweep, the line buffers, the
       output stage and the scheduler
     - miter
     - proved, 27 s

The lemma of mutant 8 is that no unit requests macro 1 while
``bist_active`` is 1, except in the cycle of the flush that starts BIST.
The mutant's extra chip enable therefore comes only in the second cycle of
a BIST run, where the block masks ``macro_enable`` and the BIST multiplexer
drives the pins.

The inputs that the design's environment restricts are driven as follows.
Every other input of a unit is free.

.. list-table::
   :header-rows: 1

   * - Input
     - Driven as
     - Reason
   * - core reset (both units)
     - 1 at the first edge, free after it
     - Every register of the domain enters reset at one edge (specification,
       Resets). A reset at any later edge covers every reset that the
       pipeline gives.
   * - ``scan_en`` (both units)
     - 0
     - It is 1 only in the shift mode (specification, Modes), where the
       netlist's chains take the place of the function. The RTL has no
       chains and reads ``scan_en`` only at the clock gates.
   * - LINE_TIME of a commit (core)
     - 2,048 or more when the core loads it
     - The shadow is 65,535 after reset and refuses a write below 2,048
       (interface specification, APB registers), and a commit carries it to
       the core unchanged (specification, Configuration and commit).

``make mutant-proofs-bad`` runs the same proofs on four inputs on which
they must fail, and each failed. The figures are those of the last run of
each target, and the cycle of a counterexample can differ between runs.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - 105-busy: bit 4 of ``remaining`` forced to 1 while the busy sweep
       waits for a grant
     - FAIL at cycle 4, a run-table address under its chip enable, 31 s
   * - 20-short-line: mutant 20 with LINE_TIME free
     - FAIL at cycle 5, 44 s
   * - 8-first-cycle: the lemma of mutant 8 without the flush cycle
     - lemma FAIL at cycle 8, 36 s
   * - 105-scan: mutant 105 with ``scan_en`` free
     - FAIL at cycle 20, 15 s

With ``FORMAL_TIMEOUT=20`` every task ended in TIMEOUT and the target
printed ``MUTANT PROOFS FAIL`` and failed.

The inputs 20-short-line and 105-scan mark the limits of the proofs.
Mutant 20 is equivalent only because a loaded LINE_TIME is at least 2,048.
At a LINE_TIME of 0 or 1 a SOF beat one cycle after a line's SOL beat, with
a new LINE_TIME pending, starts a drain while the line's beat is still in
the check stages and the back end is idle, and the mutant ends the drain and
applies the configuration at once. Mutant 105 is equivalent only with
``scan_en`` at 0. With ``scan_en`` free, the open clock gates let registers
that load only on a request or a push take the mutated idle count, and in
the trace an access of macro 1 carries another address under its chip
enable. The bench raises ``scan_en`` only in the resets run's test-mode
excursion, and no case drives it. Mutants 8 and 20 were not tried with
``scan_en`` free.

The proofs were also run on the low-power revision's RTL (commit
``3b5e9cb``, read from the working tree with ``FORMAL_RTL_COMMIT=``), which
changes ``dru_front``, where mutant 20 lies, and ``dru_check``, whose
``busy`` it reads. Mutant 8 was proved (lemma 27 s, miter 464 s), 20 in
67 s and 105 in 27 s. The mutants check draws from each expression's own
text, and the revision's draw (sign-off runs lp2 and lp4 of both parts,
record Release 1.5: the low-power revision) reaches 27 of 30 and 18 of 20
with the locked bench alone. Its survivors under the release bars are the
five changes of release 1.4: these three, with mutant 8's change numbered 9
in that draw, and 15 and 98, release 1.4's 13 and 98, which the protocol
case at a 0.9 ns core period catches in the test command (section Core
period of 0.9 ns) and which were not taken to proofs.

Commit b008dea then changed ``dru_front`` again (the window's data through
an AND with ``beat_accept``), inside the core unit of the proofs of 8 and
20. ``make mutant-proofs FORMAL_RTL_COMMIT=`` on the RTL of commit bac87fc,
the release's, proved all three again: mutant 8's lemma in 31 s and its
miter in 456 s, 20 in 62 s and 105 in 26 s (``MUTANT PROOFS PASS``, three
jobs, beside a release run). ``make mutant-proofs`` takes about 3 minutes with three jobs.

Release 1.6: both configurations
--------------------------------

The RTL of release 1.6 has the parameter ``LINE_WORD_PIXELS``, 8 in the
released parts and 16 in the line-buffer derivative, whose design
description sets it through the define ``DRU_LINE_WORD_PIXELS``. The
mutants check was run on both configurations at commit ``760e8fc``, with
its default seed:

.. code-block:: text

   $ signoff run signoff/dru.toml --only mutants --out build/so-wide-mut -j 4
   PASS  mutants      2 of 2 items passed, 273 s
   $ signoff run signoff/dru_lb256.toml --only mutants --out build/so-lb256-mut -j 4
   PASS  mutants      2 of 2 items passed, 262 s

.. list-table::
   :header-rows: 1

   * - Configuration
     - Drawn, own bench
     - Control, own bench
     - With the extra bench
     - Survivors under the release bars
   * - ``dru`` (2:1 part)
     - 27 of 30 (90.0 %)
     - 18 of 20 (90.0 %)
     - 28 of 30 and 19 of 20
     - 9, 15, 20 and 98, 105
   * - ``dru-lb256``
     - 26 of 30 (86.7 %)
     - 18 of 20 (90.0 %)
     - 27 of 30 and 19 of 20
     - 10, 12, 15, 21 and 98, 105

The command proved mutant 25 equivalent in both draws and replaced it. In
both draws 15 and 98 are release 1.4's status handshake mutants 13 and 98,
which the protocol run at a 0.9 ns core period catches (section Core period
of 0.9 ns). The square part reads the 2:1 part's design description and was
not drawn on its own. The other survivors, from each draw's
``mutants/mutants.csv``:

.. list-table::
   :header-rows: 1

   * - 2:1 part
     - Derivative
     - Place
     - Change
   * - 9
     - 10
     - ``dru_macro_arbiter.sv:44``
     - ``~block`` stuck at 1 in ``request & ~block``, the chip enable of
       the arbiter of run-table macro 1 (release 1.4's 8, release 1.5's 9)
   * - 20
     - 21
     - ``dru_front.sv:74``
     - ``check_busy`` stuck at 0 in ``check_busy | cls_valid`` (release
       1.4's and 1.5's 20)
   * - 105
     - 105
     - ``dru_bwd_sweep.sv:107``
     - bit 4 of ``remaining`` forced to 1 while the sweep is idle (release
       1.5's 105, six lines lower since ``LINE_WORD_PIXELS`` came in)
   * -
     - 12
     - ``dru_line_buffer.sv:108``
     - ``cls_occl[0]`` inverted in ``~cls_occl[lane]`` of slot 7, so that
       class bit 13 of pixel 14 of every line-buffer word is stored as
       ``fail & occl`` instead of ``fail & ~occl``

Proof sets
~~~~~~~~~~

``make mutant-proofs`` now proves the survivors of the part's own draw on
the working tree's RTL, read with the defines of the part's design
description, and ``make mutant-proofs-bad`` runs the part's broken inputs.
Both write to the part's own folder. Release 1.5's proofs stay as they were
recorded above.

.. list-table::
   :header-rows: 1

   * - Command
     - RTL and defines
     - Proofs
     - Folder
   * - ``make mutant-proofs``
     - working tree, ``design.json``
     - ``formal/proofs.toml``: 9, 20, 105
     - ``build/formal``
   * - ``make mutant-proofs PART=lb256``
     - working tree, ``design_lb256.json``
       (``DRU_LINE_WORD_PIXELS=16``)
     - ``formal/proofs_lb256.toml``: 10, 21, 105 and mutant 12's three
       proofs
     - ``build/formal-lb256``
   * - ``make mutant-proofs FORMAL_RELEASE=1.5``
     - commit ``bac87fc`` (``FORMAL_RTL_COMMIT=e8b88b4`` for release 1.4's)
     - ``formal/release15.toml``: release 1.4's 8, 20, 105
     - ``build/formal-release15``

The units, their cuts and their driven inputs are shared by all sets
(``formal/units.toml``), so every proof rests on the assumptions of the
table in section Proofs of the release 1.4 survivors: the core reset at the
first edge, ``scan_en`` at 0 and a loaded LINE_TIME of 2,048 or more. The
2:1 part's file differs from release 1.5's only in the numbers and in the
source lines of 105 and 105-busy.

Mutant 12
~~~~~~~~~

Class bits 12 and 13 of a stored pixel are read by no unit of the datapath.
The output takes bits 11:0 of its pixel and the backward sweep bits 14 and
11:0. BIST, however, compares the whole 256-bit word, so the read data's
class bits do reach the outputs, through ``BIST_STATUS`` and the fail
registers. Mutant 12 is therefore shown in three proofs on the core unit,
whose line-buffer macros are cut, and in one step that is argued here and
not checked by a tool. Let ``C`` be the class bits of the line-buffer word,
bits ``15*j+12`` and ``15*j+13`` for each pixel ``j`` from 0 to 15.

.. list-table::
   :header-rows: 1

   * - Proof
     - Statement
     - Method
   * - 12-write
     - The mutant's pins and outputs equal the design's in every cycle,
       with the line-buffer read data free and the same in both, except the
       write data in bits ``C`` of a line-buffer write while BIST is idle.
       Under BIST the whole word must match.
     - miter of the design and the mutant
   * - 12-read
     - The design's pins and outputs are the same whether the line-buffer
       read data is free or has bits ``C`` at 0, except in the cycle after a
       read made while BIST is active, where both copies get the same data.
     - miter of two copies of the design
   * - 12-bist
     - While BIST is active, a read of a line-buffer macro at an address
       comes after a write of that macro at that address since BIST last
       became active. The address is a free constant.
     - property of one copy, with five further terms that make it
       inductive (BIST writes every address in its first element, ascending,
       and reads only in later elements)

The macros are the step between the proofs. After a read a macro gives at
bit ``k`` the data last written at bit ``k`` of the address read, and
without one it holds its read data, so its read data at bit ``k`` depends
only on the data written at bit ``k`` and on the enables and addresses.
Give the design and the mutant the same power-up state, the same macro
contents and the same inputs, and
suppose that up to some cycle their macro pins agree except in bits ``C``
of writes made while BIST is idle. The contents of the two sets of macros
then differ only in bits ``C`` of words written outside BIST, and the read
data in the next cycle differs only in bits ``C``. After a read made while
BIST is active the data is the same in both, because by 12-bist the word
was written by BIST in the same run, with data that by 12-write is the
same in both. By 12-write the mutant, fed the mutant's read data, gives the
design's pins and outputs on that data, and by 12-read the design gives
the same on the design's read data, except in bits ``C`` of writes outside
BIST. The supposition therefore holds in the next cycle as well, so the
outputs of the mutant and the design agree in every cycle.

The proofs use the macro pins after the BIST multiplexer (the cut
instances' inputs), so a read counts as a BIST read by the core's own
``bist_active``. A write made by BIST is the whole word, because the
derivative's macros have no write mask.

Results
~~~~~~~

``make mutant-proofs`` on the 2:1 part and ``make mutant-proofs
PART=lb256``, each with three jobs, on the RTL of commit ``760e8fc``:

.. list-table::
   :header-rows: 1

   * - Part
     - Mutant
     - Method
     - Result
   * - 2:1
     - 9
     - lemma, then miter
     - proved: lemma 27 s, miter 430 s
   * - 2:1
     - 20
     - step
     - proved, 61 s
   * - 2:1
     - 105
     - miter on the sweep unit
     - proved, 25 s
   * - derivative
     - 10
     - lemma, then miter
     - proved: lemma 29 s, miter 415 s
   * - derivative
     - 21
     - step
     - proved, 59 s
   * - derivative
     - 105
     - miter on the sweep unit
     - proved, 31 s
   * - derivative
     - 12
     - 12-write, 12-read and 12-bist (section Mutant 12)
     - proved: 408 s, 402 s and 62 s

The 2:1 part's target took 7 minutes, the derivative's 8 minutes.
``make mutant-proofs FORMAL_RELEASE=1.5`` with one job proved release
1.5's three again on ``bac87fc``: 8's lemma in 71 s and its miter in
418 s, 20 in 63 s and 105 in 26 s (``MUTANT PROOFS PASS``, 8 minutes).
``make mutant-proofs-bad FORMAL_RELEASE=1.5`` with three jobs failed each
of its four inputs: 105-busy in 23 s, 105-scan in 12 s, 20-short-line in
52 s and the lemma of 8-first-cycle in 36 s (6 minutes).

``make mutant-proofs-bad`` runs the broken inputs, on each of which its
proof must fail. The 2:1 part's are release 1.5's four under the new
numbers. The derivative has the same four and five for mutant 12. The
figures are those of the last run of each target, with one job on the 2:1
part and three on the derivative.

.. list-table::
   :header-rows: 1

   * - Input
     - 2:1 part
     - Derivative
   * - 105-busy: bit 4 of ``remaining`` forced to 1 while the busy sweep
       waits for a grant
     - FAIL, 27 s
     - FAIL, 25 s
   * - 105-scan: mutant 105 with ``scan_en`` free
     - FAIL, 15 s
     - FAIL, 13 s
   * - 20-short-line and 21-short-line: mutant 20 or 21 with LINE_TIME free
     - FAIL, 71 s
     - FAIL, 65 s
   * - 9-first-cycle and 10-first-cycle: the lemma of mutant 9 or 10
       without the flush cycle
     - lemma FAIL, 396 s
     - lemma FAIL, 451 s
   * - 12-write-disparity: disparity bit 11 of pixel 14 inverted as slot 7
       loads it, under the write check of 12-write
     -
     - FAIL, 462 s
   * - 12-read-disparity: disparity bit 11 of every pixel at 0 in the read
       data, under the exception of 12-read
     -
     - TIMEOUT, not caught
   * - 12-read-sweep: as 12-read-disparity, on the sweep unit, without the
       read data's pass-through to the cut output stage
     -
     - FAIL, 13 s
   * - 12-read-bist: class bits at 0 in all read data, BIST reads included
     -
     - FAIL, 709 s
   * - 12-bist-ones: the property of 12-bist with a word counted as written
       only by a write of ones
     -
     - lemma FAIL, 74 s

In the first-cycle inputs the miter task, which assumes the broken lemma,
then passes, as in release 1.5. 12-write-disparity fails on the write data
of line buffer 0 and 12-read-bist on the BIST result registers (cycle 262,
after BIST's first element). 12-bist-ones fails in the first element, whose
writes of zeros it does not count. Under PDR, 12-read-disparity ran into
the 20-minute time-out at frame 19, because its first difference needs a
line, its runs and a backward sweep read. It is therefore searched by
bounded model checking to 120 cycles, which can show a difference and
cannot prove one absent, so ``make mutant-proofs`` fails on such a task.
The search got through 12 cycles in the 20 minutes and timed out, so
``make mutant-proofs-bad PART=lb256`` fails with ``mutant
12-read-disparity: not caught``. The input stays in the list as a miss. The
result line then gave 48 s, the process time of the task's preparation
alone, and now gives no time for a time-out. The target took 21 minutes.

12-read-sweep shows the same change on the sweep unit, where the line
buffer is cut and its read data is an input of the unit. The read data
passes from there to the cut output stage as well, and that port is left
out of the comparison, so that only the backward sweep can fail it. It
fails at cycle 13 on the write data of run-table macro 0, the record that
the sweep rewrites from the neighbour's disparity. This run was made on its
own (``make PART=lb256 build/formal-lb256/mutant-12-read-sweep.result``),
after the target's run, and is in the target's list from then on.

Limits
~~~~~~

The step from 12-write, 12-read and 12-bist to the outputs of the whole
design rests on the macros' behaviour and was argued, not run through a
tool. It takes a macro that returns the word last written, as the project's
macro models do. The three proofs hold only under the assumptions of the units. Like
the other survivors, mutant 12 stays a survivor of the mutants check, which
did not set it aside. Mutants 15 and 98 were not taken to proofs.
