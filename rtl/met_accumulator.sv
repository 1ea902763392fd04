// ============================================================================
// met_accumulator.sv  Prompt sums, CORDIC MET and z0 bins
// ============================================================================

module met_accumulator #(
    parameter int TRANSIT = 1
) (
    input  logic                clk120,
    input  logic                reset120,

    input  logic                event_valid,
    input  logic [2:0]          event_tag,
    input  logic [3:0][19:0]    link_prompts,
    input  logic [3:0][3:0]     link_frame,

    input  logic                sums_valid,
    input  logic [3:0][18:0]    link_px,
    input  logic [3:0][18:0]    link_py,
    input  logic [3:0][18:0]    link_pt,

    output logic                met_valid,
    output logic [2:0]          met_tag,
    output logic [15:0]         met_magnitude,
    output logic [12:0]         met_phi,
    output logic [15:0]         met_sumpt,

    output logic [1:0]          read_valid,
    output logic [1:0]          read_link,
    output logic [1:0][3:0]     read_frame,
    output logic [1:0][4:0]     read_slot,
    input  logic [1:0]          side_valid,
    input  logic [1:0][143:0]   side_data,

    output logic                bins_valid,
    output logic [2:0]          bins_tag,
    input  logic                bin_read_valid,
    input  logic [2:0]          bin_read_tag,
    input  logic [5:0]          bin_read_bin,
    output logic                bin_read_ready,
    output logic                bin_data_valid,
    output logic [18:0]         bin_px,
    output logic [18:0]         bin_py,

    output logic                met_error
);

    localparam int ITERATIONS = 14;
    localparam int GAIN       = 39797;
    localparam int READS      = 40;

    // ---- Fixed cycles, counted from the event --------------------------------
    // The prompt reads follow the last candidate request of the store, so
    // both share the decoder read ports without arbitration. The read window
    // outlasts the event period and keeps a count of its own.
    localparam int READ_AGE     = 42;
    localparam int NEXT_LEAD    = 9;
    localparam int RETURN_DELAY = TRANSIT + 3;
    localparam int FLUSH_STEP   = READS + RETURN_DELAY + 4;
    localparam int SUMS_LATEST  = 60;

    localparam logic [20:0] ARCTAN [ITERATIONS] = '{
        21'd131072, 21'd77376, 21'd40884, 21'd20753, 21'd10417, 21'd5213, 21'd2607,
        21'd1304, 21'd652, 21'd326, 21'd163, 21'd81, 21'd41, 21'd20
    };

    // ---- Event age -------------------------------------------------------------
    logic [6:0] age;
    logic       active;
    logic [2:0] tag;

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            age    <= '0;
            active <= 1'b0;
            tag    <= '0;
        end else if (event_valid) begin
            age    <= 7'd1;
            active <= 1'b1;
            tag    <= event_tag;
        end else if (active && age != 7'h7f) begin
            age <= age + 7'd1;
        end
    end

    // ---- Sums ------------------------------------------------------------------
    // At most 80 contributions of 12 bits, so the 19-bit sums never overflow.
    logic               sums_taken;
    logic               sums_ready;
    logic signed [18:0] total_px;
    logic signed [18:0] total_py;
    logic [18:0]        total_pt;

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            sums_taken <= 1'b0;
            sums_ready <= 1'b0;
            total_px   <= '0;
            total_py   <= '0;
            total_pt   <= '0;
        end else begin
            sums_ready <= 1'b0;
            if (event_valid)
                sums_taken <= 1'b0;
            if (sums_valid && active && !sums_taken && age <= 7'(SUMS_LATEST)) begin
                sums_taken <= 1'b1;
                sums_ready <= 1'b1;
                total_px   <= $signed(link_px[0]) + $signed(link_px[1])
                            + $signed(link_px[2]) + $signed(link_px[3]);
                total_py   <= $signed(link_py[0]) + $signed(link_py[1])
                            + $signed(link_py[2]) + $signed(link_py[3]);
                total_pt   <= link_pt[0] + link_pt[1] + link_pt[2] + link_pt[3];
            end
        end
    end

    // ---- CORDIC ----------------------------------------------------------------
    // One iteration every two cycles on the negated sums with eight guard
    // bits: the shifted operands are registered first, then added.
    logic signed [28:0] x;
    logic signed [28:0] y;
    logic signed [28:0] x_shifted;
    logic signed [28:0] y_shifted;
    logic               y_positive;
    logic signed [20:0] angle;
    logic signed [20:0] angle_step;
    logic [4:0]         step;
    logic               rotating;
    logic               adding;
    logic               zero_vector;
    logic [2:0]         finish;
    logic [15:0]        sumpt_q;

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            rotating    <= 1'b0;
            adding      <= 1'b0;
            step        <= '0;
            finish      <= '0;
            zero_vector <= 1'b0;
            x           <= '0;
            y           <= '0;
            x_shifted   <= '0;
            y_shifted   <= '0;
            y_positive  <= 1'b0;
            angle       <= '0;
            angle_step  <= '0;
            sumpt_q     <= '0;
        end else begin
            finish <= {finish[1:0], 1'b0};
            if (sums_ready) begin
                logic signed [28:0] start_x;
                logic signed [28:0] start_y;
                start_x = -(29'(total_px) <<< 8);
                start_y = -(29'(total_py) <<< 8);
                zero_vector <= total_px == '0 && total_py == '0;
                // the rounding constant of the angle starts in the accumulator
                if (start_x < 0) begin
                    x     <= -start_x;
                    y     <= -start_y;
                    angle <= 21'sd524288 + 21'sd64;
                end else begin
                    x     <= start_x;
                    y     <= start_y;
                    angle <= 21'sd64;
                end
                step     <= '0;
                rotating <= 1'b1;
                adding   <= 1'b0;
                sumpt_q  <= total_pt[18:2] > 17'hFFFF ? 16'hFFFF : 16'(total_pt >> 2);
            end else if (rotating && !adding) begin
                x_shifted  <= x >>> step;
                y_shifted  <= y >>> step;
                y_positive <= y > 0;
                angle_step <= y > 0 ? $signed(ARCTAN[step[3:0]]) : -$signed(ARCTAN[step[3:0]]);
                adding     <= 1'b1;
            end else if (rotating) begin
                if (y_positive) begin
                    x <= x + y_shifted;
                    y <= y - x_shifted;
                end else begin
                    x <= x - y_shifted;
                    y <= y + x_shifted;
                end
                angle <= angle + angle_step;
                adding <= 1'b0;
                step   <= step + 5'd1;
                if (step == 5'(ITERATIONS - 1)) begin
                    rotating <= 1'b0;
                    finish   <= 3'b001;
                end
            end
        end
    end

    // ---- Magnitude -------------------------------------------------------------
    // (x * 39797) >> 24 with x split at bit 14 over two multipliers, whose
    // products are registered before they are added.
    logic signed [35:0] high_product;
    logic signed [35:0] low_product;
    /* verilator lint_off UNUSEDSIGNAL */
    // bits below 24 are shifted out
    logic [44:0]        scaled;
    /* verilator lint_on UNUSEDSIGNAL */

    pair_multiplier high_multiplier (
        .clk (clk120),
        .a   (18'(x[28:14])),
        .b   (18'(GAIN)),
        .p   (high_product)
    );

    pair_multiplier low_multiplier (
        .clk (clk120),
        .a   ({4'd0, x[13:0]}),
        .b   (18'(GAIN)),
        .p   (low_product)
    );

    logic signed [35:0] high_q;
    logic signed [35:0] low_q;

    always_ff @(posedge clk120) begin
        high_q <= high_product;
        low_q  <= low_product;
    end

    assign scaled = (45'(high_q) << 14) + 45'(low_q);

    logic [12:0] phi_rounded;

    always_ff @(posedge clk120)
        phi_rounded <= angle[19:7];

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            met_valid     <= 1'b0;
            met_tag       <= '0;
            met_magnitude <= '0;
            met_phi       <= '0;
            met_sumpt     <= '0;
        end else begin
            met_valid <= finish[2];
            if (finish[2]) begin
                met_tag       <= tag;
                met_sumpt     <= sumpt_q;
                if (zero_vector) begin
                    met_magnitude <= '0;
                    met_phi       <= '0;
                end else begin
                    met_magnitude <= scaled[44:24] > 21'hFFFF ? 16'hFFFF : scaled[39:24];
                    met_phi       <= phi_rounded;
                end
            end
        end
    end

    // ---- Prompt reads ----------------------------------------------------------
    // Both sides are read in the same order, link 0 slots 0 to 19 then link 1.
    // The window ends early when the next event follows by less than 72
    // cycles, because its first candidate read then takes the port on step
    // NEXT_LEAD after its event_valid. The bins of that window stay incomplete
    // and are not reported on bins_valid.
    logic [3:0][19:0] window_prompts;
    logic [3:0][3:0]  window_frame;
    logic [2:0]       window_tag;
    logic             window_open;
    logic [5:0]       window_step;
    logic [5:0]       read_limit;
    logic             reading;
    logic [5:0]       read_index;
    logic             window_start;

    assign window_start = active && age == 7'(READ_AGE - 2);
    assign reading      = window_open && window_step < read_limit;
    assign read_index   = window_step;

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            window_open <= 1'b0;
            window_step <= '0;
            read_limit  <= 6'(READS);
        end else if (window_start) begin
            window_open <= 1'b1;
            window_step <= '0;
            read_limit  <= 6'(READS);
        end else if (window_open) begin
            window_step <= window_step + 6'd1;
            if (window_step == 6'(FLUSH_STEP))
                window_open <= 1'b0;
            if (event_valid && window_step < 6'(READS - NEXT_LEAD))
                read_limit <= window_step + 6'(NEXT_LEAD);
        end
    end

    always_ff @(posedge clk120) begin
        if (window_start) begin
            window_prompts <= link_prompts;
            window_frame   <= link_frame;
            window_tag     <= tag;
        end
    end

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120)
            read_valid <= '0;
        else
            read_valid <= {2{reading}};
    end

    always_ff @(posedge clk120) begin
        for (int side = 0; side < 2; side++) begin
            read_link[side]  <= read_index >= 6'd20;
            read_slot[side]  <= read_index >= 6'd20 ? 5'(read_index - 6'd20) : 5'(read_index);
            read_frame[side] <= window_frame[2 * side + (read_index >= 6'd20 ? 1 : 0)];
        end
    end

    // the prompt flags of each read wait for its record
    logic [RETURN_DELAY:0] expect_back;
    logic [1:0]            expect_prompt [RETURN_DELAY + 1];

    assign expect_back[0] = read_valid[0];

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120)
            expect_back[RETURN_DELAY:1] <= '0;
        else
            expect_back[RETURN_DELAY:1] <= expect_back[RETURN_DELAY-1:0];
    end

    always_ff @(posedge clk120) begin
        for (int side = 0; side < 2; side++)
            expect_prompt[0][side] <= read_index >= 6'd20
                                    ? window_prompts[2 * side + 1][5'(read_index - 6'd20)]
                                    : window_prompts[2 * side][5'(read_index)];
        for (int step_index = 1; step_index <= RETURN_DELAY; step_index++)
            expect_prompt[step_index] <= expect_prompt[step_index - 1];
    end

    // ---- z0 bins ---------------------------------------------------------------
    // One bank a side, words {tag, bin} of 18-bit px and py sums. A bin read
    // for the first time in an event counts as zero, so no clearing pass is
    // needed, and the touched map of each event is kept for the readers. The
    // RAM word is registered before the add, so the three updates ahead of
    // an add are forwarded, the last of them written on the edge of its read.
    logic [1:0]         bank_error;
    logic [1:0][35:0]   reader_word;
    logic [1:0]         reader_touched;
    logic [1:0]         bank_busy;
    logic               flush;

    assign flush = window_open && window_step == 6'(FLUSH_STEP);

    for (genvar side = 0; side < 2; side++) begin : g_bank
        (* ram_style = "block" *)       logic [35:0] bin_ram     [512];
        (* ram_style = "distributed" *) logic [63:0] touched_map [8];

        logic               arrive;
        logic               use_0;
        logic [5:0]         bin_0;
        logic signed [11:0] px_0;
        logic signed [11:0] py_0;
        logic signed [10:0] z0;
        logic [63:0]        touched;
        logic [35:0]        word_1;
        logic [35:0]        word_2;

        // update stages 1 to 5
        logic [4:1]         use_at;
        logic [5:0]         bin_at [1:5];
        logic [11:0]        px_at  [1:2];
        logic [11:0]        py_at  [1:2];
        logic [2:1]         touched_at;
        logic [35:0]        sum_at [3:5];
        logic [2:0]         match_2;
        logic [35:0]        old_2;

        assign arrive    = expect_back[RETURN_DELAY];
        assign z0        = side_data[side][67:57];
        assign use_0     = arrive && expect_prompt[RETURN_DELAY][side];
        assign bin_0     = 6'((12'(z0) + 12'd1024) >> 5);
        assign px_0      = side_data[side][30:19];
        assign py_0      = side_data[side][18:7];

        // reads share the port, the accumulation first
        assign bank_busy[side] = use_0;

        always_ff @(posedge clk120) begin
            word_1 <= bin_ram[use_0 ? {window_tag, bin_0} : {bin_read_tag, bin_read_bin}];
            word_2 <= word_1;
            if (use_at[3])
                bin_ram[{window_tag, bin_at[3]}] <= sum_at[3];
        end

        always_comb begin
            if (match_2[0])
                old_2 = sum_at[3];
            else if (match_2[1])
                old_2 = sum_at[4];
            else if (match_2[2])
                old_2 = sum_at[5];
            else if (touched_at[2])
                old_2 = word_2;
            else
                old_2 = '0;
        end

        always_ff @(posedge clk120 or posedge reset120) begin
            if (reset120) begin
                use_at           <= '0;
                match_2          <= '0;
                touched          <= '0;
                bank_error[side] <= 1'b0;
            end else begin
                use_at  <= {use_at[3:1], use_0};
                match_2 <= {use_at[4] && bin_at[4] == bin_at[1],
                            use_at[3] && bin_at[3] == bin_at[1],
                            use_at[2] && bin_at[2] == bin_at[1]};
                if (window_start)
                    touched <= '0;
                else if (use_at[3])
                    touched[bin_at[3]] <= 1'b1;
                if (arrive && !side_valid[side])
                    bank_error[side] <= 1'b1;
            end
        end

        always_ff @(posedge clk120) begin
            bin_at[1]     <= bin_0;
            px_at[1]      <= px_0;
            py_at[1]      <= py_0;
            touched_at[1] <= touched[bin_0];
            bin_at[2]     <= bin_at[1];
            px_at[2]      <= px_at[1];
            py_at[2]      <= py_at[1];
            touched_at[2] <= touched_at[1];
            bin_at[3]     <= bin_at[2];
            sum_at[3]     <= {18'(old_2[35:18]) + 18'($signed(px_at[2])),
                              18'(old_2[17:0]) + 18'($signed(py_at[2]))};
            bin_at[4]     <= bin_at[3];
            sum_at[4]     <= sum_at[3];
            bin_at[5]     <= bin_at[4];
            sum_at[5]     <= sum_at[4];
            if (flush)
                touched_map[window_tag] <= touched;
        end

        // ---- Bin reader ------------------------------------------------------
        logic [63:0] reader_map;
        logic [5:0]  reader_bin;
        logic        map_bit;

        always_ff @(posedge clk120) begin
            reader_map <= touched_map[bin_read_tag];
            reader_bin <= bin_read_bin;
            map_bit    <= reader_map[reader_bin];
        end

        assign reader_word[side]    = word_2;
        assign reader_touched[side] = map_bit;
    end

    // ---- Bin read port ---------------------------------------------------------
    logic               reader_taken;
    logic               reader_waiting;
    logic               reader_summing;
    logic signed [17:0] reader_px [2];
    logic signed [17:0] reader_py [2];

    assign bin_read_ready = bank_busy == 2'b00;

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            reader_taken   <= 1'b0;
            reader_waiting <= 1'b0;
            reader_summing <= 1'b0;
            bin_data_valid <= 1'b0;
            bins_valid     <= 1'b0;
            bins_tag       <= '0;
            met_error      <= 1'b0;
        end else begin
            reader_taken   <= bin_read_valid && bin_read_ready;
            reader_waiting <= reader_taken;
            reader_summing <= reader_waiting;
            bin_data_valid <= reader_summing;
            bins_valid     <= flush && read_limit == 6'(READS);
            if (flush)
                bins_tag <= window_tag;
            if (|bank_error || (sums_valid && active && !sums_taken
                                && age > 7'(SUMS_LATEST)))
                met_error <= 1'b1;
        end
    end

    always_ff @(posedge clk120) begin
        for (int side = 0; side < 2; side++) begin
            reader_px[side] <= reader_touched[side] ? reader_word[side][35:18] : '0;
            reader_py[side] <= reader_touched[side] ? reader_word[side][17:0] : '0;
        end
        bin_px <= 19'(reader_px[0]) + 19'(reader_px[1]);
        bin_py <= 19'(reader_py[0]) + 19'(reader_py[1]);
    end

endmodule
