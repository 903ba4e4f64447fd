Release 1.3 sign-off
====================

We cloned the repository at commit 3ecd8d0 into a new folder with an empty home directory and ran ``make signoff``
there as a new user would, with 8 threads. It rebuilt release 1.0 from synthesis to the GDS and views, built
releases 1.1 and 1.2 side by side with their views, then release 1.3 (its patch, its synthesis and the metal-only
ECO on release 1.2's final database) with its views. It then signed off the four configurations one after another,
each with the own checks and path reports of its layout, with release 1.1's proofs before its sign-off and release
1.3's proofs, stop check and mask comparison before its sign-off. While the build ran, the checkout was brought
forward to commit 809993c, which adds only documents and release 1.3's rows in ``runs/signoff.csv`` (written by a
``--record`` run on the working build); no input of any stage changed, and release 1.3's sign-off, the last step,
read those rows. The whole run took 174 minutes, beside a CI run and a ``--record`` run on another build in its
first hour. ``signoff run signoff/hkc_fast_drop.toml --release`` ran on the same build, beside the sign-off of
release 1.1, once release 1.3's layout and views were built.

The final DEFs of this build are byte for byte those of the working tree: release 1.0's (sha256 ``f97742f6...``),
release 1.1's (``a2b3e68f...``) and release 1.2's (``a850e26f...``) are the released ones, and release 1.3's is
``650e537b...``. So the four flows repeat from a clean folder, and release 1.3's stage leaves releases 1.0 to 1.2 as
they were. The committed views of each release equal the rebuilt ones.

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

``make signoff``, release 1.3::

    figures: bench_reply_interval_cycles=2 bench_reply_latency_cycles=6 synth_cells=45496
             die_area_um2=57812 core_area_um2=56769 cell_area_um2=8889.7 wire_length_um=5.7564e+05
             power_mw=148.69 period_ns=0.8 setup_slack_ns=0.029828 hold_slack_ns=0.006935
             timed_endpoints=56536 exceptions=2 excepted_endpoints=0 throughput_mrps=625
    SIGNOFF PASS hkc_fast_drop: 31 passed; not applicable: antenna, levels, faults

``signoff run signoff/hkc_fast_drop.toml --release`` on the same build::

    figures: bench_reply_interval_cycles=2 bench_reply_latency_cycles=6 synth_cells=45496
             die_area_um2=57812 core_area_um2=56769 cell_area_um2=8889.7 wire_length_um=5.7564e+05
             power_mw=148.69 period_ns=0.8 setup_slack_ns=0.029828 hold_slack_ns=0.006935
             timed_endpoints=56536 exceptions=2 excepted_endpoints=0 throughput_mrps=625
    SIGNOFF PASS hkc_fast_drop: 31 passed; not applicable: antenna, levels, faults

The release run took 45 minutes beside the other sign-off and passed every check, the record check among them
(17 of 17 figures within its bounds). Nothing was pending. Its checks, with the times at which they ended::

    PASS  rebuilt      6 of 6 items passed, 5 s
    PASS  frozen       9 of 9 items passed, 286 s
    PASS  lvs          7 of 7 items passed, 509 s
    PASS  equiv        6 of 6 items passed, 1420 s
    PASS  slack        36 of 36 items passed, 1541 s
    PASS  coverage     3 of 3 items passed, 1997 s
    PASS  bench        16 of 16 items passed, 2297 s
    PASS  gatesim      24 of 24 items passed, 2308 s
    PASS  ir           2 of 2 items passed, 2457 s
    PASS  drc          3 of 3 items passed, 2647 s
    PASS  mutants      2 of 2 items passed, 2691 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

Release 1.3 in ``make signoff``
-------------------------------

Release 1.3's proofs, stop check and masks, before its sign-off::

    eqcheck (final netlist, spare paired, against the synthesized netlist):
      Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ... scan_en=0
    drop-equivalence-check: Verdict: INCONCLUSIVE (exit 2): unmatched-registers
      u_regs.core_rdata[5]$_DFFE_PP_:data differs (the wrong-select copy fails, as required)
    CHECK scan_equivalence PASS 15816 points with scan_en=1: 15814 equal by structure, 0 by SAT, 2 of 2 listed
      points differ as expected, 12819 registers paired
    CHECK scan_equivalence FAIL differing 1: register u_egress.rsp_data[203]$_DFF_P_ (the moved link, as required)
    METAL ECO STOPPED: line 112: a cell would be added (spare_55_AND2x2_1 is not in the start database)
    GDS XOR PASS: 12 layers changed (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7), no front-end layer
    GDS XOR FAIL: front-end layers changed: well drawing (1/0), ... (hold15628 moved by a site, as required)
    func: worst setup 20.8 ps, worst hold 8.2 ps      (make drop-points, layout tool's timing)
    shift: worst setup 5495.0 ps, worst hold 8.2 ps

Release 1.3's own checks after its sign-off::

    CHECK rule_clock_layers PASS 0 violations, wiring off M6/M7 on 0 of 253 tree nets
    CHECK rule_padding PASS 0 violations (placed, and on the final DEF)
    CHECK rule_m7_tracks PASS 0 shapes on reserved M7 tracks
    CHECK utilization PASS 52.35% over the L core 46375 um2
    CHECK vt_ratio PASS 0.0% SLVT (2 of 56506 cells, limit 32%)
    CHECK skew PASS SS skew 42.3 ps, port window 11.2 ps; FF skew 31.8 ps, port window 11.5 ps; insertion clk
      SS +9.5, s_axi_aclk SS +4.6, clk FF +4.7, s_axi_aclk FF +4.2 ps (insertion within 10 ps)
    CHECK abstract PASS 1219 signal pins, 1219 reached, 1219 nets routed with 0 router violations
    CHECK liberty PASS slow, typical, fast: 1212 ports each within the check's bounds
    CHECK scan_shift PASS 16 chains shift, lengths 845 845 845 845 845 845 845 845 845 845 845 845 845 845 845
      89, 55 spare flops
    CHECK xprop PASS four-state 0 unknown in 400 cycles, random starts 1 and 2 likewise

Against release 1.2's own checks, only the core skew at FF (31.3 to 31.8 ps) and chain 0's length (844 to
845) changed; release 1.1's insertion targets still hold with the same margins.
