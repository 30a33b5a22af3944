Release 1.4: spare cells, the frozen base and the link-overrun stop in metal
=============================================================================

Release 1.4 puts spare cells into the base layers of both levels, signs that base off and freezes it,
and then makes the link-overrun stop as a change in metal alone on the frozen base.

Base
----

We placed spare groups (two scan flops, thirteen RVT gates and a tie-high and a tie-low cell each) after
global placement, before the scan chains are stitched, so that the chains take their flops by place. At the
top they stand in the hub's cross, the four edge strips (inside their placement regions), the chunk
controller's band, the spine and the middles of the channels; in the tile they form a grid of 4 by 6.
The top's flops hang on the trunk's end beside the tile clock pins, which the tree builder's ungated
branch takes, and the tile's on ``clk``.

.. image:: release-1.4-spares.png
   :width: 640

The top's spare groups on the base (``make spares-engine`` on the base's final DEF): blue boxes are the
groups, red their cells.

The first top layout with spares had six hub groups along the spine only. The stop's register
(``apply_q``), the role registers and the hub's reset copy stand 45 um below the spine in the middle
channel, so the second layout puts four of the hub's eight groups in that channel, above and below the
spine. Its global route after repair has no overflow (``eco: routed, overflow 0.0 edges 0 violations 0``).

The base is commit ebc374c. ``make signoff`` there, from a clean checkout in an empty build folder (64
minutes), gave ``SIGNOFF PASS`` for the tile (27 checks) and for the top (29 checks), and its final top
DEF equals the working build's second layout byte for byte. Two of the own checks failed there for
reasons of the checks alone, and passed on the same build after their fixes (commits ae0d059 and
4346e0a): eqcheck paired some of the spare flops, whose D is tied low and which have no reset, with
registers of the RTL from an arbitrary power-up and gave no answer, so its job now starts from 16 cycles
of reset; and flat timing stopped on the spare gates' open outputs, which are on no net. Every other own
check passed in that run.

.. list-table:: Base against release 1.3 (sign-off figures of each release run)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Base of 1.4
   * - Tile setup at SS / hold at FF
     - +17.6 / +6.1 ps
     - +15.0 / +6.4 ps
   * - Tile cells, IR drop
     - 25,127, 0.17%
     - 25,445 (408 spares), 0.22%
   * - Top setup at SS / hold at FF
     - +23.5 / +9.9 ps
     - +13.9 / +9.9 ps
   * - Port skew at SS, clock-pin slew at TT
     - 29.7 ps, 24.3 ps
     - 35.6 ps, 24.2 ps
   * - Top placed cells
     - 59,067
     - 59,975 (850 spares)
   * - Block power at the workload
     - 225.24 mW
     - 223.79 mW
   * - Top IR drop
     - 1.64%
     - 1.61%

The top's setup fell below the +15 ps that release 1.3 kept. One end misses it:
``south_rx_data[683]`` to ``g_link[2].u_rx.payload_q[683]`` at +13.9 ps; the next end is at +17.6 ps.
Against the same end in release 1.3 (+41.6 ps there), repair put one more buffer behind its delay-cell
port buffer (``rebuffer147283``, 24 ps at SS) and the capture register's gated leaf comes 12 ps earlier. At
sign-off the capture registers lead the mean arrival by up to 35.6 ps (29.7 ps in release 1.3), where
the tree builder placed them 18.6 ps ahead on the placement's estimate. A capture lead of 12 ps in place
of 15 (``ENGINE_CAPTURE_LEAD``) gave the same layout, since the branches already waited three buffers
for 18.6 ps. The pin's net already crosses on M6, so no layer jump is left on that path, and a metal-only
change may not remove the buffer. It stays listed in ``signoff/pending``.

A base needs every mask: the base layers (wells, implants, active, poly and the cells' own layers) and
every metal and via layer from M1 to M9.

Change
------

``flow/engine/change.tcl`` maps the stop onto spares. For each link port a NOR2 takes the valid
register's complement and the queue's push (valid and not pushed is a dropped flit), a NAND2 adds the
port's role, and an AOI22 gives the fault register's next state, reset released and (fault or overrun),
into a spare flop's D; the flop's QN is the fault's complement. Two NAND2, a NOR2 and an INV make the
stop, and an AO22 gives ``apply_q`` its old next state or the stop while reset is released. Every signal
is taken from the net of its buffer tree that has a pin nearest the spare, within the change's layers.

The touched nets lose their wires. ``flow/engine/change_route.tcl`` turns every other net's wires into
special wires, which the router takes as fixed shapes, and routes the touched nets alone on M2 to M4.
laypnr's router left 25,303 violations on a tile held that way, where OpenROAD's left none, so OpenROAD
routes this step (``tools/logs/change_route_laypnr.txt``).

We judged each trial with sign-off's frozen, slack and electrical checks on the working build's second
base layout:

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Result
   * - a
     - Nets on any layer, routed on M2 to M5, fault registers in the inner hub groups
     - Slack and electrical pass (+13.9 ps, +9.9 ps), but 4 to 5 changes each on V5, M6, V6 and M7: the
       touched valid, role and push nets had crossed on M6 and M7, and a touched net is routed again
       whole
   * - b
     - Only nets within M5; valid signals relayed by spare buffers from their receive registers
     - V5 and everything above held, M1 changed by 63 new V1 landing pads alone; setup -36.5 ps on the east
       valid relay into ``spare_hub_2_ff0``, and 483 ps of slew on a role net
   * - c
     - Only nets within M4, routed on M2 to M4, fault registers in the outer hub groups
     - Setup -209.7 ps at the hub's counters: one reset net for all four fault registers was the reset
       copy's own output, which took 60 um branches (46.7 fF on it, against 46.08)
   * - d
     - Each spare on the reset net of its own neighbourhood
     - Setup back at the base's +13.9 ps; 9 pins over the slew limit, up to 369 ps on the fault registers'
       QN nets to the stop group
   * - e
     - Each fault register's own spare buffer carries its fault to the stop group
     - 2 pins over, the west and east role nets (334 and 323 ps)
   * - f
     - The far roles leave through the stop group's buffers, beside the role registers
     - Slack and electrical pass, setup +13.9 ps, hold +9.0 ps; the frozen check holds V4 and every layer
       above, M1 changes only by V1 landing pads

Trial f is the change: 100 spare pins of 39 spare cells in 16 of the 50 groups rewired
(``doc/spares/engine_used.tsv``), and 76 nets routed again (2,009 um, 0 router violations), the same on
four threads as on the stage's six.

.. image:: release-1.4-change.png
   :width: 640

The change on the routed top (``scripts/change_picture.py``): the change's wires by layer (M2 red, M3
blue, M4 green) and the used spare cells black. The valid relays run from the east and west strips along
the spine, and from the north and south strips up and down the middle channel.

Equivalence
-----------

Sign-off's equivalence compares the changed layout with the synthesis of the changed RTL. eqcheck's copy
of the netlist names each used spare flop after the register of the RTL that it stands for
(``build/engine/change/registers.tsv``), and the job starts from reset; the changed top is then proved
equivalent.

Release run
-----------

``make signoff`` ran at commit 82b5c0d from a clean checkout in an empty build folder (67 minutes). It
rebuilt the tile, which equalled the base's DEF, GDS and views, restored the base, whose digest and tool
versions matched, and made the change, which rewired the same 100 pins and routed the same 76 nets as
trial f.

.. code-block:: text

   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  frozen       18 of 18 items passed, 240 s
   FAIL  routing      5 of 7 items passed, 906 s
           fail rules/Corner_Spacing/M2: 5 in .../routing/violations.txt: _20724_ and net121994 at 232.153 202.401 um, ...
           fail rules/Corner_Spacing/M3: 9 in .../routing/violations.txt: _03148_ and spare_hub_3_tielo_net at 286.371 206.376 um, ...
   FAIL  drc          3 of 5 items passed, 1905 s
           fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (223.30, 166.06) in cre_engine, ...
   figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=76
   SIGNOFF FAIL engine (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, rebuilt, faults, record

Every own check passed in the same run: the bench (17 runs, the link-fault phases and the own probe runs
among them), reset-x, scan of both levels (the change's netlist with its four fault registers on chains
0 and 1), Vt mix, the floorplan checks with the spare clock check (100 and 48 spare flops), the routed
layout checks (top +13.9 ps and +9.0 ps, as sign-off; tile +15.0 ps and +6.4 ps), equivalence of both
levels, flat timing, flat clock (insertion 417.9 to 509.8 ps and block skew 91.9 ps at SS, 54.8 ps at FF)
and the IR sum (0.22% + 1.61% = 1.83%). ``make handoff`` and ``make handoff-check-broken`` passed
afterwards in that checkout: the SPEF files are sign-off's extraction, and the engine's Liberty arcs lie
within 4.44 ps of sign-off's timing.

.. list-table:: Release 1.4 against release 1.3 (top, sign-off)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (routing, DRC: 14 corner spacings of the change)
   * - Setup at SS / hold at FF
     - +23.5 / +9.9 ps
     - +13.9 / +9.0 ps
   * - Port skew at SS
     - 29.7 ps
     - 35.6 ps
   * - Power, IR drop
     - 225.24 mW, 1.64%
     - 223.79 mW, 1.61%
   * - Routed top cells
     - 59,067
     - 59,975, 850 of them spares
   * - Mutants (all, control)
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20 (a new draw on the changed RTL)
   * - New masks against the base
     - all
     - M1 (landing pads), V1, M2, V2, M3, V3, M4

The 14 corners are where a touched net passes the corner of a held wire at the 18 nm minimum spacing;
the corner-to-corner rule of M2 and M3 asks 20 nm. The router takes the held nets' special wires as fixed
shapes but checks no corner spacing against them, so its own count ended at 0. Four fixes were tried on
the working build, each judged by the router's own check on the spliced layout:

- Twice the spacing for the touched nets (a non-default rule): the router had 634 violations after 25
  minutes and was stopped.
- A 20 nm spacing for them on M2 and M3 alone: 847 violations at 70% of the first pass, stopped.
- The held wires drawn 2 nm wider in the routing session only: the router kept 204 of its own violations
  after ten passes, and the spliced layout had 129 real ones with the touched nets.
- Routing obstructions over the 14 corners: 5 violations left after 14 minutes.

The first three gave the router spacing faults that it could not mend within its passes. What is
left to try is a repair pass on the spliced layout with every net regular, where the router sees the
rule, restricted to the touched nets; it is listed in ``signoff/pending``.

``make own-check-failures`` ran in the release checkout after the run and passed: each of the project's own
checks failed on its bad input, the base's digest on a cell moved by one site and on another layout tool
version, the spare clock check on a spare flop moved onto a clock gate's output, and the bench on each of
the 20 mutants of the stop (18 of them at the pins). Its first start was stopped: under the change stage
the tile's stages took the top's thread count and ran again, which commit 2681bca mends; the rebuilt
tile still equalled the base's.

What was not checked: a top with the change's route clean, and hence its sign-off.
