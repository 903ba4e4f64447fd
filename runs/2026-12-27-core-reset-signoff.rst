Core reset term signed off
==========================

The locked testbench's reset check was corrected. It now fails a transfer taken at edge ``x`` only from the
third edge of a core reset up to the first edge with ``rst_n`` high again (``x >= reset_start + 2`` and
``x < last_rst_low + 2``). A transfer at a reset's first or second edge passes the check, since under the AXI
output budget of 941 ps its ready signal was registered two edges before, and the model still expects it to be
answered ``SLVERR`` and never performed. We took the corrected bench unchanged and ran it on every release's RTL.

Resets run by release
---------------------

Verilator, ``tb/run_bench.py`` on each design file, every run:

================================================  ===================  ============================
RTL                                               Resets run           Other runs
================================================  ===================  ============================
Release 1.0 (``rtl/``)                            3 errors             10 of 10 pass
Releases 1.1 and 1.2 (DELETE patch)               3 errors             11 of 11 pass
Release 1.3 (``REPORT_DROPPED`` patch)            3 errors             11 of 11 pass
Release 1.4's layout (``eco/low_power.patch``)    3 errors             11 of 11 pass
Release 1.4 with ``eco/axi_core_reset.patch``     passes               11 of 11 pass
================================================  ===================  ============================

The three errors are the same in each failing release, each a transfer two edges after ``rst_n`` was first
sampled low::

    ERROR at edge 2060: AXI write of 0x010 taken at 2061, but rst_n was low at 2061
    ERROR at edge 2110: AXI read  of 0x010 taken at 2111, but rst_n was low at 2111
    ERROR at edge 7714: AXI write of 0x034 taken at 7715, but rst_n was low at 7715
    BENCH FAIL (3 errors)

These slaves raise ready one ``s_axi_aclk`` edge ahead from ``core_ready``, which sees ``rst_n`` one ``clk`` edge
late, so a reset first sampled at ``a - 2`` does not stop a transfer at ``a``. The core reset term lets the slave
raise ready only at an ``s_axi_aclk`` edge at which ``rst_n`` is high, which closes exactly that case. Sign-off's
function runs of ``hkc``, ``hkc_delete``, ``hkc_fast`` and ``hkc_fast_drop`` (``--only lock,design,bench,gatesim``)
gave the same 3 errors on the RTL and on the synthesized and final netlists from all four starts; the other runs
passed on both netlists.

A configuration for the metal change
------------------------------------

Until now ``signoff/hkc_lp.toml`` was pointed at the changed layout, with a ``[frozen]`` table that held only
release 1.1's ports, pins and outline, so nothing judged whether the change kept release 1.4's cells. The change
now has ``signoff/hkc_lp_reset.toml``: release 1.4's locked limits, the RTL with both patches, ``[frozen]`` on the
final DEF of release 1.4's layout (base layers, ports, pins, pin order, outline, and ``V7`` to ``M9``), and goals
written from release 1.4's release run (setup +38.9 ps, hold +9.8 ps) and the netlist change's 6 nets.
``signoff/hkc_lp.toml`` names the layout again (``build/hkc_lp``, final DEF cdb26a6f) with its own views in
``views/release-1.4-layout``.

Before the first run, ``make lp lp-views lp-layout-views`` rebuilt the layout and the change, since the make
files had changed. Both final DEFs came out byte for byte (cdb26a6f and 9bfbd04c), the layout's rebuilt Liberty
and SDC views equal the files committed at b3d2ff5, and the changed layout's equal ``views/release-1.4``.

Sign-off
--------

``signoff run signoff/hkc_lp_reset.toml -j 8`` on the changed layout took 38 minutes. Every check passed but
``record``, which needs the configuration's first recorded run::

    PASS  frozen       9 of 9 items passed, 197 s
    PASS  slack        36 of 36 items passed, 731 s
    PASS  equiv        6 of 6 items passed, 1148 s
    PASS  coverage     3 of 3 items passed, 1625 s
    PASS  bench        16 of 16 items passed, 1627 s
    PASS  gatesim      24 of 24 items passed, 2106 s
    PASS  mutants      2 of 2 items passed, 2281 s
    PASS  goals        13 of 13 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hkc_lp_reset: run once with --record, and commit it
    SIGNOFF FAIL hkc_lp_reset (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

================================  ==============================  ==============================
Figure                            Goal or limit                   Measured
================================  ==============================  ==============================
Cells added, removed              0, 0                            0, 0
Cells moved, resized              0, 0                            0, 0
Nets routed again                 at most 12                      6
Base layers, ``V7`` to ``M9``     unchanged                       0 changes
Setup at SS                       at least +28.9 ps               +38.7 ps
Hold at FF                        at least +7.8 ps                +9.8 ps
Coverage                          90% of lines and branches       579 of 579 lines, 260 of 260
Mutants                           26 of 30, 14 of 20 in control   27 of 30, 20 of 20
Standard-cell power, TT           at most 20.6 mW                 12.17 mW (79.58 mW in all)
Reply interval, latency           2 cycles, at most 10            2, 6
================================  ==============================  ==============================

The three survivors are those of release 1.4's earlier runs: mutant 23 (``commit_waiting`` stuck at 0 in the
access qualifier, guarded by the bench's ``commit_guard`` assertion), mutant 20 (one ``commit_set`` bit in one
state bank's install decode) and mutant 25 (one bit of a stale-flag clear mask). ``make lp-mutant-tests`` on the
RTL with both patches catches mutant 25 at the ports, proves mutant 20 unobservable with ``scan_en`` at 0 (both
bad variants fail the proof as they must), and catches each of the 31 register gate enables with its reset term
dropped; ``make lp-sram-clock-check`` fails on its copy without a commit write term, as it must.

The run was repeated with ``--record`` (37 minutes at 8 threads, beside CI) to write the configuration's figures
into ``runs/signoff.csv``. It gave the same figures and ``SIGNOFF PASS hkc_lp_reset: 30 passed; not applicable:
antenna, levels, faults, record``.

Clean run
---------

``make signoff`` in a fresh clone of commit e54e34d, with an empty home directory and an empty environment but for
``PATH``, ended with status 0 in 171 minutes. Every final DEF came out byte for byte: release 1.0 f97742f6, 1.1
a2b3e68f, 1.2 a850e26f, 1.3 650e537b, release 1.4's layout cdb26a6f and the core reset term 9bfbd04c. The layout's
rebuilt views equal ``views/release-1.4-layout``, and the changed layout's equal ``views/release-1.4``::

    SIGNOFF OPEN hkc (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults
    SIGNOFF OPEN hkc_delete (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults
    SIGNOFF OPEN hkc_fast (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults
    SIGNOFF OPEN hkc_fast_drop (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults
    SIGNOFF OPEN hkc_lp (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults
    SIGNOFF PASS hkc_lp_reset: 31 passed; not applicable: antenna, levels, faults

The five open runs are open on their listed resets rows alone: the resets run fails with 3 errors on the RTL and on
both netlists from every start, and coverage and mutants are not measured. ``hkc_lp_reset`` gave the recorded
figures again (record 18 of 18) and the same three mutant survivors. Every own check passed on every layout,
among them on the changed layout the three rule checks, skew 77.6 / 54.4 ps with ``clk`` insertion +7.3 / +6.7 ps
against release 1.1, utilization 52.76%, spare reach 36.2 um, the scan shift of all 16 chains and the four-state
run; the mask comparison gave M2 to M6 and V1 to V5 and no front-end layer; the ECO proofs of releases 1.1 and 1.3,
the stop check and every bad input failed as they must, and ``make lp-mutant-tests`` passed.

Release bars
------------

``signoff run signoff/hkc_lp_reset.toml --release`` on the layout of the clean run's commit (final DEF 9bfbd04c, in
the working tree's build) took 38 minutes at 8 threads and gave ``SIGNOFF PASS hkc_lp_reset: 31 passed; not
applicable: antenna, levels, faults``.

Not run
-------

The own equivalence proof of the metal change is still missing (README, section Status). Sign-off's ``equiv`` and
``rtl`` checks cover the chain from the RTL to the final netlist.

CI
--

``.ci/run`` in a fresh clone of commit 7d03f2a, with an empty home directory and an empty environment but for
``PATH``, beside the recorded sign-off run at 8 threads: ``ci: 11 passed, 0 failed`` in 18 min 54 s. The
shipping part's bench passed all 12 runs in the four-state simulator; sign-off's function runs ended ``SIGNOFF
PARTIAL`` with ``hkc_lp_reset`` at 5 passed (coverage and mutants measured) and the five releases open on their
listed resets rows alone; the floorplan check passed on release 1.4's placed layout and failed on the copy with a
turned macro; the placed netlist was proved equal to the layout's RTL, and sign-off's early check passed.
