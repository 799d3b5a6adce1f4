// ============================================================================
// eth_rx_parse.v  ARP and UDP register request receive parser
// ============================================================================

module eth_rx_parse #(
    parameter [15:0] REQUEST_PORT = 16'd17988
) (
    input  wire        eth_rx_clk,
    input  wire        eth_rx_rst,

    input  wire [7:0]  frame_data,
    input  wire        frame_valid,
    input  wire        frame_end,
    input  wire        frame_good,
    input  wire        frame_bad,

    input  wire [47:0] card_mac,
    input  wire [31:0] card_ip,

    input  wire        request_free,
    output reg         ram_write,
    output reg  [5:0]  ram_address,
    output reg  [31:0] ram_data,

    output reg         request_commit,
    output reg  [47:0] source_mac,
    output reg  [31:0] source_ip,
    output reg  [15:0] source_port,
    output reg  [7:0]  request_op,
    output reg  [7:0]  request_count,
    output reg  [31:0] request_sequence,
    output reg  [7:0]  request_status,

    output reg         arp_commit,
    output reg  [47:0] arp_mac,
    output reg  [31:0] arp_ip,

    output reg         event_frame_error,
    output reg         event_request_discarded
);

    // ------------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------------
    reg  [10:0] count;
    reg  [7:0]  data;
    reg         valid;
    reg         ended;
    reg         ended_good;
    reg         ended_bad;
    reg  [7:0]  position;
    reg         mac_match;
    reg         all_ones;

    // decided from the byte count one stage ahead of the parser
    reg         at_start;
    reg         arp_bad;
    reg         ip_bad;
    reg         at_dest;
    reg         at_source_mac;
    reg         at_ethertype;
    reg         at_total_length;
    reg         at_arp_mac;
    reg         at_arp_ip;
    reg         at_source_ip;
    reg         at_source_port;
    reg         at_udp_length;
    reg         at_sequence;
    reg         at_entries;
    reg         at_header_word;
    reg         at_length_need;
    reg         at_checksum_fold;
    reg         at_checksum_check;
    reg         at_udp_total;
    reg         at_lengths;
    reg         at_op;
    reg         at_count;
    reg         at_count_check;

    // Each header check is loaded with the value that the next byte must
    // have, so that only a compare with frame_data remains in the cycle of
    // the byte. The rules are taken from a one-hot mark of the current byte
    // and not from the count, because a decode of the 11-bit count ahead of
    // them took six LUT levels.
    localparam integer MARKS = 42;

    reg  [MARKS-1:0] header_mark;
    reg         arp_check;
    reg         arp_address;
    reg  [7:0]  arp_value;
    reg         ip_check;
    reg         ip_address;
    reg         ip_whole;
    reg  [7:0]  ip_value;

    // rule for the byte after byte n: check, card address, value
    function [9:0] arp_rule(input [5:0] n);
        case (n)
        6'd13, 6'd16, 6'd19:        arp_rule = {2'b10, 8'h00};
        6'd14, 6'd20:               arp_rule = {2'b10, 8'h01};
        6'd15:                      arp_rule = {2'b10, 8'h08};
        6'd17:                      arp_rule = {2'b10, 8'h06};
        6'd18:                      arp_rule = {2'b10, 8'h04};
        6'd37, 6'd38, 6'd39, 6'd40: arp_rule = {2'b11, 8'h00};
        default:                    arp_rule = {2'b00, 8'h00};
        endcase
    endfunction

    // the same with a flag for a compare of the whole byte
    function [10:0] ip_rule(input [5:0] n);
        case (n)
        6'd13:                      ip_rule = {3'b101, 8'h45};
        6'd19:                      ip_rule = {3'b100, 8'h00};
        6'd20:                      ip_rule = {3'b101, 8'h00};
        6'd22:                      ip_rule = {3'b101, 8'd17};
        6'd29, 6'd30, 6'd31, 6'd32: ip_rule = {3'b111, 8'h00};
        6'd35:                      ip_rule = {3'b101, REQUEST_PORT[15:8]};
        6'd36:                      ip_rule = {3'b101, REQUEST_PORT[7:0]};
        default:                    ip_rule = {3'b001, 8'h00};
        endcase
    endfunction

    // Only the rules of the marked byte are ORed in, one mark is high.
    reg  [9:0]  arp_next;
    reg  [10:0] ip_next;

    integer mark;

    always @(*) begin
        arp_next = 10'd0;
        ip_next  = 11'd0;
        for (mark = 0; mark < MARKS; mark = mark + 1) begin
            arp_next = arp_next | ({10{header_mark[mark]}} & arp_rule(mark[5:0]));
            ip_next  = ip_next | ({11{header_mark[mark]}} & ip_rule(mark[5:0]));
        end
    end

    // The card address rotates through these registers, so the byte that
    // the next frame byte must match is always at the top.
    reg  [47:0] mac_expected;
    reg  [31:0] ip_expected;

    wire [7:0]  arp_expected = arp_address ? ip_expected[31:24] : arp_value;
    wire [7:0]  ip_reference = ip_address ? ip_expected[31:24] : ip_value;

    always @(posedge eth_rx_clk or posedge eth_rx_rst)
        if (eth_rx_rst) begin
            count             <= 11'd0;
            data              <= 8'h00;
            valid             <= 1'b0;
            ended             <= 1'b0;
            ended_good        <= 1'b0;
            ended_bad         <= 1'b0;
            position          <= 8'd0;
            mac_match         <= 1'b0;
            all_ones          <= 1'b0;
            mac_expected      <= 48'd0;
            ip_expected       <= 32'd0;
            at_start          <= 1'b0;
            arp_bad           <= 1'b0;
            ip_bad            <= 1'b0;
            at_dest           <= 1'b0;
            at_source_mac     <= 1'b0;
            at_ethertype      <= 1'b0;
            at_total_length   <= 1'b0;
            at_arp_mac        <= 1'b0;
            at_arp_ip         <= 1'b0;
            at_source_ip      <= 1'b0;
            at_source_port    <= 1'b0;
            at_udp_length     <= 1'b0;
            at_sequence       <= 1'b0;
            at_entries        <= 1'b0;
            at_header_word    <= 1'b0;
            at_length_need    <= 1'b0;
            at_checksum_fold  <= 1'b0;
            at_checksum_check <= 1'b0;
            at_udp_total      <= 1'b0;
            at_lengths        <= 1'b0;
            at_op             <= 1'b0;
            at_count          <= 1'b0;
            at_count_check    <= 1'b0;
            header_mark       <= {{(MARKS-1){1'b0}}, 1'b1};
            arp_check         <= 1'b0;
            arp_address       <= 1'b0;
            arp_value         <= 8'h00;
            ip_check          <= 1'b0;
            ip_address        <= 1'b0;
            ip_whole          <= 1'b1;
            ip_value          <= 8'h00;
        end else begin
            data       <= frame_data;
            valid      <= frame_valid;
            ended      <= frame_end;
            ended_good <= frame_good;
            ended_bad  <= frame_bad;
            position   <= count[7:0];
            mac_match  <= frame_data == mac_expected[47:40];
            all_ones   <= frame_data == 8'hFF;

            if (frame_end)
                count <= 11'd0;
            else if (frame_valid && count != 11'h7FF)
                count <= count + 11'd1;

            // bytes of a frame come without gaps, so any idle cycle reloads
            if (frame_valid) begin
                mac_expected <= {mac_expected[39:0], 8'h00};
                ip_expected  <= {ip_expected[23:0], ip_expected[31:24]};
            end else begin
                mac_expected <= card_mac;
                ip_expected  <= {card_ip[15:0], card_ip[31:16]};
            end

            // field flags
            at_start        <= count == 11'd0;
            at_dest         <= count >= 11'd1  && count <= 11'd5;
            at_source_mac   <= count >= 11'd6  && count <= 11'd11;
            at_ethertype    <= count == 11'd12 || count == 11'd13;
            at_total_length <= count == 11'd16 || count == 11'd17;
            at_arp_mac      <= count >= 11'd22 && count <= 11'd27;
            at_arp_ip       <= count >= 11'd28 && count <= 11'd31;
            at_source_ip    <= count >= 11'd26 && count <= 11'd29;
            at_source_port  <= count == 11'd34 || count == 11'd35;
            at_udp_length   <= count == 11'd38 || count == 11'd39;
            at_sequence     <= count >= 11'd46 && count <= 11'd49;
            at_entries      <= count >= 11'd50 && count < 11'd306;
            at_header_word  <= count >= 11'd15 && count <= 11'd33 && count[0];

            // single positions of the parser
            at_length_need    <= count == 11'd18;
            at_checksum_fold  <= count == 11'd35;
            at_checksum_check <= count == 11'd36;
            at_udp_total      <= count == 11'd40;
            at_lengths        <= count == 11'd41;
            at_op             <= count == 11'd42;
            at_count          <= count == 11'd43;
            at_count_check    <= count == 11'd44;

            // header checks
            arp_bad <= arp_check && frame_data != arp_expected;
            ip_bad  <= ip_check && (frame_data[5:0] != ip_reference[5:0] ||
                                    ip_whole && frame_data[7:6] != ip_reference[7:6]);

            // rules of the next byte
            if (frame_end) begin
                header_mark <= {{(MARKS-1){1'b0}}, 1'b1};
                arp_check   <= 1'b0;
                ip_check    <= 1'b0;
            end else if (frame_valid) begin
                header_mark <= header_mark << 1;
                arp_check   <= arp_next[9];
                arp_address <= arp_next[8];
                arp_value   <= arp_next[7:0];
                ip_check    <= ip_next[10];
                ip_address  <= ip_next[9];
                ip_whole    <= ip_next[8];
                ip_value    <= ip_next[7:0];
            end
        end

    // ------------------------------------------------------------------------
    // Frame fields
    // ------------------------------------------------------------------------
    reg  [7:0]  previous;
    reg         dest_card;
    reg         dest_broadcast;
    reg  [15:0] ethertype;
    reg         arp_fields_ok;
    reg         ip_fields_ok;
    reg  [19:0] checksum_sum;
    reg  [15:0] checksum_word;
    reg         checksum_add;
    reg         checksum_ok;
    reg  [15:0] total_length;
    reg  [15:0] udp_length;
    reg  [16:0] needed_length;
    reg  [15:0] udp_total;
    reg         lengths_equal;
    reg         udp_long;
    reg  [12:0] udp_entries;
    reg         udp_aligned;
    reg         count_fits;
    reg         long_enough;
    reg         count_matches;
    reg         buffer_claimed;
    reg  [23:0] word_low;

    // ------------------------------------------------------------------------
    // End-of-frame decisions
    // ------------------------------------------------------------------------
    reg  [16:0] checksum_fold;
    wire [15:0] checksum_final = checksum_fold[15:0] + {15'd0, checksum_fold[16]};

    wire is_arp  = ethertype == 16'h0806;
    wire is_ipv4 = ethertype == 16'h0800;

    wire arp_accept        = is_arp && arp_fields_ok && (dest_card || dest_broadcast);
    wire request_candidate = is_ipv4 && dest_card && ip_fields_ok && checksum_ok;
    wire length_consistent = long_enough && lengths_equal && udp_long;
    wire op_known          = request_op == 8'd1 || request_op == 8'd2;

    // ------------------------------------------------------------------------
    // Parser
    // ------------------------------------------------------------------------
    always @(posedge eth_rx_clk or posedge eth_rx_rst)
        if (eth_rx_rst) begin
            previous                <= 8'h00;
            dest_card               <= 1'b0;
            dest_broadcast          <= 1'b0;
            ethertype               <= 16'h0000;
            arp_fields_ok           <= 1'b0;
            ip_fields_ok            <= 1'b0;
            checksum_sum            <= 20'd0;
            checksum_word           <= 16'd0;
            checksum_add            <= 1'b0;
            checksum_ok             <= 1'b0;
            checksum_fold           <= 17'd0;
            needed_length           <= 17'd0;
            udp_total               <= 16'd0;
            lengths_equal           <= 1'b0;
            udp_long                <= 1'b0;
            udp_entries             <= 13'd0;
            udp_aligned             <= 1'b0;
            count_fits              <= 1'b0;
            long_enough             <= 1'b0;
            count_matches           <= 1'b0;
            total_length            <= 16'd0;
            udp_length              <= 16'd0;
            buffer_claimed          <= 1'b0;
            word_low                <= 24'd0;
            ram_write               <= 1'b0;
            ram_address             <= 6'd0;
            ram_data                <= 32'd0;
            request_commit          <= 1'b0;
            source_mac              <= 48'd0;
            source_ip               <= 32'd0;
            source_port             <= 16'd0;
            request_op              <= 8'd0;
            request_count           <= 8'd0;
            request_sequence        <= 32'd0;
            request_status          <= 8'd0;
            arp_commit              <= 1'b0;
            arp_mac                 <= 48'd0;
            arp_ip                  <= 32'd0;
            event_frame_error       <= 1'b0;
            event_request_discarded <= 1'b0;
        end else begin
            ram_write               <= 1'b0;
            request_commit          <= 1'b0;
            arp_commit              <= 1'b0;
            event_frame_error       <= ended_bad;
            event_request_discarded <= 1'b0;

            // count runs a stage ahead, so this holds for position at the end
            long_enough <= {6'd0, count} >= needed_length;

            if (valid) begin
                previous <= data;

                // Ethernet header
                if (at_start) begin
                    dest_card      <= mac_match;
                    dest_broadcast <= all_ones;
                    arp_fields_ok  <= 1'b1;
                    ip_fields_ok   <= 1'b1;
                    checksum_sum   <= 20'd0;
                    buffer_claimed <= 1'b0;
                end else if (at_dest) begin
                    dest_card      <= dest_card && mac_match;
                    dest_broadcast <= dest_broadcast && all_ones;
                end

                if (at_source_mac)
                    source_mac <= {source_mac[39:0], data};
                if (at_ethertype)
                    ethertype <= {ethertype[7:0], data};

                // ARP request and IPv4 header checks
                if (arp_bad)
                    arp_fields_ok <= 1'b0;
                if (ip_bad)
                    ip_fields_ok <= 1'b0;

                if (at_arp_mac)
                    arp_mac <= {arp_mac[39:0], data};
                if (at_arp_ip)
                    arp_ip <= {arp_ip[23:0], data};

                // IPv4 header, each 16-bit word summed a cycle after it ends
                checksum_word <= {previous, data};
                checksum_add  <= at_header_word;
                if (checksum_add)
                    checksum_sum <= checksum_sum + {4'd0, checksum_word};

                if (at_total_length)
                    total_length <= {total_length[7:0], data};
                if (at_source_ip)
                    source_ip <= {source_ip[23:0], data};
                if (at_source_port)
                    source_port <= {source_port[7:0], data};
                if (at_udp_length)
                    udp_length <= {udp_length[7:0], data};

                // checks on whole fields, a byte or two after each field
                if (at_length_need)
                    needed_length <= {1'b0, total_length} + 17'd18;
                if (at_checksum_fold)
                    checksum_fold <= {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};
                if (at_checksum_check)
                    checksum_ok <= checksum_final == 16'hFFFF;
                if (at_udp_total) begin
                    udp_total   <= udp_length + 16'd20;
                    udp_entries <= udp_length[15:3] - 13'd2;
                    udp_aligned <= udp_length[2:0] == 3'd0;
                end
                if (at_lengths) begin
                    lengths_equal <= total_length == udp_total;
                    udp_long      <= udp_length >= 16'd16;
                end

                // the UDP length must be 16 + 8 x count, with 1 to 32 entries
                if (at_count_check)
                    count_matches <= count_fits && udp_aligned &&
                                     udp_entries == {5'd0, request_count};

                // request header
                if (at_op) begin
                    request_op     <= data;
                    buffer_claimed <= request_free;
                end
                if (at_count) begin
                    request_count <= data;
                    count_fits    <= data != 8'd0 && data <= 8'd32;
                end
                if (at_sequence)
                    request_sequence <= {request_sequence[23:0], data};

                // request entries, four bytes to a word
                if (at_entries) begin
                    word_low <= {word_low[15:0], data};
                    if (position[1:0] == 2'b01) begin
                        ram_write   <= buffer_claimed;
                        ram_address <= position[7:2] - 6'd13;
                        ram_data    <= {word_low, data};
                    end
                end
            end

            if (ended) begin
                if (ended_good && arp_accept)
                    arp_commit <= 1'b1;

                if (ended_good && request_candidate) begin
                    if (length_consistent && op_known && buffer_claimed) begin
                        request_commit <= 1'b1;
                        request_status <= count_matches ? 8'd0 : 8'd2;
                    end else
                        event_request_discarded <= 1'b1;
                end
            end
        end

endmodule
