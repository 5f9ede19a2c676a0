======================================
Disparity refinement unit: interface
======================================

The block has four groups of ports: the pixel stream in on the west edge and
out on the east edge, an APB3 register slave on the south edge, and the
clocks, resets, TAP and scan ports on the north edge. ``LANES`` is 2
throughout.

Ports
=====

Stream input
------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 8 56

   * - Name
     - Width
     - Dir
     - Clock
     - Description
   * - ``in_valid``
     - 1
     - in
     - ``clk``
     - the beat is valid
   * - ``in_sof``
     - 1
     - in
     - ``clk``
     - first line of a frame, read on SOL beats only
   * - ``in_eof``
     - 1
     - in
     - ``clk``
     - last line of a frame, read on EOL beats only
   * - ``in_sol``
     - 1
     - in
     - ``clk``
     - first beat of a line
   * - ``in_eol``
     - 1
     - in
     - ``clk``
     - last beat of a line (a one-beat line has both SOL and EOL)
   * - ``in_left``
     - 24
     - in
     - ``clk``
     - left disparity of each lane, unsigned 8.4
   * - ``in_right``
     - 24
     - in
     - ``clk``
     - right disparity of each lane, unsigned 8.4
   * - ``in_boundary``
     - 2
     - in
     - ``clk``
     - segment boundary before the lane's pixel (ignored on the first pixel
       of a line)

Stream output
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 8 56

   * - Name
     - Width
     - Dir
     - Clock
     - Description
   * - ``out_valid``
     - 1
     - out
     - ``clk``
     - the beat is valid
   * - ``out_sof``
     - 1
     - out
     - ``clk``
     - on the first beat of a line whose input SOL beat carried ``in_sof``
   * - ``out_eof``
     - 1
     - out
     - ``clk``
     - on the last beat of a line whose input EOL beat carried ``in_eof``
   * - ``out_sol``
     - 1
     - out
     - ``clk``
     - first beat of a line
   * - ``out_eol``
     - 1
     - out
     - ``clk``
     - last beat of a line, however the input line ended
   * - ``out_disp``
     - 24
     - out
     - ``clk``
     - refined disparity of each lane, unsigned 8.4
   * - ``out_class``
     - 4
     - out
     - ``clk``
     - class of each lane: 0 valid, 1 occlusion filled, 2 mismatch filled,
       3 invalid

The markers, disparities and classes are qualified by ``out_valid`` and must
be ignored while it is 0.

A run of failed pixels is filled from the valid disparities on either side
of it. An occlusion run takes the smaller of the two, or the one that is
valid. A mismatch run takes their mean, rounded down, and only when both are
valid: a mismatch run with one valid neighbour leaves as class 3 with
disparity 0, as does any run with none. This is the fill rule of revision 2.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 16 34 25 25

   * - Revision
     - Mismatch run with one valid neighbour
     - ID
     - IDCODE
   * - 1 (releases 1.0 and 1.1)
     - filled with that neighbour, class 2
     - 0x4452_5501
     - 0x0D4A_7001
   * - 2 (release 1.2 on, the 1.25 GHz grade)
     - class 3, disparity 0
     - 0x4452_5502
     - 0x1D4A_7001

The line-buffer derivative (specification, section Line-buffer derivative)
has the function of revision 2 and the same IDCODE default, and its ID
register holds a value of its own, 0x4452_5512, which tells software that
its line buffers are two 256x256 macros. A tester that reads BIST results
through the TAP alone sees the same IDCODE on every part unless the SoC
sets its own.

APB
---

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 8 56

   * - Name
     - Width
     - Dir
     - Clock
     - Description
   * - ``paddr``
     - 12
     - in
     - ``pclk``
     - byte address, word aligned
   * - ``psel``
     - 1
     - in
     - ``pclk``
     - slave select
   * - ``penable``
     - 1
     - in
     - ``pclk``
     - access phase
   * - ``pwrite``
     - 1
     - in
     - ``pclk``
     - write access
   * - ``pwdata``
     - 32
     - in
     - ``pclk``
     - write data
   * - ``prdata``
     - 32
     - out
     - ``pclk``
     - read data, 0 on writes and errors
   * - ``pready``
     - 1
     - out
     - ``pclk``
     - access complete
   * - ``pslverr``
     - 1
     - out
     - ``pclk``
     - access refused, valid while ``pready`` is 1

Clocks, resets, TAP and test
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Name
     - Width
     - Dir
     - Clock
     - Description
   * - ``clk``
     - 1
     - in
     -
     - core clock, 1.25 GHz (800 ps), and the scan clock at 100 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low, at least 200 ns
   * - ``pclk``
     - 1
     - in
     -
     - APB clock, 250 MHz
   * - ``presetn``
     - 1
     - in
     - async
     - APB reset, active low, at least 200 ns
   * - ``tck``
     - 1
     - in
     -
     - TAP clock, up to 50 MHz, may stop at 0 in any state
   * - ``tms``
     - 1
     - in
     - ``tck`` rise
     - TAP mode select
   * - ``tdi``
     - 1
     - in
     - ``tck`` rise
     - TAP data in
   * - ``tdo``
     - 1
     - out
     - ``tck`` fall
     - TAP data out, 0 outside Shift-IR and Shift-DR (no tri-state)
   * - ``trst_n``
     - 1
     - in
     - async
     - TAP reset, active low, at least 200 ns
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 in the scan modes: ``pclk`` domain on ``clk``, resets from
       ``rst_n`` directly
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - scan shift enable
   * - ``scan_in``
     - 16
     - in
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - ``clk``
     - scan chain outputs

The block has one integration parameter, ``IDCODE`` (32 bits), the value of
the TAP's IDCODE register. Its default is ``32'h1D4A_7001``, whose version
field (bits 31 to 28) is 1 for revision 2.

Pixel stream
============

Input
-----

A beat carries two pixels of one line, lane 0 leftmost, and is valid when
``in_valid`` is 1. There is no backpressure. A line arrives as one burst, with
``in_valid`` high from its SOL beat to its EOL beat, and holds 1 to 2,048
beats. SOL beats of accepted lines must be at least ``LINE_TIME`` cycles
apart, counted as the number of edges between the two sampling edges, where
``LINE_TIME`` is the active value.

The ingress is in one of four states: WAIT_SOF (after ``rst_n``, after BIST,
and after a new ``LINE_TIME`` is applied), IDLE (between lines), LINE
(receiving) and DISCARD (the rest of a refused or cut line). While a new
``LINE_TIME`` is pending or the lines in flight drain for it, and while BIST
runs, every valid beat is dropped with DROPPED set.

A SOL beat is judged as follows.

* In WAIT_SOF it is accepted if it carries ``in_sof``, and dropped with
  DROPPED set otherwise.
* In IDLE or DISCARD it is accepted if at least ``LINE_TIME`` cycles have
  passed since the last accepted SOL beat. Otherwise the whole line is
  dropped (DISCARD) and EARLY_SOL is set.
* In LINE the open line ends at the previous beat, MISSING_EOL is set, and
  the SOL beat is judged as in IDLE.

A commit that reaches the core in WAIT_SOF with no line in flight is applied
at once, ``LINE_TIME`` included, and no SOF is dropped for it.

An accepted SOL beat's pixels are the line's first two pixels. If it carries
``in_sof`` and a configuration is pending, the pending tolerance and island
width apply from this line on. If the pending ``LINE_TIME`` differs from the
active one, the SOL beat is dropped instead (DROPPED), and the configuration
is applied once the last line in flight has left the output. The ingress then
waits for the next SOF. With edges counted as in the output timing below, the
drain ends at the edge after the last output beat of the last line in flight,
or at the second edge after the dropped SOL beat if that is later. A beat
sampled at that edge or later is judged as in WAIT_SOF with the new
configuration, and every beat sampled before it is dropped.

In LINE an accepted beat with ``in_eol`` ends the line. A cycle with
``in_valid`` low ends the line at its last received beat and sets GAP. A
2,049th beat without ``in_sol`` ends the line at beat 2,048 and sets
OVERLONG. The ingress then discards beats until the next SOL. A valid beat
without ``in_sol`` outside a line sets STRAY_BEAT in IDLE, nothing in
DISCARD, and DROPPED in WAIT_SOF or while draining.

.. list-table:: Protocol errors
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Status bit
   * - SOL less than ``LINE_TIME`` after the last accepted SOL
     - the whole line is dropped
     - 0 EARLY_SOL
   * - SOL inside a line
     - the open line ends at the previous beat and is output, the new SOL is
       judged
     - 1 MISSING_EOL
   * - ``in_valid`` low inside a line
     - the line ends at its last beat and is output, the rest is discarded
     - 2 GAP
   * - 2,049th beat of a line
     - the line ends at beat 2,048 and is output, the rest is discarded
     - 3 OVERLONG
   * - valid beat without SOL in IDLE
     - ignored
     - 4 STRAY_BEAT
   * - beat in WAIT_SOF without SOF, SOF beat that meets a new
       ``LINE_TIME``, any beat while draining or during BIST
     - dropped
     - 5 DROPPED
   * - line with 513 or more runs
     - pixels from the overflow column on leave as invalid
     - 6 OVERFLOW, and the overflow counter counts the line

A line cut by GAP, MISSING_EOL or OVERLONG is processed and output with the
beats received. The status bits are sticky and are cleared only by
CLEAR_STATUS and by ``rst_n``.

Output
------

The first beat of input line ``t`` sampled at edge ``S`` leaves with
``out_valid`` and ``out_sol`` at edge ``S + 2 * LINE_TIME + 10``, the edge at
which the receiver samples it, with the ``LINE_TIME`` that was active for the
line. The line's beats follow on
consecutive cycles, as many as were received, and the last one carries
``out_eol``. ``out_sof`` stands on the first beat if the input SOL beat
carried ``in_sof``, and ``out_eof`` on the last beat only if the line ended
with an EOL beat that carried ``in_eof``. ``out_valid`` is 0 in every other
cycle. The pixel values follow the pixel function of the specification.

APB registers
=============

The slave follows APB3 with 32-bit data and no byte strobes. Once the APB
domain is out of reset, ``pready`` is 1 in every access phase, with no wait
states. From the fall of ``presetn`` until the domain leaves reset,
``pready``, ``pslverr`` and ``prdata`` are 0. An access is refused with ``pslverr`` = 1, read data 0 and no write,
in these cases:

* an address not in the map, including any address that is not a multiple
  of four
* a write to a read-only register
* any write while CONTROL.BUSY is 1
* a write to LINE_TIME of a value below 2,048 (4,096 pixels over two lanes).

Bits above a field's width are ignored on writes and read as 0.

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 20 7 16 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4452_5502, 0x4452_5512 in the line-buffer derivative
     - [31:8] 0x445255, [7:4] line-buffer organization (0: four 256x128,
       1: two 256x256), [3:0] revision
   * - 0x004
     - CONTROL
     - RW
     - 0 (see below)
     - write: [0] COMMIT, [1] CLEAR_STATUS. Read: [0] BUSY,
       [1] CORE_IN_RESET, [2] COMMIT_ABANDONED
   * - 0x008
     - LINE_TIME
     - RW
     - 0xFFFF
     - [15:0] line period in core cycles, 2,048 to 65,535 (shadow)
   * - 0x00C
     - TOLERANCE
     - RW
     - 0x010
     - [11:0] check tolerance, 8.4 (shadow)
   * - 0x010
     - ISLAND_WIDTH
     - RW
     - 0x4
     - [3:0] island width: valid islands narrower than this are absorbed
       into a run (shadow)
   * - 0x014
     - STATUS
     - RO
     - 0
     - [6:0] sticky status bits, [8] PENDING (a configuration is pending or
       draining)
   * - 0x018
     - OVERFLOW_COUNT
     - RO
     - 0
     - [15:0] lines that overflowed, saturating
   * - 0x01C
     - ACTIVE_LINE_TIME
     - RO
     - 0xFFFF after the core's reset
     - [15:0] ``LINE_TIME`` in use by the core

CONTROL
-------

A CONTROL write with COMMIT set sends the three shadows to the core as a
pending configuration. A write with CLEAR_STATUS set clears the core's sticky
bits and overflow counter, and also clears COMMIT_ABANDONED. Both bits may be
written together, in one transfer. A write with neither bit set has no effect.
BUSY reads 1 from the access after such a write until the handshake to the
core completes, at most 32 ``pclk`` cycles later. CORE_IN_RESET is the core's
reset state, synchronized to ``pclk``. COMMIT_ABANDONED is set when a commit
or clear is abandoned because the core is in reset.

A committed configuration is pending in the core no later than 16 core cycles
after the access phase of the CONTROL write. For a SOF beat sampled earlier
than that, either the old or the new configuration may apply.

Status copy
-----------

STATUS, OVERFLOW_COUNT and ACTIVE_LINE_TIME read a copy of the core's state
that the core sends continuously. A status event is readable within 32
``pclk`` cycles of the ``clk`` edge that samples the beat that causes it. While either domain is in reset the copy reads as zeros.
After either reset the copy reads zero until the next snapshot arrives,
within the same 32 cycles, and no snapshot taken before a reset began is
shown after it.

Each snapshot is the core's state in one core cycle, and it is never older
than the snapshot before it. A snapshot is loaded by a complete four-phase
handshake, and the request falls and rises again through a two-stage
synchronizer and the acknowledge register before the next load. Two changes
of the copy are therefore at least six ``pclk`` cycles apart, however fast the
core clock runs, and a core state that lasts a shorter time may never be read.

.. list-table:: Sticky status bits (STATUS[6:0])
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - Name
     - Set when
   * - 0
     - EARLY_SOL
     - a SOL beat comes less than ``LINE_TIME`` after the last accepted SOL
   * - 1
     - MISSING_EOL
     - a SOL beat arrives inside a line
   * - 2
     - GAP
     - ``in_valid`` falls inside a line
   * - 3
     - OVERLONG
     - a line reaches a 2,049th beat
   * - 4
     - STRAY_BEAT
     - a valid beat without SOL arrives between lines
   * - 5
     - DROPPED
     - a valid beat is dropped in WAIT_SOF, while draining for a new
       ``LINE_TIME``, or during BIST
   * - 6
     - OVERFLOW
     - run 512 of a line starts (513 runs or more), also in a line that
       BIST later abandons

TAP
===

The TAP follows IEEE 1149.1. The instruction register is 4 bits wide and
captures ``4'b0101``. Test-Logic-Reset, by ``trst_n`` or by ``tms``, selects
IDCODE and sets the TEST_SETUP mask to all ones. Every data register
shifts bit 0 out first. TDO is driven from a register clocked on the falling
edge of ``tck``.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 20 12 10 58

   * - Instruction
     - Code
     - DR bits
     - Use
   * - IDCODE
     - 0001
     - 32
     - captures the ``IDCODE`` parameter
   * - BIST_CTRL
     - 1000
     - 1
     - captures 0. Update-DR with 1 starts BIST
   * - BIST_STATUS
     - 1001
     - 30
     - captures the BIST status, shifted-in bits are ignored
   * - TEST_SETUP
     - 1010
     - 10
     - captures the current macro mask. Update-DR loads it
   * - BYPASS
     - 1111, and every code not listed
     - 1
     - captures 0

The instruction register, the TEST_SETUP mask and a BIST_CTRL start take
effect at the falling edge of ``tck`` in Update-IR or Update-DR. BIST_CTRL
starts a run with the TEST_SETUP mask in effect at the Update-DR. A start is
ignored while BIST runs and while the core is in reset. The
TEST_SETUP mask selects the macros to test, bit ``i`` for macro ``i`` in the
specification's numbering (0 to 3 line buffers, 4 to 9 run tables). It resets
to all ones. A run with an all-zero mask accesses no macro and ends without a
failure.

In the line-buffer derivative each line buffer is one macro, numbered 0 and
2, and the numbers 1 and 3 are not fitted. The mask keeps its ten bits and
its reset value, and bits 1 and 3 are written and read back like the
others, but they select nothing. A mask with only bits 1 and 3 set
therefore accesses no macro, and its run ends as an all-zero mask's does.
BIST_STATUS never names macro 1 or 3 there, and a failing 256-bit
line-buffer word is named by its macro and address as before.

.. list-table:: BIST_STATUS
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - [0]
     - BUSY
     - a run is in progress
   * - [1]
     - DONE
     - the last run ended, and the fields below hold its result
   * - [2]
     - FAIL
     - a read mismatched
   * - [6:3]
     - MACRO
     - first failing macro, the lowest number if several failed in that
       cycle (0, 2 or 4 to 9 in the line-buffer derivative), 0 when FAIL
       is 0
   * - [14:7]
     - ADDRESS
     - its address, 0 when FAIL is 0
   * - [17:15]
     - ELEMENT
     - its march element, 1 to 5 (M0 only writes), 0 when FAIL is 0
   * - [29:18]
     - FAIL_COUNT
     - failing word reads summed over the macros, saturating at 4,095

Bits [29:2] are captured only while the synchronized DONE is 1, and read 0
otherwise. DONE stays 1 until the next start or ``rst_n``. The fields hold
until the next start, so a capture reads a whole result or 0. A capture at the
rising ``tck`` edge that leaves Capture-DR shows a start from the third rising
edge after the falling edge in Update-DR that made it. Any path through the
state diagram that changes the instruction to BIST_STATUS takes longer than
that. After ``rst_n`` falls, a capture reads 0 from the fourth rising edge of
``tck`` on, and an earlier capture reads either the word from before the
reset or 0.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - APB write to a shadow or CONTROL while BUSY is 1
     - refused with ``pslverr``, nothing changes. Reads complete normally
   * - CONTROL write after BUSY has cleared, before the pending
       configuration is applied
     - the new configuration replaces the pending one. During a drain for a
       new ``LINE_TIME`` the drain completes as started and the newest
       configuration is applied at its end
   * - Commit or clear while the core is in reset, or within the few
       ``pclk`` cycles before CORE_IN_RESET follows the core's release
     - abandoned: the write completes without error, nothing reaches the
       core, COMMIT_ABANDONED is set. A clear is abandoned too, so
       COMMIT_ABANDONED stays set
   * - ``rst_n`` during a commit handshake
     - the APB side abandons the handshake (BUSY clears, COMMIT_ABANDONED is
       set) unless the core has already acknowledged it. Either way the core
       leaves reset with the reset configuration, and the shadows keep the
       committed values for a new commit
   * - ``presetn`` during a commit handshake
     - the core loads either the whole committed configuration or nothing,
       never a mixture or the reset values. The APB registers reset, and
       COMMIT_ABANDONED reads 0
   * - Status event in the core cycle in which a clear is applied
     - the order is free: the event may survive the clear or not
   * - APB access while the APB domain is in reset, or started in the first
       cycles after ``presetn`` rises
     - ``pready`` stays 0 until the edge after the domain's reset pipeline
       releases (the fifth or sixth ``pclk`` edge after ``presetn`` rises).
       The access then completes normally
   * - APB access while the core is in reset
     - completes normally. STATUS, OVERFLOW_COUNT and ACTIVE_LINE_TIME read 0
       and CORE_IN_RESET reads 1
   * - Stream beats while the core is in reset
     - dropped, with no status bit
   * - Stream beats just after ``rst_n`` rises
     - beats sampled at the first four rising ``clk`` edges are dropped, the
       fifth depends on the synchronizer, and from the sixth on beats are
       judged as in WAIT_SOF
   * - Stream, or TAP, while only ``presetn`` is low
     - unaffected
   * - Stream, or APB, while only ``trst_n`` is low
     - unaffected
   * - TAP access while the core is in reset, or a BIST start near its
       release
     - IDCODE, BYPASS and TEST_SETUP work, and BIST_STATUS reads 0. A BIST
       start starts no run after the reset if the falling ``tck`` edge in its
       Update-DR comes while ``rst_n`` is low or before the fifth rising
       ``clk`` edge after ``rst_n`` rises, whatever ``tck`` did during the
       reset (stopped or slow included), or while the TAP still sees the core
       in reset (up to the second rising ``tck`` edge after the core leaves
       reset at the fourth or fifth ``clk`` edge). Its handshake then
       completes without a run, and a start made before it has completed is
       ignored. Nor does a request made before ``rst_n`` falls start a run
       after it. A start whose falling edge comes after the seventh rising
       ``clk`` edge, while the TAP does not see the core in reset, starts a
       run; one between the fifth and the seventh edge may start one or not
   * - ``trst_n`` during a BIST run
     - the run continues. The TAP resets (IDCODE selected, mask all ones) and
       BIST_STATUS shows the run's state when read again
   * - ``trst_n`` while a BIST start is crossing to the core
     - the order is free: the run starts or not, and BIST_STATUS shows which
   * - ``rst_n`` during a BIST run
     - the run is aborted and no run follows without a new start.
       BIST_STATUS reads 0 (BUSY and DONE 0)
   * - BIST start in mid-traffic
     - the engine takes the macros. From the start on, input is dropped
       (DROPPED) and ``out_valid`` is 0, so an output line can end without
       ``out_eol``. The lines in flight are abandoned. After the run the
       selectors are 0 and the ingress waits for the next SOF
   * - Commit during a BIST run, and a configuration pending or draining
       when BIST starts
     - applied at once, because the datapath is flushed and waits for a
       frame with no line in flight
   * - TAP access during a BIST run
     - IDCODE, BYPASS and BIST_STATUS (BUSY 1, DONE 0) work. A BIST_CTRL
       start is ignored. A TEST_SETUP update is kept for the next run
   * - APB access during a BIST run
     - completes normally
   * - Output read and forward write on one line-buffer macro in one cycle
     - the read wins and the write is made the next cycle from a holding
       register. The backward sweep's read has the lowest priority. Nothing
       is seen at the ports
   * - Accesses on one run-table macro in one cycle
     - output read, then queued record write, then backward-sweep access. An
       output read and a forward write never meet, and a simulation
       assertion checks it. Nothing is seen at the ports
   * - Three runs closing in a line's last beat
     - the record write queue writes one record per macro per cycle, the
       third one cycle later, and the backward sweep starts after it

After ``rst_n`` the core's active configuration is ``LINE_TIME`` 65,535,
tolerance 0x010 and island width 4, the selectors are 0, the sticky bits and
the counter are 0, BIST is idle and the ingress is in WAIT_SOF. After
``presetn`` the registers take the reset values of the map. Shortly after
``presetn``, BUSY can read 1 while an acknowledge from before the reset
drains. After ``trst_n`` the TAP is in Test-Logic-Reset with IDCODE selected
and the mask at all ones, and it moves on the first rising ``tck`` edge after
release.
