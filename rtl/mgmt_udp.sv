// ============================================================================
// mgmt_udp.sv  Ethernet, ARP, IPv4 and UDP framing
// ============================================================================

module mgmt_udp #(
    parameter logic [47:0] BOARD_MAC = 48'h02_4C_31_56_00_01,
    parameter logic [31:0] BOARD_IP  = 32'hC0_A8_01_64,
    parameter logic [15:0] UDP_PORT  = 16'd50000
) (
    input  logic         mac_clk,
    input  logic         mac_reset,

    // ---- MAC receive -----------------------------------------------------------
    input  logic         rx_valid,
    input  logic [7:0]   rx_byte,
    input  logic         rx_end,
    input  logic         rx_good,
    output logic         rx_take,

    // ---- MAC transmit ----------------------------------------------------------
    output logic         tx_valid,
    output logic [7:0]   tx_byte,
    output logic         tx_last,
    input  logic         tx_ready,
    input  logic         tx_frame_end,

    // ---- Requests to the engine ------------------------------------------------
    output logic         request_valid,
    input  logic         request_ready,
    output logic [159:0] request_payload,
    output logic [47:0]  request_mac,
    output logic [31:0]  request_ip,
    output logic [15:0]  request_port,

    // ---- Answers from the engine -----------------------------------------------
    input  logic         answer_valid,
    output logic         answer_ready,
    input  logic [127:0] answer_payload,
    input  logic [47:0]  answer_mac,
    input  logic [31:0]  answer_ip,
    input  logic [15:0]  answer_port,
    output logic         answer_busy
);

    localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
    localparam logic [15:0] ETHERTYPE_ARP  = 16'h0806;

    localparam int REQUEST_LENGTH = 20;
    localparam int ANSWER_LENGTH  = 16;
    localparam int FRAME_BYTES    = 14 + 20 + 8 + ANSWER_LENGTH;
    localparam int ARP_BYTES      = 42;

    // ========================================================================
    // Receive parser
    // ========================================================================
    logic [6:0]   next_offset;
    logic [7:0]   previous_byte;
    logic         unicast;
    logic         broadcast;
    logic [7:0]   type_high;
    logic         is_arp;
    logic         is_ipv4;
    logic         arp_ok;
    logic         ip_ok;
    logic [16:0]  header_sum;
    logic [47:0]  source_mac;
    logic [31:0]  source_ip;
    logic [15:0]  source_port;
    logic [159:0] payload;

    logic         arp_pending;
    logic [47:0]  arp_mac;
    logic [31:0]  arp_ip;

    logic         header_good;
    logic         long_for_arp;
    logic         long_for_udp;
    logic         arp_fields_ok;
    logic         udp_fields_ok;
    logic         frame_is_arp;
    logic         frame_is_udp;
    logic         load_arp;
    logic         load_request;
    logic         end_blocked;
    logic         consume;

    // The verdict is registered on the end entry and the slot is loaded one
    // cycle later, so the wide load enable starts from a flop. The slot counts
    // as occupied in that cycle. The field checks are combined a cycle after
    // they settle, and the length is added in the cycle its byte is taken,
    // because the end entry of a shortest request can follow that byte at once.
    assign frame_is_arp = rx_good && arp_fields_ok;
    assign frame_is_udp = rx_good && udp_fields_ok;

    assign end_blocked = rx_end && ((frame_is_arp && (arp_pending || load_arp)) ||
                                    (frame_is_udp && (request_valid || load_request)));
    assign rx_take     = rx_valid && !end_blocked;
    assign consume     = rx_valid && !rx_end;

    // ---- Field checks ----------------------------------------------------------
    // Every check and capture window is decoded from the offset of the next
    // byte while the current one is taken, so the byte compares and the wide
    // capture enables start from flops. A mismatch is registered and clears its flag a cycle
    // later, still long before the length flags are set.
    function automatic logic [7:0] byte_of(input logic [47:0] value, input int index, input int width);
        return value[8 * (width - 1 - index) +: 8];
    endfunction

    logic take_end;

    assign take_end = rx_take && rx_end;

    typedef struct packed {
        logic       mac_check;
        logic [7:0] mac_expected;
        logic       arp_check;
        logic [7:0] arp_expected;
        logic       ip_check;
        logic [7:0] ip_expected;
        logic       ip_any_df;
        logic       source_mac;
        logic       type_high;
        logic       type_low;
        logic       sum_step;
        logic       header_end;
        logic       arp_long;
        logic       udp_long;
        logic       source_ip;
        logic       source_port;
        logic       payload;
    } window_t;

    function automatic window_t window_at(input logic [6:0] at, input logic arp, input logic ipv4);
        window_t w;
        w = '0;
        if (at < 7'd6) begin
            w.mac_check    = 1'b1;
            w.mac_expected = byte_of(BOARD_MAC, int'(at), 6);
        end
        case (at)
            7'd14:   begin w.arp_check = 1'b1; w.arp_expected = 8'h00; end
            7'd15:   begin w.arp_check = 1'b1; w.arp_expected = 8'h01; end
            7'd16:   begin w.arp_check = 1'b1; w.arp_expected = 8'h08; end
            7'd17:   begin w.arp_check = 1'b1; w.arp_expected = 8'h00; end
            7'd18:   begin w.arp_check = 1'b1; w.arp_expected = 8'h06; end
            7'd19:   begin w.arp_check = 1'b1; w.arp_expected = 8'h04; end
            7'd20:   begin w.arp_check = 1'b1; w.arp_expected = 8'h00; end
            7'd21:   begin w.arp_check = 1'b1; w.arp_expected = 8'h01; end
            7'd38:   begin w.arp_check = 1'b1; w.arp_expected = BOARD_IP[31:24]; end
            7'd39:   begin w.arp_check = 1'b1; w.arp_expected = BOARD_IP[23:16]; end
            7'd40:   begin w.arp_check = 1'b1; w.arp_expected = BOARD_IP[15:8]; end
            7'd41:   begin w.arp_check = 1'b1; w.arp_expected = BOARD_IP[7:0]; end
            default: ;
        endcase
        case (at)
            7'd14:   begin w.ip_check = 1'b1; w.ip_expected = 8'h45; end
            7'd16:   begin w.ip_check = 1'b1; w.ip_expected = 8'h00; end
            7'd17:   begin w.ip_check = 1'b1; w.ip_expected = 8'd48; end
            7'd20:   begin w.ip_check = 1'b1; w.ip_expected = 8'h00; w.ip_any_df = 1'b1; end
            7'd21:   begin w.ip_check = 1'b1; w.ip_expected = 8'h00; end
            7'd23:   begin w.ip_check = 1'b1; w.ip_expected = 8'd17; end
            7'd30:   begin w.ip_check = 1'b1; w.ip_expected = BOARD_IP[31:24]; end
            7'd31:   begin w.ip_check = 1'b1; w.ip_expected = BOARD_IP[23:16]; end
            7'd32:   begin w.ip_check = 1'b1; w.ip_expected = BOARD_IP[15:8]; end
            7'd33:   begin w.ip_check = 1'b1; w.ip_expected = BOARD_IP[7:0]; end
            7'd36:   begin w.ip_check = 1'b1; w.ip_expected = UDP_PORT[15:8]; end
            7'd37:   begin w.ip_check = 1'b1; w.ip_expected = UDP_PORT[7:0]; end
            7'd38:   begin w.ip_check = 1'b1; w.ip_expected = 8'h00; end
            7'd39:   begin w.ip_check = 1'b1; w.ip_expected = 8'(8 + REQUEST_LENGTH); end
            default: ;
        endcase
        w.source_mac  = (at >= 7'd6 && at < 7'd12) || (arp && at >= 7'd22 && at < 7'd28);
        w.type_high   = at == 7'd12;
        w.type_low    = at == 7'd13;
        w.sum_step    = at >= 7'd14 && at < 7'd34 && at[0];
        w.header_end  = at == 7'd34;
        w.arp_long    = at == 7'd45;
        w.udp_long    = at == 7'd65;
        w.source_ip   = (ipv4 && at >= 7'd26 && at < 7'd30) || (arp && at >= 7'd28 && at < 7'd32);
        w.source_port = at == 7'd34 || at == 7'd35;
        w.payload     = at >= 7'd42 && at < 7'(42 + REQUEST_LENGTH);
        return w;
    endfunction

    // The EtherType flags are set at offset 13 and read first by the window
    // of offset 22, so the registered flags are valid wherever they are used.
    window_t here;
    logic    mac_miss;
    logic    broadcast_miss;
    logic    arp_miss;
    logic    ip_miss;

    always_ff @(posedge mac_clk or posedge mac_reset) begin
        if (mac_reset) begin
            here           <= window_at(7'd0, 1'b0, 1'b0);
            mac_miss       <= 1'b0;
            broadcast_miss <= 1'b0;
            arp_miss       <= 1'b0;
            ip_miss        <= 1'b0;
        end else begin
            if (take_end)
                here <= window_at(7'd0, 1'b0, 1'b0);
            else if (consume)
                here <= window_at(next_offset, is_arp, is_ipv4);

            mac_miss       <= consume && here.mac_check && rx_byte != here.mac_expected;
            broadcast_miss <= consume && here.mac_check && rx_byte != 8'hFF;
            arp_miss       <= consume && here.arp_check && rx_byte != here.arp_expected;
            ip_miss        <= consume && here.ip_check &&
                              (rx_byte & {1'b1, !here.ip_any_df, 6'h3F}) != here.ip_expected;
        end
    end

    logic [16:0] sum_next;

    assign sum_next = {1'b0, header_sum[15:0]} + {1'b0, previous_byte, rx_byte} + 17'(header_sum[16]);

    // ---- Frame flags -----------------------------------------------------------
    always_ff @(posedge mac_clk or posedge mac_reset) begin
        if (mac_reset) begin
            next_offset  <= 7'd1;
            unicast      <= 1'b1;
            broadcast    <= 1'b1;
            is_arp       <= 1'b0;
            is_ipv4      <= 1'b0;
            arp_ok       <= 1'b1;
            ip_ok        <= 1'b1;
            header_sum   <= '0;
            header_good  <= 1'b0;
            long_for_arp <= 1'b0;
            long_for_udp <= 1'b0;
        end else if (take_end) begin
            next_offset  <= 7'd1;
            unicast      <= 1'b1;
            broadcast    <= 1'b1;
            is_arp       <= 1'b0;
            is_ipv4      <= 1'b0;
            arp_ok       <= 1'b1;
            ip_ok        <= 1'b1;
            header_sum   <= '0;
            header_good  <= 1'b0;
            long_for_arp <= 1'b0;
            long_for_udp <= 1'b0;
        end else begin
            if (mac_miss)
                unicast <= 1'b0;
            if (broadcast_miss)
                broadcast <= 1'b0;
            if (arp_miss)
                arp_ok <= 1'b0;
            if (ip_miss)
                ip_ok <= 1'b0;

            if (consume) begin
                if (next_offset != '1)
                    next_offset <= next_offset + 7'd1;

                // The EtherType is decoded as it arrives, so no 16-bit compare
                // sits in front of the field checks.
                if (here.type_low) begin
                    is_arp  <= {type_high, rx_byte} == ETHERTYPE_ARP;
                    is_ipv4 <= {type_high, rx_byte} == ETHERTYPE_IPV4;
                end

                if (here.sum_step)
                    header_sum <= sum_next;

                // The sum keeps its last carry unfolded, so both forms of a folded 0xFFFF pass
                if (here.header_end)
                    header_good <= header_sum == 17'h0_FFFF || header_sum == 17'h1_FFFE;
                if (here.arp_long)
                    long_for_arp <= 1'b1;
                if (here.udp_long)
                    long_for_udp <= 1'b1;
            end
        end
    end

    // ---- Captured fields -------------------------------------------------------
    // A byte is consumed only away from an end entry, so the captures need no
    // part of the take decision.
    always_ff @(posedge mac_clk or posedge mac_reset) begin
        if (mac_reset) begin
            previous_byte <= '0;
            type_high     <= '0;
            source_mac    <= '0;
            source_ip     <= '0;
            source_port   <= '0;
            payload       <= '0;
        end else if (consume) begin
            previous_byte <= rx_byte;
            if (here.type_high)
                type_high <= rx_byte;
            if (here.source_mac)
                source_mac <= {source_mac[39:0], rx_byte};
            if (here.source_ip)
                source_ip <= {source_ip[23:0], rx_byte};
            if (here.source_port)
                source_port <= {source_port[7:0], rx_byte};
            if (here.payload)
                payload <= {payload[151:0], rx_byte};
        end
    end

    always_ff @(posedge mac_clk or posedge mac_reset) begin
        if (mac_reset) begin
            arp_fields_ok <= 1'b0;
            udp_fields_ok <= 1'b0;
        end else if (take_end) begin
            arp_fields_ok <= 1'b0;
            udp_fields_ok <= 1'b0;
        end else begin
            arp_fields_ok <= (unicast || broadcast) && is_arp && arp_ok &&
                             (long_for_arp || (consume && here.arp_long));
            udp_fields_ok <= unicast && is_ipv4 && ip_ok && header_good &&
                             (long_for_udp || (consume && here.udp_long));
        end
    end

    // ---- Hand-off ----------------------------------------------------------------
    logic arp_done;

    always_ff @(posedge mac_clk or posedge mac_reset) begin
        if (mac_reset) begin
            load_request <= 1'b0;
            load_arp     <= 1'b0;
        end else begin
            load_request <= take_end && frame_is_udp;
            load_arp     <= take_end && frame_is_arp;
        end
    end

    // The next frame's first bytes touch only the address flags, so the fields
    // still hold the frame that has just ended.
    always_ff @(posedge mac_clk or posedge mac_reset) begin
        if (mac_reset) begin
            request_valid   <= 1'b0;
            request_payload <= '0;
            request_mac     <= '0;
            request_ip      <= '0;
            request_port    <= '0;
            arp_pending     <= 1'b0;
            arp_mac         <= '0;
            arp_ip          <= '0;
        end else begin
            if (request_ready)
                request_valid <= 1'b0;
            if (arp_done)
                arp_pending <= 1'b0;

            if (load_request) begin
                request_valid   <= 1'b1;
                request_payload <= payload;
                request_mac     <= source_mac;
                request_ip      <= source_ip;
                request_port    <= source_port;
            end
            if (load_arp) begin
                arp_pending <= 1'b1;
                arp_mac     <= source_mac;
                arp_ip      <= source_ip;
            end
        end
    end

    // ========================================================================
    // Transmit builder
    // ========================================================================
    // The frame leaves one byte a cycle through a byte multiplexer on the held
    // peer fields, one byte ahead of the MAC. The multiplexer is split at the
    // lanes, which hold the next byte of every group of eight. The IP checksum
    // is summed over three cycles before the first byte.
    localparam logic [31:0] HEADER_CONSTANT = 32'h4500 + 32'(20 + 8 + ANSWER_LENGTH) +
                                              32'h4000 + 32'h4011 +
                                              32'(BOARD_IP[31:16]) + 32'(BOARD_IP[15:0]);

    typedef enum logic [2:0] {
        BUILD_IDLE, BUILD_SUM, BUILD_FOLD, BUILD_COMPLEMENT, BUILD_LOAD, BUILD_SEND, BUILD_WAIT
    } build_state_t;

    build_state_t                 build_state;
    logic                         build_arp;
    logic [47:0]                  peer_mac;
    logic [31:0]                  peer_ip;
    logic [15:0]                  peer_port;
    logic [127:0]                 peer_payload;
    logic [17:0]                  checksum_sum;
    logic [15:0]                  checksum;
    logic [7:0]                   send_byte;
    logic [5:0]                   next_index;
    logic [7:0]                   lane_pick;
    logic [7:0]                   lane_next [8];
    logic [7:0]                   lane [8];
    logic [5:0]                   bytes_left;

    logic [8*FRAME_BYTES-1:0]     udp_frame;
    logic [8*FRAME_BYTES-1:0]     arp_frame;
    logic [7:0]                   frame_byte [64];

    assign udp_frame = {peer_mac, BOARD_MAC, ETHERTYPE_IPV4,
                        16'h4500, 16'(20 + 8 + ANSWER_LENGTH), 16'h0000, 16'h4000, 16'h4011, checksum,
                        BOARD_IP, peer_ip,
                        UDP_PORT, peer_port, 16'(8 + ANSWER_LENGTH), 16'h0000,
                        peer_payload};

    assign arp_frame = {peer_mac, BOARD_MAC, ETHERTYPE_ARP,
                        16'h0001, 16'h0800, 8'h06, 8'h04, 16'h0002,
                        BOARD_MAC, BOARD_IP, peer_mac, peer_ip,
                        {(8 * (FRAME_BYTES - ARP_BYTES)){1'b0}}};

    always_comb begin
        for (int i = 0; i < 64; i++)
            frame_byte[i] = '0;
        for (int i = 0; i < FRAME_BYTES; i++)
            frame_byte[i] = build_arp ? arp_frame[8*(FRAME_BYTES-1-i) +: 8]
                                      : udp_frame[8*(FRAME_BYTES-1-i) +: 8];
    end

    // Lane selection on a one-hot position
    always_comb begin
        for (int group = 0; group < 8; group++) begin
            lane_next[group] = '0;
            for (int position = 0; position < 8; position++)
                if (lane_pick[position])
                    lane_next[group] |= frame_byte[8 * group + position];
        end
    end

    assign arp_done     = build_state == BUILD_IDLE && arp_pending;
    assign answer_ready = build_state == BUILD_IDLE && !arp_pending;

    always_ff @(posedge mac_clk or posedge mac_reset) begin
        if (mac_reset) begin
            build_state  <= BUILD_IDLE;
            build_arp    <= 1'b0;
            peer_mac     <= '0;
            peer_ip      <= '0;
            peer_port    <= '0;
            peer_payload <= '0;
            checksum_sum <= '0;
            checksum     <= '0;
            send_byte    <= '0;
            next_index   <= '0;
            lane_pick    <= '0;
            lane         <= '{default: '0};
            bytes_left   <= '0;
            answer_busy  <= 1'b0;
        end else begin
            case (build_state)
                BUILD_IDLE:
                    if (arp_pending) begin
                        build_state <= BUILD_SUM;
                        build_arp   <= 1'b1;
                        peer_mac    <= arp_mac;
                        peer_ip     <= arp_ip;
                    end else if (answer_valid) begin
                        build_state  <= BUILD_SUM;
                        build_arp    <= 1'b0;
                        peer_mac     <= answer_mac;
                        peer_ip      <= answer_ip;
                        peer_port    <= answer_port;
                        peer_payload <= answer_payload;
                        answer_busy  <= 1'b1;
                    end

                BUILD_SUM: begin
                    checksum_sum <= 18'(HEADER_CONSTANT) + 18'(peer_ip[31:16]) + 18'(peer_ip[15:0]);
                    build_state  <= BUILD_FOLD;
                end

                BUILD_FOLD: begin
                    checksum_sum <= 18'(checksum_sum[15:0]) + 18'(checksum_sum[17:16]);
                    build_state  <= BUILD_COMPLEMENT;
                end

                // The first fold leaves at most one carry, and no second one
                BUILD_COMPLEMENT: begin
                    checksum    <= ~(checksum_sum[15:0] + 16'(checksum_sum[16]));
                    build_state <= BUILD_LOAD;
                end

                BUILD_LOAD: begin
                    send_byte   <= frame_byte[0];
                    next_index  <= 6'd1;
                    lane_pick   <= 8'b0000_0100;
                    for (int group = 0; group < 8; group++)
                        lane[group] <= frame_byte[8 * group + 1];
                    bytes_left  <= build_arp ? 6'(ARP_BYTES) : 6'(FRAME_BYTES);
                    build_state <= BUILD_SEND;
                end

                BUILD_SEND:
                    if (tx_ready) begin
                        send_byte  <= lane[next_index[5:3]];
                        next_index <= next_index + 6'd1;
                        lane_pick  <= {lane_pick[6:0], lane_pick[7]};
                        lane       <= lane_next;
                        bytes_left <= bytes_left - 6'd1;
                        if (bytes_left == 6'd1)
                            build_state <= BUILD_WAIT;
                    end

                default:
                    if (tx_frame_end) begin
                        build_state <= BUILD_IDLE;
                        answer_busy <= 1'b0;
                    end
            endcase
        end
    end

    assign tx_valid = build_state == BUILD_SEND;
    assign tx_byte  = send_byte;
    assign tx_last  = bytes_left == 6'd1;

endmodule
