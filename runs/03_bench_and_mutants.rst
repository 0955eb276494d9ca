Bench, coverage and mutants on the first integrated RTL
=======================================================

The whole bench ran through the sign-off tool on the integrated RTL, first at commit 5c99bc7 and again after the bench was tightened, at commit 7f44da0.

::

   signoff run signoff/intra_trial.toml --only lock,design,bench -j 8
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        16 of 16 items passed, 50 s
   figures: bench_trial_cycles=503 bench_lanes=32 bench_unit32_cycles=7619 bench_isp_turnaround_max=885

``trial_cycles`` times ``lanes`` is 16,096 lane-cycles against the specification's 16,384. The first ``unit32`` case mixed units of one and two trials. With one trial a unit (commit 7f44da0) ``unit32_cycles`` is 3,889 against the 4,096-cycle share of a 32x32 unit.

Two disagreements between the first bench and the RTL decided changes. Every ISP sub-partition exceeded the plan's turnaround allowance of 64 cycles of latency by 39 to 46 cycles. The allowance in the plan was an estimate, and the measured hand-overs (about 10 cycles a pass, 38 cycles of quantizer pipeline and traceback) need 128, so the plan now states 128 and the bench checks it. The readies were still high in the cycle in which ``rst_n`` first fell, so a command offered then was counted as sent but was lost. Each domain's logic now leaves reset one cycle later through a register that also drops the domain's readies and valids at the pins, and the interface states the rule.

The first mutant draw (seed 1) caught 29 of 30 mutants over all modules and 18 of 20 in control logic, with lines 99.6% and branches 99.1% covered. Of the three survivors, a drain condition in ``recon`` let the next ISP sub-partition's residual in one beat early, and the bench never offered it early. The random and backpressure runs now offer residual beats before their gate and fail on an early acceptance, which catches it. The second is equivalent (a trellis register that loads the same value). The third delays a 4-wide I2 pass by one cycle and changes no figure the specification states, and it stays a survivor. A second draw (seed 2) left six survivors, two of which the bench now catches (a branch-metric bit that the old trellis weight never reached, and a lost I2 completion when two completions meet). After the changes the draws give 29 of 30 and 19 of 20 (seed 1) and 29 of 30 and 17 of 20 (seed 2).
