// ============================================================================
// output_link.sv  Output word hold and clk240 lane serializers
// ============================================================================

module output_link #(
    parameter int LANES = 3
) (
    input  logic                  clk120,
    input  logic                  reset120,
    input  logic                  clk240,
    input  logic                  reset240,

    input  logic                  word_load,
    input  logic [16*LANES-1:0]   word_data,

    output logic [LANES-1:0]      data_pad,
    output logic                  clk_pad
);

    localparam logic [15:0] IDLE_PATTERN = 16'hF628;

    // ---- Word hold (clk120) ----------------------------------------------------
    // Only frame words cross. Idle words are made on the clk240 side, because an
    // idle word loaded here one cycle ahead of a frame word would be held for a
    // single cycle, shorter than the capture point of the crossing.
    logic [16*LANES-1:0]   word_hold_cdc_src;
    logic                  word_toggle_cdc_src;

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            word_hold_cdc_src   <= {LANES{IDLE_PATTERN}};
            word_toggle_cdc_src <= 1'b0;
        end else if (word_load) begin
            word_hold_cdc_src   <= word_data;
            word_toggle_cdc_src <= !word_toggle_cdc_src;
        end
    end

    // ---- Load timing (clk240) --------------------------------------------------
    // Phase-locked crossing. The toggle is captured one clk240 period after the
    // clk120 edge that launched it, and the held word two clk240 cycles later,
    // 12.5 ns into its 33.3 ns hold, where it cannot be changing. Both land on
    // flops straight from the clk120 flops, with no logic between.
    (* async_reg = "true" *) logic toggle_sync0;
    logic                          toggle_seen;
    logic [1:0]                    load_delay;
    (* async_reg = "true", keep = "true" *) logic [16*LANES-1:0] word_sync0;

    always_ff @(posedge clk240 or posedge reset240) begin
        if (reset240) begin
            toggle_sync0 <= 1'b0;
            toggle_seen  <= 1'b0;
            load_delay   <= '0;
            word_sync0   <= {LANES{IDLE_PATTERN}};
        end else begin
            toggle_sync0 <= word_toggle_cdc_src;
            toggle_seen  <= toggle_sync0;
            load_delay   <= {load_delay[0], toggle_sync0 ^ toggle_seen};
            if (load_delay[0])
                word_sync0 <= word_hold_cdc_src;
        end
    end

    // ---- Lane shift registers (clk240) -----------------------------------------
    // Idle is inserted every eighth cycle when no load follows a word, so the
    // idle words keep the cadence of the last frame word and a stopped clk120
    // side leaves the lanes idle.
    logic                  load;
    logic [2:0]            bit_pair;
    logic [15:0]           lane_shift [LANES];
    logic [2*LANES-1:0]    tx_bits;

    assign load = load_delay[1];

    always_ff @(posedge clk240 or posedge reset240) begin
        if (reset240)
            bit_pair <= '0;
        else
            bit_pair <= load ? 3'd0 : bit_pair + 3'd1;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        always_ff @(posedge clk240 or posedge reset240) begin
            if (reset240)
                lane_shift[lane] <= IDLE_PATTERN;
            else if (load)
                lane_shift[lane] <= word_sync0[16*lane +: 16];
            else if (bit_pair == 3'd7)
                lane_shift[lane] <= IDLE_PATTERN;
            else
                lane_shift[lane] <= {lane_shift[lane][13:0], 2'b00};
        end

        assign tx_bits[2*lane + 0] = lane_shift[lane][15];
        assign tx_bits[2*lane + 1] = lane_shift[lane][14];
    end

    // ---- DDR output cells ------------------------------------------------------
    out_link_phy #(
        .LANES (LANES)
    ) phy (
        .clk240    (clk240),
        .phy_reset (reset240),
        .tx_bits   (tx_bits),
        .data_pad  (data_pad),
        .clk_pad   (clk_pad)
    );

endmodule
