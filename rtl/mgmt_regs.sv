// ============================================================================
// mgmt_regs.sv  Management register map and register bus slave
// ============================================================================

module mgmt_regs #(
    parameter logic [31:0] BOARD_ID          = 32'h4C31_5654,
    parameter logic [31:0] FIRMWARE_VERSION  = 32'h0001_0000,
    parameter int          MDIO_HALF_PERIOD  = 25,
    parameter int          FLASH_HALF_PERIOD = 4
) (
    input  logic        mac_clk,
    input  logic        mac_reset_request,
    input  logic        mac_reset,

    // ---- Register bus ----------------------------------------------------------
    input  logic        bus_valid,
    input  logic        bus_write,
    input  logic [31:0] bus_address,
    input  logic [31:0] bus_write_data,
    input  logic [31:0] bus_mask,
    output logic        bus_ready,
    output logic [31:0] bus_read_data,
    output logic        bus_error,
    output logic        bus_self_reset,

    input  logic [15:0] open_session,
    input  logic        self_reset,

    // ---- Reset sequencer, osc_clk --------------------------------------------------
    input  logic        osc_clk,
    input  logic        osc_reset_request,
    input  logic        core_pll_lock,
    input  logic        top_pll_lock,
    input  logic        core_lock_lost,
    input  logic        top_lock_lost,
    input  logic [9:0]  domains_in_reset,
    output logic [9:0]  domain_reset_pulse,

    // ---- MDIO and flash ------------------------------------------------------------
    output logic        mdc,
    output logic        mdio_drive,
    output logic        mdio_drive_enable,
    input  logic        mdio_sample,
    output logic        flash_sck,
    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso,

    // ---- Event path, clk120 ----------------------------------------------------------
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
    input  logic [7:0]  vote_drop_count,

    // ---- clk40 -------------------------------------------------------------------------
    input  logic        clk40,
    input  logic        clk40_reset_request
);

    localparam int MAC_DOMAIN = 8;

    // ========================================================================
    // Address decode
    // ========================================================================
    typedef enum logic [4:0] {
        REG_NONE, REG_BOARD_ID, REG_FIRMWARE, REG_STATUS, REG_CORE_LOSSES, REG_TOP_LOSSES,
        REG_DOMAIN_RESET, REG_SESSION, REG_MDIO_COMMAND, REG_MDIO_DATA, REG_FLASH_COMMAND,
        REG_FLASH_ADDRESS, REG_FLASH_DATA, REG_SETTING, REG_COUNTER, REG_SPY_CONTROL, REG_SPY_OUTPUT
    } register_t;

    // ---- Registered decode -----------------------------------------------------------
    // The address is decoded in two halves, page and word, which are registered
    // every cycle and ANDed when the access is taken, so the access register
    // sits behind two LUTs. The engine holds the address in LK for at least a
    // cycle before it raises bus_valid, so the registered halves always belong
    // to the access.
    localparam int LOCAL_WORDS = 12;

    typedef logic [15:0] word_list_t [LOCAL_WORDS];

    localparam word_list_t LOCAL_OFFSET = '{
        16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0014,
        16'h0018, 16'h0020, 16'h0024, 16'h0030, 16'h0034, 16'h0038
    };

    logic [15:0]            page;
    logic [15:0]            word;
    logic                   page_local;
    logic                   page_setting;
    logic                   page_counter;
    logic                   page_spy_control;
    logic                   page_spy_output;
    logic [LOCAL_WORDS-1:0] word_local;
    logic                   word_setting;
    logic                   word_counter;
    logic                   word_spy_output;

    assign page = bus_address[31:16];
    assign word = bus_address[15:0];

    always_ff @(posedge mac_clk or posedge mac_reset) begin
        if (mac_reset) begin
            page_local       <= 1'b0;
            page_setting     <= 1'b0;
            page_counter     <= 1'b0;
            page_spy_control <= 1'b0;
            page_spy_output  <= 1'b0;
            word_local       <= '0;
            word_setting     <= 1'b0;
            word_counter     <= 1'b0;
            word_spy_output  <= 1'b0;
        end else begin
            page_local       <= page == 16'h0000;
            page_setting     <= page == 16'h0001;
            page_counter     <= page == 16'h0002;
            page_spy_control <= page == 16'h0010;
            page_spy_output  <= page == 16'h0012;
            for (int i = 0; i < LOCAL_WORDS; i++)
                word_local[i] <= word == LOCAL_OFFSET[i];
            word_setting     <= word[15:5] == '0 && word[1:0] == 2'b00;
            word_counter     <= word[15:7] == '0 && word[1:0] == 2'b00 &&
                                (word[6:0] == '0 || (word[6:4] != 3'd0 && word[6:0] <= 7'h74));
            word_spy_output  <= word[15:7] == '0 && word[1:0] == 2'b00 && word[6:0] < 7'd88;
        end
    end

    logic [16:0] hit;
    logic        decoded_writable;

    // Local words in map order, BOARD_ID to FLASH_DATA
    always_comb begin
        hit = '0;
        for (int i = 0; i < LOCAL_WORDS; i++)
            hit[int'(REG_BOARD_ID) + i] = page_local && word_local[i];
        hit[REG_SETTING]     = page_setting && word_setting;
        hit[REG_COUNTER]     = page_counter && word_counter;
        hit[REG_SPY_CONTROL] = page_spy_control && word_local[0];
        hit[REG_SPY_OUTPUT]  = page_spy_output && word_spy_output;
        hit[REG_NONE]        = hit[16:1] == '0;

        decoded_writable = !(hit[REG_BOARD_ID] || hit[REG_FIRMWARE] || hit[REG_STATUS] ||
                             hit[REG_SESSION] || hit[REG_SPY_OUTPUT]);
    end

    // ---- Request register ------------------------------------------------------------
    logic [16:0] select;
    logic        writable;
    logic        access_write;
    logic [6:2]  access_address;
    logic [31:0] access_data;
    logic [31:0] access_mask;

    // ========================================================================
    // Synchronized status
    // ========================================================================
    logic [1:0] locks;
    logic [9:0] in_reset;

    cdc_sync #(.WIDTH(2)) lock_sync (
        .clk      (mac_clk),
        .rst      (mac_reset),
        .async_in ({top_pll_lock, core_pll_lock}),
        .sync_out (locks)
    );

    cdc_sync #(.WIDTH(10)) domain_sync (
        .clk      (mac_clk),
        .rst      (mac_reset),
        .async_in (domains_in_reset),
        .sync_out (in_reset)
    );

    // ---- Lock-loss counts ------------------------------------------------------------
    // The counts run on osc_clk and are read as Gray codes. A loss of the top
    // PLL resets mac_clk, so a count kept there would lose that very event.
    // Neither side has a reset other than the configuration.
    /* verilator lint_off PROCASSINIT */
    logic [15:0] core_losses_osc = '0;
    logic [15:0] top_losses_osc  = '0;
    logic [15:0] core_gray_cdc_src = '0;
    logic [15:0] top_gray_cdc_src  = '0;
    logic [15:0] core_base = '0;
    logic [15:0] top_base  = '0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge osc_clk) begin
        if (core_lock_lost && core_losses_osc != '1)
            core_losses_osc <= core_losses_osc + 16'd1;
        if (top_lock_lost && top_losses_osc != '1)
            top_losses_osc <= top_losses_osc + 16'd1;
        core_gray_cdc_src <= core_losses_osc ^ (core_losses_osc >> 1);
        top_gray_cdc_src  <= top_losses_osc ^ (top_losses_osc >> 1);
    end

    function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
        logic [15:0] binary;
        binary[15] = gray[15];
        for (int i = 14; i >= 0; i--)
            binary[i] = binary[i+1] ^ gray[i];
        return binary;
    endfunction

    logic [15:0] core_gray_at_mac;
    logic [15:0] top_gray_at_mac;
    logic [15:0] core_total;
    logic [15:0] top_total;
    logic [15:0] core_losses;
    logic [15:0] top_losses;

    cdc_sync #(.WIDTH(16)) core_loss_sync (
        .clk      (mac_clk),
        .rst      (mac_reset),
        .async_in (core_gray_cdc_src),
        .sync_out (core_gray_at_mac)
    );

    cdc_sync #(.WIDTH(16)) top_loss_sync (
        .clk      (mac_clk),
        .rst      (mac_reset),
        .async_in (top_gray_cdc_src),
        .sync_out (top_gray_at_mac)
    );

    always_ff @(posedge mac_clk) begin
        core_total <= gray_to_binary(core_gray_at_mac);
        top_total  <= gray_to_binary(top_gray_at_mac);
    end

    always_ff @(posedge mac_clk) begin
        core_losses <= core_total - core_base;
        top_losses  <= top_total - top_base;
    end

    // ========================================================================
    // Units behind the map
    // ========================================================================
    logic [2:0]  setting_index;
    logic [31:0] setting_value;
    logic        setting_write;
    logic [31:0] merged;

    assign setting_index = access_address[4:2];

    mgmt_settings settings (
        .mac_clk              (mac_clk),
        .mac_reset_request    (mac_reset_request),
        .write                (setting_write),
        .write_index          (setting_index),
        .write_value          (merged),
        .read_index           (bus_address[4:2]),
        .read_value           (setting_value),
        .clk120               (clk120),
        .clk120_reset_request (clk120_reset_request),
        .event_release        (event_release),
        .resync_offset        (resync_offset),
        .link_enable          (link_enable),
        .link_realign         (link_realign),
        .unmask_frames        (unmask_frames),
        .cand_cuts            (cand_cuts),
        .prompt_cuts          (prompt_cuts),
        .prompt_z0_max        (prompt_z0_max),
        .engine_settings      (engine_settings)
    );

    logic        counter_request;
    logic        counter_answer;
    logic [31:0] counter_data;
    logic        bridge_idle;
    logic        bridge_up;

    mgmt_counters counters (
        .mac_clk                  (mac_clk),
        .mac_reset_request        (mac_reset_request),
        .request                  (counter_request),
        .request_write            (access_write),
        .request_index            (access_address[6:2]),
        .answer                   (counter_answer),
        .answer_data              (counter_data),
        .bridge_idle              (bridge_idle),
        .bridge_up                (bridge_up),
        .clk120                   (clk120),
        .clk120_reset_request     (clk120_reset_request),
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

    logic        spy_arm;
    logic        spy_read;
    logic [31:0] spy_data;
    logic        spy_capturing;
    logic        spy_captured;
    logic        spy_up;

    mgmt_spy spy (
        .mac_clk              (mac_clk),
        .mac_reset_request    (mac_reset_request),
        .arm                  (spy_arm),
        .read                 (spy_read),
        .read_index           (access_address[6:2]),
        .read_data            (spy_data),
        .capturing            (spy_capturing),
        .captured             (spy_captured),
        .spy_up               (spy_up),
        .clk120               (clk120),
        .clk120_reset_request (clk120_reset_request),
        .word_load            (spy_word_load),
        .word_data            (spy_word_data),
        .frame_busy           (spy_frame_busy)
    );

    logic        mdio_request;
    logic        mdio_start;
    logic        mdio_busy;
    logic        mdio_busy_last;
    logic [15:0] mdio_result;
    logic [20:1] mdio_command;
    logic [15:0] mdio_data;

    mgmt_mdio #(
        .HALF_PERIOD (MDIO_HALF_PERIOD)
    ) mdio (
        .mac_clk           (mac_clk),
        .mac_reset         (mac_reset),
        .start             (mdio_start),
        .read              (mdio_command[1]),
        .phy_address       (mdio_command[20:16]),
        .register_address  (mdio_command[12:8]),
        .write_data        (mdio_data),
        .busy              (mdio_busy),
        .read_data         (mdio_result),
        .mdc               (mdc),
        .mdio_drive        (mdio_drive),
        .mdio_drive_enable (mdio_drive_enable),
        .mdio_sample       (mdio_sample)
    );

    logic        flash_request;
    logic        flash_start;
    logic        flash_busy;
    logic        flash_busy_last;
    logic [31:0] flash_result;
    logic [14:0] flash_command;
    logic [23:0] flash_address;
    logic [31:0] flash_data;

    mgmt_flash #(
        .HALF_PERIOD (FLASH_HALF_PERIOD)
    ) flash (
        .mac_clk      (mac_clk),
        .mac_reset    (mac_reset),
        .start        (flash_start),
        .opcode       (flash_command[7:0]),
        .send_opcode  (flash_command[8]),
        .send_address (flash_command[9]),
        .write        (flash_command[10]),
        .hold_select  (flash_command[11]),
        .length       (flash_command[14:12]),
        .address      (flash_address),
        .write_data   (flash_data),
        .busy         (flash_busy),
        .read_data    (flash_result),
        .sck          (flash_sck),
        .cs_n         (flash_cs_n),
        .mosi         (flash_mosi),
        .miso         (flash_miso)
    );

    // ========================================================================
    // Bus slave
    // ========================================================================
    typedef enum logic [2:0] {
        BUS_IDLE, BUS_ACCESS, BUS_WRITE, BUS_COUNTER, BUS_SPY, BUS_SPY_ANSWER, BUS_ANSWER
    } bus_state_t;

    bus_state_t  bus_state;
    logic [31:0] current;
    logic [31:0] held;
    logic [31:0] spy_word;
    logic        refused;
    logic        accept;
    logic        commit;

    // The read multiplexer is an AND-OR on a one-hot copy of the target, and
    // the setting is read ahead from the engine's address, so every input of
    // the old-value register comes from a flop.
    logic [31:0] setting_held;

    always_ff @(posedge mac_clk)
        setting_held <= setting_value;

    always_comb begin
        current = '0;
        if (select[REG_BOARD_ID])      current |= BOARD_ID;
        if (select[REG_FIRMWARE])      current |= FIRMWARE_VERSION;
        if (select[REG_STATUS])        current |= {20'h0, in_reset, locks[1], locks[0]};
        if (select[REG_CORE_LOSSES])   current |= 32'(core_losses);
        if (select[REG_TOP_LOSSES])    current |= 32'(top_losses);
        if (select[REG_SESSION])       current |= 32'(open_session);
        if (select[REG_MDIO_COMMAND])  current |= {11'h0, mdio_command[20:1], mdio_busy};
        if (select[REG_MDIO_DATA])     current |= 32'(mdio_data);
        if (select[REG_FLASH_COMMAND]) current |= {flash_busy, 16'h0, flash_command};
        if (select[REG_FLASH_ADDRESS]) current |= 32'(flash_address);
        if (select[REG_FLASH_DATA])    current |= flash_data;
        if (select[REG_SETTING])       current |= setting_held;
        if (select[REG_SPY_CONTROL])   current |= {19'h0, spy_captured, 7'h0, spy_capturing, 4'h0};
    end

    // The old value is registered before the merge, so the write enables and
    // the start strobes never sit behind the read multiplexer.
    assign merged = (held & ~access_mask) | (access_data & access_mask);
    assign accept = bus_state == BUS_ACCESS;
    assign commit = bus_state == BUS_WRITE && access_write && writable && !select[REG_NONE];

    assign setting_write   = commit && select[REG_SETTING];
    assign counter_request = accept && select[REG_COUNTER] && bridge_up && bridge_idle;
    assign spy_read        = accept && !access_write && select[REG_SPY_OUTPUT];
    assign spy_arm         = commit && select[REG_SPY_CONTROL] && merged[4];
    assign mdio_request    = commit && select[REG_MDIO_COMMAND] && merged[0] && !mdio_busy;
    assign flash_request   = commit && select[REG_FLASH_COMMAND] && merged[31] && !flash_busy;

    // Lock-loss clears
    always_ff @(posedge mac_clk) begin
        if (commit && select[REG_CORE_LOSSES])
            core_base <= core_total;
        if (commit && select[REG_TOP_LOSSES])
            top_base <= top_total;
    end

    logic [9:0] reset_now;

    always_ff @(posedge mac_clk or posedge mac_reset) begin
        if (mac_reset) begin
            bus_state       <= BUS_IDLE;
            select          <= 17'(1) << REG_NONE;
            writable        <= 1'b0;
            access_write    <= 1'b0;
            access_address  <= '0;
            access_data     <= '0;
            access_mask     <= '0;
            held            <= '0;
            spy_word        <= '0;
            refused         <= 1'b0;
            bus_ready       <= 1'b0;
            bus_read_data   <= '0;
            bus_error       <= 1'b0;
            bus_self_reset  <= 1'b0;
            reset_now       <= '0;
            mdio_command    <= '0;
            mdio_data       <= '0;
            mdio_busy_last  <= 1'b0;
            mdio_start      <= 1'b0;
            flash_start     <= 1'b0;
            flash_command   <= '0;
            flash_address   <= '0;
            flash_data      <= '0;
            flash_busy_last <= 1'b0;
        end else begin
            bus_ready      <= 1'b0;
            bus_self_reset <= 1'b0;
            reset_now      <= '0;

            // The masters start a cycle after the write, once the command
            // register holds the new fields. The flash master registers its
            // shift word first and starts a cycle later still.
            mdio_start      <= mdio_request;
            flash_start     <= flash_request;

            // ---- Completed MDIO and flash reads ----
            mdio_busy_last  <= mdio_busy;
            flash_busy_last <= flash_busy;
            if (mdio_busy_last && !mdio_busy && mdio_command[1])
                mdio_data <= mdio_result;
            if (flash_busy_last && !flash_busy && !flash_command[10])
                flash_data <= flash_result;

            case (bus_state)
                BUS_IDLE:
                    if (bus_valid) begin
                        bus_state      <= BUS_ACCESS;
                        select         <= hit;
                        writable       <= decoded_writable;
                        access_write   <= bus_write;
                        access_address <= bus_address[6:2];
                        access_data    <= bus_write_data;
                        access_mask    <= bus_mask;
                    end

                BUS_ACCESS: begin
                    bus_state <= BUS_WRITE;
                    held      <= current;
                    refused   <= select[REG_NONE] || (access_write && !writable) ||
                                 ((select[REG_SPY_CONTROL] || select[REG_SPY_OUTPUT]) &&
                                  (!spy_up || (select[REG_SPY_OUTPUT] && spy_capturing)));

                    if (select[REG_COUNTER]) begin
                        bus_state <= BUS_ANSWER;
                        bus_ready <= !counter_request;
                        bus_error <= !counter_request;
                        if (counter_request)
                            bus_state <= BUS_COUNTER;
                    end

                    if (spy_read && spy_up && !spy_capturing)
                        bus_state <= BUS_SPY;
                end

                BUS_WRITE: begin
                    bus_state     <= BUS_ANSWER;
                    bus_ready     <= 1'b1;
                    bus_read_data <= held;
                    bus_error     <= refused;

                    if (commit) begin
                        if (select[REG_DOMAIN_RESET]) begin
                            reset_now      <= merged[9:0] & ~10'(1 << MAC_DOMAIN);
                            bus_self_reset <= merged[MAC_DOMAIN];
                        end
                        if (select[REG_MDIO_COMMAND])
                            mdio_command  <= {merged[20:16], 3'b000, merged[12:8], 6'h0, merged[1]};
                        if (select[REG_MDIO_DATA])
                            mdio_data     <= merged[15:0];
                        if (select[REG_FLASH_COMMAND])
                            flash_command <= merged[14:0];
                        if (select[REG_FLASH_ADDRESS])
                            flash_address <= merged[23:0];
                        if (select[REG_FLASH_DATA])
                            flash_data    <= merged;
                    end
                end

                BUS_COUNTER:
                    if (counter_answer || !bridge_up) begin
                        bus_state     <= BUS_ANSWER;
                        bus_ready     <= 1'b1;
                        bus_read_data <= counter_answer ? counter_data : 32'h0;
                        bus_error     <= !counter_answer;
                    end

                // The spy EBR has no output register and its clock-to-output
                // takes most of the period, so its word is registered alone.
                BUS_SPY: begin
                    bus_state <= BUS_SPY_ANSWER;
                    spy_word  <= spy_data;
                end

                BUS_SPY_ANSWER: begin
                    bus_state     <= BUS_ANSWER;
                    bus_ready     <= 1'b1;
                    bus_read_data <= spy_word;
                    bus_error     <= 1'b0;
                end

                default:
                    bus_state <= BUS_IDLE;
            endcase
        end
    end

`ifndef SYNTHESIS
    // The decode halves are registered a cycle ahead of the access, so the
    // simulation stops if an access is taken on an address that just changed.
    logic [31:0] address_before;

    always_ff @(posedge mac_clk or posedge mac_reset) begin
        if (mac_reset) begin
            address_before <= '0;
        end else begin
            address_before <= bus_address;
            if (bus_state == BUS_IDLE && bus_valid && bus_address != address_before)
                $fatal(1, "mgmt_regs: access taken on an address that changed in the cycle before");
        end
    end
`endif

    // ========================================================================
    // Domain reset pulses into osc_clk
    // ========================================================================
    // The mac_clk bit is held back until the engine releases it, so the answer
    // to the write that set it can leave first.
    logic       pulse_mac_reset;
    logic       pulse_osc_reset;
    logic [9:0] reset_pulse_mac;

    cdc_reset_pair pulse_pair (
        .a_clk    (mac_clk),
        .a_rst_in (mac_reset_request),
        .a_rst    (pulse_mac_reset),
        .b_clk    (osc_clk),
        .b_rst_in (osc_reset_request),
        .b_rst    (pulse_osc_reset)
    );

    always_comb begin
        reset_pulse_mac             = reset_now;
        reset_pulse_mac[MAC_DOMAIN] = self_reset;
    end

    for (genvar domain = 0; domain < 10; domain++) begin : g_reset_pulse
        cdc_pulse reset_crossing (
            .src_clk   (mac_clk),
            .src_rst   (pulse_mac_reset),
            .src_pulse (reset_pulse_mac[domain]),
            .dst_clk   (osc_clk),
            .dst_rst   (pulse_osc_reset),
            .dst_pulse (domain_reset_pulse[domain])
        );
    end

endmodule
