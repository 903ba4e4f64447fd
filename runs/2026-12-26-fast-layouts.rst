Layouts of the 1.25 GHz grade
=============================

Four layouts of the grade decided its flow, each from synthesis at 800 ps to GDS with ``make fast`` at 8
threads, and each taking about six minutes. A fifth run, at 4 threads in a scratch folder, tried the rail feeds
before they went into the grade's settings. Slacks are the layout tool's over its own extraction (final) unless
a line says sign-off.

==============================  =========  =========  ========  ============  ==========  ====================
Layout                          Setup      Hold       DRC       IR VDD / VSS  SLVT cells  Insertion (own check)
==============================  =========  =========  ========  ============  ==========  ====================
1: flow of release 1.0          -10.7 ps   +10.0 ps   0         1.75 / 1.27%  0           not measured
2: spares, SLVT steps           +5.4 ps    +9.8 ps    0         passed (*)    3           ``s_axi_aclk`` -108.6
3: rail feeds, insertion trim   +20.8 ps   +8.2 ps    0         not run       2           ``s_axi_aclk`` -35.7
4: chain named apart, ECO trim  +20.8 ps   +8.2 ps    0         1.43 / 0.91%  2           all within 10 ps
==============================  =========  =========  ========  ============  ==========  ====================

(*) Sign-off's IR check passed on layout 2 within its 2%, but its figures were not kept: the next run emptied the
folder.

Layout 1: release 1.0's flow at 800 ps
--------------------------------------

The stage scripts of release 1.0 ran unchanged at the new period. Placement met (+2.7 ps), the tree's estimate
gave +9.2 ps, global route -17.2 ps, and the final extraction -10.7 ps on two endpoints. The worst was a reply
output whose register drove a BUFx2 into a long wire::

    u_egress.rsp_data[580]$_DFF_P_/QN   SDFHx1_ASAP7_75t_L    57.5   354.4
    rebuffer8653/Y                      BUFx2_ASAP7_75t_L     74.4   428.8   (22.0 fF, 143 ps slew)
    output7260/A                                              64.1   548.6   (wire)
    rsp_data[580]                                                    628.1
    slack (VIOLATED)                                                 -10.7

The second was a crossing from ``s_axi_aclk`` at -0.3 ps. The timing ECO stage, tried on this routed database,
gave SLVT to four cells of the two paths and brought setup to +5.9 ps with no new wire. Sign-off's power and IR
checks on this layout gave 1.75% of drop on VDD and 1.27% on VSS. The VDD peak lay at the end of a row in the
macro channel at x = 176 um, where a clock leaf buffer and a port trunk buffer stand side by side, 5.5 um along
the rail from the nearest VDD stack: 9.1 mV of the 12.2 mV fell along the rails and 3.1 mV in the stack.

Layout 2: spare cells and the SLVT steps
----------------------------------------

The spare cells (56 sets, 82.5 um2) went in after global placement, and the Vt step ran after the tree's repair
(10 cells under 20 ps) and after global-route repair (none failing). Final setup +5.4 ps and hold +9.8 ps; the
timing ECO had nothing under its 5 ps margin. Sign-off passed 30 of its 31 checks, setup +17.2 ps and hold
+9.5 ps; the record check failed only because ``runs/signoff.csv`` had no row for the grade yet. The spare
flops, with their clock tied low, passed sign-off's constrained and structure checks with no entry.

The own skew check, with release 1.1's insertion delays as targets, failed::

    s_axi_aclk: 89 registers, arrival 156.6 to 158.6 ps, mean 157.8 ps, skew 2.0 ps
      insertion 157.8 ps against 266.4 ps, -108.6 ps (beyond 10 ps)

In release 1.0 the tree builder had delayed the ``s_axi_aclk`` tree by five buffers to spare hold buffers on the
crossings, as its log said. At 800 ps it did not, saying that no hold check ran on a path from outside the tree, and built a tree of two levels. The grade
therefore gets an insertion step of its own.

Rail feeds, tried at 4 threads
------------------------------

With every rail fed every 3.3 um (Piton-HKC layout flow, section Release 1.2), sign-off's IR check on a layout
at 4 threads gave 1.43% on VDD. The channel's peak was gone (next worst 6.1 mV), and the worst point became the
register file ``u_sketch.u_row_ram0``, which the rail feeds do not reach. The router began with 6,311
violations against 1,505 without the feeds and global routing with 53 overflowed edges against none, but both
cleared; one M6 spacing fault was left, between the metal patches of two VDD stacks 0.23 um apart. A feed stack
is now left out where a stack of its net stands within 0.6 um.

Layout 3: rail feeds and the insertion trim
-------------------------------------------

The trim put five buffers behind the root of ``s_axi_aclk`` (146.0 to 264.3 ps at SS on the estimate) and
resized the root of ``clk`` (303.0 to 300.6 ps). Final setup +20.8 ps and hold +8.2 ps. Sign-off failed: the
chain's instances and nets had the same names, so yosys refused the netlist (rtl, structure, crossings, equiv,
frozen, power and ir could not run) and the SPEF lost the five chain nets, which the parasitics check named.
Without their parasitics ``s_axi_aclk`` read 36 ps early in the skew check, and hold at FF on a crossing into
``u_regs`` failed by 11.8 ps. One reply net was also 0.2 ps over its slew limit (0.3203 ns against 0.32).

Layout 4: the kept flow
-----------------------

The chain's cells are named apart from their nets, and the timing ECO sizes the chain again on extracted
parasitics, where the layout tool read ``s_axi_aclk`` at 276.8 ps; it ended at 266.1 ps against 266.4. The ECO
also repairs slew and load with 5% of the limits in hand (two cells resized). Four cells changed, seven nets
were routed again, and the router ended with no violation. Global routing had ended with 7 overflowed edges,
which detailed routing cleared. Final setup +20.8 ps and hold +8.2 ps.

Every own check passed on this layout::

    CHECK rule_clock_layers PASS 0 violations, wiring off M6/M7 on 0 of 253 tree nets [6_final.def]
    CHECK rule_padding PASS 0 violations on 0 of 27656 cells with 5 or more signal pins [6_final.def]
    CHECK rule_m7_tracks PASS 0 shapes on reserved M7 tracks [6_final.def]
    CHECK utilization PASS 52.35% over the L core 46375 um2 (target 52% +-2) [6_final.def]
    CHECK vt_ratio PASS 0.0% SLVT (2 of 56506 cells, limit 32%) [6_final.v]
    CHECK skew PASS SS skew 42.3 ps, port window 11.2 ps; FF skew 31.3 ps, port window 11.5 ps; insertion clk
          SS +9.5, s_axi_aclk SS +4.6, clk FF +4.7, s_axi_aclk FF +4.2 ps (limits 80 and 30 ps, insertion within
          10 ps)

Sign-off passed on this layout (``signoff run signoff/hkc_fast.toml --record``, 8 threads, 30 minutes)::

    figures: bench_reply_interval_cycles=2 bench_reply_latency_cycles=6 synth_cells=45512
             die_area_um2=57812 core_area_um2=56769 cell_area_um2=8889.7 wire_length_um=5.7486e+05
             power_mw=148.68 period_ns=0.8 setup_slack_ns=0.029828 hold_slack_ns=0.006935
             timed_endpoints=56532 exceptions=2 excepted_endpoints=0 throughput_mrps=625
    SIGNOFF PASS hkc_fast: 30 passed; not applicable: antenna, levels, faults, record

The record check had nothing to compare on this run, which wrote the grade's rows. Sign-off's IR check gave
1.43% (9.99 mV) on VDD at ``u_sketch.u_row_ram0`` and 0.91% (6.38 mV) on VSS at ``u_sketch.u_row_ram1``.

What was not run: a whole sign-off of layout 1. The timing ECO's
sizing, buffering and rerouting of failing paths was not needed on any layout. Tried with margins of 40 and
80 ps on layout 4's routed database, the Vt step gave SLVT to 30 and 1,219 cells, and the repair behind it
changed nothing (at 80 ps it stopped with 31 endpoints short, finding no step worth its area). So the stage's
rerouting has run only for the chain trim and the slew repair.
