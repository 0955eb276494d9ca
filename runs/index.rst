Runs
====

One line for each run that decided something. Timing is setup at SS and hold at FF in the functional mode, from each stage's own parasitics (ideal clocks up to placement). Cell area is the standard-cell area after the run's last stage (for placement, the design area less the 11,866 um2 of macros, taps and buffers included).

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 10 10 8 10 8 10

   * - Run (record)
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
   * - Trellis loop alone (01)
     - 2f46c33
     - synthesis
     - +228 ps
     - 0
     - not run
     -
     -
     -
   * - First full synthesis (02)
     - 5c99bc7
     - synthesis
     -
     -
     -
     -
     -
     - 14,451 um2
   * - Bench and mutants (03)
     - 7f44da0
     - RTL simulation
     -
     -
     -
     -
     -
     -
   * - First placement (04)
     - a7f84e1
     - placement
     - -272.8 ps
     - -266.8 ns
     - not run
     - 0
     - not run
     - 17,493 um2
   * - Placement exp1 (05)
     - 7f44da0
     - placement
     - -199.9 ps
     - -43.2 ns
     - not run
     - 0
     - not run
     - 17,474 um2
   * - Placement exp2 (05)
     - 7f44da0
     - placement
     - -213.3 ps
     - -67.5 ns
     - not run
     - 0
     - not run
     - 17,562 um2
   * - Placement exp3 (05)
     - 602a216
     - placement
     - -225.8 ps
     - -69.2 ns
     - not run
     - 0
     - not run
     - 17,648 um2
   * - RTL fixes and mapping (07)
     - 5c043c5
     - synthesis
     - +217.5 ps
     - 0
     - not run
     -
     -
     - 27,437 um2 with macros
   * - First full pass, placement (08)
     - ba9414d
     - placement
     - +9.6 ps
     - 0
     - not run
     - 0
     - not run
     - 17,492 um2
   * - First full pass, clock tree (08)
     - ba9414d
     - clock tree
     - -56.3 ps
     - -0.09 ns
     - +9.7 ps
     -
     - not run
     - 18,528 um2
   * - First full pass, global route (08)
     - ba9414d
     - global route
     - -84.0 ps
     - -15.8 ns
     - -17.3 ps
     - 0
     - not run
     - 18,620 um2
   * - First full pass, routed sign-off (08)
     - ba9414d
     - detailed route, GDS
     - -87.1 ps
     - -13.2 ns
     - -3.8 ps
     - 0
     - 0 router, 22 shorts
     - 18,436 um2
   * - Feed and write staging, global route (08)
     - e42874e
     - global route
     - -64.9 ps
     - -0.19 ns
     - -8.5 ps
     - 0
     - not run
     -
   * - Grid and repair, placement (09)
     - e959706
     - placement
     - +16.1 ps
     - 0
     - not run
     - 0
     - not run
     - design area 29,762 um2
   * - Grid and repair, clock tree (09)
     - e959706
     - clock tree
     - -7.6 ps
     - -0.008 ns
     - +9.6 ps
     -
     - not run
     -
   * - Grid and repair, global route, 12 ps hold margin (09)
     - e959706
     - global route
     - -234.3 ps
     - -12.1 ns
     - +5.9 ps
     - 0
     - not run
     - design area 31,085 um2
   * - Grid and repair, global route, current recipe (09)
     - edb4868
     - global route
     - -62.8 ps
     - -1.45 ns
     - -7.9 ps
     - 0
     - not run
     - design area 30,996 um2
   * - Grid and repair, routed sign-off (09)
     - e959706
     - detailed route, threshold swaps, GDS
     - -0.22 ps
     - -0.22 ps
     - -8.35 ps
     - 0
     - 0 router; 40,693 sign-off markers from dropped patches
     - 19,035 um2
   * - Register names and hold, placement (10)
     - f2a9ac7
     - placement
     - +0.9 ps
     - 0
     - not run
     - 0
     - not run
     - design area 29,944 um2
   * - Register names and hold, clock tree (10)
     - f2a9ac7
     - clock tree
     - -26.9 ps
     - -0.03 ns
     - +9.7 ps
     -
     - not run
     - design area 30,944 um2
   * - Register names and hold, global route (10)
     - f2a9ac7
     - global route
     - -31.7 ps
     - -0.07 ns
     - +5.0 ps
     - 0
     - not run
     - design area 31,058 um2
   * - Register names and hold, routed sign-off (10)
     - f2a9ac7
     - detailed route, threshold swaps, GDS
     - +5.64 ps
     - 0
     - +3.0 ps
     - 0
     - 0 router; routing, drc and lvs pass
     - 19,006 um2
   * - Ring grid and port budgets, placement (11)
     - 1a06931
     - placement
     - +1.88 ps
     - 0
     - not run
     - 0
     - not run
     - design area 29,955 um2
   * - Ring grid and port budgets, clock tree (11)
     - 1a06931
     - clock tree
     - -0.68 ps
     - -0.002 ns
     - +10.0 ps
     -
     - not run
     - design area 31,021 um2
   * - Ring grid and port budgets, global route (11)
     - 1a06931
     - global route
     - -12.16 ps
     - -0.02 ns
     - +1.84 ps
     - 0
     - not run
     - design area 31,161 um2
   * - Ring grid and port budgets, routed sign-off (11)
     - 1a06931
     - detailed route, threshold swaps, GDS
     - +6.38 ps
     - 0
     - +3.05 ps
     - 0
     - 0 router; routing, drc and lvs pass
     - 19,109 um2
   * - Wider margins at global route (11)
     - 3bcd5dd, margins 30% and 20%
     - global route
     - -132.38 ps
     - -2.61 ns
     - +1.82 ps
     - 0
     - not run
     - design area 31,352 um2
   * - Offset grid and tail_state, global route (11)
     - ab92128
     - global route
     - -33.53 ps
     - -0.17 ns
     - +5.0 ps
     - 0
     - not run
     - design area 31,171 um2
   * - Offset grid and tail_state, routed (C, in 12)
     - ab92128
     - detailed route, threshold swaps, GDS; sign-off layout, logic, timing
     - +7.99 ps
     - 0
     - +3.08 ps
     - 0
     - 0 router; routing passes, drc not run
     - 19,118 um2
   * - Port buffer before the tree (12)
     - dc67886 trial
     - clock tree
     - -27.14 ps
     - -0.31 ns
     - +9.42 ps
     -
     - not run
     - not read
   * - SRAM leaves and clk port buffer, clock tree (12)
     - dc67886
     - clock tree
     - +0.64 ps
     - 0
     - +9.91 ps
     -
     - not run
     - design area 31,047 um2
   * - SRAM leaves and clk port buffer, global route (12)
     - dc67886
     - global route
     - -20.28 ps
     - -0.03 ns
     - +5.02 ps
     - 0
     - not run
     - design area 31,176 um2
   * - SRAM leaves, clk port buffer and slew stage, routed sign-off (12)
     - 933c56c
     - detailed route, repairs, GDS, full sign-off
     - +13.20 ps
     - 0
     - +3.01 ps
     - 0
     - 0 router; routing, drc and lvs pass
     - 19,124 um2
   * - Clean rebuild, make signoff (13)
     - b867e13
     - RTL to GDS, views, full sign-off, own checks
     - +13.20 ps
     - 0
     - +3.01 ps
     - 0
     - 0 router; routing, drc and lvs pass
     - 19,124 um2
   * - Closure figures on run 13's database: routed trellis loop, clock tree, drc with 11 more seeds, CI time (14)
     - 40fb8fa
     - checks on the final database; placement stage again for its profile
     - +13.20 ps (loop +189.55 ps)
     - 0
     - +3.01 ps
     - 0
     - 0 judged in 12 drc draws, 431 of 616 windows
     - 19,124 um2
   * - Hand-off views on run 13's database (15)
     - e6243bb
     - views and their checks
     - +13.20 ps (hand-off SDC)
     - 0
     - +3.01 ps
     - 0
     -
     - 19,124 um2
   * - Release 1.0, make signoff and the release run (16)
     - c90488e
     - RTL to GDS, views, full sign-off, own checks, release run
     - +13.20 ps
     - 0
     - +3.01 ps
     - 0
     - 0 router; routing, drc and lvs pass
     - 19,124 um2
   * - Repairs through the flow, make signoff (17)
     - fd33684
     - global route, stopped with overflow
     - +0.40 ps (clock tree)
     - 0
     - +9.45 ps (clock tree)
     - 75
     - not run
     - 19,243 um2 (clock tree)
   * - Main, run 17's placement, reserve 21% (18, trial A)
     - ca3477f
     - global route
     - -76.50 ps
     - -0.73 ns
     - -3.52 ps
     - 0
     - not run
     - 19,382 um2
   * - Main, run 17's placement, reserve 21%, clock nets (18, trial A3)
     - scripts in record
     - global route
     - -140.31 ps
     - -8.31 ns
     - -0.63 ps
     - 0
     - not run
     - 19,405 um2
   * - Main, blockages, reserve 25% (18, trial B)
     - scripts in record
     - global route
     - +5.27 ps
     - 0
     - +2.47 ps
     - 0
     - not run
     - 19,358 um2
   * - Main, blockages, reserve 21%, clock nets (18, trial B2)
     - 0fde3a1
     - global route
     - -17.10 ps
     - -31.6 ps
     - +5.03 ps
     - 0
     - not run
     - 19,333 um2
   * - Main, make signoff (18)
     - 0fde3a1
     - RTL to GDS, views, full sign-off (FAIL on the die area goal and the record), own checks
     - +6.41 ps
     - 0
     - +3.03 ps
     - 0
     - 0 router; routing, drc and lvs pass
     - 19,147 um2
   * - Main on the frozen outline, make signoff (19)
     - a6356a6
     - RTL to GDS, views, full sign-off (FAIL on the closed die-area row), own checks; then the record renewed, and make signoff again on c874329 with every stage reused: SIGNOFF PASS, release PASS, all own checks pass
     - +5.69 ps
     - 0
     - +2.97 ps
     - 0
     - 0 router; routing, drc and lvs pass
     - 19,292 um2
   * - Reads sent back to back in the bench, make signoff (20)
     - e80f729
     - RTL to GDS, views, full sign-off, own checks: SIGNOFF PASS, release PASS, all own checks pass, with run 19's figures
     - +5.69 ps
     - 0
     - +2.97 ps
     - 0
     - 0 router; routing, drc and lvs pass
     - 19,292 um2
