// ============================================================================
// mgmt_core.sv  Management unit without its I/O cells
// ============================================================================

module mgmt_core #(
    parameter logic [47:0] BOARD_MAC        = 48'h02_4C_31_56_00_01,
    parameter logic [31:0] BOARD_IP         = 32'hC0_A8_01_64,
    parameter logic [31:0] FIRMWARE_VERSION = 32'h0001_0000,
    parameter int          PHY_RESET_LOG2   = 21
) (
    // ---- Clocks and reset requests ---------------------------------------------
    input  logic        osc_clk,
    input  logic        osc_reset_request,
    input  logic        mac_clk,
    input  logic        mac_reset_request,
    input  logic        phy_rx_clk,
    input  logic        phy_rx_reset_request,
    input  logic        clk120,
    input  logic        clk120_reset_request,
    input  logic        clk40,
    input  logic        clk40_reset_request,

    // ---- Reset sequencer -------------------------------------------------------------
    input  logic        core_pll_lock,
    input  logic        top_pll_lock,
    input  logic        core_lock_lost,
    input  logic        top_lock_lost,
    input  logic [9:0]  domains_in_reset,
    output logic [9:0]  domain_reset_pulse,

    // ---- RGMII cells -----------------------------------------------------------------
    input  logic [1:0]  rx_ctl,
    input  logic [7:0]  rx_data,
    output logic        tx_reset,
    output logic [1:0]  tx_ctl,
    output logic [7:0]  tx_data,

    // ---- PHY management and flash ----------------------------------------------------
    output logic        phy_reset_n,
    output logic        mdc,
    output logic        mdio_drive,
    output logic        mdio_drive_enable,
    input  logic        mdio_sample,
    output logic        flash_sck,
    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso,

    // ---- Event path, clk120 ----------------------------------------------------------
    input  logic        event_release,
    output logic [6:0]  resync_offset,
    output logic [3:0]  link_enable,
    output logic [3:0]  link_realign,
    output logic [7:0]  unmask_frames,
    output logic [31:0] cand_cuts,
    output logic [31:0] prompt_cuts,
    output logic [9:0]  prompt_z0_max,
    output logic [31:0] engine_settings,

    input  logic        spy_word_load,
    input  logic [47:0] spy_word_data,
    input  logic        spy_frame_busy,

    input  logic        count_event,
    input  logic [3:0]  count_crc_error,
    input  logic [3:0]  count_align_loss,
    input  logic [3:0]  count_clock_loss,
    input  logic [3:0]  count_window_miss,
    input  logic [3:0]  count_event_mismatch,
    input  logic        count_bc0_error,
    input  logic        count_unknown_command,
    input  logic        count_candidate_overflow,
    input  logic        count_grid_invalid,
    input  logic        count_frame_skip,
    input  logic        count_frame_late,
    input  logic        vote_drop_valid,
    input  logic [7:0]  vote_drop_count
);

    logic mac_reset;

    cdc_reset mac_reset_bridge (
        .clk     (mac_clk),
        .rst_in  (mac_reset_request),
        .rst_out (mac_reset)
    );

    assign tx_reset = mac_reset;

    // ---- PHY reset after configuration -----------------------------------------------
    // Held only once after configuration, because resetting the PHY on every
    // mac_clk reset would drop the link that the client needs to reconnect.
    /* verilator lint_off PROCASSINIT */
    logic [PHY_RESET_LOG2:0] phy_reset_count = '0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge mac_clk)
        if (!phy_reset_count[PHY_RESET_LOG2])
            phy_reset_count <= phy_reset_count + 1'b1;

    assign phy_reset_n = phy_reset_count[PHY_RESET_LOG2];

    // ---- MAC ---------------------------------------------------------------------------
    logic       rx_take;
    logic       rx_valid;
    logic [7:0] rx_byte;
    logic       rx_end;
    logic       rx_good;
    logic       tx_valid;
    logic [7:0] tx_byte;
    logic       tx_last;
    logic       tx_ready;
    logic       tx_frame_end;

    mgmt_mac mac (
        .phy_rx_clk           (phy_rx_clk),
        .phy_rx_reset_request (phy_rx_reset_request),
        .rx_ctl               (rx_ctl),
        .rx_data              (rx_data),
        .mac_clk              (mac_clk),
        .mac_reset_request    (mac_reset_request),
        .mac_reset            (mac_reset),
        .rx_take              (rx_take),
        .rx_valid             (rx_valid),
        .rx_byte              (rx_byte),
        .rx_end               (rx_end),
        .rx_good              (rx_good),
        .tx_valid             (tx_valid),
        .tx_byte              (tx_byte),
        .tx_last              (tx_last),
        .tx_ready             (tx_ready),
        .tx_frame_end         (tx_frame_end),
        .tx_ctl               (tx_ctl),
        .tx_data              (tx_data)
    );

    // ---- Stack ---------------------------------------------------------------------------
    logic         request_valid;
    logic         request_ready;
    logic [159:0] request_payload;
    logic [47:0]  request_mac;
    logic [31:0]  request_ip;
    logic [15:0]  request_port;
    logic         answer_valid;
    logic         answer_ready;
    logic [127:0] answer_payload;
    logic [47:0]  answer_mac;
    logic [31:0]  answer_ip;
    logic [15:0]  answer_port;
    logic         answer_busy;

    mgmt_udp #(
        .BOARD_MAC (BOARD_MAC),
        .BOARD_IP  (BOARD_IP)
    ) udp (
        .mac_clk         (mac_clk),
        .mac_reset       (mac_reset),
        .rx_valid        (rx_valid),
        .rx_byte         (rx_byte),
        .rx_end          (rx_end),
        .rx_good         (rx_good),
        .rx_take         (rx_take),
        .tx_valid        (tx_valid),
        .tx_byte         (tx_byte),
        .tx_last         (tx_last),
        .tx_ready        (tx_ready),
        .tx_frame_end    (tx_frame_end),
        .request_valid   (request_valid),
        .request_ready   (request_ready),
        .request_payload (request_payload),
        .request_mac     (request_mac),
        .request_ip      (request_ip),
        .request_port    (request_port),
        .answer_valid    (answer_valid),
        .answer_ready    (answer_ready),
        .answer_payload  (answer_payload),
        .answer_mac      (answer_mac),
        .answer_ip       (answer_ip),
        .answer_port     (answer_port),
        .answer_busy     (answer_busy)
    );

    // ---- Engine ----------------------------------------------------------------------------
    logic        bus_valid;
    logic        bus_write;
    logic [31:0] bus_address;
    logic [31:0] bus_write_data;
    logic [31:0] bus_mask;
    logic        bus_ready;
    logic [31:0] bus_read_data;
    logic        bus_error;
    logic        bus_self_reset;
    logic [15:0] open_session;
    logic        self_reset;
    logic        unused_reset_pending;

    regproto_engine engine (
        .mac_clk         (mac_clk),
        .mac_reset       (mac_reset),
        .request_valid   (request_valid),
        .request_ready   (request_ready),
        .request_payload (request_payload),
        .request_mac     (request_mac),
        .request_ip      (request_ip),
        .request_port    (request_port),
        .answer_valid    (answer_valid),
        .answer_ready    (answer_ready),
        .answer_payload  (answer_payload),
        .answer_mac      (answer_mac),
        .answer_ip       (answer_ip),
        .answer_port     (answer_port),
        .answer_busy     (answer_busy),
        .bus_valid       (bus_valid),
        .bus_write       (bus_write),
        .bus_address     (bus_address),
        .bus_write_data  (bus_write_data),
        .bus_mask        (bus_mask),
        .bus_ready       (bus_ready),
        .bus_read_data   (bus_read_data),
        .bus_error       (bus_error),
        .bus_self_reset  (bus_self_reset),
        .open_session    (open_session),
        .self_reset      (self_reset),
        .reset_pending   (unused_reset_pending)
    );

    // ---- Registers -------------------------------------------------------------------------
    mgmt_regs #(
        .FIRMWARE_VERSION (FIRMWARE_VERSION)
    ) regs (
        .mac_clk                  (mac_clk),
        .mac_reset_request        (mac_reset_request),
        .mac_reset                (mac_reset),
        .bus_valid                (bus_valid),
        .bus_write                (bus_write),
        .bus_address              (bus_address),
        .bus_write_data           (bus_write_data),
        .bus_mask                 (bus_mask),
        .bus_ready                (bus_ready),
        .bus_read_data            (bus_read_data),
        .bus_error                (bus_error),
        .bus_self_reset           (bus_self_reset),
        .open_session             (open_session),
        .self_reset               (self_reset),
        .osc_clk                  (osc_clk),
        .osc_reset_request        (osc_reset_request),
        .core_pll_lock            (core_pll_lock),
        .top_pll_lock             (top_pll_lock),
        .core_lock_lost           (core_lock_lost),
        .top_lock_lost            (top_lock_lost),
        .domains_in_reset         (domains_in_reset),
        .domain_reset_pulse       (domain_reset_pulse),
        .mdc                      (mdc),
        .mdio_drive               (mdio_drive),
        .mdio_drive_enable        (mdio_drive_enable),
        .mdio_sample              (mdio_sample),
        .flash_sck                (flash_sck),
        .flash_cs_n               (flash_cs_n),
        .flash_mosi               (flash_mosi),
        .flash_miso               (flash_miso),
        .clk120                   (clk120),
        .clk120_reset_request     (clk120_reset_request),
        .event_release            (event_release),
        .resync_offset            (resync_offset),
        .link_enable              (link_enable),
        .link_realign             (link_realign),
        .unmask_frames            (unmask_frames),
        .cand_cuts                (cand_cuts),
        .prompt_cuts              (prompt_cuts),
        .prompt_z0_max            (prompt_z0_max),
        .engine_settings          (engine_settings),
        .spy_word_load            (spy_word_load),
        .spy_word_data            (spy_word_data),
        .spy_frame_busy           (spy_frame_busy),
        .count_event              (count_event),
        .count_crc_error          (count_crc_error),
        .count_align_loss         (count_align_loss),
        .count_clock_loss         (count_clock_loss),
        .count_window_miss        (count_window_miss),
        .count_event_mismatch     (count_event_mismatch),
        .count_bc0_error          (count_bc0_error),
        .count_unknown_command    (count_unknown_command),
        .count_candidate_overflow (count_candidate_overflow),
        .count_grid_invalid       (count_grid_invalid),
        .count_frame_skip         (count_frame_skip),
        .count_frame_late         (count_frame_late),
        .vote_drop_valid          (vote_drop_valid),
        .vote_drop_count          (vote_drop_count),
        .clk40                    (clk40),
        .clk40_reset_request      (clk40_reset_request)
    );

endmodule
