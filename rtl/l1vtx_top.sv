// ============================================================================
// l1vtx_top.sv  Board image top level
// ============================================================================

module l1vtx_top (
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

    localparam int LINKS   = 4;
    localparam int LANES   = 6;
    localparam int ENGINES = 8;
    localparam int ROWS    = 62;

    // ---- Event schedule ------------------------------------------------------
    // Counted in clk120 cycles from the record cycle of an event, one cycle
    // after its release. The unit latencies are those of the unit RTL and must
    // follow it. The frame starts on the first cycle that lets the builder
    // read vertex block 0 for word 3, so a slower unit leaves zero words in
    // the frame and counts in late_count.
    localparam int ROW_AGE        = 26;
    localparam int ENGINE_LATENCY = 29;
    localparam int RESULT_CYCLE   = 185;
    localparam int BLOCK_DELAY    = 57;
    localparam int WORD3_READ     = 12;
    localparam int FRAME_DELAY    = ROW_AGE + ENGINE_LATENCY + RESULT_CYCLE + BLOCK_DELAY + 1
                                  - WORD3_READ;

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    logic clk120;
    logic clk80;
    logic clk40;
    logic clk240;
    logic core_locked;
    logic mac_clk;
    logic mac_locked;
    logic osc_reset;

    clocks clock_gen (
        .ttc_clk        (ttc_clk_p),
        .core_pll_reset (osc_reset),
        .clk120         (clk120),
        .clk80          (clk80),
        .clk40          (clk40),
        .clk240         (clk240),
        .core_locked    (core_locked),
        .osc_clk        (osc_clk),
        .mac_clk        (mac_clk),
        .mac_locked     (mac_locked)
    );

    // ---- Power-up and link start (osc_clk) -----------------------------------
    // These flops are the first reset of the image and start from their
    // configuration values. The link cells leave reset while the edge clocks
    // are stopped, so every CLKDIVF and its IDDRX2F cells start on one edge.
    /* verilator lint_off PROCASSINIT */
    logic [7:0] start_count    = '0;
    logic       start_reset    = 1'b1;
    logic       link_phy_reset = 1'b1;
    logic       link_eclk_stop = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge osc_clk) begin
        if (start_count != 8'hff)
            start_count <= start_count + 8'd1;
        start_reset    <= start_count < 8'd32;
        link_phy_reset <= start_count < 8'd96;
        link_eclk_stop <= start_count >= 8'd64 && start_count < 8'd128;
    end

    assign osc_reset = start_reset;

    // ---- Domain reset requests -------------------------------------------------
    // The management registers send one osc_clk pulse for each domain reset.
    // The pulses of clk120 and clk80 are kept as named nets, so that a
    // testbench can force a domain reset without the register protocol.
    logic [9:0] domain_reset_pulse;
    logic       reset_pulse_clk120;
    logic       reset_pulse_clk80;
    logic       rst_clk120;
    logic       rst_clk80;
    logic       rst_clk240;
    logic       rst_clk40;
    logic [3:0] rst_rx;
    logic       rst_mac;
    logic       rst_phy_rx;
    logic       core_lock_lost;
    logic       top_lock_lost;

    assign reset_pulse_clk120 = domain_reset_pulse[0];
    assign reset_pulse_clk80  = domain_reset_pulse[1];

    reset_ctrl resets (
        .osc_clk        (osc_clk),
        .core_pll_lock  (core_locked),
        .top_pll_lock   (mac_locked),
        .request_clk120 (reset_pulse_clk120),
        .request_clk80  (reset_pulse_clk80),
        .request_clk240 (domain_reset_pulse[2]),
        .request_clk40  (domain_reset_pulse[3]),
        .request_rx     (domain_reset_pulse[7:4]),
        .request_mac    (domain_reset_pulse[8]),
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

    // ---- Domain reset bridges --------------------------------------------------
    // The receive, clk40, mac_clk and phy_rx_clk domains bridge their own
    // requests inside the receivers and the management unit.
    logic reset120;
    logic reset80;
    logic reset240;

    cdc_reset reset120_bridge (
        .clk     (clk120),
        .rst_in  (rst_clk120),
        .rst_out (reset120)
    );

    cdc_reset reset80_bridge (
        .clk     (clk80),
        .rst_in  (rst_clk80),
        .rst_out (reset80)
    );

    cdc_reset reset240_bridge (
        .clk     (clk240),
        .rst_in  (rst_clk240),
        .rst_out (reset240)
    );

    logic [9:0] domains_in_reset_cdc_src;

    // The requests are also sampled as levels for the STATUS register, which
    // makes them both asynchronous resets and data on purpose.
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge osc_clk) begin
        domains_in_reset_cdc_src <= {rst_phy_rx, rst_mac, rst_rx, rst_clk40, rst_clk240,
                                     rst_clk80, rst_clk120};
    end
    /* verilator lint_on SYNCASYNCNET */

    // ========================================================================
    // Event timing
    // ========================================================================
    logic [6:0]  resync_offset;
    logic [3:0]  link_enable;
    logic [3:0]  link_accept;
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
    logic        unused_command_locked;
    logic        unused_command_valid;
    logic [6:0]  unused_command_code;
    logic [15:0] bc0_error_count;
    logic [15:0] unknown_count;

    event_timing timing (
        .clk120          (clk120),
        .reset120        (reset120),
        .command_in      (ttc_cmd_p),
        .resync_offset   (resync_offset),
        .link_enable     (link_enable),
        .link_accept     (link_accept),
        .event_phase     (event_phase),
        .event_number    (event_number),
        .period_end      (period_end),
        .release_cycle   (release_cycle),
        .release_strobe  (release_strobe),
        .release_take    (release_take),
        .record_valid    (record_valid),
        .record_tag      (record_tag),
        .record_send     (record_send),
        .record_take     (record_take),
        .record_event    (record_event),
        .record_resync   (record_resync),
        .record_orbit    (record_orbit),
        .command_locked  (unused_command_locked),
        .command_valid   (unused_command_valid),
        .command_code    (unused_command_code),
        .bc0_error_count (bc0_error_count),
        .unknown_count   (unknown_count)
    );

    // ========================================================================
    // Input links
    // ========================================================================
    logic [7:0]  unmask_frames;
    logic [3:0]  link_realign;

    logic [5:0]  link_data_pad [LINKS];
    logic [3:0]  link_clk_pad;

    logic [3:0]        track_valid;
    logic [3:0][4:0]   track_slot;
    logic [3:0][63:0]  track_word;
    logic [3:0]        frame_end;
    logic [3:0]        frame_good;
    logic [3:0]        verdict_valid;
    logic [3:0]        verdict_accept;
    logic [3:0][4:0]   verdict_flags;
    logic [3:0]        link_aligned;
    logic [3:0]        clock_present;

    assign link_data_pad[0] = link0_data_p;
    assign link_data_pad[1] = link1_data_p;
    assign link_data_pad[2] = link2_data_p;
    assign link_data_pad[3] = link3_data_p;
    assign link_clk_pad     = {link3_clk_p, link2_clk_p, link1_clk_p, link0_clk_p};

    for (genvar link = 0; link < LINKS; link++) begin : g_link
        logic               rx_clk;
        logic [4*LANES-1:0] rx_bits;
        logic [LANES-1:0]   delay_loadn;
        logic [LANES-1:0]   delay_move;
        logic [LANES-1:0]   delay_direction;
        logic [LANES-1:0]   delay_limit;
        logic [23:0]        unused_frame_event;
        logic [4:0]         unused_frame_count;
        logic [6:0]         unused_arrival_phase;
        logic [5:0]         unused_lanes_locked;
        logic               unused_recovering;
        logic [5:0]         unused_buffer_level;

        link_rx_phy #(
            .LANES (LANES)
        ) phy (
            .clk_pad         (link_clk_pad[link]),
            .data_pad        (link_data_pad[link]),
            .phy_reset       (link_phy_reset),
            .eclk_stop       (link_eclk_stop),
            .delay_loadn     (delay_loadn),
            .delay_move      (delay_move),
            .delay_direction (delay_direction),
            .delay_limit     (delay_limit),
            .rx_clk          (rx_clk),
            .rx_bits         (rx_bits)
        );

        link_receiver #(
            .LINK (2'(link))
        ) receiver (
            .rx_clk          (rx_clk),
            .rx_rst          (rst_rx[link]),
            .rx_bits         (rx_bits),
            .delay_loadn     (delay_loadn),
            .delay_move      (delay_move),
            .delay_direction (delay_direction),
            .delay_limit     (delay_limit),
            .clk120          (clk120),
            .rst120          (reset120),
            .event_phase     (event_phase),
            .event_number    (event_number),
            .period_end      (period_end),
            .unmask_frames   (unmask_frames),
            .realign_request (link_realign[link]),
            .track_valid     (track_valid[link]),
            .track_slot      (track_slot[link]),
            .track_word      (track_word[link]),
            .frame_end       (frame_end[link]),
            .frame_good      (frame_good[link]),
            .frame_event     (unused_frame_event),
            .frame_count     (unused_frame_count),
            .arrival_phase   (unused_arrival_phase),
            .verdict_valid   (verdict_valid[link]),
            .verdict_accept  (verdict_accept[link]),
            .verdict_flags   (verdict_flags[link]),
            .link_aligned    (link_aligned[link]),
            .lanes_locked    (unused_lanes_locked),
            .clock_present   (clock_present[link]),
            .recovering      (unused_recovering),
            .buffer_level    (unused_buffer_level)
        );
    end

    // ---- Link verdicts at release ----------------------------------------------
    // Every receiver decides on the cycle after the period ends and presents its
    // verdict on the release cycle. A link that is not enabled is masked
    // whatever its verdict.
    logic [3:0] link_taken;

    assign link_accept = verdict_accept;
    assign link_taken  = verdict_accept & link_enable;

    // ========================================================================
    // Decoders, candidate store and MET
    // ========================================================================
    // One decoder serves the two links of each side. The store numbers the
    // candidates of the released frames, broadcasts them to the engines and
    // issues the pair rows. The MET accumulator reads the prompt tracks from
    // the decoders through the store's read ports.
    logic [31:0]           cand_cuts;
    logic [31:0]           prompt_cuts;
    logic [9:0]            prompt_z0_max;

    logic [1:0]            unused_release_valid;
    logic [3:0][19:0]      release_cand;
    logic [3:0][19:0]      release_prompt;
    logic [3:0][3:0]       release_frame;
    logic [1:0]            sums_valid;
    logic [3:0][18:0]      sum_px;
    logic [3:0][18:0]      sum_py;
    logic [3:0][18:0]      sum_pt;
    logic [1:0]            side_read_valid;
    logic [1:0]            side_read_link;
    logic [1:0][3:0]       side_read_frame;
    logic [1:0][4:0]       side_read_slot;
    logic [1:0]            side_valid;
    logic [1:0][143:0]     side_data;
    logic [1:0]            side_stale;
    logic [3:0]            queue_overflow;
    logic [3:0]            sum_late;
    logic [3:0]            release_unclosed;
    logic [11:0]           unused_cut_bits;
    logic                  unused_sums_valid;

    assign unused_cut_bits = {cand_cuts[31], cand_cuts[27:26], cand_cuts[15:13],
                              prompt_cuts[31], prompt_cuts[27:26], prompt_cuts[15:13]};
    assign unused_sums_valid = sums_valid[1];

    for (genvar side = 0; side < 2; side++) begin : g_side
        track_decoder #(
            .SIDE (side)
        ) decoder (
            .clk120             (clk120),
            .reset120           (reset120),
            .cand_quality_min   (cand_cuts[30:28]),
            .cand_kappa_max     (cand_cuts[12:0]),
            .cand_d0_min        (cand_cuts[25:16]),
            .prompt_quality_min (prompt_cuts[30:28]),
            .prompt_kappa_max   (prompt_cuts[12:0]),
            .prompt_d0_max      (prompt_cuts[25:16]),
            .prompt_z0_max      (prompt_z0_max),
            .track_valid        (track_valid[2*side +: 2]),
            .track_slot         (track_slot[2*side +: 2]),
            .track_word         (track_word[2*side +: 2]),
            .frame_end          (frame_end[2*side +: 2]),
            .frame_good         (frame_good[2*side +: 2]),
            .verdict_valid      (verdict_valid[2*side +: 2]),
            .verdict_accept     (link_taken[2*side +: 2]),
            .verdict_take       (release_take),
            .release_valid      (unused_release_valid[side]),
            .release_cand       (release_cand[2*side +: 2]),
            .release_prompt     (release_prompt[2*side +: 2]),
            .release_frame      (release_frame[2*side +: 2]),
            .sums_valid         (sums_valid[side]),
            .sum_px             (sum_px[2*side +: 2]),
            .sum_py             (sum_py[2*side +: 2]),
            .sum_pt             (sum_pt[2*side +: 2]),
            .read_valid         (side_read_valid[side]),
            .read_link          (side_read_link[side]),
            .read_frame         (side_read_frame[side]),
            .read_slot          (side_read_slot[side]),
            .record_valid       (side_valid[side]),
            .record_data        (side_data[side]),
            .record_stale       (side_stale[side]),
            .queue_overflow     (queue_overflow[2*side +: 2]),
            .sum_late           (sum_late[2*side +: 2]),
            .release_unclosed   (release_unclosed[2*side +: 2])
        );
    end

    logic [1:0]            met_read_valid;
    logic [1:0]            met_read_link;
    logic [1:0][3:0]       met_read_frame;
    logic [1:0][4:0]       met_read_slot;

    logic [7:0]            cand_we;
    logic [7:0][5:0]       cand_addr;
    logic [7:0][143:0]     cand_data;
    logic [7:0]            row_issue;
    logic [7:0]            pair_valid;
    logic [7:0][4:0]       pair_i;
    logic [7:0][4:0]       pair_j;
    logic [7:0]            pair_table;
    logic [7:0][5:0]       pair_row;
    logic [7:0][1:0]       pair_event;

    logic                  count_valid;
    logic [2:0]            count_tag;
    logic [1:0]            count_slot;
    logic [5:0]            cand_count;
    logic                  cand_overflow;
    logic                  store_event_valid;
    logic [2:0]            store_event_tag;
    logic [15:0]           unused_store_skips;
    logic                  store_skip;
    logic                  store_error;

    candidate_store store (
        .clk120          (clk120),
        .reset120        (reset120),
        .record_valid    (record_valid),
        .record_tag      (record_tag),
        .record_take     (record_take),
        .link_candidates (release_cand),
        .link_frame      (release_frame),
        .read_valid      (side_read_valid),
        .read_link       (side_read_link),
        .read_frame      (side_read_frame),
        .read_slot       (side_read_slot),
        .met_read_valid  (met_read_valid),
        .met_read_link   (met_read_link),
        .met_read_frame  (met_read_frame),
        .met_read_slot   (met_read_slot),
        .side_valid      (side_valid),
        .side_data       (side_data),
        .side_stale      (side_stale),
        .cand_we         (cand_we),
        .cand_addr       (cand_addr),
        .cand_data       (cand_data),
        .row_issue       (row_issue),
        .pair_valid      (pair_valid),
        .pair_i          (pair_i),
        .pair_j          (pair_j),
        .pair_table      (pair_table),
        .pair_row        (pair_row),
        .pair_event      (pair_event),
        .count_valid     (count_valid),
        .count_tag       (count_tag),
        .count_slot      (count_slot),
        .cand_count      (cand_count),
        .cand_overflow   (cand_overflow),
        .event_valid     (store_event_valid),
        .event_tag       (store_event_tag),
        .skip_count      (unused_store_skips),
        .skip            (store_skip),
        .read_error      (store_error)
    );

    logic                  met_valid;
    logic [2:0]            met_tag;
    logic [15:0]           met_magnitude;
    logic [12:0]           met_phi;
    logic [15:0]           met_sumpt;
    logic                  unused_bins_valid;
    logic [2:0]            unused_bins_tag;
    logic                  unused_bin_ready;
    logic                  unused_bin_valid;
    logic [18:0]           unused_bin_px;
    logic [18:0]           unused_bin_py;
    logic                  met_error;

    // The z0 bins feed the second MET sum of a later release and are not read
    met_accumulator met (
        .clk120         (clk120),
        .reset120       (reset120),
        .event_valid    (store_event_valid),
        .event_tag      (store_event_tag),
        .link_prompts   (release_prompt),
        .link_frame     (release_frame),
        .sums_valid     (sums_valid[0]),
        .link_px        (sum_px),
        .link_py        (sum_py),
        .link_pt        (sum_pt),
        .met_valid      (met_valid),
        .met_tag        (met_tag),
        .met_magnitude  (met_magnitude),
        .met_phi        (met_phi),
        .met_sumpt      (met_sumpt),
        .read_valid     (met_read_valid),
        .read_link      (met_read_link),
        .read_frame     (met_read_frame),
        .read_slot      (met_read_slot),
        .side_valid     (side_valid),
        .side_data      (side_data),
        .bins_valid     (unused_bins_valid),
        .bins_tag       (unused_bins_tag),
        .bin_read_valid (1'b0),
        .bin_read_tag   (3'd0),
        .bin_read_bin   (6'd0),
        .bin_read_ready (unused_bin_ready),
        .bin_data_valid (unused_bin_valid),
        .bin_px         (unused_bin_px),
        .bin_py         (unused_bin_py),
        .met_error      (met_error)
    );

    // ========================================================================
    // Pair engines
    // ========================================================================
    logic             settings_release;
    logic [31:0]      engine_settings;
    logic [10:0]      release_min_dphi;
    logic [7:0]       release_z_window;
    logic [10:0]      min_dphi;
    logic [7:0]       z_window;
    logic [12:0]      unused_engine_bits;
    logic [7:0]       vote_issue;
    logic [7:0][5:0]  vote_row;
    logic [7:0]       vote_valid;
    logic [7:0]       vote_outside;
    logic [7:0][6:0]  vote_column;
    logic [7:0][6:0]  vote_gridrow;
    logic [7:0][7:0]  vote_quality;
    logic [7:0][6:0]  record_address;
    logic [7:0][47:0] record_even_data;
    logic [7:0][47:0] record_odd_data;

    // ---- Settings of an event in the engines --------------------------------------
    // The settings unit switches on the release cycle while the rows of the event
    // released then run on into the next period, so its engine settings are kept
    // from that cycle, and only a taken release, whose rows follow, loads them. An engine takes MIN_DPHI from its port 4 cycles and
    // Z_WINDOW 25 cycles after a row, so they are loaded here a cycle ahead, with
    // rows 3 and 24. Every row of an event then sees one value, even when the rows
    // of two events follow without a gap.
    localparam logic [5:0] MIN_DPHI_ROW = 6'd3;
    localparam logic [5:0] Z_WINDOW_ROW = 6'd24;

    assign settings_release   = release_cycle;
    assign unused_engine_bits = {engine_settings[31:24], engine_settings[15:11]};

    always_ff @(posedge clk120) begin
        if (release_take) begin
            release_min_dphi <= engine_settings[10:0];
            release_z_window <= engine_settings[23:16];
        end
        if (row_issue[0] && pair_row[0] == MIN_DPHI_ROW)
            min_dphi <= release_min_dphi;
        if (row_issue[0] && pair_row[0] == Z_WINDOW_ROW)
            z_window <= release_z_window;
    end

    for (genvar e = 0; e < ENGINES; e++) begin : g_engine
        logic [10:0] unused_vote_z;

        pair_engine engine (
            .clk120           (clk120),
            .reset120         (reset120),
            .min_dphi         (min_dphi),
            .z_window         (z_window),
            .cand_we          (cand_we[e]),
            .cand_addr        (cand_addr[e]),
            .cand_data        (cand_data[e]),
            .row_issue        (row_issue[e]),
            .pair_valid       (pair_valid[e]),
            .pair_i           (pair_i[e]),
            .pair_j           (pair_j[e]),
            .pair_table       (pair_table[e]),
            .pair_row         (pair_row[e]),
            .pair_event       (pair_event[e]),
            .vote_issue       (vote_issue[e]),
            .vote_row         (vote_row[e]),
            .vote_valid       (vote_valid[e]),
            .vote_outside     (vote_outside[e]),
            .vote_column      (vote_column[e]),
            .vote_gridrow     (vote_gridrow[e]),
            .vote_quality     (vote_quality[e]),
            .vote_z           (unused_vote_z),
            .record_even_addr (record_address[e]),
            .record_even_data (record_even_data[e]),
            .record_odd_addr  (record_address[e]),
            .record_odd_data  (record_odd_data[e])
        );
    end

    // The engines run in lockstep, so engine 0 marks the rows for all eight
    logic [7:1]      unused_vote_issue;
    logic [7:1][5:0] unused_vote_row;
    logic            event_start;
    logic            last_row;

    assign unused_vote_issue = vote_issue[7:1];
    assign unused_vote_row   = vote_row[7:1];
    assign event_start       = vote_issue[0] && vote_row[0] == 6'd0;
    assign last_row          = vote_issue[0] && vote_row[0] == 6'(ROWS - 1);

    // ========================================================================
    // Vote grid and clustering
    // ========================================================================
    logic [15:0]       entry_read;
    logic [15:0][29:0] entry_data;
    logic [15:0]       entry_empty;
    logic              grid_ready;
    logic              event_done;
    logic [7:0]        event_dropcount;
    logic              event_votedrop;
    logic              result_due;
    logic              result_gridinvalid;
    logic              staging_error;

    vote_admission admission (
        .clk120             (clk120),
        .rst120             (reset120),
        .clk80              (clk80),
        .rst80              (reset80),
        .event_start        (event_start),
        .vote_valid         (vote_valid),
        .vote_column        (vote_column),
        .vote_gridrow       (vote_gridrow),
        .vote_quality       (vote_quality),
        .grid_ready         (grid_ready),
        .entry_read         (entry_read),
        .entry_data         (entry_data),
        .entry_empty        (entry_empty),
        .event_done         (event_done),
        .event_dropcount    (event_dropcount),
        .event_votedrop     (event_votedrop),
        .result_due         (result_due),
        .result_gridinvalid (result_gridinvalid),
        .staging_error      (staging_error)
    );

    logic [15:0]         unused_bank_report_valid;
    logic                report_valid;
    logic [1:0]          report_copy;
    logic [63:0][32:0]   report;
    logic                read_valid;
    logic [1:0]          read_copy;
    logic [6:0]          read_column;
    logic [6:0]          read_gridrow;
    logic                read_data_valid;
    logic [8:0][17:0]    read_bins;
    logic                release_valid;
    logic [1:0]          release_copy;
    logic                hold_error;
    logic                cluster_error;

    // Quality ranks ahead of count, as the vertex efficiency run chose
    vote_grid #(
        .COUNT_FIRST (1'b0)
    ) grid (
        .clk80             (clk80),
        .rst80             (reset80),
        .entry_empty       (entry_empty),
        .entry_read        (entry_read),
        .entry_data        (entry_data),
        .grid_ready        (grid_ready),
        .bank_report_valid (unused_bank_report_valid),
        .report_valid      (report_valid),
        .report_copy       (report_copy),
        .report            (report),
        .read_valid        (read_valid),
        .read_copy         (read_copy),
        .read_column       (read_column),
        .read_gridrow      (read_gridrow),
        .read_data_valid   (read_data_valid),
        .read_bins         (read_bins),
        .release_valid     (release_valid),
        .release_copy      (release_copy),
        .hold_error        (hold_error)
    );

    logic              result_strobe;
    logic              result_late;
    logic [3:0][44:0]  result_vertices;

    cluster #(
        .COUNT_FIRST  (1'b0),
        .RANK_BY_NSUM (1'b0)
    ) clustering (
        .clk80              (clk80),
        .rst80              (reset80),
        .report_valid       (report_valid),
        .report_copy        (report_copy),
        .report             (report),
        .read_valid         (read_valid),
        .read_copy          (read_copy),
        .read_column        (read_column),
        .read_gridrow       (read_gridrow),
        .read_data_valid    (read_data_valid),
        .read_bins          (read_bins),
        .release_valid      (release_valid),
        .release_copy       (release_copy),
        .cluster_error      (cluster_error),
        .clk120             (clk120),
        .rst120             (reset120),
        .result_due         (result_due),
        .result_gridinvalid (result_gridinvalid),
        .result_strobe      (result_strobe),
        .result_late        (result_late),
        .result_vertices    (result_vertices)
    );

    // ========================================================================
    // Events between row 0 and the result
    // ========================================================================
    // Each event keeps its builder tag, outside count and drop figures from
    // its first vote row to its result. The result comes a fixed number of
    // cycles after event_start, so every entry counts down to it instead of
    // being matched by order or by event phase, and an event released before
    // a RESYNC keeps its own schedule. The drop figures come DONE_CYCLE after
    // event_start, which is after the next event_start when a RESYNC brings
    // that one 70 cycles on, so they are matched by the count as well.
    localparam int DONE_CYCLE = 71;

    typedef struct packed {
        logic [2:0] tag;
        logic [1:0] slot;
        logic [7:0] outside;
        logic [7:0] drops;
        logic       votedrop;
    } carried_t;

    typedef struct packed {
        logic       active;
        logic [7:0] count;
        carried_t   carried;
    } flight_t;

    logic [2:0]  store_tag;
    logic [1:0]  store_slot;
    flight_t     flight [3];
    logic [1:0]  flight_next;
    logic [1:0]  flight_last;
    logic [8:0]  outside_sum;
    logic [7:0]  outside_count;
    logic [7:0]  outside_total;

    always_comb begin
        outside_sum = event_start ? 9'd0 : 9'(outside_count);
        for (int e = 0; e < ENGINES; e++)
            outside_sum = outside_sum + 9'(vote_outside[e]);
    end

    assign outside_total = outside_sum > 9'd255 ? 8'd255 : outside_sum[7:0];

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            store_tag     <= '0;
            store_slot    <= '0;
            outside_count <= '0;
            flight_next   <= '0;
            flight_last   <= '0;
            for (int k = 0; k < 3; k++)
                flight[k] <= '0;
        end else begin
            // the store counts an event's candidates before its first row
            if (count_valid) begin
                store_tag  <= count_tag;
                store_slot <= count_slot;
            end

            if (vote_issue[0])
                outside_count <= outside_total;

            for (int k = 0; k < 3; k++)
                if (flight[k].active) begin
                    flight[k].count <= flight[k].count - 8'd1;
                    if (flight[k].count == 8'd0)
                        flight[k].active <= 1'b0;
                end

            if (event_start) begin
                flight[flight_next].active      <= 1'b1;
                flight[flight_next].count       <= 8'(RESULT_CYCLE - 1);
                flight[flight_next].carried.tag  <= store_tag;
                flight[flight_next].carried.slot <= store_slot;
                flight_last <= flight_next;
                flight_next <= flight_next == 2'd2 ? 2'd0 : flight_next + 2'd1;
            end
            if (last_row)
                flight[flight_last].carried.outside <= outside_total;
            for (int k = 0; k < 3; k++)
                if (event_done && flight[k].active
                    && flight[k].count == 8'(RESULT_CYCLE - DONE_CYCLE)) begin
                    flight[k].carried.drops    <= event_dropcount;
                    flight[k].carried.votedrop <= event_votedrop;
                end
        end
    end

    // ---- Due event ---------------------------------------------------------------
    logic       due_found;
    carried_t   due_event;
    logic       stats_valid;
    logic [2:0] stats_tag;
    logic [1:0] stats_slot;
    logic       stats_gridinvalid;
    logic       stats_votedrop;
    logic [7:0] stats_drops;
    logic [7:0] stats_outside;
    logic       flight_error;

    always_comb begin
        due_found = 1'b0;
        due_event = flight[0].carried;
        for (int k = 0; k < 3; k++)
            if (flight[k].active && flight[k].count == 8'd0) begin
                due_found = 1'b1;
                due_event = flight[k].carried;
            end
    end

    // The statistics and the tag of the vertex detail pass are presented on
    // the cycle of result_strobe, one cycle after result_due.
    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            stats_valid       <= 1'b0;
            stats_tag         <= '0;
            stats_slot        <= '0;
            stats_gridinvalid <= 1'b0;
            stats_votedrop    <= 1'b0;
            stats_drops       <= '0;
            stats_outside     <= '0;
            flight_error      <= 1'b0;
        end else begin
            stats_valid <= result_due && due_found;
            if (result_due) begin
                stats_tag         <= due_event.tag;
                stats_slot        <= due_event.slot;
                stats_gridinvalid <= result_gridinvalid;
                stats_votedrop    <= due_event.votedrop;
                stats_drops       <= due_event.drops;
                stats_outside     <= due_event.outside;
            end
            if (result_due && !due_found)
                flight_error <= 1'b1;
        end
    end

    // ========================================================================
    // Vertex details
    // ========================================================================
    logic        vertex_valid;
    logic [2:0]  vertex_tag;
    logic [1:0]  vertex_index;
    logic [71:0] vertex_block;
    logic        detail_error;

    vertex_detail details (
        .clk120           (clk120),
        .rst120           (reset120),
        .result_strobe    (result_strobe),
        .result_vertices  (result_vertices),
        .result_event     (stats_slot),
        .result_tag       (stats_tag),
        .record_address   (record_address),
        .record_even_data (record_even_data),
        .record_odd_data  (record_odd_data),
        .vertex_valid     (vertex_valid),
        .vertex_tag       (vertex_tag),
        .vertex_index     (vertex_index),
        .vertex_block     (vertex_block),
        .detail_error     (detail_error)
    );

    // ========================================================================
    // Event builder and output link
    // ========================================================================
    logic        word_load;
    logic [47:0] word_data;
    logic        frame_busy;
    logic [15:0] unused_frame_count;
    logic [15:0] late_count;
    logic [15:0] unused_skip_count;
    logic        frame_skip;
    logic        frame_late;

    event_builder #(
        .FRAME_DELAY (FRAME_DELAY)
    ) builder (
        .clk120        (clk120),
        .reset120      (reset120),
        .verdict_valid  (release_strobe),
        .verdict_accept (link_taken),
        .verdict_flags  (verdict_flags),
        .record_valid  (record_valid),
        .record_tag    (record_tag),
        .record_send   (record_send),
        .record_event  (record_event),
        .record_resync (record_resync),
        .record_orbit  (record_orbit),
        .count_valid   (count_valid),
        .count_tag     (count_tag),
        .cand_count    (cand_count),
        .cand_overflow (cand_overflow),
        .met_valid     (met_valid),
        .met_tag       (met_tag),
        .met_magnitude (met_magnitude),
        .met_phi       (met_phi),
        .met_sumpt     (met_sumpt),
        .stats_valid   (stats_valid),
        .stats_tag     (stats_tag),
        .grid_invalid  (stats_gridinvalid),
        .vote_drop     (stats_votedrop),
        .drop_count    (stats_drops),
        .outside_count (stats_outside),
        .vertex_valid  (vertex_valid),
        .vertex_tag    (vertex_tag),
        .vertex_index  (vertex_index),
        .vertex_block  (vertex_block),
        .met2_valid    (1'b0),
        .met2_tag      (3'd0),
        .met2_word     (48'd0),
        .word_load     (word_load),
        .word_data     (word_data),
        .frame_busy    (frame_busy),
        .frame_count   (unused_frame_count),
        .late_count    (late_count),
        .skip_count    (unused_skip_count),
        .skip          (frame_skip),
        .late          (frame_late)
    );

    output_link #(
        .LANES (3)
    ) out_link (
        .clk120    (clk120),
        .reset120  (reset120),
        .clk240    (clk240),
        .reset240  (reset240),
        .word_load (word_load),
        .word_data (word_data),
        .data_pad  (out_data_p),
        .clk_pad   (out_clk_p)
    );

    // ========================================================================
    // Management
    // ========================================================================
    logic        frame_busy_last;
    logic        frame_start;
    logic [3:0]  aligned_last;
    logic [3:0]  clock_last;
    logic [3:0]  count_crc_error;
    logic [3:0]  count_window_miss;
    logic [3:0]  count_event_mismatch;
    logic [3:0]  count_align_loss;
    logic [3:0]  count_clock_loss;
    logic        count_bc0_error;
    logic        count_unknown_command;
    logic [15:0] bc0_count_last;
    logic [15:0] unknown_count_last;

    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            frame_busy_last    <= 1'b0;
            aligned_last       <= '0;
            clock_last         <= '0;
            bc0_count_last     <= '0;
            unknown_count_last <= '0;
        end else begin
            frame_busy_last    <= frame_busy;
            aligned_last       <= link_aligned;
            clock_last         <= clock_present;
            bc0_count_last     <= bc0_error_count;
            unknown_count_last <= unknown_count;
        end
    end

    assign frame_start           = frame_busy && !frame_busy_last;
    assign count_align_loss      = aligned_last & ~link_aligned;
    assign count_clock_loss      = clock_last & ~clock_present;
    assign count_bc0_error       = bc0_error_count != bc0_count_last;
    assign count_unknown_command = unknown_count != unknown_count_last;

    for (genvar link = 0; link < LINKS; link++) begin : g_count
        assign count_crc_error[link]      = release_strobe && verdict_flags[link][4];
        assign count_window_miss[link]    = release_strobe && verdict_flags[link][1];
        assign count_event_mismatch[link] = release_strobe && verdict_flags[link][0];
    end

    // No register reads the PHY interrupt, so the PHY is polled over MDIO
    logic unused_phy_interrupt;

    assign unused_phy_interrupt = phy_int_n;

    mgmt_top management (
        .osc_clk                  (osc_clk),
        .osc_reset_request        (1'b0),
        .mac_clk                  (mac_clk),
        .mac_reset_request        (rst_mac),
        .phy_rx_reset_request     (rst_phy_rx),
        .clk120                   (clk120),
        .clk120_reset_request     (rst_clk120),
        .clk40                    (clk40),
        .clk40_reset_request      (rst_clk40),
        .core_pll_lock            (core_locked),
        .top_pll_lock             (mac_locked),
        .core_lock_lost           (core_lock_lost),
        .top_lock_lost            (top_lock_lost),
        .domains_in_reset         (domains_in_reset_cdc_src),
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
        .event_release            (settings_release),
        .resync_offset            (resync_offset),
        .link_enable              (link_enable),
        .link_realign             (link_realign),
        .unmask_frames            (unmask_frames),
        .cand_cuts                (cand_cuts),
        .prompt_cuts              (prompt_cuts),
        .prompt_z0_max            (prompt_z0_max),
        .engine_settings          (engine_settings),
        .spy_word_load            (word_load),
        .spy_word_data            (word_data),
        .spy_frame_busy           (frame_busy),
        .count_event              (frame_start),
        .count_crc_error          (count_crc_error),
        .count_align_loss         (count_align_loss),
        .count_clock_loss         (count_clock_loss),
        .count_window_miss        (count_window_miss),
        .count_event_mismatch     (count_event_mismatch),
        .count_bc0_error          (count_bc0_error),
        .count_unknown_command    (count_unknown_command),
        .count_candidate_overflow (count_valid && cand_overflow),
        .count_grid_invalid       (result_due && result_gridinvalid),
        .count_frame_skip         (frame_skip),
        .count_frame_late         (frame_late),
        .vote_drop_valid          (event_done),
        .vote_drop_count          (event_dropcount)
    );

    // ========================================================================
    // Status LEDs
    // ========================================================================
    // The LEDs are driven from osc_clk, so they still show the lock state
    // when the crossing clock is absent.
    logic [7:0]  active_count;
    logic [23:0] error_count;
    logic [15:0] late_count_last;
    logic        error_event;
    logic        frame_active_cdc_src;
    logic        error_seen_cdc_src;
    logic        grid_error_cdc_src;

    assign error_event = (release_strobe && link_taken != link_enable)
                      || (event_done && event_votedrop)
                      || (result_strobe && result_late)
                      || late_count != late_count_last
                      || staging_error || detail_error || flight_error || store_error
                      || met_error || queue_overflow != '0 || sum_late != '0
                      || release_unclosed != '0 || frame_skip || store_skip;

    // A frame every event period keeps the activity count from running out,
    // and an error holds its LED for about 140 ms so that it can be seen.
    always_ff @(posedge clk120 or posedge reset120) begin
        if (reset120) begin
            active_count         <= '0;
            error_count          <= '0;
            late_count_last      <= '0;
            frame_active_cdc_src <= 1'b0;
            error_seen_cdc_src   <= 1'b0;
        end else begin
            late_count_last <= late_count;
            if (frame_start)
                active_count <= '1;
            else if (active_count != '0)
                active_count <= active_count - 8'd1;
            if (error_event)
                error_count <= '1;
            else if (error_count != '0)
                error_count <= error_count - 24'd1;
            frame_active_cdc_src <= active_count != '0;
            error_seen_cdc_src   <= error_count != '0;
        end
    end

    always_ff @(posedge clk80 or posedge reset80) begin
        if (reset80)
            grid_error_cdc_src <= 1'b0;
        else
            grid_error_cdc_src <= hold_error || cluster_error;
    end

    // Each source gets its own synchronizer, so every bit is bounded as a
    // single level by the osc_clk period.
    logic [1:0] locked_at_osc;
    logic       active_at_osc;
    logic       error_at_osc;
    logic       grid_error_at_osc;

    cdc_sync #(
        .WIDTH (2)
    ) lock_sync (
        .clk      (osc_clk),
        .rst      (osc_reset),
        .async_in ({mac_locked, core_locked}),
        .sync_out (locked_at_osc)
    );

    cdc_sync active_sync (
        .clk      (osc_clk),
        .rst      (osc_reset),
        .async_in (frame_active_cdc_src),
        .sync_out (active_at_osc)
    );

    cdc_sync error_sync (
        .clk      (osc_clk),
        .rst      (osc_reset),
        .async_in (error_seen_cdc_src),
        .sync_out (error_at_osc)
    );

    cdc_sync grid_error_sync (
        .clk      (osc_clk),
        .rst      (osc_reset),
        .async_in (grid_error_cdc_src),
        .sync_out (grid_error_at_osc)
    );

    assign led = {error_at_osc || grid_error_at_osc, active_at_osc, locked_at_osc};

endmodule
