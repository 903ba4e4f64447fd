Release 1.4 sign-off
====================

We cloned the repository at commit 185f68f into a new folder with an empty home directory and ran ``make signoff``
there as a new user would, with 8 threads (release 1.4's stages pinned at 6). It built releases 1.0 and 1.4 side by
side from synthesis to the GDS and views, then releases 1.1 and 1.2, then release 1.3, in 17 minutes, and then
signed off the five configurations one after another, each with the own checks and path reports of its layout and
the ECOs' proofs before their sign-off runs. Nothing was brought forward into the checkout while it ran.
``signoff run signoff/hkc_lp.toml --release`` ran on the same build, beside the sign-off of release 1.0, once the
layouts were built.

The final DEFs of this build are byte for byte those of the releases and of the working tree:

=========  ==============================  ==========================
Release    Final DEF (sha256)              Against
=========  ==============================  ==========================
1.0        ``f97742f6...``                 released
1.1        ``a2b3e68f...``                 released
1.2        ``a850e26f...``                 released
1.3        ``650e537b...``                 released
1.4        ``cdb26a6f...``                 the ``--record`` run's build
=========  ==============================  ==========================

So the five flows repeat from a clean folder, and release 1.4's changes to the shared stage scripts leave releases
1.0 to 1.3 as they were.

Verdicts
--------

``signoff run signoff/hkc_lp.toml --release`` on the clean build::

    PASS  record       18 of 18 items passed, 0 s
    figures: bench_reply_interval_cycles=2 bench_reply_latency_cycles=6 synth_cells=45494 die_area_um2=57812
             core_area_um2=56769 cell_area_um2=9078 wire_length_um=6.0875e+05 power_mw=79.581 period_ns=0.941
             setup_slack_ns=0.038914 hold_slack_ns=0.009833 timed_endpoints=57310 exceptions=2
             excepted_endpoints=0 throughput_mrps=531.35 cell_power_mw=12.169
    SIGNOFF PASS hkc_lp: 31 passed; not applicable: antenna, levels, faults

``make signoff``, release 1.0::

    SIGNOFF PASS hkc: 30 passed; not applicable: frozen, antenna, levels, faults

``make signoff``, release 1.1::

    SIGNOFF PASS hkc_delete: 31 passed; not applicable: antenna, levels, faults

``make signoff``, release 1.2::

    SIGNOFF PASS hkc_fast: 31 passed; not applicable: antenna, levels, faults

``make signoff``, release 1.3::

    SIGNOFF PASS hkc_fast_drop: 31 passed; not applicable: antenna, levels, faults

Every own check, proof, stop check and mask comparison of releases 1.0 to 1.3 in this run passed; the only FAIL
lines in its log are those of the checks' bad inputs, which must fail (a moved scan link, for example). 

``make signoff``, release 1.4::

    SIGNOFF PASS hkc_lp: 31 passed; not applicable: antenna, levels, faults

Release 1.4's own checks in this run all passed (the same 13 results as on the working build: three rules at 0,
utilization 52.76%, spare reach 36.2 um, skew 77.6 / 54.4 ps with port window 17.6 / 12.7 ps and insertion
+7.3 / +6.7 ps, abstract, Liberty, scan shift, four-state). The run then stopped in release 1.4's path reports
(``make lp-reports``), so ``make signoff`` exited with status 2 after 296 minutes::

    Error: report_paths.tcl, 210 found 0 cells of value_register, expected 512
    make[1]: *** [lp/lp.mk:161: lp-reports] Error 1

The risk report behind the path reports (``flow/report_risks.tcl``) looks up the value registers by release
1.0's names (``u_valstore.cache_value[*]``) and stops when it does not find all 512; release 1.4's RTL names them
otherwise, and the report has not been adapted. Because make stopped there, ``lp-spare-reach-check``,
``lp-sram-clock-check`` and ``lp-mutant-tests`` did not run in this build; each passed on the working build at
commit ca7f8bc or before (records Release 1.4 sign-off runs and Release 1.4 layouts, and ``make lp-mutant-tests``).
The release run therefore signed off all five releases but did not end cleanly.

CI
--

``.ci/run`` in a fresh clone of commit 5e3e047 with an empty home directory gave ``ci: 11 passed, 0 failed`` in
36 minutes, beside this run's sign-off of release 1.1.
