Hand-off views
==============

Run 15 wrote the hand-off views of commit e6243bb from run 13's final database with ``make -o flow-gds flow-views`` (the view stages only, since the split of the placement stage re-keys every stage from placement on) and ran the two view checks with their bad inputs. The 14 view stages took about 23 minutes, one OpenROAD session for each mode and corner.

What changed
------------

The views of run 13 had three faults that a chip team would have met.

* The SDC copies sourced the sign-off tool's Tcl file by an absolute path and read the flow's ``::sdc_*`` variables. The hand-off constraints are now generated, one file for each mode and corner, with every port budget resolved to a number from that corner's register arrival. A single file resolved from SS and FF alone read -144.4 ps of hold at SS and 178 ps less setup at FF than sign-off.
* The models counted each output load twice. The constraints' first timing query reduces every net with its ``set_load``, and ``write_timing_model`` kept those reduced nets and added the load again through its tables. Outputs read 14 ps late at 5 fF and 28 ps late at 10 fF at SS. The SPEF is now read again after the constraints.
* ``write_timing_model`` writes clock-to-output from the longest path only, so output hold on a model was optimistic by 15.7 to 44.6 ps. A second arc with the shortest path's delay now stands beside each clock-to-output arc (``flow/scripts/model_min_arcs.py``). A plain copy of the arc is merged into the first by OpenSTA, so the copy carries ``sdf_cond : "1'b1"``. On a two-flop test the copy then gave the block's hold slack (56.44 ps) where the plain model gave 113.90 ps.

The kit's ICG views pass no rising clock edge in OpenSTA while ``scan_en`` is held high, which left about 20,000 shift-mode endpoints untimed in the checks. The view stages derive copies of the SEQ libraries without that ``when`` condition, as sign-off does, and every view session reads them.

Results
-------

``make own-lef`` passed: die 273.780 x 215.460 um, 510 signal pins (377 west on M4, 133 south on M5) in the frozen order, 122 VDD and 122 VSS pins on M7 at both ends of the 61 straps of each net, obstructions on M1 to M7, and no geometry on M8, M9, V7, V8, V9 or Pad in the abstract, the netlist or the GDS. ``make own-lef-bad`` rejected 14 of 14 copies with one fault each.

``make own-timing-views`` passed. The hand-off constraints with the hand-off netlist and SPEF in OpenSTA gave sign-off's slack on all 35,240 endpoints, to 0.0 ps, in both modes at every corner:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - SS setup, hold
     - TT setup, hold
     - FF setup, hold
   * - ``func``
     - 13.2 ps, 8.1 ps
     - 208.3 ps, 9.0 ps
     - 264.2 ps, 3.0 ps
   * - ``shift``
     - 2,558.8 ps, 8.1 ps
     - 2,655.0 ps, 9.0 ps
     - 2,702.9 ps, 3.0 ps

The models, timed nominal in a wrapper with the same budgets, agreed with the block's netlist and SPEF on all 216 port-group figures: inputs to 0.0 ps, output setup to +0.3 to +0.6 ps and output hold to -0.3 to -0.5 ps. The tolerance is 5 ps. ``make own-timing-views-bad`` rejected each faulty view for its reason:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Faulty view
     - Seen by the check
   * - Model written with the port driver (SS)
     - clock-to-output 9.9 to 15.6 ps late
   * - Model without minimum clock-to-output arcs
     - output hold 15.7 to 44.6 ps optimistic
   * - Fast model written with SS and FF loaded in one session
     - clock-to-output 262.8 to 311.6 ps late
   * - ``res_`` input budget 30 ps short at SS
     - 89 endpoints 30.0 ps off sign-off

Not checked
-----------

* The models are compared nominal, because ``write_timing_model`` sets the derates aside. The chip's on-chip variation on the models' input checks is not modelled, and the integration notes ask for a margin there.
* The shift of the minimum arcs is constant over each delay table. It was measured at the constraints' load and checked at another load only on the two-flop test.
* Only OpenSTA was shown to keep the two clock-to-output arcs apart.
* The views were written from run 13's database, not by a ``make signoff`` run of commit e6243bb.
