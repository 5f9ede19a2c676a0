Clock plan trials
=================

Release 1.0 had 3,875 hold buffers. The power classes of its sign-off run
(``make power-classes``) put 2,351 of them before macro inputs, nearly all
before ``wd_in``, and 1,247 before scan inputs. A fakeram needs 50 ps of hold
at every corner, and the registers beside it, clocked with it, give about
35 ps. The scan inputs had met hold in the main, but the repairs had a
20 ps margin and padded ends that met it narrowly.

These trials ran the release 1.0 RTL through the clock tree, and the last two
to the ECO, in a build of their own, one change at a time. Figures at the
clock tree stage are the flow's own on placement parasitics, before repair.

Macro clock
-----------

The first trial clocked the macros 44 ps later than their leaf at FF, through
four BUFx2 after the leaf's feed. Macro input hold went from -16 to -60 ps:
a later capture edge takes hold slack away, and the hold repair after the tree
inserted 6,454 buffers. The macros must be clocked ahead of their registers
instead, which costs the paths into the macros and gains the read paths.

The second trial fed each macro buffer straight from the lowest tree net at
least 85 ps ahead of the macro's leaf at SS. Macro input hold rose to +24 ps
at FF, but the long wires to the macros loaded trunk nets, the tree's skew
grew, and 83 scan inputs fell to -42 ps. The third put a tap buffer beside the
tapped net's nearest cell, so that the tree sees one small load: no macro
input was left under 25 ps, and no scan input under -14 ps.

.. list-table:: Worst macro paths at the clock tree stage, before repair
   :header-rows: 1

   * - Trial
     - Macro advance at SS (ps)
     - Input hold, FF (ps)
     - Read setup, SS (ps)
     - Input setup, SS, bist (ps)
     - Hold buffers after the tree
   * - release 1.0 flow
     - 0
     - -16.0
     - not read
     - not read
     - 2,678
   * - 44 ps later, BUFx2 chain
     - about -70
     - -59.9
     - 27.0
     - 297.8
     - 6,454
   * - tree net tapped directly
     - 89 to 128
     - +24.4
     - 215.9
     - 67.3
     - 1,746
   * - tap buffer at the net's nearest cell
     - 71 to 95
     - +31.1
     - 201.9
     - 124.8
     - 1,222

Hold repair
-----------

With the macro inputs covered, the remaining hold buffers were on scan
inputs and on the stream inputs, whose minimum input delay is 0. The
delay cells (HB1xp67 to HB4xp67) were then allowed, and the margins lowered.

Allowing the delay cells in every repair let the port, slew and setup
repairs pick them too (72 input buffers, 100 rebuffers), and with a setup
margin of 0 the routed setup came out at +30.4 ps against +108.8 in release
1.0. They are now freed for hold repair alone, and setup repair keeps 45 ps
in hand.

With a 10 ps hold margin after the tree and 0 after global routing, the
sign-off timing of the routed layout had 87 ends under 15 ps of hold, yet the
ECO inserted 1,223 hold buffers. The router's hold repair pads every end that
meets its margin by little, unless told to mend the missed ends only. With
that, a margin of 0 after the tree, -1 ps after global routing and 17 ps in
the ECO, the last trial reached the ECO with 107 hold buffers, and the ECO
added 715 for 762 ends, one cell each.

.. list-table:: Routed trials of the release 1.0 RTL
   :header-rows: 1

   * - Trial
     - Hold buffers, tree / global route / ECO
     - Setup, sign-off before ECO (ps)
     - Hold, sign-off before ECO (ps)
     - Flow after ECO, setup / hold (ps)
   * - release 1.0
     - 2,678 / 463 / 734
     - +120.7
     - +6.5
     - +108.8 / +19.2
   * - advance, delay cells, margins 10 / 0 / 15
     - 433 / 516 / 1,223
     - +104.2
     - +8.5
     - not read
   * - advance, delay cells, missed ends, margins 0 / -1 / 17, BUFx6f leaves
     - 69 / 38 / 715
     - +93.3
     - -5.8
     - +88.7 / +16.2

Tree buffers
------------

The tree's leaves were BUFx12f. With ``-buf_list`` naming BUFx4f, BUFx6f,
BUFx8 and BUFx12f, the tree builder made 443 buffers instead of 315, and the
trial missed setup by 5.9 ps after the tree with 3,216 hold buffers. With
BUFx12f for the trunks and BUFx6f at the leaves alone
(``-sink_clustering_buffer``), it made 371 leaves and 43 trunk buffers, the
largest slew at a register was 45 ps, and the hold repair after the tree
needed no more buffers than before (2,629 at the 1.0 margins). A sign-off
power run of that routed trial, before its ECO, gave the tree 4.93 mW
against 5.44 mW and the block 34.49 mW against 35.05 mW.

Not done
--------

Nothing here was signed off as a whole: the trials stop at the ECO, and only
the sign-off timing and power runs named above were made on them. The trial
layouts were not kept.
