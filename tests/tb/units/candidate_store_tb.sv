// ============================================================================
// candidate_store_tb.sv  Decoders and candidate store against the model
// ============================================================================

`timescale 1ps / 1ps

module candidate_store_tb;

    localparam int MAX_LINES = 4096;

    // ---- Clock -------------------------------------------------------------------
    logic clk120 = 1'b0;
    logic reset120 = 1'b1;

    always #4158 clk120 = !clk120;

    // ---- Decoders ----------------------------------------------------------------
    logic [2:0]       cand_quality_min = '0;
    logic [12:0]      cand_kappa_max = '0;
    logic [9:0]       cand_d0_min = '0;
    logic [2:0]       prompt_quality_min = '0;
    logic [12:0]      prompt_kappa_max = '0;
    logic [9:0]       prompt_d0_max = '0;
    logic [9:0]       prompt_z0_max = '0;
    logic [3:0]       track_valid = '0;
    logic [3:0][4:0]  track_slot = '0;
    logic [3:0][63:0] track_word = '0;
    logic [3:0]       frame_end = '0;
    logic [3:0]       frame_good = '0;
    logic [3:0]       verdict_valid = '0;
    logic [3:0]       verdict_accept = '0;
    logic [1:0]       verdict_take = '0;

    logic [1:0]            release_valid;
    logic [3:0][19:0]      release_cand;
    logic [3:0][19:0]      release_prompt;
    logic [3:0][3:0]       release_frame;
    logic [1:0]            read_valid;
    logic [1:0]            read_link;
    logic [1:0][3:0]       read_frame;
    logic [1:0][4:0]       read_slot;
    logic [1:0]            side_valid;
    logic [1:0][143:0]     side_data;
    logic [1:0]            side_stale;
    logic [3:0]            queue_overflow;
    logic [3:0]            sum_late;
    logic [3:0]            release_unclosed;

    for (genvar side = 0; side < 2; side++) begin : g_side
        logic               sums_valid;
        logic [1:0][18:0]   sum_px;
        logic [1:0][18:0]   sum_py;
        logic [1:0][18:0]   sum_pt;

        track_decoder #(
            .SIDE (side)
        ) decoder (
            .clk120             (clk120),
            .reset120           (reset120),
            .cand_quality_min   (cand_quality_min),
            .cand_kappa_max     (cand_kappa_max),
            .cand_d0_min        (cand_d0_min),
            .prompt_quality_min (prompt_quality_min),
            .prompt_kappa_max   (prompt_kappa_max),
            .prompt_d0_max      (prompt_d0_max),
            .prompt_z0_max      (prompt_z0_max),
            .track_valid        (track_valid[2*side +: 2]),
            .track_slot         (track_slot[2*side +: 2]),
            .track_word         (track_word[2*side +: 2]),
            .frame_end          (frame_end[2*side +: 2]),
            .frame_good         (frame_good[2*side +: 2]),
            .verdict_valid      (verdict_valid[2*side +: 2]),
            .verdict_accept     (verdict_accept[2*side +: 2]),
            .verdict_take       (verdict_take[side]),
            .release_valid      (release_valid[side]),
            .release_cand       (release_cand[2*side +: 2]),
            .release_prompt     (release_prompt[2*side +: 2]),
            .release_frame      (release_frame[2*side +: 2]),
            .sums_valid         (sums_valid),
            .sum_px             (sum_px),
            .sum_py             (sum_py),
            .sum_pt             (sum_pt),
            .read_valid         (read_valid[side]),
            .read_link          (read_link[side]),
            .read_frame         (read_frame[side]),
            .read_slot          (read_slot[side]),
            .record_valid       (side_valid[side]),
            .record_data        (side_data[side]),
            .record_stale       (side_stale[side]),
            .queue_overflow     (queue_overflow[2*side +: 2]),
            .sum_late           (sum_late[2*side +: 2]),
            .release_unclosed   (release_unclosed[2*side +: 2])
        );
    end

    // ---- Store -------------------------------------------------------------------
    logic               record_valid = 1'b0;
    logic [2:0]         record_tag = '0;
    logic               record_take = 1'b0;
    logic               record_untaken = 1'b0;
    logic [7:0]         cand_we;
    logic [7:0][5:0]    cand_addr;
    logic [7:0][143:0]  cand_data;
    logic [7:0]         row_issue;
    logic [7:0]         pair_valid;
    logic [7:0][4:0]    pair_i;
    logic [7:0][4:0]    pair_j;
    logic [7:0]         pair_table;
    logic [7:0][5:0]    pair_row;
    logic [7:0][1:0]    pair_event;
    logic               count_valid;
    logic [2:0]         count_tag;
    logic [1:0]         count_slot;
    logic [5:0]         cand_count;
    logic               cand_overflow;
    logic [15:0]        skip_count;
    logic               skip;
    logic               read_error;

    candidate_store store (
        .clk120          (clk120),
        .reset120        (reset120),
        .record_valid    (record_valid),
        .record_tag      (record_tag),
        .record_take     (record_take),
        .link_candidates (release_cand),
        .link_frame      (release_frame),
        .read_valid      (read_valid),
        .read_link       (read_link),
        .read_frame      (read_frame),
        .read_slot       (read_slot),
        .met_read_valid  ('0),
        .met_read_link   ('0),
        .met_read_frame  ('0),
        .met_read_slot   ('0),
        .side_valid      (side_valid),
        .side_data       (side_data),
        .side_stale      (side_stale),
        .cand_we         (cand_we),
        .cand_addr       (cand_addr),
        .cand_data       (cand_data),
        .row_issue       (row_issue),
        .pair_valid      (pair_valid),
        .pair_i          (pair_i),
        .pair_j          (pair_j),
        .pair_table      (pair_table),
        .pair_row        (pair_row),
        .pair_event      (pair_event),
        .count_valid     (count_valid),
        .count_tag       (count_tag),
        .count_slot      (count_slot),
        .cand_count      (cand_count),
        .cand_overflow   (cand_overflow),
        .event_valid     (),
        .event_tag       (),
        .skip_count      (skip_count),
        .skip            (skip),
        .read_error      (read_error)
    );

    // ---- Read slack ----------------------------------------------------------------
    // Cycles from the commit write of a record to the store's read of it. A
    // write that comes after a read of its word in the same event counts as
    // negative slack.
    int commit_written [2][256];
    int commit_read    [2][256];
    int least_slack = 1000;
    int cycle_now = 0;

    task automatic note_write(input int side, input logic [7:0] address);
        if (commit_read[side][address] > commit_written[side][address]
            && cycle_now - commit_read[side][address] < 100
            && commit_read[side][address] - cycle_now < least_slack)
            least_slack = commit_read[side][address] - cycle_now;
        commit_written[side][address] = cycle_now;
    endtask

    always @(posedge clk120) begin
        cycle_now++;
        if (g_side[0].decoder.write_valid[0])
            note_write(0, g_side[0].decoder.write_address[0]);
        if (g_side[0].decoder.write_valid[1])
            note_write(0, g_side[0].decoder.write_address[1]);
        if (g_side[1].decoder.write_valid[0])
            note_write(1, g_side[1].decoder.write_address[0]);
        if (g_side[1].decoder.write_valid[1])
            note_write(1, g_side[1].decoder.write_address[1]);
        for (int side = 0; side < 2; side++)
            if (read_valid[side]) begin
                logic [7:0] address;
                address = {read_link[side], read_frame[side][1:0], read_slot[side]};
                commit_read[side][address] = cycle_now;
                if (cycle_now - commit_written[side][address] < least_slack)
                    least_slack = cycle_now - commit_written[side][address];
            end
    end

    // ---- Vectors -----------------------------------------------------------------
    logic [103:0] inputs   [MAX_LINES];
    logic [231:0] expected [MAX_LINES];
    string        name;
    string        expect_name;
    string        fault_name = "";
    int           errors = 0;
    int           checked = 0;
    int           next_expected = 0;

    // cycle on which each table word was last written, for the issue rule
    int written [64];

    // ---- Skips -------------------------------------------------------------------
    // A record is skipped on its own cycle exactly when the case does not take
    // it, which the planted take fault hides from the store.
    int skip_pulses = 0;
    int case_cycle = -1;

    always @(posedge clk120)
        if (case_cycle >= 0) begin
            if (skip)
                skip_pulses++;
            if (skip != (record_valid && record_untaken)) begin
                if (errors < 10)
                    $display("MISMATCH %s cycle %0d: skip %0b, record %0b untaken %0b", name,
                             case_cycle, skip, record_valid, record_untaken);
                errors++;
            end
        end

    task automatic check(input logic [3:0] kind, input int cycle, input logic [207:0] payload);
        logic [231:0] seen;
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

    initial begin
        int input_index;
        int end_cycle;
        int skips;

        if (!$value$plusargs("case=%s", name))
            name = "cs_distribution";
        if (!$value$plusargs("expect=%s", expect_name))
            expect_name = name;
        // a bare +fault moves a row, +fault=take takes every record
        if (!$value$plusargs("fault=%s", fault_name) && $test$plusargs("fault"))
            fault_name = "row";
        if (!(fault_name inside {"", "row", "take"})) begin
            $display("FAIL unknown fault %s", fault_name);
            $finish;
        end
        for (int line = 0; line < MAX_LINES; line++) begin
            inputs[line]   = '0;
            expected[line] = '0;
        end
        for (int word = 0; word < 64; word++)
            written[word] = -1000;
        $readmemh({"tests/cases/units/", name, "_in.hex"}, inputs);
        $readmemh({"tests/cases/units/", expect_name, "_expect.hex"}, expected);

        input_index = 0;
        while (input_index < MAX_LINES - 1 && inputs[input_index][83:80] != 4'hf)
            input_index++;
        end_cycle = int'(inputs[input_index][103:84]);
        skips     = int'(inputs[input_index][75:64]);
        if (inputs[input_index][83:80] != 4'hf || expected[0] == '0) begin
            $display("FAIL %s: vectors missing or without an end line", name);
            $fatal(1);
        end

        // the planted fault moves one row a cycle earlier in the expectation
        if (fault_name == "row")
            for (int line = 0; line < MAX_LINES; line++)
                if (expected[line][231:228] == 4'h3) begin
                    expected[line][227:208] = expected[line][227:208] - 20'd1;
                    break;
                end

        {cand_quality_min, cand_kappa_max, cand_d0_min, prompt_quality_min, prompt_kappa_max,
         prompt_d0_max, prompt_z0_max} = inputs[0][63:2];

        repeat (3) @(posedge clk120);
        #2000 reset120 = 1'b0;

        input_index = 1;
        for (int cycle = 0; cycle < end_cycle; cycle++) begin
            case_cycle    = cycle;
            track_valid   = '0;
            frame_end     = '0;
            verdict_valid = '0;
            verdict_take  = '0;
            record_valid  = 1'b0;
            record_take   = 1'b0;
            record_untaken = 1'b0;
            while (int'(inputs[input_index][103:84]) == cycle) begin
                logic [3:0]  kind;
                logic [1:0]  link;
                logic [11:0] argument;
                logic [63:0] value;
                kind     = inputs[input_index][83:80];
                link     = inputs[input_index][77:76];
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
                        verdict_valid[link]     = 1'b1;
                        verdict_accept[link]    = argument[0];
                        verdict_take[link >> 1] = argument[1];
                    end
                    4'h5: begin
                        record_valid = 1'b1;
                        record_tag   = argument[2:0];
                        record_take  = argument[3] || fault_name == "take";
                        record_untaken = !argument[3];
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
            if (count_valid)
                check(4'h1, cycle + 1, {195'd0, count_slot, count_tag, 1'b0, cand_count,
                                        cand_overflow});
            if (cand_we[0]) begin
                check(4'h2, cycle + 1, {58'd0, cand_addr[0], cand_data[0]});
                written[cand_addr[0]] = cycle + 1;
            end
            if (row_issue[0]) begin
                logic [87:0] engines;
                for (int engine = 7; engine >= 0; engine--)
                    engines[11 * engine +: 11] = {pair_valid[engine], pair_i[engine],
                                                  pair_j[engine]};
                check(4'h3, cycle + 1, {111'd0, pair_row[0], pair_table[0], pair_event[0],
                                        engines});
                // a valid pair may name only words written on an earlier cycle
                for (int engine = 0; engine < 8; engine++)
                    if (pair_valid[engine] && (written[{pair_table[engine], pair_j[engine]}]
                                               >= cycle + 1)) begin
                        $display("MISMATCH %s cycle %0d: engine %0d reads word %0d written on %0d",
                                 name, cycle + 1, engine, pair_j[engine],
                                 written[{pair_table[engine], pair_j[engine]}]);
                        errors++;
                    end
            end

            // every engine sees the same broadcast and rows
            for (int engine = 1; engine < 8; engine++)
                if (cand_we[engine] != cand_we[0] || (cand_we[0] && (cand_addr[engine]
                    != cand_addr[0] || cand_data[engine] != cand_data[0]))
                    || row_issue[engine] != row_issue[0] || pair_row[engine] != pair_row[0]
                    || pair_table[engine] != pair_table[0]
                    || pair_event[engine] != pair_event[0]) begin
                    $display("MISMATCH %s cycle %0d: engine %0d differs from engine 0",
                             name, cycle + 1, engine);
                    errors++;
                end
        end

        if (expected[next_expected][231:228] != 4'hf) begin
            $display("MISMATCH %s: expected outputs remain after the run", name);
            errors++;
        end
        if (read_error || queue_overflow != '0 || sum_late != '0 || release_unclosed != '0
            || int'(skip_count) != skips || skip_pulses != skips) begin
            $display("MISMATCH %s: read error %b, overflow %b, late %b, unclosed %b, skips %0d and %0d pulses",
                     name, read_error, queue_overflow, sum_late, release_unclosed, skip_count,
                     skip_pulses);
            errors++;
        end

        $display("%s: least slack from commit write to read %0d cycles", name, least_slack);
        if (errors == 0)
            $display("PASS %s: %0d outputs", name, checked);
        else
            $display("FAIL %s: %0d of %0d outputs differ", name, errors, checked);
        if (errors != 0)
            $fatal(1);
        $finish;
    end

endmodule
