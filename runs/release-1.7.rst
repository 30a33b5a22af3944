Release 1.7: even capture leaves, the grade's top signed off
=============================================================

Release 1.7 mends the grade's top, which failed sign-off's port skew at SS in release 1.6 (35.75 ps
against 34.5 ps). The tree step of both parts' tops now evens the leaves of the capture branch, and the
grade's routed hold ECO mends more of the ends that its repair leaves short. The RTL, the constraints and
the tiles' layout scripts did not change, and the tiles' layouts equal release 1.6's.

The grade's port skew
---------------------

``make clock-groups-engine`` reads a sign-off run's database, SPEF and effective SDC of the functional
mode again at one corner and groups the registers' clock latency (midway between early and late, as
sign-off takes it) by RTL instance and by the kind of leaf that clocks them, against the mean of all
registers. It is a report and judges nothing; its port groups (8,576 registers) hold the 8,550 that
sign-off counts as port registers. On the grade's release 1.6 sign-off run at 2a27bc6 (engine_g145 run
11), at SS:

.. code-block:: text

   engine_g145_SS: 10586 registers, mean latency 454.1 ps; figures in ps against that mean
   group                                    leaf      count  earliest    mean  latest
   u_local_rx                               other        32     -30.4   -29.9   -29.3
   u_local_rx                               copy        736     -35.7   -25.2   -15.8
   g_link[].u_rx                            capture    3092     -32.7   -14.8     0.8
   g_link[].u_tx                            copy       2944      -1.3     7.6    19.9
   u_skid                                   copy       1472       6.4    13.0    27.5
   port registers: 8576, earliest -35.7, latest 27.5

The local receive registers behind their gate copies set the early end. Read in a session of the same
kind on that run (clock pins of the gates and loads of each leaf), the copies' clock pins came within 12
ps of one another (-85.2 to -73.5 ps about the mean), but each copy's one buffer and the ungated capture
registers' BUFx4 then delay their registers by their load: the ungated buffers with 8 to 11 registers
clocked them up to 32.7 ps before the mean, those with 38 up to 0.8 ps after it. The tree builder
balances the capture branch at the copies' and those buffers' clock pins, and cannot see that step,
which comes after it. Since release 1.6 the branch's ungated buffers carry the 2,976 payload registers of
the link receive registers, so the spread grew from 27.6 ps (release 1.5) to 35.75 ps.

Even capture leaves
-------------------

The tree step (``flow/engine/cts.tcl``, EVEN CAPTURE LEAVES) now takes each buffer that clocks only
capture registers, times the branch on the placement's estimate with each size from BUFx2 to BUFx16f
(SLVT) in turn, and gives each buffer the size whose registers come nearest the mean of all capture
registers, with no clock pin's slew over the largest that the builder's own sizes gave. A leaf that is
still more than 8 ps early gets one BUFx4 ahead of its buffer and is sized again. The capture lead of the
branch as a whole (15 ps at 1.35 GHz, 10 ps in the grade, in whole delay buffers on the other branches)
is set after this step, as before, and took the same number of waits in both parts.

.. code-block:: text

   1.35 GHz: cts: 297 capture leaf buffers, 159 resized and 9 behind a buffer of their own; their registers from -12.2 to 20.5 ps, now -7.2 to 4.8 ps, about the capture mean of 517.0 ps; slew at most 67.3 ps
   grade:    cts: 163 capture leaf buffers, 104 resized and 4 behind a buffer of their own; their registers from -19.7 to 17.8 ps, now -7.8 to 4.1 ps, about the capture mean of 485.4 ps; slew at most 75.8 ps

The estimate's spread before the step (-19.7 to +17.8 ps in the grade) matched sign-off's on release
1.6's routed top (-18.8 to +17.7 ps about the capture registers' mean at SS), so the step works on the
placement. Both tops were laid out again from the tree on (engine run 43 and engine_g145 run 12). On
sign-off's extraction of those layouts at SS the port registers span -22.2 to +16.3 ps about the mean in
the 1.35 GHz part (window 37.05 ps) and -25.6 to +28.0 ps in the grade (window 34.5 ps; +28.7 ps after
run 13's ECO), the late end being the skid buffer's registers behind their copies, which the step does
not touch.

The grade's hold
----------------

Sign-off's slack check on engine_g145 run 12 read +2.1 ps of setup at SS and +0.1 ps of hold at FF, at
``g_link[2].u_rx.payload_q[470]``, an input of the south port with 45.7 ps of setup at SS. The grade's
routed ECO had tried its mend there (one BUFx2 RVT at the pin of each end left within 3 ps of missing
hold) and refused it, as its session read only 4.80 ps of setup with the buffer, under its floor of 5 ps.
Sign-off read 126 ends of that port under 3 ps of hold, each with 35 ps or more of setup; the ECO's
session reads their hold up to 3 ps better than sign-off. On the 46 ends that it mended, sign-off read
setup within 2.6 ps of the session, so the session's setup with the buffer is to be trusted, and the
mend was made finer instead of looser: ``tools/eco_hold_engine_g145.tcl`` now takes the 400 worst ends
within 5 ps of missing hold and tries BUFx2 RVT, then LVT, then SLVT at each, keeping the first with
which the end keeps 5 ps of setup. On run 13 it took 357 RVT, 42 LVT and 1 SLVT, and sign-off's slack
check read +2.2 ps of setup at SS and +4.1 ps of hold at FF.

.. list-table:: Routed tops (the flow's ECO stage on OpenROAD's extraction of the route; sign-off's slack check)
   :header-rows: 1

   * - Run
     - ECO setup, hold (ps)
     - Sign-off setup at SS, hold at FF (ps)
     - Overflow, violations
     - Note
   * - engine run 43
     - +18.0, +7.2
     - +21.4, +10.0
     - 2 edges, 0
     - even capture leaves
   * - engine_g145 run 12
     - +3.4, +6.8
     - +2.1, +0.1
     - 0, 0
     - even capture leaves
   * - engine_g145 run 13
     - +1.6, +6.8
     - +2.2, +4.1
     - 1 edge, 0
     - run 12 with the finer mend

.. list-table:: Cells of the routed tops (``make cells-engine STAGE=5_route``)
   :header-rows: 1

   * - Kind
     - 1.35 GHz, run 43
     - Grade, run 13
   * - Registers
     - 10,586
     - 10,586
   * - Logic
     - 14,061
     - 14,273
   * - Clock
     - 1,381
     - 1,058
   * - Repair buffers
     - 24,944
     - 22,516
   * - Hold cells
     - 10,588
     - 9,602
   * - Scan enable buffers
     - 691
     - 719
   * - Placed, spares included
     - 62,251
     - 58,754

.. image:: release-1.7-engine.png
   :width: 480

The 1.35 GHz top of engine run 43 (final DEF).

.. image:: release-1.7-engine_g145.png
   :width: 480

The grade's top of engine_g145 run 13 (final DEF).

Release runs at e9fafd5
-----------------------

``make -k signoff-part`` ran from a clean checkout at e9fafd5 in an empty build folder, and ``make -k
GRADE=_g145 signoff-part`` from a second clean checkout at the same commit beside it, each followed by
``make handoff-part``, ``make handoff-check-broken`` and ``make own-check-failures`` (3 h 39 min in all
for each). Every level of both parts was laid out from the RTL in these runs, and the layouts equal those
of the working build byte for byte (final DEFs ``300911ed...`` for the 1.35 GHz top, ``bc83f750...`` for
its tile, ``b8b101e6...`` and ``805687bd...`` for the grade). Sign-off's lock check found no locked copy
beside these checkouts and read not applicable; run alone (``signoff run signoff/LEVEL.toml --only
lock``) in the working checkout, whose locked files are those of e9fafd5, it passed at all four levels.

.. code-block:: text

   SIGNOFF PASS tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tile_g145: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine_g145: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   engine      port_skew/func/SS/clk: 0.02216 ns (at most 0.03705), g_link[0].u_rx.payload_q[408]$_DFF_P_/CLK at 0.4653, mean 0.4874; 0 of 8550 port registers over
   engine_g145 port_skew/func/SS/clk: 0.028717 ns (at most 0.0345), u_skid.spare_data[730]$_DFFE_PP_/CLK at 0.4826, mean 0.4539; 0 of 8550 port registers over
   engine_g145 setup/func/SS: 0.002174 ns (at least 0), south_rx_data[485] to g_link[2].u_rx.payload_q[485]$_DFF_P_/D
   engine_g145 hold/func/FF: 0.004092 ns (at least 0), south_rx_data[620] to g_link[2].u_rx.payload_q[620]$_DFF_P_/D
   engine_g145 slew/func/TT: 52.842 ps (at most 60), g_link[2].u_rx.payload_q[766]$_DFF_P_/CLK; 0 of 10586 pins over

``make clock-groups-engine`` on the two release runs at SS: the port registers span -22.2 to +16.3 ps
about the mean of 487.4 ps in the 1.35 GHz part and -25.6 to +28.7 ps about 453.9 ps in the grade, the
late end in both being the skid buffer's registers behind their copies.

.. list-table:: Release runs at e9fafd5
   :header-rows: 1

   * - Figure
     - 1.35 GHz part
     - Grade
   * - Top setup at SS, hold at FF
     - +21.4 ps, +10.0 ps
     - +2.2 ps, +4.1 ps
   * - Tile setup, hold
     - +15.0 ps, +6.4 ps
     - +19.1 ps, +7.1 ps
   * - Port skew at SS, TT, FF
     - 22.2, 15.2, 15.6 ps (37.05)
     - 28.7, 22.8, 19.6 ps (34.5)
   * - Clock-pin slew at TT, top and tile
     - 33.8 ps, 32.5 ps
     - 52.8 ps, 35.3 ps
   * - IR drop, top and tile
     - 1.61%, 0.22%
     - 1.72%, 0.23%
   * - Power
     - 222.79 mW
     - 236.32 mW (goal 241.6)
   * - Mutants at the top
     - 28 of 30 (1 set aside), 19 of 20
     - 28 of 30 (1 set aside), 19 of 20
   * - ``scan_en`` in the shift mode, top: hold at FF, setup at SS
     - +164.7 ps, +3.10 ns
     - +128.4 ps, +3.83 ns
   * - ``scan_en`` in the shift mode, tile
     - +54.4 ps, +4.81 ns
     - +57.8 ps, +4.68 ns
   * - Flat timing, setup at SS and hold at FF
     - +16.6 ps, +6.4 ps
     - +2.1 ps, +4.3 ps
   * - Flat insertion and block skew at SS (FF)
     - 459.4 to 524.7 ps, 65.2 ps (44.3)
     - 406.2 to 488.4 ps, 82.2 ps (43.2)
   * - Each tile's skew at SS (FF)
     - 37.1 ps (21.6)
     - 32.4 ps (22.5)
   * - IR sum
     - 1.830%
     - 1.957%
   * - Vt mix, top and tile (SLVT, RVT)
     - 7.7% and 86.6%, 11.1% and 73.4%
     - 5.5% and 84.8%, 12.9% and 69.8%
   * - Placed cells, top and tile
     - 62,251, 25,445
     - 58,754, 25,224

Every own check of both parts passed in the same runs (bench 17 runs, four-state reset, scan of both
levels with every flop on a chain, Vt mix, floorplan, routed checks, equivalence with the 163 clock gate
copies merged into 8 gates, flat timing, flat clock, IR sum). ``make handoff`` passed for both parts: the
tiles' ``rst_n`` arcs read as in release 1.6 (1.15 and 0.81 ps from sign-off at 1.35 GHz, 0.01 and 0.05
ps in the grade), the tops' within 0.06 ps and 0.15 ps, every SDC within 0.000 ps, and the check left
``scan_en`` out of its pick of the worst input. ``make handoff-check-broken`` and ``make
own-check-failures`` failed every bad input as they must in both parts. The link_fault tables and the
1.35 GHz top's spare list written again from these layouts (``make link-fault-table``, ``make
link-fault-table GRADE=_g145``, ``make spares-engine``) equal the committed ones, and the two pictures
above are ``make image-engine STAGE=6_final`` of these runs.

CI
--

CI's dry run from a clean clone at e9fafd5 with an empty ``HOME`` (``.ci/run``) passed 29 of 29 steps in
3,111 s, beside the end of the release runs and their reports, ``early-engine`` on the 1.35 GHz top's
placement among them.

Not checked or open
-------------------

- 1.35 GHz top: 61,401 cells without its 850 spares against the target of 55,000, 10,588 hold and delay
  cells against 5,000, and 1 track of global route overflow on M4 in the north strip by the guides after
  repair, where the router's own reports read none (``signoff/pending``).
- The grade's margins are thin: setup +2.2 ps at SS, hold +4.1 ps at FF at sign-off, flat setup +2.1 ps.
- The grade's clock-pin slew at TT is 52.8 ps against 60 ps; the 1.35 GHz top's fell to 33.8 ps.
- The engine's own hand-off Liberty is of the functional mode and has no ``scan_en`` arcs; the tile's
  carry them.
- Sign-off's lock check was not applicable in the release checkouts, which had no locked copy beside
  them, and was run alone in the working checkout.
