Second full sign-off
====================

``make signoff`` removed the build folder, rebuilt every stage from synthesis to the GDS and the views
with the register file stacks and the moved SRAM clock buffers (record ``2026-12-25-regfile-stacks``),
and ran the whole sign-off configuration with 8 cores, then the project's own checks. The RTL is that of
commit f077ea6 (32 filter entries), with the testbench and documents of commit e3ea97f. The rebuilt
final DEF is byte for byte the one of the layout runs that the fix record describes, so the flow stays
repeatable from a clean folder. The run took 34 minutes.

``runs/signoff.csv`` was written before, by ``signoff run --record`` with ``--only`` on every check that
records a figure (bench, size, placement, routing, power, constrained, exceptions, slack, goals), on the
same layout. This run compared its figures with that record.

Verdict
-------

::

    figures: bench_reply_interval_cycles=2 bench_reply_latency_cycles=6 synth_cells=45050
             die_area_um2=57812 core_area_um2=56769 cell_area_um2=8738.2 wire_length_um=5.7114e+05
             power_mw=125.78 period_ns=0.941 setup_slack_ns=0.053737 hold_slack_ns=0.008928
             timed_endpoints=56532 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS hkc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lines of the checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  crossings    2 of 2 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 170 s
    PASS  bench        15 of 15 items passed, 174 s
    PASS  grid         7 of 7 items passed, 418 s
    PASS  lvs          7 of 7 items passed, 421 s
    PASS  parasitics   3 of 3 items passed, 541 s
    PASS  electrical   13 of 13 items passed, 542 s
    PASS  slack        36 of 36 items passed, 544 s
    PASS  corners      11 of 11 items passed, 544 s
    PASS  rtl          7 of 7 items passed, 590 s
    PASS  placement    4 of 4 items passed, 659 s
    PASS  power        4 of 4 items passed, 845 s
    PASS  exceptions   3 of 3 items passed, 1047 s
    PASS  clocks       16 of 16 items passed, 1048 s
    PASS  constrained  19 of 19 items passed, 1048 s
    PASS  sdc          21 of 21 items passed, 1050 s
    PASS  gatesim      22 of 22 items passed, 1107 s
    PASS  macros       11 of 11 items passed, 1211 s
    PASS  routing      6 of 6 items passed, 1305 s
    PASS  ir           2 of 2 items passed, 1469 s
    PASS  drc          3 of 3 items passed, 1547 s
    PASS  mutants      2 of 2 items passed, 1577 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    N/A   frozen, rebuilt, antenna (the kit has no antenna rules), levels, faults

    pass drop/VDD 1.2164 % (at most 2), 8.51 mV at u_sketch.u_row_ram0.u_macro (58.604, 18.048)
    pass drop/VSS 1.0666 % (at most 2), 7.47 mV at clkbuf_leaf_10_clk (137.268, 177.12)
    pass port_skew/func/SS/clk 0.022537 ns (at most 0.04705), u_egress.rsp_data[595]$_DFF_P_/CLK

The project's own checks, run by the same recipe::

    CHECK rule_clock_layers PASS 0 violations, wiring off M6/M7 on 0 of 173 tree nets [6_final.def]
    CHECK rule_padding PASS 0 violations on 0 of 27876 cells with 5 or more signal pins [3_place.def]
    CHECK rule_padding PASS 0 violations on 0 of 27874 cells with 5 or more signal pins [6_final.def]
    CHECK rule_m7_tracks PASS 0 shapes on reserved M7 tracks [6_final.def]
    CHECK utilization PASS 52.03% over the L core 46375 um2 (target 52% +-2) [6_final.def]
    CHECK vt_ratio PASS 0.0% SLVT (0 of 55192 cells, limit 32%) [6_final.v]
    CHECK skew PASS SS skew 46.3 ps, port window 23.5 ps; FF skew 37.9 ps, port window 23.5 ps
    CHECK clock_slew PASS no clock-path slew limit in the SDC (...)
    CHECK scan_shift PASS 16 chains shift, lengths 844 845 845 ... 845 89
    CHECK xprop PASS four-state 0 unknown in 400 cycles, random start 1 0 unknown ..., random start 2 0 unknown ...

Figures
-------

==================================  ===================  ===================
Figure                              First sign-off       This run
==================================  ===================  ===================
Setup WNS, SS (ps)                  +45.3                +53.7
Hold, SS / FF (ps)                  +33.4 / +8.5         +25.0 / +8.9
Skew of ``clk``, SS / FF (ps)       48.1 / 33.4          46.3 / 37.9
Port window, SS / FF (ps)           35.0 / 25.3          23.5 / 23.5
Static IR, VDD / VSS                2.22% / 1.78%        1.22% / 1.07%
Power (mW)                          125.84               125.78
Placed cells (no fill or tap)       54,800               55,192
Utilization over the L core         51.92%               52.03%
Router violations                   0                    0
==================================  ===================  ===================

Skew and port window are the project's skew script. Sign-off's own clock check gives 35.3 ps of skew
and a port window of 22.5 ps at SS.

Not checked
-----------

- The drc check runs the deck on 124 of the die's 616 windows, and does not judge 78,659 markers in
  15 rules that stock blocks break too. The SRAMs are black boxes taken as their LEF pins there.
- Power and IR drop rest on the SRAMs' Liberty power and the specification's assumed macro power, and
  the SRAM paths on their typical-only timing view, so those figures are estimates.
- The README's picture (``doc/layout.png``, 797 pixels wide) comes from ``make picture`` on this run's
  final DEF. The Makefile is one of every stage's inputs, so once the picture's scale was set there the
  target ran the layout stages again, and the DEF came out the same byte for byte.
