Clustering and Vertex Detail RTL
================================

Clustering is the module ``cluster`` on clk80. It merges the 64 bank reports of one grid copy into
16 seeds, reads the 3 x 3 neighbourhood of every seed through the read port of ``vote_grid``,
keeps the local maxima, ranks them and writes up to four vertices into a clock crossing to clk120.
The crossing is read on the result cycle that ``vote_admission`` names. The detail pass is the
module ``vertex_detail`` on clk120. It scans the vote records of the eight engines, two a cycle
from each, and completes every vertex with its mean z and its two tracks as a 72-bit vertex
block of the output frame. The rules are those of Clustering and Vertex Details in Vote Grid, and
``grid.cluster`` and ``grid.vertex_details`` in ``model/l1vtx/grid.py`` are the reference.

The grid order is a parameter of both ``cluster`` and ``vote_grid``, and the two must be built
with the same value. The vertex efficiency run decided that quality ranks ahead of count and that
the vertices are ranked by the order of their peak, so both parameters of ``cluster`` default to
0. The parameters are listed below.

================  =======  ================================================================
Parameter         Default  Effect
================  =======  ================================================================
``COUNT_FIRST``   0        1 ranks count ahead of quality in the total order
``RANK_BY_NSUM``  0        1 ranks the vertices by nsum first and by the peak order second
================  =======  ================================================================

Seed Merge
----------

The 64 reports sit in 16 sorted bank lists of four. A report item is valid exactly when its count
is above zero, and ``vote_grid`` gives an empty item as all zeros, so a list keeps the count, the
quality and the high five bits of column and row (28 bits) and no valid bit. An empty item then
ranks below every valid one under the total order. The merge is a binary tree of 15 nodes over
the 16 lists. Every node holds one registered item and takes the better of its two children when
it is empty or when its parent takes its item, and the child that loses keeps its own. The pop
of the root therefore ripples down to one bank list in the same cycle, and the root gives one
seed a cycle in descending total order.

A node compares the key (count and quality in the grid order) and only those address bits that
can differ between its children, and the left child wins a tie of the bits compared. The bank
number fixes the low two bits of column and row. The two banks below a level-4 node share their
rows and the left one has the lower column, and the four banks below a level-3 node share their
rows and the left pair has the lower columns. Below a level-2 node or the root, the left half has
the lower rows whatever the columns. So the left child has the lower grid address whenever the
compared bits tie, and every node follows the total order. The nodes of levels 3 and 4 compare
the key and the high bits of row and column (28 bits), those of level 2 and the root the key
and the high bits of the row (23 bits).

The head of a list is a 4:1 select by its read pointer, and a level-4 node loads one of two
heads. The pointer counts its four items in Gray code (0, 1, 3, 2) and then sets an empty bit,
which stops it. The head of an exhausted list is empty, because such a list can still win a tie
between empty items and be popped again.

The tree starts on the cycle of ``report_valid``. The bank lists load from the report bus in
that cycle, the nodes fill one level a cycle, and the first seed leaves the root five cycles
after the start. The merge thus runs during the neighbourhood reads, and sixteen reports that
arrive on one cycle cost no more than sixteen that arrive apart. The tree emits exactly 16 items
an event, including invalid ones when fewer than 16 bins were reported.

A report that arrives while the tree still emits the previous event waits as pending and starts
the tree on the cycle after the sixteenth emission. The tree is busy for 21 cycles from its
start. The next ``report_valid`` follows the latest possible one (``F`` + 520 ns) by at least
174.5 ns (14 cycles), because the earliest token of the next event is written 598.8 ns after
``F``, needs at least 33.3 ns to reach its bank and is reported five edges after it is popped.
A pending report therefore waits at most 7 cycles, and the report bus must be held for at least
8 cycles after ``report_valid``, against the 12 that ``vote_grid`` guarantees. A wait that
reaches 12 cycles, or a report that arrives while another is pending, sets ``cluster_error``.

Neighbourhood Test and Ranking
------------------------------

Each emitted seed is sent to the read port of ``vote_grid`` on the cycle it leaves the root, with
``read_valid`` set for a valid seed, and its nine bins return three cycles later. The seed is
a vertex when no neighbour with a count above zero ranks above it. Neighbours 0 to 3 of the read
order lie at lower grid addresses and so rank above the seed when their count and quality are
equal, and neighbours 5 to 8 do not. Each of the first four is therefore tested for a key at or
above the seed's, and the seed's key is tested for at or above each of the last four.
``nsum`` is the sum of the nine counts, saturated at 4,095.
The count and quality of a vertex are those of its seed's report, which equal the centre bin read
back, so they are taken from that bin and only the valid bit, column and row of a seed are delayed
to the read data.

Seeds come out in rank order, so with ``RANK_BY_NSUM`` at 0 the first four vertices are the
result. Each is written into the first empty slot of the list, and the first seed of an event
clears the valid bits of the list. The other fields of a slot that stays empty are not defined,
so the list needs no data multiplexer and no reset. With ``RANK_BY_NSUM`` at 1 each vertex is inserted into a list of four by its
nsum, and an equal nsum leaves the earlier vertex ahead, which is the peak order of the model. The copy is
released on the cycle after the sixteenth emission. The last read reaches the bank EBR on the
cycle after its ``read_valid`` while the copy is still held, so the release may follow it at
once. ``read_data_valid`` is compared with the delayed ``read_valid`` on every cycle, and a
difference sets ``cluster_error``.

Result Crossing
---------------

The result is one 180-bit word of four vertices, vertex 0 in bits 44 to 0, in a ``cdc_fifo`` of
four words in EBR. Each vertex holds the fields below, from bit 44 down.

=========  =====  ==========  ===========================================================
Field      Width  Bits        Content
=========  =====  ==========  ===========================================================
valid      1      44          vertex present
column     7      43:37       peak bin column
gridrow    7      36:30       peak bin row
count      10     29:20       count of the peak bin
quality    8      19:12       quality of the peak bin
nsum       12     11:0        counts of the nine bins, saturated at 4,095
=========  =====  ==========  ===========================================================

The fields below the valid bit of an absent vertex are not defined.

On the cycle of ``result_due`` the clk120 side pops the word, unless ``result_gridinvalid`` is set.
``result_strobe`` follows ``result_due`` by one cycle, with the word on ``result_vertices``. A
word that is not in the FIFO on the due cycle sets ``result_late`` on the strobe cycle, clears the
valid bits of the strobe and is dropped when it arrives later. Every reset of the crossing is
followed by a grid-invalid event, so a grid-invalid due also clears the count of words to drop.
A result that never arrives (only after ``cluster_error``) is not caught by this count, and every
later result is then taken one event late until the next grid-invalid event.

Clustering Cycle Budget
-----------------------

The cycles of one event are listed below from the start ``L``, which is the cycle of
``report_valid`` when the tree is free. An action on cycle ``L + k`` takes effect at the clk80
edge that ends it, and the latest edge is given with ``L`` starting at ``F`` + 520 ns, the latest
report of Drain Bound, and 12.47 ns a cycle. The budget column is that of Latency in Vote Grid.

======================================================  ==========  =============  ============
Step                                                    Cycle       Latest edge    Budget
======================================================  ==========  =============  ============
bank lists load from the report bus                     ``L``       532.5 ns
first seed at the root and first ``read_valid``         ``L + 5``
last ``read_valid``                                     ``L + 20``
``release_valid``                                       ``L + 21``  794.3 ns       819.4 ns
last read data                                          ``L + 23``
result written into the FIFO                            ``L + 27``  869.2 ns       894.3 ns
word visible on clk120, three clk120 edges later                    894.2 ns       919.2 ns
``result_due`` cycle begins, ``F`` + 116 clk120 cycles              965.1 ns
======================================================  ==========  =============  ============

The result is therefore in the FIFO 70.9 ns before its due cycle, against 45 ns in the budget of
Vote Grid. A start delayed by the previous event keeps the same bounds. That event frees the tree
on its own ``L + 21``, no later than ``F - 598.8 + 520 + 21 x 12.47 = F + 183.1`` ns, which is
before the latest report of this event, so by induction every event starts by ``F`` + 520 ns.
Such an event releases its copy up to 28 cycles after its own ``report_valid``, more than the 24
cycles that Vote Grid states, but the release takes effect by ``F + 183.1 + 22 x 12.47 = F +
457.4`` ns, far inside the 819.4 ns that the clearing of the copy needs.

Vertex Detail Pass
------------------

The pass starts on ``result_strobe``, which comes on every due cycle, also for a grid-invalid or
late event whose vertices are all invalid. Step 0 is the cycle after the strobe. The engines are
addressed with ``{result_event, m}`` and the pass reads row pair ``m`` on step ``m`` for ``m`` from
0 to 30. Its 16 records (row ``2m`` of engines 0 to 7, then row ``2m + 1``) are in pair order.

For each vertex a record is a hit when it is valid and its column and row are the vertex's. The
14-bit bin compare of each of the 64 matches is built from seven kept 2-bit slices, one LUT each,
because abc maps the plain compare to about 15 LUTs. Half of the compare clears the registered
match through the flop's reset. An invalid vertex may match, since its block is zero whatever its
sums are.

The z of a record is taken with its sign bit inverted, which is ``z + 1,024``, so every sum is
unsigned. The level-1 adders invert the bit, and the record registers hold the z as it arrives.
Four registered levels halve the z sum of each vertex. Level 1 adds the z of a pair of records,
each only when it matches. The hit count of a row pair is counted for each row and the two counts
are then added. The accumulators add the row pair's sum and subtract its count. The offset sum
has 20 bits, and the count register holds 511 less the hit count in 9 bits.

The best record is the hit of highest quality, and the lower position wins a tie. The quality
compares of levels 1 and 2 do not depend on the vertex, so they are made once for the four
trees. Level 1 compares the two records of a pair, and level 2 compares each record of one pair
with each of the next pair. Up to level 2 a tree keeps only a hit flag and the position of the
winner in its group of four records. Level 3 selects the quality of each of its two candidates
from a shared copy of the record qualities, compares them and keeps the better. A row pair
without a hit gives quality 0. The accumulator replaces the best record only when the row pair's
best ranks strictly above it by hit flag and quality, so the record earlier in pair order keeps a
tie.

The mean z is formed by a restoring divider for each vertex that works in the sum register. The
offset sum is below 2,048 times the hit count, so its top nine bits are already below the divisor
and serve as the remainder. Eleven steps shift the quotient bits in as the low dividend bits shift
out, and the remainder stays below 512. The quotient less 1,024 is ``floor(z_sum / n)``, which is
the quotient with bit 10 inverted. A vertex with no hit gets z 0 and tracks 0, as in the model.
A divider step uses the carry chain of the accumulator. Outside the accumulation each bit adds
the inverted count at bits 10 to 18 and a one elsewhere, and every vertex starts with a carry in,
so bits 10 to 19 give the top of the sum less the count and the carry out of bit 19 is the
quotient bit. Each chain serves two vertices.

The best records are not carried through the trees. Their row pair and position are kept, and
the four records are read again from the engines after the scan, one a cycle, for their
``track_i`` and ``track_j``. The track fields of the 16 records are registered on every step. The
tracks of a vertex are a 16:1 select of them by the best position, which is registered as the
re-read data arrive, and are zero when the vertex is absent or has no hit. The tracks shift in,
vertex 0 first, and shift on out with the blocks.

The steps are listed below. ``D`` is the cycle of ``result_due`` and the strobe is ``D + 1``.

=========  =================================================================
Step       Work
=========  =================================================================
0 to 30    record addresses, row pair ``m`` on step ``m``
3 to 33    records on the engine ports
4 to 34    records registered
5 to 35    match registered, level-1 quality compares
6 to 36    level-1 z sums and best flags, level-2 quality compares, row hit counts
7 to 37    level-2 z sums and best positions, row pair hit counts accumulated
8 to 38    level-3 z sums and best records
9 to 39    row pair z sums and best records accumulated
41 to 44   best records read again, one vertex a step
41 to 51   divider steps
45 to 48   tracks taken from the re-read records
55 to 58   vertex blocks 0 to 3 on the output, one a cycle
=========  =================================================================

Vertex block ``k`` is on the output on cycle ``D + 57 + k``, that is on cycles 235 to 238 of its
event when ``result_due`` falls on cycle 178. The records of an event are last addressed on step
44, cycle 224 of the event, and its slot is written again by the event four after it from cycle
288.

Resets
------

A clk80 reset clears the tree, the pending report, the ranking and ``cluster_error``. With
``RANK_BY_NSUM`` at 0 the vertex list itself is not reset, and its valid bits are cleared by the
next first seed, before any result is written. A clk120 reset clears the result side and stops a detail pass, whose
blocks of that event are then not sent. Either reset empties the result FIFO on both sides through its joint reset. A report on the
first cycle after a clk80 reset is taken. Each reset of the grid flags the events in flight as
grid-invalid in ``vote_admission``, so no result of such an event is expected.

Ports of cluster
----------------

The ports of ``cluster`` are listed below. The ports from ``clk120`` down are on clk120, and the
others on clk80.

======================  =====  ========  ==============================================================
Port                    Dir    Width     Function
======================  =====  ========  ==============================================================
clk80                   in     1         grid clock
rst80                   in     1         clk80 domain reset, asynchronous assertion
report_valid            in     1         ``report_valid`` of ``vote_grid``
report_copy             in     2         copy of the reports
report                  in     64 x 33   reports of ``vote_grid``, held 8 cycles or more
read_valid              out    1         neighbourhood read of a valid seed
read_copy               out    2         copy being clustered
read_column             out    7         seed column
read_gridrow            out    7         seed row
read_data_valid         in     1         from ``vote_grid``, three cycles after ``read_valid``
read_bins               in     9 x 18    bins of the neighbourhood in ``vote_grid`` order
release_valid           out    1         the copy is released, one cycle
release_copy            out    2         copy released
cluster_error           out    1         pending report lost or waited 12 cycles, read data out of
                                         step, or result written to a full FIFO, held until reset
clk120                  in     1         result clock
rst120                  in     1         clk120 domain reset, asynchronous assertion
result_due              in     1         from ``vote_admission``
result_gridinvalid      in     1         from ``vote_admission``
result_strobe           out    1         one cycle after every ``result_due``
result_late             out    1         with the strobe, no result was there on the due cycle
result_vertices         out    4 x 45    with the strobe, vertex 0 first, valid bits clear when
                                         grid-invalid or late
======================  =====  ========  ==============================================================

``bank_report_valid`` of ``vote_grid`` is not used. The resets drive the FIFO's own joint reset,
so a reset of either side empties it and no word written before the reset is read after it.

Ports of vertex_detail
----------------------

The ports of ``vertex_detail`` are listed below. All are on clk120. The event builder connects to
the four ``vertex_*`` outputs.

==================  =====  ========  ================================================================
Port                Dir    Width     Function
==================  =====  ========  ================================================================
clk120              in     1         clock
rst120              in     1         clk120 domain reset, asynchronous assertion
result_strobe       in     1         ``result_strobe`` of ``cluster``, starts the pass
result_vertices     in     4 x 45    ``result_vertices`` of ``cluster``, taken with the strobe
result_event        in     2         ``pair_event`` of the due event, taken with the strobe
result_tag          in     3         event builder slot of the due event, taken with the strobe
record_address      out    8 x 7     ``record_even_addr`` and ``record_odd_addr`` of each engine
record_even_data    in     8 x 48    ``record_even_data`` of each engine
record_odd_data     in     8 x 48    ``record_odd_data`` of each engine
vertex_valid        out    1         a vertex block is on the output, four cycles an event
vertex_tag          out    3         ``result_tag`` of the event
vertex_index        out    2         block number 0 to 3
vertex_block        out    72        vertex block of Output Link, zero when the vertex is absent
detail_error        out    1         a strobe came while a pass ran, held until reset
==================  =====  ========  ================================================================

Every strobe gives four blocks, so the event builder sees all four blocks of every event on
fixed cycles. A pass runs for 58 cycles after its strobe, and a strobe during a pass is ignored
and sets ``detail_error``.

Carry Chains and Slice Cells
----------------------------

nextpnr adds a feed-in and a feed-out cell to every carry chain, so the independent sums and
compares of one stage share a chain where timing allows. A sum on a shared chain is closed by a
bit whose operands are ``carry_cut`` and 0, and a compare, which is a subtraction whose carry out
is the result, by a bit whose operands are ``carry_pass`` and 0. The two flops hold their working
values (0 and 1) only out of reset, because synthesis splits a chain at a bit that it can prove
constant. A chain holds the compares of one tree level only. A compare whose result selects a
register that another compare on the same chain reads would close a loop, and a 4-state
simulator makes a whole subtraction unknown for one unknown input bit, so the loop would stay
unknown after power-up. The best record registers of ``vertex_detail`` take the reset for the same
reason.

The flow maps with ``-nowidelut``, so abc builds a 4:1 select from three LUTs a bit and cannot
mask the operands of an adder inside its carry cells. Synthesis also keeps synchronous resets in
the LUTs, so a clear costs a LUT a bit unless it is folded into logic that is there anyway. Where
this costs most, the RTL builds the logic from slice cells in synthesis and from equal behavioural
code in simulation, with every clear on a spare LUT input, and the registers fed from these cells
have no synchronous reset. The cells are declared once for the frontend, in ``rtl/slice_cells.sv``,
which every unit that places slice cells shares. The uses are listed below.

=================  ============================================  =================================
Module             Function                                      Cells a bit
=================  ============================================  =================================
``cluster``        bank head, 4:1 select by the read pointer,    two LUT4 (INIT 00CA) and a PFUMX
                   empty when the pointer is past item 3
``cluster``        level-4 load, one of two heads                L6MUX21
``vertex_detail``  level-1 z sum of two records, each masked by  one CCU2C half (INIT 7888, the
                   its match                                     sign bit INIT 4B44, the closing
                                                                 bit INIT 1000)
``vertex_detail``  accumulation of the z sum and divider step,   one CCU2C half (INIT 665A, the
                   selected by ``accumulate``                    carry bits INIT 00AA)
``vertex_detail``  level-3 candidate quality, 4:1 select by the  two LUT4 and a PFUMX
                   level-2 position
``vertex_detail``  level-3 load, one of two candidates           L6MUX21
``vertex_detail``  tracks, 16:1 select by the best position,     eight LUT4, four PFUMX, two
                   zero for an absent vertex or one without a    L6MUX21 and a LUT4 (INIT CA00)
                   hit
``vertex_detail``  block fields, 4:1 select by block number,     two LUT4 (INIT CA00, bit 10 of
                   zero for an absent vertex                     the mean z INIT 3500) and a PFUMX
=================  ============================================  =================================

A LUT4 that feeds a PFUMX must drive nothing else, because nextpnr then cannot place it in the
PFUMX's slice and the router cannot reach the PFUMX input.

The bank, grid, clustering and vertex detail testbenches also run with ``SYNTHESIS`` defined, on
the same cases and against the same model output. That build takes the cell models of the
installed yosys (``ecp5/cells_sim.v`` in its data directory) in place of ``rtl/slice_cells.sv``,
so it simulates the hand-placed cells of vote admission, ``grid_bank``, ``vote_grid``,
``cluster`` and ``vertex_detail``. The clk80 phase run, the four-state runs and the chain
testbench of grid, clustering and vertex detail use the behavioural code only.

Resources
---------

The figures below are from out-of-context synthesis and place and route on seeds 1 and 2 (run
record Clustering and vertex detail, out of context). Logic cells are counted as nextpnr reports
them, a carry cell counting two, and the targets were 107 MHz for clk80 and 160 MHz for clk120.

==================  ===========  ==========  =====  ===================================
Module              Logic cells  Flip-flops  EBR    Fmax
==================  ===========  ==========  =====  ===================================
``cluster``         2,093        2,890       5      clk80 134.8 to 138.6 MHz,
                                                    clk120 235.9 to 241.0 MHz
``vertex_detail``   3,040        3,037       0      clk120 179.2 to 179.6 MHz
==================  ===========  ==========  =====  ===================================

The two modules take about 5,100 logic cells against the 4,500 LUTs that the unit table of the
requirements estimates for clustering and ranking. In ``cluster`` most cells go to the bank heads
and the compare-and-select nodes of the tree, and most flip-flops to the bank lists, which hold
all 64 reports because the tree reads them for up to 27 cycles after ``report_valid``. In
``vertex_detail`` they go to the four z-sum trees, the 64 record matches and the four best-record
trees, because the pass serves four vertices on 16 records a cycle. The result FIFO takes five
EBR for a 180-bit word.
