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
4346e0a): the equivalence checker paired some of the spare flops, whose D is tied low and which have no reset, with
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
The layout tool's own router left 25,303 violations on a tile held that way, where OpenROAD's left none,
so OpenROAD routes this step (log excerpt in ``tools/logs/``).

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

The change on the routed top of the second release run (``scripts/change_picture.py`` on its final DEF
and ``touched.txt``): the change's wires by layer (M2 red, M3
blue, M4 green) and the used spare cells black. The valid relays run from the east and west strips along
the spine, and from the north and south strips up and down the middle channel.

Equivalence
-----------

Sign-off's equivalence compares the changed layout with the synthesis of the changed RTL. The equivalence
checker's copy of the netlist names each used spare flop after the register of the RTL that it stands for
(``build/engine/change/registers.tsv``), and the job starts from reset; the changed top is then proved
equivalent.

First release run
-----------------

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

The first three gave the router spacing faults that it could not mend within its passes. The fix that
closed it is in the next section.

``make own-check-failures`` ran in the release checkout after the run and passed: each of the project's own
checks failed on its bad input, the base's digest on a cell moved by one site and on another layout tool
version, the spare clock check on a spare flop moved onto a clock gate's output, and the bench on each of
the 20 mutants of the stop (18 of them at the pins). Its first start was stopped: under the change stage
the tile's stages took the top's thread count and ran again, which commit 2681bca mends; the rebuilt
tile still equalled the base's.

The change's check and its rounds
---------------------------------

The router's own rule check (``drt::check_drc``) finds the 14 corners when it reads the spliced DEF
with every net regular, over the box of every cell that a touched net reaches (about 100 s on six
threads); this is ``flow/engine/change_check.tcl``. In each case one net is touched and the other held:
for example the touched ``net128823`` ends its M3 wire at y = 193.726 um beside a via patch, and the held
``_20618_`` starts its M3 wire on the next track at y = 193.729 um, 18 nm across and 3 nm along. Ten of
the 14 held nets have wires on M1 to M4 only; four (two clock nets among them) reach M5 or above.

Three ways to mend them, each in rounds of route, splice and check (``scripts/change_route.py``), run on
the first release run's patched DEF:

.. list-table::
   :header-rows: 1

   * - Trial
     - Each round
     - Violations on routed nets by round
   * - g
     - Only obstructions, 30 nm around each spot, and the change's nets routed again from the patched DEF
     - 14, then 3: the router left the change's net through the obstruction at three of the spots
       (``net128823`` twice, ``spare_hub_7_tielo_net``, shorts in its own report), stopped
   * - h
     - The held nets on M1 to M4 released and routed again with the change's nets from the patched DEF,
       obstructions beside the others
     - 14, 3, 8, 1, 1: each released net, routed again whole, met other held nets (the released
       ``_23902_`` alone five), stopped after five rounds
   * - i
     - From the last round's DEF, every listed net keeps its wires (off its net while the global router
       makes guides, then back); held nets on M1 to M4 released with their wires, obstructions beside
       the others
     - 14, 1, 0

In trial i the router keeps the wires it is given and mends only what breaks its rules: each released
net got one patch of 3 to 18 nm on M2 or M3 at the spot (``_20618_``: ``M3 ( 229365 193743 ) RECT ( -9 -18
9 -14 )``, which lengthens its wire by 4 nm so that the two wires run side by side at 18 nm), and the
obstructions moved the change's own nets away from the four held nets that reach M5. Releasing the four
as well had mended them too, but the router then rerouted ``_10188_``'s M5 wire and patched
``clknet_0__15122_`` on M5, which the frozen layers forbid; the script therefore stops if any listed
net changes a shape above M4. Trial i is the stage: 86 nets routed again (76 of the change's, 10 held nets
released), 5 obstructions, the same at six threads (CI's dry run) as at eight. The stage takes about 13
minutes where it took 5.

Second release run
------------------

``make signoff`` ran at commit 79ccf8d from a clean checkout in an empty build folder (64 minutes, with
CI's dry run beside it for its first 27). It rebuilt the tile, which again equalled the base's DEF, GDS
and views, restored the base, whose digest and tool versions matched, and made the change in three
rounds, as trial i did:

.. code-block:: text

   change: round 0: 76 nets routed (0 released), 0 keep-outs, router 0 violations, check 14 on routed nets
   change: round 1: 86 nets routed (10 released), 4 keep-outs, router 0 violations, check 1 on routed nets
   change: round 2: 86 nets routed (10 released), 5 keep-outs, router 0 violations, check 0 on routed nets
   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  frozen       18 of 18 items passed, 196 s
   PASS  routing      6 of 6 items passed, 570 s
   PASS  drc          3 of 3 items passed, 1331 s
   figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=86 ...
   figures: ... power_mw=223.79 ... setup_slack_ns=0.013926 hold_slack_ns=0.008961 ...
   SIGNOFF PASS engine: 30 passed; not applicable: antenna, rebuilt, faults, record

Both levels are signed off. The top's figures equal the first release run's but for hold (+8.96 ps at
FF against +8.97) and the flat block skew (92.0 ps at SS against 91.9): setup +13.9 ps at SS, port skew
35.6 ps, IR drop 1.61%, 223.79 mW, mutants 27 of 30 and 19 of 20. Compared with the base's final DEF, the
change's 76 nets have new wires on M2 and M3 (36 of them on M4 as well) and new vias on V1 to V3, whose
V1 vias bring their M1 landing pads; each of the 10 released held nets gained one patch on M2 or M3,
3 to 18 nm long, and nothing else. Sign-off's frozen check holds every layer from V4 up.
The masks are those of the first release run: M1 (landing pads), V1, M2, V2, M3, V3 and M4.

Every own check passed in the same run: the bench (17 runs), reset-x, scan of both levels, Vt mix (top
SLVT 7.0%, RVT 87.2%; tile 11.1%, 73.4%), the floorplan checks with the spare clock check, the routed
layout checks (top +13.9 ps and +9.0 ps with the change's check at 0 violations; tile as before),
equivalence of both levels, flat timing (setup +13.9 ps at SS, hold +6.4 ps at FF), flat clock
(insertion 417.9 to 509.9 ps, block skew 92.0 ps at SS and 54.9 ps at FF, tiles 21.6 ps), the IR sum
(0.22% + 1.61% = 1.83%) and the tile against the base.

.. list-table:: Release 1.4 against release 1.3 (top, sign-off)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4 (79ccf8d)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks with the frozen check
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
   * - Flat block skew at SS
     - 61.0 ps
     - 92.0 ps
   * - New masks against the base
     - all
     - M1 (landing pads), V1, M2, V2, M3, V3, M4

``make handoff`` and ``make handoff-check-broken`` passed afterwards in that checkout: the SPEF files are
sign-off's extraction, the engine's Liberty arcs lie within 4.44 ps of sign-off's timing, and all 12
hand-off SDC files read every port's arcs within 0.000 ps of the project's own. ``make
own-check-failures`` passed there too (21 minutes): every own check failed on its bad input, the new
``check-layout-change-broken`` among them (the routed top's check fails on a copy of the change's check
report with one corner spacing added on a rerouted net). In that call, and in CI's dry run at 79ccf8d,
``final-engine`` handed the top's six threads down to the tile's stages, which then ran again; the
rebuilt tile equalled the base's, and commit 1244b64 keeps each level's thread count to its own stages.
CI's dry run from a clean clone at 1244b64 passed 20 of 20 steps in 24.7 minutes (1,480 s; at 79ccf8d,
26.6 minutes with the tile built twice; release 1.3, 11.9 minutes), with ``own-check-failures`` running
beside it for its first half. Its ``final-engine`` step (878 s) is now the change stage alone: the
change's three rounds take about 11 of those minutes, where the single route of the first release run
took about 4. Later commits change documents only.
