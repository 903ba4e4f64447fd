Piton-HKC specification
=======================

Piton-HKC (``hkc``) is the hot-key cache of one switch pipeline. Every parsed GET, PUT or DELETE is hashed, counted
in a count-min sketch and looked up in a 2-way, 256-set cache. A GET that hits is answered in the switch with its
64-byte value, and every other request is forwarded unchanged toward the servers. A PUT or DELETE that hits clears
the cached key before it is forwarded. Keys that miss and grow hot are reported to the CPU port, and the CPU installs
keys and values over AXI4-Lite. A write filter keeps the CPU from installing a value that a PUT or DELETE has made
stale.

Release 1.1 adds DELETE requests to release 1.0 by a functional ECO on the released layout (section Release 1.1).
Release 1.2 is the same function at 1.25 GHz, laid out anew on release 1.1's outline and pins for the chip's faster
bin (section Release 1.2). Release 1.3 adds ``STATUS.REPORT_DROPPED`` and a new ``ID`` to release 1.2 in metal alone,
with release 1.2's spare cells (section Release 1.3).

The block is closed flat in ASAP7 at 1.0625 GHz with 14 SRAM macros, full scan and clock gating, on an L-shaped
outline. It is one sign-off level, because the block is itself a partition of the chip and about 50,000 instances
need no further hierarchy. What is seen at the ports and registers is given in Piton-HKC interface, and the modules,
instance names and signals between them in Piton-HKC units.

Data flow
---------

A request enters on the west edge, and its key feeds five CRCs. The CRC-32C gives the cache set and the 24-bit
signature, and four CRC-16 give one 9-bit index into each sketch row. The set addresses the two key SRAMs and the
valid, victim and length flops of both ways. Two tag compares sit right behind the key SRAMs and pick the way. For a
GET the eight value SRAMs are read one cycle after the key SRAMs, so the compare never drives a macro pin and the
stripe mux works from a registered way.

In parallel, each of the four sketch rows reads one 64-bit word, updates one counter in it and writes the word back.
The four updated counters are registered, and one stage later their minimum decides whether a miss is reported. The
value and the request word then move east into the reply register on the east edge of the upper arm.

The request word does not travel down the pipeline. The whole word is taken into the port register at ``e0`` and
written from there into a four-entry descriptor ring at ``e1``, so the request port reaches no clock-gate enable. It
is read back in the cycle that ends at ``e5``, and only the key, the op and a few control bits are staged. The 512-bit
value is the widest bus in the block and runs from the value SRAMs in the north row to the short east arm.

Pipeline
--------

Edges are numbered as in Piton-HKC interface (``e0`` is the sampling edge, ``ek = e0 + k``). A stage is named after
the register that it loads at its edge.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Edge
     - Stage
     - Work
   * - ``e0``
     - IN
     - Port register, which takes the whole request word. Spacing check against the last accepted request.
   * - ``e1``
     - HASH
     - CRC-32C (set and signature) and the four CRC-16 indexes registered. Request word written into the ring from
       the port register.
   * - ``e2``
     - READ
     - Key SRAMs and sketch read ports capture their addresses. Valid, victim and length of the set registered, with
       any PUT clear or commit install that lands on this edge bypassed in. Stale flags of the four words registered,
       with an advance to epoch 0 at this edge folded in. A PUT whose signature matched the armed signature in the
       cycle before sets the armed-PUT flag.
   * - ``e3``
     - TAG
     - Two 128-bit compares behind the key SRAM outputs, hit and way registered. For a GET the eight value SRAMs
       capture the set address. Sketch read data registered through the write bypass. An advance to epoch 0 at this
       edge sets the registered stale flags.
   * - ``e4``
     - VALUE
     - 2:1 stripe mux by the registered way into the value register. Sketch words updated and written, their stale
       flags cleared. A PUT hit clears its valid bit (unless a commit has just installed that way) and enters the
       filter. A GET hit moves the victim bit. The four updated counters registered.
   * - ``e5``
     - XFER
     - Value and descriptor into the transfer register at the east arm. Minimum of four, threshold compare,
       reported-table lookup, queue push and the status byte.
   * - ``e6``
     - OUT
     - Reply output register on the east edge.

A DELETE takes every step that this table gives for a PUT, and every rule below that names a PUT holds for a DELETE
as well.

Every path is a single-cycle path. The design has no multicycle or false path inside the block.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The latency is fixed at the six cycles of Piton-HKC interface, section Reply, which is 5.65 ns at 941 ps. The
latency target is at most 10 cycles, so up to four stages may be added if placed timing calls for them. The latency,
the ``PARAMS`` field and the ring depth then change together. The four entries hold every request between its
write at ``e1`` and its read at ``e5`` at full rate, and ``hkc_ingress`` asserts that no unread entry is
overwritten.

One request is accepted every two cycles (Piton-HKC interface, section Request), so the block serves 531.25 M
requests/s at 1.0625 GHz. The target for the sustained workload is a reply interval of at most two cycles with every
reply at the fixed latency. The workload run of the testbench measures both, and gave a reply interval of 2.000
cycles with every reply at latency 6.

Units
-----

The design has eleven units, one module per file. Piton-HKC units lists them with their instance names, the SRAM
wrappers and the signals between them. At 32 filter entries the sign-off size check of the first full run counts
44,999 synthesized cells (buffers and ties aside) and 12,763 registers.

The specification's size setting is a ceiling on the synthesized count. It is set at twice the block's estimate,
because synthesis settings alone move the count by half. The size target of about 50,000 placed instances is
our own figure, taken from the flow's counts after placement and in the final layout, and section Filter size
sets the design to it.

The SRAMs sit behind wrappers with the project's own simulation models, written from the Liberty pin lists: a
replacing write, separate read and write ports with the write mask on the register file, and X on the read data
after any cycle without a read. The kit's own models write by OR and give the register file a single port, so they
cannot run this design (review finding O4). No stage relies on read data being held.

Cache and insertion
-------------------

Lookup, the write filter and the two-step insertion are specified in Piton-HKC interface, sections Cache lookup,
Write filter and Insertion, with every same-edge outcome. The design meets them with three rules of its own:

- A PUT clear or commit install that lands on a READ edge is bypassed into the READ registers when the set matches,
  so a GET two cycles behind a PUT hit misses (review finding O1).
- The armed-signature compare runs from the HASH register, and the armed-PUT flag is set at the READ edge, so a PUT
  just ahead of the write slot refuses the commit (review finding O2).
- The PUT clear at ``e4`` is suppressed when a commit installs into the same set and way at the PUT's ``e3`` or
  ``e4`` edge, because the PUT's key is no longer in that way.

The commit engine uses only edges at which no request is at READ, which is every other edge at full rate, so a
commit never starves. It reads the key's set at the lookup slot, chooses the way one edge later and writes key,
valid and length at the write slot, then the four stripe SRAMs of that way one edge after it. Because values are
read one cycle after keys, a request sees either the old key and old value or both new.

A PUT hit whose ``e4`` is the edge of a ``FILTER_CLEAR`` keeps its filter entry, and the clear empties the filter of
every older one. The pipeline model below makes the same choice. The other choice would be safe as well, because the
clear also cancels the arm and any later commit needs a new ARM.

Guarantee
~~~~~~~~~

The guarantee and its one assumption are stated in Piton-HKC interface, section Insertion. It holds for these
reasons, taking a key K:

- The CPU's fetch GET enters the pipeline after the ARM response, so it is behind every PUT to K that reached READ
  at or before the ARM edge. On an ordered path it reads a server value at least as new as theirs.
- A PUT to K that reaches READ after the ARM edge and before the write slot sets the armed-PUT flag, and the
  commit is refused.
- A PUT to K that reaches READ after the write slot hits the new entry and clears it.
- A filter clear cancels the arm, so a PUT that found the filter full and only set the overflow flag cannot be
  followed by a commit of a value fetched before it (review finding L1).

The assumption is the order on the path from the switch to the server. A PUT forwarded before the fetch must reach
the server before the fetch does. The block cannot check this and relies on the switch and the network.

Model checking
~~~~~~~~~~~~~~

The insertion protocol is model-checked in Murphi before its RTL is written. ``make model`` runs the models outside
CI. The message model covers ARM, fetch, COMMIT and filter clear between the CPU, the block and the server, and
treats a message that a state does not expect as an error. The pipeline model has one rule per clock edge, one cache
set with more keys than ways, a filter smaller than the number of keys and a few server versions, with only the
stalls and bypasses given here. The models check that a GET hit never returns a value older than the server's,
that a PUT clears only the entry of its own key, that replies keep their order and that no state deadlocks. Each
bypass and refusal rule can be switched off in
the model to show its counterexample, and each counterexample becomes a testbench sequence. The results and what
the models leave out are in Protocol models. Both models ran without error, and each rule switch gave its
counterexample. The models and their findings stand for release 1.1 unchanged, because to the protocol a DELETE is a
PUT.

Sketch and reports
------------------

The word layout, the clear-before-increment rule, the epoch timer and the report rules are given in Piton-HKC
interface, sections Count-min sketch and Reports.

Each row has one ``fakeregfile_128x64`` with separate read and write ports. The update runs in one cycle from the
read-data register to the write port: epoch and flag check, clear, counter select, saturating increment and merge.
When two requests are two cycles apart, the write of the first lands on the edge at which the second captures its
read address. The register file returns X for that read, so the read-data register takes the written word instead
when the word addresses match. Requests are never closer, so this is the only hazard on a row.

Stale flags
~~~~~~~~~~~

A 4-bit epoch alone would take a word left alone for 16 epochs as current (review finding L3). We keep one stale
flag per word, 4 x 128 flops. ``rst_n`` and every advance to epoch 0 set all flags, a write clears its word's flag,
and a set wins over a clear on the same edge. The flags also make the random SRAM contents after power-up harmless,
so no clearing sweep is needed.

Two cases need care, both from the rule that a word is cleared when an advance to epoch 0 lies between its last
write and the request's ``e3`` edge:

- A request carries its word's flag from ``e2``. An advance to 0 at its ``e2`` or ``e3`` edge sets the carried flag
  too, or a request in flight at the rollover from 15 to 0 would add to a count 16 epochs old.
- When the word comes through the write bypass, its flag is 0, since the write just cleared it, unless an advance to
  0 happened at that same edge. Without this rule the second of two requests on one word would clear the first
  one's count.

Report decision
~~~~~~~~~~~~~~~

``e4`` registers the four updated counters, and ``e5`` takes their minimum, compares it with the threshold and
looks the signature up in the reported-signature table (review finding B1). The table-full exception of Piton-HKC
interface, section Reports, asks whether the key's own update crossed the threshold. Every counter moves by one, so
below a threshold of 32767 it did exactly when the estimate equals the threshold. At 32767 the estimate also equals
the threshold for a key whose four counters were all saturated before, and that key did not cross. ``e4`` therefore
keeps one bit per row that marks a counter saturated before its increment.

The push decision does not reach the queue entries' clock gates. The free entry is loaded for every miss while the
queue has room, pushed or not, and only the write pointer waits for the decision.

The report queue feeds the report output register. ``rpt_data`` comes from that register and ``rpt_ready`` goes
only to register enables, so the report port has no combinational path through the block.

Register file
-------------

The register map, statistics and insertion registers are in ``hkc_regs`` on ``clk``. An access that the slave
hands over is performed at ``c`` (Piton-HKC interface, section Register access timing). A read takes two steps,
because one mux from the AXI address over every register into ``core_rdata`` did not fit in a cycle at placement.
At ``c`` each register group is sampled into its own register (value words, statistics counter words and the other
registers), and at ``c + 1`` the group is picked and the answer is given. A read therefore returns the values held
before edge ``c``. No access is performed at ``c + 1``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Loads
   * - ``clk``
     - chip clock
     - every register outside the AXI slave, the 14 SRAMs
   * - ``s_axi_aclk``
     - chip divider, ``clk`` divided by two
     - the AXI4-Lite slave (``u_axi``)

``clk`` has the period of Piton-HKC interface, section Ports, and ``s_axi_aclk`` twice that, 1882 ps. The divider
lies outside the block, and ``s_axi_aclk`` enters on its own port. Every rising edge of ``s_axi_aclk`` falls on a
rising edge of ``clk``, and only rising edges are used. The SDC
declares both clocks with aligned waveforms and times the paths between them, the AXI handshake of Piton-HKC units,
as ordinary synchronous paths. No synchronizer is used.

The chip keeps the offset between the two clocks at the block's ports within the limit of Piton-HKC integration
notes, section Clocks. The SDC adds that offset to the setup and hold uncertainty of every path between the two
clocks, while paths within one clock keep the uncertainties under Timing budgets.

Clock trees
~~~~~~~~~~~

``clk`` has one tree from a root at the centroid of its sinks. Its trunk and branches run on M6 and M7 down to the
leaf buffers, and the SRAM clock pins are leaves of the same tree as the registers. ``s_axi_aclk`` has a small tree
next to the AXI slave. The two trees are balanced to each other at the crossings. The skew limits are given under
Timing budgets, and the project's skew script measures them on the final layout at SS and FF.

The registers on the request, reply and report ports of ``clk`` sit at the die's edges, far from the root, and
must lie within 30 ps of the mean. They get leaf buffers of their own, in groups of at most 24 within 30 um, under
branch and tap buffers. Each tap is fed by a trunk buffer beside an upper-tree buffer two or three levels above the
leaves, so that the long wire to the die's edge carries a single load. The clock tree stage picks each trunk's site
and every buffer's size from the estimated arrivals at SS and FF together, because wire delay does not scale with
the corner while cell delay does (record Clock trunks for the port registers).

Clock gating
~~~~~~~~~~~~

Register banks with a shared enable are gated by ``hkc_clock_gate``: ring entries, queue entries, filter and
reported-table entries, and the insertion and configuration registers. Single registers and pipeline registers are
not gated. A gate's enable is its bank's enable or the reset of its domain, so a synchronous reset reaches every
gated register (review finding L2). The gate's test enable is ``scan_en``.

Resets
------

Both resets are active low and synchronous to their own clocks. Their minimum lengths and what each clears are given
in Piton-HKC interface, section Resets. Control state and valid bits are reset, data registers and SRAMs are not.
Each clock gate opens during its domain's reset.

``rst_n`` is registered once in each unit, and the unit's registers take that copy, so the reset's fan-out of about
13,000 flops gets a whole cycle instead of the cycle left after its input delay. Only the bits that face a port take
``rst_n`` directly: the request accept, ``rsp_valid``, ``rpt_valid``, the core's ready flag, the acknowledge of
the AXI handshake and, in release 1.4, the AXI slave's ready decision. Nothing is therefore seen at the ports before the reset acts, and every other register is
cleared one edge later, well within the reset's minimum length.

The access qualifier of the register file also takes the registered copy. An access performed at the first edge of
a core reset still writes, the registered reset clears that register at the next edge, and the access is answered
``SLVERR``, so it is seen as never performed.

Lengths
~~~~~~~

The core reset is longer than the pipeline needs because of the AXI slave. The slave raises a ready signal only at
an ``s_axi_aclk`` edge at which both ``rst_n`` and the core's ``core_ready`` flag, ``rst_n`` one ``clk`` edge
later, are high (releases 1.0 to 1.3 look at ``core_ready`` alone). It ends an access in flight with ``SLVERR``
when it sees ``core_ready`` low, and the first ``s_axi_aclk`` edge inside the reset can still see the flag from
before the reset. Two ``s_axi_aclk`` edges must therefore fall inside the reset, so that the slave sees the flag low
at least once while the core is held. The divider's phase against the start of the reset is free, and four ``clk``
edges are the shortest reset that always holds two ``s_axi_aclk`` edges. Because the ready signals are registered,
a reset that starts at the edge of a transfer or at the ``clk`` edge before it is seen only after the transfer
(Piton-HKC interface, section Resets).

The AXI reset clears the slave and drops ``axi_request`` at its first edge. The core sees the request low at the
next ``clk`` edge and drops ``core_acknowledge``, so at the second ``s_axi_aclk`` edge of the reset the handshake is
idle and no acknowledge from before the reset is left standing.

One domain alone
~~~~~~~~~~~~~~~~

A core reset alone flushes the pipeline, loses the queued reports and abandons a COMMIT that waits for its slot. The
slave answers an access cut by it with ``SLVERR`` and takes no transfer until the core is ready again.

An AXI reset alone drops the response not yet given, while a write already taken is still performed by the core. A
COMMIT that waits for its slot runs to its result, but once the core has seen ``axi_request`` low it gives that
access no acknowledge, so that a new access after the reset never takes it as its own.

Reset tests
~~~~~~~~~~~

The testbench's resets run applies each reset at its minimum length, alone in mid-traffic, started in every cycle
of a write and a read, over a waiting COMMIT and both together from a busy state, and makes a request and an AXI
access in the first cycle after each reset ends. The four-state reset check holds both resets low from time 0 for
their minimum lengths and finds no control output unknown afterwards, and two runs from a random start count the
same replies, reports and AXI responses.

Scan
----

Every flop is a scan flop. There are 16 chains: chains 0 to 14 on ``clk`` and chain 15 on ``s_axi_aclk``, with the
ports of Piton-HKC interface, section Ports. No chain crosses a clock domain. The flops are swapped for scan flops
after the floorplan, and the chains are stitched by location after the first global placement, with the 15 core
chains balanced in length. The chain lengths are recorded from the stitched netlist in Piton-HKC integration notes.

``scan_en`` is held at 0 in the functional mode and at 1 in the shift mode, where both clocks run at the shift rate
of Piton-HKC interface, section Scan shift, on aligned edges. It drives the scan enable of every flop and the test
enable of every clock gate through its own buffer tree. Capture cycles run with ``scan_en`` at 0 and are timed in
the functional mode.

In shift every flop moves along its chain and every clock gate is open (Piton-HKC interface, section Scan shift).
The SRAMs are outside the chains and their inputs come from scan flops, so they may be written with arbitrary data.
Nothing in the block depends on their contents after reset. The outputs of the block toggle during shift. The SRAMs
have no built-in self-test in this block.

Floorplan
---------

Outline
~~~~~~~

The outline is an L, a rectangle of width W = 1.3 H less its lower-right corner, 0.4 W wide and 0.45 H tall, which
holds the pipeline's DMA block. The die is that L as a polygon, so that the report and AXI pins lie on the notch's
edges (review finding B4). Utilization counts standard cells, taps and macros over the L-shaped core, which stands
1.08 um inside the die, and the project's own script measures it. Fillers and padding sites are not counted.

The outline was fixed from the first synthesis of the full RTL, whose placement gave about 24,000 um\ :sup:`2` of
cells, taps and macros. At 52% that needs an L core of about 46,150 um\ :sup:`2`. The L's area is
W H (1 - 0.4 x 0.45) = 1.066 H\ :sup:`2`, so with the core margin H comes to about 211 um, and H and W are then
rounded to the row (0.27 um) and site (0.054 um) grid.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die bounding box
     - 274.16 x 210.87 um (57,812 um\ :sup:`2`)
   * - Notch, lower right
     - 109.67 x 94.77 um, from x = 164.48 um and below y = 94.77 um
   * - L die area
     - 47,418 um\ :sup:`2`
   * - L core area
     - 46,375 um\ :sup:`2`
   * - Macros
     - 10 x 16.72 x 84 um and 4 x 8.36 x 33.6 um, 15,168 um\ :sup:`2`
   * - Cells, taps and macros in the first full sign-off run
     - 24,080 um\ :sup:`2`, 51.9% of the L core

The outline was set at 48 filter entries and kept when the filter went to 32 (section Filter size). RTL freeze is
declared at commit f077ea6. From then on the outline is fixed, and an RTL change needs a reason from a report, a
review or a failing test.

Macros
~~~~~~

Every signal pin of both SRAMs is on the west edge, on M4. Unrotated macros would each need their own channel, and
the north row would not fit the width (review finding B3). We therefore pair them, mirroring one of each pair so
that the two face one shared channel of 10 um.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
     - Channel
   * - ``u_key_ram0``, ``u_key_ram1`` (K0, K1)
     - north row, west end, next to the hash logic
     - K0 MY, K1 R0
     - tag compare
   * - ``u_value_ram_w0_s<s>``, ``u_value_ram_w1_s<s>`` (V0s, V1s)
     - north row, stripes 0 to 3 toward the east
     - way 0 MY, way 1 R0
     - stripe mux and value register of stripe s
   * - ``u_row_ram0`` to ``u_row_ram3`` (S0 to S3)
     - lower-left part, south edge
     - S0 and S2 MY, S1 and S3 R0
     - sketch update of each pair

The ten cache SRAMs stand in one row along the north edge, none rotated, from x = 21.1 um to 246.9 um. The row holds
167.2 um of macros, five channels and four back-to-back gaps of 2.16 um, and leaves 21.1 um at the west end for the
request logic and 27.3 um at the east end for the output registers. The four sketch SRAMs stand on the south edge
from x = 54.4 um to 110.0 um. The hash, ring, filter, insertion and register logic fill the band below the north
row, and the report logic sits next to the report pins. Every macro has a 1.08 um halo, and the channels carry no
placement blockage, so that the tag compare, the stripe muxes and the sketch update can sit in them (record Open
macro channels). Each macro's pin edge stands 12 nm short of an M5 track, so that the router's via to a pin lands
outside the macro (record Route of the registered-request RTL).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Edge
     - Edge length
     - Layers
   * - ``req_valid``, ``req_data``
     - 193
     - west
     - 210.87 um
     - M4
   * - ``rsp_valid``, ``rsp_data``
     - 721
     - east edge of the upper arm
     - 116.10 um
     - M4, M6
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_data``
     - 162
     - notch, vertical inner edge
     - 94.77 um
     - M4
   * - ``s_axi_*``
     - 106
     - notch, horizontal inner edge
     - 109.67 um
     - M5
   * - ``scan_*``, ``rst_n``, ``s_axi_aresetn``
     - 35
     - south edge of the lower-left part
     - 164.48 um
     - M5
   * - ``clk``, ``s_axi_aclk``
     - 2
     - south edge of the lower-left part
     -
     - M7

Pins on a vertical edge use the horizontal layers and pins on a horizontal edge the vertical ones. The two clock pins
are on M7, so that the tree rule holds from the port on. No pin lies on a reserved M7 track. The reply edge is the
densest, at one pin per 0.16 um over two layers. The notch's obstruction is held 0.1 um off the pins during routing
(record Wires near the notch).

Layers
~~~~~~

Signals and clocks route on M1 to M7, and every fourth M7 track is reserved for chip-level routing. Power uses M8 and
M9. The block's supply pins are on M9.

Power grid
----------

The cell rails are on M1 and M2. Straps run on M8 (horizontal) and M9 (vertical), with via stacks from the straps
down to the rails and to the SRAMs' M4 supply pins. A VDD and a VSS M9 strap cross every macro, the 8.36 um register
files included. Via stacks keep their M7 landing shapes off the reserved tracks.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
   * - M1, M2 rails
     - 0.018 um
     - every row
   * - M8, along the middle of a row
     - 0.064 um
     - 2.16 um (8 rows)
   * - M9, VDD and VSS
     - 1.2 um
     - 6.656 um per pair, the two 3.328 um apart (13 reserved M7 pitches)

The M9 straps are centred between two reserved M7 tracks, so their via stacks land on free tracks. The grid builder
centres stacks on a partial overlap of a strap and a macro's supply stripe, and these are removed where their M7
pad would reach a reserved track.

The static IR drop is at most 2% per rail, measured from the block's M9 pins at the power corner of sign-off, which
is the typical one (14 mV at 0.70 V). The SRAMs are assumed to draw 4 mW for each ``fakeram_256x128`` and 2.5 mW for
each ``fakeregfile_128x64``, 50 mW in all, which sign-off adds to their Liberty power on the workload. The
standard-cell power comes from the activity of the workload run. The requirements share the 2% between the block and
the chip, whose own drop down to the M9 pins adds to the block's. Piton-HKC integration notes, section Power, gives
what is left for the chip.

The first full sign-off run measured 2.22% on VDD, over the limit, and 1.78% on VSS, both peaking at the sketch
register files, whose supply stripes met each strap through one via stack with a single V5 cut. Each such stack now
has a copy one reserved-track pitch (0.256 um) to either side (record Register file supply and SRAM clock buffers),
and the second full sign-off run measured 1.22% on VDD and 1.07% on VSS. The release run, with the port registers'
clock trunks, measured 1.22% and 1.32%, the VSS peak at a clock buffer of the upper arm. All rest on the assumed
SRAM power and are estimates.

Known risks
~~~~~~~~~~~

The requirements name three risks of this floorplan. The figures below are from the final layout of the
release run (record Release 1.0 sign-off), measured by the project's path report (``make reports``), which
times the re-extracted layout at SS in ``func`` as sign-off does. The SRAM paths rest on the typical-only view
with its 10% derate, so their slacks are estimates.

The 512-bit value path runs from the eight stripe SRAMs in the north row to the reply registers on the east
arm, under the reserved M7 tracks. The RTL registers the value three times after the SRAMs (value register at
e4 in each stripe pair's channel, transfer register at e5, reply register at e6), and no stage carries more
than one 2:1 stripe mux. The bus runs east on the horizontal layers, M4 and M6, and the router keeps its M7 off
the reserved tracks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst slack
     - Logic depth
     - Wire
   * - SRAM to value register (e4)
     - +459.9 ps, 240 ps of it the SRAM's clock-to-output
     - 1 cell
     - 28,563 um on 1,536 nets
   * - Value to transfer register (e5)
     - +546.0 ps
     - 1 buffer
     - 18,776 um on 1,053 nets
   * - Transfer to reply register (e6)
     - +501.0 ps
     - 2 buffers
     - 17,996 um on 1,094 nets
   * - Reply register to ``rsp_data`` value bits
     - +127.5 ps
     - 2 buffers
     - 23,819 um on 1,558 nets

The value nets hold 89,154 um of wire: 10.8% on M2, 12.4% on M3, 37.3% on M4, 14.5% on M5, 23.4% on M6 and 1.6%
on M7. Between x = 66.7 um (the first stripe SRAM) and 271.1 um (the reply registers) there are 3,194 M7 tracks,
798 of them reserved. The value nets use 1,463 um of M7 on 525 of the 2,396 free tracks and have no shape on a
reserved one.

The two 128-bit tag compares sit right behind the key SRAM reads. K0 is mirrored to face K1 across a 10 um
channel, the value SRAMs are read one cycle later, so the compare drives no macro pin, and 312 of its 353 cells
(88%) stand in the channel (x = 37.8 to 47.8 um). The worst path runs from ``u_key_ram1`` through the compare
and the hit to the length select, at +103.8 ps with 8 logic cells and 1 buffer. The SRAM's clock-to-output
takes 240 ps of its 743 ps data path (32%), the logic 422 ps and the wire 26 ps.

Padding takes one site on each side of every cell with five or more signal pins. The XOR-dense hash trees and
the flop-heavy filter lose the sites below. Density counts every cell in the 10.8 um bins where the region holds
at least half of the cell area, over their area outside macros and halos. The whole L reads 31.1% on the same
measure (33.9% with padding), against 52.07% utilization, which counts the macros.

.. list-table::
   :header-rows: 1

   * - Region
     - Cells with 5 or more pins
     - Sites lost
     - Local density, with padding
     - Worst setup
   * - ``u_hash``
     - 883 of 1,783
     - 1,766 (25.7 um\ :sup:`2`)
     - 47.4%, 51.6%
     - +79.5 ps
   * - ``u_filter``
     - 2,663 of 3,927
     - 5,326 (77.7 um\ :sup:`2`)
     - 42.1%, 47.0%
     - +79.7 ps

The band below the north row has room at 52% utilization, so padding raises the local density of both regions by
about 4 points, and both keep about 80 ps of setup slack.

Manufacturability rules
-----------------------

The product's three yield and chip-routing rules are applied by script from the installed kit, and each is measured
on the final routed database with zero violations required. Each rule's script is first shown to fail on a bad
input kept in tests/cases/.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Rule
     - How the flow meets it
     - How the routed database is checked
   * - Clock wiring from the root down to the leaf-buffer level runs on M6 and M7 only.
     - The tree nets above the leaf level get the layer range M6 to M7 in global and detailed routing.
     - A tree net is every clock net that does not end only on register, SRAM and clock-gate clock pins. Every wire
       segment of a tree net is on M6 or M7. The via stack down to a cell pin and the pin's own shapes are not
       wires. Leaf nets route freely.
   * - Every cell with five or more signal pins, scan flops included, gets one site of padding on each side.
     - Cell padding of one site left and right on every such master, set before global placement and kept through
       legalization and every repair.
     - Signal pins are every pin but supply and ground, so a scan flop (D, SI, SE, CLK, QN) has five. The site next
       to each side of such an instance holds no cell other than a filler. A row end or a macro blockage counts as
       free.
   * - Every fourth M7 track over the whole block is reserved for chip-level routing.
     - The router is kept off the reserved tracks, and pins, straps and via stacks are placed off them.
     - M7 tracks are numbered from the first track of the block's grid, and tracks 0, 4, 8 and so on are reserved.
       No M7 shape of any net (wire, via landing shape, pin or strap) overlaps a reserved track's centre line
       widened to the M7 minimum width.

On the layout of the first full sign-off run the three scripts found no violation:

.. list-table::
   :header-rows: 1

   * - Rule
     - Checked
     - Violations
   * - Clock layers
     - 178 tree nets
     - 0
   * - Padding
     - 27,875 cells with five or more signal pins, placed and routed
     - 0
   * - Reserved M7 tracks
     - every M7 shape
     - 0

Threshold voltage
-----------------

LVT and RVT cells are used freely. SLVT cells are at most 32% of the standard-cell instances of the routed netlist,
counted without fillers, taps and decaps. A script of the project measures the share on the final netlist. Synthesis
maps to LVT and RVT only, and the routed netlist of the first full sign-off run has no SLVT cell.

Timing budgets
--------------

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 5% derate early and late on cells and nets. The
SRAM macros have a typical view only, so the SDC derates them by 10% at every corner, and every figure that rests on
that view is an estimate (marked \*).

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Setup uncertainty, within one clock
     - 28 ps
   * - Hold uncertainty, within one clock
     - 8 ps
   * - Setup and hold uncertainty between ``clk`` and ``s_axi_aclk``
     - 48 ps and 28 ps, the above plus the port offset
   * - Skew in the ``clk`` domain
     - at most 80 ps
   * - Registers on port paths
     - within 30 ps of their clock's mean arrival, at SS and FF

Register stages
~~~~~~~~~~~~~~~

A register-to-register stage has 941 ps less 28 ps of setup uncertainty, 80 ps of skew and the capture setup. We
take 25 ps for a flop's setup and 50 ps\* for the SRAM input pins, and 240 ps\* for the SRAM read (218 ps typical plus
the 10% derate). The available time is after the derate, and the column after it divides by 1.05.

.. list-table::
   :header-rows: 1

   * - Path
     - Available
     - Before derate
   * - HASH: CRC-32C over 128 bits, at most 72 terms in 7 XOR levels
     - 808 ps
     - 770 ps
   * - TAG: key SRAM read and 128-bit compare, placed in the key channel
     - 808 ps
     - 770 ps
   * - VALUE: sketch read-data register through the update to the write pins
     - 783 ps\*
     - 746 ps\*
   * - XFER: four updated counters to the report decision
     - 808 ps
     - 770 ps

The release run (record Release 1.0 sign-off), which gave SIGNOFF PASS, met setup and hold in both modes at SS, TT
and FF, with a worst setup slack of +56.5 ps at SS on a statistics counter and a worst hold slack of +7.1 ps at FF on
a scan path in the key store. The record gives the worst path of each clock and port group. Slacks of paths through
an SRAM rest on its typical-only view and are estimates.

Placement showed three paths that the plan had not cut, and each was cut in the RTL: the reset's fan-out (section
Resets), the register read mux (section Register file) and the report decision into the queue's clock gates
(section Report decision).

Ports
~~~~~

Port delays count from the mean arrival of their clock at the registers. These are the specification's port limits,
with every minimum delay at 0. Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``req_valid``, ``req_data``, ``rst_n``
     - ``clk``
     - 376 ps
     -
   * - ``rsp_valid``, ``rsp_data``
     - ``clk``
     -
     - 424 ps
   * - ``rpt_ready`` in, ``rpt_valid`` and ``rpt_data`` out
     - ``clk``
     - 330 ps
     - 330 ps
   * - ``s_axi_*``, ``s_axi_aresetn``
     - ``s_axi_aclk``
     - 941 ps
     - 941 ps
   * - ``scan_in``, ``scan_out`` in the functional mode
     - own chain's clock
     - half a period
     - half a period
   * - every port in the shift mode
     - own clock
     - 4.0 ns
     - 4.0 ns

The core reset takes the request's budget because it comes from the chip's reset register in the ``clk`` domain.
Every port is registered inside the block. For the AXI ports this is forced, since their input and output budgets
add up to a full ``s_axi_aclk`` period.

.. list-table::
   :header-rows: 1

   * - Path
     - Window
     - Available for the path
   * - Request port to IN register
     - 941 - 376 - 28 = 537 ps
     - 482 ps after setup and the 30 ps window
   * - OUT register to reply port
     - 941 - 424 - 28 = 489 ps
     - 459 ps after the 30 ps window
   * - ``rpt_ready`` to its registers
     - 941 - 330 - 28 = 583 ps
     - 528 ps
   * - Report output register to ``rpt_*``
     - 583 ps
     - 553 ps
   * - AXI inputs to the slave
     - 1882 - 941 - 28 = 913 ps
     - 858 ps
   * - Slave to AXI outputs
     - 913 ps
     - 883 ps
   * - Between ``clk`` and ``s_axi_aclk``, either way
     - 941 - 48 = 893 ps
     - 868 ps after setup, less the skew between the two trees

The request and reply paths are a buffer and a flop, so the IN and OUT registers sit at their edges.

Filter size
-----------

``FILTER_ENTRIES`` moves the size of the block more than any other parameter. Its planned value and its range are
given in Piton-HKC interface, section Write filter. We set it from measurement to the value in that range whose
placed instance count comes nearest 50,000 (commit f077ea6).

.. list-table::
   :header-rows: 1

   * - ``FILTER_ENTRIES``
     - Synthesized cells
     - Placed standard cells, without taps, fill and decap
   * - 48
     - 46,538
     - 52,373
   * - 32
     - 45,064
     -

At 48 entries placement came out above 50,000, and fewer entries give fewer cells, so we took the lowest value
allowed. The placed count of the final run is given in the README.

Release 1.1
-----------

Release 1.0 forwarded a request with ``op`` 3 as other, with no lookup. The switch's parser marks DELETE requests
with ``op`` 3, so a DELETE of a cached key left the key valid, and later GETs were answered with the deleted value
until a PUT to the key passed. In release 1.1 a DELETE is handled as a PUT by the key store, the write filter, the
insertion engine and the sketch, and is forwarded with op class 3 (Piton-HKC interface, section Request). ``ID``
gives the release. No port, register, timing or latency changes, and no counter is added.

Release 1.1 is made as a functional ECO on the routed database of release 1.0. The RTL and the flow scripts of
release 1.0 stay as they are, and make still rebuilds release 1.0 to the same final DEF.

Function change
~~~~~~~~~~~~~~~

The change is in the op decodes and the ``ID`` constant only:

- key store: the request lookup at READ and the PUT class at TAG take ``op`` 3,
- insertion engine: the armed-signature match takes ``op`` 3,
- sketch: ``op`` 3 is counted,
- egress: the op class of the status byte is the op itself,
- registers: the ``PUTS`` event takes ``op`` 3 and the ``OTHERS`` event ``op`` 0 alone, and ``ID`` reads
  0x484B4311.

The RTL, testbench and reference-model changes are one patch, ``eco/delete.patch``, which make applies to a copy of
the sources under ``build/hkc_delete/src``. The patched RTL is synthesized with the script and constraints of
release 1.0.

ECO flow
~~~~~~~~

``make eco`` runs ``flow/eco.tcl`` in ``build/hkc_delete``. It starts from the routed database of release 1.0 before
fill, because the final database has a filler in every free site and no notch keep-outs (review finding E2). The
patch itself is worked out by ``flow/eco_patch.py`` between the released netlist and the synthesis of the patched
RTL, with ``scan_en`` held at 0.

- Registers are paired by their RTL name without the type suffix that synthesis adds, because a register whose
  next state changes can change its type (review finding E3). The patch step stops if a register would be added
  or removed. Every released scan flop keeps its chain and clock, and only D inputs and gate inputs are
  reconnected.
- The compare points (register D inputs, clock-gate enables and SRAM inputs) of the two netlists are simulated
  over 6,144 patterns, with the register states, SRAM outputs and ports shared, to find the points that change
  and, for every net of the new synthesis, the released nets of the same function. The output ports, all driven
  by registers, must not change.
- The patch is sought first as a new driver for one released net or one gate input pin behind the changed
  points, whose new function is a net of the new synthesis's own fan-in of those points, taken from the released
  netlist where it already exists. So the op decode is changed where it enters the compares, multiplexers and
  incrementers, which are kept (review finding E1). A point that no such fix mends is rebuilt from the new
  synthesis, cut at released nets.
- Every fix is proved before it is kept, and the whole patch again at the end: the changed released logic and the
  new synthesis must agree at every compare point behind it, by a SAT solver on a miter. A signature match alone
  is never trusted, since a rare difference can hide from the patterns.
- Released gates that lose every load are removed. New cells are placed next to their loads under the padding
  rule while every released cell is locked. A released net that a new cell reads from more than 10 um away feeds it
  through a buffer placed at the net's driver, so that the released paths through that net keep their timing. The
  changed nets are routed incrementally.
- The final stage of release 1.0 then runs unchanged: fill, notch keep-outs taken out, and the final DEF, netlist
  and parasitics written. The final netlist is proved equal to the patched RTL (``make eco-equivalence``).

The ports, pins, outline, clock tree and scan chains are therefore those of release 1.0. In this synthesis the
register type of ``xfer_class`` did not change (it is a plain register in both releases), so no register was
renamed, but the pairing does not rest on that.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 has its own sign-off configuration, ``signoff/hkc_delete.toml``, on the patched RTL and the ECO's
layout. It includes the same locked limits as release 1.0. Its ``[frozen]`` table names the routed database of
release 1.0 before fill as the start, and holds the ports, pins, pin order, outline, clock tree and placement to it.
The five cells that the ECO removes are listed as exceptions with their reason. Fill needs no entry, because the
start has none and sign-off does not count the fill that the final stage adds. Its goals are these:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Derived from
   * - Cells added
     - at most 60
     - the decode count below
   * - Cells removed
     - at most 60
     - the decode count below
   * - Setup slack
     - at least +46.5 ps
     - release 1.0's +56.5 ps less 10 ps
   * - Hold slack
     - at least +5.1 ps
     - release 1.0's +7.1 ps less 2 ps
   * - Reply interval in the workload run
     - at most 2 cycles
     - the locked limits, as for release 1.0
   * - Reply latency in the workload run
     - at most 10 cycles
     - the locked limits, as for release 1.0

The ceiling on cells is fixed before the ECO runs, from the places that the function change touches, and not from
the patch's own count, which would pass a patch that copies whole cones. There are eight such places: the seven op
decodes listed above (two in the key store, one each in the insertion engine, the sketch and the egress, two in the
registers) and the one bit of the ``ID`` constant that changes. Each is a few gates, so together they come to a few
tens of cells, and 60 leaves room for their buffering. The two tag compares alone have 353 cells (section Known
risks).

The figures of the ECO's run are in the README and in the run record Release 1.1.

Release 1.2
-----------

Release 1.2 is the block for the chip's faster bin, which runs the switch pipelines at 1.25 GHz. It has release
1.1's function cycle for cycle, one request every two cycles (625 M requests/s) at a latency of 6 cycles (4.8 ns),
and is closed at an 800 ps core period on release 1.1's die, notch, pins, reserved tracks, port budgets and clock
insertion delays, so that the chip swaps it in with no floorplan or clock change. It is a new layout from
synthesis on, in ``build/hkc_fast`` (``fast/fast.mk``), beside releases 1.0 and 1.1, which stay as they are.

Clocks and constraints
~~~~~~~~~~~~~~~~~~~~~~

``clk`` has an 800 ps period and ``s_axi_aclk`` 1600 ps, divided by two outside the block with aligned rising
edges. The uncertainties stay 28 ps for setup and 8 ps for hold, with the 20 ps port offset on top between the
clocks, because jitter and the chip's offset do not scale with the period. The port budgets keep their absolute
values (request 376 ps, reply 424 ps, report 330 ps in and out, AXI4-Lite 941 ps), because the neighbours' side of
each port is a register, its buffers and the chip's wire. The functional constraints are release 1.0's file, read
with ``CLK_PERIOD`` at 800. The idle scan ports get half a period, 400 ps; the core reset keeps the request's
376 ps. The shift mode is unchanged.

The RTL is release 1.1's (the frozen ``rtl/`` with ``eco/delete.patch``), with no patch of its own, and the bench is
release 1.1's, run at 800 and 1600 ps.

Implementation
~~~~~~~~~~~~~~

Synthesis uses the script, libraries (LVT and RVT) and dont-use list of release 1.0 at the 800 ps target. Every
stage runs release 1.0's script with the grade's settings (Piton-HKC layout flow, section Release 1.2), so the
outline, pins, macros, rows, taps, reserved tracks, scan chains and clock topology are built as for release 1.0.
No macro moved.

- Threshold voltage. Repair keeps to LVT and RVT. SLVT is given only by the flow's Vt step to cells of paths that
  still fail: after the clock tree's repair, to paths under 20 ps on the tree's estimate (the first layout's
  estimate read about 20 ps better than extraction), after global-route repair to failing paths, and in the timing
  ECO to paths under 5 ps on extracted parasitics. Hold is repaired with RVT buffers.
- Spare cells. 56 sets of ten gates and a scan flop, with a tie cell each, about 1% of the cell area (82.5 um2),
  counted in utilization. The integration notes list them.
- Clock insertion. Each clock's mean insertion delay at SS and FF stays within 10 ps of release 1.1's (``clk``
  294.1 and 172.3 ps, ``s_axi_aclk`` 266.4 and 158.2 ps), because the chip balances its branches to them (review
  finding F3). The tree builder made a shorter ``s_axi_aclk`` tree at the new period (157.8 ps at SS), so a chain
  of five buffers behind its root buffer brings it back. Faster clock buffers are not used to cut insertion.
- Power grid. The same M9 straps (the pins), M8 straps and stacks, with rail feeds: every stack column also feeds
  the rails of the other net up to M8, and M8 straps over the rails join them, so that every rail is fed every
  3.3 um in place of 6.7 um (review finding F2).
- Timing ECO. A scripted stage on the routed database before fill sizes the insertion chain again on extracted
  parasitics, repairs slew and load with 5% of the limits in hand, and gives SLVT, then sizing and buffering, to
  paths under 5 ps, and RVT buffers to hold misses. Only the nets of changed cells are routed again.

Utilization over the L stays at most 54%, the band of the floorplan check (review finding F5).

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/hkc_fast.toml`` includes the grade's locked limits (``signoff/hkc_fast.limits.toml``), runs the bench of
release 1.1 on the patched RTL at 800 and 1600 ps, and gives ``CLK_PERIOD`` to the functional mode. Its ``[frozen]``
table holds the ports, pins, pin order and outline to release 1.1's final DEF. Its goals are the locked ones:
reply interval and latency, throughput (at least 624.9 M requests/s from the interval and the period) and the die
area of release 1.1. The committed views of the grade are in ``views/release-1.2``.

Release 1.3
-----------

Release 1.3 tells the CPU in one read of ``STATUS`` that the report queue lost a hot key, where it had to read the
48-bit ``REPORT_DROPS`` counter twice and compare, and reads a new ``ID`` so that software can tell the releases
apart. It is made on the 1.25 GHz part, as a metal-only change of release 1.2's final layout with the spare cells
that release 1.2 placed for it, so that the respin keeps release 1.2's base masks. Releases 1.0, 1.1 and 1.2 stay
as they are.

Function
~~~~~~~~

- ``STATUS[2]`` ``REPORT_DROPPED`` is sticky: set by the registered drop pulse that ``REPORT_DROPS`` counts
  (``report_dropped``), cleared by a write of 1 to bit 2 with byte strobe 0 and by ``rst_n``. A read returns the
  flag together with a drop that is counted at the read's own edge, as bit 0 does for spacing drops, so the two
  bits see their drops at the same edge. A drop at the edge of a clearing write leaves the flag set: the set wins,
  unlike bit 0, so that no counted drop goes unflagged. Piton-HKC interface, section Status flags, gives the edges.
- ``ID`` reads 0x484B4331. Ports, cycle behaviour, latency, throughput and the reply's status byte are release
  1.2's.

The RTL, bench and reference-model changes are one patch, ``eco/report_dropped.patch``, applied after the DELETE
patch to a copy of ``rtl/`` and ``tb/``, since release 1.2 has no patch of its own; ``rtl/``, the locked bench
and the DELETE patch stay as they are.

The register's next state is ``reset_n & (report_dropped | (flag & ~clear2))``, where ``clear2`` is the STATUS
write decode with byte strobe 0 and ``axi_wdata[2]``. The read adds ``STATUS`` bit 2 and ``ID`` bit 5 to the misc
group in the read's second step, where the response multiplexer picks the group one edge after the sample,
ahead of ``core_rdata``'s load and hold selection. No write is performed at a read's sampling edge and the local
reset is high there, so the flag's state after that edge is the flag or the drop pulse as that edge saw them,
the value with which bit 0 is read; and the address holds from the sample until the response is given. A
response that waits is therefore never changed, and bits 0 and 2 read their drops at the same edge (review
findings G1 and G2).

Implementation
~~~~~~~~~~~~~~

The change is made in metal alone on release 1.2's final database (``build/hkc_fast_drop``, ``eco/drop.mk``).
Every cell of release 1.2, fill and taps included, keeps its master and place, and the power grid (V7, M8, V8,
M9) keeps every shape. Only wires and vias from M1 to M7 change.

- The netlist change is written in ``eco/report_dropped.change``: the spare pins that leave their tie nets, the
  nets that they tap and the two input pins of the response multiplexer that move to new nets. It was fixed after
  timing each candidate on release 1.2's routed database with the spares at their places (record Release 1.3
  metal-only ECO).
- The flag is the scan flop of spare set 51, on the west edge beside chain 0, the only chain of 844 flops. It
  keeps its instance name, ``spare_51_SDFHx1``, and holds the flag inverted at ``QN``. Its clock is the ungated
  ``clk`` leaf of the RVT flop after which it joins the chain, and a spare ``BUFx4`` carries its state east.
- The word decode, the clear and the next state use spare sets 47 and 50 beside the AXI address registers, and the
  read terms use set 55 beside the response multiplexer of ``core_rdata``. Each late AXI-side signal meets one
  spare gate before the flop or the multiplexer, and each tap is a buffered net with slack (review finding G3).
- Scan: the flop takes ``SI`` from the link that fed the next flop and gives that flop its ``QN``, so chain 0
  grows to 845 flops and the longest chain stays at 845 (review findings G4 and G6).
- Routing: the touched nets are routed in a session in which every other wire is held as fixed shapes, so that no
  other net is routed again, and their wires are spliced into release 1.2's final DEF.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/hkc_fast_drop.toml`` includes the grade's locked limits (``signoff/hkc_fast.limits.toml``), runs the bench
on the patched RTL, and holds, with ``[frozen]`` on release 1.2's final DEF, the base layers, ports, pins, pin
order and outline, and the layers V7, M8, V8 and M9. Its goals were fixed before the first layout run: no cell
added, removed, moved or resized; at most 74 nets routed again, twice the 37 nets that the change touches;
setup at least +19.8 ps and hold at least +4.9 ps (release 1.2's +29.8 and +6.9 ps less 10 and 2 ps); and the
grade's locked goals. The LEF abstract is release 1.2's file; the Liberty and SDC views of the release are in
``views/release-1.3``.

Release 1.4
-----------

Release 1.4 is the part for the product chip, which carries four caches at 1.0625 GHz and until now used release
1.1. It has release 1.3's function cycle for cycle (DELETE, ``STATUS.REPORT_DROPPED`` and ``ID`` 0x484B4331), on
release 1.1's die, notch, pins, port budgets and LEF abstract, so that it takes release 1.1's place on the chip. It
adds clock gates to cut the standard cells' power by at least a tenth, and a spare lattice that reaches every part
of the block. It is a new layout from synthesis on, in ``build/hkc_lp`` (``lp/lp.mk``). Releases 1.0 to 1.3 stay as
they are.

Function
~~~~~~~~

Every output port, in every cycle after reset and whether its valid is set or not, and every SRAM's contents are
release 1.3's, but for the AXI ready signals at the start of a core reset. The RTL is release 1.3's (``rtl/`` with
``eco/delete.patch`` and ``eco/report_dropped.patch``) with two more patches applied to a copy: ``eco/low_power.patch``
adds the clock gates and is the RTL of the layout, and ``eco/axi_core_reset.patch`` lets the slave raise a ready
signal only at an ``s_axi_aclk`` edge at which ``rst_n`` is high (section Lengths), made in metal on the layout's
final database (section Implementation). ``rtl/``, the locked bench and both earlier patches stay as they are. The
patches change the RTL alone, and the bench of release 1.3 runs on it unchanged. The value reads
stay as in release 1.3, both ways on every GET: reading only the hit way would move the read to e4, onto the edge
at which a commit writes its value stripes (review finding H1).

Power
~~~~~

The goal is on the standard cells' power at TT on the workload, the sum of sign-off's clock, sequential and
combinational groups: at most 20.6 mW, release 1.1's 22.83 mW less a tenth. Release 1.1's power by group (record
Release 1.1 power by group) puts 73% of that sum in the flops' clock pins and the tree above them, and most of it
in registers that load seldom: the key store's length, valid and victim bits load on installs and hits only
(0.24% of cycles for the 3,072 length bits).

The SRAMs' figure is reported beside the goal as a model estimate. The kit's placeholder views charge 1.345 pJ on
every edge of ``clk``, ``rclk`` and ``wclk`` whatever the enable, while a compiled SRAM gates its own clock, so the
views' idle-edge energy that the SRAM gates remove is not a saving that the part would show (review finding H4).
The specification's array power, 4.0 mW for each 256x128 SRAM and 2.5 mW for each register file, is counted as a
constant.

Clock gates
~~~~~~~~~~~

All gates are ``hkc_clock_gate`` with ``scan_en`` as test enable, so that every gate is open in shift.

- Register gates. 80 gates on register groups that are clocked without loading: the key store's valid, victim and
  length bits (16 banks each), the hash, read and tag stages, the value registers of the value store and the
  reply, the filter's signatures, the sketch's words, flags, addresses and update registers, the statistics
  counters, the register file's sample and response registers, the report signatures and the insertion CRC,
  6,921 flops in all. Each enable is the group's existing load term, or the valid of the request that its stage
  carries, or a superset, formed from flops through at most four gates, and ORed with the unit's registered reset
  so that a synchronous reset still reaches the group. A group whose next state equals its state whenever the
  gate is closed (the state arrays, the value registers, which load zero after a hit) keeps exactly release 1.3's
  contents. A pipeline stage that now holds where it loaded is read only under a valid that follows a load.
- Registers that stay on the ungated clock: every port launch and capture register (``in_request``, ``rsp_data``,
  ``rpt_data``, the report pop registers and all of ``u_axi``), since a gated port register leaves its port tree
  and a port input would reach a gate enable (review finding H3); the reply's transfer registers and the operation
  and way bits of the hash, read and tag stages, whose contents reach ``rsp_data`` in idle cycles; the epoch timer,
  which loads every cycle; and single control flops.
- SRAM gates. One gate on each of the 18 SRAM clock pins (10 ``clk``, 4 ``rclk``, 4 ``wclk``), inside the SRAM
  wrappers. The enable covers that port's access in the cycle and comes from flops, formed a cycle earlier where
  the access term is late, because the gate is clocked ahead of the registers:

  .. list-table::
     :header-rows: 1

     * - SRAM port
       - Enable
       - Covers
     * - Key SRAMs (2)
       - ``hash_valid | commit_key_window``
       - every request at e2, and the commit's lookup and write states (``commit_key_window`` is the insertion
         engine's LOOKUP or WRITE state, registered a cycle early)
     * - Value SRAMs (8)
       - ``way_clock_enable[way]``
       - a GET at its read step and the commit's value write of that way, registered a cycle early
     * - Sketch register files, read (4)
       - ``hash_valid``
       - every counted request (and requests that are not counted)
     * - Sketch register files, write (4)
       - ``update_valid``
       - exactly the write enable

  An assertion in each SRAM wrapper checks, in every RTL simulation, that the macro's clock pin rises at every
  edge at which the port is read or written.

The patch adds 98 gates (200 in the synthesized netlist, 102 in release 1.3) and 7 flops: a registered reset in
three units, the insertion engine's ``key_loaded`` and ``commit_key_window``, and the two value-way enables.

Implementation
~~~~~~~~~~~~~~

Synthesis uses release 1.0's script, libraries (LVT and RVT) and dont-use list at the 941 ps target, and every
stage runs release 1.0's script with the release's settings (Piton-HKC layout flow, section Release 1.4), so the
outline, pins, macros, rows, taps, reserved tracks and clock topology are built as for release 1.0. Every stage
runs at six threads, so that the layout repeats exactly.

- Clock tree. Each SRAM gate takes the place of the buffer that release 1.0's clock tree stage gives the SRAM: it
  is fed from the same net of the free tree two levels above the nearest register leaf, stands beside the buffer
  that net already feeds and drives the wire to the SRAM, as an LVT ``ICGx8DC``, 5 to 20 ps faster than the
  buffer at that wire. The SRAMs so keep their early clock, and the registers below that net their arrival.
  The stage stops if an SRAM clock pin is not driven by a gate of its own, before the tree or after repair
  (review finding H2).
- Register gates. Nearly nine tenths of the registers now sit behind gates, and a gate over more than one leaf
  buffer's registers adds a level of tree that every balanced path takes. Before the tree is built every
  register gate becomes an LVT ``ICGx2``, and a gate over more than 32 registers is copied, with the same clock,
  enable and test enable, so that no copy drives more than 32 (275 copies of 70 gates). Without this the first
  layout's ``clk`` came 45 ps late at SS against release 1.1's insertion. The copies' enable and ``scan_en`` nets
  are repaired after the tree, with the functional hold on ``scan_en`` lifted for that repair, and a register left
  alone on a leaf buffer joins a nearby leaf.
- Clock insertion. Each clock's mean insertion delay at SS and FF stays within 10 ps of release 1.1's, as for
  release 1.2, by the same trim, which also sizes the first branching buffers below the root when a clock is
  late.
- Scan chain ends. Sign-off counts the first and last flop of each chain as port registers, so a chain end must
  arrive within the port window of its clock. Once the port trees stand, the clock tree stage moves any chain end
  that arrives more than 20 ps from its clock's mean to a flop of the same chain near that end, which keeps the
  chains' flops and lengths.
- Power grid. Release 1.2's grid with its rail feeds: the same M9 straps (the pins), and below them the M8
  straps over the rails and the stacks that feed every rail every 3.3 um.
- Spare cells. Sets of release 1.2's kinds (ten gates and a scan flop, with a tie cell) are placed so that every
  point of the rows, the channels between SRAMs included, has a set within 40 um, with 3 um left for legalization,
  as few as do that: 20 sets. They count in utilization (review finding H6).
- Scan. 16 chains, the 15 ``clk`` chains within one flop of each other, and the ``s_axi_aclk`` chain (review
  finding H5).
- Timing ECO. The scripted stage of release 1.2, on the routed database before fill.
- Core reset term. Release 1.3's metal-only stage reconnects two gates of spare set 8, 20 um from the slave's
  ready flops, on the final database: its ``AND2x2`` and its ``AO21x1`` with ``B`` on the set's tie net each put
  ``rst_n``, as buffered for ``u_regs.core_ready``, on the next state of one ready flop
  (``eco/axi_core_reset.change``). No cell is added, moved or resized, so the clock tree, the scan chains and
  every figure of the layout stay as they were, and only metal and via layers from M2 to M6 change.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/hkc_lp.toml`` judges the layout as released, without the core reset term. It includes the release's
locked limits (``signoff/hkc_lp.limits.toml``): release 1.1's limits at 941 and 1882 ps, port budgets, 2% IR drop,
M7 and M9, the die area, and the goals reply interval, latency, throughput (at least 531 M requests/s) and
``cell_power_mw`` at most 20.6 mW. It runs release 1.3's bench on the layout's RTL, and its ``[frozen]`` table
holds the ports, pins, pin order and outline to release 1.1's final DEF. The LEF abstract is checked against
release 1.1's file, ``views/release-1.1/hkc.lef``, and the layout's Liberty and SDC views are in
``views/release-1.4-layout``.

``signoff/hkc_lp_reset.toml`` judges the part that ships, the layout with the core reset term. It includes the same
locked limits and runs the same bench on the RTL with both patches. Its ``[frozen]`` table holds the base layers,
ports, pins, pin order and outline to the layout's final DEF, with ``V7``, ``M8``, ``V8`` and ``M9`` unchanged, and
its goals for the change are no cell added, removed, moved or resized, at most 12 nets routed again (twice the 6
that the change touches), setup at SS at least +28.9 ps and hold at FF at least +7.8 ps (the layout's +38.9 and
+9.8 ps less 10 and 2 ps, as for release 1.3). The release's Liberty and SDC views are in ``views/release-1.4``.
