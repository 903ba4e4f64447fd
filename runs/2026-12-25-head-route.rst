Route of the registered-request RTL
===================================

We routed the RTL in which the reset reaches only each unit's reset register and the request goes
whole into the port register, on the floorplan and clock tree of the first route. Global routing ended
with 3 tracks of overflow and the layout tool's estimate met setup (+26.4 ps) and hold (+5.0 ps).
Detailed routing left the same 957 violations as the first route, and extraction then stopped on two
nets that touched others, so the run has no final figures.

::

    [WARNING DRT-9950] 536 violations lie between ports or fixed metal and a notch of the die, which
                       counts as an obstruction (first: rpt_data[0]). No wire mends them.
    Violations left: 267 Lef58SpacingEndOfLine on M4, 210 Metal Spacing on M4, 162 Short on M4,
                     106 Lef58SpacingEndOfLine on M5, 106 Short on M5, 53 Corner Spacing on M4, ...
    25 at ( 62.70 1.44 ) - ( 62.77 2.76 ): an obstruction takes the tracks

Notch pins
----------

The database stands for the L by its bounding box with an obstruction over the notch on every layer
(164.484 to 274.158 um by 0 to 94.770 um). A report pin runs on M4 from x 164.284 to 164.484 um, so its
end abuts that obstruction, which the router counts as a short and an end-of-line fault. The west and
east pins abut only the bounding box, which is no obstruction. OpenROAD's own checker, run on the same
DEF over the notch, reports nothing there. With the M4 and M5 obstructions of the notch taken out, the
router's check of the same route fell from 957 to 421; drawn again 48 nm back from the edge, the
obstructions gave 688 (spacing to wide metal), and 80 or 100 nm back, 420.

Fix: on M4 (the pins on the vertical inner edge) and M5 (those on the horizontal one) the floorplan
draws the notch obstruction again 0.1 um back from the edge with pins. The pins stay on the die's
edge, inside the L.

Register file pins
------------------

The four register files have the same LEF: signal pins 24 nm deep on M4 at the pin edge, and supply
stripes on M4 starting 24 nm behind them. Their M5 tracks fell differently:

================  ======  ==============  ====================================  ==========
Macro             Orient  Pin edge (um)   Nearest M5 track                      Violations
================  ======  ==============  ====================================  ==========
``u_row_ram0``    MY      62.802          62.796, 6 nm inside, over the pins    420
``u_row_ram1``    R0      72.802          72.780, 22 nm outside                 0
``u_row_ram2``    MY      91.682          91.692, 10 nm outside                 0
``u_row_ram3``    R0      101.682         101.676, 6 nm outside                 0
================  ======  ==============  ====================================  ==========

At ``u_row_ram0`` the router dropped its M4 to M5 via onto each pin at x 62.796, and the via's M4
(46 nm wide) came within 19 nm of the stripe's end. Halo, stripes and straps were alike for all four.

Fix: every macro is placed with its pin edge 12 nm short of an M5 track, so that the via lands just
outside the macro.

Result
------

With both fixes, and nothing else changed, detailed routing closed with no violation:

===========================  ==============  ==============
Figure                       Before          After
===========================  ==============  ==============
Router violations            957             0
Notch pin violations         536             0
``u_row_ram0`` violations    420             0
Setup WNS at final (ps)      no extraction   +31.3
Hold at final (ps)           no extraction   -0.7
Area (um2)                   n/a             24,518 (52.9%)
===========================  ==============  ==============

That run showed two faults of the clock tree, taken up in the next record. ``s_axi_aclk`` now arrived
15 ps after ``clk`` at SS, and the SRAMs 35 ps after the registers on average (up to 59 ps), since
each SRAM's own buffer was fed from the net above a register leaf. Six of the fourteen SRAMs had been
hung on leaves behind clock gates, which would clock them only when the gate is open; the first route
had the same fault. Hold repair had added 5,705 buffers (4,820 in the run before the fixes).
