SRAM clock leaves, clk port buffer and the first signed-off pass
================================================================

This record covers two flows on the RTL of commit 3bcd5dd (``tail_state`` kept out of FSM recoding) with the M5 strap offset of commit ab92128. Run C is the flow of commit ab92128, routed and checked by sign-off in part. Run 12 is the flow of commit 933c56c, which adds two clock-tree changes and a slew repair stage after routing. Run 12 reused run C's databases up to scan stitching under their keys, since no input of those stages changed, and ran its own clock tree, global route, detailed route, repairs, final stage, GDS and views. Threads were pinned at four, and at eight for detailed routing and the repair after it. Figures are setup at SS and hold at FF in the functional mode, from each stage's own parasitics, unless a sign-off check is named.

Run C: offset grid and ``tail_state``
-------------------------------------

Run C placed at +10.76 ps, built the tree at +1.11 ps with +9.58 ps of hold, and read -33.53 ps (TNS -0.17 ns) with +5.0 ps of hold and no overflow at global route. Detailed route ended with 0 violations. The repair after routing read +8.0 ps and +3.1 ps of hold (+3.5 ps with ``scan_en`` high), and the final stage +7.99 ps and +3.08 ps. Three sign-off ``--only`` runs (layout, logic, timing) then read:

* ir passed: VDD 2.15%, VSS 2.23% at 81.43 mW (run 11: 2.11% and 2.75%). The M5 offset of commit ab92128 gave the result that its regridded copy of run 11 had predicted (2.06% and 2.22%).
* rtl passed: every register's next state, clock and reset and every output proved equal to the RTL. The unmatched ``u_recon.xf_ready`` of run 11 is gone.
* clocks passed, with the worst clock pin at 56.1 ps at TT (``u_seq/hold_data[5]_reg``, limit 60 ps) and the worst port register 30.6 ps from the mean at SS (limit 50 ps). The clock-tree stage had again hung ``u_rec_h0`` and ``u_rec_v0`` on one leaf, 66.9 um and 41.0 um from its driver, so the margin was thin.
* electrical failed: 16 pins over 320 ps at SS, worst ``_216196_/B`` at 498.4 ps. The two worst are the loads of ``net8335``, a BUFx5 from the placement repair whose two loads sit 138 um away; ``clkbuf_0_clk/A``, the root of the ``clk`` tree, also stood over 304 ps in the repair stage's own count.
* slack passed with +7.99 ps of setup and +3.08 ps of hold.

Clock tree
----------

Two changes went into the clock-tree stage (commit dc67886).

An SRAM whose nearest leaf driver lies more than 20 um from its clock pin gets a leaf of its own: a BUFx16f placed at the pin and driven from the net that drives that nearest leaf, so the SRAM is clocked at the depth of the registers. In run 12 this applied to ``u_fwd_buf1`` (23.9 um), ``u_rec_h0`` (66.9 um), ``u_rec_h1`` (33.5 um) and ``u_rec_v0`` (41.0 um). The other seven SRAMs stay on their nearest leaf, 4.0 to 18.5 um from its driver.

A BUFx16f at the ``clk`` pin now drives the tree root, which lies about 220 um away. Put in before the tree was built, it became the tree's source: the builder rooted the tree at the pin, the mean ``clk`` arrival rose from 552.7 ps to 671.4 ps, the stage read -27.14 ps (TNS -306 ps), and the worst path, ``rec_ready`` to ``u_recon/xf_ready_reg``, had a capture clock 90 ps earlier than the port budget's mean. That trial was stopped after the clock-tree stage. Put in after the tree, with the tree unchanged, the buffer lowered the mean ``clk`` arrival to 464.6 ps, the ``aclk`` balancing loop (now up to 16 rounds) matched it with 9 buffers at 463.3 ps, and the stage read +0.64 ps with +9.91 ps of hold.

Slew repair after routing
-------------------------

A new stage, ``8_2_slew`` (``flow/scripts/eco_slew.sh`` and ``eco_slew.tcl``, commit 933c56c), runs after the threshold-swap repair. It reads the routed extraction, lists the signal nets with a pin over 304 ps (5% under the libraries' 320 ps), and puts a BUFx6f repeater halfway between each net's driver and the centroid of its loads. ``repair_design`` was tried first on run C's database and put in one buffer for 11 such nets: with the routed wires only in the SPEF it estimates no wire at all (EST-0027). The stage then legalises the new cells with every other cell locked, drops the wires of the changed nets and of the signal nets of the cells within 1 um of a new cell, routes them incrementally and fills the rows again. If detailed routing stops on ``DRT-1231`` (a pin without an access point, which ended the one earlier trial), the stage runs again with the cell of that pin listed, up to three times.

On run C's repaired database the stage put 11 repeaters on 11 nets and listed 406 nets to route again (on the new cells and on 188 cells beside them). Its incremental detailed route, at four threads, stopped after about four minutes with::

    [ERROR DRT-1231] Pin u_xform\/u_feed\/x_hot\[172\]_reg/SE does not have access point

Whether that register lies beside a new repeater was not looked at. That try was stopped at 26.4 GB, to leave memory for the sign-off run of run 12. A second try, with that register listed as the stage does after ``DRT-1231``, routed its 411 nets to 0 violations and then stopped in filler placement::

    [ERROR DPL-0050] No fillers found for RVTN.

The hold swaps of the repair before it leave RVT cells, and the refill offered only LVT and SLVT fillers. Commit 013d786 adds the RVT fillers. The third try, with that change and the register listed, routed to 0 violations, placed 193,401 fillers and wrote the database. An extraction of that database with the kit's rules and a timing session at SS and FF (not the sign-off command) read setup +8.35 ps and hold +3.09 ps (run C's final stage: +7.99 ps and +3.08 ps), and left no data pin over 320 ps and one over 304 ps (``place11363/A`` at 307.4 ps), against 22 signal pins over 304 ps before. The pins still over the limit are on the ``clk`` net (``clkbuf_0_clk/A`` at 373.1 ps), which the ``clk`` port buffer of run 12 takes care of. The retry loop of ``eco_slew.sh`` itself was not run end to end: the second and third tries were started by hand with the access pin file written from the first try's log.

In run 12 the threshold-swap repair already left no pin over 304 ps, so the stage found nothing to do and passed the database on unchanged. Its routing part has therefore not yet run in a flow that signed off.

Stages of run 12
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - WNS
     - TNS
     - Hold
     - Other
   * - Placement (run C's database)
     - +10.76 ps
     - 0
     - not run
     - design area 29,987 um2
   * - Clock tree
     - +0.64 ps
     - 0
     - +9.91 ps
     - design area 31,047 um2
   * - Global route
     - -20.28 ps
     - -29.5 ps
     - +5.02 ps
     - overflow 0, M2 49.1%, M6 24.7%, M7 14.6%
   * - Detailed route
     - -28.3 ps
     - -148.7 ps
     - -3.2 ps (-0.5 ps shift)
     - 0 violations, 41 minutes, 23.8 GB
   * - Repair after routing
     - +13.2 ps
     - 0
     - +3.0 ps (+3.2 ps shift)
     - 168 cells to SLVT, 3 slew swaps, 28 hold swaps; 0 pins over 304 ps
   * - Slew repair
     - +13.2 ps
     - 0
     - +3.0 ps
     - nothing over 304 ps, database unchanged
   * - Final
     - +13.20 ps
     - 0
     - +3.01 ps
     - design area 31,176 um2
   * - Sign-off
     - +13.20 ps
     - 0
     - +3.01 ps
     - cell area 19,124 um2, 81.42 mW

Sign-off of run 12
------------------

Four sign-off ``--only`` runs (timing; layout; decks; logic and gatesim) on run 12 passed every check that they ran, and failed only the four pending rows that no longer had anything to cover, which were then removed:

* slack: setup +13.20 ps at SS (``u_xform/gen_group[0].gen_lane[0].u_lane/ahead_first_reg`` to ``u_xform/gen_group[2].gen_lane[5].u_lane/phase[4]_reg``), hold +3.01 ps at FF, in both modes at every corner.
* clocks: worst clock pin 45.9 ps at TT (run C 56.1 ps, run 11 198.4 ps), worst port register 27.2 ps from the mean at SS.
* electrical: no pin over 320 ps at any corner, worst ``_237538_/A1`` at 303.4 ps at SS; worst capacitance 17.65 fF against 23.04 fF.
* ir: VDD 2.13% (14.9 mV), VSS 2.23% (15.6 mV) at 81.42 mW.
* rtl: 17,572 of 17,572 registers' next states, 16,599 clocks and resets, 213 outputs and 1,773 macro inputs proved equal to the RTL.
* routing, grid, placement, macros, power, lvs, size, structure, equiv, crossings, gatesim, parasitics, corners, exceptions, constrained and sdc passed; antenna does not apply.

``runs/12_signoff_status.txt`` holds these runs' status lines and those of the full run that ``make signoff`` made on commit 933c56c.

``runs/signoff.csv`` still holds the figures recorded from run 11. The record check of the full run found every figure of run 12 within its 2% band (setup +13.20 ps against +6.38 ps recorded, within 20 ps; cell area 19,124 against 19,109 um2), so the file was not written again.

A clean clone of commit 6b156fd, run through ``.ci/run`` with an empty HOME and ``CI=true``, passed 10 of 10 steps in about 50 minutes.
