Piton-HKC integration notes
===========================

The chip has four switch pipelines, and each has one ``hkc`` block beside its parser, deparser and CPU-port DMA
block. The block is a hard macro on an L-shaped outline whose notch holds the DMA block. Requests arrive on the west
edge and replies leave on the east edge of the upper arm, while the report and AXI4-Lite ports face the DMA block
across the notch. The ports, registers and every outcome seen at them are given in Piton-HKC interface. The outline,
pin edges and timing limits are in Piton-HKC specification. These notes give what the chip must provide and what it
gets.

Clocks
------

The block takes ``clk`` and ``s_axi_aclk`` on two ports. ``s_axi_aclk`` is made from ``clk`` by the chip's divider,
and every rising edge of it falls on a rising edge of ``clk`` (Piton-HKC interface, section Ports).

The chip must keep the offset between the rising edges of ``clk`` and ``s_axi_aclk`` at the block's ports to at most
20 ps, in either direction, at every corner. This is a requirement on the divider and on the two clock branches from
the chip's clock root to the block. The block has no synchronizer between the two clocks, and the AXI handshake
between them is timed as ordinary synchronous paths. The block's SDC adds the 20 ps to the setup and hold
uncertainty of those paths, so a larger offset on silicon could break hold on a short crossing path while the
block's sign-off passed.

Inside the block each clock has its own tree, and the two are balanced to each other at the crossings. The block's
clock insertion delay is part of its Liberty timing arcs, which the chip uses to balance its own branches. In the
first full sign-off run the mean arrivals at the registers were:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``s_axi_aclk``
   * - SS
     - 266.8 ps
     - 267.1 ps
   * - TT
     - 197.6 ps
     - 196.8 ps
   * - FF
     - 159.3 ps
     - 157.0 ps

Resets
------

``rst_n`` (core) and ``s_axi_aresetn`` (AXI) are active low and synchronous to ``clk`` and ``s_axi_aclk``. Each
should come from a reset register of the chip clocked by its own clock. Their minimum lengths, and what each one
clears, are given in Piton-HKC interface, section Resets.

There is no required order between the two resets. Either may be asserted or released first, or alone, and the
outcome of each case is specified. Both must be applied after power-up and after a scan test before any traffic.
The SRAM contents are not cleared and need no sweep.

The AXI reset drops a response that the slave has not yet given. The AXI master or interconnect on the chip side
should therefore be reset together with ``s_axi_aresetn``, or it may wait forever for that response.

Requests and replies
--------------------

The parser must leave at least one idle cycle between two requests (Piton-HKC interface, section Request). A request
in the cycle right after an accepted one is dropped with no reply, counted in ``DROPPED`` and flagged in
``STATUS.SPACING_ERROR``, so a parser fault is visible to software but never corrupts the cache.

Every accepted request gives exactly one reply, in request order, at the fixed latency. The reply port is valid only,
with no back-pressure, and the deparser must take a reply in every cycle in which ``rsp_valid`` is 1.

Reports
-------

The report port is valid/ready toward the DMA block. The DMA block may hold ``rpt_ready`` low for as long as it
needs. Reports wait in the block's queue and output register, and a candidate that finds the queue full is dropped
and counted in ``REPORT_DROPS``. The ``seq`` field of each report shows the gap, so software can tell how many were
lost (Piton-HKC interface, section Report).

``rpt_valid`` and ``rpt_data`` come straight from a register, and ``rpt_ready`` goes only to registers. There is no
combinational path from any input of the block to any output.

AXI4-Lite at reset
------------------

The slave has no ``prot`` signal and handles one access at a time. Its behaviour around both resets is given in
Piton-HKC interface, section Resets. In short:

- No transfer is taken while the AXI reset is low. A transfer can still be taken up to two ``clk`` edges into a
  core reset, because the slave's ready signals are registered. It is answered ``SLVERR`` at once and never
  performed. After the core reset no transfer is taken before the first ``s_axi_aclk`` edge that follows the first
  ``clk`` edge with ``rst_n`` high.
- An access cut by the core reset is answered with ``SLVERR``, and so is a COMMIT that waits for its slot when the
  core reset falls.
- The AXI reset drops any response not yet given. A write taken before it is still performed by the core.

Scan
----

The block has 16 scan chains: chains 0 to 14 are clocked by ``clk`` and chain 15 by ``s_axi_aclk``, with
``scan_in[i]`` and ``scan_out[i]`` for chain ``i``. No chain crosses a clock domain. Every scan flop has only an
inverted output, so a chain inverts at every stage, and whether a whole chain inverts depends on its length and
buffers. The lengths below are from the stitched netlist of the first full sign-off run, where the project's scan
shift check shifted 256 bits through every chain at 100 MHz and got them back as sent.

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

Hand-off views
--------------

``make views`` writes the views of the final routed database into ``build/hkc/views/``. None of them is kept in the
repository.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``hkc.gds``
     - The routed block merged with the kit's cell layouts. The kit has no layout for its SRAMs, so the 14 macros
       stay as their LEF abstracts and the chip must merge their layouts.
   * - ``hkc.lef``
     - The abstract, ``CLASS BLOCK`` with the bounding box as its size (274.158 x 210.87 um) and every signal and
       supply pin. Obstructions cover the two arms of the L on every routing and cut layer, so the notch stays free
       for the DMA block. On M7 they leave every reserved track open across the block. Supply pins are on M9.
   * - ``hkc_slow.lib``, ``hkc_typical.lib``, ``hkc_fast.lib``
     - One timing model for each corner (SS, TT and FF), written from the functional constraints without their
       driving cells, with the port timing and the clock insertion delay. The arcs through an SRAM rest on its
       typical-only view and are estimates.
   * - ``hkc.v``
     - The routed gate-level netlist, scan chains included, without taps and fillers
   * - ``hkc_slow.spef``, ``hkc_typical.spef``, ``hkc_fast.spef``
     - The parasitics of the final layout. The kit has one set of extraction rules, so the three files are the same.
   * - ``hkc_func.sdc``, ``hkc_shift.sdc``
     - The constraints of each mode as the layout was timed, with the reference registers of the port budgets
       resolved

The folder also holds the timing report of each Liberty corner (``hkc_<corner>.timing.rpt``) and the logs. The rule
scripts of the three manufacturability rules go with the views, so that the chip can run them again on the block
inside the chip's database.

Power and IR drop
-----------------

The block's supply pins are on M9, and the chip's grid connects to them from above. The static drop inside the
block is held to the specification's limit of 2% per rail, measured from those M9 pins (Piton-HKC specification,
section Power grid). The drops of the block and of the chip add, so the chip's own drop down to the block's M9 pins
is a separate share, and budgeting it is for the integrator.

Sign-off's power check of the first full run gave 125.8 mW at TT on the workload run, 103.6 mW of it in the SRAMs.
Both figures rest on the SRAMs' typical-only views and are estimates. The static drop of that run is given in
Piton-HKC specification, section Power grid.

Port budgets
------------

The block is timed against the port limits of Piton-HKC specification, section Timing budgets, with the driver and
load given there. The chip must deliver every input and take every output within those input and output delays,
counted from the mean arrival of the port's clock. The reserved M7 tracks over the block are the only space for
chip signals that cross it (Piton-HKC specification, section Manufacturability rules).
