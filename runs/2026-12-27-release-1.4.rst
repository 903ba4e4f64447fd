Release 1.4 sign-off
====================

Two release runs were made, each from a fresh clone with an empty home directory, ``make signoff`` with 8 threads
(release 1.4's stages pinned at 6), and nothing brought forward into the checkout while it ran. The first, at
commit 185f68f, signed off all five releases and then stopped in release 1.4's path reports. The second, at
commit b3d2ff5, is the release run: it adds the fix to the path reports and runs the own checks beside the
sign-off runs, and it ended with status 0.

Release run, commit b3d2ff5
---------------------------

``make signoff`` built releases 1.0 and 1.4 side by side from synthesis to the GDS and views, then releases 1.1
and 1.2, then release 1.3, in 19 minutes (06:29 to 06:48 UTC). Two streams then ran side by side on the finished
layouts: the five sign-off runs one after another at 8 threads (``build/signoff/runs.log``), and the own checks,
ECO proofs, path reports and release 1.4's check cases at 6 threads (``build/signoff/checks.log``), which ended
at 08:16. ``signoff run signoff/hkc_lp.toml --release`` then ran on the same build beside the sign-off stream,
from 08:16 to 09:13.

The final DEFs of this build are byte for byte those of the releases and of the ``--record`` run:

=========  ==============================  ==========================
Release    Final DEF (sha256)              Against
=========  ==============================  ==========================
1.0        ``f97742f6...``                 released
1.1        ``a2b3e68f...``                 released
1.2        ``a850e26f...``                 released
1.3        ``650e537b...``                 released
1.4        ``cdb26a6f...``                 the ``--record`` run's build
=========  ==============================  ==========================

Sign-off runs, from each run's report folder:

==================================  =========  ================================================
Configuration                       Minutes    Verdict
==================================  =========  ================================================
``signoff/hkc.toml``                30         ``SIGNOFF PASS hkc: 30 passed``
``signoff/hkc_delete.toml``         32         ``SIGNOFF PASS hkc_delete: 31 passed``
``signoff/hkc_fast.toml``           29         ``SIGNOFF PASS hkc_fast: 31 passed``
``signoff/hkc_fast_drop.toml``      54         ``SIGNOFF PASS hkc_fast_drop: 31 passed``
``signoff/hkc_lp.toml``             52         ``SIGNOFF PASS hkc_lp: 31 passed``
==================================  =========  ================================================

Not applicable, in sign-off's words: antenna (the kit has no antenna rules), levels (no macro is a hardened block
with a gds and no netlist) and faults (no fault is listed for the run) in all five, and frozen in release 1.0's
(the configuration freezes nothing).

``signoff run signoff/hkc_lp.toml --release`` on the clean build::

    PASS  record       18 of 18 items passed, 0 s
    figures: bench_reply_interval_cycles=2 bench_reply_latency_cycles=6 synth_cells=45494 die_area_um2=57812
             core_area_um2=56769 cell_area_um2=9078 wire_length_um=6.0875e+05 power_mw=79.581 period_ns=0.941
             setup_slack_ns=0.038914 hold_slack_ns=0.009833 timed_endpoints=57310 exceptions=2
             excepted_endpoints=0 throughput_mrps=531.35 cell_power_mw=12.169
    SIGNOFF PASS hkc_lp: 31 passed; not applicable: antenna, levels, faults

The check stream passed every own check of the five layouts, the ECO proofs and their failing variants of
releases 1.1 and 1.3 (a moved scan link, a wrong select in the equivalence proof, a moved cell in the mask
comparison), the metal ECO's stop on a new cell, the path reports of all five releases (release 1.4's risk report
now finds its value register as four 128-bit stripes), the spare reach check with its two failing layouts, the
SRAM clock assertion failing as it must on the copy without a commit write term, and the mutant cases at that
commit (mutant 25 caught at the ports, mutant 20's gate proof with its two failing variants). The only FAIL and
Error lines in its log are those of the bad inputs, each followed by the grep that requires them. Release 1.4's
own checks gave the same figures as on the working build: three rules at 0, utilization 52.76%, SLVT 0%, spare
reach 36.2 um, skew 77.6 / 54.4 ps with port window 17.6 / 12.7 ps, insertion ``clk`` +7.3 / +6.7 ps and
``s_axi_aclk`` -2.3 / -4.6 ps, abstract, Liberty, scan shift (15 chains of 845 or 846 flops and 89), four-state.

``make signoff`` exited with status 0 after 219 minutes (06:29 to 10:09 UTC), against 296 minutes for the first
run, where the own checks ran between the sign-off runs. Release 1.4's sign-off in this run gave setup +38.9 ps at
SS, hold +9.8 ps at FF, 12.169 mW of standard-cell power and 79.58 mW in all, as in the ``--record`` run.

In this run the check stream's sub-makes took the parent's two job slots, so two check targets of one release
could run at once beside the sign-off run; a later commit runs that stream with ``make -j 1``. The reset-gate
mutant case of ``make lp-mutant-tests`` came after the release commit and did not run here (record Release 1.4
sign-off runs, own gate mutants).

First run, commit 185f68f
-------------------------

The same sequence, with every own check between the sign-off runs, built the five final DEFs above byte for byte
in 17 minutes and gave ``SIGNOFF PASS`` on all five configurations (hkc 30, hkc_delete 31, hkc_fast 31,
hkc_fast_drop 31, hkc_lp 31 passed), with every own check and proof of releases 1.0 to 1.4 passing, and
``--release`` on its build passed (31 passed, record 18 of 18). It then stopped in release 1.4's path reports
(``make lp-reports``) with status 2 after 296 minutes::

    Error: report_paths.tcl, 210 found 0 cells of value_register, expected 512

The risk report looked up the value register only by release 1.0's name (``u_valstore.cache_value[*]``), which
release 1.4's RTL does not use, so ``lp-spare-reach-check``, ``lp-sram-clock-check`` and ``lp-mutant-tests`` did
not run in that build.

CI
--

``.ci/run`` in a fresh clone of commit 4f4d2bd with an empty home directory and an empty environment apart from
``PATH`` gave ``ci: 11 passed, 0 failed`` in 16 minutes (09:25 to 09:41 UTC), beside the release run's sign-off of
releases 1.3 and 1.4. Its five sign-off function runs now go side by side; the longest, the bench of releases 1.3
and 1.4, took 621 and 630 s, most of it one compiler job on the bench model's largest file. The run before, at
commit 5e3e047 with the runs one after another and beside a sign-off run, took 36 minutes.
