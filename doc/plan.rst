Plan of the intra trial unit
============================

The intra trial unit (``intra_trial``) is one level, closed flat on ASAP7 with M8, M9, V7 and V8 removed, at 1.0 GHz. It holds five units and eleven SRAMs. This document is its specification. It gives what each unit computes, bit for bit, how the units share the memories and the lanes, and the budgets that follow from them. The ports, commands and registers are given in Interface of the intra trial unit.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 60

   * - Unit
     - Module
     - Clock
     - Job
   * - Trial sequencer
     - ``trial_seq``, ``res_intake``
     - clk
     - Takes commands, checks them, stores residuals, assigns memory regions, and schedules passes, quantization and reconstruction
   * - Transform lane array
     - ``xform_array``
     - clk
     - 32 multiply-accumulate lanes (17-bit data, 8-bit coefficients). Forward and inverse DCT-2 and DST-7 at 4 to 32 points, forward and inverse LFNST
   * - Dependent quantizer
     - ``dep_quant``
     - clk
     - Four-state trellis with rate estimates, traceback, dequantization, level store and the level port
   * - Reconstruction
     - ``recon``
     - clk
     - Adds prediction, clips, accumulates SSE, computes the cost, keeps the best trial, drives ``rec_`` and the unit's final output
   * - Register file
     - ``axil_regs``
     - aclk, clk
     - AXI4-Lite slave, configuration and status, LFNST table load

Memories sit behind the wrappers ``sram_64x256``, ``sram_128x64``, ``sram_256x64`` and ``sram_256x256``. Where several units share a memory, ``sram_arbiter`` grants one request a cycle by fixed priority. Clock gates are instances of ``clock_gate``, which passes the clock while ``scan_en`` is high. The sizing parameter ``LANES`` lives in ``intra_trial_pkg``.

Arithmetic
----------

The transforms and the scaling follow ITU-T H.266 (Versatile video coding), clause 8.7.4 (transformation process for scaled transform coefficients) and clause 8.7.3 (scaling process for transform coefficients), for a bit depth of 10. The quantizer, its rate model and the LFNST data order are this block's own and are defined here. ``clip16`` clips to -32768 to 32767, ``>>`` is an arithmetic shift, and every sum is exact.

Kernels
~~~~~~~

The DCT-2 matrix of size N (4, 8, 16 or 32) is ``T[k][n] = 64`` for k = 0 and otherwise ``fold((2n+1) * k * 32/N)``, where the phase is in units of pi/64 and

* ``fold(m)`` with ``m' = m mod 128`` is ``c[m']`` for m' up to 32, ``-c[64-m']`` up to 64, ``-c[m'-64]`` up to 96, and ``c[128-m']`` above.
* ``c[m]`` for m = 1 to 32 is 90 90 90 89 88 87 85 83 82 80 78 75 73 70 67 64 61 57 54 50 46 43 38 36 31 25 22 18 13 9 4 0. These are the standard's matrix entries.

The DST-7 matrix of size N (4, 8 or 16) is ``S[k][n] = sfold((2k+1)(n+1))``, with ``sfold(m)`` for ``m' = m mod (4N+2)``: 0 for m' = 0 or 2N+1, ``s[m']`` for m' up to N, ``s[2N+1-m']`` up to 2N, and ``-sfold(m' - 2N - 1)`` above. ``s[1..N]`` is the first row of the standard's matrix:

* N = 4: 29 55 74 84
* N = 8: 17 32 46 60 71 78 85 86
* N = 16: 8 17 25 33 40 48 55 62 68 73 77 81 85 87 88 88

Primary transforms
~~~~~~~~~~~~~~~~~~

For a block of W columns and H rows with horizontal kernel A (size W) and vertical kernel B (size H):

* Forward rows: ``t[r][k] = clip16((sum_n A[k][n] x[r][n] + 2^(s1-1)) >> s1)``, with s1 = log2(W) + 1.
* Forward columns: ``C[m][k] = clip16((sum_r B[m][r] t[r][k] + 2^(s2-1)) >> s2)``, with s2 = log2(H) + 6.
* Inverse columns: ``u[r][k] = clip16((sum_m B[m][r] C[m][k] + 64) >> 7)``.
* Inverse rows: ``e[r][n] = clip16((sum_k A[k][n] u[r][k] + 512) >> 10)``.

For DCT-2 the forward sums are formed as ``sum over n < N/2`` of ``T[k][n] (x[n] + x[N-1-n])`` for even k and ``T[k][n] (x[n] - x[N-1-n])`` for odd k. The inverse column sums are formed as ``E[r] + O[r]`` and ``E[r] - O[r]`` for rows r and N-1-r, where E sums the even coefficients and O the odd ones. Both are exact rewrites of the sums above, so results do not depend on them. Inverse rows use the full matrix.

LFNST
~~~~~

An LFNST trial (DCT-2 in both directions) applies a second forward transform to the top-left coefficients after the column pass. With ``n = 16`` when the smaller side is 4 and ``n = 48`` otherwise, the input vector ``v`` is the top-left 4x4 group in raster order, then for n = 48 the group to its right and the group below it, each in raster order. With K the table's kernel for the command's set and candidate (16 rows, n columns):

* Forward: ``y[i] = clip16((sum_j K[i][j] v[j] + 64) >> 7)`` for the kept outputs i, and 0 for the others. The block then holds y in the top-left group, in raster order, and zero everywhere else.
* Inverse, after quantization: ``z[j] = clip16((sum_i K[i][j] y'[i] + 64) >> 7)`` for j < n, where y' is the dequantized top-left group. The block then holds z in the n positions of v and zero elsewhere.

As in clause 8.7.4.1 of H.266 (nonZeroSize), a 4x4 or 8x8 block keeps 8 outputs, those at raster positions 0, 1, 2, 4, 5, 8, 9 and 12 of the group, which come first in the standard's diagonal scan. Every other size keeps all 16. The quantizer gives the other 8 positions level 0.

This order differs from the standard's scan, and the table is this block's own. An LFNST trial applies the loaded kernel of its set and candidate to v as above and has no field for the orientation. Clause 8.7.4.1 transposes the region for intra modes above 34, which amounts to another order of K's columns, so each kernel in the table serves one orientation, the untransposed one of modes up to 34 or the transposed one of modes above 34, as it was loaded. An encoder sends LFNST trials only for the modes whose orientation is loaded.

Dependent quantizer
~~~~~~~~~~~~~~~~~~~

The command's ``qp`` is the luma QpY of H.266, so the scaling of clause 8.7.3 at a bit depth of 10 runs at qP = qp + 12. With dependent quantization it uses the step index ``q = qP + 1 = qp + 13``, 13 to 76. For a transform block of W x H (the sub-partition of an ISP trial, the whole block of an LFNST trial), with ``L = log2(W) + log2(H)``:

* ``r = L & 1`` is the standard's rectNonTsFlag, 1 for blocks such as 4x8 and 16x32 whose area is an odd power of two.
* ``bdShift = 6 + r + (L >> 1)``, which is 8 to 11.
* ``LS`` is the standard's levelScale, ``40 45 51 57 64 72`` in row 0 and ``57 64 72 80 90 102`` in row 1, indexed by q mod 6.
* ``QS`` is ``26214 23302 20560 18396 16384 14564`` in row 0 and ``18396 16384 14564 13107 11651 10280`` in row 1, close to 2^20 / LS.
* ``e = q div 6 + 10 - bdShift``, 1 to 14.

The quantizer's step is the dequantizer's:

* Scaled magnitude: ``u = min((|c| QS) >> (10 + e), 262143)``, which is ``|c|`` in units of 1/16 of the step.
* Reconstruction index of level k: ``2k`` in quantizer 0, and ``2k - 1`` (0 for k = 0) in quantizer 1. States 0 and 1 use quantizer 0, states 2 and 3 quantizer 1.
* Candidates: ``lo = u >> 5`` in quantizer 0 and ``lo = (u + 16) >> 5`` in quantizer 1. Of lo and lo + 1, one is even (E) and one odd (O).
* Distortion of level k with index i: ``d = u - 16 i``, ``D = 65535`` when ``|d| >= 1024``, else ``(d*d) >> 4``.
* Rate, in 1/16 bit, with significance context sc and greater-than-one context gc: ``RATE_SIG[sc]`` low byte for k = 0. For k >= 1 the high byte of ``RATE_SIG[sc]``, plus 16 for the sign, plus the low byte of ``RATE_GT1[gc]`` for k = 1, or its high byte plus ``32 floor(log2(k-1)) + 16`` for k >= 2.
* Contexts: ``nz`` is the number of non-zero levels, at most 2, among the right and lower neighbours of the position inside its 4x4 group, on the path being extended. ``sc = 3 (state >> 1) + nz`` and ``gc = nz``, where state is the state being extended (the branch's source).
* Branch metric: ``BM = min(65535, D + ((LAMBDA_T R) >> 8))``.

Coefficients are processed by 4x4 group, groups in reverse diagonal order over the block, positions in reverse diagonal order inside a group. The diagonal order of a w x h grid lists, for d = 0 to w+h-2, the points with x + y = d from y = min(d, h-1) down to 0, skipping x >= w.

The trellis has four states with the transitions of the standard: from state s a level of parity b goes to ``(0,2), (2,0), (1,3), (3,1)[s][b]``. Each state keeps a 20-bit metric, a valid bit and the non-zero flags of its last four levels. For each position and each next state s', the two incoming branches are, in this order, ``s'=0: (0,even) (1,odd)``, ``1: (2,even) (3,odd)``, ``2: (0,odd) (1,even)``, ``3: (2,odd) (3,even)``. An odd branch takes O. An even branch takes 0 or E, whichever has the lower BM, 0 on a tie or when E is 0. A branch from an invalid state loses, and the first branch wins a tie. A position with c = 0 is processed like any other.

At the start of each group only the start state is valid, with metric 0. The first group starts in state 0. After the group's 16 positions the best state is the valid one with the lowest metric (lowest index on a tie). Tracing back from it gives the group's levels, and it is the next group's start state. Metrics therefore stay below 16 x 65535 and need no wrap.

For an LFNST trial only the top-left group is processed, and every other level is 0. In a 4x4 or 8x8 LFNST block the first 8 positions of the group in processing order (those that the forward LFNST does not keep) allow only the even branch with level 0, so the trellis stays in state 0 until the ninth.

Levels carry the sign of their coefficient, positive where the coefficient is 0 (the trellis can give such a position an odd level). Dequantization replays the states over the final levels in processing order and applies clause 8.7.3 with a flat scaling list:

* ``c' = clip16((dz ls + 2^(bdShift-1)) >> bdShift)``, with ``ls = (16 LS) << (q div 6)`` and dz the signed reconstruction index, that is i with the level's sign, where i is the index of the level in the replayed state's quantizer.
* The same value is ``sign min(32767 + n, (((i LS) << e) + 32 - n) >> 6)``, with n = 1 for a negative level and 0 otherwise. This is the form that the quantizer computes.

The block's rate R is the sum of the rates of all processed positions, with contexts from the final levels and the replayed states, saturated at 2^20 - 1.

Reconstruction and cost
~~~~~~~~~~~~~~~~~~~~~~~

``rec = min(1023, max(0, p + e))`` for prediction p and inverse output e, and ``SSE = sum (p + x - rec)^2`` over the unit, with x the input residual. The trial's cost is ``J = SSE + ((LAMBDA_J R) >> 8)``. For an ISP trial, SSE is summed over the sub-partitions and R is the sum of their rates, saturated at 2^20 - 1, before the weight is applied. J needs 34 bits and is kept exact.

Memories
--------

Residual words hold 16 samples of a block in raster order, sign-extended to 16 bits, sample i at word ``i / 16``, slot ``i mod 16`` (bits ``[16s+15:16s]``). The intermediate and coefficient buffers hold 4x4 tiles or row pairs as below. Every memory is written a whole word at a time, because the SRAMs have no write mask.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Instance
     - Layout
     - Use
   * - ``u_fwd_buf0``
     - residual words
     - Unit residuals. A unit of up to 512 samples uses half 0 or 1 (words 0 to 31, 32 to 63), alternating by unit. A 32x32 unit uses all 64 words
   * - ``u_fwd_buf1``
     - row pairs
     - Forward rows to forward columns. Word ``p (W/8) + o`` (at least one word a pair) holds row p, columns 8o to 8o+7 in slots 0 to 7, and row H-1-p, same columns, in slots 8 to 15. For W = 4 slots 4 to 7 and 12 to 15 are unused
   * - ``u_inv_buf0``
     - 4x4 tiles
     - Coefficients, from forward columns to inverse columns, rewritten in place by LFNST and by the quantizer with dequantized values. Tile (tx, ty) at word ``base + ty (W/4) + tx``, slot ``4y + x``. Trials of up to 256 coefficients use four regions of 16 words by trial number modulo 4. A larger trial uses the whole memory. During an ISP trial, coefficients use words 0 to 15 and the sub-partition's residual words 48 to 63
   * - ``u_inv_buf1``
     - 4x4 tiles
     - Inverse columns to inverse rows
   * - ``u_rec_h0``/``u_rec_h1``, ``u_rec_v0``/``u_rec_v1``
     - beats
     - Reconstruction banks 0 and 1. Word b of a bank is the trial's beat b, bits 63:0 in the ``_0`` macro and bits 79:64 in the low 16 bits of the ``_1`` macro. One bank holds the best trial, the other the current one
   * - ``u_lvl0``, ``u_lvl1``
     - level rows
     - Level store, 512 words of four 16-bit levels, word ``base + 4 g + r`` for row r of group g (raster over the block, then sub-partition after sub-partition). Four slots of 128 words, slot = word bits 8:7. A 32x32 trial takes two slots of one macro
   * - ``u_lfnst``
     - table
     - LFNST kernels, see Interface of the intra trial unit, section LFNST table

Lane array
----------

The 32 lanes form four groups of eight. In every cycle each lane multiplies a 17-bit value by an 8-bit coefficient and adds to its 32-bit accumulator. A pass is a sequence of rounds. In a round, each lane computes one output of one line (a row or a column), over P products, and all lanes run in step. The round lasts ``max(P, 4)`` cycles. Group g sees the same inputs g cycles after group 0, so the four groups finish one cycle apart and each group's eight results form one beat. The next round, of the same pass or of the next one, starts in the cycle after the last product, so passes follow each other without a gap when their inputs are ready.

.. list-table::
   :header-rows: 1
   :widths: 8 18 16 16 42

   * - Pass
     - Reads, writes
     - Lines x outputs
     - P
     - Notes
   * - F1
     - residual, ``u_fwd_buf1``
     - 32/W rows x W
     - W/2 (DCT-2), W
     - The round's 32 samples are read into a line register ahead of the round (two words). Rows are taken in pairs p, H-1-p so that each round fills whole row-pair words (for W = 32 a pair takes two rounds)
   * - F2
     - ``u_fwd_buf1``, ``u_inv_buf0``
     - 4 columns x 8 rows (H = 4: min(8, W) columns x 4)
     - H/2, H
     - One row-pair word a cycle feeds x[j] and x[H-1-j]. Each round writes two tiles
   * - F3
     - ``u_inv_buf0``, ``u_lfnst``
     - 16 outputs x 2 column halves
     - n/2
     - Lane (i, h) adds ``K[i][2w+h] v[2w+h]`` in cycle w. y[i] sums the two halves
   * - I0
     - ``u_inv_buf0``, ``u_lfnst``
     - 2 columns x 16 products
     - 1 a column pair
     - Lanes form ``K[i][2w+h] y'[i]``, two 16-input adder trees give z[2w], z[2w+1]
   * - I1
     - ``u_inv_buf0``, ``u_inv_buf1``
     - 4 columns x 8 rows (H = 4: min(8, W) columns x 4)
     - H/2, H
     - For DCT-2 half the lanes form E and half O, and a butterfly after the round gives rows r and H-1-r
   * - I2
     - ``u_inv_buf1``, to ``recon``
     - 32/W rows x W
     - W
     - Line register as in F1. Outputs leave in raster order, one beat a cycle

Coefficients are generated per output by a phase counter and the fold functions above, so no matrix is stored. LFNST coefficients come from ``u_lfnst``, one word a cycle in F3 and I0.

The array can stall only when ``recon`` cannot take an I2 beat, and then all lanes and feeders hold. SRAM read data is captured in the cycle after the read whatever the stall, because the kit's models drive X on ``rd_out`` after a cycle without ``ce_in``.

Schedule
--------

The lane array runs one pass at a time. A trial's passes run in the order F1, F2, (F3), quantization, (I0), I1, I2, and a pass may start only when the pass before it in the same trial has written its last output. ``trial_seq`` picks the next pass while the current one is in its last round, in this order of preference:

1. F2 or F3 of the trial whose previous pass has completed.
2. I2 of the trial whose I1 has completed.
3. I1 or I0 of the oldest trial whose quantization has completed.
4. F1 of the next trial, when its residual is stored and a coefficient region is free. At most three trials of up to 256 coefficients hold coefficients at once. A larger trial, or an ISP trial, starts only when no other trial holds coefficients.

``u_fwd_buf1`` and ``u_inv_buf1`` hold one block each, so F1 of a trial also waits until the previous trial's F2 has completed, and I1 until the previous trial's I2 has completed. I0 of a trial waits until the previous trial's I2 has been issued.

The quantizer takes one trial at a time in order, once its forward passes are done and a level slot is free. A 32x32 trial is quantized only after the trial before it has been decided. ``recon`` takes trials in order and decides each one when its last beat has been reconstructed.

For a stream of 16x16 DST-7 trials the rule settles into the period F1(t+2), I1(t), F2(t+2), I2(t). Each pass has 16 lines x 16 outputs x 16 products over 32 lanes, 128 cycles, so a trial takes 512 cycles and 16,384 lane-cycles. The quantizer then has 768 cycles, from the end of F2(t) to the start of I1(t), and needs about 310 cycles for 16 groups of 17 cycles plus its pipeline and traceback.

A 32x32 DCT-2 trial runs alone and takes about 3,700 cycles. F1 and F2 take 512 cycles each (P = 16), quantization 64 x 17 cycles plus about 40, I1 512 and I2 1,024 (P = 32). The next unit's residual can only be stored after the last trial's reconstruction, which takes another 128 cycles. One 32x32 trial a unit therefore fits the 4,096-cycle share of a 32x32 unit of a 1080p120 stream at four cycles a sample.

Units below 16x16 take longer than their real-time share of four cycles a sample, because each trial pays its pass handovers, the quantizer's pipeline and the reconstruction latency whatever its size. The bench run ``test=unit32,small_units`` streams units at full rate and measured these cycles a unit on the RTL of commit 6608e24:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Unit
     - Share at 4 cycles a sample
     - One trial (DCT-2)
     - Two trials (DCT-2, implicit MTS)
   * - 4x4
     - 64
     - 76.5
     - 110
   * - 8x8
     - 256
     - 118
     - 212

An encoder that sends many 4x4 units therefore needs the time that larger units leave over.

The ISP turnaround runs from the last residual beat of a sub-partition in to its last returned beat out. It is the sum of the sub-partition's four pass times, the quantizer's 17 cycles a group, and at most 128 cycles of pipeline, memory and handover latency. That latency covers the residual write, four pass handovers of about 10 cycles each, about 38 cycles of quantizer pipeline and traceback, and the 3-cycle output path. For a 16x4 sub-partition this gives 32 + 8 + 68 + 8 + 32 + 128 = 276 cycles.

The last I2 beat of a sub-partition reaches ``rec_data`` at most 4 cycles after the lanes produce it: one cycle to register the lane result, one to add the prediction and clip, one to register ``rec_data``.

Size
----

The requirements estimate about 50,000 cells at 32 lanes and accept 24 to 48 lanes once synthesis gives the area. The RTL elaborates only at 32 lanes. The lane pooling that other counts need (Design review, row B1) is not built, so ``xform_array`` asserts ``LANES == 32``. The count nearest the estimate, 24 lanes, therefore cannot be built from this RTL.

The frozen RTL synthesizes to 134,066 standard cells in the flow's flat synthesis, 127,051 without buffers and tie cells. The estimate does not hold at 32 lanes, because the lanes alone take about 43,500 cells. Each lane has a 17 x 8 multiplier, a 32-bit accumulator, its coefficient fold logic and its phase counter, about 1,360 cells, and the feeders that give every lane its own operand take another 11,000. The quantizer's branch metrics, computed ahead for every context value (Design review, row B5), and the reconstruction unit's add, clip and SSE datapath for eight samples a beat take most of the rest.

The table counts cells by unit in a synthesis of the frozen RTL with the units kept apart (``make unit-cells``, run record 14). It maps as the flow does but keeps the hierarchy, so it has 144,727 cells, 8.0% more than the flat synthesis, in which constants and shared logic merge across units.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Cells
     - Without buffers
     - Share
   * - Lane array (``xform_array``)
     - 85,284
     - 81,141
     - 58.9%
   * - of which the 32 lanes
     - 44,761
     - 43,501
     -
   * - of which the feeders
     - 12,264
     - 11,133
     -
   * - of which collection, butterfly, LFNST adder trees, scheduler and control
     - 28,259
     - 26,507
     -
   * - Quantizer (``dep_quant``)
     - 28,566
     - 27,338
     - 19.7%
   * - Reconstruction (``recon``)
     - 15,751
     - 15,059
     - 10.9%
   * - Sequencer and residual intake (``trial_seq``)
     - 8,792
     - 8,114
     - 6.1%
   * - Register file (``axil_regs``)
     - 2,761
     - 2,609
     - 1.9%
   * - SRAM arbiters (``sram_arbiter``)
     - 3,558
     - 3,206
     - 2.5%
   * - Total, with 15 cells at the top level
     - 144,727
     - 137,482
     -

At 24 lanes the lanes would take about 33,000 cells, and the flat design, with every other unit unchanged, about 123,000, still 2.5 times the estimate. The size remains open against the estimate but lies within the sign-off size bar of 1.5 times the ceiling of 100,000 cells. Nothing was padded and no function was cut to approach it.

Floorplan
---------

The outline comes from synthesis at a starting utilization of 52%, cells and macros over the core. The frozen scan netlist has 17,625 um2 of cells and the eleven macros 11,867 um2. The aspect is 1.28, wide rather than tall so that the M7 straps that feed the grid are short. Rounded to the row and track grid, that gives a core of 269.460 x 211.140 um inside a 2.16 um margin, a die of 273.780 x 215.460 um (58,989 um2) and 51.8% utilization at the floorplan (run record 10). This outline is frozen, and the flow sets this core from its settings (``CORE_WIDTH``, ``CORE_HEIGHT``) instead of sizing it again from the cell area. The cell area is 2.5 times the 7,000 um2 first estimated, because the design has 2.7 times the cells that were planned (see Size).

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Macros
     - Orientation
     - Position and reason
   * - ``u_fwd_buf0``, ``u_inv_buf0``
     - R0
     - Outer column flush with the east edge, forward buffer north and inverse buffer south, pins facing west into the lane array channel. The 4 mW macros lie against the north and south feed edges
   * - ``u_fwd_buf1``, ``u_inv_buf1``
     - MY
     - Inner column 32 um west of the outer one, pins facing east into the same channel
   * - ``u_lfnst``
     - MY
     - Centred on the inner column's middle gap, with a 12 um strip of cells for its read registers between it and the column
   * - ``u_rec_*``
     - R0, MY
     - North-west, in back-to-back pairs, between the add and clip stage and the ``prd_`` and ``rec_`` pins
   * - ``u_lvl0``, ``u_lvl1``
     - R0, MY
     - South-west, flush with the south edge, between the quantizer and the ``lvl_`` pins

Macros keep a 2 um halo and lie on the 2.16 um row grid. The west edge carries 377 pins on M4 at a 0.48 um pitch in the frozen order given in Interface of the intra trial unit, section Ports. The south edge carries 133 pins on M5 at a 0.72 um pitch between the south macros: clocks, resets, the register port and scan.

The grid has M1 and M2 follow-pin rails, M5 straps running unbroken from the north edge to the south edge over the macros, M6 straps and M7 straps, with a macro grid on the macros' M4 supply pins. An M6 and M7 ring runs inside the core edge, and the M5 straps end on it, so that the M7 straps' feed points reach every M5 strap within a few microns of the edge. The rows are cut around the macro halos before the grid is built, so the rails stop short of the SRAMs. The 61 VDD and 61 VSS M7 straps end on the north and south edges, and those ends are the block's only supply pins.

The grid was sized on the first routed drop. At the workload's power without the SRAMs' placeholder Liberty power (about 80 mW, or 115 mA at 0.7 V), a strap fed from both ends drops I x R / 8 at its middle, so the north-to-south resistance per net must stay near 1.2 ohm. M7 can hold at most 25% of its tracks, and its widest legal strap is 0.544 um, so M5 carries the rest.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Layer
     - Strap, pitch
     - Share
     - Role
   * - M5
     - 0.984 um, 4.8 um
     - 20.5% of the width per net
     - North to south, in parallel with M7
   * - M6
     - 0.544 um, 5.376 um
     - 22.2% of the tracks
     - Joins M5 and M7
   * - M7
     - 0.544 um, 4.416 um
     - 24.3% of the tracks
     - North to south, supply pins at both ends

The via stacks from the rails to M5 are four cuts wide, and V6 arrays use a 0.08 um cut pitch, which keeps the 45 nm via spacing.

The timing budget at SS is the 1,000 ps period less 30 ps of setup uncertainty and about 75 ps of flop clock-to-output and setup. The 5% late derate is taken from the rest, which leaves about 850 ps of logic between flops. SRAM outputs are registered before use, because their 218 ps clock-to-output, with the 10% derate of a typical-only view, leaves too little time behind them.

Unit interfaces
---------------

The job descriptor ``job_t`` in ``intra_trial_pkg`` describes one transform block: a trial, or one sub-partition of an ISP trial. ``trial_seq`` fills it, and ``xform_array``, ``dep_quant`` and ``recon`` take their own copies through valid/ready handshakes. Completion is a one-cycle ``done`` pulse with the job's sequence number.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - From, to
     - Signals
   * - ``trial_seq`` to ``xform_array``
     - ``pass_valid``, ``pass_ready``, ``pass_kind`` (F1, F2, F3, I0, I1, I2), ``pass_job``. ``pass_ready`` is high while the array can take the next pass, from the last round of the current one. ``pass_done`` pulses with ``pass_done_kind`` and ``pass_done_seq`` when the pass's last output is written (I2: handed to ``recon``)
   * - ``xform_array`` to ``recon``
     - ``xf_valid``, ``xf_ready``, ``xf_data[127:0]``. Each transfer carries one I2 beat of eight 16-bit inverse outputs in raster order
   * - ``trial_seq`` to ``dep_quant``
     - ``q_valid``, ``q_ready``, ``q_job``. ``q_done`` pulses with ``q_done_seq`` and ``q_done_rate[19:0]`` when the dequantized coefficients and levels are written
   * - ``trial_seq`` to ``recon``
     - ``r_valid``, ``r_ready``, ``r_job``, ``r_rate[19:0]``, in trial order, rejected trials included. ``r_done`` pulses with ``r_done_seq`` when the job's last beat is reconstructed and, for a trial's last job, decided. ``free_valid`` with ``free_slots[3:0]`` returns level slots
   * - ``recon`` to ``dep_quant``
     - ``emit_valid``, ``emit_ready``, ``emit`` (level base, unit size, ISP split, tag, no-winner) starts a unit's level output. ``emit_done`` pulses at its last beat
   * - ``axil_regs`` to the core
     - ``lambda_t``, ``lambda_j``, ``rate_sig``, ``rate_gt1`` (aclk registers, read directly), ``table_ready``, ``credit_error_clear``, and the table write port into ``u_lfnst``'s arbiter

Every memory client drives ``req``, ``we``, ``addr`` and ``wdata`` and gets ``gnt`` in the same cycle. Read data appears on ``rdata`` in the cycle after the grant, and the client registers it there. ``xform_array`` has the highest priority on every memory it shares, then ``recon``, ``dep_quant`` and ``res_intake``. Writes into ``u_inv_buf0`` and ``u_inv_buf1`` reach the macro one cycle after their grant, from a register at the macro pins, and no read is granted in that cycle. A read granted after a write therefore sees the written word, and the clients see grants and read data in the same cycles as on the other memories. ``xform_array`` holds its own reads of these two memories in that cycle, because it never waits for a grant.

Clocks, resets and crossings
----------------------------

``aclk`` rises on every second rising edge of ``clk``, and both are timed together, so every crossing is a timed path of one ``clk`` period. The ``clk`` logic reads the configuration registers directly. A write while trials run takes effect from any coefficient on, which Interface of the intra trial unit, section Where requests meet, allows. Events cross as toggles. The sender flips its toggle, and the receiver acts once when its copy differs, then copies it. An ``aclk`` level seen by ``clk`` for two cycles therefore acts once, and a ``clk`` event cannot be missed by ``aclk``. While either domain is in reset, each receiver loads its copy from the sender's toggle, so that a reset of one side neither fires nor repeats an event. The table write is a request toggle from ``aclk`` with the staged word held until an acknowledge toggle returns with OKAY or SLVERR. The ``clk`` side answers every request exactly once. A request that arrives during ``rst_n``, or that still waits for the table when ``rst_n`` is seen, is answered SLVERR, and a word that the table takes is answered OKAY even at an edge that samples ``rst_n`` low. The acknowledge toggle therefore resets with ``aresetn`` and not with ``rst_n``, and its ``aclk`` receiver is held only during ``aresetn``.

Clock gates are enabled per group: the lanes stop while the array is idle or stalled, the quantizer's survivor window while the trellis is idle, and the staged table word between loads.

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 200 MHz and ``scan_en`` is high, so every clock gate is open and the eight chains shift. Sign-off holds ``scan_en`` low in ``func`` and leaves it free in ``shift``, so its paths to every SE pin and clock gate are timed where it changes, and the flow delays it at its pin for their hold. The RTL carries ``scan_in`` and ``scan_out`` with ``scan_out`` tied low. The flow swaps flops for scan flops and stitches the chains by location, with the ``aclk`` flops on a chain of their own.

Clock tree and scan chains
--------------------------

The ``clk`` tree is built of BUFx8 and BUFx12 buffers with M5 wire parasitics. The eleven SRAM clock pins are taken off before the tree is built and each is then connected to the leaf net of the register tree whose driver lies nearest its pin, so that the SRAMs are clocked with their registers rather than early on a tree of their own. The 23 clock gates are cells of the design, and the tree continues below each of them. The ``aclk`` tree is then brought to the ``clk`` tree's mean insertion delay by BUFx12 buffers in series at its root, since every crossing between the two clocks is a timed path. Clock routes use M4 to M7.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock tree at SS, routed (``make own-clock-tree``, run record 14)
     - ``clk``
     - ``aclk``
   * - Registers
     - 16,155 and 11 SRAMs
     - 535
   * - Clock gates
     - 22
     - 1
   * - Mean insertion delay at the registers, early and late
     - 425.7 ps, 487.9 ps
     - 428.8 ps, 486.8 ps
   * - Register skew, late
     - 149.0 ps
     - 103.5 ps

The flow stitches eight chains after placement. The ``clk`` flops are ordered by clock branch, with the flops behind each clock gate kept together, and within a branch in a serpentine over 20 um strips. They are then cut into seven chains of equal length (``scan_in[6:0]`` to ``scan_out[6:0]``). The 535 ``aclk`` flops form chain 7. No chain changes clock, so no chain needs a lockup latch, and no chain ends on a register that receives a toggle from the other clock. Every scan flop (SDFHx) has only an inverted output, so each chain inverts its data at every flop. The chain list is written beside the netlist for the shift simulation.

