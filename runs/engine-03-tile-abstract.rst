Engine run 03: placement with the tile's own abstract
=====================================================

Run 02 was repeated with the tile's views from its own layout (62.208 x 101.52 um) in place of the placeholder. The die follows the outline by itself and came out 453.248 x 324.04 um. The grid checked connected on both nets, and the pin densities are those of run 01 within 0.2 %.

.. image:: engine-03-place.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Placeholder tile (run 02)
     - Tile abstract
   * - WNS at placement (ps)
     - -359
     - -834
   * - WNS, TNS after repair at placement (ps, ns)
     - -229, -10.9
     - -195, -28.3
   * - WNS, TNS on global routes (ps, ns)
     - -369, -34.6
     - -293, -63.4
   * - Global route overflow (tracks)
     - 62,964
     - 16,676
   * - Cells from the netlist, repair buffers, taps
     - 24,052, about 5,100, 16,643
     - 24,052, 61,318, 16,489

Global route, congestion by layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1695896        445980           26.30%             4 /  0 / 687
   M3             2163813        929647           42.96%             0 /  4 / 2516
   M4             1620991        604247           37.28%             3 /  0 / 843
   M5             1732277        654101           37.76%             0 /  3 / 1696
   M6             2589792       1355525           52.34%             3 /  0 / 4272
   M7             2532318       1232248           48.66%             0 /  3 / 6662
   Total         12335087       5221748           42.33%            10 / 10 / 16676

Of the overflow, 7,238 tracks lie over the tiles, 3,448 in the channels, 2,968 in the west strip and 1,726 in the spine.

Worst endpoints after repair at placement:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Path
   * - ``scan_out[26]``
     - -179
     - Tile 11's scan output to the north-west corner
   * - ``g_tile[0].u_tile/east_rx_data[62]``
     - -177
     - East receive register across the die to tile 0
   * - ``g_link[3].u_tx.tx_data[757]``
     - -126
     - Tile output across the die to the west strip
   * - ``u_hub.hold``
     - -104
     - Hub logic depth
   * - ``u_skid.spare_data[663]``
     - -83
     - Local output skid

The repair put 51,611 buffers on the link wires that cross the die over the tiles, in chains of about twenty, three or four in each channel that a wire crosses. Placement prices every wire at the platform's average of 32 ohm/um, which is nearly three times that of M6 and M7, the only layers over the tiles, so this count is far above what the routed wires need. It also takes the top to about 85,000 cells against the 33,000 planned. Pricing the long top-level wires by their layers, and a lower limit on repair buffers, are the next things to try. Neither was tried here.

Not done: repair after global routing, the clock tree, hold repair and detailed routing.
