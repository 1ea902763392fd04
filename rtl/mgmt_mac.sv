// ============================================================================
// mgmt_mac.sv  RGMII gigabit MAC, receive FIFO and transmit framing
// ============================================================================

module mgmt_mac #(
    parameter int RX_FIFO_LOG2 = 4
) (
    // ---- Receive, phy_rx_clk ----------------------------------------------
    input  logic        phy_rx_clk,
    input  logic        phy_rx_reset_request,
    input  logic [1:0]  rx_ctl,
    input  logic [7:0]  rx_data,

    // ---- mac_clk ------------------------------------------------------------
    input  logic        mac_clk,
    input  logic        mac_reset_request,
    input  logic        mac_reset,

    // Received frames: data bytes, then one end entry with the verdict
    input  logic        rx_take,
    output logic        rx_valid,
    output logic [7:0]  rx_byte,
    output logic        rx_end,
    output logic        rx_good,

    // Frame to send, one byte a cycle without gaps once started
    input  logic        tx_valid,
    input  logic [7:0]  tx_byte,
    input  logic        tx_last,
    output logic        tx_ready,
    output logic        tx_frame_end,

    output logic [1:0]  tx_ctl,
    output logic [7:0]  tx_data
);

    localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

    function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] value);
        logic [31:0] next;
        next = crc;
        for (int i = 0; i < 8; i++)
            next = (next >> 1) ^ ((next[0] ^ value[i]) ? 32'hEDB8_8320 : 32'h0);
        return next;
    endfunction

    // ========================================================================
    // Receive
    // ========================================================================
    logic phy_rx_reset;

    cdc_reset rx_reset_bridge (
        .clk     (phy_rx_clk),
        .rst_in  (phy_rx_reset_request),
        .rst_out (phy_rx_reset)
    );

    // ---- Input registers -----------------------------------------------------
    logic       rx_dv;
    logic       rx_er;
    logic [7:0] rx_octet;

    always_ff @(posedge phy_rx_clk or posedge phy_rx_reset) begin
        if (phy_rx_reset) begin
            rx_dv    <= 1'b0;
            rx_er    <= 1'b0;
            rx_octet <= '0;
        end else begin
            rx_dv    <= rx_ctl[0];
            rx_er    <= rx_ctl[0] ^ rx_ctl[1];
            rx_octet <= rx_data;
        end
    end

    // ---- Frame state -----------------------------------------------------------
    typedef enum logic [1:0] {RX_IDLE, RX_PREAMBLE, RX_DATA, RX_DISCARD} rx_state_t;

    rx_state_t   rx_state;
    logic [31:0] rx_crc;
    logic [10:0] rx_length;
    logic        rx_error;
    logic        rx_lost;
    logic        end_pending;
    logic        end_good;

    logic        fifo_write;
    logic [9:0]  fifo_entry;
    logic        fifo_full;

    logic        frame_good;

    assign frame_good   = !rx_error && !rx_lost && rx_crc == CRC_RESIDUE &&
                          rx_length >= 11'd64 && rx_length <= 11'd1522;

    // A frame that meets a full FIFO loses its tail and is closed with a bad
    // verdict. The end entry waits for space, and frames that start meanwhile
    // are not written at all. A restart also leaves a bad end entry pending,
    // because the joint reset empties the FIFO while the mac_clk side may still
    // hold the head of a cut frame, and only an end entry closes it there.
    always_ff @(posedge phy_rx_clk or posedge phy_rx_reset) begin
        if (phy_rx_reset) begin
            rx_state    <= RX_IDLE;
            rx_crc      <= '1;
            rx_length   <= '0;
            rx_error    <= 1'b0;
            rx_lost     <= 1'b0;
            end_pending <= 1'b1;
            end_good    <= 1'b0;
        end else begin
            if (end_pending && !fifo_full)
                end_pending <= 1'b0;

            case (rx_state)
                RX_IDLE:
                    if (rx_dv)
                        rx_state <= (rx_octet == 8'h55 && !end_pending) ? RX_PREAMBLE : RX_DISCARD;

                RX_PREAMBLE: begin
                    rx_crc    <= '1;
                    rx_length <= '0;
                    rx_error  <= 1'b0;
                    rx_lost   <= 1'b0;
                    if (!rx_dv)
                        rx_state <= RX_IDLE;
                    else if (rx_octet == 8'hD5)
                        rx_state <= RX_DATA;
                    else if (rx_octet != 8'h55)
                        rx_state <= RX_DISCARD;
                end

                RX_DATA:
                    if (!rx_dv) begin
                        rx_state    <= RX_IDLE;
                        end_pending <= 1'b1;
                        end_good    <= frame_good;
                    end else begin
                        rx_crc <= crc_step(rx_crc, rx_octet);
                        if (rx_length != '1)
                            rx_length <= rx_length + 11'd1;
                        if (rx_er)
                            rx_error <= 1'b1;
                        if (fifo_full)
                            rx_lost <= 1'b1;
                    end

                default:
                    if (!rx_dv)
                        rx_state <= RX_IDLE;
            endcase
        end
    end

    always_comb begin
        fifo_write = 1'b0;
        fifo_entry = {2'b00, rx_octet};
        if (end_pending) begin
            fifo_write = 1'b1;
            fifo_entry = {1'b1, end_good, 8'h00};
        end else if (rx_state == RX_DATA && rx_dv && !rx_lost) begin
            fifo_write = 1'b1;
        end
    end

    logic [RX_FIFO_LOG2:0] unused_wr_level;
    logic [RX_FIFO_LOG2:0] unused_rd_level;
    logic [9:0]            fifo_out;
    logic                  fifo_empty;
    logic                  fifo_read;

    cdc_fifo #(
        .WIDTH      (10),
        .DEPTH_LOG2 (RX_FIFO_LOG2),
        .RAM_STYLE  ("block")
    ) rx_fifo (
        .wr_clk   (phy_rx_clk),
        .wr_rst   (phy_rx_reset_request),
        .wr_en    (fifo_write),
        .wr_data  (fifo_entry),
        .wr_full  (fifo_full),
        .wr_level (unused_wr_level),
        .rd_clk   (mac_clk),
        .rd_rst   (mac_reset_request),
        .rd_en    (fifo_read),
        .rd_data  (fifo_out),
        .rd_empty (fifo_empty),
        .rd_level (unused_rd_level)
    );

    // ---- Read side -------------------------------------------------------------
    // rd_data follows a read by one cycle. A three-entry buffer lets the read
    // depend on registered levels only, so the consumer's decision never
    // reaches the FIFO pointers, and one byte a cycle still flows.
    logic [9:0] slot [3];
    logic [1:0] slot_level;
    logic       read_last;
    logic [1:0] landing_slot;

    assign fifo_read    = !fifo_empty && slot_level + 2'(read_last) <= 2'd2;
    assign landing_slot = slot_level - 2'(rx_take);

    always_ff @(posedge mac_clk or posedge mac_reset) begin
        if (mac_reset) begin
            read_last  <= 1'b0;
            slot_level <= '0;
            slot[0]    <= '0;
            slot[1]    <= '0;
            slot[2]    <= '0;
        end else begin
            read_last  <= fifo_read;
            slot_level <= slot_level + 2'(read_last) - 2'(rx_take);
            if (rx_take) begin
                slot[0] <= slot[1];
                slot[1] <= slot[2];
            end
            if (read_last)
                slot[landing_slot] <= fifo_out;
        end
    end

    assign rx_valid = slot_level != 2'd0;
    assign rx_byte  = slot[0][7:0];
    assign rx_end   = slot[0][9];
    assign rx_good  = slot[0][8];

    // ========================================================================
    // Transmit
    // ========================================================================
    typedef enum logic [2:0] {TX_IDLE, TX_PREAMBLE, TX_DATA, TX_PAD, TX_FCS, TX_GAP} tx_state_t;

    tx_state_t   tx_state;
    logic [3:0]  tx_count;
    logic [5:0]  tx_length;
    logic [31:0] tx_crc;
    logic        tx_enable;
    logic [7:0]  tx_octet;
    logic [7:0]  crc_byte;

    assign tx_ready = tx_state == TX_DATA;

    // ---- FCS ----------------------------------------------------------------
    // Kept apart from the state machine, so the CRC update depends on the state
    // only through its enable and the zeroed pad byte.
    assign crc_byte = tx_state == TX_PAD ? 8'h00 : tx_byte;

    always_ff @(posedge mac_clk or posedge mac_reset) begin
        if (mac_reset)
            tx_crc <= '1;
        else if (tx_state == TX_PREAMBLE)
            tx_crc <= '1;
        else if (tx_state == TX_DATA || tx_state == TX_PAD)
            tx_crc <= crc_step(tx_crc, crc_byte);
    end

    always_ff @(posedge mac_clk or posedge mac_reset) begin
        if (mac_reset) begin
            tx_state     <= TX_IDLE;
            tx_count     <= '0;
            tx_length    <= '0;
            tx_enable    <= 1'b0;
            tx_octet     <= '0;
            tx_frame_end <= 1'b0;
        end else begin
            tx_frame_end <= 1'b0;

            case (tx_state)
                TX_IDLE: begin
                    tx_enable <= 1'b0;
                    if (tx_valid) begin
                        tx_state  <= TX_PREAMBLE;
                        tx_count  <= '0;
                        tx_enable <= 1'b1;
                        tx_octet  <= 8'h55;
                    end
                end

                TX_PREAMBLE: begin
                    tx_count <= tx_count + 4'd1;
                    tx_octet <= tx_count == 4'd6 ? 8'hD5 : 8'h55;
                    if (tx_count == 4'd6) begin
                        tx_state  <= TX_DATA;
                        tx_length <= '0;
                    end
                end

                TX_DATA: begin
                    tx_octet <= tx_byte;
                    if (tx_length != 6'd63)
                        tx_length <= tx_length + 6'd1;
                    if (tx_last) begin
                        tx_count <= '0;
                        tx_state <= tx_length >= 6'd59 ? TX_FCS : TX_PAD;
                    end
                end

                TX_PAD: begin
                    tx_octet  <= 8'h00;
                    tx_length <= tx_length + 6'd1;
                    if (tx_length == 6'd59)
                        tx_state <= TX_FCS;
                end

                TX_FCS: begin
                    tx_octet <= ~tx_crc[8 * tx_count[1:0] +: 8];
                    tx_count <= tx_count + 4'd1;
                    if (tx_count == 4'd3) begin
                        tx_state <= TX_GAP;
                        tx_count <= '0;
                    end
                end

                default: begin
                    tx_enable <= 1'b0;
                    tx_count  <= tx_count + 4'd1;
                    if (tx_count == 4'd0)
                        tx_frame_end <= 1'b1;
                    if (tx_count == 4'd11)
                        tx_state <= TX_IDLE;
                end
            endcase
        end
    end

    // ---- RGMII launch --------------------------------------------------------
    assign tx_ctl  = {tx_enable, tx_enable};
    assign tx_data = tx_octet;

endmodule
