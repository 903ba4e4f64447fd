Release 1.1 power by group
==========================

Release 1.1's sign-off run puts 126.46 mW into the block at TT on the workload. The standard cells take
22.83 mW of it (clock 6.0009, sequential 12.2034 and combinational 4.6273 mW), and the goal of the
low-power release, 20.6 mW, is set on that sum. The SRAMs take 103.63 mW, of which 50.0 mW is the
specification's assumed array power (4.0 mW for each of the ten ``fakeram_256x128`` and 2.5 mW for each
of the four ``fakeregfile_128x64``) and 53.63 mW their Liberty power. We split these figures further
before any RTL is written, so that each lever can be sized against the 2.23 mW that the goal needs.

Method
------

- The power of every instance was computed again in OpenSTA (``openroad``, one thread, with
  ``power/flop_clock_split.tcl``) as the sign-off power step does it: the TT libraries that it lists,
  release 1.1's final database, the TT extraction, its port loads and the per-pin activity of its
  gate-level workload run, all read from release 1.1's sign-off folder (``build/signoff/hkc_delete``).
  This run gives 76.4604 mW of Liberty power, the sign-off figure to the last
  digit, and 226,417 pins with none unannotated.
- A second run (``POWER_HOLD=1``) held every flop's pins other than ``CLK`` still: the
  toggle density of D, SE, SI and QN was set to zero and the duty was kept, so that the state
  conditions of the clock pin's internal power keep their weights. 12,763 flops and 51,052 pins were
  held. A flop's power in this run is its clock-pin power, and the rest of its power in the first run
  is its data power. Only the flops' own rows are taken from the second run, because a still QN also
  quiets the logic behind it (74.949 mW in all).
- The clock tree was traced in the final netlist from ``clk`` and ``s_axi_aclk`` through buffers,
  inverters and clock gates. It holds 869 instances (102 gates), the same set that sign-off counts as
  clock power, and reaches all 12,763 flops and the 18 SRAM clock pins.
- ``power/power_groups.py`` makes the groups. Register groups are the flop names without bit and loop indices. The leaf share of a group is the
  power of the tree instance that drives each of its flops, split equally among that instance's sinks.
  The tree share does the same at every level up to the root.

Power by group
--------------

Release 1.1, TT, workload (``+test=workload``, 15,138 clock edges), mW:

=====================================  ========  =============================
Group                                  Power     Sign-off group
=====================================  ========  =============================
SRAM Liberty power (dynamic)           51.824    macro
SRAM assumed array power               50.000    macro
SRAM clock buffers (14)                0.312     clock
Other clock buffers and inverters      5.646     clock
Clock gates (102)                      0.040     clock
Flop clock pins                        10.688    sequential
Flop data                              1.511     sequential
Other combinational                    4.620     combinational
Leakage, SRAMs                         1.805     macro
Leakage, standard cells                0.014     all three
Total                                  126.460
Standard cells (goal's sum)            22.831    clock + sequential + combinational
=====================================  ========  =============================

The clock pins of the flops and the tree above them are 73% of the standard cells' power, while the
flops' data take 1.5 mW. The SRAM Liberty power is almost all clock-edge energy: 1.345 pJ on each edge
of 18 clock pins is 2.86 mW a pin, 51.4 mW in all, with no enable condition in the views.

Register groups and load rates
------------------------------

Load rates come from release 1.1's RTL on the workload run in Verilator, with a probe module
(``power/load_probe.sv``) placed above the testbench that counts, at each ``clk`` edge, the load term of each group (the condition under
which the group takes a new value) and the edges at which its value really changed. The term is the
existing enable where the RTL has one (``commit_install`` for ``length_bits``, ``update_valid`` for the
sketch words) and otherwise the valid bit of the stage that the register belongs to (``in_valid`` at
the hash register, ``cache_valid`` at the transfer register). For an array the rate is that of
any entry loading. Register groups ranked by clock power (clock pin plus leaf share), top 20:

===============================  =====  =========  =====  =====  ======  =======================================
Group                            Flops  Clock pin  Leaf   Tree   Load    Load term
===============================  =====  =========  =====  =====  ======  =======================================
``u_keystore.length_bits``       3072   3.941      1.360  1.628  0.0024  ``commit_install``
``u_egress.rsp_data``            720    0.910      0.466  0.699  0.332   ``xfer_valid`` (reply port)
``u_egress.xfer_value``          512    0.660      0.274  0.349  0.332   ``cache_valid``
``u_regs.statistic.count``       528    0.671      0.253  0.318  0.345   reset, clear, write, event
``u_valstore.cache_value``       512    0.658      0.247  0.315  0.332   ``tag_request`` (GET hit: 0.0103)
``u_keystore.valid_bits``        512    0.656      0.232  0.275  0.0051  reset, install, PUT clear
``u_sketch.g_row.stale_flags``   512    0.606      0.221  0.269  0.320   reset, ``epoch_wrap``, ``update_valid``
``u_keystore.victim_bits``       256    0.327      0.115  0.136  0.0127  install, GET hit
``u_sketch.g_row.word``          256    0.325      0.112  0.137  0.632   ``update_valid``, read without bypass
``u_ingress.in_request``         192    0.226      0.133  0.207  0.332   ``req_valid`` (request port)
``u_egress.xfer_request``        192    0.226      0.123  0.156  0.332   ``cache_valid``
``u_report.rpt_data``            160    0.193      0.108  0.159  0.0055  ``pop`` (report port)
``u_hash.hash_key``              128    0.150      0.065  0.083  0.332   ``in_valid``
``u_keystore.read_key``          128    0.150      0.063  0.083  0.339   ``hash_valid | commit_lookup``
``u_sketch.update_counters``     60     0.075      0.026  0.031  0.320   ``update_valid``
``u_hash.hash_rows``             36     0.042      0.021  0.027  0.332   ``in_valid``
``u_insert.key_crc``             32     0.038      0.024  0.030  0.028   ``key_write``
``u_sketch.epoch_timer``         32     0.040      0.017  0.023  0.662   timer runs
``u_sketch.g_row.word_address``  28     0.033      0.012  0.015  0.320   ``counted``
``u_filter.tag_sig``             24     0.028      0.016  0.020  0.332   ``read_request``
===============================  =====  =========  =====  =====  ======  =======================================

The groups that already sit behind clock gates (descriptor ring, report queue, filter entries, key and
value registers) take 0.14 mW of clock-pin power in all. The statistics counters load at 0.345 as a
group but at 0.062 on average one by one, because only the request and sketch-update counters count on
most requests. The per-entry rate of ``length_bits`` is one load in 215,000 edges.

Lever estimates
---------------

``power/lever_estimate.py`` joins the two tables. The saving of a register gate is taken as the group's clock-pin and leaf power times its idle share
(one less the load rate). The tree above the leaf is not counted, since it stays until the tree builder
drops buffers, and the gates' own power (about 0.4 uW each at release 1.1's figures) is left out.

=================================================  ===========  ===============================
Lever                                              Saving (mW)  Note
=================================================  ===========  ===============================
1, ``length_bits`` alone                           5.29         one enable, ``commit_install``
1, the five state arrays                           7.77         enables exist, contents as today
1, the above and the pipeline registers            about 10     values in idle cycles change
2, SRAM clock buffers in idle cycles               0.22         real
2, SRAM views' idle-edge energy                    36.3         model figure, not in the goal
=================================================  ===========  ===============================

- Lever 1 on ``length_bits`` alone would bring the standard cells from 22.83 to about 17.5 mW. The
  state arrays keep exactly the values they hold today, so the ports and the SRAMs see no change.
- Gating the pipeline registers (``xfer_value``, ``cache_value``, ``xfer_request``, ``hash_key`` and
  the like) on their stage valid leaves them holding the last request in idle cycles, where today they
  take new data or zero. ``rsp_data`` copies the transfer register on every edge, so the reply port's
  data between valid replies would differ from release 1.3's. These are counted as an upper bound only.
- The port registers (``rsp_data``, ``in_request``, ``rpt_data`` and the AXI read data) are left out,
  2.07 mW of clock-pin and leaf power.
- Lever 2 saves the 14 SRAM clock buffers' switching in idle cycles (chip enable duty 0.33 for the key
  SRAMs, 0.26 for the value SRAMs and 0.32 for the sketch register files), 0.22 mW. The model figure
  uses 1.345 pJ an edge on 18 pins at the same duties.

What was not done
-----------------

- The figures are from the final, routed stage. The levers are compared at the clock-tree stage, with
  ``checks/stage_power.py``, in the record Release 1.4 power levers.
- The leaf and tree shares split a driver's power equally by sink, not by pin or wire capacitance.
- The load rates come from the RTL's workload run with seed 1. The workload run that gave the activity
  is a gate-level one of the same test and seed with 15,138 clock edges, which the RTL run also shows.
- Glitch power is left out, as in sign-off, because the activity comes from a run without cell delays.
- No gate enable timing was checked. The enables named above come from flops, but ``commit_install``
  includes ``~hash_valid``, so it is as early as that register's output.

How to repeat
-------------

The inputs are release 1.1's sign-off folder (``build/signoff/hkc_delete``: ``layout/final.odb``,
``parasitics/TT.spef``, ``power/ports.sdc``, ``activity/activity.tcl`` and the library list of
``power/power.tcl``) and its final netlist.

.. code-block:: sh

   POWER_LIBS=libs.txt POWER_ODB=final.odb POWER_SPEF=TT.spef POWER_PORTS=ports.sdc \
   POWER_ACTIVITY=activity.tcl POWER_HOLD=0 POWER_OUT=instances_hold0.tsv \
   openroad -no_splash -no_init -threads 1 -exit power/flop_clock_split.tcl
   # again with POWER_HOLD=1 and POWER_OUT=instances_hold1.tsv
   python3 power/power_groups.py --base instances_hold0.tsv --held instances_hold1.tsv \
       --netlist build/hkc_delete/6_final.v --top 200 > groups.txt
   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module load_probe -o probe \
       build/hkc_delete/src/rtl/*.v tb/models/*.v build/hkc_delete/src/tb/hkc_ref.sv \
       build/hkc_delete/src/tb/hkc_tb.sv power/load_probe.sv
   obj_dir/probe +verilator+seed+1 +test=workload +period_ns=0.941 > workload.log
   python3 power/lever_estimate.py groups.txt workload.log
