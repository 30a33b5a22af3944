Runs
====

Every layout run that decided something has a record beside this table (``tile_runN.rst`` and
``engine-NN-*.rst``). Slacks are at the slow corner (SS, 0.63 V, 100 C) under the level's functional
constraints, with 5% derates and 22 ps of setup uncertainty, and hold at the fast corner where a tree
exists. Placement is timed with ideal clocks, later stages with the built tree, and global route with its
own parasitics. From tile_run3 on, detailed route is timed on extracted wires. Tile area counts cells and
taps over the 5,966 um2 core; top area counts the top's own cells, without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - tile_run1
     - placement
     - -52.1
     - -4,231
     - +13.9
     -
     -
     - 4,280 (72%)
   * - tile_run1
     - clock tree
     - -55.2
     - -11,287
     - +25.9
     -
     -
     - 4,544 (76%)
   * - tile_run1
     - global route
     - -49.4
     - -9,075
     - +26.4
     - 4 edges (M2, M4)
     -
     - 4,578 (77%)
   * - tile_run1
     - detailed route
     - -46.2
     - -7,242
     - +24.5
     -
     - 0
     - 4,578 (77%)
   * - tile_run3
     - placement
     - +0.7
     - 0
     - +10.7
     -
     -
     - 4,307 (72%)
   * - tile_run3
     - clock tree
     - +10.4
     - 0
     - +34.5
     -
     -
     - 4,555 (76%)
   * - tile_run3
     - global route
     - +4.1
     - 0
     - +35.9
     - 3 tracks (M2, M4)
     -
     - 4,581 (77%)
   * - tile_run3
     - detailed route
     - +6.1
     - 0
     - +34.7
     -
     - 0
     - 4,581 (77%)
   * - tile_run4
     - sign-off, whole (SS setup, FF hold)
     - +14.9
     - 0
     - +8.1
     -
     - 0
     - 4,548 (77%)
   * - tile_run5
     - detailed route (flow's extraction)
     - +6.7
     - 0
     - +8.2
     -
     - 0
     - 4,568 (77%)
   * - tile_run5
     - sign-off, whole (SS setup, FF hold)
     - +17.6
     - 0
     - +6.1
     -
     - 0
     - 4,568 (77%)
   * - engine-03
     - placement
     - -195
     - -28,278
     -
     -
     -
     - 10,129
   * - engine-03
     - global route
     - -293
     - -63,356
     -
     - 16,676 tracks
     -
     - 10,129
   * - engine-04
     - placement
     - 0
     - 0
     -
     -
     -
     - 8,032
   * - engine-04
     - global route
     - -497
     - -39,896
     -
     - 34,864 tracks
     -
     - 8,032
   * - engine-05
     - placement
     - 0
     - 0
     -
     -
     -
     - 7,952
   * - engine-05
     - global route, repaired
     - -48
     - -254
     -
     - 2,740 tracks
     -
     - 8,316
   * - engine-06
     - clock tree
     - -65
     - -9,200
     - -167
     -
     -
     -
   * - engine-06
     - global route after the tree, repaired
     - -168
     - -96,600
     - -2.9
     - 1,205 tracks
     -
     -
   * - engine-06
     - detailed route, 8 rounds
     -
     -
     -
     -
     - 938 (and unrouted nets)
     -
   * - engine-07
     - global route after the tree, repaired
     - -258
     - -124,907
     - -35.5
     - 7,043 tracks
     - -
     - -
   * - engine-08
     - global route after the tree, repaired
     - -124
     - -69,893
     - -25.0
     - 3,180 tracks
     - -
     - -
   * - engine-08
     - detailed route, 6 rounds
     - -
     - -
     - -
     - -
     - 4,138
     - -
   * - engine-08
     - sign-off, whole, on the unfinished route
     - -201.5
     - -46,110
     - -25.7 (FF)
     - -
     - failed; 445 shorts
     - -
   * - engine-09
     - global route after the tree, repaired
     - -182
     - -38,821
     - -24.0
     - 841 tracks
     - -
     - -
   * - engine-10
     - global route after the tree, repaired
     - -65.5
     - -7,179
     - +0.8
     - 1,092 tracks
     - -
     - -
   * - engine-11
     - global route after the tree, repaired
     - -110
     - -43,224
     - +0.8
     - 948 tracks
     - -
     - -
   * - engine-11
     - detailed route
     - -88.8
     - -
     - -14.4
     - -
     - 0
     - -
   * - engine-12
     - global route after the tree, repaired
     - -49.9
     - -12,768
     - -14.7
     - 922 tracks
     - -
     - -
   * - engine-12
     - detailed route (flow's extraction)
     - -70.8
     - -
     - -9.6
     - -
     - 0
     - -
   * - engine-12
     - sign-off, whole (SS setup, FF hold)
     - -61.8
     - -8,786
     - -13.1
     - -
     - 0 (317 of 1,584 windows)
     - -
   * - engine-13
     - global route after the tree, repaired
     - -37.2
     - -7,851
     - -11.4
     - 1,024 tracks
     - -
     - -
   * - engine-13
     - detailed route (flow's extraction)
     - -49.5
     - -
     - -9.0
     - -
     - 0
     - -
   * - engine-13
     - sign-off, whole (SS setup, FF hold)
     - -43.6
     - -6,498
     - -2.2
     - -
     - 0 (317 of 1,584 windows)
     - -
   * - engine-14
     - global route after the tree (12 um channels), stopped in hold repair
     - -
     - -
     - -97 (repair stopped at 30%)
     - 198 tracks before repair
     - -
     - -
   * - engine-15
     - global route after the tree, repaired
     - -62.8
     - -13,680
     - -42.8
     - 1,058 tracks
     - -
     - -
   * - engine-16
     - global route after the tree, repaired
     - -67.5
     - -22,580
     - -55.1
     - 1,420 tracks
     - 45 after 20 rounds
     - -
   * - engine-17
     - global route after the tree, repaired
     - -106.9
     - -19,634
     - -34.6
     - 1,541 tracks
     - -
     - -
   * - engine-18
     - global route after the tree, repaired
     - -49.0
     - -8,980
     - -23.3
     - 251 tracks
     - -
     - -
   * - engine-18
     - detailed route (flow's extraction)
     - -72.0
     - -10,635
     - -17.9
     - -
     - 0
     - -
   * - release-1.0
     - tile sign-off, whole (SS setup, FF hold)
     - +17.6
     - 0
     - +6.1
     -
     - 0
     - 4,568 (77%)
   * - release-1.0
     - top sign-off, whole (SS setup, FF hold)
     - -59.2
     - -7,553
     - -8.6
     -
     - 0 (304 of 1,518 windows)
     - -
   * - engine-19
     - global route after the tree, repaired
     - -48.7
     - -8,354
     - -29.6
     - 257 tracks
     - -
     - -
   * - engine-19
     - detailed route (flow's extraction)
     - -74.0
     - -
     - -18.2
     - -
     - 0
     - -
   * - engine-20
     - global route after the tree, repaired (regions down)
     - -79.5
     - -2,583
     - +8.4
     - 88 tracks
     - -
     - -
   * - engine-21
     - global route after the tree, repaired (port chains)
     - 0.0
     - 0
     - +5.0
     - 4 tracks
     - -
     - -
   * - engine-21
     - detailed route (flow's extraction)
     - +22.2
     - 0
     - -1.2
     - -
     - 0
     - -
   * - engine-21
     - top sign-off, whole (second checkout)
     - +25.7
     - 0
     - -6.2
     - -
     - 0 (304 of 1,518 windows)
     - -
   * - engine-22
     - global route after the tree, repaired
     - -3.9
     - -14
     - +9.9
     - 5 tracks
     - -
     - -
   * - engine-22
     - detailed route, ECO's extraction
     - -12.4
     - -76
     - +8.6
     - -
     - 0
     - -
   * - engine-23
     - global route after the tree, repaired
     - 0.0
     - 0
     - +4.7
     - 3 tracks
     - -
     - -
   * - engine-23
     - detailed route and ECO (flow's extraction)
     - +2.1
     - 0
     - +8.2
     - -
     - 0
     - -
   * - engine-24
     - global route after the tree, repaired (release 1.1 run)
     - 0.0
     - 0
     - +5.2
     - 3 tracks
     - -
     - -
   * - engine-24
     - detailed route and ECO (flow's extraction)
     - -0.7
     - -
     - +9.0
     - -
     - 0
     - -
   * - release-1.1
     - top sign-off, whole (SS setup, FF hold)
     - +6.9
     - 0
     - +7.2
     - -
     - 0 (304 of 1,518 windows)
     - -
   * - release-1.1
     - tile sign-off, whole
     - +17.6
     - 0
     - +6.1
     - -
     - 0
     - -
   * - engine-25
     - global route after the tree, repaired (release 1.2 run)
     - -0.8
     - -0.9
     - +6.1
     - 7 tracks
     - -
     - -
   * - engine-25
     - detailed route and ECO (flow's extraction)
     - -0.2
     - -
     - +4.1
     - -
     - 0
     - -
   * - release-1.2
     - top sign-off, whole (SS setup, FF hold)
     - +5.6
     - 0
     - +3.4
     - -
     - 0 (304 of 1,518 windows)
     - -
   * - release-1.2
     - tile sign-off, whole
     - +17.6
     - 0
     - +6.1
     - -
     - 0
     - -
   * - engine-26
     - top sign-off, slack and electrical
     - +5.1
     - -
     - +4.2
     - -
     - -
     - -
   * - engine-30
     - top sign-off, slack and electrical
     - +12.9
     - -
     - +7.9
     - -
     - -
     - -
   * - engine-34
     - top sign-off, slack and electrical
     - +20.4
     - -
     - +9.5
     - -
     - -
     - -
   * - engine-37
     - global route after the tree, repaired
     - 0.0
     - 0
     - -14.3
     - 0
     - -
     - -
   * - engine-37
     - top sign-off, slack and electrical
     - +17.5
     - -
     - +10.1
     - -
     - -
     - -
   * - engine-39
     - global route after the tree, repaired (hold left 15 ps short)
     - 0.0
     - 0
     - -14.4
     - 1 track
     - -
     - -
   * - engine-39
     - detailed route, ECOs (OpenROAD's extraction)
     - +23.1
     - 0
     - +7.3
     - -
     - 0
     - -
   * - engine-39
     - top sign-off, whole, not recorded (SS setup, FF hold)
     - +23.5
     - 0
     - +9.9
     - -
     - 0
     - -
   * - release-1.3
     - top sign-off, whole (SS setup, FF hold)
     - +23.5
     - 0
     - +9.9
     - -
     - 0
     - -
   * - release-1.3
     - tile sign-off, whole
     - +17.6
     - 0
     - +6.1
     - -
     - 0
     - -
   * - release-1.4 base (ebc374c)
     - top sign-off, whole (SS setup, FF hold)
     - +13.9
     - 0
     - +9.9
     - -
     - 0
     - -
   * - release-1.4 base (ebc374c)
     - tile sign-off, whole
     - +15.0
     - 0
     - +6.4
     - -
     - 0
     - -
   * - release-1.4 change, trials a to f
     - top sign-off, slack, electrical, frozen (``runs/release-1.4.rst``)
     - -209.7 to +13.9
     - -
     - +9.0 to +9.9
     - -
     - -
     - -
   * - release-1.4 (82b5c0d)
     - top sign-off, whole: FAIL on routing and DRC (14 corner spacings)
     - +13.9
     - 0
     - +9.0
     - -
     - 6
     - -
   * - release-1.4 change, trials g to i
     - the change's own rule check by round (``runs/release-1.4.rst``)
     - -
     - -
     - -
     - -
     - 14 to 0
     - -
   * - release-1.4 (79ccf8d)
     - top sign-off, whole: SIGNOFF PASS
     - +13.9
     - 0
     - +9.0
     - -
     - 0
     - -
   * - tile_g145 runs 1 to 4
     - detailed route, routed check; laid out against the 1.35 GHz flow constraints (``runs/release-1.5.rst``)
     - -28.4 to -22.2
     - -
     - +4.1 to +8.4
     - -
     - 0
     - -
   * - tile_g145 run 5
     - tile sign-off, whole: SIGNOFF PASS
     - +19.6
     - 0
     - +8.3
     - -
     - 0
     - 4,636 (78%)
   * - tile_g145 run 6
     - detailed route, routed check
     - +21.5
     - 0
     - +8.2
     - -
     - 0
     - -
   * - engine_g145 run 2
     - placement before and after repair (by class in ``runs/release-1.5.rst``)
     - -494.4 / 0
     - -205,620 / 0
     - -
     - -
     - -
     - -
   * - engine_g145 run 2
     - top sign-off, whole: FAIL on the power goal alone (244.91 mW)
     - +3.8
     - 0
     - +0.6
     - 38 edges after the ECO's global route
     - 0
     - 9,795
   * - engine_g145 run 3
     - detailed route, routed check
     - +12.3
     - 0
     - +1.6
     - 7 edges after the ECO's global route
     - 0
     - -
   * - engine_g145 run 4
     - detailed route, the flow's own extraction; taken back
     - -2.5
     - -23.9
     - +2.8
     - 4 edges after the ECO's global route
     - 0
     - -
   * - tile_g145 run 7
     - RVT clock buffers; 12.22 mW in sign-off's power check alone; taken back
     - +15.8
     - 0
     - +5.7
     - -
     - 0
     - -
   * - tile_g145 run 8
     - leaves aim at 50 ps of slew; tile sign-off, whole: every check passed but ``record`` (11.38 mW against run 5's recorded 11.72)
     - +19.1
     - 0
     - +7.1
     - -
     - 0
     - 4,584
   * - engine_g145 run 5
     - clock gates back to ICGx4 RVT, on tile run 5; routed check; 243.19 mW in sign-off's power check alone
     - +2.0
     - 0
     - -0.0
     - -
     - 0
     - -
   * - engine_g145 run 7
     - tile run 8 and the gates; routed check; top sign-off, stopped during its DRC: 21 of 22 finished checks passed, slack failed on one hold end (-0.47 ps); 236.33 mW
     - +12.5
     - 0
     - -0.5
     - 0 edges after the ECO's global route
     - 0
     - -
   * - engine_g145 run 8
     - run 7 with the hold ECO's mend; top sign-off, whole: every check passed but ``levels``, ``goals`` and ``record``, which read the trial's copied tile report, the pending power row and run 2's recorded figures
     - +9.4
     - 0
     - +2.7
     - 0 edges after the ECO's global route
     - 0
     - 9,716
   * - release-1.5 (aa51164)
     - grade sign-off, whole, from a clean checkout: SIGNOFF PASS ``tile_g145`` (run 8, +19.1/+7.1 ps) and ``engine_g145`` (run 8), 236.33 mW
     - +9.4
     - 0
     - +2.7
     - -
     - 0
     - 9,716
   * - engine_g145 run 9
     - laid out on the tile's timing views (``runs/release-1.5.rst``, The grade's tile views); routed ECO: 50 input ends of link 2 within 3 ps of missing hold, down to -1.37 ps on OpenROAD's extraction, 34 mends refused for setup; not continued
     - -0.0
     - -0.0
     - -1.4
     - 9 edges after the ECO's global route
     - 0
     - -
   * - release-1.5 (ffe6f81)
     - grade sign-off, whole, from a clean checkout, the top on the tile's timing views: SIGNOFF PASS ``tile_g145`` (run 8) and ``engine_g145`` (run 8), 236.32 mW; ``make handoff`` passed for both parts
     - +9.4
     - 0
     - +2.7
     - -
     - 0
     - 9,716
   * - engine run 40
     - the receive register's payload gate also enabled by a valid config flit at the pins, first top laid out from the RTL since the base; routed ECO; 85 gate enables from the link type and valid inputs miss setup at global route (-73.0 ps); not continued
     - -43.7
     - -1,245
     - +2.2
     - 2 edges after the ECO's global route
     - 0
     - -
   * - engine run 41
     - the receive register without its gate, ``scan_en`` free in the layout constraints; top sign-off, whole, in the working build: every check passed but ``levels`` and ``record`` (the tile's working run not recorded); 225.02 mW against 225
     - +21.3
     - 0
     - +10.0
     - 0 edges after the ECO's global route
     - 0
     - 10,211
   * - engine run 42
     - run 41 with the clock gates back to ICGx4 RVT after the tree; sign-off's slack, electrical, corners and power checks: +17.7 ps, +10.2 ps, 223.25 mW
     - +17.7
     - 0
     - +10.2
     - 0 edges after the ECO's global route
     - 0
     - -
   * - engine_g145 run 10
     - the grade on the same RTL and constraints; top sign-off stopped after its slack check, which failed on 4 payload registers of the north port (-1.0 ps)
     - -1.0
     - -2.2
     - -
     - 0 edges after the ECO's global route
     - 0
     - -
   * - engine_g145 run 11
     - run 10 with the ECO's setup mend (21 delay cells swapped); sign-off's slack, electrical and corners checks
     - +2.4
     - 0
     - +1.1
     - 0 edges after the ECO's global route
     - 0
     - -
   * - release-1.6 (2a27bc6)
     - both parts from clean checkouts: SIGNOFF PASS ``tile``, ``engine`` (run 42, 223.25 mW) and ``tile_g145``; ``engine_g145`` (run 11) failed port skew only (35.75 ps against 34.5), 236.19 mW
     - +17.7
     - 0
     - +10.2
     - 5 tracks on M4 by the guides after repair
     - 0
     - 9,995
   * - engine run 43
     - the tree step sizes each capture leaf's last buffer to the capture registers' mean and puts a buffer ahead of a leaf still 8 ps early (159 of 297 resized, 9 ahead); routed ECO; sign-off's slack check (its clocks check stopped): port registers -22.2 to +16.3 ps about the mean at SS by the run's extraction (release 1.6: 23.2 ps of port skew)
     - +21.4
     - 0
     - +10.0
     - 2 edges after the ECO's global route
     - 0
     - -
   * - engine_g145 run 12
     - the grade with the same tree step (104 of 163 resized, 4 ahead); sign-off's slack check (its clocks check stopped): port registers -25.6 to +28.0 ps about the mean at SS by the run's extraction (release 1.6: 35.75 ps before it), hold +0.1 ps at FF at ``g_link[2].u_rx.payload_q[470]``, which the ECO's mend refused at 4.80 ps of setup
     - +2.1
     - 0
     - +0.1
     - 0 edges after the ECO's global route
     - 0
     - -
   * - engine_g145 run 13
     - run 12 with the ECO's mend on the 400 worst ends within 5 ps of hold, BUFx2 RVT, else LVT, else SLVT (357, 42, 1); sign-off's slack check
     - +2.2
     - 0
     - +4.1
     - 1 edge after the ECO's global route
     - 0
     - -
   * - release-1.7 (e9fafd5)
     - both parts from clean checkouts: SIGNOFF PASS ``tile``, ``engine`` (run 43, 222.79 mW, port skew 22.2 ps), ``tile_g145`` and ``engine_g145`` (run 13, 236.32 mW, +2.2 ps and +4.1 ps, port skew 28.7 ps against 34.5); ``runs/release-1.7.rst``
     - +21.4
     - 0
     - +10.0
     - 1 track on M4 by the guides after repair
     - 0
     - 9,850

In tile_run1 the worst path of every stage ends at ``local_tx_data``; the worst between registers is in the adders
(-31.6 ps placed, -39.0 ps at global route, -36.0 ps routed with the flow's extraction).

In tile_run3 the clock tree is built from SLVT buffers with 30 ps of skew, which brought the registers from
235 to 281 ps down to 165 to 184 ps. Every stage then met setup, and the worst routed path is an output
select bit to ``west_tx_data[22]`` (+6.1 ps). Hold at FF is +8.9 ps in both modes.
