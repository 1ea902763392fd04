// ============================================================================
// link_receiver.sv  Track-finder link receiver
// ============================================================================

module link_receiver #(
    parameter logic [1:0] LINK         = 2'd0,
    parameter bit         Q0_FIRST     = 1'b1,
    parameter int         WINDOW_OPEN  = 66,
    parameter int         WINDOW_CLOSE = 71
) (
    // ---- Receive clock domain ----
    input  logic        rx_clk,
    input  logic        rx_rst,
    input  logic [23:0] rx_bits,

    output logic [5:0]  delay_loadn,
    output logic [5:0]  delay_move,
    output logic [5:0]  delay_direction,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [5:0]  delay_limit,
    /* verilator lint_on UNUSEDSIGNAL */

    // ---- Core clock domain ----
    input  logic        clk120,
    input  logic        rst120,
    input  logic [6:0]  event_phase,
    input  logic [23:0] event_number,
    input  logic        period_end,
    input  logic [7:0]  unmask_frames,
    input  logic        realign_request,

    output logic        track_valid,
    output logic [4:0]  track_slot,
    output logic [63:0] track_word,

    output logic        frame_end,
    output logic        frame_good,
    output logic [23:0] frame_event,
    output logic [4:0]  frame_count,
    output logic [6:0]  arrival_phase,

    output logic        verdict_valid,
    output logic        verdict_accept,
    output logic [4:0]  verdict_flags,

    output logic        link_aligned,
    output logic [5:0]  lanes_locked,
    output logic        clock_present,
    output logic        recovering,
    output logic [5:0]  buffer_level
);

    // No eye centring is built. The delay lines keep their DEL_VALUE setting,
    // and whether that leaves enough sampling margin is left to the I/O budget.
    assign delay_loadn     = '1;
    assign delay_move      = '0;
    assign delay_direction = '0;

    // ---- Receive domain reset --------------------------------------------------
    // The realignment flop is core-domain logic and, across the crossing, an
    // asynchronous preset of the receive domain.
    /* verilator lint_off SYNCASYNCNET */
    logic realign_cdc_src;
    /* verilator lint_on SYNCASYNCNET */
    logic rx_power_reset;
    logic rx_realign_reset;
    logic rx_reset;

    cdc_reset rx_power_bridge (
        .clk     (rx_clk),
        .rst_in  (rx_rst),
        .rst_out (rx_power_reset)
    );

    cdc_reset rx_realign_bridge (
        .clk     (rx_clk),
        .rst_in  (realign_cdc_src),
        .rst_out (rx_realign_reset)
    );

    // A flop drives the joined reset, because it also crosses into the
    // elastic buffer's core-side bridge.
    logic rx_reset_any;

    assign rx_reset_any = rx_power_reset || rx_realign_reset;

    always_ff @(posedge rx_clk or posedge rx_reset_any) begin
        if (rx_reset_any) rx_reset <= 1'b1;
        else              rx_reset <= 1'b0;
    end

    // ---- Heartbeat -------------------------------------------------------------
    // Only the power-up reset stops the heartbeat, so a realignment is not
    // mistaken for a lost clock.
    logic [1:0] heartbeat_count;
    logic       heartbeat_cdc_src;

    always_ff @(posedge rx_clk or posedge rx_power_reset) begin
        if (rx_power_reset) begin
            heartbeat_count   <= '0;
            heartbeat_cdc_src <= 1'b0;
        end else begin
            heartbeat_count <= heartbeat_count + 2'd1;
            if (heartbeat_count == 2'd3) heartbeat_cdc_src <= !heartbeat_cdc_src;
        end
    end

    // ---- Lanes -----------------------------------------------------------------
    logic [1:0]  cycle;
    logic [5:0]  lane_locked;
    logic [5:0]  lane_strobe;
    logic [29:0] lane_index;
    logic [95:0] lane_word;
    logic        deskew_fault;

    always_ff @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) cycle <= '0;
        else          cycle <= cycle + 2'd1;
    end

    for (genvar lane = 0; lane < 6; lane++) begin : g_lane
        logic [3:0] nibble;

        assign nibble = Q0_FIRST ? {<<{rx_bits[4*lane +: 4]}} : rx_bits[4*lane +: 4];

        link_lane aligner (
            .clk     (rx_clk),
            .rst     (rx_reset),
            .nibble  (nibble),
            .cycle   (cycle),
            .restart (deskew_fault),
            .locked  (lane_locked[lane]),
            .strobe  (lane_strobe[lane]),
            .index   (lane_index[lane*5 +: 5]),
            .word    (lane_word[lane*16 +: 16])
        );
    end

    // ---- Deskew and deframing --------------------------------------------------
    logic        aligned;
    logic        link_strobe;
    logic [4:0]  link_index;
    logic [95:0] link_word;
    logic        entry_write;
    logic [71:0] entry_in;
    logic        buffer_full;

    link_deskew deskew (
        .clk         (rx_clk),
        .rst         (rx_reset),
        .lane_locked (lane_locked),
        .lane_strobe (lane_strobe),
        .lane_index  (lane_index),
        .lane_word   (lane_word),
        .aligned     (aligned),
        .fault       (deskew_fault),
        .link_strobe (link_strobe),
        .link_index  (link_index),
        .link_word   (link_word)
    );

    link_deframer #(
        .LINK (LINK)
    ) deframer (
        .clk         (rx_clk),
        .rst         (rx_reset),
        .aligned     (aligned),
        .link_strobe (link_strobe),
        .link_index  (link_index),
        .link_word   (link_word),
        .buffer_full (buffer_full),
        .entry_write (entry_write),
        .entry       (entry_in)
    );

    // ---- Status into the core domain -------------------------------------------
    // Each bit is an independent level, so a bus of them may be synchronized
    // together.
    logic       aligned_cdc_src;
    logic [5:0] locked_cdc_src;
    logic       rx_aligned;
    logic       heartbeat;

    always_ff @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            aligned_cdc_src <= 1'b0;
            locked_cdc_src  <= '0;
        end else begin
            aligned_cdc_src <= aligned;
            locked_cdc_src  <= lane_locked;
        end
    end

    cdc_sync #(
        .WIDTH (8)
    ) status_sync (
        .clk      (clk120),
        .rst      (rst120),
        .async_in ({heartbeat_cdc_src, aligned_cdc_src, locked_cdc_src}),
        .sync_out ({heartbeat, rx_aligned, lanes_locked})
    );

    assign link_aligned = rx_aligned;

    // ---- Elastic buffer --------------------------------------------------------
    logic        read_ready;
    logic        read_valid;
    logic [71:0] read_data;
    logic        entry_valid;
    logic [71:0] entry_out;

    cdc_fifo #(
        .WIDTH      (72),
        .DEPTH_LOG2 (5),
        .RAM_STYLE  ("block")
    ) elastic (
        .wr_clk   (rx_clk),
        .wr_rst   (rx_reset),
        .wr_en    (entry_write),
        .wr_data  (entry_in),
        .wr_full  (buffer_full),
        /* verilator lint_off PINCONNECTEMPTY */
        .wr_level (),
        /* verilator lint_on PINCONNECTEMPTY */
        .rd_clk   (clk120),
        .rd_rst   (rst120),
        .rd_en    (1'b1),
        .rd_data  (read_data),
        .rd_empty (read_ready),
        .rd_level (buffer_level)
    );

    // The block RAM output is slow, so it is registered before any decoding.
    always_ff @(posedge clk120 or posedge rst120) begin
        if (rst120) begin
            read_valid  <= 1'b0;
            entry_valid <= 1'b0;
            entry_out   <= '0;
        end else begin
            read_valid  <= !read_ready;
            entry_valid <= read_valid;
            if (read_valid) entry_out <= read_data;
        end
    end

    // ---- Verdict ---------------------------------------------------------------
    link_verdict #(
        .WINDOW_OPEN  (WINDOW_OPEN),
        .WINDOW_CLOSE (WINDOW_CLOSE)
    ) verdict (
        .clk             (clk120),
        .rst             (rst120),
        .event_phase     (event_phase),
        .event_number    (event_number),
        .period_end      (period_end),
        .unmask_frames   (unmask_frames),
        .realign_request (realign_request),
        .heartbeat       (heartbeat),
        .rx_aligned      (rx_aligned),
        .realign_cdc_src (realign_cdc_src),
        .entry_valid     (entry_valid),
        .entry           (entry_out),
        .track_valid     (track_valid),
        .track_slot      (track_slot),
        .track_word      (track_word),
        .frame_end       (frame_end),
        .frame_good      (frame_good),
        .frame_event     (frame_event),
        .frame_count     (frame_count),
        .verdict_valid   (verdict_valid),
        .verdict_accept  (verdict_accept),
        .verdict_flags   (verdict_flags),
        .clock_present   (clock_present),
        .recovering      (recovering),
        .arrival_phase   (arrival_phase)
    );

endmodule
