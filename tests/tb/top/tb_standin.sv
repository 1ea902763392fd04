// ============================================================================
// tb_standin.sv  Pin-compatible stand-in that replays expected frames
// ============================================================================

`timescale 1ps/1fs

// Checks the testbench, not the design. It takes the RESYNC from the command
// stream and sends the first variant of every expected frame a fixed number
// of event periods later, with the forwarded clock edge aligned like the board.
// Management answers of the case leave at their nominal times, taken from
// another file with +standin_answers.
module tb_standin (
    input  logic [5:0] link0_data_p,
    input  logic       link0_clk_p,
    input  logic [5:0] link1_data_p,
    input  logic       link1_clk_p,
    input  logic [5:0] link2_data_p,
    input  logic       link2_clk_p,
    input  logic [5:0] link3_data_p,
    input  logic       link3_clk_p,

    input  logic       ttc_clk_p,
    input  logic       ttc_cmd_p,

    output logic [2:0] out_data_p,
    output logic       out_clk_p,

    input  logic       rgmii_rxc,
    input  logic       rgmii_rx_ctl,
    input  logic [3:0] rgmii_rxd,
    output logic       rgmii_txc,
    output logic       rgmii_tx_ctl,
    output logic [3:0] rgmii_txd,
    output logic       mdc,
    inout  wire        mdio,
    output logic       phy_reset_n,
    input  logic       phy_int_n,

    input  logic       osc_clk,
    output logic [3:0] led,

    output logic       flash_cs_n,
    output logic       flash_mosi,
    input  logic       flash_miso,
    output logic       flash_wp_n,
    output logic       flash_hold_n
);

    localparam int          LATENCY_PERIODS = 4;
    localparam logic [15:0] IDLE            = 16'hF628;

    assign {mdc, phy_reset_n} = '0;
    assign {led, flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n} = '0;

    // ---- Clocks ----------------------------------------------------------------
    logic       clk120, clk80, clk40, clk240, core_locked, mac_clk, mac_locked;
    logic [3:0] power_count = '0;

    always @(posedge osc_clk)
        if (power_count != 4'hF)
            power_count <= power_count + 4'd1;

    clocks clock_gen (
        .ttc_clk        (ttc_clk_p),
        .core_pll_reset (power_count != 4'hF),
        .clk120         (clk120),
        .clk80          (clk80),
        .clk40          (clk40),
        .clk240         (clk240),
        .core_locked    (core_locked),
        .osc_clk        (osc_clk),
        .mac_clk        (mac_clk),
        .mac_locked     (mac_locked)
    );

    // ---- Expected frames -------------------------------------------------------
    logic [47:0] frames [$];
    int          dropped = -1;
    int          shifted = -1;

    initial begin
        string       directory;
        string       line;
        string       keyword;
        int          handle;
        logic [47:0] word [11];
        bit          first_variant;
        string       file_name;

        if (!$value$plusargs("case_dir=%s", directory))
            directory = ".";
        if ($value$plusargs("standin_drop=%d", dropped)) begin end
        if ($value$plusargs("standin_shift_from=%d", shifted)) begin end
        if (!$value$plusargs("standin_expected=%s", file_name))
            file_name = {directory, "/expected.txt"};
        handle = $fopen(file_name, "r");
        first_variant = 1'b0;
        if (handle != 0) begin
            while (!$feof(handle)) begin
                if ($fgets(line, handle) > 0 && line.substr(0, 0) != "#") begin
                    void'($sscanf(line, "%s", keyword));
                    if (keyword == "frame")
                        first_variant = 1'b1;
                    else if (keyword == "variant" && first_variant) begin
                        void'($sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h %h", keyword,
                                      word[0], word[1], word[2], word[3], word[4], word[5],
                                      word[6], word[7], word[8], word[9], word[10]));
                        foreach (word[w])
                            frames.push_back(word[w]);
                        first_variant = 1'b0;
                    end
                end
            end
            $fclose(handle);
        end
    end

    // ---- Command stream (clk120) -----------------------------------------------
    // Three samples a crossing. The first low sample after a long high run
    // opens a start bit, and each bit is taken on its middle sample.
    int   high_run   = 0;
    int   bit_sample = -1;
    int   code       = 0;
    logic resynced   = 1'b0;
    int   phase      = 0;
    int   period     = 0;

    always @(posedge clk120) begin
        if (!core_locked) begin
            high_run   <= 0;
            bit_sample <= -1;
        end else if (bit_sample < 0) begin
            if (ttc_cmd_p)
                high_run <= high_run + 1;
            else if (high_run >= 24) begin
                bit_sample <= 1;
                code       <= 0;
            end
        end else begin
            bit_sample <= bit_sample + 1;
            if (bit_sample % 3 == 1 && bit_sample > 1)
                code <= {code[5:0], ttc_cmd_p};
            if (bit_sample == 22) begin
                bit_sample <= -1;
                high_run   <= 0;
                if ({code[5:0], ttc_cmd_p} == 7'h02) begin
                    resynced <= 1'b1;
                    phase    <= 0;
                    period   <= 0;
                end
            end
        end

        if (resynced && !(bit_sample == 22 && {code[5:0], ttc_cmd_p} == 7'h02)) begin
            phase <= phase == 71 ? 0 : phase + 1;
            if (phase == 71)
                period <= period + 1;
        end
    end

    // ---- Output lanes (clk240) ---------------------------------------------------
    // A period is 144 clk240 cycles of two bits. Entry k of the expected file
    // leaves in period k + LATENCY_PERIODS after the RESYNC.
    logic [5:0]  tx_bits = '0;
    int          out_cycle = 0;
    int          out_entry = -1;

    // +standin_shift_from=n sends frame n and every later one a clk120 cycle
    // late, after the first four bits of an idle word.
    int          stall = 0;

    always @(posedge clk240) begin
        logic [47:0] word;
        int          bit_index;

        out_cycle <= out_cycle == 143 ? 0 : out_cycle + 1;
        if (out_entry < 0 && resynced && phase == 71 && period == LATENCY_PERIODS - 1) begin
            out_cycle <= 0;
            out_entry <= 0;
        end else if (out_entry >= 0 && out_cycle == 143) begin
            out_entry <= out_entry + 1;
            if (out_entry + 1 == shifted)
                stall <= 2;
        end
        if (stall > 0) begin
            out_cycle <= out_cycle;
            stall     <= stall - 1;
        end

        word = {3{IDLE}};
        bit_index = 15 - 2 * (out_cycle % 8);
        if (stall > 0)
            bit_index = 15 - 2 * (2 - stall);
        if (stall == 0 && out_entry >= 0 && out_cycle / 8 < 11 && out_entry != dropped &&
            11 * out_entry + out_cycle / 8 < frames.size())
            word = frames[11 * out_entry + out_cycle / 8];
        for (int lane = 0; lane < 3; lane++) begin
            tx_bits[2 * lane]     <= word[16 * lane + bit_index];
            tx_bits[2 * lane + 1] <= word[16 * lane + bit_index - 1];
        end
    end

    logic edge_clock;

    out_link_phy #(
        .LANES (3)
    ) out_phy (
        .clk240    (clk240),
        .phy_reset (!core_locked),
        .tx_bits   (tx_bits),
        .data_pad  (out_data_p),
        .clk_pad   (edge_clock)
    );

    assign out_clk_p = edge_clock;

    // ---- Management answers -------------------------------------------------------
    // TXC runs from the management clock and the nibbles change on its edges.
    logic [7:0] answer_bytes [$];
    real        answer_at     [$];
    int         answer_offset [$];
    int         answer_length [$];

    initial begin
        string      directory;
        string      line;
        string      keyword;
        string      label;
        string      file_name;
        int         handle;
        int         offset;
        int         length;
        real        at;
        logic [7:0] value;

        rgmii_txc    = 1'b0;
        rgmii_tx_ctl = 1'b0;
        rgmii_txd    = 4'h0;
        if (!$value$plusargs("case_dir=%s", directory))
            directory = ".";
        handle = $fopen({directory, "/case.txt"}, "r");
        while (handle != 0 && !$feof(handle))
            if ($fgets(line, handle) > 0 && line.substr(0, 0) != "#") begin
                void'($sscanf(line, "%s", keyword));
                if (keyword == "answer" &&
                    $sscanf(line, "%s %d %d %s %f", keyword, offset, length, label, at) == 5) begin
                    answer_offset.push_back(offset);
                    answer_length.push_back(length);
                    answer_at.push_back(at);
                end
            end
        if (handle != 0)
            $fclose(handle);
        handle = 0;
        if (!$value$plusargs("standin_answers=%s", file_name))
            file_name = {directory, "/rgmii_tx.hex"};
        if (answer_at.size() > 0)
            handle = $fopen(file_name, "r");
        while (handle != 0 && !$feof(handle))
            if ($fgets(line, handle) > 0 && line.substr(0, 0) != "#" &&
                $sscanf(line, "%h", value) == 1)
                answer_bytes.push_back(value);
        if (handle != 0)
            $fclose(handle);
    end

    always #4000 rgmii_txc = !rgmii_txc;

    initial begin
        logic [7:0] value;
        #1;
        foreach (answer_at[a]) begin
            if (answer_at[a] > $realtime)
                #(answer_at[a] - $realtime);
            @(posedge rgmii_txc);
            for (int i = 0; i < 8 + answer_length[a]; i++) begin
                value = i < 7 ? 8'h55 : i == 7 ? 8'hD5 : answer_bytes[answer_offset[a] + i - 8];
                rgmii_tx_ctl = 1'b1;
                rgmii_txd    = value[3:0];
                @(negedge rgmii_txc);
                rgmii_txd = value[7:4];
                @(posedge rgmii_txc);
            end
            rgmii_tx_ctl = 1'b0;
            rgmii_txd    = 4'h0;
        end
    end

endmodule
