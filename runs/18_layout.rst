Layout of main
==============

Run 17 stopped at global route with 75 overflows. Run 18 finds the cause in the placement, thins out the cells in two places, and routes main's netlist again. Every trial below starts from run 17's netlist (commit fd33684, whose RTL and constraints equal main's) and changes only the placement script, the global route script, or both.

Cause
-----

The overflow lay in two places (run record 17): vertical congestion in the outer column's gap between ``u_inv_buf0`` and ``u_fwd_buf0`` (x = 238 to 272 um, y = 105 to 130 um), and horizontal congestion under the south end of ``u_fwd_buf1``'s pin edge (x = 200 to 210 um, y = 150 to 168 um).

The nets of the first place were traced back to their drivers and loads in run 17's clock tree database. Besides the nets of the cells in the gap, they include wires from ``u_inv_buf0``'s pins (y = 2 to 49 um) to loads beside ``u_fwd_buf0``. ``recon`` reads the residual for the SSE from ``u_fwd_buf0``, or from ``u_inv_buf0`` for an ISP sub-partition, whose residual is kept there (``res_word`` in ``rtl/recon.sv``), and holds it in three 176-bit entries. Those 528 registers sit beside ``u_fwd_buf0`` (median y = 154 um in both placements), so 176 wires of ``ib0_rdata`` climb about 110 um through the gap. That was already so in release 1.0. What changed is the cells around them:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Placement
     - Release 1.0 flow
     - Run 17
     - Run 18
   * - Cell density in the outer column's gap
     - 0.39
     - 0.45
     - 0.25
   * - Cell density from y = 100 to 135 um in the gap
     - 0.32
     - 0.40
     - 0.21
   * - Cell density at ``u_fwd_buf1``'s pin corner
     - 0.56
     - 0.56
     - 0.28
   * - Lane feed line registers (512), median position
     - x 235, y 131 um
     - x 242, y 137 um
     - x 224, y 130 um
   * - Placer's final weighted congestion (GPL-1005)
     - 1.1013
     - 1.1569
     - 1.1191

In run 17 the lane feed's line registers moved east into the gap, and their nets took the vertical tracks that the residual wires need. The clock tree's leaves there then detoured too (see the trials below).

Fix
---

``place.tcl`` puts two partial placement blockages in front of the global placer, found from the macros by name: the whole outer column gap at a density of 60%, and a box 14 by 18 um under the south end of ``u_fwd_buf1``'s pin edge at 50%. The global placer counts the blocked share as fixed area, so at the target density of 0.60 the cells there stay near 0.36 and 0.30 of the area. The blockages are dropped before legalization, so the detailed placer and the later stages never see them.

``grt.tcl`` read the constraints only after global route since commit fd33684 (for the ``scan_en`` port budgets), so the router found no clock net and routed the tree as signal nets::

    [INFO GRT-0019] Found 0 clock nets.

It now reads them before routing as well, and again after the wires. The layer reserve of M3 to M7 went from 25% to 21%, as the router proposed in run 17 (``GRT-0704``). The table of routing resources shows that the reserve only bound M6 and M7, where it came on top of the power straps; M3 to M5 were limited by their blockages, and their capacity changed by less than 1%:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Capacity at a 25% reserve
     - Capacity at 21%
   * - M5
     - 798,035 (27.6% less than the tracks)
     - 803,891 (27.1%)
   * - M6
     - 845,853 (32.1%)
     - 942,176 (24.4%)
   * - M7
     - 798,510 (32.1%)
     - 879,948 (25.1%)

Trials
------

Each trial ran the global route stage of the flow, with its repairs, on a clock tree database of the same netlist. Trial A used the global route script of commit ca3477f, and A2 and A3 that of commit 0fde3a1 (A2 with the reserve put back to 25%), all three on run 17's clock tree database. Trial B used the placement script of commit 0fde3a1 with the global route script of commit fd33684, and B2 is commit 0fde3a1 as it stands. The figures are the stage's own report, setup at SS and hold at FF in the functional mode with global-route parasitics.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 14 12 12 12

   * - Trial
     - Extra iterations
     - Overflow
     - Wire
     - Setup WNS
     - Setup TNS
     - Hold
   * - Release 1.0 flow (commit b0c4ee6)
     - 11
     - 0
     - 1,479,331 um
     - -20.28 ps
     - -29.54 ps
     - +5.02 ps
   * - Run 17: run 17's placement, reserve 25%, no clock nets
     - 50
     - 75
     - 1,553,253 um
     - not reached
     -
     -
   * - A: run 17's placement, reserve 21%, no clock nets
     - 15
     - 0
     - 1,508,489 um
     - -76.50 ps
     - -731.16 ps
     - -3.52 ps
   * - A2: run 17's placement, reserve 25%, clock nets
     - over 31, stopped
     -
     -
     -
     -
     -
   * - A3: run 17's placement, reserve 21%, clock nets
     - 10
     - 0
     - 1,493,929 um
     - -140.31 ps
     - -8,308.83 ps
     - -0.63 ps
   * - B: blockages, reserve 25%, no clock nets
     - 10
     - 0
     - 1,502,930 um
     - +5.27 ps
     - 0
     - +2.47 ps
   * - B2: blockages, reserve 21%, clock nets (main)
     - 5
     - 0
     - 1,474,205 um
     - -17.10 ps
     - -31.61 ps
     - +5.03 ps

The reserve alone (A) let run 17's placement route, but its setup fell to -76.5 ps. Its worst path crosses 100 um of wire from ``u_xform`` to ``ib0_wdata[60]_reg`` on a BUFx2 (45.9 fF, 225 ps of slew). With the clock nets known (A3), the leaves in the crowded gap detoured, and the launch clock of ``u_xform/u_feed/line[276]_reg`` arrived at 619 ps against 443 ps at its capture, a skew of 177 ps::

    u_xform/feed[100]_reg/D (SDFHx1_ASAP7_75t_L) 1402.46 1542.77 -140.31 (VIOLATED)

With the blockages, both orders of the constraints route with margin and the setup returns to release 1.0's level. B2 was kept because it routes the tree as the release did and needed the fewest iterations. Its single worst endpoint (``u_xform/gen_group[3].gen_lane[7].u_lane/coef[3]_reg``, -14.5 ps before the last incremental route) lies on the lane's coefficient path, like release 1.0's, which detailed routing and the repairs after it closed.

Placement with the blockages met its gate at +4.21 ps (run 17: +0.70 ps), and the clock tree stage read -12.66 ps setup (TNS -15.14 ps) and +9.88 ps hold before global route.

Routing and the repairs after it
--------------------------------

B2's global route database went on through the rest of ``make signoff``. Detailed routing ended with no violation after 2,664 s at 24.4 GB, in the same number of iterations as release 1.0 (52,380 violations after the first pass, against 55,436).

The repair stage after routing read the router's own extraction, swapped 236 cells to SLVT for setup and 366 to a slower twin for hold, and moved or added nothing::

    routed: setup -27.9 ps, TNS -106.5 ps, hold -3.4 ps (func) and -3.4 ps (shift)
    round 1: 236 cells to SLVT, setup 6.4 ps, TNS 0.0 ps
    swapped: setup 6.4 ps, TNS 0.0 ps, hold 3.0 ps (func) and 3.0 ps (shift)

Swaps could not bring 18 data pins under the stage's 304 ps, all loads of one net of 73 loads. So, for the first time in a run that goes on to sign-off, the slew stage had to route. It put a repeater on ``net9161`` and routed 75 nets again. Its first two tries stopped on a pin without an access point, each on the SE pin of a scan flop beside the moved cells (``u_recon/a_pred[2][9]_reg`` and then ``u_recon/res_entry[2][6]_reg``). The third try, with both pins listed, routed to 0 violations::

    [ERROR DRT-1231] Pin u_recon\/a_pred\[2\]\[9\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_recon\/res_entry\[2\]\[6\]_reg/SE does not have access point
    [INFO DRT-0199]   Number of violations = 0.

The final stage then read +6.41 ps setup at SS and +3.03 ps hold at FF, with 1,223,594 um of wire and 31,199 um2 of design area (release 1.0: +13.20 ps, +3.01 ps, 1,216,657 um and 31,176 um2).

Sign-off
--------

``make signoff`` on commit 0fde3a1 ran the sign-off command on this build after the views. Its global route stage ran again because the comment in ``grt.tcl`` had changed after B2, and gave the same database. The stages before it were reused by their input keys from the trial build, which started from run 17's netlist and floorplan. A second ``make signoff`` on a fresh clone of the same commit, with an empty build folder, was started beside it. Its placed, clock tree, global route and detailed route databases have the same ``md5sum`` as this run's, and its slew stage stopped twice on the same two pins. Its third try was then killed by the kernel's out-of-memory killer at 27 GB, while this run's own checks and a second sign-off run used the rest of the machine, so that run did not reach sign-off::

    Killed
    eco_slew: try 3 failed without DRT-1231, see build/flow/logs/8_2_slew_try3.log

The sign-off command passed 27 checks and failed two::

    PASS  slack        36 of 36 items passed, 770 s
    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 59047 (at most 58990)
    FAIL  record       19 of 21 items passed, 0 s
            fail exceptions: 1, recorded as 2 (within 0.02)
            fail timed_endpoints: 87308, recorded as 70480 (within 1.41e+03)
    SIGNOFF FAIL intra_trial (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

The die is 274.050 um wide, 0.27 um wider than the outline frozen at RTL freeze. ``floorplan.tcl`` sizes the core from the synthesized cell area at the 52% starting utilization, and the repairs added 54.8 um2 of cells (17,689.5 um2 against 17,634.7 um2), enough to round the core up by five sites. Run 17 had the same outline. The floorplan must set the frozen outline instead of deriving it, and the layout must be run again.

The record differs because the shift mode now times ``scan_en`` where it changes: one case analysis less and 16,828 more timed endpoints. Both misses stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure (sign-off)
     - Release 1.0 (run 16)
     - Run 18
   * - Setup at SS, func
     - +13.20 ps
     - +6.41 ps
   * - Hold at FF, func and shift
     - +3.01 ps (``scan_en`` held in both modes)
     - +3.03 ps (``scan_en`` timed in shift)
   * - Clock-pin slew at TT
     - 45.9 ps
     - 57.9 ps (at most 60)
   * - Port register skew at SS, ``clk`` and ``aclk``
     - 27.2 ps, 28.9 ps
     - 29.5 ps, 13.4 ps
   * - Worst data slew
     - 303.4 ps
     - 298.8 ps at SS
   * - Static IR drop, VDD and VSS
     - 2.13%, 2.23% at 81.42 mW
     - 2.13%, 2.48% at 80.46 mW
   * - Die
     - 273.780 x 215.460 um
     - 274.050 x 215.460 um
   * - Standard cells after synthesis
     - 134,066
     - 134,707
   * - Cell area after routing
     - 19,124 um2
     - 19,147 um2
   * - Routed wire
     - 1,216,657 um
     - 1,223,595 um
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.7%, 99.1%
     - 99.7%, 99.0%

The clock-pin slew at TT and the VSS drop are within 2.1 ps and 0.02% of their limits. The worst clock pin is ``u_xform/gen_group[1].gen_lane[4].tile_copy_reg/CLK``, and the worst VSS drop lies at a lane clock buffer at (163.89, 110.70) um.

Every one of the project's own checks then passed, and each bad input was rejected (``runs/18_signoff_status.txt``), so ``make signoff`` exited with ``signoff: some steps FAILED`` for the sign-off command alone. The own checks had also been started by hand beside the sign-off command, to have their figures sooner. That pass failed only the check of the timing views, which needs the sign-off report that did not exist yet, and the pass of ``make signoff`` reused its simulation builds. The run's stages were not timed as a whole, since they ran in several invocations. That invocation did not log its start time or exit status, so both lines were added to a copy of its log by hand (the log file's creation time and make's exit status 2) before the status file was cut from it.
