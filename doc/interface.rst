Collective reduction engine: interface
======================================

The engine sums gradient chunks that stream in from neighboring reticles with a chunk from the local compute fabric, and forwards the result. It has four credit-based link ports (north, east, south, west) and a valid/ready local port. Every flit is 768 bits, 24 binary32 values, with value ``v`` in bits ``[32v+31:32v]``. This document states what is seen at the ports, fully enough to verify the engine from. All timing is in cycles of ``clk``, and cycle 0 is the cycle in which a flit is at an input pin.

Ports
-----

All ports are synchronous to the rising edge of ``clk``. Budgets are the input and output delays in the functional mode (``func``, 741 ps), counted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - The only clock, 1.35 GHz in ``func`` and 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - 300 ps
     - Synchronous reset, active low
   * - ``block_id``
     - in
     - 7
     - 300 ps
     - Strapped block ID, changed only while ``rst_n`` is low
   * - ``scan_en``
     - in
     - 1
     - 300 ps
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 28
     - 300 ps
     - Scan chains, 4 in the top and 2 in each tile
   * - ``<link>_rx_data``
     - in
     - 768
     - 390 ps
     - Received flit
   * - ``<link>_rx_type``
     - in
     - 4
     - 390 ps
     - Flit type
   * - ``<link>_rx_valid``
     - in
     - 1
     - 390 ps
     - A flit is at the pins in this cycle
   * - ``<link>_rx_credit``
     - out
     - 1
     - 390 ps
     - One receive-queue entry is returned to the sender
   * - ``<link>_tx_data``
     - out
     - 768
     - 390 ps
     - Sent flit
   * - ``<link>_tx_type``
     - out
     - 4
     - 390 ps
     - Flit type
   * - ``<link>_tx_valid``
     - out
     - 1
     - 390 ps
     - A flit is at the pins in this cycle
   * - ``<link>_tx_credit``
     - in
     - 1
     - 390 ps
     - One entry of the partner's queue is returned to us
   * - ``local_rx_data``
     - in
     - 768
     - 300 ps
     - Local chunk flit from the compute fabric
   * - ``local_rx_valid``
     - in
     - 1
     - 300 ps
     - ``local_rx_data`` is valid
   * - ``local_rx_ready``
     - out
     - 1
     - 300 ps
     - The engine accepts a local flit in this cycle
   * - ``local_tx_data``
     - out
     - 768
     - 300 ps
     - Result flit to the compute fabric
   * - ``local_tx_valid``
     - out
     - 1
     - 300 ps
     - ``local_tx_data`` is valid
   * - ``local_tx_ready``
     - in
     - 1
     - 300 ps
     - The fabric takes the flit in this cycle

``<link>`` is one of ``north``, ``east``, ``south`` and ``west``. ``local_rx_ready``, ``local_tx_valid``, ``local_tx_data`` and every link output come from registers. A local transfer happens in a cycle in which both valid and ready are high. ``local_tx_data`` and ``local_tx_valid`` hold while ``local_tx_ready`` is low.

Flits
-----

.. list-table::
   :header-rows: 1

   * - Type code
     - Flit
   * - 0
     - Data: 24 binary32 values
   * - 1
     - Config: fields in the low bits, the rest ignored
   * - 2 to 15
     - Reserved, handled as data

A pass flow (broadcast, bypass, config forward) sends a flit with its data and type unchanged. A sum always leaves with type 0.

Config flit fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[6:0]``
     - Target block ID
   * - ``[7]``
     - Mode: 0 tree, 1 ring
   * - ``[9:8]``
     - North role
   * - ``[11:10]``
     - East role
   * - ``[13:12]``
     - South role
   * - ``[15:14]``
     - West role
   * - ``[23:16]``
     - Chunk length minus one (1 to 256 flits)
   * - ``[767:24]``
     - Ignored

Role codes are 0 off, 1 parent, 2 child and 3 bypass.

Credit links
------------

Each link direction is credit based. A sender may have at most 16 flits outstanding toward a partner, the depth of the partner's receive queue. Each ``<link>_rx_credit`` pulse returns one entry, and the engine returns at most one per cycle per port. A transmit credit counter starts at 16 after reset, falls by one for each flit that the engine commits to that port, and rises by one for each ``<link>_tx_credit`` pulse. It never exceeds 16, and a pulse that would take it above 16 is ignored.

Every valid flit that arrives on a link port enters that port's receive queue in arrival order, whatever the port's role. The engine returns the credit for an entry when the entry leaves the queue, whether it was used, forwarded or dropped. The credit pulse is at the pin in the cycle after the entry leaves. When a configuration drops several entries of one port, they leave one per cycle, each with its credit. A flit at its input pin in cycle ``t`` can leave its queue from cycle ``t + 3``, and a ``<link>_tx_credit`` pulse at the pin in cycle ``c`` can be used by a fire in cycle ``c + 2``.

Link faults
~~~~~~~~~~~

A flit that arrives while its queue holds 16 entries (an overrun) breaks the protocol, and it is dropped with no credit. It can only come from a fault, such as a spurious credit pulse at the partner, a defective neighbor or a partner that was reset alone. Every later flit on that port would pair with the wrong local chunk entry or reach the children one place early, so the engine stops instead.

An overrun on a port whose role is parent, child or bypass sets that port's bit of the ``link_fault`` register and stops the engine. An overrun on an off port sets nothing and stops nothing, because an off port drops its data anyway, and a neighbor that has been routed around must not stop the engine again.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - ``link_fault``
     - ``[0]`` north, ``[1]`` east, ``[2]`` south, ``[3]`` west
     - Set by an overrun on that port while its role is not off, cleared only by reset

A flit at its input pin in cycle ``t`` finds room if an entry of its queue left in cycle ``t`` or earlier. If the overrun flit is at its input pin in cycle ``t``, its bit is set from cycle ``t + 2``. Flows can fire, and flits at a head can be dropped, up to cycle ``t + 2``. From cycle ``t + 3`` no flow fires, no flit at a head is dropped and no chunk buffer read starts, and from cycle ``t + 4`` ``local_rx_ready`` is low, so no load starts either. The stop therefore acts in cycle ``t + 4`` in every case. Flows that fired before it complete normally, with their outputs and credits. Nothing else leaves a queue until reset: data and config flits are neither forwarded nor dropped, and their credits are not returned. A config flit for this block that reaches a head while the engine is stopped is applied once the flows in flight have completed, and its credit is returned, but the engine stays stopped.

The stop does not catch every fault of a one-sided reset, because old flits in our queue can misalign the partner's new stream without an overrun. The wafer's collective then stalls and the host sees a time-out. The integration notes give the host's procedure.

Roles, modes and flows
----------------------

A configuration sets each link port's role, the mode and the chunk length. After reset every port is off, the mode is tree and the chunk length is 256.

Tree mode:

* Reduction (upward). The heads of the child ports and one local chunk entry are summed and sent to the parent. A node with no child port is a leaf and sends its local entry alone. A node with no parent port is the root, and it sends the sum to every child port and to the local port.
* Broadcast (downward). A data flit at the head of the parent port goes unchanged to every child port and to the local port. The reduction and the broadcast use opposite directions of each link, so they run at the same time.

Ring mode:

* The child port is upstream and the parent port is downstream. The child's head and one local entry are summed and sent to the parent port. The ring's head has no child port and sends its local entry alone. The ring's tail has no parent port and sends the sum to its local port.
* Data flits that arrive on the parent port are dropped.

In either mode:

* Bypass. A bypass port is joined to the opposite port (north with south, east with west). Every flit at its head, data or config for another block, goes unchanged to the opposite port.
* Off. Data flits that arrive on an off port are dropped.
* A child port in tree mode drops config flits for another block at its head.
* The reduction runs only while at least one link port is a parent or a child. While none is, ``local_rx_ready`` stays low and nothing is summed, so that a node that has not been configured never returns the fabric's own chunk as the total.

A flow fires when every queue head that it needs holds a flit of the right kind and every output that it feeds has a credit. The reduction also needs a local chunk entry. The flows are independent, and each output port is fed by exactly one flow in any configuration, so outputs are never arbitrated.

.. list-table::
   :header-rows: 1

   * - Flow
     - Needs
     - Feeds
     - Pin to pin
   * - Reduce
     - A data flit at every child head, one local entry
     - Parent; at the tree root every child and local; at the ring tail local
     - 11 cycles (local port 12)
   * - Broadcast (tree)
     - Data flit at the parent head
     - Every child and local
     - 5 cycles (local port 6)
   * - Config forward (tree)
     - Config flit for another block at the parent head
     - Every child (not local)
     - 5 cycles
   * - Bypass, four directions
     - Any flit at the bypass port's head
     - The opposite port
     - 5 cycles

Pin-to-pin latency is counted from the cycle in which the last needed flit is at its input pin to the cycle in which the result is at the output pin, with every needed input already waiting, every credit available and ``local_tx_ready`` high. A flit fed to no output (a config forwarded at a node with no child port) leaves its queue and is dropped. The limit is 12 cycles in every mode.

For the local output the engine counts a 16-entry queue in the same way as a link credit, and a fire that feeds the local port reserves one entry. A sum in flight toward a full local output therefore always has room. While ``local_tx_ready`` stays low, the flows that feed the local port stop once all 16 entries are counted, and the engine then holds up to 18 local flits, 16 in the queue and 2 in its output stage.

Arithmetic
----------

Each reduce output value ``v`` is ``(A + B) + (C + L)``, where ``L`` is value ``v`` of the local chunk entry and ``A``, ``B`` and ``C`` are value ``v`` of the child heads taken in north, east, south, west order. An absent operand is skipped: the other operand of its adder passes through unchanged except for the input flush and the NaN rule below. It is not added to zero, which would turn -0 into +0. A ring node uses ``A`` for its child.

Each addition is IEEE 754 binary32 with round-to-nearest-even, with these changes:

* A subnormal input is taken as a zero of its sign.
* A result whose magnitude is below 2^-126 becomes a zero of its sign. Such a result is always exact, so rounding never decides this.
* Every NaN result, from a NaN input or from the sum of opposite infinities, is ``0x7FC00000``.
* An exact zero sum of opposite operands is +0, and -0 + -0 is -0.
* Overflow rounds to an infinity of the result's sign.

Pass flows never change data, so a subnormal or a signaling NaN goes through a broadcast or bypass unchanged.

Configuration
-------------

A config flit whose target ID equals ``block_id`` is consumed on any port, whatever the port's role. When it reaches the head of its queue, no flow fires until it has been applied. The engine waits until every pipe and chunk buffer read is empty, then applies it and returns its credit. Flows resume from the cycle after the config flit's credit pulse. A config flit is processed in order with the data flits on its port. While a config flit for this block waits at a head, flits at the other heads are neither forwarded nor dropped and the chunk buffer is not read. ``local_rx_ready`` is low from the second cycle of the wait, so a flit can still be loaded in the cycle in which the config reaches its head. A config flit for this block that reaches a head while the engine is stopped by a link fault is applied, but the engine stays stopped (see Link faults).

A configuration is valid when:

* tree mode has at most one parent and at most three children,
* ring mode has at most one parent and at most one child,
* bypass is set on both ports of a pair or on neither.

An invalid config flit is consumed and changes nothing.

Applying a valid configuration:

* The data flits queued on a port whose role changes are dropped, and so are those on every port if the mode changes. Their credits are returned. A flit at its input pin up to the cycle before the config flit's credit pulse counts as queued. Config flits in a queue are kept.
* The chunk buffer keeps its loaded flits, its load position and its read position, unless the chunk length changes. A change of length empties the chunk buffer and every local entry that was read ahead, so the next chunk starts at flit 0 on both sides.

In tree mode a config flit for another block at the head of the parent port is forwarded to every child port. At a bypass port it passes straight through. Anywhere else it is dropped.

Config flits at the heads of two or more ports in the same cycle are applied one at a time, in north, east, south, west order.

Configuring a wafer
~~~~~~~~~~~~~~~~~~~

Because a node forwards config flits only from its parent port, a config for a deeper node reaches it only through nodes whose port toward the host is a parent and whose port toward it is a child. The host configures with the fabrics idle, in two passes:

1. From the host outward, make every node's port toward the host a parent and its ports toward deeper nodes children, so that every deeper node can be reached.
2. Write the final roles deepest node first and the host's neighbor last. A node that becomes the root gives up its parent port last of all.

The first pass is repeated before any later reconfiguration, including a change from tree to ring and back. A ring is opened by configuration (the head has no child port and the tail has no parent port), so that it starts and its total reaches the tail's local port.

Chunk buffer
------------

The chunk buffer holds one local chunk of 1 to 256 flits. The fabric loads the chunk through ``local_rx_data`` while ``local_rx_ready`` is high, which is while fewer than chunk-length flits are loaded and the reduction runs. Once the chunk is full, ``local_rx_ready`` stays low and the engine reads it at up to one flit per cycle as the reduction needs. Flit ``i`` of the chunk is summed with the ``i``-th reduction of the step. Loading of the next chunk starts after the last flit of the chunk has been read, because the buffer is single ported. The fabric must not assume that ``local_rx_ready`` rises at a fixed time.

Rate over many steps
~~~~~~~~~~~~~~~~~~~~

Within a step the engine sums one flit per cycle, so each link output carries 768 bits at 1.35 GHz (1036.8 Gb/s). Over many steps a chunk of ``N`` flits is loaded in ``N`` cycles and then read in ``N`` cycles, and the next load waits for the last read, so the sustained reduction rate is about ``N / (2N + 8)`` flits per cycle, or 0.49 for 256-flit chunks.

Reset
-----

``clk`` is the engine's only clock, and every port is synchronous to it, so no signal crosses between clocks and the reset has no crossing to clear.

``rst_n`` is synchronous and active low. It is registered twice before use, so a low at the pin in cycle ``r`` puts the engine in reset from edge ``r + 3``. If ``rst_n`` is high again from cycle ``r + L``, the engine leaves reset at edge ``r + L + 3``, on one edge for every part of it.

During reset every queue and pipe is emptied, ``link_fault`` is cleared, every port returns to off, the mode to tree and the chunk length to 256, the transmit credit counters reload to 16 and the chunk buffer is emptied. No output is valid, no credit is returned and ``local_rx_ready`` is low. Flits and credit pulses at the pins in cycles ``r + L + 1`` and earlier are ignored, and those in cycle ``r + L + 2`` and later are taken.

``rst_n`` must be held low for at least 16 cycles. Every control register of the engine has a synchronous reset, and the reset pipeline reaches all of them on the same edge, so the first reset edge clears the engine's own queues, pipes and counters. The length is set by the link. A partner keeps sending until its own reset acts, so its last flit or credit pulse is at its pins, and at ours in the same cycle, two cycles after its ``rst_n`` falls. With both ends held low for ``L`` cycles, that flit lands inside our window only if the partner's reset starts at most ``L - 1`` cycles after ours, and the same holds the other way round. Sixteen cycles therefore lets the two ends of a link start their resets up to 15 cycles apart. A flit that lands after the window is taken as traffic, and a config flit for this block would be applied. A late credit pulse is ignored, because the counter is already at 16.

The link has no reset handshake, so the wafer must reset both ends of every link in the same window. The host sends no config flit until every engine on the wafer has left reset. An engine out of reset has every port off and sends nothing on a link until it is configured, so the two ends of a link may leave reset on different edges. A reset of one engine alone, with a partner still running, is not supported: our transmit counters reload to 16 while the partner's queue may still hold our flits, and flits that the partner sends during our reset are dropped without a credit, so its counter toward us never recovers.

Scan
----

In ``shift`` mode ``scan_en`` is 1 and ``clk`` runs at 10 ns. Every register is on a scan chain, and every clock gate is open while ``scan_en`` is 1. Chains 0 to 3 are in the top, and chains ``4 + 2k`` and ``5 + 2k`` are in tile ``k``.

``link_fault`` is read by a scan dump, with the clock stopped and before reset, since reset clears it. Its four registers are on the top's chains, and the integration notes give their places in the chains.
