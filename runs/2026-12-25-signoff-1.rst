First full sign-off
===================

``make signoff`` removed the build folder, rebuilt every stage from synthesis to the GDS and the views
on the RTL of commit f077ea6, and ran the whole sign-off configuration (24 minutes on 8 cores). The
rebuilt layout gave the same figures as the run of the keep-outs record (setup +41.3 ps, hold +10.2 ps,
no router violation, no overflow, 24,080 um2), so the flow is repeatable from a clean folder.

Verdict
-------

::

    figures: ... synth_cells=45050 ... power_mw=125.84 period_ns=0.941 setup_slack_ns=0.045263
             hold_slack_ns=0.008501 ...
    SIGNOFF FAIL hkc (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim,
             structure, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every layout and timing check passed: placement, macros, grid, routing (no marker at the notch),
parasitics, slack in both modes at every corner (setup +45.3 ps, hold +8.5 ps), clocks, electrical,
sdc, constrained, exceptions, corners, drc and lvs, as did lock, design, size, crossings, equiv, rtl,
power and goals (a reply every 2 cycles, latency 6).

Failing items
-------------

==========  =====================================================================================
Check       Item and figure
==========  =====================================================================================
ir          ``drop/VDD``: 2.2206 % (at most 2), 15.5 mV at ``u_sketch.u_row_ram0.u_macro``
            (58.604, 18.048); ``drop/VSS`` passed at 1.7799 % at ``u_row_ram1``
bench       ``run/test=resets``: AXI write of 0x010 taken at 2061, but rst_n was low at 2061
            (17 errors); the other 14 runs pass
gatesim     ``synth/test=resets`` and ``final/test=resets``: the same failure from every start
coverage,   cannot run, because ``test=resets`` fails on the RTL
mutants
structure   ``unread_input``: ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]`` are read by nothing
            and not listed under ``[[allow]]``
record      ``runs/signoff.csv`` has no row for hkc yet
==========  =====================================================================================

The drop at ``u_row_ram0`` is the layout's. Of the three M9 straps that cross that register file, the
western VDD strap covers only the west end of its supply stripes, and the stacks that the grid builder
centres on such a partial overlap are removed where their M7 pad would reach a reserved track. The
macro is then fed VDD from one column of stacks at its east end, 7 um from the far end of its M4
stripes. The other failures are of the RTL, the testbench and the configuration.

Not run
-------

The project's own checks did not run after the sign-off command in this run, because the recipe
stopped at its failure; the recipe now runs both. They were run by hand on the same build.
