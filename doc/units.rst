Piton-HKC units
===============

The block is one flat level built from the units below, one module per file in ``rtl/``. Signals between units are
named after the stage that registers them. A signal "after ``ek``" is a register output that holds the value for the
request whose ``ek`` edge has just passed. A signal "in ``ek``" is combinational and valid in the cycle that ends at
edge ``ek``. Every pipeline valid bit is reset by ``rst_n``. Data registers are not reset.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_ingress``
     - ``hkc_ingress``
     - Port register, spacing check, descriptor ring of four entries
   * - ``u_hash``
     - ``hkc_hash``
     - CRC-32C and four CRC-16 of the key, registered at ``e1``
   * - ``u_keystore``
     - ``hkc_keystore``
     - Key SRAMs ``u_key_ram0`` and ``u_key_ram1``, valid, victim and length flops, tag compare
   * - ``u_valstore``
     - ``hkc_valstore``
     - Value SRAMs ``u_value_ram_w0_s0`` to ``u_value_ram_w1_s3``, stripe mux, value register
   * - ``u_filter``
     - ``hkc_filter``
     - Write filter
   * - ``u_insert``
     - ``hkc_insert``
     - ARM and COMMIT engine, armed-PUT flag, slot scheduling
   * - ``u_sketch``
     - ``hkc_sketch``
     - Sketch SRAMs ``u_row_ram0`` to ``u_row_ram3``, stale flags, write bypass, counter update
   * - ``u_report``
     - ``hkc_report``
     - Minimum, threshold check, reported-signature table, queue, output register
   * - ``u_regs``
     - ``hkc_regs``
     - Register map, statistics counters, core side of the AXI handshake
   * - ``u_axi``
     - ``hkc_axi``
     - AXI4-Lite slave on ``s_axi_aclk``
   * - ``u_egress``
     - ``hkc_egress``
     - Transfer register at ``e5`` and output register at ``e6``

Each SRAM wrapper holds its macro as ``u_macro``, so the key SRAM of way 0 is ``u_keystore/u_key_ram0/u_macro``.
Clock gates are ``hkc_clock_gate`` instances, with the bank enable ORed with the domain's reset so that a
synchronous reset reaches every gated register, and ``scan_en`` on the test enable.

Shared signals
--------------

Op codes are GET = 1, PUT = 2, other = 0 or 3.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Timing
     - Meaning
   * - ``in_valid``, ``in_op``, ``in_key``
     - 1, 2, 128
     - ingress
     - after ``e0``
     - Accepted request in the port register
   * - ``xfer_desc``
     - 192
     - ingress
     - in ``e5``
     - Request word of the request whose ``e5`` ends this cycle, read from the ring
   * - ``spacing_drop``
     - 1
     - ingress
     - after the dropping edge
     - One-cycle pulse for each dropped request
   * - ``hash_valid``, ``hash_op``, ``hash_key``
     - 1, 2, 128
     - hash
     - after ``e1``
     - Request at HASH
   * - ``hash_set``, ``hash_sig``
     - 8, 24
     - hash
     - after ``e1``
     - CRC-32C bits 7:0 and 31:8
   * - ``hash_rows``
     - 36
     - hash
     - after ``e1``
     - Sketch indexes, row ``r`` in bits ``9r+8:9r``
   * - ``cache_valid``, ``cache_op``
     - 1, 2
     - cache units
     - after ``e4``
     - Every accepted request, other ops included
   * - ``cache_get_hit``, ``cache_put_hit``, ``cache_miss``, ``cache_way``, ``cache_armed_match``
     - 1 each
     - cache units
     - after ``e4``
     - Lookup result. ``cache_miss`` is a GET or PUT that did not hit.
   * - ``cache_len_m1``, ``cache_value``
     - 6, 512
     - cache units
     - after ``e4``
     - Length minus one and value of a GET hit; don't-care otherwise
   * - ``report_reported``, ``report_dropped``
     - 1 each
     - report
     - after ``e5``
     - Report outcome of the request at ``e5``, 0 when it had none
   * - ``epoch``
     - 4
     - sketch
     - register
     - Current epoch
   * - ``threshold``, ``epoch_period``
     - 15, 32
     - regs
     - register
     - ``THRESHOLD`` and ``EPOCH_PERIOD``
   * - ``epoch_period_write``
     - 1
     - regs
     - in ``c``
     - ``EPOCH_PERIOD`` is written at the edge that ends this cycle
   * - ``ins_key``, ``ins_value``, ``ins_length_m1``
     - 128, 512, 6
     - regs
     - register
     - ``KEY``, ``VALUE`` and ``LENGTH`` registers
   * - ``cmd_arm``, ``cmd_commit``, ``cmd_filter_clear``, ``key_write``
     - 1 each
     - regs
     - in ``c``
     - The command (after the priority rule) or a ``KEY`` write acts at the edge that ends this cycle
   * - ``ins_armed``, ``ins_armed_put``, ``ins_result``, ``ins_result_way``, ``ins_result_set``
     - 1, 1, 3, 1, 8
     - insert
     - register
     - ``INSERT_STATUS`` fields
   * - ``commit_done``
     - 1
     - insert
     - in ``t``
     - The commit's result is recorded at the edge that ends this cycle (``t``, or ``c`` for ``NOT_ARMED``)
   * - ``filter_overflow``, ``filter_count``
     - 1, 7
     - filter
     - register
     - ``STATUS`` fields

AXI handshake
-------------

The slave and the register map talk through a four-phase handshake. Both clocks have aligned rising edges, so these
paths are timed as ordinary synchronous paths and no synchronizer is used.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Clock
     - Meaning
   * - ``axi_request``
     - 1
     - ``s_axi_aclk``
     - An access is waiting. Set at the acceptance edge ``a``, cleared when the response is given.
   * - ``axi_write``, ``axi_address``, ``axi_wdata``, ``axi_wstrb``
     - 1, 12, 32, 4
     - ``s_axi_aclk``
     - The access, held while ``axi_request`` is 1
   * - ``core_acknowledge``
     - 1
     - ``clk``
     - The core has performed the access. Set when done, cleared once ``axi_request`` is seen low.
   * - ``core_rdata``, ``core_error``
     - 32, 1
     - ``clk``
     - Read data and ``SLVERR``, held while ``core_acknowledge`` is 1
   * - ``core_ready``
     - 1
     - ``clk``
     - Reset to 0 by ``rst_n`` and set to 1 at every edge at which ``rst_n`` is high

The slave starts an access only when ``axi_request`` and ``core_acknowledge`` are both 0 and ``core_ready`` is 1,
and in release 1.4 only when ``rst_n`` is 1 as well.
It completes an access when it sees ``core_acknowledge`` at 1, or with ``SLVERR`` when it sees ``core_ready`` at 0.
A stale acknowledge from before an AXI reset is never taken for a new access, because a new access waits for
``core_acknowledge`` to fall. A COMMIT keeps the core busy after ``axi_request`` may have been withdrawn by an AXI
reset, so the core remembers a withdrawal seen while it waits for ``commit_done``, gives that access no acknowledge,
and starts no new access until the commit is done.
