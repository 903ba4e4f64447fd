Placement of the current RTL with the first floorplan
=====================================================

We placed the RTL with the registered unit resets and the two-step register read, on the floorplan as
it stood: partial blockages of 50% over the seven macro channels, and ``rst_n`` west of the sketch rows.

Result
------

Setup at SS missed by 333.9 ps (TNS -40,838 ps, 679 endpoints). Legalization moved cells up to 102 um
and grew the wire length by 35%::

    max displacement          102.1 u
    delta HPWL                   35 %
    worst slack max -333.9

The worst paths run from ``rst_n`` into ``u_regs`` (``sampled_misc``, ``sampled_value``, the statistics
counters, ``core_acknowledge``), with 21 buffers over 895 um of wire between points 399 um apart. The
next group runs from ``u_regs.key_register`` into ``u_insert.key_crc`` (-142 ps) and from
``u_axi.axi_address`` into ``u_regs.sampled_misc`` (-177 ps).

Diagnosis
---------

The cells with the largest moves were register-file flops that global placement had put into the
channels of the north row (for example ``u_regs.sampled_misc[7]`` from (130.0, 207.1) to (117.5, 124.2)).
The channels hold rows, but after legalization they held only taps: the legalizer takes a partial
blockage as a full one, while global placement fills it to the density given. The 2,000 or so cells
spread into the channels were then thrown out of the macro row, and the tag compare and the stripe
muxes could not sit in their channels as planned.

``rst_n`` reaches the register file's access decode within the cycle (see the RTL requests of the next
record), and its pin stood at the far west end of the south edge.

Fix
---

The channel blockages were removed and the halos kept, and ``rst_n`` moved to the east end of the south
edge of the lower-left part, beside ``s_axi_aresetn``.
