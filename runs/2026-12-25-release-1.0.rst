Release 1.0 sign-off
====================

We cloned the repository at the release commit, da13563, into a new folder with an empty home directory and
ran ``make signoff`` there as a new user would, with 8 threads. It built every stage from synthesis to the GDS
and the views, ran the whole sign-off configuration, the project's own checks and the path reports, and
took 39 minutes. ``signoff run signoff/hkc.toml --release`` then ran on the same build. The RTL is that of
commit f077ea6 (RTL freeze, 32 filter entries); no RTL change was made after it.

The final DEF of this build is byte for byte the one that the same scripts gave in a separate checkout before
the release (record Clock trunks for the port registers, last column), so the flow repeats from a clean
folder. ``runs/signoff.csv`` was not renewed, because every recorded figure stayed within the record check's
bounds.

Verdict
-------

``make signoff``::

    figures: bench_reply_interval_cycles=2 bench_reply_latency_cycles=6 synth_cells=45050
             die_area_um2=57812 core_area_um2=56769 cell_area_um2=8756.9 wire_length_um=5.69e+05
             power_mw=126.48 period_ns=0.941 setup_slack_ns=0.056472 hold_slack_ns=0.00713
             timed_endpoints=56532 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS hkc: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/hkc.toml --release`` on the same build::

    figures: (the same as above)
    SIGNOFF PASS hkc: 30 passed; not applicable: frozen, antenna, levels, faults

The release run took 20 minutes and passed every check with the same figures. Nothing was pending.

The lines of the checks in ``make signoff``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 6 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  crossings    2 of 2 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  bench        15 of 15 items passed, 181 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  placement    4 of 4 items passed, 404 s
    PASS  lvs          7 of 7 items passed, 409 s
    PASS  parasitics   3 of 3 items passed, 553 s
    PASS  electrical   13 of 13 items passed, 554 s
    PASS  slack        36 of 36 items passed, 556 s
    PASS  corners      11 of 11 items passed, 556 s
    PASS  grid         7 of 7 items passed, 592 s
    PASS  rtl          7 of 7 items passed, 703 s
    PASS  power        4 of 4 items passed, 703 s
    PASS  gatesim      22 of 22 items passed, 912 s
    PASS  macros       11 of 11 items passed, 972 s
    PASS  exceptions   3 of 3 items passed, 1008 s
    PASS  clocks       16 of 16 items passed, 1009 s
    PASS  constrained  19 of 19 items passed, 1010 s
    PASS  sdc          21 of 21 items passed, 1010 s
    PASS  routing      6 of 6 items passed, 1019 s
    PASS  ir           2 of 2 items passed, 1320 s
    PASS  drc          3 of 3 items passed, 1401 s
    PASS  mutants      2 of 2 items passed, 1430 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    N/A   frozen, antenna (the kit has no antenna rules), levels, faults

    pass drop/VDD 1.2164 % (at most 2), 8.51 mV at u_sketch.u_row_ram0.u_macro (58.604, 18.048)
    pass drop/VSS 1.3203 % (at most 2), 9.24 mV at clkbuf_leaf_10_clk (137.268, 177.12)
    pass port_skew/func/SS/clk 0.024297 ns (at most 0.04705), u_report.rpt_data[66]$_DFFE_PP_/CLK at 0.3009,
         mean 0.2766; 0 of 1115 port registers over
    pass port_skew/func/FF/clk 0.016093 ns (at most 0.04705), u_report.g_queue[3].entry[25]$_DFF_P_/CLK at
         0.1797, mean 0.1636; 0 of 1115 port registers over

The goals are the outline (``die_area_um2`` 57,811.7 um2, between 57,811 and 57,812) and the workload's reply
interval and latency. The pending list was empty.

The project's own checks, run by the same recipe::

    CHECK rule_clock_layers PASS 0 violations, wiring off M6/M7 on 0 of 218 tree nets [6_final.def]
    CHECK rule_padding PASS 0 violations on 0 of 27876 cells with 5 or more signal pins [3_place.def]
    CHECK rule_padding PASS 0 violations on 0 of 27870 cells with 5 or more signal pins [6_final.def]
    CHECK rule_m7_tracks PASS 0 shapes on reserved M7 tracks [6_final.def]
    CHECK utilization PASS 52.07% over the L core 46375 um2 (target 52% +-2) [6_final.def]
    CHECK vt_ratio PASS 0.0% SLVT (0 of 55604 cells, limit 32%) [6_final.v]
    CHECK skew PASS SS skew 41.0 ps, port window 14.4 ps; FF skew 38.0 ps, port window 9.5 ps
    CHECK clock_slew PASS no clock-path slew limit in the SDC (...)
    CHECK abstract PASS 1219 signal pins, 0 under an obstruction, 1219 reached, 1219 nets routed with 0 router
          violations; 1071 reserved M7 tracks, 1071 wires drawn, 0 violations in the router's check;
          41 power and 41 ground straps on M9
    CHECK liberty PASS slow 1212 ports, worst scan_in[12] hold fall slack (clk) -0.29 ps of 1.00; typical 1212
          ports, worst req_data[173] hold fall slack (clk) -0.17 ps of 1.00; fast 1212 ports, worst
          rsp_data[534] clock to output fall max (clk) +0.63 ps of 3.03 (limit 1% or 1 ps)
    CHECK scan_shift PASS 16 chains shift, lengths 844 845 845 ... 845 89
    CHECK xprop PASS four-state 0 unknown in 400 cycles, random start 1 0 unknown ..., random start 2 0 unknown ...

Worst paths
-----------

The path report (``make reports``, part of ``make signoff``) re-extracts the final DEF as sign-off does, and
its worst setup and hold slacks equal sign-off's. Depth counts logic cells and then buffers and inverters on
the data path. For an input, the launch is the port's arrival, which holds the clock latency of the register
that the port delays refer to, the input delay and the port's driver.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 6 22 38

   * - Check
     - Path
     - Slack (ps)
     - Depth
     - Dominant stage
     - Start and end
   * - setup SS ``func``
     - clk reg-to-reg
     - +56.5
     - 15+1
     - logic 671 ps (83%), top clock-to-Q 99 ps
     - ``u_regs.statistic[9].count[1]$_SDFFE_PP0P_/QN`` to ``u_regs.statistic[9].count[43]$_SDFFE_PP0P_/D``
   * - setup SS ``func``
     - s_axi_aclk reg-to-reg
     - +1279.9
     - 5+6
     - logic 216 ps (41%), top clock-to-Q 93 ps
     - ``u_axi.write_ready$_SDFF_PP0_/QN`` to ``u_axi.s_axi_rdata[29]$_DFFE_PP_/D``
   * - setup SS ``func``
     - request in (req_*)
     - +287.0
     - 0+2
     - input 675 ps (80%)
     - ``req_data[161]`` to ``u_ingress.in_request[161]$_DFF_P_/D``
   * - setup SS ``func``
     - reply out (rsp_*)
     - +95.8
     - 0+4
     - buffers 255 ps (65%), top clock-to-Q 100 ps
     - ``u_egress.rsp_data[548]$_DFF_P_/QN`` to ``rsp_data[548]``
   * - setup SS ``func``
     - report in (rpt_ready)
     - +162.2
     - 3+4
     - input 629 ps (64%)
     - ``rpt_ready`` to ``u_report.rpt_data[18]$_DFFE_PP_/D``
   * - setup SS ``func``
     - report out (rpt_*)
     - +182.3
     - 0+4
     - buffers 276 ps (73%), top clock-to-Q 90 ps
     - ``u_report.rpt_data[35]$_DFFE_PP_/QN`` to ``rpt_data[35]``
   * - setup SS ``func``
     - AXI4-Lite in (s_axi_*)
     - +427.7
     - 6+5
     - input 1211 ps (75%)
     - ``s_axi_wvalid`` to ``u_axi.s_axi_rdata[29]$_DFFE_PP_/D``
   * - setup SS ``func``
     - AXI4-Lite out (s_axi_*)
     - +662.9
     - 0+2
     - buffers 145 ps (58%), top clock-to-Q 93 ps
     - ``u_axi.write_ready$_SDFF_PP0_/QN`` to ``s_axi_wready``
   * - setup SS ``func``
     - clk -> s_axi_aclk
     - +367.3
     - 3+4
     - logic 172 ps (41%), top clock-to-Q 106 ps
     - ``u_regs.core_acknowledge$_DFFE_PP_/QN`` to ``u_axi.s_axi_rdata[29]$_DFFE_PP_/D``
   * - setup SS ``func``
     - s_axi_aclk -> clk
     - +93.6
     - 3+6
     - buffers 359 ps (48%), top AND3x2_ASAP7_75t_R 109 ps
     - ``u_axi.axi_wstrb[1]$_DFFE_PP_/QN`` to ``u_regs.epoch_period[15]$_SDFFE_PP0P_/D``
   * - hold SS ``func``
     - any path
     - +35.9
     - 1+1
     - input 237 ps (74%)
     - ``s_axi_arvalid`` to ``u_axi.read_ready$_SDFF_PP0_/D``
   * - hold SS ``func``
     - clk -> s_axi_aclk
     - +109.3
     - 2+2
     - clock-to-Q 77 ps (48%)
     - ``u_regs.core_ready$_DFF_P_/QN`` to ``u_axi.read_ready$_SDFF_PP0_/D``
   * - hold SS ``func``
     - s_axi_aclk -> clk
     - +89.7
     - 2+2
     - clock-to-Q 69 ps (37%)
     - ``u_axi.axi_wdata[6]$_DFFE_PP_/QN`` to ``u_regs.statistic[1].count[38]$_SDFFE_PP0P_/D``
   * - hold FF ``func``
     - any path
     - +7.1
     - 0+0
     - clock-to-Q 40 ps (100%)
     - ``u_keystore.length_bits[2053]$_DFFE_PP_/QN`` to ``u_keystore.length_bits[2056]$_DFFE_PP_/SI``
   * - hold FF ``func``
     - clk -> s_axi_aclk
     - +41.9
     - 2+2
     - clock-to-Q 37 ps (46%)
     - ``u_regs.core_ready$_DFF_P_/QN`` to ``u_axi.read_ready$_SDFF_PP0_/D``
   * - hold FF ``func``
     - s_axi_aclk -> clk
     - +19.3
     - 2+1
     - clock-to-Q 39 ps (40%)
     - ``u_axi.axi_wdata[25]$_DFFE_PP_/QN`` to ``u_regs.statistic[8].count[25]$_SDFFE_PP0P_/D``
   * - hold SS ``shift``
     - any path
     - +35.9
     - 1+1
     - input 237 ps (74%)
     - ``s_axi_arvalid`` to ``u_axi.read_ready$_SDFF_PP0_/D``
   * - hold FF ``shift``
     - any path
     - +7.1
     - 0+0
     - clock-to-Q 40 ps (100%)
     - ``u_keystore.length_bits[2053]$_DFFE_PP_/QN`` to ``u_keystore.length_bits[2056]$_DFFE_PP_/SI``

The worst setup path is a carry of a 48-bit statistics counter through fifteen OR gates. The launching
register sits 46.7 ps later on the tree than the capturing one::

     Delay   Time   Description
     300.6  300.6   clock network delay (propagated)
      98.8  399.5 v u_regs.statistic[9].count[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
      50.3  449.8 v _067455_/Y (OR3x1_ASAP7_75t_L)
     ...
      45.9 1075.2 v _067643_/Y (AO332x1_ASAP7_75t_L)
      31.6 1106.7 v hold10954/Y (BUFx2_ASAP7_75t_R)
           1106.8   data arrival time
     941.0  941.0   clock clk (rise edge)
     253.9 1194.9   clock network delay (propagated)
     -28.0 1166.9   clock uncertainty
      13.9 1180.8   clock reconvergence pessimism
     -17.6 1163.3   library setup time
            56.5   slack (MET)

The known risks, with this layout's figures, are in Piton-HKC specification, section Known risks.

Figures against the last sign-off
---------------------------------

==================================  ===================  ===================
Figure                              Second sign-off      Release 1.0
==================================  ===================  ===================
Setup WNS, SS (ps)                  +53.7                +56.5
Hold, SS / FF (ps)                  +25.0 / +8.9         +35.9 / +7.1
Skew of ``clk``, SS / FF (ps)       46.3 / 37.9          41.0 / 38.0
Port window, SS / FF (ps)           23.5 / 23.5          14.4 / 9.5
Sign-off port skew, SS (ps)         22.5                 24.3
Static IR, VDD / VSS                1.22% / 1.07%        1.22% / 1.32%
Power (mW)                          125.78               126.48
Placed cells (no fill or tap)       55,192               55,604
Utilization over the L core         52.03%               52.07%
Router violations                   0                    0
==================================  ===================  ===================

Not checked
-----------

- The drc check runs the deck on 124 of the die's 616 windows, at a release too, and does not judge 78,936
  markers in 15 rules that stock blocks break too. The SRAMs are black boxes taken as their LEF pins there.
- Sign-off's rtl check notes that 100 of 41,186 compare points (in ``u_hash``) rest on 20,000 random cycles and
  not on a proof. Its equivalence compares only with ``scan_en`` at 0 and leaves the scan outputs out.
- Power and IR drop rest on the SRAMs' Liberty power and the specification's assumed macro power, and the SRAM
  paths on their typical-only timing view, so those figures are estimates.
- The abstract was tried in OpenROAD's router only, and no via was routed onto the M9 straps.
- The Liberty check compares the port arcs at the constraints' operating point (input slew 0, load 10 fF) and
  in the functional mode only. The clock pins' latency and pulse-width arcs are not compared.
- The port window keeps its 10 ps of margin on the project's script, which reads the layout tool's SPEF.
  Sign-off's own port skew, on its own extraction, is 24.3 ps at SS.
- The README's picture (``doc/layout.png``) comes from ``make picture`` on this build's final DEF, which did
  not rebuild any stage.
