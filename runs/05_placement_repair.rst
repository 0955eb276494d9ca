Placement with prefix adders and setup repair
=============================================

The first placement missed its -50 ps gate by 223 ps, and its worst paths were carry chains. Two runs tried the fixes that the paths pointed to, on the RTL of commit 7f44da0, both with a setup repair added after detailed placement:

* exp1: carry chains mapped to Han-Carlson prefix adders and abc mapping for 750 ps.
* exp2: prefix adders with abc at 1,000 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure at SS, func
     - first placement
     - exp1
     - exp2
   * - WNS before repair
     - -272.8 ps
     - -264.3 ps
     - -312.3 ps
   * - TNS before repair
     - -266.8 ns
     - -100.9 ns
     - -206.3 ns
   * - WNS after repair
     -
     - -199.9 ps
     - -213.3 ps
   * - TNS after repair
     -
     - -43.2 ns
     - -67.5 ns
   * - Global route overflow (read only)
     - 0
     - 0
     - 0

The repair ends with ``RSZ-0062 Unable to repair all setup violations``. exp1's settings went into the flow (commit 602a216). Of its 383 endpoints worse than -50 ps, 92 are the lanes' multiplier product registers and 67 the output stage's butterfly sums (``u_xform/u_post/combined``); the rest are unnamed. The worst path still shows a ripple of 24 ``MAJx2`` and ``AO221`` cells in the 32-bit butterfly sum: abc rebuilds a ripple carry where its own wire-free delay model sees slack, and the placed wires then take that slack away. The next fix belongs in the RTL: a register between the lanes' products and their accumulation, and the butterfly sum split over two cycles, both inside the lane array's latency budget.

The IR estimate of ``make flow-ir`` on exp1, at TT (0.70 V) with OpenSTA's default activity, gave 233 mW (170 mW of it combinational, 31 mW of macros at the specification's figures) and a worst drop of 94.7 mV on VDD (13.5%) and 92.0 mV on VSS (13.1%), fed only at the M7 strap ends. The limit is 2.5%. The default activity is not the workload's, so this is an estimate, but even at the plan's 80 mA the grid drops about 21 mV against 17.5 mV. The grid therefore needs to be sized again on the workload's power once the netlist runs the bench: wider M5 and M7 straps up to the 25% track share, and the grid's resistance roughly a fifth of today's if the power stays near this figure.

Grid share on exp1 (``scripts/grid_share.py``): M6 11.3%, M7 22.1% of track length. SLVT share (``scripts/slvt_share.py``): 9,070 of 128,567 cells, 7.1%.
