Collective reduction engine: integration notes
==============================================

The engine ``cre_engine`` is one hard block of 473.248 x 324.04 um (engine run 09; 453.248 um wide with the first plan's 12 um channels) with twelve ``cre_tile`` macros and three fakeram7_256x256 SRAMs inside. It has one clock, ``clk``, at 741 ps in the functional mode and 10 ns in the shift mode, and it is timed at the slow corner (SS, 0.63 V, 100 C). What the ports do is set out in the interface specification.

Views
-----

The tile's views come from its final layout. The top has so far been taken through placement and global routing only, so its views are still to come.

.. list-table::
   :header-rows: 1

   * - View
     - Tile
     - Top
   * - GDS
     - ``make views-tile`` copies it to ``build/tile/final/cre_tile.gds``
     - ``make final-engine`` streams it into the flow's results folder. No target copies it out yet, and sign-off expects it in ``build/engine/final``
   * - Abstract LEF
     - ``make views-tile``, ``build/tile/views/cre_tile.lef``
     - To come
   * - Final DEF
     - ``make views-tile``, ``build/tile/final/cre_tile.def``
     - To come
   * - Netlist
     - ``make synth-tile`` for the synthesized netlist. ``make final-tile`` leaves the routed netlist in the flow's results folder
     - ``make synth-engine``, and the routed netlist as for the tile. No target collects either routed netlist yet
   * - SDC by mode
     - ``constraints/tile_func.sdc``, ``constraints/tile_shift.sdc``
     - ``constraints/engine_func.sdc``, ``constraints/engine_shift.sdc``
   * - Liberty
     - ``make views-tile`` writes SS (``cre_tile_slow.lib``), FF (``cre_tile_fast.lib``) and a typical view, each from the functional constraints in a session of its own
     - To come, at SS and FF
   * - SPEF
     - ``make final-tile`` writes one extraction with the platform's rules into the flow's results folder. No target collects it, and corner SPEF at SS and FF is to come
     - As for the tile

Every SDC reads the sign-off kit's port budget helper for ``at_mean_arrival``, because port budgets count from the mean clock arrival at the port registers. A tool that reads these SDC files must have that helper as well. The tile's Liberty views are written without ``set_driving_cell``, which the timing model would otherwise count into every arc.

The SRAM has only a typical view. Its timing is derated by 10% each way in the top's constraints, twice the 5% of the standard cells, and every figure that rests on it is an estimate.

Pins
----

.. list-table:: Pins by edge (engine run 01)
   :header-rows: 1

   * - Edge
     - Ports
     - Layers and pitch
     - Pins
   * - North
     - ``north_*`` link. Each column's 128 received and 128 sent bits are centred over that column. Type, valid and credit sit in the channel between columns 2 and 3
     - Data M5 at 5 tracks, control M7 at 6 tracks
     - 1,548
   * - South
     - ``south_*`` link and ``local_*`` port, interleaved by column (received bits of both, then sent bits). Link and local controls sit in the channel between columns 2 and 3
     - Data M5 at 3 tracks, control M7 at 6 tracks
     - 3,088
   * - East
     - ``east_*`` link, each data pin at the height of its tile pin. Controls at the height of the spine between the tile rows
     - Data M6 at 2 or more tracks, control M4 at 6 tracks
     - 1,548
   * - West
     - ``west_*`` link as on the east edge. ``clk``, ``rst_n``, ``block_id``, ``scan_en``, ``scan_in`` and ``scan_out`` in the top 10 um of the edge, ``clk`` nearest the north-west corner
     - Data M6 at 2 or more tracks, control and corner pins M4 at 6 and 3 tracks
     - 1,614

The densest edge is the south one, 32.6% of its M5 tracks (engine run 01). The block routes signals on M2 to M7 and keeps M8 and M9 for its supply mesh.

Port budgets
------------

Input and output delays count from the mean clock arrival at the engine's port registers, as the interface specification states in its section Ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` input and output delay
     - ``shift`` input and output delay
     - Load on outputs
   * - Link ports (``north_*``, ``east_*``, ``south_*``, ``west_*``)
     - 390 ps
     - 4,000 ps
     - 10 fF
   * - Local port (``local_*``)
     - 300 ps
     - 4,000 ps
     - 5 fF
   * - ``rst_n``, ``block_id``, ``scan_en``, ``scan_in``, ``scan_out``
     - 300 ps
     - 4,000 ps
     - 5 fF

Inputs are driven by BUFx4 (RVT) in both modes, and the minimum delays are 0. The clock uncertainty is 22 ps for setup and 8 ps for hold.

Two engines joined by a link each keep 741 - 390 = 351 ps for their side of it. Together the two sides take 702 ps, which leaves 39 ps of the period for the wire between the two blocks' pins and for the skew between their port registers' clocks. Each block holds its own 22 ps of setup uncertainty inside its side. Links must therefore join near neighbours with balanced clocks. The local port leaves 300 ps to the fabric in each direction.

Clock
-----

``clk`` enters at the north-west corner, on M4 on the west edge. Inside the block a buffered trunk runs down the west strip to the spine between the tile rows and along it to the middle, where an H-tree drives the twelve tile clock pins. The port registers, hub and SRAMs get branches balanced to the same arrival as the tile registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - Pin to tile clock pins
     - 360 ps
     - Open
   * - Tile clock pin to its registers
     - About 230 ps
     - 169.4 to 200.8 ps (tile run 1)
   * - Pin to registers (insertion)
     - 590 ps, limit 640 ps
     - Open
   * - Skew across the block
     - 120 ps
     - Open
   * - Skew inside a tile
     - 60 ps
     - 31.4 ps (tile run 1)

Because the two ends of a link have the same insertion, the chip's clock should reach the two blocks' ``clk`` pins with as little skew between them as the 39 ps above allows. The top's clock tree has not been built yet, so the insertion and skew of the block are open.

Reset
-----

The interface specification sets the reset rules in its section Reset. The chip must keep to these:

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - Type
     - Synchronous, active low, 300 ps input budget
   * - Delay to the engine
     - Two registers: low at the pin in cycle ``r`` puts the engine in reset from edge ``r + 3``
   * - Shortest low pulse
     - 16 cycles
   * - Links
     - Both ends of every link are reset in the same window. A reset of one engine while its partner runs is not supported
   * - During reset
     - No output is valid, no credit is returned, ``local_rx_ready`` is low

The pin register feeds one copy of the reset for each part of the block (hub, configuration, chunk controller, local output, each link and each tile), placed beside it, so the chip's reset net drives a single flop.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - ``scan_en``
     - Behaviour
   * - ``func``
     - 741 ps
     - 0
     - Functional, timed with ``scan_en`` held at 0
   * - ``shift``
     - 10 ns
     - 1
     - Every clock gate open, 40% of the period (4,000 ps) outside on every port

There are 28 chains, on ``scan_in[27:0]`` and ``scan_out[27:0]``. Chains 0 to 3 are in the top, and chains ``4 + 2k`` and ``5 + 2k`` in tile ``k``. A tile chain holds about 3,650 flops, judged from tile run 1's 7,301 registers, so a full load takes about 37 us at 10 ns. The tile chains are stitched in the tile's layout. The top's four chains, and the top flop near the north-west corner on which each tile chain is planned to end, are still to come.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Nets
     - ``VDD`` and ``VSS``, one domain
   * - Supply pins
     - The M9 straps of the top's M8/M9 mesh, 1.6 um wide at a 10.8 um pitch
   * - Grid below the pins
     - M6 and M7 straps at 21.6 um over the whole die, M5 straps in the top's rows and in the tiles, M1 and M2 rails
   * - IR drop, whole block
     - 2.5% of the supply, counted from the M9 pins
   * - IR drop, top
     - 2.0%
   * - IR drop, each tile
     - 0.5%
   * - SRAM power in the top's share
     - 6 mW per SRAM at full read rate (estimate, typical view)

The chip's grid must land on the M9 straps. Any drop above the block's pins is the chip's own and is outside the 2.5%. No power or IR drop analysis of the block has been run, so the block's power and its drop are open.
