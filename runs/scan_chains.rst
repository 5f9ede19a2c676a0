Scan chains after the layout
============================

The chains are stitched by location after global placement and are checked
again on the placed and the final DEF. Four faults were found between the
first placed run and the first full sign-off, all in the stitching.

Long hops
---------

The stitcher orders the flops along strips and moves the ends of hops over
20 um next to other flops. Hops it could not shorten were left as they
were: with 8 threads the placement changed slightly, and the longest hop
became 26.35 um (chain 4, from a window register to a line-buffer macro
register). After a change of the RTL, a hop of 49.03 um appeared in chain
14, where a strip east of the table macros holds no flop over 44 um of its
height.

Each hop that is still long is now closed before legalization by drawing
its two ends toward each other, each as far as its other hop stays within
20 um and never onto a macro or its halo.

Synchronizers and chain ends
----------------------------

The sign-off crossing check failed two structures that the stitching made:

- The first stage of a two-flop synchronizer fed a lockup latch, so the
  metastable node reached logic other than its own second stage. Every
  first stage is now followed at once by its own second stage in the chain.
- Chain 8 ended on a pclk register (``u_apb_regs.response_data[26]``),
  while ``scan_out[8]`` is timed on clk, so that the port was a pclk to clk
  crossing in the functional modes. Each chain is now cut within four
  positions of its even share at a clk register that is not a first stage.

Port buffers
------------

Sign-off's electrical check found ``scan_in[9]`` wired straight to a
register's scan input. The other scan inputs had gained hold buffers near
their pins by chance. Every chain now starts with a buffer of its own beside
its first flop.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - longest hop, placed
     - 26.35 um, then 49.03 um
     - 19.44 um
   * - chains, flops each
     - 567 to 568
     - 567 to 568
   * - synchronizer first stages feeding a latch
     - 3
     - 0
   * - chains ending off clk
     - 1
     - 0
   * - sign-off crossings
     - fail
     - 16 of 16 pass
   * - sign-off electrical
     - 30 of 31 (``port_buffers``)
     - 31 of 31 pass
