Verification of the intra trial unit
====================================

The testbench ``intra_trial_tb`` (``tb/intra_trial_tb.sv``) checks ``intra_trial`` at its ports only. It was written from Interface of the intra trial unit and Plan of the intra trial unit, without the RTL. It plays the intra predictor, the entropy coder and the register bus, and it compares every ``rec_`` and ``lvl_`` beat, in order, with the cases that the reference model writes to ``tests/cases``. The sign-off tool builds it with Verilator and runs it once for each entry of the bench's ``plusargs`` in ``design.json``.

How a run works
---------------

A run resets both domains, performs the case's register writes (``cfg.hex``) over AXI4-Lite and then plays the case. ``clk`` has the period of ``+period_ns`` and ``aclk`` rises on every second rising edge of ``clk``. ``scan_en`` and ``scan_in`` stay low.

The bench sends commands, residual and prediction beats in file order. A prediction beat is offered only after the number of ``rec_`` beats given in its gate file has been received, as the intra predictor would for ISP sub-partitions. Residual beats wait for their gate too, except in the random and backpressure runs, which offer them early and fail if the design takes a sub-partition's residual before the previous sub-partition's last returned beat. The random runs also hold back the last residual and prediction beat of each block by 0 to 40 cycles. The entropy coder is a buffer of a chosen depth. It grants that depth after each ``rst_n``, and one credit for each beat that it takes. Depending on the run, the inputs pause at random, ``rec_ready`` falls at random or for long stretches, and credits come slowly or not at all.

Before any traffic the bench checks the case against the interface rules on its own. It decodes every command (unit membership, rejection, beats), and it checks the beat counts, the gates of every ISP sub-partition, and the kind, tag and ``last`` of every expected ``rec_`` beat. For each closed unit it checks the final beats, the winner's tag and the level positions, and for an LFNST winner that every level outside the top-left group is zero. A case that disagrees fails the run with ``CASE`` lines that name the entries.

During traffic the bench checks these rules at the ports:

* Every ``rec_`` and ``lvl_`` beat equals the next expected one. A beat beyond the expected count fails at once, and a missing beat leaves the pass unfinished until the watchdog or the pass deadline ends it.
* ``rec_valid`` stays high with the same payload until ``rec_ready`` takes the beat.
* A ``lvl_`` beat is sent only while the bench has granted an unspent credit.
* From the first clock edge that samples ``rst_n`` low until the edge after it is sampled high, every ``*_ready`` and both output valids are low, and the same holds for the AXI readies and valids under ``aresetn``.
* No ready or valid, and no payload under a valid, is unknown after reset.
* AXI responses hold until taken, never come without a request, and are OKAY or SLVERR.
* Once a unit's residual has taken its first beat, the rest of it waits at most half its beat count plus 8 cycles in all while offered. Only the first forward pass (two words a round) and ``recon`` (one word for 16 samples) read ``u_fwd_buf0`` ahead of the residual intake. ISP sub-partition residuals, which go to ``u_inv_buf0``, are not counted.

After each pass the bench drains for 300 cycles and reads ``CREDITS`` (equal to the unspent credits), ``STATUS`` (``busy`` clear unless the case leaves a unit open, ``credit_error`` as the bench expects, ``core_reset`` clear), and the changes of ``REJECT_COUNT`` and ``TRIAL_COUNT`` (equal to the rejected and accepted commands of its own decoding).

A run prints its phases and each pass's checked beat counts as it goes. It ends with ``BENCH PASS`` only when every check passed and every expected beat was seen, and otherwise with ``BENCH FAIL`` and the reason. Up to eight ``MISMATCH`` lines show the first wrong beats with expected and received fields. The watchdog fails a run when no output changes for 20,000 cycles, and a run also fails when it passes its cycle budget or a pass its deadline.

Runs
----

Each run is named by its plusargs, as in Design review. The last column lists the rows of Design review that name the run.

.. list-table::
   :header-rows: 1
   :widths: 22 12 50 16

   * - Run
     - Case
     - What it checks
     - Review rows
   * - ``test=workload``
     - ``workload``
     - 16x16 implicit-MTS units at full rate, with no stall from the bench. Prints ``trial_cycles``, ``lanes`` and the steady-state window, and fails above 512 cycles a trial. Its activity is used for the power figure
     - O1, B1, A2
   * - ``test=unit32,small_units``
     - ``unit32``, generated
     - Four 32x32 units of one trial each, DCT-2 and implicit MTS in turn, at full rate. Prints ``unit32_cycles`` and fails above 4,096. Then streams of 4x4 and 8x8 units of one trial (DCT-2) and of two (DCT-2, then implicit MTS) at full rate, printing the cycles a unit as ``MEASURE unit_cycles``
     - O3, A1
   * - ``test=random1,seed=1``
     - ``random1``
     - Mixed traffic with random pauses on the inputs, random ``rec_ready`` and a random credit depth and rate
     - O2, R3
   * - ``test=random2,seed=2``
     - ``random2``
     - As ``random1``, with other traffic and another seed
     - O2, R3
   * - ``test=isp``
     - ``isp``
     - ISP trials at full rate. Measures each sub-partition's turnaround and checks it against the limit below. Prints ``isp_turnaround_max``
     - O2, O5, L2, R1
   * - ``test=lfnst,decode``
     - ``lfnst``, generated
     - LFNST trials after a full table load, with mild random pacing. Then generated units decoded as below: one DCT-2 trial a unit at qp 22, 27, 32 and 37 for 4x4, 8x8, 16x16, 32x32, 4x8 and 16x32, ISP units of both splits, implicit-MTS units, LFNST units at 4x4, 8x8, 8x16, 16x16 and 4x16 with a random table, and 24 dense 4x4 and 8x8 LFNST units at qp 0 to 20
     - L4
   * - ``test=illegal``
     - ``illegal``
     - Rejected commands of every kind, units without a winner, with mild random pacing
     - O5, L2, R1, R3
   * - ``test=isp32``
     - ``isp32``
     - ISP trials in 32-sample units at full rate, with the turnaround limit
     - R2
   * - ``test=best_first``
     - ``best_first``
     - Units whose earliest trial must win, through later ISP trials and through an exact cost tie, with mild random pacing
     - O4
   * - ``test=axi,busy``
     - ``lfnst``, generated
     - Every register's reset value and access, ``wstrb``, unmapped addresses and their upper-bit aliases, W1C of ``credit_error`` after a credit overflow, a read and a write in flight together, reads sent back to back with ``rready`` 0 to 3 cycles late (each read must be answered once, in order, with its own register's value), the table load with ``table_ready`` set and cleared, LFNST trials rejected while the table is not ready, SLVERR for table writes during ``rst_n`` and for an eighth part during an LFNST trial, then the whole case. Then a unit left open for 6,000 idle cycles, with ``STATUS.busy`` read set, and clear after the unit is closed and drained
     - L4
   * - ``test=resets,table_reset``
     - ``short``, generated
     - Each reset alone in mid-traffic, a command and a read in the first cycle after reset, credits outstanding and credits pulsed during ``rst_n``, 4-cycle resets alone and together from random states, each reset in every cycle of a table word's transfer, and each reset alone after one and after two events in each direction between the clocks, with no event created or repeated. Then an eighth table part with ``rst_n`` first sampled low 1 to 6 ``clk`` cycles after its handshake, each followed by an 8x8 LFNST trial that uses the word, which must decode with the table that the write response implies
     - L1, L3, R4
   * - ``test=backpressure,case=isp``
     - ``isp``
     - ``rec_ready`` low for long stretches and on every ISP return, no credits for 6,000 cycles, then a trickle, then a shallow buffer
     - L2, R1

Every run also decodes each winner as a decoder would, from the levels on ``lvl_`` alone. It replays the quantizer states in processing order, dequantizes with H.266 clause 8.7.3 in the direct form of Plan of the intra trial unit, section Dependent quantizer, applies the inverse LFNST with the table the bench loaded and the inverse transform of sections Kernels and Primary transforms, adds the prediction, clips to 10 bits and compares with the winner's reconstruction on ``rec_``. It also checks that LFNST winners carry levels only in the top-left group, and in 4x4 and 8x8 blocks only at the eight positions of section LFNST. Generated units are checked by this decode and by the kind and ``last`` of each beat.

The probe units that the ``axi`` and ``resets`` runs add (a 4x4 LFNST trial and a 4x4 ISP trial, each opening and closing its own unit) are rejected by the interface rules alone, so the bench derives their outputs itself.

In the ``resets`` run the outputs of a pass that goes through ``aresetn`` are compared by kind and ``last`` only when the case's configuration sets ``LAMBDA_T``, ``LAMBDA_J`` or a ``RATE_*`` register away from its reset value, because the trials then continue with reset values from a free point on.

ISP turnaround limit
--------------------

The limit for a sub-partition of w x h samples is the sum of its four pass times, 17 cycles for each 4x4 group and another 128 cycles, as given in Plan of the intra trial unit, section Schedule. For a 16x4 sub-partition the limit is 276 cycles. A pass takes at least one round, and each round takes ``max(P, 4)`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Pass
     - Rounds
     - P
   * - F1
     - wh/32
     - w for DST-7, w/2 for DCT-2
   * - F2, I1
     - wh/32, or wh/(4 min(8, w)) when h is 4
     - h for DST-7, h/2 for DCT-2
   * - I2
     - wh/32
     - w

The kernel is DST-7 on a side of 4 to 16 samples and DCT-2 on a side of 32.

The turnaround runs from the edge that takes the sub-partition's last residual beat to the edge that takes its last returned beat, with ``rec_ready`` high. The first sub-partition of a trial is measured only when its trial opened the unit and the previous unit's final reconstruction had left before that residual beat. Otherwise earlier trials may still hold the lanes.

Running the bench
-----------------

You run the whole bench through the sign-off tool, from the project's root:

.. code-block:: sh

   signoff run signoff/intra_trial.toml --only design,bench

Each run's log is written beside the bench's build, in the ``bench`` folder of the sign-off output. To repeat one run, start that build from the project's root with the run's plusargs, for example ``bench +test=isp +period_ns=1``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Plusarg
     - Effect
   * - ``+test=NAME``
     - The run, as in the table above. A comma-separated list runs several plain cases one after the other, each from reset
   * - ``+seed=N``
     - Seed of the random pacing (default 1)
   * - ``+case=NAME``
     - Case folder for a run whose case differs from its name
   * - ``+cases=DIR``
     - Folder of the cases (default ``tests/cases``)
   * - ``+max_cycles=N``
     - Cycle budget of the run (default 1,000,000)
   * - ``+period_ns=T``
     - ``clk`` period in ns (default 1.0). The sign-off tool passes the period from ``design.json``

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Figure
     - Run
     - Meaning
   * - ``trial_cycles``
     - ``test=workload``
     - Cycles from the first unit's last final beat to the last unit's, divided by the trials of every unit after the first
   * - ``lanes``
     - ``test=workload``
     - Lane count, 32
   * - ``steady_from_ns``, ``steady_to_ns``
     - ``test=workload``
     - Times of the first and last unit's last final beat, the window of ``trial_cycles``
   * - ``unit32_cycles``
     - ``test=unit32``
     - Cycles from the first unit's last final beat to the last unit's, divided by the units after the first
   * - ``isp_turnaround_max``
     - ``test=isp``
     - Longest measured ISP turnaround in cycles

Limits of the bench
-------------------

Because the bench sees only the ports, it does not check the 4-cycle rule of the plan, the schedule inside a trial or the memory use. The 4-cycle rule has its own check below. Verilator simulates two states, so the bench's unknown-value checks never fire in its runs. Unknown control outputs after reset are caught instead by the four-state reset check below, which does not run the bench. The reference cases fix the data of every beat, so the bench finds any difference but cannot say which unit caused it. The register checks ignore the undocumented bits of each register. A write to a read-only or write-only register is expected to answer OKAY.

The bench sends each write's address and data and takes its response before it starts the next write, so a port that takes a second write early is not seen. Raising ``awready`` or ``wready`` while the port still holds a write's address or data passes every run.

Checks beside the bench
-----------------------

Three more checks run from ``make`` (``scripts/checks.mk``). Each has a second target that feeds it a bad input and passes only when the check fails on it. ``make signoff`` runs all six targets. CI runs ``scan-shift`` on the stitched netlist of its placement and ``reset-four-state`` on its synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Target
     - What it runs
     - Bad input (target)
   * - ``scan-shift``
     - Verilator on the stitched netlist with cell models derived at build time from the kit's functional Verilog, with own models of the flops, latches and clock gate. ``scan_en`` is high and both clocks run at 5 ns in phase. Each chain shifts zeros, ones, a random pattern and zeros, and its output must equal the input delayed by its length, with the polarity that its inversions give. The chain list must match the netlist traced back from each ``scan_out``, and every flop must be on a chain
     - chain 0 broken in a copy (``scan-shift-bad``)
   * - ``reset-four-state``
     - Icarus on the synthesized netlist. Every flop starts unknown, data inputs stay unknown, both resets are held for their minimum length, and the 13 control outputs must be known in each of the 16 cycles after release
     - the reset of ``rec_valid`` cut in a copy (``reset-four-state-bad``)
   * - ``latency``
     - The top bench on the RTL with a bound monitor, in the ``isp``, ``random1``, ``random2`` and ``backpressure`` runs. Each ISP beat is timed from the cycle ``recon`` takes it from the lanes (``xf_valid`` and ``xf_ready``) to the first cycle it is on ``rec_data`` with ``rec_valid``, or to the cycle after it enters the output queue where ``rec_ready`` held the port. The limit is 4 cycles
     - two registers added to a copy of ``recon`` (``latency-bad``)

If a beat is counted instead from the cycle in which the lanes write it into the array's output queue, one cycle earlier, the same beats take 4 cycles and meet the limit exactly.

Checks on the layout and the views
----------------------------------

``make signoff`` runs these checks on the final database after the sign-off command. Each has a second target that gives it a bad input and passes only when the check rejects it. They check the design targets that the sign-off command does not measure, and the hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - What it checks
     - Bad input (target)
   * - ``own-floorplan``
     - Utilization, keep-outs, pin sides and layers, macro orientation, scan chains and routing layers against the plan
     - planted faults in CI
   * - ``own-grid``
     - Share of the M6 and M7 tracks taken by the power grid, at most 25% each
     - a VDD strap over the west 30% of the die on M7 (``own-grid-bad``)
   * - ``own-slvt``
     - SLVT share of the standard cells, at most 28%
     - a netlist over the limit and one with an unreadable statement (``own-slvt-bad``)
   * - ``own-layers``
     - No shape on M8, M9, V7 or V8 in the GDS
     - a GDS with an M8 strap and a V7 cut in a subcell (``own-layers-bad``)
   * - ``own-trellis``
     - The trellis synthesized alone at SS, loop within 850 ps
     -
   * - ``own-trellis-routed``
     - Every path from the 80 path-metric registers back to them, on the final netlist and SPEF at SS in ``func``: 80 registers reached, a capture edge one period after launch, setup met
     - a two-cycle multicycle path, a false path into state 0 and a 700 ps clock (``own-trellis-routed-bad``)
   * - ``own-clock-tree``
     - Insertion delay and skew of ``clk`` and ``aclk`` at every register, SRAM and clock-gate clock pin, at SS, TT and FF, and the worst slack between the clocks. Every sink must be reached and counted, and every clock driver must have parasitics
     - an SRAM and a register clock pin cut in copies (``own-clock-tree-bad``)
   * - ``own-lef``
     - The abstract against the final database: outline, pin names, order, sides and layers, supply pins at the M7 strap ends, obstructions on M1 to M7, nothing on M8, M9, V7, V8, V9 or Pad, and no route-stage via in the abstract, netlist or GDS
     - 14 copies with one fault each (``own-lef-bad``)
   * - ``own-timing-views``
     - Each Liberty model in a wrapper against the final netlist and SPEF, timed nominal with the same budgets, and each hand-off SDC in OpenSTA with the hand-off netlist and SPEF against sign-off's slacks, for both modes at SS, TT and FF. Setup and hold of every port group and every endpoint must agree within 5 ps, well below the 10 ps that a port driver counted into the model's arcs adds
     - a model with the port driver, a model without minimum clock-to-output arcs, a fast model written with the slow corner loaded, and a budget 30 ps short (``own-timing-views-bad``)

Surviving mutants
-----------------

Control mutant 106 of the sign-off mutation run survives. It loads the trellis register ``staged`` on every cycle of the loop clock instead of on ``advance`` only. ``make proof-mutant106`` (``tests/formal``) derives the mutant from ``rtl/dq_trellis.sv`` at run time and compares it with the RTL in a miter under SymbiYosys, with ``scan_en`` held low, ``clk`` free and both copies starting from one arbitrary common state. The proof uses ``abc pdr`` and has no depth bound. It shows ``pick``, ``pick_state``, ``pick_reversed`` and ``group_done`` always equal, and every window read equal for a slot written after an advance since the last reset.

The window is also written in reset cycles, and there the mutant stores another entry, so a slot read before it is rewritten would differ. The traceback reads slots only after the pick of a group, and each group takes 16 advances, one for each slot, after the last reset. The difference therefore never reaches a port, and the mutant is taken as equivalent. ``make proof-mutant106-every-slot`` shows the reset-cycle difference as a counterexample, and ``make proof-mutant106-bad`` must find a counterexample for a mutant that loads ``staged`` on every cycle except an advance.

Mutant 12 of the full set survives as well. It replaces ``d3_high == 15'h7fff`` in the dequantizer's clip (``rtl/dq_dequant.sv``) by 1, so the clip ignores bits 36:22 of the scaled sum whenever the low 22 bits carry into them. That differs from the RTL only when the value is at least 2^22 and the low half carries. The quantizer never gives a level above the larger candidate of its scaled magnitude, and for a coefficient of at most 32,768 the model gives a value of 2^22 or more at one point only: qp 63, a 4x4 block, coefficient -32,768 and level 2, where the sum has just two addends (2^22 and 31). Their bits do not overlap, so the carry-save tree produces no carry and the low half never carries into bit 22. The mutant is therefore taken as equivalent for every input the quantizer can produce. The enumeration was run once with the reference model's ``scaling`` function over every qp, block size and coefficient magnitude from 20,000 to 32,768; it is not part of CI.
