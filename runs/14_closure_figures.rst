Closure figures on the signed-off database
==========================================

Run 14 measures, on the final database of run 13 (commit b867e13), what the sign-off command does not report: the routed trellis loop, the clock insertion delay and skew over every sink, DRC on further windows of the die, the cells by unit and the worst paths. No stage of the flow was rebuilt for these figures. The scripts are in commits 15e8210 to 40fb8fa, and ``make signoff`` runs the two new checks with their bad inputs from now on.

Outline goal
------------

The locked limits now carry the outline frozen at RTL freeze as a goal. ``signoff run signoff/intra_trial.toml --only lock,bench,placement,goals`` on run 13's database read::

    PASS  placement    4 of 4 items passed, 26 s
    PASS  bench        16 of 16 items passed, 50 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... die_area_um2=58989 ... trial_lane_cycles=16192

The die area of 58,989 um2 meets the goal of at most 58,990 um2. The full sign-off run of the current commit, which judges the goal with every other check, has not been run yet.

Trellis loop after routing
--------------------------

``make own-trellis-routed`` times the add-compare-select loop on the final netlist and SPEF at SS in ``func``: every path from the 80 path-metric registers (``u_quant/u_trellis/metric[*]_reg``, bit b of state s in register 20s + b) back to them::

    trellis_routed: 80 of 80 path-metric registers have a timed path from the path-metric registers
    trellis_routed: worst loop path u_quant/u_trellis/metric[14]_reg -> u_quant/u_trellis/metric[56]_reg
    trellis_routed:   slack 189.55 ps, data arrival 1232.09 ps, data required 1421.64 ps
    trellis_routed:   data path 745.41 ps: cell delay 704.92 ps, net delay 40.49 ps, from the launch clock pin
    trellis_routed:   18 logic levels between the registers, 5 of them buffers or inverters

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Loop
     - Data path
     - Slack
     - Levels
   * - Trellis alone, synthesis, LVT, no wires (run 01)
     - 763.4 ps
     - +228.0 ps
     -
   * - Routed, state 0
     - 728.35 ps
     - +212.06 ps
     - 19
   * - Routed, state 1
     - 670.23 ps
     - +267.58 ps
     - 20
   * - Routed, state 2 (worst)
     - 745.41 ps
     - +189.55 ps
     - 18
   * - Routed, state 3
     - 728.13 ps
     - +209.52 ps
     - 21

The routed data path is 18 ps shorter than the synthesis figure, because the SLVT cells that the repairs placed outweigh the wires and the 5% late derate. The slack is 38 ps lower, all on the clock side: 30 ps of uncertainty that the synthesis run did not model and the 29.3 ps setup time of the scan flop. Of the 40.5 ps of net delay, 31.2 ps is on one net, the select buffer ``place7061`` (fanout 38, 41.3 fF) that drives the 20-bit multiplexers. The check fails when fewer than 80 registers match, when a register has no timed loop path, when the capture edge is not one period after the launch edge, or when the slack is negative. ``make own-trellis-routed-bad`` gave it a two-cycle multicycle path on the loop, a false path into state 0 and a 700 ps clock, and it rejected each for that reason.

Clock insertion delay and skew
------------------------------

``make own-clock-tree`` reads the propagated arrival of the rising edge at every sink clock pin, one session a corner, in ``func`` with the final SPEF and the SDC derates. Every one of the 16,724 sinks is reached: 16,690 registers, 11 SRAMs and 23 clock gates. Figures are late arrivals from the clock port, with the port's driving cell (9.8 ps at SS) included.

.. list-table::
   :header-rows: 1
   :widths: 12 24 16 16 16 16

   * - Corner
     - Sinks
     - Min
     - Mean
     - Max
     - Skew
   * - SS
     - ``clk`` registers (16,155)
     - 448.5 ps
     - 487.9 ps
     - 597.5 ps
     - 149.0 ps
   * - SS
     - ``clk`` SRAMs (11)
     - 378.5 ps
     - 483.1 ps
     - 519.1 ps
     - 140.6 ps
   * - SS
     - ``clk`` clock gates (22)
     - 233.4 ps
     - 363.7 ps
     - 420.2 ps
     - 186.8 ps
   * - SS
     - ``aclk`` registers (535)
     - 417.3 ps
     - 486.8 ps
     - 520.7 ps
     - 103.5 ps
   * - TT
     - ``clk`` registers
     - 343.2 ps
     - 375.6 ps
     - 478.3 ps
     - 135.1 ps
   * - TT
     - ``clk`` SRAMs
     - 295.2 ps
     - 372.8 ps
     - 401.5 ps
     - 106.3 ps
   * - TT
     - ``aclk`` registers
     - 316.2 ps
     - 374.0 ps
     - 405.4 ps
     - 89.2 ps
   * - FF
     - ``clk`` registers
     - 281.1 ps
     - 310.5 ps
     - 408.4 ps
     - 127.3 ps
   * - FF
     - ``clk`` SRAMs
     - 247.0 ps
     - 309.2 ps
     - 334.3 ps
     - 87.3 ps
   * - FF
     - ``aclk`` registers
     - 259.0 ps
     - 309.5 ps
     - 339.1 ps
     - 80.1 ps

The mean ``aclk`` insertion delay at the registers is 1.1 ps below the ``clk`` mean at SS and FF and 1.7 ps below at TT. The latest register at every corner is ``ib0_wdata[135]_reg``, about 110 ps after the register mean, which sets the register skew. Clock gates arrive early because the tree continues below them. The worst register paths between the clocks bound how far the chip may misalign them at the pins:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk`` to ``aclk`` setup
     - ``clk`` to ``aclk`` hold
     - ``aclk`` to ``clk`` setup
     - ``aclk`` to ``clk`` hold
   * - SS
     - 212.9 ps
     - 60.6 ps
     - 145.4 ps
     - 46.6 ps
   * - TT
     - 434.6 ps
     - 44.9 ps
     - 394.8 ps
     - 21.3 ps
   * - FF
     - 555.4 ps
     - 32.6 ps
     - 529.4 ps
     - 4.3 ps

The check fails on a sink that no propagated ``clk`` or ``aclk`` edge reaches, on sink counts that differ from the database's masters or the timer's register list, on a clock driver without parasitics, and on a ``report_checks`` launch path that disagrees with the path iterator. ``make own-clock-tree-bad`` cut the clock pin of ``u_fwd_buf0/u_mem`` and of ``bank0_wdata[0]_reg`` in copies of the database, and the check named each. No skew limit is applied beyond sign-off's own port-register skew.

Cells by unit
-------------

``make unit-cells`` maps the frozen RTL as the flow does but keeps the units apart. It gives 144,727 standard cells against 134,066 in the flat synthesis::

    Unit                                  Cells  Share  Without buffers
    Lane array                            85284  58.9%            81141
      32 lanes                            44761                   43501
      Feeders                             12264                   11133
    Quantizer                             28566  19.7%            27338
    Reconstruction                        15751  10.9%            15059
    Sequencer and residual intake          8792   6.1%             8114
    Register file                          2761   1.9%             2609
    SRAM arbiters                          3558   2.5%             3206
    Total                                144727                  137482

The plan's size section and the ``cell_count`` row in ``signoff/pending`` now give these counts and the reason that the estimate of 50,000 does not hold at 32 lanes.

Worst paths
-----------

The worst setup path of the design (+13.20 ps at SS, ``func``) starts at lane group 0's ``ahead_first_reg`` and ends at lane group 2's ``phase[4]_reg``. Its output, the first-step flag of the phase counters, also feeds the other lane groups, which take lane group 0's control in some passes, so the net crosses the lane array. An INVx1 (``_157232_``) drives 20.4 fF with a 260 ps slew and takes 106 ps, and the BUFx2 behind it (fanout 10) takes another 100 ps, before 15 levels of phase arithmetic. The capture register sits behind lane group 2's clock gate and is clocked 45 ps earlier than the launch register, which costs the path as much again. If the margin had to grow, the register would be copied into each lane group in the RTL, which removes the long net, and the post-route repair would be given a setup margin of about 20 ps so that it sizes up the weak inverter. Useful skew on the gated branch of group 2 would be the third step.

The worst hold path (+3.01 ps at FF, ``func`` and ``shift``) is a scan hop from ``ib0_wdata[111]_reg/QN`` straight to ``ib0_wdata[175]_reg/SI``, both under the staged clock gate of ``u_ib0_arb``. The capture clock comes from a leaf with 11 loads and arrives 47 ps after the launch clock, less 28 ps of reconvergence credit, against 34 ps of data delay. To gain margin, the chain stitcher would order the flops so that neighbours in a chain share a leaf, or the hold repair would take a margin of about 10 ps, which costs one delay cell on such SI pins and nothing on functional paths. Nothing was changed, because every check passes.

DRC over the die
----------------

Sign-off's drc draws 124 of the die's 616 windows of 10 um. It was run again with seeds 2 to 12 (``signoff run signoff/intra_trial.toml --only drc --seed N -j 7``), each with its own ``--out``, one after another for two hours. ``scripts/drc_windows.py`` finds each window from the via shapes in the clips that the runs leave in their ``drc`` folders.

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 18 20 14

   * - Seed
     - Time
     - New windows
     - Windows covered
     - Stock markers (rules)
     - Judged markers
   * - run 13 (default draw)
     - 1,552 s (8 jobs)
     - 124
     - 124 (20.1%)
     - 260,421 (15)
     - 0
   * - 2
     - 652 s
     - 89
     - 213 (34.6%)
     - 261,723 (16)
     - 0
   * - 3
     - 691 s
     - 62
     - 275 (44.6%)
     - 260,601 (15)
     - 0
   * - 4
     - 654 s
     - 43
     - 318 (51.6%)
     - 262,436 (15)
     - 0
   * - 5
     - 648 s
     - 29
     - 347 (56.3%)
     - 260,803 (15)
     - 0
   * - 6
     - 633 s
     - 25
     - 372 (60.4%)
     - 262,529 (15)
     - 0
   * - 7
     - 657 s
     - 13
     - 385 (62.5%)
     - 263,290 (15)
     - 0
   * - 8
     - 637 s
     - 11
     - 396 (64.3%)
     - 260,998 (17)
     - 0
   * - 9
     - 642 s
     - 15
     - 411 (66.7%)
     - 264,434 (17)
     - 0
   * - 10
     - 622 s
     - 10
     - 421 (68.3%)
     - 261,683 (16)
     - 0
   * - 11
     - 661 s
     - 5
     - 426 (69.2%)
     - 263,436 (16)
     - 0
   * - 12
     - 641 s
     - 5
     - 431 (70.0%)
     - 261,108 (15)
     - 0

Every draw passed with no judged marker, so no rule needed a fix. The markers that the tool leaves unjudged lie in the 15 to 17 rules that stock blocks break too. The draws are not uniform: the new windows per draw fell from 89 to 5, and after 2 hours the twelve draws together cover 431 of the 616 windows (70.0%). Of the 185 windows never drawn, 95 lie at least 75% over an SRAM, which has no layout here, and the other 90 lie mostly at the SRAM margins and along the die's edges. The map shows the windows drawn (``#``), the macro windows never drawn (``M``) and the others never drawn (``.``), north at the top::

    .#......#..##.#...MMM....MM.
    .M#.M...#...######MMM.###MMM
    #.....#.....######MMM####MMM
    ..M.M####.#########M#####MMM
    #M##M.############MMM####MMM
    .###########################
    ..##########################
    .############MMM############
    ###.#########MMM############
    ##..#########MMM#.##########
    ###.#####.###MMM############
    ##...########MMM############
    .####.#######MMM############
    #############MMM.###########
    #############MMM###########.
    #############.#.###########.
    ###########################.
    ##.###############MMM####MMM
    #MM.M#############MMM###.MMM
    #MM.M#############MMM####MMM
    .MM.M#...#########MMM..#.MMM
    #.#.M#..#......#..#MM##..MM.

CI time
-------

CI took 38 minutes on an idle machine and 45 minutes beside a routing run (run 13), against an aim of 20. Placement is most of it. To find what holds it on one core, the placement stage was run again on run 13's grid database with ``perf record`` at 25 Hz and a time stamp on every log line. It wrote a database identical to run 13's (same md5).

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Step of the placement stage
     - Wall time
     - Threads in use
   * - Initial placement and Nesterov iterations up to overflow 0.63
     - 0.5 min
     - 4
   * - First timing-driven step: repair_design, then buffer removal and insertion over 128,780 driver pins
     - 15.6 min
     - 1
   * - 18 routability rounds (global route and Nesterov)
     - 3.1 min
     - 1 to 4
   * - Second timing-driven step at overflow 0.19
     - 1.4 min
     - 1
   * - Tie cells, repair_design, detailed placement, repair_timing
     - 1.2 min
     - 1
   * - Timing reports and congestion read
     - 3.7 min
     - 1

In the first timing-driven step the profile is OpenSTA's and OpenDB's bookkeeping on one thread: ``sta::dbNetwork::id`` 18.8%, ``odb::dbNetITermItr::size`` 16.8%, ``malloc`` 15.8% and red-black tree walks 9.2% of the samples. The same buffer pass takes 36 s in the second step, when the cells are spread, and 12.7 minutes in the first, when they are still bunched at overflow 0.63. Nothing in the stage's settings threads this work.

Two changes shorten CI and leave the placed database as it was. The timing reports and the congestion read moved into a stage of their own (``5_place_reports``), which ``make signoff`` runs and CI does not. The placed-design checks now run beside the early sign-off and the floorplan and scan checks instead of ahead of them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - CI rehearsal on a clean clone
     - Commit
     - Wall time
     - Result
   * - Before, idle machine (run 13)
     - 1fc8737
     - 38 min
     - 10 of 10
   * - Reports out of the placement stage
     - bc25cdd
     - 33.8 min
     - 10 of 10
   * - Placed-design checks in parallel (beside a placement run of another checkout)
     - 7e4e9fd
     - 32.2 min
     - 11 of 11

In the rehearsal of bc25cdd, synthesis took 2.9 minutes, the placement stage 23.1 minutes, the placed-design checks 2.0 minutes and the checks after placement 5.3 minutes, led by the floorplan check's planted faults (4.1 minutes). The function checks ran beside the flow and finished in 4.8 minutes. In the rehearsal of 7e4e9fd the flow up to stitching took 26.8 minutes and the parallel checks after it 5.4 minutes, of which the floorplan check's planted faults take 4.4 minutes on one thread. CI still misses the 20-minute aim, because the first timing-driven step of global placement runs for about 15 minutes on one thread. Starting the timing-driven steps at a lower overflow would shorten it, but it changes the placement and therefore every later stage, so it needs the design closed again and is not part of this run.

Rebuild of the split flow
-------------------------

Because the placement stage's script changed, every stage key from placement on changed too. ``make flow-views`` was run on commit 7c9f122 in a second checkout whose build folder held run 13's stages up to the grid. The flow stages of that commit equal those of the commit that lands. Every stage from placement to the views ran again, in 2 hours 6 minutes, beside the CI rehearsals:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Stage
     - Wall time
     - Against run 13
   * - Placement, then its reports
     - 1,372 s, 153 s
     - database identical (md5)
   * - Scan stitching, clock tree, global route
     - 9 s, 412 s, 985 s
     - databases identical
   * - Detailed route (24.1 GB)
     - 2,639 s
     - database identical
   * - Repair after routing, slew repair, final
     - 364 s, 133 s, 181 s
     - databases, netlist and DEF identical; SPEF identical but for its date line
   * - GDS
     - 14 s
     - 22,270,390 records, identical but for the dates of 173 headers
   * - 14 view stages
     - about 23 min
     - every view identical to run 15's but for date and generator lines

The sign-off command and the own checks were not run on this rebuild. Its databases are the ones that they passed on in runs 13, 14 and 15.

Not run or not checked
----------------------

* The figures above were measured on run 13's database. The rebuild of the split flow reproduced that database but was not itself taken through the sign-off command and the own checks.
* The trellis check times setup at SS only. Hold on the loop and the other corners are left to sign-off's slack check.
* The clock check's bad inputs run at SS only, and its parasitics rule has no bad input in make.
