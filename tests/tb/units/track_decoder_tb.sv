// ============================================================================
// track_decoder_tb.sv  Track decoder against the decoder model
// ============================================================================

`timescale 1ps / 1ps

module track_decoder_tb;

    localparam int MAX_LINES = 4096;

    // ---- Clock and DUT ---------------------------------------------------------
    logic clk120 = 1'b0;
    logic reset120 = 1'b1;

    always #4158 clk120 = !clk120;

    logic [2:0]       cand_quality_min = '0;
    logic [12:0]      cand_kappa_max = '0;
    logic [9:0]       cand_d0_min = '0;
    logic [2:0]       prompt_quality_min = '0;
    logic [12:0]      prompt_kappa_max = '0;
    logic [9:0]       prompt_d0_max = '0;
    logic [9:0]       prompt_z0_max = '0;
    logic [1:0]       track_valid = '0;
    logic [1:0][4:0]  track_slot = '0;
    logic [1:0][63:0] track_word = '0;
    logic [1:0]       frame_end = '0;
    logic [1:0]       frame_good = '0;
    logic [1:0]       verdict_valid = '0;
    logic [1:0]       verdict_accept = '0;
    logic             verdict_take = 1'b0;
    logic             release_valid;
    logic [1:0][19:0] release_cand;
    logic [1:0][19:0] release_prompt;
    logic [1:0][3:0]  release_frame;
    logic             sums_valid;
    logic [1:0][18:0] sum_px;
    logic [1:0][18:0] sum_py;
    logic [1:0][18:0] sum_pt;
    logic             read_valid = 1'b0;
    logic             read_link = 1'b0;
    logic [3:0]       read_frame = '0;
    logic [4:0]       read_slot = '0;
    logic             record_valid;
    logic [143:0]     record_data;
    logic             record_stale;
    logic [1:0]       queue_overflow;
    logic [1:0]       sum_late;
    logic [1:0]       release_unclosed;

    track_decoder #(
        .SIDE      (0),
        .SUM_DELAY (32)
    ) dut (.*);

    // ---- Queue depth -----------------------------------------------------------
    int deepest [2] = '{0, 0};

    always @(posedge clk120) begin
        if (int'(dut.g_link[0].queue_level) > deepest[0])
            deepest[0] = int'(dut.g_link[0].queue_level);
        if (int'(dut.g_link[1].queue_level) > deepest[1])
            deepest[1] = int'(dut.g_link[1].queue_level);
    end

    // ---- Vectors ---------------------------------------------------------------
    logic [103:0] inputs   [MAX_LINES];
    logic [183:0] expected [MAX_LINES];
    string        name;
    string        queue_case;
    string        fault_name = "";
    int           errors = 0;
    int           checked = 0;
    int           next_expected = 0;

    task automatic check(input logic [3:0] kind, input int cycle, input logic [159:0] payload);
        logic [183:0] seen;
        // the outputs that follow an overflow are not specified
        if (queue_case == "overflow")
            return;
        seen = {kind, 20'(cycle), payload};
        checked++;
        if (expected[next_expected] !== seen) begin
            if (errors < 10)
                $display("MISMATCH %s cycle %0d: expected %h, seen %h", name, cycle,
                         expected[next_expected], seen);
            errors++;
        end
        next_expected++;
    endtask

    // ---- Queue bursts ----------------------------------------------------------
    // The fill and overflow cases move the link 0 tracks of the first four frames
    // of td_random into bursts on consecutive cycles. A burst is the last tracks
    // of a frame, its marker, and the whole next frame from a fixed offset after
    // the marker. The remaining tracks come four cycles apart and end four cycles
    // ahead of the burst, so the queue is empty when it starts. Every one of the
    // 80 tracks passes a cut and is read back.
    //
    // The phase of the leave count is not specified, so the bursts are sized to
    // hold in all three phases, taking an entry as free to leave on any later
    // cycle of its link's residue. The fill bursts (5 + marker + 20 and
    // 6 + marker + 20) each hold 16 entries in two phases and 15 in the third,
    // between them reaching 16 in every phase, and no push meets more than 15.
    // The overflow burst (7 + marker + 20) holds 16 in every phase, and its 27th
    // or 28th push (frame 1 slot 18 or 19) meets 16 with none leaving.
    int burst_before [4];
    int burst_after  [4];
    int frame_end_at [4];
    int verdict_at   [4];
    int overflow_clear_until = -1;

    task automatic form_bursts(input int end_index);
        logic [103:0] lines [$];
        int           frames;
        int           verdicts;
        int           tracks [4];

        if (name != "td_random") begin
            $display("FAIL %s: queue bursts are laid out on td_random", name);
            $fatal(1);
        end
        burst_before = '{0, 0, 0, 0};
        burst_after  = '{0, 0, 0, 0};
        if (queue_case == "fill") begin
            burst_before[0] = 5;
            burst_after[0]  = 7;
            burst_before[2] = 6;
            burst_after[2]  = 9;
        end else if (queue_case == "overflow") begin
            burst_before[0] = 7;
            burst_after[0]  = 7;
        end else begin
            $display("FAIL %s: unknown queue case %s", name, queue_case);
            $fatal(1);
        end

        // link 0 frame ends and verdicts
        frames   = 0;
        verdicts = 0;
        tracks   = '{0, 0, 0, 0};
        for (int line = 1; line < end_index; line++) begin
            if (inputs[line][76] != 1'b0)
                continue;
            if (inputs[line][83:80] == 4'h2 && frames < 4)
                frame_end_at[frames++] = int'(inputs[line][103:84]);
            if (inputs[line][83:80] == 4'h3 && verdicts < 4)
                verdict_at[verdicts++] = int'(inputs[line][103:84]);
        end
        if (frames < 4 || verdicts < 4) begin
            $display("FAIL %s: fewer than four link 0 frames", name);
            $fatal(1);
        end

        // The phases were worked out for bursts a multiple of three cycles apart,
        // and for full frames whose every track enters the queue.
        if ((frame_end_at[2] - frame_end_at[0]) % 3 != 0) begin
            $display("FAIL %s: burst markers %0d and %0d are not a multiple of 3 apart", name,
                     frame_end_at[0], frame_end_at[2]);
            $fatal(1);
        end
        frames = 0;
        for (int line = 0; line < MAX_LINES && frames < 4; line++)
            if (expected[line][183:180] == 4'h1) begin
                if ((expected[line][43:24] | expected[line][23:4]) != 20'hfffff) begin
                    $display("FAIL %s: link 0 frame %0d does not pass every track", name,
                             frames);
                    $fatal(1);
                end
                frames++;
            end

        // move the tracks
        for (int line = 1; line < end_index; line++) begin
            int cycle;
            int frame;
            int slot;
            if (inputs[line][83:80] != 4'h1 || inputs[line][76] != 1'b0)
                continue;
            cycle = int'(inputs[line][103:84]);
            slot  = int'(inputs[line][68:64]);
            frame = 0;
            while (frame < 4 && cycle > frame_end_at[frame])
                frame++;
            if (frame == 4)
                continue;
            tracks[frame]++;
            if (frame > 0 && burst_before[frame - 1] != 0)
                cycle = frame_end_at[frame - 1] + burst_after[frame - 1] + slot;
            else if (burst_before[frame] != 0 && slot >= 20 - burst_before[frame])
                cycle = frame_end_at[frame] - 20 + slot;
            else if (burst_before[frame] != 0)
                cycle = frame_end_at[frame] - burst_before[frame]
                        - 4 * (20 - burst_before[frame] - slot);
            inputs[line][103:84] = 20'(cycle);
            if (frame > 0 && burst_before[frame - 1] != 0 &&
                cycle <= verdict_at[frame - 1]) begin
                $display("FAIL %s: frame %0d slot %0d ahead of the verdict", name, frame, slot);
                $fatal(1);
            end
            if (queue_case == "overflow" && frame == 1 && slot == 18)
                overflow_clear_until = cycle;
        end
        if (tracks[0] != 20 || tracks[1] != 20 || tracks[2] != 20 || tracks[3] != 20) begin
            $display("FAIL %s: link 0 frames hold %0d, %0d, %0d and %0d tracks", name,
                     tracks[0], tracks[1], tracks[2], tracks[3]);
            $fatal(1);
        end

        // restore the cycle order
        for (int line = 1; line < end_index; line++)
            lines.push_back(inputs[line]);
        lines.sort() with (item[103:84]);
        foreach (lines[index])
            inputs[index + 1] = lines[index];
    endtask

    // ---- Overflow flag ---------------------------------------------------------
    int overflow_seen [2] = '{-1, -1};

    task automatic watch_overflow(input int cycle);
        for (int link = 0; link < 2; link++) begin
            if (queue_overflow[link] && overflow_seen[link] < 0)
                overflow_seen[link] = cycle;
            if (!queue_overflow[link] && overflow_seen[link] >= 0) begin
                if (errors < 10)
                    $display("MISMATCH %s cycle %0d: queue_overflow[%0d] cleared, set since %0d",
                             name, cycle, link, overflow_seen[link]);
                errors++;
            end
        end
        if (queue_overflow[0] && cycle <= overflow_clear_until) begin
            if (errors < 10)
                $display("MISMATCH %s cycle %0d: queue_overflow[0] before the 27th push", name,
                         cycle);
            errors++;
        end
    endtask

    // ---- Held outputs ----------------------------------------------------------
    // The release flags change only with release_valid and the sums only with
    // sums_valid, so a verdict that is not taken leaves both to the taken one.
    logic [1:0][19:0] held_cand;
    logic [1:0][19:0] held_prompt;
    logic [1:0][3:0]  held_frame;
    logic [1:0][56:0] held_sums;
    bit               release_seen = 1'b0;
    bit               sums_seen = 1'b0;
    bit               release_planted = 1'b0;
    bit               sums_planted = 1'b0;

    task automatic watch_held(input int cycle);
        logic [1:0][56:0] sums;
        for (int link = 0; link < 2; link++)
            sums[link] = {sum_px[link], sum_py[link], sum_pt[link]};
        if (release_valid) begin
            held_cand    = release_cand;
            held_prompt  = release_prompt;
            held_frame   = release_frame;
            // the planted fault misremembers the first flags and sums
            if (fault_name == "held" && !release_planted)
                held_frame[0][0] = !held_frame[0][0];
            release_planted = 1'b1;
            release_seen = 1'b1;
        end else if (release_seen && (release_cand != held_cand || release_prompt != held_prompt
                                      || release_frame != held_frame)) begin
            if (errors < 10)
                $display("MISMATCH %s cycle %0d: release flags changed without release_valid",
                         name, cycle);
            errors++;
            release_seen = 1'b0;
        end
        if (sums_valid) begin
            held_sums = sums;
            if (fault_name == "held" && !sums_planted)
                held_sums[0][0] = !held_sums[0][0];
            sums_planted = 1'b1;
            sums_seen = 1'b1;
        end else if (sums_seen && sums != held_sums) begin
            if (errors < 10)
                $display("MISMATCH %s cycle %0d: sums changed without sums_valid", name, cycle);
            errors++;
            sums_seen = 1'b0;
        end
    endtask

    initial begin
        int input_index;
        int end_cycle;
        logic [1:0] unclosed;

        if (!$value$plusargs("case=%s", name))
            name = "td_random";
        // a bare +fault corrupts a record, +fault=take takes every verdict
        if (!$value$plusargs("fault=%s", fault_name) && $test$plusargs("fault"))
            fault_name = "record";
        if (!(fault_name inside {"", "record", "take", "held"})) begin
            $display("FAIL unknown fault %s", fault_name);
            $finish;
        end
        if (!$value$plusargs("queue=%s", queue_case))
            queue_case = "";
        for (int line = 0; line < MAX_LINES; line++) begin
            inputs[line]   = '0;
            expected[line] = '0;
        end
        $readmemh({"tests/cases/units/", name, "_in.hex"}, inputs);
        $readmemh({"tests/cases/units/", name, "_expect.hex"}, expected);

        input_index = 0;
        while (input_index < MAX_LINES - 1 && inputs[input_index][83:80] != 4'hf)
            input_index++;
        end_cycle = int'(inputs[input_index][103:84]);
        unclosed  = inputs[input_index][65:64];
        if (inputs[input_index][83:80] != 4'hf || expected[0] == '0) begin
            $display("FAIL %s: vectors missing or without an end line", name);
            $fatal(1);
        end

        if (queue_case != "")
            form_bursts(input_index);

        // the planted fault corrupts one expected record
        if (fault_name == "record")
            for (int line = 0; line < MAX_LINES; line++)
                if (expected[line][183:180] == 4'h2) begin
                    expected[line][100] = !expected[line][100];
                    break;
                end

        {cand_quality_min, cand_kappa_max, cand_d0_min, prompt_quality_min, prompt_kappa_max,
         prompt_d0_max, prompt_z0_max} = inputs[0][63:2];

        repeat (3) @(posedge clk120);
        #2000 reset120 = 1'b0;

        input_index = 1;
        for (int cycle = 0; cycle < end_cycle; cycle++) begin
            track_valid   = '0;
            frame_end     = '0;
            verdict_valid = '0;
            verdict_take  = 1'b0;
            read_valid    = 1'b0;
            while (int'(inputs[input_index][103:84]) == cycle) begin
                logic [3:0]  kind;
                logic        link;
                logic [11:0] argument;
                logic [63:0] value;
                kind     = inputs[input_index][83:80];
                link     = inputs[input_index][76];
                argument = inputs[input_index][75:64];
                value    = inputs[input_index][63:0];
                case (kind)
                    4'h1: begin
                        track_valid[link] = 1'b1;
                        track_slot[link]  = argument[4:0];
                        track_word[link]  = value;
                    end
                    4'h2: begin
                        frame_end[link]  = 1'b1;
                        frame_good[link] = argument[0];
                    end
                    4'h3: begin
                        verdict_valid[link]  = 1'b1;
                        verdict_accept[link] = argument[0];
                        verdict_take         = argument[1] || fault_name == "take";
                    end
                    4'h4: begin
                        read_valid = 1'b1;
                        read_link  = link;
                        read_frame = argument[8:5];
                        read_slot  = argument[4:0];
                    end
                    default: begin
                        $display("FAIL %s: bad input kind %h", name, kind);
                        $fatal(1);
                    end
                endcase
                input_index++;
            end

            @(posedge clk120);
            #1000;
            watch_overflow(cycle);
            if (queue_case != "overflow")
                watch_held(cycle + 1);
            if (release_valid)
                check(4'h1, cycle + 1, {72'd0, release_cand[1], release_prompt[1],
                                        release_frame[1], release_cand[0], release_prompt[0],
                                        release_frame[0]});
            if (record_valid)
                check(4'h2, cycle + 1, {15'd0, 1'b0, record_data});
            // the stale flag follows its record by a cycle, and no read here is early
            if (record_stale && queue_case != "overflow") begin
                $display("MISMATCH %s cycle %0d: stale record", name, cycle + 1);
                errors++;
            end
            if (sums_valid)
                check(4'h3, cycle + 1, {46'd0, sum_px[1], sum_py[1], sum_pt[1],
                                        sum_px[0], sum_py[0], sum_pt[0]});
        end

        if (queue_case == "overflow") begin
            // link 0 after its overflow is not specified beyond the held flag
            if (queue_overflow != 2'b01 || sum_late[1] || release_unclosed[1]) begin
                $display("MISMATCH %s: error flags overflow %b late %b unclosed %b", name,
                         queue_overflow, sum_late, release_unclosed);
                errors++;
            end
        end else begin
            if (expected[next_expected][183:180] != 4'hf) begin
                $display("MISMATCH %s: expected outputs remain after the run", name);
                errors++;
            end
            if (queue_overflow != '0 || sum_late != '0 || release_unclosed != unclosed) begin
                $display("MISMATCH %s: error flags overflow %b late %b unclosed %b", name,
                         queue_overflow, sum_late, release_unclosed);
                errors++;
            end
        end
        if (queue_case != "") begin
            name = {name, " ", queue_case};
            if (overflow_seen[0] < 0)
                $display("%s: queue_overflow[0] never set", name);
            else
                $display("%s: queue_overflow[0] set from cycle %0d", name, overflow_seen[0]);
        end

        $display("%s: deepest queue %0d and %0d entries of 16", name, deepest[0], deepest[1]);
        if (errors == 0 && queue_case == "overflow")
            $display("PASS %s: queue_overflow[0] clear through cycle %0d and held", name,
                     overflow_clear_until);
        else if (errors == 0)
            $display("PASS %s: %0d outputs", name, checked);
        else if (queue_case == "overflow")
            $display("FAIL %s: %0d flag checks failed", name, errors);
        else
            $display("FAIL %s: %0d of %0d outputs differ", name, errors, checked);
        if (errors != 0)
            $fatal(1);
        $finish;
    end

endmodule
