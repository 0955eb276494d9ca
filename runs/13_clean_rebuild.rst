Clean rebuild through make signoff
==================================

Run 13 is ``make signoff`` on a fresh clone of commit b867e13, with an empty ``build/`` folder, an empty HOME and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment. Threads were pinned as the Makefile sets them: four for the flow stages, eight for detailed routing and the repairs after it, and eight sign-off jobs. The target rebuilt every stage from the RTL to GDS and the hand-off views, ran the full sign-off command and then every own check with its bad input. It took 166 minutes of wall time, and it printed::

    SIGNOFF PASS intra_trial: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ...
    PASS latency-bad: with 2 extra registers in recon the check fails at 5 cycles, as expected (145 s)
    signoff: all steps passed

Commit b867e13 holds the flow of commit 933c56c plus commit 013d786 (RVT fillers in the refill of the slew repair stage) and documents. Run 12 had signed off the flow of commit 933c56c with every stage up to scan stitching taken from run C under its key, so this is the first run of the target that built everything itself.

Repeatability
-------------

Every database of run 13 is byte-for-byte the same as run 12's, as ``md5sum`` shows for the synthesized netlist and the clock-tree, global-route, detailed-route, repaired and final databases. The two GDS files have 22,270,390 records each and differ only in the date fields of 173 library and structure headers (``BGNLIB``, ``BGNSTR``). The placement report read +10.76 ps as before. All 103 figures in the sign-off report equal run 12's, apart from the RTL simulation time.

The slew repair stage again found no pin over 304 ps and passed the database on unchanged, so commit 013d786 changed nothing here. Its routing part and its retry loop did not run in this flow.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Stage
     - Wall time
     - Peak memory
     - Result
   * - Synthesis
     - 242 s
     - 2.0 GB
     - netlist equal to run 12's
   * - Scan swap, outline, macros, floorplan, grid, scan stitching
     - 40 s
     - 0.8 GB
     -
   * - Placement
     - 2,035 s
     - 2.9 GB
     - +10.76 ps, TNS 0
   * - Clock tree
     - 492 s
     - 3.0 GB
     - database equal to run 12's
   * - Global route
     - 1,196 s
     - 4.5 GB
     - database equal to run 12's
   * - Detailed route
     - 2,870 s
     - 24.1 GB
     - 0 violations, database equal to run 12's
   * - Repair after routing
     - 402 s
     - 4.3 GB
     - database equal to run 12's
   * - Slew repair
     - 143 s
     - 3.9 GB
     - setup +13.2 ps, hold +3.0 ps, 0 pins over 304 ps, nothing to repair
   * - Final, GDS, views at SS, TT and FF
     - 451 s
     - 4.0 GB
     - final database equal to run 12's
   * - Sign-off command
     - about 27 minutes
     - about 25 GB in use on the machine
     - SIGNOFF PASS, 29 checks
   * - Own checks and bad inputs
     - about 9 minutes
     -
     - every check passed, every bad input failed as it should

Sign-off figures
----------------

Setup +13.20 ps at SS and hold +3.01 ps at FF, in both modes and at every corner. Static IR drop 2.13% on VDD and 2.23% on VSS at 81.42 mW. Cell area 19,124 um2, 134,066 cells after synthesis. These are run 12's figures, now from a run that built them. The own checks read utilization, outline, pins and macros as planned, grid share 21.6% of M6 and 24.5% of M7, SLVT 6.9%, no shape on M8, M9, V7 or V8, the trellis loop at 763.4 ps alone at SS, 8 chains of 16,690 flops shifting, 13 control outputs known after reset, and a reconstruction latency of 3 cycles.

``runs/signoff.csv`` was written again by a full sign-off run with ``--record`` on the same build, which also passed (``SIGNOFF PASS``, 28 checks, with record not compared while it writes). The file had held run 11's figures. Setup moved from +6.38 ps to +13.20 ps, cell area from 19,109 to 19,124 um2 and the synthesized cell count from 134,098 to 134,066.

Mutant 106
----------

Control mutant 106 (the ``staged`` load of ``dq_trellis`` on every loop clock instead of on ``advance``) had been taken as equivalent on the reasoning that its extra loads are overwritten before the window reads them. A formal comparison now shows that reasoning was incomplete. The window is also written in reset cycles, and there the mutant stores another entry. ``make proof-mutant106-every-slot`` finds this in 3 steps (a pick, then ``rst_n`` low)::

    proof-mutant106-every-slot: PASS, counterexample at step 3 as expected

With reads compared only for slots written after an advance since the last reset, ``make proof-mutant106`` proves every output equal without a depth bound (``abc pdr``, 357 s)::

    proof-mutant106: DONE (PASS, rc=0)
    proof-mutant106: PASS, the mutant equals dq_trellis on every compared output, unbounded proof by pdr (357 s)

The traceback reads slots only after the pick of a group, and every group takes 16 advances, one for each slot, so that condition holds wherever a read reaches the ports. That last step is an argument from the RTL (``dq_branch`` extracts positions 0 to 15 of every tile, and the pick needs ``advance`` with ``last``), not part of the proof. ``make proof-mutant106-bad`` finds a counterexample for a mutant that loads ``staged`` on every cycle except an advance, in 17 s.

CI
--

A clean clone of commit 19e3a1e, which runs the function checks beside the flow and the checks on the placed database side by side, passed 10 of 10 steps through ``.ci/run`` with an empty HOME and ``CI=true`` in 45 minutes (run 12's rehearsal: about 50 minutes, the stop before it 63 minutes in CI). Global placement alone takes 28 of those minutes on about one core.

Slew stage retry loop
---------------------

The retry loop of ``flow/scripts/eco_slew.sh`` was run end to end, outside make, on run C's repaired database with the stage's inputs (``8_1_eco.odb`` and ``8_route.spef`` in a scratch build folder) and eight threads, as the make target runs it. The first try put 11 repeaters on 11 nets and stopped in detailed routing after about ten minutes, as in run 12's test::

    [ERROR DRT-1231] Pin u_xform\/u_feed\/x_hot\[172\]_reg/SE does not have access point
    eco_slew: try 1 stopped on DRT-1231 at: u_xform\/u_feed\/x_hot\[172\]_reg/SE

The loop listed that pin and started the second try, which routed 411 nets to 0 violations in about 12 minutes (27.5 GB peak), placed 193,401 fillers and wrote the database. That database is byte-for-byte the one that the third hand-started try of run 12's test wrote, whose own extraction read setup +8.35 ps, hold +3.09 ps and no data pin over 320 ps. No timing was read again on it, and the stage has still not repaired anything in a flow that went through sign-off.

A second rehearsal, of commit 1fc8737 on an otherwise idle machine, passed 10 of 10 steps in 38 minutes. The first ran beside run 13's routing.
