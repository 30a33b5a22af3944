Engine run 01: floorplan, grid and SRAM band
============================================

We floorplanned the top with the platform's fakeram7_256x256 view and a placeholder abstract of ``cre_tile`` (62 x 103 um, pins as in the tile boundary of the implementation plan), then took the band of SRAMs through placement and global routing with the rest of the top to see that the macros' pins and supply pins can be reached while the macros stand upright.

Floorplan
---------

The die is the sum of its parts, so it follows the tile's outline:

- width: two 10 um port register strips, six 62 um columns and five 12 um channels, 452 um;
- height: two 10 um strips, two 103 um rows, a 12 um spine, and the 84 um SRAMs with 5 um above them, 327 um.

The twelve tiles sit in two rows of six (tile k in column k/2, row k mod 2). The north row is mirrored (MX), so both rows face the spine with their clock and control edge. Each SRAM is mirrored too (MX), flush with the east side of the column pair that it serves, so its pins face west towards the logic under the other column, the read data leave from its north end, next to the tiles, and address, enables and clock leave from its south end, next to the local port registers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Tracks on the edge
     - Density
     - Least pitch
   * - North
     - M5 (link data), M7 (control)
     - 1,548
     - 9,416 (M5)
     - 16.3 %
     - 5 tracks
   * - South
     - M5 (south link and local port), M7 (control)
     - 3,088
     - 9,416 (M5)
     - 32.6 %
     - 3 tracks
   * - East
     - M6 (link data), M4 (control)
     - 1,548
     - 5,109 (M6)
     - 30.1 %
     - 2 tracks
   * - West
     - M6 (link data), M4 (control, clock, reset, scan)
     - 1,614
     - 5,109 (M6)
     - 30.1 %
     - 2 tracks

Grid
----

The core grid has M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch) where the top has rows, M6 (0.288 um) and M7 (0.544 um) straps at a 21.6 um pitch over everything, and an M8/M9 mesh (1.6 um, 10.8 um pitch) whose M9 straps are the supply pins. The tiles block M5, so the top's M5 straps stop at their edges. The tiles are joined where the M6 and M7 straps cross their M5 straps, and the SRAMs where the M5 straps cross their M4 supply straps. V6, V7 and V8 arrays use cut pitches of 0.078, 0.078 and 0.114 um.

Results
-------

From the placed and globally routed top (run 02):

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   band: g_ram\[0\].u_ram.u_macro MX signal pins 522, with route guides 522, M4-M5 supply vias 1314
   band: g_ram\[1\].u_ram.u_macro MX signal pins 522, with route guides 522, M4-M5 supply vias 1314
   band: g_ram\[2\].u_ram.u_macro MX signal pins 522, with route guides 522, M4-M5 supply vias 1314
   #stdCellPinNoAp        = 0

Every SRAM signal pin but the clock has a global route, and the clock pin is on the unbuilt clock net, which global routing leaves out. Pin access found no pin without an access point.

Not checked
-----------

- The tile abstract is a placeholder, so its pins, obstructions and timing are guesses until the tile's own views exist.
- The grid's drop was not analysed (no power figures yet), and no detailed route was run, so via spacing above M6 is only as the cut pitches set it.
- The SRAM clock pins still hang on the clock trunk's last net; they join the register tree with the rest of the clock tree.
