// ============================================================================
// event_timing_tb.sv  Command decoder and event phase testbench
// ============================================================================

`timescale 1ps / 1ps

module event_timing_tb;

    localparam int MAX_LINES = 4096;

    // ---- Clock and DUT ---------------------------------------------------------
    logic clk120 = 1'b0;
    logic reset120 = 1'b1;

    always #4159 clk120 = !clk120;

    logic        command_in = 1'b1;
    logic [6:0]  resync_offset = '0;
    logic [3:0]  link_enable = '0;
    logic [3:0]  link_accept = '0;
    logic [6:0]  event_phase;
    logic [23:0] event_number;
    logic        period_end;
    logic        release_cycle;
    logic        release_strobe;
    logic        release_take;
    logic        record_valid;
    logic [2:0]  record_tag;
    logic        record_send;
    logic        record_take;
    logic [23:0] record_event;
    logic        record_resync;
    logic        record_orbit;
    logic        command_locked;
    logic        command_valid;
    logic [6:0]  command_code;
    logic [15:0] bc0_error_count;
    logic [15:0] unknown_count;

    event_timing dut (.*);

    // ---- Vectors ---------------------------------------------------------------
    logic [39:0] stimulus [MAX_LINES];
    logic [63:0] expected [MAX_LINES];
    string       name;
    string       expect_name;
    string       fault_name = "";
    int          errors = 0;
    int          checked = 0;
    int          next_expected = 0;

    task automatic check(input logic [3:0] kind, input int cycle, input logic [39:0] payload);
        logic [63:0] seen;
        seen = {kind, 20'(cycle), payload};
        checked++;
        if (expected[next_expected] !== seen) begin
            if (errors < 10)
                $display("MISMATCH %s cycle %0d: expected %h, seen %h", name, cycle,
                         expected[next_expected], seen);
            errors++;
        end
        next_expected++;
    endtask

    initial begin
        int stimulus_index;
        int end_cycle;

        // a bare +fault is the cycle fault, named ones are checks of the sweep
        if (!$value$plusargs("fault=%s", fault_name) && $test$plusargs("fault"))
            fault_name = "cycle";

        // an unknown fault ends with success, so that the run expected to fail does not
        if (!(fault_name inside {"", "cycle", "send", "take", "tag"})) begin
            $display("FAIL unknown fault %s", fault_name);
            $finish;
        end

        if ($test$plusargs("sweep")) begin
            run_sweep();
            $finish;
        end
        if (!$value$plusargs("case=%s", name))
            name = "et_basic";
        if (!$value$plusargs("expect=%s", expect_name))
            expect_name = name;
        // a line nibble or type of f ends each file
        for (int line = 0; line < MAX_LINES; line++) begin
            stimulus[line] = '0;
            expected[line] = '0;
        end
        $readmemh({"tests/cases/units/", name, "_stim.hex"}, stimulus);
        $readmemh({"tests/cases/units/", expect_name, "_expect.hex"}, expected);

        // the planted fault shifts one expected observation by a cycle
        if (fault_name == "cycle")
            expected[3][59:40] = expected[3][59:40] + 20'd1;

        stimulus_index = 0;
        while (stimulus_index < MAX_LINES - 1 && stimulus[stimulus_index][19:16] != 4'hf)
            stimulus_index++;
        end_cycle = int'(stimulus[stimulus_index][39:20]);
        if (stimulus[stimulus_index][19:16] != 4'hf || expected[0] == '0) begin
            $display("FAIL %s: vectors missing or without an end line", name);
            $fatal(1);
        end

        repeat (3) @(posedge clk120);
        #2000 reset120 = 1'b0;

        stimulus_index = 0;
        for (int cycle = 0; cycle < end_cycle; cycle++) begin
            if (int'(stimulus[stimulus_index][39:20]) == cycle) begin
                {command_in, resync_offset, link_enable, link_accept} =
                    {stimulus[stimulus_index][16], stimulus[stimulus_index][14:0]};
                stimulus_index++;
            end

            @(posedge clk120);
            #1000;
            if (command_valid)
                check(4'h1, cycle + 1, {1'b0, command_code, 1'b0, event_phase, event_number});
            if (record_valid)
                check(4'h2, cycle + 1, {5'd0, record_tag, record_send, record_take, record_resync,
                                        record_orbit, 4'd0, record_event});
            if (release_strobe)
                check(4'h3, cycle + 1, {8'd0, release_take, event_phase, event_number});
        end

        check(4'hf, end_cycle, {bc0_error_count, unknown_count, 7'd0, command_locked});
        if (expected[next_expected - 1][63:60] != 4'hf) begin
            $display("MISMATCH %s: expected observations remain after the run", name);
            errors++;
        end

        if (errors == 0)
            $display("PASS %s: %0d observations", name, checked);
        else
            $display("FAIL %s: %0d of %0d observations differ", name, errors, checked);
        if (errors != 0)
            $fatal(1);
        $finish;
    end

    // ========================================================================
    // RESYNC sweep
    // ========================================================================
    // Every RESYNC_OFFSET from 0 to 71 is loaded from every decode phase, and
    // every cycle is checked against the rules of Event Timing: a period ends
    // on every wrap but one that decodes a RESYNC loading phase 36 or more,
    // its release follows two cycles later and its record a cycle after that
    // with the number the period had on its wrap. Every release is sent 44
    // cycles or more after the last sent one and taken 70 or more after the
    // last taken one, if it is also sent, and its tag counts the sent ones.
    localparam logic [6:0] CODE_RESYNC = 7'h02;
    localparam logic [6:0] CODE_EC0    = 7'h03;

    bit          sweeping = 1'b0;
    bit          sweep_fault;
    int          sweep_errors = 0;
    int          sweep_checked = 0;
    int          sweep_releases = 0;
    int          sweep_cycle = 0;
    int          decode_cycle = -1;
    int          first_decode = -1;
    bit          release_due;
    logic [6:0]  seen_phase [4];
    logic [23:0] seen_number [4];
    logic [6:0]  seen_offset [4];
    bit          seen_wrap [4];
    bit          seen_end [4];
    bit          seen_resync [4];
    bit          seen_ec0 [4];

    // release rules
    int          send_spacing;
    int          take_spacing;
    int          last_release = -1;
    int          last_sent = -1;
    int          last_taken = -1;
    int          sent_count = 0;
    int          release_count = 0;
    bit          due_send;
    bit          due_take;
    logic [2:0]  due_tag;
    int          unsent = 0;
    int          untaken = 0;
    int          not_from_previous = 0;
    int          held_back = 0;

    task automatic sweep_error(input string text);
        if (sweep_errors < 10)
            $display("MISMATCH sweep cycle %0d: %s", sweep_cycle, text);
        sweep_errors++;
    endtask

    always @(posedge clk120) begin
        #1000;
        if (sweeping) begin
            sweep_cycle++;
            for (int age = 3; age > 0; age--) begin
                seen_phase[age]  = seen_phase[age - 1];
                seen_number[age] = seen_number[age - 1];
                seen_offset[age] = seen_offset[age - 1];
                seen_wrap[age]   = seen_wrap[age - 1];
                seen_end[age]    = seen_end[age - 1];
                seen_resync[age] = seen_resync[age - 1];
                seen_ec0[age]    = seen_ec0[age - 1];
            end
            seen_phase[0]  = event_phase;
            seen_number[0] = event_number;
            seen_offset[0] = resync_offset >= 7'd72 ? resync_offset - 7'd72 : resync_offset;
            seen_resync[0] = command_valid && command_code == CODE_RESYNC;
            seen_ec0[0]    = command_valid && command_code == CODE_EC0;
            seen_wrap[0]   = event_phase == 7'd71;
            seen_end[0]    = seen_wrap[0] && !(seen_resync[0] && seen_offset[0] >= 7'd36);
            if (seen_resync[0])
                decode_cycle = sweep_cycle;
            if (seen_resync[0] && first_decode < 0)
                first_decode = sweep_cycle;

            if (sweep_cycle > 4) begin
                // phase and number
                if (seen_phase[0] != (seen_resync[1] ? seen_offset[1] :
                                      seen_wrap[1] ? 7'd0 : seen_phase[1] + 7'd1))
                    sweep_error($sformatf("phase %0d after phase %0d", seen_phase[0],
                                          seen_phase[1]));
                if (seen_number[0] != (seen_resync[1] || seen_ec0[1] ? 24'd0 :
                                       seen_end[1] ? seen_number[1] + 24'd1 : seen_number[1]))
                    sweep_error($sformatf("number %0d after %0d", seen_number[0],
                                          seen_number[1]));

                // link decision and settings switch after every period end
                if (period_end != seen_end[1] || release_cycle != seen_end[2])
                    sweep_error($sformatf("period_end %0b and release_cycle %0b, ends %0b %0b",
                                          period_end, release_cycle, seen_end[1], seen_end[2]));

                // release and record of the period that ended on a wrap, from the
                // wrap on the first RESYNC's decode cycle on
                release_due = (sweep_fault ? seen_end[3] : seen_end[2]) && first_decode >= 0
                              && first_decode <= sweep_cycle - 2;
                if (release_strobe != release_due)
                    sweep_error($sformatf("release_strobe %0b, period end two cycles before %0b",
                                          release_strobe, seen_end[2]));
                if (record_valid && record_event != seen_number[3])
                    sweep_error($sformatf("record of event %0d, the period that ended was %0d",
                                          record_event, seen_number[3]));
                if (record_valid)
                    sweep_releases++;
                check_release_rules();
                sweep_checked++;
            end
        end
    end

    task automatic check_release_rules();
        bit naive_send;
        bit naive_take;

        if (release_strobe) begin
            due_send = last_sent < 0 || sweep_cycle - last_sent >= send_spacing;
            due_take = due_send && (last_taken < 0 || sweep_cycle - last_taken >= take_spacing);
            naive_send = last_release < 0 || sweep_cycle - last_release >= send_spacing;
            naive_take = naive_send && (last_release < 0
                                        || sweep_cycle - last_release >= take_spacing);
            if (naive_send != due_send || naive_take != due_take)
                not_from_previous++;
            if (!due_send && last_taken >= 0 && sweep_cycle - last_taken >= take_spacing)
                held_back++;
            release_count++;
            if (due_send)
                sent_count++;
            due_tag = 3'(fault_name == "tag" ? release_count : sent_count);
            if (!due_send)
                unsent++;
            else if (!due_take)
                untaken++;
            if (release_take != due_take)
                sweep_error($sformatf("release_take %0b, %0d cycles after the last taken and %0d after the last sent",
                                      release_take, sweep_cycle - last_taken,
                                      sweep_cycle - last_sent));
            last_release = sweep_cycle;
            if (due_send)
                last_sent = sweep_cycle;
            if (due_take)
                last_taken = sweep_cycle;
        end

        if (record_valid && (record_send != due_send || record_take != due_take
                             || record_tag != due_tag))
            sweep_error($sformatf("record send %0b take %0b tag %0d, expected %0b %0b %0d",
                                  record_send, record_take, record_tag, due_send, due_take,
                                  due_tag));
    endtask

    // Tasks run half a cycle clear of the clock edges
    task automatic step(input int cycles);
        repeat (cycles) @(posedge clk120);
        #1500;
    endtask

    task automatic send_command(input logic [6:0] code);
        command_in = 1'b0;
        step(3);
        for (int bit_index = 6; bit_index >= 0; bit_index--) begin
            command_in = code[bit_index];
            step(3);
        end
        command_in = 1'b1;
    endtask

    // A command started on a cycle of the decoder's bit grid is decoded a fixed
    // delay later, so a RESYNC is placed on a phase by its start cycle.
    int grid_start;
    int decode_delay;

    task automatic resync_at(input int phase, input logic [6:0] offset);
        int ahead;
        ahead = decode_delay + 3;
        while ((int'(event_phase) + ahead) % 72 != phase)
            ahead++;
        if ((sweep_cycle + ahead - decode_delay - grid_start) % 3 != 0) begin
            sweep_error($sformatf("phase %0d is off the decode grid", phase));
            return;
        end
        step(ahead - decode_delay);
        resync_offset = offset;
        decode_cycle  = -1;
        send_command(CODE_RESYNC);
        while (decode_cycle < 0)
            step(1);
        if (sweep_cycle != decode_cycle || seen_phase[0] != 7'(phase))
            sweep_error($sformatf("RESYNC decoded at phase %0d, not %0d", seen_phase[0], phase));
    endtask

    task automatic resync_on_grid(input logic [6:0] offset);
        while ((sweep_cycle - grid_start) % 3 != 0)
            step(1);
        resync_offset = offset;
        decode_cycle  = -1;
        send_command(CODE_RESYNC);
        while (decode_cycle < 0)
            step(1);
    endtask

    task automatic run_sweep();
        sweep_fault  = fault_name == "cycle";
        send_spacing = fault_name == "send" ? 43 : 44;
        take_spacing = fault_name == "take" ? 69 : 70;
        step(3);
        reset120 = 1'b0;
        step(40);
        sweeping = 1'b1;
        step(5);

        // the first RESYNC locks the decoder and gives the decode delay
        grid_start    = sweep_cycle;
        resync_offset = 7'd0;
        decode_cycle  = -1;
        send_command(CODE_RESYNC);
        while (decode_cycle < 0)
            step(1);
        decode_delay = decode_cycle - grid_start;
        step(200);

        // A first RESYNC puts the decode grid on the phase, the second is checked.
        // On odd offsets the first loads 69 to 71, which moves the phase forward
        // from most phases, so both RESYNCs can bring their releases close.
        for (int phase = 0; phase < 72; phase++) begin
            for (int offset = 0; offset < 72; offset++) begin
                resync_on_grid(7'((phase + 1) % 3 + (offset % 2 == 1 ? 69 : 0)));
                step(30);
                resync_at(phase, 7'(offset));
                step(160);
            end
        end
        sweeping = 1'b0;

        if (sweep_errors == 0)
            $display("PASS et_sweep: %0d cycles checked, %0d releases, %0d not sent, %0d sent and not taken, %0d not decided by the release before, %0d not taken only because not sent",
                     sweep_checked, sweep_releases, unsent, untaken, not_from_previous,
                     held_back);
        else
            $display("FAIL et_sweep: %0d errors in %0d cycles", sweep_errors, sweep_checked);
        if (sweep_errors != 0)
            $fatal(1);
    endtask

endmodule
