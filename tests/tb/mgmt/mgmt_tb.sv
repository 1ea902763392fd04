// ============================================================================
// mgmt_tb.sv  Management unit testbench over RGMII
// ============================================================================

`timescale 1ps/1fs

module mgmt_tb;

    // ---- Clocks ------------------------------------------------------------------
    // The PHY receive clock runs 250 ppm slow against mac_clk, so the receive
    // FIFO sees a drifting phase.
    logic osc_clk    = 1'b0;
    logic mac_clk    = 1'b0;
    logic rgmii_rxc  = 1'b0;
    logic clk120     = 1'b0;
    logic clk40      = 1'b0;
    logic clk40_run  = 1'b1;

    always #20000 osc_clk   = !osc_clk;
    always #4000  mac_clk   = !mac_clk;
    always #4001  rgmii_rxc = !rgmii_rxc;
    always #4158  clk120    = !clk120;
    always #12475 if (clk40_run || clk40) clk40 = !clk40;

    // ---- Reset sequencer -------------------------------------------------------------
    logic       core_pll_lock = 1'b0;
    logic       top_pll_lock  = 1'b0;
    logic       tb_mac_request = 1'b0;
    logic [9:0] domain_reset_pulse;
    logic       rst_clk120;
    logic       rst_clk80;
    logic       rst_clk240;
    logic       rst_clk40;
    logic [3:0] rst_rx;
    logic       rst_mac;
    logic       rst_phy_rx;
    logic       core_lock_lost;
    logic       top_lock_lost;

    reset_ctrl #(
        .POWER_UP_CYCLES (16),
        .PULSE_CYCLES    (16)
    ) sequencer (
        .osc_clk        (osc_clk),
        .core_pll_lock  (core_pll_lock),
        .top_pll_lock   (top_pll_lock),
        .request_clk120 (domain_reset_pulse[0]),
        .request_clk80  (domain_reset_pulse[1]),
        .request_clk240 (domain_reset_pulse[2]),
        .request_clk40  (domain_reset_pulse[3]),
        .request_rx     (domain_reset_pulse[7:4]),
        .request_mac    (domain_reset_pulse[8] || tb_mac_request),
        .request_phy_rx (domain_reset_pulse[9]),
        .rst_clk120     (rst_clk120),
        .rst_clk80      (rst_clk80),
        .rst_clk240     (rst_clk240),
        .rst_clk40      (rst_clk40),
        .rst_rx         (rst_rx),
        .rst_mac        (rst_mac),
        .rst_phy_rx     (rst_phy_rx),
        .core_lock_lost (core_lock_lost),
        .top_lock_lost  (top_lock_lost)
    );

    // ---- Device under test -----------------------------------------------------------
    logic        rgmii_rx_ctl = 1'b0;
    logic [3:0]  rgmii_rxd    = 4'h0;
    logic        rgmii_txc;
    logic        rgmii_tx_ctl;
    logic [3:0]  rgmii_txd;
    logic        phy_reset_n;
    logic        mdc;
    tri1         mdio;
    logic        flash_cs_n;
    logic        flash_mosi;
    logic        flash_miso;
    logic        flash_wp_n;
    logic        flash_hold_n;
    logic        event_release = 1'b0;
    logic [6:0]  resync_offset;
    logic [3:0]  link_enable;
    logic [3:0]  link_realign;
    logic [7:0]  unmask_frames;
    logic [31:0] cand_cuts;
    logic [31:0] prompt_cuts;
    logic [9:0]  prompt_z0_max;
    logic [31:0] engine_settings;
    logic        count_event = 1'b0;
    logic        frame_skip  = 1'b0;
    logic        frame_late  = 1'b0;
    logic        spy_word_load  = 1'b0;
    logic [47:0] spy_word_data  = 48'h0;
    logic        spy_frame_busy = 1'b0;

    mgmt_top #(
        .PHY_RESET_LOG2 (4)
    ) dut (
        .osc_clk                  (osc_clk),
        .osc_reset_request        (1'b0),
        .mac_clk                  (mac_clk),
        .mac_reset_request        (rst_mac),
        .phy_rx_reset_request     (rst_phy_rx),
        .clk120                   (clk120),
        .clk120_reset_request     (rst_clk120),
        .clk40                    (clk40),
        .clk40_reset_request      (rst_clk40),
        .core_pll_lock            (core_pll_lock),
        .top_pll_lock             (top_pll_lock),
        .core_lock_lost           (core_lock_lost),
        .top_lock_lost            (top_lock_lost),
        .domains_in_reset         ({rst_phy_rx, rst_mac, rst_rx, rst_clk40, rst_clk240, rst_clk80, rst_clk120}),
        .domain_reset_pulse       (domain_reset_pulse),
        .rgmii_rxc                (rgmii_rxc),
        .rgmii_rx_ctl             (rgmii_rx_ctl),
        .rgmii_rxd                (rgmii_rxd),
        .rgmii_txc                (rgmii_txc),
        .rgmii_tx_ctl             (rgmii_tx_ctl),
        .rgmii_txd                (rgmii_txd),
        .phy_reset_n              (phy_reset_n),
        .mdc                      (mdc),
        .mdio                     (mdio),
        .flash_cs_n               (flash_cs_n),
        .flash_mosi               (flash_mosi),
        .flash_miso               (flash_miso),
        .flash_wp_n               (flash_wp_n),
        .flash_hold_n             (flash_hold_n),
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
        .count_crc_error          (4'h0),
        .count_align_loss         (4'h0),
        .count_clock_loss         (4'h0),
        .count_window_miss        (4'h0),
        .count_event_mismatch     (4'h0),
        .count_bc0_error          (1'b0),
        .count_unknown_command    (1'b0),
        .count_candidate_overflow (1'b0),
        .count_grid_invalid       (1'b0),
        .count_frame_skip         (frame_skip),
        .count_frame_late         (frame_late),
        .vote_drop_valid          (1'b0),
        .vote_drop_count          (8'h0)
    );

    // ---- PHY and flash ---------------------------------------------------------------
    // CCLK has no port, so SCK is taken from the net that the USRMCLK model
    // exposes for probing.
    logic pins_armed = 1'b0;
    wire  flash_sck  = dut.flash_clock_cell.cclk_driver.cclk;

    mdio_phy_model phy (
        .mdc   (mdc),
        .mdio  (mdio),
        .armed (pins_armed)
    );

    spi_flash_model flash (
        .sck   (flash_sck),
        .cs_n  (flash_cs_n),
        .mosi  (flash_mosi),
        .miso  (flash_miso),
        .armed (pins_armed)
    );

    // ---- Cases -------------------------------------------------------------------------
    logic [7:0]  rx_bytes     [16384];
    logic [7:0]  expect_bytes [16384];
    logic [47:0] spy_words    [64];
    logic [31:0] mdio_expect  [64];
    logic [7:0]  spi_expect   [1024];
    int          errors = 0;

    function automatic logic [31:0] crc_residue(input logic [7:0] frame [$]);
        logic [31:0] crc = '1;
        foreach (frame[i])
            for (int b = 0; b < 8; b++)
                crc = (crc >> 1) ^ ((crc[0] ^ frame[i][b]) ? 32'hEDB8_8320 : 32'h0);
        return crc;
    endfunction

    // ---- RGMII receive drive -----------------------------------------------------------
    // Data moves a quarter period after each RXC edge, so each edge samples
    // the middle of its nibble as with a PHY that adds the RXC delay.
    task automatic drive_byte(input logic [7:0] value, input logic dv);
        @(posedge rgmii_rxc);
        #2000;
        rgmii_rxd    = value[7:4];
        rgmii_rx_ctl = dv;
        @(negedge rgmii_rxc);
        #2000;
    endtask

    // rx_driven counts the bytes after the SFD whose drive has begun, and is -1
    // while no frame is on the wire.
    int rx_driven = -1;

    task automatic send_frame(input int offset, input int length);
        @(negedge rgmii_rxc);
        #2000;
        for (int i = 0; i < 8 + length; i++) begin
            logic [7:0] value;
            value        = i < 7 ? 8'h55 : i == 7 ? 8'hD5 : rx_bytes[offset + i - 8];
            rx_driven    = i < 8 ? 0 : i - 7;
            rgmii_rxd    = value[3:0];
            rgmii_rx_ctl = 1'b1;
            drive_byte(value, 1'b1);
        end
        rx_driven    = -1;
        rgmii_rxd    = 4'h0;
        rgmii_rx_ctl = 1'b0;
        repeat (12) @(posedge rgmii_rxc);
    endtask

    // ---- Output frame drive ---------------------------------------------------------------
    // Same cycles as the event builder: frame_busy from S + 1, word w loaded on
    // S + 3 + 4w, and the last load in the first cycle with frame_busy low. Inputs
    // move 1 ns after the clk120 edge, as from a register.
    task automatic clk120_cycles(input int count);
        repeat (count) @(posedge clk120);
        #1000;
    endtask

    task automatic drive_spy_frame(input int index);
        clk120_cycles(1);
        spy_frame_busy = 1'b1;
        for (int w = 0; w < 11; w++) begin
            clk120_cycles(w == 0 ? 2 : 3);
            spy_word_load = 1'b1;
            spy_word_data = spy_words[11 * index + w];
            if (w == 10)
                spy_frame_busy = 1'b0;
            clk120_cycles(1);
            spy_word_load = 1'b0;
        end
        clk120_cycles(28);
    endtask

    // ---- RGMII transmit monitor ---------------------------------------------------------
    logic [7:0] tx_frames [$][$];
    logic [7:0] tx_current [$];
    logic       tx_in_frame = 1'b0;

    always @(posedge mac_clk) begin
        logic [3:0] low;
        logic       enable;
        #1000;
        low    = rgmii_txd;
        enable = rgmii_tx_ctl;
        @(negedge mac_clk);
        #1000;
        if (enable !== rgmii_tx_ctl) begin
            $display("ERROR: TX_CTL differs between the edges of one cycle");
            errors++;
        end
        if (enable) begin
            tx_current.push_back({rgmii_txd, low});
            tx_in_frame = 1'b1;
        end else if (tx_in_frame) begin
            tx_frames.push_back(tx_current);
            tx_current  = {};
            tx_in_frame = 1'b0;
        end
    end

    task automatic check_frame(input int offset, input int length, input string note);
        logic [7:0] frame [$];
        logic [7:0] body [$];
        logic [31:0] sum;
        int wait_cycles = 0;
        int differences = 0;

        while (tx_frames.size() == 0 && wait_cycles < 20000) begin
            @(posedge mac_clk);
            wait_cycles++;
        end
        if (tx_frames.size() == 0) begin
            $display("ERROR: %s: no frame transmitted", note);
            errors++;
            return;
        end
        frame = tx_frames.pop_front();

        for (int i = 0; i < 8; i++)
            if (frame[i] !== (i < 7 ? 8'h55 : 8'hD5)) begin
                $display("ERROR: %s: preamble byte %0d is %02x", note, i, frame[i]);
                errors++;
            end
        body = frame[8:$];

        if (body.size() != length) begin
            $display("ERROR: %s: frame of %0d bytes, expected %0d", note, body.size(), length);
            errors++;
        end
        for (int i = 0; i < length && i < body.size(); i++)
            if (body[i] !== expect_bytes[offset + i]) begin
                $display("ERROR: %s: byte %0d is %02x, expected %02x", note, i, body[i],
                         expect_bytes[offset + i]);
                errors++;
                differences++;
            end

        // Answer fields of a register protocol frame that differs
        if (differences != 0 && body.size() >= 58 && length >= 58 && body[23] == 8'd17)
            $display("%s: answer status %02x session %02x%02x data %02x%02x%02x%02x, %s",
                     note, body[43], body[44], body[45], body[54], body[55], body[56], body[57],
                     $sformatf("expected %02x %02x%02x %02x%02x%02x%02x",
                               expect_bytes[offset + 43], expect_bytes[offset + 44],
                               expect_bytes[offset + 45], expect_bytes[offset + 54],
                               expect_bytes[offset + 55], expect_bytes[offset + 56],
                               expect_bytes[offset + 57]));

        if (crc_residue(body) != 32'hDEBB_20E3) begin
            $display("ERROR: %s: bad FCS", note);
            errors++;
        end
        if (body.size() >= 34 && body[12] == 8'h08 && body[13] == 8'h00) begin
            sum = 0;
            for (int i = 14; i < 34; i += 2)
                sum += {body[i], body[i + 1]};
            while (sum > 32'hFFFF)
                sum = (sum & 32'hFFFF) + (sum >> 16);
            if (sum != 32'hFFFF) begin
                $display("ERROR: %s: bad IP header checksum", note);
                errors++;
            end
        end
    endtask

    // ---- MDIO frame and flash selection checks ------------------------------------------
    task automatic compare_field(input string note, input string field, input int value,
                                 input int expected);
        if (value != expected) begin
            $display("ERROR: %s: %s %0h, expected %0h", note, field, value, expected);
            errors++;
        end
    endtask

    task automatic check_mdio_frame(input int index, input string note);
        logic [31:0] frame;
        logic [31:0] expected;
        int wait_cycles = 0;

        while (phy.frames.size() == 0 && wait_cycles < 6000) begin
            @(posedge mac_clk);
            wait_cycles++;
        end
        if (phy.frames.size() == 0) begin
            $display("ERROR: %s: no MDIO frame", note);
            errors++;
            return;
        end
        frame    = phy.frames.pop_front();
        expected = mdio_expect[index];

        compare_field(note, "start",            int'(frame[31:30]), int'(expected[31:30]));
        compare_field(note, "operation",        int'(frame[29:28]), int'(expected[29:28]));
        compare_field(note, "PHY address",      int'(frame[27:23]), int'(expected[27:23]));
        compare_field(note, "register address", int'(frame[22:18]), int'(expected[22:18]));
        compare_field(note, "turnaround",       int'(frame[17:16]), int'(expected[17:16]));
        compare_field(note, "data",             int'(frame[15:0]),  int'(expected[15:0]));
    endtask

    // Each selection in spi_expect starts with the count of bytes that the master
    // sends (opcode, address, write data), followed by those bytes.
    task automatic check_spi_selection(input int offset, input int clocked, input string note);
        logic [7:0] selection [$];
        int sent;
        int wait_cycles = 0;

        while (flash.selections.size() == 0 && wait_cycles < 2000) begin
            @(posedge mac_clk);
            wait_cycles++;
        end
        if (flash.selections.size() == 0) begin
            $display("ERROR: %s: flash not deselected", note);
            errors++;
            return;
        end
        selection = flash.selections.pop_front();
        sent      = int'(spi_expect[offset]);

        if (selection.size() != clocked) begin
            $display("ERROR: %s: %0d bytes clocked, expected %0d", note, selection.size(), clocked);
            errors++;
        end
        for (int i = 0; i < sent && i < selection.size(); i++) begin
            string field;
            field = i == 0 ? "opcode" : i < 4 ? $sformatf("address byte %0d", i)
                                              : $sformatf("data byte %0d", i - 4);
            compare_field(note, field, int'(selection[i]), int'(spi_expect[offset + 1 + i]));
        end
    endtask

    // ---- Reset watch ---------------------------------------------------------------------
    int mac_resets = 0;

    always @(posedge rst_mac)
        mac_resets++;

    task automatic wait_mac_running();
        while (rst_mac) @(posedge mac_clk);
        repeat (64) @(posedge mac_clk);
    endtask

    // ---- Receive reset watch ---------------------------------------------------------------
    // rx_taken counts the bytes of the open frame that the stack has taken on
    // mac_clk, read on the nets between the MAC and the stack because no port
    // shows them. It is sampled at the falling edge, so a byte counts from the
    // cycle in which it is offered and taken.
    int rx_taken       = 0;
    int phy_rx_resets  = 0;
    int cut_driven     = -1;
    int cut_taken      = -1;

    always @(negedge mac_clk)
        if (rst_mac)
            rx_taken = 0;
        else if (dut.core.rx_valid && dut.core.rx_take)
            rx_taken = dut.core.rx_end ? 0 : rx_taken + 1;

    always @(posedge rst_phy_rx) begin
        phy_rx_resets++;
        cut_driven = rx_driven;
        cut_taken  = rx_taken;
    end

    task automatic check_cut(input int resets_before, input int length, input int least_taken,
                             input string note);
        if (phy_rx_resets != resets_before + 1) begin
            $display("ERROR: %s: %0d phy_rx_clk resets during the frame, expected 1", note,
                     phy_rx_resets - resets_before);
            errors++;
        end else if (cut_driven < 1 || cut_driven >= length) begin
            $display("ERROR: %s: phy_rx_clk reset outside the frame (%0d of %0d bytes driven)",
                     note, cut_driven, length);
            errors++;
        end else if (cut_taken < least_taken) begin
            $display("ERROR: %s: phy_rx_clk reset after %0d bytes taken on mac_clk, %s", note,
                     cut_taken, $sformatf("expected %0d or more", least_taken));
            errors++;
        end else
            $display("%s: phy_rx_clk reset with %0d of %0d bytes driven, %0d taken on mac_clk",
                     note, cut_driven, length, cut_taken);
    endtask

    // ---- Steps ---------------------------------------------------------------------------
    initial begin
        string cases;
        string operation;
        string note;
        int    first;
        int    second;
        int    file;
        int    resets_before;
        int    spy_during_frame = -1;
        int    spy_during_bytes = 0;
        int    cut_least_taken  = -1;
        int    cut_resets_before;
        string line;

        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases/mgmt";
        $readmemh({cases, "/rx.hex"}, rx_bytes);
        $readmemh({cases, "/expect.hex"}, expect_bytes);
        phy.load({cases, "/phy.hex"});
        flash.load({cases, "/flash.hex"});
        file = $fopen({cases, "/mdio.hex"}, "r");
        if (file != 0) begin
            $fclose(file);
            $readmemh({cases, "/mdio.hex"}, mdio_expect);
            $readmemh({cases, "/spi.hex"}, spi_expect);
        end
        file = $fopen({cases, "/spy.hex"}, "r");
        if (file != 0) begin
            $fclose(file);
            $readmemh({cases, "/spy.hex"}, spy_words);
        end
        file = $fopen({cases, "/steps.txt"}, "r");
        if (file == 0) begin
            $display("ERROR: no steps file in %s", cases);
            $fatal(1);
        end

        #100000;
        core_pll_lock = 1'b1;
        top_pll_lock  = 1'b1;
        #3000000;
        wait_mac_running();
        pins_armed = 1'b1;

        while ($fgets(line, file) != 0) begin
            if (line.substr(0, 1) == "//")
                continue;
            if ($sscanf(line, "%s %d %d %s", operation, first, second, note) != 4) begin
                $display("ERROR: unreadable step: %s", line);
                errors++;
                break;
            end
            $display("%0t: %s %s", $realtime, operation, note);
            case (operation)
                // A spy_during frame starts its given byte count before the end
                // of the next request frame.
                "send":
                    if (cut_least_taken >= 0) begin
                        cut_resets_before = phy_rx_resets;
                        send_frame(first, second);
                        check_cut(cut_resets_before, second, cut_least_taken, note);
                        cut_least_taken = -1;
                    end else if (spy_during_frame < 0)
                        send_frame(first, second);
                    else begin
                        fork
                            send_frame(first, second);
                            begin
                                repeat (8 + second - spy_during_bytes) @(posedge rgmii_rxc);
                                drive_spy_frame(spy_during_frame);
                            end
                        join
                        spy_during_frame = -1;
                    end
                "spy_frame":
                    drive_spy_frame(first);
                "spy_during": begin
                    spy_during_frame = first;
                    spy_during_bytes = second;
                end
                // The phy_rx_clk reset must assert while the next frame is on the
                // wire, after the stack has taken the given number of its bytes.
                "rx_reset_during":
                    cut_least_taken = first;
                "expect":
                    check_frame(first, second, note);
                "quiet": begin
                    repeat (first) @(posedge mac_clk);
                    if (tx_frames.size() != 0 || tx_in_frame) begin
                        $display("ERROR: %s: unexpected frame", note);
                        errors++;
                        tx_frames = {};
                    end
                end
                "check_link_enable": begin
                    repeat (100) @(posedge clk120);
                    if (link_enable !== 4'(first)) begin
                        $display("ERROR: %s: link_enable %0d, expected %0d", note, link_enable, first);
                        errors++;
                    end
                end
                "release": begin
                    @(posedge clk120);
                    event_release = 1'b1;
                    @(posedge clk120);
                    event_release = 1'b0;
                end
                "count_events":
                    repeat (first) begin
                        @(posedge clk120);
                        count_event = 1'b1;
                        @(posedge clk120);
                        count_event = 1'b0;
                        repeat (20) @(posedge clk120);
                    end
                // Both sources of FRAMES_LOST pulse in one cycle and must count twice
                "count_frames_lost":
                    repeat (first) begin
                        @(posedge clk120);
                        frame_skip = 1'b1;
                        frame_late = 1'b1;
                        @(posedge clk120);
                        frame_skip = 1'b0;
                        frame_late = 1'b0;
                        repeat (20) @(posedge clk120);
                    end
                "clk40_stop": begin
                    clk40_run = 1'b0;
                    repeat (50) @(posedge mac_clk);
                end
                "clk40_start": begin
                    clk40_run = 1'b1;
                    repeat (50) @(posedge mac_clk);
                end
                "mac_reset": begin
                    resets_before = mac_resets;
                    @(posedge osc_clk);
                    tb_mac_request = 1'b1;
                    @(posedge osc_clk);
                    tb_mac_request = 1'b0;
                    while (mac_resets == resets_before) @(posedge osc_clk);
                    wait_mac_running();
                end
                "check_mac_reset": begin
                    repeat (6000) begin
                        if (mac_resets != resets_before) break;
                        @(posedge mac_clk);
                    end
                    if (mac_resets == resets_before) begin
                        $display("ERROR: %s: mac_clk was not reset", note);
                        errors++;
                    end
                    wait_mac_running();
                end
                "mdio_frame":
                    check_mdio_frame(first, note);
                "spi_selection":
                    check_spi_selection(first, second, note);
                "end": ;
                default: begin
                    $display("ERROR: unknown step %s", operation);
                    errors++;
                end
            endcase
            if (operation == "send")
                resets_before = mac_resets;
            if (operation == "end")
                break;
        end

        repeat (2000) @(posedge mac_clk);
        if (tx_frames.size() != 0) begin
            $display("ERROR: %0d frames left over", tx_frames.size());
            errors++;
        end
        if (operation != "end") begin
            $display("ERROR: steps file ended without its end line");
            errors++;
        end
        if (phy.frames.size() != 0 || phy.bits != 0) begin
            $display("ERROR: MDIO frames left over");
            errors++;
        end
        if (flash.selections.size() != 0 || !flash_cs_n) begin
            $display("ERROR: flash selections left over");
            errors++;
        end
        errors += phy.errors + flash.errors;

        if (errors != 0) begin
            $display("FAIL: %0d errors", errors);
            $fatal(1);
        end
        $display("PASS: management unit, every step of %s", cases);
        $finish;
    end

    initial begin
        #500000000;
        $display("FAIL: time-out");
        $fatal(1);
    end

endmodule
