// ============================================================================
// link_receiver_tb.sv  Link receiver testbench, two links
// ============================================================================

`timescale 1ps / 1fs

module link_receiver_tb #(
    parameter int UNMASK = 2
);

    localparam int LINKS       = 2;
    localparam int EVENTS      = 160;
    localparam int TX_BASE     = 200;
    localparam int FIRST_EVENT = 24'hFFFFC0;
    localparam logic [15:0] IDLE = 16'hF628;

    // Frame f leaves at tx cycle TX_BASE + 72 f and its verdict reaches the
    // core domain about LATENCY cycles later. The event period of frame f
    // starts so that a frame on time ends at phase 66 or 67.
    localparam int LATENCY     = 82;
    localparam int PERIOD_BASE = TX_BASE + LATENCY - 68;

    // ---- Clocks ----------------------------------------------------------------
    logic clk120 = 1'b0;
    always #4158.0 clk120 = !clk120;

    // Link 0 runs at the core frequency with an offset phase. Link 1 sends every
    // frame one link word late and runs 60 ppm fast, so its frames end at the
    // close of the window and drift by about one cycle over the run.
    logic [LINKS-1:0] tx_clk = '0;
    logic [LINKS-1:0] clock_gate = '1;
    bit   [LINKS-1:0] clock_stop = '0;
    logic [LINKS-1:0] rx_clk;

    initial begin
        #1500.0;
        forever #4158.0 tx_clk[0] = !tx_clk[0];
    end

    initial begin
        #5300.0;
        forever #4157.75 tx_clk[1] = !tx_clk[1];
    end

    for (genvar l = 0; l < LINKS; l++) begin : g_gate
        always @(negedge tx_clk[l]) clock_gate[l] <= !clock_stop[l];
        assign rx_clk[l] = tx_clk[l] && clock_gate[l];
    end

    // ---- Stimulus files --------------------------------------------------------
    logic [95:0] frames0 [EVENTS*18];
    logic [95:0] frames1 [EVENTS*18];
    logic [63:0] tracks0 [EVENTS*21];
    logic [63:0] tracks1 [EVENTS*21];
    logic [39:0] events0 [EVENTS];
    logic [39:0] events1 [EVENTS];

    initial begin
        string cases;
        if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/link_receiver";
        $readmemh({cases, "/link0_frames.hex"}, frames0);
        $readmemh({cases, "/link0_tracks.hex"}, tracks0);
        $readmemh({cases, "/link0_events.hex"}, events0);
        $readmemh({cases, "/link1_frames.hex"}, frames1);
        $readmemh({cases, "/link1_tracks.hex"}, tracks1);
        $readmemh({cases, "/link1_events.hex"}, events1);
    end

    function automatic logic [95:0] frame_word(int l, int i);
        return l == 0 ? frames0[i] : frames1[i];
    endfunction

    function automatic logic [63:0] track_of(int l, int i);
        return l == 0 ? tracks0[i] : tracks1[i];
    endfunction

    function automatic logic [39:0] event_of(int l, int f);
        return l == 0 ? events0[f] : events1[f];
    endfunction

    // ---- Transmitters ----------------------------------------------------------
    // Each lane has its own bit delay. Link 1 starts with a full word of skew
    // between lanes 0 and 1.
    int delay [LINKS][6] = '{'{2, 5, 9, 13, 3, 0}, '{16, 0, 5, 10, 15, 2}};
    int tx_cycle [LINKS] = '{0, 0};
    logic [23:0] rx_bits [LINKS];

    function automatic logic lane_bit(int l, int lane, int position);
        int frame, word, offset;
        if (position < 0) return 1'b0;
        frame  = position / 288;
        word   = (position % 288) / 16;
        offset = 15 - position % 16;
        if (frame >= EVENTS) return IDLE[offset];
        return frame_word(l, frame*18 + word)[lane*16 + offset];
    endfunction

    for (genvar l = 0; l < LINKS; l++) begin : g_tx
        always @(posedge tx_clk[l]) begin
            tx_cycle[l] <= tx_cycle[l] + 1;
            for (int lane = 0; lane < 6; lane++)
                for (int p = 0; p < 4; p++)
                    rx_bits[l][4*lane + p] <=
                        lane_bit(l, lane, 4*(tx_cycle[l] - TX_BASE) + p - delay[l][lane]);
        end
    end

    // ---- Core-side timing ------------------------------------------------------
    int          core_cycle = 0;
    logic [6:0]  event_phase;
    logic [23:0] event_number;
    logic        period_end;
    int          period;

    always @(posedge clk120) core_cycle <= core_cycle + 1;

    always_comb begin
        period       = (core_cycle - PERIOD_BASE + 72*100) / 72 - 100;
        event_phase  = 7'((core_cycle - PERIOD_BASE + 72*100) % 72);
        event_number = 24'(FIRST_EVENT + period);
        period_end   = event_phase == 7'd0;
    end

    // ---- Devices under test ----------------------------------------------------
    logic             rst120 = 1'b0;
    logic [LINKS-1:0] rx_rst = '0;
    logic [LINKS-1:0] realign_request = '0;

    logic        track_valid    [LINKS];
    logic [4:0]  track_slot     [LINKS];
    logic [63:0] track_word     [LINKS];
    logic        frame_end      [LINKS];
    logic        frame_good     [LINKS];
    logic [23:0] frame_event    [LINKS];
    logic [4:0]  frame_count    [LINKS];
    logic [6:0]  arrival_phase  [LINKS];
    logic        verdict_valid  [LINKS];
    logic        verdict_accept [LINKS];
    logic [4:0]  verdict_flags  [LINKS];
    logic        link_aligned   [LINKS];
    logic [5:0]  lanes_locked   [LINKS];
    logic        clock_present  [LINKS];
    logic        recovering     [LINKS];
    logic [5:0]  buffer_level   [LINKS];

    for (genvar l = 0; l < LINKS; l++) begin : g_dut
        link_receiver #(
            .LINK (2'(l))
        ) dut (
            .rx_clk          (rx_clk[l]),
            .rx_rst          (rx_rst[l]),
            .rx_bits         (rx_bits[l]),
            .delay_loadn     (),
            .delay_move      (),
            .delay_direction (),
            .delay_limit     (6'd0),
            .clk120          (clk120),
            .rst120          (rst120),
            .event_phase     (event_phase),
            .event_number    (event_number),
            .period_end      (period_end),
            .unmask_frames   (8'(UNMASK)),
            .realign_request (realign_request[l]),
            .track_valid     (track_valid[l]),
            .track_slot      (track_slot[l]),
            .track_word      (track_word[l]),
            .frame_end       (frame_end[l]),
            .frame_good      (frame_good[l]),
            .frame_event     (frame_event[l]),
            .frame_count     (frame_count[l]),
            .arrival_phase   (arrival_phase[l]),
            .verdict_valid   (verdict_valid[l]),
            .verdict_accept  (verdict_accept[l]),
            .verdict_flags   (verdict_flags[l]),
            .link_aligned    (link_aligned[l]),
            .lanes_locked    (lanes_locked[l]),
            .clock_present   (clock_present[l]),
            .recovering      (recovering[l]),
            .buffer_level    (buffer_level[l])
        );
    end

    // ---- Expectations ----------------------------------------------------------
    // Outside a disturbance every verdict must match the injected fault
    // exactly. Inside one a link may be masked for any listed reason, but an
    // accepted frame must still be correct.
    int errors = 0;

    // ---- Clock flag during a stop ------------------------------------------------
    bit clock_flag_seen = 1'b0;

    always @(posedge clk120)
        if (verdict_valid[0] && verdict_flags[0][2]) clock_flag_seen <= 1'b1;
    bit trace;
    initial trace = $test$plusargs("trace");
    int lenient_start [LINKS][$];
    int lenient_end   [LINKS][$];

    function automatic bit lenient(int l, int f);
        foreach (lenient_start[l][i])
            if (f >= lenient_start[l][i] && f < lenient_end[l][i]) return 1'b1;
        return 1'b0;
    endfunction

    // Expected flags come from the model's link check, bit 7 marks a header
    // that names the next event.
    function automatic int fault_of(int l, int f);
        return int'(event_of(l, f)[36:32]);
    endfunction

    function automatic bit shifted_of(int l, int f);
        return event_of(l, f)[39];
    endfunction

    task automatic fail(string text);
        $display("ERROR %0t: %s", $time, text);
        errors++;
    endtask

    // ---- Track and frame checks ------------------------------------------------
    logic [4:0]  got_slot  [LINKS][$];
    logic [63:0] got_track [LINKS][$];
    bit          last_good   [LINKS];
    int          last_frame  [LINKS];
    bit          last_match  [LINKS];
    int          good_frames [LINKS] = '{0, 0};
    int          level_max = 0;
    real         latency_min = 1.0e9;
    real         latency_max = 0.0;
    real         trailer_time [LINKS][EVENTS];

    function automatic bit frame_matches(int l, int f);
        if (!frame_good[l] || f < 0 || f >= EVENTS) return 1'b0;
        if (frame_count[l] != event_of(l, f)[28:24]) return 1'b0;
        if (got_slot[l].size() != int'(frame_count[l])) return 1'b0;
        foreach (got_slot[l][i])
            if (got_slot[l][i] != 5'(i) || got_track[l][i] != track_of(l, f*21 + i)) return 1'b0;
        return 1'b1;
    endfunction

    for (genvar l = 0; l < LINKS; l++) begin : g_check
        // trailer end, used for the latency figure
        // end of the trailer on the latest lane, for the latency figure
        always @(posedge tx_clk[l]) begin
            int f;
            int last;
            int latest;
            latest = 0;
            for (int lane = 0; lane < 6; lane++)
                if (delay[l][lane] > latest) latest = delay[l][lane];
            last = tx_cycle[l] - TX_BASE - 64 - (latest + 3) / 4;
            f    = last / 72;
            if (last >= 0 && last % 72 == 0 && f < EVENTS)
                trailer_time[l][f] = $realtime;
        end

        always @(posedge clk120)
            if (buffer_level[l] > level_max) level_max = buffer_level[l];

        always @(posedge clk120) begin
            if (track_valid[l]) begin
                got_slot[l].push_back(track_slot[l]);
                got_track[l].push_back(track_word[l]);
            end

            if (frame_end[l]) begin
                int  f;
                bit  match;
                f     = int'(24'(frame_event[l] - 24'(FIRST_EVENT)));
                match = frame_matches(l, f);
                // A header with the next event number carries the tracks of
                // the frame before it.
                if (!match && f > 0 && f <= EVENTS && shifted_of(l, f - 1) && frame_matches(l, f - 1))
                    f = -1;
                if (frame_good[l] && f >= 0 && f < EVENTS && fault_of(l, f) == 0 && !match)
                    fail($sformatf("link %0d frame %0d: tracks differ from the frame sent", l, f));
                if (frame_good[l] && f >= 0 && f < EVENTS && fault_of(l, f) == 0) begin
                    good_frames[l]++;
                    if (l == 0 && trailer_time[l][f] > 0.0) begin
                        real latency;
                        latency = ($realtime - trailer_time[l][f]) / 1000.0;
                        if (latency < latency_min) latency_min = latency;
                        if (latency > latency_max) latency_max = latency;
                    end
                end
                last_good[l]  = frame_good[l];
                last_frame[l] = f;
                last_match[l] = match;
                got_slot[l].delete();
                got_track[l].delete();
            end
        end
    end

    // ---- Verdict checks --------------------------------------------------------
    int  accepted    [LINKS] = '{0, 0};
    int  deskew_faults = 0;

    always @(posedge tx_clk[0])
        if (g_dut[0].dut.deskew_fault) deskew_faults++;

    logic [5:0] verdict_of [LINKS][EVENTS];
    int  masked      [LINKS] = '{0, 0};
    int  align_run   [LINKS] = '{0, 0};
    bit  was_masked  [LINKS] = '{1, 1};

    for (genvar l = 0; l < LINKS; l++) begin : g_verdict
        always @(posedge clk120) begin
            if (!rst120 && verdict_valid[l] != (event_phase == 7'd1))
                fail($sformatf("link %0d: verdict strobe at phase %0d", l, event_phase));

            if (verdict_valid[l] && period >= 1 && period <= EVENTS) begin
                int f;
                int fault;
                logic [4:0] expected;
                f        = period - 1;
                fault    = fault_of(l, f);
                expected = 5'(fault);

                if (verdict_accept[l]) begin
                    accepted[l]++;
                    if (fault != 0)
                        fail($sformatf("link %0d frame %0d: accepted with fault %0d", l, f, fault));
                    if (verdict_flags[l] != 5'b0)
                        fail($sformatf("link %0d frame %0d: accepted with flags %b", l, f, verdict_flags[l]));
                    if (!(last_good[l] && last_frame[l] == f && last_match[l]))
                        fail($sformatf("link %0d frame %0d: accepted without its good frame", l, f));
                    if (was_masked[l] && (align_run[l] < UNMASK || align_run[l] > UNMASK + 1))
                        fail($sformatf("link %0d frame %0d: unmasked after %0d good frames, expected %0d",
                                       l, f, align_run[l], UNMASK));
                    was_masked[l] = 1'b0;
                    align_run[l]  = 0;
                end else begin
                    masked[l]++;
                    if (verdict_flags[l] == 5'b0)
                        fail($sformatf("link %0d frame %0d: masked without a reason", l, f));
                    if (verdict_flags[l] == 5'b01000) align_run[l]++;
                    else                              align_run[l] = 0;
                    if (fault == 0 || verdict_flags[l][3]) was_masked[l] = 1'b1;
                end

                verdict_of[l][f] = {verdict_accept[l], verdict_flags[l]};
                if (trace)
                    $display("%0t link %0d frame %0d fault %0d accept %0d flags %b recovering %0d",
                             $time, l, f, fault, verdict_accept[l], verdict_flags[l], recovering[l]);
                if (!lenient(l, f) && (verdict_accept[l] != (fault == 0) || verdict_flags[l] != expected))
                    fail($sformatf("link %0d frame %0d: accept %0d flags %b, expected accept %0d flags %b",
                                   l, f, verdict_accept[l], verdict_flags[l], fault == 0, expected));
            end
        end
    end

    // ---- Disturbances ----------------------------------------------------------
    task automatic at_frame(int l, int f);
        wait (tx_cycle[l] >= TX_BASE + 72*f + 20);
    endtask

    task automatic disturb(int l, int f, int events_masked);
        lenient_start[l].push_back(f);
        lenient_end[l].push_back(f + events_masked);
    endtask

    initial begin
        // startup
        disturb(0, 0, 10);
        disturb(1, 0, 10);
        #1.0;
        rst120 = 1'b1;
        rx_rst = '1;
        #100000.0;
        rst120 = 1'b0;
        rx_rst = '0;

        // lane 3 slips one bit late, then lane 0 one bit early
        at_frame(0, 50);
        disturb(0, 50, 8);
        delay[0][3] = delay[0][3] + 1;
        at_frame(0, 62);
        disturb(0, 62, 8);
        delay[0][0] = delay[0][0] - 1;

        // forwarded clock of link 0 stops for 4 us
        at_frame(0, 75);
        disturb(0, 75, 16);
        clock_stop[0] = 1'b1;
        clock_flag_seen = 1'b0;
        #1000000.0;
        if (clock_present[0])
            fail("link 0: forwarded clock stopped for 1 us but still reported present");
        #3000000.0;
        clock_stop[0] = 1'b0;
        if (!clock_flag_seen)
            fail("link 0: no verdict carried the clock flag while the forwarded clock was stopped");

        // Lane 2 falls 20 bits behind for four frames. It relocks with more
        // than a word of skew, which the deskew must refuse until the lane
        // returns.
        at_frame(0, 92);
        disturb(0, 92, 12);
        delay[0][2] = delay[0][2] + 20;
        at_frame(0, 96);
        delay[0][2] = delay[0][2] - 20;

        // realignment of link 0 on request
        at_frame(0, 100);
        disturb(0, 100, 8);
        @(posedge clk120) realign_request[0] <= 1'b1;
        @(posedge clk120) realign_request[0] <= 1'b0;

        // receive domain reset of link 0 alone
        at_frame(0, 112);
        disturb(0, 112, 8);
        rx_rst[0] = 1'b1;
        #50000.0;
        rx_rst[0] = 1'b0;

        // core domain reset, both links
        at_frame(1, 125);
        disturb(0, 124, 9);
        disturb(1, 124, 9);
        @(posedge clk120) rst120 <= 1'b1;
        repeat (5) @(posedge clk120);
        rst120 <= 1'b0;

        wait (period == EVENTS + 1);
        repeat (10) @(posedge clk120);

        for (int l = 0; l < LINKS; l++)
            $display("link %0d: %0d accepted, %0d masked, %0d good frames",
                     l, accepted[l], masked[l], good_frames[l]);
        $display("frame end after the last trailer bit: %.1f to %.1f ns", latency_min, latency_max);
        $display("elastic buffer level at most %0d entries", level_max);
        if (deskew_faults == 0)
            fail("link 0: lanes more than a word apart were never refused by the deskew");
        for (int f = 93; f < 96; f++)
            if (verdict_of[0][f][5])
                fail($sformatf("link 0 frame %0d: accepted with a lane more than a word late", f));
        if (accepted[1] < EVENTS - 22)
            fail($sformatf("link 1 accepted only %0d events", accepted[1]));
        if (accepted[0] < EVENTS - 70)
            fail($sformatf("link 0 accepted only %0d events", accepted[0]));
        if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
        $display("PASS");
        $finish;
    end

    // ---- Arrival monitor -------------------------------------------------------
    initial if ($test$plusargs("arrivals"))
        forever begin
            @(posedge clk120);
            for (int l = 0; l < LINKS; l++)
                if (frame_end[l]) $display("%0t link %0d frame end phase %0d good %0d event %h",
                                           $time, l, event_phase, frame_good[l], frame_event[l]);
        end

endmodule
