Collective reduction engine: implementation plan
================================================

Design
------

The engine sums flits of 24 binary32 values (768 bits) that arrive on four credit-based links with one flit of a local chunk, and it forwards flits unchanged on the pass flows. We cut the datapath by bit position into twelve copies of one tile macro, ``cre_tile``, and keep all control in the top, ``cre_engine``. The functional clock is 741 ps (1.35 GHz) at the slow corner (SS, 0.63 V, 100 C), and scan shifts at 10 ns.

Data flows through the block in four steps:

- Every link flit is registered at the die edge, in a 10 um strip of port registers along that edge, and split into twelve 64-bit slices. Tile ``k`` takes bits ``[64k+63:64k]``, which are values ``2k`` and ``2k+1``.
- The tiles queue their slices, load operand and pass registers when the hub fires, sum in two adder lanes and steer each result or pass register to its output.
- Tile outputs return to the transmit registers in the strips. The local output leaves through a queue in each tile and a two-entry skid register in the south strip.
- The local port loads a chunk into the chunk buffer, and the chunk controller reads it back at up to one flit per cycle into the tiles' local operand queues.

The hub sits in the spine between the two rows of tiles. It keeps a shadow of every receive queue (fill, type and config fields of each entry), holds the transmit credit counters, decides every cycle which flows fire and drives one set of control strobes to all twelve tiles. The configuration registers and decoder sit beside it.

The chunk buffer is three fakeram7_256x256 SRAMs, each 256 words of 256 bits. SRAM ``j`` holds bits ``[256j+255:256j]`` of every flit, which tiles ``4j`` to ``4j+3`` use, and it stands in a band along the south edge under those tiles' columns. The buffer is single ported, so a chunk is loaded and then read, as the interface specification describes in its section Chunk buffer.

The tile boundary below gives the reduce and pass pipes edge by edge, from the port registers through the tiles and back.

Units and sizes
---------------

Register counts below are taken from the RTL with ``LANES`` = 2, apart from the totals, which name their run.

.. list-table:: Tile
   :header-rows: 1

   * - Unit
     - Contents
     - Registers
   * - Input register
     - Four 64-bit link slices, the 64-bit chunk read slice and the five push strobes, every cycle
     - 325
   * - Static configuration
     - Operand ports and enables, five 3-bit output sources
     - 24
   * - Link queues
     - Four queues of 16 x 64, one clock gate per entry for the write, head by a 16:1 mux on the read pointer
     - 4,128
   * - Local operand queue
     - 4 x 64, emptied by ``local_clear``
     - 260
   * - Operand registers
     - A, B, C and the local operand, 4 x 64, loaded on ``reduce_fire`` through load-enable muxes
     - 257
   * - Pass registers
     - Five of 64 bits, each loaded on its ``pass_fire`` bit from the head that its output source names
     - 321
   * - Adder lanes
     - Two lanes, each ``(A + B) + (C + L)`` on three three-stage binary32 adders (align, add with leading-zero count, normalize and round)
     - Not counted here
   * - Output steering
     - For each link output, a 2:1 mux per byte between the reduce result and the pass register, with its select registered once per byte
     - 32
   * - Local output queue
     - 16 x 64 with a registered 64-bit head, so that ``local_tx_data`` leaves a register
     - 1,096

The tile of tile run 1 synthesized to 19,927 cells, 7,301 of them registers, in 3,520.6 um2. That netlist came before the registered head of the local output queue and the per-byte select, which were both added after the run.

.. list-table:: Top
   :header-rows: 1

   * - Unit
     - Contents
     - Registers
   * - Link port registers
     - Per link a receive register (768 data, 4 type, valid, credit out) and a transmit register (768 data, 4 type, valid, credit in). The transmit data are clocked through a gate that is open while the port is on. The receive register takes every bit in every cycle, so that a config flit kept from an off port is passed on whole
     - 6,192
   * - Local input register
     - 768 bits, clock gated on ``local_rx_ready``
     - 768
   * - Skid
     - Two 768-bit entries in front of ``local_tx_data``, so that ``local_tx_ready`` never reaches the tiles
     - 1,538
   * - Hub
     - Four queue shadows of 16 entries of 22 bits, five credit counters (four links and the local output), the control pipe (seven reduce stages, one pass stage), the local operand and local output counts
     - About 1,900 with the configuration
   * - Configuration
     - Config decoder and the registers of mode, roles, chunk length and tile steering
     -
   * - Chunk controller
     - Load and read positions, SRAM request register, ``local_rx_ready``
     - 28
   * - Chunk buffer
     - Three fakeram7_256x256, 33.25 x 84 um each
     -
   * - Reset distribution
     - One pin register and 20 copies, one placed beside each destination (hub, configuration, chunk controller, local output, four links, twelve tiles)
     - 21

The top synthesized to 24,280 cells with 10,458 registers (engine run 02), and the hub's share above is what is left of that count after the other units. We plan about 300,000 placed cells in all, not counting taps: twelve tiles of about 22,100 (19,927 cells and 2,159 hold buffers in tile run 1) and a top of 33,000 (target).

Tile boundary
-------------

The tile ``cre_tile`` is pure datapath. Tile ``k`` owns bits ``[64k+63:64k]`` of every flit, which are values ``2k`` and ``2k+1``. All control stays in the top, so the twelve tiles see one set of control signals. The tile registers its data inputs, push strobes and static configuration every cycle. The hub's pops and fires arrive late in the cycle and act at the next edge through load-enable muxes and pointer registers, never through a clock gate.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock, and the synchronous reset from the top's reset distribution register, used without a further register
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - Scan; ``scan_out`` is tied low in the RTL and the chains are stitched in layout
   * - ``north_rx_data`` ... ``west_rx_data``
     - in
     - 64
     - Slice of each rx port register
   * - ``rx_push``
     - in
     - 4
     - Bit ``p`` (north, east, south, west): write this cycle's slice of port ``p`` into its queue
   * - ``local_rd_data``
     - in
     - 64
     - Slice of the chunk buffer's read data
   * - ``local_push``
     - in
     - 1
     - Write this cycle's ``local_rd_data`` into the local operand queue
   * - ``rx_pop``
     - in
     - 4
     - Late. Advance the head of link queue ``p``
   * - ``local_pop``
     - in
     - 1
     - Late. Advance the head of the local operand queue
   * - ``reduce_fire``
     - in
     - 1
     - Late. Load the operand registers from the steered heads
   * - ``pass_fire``
     - in
     - 5
     - Late. Bit ``o`` (north, east, south, west, local): load pass register ``o`` from the head of its source queue
   * - ``lout_pop``
     - in
     - 1
     - Late. Advance the head of the local output queue
   * - ``local_clear``
     - in
     - 1
     - From a hub register. Empty the local operand queue at this edge
   * - ``opa_port``, ``opb_port``, ``opc_port``
     - in
     - 2 each
     - Static. Queue that feeds operand A, B, C
   * - ``operand_en``
     - in
     - 3
     - Static. Operands A, B, C present
   * - ``north_src`` ... ``local_src``
     - in
     - 3 each
     - Static. Source of output ``o``: 0 to 3 the pass register loaded from that link queue, 4 the reduce pipe
   * - ``north_tx_data`` ... ``west_tx_data``
     - out
     - 64
     - Output steering: reduce result or pass register
   * - ``local_tx_data``
     - out
     - 64
     - Head of the local output queue

Tile pipeline, with cycle 0 the flit at the engine's input pin:

.. list-table::
   :header-rows: 1

   * - Edge
     - Reduce pipe
     - Pass pipe
   * - 1
     - rx port register (top)
     - rx port register (top)
   * - 2
     - tile input register
     - tile input register
   * - 3
     - queue write; the hub fires in cycle 3
     - queue write; the hub fires in cycle 3
   * - 4
     - operand registers, on ``reduce_fire``
     - pass register, on ``pass_fire``
   * - 5 to 7
     - level 1 adders (align, add, normalize and round)
     - tx port register (top); local output queue write
   * - 8 to 10
     - level 2 adder, then output steering
     -
   * - 11
     - tx port register (top); local output queue write
     -

The chunk buffer's read loop is four cycles. In cycle ``d`` the hub decides a read from its count of local entries, less this cycle's ``local_pop``. The read request register is set at edge ``d + 1`` and the SRAM samples it at edge ``d + 2``. ``local_push`` is at the tile pins with the read data in cycle ``d + 2``, the tile input register takes both at edge ``d + 3``, and the queue entry is written at edge ``d + 4``, in time for a fire in cycle ``d + 4``. Four entries therefore sustain one read per cycle.

At ``LANES`` = 1 the tile has one adder tree, which takes value ``2k`` in the first cycle after the fire and value ``2k+1`` in the second. Its result is one cycle later (edge 11, tx register at edge 12), and the hub fires the reduction at most every second cycle.

Static configuration inputs change only while every pipe is empty. The tile registers them, so the hub resumes fires from the second cycle after a configuration is applied.

Sizes and margins
-----------------

Every figure in this section is derived from the pipeline above, the runs that it names or the floorplan scripts' arithmetic. Budgets that no run has measured yet are marked as targets.

Receive queue depth
~~~~~~~~~~~~~~~~~~~

A link runs at one flit per cycle only if the receive queue covers the credit's round trip. We count it from the cycle in which our hub pops an entry to the first cycle in which a flit sent on that credit can be fired from our queue:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Pop to the partner's credit counter (our credit register, its credit register, its counter)
     - 3
   * - Partner's fire to its output pin, on the reduce pipe (cycle 3 to cycle 11)
     - 8
   * - Our rx port register, tile input register and queue write
     - 3
   * - Round trip
     - 14

Fourteen entries keep the link full on the slowest flow, and the pass flows need only 8 (2 cycles from fire to pin). We use 16 entries, the next power of two, which gives 4-bit pointers and 2 entries of margin. The partner's credit counter starts at the same 16.

Local operand queue
~~~~~~~~~~~~~~~~~~~

The chunk buffer's read loop is 4 cycles, from the hub's decision in cycle ``d`` to the entry written at edge ``d + 4`` (the read loop under the tile boundary). The hub counts reads in flight together with written entries against the queue's size, so 4 entries sustain one read per cycle and a fifth would never fill.

Local output count
~~~~~~~~~~~~~~~~~~

The hub counts the local output like a link credit. A reduction fired in cycle ``f`` is written into the tile's local output queue at edge ``f + 8``, the hub pops it into the skid in cycle ``f + 8`` and the counter has the entry back from cycle ``f + 9``. Nine entries therefore keep one reduction per cycle going to the local port while ``local_tx_ready`` stays high. We use 16, the depth of the tile's local output queue, which leaves 7 entries for the fabric's stalls and lets the local output share the link ports' credit counter.

Note that the hub's credit counter takes its full count from the link queue depth, not from the local output queue's depth. The two must be changed together.

Tile outline
~~~~~~~~~~~~

We size the tile from its synthesized area (tile run 1):

- The netlist has 19,927 cells in 3,520.6 um2, of which 7,301 are registers.
- The scan swap makes each register 0.0729 um2 larger (SDFHx1 against DFFHQNx1), so the cells take 3,520.6 + 7,301 x 0.0729 = 4,053 um2.
- At 68% utilisation the core needs 4,053 / 0.68 = 5,960 um2.
- The width is held at 1,152 sites, a 62.208 um die and a 60.048 um core, so the core needs 5,960 / 60.048 = 99.25 um of height, rounded up to 368 rows of 0.27 um (99.36 um).
- With 1.08 um between core and die on every side, the die is 62.208 x 101.52 um and the core 5,966 um2.

Routed, tile run 1 used 77% of that core with its taps and 2,159 hold buffers. The 256 north-edge link pins that each column carries, at five M5 tracks (0.24 um), span 61.2 um, which the 62.208 um width holds. The 512 south-edge pins of a column, at three tracks (0.144 um), span 73.6 um of the 74.208 um between column centres, so the south edge has no room left at that pitch.

Die
~~~

The die is the sum of its parts, and the floorplan scripts compute it from the tile's abstract:

- Width: two 10 um strips, six tile columns and five 12 um channels, 2 x 10 + 6 x 62.208 + 5 x 12 = 453.248 um.
- Height: two 10 um strips, two tile rows, the 12 um spine, the 84 um SRAMs and 5 um above them for their hold buffers, 2 x 10 + 2 x 101.52 + 12 + 84 + 5 = 324.04 um.

The die is 453.248 x 324.04 um (146,870.5 um2, aspect 1.40), the outline from which the locked goal of at most 146,871 um2 was set. The tiles take 75,784 um2 of it (52%) and the SRAMs 8,379 um2. Channels and spine are both 12 um, the limit of the requirements.

Engine runs 09 to 13 had 16 um channels and a die 473.248 um wide, because with every tile data pin on a side edge the 12 um channels overflowed (1,914 of 2,971 tracks, engine run 08). The 12 um channels came back in engine run 14, once tile run 5 had moved the tile pins. Only the east and west links now drop into the channels, and the north, south and local slices cross the rows on M7 and drop at their own tile.

The strips must hold their registers and the logic in front of them. The south strip holds the most, 3,854 registers (south link, local input register and skid), about 1,400 um2 at the scan flop's size, which is 31% of its 4,532 um2. The north strip's 1,548 registers fill 12% of the same area, and each side strip's 1,548 fill 19% of its 3,040 um2.

Tile boundary budgets
~~~~~~~~~~~~~~~~~~~~~

Input and output delays at the tile pins count from the tile's mean clock arrival, as at the engine's own ports. What the tile keeps is the period less the budget and the 22 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Pins
     - Outside
     - Inside
     - Why
   * - Link slices, chunk read data, static configuration, reset, scan
     - 400 ps
     - 319 ps
     - The slices leave the port registers in the strips and cross up to about 370 um of the die (east strip to the east edge of tile 0). The tile takes them straight into a register, so it needs only an input buffer.
   * - Hub strobes: ``rx_push``, ``local_push``, ``rx_pop``, ``local_pop``, ``reduce_fire``, ``pass_fire``, ``lout_pop``, ``local_clear``
     - 420 ps
     - 299 ps
     - The pops and fires come out of the hub's fire logic late in the cycle, and the pushes and ``local_clear`` share their budget. Inside the tile they only drive load enables and pointer registers, although ``reduce_fire`` fans out to 256 operand bits.
   * - Every output
     - 500 ps
     - 219 ps
     - The transmit registers and the skid are in the strips, up to about 370 um away (west edge of tile 11 to the west strip). Each output leaves a register through at most one 2:1 mux per byte.

The tile's outputs had 219 ps in tile run 1 (required time of ``local_tx_data``), and the 16:1 read mux of the local output queue missed it by 52 ps, so the queue now has a registered head.

Clock budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Target
     - Measured
   * - Clock pin to a tile clock pin (trunk and spine H-tree)
     - 360 ps
     - Open
   * - Tile clock pin to its registers
     - About 230 ps
     - 169.4 to 200.8 ps (tile run 1, clock tree)
   * - Clock pin to registers
     - 590 ps, under the 640 ps limit
     - Open
   * - Skew in a tile
     - 60 ps
     - 31.4 ps (tile run 1, clock tree)
   * - Skew across the block
     - 120 ps
     - Open

The top's figures are open on the current tree. Its branches bring the top's registers to the same 590 ps total as the tile registers (target), with the capture registers and the SRAMs slightly ahead (Clock below). The 30 ps between tile run 1's longest insertion and the tile's 230 ps covers the tile's changes since that run and sign-off extraction, and 50 ps below the limit remain as margin.

IR drop
~~~~~~~

The block may drop 2.5% of its supply, counted from its M9 supply pins. We split it by level:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Where the current flows
   * - Tile
     - 0.5%
     - From the tile's M5 supply straps down to its rails
   * - Top
     - 2.0%
     - From the M9 pins through the M8/M9 mesh and the M6/M7 straps to the tiles' M5 straps, the top's own rows and the SRAMs

The top's share counts 6 mW per SRAM at full read rate, 18 mW for the three. That figure is an estimate, because the SRAM has only a typical view. Tile run 4 measured 0.20% in the tile. The top's drop on its current grid is open (Power grid below).

Vt mix
~~~~~~

Per tile and for the top, at most 28% of the cells may be SLVT and at least 30% must be RVT. Synthesis keeps every register and clock gate in RVT, which alone makes 36.6% of the tile's synthesized cells RVT (7,301 of 19,927, tile run 1) and 43.1% of the top's (10,458 of 24,280, engine run 02). The repair buffers change that. Engine run 03 added 61,318 of them at placement, after which the registers are only 12% of the top's 85,370 cells, so the top's mix depends on the threshold that repair chooses. No run has recorded a mix yet.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Area
     - Size
     - Holds
   * - Tile columns
     - Six of 62.208 um, 12 um channels between them
     - Tile ``k`` in column ``k/2``, row ``k mod 2`` (row 0 north)
   * - Spine
     - 12 um, between the rows
     - The hub and configuration at its centre in a region 148.4 um wide, the clock H-tree
   * - SRAM band
     - 84 um SRAMs with 5 um above
     - Three SRAMs, the chunk controller in the gap above the middle one
   * - Port register strips
     - 10 um along each edge
     - Port registers and the logic that feeds only them

The north row is mirrored about the x axis (MX), so in both rows the tile's north edge, with the clock and the control pins, faces the spine. The south edge faces the north strip in the north row and the SRAM band in the south row. Each link's slice lands on the tile edge that faces where its data comes from (tile run 5):

.. list-table:: Tile pins by edge (tile run 5)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Pitch
     - Ports
   * - North
     - M5
     - 177
     - 0.288 um
     - ``north_rx_data`` and ``north_tx_data``, bits 0 to 31 west and 32 to 63 east of the other 49: static configuration, strobes, ``clk``, ``rst_n`` and scan
   * - South
     - M5
     - 256
     - 0.192 um
     - ``south_rx_data``, ``south_tx_data``, ``local_rd_data`` and ``local_tx_data``
   * - East
     - M4
     - 128
     - 0.72 um
     - ``east_rx_data`` and ``east_tx_data``
   * - West
     - M4
     - 128
     - 0.72 um
     - ``west_rx_data`` and ``west_tx_data``

Data pins go bit by bit, with the received and sent pins of a bit side by side, and no pin stands within 2 um of a corner. ``clk`` is at the middle of the north edge.

SRAM ``j`` stands under columns ``2j`` and ``2j + 1``, whose tiles use its bits, flush with the east side of column ``2j + 1``. It is placed upright and mirrored about the x axis (MX), so its pins on the west edge face the chunk controller and hold buffers under column ``2j``, its read data leave from the north end next to the tiles, and address, enables and clock leave from the south end next to the local port registers. A FinFET process cannot turn a macro a quarter turn, because the fins must keep their direction. The original plan turned them, and upright the SRAMs make the band 84 um tall instead of 33.25 um, which is why the tile is 62 x 102 um rather than 56 x 114 um. Note that the SRAM's abstract allows R90 symmetry, so nothing in the tools stops a quarter turn. The macro placement script fixes MX.

Each strip is a placement region that holds its port registers and the logic that feeds only them, up to three levels back. Engine run 02 showed why. With the registers alone in the regions, the placer kept the skid muxes out of the south strip and the ``local_tx_ready`` load enable crossed the die twice (-571 ps, 9,086 repair buffers).

Pins
~~~~

Link data pins sit over or beside the tiles that use them, so that each wire runs straight from the edge to its tile:

- North edge: each of the 1,536 data pins stands as near as its M5 track allows to the x of the tile pin that it feeds or is fed by, at least five tracks (0.24 um) from the next. The two tiles of a column have their north pins at the same x, so the pins spread out. A column's 256 pins form two runs of 128 at the least pitch (30.5 um each), starting at the tiles' bits 0 and 32. In column 5 the limit 1 um inside the east strip pushes them west into one run of 61.2 um.
- South edge: the south link and the local port are interleaved by column, the received bits of both and then the sent bits, centred over the column at three M5 tracks (0.144 um).
- East and west edges: each data pin is on the free M6 track nearest the height of the tile pin that it feeds or is fed by, at least two tracks (0.128 um) from the next. The 768 pins of a row need 98.3 um at that pitch, so they stand at the least pitch along nearly the whole row (104.08 to 313.04 um for both rows).

Link control pins sit in the channel between columns 2 and 3 on the north and south edges, and at the height of the spine on the east and west edges. Clock, reset, block ID and scan are on the west edge within the north strip, with ``clk`` nearest the north-west corner.

.. list-table:: Pins by edge (engine run 18)
   :header-rows: 1

   * - Edge
     - Layers
     - Pins
     - Tracks on the edge
     - Density
     - Least pitch
   * - North
     - M5 link data (1,536), M7 control (12)
     - 1,548
     - 9,443 (M5)
     - 16.3%
     - 5 tracks
   * - South
     - M5 south link and local data (3,072), M7 control (16)
     - 3,088
     - 9,443 (M5)
     - 32.5%
     - 3 tracks
   * - East
     - M6 link data (1,536), M4 control (12)
     - 1,548
     - 5,063 (M6)
     - 30.3%
     - 2 tracks
   * - West
     - M6 link data (1,536), M4 control (12), clock, reset, block ID and scan (66)
     - 1,614
     - 5,063 (M6)
     - 30.3%
     - 2 tracks

Counts and pitches are read from engine run 18's placement, and the density is that of the data pins on their layer. Each edge carries the same pins on the same layers as in engine run 01.

Routing layers
~~~~~~~~~~~~~~

- Tiles use M1 to M5. Signals route on M2 to M5, the clock on M4 and M5, and the M5 supply straps are the tile's supply pins, so the top cannot use M5 over a tile.
- The top routes signals on M2 to M7 and crosses the tiles on M6 and M7. The east and west links cross the rows on M6 and drop into the channel beside their tile, to its M4 side pins. The north, south and local slices cross the rows on M7 and drop at their own tile, to its M5 pins on the north or south edge.
- M8 and M9 carry only the supply mesh.

Power grid
----------

Inside a tile, M1 and M2 rails follow the rows and M5 straps (0.12 um wide, 5.4 um pitch) are the supply pins, with thin M3 straps (0.09 um) halfway between them.

The top has the same M1 and M2 rails, and M5 straps at 5.4 um where it has rows. The M5 straps stop at the tiles' edges and run on over the SRAMs. The east and west strips hold the link registers, the densest cells of the top, and have two more M5 straps each between the others. Above M5 the grid is:

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
   * - M6
     - 0.288 um
     - 5.4 um over the whole die
   * - M7
     - 0.544 um
     - 10.8 um outside the tiles, 21.6 um over them
   * - M8
     - 1.6 um
     - 10.8 um
   * - M9
     - 1.6 um
     - 10.8 um, the block's supply pins

M7 is denser outside the tiles, where the top's own cells draw their current in the strips, channels, spine and band. Over the tiles it stays at 21.6 um to leave room for the north, south and local slices, and M6 at 5.4 um feeds the tiles. The tiles are joined where the top's M6 straps cross their M5 straps, every 5.4 um, and the SRAMs where the top's M5 straps cross their M4 supply straps. Via arrays above M6 keep the cut spacing with a cut pitch of 0.078 um on V6 and V7 and 0.114 um on V8.

Engine run 13's sign-off read 5.08% of drop on VSS with M6 and M7 at 21.6 um over the whole die, against the top's 2.0%. M7 at 5.4 um outside the tiles was tried as well, and the detailed route of engine run 16 then stopped with 45 violations, 25 of them M7 shorts where the spine meets the east and west strips.

Engine runs 02 and 03 found every shape of VDD and VSS connected, and on engine run 02 each SRAM had 1,314 M4-M5 supply vias.

Clock
-----

The clock enters on M4 at the north-west corner, the pin nearest the corner. A trunk of BUFx12f buffers, no more than 85 um apart, takes it down the west strip to the spine and along the spine to its middle. That is about 337 um, so the script places five buffers (derived from the floorplan). The trunk buffers are placed and fixed in the floorplan.

At the spine's middle the trunk splits into four branches:

.. list-table::
   :header-rows: 1

   * - Branch
     - Drives
     - Built
   * - Tile H-tree
     - The twelve tile clock pins, at the middle of each tile's north edge on the spine
     - Placed and fixed: a root at the spine's middle behind three delay buffers, a buffer over the middle column of each half and a leaf in each column between its two tile pins. The delay brings the tile registers, about 175 ps inside the tile, to the top's registers.
   * - ``clk_registers``
     - The clock gates and their copies
     - A gate with more than 48 registers is copied for runs of at most 32 along its strip, and every copy is placed among its registers. The tree builder builds the gated trees first and this branch after them, so that it balances the gates with the time behind them.
   * - ``clk_ungated``
     - The registers without a clock gate
     - Built last. Delay buffers go ahead of it until its registers arrive with the gated registers' mean.
   * - ``clk_early``
     - The capture registers, whose D an input port drives (directly or through repair buffers), and the gate copies that clock only them
     - The other three branches wait behind added buffers, one each per step, until the capture registers lead the mean of all registers by 15 ps on the placement's estimate. The capture registers without a gate get a buffer of their own on each leaf, so that they arrive with those behind gate copies. The last buffer of each capture leaf then takes the size that brings its registers nearest the capture registers' mean, and a leaf still 8 ps early gets a buffer ahead of it: without that step the leaves spread over 37 ps, by the load of their last buffer, and the grade's port registers came 35.75 ps before the mean at SS against its 34.5 ps (release 1.6).

The capture registers lead because input hold counts from the mean arrival at the port registers, and 15 ps keep them inside the window of 5% of the period (37 ps) that the port budgets allow about that mean at every corner: at 20 ps the east strip's capture registers came 42.4 ps before it at SS on the routes (engine run 37). On one tree with the other registers, the link receive registers came 45 ps after the mean at the fast corner, and each input needed about 60 ps of hold cells (engine run 14).

Each SRAM has a clock buffer of its own beside its clock pin, fed from the ``clk_early`` net that runs nearest it, among the clock pins of the local receive register's gate copies. The SRAM is therefore clocked before the registers that write it. On the ungated registers' leaves the SRAMs came 41 ps after the registers' mean, and their write data missed hold at the fast corner by up to 74 ps before repair (engine run 14).

Clock nets keep the default spacing. Every gate copy's net is a root of the tree builder, and double spacing on the roots took tracks in the strips.

Inside the tile the flow's own tree runs from the clock pin (tile run 1).

Scan
----

Every register goes on a scan chain. Synthesis keeps plain flops, and the tile's layout swaps each DFFHQNxN for the SDFHxN of the same threshold after placement and stitches the chains by location.

- Each tile has two chains, one in each half of its core. A chain runs down the outer half of its side in bands and back up the inner half, so that it starts and ends at the north edge beside the tile's scan pins. Tile ``k`` owns chains ``4 + 2k`` and ``5 + 2k``. With tile run 1's 7,301 registers a chain holds about 3,650 flops, so a load takes about 37 us at 10 ns.
- The top has four chains, 0 to 3.
- Each tile chain ends on a top flop near the north-west corner (target). Today the tiles' scan pins connect straight to the engine's pins, and tile 11's ``scan_out`` missed its 300 ps budget by 179 ps (engine run 03). The scan input to tile 11 missed by 94 ps as well (engine run 02).

The top's four chains are not built yet. The RTL ties their outputs low for the layout to stitch, and the top's layout has no swap or stitching step so far.

Spare cells
-----------

From release 1.4 both levels keep spare groups in their base layers for changes in metal alone. A group is two SDFHx1 (0.729 um2), three NAND2x1 and three NOR2x1 (0.525 um2), two INVx1 and two BUFx2 (0.233 um2), an AOI22x1, an OAI22x1 and an AO22x1 (0.423 um2) and two tie cells (0.087 um2), 2.0 um2 in all. About 1% of the cell area gives 49 groups at the top (9,762 um2) and 23 in the tile (4,584 um2), and we place 50 and 24:

- Top: eight in the hub's cross (four along the spine, four in the middle channel above and below it), seven along each of the north and south strips at the channels' x, five along each of the east and west strips 61 um apart, two in the chunk controller's band, six along the spine and one in the middle of each channel in each tile row. Every part of the logic is then within about 50 um of a group; the farthest are in the SRAM band, about 55 um from the south strip's and the band's groups.
- Tile: a grid of four columns by six rows, 15 by 16.6 um apart.

The spare flops take their clock from the trunk's end at the top, which the tree builder's ungated branch takes, and from ``clk`` in the tile, and the chains take them by place. Gates and ties are dont_touch, the flops stay free because a dont_touch flop stops the tree builder. How a change uses them is in the integration notes (Metal-only changes).

The 1.45 GHz grade
------------------

The grade is the same RTL laid out again at 690 ps as the levels ``tile_g145`` and ``engine_g145`` (``make layout-tile_g145 layout-engine_g145``). Its constraints, flow settings and folders are its own, and its flow settings are the 1.35 GHz ones with the changes below. Uncertainty, derates and the port budgets in ns are as at 1.35 GHz, so a link input keeps 690 - 390 - 22 = 278 ps for its hold delay, wire and setup, where it kept 329 ps.

Capture lead
~~~~~~~~~~~~

Sign-off holds the registers on port paths within 5% of the period of their mean arrival, 34.5 ps at 690 ps. The 15 ps lead on the placement's estimate came out at 35.6 ps at sign-off in release 1.4, since the lead grew by up to 20 ps from the estimate to the routed tree. The grade aims its capture registers 10 ps ahead of the mean (``ENGINE_CAPTURE_LEAD``), which leaves about 4 ps of the window for that growth.

The smaller lead moves each capture register's clock 5 ps later against the inputs' reference. An input's setup gains those 5 ps, and its hold loses them at every corner. The delay cell behind each input gives about 3 ps at SS for each ps at FF, so the 5 ps of hold at FF cost about 15 ps of setup at SS, and a link input keeps about 278 + 5 - 15 = 268 ps for its delay, wire and setup. Release 1.4's worst link input used 315 ps of its 329, so the grade's inputs need shorter wires to their capture registers or a smaller port buffer. The hold ECO on extracted wires sets the final delay (``ENGINE_HOLD_ECO_MARGIN``).

Tile boundary budgets at 1.45 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets follow the top's placed timing. ``make tile-budgets STAGE=3_place`` reads the top's placement with ideal clocks and gives the latest arrival at each group of tile inputs and the longest time after the tile outputs, up to the capture register's setup with uncertainty. Each grade budget is the 1.35 GHz budget moved by what the top's figure moved from 741 ps to 690 ps, so that the tile keeps the share of the cycle that it had against the top's placed paths.

.. list-table::
   :header-rows: 1

   * - Pins
     - Top at 741 ps
     - Top at 690 ps
     - Budget at 741 ps
     - Budget at 690 ps
     - Inside at 690 ps
   * - Link slices, chunk read data
     - 512.3 ps
     - 466.2 ps
     - 400 ps
     - 355 ps
     - 313 ps
   * - Hub strobes
     - 513.0 ps
     - 488.9 ps
     - 420 ps
     - 395 ps
     - 273 ps
   * - Static configuration, reset, scan
     - 449.3 ps
     - 406.2 ps
     - 400 ps
     - 355 ps
     - 313 ps
   * - Every output
     - 484.4 ps
     - 448.0 ps
     - 500 ps
     - 465 ps
     - 203 ps

The 741 ps figures are the 1.35 GHz top's placement at 0ed10b9, and the 690 ps figures engine_g145 run 1, placed on the views of the first grade tile (tile_g145 run 1). The top's placed figures depend on the tile's views, since the top's repair works against the tile's arcs: on tile_g145 run 5's views (engine_g145 run 2) they read 422.8, 444.2, 440.4 and 458.4 ps. The routed engine_g145 run 2 met every tile boundary path with more than 50 ps to spare and the tile met its budgets by 19.6 ps (run record of release 1.5), so the budgets stay as derived.

Clock power at 1.45 GHz
~~~~~~~~~~~~~~~~~~~~~~~

The grade's power goal is 241.6 mW, and sign-off counts each tile with its own run and the three SRAMs with a fixed 18 mW, so release 1.4's energy a cycle would draw 238.99 mW at 690 ps. The tile's tree builder aims at 50 ps of slew at the registers (``-max_slew 50``, ``flow/tile_g145/config.mk``) instead of its own 37.5 ps: the tree then takes mostly BUFx4 and BUFx8, as release 1.4's tile did, and each tile draws 0.33 mW less. The top's clock gates, which the tree builder sizes to ICGx8DC SLVT although each drives one leaf buffer, go back to ICGx4 RVT after the tree in both parts (``flow/engine/cts.tcl``), 1.7 mW less at the grade's top and 1.8 mW less at the 1.35 GHz top (run record of release 1.6). The grade's hold ECO pads, with one BUFx2, an end that the repair leaves within 3 ps of missing hold while the end keeps 5 ps of setup in its session, and then swaps the repair's delay cells for quicker ones on ends under 5 ps of setup (``tools/README.rst``). The runs are in the run record of release 1.5 (Energy a cycle, second round).

Runs and risks
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it showed
   * - Tile run 1
     - Routed with 0 DRC violations at 77% utilisation. WNS -52.1 ps placed and -46.2 ps routed, every stage's worst on the local output queue's read to ``local_tx_data``. Between registers the adders missed by 31.6 ps placed and 36.0 ps routed. Hold +24.5 ps routed.
   * - Engine run 01
     - Floorplan with a placeholder tile. Checked on the placed top of engine run 02, the upright SRAMs are reachable (each SRAM's 522 signal pins have route guides, and no pin lacks an access point) and the grid is connected.
   * - Engine run 02
     - Placement and global route with the placeholder. Regions with their input logic and side pins at their tile pins' heights took WNS after repair to -229 ps and overflow to 62,964 tracks.
   * - Engine run 03
     - Placement and global route with the tile's abstract. Overflow 16,676 tracks, WNS -195 ps after repair and -293 ps on global routes, and 61,318 repair buffers against 24,052 cells from the netlist.

Since those runs, the RTL has a registered head on the tile's local output queue, a per-byte output select in the tile and a hub hold taken from the head flags. No layout run has been recorded with any of them.

Risks, most pressing first:

- Wires across the die. A receive register in the east strip feeds the east edge of tile 0 about 370 um away, and tile 11 drives the west strip from as far. With engine run 03's tile pins these wires were about 430 um long and missed by 177 ps and 126 ps. Placement prices every wire at the platform's 32 ohm/um, nearly three times what M6 and M7 have, so repair put 51,611 buffers on these wires and the top reached about 85,000 cells against the 33,000 planned. Pricing the long wires by their layers and a cap on repair buffers are still to be tried.
- Congestion over the tiles. The top still overflows by 16,676 tracks, 7,238 of them over the tiles, where only M6 and M7 are free (engine run 03).
- Scan ports at the corner. Tile 11's ``scan_out`` misses by 179 ps (engine run 03) until the tile chains end on top flops near the corner.
- Hub depth. The hold signal had 18 levels and -104 ps at placement (engine run 03). It is now taken from the head flags and a registered apply, a change that has not been placed yet.
- The SRAM read path. The SRAM's typical view gives 218 ps from clock to read data, 240 ps with the constraints' 10% late derate for a typical-only view. If the SRAM's clock arrives with the tiles' registers, that leaves about 160 ps of the tiles' 400 ps for the wire from the band to the north row's south edge, about 220 um away. This is an estimate until a slow view of the SRAM exists.
- Adders. Between registers they missed by 36 ps routed (tile run 1), within 5% of the period.
- Not recorded yet for the current floorplan: the routed result of engine run 18 and the static drop of the current grid.
