CI from a clean clone
=====================

``.ci/run`` was run on a fresh clone of main with an empty HOME and ``CI=true``, as CI runs it.

The first run, at commit 602a216, failed one of its seven steps::

   ci_checks: supply_pins  FAIL 548 supply pins off VDD or VSS
   Error: ci_checks.tcl, 114 checks failed: supply_pins
   6 passed, 1 failed

The setup repair that commit 602a216 added to placement inserts and resizes cells after the stage's last ``global_connect``, so their supply pins were left on no net. The placement stage now connects them after the repair (commit 491933a). The same database, connected, passes every ``ci_checks`` item: sdc, constrained, endpoints, macros, placement, supply_pins, grid_VDD and grid_VSS.

In the first run the model self-test, the function sign-off (lock, design, bench, mutants), the early sign-off on the placed database, the floorplan check, its planted faults and the stack check's faults all passed. The function step took about 8 minutes and the flow about 35, most of it placement.

The second run, at commit 491933a, passed every step::

   7 passed, 0 failed

Its placement gave WNS -225.75 ps and TNS -69197.34 ps at SS. The clone had no locked limits beside it, so the lock check was not applicable there; in the working tree it passes.
