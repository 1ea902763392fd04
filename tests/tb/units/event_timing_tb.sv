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
    logic        release_strobe;
    logic        record_valid;
    logic [2:0]  record_tag;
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

        if (!$value$plusargs("case=%s", name))
            name = "et_basic";
        // a line nibble or type of f ends each file
        for (int line = 0; line < MAX_LINES; line++) begin
            stimulus[line] = '0;
            expected[line] = '0;
        end
        $readmemh({"tests/cases/units/", name, "_stim.hex"}, stimulus);
        $readmemh({"tests/cases/units/", name, "_expect.hex"}, expected);

        // the planted fault shifts one expected observation by a cycle
        if ($test$plusargs("fault"))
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
                check(4'h2, cycle + 1, {5'd0, record_tag, 2'b00, record_resync, record_orbit,
                                        4'd0, record_event});
            if (release_strobe)
                check(4'h3, cycle + 1, {8'd0, 1'b0, event_phase, event_number});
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

endmodule
