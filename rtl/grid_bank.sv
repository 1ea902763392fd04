// ============================================================================
// grid_bank.sv  One vote grid bank with three rotating copies
// ============================================================================

module grid_bank #(
    parameter bit COUNT_FIRST = 1'b0
) (
    input  logic          clk,
    input  logic          rst,

    input  logic          entry_empty,
    output logic          entry_read,
    input  logic [29:0]   entry_data,

    output logic          swept,

    input  logic [1:0]    read_copy,
    input  logic [9:0]    read_address,
    output logic [17:0]   read_data,

    input  logic          release_valid,
    input  logic [1:0]    release_copy,

    output logic          report_valid,
    output logic [1:0]    report_copy,
    output logic [115:0]  report,

    output logic          hold_error
);

    localparam int COPIES = 3;

    typedef enum logic [1:0] {
        COPY_FREE  = 2'd0,
        COPY_FILL  = 2'd1,
        COPY_HELD  = 2'd2,
        COPY_CLEAR = 2'd3
    } copy_state_t;

    typedef struct packed {
        logic       valid;
        logic [9:0] count;
        logic [7:0] quality;
        logic [9:0] address;
    } top_entry_t;

    typedef struct packed {
        logic       valid;
        logic       token;
        logic [9:0] address;
        logic [8:0] count;
        logic [7:0] quality;
        logic [1:0] copy;
    } stage_t;

    typedef struct packed {
        logic       valid;
        logic       token;
        logic [9:0] address;
        logic [1:0] copy;
    } tail_t;

    // One list field on the carry chain. The lower address wins a tie, so the
    // two addresses trade places between the operands instead of being
    // inverted, which would put a LUT in front of every chain input.
    function automatic logic [27:0] field(input logic [17:0] value, input logic [9:0] address);
        return COUNT_FIRST ? {value, address} : {value[7:0], value[17:8], address};
    endfunction

    // A counter this short costs less in LUTs than on a carry chain with its
    // feed-in and feed-out cells.
    function automatic logic [8:0] increment(input logic [8:0] value);
        logic [8:0] result;
        logic       carry;
        carry = 1'b1;
        for (int i = 0; i < 9; i++) begin
            result[i] = value[i] ^ carry;
            carry     = carry & value[i];
        end
        return result;
    endfunction

    // ---- Reset sweep -----------------------------------------------------------
    // The sweep and the clears share one index, since no clear runs during
    // the sweep.
    logic       sweeping;
    logic [8:0] clear_index;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            sweeping <= 1'b1;
            swept    <= 1'b0;
        end else if (sweeping && clear_index == 9'd511) begin
            sweeping <= 1'b0;
            swept    <= 1'b1;
        end
    end

    // ---- Copy states -----------------------------------------------------------
    copy_state_t copy_state [COPIES];

    // ---- S1 entry from the FIFO ------------------------------------------------
    logic   s1_valid;
    stage_t s1;
    logic   s1_blocked;
    logic   s1_go;

    always_comb begin
        s1.valid   = s1_valid;
        s1.token   = entry_data[29];
        s1.address = entry_data[28:19];
        s1.count   = entry_data[18:10];
        s1.quality = entry_data[9:2];
        s1.copy    = entry_data[1:0];
    end

    // An entry whose copy is still held or being cleared waits here, so stale
    // bins never mix into a new event. Only S1 stalls, and the stages behind
    // it keep moving, so forwarding distances can only grow.
    assign s1_blocked = s1_valid && (s1.copy >= 2'(COPIES) ||
                                     copy_state[s1.copy] == COPY_HELD ||
                                     copy_state[s1.copy] == COPY_CLEAR);
    assign s1_go      = s1_valid && !s1_blocked;
    assign entry_read = !sweeping && !entry_empty && (!s1_valid || s1_go);

    always_ff @(posedge clk or posedge rst) begin
        if (rst)             s1_valid <= 1'b0;
        else if (entry_read) s1_valid <= 1'b1;
        else if (s1_go)      s1_valid <= 1'b0;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)             hold_error <= 1'b0;
        else if (s1_blocked) hold_error <= 1'b1;
    end

    // ---- S2 and S3 pipeline ----------------------------------------------------
    stage_t s2;
    stage_t s3;
    tail_t  s4;
    logic   hit4_next;
    logic   hit5_next;
    logic   s3_hit4;
    logic   s3_hit5;

    // Forward compares are made one stage early so S3 only ORs. Entries of
    // two events always have the token of the first between them, so the copy
    // needs no compare, and only S3 can hold that token when S2 meets S4.
    assign hit4_next = s2.valid && !s2.token && s3.valid && !s3.token &&
                       s2.address == s3.address;
    assign hit5_next = s2.valid && !s2.token && s4.valid && !s4.token &&
                       !(s3.valid && s3.token) && s2.address == s4.address;
    assign s3_hit5   = hit5_next && !hit4_next;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            s2      <= '0;
            s3      <= '0;
            s3_hit4 <= 1'b0;
        end else begin
            s2       <= s1;
            s2.valid <= s1_go;
            s3       <= s2;
            s3_hit4  <= hit4_next;
        end
    end

    // ---- Clearing words --------------------------------------------------------
    logic        clear_active;
    logic [1:0]  clear_copy;
    logic        clear_word_valid;
    logic [20:0] clear_word;
    logic        clear_last;
    logic [9:0]  fill_read_address;
    logic [9:0]  held_read_address;

    assign clear_last        = clear_word_valid && clear_word[20];
    assign fill_read_address = sweeping ? {1'b0, clear_index} : s1.address;
    assign held_read_address = sweeping ? {1'b1, clear_index} : read_address;

    // ---- Bin memories ----------------------------------------------------------
    // Port A reads for the fill and port B for clustering. Every output that
    // is not being read is reset, so the copy selects reduce to ORs. A write
    // leaves the output of its port unchanged (NORMAL mode), and every port
    // has a reset cycle before its copy starts writing, so it holds zero then.
    logic [17:0] s3_new;
    logic [17:0] fill_bins [COPIES];
    logic [17:0] held_bins [COPIES];

    for (genvar c = 0; c < COPIES; c++) begin : g_copy
        // Port B writes land on the edge at which a later entry can read the
        // same bin through port A. That read is never used (it is forwarded),
        // so the collision is declared free to let the memory map to one EBR.
        (* no_rw_check *) logic [17:0] bin_memory [1024];

        logic [17:0] fill_read;
        logic [17:0] held_read;
        logic        clearing;
        logic        b_fill;
        logic        a_write;
        logic        a_idle;
        logic [9:0]  a_address;
        logic        b_write;
        logic        b_idle;
        logic [9:0]  b_address;
        logic [17:0] b_value;

        // Both ports write zero on every cycle of the clear, also to the
        // unused half of a list word, because every bin of the copy is zero
        // once it is clear. The list words therefore carry no valid bits.
        always_comb begin
            clearing  = clear_active && clear_copy == 2'(c);
            a_write   = sweeping || (clearing && clear_word_valid);
            a_idle    = !(s1.copy == 2'(c) && !copy_state[c][1]);
            a_address = clearing ? clear_word[9:0] : fill_read_address;

            // The last entries of an event still write after its token has
            // made the copy held, so a fill write comes before the read.
            b_fill    = s3.valid && !s3.token && s3.copy == 2'(c);
            b_write   = b_fill || sweeping || (clearing && clear_word_valid);
            b_idle    = !(read_copy == 2'(c) && copy_state[c] == COPY_HELD);
            b_value   = (sweeping || clearing) ? '0 : s3_new;
            if (clearing)    b_address = clear_word[19:10];
            else if (b_fill) b_address = s3.address;
            else             b_address = held_read_address;
        end

        always_ff @(posedge clk) begin
            if (a_write)     bin_memory[a_address] <= '0;
            else if (a_idle) fill_read <= '0;
            else             fill_read <= bin_memory[a_address];
        end

        always_ff @(posedge clk) begin
            if (b_write)     bin_memory[b_address] <= b_value;
            else if (b_idle) held_read <= '0;
            else             held_read <= bin_memory[b_address];
        end

        assign fill_bins[c] = fill_read;
        assign held_bins[c] = held_read;
    end

    // ---- S3 update -------------------------------------------------------------
    // A forwarded value clears fill_data, and s5_value keeps the S4 value only
    // when S3 will need it, so S3 takes one OR of three registers.
    logic [17:0] fill_data;
    logic [17:0] s3_old;
    logic [17:0] s4_value;
    logic [17:0] s5_value;
    // Only the field results are used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [57:0] chain_low;
    logic [57:0] chain_high;
    logic [19:0] chain_update;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        quality_rises;
    logic        count_full;

    always_ff @(posedge clk) begin
        if (hit4_next || s3_hit5) fill_data <= '0;
        else                      fill_data <= fill_bins[0] | fill_bins[1] | fill_bins[2];

        if (s3_hit5) s5_value <= s4_value;
        else         s5_value <= '0;
    end

    // The count is added as the complement of (~old - count), so both fields
    // of the update subtract and fit one chain. The borrow of the count field
    // is the saturation.
    always_comb begin
        s3_old        = fill_data | s5_value | (s3_hit4 ? s4_value : '0);
        quality_rises = !chain_update[8];
        count_full    = !chain_update[19];
        s3_new[17:8]  = count_full ? 10'd1023 : ~chain_update[18:9];
        s3_new[7:0]   = quality_rises ? s3.quality : s3_old[7:0];
    end

    // ---- S4 --------------------------------------------------------------------
    logic s4_first_touch;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            s4             <= '0;
            s4_value       <= '0;
            s4_first_touch <= 1'b0;
        end else begin
            s4             <= '{valid: s3.valid, token: s3.token, address: s3.address,
                                 copy: s3.copy};
            s4_value       <= s3_new;
            s4_first_touch <= s3.valid && !s3.token && s3_old[17:8] == 10'd0;
        end
    end

    // ---- Top four --------------------------------------------------------------
    // The list has no reset of its own. It is cleared synchronously by the
    // token and through the reset sweep, so the clear maps onto the flop LSR
    // and position 0 loads the candidate with no logic in front of it.
    top_entry_t top [4];
    top_entry_t top_next [4];
    top_entry_t candidate;
    logic [3:0] match;
    logic [3:0] above;
    logic [3:0] load;
    logic       top_clear;

    // ---- Compare chains --------------------------------------------------------
    // The four list comparisons take two carry chains and the S3 update a
    // third. Every field is followed by a bit of 1 minus 0, whose difference
    // bit is the carry out of the field and which restarts the next field with
    // a carry, so nextpnr adds feed-in and feed-out cells once a chain. The
    // cells are placed by hand because yosys splits an inferred chain at
    // constant bits. The low ten bits of a list field are zero exactly when the
    // addresses are equal.
    //
    // The update keeps a chain of its own. Timing follows the carry through
    // every field below a result, so behind the list fields the update would
    // miss the EBR write and ahead of them the list enables.
    localparam int LIST_WIDTH = 58;
    localparam int CHAIN_BITS = 136;
    localparam logic [CHAIN_BITS-1:0] INVERT = {1'b0, 10'h3FF, 125'd0};

    logic [CHAIN_BITS-1:0] chain_minuend;
    logic [CHAIN_BITS-1:0] chain_subtrahend;
    logic [CHAIN_BITS-1:0] chain_difference;

    assign candidate = '{valid: 1'b1, count: s4_value[17:8], quality: s4_value[7:0],
                         address: s4.address};

    assign chain_minuend    = {1'b1, s3_old[17:8], 1'b1, s3_old[7:0],
                               1'b1, field(candidate[27:10], top[3].address),
                               1'b1, field(candidate[27:10], top[2].address),
                               1'b1, field(candidate[27:10], top[1].address),
                               1'b1, field(candidate[27:10], top[0].address)};
    assign chain_subtrahend = {2'b0, s3.count, 1'b0, s3.quality,
                               1'b0, field(top[3][27:10], candidate.address),
                               1'b0, field(top[2][27:10], candidate.address),
                               1'b0, field(top[1][27:10], candidate.address),
                               1'b0, field(top[0][27:10], candidate.address)};

`ifdef SYNTHESIS
    // The count field subtracts from the complement of the old count, which
    // its cells invert in their own LUTs.
    logic [CHAIN_BITS/2-1:0] chain_carry;

    for (genvar k = 0; k < CHAIN_BITS / 2; k++) begin : g_chain
        localparam bit START = k % (LIST_WIDTH / 2) == 0;

        CCU2C #(
            .INIT0     (INVERT[2*k]   ? 16'h6655 : 16'h96AA),
            .INIT1     (INVERT[2*k+1] ? 16'h6655 : 16'h96AA),
            .INJECT1_0 ("NO"),
            .INJECT1_1 ("NO")
        ) unit (
            .CIN  (START ? 1'b1 : chain_carry[START ? 0 : k - 1]),
            .A0   (chain_minuend[2*k]),
            .B0   (chain_subtrahend[2*k]),
            .C0   (1'b1),
            .D0   (1'b1),
            .A1   (chain_minuend[2*k+1]),
            .B1   (chain_subtrahend[2*k+1]),
            .C1   (1'b1),
            .D1   (1'b1),
            .S0   (chain_difference[2*k]),
            .S1   (chain_difference[2*k+1]),
            .COUT (chain_carry[k])
        );
    end
`else
    assign chain_difference = {(chain_minuend[CHAIN_BITS-1:2*LIST_WIDTH] ^
                                INVERT[CHAIN_BITS-1:2*LIST_WIDTH]) -
                               chain_subtrahend[CHAIN_BITS-1:2*LIST_WIDTH],
                               chain_minuend[2*LIST_WIDTH-1:LIST_WIDTH] -
                               chain_subtrahend[2*LIST_WIDTH-1:LIST_WIDTH],
                               chain_minuend[LIST_WIDTH-1:0] - chain_subtrahend[LIST_WIDTH-1:0]};
`endif

    assign chain_low    = chain_difference[LIST_WIDTH-1:0];
    assign chain_high   = chain_difference[2*LIST_WIDTH-1:LIST_WIDTH];
    assign chain_update = chain_difference[CHAIN_BITS-1:2*LIST_WIDTH];

    // A bin in the list never ranks above its own new value, because counts
    // and qualities only grow, so a match is never counted as above.
    always_comb begin
        match[0] = top[0].valid && chain_low[9:0] == 10'd0;
        match[1] = top[1].valid && chain_low[38:29] == 10'd0;
        match[2] = top[2].valid && chain_high[9:0] == 10'd0;
        match[3] = top[3].valid && chain_high[38:29] == 10'd0;
        above[0] = top[0].valid && !chain_low[28];
        above[1] = top[1].valid && !chain_low[57];
        above[2] = top[2].valid && !chain_high[28];
        above[3] = top[3].valid && !chain_high[57];

        // Entries above the new value form a prefix. The new value goes below
        // the last of them, and the entries from there down to the old place
        // of the bin move down by one.
        top_next[0] = candidate;
        for (int i = 1; i < 4; i++)
            top_next[i] = above[i-1] ? candidate : top[i-1];

        for (int i = 0; i < 4; i++) begin
            load[i] = s4.valid && !s4.token && !above[i];
            for (int j = 0; j < i; j++)
                if (match[j]) load[i] = 1'b0;
        end
    end

    assign top_clear = sweeping || (s4.valid && s4.token);

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++)
            if (top_clear)    top[i] <= '0;
            else if (load[i]) top[i] <= top_next[i];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            report       <= '0;
            report_copy  <= '0;
            report_valid <= 1'b0;
        end else begin
            report_valid <= s4.valid && s4.token;
            if (s4.valid && s4.token) begin
                report      <= {top[0], top[1], top[2], top[3]};
                report_copy <= s4.copy;
            end
        end
    end

    // ---- Touched lists ---------------------------------------------------------
    // A word holds two first touches, the first in bits 9:0 and the second in
    // bits 19:10, each written when it occurs. The token writes the upper half
    // with bit 20 set, so clearing needs no word count. The list of a copy is
    // never read while it is written, hence no_rw_check.
    (* no_rw_check *) logic [20:0] touched [256];
    logic       pending;
    logic [5:0] fill_words;

    always_ff @(posedge clk) begin
        if (s4_first_touch && !pending)
            touched[{s4.copy, fill_words}][9:0] <= s4.address;
        if ((s4.valid && s4.token) || (s4_first_touch && pending))
            touched[{s4.copy, fill_words}][20:10] <= {s4.token, s4.address};
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pending    <= 1'b0;
            fill_words <= '0;
        end else if (s4.valid && s4.token) begin
            pending    <= 1'b0;
            fill_words <= '0;
        end else if (s4_first_touch) begin
            pending <= !pending;
            if (pending) fill_words <= 6'(increment({3'b0, fill_words}));
        end
    end

    // ---- Clearing --------------------------------------------------------------
    // The list is read one word a cycle from the start of the clear, and the
    // clear ends on the word that has bit 20 set.
    logic       clear_start;
    logic [1:0] clear_next;

    always_comb begin
        clear_start = 1'b0;
        clear_next  = 2'd0;
        for (int c = COPIES - 1; c >= 0; c--)
            if (copy_state[c] == COPY_CLEAR) begin
                clear_start = 1'b1;
                clear_next  = 2'(c);
            end
    end

    always_ff @(posedge clk)
        clear_word <= touched[{clear_copy, clear_index[5:0]}];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            clear_active     <= 1'b0;
            clear_copy       <= '0;
            clear_word_valid <= 1'b0;
        end else if (!clear_active) begin
            clear_word_valid <= 1'b0;
            if (clear_start) begin
                clear_active <= 1'b1;
                clear_copy   <= clear_next;
            end
        end else begin
            clear_word_valid <= !clear_last;
            if (clear_last) clear_active <= 1'b0;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)                                clear_index <= '0;
        else if (clear_last)                    clear_index <= '0;
        else if (sweeping || clear_active)      clear_index <= increment(clear_index);
    end

    // ---- Copy state machine ----------------------------------------------------
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int c = 0; c < COPIES; c++) copy_state[c] <= COPY_FREE;
        end else begin
            for (int c = 0; c < COPIES; c++) begin
                if (s1_go && s1.copy == 2'(c)) begin
                    if (s1.token)                       copy_state[c] <= COPY_HELD;
                    else if (copy_state[c] == COPY_FREE) copy_state[c] <= COPY_FILL;
                end
                if (release_valid && release_copy == 2'(c) && copy_state[c] == COPY_HELD &&
                    !(s1_go && s1.copy == 2'(c)))
                    copy_state[c] <= COPY_CLEAR;
                if (clear_last && clear_copy == 2'(c))
                    copy_state[c] <= COPY_FREE;
            end
        end
    end

    // ---- Clustering read -------------------------------------------------------
    always_ff @(posedge clk)
        read_data <= held_bins[0] | held_bins[1] | held_bins[2];

endmodule
