Runs
====

Every run that decided something has a row here, and a record beside this
file. Slack is at the slow corner for setup and the fast corner for hold, in
ps, with 5% OCV. "Placed" figures use placement parasitics, "routed" figures
extracted ones. Area is the synthesized cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - lane run 6
     - lane, 4 lags
     - trial tree
     - +14.6 placed
     - 0
     - -15.7 after the tree, no repair
     -
     -
     - 5,377
     - lane_size.rst, lane_route.rst
   * - lane run 7
     - lane, 3 lags
     - trial tree
     - +12.6 placed
     - 0
     -
     -
     -
     - 4,724
     - lane_size.rst, lane_route.rst
   * - lane run 8
     - lane
     - routed
     - -201 on scan_en
     -
     -
     - none
     -
     - 4,719
     - lane_route.rst
   * - lane run 9
     - lane
     - GDS and views
     - +9.5 sign-off
     - 0
     - +4.9 sign-off
     - none
     - 0 router violations, deck not run
     - 4,719
     - lane_route.rst
   * - lane run 15
     - lane, outline at 58% (growth 1.03)
     - detailed routing, stopped when the clock pin moved
     - +7.8 global route
     - 0
     - +10.0 global route
     - none
     -
     - 4,719
     - clock_plan15.rst
   * - lane run 16
     - lane, run 15 with the clock pin at the south edge and the check stage
     - GDS and views; whole sign-off run lane16b passes
     - +5.0 sign-off
     - 0
     - +3.8 sign-off
     - none
     - 0 after the check stage (1 spacing fault against VSS before it)
     - 4,719
     - clock_plan15.rst
   * - top run A
     - top
     - detailed placement
     - -280.8 placed, ideal clocks
     -
     -
     -
     -
     -
     - top_place.rst
   * - top run C
     - top
     - detailed placement
     - -487.0 placed
     - -1,624,000
     -
     -
     -
     -
     - top_place.rst
   * - top run D
     - top
     - detailed placement
     - -90.9 placed
     - -34,700
     -
     -
     -
     -
     - top_place.rst
   * - top run 2
     - top
     - detailed placement
     - -1.5 placed
     - -1.5
     -
     -
     -
     -
     - top_place.rst
   * - top run 3
     - top
     - detailed placement
     - +3.6 placed
     - 0
     -
     -
     -
     - 107,155 design area
     - top_place.rst
   * - top run 5
     - top
     - clock tree
     - -115.2 after the tree
     - -7,564
     - -233.3
     -
     -
     -
     - top_route.rst
   * - top run 6
     - top
     - global route, repair unfinished
     - -485.3 at global route, before repair
     - -103,451
     - -206.7
     - 2,345 after 5 iterations
     -
     -
     - top_route.rst

   * - top run 7
     - top, channel blocked in placement
     - detailed placement (stopped: the blockage failed the placement check)
     - -148.8 placed, before repair
     - -20,524
     -
     -
     -
     -
     - top_full.rst
   * - top run 8
     - top, RTL of 433ed7c
     - global route, repair unfinished
     - -197.3 after the tree
     - -21,868
     - -140.8
     - 2,452 after 5 iterations
     -
     -
     - top_full.rst
   * - top run 9
     - top, run 8 from its fanout stage
     - GDS, sign-off run
     - -275.3 routed (flow, both corners)
     - -96,446
     - -259.4 (flow), -179.9 flat
     - 2,452 after 5 iterations
     - 1 router marker; deck not finished
     -
     - top_full.rst
   * - top run 10
     - top, frozen RTL (42bd30f), scanclk and eco stages
     - GDS; whole sign-off run (top-full10): 24 checks pass, routing passes but for a stale pending row
     - -305.5 routed (sign-off SS)
     - -104,897.9 (flow, final)
     - -193.3 (sign-off FF), shift -273.0
     - 3,560 after 5 iterations
     - 0 router markers after the ECO
     -
     - top_run10.rst
   * - top run 11
     - top, run 10 with the release detector on the early clock, clocks on M6 and M7
     - detailed routing; its ECO stopped on a pin without access (DRT-1231)
     - -141.1 after the tree, -273.8 routed before the ECO (flow)
     - -36,869.9 after the tree
     - +1.9 after the tree, -160.2 routed before the ECO (flow)
     - 5,706 after 5 iterations
     - 0 router markers before the ECO
     -
     - top_run10.rst
   * - top run 12
     - top, run 11 with stub buffers on long tree branches and the measured clock wire values
     - global route
     - -175.3 after the tree, -378.4 global route
     - -92,843.7 global route
     - -47.0 after the tree, -128.0 global route
     - 6,918 after 5 iterations
     -
     -
     - top_run12.rst
   * - top run 13
     - top, run 12 with a leaf buffer for the near sinks of leaves with far paths
     - GDS
     - -223.4 global route, -315.2 routed before the ECO, -188.5 after it (flow)
     - -68,348.0 global route, -44,447.5 final (flow)
     - -71.1 global route, -114.1 routed before the ECO, -72.7 after it (flow)
     - 7,422 after 5 iterations
     - 0 router markers after the ECO
     -
     - top_run12.rst
   * - top run 14
     - top, run 13 with the engine gate unpadded (dropped)
     - global route
     - -235.7 global route
     - -72,256.0 global route
     - -106.8 global route
     -
     -
     -
     - top_run12.rst
   * - top run 15
     - top on lane run 16, clock plan of de230d3 to d355bfe (gates in the channel, spaced trunk)
     - GDS; sign-off timing subset top15-timing
     - -311.9 global route, -323.6 routed before the ECO, -182.6 after it (flow)
     - -86,085.3 global route
     - -240.1 global route, -269.9 routed before the ECO, -185.4 after it (flow)
     - 4,131 after 5 iterations
     - 0 router markers after the ECO
     -
     - clock_plan15.rst
   * - top run 17
     - top on lane run 16 (copied views), wire length limit 100 um, AXI lag 45 ps (d071c37 to the scan clock's tree; later stages by hand, ECO in four scenes with open.tcl of b3f593c)
     - final database; sign-off timing subset top17-timing
     - -218.2 global route, -272.2 routed before the ECO, -221.4 after it
     - -70,389.3 global route
     - -106.1 (func slow) and -150.7 (func fast) before the ECO, -40.2 and -100.8 after it
     - 5,680 after 5 iterations
     - 0 router violations after the ECO
     -
     - top_run17_18.rst
   * - top run 18
     - as run 17, with reset copies and axi_phase branch, held strobe nets, resistance-aware layers and setup repair on the global routes, hold mending (placement 6e0d33f, tree d9384b6, global routing to GDS b3f593c)
     - GDS; sign-off timing subset top18-timing
     - -266.2 global route before repair, -108.5 after it, -143.0 routed before the ECO, -245.7 after it (mending buffers at lane inputs)
     - -4,526.1 global route after repair
     - -75.8 (func slow) and -109.1 (func fast) before the ECO, +13.6 and -45.0 after it
     - 5,109 after 5 iterations
     - 3 router violations after the ECO
     -
     - top_run17_18.rst
   * - top run 19
     - as run 18 on the RTL with the DFE relay (5500251)
     - global routes, stopped there: the relay registers had left their place in global placement (fixed in aed6b44)
     - -42.7 after the tree (-62.4 in run 18), -280.7 global route before repair
     - -105.3 after the tree
     - -69.6 after the tree (flow, fast)
     -
     -
     -
     - top_run17_18.rst
   * - top run 20
     - relay RTL from synthesis, relay placement, fixed scan swap and mending (93597ca)
     - detailed routing, stopped there
     - -182.0 after the tree, -266.7 global route before repair, -84.2 after it
     - -14,725.9 global route after repair
     - -101.0 global route (flow, fast)
     - 3,073 after 5 iterations
     -
     -
     - top_run20_24.rst
   * - top run 21
     - run 20's placement, tree stage of a750078 (axi_phase branch, ordered pad chains)
     - tree, stopped there
     - -174.5 after the tree
     - -68,299.5 after the tree
     - -94.7 after the tree (flow, fast)
     -
     -
     -
     - top_run20_24.rst
   * - top run 22
     - run 20's placement, repair onward at 3f89c27 (strobes across the lanes, clock routed ahead of the signals), ECO of 1cc0548
     - GDS; sign-off timing subset top22-timing
     - -144.9 at sign-off (SS)
     - -7,110 at sign-off
     - -30.8 at sign-off (FF), shift -38.4
     - 0 for the clock alone, 1,955 after 5 iterations with the signals
     - 0 router violations after the ECO
     -
     - top_run20_24.rst, top22_clock_plan_routed.rst
   * - top run 23
     - run 22's tree, global routing of c29371f (clock cells fixed)
     - global routes, stopped at the ECO's start
     - -251.5 global route before repair, -9.7 after it (clock nets without global routes estimated as placed)
     - -67.6 global route after repair
     - -96.6 (flow, fast)
     -
     -
     -
     - top_run20_24.rst
   * - top run 24
     - run 22's tree, global routing onward at 9906215 (clock routed with the signals), ECO of 4e8e475
     - GDS; sign-off timing subset top24-timing (slack and electrical)
     - -197.3 global route after repair, -185.2 after the ECO (flow)
     - -25,490.8 global route after repair
     - -21.2 (func fast) and -31.1 (shift fast) after the ECO (flow)
     - 2,370 after 5 iterations
     - 0 router violations
     -
     - top_run20_24.rst, top24_clock_plan_routed.rst
   * - top run 25
     - run 24's routed database; ECO round 1 of a07361c (8 threads), round 2 (eco2) of 93d62a3 (12 threads)
     - GDS; sign-off subsets top25-timing (slack, electrical, clocks), top25-phys (placement, LVS, grid, power, macros, parasitics, corners and routing pass; DRC stopped unfinished), top25-drc (DRC passes, antenna not applicable) and top25-ir (IR passes); idle power 14.27%
     - -88.9 at sign-off (SS); -66.8 after round 1 (flow)
     - -740 at sign-off
     - +7.2 at sign-off (FF), shift -6.9 (one endpoint)
     -
     - 0 router violations in both rounds (a first round-2 attempt routing only changed nets stopped with DRT-1231 and is not used)
     -
     - top_run25.rst, top25_clock_plan_routed.rst
   * - top run 26
     - run 25's second round; ECO round 3 (eco3) of 5ccadaf (8 threads)
     - GDS; sign-off subset top26-timing (slack, electrical, clocks)
     - -41.4 at sign-off (SS, 8 endpoints); -41.4 after round 3 (flow)
     - -114 at sign-off
     - +10.0 at sign-off (FF), shift +4.3
     -
     - 0 router violations
     -
     - top_run26.rst, top26_clock_plan_routed.rst
   * - top run 27
     - run 26's third round; ECO round 4 (eco4) of 59ed87e (8 threads), the sixth attempt (five stopped with signal 11 in the timer)
     - GDS; sign-off subset top27-timing (slack, electrical, clocks)
     - -22.1 at sign-off (SS, 15 endpoints); -22.1 after round 4 (flow)
     - -93 at sign-off
     - -22.6 at sign-off (FF), shift -37.8 (armed[7])
     -
     - 0 router violations
     -
     - top_run27.rst, top27_clock_plan_routed.rst
   * - top run 28
     - run 27's fourth round; ECO round 5 (eco5) of 9e25a52 (8 threads)
     - GDS; sign-off subset top28-timing (slack, electrical, clocks)
     - -52.6 at sign-off (SS, 15 endpoints); -52.6 after round 5 (flow), -5.6 on its placement estimates
     - -292 at sign-off
     - +11.1 at sign-off (FF), shift -1.5 (armed[7])
     -
     - 0 router violations
     -
     - top_run27.rst
   * - top run 29
     - run 28's fifth round; ECO round 6 (eco6) of 94fe1ff (8 threads)
     - GDS; not taken to sign-off
     - -114.5 after round 6 (flow, extracted), +5.2 on its placement estimates
     -
     - +11.1 after round 6 (flow, FF), shift +9.6
     -
     - 0 router violations
     -
     - top_run29.rst
   * - top run 30
     - run 28's fifth round; ECO round 6 (eco6) of c5d6477 (8 threads), the fourth attempt (three stopped by hand before routing)
     - GDS; sign-off subset top30-timing (slack, electrical, clocks)
     - -103.6 at sign-off (SS, 7 endpoints); -103.6 after round 6 (flow), +5.2 on its placement estimates
     - -337 at sign-off
     - +10.9 at sign-off (FF), shift +7.5
     -
     - 0 router violations
     -
     - top_run29.rst, top30_clock_plan_routed.rst
   * - top run 31
     - run 27's fourth round; ECO round 5 (eco5) rebuilt at c5d6477 (6 threads), round 6 at ab2edcc and round 7 (eco7) at 7793bb5 (8 threads)
     - GDS; sign-off subset top31-timing (slack, electrical, clocks)
     - -60.4 at sign-off (SS, 4 endpoints); -28.2 after round 5, -128.9 after round 6, -60.4 after round 7 (flow)
     - -119 at sign-off
     - +11.2 at sign-off (FF), shift +10.5
     -
     - 0 router violations in each round
     -
     - top_run31.rst, top31_routed.png
   * - top run 32
     - run 31's seventh round; ECO round 8 (eco8) of 55cfbcb (8 threads), the third attempt (two at d256567 and 3ed584f stopped in the final global routing)
     - GDS; sign-off subset top32-timing (slack, electrical, clocks)
     - -64.7 at sign-off (SS, 3 endpoints); -64.7 after round 8 (flow, extracted), -30.4 on its placement estimates
     - -114 at sign-off
     - passes at sign-off; +11.4 after round 8 (flow, FF), shift +10.2
     -
     - 0 router violations
     -
     - top_run31.rst
   * - lane run 17
     - lane, rebuild of run 16 from committed files (58d80c1, 6 threads)
     - GDS and views; whole sign-off run lane17 passes
     - +5.0 sign-off
     - 0
     - +3.8 sign-off
     - none
     - 0 router violations
     - 4,719
     - top_run33.rst
   * - top run 33
     - top from synthesis in one pass on lane run 17, with the select stage (5c33e3a, restarted at d38eea2 from the select stage on; 8 threads)
     - routed; first ECO round stopped in its detailed routing
     - +270.6 worst capture register after repair (placement, query); -127.6 global route, -86.0 routed before the ECO (flow)
     - -30,278.8 global route (flow)
     - -87.7 global route (flow, fast); -56.5 routed before the ECO (func FF), -99.5 (shift FF)
     - 2,198 in the first pass, congestion allowed
     - 0 router violations
     - 63,598 (synthesis report)
     - top_run33.rst, top33_routed.png
   * - top run 33b
     - run 33's databases to the scan stitch; repair stage onward at 05294f0 (setup repair without buffer removal; 8 threads)
     - first ECO round; the second round stopped on a segmentation fault in OpenSTA
     - -112.3 after the tree, -259.8 global route before repair, -142.0 after it; -73.6 routed before the ECO, -47.6 after its first round (flow)
     - -31,194.4 global route (flow)
     - -94.9 after the tree, -95.9 global route (flow, fast); -45.3 after the first round (func FF), -64.3 (shift FF)
     - 2,241 in the first pass, congestion allowed
     - 0 router violations in routing and in the first round
     -
     - top_run33.rst, top_run34.rst
   * - lane run 18
     - lane on the RTL of ba63143 (the power meter's reset asserted asynchronously; 4 threads)
     - GDS and views; whole sign-off run lane18 passes
     - +14.9 sign-off
     - 0
     - +4.4 sign-off
     - none
     - 0 router violations
     - 4,719
     - top_run34.rst
   * - top run 34
     - top from synthesis in one pass on the RTL of ba63143, placed and routed on lane run 17's views, through the first ECO round (8 threads); fill, final and GDS at 928e020 with TOP_ECO_ROUNDS=1 and lane run 18's layout
     - GDS; sign-off subset top34-timing (slack, electrical, clocks, placement, goals, record)
     - -33.3 at sign-off (SS, 87 endpoints); -21.8 after the tree, -103.8 global route, -34.6 routed before the ECO, -33.3 after its first round (flow)
     - -1,295 at sign-off
     - func passes at sign-off at every corner; shift -35.7 (FF); -86.7 before the ECO and +7.9 after it (flow, func FF)
     - 2,641 in the first pass, congestion allowed
     - 0 router violations in routing, 1 after the ECO round (M2 spacing at lane 2's pin lane_cfg[545])
     - 63,598 (synthesis report)
     - top_run34.rst, top34_routed.png
   * - top run 35
     - top: run 34's first ECO round through rounds 2 and 3 on
       lane run 18's views
     - GDS; sign-off subset top35-timing, routing, crossings
     - -17.5 at sign-off (SS, 19 endpoints)
     - -135 at sign-off
     - func passes at sign-off at every corner; shift passes but for
       the axi_phase output (-6.5)
     - none (from run 34)
     - 1 M2 spacing, 1 M1 VDD-VSS short (sign-off routing)
     - as run 34
     - top_run35.rst, top35_routed.png
   * - top run 36
     - top from synthesis on the RTL of 08637e2 and lane run 18's
       views (12 threads)
     - first ECO round
     - -80.9 after the first round (flow, SS); -47.2 routed before
       the ECO; -40.3 global route after repair
     - -638 global route (flow)
     - func -12.4, shift -47.7 after the first round (flow, FF)
     - 2,035 in the first pass, congestion allowed
     - 0 router violations in routing and in the first round
     - 63,547 (synthesis report)
     - top_run36.rst
   * - top run 37
     - top from synthesis on the RTL of 08637e2 and lane run 18's
       views (12 threads), as run 36 with the flow of 360e4f1
     - second ECO round; the third stopped (EST-0104); first round's
       layout to GDS with sign-off subset (routing; slack, clocks,
       electrical)
     - -41.7 after the second round (flow, SS); -83.2 at sign-off on
       the first round's layout (59 endpoints)
     - not recorded
     - func +6.3, shift +6.3 after the second round (flow, FF);
       func -14.1, shift -47.6 at sign-off on the first round's layout
     - 2,035 in the first pass, congestion allowed
     - 0 router violations in routing and both rounds; no short or
       spacing violation at sign-off on the first round's layout
     - 63,547 (synthesis report)
     - top_run37.rst
   * - top run 38
     - top from synthesis on the RTL of 08637e2 and lane run 18's
       views (12 threads), the ECO of 2f0df65
     - clock tree; stopped in the scan clock stage
     - -29.3 after the tree; -42.0 detailed placement (flow, SS)
     - -232 after the tree (flow)
     - -127.4 after the tree (flow, fast)
     - not yet routed
     - not yet routed
     - 63,547 (synthesis report)
     - top_run38.rst
