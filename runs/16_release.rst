Release 1.0
===========

Run 16 is the release run of commit c90488e. ``make signoff`` ran on a fresh clone of that commit, with an empty ``build/`` folder, an empty HOME and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment. Threads were pinned as the Makefile sets them: four for the flow stages, eight for detailed routing and the repairs after it, and eight sign-off jobs. The target rebuilt every stage from the RTL to the GDS and the hand-off views, ran the full sign-off command, and then ran every own check with its bad input. It took 189 minutes and exited with status 0, printing::

    SIGNOFF PASS intra_trial: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ...
    check_lef: self-test: 14 of 14 bad copies rejected for their reason
    check_timing_views: PASS, every faulty view rejected
    ...
    signoff: all steps passed

``signoff run signoff/intra_trial.toml --release -j 8 --out build/signoff/release`` then ran on the same build, with the same 29 checks and the same figures, in 26 minutes, and printed::

    SIGNOFF PASS intra_trial: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The status lines of both runs are in ``runs/16_signoff_status.txt``, written by ``scripts/run_status.sh`` from the two logs.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Stage
     - Wall time
     - Peak memory
     - Result
   * - Synthesis
     - 163 s
     - 2.0 GB
     - netlist equal to run 13's
   * - Scan swap, outline, macros, floorplan, grid
     - 18 s
     - 0.8 GB
     -
   * - Placement, scan stitching, placement reports
     - 1,519 s
     - 2.6 GB
     - database equal to run 13's
   * - Clock tree
     - 524 s
     - 3.0 GB
     - database equal to run 13's
   * - Global route
     - 1,075 s
     - 4.5 GB
     - database equal to run 13's
   * - Detailed route
     - 2,768 s
     - 23.9 GB
     - 0 violations, database equal to run 13's
   * - Repair after routing, slew repair
     - 596 s
     - 4.3 GB
     - database equal to run 13's, nothing for the slew stage to repair
   * - Final, GDS
     - 234 s
     - 4.0 GB
     - final database and netlist equal to run 13's
   * - Views (14 sessions)
     - 1,381 s
     - 2.4 GB
     - LEF, netlist and the twelve Liberty files equal to run 13's
   * - Sign-off command
     - 25 minutes
     -
     - SIGNOFF PASS, 29 checks
   * - Own checks and bad inputs
     - 26 minutes
     -
     - every check passed, every bad input failed as it should

Global placement took 1,310 s, against 2,035 s in run 13 for the stage that then included the reports. The difference was not investigated. A sign-off run on run 13's database, described below, ran beside this run's placement.

Repeatability
-------------

The synthesized netlist and the scan, placed, clock-tree, global-route, detailed-route, repaired and final databases have the same ``md5sum`` as run 13's. This is the first ``make signoff`` run of the split placement stage, and it confirms the rebuild of run record 14. The SPEF files differ only in their date line, and the GDS only in the date fields of its headers.

The views equal the ones last written from run 13's database (run record 15), except the SPEF and GDS dates and the fast hand-off SDC of each mode. In those two files the lines that derate the SRAM views list ``fakeram7_64x256`` first instead of third. The commands are the same, and the order comes from OpenSTA's ``write_sdc``. A chip team that compares hand-off files from two builds must therefore compare them as sets of lines.

Every value in the sign-off report equals run 13's, apart from check times, the RTL simulation time, the build folder in paths and the outline goal that run 13 did not have. ``runs/signoff.csv`` was therefore not written again, and the record check passed against it.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Setup slack at SS, both modes
     - +13.20 ps
   * - Hold slack at FF, both modes
     - +3.01 ps
   * - Timed endpoints, exceptions
     - 70,480, 2 (no endpoint excepted)
   * - Cells after synthesis, cell area after routing
     - 134,066, 19,124 um2
   * - Die, core
     - 58,989 um2 (goal at most 58,990), 56,894 um2
   * - Power, static IR drop
     - 81.42 mW, 2.13% VDD and 2.23% VSS
   * - Bench
     - 506 cycles a 16x16 trial on 32 lanes (16,192 lane-cycles), 3,894 cycles a 32x32 unit, ISP turnaround at most 889 cycles
   * - Routed trellis loop
     - +189.55 ps, 745.41 ps data path, one cycle
   * - ``clk`` registers at SS
     - 487.9 ps mean late insertion, 149.0 ps skew, over 16,155 registers
   * - Crossing hold at FF
     - 4.3 ps ``aclk`` to ``clk``, 32.6 ps ``clk`` to ``aclk``
   * - Hand-off SDC against sign-off
     - 0.0 ps on 35,240 endpoints, both modes, every corner
   * - Models against the block
     - within 0.6 ps, tolerance 5 ps
   * - SLVT share, grid share
     - 6.9%, M6 21.6% and M7 24.5%
   * - Scan, reset, latency
     - 8 chains of 16,690 flops shift, 13 control outputs known after reset, 3 cycles

A sign-off run with ``--release`` on run 13's build and commit 5c4f4bf (documents only after c90488e) had passed before, with the same 29 checks, in 26 minutes. It showed that the release bars accept the project's own rows in ``signoff/pending``, because their keys name no sign-off check.

Not run or not checked
----------------------

* The sign-off drc ran on its 124 windows of 616. The further draws of run record 14 ran on run 13's GDS, which differs from this one only in header dates. They were not run again.
* The slew repair stage found no pin over 304 ps, so its routing part did not run here either.
* The timing models are nominal, so the chip's on-chip variation on their input checks is not modelled.
* Hold slack is +3.01 ps at FF. Run record 14 gives the worst path and what would widen the margin. Nothing was changed for the release.
* Stuck-at coverage of the scan chains was not measured, and the block carries no test patterns.
* The cell count (134,066 against about 50,000) and control mutant 106 stay open in ``signoff/pending``. Neither fails a sign-off check.
