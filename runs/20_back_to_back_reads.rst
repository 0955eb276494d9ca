Reads sent back to back
=======================

The bench's AXI master lowered ``arvalid`` after each read handshake and waited for the data before it sent the next address. It never presented a read while the register port held another, so the port's ``arready`` after a handshake was never seen at the ports of ``intra_trial``. A fault that raised ``arready`` in the cycle after each handshake passed every run in CI.

Fix
---

``test=axi`` now sends 24 reads back to back, with ``ID`` between each of the twelve read-write registers, so that every read returns other data than the read before it. It does this four times, with ``rready`` 0, 1, 2 and 3 cycles late before each beat, and expects one OKAY response for each read, in order, with that register's value. The RTL is unchanged. The interface guide now states that the port holds one read at a time.

The step was run against the fault in a copy of the project, with ``arready`` set from ``!ar_held_next || !rvalid_next`` in ``axil_regs``. The port then takes a second read while the first waits for ``rready``, the second read's data replaces the first on ``rdata``, and one response is lost. With ``rready`` on time the reads still complete correctly, so only the sequences with ``rready`` late can fail, and the run stops 188 cycles into the step::

    BENCH FAIL: cycle 5460: the R response changed or fell before rready

With the monitor's check that R holds until ``rready`` removed from the copy's bench as well, the step's own count fails::

    BENCH FAIL: AXI reads sent back to back: 13 of 24 answered, 24 taken, no data within 512 aclk cycles

On the RTL, ``test=axi,busy`` passes, and the new step takes 642 ``clk`` cycles of the run.

Run
---

``make signoff`` ran on a clean clone of commit e80f729, with an empty build folder and an empty HOME. It rebuilt every stage from the RTL to the GDS and the views, then ran the sign-off command and the project's own checks. It took 3 hours 21 minutes and exited with status 0::

    PASS  bench        16 of 16 items passed, 126 s
    PASS  gatesim      24 of 24 items passed, 881 s
    PASS  mutants      2 of 2 items passed, 1410 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS intra_trial: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: all steps passed

The flow stages gave run 19's figures. Placement reached -3.74 ps, global route 1,468,604 um with no overflow, the repairs after routing made 631 hold swaps, the slew stage stopped once on DRT-1231 at ``u_recon/res_entry[2][78]_reg/SE`` and routed clean on its second try, and the final database has +5.69 ps of setup and +2.97 ps of hold.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Run 19 (commit a6356a6)
     - Run 20 (commit e80f729)
   * - Setup at SS, hold at FF
     - +5.69 ps, +2.97 ps
     - +5.69 ps, +2.97 ps
   * - Clock-pin slew at TT
     - 51.9 ps
     - 51.9 ps
   * - Static IR drop, VSS, and power
     - 2.22% at 80.35 mW
     - 2.22% at 80.34 mW
   * - Cell area
     - 19,292 um2
     - 19,292 um2
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.7%, 99.0%
     - 99.7%, 99.0%
   * - Gate-level runs
     - 24 of 24
     - 24 of 24, with the new step on both netlists

Every own check passed with run 19's figures and rejected its bad input. ``signoff run signoff/intra_trial.toml --release`` on the same build printed ``SIGNOFF PASS``. A CI rehearsal of e80f729 on a clean clone passed 11 of 11 steps in 31.2 minutes, beside this run's flow stages. The status lines are in ``runs/20_signoff_status.txt``.

Not done
--------

Sign-off's drc ran on 124 of the die's 616 windows, as in run 19.

The write channel was probed in the same copy with the new bench, by two faults of the same kind. With ``awready`` set from ``write_state_next == WRITE_IDLE || !aw_held_next``, or ``wready`` from ``write_state_next == WRITE_IDLE || !w_held_next``, every bench run passes. The bench sends each write's address and data and takes its response before the next write, so neither fault is seen. Both are listed as open, and no test for them was added.
