Revision 2 as a metal-only change
=================================

Revision 2 changes one fill rule and the block's identifiers (the
specification's Fill rules section, Revisions). It was made on the release
1.2 base's hand-off layout (``build/flow/dru_eco.def``) with the base's spare
cells only. The figures come from the same build as the base's record
(``runs/spare_cells.rst``): ``make rev2-eco``, ``make rev2-cones``,
``make rev2-signoff-run`` and ``make rev2-changed-paths``. The sign-off of
``signoff/dru_rev2.toml`` gave **SIGNOFF PASS**, 29 checks passed with
``frozen`` among them.

Changed cones
-------------

``make rev2-cones`` synthesizes nothing new: it runs the equivalence check
of the base's synthesized netlist against the patched RTL, and its failing
compare points are the registers whose next state the change reaches.

.. code-block:: text

   211 points that the change reaches, in 3 groups
      2  u_apb_regs.response_data[*]  bits 0,1
    208  u_back.u_output.g_bank[*].g_entry[*].entry_fill[*]  bits 0,1,2,3,4,5,6,7,8,9,10,11,12
      1  u_tap.dr_shift[*]  bits 28

The 208 record-bank points are the fill and low class bit of each of the 16
entries of the two banks. All of them share one cone a bank: the record's
valid bits and class, which gates select from the three tables' read
registers. The change is therefore made there, on the two valid bits, and
not in the output stage after the cursor, where the base's worst setup path
lies.

Mapping on the spares
---------------------

The table read registers hold each record bit inverted, and each bank has a
gate for each record bit that selects the table. With ``nvl`` and ``nvr`` the
inverted valid bits and ``nc1`` the inverted high class bit, revision 2
needs ``nvl' = nvl | (c1 & nvr)`` and ``nvr' = nvr | (c1 & nvl)``, so that a
mismatch run (class 2) with one valid candidate has none. The ID register's
bit 30 is set by an ID read alone, so its next value (``id``) is the read's
select, and bits 0 and 1 become ``d0 & ~id`` and ``d1 | id``. IDCODE bit 28
becomes ``d28 | (Capture-DR & IDCODE selected)``, decoded from the TAP's
state and instruction registers.

``flow/rev2_eco.tcl`` finds these nets from the registers that feed them,
takes for each change the nearest cluster that has every cell it needs, and
writes this record (``build/flow/reports/rev2_eco.txt``):

.. code-block:: text

   cluster 32, 6.3 um from the mean pin of _13679_ _13626_ _13675_
   spare spare_32_invx1_0 INVx1_ASAP7_75t_L: A=_13675_ -> rev2_bank0_mismatch
   spare spare_32_ao21x1_0 AO21x1_ASAP7_75t_L: A1=rev2_bank0_mismatch A2=_13626_ B=_13679_ -> rev2_bank0_valid_left_n
   spare spare_32_nand2x1_0 NAND2x1_ASAP7_75t_L: A=rev2_bank0_mismatch B=_13679_ -> rev2_bank0_left_term_n
   spare spare_32_invx1_1 INVx1_ASAP7_75t_L: A=_13626_ -> rev2_bank0_valid_right
   spare spare_32_nand2x1_1 NAND2x1_ASAP7_75t_L: A=rev2_bank0_left_term_n B=rev2_bank0_valid_right -> rev2_bank0_valid_right_n
   cluster 51, 24.4 um from the mean pin of _13878_ _13824_ _13874_
   spare spare_51_invx1_0 INVx1_ASAP7_75t_L: A=_13874_ -> rev2_bank1_mismatch
   spare spare_51_ao21x1_0 AO21x1_ASAP7_75t_L: A1=rev2_bank1_mismatch A2=_13824_ B=_13878_ -> rev2_bank1_valid_left_n
   spare spare_51_nand2x1_0 NAND2x1_ASAP7_75t_L: A=rev2_bank1_mismatch B=_13878_ -> rev2_bank1_left_term_n
   spare spare_51_invx1_1 INVx1_ASAP7_75t_L: A=_13824_ -> rev2_bank1_valid_right
   spare spare_51_nand2x1_1 NAND2x1_ASAP7_75t_L: A=rev2_bank1_left_term_n B=rev2_bank1_valid_right -> rev2_bank1_valid_right_n
   cluster 47, 6.1 um from the mean pin of _27482_ _27440_ _27444_
   spare spare_47_invx1_0 INVx1_ASAP7_75t_L: A=_27440_ -> rev2_id_bit0_n
   spare spare_47_nor2x1_0 NOR2x1_ASAP7_75t_L: A=rev2_id_bit0_n B=_27482_ -> rev2_id_bit0
   spare spare_47_nor2x1_1 NOR2x1_ASAP7_75t_L: A=_27444_ B=_27482_ -> rev2_id_bit1_n
   spare spare_47_invx1_1 INVx1_ASAP7_75t_L: A=rev2_id_bit1_n -> rev2_id_bit1
   cluster 33, 11.6 um from the mean pin of _07670_ _07662_ _27407_
   spare spare_33_nor3x1_0 NOR3x1_ASAP7_75t_L: A=_07670_ B=_07671_ C=_07662_ -> rev2_idcode_ones
   spare spare_33_nand3x1_0 NAND3x1_ASAP7_75t_L: A=_07673_ B=_07672_ C=_07665_ -> rev2_idcode_zeros_n
   spare spare_33_nand2x1_0 NAND2x1_ASAP7_75t_L: A=_07664_ B=_07663_ -> rev2_idcode_zeros_more_n
   spare spare_33_nor2x1_0 NOR2x1_ASAP7_75t_L: A=rev2_idcode_zeros_n B=rev2_idcode_zeros_more_n -> rev2_idcode_zeros
   spare spare_33_ao21x1_0 AO21x1_ASAP7_75t_L: A1=rev2_idcode_ones A2=rev2_idcode_zeros B=_27407_ -> rev2_idcode_bit28

19 spares in 4 clusters are used (``doc/spares.png``). Every reader of a
bank's two valid nets but the new gates moves to the new nets, and the three
register D pins move to the new gates. 41 nets are routed again: the
selected and register nets that gained or lost pins, the four clusters' tie
nets, and the 19 new nets:

.. code-block:: text

   _13675_ spare_32_low rev2_bank0_mismatch _13626_ _13679_ rev2_bank0_valid_left_n rev2_bank0_left_term_n
   rev2_bank0_valid_right rev2_bank0_valid_right_n _13874_ spare_51_low rev2_bank1_mismatch _13824_ _13878_
   rev2_bank1_valid_left_n rev2_bank1_left_term_n rev2_bank1_valid_right rev2_bank1_valid_right_n _27440_
   spare_47_low rev2_id_bit0_n _27482_ rev2_id_bit0 _27444_ rev2_id_bit1_n rev2_id_bit1 _07670_ _07671_
   _07662_ spare_33_low rev2_idcode_ones _07673_ _07672_ _07665_ rev2_idcode_zeros_n _07664_ _07663_
   rev2_idcode_zeros_more_n rev2_idcode_zeros _27407_ rev2_idcode_bit28

Masks
-----

``scripts/mask_changes.py`` compares the two DEFs shape by shape. Placement,
pins, die and supply wiring are equal, and the held layers are unchanged:

.. code-block:: text

   nets with changed wiring: 41
   changed M1: 196 shapes on 41 nets
   changed M2: 759 shapes on 41 nets
   changed M3: 566 shapes on 40 nets
   changed M4: 206 shapes on 24 nets
   changed M5: 56 shapes on 10 nets
   changed M6: 9 shapes on 3 nets
   changed V1: 196 shapes on 41 nets
   changed V2: 241 shapes on 40 nets
   changed V3: 104 shapes on 24 nets
   changed V4: 27 shapes on 10 nets
   changed V5: 6 shapes on 3 nets
   PASS placement, pins and supply wiring equal; held layers M8 M9 V8 unchanged

The masks that change are M1 to M6 and V1 to V5, eleven in all. M1 changes
only by the landing pads of new V1 vias on cell pins. M7, V6, V7, M8, V8 and
M9 keep their masks, and every base layer keeps its cells, fill included.
The sign-off command's ``frozen`` check agrees:

.. code-block:: text

   ports 0 changes, pins 0, pin_order 0, outline 0, clock_tree 0, base_layers 0,
   layer/M8 0, layer/V8 0, layer/M9 0
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 41

Changed paths
-------------

``make rev2-changed-paths`` times every path through the nets that each
change reads, on the base and on revision 2, each with the parasitics of
its own sign-off run, over every mode at SS and FF:

.. list-table::
   :header-rows: 1

   * - Change (cluster)
     - Setup, base (ps)
     - Setup, revision 2 (ps)
     - Hold, base (ps)
     - Hold, revision 2 (ps)
   * - record bank 0 (32)
     - +349.7
     - +279.2
     - +70.7
     - +77.2
   * - record bank 1 (51)
     - +344.6
     - +253.9
     - +67.9
     - +78.3
   * - ID register (47)
     - +1,407.2
     - +1,362.7
     - +23.6
     - +37.2
   * - IDCODE bit 28 (33)
     - +673.4
     - +623.7
     - +35.9
     - +48.4

The record banks' paths start at the table read registers and end at the
bank entries. They lose 70 and 91 ps, the second through a cluster 24 um
away, and keep over 250 ps, so the block's worst setup path stays the
output stage's (+90.9 ps at SS, as on the base).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision 2
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed (``frozen`` too)
   * - equivalence
     - with the base's synthesized netlist
     - 9,181 registers and 68 outputs proved equal to the patched RTL's
       synthesized netlist
   * - setup, hold
     - +90.9 ps, +17.1 ps
     - +90.9 ps, +17.1 ps
   * - power, dense-scene workload
     - 29.437 mW
     - 29.437 mW
   * - bench, coverage, mutants
     - revision 1 bench
     - patched bench (17 of 17 items), coverage and mutants on the patched
       copy

The RTL check of revision 2 proved all but 203 of 28,682 compare points, the
same forward-sweep record data as the base's, which rest on 20,000 random
cycles.
