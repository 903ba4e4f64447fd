AXI ready at a core reset
=========================

The locked testbench now fails a run in which an AXI transfer is taken at an edge at which ``rst_n`` is low, or at
the first edge with ``rst_n`` high again. Before, it let a transfer through up to two ``clk`` edges after the first
edge with ``rst_n`` low and only checked that the slave refused it. With the restored check the resets run fails on
every release, on release 1.4 at commit b3d2ff5 with 11 errors::

    ERROR at edge 2060: AXI write of 0x010 taken at 2061, but rst_n was low at 2061
    ...
    BENCH FAIL (11 errors)

Cause
-----

The slave's ready signals come from flops on ``s_axi_aclk``, loaded one ``s_axi_aclk`` edge ahead of the transfer
from ``start``, which looked at ``core_ready``, ``rst_n`` one ``clk`` edge late. Sorted by the edge at which
``rst_n`` was first low against the transfer's edge ``a``, the 11 errors are:

==========================  ===============  ===========================
First edge with ``rst_n``   Errors before    Errors with the mend
==========================  ===============  ===========================
``a - 2``                   3                0
``a - 1``                   3                3
``a``                       5                5
==========================  ===============  ===========================

Fix
---

``eco/axi_core_reset.patch`` adds ``rst_n`` from its port to ``start``, so a reset sampled at the ``s_axi_aclk``
edge that would raise ready keeps it low. The path runs from ``rst_n`` to an ``s_axi_aclk`` flop within one
``clk`` period less the port's 376 ps budget. On release 1.4's RTL the resets run drops from 11 errors to 8, and the
other 11 runs pass.

The 8 left cannot be mended within the port budgets. Under the AXI output budget of 941 ps a ready output must be
settled one ``clk`` period before the ``s_axi_aclk`` edge that it serves, which is the ``clk`` edge before it, so
it comes from a register loaded at ``a - 2``. ``rst_n`` for edge ``a`` arrives 376 ps after edge ``a - 1``, after
the ready must be settled, so no logic can hold ready low for a reset that starts at ``a``. A reset that starts at
``a - 1`` could only be seen through a latch open in the high phase of ``s_axi_aclk``, which would leave the
reset at ``a`` as it is; none was added. A combinational path from ``rst_n`` to the ready ports would pass the
testbench and miss the port budget by about 450 ps. The resets run therefore stays a listed miss for release 1.4
as for releases 1.0 to 1.3 (``signoff/pending``).

Layout
------

A new layout of the patched RTL (final DEF ``81c86622...``, built twice byte for byte) met timing in the layout
tool (+42.1 ps setup, +10.5 ps hold), but its clock tree came out later than release 1.4's, and the own skew check
failed on the insertion that the chip needs kept::

    CHECK skew FAIL SS skew 66.5 ps, port window 21.9 ps; FF skew 44.4 ps, port window 18.5 ps; insertion clk SS
        +20.2, s_axi_aclk SS +10.9, clk FF +14.3, s_axi_aclk FF +2.4 ps (limits 80 and 30 ps, insertion within 10 ps)
    clock insertion clk: 318.9 ps at SS before, 314.7 ps after, aim 294.1 ps (FF 172.3 ps), 0 buffers added

The one changed term had moved the placement, and the insertion trim, which only sizes the first buffers, took 4 ps
off a tree 25 ps late. The layout was not kept, and the sign-off run on it was stopped.

The term is made in metal instead, with release 1.3's stage, on release 1.4's final database, which the layout's
RTL (``eco/low_power.patch`` alone) rebuilds byte for byte (``cdb26a6f...``). Spare set 8 stands 20 um east of
both ready flops; its ``AND2x2`` and its ``AO21x1``, with ``B`` on the set's tie net, each AND the old next state of
one ready flop with ``net745``, ``rst_n`` as buffered for ``u_regs.core_ready``::

    metal eco: 10 lines, 2 new nets, 6 nets touched
    metal eco: router violations on routed nets 0, on held wires and ports only 536
    func     pin u_axi.read_ready$_SDFF_PP0_/D setup     27.0 hold     73.7
    func     pin u_axi.write_ready$_SDFF_PP0_/D setup     36.8 hold     75.0
    GDS XOR PASS: 10 layers changed (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6), no front-end layer

The changed final DEF is ``9bfbd04c...``, built twice the same. The 536 router violations are release 1.4's held
wires and ports beside the notch, as in release 1.3's change.

Sign-off
--------

``signoff run signoff/hkc_lp.toml`` on the changed layout, at eight threads, 36 minutes::

    OPEN  bench        15 of 16 items passed
            fail run/test=resets: BENCH FAIL (8 errors), after: ERROR at edge 2178: AXI write of 0x010 taken at 2179,
            but rst_n was low at 2179
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      22 of 24 items passed
    PASS  slack        36 of 36 items passed
            setup/func/SS 0.038702 ns, rst_n to u_axi.read_ready$_SDFF_PP0_/D
            hold/func/FF 0.009833 ns
    PASS  record       18 of 18 items passed
    SIGNOFF OPEN hkc_lp (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable:
        antenna, levels, faults

Coverage and mutants are not measured: sign-off takes them only when every run passes, and gatesim fails the same
resets run on the synthesized and final netlists. Every other check passed, among them equiv and rtl (RTL to
synthesis to the changed final netlist), rebuilt (the committed views), frozen (release 1.1's pins and outline),
DRC, LVS, IR drop (0.66% VDD, 0.48% VSS, estimates) and power (79.58 mW, 12.17 mW of standard cells).

The own checks on the changed layout give release 1.4's figures: three rules at 0 violations, utilization 52.76%,
SLVT 0%, spare reach 36.2 um, skew 77.6 / 54.4 ps with port window 17.6 / 12.7 ps, insertion ``clk`` +7.3 / +6.7 ps
and ``s_axi_aclk`` -2.3 / -4.6 ps against release 1.1, abstract, Liberty, scan shift through 16 chains, four-state.

Against release 1.4 at b3d2ff5 the views gain setup and hold arcs from ``rst_n`` to ``s_axi_aclk``; the hold arcs
of the AXI valid inputs and ``s_axi_aresetn`` fall by up to 83.8 ps, one reply output's clock-to-output arc rises
by 11.6 ps (``rsp_data[53]`` at SS), and every other arc moves by 2.6 ps or less.

Proofs
------

An own proof of the changed final netlist against the release's RTL with free registers ran 23 minutes and ended
undecided (eqcheck exit 2, budget exhausted). The proof against the synthesized netlist with registers paired by
name, as for release 1.3, cannot pair the clock tree stage's gate copies (exit 2, unmatched registers). Neither is
kept; sign-off's equiv and rtl checks prove the chain. The scan-mode comparison script stopped on release 1.4's
netlist, whose scan outputs are assign statements, and was not run.

Releases 1.0 to 1.3
-------------------

Their final DEFs rebuilt byte for byte (``f97742f6``, ``a2b3e68f``, ``a850e26f``, ``650e537b``). Sign-off's function
checks (``--only lock,design,bench,coverage,mutants,gatesim`` at six threads) give on each the resets run with 11
errors, coverage and mutants not measured, gatesim failing the resets run on both netlists, and every other item
passing. These ran before the pending rows were written, so they ended ``SIGNOFF FAIL``. Their other checks were not
run again; their layouts are those of their release runs.

CI
--

``.ci/run`` in a fresh clone of commit b9b7441, with an empty home directory and an empty environment but for
``PATH``, gave ``ci: 10 passed, 0 failed`` in 16 minutes 43 seconds (18:42 to 18:59 UTC), while release 1.4's own
mutant cases ran beside it. Release 1.4's bench in the four-state simulator gave ``11 passed, 0 failed, 1 listed
misses``. The five sign-off runs ended ``SIGNOFF PARTIAL`` with only their listed rows open: the resets run of every
release, and coverage and mutants of releases 1.0 and 1.4, which end without a measurement once the resets run
has failed (release 1.4's mutants after 14 minutes, most of it the bench's build). Release 1.4's layout reached global placement with the same placed DEF as the working build
(``060baa04...``), passed the floorplan and scan check (51.4% over the L at placement, 16 chains, 20 spare flops on
no chain) and failed it on the turned macro, its placed netlist was proved equal to the layout's RTL, and sign-off's
early check passed five groups.

Clean run
---------

``make signoff`` in a fresh clone of commit 69c9b67, with an empty home directory and an empty environment but for
``PATH``, ended with status 0 after 127 minutes (19:00 to 21:07 UTC). The layouts took 26 minutes and rebuilt every
final DEF byte for byte: release 1.0 ``f97742f6``, 1.1 ``a2b3e68f``, 1.2 ``a850e26f``, 1.3 ``650e537b``, release
1.4's layout ``cdb26a6f`` and its metal change ``9bfbd04c``. The sign-off runs, one at a time at eight threads::

    SIGNOFF OPEN hkc (not signed off): 26 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN hkc_delete (not signed off): 27 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN hkc_fast (not signed off): 27 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN hkc_fast_drop (not signed off): 27 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN hkc_lp (not signed off): 27 passed; open: bench, coverage, mutants, gatesim

took 15, 16, 16, 33 and 35 minutes, and in each only the listed rows were open; release 1.4's figures are those of
the working build (setup +38.7 ps, hold +9.8 ps, 79.58 mW, 12.17 mW of standard cells). The check stream ended at
20:06 with every own check, proof, path report and case of the five releases passing, and each bad input failing
as it must: the moved scan links of releases 1.1 and 1.3, release 1.3's wrong select, the moved cell in the mask
comparison, both spare reach copies, the SRAM clock copy and the 31 gate mutants. Release 1.4's metal change
changed M2 to M6 and V1 to V5 only, with the touched nets at +27.0 ps setup and +10.4 ps hold in the layout tool.
The commits after 69c9b67 change only documents and records.
