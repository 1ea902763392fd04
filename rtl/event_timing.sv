// ============================================================================
// event_timing.sv  Timing commands, event phase and event flags
// ============================================================================

module event_timing (
    input  logic        clk120,
    input  logic        reset120,

    input  logic        command_in,
    input  logic [6:0]  resync_offset,

    input  logic [3:0]  link_enable,
    input  logic [3:0]  link_accept,

    output logic [6:0]  event_phase,
    output logic [23:0] event_number,
    output logic        period_end,
    output logic        release_cycle,
    output logic        release_strobe,
    output logic        release_take,

    output logic        record_valid,
    output logic [2:0]  record_tag,
    output logic        record_send,
    output logic        record_take,
    output logic [23:0] record_event,
    output logic        record_resync,
    output logic        record_orbit,

    output logic        command_locked,
    output logic        command_valid,
    output logic [6:0]  command_code,
    output logic [15:0] bc0_error_count,
    output logic [15:0] unknown_count
);

    localparam int PERIOD     = 72;
    localparam int HALF       = 36;
    localparam int SEND_SPACE = 44;
    localparam int TAKE_SPACE = 70;

    localparam logic [6:0] CODE_BC0    = 7'h01;
    localparam logic [6:0] CODE_RESYNC = 7'h02;
    localparam logic [6:0] CODE_EC0    = 7'h03;

    // ---- Command input synchronizer ------------------------------------------
    (* async_reg = "true" *) logic [1:0] command_sync;
    logic                                command_bit;

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120)
            command_sync <= '1;
        else
            command_sync <= {command_sync[0], command_in};
    end

    assign command_bit = command_sync[1];

    // ---- Bit phase search ------------------------------------------------------
    // The first low sample after reset is taken to lie in a start bit, and the
    // sample after it is the middle of that bit whatever the edge position.
    // Framing is only trusted once seven ones have been decided, or when the
    // line was high for eight bit times before that first low sample, because
    // a reset released inside a command would otherwise decode a false code.
    logic [1:0] bit_cycle;
    logic [4:0] high_run;
    logic       armed;
    logic [2:0] ones_run;
    logic       decide;

    assign decide = command_locked && bit_cycle == 2'd0;

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            command_locked <= 1'b0;
            bit_cycle      <= '0;
            high_run       <= '0;
        end else if (!command_locked) begin
            if (!command_bit) begin
                command_locked <= 1'b1;
                bit_cycle      <= '0;
            end else if (high_run != 5'd24) begin
                high_run <= high_run + 5'd1;
            end
        end else begin
            bit_cycle <= bit_cycle == 2'd2 ? 2'd0 : bit_cycle + 2'd1;
        end
    end

    // ---- Command shift register ------------------------------------------------
    logic       receiving;
    logic [2:0] bit_index;
    logic [5:0] code_bits;

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            armed         <= 1'b0;
            ones_run      <= '0;
            receiving     <= 1'b0;
            bit_index     <= '0;
            code_bits     <= '0;
            command_valid <= 1'b0;
            command_code  <= '0;
        end else begin
            command_valid <= 1'b0;

            if (!command_locked && !command_bit)
                armed <= high_run == 5'd24;

            if (decide) begin
                if (receiving) begin
                    code_bits <= {code_bits[4:0], command_bit};
                    bit_index <= bit_index + 3'd1;
                    if (bit_index == 3'd6) begin
                        receiving     <= 1'b0;
                        command_valid <= 1'b1;
                        command_code  <= {code_bits, command_bit};
                    end
                end else if (!command_bit) begin
                    ones_run <= '0;
                    if (armed) begin
                        receiving <= 1'b1;
                        bit_index <= '0;
                    end
                end else begin
                    if (ones_run != 3'd7)
                        ones_run <= ones_run + 3'd1;
                    if (ones_run == 3'd6)
                        armed <= 1'b1;
                end
            end
        end
    end

    logic is_bc0;
    logic is_resync;
    logic is_ec0;
    logic is_unknown;

    assign is_bc0     = command_valid && command_code == CODE_BC0;
    assign is_resync  = command_valid && command_code == CODE_RESYNC;
    assign is_ec0     = command_valid && command_code == CODE_EC0;
    assign is_unknown = command_valid && !is_bc0 && !is_resync && !is_ec0;

    // ---- Event phase and number ------------------------------------------------
    logic [6:0] offset_wrapped;
    logic [6:0] phase_next;
    logic       wrap;
    logic       move_back;
    logic       ends;

    assign offset_wrapped = resync_offset >= 7'(PERIOD) ? resync_offset - 7'(PERIOD)
                                                        : resync_offset;
    assign wrap           = event_phase == 7'(PERIOD - 1);
    assign move_back      = is_resync && offset_wrapped >= 7'(HALF);
    assign ends           = wrap && !move_back;

    always_comb begin
        if (is_resync)
            phase_next = offset_wrapped;
        else if (wrap)
            phase_next = '0;
        else
            phase_next = event_phase + 7'd1;
    end

    // A period ends on every wrap, also when a RESYNC is decoded on phase 71,
    // unless that RESYNC moves the phase back (loads 36 or more): the running
    // period then runs on to the next wrap as event 0, so no period shorter
    // than the move is made. A RESYNC on any other phase ends no period, it
    // renumbers the running one 0, so the release of a period is timed from
    // its wrap and not from the phase the RESYNC loads. The phase is arbitrary
    // after a reset, so no event is released before the first RESYNC.
    logic [23:0] previous_event;
    logic        phase_valid;

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            event_phase    <= '0;
            event_number   <= '0;
            previous_event <= '0;
            phase_valid    <= 1'b0;
            period_end     <= 1'b0;
            release_cycle  <= 1'b0;
            release_strobe <= 1'b0;
        end else begin
            event_phase    <= phase_next;
            phase_valid    <= phase_valid || is_resync;
            period_end     <= ends;
            release_cycle  <= period_end;
            release_strobe <= period_end && phase_valid;

            if (ends)
                previous_event <= event_number;

            if (is_resync || is_ec0)
                event_number <= '0;
            else if (ends)
                event_number <= event_number + 24'd1;
        end
    end

    // ---- Sent and taken releases ---------------------------------------------------
    // The spacings count from the last release that met them, so a run of close
    // releases after several RESYNCs cannot push a later one out. A taken release
    // must also be sent, since its parts go to the slot of its tag. The ages are
    // tested on period_end, the cycle before the release, when they equal the
    // spacing to that release.
    logic [6:0] send_age;
    logic [6:0] take_age;
    logic       sent_any;
    logic       taken_any;
    logic       send_next;
    logic       take_next;
    logic       release_send;

    assign send_next = period_end && phase_valid
                    && (!sent_any || send_age >= 7'(SEND_SPACE));
    assign take_next = send_next && (!taken_any || take_age >= 7'(TAKE_SPACE));

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            send_age     <= '0;
            take_age     <= '0;
            sent_any     <= 1'b0;
            taken_any    <= 1'b0;
            release_send <= 1'b0;
            release_take <= 1'b0;
        end else begin
            release_send <= send_next;
            release_take <= take_next;

            if (send_next) begin
                send_age <= 7'd1;
                sent_any <= 1'b1;
            end else if (send_age != 7'h7f) begin
                send_age <= send_age + 7'd1;
            end

            if (take_next) begin
                take_age  <= 7'd1;
                taken_any <= 1'b1;
            end else if (take_age != 7'h7f) begin
                take_age <= take_age + 7'd1;
            end
        end
    end

    // ---- Orbit check -----------------------------------------------------------
    // After a good BC0 the next one is expected half an event period away,
    // because an orbit holds 148.5 events.
    logic bc0_expect_valid;
    logic bc0_expect_half;
    logic bc0_good;
    logic bc0_bad;
    logic orbit_pending;

    always_comb begin
        bc0_good = 1'b0;
        if (event_phase == 7'd0)
            bc0_good = !bc0_expect_valid || !bc0_expect_half;
        else if (event_phase == 7'(HALF))
            bc0_good = !bc0_expect_valid || bc0_expect_half;
    end

    assign bc0_bad = is_bc0 && !bc0_good;

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            bc0_expect_valid <= 1'b0;
            bc0_expect_half  <= 1'b0;
            bc0_error_count  <= '0;
            unknown_count    <= '0;
        end else begin
            if (is_resync || bc0_bad) begin
                bc0_expect_valid <= 1'b0;
            end else if (is_bc0) begin
                bc0_expect_valid <= 1'b1;
                bc0_expect_half  <= event_phase == 7'd0;
            end

            if (bc0_bad && bc0_error_count != 16'hffff)
                bc0_error_count <= bc0_error_count + 16'd1;
            if (is_unknown && unknown_count != 16'hffff)
                unknown_count <= unknown_count + 16'd1;
        end
    end

    // ---- Event record at release ---------------------------------------------
    // A reset counts as a RESYNC, so the first events after it are flagged
    // until every enabled link has been accepted.
    // The first release after a RESYNC keeps the flag state from before the
    // RESYNC and does not clear it.
    logic resync_pending;
    logic closing_release;
    logic prior_pending;
    logic links_back;

    assign links_back = &(link_accept | ~link_enable);

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            resync_pending  <= 1'b1;
            closing_release <= 1'b0;
            prior_pending   <= 1'b0;
            orbit_pending   <= 1'b0;
            record_valid   <= 1'b0;
            record_tag     <= '0;
            record_send    <= 1'b0;
            record_take    <= 1'b0;
            record_event   <= '0;
            record_resync  <= 1'b0;
            record_orbit   <= 1'b0;
        end else begin
            record_valid <= release_strobe;
            record_send  <= release_send;
            record_take  <= release_take;

            // a record that is not sent repeats the tag of the last sent one
            if (release_send)
                record_tag <= record_tag + 3'd1;

            if (release_strobe) begin
                record_event  <= previous_event;
                record_resync <= (closing_release ? prior_pending : resync_pending) && !links_back;
                record_orbit  <= orbit_pending || bc0_bad;
            end

            if (is_resync) begin
                resync_pending  <= 1'b1;
                closing_release <= 1'b1;
                prior_pending   <= resync_pending;
            end else if (release_strobe && closing_release) begin
                closing_release <= 1'b0;
            end else if (release_strobe && links_back) begin
                resync_pending <= 1'b0;
            end

            if (release_strobe)
                orbit_pending <= 1'b0;
            else if (bc0_bad)
                orbit_pending <= 1'b1;
        end
    end

endmodule
