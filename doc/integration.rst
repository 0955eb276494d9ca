Integration notes
=================

``intra_trial`` is a flat hard block of 273.780 x 215.460 um on ASAP7 with M8, M9, V7 and V8 removed. It is placed in an encoder core, with the intra predictor abutting its west edge and the entropy coder across a channel. These notes give you what you need to place, time, power and stream it. The ports and their protocols are in Interface of the intra trial unit. The figures are those of run record 19, which rebuilt the block from the RTL at commit a6356a6 and ran every check named here. Run records 14 and 15 describe the clock, trellis and view checks.

Views
-----

``make flow-views`` writes the hand-off set to ``build/flow/views/`` from the final database. Each timing model and each corner of the hand-off constraints is written in an OpenROAD session of its own, because a session with several corners loaded mixes their clock arrivals.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - File
     - Contents
     - Corner and mode
   * - ``intra_trial.gds``
     - Layout, streamed with the kit's layer map. The eleven SRAMs are empty cells (see `SRAMs`_)
     -
   * - ``intra_trial.lef``
     - Abstract: outline, signal pins in the frozen order, 122 VDD and 122 VSS pins on M7, obstructions on M1 to M7
     -
   * - ``intra_trial.v``
     - Final netlist with the scan chains, and with the filler, tap and decap cells
     -
   * - ``intra_trial.spef``
     - Parasitics of the final routing. The kit has one set of RC rules, so the same file serves every corner
     - SS, TT, FF
   * - ``intra_trial_func_{ss,tt,ff}.lib``
     - Timing models of the functional mode
     - ``func`` at SS, TT, FF
   * - ``intra_trial_shift_{ss,tt,ff}.lib``
     - Timing models of the shift mode
     - ``shift`` at SS, TT, FF
   * - ``intra_trial_func_{ss,tt,ff}.sdc``, ``intra_trial_shift_{ss,tt,ff}.sdc``
     - Stand-alone constraints with the port budgets resolved to numbers for that corner (see `Constraints`_)
     - one mode and corner each
   * - ``derive_stack.py``
     - The script that derives the reduced stack from the installed kit
     -

The corners are the kit's: SS at 0.63 V and 100 C, TT at 0.7 V and 25 C, FF at 0.77 V and 0 C. ``make own-lef`` checks the abstract, netlist and GDS against the final database. ``make own-timing-views`` checks the models against the block and the hand-off constraints against sign-off (see Verification of the intra trial unit, section Checks on the layout and the views).

The timing models are nominal. Each holds the block's clock insertion delay inside its arcs, so you time it with ideal clocks at the block's pins. Each clocked output has two clock-to-output arcs, from the longest path for setup and from the shortest for hold, and the second carries ``sdf_cond : "1'b1"`` so that OpenSTA keeps the two apart. Other timers may merge them, and an SDF written from the model carries that condition. The input setup and hold checks are single values without derates. When you time the chip, apply your on-chip variation derates to the model's clock-to-output arcs as cell delays, and add a margin of your own to the block's input checks, because a derate never reaches a check arc. Timed nominal at every corner, the models agree with the block's netlist and parasitics within 0.5 ps on every port group.

Placement and pins
------------------

Every data pin is on the west edge, on M4, north to south in the order of the port table in Interface of the intra trial unit, section Ports. That order is the intra predictor's port list followed by the entropy coder's, and it is frozen. ``flow/pins/pin_order.py`` places the pins from it. The register port, both clocks, both resets and the scan pins are on the south edge, on M5, between the level stores and the inverse transpose buffers.

The block has no shape on M8, M9, V7 or V8 and routes no signal above M7. The abstract blocks M1 to M7 over the whole outline except the pins, and the reduced stack has no layer above M7 for signals, so chip routes must go around the block.

Clocks
------

``clk`` runs at 1.0 GHz and ``aclk`` at 500 MHz. The rising edge of ``aclk`` must coincide with every second rising edge of ``clk``, and both must come from one source, because every path between them is timed as a path of one ``clk`` period. Events cross between the two clocks as toggles on these timed paths, and no crossing relies on a synchronizer.

The block was closed with a BUFx2_ASAP7_75t_R driving each clock pin. That gives a rising slew of 24.3 ps at ``clk`` and 15.1 ps at ``aclk`` at SS (16.1 ps and 10.1 ps at TT, 12.1 ps and 7.6 ps at FF). The pin capacitance is 2.5 fF at ``clk``, which drives a BUFx16f, and 1.2 fF at ``aclk``.

The table gives the insertion delay from each clock pin to the block's registers, with the 5% derates of the sign-off constraints (early, late). The ``aclk`` tree is balanced to the ``clk`` tree at its root. The ``aclk`` registers are clocked 8 to 12 ps earlier than the ``clk`` registers on average (late means at SS, TT and FF).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``clk`` registers (16,178), mean early and late, skew
     - ``aclk`` registers (535), mean early and late, skew
     - ``clk`` SRAM clock pins (11), mean early and late
   * - SS
     - 427.0 ps, 489.8 ps, 121.0 ps
     - 424.2 ps, 481.7 ps, 38.7 ps
     - 450.4 ps, 514.7 ps
   * - TT
     - 328.0 ps, 375.3 ps, 106.1 ps
     - 321.5 ps, 364.4 ps, 35.1 ps
     - 346.9 ps, 395.8 ps
   * - FF
     - 271.2 ps, 309.3 ps, 98.3 ps
     - 263.3 ps, 297.6 ps, 32.5 ps
     - 287.8 ps, 327.9 ps

The skew is the late spread over all registers of one clock. The per-corner reports of ``make own-clock-tree`` also give the early spread and the 23 clock gates. Sign-off held the skew between the registers at the ports to 38.9 ps on ``clk`` and 13.0 ps on ``aclk`` at SS.

You must deliver ``aclk`` to its pin no earlier than 4 ps before ``clk`` and no later than 45 ps after it, at the fast corner. The hold slack of the worst ``aclk`` to ``clk`` register path is 4.3 ps at FF, and that of the worst ``clk`` to ``aclk`` path is 45.9 ps. Setup between the clocks has at least 120 ps at every corner, so the window is set by hold.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` are the block's own constraints. They count each port budget from the mean clock arrival at the block's registers, through a Tcl file of the sign-off tool (``sdc.tcl``), so they can only be read where that tool is installed. The hand-off files are generated from them by ``flow/scripts/handoff_sdc.tcl``, one for each mode and corner, and need nothing else. In them every budget is a number against the ideal clock edge at the pin. It is the block's budget plus that corner's clock arrival at the register that the block's constraints count from, taking the late arrival for ``-max`` and the early one for ``-min``. If you time the block at a corner with that corner's file, the netlist, the SPEF and propagated clocks, you get sign-off's setup and hold at that corner. A file must not be used at another corner, because its numbers follow the clock tree at its own corner only. The files read the kit's RVT buffer for the port driver. The files were measured with ICG views whose gated clock arc has no ``when`` condition, as sign-off reads them, and ``make flow-views`` writes such copies to ``views/work/``. Neither mode holds ``scan_en`` high, so the kit's own ICG views time the same.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Ports
     - Budget
     - Neighbour
   * - Intra predictor ports (``cmd_``, ``res_``, ``prd_``, ``rec_``), both directions
     - 400 ps
     - Intra predictor, abutting
   * - ``lvl_``
     - 500 ps
     - Entropy coder, across a channel
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - 500 ps
     - Reset controller and tester
   * - ``scan_en``, timed in shift mode only
     - 2.0 ns of the 5.0 ns shift period
     - Tester
   * - ``s_axi_*``, ``aresetn``
     - 1.0 ns of the 2.0 ns ``aclk`` period
     - Register bus

The budget is the time that the outside takes, counted from the mean clock arrival at the block's port registers. Outputs are loaded with 5 fF toward the predictor and 10 fF on the level and register ports. Each port has a buffer next to its pin.

Power
-----

Supply enters only at the ends of the M7 straps on the north and south edges. There are 61 VDD and 61 VSS straps, 0.544 um wide, each net every 4.416 um, and every strap has a pin at both ends, so each net has 122 pin shapes on M7. M5 straps of 0.984 um every 4.8 um run under them from edge to edge, joined by M6 straps of 0.544 um every 5.376 um.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - At the sign-off power of 80.35 mW (TT, 0.7 V)
     - VDD
     - VSS
   * - Current through the rail
     - 115 mA
     - 115 mA
   * - Static IR drop inside the block, from ideal supplies at its pins
     - 2.14% (15.0 mV)
     - 2.22% (15.5 mV)
   * - Left of the 2.5% limit
     - 0.36%
     - 0.28%

The power comes from the sustained workload's activity and includes the SRAMs at the figures that the requirements give: 4 mW for each 64x256, 1.5 mW for each 128x64, 2 mW for each 256x64 and 3 mW for the 256x256. The drops at each level of the hierarchy add up, so the chip's grid must deliver the supply to the strap ends within the share that is left, or the block's share must be agreed again.

SRAMs
-----

The eleven SRAMs are the kit's fakeram macros. The kit has no layout for them, so the block's GDS holds empty cells of their names, and your stream-out must supply their layout. Inside the block they are timed by the kit's typical-only Liberty views with a 10% derate, and every figure on a path through an SRAM is an estimate. Their power is the requirements' figure and not a measurement, so the IR drop and the power above are estimates too.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Instances
     - Macro
     - Use
   * - ``u_fwd_buf0``, ``u_fwd_buf1``, ``u_inv_buf0``, ``u_inv_buf1``
     - fakeram7_64x256
     - Forward and inverse transpose buffers
   * - ``u_rec_h0``, ``u_rec_h1``, ``u_rec_v0``, ``u_rec_v1``
     - fakeram7_128x64
     - Horizontal-split and vertical-split reconstructions
   * - ``u_lvl0``, ``u_lvl1``
     - fakeram_256x64
     - Levels of the best and current trials
   * - ``u_lfnst``
     - fakeram7_256x256
     - LFNST kernel table

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Both are synchronous and active low, and your reset controller must align each to its own clock. Hold each low for at least 4 ``clk`` cycles, which is 2 ``aclk`` cycles. Either can be asserted alone. Interface of the intra trial unit, section Resets, gives what each does to the other side.

Every ``rst_n`` clears ``STATUS.table_ready``, although the LFNST table keeps its contents. After power-up and after each ``rst_n``, software writes ``TABLE_ADDR`` with 0 and then 2,048 words to ``TABLE_DATA``, eight for each of the 256 table words, before it sends an LFNST trial. ``STATUS.table_ready`` reads 1 once word 255 is written, and LFNST trials sent before then are rejected. That is 2,049 AXI4-Lite writes in all.

Scan
----

The flow replaced every flop with a scan flop and stitched eight chains by location. In shift mode both clocks run at 200 MHz and ``scan_en`` is high, which also opens every clock gate. In functional mode ``scan_en`` must be held low.

``scan_en`` is timed in shift mode, where it changes, with every SE pin and clock gate checked against it. You can change it from the mean clock arrival at the registers to 2.0 ns after it. The flops that the ``scan_en`` buffer tree reaches first would see it ahead of their own clock, so the block delays ``scan_en`` at its pin to keep their hold when it changes right at the mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chain
     - Flops
     - Clock
   * - ``scan_in[0]`` to ``scan_out[0]`` ... ``scan_in[5]`` to ``scan_out[5]``
     - 2,312 each
     - ``clk``
   * - ``scan_in[6]`` to ``scan_out[6]``
     - 2,306
     - ``clk``
   * - ``scan_in[7]`` to ``scan_out[7]``
     - 535
     - ``aclk``

No chain changes clock, so there is no lockup latch. Every scan flop has only an inverted output, so each chain inverts its data at every flop. A full load takes 2,312 shift cycles, 11.6 us at 200 MHz. The chain list is written beside the netlist (``5_1_scan_chains.json``). The block carries no compression and no test patterns, and its stuck-at coverage has not been measured.

Open items
----------

* The block has 134,707 cells after synthesis, against the estimate of about 50,000 (Plan of the intra trial unit, section Size).
* The worst setup slack is +5.69 ps at SS and the worst hold slack +2.97 ps at FF. A chip that adds more than 2.9 ps of hold pessimism inside the block's clock tree needs the block's margin grown first (run record 19 gives the paths).
* Figures through the SRAMs rest on typical-only views, and the power and IR figures on the requirements' SRAM power.
* Sign-off's DRC ran on 124 of the die's 616 windows of this layout (run record 19), not on every window.
