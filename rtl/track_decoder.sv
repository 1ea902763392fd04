// ============================================================================
// track_decoder.sv  Track cuts, products and commit buffer of two links
// ============================================================================

module track_decoder #(
    parameter int    SIDE      = 0,
    parameter int    SUM_DELAY = 32,
    parameter string TABLE_DIR = "rtl/tables"
) (
    input  logic               clk120,
    input  logic               reset120,

    input  logic [2:0]         cand_quality_min,
    input  logic [12:0]        cand_kappa_max,
    input  logic [9:0]         cand_d0_min,
    input  logic [2:0]         prompt_quality_min,
    input  logic [12:0]        prompt_kappa_max,
    input  logic [9:0]         prompt_d0_max,
    input  logic [9:0]         prompt_z0_max,

    input  logic [1:0]         track_valid,
    input  logic [1:0][4:0]    track_slot,
    input  logic [1:0][63:0]   track_word,
    input  logic [1:0]         frame_end,
    input  logic [1:0]         frame_good,
    input  logic [1:0]         verdict_valid,
    input  logic [1:0]         verdict_accept,
    input  logic               verdict_take,

    output logic               release_valid,
    output logic [1:0][19:0]   release_cand,
    output logic [1:0][19:0]   release_prompt,
    output logic [1:0][3:0]    release_frame,

    output logic               sums_valid,
    output logic [1:0][18:0]   sum_px,
    output logic [1:0][18:0]   sum_py,
    output logic [1:0][18:0]   sum_pt,

    input  logic               read_valid,
    input  logic               read_link,
    input  logic [3:0]         read_frame,
    input  logic [4:0]         read_slot,
    output logic               record_valid,
    output logic [143:0]       record_data,
    output logic               record_stale,       // a cycle after its record

    output logic [1:0]         queue_overflow,
    output logic [1:0]         sum_late,
    output logic [1:0]         release_unclosed
);

    localparam int QUEUE_BITS = 88;

    // ---- Issue cadence ---------------------------------------------------------
    // Link 0 starts a track only on cycles 0 mod 3 and link 1 only on cycles
    // 1 mod 3, so the fixed uses of each multiplier and table port by
    // consecutive tracks never meet, and the two links write the commit RAM
    // on different cycles.
    logic [1:0] issue_phase;

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120)
            issue_phase <= '0;
        else
            issue_phase <= issue_phase == 2'd2 ? 2'd0 : issue_phase + 2'd1;
    end

    // ---- Synchronous clear -----------------------------------------------------
    // The flag and sum registers are cleared through their set-reset inputs,
    // which saves a multiplexer a bit. A flop preset by the reset drives that
    // clear, so the reset itself stays asynchronous everywhere. The clear ends
    // one cycle after the reset, a cycle in which those registers could only
    // load zero.
    logic clear;

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) clear <= 1'b1;
        else          clear <= 1'b0;
    end

    // ---- Settings --------------------------------------------------------------
    logic [12:0] cand_kappa_limit;
    logic [9:0]  cand_d0_limit;
    logic [12:0] prompt_kappa_limit;
    logic [9:0]  prompt_d0_limit;
    logic [9:0]  prompt_z0_limit;

    always_ff @(posedge clk120) begin
        cand_kappa_limit   <= cand_kappa_max;
        cand_d0_limit      <= cand_d0_min;
        prompt_kappa_limit <= prompt_kappa_max;
        prompt_d0_limit    <= prompt_d0_max;
        prompt_z0_limit    <= prompt_z0_max;
    end

    // ---- Shared tables ---------------------------------------------------------
    (* ram_style = "block" *) logic [11:0] sine_table  [2048];
    (* ram_style = "block" *) logic [17:0] recip_table [1024];

    initial begin
        $readmemh({TABLE_DIR, "/decoder_sine.mem"}, sine_table);
        $readmemh({TABLE_DIR, "/decoder_recip.mem"}, recip_table);
    end

    logic [1:0][10:0] sine_address;
    logic [1:0][9:0]  recip_address;
    logic [1:0][11:0] sine_word;
    logic [1:0][17:0] recip_word;

    always_ff @(posedge clk120) begin
        sine_word[0]  <= sine_table[sine_address[0]];
        sine_word[1]  <= sine_table[sine_address[1]];
        recip_word[0] <= recip_table[recip_address[0]];
        recip_word[1] <= recip_table[recip_address[1]];
    end

    // ---- Commit RAM ------------------------------------------------------------
    // Word {link, frame mod 4, slot}: record bits 143 to 7, prompt flag, frame
    // tag, two spare bits. The tag tells a word of this frame from a stale one.
    (* ram_style = "block" *) logic [143:0] commit_ram [256];

    logic         write_valid   [2];
    logic [7:0]   write_address [2];
    logic [143:0] write_word    [2];

    always_ff @(posedge clk120) begin
        if (write_valid[0])
            commit_ram[write_address[0]] <= write_word[0];
        else if (write_valid[1])
            commit_ram[write_address[1]] <= write_word[1];
    end

    // ---- Links -----------------------------------------------------------------
    for (genvar link = 0; link < 2; link++) begin : g_link

        // ---- Cuts ----------------------------------------------------------
        // The cuts are registered with the track, and frame ends wait with
        // them so that order is kept. Each cut compares a magnitude with its
        // limit, and |kappa| is queued for the pT lookup as well.
        logic signed [13:0] kappa;
        logic [12:0]        phi;
        logic signed [11:0] tanl;
        logic signed [10:0] z0;
        logic signed [10:0] d0;
        logic [2:0]         quality;
        logic [13:0]        kappa_size;
        logic [10:0]        d0_size;
        logic [10:0]        z0_size;
        logic               is_candidate;
        logic               is_prompt;

        assign {kappa, phi, tanl, z0, d0, quality} = track_word[link];

        assign kappa_size = kappa[13] ? 14'(-kappa) : 14'(kappa);
        assign d0_size    = d0[10] ? 11'(-d0) : 11'(d0);
        assign z0_size    = z0[10] ? 11'(-z0) : 11'(z0);

        logic        entry_valid;
        logic [4:0]  entry_slot;
        logic [60:0] entry_fields;
        logic [13:0] entry_magnitude;
        logic [2:0]  entry_cand_tests;
        logic [3:0]  entry_prompt_tests;
        logic        entry_end;
        logic        entry_good;

        always_ff @(posedge clk120 or posedge reset120) begin
            if (reset120) begin
                entry_valid <= 1'b0;
                entry_end   <= 1'b0;
            end else begin
                entry_valid <= track_valid[link] && track_slot[link] < 5'd20;
                entry_end   <= frame_end[link];
            end
        end

        // each comparison is registered on its own and combined after
        always_ff @(posedge clk120) begin
            entry_slot         <= track_slot[link];
            entry_fields       <= {phi, d0, kappa, tanl, z0};
            entry_magnitude    <= kappa_size;
            entry_good         <= frame_good[link];
            entry_cand_tests   <= {quality >= cand_quality_min,
                                   kappa_size <= 14'(cand_kappa_limit),
                                   d0_size >= 11'(cand_d0_limit)};
            entry_prompt_tests <= {quality >= prompt_quality_min,
                                   kappa_size <= 14'(prompt_kappa_limit),
                                   d0_size < 11'(prompt_d0_limit),
                                   z0_size <= 11'(prompt_z0_limit)};
        end

        assign is_candidate = &entry_cand_tests;
        assign is_prompt    = &entry_prompt_tests;

        // ---- Frame bookkeeping -----------------------------------------------
        logic [3:0]  open_frame;
        logic [3:0]  closed_frame;
        logic [19:0] open_candidates;
        logic [19:0] open_prompts;
        logic [19:0] closed_candidates;
        logic [19:0] closed_prompts;
        logic        closed_fresh;
        logic        unclosed;

        always_ff @(posedge clk120 or posedge reset120) begin
            if (reset120) begin
                open_frame        <= '0;
                closed_frame      <= '0;
                closed_candidates <= '0;
                closed_prompts    <= '0;
                closed_fresh      <= 1'b0;
                unclosed          <= 1'b0;
            end else begin
                if (entry_end && entry_good) begin
                    closed_candidates <= open_candidates;
                    closed_prompts    <= open_prompts;
                    closed_frame      <= open_frame;
                    closed_fresh      <= 1'b1;
                    open_frame        <= open_frame + 4'd1;
                end

                if (verdict_valid[link]) begin
                    closed_fresh <= 1'b0;
                    if (verdict_accept[link] && !closed_fresh)
                        unclosed <= 1'b1;
                end
            end
        end

        // open flags of the frame in progress
        always_ff @(posedge clk120) begin
            if (clear || entry_end) begin
                open_candidates <= '0;
                open_prompts    <= '0;
            end else if (entry_valid) begin
                open_candidates[entry_slot] <= is_candidate;
                open_prompts[entry_slot]    <= is_prompt;
            end
        end

        assign release_unclosed[link] = unclosed;

        // ---- Queue ---------------------------------------------------------
        // Entries are tracks that need products and frame markers that close
        // the prompt sums behind the frame's last track.
        (* ram_style = "distributed" *) logic [QUEUE_BITS-1:0] queue [16];

        logic [4:0]            queue_write;
        logic [4:0]            queue_read;
        // read by the testbench for its queue depth figure
        /* verilator lint_off UNUSEDSIGNAL */
        logic [4:0]            queue_level;
        /* verilator lint_on UNUSEDSIGNAL */
        logic                  queue_full;
        logic                  push;
        logic                  stored;
        logic                  pop;
        logic [QUEUE_BITS-1:0] push_entry;
        logic                  overflow;

        localparam logic [1:0] POP_PHASE = link == 0 ? 2'd2 : 2'd0;

        // The pointers carry a wrap bit, so the level and the full test come
        // from registers alone and the push, which comes last from the cut
        // registers, only enables the write.
        assign queue_level = queue_write - queue_read;
        assign queue_full  = queue_write == (queue_read ^ 5'b10000);
        assign push        = entry_end || (entry_valid && (is_candidate || is_prompt));
        assign stored      = push && !queue_full;
        assign pop         = issue_phase == POP_PHASE && queue_write != queue_read;

        // marker, good, frame, slot, candidate, prompt, track fields, |kappa|
        assign push_entry = {entry_end, entry_good, open_frame, entry_slot,
                             is_candidate, is_prompt, entry_fields, entry_magnitude};

        always_ff @(posedge clk120) begin
            if (stored)
                queue[queue_write[3:0]] <= push_entry;
        end

        always_ff @(posedge clk120 or posedge reset120) begin
            if (reset120) begin
                queue_write <= '0;
                queue_read  <= '0;
                overflow    <= 1'b0;
            end else begin
                if (stored)
                    queue_write <= queue_write + 5'd1;
                if (push && queue_full)
                    overflow <= 1'b1;
                if (pop)
                    queue_read <= queue_read + 5'd1;
            end
        end

        assign queue_overflow[link] = overflow;

        // ---- Stage registers -----------------------------------------------
        // A holds a track for cycles 0 to 2 after its pop, B for 3 to 5 and C
        // for 6 to 8. stage[n] marks cycle n of a track, up to 7.
        typedef struct packed {
            logic               marker;
            logic               good;
            logic [3:0]         frame;
            logic [4:0]         slot;
            logic               candidate;
            logic               prompt;
            logic [12:0]        phi;
            logic signed [10:0] d0;
            logic signed [13:0] kappa;
            logic signed [11:0] tanl;
            logic signed [10:0] z0;
            logic [13:0]        magnitude;
        } entry_t;

        entry_t             stage_a;
        entry_t             stage_b;
        /* verilator lint_off UNUSEDSIGNAL */
        // tanl, |kappa| and the candidate flag are not needed in C
        entry_t             stage_c;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [7:0]         stage;
        logic signed [12:0] sine_c;
        logic signed [12:0] cosine_c;
        logic [11:0]        pt_c;

        always_ff @(posedge clk120 or posedge reset120) begin
            if (reset120)
                stage <= '0;
            else
                stage <= {stage[6:0], pop};
        end

        always_ff @(posedge clk120) begin
            if (pop)
                stage_a <= entry_t'(queue[queue_read[3:0]]);
            if (stage[2])
                stage_b <= stage_a;
            if (stage[5])
                stage_c <= stage_b;
        end

        // ---- Cycles 0 and 1: table addresses --------------------------------
        // The sine table is read on cycle 0 and the cosine on cycle 1, from
        // the same port. An odd quadrant reads the table backwards, and one
        // of sine and cosine always lies in an odd quadrant, so both share
        // one reversed step.
        logic [13:0]  kappa_magnitude;
        logic [2:0]   shift;
        logic [10:0]  step;
        logic [10:0]  step_back;
        logic         read_back;
        logic [2:0]   shift_at_2;

        assign kappa_magnitude = stage_a.magnitude;

        always_comb begin
            if (kappa_magnitude[13])
                shift = 3'd4;
            else if (kappa_magnitude[12])
                shift = 3'd3;
            else if (kappa_magnitude[11])
                shift = 3'd2;
            else if (kappa_magnitude[10])
                shift = 3'd1;
            else
                shift = 3'd0;
        end

        assign step      = stage_a.phi[10:0];
        assign step_back = 11'd0 - step;
        assign read_back = stage[0] ? stage_a.phi[11] : !stage_a.phi[11];

        assign sine_address[link] = read_back ? step_back : step;

        always_ff @(posedge clk120) begin
            if (stage[0]) begin
                recip_address[link] <= 10'(kappa_magnitude >> shift);
                shift_at_2          <= shift;
            end
        end

        // ---- Cycles 1 to 5: table words -------------------------------------
        // Table words are registered as they leave the block RAM, and the
        // sign and the pT shift are applied from those registers. An odd
        // quadrant at step 0 is the peak, outside the quarter table. It loads
        // 4095 through the synchronous set of the word register, so no logic
        // follows the RAM. The signed sine and cosine are registered again
        // before they reach the multipliers.
        logic [11:0]        sine_raw;
        logic [11:0]        cosine_raw;
        logic               sine_peak;
        logic               cosine_peak;
        logic               cosine_negative;
        logic signed [12:0] sine_value;
        logic signed [12:0] cosine_value;
        logic [17:0]        recip_raw;
        logic [2:0]         recip_shift;
        logic [16:0]        pt_full;
        logic [17:0]        recip_shifted;

        assign sine_peak     = stage_a.phi[11] && step == 11'd0;
        assign cosine_peak   = !stage_a.phi[11] && step == 11'd0;
        assign recip_shifted = recip_raw >> recip_shift;

        always_ff @(posedge clk120) begin
            if (stage[1])
                sine_raw <= sine_peak ? 12'hFFF : sine_word[link];
            if (stage[2]) begin
                cosine_raw      <= cosine_peak ? 12'hFFF : sine_word[link];
                cosine_negative <= stage_a.phi[12] ^ stage_a.phi[11];
                sine_value      <= $signed(({1'b0, sine_raw} ^ {13{stage_a.phi[12]}})
                                           + 13'(stage_a.phi[12]));
                recip_raw       <= recip_word[link];
                recip_shift     <= shift_at_2;
            end
            if (stage[3]) begin
                cosine_value <= $signed(({1'b0, cosine_raw} ^ {13{cosine_negative}})
                                        + 13'(cosine_negative));
                pt_full      <= recip_shifted[17] ? 17'h1FFFF : recip_shifted[16:0];
            end
            if (stage[5]) begin
                sine_c   <= sine_value;
                cosine_c <= cosine_value;
                pt_c     <= pt_full[16:15] != 2'b00 ? 12'hFFF : pt_full[14:3];
            end
        end

        // ---- Multipliers -------------------------------------------------------
        // Multiplier 0: d0 d0 on cycle 0, kappa times the shifted square on 2,
        // pt cos on 4. Multiplier 1: tanl sin on 3, pt sin on 4, tanl cos on 5.
        // Each uses a different cycle modulo 3, so tracks three cycles apart
        // never meet on a multiplier. Sine and cosine enter with their sign,
        // so every product is final and needs no negation after it.
        logic signed [17:0] operand_a [2];
        logic signed [17:0] operand_b [2];
        logic signed [35:0] product   [2];
        logic signed [35:0] product_q [2];

        always_comb begin
            operand_a[0] = 18'(stage_a.d0);
            operand_b[0] = 18'(stage_a.d0);
            if (stage[2]) begin
                operand_a[0] = 18'(stage_a.kappa);
                operand_b[0] = 18'(product_q[0][20:3]);
            end else if (stage[4]) begin
                operand_a[0] = $signed({1'b0, pt_full});
                operand_b[0] = 18'(cosine_value);
            end

            operand_a[1] = 18'(stage_b.tanl);
            operand_b[1] = 18'(sine_value);
            if (stage[4])
                operand_a[1] = $signed({1'b0, pt_full});
            else if (stage[5])
                operand_b[1] = 18'(cosine_value);
        end

        for (genvar unit = 0; unit < 2; unit++) begin : g_multiplier
            pair_multiplier multiplier (
                .clk (clk120),
                .a   (operand_a[unit]),
                .b   (operand_b[unit]),
                .p   (product[unit])
            );

            always_ff @(posedge clk120)
                product_q[unit] <= product[unit];
        end

        // ---- Cycles 4 to 7: record fields --------------------------------------
        // (d0 d0) >> 3 reaches 2^17 only for d0 = -1024, where the signed
        // operand would wrap, so e is then kappa >> 3 directly.
        logic               square_full;
        logic signed [11:0] e_value;
        logic signed [11:0] e_c;
        logic signed [12:0] b_value;
        logic signed [12:0] a_value;
        logic signed [11:0] px_value;
        logic signed [11:0] py_value;

        // a value fits 12 bits when its bits above bit 11 all equal its sign
        function automatic logic signed [11:0] saturate_12(input logic signed [20:0] value);
            if (value[20:11] == '0 || value[20:11] == '1)
                return value[11:0];
            else
                return value[20] ? -12'sd2048 : 12'sd2047;
        endfunction

        always_ff @(posedge clk120) begin
            if (stage[2])
                square_full <= product_q[0][20];
            if (stage[4])
                e_value <= square_full ? 12'(stage_b.kappa >>> 3) : product_q[0][31:20];
            if (stage[5])
                b_value <= product_q[1][23:11];
            if (stage[6]) begin
                px_value <= saturate_12(product_q[0][35:15]);
                py_value <= saturate_12(product_q[1][35:15]);
            end
            if (stage[7]) begin
                e_c     <= e_value;
                a_value <= product_q[1][23:11];
            end
        end

        // ---- Cycle 8: commit write and prompt sums -----------------------------
        // The word is written straight from the stage registers, which all
        // hold the track on cycle 8. e and a are the only fields whose own
        // registers move on before then.
        logic word_valid;

        always_ff @(posedge clk120 or posedge reset120) begin
            if (reset120)
                word_valid <= 1'b0;
            else
                word_valid <= stage[7] && !stage_c.marker;
        end

        assign write_valid[link]   = word_valid;
        assign write_address[link] = {1'(link), stage_c.frame[1:0], stage_c.slot};
        assign write_word[link]    = {stage_c.phi, cosine_c, sine_c, stage_c.d0, stage_c.kappa,
                                      e_c, stage_c.z0, a_value, b_value, px_value, py_value,
                                      stage_c.prompt, stage_c.frame, 2'b00};

        logic               marker_done;
        logic               marker_good;
        logic signed [18:0] open_px;
        logic signed [18:0] open_py;
        logic [18:0]        open_pt;
        logic signed [18:0] closed_px;
        logic signed [18:0] closed_py;
        logic [18:0]        closed_pt;
        logic [3:0]         sums_frame;

        always_ff @(posedge clk120 or posedge reset120) begin
            if (reset120) begin
                marker_done <= 1'b0;
                marker_good <= 1'b0;
                closed_px   <= '0;
                closed_py   <= '0;
                closed_pt   <= '0;
                sums_frame  <= '0;
            end else begin
                marker_done <= stage[7] && stage_c.marker;
                marker_good <= stage_c.good;

                if (marker_done && marker_good) begin
                    closed_px  <= open_px;
                    closed_py  <= open_py;
                    closed_pt  <= open_pt;
                    sums_frame <= sums_frame + 4'd1;
                end
            end
        end

        // a marker is never next to a track word, so no sum is lost
        always_ff @(posedge clk120) begin
            if (clear || marker_done) begin
                open_px <= '0;
                open_py <= '0;
                open_pt <= '0;
            end else if (word_valid && stage_c.prompt) begin
                open_px <= open_px + 19'(px_value);
                open_py <= open_py + 19'(py_value);
                open_pt <= open_pt + 19'(pt_c);
            end
        end

        // ---- Release ---------------------------------------------------------
        // Only a taken release loads the flags and starts the sums. The store and
        // the accumulator read them up to R + 42, and an untaken release can come
        // two cycles after a taken one.
        logic [19:0] release_cand_q;
        logic [19:0] release_prompt_q;
        logic [3:0]  release_frame_q;
        logic        accepted;
        logic        taken;

        assign taken = verdict_valid[link] && verdict_take;

        always_ff @(posedge clk120 or posedge reset120) begin
            if (reset120) begin
                release_frame_q <= '0;
                accepted        <= 1'b0;
            end else if (taken) begin
                release_frame_q <= closed_frame;
                accepted        <= verdict_accept[link];
            end
        end

        always_ff @(posedge clk120) begin
            if (clear || (taken && !verdict_accept[link])) begin
                release_cand_q   <= '0;
                release_prompt_q <= '0;
            end else if (taken) begin
                release_cand_q   <= closed_candidates;
                release_prompt_q <= closed_prompts;
            end
        end

        assign release_cand[link]   = release_cand_q;
        assign release_prompt[link] = release_prompt_q;
        assign release_frame[link]  = release_frame_q;

        // sums are taken SUM_DELAY cycles after a taken verdict, by when the marker
        // of the released frame has passed the pipeline
        logic [5:0]         sum_timer;
        logic               sum_take;
        logic signed [18:0] taken_px;
        logic signed [18:0] taken_py;
        logic [18:0]        taken_pt;
        logic               late;

        assign sum_take = sum_timer == 6'd1;

        always_ff @(posedge clk120 or posedge reset120) begin
            if (reset120) begin
                sum_timer <= '0;
                late      <= 1'b0;
            end else begin
                if (taken)
                    sum_timer <= 6'(SUM_DELAY);
                else if (sum_timer != 6'd0)
                    sum_timer <= sum_timer - 6'd1;

                if (sum_take && accepted && sums_frame != release_frame_q + 4'd1)
                    late <= 1'b1;
            end
        end

        always_ff @(posedge clk120) begin
            if (clear || (sum_take && !accepted)) begin
                taken_px <= '0;
                taken_py <= '0;
                taken_pt <= '0;
            end else if (sum_take) begin
                taken_px <= closed_px;
                taken_py <= closed_py;
                taken_pt <= closed_pt;
            end
        end

        assign sum_px[link]   = taken_px;
        assign sum_py[link]   = taken_py;
        assign sum_pt[link]   = taken_pt;
        assign sum_late[link] = late;
    end

    // ---- Release strobes ---------------------------------------------------------
    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            release_valid <= 1'b0;
            sums_valid    <= 1'b0;
        end else begin
            release_valid <= verdict_valid[0] && verdict_take;
            sums_valid    <= g_link[0].sum_take;
        end
    end

    // ---- Read port ----------------------------------------------------------------
    logic       read_q;
    logic       read_link_q;
    logic [3:0] read_frame_q;
    logic [4:0] read_slot_q;
    logic       fetched;
    logic       fetched_link;
    logic [3:0] fetched_frame;
    logic [4:0] fetched_slot;
    /* verilator lint_off UNUSEDSIGNAL */
    // the prompt flag and spare bits of the word are not read back
    logic [143:0] fetched_word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0]   returned_tag;
    logic [3:0]   returned_frame;

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            read_q       <= 1'b0;
            fetched      <= 1'b0;
            record_valid <= 1'b0;
        end else begin
            read_q       <= read_valid;
            fetched      <= read_q;
            record_valid <= fetched;
        end
    end

    always_ff @(posedge clk120) begin
        read_link_q   <= read_link;
        read_frame_q  <= read_frame;
        read_slot_q   <= read_slot;
        fetched_word  <= commit_ram[{read_link_q, read_frame_q[1:0], read_slot_q}];
        fetched_link  <= read_link_q;
        fetched_frame <= read_frame_q;
        fetched_slot  <= read_slot_q;
        record_data   <= {fetched_word[143:7], 1'(SIDE), fetched_link, fetched_slot};
        returned_tag  <= fetched_word[5:2];
        returned_frame <= fetched_frame;
        record_stale  <= record_valid && returned_tag != returned_frame;
    end

endmodule
