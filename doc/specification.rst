=========================================
Disparity refinement unit: specification
=========================================

The disparity refinement unit (``dru``) takes the left and right disparity
maps of a stereo engine in raster order, checks each left disparity against
the right map, classifies the pixels that fail, fills every run of failed
pixels from its neighbours and delivers one refined disparity and a class per
pixel. It is a flat ASAP7 block clocked at 1.25 GHz (800 ps), with ten SRAM
macros, scan, a March C- memory BIST and an IEEE 1149.1 TAP. Data enters on
the west edge and leaves on the east edge.

The block takes ``LANES`` pixels in every core cycle. ``LANES`` is 2, which
gives 2.5 Gpixel/s and a 4,096-pixel line in 2,048 cycles. Four lanes would
need more record bandwidth than two table macros give (up to five runs can
close in a line's last beat), so the parameter is fixed at 2. A line of
``n`` beats leaves as ``n`` consecutive beats, and its first output beat
follows its first input beat by exactly ``2 * LINE_TIME + L`` core cycles,
where ``LINE_TIME`` is the programmed line period and ``L = 10``. The
latency limit allows ``L`` up to 16.

The main sizes follow from the line length. A line holds up to 4,096 pixels
(2,048 beats), so a line buffer of eight-pixel words needs 512 words, held in
two 256-word macros. A table of 512 runs of one 64-bit record each needs two
256-word macros. Two line buffers and three run tables give the ten macros:
four ``fakeram_256x128`` and six ``fakeram_256x64`` of the kit.

Ports
=====

The ports are listed here by edge. Their widths, timing and protocols are
given in the interface specification, in the section on ports.

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - Edge
     - Ports
     - Clock
   * - West
     - ``in_valid``, ``in_sof``, ``in_eof``, ``in_sol``, ``in_eol``,
       ``in_left[23:0]``, ``in_right[23:0]``, ``in_boundary[1:0]``
     - ``clk``
   * - East
     - ``out_valid``, ``out_sof``, ``out_eof``, ``out_sol``, ``out_eol``,
       ``out_disp[23:0]``, ``out_class[3:0]``
     - ``clk``
   * - South
     - ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``,
       ``prdata[31:0]``, ``pready``, ``pslverr``
     - ``pclk``
   * - North
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``tck``, ``tms``, ``tdi``,
       ``tdo``, ``trst_n``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     -

Lane ``l`` of a disparity bus is bits ``[12*l +: 12]`` and of the class bus
bits ``[2*l +: 2]``. Lane 0 is the leftmost pixel of the beat, so the pixel
column of lane ``l`` in beat ``k`` is ``x = 2*k + l``. Disparities are
unsigned 12-bit values in 8.4 fixed point.

Pixel function
==============

The function is defined on one line at a time. For a line of ``N`` pixels,
``x = 0 .. N-1``, the inputs are the left disparity ``dL[x]``, the right
disparity ``dR[x]`` and the boundary flag ``b[x]``, which marks a segment
boundary between pixels ``x-1`` and ``x``. ``b[0]`` is ignored. The
tolerance ``TOL`` (12 bits, 8.4) and the island width ``IW`` (4 bits, 0 to
15) are those in effect for the line. The reference model implements exactly
the rules below.

Consistency check
-----------------

The left disparity is rounded to a whole pixel, ``idx = (dL[x] + 8) >> 4``,
which lies between 0 and 256. A pixel fails if ``idx > x``, because the
matching right pixel would lie before the start of the line. Otherwise it
passes if and only if ``|dL[x] - dR[x - idx]| <= TOL``.

The right disparities are held in a window of the last ``256 + LANES`` = 258
values, written in place (section Low-power revision), so lane ``l`` finds
``dR[x - idx]`` there for every ``idx`` up to 256. Because of the
``idx > x`` rule no window entry from an earlier line is ever used.

Classifier
----------

A failed pixel is an occlusion if ``x < N-1`` and ``dL[x+1] > dL[x] + 16``,
that is, if the left disparity rises by more than one pixel towards the right
neighbour. Otherwise it is a mismatch. The last pixel of a line has no right
neighbour and is always a mismatch when it fails. Boundary flags play no part
in the classification.

Forward sweep
-------------

The forward sweep walks the line from left to right and builds runs of failed
pixels. Its state is an open run (start ``s``, end ``e``, occlusion flag) and
a count ``v`` of valid pixels seen since the run's last failed pixel. At each
pixel ``x`` the rules apply in this order:

1. If ``x == 0`` or ``b[x] == 1``, an open run is closed with end ``e``, and
   its ``v`` pending valid pixels are not absorbed. ``v`` is cleared.
2. A failed pixel opens a run with ``s = e = x`` and the pixel's occlusion
   flag if none is open. If a run is open, the pixel extends it to
   ``e = x``, the pending valid pixels are absorbed into it, and the run's
   occlusion flag is ORed with the pixel's. ``v`` is cleared in both cases.
3. A passed pixel with a run open increments ``v``, and the run is closed
   with end ``e`` when ``v >= IW``. With ``IW`` 0 or 1 a run therefore
   closes at its first following valid pixel and absorbs nothing. A passed
   pixel with no run open changes nothing.

A run still open after pixel ``N-1`` is closed with end ``e``. Runs are
numbered ``k = 0, 1, ...`` in the order of their starts, and run ``k`` is
recorded if ``k < 512``. If a line has 513 runs or more, the start of run 512
is the line's overflow column, the sticky OVERFLOW status bit is set, and the
16-bit overflow line counter is incremented (it saturates at 65,535). OVERFLOW
is set and the line counted when run 512 starts, also in a line that BIST
later abandons.

Candidates
----------

Each run has up to two candidates, taken from the passed pixels just outside
it. The left candidate is valid if ``s > 0`` and ``b[s] == 0``, and its value
is ``dL[s-1]``. The right candidate is valid if ``e < N-1`` and
``b[e+1] == 0``, and its value is ``dL[e+1]``. Both pixels are always passed
pixels outside any run, since a failed neighbour without a boundary between
would have joined the run.

The forward sweep records the left candidate when it writes the run's record.
The backward sweep, during the next line time, walks the line's records from
the last to the first, reads pixel ``e+1`` of each from the line buffer, and
rewrites the record with the right candidate.

Run class
---------

A run is an occlusion run if any failed pixel in it is an occlusion, and a
mismatch run otherwise. A run that holds both kinds is therefore an occlusion
run. The whole run takes its class, including the valid pixels that it has
absorbed.

Fill rules
----------

An occlusion run with both candidates is filled with ``min(L, R)``, the
background side. A mismatch run with both candidates is filled with
``(L + R) >> 1``, formed from the 13-bit sum and rounded down. An occlusion
run with one valid candidate is filled with that candidate. A mismatch run
with one valid candidate is invalid, as a run with no valid candidate is,
and its pixels leave with class 3 and disparity 0. Such a run is bounded on
one side only, so it has no second estimate, and the detection stage
downstream prefers an invalid pixel to an unchecked one.

Revisions
~~~~~~~~~

The block implements revision 2. Revision 1, the part of releases 1.0 and
1.1, filled a mismatch run with one valid candidate with that candidate.
Release 1.2 made the change as a metal-only revision of the revision 1
layout, and every part from the 1.25 GHz grade on carries it in its RTL.
Every other rule is the same in both revisions.

.. list-table:: Run with one valid candidate
   :header-rows: 1
   :widths: 20 40 40

   * - Run class
     - Revision 1
     - Revision 2
   * - Occlusion
     - filled with the candidate, class 1
     - filled with the candidate, class 1
   * - Mismatch
     - filled with the candidate, class 2
     - invalid, class 3 and disparity 0

The revision is read from the ID register or from the TAP's IDCODE, whose
version field (bits 31 to 28) is 0 in revision 1 and 1 in revision 2.

.. list-table:: Identification
   :header-rows: 1
   :widths: 20 40 40

   * - Register
     - Revision 1
     - Revision 2
   * - ID (APB, offset 0x000)
     - 0x4452_5501
     - 0x4452_5502
   * - IDCODE (TAP)
     - 0x0D4A_7001
     - 0x1D4A_7001

Output classes
--------------

Each pixel leaves with the first of these rules that applies:

1. If the line overflowed and ``x`` is at or beyond the overflow column, the
   class is 3 (invalid) and the disparity 0.
2. If ``x`` lies in a recorded run, the pixel takes the run's fill and class
   (1 occlusion filled, 2 mismatch filled), or class 3 with disparity 0 if
   the run is invalid.
3. Otherwise the pixel passed and lies outside every run, and it leaves with
   class 0 (valid) and disparity ``dL[x]``.

Records and line-buffer formats
===============================

A run record is one 64-bit word of a run-table macro. Run ``k`` of a line is
held in table macro ``k & 1`` (even or odd) at address ``k >> 1``, so the 512
runs of a table fill the 256 words of its two macros.

.. list-table:: Run record
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [11:0]
     - start column ``s``
   * - [23:12]
     - end column ``e``
   * - [25:24]
     - class (1 occlusion, 2 mismatch)
   * - [37:26]
     - left candidate
   * - [38]
     - left candidate valid
   * - [50:39]
     - right candidate (written by the backward sweep)
   * - [51]
     - right candidate valid
   * - [63:52]
     - zero

A line-buffer word holds eight pixels of 15 bits. Pixel ``j`` of the word
lies in bits ``[15*j +: 15]`` as ``{boundary, class[1:0], disparity[11:0]}``,
and bits ``[127:120]`` are zero. The stored class is 0 for a passed pixel, 1
for a failed occlusion and 2 for a failed mismatch. Word ``w`` of a line
(pixels ``8w`` to ``8w+7``) lies in macro ``w & 1`` of the line's buffer at
address ``w >> 1``. A line whose length is not a multiple of eight pixels
ends in a partial word, which is written in the cycle in which its full word
would have been.

Pipeline
========

.. list-table:: Units
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``dru_ingress``
     - port registers, line and beat counters, protocol checks, pending and
       active configuration, sticky status
   * - ``dru_window``
     - file of the last 258 right disparities in 17 banks of 16 entries (the
       last holds two), written in place a pair at a time behind a write
       pointer, with a clock gate for each pair
   * - ``dru_check``
     - physical and logical index per lane, two-stage select, tolerance test
   * - ``dru_classify``
     - occlusion or mismatch for every failed pixel
   * - ``dru_fwd_sweep``
     - run building, island absorption, boundary breaks, left candidates,
       record write queue
   * - ``dru_line_buffer``
     - packs eight pixels a word, arbiters of the four line-buffer macros
   * - ``dru_run_tables``
     - arbiters of the six run-table macros
   * - ``dru_bwd_sweep``
     - walks the previous line's records in reverse for right candidates
   * - ``dru_output``
     - reads records and pixel words, fills, output registers
   * - ``dru_schedule``
     - line descriptors, selectors and the fixed output timing
   * - ``dru_apb_regs``
     - APB3 slave, configuration shadows, status copy
   * - ``dru_mbist``
     - March C- engine and the macro select
   * - ``dru_tap``
     - 1149.1 controller and its data registers

The front units (``dru_ingress`` to ``dru_classify``) are grouped in
``dru_front`` and the back units (``dru_fwd_sweep`` to ``dru_schedule``) in
``dru_back``. The SRAM macros, the clock gate, the clock mux and the
synchronizers are used only through their wrappers (``dru_sram_256x128``,
``dru_sram_256x64``, ``dru_clock_gate``, ``dru_clock_mux``, ``dru_sync``,
``dru_reset_sync``), and the ten macro wrappers are instantiated in ``dru``
itself, next to their BIST multiplexers.

The stream passes these steps, one beat a cycle:

1. Port registers.
2. Window write and index. The beat is written into the window's pair at the
   write pointer. Each lane's physical entry is computed from the pointer and
   registered in one copy for each window bank, so each copy drives about
   200 loads rather than the 3,100 flops of the window.
3. Bank select. Each bank picks one of its 16 entries with the low four index
   bits, and the 17 results of each lane are registered.
4. Bank pick. The high index bits pick the bank. The first stage reads the
   window in the cycle after the beat's write and registers the oldest pair
   at the edge where the next beat overwrites it, so a beat can be written
   in every cycle.
5. Tolerance test.
6. Classification. The rule for lane 1 needs lane 0 of the next beat, which
   is taken from one stage further back in the pipeline.
7. Forward sweep, which takes both pixels of a beat in one cycle.
8. Line-buffer packing and write, and record writes through the queue.

The classified beat leaves ``dru_front`` a fixed number of edges after the
port registers sample it (``CLASSIFY_DEPTH`` in the package ``dru_pkg``), and
the scheduler times the output from that. The output side reads the line's
descriptor, reads records and pixel words ahead of need, forms the fill and
drives the output registers. The output's first beat leaves exactly
``2 * LINE_TIME + 10`` cycles after the input SOL beat, whatever the data and
whether or not later lines arrive.

Every macro input (address, data and enables) is registered right before the
wrapper, and every read output that the datapath uses is registered right
after it, so that the BIST multiplexer and the wire across a channel each
have most of a cycle. The BIST engine compares the read data as the macro
gives it, in a cycle of its own.

Line schedule and memories
==========================

Line ``t`` is swept forward while it arrives, its records are swept backward
during line time ``t+1``, and it is output during line time ``t+2``. Buffers
and tables are chosen by two selectors, modulo 2 and modulo 3, which advance
at every accepted SOL beat. Only ``rst_n`` and the restart after BIST clear
them to 0, so the first line after a clear uses buffer 0 and table 0. The
selectors do not follow the line number within a frame, because back-to-back
frames with an odd line count would otherwise collide.

.. list-table:: Macro use during line time t
   :header-rows: 1
   :widths: 26 20 54

   * - Store
     - Macros
     - Use
   * - Line buffer ``t mod 2``
     - 2 ``fakeram_256x128``
     - output reads of line ``t-2``, then forward writes of line ``t`` into
       the same words
   * - Line buffer ``(t-1) mod 2``
     - 2 ``fakeram_256x128``
     - backward-sweep reads of line ``t-1``
   * - Table ``t mod 3``
     - 2 ``fakeram_256x64``
     - forward record writes of line ``t``
   * - Table ``(t-1) mod 3``
     - 2 ``fakeram_256x64``
     - backward-sweep reads and rewrites of line ``t-1``
   * - Table ``(t-2) mod 3``
     - 2 ``fakeram_256x64``
     - output record reads of line ``t-2``

The scheduler keeps a descriptor for each line in flight in a four-entry
FIFO: output start time, beat count, SOF and EOF flags, buffer and table
selectors, recorded run count, overflow flag and overflow column.

Timing inequalities
-------------------

The schedule is safe when input lines are no closer than ``LINE_TIME``
(written ``T`` below). Let ``S_t`` be the edge at which line ``t``'s SOL beat
is sampled, so ``S_{t+1} - S_t >= T``, and let ``n_t`` be its beat count,
with ``n_t <= 2048 <= T``. The pipeline depths, counted in edges from the
sampling of a beat, are:

* ``D_W``, to the line-buffer write of the word that the beat completes,
  before any arbitration slip
* ``D_F``, to the record write of a run that the beat closes, before any
  queue delay
* ``R_B``, the lead of the output's read of a line-buffer word over the
  output edge of the first beat that needs it
* ``R_T``, the lead of the output's read of a record over the output edge of
  the first beat that needs it

A word holds four beats at two lanes.

**Read before rewrite.** The output reads word ``w`` of line ``t-2`` at
``S_{t-2} + 2T + L + 4w - R_B``, which is at most ``S_t + L + 4w - R_B`` for
every spacing of at least ``T``. Line ``t`` writes word ``w`` at
``S_t + 4w + 3 + D_W`` at the earliest. A partial last word is written in
the cycle in which its full word would have been, so the same holds for it.
The output read wins a meeting in one cycle, so the read comes first when

    ``L <= D_W + R_B + 3``.

**Backward sweep time.** The last record of line ``t`` is written by
``S_t + n_t + D_F``, one cycle later than its closing beat's depth if it is
the third record of the last beat. The sweep must end before the output reads
line ``t``'s first record, at ``S_t + 2T + L - R_T``, and before line ``t+2``
writes into the same buffer, at ``S_t + 2T + D_W`` at the earliest. With
``n_t <= T`` and ``L >= R_T`` the sweep has at least

    ``T - D_F`` cycles,

which is at least ``2048 - D_F``. It needs two table accesses for each record
(a read and a rewrite) and one line-buffer read, so up to 512 records take at
most 1,536 accesses even if none overlap. That leaves about 500 cycles at the
shortest ``LINE_TIME`` for the pipeline's fill and for arbitration waits. The
only waits it can meet are for the output's reads of line ``t-2`` in the same
buffer (one every eight cycles on a macro). These overlap the sweep only for
about as many cycles as line ``t`` is shorter than line ``t-2``, and a shorter
line gives the sweep the same number of extra cycles.

**Last word before the sweep.** The sweep's first line-buffer read follows
its first record read. A partial last word can be requested up to three
cycles after its line's last beat, so the depths alone do not order the two.
The scheduler starts a sweep only when its line's forward writes are all
made, the wait of a partial word and the holding register included, and the
sweep's first line-buffer read then follows the last word's write.

**Table tail.** Table ``t mod 3`` is next written by line ``t+3``. The output
reads line ``t``'s last record no later than
``S_t + 2T + L + n_t - 1 - R_T``, and line ``t+3`` writes its first record no
earlier than ``S_t + 3T + D_F``, when a run closes in its first beat. The
worst case is a line of ``n_t = T = 2048`` beats, and the read comes first
when

    ``L <= D_F + R_T``.

A simulation assertion in the table arbiter checks that an output read and a
forward write never meet on one macro in one cycle.

**Bound on L.** Together these give
``R_T <= L <= min(D_W + R_B + 3, D_F + R_T, 16)``.
``L`` is fixed at 10. In the RTL the classified beat leaves the front four
edges after the port registers. Counted to the cycle in which a request
reaches its macro's arbiter, ``D_W = 5`` and ``R_B = 6``, which makes
``D_W + R_B + 3 = 14``, and ``D_F + R_T = 12``, so ``L`` has four cycles of margin against the line
buffers and two against the tables. The back end's own unit simulation,
with line spacings of ``LINE_TIME`` to ``LINE_TIME + 7``, saw read-to-write
gaps of at least four cycles on the line buffers and five on the tables, and
produced wrong data only when ``L`` was raised to 15.

Macro bandwidth
---------------

The table counts accesses per macro in one line time at the shortest
``LINE_TIME`` of 2,048 cycles, with 4,096-pixel lines and 512 runs a line.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Macro
     - Accesses
     - Per macro
     - Share
   * - Line buffer being written
     - 256 writes, 256 output reads
     - 512
     - 25%
   * - Line buffer being swept
     - up to 512 reads
     - up to 512
     - up to 25%
   * - Table being written
     - 256 record writes
     - 256
     - 12.5%
   * - Table being swept
     - 256 reads, 256 rewrites
     - 512
     - 25%
   * - Table being output
     - 256 record reads
     - 256
     - 12.5%

No macro is busier than one cycle in four over a line time. The peak rate is
set by the forward sweep. A beat can close at most two runs, one in each lane
(a boundary or island closing at lane 0, then at lane 1), and the last beat of
a line can close a third. Two runs closed in one beat are consecutive, so they
lie in different table macros and are written in one cycle. The record write
queue (four entries, at most one record per macro per cycle) writes a third
record one cycle later, and the backward sweep starts only after it.

Arbitration
===========

The line-buffer write of a word and the output's read of another word of the
same macro are timed from different lines, so they can meet. Each line-buffer
macro has a fixed-priority arbiter:

1. output read
2. forward write, which waits one cycle in a one-word holding register when it
   loses
3. backward-sweep read, which waits for a grant

A macro sees at most one output read and one forward write in any eight
cycles, so a write waits at most one cycle and the backward sweep is never
held for more than two. A write that waited is made once, from the holding
register, so every word of a line is written exactly once.

Each run-table macro has the same order (output read, then queued record
write, then backward-sweep access). The table inequalities above keep the
output and the forward writes apart, so the order matters only between the
backward sweep and the other two, at the edges of a line time. A record is
rewritten only after the backward sweep has read it, so no macro of either
kind is written at one address at two successive edges.

During BIST the engine owns every macro through a multiplexer on each macro
port, selected by the BIST select register (``bist_active`` in
``dru_mbist``), and the datapath makes no macro access.

Configuration and commit
========================

The configuration is written into shadow registers in the APB domain and
reaches the core only on an explicit commit. A CONTROL write with COMMIT or
CLEAR_STATUS set sends the shadows, and the two flags, to the core over a
four-phase request and acknowledge handshake. The payload is held stable while
the request is high, and the core loads it at the rising edge of its
synchronized request. A second four-phase handshake sends a snapshot of the
core's status to the APB domain continuously: the sticky bits, the pending or
draining flag, the overflow count and the active ``LINE_TIME``.

A commit that reaches the core while it waits for a frame (after reset, BIST
or a drain) with no line in flight is applied at once, ``LINE_TIME``
included. This is how the block is configured after reset. Otherwise the core
applies a committed tolerance and island width at the next accepted SOF beat.
A new ``LINE_TIME`` is applied only with nothing in flight. The next SOF beat
that would otherwise be accepted is dropped instead, with DROPPED set, input
is dropped until the output of the last line in flight has ended, and then
the whole configuration is applied and the core waits for the next SOF. A commit that arrives before the pending configuration is applied
replaces it. A reset of either side never loads a configuration, and a
handshake cut by a reset is abandoned. The interface specification gives the
outcome of every such case.

BIST
====

The BIST engine runs March C- on every macro selected in the TEST_SETUP mask,
all in parallel at the core clock:

* M0 up (w0)
* M1 up (r0, w1)
* M2 up (r1, w0)
* M3 down (r0, w1)
* M4 down (r1, w0)
* M5 up (r0)

The data words are all zeros and all ones, and every address 0 to 255 is
used. Each macro takes ten operations per address, and a run takes 2,564
core cycles (2,051 ns at 800 ps). The beats sampled at the 2,565 edges from
its start on are dropped, and the stream is judged again from the next
edge. Every selected macro is accessed in every
cycle, so a BIST run with the full mask is also the all-macro load of the IR
drop analysis.

.. list-table:: Macro numbers
   :header-rows: 1
   :widths: 10 45 45

   * - Number
     - Macro
     - Wrapper instance
   * - 0, 1
     - line buffer 0, even and odd words
     - ``u_sram_lb0_even``, ``u_sram_lb0_odd``
   * - 2, 3
     - line buffer 1, even and odd words
     - ``u_sram_lb1_even``, ``u_sram_lb1_odd``
   * - 4, 5
     - table 0, even and odd runs
     - ``u_sram_rt0_even``, ``u_sram_rt0_odd``
   * - 6, 7
     - table 1, even and odd runs
     - ``u_sram_rt1_even``, ``u_sram_rt1_odd``
   * - 8, 9
     - table 2, even and odd runs
     - ``u_sram_rt2_even``, ``u_sram_rt2_odd``

Inside every wrapper the macro instance is ``u_macro``.

A start takes the macros from the datapath. Input is dropped (DROPPED is
set), the output is held invalid, and the lines in flight are abandoned. When
the run ends, the datapath state is cleared (descriptors, selectors and
sweeps) and the core waits for the next SOF. The window's write pointer is
kept. The result is FAIL if any read
mismatched, with the first failing macro (the lowest number if several fail
in that cycle), its address and its march element, and a 12-bit saturating
count of failing word reads summed over the macros. ``rst_n`` aborts a run
and clears DONE. The result fields are cleared only at the next start, so
they stay static while the TAP's synchronized DONE can still be 1. The
engine takes a start only from a request that it has seen low in a sample
taken at or after its first ``clk`` edge out of reset, so a request raised
before that edge never starts a run after the reset, even when the TAP has
not seen the reset (``tck`` stopped or slow).

The kit's fakeram simulation models OR each write into the old word, so the
project's simulation models of the two macros write the word as given and
take injected faults for the BIST runs.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It has BYPASS,
IDCODE and three private instructions (BIST_CTRL, BIST_STATUS and
TEST_SETUP), and no boundary-scan register, since the SoC's pads own that.
``trst_n`` clears the TAP's flops directly, without a synchronizer, so the
controller moves on the first rising ``tck`` edge after release. TDO changes
on the falling edge of ``tck``. The instruction register, the TEST_SETUP
mask and the BIST start request take their new values at the falling edge of
``tck`` in Update-IR or Update-DR, so ``tck`` may stop at 0 in any state. A
BIST start crosses from ``tck`` to ``clk`` by a four-phase handshake that
carries the macro mask. The TAP raises no request while it sees the core in
reset. BUSY and DONE return
through synchronizers, and the result fields are captured only while the
synchronized DONE is 1, when they are static. The codes and registers are in
the interface specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.8 ns, 10 ns in the scan modes
     - datapath, BIST engine, core side of every crossing
   * - ``pclk``
     - 4.0 ns
     - APB registers and shadows
   * - ``tck``
     - 20 ns
     - TAP controller and its data registers

The three clocks are asynchronous to each other. Every crossing is one of
these: a two-flop synchronizer (``dru_sync``) on a single level, a four-phase
handshake whose payload is held stable while its request is high, or a field
that is static while the signal that qualifies it is synchronized. Each bit
of the BIST macro mask reaches the engine through an instantiated kit AND
gate whose other input is the start, so that synthesis cannot move the mask
past its qualifier.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 20 30 50

   * - From, to
     - Signal
     - Scheme
   * - ``pclk``, ``clk``
     - configuration, commit and clear
     - four-phase handshake, 34-bit payload
   * - ``clk``, ``pclk``
     - status snapshot
     - four-phase handshake, 40-bit payload
   * - ``clk``, ``pclk``
     - core reset state
     - synchronizer
   * - ``tck``, ``clk``
     - BIST start with macro mask
     - four-phase handshake, 10-bit payload
   * - ``clk``, ``tck``
     - BIST BUSY and DONE, core reset state
     - synchronizers
   * - ``clk``, ``tck``
     - BIST result fields
     - static while synchronized DONE is 1

In test mode the ``pclk`` domain is clocked from ``clk`` through
``dru_clock_mux``. The kit has no clock multiplexer cell, and the wrapper uses
an AND-OR gate, which is glitch-free because its select (``test_mode``) is
static in every mode.

Clock tree
----------

Each clock has one tree, built after placement. The ``clk`` tree has a
BUFx16f root, BUFx12f trunk buffers and BUFx6f at the leaves, which drive
clusters of about 25 registers. Its wires are priced on M5, where the trunks
run, and the tree builder holds its skew to 20 ps (the release 1.1
sign-off reads 21.1 ps over every mode and corner on the extracted layout). A leaf of BUFx6f drives its cluster with
a slew under 50 ps at SS, within the 60 ps limit at the register clock pins,
and takes about half the internal power of a BUFx12f leaf. The branches behind
the clock gates are balanced against the free-running ones, so every gate
adds its own delay and that of its root buffer to the tree's insertion delay.

Clock gating
------------

Registers of the ``clk`` domain that load on only some cycles are clocked
through a clock gate, ``dru_clock_gate`` (the kit's ICGx1), whose enable is
the register's load condition. The block has 204 gates, 129 of them the
window's pair gates (section Low-power revision). The synthesized netlist of
the grade had 76, one of them for the whole window, and 6,483 of its 9,235
flops were behind one. The revision gates the same flops. A bank is one gate
and the registers it clocks.

.. list-table:: Gated banks
   :header-rows: 1
   :widths: 24 30 8 10 12 16

   * - Bank
     - Enable
     - Gates
     - Flops per gate
     - Duty
     - Saving per gate (uW)
   * - Window, entry pair
     - ``beat_accept`` and ``wp`` = pair
     - 129
     - 24
     - 0.0064
     - 41
   * - Output, line start registers
     - ``start``
     - 1
     - 37
     - 0.0004
     - 65
   * - Output, line-buffer word
     - ``stage_valid[2]`` and ``stage_load[2]``
     - 1
     - 96
     - 0.206
     - 135
   * - Output, line overflow flag and column
     - ``stage_valid[2]`` and ``stage_sol[2]``
     - 1
     - 13
     - 0.0004
     - 23
   * - Output, waiting prefetch job
     - ``fetch_take``
     - 1
     - 12
     - 0.0004
     - 20
   * - Output, active prefetch job
     - ``advance``
     - 1
     - 12
     - 0.118
     - 17
   * - Output, record index of a bank
     - ``advance`` or ``issue[b]``
     - 2
     - 10
     - 0.148
     - 13
   * - Output, record bank entry
     - ``tag_valid[b][2]`` and ``bank_tail[b]`` = entry
     - 16
     - 38
     - 0.0037
     - 67
   * - Backward sweep, fetched record entry
     - ``record_push`` and ``record_tail`` = entry
     - 4
     - 61
     - 0.015
     - 107
   * - Backward sweep, rewritten record entry
     - ``write_push`` and ``write_tail`` = entry
     - 4
     - 61
     - 0.015
     - 107
   * - Forward sweep, open run and records
     - ``cls_valid``
     - 1
     - 255
     - 0.824
     - 75
   * - Forward sweep, line summary
     - ``cls_valid`` and ``cls_eol``
     - 1
     - 35
     - 0.0004
     - 61
   * - Line buffer, word slot
     - ``cls_valid`` and ``slot`` = slot number
     - 4
     - 30
     - 0.206
     - 40
   * - Line buffer, word address
     - ``cls_valid`` and ``word_end``
     - 1
     - 9
     - 0.206
     - 10
   * - Line buffer, holding register
     - ``write_pending``
     - 1
     - 138
     - 0.206
     - 195
   * - Line-buffer arbiter, macro address
     - ``ce_next``
     - 4
     - 8
     - 0.118
     - 10
   * - Line-buffer arbiter, macro write data
     - ``ce_next`` and ``we_next``
     - 4
     - 128
     - 0.052
     - 217
   * - Run tables, record queue entry
     - a record written into the entry
     - 4
     - 62
     - 0.030
     - 110
   * - Run-table arbiter, macro address
     - ``ce_next``
     - 6
     - 8
     - 0.035 to 0.047
     - 12
   * - Run-table arbiter, macro write data
     - ``ce_next`` and ``we_next``
     - 6
     - 64
     - 0.018 to 0.023
     - 111
   * - Scheduler, descriptor fields written at accept
     - ``accept`` and ``write_pointer`` = slot
     - 4
     - 22
     - 0.0001
     - 38
   * - Scheduler, descriptor fields written at line end
     - ``line_done`` and ``line_slot`` = slot
     - 4
     - 35
     - 0.0001
     - 61
   * - Ingress, pending configuration
     - ``rst`` or ``cfg_load``
     - 1
     - 32
     - 0
     - 56
   * - Ingress, active configuration
     - ``rst`` or ``apply``
     - 1
     - 32
     - 0
     - 56
   * - Ingress, overflow count
     - ``rst``, ``status_clear``, or an overflow while the count is below
       its maximum
     - 1
     - 16
     - 0
     - 27
   * - BIST engine, march address and element
     - ``rst``, ``start`` or ``marching``
     - 1
     - 12
     - 0
     - 20

Release 1.4 clocked the 3,096 flops of the disparity window through one gate
with beat valid (duty 0.824), as in release 1.0, and the pair gates replace
that gate (section Low-power revision, which derives their duty and their
saving). The 75 other gates clock 3,387 flops and save an estimated 5.3 mW.
Their flop counts are those of the synthesized netlist of the grade. The queue entries' duty and saving are estimates: each
entry is written by about half of the records of its parity, so its duty is
half of the 0.060 that the whole queue's gate had, and its saving scales
with its flops and duty from that gate's figure. Duties are the fraction of ``clk`` cycles with the enable high in the
testbench's workload run (the dense scene) on the RTL, over the window of the
sign-off power estimate (593.3 to 22,692 ns, 24,857 cycles). The savings are
estimates from the kit's typical Liberty and from the release 1.0 power run
at that workload, not results of a power run.

The registers that stay on the free-running clock are the synchronizers, the
reset pipelines, the crossing handshakes with their payloads, the BIST macro
mask (which takes the TAP's mask behind the synchronized start), the
``pclk`` and ``tck`` domains, the pipeline registers that load in every
cycle, and banks too small or too busy to pay for a gate.

Smallest bank
~~~~~~~~~~~~~

A flop behind a gate with duty ``d`` saves ``(1 - d) * 1.81`` uW. Of this,
1.41 uW is the power of a scan flop (SDFHx1) in the release 1.0 power run,
almost all of it internal power at the clock pin, and 0.40 uW is the flop's
share of the leaf clock nets in the same run. The gate
costs ``1.97 + 5.42 * d`` uW. This is the ICGx1's internal power
(``0.76 + 0.42 * d``), the load of its clock pin on the tree (1.21 uW) and the
root buffer that the clock tree places at its output (about ``5 * d``). Each
gate also makes a gated net that the clock tree must balance. A bank of ``N``
flops is therefore gated only when ``N >= 8`` and
``N * (1 - d) * 1.81 >= 2 * (1.97 + 5.42 * d)``, that is, when it saves at
least twice what its gate costs.

Up to a duty of 0.41 the floor of 8 flops decides. A bank needs 15 flops at
a duty of 0.6, 35 at 0.8 and 76 at 0.9. The forward sweep's run state (28
flops at 0.824), the output's read-beat counter (11 flops at 0.824) and the
backward sweep's job registers (15 flops at 0.908) stay on the free-running
clock for this reason.

Test enable
~~~~~~~~~~~

The test enable of every gate is ``scan_en``. In shift the gates are open, so
every flop shifts at each ``clk`` edge. In capture ``scan_en`` is 0 and each
gate follows its functional enable, which is computed from scan flops like
any other logic, so the capture edge loads a gated register only when its
enable is high.

Held values
~~~~~~~~~~~

A gated register holds its value while its enable is low, exactly as a
register with a load enable does. A register with a synchronous reset has the
reset in its gate's enable, so reset clears it at the same edge as every other
register of the domain.

The macro arbiters' address register loads only when a unit requests the
macro, and its write-data register only on a write request. While a macro is
idle its address and data registers keep the values of its last request,
and during a read the data register keeps the last write's data. Neither is
seen by the macro, which ignores its address and data while its chip enable
is low and its data while its write enable is low. The chip-enable and
write-enable registers are not gated and are cleared by reset. During BIST
the BIST multiplexer drives the pins, and the arbiters' chip enables are
blocked.

A gate whose enable is constant under a mode's case analysis stops its
registers' clock in that mode's timing, so they are neither timed nor counted
in the clock's mean arrival, which the port budgets count from. Only the
window's pair gates do so, in the bist mode, where stream input is dropped,
as the single window gate did from release 1.0. The arbiters' gates take the requests without the BIST block,
which the bist mode holds on, so that the 976 registers behind them stay
timed in bist.

Each parity's record queue in the run tables is a ring of two entries. An
entry is clocked only when a record is written into it, at the tail, and a
write of the head to its macro only clears the entry's valid bit and
advances the head pointer, which stay on the free-running clock. An entry
therefore holds its record from its write until the record is written to
the macro.

Macro clock
-----------

The macros are clocked ahead of the registers that drive them. A macro needs
50 ps of hold at each input at every corner, 55 ps with the derate of its
typical view, and the hold uncertainty adds 8 ps. A scan flop beside the
macro gives about 40 ps of clock to output at FF, and the wire and the BIST
multiplexer about 10 ps more, so a macro clocked with its registers misses
input hold by about 15 ps. In release 1.0 2,351 hold buffers made up for it.

Each macro has a clock buffer of its own just outside its halo at the clock
pin. The clock tree stage feeds it through a tap buffer from a net of the
tree above the macro's nearest register leaf, taken only among leaves with
buffers alone between them and the clock port, so that no clock gate can
stop a macro's clock. The net is the lowest that brings the edge at the
macro's clock pin at least 80 ps ahead of the leaf at SS. The tap buffer
stands beside the net's nearest cell, so that the tree itself sees one small
load more. Where a net comes out more than 120 ps ahead, BUFx2 delay cells go
between the tap buffer and the macro's buffer. At FF the cells and wires of
the advance give about 55% of it, at least 40 ps, which covers the miss with
the ECO's margin to spare.

The advance comes out of the paths into the macros and goes to the macro read
paths. The paths into the macros had 255 ps of setup at SS in the bist mode
and 427 ps in func (release 1.0), so they keep over 130 ps. The read paths
gain the advance in setup and lose it in hold. The macro's clock to output is
218 ps at every corner, because its view is typical only, while the advance
is largest at SS, so the read paths' hold is least at SS, and the 120 ps
bound keeps it over the 15 ps target.

.. list-table:: Macro paths after the clock tree of the trial layout of the
   release 1.0 RTL with the advance (run record: clock plan)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Mode
     - Corner
     - Worst slack (ps)
   * - register to macro input, setup
     - func / bist / tap
     - SS
     - 304 / 153 / 114
   * - register to macro input, hold
     - func / bist / tap
     - FF
     - 35 / 51 / 35
   * - macro read to register, setup
     - every mode
     - SS
     - 192
   * - macro read to register, hold
     - every mode
     - SS / FF
     - 29 / 84

Resets
======

``rst_n`` and ``presetn`` each pass through a reset pipeline in their own
domain (``dru_reset_sync``). Two flops with an asynchronous clear are followed
by two plain flops, whose output is the domain's active-high synchronous
reset. No other register has an asynchronous clear, because the kit's scan
flop has none. ``trst_n`` clears the TAP directly.

The two plain flops fix the torn reset. With only the two clearing flops, the
synchronous reset would be asserted at any moment within a cycle. Some
registers would then see it at one edge and some at the next, so that a
configuration arriving in that cycle could be loaded in part, and
``out_valid`` could go metastable. The plain stages retime the assertion as
well as the release, so every register of the domain enters and leaves reset
at one edge. The assertion reaches the domain two edges after the reset pin
falls, and the release four edges after it rises.

In test mode (``test_mode`` = 1) the domain reset of both the ``clk`` and the
``pclk`` domain is ``rst_n`` directly, through a multiplexer after the plain
stages, so that the reset is controllable from the pin during scan.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``rst_n``
     - Datapath, scheduler, selectors, active configuration, status and BIST
       engine are reset, and the window's write pointer returns to pair 0.
       The window's entries have no reset and keep their contents. The
       output is invalid, and input is dropped until the first SOF after
       release. A BIST run is aborted and its status reads idle. The APB
       shadows and the TAP keep their state.
   * - ``presetn``
     - APB registers and shadows are reset. The core keeps its active
       configuration and keeps streaming.
   * - ``trst_n``
     - The TAP enters Test-Logic-Reset, with IDCODE selected and the
       TEST_SETUP mask at all ones. A BIST run continues.

No port accepts a transfer while the logic behind it is in reset. Stream
input is dropped while the core is in reset, ``pready`` is 0 while the APB
domain is in reset, and the TAP stays in Test-Logic-Reset while ``trst_n`` is
low.

The minimum length of each of ``rst_n``, ``presetn`` and ``trst_n`` is
200 ns. A reset must last long enough for its own pipeline and for every
other domain that has to see it:

* the core's pipeline needs two ``clk`` edges to assert (2 ns)
* the APB domain sees the core reset through a synchronizer and abandons a
  commit in flight and clears the status copy within three ``pclk`` edges
  (12 ns), and its own pipeline needs two ``pclk`` edges to assert (8 ns).

The TAP adds no term, because the BIST engine ignores a start request raised
before its reset ended, whatever ``tck`` does. The APB term is the largest,
and 200 ns covers it many times over.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - What is timed
   * - ``func``
     - all three clocks at speed, with the BIST select held off
   * - ``bist``
     - as ``func``, all three clocks and the port budgets, with the BIST
       select held on, which holds the input of the ``out_valid`` register
       at 0
   * - ``tap``
     - the TAP and its crossings, with every clock defined
   * - ``shift``
     - ``clk`` at 10 ns, ``test_mode`` 1, ``scan_en`` 1
   * - ``capture``
     - ``clk`` at 10 ns, ``test_mode`` 1, ``scan_en`` an input with the scan
       port budget, so that its path to every scan enable and clock-gate test
       enable is timed and its slew read

Each mode has its own constraint file in ``constraints/``. The ``bist`` mode
differs from ``func`` only in the case analysis on the BIST select register,
so that the macro paths are timed through the BIST multiplexer's other input.

Scan
====

Scan uses the kit's scan flops, swapped in after the floorplan and stitched
by placement after a first global placement and a legalization, into 16
chains whose lengths lie within four flops of each other, with no hop longer
than 25 um. Every flop is
on a chain except the first two stages of each reset pipeline, the TAP's
flops and the spare flops (section Spare cells). The synchronizers of ``dru_sync`` are plain flops and are on chains.
A lockup latch (DLLx1) is placed wherever a chain passes from one clock
tree to another.

The path runs through the die in strips 6 um wide, and within each strip
through windows 8 um tall. In each window it takes the flops of one clock net
after another, starting with the net that the last window ended on, so that
most hops stay on one branch of the tree. A hop between the branches of two
clock gates shares only the top of the tree, and the 5% derate on the rest
of both branches, some 80 ps each at FF, takes about 8 ps of its hold, which
would cost a hold buffer on most such hops. A hop over 20 um that is left
has its ends drawn toward each other, as far as their other hops allow, and
where those are long too, as between sparse flops beside a macro, the two
ends are spread evenly between their outer neighbours. Each synchronizer's
first stage is followed on its chain by its own second stage, and a first
stage that placement left more than 20 um from its second is moved beside
it, by the logic of the domain that it samples into. The kit's scan flop has only an inverted output, so a chain
inverts at every flop whose QN drives the next scan input, and the scan
definitions give the inversion of each chain.

The scan ports are declared in the RTL with ``scan_out`` tied low, and
``scan_in`` is unread and ``scan_en`` is read there only by the clock
gates, until scan insertion connects them. ``scan_en`` is given its own buffer tree.

Floorplan
=========

The core is a rectangle twice as wide as tall at 54% utilization, counting
standard cells, tap cells and macros over the core area. The macros cover
9,831 um² (four ``fakeram_256x128`` of 16.72 x 84 um and six
``fakeram_256x64`` of 16.72 x 42 um). The outline script takes the
synthesized standard cells and adds the exact growth of the scan swap, the
tap cells and a 12% reserve for the clock tree and repair. In release 1.0 this
gave a core of 243.0 x 121.5 um (29,524.5 um²). The clock gates of release
1.1 made the synthesized netlist smaller (27,356 cells against 30,292), and
the same script gives a core of 240.84 x 120.42 um (29,002.0 um²), so the die
shrank. The routed layout of release 1.1 uses 5,565 um² of standard and tap
cells, 53.1% of the core with the macros.

The outline of release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 244.836 x 124.200 um, 30,408.6 um² (release 1.0: 246.996 x 125.280 um,
       30,943.7 um²)
   * - Core
     - 240.840 x 120.420 um, 29,002.0 um²
   * - Utilization (standard cells, taps and macros over the core)
     - 54%

* West zone, the full height and about 55 um wide: ingress, window, select,
  check, classifier and forward sweep. The placer keeps each window bank
  beside its first select stage. Fixed regions that spread the banks over
  the whole height were tried once and cost 224 ps on register-to-register
  paths at placement, so the banks are placed freely within the zone.
* Macro row, flush with the north edge: seven columns 84 um tall (four
  line-buffer macros and three stacks of two table macros), 117 um of macro
  width. Macro pins lie on one side edge on M4, so columns stand back to back
  in pairs, and each pin edge faces the west zone or a channel of about
  14 um. The channels
  hold the macro interface registers and the hold buffers that the macro pins
  need. Orientations are R0 and MY only.
* A corridor under the macro row, 121 - 84 = 37 um tall, carries the stream
  across and holds the backward sweep, the BIST engine and the APB registers,
  which face the APB pins on the south edge.
* East zone: output stage and output registers against the ``out_*`` pins.

The stream input pins lie on the west edge (55 pins), the output pins on the
east edge (33), the APB pins on the south edge (81), and clocks, resets, TAP
and scan on the north edge (43), over the west and east zones and not over
the macros. Signals are routed on M1 to M7, and power uses M8 and M9.

Spare cells
===========

The layout holds 64 clusters of spare cells and four groups of spare flops,
so that a late change of function costs only metal and via masks. The
clusters serve the whole block, and the groups give the APB registers and
the TAP registers spare flops on their own clocks. The spares are in
neither the RTL nor the synthesized netlist. The layout flow creates them
after global placement, and the outline counts their area.

Mix
---

A cluster holds the cells for the changes that a block like this one needs
late: a gate or two in a select or a status bit, a decode of an APB address,
an inverted condition, a status or pipeline bit, a repowered net and a
constant. Every cell is of the kit's low-Vt flavour (``_ASAP7_75t_L``), the
one that the flow names first, in the smallest drive that the flow may use,
and the delay cell is the smallest of the hold repair's. The kit has no OA21
smaller than x2.

.. list-table:: Cells of one cluster
   :header-rows: 1
   :widths: 18 10 14 14 44

   * - Cell
     - Count
     - Cell width (um)
     - Area (um²)
     - Change it serves
   * - INVx1
     - 2
     - 0.162
     - 0.087
     - inverted condition, address decode
   * - BUFx2
     - 1
     - 0.270
     - 0.073
     - repowered net
   * - HB1xp67
     - 1
     - 0.216
     - 0.058
     - hold delay ahead of a spare flop
   * - NAND2x1
     - 2
     - 0.324
     - 0.175
     - select or status bit, address decode
   * - NOR2x1
     - 2
     - 0.324
     - 0.175
     - select or status bit, address decode
   * - NAND3x1
     - 1
     - 0.594
     - 0.160
     - address decode
   * - NOR3x1
     - 1
     - 0.594
     - 0.160
     - address decode
   * - AO21x1
     - 1
     - 0.324
     - 0.087
     - select or status bit
   * - OA21x2
     - 1
     - 0.378
     - 0.102
     - select or status bit
   * - AOI22x1
     - 1
     - 0.540
     - 0.146
     - select or status bit
   * - XOR2x1
     - 1
     - 0.648
     - 0.175
     - inverted condition
   * - DFFHQNx1
     - 1
     - 1.080
     - 0.292
     - status or pipeline bit
   * - TIELOx1
     - 1
     - 0.162
     - 0.044
     - ties the cluster's inputs
   * - TIEHIx1
     - 1
     - 0.162
     - 0.044
     - constant 1
   * - Cluster
     - 17
     - 6.588 in all
     - 1.779
     -

The widths are those of the kit's LEF, and the row height is 0.27 um, so a
cluster takes 122 sites. The TIELO cell drives every input of the cluster,
30 pins, and the TIEHI cell is left unconnected for a change that needs a
constant 1.

A new control bit is the commonest late change of a register block, and it
needs a flop on the block's own clock. A group holds two flops for such
bits, on ``pclk`` for the APB registers (``u_apb_regs``) or on ``tck`` for
the TAP (``u_tap``), with a delay cell and a tie cell. The gates that a bit
needs for its write decode, its hold and its read-back come from the
clusters. Each of the two blocks has two groups, so that a change that uses
one leaves the other whole.

.. list-table:: Cells of one group
   :header-rows: 1
   :widths: 18 10 14 14 44

   * - Cell
     - Count
     - Cell width (um)
     - Area (um²)
     - Change it serves
   * - DFFHQNx1
     - 2
     - 1.080
     - 0.583
     - control or state bit of the APB or TAP registers
   * - HB1xp67
     - 1
     - 0.216
     - 0.058
     - hold delay ahead of a group flop
   * - TIELOx1
     - 1
     - 0.162
     - 0.044
     - ties the group's inputs
   * - Group
     - 4
     - 2.538 in all
     - 0.685
     -

Count and outline
-----------------

The spares take about 2% of the standard-cell area. The routed layout of
release 1.1 has 5,565 um² of standard and tap cells, and the 64 clusters
(113.8 um²) and four groups (2.7 um²) are 2.1% of that. The outline script
adds the spares to the cell area that it sizes the core for, and takes the
largest even number of rows that the derived area holds, so the die grows
by no more than the spares' share (116.6 / 0.54 = 216 um²). At 800 ps the
derived height is 447.9 rows, of which the groups take 0.04, which gives
446, so the outline is still that of release 1.1 and the spares take part of
its margin.

.. list-table:: Outline with spares
   :header-rows: 1

   * - Figure
     - Release 1.2 base run
     - 1.25 GHz placement
   * - Cell area counted by the outline, with scan and reserve
     - 5,685 + 113.8 um²
     - 5,692.4 + 116.6 um²
   * - Derived height
     - 447.6 rows
     - 447.9 rows
   * - Core
     - 240.840 x 120.420 um, 446 rows, 29,002.0 um²
     - the same
   * - Die
     - 244.836 x 124.200 um, 30,408.6 um²
     - the same

Placement
---------

A change takes its spares from the cluster nearest the logic that it
alters, so the plan must still serve the registers round a cluster once
that cluster is used. The rule is that every register lies within 30 um
(Manhattan) of a complete cluster with any one cluster used, which holds
when every register has two clusters within 30 um. At 30 um the wire of a
change costs under a tenth of the 800 ps period (section Wire delay).

The clusters are placed once the registers have their global places and the
scan chains are stitched. Their centres are first chosen by farthest-first
traversal over the places of the flops and lockup latches. The first centre
is the register nearest the registers' centroid, and each further centre is
the register farthest, in Manhattan distance, from every centre so far. The
traversal spreads the centres for one cover only and leaves some registers
with a single cluster nearby. Each centre therefore moves to the point
nearest the farthest of the registers that have it as their nearest or
second nearest centre, which is the midpoint of the extremes of x + y and of
x - y over them. Eight such passes are made, and the centres of the pass
with the least distance from any register to its second nearest centre are
kept.

The traversal also bounds what any plan can do. After 32 centres the next
one lies ``D`` from every centre so far, so these 33 registers are at least
``D`` apart. A plan that served every register with two clusters within
less than ``D / 2`` would need two clusters that near each of the 33, and no
cluster can be that near two of them, which takes 66 clusters. No 64
clusters therefore serve every register twice within less than ``D / 2``.

Each cluster is set in two rows at its centre. Where that would bring it
within 1 um of a macro, it goes beside the macro instead, on the nearer side
that has room, and where it would overlap a cluster already set, it goes two
rows up or down. The detailed placement that follows legalizes the clusters
with the other cells, and the spares are then fixed, so that no later
legalization moves them.

The two groups of a block stand one above the other at the point nearest
the farthest of the block's registers. The first stages of its
synchronizers are left out, because they stand by the domain that they
sample. Their second stages belong to the block, but global placement
pulls them toward the first stages and may leave them across a macro from
it. Before the groups are set, a second stage that lies farther than the
plan's reach (25 um) from the median place of the block's other registers
moves to that place, and the detailed placement legalizes it there. On the
2:1 part this brings the TAP's three second stages (acknowledge, busy and
core reset) from the west side of a run-table macro to the TAP, which
stands east of it; on the square part and the derivative no second stage
lies that far. The group flops take the clock net of most of the block's
registers, which is the ``pclk`` net after the test-mode multiplexer
(``dru_clock_mux``) for the APB registers and ``tck`` for the TAP.

.. list-table:: Distance from the registers to the spares (1.25 GHz
   placement, ``make place`` at 800 ps)
   :header-rows: 1

   * - Figure
     - Release 1.2 plan
     - This plan
   * - Registers
     - 9,180
     - 9,180
   * - Farthest register from a centre, at global placement
     - 19.00 um
     - 19.82 um
   * - Farthest register from its second centre, at global placement
     - not logged
     - 23.78 um
   * - Bound for 64 clusters serving every register twice (``D / 2``)
     - 16.15 um
     - 16.15 um
   * - Farthest register from a complete cluster, after legalization
     - 19.84 um
     - 20.90 um
   * - The same with the worst single cluster used
     - 31.75 um (cluster 31)
     - 25.24 um (cluster 59)
   * - Farthest APB register from each ``pclk`` group
     - no group
     - 22.14 um
   * - Farthest TAP register from each ``tck`` group
     - no group
     - 14.20 um

The floorplan check measures the plan again on the placed and the final
layout, from the centre of each register to the centre of the box round the
cells of each cluster that holds every kind. Every register must lie within
30 um of its nearest and of its second nearest complete cluster, so the plan
leaves 4.8 um for later legalization. For each block with groups, the check
requires two groups that hold their cells, every group flop clocked through
buffers and inverters alone from the root that clocks most of the block's
registers, and every register of the block but the synchronizer first
stages within 30 um of each group.

Wire delay
----------

A change through a spare carries its signals to the cluster and back. The
table gives the delay that a wire adds at SS, against the same gates with no
wire between them, for 20 um (about the farthest register's distance to its
nearest cluster), 25 um (to its second nearest, once the nearest is used)
and the check's 30 um. Source, spare and load are NAND2x1_ASAP7_75t_L cells
in a row, each driving the next one's A input with its B input at 1, timed
by the router's timer with the kit's slow Liberty and a 20 ps transition at
the source's input. The wire is modelled as 20 RC segments of one layer,
each a pi with half its capacitance at either end, with the platform's
0.0462 kohm and 0.185 fF per um on M2 and 0.0363 kohm and 0.154 fF per um
on M3. Each figure is the later of the rising and falling edges at the
load's output. ``make wire-delay`` times the table again from the
platform's layer settings and fails if a figure is missing or lies more
than 0.5 ps from the timer's.

.. list-table:: Delay added by the wire at SS
   :header-rows: 1

   * - Case
     - Length (um)
     - On M2 (ps)
     - On M3 (ps)
   * - Spare driving a distant load
     - 20
     - 21.2
     - 17.8
   * - Out and back, to the spare and back
     - 20 each way
     - 48.8
     - 40.4
   * - Spare driving a distant load
     - 25
     - 26.5
     - 22.0
   * - Out and back, to the spare and back
     - 25 each way
     - 61.4
     - 50.7
   * - Spare driving a distant load
     - 30
     - 31.8
     - 26.4
   * - Out and back, to the spare and back
     - 30 each way
     - 74.2
     - 61.2

The delays do not depend on the period. Two further observations were not
kept as a test and are not repeated by ``make wire-delay``: release 1.2's
figures lay within 3% above these, and each spare gate level adds about
14 ps at SS (four NAND2x1 levels in a row, each driving only the next, add
54 ps). The rule counts 15 ps a level for the pins and wire of a real load.

A change through a cluster therefore costs about 51 ps out and back to the
second nearest cluster on M3 (61 ps on M2), up to 74 ps at the check's
limit, and 15 ps for each spare gate level on the path. The wire alone is 6
to 9% of the 800 ps period. The 89 ps that the 1.25 GHz grade takes from the
period is about the whole setup slack of the release 1.2 sign-off
(+90.9 ps), so a path that sets the period has no room for a change through
a cluster. A change there must use a nearer cluster or be taken where its
inputs have the slack (a record's fields are read well ahead of the output
stage's cursor, for example). The ``pclk`` and ``tck`` paths of the groups,
at 4 ns and 20 ns, take any of these delays.

Scan, clock tree and repair
---------------------------

The spares are created after the scan chains are stitched and are on no
chain. The spare flops are plain DFFHQNx1 and have no scan twin, so a change
that uses one adds a register that scan neither loads nor observes.

A cluster's flop has its clock pin on ``clk`` before the tree is built, so
the tree builder takes it as a sink of a free-running branch like any other
register of the domain. Its D is tied low and its QN is open. A change can
use the flop without adding a sink to the finished tree. A pipeline bit
takes its D through the cluster's delay cell or a gate, because a register
that drives the spare flop directly leaves about 20 ps of hold at FF before
skew.

The group flops are on their block's clock net in the same way, so they
are sinks of the ``pclk`` and ``tck`` trees, and a new APB or TAP bit is a
metal-only change like any other. In test mode the group flops of the APB
registers follow them onto ``clk`` through ``dru_clock_mux``. A bit whose D
comes straight from a register or a port of its own clock takes it through
the group's delay cell.

The combinational spares, the tie cells and the tie nets are ``dont_touch``
from their creation, so that repair neither resizes, buffers nor removes
them. The flops are held from the tree's repair on, because the tree builder
stops at a ``dont_touch`` flop and the repair after the tree would otherwise
change their threshold voltage. Their constant D and open QN give repair no
path to work on. The floorplan check counts every kind in every cluster and
group on the final layout.

Power
-----

Every spare input is constant, so the combinational spares draw only
leakage, and the flop draws the internal power of its clock pin and its share
of the leaf clock net as well.

.. list-table:: Power of the spares at the typical corner, ``clk`` at
   1.125 GHz
   :header-rows: 1

   * - Item
     - Per cluster (uW)
     - 64 clusters (uW)
   * - Flop clock pin, internal power
     - 1.40
     - 89.3
   * - Flop share of the leaf clock net
     - 0.40
     - 25.6
   * - Leakage
     - 0.014
     - 0.9
   * - Delay cell, leakage
     - under 0.001
     - under 0.1
   * - Total
     - 1.81
     - 115.8

The internal power and the leakage are the router's power report of one
cluster with the kit's typical Liberty (0.7 V). The flop's CLK tables agree.
In the state that a low D holds (QN high) they give 0.61 fJ a cycle on each
of VDD and VSS at a slew of 20 ps, 1.22 fJ in all, or 1.37 uW. The share of
the leaf net is the one given in Smallest bank. Of it, the clock pin's 0.49 fF
alone takes 0.27 uW. The spares add 0.12 mW, 0.4% of release 1.1's 29.55 mW
at the dense-scene workload. The clock terms grow with the frequency, so at
1.25 GHz the 64 clusters take about 128 uW.

A group flop takes the same energy a cycle, 1.22 fJ at its clock pin and
0.36 fJ for its share of the leaf net, which is 0.39 uW at the 250 MHz of
``pclk`` and 0.08 uW at the 50 MHz of ``tck``. The eight group flops add
under 2 uW.

Metal-only changes
------------------

A change is made by rewiring alone. An input of a spare moves from the tie
net to its signal, and the spare's output is connected to its loads. An input
that the change leaves unused goes to the tie cell whose level does not
control the gate, TIEHI for a NAND or AND input and TIELO for a NOR or OR
input. No cell is added, moved or resized, so the cells and their places
stay those of the base, fill included. The change clears ``dont_touch`` on
the spares that it uses and on their tie net while it lifts their pins, and
sets it again after.

The changed nets are routed again on the signal layers, M2 to M7 and the
vias between them, and the supply layers M8 and M9 keep their straps. The
record of a change lists every spare that it uses, every net that is routed
again and every layer whose mask changes. The floorplan check holds every
spare of the base layout to the tie-off rules, and a change checks the
spares that it uses against its own record.

Power grid and IR drop
======================

The grid has the cell rails, straps on the lower layers as the router allows,
and a mesh on M8 and M9. The macros' supply pins are horizontal M4 stripes,
reached by M5 straps over each macro. The bumps are taken at a 50 um pitch
with VDD and VSS alternating in a checkerboard, which is the stricter reading
of the bump pitch, and each bump is given to the analysis as feed points on
the M9 straps under its pad.

The limit is a static drop of 3% per rail at 1.25 times the larger of two
loads, the dense-scene workload at full rate and all-macro BIST. Static drop
is linear in current, so this is a drop of 3 / 1.25 = 2.4% at the measured
load, which is the figure that sign-off checks. Both loads are measured from
the testbench's workload and BIST runs, and the larger one is signed off.

The macros count at the specification's 2.23 mW per ``fakeram_256x128`` and
1.34 mW per ``fakeram_256x64``, 16.96 mW for the ten. The kit's fakeram
Liberty files also charge 1.345 pJ on each clock edge, about 3.4 mW a macro
at 1.25 GHz, and 128.9 uW of leakage. Counted together with the specification's
figures, they would charge the macros twice. Sign-off therefore reads copies
of the two fakeram Liberty files with their power groups removed and their
timing unchanged, made from the kit's files at build time. The logic's power
comes from the workload run's activity. The power budget of releases 1.3
and 1.4, 35.6 mW on a core of about 0.029 mm², gives a density near
1.2 W/mm², and the revision's 30.0 mW about 1.0 W/mm².

Timing budgets
==============

The macros have a typical-corner Liberty view only (0.7 V, 25 C), so their
arcs carry a 10% derate and the figures that rest on them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Path
     - Budget
     - Derivation
   * - ``clk`` register to register
     - 773 ps
     - 800 ps less 27 ps setup uncertainty, with 5% on-chip variation
   * - Macro read to register
     - about 510 ps plus the advance ``A`` (estimate)
     - 773 ps less the macro's 218 ps clock to output (240 ps derated) and
       the capturing flop's setup, with the macro clocked ``A`` ahead (80 to
       120 ps at SS)
   * - Register to macro input
     - about 720 ps less ``A`` (estimate)
     - 773 ps less the macro's 50 ps setup (55 ps derated), for the BIST
       multiplexer and the wire across the channel
   * - Macro input hold
     - 55 ps plus 8 ps
     - the macro's 50 ps hold, derated, with the hold uncertainty, met by
       the advance (see Macro clock)
   * - Macro read hold, SS
     - ``A`` at most 120 ps
     - the macro's clock to output (196 ps derated early) less the advance,
       the flop's hold and the hold uncertainty, over 15 ps
   * - Stream input
     - 418 ps inside
     - 355 ps outside, against the mean clock arrival: 800 - 355 - 27
   * - Stream output
     - 328 ps inside
     - 445 ps outside: 800 - 445 - 27
   * - APB in and out
     - 1,973 ps inside
     - 2.0 ns outside at 4.0 ns: 4,000 - 2,000 - 27
   * - Scan ports
     - 5 ns outside
     - half of the 10 ns scan clock
   * - ``tms``, ``tdi``
     - 10 ns outside
     - half of the 20 ns ``tck``
   * - ``tdo``
     - 10 ns outside
     - half of ``tck``, against the falling edge that launches it
   * - Hold, FF and SS
     - 8 ps uncertainty
     - hold buffers under 8% of cell area
   * - Cell mix
     - SLVT at most 35% of cells
     -
   * - Throughput
     - 2 pixels a cycle
     - 2,048 cycles for a 4,096-pixel line
   * - Latency
     - ``2 * LINE_TIME + 10``
     - ``L = 10`` against the limit of 16

Speed grade
===========

The part is a 1.25 GHz grade of the block. It runs ``clk`` at 800 ps in
the func, bist and tap modes, which makes a BIST run 2,564 cycles or
2,051 ns long. The scan modes keep ``clk`` at 10 ns, and ``pclk`` (4 ns) and
``tck`` (20 ns) are unchanged. The port budgets outside the block are the
neighbours' own delays, so they keep their nanoseconds: 355 ps at the stream
input, 445 ps at the stream output and 2.0 ns on APB. The grade is a new
full-mask part with the revision 2 function and the die of release 1.2,
244.836 x 124.2 um, so that it takes the same place in the SoC floorplan.

Timing
------

Setup must keep 40 ps (5% of the period) and hold 15 ps in every mode at the
slow and the fast corner, with the uncertainty and the derates of section
Timing budgets. A register-to-register path has 773 ps before its setup
time. At 889 ps the worst path of release 1.2 (the output's run cursor to
``out_disp``, 24 levels) had +90.9 ps at SS, and taking 89 ps from it would
have left about +2 ps. That estimate did not hold. Synthesis and repair at
the shorter period build the paths again, and the trial layout at 800 ps,
with no RTL change, reached +72.1 ps at sign-off with 3.09% SLVT. The long
paths that the trial showed at global routing were still cut in the RTL,
and release 1.3 signed off at +81.5 ps with 1.92% SLVT. No change may move
a line's output beat, a macro access or the BIST's order of operations by a
cycle.

.. list-table:: Pipeline changes of the grade
   :header-rows: 1
   :widths: 24 46 30

   * - Unit
     - Change
     - Latency
   * - ``dru_output``
     - The first record of each bank is kept in a register beside the bank,
       so that the run window is a choice between two registers rather than
       an 8:1 multiplexer behind the bank's head pointer. It is loaded from
       the record behind the head when the bank pops, or from the returning
       record when that lands at the new head. A count of the line's
       records still to come replaces the comparison of the run cursor
       with the line's record count, and the cursor keeps only its parity.
       Each lane's pixel is formed for both windows ahead of the pick, and
       the overflow-column compare is registered a cycle early.
     - none, ``L`` stays 10
   * - ``dru_output``
     - ``out_valid`` leaves a register. Its input is the stage's valid bit
       with ``bist_active`` and the BIST engine's next ``bist_active`` both
       low, which is the registered valid bit gated by ``bist_active`` one
       cycle later.
     - none
   * - ``dru_run_tables``
     - The record write queue of each parity is a ring of two entries with
       a head pointer and a valid bit per entry. A record is written at the
       tail, and a write from the head clears its valid bit and advances
       the head pointer instead of shifting every entry.
     - none, every macro access keeps its cycle

With none of the depths ``D_W``, ``D_F``, ``R_B`` and ``R_T`` changed, the
bound of section Timing inequalities stays
``R_T <= L <= min(D_W + R_B, D_F + R_T, 16) = 12``, and ``L`` stays 10.

``make lockstep`` simulates the output stage and the run tables beside their
versions before these changes from one random stimulus over 400,000 cycles
each, and compares every port in every cycle, the disparities and classes
while ``out_valid`` is high. The record of release 1.3 gives its figures in
section Side by side with the earlier units.

Power
-----

The dense-scene workload could draw at most 35.6 mW in releases 1.3 and
1.4, and at most 30.0 mW from the low-power revision on (section Low-power
revision). Release 1.1's goal of
32.0 mW left the standard cells 16.78 mW beside the macros' 15.2 mW (1.1
drew 29.55 mW, 14.35 mW of it in cells). The cells' power follows the clock,
so at 1.25 GHz they get 16.78 x 1.25 / 1.125 = 18.64 mW, and the
macros at the specification's 2.23 and 1.34 mW take 16.96 mW. Release 1.2's
cells drew 14.24 mW at 1.125 GHz, which scales to about 15.8 mW, so the
grade has about 2.8 mW for the closure's upsizing, SLVT cells and hold
buffers. SLVT stays at most 35% of the cells and hold buffers at most 1,500.

Static drop
-----------

The drop must stay within 2.2% at both loads, the dense-scene workload and
all-macro BIST, under the 2.4% limit of section Power grid and IR drop.
Release 1.2 reached 2.02% and 2.12% at 889 ps. The drop follows the current,
so the same layout at 800 ps would reach about 2.24% at the workload
(2.02 x 1.25 / 1.125) and about 2.35% at the BIST load, and the workload's
drop would reach 2.44% if closure spent the whole power budget. The worst
point of 1.2, a macro clock tap and a clock leaf buffer side by side in the
channel at x = 139.5 um, is therefore removed at its cause, and both loads
are measured on the 800 ps layout, before closure adds power. The BIST
load is measured over 1,900 ns of the march, from 100 ns after the start
command, which keeps the window inside the 2,048 ns march.

Area
----

The die is release 1.2's. The outline script derives the core from the
synthesized cell area, scan, the spares and a growth reserve for the clock
tree, repair and hold buffers, at 54% utilization and a 2:1 aspect, and
takes the largest even row count that the area holds. The specification's
limits allow 450 rows at most, since 452 rows give a die over 30,944 um².

The reserve is 12%, as in every release. The layouts grew less, 7.0% from
the synthesized cells with scan to the hand-off layout in release 1.1, 6.8%
in release 1.2 and 6.2% by global routing in the trial layout at 800 ps, so
it keeps its margin at 800 ps. Because the row count is floored to an even
number, the die stays release 1.2's while the derived height lies from 446
to just under 448 rows. The trial synthesis at 800 ps gave 4,418.9 um² of
cells against release 1.2's 4,413.8 um² and derived 447.9 rows, so about
7 um² more would have stepped the die. The grade's RTL changes take 40.9 um²
off the trial's cells (4,378.0 um², with 71 more flops), and with the spare
groups of section Spare cells the derived height is 447.4 rows. The die
then holds for about 40 um² more synthesized cells or 85 um² fewer, and the
floorplan check fails any other die.

Spare cells
-----------

The spare plan of section Spare cells is derived for the grade. Every
register stays within 30 um of a complete cluster with any one cluster
used, and the APB and TAP registers have spare flops on ``pclk`` and
``tck``. Wire delay does not follow the period: a 20 um wire to a spare
costs about 21 ps one way on M2 at SS, 2.7% of the 800 ps period, and a
gate level through a spare about 15 ps. A change on a path that sets the
period must therefore take a nearer cluster, or be made where its inputs
have slack.

Square derivative
=================

The square derivative is a second part of the block for an SoC slot that is
square. It is built from the same main line as the 1.25 GHz part of section
Speed grade: the same RTL, ports, port sides, port budgets, limits,
testbench and goals. Only the outline, the floorplan, the supply bumps and
what follows from them (the clock tree, the scan order and the spare sites)
differ. Both parts are in production, so the 2:1 part keeps its die and its
layout, and one sign-off run signs off both.

Outline
-------

The outline script derives the core exactly as for the 2:1 part, with a
1:1 aspect. From the 4,378.0 um² of synthesized cells of release 1.3, the
scan swap (+668.8 um²), the 12% reserve, the spares (116.6 um²), the tap
cells and the macros (9,831.4 um²) at 54% give a height of 632.9 rows,
floored to 632.

.. list-table:: Outlines of the two parts
   :header-rows: 1

   * - Figure
     - 2:1 part
     - Square derivative
   * - Core
     - 240.84 x 120.42 um, 446 rows
     - 170.64 x 170.64 um, 632 rows
   * - Margin
     - 1.998 um (37 sites) across, 1.89 um (7 rows) up
     - 1.89 um (35 sites, 7 rows) on both axes
   * - Die
     - 244.836 x 124.2 um, 30,408.6 um²
     - 174.42 x 174.42 um, 30,422.3 um²
   * - Synthesized cells that keep the row count
     - -85.1 to +39.9 um²
     - -37.9 to +50.6 um²

The 2:1 part's margins would make the square die 0.216 um wider than tall,
so the derivative takes 1.89 um on both axes. Both dies are under the
specification's 30,944 um². Each die is its part's slot, and the floorplan
check fails any other.

One netlist feeds both floored outlines, so in release 1.4 the main line
had to keep its synthesized cells within -37.9 to +39.9 um² of release
1.3's, 0.9% of the cells, and the outline check failed a netlist that
stepped either die. Release 1.3's own RTL change (-40.9 um²) was larger than
that. From the low-power revision on, both dies are held as slots (section
Low-power revision).

Floorplan
---------

The 2:1 plan needs about 214 um of width for its west zone, seven macro
columns and three channels, so the derivative is planned as two bands.

* Macro band, flush with the north edge: the seven columns of section
  Floorplan in the same order and orientations (line buffers west, table
  stacks east, pairs back to back), with 14 um channels after the second,
  fourth and sixth columns. The band is 159.6 um wide with each column on
  the site grid, 84 um tall, and ends at the core's east edge, so its start
  follows from the macros and the core rather than from a typed position.
* West strip: the 11.0 um of core west of the band, beside the first
  column's pins. It holds that macro's interface registers (about 251 nets)
  and has rows and spare clusters of its own.
* Logic band under the macros, 85.4 um tall after the 1 um keep-out. The
  stream crosses it from west to east: ingress, window, select, check and
  classifier against the input pins in the southwest, then the forward
  sweep, the backward sweep, the BIST engine and the APB registers in the
  middle, and the output stage against the output pins in the southeast.
  Its height is 70% of the 2:1 part's west zone, so the window banks spread
  along the band.

.. list-table:: Pins of the square derivative
   :header-rows: 1

   * - Group
     - Edge
     - Span
     - Ports
   * - ``in_*``
     - west
     - the logic band's height, 1.89 to 88.3 um
     - 55, about 1.6 um apart
   * - ``out_*``
     - east
     - the logic band's height
     - 33, about 2.6 um apart
   * - APB
     - south
     - 72.9 um centred on the core
     - 81, 0.9 um apart
   * - ``clk``
     - north
     - the middle of the channel nearest the core's middle, between the
       fourth and fifth columns
     - 1
   * - resets, TAP, scan, ``pclk``
     - north
     - the west strip and the three channels, 1 um clear of every macro
     - 42, about 1.1 um apart

No north pin stands over a macro. The north ports reach the logic band
through the channels. The clock's root buffer stands at the north end of
its channel, under the pin, and the trunk runs down the channel to the
logic band, so no clock wire crosses a macro to reach the tree. The
floorplan script finds the macros, the gaps between them and the band's
foot by query, so every coordinate follows from the outline.

Power, clock and test
---------------------

The supply bumps are a 50 um checkerboard over the square die, 4 x 4, with
each bump fed to the analysis as points on the M9 straps under its 16 um
pad (14 VDD and 12 VSS points). The grid is the 2:1 part's, with its row-end
pairs and the 2.7 um clearance of the macro clock taps, and the drop goal of
2.2% applies at both loads. The north ports' wires turn at the channels'
north ends as the macros' wires turn at the band's foot, so the M8 pairs
are set with their gaps as near both edges of the band as the 10.8 um pitch
allows (1.2 um from each gap's centre); a pair over the channels' north ends
took M6 tracks there with its via stacks, and global routing overflowed.

The clock tree runs from the north ``clk`` pin, and the 16 chains are
stitched again by placement. The scan path starts in the west strip and
runs down it once, since the strip is too narrow for two strips of flops
and a path up and back would leave its sparse registers far apart. The
spare clusters and the ``pclk`` and ``tck`` groups are placed by the rule of
section Spare cells over every register of the part, so they cover the
logic band, the channels and the west strip, and every register stays
within 30 um of a complete cluster with any one cluster used. On the square
part that rule's plan leaves a register 28.7 um from its second centre at
global placement, beyond the 25 um that leaves the rest of the reach to
legalization. Where a plan misses 25 um, the centres are chosen again by a
traversal that takes each time the register farthest from its second
centre, with registers that global placement left over a macro counted at
the edge that legalization pushes them to, centres kept 1 um clear of the
macros and each cluster set at the free spot nearest its centre. The
better of the two plans is kept, which on the square part gives 25.1 um at
global placement, and on the 2:1 part the first plan (23.4 um) stands.

Building two parts
------------------

One make variable selects the part, and every output of a part lies in
folders of its own name, so the parts build side by side and neither reads
the other's files.

.. list-table:: Names of the two parts
   :header-rows: 1

   * - Item
     - 2:1 part
     - Square derivative
   * - Selection
     - ``PART=wide`` (the default)
     - ``PART=square``
   * - Flow settings
     - ``flow/config.mk``
     - ``flow/square.mk``, which includes ``flow/config.mk``
   * - Layout, scan chains, hand-off views
     - ``build/flow``
     - ``build/flow-square``
   * - Sign-off at the stream load
     - ``signoff/dru.toml`` (``dru``)
     - ``signoff/dru_square.toml`` (``dru-square``)
   * - Sign-off at the all-macro BIST load
     - ``signoff/dru_bist.toml`` (``dru-bist``)
     - ``signoff/dru_square_bist.toml`` (``dru-square-bist``)
   * - Supply bumps
     - ``signoff/dru.bumps.toml``
     - ``signoff/dru_square.bumps.toml``
   * - ECO timing run, own checks, equivalence, CI
     - ``build/signoff-slack``, ``build/checks``, ``build/equiv``,
       ``build/ci``
     - the same names with ``-square``

``make signoff`` builds both layouts side by side, then runs the sign-off
command at both loads and every own check on each part's own files. CI
places both parts with their checks and runs the outline check of both. An
RTL change that a report, a review or a failing test calls for is taken by
both parts, and both are signed off again.

Low-power revision
==================

Release 1.5 is a low-power revision of both parts. The disparity window is
written in place behind a write pointer instead of shifted, and every pair
of its entries has a clock gate of its own. The function, ports, registers,
IDs, modes and latency are those of release 1.4, and both parts keep their
dies. Only ``dru_window``, the index stage of ``dru_check`` and the wiring
between them in ``dru_front`` (the core reset into the window and the write
pointer from the window to the check) change, with what follows from them in
both layouts.

Of the block's units, the window drew the most power. At the
dense-scene workload it shifted at every accepted beat, so its gate's duty
was 0.824, and its 3,096 flops, a third of the block's, were clocked in 82%
of cycles, most of them taking new data. By the figures of section Smallest
bank that clocking alone is about 5 mW of the 15.8 mW of standard cells
(section Speed grade, Power). Written in place, each right disparity is
written once, and an entry is clocked in under 1% of cycles.

The requirements have each lane select from a shift-register file of the
last 258 right disparities, and the revision departs from that structure.
Its file still holds exactly the last 258 right disparities, and every lane
selects the same disparity as from the shifting file, so nothing seen at the
ports changes. The disparities are written in place to save the shifting
file's clocking power, about 5 mW at the dense-scene workload.

Window
------

The file keeps its 258 entries of 12 bits in 17 banks of 16 entries, the
last holding two. A write pointer ``wp`` (0 to 128, 8 bits) names the pair
of entries that the next accepted beat writes. At the edge that accepts a
beat, physical entry ``2 * wp + l`` takes the right disparity of lane ``l``,
and ``wp`` advances by one, modulo 129. The pointer runs on across lines and
frames, and it is cleared only by the core reset. Pair ``k`` lies in bank
``k >> 3``, so no pair spans two banks.

Note that this is the reverse of release 1.4's lane order, in which entry 0
held lane ``LANES - 1`` of the newest beat and lane 0 lay above it.

The data input of every entry is its lane's right disparity from the port
register, so no entry has a load multiplexer. A pair takes a beat only
through its clock gate. The disparities reach the window through an AND
with ``beat_accept`` in ``dru_front``, so they are zero in every cycle
without a beat. A source may drive any data in idle cycles (the testbench
inverts every data bit), and without the AND those values toggle the data
pins of all 3,096 window flops while their clocks are gated. On the first
layout of the revision this drew 3.2 mW at the all-macro BIST load, where
the block then drew 31.5 mW against the 30.0 mW goal.

Select
------

The per-bank index copies load at the edge that writes the beat into the
file, so the first select stage reads the file with the beat already in it.
Lane ``l`` of a beat written at pointer ``wp`` finds ``dR[x - idx]`` in
physical entry

    ``p = (2 * wp + l - idx) mod 258``

with ``wp`` taken before it advances. At ``idx = 0`` that is the lane's own
new entry, and at ``idx = 1`` on lane 1 it is lane 0's entry of the same
beat. The oldest pair, ``(wp + 1) mod 129``, is the one that the next beat
overwrites. Lane 0 reads it at ``idx`` of 255 and 256, and lane 1 at 256.
If the next beat is accepted in the following cycle, it is written into
that pair at the edge where the first select stage registers its result, so
the stage samples the pair's old contents.

Chained after release 1.4's rounding adder, a subtraction and a wrap would
not fit the period with the 40 ps setup goal. On the release 1.4 layouts the
index stage has +226.7 ps of setup slack on the 2:1 part and +237.5 ps on
the square part (table Starting point below), and the 2:1 part's worst path
takes 474 ps after the launching clock edge. A 9-bit subtraction (about
260 ps) and a wrap (100 to 150 ps) after it would take 360 to 410 ps more,
against at most 197.5 ps that the goal leaves. The rounding and the lane
offset are therefore folded into the pointer. With
``idx = dL[11:4] + dL[3]``,

    ``p = {wp, l} - dL[11:4] - dL[3]``

is computed as it stands and with 258 added, and the borrow of the first
chooses between them. ``dL[3]`` enters as the borrow in, so the direct
result is one 9-bit carry chain and the stage ends in a 2:1 multiplexer.
The wrapped result has three operands (``{wp, l}``, 258 and ``dL``), and the
pointer also drives the decode of the 129 gate enables, so the stage is
deeper than release 1.4's. Each per-bank copy takes the low bits of ``p``
(``p[3:0]``, and ``p[0]`` for the last bank), and the bank decode takes its
high bits ``p[8:4]``. The index stage's slack is reported at global
placement on both parts before the RTL is frozen, and at sign-off.

.. list-table:: Index stage, worst setup slack of the revision (flow timing at SS)
   :header-rows: 1
   :widths: 40 30 30

   * - Stage of the layout
     - 2:1 part
     - Square derivative
   * - Global placement, ideal clocks (worst path from ``wp`` into the bank
       number)
     - +86.8 ps
     - +171.2 ps
   * - Global routing, propagated clocks
     - +135.9 ps
     - +142.7 ps

Both stay above the 40 ps goal by more than 45 ps, so the pointer is not
copied for the check and neither ``{wp, l}`` nor ``{wp, l} + 258`` is
registered ahead of the stage.

The logical index, ``idx + LANES - 1 - l`` as in release 1.4, is still
registered for the column test, which is unchanged. A pixel with
``idx > x`` fails whatever its entry holds, so no entry from an earlier line
is used, whatever the pointer held when the line began.

In a cycle without an accepted beat the index stage still computes an
entry, relative to the next write position where release 1.4's counted
from the last beat written, so ``pick_fail`` of ``dru_check`` can differ
from release 1.4's while ``pick_valid`` is low. The classifier uses
``pick_fail`` only with ``pick_valid``, so nothing changes at the ports.

Pair gates
----------

Each of the 129 pairs has its own ``dru_clock_gate`` for its 24 flops. The
enable of gate ``k`` is a beat accepted (``beat_accept``) with ``wp = k``,
and its test enable is ``scan_en``. Every accepted beat opens one gate, so a
gate's duty is the window's 0.824 shared among 129 pairs, 0.0064. The write
pointer stays on the free-running clock, because 8 flops at a duty
of 0.824 are too few to pay for a gate (section Smallest bank).

A gate for each pair is the grouping that suits both power and area. A gate
shared by two pairs would save about 0.1 mW, but every flop behind it would
then need a load multiplexer to hold the pair that is not written, 3,096
multiplexers in all, whose area and power outweigh that saving. A gate for
each entry would double the gates for nothing, because both entries of a
pair are written at one edge.

.. list-table:: Write pointer and pair gates
   :header-rows: 1
   :widths: 24 30 46

   * - Event or mode
     - Write pointer
     - Pair gates
   * - Accepted beat
     - advances by one, modulo 129
     - gate ``wp`` opens for one edge
   * - Core reset (``rst_n``)
     - cleared to 0
     - closed from the second edge of the reset on. At its first edge the
       ingress state and port registers still hold their values from before
       the reset, so a beat can be accepted and the gate at the pointer
       opens once. The file has no reset, and an entry written then is read
       only by a pixel with ``idx > x``
   * - Datapath flush at the start and end of a BIST run (``dp_flush``)
     - kept
     - closed, since no beat is accepted in the flush cycle
   * - Scan shift (``scan_en`` 1)
     - shifts along its chain like any scan flop
     - every gate open through its test enable, so every window flop shifts
   * - Capture (``scan_en`` 0)
     - loads its functional next value
     - each gate follows its functional enable
   * - ``bist`` mode
     - held, since no beat is accepted
     - every gate closed, so the window's flops are neither timed nor
       counted in the clock's mean arrival (section Held values)

The core reset gives the pointer a known value within 0 to 128, so that the
gates' enables and the folded index are known from the first beat. Its
value is otherwise of no consequence, because every select is taken
relative to the pointer. The flush keeps the pointer, and that is safe for
the same reason. The first beat after a flush is written at whatever pair
the pointer names, and its lanes find their entries exactly as after a
reset. Entries written before the flush, or never written since power-up,
are selected only by a pixel with ``idx > x``, which fails whatever the
entry holds.

A scan load can leave any value in the pointer, including 129 to 255,
which opens no gate and names no pair. Functional operation after a scan
test must therefore begin with the core reset.

The 129 gates are placed among their flops. The window's branch of the
clock tree then no longer hangs from one gate that clocks 3,096 flops at
level 4, which set the depth of the whole tree in release 1.3 (record Clock
tree of release 1.3). The tree's levels, insertion delay and skew are
measured again on both parts.

Outline
-------

Both dies are slots that chip integration holds, 244.836 x 124.2 um for the
2:1 part and 174.42 x 174.42 um for the square part, and the revision keeps
them. The derivations of sections Area and Square derivative gave the two
slots and stay as each slot's origin. The revision adds about 34 um² of
gates (129 ICGx1 of 0.262 um², less the one gate of release 1.4), and the
pointer and the subtractors a little more, so its synthesized cells may
leave the window of -37.9 to +39.9 um² in which one netlist derives both
dies. The outline check therefore holds each part's die to its slot, and
its placed utilization (the placed cells, the macros and the spares over
the core area) to at most 54%.

Power
-----

By section Smallest bank, a flop clocked with duty ``d`` costs ``d * 1.81``
uW at 1.125 GHz for its clock pin and its share of the leaf clock net, which
is about ``d * 2.0`` uW at 1.25 GHz, and a gate costs
``2.19 + 6.02 * d`` uW at 1.25 GHz.

.. list-table:: Window clocking power at 1.25 GHz, estimated
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.4
     - Low-power revision
   * - Window flops
     - 3,096 at a duty of 0.824, 5.10 mW
     - 3,096 at a duty of 0.0064, 0.04 mW
   * - Gates
     - one at a duty of 0.824, 0.01 mW
     - 129 at a duty of 0.0064, 0.29 mW
   * - Write pointer
     - none
     - 8 flops on the free-running clock, 0.02 mW
   * - Total
     - 5.11 mW
     - 0.35 mW

The revision saves about 4.8 mW of clocking. The estimate counts the clock
alone. The shifting file's flops also took new data at most beats and drove
the select multiplexers, and that power falls as well. The pointer's decode,
the subtractors and the change in the clock tree are not estimated.

The power at the dense-scene workload must be at most 30.0 mW on both parts,
and at both all-macro BIST loads, and every other goal of release 1.4 holds.
Release 1.4 drew 32.81 mW on the 2:1 part and 33.26 mW on the square part
(record Release 1.4), so the estimate gives about 28.0 and 28.5 mW and
leaves 2.0 and 1.5 mW for what it does not count. The BIST loads (27.25 and
27.73 mW) accept no beats, so they gain only the pair gates' own power.

The revision starts from the window's own power and the index stage's
slack, taken from release 1.4's release sign-off runs at the dense-scene
workload (``dru`` and ``dru-square``) by their per-instance power and their
timing at SS (record Release 1.5: the low-power revision, section Starting
point).

.. list-table:: Starting point
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 2:1 part
     - Square derivative
   * - Window flops (3,096)
     - 5.027 mW
     - 5.018 mW
   * - Window gate
     - 0.003 mW
     - 0.002 mW
   * - Gated branch, buffers and leaf nets (with three lockup latches on
       the square part)
     - 1.506 mW
     - 1.511 mW
   * - Window's own power, of the block's
     - 6.535 mW of 32.809 mW
     - 6.531 mW of 33.256 mW
   * - Index stage, worst setup slack at SS (from ``port_left`` into the
       per-bank index copies and the index register)
     - +226.7 ps
     - +237.5 ps

The window draws 6.5 mW on each part, 1.4 mW more than the estimate. About
1.0 mW of that lies in the flops, whose power also holds the data pins'
switching and internal power (about 0.57 mW that is not the clock pin's),
and about 0.4 mW in the gated branch. Behind the pair gates the flops and
the branch are clocked at the pairs' duty, so most of both falls as well,
and the estimate of the saving errs low.

Line-buffer derivative
======================

The line-buffer derivative is a third part of the block, for a further SoC
that offers the 256-word by 256-bit macro ``fakeram7_256x256`` and not the
``fakeram_256x128``. The macro measures 33.25 x 84 um, has every signal pin
on its west edge on M4, and has typical-only views like the other two. Each
line buffer is held in one such macro, so the block has eight macros: two
``fakeram7_256x256`` line buffers and the six ``fakeram_256x64`` table
macros, which are unchanged. Function, ports, port sides, port budgets,
modes, latency (``2 * LINE_TIME + 10``), the written-in-place window of
section Low-power revision and every goal are those of release 1.5's 2:1
part. The 2:1 part and the square part stay as released, with their
layouts.

The requirements give the two line buffers four 256x128 macros and the
three tables six 256x64 macros, and the derivative departs from that list.
Its line buffers still hold two lines of 4,096 pixels of 15 bits
(disparity, class and boundary), so nothing seen at the ports changes
except the ID value and the BIST macro numbers and mask given below. The
departure is made because the further SoC offers the 256x256 and not the
256x128.

The 256x256's Liberty view has the 256x128's timing arcs (218 ps clock to
output, the same setup and hold) and the same clock-pin energy and leakage,
so sections Macro clock and Timing budgets hold for it unchanged. The kit
has no layout for it, as for the other two.

Names
-----

One parameter of ``dru``, ``LINE_WORD_PIXELS``, selects the word of the
line buffers. It is 8 in the released parts and 16 in the derivative, whose
design description sets it through the define ``DRU_LINE_WORD_PIXELS``. The
level, clocks, modes and port groups keep their names, and every output of
the part lies in folders of its own name, as for the square part.

The define also chooses the line-buffer wrappers in ``dru``: the four
``dru_sram_256x128`` instances of release 1.5 without it, and
``u_sram_lb0`` and ``u_sram_lb1`` with it. A generate block cannot do this
without adding its own scope to the instance names, which would change the
released parts' netlist. A simulation check stops at time 0 when the
parameter and the define disagree, since a parameter override alone would
pair the wrong macros with the logic.

Word numbers at the line buffer's ports still count eight-pixel words. A
sixteen-pixel word therefore has an even number, and the two macros stand
in the even places of the four, which are BIST macros 0 and 2. The
arbiters, the holding register and the partial-word rule keep their
structure, and with ``LINE_WORD_PIXELS`` at 8 the RTL elaborates exactly as
release 1.5's.

.. list-table:: Names of the line-buffer derivative
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Name
   * - Selection
     - ``PART=lb256``
   * - Flow settings
     - ``flow/lb256.mk``, which includes ``flow/config.mk``
   * - Design description
     - ``design_lb256.json``, with ``DRU_LINE_WORD_PIXELS`` set to 16
   * - Line-buffer wrapper
     - ``dru_sram_256x256``
   * - Layout, scan chains, hand-off views
     - ``build/flow-lb256``
   * - Sign-off at the stream load
     - ``signoff/dru_lb256.toml`` (``dru-lb256``)
   * - Sign-off at the all-macro BIST load
     - ``signoff/dru_lb256_bist.toml`` (``dru-lb256-bist``)
   * - Limits, included by both
     - ``signoff/dru_lb256.limits.toml``
   * - Supply bumps
     - ``signoff/dru_lb256.bumps.toml``
   * - ECO timing run, own checks, equivalence, CI
     - the names of the 2:1 part with ``-lb256``

The line-buffer wrapper has the ports of the other wrappers with 256-bit
data. A read's word is on ``rdata`` after the edge that samples it and holds
while ``ce`` is 0. On a write cycle ``rdata`` is free.

The derivative's limits are those of the 2:1 part, limits and goals alike,
except the macro power, which counts the 256x256 (section Power below). The
sign-off command rejects a macro power entry for a macro that the layout
lacks, so both configurations of the derivative include its own limits
file and not ``signoff/dru.limits.toml``.

Line-buffer word
----------------

A line-buffer word holds sixteen pixels of 15 bits. Pixel ``j`` of the word
lies in bits ``[15*j +: 15]`` as ``{boundary, class[1:0], disparity[11:0]}``,
and bits ``[255:240]`` are zero. Word ``w`` of a line (pixels ``16w`` to
``16w+15``, eight beats at two lanes) lies at address ``w`` of the line's
buffer macro, so a line of 4,096 pixels fills the 256 words. The macro has
no write mask, so a word is always written whole.

A line whose length is not a multiple of sixteen pixels ends in a partial
word. The partial word is not written at once but in the cycle in which its
full word would have been, up to seven cycles later. The forward writes on
a macro therefore stay exactly eight cycles apart, and a write that an
output read has pushed into the holding register never meets the next
word's write. Release 1.5 times its partial words in the same way, over
four beats.

Written at once, a partial word can meet the previous word's delayed write.
At two lanes, let line ``t-2`` have 4,096 pixels and line ``t`` 1,602
pixels, at a spacing of exactly ``LINE_TIME``. Word 99 of line ``t`` is
completed by beat 799, and its write meets the output's read of word 100
of line ``t-2`` on the same macro, so it waits in the holding register and
is written one cycle later. Word 100 holds only pixels 1,600 and 1,601,
which arrive in beat 800, and would request its write in that same cycle.
One of the two writes would be lost, and the output would show line
``t-2``'s pixels in place of pixels 1,600 and 1,601 of line ``t``. In
release 1.5 words 99 and 100 lay in different macros.

Timing inequalities with sixteen-pixel words
--------------------------------------------

The symbols are those of section Timing inequalities. A word now holds
eight beats at two lanes, and all the words of a line lie in one macro.
The derivative changes no pipeline stage, so the depths are release 1.5's.
Counted to the cycle in which a request reaches its macro's arbiter, the
RTL of release 1.5 has ``D_W = 5``, ``R_B = 6`` and ``D_F = 6``, and
``D_F + R_T = 12`` gives ``R_T = 6``.

**Read before rewrite.** The output reads word ``w`` of line ``t-2`` at
``S_{t-2} + 2T + L + 8w - R_B``, which is at most ``S_t + L + 8w - R_B``.
Line ``t`` writes word ``w`` at ``S_t + 8w + 7 + D_W`` at the earliest,
whether or not the word is partial. The output read wins a meeting in one
cycle, so the read comes first when

    ``L <= D_W + R_B + 7``,

which is 18, eight cycles above ``L = 10``. The bound holds for one output
read a word. The output reads each word once, at the word's first beat,
into a 240-bit word register. A second read of the same word four beats
later, for its last eight pixels, would lower the bound to
``D_W + R_B + 3 = 14``.

**Writes on one macro.** Line ``t`` requests the write of word ``w`` at
``S_t + 8w + 7 + D_W``, so its writes are exactly eight cycles apart, the
last word's included. The output's reads of line ``t-2`` are eight cycles
apart as well, so a write meets at most one read, waits at most one cycle
and leaves the holding register seven cycles before the next write. At a
spacing of exactly ``LINE_TIME`` the write of word ``w`` and the read of
word ``w+1`` of line ``t-2`` both fall at ``S_t + 8w + 12``, so while line
``t-2`` is being output every write is made one cycle late. In the case of
section Line-buffer word, word 99 is requested at ``S_t + 804`` and written
at ``S_t + 805``, and word 100 is requested at ``S_t + 812``, where it meets
the read of word 101, and is written at ``S_t + 813``.

A delayed write still goes to its own line's buffer. No full word ends
after beat 2,047, so the last word of a line is requested by
``S_t + 2047 + D_W``. The next line's SOL beat changes the buffer selector
at ``S_{t+1} + D_W`` at the earliest, which is at least
``S_t + 2048 + D_W``. With ``LINE_TIME`` at 2,048, a line of 2,047 beats
followed by the next line 2,048 cycles later requests its partial word in
the last cycle before the change.

**Backward sweep time.** The last record of line ``t`` is written by
``S_t + n_t + D_F``, as before. The last word is requested by
``S_t + n_t + 6 + D_W``, when the line ends in the word's first beat and
the word waits seven cycles, and by ``S_t + n_t + 7 + D_W`` after a
one-cycle slip. Since ``D_W + 7 > D_F``, the last word sets the earliest
start of the sweep. The sweep must end before the output reads line ``t``'s
first record, at ``S_t + 2T + L - R_T``, and before line ``t+2`` writes
into the same buffer, now at ``S_t + 2T + 7 + D_W`` at the earliest. With
``n_t <= T`` and ``L >= R_T`` the sweep has at least

    ``T - D_W - 7`` cycles,

which is 2,036 at the shortest ``LINE_TIME`` (release 1.5 states
``T - D_F``). Up to 512 records still take at most 1,536 accesses, which
leaves about 500 cycles for the sweep's start, the pipeline's fill and
arbitration waits. The only waits are for the output's reads of line
``t-2`` in the same macro, one every eight cycles, which overlap the sweep
only for about as many cycles as line ``t`` is shorter than line ``t-2``.
It meets none of line ``t``'s forward writes, which are all made before it
starts.

**Last word before the sweep.** The sweep's first record read comes two
cycles after the last record's write request at the earliest, and its first
line-buffer read four cycles after that. A line that ends in a word's first
beat can have its last word requested seven cycles after its last beat's
depth, eight after a slip, so the depths alone would keep the read behind
the write only if ``D_W <= D_F - 2``, which misses by one cycle.
The scheduler therefore starts a sweep only when its line's forward writes
are all made, the wait of a partial word and the holding register included,
as release 1.5's scheduler does. The sweep's first line-buffer read then
follows the last word's write request by at least six cycles.

**Table tail.** The tables, their records and the depths ``D_F`` and
``R_T`` are unchanged, so the output's last record read of line ``t``
comes before line ``t+3``'s first record write when ``L <= D_F + R_T``,
which is 12.

**Bound on L.** Together these give

    ``R_T <= L <= min(D_W + R_B + 7, D_F + R_T, 16) = min(18, 12, 16) = 12``,

and ``L`` stays 10. The tables set the bound, with two cycles of margin,
and the line buffers leave eight. The line buffer's simulation assertions
(a held write never waits a second cycle, and a held write and a new write
never meet on one macro) and the table arbiter's assertion stay in every
run.

Macro bandwidth and arbitration
-------------------------------

A line has half as many words as in release 1.5, all in one macro, so each
line-buffer macro sees the accesses that one macro of release 1.5 saw. The
table counts them in one line time at the shortest ``LINE_TIME`` of 2,048
cycles, with 4,096-pixel lines and 512 runs a line. The run tables are
those of section Macro bandwidth.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Macro
     - Accesses
     - Per macro
     - Share
   * - Line buffer being written
     - 256 writes, 256 output reads
     - 512
     - 25%
   * - Line buffer being swept
     - up to 512 reads
     - up to 512
     - up to 25%

Each line-buffer macro keeps the fixed-priority arbiter of section
Arbitration:

1. output read
2. forward write, which waits one cycle in a one-word holding register when
   it loses
3. backward-sweep read, which waits for a grant

A macro sees at most one output read and one forward write in any eight
cycles, so a write waits at most one cycle and the backward sweep is never
held for more than two. A write that waited is made once, from the holding
register, so every word of a line is written exactly once.

These units change with the word:

* ``dru_line_buffer`` packs sixteen pixels a word in eight slot registers
  of two pixels, holds a partial word until its full word's cycle, and
  arbitrates two macros.
* ``dru_output`` reads each word once into its 240-bit word register and
  picks each lane's pixel from sixteen.
* ``dru_bwd_sweep`` reads pixel ``e+1`` of a run from word ``(e+1) >> 4``.
* ``dru_mbist`` compares 256-bit words on macros 0 and 2 and leaves the
  numbers 1 and 3 out (section BIST and registers below).
* ``dru_apb_regs`` returns the derivative's ID value.
* ``dru`` instantiates two ``dru_sram_256x256`` line buffers with their
  BIST multiplexers in place of the four ``dru_sram_256x128``.

With ``LINE_WORD_PIXELS`` at 8 the RTL must elaborate exactly as release
1.5's, so that the released parts' synthesized netlist stays
byte-identical.

Area
----

The die is derived by the outline script from the derivative's own
synthesized cells, 2:1 at 54% utilization with the 12% reserve, as in
release 1.0 (sections Floorplan and Area). A 2:1 core of ``R`` rows is
``0.27 R`` um tall and ``0.54 R`` um wide, so one more row adds
``0.29 R`` um² of core, about 130 um² near 448 rows. At 54% that holds
about 70 um² of cells, taps and macros, and after the 12% reserve about
62 to 63 um² of synthesized cells. The goal of 30,944 um² on the die allows
450 rows (246.996 x 125.28 um, 30,943.7 um²), and 452 rows would give
31,212.9 um².

The derivative's macros cover 9,799.4 um² (two of 33.25 x 84 um and six of
16.72 x 42 um), 31.9 um² less than the 2:1 part's, which is worth 28.5 um²
of synthesized cells. With release 1.5's synthesized cells (4,380.3 um²,
9,192 flops, from the outline line of the release 1.5 run) and the
derivative's macros, the derivation gives 447.0 rows. The synthesized
cells can then grow by 316.6 um² before the derived height reaches 452
rows.

The wider word adds flops. The write assembly register grows from 120 to
240 bits, the output's word register from 96 to 192 bits (synthesis keeps
the 12 disparity bits of each pixel there) and the holding register's word
from 128 to 256 bits, 344 flops in all. All three are gated registers that
load whole words, so they add no multiplexers. At 0.292 um² a flop they are
100.4 um² of synthesized cells, and the scan swap adds 0.073 um² to each,
25.1 um² more. The plan's count below keeps the rounder 368 flops.

.. list-table:: Outline with the planned count
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 2:1 part, release 1.5
     - Line-buffer derivative, plan
   * - Synthesized cells
     - 4,380.3 um², 9,192 flops
     - 4,487.6 um², 9,560 flops
   * - Scan swap
     - +670.1 um²
     - +696.9 um²
   * - Macros
     - 9,831.4 um²
     - 9,799.4 um²
   * - Derived height
     - 447.4 rows
     - 449.1 rows
   * - Core
     - 240.84 x 120.42 um, 446 rows
     - 241.92 x 120.96 um, 448 rows
   * - Die
     - 244.836 x 124.2 um, 30,408.6 um²
     - 245.916 x 124.74 um, 30,675.6 um²
   * - Synthesized cells that keep the row count
     - -88.8 to +36.3 um²
     - -69.3 to +56.3 um²

The pixel selects of the output and the backward sweep widen from eight
fields to sixteen, which adds an estimated 30 um², and the two line-buffer
arbiters that replace four give back 16 address flops. The derived height
then stays at 448 rows, and the plan keeps about 150 um² of synthesized
cells in hand below 452 rows (182.5 um² with the flops alone).

The derivative's synthesis at RTL freeze gives 4,457.8 um² of synthesized
cells and 9,508 flops, 77.5 um² and 316 flops more than release 1.5's, and
the outline script derives 448.6 rows from them:

.. code-block:: text

   outline: cells 4457.8 um2 (9508 flops, scan +693.1), reserve 12%, macros 9799.4 um2
   outline: derived core 241.920 x 120.960 um (448 rows of 448.6), die 245.916 x 124.740 um
   outline: the derived rows hold for -35.8 to +89.9 um2 of synthesized cells

The die of 245.916 x 124.74 um (30,675.6 um², under the 30,944 um² goal)
is the derivative's slot from then on. ``flow/lb256.mk`` holds it, and the
outline check holds the placed die to it and the placed utilization to at
most 54%, as for the released parts. An earlier synthesis, before the
output and the sweep masked their word parity, had 90 um² more and derived
450 rows.

BIST and registers
------------------

March C- runs on all eight macros at once, 256 addresses each, so a run
takes 2,564 core cycles as before. Every bit of a 256-bit word is tested,
bits ``[255:240]`` included, and a run with the full mask is the all-macro
load of the drop analysis. The macro numbers of release 1.5 are kept
wherever a macro remains, so software that reads a result needs no new
table.

.. list-table:: Macro numbers of the line-buffer derivative
   :header-rows: 1
   :widths: 14 42 44

   * - Number
     - Macro
     - Wrapper instance
   * - 0
     - line buffer 0
     - ``u_sram_lb0``
   * - 1
     - not fitted
     -
   * - 2
     - line buffer 1
     - ``u_sram_lb1``
   * - 3
     - not fitted
     -
   * - 4 to 9
     - tables 0 to 2, even and odd runs
     - as in section BIST

TEST_SETUP stays a 10-bit mask that resets to all ones and reads back as
written, bit ``i`` for macro ``i``. Its bits 1 and 3 select nothing. A mask
with only bits 1 and 3 set therefore selects no macro, and its run ends as
an all-zero mask's does, after the full march and without a failure.
BIST_STATUS never names macro 1 or 3, and FAIL_COUNT sums the failing word
reads of the fitted macros. A failing line-buffer word is named by its
macro number and address, as before, and the address is the word number
``w`` of the line.

The register map and the TAP are release 1.5's, except the APB ID register,
which holds the derivative's own value, so that software can tell which
macro geometry a BIST result refers to. Bits ``[7:4]`` of the ID give the
line-buffer organization (0 for four 256x128 macros, 1 for two 256x256) and
bits ``[3:0]`` the revision, 2 in every part. The TAP's IDCODE stays an
integration parameter with release 1.5's default, so a tester that reads
BIST results through the TAP alone tells the parts apart only if the SoC
sets a value of its own there.

.. list-table:: Identification and BIST
   :header-rows: 1
   :widths: 34 33 33

   * - Register or field
     - Released parts
     - Line-buffer derivative
   * - ID (APB, offset 0x000)
     - 0x4452_5502
     - 0x4452_5512
   * - IDCODE (TAP), default
     - 0x1D4A_7001
     - 0x1D4A_7001
   * - TEST_SETUP after ``trst_n``
     - 0x3FF, every macro
     - 0x3FF, macros 0, 2 and 4 to 9
   * - BIST_STATUS.MACRO
     - 0 to 9
     - 0, 2 and 4 to 9

The project's simulation model of the 256x256 writes the word as given and
takes injected faults, as its models of the other two macros do.

Floorplan
---------

The floorplan keeps the zones of section Floorplan: the west zone of the
full height, about 55 um wide, the macro row flush with the north edge, the
corridor of about 37 um under it that carries the stream east, and the east
zone with the output stage. The seven macro columns become five, two
line-buffer columns 33.25 um wide and the three table stacks, 116.7 um of
macro width against 117.0 um in the 2:1 part. Orientations stay R0 and MY,
and every pin edge faces the west zone, a channel or the east zone. The
north pins stand over the west and east zones, and the output pins at the
corridor's height.

A 256x256 has 523 signal pins on its edge, 0.144 um apart (every third M4
track), against 267 pins 0.288 um apart on a 256x128. One line-buffer edge
therefore carries about as many nets as the 14 um channel between two
facing 256x128 edges carries in the 2:1 part (534 pins), and no channel
faces two line-buffer edges. A channel is as wide as the pins that face it
need at the density of the 2:1 part's table channel (556 pins in 14 um),
and never under 14 um. A channel between a line-buffer edge and a table
stack (801 pins) is then 20.2 um wide, and one between two table stacks,
or between a line-buffer edge and a macro's back, 14 um.

.. list-table:: Candidate arrangements, columns from west to east
   :header-rows: 1
   :widths: 12 44 44

   * - Arrangement
     - Columns, and the side that each pin edge faces
     - Channels
   * - A
     - line buffer 0 (west zone), line buffer 1 (east), table stacks 0
       (west), 1 (east) and 2 (west)
     - 20.3 um between line buffer 1 and stack 0 (801 nets), 14.1 um
       between stacks 1 and 2 (556 nets)
   * - B
     - line buffer 0 (west zone), line buffer 1 (west), table stacks 0
       (east), 1 (west) and 2 (east zone)
     - 14.1 um between line buffer 0's back and line buffer 1's pins (523
       nets), 14.1 um between stacks 0 and 1 (556 nets)
   * - C
     - line buffer 0 (west zone), table stacks 0 (east), 1 (west) and 2
       (east), line buffer 1 (east zone)
     - 14.1 um between stacks 0 and 1 (556 nets), 14.1 um between stack 2
       and line buffer 1's back (278 nets)

In every arrangement line buffer 0's pins face the west zone, as the first
column's do in the 2:1 part, and no channel faces two line-buffer edges. A
keeps the 2:1 part's order with one wide channel. B puts line buffer 1
back to back with line buffer 0 and the last table stack against the east
zone, which shortens the band by 6.2 um. C puts line buffer 1 at the east
end of the row, facing the east zone, so that its interface logic stands by
the output stage.

The arrangements are compared at global routing on the derivative's own
netlist, by these criteria:

* placed timing, the worst setup slack in every mode, with the macro read
  paths and the output stage's paths
* the congestion map and the overflow of global routing, in the channels
  and in the west zone
* pin access at the line-buffer edges, whose pins take every third M4
  track
* the reach of the spare clusters over the channels and the east zone

The comparison ran on the derivative's netlist at its 448-row die, and
before on an earlier netlist at 450 rows, with the same ranking.

.. list-table:: Arrangements after global routing, 448 rows
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A
     - B
     - C
   * - Setup slack, worst mode (ps)
     - +67.5
     - +69.7
     - +56.1
   * - Overflow (tracks)
     - 0
     - 0
     - 34
   * - Gcells at 90% or more
     - 1,809
     - 1,504
     - 6,012
   * - Wire length (um)
     - 390,185
     - 385,961
     - 458,778

The derivative takes arrangement B. It is best on both netlists in setup slack,
full gcells and wire length, and its narrower band leaves the output
stage an east zone of 41.8 um. Its lead over A in setup is small (2.2 ps), and its lead in
congestion is 17% fewer full gcells (record Release 1.6: floorplan of the
line-buffer derivative).

Power
-----

The macros count at 4.46 mW per ``fakeram7_256x256`` and 1.34 mW per
``fakeram_256x64``, 2 x 4.46 + 6 x 1.34 = 16.96 mW, the same as the 2:1
part's ten. The 256x256's figure is twice the 256x128's 2.23 mW, because
its word is twice as wide and is accessed half as often per pixel. It is an
estimate, since the requirements give no figure for this macro and its
views are typical-only. Its Liberty view charges 1.345 pJ on each clock
edge and 128.9 uW of leakage like the other two, about 3.4 mW a macro at
1.25 GHz on top of the count, so sign-off reads a copy of its Liberty with
the power groups removed and the timing unchanged, made at build time like
the other two.

The wider registers load half as often, once a word of eight beats, so the
clocking of the line buffers and the output is estimated at about the 2:1
part's. The goals are the 2:1 part's: at most 30.0 mW at the dense-scene
workload and at the all-macro BIST load, and a static drop of at most 2.2%
at both loads, under the 2.4% limit of section Power grid and IR drop. A
256x256 has the 256x128's 110 VDD and 111 VSS bars on M4, each twice as
long, and about the same power per area (1.60 against 1.59 uW/um²), so the
macro straps at the same pitch cross each bar twice as often and the drop
per strap is unchanged. The drop by the line-buffer columns is read at both
loads all the same.

Verification
------------

The derivative's function equals the 2:1 part's at every port except the
ID value and BIST's macro numbers and mask. At commit f5dfb20, whose 2:1
configuration is release 1.5's RTL, its whole block is run beside release
1.5's 2:1 RTL in a lockstep (``make lockstep-block``) that compares every
port in every cycle, except the read data of an APB read of the ID register
and ``out_disp`` and ``out_class`` while ``out_valid`` is 0, over random
traffic: gaps, short and full lines, line spacings of ``LINE_TIME`` to
``LINE_TIME + 7``, flushes, resets and BIST runs on fault-free macros. The
pair runs at that commit only, because every BIST start now reaches the
core half a ``tck`` period earlier than in release 1.5.
While ``out_valid`` is 0 the output registers hold pixels of whatever word
the macros returned last, which differs with the word's size, so the two
blocks differ there in most invalid cycles. The interface gives those
outputs no meaning while ``out_valid`` is 0, and the lockstep counts the
differences and compares them only while it is 1.

Directed cases cover:

* read before rewrite, with a line ending in each beat of a word after a
  longer line
* a forward write at each of the eight cycles after an output read on its
  macro. The two meet in one cycle only at spacings of ``LINE_TIME + 8k``,
  and the other spacings put the write one to seven cycles after the read
* a line ending in a word's first beat while the previous word waits in
  the holding register (line ``t`` of 1,602 pixels after line ``t-2`` of
  4,096, at every spacing modulo 8)
* a line of 2,047 beats followed by the next line 2,048 cycles later, with
  ``LINE_TIME`` at 2,048
* a stuck-at in each of the eight macros, named by number and address, and
  BIST runs with masks of bits 1 and 3 alone and of all ones
* the ID value and TEST_SETUP's reset value and read-back

The bench selects each part's wrappers, ID value and macro models, and its
register, TAP and BIST fault runs are run on all three configurations. At
commit f5dfb20 the equivalence checker proves the released parts' RTL
configuration equal to release 1.5's RTL (``make rtl-equiv``).
