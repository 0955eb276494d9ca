Interface of the intra trial unit
=================================

The intra trial unit runs transform trials for one encoder core. Mode decision sends it luma coding units of 4x4 to 32x32 samples with a list of trial commands. For each trial the unit transforms the unit's residual, quantizes it with the four-state dependent quantizer, inverse-transforms the levels, adds the prediction and measures the cost. When the unit closes, the levels of its cheapest trial go to the entropy coder and that trial's reconstruction goes back to the intra predictor, both tagged with the trial's number.

Every port except the register port is on ``clk`` (1.0 GHz). The register port is on ``aclk`` (500 MHz), which rises on every second rising edge of ``clk``.

Ports
-----

The west-edge order, north to south, is the order of this table from ``cmd_valid`` to ``lvl_credit``. It is the order of the intra predictor's port list followed by the entropy coder's, and it is frozen. Within a bus, bit 0 is northmost.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - clk
     - Trial command handshake
   * - ``cmd_data[31:0]``
     - in
     - clk
     - Trial command, see `Commands`_
   * - ``res_valid``, ``res_ready``
     - in, out
     - clk
     - Residual handshake
   * - ``res_data[87:0]``
     - in
     - clk
     - Eight residual samples, sample *i* in bits ``[11i+10:11i]``, two's complement
   * - ``prd_valid``, ``prd_ready``
     - in, out
     - clk
     - Prediction handshake
   * - ``prd_data[79:0]``
     - in
     - clk
     - Eight prediction samples, sample *i* in bits ``[10i+9:10i]``, unsigned
   * - ``rec_valid``, ``rec_ready``
     - out, in
     - clk
     - Reconstruction handshake
   * - ``rec_data[79:0]``
     - out
     - clk
     - Eight reconstructed samples, packed as ``prd_data``
   * - ``rec_last``
     - out
     - clk
     - Last beat of a block or of a completion
   * - ``rec_kind[1:0]``
     - out
     - clk
     - 0 final reconstruction, 1 ISP sub-partition return, 2 error completion, 3 no winner
   * - ``rec_tag[3:0]``
     - out
     - clk
     - Tag of the trial that the beat belongs to
   * - ``lvl_valid``
     - out
     - clk
     - Level beat, one credit spent
   * - ``lvl_data[63:0]``
     - out
     - clk
     - Four levels, level *i* in bits ``[16i+15:16i]``, two's complement
   * - ``lvl_pos[9:0]``
     - out
     - clk
     - Raster position in the unit of level 0 of the beat
   * - ``lvl_last``
     - out
     - clk
     - Last beat of the unit
   * - ``lvl_none``
     - out
     - clk
     - The unit has no winner, see `Closing a unit`_
   * - ``lvl_tag[3:0]``
     - out
     - clk
     - Tag of the winning trial
   * - ``lvl_credit``
     - in
     - clk
     - One credit for each cycle in which it is high
   * - ``s_axi_*``
     - in/out
     - aclk
     - AXI4-Lite slave, 12-bit address, 32-bit data, ``wstrb``, ``prot`` (ignored), ``resp``
   * - ``clk``, ``aclk``
     - in
     -
     - Core clock and register clock
   * - ``rst_n``, ``aresetn``
     - in
     -
     - Synchronous active-low resets of the ``clk`` and ``aclk`` domains
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     -
     - Scan shift enable and the eight chains. Hold ``scan_en`` low in functional mode

Every handshake is valid/ready. A transfer happens on a rising edge of ``clk`` at which both are high. Once valid is high it stays high, with the same data, until the transfer. The level port has no ready. A beat is sent only while the unit holds a credit.

Commands
--------

Each command is one trial of one coding unit. The first command of a unit opens it, and the unit's residual follows on ``res_``. The last command closes it.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - ``[2:0]``
     - ``kind``
     - 0 DCT-2, 1 implicit MTS, 2 ISP horizontal split, 3 ISP vertical split, 4 LFNST, 5 to 7 reserved
   * - ``[5:3]``
     - ``log2_width``
     - Unit width, 2 to 5 (4 to 32 samples)
   * - ``[8:6]``
     - ``log2_height``
     - Unit height, 2 to 5
   * - ``[9]``
     - ``open``
     - First trial of a unit. The unit's residual follows on ``res_``
   * - ``[10]``
     - ``close``
     - Last trial of the unit
   * - ``[11]``
     - ``lfnst_index``
     - LFNST candidate, 0 or 1
   * - ``[13:12]``
     - ``lfnst_set``
     - LFNST transform set, 0 to 3
   * - ``[19:14]``
     - ``qp``
     - Quantization parameter, the luma QpY of H.266, 0 to 63 (see Plan of the intra trial unit, section Dependent quantizer)
   * - ``[23:20]``
     - ``tag``
     - Returned with every output of the trial
   * - ``[31:24]``
     -
     - Reserved, write 0

The kernel of each direction follows from the kind. DCT-2 and LFNST trials use DCT-2 in both directions. Implicit-MTS and ISP trials use DST-7 in a direction whose transform side is 4 to 16 samples and DCT-2 where it is 32. For ISP the transform side is that of the sub-partition.

An ISP trial splits the unit into sub-partitions, two when the unit has 32 samples or fewer and four otherwise. A horizontal split gives sub-partitions of the full width, a vertical split of the full height.

Stream order
------------

The unit consumes ``res_`` and ``prd_`` beats in command order. It may take ``res_`` and ``prd_`` beats before the command that uses them. Samples are in raster order, eight to a beat, so a 4-wide block has two rows in a beat.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Command
     - ``res_`` beats
     - ``prd_`` beats
   * - ``open`` set, any kind
     - The unit, W x H / 8, before anything else of the command
     -
   * - DCT-2, implicit MTS, LFNST
     -
     - The unit, W x H / 8
   * - ISP, each sub-partition in turn
     - The sub-partition, w x h / 8
     - The sub-partition, w x h / 8

Each non-ISP trial pulls the unit's prediction again while it reconstructs, so the unit stores no prediction. The prediction of an ISP sub-partition depends on the reconstruction of the one before it. The unit therefore returns each sub-partition on ``rec_`` (``rec_kind`` 1) and accepts the first residual beat of the next sub-partition only after the last returned beat of the previous one has been transferred.

Trials of one unit run in order, and several trials can be in flight. ISP trials run alone. The unit finishes every earlier trial before an ISP trial starts, and starts a later trial only after the ISP trial's last sub-partition.

Rejected trials
---------------

A trial is rejected when any of these holds:

* ``kind`` is reserved.
* A size field is outside 2 to 5.
* ``open`` is clear and no unit is open, or the size differs from the open unit's.
* ``open`` is set while a unit is open.
* An ISP sub-partition would have a side below 4 samples (every 4x4 unit, both splits of 8x8, the vertical split of 4xN and the horizontal split of Nx4, among others). The lane array runs 4 to 32 points only.
* An LFNST trial while the LFNST table is not ready (``STATUS.table_ready`` clear).

A rejected trial still consumes exactly the beats of the table above, so neither stream shifts. A rejected command's beats follow its own size fields. A size field outside 2 to 5 defines no beats. A reserved kind defines the unit's residual when ``open`` is set, and no prediction. A command with ``open`` set and valid sizes opens the unit, and its residual is kept, even when its trial is rejected for another reason. The exception is a command with ``open`` set while a unit is open. Its residual beats are consumed and dropped, and the open unit stays open.

A rejected trial that defines no sub-partitions (every kind but ISP, and ISP with a size field outside 2 to 5) returns one ``rec_`` beat with ``rec_kind`` 2, its tag, ``rec_last`` set and zero data, after it has consumed its prediction. A rejected ISP trial returns each sub-partition's prediction unchanged as ``rec_`` beats with ``rec_kind`` 2, ``rec_last`` on each sub-partition's last beat, before accepting the next sub-partition's residual. The intra predictor therefore never waits for a reconstruction that does not come. A rejected trial never wins. ``REJECT_COUNT`` counts rejected trials.

``close`` closes the open unit whatever happens to the trial. The one exception is a command with ``open`` set while a unit is open, which is dropped whole apart from its completion on ``rec_``, and its ``close`` is ignored. A rejected command with ``close`` set and no unit open closes nothing.

Closing a unit
--------------

When the closing trial has finished, the unit sends its winner. A rejected trial has finished once it has consumed its prediction. The winner is the trial with the lowest cost *J* (see Plan of the intra trial unit, section Reconstruction and cost). An earlier trial wins a tie.

* ``rec_`` carries the winner's reconstruction, W x H / 8 beats with ``rec_kind`` 0, ``rec_tag`` the winner's tag and ``rec_last`` on the last beat. An ISP winner's reconstruction comes sub-partition by sub-partition, each in raster order.
* ``lvl_`` carries the winner's levels, W x H / 4 beats with ``lvl_tag`` the winner's tag and ``lvl_last`` on the last beat. Beats go by sub-partition (one for a non-ISP trial), then by 4x4 group in raster order, then by the group's four rows. ``lvl_pos`` is the raster index in the unit of the beat's first level. For an LFNST winner every level outside the top-left 4x4 group is zero, and in a 4x4 or 8x8 block only raster positions 0, 1, 2, 4, 5, 8, 9 and 12 of that group can be non-zero (Plan of the intra trial unit, section LFNST).

When no trial of the unit was accepted, the unit sends one ``rec_`` beat with ``rec_kind`` 3 and ``rec_last``, and one ``lvl_`` beat with ``lvl_none``, ``lvl_last``, position 0 and zero data. Both carry the closing trial's tag. The receivers discard them. The next unit's trials can run while a unit's results are being sent.

Blocks of one trial leave ``rec_`` in order, and the final blocks of units (``rec_kind`` 0 or 3) leave in unit order. Otherwise blocks of different trials can leave in any order, and a receiver matches them by ``rec_kind`` and ``rec_tag``.

Level credits
-------------

The credit counter belongs to the ``rst_n`` domain and resets to zero. After reset the entropy coder grants the depth of its buffer by pulsing ``lvl_credit``, one credit for each cycle that it is high, and one more for each beat that it frees. The unit sends a beat only while the counter is above zero, and the beat spends one credit. A credit counts from the cycle after its pulse, and a beat spends its credit three cycles before it appears on ``lvl_``. The counter holds 0 to 63. A credit that would take it past 63 is lost and sets ``STATUS.credit_error``, but a credit that arrives as a credit is spent is never lost. ``CREDITS`` reads this counter.

Registers
---------

Address bits [1:0] are ignored. Unmapped addresses read 0 and ignore writes, with OKAY. Writes to RO registers are ignored, with OKAY. Bits outside the listed fields read 0 and ignore writes. Read-write registers honour ``wstrb``. Every register resets with ``aresetn`` except those marked ``clk``, which reset with ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x49545231
     - Block identifier
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - ``clk``
     - [0] ``table_ready``, [1] ``busy`` (a unit, trial or output is in flight), [2] ``credit_error`` (write 1 to clear), [3] ``core_reset`` (``rst_n`` is asserted). ``credit_error`` clears only when ``wstrb[0]`` is set
   * - 0x00C
     - ``LAMBDA_T``
     - RW
     - 0x0100
     - [15:0] Rate weight of the trellis, unsigned with 8 fraction bits
   * - 0x010
     - ``LAMBDA_J``
     - RW
     - 0x0100
     - [15:0] Rate weight of the trial cost, unsigned with 8 fraction bits
   * - 0x014
     - ``REJECT_COUNT``
     - RO
     - ``clk``
     - [15:0] Trials rejected, wrapping
   * - 0x018
     - ``TRIAL_COUNT``
     - RO
     - ``clk``
     - [15:0] Trials accepted and finished, wrapping
   * - 0x01C
     - ``CREDITS``
     - RO
     - ``clk``
     - [5:0] Level credits held
   * - 0x040 + 4c
     - ``RATE_SIG[c]``, c = 0 to 5
     - RW
     - 0x2808
     - [7:0] rate of a zero level, [15:8] rate of a non-zero level, in 1/16 bit, for significance context *c*
   * - 0x060 + 4c
     - ``RATE_GT1[c]``, c = 0 to 2
     - RW
     - 0x1C0C
     - [7:0] rate of level 1, [15:8] rate of a level above 1, in 1/16 bit, for context *c*
   * - 0x080
     - ``TABLE_ADDR``
     - RW
     - 0
     - [7:0] LFNST table word to write next. Writing it restarts the word at part 0. A write with ``wstrb[0]`` low changes nothing
   * - 0x084
     - ``TABLE_DATA``
     - WO
     -
     - Part of the table word, 32 bits, part 0 first. Reads 0

LFNST table
-----------

The table holds 256 words of 32 signed 8-bit coefficients. Software writes ``TABLE_ADDR`` and then eight ``TABLE_DATA`` parts for each word. Part *p* holds word bits ``[32p+31:32p]``, and ``wstrb`` is ignored there. The eighth part sends the whole word to the table and increments ``TABLE_ADDR``, wrapping from 255 to 0. Only then does the eighth write respond.

A word that is written clears ``table_ready``. A word written at address 255 sets it. Loading the table in address order from 0 therefore leaves it ready. ``table_ready`` resets with ``rst_n``, so the table must be loaded again after every ``rst_n``.

For transform set *s* and candidate *c*, the 16x16 kernel lies in words ``32(2s+c)`` to ``32(2s+c)+7`` and the 16x48 kernel in the next 24 words. Word *w* of a kernel holds columns ``2w`` and ``2w+1``. Byte *b* (bits ``[8b+7:8b]``) is row *b* of column ``2w`` for *b* below 16, and row *b* - 16 of column ``2w+1`` otherwise.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Eighth ``TABLE_DATA`` write while an LFNST trial is in flight
     - SLVERR. The word is not written, and ``TABLE_ADDR`` and ``table_ready`` keep their values. The staged parts are kept, so the eighth part can be written again alone. An LFNST trial, rejected or not, is in flight from its acceptance to its last ``rec_`` beat, and the eighth part is judged two ``clk`` cycles after its handshake
   * - LFNST trial while ``table_ready`` is clear
     - Rejected, see `Rejected trials`_
   * - ``TABLE_ADDR`` or ``TABLE_DATA`` write with ``rst_n`` sampled low at the ``clk`` edge one cycle after its handshake
     - SLVERR, no effect
   * - Any other access while ``rst_n`` is asserted
     - Served. ``STATUS.core_reset`` reads 1 and the ``clk`` registers read their reset values
   * - ``rst_n`` sampled low at the ``clk`` edge one or two cycles after an eighth part's handshake, or later while the part still waits for the table
     - The word is dropped and the write responds SLVERR. Once the table has taken the word, the write responds OKAY whatever ``rst_n`` does
   * - A read sent before the data of the read before it is taken
     - Waits. ``arready`` is low from a read's handshake until its data has been taken, so the port holds one read at a time and answers reads in order
   * - A read and a write in flight at once
     - The order is free. The read returns the value from before or after the write
   * - ``LAMBDA_T``, ``LAMBDA_J`` or ``RATE_*`` written while ``STATUS.busy`` is set
     - The order is free. Trials in flight may use the old or the new value from any coefficient on, and every trial still completes with well-formed outputs
   * - Command, residual or prediction while ``rst_n`` is asserted
     - Not accepted. Every ``*_ready`` is low from the first edge that samples ``rst_n`` low, see `Resets`_
   * - ``lvl_credit`` while ``rst_n`` is asserted
     - Lost. The counter is zero when reset ends

Resets
------

``rst_n`` and ``aresetn`` are synchronous, active low and aligned to their own clocks by the chip's reset controller. Each resets its own domain only. Each must be held for at least 4 ``clk`` cycles, which is 2 ``aclk`` cycles, so that each side of every crossing sees the other in reset on at least one of its own edges.

Each domain's logic is reset from the second edge of its clock that samples its reset low, through the edge after the last such sample. From the first edge that samples the reset low, every ready and valid of that domain's ports is low until the logic has left reset. A transfer at that first edge is still taken by logic that is not yet in reset, and is then lost with the rest of the work in flight, so no port accepts a transfer while the logic behind it is in reset.

``rst_n`` alone ends every unit, trial and output in flight without completing it. The command queue and the credit counter are emptied, ``table_ready`` clears and the ``clk`` counters return to zero. The table's contents and the register file are kept. During ``rst_n`` the register port still answers, as `Where requests meet`_ describes.

``aresetn`` alone returns the register file to its reset values and ends any AXI transfer in flight without a response. A table word still being staged is lost. Trials in flight continue with the reset values of ``LAMBDA_T``, ``LAMBDA_J`` and ``RATE_*`` from a free point on.

In both cases the receiving side of every ``clk``/``aclk`` crossing takes the sender's current state as its own while either side is in reset, so a reset of one side never creates or replays an event, whatever the number of events sent before it. The table acknowledge is the one exception. It resets with ``aresetn`` only and is seen during ``rst_n``, so a table write always answers whether its word was written.

The first cycle after a reset ends is an ordinary cycle. In it ``cmd_ready``, ``res_ready`` and ``prd_ready`` may be high, and an AXI access in the first ``aclk`` cycle after ``aresetn`` is served.
