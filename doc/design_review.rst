Design review
=============

The plan was reviewed against the requirements before any design work, by reading concrete cases through it. Each row gives the failing case, its severity, the fix now in the specification (or the reason for none), and the bench run, assertion, script or flow run that covers it. Bench runs are named by their plusargs (see Verification of the intra trial unit). Rows R1 to R4 come from a second reading of the plan, and rows A1 and A2 record later changes of the architecture, reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - O1
     - With the quantizer confined to the next trial's forward passes, the DC coefficient is final 20 to 30 cycles after its window, so each 16x16 trial takes 532 to 542 cycles
     - medium
     - Passes are scheduled by preference (Plan of the intra trial unit, section Schedule) and settle into F1(t+2), I1(t), F2(t+2), I2(t). The quantizer has 768 cycles for about 310 of work, and coefficients of three trials are held at once
     - ``test=workload`` (``trial_cycles``)
   * - O2
     - Holding every trial's reconstruction until the unit's decision puts ISP returns 500 or more cycles late, and neither output says which trial won
     - medium
     - ISP sub-partitions return as produced. Final reconstruction and levels carry the winner's tag (``rec_tag``, ``lvl_tag``)
     - ``test=isp``, every run's tag check
   * - O3
     - A 32x32 trial with full-matrix DCT-2 and one block per buffer takes about 5,150 cycles against a 4,096-cycle unit share
     - high
     - The residual is sent once per unit. DCT-2 forward and inverse-column passes use one level of even-odd decomposition (half the products), so a 32x32 trial takes about 3,700 cycles
     - ``test=unit32,small_units`` (``unit32_cycles``)
   * - O4
     - Banks assigned by split direction let an ISP trial overwrite a best regular trial, and levels go out with another trial's reconstruction
     - high
     - Banks and level slots are assigned by role (best, current) only
     - ``test=best_first``
   * - O5
     - ISP on 8x8 and one split of 4xN, 8xN, Nx4, Nx8 gives 1- or 2-sample sides
     - medium
     - No fix: the lane array runs 4 to 32 points. These trials are rejected with a defined outcome (Interface of the intra trial unit, section Rejected trials)
     - ``test=isp``, ``test=illegal``
   * - L1
     - A reset of one domain fires a crossing: the receiver acts on a toggle that the reset sender cleared
     - high
     - Receivers load their copy from the sender's toggle while either domain is in reset (see R4)
     - ``test=resets,table_reset``
   * - L2
     - A rejected ISP trial leaves its residual in the stream, so the predictor waits or the next trial takes those beats
     - high
     - Every command consumes exactly the beats it defines, and rejected trials return completions (see R1)
     - ``test=illegal``, ``test=isp``
   * - L3
     - With k credits outstanding at ``rst_n``, a counter reset to the coder's depth reaches depth + k and overflows the coder
     - high
     - Both ends of ``lvl_`` are in the ``rst_n`` domain. The counter resets to zero, and the coder grants credits after reset
     - ``test=resets,table_reset`` (credits outstanding)
   * - L4
     - An AXI table write during an LFNST trial stalls the lanes or waits without bound, and an LFNST trial before loading reads X
     - medium
     - LFNST trials are rejected while ``table_ready`` is clear. The eighth part of a word is refused with SLVERR while an LFNST trial is in flight, and the table is written in whole words
     - ``test=axi,busy``, ``test=lfnst,decode``, four-state reset simulation
   * - L5
     - Yosys ``clockgate`` ties the test enable low, so a gated flop whose enable shifts to 0 stops its chain
     - high
     - Clock gates are RTL instances of ``clock_gate`` with the test enable on ``scan_en``, and the flow leaves ``scan_en`` free
     - ``make scan-shift`` (8 chains, 16,690 flops, gated flops included), runs 13 and 16
   * - B1
     - At 24, 40 or 48 lanes, one 16-product output a lane a round leaves lanes idle and misses 16,384 lane-cycles
     - high
     - ``LANES`` stays 32, where every 16x16 round fills all lanes. Pooling across passes for other counts is not built, so any change of ``LANES`` reopens this row
     - ``test=workload``
   * - B2
     - M7 straps alone drop 26 mV against 17.5 mV
     - high
     - M5 straps run unbroken north to south in parallel with M7, the outline is wide, and the 64x256 macros are placed against the feed edges. After the first routed drop (4.4% at 112 mW, with the SRAMs counted twice), M5 was resized to 20.5% of the width per net and M7 to 24.3% of its tracks
     - IR estimate at placement with default activity (12.8%, run 05), sign-off ``ir`` on the routed design (runs 09 and 13)
   * - B3
     - ``u_lfnst``'s 84 um pin edge faces macro backs across a 4 um gap
     - medium
     - A cell strip of at least 12 um is kept between ``u_lfnst`` and the inner column
     - Floorplan check script, global route
   * - B4
     - With all 32 lanes finishing together, the last of four beats leaves 3 cycles after the first and misses the 4-cycle limit with the path to the edge
     - medium
     - Lane groups are staggered by one cycle, so I2 beats leave one a cycle, and the add and clip stage sits at the lanes' output
     - ``make latency`` (3 cycles for every ISP beat), runs 13 and 16
   * - B5
     - The trellis loop holds more than one add, compare and select, because significance contexts depend on levels decided one to four cycles earlier on the same path
     - medium
     - Branch metrics for each context value are computed ahead, and a one-hot select from the registered state and history picks one in the loop
     - Trellis loop synthesized alone at SS (763 ps), ``make own-trellis-routed`` on the routed design (745 ps, +189.6 ps), run 14
   * - R1
     - An 8x8 unit's vertical-split ISP trial is rejected after the block takes its first sub-partition. The predictor waits for a reconstruction and the block waits for the next residual
     - high
     - Each rejected sub-partition returns its prediction as ``rec_kind`` 2 beats before the next residual is accepted, and the bench's predictor waits for them (gate files)
     - ``test=isp``, ``test=illegal``
   * - R2
     - In a 32x32 unit an ISP trial's sub-partition residual overwrites the unit's residual, and a later LFNST trial measures SSE against the wrong data
     - high
     - ISP trials run alone, with the sub-partition residual in ``u_inv_buf0`` words 48 to 63 and its coefficients in words 0 to 15, so ``u_fwd_buf0`` keeps the unit's residual
     - ``test=isp32``
   * - R3
     - A unit whose trials are all rejected has no winner at close, and either an earlier unit's data goes out or nothing does
     - high
     - The unit sends one ``rec_kind`` 3 beat and one ``lvl_none`` beat, both with ``last``
     - ``test=random1``, ``test=illegal``
   * - R4
     - Resetting only the receiver while the sender's toggle is 1 makes the receiver see 1 against 0 and record an event never sent
     - high
     - While either domain is in reset the receiver loads its copy from the sender's toggle, instead of clearing it
     - ``test=resets,table_reset`` (odd and even numbers of events before each reset)
   * - A1
     - The plan's full even-odd decomposition gives outputs of unequal product counts, which breaks lanes running in step
     - low
     - F1, F2 and I1 use one level of even-odd decomposition and I2 the full matrix, so every round has the same length. The 32x32 trial budget is recomputed in Plan of the intra trial unit (about 3,700 cycles)
     - ``test=unit32,small_units``
   * - A2
     - Restarting each 4x4 group from the best state needs the best state before the next group's first step
     - low
     - A group takes 17 cycles, one of them to pick the best state. The quantizer's 768-cycle window has room for it
     - ``test=workload``
