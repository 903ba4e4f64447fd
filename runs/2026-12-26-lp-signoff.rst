Release 1.4 sign-off runs
=========================

Release 1.4's first full sign-off runs on the kept layout settings (record Release 1.4 layouts), at eight threads,
with ``signoff run signoff/hkc_lp.toml --record``. No run has yet given SIGNOFF PASS, so the release is not signed
off, and no ``--release`` run and no clean ``make signoff`` of the five releases has been made.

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
flop of each chain are on a port path. ``u_regs.sampled_misc[5]`` sits behind the register file's sample gate,
which the clock tree stage copies, so its clock comes from a copy's subtree and not from a port tree. Not yet done:
the scan stitch could end each chain on a register of the free clock, or the clock tree stage could treat the
chain ends as port registers where they are ungated.

The other checks
----------------

The run ended ``SIGNOFF FAIL hkc_lp (not signed off): 28 passed; failed: clocks, electrical``, and wrote its
figures into ``runs/signoff.csv`` with ``--record``.

The run on the layout before the last timing ECO change (the two differ in one repaired net) passed every other
check that it reached:

====================  ===========================================================================================
Check                 Result
====================  ===========================================================================================
lock, rebuilt, size   pass; rebuilt 6 of 6 (the LEF against release 1.1's file)
structure, design     pass
crossings, frozen     pass; frozen holds release 1.1's ports, pins, pin order and outline
equiv, rtl            pass (scan_en held at 0)
placement, grid, lvs  pass
slack, corners        pass, 36 of 36 items; setup +35.4 ps at SS, hold +9.7 ps at FF
constrained, sdc      pass
bench, gatesim        pass, 16 and 24 items
coverage, mutants     pass
power, ir             pass; VDD 0.66%, VSS 0.51% (estimates)
goals                 pass, 6 of 6: interval 2, latency 6, 531.35 M requests/s, cell power 12.16 mW
drc, routing          pass (124 of 616 windows sampled)
====================  ===========================================================================================

Power, TT, workload, from that run's per-instance table (``power/instances.tsv``), against release 1.1's sign-off
run (record Release 1.1 power by group):

==========================================  =============  =============
Group                                       Release 1.1    Release 1.4
==========================================  =============  =============
Standard cells (clock, sequential, comb.)   22.83 mW       12.17 mW (goal at most 20.6)
of which flops                              12.20 mW       3.79 mW
of which clock gates                        0.04 mW        0.45 mW
of which other cells                        10.59 mW       7.93 mW
SRAM Liberty power (model estimate)         53.63 mW       17.41 mW
SRAM array power (assumed, constant)        50.00 mW       50.00 mW
==========================================  =============  =============

The standard cells take 12.2 mW against the goal's 20.6 mW, 47% below release 1.1. The SRAM figure falls by
36 mW because the views charge their clock energy on every edge and the gates remove idle edges; a compiled SRAM
gates its own clock, so that part is a model estimate and not a saving of the part.

Own checks
----------

``make lp-checks`` on the kept layout, with the timing ECO's ``scan_en`` repair (the layout that ``make lp`` builds at
this commit), passed all 13::

    CHECK utilization PASS 52.76% over the L core 46375 um2 (target 52% +-2)
    CHECK vt_ratio PASS 0.0% SLVT (0 of 57123 cells, limit 32%)
    CHECK spare_reach PASS largest distance 36.2 um at (272.8, 96.0) to set 8 at (238.2, 106.4), reach 40 um, 20 sets
    CHECK skew PASS SS skew 77.9 ps, port window 18.4 ps; FF skew 55.7 ps, port window 13.2 ps; insertion clk SS +7.7,
      s_axi_aclk SS -2.0, clk FF +6.8, s_axi_aclk FF -4.2 ps (limits 80 and 30 ps, insertion within 10 ps)
    CHECK liberty PASS slow 1212 ports, worst scan_in[11] hold fall slack (clk) -0.22 ps of 1.00; ...
    CHECK scan_shift PASS 16 chains shift, lengths 845 845 846 845 846 845 846 845 846 845 846 845 846 845 846 89,
      20 spare flops, each clock's chains within 1

with the three rule checks at 0 violations, the abstract check (1,219 pins reached, 1,071 reserved tracks), no
clock-path slew limit to measure, and the four-state runs with no unknown control output.

A trial that ends every chain on a flop of the free clock, so that sign-off's port registers at the scan ports
keep a port tree's arrival, improved the own port window to 13.1 / 9.1 ps but moved the mean insertion of ``clk`` to
+10.3 ps at SS and +11.8 ps at FF, so it was not kept in this form.

