Open macro channels
===================

The seven channels between facing macro pin edges carry no placement blockage any more, so the tag
compare, the stripe muxes and the sketch update can sit in them. ``rst_n`` stands at the east end of the
south edge of the lower-left part, and the clock pins moved to M7 off the reserved tracks.

Result
------

=========================  ===============  ==============
Figure                     Before           After
=========================  ===============  ==============
WNS at SS (ps)             -333.9           -11.5
TNS at SS (ps)             -40,838          -31.3
Failing endpoints          679              9
Largest legalization move  102.1 um         19.2 um
Wire growth in legalizing  35%              1%
=========================  ===============  ==============

All nine failing endpoints start at ``rst_n`` and end in ``u_regs`` (``core_acknowledge`` at -11.5 ps,
``statistic[2,6,7].count`` up to -6.2 ps). The tag paths from the key SRAMs to ``u_keystore.tag_*``
meet with 65 ps at placement, so the channel widths stay as they are.

Still open
----------

``rst_n`` enters ``perform`` and ``commit_answered`` in ``hkc_regs.v`` and ``accept`` in
``hkc_ingress.v`` through up to 12 gates after its 376 ps input delay. That needs an RTL change, which
was asked for with the exact paths. The floorplan check was changed to hold the channels open (no
placement blockage inside a channel) and the clock pins on M7.
