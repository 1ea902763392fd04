Clocks and Resets
=================

Clock Domains
-------------

The crossing clock is assumed to run at up to 40.08 MHz, and every constraint uses that figure.
The core PLL runs its VCO at 480.96 MHz from the crossing clock and divides it by 4, 6, 12 and 2.
Management runs from the 25 MHz board oscillator through a second PLL, so the board can be reached
and reflashed while the timing system is absent. The domains are listed below.

=============  ============  ====================================  ==============================================
Domain         Frequency     Source                                Logic
=============  ============  ====================================  ==============================================
clk120         120.24 MHz    core PLL CLKOP                        command decoder, event phase, decoders,
                                                                   candidate store, scheduler, pair engines,
                                                                   admission, vertex details, MET, event builder
clk80          80.16 MHz     core PLL CLKOS                        grid banks, clustering
clk40          40.08 MHz     core PLL CLKOS2                       event counters, clk40 half of the register
                                                                   bridge
clk240         240.48 MHz    core PLL CLKOS3                       output lane shift registers, ODDRX1F
rx_clk[0:3]    120.24 MHz    CLKDIVF of each forwarded clock       IDDRX2F gearing, alignment, deframing, CRC,
                                                                   elastic buffer write side
osc_clk        25.00 MHz     board oscillator                      power-up reset sequencer, PLL lock supervision,
                                                                   lock-loss counts, LEDs
mac_clk        125.00 MHz    top PLL from the board oscillator     RGMII transmit, MAC, register protocol engine,
                                                                   management registers, MDIO, flash
phy_rx_clk     125.00 MHz    PHY receive clock                     RGMII receive, MAC receive FIFO write side
=============  ============  ====================================  ==============================================

The 125 MHz clocks cannot be taken from the crossing clock, because 40.08 x 25/8 MHz misses the
Ethernet tolerance of +-100 ppm by a factor of twenty. The four receive links use all four
CLKDIVF blocks of the device, so the output link uses ODDRX1F on clk240.

Event Path Timing
-----------------

Every decision of the event path is taken on clk120. The timing command stream is sampled on
clk120 (Timing Command Stream), and the event phase counter runs on clk120, so release, pair
issue, admission and the output frame start are all counted from one clk120 counter. No strobe
crosses from clk40 into the event path. A strobe taken through a synchronizer would land on one
of two clk120 cycles whenever its routed delay came close to a clk120 period, and the admission
credit, which drains on every clk120 cycle, would then differ from the model.

The clk120 to clk240 transfer of the output words is the one phase-locked crossing. Both clocks
come from one VCO with aligned rising edges. A clk120 register holds each 48-bit output word for
four clk120 cycles, and the clk240 shift registers load it on the clk240 edge that falls in the
middle of the hold, so the path has a full clk240 period of 4.16 ns for its routed delay and at
least 4.16 ns of hold margin.

Crossings
---------

Every other crossing is asynchronous and uses the crossing library (Clock-Domain Crossings),
because nextpnr does not time paths between clock domains. Each crossing is listed below with the
bound of its nets under the rules of Routed-Delay Bounds, clock-to-output included.

=====================  ===============================  =========================================  ===============
Crossing               Type                             Contents                                   Delay bound
=====================  ===============================  =========================================  ===============
rx_clk[l] to clk120    Gray FIFO, 32 words, EBR         received link words and verdicts           8.32 ns
clk120 to rx_clk[l]    Gray pointer                     read pointer of that FIFO                  8.32 ns
rx_clk[l] to clk120    two-stage sync, 8 bits           forwarded clock heartbeat toggle,          8.32 ns
                                                        alignment and lane lock levels
clk120 to rx_clk[l]    reset bridge                     link realignment reset                     none
clk120 to clk80        3 Gray FIFOs a bank, LUT RAM     vote entries and tokens                    8.32 ns, data
                                                                                                   24.95 ns
clk80 to clk120        Gray pointer                     read count of each bank queue              8.32 ns
clk80 to clk120        two-stage sync                   ``grid_ready`` after the reset sweep       8.32 ns
clk80 to clk120        Gray FIFO, 4 words, EBR          vertex results, pointers both ways         8.32 ns
clk120 to clk240       phase-locked                     output words                               4.16 ns
clk120 to clk40        pulse crossing, one a counter    counter increments                         24.95 ns
clk120 to clk40        Gray FIFO, 4 words, LUT RAM      vote drop counts                           8.32 ns, data
                                                                                                   49.90 ns
clk40 to clk120        Gray pointer                     read pointer of the vote drop FIFO         8.32 ns
mac_clk to clk40       toggle, word captured in one     register bridge request (toggle), index    24.95 ns, word
                       stage                            and write flag (word)                      8.00 ns
clk40 to mac_clk       toggle, word captured in one     register bridge answer and value,          8.00 ns
                       stage, heartbeat                 clock presence
mac_clk to clk120      toggle, word captured in one     settings and LINK_REALIGN bits             8.32 ns, word
                       stage                                                                       8.00 ns
clk120 to mac_clk      toggle                           settings acknowledge                       8.00 ns
mac_clk to clk120      toggle                           spy arm                                    8.32 ns
clk120 to mac_clk      toggle, EBR                      spy done, spy buffer                       8.00 ns, EBR
                                                                                                   none
phy_rx_clk to mac_clk  Gray FIFO, 16 entries, EBR       received frame bytes                       8.00 ns
mac_clk to phy_rx_clk  Gray pointer                     read pointer of that FIFO                  8.00 ns
mac_clk to osc_clk     pulse crossing, one a domain     domain reset requests, self reset          40.00 ns
osc_clk to mac_clk     two-stage sync, 16-bit Gray      core and top PLL lock-loss counts          8.00 ns
                       count each
osc_clk to mac_clk     two-stage sync, 10 bits          domain reset levels for STATUS             8.00 ns
PLL lock to osc_clk    two-stage sync                   core and top PLL lock                      none
and mac_clk
clk120 to osc_clk      two-stage sync, one a flag       LED flags output link active, error seen   40.00 ns
clk80 to osc_clk       two-stage sync                   LED flag grid error                        40.00 ns
osc_clk to every       reset bridge                     domain resets                              none
domain
=====================  ===============================  =========================================  ===============

Each joint reset of a crossing also passes a running flag in each direction, bounded by the
destination period. A reset request and a PLL lock output have no source clock, so their delay is
free (Routed-Delay Bounds).

Every Gray pointer moves by at most one step per source cycle, because a Gray code protects only
single steps. The vote admission therefore writes the entries of each bank into three FIFOs in
turn, so no FIFO takes more than one a clk120 cycle.

Resets
------

Each domain has its own reset with asynchronous assertion and release synchronized to its clock.
The power-up sequencer on osc_clk holds every domain until its PLL is locked, and the management
registers can reset each domain alone. No port accepts a transfer while the logic behind it is
in reset. A reset of either side of a crossing resets both halves and holds both until both have
left reset. The effect of a reset of each domain alone is given below.

=============  =======================================================================================
Domain reset   Effect
=============  =======================================================================================
clk120         The event path stops and the output link sends idle words. The event phase is lost,
               so frames resume after the next RESYNC, and the first frame after it carries the
               resync flag. The receive FIFOs, the bank queues and the result FIFO are reset on both
               sides. A clk120 reset also resets clk80, because the grid's event bookkeeping follows
               admission, so the grid sweep below follows as well.
clk80          The grid banks and clustering restart, and the bank queues are reset on both sides.
               EBR contents survive, so a sweep clears all three copies of every bank in 512 cycles.
               Every event whose admission overlaps the reset or the sweep carries the grid-invalid
               flag and has no vertex blocks. Admission credit is clk120 state and is kept.
clk240         The ODDRX1F reset holds every lane and the forwarded clock low until the reset ends,
               about 650 ns for a request (16 osc_clk cycles and the bridge release). The shift
               registers then restart with idle words. The frame in flight is cut, and the next
               frame is sent whole.
rx_clk[l]      Link ``l`` realigns. It is masked with the align reason until it has sent the set
               number of good frames. The other links and the output cadence are not affected.
clk40          The event counters restart from zero and the register bridge answers every request
               with an error status until the reset ends. Increments that arrive during the reset
               are lost. The event path is not affected.
mac_clk        The MAC, the register protocol engine and the management registers restart. The
               open session is closed, so a retried request is refused rather than executed
               again, and the next HELLO opens a new session (Register Protocol). The event path
               keeps its settings.
phy_rx_clk     The receive side of the MAC restarts. A frame that has not wholly left the receive FIFO
               is dropped, and so is a frame that starts before the FIFO has left its joint reset.
               The next frame is received whole.
=============  =======================================================================================

Two resets together have the union of their effects. A clk120 and a clk80 reset that overlap
release the bank queues only when both domains have left reset.

Timing Sign-Off
---------------

The full-size flow places and routes the image with nextpnr on seeds 1 to 4, of which seed 1 is
the committed seed, with neither an allow-fail nor an allow-unconstrained option. The constraints
are the LPF frequencies of the clock pins and the frequencies that nextpnr derives from them for
the PLL and divider outputs. A run that misses a clock ends with a non-zero exit code but still
writes its report and log, and the flow routes every seed before the timing check judges them.

The sign-off clock table below names each domain as nextpnr reports it. Its frequencies are those
of Clock Domains, and the flow keeps the table in ``flow/clocks.tsv``.

=============  ========================================  ==========
Domain         Name in the nextpnr report                Frequency
=============  ========================================  ==========
clk120         ``$glbnet$clk120``                        120.24 MHz
clk80          ``$glbnet$clk80``                         80.16 MHz
clk40          ``$glbnet$clk40``                         40.08 MHz
clk240         ``$glbnet$clk240``                        240.48 MHz
rx_clk[l]      ``$glbnet$g_link[l].rx_clk``, l = 0 to 3  120.24 MHz
mac_clk        ``$glbnet$mac_clk``                       125.00 MHz
phy_rx_clk     ``$glbnet$rgmii_rxc$TRELLIS_IO_IN``       125.00 MHz
osc_clk        ``$glbnet$osc_clk$TRELLIS_IO_IN``         25.00 MHz
=============  ========================================  ==========

A seed passes when its report lists every clock of the table at no less than its frequency and
at no less than the constraint that nextpnr reports for it, its log shows a completed routing and
no hold violation, and nextpnr exited with code 0. A clock missing from the report, a reported
clock that the table does not list, and a run whose report, log or exit code cannot be read each
fail the seed. Timing is signed off when the committed seed and at least one other seed pass and
the run output of every seed can be read. The summary gives the achieved frequency of every clock
on every seed, failed seeds included.
