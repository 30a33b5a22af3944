Collective reduction engine: implementation plan
================================================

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
