Protocol models
===============

The insertion and invalidation protocol of the cache is checked in two Murphi models before its RTL is
written. They are checked with Rumur, and ``make model`` builds and runs both into ``build/model/``. The
models take the protocol of the specification as given. Where it left something open, the choice made is
listed under decisions below.

Guarantee checked
-----------------

Requests are ordered by their READ edge, and the path from the switch to the server keeps that order. A GET
answered from the cache returns the value that the server holds for the key once it has applied every PUT
to that key that reached READ before the GET. The reply can therefore be ahead of the server, but it is
never behind it. A commit installs a value only if no PUT to its key reached READ between the fetch and
the write slot t, so the installed value is the one that the server will hold after every PUT read before t.

Both models check four properties:

- data: every GET hit, the CPU fetch included, returns the value above, and every accepted commit installs
  the current value of its key,
- ownership: at most one valid way holds a key, and a PUT clears only a way that holds its own key,
- order: the server applies the PUTs of a key in order and answers every forwarded GET with the value
  expected at its READ (message model),
- progress: every commit ends (a bound of 8 edges in the pipeline model, a liveness property in the
  message model, which also requires that the CPU can always return to idle).

Message model
-------------

``model/messages.m`` has the cache, the insertion engine, an ordered queue to the server, the server and
the CPU. A GET or PUT is one atomic step at its READ edge, because bypass 1 and the two-edge request spacing
put every later lookup after the clear of the PUT before it. The clear of a PUT hit (with its filter entry)
is a separate step that may land after one step of the commit engine, either the lookup or the write, as
happens in the pipeline. The CPU arms a key, fetches it through the cache, commits, and may clear the
filter at any time outside a commit. A fetch answer or write response that the CPU is not waiting for, a
second response, or a COMMIT while the engine is busy stops the run with an error.

Size: 3 keys in one set of 2 ways, a filter of 2 entries, at most 2 PUTs per key, and 3 messages in the
server queue.

Pipeline model
--------------

``model/pipeline.m`` steps one clock edge per rule. It holds the valid bits, victim bit and stored key of
each way, the filter and its overflow flag, the armed state, armed-PUT flag and armed key, the commit
engine (waiting for s, the edge s+1, waiting for t, the value write at t+1), the request between READ and
VALUE, and the CPU. Each edge chooses one request arrival at READ (GET, PUT, the CPU fetch or none) and
one CPU register write (ARM with a key, FILTER_CLEAR, COMMIT or none). Only bypass 1, rule 2 and the
same-edge priorities are modelled.

Size: 3 keys in one set of 2 ways, which is the smallest case where a commit evicts a valid key, and a
filter of 2 entries, which is the smallest where it overflows.

Results
-------

Both models were run with 4 threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - messages
     - 1,407,971
     - 4,879,873
     - 12 s
     - no error, liveness proved
   * - pipeline
     - 10,379
     - 369,369
     - below 1 s
     - no error, every cover hit

The pipeline model's covers show that the interesting cases are reached: a commit evicting a valid key,
refusals for each of the armed-PUT flag, the filter and overflow, NOT_ARMED, an armed PUT reading on t-1,
a clear on a READ edge, and a clear suppressed by rule 2.

Rule switches
-------------

Each rule has a switch (a constant in the model). ``make -C model switches`` sets each one in a copy of its
model and requires the run to fail with the expected message, and ``make model`` runs it after the two
models. It was run, and every switch failed as listed. Each pipeline counterexample is kept as a directed
test in ``tests/cases/murphi_*.txt``.

.. list-table::
   :header-rows: 1

   * - switch
     - model
     - failure
     - test
   * - ``BUG_NO_READ_BYPASS``
     - both
     - GET two edges behind a PUT hit returns the old value
     - ``murphi_read_bypass.txt``
   * - ``BUG_NO_ARMED_PUT``
     - both
     - a PUT that misses after the ARM is not seen, and the fetched value is installed stale
     - ``murphi_armed_put_miss.txt``
   * - ``BUG_EARLY_DECISION``
     - pipeline
     - an armed PUT reading on t-1 is missed by a refusal taken after t-2
     - ``murphi_decision_edge.txt``
   * - ``BUG_DISARM_AT_COMMIT_WRITE``
     - pipeline
     - an armed PUT reading between the COMMIT write and t is missed
     - ``murphi_disarm_timing.txt``
   * - ``BUG_CLEAR_KEEPS_ARM``
     - both
     - a clear between the fetch and the commit lets a stale value in
     - ``murphi_clear_cancels_arm.txt``
   * - ``BUG_NO_CLEAR_SUPPRESS``
     - both
     - a PUT that read the evicted key at t-1 clears the new entry at t+1
     - ``murphi_commit_over_put_hit.txt``
   * - ``SERVER_REORDERS``
     - messages
     - the server answers a GET before an earlier PUT
     - none, the order is an assumption
   * - ``OTHER_OP_WRITES``
     - messages
     - a forwarded request other than a PUT changes a value and the cache keeps the old one
     - none, see open points
   * - ``CPU_FETCHES_BEFORE_ARM``
     - messages
     - a PUT between the fetch and the ARM is not seen, and the commit installs a stale value
     - none, a CPU rule

In ``BUG_CLEAR_KEEPS_ARM`` the clear still drops the armed-PUT flag. If the clear left both the arm and the
flag in place, the flag alone would refuse the commit.

Decisions
---------

- The arm is consumed at the write slot t, not at the COMMIT write, and a PUT sets the armed-PUT flag only
  while armed. Consuming it at the COMMIT write misses every armed PUT that reads from c+1 to t-1
  (``BUG_DISARM_AT_COMMIT_WRITE``). The specification must fix this edge.
- A filter entry written on the edge of a FILTER_CLEAR survives the clear. The opposite order was also run
  (10,379 states, no error), because the clear cancels the arm and any PUT before it is ahead of the next
  fetch.
- The filter is held as a set of signatures, since its entries are only emptied together, and signatures
  do not collide (a collision only adds refusals).
- Values are held as a current or stale flag against the server instead of 2-bit versions in the pipeline
  model. A PUT reading at READ makes every held copy of its key stale. This is exact for the checks and has
  no wrap-around. The first run, with 2-bit versions and a liveness property, took 23.6 million states and
  18 minutes, against 10,379 states now. The message model keeps versions, bounded to 2 PUTs per key.
- A stored key and value are undefined once their way is cleared, since nothing reads an invalid way.
- The fetch may be sampled before the ARM edge as long as its READ is after it, because READ is the
  ordering point.

Findings
--------

- No request can be at VALUE on the write slot t. It would have read at t-2, which leaves t-1 free and
  makes t-1 the write slot. The pipeline model asserts this. The priorities of the install over a PUT clear
  and over a victim update on edge t, and the VALUE-edge half of rule 2, are therefore never exercised.
  The RTL keeps them, and a testbench cannot reach them at the request port.
- With the filter check removed (``BUG_NO_FILTER_CHECK``) the pipeline model still passes (24,206 states),
  because every PUT that can make the fetched value stale reads after the ARM and sets the armed-PUT flag.
  The filter and overflow flag add refusals but are not needed for the guarantee under the CPU sequence
  above.

Release 1.1
-----------

Release 1.1 adds DELETE requests, which the block handles exactly as PUTs. A DELETE that hits clears the
key's valid bit before it is forwarded and enters the filter, and a DELETE of the armed key sets the
armed-PUT flag, whether it hits or not. To the protocol a DELETE is a PUT, so the models and their findings
stand for release 1.1 unchanged:

- In the message model a DELETE is a PUT whose new version at the server holds no value. The data property
  then requires that no GET hit returns the deleted value and that no commit of a value fetched before the
  DELETE is accepted.
- In the pipeline model a DELETE takes the PUT's paths through READ, the filter and the armed-PUT flag, and
  makes every held copy of its key stale, as a PUT does.

The results above are those of the models as written for release 1.0, which release 1.1 does not change.
Release 1.2 has release 1.1's RTL at a shorter period, so they stand for it too.
Release 1.0 forwarded a DELETE in the other op class with no lookup, which is the failure that
``OTHER_OP_WRITES`` shows: the server removes the value and the cache keeps answering with it.

What the models leave out
-------------------------

- Other sets: a request to another set only takes a READ slot, which the arrival choice already covers.
- Signature collisions, the sketch, reports, statistics, resets and the AXI4-Lite handshake.
- More than one pipeline. The guarantee needs every request to a key to pass through the cache that holds
  it.
- Requests of the other op class (``op`` 0), which are assumed not to change a value at the server
  (``OTHER_OP_WRITES`` shows the failure otherwise). A DELETE is taken as a PUT.
- Longer runs of PUTs than the bounds above, and filter sizes other than 2.

Open points
-----------

- The specification must give the edge at which a commit consumes the arm (t in these models).
- The CPU must fetch the value after the ARM, and after the last write to a KEY register.
- Requests of the other op class (``op`` 0 from release 1.1 on) are forwarded without invalidation, so any
  that change a value at the server break the guarantee.
