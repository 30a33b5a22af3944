Engine run 04: scan, wire estimates by layer and port registers
===============================================================

The top was synthesized again from the current RTL (24,289 cells, 10,458 registers; the hub's hold is now taken from the head flags), its flops were swapped for scan flops after the floorplan, and it was placed, repaired and globally routed at the slow corner with the functional constraints, as in run 03.

.. image:: engine-04-scan-wires.png

Cells are drawn by kind: registers blue, buffers red, other logic green, tiles grey.

Cause and fix
-------------

Run 03 priced every wire at the platform's average of 32 ohm/um. Over the tiles only M6 and M7 are free, and the global route of run 03 put 72 % of the length of nets over 100 um on them, so signal wires are now estimated as M6 across and M7 up and down (about 12 ohm/um), and clock wires as M4 and M5. With that alone the placer's own repair, which it runs on its rough first passes, still put 40,571 buffers on the link wires, so its repairs are no longer kept (the placer still weights nets by timing) and the resizing and repair steps buffer the placed wires. Repair now puts two or three buffers on a link wire, about one every 100 to 150 um.

The four top chains were first stitched on a first, untimed placement. That placement had left the west strip's receive registers at the ends of the strip, up to 180 um from their pins, and the chains held them there: the west strip overflowed by 26,000 tracks upright. The chains are now stitched after the timing-driven placement, and every east and west link register is put level with its pin, which stands level with its tile pin. That took the overflow from 125,859 to 34,864 tracks.

Each tile chain now ends on a top scan flop next to the scan pins (a west transmit or north receive register within 9 um of the pin), so no functional path runs from a far tile to the corner. The top's four chains go once round the die in blocks of eight flops in turn, so that each starts and ends at the north-west corner (2,608 to 2,610 flops, 6.5 to 7.7 mm of wire each). scan_en drives a tree of 572 leaf, 90 branch, 12 trunk buffers and one root buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Wires by layer, chains on the first placement
     - Chains on the timed placement
     - Port registers level with their pins
   * - WNS at placement before repair (ps)
     - -834
     - -517
     - -478
     - -778
   * - WNS, TNS after repair at placement (ps, ns)
     - -195, -28.3
     - 0, 0
     - 0, 0
     - 0, 0
   * - WNS, TNS on global routes (ps, ns)
     - -293, -63.4
     - -435, -32.7
     - -617, -25.4
     - -497, -39.9
   * - Cells without taps
     - 85,567
     - about 51,000
     - 50,504
     - 51,332
   * - Buffers, hold buffers
     - 44,088, 17,228
     - 
     - 23,491, 2,603
     - 23,546, 3,427
   * - Global route overflow (tracks)
     - 16,676
     - 125,859
     - 45,404
     - 34,864

Reports
-------

Placement after repair, last column (3_6_place_repair_timing): 8,032 um2 of cells, 63 % of the core with the macros, and every endpoint met with ideal clocks. The least slacks are the scan inputs of the far tiles and the local output skid:

.. code-block:: text

   g_tile[11].u_tile/scan_in[0] (cre_tile)  565.89  539.27   26.61 (MET)
   g_tile[10].u_tile/scan_in[0] (cre_tile)  566.68  537.25   29.43 (MET)
   u_hub.g_queue[0].u_queue.head_data$_SDFF_PP0_/D  696.90  664.21   32.69 (MET)
   u_skid.local_tx_data[109]$_DFFE_PP_/D  676.24  641.42   34.82 (MET)

Global route, congestion by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Run 03
     - Chains on the first placement
     - Chains on the timed placement
     - Port registers level with their pins
   * - M2
     - 687
     - 9,257
     - 5,150
     - 2,197
   * - M3
     - 2,516
     - 23,924
     - 6,441
     - 4,092
   * - M4
     - 843
     - 8,036
     - 4,600
     - 1,674
   * - M5
     - 1,696
     - 16,564
     - 4,667
     - 2,196
   * - M6
     - 4,272
     - 23,993
     - 11,286
     - 15,459
   * - M7
     - 6,662
     - 44,085
     - 13,260
     - 9,246

Of the last overflow, about 17,300 tracks lie over the tiles (11,200 across, on M6), 4,300 in the channels, 4,100 in the west strip, 4,000 in the spine and 1,700 in the east strip (from the first 80,000 lines of the congestion report).

The worst paths on the global routes are in the hub, whose nets detour out of the crowded spine, from ``u_hub.g_queue[2].u_queue.read_pointer[0]`` to the queue's head registers (``head_data`` -497 ps, ``head_other`` -473 ps, ``head_kill`` -470 ps): twelve levels, with nets of 23 to 36 fF where the placement estimated a few.

What is open
------------

- Global routing still overflows, now mostly on M6 over the tiles and at the channel mouths on the spine, where buffers crowd. Timing on the routes is therefore far from the placement's.
- The top holds 51,332 cells against about 33,000 planned: 23,546 buffers, most of them for slew on the link wires, which the registers (mostly x1 flops) drive, and 3,427 hold buffers that the placement repair put in with ideal clocks.
- Not done: the clock tree, repair after global routing and detailed routing.
