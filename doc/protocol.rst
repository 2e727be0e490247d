Host protocol
=============

The host controls the board over UDP through the bridge, which executes one
request at a time on the register bus and streams capture readout. Because
UDP loses, duplicates and reorders frames, and because either end can be
reset at any time, every request belongs to a session. A session is opened by
the host and numbered by the bridge. Inside a session the requests carry
consecutive sequence numbers, and the bridge executes each number once and in
order. A repeated number gets the stored response again instead of a second
execution. The rules below are the ones that the two Murphi models under
``verif/murphi`` check, and ``make model`` runs them.

Sessions
--------

A session starts when the host sends an open carrying a nonce, a random value
that it has never used before. The bridge answers with its epoch, a counter
that identifies the session at the bridge and that every later request and
response carries. The first request of a session has sequence number 1.

For example, a host that writes two registers sends:

.. list-table::
   :header-rows: 1

   * - Host sends
     - Bridge answers
   * - open, nonce N
     - open reply, nonce N, epoch E
   * - write, epoch E, number 1
     - reply, epoch E, number 1
   * - write, epoch E, number 2
     - reply, epoch E, number 2

If the reply to number 2 is lost, the host sends number 2 again and the
bridge answers with the stored reply without writing the register a second
time.

Messages
--------

.. list-table::
   :header-rows: 1

   * - Message
     - Direction
     - Fields
   * - open
     - host to bridge
     - nonce
   * - write (register or bulk)
     - host to bridge
     - epoch, number, data
   * - readout
     - host to bridge
     - epoch, number, first and last packet
   * - open reply
     - bridge to host
     - nonce, epoch
   * - reply
     - bridge to host
     - epoch, number, kind of request, result
   * - reject, stale epoch
     - bridge to host
     - epoch and number of the request
   * - reject, wrong number
     - bridge to host
     - epoch and number of the request
   * - readout packet
     - bridge to host
     - epoch, number of the readout request, packet index, data

The models assume that neither the epoch nor the sequence number wraps while a
message that carries it can still be in flight. We take 32 bits for both and a
64-bit random nonce, so neither wraps in practice. The host opens a new
session before its sequence number would wrap.

Bridge rules
------------

The bridge keeps one set of protocol tables: the epoch, whether a session is
open, the session's nonce, the expected number, the cached response of the
last executed request, and the readout position. It answers every request it
receives and drops none.

.. list-table::
   :header-rows: 1

   * - Request
     - Condition
     - Action
   * - open
     - a session is open and the nonce equals the session's nonce
     - send the open reply again, change nothing
   * - open
     - any other case
     - advance the epoch, store the nonce, set the expected number to 1, clear the cached response, stop any readout, send the open reply
   * - write or readout
     - no session is open, or the epoch differs from the bridge's epoch
     - reject for a stale epoch
   * - write or readout
     - the number equals the number of the cached response
     - send the cached response again, do not execute
   * - write or readout
     - the number equals the expected number
     - execute, store the response as the cached one, advance the expected number, send the response
   * - write or readout
     - any other number
     - reject for a wrong number

A reset of the bridge advances the epoch and closes the session, so every
request in flight from before the reset is rejected for a stale epoch. A PLL0
lock loss resets the bridge in the same way. The epoch register has no reset,
so only configuration of the device clears it. We assume that no frame survives a
reconfiguration of the device or a power cycle of the board.

Malformed requests
~~~~~~~~~~~~~~~~~~

The rules above take well-formed requests. The bridge gives no answer to a
datagram shorter than the 16-byte header, or with another magic or version.
A request with a good header but an unknown kind, a count out of range, a
length that does not match the count, an unaligned address or a bad readout
range gets a 16-byte response with status 4, the request's kind + 0x80, its
number and the bridge's epoch, and count 0. Neither changes a table, so the
expected number and the cached response stay as they were, and neither feeds
the host watchdog. Both are counted in ``REJECTED_MALFORMED``. To the session a
malformed request is the same as a lost one, so the models leave it out. A
host that receives status 4 for its outstanding request has built it wrongly,
and it sends its next request with the same number.

Host rules
----------

The host keeps one request outstanding. It retransmits the open or the
outstanding request when no answer comes, with the same nonce or the same
epoch, number and data.

.. list-table::
   :header-rows: 1

   * - Host receives
     - Action
   * - open reply whose nonce is the host's and while the host is opening
     - the session is open with the reply's epoch
   * - any other open reply
     - drop
   * - anything else while opening, or with an epoch that is not the session's
     - drop
   * - reply to the outstanding request
     - the request is complete. The kind and the result must match the request
   * - reject for a stale epoch of the outstanding request
     - open a new session with a new nonce
   * - reject for a wrong number of the outstanding request
     - error, the rules cannot produce it
   * - reply or reject for an earlier number of the session
     - drop
   * - anything for a number the host has not yet sent in this session
     - error, the rules cannot produce it
   * - packet of the latest readout of the session
     - keep it at its index. The index must lie in the requested range
   * - packet of an earlier readout of the session
     - drop

Every open carries a new nonce. Only the retransmission of an open that has
not been answered repeats one.

Readout
-------

A readout request names a range of packets. The bridge executes it by sending
its reply and then streaming the packets, numbered by index and marked with
the epoch and the number of the readout request. The stream runs in the
background, so the next requests of the session are served between two
packets. A later readout request replaces the stream, and a new session or a
reset stops it. A repeated readout request gets its cached reply and does not
restart the stream. The host asks for lost packets with a new readout request
for the missing range.

Resets and lost replies
-----------------------

A request whose reply was lost when the bridge reset may or may not have
executed. The host can repeat it in the new session only if it is idempotent
(a register write). Before it repeats any other request (a commit or a clear
of the trip) it must read back the state that the request changes.

Bridge pipeline
---------------

The bridge runs requests through three stages in clk_sys. Parse reads the
protocol tables and decides what the request does. The tables are written only
when the request completes, so a request can be decided before the one ahead
of it has written its result.

.. list-table::
   :header-rows: 1

   * - Stage
     - Holds
     - Work
   * - parse
     - the request at the head of the receive FIFO
     - classifies it against the tables, forms its response and the table values that it will write
   * - execute
     - one request
     - performs the register bus access of an executed write and waits for its acknowledge. Every other request passes in one cycle
   * - response
     - one request
     - waits for the transmitter, sends the response and writes the tables in the cycle of the grant

Four rules keep the stages consistent:

1. Parse holds its request while execute holds one.
2. Parse reads the tables through a bypass from the response stage. When the
   response stage holds a request, parse sees the table values that this
   request will write.
3. Execute starts a bus access only when the bus crossing has no access in
   flight, including one left over from before a bridge reset.
4. At a frame boundary the transmitter is granted to the response stage ahead
   of the readout streamer. The tables and the readout position are written
   only in the cycle of a grant, so the two writers never meet.

With rules 1 and 2 a request that enters parse right behind another sees the
state that the earlier request will leave, whether that request still waits
for the transmitter or not. Rule 3 covers the crossing into the register
domain, which the bridge reset does not clear. An access that was handed to
the crossing before the reset completes in clk_sol with its response dropped,
and the next write waits for it. The model also lets the far side drop the
access, so the rule holds either way. Rule 4 bounds the wait of a response to one readout
packet, which is what keeps live writes moving during a long readout.

In the built bridge, writes to regions 1 to 3 are posted: the crossing
acknowledges a write as soon as it is queued, so an acknowledged write may
still be on its way into clk_sol. Rule 3 is kept by a fence. Every executed
register read, register write, bulk write and commit begins with a read of
``POSTED_STATUS``, which is answered only when every posted write has run,
including those of a request that a reset cut off, and whose result the
bridge discards. Every one of these requests except the commit also ends with
a ``POSTED_STATUS`` read, which gives the first write of the request that
failed after it had been acknowledged, and the response then carries
status 3 with that write's index. The region 4 crossing keeps its request and
acknowledge toggles and takes no new access until the one in flight has
completed. In Case 6 below the access for D1 therefore completes before the
first access of the new session starts, whichever crossing it went to.

Models
------

.. list-table::
   :header-rows: 1

   * - Model
     - File
     - Checks
   * - messages
     - ``verif/murphi/messages.m``
     - one host and one bridge over a network that loses, duplicates and reorders frames, with resets of either end and readout
   * - pipeline
     - ``verif/murphi/pipeline.m``
     - the bridge pipeline cycle by cycle, fed with any request at any time, against the bridge rules applied one request at a time

The messages model checks these properties:

* each request executes at most once in its session and in order of its number
  (a ghost records the session and the number executed last),
* no request of an older session executes after the bridge has answered the
  open of a newer one,
* every reply that the host accepts matches the request that it sent, in kind
  and data,
* every readout packet that the host keeps lies in the range it asked for and
  carries the capture data of its index,
* every message that the host does not expect and that the rules do not drop
  is an error,
* from every state the host can still finish its work (one write and a
  readout of two packets) by retrying, which is the deadlock check.

The pipeline model checks these properties:

* one request at a time owns the register bus,
* parse classifies every request the way the bridge rules do when applied in
  arrival order, and every response equals the response of those rules,
* when the pipeline is empty the tables equal those of the bridge rules,
* readout packets belong to the readout whose reply the host received last,
  go out in index order, and never carry an older session's epoch,
* no packet is granted the transmitter while a response waits,
* from every state the pipeline can drain, which is the deadlock check.

Both models rename values to keep the state space small. The messages model
renames nonces and epochs in order of first appearance after every step,
because only their equality matters. A value that appears nowhere in the state
then stands for one never used. The pipeline model rotates epochs and numbers
so that the current epoch and the expected number are zero.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The messages model holds two frames in flight toward the bridge and one
toward the host. Two are needed toward the bridge for a late open and a late
request to meet. Reordering toward the host is only seen as loss followed by a
retransmission. Each end resets at most once per run. A session uses numbers 1
to 3, after which the host opens a new session. The readout has two packets
and the write data is one bit. The host watchdog, timeouts as time, frame
formats and checksums, coefficient write rules, several hosts and capture
overwrite during readout are not modelled. A corrupted frame is dropped
before the bridge, so it counts as a loss.

The pipeline model uses sequence numbers modulo 3, which is the smallest count
that tells the repeated, the expected and a wrong number apart, and epochs
modulo 2. The receive FIFO is the parse register alone. A frame on the
transmitter ends in any later cycle, capture data is ready in any cycle, and
the bus acknowledge comes after any number of cycles. A readout always covers
packets 0 and 1. The bridge resets at most once per run. Bus errors, a
register domain in reset and the clock crossings' own timing are not
modelled.

Decisions
---------

The architecture (section Host protocol and capture) leaves these points
open, and the models fix them:

* An open repeating the session's nonce gets the cached open reply and changes
  nothing, and an open with any other nonce starts a new session with a new
  epoch. Without this a late copy of an open replays a request (case 1).
* Every open carries a new nonce, so a host that reopens before its numbers
  wrap starts a new session instead of getting the cached open reply
  (case 3).
* The first request of a session has number 1.
* A reject echoes the epoch and number of the request, so the host can match
  it to its outstanding request.
* The host drops replies, rejects and packets of other sessions and of earlier
  numbers. Anything else that it does not expect is an error.
* The readout reply goes out before the first packet, a repeated readout
  request does not restart the stream, and a new readout replaces it.
* The epoch survives a reset of the network domain and advances on it.
* After a bridge reset, requests with an unknown outcome are repeated only if
  they are idempotent.
* The pipeline decides at parse through a bypass from the response stage,
  stalls parse behind execute, waits for a bus access orphaned by a reset, and
  gives the response stage priority on the transmitter.

Counterexamples
---------------

Each case below was found by a model run of a variant without one of the
rules above. ``make model-flaw`` runs the variants and fails unless each one
fails with its message. Each case is also listed in
``tests/cases/protocol_counterexamples.json`` as a test for the bridge. In the
tables, N names a nonce that the test picks, E an epoch taken from the first
reply that carries it, and D a data value. Different names stand for
different values.

Case 1, late copy of an open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the messages model without the open rule (run ``flaw-open-duplicate``,
"request executed twice or out of order in one session"). The network
duplicates the open, and the host retransmits request 1 after its reply was
delayed.

.. list-table::
   :header-rows: 1

   * - Step
     - Host sends
     - Bridge answers
     - Without the rule
   * - 1
     - open N1
     - open reply N1, E1
     - same
   * - 2
     - write E1, 1, D1
     - reply E1, 1, D1, executed
     - same
   * - 3
     - open N1 (late copy)
     - open reply N1, E1, expected number stays 2
     - expected number set to 1
   * - 4
     - write E1, 1, D1 (retransmission)
     - cached reply E1, 1, D1, not executed
     - executed a second time
   * - 5
     - write E1, 2, D2
     - reply E1, 2, D2, executed
     - rejected for a wrong number

Case 2, late request after a host restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the messages model without the open rule (run ``flaw-open-reset``,
"request of an older session executed after a newer open was answered"). The
host restarts while its first write is still in the network. Without the rule
the new session keeps epoch E1, so the host's own first write of step 4
carries E1 too.

.. list-table::
   :header-rows: 1

   * - Step
     - Host sends
     - Bridge answers
     - Without the rule
   * - 1
     - open N1
     - open reply N1, E1
     - same
   * - 2
     - open N2 (host restarted)
     - open reply N2, E2
     - open reply N2, E1
   * - 3
     - write E1, 1, D1 (delayed from before the restart)
     - reject, stale epoch, E1, 1
     - executed as request 1 of the new session
   * - 4
     - write E2, 1, D2
     - reply E2, 1, D2, executed
     - the host's write E1, 1, D2 gets the cached reply with D1 and is not executed

Case 3, reopen with the session's own nonce
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the messages model with a host that reopens with its current nonce
when its numbers run out (run ``flaw-reopen-same-nonce``, "host got a response
to a number it never sent"). The bridge answers the open from its cache, so
the old session and its readout go on, while the host counts from 1 again.
The fix is on the host side. The bridge test checks the cached open.

.. list-table::
   :header-rows: 1

   * - Step
     - Host sends
     - Bridge answers
   * - 1
     - open N1
     - open reply N1, E1
   * - 2
     - write E1, 1, D1
     - reply E1, 1, D1
   * - 3
     - readout E1, 2, packets 0 to 1
     - reply E1, 2, then packets E1, 2, 0 and E1, 2, 1
   * - 4
     - readout E1, 3, packets 0 to 1
     - reply E1, 3, then packets E1, 3, 0 and E1, 3, 1
   * - 5
     - open N1 (right after step 4)
     - open reply N1, E1, the readout of step 4 goes on
   * - 6
     - write E1, 1, D2
     - reject, wrong number, E1, 1, not executed
   * - 7
     - open N2
     - open reply N2, E2, no further packets of E1

Case 4, repeated request behind a waiting response
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model without the bypass (runs ``flaw-no-bypass`` and
``flaw-no-bypass-write``, "parse classified a request differently from the
message rules"). The reply to a write waits in the response stage because the
transmitter is busy, and a copy of the write enters parse. Parse reads the
tables, which still expect the write's number, and executes the copy. The
first run feeds the pipeline any frame and finds the same hazard with a copy
of an open instead. That copy writes the same values as the original and
leaves no trace on the wire, but a write reaches the register bus twice. The
second run limits the frames to those a host can form and finds the write.

.. list-table::
   :header-rows: 1

   * - Step
     - Host sends
     - Bridge answers
     - Without the bypass
   * - 1
     - open N1
     - open reply N1, E1
     - same
   * - 2
     - readout E1, 1, packets 0 to 1
     - reply E1, 1, then the packets
     - same
   * - 3
     - write E1, 2, D1, while a packet is being transmitted
     - one bus access, reply E1, 2, D1 after that packet
     - same
   * - 4
     - write E1, 2, D1 (copy), while the reply of step 3 still waits
     - cached reply E1, 2, D1, no bus access
     - a second bus access, reply E1, 2, D1

The model run keeps the transmitter busy with the open reply instead of a
packet, which a testbench cannot arrange as easily.

Case 5, repeated request into execute
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model without the parse stall (runs
``flaw-no-parse-stall`` and ``flaw-no-parse-stall-write``, same message). The
copy is decided in the cycle in which the original moves from execute to
response, when neither the tables nor the bypass hold the original's result.
The first run finds it with a copy of an open, the second with a write.

.. list-table::
   :header-rows: 1

   * - Step
     - Host sends or event
     - Bridge answers
     - Without the stall
   * - 1
     - open N1
     - open reply N1, E1
     - same
   * - 2
     - write E1, 1, D1, with the bus acknowledge held back
     - bus access for D1 starts
     - same
   * - 3
     - write E1, 1, D1 (copy), while step 2 waits for its acknowledge
     - none yet
     - none yet
   * - 4
     - bus acknowledge released
     - reply E1, 1, D1, then the cached reply E1, 1, D1 for the copy, one bus access in all
     - a second bus access for the copy

Case 6, write after a reset with a bus access in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model without the bus wait (run ``flaw-no-bus-wait``,
"two requests own the register bus"). The bridge resets while a write waits
for its acknowledge, and the first write of the new session starts a second
access on the crossing.

.. list-table::
   :header-rows: 1

   * - Step
     - Host sends or event
     - Bridge answers
     - Without the wait
   * - 1
     - open N1
     - open reply N1, E1
     - same
   * - 2
     - write E1, 1, D1, with the bus acknowledge held back
     - bus access for D1 starts, no reply yet
     - same
   * - 3
     - reset of the network domain
     - none
     - none
   * - 4
     - open N2
     - open reply N2, E2
     - same
   * - 5
     - write E2, 1, D2
     - no bus access while the access for D1 is in flight
     - second access starts
   * - 6
     - bus acknowledge released
     - access for D1 completes, then the access for D2 and reply E2, 1, D2
     - two accesses have shared the crossing, the outcome is undefined

Runs
----

``make model`` generates each verifier with ``rumur --deadlock-detection off
--threads 2``, compiles it with ``cc -O2 -mcx16`` and runs it under
``timeout 300``. A run fails on any error, on a cover that was never hit, and
on a timeout. Deadlock detection is off because a host that has finished its
work is a legal end state. The liveness properties check progress instead.

.. list-table::
   :header-rows: 1

   * - Model
     - State
     - States
     - Rules fired
     - Time
   * - messages
     - 215 bits
     - 852,227
     - 7,712,097
     - 104 s
   * - pipeline
     - 200 bits
     - 1,061,958
     - 5,252,780
     - 66 s

About two thirds of each run is the liveness check. ``make model-flaw`` runs
the eight variants behind the counterexamples single-threaded and takes about
a minute and a half, most of it compiling. ``make model-mutants`` plants one
error for each remaining check (a reply with the wrong data, a stream started
at the wrong packet, a host that never retransmits, a bus access orphaned for
good and eleven more) and fails unless each one is caught. It takes about six
minutes, of which the two liveness mutants take 84 s and 119 s.
