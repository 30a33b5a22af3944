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
     - -28.6 ps (laypnr's report)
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

Not checked or open
-------------------

- The grade's power goal, above.
- The grade's hold margin at the top is small (+1.6 ps in the routed check of run 3).
- The tile budgets depend on the tile's views through the top's repair, and were derived once (plan).
- The grade's flat block skew is 109.3 ps at SS against 120 ps, more than release 1.4's 92.0 ps. Whether
  the grade's spare flops sit within their branch's skew was not read from its arrivals.
- The grade's hand-off (``make handoff_g145`` at 4eafaad, 124 s) writes every view, but its check fails
  on the top's Liberty: the setup arc of ``local_tx_ready`` reads -114.12 ps (rise) and -125.48 ps (fall)
  against sign-off's -119.94 and -130.61 ps at ``u_skid.local_tx_data[280]`` and ``u_skid.spare_data[343]``,
  5.82 and 5.13 ps apart where the check allows 5. ``rst_n`` is within 0.15 ps. The grade's views are
  therefore not handed off; the 1.35 GHz part's hand-off passed at 30f3de1.
- The grade's own-check failures on bad inputs were not run on its layouts; the checks are those of the
  1.35 GHz part, whose failures on bad inputs passed at 30f3de1, and the grade's scan table check failed on
  run 3 as it must.
