First clock tree, route and GDS
===============================

The first pass through the new stages: the clock tree (``flow/cts.tcl``), global and detailed routing
(``flow/route.tcl``), fill and extraction (``flow/final.tcl``) and the GDS merge, on the placement of
the open-channel run.

Clock tree
----------

The SRAM clock pins were taken off before the tree and each SRAM got a leaf buffer of its own, fed from
the net above the nearest register leaf. Tree nets are held to M6 and M7 by the router's clock range and
by a layer range on every clock net that feeds a buffer (223 nets).

::

    Latency 271.9 - 295.0 ps, skew 23.0 ps          (clk, 13,011 sinks, 641 buffers)
    Latency 211.0 - 211.8 ps, skew 0.8 ps           (s_axi_aclk, 89 sinks)
    clk reaches a clock gate or divider 148.2 ps before its last register.

After the tree 101 registers missed setup, 100 of them from ``rst_n`` (worst -64.3 ps into
``u_regs.statistic[2].count``, and -63.1 ps into the filter's clock-gate enables). Hold repair added
about 4,000 buffers, most of them on the request inputs into the descriptor ring.

Route
-----

Global routing ended with 3 tracks of overflow on 3 gcell edges (1.1% of the die above 100%). Detailed
routing left 957 violations after 4 rounds:

======================================================  =====
Place and kind                                          Count
======================================================  =====
``rpt_*`` pins against the notch (M4 short and end of   325
line)
``s_axi_*`` pins against the notch (M5)                 212
``u_sketch.u_row_ram0`` pin access against the macro's  420
own M4 supply stripes
======================================================  =====

The router counts the notch of the die as an obstruction, and a pin on the notch's edge touches it
(DRT-9950). The ``u_row_ram0`` pins are entered by a via on M5 right at the pin, 24 nm from the end of
the supply stripe beside it. The other three register files, with the same LEF, are entered along M4
and have no violation.

Timing and skew
---------------

From the flow's own extraction: setup +3.8 ps at SS, TNS 0, hold -3.4 ps. The skew check (with the
SPEF) passed:

::

    SS: clk skew 75.4 ps, port window 21.2 ps; FF: clk skew 41.9 ps, port window 15.8 ps
    clk mean 304.6 ps, s_axi_aclk mean 247.4 ps at SS (177.4 and 144.9 ps at FF)

Not done in this run
--------------------

The two trees are not balanced yet (57 ps apart at SS). No sign-off check has run on this layout, and
the router violations above are open. Utilization over the L is 53.0%, at the edge of the 52 +- 1%
that the own check allows.
