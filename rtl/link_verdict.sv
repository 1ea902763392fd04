// ============================================================================
// link_verdict.sv  Acceptance window, link mask and realignment
// ============================================================================

module link_verdict #(
    parameter int WINDOW_OPEN      = 66,
    parameter int WINDOW_CLOSE     = 71,
    parameter int CLOCK_TIMEOUT    = 16,
    parameter int REALIGN_CYCLES   = 16,
    parameter int WATCHDOG_PERIODS = 8
) (
    input  logic        clk,
    input  logic        rst,

    input  logic [6:0]  event_phase,
    input  logic [23:0] event_number,
    input  logic        period_end,
    input  logic [7:0]  unmask_frames,
    input  logic        realign_request,

    input  logic        heartbeat,
    input  logic        rx_aligned,
    output logic        realign_cdc_src,

    input  logic        entry_valid,
    // Bit 64 is a spare bit of both entry kinds.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [71:0] entry,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic        track_valid,
    output logic [4:0]  track_slot,
    output logic [63:0] track_word,

    output logic        frame_end,
    output logic        frame_good,
    output logic [23:0] frame_event,
    output logic [4:0]  frame_count,

    output logic        verdict_valid,
    output logic        verdict_accept,
    output logic [4:0]  verdict_flags,

    output logic        clock_present,
    output logic        recovering,
    output logic [6:0]  arrival_phase
);

    localparam logic [6:0] OPEN_PHASE  = 7'(WINDOW_OPEN);
    localparam logic [6:0] CLOSE_PHASE = 7'(WINDOW_CLOSE);

    // ---- Received entries ------------------------------------------------------
    logic is_track;
    logic is_verdict;
    logic entry_crc_bad;
    logic entry_framing_bad;
    logic entry_aborted;

    assign is_track          = entry_valid && entry[71:70] == 2'b01;
    assign is_verdict        = entry_valid && entry[71:70] == 2'b10;
    assign entry_crc_bad     = entry[34];
    assign entry_framing_bad = entry[33];
    assign entry_aborted     = entry[32];

    assign track_valid = is_track;
    assign track_slot  = entry[69:65];
    assign track_word  = entry[63:0];

    // ---- Forwarded clock monitor -----------------------------------------------
    logic       heartbeat_seen;
    logic [4:0] silence;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            heartbeat_seen <= 1'b0;
            silence        <= '0;
        end else begin
            heartbeat_seen <= heartbeat;
            if (heartbeat != heartbeat_seen)        silence <= '0;
            else if (silence != 5'(CLOCK_TIMEOUT))  silence <= silence + 5'd1;
        end
    end

    assign clock_present = silence != 5'(CLOCK_TIMEOUT);

    // ---- Realignment -----------------------------------------------------------
    // The receive domain is held in reset while its clock is missing and for
    // REALIGN_CYCLES after it returns. The flush closes any frame whose tracks
    // were passed on before the buffer was cleared, once the read pipeline
    // has drained.
    logic [4:0] realign_count;
    logic [3:0] watchdog;
    logic       watchdog_expired;
    logic       realign_start;
    logic       flush;
    logic [1:0] flush_delay;
    logic       aligned_seen;

    assign watchdog_expired = watchdog == 4'(WATCHDOG_PERIODS);
    assign realign_start    = realign_request || !clock_present || watchdog_expired;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            realign_count   <= 5'(REALIGN_CYCLES);
            realign_cdc_src <= 1'b1;
            flush_delay     <= '0;
            flush           <= 1'b0;
            aligned_seen    <= 1'b0;
        end else begin
            flush <= 1'b0;

            if (realign_start)              realign_count <= 5'(REALIGN_CYCLES);
            else if (realign_count != 5'd0) realign_count <= realign_count - 5'd1;
            realign_cdc_src <= realign_start || realign_count != 5'd0;

            if (realign_start && !realign_cdc_src) flush_delay <= 2'd3;
            else if (flush_delay != 2'd0)          flush_delay <= flush_delay - 2'd1;
            if (flush_delay == 2'd1) flush <= 1'b1;

            aligned_seen <= rx_aligned;
        end
    end

    // ---- Frame close -----------------------------------------------------------
    assign frame_end   = is_verdict || flush;
    assign frame_good  = is_verdict && !entry_crc_bad && !entry_framing_bad && !entry_aborted;
    assign frame_event = entry[63:40];
    assign frame_count = entry[39:35];

    always_ff @(posedge clk or posedge rst) begin
        if (rst)             arrival_phase <= '0;
        else if (is_verdict) arrival_phase <= event_phase;
    end

    // ---- Window record ---------------------------------------------------------
    logic        in_window;
    logic        decide;
    logic        window_seen;
    logic        window_twice;
    logic        window_crc;
    logic        window_aborted;
    logic [23:0] window_event;
    logic        event_equal;
    logic        clock_lost_period;
    logic        align_lost_period;

    assign in_window = event_phase >= OPEN_PHASE && event_phase <= CLOSE_PHASE;
    assign decide    = period_end;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            window_seen       <= 1'b0;
            window_twice      <= 1'b0;
            window_crc        <= 1'b0;
            window_aborted    <= 1'b0;
            window_event      <= '0;
            event_equal       <= 1'b0;
            clock_lost_period <= 1'b1;
            align_lost_period <= 1'b1;
        end else begin
            if (decide) begin
                window_seen       <= 1'b0;
                window_twice      <= 1'b0;
                clock_lost_period <= !clock_present;
                align_lost_period <= !rx_aligned || realign_cdc_src;
            end else begin
                if (!clock_present)         clock_lost_period <= 1'b1;
                if (!rx_aligned || realign_cdc_src) align_lost_period <= 1'b1;
            end

            if (is_verdict && in_window) begin
                window_seen    <= 1'b1;
                window_twice   <= window_seen;
                window_crc     <= entry_crc_bad || entry_framing_bad;
                window_aborted <= entry_aborted;
                window_event   <= entry[63:40];
            end

            // The comparison is registered every cycle, so on the decision
            // cycle it holds the event number of the window's last phase.
            if (is_verdict && in_window) event_equal <= entry[63:40] == event_number;
            else                         event_equal <= window_event == event_number;
        end
    end

    // ---- Decision --------------------------------------------------------------
    // Taken on the first cycle after the period ends, from registers only, so
    // the outcome depends on the event phase and never on the arrival cycle.
    // The cycle is given by the event timing, because a RESYNC decoded on
    // phase 71 ends the period and loads a phase that need not be 0.
    logic       frame_ok;
    logic       frame_misnumbered;
    logic       still_masked;
    logic [7:0] good_frames;
    logic [4:0] flags;

    always_comb begin
        flags[4] = window_seen && !window_aborted && window_crc;
        flags[3] = align_lost_period || (window_seen && window_aborted) || still_masked;
        flags[2] = clock_lost_period;
        flags[1] = !window_seen || window_twice;
        flags[0] = window_seen && !window_aborted && !event_equal;
        frame_ok = window_seen && !window_twice && !window_aborted && !window_crc &&
                   event_equal && !clock_lost_period && !align_lost_period;
        frame_misnumbered = window_seen && !window_twice && !window_aborted && !window_crc &&
                            !event_equal && !clock_lost_period && !align_lost_period;
    end

    logic below_unmask;

    assign still_masked = recovering && below_unmask;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            verdict_valid  <= 1'b0;
            verdict_accept <= 1'b0;
            verdict_flags  <= '0;
            recovering     <= 1'b1;
            good_frames    <= '0;
            watchdog       <= '0;
            below_unmask   <= 1'b1;
        end else begin
            verdict_valid <= decide;
            below_unmask  <= good_frames < unmask_frames;

            if (decide) begin
                verdict_accept <= frame_ok && !still_masked;
                verdict_flags  <= flags;

                // A whole frame that names another event is received and
                // aligned, so it restarts the watchdog: realigning cannot
                // bring a link back into step.
                if (frame_ok || frame_misnumbered) watchdog <= '0;
                else if (!watchdog_expired)        watchdog <= watchdog + 4'd1;

                if (recovering) begin
                    if (!frame_ok)           good_frames <= '0;
                    else if (still_masked)   good_frames <= good_frames + 8'd1;
                    else                     recovering  <= 1'b0;
                end
            end

            if (watchdog_expired) watchdog <= '0;

            // Recovery restarts on every realignment and every loss of lane
            // alignment, and its count survives only consecutive good frames.
            if (realign_cdc_src || (aligned_seen && !rx_aligned)) begin
                recovering  <= 1'b1;
                good_frames <= '0;
            end
        end
    end

endmodule
