RTL timing fixes and delay-oriented mapping
===========================================

Placement of commit 602a216 missed the -50 ps gate by 176 ps. The synthesized netlist of that commit, timed at SS with no wires (``openroad`` on ``1_synth.v`` with the functional SDC, ``scan_en`` held), already had a WNS of -77.8 ps and 3,130 endpoints with less than +150 ps, which is about what placement adds. Flops were unnamed in that netlist, so synthesis now runs ``splitnets`` and ``rename -wire -suffix _reg`` on the flops before mapping them, and the paths could be read by register.

Two causes stood out:

* High-fanout control registers driving wide datapaths: ``acc_shift`` into all 32 accumulators (377 endpoints), ``token`` into the post stage and beat queue (about 600), ``multiply_tile`` into the multiplier operand select (282), and the scheduler state ``current`` decoded straight into the SRAM write-data muxes (about 800).
* Carry chains: every 32-bit add came out as a ripple carry of ``MAJ`` and ``OA`` cells, about 870 ps on its own at SS, although synthesis maps its adders to Han-Carlson prefix trees. ABC's default script maps for area under its delay target, judges that target met with its wire-free model, and rebuilds the ripple. Its result did not change between targets of 550, 750 and 1,100 ps.

Fixes (commit 485a62b for the RTL, 5c043c5 for the flow):

* Scheduler requests leave from an issue register. Each lane and post lane has its own copy of its selects, kept apart with ``(* keep *)`` on the ``always_ff``. The accumulator round constant is registered per group. ``recon`` splits its square sum, SSE and cost adds, and the dequantizer its scale add. ``u_fwd_buf0`` takes its write data from the intake register, its only writer.
* ABC runs a delay-oriented script (``strash; dch; map -D; topo; stime; buffer; upsize; dnsize``) in place of the default one.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Netlist at SS, no wires
     - before
     - RTL fixes
     - RTL fixes and delay mapping
   * - WNS
     - -77.8 ps
     - +50.7 ps
     - +217.5 ps
   * - Endpoints under +150 ps
     - 3,130
     - 955
     - 0
   * - Standard cells (buffers and ties apart)
     - 115,564 (107,951)
     - 117,616
     - 131,164 (124,276)
   * - Area with macros
     - 26,410 um2
     - 26,662 um2
     - 27,437 um2
   * - SLVT share
     - 10.5%
     -
     - 10.7%

The delay mapper's target mattered here: 750 ps gave +213 ps with 157,704 cells, 900 ps +199 ps with 156,406, and 1,100 ps +217 ps with 131,164, so the flow uses 1,100 ps (``SYNTH_CLOCK_PS``). The sign-off command lets the synthesized netlist hold 1.5 times the specification's 100,000 cells, buffers and ties apart, and 124,276 is within that. The count is still 2.5 times the planned 50,000.

The bench passed 12 of 12 runs on the fixed RTL, with ``trial_cycles`` 503.07 at 32 lanes, ``unit32_cycles`` 3,894 (3,889 before) and ``isp_turnaround_max`` 889 (885 before, the limit of that sub-partition is 912). Mutants of seed 1 were caught 30 of 30 and 18 of 20 (control), and coverage reached 99.6% of lines and 99.1% of branches. Two control mutants survive: one lets ``u_fwd_buf0`` be read on other passes' reads, which costs only bandwidth, and one holds the trellis ``advance`` for ``staged``. The first is caught by a new check in the lane array's unit test, which the mutant stage does not run.
