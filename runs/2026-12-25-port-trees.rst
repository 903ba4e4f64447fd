Clock trunks for the port registers
===================================

The second full sign-off passed with the port-register window of ``clk`` at 23.5 ps at SS and FF, against
the plan's 30 ps. Across the floorplan changes before it the window had moved between 17 and 24 ps, because
the port registers took whatever leaf the tree builder gave them. We changed the clock tree stage so that
the window is built, not found. The RTL is that of commit f077ea6 throughout.

Cause
-----

The worst registers were reply output registers in the east arm::

    clk: 12688 registers, arrival 268.8 to 315.1 ps, mean 291.4 ps, skew 46.3 ps
    clk: 1083 port-path registers, worst 23.5 ps from the mean at u_egress.rsp_data[595]$_DFF_P_

They hung below a late branch of the tree. Its leaf net ``clknet_leaf_2`` carried eight clock gates with
a 74 ps slew, the BUFx6f above it also drove four SRAM clock buffers, and ``clknet_5_31`` spread 86 um
with 13 leaves. Port registers shared leaves with ordinary registers, so they came as late as their branch.

A first change (commit 48f1287) gave the request, reply and report registers leaf buffers of their own,
in groups of at most 24 within 30 um, under branch buffers fed two levels above the tree's leaves, with
feeds and sizes chosen from the placement estimate. It brought SS to 14.3 ps but FF only to 21.3 ps. The
port registers sit at the die's edges, far from the root, and their branches carried 40 to 60 um of wire.
The kit has one set of extraction rules, so wire delay stays the same at every corner while cell delay
falls, and a branch that is on time at SS comes late at FF. The placement estimate also read those long
nets 6 to 9 ps short.

Fix
---

The port registers of all interfaces are now grouped together, groups share branch buffers (up to six
within 40 um) and branches share a tap buffer (up to six within 80 um). Each tap is fed by a trunk buffer
that stands beside an upper-tree buffer two or three levels above the leaves and takes that buffer's
input, so that the long wire runs from the trunk to the tap with a single load, like the tree's own long
nets. Each trunk is tried beside every candidate, sized each time, with 0.1 ps charged for each um of
wire, and then every buffer from the trunk down keeps the size whose arrival is nearest the mean at both
corners. Trunks and taps are BUFx4 or larger: a BUFx2 trunk that met the mean on the estimate came 12 to
15 ps late at SS after extraction. The stage takes about 3.5 minutes instead of one.

A variant that only moved the clock gates off the upper tree nets, with the first change's port section,
gave 16.2 and 18.6 ps, and 20.2 and 25.5 ps with a skew of 63.6 ps on the changed placement below, and
was not kept.

Placement change
----------------

To show that the window does not depend on this one placement, each version also ran on a placement at a
density of 0.56 instead of 0.62, from a copy of the placement script made for that run alone and not
kept. The first change gave 13.0 and 18.5 ps there, the trunks 13.1 and 12.6 ps. Sign-off was not run on
that layout.

Result
------

Window and skew are the project's skew script on the final DEF and the layout tool's SPEF, with the 5%
late derate. Setup and hold are sign-off's ``slack`` check, and sign-off's own port skew is its ``clocks``
check, which reads its own extraction. The before column is the second full sign-off. The first change
and the trunks were built at 4 threads, and the last column is the same scripts at 8 threads (commit
82804ba), which gave the same window and timing.

===============================  ================  ================  ================  ================
Figure                           Second sign-off   Port leaves       Trunks            Trunks,
                                                   (48f1287)                           8 threads
===============================  ================  ================  ================  ================
Port window SS / FF (ps)         23.5 / 23.5       14.3 / 21.3       14.4 / 9.5        14.4 / 9.5
Worst register SS                rsp_data[595]     rsp_data[541]     rpt_data[66]      rpt_data[66]
Skew SS / FF (ps)                46.3 / 37.9       45.1 / 36.6       41.0 / 38.0       41.0 / 38.0
Sign-off port skew SS (ps)       22.5              15.8              24.3              24.3
Setup SS (ps)                    +53.7             +54.5             +56.5             +56.5
Hold SS / FF (ps)                +25.0 / +8.9      +33.5 / +8.8      +35.9 / +7.1      +35.9 / +7.1
Tree nets on M6 and M7 only      173 of 173        191 of 191        218 of 218        218 of 218
Hold buffers                     3,731             4,031             4,247             n/a
Placement at 0.56, SS / FF (ps)  n/a               13.0 / 18.5       13.1 / 12.6       n/a
===============================  ================  ================  ================  ================

The 8-thread layout is the one of the release run (record Release 1.0 sign-off), whose sign-off gave the
setup, hold and port skew of the last column.

Open points
-----------

- Sign-off's own port skew at SS rose from 15.8 to 24.3 ps (``u_report.rpt_data[66]``), well inside its
  limit of 47.05 ps. It counts 1,115 port registers against our 1,083, and its own extraction, whose
  capacitance is about 8% below the layout tool's, puts the mean of ``clk`` at 276.6 ps against our
  294.1 ps. The trunks are tuned on the layout tool's estimate, so the margin to the plan's 30 ps holds on
  our script and not on sign-off's extraction.
- Hold at FF fell from +8.9 to +7.1 ps, on a scan path inside the key store, with 216 more hold buffers.
- The margin rests on the estimate of each trunk net, which is still 5 to 10 ps off the extraction at SS
  on some trunks.
