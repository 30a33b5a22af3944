Engine run 05: layer adjustments, hub room and receive inverters
================================================================

The top now runs from the checkout alone: ``make floorplan-engine place-engine groute-engine`` places, repairs and globally routes it, and reproduced engine run 04 exactly (overflow 34,864 tracks, WNS -496.94 ps on the global routes). The netlist is that of run 04. The global route is judged before the clock tree, with setup repaired once on its own wires. Hold is left for the tree.

.. image:: engine-05-hub-layers.png

Cells are drawn by kind as in run 04: registers blue, buffers red, other logic green, tiles grey. The hub now forms a cross at the die's centre.

Cause and fix
-------------

We split the overflow by layer and by zone of the floorplan (``5_1_grt_layers.txt``, from the route guides). In run 04, 18,800 of about 33,000 tracks lay over the tiles, 12,900 of them on M6, at the tiles' west and east edges and in the rows next to the spine. Over the tiles, the mean M6 demand was 65% of what the flat 0.25 adjustment left (about 720 wires across a row against 1,100 tracks), so the adjustment, not the wires, made the overflow. Nothing of the top connects below M6 over a tile, and the straps already count as blockages, so M6 and M7 now keep 5% back everywhere and M2 to M5 keep 25%. Region cuts did not serve for this. The router applies a region cut on top of the layer's and floors it per gcell, so a 5% cut over the tiles took M6 there from 6 tracks to 5 (71,956 tracks of overflow), and a quarter cut over the rows alone, on M6 and M7 at 5%, took M6 at the tile edges from 6 tracks to 1 (30,638 tracks).

With the overflow gone over the tiles, the hub's paths stood out: in the spine alone its logic cone, outside its group, spilled into the middle channel among the link buffers, and its nets were routed up to eight times their span (read pointer to head register, 17.5 um span, 148 um routed). The hub's group now takes its whole cone (16 levels, 4,484 instances), and its region takes the mouths of the middle channel, 40 um above and below the spine, besides the spine's middle 148 um.

The worst paths were then the links to the far tiles, with twice their span routed: the receive register's QN drives an inverter, which the placer had spread into the empty SRAM band, so the wire from the east strip ran down the east strip, along the band and up the west strip to tile 0 (830 um for a 440 um span). The inverters after the receive registers now join their strips. With those after the transmit registers as well, the side strips overflowed (15,803 tracks), so those stay out.

Setup repair on the global routes (incremental route after it) took the WNS from -151 to -48 ps and TNS from -20.1 to -0.25 ns. It needs the flow's excluded cells set in the script, or it maps to the xp33 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04, remade by make
     - M6 and M7 at 5%
     - Hub cross
     - Receive inverters in the strips
   * - WNS at placement before repair (ps)
     - -778
     - -778
     - -858
     - -543
   * - WNS, TNS after repair at placement (ps, ns)
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - WNS, TNS on the global routes (ps, ns)
     - -497, -39.9
     - -652, -40.3
     - -107, -13.0
     - -151, -20.1
   * - The same after repair on the global routes (ps, ns)
     -
     -
     - -98, -5.6
     - -48, -0.25
   * - Global route overflow (tracks)
     - 34,864
     - 4,363
     - 2,316
     - 2,740
   * - Cells without taps at placement, buffers, hold buffers
     - 51,332, 23,546, 3,427
     -
     -
     - 51,867, 24,633, 2,852

Cells after repair on the global routes are 52,027. Buffers above count BUF and HB cells without the hold buffers, which the placement repair still adds with ideal clocks.

Reports
-------

Overflow by layer, from the router's last full route (before repair on the global routes):

.. list-table::
   :header-rows: 1

   * - Layer
     - Run 04
     - Run 05
   * - M2
     - 2,197
     - 274
   * - M3
     - 4,092
     - 1,033
   * - M4
     - 1,674
     - 249
   * - M5
     - 2,196
     - 662
   * - M6
     - 15,459
     - 276
   * - M7
     - 9,246
     - 246
   * - Total
     - 34,864
     - 2,740

Overflow by zone. The estimate counts the guides against each gcell's tracks less the adjustment, and models no blockage, so it is high in the north strip on M2 and M4, where the corner pins are. The router's column sums its own congestion report (both directions over all layers), written after repair, and is exact where the report is not capped at 10,000 gcells; in run 04 it was.

.. list-table::
   :header-rows: 1

   * - Zone
     - Run 04, estimate
     - Run 05, estimate
     - Run 05, router
   * - Tiles
     - 18,768
     - 622
     - 679
   * - Channels
     - 3,718
     - 1,174
     - 1,365
   * - Spine
     - 2,612
     - 217
     - 389
   * - West strip
     - 3,416
     - 243
     - 369
   * - East strip
     - 1,760
     - 256
     - 156
   * - North strip
     - 2,605
     - 2,076
     - 22
   * - South strip and band
     - 174
     - 4
     - 5
   * - Total
     - 33,053
     - 4,592
     - 2,985

What is left is M3 and M5 upright in the channels, the spine's crossings and the M6 rows at the tile edges.

Worst endpoints on the global routes after repair (``5_1_grt_failing.tsv``):

.. code-block:: text

   end                               start                      slack  gates buffers distance length
   g_tile[0].u_tile/east_rx_data     g_link[1].u_rx.payload_q   -47.7    1    12     441.9    771.7
   u_hub.g_queue[0].u_queue.head_us  u_hub.reduce_stage         -26.3   12     3       9.4    163.3
   g_tile[10].u_tile/rx_pop          u_config.parent            -25.4    8     7     234.6    309.4
   g_tile[11].u_tile/scan_in         scan_in                    -20.0    0     7     504.9    508.1
   u_hub.g_queue[0].u_queue.head_data u_hub.reduce_stage        -12.0   11     3       8.5    146.5
   u_skid.spare_data                 local_tx_ready              -5.5    3     9     192.7    513.0

The fire strobes leave the hub's logic at 281 ps and reach the farthest tiles through four buffers:

.. list-table::
   :header-rows: 1

   * - Pin
     - Arrival (ps)
     - Slack against the tile's view (ps)
     - Last net (um)
   * - ``g_tile[0].u_tile/reduce_fire``
     - 483
     - +10.7
     - 68.5
   * - ``g_tile[0].u_tile/rx_pop[0]``
     - 502
     - +39.1
     - 66.7
   * - ``g_tile[10].u_tile/reduce_fire``
     - 476
     - +18.6
     - 67.9
   * - ``g_tile[10].u_tile/pass_fire[0]``
     - 449
     - +35.1
     - 63.4

The tree from the hub's last gate to tile 0 takes 202 ps over about 190 um. Every strobe meets the tile's own view, but the arrivals are 30 to 80 ps past the 420 ps that the tile boundary budgets give the hub strobes.

Stages
------

On 6 threads, from the synthesized netlist: floorplan 10 s, placement with repair and its reports 45 s, global route with repair and the zone table 45 s; each make call adds about 10 s. ``make def-engine STAGE=3_place`` writes ``build/engine/3_place.def`` in a few seconds, and ``make image-engine`` draws it.

Not checked
-----------

- The clock tree, hold repair and detailed route were not run. The top's later stages will need the adjustments of ``fastroute.tcl`` read again before the flow's own global route.
- Global routing still overflows by 2,740 tracks (2,985 after repair), and setup misses by 48 ps (6.4% of the period).
- The east link to tile 0 still routes 1.75 times its span through 12 buffers, and two hub paths route 17 times theirs inside the cross.
- The hub strobes are past their 420 ps budget, although they meet the tile's view.
- A route with 100 rounds against congestion instead of the router's early end changed nothing (2,740 tracks).

The early sign-off on ``build/engine/3_place.def`` passed its five checks (lock, placement with taps for all 51,867 cells, exceptions, constrained, sdc), and the floorplan check passed.
