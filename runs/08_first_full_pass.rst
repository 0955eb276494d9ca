First full pass: placement, scan, clock tree and global route
=============================================================

The flow of commit ba9414d took the RTL of commit 485a62b, with the delay-oriented mapping of run 07, from synthesis through placement, scan stitching, clock tree and global route, and into detailed route. Figures are setup and hold in the functional mode with ``scan_en`` held low, from the stage's own parasitics (placement estimates, then global-route estimates), at SS for setup and at FF for hold.

Placement
---------

The outline at 52% starting utilization is a die of 270.9 x 213.3 um (core 266.5 x 209.0 um, aspect 1.275) for 16,992 um2 of scan-netlist cells and 11,866 um2 of macros. Timing-driven global placement ended at -45.4 ps, and setup repair after detailed placement brought it to +9.6 ps with no violating endpoint, which meets the -50 ps gate of the placement stage (it was -225.8 ps in run 05). Global routing for the congestion read had no overflow, with M2 at 36.6% and M7 at 10.7% of their resources. A clean-clone CI run of commit b240c0c repeated the placement exactly (WNS +9.60 ps) and passed 9 of 9 steps in 49 minutes.

Scan
----

The stitcher orders the 14,891 ``clk`` flops by clock branch and then in a serpentine over 20 um strips, and cuts them into seven chains (six of 2,128 and one of 2,123). The 581 ``aclk`` flops form chain 7. The shift simulation on the stitched netlist passed on all eight chains, and the broken-chain copy failed on chain 0 as it should (``make scan-shift scan-shift-bad``).

Clock tree
----------

::

   07:02:57 mean clock arrival before balancing: clk 534.3028736645703, aclk 369.67014998072136
   07:05:24 mean clock arrival after 12 balance buffers: clk 534.3028736645703, aclk 534.1739988129818
   [INFO RSZ-0046] Found 3666 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3349 hold buffers.

The first balance buffer lowered the ``aclk`` arrival by 80 ps, because it took the tree's load off the port's driver, and each further BUFx12 added 22 ps. After setup repair and hold repair (10 ps margin, with the HB delay cells allowed) the worst setup slack was -56.3 ps on three endpoints, all on the write data of ``u_inv_buf0``. The worst of them carries a 176 ps HB4 hold buffer that hold repair put on the write-data path to meet the macro's 50 ps hold, on a path that had little setup room. The clock gate of the lane array sees its enable from ``advance`` 349 ps after its own clock pin, since the gate sits high in the tree above 3,100 flops. Its check is met, but the path is long.

Global route
------------

Global routing on M2 to M7 (clocks on M4 to M7) had no overflow, with M2 at 45.6%, M5 at 23.9% and M7 at 12.2% of their resources and 1.33 m of wire. With the global-route parasitics, setup fell from -56 ps to -178.8 ps on 1,053 endpoints. Incremental repair left 348 violating endpoints, and after legalization and the incremental route the worst was -84.0 ps (TNS -15.8 ns). Hold came out at -17.3 ps on two SRAM write-data pins. The worst class is the lane array's operand feed (``u_xform/stage2`` to ``u_xform/feed`` and the feed delay registers): one ``stage2`` bit fans out through four buffers to about 60 loads and then 22 levels of select logic, and its capture clock arrives 109 ps before its launch clock, because the two registers sit on different branches of the tree.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - WNS (SS)
     - TNS
     - Hold (FF)
     - Cell area
   * - Placement
     - +9.6 ps
     - 0
     - not timed
     - 17,492 um2
   * - Clock tree
     - -56.3 ps
     - -0.09 ns
     - +9.7 ps
     - 18,528 um2
   * - Global route
     - -84.0 ps
     - -15.8 ns
     - -17.3 ps
     - 18,620 um2

Detailed routing started with these figures, because no further stage of this session could have reached a routed database otherwise, and the remaining classes need RTL changes rather than more repair. The router first crashed in track assignment (``FlexTAWorker::initFixedObjs``, signal 11). The reduced stack keeps V9 and Pad above M7, since only M8, M9, V7 and V8 are removed, and V9 lost its only via (``VIA9Pad`` lands on M9). Track assignment reads the default via of the cut above every routing layer that has a routing layer over it, and found none for V9. The route stage now gives V9 a via from M7 to Pad in the database and Pad its kit tracks. No net is routed above M7.

Next RTL change
---------------

The feed selects are decoded a cycle ahead into one-hot registers, and the writes into the two inverse buffers pass a flop stage in their arbiter, so that the macro pins are driven from flops (branch ``rtl-timing``, commit e42874e). At synthesis the feed class moved from +289.8 ps to +384.5 ps, the bench passed 12 of 12 runs with ``trial_cycles`` 506, and the reconstruction latency stayed at 3 cycles. That RTL has not yet been placed or routed.

Detailed route and sign-off
---------------------------

Detailed routing took 53 minutes on 8 threads with a peak of 43 GB, and ended after 42 iterations with no router violation (52,676 after the first). The final stage's own extraction gave setup -87.1 ps (TNS -13.2 ns) and hold -3.8 ps. The sign-off command then ran on the routed database and GDS in four parts (``--only`` timing, logic and gate simulation, layout, decks), at 10:40 of the run's day:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - passed
     - sdc, constrained, exceptions, corners, parasitics, size, equiv, crossings, gatesim, placement, macros, grid, antenna, power (111.6 mW on the workload), drc (on 124 of 616 windows drawn by the tool), lvs
   * - slack
     - setup -87.1 ps at SS in func, 314 endpoints, TNS -13.2 ns, worst from ``u_xform/result_round`` into ``u_inv_buf0`` write data; hold -3.8 ps at FF on 3 endpoints
   * - electrical
     - 54 pins over the 320 ps slew limit at SS, worst 682 ps
   * - clocks
     - clock-pin slew 96.4 ps at TT on 3 pins, against 60 ps
   * - ir
     - 4.37% on VDD, 4.43% on VSS at the workload's power, against 2.5%
   * - routing
     - 22 shorts between the M2 follow-pin rails and the SRAMs' obstructions
   * - structure
     - 13 constant outputs and 20 unread inputs not yet listed with reasons
   * - rtl
     - random runs find 2,597 registers and 5 outputs that differ from the RTL, not yet diagnosed

The RTL of commit e42874e, placed and globally routed in the clean-clone CI folder with the same flow, gave +3.2 ps at placement, -3.9 ps after the clock tree and -64.9 ps (TNS -0.19 ns) at global route, against -84.0 ps and -15.8 ns here. It has not been detail-routed.
