Register file supply and SRAM clock buffers
===========================================

The first full sign-off failed static IR on VDD, and the project's own skew check failed the port
window at SS. Both are fixed in the layout scripts, on the same RTL (commit f077ea6, 32 filter entries).

IR drop at the register files
-----------------------------

Sign-off put the worst drop of both rails on the sketch register files::

    fail drop/VDD 2.2206 % (at most 2), 15.5 mV at u_sketch.u_row_ram0.u_macro (58.604, 18.048)
    pass drop/VSS 1.7799 % (at most 2), 12.5 mV at u_sketch.u_row_ram1.u_macro (76.972, 17.664)

A register file draws 8.4 mW in the workload (5.9 mW from its Liberty view and the 2.5 mW that the
specification adds), against 7.0 mW for a 256x128 SRAM that is ten times its area. Its 44 M4 stripes a
net are fed only where an M9 strap crosses it. The 8.36 um width takes at most two straps of one net,
and at ``u_row_ram0`` only one VDD strap crosses whole, 1.3 um from the east end, because the stacks on
the partial overlap at the west end would reach a reserved M7 track and are removed. Each of the 34
stacks that remain (the other stripes meet an M8 strap of VSS) has two cuts on V4 and V6 to V8 and one
on V5, about 29 ohm a stack, which is most of the drop. The other register files come to 7.9 to 14.4 mV
the same way, while no 256x128 SRAM is above 2.7 mV.

Fix: where a strap crosses a register file whole, every stack on one of its stripes gets a copy one
reserved pitch (0.256 um) to either side, so that the copy's M7 pad also falls between reserved tracks.
The copies carry the grid builder's metal patches (without them the router reported 3,808 violations of
minimum area, width and step on M5, M6 and M8) and end on M9 with an enclosure of 0.688 um that stays
inside the strap. The floorplan adds 544 stacks, 68 a net and register file, and the reserved-track
check still finds no shape on a reserved track.

The figures below are our own estimate: OpenROAD's static analysis of each DEF, with the instance
power of the first sign-off's workload plus the specification's SRAM power, fed over the M9 straps. On
the first sign-off's layout it gave exactly sign-off's 2.22% and 1.78%.

=================  ===================  ===================
Register file      VDD / VSS (mV)       VDD / VSS (mV)
                   first sign-off       three stacks
=================  ===================  ===================
``u_row_ram0``     15.5 / 10.8          8.5 / 3.7
``u_row_ram1``     8.8 / 12.5           5.3 / 5.4
``u_row_ram2``     11.5 / 7.9           4.5 / 5.4
``u_row_ram3``     14.4 / 12.1          7.3 / 5.0
worst of the rail  2.22% / 1.78%        1.22% / 0.91%
=================  ===================  ===================

Port window
-----------

The skew script put one reply register 35 ps after the mean of ``clk`` at SS::

    clk: 12688 registers, arrival 273.1 to 321.2 ps, mean 285.9 ps, skew 48.1 ps
    clk: 1083 port-path registers, worst 35.0 ps from the mean at u_egress.rsp_data[574]$_DFF_P_

The nine reply registers over 25 ps hang on two leaves below ``clknet_5_2__f_clk``. Its parent net also
fed the clock buffers of K0, K1, V00 and V10, which the tree stage placed beside each SRAM's clock pin,
up to 38 um from the nearest leaf, after the tree had been balanced. The four buffer inputs and about
90 um of wire on that net made everything below it late. Each SRAM's buffer now stands beside the tree
buffer that its feed net already reaches, so that the net gains only the buffer's input, and the
buffer drives the wire to the SRAM.

A BUFx4 in place of the BUFx6f halves that input load and gave a port window of 20.1 ps, but the SRAMs
then came last (``u_row_ram1`` 38.5 ps after the mean at SS), against the plan's intent that an SRAM is
clocked a little ahead of its registers, so the BUFx6f stays.

Result
------

The layout tool's figures and the skew script, on the final extraction:

===========================  ================  ===================  ==================
Figure                       First sign-off    Three stacks, SRAM   Same, BUFx4
                                               buffers moved        (not kept)
===========================  ================  ===================  ==================
Setup WNS at SS (ps)         +41.3             +42.4                +41.5
Hold, SS and FF (ps)         +10.2             +9.8                 +10.7
Router violations            0                 0                    0
Skew SS / FF (ps)            48.1 / 33.4       46.3 / 37.9          48.0 / 33.9
Port window SS / FF (ps)     35.0 / 25.3       23.5 / 23.5          20.1 / 22.2
Area (um2)                   24,080            24,128               n/a
===========================  ================  ===================  ==================

The window is now held by the reply registers below ``clknet_5_31__f_clk`` in the east arm, about
22 ps after the mean at SS. The same net feeds the clock buffers of the four SRAMs of stripes 2 and 3.
With the stacks alone, before the buffers moved, the window came to 17.5 ps, because the changed grid
moved the placement. It therefore shifts by several ps from one floorplan to the next, and 6.5 ps is
the margin that this layout has.

Sign-off on this layout
-----------------------

The run that wrote ``runs/signoff.csv`` (``--record --only`` with every check that records a figure,
plus ir and drc) read this layout and confirmed the estimate::

    pass drop/VDD 1.2164 % (at most 2), 8.51 mV at u_sketch.u_row_ram0.u_macro (58.604, 18.048)
    pass drop/VSS 1.0666 % (at most 2), 7.47 mV at clkbuf_leaf_10_clk (137.268, 177.12)
    PASS  routing      6 of 6 items passed, 760 s
    PASS  drc          3 of 3 items passed, 1247 s
    figures: ... power_mw=125.78 period_ns=0.941 setup_slack_ns=0.053737 hold_slack_ns=0.008928 ...
    SIGNOFF PARTIAL hkc (not signed off): 11 passed; not applicable: record; not run: ...

The drc check runs its deck on a sample of windows (124 of the die's 616), so not every added stack is
known to have been checked by the deck. The router's own check of the whole layout found no marker.
