// ============================================================================
// event_builder_tb.sv  Output frames at the pins against the model
// ============================================================================

`timescale 1ps / 1ps

module event_builder_tb;

    localparam int FRAME_DELAY  = 142;
    localparam int MAX_EVENTS   = 64;
    localparam int MAX_CYCLES   = 8192;
    localparam int BITS         = 1152;
    localparam int HALF_240_PS  = 2079;
    localparam int LATENCY_PS   = 4 * 4 * HALF_240_PS + 5 * 2 * HALF_240_PS;
    localparam logic [47:0] IDLE_WORD = {3{16'hF628}};

    // ---- Clocks ----------------------------------------------------------------
    // clk240 starts high so that its rising edges fall on every clk120 edge
    logic clk240 = 1'b1;
    logic clk120 = 1'b0;

    always #(HALF_240_PS) clk240 = !clk240;
    always #(2 * HALF_240_PS) clk120 = !clk120;

    // ---- Devices under test ----------------------------------------------------
    logic             reset120 = 1'b1;
    logic             reset240 = 1'b1;
    logic             verdict_valid = 1'b0;
    logic [3:0]       verdict_accept = '0;
    logic [3:0][4:0]  verdict_flags = '0;
    logic             record_valid = 1'b0;
    logic             record_send = 1'b0;
    logic [2:0]       record_tag = '0;
    logic [23:0]      record_event = '0;
    logic             record_resync = 1'b0;
    logic             record_orbit = 1'b0;
    logic             count_valid = 1'b0;
    logic [2:0]       count_tag = '0;
    logic [5:0]       cand_count = '0;
    logic             cand_overflow = 1'b0;
    logic             met_valid = 1'b0;
    logic [2:0]       met_tag = '0;
    logic [15:0]      met_magnitude = '0;
    logic [12:0]      met_phi = '0;
    logic [15:0]      met_sumpt = '0;
    logic             stats_valid = 1'b0;
    logic [2:0]       stats_tag = '0;
    logic             grid_invalid = 1'b0;
    logic             vote_drop = 1'b0;
    logic [7:0]       drop_count = '0;
    logic [7:0]       outside_count = '0;
    logic             vertex_valid = 1'b0;
    logic [2:0]       vertex_tag = '0;
    logic [1:0]       vertex_index = '0;
    logic [71:0]      vertex_block = '0;
    logic             met2_valid = 1'b0;
    logic [2:0]       met2_tag = '0;
    logic [47:0]      met2_word = '0;
    logic             word_load;
    logic [47:0]      word_data;
    logic             frame_busy;
    logic [15:0]      frame_count;
    logic [15:0]      late_count;
    logic [15:0]      skip_count;
    logic             skip;
    logic             late;
    logic [2:0]       data_pad;
    logic             clk_pad;

    event_builder #(
        .FRAME_DELAY (FRAME_DELAY)
    ) builder (.*);

    // ---- Late frame pulses and skips --------------------------------------------
    // A record that is not sent is skipped on its own cycle, and no other skip
    // comes, because no sent frame starts inside another.
    int    late_pulses = 0;
    int    skip_pulses = 0;
    int    cycle = -1;
    bit    record_unsent = 1'b0;
    int    errors = 0;

    always @(posedge clk120) begin
        if (late)
            late_pulses++;
        if (skip)
            skip_pulses++;
        if (!reset120 && skip != (record_valid && record_unsent)) begin
            $display("MISMATCH cycle %0d: skip %0b, record %0b not sent %0b", cycle, skip,
                     record_valid, record_unsent);
            errors++;
        end
    end

    output_link link (
        .clk120    (clk120),
        .reset120  (reset120),
        .clk240    (clk240),
        .reset240  (reset240),
        .word_load (word_load),
        .word_data (word_data),
        .data_pad  (data_pad),
        .clk_pad   (clk_pad)
    );

    // ---- Vectors ---------------------------------------------------------------
    typedef struct packed {
        logic         expect_frame;
        logic         late;
        logic [23:0]  event_number;
        logic         resync;
        logic         orbit;
        logic [3:0]   accept;
        logic [19:0]  flags;
        logic [5:0]   ncand;
        logic         overflow;
        logic [15:0]  met;
        logic [12:0]  phi;
        logic [15:0]  sumpt;
        logic         gridinvalid;
        logic         votedrop;
        logic [7:0]   dropcount;
        logic [7:0]   outside;
        logic [287:0] vertices;
        logic [47:0]  met2;
        logic [9:0]   count_at;
        logic [9:0]   met_at;
        logic [9:0]   stats_at;
        logic [9:0]   vertex_at;
        logic [9:0]   met2_at;
        logic [13:0]  record_at;
        logic [527:0] words;
        logic [101:0] spare;
    } event_line_t;

    logic [BITS-1:0] lines [MAX_EVENTS];
    event_line_t     events [MAX_EVENTS];
    int              event_total;
    int              sent_total;
    int              sent_index [MAX_EVENTS];
    string           fault_name = "";

    // per-cycle delivery schedule, -1 when free
    int count_at  [MAX_CYCLES];
    int met_at    [MAX_CYCLES];
    int stats_at  [MAX_CYCLES];
    int vertex_at [MAX_CYCLES];
    int met2_at   [MAX_CYCLES];
    int record_at [MAX_CYCLES];
    int verdict_at[MAX_CYCLES];
    int start_at  [MAX_CYCLES];

    task automatic place(inout int slots [MAX_CYCLES], input int cycle, input int owner,
                         input string port);
        if (cycle >= MAX_CYCLES || slots[cycle] != -1) begin
            $display("FAIL schedule collision on %s at cycle %0d", port, cycle);
            $fatal(1);
        end
        slots[cycle] = owner;
    endtask

    // ---- Stimulus --------------------------------------------------------------
    int        stray_cycle;
    logic [2:0] event_tag [MAX_EVENTS];
    realtime   start_time [MAX_EVENTS];

    initial begin
        string name;
        int    last_cycle;
        int    tag;

        if (!$value$plusargs("case=%s", name))
            name = "eb_frames";
        // a bare +fault flips a MET bit, +fault=send sends every record
        if (!$value$plusargs("fault=%s", fault_name) && $test$plusargs("fault"))
            fault_name = "met";
        if (!(fault_name inside {"", "met", "send"})) begin
            $display("FAIL unknown fault %s", fault_name);
            $finish;
        end
        for (int index = 0; index < MAX_EVENTS; index++)
            lines[index] = '1;
        $readmemh({"tests/cases/units/", name, ".hex"}, lines);
        event_total = 0;
        while (event_total < MAX_EVENTS && lines[event_total] != '1)
            event_total++;
        if (event_total == 0) begin
            $display("FAIL %s: no events", name);
            $fatal(1);
        end

        for (int index = 0; index < MAX_CYCLES; index++) begin
            count_at[index] = -1; met_at[index] = -1; stats_at[index] = -1;
            vertex_at[index] = -1; met2_at[index] = -1; record_at[index] = -1;
            verdict_at[index] = -1; start_at[index] = -1;
        end
        for (int index = 0; index < MAX_EVENTS; index++)
            start_time[index] = -1.0;

        // Every frame that is sent starts FRAME_DELAY cycles after its record. A
        // record that is not sent repeats the tag of the last sent one and
        // belongs to a release that is not taken, so no part follows it.
        tag = 0;
        sent_total = 0;
        last_cycle = 0;
        for (int index = 0; index < event_total; index++) begin
            int record_cycle;
            events[index] = event_line_t'(lines[index]);
            record_cycle = int'(events[index].record_at);
            if (events[index].expect_frame)
                tag = (tag + 1) % 8;
            event_tag[index] = 3'(tag);
            place(verdict_at, record_cycle - 1, index, "verdict");
            place(record_at, record_cycle, index, "record");
            if (events[index].expect_frame) begin
                place(count_at, record_cycle + int'(events[index].count_at), index, "count");
                place(met_at, record_cycle + int'(events[index].met_at), index, "met");
                place(stats_at, record_cycle + int'(events[index].stats_at), index, "stats");
                for (int block = 0; block < 4; block++)
                    place(vertex_at, record_cycle + int'(events[index].vertex_at) + block,
                          index, "vertex");
                place(met2_at, record_cycle + int'(events[index].met2_at), index, "met2");
                place(start_at, record_cycle + FRAME_DELAY, sent_total, "start");
                sent_index[sent_total] = index;
                sent_total++;
            end
            // a record 38 cycles after event 2 is not sent and names the slot of event 2
            if (index == 2)
                stray_cycle = record_cycle + 38;
            last_cycle = record_cycle + FRAME_DELAY + 3 * 72;
        end

        // the planted fault flips one bit of the expected MET word of frame 5
        if (fault_name == "met")
            events[5].words[48 * 9 + 20] = !events[5].words[48 * 9 + 20];

        repeat (4) @(posedge clk120);
        #1000 reset120 = 1'b0;
        reset240 = 1'b0;

        for (cycle = 0; cycle < last_cycle; cycle++) begin
            int owner;
            verdict_valid = 1'b0;
            record_valid  = 1'b0;
            record_unsent = 1'b0;
            count_valid   = 1'b0;
            met_valid     = 1'b0;
            stats_valid   = 1'b0;
            vertex_valid  = 1'b0;
            met2_valid    = 1'b0;

            owner = verdict_at[cycle];
            if (owner >= 0) begin
                verdict_valid  = 1'b1;
                verdict_accept = events[owner].accept;
                verdict_flags  = events[owner].flags;
            end
            owner = record_at[cycle];
            if (owner >= 0) begin
                record_valid  = 1'b1;
                record_unsent = !events[owner].expect_frame;
                record_tag    = event_tag[owner];
                record_event  = events[owner].event_number;
                record_resync = events[owner].resync;
                record_orbit  = events[owner].orbit;
            end
            if (cycle == stray_cycle) begin
                record_valid  = 1'b1;
                record_unsent = 1'b1;
                record_tag    = event_tag[2];
                record_event  = 24'hDEAD;
            end
            record_send = !record_unsent || fault_name == "send";
            owner = count_at[cycle];
            if (owner >= 0) begin
                count_valid   = 1'b1;
                count_tag     = event_tag[owner];
                cand_count    = events[owner].ncand;
                cand_overflow = events[owner].overflow;
            end
            owner = met_at[cycle];
            if (owner >= 0) begin
                met_valid     = 1'b1;
                met_tag       = event_tag[owner];
                met_magnitude = events[owner].met;
                met_phi       = events[owner].phi;
                met_sumpt     = events[owner].sumpt;
            end
            owner = stats_at[cycle];
            if (owner >= 0) begin
                stats_valid   = 1'b1;
                stats_tag     = event_tag[owner];
                grid_invalid  = events[owner].gridinvalid;
                vote_drop     = events[owner].votedrop;
                drop_count    = events[owner].dropcount;
                outside_count = events[owner].outside;
            end
            owner = vertex_at[cycle];
            if (owner >= 0) begin
                int block;
                block = cycle - int'(events[owner].record_at) - int'(events[owner].vertex_at);
                vertex_valid = 1'b1;
                vertex_tag   = event_tag[owner];
                vertex_index = 2'(block);
                vertex_block = events[owner].vertices[72 * (3 - block) +: 72];
            end
            owner = met2_at[cycle];
            if (owner >= 0) begin
                met2_valid = 1'b1;
                met2_tag   = event_tag[owner];
                met2_word  = events[owner].met2;
            end
            owner = start_at[cycle];
            if (owner >= 0)
                start_time[owner] = $realtime - 500;

            @(posedge clk120);
            #500;
        end

        // ---- Summary -----------------------------------------------------------
        if (frames_seen != sent_total || next_frame != sent_total) begin
            $display("MISMATCH %0d frames seen, %0d expected", frames_seen, sent_total);
            errors++;
        end
        if (int'(frame_count) != sent_total || int'(skip_count) != 1 + event_total - sent_total
            || skip_pulses != 1 + event_total - sent_total
            || int'(late_count) != expected_late() || late_pulses != expected_late()) begin
            $display("MISMATCH counters: frames %0d skips %0d (%0d pulses) late %0d (%0d pulses), expected %0d %0d %0d",
                     frame_count, skip_count, skip_pulses, late_count, late_pulses, sent_total,
                     1 + event_total - sent_total, expected_late());
            errors++;
        end
        if (errors == 0)
            $display("PASS %s: %0d frames bit-compared at the pins, %0d not sent, start times held",
                     name, frames_seen, event_total - sent_total);
        else
            $display("FAIL %s: %0d errors", name, errors);
        if (errors != 0)
            $fatal(1);
        $finish;
    end

    function automatic int expected_late();
        int late = 0;
        for (int index = 0; index < event_total; index++)
            late += int'(events[index].late);
        return late;
    endfunction

    // ---- Pin receiver ----------------------------------------------------------
    // D0 is on the pin from a clk240 rising edge and D1 from the falling edge.
    // Words are taken on the alignment of the idle words, found after reset and
    // again after a wrong word, and every expected frame realigns them at its
    // first bit, because a frame on a moved phase cuts the idle word before it.
    logic [15:0] lane_bits [3];
    realtime     bit_time [16];
    int          bit_count = 0;
    int          word_phase = -1;
    int          frames_seen = 0;
    int          next_frame = 0;
    int          frame_word = -1;
    logic [47:0] received [11];

    function automatic realtime first_bit_due();
        if (next_frame >= sent_total || start_time[next_frame] < 0.0)
            return -1.0;
        return start_time[next_frame] + realtime'(LATENCY_PS);
    endfunction

    task automatic take_bit();
        for (int lane = 0; lane < 3; lane++)
            lane_bits[lane] = {lane_bits[lane][14:0], data_pad[lane]};
        for (int index = 15; index > 0; index--)
            bit_time[index] = bit_time[index - 1];
        bit_time[0] = $realtime - 1000;
        bit_count++;

        if (word_phase < 0) begin
            if (bit_count > 64 && lane_bits[0] == 16'hF628 && lane_bits[1] == 16'hF628
                && lane_bits[2] == 16'hF628)
                word_phase = bit_count % 16;
        end else begin
            if (frame_word < 0 && bit_time[0] == first_bit_due()) begin
                check_cut_word((bit_count - 1 - word_phase + 32) % 16);
                word_phase = (bit_count + 15) % 16;
            end
            if (bit_count % 16 == word_phase)
                take_word({lane_bits[2], lane_bits[1], lane_bits[0]}, bit_time[15]);
        end
    endtask

    // The bits between the last whole word and the first bit of a frame must
    // be the start of an idle word, the one that the frame cut.
    task automatic check_cut_word(input int cut_bits);
        logic [15:0] mask;
        logic [15:0] cut;
        mask = 16'((32'd1 << cut_bits) - 1);
        for (int lane = 0; lane < 3; lane++) begin
            cut = (lane_bits[lane] >> 1) & mask;
            if (cut != 16'(IDLE_WORD[15:0] >> (16 - cut_bits)) & mask) begin
                $display("MISMATCH frame %0d lane %0d: the %0d bits before it are %h, not idle",
                         next_frame, lane, cut_bits, cut);
                errors++;
            end
        end
    endtask

    task automatic take_word(input logic [47:0] word, input realtime first_bit);
        if (frame_word < 0) begin
            if (first_bit == first_bit_due()) begin
                if (word[47:40] == 8'hBC) begin
                    frame_word = 0;
                end else begin
                    $display("MISMATCH frame %0d is not on the pins %0d ps after its start",
                             next_frame, LATENCY_PS);
                    errors++;
                    next_frame++;
                    word_phase = -1;
                end
            end else if (word != IDLE_WORD) begin
                $display("MISMATCH word %h at %0t between frames is not idle", word, first_bit);
                errors++;
                word_phase = -1;
            end
        end

        if (frame_word >= 0) begin
            received[frame_word] = word;
            frame_word++;
            if (frame_word == 11) begin
                check_frame();
                frame_word = -1;
            end
        end
    endtask

    task automatic check_frame();
        logic [47:0] expected;
        for (int word = 0; word < 11; word++) begin
            expected = events[sent_index[next_frame]].words[48 * (10 - word) +: 48];
            if (received[word] !== expected) begin
                $display("MISMATCH frame %0d word %0d: %h, model %h", next_frame, word,
                         received[word], expected);
                errors++;
            end
        end
        frames_seen++;
        next_frame++;
    endtask

    always @(posedge clk240) begin
        #1000;
        if (!reset240) take_bit();
    end

    always @(negedge clk240) begin
        #1000;
        if (!reset240) take_bit();
    end

endmodule
