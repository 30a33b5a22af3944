Collective reduction engine: design review
==========================================

The review went through the protocol, the hub's fire pipe, the tile and the floorplan. Every case found is listed below with its severity, the fix we adopted (or why there is none) and the test or run that covers it. Cases R1 to R9 are serious and R10 to R15 are minor. A second pass over the changed design added cases A to D, and the design now handles all four.

Turning the SRAMs upright (case B) is an architecture change. It was given the same review as the cases here, and it replaces the quarter turn of R13.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 35 24

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R1
     - A root configured with four child ports drops one of them from the sum.
     - Serious
     - A tree accepts at most one parent and three children, a ring one parent and one child. Any other config flit is consumed and ignored.
     - Testbench: a four-child config is sent and the old configuration must hold.
   * - R2
     - A config applied in the middle of a step shifts the pairing of link flits with local chunk flits.
     - Serious
     - Apply keeps the chunk buffer and its positions unless the length changes. Data flits queued on a port whose role changes (every port on a mode change) are dropped and their credits returned.
     - Testbench: configs at every point of a chunk load and of a step. The fire pipe model checks the pairing.
   * - R3
     - A closed ring never starts, and its total reaches no local port.
     - Serious
     - Rings are opened by configuration. The head sends its local entry alone and the tail sends the sum to its local port. Config flits are forwarded in tree mode only.
     - Testbench: ring head, middle and tail.
   * - R4
     - Turning a tree into a ring from the host outward cuts the host off from the deeper nodes.
     - Serious
     - With traffic stopped, the ring is written deepest node first and the host's neighbor last. The way back to a tree goes from the host outward.
     - Written procedure (interface, Configuring a wafer) and the credit link model, which passes the right order and fails the outward order.
   * - R5
     - Resetting one engine while its partner runs loses credits or overflows the partner's queue.
     - Serious
     - None in hardware: the link has no reset handshake. Both ends are reset in the same window, one-sided reset is stated as unsupported, and the minimum reset length covers the reset pipeline, the link flight and the partner's pipes.
     - Testbench: reset in mid-traffic with the link models reset in the same window, and an access in the first cycle after. The credit link model shows the one-sided case failing.
   * - R6
     - The hub left reset before the tiles did.
     - Serious
     - Reset pipelines of equal depth for the hub and the tiles.
     - Testbench: an access in the first cycle after reset, and the four-state check that no control output is unknown after reset.
   * - R7
     - Clock gates enabled by fire, pop or push miss their setup time.
     - Serious
     - These signals never drive a clock gate. The tile registers its inputs and gates queue writes from that register, the first stage uses load-enable multiplexers, and later stages are gated by the delayed fire.
     - Placed timing of the tile at the slow corner.
   * - R8
     - The tile outline is too small for its cells.
     - Serious
     - About 6,400 um2 per tile.
     - First synthesis and placement, with the utilization report.
   * - R9
     - M7 over the south row of tiles overflows.
     - Serious
     - Tile data pins on the side edges, with 12 um routing channels.
     - Global route congestion per layer.
   * - R10
     - The kit's SRAM behavioral model ORs a write into the old contents.
     - Minor
     - Our own model with a plain write, named as the model of the macro.
     - Testbench: two chunks of different data through one address.
   * - R11
     - The stated sustained rate of one flit per cycle cannot be reached across steps.
     - Minor
     - The figure is measured within a step, and the specification derives the rate over many steps.
     - Workload run.
   * - R12
     - The top has more than the 25,000 cells planned.
     - Minor
     - Plan about 33,000 cells and report the measured count.
     - First synthesis of the top.
   * - R13
     - SRAM supply stripes turned a quarter run parallel to the M5 straps. Replaced by case B, since the SRAMs are no longer turned.
     - Minor
     - M6 straps with stacked vias, with access proved in the first floorplan trial. With upright SRAMs only the access check remains.
     - Placed and routed SRAM band.
   * - R14
     - The IR drop budget split between tile and top was not stated.
     - Minor
     - 0.5 % in the tile and 2.0 % in the top.
     - IR analysis at both levels.
   * - R15
     - The tile's share of the clock latency is too small.
     - Minor
     - 360 ps to the tile clock pin and 230 ps inside the tile.
     - Flat clock tree report.
   * - A
     - An unconfigured engine takes the local chunk and returns it as the total. Handled.
     - Serious
     - ``local_rx_ready`` stays low and nothing is summed while no link port is a parent or a child.
     - Testbench: local traffic after reset with no config, and after a config that sets every port off.
   * - B
     - SRAMs turned a quarter cannot be built in a FinFET process. Handled.
     - Serious
     - SRAMs upright (R0, R180, MX or MY only), tiles reshaped to about 62 x 103 um and the die to about 452 x 327 um (built at 62.2 x 101.5 um and 453.2 x 324.0 um).
     - First floorplan trial and the placed and routed SRAM band; the floorplan check fails any SRAM turned a quarter turn.
   * - C
     - A tree whose root is on the wafer cannot be configured in the old order, because a config for a deeper node arrives on the root's off or child port and is dropped. Handled.
     - Serious
     - The two-pass procedure of the interface specification (Configuration, Configuring a wafer).
     - Credit link model, which passes two passes and fails the old order. A bench of one engine cannot show this case, so the model is its only test.
   * - D
     - A chunk length change leaves prefetched local flits in the tiles, which are then summed with the next step. Handled.
     - Serious
     - A length change also empties the local entries read ahead.
     - Fire pipe model, which fails with the clear removed. Testbench: change the length with entries read ahead.
