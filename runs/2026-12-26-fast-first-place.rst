First placement at 800 ps
=========================

We synthesized release 1.1's RTL (the frozen ``rtl/`` with the DELETE patch) at an 800 ps core period and placed
it on release 1.1's floorplan with ``make fast-place`` at 8 threads: scan flops swapped and stitched, clock gates
in, 5% OCV and 28 ps of setup uncertainty, the port budgets of release 1.1 and the spare cells of the grade. Clocks
are ideal at this stage. The slacks below are the layout tool's on the placement estimate at SS, by the groups of
the plan's path table (``flow/report_groups.tcl``, written by the placement stage before and after repair).
Synthesis gave 45,512 cells by sign-off's count, 12,763 of them registers, and an area of 21,817 um2 (release 1.1:
45,046 cells, 21,761 um2), so the tighter target cost 0.3% of area there.

Slack by group
--------------

The group of a path is taken from its ends: port groups first, then the crossing between the clocks, then the
unit of the endpoint. "Under 50" counts endpoints within 50 ps of failing.

.. list-table::
   :header-rows: 1

   * - Group
     - Before repair: worst, failing, under 50
     - After repair: worst, failing, under 50
     - Plan's figure at the same delays
   * - ``clk`` statistics carry
     - -52.9 ps, 40, 81
     - +9.6 ps, 0, 31
     - -84.5 ps
   * - ``u_hash`` CRC trees
     - +49.0 ps, 0, 1
     - +25.4 ps, 0, 6
     - -61.5 ps
   * - ``u_filter`` signature compares
     - not under 50 ps
     - +40.4 ps, 0, 1
     - -61.3 ps
   * - ``s_axi_aclk`` to ``clk``
     - -15.4 ps, 3, 95
     - +20.0 ps, 0, 11
     - -47.4 ps
   * - reply out (424 ps)
     - -13.0 ps, 7, 39
     - +17.9 ps, 0, 27
     - -45.2 ps
   * - key SRAM to compare and length
     - -33.8 ps, 7, 41
     - +6.7 ps, 0, 21
     - -37.2 ps
   * - report decision (e5)
     - -41.3 ps, 2, 111
     - +16.8 ps, 0, 101
     - not in the table
   * - insertion CRC
     - -44.6 ps, 1, 24
     - +18.0 ps, 0, 19
     - not in the table
   * - sketch update
     - +24.8 ps, 0, 508
     - +19.4 ps, 0, 342
     - not in the table
   * - report in and out (330 ps)
     - +44.9 ps, 0, 12
     - over +50 ps
     - +21.2 and +41.3 ps
   * - request in (376 ps)
     - +30.9 ps, 0, 1 (from ``rst_n``)
     - +21.8 ps, 0, 1 (from ``rst_n``)
     - +146.0 ps

Before repair 60 endpoints failed, and repair counted 58 at its start. After repair none fails, and the worst
endpoint is the key compare at +6.7 ps::

    group                        worst ps  failing      <50  worst path
    key compare and length            6.7        0       21  u_keystore.u_key_ram1.u_macro/rd_out[112] -> u_keystore.tag_length[5]$_SDFF_PP0_/D
    statistics carry                  9.6        0       31  u_regs.statistic[8].count[2]$_SDFFE_PP0P_/QN -> u_regs.statistic[8].count[46]$_SDFFE_PP0P_/D

Endpoints by setup slack after repair, in 20 ps bins (28,164 endpoints: register data pins, SRAM inputs and
outputs):

======  =====  =====  =====  =====  =====  =====  =====  =====  =====  ======
0       20     40     60     80     100    120    140    160    180    200 up
======  =====  =====  =====  =====  =====  =====  =====  =====  =====  ======
30      282    455    245    341    441    882    1,397  1,572  1,464  21,055
======  =====  =====  =====  =====  =====  =====  =====  =====  =====  ======

Utilization
-----------

The placed standard cells, spare cells and taps cover 8,408 um2, and the macros 15,484 um2, so utilization over
the 46,375 um2 L is 51.5% at placement, against 52.1% for release 1.1's final layout and the band's 54%. The
spare set (56 groups of ten gates and a scan flop, each with a tie cell) takes 82.5 um2, 1.0% of the cell area.
Repair added 505 buffers and resized 18,052 cells, most of them between LVT and RVT.

What it changes in the plan
---------------------------

The plan's table took release 1.1's delays less 141 ps. Synthesis at the new target gives shorter logic in every
group: the CRC trees and the filter compares, which the plan expected to fail by 61 ps, meet with 25 and 40 ps
before any Vt change, and the statistics carry, the worst group of the plan, is the largest group of failing
endpoints before repair but meets by 9.6 ps after it. So no group needs its RTL remedy (the registered carry term
and the retimed length select), and the layout goes ahead without a patch of its own.

The remedies become:

- SLVT only by the flow's Vt step, on paths that still fail after repair at the clock tree (margin 20 ps, since
  the tree's estimate read 20 ps better than extraction in the first route) and at global route.
- The key compare and the statistics carry are the tightest groups, and the timing ECO on the routed database
  takes what is left.
- No macro moves. The reply registers stay where placement puts them; the reply group meets at +17.9 ps.
- The crossing from ``s_axi_aclk`` meets on ideal clocks; with release 1.1's insertion delays (``s_axi_aclk``
  28 ps before ``clk``) it gains that much, less the OCV of the unshared clock paths.

What was not checked here: the clock tree's arrivals, which the next stage builds, and hold.
