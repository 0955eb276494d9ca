Runs
====

One line for each run that decided something. Timing is setup at SS in the functional mode with ideal clocks, from placement parasitics. Cell area is the standard-cell area after the run's last stage (for placement, the design area less the 11,866 um2 of macros, taps and buffers included).

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 10 10 8 10 8 10

   * - Run (record)
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
   * - Trellis loop alone (01)
     - 2f46c33
     - synthesis
     - +228 ps
     - 0
     - not run
     -
     -
     -
   * - First full synthesis (02)
     - 5c99bc7
     - synthesis
     -
     -
     -
     -
     -
     - 14,451 um2
   * - Bench and mutants (03)
     - 7f44da0
     - RTL simulation
     -
     -
     -
     -
     -
     -
   * - First placement (04)
     - a7f84e1
     - placement
     - -272.8 ps
     - -266.8 ns
     - not run
     - 0
     - not run
     - 17,493 um2
   * - Placement exp1 (05)
     - 7f44da0
     - placement
     - -199.9 ps
     - -43.2 ns
     - not run
     - 0
     - not run
     - 17,474 um2
   * - Placement exp2 (05)
     - 7f44da0
     - placement
     - -213.3 ps
     - -67.5 ns
     - not run
     - 0
     - not run
     - 17,562 um2
   * - Placement exp3 (05)
     - 602a216
     - placement
     - -225.8 ps
     - -69.2 ns
     - not run
     - 0
     - not run
     - 17,648 um2
