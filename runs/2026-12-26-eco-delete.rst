ECO for DELETE requests
=======================

Release 1.1 makes ``op`` 3 a DELETE, handled as a PUT, by a functional ECO on release 1.0's routed database
before fill (``build/hkc/5_2_route.odb``). The patched RTL synthesizes to 45,046 cells against release 1.0's
45,050, with the same 12,763 registers. Paired by RTL name, 155 of the 14,821 compare points change: the two 48-bit
counters of ``PUTS`` and ``OTHERS`` (96 registers), the sketch's word addresses, counter selects, stale and bypass
registers and read enables (49 points, all behind ``counted``), the key SRAMs' chip enables, the key store's
``tag_hit_put``, ``tag_miss`` and ``tag_way``, the insertion's two armed-match registers, ``xfer_class`` and bit 4
of the sampled read data (the ``ID`` constant). No register changed its type suffix in this synthesis.

We ran the patch step (``flow/eco_patch.py``) five times on this pair of netlists before it was kept. Each attempt
below ran the ECO stage and release 1.0's final stage in a scratch folder, and the timing is the layout tool's
over its own extraction at SS (setup) and over SS and FF (hold), against release 1.0's +51.3 and +10.7 ps there.

Attempts
--------

1. Cones copied back from each changed point to released nets of equal signature. 260 cells added and 304
   removed. As the review foresaw (finding E1), the 48-bit incrementers and much of the sketch update came
   along, because the new synthesis builds them in another order and few of their inner nets exist in the
   released netlist.
2. A new driver for one released net, taken from the new synthesis, where it mends every compare point behind that
   net. The counters and the sketch each needed one such net (97 and 51 points, the second with the key SRAMs'
   chip enables), and the rest was copied: 13 cells added and 20 removed. After routing, setup fell to +3.6 ps on
   the ``ID`` bit's register, whose new gate had been placed at the middle of all its nets and moved 15.7 um to a
   free site (155 ps slew on its output). With new cells placed at their loads it was +21.0 ps, because the copied
   gates of the key store hung loads on the partial tag-compare nets (``_055194_`` drove 12.3 fF at a 158.6 ps
   slew).
3. Single gate input pins as well as whole nets. Every point was then mended by rewiring: no cell added, one
   removed, and timing equal to release 1.0. The equivalence proof of the final netlist failed at
   ``s_axi_rdata[4]``: the pin chosen for the ``ID`` bit took a released net that agreed with the new function on
   all 6,144 patterns but not on every address. The choice had also been free to take any net of the right
   signature, and one attempt took a filter net into the key store (setup +20.7 ps).
4. New functions only from the new synthesis's own fan-in of the points, every fix proved by a SAT solver
   before it is kept, cuts of a rebuilt point proved one by one, and the whole patch proved at the end. 45
   candidate fixes were refuted. The ``ID`` bit had no proved rewiring and no one-gate fix, and was rebuilt at
   its register from the new synthesis: 9 cells added and 5 removed. The proof of the final netlist passed, but
   setup fell to -93.1 ps: the rebuilt multiplexer, placed at its register, read two key-register bits and two
   address decodes from across the die, and ``u_regs.key_register[1].data[4]`` then drove 17.8 fF to the
   insertion CRC (``u_insert.key_crc[23]``).
5. Each released net that a new cell reads from more than 10 um away feeds it through a buffer placed at the
   net's driver. 22 nets were tapped so. Timing came back to +51.3 and +10.7 ps, the equivalence proof passed,
   and sign-off passed every check but ``rebuilt`` (the views were not committed yet) with setup +56.5 ps and FF
   hold +7.1 ps. Our scan shift check then failed: 61 scan flops were on no chain, because the sketch's
   rewiring had moved the input of ``rebuffer1426``, a buffer that also drives a scan input. The comparison
   holds ``scan_en`` at 0 and does not look at scan inputs, so the proof could not see it.

The kept patch step rejects any fix whose change reaches a scan, scan-enable or clock pin of a register, clock gate
or SRAM. The sketch is then mended at ``_047791_/A1``, and the rest is as in attempt 5.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Added
     - Removed
     - Setup (ps)
     - Hold (ps)
     - Proof of the final netlist
   * - 1, cones
     - 260
     - 304
     - not routed
     - not routed
     - not run
   * - 2, one net
     - 13
     - 20
     - +21.0
     - +10.7
     - not run
   * - 3, nets and pins
     - 0
     - 1
     - +51.3
     - +10.7
     - fails at ``s_axi_rdata[4]``
   * - 4, proved fixes
     - 9
     - 5
     - -93.1
     - +10.7
     - passes
   * - 5, taps
     - 31
     - 5
     - +51.3
     - +10.7
     - passes; scan chains broken
   * - kept
     - 31
     - 5
     - see record Release 1.1 sign-off
     -
     - passes

What the patch step does not check
----------------------------------

- Scan paths are kept out of every fix by rule, and checked afterwards by the scan shift simulation through every
  chain. The proof itself holds ``scan_en`` at 0.
- The signatures use 6,144 patterns, a third of them random and two thirds with buses drawn from small pools so
  that wide compares come out true. They only rank candidates: nothing is kept without a proof.
- The output ports are required to be unchanged and are compared on signatures only, since every one of them is
  driven by a register whose D input is a compare point.
