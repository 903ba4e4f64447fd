Piton-HKC design review
=======================

The plan of Piton-HKC was reviewed before any design work by reviewers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it: ordinary operation at full rate, limits, errors
and mode changes, and the area, pin, timing, clock and power budgets. Every finding below came with a failing case,
and the plan was changed for each. Piton-HKC specification and Piton-HKC interface state the result.

A test is named by its testbench run and the message that the directed case prints (``cache: put then get`` is a
case of the cache run), by a model of Protocol models, or by a run record in runs/ under its title.

What was run
------------

- The testbench, all eleven runs (registers, cache, sketch, reports, resets, random with seeds 1 and 2, workload,
  protocol, contract and sets), passes on the RTL of commit e99cab6 in Verilator and in the four-state simulator.
- Sign-off's function checks (lock, design, bench, coverage and mutants) on that RTL passed. The bench passed 15 of
  15 items, coverage reached 100% of 539 lines and of 253 branches, and the mutants check caught 29 of 30 mutants
  and 20 of 20 control mutants.
- The one surviving mutant holds ``commit_waiting`` at 0 in the access qualifier ``perform`` (``rtl/hkc_regs.v``
  line 109). The term stops two things while a COMMIT waits. The first is the held COMMIT being performed again on
  each edge of its wait, which the mutant does on every COMMIT. It shows at no port, because the insertion engine
  ignores a command while busy and ``armed`` holds until the write slot, so only the engine's command check
  (``rtl/hkc_insert.v``, section Command check) sees it, and the mutant runs leave assertions out. The second is a
  new access after an AXI reset that withdraws the COMMIT, which cannot occur: a COMMIT taken at ``a`` is performed
  at ``c = a + 1`` with ``t <= c + 5``, so ``commit_waiting`` reads 0 from ``a + 7``, while the slave takes a new
  access at ``a + 8`` at the earliest, which the core sees at ``a + 9``. The contract run reaches that margin. The
  testbench's ``commit_guard`` assertion fails any run in which the slave takes a transfer while the reference model
  has a COMMIT in progress (last table below).
- The first full sign-off (record First full sign-off) passed slack in both modes at every corner, the clock check,
  the layout checks, DRC and LVS. It failed static IR drop on VDD, the resets run on RTL and netlists, which
  commit e99cab6 addressed in the testbench, and the two unread AXI address bits, which commit c17b4dc lists as
  allowed. Coverage and mutants could not run there.
- The four-state reset check of the project's own checks passes on the current RTL.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 22 26 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - O1
     - A GET sent two cycles after a PUT hit to its key reads the valid bit on the edge where the PUT clears it, so it
       still hits and returns the value that the PUT replaced.
     - high
     - A clear that lands on a READ edge is bypassed into the READ registers.
     - cache run, ``cache: put then get`` (spacings 2, 3 and 4). protocol run, ``protocol: read bypass``.
     - Passes. A copy of the RTL without the bypass fails both runs.
   * - O2
     - A PUT to the armed key that reaches READ one or two edges before the write slot misses, and would enter the
       filter only after the commit was decided, so the value fetched before it is installed.
     - high
     - The armed-signature compare runs from HASH and sets a sticky armed-PUT flag at READ. The commit is refused on
       that flag or a filter match in the cycle before the write slot.
     - cache run, ``cache: put around the commit slot`` (the PUT's READ edge from ``t-10`` to ``t+4``). protocol
       run, ``protocol: armed PUT that misses``, ``protocol: decision edge`` and ``protocol: arm held to the write
       slot``. Pipeline model.
     - Passes. The model found no error, and its rule switches give the counterexamples.
   * - O3
     - With a report on equality, a key pushed past the threshold by a colliding key is never reported in that epoch,
       and at a threshold of 32767 a saturated key is reported on every request.
     - high
     - A miss is reported when all four updated counters are at least the threshold and its signature is not in the
       per-epoch reported table. A threshold of 0 disables reports.
     - sketch run, ``sketch: shared counters``, ``sketch: threshold lowered``, ``sketch: saturation`` and
       ``sketch: one report per epoch``.
     - Passes
   * - O4
     - The kit's SRAM models write by OR, so a commit over a victim stores the OR of two keys, and the register-file
       model has one port where its Liberty view has two.
     - high
     - The project's own models, written from the Liberty pin lists, with a replacing write, separate ports and mask,
       and X after a cycle without a read.
     - Every run uses these models. cache run, ``cache: commit over a victim``. sets run (installs into both ways of
       every set). sketch run, ``sketch: each counter as the minimum`` (words read back from the macro). Sign-off's
       macros check compares each model with the LEF.
     - Passes. The macros check found no difference.
   * - O5
     - If the latency grows to 10 cycles at full rate, a ring slot is rewritten before it is read, and a reply
       carries another request's descriptor.
     - medium
     - The ring depth follows from the latency, with an assertion that no unread entry is overwritten.
     - workload run (5,000 requests, one every two cycles, every reply word checked). The latency stayed at 6.
     - Passes, reply interval 2.000 cycles and latency 6.
   * - O6
     - A 64-byte value stored as its length in six bits replies with a length of 0.
     - low
     - The length flops hold the length minus one.
     - cache run, ``cache: lengths`` (1 and 64). sets run (complementary lengths in both ways).
     - Passes
   * - L1
     - The CPU arms K and fetches v1, other keys fill the filter, a PUT of v2 to K only sets the overflow flag, and
       after a filter clear the commit of v1 is accepted while the server holds v2.
     - high
     - The filter clear cancels the armed insertion, and a commit needs an ARM after the last clear.
     - cache run, ``cache: filter overflow and clear``. protocol run, ``protocol: clear cancels the arm``. Message
       model.
     - Passes. A copy of the RTL in which the clear keeps the arm fails registers, cache and protocol.
   * - L2
     - A bank whose clock gate follows only its write enable gets no edge while ``rst_n`` is low, so its thresholds,
       ARM state and filter valid bits keep their power-up values and ``rpt_valid`` is unknown after reset.
     - high
     - Each gate's enable is the bank enable or the reset of its domain.
     - The four-state reset check (Piton-HKC checks, section Targets). The eleven runs in the four-state simulator.
     - Passes, no unknown control output in 400 cycles from a four-state start
   * - L3
     - A sketch word left for 16 epochs is taken as current and incremented from its old count, and a reset sweep
       counter has no known value in a four-state run.
     - medium
     - One stale flag per word, set by reset and at every advance to epoch 0, cleared by a write, with the set
       winning. No sweep.
     - sketch run, ``sketch: idle epochs`` (16 and 16.5 idle epochs). The four-state reset check.
     - Passes
   * - B1
     - The counter update and the minimum of four in one stage came to about 815 ps derated in LVT, which does not
       fit once setup and skew are taken.
     - medium
     - ``e4`` registers the four updated counters, and the minimum, threshold compare and table lookup move to
       ``e5``. Stage budgets subtract setup and skew.
     - First full sign-off, setup and hold in both modes at SS, TT and FF.
     - Passes, setup +45.3 ps at SS and hold +8.5 ps. The worst setup path is not on the report path.
   * - B2
     - With most flops early in the tree and the output registers at the skew limit, the output registers sit about
       57 ps from their clock's mean arrival, outside the window that sign-off allows for port registers.
     - medium
     - Registers on port paths lie within 30 ps of their clock's mean arrival at SS and FF.
     - First full sign-off, clocks check. The skew script on the layout of record Clock tree on extraction-like
       estimates.
     - Passes. Sign-off's port window was 37.5 ps at SS against its 47 ps. The skew script gave 47.3 ps of skew and
       a 21.4 ps port window at SS.
   * - B3
     - Unrotated SRAMs each need their own pin channel, and the north row needs 267 um of the 260 um width.
     - medium
     - K0, the way-0 value SRAMs, S0 and S2 are mirrored (MY) and the rest stay R0, so each pair faces one channel.
     - The CI floorplan check of orientation and pin side. Record Route of the registered-request RTL (pin access
       at the register files). First full sign-off, macros and routing checks.
     - Passes, no router violation
   * - B4
     - On a rectangular die the utilization reads 42.6% instead of 52%, and the report and AXI pins are not on the
       die boundary.
     - medium
     - The die is the L polygon, and utilization over the L is measured by the project's own script.
     - First full sign-off (placement and routing checks). The utilization check over the L.
     - Passes, 51.9% over the L core

The review also recomputed these and found them close: the outline, the pin counts on every edge, the port budgets,
the hash stage, the transfer of the value into the east arm, routing across the value row under the reserved M7
tracks, the padding and the cell estimate.

Second review
-------------

A second review worked further cases through the plan as fixed above. Each of the six failing cases held for that
plan, and each fix is now part of Piton-HKC specification, Piton-HKC interface or Piton-HKC integration notes.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 22 26 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - The plan allowed no offset between ``clk`` and ``s_axi_aclk`` at the ports, so a short path across the AXI
       handshake could pass sign-off and fail hold on silicon once the chip's divider delays one clock.
     - high
     - The chip keeps the offset at the ports to at most 20 ps in either direction (Piton-HKC integration notes,
       section Clocks). The functional SDC adds it to the paths between the two clocks, 48 ps for setup and 28 ps
       for hold.
     - First full sign-off, setup and hold between the clocks at SS, TT and FF.
     - Passes
   * - 2
     - A request whose READ edge falls just before the rollover from epoch 15 to 0 carries a clear stale flag and a
       matching epoch, and adds to a count 16 epochs old.
     - medium
     - An advance to epoch 0 at the request's ``e2`` or ``e3`` edge also sets its registered flag.
     - sketch run, ``sketch: count 5 of epoch 0 at an advance to 0 at e2`` and ``... at e3``, with words last
       written in epoch 0 and left for fifteen epochs
     - Passes. A copy of ``hkc_sketch.v`` without the fix fails the sketch run (estimate 6 and 11 where 1 is
       expected), and one without the ``e3`` half alone fails it too.
   * - 3
     - A PUT hit on a key that a commit evicts at the PUT's ``e3`` or ``e4`` edge clears the valid bit of the entry
       that the commit has just installed.
     - medium
     - The PUT's clear is suppressed when a commit installs into the same set and way at its ``e3`` or ``e4`` edge.
     - cache run, ``cache: put to the evicted key``. protocol run, ``protocol: commit over a PUT hit``. Pipeline
       model.
     - Passes. A copy of the RTL with the rule reversed fails eight of the eleven runs. The ``e4`` half cannot be
       reached from the ports (Protocol models, section Findings).
   * - 4
     - Once the reported table is full, no further key is reported for the rest of the epoch, however hot it grows.
     - medium
     - A key whose own update crosses the threshold is reported even with the table full.
     - reports run, ``reports: table full`` and ``reports: one counter at the threshold with the table full``
     - Passes
   * - 5
     - The second of two requests on one sketch word two cycles apart takes the word through the write bypass but the
       stale flag from before the write, and clears the first request's count.
     - medium
     - The bypassed word's flag is 0, unless an advance to epoch 0 happened at that edge.
     - sketch run, ``sketch: advance to epoch 0 against the pipeline`` (two requests on one word two cycles apart,
       with the advance at each edge from the first one's ``e0`` to ``e6``), and ``sketch: shared counters``
     - Passes. A copy of ``hkc_sketch.v`` that keeps the old flag for a bypassed word fails the sketch, reports,
       resets and random 2 runs.
   * - 6
     - A 48-bit statistics counter read as two words while it counts can carry between the reads and come back wrong
       by 2\ :sup:`32`.
     - low
     - Reading the low word latches the high word, and the counters are writable so that a test can start one near
       a carry.
     - registers run, ``registers: counters``
     - Passes

Later findings
--------------

The benches and the layout found these while the RTL was written and after it. Each was fixed in the commit named.

.. list-table::
   :header-rows: 1
   :widths: 24 26 28 22

   * - Finding
     - Fix
     - Test or run
     - Status
   * - The AXI slave handed a transfer taken just after ``rst_n`` fell to the core, which performed the write while
       the slave answered ``SLVERR``.
     - The slave refuses such a transfer at once (commit 637d277). The testbench expects the refusal (commit
       e99cab6).
     - resets run, ``resets: reset swept over an access`` and ``resets: first cycle after a reset``
     - The refusal passes. The resets run of releases 1.0 to 1.3 and release 1.4's layout fails on the finding
       below.
   * - The slave took a transfer at an ``s_axi_aclk`` edge up to two ``clk`` edges after the first edge with
       ``rst_n`` low, because it raised ready one ``s_axi_aclk`` edge ahead from ``core_ready``, ``rst_n`` one
       ``clk`` edge late.
     - Release 1.4's slave also takes ``rst_n`` from its port when it raises ready (commit 5cd523b), made in metal
       on release 1.4's layout (commit 3776c82). A transfer at the first or second edge of a core reset was
       offered before the AXI output budget lets the reset be seen, and the reset ends it with ``SLVERR``.
       Releases 1.0 to 1.3 and release 1.4's layout are not changed.
     - resets run, ``resets: reset swept over an access`` and ``resets: reset over a commit``
     - Passes on release 1.4 with the core reset term. Releases 1.0 to 1.3 and release 1.4's layout fail the
       resets run with 3 errors each, listed as misses.
   * - The four-state run showed the reply's ``WAY`` status bit unknown for requests of the other op class.
     - The way is taken only for a GET or PUT (commit 02f0179).
     - The eleven runs in the four-state simulator
     - Passes
   * - The filter let a ``FILTER_CLEAR`` win over a PUT hit's entry on the same edge, against the contract.
     - The entry is made after the clear (commit 91497b6).
     - contract run, ``contract: filter clear against a PUT entry``
     - Passes. A copy of the RTL in which the clear wins fails the contract run.
   * - ``rst_n`` reached about 13,000 flops within the cycle of its input delay (-215 ps at placement), and then
       the register decode and the ring's clock gates (-64 ps after the clock tree).
     - Each unit registers ``rst_n`` (commit 0e7b792). The access qualifier and the ring's gates take the registered
       reset, and the ring is written from the port register (commit ded096a).
     - resets run. First full sign-off, slack.
     - Passes
   * - The AXI address drove one mux over every register into ``core_rdata`` (-171.5 ps at placement), and the
       report decision reached the queue entries' gate enables.
     - Register reads take two steps, and the free queue entry is loaded on every miss (commit 0c4f4d3).
     - registers run. First full sign-off, slack.
     - Passes
   * - The mutant that holds ``commit_waiting`` at 0 in the access qualifier survives sign-off's mutant runs.
     - None in the design. The held COMMIT is ignored by the busy engine, and a new access cannot meet a waiting
       COMMIT by timing (section What was run).
     - The bench's ``commit_guard`` assertion on every AXI transfer, in every run, on RTL and netlists. The RTL's
       command check in ``hkc_insert`` for the repeated COMMIT.
     - Passes. A copy of the bench that withdraws the COMMIT's request without an AXI reset fails the contract run
       on ``commit_guard`` (``tests/cases/mutant_guard/run.sh``). A copy of the RTL without the term fails 9 of the
       11 runs on the command check.

Release 1.1 review
------------------

The plan for release 1.1, which adds DELETE requests by a functional ECO on the released layout, was reviewed in
the same way, against the requirements and the documents and RTL of release 1.0. DELETE was worked through the
pipeline beside GETs and PUTs on one key and one set, with an armed insertion, a full filter, spacing drops,
resets, the status byte and the counters, and the function held in every case. Three faults were shown in the ECO
method, and the plan was fixed for each (Piton-HKC specification, section Release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 22 26 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - E1
     - The key store's ``tag_hit_put``, ``tag_miss`` and ``tag_way`` combine the op decode with both 128-bit tag
       compares. Copying whole register cones would rebuild both compares beside the old ones, which
       ``tag_get_hit`` and ``lookup_way`` keep alive, so every key read-data pin would drive two compares on the
       +103.8 ps path. The sketch's ``counted`` would copy the stale-flag multiplexers, and the ``PUTS`` and
       ``OTHERS`` events two 48-bit incrementers. A ceiling taken from the patch's own count would pass all of it.
     - high
     - The patch is cut at nets that the released netlist already has, so that only decode gates are new. The
       ceiling on added cells is fixed in the tens (60) before the ECO runs.
     - The ECO configuration's goals on cells added and removed. The run record's list of added cells.
     - Passes: 31 cells added (9 gates of the rebuilt ``ID`` bit multiplexer and 22 tap buffers) and 5
       removed; no compare, multiplexer or incrementer copied (record ECO for DELETE requests)
   * - E2
     - The final database of release 1.0 has a filler in every free site, so a new gate finds no site, and notch
       keep-outs restored for routing would stay in the database and read as wide metal inside the die.
     - medium
     - The ECO starts from the routed database of release 1.0 before fill and then runs the released final stage,
       which fills the rows and takes the keep-outs out.
     - Sign-off's frozen placement, drc and routing checks on the ECO's layout.
     - Passes in release 1.1's sign-off, with 0 released cells moved
   * - E3
     - ``xfer_class`` loads ``cache_op`` or 0 in release 1.0, which can synthesize to a register with a
       synchronous reset, and ``cache_op`` alone in release 1.1, which synthesizes to a plain one with another
       type suffix.
       Paired by full name, the ECO would remove two stitched scan flops and add two unscanned ones, and
       equivalence with ``scan_en`` at 0 would not see it.
     - medium
     - Registers are paired by RTL name without the suffix. Every released scan flop is kept on its chain and
       only its D input is reconnected. The ECO stops on a register that would be added or removed.
     - The ECO's register check, which must fail on a patch that adds a register. Sign-off's frozen clock tree.
       The scan shift check through every chain on the ECO's netlist (Piton-HKC checks, section Targets).
     - Passes. The check stops on ``tests/cases/eco_register_check`` (one register added). In this synthesis no
       register changed its suffix. The scan shift check found a chain broken by an early patch and passes on the
       kept one (16 chains)

The testbench of release 1.1 adds one run, delete (``+test=delete``), with the cases below. Each case is also run
on the RTL of release 1.0 by ``tests/cases/delete_on_release_1_0``, where it must fail. The last column gives what
release 1.0 does instead.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Case
     - Expected in release 1.1
     - Release 1.0
   * - DELETE miss
     - Forwarded unchanged with op class 3 and ``hit``, ``value``, ``len`` and ``PUT_HIT`` zero. Counted in the
       sketch and in ``PUTS``.
     - Op class 0, counted in ``OTHERS`` and not in the sketch.
   * - DELETE hit, then a GET of the key and a GET of the other way's key from two cycles later
     - The DELETE replies with ``PUT_HIT`` and its way. The GET of the key misses and is forwarded, and the GET
       of the other way's key hits.
     - The GET of the deleted key hits and returns the deleted value.
   * - DELETE of the armed key
     - The DELETE replies with ``ARMED_MATCH``, and the commit is refused with ``ARMED_PUT``.
     - The commit installs the value fetched before the DELETE.
   * - DELETE hit, then ARM and COMMIT of that key
     - The DELETE enters its signature in the filter, and the commit is refused with ``FILTER``.
     - The commit is installed.
   * - DELETEs with the filter full
     - A DELETE hit with a new signature sets ``FILTER_OVERFLOW``, and commits are refused with ``OVERFLOW`` until
       the filter is cleared.
     - The overflow flag stays clear, and the commit is installed.
   * - Workload with DELETEs mixed in
     - One request every two cycles, every reply at latency 6 and equal to the reference model's.
     - Replies differ in op class, and GETs hit deleted keys.
   * - Status byte, counters and ``ID``
     - Op class 3 for every DELETE. ``PUTS`` and ``PUT_HITS`` count DELETEs, ``OTHERS`` counts ``op`` 0 alone, and
       ``ID`` reads 0x484B4311.
     - ``OTHERS`` counts ``op`` 3, and ``ID`` reads 0x484B4301.

Every case passes on release 1.1's RTL in Verilator and in the four-state simulator, and every case fails on
release 1.0's RTL (``tests/cases/delete_on_release_1_0/run.sh``). Coverage and mutants on the patched RTL stay at
100% of lines and branches and 29 of 30 (20 of 20 in control), with the same survivor as release 1.0, now at
line 110 of ``hkc_regs.v``.

Release 1.2 review
------------------

The plan for release 1.2, the 1.25 GHz grade of release 1.1's function on release 1.1's outline and pins, was
reviewed in the same way, against the requirements and the records of the released layouts. The worst paths,
port budgets, clock arrivals, IR drop and area were worked through the new period, and the period, power and
throughput arithmetic held. Five faults were shown, and the plan and the grade's limits were fixed for each
(Piton-HKC specification, section Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 22 26 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - F1
     - The path table took the plan's first estimate for the tag path and left out the hash and the filter.
       From the released slacks less 141 ps, the tag path goes to -37.2 ps, ``u_hash`` to -61.5 ps and
       ``u_filter`` to -61.3 ps, in the two densest padded regions.
     - high
     - The table is filled from measured slacks with a remedy for each, a retimed length select among them.
     - The first placement's worst path and failing endpoints per group, recorded before routing (record First
       placement at 800 ps).
     - Done. Synthesis at 800 ps closes every group on placement (key compare +6.7 ps, statistics carry
       +9.6 ps, hash +25.4 ps, filter +40.4 ps), so no RTL remedy was needed
   * - F2
     - At 1.18 times the current the drop goes from 1.22/1.32% to about 1.43/1.55%, while the integration notes
       left the chip 0.78/0.68% of the 2%.
     - high
     - The grade aims at no more than release 1.1's worst rail (1.32%), below M9 so that the M9 pins stay, or
       records the trade and the chip's new share.
     - Sign-off's ir figures per rail beside release 1.1's.
     - Missed by 0.11 points: rail feeds took VDD from 1.75% to 1.43% and VSS from 1.27% to 0.91% (record
       Layouts of the 1.25 GHz grade). VDD now peaks at a sketch register file, which the feeds do not reach. The
       chip's new shares (0.57% and 1.09%) are in the integration notes
   * - F3
     - Faster clock buffers cut 40 ps of insertion at SS, which moves the ports about 23 ps at FF, a hold
       failure at the deparser in four pipelines.
     - high
     - Each clock's mean insertion at SS and FF stays within 10 ps of release 1.1's.
     - The skew check's insertion figures against release 1.1's (Piton-HKC checks, section Release 1.2).
     - Passes: ``clk`` +9.5 and +4.7 ps, ``s_axi_aclk`` +4.6 and +4.2 ps at SS and FF. Without the trim,
       ``s_axi_aclk`` came 108.6 ps early at SS and the check failed
   * - F4
     - Budgets scaled by the period would take 56 ps from the parser, 64 from the deparser, 50 from the DMA block
       and 141 from the AXI master, while the block needed time only at the reply.
     - medium
     - The budgets stay 376, 424, 330 and 941 ps, in the locked limits.
     - Sign-off's sdc and slack checks in ``func`` at SS and FF.
     - Passes
   * - F5
     - Upsizing, reply buffers, hold buffers and carry flops all land in the same L at 52.07%, with no bound.
     - medium
     - At most 54%, the band of the floorplan check, with each remedy's area counted from the first placement.
     - The utilization check at placement and on the final layout.
     - Passes: 51.5% placed, 52.35% final

Release 1.3 review
------------------

The plan for release 1.3, ``STATUS.REPORT_DROPPED`` and a new ``ID`` made in metal alone on release 1.2's final
layout, was reviewed against the requirements, the spare sets of release 1.2 and the STATUS logic of the released
RTL. The flag's edges, the read path, the access-path timing, the scan links and the patch stack were worked
through the change. Five serious and two minor faults were shown, one of which rested on a patch that release
1.2 does not have, and the plan was fixed for each (Piton-HKC specification, section Release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 22 26 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - G1
     - The first next state, ``reset_n & (flag | report_dropped) & ~clear2``, lets the clear win: a drop at the
       edge of a clearing write is counted in ``REPORT_DROPS`` but leaves the flag clear.
     - high
     - ``reset_n & (report_dropped | (flag & ~clear2))``: the set wins.
     - Bench run ``dropped``: a clearing write with and without a drop at its edge, also run on a clear-wins
       copy of the RTL, which it fails.
     - Passes: the clearing-write case passes on the patched RTL and fails on the clear-wins copy; every new case fails on release 1.2's RTL
   * - G2
     - ORing the flag into ``core_rdata[2]`` just ahead of the register reads it one edge after bit 0 reads its
       pulse, and an OR after the response's hold selection changes a read that waits for its response.
     - high
     - The read returns the flag with the drop pulse of the read's edge, and both new terms join the misc group
       ahead of the load and hold selection.
     - Equivalence of the final netlist to the patched RTL; bench run ``dropped`` with a drop while a STATUS
       read waits for its response.
     - Passes: the terms join the misc group in the read's second step (specification, section Release 1.3); the waiting-read case passes, and fails on a copy that ORs the flag after the hold; the final netlist is proved equal to the patched RTL's synthesis
   * - G3
     - A new gate level on the access paths (+20 ps after placement at 800 ps), with a detour to a spare set, can
       take an endpoint below zero, which spare buffers and layer moves cannot win back.
     - high
     - Every new endpoint and tapped net is timed on the routed database with the spares at their places before
       the change is fixed; each late AXI-side signal meets one spare gate; an endpoint that cannot make +19.8 ps
       is recorded as not metal-only.
     - The what-if timing in the record of the ECO, and sign-off's setup goal.
     - Done: seven candidates timed (record Release 1.3 metal-only ECO). Read terms ahead of ``sampled_misc`` missed by up to 132 ps, so the read moved to the response multiplexer beside set 55; the fixed change has +100.0 ps or more at every new endpoint and sign-off gives +29.8 ps
   * - G4
     - Splicing the spare into a chain makes two zero-logic links; an LVT launch is 8 to 13 ps faster than RVT
       and such a link had +7.1 ps of hold at FF, and ``SI`` straight from the previous flop skips any hold
       buffer there.
     - high
     - Cut after an RVT flop, keep any hold buffer on the link, clock the spare from a leaf that arrives no
       later than the launching flop's, keep one spare BUFx4 for the link, and time hold in both modes before
       routing.
     - Sign-off's hold in ``shift`` and ``func`` at FF, the what-if hold of the two links, and the scan shift
       simulation.
     - Passes: after the RVT flop ``u_egress.xfer_request[32]`` on its own leaf, no hold buffer on that link; hold +26.9 and +33.5 ps at FF on the two links, sign-off hold +6.9 ps in both modes; set 54's BUFx4 stays free
   * - G5
     - The review's case assumed a release 1.2 RTL patch (carry term, length retime) that does not exist.
     - none
     - Release 1.2's RTL is ``rtl/`` with the DELETE patch, and the new patch is cut against that.
     - The bench and the equivalence proof on that tree.
     - Done: the patch is cut against ``rtl/`` with the DELETE patch
   * - G6
     - Joining an 845-flop chain lengthens the longest chain and every pattern by one shift cycle.
     - low
     - Join the one chain of 844 flops.
     - The scan shift simulation's chain lengths.
     - Passes: chain 0 grows from 844 to 845 flops; the longest chain stays at 845
   * - G7
     - The spare keeps its instance name, since the base layers are compared by instance, so tools that pair
       registers by RTL name find no partner.
     - low
     - Keep the name; the ECO's own tools pair the spare with the RTL's register explicitly, its state inverted
       at ``QN``.
     - The scan-mode comparison against release 1.2 (the spare paired by its own name), the equivalence proof,
       and sign-off's equivalence.
     - Passes: the ``pair`` line of the change file; the scan-mode comparison pairs ``spare_51_SDFHx1`` by name; sign-off's equivalence pairs all 12,764 registers

Release 1.4 review
------------------

The plan for release 1.4, release 1.3's function on release 1.1's outline at lower power, was reviewed against the
requirements, the released RTL, the clock tree script and the kit's SRAM views. The normal request flow, the
commit's write slots, the clock tree, the port registers and the power figures were worked through the plan. Four
serious and two minor faults were shown, and the plan and its limits were fixed (Piton-HKC specification, section
Release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 22 26 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - H1
     - Reading only the hit way moves the value read to e4, onto the edge at which a commit writes its value
       stripes (free slot t + 1), where the shared address multiplexer gives the commit's set: the GET returns
       another key's value.
     - high
     - The value reads stay as in release 1.3, both ways on every GET; the commit's schedule is not moved.
     - The locked bench's workload and random runs with commits during traffic, unchanged; a lockstep
       simulation against release 1.3 over all 12 runs.
     - Passes: 12 of 12 runs on the patched RTL; no SRAM write or output port differs from release 1.3 in any
       cycle of the 12 runs
   * - H2
     - The clock tree script takes every SRAM clock pin off its net and gives it a buffer from the free tree,
       which would leave RTL gates without a load, and a gate beside its SRAM hangs up to 90 um of wire on a
       balanced net.
     - high
     - Each SRAM gate takes the place, feed and wire of that SRAM's buffer; the stage stops if a pin is not
       driven by a gate of its own; levers are compared after the clock tree.
     - The clock tree stage's checks, the final netlist's 18 SRAM clock pins, sign-off's clock and power
       figures, and the lever comparison at the clock-tree stage.
     - Passes: 18 pins each on a gate in the final netlist; the stage stops on a pin without one
   * - H3
     - Gating ``rpt_data`` or the AXI read data takes port registers off their port trees (a recorded case sat
       56.6 ps from the mean) and brings ``rpt_ready`` onto a gate enable against a 330 ps budget.
     - high
     - Port launch and capture registers stay ungated, and no gate enable depends on an input port.
     - The port window script and sign-off's port slacks and port skew.
     - Passes: port registers stay ungated and every port budget is met in sign-off's timing; the own port window,
       scan chain ends included, is 17.6 / 12.7 ps at SS / FF, and sign-off's port skew of ``clk`` is 40.7 ps of
       47.05 at SS once the clock tree stage moves chain ends that sat behind gates (record Release 1.4 sign-off
       runs)
   * - H4
     - The SRAM views charge 1.345 pJ on every clock edge whatever the enable, 51.4 mW of the 53.6 mW of SRAM
       Liberty power; gating the macro clocks alone would pass a goal on the total with nothing saved in
       silicon.
     - high
     - The goal is on the standard cells' power (at most 20.6 mW); the SRAMs' figure is reported apart as a
       model estimate.
     - Sign-off's power figures by group beside release 1.1's.
     - Passes: standard cells 12.17 mW against release 1.1's 22.83 mW (goal at most 20.6); SRAM Liberty power
       17.41 mW reported apart as a model estimate
   * - H5
     - The core chains are full at 845, so new enable flops lengthen the longest chain.
     - low
     - The chains are rebalanced from the flop count, the 15 ``clk`` chains within one flop.
     - The scan shift simulation's chain lengths with ``--balance 1``.
     - Passes: 15 chains of 845 and 846 flops and the ``s_axi_aclk`` chain of 89
   * - H6
     - Release 1.2's lattice has no set in the channels between SRAMs (80.5 um at the top of the channel
       between the stripe-0 value SRAMs).
     - low
     - A new lattice with a set within 40 um of every row, the channels included, counted in utilization.
     - The spare reach check on the final layout.
     - Passes: 20 sets, largest distance 36.2 um; utilization 52.76%
