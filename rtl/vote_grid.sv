// ============================================================================
// vote_grid.sv  Sixteen grid banks, sweep status and report collection
// ============================================================================

module vote_grid #(
    parameter bit COUNT_FIRST = 1'b0
) (
    input  logic                 clk80,
    input  logic                 rst80,

    input  logic [15:0]          entry_empty,
    output logic [15:0]          entry_read,
    input  logic [15:0][29:0]    entry_data,

    output logic                 grid_ready,

    output logic [15:0]          bank_report_valid,
    output logic                 report_valid,
    output logic [1:0]           report_copy,
    output logic [63:0][32:0]    report,

    input  logic                 read_valid,
    input  logic [1:0]           read_copy,
    input  logic [6:0]           read_column,
    input  logic [6:0]           read_gridrow,
    output logic                 read_data_valid,
    output logic [8:0][17:0]     read_bins,

    input  logic                 release_valid,
    input  logic [1:0]           release_copy,

    output logic                 hold_error
);

    // ---- Neighbourhood address per bank ---------------------------------------
    // Each bank holds exactly one bin of a 3 x 3 neighbourhood or none. Bank
    // column 0 reads the next word when the seed column ends in 3, bank
    // column 3 the previous word when it ends in 0, and the other two always
    // read the seed's own word. Rows work the same way.
    logic [4:0]       column_up;
    logic [4:0]       column_down;
    logic [4:0]       gridrow_up;
    logic [4:0]       gridrow_down;
    logic [15:0][9:0] bank_address;
    logic [15:0][9:0] bank_address_q;
    logic [1:0]       bank_copy_q;
    logic [3:0]       seed_residue_q [2];
    logic [3:0]       seed_edge_q    [2];
    logic [2:0][1:0]  offset_gridrow;
    logic [2:0][1:0]  offset_column;
    logic [8:0]       offset_inside;
    logic [2:0][1:0]  offset_gridrow_q;
    logic [2:0][1:0]  offset_column_q;
    logic [8:0]       offset_inside_q;
    logic [2:0]       read_valid_q;

    always_comb begin
        column_up    = read_column[6:2] + 5'(read_column[1:0] == 2'd3);
        column_down  = read_column[6:2] - 5'(read_column[1:0] == 2'd0);
        gridrow_up   = read_gridrow[6:2] + 5'(read_gridrow[1:0] == 2'd3);
        gridrow_down = read_gridrow[6:2] - 5'(read_gridrow[1:0] == 2'd0);

        for (int b = 0; b < 16; b++) begin
            logic [4:0] column_word;
            logic [4:0] gridrow_word;
            case (b % 4)
                0:       column_word = column_up;
                3:       column_word = column_down;
                default: column_word = read_column[6:2];
            endcase
            case (b / 4)
                0:       gridrow_word = gridrow_up;
                3:       gridrow_word = gridrow_down;
                default: gridrow_word = read_gridrow[6:2];
            endcase
            bank_address[b] = {gridrow_word, column_word};
        end

        // Offsets from the seed's residues and grid edges, two cycles late
        for (int d = 0; d < 3; d++) begin
            offset_column[d]  = seed_residue_q[1][1:0] + 2'(d) - 2'd1;
            offset_gridrow[d] = seed_residue_q[1][3:2] + 2'(d) - 2'd1;
        end

        for (int dy = 0; dy < 3; dy++)
            for (int dx = 0; dx < 3; dx++)
                offset_inside[3*dy+dx] = !(dx == 0 && seed_edge_q[1][0]) &&
                                         !(dx == 2 && seed_edge_q[1][1]) &&
                                         !(dy == 0 && seed_edge_q[1][2]) &&
                                         !(dy == 2 && seed_edge_q[1][3]);
    end

    // The seed's residues and edge flags travel in place of the nine decoded
    // offsets, which are formed only for the last stage.
    always_ff @(posedge clk80) begin
        bank_address_q    <= bank_address;
        bank_copy_q       <= read_copy;
        seed_residue_q[0] <= {read_gridrow[1:0], read_column[1:0]};
        seed_edge_q[0]    <= {read_gridrow == 7'd127, read_gridrow == 7'd0,
                              read_column == 7'd127, read_column == 7'd0};
        seed_residue_q[1] <= seed_residue_q[0];
        seed_edge_q[1]    <= seed_edge_q[0];
        offset_gridrow_q  <= offset_gridrow;
        offset_column_q   <= offset_column;
        offset_inside_q   <= offset_inside;
    end

    always_ff @(posedge clk80 or posedge rst80) begin
        if (rst80) read_valid_q <= '0;
        else       read_valid_q <= {read_valid_q[1:0], read_valid};
    end

    // ---- Banks -----------------------------------------------------------------
    logic [15:0]        swept;
    logic [15:0][17:0]  bank_read_data;
    logic [15:0]        bank_hold_error;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0][1:0]   bank_report_copy;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0][115:0] bank_report;

    for (genvar b = 0; b < 16; b++) begin : g_bank
        grid_bank #(
            .COUNT_FIRST (COUNT_FIRST)
        ) bank (
            .clk           (clk80),
            .rst           (rst80),
            .entry_empty   (entry_empty[b]),
            .entry_read    (entry_read[b]),
            .entry_data    (entry_data[b]),
            .swept         (swept[b]),
            .read_copy     (bank_copy_q),
            .read_address  (bank_address_q[b]),
            .read_data     (bank_read_data[b]),
            .release_valid (release_valid),
            .release_copy  (release_copy),
            .report_valid  (bank_report_valid[b]),
            .report_copy   (bank_report_copy[b]),
            .report        (bank_report[b]),
            .hold_error    (bank_hold_error[b])
        );

        for (genvar k = 0; k < 4; k++) begin : g_report
            logic [28:0] item;
            assign item = bank_report[b][116-29*k-1 -: 29];
            // An empty slot of a bank report is all zeros, so only the bank's own
            // residue bits need the valid gate.
            assign report[4*b+k] = {item[28:10], item[4:0], item[28] ? 2'(b % 4) : 2'd0,
                                    item[9:5], item[28] ? 2'(b / 4) : 2'd0};
        end
    end

    // ---- Neighbourhood data ----------------------------------------------------
    // Each row of the neighbourhood first takes its bank row, one four-way
    // select for every bank column, and each bin then takes its bank column.
    // Both selects are built from two LUTs and a PFUMX, because -nowidelut
    // would build three LUTs, and the grid-edge gate uses the spare input of
    // the second.
    assign read_data_valid = read_valid_q[2];

`ifdef SYNTHESIS
    for (genvar dy = 0; dy < 3; dy++) begin : g_row
        logic [3:0][17:0] row_bins;

        for (genvar column = 0; column < 4; column++) begin : g_column
            for (genvar i = 0; i < 18; i++) begin : g_bit
                logic [1:0] pair;

                for (genvar k = 0; k < 2; k++) begin : g_pair
                    LUT4 #(
                        .INIT (16'hCACA)
                    ) lut (
                        .A (bank_read_data[8*k+column][i]),
                        .B (bank_read_data[8*k+4+column][i]),
                        .C (offset_gridrow_q[dy][0]),
                        .D (1'b1),
                        .Z (pair[k])
                    );
                end

                PFUMX mux (
                    .ALUT (pair[1]),
                    .BLUT (pair[0]),
                    .C0   (offset_gridrow_q[dy][1]),
                    .Z    (row_bins[column][i])
                );
            end
        end

        for (genvar dx = 0; dx < 3; dx++) begin : g_bin
            for (genvar i = 0; i < 18; i++) begin : g_bit
                logic [1:0] pair;

                for (genvar k = 0; k < 2; k++) begin : g_pair
                    LUT4 #(
                        .INIT (16'hCA00)
                    ) lut (
                        .A (row_bins[2*k][i]),
                        .B (row_bins[2*k+1][i]),
                        .C (offset_column_q[dx][0]),
                        .D (offset_inside_q[3*dy+dx]),
                        .Z (pair[k])
                    );
                end

                PFUMX mux (
                    .ALUT (pair[1]),
                    .BLUT (pair[0]),
                    .C0   (offset_column_q[dx][1]),
                    .Z    (read_bins[3*dy+dx][i])
                );
            end
        end
    end
`else
    always_comb
        for (int dy = 0; dy < 3; dy++)
            for (int dx = 0; dx < 3; dx++)
                read_bins[3*dy+dx] = offset_inside_q[3*dy+dx] ?
                    bank_read_data[{offset_gridrow_q[dy], offset_column_q[dx]}] : '0;
`endif

    // ---- Sweep status ----------------------------------------------------------
    logic grid_ready_cdc_src;

    always_ff @(posedge clk80 or posedge rst80) begin
        if (rst80) grid_ready_cdc_src <= 1'b0;
        else       grid_ready_cdc_src <= &swept;
    end

    assign grid_ready = grid_ready_cdc_src;

    // ---- Report collection -----------------------------------------------------
    // Every bank takes the tokens of the same events in the same order, and
    // the copies follow each other as 0, 1, 2 from a reset. Each bank
    // therefore only counts the reports that the grid has not yet passed on,
    // and the grid passes one on when every count would be non-zero.
    logic [15:0][1:0] reports_waiting;
    logic             all_in;
    logic [1:0]       next_copy;

    always_comb begin
        all_in = 1'b1;
        for (int b = 0; b < 16; b++)
            if (reports_waiting[b] == 2'd0 && !bank_report_valid[b]) all_in = 1'b0;
    end

    always_ff @(posedge clk80 or posedge rst80) begin
        if (rst80) begin
            reports_waiting <= '0;
            report_valid    <= 1'b0;
            report_copy     <= '0;
            next_copy       <= '0;
            hold_error      <= 1'b0;
        end else begin
            for (int b = 0; b < 16; b++)
                reports_waiting[b] <= reports_waiting[b] + 2'(bank_report_valid[b]) - 2'(all_in);
            report_valid <= all_in;
            if (all_in) begin
                report_copy <= next_copy;
                next_copy   <= (next_copy == 2'd2) ? 2'd0 : next_copy + 2'd1;
            end
            if (|bank_hold_error) hold_error <= 1'b1;
        end
    end

endmodule
