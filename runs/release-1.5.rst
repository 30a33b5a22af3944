Release 1.5: the 1.45 GHz grade
================================

The grade lays the same RTL out again at 690 ps as the levels ``tile_g145`` and ``engine_g145``, beside the
1.35 GHz part, which is still the release 1.4 change on the frozen base. The grade's constraints, flow
settings, design descriptions, sign-off configurations and build folders are its own, and its flow
settings include the 1.35 GHz ones. ``GRADE=_g145`` selects them, and a make target whose name ends in
``_g145`` is the same target of the grade. With ``GRADE`` empty, ``make -n -B`` gives the same commands
as before for every layout, sign-off, own-check and hand-off target of the 1.35 GHz part.

Levels and budgets
------------------

The grade's tile constraints differ from the 1.35 GHz ones in the period and the port budgets. The
budgets come from the top's placed timing at 690 ps (implementation plan, Tile boundary budgets at
1.45 GHz): 355 ps for the link slices and chunk read data, 395 ps for the hub strobes, 355 ps for the
static inputs and 465 ps for every output, against 400, 420, 400 and 500 ps at 1.35 GHz. The top's
constraints change only in the period. The capture registers lead the mean by 10 ps on the placement's
estimate (15 ps at 1.35 GHz), so that the port registers stay inside sign-off's window of 34.5 ps.
Both levels synthesize at high effort.

Tile runs
---------

The first four tile runs were laid out against the 1.35 GHz flow constraints from the clock tree on,
while synthesis and our checks timed them at 690 ps. The grade's ``config.mk`` took its folder from
``MAKEFILE_LIST`` after including the 1.35 GHz settings, so ``SDC_FILE`` and ``TILE_SDC`` pointed back at
``flow/tile/flow.sdc``. ``4_cts.sdc`` gave it away (``create_clock -name clk -period 741.0000``). Runs 1
to 4 therefore say nothing about the levers they tried, which were all taken back.

.. list-table:: Tile runs, routed check on OpenROAD's extraction (``make check-layout-tile-route_g145``)
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS
     - Hold at FF
   * - 1
     - Budgets scaled by 690/741 (372, 391, 372 and 466 ps)
     - -28.6 ps (the layout tool's report)
     - not read
   * - 2
     - Budgets from the top's placement (355, 395, 355 and 465 ps)
     - -22.2 ps
     - +8.4 ps
   * - 3
     - High synthesis effort, 45 ps setup margin for repair
     - -27.5 ps
     - +4.1 ps
   * - 4
     - Tree built without timing (``-no_timing``)
     - -28.4 ps
     - +8.1 ps
   * - 5
     - Flow constraints fixed; margin and tree as at 1.35 GHz, high effort kept
     - +19.6 ps
     - +8.3 ps
   * - 6
     - Power recovery after the global route's repair (``flow/tile_g145/recover_power.tcl``)
     - +21.5 ps
     - +8.2 ps

Tile run 5 met every class with the flow fixed and no other change, and sign-off passed it (27 checks,
setup +19.6 ps, hold +8.3 ps, 11.715 mW in the tile's own run). The stock power recovery of the global
route stage stops on its power report with two corners loaded (``STA-0103``), so run 6 runs its own after
the repair, with 15 ps of setup kept on the global routes. It resized 1,503 cells, mostly to higher
thresholds, and the tile's own power fell only to 11.686 mW (sign-off's power check alone), with SLVT from
11.9% to 9.8%.

Placed trial of the top
-----------------------

Engine run 1 placed the top at 690 ps on tile run 1's views, and engine run 2 on tile run 5's. The table
gives run 2's setup ends by the classes of the plan (``make path-classes-engine_g145``) before the
placement's repair (``3_5_place_dp``) and after it (``3_place``), with ideal clocks and the placement's
wires.

.. list-table:: Engine run 2, placed, setup ends by class
   :header-rows: 1

   * - Class
     - Failing before repair
     - Worst before repair
     - After repair
   * - Fire
     - 73
     - -215.5 ps, ``u_hub.g_queue[0].u_queue.head_kill`` to ``g_tile[0].u_tile/rx_pop[0]``
     - none within 50 ps
   * - Link inputs
     - 5
     - -10.7 ps, ``north_rx_data[0]`` to ``g_link[0].u_rx.fields_q[0]``
     - none within 50 ps
   * - Local inputs
     - 1,337
     - -221.3 ps, ``local_tx_ready`` to ``u_skid.spare_data[614]``
     - none within 50 ps
   * - Chunk buffer
     - 0
     - none within 50 ps
     - none within 50 ps
   * - Outputs
     - 3
     - -23.9 ps, ``g_link[0].u_tx.tx_data[141]`` to ``north_tx_data[141]``
     - none within 50 ps
   * - Tile boundary
     - 154
     - -192.7 ps, ``g_link[1].u_rx.valid`` to ``g_tile[0].u_tile/rx_push[1]``
     - none within 50 ps
   * - Other
     - 388
     - -494.4 ps, ``u_reset.g_copy[1].copy_q`` to ``u_hub.local_count[1]``
     - none within 50 ps

On run 1's placement, before repair, the fire class read -311.4 ps (110 ends), local inputs -399.9 ps
(900), tile boundary -110.8 ps (135), outputs -54.9 ps (12) and other -412.8 ps (940), and the link inputs
met (+23.2 ps). The placement's Vt mix was SLVT 4.5% and RVT 89.6% at the top (run 2) and SLVT 9.0% and
RVT 68.3% in tile run 5. Sign-off's power needs a routed layout, so the power by group is given for the
routed runs below, not for the placement.

.. image:: release-1.5-engine-place.png
   :width: 480

Engine run 2 placed: tiles grey, registers and gates blue, buffers red, other logic and filler green.

Routed top
----------

No class failed after the placement's repair, so the full layout followed without a fix. The plan
expected the tile lanes and fire to bind first. The lanes met in the tile by 19.6 ps once the flow read
the grade's constraints, and fire met by 28 to 40 ps on the routed top. The link and local inputs bind,
as the plan's derivation of their 268 ps suggested.

.. list-table:: Engine runs, routed
   :header-rows: 1

   * - Run
     - Change
     - Routed check (setup, hold)
     - Sign-off
   * - 2
     - Full layout on tile run 5
     - +3.8 ps, +0.6 ps
     - 28 checks passed, power goal failed (244.91 mW)
   * - 3
     - Power recovery after the global route's repair, 10 ps of setup kept (``flow/engine_g145/global_route.tcl``), on tile run 6
     - +12.3 ps, +1.6 ps
     - power check alone: the top without its tiles 86.1 mW (run 2: 86.3)
   * - 4
     - Leaf clusters of up to 24 sinks in the tree builder (``-sink_clustering_size 24``)
     - -2.5 ps of setup on the flow's own extraction
     - power check alone: clock tree 18.3 mW with 1,306 cells; taken back

.. list-table:: Run 3, routed, setup ends by class on OpenROAD's extraction
   :header-rows: 1

   * - Class
     - Failing
     - Worst
   * - Fire
     - 0
     - +28.3 ps, ``u_hub.g_queue[0].u_queue.head_kill`` to ``g_tile[11].u_tile/rx_pop[0]``
   * - Link inputs
     - 0
     - +12.0 ps, ``south_rx_data[677]`` to ``g_link[2].u_rx.payload_q[677]``
   * - Local inputs
     - 0
     - +14.1 ps, ``local_tx_ready`` to ``u_skid.local_tx_data[491]``
   * - Chunk buffer
     - 0
     - none within 50 ps
   * - Outputs
     - 0
     - +28.7 ps, ``g_link[3].u_tx.tx_type[2]`` to ``west_tx_type[2]``
   * - Tile boundary
     - 0
     - +31.6 ps, ``g_tile[4].u_tile/local_tx_data[3]`` to ``u_skid.local_tx_data[259]``
   * - Other
     - 0
     - +22.4 ps, ``u_hub.g_queue[2].u_queue.head_us`` to ``u_hub.g_queue[3].u_queue.g_entry[8].kill_q``

.. list-table:: Run 2, routed, setup ends by class on OpenROAD's extraction (the grade's release layout)
   :header-rows: 1

   * - Class
     - Failing
     - Worst
   * - Fire
     - 0
     - +39.9 ps, ``u_hub.g_queue[3].u_queue.head_other`` to ``g_tile[11].u_tile/pass_fire[3]``
   * - Link inputs
     - 0
     - +3.9 ps, ``south_rx_data[176]`` to ``g_link[2].u_rx.payload_q[176]``
   * - Local inputs
     - 0
     - +5.1 ps, ``local_tx_ready`` to ``u_skid.local_tx_data[280]``
   * - Chunk buffer
     - 0
     - none within 50 ps
   * - Outputs
     - 0
     - +26.3 ps, ``g_link[2].u_tx.tx_data[5]`` to ``south_tx_data[5]``
   * - Tile boundary
     - 0
     - none within 50 ps
   * - Other
     - 0
     - +25.4 ps, ``u_hub.g_queue[1].u_queue.head_entry[6]`` to ``u_config.length_m1[6]``

.. image:: release-1.5-engine.png
   :width: 480

Engine run 2 routed, the grade's release top (clean checkout at 4eafaad).

.. image:: release-1.5-tile.png
   :width: 320

Tile run 5 routed, the grade's release tile (clean checkout at 4eafaad).

Energy a cycle
--------------

The power goal of 241.6 mW is 166.7 pJ a cycle at 690 ps, the 225 mW of the 1.35 GHz part at its
period. Release 1.4 drew 165.8 pJ, so the grade had 0.9 pJ (1.3 mW) for all its fixes. We budgeted each
group at release 1.4's energy a cycle and costed each lever against it. ``make power-groups-engine`` gives
sign-off's power by group (TT, the bench's workload).

.. list-table:: Power by group
   :header-rows: 1

   * - Group
     - Release 1.4 (741 ps)
     - Budget at 690 ps
     - Run 2 (690 ps)
     - Run 3, top only (690 ps)
   * - Clock tree
     - 14.68 mW (1,055 cells)
     - 15.76 mW
     - 16.79 mW (1,269)
     - 16.19 mW (1,157)
   * - Registers
     - 16.68 mW
     - 17.91 mW
     - 18.03 mW
     - 18.53 mW
   * - Repair buffers
     - 26.33 mW (25,212)
     - 28.28 mW
     - 29.03 mW (24,678)
     - 28.97 mW (24,483)
   * - Hold cells and port buffers
     - 1.12 mW
     - 1.20 mW
     - 1.33 mW
     - 1.41 mW
   * - Logic
     - 6.20 mW
     - 6.66 mW
     - 7.17 mW
     - 7.03 mW
   * - SRAMs
     - 13.05 mW
     - 14.01 mW
     - 13.98 mW
     - 13.99 mW
   * - Tiles
     - 145.72 mW
     - 156.49 mW
     - 158.58 mW
     - not run (power check alone counts the tiles' Liberty)
   * - Total
     - 223.78 mW (165.8 pJ)
     - 240.32 mW, 1.28 mW left
     - 244.91 mW (169.0 pJ)
     -

(The tiles' row above holds 18 mW that are not the tiles': sign-off adds the locked limits' 6.0 mW
for each of the three SRAMs (full read rate, at any period) to the macros, and counts each tile with the
power of its own sign-off run. The second round below budgets with that split.)

The grade misses its power goal by 3.3 mW. The tiles take 2.1 mW and the top 2.5 mW more than release
1.4's energy a cycle would: the tile at 690 ps carries 292 more repair buffers and 206 more hold cells
(25,776 cells against 25,445), and the top's tree builder made finer leaf clusters at 690 ps (134 leaf
buffers on the ungated branch where release 1.4 has 72, for the same 629 sinks, wire and depth). The three
attempts (power recovery in the tile, in the top, and larger leaf clusters) are in the table above and
in ``signoff/pending`` (``engine_g145:goals:power_mw``), so the grade's top ends at ``SIGNOFF OPEN`` on
that row. Levers that remove flops or change the RTL (clock gating of the capture registers) were not
tried.

Release runs
------------

``make signoff`` ran from a clean checkout at 30f3de1 in an empty build folder (127 minutes for both
parts). The 1.35 GHz part gave ``SIGNOFF PASS`` for ``tile`` (27 checks) and ``engine`` (30, the frozen
check among them). Its tile equals the base's DEF, GDS and views (``make base-check-tile``), and its top's
final DEF equals release 1.4's byte for byte (sha256 ``e4518d2e...`` in both runs). Its figures are release
1.4's: setup +13.9 ps and hold +9.0 ps at the top, +15.0 ps and +6.4 ps in the tile, 223.79 mW, port skew
35.6 ps, flat block skew 92.0 ps at SS and IR sum 1.83%. Every own check of the 1.35 GHz part passed, and
``make handoff-check-broken`` (124 s) and ``make own-check-failures`` (324 s) passed afterwards in that
checkout.

.. code-block:: text

   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine: 30 passed; not applicable: antenna, rebuilt, faults, record
   base-check-tile: the tile's DEF, GDS and views equal the base's
   SIGNOFF PASS tile_g145: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL engine_g145 (not signed off): 27 passed; failed: clocks; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   fail port_skew/func/SS/clk 0.034507 ns (at most 0.0345), g_link[3].u_tx.credit$_SDFF_PP0_/CLK at 0.4521, mean 0.4176; 1 of 8550 port registers over

In that run the grade was tile run 6 and engine run 3, with power recovery at both levels. Its top missed
sign-off's port window by 0.007 ps on one register, and drew 244.35 mW. The grade's scan check failed there
as it must: run 3's placement put the four ``link_fault`` registers at places 809 to 828 of chain 1,
against the table's 626 to 644 of run 2. Since power recovery had given back only 0.56 mW, we took it back
(4eafaad), and the grade is again tile run 5 and engine run 2.

The grade's part then ran from a clean checkout at 4eafaad (``make signoff_g145``). Its tile gave
``SIGNOFF PASS`` (27 checks), and its layouts equal tile run 5 and engine run 2 (final DEF sha256
``f17ffccf...`` and ``97856e06...``, as in CI's dry run at eda99a7). That first try stopped on a full disk
during the top's sign-off, so the top's sign-off, own checks and hand-off ran again in the same checkout.
The top's sign-off took 46 minutes and ended open on the power goal alone, with run 2's figures.

.. code-block:: text

   SIGNOFF PASS tile_g145: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN engine_g145 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The grade's top reads setup +3.8 ps at SS (``south_rx_data[176]``), hold +0.6 ps at FF, port skew 26.8 ps
at SS against 34.5 ps, clock-pin slew 25.0 ps at TT, IR drop 1.78%, 244.91 mW and 1,113 Gb/s from the
bench at 690 ps; the tile +19.6 ps and +8.3 ps, IR drop 0.23% and 11.7 mW in its own run. The die is
453.248 x 324.04 um with 12 um channels and the tile 62.208 x 101.52 um, as at 1.35 GHz (sign-off's size
check and the floorplan checks). Every own check of the grade passed there (``make own-checks_g145``, 627 s): the bench and
reset checks, scan of both levels with the four ``link_fault`` bits at their table places, the Vt mix,
the floorplan checks with the spare clock check, the routed checks (setup +3.8 ps and hold +0.6 ps at the
top, as sign-off reads them), equivalence of both levels, flat timing (setup +3.9 ps at SS, hold +0.6 ps
at FF), flat clock (insertion 407.4 to 516.7 ps and block skew 109.3 ps at SS, 59.3 ps at FF, each tile
18.9 ps) and the IR sum (2.009% against 2.5%).

CI's dry run from a clean clone at 4eafaad passed 28 of 28 steps in 2,225 s (37.1 minutes), beside the
grade's sign-off in the other checkout. The 1.35 GHz change (``final-engine``) took 1,500 s and the
grade's top layout 600 s. An earlier dry run at eda99a7 passed 28 of 28 in 46.3 minutes beside the
grade's first sign-off, and one at 4eafaad stopped on the same full disk.

Energy a cycle, second round
----------------------------

Sign-off counts each tile with the power of its own sign-off run and adds 6.0 mW for each of the three
SRAMs (the locked limits' full read rate) at any period. Release 1.4 at 690 ps would therefore draw
(223.79 - 18) x 741/690 + 18 = 238.99 mW, which leaves the grade 2.6 mW of its goal, and run 2 stood
5.9 mW over that: 3.4 mW in the tiles (0.29 mW in each tile's own run, counted twelve times) and 2.5 mW in
the top's own cells. ``make power-groups-tile`` and ``make power-groups-engine`` now give the groups
with that split. Release 1.4's tile was measured again for this (``signoff run signoff/tile.toml --only
power`` on the base tile: 10.643 mW).

.. list-table:: The tile's own run by group (mW at TT, the tile's workload; ``make power-groups-tile``)
   :header-rows: 1

   * - Group
     - Release 1.4 tile (741 ps)
     - Scaled to 690 ps
     - Tile run 5 (690 ps)
     - Tile run 8 (690 ps)
   * - Clock tree and gates
     - 1.895 (588 cells)
     - 2.035
     - 2.177 (592)
     - 1.823 (608)
   * - Registers
     - 4.789
     - 5.143
     - 5.224
     - 5.232
   * - Logic
     - 3.318
     - 3.563
     - 3.579
     - 3.631
   * - Repair buffers
     - 0.393
     - 0.422
     - 0.447
     - 0.403
   * - Hold cells
     - 0.249
     - 0.267
     - 0.289
     - 0.294
   * - Total
     - 10.643
     - 11.430
     - 11.715
     - 11.383

The clock tree was the largest excess. At the tree builder's own aim of 37.5 ps of slew at the
registers, tile run 5's tree took 176 BUFx12f and 8 BUFx16f among its 490 buffers, where release 1.4's
tile, at the same aim, has 41 and 3 and reached 45.1 ps on the placement's estimate. The registers' clock
pins allow 60 ps at TT in sign-off; tile run 5 read 28.1 ps there and release 1.4's tile 32.5 ps.

- Tile run 7 built the tree of RVT buffers, whose internal energy is about a quarter below SLVT's at the
  same size. The builder then took larger ones (296 BUFx12f, 36 BUFx16f), the tile's latency grew by about
  90 ps at SS, and the tile drew 12.22 mW (tree 2.48 mW). Taken back.
- Tile run 8 lets the leaves aim at 50 ps (``-max_slew 50``): 255 BUFx4, 223 BUFx8, 18 BUFx12f and 10
  BUFx16f, 11.383 mW, 0.05 mW under release 1.4's energy a cycle. Its sign-off passes every check
  (``record`` aside, which compares with the recorded figures of run 5): setup +19.1 ps, hold +7.1 ps,
  port skew 21.7 ps at SS (34.5), clock-pin slew 35.3 ps at TT (60), clock skew 32.4 ps.

At the top, all 332 clock gates (76 gates and 256 copies, each driving one leaf buffer of 32 registers or
fewer) came out of the tree builder as ICGx8DC SLVT, although ``tree.tcl`` makes them ICGx4 RVT. The x8DC's
clock pin has 6.39 fF against the x4's 2.19 fF and about twice its internal energy; at TT they drew
1.84 mW of internal power. ``flow/engine_g145/cts.tcl`` puts them back to the x4 after the tree builder,
before the branches are balanced, and keeps them so.

.. list-table:: Top runs of the second round (power at sign-off's TT; timing from ``make check-layout-engine-route_g145``)
   :header-rows: 1

   * - Run
     - Change
     - Power
     - Setup at SS, hold at FF
   * - 5
     - Gates back to ICGx4 RVT, on tile run 5
     - 243.19 mW (run 2: 244.91)
     - +2.0 ps, -0.0 ps
   * - 6
     - Tile run 8, gates as the builder left them
     - not measured
     - the hold ECO's session read -2.3 ps of setup; not continued
   * - 7
     - Tile run 8 and the gates back to the x4
     - 236.33 mW
     - +12.5 ps, -0.5 ps
   * - 8
     - Run 7 with the hold ECO's mend
     - 236.33 mW
     - +9.4 ps, +2.7 ps

.. list-table:: The top by group (mW at TT, the bench's workload; ``make power-groups-engine``, tiles at their own run's power, SRAMs with sign-off's 6.0 mW each)
   :header-rows: 1

   * - Group
     - Release 1.4 (741 ps)
     - Scaled to 690 ps
     - Run 2 (690 ps)
     - Run 8 (690 ps)
   * - Clock tree and gates
     - 14.68 (1,055 cells)
     - 15.76
     - 16.79 (1,269)
     - 13.40 (1,052)
   * - Registers
     - 16.68
     - 17.92
     - 18.03
     - 18.10
   * - Repair buffers
     - 26.33
     - 28.28
     - 29.03
     - 29.61
   * - Hold cells and port buffers
     - 1.12
     - 1.20
     - 1.34
     - 1.17
   * - Logic
     - 6.20
     - 6.66
     - 7.17
     - 5.49
   * - SRAMs (Liberty and 18 mW added)
     - 31.05
     - 32.02
     - 31.98
     - 31.98
   * - Tiles (own runs)
     - 127.72 (10.643 each)
     - 137.16
     - 140.58 (11.715 each)
     - 136.60 (11.383 each)
   * - Total
     - 223.79
     - 238.99
     - 244.91
     - 236.33

Against run 2, run 8's top draws 3.4 mW less in its clock tree and gates, 1.7 mW less in logic, which
was not traced to a cause, and 0.6 mW more in repair buffers; its tiles draw 4.0 mW less.

With run 8's tile, one wait on each branch put the capture registers 10.8 ps ahead of the mean on the
placement's estimate, where run 2 needed four, so the top's tree is shorter (mean register arrival 460.4
ps against 487.1 ps at the same point). Sign-off of run 7 (stopped during its DRC, once run 8 was under
way) had finished 22 checks, and all but one passed: slack, on one hold end, the ungated capture register
``g_link[2].u_rx.fields_q[20]`` at -0.47 ps at FF, with 41.3 ps of setup at SS. The hold ECO had left it
at -0.29 ps (``RSZ-0064``): the repair keeps 15 ps of setup, and its own session reads that end's setup
far below OpenROAD's extraction (11.2 ps with a BUFx2 added, where OpenROAD reads 41.3 ps without it). The
grade's ECO (``tools/eco_hold_engine_g145.tcl``) now puts one BUFx2 at each end that the repair leaves
within 3 ps of missing, and keeps it while the end keeps 5 ps of setup in that session: on run 8 it mended
``fields_q[20]`` (-0.29 to +10.9 ps) and ``fields_q[17]`` (+0.7 to +12.1 ps).

.. image:: release-1.5-engine-run8.png
   :width: 100%

Engine run 8, routed: the twelve tiles (grey), the three SRAMs (white) and the top's cells.

.. image:: release-1.5-tile-run8.png
   :width: 50%

Tile run 8, routed.

Release run at aa51164
----------------------

``make signoff`` ran from a clean checkout at aa51164 in an empty build folder (8,112 s, 135 minutes for
both parts). The 1.35 GHz part gave ``SIGNOFF PASS`` for ``tile`` (27 checks) and ``engine`` (30, the
frozen check among them), its tile equal to the base's and its top's final DEF equal to release 1.4's byte
for byte (sha256 ``e4518d2e...``), with release 1.4's figures. The grade gave ``SIGNOFF PASS`` for
``tile_g145`` (27 checks) and ``engine_g145`` (29), and its layouts equal tile run 8 and engine run 8 byte
for byte (final DEF sha256 ``805687bd...`` and ``209e9c37...``). The grade's top reads setup +9.4 ps at SS
(``south_rx_data[17]`` to ``fields_q[17]``), hold +2.7 ps at FF, port skew 27.6 ps at SS against 34.5 ps,
clock-pin slew 36.1 ps at TT, IR drop 1.72%, 236.33 mW (163.1 pJ a cycle) against the goal of 241.6 mW,
1,113 Gb/s from the bench at 690 ps, 59,294 placed cells (850 spares); its tile +19.1 ps and +7.1 ps, port
skew 21.7 ps, clock-pin slew 35.3 ps, IR drop 0.23%, 11.38 mW in its own run and 25,224 placed cells.
Every own check of both parts passed in the same run. The grade's: the bench and reset checks, scan of
both levels with the four ``link_fault`` bits at the places of ``doc/link_fault_g145.tsv``, the Vt mix
(top SLVT 11.8% and RVT 80.3%, tile 12.9% and 69.8%), the floorplan checks with the spare clock check, the
routed checks (top +9.4 ps and +2.7 ps, tile +19.1 ps and +7.1 ps, as sign-off reads them), equivalence of
both levels, flat timing (setup +9.7 ps at SS, hold +3.3 ps at FF), flat clock (insertion 361.9 to 468.6
ps and block skew 106.7 ps at SS, 66.8 ps at FF, each tile 32.4 ps) and the IR sum (1.957% against 2.5%).
The 1.35 GHz part's own checks gave release 1.4's figures (flat setup +13.9 ps, hold +6.4 ps, block skew
92.0 ps at SS, IR sum 1.830%).

.. code-block:: text

   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   base-check-tile: the tile's DEF, GDS and views equal the base's
   SIGNOFF PASS engine: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS tile_g145: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS engine_g145: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

In the same checkout afterwards, ``make handoff`` (195 s) passed for the 1.35 GHz part and failed for the
grade on its tile's Liberty (below), and ``make handoff-check-broken`` (147 s) and ``make
own-check-failures`` (329 s) passed.

CI's dry run from a clean clone at 827747b passed 28 of 28 steps in 1,819 s (30.3 minutes), beside the
release run in the other checkout; 827747b differs from aa51164 in the grade's bad input of the routed
tile check and in documents. The grade's lane took 145 s for its tile, 396 s for its top and 369 s for the
top's routed check, and the 1.35 GHz change (``final-engine``) 1,182 s.

The grade's tile views
----------------------

The release run at aa51164 failed the grade's hand-off check on one arc of the tile: the setup arc of
``rst_n`` (fall) read 86.18 ps in the tile's SS Liberty and 79.28 ps in sign-off's timing of the same
layout at ``u_local_queue.rd_ptr[0]`` (6.90 ps apart, 5 ps allowed; rise 4.65 ps). That Liberty was the
view that the top was laid out and signed off on, written by the layout tool on its own extraction.

Cause. Two parts, read on tile run 8's layout in the release build. On sign-off's SPEF the layout tool's
timer still gives 84.11 ps, so 2.1 ps come from its extraction. The rest is one stage: along the path
``input277``, ``rebuffer994``, ``_21470_``, ``rebuffer1107``, ``_31910_`` (AO33x2 SLVT), ``hold4924``,
every stage agrees within 1 ps in the two timers but ``_31910_``, 42.98 ps in the layout
tool against 38.11 ps in OpenROAD, with the same slew (24.0 ps) and effective load (0.652 fF). The layout
tool's ``report_dcalc`` on that arc ends in "Inputs that switch together: delay 0.0046": it times two
inputs of one gate that carry one signal (here A1 and B1 of ``_31910_``, both on ``rebuffer1107``'s
output) as switching together, which sign-off's timer does not. Its ``set_joint_inputs 0`` turns
that off.

Three views of the SS corner were written on the same layout and held to sign-off's timing by the
hand-off check (``scripts/check_views.py`` by hand, on the release build):

.. list-table:: Setup arc of ``rst_n`` at ``clk``, SS, tile run 8's layout (sign-off: 78.61 ps rise, 79.28 ps fall)
   :header-rows: 1

   * - View
     - Rise (ps)
     - Fall (ps)
     - Apart (ps)
   * - Layout tool's extraction, inputs switching together (the view of aa51164)
     - 83.26
     - 86.18
     - 6.90
   * - Layout tool's extraction, ``set_joint_inputs 0``
     - 80.01
     - 80.82
     - 1.54
   * - Sign-off's extraction, ``set_joint_inputs 0``
     - 78.62
     - 79.23
     - 0.05

Fix. The grade's ``views-tile`` now also takes sign-off's own extraction of the final tile (``signoff run
--only parasitics``, 70 s; its SPEF equals the full run's but for the date line) and writes a second set
of Liberty views on it, one corner a session, with the inputs timed one by one (``flow/tile_g145/views.tcl``,
``build/tile_g145/views/timing``). The grade's top views are written with the same timer setting
(``flow/engine_g145/views.tcl``). The 1.35 GHz part's commands are unchanged.

Engine run 9 laid the top out on those timing views. Every stage ran again from synthesis (5.0 minutes),
and the top came out different: its hold ECO found 50 input ends of link 2's receive payload
(``g_link[2].u_rx.payload_q``) within 3 ps of missing hold, down to -1.37 ps at ``payload_q[511]``, and
refused 34 of the mends because one buffer would have cost them setup (down to -11.9 ps). The run was not
continued. The grade's top therefore stays laid out on the first set of views, as the 1.35 GHz part's top
is, and equals engine run 8 byte for byte (the same make run gave final DEF sha256 ``209e9c37...`` again);
sign-off of the top, the top's routed check and the hand-off read the timing views
(``TILE_TIMING_VIEWS``). The first set is the more pessimistic one on this arc (6.9 ps on setup); its hold
arcs of ``rst_n`` were within 0.4 ps of sign-off's and on the safe side. The layout handed off is engine run 8's, drawn above
(Energy a cycle, second round); run 9's layout was written over by the next make run and not drawn.

Release run at ffe6f81
----------------------

``make signoff`` ran from a clean checkout at ffe6f81 in an empty build folder (8,855 s, 148 minutes for
both parts, beside a CI dry run for its first 38 minutes). The 1.35 GHz part gave ``SIGNOFF PASS`` for
``tile`` (27 checks) and ``engine`` (30, the frozen check among them), its tile equal to the base's and its
top's final DEF equal to release 1.4's (sha256 ``e4518d2e...``). The grade gave ``SIGNOFF PASS`` for
``tile_g145`` (27) and ``engine_g145`` (29), its layouts equal tile run 8 and engine run 8 byte for byte
(``805687bd...``, ``209e9c37...``), and the top's sign-off now reads the tile's timing views. Its figures
are those of the run at aa51164 but power: setup +9.4 ps at SS, hold +2.7 ps at FF, port skew 27.6 ps,
clock-pin slew 36.1 ps, IR drop 1.72%, 236.32 mW (236.33 on the layout views), 1,113 Gb/s, 59,294 cells;
tile +19.1 ps and +7.1 ps, 11.38 mW. Every own check of both parts passed in the same run, with the
grade's figures of aa51164: flat timing +9.7 ps and +3.3 ps, insertion 361.9 to 468.6 ps, block skew
106.7 ps at SS, each tile 32.4 ps, IR sum 1.957%, Vt SLVT 11.8% at the top and 12.9% in the tile, the
routed checks +9.4/+2.7 ps (top, on the timing views) and +19.1/+7.1 ps (tile).

.. code-block:: text

   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   base-check-tile: the tile's DEF, GDS and views equal the base's
   SIGNOFF PASS engine: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS tile_g145: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine_g145: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   layout check of engine_g145 at route: pass   (setup_wns_ps = 9.4, hold_wns_ps = 2.7)

``make handoff`` in the same checkout afterwards (269 s) passed for both parts. The grade's arcs against
sign-off's timing:

.. code-block:: text

   arc: rst_n setup at clk, rise: Liberty 78.62 ps, sign-off 78.61 ps to u_local_queue.rd_ptr[0]$_SDFFE_PP0P_/D (0.01 ps apart)
   arc: rst_n setup at clk, fall: Liberty 79.23 ps, sign-off 79.28 ps to u_local_queue.rd_ptr[0]$_SDFFE_PP0P_/D (0.05 ps apart)
   check_views cre_tile: PASS
   arc: rst_n setup at clk, rise: Liberty -215.51 ps, sign-off -215.41 ps to u_reset.pin_q$_DFF_P_/D (0.10 ps apart)
   arc: rst_n setup at clk, fall: Liberty -211.87 ps, sign-off -211.77 ps to u_reset.pin_q$_DFF_P_/D (0.10 ps apart)
   arc: local_tx_ready setup at clk, rise: Liberty -93.27 ps, sign-off -97.04 ps to u_skid.local_tx_data[462]$_DFFE_PP_/D (3.77 ps apart)
   arc: local_tx_ready setup at clk, fall: Liberty -93.81 ps, sign-off -96.23 ps to u_skid.local_tx_data[462]$_DFFE_PP_/D (2.42 ps apart)
   check_views cre_engine: PASS
   check_sdc cre_engine: PASS   (shift FF: 7798 ports, 31186 arcs, largest difference 0.000 ps)
   check_sdc cre_tile: PASS     (shift FF: 689 ports, 2750 arcs, largest difference 0.000 ps)

The top's ``local_tx_ready`` arcs moved from 3.92 and 2.56 ps (views written with the inputs switching
together, engine run 8's working build) to 3.77 and 2.42 ps. The 1.35 GHz part's arcs are release 1.4's
(tile ``rst_n`` 1.15 and 0.81 ps, ``lout_pop`` 0.98 and 2.05 ps; top up to 4.44 ps).

In the same checkout afterwards, ``make handoff-check-broken`` (120 s) and ``make own-check-failures``
(310 s) passed. ``make own-check-failures_g145`` (289 s) stopped at ``check-layout-change-broken``, the
bad input of the 1.35 GHz part's metal-only change, which the grade has not; from 63c669c the grade's
list leaves that check and the base's digest out, and at 63c669c, in the same checkout and build, it
passed (286 s): every bad input of the grade failed as it must (floorplan, scan of both levels with the
table one place off, reset-x, the short reset, the false FP claim, equivalence, the hand-off copies, the
spare clock, the routed tile check with its outputs 30 ps sooner), and the fault mutants were caught, 20
of 20 (18 at the pins).

.. code-block:: text

   check-floorplan-broken: the bad inputs failed
   scan-tile-broken: every bad input failed
   scan-engine-broken: every bad input failed
   equiv-engine-broken: every bad input failed
   check-spares-broken: every bad input failed
   check-layout-tile-route-broken: the bad input failed on setup and on its unconstrained outputs
   fault mutants: 20 of 20 killed, 18 of them at the pins

CI's dry run from a clean clone at ffe6f81 passed 28 of 28 steps in 2,294 s (38.2 minutes), beside the
release run and, for its first eight minutes, a sign-off of the grade's top in the working build (which the
kernel ended for want of memory, as the least important of the three, after its slack check had passed
at +9.4 ps and +2.7 ps). The grade's tile lane took 610 s against 145 s at 827747b: its sign-off
extraction took 292 s there (70 s on an idle machine), and synthesis to the final stage 236 s. A second dry
run from a clean clone at 1288bf1 (which adds documents, the spare-flop report and the grade's list of
bad inputs) passed 28 of 28 in 1,490 s (24.8 minutes) on an idle machine; the grade's tile lane took
241 s there.

Not checked or open
-------------------

- The grade's hand-off check, which failed at aa51164 on the tile's ``rst_n`` arc (6.90 ps), passes at
  ffe6f81 (The grade's tile views; Release run at ffe6f81). The grade's top is still laid out on tile
  views that read that arc 6.9 ps longer than sign-off, and is signed off and handed off on the timing
  views; a top laid out on the timing views (engine run 9) left 34 hold ends that its ECO would not mend
  and was not continued.
- Thin margins at the grade's top: hold +2.7 ps at FF, and setup +9.4 ps at SS on ``fields_q[17]``, one of
  the two ends that the mend padded. The flat block skew is 106.7 ps at SS against 120 ps.
- The grade's spare flops against their branch (``make spare-skew_g145`` in the release checkouts at aa51164 and ffe6f81, the same figures): on the
  ungated branch the other 528 registers arrive at 387.1 to 398.7 ps (early) and 440.3 to 453.7 ps (late)
  at SS, and 6 of the 100 spare flops stand up to 2.4 ps outside that span (8 up to 1.5 ps at FF). They
  are not all within it. In each tile (``make spare-skew_g145`` at 63c669c in the checkout of ffe6f81), 1 of the
  48 spare flops stands 0.2 ps outside the span of the tile's 1,081 other registers on its ungated branch,
  at SS and at FF (12 of 576 over the twelve tiles). No change was made for it: the spare flops sit on
  the tree builder's leaves, and moving them to other leaves would lay the top out again.
- The tile budgets depend on the tile's views through the top's repair, and were derived once (plan); they
  were not derived again for tile run 8.
- Logic power at the top fell by 1.7 mW between runs 2 and 8 for a cause not traced.
