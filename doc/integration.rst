Piton-HKC integration notes
===========================

The chip has four switch pipelines, and each has one ``hkc`` block beside its parser, deparser and CPU-port DMA
block. The block is a hard macro on an L-shaped outline whose notch holds the DMA block. Requests arrive on the west
edge and replies leave on the east edge of the upper arm, while the report and AXI4-Lite ports face the DMA block
across the notch. The ports, registers and every outcome seen at them are given in Piton-HKC interface, and the
outline, pin edges and timing limits in Piton-HKC specification. These notes give what the chip gets from us and
what it must provide.

Figures come from the release run (record Release 1.0 sign-off), a clean ``make signoff`` from a fresh checkout of
the release commit, on the RTL of commit f077ea6, built in ``build/hkc`` and judged in ``build/signoff/hkc``. Figures that rest on the SRAMs' typical-only timing and power views are estimates and are
marked so.

Hand-off views
--------------

``make views`` builds the final layout where needed and writes the views into ``build/hkc/views/``. The LEF
abstract, the three Liberty files and the two SDC files are also committed in ``views/``. Each committed file starts
with a line that says it is generated and names the script that wrote it, and sign-off's ``rebuilt`` check holds
each one to the file rebuilt from the final layout (Liberty figures within 1%). GDS, netlist and SPEF are built by
``make views`` and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 58 12

   * - File
     - Contents
     - In ``views/``
   * - ``hkc.lef``
     - The abstract, described below
     - yes
   * - ``hkc_slow.lib``, ``hkc_typical.lib``, ``hkc_fast.lib``
     - Timing models at SS, TT and FF, described below
     - yes
   * - ``hkc_func.sdc``, ``hkc_shift.sdc``
     - The constraints of each mode as the layout was timed. Each port delay is written against the clock pin of
       the register nearest its clock's mean arrival.
     - yes
   * - ``hkc.gds``
     - The routed block merged with the kit's cell layouts. The kit has no layout for its SRAMs, so the 14 macros
       stay as their LEF abstracts and the chip must merge their layouts.
     - no
   * - ``hkc.v``
     - The routed gate-level netlist, scan chains included, without taps and fillers
     - no
   * - ``hkc_slow.spef``, ``hkc_typical.spef``, ``hkc_fast.spef``
     - The parasitics of the final layout from the layout tool's extraction. The kit has one set of extraction
       rules, so the three files are the same. They give about 8% more wire capacitance than sign-off's own
       extraction, and flat timing with them reads +51.4 ps of setup and +10.6 ps of FF hold against sign-off's
       +56.5 and +7.1 ps, so the Liberty arcs written over them can be a few picoseconds optimistic in hold.
     - no

The build folder also holds the timing report of each Liberty corner (``hkc_<corner>.timing.rpt``) and the logs.
The rule scripts go with the views (section Rule scripts).

The LEF abstract is a ``CLASS BLOCK`` macro whose ``SIZE`` is the bounding box of the L, 274.158 x 210.87 um. An
``OVERLAP`` polygon gives the L itself, so the notch stays free for the DMA block. Obstructions cover the L and are
held back from every signal pin, so that the chip's router can reach each pin. On M7 every fourth track is left open
from edge to edge (section Reserved M7 tracks). VDD and VSS are pins on the M9 straps (section Power). Our abstract
check (``checks/abstract_check.tcl``) reads the LEF into the layout tool in a die around the block and shows pin
access for every signal pin and a wire on every reserved track. The outline is on the ``OVERLAP`` layer, which the
kit's technology LEF leaves commented out, so the chip's technology LEF must define that layer. A reader without it
warns once and drops the outline alone, because the outline comes last in the obstructions.

The Liberty files model the functional mode. They are written from the final layout and its parasitics with the
functional constraints, less their driving cells, and carry the L's area and the final layout's pin capacitances
and limits. Our Liberty check (``checks/liberty_check``) holds each file to flat timing of the final netlist within
1% or 1 ps. The arcs through an SRAM rest on its typical-only view and are estimates.

Clocks
------

The block takes ``clk`` and ``s_axi_aclk`` on two ports. ``s_axi_aclk`` is made from ``clk`` by the chip's divider,
and every rising edge of it falls on a rising edge of ``clk`` (Piton-HKC interface, section Ports).

The chip must keep the offset between the rising edges of ``clk`` and ``s_axi_aclk`` at the block's ports to at most
20 ps, in either direction, at every corner. This is a requirement on the divider and on the two clock branches from
the chip's clock root to the block. The block has no synchronizer between the two clocks, and the AXI handshake
between them is timed as ordinary synchronous paths. The block's SDC adds the 20 ps to the setup and hold
uncertainty of those paths, so a larger offset on silicon could break hold on a short crossing path although the
block's sign-off passed.

Inside the block each clock has its own tree from its port. The chip balances its own branches against the insertion
delays below. They are the late arrivals of the rising edge at the register and SRAM clock pins, counted from the
clock port with the final SPEF and the functional SDC's 5% late derate, as the project's skew script measured them
in the release run. The ``clk`` sinks are 12,674 flops and 14 SRAMs.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Mean
     - Earliest
     - Latest
   * - ``clk``
     - SS
     - 12,688
     - 294.1 ps
     - 274.8 ps
     - 315.9 ps
   * - ``clk``
     - FF
     - 12,688
     - 172.3 ps
     - 159.3 ps
     - 197.3 ps
   * - ``s_axi_aclk``
     - SS
     - 89
     - 266.4 ps
     - 265.1 ps
     - 268.3 ps
   * - ``s_axi_aclk``
     - FF
     - 89
     - 158.2 ps
     - 156.7 ps
     - 159.5 ps

The port budgets count from the mean. The two means differ by 27.7 ps at SS and 14.1 ps at FF. The block's timing
already includes that difference, so the 20 ps limit holds at the ports, and the chip must not offset the two ports
to even out the means.

Port budgets
------------

The block is timed against the port limits of Piton-HKC specification, section Timing budgets, with the driver and
load given there. The chip must deliver every input and take every output within those input and output delays,
counted from the mean arrival of the port's clock in the table above. There is no combinational path from any input
of the block to any output.

Requests and replies
--------------------

The parser must leave at least one idle cycle between two requests (Piton-HKC interface, section Request). A request
in the cycle right after an accepted one is dropped with no reply, counted in ``DROPPED`` and flagged in
``STATUS.SPACING_ERROR``, so a parser fault is visible to software but never corrupts the cache.

Every accepted request gives exactly one reply, in request order, at the fixed latency of 6 cycles. The reply port is
valid only, with no back-pressure, and the deparser must take a reply in every cycle in which ``rsp_valid`` is 1.

Reports
-------

The report port is valid/ready toward the DMA block, which may hold ``rpt_ready`` low for as long as it needs.
Reports wait in the block's queue and output register. A candidate that finds the queue full is dropped and counted
in ``REPORT_DROPS``, and the ``seq`` field of the next report shows the gap (Piton-HKC interface, section Report).
``rpt_valid`` and ``rpt_data`` come straight from a register, and ``rpt_ready`` goes only to registers.

Resets
------

``rst_n`` (core) and ``s_axi_aresetn`` (AXI) are active low and synchronous to ``clk`` and ``s_axi_aclk``. Each must
come from a reset register of the chip clocked by its own clock, because the block samples it like any other input.
``rst_n`` has the request's input budget of 376 ps on ``clk`` and ``s_axi_aresetn`` the AXI budget of 941 ps on
``s_axi_aclk``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - low at 4 rising edges of ``clk``
     - The pipeline, the cache valid bits, the write filter, the armed state, the report queue and the
       reported-signature table, ``seq``, the epoch and its timer, and every register of the map. Every sketch
       word becomes stale.
   * - ``s_axi_aresetn``
     - low at 2 rising edges of ``s_axi_aclk``
     - The AXI4-Lite slave and any response in flight

The core reset is longer than the pipeline needs because of the AXI slave. The slave samples the core's ready flag
only on ``s_axi_aclk`` edges, and two of those edges must fall inside the core reset whatever the divider's phase,
which four ``clk`` edges always give. The AXI reset clears the slave at its first edge, and by the second the core
has dropped its acknowledge, so the handshake is idle. The SRAM contents are not cleared. The valid bits and the
stale flags make them harmless, so no sweep is needed.

There is no required order between the two resets. Either may be asserted or released first, or alone, and the
outcome of each case is specified. Both must be applied after power-up and after a scan test before any traffic.

The AXI reset drops a response that the slave has not yet given. The AXI master or interconnect on the chip side
should therefore be reset together with ``s_axi_aresetn``, or it may wait forever for that response.

AXI4-Lite at reset
------------------

The slave has no ``prot`` signal and handles one access at a time. Its behaviour around both resets is given in
Piton-HKC interface, section Resets. In short:

- No transfer is taken while the AXI reset is low. The slave's ready signals are registered, so a core reset that
  starts at the edge of a transfer or at the ``clk`` edge before it does not stop that transfer (two edges earlier
  as well in releases 1.0 to 1.3). Such a transfer is answered ``SLVERR`` and never performed. After the core reset
  no transfer is taken before the fourth ``clk`` edge with ``rst_n`` high.
- An access cut by the core reset is answered with ``SLVERR``, and so is a COMMIT that waits for its slot when the
  core reset falls.
- The AXI reset drops any response not yet given. A write taken before it is still performed by the core.

Scan
----

The block has 16 scan chains: chains 0 to 14 are clocked by ``clk`` and chain 15 by ``s_axi_aclk``, with
``scan_in[i]`` and ``scan_out[i]`` for chain ``i``. No chain crosses a clock domain. Every scan flop has only an
inverted output, so a chain inverts at every stage, and whether a whole chain inverts depends on its length and
buffers. The lengths below are from the stitched netlist of the release run, where the project's scan shift
check shifted 256 bits through every chain at 100 MHz and got them back as sent.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
     - Scan out against scan in
   * - 0
     - ``clk``
     - 844
     - same
   * - 1 to 14
     - ``clk``
     - 845
     - inverted
   * - 15
     - ``s_axi_aclk``
     - 89
     - inverted

``scan_en`` must be held at 0 in functional operation. While it is 1 the block shifts at the rate of Piton-HKC
interface, section Scan shift, with both clocks on aligned edges. Capture cycles run with ``scan_en`` at 0. The
block's outputs toggle during shift, so the deparser, the DMA block and the AXI interconnect must ignore them then.
The SRAMs may be written with arbitrary data while shifting. Functional state is lost, and both resets must be
applied after a scan test before traffic.

Power
-----

The block has one supply pair. Each supply pin is the set of M9 straps of its net, which run north to south over
the L: from y = 0 to 210.87 um west of the notch, and from y = 95.77 to 210.87 um east of it. The positions are from
the final DEF of the release run.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Strap width
     - Pitch
     - Straps
     - First strap centre
   * - ``VDD``
     - M9
     - 1.2 um
     - 6.656 um
     - 41
     - x = 1.680 um
   * - ``VSS``
     - M9
     - 1.2 um
     - 6.656 um
     - 41
     - x = 5.008 um

A VSS strap stands 3.328 um east of each VDD strap, and every strap is centred between two reserved M7 tracks.
Below the straps the block has M8 straps and the M1 and M2 rails (Piton-HKC specification, section Power grid). The
chip's grid connects to the M9 straps.

Sign-off's power check gave 126.5 mW at TT (0.70 V) on the testbench's workload run, so each rail carries about
181 mA. Of this the SRAMs take 103.6 mW: 53.6 mW of their Liberty power on the workload, to which sign-off adds the
specification's assumed 4 mW for each ``fakeram_256x128`` and 2.5 mW for each ``fakeregfile_128x64``. All these
figures are estimates.

.. list-table::
   :header-rows: 1

   * - Rail
     - Current
     - Static drop in the block
     - Worst at
   * - ``VDD``
     - 181 mA (estimate)
     - 1.22%, 8.51 mV (estimate)
     - ``u_sketch.u_row_ram0.u_macro``
   * - ``VSS``
     - 181 mA (estimate)
     - 1.32%, 9.24 mV (estimate)
     - ``clkbuf_leaf_10_clk``

The drop is measured from the block's M9 pins, taken as ideal sources. The block's drop and the chip's drop down to
those pins add, and the specification's limit of 2% per rail is shared between the two levels. With the block's
drop above, the chip's own share is 0.78% (5.5 mV) on VDD and 0.68% (4.8 mV) on VSS.

Reserved M7 tracks
------------------

Every fourth M7 track over the block is reserved for chip-level routing, and these tracks are the only space for
chip signals that cross the block. The block's M7 tracks are vertical, with the first at x = 0.016 um and a pitch
of 0.064 um (``TRACKS X 16 DO 4284 STEP 64 LAYER M7`` in the final DEF). Tracks 0, 4, 8 and so on are reserved.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - First reserved track
     - x = 0.016 um from the block's origin
   * - Pitch
     - 0.256 um, every fourth M7 track
   * - Count
     - 1,071, the last at x = 273.936 um
   * - Extent
     - y = 0 to 210.87 um west of the notch, y = 94.77 to 210.87 um east of it
   * - Band kept free
     - the centre line widened to the M7 minimum width, 0.032 um

The block has no M7 shape on a reserved track: no wire, via landing shape, pin, strap or cell shape. The floorplan
puts a routing obstruction of one track's width on each, the via stacks of the power grid land between them, and no
pin stands on one. The reserved-track script found no M7 shape on them in the final layout of the release
run.

The block's own wires may use the tracks on either side, so a chip wire on a reserved track must have the M7 minimum
width. It crosses the block on M7 alone, with its vias outside the L. The reserved tracks fall on the chip's M7
tracks when the block, placed in R0 or MX, has its origin 0.016 um west of a chip M7 track. A placement in MY or
R180 moves them, and the origin must then be chosen again.

Rule scripts
------------

The three manufacturability rules are checked by ``checks/rule_clock_layers.py``, ``checks/rule_padding.py`` and
``checks/rule_m7_tracks.py``, which share ``checks/layout_common.py``. These four files go with the views. Each
script runs in OpenROAD's Python from the repository's root:

::

    openroad -python -exit -no_init -no_splash checks/rule_clock_layers.py DEF [CLOCK_PORT ...]
    openroad -python -exit -no_init -no_splash checks/rule_padding.py DEF
    openroad -python -exit -no_init -no_splash checks/rule_m7_tracks.py DEF

A script reads the DEF with the kit's technology LEF, its LVT, RVT and SLVT cell LEFs and the two SRAM LEFs, from
``$PLATFORM_DIR/lef``. Without ``PLATFORM_DIR`` it takes ``$FLOW_HOME/platforms/asap7``, and ``FLOW_HOME`` defaults
to ``/opt/orfs/flow``. The script prints up to 50 violations and a count of the rest, and
ends with one line, ``CHECK name PASS figure [DEF]`` or ``CHECK name FAIL figure [DEF]``. It exits with 0 on PASS
and 1 on FAIL. A DEF that is missing, empty or unreadable, or that holds nothing for the rule to judge, gives
``FAIL cannot run`` and exit status 1, and a command line without a DEF gives exit status 2. ``checks/run_all`` runs
the three on the flow's build folder together with the project's other checks.

The chip runs the three scripts on its own routed DEF, with the abstract given by ``--lef`` and ``hkc`` named by
``--block``:

::

    openroad -python -exit -no_init -no_splash checks/rule_clock_layers.py CHIP.def ROOT ... --lef hkc.lef --block hkc
    openroad -python -exit -no_init -no_splash checks/rule_padding.py CHIP.def --lef hkc.lef
    openroad -python -exit -no_init -no_splash checks/rule_m7_tracks.py CHIP.def --lef hkc.lef --block hkc

``--lef`` may be repeated for any other LEF of the chip beyond the kit's cells and SRAMs. The clock script then
treats the nets into ``hkc/clk`` and ``hkc/s_axi_aclk`` as tree nets, which must run on M6 and M7. The roots are the
chip's clock ports, or the nets that its divider drives. Without ``--block`` the block's clock pins would be taken
as SRAM leaves, and the script lists every macro clock pin with its kind so that this shows. The padding script
judges the chip's standard cells and skips macros. The reserved-track script requires every chip M7 shape over each
placed ``hkc`` to lie on one of the block's reserved tracks or on one of its M7 pins, and those tracks to fall on
the chip's M7 grid (section Reserved M7 tracks). A rotated block is a violation. The block's own DEFs,
``build/hkc/6_final.def`` and ``build/hkc/3_place.def``, are checked with the block-level command lines above.

``rule_clock_layers.py`` (routed DEF)
    The clock nets are traced from the ports ``clk`` and ``s_axi_aclk``, or from the ports named after the DEF,
    through buffers, inverters and clock gates. A net that ends only on register, SRAM and clock-gate clock pins is
    a leaf net and routes freely. Every other clock net, the port nets included, is a tree net and must be wired on
    M6 and M7. Its wiring below M6 is grouped into connected stubs, and a stub is allowed only where it touches a pin
    of the net and holds at most 0.5 um of wire. A stub away from the net's pins, a longer stub and a tree net
    without wiring are violations.

``rule_padding.py`` (placed and routed DEF)
    Every standard cell whose LEF gives it five or more pins other than supply pins, scan flops included, needs the
    site next to each side in its row free of any cell but a filler or decap (LEF class ``CORE SPACER``). A tap
    beside such a cell is a violation. A row end, a gap between rows and a macro's edge count as free. A standard
    cell that is not placed makes the script fail.

``rule_m7_tracks.py`` (routed DEF)
    The DEF must hold exactly one vertical track statement on M7, whose tracks 0, 4, 8 and so on are reserved. Any
    M7 shape that overlaps a reserved track's band is a violation: a wire, a router patch, the M7 box of a via, a
    special wire or via stack, a pin, fill, or an M7 shape of a cell or macro. A shape that only touches the band's
    edge is allowed. A DEF without any M7 shape makes the script fail.

The release run gave these lines:

::

    CHECK rule_clock_layers PASS 0 violations, wiring off M6/M7 on 0 of 218 tree nets [6_final.def]
    CHECK rule_padding PASS 0 violations on 0 of 27876 cells with 5 or more signal pins [3_place.def]
    CHECK rule_padding PASS 0 violations on 0 of 27870 cells with 5 or more signal pins [6_final.def]
    CHECK rule_m7_tracks PASS 0 shapes on reserved M7 tracks [6_final.def]

Each script is seen to fail on a bad input that ``tests/cases/checks_bad_inputs/run`` makes from the flow's outputs:
a 5 um M3 wire added to the ``clk`` port net (``clock_on_m3.py``), an inverter moved against a scan flop in the
placed DEF (``abut_cell.py``), and M7 wires on and into reserved tracks (``m7_track_wires.py``). The results are in
Piton-HKC checks, section Failing inputs.

Release 1.0
-----------

Release 1.0 is the commit named in the README and in the record Release 1.0 sign-off, on which a clean
``make signoff`` from a fresh checkout gave SIGNOFF PASS with every project check passing, and
``signoff run signoff/hkc.toml --release`` passed on the same build. It hands over these files:

.. list-table::
   :header-rows: 1

   * - File
     - Where
   * - LEF abstract ``hkc.lef``
     - ``views/``, and built by ``make views``
   * - Liberty ``hkc_slow.lib``, ``hkc_typical.lib``, ``hkc_fast.lib``
     - ``views/``, and built by ``make views``
   * - Constraints ``hkc_func.sdc``, ``hkc_shift.sdc``
     - ``views/``, and built by ``make views``
   * - GDS ``hkc.gds``, DEF ``hkc.def``, netlist ``hkc.v``, parasitics ``hkc_<corner>.spef``
     - built by ``make views`` into ``build/hkc/views/``
   * - Rule scripts ``rule_clock_layers.py``, ``rule_padding.py``, ``rule_m7_tracks.py``, ``layout_common.py``
     - ``checks/``
   * - These notes, Piton-HKC interface and Piton-HKC specification
     - ``doc/``

Release 1.1
-----------

Release 1.1 adds DELETE requests (Piton-HKC interface, section Request) and changes nothing else that the chip
sees: the ports, pin shapes and order, outline, notch, reserved tracks, clock tree, scan chains, resets, power pins
and timing budgets are those of release 1.0. It was made by a functional ECO on release 1.0's routed layout and
signed off on its own configuration. For the chip this means:

- The LEF abstract is the same file as release 1.0's, so the floorplan, pin access and reserved tracks stay as
  they are.
- The Liberty views, SDCs, netlist, SPEF, DEF and GDS are new and replace release 1.0's. The ECO rerouted the
  changed nets and their neighbours and added tap buffers on a few released nets, so some port arcs differ from
  release 1.0's. Each Liberty file holds to flat timing of the release 1.1 layout within 1% or 1 ps. The SDC
  names another port reference register near the same mean clock arrival.
- Sign-off's figures of the block are unchanged at the signed-off precision: setup +56.5 ps at SS, hold +7.1 ps
  at FF, skew 41.0 ps at SS and a port window of 14.4 ps at SS and 9.5 ps at FF. The clock insertion delays given
  above stand.
- The port arcs moved by a few picoseconds at most, in the reply outputs and request inputs that the ECO's
  rerouting touched. The table gives the worst change of each kind of arc by port group, release 1.1 less
  release 1.0, at the operating point of the constraints (10 fF on each output, the transitions of a BUFx4 driver),
  rise and fall together (``make liberty-compare``, from the committed views).

.. list-table::
   :header-rows: 1

   * - Port group
     - Arc
     - SS
     - TT
     - FF
   * - Request in
     - setup, hold
     - +1.4, -1.2 ps
     - +1.0, -0.8 ps
     - +0.8, -0.7 ps
   * - Reply out
     - clock to output, output transition
     - +5.7, +0.1 ps
     - +3.8, 0.0 ps
     - +3.3, 0.0 ps
   * - Report in and out
     - setup, hold, clock to output
     - 0.0, 0.0, 0.0 ps
     - 0.0, 0.0, 0.0 ps
     - 0.0, 0.0, -0.1 ps
   * - AXI4-Lite in and out
     - setup, hold, clock to output
     - +0.4, -0.3, 0.0 ps
     - +0.2, -0.2, 0.0 ps
     - +0.2, -0.2, 0.0 ps
   * - Scan in and out
     - setup, hold, clock to output
     - -0.2, +0.2, -0.1 ps
     - -0.1, +0.1, 0.0 ps
     - -0.1, +0.1, 0.0 ps
   * - Clocks and resets
     - setup, hold, insertion
     - 0.0, 0.0, 0.0 ps
     - 0.0, 0.0, 0.0 ps
     - 0.0, 0.0, 0.0 ps

Pin capacitances and limits are unchanged. Over every table entry rather than at the operating point, the worst
changes are the same within 0.1 ps.
- Software tells the releases apart by ``ID``: 0x484B4301 in release 1.0 and 0x484B4311 in release 1.1.

Release 1.1 hands over these files:

.. list-table::
   :header-rows: 1

   * - File
     - Where
   * - LEF abstract ``hkc.lef``, Liberty ``hkc_slow.lib``, ``hkc_typical.lib``, ``hkc_fast.lib``, constraints
       ``hkc_func.sdc``, ``hkc_shift.sdc``
     - ``views/release-1.1/``, and built by ``make eco-views``
   * - GDS ``hkc.gds``, DEF ``hkc.def``, netlist ``hkc.v``, parasitics ``hkc_<corner>.spef``
     - built by ``make eco-views`` into ``build/hkc_delete/views/``
   * - Rule scripts
     - ``checks/``, unchanged

Release 1.2
-----------

Release 1.2 is the block for the chip's 1.25 GHz bin, with release 1.1's function cycle for cycle (Piton-HKC
specification, section Release 1.2). The chip swaps it for release 1.1 with no floorplan or clock change: the die,
notch, pin shapes, layers and order, reserved tracks and power pins are release 1.1's, and its LEF abstract is the
same file. What changes for the chip is below. The figures are from the grade's signed-off layout and its own
checks, the timing views from ``views/release-1.2``.

Clocks. ``clk`` runs at 800 ps and ``s_axi_aclk`` at 1600 ps, divided by two with aligned rising edges. The 20 ps
limit on the offset between the two ports stands. The insertion delays stay within 10 ps of release 1.1's, so the
chip's clock branches need no change:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Release 1.1 mean
     - Release 1.2 mean
     - Earliest, latest
   * - ``clk``
     - SS
     - 294.1 ps
     - 303.6 ps (+9.5)
     - 283.5, 325.7 ps
   * - ``clk``
     - FF
     - 172.3 ps
     - 177.0 ps (+4.7)
     - 163.6, 194.9 ps
   * - ``s_axi_aclk``
     - SS
     - 266.4 ps
     - 271.0 ps (+4.6)
     - 269.9, 272.2 ps
   * - ``s_axi_aclk``
     - FF
     - 158.2 ps
     - 162.4 ps (+4.2)
     - 161.0, 163.3 ps

The tree of ``s_axi_aclk`` holds a chain of five buffers behind its root, which keeps it at release 1.1's delay.
The two means differ by 32.6 ps at SS and 14.6 ps at FF, against 27.7 and 14.1 ps in release 1.1.

Port budgets. The budgets keep their absolute values (request 376 ps, reply 424 ps, report 330 ps, AXI4-Lite
941 ps), now out of 800 and 1600 ps, so the neighbours keep the time that they had. Every port meets them in
sign-off at SS and FF.

Liberty arcs. The grade is a new layout, so its port arcs differ from release 1.1's by more than an ECO's. The table
gives the worst change of each kind, release 1.2 less release 1.1, at the operating point of the constraints, rise
and fall together (``make liberty-compare``). A negative setup change gives the chip time, and a positive hold
change takes it.

.. list-table::
   :header-rows: 1

   * - Port group
     - Arc
     - SS
     - TT
     - FF
   * - Request in
     - setup, hold
     - -46.7, +42.0 ps
     - -28.8, +24.9 ps
     - -19.2, +16.8 ps
   * - Reply out
     - clock to output, output transition
     - -192.4, -90.3 ps
     - -123.3, -57.4 ps
     - -82.8, -40.4 ps
   * - Report in
     - setup, hold
     - -60.5, +19.7 ps
     - -44.9, +14.4 ps
     - -33.7, +10.6 ps
   * - Report out
     - clock to output, output transition
     - -162.9, -14.2 ps
     - -104.6, -6.9 ps
     - -71.2, -3.3 ps
   * - AXI4-Lite in
     - setup, hold
     - +108.2, -95.4 ps
     - +65.8, -58.5 ps
     - +44.1, -39.1 ps
   * - AXI4-Lite out
     - clock to output
     - -37.7 ps
     - +22.2 ps
     - +16.8 ps
   * - Scan in
     - setup, hold
     - -82.0, +75.1 ps
     - -54.1, +50.8 ps
     - -42.5, +40.1 ps
   * - Scan out
     - clock to output
     - +113.5 ps
     - +68.2 ps
     - +43.3 ps
   * - Clocks and resets
     - setup, hold
     - -71.0, -60.3 ps
     - -44.1, -38.8 ps
     - -27.1, -26.9 ps

The reply and report outputs leave far earlier than in release 1.1, and the requests may arrive later, since the
grade's port paths were repaired against the same budgets in a shorter period. The chip's own hold check must be run again at the request and report
inputs, whose hold requirement rises by up to 16.8 and 10.6 ps at FF, and at the scan inputs (40.1 ps). The AXI4-Lite
inputs need their data up to 108 ps earlier at SS, within a budget of 941 ps of 1600. Over every table entry the
changes are larger (reply clock to output -336 ps at SS), at loads and slews far from the chip's.

Power. Sign-off's power check gave 148.7 mW at TT on the workload, against 126.5 mW for release 1.1. The SRAMs take
121.6 mW of it (62.8 mW of Liberty power and the specification's 4.71 and 2.94 mW a macro at 1.25 GHz), and the
standard cells 27.1 mW. Leakage in the whole power run is 1.8 mW. All are estimates. The flow gave SLVT to 2 of the 56,506 cells
(0.0%); they leak 14.3 nW at TT in the power run, about 13 nW more than their LVT twins would.

IR drop. With the SRAM power of the grade's limits, sign-off's IR check gave the drops below, from the M9 pins taken as
ideal sources. The grade's grid feeds every rail twice as often as release 1.1's (Piton-HKC specification, section
Release 1.2), which took VSS well below release 1.1's figure, but VDD peaks at a sketch register file that the rail
feeds do not reach, 0.11 points above release 1.1's worst rail. The chip's share of the 2% therefore shrinks on
VDD and grows on VSS:

.. list-table::
   :header-rows: 1

   * - Rail
     - Release 1.1 drop, chip's share
     - Release 1.2 drop
     - Worst at
     - Chip's share in release 1.2
   * - ``VDD``
     - 1.22%, 0.78%
     - 1.43%, 9.99 mV (estimate)
     - ``u_sketch.u_row_ram0.u_macro``
     - 0.57% (4.0 mV)
   * - ``VSS``
     - 1.32%, 0.68%
     - 0.91%, 6.38 mV (estimate)
     - ``u_sketch.u_row_ram1.u_macro``
     - 1.09% (7.6 mV)

Spare cells. The grade carries 56 sets of spare cells for a later metal-only fix, on a lattice of about 21 um over
the rows, clear of the macros. Each set is ``spare_N_`` followed by the cell's kind: ``INVx2``, ``BUFx4``,
``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x1``, ``AO21x1``, ``AOI22x1``, ``OAI22x1`` and ``SDFHx1`` (all
RVT), with ``spare_N_tie`` (TIELOx1) driving every input through the net ``spare_N_low``. The flop's clock is tied low
too, so it is on no chain and no clock tree. Their outputs are open. They take 82.5 um2, 1.0% of the cell area, and
count in the utilization of 52.35%.

Release 1.2 hands over these files:

.. list-table::
   :header-rows: 1

   * - File
     - Where
   * - LEF abstract ``hkc.lef`` (release 1.1's), Liberty ``hkc_slow.lib``, ``hkc_typical.lib``, ``hkc_fast.lib``,
       constraints ``hkc_func.sdc``, ``hkc_shift.sdc``
     - ``views/release-1.2/``, and built by ``make fast-views``
   * - GDS ``hkc.gds``, DEF ``hkc.def``, netlist ``hkc.v``, parasitics ``hkc_<corner>.spef``
     - built by ``make fast-views`` into ``build/hkc_fast/views/``
   * - Rule scripts
     - ``checks/``, unchanged

Release 1.3
-----------

Release 1.3 adds ``STATUS.REPORT_DROPPED`` (bit 2) and reads ``ID`` 0x484B4331 (Piton-HKC interface, sections Register
map and Status flags), made in metal alone on release 1.2's final layout (Piton-HKC specification, section Release
1.3). Its die, pins, cells, fill, taps and power grid are release 1.2's, and so is its LEF abstract, byte for
byte. What changes for the chip is below; the figures are from sign-off of the release's layout and its own checks,
the timing views from ``views/release-1.3``.

Masks. The layer-by-layer XOR of the two GDS files changes 12 layers, M2 to M7 and V1 to V6, and no layer below
M1's vias, no cell master and nothing on V7 to M9 (``make gds-xor``). The respin takes those twelve masks.

Software. A driver that read ``REPORT_DROPS`` twice to learn of a lost report can read ``STATUS`` once and clear bit 2
by writing 1 to it; the counter still counts every drop. Bit 2 read 0 in earlier releases, so software tells the
releases apart by ``ID`` (0x484B4311 in releases 1.1 and 1.2).

Scan. Chain 0 (``scan_in[0]`` to ``scan_out[0]``) grows from 844 to 845 flops: the flag's flop,
``spare_51_SDFHx1``, sits after ``u_egress.xfer_request[32]`` and before ``u_egress.xfer_request[43]``, and adds one
inversion to the chain, since it passes its ``QN`` on. The longest chain stays at 845 flops, so no pattern grows;
the chip's test patterns must take the new length and polarity of chain 0.

Clocks. ``clk`` gains one sink, on the ungated leaf ``clknet_leaf_56_clk``. Its insertion moves by under a picosecond: the
Liberty views' clock insertion of ``clk`` grows by 0.84 ps at SS, 0.83 ps at TT and 0.61 ps at FF, and
sign-off's mean ``clk`` arrival by 0.03 ps at SS, so release 1.1's targets still hold (``clk`` +9.5 ps at SS in
release 1.2).

Liberty arcs. The worst change of each port group's arcs, release 1.3 less release 1.2, at the operating point of the
constraints (``make liberty-compare``), in ps at SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - Port group
     - Arc
     - SS
     - TT
     - FF
   * - Request in
     - setup, hold
     - -1.7, +1.8 ps
     - -1.0, +1.1 ps
     - -0.7, +0.7 ps
   * - Reply out
     - clock to output, output transition
     - +7.0, -0.1 ps
     - +4.5, +0.0 ps
     - +3.0, +0.0 ps
   * - Report in and out
     - setup, hold, clock to output
     - 0.0, 0.0, 0.0 ps
     - 0.0, 0.0, 0.0 ps
     - 0.0, 0.0, 0.0 ps
   * - AXI4-Lite in
     - setup, hold
     - +0.6, -0.6 ps
     - +0.4, -0.4 ps
     - +0.3, -0.2 ps
   * - AXI4-Lite out
     - clock to output
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - Scan in
     - setup, hold
     - -4.2, +3.8 ps
     - -3.4, +2.7 ps
     - -2.2, +2.3 ps
   * - Scan out
     - clock to output
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - Clocks and resets
     - setup, hold, clock insertion
     - -0.9, +0.9, +0.8 ps
     - -0.6, +0.6, +0.8 ps
     - -0.4, +0.4, +0.6 ps

No arc changes by more than 7 ps. The largest, a reply output's clock to output (``rsp_data[541]`` at SS), comes
from the new wires beside an output net and the clock of its register (1 fF more on the net and 1.8 ps later at
the register in the layout tool's timing), not from a changed connection. The chip's hold checks at the request
and scan inputs rise by at most 1.8 and 3.8 ps at SS, and 0.7 and 2.3 ps at FF.

Power and IR drop. The grid is release 1.2's, unchanged. Sign-off's power check gave 148.69 mW at TT on the workload, against 148.68 mW for
release 1.2, and the same IR drop, 1.43% on VDD (estimates).

Spare cells. The change uses 17 gates and one flop of release 1.2's spare sets (record Release 1.3 metal-only ECO):
set 47 (NOR2x1, AND2x2, NAND2x1, INVx2, OAI22x1, AOI22x1, BUFx4), set 50 (AND2x2, NOR2x1, NAND2x1, AOI22x1), set 51
(SDFHx1, BUFx4), set 52 (NAND2x1) and set 55 (OR2x2, AND2x2, AO21x1). 543 gates and 55 flops stay spare, among
them every gate of the 51 sets not named. Beside the AXI registers, set 47 has its OR2x2, AO21x1 and XOR2x1 left
and set 50 six gates; set 51's flop is used, and the next spare flops on the west edge are in sets 49 and 54.

Release 1.3 hands over these files:

.. list-table::
   :header-rows: 1

   * - File
     - Where
   * - LEF abstract ``hkc.lef`` (release 1.2's), Liberty ``hkc_slow.lib``, ``hkc_typical.lib``, ``hkc_fast.lib``,
       constraints ``hkc_func.sdc``, ``hkc_shift.sdc``
     - ``views/release-1.2/hkc.lef`` and ``views/release-1.3/``, and built by ``make drop-views``
   * - GDS ``hkc.gds``, DEF ``hkc.def``, netlist ``hkc.v``, parasitics ``hkc_<corner>.spef``
     - built by ``make drop-views`` into ``build/hkc_fast_drop/views/``
   * - The metal-only change
     - ``eco/report_dropped.change``

Release 1.4
-----------

Release 1.4 is the product grade at 1.0625 GHz with release 1.3's function (Piton-HKC specification, section
Release 1.4). It is meant to drop into release 1.1's place: the die, notch, pin shapes, layers and order, reserved
tracks and power pins are release 1.1's, and its LEF abstract is release 1.1's file byte for byte. The AXI slave's
core reset term is made in metal on the final database of release 1.4 as released at commit b3d2ff5, so every cell,
the clock tree and the scan chains are those of that release (section Core reset term below). The figures below
are from the sign-off run of ``signoff/hkc_lp_reset.toml`` and the own checks on the changed layout (records AXI
ready at a core reset and Core reset term signed off), the timing views from ``views/release-1.4``.

Software. ``ID`` reads 0x484B4331 and ``STATUS`` has release 1.3's bits, with ``REPORT_DROPPED`` at bit 2, so a
driver of release 1.3 runs unchanged; against release 1.1 the driver sees DELETE handling as in release 1.1 and the
new flag (interface note, sections Register map and Status flags).

Clocks. ``clk`` runs at 941 ps and ``s_axi_aclk`` at 1882 ps, divided by two with aligned rising edges, as in
release 1.1. The mean insertion delays stay within 10 ps of release 1.1's:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Release 1.1 mean
     - Release 1.4 mean
     - Earliest, latest
   * - ``clk``
     - SS
     - 294.1 ps
     - 301.4 ps (+7.3)
     - 282.3, 359.9 ps
   * - ``clk``
     - FF
     - 172.3 ps
     - 179.0 ps (+6.7)
     - 162.9, 217.2 ps
   * - ``s_axi_aclk``
     - SS
     - 266.4 ps
     - 264.1 ps (-2.3)
     - 263.6, 265.0 ps
   * - ``s_axi_aclk``
     - FF
     - 158.2 ps
     - 153.6 ps (-4.6)
     - 152.7, 155.7 ps

The spread of ``clk`` is wider than in release 1.1 (77.6 ps at SS against 41.0 ps), because nearly nine tenths of
the registers now sit behind clock gates and the reply's transfer registers, on the free tree, come last. The
Liberty views' latest clock path of ``clk`` (``max_clock_tree_path``) is therefore 42 ps above release 1.1's at SS,
27 ps at TT and 20 ps at FF, while the earliest (``min_clock_tree_path``) stays within 5 ps. A chip that balances its
tree to the mean needs no change; one that takes the views' latest path must allow for those figures.

Liberty arcs. The worst change of each port group's arcs, release 1.4 less release 1.1, at the operating point of
the constraints (``make liberty-compare``), in ps at SS, TT and FF. The layout is new, so single ports move by as much
as they did from release 1.1 to 1.2 (up to 190 ps on a reply output there); every port budget is met in sign-off's
timing:

.. list-table::
   :header-rows: 1

   * - Port group
     - Arc
     - SS
     - TT
     - FF
   * - Request in
     - setup, hold
     - -55.7, +51.5 ps
     - -35.4, +34.3 ps
     - -26.2, +24.5 ps
   * - Reply out
     - clock to output
     - +197.1 ps
     - +134.6 ps
     - +110.9 ps
   * - Report in and out
     - ``rpt_ready`` setup, hold; clock to output
     - +43.9, +20.3; +196.2 ps
     - +35.9, +14.2; +126.9 ps
     - +30.6, +12.0; +89.5 ps
   * - AXI4-Lite in
     - setup, hold
     - +130.1, -124.7 ps
     - +84.7, -87.2 ps
     - +65.0, -60.4 ps
   * - AXI4-Lite out
     - clock to output
     - +35.2 ps
     - -22.4 ps
     - -16.2 ps
   * - Scan in, out
     - setup, hold; clock to output
     - +298.9, -267.2; +203.1 ps
     - +200.2, -179.4; +122.4 ps
     - +149.5, -136.4; +78.5 ps
   * - Clocks and resets
     - setup, hold; ``clk`` latest insertion
     - +79.2, -64.5; +42.2 ps
     - +52.4, -45.6; +27.4 ps
     - +37.1, -34.7; +19.7 ps

``rst_n`` also has setup and hold arcs to ``s_axi_aclk``, which release 1.1's views lack, because the slave's ready
flops take it (``make liberty-compare`` lists them as new arcs). The scan ports move most because the clock tree
stage moves a chain's end flop where the stitch's choice arrives
far from the clock's mean (flow note, section Release 1.4), and the moved flop's link to its port is a longer
wire. Shift runs at 100 MHz, where these arcs leave nanoseconds of margin.

Power. Sign-off's power check on the workload at TT, by group, against release 1.1's (record Release 1.4 sign-off
runs); the SRAM figures rest on the kit's placeholder views and are estimates:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 1.4
   * - Standard cells (clock, sequential and combinational)
     - 22.83 mW
     - 12.17 mW
   * - SRAM Liberty power (model estimate)
     - 53.63 mW
     - 17.41 mW
   * - SRAM array power (the specification's constant)
     - 50.00 mW
     - 50.00 mW
   * - Total
     - 126.46 mW
     - 79.58 mW

The standard cells' figure is the release's power result. The SRAM Liberty figure falls by 36 mW because the views
charge clock energy on every edge and the gates remove idle edges; a compiled SRAM gates its own clock, so that
difference would not be seen on the part.

IR drop. The grid is release 1.2's, with its rail feeds and M9 pins. Sign-off's static drop at the workload's power
is 0.66% on VDD (4.59 mV at ``u_sketch.u_row_ram0.u_macro``) and 0.48% on VSS (3.34 mV at a clock leaf buffer), both
estimates since the SRAM power rests on the placeholder views, so the chip's share of the 2% is 1.34% on VDD and
1.52% on VSS. The plan's aim of 1.32% on VDD is met through the lower power, not by a change of the grid.

Scan. 16 chains, as in release 1.1: chains 0 to 14 on ``clk`` with 845 or 846 flops (chains 0, 1, 3, 5, 7, 9, 11
and 13 have 845, the even chains from 2 to 14 have 846), and chain 15 on ``s_axi_aclk`` with 89. The chains are
stitched anew, so the chip's patterns are regenerated for release 1.4; the spare flops are on no chain. The first
flops of chains 6, 8 and 13 and the last flops of chains 4 and 5 were chosen by the clock tree stage so that every
chain end arrives within the port window of its clock.

Core reset term. The slave raises a ready signal only at an ``s_axi_aclk`` edge at which ``rst_n`` is high
(interface note, section Resets). The change reconnects the ``AND2x2`` and ``AO21x1`` of spare set 8 in metal and
via layers from M2 to M6 alone (``make lp-reset-gds-xor``: 10 layers change, no front-end layer), so a respin of
release 1.4 changes those masks only. Against release 1.4 at commit b3d2ff5 its views change as follows:

- ``rst_n`` gains setup and hold arcs to ``s_axi_aclk``. The path from ``rst_n`` to ``u_axi.read_ready`` has
  +38.7 ps of setup slack at SS in sign-off under the port's 376 ps budget, and is the block's worst setup path.
- The hold arcs of the AXI valid inputs and of ``s_axi_aresetn`` fall by up to 83.8 ps, since their paths to the
  ready flops now pass the new gates.
- A reply output's clock-to-output arc rises by up to 11.6 ps (``rsp_data[53]`` at SS), by coupling to the new
  wires. Every other arc moves by 2.6 ps or less.

Spare cells. 20 sets of release 1.2's kinds (``INVx2``, ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``,
``XOR2x1``, ``AO21x1``, ``AOI22x1``, ``OAI22x1`` and ``SDFHx1``, all RVT, with ``spare_N_tie`` driving every input
through ``spare_N_low``), placed so that every point of the rows, the channels between SRAMs included, has a set
within 40 um. They count in utilization. The core reset term uses two gates of set 8; its other gates and flop
and the 19 other sets are free.

Release 1.4 hands over these files:

.. list-table::
   :header-rows: 1

   * - File
     - Where
   * - LEF abstract ``hkc.lef`` (release 1.1's), Liberty ``hkc_slow.lib``, ``hkc_typical.lib``, ``hkc_fast.lib``,
       constraints ``hkc_func.sdc``, ``hkc_shift.sdc``
     - ``views/release-1.1/hkc.lef`` and ``views/release-1.4/``, and built by ``make lp-views``
   * - GDS ``hkc.gds``, DEF ``hkc.def``, netlist ``hkc.v``, parasitics ``hkc_<corner>.spef``
     - built by ``make lp-views`` into ``build/hkc_lp_reset/views/``
