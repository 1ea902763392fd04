// ============================================================================
// mgmt_top.sv  Management unit with RGMII, MDIO and flash cells
// ============================================================================

module mgmt_top #(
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

    // ---- Pads ------------------------------------------------------------------------
    input  logic        rgmii_rxc,
    input  logic        rgmii_rx_ctl,
    input  logic [3:0]  rgmii_rxd,
    output logic        rgmii_txc,
    output logic        rgmii_tx_ctl,
    output logic [3:0]  rgmii_txd,
    output logic        phy_reset_n,
    output logic        mdc,
    inout  wire         mdio,
    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso,
    output logic        flash_wp_n,
    output logic        flash_hold_n,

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

    // ---- RGMII -------------------------------------------------------------------------
    logic       phy_rx_clk;
    logic [1:0] rx_ctl;
    logic [7:0] rx_data;
    logic       tx_reset;
    logic [1:0] tx_ctl;
    logic [7:0] tx_data;

    rgmii_phy rgmii (
        .rxc_pad    (rgmii_rxc),
        .rx_ctl_pad (rgmii_rx_ctl),
        .rxd_pad    (rgmii_rxd),
        .phy_rx_clk (phy_rx_clk),
        .rx_ctl     (rx_ctl),
        .rx_data    (rx_data),
        .mac_clk    (mac_clk),
        .tx_reset   (tx_reset),
        .tx_ctl     (tx_ctl),
        .tx_data    (tx_data),
        .txc_pad    (rgmii_txc),
        .tx_ctl_pad (rgmii_tx_ctl),
        .txd_pad    (rgmii_txd)
    );

    // ---- MDIO and flash cells ------------------------------------------------------------
    logic mdio_drive;
    logic mdio_drive_enable;
    logic mdio_sample;
    logic flash_sck;

    mdio_pad mdio_cell (
        .mdio         (mdio),
        .drive        (mdio_drive),
        .drive_enable (mdio_drive_enable),
        .sample       (mdio_sample)
    );

    flash_clock flash_clock_cell (
        .sck         (flash_sck),
        .sck_release (1'b0)
    );

    assign flash_wp_n   = 1'b1;
    assign flash_hold_n = 1'b1;

    // ---- Core ----------------------------------------------------------------------------
    mgmt_core #(
        .BOARD_MAC        (BOARD_MAC),
        .BOARD_IP         (BOARD_IP),
        .FIRMWARE_VERSION (FIRMWARE_VERSION),
        .PHY_RESET_LOG2   (PHY_RESET_LOG2)
    ) core (
        .*
    );

endmodule
