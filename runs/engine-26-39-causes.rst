Engine runs 26 to 39: added cells by cause, hold on the routed wires
=====================================================================

Runs 26 to 39 are ``make final-engine`` on tile run 5 in the working checkout, each from the files of the
commit that describes it, starting from release 1.2 (engine run 25). Each was judged by ``signoff run
--only slack,electrical`` on its own layout, and run 39 by a whole sign-off run. The cells come from ``make
cells-engine`` and ``make causes-engine`` on the routed top (the causes report times it on sign-off's
parasitics).

.. image:: engine-39-route.png

Run 39 routed: tiles grey, registers and gates blue, buffers red, other logic and filler green, the three
SRAMs white in the band.

Hold cells
----------

Release 1.2 had 14,452 hold cells on the routed top. The causes report sorted them by the end they serve:

.. code-block:: text

   class          launch     capture      ends  cells ps/cell    hold  without   setup
   link input     port       early        3094   7796    24.3   61.1    15.6    -40.0     3.4
   local input    port       early         768   1961    25.4   64.8    16.7    -42.3    56.5
   scan hop       early      registers     708   1494    26.9   57.1    21.7    -35.8   359.9
   scan hop       registers  early/reg/ung 905   1129    ~17   18-29    12.3    -22.1   449.9
   SRAM input     early      early         427    502    17.4   20.7     8.8    -16.5   316.5

Three causes stood behind them.

- The repair padded far past what an end missed. On release 1.2's global routes
  ``u_local_rx.data[486]`` missed hold by 42.1 ps and got 89.6 ps of delay cells, and the routed ECO put
  2,299 delay cells on 11 ends that missed its margin. The router's repair keeps slack in hand at ends that
  meet the margin unless told to pad misses only (``tools/README.rst``); run 26 does so everywhere.
- The global routes read the inputs' hold 17 ps worse than the routed extraction (``u_local_rx.data[486]``:
  -47.9 ps before repair, -31.1 ps once routed, run 26). From run 27 the global route's repair stops 15 ps
  short and the routed ECO finishes.
- The chains were stitched by place across the clock branches, and a hop from a capture register into the
  later register branch needs up to 36 ps at FF. From run 26 chains 0 and 1 take the gated and ungated
  registers and chains 2 and 3 the capture registers, each once round the die: 680 hold cells on scan hops
  against 2,937.

What is left is the inputs' own need. An input's hold counts from the port budget's reference register,
whose early arrival shares no part of the tree with the capture register's late one, so the 5% derates
span the whole insertion (46 ps at FF between the early and the late arrival of one register, release 1.2), and
8 ps of uncertainty come on top. The capture branch leads the mean by only what the port budget's window of
37 ps allows at every corner. Each link and local input therefore needs about 35 ps at FF behind its pin,
which its port buffer can carry: from run 29 that buffer is a delay cell (HB4) for the 3,840 data inputs.

The routed ECO read the routes with the router's own extraction, which hangs a wire's couplings along it
where sign-off's extraction hangs them at its far end, and put the clock up to 14 ps early. With both
corners loaded, the port budgets also took a register between the two corners' means. On run 29 these
read the inputs' hold 5.6 and 4.6 ps better than sign-off, and sign-off found +2.8 ps where the ECO had
reached +12. From run 30 a hold ECO stage (``eco-engine``) reads OpenROAD's extraction of the route with
the project's SDC, takes the inputs' budget from the fast corner's own reference register, and pads what
misses its margin (9 ps, from run 32 10.5 ps); from run 34 it keeps 15 ps of setup in hand. Run 32 showed why the last part is needed: without it a
delay cell went in right behind the port buffer of ``local_tx_ready``, ahead of 700 registers, and setup
fell to +3.8 ps.

On run 39 the causes report reads, by stage (delay cells on each class's worst paths, the inputs'
delay-cell port buffers included; there is no hold repair before the global route):

.. code-block:: text

   stage     hold cells  link inputs  local inputs  scan hops  SRAM inputs  internal data
   3_place            0        3,072           768          0            0              0
   5_1_grt          241        3,108           806         72           59             36
   6_final        4,695        5,788         1,580        627          379            115

At FF the link and local inputs hold by 10.3 and 10.0 ps at worst, with about 50 ps of delay cells behind
each pin that they need. The scan hops launch and capture within the register branches, apart from 163
hops from the ungated registers into the gated ones (174 cells).

Repair buffers
--------------

Release 1.2 had 25,129 repair buffers. By net class (causes report, release 1.2 databases):

.. code-block:: text

   class              nets  buffers      mm  per mm
   east link          1610     5238   365.7    14.3
   west link          1641     5373   370.6    14.5
   north link         1684     2645   222.7    11.9
   south link         1693     4844   348.4    13.9
   local              1859     5414   339.5    15.9
   fire and enable     369     1403    65.7    21.4

- The router's design repair also cut long wires against crosstalk, which sign-off does not time: 19,309
  buffers at placement, where 6,366 met the same slew and load limits once repair aimed at sign-off by
  tables alone (run 26, ``tools/aim.tcl``).
- The placement's setup repair, a stock step, set no cells aside: it used 1,426 INVxp33 and 963 delay
  cells, and one INVxp33 on a scan enable leaf gave nine SE pins 390 ps of slew at SS (runs 27 and 28). From run
  29 it keeps to the flow's cells, and from run 33 it leaves out the two smallest buffers and inverters as
  well, which put 18,087 buffers where 21,178 came on run 32's placement.
- Run 31 left the placement's setup repair out, since under ideal clocks the tile outputs' paths read
  121 ps worse than on the tree. The repair after the tree then put 25,947 buffers, and the top had 64,804
  cells, so the placement's repair stays.

On run 39 (causes report, routed length):

.. code-block:: text

   class              nets  buffers      mm  per mm  main sizes
   east link          1776     4237   325.2    13.0  BUFx8 1432 BUFx6f 744 BUFx4 558
   west link          1742     4231   328.0    12.9  BUFx8 1262 BUFx6f 821 BUFx4 534
   north link         2605     3381   192.7    17.5  BUFx4 1573 BUFx2 236 BUFx5 196
   south link         2453     5236   336.7    15.6  BUFx4 1554 BUFx16f 651 INVx4 439
   local              2821     5612   262.8    21.4  BUFx4 1652 INVx4 1031 INVx3 333
   fire and enable     629     1569    58.0    27.1  INVx1 217 BUFx4 172 BUFx6f 127
   scan enable         280      716    12.6    56.9  BUFx5 345 BUFx3 177 BUFx6f 119

The signal wires were already priced as M6 across and M7 up and down (``flow/engine/wire_rc.tcl``), and
those are the fullest layers on the routes (32% and 30% of their tracks in use, run 37). The buffers that
remain come from the placement's setup repair, before which the worst end under ideal clocks
(``u_hub.local_full``) misses by 339 ps (run 39). We found no further cut that kept setup, and their count
is listed as open.

Setup and the flow's figures
----------------------------

The flow's routed check read -0.2 ps where sign-off read +5.6 ps (release 1.2). It read the SDC before the
SPEF, so the port budgets took a register picked without wires, 3.9 ps late once they were there, and it
read the router's own extraction. It now reads OpenROAD's extraction of the final DEF, which matches
sign-off's file net for net, before the SDC: on run 39 it reads setup +23.1 ps and hold +7.3 ps, where
sign-off reads +23.5 and +9.9 ps. The hold figures are of different ends: the flow's worst is the output
``scan_out[23]``, and sign-off's is elsewhere. We did not compare that output's path in both timers, so
the hold figure is not shown to agree within 3 ps.

Power
-----

Sign-off's power by instance, grouped by ``make power-groups-engine`` (TT, the workload's activity):

.. code-block:: text

   group              release 1.2 (mW)   run 39 (mW)
   clock tree                    14.19         13.82
   registers                     20.21         16.64
   repair buffers                28.91         27.59
   hold cells                     1.82          0.59
   port buffers                   0.98          0.59
   logic                          5.22          4.87
   SRAMs                         11.89         13.05
   top without the tiles         83.2          77.2
   tiles                        148.08        148.08
   total                        231.3         225.2

The block comes to 225.24 mW against the target of 225 mW, listed as open. We did not trace why the
registers drew 3.6 mW less and the SRAMs 1.2 mW more.

Other changes
-------------

- Repair keeps a tenth of each slew and load limit in hand (335 ps against 320 at SS on run 26).
- The capture registers without a gate (valid, credit and field registers) came a gate and a buffer ahead
  of the rest of their branch, 38.5 ps before the mean at SS (run 26); each leaf's ungated ones get a buffer.
- The trunk takes a buffer every 85 um instead of 55, five buffers and 94 ps at FF.
- The capture lead on the placement's estimate is 15 ps. At 20 ps a fourth wait went in and the east
  strip's capture registers came 42.4 ps before the mean at SS (run 37), outside the window; run 39 has
  29.7 ps at SS and 23.5 ps at FF on sign-off's extraction.
- The global route gives the router all of M6 and 88% of M2 to M5, and its congestion by zone no longer
  reads an earlier run's report: the router writes none where it finds no congestion, and run 37's zone
  table still showed run 35's two edges.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top cells
     - Hold cells
     - Repair buffers
     - Setup (ps)
     - Hold (ps)
     - Electrical
   * - 25
     - release 1.2
     - 69,220
     - 14,452
     - 25,129
     - +5.6
     - +3.4
     - pass
   * - 26
     - timing aim, pad misses only, chains by branch
     - 59,470
     - 8,718
     - 21,686
     - +5.1
     - +4.2
     - 11 pins over slew
   * - 27
     - hold repair 15 ps short at the route, ECO at 12 ps, slew margin, trunk, ungated capture buffers
     - 58,372
     - 7,863
     - 21,460
     - +42.5
     - +2.5
     - 9 SE pins (INVxp33)
   * - 28
     - the ECO picks the budgets on the routed wires
     - 60,264
     - 9,740
     - 21,460
     - +8.6
     - +7.7
     - 9 SE pins
   * - 29
     - delay-cell port buffers, placement repair keeps the flow's cells
     - 60,101
     - 4,037 + 3,840
     - 26,785
     - +23.5
     - +2.8
     - 40 SE pins
   * - 30
     - hold ECO on OpenROAD's extraction, scan enable held at placement
     - 60,237
     - 4,100 + 3,840
     - 27,020
     - +12.9
     - +7.9
     - pass
   * - 31
     - no placement repair (trial)
     - 64,804
     - 9,808
     - 29,406
     - not signed off
     -
     -
   * - 33
     - no smallest buffers in the placement's repair
     - 57,428
     - 2,938 + 3,840
     - 25,199
     - +10.4
     - +9.5
     - pass
   * - 34
     - hold ECO keeps 15 ps of setup
     - 57,429
     - 2,939 + 3,840
     - 25,199
     - +20.4
     - +9.5
     - pass
   * - 37
     - all of M6 and 88% of M2 to M5 at the global route
     - 57,760
     - 3,318 + 3,840
     - 25,125
     - +17.5
     - +10.1
     - pass
   * - 39
     - capture lead 15 ps
     - 59,067
     - 4,695 + 3,840
     - 25,144
     - +23.5
     - +9.9
     - pass

Hold cells are given as hold cells plus the inputs' delay-cell port buffers where these exist. Setup is at
SS and hold at FF on sign-off's extraction, from ``signoff run --only slack,electrical``. Runs 32, 35, 36
and 38 are intermediate: run 32 is run 30 with the hold ECO at 10.5 ps (setup +3.8 ps), run 35 gave the
router all of M6 and run 36 a full route after repair (2 tracks over each), and run 38 only redid run 37's global route
report.

Sign-off of run 39
------------------

The whole sign-off ran once on run 39's layout in the working checkout, without ``--record``. Every check
passed but ``record``, which holds a run's figures to those that the last recorded run (release 1.2) left
in ``runs/signoff.csv``; the release run records its own. Port skew 29.7 ps at SS against 37.1, clock-pin
slew 24.3 ps at TT, IR drop 1.64%, 225.24 mW at the workload.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 205 s
   PASS  electrical   13 of 13 items passed, 208 s
   PASS  slack        36 of 36 items passed, 209 s
   PASS  power        3 of 3 items passed, 333 s
   PASS  ir           2 of 2 items passed, 809 s
   PASS  drc          3 of 3 items passed, 2301 s
   PASS  clocks       10 of 10 items passed, 3062 s
   FAIL  record       14 of 18 items passed, 0 s
           fail power_mw: 225.24, recorded as 231.3 (within 4.63)
           fail setup_slack_ns: 0.023522, recorded as 0.005595 (within 0.0148)
   figures: ... power_mw=225.24 period_ns=0.741 setup_slack_ns=0.023522 hold_slack_ns=0.009935 ...
   SIGNOFF FAIL engine (not signed off): 29 passed; failed: record

Release 1.3 run
---------------

``make signoff`` at commit 7f563e3 from a clean checkout rebuilt the top with a final DEF equal to run 39's
byte for byte, and recorded its figures in ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 214 s
   PASS  power        3 of 3 items passed, 453 s
   PASS  ir           2 of 2 items passed, 825 s
   PASS  drc          3 of 3 items passed, 1752 s
   PASS  clocks       10 of 10 items passed, 2418 s
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every own check passed in the same run (bench, reset-x, scan of both levels, Vt mix, floorplan, routed
layout checks, equivalence of both levels, flat timing, flat clock, IR sum), and ``make handoff`` with
``make handoff-check-broken`` passed afterwards in that checkout.

What is open
------------

- Top cells 59,067 against 55,000, and 8,535 delay cells (4,695 hold cells and 3,840 port buffers) against
  5,000 hold cells, both listed in ``signoff/pending`` with what was tried.
- Power 225.24 mW against 225 mW, also listed.
- One gcell edge of global route overflow after repair in the south strip (run 39), also listed.
- The hold ECO prices its new nets on the placement's estimate, so it reaches 10.5 ps there and about 9 to
  10 ps at sign-off.
- The flow's routed hold figure (+7.3 ps, ``scan_out[23]``) is of another end than sign-off's (+9.9 ps), and
  the two were not compared on one path.
- The tile's routed check now reads its SPEF before its SDC too, and reads setup +3.2 ps and hold +5.9 ps
  (release 1.3 run) where the tile's sign-off reads +17.6 and +6.1 ps. Its setup gap has another cause,
  not found: with sign-off's own tile SPEF the check still read +4.8 ps (release 1.2's tile outputs).
- The hand-off's SPEF is the router's extraction, whose clock reads up to 14 ps early against sign-off's,
  and OpenSTA reads the hand-off SDC with other reference registers (up to 1.38 ps on the engine's ports,
  release 1.2 databases). The integration notes say both.
