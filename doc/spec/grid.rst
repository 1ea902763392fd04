Vote Grid
=========

The grid collects the votes of the eight pair engines into 128 x 128 bins of 1 mm and finds up
to four vertices in it. Admission runs on clk120 in pair order and merges runs of votes to one
bin into entries. Each of the sixteen banks receives its entries through its own queue, crosses
to clk80 and applies them to its bins with one read-modify-write a cycle. At the end of an event
every bank reports its four best bins, clustering picks the vertices from these reports, and the
vertex detail pass on clk120 adds each vertex's mean z and tracks. Every result is a function of
the votes and the admission credit alone, so the model in ``model/l1vtx/grid.py`` reproduces it
exactly. The bin mapping, the vote and entry fields and the total order are those of Internal
Records.

Admission
---------

Cycle Schedule
~~~~~~~~~~~~~~

Admission counts the cycles of an event from ``c = 0``, the clk120 cycle on which ``event_start``
is asserted and the inputs carry the votes of row 0. Row ``r`` arrives on cycle ``c = r``, the
flush takes cycle 62, and cycles 63 to 71 carry no votes. The next event starts on cycle 72, so
each event occupies exactly 72 cycles. The votes pass four stages that find the runs of each row.
Every decision up to the credit is made per lane (the lane's bank, the previous lane of that bank,
whether the run ends and its rank among the bank's pushes), and a bank receives only lane numbers
(its first and last lane, the lane that closes its first run and the lane of each pushed run) and
the run words. The state of cycle ``c`` is updated on cycle ``c + 5``, and its accepted entries are
written to the bank queues at the end of cycle ``c + 6``. On every cycle the steps below are taken
for each bank in this order.

#. Drain. The credit ``C`` of the bank becomes ``max(0, C - 2)``.
#. Votes. The votes of the row are taken in engine order 0 to 7. A vote to the bin of the bank's
   open entry increments the entry's count and keeps the higher quality. A vote to another bin
   of the bank pushes the open entry, when there is one, and opens a new entry of count 1 with
   the vote's quality.
#. Pushes. A push is accepted when it is one of the first three pushes of the bank in this row
   and ``C + 3 <= 96``. An accepted push adds 3 to ``C`` and is written to the bank's queue. Any
   other push is dropped, and its votes never reach the grid.

On cycle 62 each bank pushes its open entry, if it has one, under the same rule, and then writes
the end-of-event token. The token is never dropped and adds 3 to ``C``, because the bank spends
one cycle on it. Open entries are therefore empty between events, while the credit carries over.

Within a cycle the credit test is monotone, since ``C`` only grows after the drain. The pushes
that are accepted are therefore always the first ``min(3, k)`` of the row, where ``k`` is the
number that fit under the limit, and it does not matter whether the row limit or the credit is
tested first. A push refused by the row limit is counted in ``row_drops``, one refused by the
credit in ``credit_drops``. Their sum for the event, saturated at 255, is the ``dropcount`` field
of the error flag word, and ``votedrop`` is set when it is not zero.

The credit is a model of the bank's queue in units of a third of an entry. The bank serves one
entry per clk80 cycle, which is two units per clk120 cycle, so ``C / 3`` is the number of entries
that a bank serving without delay would still hold. The limit keeps it at 32 entries, or 33 with
the token. The highest credit is 99 (96 after the flushed entry, then the token). From an empty
queue a bank accepts at most 73 entries in one event (three a cycle for the first twelve cycles,
then two units a cycle), a figure found by exhaustive search over the credit and used below for
the touched-address list.

Each entry and token carries the grid copy of its event. The copy counts the events that were
written to the grid, modulo 3, and restarts at 0 after a grid reset. The local event number
cannot serve, because RESYNC and EC0 clear it and its 24-bit wrap is not a multiple of 3, so two
consecutive events could share a copy. The queue adds the copy on its read side, where it counts
the tokens read since the queue reset. Every event written to the grid ends in exactly one token
and an event that is not written leaves nothing in the queue, so the two counts agree.

The entry fields are those of Internal Records. They are packed into 30 bits as below.

=======  ======  =====================================================
Field    Bits    Content
=======  ======  =====================================================
kind     29      0 for an entry, 1 for the end-of-event token
address  28:19   bank address
count    18:10   votes merged into the entry, 1 to 496
quality  9:2     best quality among the merged votes
copy     1:0     grid copy
=======  ======  =====================================================

A queue word holds bits 29 to 2. The read side clears every field of a token except its kind,
so a token is written with whatever word the select of its RAM passes.

Queues and Crossing
~~~~~~~~~~~~~~~~~~~

A bank can accept three entries in one clk120 cycle, and a Gray pointer may step by only one
count a source cycle. Each bank queue is therefore made of three Gray FIFOs, which admission
writes directly. Queue position ``p`` is word ``p div 3`` of RAM ``p mod 3``, so every RAM takes at
most one write a cycle and its 4-bit Gray write pointer steps by at most one. The clk80 side reads
the RAMs in the same rotation, so the RAM whose turn it is has been read once for every completed
round. A 4-bit pointer cannot tell 16 words from none, so a RAM holds at most 15 words.

There is no output register. A read moves the read address of the RAMs to the word just read,
and that RAM's output, with the token fields cleared and the copy added, is ``read_data`` until
the next read. The copy register counts the tokens among the words read before the one shown.
The writer reaches the word shown again only as the sixteenth word of its RAM, which the queue
bound below excludes, so the word holds as a register would.

RAM ``m`` takes slot ``(m - place) mod 3`` of the row, where ``place`` is the bank's queue
position modulo 3. Its select, a lane number from 0 to 6 or 7 for the open entry, is formed on
cycle ``c + 5`` from the place, the head decision and the lane of each pushed run by rank. The
write on cycle ``c + 6`` then passes one eight-way select built from LUT4, PFUMX and L6MUX21
cells, four LUTs a bit. Lane 7 never pushes, because a pushed run needs a later vote of its bank
in the row. Only the head can therefore count past 7, and count bits 8 to 3 of every RAM are
written from a register that holds the head's count or zero. The bins of the lanes and the open
bin of every bank reach the write through LUT RAM delay lines of three cycles (``delay_ram``,
one free-running pointer). The head run of a bank is selected from the lane words on cycle
``c + 4`` and registered, its select cleared without a carry, and the last run is selected on
cycle ``c + 5``. The sizes are given below.

=====================  ==========  ===========  ===============================================
Queue                  Clock       Entries      Storage
=====================  ==========  ===========  ===============================================
bank queue             both        45           three LUT RAMs of 16 x 28, written in rotation
=====================  ==========  ===========  ===============================================

The read side sends the read count of RAM 0 back to clk120 as a 4-bit Gray pointer. The level of
a queue is the number of words of RAM 0 that this count shows unread. It can only be high,
because the count arrives two edges late, and no RAM holds more than one word above it, because
writes and reads both go round the RAMs from RAM 0. A level of 15 is the first at which a RAM
could hold 16 words, so it sets ``staging_error``.

One ``cdc_reset_pair`` serves every queue. Its clk120 side (``link_reset``) also resets the
place, the write selects, ``grid_up`` and the admission of events, so no event is written while a
queue is in reset and the place always agrees with the write pointers. The routed delay of every
Gray pointer bit, clock-to-output included, must stay below the shorter of the two periods, which
is 8.32 ns in both directions between clk120 and clk80 (Clock Crossings).

The latency of an entry that finds its queue empty is bounded as follows, from the clk120 edge
``A`` at which admission writes it.

========================================================  ===========
Step                                                      Bound (ns)
========================================================  ===========
pointer settles at the first synchronizer flop            8.32
first clk80 edge that certainly captures it               12.47
second synchronizer flop                                  12.47
``read_empty`` falls and the bank pops on the next edge   12.47
total ``T``                                               45.73
========================================================  ===========

The least latency is 25.0 ns (a capture just after the write, then two more edges).

Queue Bound
~~~~~~~~~~~

Let item ``i`` of a bank (entry or token) be written to its queue at edge ``a(i)``. Its credit is
charged one cycle earlier, so in the credit model it leaves at
``d(i) >= max(a(i) - 8.32 ns, d(i-1)) + 12.47 ns``, since three units drain at two a clk120
cycle. The bank pops it at ``p(i) <= max(a(i) + T, p(i-1) + 12.47 ns)``, because it pops one
entry on every clk80 edge while one is visible. By induction on ``i``,

``p(i) <= d(i) + 8.32 ns + T - 12.47 ns = d(i) + 41.6 ns``.

An item still in the queue at time ``t`` has ``p(i) > t`` and so ``d(i) > t - 41.6 ns``. At most
33 items have ``d(i) > t``, because the credit never exceeds 99, and the model lets at most four
leave in any 41.6 ns. A queue therefore holds at most 37 items, and RAM 0, which takes every
third position, at most 13. RAM 0 is read on every third pop, at least 37.4 ns apart, and its
count reaches clk120 within 8.32 ns and two edges, so the write side sees it at most one read
late. The level therefore stays at 14 or below, whatever the votes are. The grid testbench
prints the highest level and fails when ``staging_error`` is set.

Drain Bound
~~~~~~~~~~~

Let ``F`` be the edge at which admission writes the token to its queue (the end of cycle 68). The
credit is at most 99 after the token is charged, one cycle before ``F``, and reaches zero after
50 cycles, so ``d(token) <= F + 407.7 ns`` and the bank pops the token by ``F + 449.3 ns``
(36.0 clk80 cycles), whatever the votes were. The bank reports four edges later and the grid
collects the last report one edge after that, so all sixteen reports are in by ``F + 511.6 ns``.
The estimate of 32 clk80 cycles for the drain left out the token and the synchronizer.

Grid Bank
---------

Bins and Copies
~~~~~~~~~~~~~~~

A bank holds 1,024 bins of 18 bits, a saturating 10-bit count in bits 17 to 8 and the best
quality in bits 7 to 0. It keeps three copies in three EBRs. The copy of an event is filled by
its entries, read by clustering, and then cleared, and each copy passes through the states below.

========  ==================================================  =============================
State     Use of the EBR                                      Left when
========  ==================================================  =============================
free      none, all bins zero                                 an entry or token of the copy
fill      port A reads, port B writes (read-modify-write)     the token is taken
held      port B serves the clustering reads                  clustering releases the copy
clear     ports A and B write zero to the touched addresses   the touched list is done
========  ==================================================  =============================

An entry or token whose copy is held or being cleared is not taken. The bank stops popping until
the copy is free and sets ``hold_error``. The budget below keeps this from happening, and the
hold keeps the bins correct if it is ever exceeded.

Every EBR output that is not being read is held at zero by the synchronous output reset of its
port, so the three copies share one fill register behind an OR of their port A outputs and one
``read_data`` register behind an OR of their port B outputs. Port A of a copy is read when the
entry in S1 names the copy and the copy is free or filling. Port B is read when the clustering
read names the copy and the copy is held, so ``read_data`` is zero for any other copy. A write
leaves the output of its port unchanged (NORMAL write mode). Before a copy starts to fill or to
clear, each of its ports spends at least one cycle under reset, so the output stays zero while
the port writes.

Read-Modify-Write
~~~~~~~~~~~~~~~~~

The bank pops one entry a cycle. Its pipeline stages are listed below.

=====  =====================================================================================
Stage  Work
=====  =====================================================================================
S1     entry from the FIFO, copy state check, address to port A
S2     EBR read, OR of the port A outputs registered
S3     forwarding, count added with saturation, quality maximum, write to port B at the
       end of the cycle
S4     top-four update, first touch appended to the touched list, token closes the copy
S5     value held for forwarding
=====  =====================================================================================

An entry that reaches S1 ``d`` cycles after another reads the EBR at the edge at which that one
writes when ``d = 2``, and before it when ``d = 1``. The value in S3 is therefore taken from S4
when S4 holds an entry of the same address, else from S5 when S5 does and S4 holds no token,
else from the EBR. The copies are not compared, because the entries of two events always have
the token of the first between them. From ``d = 3`` on the write has landed. Only S1 can stall,
so the distance between two entries never shrinks behind it. Both tests are made while the entry
is in S2. A hit clears the fill register through its synchronous reset, and the S5 register
keeps the S4 value only when the entry will take it from S5, so S3 forms the old value as one OR
of the fill register, the S5 register and, on an S4 hit, the S4 value. The EBR output therefore
passes only an OR before a register, and the add starts one LUT after the registers in S3. The
testbench keeps a reference copy of every bin and asserts on every cycle that the value used in
S3 equals it, for every distance that occurs.

A first touch is an entry whose old count is zero. Its address is appended to the touched list
of the copy in a fourth EBR of the bank (three lists of 64 words of 21 bits, of which at most 37
are used). A word holds two addresses, in bits 9 to 0 and 19 to 10, and each half is written by
its own first touch. The token writes the upper half of the next word with bit 20 set, which
ends the list. Clearing reads one word a cycle and writes zero through ports A and B to both
addresses of the word, until the word with bit 20. A half that no first touch of the event has
written holds an older address of the same copy, and a zero written there does no harm because
every bin of a cleared copy is zero. A copy with ``n`` touched bins is therefore clear
``floor(n/2) + 3`` cycles after its release, at most 39 cycles.

Top Four
~~~~~~~~

Each bank keeps the four best bins of the copy being filled under the total order. In S4 the
updated bin replaces its own older value when it is in the list, or the fourth entry when it
ranks above it, and the list is sorted again. The token copies the list to the report register
and clears it. The vertex efficiency run put quality ahead of count, so the ``COUNT_FIRST``
parameter is 0 (the ``count_first`` setting of the model is false). Setting it ranks count first.

The list is updated with four comparisons and no sort. The entries that rank above the updated
bin form a prefix of the list. The bin is written below the last of them, and every entry from
that place down to the bin's old place, or to the end when the bin was not in the list, moves
down by one. A bin never ranks above its own new value, so its old entry is never counted in
the prefix. Each comparison is the borrow of one subtraction, with the two addresses exchanged
between the operands in place of inverting them for the lower-address-wins rule. The low ten
bits of the same difference are zero exactly when the two addresses are equal, which finds the
bin's own entry. The list has no asynchronous reset. It is cleared synchronously by the token
and on every cycle of the reset sweep, which also covers the cycles of the reset itself. An
empty entry is therefore all zeros, which ``vote_grid`` relies on when it forms the report bus.

The four comparisons and the S3 update take three carry chains of CCU2C cells placed by hand,
one for list entries 0 and 1, one for entries 2 and 3 and one for the update. Every field is followed by a bit of 1 minus 0, whose difference bit is the carry out of the
field and which starts the next field with a carry, so the fields stay independent and nextpnr
adds its feed-in and feed-out cells once a chain. The update subtracts in both of its fields.
The quality borrow selects the maximum, and the count is added as the complement of
``~old - count``, whose borrow is the saturation. The update has a chain of its own, because
timing follows the carry through every field below a result.

The result does not depend on the order in which the entries arrive. Counts and qualities only
grow, and a bin's final value is the saturated sum of its counts and the maximum of its
qualities, whatever the order. Only the updated bin changes at each step, so if the list is the
top four of all current values before a step, it is so after it: a member that rises stays in
the list, and an outside bin that rises enters exactly when it passes the fourth. The list is
empty at the start, so at the token it is the top four of the final values. In particular a bin
of the final list entered it at the latest when it was last updated.

Reset Sweep
~~~~~~~~~~~

EBR contents survive a reset. After the bank reset falls, each bank writes zero to addresses
``i`` and ``i + 512`` of all three copies through ports A and B on cycles ``i = 0`` to 511, and
clears its touched lists and top four. It takes no entry during the reset or the sweep. The grid
raises ``grid_ready`` on the cycle after every bank has finished, 513 cycles after the reset
falls.

Clustering
----------

Clustering starts when the reports of all sixteen banks for one copy are in. It forms the seeds,
reads their neighbourhoods from the held copy, keeps the local maxima and ranks them, in the
steps below.

#. Seeds. The 64 reported bins are merged into the 16 that rank highest under the total order.
   The result is a set, so the reports can be merged in any order as they arrive.
#. Neighbourhood. For each seed the nine bins from column ``x - 1`` to ``x + 1`` and row
   ``y - 1`` to ``y + 1`` are read in one cycle, one from each of nine banks. A bin outside the
   grid reads as empty.
#. Local maximum. A seed is a vertex when none of its eight neighbours ranks above it under the
   total order. An empty bin never ranks above a seed.
#. Sum. ``nsum`` is the sum of the nine counts, saturated at 4095.
#. Ranking. Vertices are ordered by the total order of their peak and the first four are
   reported, so ``nsum`` is carried but never decides, since the total order has no ties. The
   vertex efficiency run found this order 1.1 to 1.8 percent better than ranking by ``nsum``
   first, which the model keeps as the ``rank_by_nsum`` setting and the clustering RTL as the
   ``RANK_BY_NSUM`` parameter (both off in the image).

The clustering result holds up to four vertices in rank order, each with the fields below. The
vertex block of the output frame takes them unchanged, with ``x`` the column and ``y`` the row.

========  =====  ===================================================
Field     Width  Content
========  =====  ===================================================
valid     1      vertex present
column    7      peak bin column
gridrow   7      peak bin row
count     10     count of the peak bin
quality   8      quality of the peak bin
nsum      12     counts of the nine bins
========  =====  ===================================================

Vertex Details
--------------

Every engine stores the record of each vote it emits, with the fields of Internal Records, in two
copies (even and odd rows). The detail pass reads both copies of all eight engines, so it takes
the 16 records of rows ``2m`` and ``2m + 1`` on cycle ``m`` and covers the event in 31 cycles. For
each vertex it sums ``z`` and counts the records whose column and row equal the peak bin, and it
keeps the record of the highest quality, the earlier in pair order (row, then engine) winning a
tie. Every record counts, including one whose entry admission dropped, so the divisor can exceed
the vertex's count.

The mean z is ``floor(zsum / n)``, rounded toward minus infinity, in units of 0.25 mm. The sum
fits 20 bits with its sign (at most 496 values of 11 bits), and the quotient lies within the
range of ``z``. Each vertex has a restoring divider that forms the 11 quotient bits of
``|zsum| / n`` in 11 cycles and then applies the sign, subtracting one more when the sum is
negative and the remainder is not zero. The pass takes 12 cycles after the scan. ``track_a`` and
``track_b`` are ``track_i`` and ``track_j`` of the chosen record, which are already in order of
candidate number.

The records of an event are read during the third event after it starts, so the record memory
must keep three events.

Latency
-------

Clustering needs no fixed start, because the bank reports carry everything it needs, but its
result is consumed on the fixed clk120 cycle that begins 116 periods after ``F``, which is cycle
185 counted from ``c = 0``. The budget from the token edge ``F`` is given below, with the clk80
cycles of each step.

==================================================  ============  ==============
Step                                                clk80 cycles  Bound after F
==================================================  ============  ==============
token popped by the last bank (Drain Bound)                       449.3 ns
bank pipeline and report collection                 5             511.6 ns
seed merge after the last report                    5
sixteen neighbourhood reads and read latency        19            811.0 ns
vertex test, sum, ranking, result write             6             885.9 ns
crossing to clk120 (settle, capture, second flop)                 910.8 ns
result consumed, 116 clk120 cycles after F                        965.1 ns
==================================================  ============  ==============

Clustering must release the held copy within 24 cycles of the last report. A copy is filled
again by the event three after its own, whose first entry can reach the bank
``154 x 8.32 + 25.0 = 1,306.3 ns`` after ``F``. The release at ``511.6 + 24 x 12.47 = 811.0 ns``
and a clear of at most 39 cycles (486.5 ns) end by 1,297.5 ns, so the bank never holds. The
seed merge therefore has to run while the reports arrive, since 19 of the 24 cycles go to the
reads.

The clk120 side reads the result on that cycle for every event that is not flagged (below),
with 54 ns of margin over the worst arrival. A result that is not there sets the ``result_late``
error bit and fails a testbench assertion.

Resets
------

A clk80 reset, and a clk120 reset, which also resets clk80, resets the bank queues on both sides,
the banks, clustering and the result FIFO, and starts the sweep. Admission
credit and the open entries are clk120 state and are kept through a clk80 reset alone.

Admission derives ``grid_up`` on clk120. It falls without a clock when either domain reset is
asserted, and rises on the clk120 edge at which the synchronized ``grid_ready`` is seen high.
An event is written to the grid only when ``grid_up`` is high when its row 0 reaches the state
stage (cycle 5), and its writes stop when ``grid_up`` falls. An event carries the ``gridinvalid``
flag when ``grid_up`` is low on any cycle from that cycle to its result cycle. A flagged event has no vertex blocks and
no result is read for it, while its admission credit, drops and flags are computed as usual. A
clk80 reset therefore flags every event in flight when it is asserted and every event that starts
before ``grid_up`` returns, about 6.5 us (11 events) after the reset falls.

An event that is not written to the grid still charges its accepted entries and its token to the
admission credit, so a clk80 reset does not change the credit of the events after it.

Memories
--------

The grid uses the memories below. The touched lists take a fourth EBR in every bank, because
clearing needs two addresses a cycle while the filling copy appends one, so the grid banks use 64
EBR where the first estimate had 48.

=====================  ================  ===================================================
Memory                 Storage           Size
=====================  ================  ===================================================
bin copies             EBR               3 a bank, 1,024 x 18
touched lists          EBR               1 a bank, 256 x 21 in 512 x 36 mode
bank queues            LUT RAM           3 a bank, 16 x 28 (21 DPR16X4 cells)
=====================  ================  ===================================================

Interfaces
----------

vote_admission
~~~~~~~~~~~~~~

``vote_admission`` takes the eight votes of each row, admits them for the sixteen banks and holds
the bank queues. Its ports are listed below. The ``entry_*`` ports are on
clk80 and the others on clk120.

====================  =====  ========  ==============================================================
Port                  Dir    Width     Function
====================  =====  ========  ==============================================================
clk120                in     1         admission clock
rst120                in     1         clk120 domain reset
clk80                 in     1         grid clock
rst80                 in     1         clk80 domain reset
event_start           in     1         the vote inputs carry row 0 of an event (cycle 0)
vote_valid            in     8         vote present, one bit an engine
vote_column           in     8 x 7     grid column of each engine's vote
vote_gridrow          in     8 x 7     grid row of each engine's vote
vote_quality          in     8 x 8     quality of each engine's vote
grid_ready            in     1         ``grid_ready_cdc_src`` of ``vote_grid``
entry_read            in     16        pop the bank's queue (clk80)
entry_data            out    16 x 30   entry read, valid on the cycle after the pop (clk80)
entry_empty           out    16        bank queue empty (clk80)
event_done            out    1         drop figures of the event are valid, once an event
event_dropcount       out    8         ``dropcount`` field
event_votedrop        out    1         ``votedrop`` field
result_due            out    1         the event's result is to be read on this cycle
result_gridinvalid    out    1         the event is flagged grid-invalid and has no result
staging_error         out    1         a bank queue reached level 15, held until reset
====================  =====  ========  ==============================================================

The parameter ``RESULT_DELAY`` (116) sets the result cycle after the token edge. A clk120 reset
clears the credit, the open entries and the event schedule, so the first event after it starts
from an empty credit, as a new ``GridState`` does in the model.

grid_bank
~~~~~~~~~

``grid_bank`` holds one bank on clk80. Its ports are listed below.

===============  =====  ======  ============================================================
Port             Dir    Width   Function
===============  =====  ======  ============================================================
clk              in     1       clk80
rst              in     1       bank reset, asynchronous assertion
entry_empty      in     1       FIFO empty
entry_read       out    1       FIFO pop
entry_data       in     30      entry, valid on the cycle after the pop
swept            out    1       reset sweep done
read_copy        in     2       copy for the clustering read
read_address     in     10      bank address for the clustering read
read_data        out    18      bin, registered, two cycles after the address, zero unless
                                the copy is held
release_valid    in     1       clustering has finished with a copy
release_copy     in     2       copy released
report_valid     out    1       the token has closed a copy, one cycle
report_copy      out    2       copy closed
report           out    4 x 29  top four, best first, each valid, count, quality, address
hold_error       out    1       an entry waited for its copy, held until reset
===============  =====  ======  ============================================================

The parameter ``COUNT_FIRST`` (0) ranks count ahead of quality when set.

vote_grid
~~~~~~~~~

``vote_grid`` holds the sixteen banks on clk80, forms ``grid_ready`` after the sweep, collects the
reports of each copy, and routes the neighbourhood reads. Each row of the neighbourhood first
takes its bank row from the bank read registers, and each bin then takes its bank column. Both
steps are four-way selects of two LUT4 and a PFUMX, and the grid-edge gate uses the spare input
of the second. Its ports are listed below.

=================  =====  ========  ===========================================================
Port               Dir    Width     Function
=================  =====  ========  ===========================================================
clk80              in     1         grid clock
rst80              in     1         clk80 domain reset
entry_empty        in     16        bank FIFOs empty
entry_read         out    16        bank FIFO pops
entry_data         in     16 x 30   entries
grid_ready         out    1         every bank swept, flop ``grid_ready_cdc_src``
bank_report_valid  out    16        bank report of the filling copy is final
report_valid       out    1         all sixteen reports of one copy are in, one cycle
report_copy        out    2         copy of the reports
report             out    64 x 33   reports of bank ``b`` at index ``4b`` to ``4b + 3``, each
                                    valid, count, quality, column, gridrow
read_valid         in     1         neighbourhood read of one seed
read_copy          in     2         held copy to read
read_column        in     7         seed column
read_gridrow       in     7         seed row
read_data_valid    out    1         three cycles after ``read_valid``
read_bins          out    9 x 18    bins ``(dx, dy)`` in order ``dy = -1, 0, 1``, then
                                    ``dx = -1, 0, 1``, empty outside the grid
release_valid      in     1         clustering has finished with a copy
release_copy       in     2         copy released
hold_error         out    1         OR of the banks' ``hold_error``
=================  =====  ========  ===========================================================

A bank's report is held until its next token closes the following copy, at least 12 cycles
after ``report_valid``. Clustering captures the reports on the cycle of ``bank_report_valid`` or
``report_valid``.
