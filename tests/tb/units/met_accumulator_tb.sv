// ============================================================================
// met_accumulator_tb.sv  MET accumulator behind the decoders and store
// ============================================================================

`timescale 1ps / 1ps

module met_accumulator_tb;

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

    logic [1:0]            sums_valid;
    logic [3:0][18:0]      sum_px;
    logic [3:0][18:0]      sum_py;
    logic [3:0][18:0]      sum_pt;
    logic [1:0]            met_read_valid;
    logic [1:0]            met_read_link;
    logic [1:0][3:0]       met_read_frame;
    logic [1:0][4:0]       met_read_slot;

    for (genvar side = 0; side < 2; side++) begin : g_side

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
            .sums_valid         (sums_valid[side]),
            .sum_px             (sum_px[2*side +: 2]),
            .sum_py             (sum_py[2*side +: 2]),
            .sum_pt             (sum_pt[2*side +: 2]),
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
    logic [5:0]         cand_count;
    logic               cand_overflow;
    logic [15:0]        skip_count;
    logic               read_error;
    logic               event_valid;
    logic [2:0]         event_tag;

    // ---- MET accumulator ---------------------------------------------------------
    logic               met_valid;
    logic [2:0]         met_tag;
    logic [15:0]        met_magnitude;
    logic [12:0]        met_phi;
    logic [15:0]        met_sumpt;
    logic               bins_valid;
    logic [2:0]         bins_tag;
    logic               bin_read_valid = 1'b0;
    logic [2:0]         bin_read_tag = '0;
    logic [5:0]         bin_read_bin = '0;
    logic               bin_read_ready;
    logic               bin_data_valid;
    logic [18:0]        bin_px;
    logic [18:0]        bin_py;
    logic               met_error;

    met_accumulator accumulator (
        .clk120         (clk120),
        .reset120       (reset120),
        .event_valid    (event_valid),
        .event_tag      (event_tag),
        .link_prompts   (release_prompt),
        .link_frame     (release_frame),
        .sums_valid     (sums_valid[0]),
        .link_px        (sum_px),
        .link_py        (sum_py),
        .link_pt        (sum_pt),
        .met_valid      (met_valid),
        .met_tag        (met_tag),
        .met_magnitude  (met_magnitude),
        .met_phi        (met_phi),
        .met_sumpt      (met_sumpt),
        .read_valid     (met_read_valid),
        .read_link      (met_read_link),
        .read_frame     (met_read_frame),
        .read_slot      (met_read_slot),
        .side_valid     (side_valid),
        .side_data      (side_data),
        .bins_valid     (bins_valid),
        .bins_tag       (bins_tag),
        .bin_read_valid (bin_read_valid),
        .bin_read_tag   (bin_read_tag),
        .bin_read_bin   (bin_read_bin),
        .bin_read_ready (bin_read_ready),
        .bin_data_valid (bin_data_valid),
        .bin_px         (bin_px),
        .bin_py         (bin_py),
        .met_error      (met_error)
    );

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
        .met_read_valid  (met_read_valid),
        .met_read_link   (met_read_link),
        .met_read_frame  (met_read_frame),
        .met_read_slot   (met_read_slot),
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
        .count_slot      (),
        .cand_count      (cand_count),
        .cand_overflow   (cand_overflow),
        .event_valid     (event_valid),
        .event_tag       (event_tag),
        .skip_count      (skip_count),
        .skip            (),
        .read_error      (read_error)
    );

    // ---- Vectors -----------------------------------------------------------------
    logic [103:0] inputs   [MAX_LINES];
    logic [231:0] expected [MAX_LINES];
    string        name;
    int           errors = 0;
    int           checked = 0;

    logic       accepted;
    logic [2:0] pending_tags [$];

    // MET words and bins are matched in two streams, because the bins of one
    // event are read while the MET word of the next one is out
    int next_of_kind [16];

    task automatic check(input logic [3:0] kind, input int cycle, input logic [207:0] payload);
        logic [231:0] seen;
        logic [231:0] wanted;
        while (next_of_kind[kind] < MAX_LINES - 1
               && expected[next_of_kind[kind]][231:228] != kind
               && expected[next_of_kind[kind]][231:228] != 4'hf)
            next_of_kind[kind]++;
        wanted = expected[next_of_kind[kind]];
        if (kind == 4'h5)
            wanted[207:38] = '0;
        seen = {kind, 20'(cycle), payload};
        checked++;
        if (wanted !== seen) begin
            if (errors < 10)
                $display("MISMATCH %s cycle %0d: expected %h, seen %h", name, cycle, wanted,
                         seen);
            errors++;
        end
        if (expected[next_of_kind[kind]][231:228] == kind)
            next_of_kind[kind]++;
    endtask

    initial begin
        int input_index;
        int end_cycle;
        int skips;

        if (!$value$plusargs("case=%s", name))
            name = "met_events";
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
        skips     = int'(inputs[input_index][75:64]);
        if (inputs[input_index][83:80] != 4'hf || expected[0] == '0) begin
            $display("FAIL %s: vectors missing or without an end line", name);
            $fatal(1);
        end

        // the planted fault changes one expected z0 bin
        if ($test$plusargs("fault"))
            for (int line = 0; line < MAX_LINES; line++)
                if (expected[line][231:228] == 4'h5 && expected[line][37:0] != '0) begin
                    expected[line][19] = !expected[line][19];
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
            verdict_take  = '0;
            record_valid  = 1'b0;
            record_take   = 1'b0;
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
                        record_take  = argument[3];
                    end
                    default: begin
                        $display("FAIL %s: bad input kind %h", name, kind);
                        $fatal(1);
                    end
                endcase
                input_index++;
            end

            // bins of flushed events are read back in bin order when the port is free
            if (bins_valid) begin
                pending_tags.push_back(bins_tag);
                if (pending_tags.size() > 6) begin
                    $display("MISMATCH %s: bin reads fell behind by %0d events", name,
                             pending_tags.size());
                    errors++;
                end
            end
            if (!bin_read_valid && pending_tags.size() > 0) begin
                bin_read_valid = 1'b1;
                bin_read_tag   = pending_tags.pop_front();
                bin_read_bin   = '0;
            end
            accepted = bin_read_valid && bin_read_ready;

            @(posedge clk120);
            #1000;
            if (accepted) begin
                bin_read_bin = bin_read_bin + 6'd1;
                if (bin_read_bin == 6'd0)
                    bin_read_valid = 1'b0;
            end
            if (met_valid)
                check(4'h4, cycle + 1, {160'd0, met_tag, met_magnitude, met_phi, met_sumpt});
            if (bin_data_valid)
                check(4'h5, 0, {170'd0, bin_px, bin_py});
        end

        for (int kind = 4; kind <= 5; kind++) begin
            while (next_of_kind[kind] < MAX_LINES - 1
                   && expected[next_of_kind[kind]][231:228] != 4'(kind)
                   && expected[next_of_kind[kind]][231:228] != 4'hf)
                next_of_kind[kind]++;
            if (expected[next_of_kind[kind]][231:228] != 4'hf) begin
                $display("MISMATCH %s: expected outputs of kind %0d remain after the run",
                         name, kind);
                errors++;
            end
        end
        if (read_error || met_error || queue_overflow != '0 || sum_late != '0
            || release_unclosed != '0 || int'(skip_count) != skips) begin
            $display("MISMATCH %s: read error %b, MET error %b, overflow %b, late %b, unclosed %b",
                     name, read_error, met_error, queue_overflow, sum_late, release_unclosed);
            errors++;
        end

        if (errors == 0)
            $display("PASS %s: %0d outputs", name, checked);
        else
            $display("FAIL %s: %0d of %0d outputs differ", name, errors, checked);
        if (errors != 0)
            $fatal(1);
        $finish;
    end

endmodule
