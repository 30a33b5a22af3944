Collective reduction engine: design review
==========================================

The review went through the protocol, the hub's fire pipe, the tile and the floorplan. Every case found is listed below with its severity, the fix we adopted (or why there is none), the test or run that covers it, and the run that last showed it. Cases R1 to R9 are serious and R10 to R15 are minor. A second pass over the changed design added cases A to D, and the design now handles all four. A review of the spare cells and the link-overrun stop for release 1.4 added cases S1 to S4, all serious, and all four are handled. The four mutants that survived release 1.4's sign-off are cases M1 to M4, in a section of their own at the end: three of them change no output that the interface allows, and one needs a bench case that is not written yet. The review of the 1.45 GHz grade added cases G1 to G5, and the grade now handles all five.

Turning the SRAMs upright (case B) is an architecture change. It was given the same review as the cases here, and it replaces the quarter turn of R13.

The last column names the make target and the commit or layout run at which it was last run. Rows marked "not rerun" cite the recorded layout run, since the layout was not rebuilt on the commit of this table.

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 26 20 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
     - Last shown
   * - R1
     - A root configured with four child ports drops one of them from the sum.
     - Serious
     - A tree accepts at most one parent and three children, a ring one parent and one child. Any other config flit is consumed and ignored.
     - Testbench: a four-child config is sent and the old configuration must hold.
     - ``make bench-config-4`` at 4047a3d: pass.
   * - R2
     - A config applied in the middle of a step shifts the pairing of link flits with local chunk flits.
     - Serious
     - Apply keeps the chunk buffer and its positions unless the length changes. Data flits queued on a port whose role changes (every port on a mode change) are dropped and their credits returned.
     - Testbench: configs at every point of a chunk load and of a step. The fire pipe model checks the pairing.
     - ``make bench-config-4`` and ``make model`` at 4047a3d: both pass (fire_pipe explored 4,207,047 states).
   * - R3
     - A closed ring never starts, and its total reaches no local port.
     - Serious
     - Rings are opened by configuration. The head sends its local entry alone and the tail sends the sum to its local port. Config flits are forwarded in tree mode only.
     - Testbench: ring head, middle and tail.
     - ``make bench-ring-3`` at 4047a3d: pass.
   * - R4
     - Turning a tree into a ring from the host outward cuts the host off from the deeper nodes.
     - Serious
     - With traffic stopped, the ring is written deepest node first and the host's neighbor last. The way back to a tree goes from the host outward.
     - Written procedure (interface, Configuring a wafer) and the credit link model, which passes the right order and fails the outward order.
     - ``make model`` at 4047a3d: credit_link passes, and the outward and unrepeated ring orders fail as they must.
   * - R5
     - Resetting one engine while its partner runs loses credits or overflows the partner's queue.
     - Serious
     - None in hardware: the link has no reset handshake. Both ends are reset in the same window, one-sided reset is stated as unsupported, and the minimum reset length of 16 cycles lets the two ends of a link start their resets up to 15 cycles apart.
     - Testbench: reset at exactly 16 cycles from a random start and in mid-traffic on all five ports, partners sending a flit and a credit in every cycle of their hold, and an access on every port in the first cycle after. The same test with a 15-cycle reset must fail. The credit link model shows the one-sided case failing.
     - ``make bench-reset-5``, ``make bench-reset-min`` (three random starts) and ``make bench-reset-short`` (fails as it must) at 4047a3d. ``make model``: the one-sided reset fails as it must.
   * - R6
     - The hub left reset before the tiles did.
     - Serious
     - Reset pipelines of equal depth for the hub and the tiles.
     - Testbench: an access in the first cycle after reset, and the four-state check that no control output is unknown after reset.
     - ``make bench-reset-5``, ``make bench-reset-min`` and ``make reset-x`` at 4047a3d: pass. ``make reset-x-broken`` fails as it must.
   * - R7
     - Clock gates enabled by fire, pop or push miss their setup time.
     - Serious
     - These signals never drive a clock gate. The tile registers its inputs and gates queue writes from that register, the first stage uses load-enable multiplexers, and later stages are gated by the delayed fire.
     - Placed timing of the tile at the slow corner.
     - Not rerun. Tile run 5, whole sign-off recorded in ``runs/signoff.csv`` at 6ed04fa: slack passes, +17.6 ps of setup at SS.
   * - R8
     - The tile outline is too small for its cells.
     - Serious
     - About 6,400 um2 per tile.
     - First synthesis and placement, with the utilization report.
     - Not rerun. Tile run 5 at 6ed04fa: 4,568 um2 of cells and taps in the 5,966 um2 core (77%).
   * - R9
     - M7 over the south row of tiles overflows.
     - Serious
     - Tile data pins by direction, with 12 um routing channels. From tile run 5 and engine run 14 on, the north link lands on the tile's north edge at the spine, the south link and the local port on its south edge, and the east and west links on their own sides, so only the east and west links drop into the channels. Engine runs 09 to 13 had 16 um channels.
     - Global route congestion per layer.
     - Not rerun. Engine run 18, with 12 um channels.
   * - R10
     - The kit's SRAM behavioral model ORs a write into the old contents.
     - Minor
     - Our own model with a plain write, named as the model of the macro.
     - Testbench: two chunks of different data through one address.
     - ``make bench-chunk-7`` at 4047a3d: pass.
   * - R11
     - The stated sustained rate of one flit per cycle cannot be reached across steps.
     - Minor
     - The figure is measured within a step, and the specification derives the rate over many steps.
     - Workload run.
     - ``make bench-workload`` at 4047a3d: 1.0000 flits per cycle within a step.
   * - R12
     - The top has more than the 25,000 cells planned.
     - Minor
     - Plan about 33,000 cells and report the measured count.
     - First synthesis of the top.
     - Not rerun. Engine run 13's whole sign-off (``runs/signoff.csv``): 24,367 synthesized cells.
   * - R13
     - SRAM supply stripes turned a quarter run parallel to the M5 straps. Replaced by case B, since the SRAMs are no longer turned.
     - Minor
     - M6 straps with stacked vias, with access proved in the first floorplan trial. With upright SRAMs only the access check remains.
     - Placed and routed SRAM band.
     - Not rerun. Engine run 13 at 397fe50: routed with 0 violations, and its sign-off passes the grid and routing checks.
   * - R14
     - The IR drop budget split between tile and top was not stated.
     - Minor
     - 0.5 % in the tile and 2.0 % in the top.
     - IR analysis at both levels.
     - Not rerun. Tile run 4: 0.20%, and tile run 5's sign-off passes its IR check. Engine run 13's sign-off: 5.08% on VSS against 2.0%, and ``make ir-sum`` 5.27% against 2.5%. Both fail and are open.
   * - R15
     - The tile's share of the clock latency is too small.
     - Minor
     - 360 ps to the tile clock pin and 230 ps inside the tile.
     - Flat clock tree report.
     - Not rerun. ``make flat-clock`` on engine run 13's sign-off outputs: pass, 593.5 ps insertion and 70.0 ps skew at SS.
   * - A
     - An unconfigured engine takes the local chunk and returns it as the total. Handled.
     - Serious
     - ``local_rx_ready`` stays low and nothing is summed while no link port is a parent or a child.
     - Testbench: local traffic after reset with no config, and after a config that sets every port off.
     - ``make bench-reset-5`` and ``make bench-tree-1`` at 4047a3d: pass.
   * - B
     - SRAMs turned a quarter cannot be built in a FinFET process. Handled.
     - Serious
     - SRAMs upright (R0, R180, MX or MY only), tiles reshaped to about 62 x 103 um and the die to about 452 x 327 um (built at 62.2 x 101.5 um and 453.2 x 324.0 um).
     - First floorplan trial and the placed and routed SRAM band; the floorplan check fails any SRAM turned a quarter turn.
     - ``make check-floorplan-engine`` (pass) and ``make check-floorplan-broken`` (fails as it must) at e4359b0, on a copy of engine run 13's final DEF.
   * - C
     - A tree whose root is on the wafer cannot be configured in the old order, because a config for a deeper node arrives on the root's off or child port and is dropped. Handled.
     - Serious
     - The two-pass procedure of the interface specification (Configuration, Configuring a wafer).
     - Credit link model, which passes two passes and fails the old order. A bench of one engine cannot show this case, so the model is its only test.
     - ``make model`` at 4047a3d: credit_link passes and the old order fails as it must.
   * - D
     - A chunk length change leaves prefetched local flits in the tiles, which are then summed with the next step. Handled.
     - Serious
     - A length change also empties the local entries read ahead.
     - Fire pipe model, which fails with the clear removed. Testbench: change the length with entries read ahead.
     - ``make model`` at 4047a3d: fire_pipe passes and the kept read-ahead fails as it must. ``make bench-config-4``: pass.
   * - S1
     - A spare flop clocked by the nearest leaf lands behind a clock gate (beside the hub most leaves are the queue shadows' per-entry gated clocks), so a fault register built on it misses the overrun and is not cleared in reset. On the tiles' clock it would come about 175 ps early.
     - Serious
     - Spare flops hang on ungated leaves of the register tree: at the top on the trunk's end, which the tree builder's ungated branch takes, and in the tile on ``clk`` itself.
     - The floorplan check traces every spare flop's clock back to ``clk`` through buffers and inverters only; ``make check-spares-broken`` moves one spare onto a clock gate's output and must fail.
     - Both release 1.4 runs (``make signoff`` at 82b5c0d and at 79ccf8d): the floorplan checks pass with 100 spare flops at the top and 48 in the tile. ``make check-spares-broken`` (in ``make own-check-failures``, release 1.4 checkout after the first run): fails as it must on a spare flop moved onto a clock gate's output and on a top without spare flops.
   * - S2
     - An off port facing a defective neighbour stops a healthy engine again: while a config waits the off port drops nothing, its queue fills and the next flit trips the stop on every retry.
     - Serious
     - Only ports whose role is parent, child or bypass set ``link_fault``.
     - Testbench: the ``+faults`` phase of ``config-4`` overruns an off port on every port in turn while configs for this block hold the engine, and nothing may stop. ``make bench-fault-mutants`` kills the mutant without the role gating.
     - Both release 1.4 runs: ``config-4`` with ``+faults`` passes in the bench and at gate level (sign-off's gatesim, 24 of 24 on the changed netlist). ``make bench-fault-mutants`` (release 1.4 checkout after the first run): 20 of 20 killed, 18 of them at the pins.
   * - S3
     - One sticky bit, cleared by reset, cannot guide the recovery: after a stall the host resets and finds nothing, and one bit names no port.
     - Serious
     - ``link_fault[3:0]``, one bit per port, and a host procedure of clock stop, scan dump and then reset (integration notes, Link faults).
     - Testbench: the ``+faults`` phases of ``tree-1``, ``ring-3`` and ``stall-8`` overrun each port in turn as parent, child, ring and bypass port and check the stop's cycle; the own runs ``faults-21`` and ``faults-22`` also check the bit of that port alone. The integration notes give each bit's place in the scan chains.
     - Both release 1.4 runs: ``tree-1``, ``ring-3`` and ``stall-8`` with ``+faults`` and the own runs ``faults-21`` and ``faults-22`` pass; ``make scan-engine`` passes on the changed netlist, whose chains hold the four bits.
   * - S4
     - Nothing ties a rebuilt base to the frozen one: a newer tool or another thread count rebuilds a different base, and the frozen check compares the change only with that start.
     - Serious
     - The base's final top DEF is committed (``base/engine.def.xz``) with a digest of its base layers and the versions of the tools that built it (``base/engine.digest``); the change stage restores it and stops unless the digest and versions agree. The tile is rebuilt and must equal the base's DEF, GDS and views.
     - ``make base-digest-broken`` moves one cell of the top by one site and must fail; ``make base-check-tile``.
     - Both release 1.4 runs: the restored base matched its digest and the rebuilt tile the base's DEF, GDS and views before the change. ``make base-digest-broken`` (in ``make own-check-failures``, release 1.4 checkout after the first run): fails as it must on the moved cell and on another layout tool version.

Surviving mutants
-----------------

Sign-off's mutant check (``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants``) was run on main at bbe2651 and again on commit e4359b0, which adds the reset and adder cases to the bench. The RTL is the same in both, so the same mutants were drawn.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Caught at bbe2651
     - Caught at e4359b0
   * - Engine
     - All modules
     - 27 of 30
     - 28 of 30
   * - Engine
     - Control
     - 19 of 20
     - 19 of 20
   * - Tile
     - All modules
     - 28 of 30
     - 30 of 30
   * - Tile
     - Control
     - 20 of 20
     - 20 of 20

Three survivors were caught by new bench cases, all in the fp run:

- Engine 20, ``big_zero`` stuck at 0 in the A + B adder of tile 1, lane 0. A larger operand with a zero exponent then keeps its hidden one, and the sum of two zeros of opposite sign takes the sign of the operand ordered first. The bench now sends every ordered pair of +0, -0 and subnormals of both signs to both first-level adders of every lane, and -0 + +0 must give +0.
- Tile 15, bit 20 of the all-ones compare of the rounded fraction stuck at 1 (C + L adder, lane 1), which reports a rounding carry that did not happen. The bench now adds a sticky half ulp to significands with every fraction bit set but one, at each bit and in each adder.
- Tile 21, bit 18 of the sticky mask stuck at 0 (C + L adder, lane 0). The bench now sends ties that a single sticky bit of the smaller operand decides, at each fraction bit.

Three survivors change no output that the interface allows, so no test can catch them:

- Engine 30, the pair flag of sum bits 1 and 0 in the root adder's leading-zero count ignores bit 1. The count and the zero flag change only when the stage-2 sum is exactly 2 (its leading one at bit 1). Operands of equal exponent leave the three low bits of the difference clear, a shift of one place leaves the two low bits clear, and a shift of two or more cancels at most one place, so that sum never occurs. ``make fp-sum-reach`` proves this with a SAT run on a copy of the adder, and finds the inputs that put the leading one at bit 2. ``make fp-sum-reach-broken`` fails as it must.
- Engine 6, the local output credit flag reset to 0 instead of 1. It differs only in the cycle after the last reset edge. The configuration is reset on the same edge to every port off, so no flow that feeds the local port can fire in that cycle, and the next edge sets the flag from the full count.
- Engine 102, the reset of tile 2's ``op_valid`` stuck off. A reduce fire in the cycle before reset is then held in ``op_valid`` over the first reset edge, but the lane's valid chain is cleared on the second reset edge, and ``op_valid`` reloads from the hub's fire, which is low in reset. The mutant can only show with a reset of one cycle, and the interface requires 16.

Mutant survivors of release 1.4
-------------------------------

Sign-off's mutant draw in the release 1.4 run at 79ccf8d caught 27 of 30 mutants of all modules and 19 of 20 of the control draw. The RTL changed for the link-overrun stop, so this is a new draw, but engines 6, 30 and 102 are the mutants of those numbers in the section above, and the files they sit in have not changed since e4359b0 (only ``cre_engine.sv`` and ``cre_hub.sv`` did). Engine 10 is new. Below, ``rst_n`` is first low at the pin in cycle ``r``, so the engine is in reset from edge ``r + 3`` (interface specification, Reset), and cycle ``r + 3`` is the first cycle in reset, from which the bench checks that no output is valid and no credit is returned.

Besides sign-off's own runs, we reran sign-off's mutant build of that run on the ``reset`` and ``reset_min`` tests with seeds 1 to 25 (50 runs per mutant), with the same start values as sign-off's runs. The unmutated design passed all 50.

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 26 20 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
     - Last shown
   * - M1
     - Engine 6 survives: ``rtl/cre_credit.sv:29``, the reset value of ``available`` inverted to 0 in the local output's credit counter (``u_hub.g_credit[4]``).
     - None, no output changes
     - None needed. The flag is wrong only from the first reset edge to the first edge out of reset, which sets it again from the full count of 16. The configuration is reset on the same edges to every port off, so ``reduce_en``, ``broadcast_en`` and the local bit of ``pass_out`` stay low and no flow that reads the flag can fire. The stop added in release 1.4 reads no credit flag.
     - No test can catch it, for the reason given for engine 6 under Surviving mutants.
     - Release 1.4 run at 79ccf8d: survived. The rerun: passes all 50 runs.
   * - M2
     - Engine 10 survived release 1.4's draw: ``rtl/cre_rx_port.sv``, the south port's reset (``g_link[2].u_rx.rst_n``) stuck at 1 for ``rx_credit``, which then follows the hub's pop in reset as well.
     - Minor, a bench gap (the RTL is right)
     - The mutant differs in one cycle only: ``south_rx_credit`` pulses in cycle ``r + 3`` if the hub popped the south queue in cycle ``r + 2``. The locked testbench's reset test now ends with every port off and every partner sending in every cycle, so that each queue drops an entry and returns its credit in each cycle up to a reset.
     - Sign-off's mutant check (``reset`` with seed 5).
     - Release runs at 2a27bc6: caught by ``test=reset, seed=5`` in both parts.
   * - M3
     - Engine 30 survives: ``rtl/cre_fp_lzc28.sv:19``, the pair flag of sum bits 1 and 0 (``z1[2]``) in the leading-zero count of the root adder of tile 4, lane 0, ignores bit 1.
     - None, no output changes
     - None needed. Compared over all 2^28 sums, the mutant changes the count and the zero flag only for a sum of exactly 2 (count 31 and zero, where the count should be 26). No pair of operands gives that sum, for the reason given for engine 30 under Surviving mutants.
     - No test can catch it. ``make fp-sum-reach`` proves the leading one at sum bit 1 unreachable and finds inputs for bit 2.
     - Release 1.4 run at 79ccf8d: survived. ``tests/fp_sum_reach.py`` at 2b448f3, whose RTL equals 79ccf8d's: bit 1 unreachable, bit 2 reachable. The comparison over all sums was a one-off script outside the project.
   * - M4
     - Control 102 survives: ``rtl/cre_tile.sv:147``, tile 2's reset copy (``u_reset.g_copy[10].copy_q``) stuck at 1 at the reset of ``op_valid``, which then takes the hub's reduce fire in reset as well.
     - None, no output changes
     - None needed. It differs only in cycle ``r + 3``, after a reduce fire in cycle ``r + 2``. ``op_valid`` drives only the lanes' first valid stage and first-stage clock gates, and the lanes take their reset from the same copy, so with a reset of two cycles or more the valid chain is cleared on the next edge. The first-stage data that the gate loads carries no valid and is overwritten at the next fire. The interface requires 16 cycles of reset.
     - No test within the interface can catch it, for the reason given for engine 102 under Surviving mutants.
     - Release 1.4 run at 79ccf8d: survived. The rerun: passes all 50 runs.

Review of the 1.45 GHz grade
----------------------------

The review of the speed grade for release 1.5 raised five cases. Each is handled as below.

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 26 20 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
     - Last shown
   * - G1
     - A change for the grade (a tighter tile budget, a restructured adder) changes what the 1.35 GHz part is built from, and both grades' levels write the same folders.
     - Serious
     - The grade's levels are ``tile_g145`` and ``engine_g145``, selected by ``GRADE=_g145``, with their own constraints, flow settings, design descriptions, sign-off configurations and build and sign-off folders. A file of the grade's own flow folder stands in for the 1.35 GHz one of the same name, and the 1.35 GHz files change only for both parts.
     - Sign-off of all four levels in one release run; ``make -n -B`` with ``GRADE`` empty compared before and after a grade-only change.
     - Release runs at e9fafd5 (release 1.7): SIGNOFF PASS at all four levels, the 1.35 GHz part and the grade in two clean checkouts side by side. The 1.35 GHz tile's layout equals release 1.4's base (base layers, GDS and LEF).
   * - G2
     - The port registers' window shrinks to 34.5 ps at 690 ps, and the 15 ps capture lead gave 35.6 ps at sign-off in release 1.4.
     - Serious
     - The grade's capture lead is 10 ps on the placement's estimate, and the inputs' hold delay and setup budget are derived from it in the implementation plan (The 1.45 GHz grade).
     - Sign-off's clocks check of ``engine_g145`` with its port skew against 34.5 ps.
     - Release run at e9fafd5 (engine_g145 run 13, release 1.7): 28.7 ps at SS, 22.8 ps at TT, 19.6 ps at FF, with the even capture leaves (W1). Release 1.6 read 35.75 ps at SS, over; release 1.5 (engine_g145 run 8) 27.6 ps.
   * - G3
     - The grade's ``link_fault`` registers stand at other scan places than release 1.4's, and the host reads the wrong bits.
     - Serious
     - A table of the four bits' chains, places and polarities for each part (``doc/link_fault.tsv``, ``doc/link_fault_g145.tsv``) and in the integration notes (Link faults).
     - ``make scan-engine`` and ``make scan-engine_g145`` fail unless the four registers stand at their table's places; ``make scan-engine-broken`` fails on a table with one bit a place later.
     - Both scan checks pass on the final netlists of the release runs. ``make scan-engine-broken_g145`` failed as it must in the working build at 3f32d61.
   * - G4
     - The power goal of 241.6 mW leaves 1.3 mW for every fix at 690 ps.
     - Serious
     - The energy a cycle is budgeted by group from release 1.4's power table, with each tile at its own sign-off run and the SRAMs' fixed 18 mW apart, and each lever is costed against it (run record of release 1.5, Energy a cycle and its second round). The tile's clock tree aims at 50 ps of slew at the registers, and the top's 332 clock gates go back to ICGx4 RVT after the tree builder.
     - Sign-off's goals check of ``engine_g145``, ``make power-groups-engine_g145`` and ``make power-groups-tile_g145``.
     - Engine_g145 run 8 on tile_g145 run 8: 236.33 mW against 241.6 (run 2: 244.91); 236.32 mW at ffe6f81, where the top is signed off on the tile's timing views. Power recovery at both levels, larger leaf clusters and RVT clock buffers in the tile were tried and taken back.
   * - G5
     - CI doubles again with the grade's two levels.
     - Minor
     - CI builds what ships, each part's two levels laid out from the RTL in a layout lane of its own, and runs sign-off's early check of every level on its placement.
     - A dry run of CI from a clean clone, timed.
     - CI dry run from a clean clone at 2a27bc6: 29 of 29 in 33.4 minutes beside the release runs, ``early-engine`` among them.

Review of release 1.6
---------------------

Three faults were found in the released parts after release 1.5. Each is handled as below.

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 26 20 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
     - Last shown
   * - V1
     - A config flit for another block that reaches an off port and is kept across the role change is passed on with bits 767 to 24 changed, since the receive register took only the fields while its port was off.
     - Serious
     - The receive register takes the whole flit in every cycle and has no clock gate. A gate also enabled by a valid config flit at the pins missed setup by 73 ps at the 1.35 GHz top's global route and by 149 ps in the grade (run record of release 1.6, The receive register).
     - Testbench: the config test ends with three such flits in the bypass and the tree-parent form. ``make bench-config-4-faults`` failed on the old RTL.
     - Release runs at 2a27bc6: sign-off's bench check and ``make bench`` pass in both parts.
   * - V2
     - ``scan_en`` is timed in no mode, so the switch between shift and capture and its 4,000 ps shift budget are unchecked.
     - Serious
     - The shift SDCs leave ``scan_en`` free, the top's layout constraints leave it free for hold repair, and the tile's views carry its arcs, so sign-off times it at the tile and the top of both parts.
     - Sign-off's slack check in the shift mode at SS and FF; ``scan_en`` paths read from sign-off's shift-mode databases (run record of release 1.6, scan_en in the shift mode).
     - Release runs at 2a27bc6 (``make scan-en-timing-LEVEL``): hold at FF +139.8 ps at the top and +54.4 ps in the tile, setup at SS +3.12 ns and +4.81 ns; the grade +118.5 ps, +57.8 ps, +3.90 ns, +4.68 ns.
   * - V3
     - CI runs no early sign-off check of the 1.35 GHz top, which it restored from its base.
     - Minor
     - CI lays the 1.35 GHz top out from the RTL and runs ``early-engine`` on its placement.
     - CI's own step list.
     - CI dry run from a clean clone at 2a27bc6: 29 of 29 in 33.4 minutes beside the release runs, ``early-engine`` among them.

Review of release 1.7
---------------------

Two faults were found in the grade's top of release 1.6. Each is handled as below.

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 26 20 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
     - Last shown
   * - W1
     - The grade's top fails sign-off's port skew at SS (35.75 ps against 34.5 ps): the local receive registers behind their gate copies and the ungated capture registers come up to 35.7 ps before the mean, since each capture leaf's last buffer delays its registers by its load after the tree builder has balanced the branch.
     - Serious
     - The tree step of both tops sizes each capture leaf's last buffer so that its registers come nearest the capture registers' mean, and puts a buffer ahead of a leaf still 8 ps early (run record of release 1.7, Even capture leaves).
     - Sign-off's clocks check of ``engine_g145`` and ``engine``; ``make clock-groups-engine`` shows the groups.
     - Release run at e9fafd5: ``engine_g145`` port skew 28.7 ps at SS against 34.5 ps, ``engine`` 22.2 ps against 37.05 ps; ``make clock-groups-engine`` on the same runs: port registers -25.6 to +28.7 ps and -22.2 to +16.3 ps about the mean.
   * - W2
     - With the even tree, sign-off reads the grade's hold at FF at +0.1 ps on an input of the south port whose mend the routed ECO refused, and 126 ends of that port under 3 ps, which leaves the flat check no margin.
     - Serious
     - The grade's routed ECO mends the 400 worst ends within 5 ps of missing hold, each with the slowest BUFx2 (RVT, LVT, SLVT) that keeps 5 ps of setup in its session (run record of release 1.7, The grade's hold).
     - Sign-off's slack check of ``engine_g145``; ``make flat-timing`` for the grade.
     - Release run at e9fafd5 (engine_g145 run 13): 400 ends mended (357 RVT, 42 LVT, 1 SLVT), sign-off hold +4.1 ps at FF and setup +2.2 ps at SS; flat timing +2.1 ps and +4.3 ps.
