// ============================================================================
// vertex_detail.sv  Mean z and tracks of the four vertices
// ============================================================================

module vertex_detail (
    input  logic              clk120,
    input  logic              rst120,

    input  logic              result_strobe,
    input  logic [3:0][44:0]  result_vertices,
    input  logic [1:0]        result_event,
    input  logic [2:0]        result_tag,

    output logic [7:0][6:0]   record_address,
    input  logic [7:0][47:0]  record_even_data,
    input  logic [7:0][47:0]  record_odd_data,

    output logic              vertex_valid,
    output logic [2:0]        vertex_tag,
    output logic [1:0]        vertex_index,
    output logic [71:0]       vertex_block,
    output logic              detail_error
);

    localparam int ENGINES = 8;
    localparam int RECORDS = 2 * ENGINES;
    localparam int SCAN    = 31;

    // ---- Step schedule ---------------------------------------------------------
    // Step 0 is the cycle after result_strobe. Record address m is presented on
    // step m, its data reaches the ports three steps later and the registers
    // below one step after that.
    localparam int STEP_COUNT      = 7;
    localparam int STEP_BEST       = 9;
    localparam int STEP_ACCUMULATE = 9;
    localparam int STEP_DIVIDE     = STEP_ACCUMULATE + SCAN;
    localparam int STEP_REREAD     = STEP_DIVIDE + 1;
    localparam int STEP_TRACKS     = STEP_REREAD + 4;
    localparam int STEP_OUTPUT     = 54;
    localparam int STEP_LAST       = STEP_OUTPUT + 3;

    typedef struct packed {
        logic        valid;
        logic [6:0]  column;
        logic [6:0]  gridrow;
        logic [9:0]  count;
        logic [7:0]  quality;
        logic [11:0] nsum;
    } vertex_t;

    // ---- Carry cut -------------------------------------------------------------
    // The independent sums and compares of a stage share one carry chain, each
    // closed by a bit that stops the carry, because nextpnr adds a feed-in and
    // a feed-out cell to every chain. The closing bit comes from a flop that
    // holds its working value only out of reset, since synthesis splits a
    // chain at a bit it can prove constant. Sums close with carry_cut low,
    // compares with carry_pass high.
    logic carry_cut;
    logic carry_pass;

    always_ff @(posedge clk120 or posedge rst120) begin
        if (rst120) begin
            carry_cut  <= 1'b1;
            carry_pass <= 1'b0;
        end else begin
            carry_cut  <= 1'b0;
            carry_pass <= 1'b1;
        end
    end

    // ---- Control ---------------------------------------------------------------
    // Every phase flag is registered a step ahead of the steps it names, so
    // the wide enables of the trees and dividers come straight from a flop.
    logic       starting;
    logic       running;
    logic [5:0] step;
    logic       running_next;
    logic [5:0] step_next;
    logic [1:0] event_parity;
    vertex_t    vertex [4];

    // Counters are incremented through explicit logic, because an inferred
    // adder of five or more bits takes a carry chain with its feed-in and
    // feed-out cells.
    function automatic logic [5:0] increment(input logic [5:0] value);
        logic [5:0] result;
        logic       carry;
        carry = 1'b1;
        for (int i = 0; i < 6; i++) begin
            result[i] = value[i] ^ carry;
            carry     = carry && value[i];
        end
        return result;
    endfunction

    assign starting     = result_strobe && !running;
    assign running_next = starting || (running && step != 6'(STEP_LAST));
    assign step_next    = starting ? 6'd0 : increment(step);

    // A phase flag rises on its first step and falls after its last one.
    // Equality with a constant keeps each decode in LUTs.
    function automatic logic phase(input logic held, input logic [5:0] first,
                                   input logic [5:0] last);
        return running_next && (step_next == first || (held && step_next != last + 6'd1));
    endfunction

    always_ff @(posedge clk120 or posedge rst120) begin
        if (rst120) begin
            running      <= 1'b0;
            step         <= '0;
            detail_error <= 1'b0;
        end else begin
            running <= running_next;
            step    <= running_next ? step_next : 6'd0;
            if (result_strobe && running) detail_error <= 1'b1;
        end
    end

    // Kept names give the cells derived from the flags short netlist names.
    logic first_step;
    (* keep *) logic scanning;
    (* keep *) logic rereading;
    (* keep *) logic count_step;
    logic best_step;
    (* keep *) logic accumulate;
    (* keep *) logic divide_run;
    logic track_select;
    (* keep *) logic track_capture;
    (* keep *) logic output_step;

    always_ff @(posedge clk120 or posedge rst120) begin
        if (rst120) begin
            first_step    <= 1'b0;
            scanning      <= 1'b0;
            rereading     <= 1'b0;
            count_step    <= 1'b0;
            best_step     <= 1'b0;
            accumulate    <= 1'b0;
            divide_run    <= 1'b0;
            track_select  <= 1'b0;
            track_capture <= 1'b0;
            output_step   <= 1'b0;
        end else begin
            first_step    <= starting;
            scanning      <= phase(scanning, 6'd0, 6'(SCAN - 2));
            rereading     <= phase(rereading, 6'(STEP_REREAD - 1), 6'(STEP_REREAD + 2));
            count_step    <= phase(count_step, 6'(STEP_COUNT), 6'(STEP_COUNT + SCAN - 1));
            best_step     <= phase(best_step, 6'(STEP_BEST), 6'(STEP_BEST + SCAN - 1));
            accumulate    <= phase(accumulate, 6'(STEP_ACCUMULATE),
                                   6'(STEP_ACCUMULATE + SCAN - 1));
            divide_run    <= phase(divide_run, 6'(STEP_DIVIDE + 1), 6'(STEP_DIVIDE + 11));
            track_select  <= phase(track_select, 6'(STEP_TRACKS - 1), 6'(STEP_TRACKS + 2));
            track_capture <= phase(track_capture, 6'(STEP_TRACKS), 6'(STEP_TRACKS + 3));
            output_step   <= phase(output_step, 6'(STEP_OUTPUT), 6'(STEP_LAST));
        end
    end

    always_ff @(posedge clk120 or posedge rst120) begin
        if (rst120) begin
            event_parity <= '0;
            vertex_tag   <= '0;
            for (int v = 0; v < 4; v++) vertex[v] <= '0;
        end else if (starting) begin
            event_parity <= result_event;
            vertex_tag   <= result_tag;
            for (int v = 0; v < 4; v++) vertex[v] <= result_vertices[v];
        end
    end

    // ---- Record addresses ------------------------------------------------------
    // The scan sends row pair m on step m. After the scan each vertex's best
    // record is read again for its tracks, so the selection trees carry only a
    // position and not the 14 track bits.
    logic [4:0] best_pair [4];
    logic [4:0] address_pair;
    logic [4:0] pair_next;
    logic [1:0] reread_index;

    always_comb begin
        pair_next = address_pair;
        if (starting)       pair_next = '0;
        else if (scanning)  pair_next = 5'(increment(6'(address_pair)));
        else if (rereading) pair_next = best_pair[reread_index];
    end

    always_ff @(posedge clk120 or posedge rst120) begin
        if (rst120) begin
            address_pair   <= '0;
            reread_index   <= '0;
            record_address <= '0;
        end else begin
            address_pair <= pair_next;
            if (starting)       reread_index <= '0;
            else if (rereading) reread_index <= reread_index + 2'd1;
            for (int e = 0; e < ENGINES; e++)
                record_address[e] <= {starting ? result_event : event_parity, pair_next};
        end
    end

    // ---- Record registers ------------------------------------------------------
    // Every z sum is offset by 1,024, so that it is unsigned and the divider
    // needs no sign handling. The sign bit of a record z is inverted inside the
    // level-1 adders, not in front of these registers, where it would take a
    // LUT for each record.
    logic [RECORDS-1:0] record_valid;
    logic [13:0]        record_bin     [RECORDS];
    logic [7:0]         record_quality [RECORDS];
    logic [10:0]        record_z       [RECORDS];
    logic [13:0]        record_tracks  [RECORDS];

    // Ports are copied to scalars before a part is selected, because Icarus
    // rejects a part select on an element chosen by a loop variable.
    always_ff @(posedge clk120) begin
        for (int e = 0; e < ENGINES; e++) begin
            logic [47:0] even;
            logic [47:0] odd;
            even = record_even_data[e];
            odd  = record_odd_data[e];
            record_valid[e]             <= even[47];
            record_valid[ENGINES + e]   <= odd[47];
            record_bin[e]               <= even[46:33];
            record_bin[ENGINES + e]     <= odd[46:33];
            record_quality[e]           <= even[32:25];
            record_quality[ENGINES + e] <= odd[32:25];
            record_z[e]                 <= even[24:14];
            record_z[ENGINES + e]       <= odd[24:14];
            record_tracks[e]            <= even[13:0];
            record_tracks[ENGINES + e]  <= odd[13:0];
        end
    end

    // ---- Match stages ----------------------------------------------------------
    // Records 0 to 7 are row 2m, engines 0 to 7, and records 8 to 15 row 2m+1,
    // which is pair order. The z sums and the best record trees start from
    // the registered match. An invalid vertex may match, since its block is
    // zero whatever its sums are.
    logic [RECORDS-1:0] match [4];
    logic [10:0]        match_z [RECORDS];
    logic [7:0]         match_quality [RECORDS];

    // The bin compare is kept as 2-bit slices, one LUT each, because abc maps
    // the whole 14-bit compare to about half as many LUTs again.
    (* keep *) logic [6:0] slice_equal [4][RECORDS];

    always_comb begin
        for (int r = 0; r < RECORDS; r++) begin
            logic [13:0] bin;
            bin = record_bin[r];
            for (int v = 0; v < 4; v++) begin
                /* verilator lint_off UNUSEDSIGNAL */
                vertex_t peak;
                /* verilator lint_on UNUSEDSIGNAL */
                logic [13:0] peak_bin;
                peak     = vertex[v];
                peak_bin = {peak.column, peak.gridrow};
                for (int k = 0; k < 7; k++)
                    slice_equal[v][r][k] = bin[2*k +: 2] == peak_bin[2*k +: 2];
            end
        end
    end

    always_ff @(posedge clk120) begin
        for (int r = 0; r < RECORDS; r++) begin
            match_z[r]       <= record_z[r];
            match_quality[r] <= record_quality[r];
            for (int v = 0; v < 4; v++) begin
                logic [6:0] equal;
                equal = slice_equal[v][r];
                // Half of the compare clears the flop through its reset, so
                // the match is two LUTs after the slices and not three
                if (!(record_valid[r] && &equal[6:4])) match[v][r] <= 1'b0;
                else                                   match[v][r] <= &equal[3:0];
            end
        end
    end

    // ---- Hit counts ------------------------------------------------------------
    // Each row of a row pair is counted alone, then the two counts are added
    // on one chain for the four vertices.
    logic [3:0]  row_hits  [4][2];
    logic [4:0]  pair_hits [4];
    logic [19:0] hits_a;
    logic [19:0] hits_b;
    logic [19:0] hits_s;

    always_ff @(posedge clk120)
        for (int v = 0; v < 4; v++)
            for (int h = 0; h < 2; h++) begin
                logic [3:0] total;
                total = '0;
                for (int e = 0; e < ENGINES; e++) total = total + 4'(match[v][ENGINES*h + e]);
                row_hits[v][h] <= total;
            end

    always_comb begin
        for (int v = 0; v < 4; v++) begin
            hits_a[5*v +: 5] = {carry_cut, row_hits[v][0]};
            hits_b[5*v +: 5] = {1'b0, row_hits[v][1]};
        end
        hits_s = hits_a + hits_b;
    end

    always_ff @(posedge clk120)
        for (int v = 0; v < 4; v++) pair_hits[v] <= hits_s[5*v +: 5];

    // ---- Z sum trees -----------------------------------------------------------
    // One adder level a stage keeps the adders apart, which yosys would
    // otherwise merge into a LUT compressor. The adders of a level share a
    // carry chain, each sum closed by carry_cut in its top bit.
    logic [11:0] level1_z [4][8];
    logic [12:0] level2_z [4][4];
    logic [13:0] level3_z [4][2];
    logic [14:0] row_pair_z [4];
    logic [95:0] level1_s [4];

    // Level 1 adds the z of a pair of records, each only when it matches. In
    // synthesis every bit is one CCU2C half whose LUT masks both operands, so
    // no masked copy of the z is registered for each vertex. INIT 7888 is
    // (A and B) xor (C and D), and its low four bits give A and B as the
    // generate. The eleventh half, INIT 4B44, inverts the sign bit of both z
    // as it masks them. The twelfth half of a sum, INIT 1000, passes the carry
    // in to its sum bit and cuts it with carry_cut.
`ifdef SYNTHESIS
    for (genvar v = 0; v < 4; v++) begin : g_level1
        logic [96:0] carry;

        assign carry[0] = 1'b0;

        for (genvar k = 0; k < 96; k += 2) begin : g_cell
            localparam int PAIR    = k / 12;
            localparam int BIT     = k % 12;
            localparam bit CLOSING = BIT == 10;

            CCU2C #(
                .INIT0     (CLOSING ? 16'h4B44 : 16'h7888),
                .INIT1     (CLOSING ? 16'h1000 : 16'h7888),
                .INJECT1_0 ("NO"),
                .INJECT1_1 ("NO")
            ) adder (
                .CIN  (carry[k]),
                .A0   (match_z[2*PAIR][BIT]),
                .B0   (match[v][2*PAIR]),
                .C0   (match_z[2*PAIR+1][BIT]),
                .D0   (match[v][2*PAIR+1]),
                .A1   (CLOSING ? 1'b0 : match_z[2*PAIR][BIT+1]),
                .B1   (CLOSING ? 1'b0 : match[v][2*PAIR]),
                .C1   (CLOSING ? carry_cut : match_z[2*PAIR+1][BIT+1]),
                .D1   (CLOSING ? 1'b1 : match[v][2*PAIR+1]),
                .S0   (level1_s[v][k]),
                .S1   (level1_s[v][k+1]),
                .COUT (carry[k+2])
            );
        end
    end
`else
    always_comb
        for (int v = 0; v < 4; v++)
            for (int i = 0; i < 8; i++)
                level1_s[v][12*i +: 12] = (match[v][2*i]   ? 12'(match_z[2*i]   ^ 11'h400) : 12'd0) +
                                          (match[v][2*i+1] ? 12'(match_z[2*i+1] ^ 11'h400) : 12'd0);
`endif

    logic [103:0] level2_a [2];
    logic [103:0] level2_b [2];
    logic [103:0] level2_s [2];
    logic [111:0] level3_a;
    logic [111:0] level3_b;
    logic [111:0] level3_s;
    logic [59:0]  level4_a;
    logic [59:0]  level4_b;
    logic [59:0]  level4_s;

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            for (int v = 0; v < 2; v++)
                for (int i = 0; i < 4; i++) begin
                    level2_a[h][52*v + 13*i +: 13] = {carry_cut, level1_z[2*h+v][2*i]};
                    level2_b[h][52*v + 13*i +: 13] = {1'b0, level1_z[2*h+v][2*i+1]};
                end
            level2_s[h] = level2_a[h] + level2_b[h];
        end
        for (int v = 0; v < 4; v++) begin
            for (int i = 0; i < 2; i++) begin
                level3_a[28*v + 14*i +: 14] = {carry_cut, level2_z[v][2*i]};
                level3_b[28*v + 14*i +: 14] = {1'b0, level2_z[v][2*i+1]};
            end
            level4_a[15*v +: 15] = {carry_cut, level3_z[v][0]};
            level4_b[15*v +: 15] = {1'b0, level3_z[v][1]};
        end
        level3_s = level3_a + level3_b;
        level4_s = level4_a + level4_b;
    end

    always_ff @(posedge clk120) begin
        for (int v = 0; v < 4; v++) begin
            for (int i = 0; i < 8; i++) level1_z[v][i] <= level1_s[v][12*i +: 12];
            for (int i = 0; i < 4; i++) level2_z[v][i] <= level2_s[v/2][52*(v%2) + 13*i +: 13];
            for (int i = 0; i < 2; i++) level3_z[v][i] <= level3_s[28*v + 14*i +: 14];
            row_pair_z[v] <= level4_s[15*v +: 15];
        end
    end

    // ---- Best record trees -----------------------------------------------------
    // The trees start from the match, a stage ahead of the z sums. The
    // quality compares of levels 1 and 2 do not depend on the vertex, so they
    // are made once for the four trees, and the trees carry only hit flags
    // and record positions up to level 2. Level 3 reads the qualities of its
    // two candidates from a shared copy. Every compare is a subtraction whose
    // carry lands in a closing bit, the left operand at or above the right.
    typedef struct packed {
        logic       hit;
        logic [7:0] quality;
        logic [3:0] position;
    } best_t;

    logic [7:0]  quality1 [RECORDS];
    logic [7:0]  quality2 [RECORDS];

    always_ff @(posedge clk120)
        for (int r = 0; r < RECORDS; r++) begin
            quality1[r] <= match_quality[r];
            quality2[r] <= quality1[r];
        end

    // Level 1 compares record 2i with 2i+1
    logic [7:0]  first_higher;
    logic [35:0] pair_a [2];
    logic [35:0] pair_b [2];
    logic [35:0] pair_s [2];

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            for (int i = 0; i < 4; i++) begin
                pair_a[h][9*i +: 9] = {carry_pass, match_quality[8*h + 2*i]};
                pair_b[h][9*i +: 9] = {1'b0, match_quality[8*h + 2*i + 1]};
            end
            pair_s[h] = pair_a[h] - pair_b[h];
            for (int i = 0; i < 4; i++) first_higher[4*h + i] = pair_s[h][9*i + 8];
        end
    end

    logic [7:0] level1_hit    [4];
    logic [7:0] level1_second [4];

    always_ff @(posedge clk120)
        for (int v = 0; v < 4; v++)
            for (int i = 0; i < 8; i++) begin
                logic first_hit;
                logic second_hit;
                first_hit  = match[v][2*i];
                second_hit = match[v][2*i+1];
                level1_hit[v][i]    <= first_hit || second_hit;
                level1_second[v][i] <= second_hit && (!first_hit || !first_higher[i]);
            end

    // Level 2 compares each record of pair 2j with each of pair 2j+1, bit
    // 2x+y of group_higher[j] for record 4j+x at or above record 4j+2+y. The
    // compares are made with level 1 and registered, so no carry chain lies on
    // the level-2 select.
    logic [3:0]  group_higher [4];
    logic [35:0] group_a [4];
    logic [35:0] group_b [4];
    logic [35:0] group_s [4];

    always_comb
        for (int j = 0; j < 4; j++) begin
            for (int k = 0; k < 4; k++) begin
                group_a[j][9*k +: 9] = {carry_pass, match_quality[4*j + k/2]};
                group_b[j][9*k +: 9] = {1'b0, match_quality[4*j + 2 + k%2]};
            end
            group_s[j] = group_a[j] - group_b[j];
        end

    always_ff @(posedge clk120)
        for (int j = 0; j < 4; j++)
            for (int k = 0; k < 4; k++) group_higher[j][k] <= group_s[j][9*k + 8];

    logic [3:0]      level2_hit   [4];
    logic [3:0][1:0] level2_index [4];

    always_ff @(posedge clk120)
        for (int v = 0; v < 4; v++)
            for (int j = 0; j < 4; j++) begin
                logic first_hit;
                logic second_hit;
                logic first_pick;
                logic second_pick;
                logic keep;
                first_hit   = level1_hit[v][2*j];
                second_hit  = level1_hit[v][2*j+1];
                first_pick  = level1_second[v][2*j];
                second_pick = level1_second[v][2*j+1];
                keep        = first_hit &&
                              (!second_hit || group_higher[j][{first_pick, second_pick}]);
                level2_hit[v][j]   <= first_hit || second_hit;
                level2_index[v][j] <= keep ? {1'b0, first_pick} : {1'b1, second_pick};
            end

    // A level-3 candidate quality is a 4:1 select of its group, and the node
    // loads one of two candidates. In synthesis each select is two LUTs and a
    // PFUMX and the load is an L6MUX21, since abc would take three LUTs a bit
    // for the select and one more for the load.
    logic [7:0] candidate_quality [4][4];
    logic [7:0] level3_quality    [4][2];
    logic [1:0] keep3 [4];

`ifdef SYNTHESIS
    for (genvar v = 0; v < 4; v++) begin : g_level3
        for (genvar j = 0; j < 4; j++) begin : g_group
            for (genvar k = 0; k < 8; k++) begin : g_bit
                logic low;
                logic high;

                LUT4 #(.INIT(16'hCACA)) low_pick (
                    .A (quality2[4*j][k]),
                    .B (quality2[4*j+1][k]),
                    .C (level2_index[v][j][0]),
                    .D (1'b0),
                    .Z (low)
                );

                LUT4 #(.INIT(16'hCACA)) high_pick (
                    .A (quality2[4*j+2][k]),
                    .B (quality2[4*j+3][k]),
                    .C (level2_index[v][j][0]),
                    .D (1'b0),
                    .Z (high)
                );

                PFUMX half_pick (
                    .ALUT (high),
                    .BLUT (low),
                    .C0   (level2_index[v][j][1]),
                    .Z    (candidate_quality[v][j][k])
                );
            end
        end

        for (genvar i = 0; i < 2; i++) begin : g_node
            for (genvar k = 0; k < 8; k++) begin : g_bit
                L6MUX21 node_pick (
                    .D0 (candidate_quality[v][2*i+1][k]),
                    .D1 (candidate_quality[v][2*i][k]),
                    .SD (keep3[v][i]),
                    .Z  (level3_quality[v][i][k])
                );
            end
        end
    end
`else
    always_comb
        for (int v = 0; v < 4; v++)
            for (int j = 0; j < 4; j++)
                candidate_quality[v][j] = quality2[4*j + int'(level2_index[v][j])];

    always_comb
        for (int v = 0; v < 4; v++)
            for (int i = 0; i < 2; i++)
                level3_quality[v][i] = keep3[v][i] ? candidate_quality[v][2*i]
                                                   : candidate_quality[v][2*i+1];
`endif

    best_t level3_best [4][2];
    best_t row_pair_best [4];

    // A chain holds the compares of one level only. A compare whose result
    // selects a register that another compare on the same chain reads would
    // loop, and a 4-state simulator then keeps the whole chain unknown, since
    // it makes every bit of a sum unknown for one unknown input. A result
    // leaves its chain after the carry has rippled through every compare
    // below it, so no chain holds more than four.
    logic [19:0] compare3_a [4];
    logic [19:0] compare3_b [4];
    logic [19:0] compare3_s [4];
    logic [39:0] compare4_a;
    logic [39:0] compare4_b;
    logic [39:0] compare4_s;
    logic        keep4 [4];
    logic        best_held [4];

    logic               best_hit      [4];
    logic [7:0]         best_quality  [4];
    logic [3:0]         best_position [4];
    logic [7:0]         pair_quality  [4];
    logic [3:0]         pair_position [4];

    always_comb begin
        for (int v = 0; v < 4; v++) begin
            best_t pair_best;
            pair_best = row_pair_best[v];
            pair_quality[v]  = pair_best.quality;
            pair_position[v] = pair_best.position;
            best_held[v] = {best_hit[v], best_quality[v]} >= {pair_best.hit, pair_best.quality};
            for (int i = 0; i < 2; i++) begin
                compare3_a[v][10*i +: 10] = {carry_pass, level2_hit[v][2*i],
                                             candidate_quality[v][2*i]};
                compare3_b[v][10*i +: 10] = {1'b0, level2_hit[v][2*i+1],
                                             candidate_quality[v][2*i+1]};
            end
            begin
                /* verilator lint_off UNUSEDSIGNAL */
                best_t first;
                best_t second;
                /* verilator lint_on UNUSEDSIGNAL */
                first  = level3_best[v][0];
                second = level3_best[v][1];
                compare4_a[10*v +: 10] = {carry_pass, first.hit, first.quality};
                compare4_b[10*v +: 10] = {1'b0, second.hit, second.quality};
            end
        end
        for (int v = 0; v < 4; v++) compare3_s[v] = compare3_a[v] - compare3_b[v];
        compare4_s = compare4_a - compare4_b;
        for (int v = 0; v < 4; v++) begin
            for (int i = 0; i < 2; i++) keep3[v][i] = compare3_s[v][10*i + 9];
            keep4[v] = compare4_s[10*v + 9];
        end
    end

    always_ff @(posedge clk120) begin
        for (int v = 0; v < 4; v++) begin
            for (int i = 0; i < 2; i++) begin
                logic [1:0] index;
                index = keep3[v][i] ? level2_index[v][2*i] : level2_index[v][2*i+1];
                level3_best[v][i] <= {level2_hit[v][2*i] || level2_hit[v][2*i+1],
                                      level3_quality[v][i], 1'(i), !keep3[v][i], index};
            end
            begin
                best_t first;
                best_t second;
                best_t winner;
                first  = level3_best[v][0];
                second = level3_best[v][1];
                winner = keep4[v] ? first : second;
                // A row pair without a hit carries quality 0, so the
                // accumulator takes it exactly when it ranks strictly above
                // the best so far
                if (!first.hit && !second.hit) winner.quality = '0;
                row_pair_best[v] <= winner;
            end
        end
    end

    // ---- Accumulators ----------------------------------------------------------
    // A later row pair replaces the best record only with a strictly higher
    // quality, so the earlier record in pair order keeps a tie. The hit count
    // is kept as 511 less its value, so that the divider adds it.
    logic [19:0] z_sum [4];
    logic [19:0] step_sum [4];
    logic        fits [4];
    logic [8:0]  hits_inverted [4];
    logic [4:0]  best_row_pair;

    logic [39:0] count_a;
    logic [39:0] count_b;
    logic [39:0] count_s;

    always_comb begin
        for (int v = 0; v < 4; v++) begin
            count_a[10*v +: 10] = {carry_pass, hits_inverted[v]};
            count_b[10*v +: 10] = {5'd0, pair_hits[v]};
        end
        count_s = count_a - count_b;
    end

    always_ff @(posedge clk120) begin
        if (first_step)     best_row_pair <= '0;
        else if (best_step) best_row_pair <= 5'(increment(6'(best_row_pair)));
    end

    always_ff @(posedge clk120) begin
        for (int v = 0; v < 4; v++) begin
            if (first_step) begin
                z_sum[v]         <= '0;
                hits_inverted[v] <= '1;
            end else begin
                if (accumulate)
                    z_sum[v] <= step_sum[v];
                else if (divide_run)
                    z_sum[v] <= {fits[v] ? step_sum[v][18:10] : z_sum[v][18:10], z_sum[v][9:0],
                                 fits[v]};
                if (count_step) hits_inverted[v] <= count_s[10*v +: 9];
            end

            // Only the hit flag is cleared for a pass, because a best quality
            // without the flag never wins the compare
            if (first_step)
                best_hit[v] <= 1'b0;
            else if (best_step && !best_held[v])
                best_hit[v] <= 1'b1;
        end
    end

    // The best record registers take the reset only so that a 4-state
    // simulator sees a known first compare.
    always_ff @(posedge clk120 or posedge rst120) begin
        if (rst120) begin
            for (int v = 0; v < 4; v++) begin
                best_quality[v]  <= '0;
                best_position[v] <= '0;
                best_pair[v]     <= '0;
            end
        end else begin
            for (int v = 0; v < 4; v++) begin
                if (best_step && !best_held[v]) begin
                    best_quality[v]  <= pair_quality[v];
                    best_position[v] <= pair_position[v];
                    best_pair[v]     <= best_row_pair;
                end
            end
        end
    end

    // ---- Divider ---------------------------------------------------------------
    // Restoring division of the offset sum by the hit count, 11 quotient bits,
    // in the sum register itself. The offset sum is below 2,048 times the
    // count, so its top nine bits are already below the divisor and serve as
    // the remainder, and the quotient less 1,024 is the mean z, which is the
    // quotient with bit 10 inverted. The low dividend bits shift out as the
    // quotient bits shift in, and the remainder stays below 512.
    //
    // The divider step runs on the carry chain of the accumulation. While
    // accumulate is low, each bit adds the inverted hit count at bits 10 to 18
    // and a one elsewhere, and the chain starts every vertex with a carry,
    // so bits 10 to 19 give the top of the sum less the count and the carry
    // out of bit 19 gives the quotient bit.
`ifdef SYNTHESIS
    // Every data bit is one CCU2C half with INIT 665A, which is A xor B with
    // D high and A xor C with D low, A being the generate. A carry half, INIT
    // 00AA with D tied high, passes its carry in to its sum as the quotient
    // bit and gives divide_run as the carry in of the next vertex. Two chains
    // of two vertices each keep the quotient path short.
    for (genvar c = 0; c < 2; c++) begin : g_step
        logic [44:0] carry;
        logic [43:0] half_sum;
        logic [43:0] in_a;
        logic [43:0] in_b;
        logic [43:0] in_c;
        logic [43:0] in_d;

        assign carry[0] = 1'b0;

        // Half 0 starts the chain, halves 1 to 20 and 22 to 41 are the bits of
        // the two vertices, halves 21 and 42 carry their quotient bits and
        // half 43 is spare.
        for (genvar k = 0; k < 44; k++) begin : g_half
            localparam int VERTEX = 2*c + ((k > 21) ? 1 : 0);
            localparam int BIT    = (k > 21) ? k - 22 : k - 1;

            if (BIT >= 0 && BIT < 20) begin : g_data
                assign in_a[k] = z_sum[VERTEX][BIT];
                if (BIT < 15) begin : g_row
                    assign in_b[k] = row_pair_z[VERTEX][BIT];
                end else begin : g_high
                    assign in_b[k] = 1'b0;
                end
                if (BIT >= 10 && BIT < 19) begin : g_count
                    assign in_c[k] = hits_inverted[VERTEX][BIT-10];
                end else begin : g_one
                    assign in_c[k] = 1'b1;
                end
                assign in_d[k] = accumulate;
            end else begin : g_carry
                assign in_a[k] = (k < 43) ? divide_run : 1'b0;
                assign in_b[k] = 1'b0;
                assign in_c[k] = 1'b0;
                assign in_d[k] = 1'b1;
            end
        end

        for (genvar k = 0; k < 44; k += 2) begin : g_cell
            localparam bit DATA0 = (k > 0 && k < 21) || (k > 21 && k < 42);
            localparam bit DATA1 = (k + 1 < 21) || (k + 1 > 21 && k + 1 < 42);

            CCU2C #(
                .INIT0     (DATA0 ? 16'h665A : 16'h00AA),
                .INIT1     (DATA1 ? 16'h665A : 16'h00AA),
                .INJECT1_0 ("NO"),
                .INJECT1_1 ("NO")
            ) adder (
                .CIN  (carry[k]),
                .A0   (in_a[k]),
                .B0   (in_b[k]),
                .C0   (in_c[k]),
                .D0   (in_d[k]),
                .A1   (in_a[k+1]),
                .B1   (in_b[k+1]),
                .C1   (in_c[k+1]),
                .D1   (in_d[k+1]),
                .S0   (half_sum[k]),
                .S1   (half_sum[k+1]),
                .COUT (carry[k+2])
            );
        end

        for (genvar v = 0; v < 2; v++) begin : g_vertex
            assign step_sum[2*c+v] = half_sum[21*v + 1 +: 20];
            assign fits[2*c+v]     = half_sum[21*v + 21];
        end
    end
`else
    always_comb
        for (int v = 0; v < 4; v++) begin
            logic [10:0] difference;
            difference = {1'b0, z_sum[v][19:10]} + {2'b01, hits_inverted[v]} + 11'd1;
            if (accumulate) step_sum[v] = z_sum[v] + 20'(row_pair_z[v]);
            else            step_sum[v] = {difference[9:0], z_sum[v][9:0]};
            fits[v] = difference[10];
        end
`endif

    // ---- Tracks of the best records --------------------------------------------
    // The position of each vertex's best record is registered as its re-read
    // data reaches the record registers, and the tracks are a 16:1 select,
    // zero when the vertex is absent or has no hit. In synthesis each half
    // of eight records is four LUTs, two PFUMX and an L6MUX21 a bit, and one
    // more LUT picks the row and clears. The tracks shift in, vertex 0 first,
    // and shift on out with the blocks.
    logic [13:0] tracks [4];
    logic [1:0]  track_index;
    logic [3:0]  track_position;
    logic        track_hit;
    logic [13:0] track_pick;

    always_ff @(posedge clk120) begin
        if (first_step)
            track_index <= '0;
        else if (track_select)
            track_index <= track_index + 2'd1;
    end

    always_ff @(posedge clk120) begin
        /* verilator lint_off UNUSEDSIGNAL */
        vertex_t peak;
        /* verilator lint_on UNUSEDSIGNAL */
        peak           = vertex[track_index];
        track_position <= best_position[track_index];
        track_hit      <= track_select && best_hit[track_index] && peak.valid;
    end

`ifdef SYNTHESIS
    for (genvar k = 0; k < 14; k++) begin : g_track
        logic [1:0] half;

        for (genvar h = 0; h < 2; h++) begin : g_half
            logic [3:0] pair;
            logic [1:0] quad;

            for (genvar i = 0; i < 4; i++) begin : g_pair
                LUT4 #(.INIT(16'hCACA)) pair_pick (
                    .A (record_tracks[8*h + 2*i][k]),
                    .B (record_tracks[8*h + 2*i + 1][k]),
                    .C (track_position[0]),
                    .D (1'b0),
                    .Z (pair[i])
                );
            end

            for (genvar i = 0; i < 2; i++) begin : g_quad
                PFUMX quad_pick (
                    .ALUT (pair[2*i+1]),
                    .BLUT (pair[2*i]),
                    .C0   (track_position[1]),
                    .Z    (quad[i])
                );
            end

            L6MUX21 half_pick (
                .D0 (quad[0]),
                .D1 (quad[1]),
                .SD (track_position[2]),
                .Z  (half[h])
            );
        end

        LUT4 #(.INIT(16'hCA00)) row_pick (
            .A (half[0]),
            .B (half[1]),
            .C (track_position[3]),
            .D (track_hit),
            .Z (track_pick[k])
        );
    end
`else
    always_comb track_pick = track_hit ? record_tracks[track_position] : 14'd0;
`endif

    always_ff @(posedge clk120) begin
        if (track_capture || output_step) begin
            for (int v = 0; v < 3; v++) tracks[v] <= tracks[v+1];
            tracks[3] <= track_pick;
        end
    end

    // ---- Vertex blocks ---------------------------------------------------------
    // The valid bit of every vertex, and whether its mean z is given, are
    // shifted along with the blocks. The fields of a block are a 4:1 select
    // by output_index, cleared for an absent vertex and the mean z also for a
    // vertex without hits. In synthesis each bit is two LUTs and a PFUMX, the
    // clears and the inverted bit 10 folded into the LUTs, so the block
    // register needs no synchronous reset.
    logic [1:0]  output_index;
    logic [3:0]  block_valid;
    logic [3:0]  block_mean;
    logic [54:0] field [4];
    logic [54:0] chosen;

    always_ff @(posedge clk120 or posedge rst120) begin
        if (rst120) begin
            vertex_valid <= 1'b0;
            vertex_index <= '0;
            output_index <= '0;
        end else begin
            vertex_valid <= output_step;
            vertex_index <= output_index;
            output_index <= output_step ? output_index + 2'd1 : 2'd0;
        end
    end

    always_ff @(posedge clk120) begin
        if (divide_run) begin
            for (int v = 0; v < 4; v++) begin
                /* verilator lint_off UNUSEDSIGNAL */
                vertex_t peak;
                /* verilator lint_on UNUSEDSIGNAL */
                peak           = vertex[v];
                block_valid[v] <= peak.valid;
                block_mean[v]  <= peak.valid && hits_inverted[v] != 9'h1FF;
            end
        end else if (output_step) begin
            block_valid <= block_valid >> 1;
            block_mean  <= block_mean >> 1;
        end
    end

    always_comb
        for (int v = 0; v < 4; v++) begin
            /* verilator lint_off UNUSEDSIGNAL */
            vertex_t     peak;
            logic [19:0] sum;
            /* verilator lint_on UNUSEDSIGNAL */
            peak     = vertex[v];
            sum      = z_sum[v];
            field[v] = {peak.column, peak.gridrow, sum[10:0], peak.count, peak.quality,
                        peak.nsum};
        end

`ifdef SYNTHESIS
    for (genvar b = 0; b < 55; b++) begin : g_field
        localparam bit          MEAN = b >= 30 && b < 41;
        localparam logic [15:0] INIT = (b == 40) ? 16'h3500 : 16'hCA00;
        logic low;
        logic high;

        LUT4 #(.INIT(INIT)) low_pick (
            .A (field[0][b]),
            .B (field[1][b]),
            .C (output_index[0]),
            .D (MEAN ? block_mean[0] : block_valid[0]),
            .Z (low)
        );

        LUT4 #(.INIT(INIT)) high_pick (
            .A (field[2][b]),
            .B (field[3][b]),
            .C (output_index[0]),
            .D (MEAN ? block_mean[0] : block_valid[0]),
            .Z (high)
        );

        PFUMX half_pick (
            .ALUT (high),
            .BLUT (low),
            .C0   (output_index[1]),
            .Z    (chosen[b])
        );
    end
`else
    always_comb begin
        logic [54:0] pick;
        pick          = block_valid[0] ? field[output_index] : 55'd0;
        chosen        = pick;
        chosen[40:30] = block_mean[0] ? {~pick[40], pick[39:30]} : 11'd0;
    end
`endif

    // The tracks of an absent vertex are already zero
    always_ff @(posedge clk120)
        if (output_step) vertex_block <= {block_valid[0], chosen, tracks[0], 2'b00};

endmodule
