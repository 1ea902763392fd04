// ============================================================================
// mgmt_counters.sv  clk40 event counters behind the register bridge
// ============================================================================

module mgmt_counters #(
    parameter int ABSENT_CYCLES = 16
) (
    // ---- mac_clk side ----------------------------------------------------------
    input  logic        mac_clk,
    input  logic        mac_reset_request,
    input  logic        request,
    input  logic        request_write,
    input  logic [4:0]  request_index,
    output logic        answer,
    output logic [31:0] answer_data,
    output logic        bridge_idle,
    output logic        bridge_up,

    // ---- clk120 increments -----------------------------------------------------
    input  logic        clk120,
    input  logic        clk120_reset_request,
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

    // ---- clk40 ---------------------------------------------------------------------
    input  logic        clk40,
    input  logic        clk40_reset_request
);

    localparam int COUNTERS = 30;

    // Word index of each counter, addresses 0x0002_0000 + 4 index
    localparam int EVENTS        = 0;
    localparam int CRC_BASE      = 4;
    localparam int ALIGN_BASE    = 8;
    localparam int CLOCK_BASE    = 12;
    localparam int WINDOW_BASE   = 16;
    localparam int MISMATCH_BASE = 20;
    localparam int BC0           = 24;
    localparam int UNKNOWN       = 25;
    localparam int VOTE_DROPS    = 26;
    localparam int OVERFLOWS     = 27;
    localparam int GRID_INVALID  = 28;
    localparam int FRAMES_LOST   = 29;

    // ========================================================================
    // Resets
    // ========================================================================
    logic clk40_reset;
    logic bridge_mac_reset;
    logic bridge_clk40_reset;
    logic count_clk120_reset;
    logic count_clk40_reset;

    cdc_reset clk40_bridge (
        .clk     (clk40),
        .rst_in  (clk40_reset_request),
        .rst_out (clk40_reset)
    );

    cdc_reset_pair bridge_pair (
        .a_clk    (mac_clk),
        .a_rst_in (mac_reset_request),
        .a_rst    (bridge_mac_reset),
        .b_clk    (clk40),
        .b_rst_in (clk40_reset_request),
        .b_rst    (bridge_clk40_reset)
    );

    cdc_reset_pair count_pair (
        .a_clk    (clk120),
        .a_rst_in (clk120_reset_request),
        .a_rst    (count_clk120_reset),
        .b_clk    (clk40),
        .b_rst_in (clk40_reset_request),
        .b_rst    (count_clk40_reset)
    );

    // ========================================================================
    // Increment crossings
    // ========================================================================
    // Each counter's pulses must be at least nine clk120 cycles apart, which
    // the event path gives with at most one pulse a counter per event.
    // Holes of the address map leave bits unused
    /* verilator lint_off UNUSEDSIGNAL */
    logic [COUNTERS-1:0] pulse_clk120;
    logic [COUNTERS-1:0] pulse_clk40;
    /* verilator lint_on UNUSEDSIGNAL */

    // ---- Lost frames ---------------------------------------------------------------
    // FRAMES_LOST has two sources, and RESYNCs at the least command spacing
    // can bring their pulses within a cycle of each other. They are gathered
    // in a small count that sends on one pulse every nine cycles.
    logic [2:0] lost_owed;
    logic [3:0] lost_wait;
    logic       lost_send;
    logic [3:0] lost_total;

    assign lost_send  = lost_owed != '0 && lost_wait == '0;
    assign lost_total = 4'(lost_owed) - 4'(lost_send) + 4'(count_frame_skip) + 4'(count_frame_late);

    always_ff @(posedge clk120 or posedge count_clk120_reset) begin
        if (count_clk120_reset) begin
            lost_owed <= '0;
            lost_wait <= '0;
        end else begin
            lost_owed <= lost_total[3] ? 3'd7 : lost_total[2:0];
            if (lost_send)
                lost_wait <= 4'd8;
            else if (lost_wait != '0)
                lost_wait <= lost_wait - 4'd1;
        end
    end

    always_comb begin
        pulse_clk120                              = '0;
        pulse_clk120[EVENTS]                      = count_event;
        pulse_clk120[CRC_BASE +: 4]               = count_crc_error;
        pulse_clk120[ALIGN_BASE +: 4]             = count_align_loss;
        pulse_clk120[CLOCK_BASE +: 4]             = count_clock_loss;
        pulse_clk120[WINDOW_BASE +: 4]            = count_window_miss;
        pulse_clk120[MISMATCH_BASE +: 4]          = count_event_mismatch;
        pulse_clk120[BC0]                         = count_bc0_error;
        pulse_clk120[UNKNOWN]                     = count_unknown_command;
        pulse_clk120[OVERFLOWS]                   = count_candidate_overflow;
        pulse_clk120[GRID_INVALID]                = count_grid_invalid;
        pulse_clk120[FRAMES_LOST]                 = lost_send;
    end

    function automatic logic is_counter(input int index);
        return index == EVENTS || (index >= CRC_BASE && index < BC0 + 2) ||
               index == OVERFLOWS || index == GRID_INVALID || index == FRAMES_LOST;
    endfunction

    for (genvar index = 0; index < COUNTERS; index++) begin : g_pulse
        if (is_counter(index)) begin : g_crossing
            cdc_pulse increment_crossing (
                .src_clk   (clk120),
                .src_rst   (count_clk120_reset),
                .src_pulse (pulse_clk120[index]),
                .dst_clk   (clk40),
                .dst_rst   (count_clk40_reset),
                .dst_pulse (pulse_clk40[index])
            );
        end else begin : g_none
            assign pulse_clk40[index] = 1'b0;
        end
    end

    // ---- Vote drop counts ----------------------------------------------------------
    logic       drop_empty;
    logic       drop_read;
    logic       drop_read_last;
    logic [7:0] drop_value;
    logic       unused_drop_full;
    logic [2:0] unused_drop_wr_level;
    logic [2:0] unused_drop_rd_level;

    assign drop_read = !drop_empty;

    cdc_fifo #(
        .WIDTH      (8),
        .DEPTH_LOG2 (2),
        .RAM_STYLE  ("distributed")
    ) drop_fifo (
        .wr_clk   (clk120),
        .wr_rst   (clk120_reset_request),
        .wr_en    (vote_drop_valid && vote_drop_count != 8'h00),
        .wr_data  (vote_drop_count),
        .wr_full  (unused_drop_full),
        .wr_level (unused_drop_wr_level),
        .rd_clk   (clk40),
        .rd_rst   (clk40_reset_request),
        .rd_en    (drop_read),
        .rd_data  (drop_value),
        .rd_empty (drop_empty),
        .rd_level (unused_drop_rd_level)
    );

    always_ff @(posedge clk40 or posedge clk40_reset) begin
        if (clk40_reset) drop_read_last <= 1'b0;
        else             drop_read_last <= drop_read;
    end

    // ========================================================================
    // Bridge, mac_clk side
    // ========================================================================
    logic        request_toggle_cdc_src;
    logic [5:0]  command_cdc_src;
    logic        answer_toggle_at_mac;
    logic        answer_toggle_seen;
    logic [31:0] response_cdc_src;
    logic [31:0] response_sync0;

    always_ff @(posedge mac_clk or posedge bridge_mac_reset) begin
        if (bridge_mac_reset) begin
            request_toggle_cdc_src <= 1'b0;
            command_cdc_src        <= '0;
        end else if (request) begin
            request_toggle_cdc_src <= !request_toggle_cdc_src;
            command_cdc_src        <= {request_write, request_index};
        end
    end

    logic answer_toggle_cdc_src;

    cdc_sync answer_sync (
        .clk      (mac_clk),
        .rst      (bridge_mac_reset),
        .async_in (answer_toggle_cdc_src),
        .sync_out (answer_toggle_at_mac)
    );

    // The response word was launched with the toggle and has been stable for
    // two mac_clk edges when the toggle is seen, so one capture stage is enough.
    always_ff @(posedge mac_clk or posedge bridge_mac_reset) begin
        if (bridge_mac_reset) begin
            answer_toggle_seen <= 1'b0;
            response_sync0     <= '0;
            answer             <= 1'b0;
        end else begin
            answer_toggle_seen <= answer_toggle_at_mac;
            answer             <= answer_toggle_at_mac != answer_toggle_seen;
            if (answer_toggle_at_mac != answer_toggle_seen)
                response_sync0 <= response_cdc_src;
        end
    end

    assign answer_data = response_sync0;
    assign bridge_idle = request_toggle_cdc_src == answer_toggle_seen && !answer;

    // ---- Clock monitor -------------------------------------------------------------
    logic                            heartbeat_cdc_src;
    logic                            heartbeat_at_mac;
    logic                            heartbeat_seen;
    logic [$clog2(ABSENT_CYCLES):0]  quiet_cycles;

    always_ff @(posedge clk40 or posedge clk40_reset) begin
        if (clk40_reset) heartbeat_cdc_src <= 1'b0;
        else             heartbeat_cdc_src <= !heartbeat_cdc_src;
    end

    cdc_sync heartbeat_sync (
        .clk      (mac_clk),
        .rst      (bridge_mac_reset),
        .async_in (heartbeat_cdc_src),
        .sync_out (heartbeat_at_mac)
    );

    always_ff @(posedge mac_clk or posedge bridge_mac_reset) begin
        if (bridge_mac_reset) begin
            heartbeat_seen <= 1'b0;
            quiet_cycles   <= '0;
        end else begin
            heartbeat_seen <= heartbeat_at_mac;
            if (heartbeat_at_mac != heartbeat_seen)
                quiet_cycles <= '0;
            else if (quiet_cycles != ($clog2(ABSENT_CYCLES) + 1)'(ABSENT_CYCLES))
                quiet_cycles <= quiet_cycles + 1'b1;
        end
    end

    assign bridge_up = !bridge_mac_reset && quiet_cycles != ($clog2(ABSENT_CYCLES) + 1)'(ABSENT_CYCLES);

    // ========================================================================
    // Bridge, clk40 side
    // ========================================================================
    logic       request_toggle_at_40;
    logic       request_toggle_seen;
    logic [5:0] command_sync0;
    logic       access;
    logic       access_clear;
    logic [4:0] access_index;

    cdc_sync request_sync (
        .clk      (clk40),
        .rst      (bridge_clk40_reset),
        .async_in (request_toggle_cdc_src),
        .sync_out (request_toggle_at_40)
    );

    always_ff @(posedge clk40 or posedge bridge_clk40_reset) begin
        if (bridge_clk40_reset) begin
            request_toggle_seen <= 1'b0;
            command_sync0       <= '0;
            access              <= 1'b0;
        end else begin
            request_toggle_seen <= request_toggle_at_40;
            access              <= request_toggle_at_40 != request_toggle_seen;
            if (request_toggle_at_40 != request_toggle_seen)
                command_sync0 <= command_cdc_src;
        end
    end

    assign access_clear = command_sync0[5];
    assign access_index = command_sync0[4:0];

    // ---- Counter bank ------------------------------------------------------------------
    // The counts sit in one EBR and increments wait in small pending counts. A
    // scan folds one word a cycle through four stages (read, hold, add, write),
    // and a bridge access takes the next scan slot. An issue waits while its
    // word is in a later stage, so the pipeline needs no forwarding.
    localparam int WORDS         = 32;
    localparam int PENDING_BITS  = 5;
    localparam int DROP_BITS     = 14;

    logic [4:0]                scan_index;
    logic                      access_waiting;
    logic                      issue_access;
    logic                      issue;
    logic [4:0]                issue_index;
    logic                      hazard;

    logic                      hold_valid;
    logic [4:0]                hold_index;
    logic                      hold_access;
    logic                      add_valid;
    logic [4:0]                add_index;
    logic                      add_access;
    logic                      add_clear;
    logic                      write_valid;
    logic [4:0]                write_index;
    logic [31:0]               write_value;
    logic [31:0]               read_value;
    logic [31:0]               held_value;

    logic [WORDS-1:0]          live;
    logic [PENDING_BITS-1:0]   pending [WORDS];
    logic [DROP_BITS-1:0]      drop_pending;
    logic [DROP_BITS-1:0]      taken;
    logic                      taken_live;
    logic [32:0]               folded;
    logic [31:0]               saturated;

    function automatic logic collides(input logic [4:0] index, input logic valid, input logic [4:0] other);
        return valid && index == other;
    endfunction

    assign issue_index  = access_waiting ? access_index : scan_index;
    assign hazard       = collides(issue_index, hold_valid, hold_index) ||
                          collides(issue_index, add_valid, add_index) ||
                          collides(issue_index, write_valid, write_index);
    assign issue        = !hazard;
    assign issue_access = access_waiting && !hazard;

    // ---- Issue ---------------------------------------------------------------------------
    always_ff @(posedge clk40 or posedge clk40_reset) begin
        if (clk40_reset) begin
            scan_index <= '0;
            hold_valid <= 1'b0;
            hold_index <= '0;
            add_valid  <= 1'b0;
            add_index  <= '0;
        end else begin
            if (issue && !access_waiting)
                scan_index <= scan_index + 5'd1;
            hold_valid <= issue;
            hold_index <= issue_index;
            add_valid  <= hold_valid;
            add_index  <= hold_index;
        end
    end

    // The access flags follow the bridge reset. An access dropped by that reset
    // still folds its word as a plain scan slot.
    always_ff @(posedge clk40 or posedge bridge_clk40_reset) begin
        if (bridge_clk40_reset) begin
            access_waiting <= 1'b0;
            hold_access    <= 1'b0;
            add_access     <= 1'b0;
            add_clear      <= 1'b0;
        end else begin
            if (access)
                access_waiting <= 1'b1;
            else if (issue_access)
                access_waiting <= 1'b0;
            hold_access <= issue_access;
            add_access  <= hold_access;
            add_clear   <= hold_access && access_clear;
        end
    end

    // ---- Pending increments ----------------------------------------------------------------
    // A word's pending count is taken in its hold stage. An increment in that
    // cycle stays pending, so a clear keeps it.
    for (genvar index = 0; index < WORDS; index++) begin : g_pending
        if (index < COUNTERS && is_counter(index)) begin : g_live
            logic                    take;
            logic [PENDING_BITS-1:0] kept;

            assign take = hold_valid && hold_index == 5'(index);
            assign kept = take ? '0 : pending[index];

            always_ff @(posedge clk40 or posedge clk40_reset) begin
                if (clk40_reset)
                    pending[index] <= '0;
                else if (pulse_clk40[index] && kept != '1)
                    pending[index] <= kept + 1'b1;
                else
                    pending[index] <= kept;
            end
        end else begin : g_none
            assign pending[index] = '0;
        end
    end

    logic [DROP_BITS-1:0] drop_kept;
    logic [DROP_BITS:0]   drop_sum;

    assign drop_kept = hold_valid && hold_index == 5'(VOTE_DROPS) ? '0 : drop_pending;
    assign drop_sum  = {1'b0, drop_kept} + (drop_read_last ? (DROP_BITS + 1)'(drop_value) : '0);

    always_ff @(posedge clk40 or posedge clk40_reset) begin
        if (clk40_reset) drop_pending <= '0;
        else             drop_pending <= drop_sum[DROP_BITS] ? '1 : drop_sum[DROP_BITS-1:0];
    end

    always_ff @(posedge clk40 or posedge clk40_reset) begin
        if (clk40_reset) begin
            taken      <= '0;
            taken_live <= 1'b0;
        end else begin
            taken      <= hold_index == 5'(VOTE_DROPS) ? drop_pending : DROP_BITS'(pending[hold_index]);
            taken_live <= live[hold_index];
        end
    end

    // ---- RAM -------------------------------------------------------------------------------
    (* ram_style = "block" *) logic [31:0] bank [WORDS];

    always_ff @(posedge clk40) begin
        if (write_valid)
            bank[write_index] <= write_value;
        read_value <= bank[issue_index];
        held_value <= read_value;
    end

    // ---- Fold ------------------------------------------------------------------------------
    // A word not yet written since the clk40 reset counts from zero.
    assign folded    = 33'(taken_live ? held_value : 32'h0) + 33'(taken);
    assign saturated = folded[32] ? 32'hFFFF_FFFF : folded[31:0];

    always_ff @(posedge clk40 or posedge clk40_reset) begin
        if (clk40_reset) begin
            live        <= '0;
            write_valid <= 1'b0;
            write_index <= '0;
            write_value <= '0;
        end else begin
            write_valid <= add_valid;
            write_index <= add_index;
            write_value <= add_clear ? 32'h0 : saturated;
            if (write_valid)
                live[write_index] <= 1'b1;
        end
    end

    always_ff @(posedge clk40 or posedge bridge_clk40_reset) begin
        if (bridge_clk40_reset) begin
            response_cdc_src      <= '0;
            answer_toggle_cdc_src <= 1'b0;
        end else if (add_valid && add_access) begin
            response_cdc_src      <= saturated;
            answer_toggle_cdc_src <= !answer_toggle_cdc_src;
        end
    end

endmodule
