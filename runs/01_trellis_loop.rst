Trellis loop alone at SS
========================

The add-compare-select loop of the dependent quantizer (``dq_trellis`` with its adders) was synthesized on its own with the flow's mapping rules and timed with OpenSTA at the SS corner (LVT, 0.63 V, 100 C) with a 1.0 ns clock, against the plan's 850 ps budget for logic between flops. Command: ``bash tests/unit/trellis_loop_synth.sh``, commit 2f46c33.

::

   trellis_loop_synth: 5221 cells
   trellis_loop_synth: register to register: data arrival 763.4 ps, setup 8.6 ps, slack 228.0 ps at 1000 ps
   trellis_loop_synth: branch flops to loop flops: data arrival 738.9 ps, setup 8.6 ps, slack 252.5 ps at 1000 ps
   trellis_loop_synth: worst 763.4 ps, within the 850 ps budget by 86.6 ps

The worst path runs from the state history through the neighbour-count decode, the branch-metric select and the carry-save compare to the metric multiplexer, whose select fans out to 26 loads. An earlier form of the loop, with plain ``+`` operators that the flow's synthesis maps to ripple adders, reached 1,017 ps and the script printed FAIL. The loop now writes its 20-bit adds and compares out as prefix and carry-save structures.

The figure is before placement, without wires or clock skew. The placed figure is part of the placement record.
