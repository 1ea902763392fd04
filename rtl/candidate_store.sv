// ============================================================================
// candidate_store.sv  Candidate numbering, broadcast tree and pair scheduler
// ============================================================================

module candidate_store #(
    parameter int TRANSIT = 1
) (
    input  logic                clk120,
    input  logic                reset120,

    input  logic                record_valid,
    input  logic [2:0]          record_tag,
    input  logic                record_take,
    input  logic [3:0][19:0]    link_candidates,
    input  logic [3:0][3:0]     link_frame,

    output logic [1:0]          read_valid,
    output logic [1:0]          read_link,
    output logic [1:0][3:0]     read_frame,
    output logic [1:0][4:0]     read_slot,
    input  logic [1:0]          met_read_valid,
    input  logic [1:0]          met_read_link,
    input  logic [1:0][3:0]     met_read_frame,
    input  logic [1:0][4:0]     met_read_slot,
    input  logic [1:0]          side_valid,
    input  logic [1:0][143:0]   side_data,
    input  logic [1:0]          side_stale,

    output logic [7:0]          cand_we,
    output logic [7:0][5:0]     cand_addr,
    output logic [7:0][143:0]   cand_data,

    output logic [7:0]          row_issue,
    output logic [7:0]          pair_valid,
    output logic [7:0][4:0]     pair_i,
    output logic [7:0][4:0]     pair_j,
    output logic [7:0]          pair_table,
    output logic [7:0][5:0]     pair_row,
    output logic [7:0][1:0]     pair_event,

    output logic                count_valid,
    output logic [2:0]          count_tag,
    output logic [1:0]          count_slot,
    output logic [5:0]          cand_count,
    output logic                cand_overflow,

    output logic                event_valid,
    output logic [2:0]          event_tag,
    output logic [15:0]         skip_count,
    output logic                skip,
    output logic                read_error
);

    localparam int SLOTS   = 20;
    localparam int GROUPS  = 5;
    localparam int KEPT    = 32;
    localparam int ROWS    = 62;
    localparam int ENGINES = 8;

    // ---- Fixed cycles, counted from the record --------------------------------
    // A request leaves the sequencer REQUEST_AGE + t cycles after the record,
    // and candidate t reaches the engine ports WRITE_AGE + t cycles after it.
    // Row r may name candidates up to the highest j of the row, which is at
    // most r + MAX_LEAD, and must follow that write by a cycle.
    localparam int REQUEST_AGE = 10;
    localparam int SIDE_LATENCY = 3;
    localparam int TREE_DEPTH = 4;
    localparam int WRITE_AGE = REQUEST_AGE + 2 * TRANSIT + SIDE_LATENCY + TREE_DEPTH;
    localparam int SEQUENCE_AGE = REQUEST_AGE - 3;
    localparam int COUNT_AGE = 5;

    function automatic int pair_high(input int pair);
        int high = 1;
        while (high * (high + 1) / 2 <= pair)
            high++;
        return high;
    endfunction

    function automatic int max_lead();
        int lead = 0;
        for (int row = 0; row < ROWS; row++)
            if (pair_high(ENGINES * row + ENGINES - 1) - row > lead)
                lead = pair_high(ENGINES * row + ENGINES - 1) - row;
        return lead;
    endfunction

    localparam int MAX_LEAD = max_lead();
    localparam int SCHEDULE_AGE = WRITE_AGE + 1 + MAX_LEAD;
    localparam int ROW_ROOT_AGE = SCHEDULE_AGE - TREE_DEPTH;

    // ---- Event age -------------------------------------------------------------
    // Event timing takes a record 70 cycles or more after the last taken one.
    // Only a RESYNC brings one closer, and it is skipped because the units
    // behind the store are not built for a shorter spacing. The engine slot
    // counts the taken records alone, so a skipped one never reuses the vote
    // records or the table half of an event still in the engines.
    logic [6:0] age;
    logic       running;
    logic       start;
    logic [2:0] tag;
    logic [1:0] engine_slot;

    assign start       = record_valid && record_take;
    assign skip        = record_valid && !record_take;
    assign event_valid = running && age == 7'd0;
    assign event_tag   = tag;

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            age         <= '0;
            running     <= 1'b0;
            tag         <= '0;
            engine_slot <= '0;
            skip_count  <= '0;
        end else begin
            if (start) begin
                age         <= '0;
                running     <= 1'b1;
                tag         <= record_tag;
                engine_slot <= engine_slot + 2'd1;
            end else if (running && age != 7'h7f) begin
                age <= age + 7'd1;
            end

            if (skip && skip_count != 16'hffff)
                skip_count <= skip_count + 16'd1;
        end
    end

    // ---- Numbering -------------------------------------------------------------
    // Candidate numbers rise with the slot and, within a slot, with the link.
    // base[s] is the number of the first candidate of slot s, valid four
    // cycles after the record, and the total follows in the same cycle.
    logic [3:0]      flags [SLOTS];
    logic [3:0][3:0] frames;
    logic [2:0]      count [SLOTS];
    logic [3:0]      local_base [SLOTS];
    logic [4:0]      group_total [GROUPS];
    logic [6:0]      group_base [GROUPS];
    logic [6:0]      base [SLOTS];
    logic [6:0]      total;

    always_ff @(posedge clk120) begin
        if (start) begin
            for (int slot = 0; slot < SLOTS; slot++)
                for (int link = 0; link < 4; link++)
                    flags[slot][link] <= link_candidates[link][slot];
            frames <= link_frame;
        end

        for (int slot = 0; slot < SLOTS; slot++)
            count[slot] <= 3'($countones(flags[slot]));

        for (int group = 0; group < GROUPS; group++) begin
            logic [4:0] sum;
            sum = '0;
            for (int member = 0; member < 4; member++) begin
                local_base[4 * group + member]  <= sum[3:0];
                sum = sum + 5'(count[4 * group + member]);
            end
            group_total[group] <= sum;
        end

        group_base[0] <= '0;
        group_base[1] <= 7'(group_total[0]);
        group_base[2] <= 7'(group_total[0]) + 7'(group_total[1]);
        group_base[3] <= 7'(group_total[0]) + 7'(group_total[1]) + 7'(group_total[2]);
        group_base[4] <= (7'(group_total[0]) + 7'(group_total[1]))
                       + (7'(group_total[2]) + 7'(group_total[3]));

        for (int slot = 0; slot < SLOTS; slot++)
            base[slot] <= group_base[slot / 4] + 7'(local_base[slot]);

        total <= group_base[4] + 7'(group_total[4]);
    end

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            count_valid   <= 1'b0;
            count_tag     <= '0;
            count_slot    <= '0;
            cand_count    <= '0;
            cand_overflow <= 1'b0;
        end else begin
            count_valid <= running && age == 7'(COUNT_AGE - 1);
            if (running && age == 7'(COUNT_AGE - 1)) begin
                count_tag     <= tag;
                count_slot    <= engine_slot;
                cand_count    <= total > 7'(KEPT) ? 6'(KEPT) : 6'(total);
                cand_overflow <= total > 7'(KEPT);
            end
        end
    end

    // ---- Sequencer -------------------------------------------------------------
    // Candidate t is the one of slot s with 0 <= t - base[s] < count[s]. Nothing
    // feeds back except t, so the search is pipelined over three cycles.
    logic [5:0]       number;
    logic             searching;
    logic [SLOTS-1:0] hit;
    logic [1:0]       slot_rank [SLOTS];
    logic [4:0]       number_1;
    logic             found_1;
    logic [4:0]       slot_2;
    logic [1:0]       rank_2;
    logic [3:0]       flags_2;
    logic [4:0]       number_2;
    logic             found_2;

    // the number and its window are counted in registers, not from the age
    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            searching <= 1'b0;
            number    <= '0;
        end else if (running && age == 7'(SEQUENCE_AGE - 1)) begin
            searching <= 1'b1;
            number    <= '0;
        end else if (searching) begin
            number <= number + 6'd1;
            if (number == 6'(KEPT - 1))
                searching <= 1'b0;
        end
    end

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            hit     <= '0;
            found_1 <= 1'b0;
            found_2 <= 1'b0;
        end else begin
            for (int slot = 0; slot < SLOTS; slot++) begin
                logic [7:0] offset;
                offset = {2'b00, number} - {1'b0, base[slot]};
                hit[slot]       <= searching && !offset[7] && offset[6:0] < 7'(count[slot]);
                slot_rank[slot] <= offset[1:0];
            end
            found_1 <= searching && 7'(number) < total;
            found_2 <= found_1;
        end
    end

    // hit is one-hot, so the selects are OR trees rather than priority chains
    logic [4:0] slot_1;
    logic [1:0] rank_1;
    logic [3:0] flags_1;

    always_comb begin
        slot_1  = '0;
        rank_1  = '0;
        flags_1 = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            slot_1  = slot_1  | ({5{hit[slot]}} & 5'(slot));
            rank_1  = rank_1  | ({2{hit[slot]}} & slot_rank[slot]);
            flags_1 = flags_1 | ({4{hit[slot]}} & flags[slot]);
        end
    end

    always_ff @(posedge clk120) begin
        number_1 <= number[4:0];
        number_2 <= number_1;
        slot_2   <= slot_1;
        rank_2   <= rank_1;
        flags_2  <= flags_1;
    end

    // link of the rank-th candidate in the slot
    function automatic logic [1:0] nth_link(input logic [3:0] present, input logic [1:0] rank);
        int seen = 0;
        nth_link = 2'd0;
        for (int link = 0; link < 4; link++)
            if (present[link]) begin
                if (seen == int'(rank))
                    nth_link = 2'(link);
                seen++;
            end
    endfunction

    logic       request;
    logic [1:0] request_link;
    logic [4:0] request_slot;
    logic [4:0] request_number;

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120)
            request <= 1'b0;
        else
            request <= found_2;
    end

    always_ff @(posedge clk120) begin
        request_link   <= nth_link(flags_2, rank_2);
        request_slot   <= slot_2;
        request_number <= number_2;
    end

    // ---- Side read ports -------------------------------------------------------
    // The accumulator reads prompts in a window of its own after the last
    // candidate request, so a shared cycle is an error, not a conflict.
    logic [1:0]      out_valid [TRANSIT + 1];
    logic [1:0]      out_link  [TRANSIT + 1];
    logic [1:0][3:0] out_frame [TRANSIT + 1];
    logic [1:0][4:0] out_slot  [TRANSIT + 1];
    logic            collision;

    always_comb begin
        for (int side = 0; side < 2; side++) begin
            out_valid[0][side] = met_read_valid[side];
            out_link[0][side]  = met_read_link[side];
            out_frame[0][side] = met_read_frame[side];
            out_slot[0][side]  = met_read_slot[side];
            if (request && request_link[1] == 1'(side)) begin
                out_valid[0][side] = 1'b1;
                out_link[0][side]  = request_link[0];
                out_frame[0][side] = frames[request_link];
                out_slot[0][side]  = request_slot;
            end
        end
        collision = request && met_read_valid[request_link[1]];
    end

    for (genvar stage = 1; stage <= TRANSIT; stage++) begin : g_out_transit
        always_ff @(posedge clk120 or posedge reset120) begin
            if (reset120)
                out_valid[stage] <= '0;
            else
                out_valid[stage] <= out_valid[stage - 1];
        end

        always_ff @(posedge clk120) begin
            out_link[stage]  <= out_link[stage - 1];
            out_frame[stage] <= out_frame[stage - 1];
            out_slot[stage]  <= out_slot[stage - 1];
        end
    end

    assign read_valid = out_valid[TRANSIT];
    assign read_link  = out_link[TRANSIT];
    assign read_frame = out_frame[TRANSIT];
    assign read_slot  = out_slot[TRANSIT];

    // ---- Returning records -----------------------------------------------------
    // The number of each request waits in a delay line for its record. Only
    // one side answers on a cycle, so the record is chosen before the first
    // transit stage and a single word crosses.
    localparam int RETURN_DELAY = 2 * TRANSIT + SIDE_LATENCY;

    logic [RETURN_DELAY:0] pending;
    logic [4:0]            pending_number [RETURN_DELAY + 1];
    logic [1:0]            back_valid [TRANSIT + 1];
    logic [143:0]          back_data  [TRANSIT + 1];
    logic [1:0]            back_stale [TRANSIT + 1];

    assign pending[0]        = request;
    assign pending_number[0] = request_number;
    assign back_valid[0]     = side_valid;
    assign back_data[0]      = side_valid[1] ? side_data[1] : side_data[0];
    assign back_stale[0]     = side_stale;

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120)
            pending[RETURN_DELAY:1] <= '0;
        else
            pending[RETURN_DELAY:1] <= pending[RETURN_DELAY-1:0];
    end

    always_ff @(posedge clk120) begin
        for (int step = 1; step <= RETURN_DELAY; step++)
            pending_number[step] <= pending_number[step - 1];
    end

    for (genvar stage = 1; stage <= TRANSIT; stage++) begin : g_back_transit
        always_ff @(posedge clk120 or posedge reset120) begin
            if (reset120)
                back_valid[stage] <= '0;
            else
                back_valid[stage] <= back_valid[stage - 1];
        end

        always_ff @(posedge clk120) begin
            back_data[stage]  <= back_data[stage - 1];
            back_stale[stage] <= back_stale[stage - 1];
        end
    end

    // ---- Broadcast tree --------------------------------------------------------
    // Every level is registered, with one root, one, two and four copies. An
    // output copy drives the ports of the two engines of one half-row, and
    // keep on the blocks stops synthesis from merging the equal copies. The
    // stale flag of a record comes a cycle after the record.
    logic         arrived;
    logic [1:0]   arrived_side;
    logic [1:0]   arrived_last;

    assign arrived      = pending[RETURN_DELAY];
    assign arrived_side = back_valid[TRANSIT];

    logic               root_we;
    logic [5:0]         root_addr;
    logic [143:0]       root_data;
    logic               level1_we;
    logic [5:0]         level1_addr;
    logic [143:0]       level1_data;
    logic [1:0]         level2_we;
    logic [1:0][5:0]    level2_addr;
    logic [1:0][143:0]  level2_data;
    logic [3:0]         half_we;
    logic [3:0][5:0]    half_addr;
    logic [3:0][143:0]  half_data;

    (* keep *) always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            root_we      <= 1'b0;
            level1_we    <= 1'b0;
            level2_we    <= '0;
            half_we      <= '0;
            read_error   <= 1'b0;
            arrived_last <= '0;
        end else begin
            root_we   <= arrived;
            level1_we <= root_we;
            for (int copy = 0; copy < 2; copy++)
                level2_we[copy] <= level1_we;
            for (int copy = 0; copy < 4; copy++)
                half_we[copy] <= level2_we[copy / 2];

            arrived_last <= arrived ? arrived_side : 2'b00;
            if (collision || (arrived && (arrived_side == 2'b00 || arrived_side == 2'b11))
                || |(back_stale[TRANSIT] & arrived_last))
                read_error <= 1'b1;
        end
    end

    (* keep *) always_ff @(posedge clk120) begin
        root_addr   <= {engine_slot[0], pending_number[RETURN_DELAY]};
        root_data   <= back_data[TRANSIT];
        level1_addr <= root_addr;
        level1_data <= root_data;
        for (int copy = 0; copy < 2; copy++) begin
            level2_addr[copy] <= level1_addr;
            level2_data[copy] <= level1_data;
        end
        for (int copy = 0; copy < 4; copy++) begin
            half_addr[copy] <= level2_addr[copy / 2];
            half_data[copy] <= level2_data[copy / 2];
        end
    end

    always_comb begin
        for (int engine = 0; engine < ENGINES; engine++) begin
            cand_we[engine]   = half_we[engine / 2];
            cand_addr[engine] = half_addr[engine / 2];
            cand_data[engine] = half_data[engine / 2];
        end
    end

    // ---- Pair rows -------------------------------------------------------------
    // Pair 8r + e of row r goes to engine e, pair p being (i, j) with
    // j(j - 1)/2 <= p < j(j + 1)/2. The pairs are a constant table {i, j}.
    typedef logic [79:0] row_table_t [ROWS];

    function automatic logic [79:0] row_pairs(input int row_index);
        logic [79:0] value;
        value = '0;
        for (int engine = 0; engine < ENGINES; engine++) begin
            int pair;
            int high;
            pair = ENGINES * row_index + engine;
            high = pair_high(pair);
            value[10 * engine +: 10] = {5'(pair - high * (high - 1) / 2), 5'(high)};
        end
        return value;
    endfunction

    function automatic row_table_t row_table();
        row_table_t rows_value;
        for (int row_index = 0; row_index < ROWS; row_index++)
            rows_value[row_index] = row_pairs(row_index);
        return rows_value;
    endfunction

    localparam row_table_t PAIR_ROWS = row_table();

    // pairs of a full column order up to each candidate count
    typedef logic [8:0] limit_table_t [KEPT + 1];

    function automatic limit_table_t limit_table();
        limit_table_t limits;
        for (int kept = 0; kept <= KEPT; kept++)
            limits[kept] = 9'(kept * (kept - 1) / 2);
        return limits;
    endfunction

    localparam limit_table_t PAIR_LIMIT = limit_table();

    // pair p is valid when p < kept (kept - 1) / 2, since pairs run in column order
    logic [5:0] row;
    logic       row_run;
    logic [8:0] row_limit;
    logic [1:0] row_event;

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            row_run   <= 1'b0;
            row       <= '0;
            row_limit <= '0;
            row_event <= '0;
        end else if (running && age == 7'(ROW_ROOT_AGE - 1)) begin
            row_run   <= 1'b1;
            row       <= '0;
            row_limit <= PAIR_LIMIT[cand_count];
            row_event <= engine_slot;
        end else if (row_run) begin
            row <= row + 6'd1;
            if (row == 6'(ROWS - 1))
                row_run <= 1'b0;
        end
    end

    // ---- Row tree --------------------------------------------------------------
    // The row number, not the pairs, passes the tree, and the pairs of each
    // engine are looked up from the last copy into the engine's own register.
    logic                  row_issue_0;
    logic [7:0]            row_valid_0;
    logic [5:0]            row_number_0;
    logic [1:0]            row_event_0;
    logic                  row_issue_1;
    logic [7:0]            row_valid_1;
    logic [5:0]            row_number_1;
    logic [1:0]            row_event_1;
    logic [1:0]            row_issue_2;
    logic [1:0][3:0]       row_valid_2;
    logic [1:0][5:0]       row_number_2;
    logic [1:0][1:0]       row_event_2;
    logic [3:0]            half_issue;
    logic [3:0]            half_table;
    logic [3:0][5:0]       half_row;
    logic [3:0][1:0]       half_event;
    logic [1:0][7:0][9:0]  row_rom;

    assign row_rom[0] = PAIR_ROWS[row_number_2[0]];
    assign row_rom[1] = PAIR_ROWS[row_number_2[1]];

    // No keep here, because the table read into kept registers ran away in
    // synthesis, and every engine has a register of its own anyway.
    always_ff @(posedge clk120)
        for (int engine = 0; engine < ENGINES; engine++)
            {pair_i[engine], pair_j[engine]} <= row_rom[engine / 4][engine];

    (* keep *) always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            row_issue_0 <= 1'b0;
            row_valid_0 <= '0;
            row_issue_1 <= 1'b0;
            row_valid_1 <= '0;
            row_issue_2 <= '0;
            row_valid_2 <= '0;
            half_issue  <= '0;
            pair_valid  <= '0;
        end else begin
            row_issue_0 <= row_run;
            for (int engine = 0; engine < ENGINES; engine++)
                row_valid_0[engine] <= row_run && {row, 3'(engine)} < row_limit;
            row_issue_1 <= row_issue_0;
            row_valid_1 <= row_valid_0;
            for (int copy = 0; copy < 2; copy++) begin
                row_issue_2[copy] <= row_issue_1;
                row_valid_2[copy] <= row_valid_1[4 * copy +: 4];
            end
            for (int copy = 0; copy < 4; copy++)
                half_issue[copy] <= row_issue_2[copy / 2];
            for (int engine = 0; engine < ENGINES; engine++)
                pair_valid[engine] <= row_valid_2[engine / 4][engine % 4];
        end
    end

    (* keep *) always_ff @(posedge clk120) begin
        row_number_0 <= row;
        row_event_0  <= row_event;
        row_number_1 <= row_number_0;
        row_event_1  <= row_event_0;
        for (int copy = 0; copy < 2; copy++) begin
            row_number_2[copy] <= row_number_1;
            row_event_2[copy]  <= row_event_1;
        end
        for (int copy = 0; copy < 4; copy++) begin
            half_table[copy] <= row_event_2[copy / 2][0];
            half_row[copy]   <= row_number_2[copy / 2];
            half_event[copy] <= row_event_2[copy / 2];
        end
    end

    always_comb begin
        for (int engine = 0; engine < ENGINES; engine++) begin
            row_issue[engine]  = half_issue[engine / 2];
            pair_table[engine] = half_table[engine / 2];
            pair_row[engine]   = half_row[engine / 2];
            pair_event[engine] = half_event[engine / 2];
        end
    end

endmodule
