First placement of the full design
==================================

The flow ran from a clean build through timing-driven placement on the real RTL (flow at commit a7f84e1, 8 threads). Stage times were 142 s for synthesis, 11 s for the scan swap, 11 s for floorplan and grid, and 1,457 s for placement, most of it the placer's own repair pass on 129,080 cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Value
   * - Die, core
     - 265.7 x 209.0 um, 261.4 x 204.7 um
   * - Utilization at the floorplan
     - 51.9%
   * - Cells after placement
     - 129,080
   * - Setup WNS, TNS at SS, func, ideal clocks
     - -272.8 ps, -266.8 ns
   * - Global route overflow (congestion read only)
     - 0 on every layer, 26% usage, M2 and M3 at 38 to 39%
   * - SLVT share
     - 4.3%
   * - M6, M7 track share of the grid
     - 11.6%, 22.1%
   * - IR drop estimate, VDD
     - 85.6 mV (13.6%) at 203 mW

The placed timing misses the -50 ps gate of this stage. The 400 worst endpoints end in the lane array: 88 in the lanes' multiplier product registers, 44 in the output stage's combined values, 17 in the feeder, and the rest in adders whose carries were mapped as ripple chains. With ``scan_en`` free the placer chased the scan-enable fanout of 15,050 flops and reached only -400 ps, so placement now times the functional mode with ``scan_en`` held low, and releases it before ``repair_design`` so that its net is still buffered.

The IR figure is an estimate, not the sign-off analysis: OpenSTA's default activity at SS (203 mW, against the 80 mA the plan assumed), the specification's SRAM powers, and feeds only at the M7 strap ends. Scaled to the plan's 80 mA it is about 21 mV against 17.5 mV, so the grid needs more metal on M5 or M7 once the workload's power is known.

Not run at this stage: clock tree, hold, the fast corner, routing.
