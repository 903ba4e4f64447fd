Runs
====

Each run below decided something about the layout. Its record gives the failing paths, the diagnosis
and the change that followed. Slacks are the layout tool's at SS (setup) and over SS and FF (hold),
from placement estimates, global routes or the flow's own extraction as the stage column says; none of
them is a sign-off figure. Figures that rest on the SRAMs' typical-only view are estimates. Area counts
standard cells, taps and macros, without fillers; utilization is over the L-shaped core (46,375 um2).

===========================  ============  =========  ==========  ========  ========  =========  =============
Run                          Stage         WNS (ps)   TNS (ps)    Hold      Overflow  DRC        Area (um2)
===========================  ============  =========  ==========  ========  ========  =========  =============
``2026-12-25-place-head``    placement     -333.9     -40,838     n/a       n/a       n/a        24,042 (51.8%)
``2026-12-25-open-channels`` placement     -11.5      -31.3       n/a       n/a       n/a        23,916 (51.6%)
``2026-12-25-first-route``   clock tree    -64.3      -23,993     +10.0     n/a       n/a        24,387 (52.6%)
``2026-12-25-first-route``   global route  -22.3      -431.3      +7.8      3 tracks  n/a        n/a
``2026-12-25-first-route``   final         +3.8       0.0         -3.4      n/a       957        24,584 (53.0%)
===========================  ============  =========  ==========  ========  ========  =========  =============

Records:

- ``2026-12-25-place-head.rst``: placement of the current RTL with the first floorplan
- ``2026-12-25-open-channels.rst``: macro channels opened, reset pin moved
- ``2026-12-25-first-route.rst``: first clock tree, routing and GDS
