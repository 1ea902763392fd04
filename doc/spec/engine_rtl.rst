Pair Engine Implementation
==========================

Each of the eight engines is one instance of ``pair_engine``. It holds its own candidate table for
two events, the arithmetic of Pair Engine Arithmetic as the fixed pipeline ``pair_math``, the vote
output to admission and the vote records for the vertex detail pass. An engine takes one pair row
every clk120 cycle and presents the vote of that row exactly 29 cycles later, whatever the data.
Its vote record is written on the same cycle. Every value that Pair Engine Arithmetic defines
equals the model value of the same name bit for bit, including those of pairs that give no vote.

Ports
-----

The ports are listed below. All of them are on clk120, and every input is registered inside the
engine before use.

====================  =====  =====  ================================================================
Port                  Dir    Width  Function
====================  =====  =====  ================================================================
clk120                in     1      engine clock
reset120              in     1      clk120 domain reset, asynchronous assertion
min_dphi              in     11     ``MIN_DPHI`` setting
z_window              in     8      ``Z_WINDOW`` setting
cand_we               in     1      write a candidate record this cycle
cand_addr             in     6      table half (bit 5) and candidate number (bits 4 to 0)
cand_data             in     144    candidate record of Internal Records
row_issue             in     1      the scheduler issues a row this cycle
pair_valid            in     1      pair present in the row
pair_i                in     5      lower candidate number
pair_j                in     5      higher candidate number
pair_table            in     1      table half of the row's event
pair_row              in     6      row number, 0 to 61
pair_event            in     2      event number modulo 4, the record slot of the row
vote_issue            out    1      a row was issued 29 cycles ago
vote_row              out    6      its row number
vote_valid            out    1      vote present
vote_outside          out    1      intersection computed but off the grid
vote_column           out    7      grid column, zero without a vote
vote_gridrow          out    7      grid row, zero without a vote
vote_quality          out    8      vote quality, zero without a vote
vote_z                out    11     z of the intersection, zero without a vote
record_even_addr      in     7      slot (bits 6 and 5) and row pair ``m`` (bits 4 to 0) of row ``2m``
record_even_data      out    48     record of row ``2m``, three cycles after its address
record_odd_addr       in     7      slot and row pair ``m`` of row ``2m + 1``
record_odd_data       out    48     record of row ``2m + 1``, three cycles after its address
====================  =====  =====  ================================================================

The settings are registered every cycle. The arithmetic of a row uses ``MIN_DPHI`` as presented
on the ports 4 cycles after the row and ``Z_WINDOW`` as presented 25 cycles after it, so a change
presented exactly that many cycles after the first row of an event reaches every row of that
event and no row before it, even with no gap between the rows of two events.

Timing
------

The cycles of one row are given below, counted from the cycle on which the row is on the ports.
Stage ``n`` of ``pair_math`` falls on engine cycle ``n + 3``.

=======  ==========================================================================
Cycle    Step
=======  ==========================================================================
0        pair row on the ports
1        row registered, early half of candidates i and j addressed
2        early halves read from block RAM
3        early halves in fabric registers, stage 0 of the arithmetic
12       late halves addressed
14       late halves in fabric registers, stage 11 of the arithmetic
28       stage 25, vote decided
29       vote on the ports, record written to the store
=======  ==========================================================================

A candidate record presented on cycle ``w`` is written into the table on the clock edge that ends
cycle ``w + 1``. The early read of a row issued on cycle ``t`` takes place at the end of cycle
``t + 1`` and its late read at the end of cycle ``t + 12``. A row may therefore name a candidate
from the cycle after the one on which its record was presented, and a table word may be written
again from 12 cycles after the last row that names it. Both halves of the table are in use at
once. The broadcast writes the half of the next event while the rows of the current event read the
other half, and within one event a row may read candidates of a half while later candidates of
the same half are written. A read and a write of the same word on one clock edge return an
undefined word, and the scheduler must never cause one.

Candidate Table
---------------

The table holds two events of 32 candidates. The arithmetic needs ``phi``, ``d0``, ``e``, ``px`` and
``py`` at its start and ``kappa``, ``cosphi``, ``sinphi``, ``a``, ``b`` and ``z0`` only from stage 11,
so each record is stored as two halves of 72 bits that are read 11 cycles apart. The late read saves
the registers that would otherwise carry 84 bits of each candidate through eleven stages. The
halves are listed below.

=====  =====  ==========================================================================
Half   Bits   Fields, from the most significant bit
=====  =====  ==========================================================================
early  72     ``phi``, ``d0``, ``e``, ``z0`` bits 4 to 0, ``px``, ``py``, ``link``, ``slot``
late   72     ``cosphi``, ``sinphi``, ``kappa``, ``z0`` bits 10 to 5, ``a``, ``b``
=====  =====  ==========================================================================

The five low bits of ``z0`` are read with the early half and delayed to stage 11. Each half has two
copies, one for candidate ``i`` and one for candidate ``j``, and every copy is a memory of 64 words of
72 bits in two DP16KD blocks used as 36-bit pseudo dual-port RAM. The broadcast writes all four
copies at once. The table address is ``{table half, candidate number}``.

Arithmetic Pipeline
-------------------

``pair_math`` computes the values of Pair Engine Arithmetic in the stages below. A value listed at
stage ``n`` is held in a register on that stage, except where the table marks it as the operand
register of a multiplier, except ``pmag``, which is the read of a delay line, and except ``csc``,
which is formed for the testbench from the registered ones' complement described below. Widths are
those of the arithmetic, except ``q_full``, which is kept to 23 bits.

=====  ====================================================================  ===================================================
Stage  Operation                                                             Registered values
=====  ====================================================================  ===================================================
1      angle difference and the angle less one, d0 difference and sum,       ``dphi``, ``angle - 1``, ``(d0 << 4) - e``,
       line offset, momentum sums                                            ``px_sum``, ``py_sum``
2      fold into the first quadrant                                          ``negative``, ``swap``, ``fold``, ``fold - 1``
3      table addresses, exchange of the d0 operands                          ``angle_ok``, ``narrow``, ``difference``, ``total``
4      table words read, first level of the sum of squares                   four words of 17 bits
5      table words in fabric                                                 ``csc_half`` (``csc`` when narrow), ``sec_half``
6      operand registers of the p and q products, csc selected               ones' complement of ``csc`` when negative
7      coarse products, sum of squares                                       ``p_full``, ``q_full``
8      magnitudes, shift and saturation of p and q, momentum square          ``p``, ``q``, ``p2``
9      larger of p and q, its 7/8 and half the smaller                       three values of 10, 10 and 9 bits
10     blend, keep test and ``r`` into the operand registers of the square   ``r``
11     square of the radius, late halves arrive                              ``r2``
12     operand registers of the curvature products                           ``kappa``, ``r2``
13     curvature products                                                    ``bend_i``, ``bend_j``
14     ``dprime`` into the operand registers of the cosecant products        ``dprime_i``, ``dprime_j``
15     cosecant products                                                     ``big_d_i``, ``big_d_j``
16     operand registers of the four direction products                      ``big_d``, ``cosphi``, ``sinphi``
17     direction products, borrows of the bits below the shift               four high parts of 22 bits, two borrows
18     shifted differences                                                   two values of 23 bits
19     saturation, grid test, operand registers of the z and cross products  ``x``, ``y``, ``inside``
20     z and cross products, carries of the bits below the shift, signs of   ``a x``, ``b y`` high parts, two carries,
       ``x - y`` and ``x + y``, zero test of ``x + y``                       ``x py``, ``y px``, three comparison bits
21     slopes and cross product, dominant coordinate                         ``cross``
22     z of both tracks, ``|cross|``, direction test, square root done       ``z_i``, ``z_j``, ``away``, ``pmag``
23     z difference and sum, pointing tests of the odd ``m``                 ``dz``, three test bits
24     z score, z window, mean z, pointing test of one even ``m``, score     ``z_score``, ``z_ok``, ``point``
25     vote, outside flag and vote fields                                    vote outputs
=====  ====================================================================  ===================================================

The momentum square ``p2`` is formed in fabric from ``px_sum`` and ``py_sum`` without their
magnitudes. A 13-bit value ``v`` with sign ``s`` and low bits ``u`` squares to
``u^2 + s (2^24 - u 2^13)``, which is exact modulo ``2^26``. Row ``k`` of ``u^2`` is
``{u >> (k + 1), 01}`` shifted left by ``2k`` when bit ``k`` of ``u`` is set. Rows that share no bit
are packed into one operand, so each square has seven operands, and the sign terms fill bits that
the rows leave free. The operands of equal number of both sums are added on stage 4, and three more
levels follow up to the sum on stage 7. The square root ``isqrt`` takes two result bits a stage for
its first six bits and one a stage for the last six, so the root leaves it at stage 17 and is
delayed by five stages to ``pmag``.

The nextpnr packer adds two CCU2C cells at the ends of every carry chain, so a short chain costs far more than
its width, and several steps are arranged to need fewer chains. ``fold`` and ``fold - 1`` are both
selected from ``angle`` and ``angle - 1`` without an adder, because ``4096 - angle`` is the
complement of ``angle - 1``. ``narrow`` and the range of ``engine_csc`` are tested on the bits of
``fold``. The negations of ``p_full`` and ``q_full`` share one chain, as do the ``x`` and
``y`` differences and the two slopes. The bit between the two parts of a shared chain has equal
inputs after the inversion of a subtraction, so it passes a chosen carry (the sign of ``q_full``,
the ``y`` borrow, the carry of track ``j``) whatever the carry below it. ``q_full`` fits 23 bits and
``q`` never saturates, because ``|total|`` is at most 2,048 and ``sec_half >> 2`` at most 1,446. The
cosecant is registered as its ones' complement when ``negative`` is set, which the table select
absorbs, and the signed value is that register plus the sign.

Several tests need only part of a wide result. ``z_score`` comes from a range test on the upper bits
of ``dz``, because the score is zero once ``|dz|`` reaches 124, and for a negative ``dz`` it is
``(dz - 1) >> 2`` on the low bits, built as a decrement in LUTs. ``z_ok`` compares bits 9 to 2 of the
ones' complement of ``dz`` with ``Z_WINDOW`` in one subtraction, whose extra low bit makes the test
``<=`` for a positive ``dz`` and ``<`` for a negative one, once bits 19 to 10 are found equal. The
direction test compares ``|x|`` with ``|y|`` as ``x - y`` against zero when the signs agree and
``x + y`` when they differ. An extra low bit of ``x - y`` equal to the sign of ``x`` turns its test
into ``x <= y`` for a negative ``x``, and a zero test of the sum covers ``x + y <= 0``. The
pointing tests ``|cross| < pmag << (m + 6)`` hold for every ``m`` from the first that passes, so
``point`` is the count of passing ``m``. Stage 23 tests ``m`` of 1, 3 and 5, which give the two upper
bits of ``point``. Stage 24 tests the even ``m`` just below the first odd pass, or 6 when none
passes, which gives the last bit.

Multipliers
-----------

The 17 products are listed below. Each is one MULT18X18D with both operand registers inside the
block and its output registered in fabric on the next stage, so the path through the multiplier
never leaves the block between two registers. The direction products and the z products are
followed by a difference or a sum and a right shift of 9 or 13 bits. Only the bits above the shift
are registered, with the borrow or carry of the bits below, which enters the next stage as the
least significant bit of the difference or sum.

==================================  ==========  =====
Product                             Stage       Count
==================================  ==========  =====
``p_full``, ``q_full``              6 to 7      2
``r * r``                           10 to 11    1
``kappa * r2``                      12 to 13    2
``dprime * csc``                    14 to 15    2
``big_d * cosphi``, ``* sinphi``    16 to 17    4
``a * x``, ``b * y``                19 to 20    4
``x * py_sum``, ``y * px_sum``      19 to 20    2
==================================  ==========  =====

The two products of ``p2`` are the ones built in fabric, because they lie off the critical path of
the pipeline. Pair Engine Arithmetic lists ``p_full`` and ``q_full`` as the fabric products instead,
which would add about three stages to the radius path. The multipliers are instantiated through
``pair_multiplier``, which holds a behavioural equivalent for simulation.

Delay Lines
-----------

A value that waits many cycles unchanged is carried in distributed RAM instead of a chain of
registers. Each such line is a ``delay_ram`` built from TRELLIS_DPR16X4 cells of 16 words. It is
written every cycle at a 4-bit pointer that advances by one each cycle, and read asynchronously at
the pointer minus a fixed lag, so its output shows the value written that many cycles before. The
read address is a register loaded with the next pointer minus the lag, so the read starts at a
flip-flop, and lines of equal lag share that register after synthesis. A lag of 16 reads the word
that the next edge overwrites, at the write pointer itself. A line of more than 16 cycles chains two
RAMs, the first read at the write address and written straight into the second. ``pair_math`` and
``pair_engine`` each have one pointer, which all their lines share.

The lines are listed below. A value written on stage (or engine cycle) ``s`` is used on stage
``s`` plus the lag when the read feeds its consumer directly, and one stage later when the read is
registered first.

==========================================  ====  ===========  ===========  =======  ==========  =======
Line                                        Bits  Written      Used         Lag      Read into   DPR16X4
==========================================  ====  ===========  ===========  =======  ==========  =======
``(d0 << 4) - e``, both tracks              32    stage 0      stage 13     12       register    8
``px_sum``, ``py_sum``                      26    stage 1      stage 18     16       register    7
``angle_ok`` (same RAM)                     1     stage 3      stage 19     16       grid RAM
``z0``, both tracks                         22    stage 11     stage 21     10       z sums      6
``a``, ``b``, both tracks                   52    stage 11     stage 18     7        multiplier  13
signed cosecant                             18    stage 6      stage 13     7        multiplier  5
square root                                 12    stage 17     stage 22     5        comparison  3
``x``, ``y`` bits 14 to 8, grid test        15    stage 19     stage 24     5        vote        4
``angle_ok`` (same RAM)                     1     stage 19     stage 24     5        vote
link and slot of both tracks (``tag``)      14    stage 0      stage 25     16 + 9   vote        8
late table addresses                        12    cycle 1      cycle 12     11       block RAM   6
``z0`` bits 4 to 0 (same RAM)               10    cycle 3      cycle 14     11       ``z0`` RAM
``pair_row``, ``pair_event``                8     cycle 1      cycle 29     16 + 11  register    4
total                                                                                            64
==========================================  ====  ===========  ===========  =======  ==========  =======

The read of the square root is ``pmag`` itself. The lines of ``a``, ``b`` and the signed cosecant
end in the operand registers inside the MULT18X18D, and the signed cosecant is negated before it is
written, so no adder follows a read into a multiplier. Each DPR16X4 holds 4 bits and counts as six
logic cells, whatever the lag. The lines left in registers are shorter or narrower: ``cosphi`` and
``sinphi`` on stages 12 to 15 (208 flip-flops for 13 DPR16X4), the sign bits of ``x``, ``y`` and
the momentum sums up to stage 21, the angle fold bits up to stage 7 and every control bit.

Vote Output and Records
-----------------------

The vote ports carry the row's result on cycle 29. ``vote_valid`` and ``vote_outside`` are clear for a
row without a valid pair, and the vote fields are zero whenever ``vote_valid`` is clear.

Every issued row writes its record, with the fields and bit positions of the vote record in
Internal Records, into the even store for an even row and the odd store for an odd row. The word
address is ``{pair_event, row >> 1}``. A row without a vote writes a record whose bits are all zero,
so a word left from an event four events back can never be read as a vote. Each store is a memory of
128 words of 48 bits in two DP16KD blocks, so it keeps the records of four events.

The detail pass reads row ``2m`` and row ``2m + 1`` of one slot on the two read ports in the same
cycle, and the records appear on the data ports three cycles after the addresses. The pass must not
read a slot whose records are being written, because a read and a write of one word on one edge
return an undefined word. The slot of event ``E`` is written from cycle 29 of its first row to
cycle 29 of its row 61, and it is not written again before event ``E + 4``.

Reset
-----

``reset120`` clears the registered write enable, the row and pair valid bits of every stage and the
vote controls. Rows and candidate writes presented during reset are ignored, and no vote and no
record write follows them. The memories keep their contents through a reset. Data registers are not
reset, and the vote fields carry zero until the first vote. The delay line pointers are cleared
only to give four-state simulation a known address, because a line reads at a fixed distance from
wherever its pointer starts. The read addresses follow them on the next edge. The first row issued after the reset ends gives its vote 29 cycles
later.

Resources
---------

One engine uses the block resources below. The logic and register counts, delay RAMs included,
depend on the tools and are kept in the run record of the out-of-context run.

==========================================  =====  ==========
Use                                         EBR    MULT18X18D
==========================================  =====  ==========
candidate table, two halves in two copies   8
vote records, even and odd rows             4
``engine_csc`` and ``engine_sec``           2
arithmetic                                         17
total                                       14     17
==========================================  =====  ==========

The eight engines take 112 EBR and 136 MULT18X18D of the 208 and 156 of the device.

Verification
------------

The testbench in ``tests/tb/pair_engine`` streams the pairs of ``tests/cases/pair_engine`` through
``pair_math`` and ``pair_engine`` back to back, one pair a cycle. For ``pair_math`` it compares every
value of ``PairResult`` on the stage that holds it and the vote fields at the output, and it
reports the first mismatches by case and value. For ``pair_engine`` it writes and reads both table
halves as the broadcast and scheduler would, checks the vote of every row on cycle 29 and checks
the records read back against a copy of the stores. ``scripts/gen_engine_cases.py`` writes the
cases from the model and is checked against the committed files. The directed cases cover folded
angles at and around ``MIN_DPHI`` and around 1,024 and 2,048 steps, intersections on bin edges and
at the grid edges of 64 mm, ``|dz|`` on both sides of ``Z_WINDOW``, saturated ``px`` and ``py`` with
a saturated ``p2``, extreme ``kappa``, ``d0``, ``e`` and direction values, every pointing score and
back-to-back events whose broadcast overlaps the rows of the event before.

The events of the stream alternate between two settings (``MIN_DPHI`` 41 and ``Z_WINDOW`` 4, and
400 and 40), each presented from cycles 4 and 25 after the event's row 0. Row 0 of every event,
and row 61 of a full one, hold a pair that loses its vote when one field takes the other
event's value, and some full events are followed by the next without a gap. The stream with either field
presented one cycle early or late, or with both changed with row 44, must fail the testbench.

The candidate records of these cases are written by the decoder model from quantized track
words, with its candidate cuts opened, and raw random records reach every field value.
