Integration notes
=================

These notes are for the chip team that places ``intra_trial`` beside the intra predictor and the entropy coder of one encoder core. The ports and their protocols are in Interface of the intra trial unit.

Placement and pins
------------------

The block is a flat hard macro. Every signal pin of the data interfaces is on the west edge, on M4, in the order of the interface document's port table, north to south. The intra predictor is meant to abut that edge, and the entropy coder sits across a channel. The register port, both clocks, both resets and the scan pins are on the south edge. Supply enters only at the ends of the M7 straps on the north and south edges. Nothing is routed on M8 or M9, and the block carries no shape on M8, M9, V7 or V8, so the chip's reduced stack can pass over it.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``aclk`` at 500 MHz from the same source, with the rising edge of ``aclk`` on every second rising edge of ``clk``. The block times every path between them as a one-period ``clk`` path, so the two clocks must be balanced at the block's pins to within the skew that the chip's clock plan allows for a synchronous 2:1 pair. There are no synchronizers and no asynchronous clocks.

``rst_n`` and ``aresetn`` are synchronous and active low, and must come from the reset controller already aligned to their clocks. Hold each for at least 4 ``clk`` cycles.

Timing budgets at the pins
--------------------------

The block meets its timing with these external delays, measured from the mean clock arrival at its port registers, at the slow corner (SS, 0.63 V, 100 C). Every port is registered next to its pins.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Outside delay
     - Neighbour
   * - ``cmd_``, ``res_``, ``prd_`` inputs, ``rec_`` outputs
     - 400 ps
     - Intra predictor, abutting
   * - ``lvl_``
     - 500 ps
     - Entropy coder, across a channel
   * - ``s_axi_*``, ``aresetn``
     - 1.0 ns of the 2.0 ns ``aclk`` period
     - Register bus
   * - Other ports
     - 500 ps
     -

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. The ``aclk`` flops have a chain of their own. In shift mode both clocks run at 200 MHz with ``scan_en`` high, which also opens every clock gate. In functional mode ``scan_en`` must be held low.

Power
-----

The static IR-drop limit of the block is 2.5% of the supply on each rail, with the SRAMs at 4 mW for each 64x256, 1.5 mW for each 128x64, 2 mW for each 256x64 and 3 mW for the 256x256. In a hierarchy the drops of the levels add, so the chip's grid must leave the block its share.
