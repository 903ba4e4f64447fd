Release 1.4 power levers
========================

Each lever of release 1.4 was measured after the clock tree on the workload, against release 1.1's function laid
out with the same scripts and settings (``LP_VARIANT=base``), with ``make lp-cts-power`` (``checks/stage_power.py``:
a simulation of the stage's netlist on the bench's workload run, power over placement estimates of the wires, at
TT). The estimate reads about 2.4% above extraction on release 1.1's final layout, so these figures are compared
only with each other; the final figures are sign-off's (record Release 1.4 sign-off runs).

Before the RTL was written, release 1.1's power by group (record Release 1.1 power by group) gave about 7.8 mW for
gates on the five state arrays and up to about 10 mW with the pipeline registers, and 0.22 mW of real saving for
the SRAM gates (their buffers' and wires' switching in idle cycles) beside 36 mW of the views' idle-edge energy.

==============================================  ========  ==========  =============  =========  ==============
Stage 4, TT, workload (mW)                      Clock     Sequential  Combinational  Cells      SRAM Liberty
==============================================  ========  ==========  =============  =========  ==============
Release 1.1's RTL (``base``)                    7.024     12.221      4.843          24.087     53.654
Register gates (``registers``)                  4.074     3.809       4.257          12.140     53.635
Register and SRAM gates (release 1.4)           4.242     3.807       4.389          12.437     17.423
==============================================  ========  ==========  =============  =========  ==============

- Register gates take the standard cells from 24.09 to 12.14 mW at this stage, more than the estimate: the flops'
  clock pins go from 12.2 to 3.8 mW (6,921 flops behind the new gates, loaded in 0.2% to 63% of cycles), and the
  leaf buffers below the gates stop with them. The clock network's share (4.07 mW) includes the 80 new gates, their
  275 copies and the LVT ``ICGx2`` that the clock tree stage gives every register gate.
- The base figure, 24.09 mW, is 0.52 mW above the same layout built before the clock tree stage gave register
  gates their LVT master and copies (23.57 mW), since release 1.1's 102 gates get them too. That is the price of
  the insertion fix (record Release 1.4 layouts), paid in both columns.
- SRAM gates add 0.30 mW to the standard cells at this stage, where 0.22 mW of saving was estimated: the 18
  gates are LVT ``ICGx8DC``, larger than the BUFx6f buffers that they replace, so that the SRAMs keep their early
  clock, and the gates' clock pins and the two new enable flops switch every cycle. The real saving of the SRAM
  buffers' idle edges is smaller than that cost. The SRAM Liberty power falls from 53.6 to 17.4 mW, which is the
  placeholder views' idle-edge energy, a model figure and not a saving of the part (review finding H4). The gates
  are kept because the plan asks for them and a compiled SRAM's own gating is outside the block.
- Neither lever changes what the ports or the SRAMs see (Piton-HKC specification, section Release 1.4).
