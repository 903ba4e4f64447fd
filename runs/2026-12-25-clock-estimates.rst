Clock tree on extraction-like estimates
=======================================

After the clean route, the extracted clock arrivals at SS differed from what the tree and hold repair
had been built on. The tree builder and the repairs timed the placement with the platform's wire
values, which put the clock about 13 ps later than extraction, and the port budgets were counted from a
register picked as the constraints were read, before any parasitics. At the clock tree stage that
register sat about 60 ps ahead of the request port registers, and hold repair padded every request
input for it. The SRAMs hung a buffer below the register tree and were clocked 35 ps after the
registers, so their inputs needed hold buffers too.

Changes
-------

- Every stage's estimates follow the kit's extraction rules (a hook, since the command is the layout
  tool's own).
- Behind the tree the constraints are read again once the parasitics are in, in the clock tree, the
  routing and the final stage, so that the port budgets count from a register at the real mean.
- Each SRAM's clock buffer is fed from the net two levels above the nearest leaf of registers, and
  only the free tree of ``clk`` is searched, so that no SRAM hangs behind a clock gate.
- Every port that switches gets a buffer after placement, which sign-off's electrical check asks for
  (58 ports had none).

Result
------

Arrivals at SS from the final extraction, mean (range) in ps:

=========================  =====================  =====================
Registers                  Clean route            This run
=========================  =====================  =====================
all of ``clk``             311.2 (299.0 - 369.8)  303.4 (282.0 - 329.3)
``s_axi_aclk``             326.0 (323.6 - 327.2)  313.7 (313.1 - 314.7)
request port registers     309.6 (303.9 - 321.1)  299.8 (295.2 - 305.9)
reply port registers       307.8 (299.0 - 323.8)  305.0 (295.8 - 324.8)
SRAM clock pins            346.1 (315.1 - 369.8)  295.7 (282.0 - 304.8)
=========================  =====================  =====================

The layout tool's figures, before and after the port buffers:

==========================  ==============  ==============  ==============
Figure                      Clean route     Estimates       Port buffers
==========================  ==============  ==============  ==============
Setup WNS at SS (ps)        +31.3           +29.8           +41.8
Hold, SS and FF (ps)        -0.7            +8.5            +10.9
Router violations           0               0               0
Hold buffers                5,705           3,787           3,644
Area (um2)                  24,518 (52.9%)  24,303 (52.4%)  24,405 (52.6%)
==========================  ==============  ==============  ==============

Sign-off's timing checks on the middle layout (``--only slack,electrical,clocks``) passed slack at
every mode and corner (setup +35.9 ps, hold +7.8 ps) and the clock check, and failed only the port
buffers, which the last column adds::

    PASS  clocks       16 of 16 items passed, 866 s
    FAIL  electrical   12 of 13 items passed, 448 s
            fail port_buffers: 58 ports meet logic with no buffer or pad between: req_valid, rpt_ready, ...
    figures: period_ns=0.941 setup_slack_ns=0.035883 hold_slack_ns=0.007797

Most hold buffers that remain sit on the request inputs (about 520, two or three a bit), where the
minimum input delay of 0 meets the spread between early and late clock arrival, and on scan paths
between flops on different leaves (about 700).
