Release 1.4 sign-off runs
=========================

Release 1.4's sign-off runs on the kept layout settings (record Release 1.4 layouts), at eight threads, with
``signoff run signoff/hkc_lp.toml --record``. The first two failed on the slew of a ``scan_en`` branch and on
sign-off's port skew at one scan chain end. Both were mended in the flow, the clock layer rule then needed one
more step in the timing ECO, and the run on the layout that ``make lp`` builds at commit 185f68f (final DEF sha256
``cdb26a6f...``) gave ``SIGNOFF PASS hkc_lp: 30 passed``, whose figures are in ``runs/signoff.csv``.

Slew on ``scan_en``
-------------------

The run on the layout whose split gates had their enable nets repaired once the tree stood failed one check::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 30 pins over; worst load_slew14359/A 0.5706 ns (at most 0.32)

The net is a branch of ``scan_en`` that feeds the test enables of gate copies placed across the block. The
functional constraints hold ``scan_en`` at 0, and the layout tool's repair leaves a net under a constant alone, so
no stage had repaired it. With the hold lifted for the clock tree stage's repair the next run had five pins
3.5 ps over (``u_regs.core_rdata[17]/SE`` 0.3235 ns), which the timing ECO's repair, under the same hold, left too.
With the hold lifted there as well (one net repaired, one buffer added), sign-off's ``--only electrical`` run on
that layout passes all 13 items.

Port skew
---------

The same run failed sign-off's port skew by 0.5 ps::

    FAIL  clocks       15 of 16 items passed
        fail port_skew/func/SS/clk: 0.047543 ns (at most 0.04705), u_regs.sampled_misc[5]$_DFFE_PP_/CLK at 0.3294,
        mean 0.2818; 1 of 1122 port registers over

Sign-off counts 1,122 registers of ``clk`` on port paths, where the project's own window (the registers that the
clock tree stage puts on port trees) counts 1,083; the difference lies on the scan ports, where the first and last
flop of each chain are on a port path. ``u_regs.sampled_misc[5]`` sits behind the register file's sample gate, whose 29 registers got two levels of
tree below the gate and came about 48 ps after the mean. The stitch picks chain ends by location after global
placement, before any tree exists, so it cannot see this.

A first trial ended every chain on a register of the free clock in the stitch. That improved the own port window
to 13.1 / 9.1 ps, but the new chains changed the placement, and the tree built on it came with ``clk``'s mean
insertion at +10.3 ps at SS and +11.8 ps at FF, beyond the 10 ps allowed, since the insertion trim cannot make a late
clock earlier once its root and first branches are at their fastest sizes. It was not kept.

The kept fix moves chain ends in the clock tree stage instead, once the port trees are sized, where the
arrivals are known and the placement and tree are fixed (``SCAN_END_WINDOW=20``, flow note, section Release 1.4).
Each end further than 20 ps from its clock's mean on the placement estimate trades places with the flop among
the 64 nearest that end of its chain that misses the mean least. Five ends moved, and the tree was the same as
before (``clk`` 302.5 ps at SS after the trim, as in the previous layout)::

    scan chain 4 last flop: u_sketch.g_row[3].g_flag_bank[2].flags[2] for u_sketch.g_row[2].stale, 2.2 ps from the mean for 38.2 ps
    scan chain 5 last flop: u_sketch.g_row[3].g_flag_bank[1].flags[31] for u_sketch.epoch[3], 1.9 ps from the mean for 40.1 ps
    scan chain 6 first flop: u_regs.value_register[2].data[29] for u_regs.sampled_misc[5], 0.7 ps from the mean for 36.8 ps
    scan chain 8 first flop: u_keystore.state_bank[10].length[113] for u_regs.sampled_misc[29], 2.2 ps from the mean for 36.2 ps
    scan chain 13 first flop: u_regs.statistic[1].count[41] for u_egress.xfer_request[47], 6.2 ps from the mean for 31.9 ps

The first version measured chain 15's ends against ``clk``'s mean and moved them for nothing; each chain end is
now measured against its own clock. The own skew check now counts chain ends as port registers too
(``--scan-ends``); on the previous layout it fails with 52.2 ps at SS at ``u_regs.sampled_misc[5]``.

Clock layer rule
----------------

On the layout with the moved ends, the own checks failed the clock layer rule once::

    _014361__copy20: M2 stub of 0.570 um longer than a pin stub, from (18.324, 147.186)
    CHECK rule_clock_layers FAIL 1 violations, wiring off M6/M7 on 1 of 560 tree nets [6_final.def]

The net runs 2 um from a gate copy to its buffer, and the router reached the buffer's input through M2 and M3
because the M6 track above the pin was taken. The timing ECO now reads the rule check's report on the routed DEF
and moves the cell at each long stub one row toward the net's other pins, with its old row blocked while it is
legalized, then routes its nets again (flow note, section Release 1.4). The first try let the legalizer put the
buffer back one site from where it was (a 0.642 um stub), and a moved cell whose master was unchanged was not
routed again at first; both were mended. The buffer now stands three rows lower, the longest tree stub is
0.354 um, and the layout tool's slack is unchanged (+33.6 ps setup, +10.4 ps hold).

The passing run
---------------

``signoff run signoff/hkc_lp.toml --record`` on the layout of commit 185f68f::

    PASS  clocks       16 of 16 items passed, 2138 s
    PASS  slack        36 of 36 items passed, 1164 s
    PASS  electrical   13 of 13 items passed, 1160 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=79.581 period_ns=0.941 setup_slack_ns=0.038914 hold_slack_ns=0.009833
             timed_endpoints=57310 exceptions=2 excepted_endpoints=0 throughput_mrps=531.35 cell_power_mw=12.169
    SIGNOFF PASS hkc_lp: 30 passed; not applicable: antenna, levels, faults, record

====================  ===========================================================================================
Check                 Result
====================  ===========================================================================================
lock, rebuilt, size   pass; rebuilt 6 of 6 (the LEF equals release 1.1's file, the Liberty and SDC views the build's)
structure, design     pass
crossings, frozen     pass; frozen holds release 1.1's ports, pins, pin order and outline
equiv, rtl            pass (scan_en held at 0)
placement, grid, lvs  pass
slack, corners        pass, 36 of 36 items; setup +38.9 ps at SS, hold +9.8 ps at FF, shift setup +5.42 ns
clocks                pass; port skew of ``clk`` 40.7 ps at SS of 47.05 (``u_regs.read_waiting``), 31.3 at TT,
                      26.0 at FF; clock slew 38.9 ps of 60
electrical            pass, 13 of 13
constrained, sdc      pass
bench, gatesim        pass, 16 and 24 items
coverage, mutants     pass; 579 of 579 lines, 260 of 260 branches; 27 of 30 and 20 of 20 mutants
power, ir             pass; VDD 0.66%, VSS 0.48% (estimates)
goals                 pass, 6 of 6: interval 2, latency 6, 531.35 M requests/s, cell power 12.17 mW
drc, routing          pass, 0 deck violations, 0 router violations
====================  ===========================================================================================

The mutation run's survivors are those of the earlier runs: mutant 23 (``commit_waiting``, guarded as in every
release), mutant 20 (a ``commit_set`` bit in one state bank's install decode) and mutant 25 (one bit of a stale-flag
clear mask). ``make lp-mutant-tests`` catches mutant 25 at the ports with a directed case, and shows by a proof that
mutant 20 cannot reach a port with ``scan_en`` at 0, because that bank's clock gate is closed at every install that
the wrong decode would take; the case catches it once the gate is opened.

Own gate mutants (``make lp-mutant-tests`` on the working tree on 2026-12-27, at the commit that adds the check,
13.8 min with four compiler threads): the check that every register clock gate is open at each edge of its unit's
reset (checks note, section Release 1.4, Register gates open in reset) passes on the patched RTL, with 182
register gates sampled 2,730 times and the 18 SRAM gates counted apart. It catches all 31 copies that drop the
reset term from one register gate enable each; the insertion CRC's gate, whose load term the registered reset
sets one edge later, is caught at the core reset's first edge alone. The mutant 25 case and the gate proof with
its two failing variants passed in the same run. The locked bench was not run on the 31 copies.

Power, TT, workload, from the passing run's figures, against release 1.1's sign-off run (record Release 1.1
power by group):

==========================================  =============  =============
Group                                       Release 1.1    Release 1.4
==========================================  =============  =============
Standard cells (clock, sequential, comb.)   22.83 mW       12.17 mW (goal at most 20.6)
of which clock network                      6.00 mW        4.05 mW
of which sequential                         12.20 mW       3.79 mW
of which combinational                      4.63 mW        4.33 mW
SRAM Liberty power (model estimate)         53.63 mW       17.41 mW
SRAM array power (assumed, constant)        50.00 mW       50.00 mW
Total                                       126.46 mW      79.58 mW
==========================================  =============  =============

The standard cells take 12.2 mW against the goal's 20.6 mW, 47% below release 1.1. The SRAM figure falls by
36 mW because the views charge their clock energy on every edge and the gates remove idle edges; a compiled SRAM
gates its own clock, so that part is a model estimate and not a saving of the part.

Own checks
----------

``make lp-checks`` on the same layout passed all 13::

    CHECK rule_clock_layers PASS 0 violations, wiring off M6/M7 on 0 of 560 tree nets [6_final.def]
    CHECK utilization PASS 52.76% over the L core 46375 um2 (target 52% +-2)
    CHECK vt_ratio PASS 0.0% SLVT (0 of 57121 cells, limit 32%)
    CHECK spare_reach PASS largest distance 36.2 um at (272.8, 96.0) to set 8 at (238.2, 106.4), reach 40 um, 20 sets
    CHECK skew PASS SS skew 77.6 ps, port window 17.6 ps; FF skew 54.4 ps, port window 12.7 ps; insertion clk SS +7.3,
      s_axi_aclk SS -2.3, clk FF +6.7, s_axi_aclk FF -4.6 ps (limits 80 and 30 ps, insertion within 10 ps)
    CHECK scan_shift PASS 16 chains shift, lengths 845 845 846 845 846 845 846 845 846 845 846 845 846 845 846 89,
      20 spare flops, each clock's chains within 1

with the padding and M7 track rules at 0 violations, the abstract check (1,219 pins reached, 1,071 reserved tracks),
the Liberty check (1,212 ports within 1% or 1 ps at each corner), no clock-path slew limit to measure, and the
four-state runs with no unknown control output. The port window now counts the scan chain ends (1,107 port
registers of ``clk``).
