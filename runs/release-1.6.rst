Release 1.6: whole flits at off ports, scan_en in the shift mode
=================================================================

Release 1.6 mends the link receive register, which kept only the 24 field bits of a flit that reached an
off port, so that a config flit for another block kept across the role change left with a stale payload
(interface specification, Flits and Credit links). The RTL change moves the top's logic, so both parts'
tops are laid out from the RTL again, the 1.35 GHz part's for the first time since its base was frozen at
ebc374c. Release 1.6 also times ``scan_en`` in the shift mode at every level, and CI runs sign-off's early
check of the 1.35 GHz top on its placement. The tiles' RTL and layout scripts did not change.

The receive register
--------------------

Each link port's receive register took its payload (bits 767 to 24) through a clock gate enabled by the
port's role, so while a port was off only the fields were taken. A data flit taken then is dropped, but a
config flit is kept across a role change, and the locked testbench's config run now sends three configs
for another block into an off port behind the config that makes it a bypass or a tree parent. On the old
RTL ``+test=config +seed=4 +faults`` failed:

.. code-block:: text

   BENCH FAIL: cycle 1917: east: bypass from west #50: got type 1 value 0 bb6b89da, expected type 1 value f96b89da

We first kept the gate and let a valid config flit at the pins enable it too. Every bench run passed, but
the enable then comes from the pins in the cycle in which the flit is there, and the gate's copies are
clocked ahead of the registers they feed. The 1.35 GHz top (engine run 40) missed setup at global route by
up to 73.0 ps on 85 gate enables, and the grade by 148.7 ps:

.. code-block:: text

   clk_gate_copy_115/ENA  south_rx_type[2]  allowed 741.0  skew -132.7  setup 69.1  input 390.0  logic 38.7  buffers 121.4  slack -73.0
   [INFO LPN-0116] The worst path runs from south_rx_type[1] to clk_gate_copy_114/ENA, with slack -147.875.

The register now takes the whole flit in every cycle, as it already took the fields, and has no clock
gate. The gate only ever saved power on an off port, since it was open on every port that is on, idle or
not. Both tops were laid out again from that RTL (engine runs 41 and 42 and engine_g145 runs 10 and 11 below).

scan_en in the shift mode
-------------------------

Every shift SDC held ``scan_en`` at 1 by case analysis and every functional SDC held it at 0, so no path
from ``scan_en`` to a scan flop's or a clock gate's ``SE`` pin was timed at any corner. The shift SDCs of
both levels of both parts now leave it free, so sign-off times it against its 4,000 ps budget at the 10 ns
shift period, setup at SS and hold at FF. The functional mode still holds it at 0.

- The top's layout constraints now leave ``scan_en`` free with its setup false, as the tile's did, and the
  stages after placement read them, so that the top's hold repair sees the ``scan_en`` paths.
- The tile's Liberty views are written with ``scan_en`` free, so they carry its setup and hold arcs, and the
  top's shift mode times ``scan_en`` into the tiles. The tile's setup arc of ``scan_en`` reads 1,006 ps at
  SS, since its layout leaves that setup to the shift mode.
- The hand-off check compared the setup arc of the input with the largest entry, which is now
  ``scan_en``, with sign-off's functional timing, where it is held. It now takes the worst input among
  the ports that the functional mode times, and fails when asked for a held one (``make
  handoff-check-broken``, new bad input ``held-port``).

``make scan-en-timing-LEVEL`` reads the ``scan_en`` paths again in OpenROAD on a level's sign-off
database, SPEF and effective SDC of the shift mode. On the release runs at 2a27bc6:

.. code-block:: text

   engine       FF  u_hub.g_queue[0].u_queue.stage_entry[13]$_DFF_P_/SE                 0.3775  0.5172   0.1398 (MET)
   engine       SS  g_tile[4].u_tile/scan_en (cre_tile)                                  9.2828  6.1655   3.1173 (MET)
   tile         FF  g_link[0].u_queue.g_entry[4].entry_q[35]$_DFF_P_/SE                  0.1357  0.1901   0.0544 (MET)
   tile         SS  g_two_lanes.g_lane[0].u_lane.u_add_cd.u_s2_gate.u_icg/SE (ICGx1)     9.9898  5.1759   4.8139 (MET)
   engine_g145  FF  u_reset.pin_q$_DFF_P_/SE                                             0.3516  0.4701   0.1185 (MET)
   engine_g145  SS  g_tile[6].u_tile/scan_en (cre_tile)                                  9.1482  5.2483   3.9000 (MET)
   tile_g145    FF  g_link[0].u_queue.g_entry[6].entry_q[12]$_DFF_P_/SE                  0.1321  0.1899   0.0578 (MET)
   tile_g145    SS  u_lout_queue.g_entry[3].entry_q[2]$_DFF_P_/SE                        10.0746 5.3906   4.6840 (MET)

The setup paths into the tiles take about 1.7 ns from the top's pin, since the top's layout leaves that
setup to the shift mode; they keep 3.1 ns or more.

Tops laid out from the RTL
--------------------------

The 1.35 GHz top is no longer the release 1.4 change on the frozen base. ``make layout-engine`` runs the
whole flow as it did before the freeze, and sign-off's configuration of the top has no frozen table.
Release 1.4's change (``base/``, ``base.mk``, the change stage and its scripts) stays in the tree, outside
the build and CI, and runs at commit dffa27e, whose RTL is the base's. The 1.35 GHz tile is the
base's: on the working build its base layers match ``base/tile.digest``, its GDS digest equals
``base/tile.gds`` and its LEF the base's, and sign-off of the tile gave release 1.4's figures (+15.0 ps,
+6.4 ps, 10.64 mW). Its Liberty views differ from the base's by the arcs of ``scan_en``.

.. list-table:: Routed tops (the flow's ECO stage on OpenROAD's extraction of the route)
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Overflow, violations
     - Note
   * - engine run 40
     - -43.7
     - +2.2
     - 2 edges, 0
     - the gated receive register, not continued
   * - engine run 41
     - +21.9
     - +5.7
     - 0, 0
     - 4,315 hold buffers in the ECO
   * - engine run 42
     - +12.4
     - +5.5
     - 0, 0
     - run 41 with the clock gates back to ICGx4 RVT; 4,329 hold buffers in the ECO
   * - engine_g145 run 10
     - -0.6
     - +3.6
     - 0, 0
     - sign-off read -1.0 ps on 4 payload registers of the north port
   * - engine_g145 run 11
     - +2.7
     - +3.6
     - 0, 0
     - run 10 with the ECO's setup mend

Engine run 41 drew 225.02 mW at sign-off's power check against the 1.35 GHz part's 225 mW (release 1.4:
223.79), with 79.30 mW in the top's own cells. Its tree builder had made every clock gate ICGx8DC SLVT,
which the grade already took back to ICGx4 RVT after the tree (run record of release 1.5, Energy a cycle,
second round). Both tops now take that step (``flow/engine/cts.tcl``): on engine run 42 the top's own
cells drew 77.52 mW, 223.25 mW in all, with +17.7 ps of setup at SS and +10.2 ps of hold at FF in a
sign-off run of the slack, electrical, corners and power checks. The grade's final DEF is unchanged by
the move (sha256 ``057d5bd6...``).

In engine_g145 run 10 the four ends that sign-off read short (-1.0 to -0.4 ps at SS) were payload
registers of the north port, each behind an HB1xp67 and an HB2xp67 that the hold repair had put ahead of
the port buffer, with 18.8 ps of hold at FF. The grade's routed ECO now swaps the repair's delay cells on
each end under 5 ps of setup for quicker ones, where every end behind the cell keeps 3 ps of hold (21
cells on 21 ends). Sign-off's slack check on run 11 read +2.36 ps of setup at SS and +1.11 ps of hold at
FF, the hold at ``g_link[2].u_rx.payload_q[421]``, which the swaps did not touch.

.. list-table:: Cells of the routed tops (``make cells-engine STAGE=5_route``)
   :header-rows: 1

   * - Kind
     - 1.35 GHz, run 42
     - Grade, run 11
   * - Registers
     - 10,586
     - 10,586
   * - Logic
     - 14,036
     - 14,273
   * - Repair buffers
     - 25,035
     - 22,511
   * - Hold cells
     - 10,263
     - 8,786
   * - Scan enable buffers
     - 687
     - 719
   * - Placed, spares included
     - 61,979
     - 57,929

.. image:: release-1.6-engine.png
   :width: 480

The 1.35 GHz top of engine run 42 (final DEF).

.. image:: release-1.6-engine_g145.png
   :width: 480

The grade's top of engine_g145 run 11 (final DEF).

CI
--

CI lays the 1.35 GHz top out from the RTL in its own lane and runs sign-off's early check on its placed
DEF (``early-engine``), as it did for the tiles and the grade's top.

Release runs at 2a27bc6
-----------------------

``make signoff`` ran from a clean checkout at 2a27bc6 in an empty build folder, and the grade's part of it
(``make -k GRADE=_g145 signoff-part``) from a second clean checkout at the same commit beside it. In the
first, the tile gave ``SIGNOFF PASS`` and the top's sign-off was ended by the kernel for want of memory
during its gatesim check, with the second checkout's sign-off, a CI dry run and a working sign-off also
running (``Out of memory: Killed process ... python3``, 12.9 GB). The run was stopped there, before it
reached the grade, and ``make signoff-engine`` ran in the same checkout and build (4,233 s, the tile's
sign-off again first), then ``make -k own-checks`` (550 s), ``make handoff-part`` (165 s), ``make
handoff-check-broken`` and ``make own-check-failures``. The layouts equal those of the working build
byte for byte (final DEFs ``82f37ba0...`` for the 1.35 GHz top, ``bc83f750...`` for its tile,
``057d5bd6...`` and ``805687bd...`` for the grade).

.. code-block:: text

   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tile_g145: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL engine_g145 (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   fail port_skew/func/SS/clk: 0.035746 ns (at most 0.0345), u_local_rx.data[345]$_DFF_P_/CLK at 0.4183, mean 0.4541; 32 of 8550 port registers over
   10,all,caught,"test=reset,seed=5","rtl/cre_rx_port.sv:24: g_link[2].u_rx.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of g_link[2].u_rx.rx_credit"

.. list-table:: Release runs at 2a27bc6
   :header-rows: 1

   * - Figure
     - 1.35 GHz part
     - Grade
   * - Top setup at SS, hold at FF
     - +17.7 ps, +10.2 ps
     - +2.4 ps, +1.1 ps
   * - Tile setup, hold
     - +15.0 ps, +6.4 ps
     - +19.1 ps, +7.1 ps
   * - Port skew at SS
     - 23.2 ps (37.05)
     - 35.75 ps (34.5), failed
   * - Clock-pin slew at TT, top and tile
     - 47.9 ps, 32.5 ps
     - 53.1 ps, 35.3 ps
   * - IR drop, top and tile
     - 1.61%, 0.22%
     - 1.72%, 0.23%
   * - Power
     - 223.25 mW
     - 236.19 mW (goal 241.6)
   * - Mutants at the top
     - 28 of 30 (1 set aside), 19 of 20
     - 28 of 30 (1 set aside), 19 of 20
   * - Flat timing, setup at SS and hold at FF
     - +16.6 ps, +6.4 ps
     - +2.2 ps, +0.8 ps
   * - Flat insertion and block skew at SS (FF)
     - 458.9 to 523.8 ps, 64.9 ps (43.9)
     - 406.0 to 486.6 ps, 80.7 ps (45.0)
   * - Each tile's skew at SS
     - 37.1 ps
     - 32.4 ps
   * - IR sum
     - 1.830%
     - 1.957%
   * - Vt mix, top and tile (SLVT, RVT)
     - 7.1% and 88.1%, 11.1% and 73.4%
     - 5.6% and 84.6%, 12.9% and 69.8%
   * - Routed checks, top and tile
     - +17.7/+10.2 ps, +15.0/+6.4 ps
     - +2.4/+1.1 ps, +19.1/+7.1 ps

Every own check of both parts passed. ``make handoff`` passed for both parts: the tiles' ``rst_n`` arcs
read as before (1.15 and 0.81 ps from sign-off at 1.35 GHz, 0.01 and 0.05 ps in the grade), the tops'
within 0.12 ps, every SDC within 0.000 ps, and the check left ``scan_en`` out of its pick of the worst
input. ``make handoff-check-broken`` and ``make own-check-failures`` failed every bad input as they must in
both parts (held-port among them; the grade's fault mutants 20 of 20). CI's dry run from a clean clone at
2a27bc6 passed 29 of 29 steps in 2,001 s beside the release runs, the 1.35 GHz top's ``early-engine``
among them, and a second one at 59d8a96 (the ``scan_en`` report target on top) in 1,616 s.

Not checked or open
-------------------

- The grade's top fails sign-off's port skew at SS: 35.75 ps against 34.5 ps, 32 of 8,550 port registers
  over, the local receive registers behind their gate copies 35.75 ps before the mean (release 1.5: 27.6
  ps). A capture lead of 5 ps in place of 10 gave the same tree (the waits come in whole buffers). The
  grade's top is not signed off at this release; it needs a new tree step and a new layout.
- The grade's margins are thin: setup +2.4 ps, hold +1.1 ps at sign-off, flat hold +0.8 ps.
- Clock-pin slew at TT rose to 47.9 ps (1.35 GHz) and 53.1 ps (grade) against 60 ps: the ungated capture
  branch's leaves now carry the payload registers, about 38 of them behind each BUFx4 that the tree step
  adds for the few ungated capture registers it was written for.
- The 1.35 GHz top's first release sign-off was ended for want of memory and run again in the same
  checkout; the memory was taken by runs started beside it.
- 5 tracks of global route overflow on M4 in the north strip after repair by the guides, 61,129 top cells
  without the spares and 10,263 hold and delay cells (``signoff/pending``).
- The engine's own hand-off Liberty is of the functional mode and has no ``scan_en`` arcs; the tile's
  carry them.
