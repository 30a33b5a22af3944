Tile runs
=========

Every tile layout run that decided something has a record beside this table. Slacks are at the slow
corner (SS, 0.63 V, 100 C) under ``constraints/tile_func.sdc``, with 5% derates and 22 ps of setup
uncertainty. Placement is timed with ideal clocks, later stages with the built tree, and global route with
its own parasitics. Utilisation counts cells and taps over the 5,966 um2 core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - tile_run1
     - placement
     - -52.1
     - -4,231
     - +13.9
     -
     -
     - 4,280 (72%)
   * - tile_run1
     - clock tree
     - -55.2
     - -11,287
     - +25.9
     -
     -
     - 4,544 (76%)
   * - tile_run1
     - global route
     - -49.4
     - -9,075
     - +26.4
     - 4 edges (M2, M4)
     -
     - 4,578 (77%)
   * - tile_run1
     - detailed route
     - -46.2
     - -7,242
     - +24.5
     -
     - 0
     - 4,578 (77%)

The worst path of every stage ends at ``local_tx_data``; the worst between registers is in the adders
(-31.6 ps placed, -39.0 ps at global route, -36.0 ps routed with the flow's extraction).
