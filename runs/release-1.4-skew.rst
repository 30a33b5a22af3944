Release 1.4: the flat block skew
================================

The flat clock check of the release 1.4 run at 79ccf8d reads a block skew of 92.0 ps at SS and 54.9 ps at
FF, against 61.0 ps and 43.4 ps in release 1.3 and a limit of 120 ps. The run's record gives no cause, so we
read the run's flat clock arrivals of the functional mode at both corners (early and late arrival of every
register, spare flop and SRAM clock pin) and traced the clock nets of both ends in the run's final top DEF
and the tile's final DEF. As the check does, a pin's insertion is taken midway between its early and late
arrival, and the block skew is the latest insertion less the earliest, SRAM pins included. Recomputed so
from the arrival files, the figures equal the check's.

.. code-block:: text

   figure clock_sinks_SS 99877
   figure clock_insertion_max_SS_ps 509.9
   figure clock_insertion_min_SS_ps 417.9
   figure clock_skew_block_SS_ps 92.0
   figure clock_insertion_top_SS_ps 480.1
   figure clock_insertion_tiles_SS_ps 509.9
   figure clock_skew_tile4_SS_ps 37.1
   figure clock_insertion_max_FF_ps 345.1
   figure clock_insertion_min_FF_ps 290.2
   figure clock_skew_block_FF_ps 54.9
   figure clock_skew_tile4_FF_ps 21.6
   flat-clock: PASS

Cause
-----

The earliest pins are capture registers, which hang on the capture branch (``clk_early``) and lead the
other branches by design. At SS it is ``g_link[2].u_rx.payload_q[510]`` in the south strip, 35.7 ps
before the top's register mean of 453.6 ps. It is the register that sets the top's port skew of 35.6 ps at
sign-off, a lead that the release 1.4 record (Base) compares with release 1.3's 29.7 ps. At FF the east
port's ``payload_q[455]`` comes 1.3 ps before it. Each is clocked through 14 buffers and a gate copy.

The latest pin at both corners is ``g_tile[4].u_tile/g_two_lanes.g_lane[1].u_lane.u_add_ab.s1_small[10]``,
a first-stage register of lane 1's A + B adder. Three things put it late:

- The tiles come after the top's registers. Their clock pins wait behind three delay buffers, meant to
  clock the tile registers with the top's, and behind the three waits that the tree build puts ahead of
  every branch but the capture branch, so that the capture registers lead. At SS the tiles' means are
  481.1 to 492.0 ps, 27.5 to 38.4 ps after the top's, and at FF 322.4 to 332.5 ps, 7.4 to 17.5 ps after
  the top's 315.0 ps.
- Tile 4 sits in column 2, an outer column of the H-tree's west half. The root at x = 227.6 um drives
  the branch buffer over column 1 (x = 116.2 um), which drives column 2's leaf back east at x = 191.4 um.
  At SS the tiles of columns 1 and 4, under the branch buffers, come 5.5 to 10.9 ps before those of the
  outer columns (means 481.1 to 483.0 ps against 488.5 to 492.0 ps), and tile 4 is the latest of all.
- Inside the tile the register is the latest sink, 17.9 ps after tile 4's mean at SS and 5.6 ps after the
  next register (lane 0's root adder, ``s1_small[3]``, 504.3 ps). It hangs alone behind two BUFx8
  (``clkbuf_own5375`` and ``clkbuf_own5374``) below the root buffer of its gate's tree, where the other
  registers of that gate hang on the tree's leaf buffers. The tile's final DEF marks both buffers as
  inserted by timing repair. The tile's log of the same run reads that the setup repair after global
  routing moved 13 registers onto other clock nets and added two clock cells, in a round whose worst end
  was the D pin of a register of the same kind (lane 0's A + B adder, ``s1_small[0]``, -7.1 ps). The
  same register is the latest of every tile.

At SS the 92.0 ps are therefore 35.7 ps from the earliest capture register to the top's mean, 38.4 ps
from there to tile 4's mean (492.0 ps) and 17.9 ps from that to the register. At FF the same steps are
24.8, 17.5 and 12.6 ps. No spare flop is at either end.

.. list-table:: Registers at the two ends, insertion as early / late / midway (ps)
   :header-rows: 1

   * - Register
     - Branch
     - SS
     - FF
   * - ``g_link[2].u_rx.payload_q[510]``, south strip at (286.7, 1.4) um
     - capture branch, gate copy ``clk_gate_copy_106``
     - 389.2 / 446.6 / 417.9, earliest
     - 272.0 / 311.0 / 291.5
   * - ``g_link[1].u_rx.payload_q[455]``, east strip at (449.2, 115.3) um
     - capture branch, gate copy ``clk_gate_copy_46``
     - 391.7 / 452.2 / 421.9
     - 270.1 / 310.3 / 290.2, earliest
   * - ``g_tile[4].u_tile/...g_lane[1].u_lane.u_add_ab.s1_small[10]``
     - H-tree column 2, then the tile's tree below the adder's first-stage gate
     - 474.3 / 545.5 / 509.9, latest
     - 322.2 / 367.9 / 345.1, latest
   * - ``g_tile[4].u_tile/...g_lane[0].u_lane.u_add_root.s1_small[3]``, the next
     - the same column, another gate
     - 467.0 / 541.5 / 504.3
     - 319.3 / 367.0 / 343.1

The clock paths of the SS pair in the final DEFs, with the cells' places (the tile's in its own
coordinates; tile 4 stands at (158.4, 212.5) um, flipped):

.. code-block:: text

   clk pin, M4 on the west edge at (0.0, 323.6)
   clk_trunk_018, 119, 220, 321, 422     5 BUFx12f, (5.0, 321.8) down and along the spine to (226.6, 206.3)

   earliest, g_link[2].u_rx.payload_q[510]: 9 more buffers and a gate copy
   clk_early                             BUFx12f    (228.6, 207.4)
   clkbuf_0_clk_early_net                BUFx8      (230.9, 190.4)
   clkbuf_1_0_0, 2_0_0 (clk_early)       BUFx16f    (302.3, 181.2), (374.1, 163.4)
   clkbuf_3_1_0 (clk_early)              BUFx12f    (370.3, 106.4)
   clkbuf_4_2__f, leaf_0 (clk_early)     BUFx16f    (331.0, 35.1), (279.5, 0.8)
   clk_gate_copy_106                     ICGx8DC    (260.3, 2.4)
   clkbuf_0, leaf_1 (gate copy 106)      BUFx12f    (263.7, 2.7), (285.7, 1.4), 11 registers

   latest, tile 4 s1_small[10]: 15 more buffers and a gate
   clk_tile_delay_0, 1, 2                BUFx12f    (231.7 to 237.5, 205.2)
   clk_h_root_wait_0, 1, 2               BUFx12f    (230.6 to 237.0, 206.3 to 206.8)
   clk_h_root, clk_h_west                BUFx12f    (227.6, 206.6), (116.2, 206.6)
   clk_h_column_2                        BUFx12f    (191.4, 204.9), tiles 4 and 5
   clkbuf_0_clk, clkbuf_2_3__f_clk       BUFx16f    tile (31.0, 51.3), (38.9, 69.1)
   clkbuf_leaf_12_clk                    BUFx12f    tile (38.9, 71.3)
   u_add_ab.u_s1_gate.u_icg              ICGx1      tile (19.2, 71.8)
   clkbuf_0__07490_                      BUFx4      tile (20.5, 72.1)
   clkbuf_own5375, clkbuf_own5374        BUFx8      tile (18.5, 69.9), (18.6, 69.4)
   s1_small[10]                          SDFHx1     tile (17.3, 69.4)

The FF pair's early end, ``payload_q[455]``, takes the same trunk and ``clk_early``, seven buffers of the
capture tree, gate copy 46 (ICGx8DC) and one BUFx12f with 31 registers.

Spare flops
-----------

The top's 100 spare flops hang on the ungated registers' branch and the tiles' 576 (48 in each tile) on
the tile's ``clk`` tree. All of them come inside the registers' span, so they set neither end:

.. list-table:: Block skew with and without the spare flops (release 1.4 run at 79ccf8d)
   :header-rows: 1

   * - Clock pins
     - SS
     - FF
   * - All 99,877, as the check
     - 92.0 ps (417.9 to 509.9)
     - 54.9 ps (290.2 to 345.1)
   * - Without the 676 spare flops
     - 92.0 ps, the same ends
     - 54.9 ps, the same ends
   * - The top's 100 spare flops alone
     - 462.0 to 480.1 ps
     - 313.5 to 335.7 ps
   * - The tiles' 576 spare flops alone
     - 462.5 to 494.7 ps
     - 315.0 to 337.6 ps

They do set the top's latest insertion figure (``clock_insertion_top``): 480.1 ps at SS and 335.7 ps at FF
at ``spare_channel_9``'s flops, where the top's other registers end at 478.0 and 332.9 ps.

Against release 1.3
-------------------

Release 1.3's arrival files are not kept, so its two end registers are not known. Its recorded figures
(release 1.3 integration notes, Clock) against this run's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4 (79ccf8d)
   * - Insertion at SS
     - 423.1 to 484.1 ps
     - 417.9 to 509.9 ps
   * - Insertion at FF
     - 292.7 to 336.1 ps
     - 290.2 to 345.1 ps
   * - Block skew at SS / FF
     - 61.0 / 43.4 ps
     - 92.0 / 54.9 ps
   * - Top's registers at the mean, SS
     - 452.7 ps
     - 453.6 ps
   * - Port skew at SS
     - 29.7 ps
     - 35.6 ps
   * - Tile clock pin to its registers, tile sign-off
     - 171.4 ps at the mean, 21.2 ps of skew
     - 176.1 ps at the mean, 37.1 ps of skew (SS)

The early end moved 5.2 ps at SS and 2.5 ps at FF, with the capture lead. The late end moved 25.8 ps at SS
and 9.0 ps at FF, and it lies in the tiles. The tile rebuilt for release 1.4 (the base, with its spare
cells) comes 4.7 ps later at the mean and has 15.9 ps more skew at its sign-off, and 5.6 ps of its skew at
SS is the gap between ``s1_small[10]`` and the next register. How the late end's move splits between the
tile pins' arrival and the tile's inside cannot be read without release 1.3's arrivals.

Not checked
-----------

- Release 1.3's notes give the tile's skew at sign-off without a corner. In this run that figure of the
  tile's sign-off reads 37.1 ps, the slow corner's, and we take release 1.3's 21.2 ps as the same figure.
- The flat arrival files list registers and SRAM pins, not the tile clock pins, so the tiles' part is
  taken from their registers' means.
- No clock path was timed on its own. The trace reads the DEFs' connections and places, not the wires or
  the parasitics.
- Why the tile's repair put ``s1_small[10]`` behind buffers of its own was read from its log alone. That
  register's own paths were not timed.

The figure stays 28.0 ps inside the 120 ps limit at SS.
