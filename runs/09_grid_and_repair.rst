Grid resizing, SRAM power, and repair after global route
========================================================

This run took the RTL of commit e42874e through the flow of commit e959706 to a routed database and GDS, and through the sign-off command. It followed the sign-off results of run 08, which found 22 shorts between the follow-pin rails and the SRAMs, a static drop of 4.4% against 2.5%, and three clock pins over 60 ps of slew at TT. Figures are setup at SS and hold at FF in the functional mode with ``scan_en`` held low, from each stage's own parasitics.

Rail shorts
-----------

The rows were cut around the macros only at placement, when the taps went in, but the grid had already been built on the uncut rows. pdngen lays the follow-pin rails along the rows, so every M1 and M2 rail ran straight through the SRAMs, whose obstructions cover M1 to M4. The sign-off trace reported the 22 crossings at the macro edges. Taps now go in before the grid, so the rows and the rails stop at the 2 um halos. An odb query of this run's clock-tree database found none of its 3,634 M1 and M2 rail shapes overlapping a macro, where run 08's final database had 3,288 overlaps. The sign-off routing check has not run on the new layout.

Static drop
-----------

The drop of run 08 was almost all along the straps. Averaged over 20 um bands, the voltage fell from 0.6925 V at the edge bands to 0.6723 V in the middle, while it varied by only 3 mV across the width of the middle band.

Of the 111.6 mW that sign-off read, 60.2 mW was SRAM power. The kit's SRAM views carry 2.7 mW of clock-pin internal power for each macro, and sign-off adds the specification's figures on top, so the SRAMs counted twice. Sign-off now reads copies of the views without their power groups (``scripts/macro_libs.py``, written by ``make flow-kit``). A one-dimensional model of the straps, fed with the per-instance power of run 08 by height, gives 25.1 mV without the double count, against 30.6 mV measured with it. That is still 3.6%.

M7 may take 25% of its tracks and its widest legal strap is 0.544 um, so M5 has to carry the rest. The straps are now:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Layer
     - Run 08
     - This run
     - Per-net conductance, north to south
   * - M5
     - 0.504 um at 5.76 um (8.75% per net)
     - 0.984 um at 4.8 um (20.5% per net)
     - x2.34
   * - M7
     - 52 straps a net (22.1% of tracks)
     - 61 straps a net (24.3% of tracks)
     - x1.16

Together the north-to-south conductance of a net rises by a factor of 1.65. Scaling the 25.1 mV of the model by it gives about 15 mV (2.2%). That figure is a calculation. The sign-off ``ir`` check on the routed layout measured 2.82% and 3.15% (below).

The first grid of this kind built its rail-to-M5 via stacks as wide as the straps. Their M3 landing pads covered every M3 track under every strap, and the placement's congestion read lost a quarter of M3 (1.40 million resources against 1.86 million) and then ran 20 extra iterations. The stacks are now at most two cuts wide (``add_pdn_connect -max_columns 2``), which cut the M3 pad area from 1,907 um2 to 136 um2. M3 then had 2.15 million resources, and the congestion read had no overflow.

Clock pins
----------

The register with the worst clock-pin slew in run 08 (``u_seq/hold_valid_reg``, 96 ps at TT) hung on a mid-tree net whose buffer stood 70 um away. The clock-tree stage now moves any register whose clock driver lies more than 40 um away to the nearest leaf of its own branch, or drives it from a buffer halfway if no leaf is that near. Clock gates stay where the tree put them. In this run one register needed a buffer.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - WNS (SS)
     - TNS
     - Hold (FF)
     - Cells and area
   * - Placement
     - +16.1 ps
     - 0
     - not timed
     - design area 29,762 um2 (53%)
   * - Clock tree
     - -7.6 ps
     - -0.008 ns
     - +9.6 ps
     - 266 hold buffers (3,349 in run 08)
   * - Global route, 12 ps hold margin
     - -234.3 ps
     - -12.1 ns
     - +5.9 ps
     - 1,499 hold buffers, design area 31,085 um2
   * - Global route, 5 ps margin, then sizing (same clock-tree database)
     - -62.8 ps
     - -1.45 ns
     - -7.9 ps
     - 575 hold buffers, design area 30,996 um2

Repair after global route
-------------------------

Before hold repair, global route stood at -87.2 ps after setup repair (including the 10 ps margin). Hold repair with a 12 ps margin then found 1,353 endpoints and inserted 1,499 HB delay cells, some of them on setup paths. The worst path after legalisation and the incremental route was::

   u_xform/acc_round_low[2][0]_reg/QN      635.44
   _202121_/Y (INVx1, 29 fF, 372 ps slew)  786.38
   hold20048/Y (HB4xp67, 19 fF)            1078.28
   ...
   u_xform/acc[524]_reg/D                  1758.94   slack -234.31

From the same clock-tree database, a second copy of the stage used a 5 ps hold margin and then ran ``repair_design`` and a sizing-only setup pass. The sizing-only pass keeps every hold buffer where it is. Directly after the hold repair the worst path stood at -1,449 ps, and the two passes brought it to -50.5 ps. After legalisation and the incremental route the stage ended at -62.8 ps, and the worst endpoints were the inverse-buffer write data (``ib1_wdata[57]``) and a lane coefficient register. That recipe is now the stage's (commit edb4868). The main run had already started detailed routing on the -234 ps database, so its routed figures do not show it.

Repair after detailed route
---------------------------

The first repair stage after routing resized and buffered cells, legalised them with the other cells locked, removed the wires of the 1,357 nets touched and ran the router again. On the routed database of run 08 the repair took setup from -87.1 ps to -36.4 ps before rerouting. The router, however, routed every net again against the old wires and reported 1.78 million markers at 30% of its first pass, so the stage was stopped. ``repair_timing -sequence vt_swap`` on the same database crashed in the global router's callback (``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``).

The repair stage now only swaps cells between threshold flavours. Every LVT cell on a path that fails by more than -5 ps takes its SLVT twin by ``replace_cell``, in up to six rounds, and swaps on paths that then miss hold are given back. The stage fails if any cell moved, was added, changed size or changed a pin shape. On the routed database of run 08 it made 815 swaps in five minutes and took setup from -87.1 ps to -56.5 ps (TNS from -13.2 ns to -4.8 ns). The rest of that run's failing paths were already in SLVT or end on SRAM pins.

Detailed route
--------------

Detailed routing of the -234 ps database took 59 minutes on 8 threads (peak 23 GB) and ended after 7 passes with no router violation (55,873 after the first). The repair stage's own extraction then read setup -156.0 ps (TNS -4.88 ns) and hold -8.4 ps with ``scan_en`` free::

   17:41:38 routed: setup -156.0 ps, TNS -4876.3 ps, hold -8.4 ps (scan_en free)
   17:42:04 round 1: 951 cells to SLVT, setup -14.7 ps, TNS -28.1 ps
   17:42:06 round 2: 2 cells to SLVT, setup -0.2 ps, TNS -0.2 ps
   17:43:01 953 cells swapped, none moved or added

The final stage's extraction gave setup -0.22 ps on one endpoint (a lane coefficient register) and hold -8.35 ps at FF (TNS -37.7 ps), the worst on ``pass_job[46]``. The SLVT share of the standard cells is 7.6% (``make own-slvt``).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - WNS (SS)
     - TNS
     - Hold (FF)
     - Cell area
   * - Detailed route
     - -156.0 ps
     - -4.88 ns
     - -8.4 ps
     - design area 31,085 um2
   * - Threshold swaps, final extraction
     - -0.22 ps
     - -0.22 ps
     - -8.35 ps
     - 953 cells to SLVT

The final report also lists slews up to 10.6 ns on 145 D pins of the lane feed's one-hot registers. All of them hang on one TIELO cell with 846 um of wire, because these register bits always load 0 and are kept. The placement stage does not run ``repair_tie_fanout``, which would give each load its own tie cell. These registers hold constants, so no timed path passes through the net, but sign-off's electrical check counts the slew.

The own checks on the routed database passed: utilization 52.2% at the floorplan, die 272.9 x 213.3 um (aspect 1.279), grid share 11.4% of M6 and 24.3% of M7, and no shape on M8, M9, V7 or V8 in the GDS.

Sign-off
--------

The sign-off command ran on the routed database and GDS in four ``--only`` runs (timing, layout, logic with gate simulation, decks), started at 17:52 of the run's day.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - passed
     - sdc, constrained, exceptions, corners, parasitics, size, structure, equiv, crossings, gatesim, placement, macros, grid, power (80.6 mW on the workload, against 111.6 mW in run 08)
   * - slack
     - setup -0.22 ps at SS in func on 1 of 34,373 endpoints; hold -8.35 ps at FF on 18 endpoints (TNS -37.6 ps), -1.85 ps at SS on 1, the same in shift
   * - ir
     - 2.82% on VDD and 3.15% on VSS, against 2.5% (run 08: 4.37% and 4.43%). The calculation above gave about 2.2%
   * - electrical
     - 161 pins over 320 ps at SS, 145 of them on the tie net; ``scan_in[6]`` meets logic with no buffer
   * - clocks
     - clock-pin slew 99.4 ps at TT on ``u_seq/hold_valid_reg/CLK``, 9 pins over 60 ps
   * - routing
     - no short and no open. 40,434 minimum-area and 259 corner-spacing markers, and the note that no wire has a patch
   * - drc, lvs
     - 38,769 V1.M2.EN.2 and 75 corner-spacing markers on 124 windows; 11 M2 wires of the database missing from the GDS
   * - rtl
     - 5 outputs, 3,160 registers and 180 macro inputs differ, from register naming in synthesis

The routing, drc and lvs failures have one cause. The repair stage extracted parasitics and then wrote its database, and extraction drops the router's patches. The stage now extracts in a session of its own and reads the SPEF back. A copy of the stage with that change gave the same 953 swaps and the same final timing, and its layout passed lvs. Routing and drc have not been run on it.

What was not run
----------------

* Routing and drc on the layout of the fixed repair stage.
* The whole flow with the new global-route recipe (-62.8 ps at global route against -234.3 ps here).
* The function checks (bench, coverage, mutants) on this RTL outside CI, and the project checks (rebuilt, levels, goals, faults, record).
