Piton-HKC interface
===================

This note gives everything that is seen at the ports and registers of ``hkc``, fully enough to verify the block
from. It states the outcome wherever two requests, a request and a register access, or a request and a reset meet on
one set, key, sketch word or queue. It describes release 1.3, which adds ``STATUS.REPORT_DROPPED`` to release 1.2,
and says where earlier releases behaved differently. Release 1.1 added DELETE requests to release 1.0. Release 1.2
behaves exactly as release 1.1, cycle for cycle, with the shorter clock period, and release 1.3 exactly as release
1.2 except for ``STATUS`` bit 2 and the ``ID`` value (section Status flags). Bit 0 is the least significant bit
everywhere.

Clock edges are numbered. A request is *sampled* at edge ``n`` when ``req_valid`` is 1 at that rising edge of
``clk``. Its pipeline edges are named ``e0`` to ``e6``, with ``e0 = n`` and ``ek = n + k``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 941 ps (800 ps in release 1.2)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, synchronous
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned with ``clk``
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``s_axi_aclk``
     - AXI reset, active low, synchronous
   * - ``req_valid``, ``req_data[191:0]``
     - in
     - 193
     - ``clk``
     - Request from the parser
   * - ``rsp_valid``, ``rsp_data[719:0]``
     - out
     - 721
     - ``clk``
     - Reply or forward to the deparser
   * - ``rpt_valid``, ``rpt_data[159:0]``
     - out
     - 161
     - ``clk``
     - Hot-key report to the DMA block
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - Report accepted
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - both
     - 106
     - ``s_axi_aclk``
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 32
     -
     - Scan chains 0 to 14 on ``clk``, chain 15 on ``s_axi_aclk``

The AXI4-Lite signals are ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_rvalid``,
``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``. There is no ``prot`` signal.

Request
-------

.. list-table::
   :header-rows: 1

   * - Bits of ``req_data``
     - Field
   * - 191:190
     - ``op``: 1 GET, 2 PUT, 3 DELETE, 0 other
   * - 189:62
     - ``key[127:0]``
   * - 61:0
     - ``meta[61:0]``, carried unchanged

A request is sampled at most once every two edges. A request sampled one edge after an accepted request breaks the
contract. It is dropped with no reply, counted in ``DROPPED``, and sets ``STATUS.SPACING_ERROR``. The next request
is judged against the last *accepted* request, so requests at ``n``, ``n+1`` and ``n+2`` give replies for ``n`` and
``n+2``. No request is taken while ``rst_n`` is low, and the first request sampled with ``rst_n`` high is accepted.

GET, PUT and DELETE requests are looked up and counted in the sketch. Requests with ``op`` 0 are forwarded with no
lookup, no sketch update and no report.

A DELETE is handled exactly as a PUT by the cache, the write filter, the insertion and the sketch. Every rule that
this note gives for a PUT holds for a DELETE too, including each case in which a PUT meets another request, a commit
or a register access on one key or set. A DELETE differs from a PUT only in its op class in the status byte.

Release 1.0 treated ``op`` 3 as other, like ``op`` 0. Such a request was forwarded with no lookup, no sketch update
and no report, with op class 0 in the status byte, and counted in ``OTHERS``, so a DELETE of a cached key left the
key valid. ``ID`` reads 0x484B4301 in release 1.0.

Reply
-----

Every accepted request gives exactly one reply, in request order. A request sampled at ``e0 = n`` is launched from
the output register at ``e6 = n + 6``: ``rsp_valid`` is 1 for the one cycle from edge ``n+6`` to edge ``n+7``, so a
receiver samples it at edge ``n+7``. The fixed latency is 6 cycles, counted from the sampling edge to the launch
edge. ``rsp_valid`` is 0 in every other cycle.

.. list-table::
   :header-rows: 1

   * - Bits of ``rsp_data``
     - Field
   * - 719:528
     - The request word, unchanged
   * - 527:520
     - Status byte (below)
   * - 519:8
     - ``value[511:0]``: the cached value for a GET hit, else zero
   * - 7
     - ``hit``: 1 for a GET hit
   * - 6:0
     - ``len``: value length in bytes (1 to 64) for a GET hit, else zero

.. list-table::
   :header-rows: 1

   * - Status bit
     - Meaning
   * - 1:0
     - Op class: 0 other, 1 GET, 2 PUT, 3 DELETE
   * - 2
     - ``PUT_HIT``: a PUT whose key was valid in the cache at its READ edge
   * - 3
     - ``REPORTED``: the request pushed a report
   * - 4
     - ``REPORT_DROPPED``: the request was a report candidate and the queue was full
   * - 5
     - ``WAY``: the way of a GET hit or PUT hit, else 0
   * - 6
     - ``ARMED_MATCH``: a PUT whose signature matched the armed signature and set the armed-PUT flag
   * - 7
     - Zero

A DELETE sets ``PUT_HIT``, ``WAY`` and ``ARMED_MATCH`` as a PUT does. A GET hit replies with ``hit`` = 1, the
stored 512-bit value and its length. Every other request, a DELETE included, is forwarded with ``hit``, ``value`` and
``len`` zero.

Report
------

.. list-table::
   :header-rows: 1

   * - Bits of ``rpt_data``
     - Field
   * - 159:32
     - ``key[127:0]``
   * - 31:17
     - ``estimate[14:0]``: minimum of the four updated counters
   * - 16:13
     - ``epoch[3:0]``: the epoch in which the request was counted
   * - 12:5
     - ``set[7:0]``: the cache set of the key
   * - 4:0
     - ``seq[4:0]``: report candidates modulo 32, pushed or dropped

``rpt_valid`` and ``rpt_ready`` follow the usual valid/ready rule: a report is transferred at an edge where both
are 1, and ``rpt_data`` holds still while ``rpt_valid`` is 1 and ``rpt_ready`` is 0. Reports leave in the order in
which they were pushed. The first candidate after reset carries ``seq`` 0, and each later candidate one more. A gap
in ``seq`` therefore counts the dropped candidates.

Hashes
------

All five hashes are plain CRCs of the 128-bit key with an initial value of zero, no reflection and no final
inversion, fed from ``key[127]`` down to ``key[0]``. For each key bit ``b``, with ``w`` the register width and ``P``
the polynomial: ``feedback = crc[w-1] ^ b``, then ``crc = (crc << 1) ^ (feedback ? P : 0)``, kept to ``w`` bits.

.. list-table::
   :header-rows: 1

   * - Hash
     - Width
     - Polynomial
     - Use
   * - CRC-32C
     - 32
     - 0x1EDC6F41
     - ``set = crc[7:0]``, signature ``sig = crc[31:8]``
   * - Row 0
     - 16
     - 0x1021
     - sketch index ``crc[8:0]`` of row 0
   * - Row 1
     - 16
     - 0x8005
     - sketch index of row 1
   * - Row 2
     - 16
     - 0x3D65
     - sketch index of row 2
   * - Row 3
     - 16
     - 0x8BB7
     - sketch index of row 3

The 24-bit signature stands for the key in the write filter, the armed-key match and the reported-signature table.
Two keys with one signature are treated as one key there. This can only refuse a commit, suppress a report or set
the armed-PUT flag, never return a stale value.

Cache lookup
------------

The cache has 256 sets of 2 ways. Each entry holds a key, a valid bit and a length, and each set has a victim bit.
All valid bits are 0 after reset. A GET, PUT or DELETE reads its set at ``e2`` (READ) and hits way ``w`` when
``valid[w]`` is 1 and the stored key equals its key. The value of a GET hit is read at ``e3``.

At ``e4`` (VALUE):

- A GET hit sets the set's victim bit to the other way.
- A PUT hit clears ``valid`` of its way and enters its signature in the write filter. The clear is suppressed when a
  commit installs into the same set and way at the PUT's ``e3`` or ``e4`` edge, because the old key is gone from
  that way. The PUT still enters the filter and still replies with ``PUT_HIT``.

A request or commit lookup that reads a set at edge ``x`` sees every clear and install of that set at edges up to
and including ``x``. In particular a GET two cycles behind a PUT hit to its key (its ``e2`` equals the PUT's ``e4``)
misses and is forwarded.

Write filter
------------

The filter holds up to ``FILTER_ENTRIES`` signatures (a parameter from 32 to 64, read from ``PARAMS``). A PUT hit enters
its signature at its ``e4`` edge unless the signature is already present. When all entries are used and the
signature is new, it is not entered and ``STATUS.FILTER_OVERFLOW`` is set instead. ``FILTER_CLEAR`` empties the
filter, clears the overflow flag and cancels the armed insertion. A PUT hit whose ``e4`` is the clear's edge is
entered after the clear, so the filter then holds its signature alone and the overflow flag stays clear.

Insertion
---------

The CPU installs a key in two steps, ARM and COMMIT, written to ``COMMAND``. Register timing is given under
*Register access timing*. Let ``c`` be the ``clk`` edge at which a command write is performed.

ARM at ``c``
  ``armed`` is set, ``armed_put`` is cleared, and the armed signature is taken from the ``KEY`` registers. A PUT
  whose ``e2`` is ``c+1`` or later and whose signature equals the armed signature sets ``armed_put`` at its ``e2``
  edge, whether or not its key is cached, and replies with ``ARMED_MATCH``. A PUT with ``e2`` at or before ``c``
  does not count. One with ``e2`` at ``c`` replies without ``ARMED_MATCH``, even when an earlier ARM had the same
  signature, and one with ``e2`` before ``c`` is matched against the arm in force at its ``e2``. A write to
  any ``KEY`` register cancels the arm. A PUT whose ``e2`` is the edge of a write that cancels the arm (a ``KEY``
  write or ``FILTER_CLEAR``) still sets ``armed_put`` and replies with ``ARMED_MATCH``. ``armed_put`` is cleared
  only by ARM and by reset, and only a PUT that finds the insertion armed sets it.

COMMIT at ``c``
  If ``armed`` is 0 the commit is refused at once with result ``NOT_ARMED``. Otherwise the lookup slot ``s`` is the
  first edge from ``c+1`` on at which no request is at ``e2``. The key store reads the key's set at ``s`` and picks
  the way at ``s+1``: the hit way, else an invalid way (way 0 first), else the victim. The way is chosen from the
  valid, key and victim bits as they stand after edge ``s``, so a change at ``s`` is seen and one at ``s+1`` is not.
  The write slot ``t`` is the first edge from ``s+2`` on at which no request is at ``e2``. In the cycle before ``t``
  the commit is refused with ``ARMED_PUT`` if ``armed_put`` is set, else with ``FILTER`` if the armed signature is
  in the filter, else with ``OVERFLOW`` if the overflow flag is set. Otherwise at ``t`` the key and length are
  written to the chosen way, its valid bit is set and the victim bit points to the other way, and at ``t+1`` the
  value is written. The result is recorded in ``INSERT_STATUS`` at ``t``, and the write response is returned after
  it. A commit clears ``armed`` at ``t`` whatever its result, so a PUT to the key that reads between ``c+1`` and
  ``t-1`` still sets ``armed_put``.

Requests whose ``e2`` is at or before ``t-1`` see the old key, valid bit, length and value of that way. Requests
whose ``e2`` is ``t+1`` or later see the new ones. A PUT to the committed key with ``e2`` at or before ``t-1`` and at
or after ``c+1`` refuses the commit through ``armed_put``. A PUT with ``e2`` at ``t+1`` or later hits the new entry
and invalidates it.

At edge ``t`` an install wins over a GET hit's victim update and over a PUT clear of the same way.

Guarantee
  A GET answered from the cache returns the value that the server holds for its key once the server has applied
  every PUT to that key that reached READ before the GET. This holds when the CPU follows the protocol: ARM after
  its last ``KEY`` write, then fetch the value with a GET through the pipeline after the ARM response, then COMMIT
  with that value. It rests on one assumption, that the path from the switch to the server keeps order. Two
  conditions of the system are taken as given: only a PUT or a DELETE changes a value at the server, and every
  request for a key passes through the pipeline whose cache may hold that key.

Note that no request can be at ``e4`` on a write slot ``t``, because it would have read at ``t-2`` and left
``t-1`` free for the slot. The install-wins rule at ``t`` and the ``e4`` half of the suppression rule therefore
never arise from the request port. They are kept because they decide the design's behaviour if the slot rule is
ever relaxed.

Count-min sketch
----------------

Row ``r`` uses its 9-bit index: bits 8:2 select one of 128 words and bits 1:0 select one of four counters in the
word.

.. list-table::
   :header-rows: 1

   * - Word bits
     - Field
   * - 14:0
     - counter 0
   * - 29:15
     - counter 1
   * - 44:30
     - counter 2
   * - 59:45
     - counter 3
   * - 63:60
     - epoch

A GET, PUT or DELETE sampled at ``n`` updates one counter in each row at ``e4``. Let ``E`` be the value of
``EPOCH`` after edge ``n+3``. The word is cleared to zero counters before the increment when its epoch field differs
from ``E``, or when a reset or an advance to epoch 0 took place at an edge from the word's last write up to ``n+3``,
inclusive. An advance to epoch 0 on the same edge as a write therefore counts as after that write. The selected
counter is then incremented, saturating at 32767, and the word is written back with epoch ``E``. A read of a word two
cycles behind a write to it returns the written word.

The epoch starts at 0 after reset. When ``EPOCH_PERIOD`` is written with ``P`` at edge ``c``, the epoch advances
by one, modulo 16, at edges ``c + P``, ``c + 2P`` and so on. ``P`` = 0 stops the advance. An advance that was
due at ``c`` under the old period still takes place at ``c``.

Reports
-------

A GET, PUT or DELETE that did not hit is a report candidate when all of these hold, for ``T`` the value of
``THRESHOLD`` after edge ``n+4``:

- ``T`` is not zero.
- Every one of its four updated counters is at least ``T``, that is ``estimate >= T``.
- Its signature is not in the reported-signature table as it stands before edge ``n+5``.
- The table has a free entry, or the minimum of its four counters before the increment (after any clear) was below
  ``T``. The second case lets a key that crosses the threshold be reported with the table full, once per epoch.

A candidate is pushed into the queue at ``e5`` if the queue holds fewer than eight reports before that edge. The
report on ``rpt_data`` is not counted, and a report that leaves the queue at that edge makes no room. A pushed
candidate enters its signature in the table if the table has a free entry and no epoch advance happens at ``e5``. A
candidate that finds the queue full is dropped, counted in ``REPORT_DROPS``, and does not enter the table. The table
holds 32 signatures and is cleared at every epoch advance and by reset. A clear wins over an insertion at the same
edge.

The output register takes the oldest queued report at every edge where it is empty or its report is taken, so a
report pushed at ``e5`` into an empty queue is on ``rpt_data`` from edge ``e6`` on. At most nine reports wait: eight
in the queue and one on ``rpt_data``.

Status flags
------------

``STATUS.SPACING_ERROR`` (bit 0) and ``STATUS.REPORT_DROPPED`` (bit 2) are sticky flags, cleared by a write of 1 to
their bit and by ``rst_n``. A write clears a flag only when byte strobe 0 is 1; a write of 0 to a bit, or a write with
byte strobe 0 at 0, leaves it as it is. The two bits are independent: a write of 1 to one bit leaves the other.

``REPORT_DROPPED`` is set by every report candidate that finds the queue full, that is by every candidate counted in
``REPORT_DROPS`` (section Reports). For a candidate dropped at ``e5`` of its request, a read performed at edge ``c``
returns bit 2 as 1 when ``c >= e6`` of that request and no clearing write was performed at an edge ``w`` with
``e6 < w < c``. A read performed at ``c = e6`` therefore sees the drop, as ``REPORT_DROPS`` counts it at the same
edge, and a read at ``c = e5`` does not.

A clearing write performed at ``w`` clears the flag at ``w``, unless a candidate has ``e6 = w``: such a drop leaves
the flag set (the set wins), so that no counted drop goes unflagged. A read performed after ``w`` then returns 0 for
bit 2 until the next drop, which it sees from that drop's ``e6`` on.

``SPACING_ERROR`` works the other way round at the edge of a clearing write: a request dropped for spacing whose drop
would set the flag at the edge of the clearing write is counted in ``DROPPED`` but leaves the flag clear (the clear
wins). A read returns bit 0 as 1 from edge ``n+1`` of a request dropped at ``n``, the edge at which ``DROPPED``
counts it.

``rst_n`` clears both flags with every register of the map (section Resets); a read performed after the reset
returns 0 for both bits until the next drop. A drop pulse that is under way when ``rst_n`` falls may be counted and
flagged before the reset clears both.

Releases 1.0 to 1.2 have no bit 2: it reads 0 and a write of 1 to it does nothing. ``ID`` reads 0x484B4311 in
releases 1.1 and 1.2.

Register access timing
----------------------

The slave handles one access at a time. ``s_axi_awready`` and ``s_axi_wready`` are 1 together for one cycle, and
only when both valid signals are 1, so the address and data of a write are taken at the same ``s_axi_aclk`` edge
``a``. A read is taken likewise with ``s_axi_arready``. When a write and a read wait together, the one that was not
served last goes first. A write goes first after an AXI reset, and a core reset leaves the order as it was.

The core performs an access taken at ``a`` at edge ``c = a + 1`` (one ``clk`` period later). A write takes effect at
``c``. A read performed at ``c`` returns each register as it stood before edge ``c``, so a count or epoch advance at
``c`` is not seen. ``STATUS`` bits 0 and 2 also show a drop from the edge at which it is counted. The response
follows on a later ``s_axi_aclk`` edge with ``OKAY``, or ``SLVERR`` for an address that is not in the register map.
``s_axi_rdata`` is zero with every ``SLVERR`` response. A COMMIT is answered after its write slot ``t`` or its
refusal.

The byte strobes apply to every writable register. A write with all strobes zero changes no register and does not
restart the epoch timer. At ``KEY0`` to ``KEY3`` it still cancels the arm, and at any other address it has no
effect.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 4 ``clk`` edges
     - Every core register, the pipeline, the valid bits, the filter, the armed state, the report queue and table,
       ``seq``, the epoch and its timer, and every register of the map. Every sketch word becomes stale.
   * - ``s_axi_aresetn``
     - 2 ``s_axi_aclk`` edges
     - The AXI slave and any response in flight

The SRAM contents are not cleared. The valid bits and the stale state make them harmless.

- While ``rst_n`` is low no request is taken, ``rsp_valid`` and ``rpt_valid`` are 0, requests in flight give no
  reply and queued reports are lost. The first request sampled with ``rst_n`` high is handled normally.
- The slave raises no ready signal while ``s_axi_aresetn`` is low or while it sees the core in reset. Its ready
  signals are registered on ``s_axi_aclk`` and raised at the ``s_axi_aclk`` edge before the transfer, so a
  transfer at edge ``a`` is taken only when ``rst_n`` was high at edges ``a - 3`` and ``a - 2``. A master simply
  waits for the ready signals. After a core reset the first transfer is taken at the fourth ``clk`` edge with
  ``rst_n`` high or later.
- A core reset that starts at ``a - 1`` or at ``a`` itself does not stop a transfer at ``a``. A ready signal must
  be settled at the port one ``clk`` period before the edge that it serves (the AXI output budget of 941 ps), so it
  comes from a register loaded at ``a - 2``, which sees ``rst_n`` only up to that edge. The handshake was offered
  before the reset could be seen, so the reset ends it. The transfer is answered ``SLVERR`` and never performed,
  and when ``rst_n`` was low at ``a - 1`` the response is given from edge ``a`` on.
- Releases 1.0 to 1.3, and release 1.4's layout before its core reset term, raise their ready signals from the
  core's state alone, so a core reset that starts at ``a - 2`` does not stop a transfer at ``a`` there either.
- An access taken at ``a`` is performed at ``c`` when ``rst_n`` was high at edge ``a - 1`` and is high at ``c``.
  Otherwise it is answered ``SLVERR`` and never performed. The response of a performed access is ``OKAY`` (or
  ``SLVERR`` for an unmapped address) when the core finished it before the core reset, and ``SLVERR`` otherwise. A
  COMMIT waiting for its slot when ``rst_n`` falls is abandoned and answered with ``SLVERR``.
- When ``s_axi_aresetn`` falls, a response not yet given is dropped. A write taken before it is still performed at
  ``c`` if ``rst_n`` is high there, and a COMMIT in progress still completes. The core gives no acknowledge to an
  access whose request it has seen withdrawn, and it performs no new access before a COMMIT in progress completes,
  so a new access after the AXI reset is never answered for an old one.

Register map
------------

Registers are 32 bits wide at word-aligned byte addresses. Address bits 1:0 are ignored. Any address not listed
answers ``SLVERR``. Bits outside the listed fields read 0 and ignore writes, and a write to a read-only register is
answered ``OKAY`` and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x484B4331
     - [31:8] 0x484B43 (``HKC`` in ASCII), [7:4] minor release (3), [3:0] major release (1)
   * - 0x004
     - ``PARAMS``
     - RO
     - see fields
     - [7:0] ``FILTER_ENTRIES``, [11:8] latency (6), [19:12] report queue depth (8), [27:20] reported table
       entries (32)
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``SPACING_ERROR`` (sticky, write 1 to clear), [1] ``FILTER_OVERFLOW``, [2] ``REPORT_DROPPED`` (sticky,
       write 1 to clear), [14:8] filter entries in use
   * - 0x00C
     - ``CONTROL``
     - WO
     - 0
     - [0] ``STAT_CLEAR``: writing 1 clears every statistics counter. Reads 0.
   * - 0x010
     - ``THRESHOLD``
     - RW
     - 0
     - [14:0] report threshold, 0 disables reports
   * - 0x014
     - ``EPOCH_PERIOD``
     - RW
     - 0
     - [31:0] ``clk`` cycles per epoch, 0 stops the epoch
   * - 0x018
     - ``EPOCH``
     - RO
     - 0
     - [3:0] current epoch
   * - 0x020 to 0x02C
     - ``KEY0`` to ``KEY3``
     - RW
     - 0
     - Insertion key, ``KEY0`` = ``key[31:0]``, ``KEY3`` = ``key[127:96]``. A write cancels the arm.
   * - 0x030
     - ``LENGTH``
     - RW
     - 63
     - [5:0] value length minus one
   * - 0x034
     - ``COMMAND``
     - WO
     - 0
     - [0] ``ARM``, [1] ``COMMIT``, [2] ``FILTER_CLEAR``. Only the highest set bit of the three in priority
       ``FILTER_CLEAR``, ``ARM``, ``COMMIT`` acts. Reads 0.
   * - 0x038
     - ``INSERT_STATUS``
     - RO
     - 0
     - [0] ``ARMED``, [1] ``ARMED_PUT``, [6:4] ``RESULT`` of the last commit (0 none, 1 ``INSTALLED``,
       2 ``ARMED_PUT``, 3 ``FILTER``, 4 ``OVERFLOW``, 5 ``NOT_ARMED``), [8] way, [23:16] set of the last installed
       commit
   * - 0x040 to 0x07C
     - ``VALUE0`` to ``VALUE15``
     - RW
     - 0
     - Insertion value, ``VALUEi`` = ``value[32i+31:32i]``
   * - 0x100 to 0x154
     - Statistics
     - RW
     - 0
     - Eleven 48-bit counters, below

Each counter has a low word at its address (bits 31:0) and a high word four bytes above it (bits 47:32 in bits
15:0). Reading a low word also copies that counter's bits 47:32 into a snapshot register, and reading any high word
returns the snapshot, so a low read followed by a high read gives one consistent 48-bit value. Writing a low or high
word sets those bits of the counter, which lets a test start a counter near a carry. A write with any strobe set to
either word of a counter discards a count of that counter at the same edge, and ``STAT_CLEAR`` wins over both.
Counters wrap at 2^48.

.. list-table::
   :header-rows: 1

   * - Low word
     - Counter
     - Counts
   * - 0x100
     - ``REQUESTS``
     - accepted requests
   * - 0x108
     - ``GET_HITS``
     - GET hits
   * - 0x110
     - ``GET_MISSES``
     - GETs forwarded
   * - 0x118
     - ``PUTS``
     - PUTs and DELETEs
   * - 0x120
     - ``PUT_HITS``
     - PUT and DELETE hits (invalidations)
   * - 0x128
     - ``OTHERS``
     - requests with ``op`` 0
   * - 0x130
     - ``DROPPED``
     - requests dropped for spacing
   * - 0x138
     - ``REPORTS``
     - reports pushed
   * - 0x140
     - ``REPORT_DROPS``
     - report candidates dropped
   * - 0x148
     - ``COMMITS``
     - commits installed
   * - 0x150
     - ``REFUSALS``
     - commits refused, ``NOT_ARMED`` included

A request sampled at ``n`` is counted at ``e5`` in ``REQUESTS``, ``GET_HITS``, ``GET_MISSES``, ``PUTS``,
``PUT_HITS`` and ``OTHERS``, and at ``e6`` in ``REPORTS`` or ``REPORT_DROPS``. A request dropped for spacing at
``n`` is counted in ``DROPPED`` at ``n+1``. A commit is counted in ``COMMITS`` or ``REFUSALS`` one edge after
``INSERT_STATUS`` records its result.

Scan shift
----------

With ``scan_en`` at 1 every flip-flop shifts along its chain at up to 100 MHz, and every clock gate is open. The SRAMs
may be written with arbitrary data while shifting. Functional state is lost, so both resets must be applied after a
scan test and before traffic.
