Piton-HKC design review
=======================

The plan of Piton-HKC was reviewed before any design work by reviewers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it: ordinary operation at full rate, limits, errors
and mode changes, and the area, pin, timing, clock and power budgets. Every finding below came with a failing case,
and the plan was changed for each. Piton-HKC specification and Piton-HKC interface state the result.

Test names are the directed sequences of the top-level testbench, written as group and sequence. None has run yet,
so every row is planned. A testbench sequence is recorded by the bench run in CI, a model by ``make model`` and a
layout check by its run record in runs/.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 28 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run, and its record
     - Status
   * - O1
     - A GET sent two cycles after a PUT hit to its key reads the valid bit on the edge where the PUT clears it, so it
       still hits and returns the value that the PUT replaced.
     - high
     - A clear that lands on a READ edge is bypassed into the READ registers.
     - ``coherence: put_get_spacing`` (spacings 2, 3 and 4, the GET forwarded every time), bench
     - planned
   * - O2
     - A PUT to the armed key that reaches READ one or two edges before the write slot misses, and would enter the
       filter only after the commit was decided, so the value fetched before it is installed.
     - high
     - The armed-signature compare runs from HASH and sets a sticky armed-PUT flag at READ. The commit is refused on
       that flag or a filter match in the cycle before the write slot.
     - ``insertion: armed_put_sweep`` (the PUT's READ edge from t-4 to t+2), bench. Pipeline model, runs/ (model
       record).
     - planned
   * - O3
     - With a report on equality, a key pushed past the threshold by a colliding key is never reported in that epoch,
       and at a threshold of 32767 a saturated key is reported on every request.
     - high
     - A miss is reported when all four updated counters are at least the threshold and its signature is not in the
       per-epoch reported table. A threshold of 0 disables reports.
     - ``report: shared_index_keys``, ``report: saturation_once_per_epoch``, ``report: threshold_lowered``, bench
     - planned
   * - O4
     - The kit's SRAM models write by OR, so a commit over a victim stores the OR of two keys, and the register-file
       model has one port where its Liberty view has two.
     - high
     - The project's own models, written from the Liberty pin lists, with a replacing write, separate ports and mask,
       and X after a cycle without a read.
     - ``memory: replace_write``, ``memory: regfile_same_edge``, ``memory: pin_binding``, bench
     - planned
   * - O5
     - If the latency grows to 10 cycles at full rate, a ring slot is rewritten before it is read, and a reply
       carries another request's descriptor.
     - medium
     - The ring depth follows from the latency, with an assertion that no unread entry is overwritten.
     - ``workload: sustained_distinct_keys`` at the final latency, every descriptor checked, bench
     - planned
   * - O6
     - A 64-byte value stored as its length in six bits replies with a length of 0.
     - low
     - The length flops hold the length minus one.
     - ``insertion: length_1_and_64``, bench
     - planned
   * - L1
     - The CPU arms K and fetches v1, other keys fill the filter, a PUT of v2 to K only sets the overflow flag, and
       after a filter clear the commit of v1 is accepted while the server holds v2.
     - high
     - The filter clear cancels the armed insertion, and a commit needs an ARM after the last clear.
     - ``insertion: clear_after_overflow``, bench. Message model, runs/ (model record).
     - planned
   * - L2
     - A bank whose clock gate follows only its write enable gets no edge while ``rst_n`` is low, so its thresholds,
       ARM state and filter valid bits keep their power-up values and ``rpt_valid`` is unknown after reset.
     - high
     - Each gate's enable is the bank enable or the reset of its domain.
     - Four-state reset simulation, ``make signoff``
     - planned
   * - L3
     - A sketch word left for 16 epochs is taken as current and incremented from its old count, and a reset sweep
       counter has no known value in a four-state run.
     - medium
     - One stale flag per word, set by reset and at every advance to epoch 0, cleared by a write, with the set
       winning. No sweep.
     - ``sketch: idle_16_epochs``, bench. Four-state reset simulation, ``make signoff``.
     - planned
   * - B1
     - The counter update and the minimum of four in one stage came to about 815 ps derated in LVT, which does not
       fit once setup and skew are taken.
     - medium
     - ``e4`` registers the four updated counters, and the minimum, threshold compare and table lookup move to
       ``e5``. Stage budgets subtract setup and skew.
     - Sign-off setup at SS in the functional mode on the report path, runs/ (sign-off record). Placed timing in CI,
       runs/ (placement record).
     - planned
   * - B2
     - With most flops early in the tree and the output registers at the skew limit, the output registers sit about
       57 ps from their clock's mean arrival, outside the window that sign-off allows for port registers.
     - medium
     - Registers on port paths lie within 30 ps of their clock's mean arrival at SS and FF.
     - Sign-off clock check and the project's skew script, runs/ (clock tree record)
     - planned
   * - B3
     - Unrotated SRAMs each need their own pin channel, and the north row needs 267 um of the 260 um width.
     - medium
     - K0, the way-0 value SRAMs, S0 and S2 are mirrored (MY) and the rest stay R0, so each pair faces one channel.
     - CI floorplan check of orientation and pin side, then pin access after placement, runs/ (floorplan record)
     - planned
   * - B4
     - On a rectangular die the utilization reads 42.6% instead of 52%, and the report and AXI pins are not on the
       die boundary.
     - medium
     - The die is the L polygon, and utilization over the L is measured by the project's own script.
     - Floorplan run, CI utilization check over the L and a boundary check on every pin, runs/ (floorplan record)
     - planned

The review also recomputed these and found them close: the outline, the pin counts on every edge, the port budgets,
the hash stage, the transfer of the value into the east arm, routing across the value row under the reserved M7
tracks, the padding and the cell estimate.

Second review
-------------

A second review worked further cases through the plan as fixed above. Each of the six failing cases held for that
plan, and each fix is now part of Piton-HKC specification, Piton-HKC interface or Piton-HKC integration notes.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 7 24 22 8

   * - Case
     - Failing case
     - Held
     - Severity
     - Fix
     - Test or run, and its record
     - Status
   * - 1
     - The plan allowed no offset between ``clk`` and ``s_axi_aclk`` at the ports, so a short path across the AXI
       handshake could pass sign-off and fail hold on silicon once the chip's divider delays one clock.
     - yes
     - high
     - The chip keeps the offset at the ports to at most 20 ps in either direction, and the SDC adds it to the
       uncertainty of the paths between the clocks (48 ps setup, 28 ps hold).
     - Sign-off setup and hold between the clocks at SS and FF, runs/ (sign-off record)
     - planned
   * - 2
     - A request whose READ edge falls just before the rollover from epoch 15 to 0 carries a clear stale flag and a
       matching epoch, and adds to a count 16 epochs old.
     - yes
     - medium
     - An advance to epoch 0 at the request's ``e2`` or ``e3`` edge also sets its registered flag.
     - ``sketch: rollover_in_flight``, bench
     - planned
   * - 3
     - A PUT hit on a key that a commit evicts at the PUT's ``e3`` or ``e4`` edge clears the valid bit of the entry
       that the commit has just installed.
     - yes
     - medium
     - The PUT's clear is suppressed when a commit installs into the same set and way at its ``e3`` or ``e4`` edge.
     - ``coherence: put_commit_same_way``, bench. Pipeline model, runs/ (model record).
     - planned
   * - 4
     - Once the reported table is full, no further key is reported for the rest of the epoch, however hot it grows.
     - yes
     - medium
     - A key whose own update crosses the threshold is reported even with the table full.
     - ``report: full_table_crossing``, bench
     - planned
   * - 5
     - The second of two requests on one sketch word two cycles apart takes the word through the write bypass but the
       stale flag from before the write, and clears the first request's count.
     - yes
     - medium
     - The bypassed word's flag is 0, unless an advance to epoch 0 happened at that edge.
     - ``sketch: same_word_spacing_2``, with and without an advance at the write edge, bench
     - planned
   * - 6
     - A 48-bit statistics counter read as two words while it counts can carry between the reads and come back wrong
       by 2\ :sup:`32`.
     - yes
     - low
     - Reading the low word latches the high word, and the counters are writable so that a test can start one near
       a carry.
     - ``registers: counter_carry_read``, bench
     - planned
