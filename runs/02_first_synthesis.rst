First full synthesis and the lane count
=======================================

The whole RTL was synthesized flat by the flow's first stage (``make flow-synth``: yosys with ``read_slang``, ASAP7 LVT with SLVT allowed, abc at a 1,000 ps target) at commit 5c99bc7, with ``LANES`` at 32.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Value
     - Plan
   * - Standard cells, all
     - 114,195
     -
   * - Buffers (``BUFx*``) and ties
     - 7,552
     -
   * - Cells, buffers and ties apart
     - 106,643
     - about 50,000
   * - Cell area
     - 14,451 um2
     - about 7,000 um2
   * - Macro area
     - 11,866 um2
     - 11,865 um2

A synthesis that kept the hierarchy (same RTL, abc on each module) gave the share of each unit in cell area: lane array 9,370 um2 (58%), quantizer 3,450 um2, reconstruction 1,930 um2, sequencer 1,090 um2, register file 356 um2. Of the lane array, the 32 lanes take about 43,000 cells (a radix-4 Booth 17x8 multiplier of 537 cells, about 610 cells of accumulator and phase logic, and a coefficient table of about 200 cells each), and the feeders, output assembly and LFNST adder trees the rest.

Only ``LANES`` = 32 was synthesized. The lane array organizes every round for 32 lanes (for example 2 rows x 16 outputs for a 16-point pass), and the pooling that other counts would need to meet the 16,384 lane-cycle budget is not built (review row B1). At 24 lanes the lanes would shrink by about 11,000 cells, which still leaves about 96,000. No count in 24 to 48 comes near 50,000, so ``LANES`` stays at 32, and the count is about 2.1 times the plan's estimate. Function was neither padded nor cut. The outline follows from this count at 52% starting utilization (see the placement record).

The locked ceiling of 100,000 cells is the specification's planned 50,000 doubled. The sign-off ``size`` check allows 1.5 times the ceiling, buffers and ties aside, so 106,643 passes it, but it is over the ceiling itself, and this is listed as open.
