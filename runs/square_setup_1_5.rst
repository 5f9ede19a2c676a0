Square part: the hold buffer on the worst setup path
====================================================

Release 1.5's square part signs off with +60.3 ps of setup slack, 36 ps
less than release 1.4's +96.2 ps. Its worst path (func mode, SS) runs from
``u_front.u_check.g_lane[1].pick_right[0]`` through the classifier's
compare chain to ``u_front.u_classify.cls_occl[1]``, and its last cell is
the hold buffer ``hold3946`` (HB2xp67, 51.7 ps at SS) on the flop's D pin.
This record finds the short path that the buffer answers.

Method
------

``make endpoint-trace`` (``flow/endpoint_trace.tcl``) reads a routed
database with the parasitics of a sign-off run at both corners, and reports
the worst setup path into one pin at the slow corner and the shortest path
from each of its start points at the fast corner, with both clocks
expanded. It ran on the hand-off database of release 1.5's release run (a
clean clone of commit bac87fc, whose build link ``R`` held the run), with
the parasitics of that run's square sign-off:

.. code-block:: sh

   make endpoint-trace PART=square BUILD=build/r20 TRACE_RUN=$R/signoff/dru-square \
     TRACE_ODB=$R/flow-square/results/asap7/dru/eco/6_final.odb \
     'TRACE_PIN=u_front.u_classify.cls_occl?1?*/D' TRACE_CELLS=hold3946 \
     TRACE_REPORT=build/r20/trace.rpt

The session loads both corners at once, so its setup slack on the worst
path is +58.7 ps against the sign-off command's +60.3 ps, which times one
corner a session.

Short path
----------

The buffer answers one start point. ``u_front.u_classify.step_limit[12]``
(the neighbour's disparity plus the step, registered every cycle) reaches
the D pin through a single AND4 (``_40997_``), the gate that also ends the
long compare chain. At FF in the func mode:

.. list-table::
   :header-rows: 1

   * - Path into ``cls_occl[1]/D``, FF
     - Launch clock (ps)
     - Capture clock (ps)
     - Hold slack (ps)
   * - from ``step_limit[12]``, with ``hold3946`` (20.5 ps at FF)
     - 143.7
     - 177.0
     - +26.8
   * - the same path without the buffer (slack less the buffer's delay)
     - 143.7
     - 177.0
     - +6.3
   * - next start point, ``step_limit[11]`` (two gates), with the buffer
     - 143.5
     - 177.0
     - +49.7

The launch and capture clocks part at ``clkbuf_1_0__f_clk``. The capture
flop hangs five buffers further on ``clkbuf_2_0_0_clk`` and the launch flop
on ``clkbuf_leaf_0_clk``, so the capture clock arrives 33.3 ps after the
launch clock at FF. Without the buffer the path would miss the ECO's 17 ps
hold target, and the 15 ps goal, by 9 to 11 ps. On the setup path the same
skew works the other way round: the launching ``pick_right[0]`` sits on
``clkbuf_2_1_0_clk`` and arrives 32 ps after the capture clock at SS.

Where the buffer belongs
------------------------

The hold repair places its buffer at the load pin, which the long path
shares. On the AND4's input from ``step_limit[12]`` alone, the same delay
would hold the short path and leave the long path about 50 ps better at SS
(the buffer's 51.7 ps less a little wire), so the part's worst setup path
would move to the next endpoint. Clocking ``step_limit`` and ``cls_occl``
from one branch would remove the 33 ps that the buffer makes up for, and
also the 32 ps that the setup path loses.

Either change moves cells in the square part's layout, which release 1.6
keeps byte-equal, so neither was made. Both stay open for the released
parts. The line-buffer derivative's layout is checked for the same pattern
(a hold buffer on a D pin that a long path shares).
