// ============================================================================
// pair_math.sv  Pair intersection arithmetic pipeline
// ============================================================================

// Products and table words keep their full width and the shifts of the
// arithmetic drop their low bits, and each record input carries only some of
// its fields, so unused bits are expected throughout this module.
/* verilator lint_off UNUSEDSIGNAL */
module pair_math #(
    parameter int    TAG_WIDTH = 1,
    parameter string TABLE_DIR = "rtl/tables"
) (
    input  logic                 clk120,
    input  logic                 reset120,

    input  logic [10:0]          min_dphi,
    input  logic [7:0]           z_window,

    // Early fields at stage 0, late fields at stage 11
    input  logic [143:0]         cand_i,
    input  logic [143:0]         cand_j,
    input  logic [143:0]         late_i,
    input  logic [143:0]         late_j,

    input  logic [1:0]           control_in,
    output logic [1:0]           control_out,
    input  logic [TAG_WIDTH-1:0] tag_in,
    output logic [TAG_WIDTH-1:0] tag_out,

    output logic                 vote,
    output logic                 outside,
    output logic [6:0]           column,
    output logic [6:0]           gridrow,
    output logic [7:0]           quality,
    output logic [10:0]          z
);

    localparam int LATENCY = 25;

    // ---- Record fields -------------------------------------------------------
    // Only phi, d0, e, px and py are taken from cand_*, and only kappa, cosphi,
    // sinphi, a, b and z0 from late_* (stage 11), because the engine reads the
    // two groups of its candidate table 11 cycles apart.
    logic        [12:0] phi_i,    phi_j;
    logic signed [10:0] d0_i,     d0_j;
    logic signed [11:0] e_i,      e_j;
    logic signed [11:0] px_i,     px_j;
    logic signed [11:0] py_i,     py_j;
    logic signed [13:0] kappa_i,  kappa_j;
    logic signed [12:0] cosphi_i, cosphi_j;
    logic signed [12:0] sinphi_i, sinphi_j;
    logic signed [12:0] a_i,      a_j;
    logic signed [12:0] b_i,      b_j;
    logic signed [10:0] z0_i,     z0_j;

    assign phi_i    = cand_i[143:131];
    assign phi_j    = cand_j[143:131];
    assign d0_i     = cand_i[104:94];
    assign d0_j     = cand_j[104:94];
    assign e_i      = cand_i[79:68];
    assign e_j      = cand_j[79:68];
    assign px_i     = cand_i[30:19];
    assign px_j     = cand_j[30:19];
    assign py_i     = cand_i[18:7];
    assign py_j     = cand_j[18:7];
    assign kappa_i  = late_i[93:80];
    assign kappa_j  = late_j[93:80];
    assign cosphi_i = late_i[130:118];
    assign cosphi_j = late_j[130:118];
    assign sinphi_i = late_i[117:105];
    assign sinphi_j = late_j[117:105];
    assign a_i      = late_i[56:44];
    assign a_j      = late_j[56:44];
    assign b_i      = late_i[43:31];
    assign b_j      = late_j[43:31];
    assign z0_i     = late_i[67:57];
    assign z0_j     = late_j[67:57];

    // ---- Stage 1: differences and sums -----------------------------------------
    logic        [12:0] dphi;
    logic        [12:0] dphi_twice_less;
    logic        [11:0] angle_less;
    logic signed [11:0] difference_raw;
    logic signed [11:0] total_raw;
    logic signed [15:0] base_i;
    logic signed [15:0] base_j;
    logic signed [15:0] base_i_13;
    logic signed [15:0] base_j_13;
    logic signed [12:0] px_sum_at [1:21];
    logic signed [12:0] py_sum_at [1:21];

    assign base_i = (16'(d0_i) <<< 4) - 16'(e_i);
    assign base_j = (16'(d0_j) <<< 4) - 16'(e_j);

    // The angle less one comes from the low bit of a doubled difference
    assign dphi_twice_less = {phi_j[11:0], 1'b0} - {phi_i[11:0], 1'b1};

    always_ff @(posedge clk120) begin
        dphi           <= phi_j - phi_i;
        angle_less     <= dphi_twice_less[12:1];
        difference_raw <= 12'(d0_i) - 12'(d0_j);
        total_raw      <= 12'(d0_i) + 12'(d0_j);
        px_sum_at[1]   <= 13'(px_i) + 13'(px_j);
        py_sum_at[1]   <= 13'(py_i) + 13'(py_j);
    end

    // ---- Stage 2: fold into the first quadrant ---------------------------------
    // 4096 - angle is the complement of angle - 1, so fold and fold - 1 are
    // both selected without an adder
    logic [11:0]        angle;
    logic               over_half;
    logic               swap;
    logic [11:0]        fold;
    logic [11:0]        fold_less;
    logic               negative_at [2:6];
    logic signed [11:0] difference_2;
    logic signed [11:0] total_2;

    assign angle     = dphi[11:0];
    assign over_half = angle[11] && angle[10:0] != '0;

    always_ff @(posedge clk120) begin
        negative_at[2] <= dphi[12];
        swap           <= over_half;
        fold           <= over_half ? ~angle_less : angle;
        fold_less      <= over_half ? ~angle : angle_less;
        difference_2   <= difference_raw;
        total_2        <= total_raw;
    end

    // ---- Stage 3: table addresses ----------------------------------------------
    // Word (fold - 1) mod 1024 of engine_csc gives csc for fold <= 1024, word
    // 2048 - fold of engine_sec above. Half the angle reuses fold - 1, since
    // ((fold + 1) >> 1) - 1 equals (fold - 1) >> 1 even at fold 0. Below a half
    // angle of 96 steps (fold <= 190) the second port reads csc instead, which
    // is the factor of p there. Both range tests on fold are bit tests, to
    // keep them off the carry chains.
    logic               exchange;
    logic               narrow_fold;
    logic               csc_range;
    logic [11:0]        fold_more;
    logic [9:0]         csc_address;
    logic [9:0]         csc_half_address;
    logic [9:0]         sec_address;
    logic [9:0]         sec_half_address;
    logic               use_csc_at [3:5];
    logic               narrow_at [3:7];
    logic               angle_ok;
    logic signed [11:0] difference_at [3:5];
    logic signed [11:0] total_at [3:5];

    assign exchange  = negative_at[2] ^ swap;
    assign fold_more   = fold + 12'd1;
    assign narrow_fold = fold[11:8] == '0 && (!fold[7] || (!fold[6] && !(&fold[5:0])));
    assign csc_range   = !fold[11] && (!fold[10] || fold[9:0] == '0);

    always_ff @(posedge clk120) begin
        csc_address      <= fold_less[9:0];
        csc_half_address <= narrow_fold ? fold_less[9:0] : fold_less[10:1];
        narrow_at[3]     <= narrow_fold;
        sec_address      <= 10'd0 - fold[9:0];
        sec_half_address <= fold_more[11] ? 10'd1023 : fold_more[10:1];
        use_csc_at[3]    <= csc_range;
        angle_ok         <= fold >= 12'(min_dphi);
        difference_at[3] <= exchange ? total_2 : difference_2;
        total_at[3]      <= exchange ? difference_2 : total_2;
    end

    // ---- Stages 4 and 5: table reads -------------------------------------------
    // csc_half holds csc itself for a narrow pair
    (* ram_style = "block" *) logic [16:0] csc_table [1024];
    (* ram_style = "block" *) logic [16:0] sec_table [1024];

    initial begin
        $readmemh({TABLE_DIR, "/engine_csc.mem"}, csc_table);
        $readmemh({TABLE_DIR, "/engine_sec.mem"}, sec_table);
    end

    logic [16:0] csc_word;
    logic [16:0] csc_half_word;
    logic [16:0] sec_word;
    logic [16:0] sec_half_word;
    logic [16:0] csc_full;
    logic [16:0] csc_half;
    logic [16:0] sec_full;
    logic [16:0] sec_half;

    always_ff @(posedge clk120) begin
        csc_word      <= csc_table[csc_address];
        csc_half_word <= csc_table[csc_half_address];
        sec_word      <= sec_table[sec_address];
        sec_half_word <= sec_table[sec_half_address];
    end

    always_ff @(posedge clk120) begin
        csc_full <= csc_word;
        csc_half <= csc_half_word;
        sec_full <= sec_word;
        sec_half <= sec_half_word;
    end

    // ---- Stages 6 and 7: coarse products ---------------------------------------
    // Every product below is formed in a multiplier whose operand registers
    // are the registers of the stage before its result.
    logic signed [35:0] p_product;
    logic signed [35:0] q_product;
    logic signed [22:0] p_full;
    logic signed [22:0] q_full;
    logic        [16:0] csc_ones;
    logic        [16:0] csc;

    pair_multiplier p_multiplier (
        .clk (clk120),
        .a   (18'(difference_at[5])),
        .b   (18'(csc_half[16:6])),
        .p   (p_product)
    );

    pair_multiplier q_multiplier (
        .clk (clk120),
        .a   (18'(total_at[5])),
        .b   (18'(sec_half[16:2])),
        .p   (q_product)
    );

    always_ff @(posedge clk120) begin
        csc_ones <= (use_csc_at[5] ? csc_full : sec_full) ^ {17{negative_at[5]}};
        p_full   <= p_product[22:0];
        q_full   <= q_product[22:0];
    end

    // ---- Stage 8: coarse coordinates -------------------------------------------
    // |total| and the sec factor are below 2^11, so q_full fits 23 bits and q
    // never saturates. Both negations share one carry chain. The bit between
    // them carries the sign of q into its negation whatever the carry below,
    // and a negation whose sign is clear is not used.
    logic        [46:0] negated;
    logic        [22:0] p_magnitude;
    logic        [22:0] q_magnitude;
    logic        [9:0]  p;
    logic        [9:0]  q;
    logic signed [17:0] signed_csc;
    logic signed [17:0] signed_csc_13;

    assign negated     = {23'd0, q_full[22], 23'd0} - {q_full, !q_full[22], p_full};
    assign p_magnitude = p_full[22] ? negated[22:0] : p_full;
    assign q_magnitude = q_full[22] ? negated[46:24] : q_full;
    // The cosecant is registered as its ones' complement when negative, which
    // the table select absorbs, so the negation needs no select behind it.
    // csc is the plain value for the testbench and drives no logic.
    assign csc         = csc_ones ^ {17{negative_at[6]}};
    assign signed_csc  = {negative_at[6], csc_ones} + 18'(negative_at[6]);

    always_ff @(posedge clk120) begin
        if (narrow_at[7])
            p            <= (|p_magnitude[22:17]) ? 10'd1023 : p_magnitude[16:7];
        else
            p            <= (|p_magnitude[22:18]) ? 10'd1023 : p_magnitude[17:8];
        q                <= q_magnitude[21:12];
    end

    // ---- Stages 9 and 10: coarse radius ----------------------------------------
    // The larger of p and q and its 7/8 are registered with half the smaller.
    // The radius itself is registered in its multiplier.
    logic        p_larger;
    logic [9:0]  larger_select;
    logic [9:0]  larger;
    logic [8:0]  smaller_half;
    logic [9:0]  larger_eighths;
    logic [10:0] blend;
    logic        keep;
    logic [9:0]  r;

    assign p_larger      = p >= q;
    assign larger_select = p_larger ? p : q;

    assign blend = 11'(larger_eighths) + 11'(smaller_half);
    assign keep  = smaller_half < 9'(larger >> 3);
    assign r     = keep ? larger : (blend[10] ? 10'd1023 : blend[9:0]);

    always_ff @(posedge clk120) begin
        larger         <= larger_select;
        smaller_half   <= p_larger ? q[9:1] : p[9:1];
        larger_eighths <= larger_select - (larger_select >> 3);
    end

    // ---- Stages 11 to 14: curvature correction ---------------------------------
    logic signed [35:0] r_product;
    logic        [19:0] r_square;
    logic        [16:0] r2;
    logic signed [35:0] bend_product_i;
    logic signed [35:0] bend_product_j;
    logic signed [31:0] bend_full_i;
    logic signed [31:0] bend_full_j;
    logic signed [12:0] bend_i;
    logic signed [12:0] bend_j;
    logic signed [15:0] dprime_i;
    logic signed [15:0] dprime_j;

    assign r2       = r_square[19:3];
    assign bend_i   = bend_full_i[30:18];
    assign bend_j   = bend_full_j[30:18];
    assign dprime_i = base_i_13 + 16'(bend_i);
    assign dprime_j = base_j_13 + 16'(bend_j);

    pair_multiplier r_multiplier (
        .clk (clk120),
        .a   (18'(r)),
        .b   (18'(r)),
        .p   (r_product)
    );

    pair_multiplier bend_multiplier_i (
        .clk (clk120),
        .a   (18'(kappa_i)),
        .b   (18'(r2)),
        .p   (bend_product_i)
    );

    pair_multiplier bend_multiplier_j (
        .clk (clk120),
        .a   (18'(kappa_j)),
        .b   (18'(r2)),
        .p   (bend_product_j)
    );

    always_ff @(posedge clk120) begin
        r_square    <= r_product[19:0];
        bend_full_i <= bend_product_i[31:0];
        bend_full_j <= bend_product_j[31:0];
    end

    // ---- Stages 15 to 19: intersection -----------------------------------------
    logic signed [12:0] cosphi_i_at [12:15];
    logic signed [12:0] cosphi_j_at [12:15];
    logic signed [12:0] sinphi_i_at [12:15];
    logic signed [12:0] sinphi_j_at [12:15];
    logic signed [35:0] big_d_product_i;
    logic signed [35:0] big_d_product_j;
    logic signed [33:0] big_d_full_i;
    logic signed [33:0] big_d_full_j;
    logic signed [17:0] big_d_i;
    logic signed [17:0] big_d_j;
    logic signed [35:0] x_product_full_i;
    logic signed [35:0] x_product_full_j;
    logic signed [35:0] y_product_full_i;
    logic signed [35:0] y_product_full_j;
    logic signed [21:0] x_high_i;
    logic signed [21:0] x_high_j;
    logic signed [21:0] y_high_i;
    logic signed [21:0] y_high_j;
    logic        [9:0]  x_low;
    logic        [9:0]  y_low;
    logic               x_borrow;
    logic               y_borrow;
    logic        [47:0] xy_twice;
    logic signed [22:0] x_full;
    logic signed [22:0] y_full;
    logic signed [17:0] x_saturated;
    logic signed [17:0] y_saturated;
    logic signed [17:0] x_at [19:21];
    logic signed [17:0] y_at [19:21];
    logic               inside_grid;

    assign big_d_i     = big_d_full_i[32:15];
    assign big_d_j     = big_d_full_j[32:15];
    // The borrow enters the difference as its least significant bit
    assign x_low       = 10'(x_product_full_i[8:0]) - 10'(x_product_full_j[8:0]);
    assign y_low       = 10'(y_product_full_i[8:0]) - 10'(y_product_full_j[8:0]);
    // Both differences share one carry chain. The bit between them passes the
    // carry of the y borrow whatever the carry below.
    assign xy_twice    = {y_high_i[21], y_high_i, !y_borrow, x_high_i[21], x_high_i, 1'b0}
                       - {y_high_j[21], y_high_j, y_borrow, x_high_j[21], x_high_j, x_borrow};
    assign x_saturated = saturate_18(x_full);
    assign y_saturated = saturate_18(y_full);

    pair_multiplier big_d_multiplier_i (
        .clk (clk120),
        .a   (18'(dprime_i)),
        .b   (signed_csc_13),
        .p   (big_d_product_i)
    );

    pair_multiplier big_d_multiplier_j (
        .clk (clk120),
        .a   (18'(dprime_j)),
        .b   (signed_csc_13),
        .p   (big_d_product_j)
    );

    pair_multiplier x_multiplier_i (
        .clk (clk120),
        .a   (big_d_i),
        .b   (18'(cosphi_j_at[15])),
        .p   (x_product_full_i)
    );

    pair_multiplier x_multiplier_j (
        .clk (clk120),
        .a   (big_d_j),
        .b   (18'(cosphi_i_at[15])),
        .p   (x_product_full_j)
    );

    pair_multiplier y_multiplier_i (
        .clk (clk120),
        .a   (big_d_i),
        .b   (18'(sinphi_j_at[15])),
        .p   (y_product_full_i)
    );

    pair_multiplier y_multiplier_j (
        .clk (clk120),
        .a   (big_d_j),
        .b   (18'(sinphi_i_at[15])),
        .p   (y_product_full_j)
    );

    always_ff @(posedge clk120) begin
        big_d_full_i  <= big_d_product_i[33:0];
        big_d_full_j  <= big_d_product_j[33:0];

        // Only the borrow of the nine bits below the shift is kept
        x_high_i      <= x_product_full_i[30:9];
        x_high_j      <= x_product_full_j[30:9];
        y_high_i      <= y_product_full_i[30:9];
        y_high_j      <= y_product_full_j[30:9];
        x_borrow      <= x_low[9];
        y_borrow      <= y_low[9];

        x_full        <= xy_twice[23:1];
        y_full        <= xy_twice[47:25];

        x_at[19]      <= x_saturated;
        y_at[19]      <= y_saturated;
        inside_grid   <= fits_grid(x_full) && fits_grid(y_full);
    end

    // ---- Stages 20 to 24: z check ----------------------------------------------
    logic signed [12:0] a_i_18;
    logic signed [12:0] a_j_18;
    logic signed [12:0] b_i_18;
    logic signed [12:0] b_j_18;
    logic signed [10:0] z0_i_21;
    logic signed [10:0] z0_j_21;
    logic signed [35:0] ax_product_i;
    logic signed [35:0] by_product_i;
    logic signed [35:0] ax_product_j;
    logic signed [35:0] by_product_j;
    logic signed [17:0] ax_i;
    logic signed [17:0] by_i;
    logic signed [17:0] ax_j;
    logic signed [17:0] by_j;
    logic        [13:0] slope_low_i;
    logic        [13:0] slope_low_j;
    logic               slope_carry_i;
    logic               slope_carry_j;
    logic        [39:0] slope_twice;
    logic signed [18:0] slope_i;
    logic signed [18:0] slope_j;
    logic signed [18:0] z_i;
    logic signed [18:0] z_j;
    logic signed [19:0] dz;
    logic signed [19:0] z_sum;
    logic        [4:0]  dz_score_negative;
    logic               dz_far;
    logic        [4:0]  z_score;
    logic        [9:0]  dz_ones;
    logic               dz_near;
    logic               window_edge;
    logic        [9:0]  window_test;
    logic               z_ok;
    logic signed [10:0] z_mean;

    // |dz| <= z_window << 2 from the ones' complement of dz, which is one short
    // of the magnitude when dz is negative. The bit below the window word makes
    // the one subtraction test <= for a positive dz and < for a negative one.
    assign dz_ones     = dz[9:0] ^ {10{dz[19]}};
    assign dz_near     = dz[19:10] == '0 || dz[19:10] == '1;
    assign window_edge = !dz[19] && dz_ones[1:0] == 2'b00;
    assign window_test = {1'b0, dz_ones[9:2], 1'b0} - {1'b0, z_window, window_edge};

    // The score needs |dz| only below 124, so the range is tested on the upper
    // bits. For a negative dz the score is (dz - 1) >> 2 on the low bits, a
    // decrement built in LUTs to keep it off a carry chain.
    assign dz_score_negative = decrement(dz[6:2], dz[1:0] == 2'b00);
    assign dz_far            = dz[19] ? (dz[18:7] != 12'hFFF || (dz[6:3] == '0 && (!dz[2] || dz[1:0] == '0)))
                                      : (dz[18:7] != 12'h000 || dz[6:2] == 5'd31);

    // The carry enters the sum as its least significant bit
    assign slope_low_i   = 14'(ax_product_i[12:0]) + 14'(by_product_i[12:0]);
    assign slope_low_j   = 14'(ax_product_j[12:0]) + 14'(by_product_j[12:0]);
    // Both slopes share one carry chain. The bit between them is the carry of
    // track j on both inputs, which passes it on whatever the carry below.
    assign slope_twice   = {ax_j[17], ax_j, slope_carry_j, ax_i[17], ax_i, 1'b1}
                         + {by_j[17], by_j, slope_carry_j, by_i[17], by_i, slope_carry_i};

    pair_multiplier ax_multiplier_i (
        .clk (clk120),
        .a   (18'(a_i_18)),
        .b   (x_saturated),
        .p   (ax_product_i)
    );

    pair_multiplier by_multiplier_i (
        .clk (clk120),
        .a   (18'(b_i_18)),
        .b   (y_saturated),
        .p   (by_product_i)
    );

    pair_multiplier ax_multiplier_j (
        .clk (clk120),
        .a   (18'(a_j_18)),
        .b   (x_saturated),
        .p   (ax_product_j)
    );

    pair_multiplier by_multiplier_j (
        .clk (clk120),
        .a   (18'(b_j_18)),
        .b   (y_saturated),
        .p   (by_product_j)
    );

    always_ff @(posedge clk120) begin
        // Only the carry of the 13 bits below the shift is kept
        ax_i          <= ax_product_i[30:13];
        by_i          <= by_product_i[30:13];
        ax_j          <= ax_product_j[30:13];
        by_j          <= by_product_j[30:13];
        slope_carry_i <= slope_low_i[13];
        slope_carry_j <= slope_low_j[13];

        slope_i <= slope_twice[19:1];
        slope_j <= slope_twice[39:21];

        z_i     <= (19'(z0_i_21) <<< 2) + slope_i;
        z_j     <= (19'(z0_j_21) <<< 2) + slope_j;

        dz      <= 20'(z_i) - 20'(z_j);
        z_sum   <= 20'(z_i) + 20'(z_j);

        z_score      <= dz_far ? 5'd0 : (dz[19] ? dz_score_negative : ~dz[6:2]);
        z_ok         <= dz_near && window_test[9];
        z_mean       <= saturate_11(17'(z_sum >>> 3));
    end

    // ---- Stages 2 to 22: momentum magnitude ------------------------------------
    // The two squares are summed in fabric so that the 17 multipliers serve
    // the intersection path. A signed sum v with low bits u and sign s squares
    // to u^2 + s (2^24 - u 2^13), so no magnitude is formed. Row k of u^2 is
    // u[k] (u >> (k + 1), 01) shifted by 2k, and rows that share no bit are
    // packed into one of seven operands, with the sign terms in free bits.
    logic [25:0] square_sum_1 [7];
    logic [25:0] square_sum_2 [4];
    logic [25:0] square_sum_3 [2];
    logic [25:0] square_sum;
    logic [23:0] p2;
    logic [11:0] root;
    logic [11:0] pmag;

    function automatic logic [25:0] square_row(logic [11:0] low, int k);
        return low[k] ? ((26'(low >> (k + 1)) << (2 * k + 2)) | (26'd1 << (2 * k))) : 26'd0;
    endfunction

    function automatic logic [25:0] square_operand(logic [12:0] value, int t);
        logic [11:0] low;
        logic        sign;
        logic [25:0] operand;
        low  = value[11:0];
        sign = value[12];
        case (t)
            0:       operand = square_row(low, 0) | (sign ? {~{1'b0, low}, 13'd0} : 26'd0);
            1:       operand = square_row(low, 1) | square_row(low, 7) | square_row(low, 11);
            2:       operand = square_row(low, 2) | square_row(low, 8) | (26'(sign) << 24);
            3:       operand = square_row(low, 3) | square_row(low, 9);
            4:       operand = square_row(low, 4) | square_row(low, 10);
            5:       operand = square_row(low, 5);
            default: operand = square_row(low, 6) | (26'(sign) << 13);
        endcase
        return operand;
    endfunction

    always_ff @(posedge clk120) begin
        for (int k = 2; k <= 3; k++) px_sum_at[k] <= px_sum_at[k-1];
        for (int k = 2; k <= 3; k++) py_sum_at[k] <= py_sum_at[k-1];

        for (int t = 0; t < 7; t++)
            square_sum_1[t] <= square_operand(px_sum_at[3], t) + square_operand(py_sum_at[3], t);

        for (int t = 0; t < 3; t++)
            square_sum_2[t] <= square_sum_1[2*t] + square_sum_1[2*t+1];
        square_sum_2[3] <= square_sum_1[6];

        for (int t = 0; t < 2; t++)
            square_sum_3[t] <= square_sum_2[2*t] + square_sum_2[2*t+1];

        square_sum <= square_sum_3[0] + square_sum_3[1];
        p2         <= (|square_sum[25:24]) ? 24'hFFFFFF : square_sum[23:0];
    end

    /* verilator lint_off PINCONNECTEMPTY */
    isqrt #(.WIDTH(24), .STEP(2), .SINGLE(6)) magnitude_root (
        .clk       (clk120),
        .radicand  (p2),
        .root      (root),
        .remainder ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ---- Stages 20 to 24: pointing ---------------------------------------------
    logic signed [35:0] x_cross_product;
    logic signed [35:0] y_cross_product;
    logic signed [30:0] x_cross;
    logic signed [30:0] y_cross;
    logic signed [31:0] cross_product;
    logic        [30:0] cross_magnitude;
    logic        [19:0] coordinate_difference;
    logic        [18:0] coordinate_sum;
    logic               difference_negative;
    logic               sum_negative;
    logic               sum_zero;
    logic               x_negative;
    logic               y_negative;
    logic               x_dominant;
    logic               away_at [22:23];
    logic        [2:0]  below_odd;
    logic        [3:0]  cross_short;
    logic        [17:0] cross_window;
    logic        [11:0] pmag_23;
    logic        [1:0]  coarse;
    logic        [11:0] window_even;
    logic               below_even;
    logic        [2:0]  point;

    pair_multiplier x_cross_multiplier (
        .clk (clk120),
        .a   (x_saturated),
        .b   (18'(py_sum_at[18])),
        .p   (x_cross_product)
    );

    pair_multiplier y_cross_multiplier (
        .clk (clk120),
        .a   (y_saturated),
        .b   (18'(px_sum_at[18])),
        .p   (y_cross_product)
    );

    // |x| >= |y| is x - y against zero when the signs agree and x + y when they
    // differ. The bit below the difference turns its test into x <= y for a
    // negative x, and a zero test of the sum covers x + y <= 0.
    assign coordinate_difference = {x_at[19][17], x_at[19], 1'b0} - {y_at[19][17], y_at[19], x_at[19][17]};
    assign coordinate_sum        = 19'(x_at[19]) + 19'(y_at[19]);

    // |cross| < pmag << (m + 6) holds for every m from the first one that
    // passes, so point is the count of passing m. The odd m are compared
    // first, and the even m just below the first odd pass, or 6 when none
    // passes, gives the last bit.
    assign coarse      = below_odd[0] ? 2'd3 : below_odd[1] ? 2'd2 : below_odd[2] ? 2'd1 : 2'd0;
    assign window_even = 12'(cross_window >> (2 * (3 - coarse)));
    assign below_even  = cross_short[3 - coarse] && window_even < pmag_23;

    always_ff @(posedge clk120) begin
        x_cross     <= x_cross_product[30:0];
        y_cross     <= y_cross_product[30:0];

        difference_negative <= coordinate_difference[19];
        sum_negative        <= coordinate_sum[18];
        sum_zero            <= coordinate_sum == '0;
        x_negative          <= x_at[19][17];
        y_negative          <= y_at[19][17];

        cross_product <= 32'(x_cross) - 32'(y_cross);
        if (x_negative == y_negative)
            x_dominant <= difference_negative == x_negative;
        else if (x_negative)
            x_dominant <= sum_negative || sum_zero;
        else
            x_dominant <= !sum_negative;

        cross_magnitude <= cross_product[31] ? 31'(-cross_product) : 31'(cross_product);
        away_at[22]     <= x_dominant ? (x_at[21][17] != px_sum_at[21][12])
                                      : (y_at[21][17] != py_sum_at[21][12]);

        // Each test compares 12 bits once the bits above them are clear
        for (int k = 0; k < 3; k++)
            below_odd[k] <= (cross_magnitude >> (2 * k + 19)) == '0
                            && 12'(cross_magnitude >> (2 * k + 7)) < pmag;
        for (int k = 0; k < 4; k++)
            cross_short[k] <= (cross_magnitude >> (2 * k + 18)) == '0;
        cross_window <= cross_magnitude[23:6];
        pmag_23      <= pmag;

        point <= away_at[23] ? 3'd0 : {coarse, below_even};
    end

    // ---- Stage 25: vote ----------------------------------------------------------
    logic        angle_ok_24;
    logic        inside_grid_24;
    logic [6:0]  x_24;
    logic [6:0]  y_24;

    always_ff @(posedge clk120) begin
        vote    <= angle_ok_24 && inside_grid_24 && z_ok;
        outside <= angle_ok_24 && !inside_grid_24;
        if (angle_ok_24 && inside_grid_24 && z_ok) begin
            column  <= {~x_24[6], x_24[5:0]};
            gridrow <= {~y_24[6], y_24[5:0]};
            quality <= {point, z_score};
            z       <= z_mean;
        end else begin
            column  <= '0;
            gridrow <= '0;
            quality <= '0;
            z       <= '0;
        end
    end

    // ---- Delay lines -------------------------------------------------------------
    // Lines of many stages run through distributed RAM behind one pointer.
    // The pointer is reset only to give four-state simulation a known address,
    // because every line is read at a fixed distance from wherever it starts.
    logic [3:0]  pointer;
    logic [31:0] base_line;
    logic [26:0] momentum_line;

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) pointer <= '0;
        else          pointer <= pointer + 4'd1;
    end

    delay_ram #(.WIDTH(32), .DELAY(12)) base_delay (
        .clk      (clk120),
        .pointer  (pointer),
        .data_in  ({base_j, base_i}),
        .data_out (base_line)
    );

    delay_ram #(.WIDTH(27), .DELAY(16)) momentum_delay (
        .clk      (clk120),
        .pointer  (pointer),
        .data_in  ({angle_ok, py_sum_at[1], px_sum_at[1]}),
        .data_out (momentum_line)
    );

    // The lines below leave their RAMs unregistered. z0 feeds the z sums, the
    // tag the vote registers of the engine, the root the pointing comparisons
    // and the grid fields the vote registers. a, b and the signed cosecant feed
    // the operand registers inside their multipliers.
    delay_ram #(.WIDTH(22), .DELAY(10)) z0_delay (
        .clk      (clk120),
        .pointer  (pointer),
        .data_in  ({z0_j, z0_i}),
        .data_out ({z0_j_21, z0_i_21})
    );

    delay_ram #(.WIDTH(TAG_WIDTH), .DELAY(LATENCY)) tag_delay (
        .clk      (clk120),
        .pointer  (pointer),
        .data_in  (tag_in),
        .data_out (tag_out)
    );

    delay_ram #(.DELAY(7), .WIDTH(52)) slope_delay (
        .clk      (clk120),
        .pointer  (pointer),
        .data_in  ({b_j, b_i, a_j, a_i}),
        .data_out ({b_j_18, b_i_18, a_j_18, a_i_18})
    );

    delay_ram #(.WIDTH(18), .DELAY(7)) cosecant_delay (
        .clk      (clk120),
        .pointer  (pointer),
        .data_in  (signed_csc),
        .data_out (signed_csc_13)
    );

    delay_ram #(.WIDTH(12), .DELAY(5)) root_delay (
        .clk      (clk120),
        .pointer  (pointer),
        .data_in  (root),
        .data_out (pmag)
    );

    // angle_ok joins the grid fields straight from the momentum RAM
    delay_ram #(.WIDTH(16), .DELAY(5)) grid_delay (
        .clk      (clk120),
        .pointer  (pointer),
        .data_in  ({momentum_line[26], inside_grid, y_at[19][14:8], x_at[19][14:8]}),
        .data_out ({angle_ok_24, inside_grid_24, y_24, x_24})
    );

    // Stages 2 to 17 of the momentum sums are in RAM
    always_ff @(posedge clk120) begin
        {base_j_13, base_i_13}         <= base_line;
        {py_sum_at[18], px_sum_at[18]} <= momentum_line[25:0];
    end

    always_ff @(posedge clk120) begin
        cosphi_i_at[12] <= cosphi_i;
        cosphi_j_at[12] <= cosphi_j;
        sinphi_i_at[12] <= sinphi_i;
        sinphi_j_at[12] <= sinphi_j;
        for (int k = 19; k <= 21; k++) px_sum_at[k] <= px_sum_at[k-1];
        for (int k = 19; k <= 21; k++) py_sum_at[k] <= py_sum_at[k-1];
        for (int k = 3; k <= 6;  k++) negative_at[k] <= negative_at[k-1];
        for (int k = 4; k <= 5;  k++) use_csc_at[k] <= use_csc_at[k-1];
        for (int k = 4; k <= 7;  k++) narrow_at[k] <= narrow_at[k-1];
        for (int k = 4; k <= 5;  k++) difference_at[k] <= difference_at[k-1];
        for (int k = 4; k <= 5;  k++) total_at[k] <= total_at[k-1];
        for (int k = 13; k <= 15; k++) cosphi_i_at[k] <= cosphi_i_at[k-1];
        for (int k = 13; k <= 15; k++) cosphi_j_at[k] <= cosphi_j_at[k-1];
        for (int k = 13; k <= 15; k++) sinphi_i_at[k] <= sinphi_i_at[k-1];
        for (int k = 13; k <= 15; k++) sinphi_j_at[k] <= sinphi_j_at[k-1];
        for (int k = 20; k <= 21; k++) x_at[k] <= x_at[k-1];
        for (int k = 20; k <= 21; k++) y_at[k] <= y_at[k-1];
        away_at[23] <= away_at[22];
    end

    // ---- Row control -------------------------------------------------------------
    logic [1:0] control_at [1:LATENCY];

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            for (int k = 1; k <= LATENCY; k++) control_at[k] <= '0;
        end else begin
            control_at[1] <= control_in;
            for (int k = 2; k <= LATENCY; k++) control_at[k] <= control_at[k-1];
        end
    end

    assign control_out = control_at[LATENCY];

    // ---- Helpers -------------------------------------------------------------------
    function automatic logic [4:0] decrement(logic [4:0] value, logic borrow);
        logic [4:0] result;
        logic       carry;
        carry = borrow;
        for (int k = 0; k < 5; k++) begin
            result[k] = value[k] ^ carry;
            carry     = carry && !value[k];
        end
        return result;
    endfunction

    // Saturation tests the bits above the result instead of comparing
    function automatic logic signed [17:0] saturate_18(logic signed [22:0] shifted);
        if (shifted[22:17] == 6'b000000 || shifted[22:17] == 6'b111111) return shifted[17:0];
        else if (shifted[22])                                            return -18'sd131072;
        else                                                             return 18'sd131071;
    endfunction

    function automatic logic fits_grid(logic signed [22:0] shifted);
        return shifted[22:14] == 9'h000 || shifted[22:14] == 9'h1FF;
    endfunction

    function automatic logic signed [10:0] saturate_11(logic signed [16:0] value);
        if (value[16:10] == 7'h00 || value[16:10] == 7'h7F) return value[10:0];
        else if (value[16])                                  return -11'sd1024;
        else                                                 return 11'sd1023;
    endfunction

endmodule
/* verilator lint_on UNUSEDSIGNAL */


// ---- Multiplier cell ---------------------------------------------------------
// An 18 x 18 signed product with both operands registered inside the MULT18X18D,
// so that the register-to-register path through the multiplier stays inside
// the cell. Simulation uses the equivalent behaviour.
/* verilator lint_off DECLFILENAME */
module pair_multiplier (
    input  logic               clk,
    input  logic signed [17:0] a,
    input  logic signed [17:0] b,
    output logic signed [35:0] p
);

`ifdef SYNTHESIS
    MULT18X18D #(
        .REG_INPUTA_CLK   ("CLK0"),
        .REG_INPUTB_CLK   ("CLK0"),
        .REG_PIPELINE_CLK ("NONE"),
        .REG_OUTPUT_CLK   ("NONE"),
        .GSR              ("DISABLED")
    ) multiplier (
        .A0  (a[0]),  .A1  (a[1]),  .A2  (a[2]),  .A3  (a[3]),  .A4  (a[4]),  .A5  (a[5]),
        .A6  (a[6]),  .A7  (a[7]),  .A8  (a[8]),  .A9  (a[9]),  .A10 (a[10]), .A11 (a[11]),
        .A12 (a[12]), .A13 (a[13]), .A14 (a[14]), .A15 (a[15]), .A16 (a[16]), .A17 (a[17]),
        .B0  (b[0]),  .B1  (b[1]),  .B2  (b[2]),  .B3  (b[3]),  .B4  (b[4]),  .B5  (b[5]),
        .B6  (b[6]),  .B7  (b[7]),  .B8  (b[8]),  .B9  (b[9]),  .B10 (b[10]), .B11 (b[11]),
        .B12 (b[12]), .B13 (b[13]), .B14 (b[14]), .B15 (b[15]), .B16 (b[16]), .B17 (b[17]),
        .SIGNEDA (1'b1), .SIGNEDB (1'b1), .SOURCEA (1'b0), .SOURCEB (1'b0),
        .CLK0 (clk), .CE0 (1'b1), .RST0 (1'b0),
        .P0  (p[0]),  .P1  (p[1]),  .P2  (p[2]),  .P3  (p[3]),  .P4  (p[4]),  .P5  (p[5]),
        .P6  (p[6]),  .P7  (p[7]),  .P8  (p[8]),  .P9  (p[9]),  .P10 (p[10]), .P11 (p[11]),
        .P12 (p[12]), .P13 (p[13]), .P14 (p[14]), .P15 (p[15]), .P16 (p[16]), .P17 (p[17]),
        .P18 (p[18]), .P19 (p[19]), .P20 (p[20]), .P21 (p[21]), .P22 (p[22]), .P23 (p[23]),
        .P24 (p[24]), .P25 (p[25]), .P26 (p[26]), .P27 (p[27]), .P28 (p[28]), .P29 (p[29]),
        .P30 (p[30]), .P31 (p[31]), .P32 (p[32]), .P33 (p[33]), .P34 (p[34]), .P35 (p[35])
    );
`else
    logic signed [17:0] a_register;
    logic signed [17:0] b_register;

    always_ff @(posedge clk) begin
        a_register <= a;
        b_register <= b;
    end

    assign p = a_register * b_register;
`endif

endmodule
/* verilator lint_on DECLFILENAME */
