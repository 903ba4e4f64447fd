Release 1.1 sign-off
====================

We cloned the repository at commit 2813a5a into a new folder with an empty home directory and ran
``make signoff`` there as a new user would, with 8 threads. It rebuilt release 1.0 from synthesis to the GDS and
views and signed it off, then applied release 1.1's patch, synthesized it, ran the ECO on release 1.0's routed
database, built release 1.1's views, proved its final netlist equal to the patched RTL, and signed it off with
the own checks and path reports of both. The whole run took 88 minutes. ``signoff run signoff/hkc_delete.toml
--release`` then ran on the same build.

Release 1.0's final DEF from this build is byte for byte the one of the working tree (sha256 ``f97742f6...``),
and so is release 1.1's (``a2b3e68f...``), so both flows repeat from a clean folder. The committed views of
release 1.1 equal the rebuilt ones, and ``runs/signoff.csv`` holds every recorded figure within the record
check's bounds.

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

``signoff run signoff/hkc_delete.toml --release`` on the same build::

    figures: (the same as release 1.1's above)
    SIGNOFF PASS hkc_delete: 31 passed; not applicable: antenna, levels, faults

The release run took 29 minutes and passed every check with the same figures. Nothing was pending.

Release 1.1's checks in ``make signoff``, with the ECO's own lines::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 5 s
    PASS  frozen       7 of 7 items passed, 300 s
            note: placement: frozen.except allows 5 changes
    PASS  equiv        6 of 6 items passed, 323 s
    PASS  bench        16 of 16 items passed, 393 s
    PASS  coverage     3 of 3 items passed, 394 s
    PASS  slack        36 of 36 items passed, 459 s
    PASS  rtl          7 of 7 items passed, 540 s
    PASS  routing      6 of 6 items passed, 1143 s
    PASS  drc          3 of 3 items passed, 1579 s
    PASS  mutants      2 of 2 items passed, 1602 s
    PASS  ir           2 of 2 items passed, 1749 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s

The other 17 checks (size, structure, crossings, design, placement, grid, parasitics, electrical, corners, lvs,
macros, exceptions, clocks, constrained, sdc, power, gatesim) passed as well.

The ECO
-------

The patch step paired all 12,763 registers by RTL name, none with a changed type suffix, and found 155 of 14,821
compare points changed. Six proved rewirings mended 154 of them without a new gate, and bit 4 of the sampled read
data was rebuilt for the new ``ID`` constant::

    rectified pin _053769_/B by new net _001956_ (0 gates, proved): 97 compare points
    rectified pin _047791_/A1 by new net _014949_ (0 gates, proved): 51 compare points
    rectified pin _075365_/C by new net _006618_ (0 gates, proved): 2 compare points
    rectified pin _074432_/A3 by new net _014406_ (0 gates, proved): 2 compare points
    rectified pin _075412_/D by new net _014406_ (0 gates, proved): 1 compare points
    rectified pin rebuffer3294/A by new net _021355_ (0 gates, proved): 1 compare points
    rebuilt at compare point u_regs.sampled_misc[4]
    patch proved at 155 compare points, 45 candidate fixes refuted
    eco: 9 cells added, 5 removed, 54 nets to route
    eco: 22 released nets tapped through a buffer at their driver

Together the rewirings mend the 96 registers of the ``PUTS`` and ``OTHERS`` counters, the 49 sketch registers and
row read enables behind ``counted`` with the two key SRAMs' chip enables, the key store's ``tag_hit_put``,
``tag_miss`` and ``tag_way``, the insertion's two armed-match registers and both bits of ``xfer_class``. The nine
new gates are the rebuilt top of the bit-4 read-data multiplexer and its two address terms. The five removed cells
are the old top of that multiplexer, listed under ``[frozen] except``.

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Release 1.1
     - Goal or bar
   * - Cells added
     - 31 (9 gates, 22 tap buffers)
     - at most 60
   * - Cells removed
     - 5
     - at most 60
   * - Cells resized, moved
     - 0, 0
     - placement frozen
   * - Nets rerouted
     - 314
     -
   * - Ports, pins, pin order, outline, clock tree
     - unchanged
     - frozen

The router rerouted 314 nets for 54 changed ones and 22 tap nets, since it also moves neighbouring wires.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0
     - Release 1.1
   * - Setup slack, SS, func
     - +56.5 ps
     - +56.5 ps (goal +46.5)
   * - Hold slack, SS / FF
     - +35.9 / +7.1 ps
     - +35.9 / +7.1 ps (goal +5.1)
   * - Shift setup, SS
     - +5.49 ns
     - +5.49 ns
   * - Port skew of ``clk`` (sign-off's)
     - 24.3 ps
     - 24.3 ps
   * - Skew, SS / FF (our script)
     - 41.0 / 38.0 ps
     - 41.0 / 37.8 ps
   * - IR drop, worst rail (estimate)
     - 1.32%
     - 1.32%
   * - Power on the workload, TT (estimate)
     - 126.5 mW
     - 126.5 mW

The worst path of each group is the same in both releases, except on the crossing from ``s_axi_aclk`` to ``clk``,
where the rebuilt multiplexer now gives the worst path (``make eco-reports``, layout tool's extraction)::

    release 1.0  setup SS func  s_axi_aclk -> clk  +93.6  u_axi.axi_wstrb[1]$_DFFE_PP_/QN -> u_regs.epoch_period[15]$_SDFFE_PP0P_/D
    release 1.1  setup SS func  s_axi_aclk -> clk  +79.7  u_axi.axi_address[2]$_DFFE_PP_/QN -> u_regs.sampled_misc[4]$_DFFE_PP_/D

The own checks on release 1.1's layout all passed: the three rules with 0 violations (218 tree nets, 27,871
padded cells, the reserved M7 tracks), utilization 52.07%, SLVT 0% of 55,630 cells, skew and port window as
above, the abstract check (1,219 pins reached and routed, 1,071 reserved tracks), the Liberty check (1,212 ports
within 1% or 1 ps at SS, TT and FF), scan shift through all 16 chains and the four-state reset runs on the
patched RTL.

What went unchecked
-------------------

- The ECO's proofs and sign-off's equivalence compare with ``scan_en`` at 0. The scan chains are checked by the
  scan shift simulation only.
- Release 1.1's Liberty files and SDCs were not compared with release 1.0's arc by arc. The LEF is the same file.
- Sign-off's DRC deck sampled 124 of the die's 616 windows, as in release 1.0.
- ``make eco-register-check`` (the ECO stopping on an added register) is not part of ``make signoff``. It ran and
  passed on the same ECO stage in the working tree.
