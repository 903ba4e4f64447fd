Release 1.4 layouts
===================

Release 1.4 is laid out anew with release 1.0's stage scripts at 941 ps, on release 1.1's outline with release 1.2's
grid, the new spare lattice and a gate on every SRAM clock pin. The first layout met timing and routed clean, but its
clock came late against release 1.1's insertion delays, which the chip balances its tree to. The runs below found
the cause and the settings that the release keeps. All ran at six threads; slacks are the layout tool's, the
insertion figures of the kept layouts come from the skew check on the final extraction (``checks/skew.py``).

First layout
------------

The first full layout (register gates as the RTL gives them, RVT ``ICGx1``) reached +19.1 ps of setup and +10.3 ps
of hold, with no router violation, but::

    clock insertion clk on the routed layout: 339.1 ps at SS before, 339.1 ps after, aim 294.1 ps (FF 172.3 ps)
    CHECK skew FAIL ... insertion clk SS +45.0, s_axi_aclk SS +40.6, clk FF +25.4, s_axi_aclk FF +24.2 ps

The insertion trim only adds a chain when a clock is early and sizes the root when it is late, so it could not
help. The tree builder gave ``clk`` a path depth of 7 to 9 cells, against 6 in release 1.0, with its latency at
286 to 308 ps against 242 to 266 ps. Nearly nine tenths of the registers now sit behind gates, where release 1.0
had a third, and the path of a gated register was four top buffers, the RVT gate and two buffers below it, because
the new gates drive 150 to 500 registers each. ``s_axi_aclk`` is built to wait for ``clk`` (CTS-0957), so it came
late by the same amount.

Trials at the clock tree
------------------------

Each trial rebuilt the clock tree on the same placement; figures are the mean ``clk`` arrival at SS and FF on the
placement estimate after the trim (release 1.0's own tree read 294.6 and 147.4 ps the same way, so the aim is
about 294 and 147 ps there):

==========================================================  ==========  ==========  ===========
Trial                                                       SS (ps)     FF (ps)     Depth
==========================================================  ==========  ==========  ===========
RTL gates (first layout)                                    338.3       169.7       7 to 9
Register gates as LVT ICGx2                                 319.6       165.0       7 to 8
Register gates as LVT ICGx3                                 317.2       162.3       7 to 8
ICGx2, tree buffers up to BUFx16f                           331.3       169.1       7 to 8
ICGx2, sink clusters of 40 within 60 um                     322.1       163.9       7 to 9
Tree built without waiting for the other clock              338.7       170.0       7 to 9
Tree builder's own gate cloning                             338.3       169.7       7 to 9
Gates split to 32 registers a copy (RVT ICGx1)              324.9       160.7       7 to 8
Split to 32, ICGx2                                          307.2       156.5       7 to 8
Split to 16, ICGx2                                          309.4       157.2       6 to 8
Split to 24, ICGx3                                          309.4       160.5       6 to 8
Split to 32, ICGx2, first branching buffers sized (kept)    302.3       154.4       7 to 8
==========================================================  ==========  ==========  ===========

The LVT gate and the split each take about 20 ps at SS, and together 31 ps; larger buffers, other clusters and the
tree builder's options did not help (waiting only moves ``s_axi_aclk``; its own cloning copied no gate). Sizing the
first branching buffers below the root, which the trim now does for a late clock with ``CLOCK_TRIM_LEVELS``, took 5
ps more at SS and 2 ps at FF.

Layouts after the change
------------------------

====================================================  ===============  ===============  ===========  =========
Layout                                                clk SS / FF      s_axi SS / FF    Port window  Setup
====================================================  ===============  ===============  ===========  =========
First layout                                          +45.0 / +25.4    +40.6 / +24.2    9.7 / 9.9    +19.1
Split 32, ICGx2                                       +11.0 / +8.2     -3.7 / -7.2      20.0 / 8.9   +45.2
Split 32, ICGx2, branch sizing                        +6.3 / +6.1      +0.2 / -3.1      16.9 / 12.3  +46.0
The same, nets repaired before the tree, ICGx8DC      +2.7 / +3.4      +0.2 / -5.0      33.5 / 16.7  +28.0
Copies placed beside their gate                       +13.6 / +12.6    +1.2 / -2.8      19.3 / 10.2  +43.4
Copies at their groups, repair after the tree         +7.5 / +6.7      +0.3 / -3.1      19.1 / 13.3  +45.2
The same, ``scan_en`` nets repaired too               +8.9 / +8.0      -1.2 / -3.9      19.6 / 12.5  +14.4
Kept: lone-register leaves joined to others           +7.7 / +6.8      -2.0 / -4.2      18.4 / 13.2  +20.3
====================================================  ===============  ===============  ===========  =========

Insertion is in ps against release 1.1's 294.1 and 172.3 ps (``clk``) and 266.4 and 158.2 ps (``s_axi_aclk``); the
port window is the worst port register's distance from its clock's mean at SS and FF (limit 30 ps).

- The third layout passed the skew check, but its sign-off failed on slew: 30 pins over at SS on a branch of
  ``scan_en`` (``load_slew14218/A`` 0.572 ns against 0.32 ns). The copies stand at their registers, so each
  gate's enable and ``scan_en`` nets now reach across the block, and the timing ECO's slew repair had buffered only
  one of them. The enable and ``scan_en`` nets are now repaired in the clock tree stage.
- Repaired before the tree was built, the nets moved the tree: the port window grew to 33.5 ps at a reply register
  (``rsp_data[584]``), and a trim chain for ``s_axi_aclk`` overshot its target by 14 ps, because one buffer added more
  than the 3 ps it was short. The trim now takes out a chain that leaves a clock further from its target than none.
  In the same layout the ICGx5 of a value SRAM, on the longest wire, came 57 ps after the mean, so the SRAM gates
  became LVT ICGx8DC, 5 to 20 ps faster than release 1.0's BUFx6f at the same wire.
- Copies placed beside their gate keep the enable nets short but bring back a level of tree (+13.6 ps).
- Repairing the enable and ``scan_en`` nets once the tree stands passed the skew check (largest SS skew 78.9 ps),
  but sign-off's slew check still failed on the same ``scan_en`` branch (``load_slew14359/A`` 0.571 ns at SS). The
  functional constraints hold ``scan_en`` at 0, and the repair leaves nets under a constant alone, so neither the
  clock tree stage nor the timing ECO had touched it. The hold on ``scan_en`` is now lifted for that repair, and
  sign-off's slew check then passed (13 of 13 items).
- That layout's SS skew rose to 80.3 ps, 0.3 ps over the limit, set by ``u_keystore.cache_get_hit``, the only
  register on its leaf buffer (``clkbuf_leaf_144_clk``, seven buffers deep), 61 ps after the mean. A tighter skew
  limit on the tree builder (25 ps) took the skew to 63.5 ps but the insertion to +34.3 ps, so it was not kept.
  Instead, a register that the clustering leaves alone on a leaf of the free tree now joins the nearest leaf that
  drives several (two registers in the kept layout), and the lone buffer goes.

The kept layout::

    register clock gates given ICGx2_ASAP7_75t_L: 182
    register clock gates split: 70 gates, 275 copies added
    registers moved off leaves of their own: 2
    clock insertion clk: 309.7 ps at SS before, 302.5 ps after, aim 294.1 ps (FF 172.3 ps), 0 buffers added
    worst slack max 20.3 / worst slack min 10.3 (final), 0 router violations
    CHECK skew PASS SS skew 77.9 ps, port window 18.4 ps; FF skew 55.7 ps, port window 13.2 ps; insertion clk SS +7.7,
    s_axi_aclk SS -2.0, clk FF +6.8, s_axi_aclk FF -4.2 ps (limits 80 and 30 ps, insertion within 10 ps)

Left open: the SS skew is 2.1 ps inside its limit, set by the reply's transfer registers, which are on the free
tree seven buffers deep; the views' latest clock path of ``clk`` (``max_clock_tree_path``) is 44 ps above release
1.1's at SS (integration notes, section Release 1.4).
