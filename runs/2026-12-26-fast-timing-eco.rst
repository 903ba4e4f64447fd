Timing ECO of the 1.25 GHz grade
================================

``flow/timing_eco.tcl`` runs on the routed database before fill, over the layout tool's extraction, and writes
``5_3_timing_eco.odb``, from which the final stage starts. It was run four ways: on the first layout, where two
endpoints failed; on the kept layout as the flow's stage; and twice more on the kept layout's routed database with
larger margins, in scratch folders, to see how far its steps reach.

==================================  =========  ============  ==============  ==============  ================
Run                                 Margin     Setup before  Setup after     Cells changed   Nets routed
==================================  =========  ============  ==============  ==============  ================
layout 1, 4 threads                 5 ps       -10.7 ps      +5.9 ps         4 (SLVT)        0
layout 4, the flow's stage          5 ps       +20.8 ps      +20.8 ps        4 (resized)     7
layout 4, scratch, 4 threads        40 ps      +20.8 ps      +40.4 ps        30 (SLVT)       0
layout 4, scratch, 4 threads        80 ps      +20.8 ps      +46.5 ps        1,219 (SLVT)    0
==================================  =========  ============  ==============  ==============  ================

Hold stayed +10.0 ps on layout 1 and +8.2 ps on layout 4 in every run.

On layout 1 the worst path was a reply output behind a BUFx2 driving 22 fF and a long wire, and the second a
crossing from ``s_axi_aclk`` at -0.3 ps. The Vt step took each path's slowest stages first until the expected
gain covered the miss, and four cells on the two paths took their SLVT twins, with no new wire::

    SLVT round 1: 3 paths under 5.0 ps, 4 cells swapped
    SLVT round 2: 0 paths under 5.0 ps, 0 cells swapped
    timing eco, after SLVT:
    worst slack max 5.9

On layout 4 nothing was under the margin. The stage's clock insertion trim sized the five chain buffers of
``s_axi_aclk`` again on extracted parasitics (276.8 to 266.1 ps at SS, aim 266.4 ps), and the slew repair with 5%
in hand found two slew misses and resized their drivers. Two chain buffers and the two drivers are the only change, and their seven
nets were routed again with the chain's nets on M6 and M7::

    clock insertion s_axi_aclk on the routed layout: 276.8 ps at SS before, 266.1 ps after, aim 266.4 ps
    timing eco: 4 cells changed, 0 added, 4 resized, 0 removed, 7 nets to route

The router's count went 8, 15, 7, 4, 4, 0 and 0 over its passes. Sign-off then gave the layout +29.8 ps of setup
at SS and +6.9 ps of hold at FF, and the skew check put ``s_axi_aclk`` 4.6 ps above release 1.1's mean at SS and
4.2 ps at FF.

With margins of 40 and 80 ps the Vt step alone did the work. At 80 ps it gave SLVT to 1,219 cells and left 31
endpoints under the margin, and the sizing and buffering behind it (``repair_failing_paths``) found no step worth
its area, so it changed nothing. These two runs were only to exercise the stage; their databases were thrown
away. The stage's sizing and buffering of failing paths has therefore not yet changed a layout, and its
rerouting has run for the chain trim and the slew repair only.
