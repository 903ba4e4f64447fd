Runs
====

Each run below decided something about the layout. Its record gives the failing paths, the diagnosis
and the change that followed. Slacks are the layout tool's at SS (setup) and over SS and FF (hold),
from placement estimates, global routes or the flow's own extraction as the stage column says; none of
them is a sign-off figure. Figures that rest on the SRAMs' typical-only view are estimates. Area counts
standard cells, taps and macros, without fillers; utilization is over the L-shaped core (46,375 um2).

==================================  ============  ========  ========  =====  ========  ===  ==============
Run                                 Stage         WNS (ps)  TNS (ps)  Hold   Overflow  DRC  Area (um2)
==================================  ============  ========  ========  =====  ========  ===  ==============
``2026-12-25-place-head``           placement     -333.9    -40,838   n/a    n/a       n/a  24,042 (51.8%)
``2026-12-25-open-channels``        placement     -11.5     -31.3     n/a    n/a       n/a  23,916 (51.6%)
``2026-12-25-first-route``          clock tree    -64.3     -23,993   +10.0  n/a       n/a  24,387 (52.6%)
``2026-12-25-first-route``          global route  -22.3     -431.3    +7.8   3 tracks  n/a  n/a
``2026-12-25-first-route``          final         +3.8      0.0       -3.4   n/a       957  24,584 (53.0%)
``2026-12-25-head-route``           global route  +26.4     0.0       +5.0   0         957  n/a
``2026-12-25-head-route``           final         +31.3     0.0       -0.7   0         0    24,518 (52.9%)
``2026-12-25-clock-estimates``      final         +29.8     0.0       +8.5   0         0    24,303 (52.4%)
``2026-12-25-clock-estimates``      final         +41.8     0.0       +10.9  0         0    24,405 (52.6%)
``2026-12-25-notch-keepouts``       final         +41.3     0.0       +10.2  0         0    24,080 (51.9%)
``2026-12-25-signoff-1``            sign-off      +45.3     0.0       +8.5   0         0    24,080 (51.9%)
``2026-12-25-regfile-stacks``       final         +42.4     0.0       +9.8   0         0    24,128 (52.0%)
``2026-12-25-signoff-2``            sign-off      +53.7     0.0       +8.9   0         0    24,128 (52.0%)
``2026-12-25-port-trees``           final         +48.5     0.0       +10.0  0         0    24,152 (52.1%)
``2026-12-25-port-trees``           final         +51.3     0.0       +10.7  0         0    24,146 (52.1%)
``2026-12-25-release-1.0``          sign-off      +56.5     0.0       +7.1   0         0    24,146 (52.1%)
``2026-12-26-eco-delete``           ECO final     +21.0     0.0       +10.7  n/a       0    24,146 (52.1%)
``2026-12-26-eco-delete``           ECO final     +51.3     0.0       +10.7  n/a       0    24,146 (52.1%)
``2026-12-26-eco-delete``           ECO final     -93.1     -2,556.6  +10.7  n/a       0    n/a
``2026-12-26-eco-delete``           ECO final     +51.3     0.0       +10.7  n/a       0    24,148 (52.1%)
``2026-12-26-release-1.1``          sign-off      +56.5     0.0       +7.1   n/a       0    24,148 (52.1%)
``2026-12-26-fast-first-place``     placement     +6.7      0.0       n/a    n/a       n/a  23,892 (51.5%)
``2026-12-26-fast-layouts``         final         -10.7     -11.0     +10.0  0         0    24,149 (52.1%)
``2026-12-26-fast-timing-eco``      ECO final     +5.9      0.0       +10.0  n/a       0    n/a
``2026-12-26-fast-layouts``         final         +5.4      0.0       +9.8   0         0    24,407 (52.6%)
``2026-12-26-fast-layouts``         sign-off      +17.2     0.0       +9.5   0         0    24,407 (52.6%)
``2026-12-26-fast-layouts``         final         +20.8     0.0       +8.2   7 edges   0    24,279 (52.4%)
``2026-12-26-fast-layouts``         sign-off      +29.8     0.0       +6.9   7 edges   0    24,279 (52.4%)
``2026-12-26-release-1.2``          sign-off      +29.8     0.0       +6.9   7 edges   0    24,279 (52.4%)
``2026-12-26-metal-eco-dropped``    ECO final     +20.8     0.0       +8.2   n/a       0    24,279 (52.4%)
``2026-12-26-release-1.3``          sign-off      +29.8     0.0       +6.9   n/a       0    24,279 (52.4%)
``2026-12-26-lp-layouts``           final         +19.1     0.0       +10.3  15        0    24,424 (52.7%)
``2026-12-26-lp-layouts``           final         +20.3     0.0       +10.3  1 track   0    24,467 (52.8%)
``2026-12-26-lp-signoff``           sign-off      +35.4     0.0       +9.7   1 track   0    24,467 (52.8%)
``2026-12-26-lp-signoff``           final         +33.6     0.0       +10.4  0         0    24,468 (52.8%)
``2026-12-26-lp-signoff``           sign-off      +38.9     0.0       +9.8   0         0    24,468 (52.8%)
``2026-12-27-release-1.4``          sign-off      +38.9     0.0       +9.8   0         0    24,468 (52.8%)
``2026-12-27-core-reset-ready``     final         +42.1     0.0       +10.5  0         0    24,347 (52.5%)
``2026-12-27-core-reset-ready``     ECO final     +27.0     0.0       +10.4  n/a       0    24,468 (52.8%)
``2026-12-27-core-reset-ready``     sign-off      +38.7     0.0       +9.8   0         0    24,468 (52.8%)
``2026-12-27-core-reset-signoff``   sign-off      +38.7     0.0       +9.8   n/a       0    24,468 (52.8%)
``2026-12-27-core-reset-signoff``   sign-off      +38.7     0.0       +9.8   n/a       0    24,468 (52.8%)
==================================  ============  ========  ========  =====  ========  ===  ==============

From the head route on, overflow is the total of the global router's final congestion report (the
rows before give the last count that it printed before its last extra pass), and DRC is the router's
own count after detailed routing. The head route's global-route row is the run before its fixes,
whose detailed route left the 957 violations; its final row is the run with both fixes. The sign-off
rows give the sign-off command's own slacks on the rebuilt layout. The first port-trees row is the
layout with port leaves and branches at 4 threads, the second the one with trunks at 8 threads. The
eco-delete rows are attempts 2 to 5 of that record, each the ECO stage and release 1.0's final stage on
release 1.0's routed database; the ECO routes incrementally, so it has no overflow figure. The rows from
fast-first-place on are the 1.25 GHz grade at an 800 ps period: its first placement (after repair), then layouts
1, 2 and 4 of the layouts record with sign-off's figures where it ran, the timing ECO on layout 1, and the release
run. Their overflow is what global routing left before detailed routing. The metal-eco-dropped and release-1.3
rows are release 1.3's metal-only ECO on release 1.2's final database (its kept change, try 7, whose worst path is
release 1.2's own) and its release run; the ECO routes only the touched nets, so it has no overflow figure. The
lp rows are release 1.4: its first layout and the kept settings with the layout tool's final slacks, sign-off on
that layout, then the layout with moved scan chain ends and the mended clock stub, its passing sign-off run, and
the release run's ``--release`` run on the clean build of the release commit.

Records:

- ``2026-12-25-place-head.rst``: placement of the current RTL with the first floorplan
- ``2026-12-25-open-channels.rst``: macro channels opened, reset pin moved
- ``2026-12-25-first-route.rst``: first clock tree, routing and GDS
- ``2026-12-25-head-route.rst``: notch pins and register file pins, first clean route
- ``2026-12-25-clock-estimates.rst``: estimates that follow extraction, SRAM clocks, port buffers
- ``2026-12-25-notch-keepouts.rst``: wires held off the notch's edge for the sign-off checker
- ``2026-12-25-signoff-1.rst``: first full sign-off of a rebuilt layout
- ``2026-12-25-regfile-stacks.rst``: more via stacks over the register files, SRAM clock buffers moved
  off the balanced tree nets
- ``2026-12-25-signoff-2.rst``: second full sign-off, SIGNOFF PASS with the recorded figures
- ``2026-12-25-port-trees.rst``: leaf, branch and trunk buffers of their own for the port registers, so
  that the port window keeps its margin at SS and FF
- ``2026-12-25-release-1.0.rst``: the release run from a fresh checkout, SIGNOFF PASS and the release bars,
  with the worst paths; its final DEF gives the README's picture
- ``2026-12-26-eco-delete.rst``: the ECO for DELETE requests, from copied cones to proved rewirings, a rebuilt
  multiplexer and tap buffers
- ``2026-12-26-release-1.1.rst``: release 1.1 from a fresh checkout, SIGNOFF PASS on both configurations and the
  release bars on the ECO's
- ``2026-12-26-fast-first-place.rst``: the first placement at 800 ps, by the plan's path groups, and the
  remedies that followed
- ``2026-12-26-fast-layouts.rst``: four layouts of the grade and a trial of the rail feeds, from a reply path and
  the clock insertion to the kept flow
- ``2026-12-26-fast-timing-eco.rst``: the timing ECO stage on the first and the kept layout, and how far its steps
  reach
- ``2026-12-26-release-1.2.rst``: the three releases from a fresh checkout, SIGNOFF PASS on each configuration and
  the release bars on the grade's
- ``2026-12-26-metal-eco-dropped.rst``: release 1.3's metal-only ECO: where the logic and the spares are, seven
  timed candidates, the netlist change, the held routing and the masks that change
- ``2026-12-26-release-1.3.rst``: release 1.3 from a fresh checkout, with releases 1.0 to 1.2 beside it
- ``2026-12-26-power-breakdown.rst``: release 1.1's power by group and its register groups' load rates, and each
  lever's estimated saving before release 1.4's RTL
- ``2026-12-26-power-levers.rst``: release 1.4's power levers compared after the clock tree with release 1.1's
  function laid out by the same scripts
- ``2026-12-26-lp-layouts.rst``: release 1.4's layouts, from a clock 45 ps late to the kept gate settings
- ``2026-12-27-core-reset-ready.rst``: the restored reset check of the testbench, release 1.4's slave mended where
  the port budgets allow, a new layout not kept for its clock insertion, the term made in metal, and sign-off open
  on the resets run
- ``2026-12-27-core-reset-signoff.rst``: the corrected reset check on every release, the metal change's own
  sign-off configuration and its passing runs, CI on it and the clean run of e54e34d
- ``2026-12-27-release-1.4.rst``: release 1.4's release run from a clean checkout of its commit, the five final
  DEFs, the five sign-off runs beside the own checks and the ``--release`` run, an earlier run that stopped in the
  path reports, and CI with its sign-off runs side by side
- ``2026-12-26-lp-signoff.rst``: release 1.4's sign-off runs, the scan_en slew, the scan chain ends moved for the
  port skew, a clock tree stub mended, and the passing run
