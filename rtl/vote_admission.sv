// ============================================================================
// vote_admission.sv  Vote admission and bank queues
// ============================================================================

module vote_admission #(
    parameter int RESULT_DELAY = 116
) (
    input  logic                 clk120,
    input  logic                 rst120,
    input  logic                 clk80,
    input  logic                 rst80,

    input  logic                 event_start,
    input  logic [7:0]           vote_valid,
    input  logic [7:0][6:0]      vote_column,
    input  logic [7:0][6:0]      vote_gridrow,
    input  logic [7:0][7:0]      vote_quality,

    input  logic                 grid_ready,

    input  logic [15:0]          entry_read,
    output logic [15:0][29:0]    entry_data,
    output logic [15:0]          entry_empty,

    output logic                 event_done,
    output logic [7:0]           event_dropcount,
    output logic                 event_votedrop,
    output logic                 result_due,
    output logic                 result_gridinvalid,
    output logic                 staging_error
);

    localparam int LANES  = 8;
    localparam int BANKS  = 16;
    localparam int ROWS   = 62;
    localparam int PERIOD = 72;

    typedef struct packed {
        logic [3:0] count;
        logic [7:0] quality;
    } run_t;

    typedef struct packed {
        logic       first_row;
        logic       flush;
    } tag_t;

    // Compare with a constant written out bit by bit, so that it maps to
    // LUTs and not to a carry chain
    function automatic logic below(input logic [6:0] value, input logic [6:0] limit);
        logic less;
        logic equal;
        less  = 1'b0;
        equal = 1'b1;
        for (int i = 6; i >= 0; i--) begin
            less  = less || (equal && !value[i] && limit[i]);
            equal = equal && value[i] == limit[i];
        end
        return less;
    endfunction

    // ---- Event cycle -----------------------------------------------------------
    logic [6:0] cycle;
    tag_t       tag0;

    always_ff @(posedge clk120 or posedge rst120) begin
        if (rst120)               cycle <= 7'(PERIOD);
        else if (event_start)     cycle <= 7'd1;
        else if (cycle != 7'(PERIOD)) cycle <= cycle + 7'd1;
    end

    // ---- P0 inputs -------------------------------------------------------------
    logic [LANES-1:0]       lane_valid0;
    logic [LANES-1:0][3:0]  lane_bank0;
    logic [LANES-1:0][9:0]  lane_address0;
    logic [LANES-1:0][7:0]  lane_quality0;

    always_ff @(posedge clk120 or posedge rst120) begin
        if (rst120) begin
            tag0        <= '0;
            lane_valid0 <= '0;
        end else begin
            tag0.first_row <= event_start;
            tag0.flush     <= !event_start && cycle == 7'(ROWS);
            lane_valid0    <= (event_start || cycle < 7'(ROWS)) ? vote_valid : '0;
        end
    end

    always_ff @(posedge clk120) begin
        for (int e = 0; e < LANES; e++) begin
            lane_bank0[e]    <= {vote_gridrow[e][1:0], vote_column[e][1:0]};
            lane_address0[e] <= {vote_gridrow[e][6:2], vote_column[e][6:2]};
            lane_quality0[e] <= vote_quality[e];
        end
    end

    // ---- P1 lane pairs ---------------------------------------------------------
    // Entry [e][f] relates lane e to an earlier lane f (f < e).
    tag_t                         tag1;
    logic [LANES-1:0]             lane_valid1;
    logic [LANES-1:0][3:0]        lane_bank1;
    logic [LANES-1:0][9:0]        lane_address1;
    logic [LANES-1:0][7:0]        lane_quality1;
    logic [BANKS-1:0][LANES-1:0]  member1;
    logic [LANES-1:0][LANES-1:0]  same_bank1;
    logic [LANES-1:0][LANES-1:0]  same_bin1;
    logic [LANES-1:0][LANES-1:0]  quality_above1;

    always_ff @(posedge clk120 or posedge rst120) begin
        if (rst120) begin
            tag1        <= '0;
            lane_valid1 <= '0;
        end else begin
            tag1        <= tag0;
            lane_valid1 <= lane_valid0;
        end
    end

    always_ff @(posedge clk120) begin
        lane_bank1    <= lane_bank0;
        lane_address1 <= lane_address0;
        lane_quality1 <= lane_quality0;
        for (int e = 0; e < LANES; e++)
            for (int f = 0; f < LANES; f++) begin
                same_bank1[e][f] <= f < e && lane_valid0[e] && lane_valid0[f] &&
                                    lane_bank0[e] == lane_bank0[f];
                same_bin1[e][f]  <= f < e && lane_valid0[e] && lane_valid0[f] &&
                                    lane_bank0[e] == lane_bank0[f] &&
                                    lane_address0[e] == lane_address0[f];
                quality_above1[e][f] <= f < e && lane_quality0[e] > lane_quality0[f];
            end
    end

    // Bank membership from the valid bits, which a clk120 reset clears, so a
    // row cut by the reset cannot leave an open entry behind
    always_comb
        for (int b = 0; b < BANKS; b++)
            for (int e = 0; e < LANES; e++)
                member1[b][e] = lane_valid1[e] && lane_bank1[e] == 4'(b);

    // ---- P2 runs within the row ------------------------------------------------
    // A run is a stretch of votes to one bin with no vote to another bin of the
    // same bank between them. Every decision is made per lane here, and a bank
    // only sees lane numbers from the next stage on.
    tag_t                         tag_run;
    logic [LANES-1:0][9:0]        lane_address_run;
    logic [LANES-1:0][7:0]        lane_quality_run;
    logic [LANES-1:0][LANES-1:0]  in_run;
    logic [LANES-1:0]             best_run;
    logic [LANES-1:0]             lane_pushed_run;
    logic [LANES-1:0]             lane_head_end_run;
    logic [LANES-1:0][LANES-1:0]  earlier_pushed_run;
    logic [BANKS-1:0][LANES-1:0]  member_run;
    logic [BANKS-1:0][2:0]        first_lane_run;
    logic [BANKS-1:0][2:0]        last_lane_run;

    always_ff @(posedge clk120 or posedge rst120) begin
        if (rst120) begin
            tag_run         <= '0;
            lane_pushed_run <= '0;
            member_run      <= '0;
        end else begin
            tag_run        <= tag1;
            member_run     <= member1;
            for (int p = 0; p < LANES; p++) begin
                logic has_next;
                logic next_same_bin;
                has_next      = 1'b0;
                next_same_bin = 1'b0;
                for (int e = LANES - 1; e > p; e--)
                    if (same_bank1[e][p]) begin
                        has_next      = 1'b1;
                        next_same_bin = same_bin1[e][p];
                    end
                lane_pushed_run[p] <= lane_valid1[p] && has_next && !next_same_bin;
            end
        end
    end

    always_ff @(posedge clk120) begin
        logic [LANES-1:0][LANES-1:0] run;

        lane_address_run  <= lane_address1;
        lane_quality_run  <= lane_quality1;

        // Earlier members of each lane's run
        for (int p = 0; p < LANES; p++)
            for (int f = 0; f < LANES; f++) begin
                logic broken;
                broken = 1'b0;
                for (int g = 0; g < LANES; g++)
                    if (g > f && g < p && same_bank1[p][g] && !same_bin1[p][g]) broken = 1'b1;
                run[p][f] = (f == p) ? lane_valid1[p] : (same_bin1[p][f] && !broken);
            end
        in_run <= run;

        // A lane is the best of its run when it beats every other member,
        // earlier lanes winning ties. Only run ends use the flag, and the run
        // of a run end is complete.
        for (int f = 0; f < LANES; f++) begin
            logic best;
            best = lane_valid1[f];
            for (int g = 0; g < f; g++)
                if (run[f][g] && !quality_above1[f][g]) best = 1'b0;
            for (int g = f + 1; g < LANES; g++)
                if (run[g][f] && quality_above1[g][f]) best = 1'b0;
            best_run[f] <= best;
        end

        for (int p = 0; p < LANES; p++) begin
            logic has_next;
            logic next_same_bin;
            logic head;
            has_next      = 1'b0;
            next_same_bin = 1'b0;
            head          = lane_valid1[p];
            for (int e = LANES - 1; e > p; e--)
                if (same_bank1[e][p]) begin
                    has_next      = 1'b1;
                    next_same_bin = same_bin1[e][p];
                end
            for (int f = 0; f < p; f++)
                if (same_bank1[p][f] && !same_bin1[p][f]) head = 1'b0;

            // Lane closes the first run of its bank in the row
            lane_head_end_run[p] <= head && (!has_next || !next_same_bin);

            // Earlier lanes of the bank that push a run
            for (int f = 0; f < LANES; f++) begin
                logic pushed;
                pushed = 1'b0;
                for (int e = LANES - 1; e > f; e--)
                    if (same_bank1[e][f]) pushed = !same_bin1[e][f];
                earlier_pushed_run[p][f] <= f < p && same_bank1[p][f] && pushed;
            end
        end

        // First and last lane of each bank in the row
        for (int b = 0; b < BANKS; b++) begin
            logic [2:0] first;
            logic [2:0] last;
            first = '0;
            last  = '0;
            for (int p = 0; p < LANES; p++) begin
                logic has_next;
                has_next = 1'b0;
                for (int e = p + 1; e < LANES; e++)
                    if (same_bank1[e][p]) has_next = 1'b1;
                if (member1[b][p] && !(|same_bank1[p])) first = first | 3'(p);
                if (member1[b][p] && !has_next)         last  = last | 3'(p);
            end
            first_lane_run[b] <= first;
            last_lane_run[b]  <= last;
        end
    end

    // ---- P3 run sums, lane numbers and open-bin compare ------------------------
    // The open entry's bin is the last bin voted to the bank since the flush,
    // whatever the credit did, so it is tracked here, two stages ahead of the
    // credit, and compared with the bin of the bank's first lane.
    tag_t                             tag2;
    run_t [LANES-1:0]                 lane_run2;
    logic [BANKS-1:0][2:0]            last_lane2;
    logic [BANKS-1:0][2:0]            head_lane2;
    logic [BANKS-1:0][2:0][2:0]       rank_lane2;
    logic [BANKS-1:0][2:0]            push_count2;
    logic [BANKS-1:0]                 any2;
    logic [BANKS-1:0]                 open2;
    logic [BANKS-1:0]                 carry2;
    logic [BANKS-1:0]                 recent_valid;
    logic [BANKS-1:0][9:0]            recent_address;
    logic [BANKS-1:0][9:0]            first_address;
    logic [BANKS-1:0][9:0]            last_address;

    for (genvar b = 0; b < BANKS; b++) begin : g_address
        admission_mux #(
            .WIDTH (10)
        ) first_select (
            .data   (lane_address_run),
            .select (first_lane_run[b]),
            .enable (1'b1),
            .result (first_address[b])
        );

        admission_mux #(
            .WIDTH (10)
        ) last_select (
            .data   (lane_address_run),
            .select (last_lane_run[b]),
            .enable (1'b1),
            .result (last_address[b])
        );
    end

    always_ff @(posedge clk120 or posedge rst120) begin
        if (rst120) tag2 <= '0;
        else        tag2 <= tag_run;
    end

    always_ff @(posedge clk120 or posedge rst120) begin
        if (rst120) begin
            recent_valid   <= '0;
            recent_address <= '0;
            carry2         <= '0;
            open2          <= '0;
        end else begin
            for (int b = 0; b < BANKS; b++) begin
                carry2[b]        <= recent_valid[b] && |member_run[b] &&
                                    first_address[b] == recent_address[b];
                open2[b]         <= recent_valid[b];
                if (tag_run.flush) begin
                    recent_valid[b] <= 1'b0;
                end else if (|member_run[b]) begin
                    recent_valid[b]   <= 1'b1;
                    recent_address[b] <= last_address[b];
                end
            end
        end
    end

    always_ff @(posedge clk120) begin
        logic [LANES-1:0][2:0] rank;

        for (int p = 0; p < LANES; p++) begin
            logic [3:0] count;
            logic [7:0] quality;

            count   = '0;
            quality = '0;
            for (int f = 0; f <= p; f++) begin
                count = count + 4'(in_run[p][f]);
                if (in_run[p][f] && best_run[f]) quality = quality | lane_quality_run[f];
            end

            lane_run2[p].count   <= count;
            lane_run2[p].quality <= quality;

            // Rank of a pushed run among the pushed runs of its bank
            rank[p] = '0;
            for (int f = 0; f < p; f++)
                rank[p] = rank[p] + 3'(earlier_pushed_run[p][f]);
        end

        // Lane of each pushed run by rank, and the lane that closes the row's
        // first run
        for (int b = 0; b < BANKS; b++) begin
            logic [2:0][2:0] lane_of_rank;
            logic [2:0]      head_lane;
            logic [2:0]      pushes;
            lane_of_rank = '0;
            head_lane    = '0;
            pushes       = '0;
            for (int p = 0; p < LANES; p++) begin
                if (member_run[b][p] && lane_pushed_run[p]) begin
                    pushes = pushes + 3'd1;
                    for (int k = 0; k < 3; k++)
                        if (rank[p] == 3'(k)) lane_of_rank[k] = lane_of_rank[k] | 3'(p);
                end
                if (member_run[b][p] && lane_head_end_run[p]) head_lane = head_lane | 3'(p);
            end
            rank_lane2[b]  <= lane_of_rank;
            push_count2[b] <= pushes;
            any2[b]        <= |member_run[b];
            last_lane2[b]  <= last_lane_run[b];
            head_lane2[b]  <= head_lane;
        end
    end

    // ---- P4 decisions per bank -------------------------------------------------
    // Queue order of a bank's pushes: the head (open entry, with the row's first
    // run added when it continues the open bin), then the pushed runs by rank.
    tag_t                              tag3;
    run_t [LANES-1:0]                  lane_run3;
    logic [BANKS-1:0][2:0][2:0]        rank_lane3;
    logic [BANKS-1:0]                  any3;
    logic [BANKS-1:0]                  carry3;
    logic [BANKS-1:0]                  boundary3;
    logic [BANKS-1:0]                  head_push3;
    logic [BANKS-1:0]                  open_push3;
    logic [BANKS-1:0][2:0]             attempts3;
    logic [BANKS-1:0][3:0]             pushes3;
    logic [BANKS-1:0][2:0]             last_lane3;
    logic [BANKS-1:0][11:0]            head3;
    logic [LANES-1:0][10:0]            lane_tally2;

    always_ff @(posedge clk120 or posedge rst120) begin
        if (rst120) tag3 <= '0;
        else        tag3 <= tag2;
    end

    // Head run selects
    // The head run is selected a cycle early and registered, to keep the
    // select out of the path into the open entry's merge adder.
    always_comb
        for (int p = 0; p < LANES; p++) lane_tally2[p] = {lane_run2[p].count[2:0], lane_run2[p].quality};

    for (genvar b = 0; b < BANKS; b++) begin : g_head
        logic [10:0] head_tally;

        admission_mux #(
            .WIDTH (11)
        ) head_select (
            .data   (lane_tally2),
            .select (head_lane2[b]),
            .enable (carry2[b]),
            .result (head_tally)
        );

        always_ff @(posedge clk120)
            head3[b] <= {carry2[b] && head_lane2[b] == 3'd7 && lane_run2[7].count[3], head_tally};
    end

    always_ff @(posedge clk120) begin
        lane_run3     <= lane_run2;
        rank_lane3    <= rank_lane2;
        last_lane3    <= last_lane2;
        for (int b = 0; b < BANKS; b++) begin
            logic       head_push;
            logic       open_push;
            logic [3:0] pushes;

            if (tag2.flush) begin
                head_push = open2[b];
                open_push = open2[b];
                pushes    = 4'(open2[b]);
            end else begin
                head_push = open2[b] && any2[b] && (!carry2[b] || push_count2[b] != 3'd0);
                open_push = open2[b] && any2[b] && !carry2[b];
                pushes    = 4'(push_count2[b]) + 4'(open_push);
            end

            any3[b]       <= any2[b] && !tag2.flush;
            carry3[b]     <= carry2[b];
            boundary3[b]  <= push_count2[b] != 3'd0;
            head_push3[b] <= head_push;
            open_push3[b] <= open_push;
            pushes3[b]    <= pushes;
            attempts3[b]  <= {|pushes[3:2] || &pushes[1:0], |pushes[3:1], |pushes};
        end
    end

    // ---- Queue reset and grid status --------------------------------------------
    // One reset pair serves the write and read sides of every bank queue. Its
    // write side also holds the admission state that has to agree with the
    // queues, so no event is admitted while a queue is in reset.
    logic link_reset;
    logic read_reset;
    logic grid_ready_at_120;
    logic grid_up;

    cdc_reset_pair queue_reset (
        .a_clk    (clk120),
        .a_rst_in (rst120),
        .a_rst    (link_reset),
        .b_clk    (clk80),
        .b_rst_in (rst80),
        .b_rst    (read_reset)
    );

    cdc_sync grid_ready_sync (
        .clk      (clk120),
        .rst      (link_reset),
        .async_in (grid_ready),
        .sync_out (grid_ready_at_120)
    );

    always_ff @(posedge clk120 or posedge link_reset) begin
        if (link_reset) grid_up <= 1'b0;
        else            grid_up <= grid_ready_at_120;
    end

    // ---- Event admission to the grid -------------------------------------------
    logic admitting;
    logic admit_now;

    // Row 0 decides for the whole event, on the same cycle as its own pushes
    assign admit_now = grid_up && (tag3.first_row || admitting);

    always_ff @(posedge clk120 or posedge link_reset) begin
        if (link_reset)          admitting <= 1'b0;
        else if (tag3.first_row) admitting <= grid_up;
        else if (!grid_up)       admitting <= 1'b0;
    end

    // ---- Lane words for the queue writes ----------------------------------------
    // The lane bins and the open bins wait for the write in LUT RAM delay
    // lines, three cycles behind their registers.
    logic [3:0]                   delay_pointer;
    logic [LANES-1:0][9:0]        lane_address4;
    logic [BANKS-1:0][9:0]        open_address4;
    run_t [LANES-1:0]             lane_run4;
    logic [LANES-1:0][10:0]       lane_tally3;

    always_ff @(posedge clk120 or posedge rst120) begin
        if (rst120) delay_pointer <= '0;
        else        delay_pointer <= delay_pointer + 4'd1;
    end

    delay_ram #(
        .WIDTH (LANES * 10),
        .DELAY (3)
    ) lane_address_delay (
        .clk      (clk120),
        .pointer  (delay_pointer),
        .data_in  (lane_address_run),
        .data_out (lane_address4)
    );

    delay_ram #(
        .WIDTH (BANKS * 10),
        .DELAY (3)
    ) open_address_delay (
        .clk      (clk120),
        .pointer  (delay_pointer),
        .data_in  (recent_address),
        .data_out (open_address4)
    );

    always_ff @(posedge clk120) lane_run4 <= lane_run3;

    always_comb
        for (int p = 0; p < LANES; p++) lane_tally3[p] = {lane_run3[p].count[2:0], lane_run3[p].quality};

    // ---- P5 state per bank -----------------------------------------------------
    logic [3:0]             bank_drops [BANKS];
    logic [BANKS-1:0]       queue_overflow;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank

        // ---- Credit ----------------------------------------------------------
        // Room for one, two and three entries is a credit below 96, 93 and
        // 90 before the drain. The room flags are registered to keep them out
        // of the credit loop. They are formed a cycle ahead by comparing the
        // present credit with 98 - 3j, since the next credit is C - 2 + 3
        // writes, and a credit of 0 or 1 passes every test either way.
        logic [6:0] credit;
        logic [3:1] room;
        logic [5:0] under;
        logic [3:1] room_next;
        logic [3:1] take;
        logic [1:0] accepted;
        logic [1:0] writes;
        logic [3:0] charge;
        logic [6:0] step;
        logic [6:0] credit_next;

        always_comb begin
            take     = attempts3[b] & room;
            accepted = 2'(take[1]) + 2'(take[2]) + 2'(take[3]);
            writes   = accepted + 2'(tag3.flush);

            // Three units an entry in, two out, and never below zero
            case (writes)
                2'd0:    {charge, step} = {4'd0, -7'd2};
                2'd1:    {charge, step} = {4'd3, 7'd1};
                2'd2:    {charge, step} = {4'd6, 7'd4};
                default: {charge, step} = {4'd9, 7'd7};
            endcase
            if (credit[6:1] == 6'd0) credit_next = 7'(charge);
            else                     credit_next = credit + step;

            for (int j = 0; j < 6; j++) under[j] = below(credit, 7'(98 - 3 * j));
            for (int k = 1; k <= 3; k++) room_next[k] = under[int'(writes) + k - 1];
        end

        always_ff @(posedge clk120 or posedge rst120) begin
            if (rst120) begin
                credit        <= '0;
                room          <= '1;
                bank_drops[b] <= '0;
            end else begin
                credit        <= credit_next;
                room          <= room_next;
                bank_drops[b] <= pushes3[b] - 4'(accepted);
            end
        end

        // ---- Open entry ------------------------------------------------------
        // The head run is zero without a carry, so the open entry plus the
        // head run is the head. Only lane 7 can close a run of eight, the one
        // count with bit 3 set.
        logic [10:0] last_tally;
        logic [11:0] last_run;
        logic [11:0] head_run;
        logic [8:0]  open_count;
        logic [7:0]  open_quality;
        logic [8:0]  merged_count;
        logic [7:0]  merged_quality;

        admission_mux #(
            .WIDTH (11)
        ) last_select (
            .data   (lane_tally3),
            .select (last_lane3[b]),
            .enable (1'b1),
            .result (last_tally)
        );

        assign last_run = {last_lane3[b] == 3'd7 && lane_run3[7].count[3], last_tally};
        assign head_run = head3[b];

        assign merged_count   = open_count + 9'(head_run[11:8]);
        assign merged_quality = (open_quality > head_run[7:0]) ? open_quality : head_run[7:0];

        always_ff @(posedge clk120 or posedge rst120) begin
            if (rst120) begin
                open_count   <= '0;
                open_quality <= '0;
            end else if (any3[b]) begin
                if (carry3[b] && !boundary3[b]) begin
                    open_count   <= merged_count;
                    open_quality <= merged_quality;
                end else begin
                    open_count   <= 9'(last_run[11:8]);
                    open_quality <= last_run[7:0];
                end
            end
        end

        // ---- Queue selects ---------------------------------------------------
        // Queue position p lives in RAM p mod 3, so RAM m takes slot
        // (m - place) mod 3 of the row. Its lane number (7 for the head) is
        // formed a cycle before the write from the place and the ranks.
        logic [1:0]            place;
        logic [2:0]            write_q;
        logic [2:0]            token_q;
        logic [2:0][2:0]       source_q;
        logic [10:0]           head_word_q;
        logic [2:0][5:0]       count_high_q;

        always_ff @(posedge clk120 or posedge link_reset) begin
            if (link_reset) begin
                place   <= '0;
                write_q <= '0;
            end else begin
                logic [2:0] sum;
                sum   = 3'(place) + 3'(admit_now ? writes : 2'd0);
                place <= (sum >= 3'd3) ? 2'(sum - 3'd3) : 2'(sum);
                for (int m = 0; m < 3; m++) begin
                    logic [1:0] slot;
                    slot = (2'(m) >= place) ? 2'(m) - place : 2'(m) + 2'd3 - place;
                    write_q[m] <= admit_now && slot < writes;
                end
            end
        end

        always_ff @(posedge clk120) begin
            for (int m = 0; m < 3; m++) begin
                logic [1:0] slot;
                slot = (2'(m) >= place) ? 2'(m) - place : 2'(m) + 2'd3 - place;
                token_q[m]  <= tag3.flush && slot == accepted;

                // Only the head can count past 7 here, since a run of eight
                // votes ends on lane 7, which never pushes
                if (slot == 2'd0 && head_push3[b]) count_high_q[m] <= merged_count[8:3];
                else                               count_high_q[m] <= '0;
                source_q[m] <= (slot == 2'd0 && head_push3[b]) ? 3'd7 :
                               rank_lane3[b][slot - 2'(open_push3[b])];
            end
            head_word_q <= {merged_count[2:0], merged_quality};
        end

        // ---- Queue writes ----------------------------------------------------
        // A token keeps only its kind bit. The queue clears its other fields.
        logic [7:0][20:0]  source_word;
        logic [2:0][27:0]  queue_word;

        always_comb begin
            for (int p = 0; p < 7; p++)
                source_word[p] = {lane_address4[p], lane_run4[p].count[2:0], lane_run4[p].quality};
            source_word[7] = {open_address4[b], head_word_q};
        end

        for (genvar m = 0; m < 3; m++) begin : g_write
            logic [20:0] selected;

            admission_mux #(
                .WIDTH (21)
            ) word_select (
                .data   (source_word),
                .select (source_q[m]),
            .enable (1'b1),
                .result (selected)
            );

            assign queue_word[m] = {token_q[m], selected[20:11], count_high_q[m], selected[10:0]};
        end

        // ---- Bank queue ------------------------------------------------------
        // A level of 15 is the first at which a RAM could hold 16 words, where
        // its 4-bit pointer would wrap onto the reader, so it counts as a
        // write to a full queue.
        logic [3:0] level;

        admission_queue queue (
            .write_clk    (clk120),
            .write_rst    (link_reset),
            .write_enable (write_q),
            .write_word   (queue_word),
            .level        (level),
            .read_clk     (clk80),
            .read_rst     (read_reset),
            .read_enable  (entry_read[b]),
            .read_data    (entry_data[b]),
            .read_empty   (entry_empty[b])
        );

        always_ff @(posedge clk120 or posedge link_reset) begin
            if (link_reset)          queue_overflow[b] <= 1'b0;
            else if (level == 4'd15) queue_overflow[b] <= 1'b1;
        end
    end

    assign staging_error = |queue_overflow;

    // ---- Drop count ------------------------------------------------------------
    // Sixteen bank counts are summed in two stages, four banks at a time.
    logic [3:0][5:0] group_drops;
    logic [7:0]      row_drops;
    logic [8:0]      event_drops;
    logic [2:0]      flush_delay;
    logic [2:0]      first_delay;

    always_ff @(posedge clk120 or posedge rst120) begin
        if (rst120) begin
            group_drops     <= '0;
            row_drops       <= '0;
            event_drops     <= '0;
            flush_delay     <= '0;
            first_delay     <= '0;
            event_done      <= 1'b0;
            event_dropcount <= '0;
            event_votedrop  <= 1'b0;
        end else begin
            logic [9:0] total;
            for (int g = 0; g < 4; g++)
                group_drops[g] <= 6'(bank_drops[4*g]) + 6'(bank_drops[4*g+1]) +
                                  6'(bank_drops[4*g+2]) + 6'(bank_drops[4*g+3]);
            row_drops   <= 8'(group_drops[0]) + 8'(group_drops[1]) +
                           8'(group_drops[2]) + 8'(group_drops[3]);
            flush_delay <= {flush_delay[1:0], tag3.flush};
            first_delay <= {first_delay[1:0], tag3.first_row};

            total = (first_delay[2] ? 10'd0 : 10'(event_drops)) + 10'(row_drops);
            event_drops <= (total > 10'd256) ? 9'd256 : total[8:0];

            event_done <= flush_delay[2];
            if (flush_delay[2]) begin
                event_dropcount <= (total > 10'd255) ? 8'd255 : total[7:0];
                event_votedrop  <= total != 10'd0;
            end
        end
    end

    // ---- Result schedule -------------------------------------------------------
    // Three events can be in flight between cycle 0 and the result cycle. The
    // count starts at the flush decision, one cycle before the token is staged.
    logic [2:0]      slot_active;
    logic [2:0]      slot_timing;
    logic [2:0]      slot_clean;
    logic [2:0][7:0] slot_count;
    logic [1:0]      slot_next;
    logic [1:0]      slot_current;
    logic [2:0]      slot_due;

    always_ff @(posedge clk120 or posedge rst120) begin
        if (rst120) begin
            slot_active  <= '0;
            slot_timing  <= '0;
            slot_clean   <= '0;
            slot_count   <= '0;
            slot_next    <= '0;
            slot_current <= '0;
            slot_due     <= '0;
        end else begin
            slot_due <= '0;
            for (int s = 0; s < 3; s++) begin
                if (!grid_up) slot_clean[s] <= 1'b0;
                if (slot_timing[s]) begin
                    slot_count[s] <= slot_count[s] - 8'd1;
                    if (slot_count[s] == 8'd1) begin
                        slot_timing[s] <= 1'b0;
                        slot_active[s] <= 1'b0;
                        slot_due[s]    <= 1'b1;
                    end
                end
            end
            if (tag3.first_row) begin
                slot_active[slot_next] <= 1'b1;
                slot_clean[slot_next]  <= grid_up;
                slot_current           <= slot_next;
                slot_next              <= (slot_next == 2'd2) ? 2'd0 : slot_next + 2'd1;
            end
            if (tag3.flush && slot_active[slot_current]) begin
                slot_timing[slot_current] <= 1'b1;
                slot_count[slot_current]  <= 8'(RESULT_DELAY + 1);
            end
        end
    end

    always_comb begin
        result_due         = |slot_due;
        result_gridinvalid = 1'b0;
        for (int s = 0; s < 3; s++)
            if (slot_due[s] && !(slot_clean[s] && grid_up)) result_gridinvalid = 1'b1;
    end

endmodule
