Collective reduction engine: integration notes
==============================================

The engine ``cre_engine`` is one hard block of 453.248 x 324.04 um (engine run 14 on) with twelve ``cre_tile`` macros and three fakeram7_256x256 SRAMs inside. It has one clock, ``clk``, at 741 ps in the functional mode and 10 ns in the shift mode, and it is timed at the slow corner (SS, 0.63 V, 100 C). What the ports do is set out in the interface specification.

Parts
-----

The engine comes in two parts from the same RTL, pins, outline and floorplan. Their views must not be mixed: each part's top was built and timed on its own tile.

.. list-table::
   :header-rows: 1

   * - 
     - 1.35 GHz part
     - 1.45 GHz grade
   * - Functional period at SS
     - 741 ps
     - 690 ps
   * - Levels (modules)
     - ``tile``, ``engine`` (``cre_tile``, ``cre_engine``)
     - ``tile_g145``, ``engine_g145`` (``cre_tile``, ``cre_engine``)
   * - Layout
     - Laid out from the RTL. Every spare is free
     - Laid out from the RTL. Every spare is free
   * - Built by
     - ``make layout-tile layout-engine``
     - ``make layout-tile_g145 layout-engine_g145``
   * - Views
     - ``build/handoff/tile``, ``build/handoff/engine``
     - ``build/handoff_g145/tile``, ``build/handoff_g145/engine``
   * - Sign-off configurations
     - ``signoff/tile.toml``, ``signoff/engine.toml``
     - ``signoff/tile_g145.toml``, ``signoff/engine_g145.toml``
   * - ``link_fault`` places
     - ``doc/link_fault.tsv`` (Link faults)
     - ``doc/link_fault_g145.tsv`` (Link faults)

``make handoff`` writes and checks the views of both parts, and passed for both in the release 1.7 runs at e9fafd5. Everything below holds for both parts unless a figure names one. Figures without a part are of the 1.35 GHz part, and the grade's are in the run record of release 1.7.

Views
-----

The engine is handed over as the files below, one folder for each level. ``make handoff`` writes them into ``build/handoff`` from the final databases that ``make layout-tile`` and ``make layout-engine`` leave, and it never starts the layout flow itself. The same target lists every file with its size and sha256 in ``build/handoff/MANIFEST.tsv``, and the databases, DEF, GDS and tile views that it read in ``build/handoff/SOURCES.tsv``, and then runs the check of the views described below. On release 1.0's databases it took 2.5 minutes and wrote 131 MB for the tile and 1.0 GB for the engine, most of it SPEF.

.. list-table::
   :header-rows: 1

   * - View
     - Tile, ``build/handoff/tile``
     - Engine, ``build/handoff/engine``
   * - GDS
     - ``cre_tile.gds``
     - ``cre_engine.gds``, the top merged with ``cre_tile.gds``
   * - Abstract LEF
     - ``cre_tile.lef``
     - ``cre_engine.lef``
   * - Liberty, functional mode
     - ``cre_tile_SS.lib``, ``cre_tile_TT.lib``, ``cre_tile_FF.lib``
     - ``cre_engine_SS.lib``, ``cre_engine_TT.lib``, ``cre_engine_FF.lib``
   * - Netlist
     - ``cre_tile.v``, and ``cre_tile_pg.v`` with supply ports
     - ``cre_engine.v``, and ``cre_engine_pg.v`` with supply ports
   * - SPEF
     - ``cre_tile_SS.spef``, ``cre_tile_TT.spef``, ``cre_tile_FF.spef``
     - ``cre_engine_SS.spef``, ``cre_engine_TT.spef``, ``cre_engine_FF.spef``
   * - SDC by mode and corner
     - ``cre_tile_func_SS.sdc`` to ``cre_tile_shift_FF.sdc``, six files
     - ``cre_engine_func_SS.sdc`` to ``cre_engine_shift_FF.sdc``, six files

The corners are those of the ASAP7 cells: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C. The tile's LEF and Liberty files are copies of ``build/tile/views``, the views on which the top was built and timed. The GDS files are copies too, and the netlists, SPEF, SDC and the engine's LEF and Liberty are written afresh from the final databases.

The views can be read in three ways:

- As a hard block: the technology LEF and ``cre_engine.lef`` for placement and routing, and ``cre_engine_CORNER.lib`` beside the cells' Liberty of the same corner for timing, one corner a session. The model counts from the engine's ``clk`` pin, with the tree inside the block in its clock tree path, so the chip's tree balances to that pin.
- Flat: ``cre_engine.v`` and ``cre_tile.v`` with the cells' Liberty and the SRAM's typical view, linked at ``cre_engine``. The top's SPEF is read as it is and the tile's once for each tile instance (``read_spef -path``), under the engine's SDC of the mode and corner. Its port budgets count from a named register of the top, so the tiles' registers do not move them. The project's own SDC picks that register from every register that the clock reaches, so the tiles' clock pins must be cut while it is read (as ``flow/flat_timing.tcl`` does), or the tiles' registers pull the reference about 40 ps later (release 1.1 run). Read this way, 37 drivers have no parasitics, and none of them drives anything: the unused carry output of one full adder in the top, and in each tile one such output and two tie cells without a load (release 1.2 databases, engine run 25, on the sign-off outputs at SS and FF and on these views at SS; 37 again on engine run 39's sign-off outputs). Any other driver without parasitics points to a SPEF that lacks part of its netlist, and ``make flat-timing`` fails on it by name.
- As layout: ``cre_engine.gds`` holds the cells and the tiles, and takes the SRAMs' layout at the chip's stream-out (see SRAMs below). Once the SRAMs are in, ``cre_engine_pg.v`` and ``cre_tile_pg.v`` are the netlists for its LVS, which has not been run.

Abstract LEF
~~~~~~~~~~~~

.. list-table:: Abstract LEF (tile run 5, engine run 25's placement)
   :header-rows: 1

   * - Item
     - Tile
     - Engine
   * - Size
     - 62.208 x 101.52 um
     - 453.248 x 324.04 um
   * - Signal pins
     - One rectangle for each port: M5 on the north edge (177) and the south edge (256), M4 on the east and west edges (128 each)
     - One rectangle for each port, on the layers and edges given under Pins
   * - Supply pins
     - ``VDD`` and ``VSS`` are the tile's M5 straps, 12 each, 0.12 um wide, with the same net every 5.4 um
     - ``VDD`` and ``VSS`` are the M9 straps of the top's mesh, 42 each, 1.6 um wide, with the same net every 10.8 um
   * - Obstructions
     - The whole outline on M1 to M5 and on the Vt layers, so that the top routes over a tile on M6 and M7 only
     - The whole die on M1 to M9 and on the Vt layers

The table describes the current floorplan, and the hand-off figures in this section come from the release 1.3 run (tile run 5 and engine run 39's layout).

The obstructions cover the pins as well, in the form that OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` gives. The top was routed and its grid joined to the tiles on the tile's abstract in that same form. The pins of the tile and of the engine carry no antenna values.

Liberty
~~~~~~~

Each file holds one cell, ``cre_tile`` or ``cre_engine``, with ``VDD`` and ``VSS`` as pg_pins. Each corner is written in a session of its own, because with several corners loaded the fast view takes the slow clock-to-output and hides hold misses at the next level. The engine's session times the final database on sign-off's SPEF of the same corner (the file handed over), under the functional SDC without ``set_driving_cell``, since the timing model would count the driving cell into every arc. In the 1.35 GHz part the tile's Liberty files stay the views on which the top was built and signed off, written on the layout tool's own extraction; on the release 1.3 layout they read up to 4.5 ps apart from views written on sign-off's SPEF. In the grade the tile's Liberty files are written on sign-off's SPEF of the tile, one corner a session, and time the inputs of a gate that carry one signal one by one, as sign-off's timer does; the grade's top is signed off on them and its own views are written with the same timer setting. The grade's top was laid out on tile views written as the 1.35 GHz part's, which read the setup arc of ``rst_n`` 6.9 ps longer (the layout tool's extraction, and its timing of the inputs of one AO33x2 that carry one signal as switching together; run record of release 1.5, The grade's tile views).

- Inputs have setup and hold arcs at ``clk``, outputs clock-to-output arcs, and ``clk`` has the insertion delay of the tree inside the block (min and max clock tree path), a minimum pulse width and a minimum period.
- Constraint tables are indexed by the transitions at ``clk`` and at the data pin, delay tables by the transition at ``clk`` and the load.
- Every clock-to-output arc is given twice. The group with ``sdf_cond : "1'b1"`` holds the early delays, for hold, and the other the late ones.
- The arcs include the block's own derates from its SDC (5% on cells and nets, 10% on the SRAMs) and leave out clock uncertainty, which the chip adds for its own clock.
- The engine's views are of the functional mode, in which ``scan_en`` is held at 0 and has no arcs. Shift timing at the chip uses the shift SDC on the netlist and SPEF.
- The tile's views are written with ``scan_en`` free, so they carry its setup and hold arcs and the top's shift mode times ``scan_en`` into the tiles. Its setup arc at SS is about 1,006 ps, because the tile's layout leaves the setup of ``scan_en`` to the shift mode.

SPEF and netlists
~~~~~~~~~~~~~~~~~

The SPEF files are sign-off's own extraction, copied from the full sign-off run of each level, and ``make handoff`` stops if that run's report names another DEF than the one handed over. The kit has one set of extraction rules, so a level's SS, TT and FF files are the same extraction. Until release 1.3 they were the layout tool's own extraction, whose clock read up to 14 ps early against sign-off's (engine run 29); on the release 1.3 layout the switch moved the engine's clock insertion 7 to 11 ps later at SS and single port arcs by up to 24 ps. The SPEF of the top leaves the tiles out: a tile is a macro in it, and flat timing reads ``cre_tile_CORNER.spef`` once for each tile instance (``read_spef -path``, as ``flow/flat_timing.tcl`` does).

``cre_tile.v`` and ``cre_engine.v`` leave out the cells without signal pins (taps, fill and decaps) and serve timing and simulation. ``cre_tile_pg.v`` and ``cre_engine_pg.v`` keep every cell and its supply connections, for LVS. In the engine's netlists the tiles are instances of ``cre_tile`` (``g_tile[0].u_tile`` to ``g_tile[11].u_tile``) and the SRAMs of ``fakeram7_256x256``.

SDC
~~~

The port budgets count from the mean clock arrival at the block's registers. The project's own SDC files take the register nearest that mean from ``at_mean_arrival`` in the sign-off kit, which chip integration does not have. ``make handoff`` therefore reads each mode's SDC again in every corner session on the final database and writes it out whole as ``cre_LEVEL_MODE_CORNER.sdc``. Every input and output delay in it names the register that ``at_mean_arrival`` picked in that session (``-reference_pin`` on its clock pin), and the file needs nothing beyond plain SDC. The register depends on the corner and not on the mode:

.. list-table:: Reference registers of the port budgets (release 1.3 databases, tile run 5 and engine run 39)
   :header-rows: 1

   * - Corner
     - Tile
     - Engine
   * - SS
     - ``g_link[0].u_queue.g_entry[6].entry_q[20]$_DFF_P_``
     - ``g_link[3].u_rx.fields_q[9]$_DFF_P_``
   * - TT
     - ``u_lout_queue.g_entry[1].entry_q[1]$_DFF_P_``
     - ``g_link[1].u_tx.tx_data[459]$_DFF_P_``
   * - FF
     - ``pass_q[34]$_DFFE_PP_``
     - ``g_link[1].u_tx.tx_data[744]$_DFF_P_``

``make handoff-check`` reads each file in a fresh session of the layout's timer without the kit, on ``cre_LEVEL.v`` and the SPEF of the corner, and compares every port's worst setup and hold slack, rising and falling, with those under the project's own SDC on the same netlist and SPEF. The limit is 1 ps. On the release 1.3 databases (engine run 39) the 2,750 timed arcs of the tile and the 31,186 of the engine showed no difference (0.000 ps) in either mode at any corner. A copy of ``cre_engine_func_SS.sdc`` without the input delays of ``rst_n`` fails with ``FAIL sdc cre_engine_func_SS.sdc: rst_n setup, rise: untimed``.

Other timers read these files differently, and the figures below are from OpenSTA on the release 1.2 databases (engine run 25). Its own reading of the project's SDC picks other registers near the mean (sign-off chose ``u_skid.local_tx_data[425]`` at SS), so the functional port arcs at SS differ by up to 1.38 ps for the engine and 0.48 ps for the tile. It also passes only the falling clock edge through a clock gate whose ``SE`` is held at 1, as the shift SDC of that release held ``scan_en``, so in the shift mode every port arc of the tile at SS and TT, where the reference register sits behind a gate, was untimed.

SRAMs
~~~~~

Only the SRAM's abstract is installed: the LEF and the typical Liberty of fakeram7_256x256 from the ASAP7 platform. The SRAM's timing is derated by 10% each way in the top's constraints, twice the 5% of the standard cells, and every figure that rests on it is an estimate. The same typical view is used at every corner.

In ``cre_engine.gds`` each SRAM is an instance of an empty cell named ``fakeram7_256x256``, placed as in the final DEF (orientation FS, at x = 113.166, 261.582 and 409.998 um, y = 10.008 um, as in engine run 18's placement). The top's wires end on the SRAM's pins where its LEF puts them. The chip's stream-out must fill that cell with the SRAM's own layout, by its name. Until then the GDS is no complete layout, and a DRC or LVS of it sees neither the SRAMs nor what lies inside their outlines. The tiles, by contrast, are complete: the ``cre_tile`` cell in ``cre_engine.gds`` equals ``cre_tile.gds``.

Check of the views
~~~~~~~~~~~~~~~~~~

``make handoff-check``, which ``make handoff`` runs last, holds each level's views to its final DEF with ``scripts/check_views.py``:

- Every port of the netlist with supply ports is a pin of the LEF with the netlist's direction, and lies on the same layer, at the same edge and in the same rectangle as in the DEF. Supply pins are on M5 in the tile and M9 in the engine, with the DEF's use.
- Every signal port is a pin of the same direction in the SS, TT and FF Liberty files, which have nothing else.
- The GDS has one top cell, of the DEF's die. In the engine's GDS the ``cre_tile`` cell has the same shapes on every layer and the same instances as ``cre_tile.gds``.
- The setup arc of ``rst_n`` and that of the input with the largest setup value in the SS Liberty are timed as sign-off times the same layout. That input is picked among the ports that sign-off's functional mode times, which leaves out ``scan_en``, held there. Sign-off's own timer command is run again on its database, libraries, SPEF and effective SDC, and must give the slack of sign-off's report at every end that it times, within 0.01 ps. Each arc, the data arrival less the register's clock latency plus its setup time with the clock propagated, the SDC's derates and no uncertainty, must be within 5 ps of the Liberty's entry at zero transitions, for a rising and a falling input. A sign-off report that is missing, cut off or of another DEF fails the check.

On the release 1.7 run's databases of the 1.35 GHz part (e9fafd5) every part passed. The arcs read:

.. list-table::
   :header-rows: 1

   * - Level
     - Input, edge
     - Liberty (ps)
     - Sign-off (ps)
     - Apart (ps)
   * - Tile
     - ``rst_n``, rise
     - 81.57
     - 80.42
     - 1.15
   * - Tile
     - ``rst_n``, fall
     - 82.64
     - 81.83
     - 0.81
   * - Tile
     - ``lout_pop``, rise
     - 94.46
     - 93.48
     - 0.98
   * - Tile
     - ``lout_pop``, fall
     - 89.47
     - 87.42
     - 2.05
   * - Engine
     - ``rst_n``, rise
     - -256.42
     - -256.38
     - 0.04
   * - Engine
     - ``rst_n``, fall
     - -251.06
     - -251.00
     - 0.06
   * - Engine
     - ``local_rx_valid``, rise
     - -128.45
     - -128.41
     - 0.04
   * - Engine
     - ``local_rx_valid``, fall
     - -124.51
     - -124.45
     - 0.06

In the 1.35 GHz part the tile's arcs lie further apart than the engine's because its Liberty files are written on the layout tool's extraction, not on sign-off's.

The grade's arcs in its release 1.7 run at e9fafd5 (``build/handoff_g145``), where the worst input of the engine's functional mode is now ``local_tx_ready``:

.. list-table::
   :header-rows: 1

   * - Level
     - Input, edge
     - Liberty (ps)
     - Sign-off (ps)
     - Apart (ps)
   * - Tile
     - ``rst_n``, rise
     - 78.62
     - 78.61
     - 0.01
   * - Tile
     - ``rst_n``, fall
     - 79.23
     - 79.28
     - 0.05
   * - Engine
     - ``rst_n``, rise
     - -239.71
     - -239.56
     - 0.15
   * - Engine
     - ``rst_n``, fall
     - -236.89
     - -236.76
     - 0.13
   * - Engine
     - ``local_tx_ready``, rise
     - -135.11
     - -135.01
     - 0.10
   * - Engine
     - ``local_tx_ready``, fall
     - -136.73
     - -136.63
     - 0.10

``make handoff-check-broken`` runs the check on copies of the engine's views, one with ``rst_n`` moved from M4 to M5 in the LEF and one with its rising setup arc 20 ps longer in the SS Liberty, on a copy of its functional SS SDC without the input delays of ``rst_n`` and of sign-off's timing folder cut off, and on the tile's views asked for the arc of ``scan_en``, which the functional mode holds. Each fails with its own line, the first two in the release 1.0 run:

.. code-block:: text

   FAIL lef: rst_n is at M5 edge west in the LEF and at M4 edge west in the DEF
   FAIL arc: rst_n setup at clk, rise: Liberty -282.08 ps, timed -302.18 ps to u_reset.pin_q$_DFF_P_/D (20.10 ps apart), over 5 ps

The check leaves out hold and clock-to-output arcs, the arcs of the TT and FF files and the shift mode. In a trial by hand on the tile, the hold arc of ``lout_pop`` read 92.78 ps in the SS Liberty and 88.23 ps timed, 4.5 ps more pessimistic. The SRAMs' layout is not checked, since there is none.

Pins
----

.. list-table:: Pins by edge (engine run 18)
   :header-rows: 1

   * - Edge
     - Ports
     - Layers and pitch
     - Pins
   * - North
     - ``north_*`` link. Each data pin stands as near as its track allows to the x of the tile pin that it feeds or is fed by. Type, valid and credit sit in the channel between columns 2 and 3
     - Data M5 at 5 or more tracks, control M7 at 6 tracks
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

The densest edge is the south one, with data pins on 32.5% of its M5 tracks (engine run 18). The block routes signals on M2 to M7 and keeps M8 and M9 for its supply mesh.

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

Each link and local data input meets a delay cell (HB4xp67, RVT) as its first cell behind the pin, where the other inputs meet a BUFx2. An input's hold counts from the reference register's early arrival, which shares no part of the tree with the capture register's late one, so the 5% derates span the whole insertion and each input needs about 35 ps at FF behind its pin (release 1.3 run). A chip that gives the inputs a minimum delay above 0 takes that need down, and the delay cells then only cost setup inside the 351 ps below.

Two engines joined by a link each keep 741 - 390 = 351 ps for their side of it. Together the two sides take 702 ps, which leaves 39 ps of the period for the wire between the two blocks' pins and for the skew between their port registers' clocks. Each block holds its own 22 ps of setup uncertainty inside its side. Links must therefore join near neighbours with balanced clocks. The local port leaves 300 ps to the fabric in each direction.

Clock
-----

``clk`` enters at the north-west corner, on M4 on the west edge. Inside the block a buffered trunk runs down the west strip to the spine between the tile rows and along it to the middle, where it splits into four branches:

- An H-tree along the spine to the twelve tile clock pins, delayed so that the tile registers are clocked with the top's.
- The clock gates. A gate with more than 48 registers is copied for runs of at most 32.
- The ungated registers, delayed to the gated registers' mean arrival.
- The capture registers, whose D an input port drives through buffers or one gate. The other branches wait for this one until the capture registers lead the mean of all registers by 15 ps on the placement's estimate, inside the port budgets' window of 5% of the period.

The clock gate copies and the tree's buffers stand among the registers that they clock, in the strips and the hub.

Each SRAM has a clock buffer of its own, fed from the capture registers' branch next to the local receive register's gate copies, so the SRAM is clocked before the registers that write it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - Tile clock pin to its registers
     - About 230 ps
     - 37.1 ps of skew at SS and 21.6 ps at FF in each tile (release 1.7 run, flat clock)
   * - Pin to registers (insertion)
     - 590 ps, limit 640 ps
     - 459.4 to 524.7 ps at SS, 311.1 to 355.3 ps at FF; the port registers 487.4 ps at the mean (SS)
   * - Skew across the block
     - 120 ps
     - 65.2 ps at SS and 44.3 ps at FF (release 1.7 run, flat clock)
   * - Port registers about the mean
     - 37.1 ps
     - up to 22.2 ps at SS, 15.2 ps at TT, 15.6 ps at FF; the grade's 28.7 ps at SS against its 34.5 ps
   * - SRAM clock pins
     -
     - 476.6 ps at SS (the flat clock check's SRAM figure), fed from the capture branch's leaves for the hold of their write data

The figures come from the 1.35 GHz part's release 1.7 run's sign-off and its flat clock check (``make flat-clock``), with insertion taken midway between the early and late arrival. Because the two ends of a link have the same insertion, the chip's clock should reach the two blocks' ``clk`` pins with as little skew between them as the 39 ps above allows.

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
     - 1 while shifting, timed and not held
     - Every clock gate passes the clock while ``scan_en`` is 1. Each port has 40% of the period (4,000 ps) outside

The shift mode leaves ``scan_en`` free, so sign-off times every path from ``scan_en`` to the ``SE`` pins of the scan flops and clock gates against its 4,000 ps budget, setup at SS and hold at FF, at the tile and the top of both parts. The functional mode holds it at 0, so its 300 ps functional budget is never timed.

There are 28 chains, on ``scan_in[27:0]`` and ``scan_out[27:0]``. Chains 0 to 3 are in the top, and chains ``4 + 2k`` and ``5 + 2k`` in tile ``k``. In the release 1.7 layouts of both parts the top's chains hold 3,352, 3,346, 1,920 and 1,920 flops (chains 0 and 1 the registers of the gated and ungated branches with the spare flops, chains 2 and 3 the capture registers). Each tile chain holds 3,720 or 3,721 flops of its tile and two of the top, the register on its scan input and the top flop beside the scan pins on which it ends (3,722 and 3,723 at the pins), so a full load takes about 37 us at 10 ns (``make scan-engine``, which shifts every chain of the final netlists).

Link faults
-----------

An overrun on a link port whose role is parent, child or bypass sets that port's bit of ``link_fault`` and stops the engine four cycles after the overrun flit is at the pin (interface specification, Credit links). No port was added: the bits are read by a scan dump. The wafer's collective then stalls and the host sees a time-out. The host must then:

1. Stop ``clk`` on every engine, without asserting ``rst_n``, since reset clears ``link_fault``.
2. Dump the top's scan chains 0 and 1 of every engine in the shift mode (``scan_en`` at 1, 10 ns clock) and read the four bits at the places below.
3. Reset the wafer as the Reset section above requires.
4. Configure again, with the port of each set bit and its partner's facing port off, and route the tree or ring around that link with bypass ports.

A set bit names the port on which the overrun arrived; the fault may lie in the partner, in the link between them or in this engine. A one-sided reset of a partner that was still running is not always caught, since old flits in our queue can misalign the partner's new stream without an overrun.

In both parts the four bits are registers of the synthesized RTL (``u_hub.link_fault[0]`` to ``[3]``), which the chains take by place. Each part's table is that of its release 1.6 layout, written again from the release 1.7 layout with the same places, and a new placement moves the bits (``make link-fault-table`` writes the table again from the final netlist).

.. list-table:: ``link_fault`` in the top's chains, 1.35 GHz part (``doc/link_fault.tsv``)
   :header-rows: 1

   * - Bit
     - Register
     - Chain
     - Place from ``scan_in``
     - Shift clocks to ``scan_out``
     - At ``scan_out``
   * - ``[0]`` north
     - ``u_hub.link_fault[0]``
     - 0
     - 893 of 3,352
     - 2,459
     - as stored
   * - ``[1]`` east
     - ``u_hub.link_fault[1]``
     - 0
     - 892 of 3,352
     - 2,460
     - inverted
   * - ``[2]`` south
     - ``u_hub.link_fault[2]``
     - 0
     - 890 of 3,352
     - 2,462
     - inverted
   * - ``[3]`` west
     - ``u_hub.link_fault[3]``
     - 0
     - 891 of 3,352
     - 2,461
     - as stored

.. list-table:: ``link_fault`` in the top's chains, 1.45 GHz grade (``doc/link_fault_g145.tsv``)
   :header-rows: 1

   * - Bit
     - Register
     - Chain
     - Place from ``scan_in``
     - Shift clocks to ``scan_out``
     - At ``scan_out``
   * - ``[0]`` north
     - ``u_hub.link_fault[0]``
     - 0
     - 894 of 3,352
     - 2,458
     - inverted
   * - ``[1]`` east
     - ``u_hub.link_fault[1]``
     - 0
     - 901 of 3,352
     - 2,451
     - as stored
   * - ``[2]`` south
     - ``u_hub.link_fault[2]``
     - 1
     - 801 of 3,346
     - 2,545
     - as stored
   * - ``[3]`` west
     - ``u_hub.link_fault[3]``
     - 0
     - 803 of 3,352
     - 2,549
     - as stored

Each part's scan check (``make scan-engine`` and ``make scan-engine_g145``) traces the final netlist and fails unless the four registers stand at the places of its table.

After the clock stops, the value at ``scan_out[c]`` is that of the last flop of chain ``c``; each shift clock moves the chain one place. The column on the right gives whether the bit leaves the pin inverted, counting every QN and inverter between the register and the pin.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later fix can be made in metal alone. A group holds two scan flops (SDFHx1), three NAND2x1, three NOR2x1, two INVx1, two BUFx2, an AOI22x1, an OAI22x1 and an AO22x1, which stands in for the 2:1 mux that the kit lacks, all RVT, beside a tie-high and a tie-low cell. The gates' inputs are tied, their outputs are open, and gates and ties are dont_touch. The flops hang on ungated leaves of the register tree, never behind a clock gate and never on the tiles' clock, with D tied low, and they sit in their branch's scan chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Where
     - Cells
     - Area
   * - Top
     - 50
     - 8 in the hub's cross, 7 along each of the north and south strips, 5 along each of the east and west strips, 2 in the chunk controller's band, 6 along the spine, 10 in the middles of the channels
     - 850 (100 flops)
     - 99.9 um2, 0.98% of the cell area
   * - Tile
     - 24
     - a grid of 4 columns by 6 rows
     - 408 (48 flops)
     - 47.9 um2, 1.05% of the cell area

``doc/spares/engine.csv`` and ``doc/spares/tile.csv`` list every spare with its cell, place, orientation, ties, clock net and scan nets, and ``doc/spares/engine.png`` and ``doc/spares/tile.png`` show where the groups stand. ``make spares-LEVEL`` wrote them, with ``engine_summary.txt`` and ``tile_summary.txt``, from the release 1.7 final DEFs of the 1.35 GHz part.

Metal-only changes
------------------

A later fix in metal alone is made on a frozen release layout. ``make base-freeze``, run at the release's commit once both levels are signed off there, freezes that layout as a new base: the top's final DEF, a digest of each level's base layers (every cell's master, place and orientation, fill, taps and spares included, with the die and rows) and the versions of the tools that built them. The change then needs:

- A table of spares of its own, naming each spare that it uses and the signal that the spare takes.
- A ``[frozen]`` table in the top's sign-off configuration, which holds the base layers, placement, pins, outline, ports and clock tree, and every layer above the change.

A resize or a Vt swap would change the base layers, so timing and antenna fixes in a change use layer jumps and spare buffers only. Each changed metal or via layer is a new mask.

A change that uses a spare flop must be timed flat with that flop's own clock arrival, not with that of the register whose function it takes, with setup at SS and hold at FF on the changed layout's sign-off parasitics. The spare flops hang on the ungated branch, while a register that they replace may sit on a gated or a capture branch.

Release 1.4's change on the frozen base of commit ebc374c (``base/``, ``base.mk``, ``flow/engine/change.tcl``, ``change_route.tcl``, ``change_check.tcl``, ``scripts/change_route.py`` and ``scripts/splice_def.py``) stays in the tree outside the build and CI, and runs at commit dffa27e, whose RTL is the base's. Its masks and its spare flop timing belong to that commit, and ``doc/spares/engine_used.tsv`` lists the pins that it rewired, on the base.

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
     - M8 straps at 10.8 um, M7 straps at 10.8 um outside the tiles and 21.6 um over them, M6 straps at 5.4 um over the whole die, M5 straps at 5.4 um in the top's rows (two more in each of the east and west strips, and a pair near each end of every channel) and in the tiles, M1 and M2 rails
   * - IR drop, whole block
     - 2.5% of the supply, counted from the M9 pins
   * - IR drop, top
     - 2.0%
   * - IR drop, each tile
     - 0.5%
   * - SRAM power in the top's share
     - 6 mW per SRAM at full read rate (estimate, typical view)

The chip's grid must land on the M9 straps. Any drop above the block's pins is the chip's own and is outside the 2.5%. In the release 1.7 run of the 1.35 GHz part the block drew 222.79 mW at the workload (the tile 10.64 mW in its own sign-off), and the static drop read 1.61% in the top (VDD) and 0.22% in the tile, 1.83% in all, within the 2.5%. The grade drew 236.32 mW, with 1.72% and 0.23%.
