// ============================================================================
// mgmt_settings.sv  Event-path settings, mac_clk shadow to clk120
// ============================================================================

module mgmt_settings (
    // ---- mac_clk side ----------------------------------------------------------
    input  logic        mac_clk,
    input  logic        mac_reset_request,
    input  logic        write,
    input  logic [2:0]  write_index,
    input  logic [31:0] write_value,
    input  logic [2:0]  read_index,
    output logic [31:0] read_value,

    // ---- clk120 side -----------------------------------------------------------
    input  logic        clk120,
    input  logic        clk120_reset_request,
    input  logic        event_release,
    output logic [6:0]  resync_offset,
    output logic [3:0]  link_enable,
    output logic [3:0]  link_realign,
    output logic [7:0]  unmask_frames,
    output logic [31:0] cand_cuts,
    output logic [31:0] prompt_cuts,
    output logic [9:0]  prompt_z0_max,
    output logic [31:0] engine_settings
);

    // ---- Register indices and fields -----------------------------------------------
    localparam logic [2:0] RESYNC_OFFSET   = 3'd0;
    localparam logic [2:0] LINK_ENABLE     = 3'd1;
    localparam logic [2:0] LINK_REALIGN    = 3'd2;
    localparam logic [2:0] UNMASK_FRAMES   = 3'd3;
    localparam logic [2:0] CAND_CUTS       = 3'd4;
    localparam logic [2:0] PROMPT_CUTS     = 3'd5;
    localparam logic [2:0] PROMPT_Z0       = 3'd6;
    localparam logic [2:0] ENGINE_SETTINGS = 3'd7;

    localparam logic [31:0] CUTS_FIELDS    = 32'h73FF_1FFF;
    localparam logic [31:0] ENGINE_FIELDS  = 32'h00FF_07FF;

    localparam logic [6:0]  RESET_RESYNC_OFFSET = 7'd0;
    localparam logic [3:0]  RESET_LINK_ENABLE   = 4'hF;
    localparam logic [7:0]  RESET_UNMASK_FRAMES = 8'd8;
    localparam logic [31:0] RESET_CUTS          = {1'b0, 3'd3, 2'b00, 10'd16, 3'b000, 13'd2400};
    localparam logic [9:0]  RESET_PROMPT_Z0     = 10'd600;
    localparam logic [31:0] RESET_ENGINE        = {8'h00, 8'd16, 5'b00000, 11'd41};

    localparam int PACKED = 7 + 4 + 8 + 32 + 32 + 10 + 32;

    // The engines need a MIN_DPHI of at least 41 (Pair Engine Arithmetic), so
    // a lower value is stored as 41 and read back as such
    localparam logic [10:0] MIN_DPHI_FLOOR = 11'd41;

    function automatic logic [31:0] engine_word(input logic [31:0] value);
        logic [31:0] word;
        word = value & ENGINE_FIELDS;
        if (word[10:0] < MIN_DPHI_FLOOR) word[10:0] = MIN_DPHI_FLOOR;
        return word;
    endfunction

    // ========================================================================
    // Joint reset of the handshake
    // ========================================================================
    logic handshake_mac_reset;
    logic handshake_clk120_reset;
    logic clk120_reset;

    cdc_reset_pair handshake_pair (
        .a_clk    (mac_clk),
        .a_rst_in (mac_reset_request),
        .a_rst    (handshake_mac_reset),
        .b_clk    (clk120),
        .b_rst_in (clk120_reset_request),
        .b_rst    (handshake_clk120_reset)
    );

    cdc_reset clk120_bridge (
        .clk     (clk120),
        .rst_in  (clk120_reset_request),
        .rst_out (clk120_reset)
    );

    // ========================================================================
    // Shadow, mac_clk
    // ========================================================================
    // The shadow has configuration values only and survives a mac_clk reset,
    // because the event path keeps its settings through that reset and the
    // registers must read back what the event path uses.
    /* verilator lint_off PROCASSINIT */
    logic [6:0]  shadow_resync_offset   = RESET_RESYNC_OFFSET;
    logic [3:0]  shadow_link_enable     = RESET_LINK_ENABLE;
    logic [7:0]  shadow_unmask_frames   = RESET_UNMASK_FRAMES;
    logic [31:0] shadow_cand_cuts       = RESET_CUTS;
    logic [31:0] shadow_prompt_cuts     = RESET_CUTS;
    logic [9:0]  shadow_prompt_z0_max   = RESET_PROMPT_Z0;
    logic [31:0] shadow_engine_settings = RESET_ENGINE;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge mac_clk) begin
        if (write) begin
            case (write_index)
                RESYNC_OFFSET:   shadow_resync_offset   <= write_value[6:0];
                LINK_ENABLE:     shadow_link_enable     <= write_value[3:0];
                UNMASK_FRAMES:   shadow_unmask_frames   <= write_value[7:0];
                CAND_CUTS:       shadow_cand_cuts       <= write_value & CUTS_FIELDS;
                PROMPT_CUTS:     shadow_prompt_cuts     <= write_value & CUTS_FIELDS;
                PROMPT_Z0:       shadow_prompt_z0_max   <= write_value[9:0];
                ENGINE_SETTINGS: shadow_engine_settings <= engine_word(write_value);
                default: ;
            endcase
        end
    end

    always_comb begin
        case (read_index)
            RESYNC_OFFSET:   read_value = 32'(shadow_resync_offset);
            LINK_ENABLE:     read_value = 32'(shadow_link_enable);
            UNMASK_FRAMES:   read_value = 32'(shadow_unmask_frames);
            CAND_CUTS:       read_value = shadow_cand_cuts;
            PROMPT_CUTS:     read_value = shadow_prompt_cuts;
            PROMPT_Z0:       read_value = 32'(shadow_prompt_z0_max);
            ENGINE_SETTINGS: read_value = shadow_engine_settings;
            default:         read_value = '0;
        endcase
    end

    // ---- Request side ------------------------------------------------------------
    // Every reset of the handshake marks the shadow dirty, so a clk120 reset
    // that brought back the reset values is followed by the shadow again.
    logic              request_toggle_cdc_src;
    logic [PACKED-1:0] settings_cdc_src;
    logic [3:0]        realign_cdc_src;
    logic              acknowledge_at_mac;
    logic              dirty;
    logic [3:0]        realign_pending;
    logic              idle;

    assign idle = request_toggle_cdc_src == acknowledge_at_mac;

    always_ff @(posedge mac_clk or posedge handshake_mac_reset) begin
        if (handshake_mac_reset) begin
            request_toggle_cdc_src <= 1'b0;
            settings_cdc_src       <= '0;
            realign_cdc_src        <= '0;
            dirty                  <= 1'b1;
            realign_pending        <= '0;
        end else begin
            if (idle && dirty) begin
                request_toggle_cdc_src <= !request_toggle_cdc_src;
                settings_cdc_src       <= {shadow_resync_offset, shadow_link_enable, shadow_unmask_frames,
                                           shadow_cand_cuts, shadow_prompt_cuts, shadow_prompt_z0_max,
                                           shadow_engine_settings};
                realign_cdc_src        <= realign_pending;
                dirty                  <= 1'b0;
                realign_pending        <= '0;
            end

            if (write) begin
                dirty <= 1'b1;
                if (write_index == LINK_REALIGN)
                    realign_pending <= realign_pending | write_value[3:0];
            end
        end
    end

    logic acknowledge_cdc_src;

    cdc_sync acknowledge_sync (
        .clk      (mac_clk),
        .rst      (handshake_mac_reset),
        .async_in (acknowledge_cdc_src),
        .sync_out (acknowledge_at_mac)
    );

    // ========================================================================
    // clk120 side
    // ========================================================================
    logic              request_at_120;
    logic              request_seen;
    logic              arrived;
    logic [PACKED-1:0] settings_sync0;
    logic              realign_due;
    logic              pending;

    // Kept so that the capture flops keep their name through LUT mapping,
    // which renames a flop whose output feeds only LUTs. The routed-delay
    // check finds the crossing by that name.
    (* keep *) logic [3:0] realign_sync0;

    cdc_sync request_sync (
        .clk      (clk120),
        .rst      (handshake_clk120_reset),
        .async_in (request_toggle_cdc_src),
        .sync_out (request_at_120)
    );

    assign arrived = request_at_120 != request_seen;

    // The settings word was launched with the toggle and is stable by the time
    // the toggle has passed two flops, so it is captured in a single stage.
    always_ff @(posedge clk120 or posedge handshake_clk120_reset) begin
        if (handshake_clk120_reset) begin
            request_seen        <= 1'b0;
            acknowledge_cdc_src <= 1'b0;
            settings_sync0      <= '0;
            realign_sync0       <= '0;
            realign_due         <= 1'b0;
            pending             <= 1'b0;
            link_realign        <= '0;
        end else begin
            request_seen <= request_at_120;
            link_realign <= '0;
            if (arrived) begin
                settings_sync0      <= settings_cdc_src;
                realign_sync0       <= realign_cdc_src;
                realign_due         <= 1'b1;
                acknowledge_cdc_src <= !acknowledge_cdc_src;
                pending             <= 1'b1;
            end else if (event_release) begin
                pending <= 1'b0;
            end
            if (!arrived && realign_due) begin
                link_realign <= realign_sync0;
                realign_due  <= 1'b0;
            end
        end
    end

    // ---- Applied on the release cycle -------------------------------------------------
    // The event released on this cycle still takes the old values, and the
    // tracks of the next event reach the decoders from event phase 6 on.
    always_ff @(posedge clk120 or posedge clk120_reset) begin
        if (clk120_reset) begin
            resync_offset   <= RESET_RESYNC_OFFSET;
            link_enable     <= RESET_LINK_ENABLE;
            unmask_frames   <= RESET_UNMASK_FRAMES;
            cand_cuts       <= RESET_CUTS;
            prompt_cuts     <= RESET_CUTS;
            prompt_z0_max   <= RESET_PROMPT_Z0;
            engine_settings <= RESET_ENGINE;
        end else if (event_release && pending && !arrived) begin
            {resync_offset, link_enable, unmask_frames, cand_cuts, prompt_cuts, prompt_z0_max,
             engine_settings} <= settings_sync0;
        end
    end

endmodule
