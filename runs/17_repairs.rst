Repairs of release 1.0 through the flow
=======================================

Run 17 takes the repairs of release 1.0 (commits 83e9d26 to fd33684) into the flow. The RTL now dequantizes as H.266 clause 8.7.3, keeps 8 LFNST outputs in 4x4 and 8x8 blocks, answers a table write by whether its word was written, and reports an open unit in ``STATUS.busy``. The shift constraints time ``scan_en`` where it changes, and the flow delays it at its pin. ``make signoff`` on a clone of commit fd33684 stopped at global route with 75 overflows, so main is not signed off. This record gives what was measured up to there and the diagnosis.

Function
--------

Each repair has a test that fails on release 1.0 (commit b0c4ee6, whose RTL and flow equal c90488e's) and passes on main.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Test
     - Release 1.0
     - Main
   * - Bench ``test=lfnst,decode``, winners decoded from ``lvl_`` and compared with ``rec_``
     - BENCH FAIL, every winner differs (DCT-2 24 of 24, ISP 20 of 20, implicit MTS 14 of 14, LFNST 10 of 10), 192 levels outside the eight LFNST positions in 24 dense units
     - BENCH PASS, no mismatch
   * - Bench ``test=resets,table_reset``, ``rst_n`` 1 to 6 cycles after an eighth part
     - SLVERR at H+3 to H+5 with the word written (seen with a copy of the bench that models release 1.0's arithmetic)
     - SLVERR and the old word at H+1 and H+2, OKAY and the new word from H+3
   * - Bench ``test=axi,busy``
     - ``STATUS reads 0x00000000 with the unit open``
     - ``STATUS reads 0x00000002``, 0 after the drain
   * - Unit test ``axil_regs``, eighth part against ``rst_n`` at H+1 to H+7
     - 21 errors
     - 45,872 checks, 0 errors
   * - Unit test ``trial_seq``, unit open for 6,000 idle cycles
     - busy low in 6,000 of 6,000 cycles
     - busy low in 0 cycles

``signoff run signoff/intra_trial.toml --only lock,design,bench,coverage,mutants`` on main (the bench of commit f76dbbc) passed every check: bench 16 of 16 items, coverage 3 of 3 (99.7% of lines, 99.0% of branches), mutants 2 of 2 (29 of 30 of the full set and 19 of 20 control mutants caught). The bench figures did not move (506 cycles a 16x16 trial, 3,894 cycles a 32x32 unit, ISP turnaround at most 889 cycles). Full-set mutant 12 survives besides control mutant 106. It touches the dequantizer's clip, and it is taken as equivalent (``signoff/pending``). ``make latency`` gives 3 cycles against 4, and ``tests/unit/trellis_loop_synth.sh`` gives 742.3 ps for the loop alone against the 850 ps budget. The CI rehearsals on clean clones passed 11 of 11 steps: commit d60acd7 in 58 minutes with two flow runs on the same machine, and commit 7f9f6ed in 38 minutes beside the diagnosis run of global route described below.

``scan_en`` on release 1.0
--------------------------

``signoff run signoff/intra_trial.toml --only timing`` with main's shift constraints, on release 1.0's final database rebuilt on this machine from commit b0c4ee6, fails hold in shift mode on the ``scan_en`` paths alone::

    FAIL  slack        33 of 36 items passed, 429 s
            fail hold/shift/SS: -0.022288 ns (at least 0), scan_en to u_xform/gen_group[1].gen_lane[6].u_lane/phase[4]_reg/SE; 42 of 51745 endpoints miss, by 0.3654 ns in all
            fail hold/shift/TT: -0.017145 ns (at least 0), scan_en to u_xform/gen_group[1].gen_lane[6].u_lane/phase[4]_reg/SE; 18 of 51745 endpoints miss, by 0.1421 ns in all
            fail hold/shift/FF: -0.013016 ns (at least 0), scan_en to u_xform/gen_group[1].gen_lane[6].u_lane/phase[4]_reg/SE; 14 of 51745 endpoints miss, by 0.1039 ns in all

The ``scan_en`` tree reaches the SE pins near its port buffer about 30 ps after the pin, ahead of their clock. Hold repair had left these paths alone for two reasons. At the clock tree stage it reads their setup with the functional clock, where the 24-deep ``scan_en`` tree is 1.3 ns short, so it adds no delay there. At global route the constraints were read before the wires, so the port budgets counted from a clock arrival 107 ps later than the wires give at FF and every input port path showed that much more hold. The flow now adds HB4 delay cells between the ``scan_en`` pin and its port buffer until every SE pin holds by 15 ps, before hold repair at the clock tree stage and again at global route, and global route reads the constraints after the wires.

Layout of main
--------------

A first pass of commit 6608e24 ran through global route with the flow of release 1.0, and run 17 then started ``make signoff`` on commit fd33684. Because the bench list in ``design.json`` had changed, every stage from synthesis ran again. The placement equals the first pass's (same ``cmp``).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - Release 1.0 flow on this machine (b0c4ee6)
     - Run 17 (fd33684)
   * - Synthesis (Yosys statistics)
     - 134,077 cells, 27,991.4 um2
     - 134,718 cells, 28,044.6 um2
   * - Placement, setup at SS
     - +10.76 ps
     - +0.70 ps, TNS 0
   * - Clock tree, setup at SS and hold at FF
     - +0.64 ps and +9.91 ps
     - +0.40 ps and +9.45 ps
   * - ``scan_en`` hold at the clock tree stage (flow's view, shift with ``scan_en`` free)
     - not read
     - -34.5 ps, one delay cell, +20.3 ps
   * - Global route
     - 11 extra iterations, 0 overflow, 1,479,331 um
     - 50 extra iterations, 75 overflows left (M2 3, M4 11, M5 59, M6 2), 1,553,253 um, stage failed after 4,612 s

The first pass of commit 6608e24, with the same placement and the release 1.0 flow from there, needed 49 of the 50 extra iterations and ended with no overflow and 1,558,850 um of wire, 5.4% more than release 1.0's 1,479,331 um. Run 17's clock tree differs only by the ``scan_en`` delay cell and the hold repair that follows from it, and that was enough to leave overflows. The global router printed::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 21%
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: grt.tcl, 13 GRT-0116
    make: *** [flow/Makefile.flow:160: flow-grt] Error 1

Every one of the 9 congested cells of ``grt_congestion.rpt`` lies in one column at x = 206.34 to 206.91 um, for y = 148.8 to 162.5 um. That is just east of ``u_fwd_buf1``'s pin edge (the macro spans x = 173.3 to 206.3 um from y = 166.32 um up) and 4 to 18 um below its south edge, where the wires of its 256-bit ports turn from the pin edge toward the lanes. The nets crossing them include ``fb1_rdata``. The report lists these 9 horizontal entries only, while the router's table counts 59 of the 75 overflows on M5, so where the M5 overflow lies was not read. The cell density there did not change: 0.55 of the area from x = 196 to 216 um and y = 140 to 166 um in both placements. The RTL changes add 641 cells (0.5%), the timing-driven placement then moved cells everywhere, and the wire grew by 5.4%, so the router's margin at this corner is gone.

To see where the M5 overflow lies, global route was run once more on run 17's clock tree database with 8 extra iterations and congestion allowed (a diagnosis outside make, 4 minutes 37 seconds). It left 172 overflows in 83 cells in two places: horizontal congestion at the same corner of ``u_fwd_buf1`` (x = 200 to 210 um, y = 150 to 170 um), and vertical congestion in the gap of the outer column between ``u_inv_buf0`` and ``u_fwd_buf0`` (x = 230 to 280 um, y = 110 to 130 um). The nets crossing the second place are mostly ``ib0_rdata``, the 256-bit read data of ``u_inv_buf0``, which both ``u_xform/ib0_word`` and the quantizer's ``entry0`` and ``entry1`` registers capture. In run 17's placement those groups sit further apart than in release 1.0's:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Registers (256 each), median position
     - Release 1.0 flow
     - Run 17
   * - ``u_xform/ib0_word``
     - x 231, y 68 um
     - x 233, y 80 um
   * - ``u_quant/entry0``, ``entry1``
     - x 235, y 63 um
     - x 234, y 53 um
   * - ``u_xform/fb1_word``
     - x 210, y 166 um
     - x 213, y 170 um

So the two captures of ``ib0_rdata`` pull its wires north and south through the gap, and the capture of ``fb1_rdata`` has spread east of ``u_fwd_buf1``'s corner. Placing each SRAM's capture registers in a region at its pin edge would keep these buses short whatever the timing-driven placer does elsewhere.

The layer adjustment that the router proposes was not taken. It reserves the room that detailed routing needs, and lowering it would move the congestion into detailed routing instead of removing its cause. The next step is to place the capture registers of ``u_inv_buf0`` and ``u_fwd_buf1`` in regions at their pin edges, and to rerun from placement.


What was not run
----------------

Detailed route, the repairs after routing, stream-out, the hand-off views, the sign-off command and the project's own checks on the final database did not run on main, because global route failed. Release 1.0's figures in the README therefore still belong to commit c90488e only.
