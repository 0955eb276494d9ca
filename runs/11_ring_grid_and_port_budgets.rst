Ring grid, slew swaps and port budgets after routing
====================================================

This run took the frozen RTL of commit e42874e through the flow of commit 1a06931 to a routed database and GDS, and through the sign-off command in four ``--only`` runs. It followed run 10, which passed slack, clocks, routing, drc and lvs and left ir, electrical and rtl open. Its stages up to global route were first run as a trial of the new grid, at four threads, and the flow was then pinned at that count (eight threads for detailed routing and the repair after it), so the trial's databases carried on under their keys. Figures are setup at SS and hold at FF in the functional mode, from each stage's own parasitics.

Power grid
----------

Run 10 read 2.81% on VDD and 2.60% on VSS at 81.1 mW. Most of the drop fell along the M5 straps from the edges to the middle, each M7 pin fed its strap alone until the first M6 strap of its net, and the worst cells were clock buffers at the row ends beside the 256x256 SRAM, whose rail stub was fed from one side. The grid now has an M6 and M7 ring inside the core edge with the M5 straps extended to it, M5 straps at a 2.16 um offset (which puts a strap over those row ends), four-cut stacks from the rails to M5, and M6 straps at the widest legal width, 0.544 um. The grid stage counts 41.2% of the M5 tracks, 22.2% of M6 and 24.5% of M7.

Sign-off read 14.8 mV (2.11%) on VDD, which passes, and 19.3 mV (2.75%) on VSS at 81.5 mW. The worst VSS cell is ``clkbuf_5_4__f_u_xform/gen_group[0].gen_lane[0].u_lane/clk`` at (163.62, 90.18), again in a clock buffer cluster beside the halo of ``u_lfnst``. Binned over 20 um, VSS stands about 2 mV above VDD almost everywhere (15.5 against 13 mV near the centre, 3.1 against 2.0 mV at the north edge), and the cluster adds about 4 mV on top. A study on regridded copies of this layout, solved with the ir check's own scripts, found two causes. The check's solver models each wide M5 strap as chains of nodes, and where the M6 crossings fall against the rail stacks differs between the nets, which left VSS's strap run at 0.752 ohm end to end against VDD's 0.661. Moving the M6 straps by 0.27 um brought the two nets level, so this difference is the solver's model of the same metal and not a fault of one net's grid. The local excess is a rail stub. ``u_lfnst`` sits 0.92 um further east than in run 09, so its row ends are now at x = 163.080, the VSS strap reaches only 0.13 um into those rows, and pdngen gave stacks to 3 of the 15 VSS rails there. The worst cell's 19.55 mV (own solve) splits into 4.07 mV on 3.9 um of rail, 0.54 mV in the stack and 14.95 mV on the straps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - M5 offset (regridded copy of this run, not routed)
     - VDD
     - VSS
     - M5 tracks
   * - 2.16 um (this run)
     - 14.8 mV, 2.11%
     - 19.3 mV, 2.75%
     - 41.2%
   * - 3.00 um
     - 14.6 mV, 2.09%
     - 20.3 mV, 2.90%
     - 41.2%
   * - 3.03 um
     - 14.6 mV, 2.09%
     - 15.7 mV, 2.24%
     - 41.2%
   * - 3.06 um
     - 14.7 mV, 2.10%
     - 15.8 mV, 2.25%
     - 39.3%
   * - 3.06 um, sign-off ir check
     - 14.4 mV, 2.06%
     - 15.5 mV, 2.22%
     - 39.3%

At 3.00 um the VSS strap starts 0.012 um west of the row start and pdngen removes every stack on it. Offsets from about 3.01 to 3.11 um work, and the grid stage now uses 3.06 um (commit ab92128). M6 and M7 stay at 22.2% and 24.5% of their tracks. The regridded copies keep the old signal wires, which short the moved straps, so routing and timing at the new offset are not known yet.

Slew after routing
------------------

Run 10 left 11 pins over the 320 ps limit at SS, 2 at TT and 21 at FF, on long wires from BUFx2 repeaters of the placement repair and on a BUFx24 net of 72 loads. The repair stage now swaps the driver of every net over 304 ps (5% under the limit, because its extraction and sign-off's differ by a few ps) to its faster twin, and keeps those drivers out of the hold swaps. In this run that took 67 pins over 304 ps to 38, with 20 swaps, and sign-off then found 5 pins over 320 ps at SS and none at TT or FF::

    fail slew/func/SS: 5 pins over; worst _166606_/B 0.3523 ns (at most 0.32), clkbuf_0_clk/A 0.3396 ns (at most 0.32)

The remaining nets already have SLVT drivers, and their slew comes from the wire. ``clkbuf_0_clk/A`` is the root of the ``clk`` tree, 220 um of wire from the ``clk`` pin. A stage that sized and buffered the nets still over the limit on the routed database (``repair_design``, legalisation of the new cells only, and an incremental route) put 6 buffers on 7 nets, but its detailed route stopped after six minutes with ``DRT-1231`` (no access point on ``u_xform/u_sum/partial[0][66]_reg/SE``, next to a new buffer), so the stage was taken out again. A BUFx16f at the ``clk`` pin, tried on the clock-tree stage alone, raised the mean ``clk`` arrival from 551.7 ps to 652.4 ps, beyond what the ``aclk`` balancing loop makes up in its eight rounds, and was not used.

Port budgets in the repair stage
--------------------------------

The first pass of this run (repair stage before commit 1a06931) missed hold on two port paths at sign-off::

    fail hold/func/SS: -0.00457 ns (at least 0), scan_in[0] to lvl_none_reg/SI
    fail hold/func/FF: -0.001328 ns (at least 0), res_data[38] to u_seq/u_intake/beat_data[38]_reg/D

The repair stage had read +3.0 ps. It read the constraints before the routed parasitics, and the port budgets, which count from the mean clock arrival at the registers, were set from unrouted clock wires. Reading the constraints after the SPEF reproduced -4.43 ps and -1.30 ps in the flow. With that order the stage repaired both, and sign-off passed slack with +6.38 ps of setup and +3.05 ps of hold in both modes at every corner.

Clock pin slew
--------------

The clocks check failed on one register, which it had passed in run 10::

    fail slew/func/TT: 198.37 ps (at most 60), u_seq/hold_valid_reg/CLK; 1 of 16696 pins over
    fail port_skew/func/SS/clk: 0.065347 ns (at most 0.05), u_seq/hold_valid_reg/CLK at 0.5929, mean 0.5275; 1 of 472 port registers over

``u_seq/hold_valid_reg`` sits by the west-edge pins, on the leaf ``clknet_leaf_404_clk_regs`` on which the clock-tree stage hung ``u_rec_v0`` and ``u_rec_h0``. It lies 63.3 um from the BUFx24 driver, on the far side of the two SRAMs' clock pins. In run 10 the farthest sink of a two-SRAM leaf was 50.5 um from its driver.

Register ``u_recon.xf_ready``
-----------------------------

The rtl check still finds ``u_recon.xf_ready`` unmatched. Its next state reads the next state of the ``tail_state`` machine. Yosys recodes that machine to one-hot, both in synthesis and in the check's view of the RTL, and keeps a copy of the old three-bit register for the outside reader. The copy has a private name, so the netlist's flops (``_246844_`` to ``_246846_``, the first three netlist-only registers of the check's list) pair with nothing, and ``xf_ready``'s cone has three free inputs. A SAT comparison of the cones with those three flops paired by hand proved them equal. Keeping ``tail_state`` out of recoding (``fsm_encoding = "none"``) removes the copy, and in a synthesis of that RTL every input of ``xf_ready``'s cone has a name. That change is in commit 3bcd5dd. The function checks passed on it (bench 12 of 12 with ``trial_cycles`` 506, coverage 99.7% of lines and 99.1% of branches, 30 of 30 mutants and 19 of 20 control mutants, with survivor 106 as before), and it has not yet been through the flow.

Wider margins at global route
-----------------------------

A second flow on the changed RTL repaired slew and capacitance at global route with 30% and 20% margins instead of 15% and 10%, to leave less for after routing. Placement read +7.04 ps and the clock tree +0.14 ps, but the repair at global route put 927 buffers on 514 nets (338 on 205 in this run) and ended at -132.38 ps (TNS -2.61 ns). The worst path, into ``ib1_wdata[25]_reg``, runs through a hold buffer and a BUFx6f that drives 47.7 fF of wire into an AND2 whose stage then takes 282 ps. That flow was stopped at detailed routing, and the margins stay at 15% and 10%.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - WNS
     - TNS
     - Hold
     - Other
   * - Placement
     - +1.88 ps
     - 0
     - not run
     - design area 29,955 um2
   * - Clock tree
     - -0.68 ps
     - -1.9 ps
     - +10.0 ps
     - design area 31,021 um2
   * - Global route
     - -12.16 ps
     - -21.4 ps
     - +1.84 ps
     - overflow 0, M2 48.8%, M6 25.5%
   * - Detailed route
     - -20.9 ps
     - -115.9 ps
     - -7.7 ps
     - 0 violations, 54 minutes, 24.2 GB
   * - Repair after routing
     - +6.4 ps
     - 0
     - +3.0 ps (+3.3 ps shift)
     - 263 cells to SLVT, 20 slew swaps, 788 hold swaps
   * - Sign-off
     - +6.38 ps
     - 0
     - +3.05 ps
     - cell area 19,109 um2, 81.47 mW

Sign-off
--------

``make signoff`` then ran as one target in a checkout of commit 1a06931, with every flow stage reused by its key, so it rebuilt nothing. The sign-off command ran in full and gave ``SIGNOFF FAIL intra_trial (not signed off): 24 passed; failed: clocks, record; open: rtl, ir, electrical``, and every own check passed and failed on its bad input. The record check failed because ``runs/signoff.csv`` did not exist yet. A second full run with ``--record`` wrote it.

``runs/11_signoff_status.txt`` holds the status lines of the four ``--only`` runs. Passed: slack, parasitics, corners, exceptions, constrained, sdc, placement, grid, macros, power, routing, lvs, size, structure, equiv, crossings and gatesim. Antenna is not applicable. Open: electrical (5 pins at SS), ir (VSS 2.75%) and rtl (``u_recon.xf_ready``). Failed: clocks (one register). The drc result and the project's own checks are in the status file.

A flow of commit ab92128, with both changes, was started after this run and reached global route in this session: placement +10.76 ps, clock tree +1.11 ps with +9.58 ps of hold, and global route -33.53 ps (TNS -0.17 ns), +5.0 ps of hold and no overflow. Its grid stage counted 39.3% of the M5 tracks, 22.2% of M6 and 24.5% of M7. It has not been routed or signed off.

A clean clone of commit b831511, run through ``.ci/run`` with an empty HOME and ``CI=true``, passed 10 of 10 steps in about 56 minutes, with the flow through placement at the pinned four threads.
