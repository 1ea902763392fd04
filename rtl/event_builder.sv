// ============================================================================
// event_builder.sv  Output frame assembly at a fixed event age
// ============================================================================

module event_builder #(
    parameter int FRAME_DELAY = 359
) (
    input  logic        clk120,
    input  logic        reset120,

    input  logic             verdict_valid,
    input  logic [3:0]       verdict_accept,
    input  logic [3:0][4:0]  verdict_flags,

    input  logic        record_valid,
    input  logic [2:0]  record_tag,
    input  logic        record_send,
    input  logic [23:0] record_event,
    input  logic        record_resync,
    input  logic        record_orbit,

    input  logic        count_valid,
    input  logic [2:0]  count_tag,
    input  logic [5:0]  cand_count,
    input  logic        cand_overflow,

    input  logic        met_valid,
    input  logic [2:0]  met_tag,
    input  logic [15:0] met_magnitude,
    input  logic [12:0] met_phi,
    input  logic [15:0] met_sumpt,

    input  logic        stats_valid,
    input  logic [2:0]  stats_tag,
    input  logic        grid_invalid,
    input  logic        vote_drop,
    input  logic [7:0]  drop_count,
    input  logic [7:0]  outside_count,

    input  logic        vertex_valid,
    input  logic [2:0]  vertex_tag,
    input  logic [1:0]  vertex_index,
    input  logic [71:0] vertex_block,

    input  logic        met2_valid,
    input  logic [2:0]  met2_tag,
    input  logic [47:0] met2_word,

    output logic        word_load,
    output logic [47:0] word_data,
    output logic        frame_busy,
    output logic [15:0] frame_count,
    output logic [15:0] late_count,
    output logic [15:0] skip_count,
    output logic        skip,
    output logic        late
);

    localparam int SLOTS = 8;

    localparam logic [7:0]  MARKER  = 8'hBC;
    localparam logic [3:0]  VERSION = 4'd1;
    localparam logic [15:0] TRAILER = 16'hF00D;

    // ---- Link verdicts ---------------------------------------------------------
    // Verdicts are presented for one cycle on the release, a cycle before the
    // record of the same event.
    logic [3:0]  link_mask;
    logic [19:0] link_reasons;

    always_ff @(posedge clk120) begin
        if (verdict_valid) begin
            link_mask <= ~verdict_accept;
            for (int reason = 0; reason < 5; reason++)
                for (int link = 0; link < 4; link++)
                    link_reasons[4*(4 - reason) + link] <= verdict_flags[link][4 - reason];
        end
    end

    // ---- Event slots -----------------------------------------------------------
    // Every source writes the slot named by the release tag of its event, and
    // the record of a new event clears the slot's other parts, so a source must
    // deliver after the record (one cycle after release). A record that is not
    // sent comes less than a frame after the last sent one and touches no slot.
    logic        record_write;

    assign record_write = record_valid && record_send;

    logic [9:0]  now;
    logic [9:0]  now_next;
    logic [9:0]  due_at      [SLOTS];
    logic [49:0] header_ram  [SLOTS];
    logic [6:0]  count_ram   [SLOTS];
    logic [44:0] met_ram     [SLOTS];
    logic [17:0] stats_ram   [SLOTS];
    logic [71:0] vertex_ram  [4*SLOTS];
    logic [47:0] met2_ram    [SLOTS];

    logic [SLOTS-1:0]   header_full;
    logic [SLOTS-1:0]   count_full;
    logic [SLOTS-1:0]   met_full;
    logic [SLOTS-1:0]   stats_full;
    logic [SLOTS-1:0]   met2_full;
    logic [4*SLOTS-1:0] vertex_full;

    always_ff @(posedge clk120) begin
        if (record_write) begin
            due_at[record_tag]     <= now + 10'(FRAME_DELAY);
            header_ram[record_tag] <= {record_event, record_resync, record_orbit, link_mask,
                                       link_reasons};
        end
        if (count_valid)
            count_ram[count_tag] <= {cand_count, cand_overflow};
        if (met_valid)
            met_ram[met_tag] <= {met_magnitude, met_phi, met_sumpt};
        if (stats_valid)
            stats_ram[stats_tag] <= {grid_invalid, vote_drop, drop_count, outside_count};
        if (vertex_valid)
            vertex_ram[{vertex_tag, vertex_index}] <= vertex_block;
        if (met2_valid)
            met2_ram[met2_tag] <= met2_word;
    end

    // ---- Frame selection -------------------------------------------------------
    // A frame starts when its record is exactly FRAME_DELAY cycles old, so an
    // event released before a RESYNC keeps the schedule of its own release.
    // An event that comes due while the previous frame still holds the link
    // expires unsent, because a delayed frame would miss its fixed latency.
    // The age test is registered a cycle ahead.
    logic [SLOTS-1:0] due;
    logic             due_any;
    logic [2:0]       due_slot;
    logic             start;

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            due      <= '0;
            due_any  <= 1'b0;
            due_slot <= '0;
        end else begin
            due_any  <= 1'b0;
            for (int slot = 0; slot < SLOTS; slot++) begin
                due[slot] <= header_full[slot] && !due[slot] && due_at[slot] == now_next;
                if (header_full[slot] && !due[slot] && due_at[slot] == now_next) begin
                    due_any  <= 1'b1;
                    due_slot <= 3'(slot);
                end
            end
        end
    end

    assign start = due_any && !frame_busy;
    assign skip  = (due_any && !start) || (record_valid && !record_send);

    // ---- Sequencer -------------------------------------------------------------
    logic [2:0]  send_slot;
    logic [3:0]  word_index;
    logic [1:0]  word_cycle;
    logic        form;
    logic        frame_late;
    logic [47:0] word_next;
    logic        word_late;
    logic [47:0] word_next_q;
    logic        late_q;
    logic [31:0] crc;

    assign form = frame_busy && word_cycle == 2'd3;
    assign late = form && word_index == 4'd10 && (frame_late || late_q);

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            now         <= '0;
            now_next    <= 10'd1;
            header_full <= '0;
            count_full  <= '0;
            met_full    <= '0;
            stats_full  <= '0;
            met2_full   <= '0;
            vertex_full <= '0;
            frame_busy  <= 1'b0;
            send_slot   <= '0;
            word_index  <= '0;
            word_cycle  <= '0;
            word_load   <= 1'b0;
            word_data   <= '0;
            frame_late  <= 1'b0;
            frame_count <= '0;
            late_count  <= '0;
            skip_count  <= '0;
        end else begin
            now       <= now + 10'd1;
            now_next  <= now_next + 10'd1;
            word_load <= 1'b0;

            // expiry and start
            header_full <= header_full & ~due;
            if (skip && skip_count != 16'hffff)
                skip_count <= skip_count + 16'd1;

            if (start) begin
                frame_busy <= 1'b1;
                send_slot  <= due_slot;
                word_index <= '0;
                word_cycle <= 2'd2;
                frame_late <= 1'b0;
            end else if (frame_busy) begin
                word_cycle <= word_cycle + 2'd1;
            end

            if (form) begin
                word_load  <= 1'b1;
                word_data  <= word_index == 4'd10 ? {crc, TRAILER} : word_next_q;
                word_index <= word_index + 4'd1;
                if (late_q)
                    frame_late <= 1'b1;
                if (word_index == 4'd10) begin
                    if (frame_count != 16'hffff)
                        frame_count <= frame_count + 16'd1;
                    if (late && late_count != 16'hffff)
                        late_count <= late_count + 16'd1;
                end
            end

            // The link holds the trailer for four cycles, so the next frame
            // may start 44 cycles after this one and no earlier.
            if (frame_busy && word_index == 4'd11)
                frame_busy <= 1'b0;

            // slot bookkeeping
            if (record_write) begin
                header_full[record_tag]            <= 1'b1;
                count_full[record_tag]             <= 1'b0;
                met_full[record_tag]               <= 1'b0;
                stats_full[record_tag]             <= 1'b0;
                met2_full[record_tag]              <= 1'b0;
                vertex_full[4*record_tag +: 4]     <= '0;
            end
            if (count_valid)
                count_full[count_tag] <= 1'b1;
            if (met_valid)
                met_full[met_tag] <= 1'b1;
            if (stats_valid)
                stats_full[stats_tag] <= 1'b1;
            if (met2_valid)
                met2_full[met2_tag] <= 1'b1;
            if (vertex_valid)
                vertex_full[{vertex_tag, vertex_index}] <= 1'b1;
        end
    end

    // ---- Word contents ---------------------------------------------------------
    // The slot of the frame is read into registers every cycle and the word is
    // selected from them a cycle ahead, so a part must be written three cycles
    // before the word that carries it forms.
    logic [2:0]  read_slot;
    logic [23:0] event_number;
    logic        resync;
    logic        orbit;
    logic [3:0]  mask;
    logic [19:0] reasons;
    logic [5:0]  ncand;
    logic        overflow;
    logic [44:0] met_fields;
    logic [17:0] stats_fields;
    logic [47:0] met2_fields;
    logic [71:0] vertex [4];
    logic        count_ok;
    logic        met_ok;
    logic        stats_ok;
    logic [3:0]  vertex_ok;

    // the due slot is read while idle, so a frame starts on fresh registers
    assign read_slot = frame_busy ? send_slot : due_slot;

    // parts are read raw with their flags, and a missing part is zeroed when
    // the word is selected
    logic [6:0]  count_raw;
    logic [44:0] met_raw;
    logic [17:0] stats_raw;
    logic [47:0] met2_raw;
    logic [71:0] vertex_raw [4];
    logic        met2_ok;

    always_ff @(posedge clk120) begin
        {event_number, resync, orbit, mask, reasons} <= header_ram[read_slot];
        count_raw <= count_ram[read_slot];
        met_raw   <= met_ram[read_slot];
        stats_raw <= stats_ram[read_slot];
        met2_raw  <= met2_ram[read_slot];
        count_ok  <= count_full[read_slot];
        met_ok    <= met_full[read_slot];
        stats_ok  <= stats_full[read_slot];
        met2_ok   <= met2_full[read_slot];
        for (int index = 0; index < 4; index++) begin
            vertex_raw[index] <= vertex_ram[{read_slot, 2'(index)}];
            vertex_ok[index]  <= vertex_full[{read_slot, 2'(index)}];
        end
    end

    assign {ncand, overflow} = count_ok ? count_raw : 7'd0;
    assign met_fields        = met_ok ? met_raw : '0;
    assign stats_fields      = stats_ok ? stats_raw : '0;
    assign met2_fields       = met2_ok ? met2_raw : '0;

    for (genvar index = 0; index < 4; index++) begin : g_vertex
        assign vertex[index] = vertex_ok[index] ? vertex_raw[index] : '0;
    end

    always_comb begin
        word_late = 1'b0;
        case (word_index)
            4'd0: begin
                word_next = {MARKER, event_number, mask, VERSION, ncand, overflow, 1'b0};
                word_late = !count_ok;
            end
            4'd1: begin
                word_next = {met_fields, 3'b000};
                word_late = !met_ok;
            end
            4'd2: begin
                word_next = {reasons, resync, stats_fields[17], overflow, stats_fields[16:0],
                             orbit, 7'd0};
                word_late = !stats_ok;
            end
            4'd3: begin
                word_next = vertex[0][71:24];
                word_late = !vertex_ok[0];
            end
            4'd4: begin
                word_next = {vertex[0][23:0], vertex[1][71:48]};
                word_late = !vertex_ok[0] || !vertex_ok[1];
            end
            4'd5: begin
                word_next = vertex[1][47:0];
                word_late = !vertex_ok[1];
            end
            4'd6: begin
                word_next = vertex[2][71:24];
                word_late = !vertex_ok[2];
            end
            4'd7: begin
                word_next = {vertex[2][23:0], vertex[3][71:48]};
                word_late = !vertex_ok[2] || !vertex_ok[3];
            end
            4'd8: begin
                word_next = vertex[3][47:0];
                word_late = !vertex_ok[3];
            end
            4'd9:    word_next = met2_fields;
            default: word_next = {crc, TRAILER};
        endcase
    end

    // Each word is selected a cycle before it forms, except the trailer, whose
    // CRC is complete only on that cycle.
    always_ff @(posedge clk120) begin
        word_next_q <= word_next;
        late_q      <= word_late;
    end

    // ---- Trailer CRC -----------------------------------------------------------
    // Each word is folded in 16 bits a cycle from the cycle it is loaded, so
    // the CRC of words 0 to 9 is complete in the cycle the trailer forms.
    logic [1:0]  crc_chunk;
    logic [1:0]  chunk;
    logic        crc_run;
    logic        crc_fold;
    logic [15:0] crc_bits;

    // word_index already points one past the loaded word
    assign chunk    = word_load ? 2'd0 : crc_chunk;
    assign crc_fold = word_load ? word_index <= 4'd10 : crc_run;

    always_comb begin
        case (chunk)
            2'd0:    crc_bits = word_data[47:32];
            2'd1:    crc_bits = word_data[31:16];
            default: crc_bits = word_data[15:0];
        endcase
    end

    function automatic logic [31:0] crc_step(input logic [31:0] state, input logic [15:0] data);
        logic [31:0] value;
        value = state;
        for (int bit_index = 15; bit_index >= 0; bit_index--)
            value = {value[30:0], 1'b0} ^ ((value[31] ^ data[bit_index]) ? 32'h04C11DB7 : 32'h0);
        return value;
    endfunction

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            crc       <= '1;
            crc_chunk <= '0;
            crc_run   <= 1'b0;
        end else begin
            if (start)
                crc <= '1;
            else if (crc_fold)
                crc <= crc_step(crc, crc_bits);

            if (word_load) begin
                crc_run   <= word_index <= 4'd10;
                crc_chunk <= 2'd1;
            end else if (crc_run) begin
                crc_chunk <= crc_chunk + 2'd1;
                if (crc_chunk == 2'd2)
                    crc_run <= 1'b0;
            end
        end
    end

endmodule
