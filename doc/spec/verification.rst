Top-Level Verification
======================

The top-level testbench ``tests/tb/top/tb_top.sv`` drives the board image on its device pins and
checks every output word against the board model. Four link transmitters send frames built by
the model's frame encoder, a command player sends the timing commands, and a receiver takes the
output link apart on its forwarded clock. The ECP5 clock and I/O cells of the design run as the
behavioural models in ``tests/tb/sim_lib/ecp5_io_models.sv``. Each case is a directory of files
written by ``tests/tb/top/gen_top_cases.py``, which calls the model package and writes the
expected output frames beside the stimulus. The bench runs in Verilator 5.046 with
``--binary --timing`` and also builds in Icarus Verilog 13.

Pins
----

The bench drives and watches the pins as listed below.

==================================  ========  ==========================================================
Pins                                Side      Use in the bench
==================================  ========  ==========================================================
``ttc_clk_p``                       driven    40.08 MHz, crossing ``k`` rises at ``k`` x 24,950.1 ps
``ttc_cmd_p``                       driven    idle high, commands of eight crossings changing 2 ns
                                              after the crossing edge
``link0_data_p`` to ``link3_*``     driven    six lanes and a 240.48 MHz forwarded clock a link,
                                              480.96 Mb/s a lane
``osc_clk``                         driven    25 MHz, free-running
``rgmii_rxc``                       driven    125 MHz, free-running, receive data idle
``phy_int_n``, ``flash_miso``       driven    held high
``mdio``                            pulled    weak pull-up, as on the board
``out_data_p``, ``out_clk_p``       received  deserialized, framed and compared
other outputs                       open      not checked
==================================  ========  ==========================================================

Stimulus
--------

A link sends its words back to back from ``first_word_ps``, one 96-bit word every 33.27 ns,
lane ``k`` carrying bits ``16k+15`` to ``16k`` with bit 15 first. The forwarded clock edge falls
in the middle of each bit and rises in the even bits. Each lane has its own fixed skew, and the
phase of the whole link wanders as a triangle, so the elastic buffer sees a slowly moving
receive clock. The clock of a link can be held low over a range of its words. The settings used
by the generated cases are listed below.

=========================  ======================  ===============================================
Setting                    Value                   Note
=========================  ======================  ===============================================
lane skew                  within +-120 ps         drawn per lane, fixed for the case
link phase drift           2 to 5 ps an event      triangle between -150 ps and +150 ps
arrival offset             0, -12.5 or +12.5 ns    per link, inside the six-cycle window
forwarded clock phase      0.5 bit                 assumed, the receiver does not centre it
=========================  ======================  ===============================================

Every case starts with idle frames (no tracks) for the power-up hold, sends a RESYNC and then
numbers the frames from zero as the board does. The generator places frame ``E`` so that a link
without offset has its verdict in the middle of the window of event ``E``. This needs three
figures that are not yet stated at the pins. They are listed below and can be changed with the
generator's options.

==============================================  =========  ===============================================
Figure                                          Value      Source
==============================================  =========  ===============================================
``RESYNC_OFFSET`` in force                      0          assumed reset value
RESYNC load after the end of its last bit       2 cycles   command decoder RTL
trailer end at the pins to verdict              14 cycles  measured on the link receiver RTL with the
                                                           primitive models
board ready after power-up                      48 us      assumed, 1,024 ``osc_clk`` cycles and PLL lock
release phase of an event                       1          assumed, places the orbit flag
good frames before a link is unmasked           8          assumed, limit of the allowed masks
==============================================  =========  ===============================================

Note that with ``RESYNC_OFFSET`` at 0 a BC0 sent on the crossing phase of the RESYNC is decoded
at event phase 71, and no crossing decodes one at phase 0 or 36. The orbit case therefore expects
the orbit flag after every BC0 until the offset is set to a value of the form ``3n + 1``.

Case Files
----------

A case directory holds ``case.txt``, ``link0.hex`` to ``link3.hex`` (one 96-bit word a line, 18
a frame) and ``expected.txt``. Generated cases go to ``build/tb_top``, and only the small
self-check case is committed, under ``tests/cases/top``. Lines starting with ``#`` are comments,
and each file starts with the generator command that wrote it. The lines of ``case.txt`` and
``expected.txt`` are listed below, times in picoseconds.

====================================================  =================================================
Line                                                  Meaning
====================================================  =================================================
``first_word_ps t``                                   start of word 0 on every link before its offset
``link l offset step span phase s0 .. s5``            arrival offset, drift per event, drift span,
                                                      clock phase in bits and lane skews of link ``l``
``clock_stop l first last``                           forwarded clock of link ``l`` held low over words
                                                      ``first`` to ``last - 1``
``command crossing code``                             command starting at a crossing, code in hex
``reset domain assert release``                       domain reset request forced between two times
``cadence_break from to``                             frame cadence may break in this interval
``compare_from_ps t``, ``end_ps t``                   start of comparison and end of the run
``latency limit spread``                              latency bound and allowed spread
``frame index event input must may optional``         expected frame of a local event number, from link
                                                      frame ``input``, masks in hex
``variant w0 .. w10``                                 one allowed frame, 48-bit words in hex
``pending``                                           the frame has no model words, which fails
====================================================  =================================================

Output Receiver
---------------

The receiver samples the three lanes on both edges of ``out_clk_p``, at the edge itself,
because the clock is specified centred in the bit. A lane change within 250 ps of a sampling
point counts as a failure (the window is assumed). The receiver finds the word boundary on an
idle word on all three lanes, then takes a 48-bit word every 16 bits. A word with ``0xBC`` in
bits 47 to 40 starts a frame of 11 words. A header placed up to 15 bits after an idle word
boundary is also found, which is how a cut idle word looks, and it counts as a cadence break.
Any other word outside a frame is a failure, and the receiver then looks for idle words again.

Each frame is first checked on its own against Output Link: version 1, the zero fields, at most
32 candidates, ``ovf`` equal to ``candovf``, word 9 zero, ``0xF00D`` in the trailer and the CRC
over words 0 to 9. It is then matched to the next expected frame with the same event number,
and the expected frames that it skips are failures unless they are optional. Frames that end
before the first RESYNC has loaded the event phase are not compared.

Pass Rule
---------

Every check is counted, and the run prints ``N passed, N failed`` and exits non-zero on any
failure. The checks are listed below.

========================  ====================================================================
Check                     Passes when
========================  ====================================================================
words                     the frame equals one of the expected variants of its event
pending                   never, an expected frame without model words fails
mask                      every link of ``must`` is masked and no link outside ``must`` and
                          ``may`` is masked
format                    the frame meets the format rules above
seen                      every expected frame that is not optional arrives before the end
cadence                   every frame starts 288 bits after the one before, outside the
                          breaks that a case declares
idle                      nothing but idle words lies between frames
sampling window           no lane changes within 250 ps of a sampling point
latency                   every event is at most 3.0 us from the end of its latest trailer at
                          the input pins to the sampling point of its last output bit
latency spread            the latency moves by no more than the input drift plus 1 ps
frame position            the end of every output frame lies at the same time after its
                          event's nominal start, within 1 ps
end                       the run reaches the end time of the case, with at least one frame
answers                   every management answer equals the register protocol model, byte
                          for byte
setting value             a frame matches the model with exactly one value of ENGINE_SETTINGS,
                          and a write answered in period ``P`` is first used by event ``P`` or
                          ``P + 1`` and never undone before the next write
FRAMES_LOST               the register reads the count that the case expects
========================  ====================================================================

The variants of an event cover the choices that the specification leaves open, and nothing
else. A link that is masked for a reason the words cannot show (a stopped clock, lost alignment,
realignment after a fault) may carry any nonempty set of the allowed reason flags. An event
next to a grid reset or its sweep may have the grid-invalid flag or not. ``must`` and ``may``
come from the injected faults alone: a CRC error or a broken idle word masks its own frame, a
broken idle word also the next frame, a header out of step every frame it is in, and a stopped
clock the frames it covers. The generator stops when a model variant masks other links than
these rules allow, and it refuses a case in which a choice changes the admission credit carried
to the next event, because later events would then have no single expectation.

Cases
-----

The cases are listed below. The short versions of the set named in ``tests/tb/top/top.mk``
make up the CI run, and the long versions of every case run outside CI. The bench sends
management requests on the RGMII pins from a timed list that the generator writes with the
frames of the register protocol model.

============================  ====================================================================
Case                          Stimulus and what it shows
============================  ====================================================================
``smoke``                     six short events with a few prompt tracks and a two-track vertex,
                              every link good
``latency_link0_early``       20 candidates on link 0 and 40 prompt tracks an event, links
                              12.5 ns early in the window (DR-02)
``latency_link0_late``        as above, links 12.5 ns late (DR-02)
``latency_balanced_early``    eight candidates on every link, links early (DR-02)
``latency_balanced_late``     eight candidates on every link, links late (DR-02)
``latency_spread``            20 candidates on link 0, the four links at -12.5, +12.5, -6 and
                              +6 ns (DR-02)
``grid_one_bin``              32 candidates through one point, 496 votes into one bin (DR-04)
``grid_beamline``             four groups of eight candidates through the four beam-line bins,
                              kept apart in z (DR-04)
``grid_one_bank``             16 pairs meeting in 16 bins four bins apart, all in one bank
                              (DR-04)
``grid_back_to_back``         full one-bin events back to back, moving four bins an event
                              (DR-04)
``release_back_to_back``      80 tracks and 32 candidates an event, candidates 20-4-4-4,
                              8-8-8-8, 0-4-8-20 and 11-7-7-7 in turn (DR-05)
``reset_clk80``               clk80 reset alone over 900 ns from the pair issue of an event, with
                              the grid sweep after it (DR-07)
``reset_clk120``              clk120 reset alone, frames resuming after the next RESYNC with
                              the resync flag (DR-07)
``orbit_resync``              BC0 every orbit, one stray BC0, a second RESYNC in phase and an
                              EC0 in mid-period (DR-09)
``fault_crc``                 one CRC error on link 1
``fault_align``               both idle words of one frame broken on link 2
``fault_clock``               forwarded clock of link 3 stopped for three event periods
``fault_event_number``        link 0 one event out of step between two RESYNCs
``long_run``                  300 events of the model generator's stress mode, 80 tracks and
                              at least 32 candidates each (long only)
``settings_mid_event``        16 pairs an event near MIN_DPHI and Z_WINDOW, ENGINE_SETTINGS
                              written five times with answers at phases 2 to 68 (R3-5)
``resync_move_*``             RESYNC decoded on phase 68 with a move of +1, +2, -1 or -2 cycles
                              (``_p1`` to ``_m2``), or on phase 20 with a move of 40 cycles
                              (``_large``) (R3-9)
``resync_wrap_*``             RESYNC decoded on phase 71 with RESYNC_OFFSET 1, 2, 71 or 70
                              (``_p1`` to ``_m2``), FRAMES_LOST read 0, or on phase 41 with
                              RESYNC_OFFSET 71 (``_large``), so event 0 is released 43 cycles
                              after event 7 and not sent, FRAMES_LOST read 1 (R3-9)
``resync_close_*``            model generator events of 24 to 64 tracks with one to four decays,
                              and a RESYNC decoded on phase 0 or 2 with RESYNC_OFFSET 70 or 71
                              (``_phase0_70`` to ``_phase2_71``) or on phase 20 with 71, so event
                              0 follows the release before it by 2 to 5 or 22 cycles and is not
                              sent, FRAMES_LOST read 1. A first RESYNC with RESYNC_OFFSET 1 on
                              phase 71 makes phase 0 a decode phase. The three frames released
                              before the RESYNC must carry a MET word and a vertex with its
                              tracks, and every word of them is compared with the model
``resync_spacing_*``          as above, with event 0 released 2 to 72 cycles after the release
                              before it on phase 0 and 4 to 72 cycles on phase 2, one case each
                              (long only). From 44 cycles event 0 is sent with its header and
                              link fields alone, and from 70 cycles it is sent whole
============================  ====================================================================

A domain reset alone is forced on the hierarchical point named by ``TB_RESET_CLK120`` or
``TB_RESET_CLK80``, because the route through the register protocol is not in the bench. The
reset cases fail while these names are empty. The forced request ends during the pair issue of
an event, so vote entries are waiting when the domain leaves reset, but the release cycle itself
is set by the board's reset stretching and is not placed from the pins.

Primitive Models
----------------

The cells are modelled from their documented behaviour. The figures that the models assume are
given below.

=============  ============================================================================
Cell           Model
=============  ============================================================================
EHXPLLL        measures the CLKI period, runs a VCO of CLKI x CLKFB_DIV x feedback divider
               / CLKI_DIV, gives every output from that VCO with the feedback output rising
               on CLKI, phase ``CPHASE - (DIV - 1) + FPHASE / 8`` VCO periods, LOCK
               ``+pll_lock_ns`` (2,000 ns) after four stable input periods, LOCK low within
               two periods of a stopped reference
ECLKSYNCB      STOP through two falling-edge stages, so the clock stops while low
CLKDIVF        divide by 2, CDIVX rises on the first ECLK edge after RST
DELAYF         128 steps of 25 ps (assumed), a step on the falling edge of MOVE, DIRECTION 0
               adds delay, LOADN low loads DEL_VALUE
IDDRX2F        samples on both ECLK edges, Q0 earliest and Q3 latest of the four bits
IDDRX1F        Q0 from the rising edge and Q1 from the falling edge after it
ODDRX1F        D0 leaves after the rising edge and D1 after the falling edge
DCCA, BB, OB,  clock enable taken while the clock is low, buffers with T high releasing
IB, USRMCLK    the pad, CCLK as an internal net
=============  ============================================================================

The bit orders agree with the link receive and output wrappers. The bench
``tests/tb/sim_lib/tb_ecp5_models.sv`` checks the PLL rates and edge alignment, lock and relock,
the IDDRX2F order through the link wrapper, the ODDRX1F order through the output wrapper, the
edge clock stop and the delay steps, and it fails when the lane order is reversed
(``+break=1``).

Self-Check of the Bench
-----------------------

The stand-in ``tests/tb/top/tb_standin.sv`` has the pins of the board. It takes the RESYNC from
the command stream and replays the first variant of every expected frame four periods later,
with the forwarded clock delayed by a quarter period so that its edge is centred. The bench must
pass the committed case ``tests/cases/top/selftest`` with it, and must fail it when one expected
word is corrupted (``+corrupt_word``) or one frame is dropped (``+standin_drop``).

Make Targets
------------

The targets are listed below.

=====================  ==========================================================================
Target                 Run
=====================  ==========================================================================
``tb-sim-lib``         primitive model checks, then the reversed-order check that must fail
``tb-top-selftest``    stand-in replay, then the corrupted word and dropped frame that must fail
``tb-top-short``       both of the above, then the short cases on the board (CI)
``tb-top-long``        every case at full length on the board, outside CI
=====================  ==========================================================================
