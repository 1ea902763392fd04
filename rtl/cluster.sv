// ============================================================================
// cluster.sv  Seed merge, neighbourhood test and vertex ranking
// ============================================================================

module cluster #(
    parameter bit COUNT_FIRST  = 1'b0,
    parameter bit RANK_BY_NSUM = 1'b0
) (
    input  logic               clk80,
    input  logic               rst80,

    input  logic               report_valid,
    input  logic [1:0]         report_copy,
    input  logic [63:0][32:0]  report,

    output logic               read_valid,
    output logic [1:0]         read_copy,
    output logic [6:0]         read_column,
    output logic [6:0]         read_gridrow,
    input  logic               read_data_valid,
    input  logic [8:0][17:0]   read_bins,

    output logic               release_valid,
    output logic [1:0]         release_copy,
    output logic               cluster_error,

    input  logic               clk120,
    input  logic               rst120,
    input  logic               result_due,
    input  logic               result_gridinvalid,
    output logic               result_strobe,
    output logic               result_late,
    output logic [3:0][44:0]   result_vertices
);

    localparam int SEEDS = 16;

    // A report item is valid exactly when its count is above zero, and an
    // empty item is all zeros, so the count stands in for the valid bit and
    // an empty item ranks below every valid one.
    typedef struct packed {
        logic [9:0] count;
        logic [7:0] quality;
        logic [6:0] column;
        logic [6:0] gridrow;
    } seed_t;

    typedef struct packed {
        logic        valid;
        logic [6:0]  column;
        logic [6:0]  gridrow;
        logic [9:0]  count;
        logic [7:0]  quality;
        logic [11:0] nsum;
    } vertex_t;

    typedef struct packed {
        logic [9:0] count;
        logic [7:0] quality;
        logic [4:0] column_high;
        logic [4:0] gridrow_high;
    } leaf_t;

    function automatic logic [17:0] bin_key(input logic [9:0] count, input logic [7:0] quality);
        if (COUNT_FIRST) return {count, quality};
        else             return {quality, count};
    endfunction

    // The compare of a tree node uses the key and only the address bits that
    // can differ between its children. The lower grid address wins a tie of
    // the key, and the bank number fixes the low two bits of column and row.
    // Below the level-4 node, its two banks share the row and the left bank
    // has the lower column. Below a level-3 node, its four banks share the
    // row and the left pair has the lower columns. Below a level-2 node and
    // the root, the left half has the lower rows, whatever the columns. So a
    // left child wins a tie of the bits compared, and the compare gives the
    // same order as the full address. Swapping the compared address bits
    // between the operands makes the lower address the larger operand
    // without inverters in front of the carry chain.
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [27:0] rank_left(input seed_t a, input seed_t b);
        return {bin_key(a.count, a.quality), b.gridrow[6:2], b.column[6:2]};
    endfunction

    function automatic logic [27:0] rank_right(input seed_t a, input seed_t b);
        return {bin_key(b.count, b.quality), a.gridrow[6:2], a.column[6:2]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // ---- Carry cut -------------------------------------------------------------
    // The independent sums and compares of a stage share one carry chain, each
    // closed by a bit that stops the carry, because nextpnr adds a feed-in and
    // a feed-out cell to every chain. The closing bit comes from a flop that
    // holds its working value only out of reset, since synthesis splits a
    // chain at a bit it can prove constant. Sums close with carry_cut low,
    // compares with carry_pass high.
    logic carry_cut;
    logic carry_pass;

    always_ff @(posedge clk80 or posedge rst80) begin
        if (rst80) begin
            carry_cut  <= 1'b1;
            carry_pass <= 1'b0;
        end else begin
            carry_cut  <= 1'b0;
            carry_pass <= 1'b1;
        end
    end

    // ---- Start and backlog -----------------------------------------------------
    // The leaves load straight from the report bus, which vote_grid holds for at
    // least 12 cycles after report_valid. A report that arrives while the tree
    // still emits the previous event waits as pending, and a wait that reaches
    // 12 cycles is an error because the bus may have changed.
    logic       active;
    logic       pending;
    logic [1:0] pending_copy;
    logic [3:0] pending_age;
    logic       start;
    logic [1:0] copy;
    logic [3:0] emitted;
    logic       emit;
    logic       overrun;

    assign start = !active && (pending || report_valid);

    always_ff @(posedge clk80 or posedge rst80) begin
        if (rst80) begin
            pending      <= 1'b0;
            pending_copy <= '0;
            pending_age  <= '0;
            overrun      <= 1'b0;
        end else begin
            if (report_valid && (pending || !start)) begin
                pending      <= !start;
                pending_copy <= report_copy;
                pending_age  <= '0;
                if (pending) overrun <= 1'b1;
            end else if (start) begin
                pending <= 1'b0;
            end else if (pending) begin
                pending_age <= pending_age + 4'd1;
                if (pending_age == 4'd11) overrun <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk80 or posedge rst80) begin
        if (rst80) begin
            active  <= 1'b0;
            copy    <= '0;
            emitted <= '0;
        end else if (start) begin
            active  <= 1'b1;
            copy    <= pending ? pending_copy : report_copy;
            emitted <= '0;
        end else if (emit) begin
            emitted <= emitted + 4'd1;
            if (emitted == 4'(SEEDS - 1)) active <= 1'b0;
        end
    end

    // ---- Merge tree ------------------------------------------------------------
    // Element 1 is the root, element n has children 2n and 2n+1, and elements 16
    // to 31 are the bank lists. Every node holds one registered item and refills
    // from its better child on the cycle it is popped, so the root gives the
    // seeds in rank order, one a cycle, from the fifth cycle after the start.
    // A bank list only moves its read pointer when popped, so the pop that
    // ripples down the tree ends at three flops and not at the whole list. The
    // pointer stops after item 3 and its head is then empty, because an
    // exhausted list can still be popped when empty items tie.
    seed_t      node_head [1:15];
    logic       node_full [1:15];
    leaf_t      bank_list [16][4];
    logic [2:0] bank_pointer [16];
    logic       loaded;

    seed_t elem_head [32];
    logic  elem_full [32];
    logic  pop       [32];
    logic  take      [16];
    logic  load      [16];
    logic  left      [16];

    assign emit = active && node_full[1];

    // ---- Bank heads and level-4 loads --------------------------------------------
    // A head is a 4:1 select of its list, empty once the pointer has set its
    // bit 2, and a level-4 node loads one of two heads. In synthesis they are
    // built from slice cells, two LUTs and a PFUMX for each head bit and an
    // L6MUX21 for each node bit, because the flow maps with -nowidelut and abc
    // takes three LUTs a head bit and one more for the load.
    leaf_t       head [16];
    logic [27:0] pick [8];

`ifdef SYNTHESIS
    for (genvar b = 0; b < 16; b++) begin : g_head
        for (genvar i = 0; i < 28; i++) begin : g_bit
            logic low;
            logic high;

            LUT4 #(.INIT(16'h00CA)) low_pick (
                .A (bank_list[b][0][i]),
                .B (bank_list[b][1][i]),
                .C (bank_pointer[b][0]),
                .D (bank_pointer[b][2]),
                .Z (low)
            );

            LUT4 #(.INIT(16'h00CA)) high_pick (
                .A (bank_list[b][3][i]),
                .B (bank_list[b][2][i]),
                .C (bank_pointer[b][0]),
                .D (bank_pointer[b][2]),
                .Z (high)
            );

            PFUMX half_pick (
                .ALUT (high),
                .BLUT (low),
                .C0   (bank_pointer[b][1]),
                .Z    (head[b][i])
            );
        end
    end

    for (genvar j = 0; j < 8; j++) begin : g_pick
        for (genvar i = 0; i < 28; i++) begin : g_bit
            L6MUX21 node_pick (
                .D0 (head[2*j+1][i]),
                .D1 (head[2*j][i]),
                .SD (left[8+j]),
                .Z  (pick[j][i])
            );
        end
    end
`else
    always_comb
        for (int b = 0; b < 16; b++)
            head[b] = bank_pointer[b][2] ? '0 :
                      bank_list[b][{bank_pointer[b][1], ^bank_pointer[b][1:0]}];

    always_comb
        for (int j = 0; j < 8; j++) pick[j] = left[8+j] ? head[2*j] : head[2*j+1];
`endif

    // Sibling nodes share one carry chain for their compares, and the root
    // has its own, because its result starts the pop
    /* verilator lint_off UNUSEDSIGNAL */
    logic [57:0] compare_a [6];
    logic [57:0] compare_b [6];
    logic [57:0] compare_s [6];
    logic [23:0] root_a;
    logic [23:0] root_b;
    logic [23:0] root_s;
    logic [47:0] upper_a;
    logic [47:0] upper_b;
    logic [47:0] upper_s;
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
        elem_head[0] = '0;
        elem_full[0] = 1'b0;
        for (int e = 1; e < 16; e++) begin
            elem_head[e] = node_head[e];
            elem_full[e] = node_full[e];
        end
        for (int b = 0; b < 16; b++) begin
            leaf_t first;
            first = head[b];
            elem_head[16+b] = {first.count, first.quality, first.column_high, 2'(b % 4),
                               first.gridrow_high, 2'(b / 4)};
            elem_full[16+b] = loaded;
        end

        for (int n = 1; n < 4; n++) begin
            /* verilator lint_off UNUSEDSIGNAL */
            logic [27:0] rank_a;
            logic [27:0] rank_b;
            /* verilator lint_on UNUSEDSIGNAL */
            rank_a = rank_left(elem_head[2*n], elem_head[2*n+1]);
            rank_b = rank_right(elem_head[2*n], elem_head[2*n+1]);
            if (n == 1) begin
                root_a = {carry_pass, rank_a[27:5]};
                root_b = {1'b0, rank_b[27:5]};
            end else begin
                upper_a[24*(n-2) +: 24] = {carry_pass, rank_a[27:5]};
                upper_b[24*(n-2) +: 24] = {1'b0, rank_b[27:5]};
            end
        end
        for (int n = 4; n < 16; n++) begin
            compare_a[n/2-2][29*(n%2) +: 29] = {carry_pass,
                                                rank_left(elem_head[2*n], elem_head[2*n+1])};
            compare_b[n/2-2][29*(n%2) +: 29] = {1'b0,
                                                rank_right(elem_head[2*n], elem_head[2*n+1])};
        end
        root_s  = root_a - root_b;
        upper_s = upper_a - upper_b;
        for (int c = 0; c < 6; c++) compare_s[c] = compare_a[c] - compare_b[c];

        for (int e = 0; e < 32; e++) pop[e] = 1'b0;
        pop[1] = emit;
        for (int n = 0; n < 16; n++) begin
            left[n] = 1'b0;
            take[n] = 1'b0;
            load[n] = 1'b0;
        end
        for (int n = 1; n < 16; n++) begin
            left[n]    = (n == 1) ? root_s[23] : (n < 4) ? upper_s[24*(n-2) + 23] :
                         compare_s[n/2-2][29*(n%2) + 28];
            take[n]    = !elem_full[n] || pop[n];
            load[n]    = take[n] && elem_full[2*n] && elem_full[2*n+1];
            pop[2*n]   = load[n] && left[n];
            pop[2*n+1] = load[n] && !left[n];
        end
    end

    for (genvar n = 1; n < 16; n++) begin : g_node
        always_ff @(posedge clk80 or posedge rst80) begin
            if (rst80)        node_full[n] <= 1'b0;
            else if (start)   node_full[n] <= 1'b0;
            else if (load[n]) node_full[n] <= 1'b1;
            else if (take[n]) node_full[n] <= 1'b0;
        end

        // A level-4 node takes its item from pick, with the bank bits of its
        // column and row added
        if (n >= 8) begin : g_level4
            always_ff @(posedge clk80)
                if (load[n]) begin
                    leaf_t item;
                    item         = pick[n-8];
                    node_head[n] <= {item.count, item.quality, item.column_high,
                                     2'((2*n - 16) % 4) | 2'(!left[n]), item.gridrow_high,
                                     2'((2*n - 16) / 4)};
                end
        end else begin : g_upper
            always_ff @(posedge clk80)
                if (load[n]) node_head[n] <= left[n] ? elem_head[2*n] : elem_head[2*n+1];
        end
    end

    always_ff @(posedge clk80 or posedge rst80) begin
        if (rst80)      loaded <= 1'b0;
        else if (start) loaded <= 1'b1;
    end

    for (genvar b = 0; b < 16; b++) begin : g_leaf
        for (genvar k = 0; k < 4; k++) begin : g_slot
            always_ff @(posedge clk80)
                if (start) bank_list[b][k] <= {report[4*b+k][31:14], report[4*b+k][13:9],
                                               report[4*b+k][6:2]};
        end

        // The pointer counts 0, 1, 3, 2 in its low bits (Gray code), which
        // takes fewer LUTs than a binary count, and then sets bit 2. Item 3
        // is therefore on input A of the high head LUT.
        always_ff @(posedge clk80 or posedge rst80)
            if (rst80)
                bank_pointer[b] <= '0;
            else if (start)
                bank_pointer[b] <= '0;
            else if (pop[16+b] && !bank_pointer[b][2])
                bank_pointer[b] <= {bank_pointer[b][1] && !bank_pointer[b][0], bank_pointer[b][0],
                                    !bank_pointer[b][1]};
    end

    // ---- Neighbourhood reads ---------------------------------------------------
    /* verilator lint_off UNUSEDSIGNAL */
    seed_t root;
    /* verilator lint_on UNUSEDSIGNAL */
    logic  root_valid;

    assign root         = node_head[1];
    assign root_valid   = root.count != 10'd0;
    assign read_valid   = emit && root_valid;
    assign read_copy    = copy;
    assign read_column  = root.column;
    assign read_gridrow = root.gridrow;

    // The last read reaches the bank EBR on the cycle after read_valid, while
    // the copy is still held, so the release can follow the last emission.
    always_ff @(posedge clk80 or posedge rst80) begin
        if (rst80) begin
            release_valid <= 1'b0;
            release_copy  <= '0;
        end else begin
            release_valid <= emit && emitted == 4'(SEEDS - 1);
            release_copy  <= copy;
        end
    end

    // ---- Seed delay to the read data -------------------------------------------
    // Count and quality of a seed are not delayed, because the centre bin read
    // back from the held copy carries the same values.
    typedef struct packed {
        logic       live;
        logic       first;
        logic       last;
        logic       valid;
        logic [6:0] column;
        logic [6:0] gridrow;
    } stage_t;

    stage_t seed_delay [3];

    always_ff @(posedge clk80 or posedge rst80) begin
        if (rst80) begin
            for (int i = 0; i < 3; i++) seed_delay[i] <= '0;
        end else begin
            seed_delay[0] <= {emit, emitted == 4'd0, emitted == 4'(SEEDS - 1), root_valid,
                              root.column, root.gridrow};
            seed_delay[1] <= seed_delay[0];
            seed_delay[2] <= seed_delay[1];
        end
    end

    // ---- T1 bins registered ----------------------------------------------------
    stage_t           arriving;
    stage_t           stage1;
    logic [8:0][17:0] bins1;
    logic             misaligned;

    assign arriving = seed_delay[2];

    always_ff @(posedge clk80 or posedge rst80) begin
        if (rst80) stage1 <= '0;
        else       stage1 <= arriving;
    end

    always_ff @(posedge clk80) bins1 <= read_bins;

    always_ff @(posedge clk80 or posedge rst80) begin
        if (rst80) misaligned <= 1'b0;
        else       misaligned <= read_data_valid != (arriving.live && arriving.valid);
    end

    // ---- T2 neighbour test and partial sums ------------------------------------
    // Neighbours 0 to 3 lie at lower grid addresses and win a tie of count and
    // quality, so each is tested for at or above the peak. Neighbours 5 to 8
    // lose a tie, so the peak is tested for at or above each of them. The
    // eight compares share two carry chains.
    stage_t      stage2;
    logic [17:0] centre2;
    logic        beaten2;
    logic [11:0] row2 [3];
    /* verilator lint_off UNUSEDSIGNAL */
    logic [75:0] neighbour_a [2];
    logic [75:0] neighbour_b [2];
    logic [75:0] neighbour_s [2];
    /* verilator lint_on UNUSEDSIGNAL */
    logic [32:0] pair_a;
    logic [32:0] pair_b;
    logic [32:0] pair_s;
    logic [35:0] row_a;
    logic [35:0] row_b;
    logic [35:0] row_s;
    logic        beaten;

    always_comb begin
        logic [17:0] peak;
        logic [7:0]  occupied;
        peak = bin_key(bins1[4][17:8], bins1[4][7:0]);
        for (int i = 0; i < 8; i++) begin
            logic [17:0] neighbour;
            logic [17:0] other;
            neighbour   = bins1[(i < 4) ? i : i + 1];
            other       = bin_key(neighbour[17:8], neighbour[7:0]);
            occupied[i] = neighbour[17:8] != 10'd0;
            neighbour_a[i/4][19*(i%4) +: 19] = {carry_pass, (i < 4) ? other : peak};
            neighbour_b[i/4][19*(i%4) +: 19] = {1'b0, (i < 4) ? peak : other};
        end
        for (int h = 0; h < 2; h++) neighbour_s[h] = neighbour_a[h] - neighbour_b[h];

        beaten = 1'b0;
        for (int i = 0; i < 8; i++) begin
            logic at_or_above;
            at_or_above = neighbour_s[i/4][19*(i%4) + 18];
            if (i < 4 && occupied[i] && at_or_above)   beaten = 1'b1;
            if (i >= 4 && occupied[i] && !at_or_above) beaten = 1'b1;
        end

        // Row sums of the counts, two chains in series
        for (int g = 0; g < 3; g++) begin
            pair_a[11*g +: 11] = {carry_cut, 10'(bins1[3*g] >> 8)};
            pair_b[11*g +: 11] = {1'b0, 10'(bins1[3*g+1] >> 8)};
        end
        pair_s = pair_a + pair_b;
        for (int g = 0; g < 3; g++) begin
            row_a[12*g +: 12] = {carry_cut, pair_s[11*g +: 11]};
            row_b[12*g +: 12] = {2'b00, 10'(bins1[3*g+2] >> 8)};
        end
        row_s = row_a + row_b;
    end

    always_ff @(posedge clk80 or posedge rst80) begin
        if (rst80) begin
            stage2  <= '0;
            centre2 <= '0;
            beaten2 <= 1'b0;
        end else begin
            stage2  <= stage1;
            centre2 <= bins1[4];
            beaten2 <= beaten;
        end
    end

    always_ff @(posedge clk80)
        for (int g = 0; g < 3; g++) row2[g] <= row_s[12*g +: 12];

    // ---- T3 vertex decision ----------------------------------------------------
    logic        live3;
    logic        first3;
    logic        last3;
    vertex_t     vertex3;
    logic [12:0] total_pair;
    logic [13:0] total;

    // Two chains, because yosys maps a three-input sum to LUTs
    assign total_pair = {carry_cut, row2[0]} + {1'b0, row2[1]};
    assign total      = {carry_cut, total_pair} + {2'b00, row2[2]};

    always_ff @(posedge clk80 or posedge rst80) begin
        if (rst80) begin
            live3   <= 1'b0;
            first3  <= 1'b0;
            last3   <= 1'b0;
            vertex3 <= '0;
        end else begin
            live3   <= stage2.live;
            first3  <= stage2.first;
            last3   <= stage2.last;
            vertex3 <= {stage2.live && stage2.valid && !beaten2, stage2.column, stage2.gridrow,
                        centre2, (total > 14'd4095) ? 12'd4095 : total[11:0]};
        end
    end

    // ---- Ranking ---------------------------------------------------------------
    // Seeds arrive in rank order, so the peak order needs only an append. The
    // nsum order inserts by nsum, and an equal nsum keeps the earlier seed.
    vertex_t ranked      [4];
    vertex_t ranked_base [4];
    logic    [2:0] position;
    logic    write_result;

    // Elements are copied to scalars before a field is selected, because Icarus
    // does not elaborate a field select on an element of an unpacked array.
    always_comb begin
        for (int k = 0; k < 4; k++) ranked_base[k] = first3 ? '0 : ranked[k];

        position = 3'd4;
        for (int k = 3; k >= 0; k--) begin
            /* verilator lint_off UNUSEDSIGNAL */
            vertex_t entry;
            /* verilator lint_on UNUSEDSIGNAL */
            entry = ranked_base[k];
            if (!entry.valid || (RANK_BY_NSUM && vertex3.nsum > entry.nsum)) position = 3'(k);
        end
    end

    always_ff @(posedge clk80 or posedge rst80) begin
        if (rst80) write_result <= 1'b0;
        else       write_result <= live3 && last3;
    end

    if (RANK_BY_NSUM) begin : g_insert
        vertex_t ranked_next [4];

        always_comb
            for (int k = 0; k < 4; k++) begin
                if (!vertex3.valid || 3'(k) < position) ranked_next[k] = ranked_base[k];
                else if (3'(k) == position)             ranked_next[k] = vertex3;
                else                                    ranked_next[k] = ranked_base[(k > 0) ? k - 1 : 0];
            end

        always_ff @(posedge clk80 or posedge rst80) begin
            if (rst80) begin
                for (int k = 0; k < 4; k++) ranked[k] <= '0;
            end else if (live3) begin
                for (int k = 0; k < 4; k++) ranked[k] <= ranked_next[k];
            end
        end
    end else begin : g_append
        // Only the valid bits are cleared, by the first seed of every event
        // before the list is written out, and the other fields of a slot
        // that the event leaves empty are not defined. A clear of every field
        // would take a LUT a bit, since synthesis keeps synchronous resets in
        // the LUTs.
        for (genvar k = 0; k < 4; k++) begin : g_slot
            logic        slot_valid;
            logic [43:0] slot_fields;

            always_ff @(posedge clk80) begin
                if (live3 && first3 && (k > 0 || !vertex3.valid))
                    slot_valid <= 1'b0;
                else if (live3 && vertex3.valid && position == 3'(k))
                    slot_valid <= 1'b1;
                if (live3 && vertex3.valid && position == 3'(k))
                    slot_fields <= vertex3[43:0];
            end

            assign ranked[k] = {slot_valid, slot_fields};
        end
    end

    // ---- Result crossing -------------------------------------------------------
    logic [179:0] result_word;
    logic [179:0] result_read;
    logic         result_full;
    logic         result_empty;
    logic         result_pop;

    always_comb
        for (int k = 0; k < 4; k++) result_word[45*k +: 45] = ranked[k];

    /* verilator lint_off PINCONNECTEMPTY */
    cdc_fifo #(
        .WIDTH      (180),
        .DEPTH_LOG2 (2),
        .RAM_STYLE  ("block")
    ) result_fifo (
        .wr_clk   (clk80),
        .wr_rst   (rst80),
        .wr_en    (write_result),
        .wr_data  (result_word),
        .wr_full  (result_full),
        .wr_level (),
        .rd_clk   (clk120),
        .rd_rst   (rst120),
        .rd_en    (result_pop),
        .rd_data  (result_read),
        .rd_empty (result_empty),
        .rd_level ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ---- Errors ----------------------------------------------------------------
    always_ff @(posedge clk80 or posedge rst80) begin
        if (rst80) cluster_error <= 1'b0;
        else if (overrun || misaligned || (write_result && result_full)) cluster_error <= 1'b1;
    end

    // ---- Result on clk120 ------------------------------------------------------
    // A late result is still written when it is ready, so it is counted in
    // stale and dropped on arrival. A grid-invalid event follows every reset of
    // the crossing and finds the FIFO empty, so it clears the count.
    logic       take_result;
    logic       deliver;
    logic [1:0] stale;
    logic       delivered;

    assign take_result = result_due && !result_gridinvalid;
    assign deliver     = take_result && !result_empty && stale == 2'd0;
    assign result_pop  = !result_empty && (take_result || stale != 2'd0);

    always_ff @(posedge clk120 or posedge rst120) begin
        if (rst120) begin
            stale         <= '0;
            delivered     <= 1'b0;
            result_strobe <= 1'b0;
            result_late   <= 1'b0;
        end else begin
            result_strobe <= result_due;
            delivered     <= deliver;
            result_late   <= take_result && !deliver;
            if (result_due && result_gridinvalid)
                stale <= '0;
            else if (take_result && !deliver && result_empty && stale != 2'd3)
                stale <= stale + 2'd1;
            else if (!take_result && result_pop)
                stale <= stale - 2'd1;
        end
    end

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic [44:0] word;
            word               = result_read[45*k +: 45];
            word[44]           = delivered && word[44];
            result_vertices[k] = word;
        end
    end

endmodule
