Layout on the frozen outline
============================

Run 18's die was 0.27 um wider than the outline frozen at RTL freeze, because ``floorplan.tcl`` sized the core from the synthesized cell area, and the repairs had added 54.8 um2 of cells. Run 19 lays main out again with the frozen core.

Fix
---

``floorplan.tcl`` now takes the core frozen at RTL freeze from the flow settings (``CORE_WIDTH`` 269.460 um and ``CORE_HEIGHT`` 211.140 um, Plan of the intra trial unit, section Floorplan) and stops if it is not a whole number of sites, or if a transpose buffer flush with the north edge would not lie on the 2.16 um macro grid. Both stops were seen once on a bad size, with the synthesized netlist of this run::

    Error: floorplan.tcl, 44 CORE_WIDTH 269.470 um is not a whole number of sites
    Error: floorplan.tcl, 47 CORE_HEIGHT 211.000 um does not put a flush north buffer on the macro grid

The floorplan of run 19 reports::

    cell area           17689.5 um2
    macro area          11866.5 um2
    die              273.780 x 215.460 um
    core             269.460 x 211.140 um at (2.160, 2.160)
    core aspect      1.276
    utilization      51.9 %

Run
---

``make signoff`` ran on a fresh clone of commit a6356a6 with an empty build folder and an empty HOME, from the stack derivation to the views, the sign-off command and the project's own checks. Nothing else used the machine's memory during its routing stages, and a CI rehearsal of the same commit ran beside its first hour (11 of 11 steps passed in 38.7 minutes at nice 10).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Stage
     - Run 18 (commit 0fde3a1)
     - Run 19 (commit a6356a6)
   * - Placement, gate at -50 ps
     - +4.21 ps, congestion 1.1191
     - -3.74 ps, congestion 1.0995
   * - Clock tree, setup and hold
     - -12.66 ps, +9.88 ps
     - -19.26 ps, +9.92 ps
   * - Global route
     - 5 iterations, no overflow, 1,474,205 um, -17.10 ps, +5.03 ps
     - 5 iterations, no overflow, 1,468,604 um, -9.36 ps, +4.65 ps
   * - Detailed route
     - 52,380 violations after the first pass, 0 at the end, 2,664 s, 24.4 GB
     - 52,649 after the first pass, 0 at the end, 2,742 s, 24.3 GB
   * - Repair after routing
     - 236 cells to SLVT, 366 hold swaps
     - 150 cells to SLVT, 3 drivers to a faster twin, 631 hold swaps
   * - Slew stage
     - repeater on a net of 73 loads, third try
     - repeater on a net of 2 loads, second try
   * - Final stage, setup and hold
     - +6.41 ps, +3.03 ps
     - +5.69 ps, +2.97 ps

The repair stage after routing started from -18.2 ps and -10.4 ps of hold, and ended with three pins over its own slew bound of 304 ps, on one net::

    routed: setup -18.2 ps, TNS -141.3 ps, hold -10.4 ps (func) and -10.4 ps (shift)
    round 1: 150 cells to SLVT, setup 5.7 ps, TNS 0.0 ps
    swapped: setup 5.7 ps, TNS 0.0 ps, hold 3.0 ps (func) and 3.0 ps (shift)

The slew stage put a repeater on ``_080752_`` at (207.45, 58.05) um. Its first try stopped on a pin without an access point, as in run 18. The pin's net (``net14572``, a ``scan_en`` branch of 48 loads between x = 226 and 235 um, y = 145 and 156 um) lay 90 um from the repeater, was not among the 71 nets routed again, and its cell had not been swapped. So the trigger is not the stage's own changes, and the cause inside the router was not found. The second try, with the pin's cell listed, routed to 0 violations::

    [ERROR DRT-1231] Pin u_recon\/res_entry\[2\]\[78\]_reg/SE does not have access point
    [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

The sign-off command of ``make signoff`` passed every check except two::

    FAIL  goals        2 of 3 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row intra_trial:goals:die_area_um2: remove the row
    OPEN  record       19 of 21 items passed, 0 s
    SIGNOFF FAIL intra_trial (not signed off): 27 passed; failed: goals; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

The die area goal itself passed (58,989 um2, at most 58,990), and the failure is only the pending row that listed it. The record still held the figures from before ``scan_en`` was timed. Both rows were removed from ``signoff/pending``, and ``signoff run signoff/intra_trial.toml --record`` on the same build renewed ``runs/signoff.csv``::

    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS intra_trial: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The renewed record changes the timed endpoints from 70,480 to 87,308 and the exceptions from 2 to 1, as the timing of ``scan_en`` in shift mode asks, and moves the slacks, power, cell area and wire to this layout's figures.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (sign-off)
     - Release 1.0 (run 16)
     - Run 18
     - Run 19
   * - Setup at SS, func
     - +13.20 ps
     - +6.41 ps
     - +5.69 ps
   * - Hold at FF, func and shift
     - +3.01 ps (``scan_en`` held)
     - +3.03 ps
     - +2.97 ps
   * - Worst ``scan_en`` setup, shift, SS
     - not timed
     - not read
     - +692.4 ps
   * - Clock-pin slew at TT
     - 45.9 ps
     - 57.9 ps
     - 51.9 ps (at most 60)
   * - Port register skew at SS, ``clk`` and ``aclk``
     - 27.2 ps, 28.9 ps
     - 29.5 ps, 13.4 ps
     - 38.9 ps, 13.0 ps
   * - Worst data slew
     - 303.4 ps
     - 298.8 ps
     - 301.1 ps at FF
   * - Static IR drop, VDD and VSS
     - 2.13%, 2.23% at 81.42 mW
     - 2.13%, 2.48% at 80.46 mW
     - 2.14%, 2.22% at 80.35 mW
   * - Die
     - 273.780 x 215.460 um
     - 274.050 x 215.460 um
     - 273.780 x 215.460 um
   * - Standard cells after synthesis
     - 134,066
     - 134,707
     - 134,707
   * - Cell area (sign-off)
     - 19,124 um2
     - 19,147 um2
     - 19,292 um2
   * - Routed wire
     - 1,216,657 um
     - 1,223,595 um
     - 1,217,602 um
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.7%, 99.1%
     - 99.7%, 99.0%
     - 99.7%, 99.0%

The two margins that run 18 had nearly used up grew back. The worst clock pin at TT is ``u_xform/ib0_word[233]_reg/CLK`` at 51.9 ps, and the worst VSS drop, 15.5 mV, lies at a lane clock buffer at (103.84, 98.82) um. The worst hold path is ``ib1_wdata[18]_reg`` to the data pin of ``u_inv_buf1`` at FF in both modes, so every ``scan_en`` path holds by more than 2.97 ps.

Every one of the project's own checks passed in the same ``make signoff``, and each bad input was rejected. The floorplan check reads 51.95% utilization, a die of 273.780 x 215.460 um (1.271 wide to high) and eight chains of 2,312 (six), 2,306 and 535 flops. The grid takes 21.64% of the M6 tracks and 24.49% of M7, and 9,765 of 145,827 routed cells (6.70%) are SLVT. The routed trellis loop has +184.02 ps at SS (``metric[14]`` to ``metric[4]``, 688.45 ps of cell delay), the scan shift simulation passes all 16,713 flops, the four-state reset check knows every control output, and the worst ISP beat leaves 3 cycles after its inverse output. The hand-off SDC gives sign-off's slack to 0.0 ps at every endpoint, and the timing models agree with the block within 0.5 ps on every port group.

The clock tree check gives the figures of the integration notes. At SS the ``clk`` registers have a late mean of 489.8 ps and a skew of 121.0 ps, and the ``aclk`` registers 481.7 ps, 8.1 ps earlier (run 18: 14.4 ps). At FF the worst crossing hold is 4.3 ps from ``aclk`` to ``clk`` and 45.9 ps from ``clk`` to ``aclk``. The status lines are in ``runs/19_signoff_status.txt``, cut from the logs by ``scripts/run_status.sh``.

``make signoff`` took 4 hours 5 minutes and exited with status 2, for the pending row of the die area alone.

Sign-off again
--------------

``make signoff`` then ran again in the same clone, pulled to commit c874329, which changes only ``runs/signoff.csv`` and ``signoff/pending`` and a picture that no stage reads. Every flow stage was reused by its input key, and the sign-off command, the release run of the sign-off command beside it and the project's own checks ran again::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS intra_trial: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed again with the same figures, and ``make signoff`` ended with ``signoff: all steps passed`` and exit status 0 after 56 minutes. The release run printed the same ``SIGNOFF PASS`` line. Its status lines and those of the release run are in ``runs/19_final_status.txt``.

A CI rehearsal of commit 1510293 on a clean clone passed 11 of 11 steps in 44.8 minutes at nice 10, beside the two sign-off runs.

Not done
--------

Sign-off's drc ran on 124 of the die's 616 windows. No further draws were run on this layout. The slew stage's stop on DRT-1231 is handled by a retry and is not understood.
