// ============================================================================
// tb_top.sv  Self-checking board testbench on the device pins
// ============================================================================

`timescale 1ps/1fs

`ifndef TB_DUT
`define TB_DUT l1vtx_top
`endif

module tb_top;

    localparam int  LINKS           = 4;
    localparam int  FRAME_WORDS     = 11;
    localparam int  PERIOD_WORDS    = 18;
    localparam logic [15:0] IDLE    = 16'hF628;
    localparam logic [7:0]  MARKER  = 8'hBC;

    // ---- Check tally -----------------------------------------------------------
    int passed  = 0;
    int failed  = 0;
    int pending = 0;
    int messages = 0;
    int message_limit = 200;

    task automatic check(input bit condition, input string what);
        if (condition)
            passed++;
        else begin
            failed++;
            messages++;
            if (messages <= message_limit)
                $display("FAIL %0.3f ns: %s", $realtime / 1000.0, what);
        end
    endtask

    task automatic note(input string what);
        $display("     %0.3f ns: %s", $realtime / 1000.0, what);
    endtask

    // ---- Case settings ---------------------------------------------------------
    bit      started = 1'b0;
    string   case_dir;
    string   case_name      = "unnamed";
    real     crossing_ps    = 1.0e6 / 40.08;
    real     first_word_ps  = 0.0;
    real     compare_from_ps = 0.0;
    real     end_ps         = 0.0;
    real     command_delay_ps = 2000.0;
    real     latency_limit_ps = 3.0e6;
    real     latency_spread_ps = 1.0;
    bit      latency_case   = 1'b0;
    real     sample_delay_ps = 0.0;
    real     window_ps      = 250.0;
    real     position_tolerance_ps = 0.0;
    real     period_origin_ps = 0.0;
    int      world_origin   = 0;
    int      switch_first   = -1;
    int      switch_last    = 0;

    int      command_crossing [$];
    int      command_code     [$];
    string   reset_domain     [$];
    real     reset_assert_ps  [$];
    real     reset_release_ps [$];
    real     break_from_ps    [$];
    real     break_to_ps      [$];
    real     move_from_ps     [$];
    real     move_to_ps       [$];

    // management requests and the setting writes among them
    real         request_at     [$];
    int          request_offset [$];
    int          request_length [$];
    string       request_label  [$];
    int          answer_offset  [$];
    int          answer_length  [$];
    string       answer_label   [$];
    logic [31:0] setting_word   [int];
    int          setting_initial = 0;
    string       write_label    [$];
    int          write_old      [$];
    int          write_new      [$];
    logic [31:0] read_value     [string];
    string       read_name      [string];

    // next line that is neither empty nor a comment, found is 0 at the end
    task automatic file_line(input int handle, output string line, output bit found);
        int status;
        line  = "";
        found = 1'b0;
        while (!found && !$feof(handle)) begin
            status = $fgets(line, handle);
            found  = status > 0 && line.len() > 1 && line.substr(0, 0) != "#";
        end
    endtask

    task automatic load_settings();
        int    handle;
        bit    found;
        string line;
        string keyword;
        int    crossing;
        int    code;
        string domain;
        real   first;
        real   last;
        real   value;
        int    offset;
        int    length;
        string label;
        int    index;
        int    old_value;
        int    new_value;
        real   nominal;
        logic [31:0] value_word;

        handle = $fopen({case_dir, "/case.txt"}, "r");
        if (handle == 0) begin
            check(1'b0, {"cannot open ", case_dir, "/case.txt"});
            return;
        end
        forever begin
            file_line(handle, line, found);
            if (!found)
                break;
            void'($sscanf(line, "%s", keyword));
            if (keyword == "name")
                void'($sscanf(line, "%s %s", keyword, case_name));
            else if (keyword == "crossing_ps")
                void'($sscanf(line, "%s %f", keyword, crossing_ps));
            else if (keyword == "first_word_ps")
                void'($sscanf(line, "%s %f", keyword, first_word_ps));
            else if (keyword == "compare_from_ps")
                void'($sscanf(line, "%s %f", keyword, compare_from_ps));
            else if (keyword == "end_ps")
                void'($sscanf(line, "%s %f", keyword, end_ps));
            else if (keyword == "command_delay_ps")
                void'($sscanf(line, "%s %f", keyword, command_delay_ps));
            else if (keyword == "latency") begin
                void'($sscanf(line, "%s %f %f", keyword, latency_limit_ps, latency_spread_ps));
                latency_case = 1'b1;
            end else if (keyword == "command") begin
                void'($sscanf(line, "%s %d %h", keyword, crossing, code));
                command_crossing.push_back(crossing);
                command_code.push_back(code);
            end else if (keyword == "reset") begin
                void'($sscanf(line, "%s %s %f %f", keyword, domain, first, last));
                reset_domain.push_back(domain);
                reset_assert_ps.push_back(first);
                reset_release_ps.push_back(last);
            end else if (keyword == "cadence_break") begin
                void'($sscanf(line, "%s %f %f", keyword, first, last));
                break_from_ps.push_back(first);
                break_to_ps.push_back(last);
            end else if (keyword == "output_window_ps") begin
                void'($sscanf(line, "%s %f", keyword, value));
                window_ps = value;
            end else if (keyword == "phase_move") begin
                void'($sscanf(line, "%s %f %f", keyword, first, last));
                move_from_ps.push_back(first);
                move_to_ps.push_back(last);
            end else if (keyword == "position_tolerance_ps")
                void'($sscanf(line, "%s %f", keyword, position_tolerance_ps));
            else if (keyword == "period_origin_ps")
                void'($sscanf(line, "%s %f", keyword, period_origin_ps));
            else if (keyword == "world_origin")
                void'($sscanf(line, "%s %d", keyword, world_origin));
            else if (keyword == "request") begin
                void'($sscanf(line, "%s %f %d %d %s", keyword, value, offset, length, label));
                request_at.push_back(value);
                request_offset.push_back(offset);
                request_length.push_back(length);
                request_label.push_back(label);
            end else if (keyword == "answer") begin
                void'($sscanf(line, "%s %d %d %s %f", keyword, offset, length, label, nominal));
                answer_offset.push_back(offset);
                answer_length.push_back(length);
                answer_label.push_back(label);
            end else if (keyword == "setting_value") begin
                void'($sscanf(line, "%s %d %h", keyword, index, value_word));
                setting_word[index] = value_word;
            end else if (keyword == "setting_initial")
                void'($sscanf(line, "%s %d", keyword, setting_initial));
            else if (keyword == "setting_write") begin
                void'($sscanf(line, "%s %s %d %d", keyword, label, old_value, new_value));
                write_label.push_back(label);
                write_old.push_back(old_value);
                write_new.push_back(new_value);
            end else if (keyword == "register_read") begin
                void'($sscanf(line, "%s %s %s %h", keyword, label, domain, value_word));
                read_value[label] = value_word;
                read_name[label]  = domain;
            end else if (keyword == "switch_window")
                void'($sscanf(line, "%s %d %d", keyword, switch_first, switch_last));
            else if (keyword != "link" && keyword != "clock_stop")
                check(1'b0, {"unknown case line: ", line});
        end
        $fclose(handle);
        check(end_ps > 0.0, "case has no end_ps, so it would never time out");
    endtask

    // ---- Expected frames -------------------------------------------------------
    // One entry per expected output frame, in order. An entry holds one or
    // more variants (whole frames that the model allows) or is pending.
    int          expected_event    [$];
    int          expected_input    [$];
    int          expected_must     [$];
    int          expected_may      [$];
    bit          expected_optional [$];
    bit          expected_pending  [$];
    int          expected_first    [$];
    int          expected_count    [$];
    real         expected_shift    [$];
    real         expected_other    [$];
    bit          expected_has_other [$];
    int          expected_values   [$];
    logic [47:0] variant_words     [$];
    int          variant_values    [$];
    int          next_expected = 0;
    bit          synchronized  = 1'b0;

    task automatic load_expected();
        int          handle;
        bit          found;
        string       line;
        string       keyword;
        int          index;
        int          event_number;
        int          input_frame;
        int          must;
        int          may;
        int          optional;
        logic [47:0] word [FRAME_WORDS];
        int          corrupt;
        real         shift;
        real         other;
        int          values;
        int          fields;
        string       file_name;

        // +expected=file compares against another expectation of the same case
        if (!$value$plusargs("expected=%s", file_name))
            file_name = {case_dir, "/expected.txt"};
        handle = $fopen(file_name, "r");
        if (handle == 0) begin
            check(1'b0, {"cannot open ", file_name});
            return;
        end
        forever begin
            file_line(handle, line, found);
            if (!found)
                break;
            void'($sscanf(line, "%s", keyword));
            if (keyword == "frame") begin
                shift = 0.0;
                other = 0.0;
                fields = $sscanf(line, "%s %d %d %d %h %h %d %f %f", keyword, index, event_number,
                                 input_frame, must, may, optional, shift, other);
                expected_event.push_back(event_number);
                expected_input.push_back(input_frame);
                expected_must.push_back(must);
                expected_may.push_back(may);
                expected_optional.push_back(optional != 0);
                expected_pending.push_back(1'b0);
                expected_first.push_back(variant_words.size());
                expected_count.push_back(0);
                expected_shift.push_back(shift);
                expected_other.push_back(other);
                expected_has_other.push_back(fields == 9);
                expected_values.push_back(-1);
            end else if (keyword == "variant" && expected_event.size() > 0) begin
                if ($sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h %h", keyword, word[0], word[1],
                            word[2], word[3], word[4], word[5], word[6], word[7], word[8],
                            word[9], word[10]) != 12)
                    check(1'b0, {"short variant line: ", line});

                // an optional last field names the setting values of the variant
                fields = $sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h %h %d", keyword, word[0],
                                 word[1], word[2], word[3], word[4], word[5], word[6], word[7],
                                 word[8], word[9], word[10], values);
                if (fields != 13)
                    values = 0;
                for (int w = 0; w < FRAME_WORDS; w++)
                    variant_words.push_back(word[w]);
                variant_values.push_back(values);
                expected_count[expected_count.size() - 1]++;
            end else if (keyword == "pending" && expected_event.size() > 0)
                expected_pending[expected_pending.size() - 1] = 1'b1;
            else
                check(1'b0, {"unknown expected line: ", line});
        end
        $fclose(handle);
        check(expected_event.size() > 0, "no expected frames in the case");

        // +corrupt_word=n flips bit 0 of word n of the expected stream
        if ($value$plusargs("corrupt_word=%d", corrupt) && corrupt < variant_words.size()) begin
            variant_words[corrupt] = variant_words[corrupt] ^ 48'd1;
            note($sformatf("expected word %0d corrupted on purpose", corrupt));
        end
    endtask

    // ---- Pins ------------------------------------------------------------------
    logic [5:0] link0_data_p, link1_data_p, link2_data_p, link3_data_p;
    logic       link0_clk_p,  link1_clk_p,  link2_clk_p,  link3_clk_p;
    logic       ttc_clk_p = 1'b0;
    logic       ttc_cmd_p = 1'b1;
    wire  [2:0] out_data_p;
    wire        out_clk_p;
    logic       rgmii_rxc = 1'b0;
    logic       rgmii_rx_ctl = 1'b0;
    logic [3:0] rgmii_rxd = 4'h0;
    wire        rgmii_txc;
    wire        rgmii_tx_ctl;
    wire  [3:0] rgmii_txd;
    wire        mdc;
    wire        mdio;
    wire        phy_reset_n;
    logic       phy_int_n = 1'b1;
    logic       osc_clk = 1'b0;
    wire  [3:0] led;
    wire        flash_cs_n;
    wire        flash_mosi;
    logic       flash_miso = 1'b1;
    wire        flash_wp_n;
    wire        flash_hold_n;

    // board pull-up on MDIO
    assign (weak1, weak0) mdio = 1'b1;

    `TB_DUT dut (
        .link0_data_p (link0_data_p),
        .link0_clk_p  (link0_clk_p),
        .link1_data_p (link1_data_p),
        .link1_clk_p  (link1_clk_p),
        .link2_data_p (link2_data_p),
        .link2_clk_p  (link2_clk_p),
        .link3_data_p (link3_data_p),
        .link3_clk_p  (link3_clk_p),
        .ttc_clk_p    (ttc_clk_p),
        .ttc_cmd_p    (ttc_cmd_p),
        .out_data_p   (out_data_p),
        .out_clk_p    (out_clk_p),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd),
        .mdc          (mdc),
        .mdio         (mdio),
        .phy_reset_n  (phy_reset_n),
        .phy_int_n    (phy_int_n),
        .osc_clk      (osc_clk),
        .led          (led),
        .flash_cs_n   (flash_cs_n),
        .flash_mosi   (flash_mosi),
        .flash_miso   (flash_miso),
        .flash_wp_n   (flash_wp_n),
        .flash_hold_n (flash_hold_n)
    );

    // ---- Input links -----------------------------------------------------------
    tb_link_source #(.LINK(0)) link0 (.data_pad(link0_data_p), .clock_pad(link0_clk_p));
    tb_link_source #(.LINK(1)) link1 (.data_pad(link1_data_p), .clock_pad(link1_clk_p));
    tb_link_source #(.LINK(2)) link2 (.data_pad(link2_data_p), .clock_pad(link2_clk_p));
    tb_link_source #(.LINK(3)) link3 (.data_pad(link3_data_p), .clock_pad(link3_clk_p));

    function automatic real trailer_end(input int link, input int frame);
        case (link)
            0:       return link0.trailer_end(frame);
            1:       return link1.trailer_end(frame);
            2:       return link2.trailer_end(frame);
            default: return link3.trailer_end(frame);
        endcase
    endfunction

    // ---- Board clocks ----------------------------------------------------------
    // Crossing k rises at k crossing periods. The oscillator and the PHY
    // receive clock are free-running and unrelated to it.
    initial begin
        wait (crossing_ps > 0.0);
        forever begin
            ttc_clk_p = 1'b1;
            #(crossing_ps / 2.0);
            ttc_clk_p = 1'b0;
            #(crossing_ps / 2.0);
        end
    end

    // exact crossing time, so long runs do not accumulate rounding
    function automatic real crossing_time(input int crossing);
        return crossing * crossing_ps;
    endfunction

    always #(20000.0) osc_clk = ~osc_clk;
    always #(4000.0)  rgmii_rxc = ~rgmii_rxc;

    // ---- Timing command stream -------------------------------------------------
    // Start bit low, then seven code bits MSB first, one crossing each,
    // changing command_delay_ps after the crossing clock edge.
    initial begin
        real at;
        int  code;
        wait (started);
        foreach (command_crossing[i]) begin
            code = command_code[i];
            for (int b = 0; b < 8; b++) begin
                at = crossing_time(command_crossing[i] + b) + command_delay_ps;
                if (at < $realtime) begin
                    check(1'b0, $sformatf("command %0d at crossing %0d overlaps the one before",
                                          i, command_crossing[i]));
                    break;
                end
                #(at - $realtime);
                ttc_cmd_p = (b == 0) ? 1'b0 : code[7 - b];
            end
            at = crossing_time(command_crossing[i] + 8) + command_delay_ps;
            #(at - $realtime);
            ttc_cmd_p = 1'b1;
        end
    end

    // ---- Management requests ---------------------------------------------------
    // Request frames are driven like a PHY that adds the RXC delay: each nibble
    // changes a quarter period after the edge before the one that samples it.
    logic [7:0] request_bytes [$];
    logic [7:0] answer_bytes  [$];

    task automatic load_bytes(input string file_name, ref logic [7:0] bytes [$]);
        int         handle;
        bit         found;
        string      line;
        logic [7:0] value;
        handle = $fopen(file_name, "r");
        if (handle == 0) begin
            check(1'b0, {"cannot open ", file_name});
            return;
        end
        forever begin
            file_line(handle, line, found);
            if (!found)
                break;
            if ($sscanf(line, "%h", value) == 1)
                bytes.push_back(value);
        end
        $fclose(handle);
    endtask

    task automatic load_management();
        int corrupt;
        if (request_at.size() == 0 && answer_offset.size() == 0)
            return;
        load_bytes({case_dir, "/rgmii_rx.hex"}, request_bytes);
        load_bytes({case_dir, "/rgmii_tx.hex"}, answer_bytes);
        foreach (request_at[i])
            check(request_offset[i] + request_length[i] <= request_bytes.size(),
                  {"request ", request_label[i], " runs past the end of rgmii_rx.hex"});
        foreach (answer_offset[i])
            check(answer_offset[i] + answer_length[i] <= answer_bytes.size(),
                  {"answer ", answer_label[i], " runs past the end of rgmii_tx.hex"});

        // +corrupt_answer=n flips bit 0 of byte 20 of expected answer n
        if ($value$plusargs("corrupt_answer=%d", corrupt) && corrupt < answer_offset.size()) begin
            answer_bytes[answer_offset[corrupt] + 20] ^= 8'h01;
            note($sformatf("expected answer %0d corrupted on purpose", corrupt));
        end
    endtask

    task automatic drive_request(input int index);
        logic [7:0] value;
        @(negedge rgmii_rxc);
        #2000;
        for (int i = 0; i < 8 + request_length[index]; i++) begin
            value = i < 7 ? 8'h55 : i == 7 ? 8'hD5 : request_bytes[request_offset[index] + i - 8];
            rgmii_rxd    = value[3:0];
            rgmii_rx_ctl = 1'b1;
            @(posedge rgmii_rxc);
            #2000;
            rgmii_rxd = value[7:4];
            @(negedge rgmii_rxc);
            #2000;
        end
        rgmii_rxd    = 4'h0;
        rgmii_rx_ctl = 1'b0;
    endtask

    initial begin
        wait (started);
        foreach (request_at[i]) begin
            if (request_at[i] < $realtime)
                check(1'b0, {"request ", request_label[i], " starts before the last one ended"});
            else
                #(request_at[i] - $realtime);
            drive_request(i);
        end
    end

    // Event period and phase of a time, counted from the phase 0 that the case gives
    function automatic int period_of(input real at);
        return int'($floor((at - period_origin_ps) / (24.0 * crossing_ps)));
    endfunction

    function automatic int phase_of(input real at);
        real into;
        into = at - period_origin_ps - period_of(at) * 24.0 * crossing_ps;
        return int'($floor(into / (crossing_ps / 3.0)));
    endfunction

    // ---- Management answers ----------------------------------------------------
    // TXC leaves edge aligned, so each nibble is taken a quarter period after
    // its edge. Answers are compared in order with the protocol model's frames.
    logic [7:0] tx_frame [$];
    realtime    tx_start;
    bit         tx_open = 1'b0;
    real        answer_time [$];

    always @(posedge rgmii_txc) begin
        logic [3:0] low;
        logic       enable;
        #2000;
        low    = rgmii_txd;
        enable = rgmii_tx_ctl;
        @(negedge rgmii_txc);
        #2000;
        if (enable === 1'b1) begin
            if (!tx_open)
                tx_start = $realtime - 6000.0;
            tx_open = 1'b1;
            tx_frame.push_back({rgmii_txd, low});
        end else if (tx_open) begin
            tx_open = 1'b0;
            take_answer();
            tx_frame = {};
        end
    end

    task automatic take_answer();
        int index;
        int differences;
        index = answer_time.size();
        if (index >= answer_offset.size()) begin
            check(1'b0, $sformatf("management frame of %0d bytes not expected", tx_frame.size()));
            return;
        end
        answer_time.push_back(tx_start);
        differences = 0;
        for (int i = 0; i < 8; i++)
            if (i >= tx_frame.size() || tx_frame[i] !== (i < 7 ? 8'h55 : 8'hD5))
                differences++;
        for (int i = 0; i < answer_length[index]; i++)
            if (8 + i >= tx_frame.size() ||
                tx_frame[8 + i] !== answer_bytes[answer_offset[index] + i])
                differences++;
        check(differences == 0 && tx_frame.size() == 8 + answer_length[index],
              $sformatf("answer %s differs from the protocol model in %0d of %0d bytes",
                        answer_label[index], differences, 8 + answer_length[index]));
        note($sformatf("answer %s leaves at %0.3f ns, in the period of event %0d at phase %0d",
                       answer_label[index], tx_start / 1000.0, period_of(tx_start) - world_origin,
                       phase_of(tx_start)));
        if (read_value.exists(answer_label[index]))
            check_read(answer_label[index]);
    endtask

    // Status and data of a register read, taken from the answer's own bytes
    localparam int ANSWER_STATUS = 8 + 14 + 20 + 8 + 1;
    localparam int ANSWER_DATA   = 8 + 14 + 20 + 8 + 12;

    task automatic check_read(input string label);
        logic [7:0]  status;
        logic [31:0] data;
        if (tx_frame.size() < ANSWER_DATA + 4) begin
            check(1'b0, $sformatf("%s read answer of %0d bytes has no data", read_name[label],
                                  tx_frame.size()));
            return;
        end
        status = tx_frame[ANSWER_STATUS];
        data   = {tx_frame[ANSWER_DATA], tx_frame[ANSWER_DATA + 1], tx_frame[ANSWER_DATA + 2],
                  tx_frame[ANSWER_DATA + 3]};
        check(status === 8'h00 && data === read_value[label],
              $sformatf("%s reads %0d with status %0d, expected %0d", read_name[label], data,
                        status, read_value[label]));
        if (status === 8'h00)
            note($sformatf("%s reads %0d", read_name[label], data));
    endtask

    // ---- Domain resets ---------------------------------------------------------
    // A domain reset alone is forced on a named point of the top, given by
    // TB_RESET_CLK120 and TB_RESET_CLK80, until the top has its own route.
    task automatic drive_reset(input string domain, input real assert_ps, input real release_ps);
        #(assert_ps - $realtime);
        note({"reset of ", domain, " asserted"});
        if (domain == "clk120") begin
`ifdef TB_RESET_CLK120
            force `TB_RESET_CLK120 = 1'b1;
            #(release_ps - $realtime);
            release `TB_RESET_CLK120;
            note("reset of clk120 released");
`else
            check(1'b0, "clk120 reset requested but TB_RESET_CLK120 names no force point");
`endif
        end else if (domain == "clk80") begin
`ifdef TB_RESET_CLK80
            force `TB_RESET_CLK80 = 1'b1;
            #(release_ps - $realtime);
            release `TB_RESET_CLK80;
            note("reset of clk80 released");
`else
            check(1'b0, "clk80 reset requested but TB_RESET_CLK80 names no force point");
`endif
        end else
            check(1'b0, {"reset of unknown domain ", domain});
    endtask

    // resets are taken one after the other, in the order of the case file
    initial begin
        wait (started);
        foreach (reset_domain[i])
            drive_reset(reset_domain[i], reset_assert_ps[i], reset_release_ps[i]);
    end

    // ---- Output receiver -------------------------------------------------------
    // Each bit is sampled sample_delay_ps after the forwarded clock edge that
    // belongs to it. The forwarded clock is edge aligned, so the default takes
    // the middle of the bit, half a clk240 half period after the edge.
    real         half_period_ps;
    realtime     last_clock_edge = 0.0;
    realtime     last_sample     = -1.0e9;
    realtime     last_change [3];
    int          window_violations = 0;
    logic [63:0] lane_history [3];
    longint      bit_count    = 0;
    int          word_phase   = -1;
    longint      word_count   = 0;
    longint      search_from  = -1;
    logic [47:0] frame_words [FRAME_WORDS];
    int          frame_fill   = -1;
    longint      frame_start_bit = -1;
    longint      last_frame_start = -1;
    realtime     last_frame_time  = 0.0;
    int          frames_seen  = 0;
    bit          ever_aligned = 1'b0;

    initial begin
        foreach (last_change[k])
            last_change[k] = -1.0e9;
        half_period_ps = crossing_ps / 12.0;
    end

    for (genvar lane = 0; lane < 3; lane++) begin : g_watch
        always @(out_data_p[lane]) begin
            if ($realtime - last_sample < window_ps && started && ever_aligned) begin
                window_violations++;
                if (window_violations <= 5)
                    note($sformatf("lane %0d changed %0.1f ps after a sample", lane,
                                   $realtime - last_sample));
            end
            last_change[lane] = $realtime;
        end
    end

    always @(out_clk_p) begin
        if (started) begin
            if ($realtime - last_clock_edge > 1.5 * half_period_ps && word_phase >= 0) begin
                note("output clock gap, hunting for word alignment again");
                lose_alignment();
            end
            last_clock_edge = $realtime;
            if (sample_delay_ps > 0.0)
                fork
                    begin
                        #(sample_delay_ps);
                        take_sample();
                    end
                join_none
            else
                take_sample();
        end
    end

    task automatic lose_alignment();
        word_phase  = -1;
        frame_fill  = -1;
        search_from = -1;
        last_frame_start = -1;
    endtask

    function automatic logic [47:0] current_word(input int shift);
        return {lane_history[2][shift +: 16], lane_history[1][shift +: 16],
                lane_history[0][shift +: 16]};
    endfunction

    // The k bits before the word just taken are the first k bits of IDLE on
    // every lane, which is how an idle word cut short by a frame looks.
    function automatic bit idle_prefix(input int k);
        for (int lane = 0; lane < 3; lane++)
            if (((lane_history[lane] >> 16) & ((64'd1 << k) - 1)) != 64'(IDLE >> (16 - k)))
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic take_sample();
        logic [47:0] word;
        int          cut;

        last_sample = $realtime;
        for (int lane = 0; lane < 3; lane++) begin
            if ($realtime - last_change[lane] < window_ps && ever_aligned) begin
                window_violations++;
                if (window_violations <= 5)
                    note($sformatf("lane %0d changed %0.1f ps before a sample", lane,
                                   $realtime - last_change[lane]));
            end
            lane_history[lane] = {lane_history[lane][62:0], out_data_p[lane] === 1'b1};
        end
        bit_count++;
        word = current_word(0);

        if (word_phase < 0) begin
            if (word == {3{IDLE}}) begin
                word_phase = int'(bit_count % 16);
                ever_aligned = 1'b1;
                note($sformatf("output link aligned at bit %0d", bit_count));
            end
        end else if (search_from >= 0) begin
            // a header placed off the idle word boundary
            cut = int'(bit_count - search_from) - 16;
            if (word[47:40] == MARKER && idle_prefix(cut)) begin
                search_from = -1;
                word_phase  = int'(bit_count % 16);
                take_word(word, 1'b1);
            end else if (cut >= 15) begin
                if ($realtime > compare_from_ps && !in_cadence_break($realtime))
                    check(1'b0, $sformatf("output word %012h is neither idle nor a frame header",
                                          current_word(cut)));
                lose_alignment();
            end
        end else if (int'(bit_count % 16) == word_phase) begin
            if (frame_fill < 0 && word != {3{IDLE}} && word[47:40] != MARKER)
                search_from = bit_count - 16;
            else
                take_word(word, 1'b0);
        end
    endtask

    function automatic bit in_phase_move(input real at);
        foreach (move_from_ps[i])
            if (at >= move_from_ps[i] && at <= move_to_ps[i])
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic bit in_cadence_break(input real at);
        foreach (break_from_ps[i])
            if (at >= break_from_ps[i] && at <= break_to_ps[i])
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic take_word(input logic [47:0] word, input bit rephased);
        word_count++;
        if (frame_fill >= 0) begin
            frame_words[frame_fill] = word;
            frame_fill++;
            if (frame_fill == FRAME_WORDS) begin
                frame_fill = -1;
                take_frame($realtime);
            end
        end else if (word[47:40] == MARKER) begin
            frame_words[0] = word;
            frame_fill = 1;
            frame_start_bit = bit_count;
            if (last_frame_start >= 0 && !in_cadence_break($realtime) &&
                !in_phase_move($realtime) && $realtime > compare_from_ps)
                check(!rephased && frame_start_bit - last_frame_start == 16 * PERIOD_WORDS,
                      $sformatf("frame started %0d bits after the one before, not %0d",
                                frame_start_bit - last_frame_start, 16 * PERIOD_WORDS));
            last_frame_start = frame_start_bit;
        end
    endtask

    // ---- Frame format ----------------------------------------------------------
    // CRC-32, polynomial 04C11DB7, all-ones start, no reflection and no final
    // inversion, over words 0 to 9 taken bit 47 first.
    function automatic logic [31:0] frame_crc();
        logic [31:0] crc;
        logic        feedback;
        crc = 32'hFFFFFFFF;
        for (int w = 0; w < 10; w++)
            for (int b = 47; b >= 0; b--) begin
                feedback = crc[31] ^ frame_words[w][b];
                crc = {crc[30:0], 1'b0};
                if (feedback)
                    crc = crc ^ 32'h04C11DB7;
            end
        return crc;
    endfunction

    task automatic check_format(output bit whole);
        logic [47:0] words [FRAME_WORDS];
        logic [71:0] vertex;
        string       problem;
        problem = "";
        foreach (words[w])
            words[w] = frame_words[w];
        if (words[0][11:8] != 4'd1)
            problem = {problem, " version"};
        if (words[0][0] != 1'b0)
            problem = {problem, " header-zero"};
        if (words[0][7:2] > 6'd32)
            problem = {problem, " ncand"};
        if (words[1][2:0] != 3'd0)
            problem = {problem, " met-zero"};
        if (words[2][6:0] != 7'd0)
            problem = {problem, " flags-zero"};
        if (words[0][1] != words[2][25])
            problem = {problem, " ovf-candovf"};
        for (int v = 0; v < 4; v++) begin
            vertex = v[0] ? {words[3 + 3 * (v / 2) + 1][23:0], words[3 + 3 * (v / 2) + 2]}
                          : {words[3 + 3 * (v / 2)], words[3 + 3 * (v / 2) + 1][47:24]};
            if (vertex[1:0] != 2'd0)
                problem = {problem, $sformatf(" vertex%0d", v)};
        end
        if (words[9] != 48'd0)
            problem = {problem, " second-met"};
        if (words[10][15:0] != 16'hF00D)
            problem = {problem, " trailer"};
        if (words[10][47:16] != frame_crc())
            problem = {problem, " crc"};
        whole = problem == "";
        // A frame in flight when a reset cuts the event path may leave broken
        // inside a declared cadence break; it is noted and not compared.
        if (!whole && in_cadence_break($realtime)) begin
            note($sformatf("frame of event %0d cut inside a cadence break:%s", words[0][39:16],
                           problem));
            return;
        end
        check(whole, $sformatf("frame of event %0d breaks the output format:%s",
                               words[0][39:16], problem));
    endtask

    // ---- Comparison with the model ---------------------------------------------
    int      latency_events = 0;
    real     latency_min    = 1.0e12;
    real     latency_max    = -1.0e12;
    real     position_min   = 1.0e12;
    real     position_max   = -1.0e12;

    // The output frame keeps one position against its input frame, so once the
    // first frame is matched, an entry is taken only within half an event
    // period of that position. Event numbers restart after a clk120 reset, and
    // an optional frame from before the reset can carry the same number.
    bit      position_known = 1'b0;
    real     matched_position;

    // A RESYNC that moves the event phase moves the frames after it by the
    // entry's shift, so positions are compared net of it.
    function automatic real frame_position(input int entry, input realtime last_bit_time);
        return last_bit_time - (first_word_ps + expected_input[entry] * 24.0 * crossing_ps)
               - expected_shift[entry];
    endfunction

    function automatic bit in_position(input int entry, input realtime last_bit_time);
        real offset;
        if (!position_known)
            return 1'b1;
        offset = frame_position(entry, last_bit_time) - matched_position;
        return offset < 12.0 * crossing_ps && offset > -12.0 * crossing_ps;
    endfunction

    // The first RESYNC after a clk120 reset closes a period that began at a
    // free phase, and its frame carries the resync flag and no model event.
    // One such frame is taken in each cadence break.
    bit      closing_taken [int];

    function automatic bit closing_frame(input real at);
        foreach (break_from_ps[i])
            if (at >= break_from_ps[i] && at <= break_to_ps[i] && !closing_taken.exists(i) &&
                frame_words[2][27]) begin
                closing_taken[i] = 1'b1;
                return 1'b1;
            end
        return 1'b0;
    endfunction

    task automatic take_frame(input realtime last_bit_time);
        bit          whole;
        int          event_number;
        int          mask;
        int          found;
        bit          agree;
        bit          any_agree;
        bit          labelled;
        int          values;
        int          closest;
        int          base;
        logic [47:0] header;
        real         offset;
        real         other;

        frames_seen++;
        last_frame_time = last_bit_time;
        check_format(whole);
        if (!whole && in_cadence_break(last_bit_time))
            return;
        event_number = int'(frame_words[0][39:16]);
        mask         = int'(frame_words[0][15:12]);

        if (last_bit_time < compare_from_ps)
            return;

        // frames after the last expected one belong to the tail, where the
        // links stop
        if (synchronized && next_expected >= expected_event.size())
            return;

        // find the entry of this event, skipping optional ones
        found = -1;
        for (int q = next_expected; q < expected_event.size() && q < next_expected + 64; q++)
            if (expected_event[q] == event_number && in_position(q, last_bit_time)) begin
                found = q;
                break;
            end
        if (found < 0) begin
            if (synchronized && closing_frame(last_bit_time)) begin
                note($sformatf("frame of event %0d closes the period cut by the RESYNC", event_number));
                return;
            end
            if (synchronized)
                check(1'b0, $sformatf("frame of event %0d not expected here", event_number));
            return;
        end
        synchronized = 1'b1;
        if (!position_known) begin
            position_known   = 1'b1;
            matched_position = frame_position(found, last_bit_time);
        end
        for (int q = next_expected; q < found; q++)
            if (!expected_optional[q])
                check(1'b0, $sformatf("frame %0d (event %0d) not seen", q, expected_event[q]));
        next_expected = found + 1;

        // A frame with two allowed shifts keeps the one it matches
        if (position_tolerance_ps > 0.0) begin
            offset = frame_position(found, last_bit_time) - matched_position;
            other  = offset - (expected_other[found] - expected_shift[found]);
            if (expected_has_other[found] && other <= position_tolerance_ps &&
                other >= -position_tolerance_ps) begin
                note($sformatf("frame of event %0d leaves at its second allowed shift, %0.1f ps",
                               event_number, expected_other[found]));
                offset = other;
                expected_shift[found] = expected_other[found];
            end
            check(offset <= position_tolerance_ps && offset >= -position_tolerance_ps,
                  $sformatf("frame of event %0d leaves %0.1f ps off its expected position",
                            event_number, offset));
        end

        // mask against the injected faults, independent of the model
        check((mask & expected_must[found]) == expected_must[found] &&
              (mask & ~(expected_must[found] | expected_may[found])) == 0,
              $sformatf("event %0d reports link mask %1h, expected %1h with %1h allowed",
                        event_number, mask, expected_must[found], expected_may[found]));

        if (expected_pending[found] || expected_count[found] == 0) begin
            pending++;
            check(1'b0, $sformatf("frame %0d (event %0d): expected words pending, no model output",
                                  found, event_number));
        end else begin
            any_agree = 1'b0;
            values = 0;
            labelled = 1'b0;
            closest = expected_first[found];
            for (int v = 0; v < expected_count[found]; v++) begin
                base = expected_first[found] + v * FRAME_WORDS;
                header = variant_words[base];
                if (header[15:12] == mask)
                    closest = base;
                agree = 1'b1;
                for (int w = 0; w < FRAME_WORDS; w++)
                    if (variant_words[base + w] !== frame_words[w])
                        agree = 1'b0;
                labelled = labelled || variant_values[base / FRAME_WORDS] != 0;
                if (agree)
                    values = values | variant_values[base / FRAME_WORDS];
                any_agree = any_agree || agree;
            end
            agree = any_agree;
            check(agree, $sformatf("frame %0d (event %0d) differs from the model", found,
                                   event_number));
            if (labelled) begin
                expected_values[found] = values;
                check(values != 0,
                      $sformatf("event %0d matches the model with neither setting value",
                                event_number));
            end
            if (!agree && messages <= message_limit)
                for (int w = 0; w < FRAME_WORDS; w++)
                    if (variant_words[closest + w] !== frame_words[w])
                        $display("       word %2d  got %012h  expected %012h", w, frame_words[w],
                                 variant_words[closest + w]);
        end

        if (latency_case)
            measure_latency(found, last_bit_time);
    endtask

    // ---- Latency ---------------------------------------------------------------
    // Measured from the end of the latest trailer at the input pins to the
    // sampling point of the last output bit. The position of the output frame
    // against the event's nominal start must not move at all.
    task automatic measure_latency(input int entry, input realtime last_bit_time);
        real last_input;
        real latency;
        real position;
        int  frame;
        frame = expected_input[entry];
        last_input = trailer_end(0, frame);
        for (int l = 1; l < LINKS; l++)
            if (trailer_end(l, frame) > last_input)
                last_input = trailer_end(l, frame);
        latency  = last_bit_time - last_input;
        position = frame_position(entry, last_bit_time);
        latency_events++;
        if (latency - expected_shift[entry] < latency_min)
            latency_min = latency - expected_shift[entry];
        if (latency - expected_shift[entry] > latency_max)
            latency_max = latency - expected_shift[entry];
        if (position < position_min) position_min = position;
        if (position > position_max) position_max = position;
        check(latency <= latency_limit_ps,
              $sformatf("event %0d latency %0.1f ns exceeds %0.1f ns", expected_event[entry],
                        latency / 1000.0, latency_limit_ps / 1000.0));
    endtask

    task automatic finish_latency();
        if (!latency_case)
            return;
        check(latency_events > 0, "latency case measured no event");
        if (latency_events == 0)
            return;
        $display("latency %0.3f to %0.3f ns (%0.2f to %0.2f crossings) over %0d events",
                 latency_min / 1000.0, latency_max / 1000.0, latency_min / crossing_ps,
                 latency_max / crossing_ps, latency_events);
        $display("output frame end %0.3f to %0.3f ns after the event's nominal start",
                 position_min / 1000.0, position_max / 1000.0);
        check(latency_max - latency_min <= latency_spread_ps,
              $sformatf("latency moves by %0.1f ps, more than the input drift of %0.1f ps",
                        latency_max - latency_min, latency_spread_ps));
        // The PLL model rebuilds its outputs from a measured input period, so
        // its edges wander by a picosecond or two over hundreds of events. Any
        // slip of the frame would be a whole clk240 period (4,158 ps).
        check(position_max - position_min <= 10.0,
              $sformatf("output frame moves by %0.1f ps against the crossing clock",
                        position_max - position_min));
    endtask

    // ---- Setting writes ----------------------------------------------------------
    // Every event uses one value of the setting, a write is in force from one
    // event on, and that event lies in the case's window around the period in
    // which the write's answer left. Events that match neither value are
    // failed in take_frame and skipped here.
    task automatic check_settings();
        int current;
        int next_write;
        int answered [$];
        int late_reported;
        int world;
        int period;
        string label;
        int value;
        int bits;
        if (write_label.size() == 0)
            return;

        foreach (write_label[k]) begin
            answered.push_back(-1);
            foreach (answer_label[a])
                if (answer_label[a] == write_label[k] && a < answer_time.size())
                    answered[k] = period_of(answer_time[a]);
            check(answered[k] >= 0, {"setting write ", write_label[k], " was not answered"});
        end

        current = setting_initial;
        next_write = 0;
        late_reported = -1;
        for (int q = 0; q < expected_event.size(); q++) begin
            if (expected_values[q] <= 0)
                continue;
            world = expected_input[q] - world_origin;
            bits = 0;
            for (int v = 0; v < 32; v++)
                if (expected_values[q][v]) begin
                    value = v;
                    bits++;
                end
            if (bits != 1) begin
                note($sformatf("event %0d matches both setting values", expected_event[q]));
                continue;
            end

            if (value != current && next_write < write_label.size() && answered[next_write] >= 0
                && value == write_new[next_write]) begin
                label  = write_label[next_write];
                period = answered[next_write] - world_origin;
                note($sformatf("write %s answered in period %0d, new value from event %0d (%0d)",
                               label, period, expected_event[q], world - period));
                check(world >= period + switch_first && world <= period + switch_last,
                      $sformatf("write %s answered in period %0d applies from event %0d, not %0d to %0d",
                                label, period, expected_event[q], period + switch_first,
                                period + switch_last));
                current = value;
                next_write++;
            end else if (value != current) begin
                check(1'b0, $sformatf("event %0d uses value %0d while %0d is in force, no write pending",
                                      expected_event[q], value, current));
            end else if (next_write < write_label.size() && answered[next_write] >= 0 &&
                         world > answered[next_write] - world_origin + switch_last &&
                         late_reported != next_write) begin
                check(1'b0, $sformatf("event %0d keeps the old value of write %s, answered in period %0d",
                                      expected_event[q], write_label[next_write],
                                      answered[next_write] - world_origin));
                late_reported = next_write;
            end
        end
        check(next_write == write_label.size(),
              $sformatf("%0d of %0d setting writes were seen to take effect", next_write,
                        write_label.size()));
    endtask

    // ---- Run -------------------------------------------------------------------
    initial begin
        if (!$value$plusargs("case_dir=%s", case_dir))
            case_dir = ".";
        if ($value$plusargs("out_sample_delay_ps=%f", sample_delay_ps)) begin end
        if (sample_delay_ps < 0.0)
            sample_delay_ps = 0.0;
        if ($value$plusargs("message_limit=%d", message_limit)) begin end
        load_settings();
        load_expected();
        load_management();
        half_period_ps = crossing_ps / 12.0;
        if (sample_delay_ps == 0.0)
            sample_delay_ps = half_period_ps / 2.0;
        note($sformatf("case %s from %s, %0d expected frames, end at %0.1f us", case_name,
                       case_dir, expected_event.size(), end_ps / 1.0e6));
        started = 1'b1;

        #(end_ps);
        finish_run();
    end

    // A run that cannot reach its own end is stopped here
    initial begin
        #(1.0);
        wait (started);
        #(end_ps + 200.0e6);
        check(1'b0, "timeout: the run did not finish");
        finish_run();
    end

    task automatic finish_run();
        for (int q = next_expected; q < expected_event.size(); q++)
            if (!expected_optional[q])
                check(1'b0, $sformatf("frame %0d (event %0d) not seen by the end of the run", q,
                                      expected_event[q]));
        check(window_violations == 0,
              $sformatf("%0d output data changes within %0.0f ps of a sampling point",
                        window_violations, window_ps));
        check(frames_seen > 0, "no output frame seen");
        finish_latency();
        if (answer_offset.size() > 0)
            check(answer_time.size() >= answer_offset.size(),
                  $sformatf("%0d of %0d management answers received", answer_time.size(),
                            answer_offset.size()));
        check_settings();
        if (messages > message_limit)
            $display("(%0d further failure messages suppressed)", messages - message_limit);
        $display("case %s: %0d frames received, %0d pending expectations", case_name,
                 frames_seen, pending);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || pending != 0)
            $fatal(1, "case %s failed", case_name);
        $finish;
    endtask

endmodule
