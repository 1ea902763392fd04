Register Protocol
=================

The management unit is reached over UDP. Every request is one datagram to UDP port 50000 that
carries one register access, and every answer is one datagram from port 50000 to the source
address and port of the request. The register protocol engine on mac_clk executes a request at
most once. A request names the session that it belongs to and a sequence number. The engine
keeps the answer to the last executed request and sends it again when that request is repeated,
and it refuses a request from any session other than the open one without executing it. A
client opens a session with a HELLO request, which executes nothing. A mac_clk reset closes the
session, so a request that was sent before the reset can never be executed after it.

Packet Formats
--------------

All fields are big-endian. A request is exactly 20 bytes long and is laid out as follows. Bytes
that follow the UDP datagram in the Ethernet frame are ignored.

========  ======  ============  =================================================================
Bytes     Width   Field         Content
========  ======  ============  =================================================================
0         8       opcode        request type (see the opcode table)
1         8       reserved      zero
2 to 3    16      session       session number from the HELLO answer, ignored by HELLO
4 to 5    16      sequence      client sequence number
6 to 7    16      reserved      zero
8 to 11   32      address       register byte address, ignored by HELLO
12 to 15  32      data          write data, ignored by READ and HELLO
16 to 19  32      mask          bits that RMW replaces, ignored by the other opcodes
========  ======  ============  =================================================================

An answer is 16 bytes long. Its layout is given below.

========  ======  ============  =================================================================
Bytes     Width   Field         Content
========  ======  ============  =================================================================
0         8       opcode        opcode of the request
1         8       status        result (see the status table)
2 to 3    16      session       open session of the engine, zero when none is open
4 to 5    16      sequence      sequence number of the request
6 to 7    16      reserved      zero
8 to 11   32      address       address of the request
12 to 15  32      data          result data of an OK answer as the opcode table gives it, and
                                  zero in every other answer, a BUS_ERROR answer included
                                  whatever the opcode
========  ======  ============  =================================================================

The opcodes and the data that their answers carry are listed below.

======  =======  ==============================================================================
Code    Name     Action and answer data
======  =======  ==============================================================================
0x01    READ     reads the register, the answer carries its value
0x02    WRITE    writes the data, the answer carries the data of the request
0x03    RMW      writes ``(old & ~mask) | (data & mask)``, the answer carries the old value
0x04    HELLO    opens a new session, the answer carries it in the session field
======  =======  ==============================================================================

The status codes are listed below. Only OK and BUS_ERROR mean that the request was executed.

======  ==============  ===========================================================================
Code    Name            Meaning
======  ==============  ===========================================================================
0x00    OK              executed, or a session opened
0x01    STALE_SESSION   refused without execution, the request is not from the open session
0x02    OUT_OF_ORDER    refused without execution, the sequence number is neither the stored one
                        nor the next
0x03    BUS_ERROR       executed, and the register bus answered with an error (unmapped address,
                        or the clk40 bridge with clk40 stopped or in reset)
0x04    BAD_REQUEST     refused without execution, unknown opcode or a reserved bit set
======  ==============  ===========================================================================

A datagram whose payload is not 20 bytes long is dropped without an answer.

Engine State
------------

The engine holds the registers below. Only the session register survives a mac_clk reset.

=================  =====  ========================================================================
Register           Bits   Content
=================  =====  ========================================================================
session            16     number of the open or last session, zero after configuration only
valid              1      a session is open and the stored answer is valid, cleared by reset
owner              48     IPv4 source address and UDP source port of the HELLO that opened it
stored sequence    16     sequence number of the last executed request or HELLO
stored answer      128    the 16 bytes sent for that request
reset pending      1      a self reset waits for its answer to leave the MAC
=================  =====  ========================================================================

Sessions
--------

A HELLO from any source opens a new session. The engine increments the session register,
skipping zero after 0xFFFF, records the source as the owner, stores the HELLO's sequence number
and answer and sets valid. The answer carries the new session number. A HELLO is never replayed,
so a repeated HELLO opens yet another session. For the same reason a client retries a HELLO with
a new sequence number, so that it can tell the answer to its last HELLO from a late one.

The session register has no reset except configuration, because a mac_clk reset must not bring
back a session number that was in use before it. After configuration no session is open, so every
request other than HELLO is refused, and the first HELLO opens session 1. Session numbers
therefore repeat after a power cycle or a reload of the image. A request sent before the power
cycle still cannot execute, because it would have to come from the source of a later HELLO with
the sequence number one above that HELLO, while a client takes its HELLO sequence numbers from
the same rising counter as its requests. A client picks a random start value for its sequence
counter, so that a restarted client on the same port does not repeat old numbers.

Replay Rule
-----------

Every request is checked in the order of the table below, and the first row that matches
decides. The comparison with the stored sequence number is modulo 2^16.

.. list-table::
   :header-rows: 1
   :widths: 22 30 22 26

   * - Request
     - Engine state
     - Action
     - Answer
   * - unknown opcode or a reserved bit set
     - any
     - none
     - BAD_REQUEST
   * - HELLO
     - any
     - open a new session
     - OK, new session
   * - READ, WRITE or RMW
     - valid clear
     - none
     - STALE_SESSION, session 0
   * - READ, WRITE or RMW
     - session or source is not the open session and its owner
     - none
     - STALE_SESSION, open session
   * - READ, WRITE or RMW
     - sequence equals stored sequence
     - none
     - stored answer, byte for byte
   * - READ, WRITE or RMW
     - sequence is stored sequence + 1
     - execute, store answer and sequence
     - OK or BUS_ERROR
   * - READ, WRITE or RMW
     - any other sequence number
     - none
     - OUT_OF_ORDER

Refusals are neither stored nor counted as executed, so they never move the stored sequence
number. A request from the owner is always either the stored one or the next one, because the
owner has only one request in flight. OUT_OF_ORDER therefore only answers old duplicates, which
the client drops.

Client Rules
------------

A client has one request in flight. It increments its sequence number for every new request and
every HELLO, and sends the next request only when the answer to the last one has been accepted
or the request has been given up. It accepts an answer whose sequence number and opcode are those
of its request in flight and drops every other answer. A client follows these rules:

* The retry timeout is longer than the round trip. A request is retried with the same bytes, a
  HELLO with a new sequence number.
* OK and BUS_ERROR answers carry the client's own session number.
* STALE_SESSION means that the outcome of the request is unknown, since an earlier copy may have
  been executed before a reset or a takeover. The client never resends that request. It opens a
  new session and reports the request as unknown, so that software can read the register back.
* After the OK answer to a write that sets the mac_clk bit of the domain reset register, the
  client opens a new session.
* OUT_OF_ORDER or BAD_REQUEST for the request in flight is a client fault.

An early retry is safe, because the engine treats it like a network duplicate.

Multiple Clients
----------------

The engine serves one owner at a time and keeps one stored answer. A HELLO from a second source
takes the session over. From then on every request of the former owner is refused with
STALE_SESSION and the open session number, and the former owner must send HELLO to take the
session back. Two clients that keep working take the session from each other in turn. Every
request is still executed at most once and no client accepts another client's answer, but each
takeover leaves the former owner with an unknown outcome. Management software therefore
funnels all accesses, monitoring included, through one client.

Requests of the owner are executed in the order of their sequence numbers.

Pipeline
--------

The engine is a pipeline of five stages on mac_clk. Their work and the tables that they read and
write are given below.

=======  ======================================================  =================================
Stage    Work                                                    Tables
=======  ======================================================  =================================
RX       takes the next request from the MAC receive FIFO        none
LK       compares opcode, session, source and sequence number    reads session, valid, owner,
         and picks the row of the replay rule                    stored sequence
EX       register bus access, or stored answer read, or next     reads session, stored answer,
         session number, and builds the answer                   sets reset pending
WB       writes the tables for HELLO and executed requests       writes session, owner, valid,
                                                                 stored sequence, stored answer
TX       hands the answer to the MAC                             none
=======  ======================================================  =================================

The pipeline has one interlock and no bypass. A request leaves LK only when EX and WB are empty
and no self reset is pending, so LK always sees the tables with every earlier request written
back. The RX stage is the request slot of the UDP stack, which LK empties when it takes the
request. The table compares of LK are registered, so LK issues only when neither its request nor
the tables changed on the cycle before. EX holds for as long as the register bus needs. Without
bus wait, LK issues one request every four cycles when the request before it writes the tables
(HELLO and every executed request), and every three cycles otherwise. A request frame with its
preamble and gap takes 86 byte times on the link (62 bytes of headers and payload, 4 of FCS and 20
of preamble and gap), which is 86 mac_clk cycles, so the engine keeps up with back-to-back
requests as long as a request spends at most 83 cycles in EX.
Beyond that the receive FIFO absorbs bursts, and a frame dropped by a full FIFO is handled as a
lost packet.

Reset Behaviour
---------------

A mac_clk reset (from the power-up sequencer, a loss of lock of the top PLL or the domain reset
register) clears valid, the owner, reset pending, the pipeline and the MAC FIFOs. The session
register keeps its value. A request executed before the reset keeps its effect, and its answer
may be lost. A register access that is waiting on the clk40 bridge when the reset arrives may or
may not have been performed, because the bridge is reset on both sides. Every request that
arrives after the reset is refused with STALE_SESSION and session 0 until a HELLO opens a new
session, and that session number differs from every one used since configuration until the
session register wraps.

For example, request 7 writes a register and is executed, and a reset removes its answer before
it leaves. The retry of request 7 is refused with STALE_SESSION and session 0. The client reports
the write as unknown, opens a new session with HELLO and reads the register back.

A WRITE or RMW that sets the mac_clk bit of the domain reset register is a self reset. It is
executed like any write and answered with OK, but the reset is held until the MAC reports the end
of the answer frame, or for at most 4,096 mac_clk cycles (32.8 µs) after EX, whichever is first.
Meanwhile LK takes no request, and the reset flushes whatever has arrived. The MAC sends only
minimum-size frames (answers and ARP replies, 84 byte times each with preamble and gap), so the
answer normally leaves within 168 cycles. The limit covers a transmit path that has stopped,
which is when a self reset is most often needed. The reset asserts before the client can have
received the answer and replied, so a retry of the self reset is refused and never resets the
domain a second time.

Model Check
-----------

The protocol was model-checked with Rumur before any RTL was written (``make model``, outside CI).
Two models were checked, each at the smallest size at which requests collide. Their sizes are
listed below. Both finish well inside the five-minute limit, and the model check run record keeps
their state counts and run times.

=================  =======  ===================================  ==================================
Model              Clients  Packets in flight                    Faults
=================  =======  ===================================  ==================================
Message model      2        2 requests and 2 answers, any order  one loss, one duplicate, one reset
Pipeline model     2        2 in the receive FIFO, 2 answers     one reset, two early retries, bus
                                                                 wait in any cycle
=================  =======  ===================================  ==================================

The message model holds the clients, the network and the engine. Each network direction holds two
packets in any order, and the faults are loss, duplication and a mac_clk reset at any point. The
engine takes one request at a time, executes it and holds the answer until the MAC sends it.
Client 1 writes twice, resets the engine's own domain and reads back. Client 2 opens its own
session and reads, which takes the session over. A client retries only when nothing of its own
is left in the network, as its timeout is longer than the round trip, and an early retry is
covered by network duplication. A message that a client does not expect in its state (an
OUT_OF_ORDER answer to its request in flight, an OK from another session, an answer to another
request) is an error.

The pipeline model holds the five stages cycle by cycle, with the tables above, the interlock, the
registered compares of LK and the held self reset, the receive FIFO of two requests and an in-order network of two answers.
A mac_clk reset can come in any cycle, so it hits every stage, and a reset during bus wait may
leave the write performed on the clk40 side. Early retries put a second copy of a request into the
pipeline behind the first.

Both models check the following:

* Every request is executed at most once, and the requests of a client execute in order.
* The stored answer belongs to the owner.
* A client accepts only the answer to its request in flight, and read data matches the last
  acknowledged write or a write whose outcome is unknown.
* Without a fault, every executed request is answered with OK.
* No state is stuck, and from every reachable state one is reachable in which all clients have
  finished. This is a Rumur liveness property, which checks reachability and not eventuality
  under fairness.

Since the faults are bounded, the network behaves once they are spent, so the liveness
property means that the clients finish when the network stops losing packets. Cover properties
show that the models reach a retry of an executed write refused after a reset, a takeover, an
OUT_OF_ORDER answer, a replayed answer and a reset with each pipeline stage full.

The models leave out the wrap of the 16-bit sequence and session numbers, reconfiguration, more
than two clients or more than two packets in flight, faults beyond the bounds in the table, the
frame formats, BAD_REQUEST and BUS_ERROR, and the 4,096-cycle limit of the self reset. An RMW in
the models writes the number of the step and returns the old value. The pipeline model has no
network loss, duplication or reordering, which the message model covers.

Findings
--------

Each variant below was checked as a mutant of a model and gave the counterexample listed. Each
decision is in the rules above, and each counterexample is a model test. The first two rows
settle design review rows DR-08 and R2-4.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Variant
     - Counterexample
     - Decision
   * - Plan rule, no session in the request
     - A write executes, a reset takes its answer and clears valid, and the retry executes again. A retried self reset resets again every time.
     - Requests carry the session, a reset closes it, and a HELLO opens the next one.
   * - Self reset at once
     - The self reset loses its own answer, so the client is left with an unknown outcome on a fault-free network.
     - The reset waits for the answer frame to leave the MAC.
   * - Any new sequence number executes
     - A duplicate of request n arrives after request n+1 and executes again.
     - Only the stored sequence number + 1 executes.
   * - Client ignores STALE_SESSION
     - The client retries in the dead session for ever and never finishes (liveness).
     - A refused client opens a new session and reports the outcome as unknown.
   * - No interlock
     - An early retry in LK sees the stored sequence from before its original, which is in EX, and executes a second time.
     - LK waits until EX and WB are empty.
   * - Interlock on EX only
     - The owner's request is looked up while a takeover HELLO is in WB, executes, and its answer is stored under the new owner, who could then be replayed it.
     - The interlock covers WB as well.
   * - No hold while a self reset is pending
     - Another client's HELLO and READ pass the pending reset, and the reset flushes the executed READ's answer.
     - LK takes nothing while a self reset is pending.

The writer also had to settle the points below, which no counterexample forced:

* A HELLO always opens a new session and is never replayed, which keeps HELLO out of the stored
  answer path. The price is that a duplicated HELLO ends the session that it opened.
* A BUS_ERROR counts as executed and is stored, so a retry returns it and does not repeat the
  access.
* The session is bound to the source address and port, so a client that learns the open session
  number from a STALE_SESSION answer still cannot use it.
* An unknown outcome goes to software, which reads back. The engine cannot tell whether an
  earlier copy was executed, so no automatic resend can be both safe and complete.
