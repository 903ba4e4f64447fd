Release 1.2 sign-off
====================

We cloned the repository at commit 7241224 into a new folder with an empty home directory and ran
``make signoff`` there as a new user would, with 8 threads. It rebuilt release 1.0 from synthesis to the GDS and
views, then built release 1.1 (the DELETE patch, its synthesis and the ECO on release 1.0's routed database) and
release 1.2 (the 1.25 GHz grade from synthesis at 800 ps) side by side with their views. It then ran release 1.1's
equivalence proof, the ECO's register check and the scan-mode comparison of releases 1.0 and 1.1 with its moved
chain link, and signed off the three configurations one after another, each with the own checks and path reports
of its layout. The whole run took 117 minutes. ``signoff run signoff/hkc_fast.toml --release`` then ran on the same
build.

The final DEFs of this build are byte for byte those of the working tree: release 1.0's (sha256
``f97742f6...``) and release 1.1's (``a2b3e68f...``) are the released ones, and release 1.2's is ``a850e26f...``, the
grade's fourth layout (record Layouts of the 1.25 GHz grade). So the three flows repeat from a clean folder, and
the grade's settings leave releases 1.0 and 1.1 as they were. The committed views of each release equal the
rebuilt ones, and ``runs/signoff.csv`` holds every recorded figure within the record check's bounds.

Verdicts
--------

``make signoff``, release 1.0::

    figures: bench_reply_interval_cycles=2 bench_reply_latency_cycles=6 synth_cells=45050
             die_area_um2=57812 core_area_um2=56769 cell_area_um2=8756.9 wire_length_um=5.69e+05
             power_mw=126.48 period_ns=0.941 setup_slack_ns=0.056472 hold_slack_ns=0.00713
             timed_endpoints=56532 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS hkc: 30 passed; not applicable: frozen, antenna, levels, faults

``make signoff``, release 1.1::

    figures: bench_reply_interval_cycles=2 bench_reply_latency_cycles=6 synth_cells=45046
             die_area_um2=57812 core_area_um2=56769 cell_area_um2=8758.9 wire_length_um=5.7072e+05
             power_mw=126.46 period_ns=0.941 setup_slack_ns=0.056548 hold_slack_ns=0.007098
             timed_endpoints=56532 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS hkc_delete: 31 passed; not applicable: antenna, levels, faults

``make signoff``, release 1.2::

    figures: bench_reply_interval_cycles=2 bench_reply_latency_cycles=6 synth_cells=45512
             die_area_um2=57812 core_area_um2=56769 cell_area_um2=8889.7 wire_length_um=5.7486e+05
             power_mw=148.68 period_ns=0.8 setup_slack_ns=0.029828 hold_slack_ns=0.006935
             timed_endpoints=56532 exceptions=2 excepted_endpoints=0 throughput_mrps=625
    SIGNOFF PASS hkc_fast: 31 passed; not applicable: antenna, levels, faults

``signoff run signoff/hkc_fast.toml --release`` on the same build::

    figures: (the same as release 1.2's above)
    SIGNOFF PASS hkc_fast: 31 passed; not applicable: antenna, levels, faults

The release run took 22 minutes and passed every check with the same figures. Nothing was pending.

Release 1.2's checks in ``make signoff``, with the times at which they ended::

    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 222 s
    PASS  frozen       4 of 4 items passed, 282 s
    PASS  bench        16 of 16 items passed, 294 s
    PASS  slack        36 of 36 items passed, 443 s
    PASS  clocks       16 of 16 items passed, 1021 s
    PASS  ir           2 of 2 items passed, 1415 s
    PASS  drc          3 of 3 items passed, 1445 s
    PASS  mutants      2 of 2 items passed, 1447 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

The other 20 checks (lock, size, structure, crossings, design, coverage, placement, grid, parasitics, lvs,
electrical, corners, rtl, macros, routing, power, exceptions, constrained, sdc and gatesim) passed as well.

Own checks
----------

Every own check passed on each layout. Release 1.2's::

    CHECK rule_clock_layers PASS 0 violations, wiring off M6/M7 on 0 of 253 tree nets [6_final.def]
    CHECK rule_padding PASS 0 violations on 0 of 28187 cells with 5 or more signal pins [3_place.def]
    CHECK rule_padding PASS 0 violations on 0 of 27656 cells with 5 or more signal pins [6_final.def]
    CHECK rule_m7_tracks PASS 0 shapes on reserved M7 tracks [6_final.def]
    CHECK utilization PASS 52.35% over the L core 46375 um2 (target 52% +-2) [6_final.def]
    CHECK vt_ratio PASS 0.0% SLVT (2 of 56506 cells, limit 32%) [6_final.v]
    CHECK skew PASS SS skew 42.3 ps, port window 11.2 ps; FF skew 31.3 ps, port window 11.5 ps; insertion clk
          SS +9.5, s_axi_aclk SS +4.6, clk FF +4.7, s_axi_aclk FF +4.2 ps (limits 80 and 30 ps, insertion within
          10 ps)
    CHECK abstract PASS 1219 signal pins, 0 under an obstruction, 1219 reached, 1219 nets routed with 0 router
          violations; 1071 reserved M7 tracks, 1071 wires drawn, 0 violations in the router's check
    CHECK liberty PASS slow 1212 ports, worst req_data[123] hold fall slack (clk) -0.25 ps of 1.00; typical ...
          +0.84 ps of 3.92; fast ... +0.67 ps of 3.29 (limit 1% or 1 ps)
    CHECK scan_shift PASS 16 chains shift, lengths 844 845 ... 845 89, 56 spare flops
    CHECK xprop PASS four-state 0 unknown in 400 cycles, random start 1 0 unknown ..., random start 2 0 unknown ...

Release 1.0's and 1.1's own checks gave the figures of their release runs (skew 41.0 ps at SS and 38.0 and
37.8 ps at FF, port window 14.4 and 9.5 ps, utilization 52.07%, 0% SLVT). The ECO's checks::

    ECO STOPPED: a register would be added or removed                      (make eco-register-check, as it must)
    CHECK scan_equivalence PASS 15760 points with scan_en=1: 15754 equal by structure, 0 by SAT, 6 of 6 listed
          points differ as expected, 12763 registers paired, 27 s
    CHECK scan_equivalence FAIL differing 1: register u_egress.rsp_data[242]$_DFF_P_; ...   (moved link, as it must)

Release 1.1's final netlist was proved equal to its patched RTL by the equivalence checker, as in its release run.

Before and after
----------------

================================  ==================  ==================
Figure                            Release 1.1         Release 1.2
================================  ==================  ==================
Core period                       941 ps              800 ps
Throughput                        531 M requests/s    625 M requests/s
Setup slack, SS (sign-off)        +56.5 ps            +29.8 ps
Hold slack, FF (sign-off)         +7.1 ps             +6.9 ps
Synthesized cells                 45,046              45,512
Cell area (sign-off)              8,758.9 um2         8,889.7 um2
Utilization over the L            52.07%              52.35%
SLVT cells                        0                   2
Power on the workload, TT         126.5 mW            148.7 mW
IR drop, VDD / VSS                1.22 / 1.32%        1.43 / 0.91%
Wire length                       570,720 um          574,860 um
================================  ==================  ==================

Power and IR drop rest on the SRAMs' assumed power and are estimates. What was not run here: CI, which ran on
commit 808b6e2 in a fresh clone with an empty home directory (``ci: 9 passed``, 15 minutes with other load on the
machine) and again on commit fef1c8e, which records this run (``ci: 9 passed``, 12 minutes), and the models, which
did not change.
