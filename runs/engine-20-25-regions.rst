Engine runs 20 to 25: regions taken down, port chains placed, a routed ECO
==========================================================================

Runs 20 to 23 are ``make final-engine`` on tile run 5, each from the files of the commit named, and runs
24 and 25 are the layouts of the release 1.1 and 1.2 runs (``make signoff`` from a clean checkout).
Figures are at the slow corner on the global routes after repair unless marked. Run 21 was signed off in
a second checkout of its files, whose copy of the tile's sign-off report the command did not take as this
tile's own run, and run 23 in the working checkout, where the tile's report was stale.

.. image:: engine-25-route.png

Run 25 routed: tiles grey, registers and gates blue, buffers red, other logic and filler green, the three
SRAMs white in the band.

Cause
-----

Release 1.0's sign-off (engine run 18) read clock-pin slews of 110 ps at TT, the port registers 66 ps
from their mean, 4.5% of IR drop at clock buffers on the rail ends of the channels, and setup misses of up
to 59 ps on the link inputs, whose hold cells took the time. All four came from one cause. The placement
regions keep each strip's and the hub's logic in place while the cells are spread, and the legaliser
keeps every cell outside a region's group out of it. The clock gate copies and the tree's buffers are in
no group, so each clock tree step moved them out of the strips to the nearest free rows, the ends of the
channels, up to 70 um from their registers:

.. code-block:: text

   clknet_0_clk_gate_copy_91_net  driver clkbuf_0_clk_gate_copy_91_net at 377.9 308.6, 32 sinks at x 444.4 to 449.1
   clk_gate_copy_91 placed at 447.3 308.8 before the tree builder, at 377.4 307.8 after it
   CTS-0901 clk_gate_copy_91_net: latency 49.5 - 50.0 ps, largest slew at a register 77.0 ps, wire 108 um

Of 994 clock cells in the release layout 3 stood in a strip. Hold buffers and the transmit pins'
inverters, also outside the groups, went the same way (``hold313807`` drove a transmit register 100 um
away with 0.63 ns of slew).

Fixes
-----

- Run 20 takes the regions down once the chains are stitched (``flow/engine/place.tcl``), adds M5 straps
  near both ends of every channel, where the rows ended up to 4.7 um beyond the last strap, and puts a
  buffer at each port that meets logic directly (34 in the release run). An IR estimate on the release
  layout with its power by instance put the straps alone at 2.28% against 4.54%.
- Run 21 places the buffers and inverters between each pin and its port register on the line between
  them. In run 20 the worst end, ``west_tx_data[453]`` at -79.5 ps, had its inverter 16 um from both, and
  the repair on the routes, which goes by the worst end, took itself back at that miss.
- Run 22 stopped the ungated branch 25 ps early for run 21's late credit and valid registers. The capture
  branch then lost its lead and waited, and routed setup fell to -12.4 ps, so run 23 goes back to run 21's
  balance and hangs the registers that an input reaches through one gate on the capture branch instead.
  The port buffers are held against repair, which had taken four of them out again in run 21.
- Runs 22 to 24 end the route with the routed ECO of ``tools/eco_engine.tcl`` (hold margin 8 ps on the
  flow's extraction, without the slew and load repair, whose rounds took setup to -183 ps and were undone).
- Run 24 holds the port buffers by the instance that ``insert_buffer`` returns. It appends a number to the
  name given, so run 23's hold on that name held nothing, and repair after placement took six of them out.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Hold cells
     - Setup (ps)
     - Hold (ps)
     - Routed setup / hold (ps)
   * - 18
     - release layout
     - 251
     - 16,873
     - -49.0
     - -23.3
     - -72.0 / -17.9
   * - 20
     - regions down, channel straps, port buffers (commit f1f82d3)
     - 88
     - 14,251
     - -79.5
     - +8.4
     - not extracted
   * - 21
     - port chains placed (commit cd23e7d)
     - 4
     - 8,432
     - 0.0
     - +5.0
     - +22.2 / -1.2
   * - 22
     - ungated branch 25 ps early, port buffers held, routed ECO
     - 5
     - 13,809
     - -3.9
     - +9.9
     - -12.4 / +8.6
   * - 23
     - one-gate capture registers, ECO without slew repair (commits a21f9da, 4b7736f)
     - 3
     - 7,719
     - 0.0
     - +4.7
     - +2.1 / +8.2
   * - 24
     - port buffers held by instance (commit 95951d0, release 1.1 run)
     - 3
     - 9,647
     - 0.0
     - +5.2
     - -0.7 / +9.0
   * - 25
     - SRAM clocks from the capture branch's leaves only (commit 5747bec, release 1.2 run)
     - 7
     - 13,650
     - -0.8
     - +6.1
     - -0.2 / +4.1

Routed figures are ``make check-layout-engine-route`` on the flow's extraction; run 22's come from the
ECO's own extraction before its rounds. Router violations were 0 in every run, and the detailed route took
under a minute. The register clocks at SS on run 21's routes (sign-off's parasitics) by group:

.. code-block:: text

   g_link[].u_rx          3096 arr 457.2..542.0 mean 469.9  slew max 27.0
   g_link[].u_tx          3096 arr 493.5..542.1 mean 505.7  slew max 30.7
   u_hub.g_queue          1748 arr 496.2..541.7 mean 514.0  slew max 30.9
   u_local_rx.data         768 arr 462.2..477.0 mean 469.8  slew max 25.7
   u_skid.local_tx_data    768 arr 495.7..513.6 mean 502.1  slew max 28.5

against 548 to 653 ps and slews up to 110 ps in the release layout.

Run 21's sign-off
-----------------

24 checks passed, among them IR (0.71% on VDD, without the tiles' power, see below), DRC, LVS, routing,
equivalence and setup (+25.7 ps). It failed on:

.. code-block:: text

   fail hold/func/FF: -0.006233 ns, east_tx_credit to g_link[1].u_tx.credit$_SDFF_PP0_/D; 6 of 26473 endpoints miss
   fail port_skew/func/SS/clk: 0.048286 ns (at most 0.03705), g_link[1].u_tx.credit$_SDFF_PP0_/CLK at 0.5092, mean 0.461; 8 of 8550 port registers over
   fail port_buffers: 4 ports meet logic with no buffer or pad between: local_rx_valid, local_tx_ready, south_tx_credit, west_rx_valid
   fail final/test=random,seed=10: BENCH FAIL: cycle 5127: north: root total #1079

and on levels and record, since that checkout's tile report was not taken as the tile's own run, which
also left the tiles' 130 mW out of its power (99.8 mW) and its IR drop. The hold miss and the port skew
are the ungated branch's credit registers, the port buffers the four that repair took out.

The gate-level failure was the bench's reference model. Its random stream differs from the RTL run's,
since the two builds draw differently, and the RTL run failed too on other seeds (41, 52, 55 and 58 of 60
with the same build). Within one settle pass the model dropped a configuration for another block at a
child head and then summed the flit behind it, even a configuration for this block, so every later
expectation was one child flit ahead of the engine; the engine holds the reduction until a data flit is
at every child head, as the interface specification asks. The model is fixed (commit 23414ed) and the
configuration test now queues such configurations behind a dropped flit at a child (commit 4852a9c); all
listed runs and random seeds 1 to 300 in the simulator pass, and the four seeds above pass in the other
build.

Run 23's sign-off and the release 1.1 run
-----------------------------------------

Run 23's sign-off in the working checkout passed slack (setup and hold met), gatesim (24 of 24, with the
fixed model), IR, DRC, LVS and routing, and failed electrical on six ports whose buffers repair had taken
out. Its tile report was stale (its GDS was streamed again since, and the bench changed), so the tiles'
power was left out. It was stopped for the release run. An IR estimate on run 23's layout with its power
by instance and each tile at its own 10.84 mW read 1.62% on VSS and 1.64% on VDD.

The release 1.1 run is ``make signoff`` from a clean checkout at commit 95951d0, in an empty build
folder. It rebuilt both levels (tile run 5 again, engine run 24) and signed both off:

.. code-block:: text

   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack pass setup/func/SS | 0.006918 ns (at least 0), south_rx_data[190] to g_link[2].u_rx.payload_q[190]$_DFF_P_/D
   slack pass hold/func/FF | 0.007181 ns (at least 0), g_link[2].u_tx.tx_data[462]$_DFF_P_/QN to u_local_rx.data[419]$_DFF_P_/SI
   clocks pass port_skew/func/SS/clk | 0.026603 ns (at most 0.03705), g_link[1].u_rx.flit_type[1]$_DFF_P_/CLK at 0.4583, mean 0.4849
   clocks pass slew/func/TT | 25.279 ps (at most 60); 0 of 10482 pins over
   ir pass drop/VDD | 1.6424 % (at most 2), 11.5 mV at g_tile[3].u_tile (115.512, 149.784)
   ir pass drop/VSS | 1.6206 % (at most 2), 11.3 mV at g_tile[9].u_tile (337.944, 149.784)
   electrical pass slew/func/SS | 0 pins over; worst _34767_/A 0.266 ns (at most 0.32)
   electrical pass port_buffers | 0 ports meet logic with no buffer or pad between
   power pass total | 230.1 mW on the run test=workload, mode func, corner TT

The deck of the DRC check ran on 304 of the die's 1,518 windows, as the command draws them. The worst drop
now sits at the tiles' supply pins, and the drop in the strips and channels is gone. The capture branch
waited three times in this run (against one in run 23): its 3,864 registers averaged 501.0 ps on the
placement's estimate against 494.6 ps for all, since the credit and valid registers that joined it stand
at the far ends of the strips.

The project's own checks then ran in the same checkout. Bench (15 runs), reset-x, scan of every chain at
both levels, Vt mix (tile SLVT 11.9% and RVT 72.9%, top 11.5% and 75.5% placed), floorplan, the routed layout checks (the top's setup at
-0.7 ps on the flow's extraction, listed), equivalence of both levels and the IR sum (0.17% + 1.64% =
1.81%) passed. Flat timing failed at -32.5 ps of setup on the link inputs, because its SDC took the tiles'
registers into the mean arrival that the port budgets count from. With the top's registers alone, as at
the top's sign-off (commit 8f2f2d7), it passed on the same outputs: setup +7.3 ps at SS and hold +7.2 ps
at FF at the top, +26.3 and +25.7 ps across the tile edges, +16.9 and +8.1 ps inside the tiles. Flat clock
fails on block skew, 134.8 ps at SS against 120, between the SRAM clock pins (410.1 ps), which the capture
branch clocks early for the hold of their write data, and the tiles' registers (544.9 ps); the registers
alone span 86.7 ps. This stays open in ``signoff/pending``.

First closure
-------------

Engine run 24 is the first top to meet setup and hold on its routed layout at sign-off (+6.9 ps at SS,
+7.2 ps at FF). Its routed Vt mix, read from the final DEF with ``scripts/vt_mix.py``, is SLVT 13.2%, LVT
8.4% and RVT 78.4% of 68,225 cells, and the tile's (tile run 5, same run) SLVT 11.9%, LVT 15.2% and RVT
72.9% of 25,127, against at most 28% SLVT and at least 30% RVT for each.

Engine run 25 and the release 1.2 run
-------------------------------------

The SRAM clock buffers took the nearest net of the capture branch, and for SRAM 0 that was a net two
levels up the tree (``clknet_4_4__f_clk_early_net``), so its clock pin came 54 ps before the other two on
the global routes (453.0 against 517 ps) and set the flat block skew. Run 25 feeds them from the branch's
leaves only: the three SRAM clock pins now come within 4.3 ps of each other on the global routes (514.1 to
518.4 ps). In the routed ECO its hold round (2,299 buffers) was undone, since it cost 0.6 ps of setup,
and the route kept +4.1 ps of hold on the flow's extraction against run 24's +9.0 ps.

The release 1.2 run is ``make signoff`` from a clean checkout at commit 5747bec, in an empty build folder,
and it ended without error:

.. code-block:: text

   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack pass setup/func/SS | 0.005595 ns (at least 0), north_rx_data[504] to g_link[0].u_rx.payload_q[504]$_DFF_P_/D
   slack pass hold/func/FF | 0.003355 ns (at least 0), g_link[2].u_tx.tx_data[391]$_DFF_P_/QN to g_link[2].u_rx.payload_q[497]$_DFF_P_/SI
   clocks pass port_skew/func/SS/clk | 0.023028 ns (at most 0.03705), g_link[1].u_rx.flit_type[1]$_DFF_P_/CLK at 0.4606, mean 0.4836
   clocks pass slew/func/TT | 24.98 ps (at most 60); 0 of 10482 pins over
   ir pass drop/VDD | 1.6424 % (at most 2), 11.5 mV at g_tile[3].u_tile (115.512, 149.784)
   electrical pass port_buffers | 0 ports meet logic with no buffer or pad between
   power pass total | 231.3 mW on the run test=workload, mode func, corner TT
   flat-timing: PASS    (setup +5.8 ps SS, hold +3.3 ps FF at the top; tile edges +20.2 / +19.9 ps)
   flat-clock: PASS     (block skew 80.7 ps SS, 51.7 ps FF; insertion 460.6 to 541.4 ps SS)
   ir-sum: PASS         (0.169% + 1.642% = 1.811%)

Every other own check passed in the same run (bench, reset-x, scan of every chain, Vt mix, floorplan,
the routed layout checks, equivalence of both levels). The DRC deck again ran on 304 of 1,518 windows. The routed Vt mix of run 25 is SLVT 9.5%, LVT 13.3% and
RVT 77.3% of 69,220 cells (``scripts/vt_mix.py`` on the final DEF), beside the tile's 11.9% and 72.9%. Its
top counts 69,220 routed cells (14,452 hold cells and 25,129 repair buffers, ``make cells-engine``), and
370,744 with the twelve tiles. ``make handoff`` then wrote the views and passed its check, the engine's
port-to-register arcs at SS within 0.87 ps of the layout.
The flow's routed setup (-0.2 ps on its own extraction) and 7 tracks of overflow after repair on the
global routes stay listed in ``signoff/pending``.

