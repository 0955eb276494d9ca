Placement with prefix adders and setup repair
=============================================

The first placement missed its -50 ps gate by 223 ps, and its worst paths were carry chains. Three runs tried the fixes that the paths pointed to, on the RTL of commit 7f44da0, all with a setup repair added after detailed placement:

* exp1: carry chains mapped to Han-Carlson prefix adders and abc mapping for 750 ps.
* exp2: prefix adders with abc at 1,000 ps.
* exp3: as exp1, with the prefix adders given to synthesis as an extra map, so that they also cover adders that synthesis builds later. This is the flow of commit 602a216.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure at SS, func
     - first placement
     - exp1
     - exp2
     - exp3
   * - WNS before repair
     - -272.8 ps
     - -264.3 ps
     - -312.3 ps
     - -332.8 ps
   * - TNS before repair
     - -266.8 ns
     - -100.9 ns
     - -206.3 ns
     -
   * - WNS after repair
     -
     - -199.9 ps
     - -213.3 ps
     - -225.8 ps
   * - TNS after repair
     -
     - -43.2 ns
     - -67.5 ns
     - -69.2 ns
   * - Global route overflow (read only)
     - 0
     - 0
     - 0
     - 0

The repair ends with ``RSZ-0062 Unable to repair all setup violations``. The extra map of exp3 did not remove the ripple carries it was meant to catch, and exp3 came out 26 ps worse than exp1, within what placement alone moves. Of exp1's 383 endpoints worse than -50 ps, 92 are the lanes' multiplier product registers and 67 the output stage's butterfly sums (``u_xform/u_post/combined``); the rest are unnamed. The worst path still shows a ripple of 24 ``MAJx2`` and ``AO221`` cells in the 32-bit butterfly sum: abc rebuilds a ripple carry where its own wire-free delay model sees slack, and the placed wires then take that slack away. The next fix belongs in the RTL: a register between the lanes' products and their accumulation, and the butterfly sum split over two cycles, both inside the lane array's latency budget.

The IR estimate (``flow/scripts/ir_estimate.tcl``) on exp3, at TT (0.70 V) with OpenSTA's default activity, gave 237 mW (about 170 mW of it combinational, 31 mW of macros at the specification's figures) and a worst drop of 89.3 mV on VDD (12.8%) and 86.2 mV on VSS (12.3%), fed only at the M7 strap ends. exp1 gave 13.5% and 13.1%. The limit is 2.5%. The default activity is not the workload's, so this is an estimate, but even at the plan's 80 mA the grid drops about 21 mV against 17.5 mV. The grid therefore needs to be sized again on the workload's power once the netlist runs the bench: wider M5 and M7 straps up to the 25% track share, and the grid's resistance roughly a fifth of today's if the power stays near this figure.

Grid share on exp3 (``scripts/grid_share.py``): M6 11.3%, M7 22.1% of track length. SLVT share (``scripts/slvt_share.py``): 9,002 of 130,144 cells, 6.9%.
