Collective reduction engine: protocol models
============================================

We check the credit link and the hub's fire pipe with two small Murphi models, explored by rumur. ``make model`` generates, compiles and runs them and also runs five broken variants, each of which must fail with a known message. The target needs rumur and a C compiler and installs neither. A run that reports an error, does not finish or takes more than five minutes fails the target.

Credit link
-----------

``model/credit_link.m`` holds two engines joined by one link in both directions, and a host that reaches the second engine only through the first. Each link direction has a sender's counter, the flits on the wire, the receive queue and the credits on their way back. Queues are two entries deep and counters reset to 2. Rules fire in any order, so every wire and credit delay is covered.

The engines carry data and config flits through the flows of the interface specification (reduce, broadcast, config forward, drops) with roles off, parent and child. The host writes a script of config flits and, at each checkpoint, waits until no config flit is left anywhere and compares both engines' settings with the target. The script configures a tree with the first engine as root, changes it to a ring (second engine the head, first the tail) and back, using the two-pass order of the interface specification (Configuration, Configuring a wafer). Each leaf or ring head sends two local flits, so traffic runs during reconfiguration. One reset window per run resets both engines and the host, in any order.

Checks:

* A sender's counter, the flits on the wire, the queued flits and the returning credits add up to the depth on every running link, no counter exceeds the depth and no flit enters a full queue.
* Every flit arrives once and in order (a sequence number per direction), and a data flit arrives with the value sent.
* Config flits travel in the same sequence as data, so a config is applied in order with the data on its port, and the settings at each checkpoint are the targets.
* From every state the traffic can drain and the script can complete (a rumur liveness property).

``SCRIPT`` selects the order. Order 0 is the specified one. Orders 1 to 3 are kept to show the old orders failing, and ``ONE_SIDED_RESET`` resets the second engine alone.

Fire pipe
---------

``model/fire_pipe.m`` steps the hub one clock edge per rule. The environment chooses, in every cycle, a flit (none, data, own config, config for another block) at each of two link ports, whether each partner takes one of our flits from its queue, and ``local_tx_ready``. The two ports are a bypass pair (north and south). The model holds:

.. list-table::
   :header-rows: 1

   * - State
     - Size
   * - rx port register, tile input register, receive queue
     - per port, queue 2 entries
   * - Credits owed and the ``rx_credit`` pulse register
     - per port, one pulse per cycle
   * - Transmit counter, partner's queue, ``tx_credit`` pulse
     - per port, counter reset to 2
   * - Reduce pipe, fire to tx port register
     - 7 stages (edges 4 to 10)
   * - Pass registers
     - north, south, local
   * - Local output count (held plus reserved)
     - 2 entries
   * - Chunk buffer load and read positions
     - length 1 or 2
   * - Read loop (request, SRAM output, tile input register)
     - 3 stages
   * - Local operand queue with flit indices
     - 4 entries

Fires are decided from the registers at the start of the cycle and reserve their output credits. Pipes never stall. A config for this block at any head stops every fire, drop and chunk read, and is applied once the reduce pipe, the pass registers and the read loop are empty. Fires resume in the second cycle after the apply. A read is issued when the local entries plus the reads in flight, less this cycle's pop, are fewer than four. Each run starts in one of three settings (tree middle, tree root, ring middle) and gets at most one config flit. Its own config is one of seven settings, including a length change, a bypass pair, a root of two children and an invalid one.

Checks:

* No credit or local output entry is reserved beyond the depth, and the counters, the reservations in the pipes, the partner's queue and the returning pulses add up to the depth on each port.
* No flit is written into a full receive queue, partner queue, local output queue or local operand queue.
* A config is applied only with every pipe empty.
* The ``i``-th reduction of a step takes local flit ``i`` (a ghost count), also across a config.
* From every state the pipes, the port registers and the partner queues can drain and no config or non-child flit stays queued (liveness, cut-down run only).

What the models leave out
-------------------------

* Only two link ports, so three children and config flits at two heads in the same cycle (north, east, south, west order) are not covered.
* Bypass is in the fire pipe only. The credit link uses off, parent and child.
* ``LANES`` = 1, with a reduction at most every second cycle, is not modeled.
* The fabric offers a local flit whenever ``local_rx_ready`` is high.
* The fire pipe keeps loading local flits through a config wait, where the engine stops from the wait's second cycle.
* The credit link has no cycle timing. The fire pipe has no arithmetic and no data values.
* At full size the liveness proof did not finish in five minutes (safety alone took 95 s), so the drain property runs on a cut-down pipe of 3 reduce stages with one data flit per port. A data flit waiting at a child head for an input that no partner will send is allowed.

Runs
----

All figures are from ``make model`` at commit 02b6dbb, four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Changes
     - States
     - Time
     - Result
   * - credit_link
     -
     - 401,834
     - 7 s
     - pass
   * - fire_pipe
     - no liveness
     - 4,207,047
     - 95 s
     - pass
   * - fire_pipe_progress
     - 3 reduce stages, 1 data flit per port
     - 236,443
     - 25 s
     - pass
   * - credit_link_no_first_pass
     - ``SCRIPT`` 1, no reset
     -
     -
     - fails, tree not configured
   * - credit_link_ring_outward
     - ``SCRIPT`` 2, no reset
     -
     -
     - fails, ring not configured
   * - credit_link_ring_no_repeat
     - ``SCRIPT`` 3, no reset
     -
     -
     - fails, ring not configured
   * - credit_link_one_sided_reset
     - ``ONE_SIDED_RESET``
     -
     -
     - fails, credits not conserved
   * - fire_pipe_keep_read_ahead
     - ``CLEAR_ON_LENGTH`` false
     -
     -
     - fails, wrong pairing

The whole target took 6 min 19 s. The first fire pipe runs, with the full reduce pipe and unbounded data, were stopped at five minutes with 8.8 and 11.3 million states explored, so each partner now sends at most two data flits in a run. We also saw the liveness property fail on a variant in which a config is never applied.

Findings
--------

* Configuring in the old order (deepest node first, without the first pass) leaves the second engine unconfigured, because its config reaches the first engine's off port and is dropped.
* Turning the tree into a ring from the host outward, and turning it deepest first without repeating the first pass, both leave the second engine in the tree. The root's port toward the host is off, and a ring forwards nothing.
* A reset of one engine loses a credit: the partner's config flit reaches it in reset and is dropped, and the partner's counter stays one short.
* The joint reset passes only because an engine leaving reset has every port off and sends nothing until configured. The host waits until every engine is out of reset before it sends a config flit.
* Without emptying the read-ahead entries, a change from length 2 to length 1 sums the old flit 1 with the first reduction of the new step.
* A config that drops queued data can owe more than one credit on a port. The credits go out one per cycle from an owed count, so the credit pulse for a dropped entry can come later than the cycle after it leaves.
* With these rules no credit is over-reserved, the local output never overflows, the four-entry read loop never overflows the local operand queue and every started flit leaves.

Decisions
---------

* A config stop also holds drops and chunk reads, not only fires. Chunk loads stop from the second cycle of the wait, when ``local_rx_ready`` falls, so a flit can still be loaded in the cycle in which the config reaches its head.
* The hub reserves local output entries against its registered count, without this cycle's ``lout_pop``.
* Dropped data flits are removed from the middle of a queue in the model, as the specification states. The tile's queues only advance their heads, so the RTL must drop them at the head over several cycles.
* The next chunk load starts in the cycle after the last read.
