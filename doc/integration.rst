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
clock insertion delay is part of its Liberty timing arcs, which the chip uses to balance its own branches.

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

- No transfer is taken while either reset is low, and none until the core has left its reset.
- An access cut by the core reset is answered with ``SLVERR``, and so is a COMMIT that waits for its slot when the
  core reset falls.
- The AXI reset drops any response not yet given. A write taken before it is still performed by the core.

Scan
----

The block has 16 scan chains: chains 0 to 14 are clocked by ``clk`` and chain 15 by ``s_axi_aclk``, with
``scan_in[i]`` and ``scan_out[i]`` for chain ``i``. No chain crosses a clock domain. The length of each chain will be
listed here from the stitched netlist.

``scan_en`` must be held at 0 in functional operation. While it is 1 the block shifts at the rate of Piton-HKC
interface, section Scan shift, with both clocks on aligned edges. Capture cycles run with ``scan_en`` at 0. The
block's outputs toggle during shift, so the deparser, the DMA block and the AXI interconnect must ignore them then.
The SRAMs may be written with arbitrary data while shifting. Functional state is lost, and both resets must be
applied after a scan test before traffic.

Hand-off views
--------------

``make views`` builds every view from the final routed database into the build folder. None of them is kept in the
repository.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The routed block merged with the kit's cell and SRAM layouts
   * - LEF
     - The abstract. Its size is the bounding rectangle, and the L is given as its overlap outline, so the notch stays
       free for the DMA block. Obstructions cover the L on M1 to M9, except the block's pins and the reserved M7
       tracks, which are left open for chip routing. Supply pins are on M9.
   * - Liberty
     - One timing model for each sign-off corner (SS and FF), with the port timing and the clock insertion delay
   * - Netlist
     - The routed gate-level Verilog, scan chains included
   * - SPEF
     - The parasitics extracted from the final layout
   * - SDC
     - The block's constraints for the functional and the shift mode

The rule scripts of the three manufacturability rules go with the views, so that the chip can run them again on the
block inside the chip's database.

Power and IR drop
-----------------

The block's supply pins are on M9, and the chip's grid connects to them from above. The static drop inside the
block is held to the specification's limit of 2% per rail, measured from those M9 pins (Piton-HKC specification,
section Power grid). The drops of the block and of the chip add, so the chip's own drop down to the block's M9 pins
is a separate share, and budgeting it is for the integrator.

Port budgets
------------

The block is timed against the port limits of Piton-HKC specification, section Timing budgets, with the driver and
load given there. The chip must deliver every input and take every output within those input and output delays,
counted from the mean arrival of the port's clock. The reserved M7 tracks over the block are the only space for
chip signals that cross it (Piton-HKC specification, section Manufacturability rules).
