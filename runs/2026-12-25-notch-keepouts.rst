Wires near the notch
====================

Sign-off's routing check on the layout with port buffers (``--only electrical,routing,antenna,
placement,macros,grid``) passed every other group but failed the routing rules with 10 markers, all
between signal wires and the notch::

    FAIL  routing      5 of 7 items passed, 798 s
            fail rules/Metal_Spacing/M4: 1 ... net5931 and obstruction ... at 164.463 94.572 um
            fail rules/Metal_Spacing/M5: 9 ... _039588_ and obstruction ... at 169.116 94.803 um, ...

The checker draws the notch's obstruction from the die polygon, as the database does, and asks the
spacing of wide metal (72 nm) from it. The M5 wires ended 33 nm above the notch's top edge, where the
layout had pulled the M5 obstruction 0.1 um back for the pins. Pins that abut the notch are no fault
for this checker (none was marked), only wires near it.

Attempts
--------

================================================  =======================================  ========
Obstruction on the pin layers during routing      Markers at the notch (OpenROAD's check)  Router
================================================  =======================================  ========
pulled 0.1 um back from the pin edge               10 (sign-off's routing check)            0
at the edge, with a window in front of each pin    12: M5 wire ends 66 nm from the edge     0
as above, plus a keep-out 0.1 um into the die,     36: wires 40 to 60 nm from the keep-out  0
left in the DEF
as above, keep-outs taken out before the DEF       0                                        0
================================================  =======================================  ========

The second row shows that the router keeps wires only 40 to 60 nm from an obstruction, not the 72 nm
of wide metal, and neither a minimum spacing nor a rule width on the obstruction changed its count. The
keep-outs therefore hold the wires 0.1 um off the edge, and the final stage takes them out, so that
the DEF carries only what every reader draws from the die polygon. The markers of OpenROAD's check
over both inner edges that remain (5) are each on one net at the edges of the checked box, where a bare
check marks false ones.

Result
------

The run is on the RTL with 32 filter entries (commit f077ea6), which synthesizes to 45,064 cells.

==========================  ==============  ==============
Figure                      Port buffers    Keep-outs
==========================  ==============  ==============
Setup WNS at SS (ps)        +41.8           +41.3
Hold, SS and FF (ps)        +10.9           +10.2
Router violations           0               0
Notch markers               10              0
Area (um2)                  24,405 (52.6%)  24,080 (51.9%)
==========================  ==============  ==============

The area fell with the smaller filter, not with the keep-outs.
