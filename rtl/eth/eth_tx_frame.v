// ============================================================================
// eth_tx_frame.v  transmit scheduler and frame byte builder
// ============================================================================

module eth_tx_frame #(
    parameter [15:0] REQUEST_PORT = 16'd17988,
    parameter integer CLIP_WORDS  = 260
) (
    input  wire        eth_tx_clk,
    input  wire        eth_tx_rst,
    input  wire        por_eth_tx_rst,
    input  wire        hold,

    input  wire [47:0] card_mac,
    input  wire [31:0] card_ip,
    input  wire        bound,
    input  wire [47:0] binding_mac,
    input  wire [31:0] binding_ip,
    input  wire [15:0] binding_port,

    // ARP reply
    input  wire        arp_pending,
    input  wire [47:0] arp_mac,
    input  wire [31:0] arp_ip,
    input  wire [47:0] arp_card_mac,
    input  wire [31:0] arp_card_ip,
    output wire        arp_sent,

    // register response
    input  wire        response_pending,
    input  wire [47:0] response_card_mac,
    input  wire [31:0] response_card_ip,
    input  wire [47:0] response_mac,
    input  wire [31:0] response_ip,
    input  wire [15:0] response_port,
    input  wire [7:0]  response_op,
    input  wire [7:0]  response_count,
    input  wire [7:0]  response_status,
    input  wire [31:0] response_sequence,
    input  wire [5:0]  response_entries,
    output reg  [5:0]  response_read_address,
    input  wire [31:0] response_read_data,
    output wire        response_sent,
    output wire        response_busy,

    // records
    input  wire [8:0]  record_available,
    input  wire        record_flush,
    output reg  [1:0]  record_read_word,
    input  wire [63:0] record_read_data,
    output wire        record_take,
    output wire        record_frame_done,
    output wire        record_busy,

    // clips
    input  wire        clip_frame_ready,
    output wire        clip_pop,
    input  wire [31:0] clip_read_data,
    output wire        clip_frame_taken,
    output wire        clip_busy,

    // MAC
    input  wire        mac_ready,
    input  wire        byte_ready,
    input  wire        frame_done,
    output reg         frame_start,
    output wire [7:0]  byte_data,
    output wire        byte_last,
    output wire        idle
);

    // frame kind and state, both one-hot
    localparam integer K_ARP      = 0,
                       K_RESPONSE = 1,
                       K_RECORDS  = 2,
                       K_CLIP     = 3;

    localparam integer IDLE    = 0,
                       SETUP   = 1,
                       READY   = 2,
                       SEND    = 3,
                       WAIT    = 4,
                       DISCARD = 5;

    localparam [5:0] S_IDLE = 6'b000001;

    localparam [5:0]  RECORDS_PER_FRAME = 6'd32;
    localparam [9:0]  CLIP_TOTAL        = CLIP_WORDS[9:0];
    localparam [8:0]  CLIP_LAST         = CLIP_WORDS[8:0] - 9'd1;
    localparam [10:0] CLIP_LENGTH       = 11'd50 + {CLIP_TOTAL[8:0], 2'b00};

    // ------------------------------------------------------------------------
    // Frame sequence numbers, power-on reset only
    // ------------------------------------------------------------------------
    reg [31:0] record_frame_sequence;
    reg [31:0] clip_frame_sequence;
    reg        count_record_frame;
    reg        count_clip_frame;

    always @(posedge eth_tx_clk or posedge por_eth_tx_rst)
        if (por_eth_tx_rst) begin
            record_frame_sequence <= 32'd0;
            clip_frame_sequence   <= 32'd0;
        end else begin
            if (count_record_frame)
                record_frame_sequence <= record_frame_sequence + 32'd1;
            if (count_clip_frame)
                clip_frame_sequence <= clip_frame_sequence + 32'd1;
        end

    // ------------------------------------------------------------------------
    // Selection
    // ------------------------------------------------------------------------
    reg  [5:0]  state;
    reg  [3:0]  kind;
    reg  [47:0] sender_mac;
    reg  [31:0] sender_ip;
    reg  [47:0] dest_mac;
    reg  [31:0] dest_ip;
    reg  [15:0] dest_port;
    reg  [10:0] frame_length;
    reg  [10:0] ip_length;
    reg  [10:0] udp_length;
    reg  [5:0]  payload_start;
    reg  [7:0]  stream;
    reg  [15:0] entry_count;
    reg  [31:0] frame_sequence;
    reg  [9:0]  total_words;
    reg  [3:0]  word_bytes;
    reg  [8:0]  discard_count;
    reg         discard_last;
    reg  [5:0]  record_count;
    reg         records_ready;

    // The choice of the next frame is made one-hot in the cycle before it is
    // used, and the first idle cycle is skipped so that a request just
    // served has had time to fall. Lengths are prepared the same way.
    reg         choose_arp;
    reg         choose_response;
    reg         choose_records;
    reg         choose_clip;
    reg  [3:0]  source;
    reg         pick;
    reg  [5:0]  record_count_q;
    reg  [10:0] record_length;
    reg  [10:0] response_length;

    // transmit order, a quiesce holds everything but responses
    wire arp_wanted    = arp_pending & ~hold;
    wire response_next = response_pending & ~arp_wanted;
    wire records_next  = records_ready & ~hold & ~arp_pending & ~response_pending;
    wire clip_next     = clip_frame_ready & ~hold & ~arp_pending & ~response_pending &
                         ~records_ready;

    wire choosing = choose_arp | choose_response | choose_records | choose_clip;
    wire starting = pick & choosing;

    // ------------------------------------------------------------------------
    // IPv4 header checksum
    // ------------------------------------------------------------------------
    // Version, TTL, protocol and DF are constant (0x4500 + 0x4000 + 0x4011).
    reg  [3:0]  setup_step;
    reg  [18:0] checksum_sum;
    reg  [15:0] checksum_term;
    reg  [15:0] checksum_addend;
    reg  [15:0] checksum;

    always @(*)
        case (setup_step)
        4'd1:    checksum_term = {5'd0, ip_length};
        4'd2:    checksum_term = sender_ip[31:16];
        4'd3:    checksum_term = sender_ip[15:0];
        4'd4:    checksum_term = dest_ip[31:16];
        4'd5:    checksum_term = dest_ip[15:0];
        default: checksum_term = 16'd0;
        endcase

    reg  [16:0] checksum_fold;
    wire [15:0] checksum_final = ~(checksum_fold[15:0] + {15'd0, checksum_fold[16]});

    // ------------------------------------------------------------------------
    // Header bytes, byte 0 first
    // ------------------------------------------------------------------------
    reg  is_arp;

    wire [8*14-1:0] ethernet_header = {dest_mac, sender_mac, 8'h08, is_arp ? 8'h06 : 8'h00};

    wire [8*28-1:0] arp_body = {16'h0001, 16'h0800, 8'h06, 8'h04, 16'h0002,
                                sender_mac, sender_ip, dest_mac, dest_ip};

    wire [8*28-1:0] udp_body = {8'h45, 8'h00, 5'd0, ip_length, 16'h0000, 8'h40, 8'h00,
                                8'h40, 8'h11, checksum, sender_ip, dest_ip,
                                REQUEST_PORT, dest_port, 5'd0, udp_length, 16'h0000};

    wire [8*16-1:0] payload_header = {stream, 8'h01, entry_count, frame_sequence,
                                      response_op, response_count, response_status, 8'h00,
                                      response_sequence};

    // byte p of the header sits at index 57 - p, in 32-bit quads
    wire [8*64-1:0] header_bytes = {48'd0, ethernet_header, is_arp ? arp_body : udp_body,
                                    payload_header};

    // The next quad is selected a whole quad ahead through two registered
    // 4:1 steps. quad_index changes at most every fourth cycle, so quad_next
    // is settled two cycles before it is needed. Only a 4:1 byte select
    // follows it.
    reg  [3:0]  quad_index;
    reg  [31:0] quad_current;
    reg  [31:0] quad_next;
    reg  [31:0] quad_group [0:3];

    integer group;

    always @(posedge eth_tx_clk) begin
        for (group = 0; group < 4; group = group + 1)
            quad_group[group] <= header_bytes[{group[1:0], quad_index[1:0], 5'd0} +: 32];
        quad_next <= quad_group[quad_index[3:2]];
    end

    // ------------------------------------------------------------------------
    // Byte engine
    // ------------------------------------------------------------------------
    reg  [10:0] bytes_left;
    reg  [5:0]  header_left;
    reg         more_header;
    reg  [5:0]  header_index;
    reg         last_byte;
    reg         in_header;
    reg  [7:0]  header_value;
    reg  [63:0] word_shift;
    reg  [63:0] word_next;
    reg         next_valid;
    reg  [3:0]  byte_in_word;
    reg         word_end;
    reg  [9:0]  words_fetched;
    reg  [9:0]  words_left;
    reg         fetch_pending;
    reg         fetch_arrive;
    reg         sending;

    assign byte_data = in_header ? header_value : word_shift[63:56];
    assign byte_last = last_byte;

    wire [7:0] header_select = quad_current[8*header_index[1:0] +: 8];

    // sending is high exactly in SEND
    wire advance     = sending && byte_ready;
    wire next_header = more_header;
    wire word_due    = !next_header && (in_header || word_end);
    wire load_word   = advance && word_due;

    // A fetch waits until the next word has been taken. Data comes two
    // cycles later, still a cycle ahead of need for four-byte words.
    wire fetch_wanted = words_left != 10'd0 && !next_valid && !fetch_pending && !fetch_arrive;
    wire fetch_issue  = (state[SETUP] || state[READY] || state[SEND]) &&
                        !kind[K_ARP] && fetch_wanted;

    always @(*) begin
        response_read_address = words_fetched[5:0];
        record_read_word      = words_fetched[1:0];
    end

    // registered, so that a source moves its pointer only after the read
    // address has been sampled
    reg take_request, pop_request;

    assign record_take      = take_request;
    assign clip_pop         = pop_request;
    assign clip_frame_taken = (state[WAIT] && frame_done && kind[K_CLIP]) ||
                              (state[DISCARD] && discard_last);

    wire [63:0] fetched_word = kind[K_RECORDS]  ? record_read_data :
                               kind[K_RESPONSE] ? {response_read_data, 32'd0} :
                                                  {clip_read_data, 32'd0};

    wire finishing = state[WAIT] && frame_done;

    assign arp_sent          = finishing && kind[K_ARP];
    assign response_sent     = finishing && kind[K_RESPONSE];
    assign record_frame_done = finishing && kind[K_RECORDS];

    wire active = !state[IDLE];
    assign response_busy = active && kind[K_RESPONSE];
    assign record_busy   = active && kind[K_RECORDS];
    assign clip_busy     = active && kind[K_CLIP];
    assign idle          = !active;

    // next state, a sum of its transitions for each one-hot bit
    wire start_here    = state[IDLE] && starting;
    wire start_discard = choose_clip && !bound;
    wire setup_done    = setup_step == 4'd8;
    wire send_done     = advance && byte_last;

    wire [5:0] state_next;

    assign state_next[IDLE]    = (state[IDLE] && !starting) || (state[WAIT] && frame_done) ||
                                 (state[DISCARD] && discard_last);
    assign state_next[SETUP]   = (start_here && !start_discard) || (state[SETUP] && !setup_done);
    assign state_next[READY]   = (state[SETUP] && setup_done) || (state[READY] && !mac_ready);
    assign state_next[SEND]    = (state[READY] && mac_ready) || (state[SEND] && !send_done);
    assign state_next[WAIT]    = (state[SEND] && send_done) || (state[WAIT] && !frame_done);
    assign state_next[DISCARD] = (start_here && start_discard) || (state[DISCARD] && !discard_last);

    always @(posedge eth_tx_clk or posedge eth_tx_rst)
        if (eth_tx_rst) begin
            state              <= S_IDLE;
            kind               <= 4'd0;
            sender_mac         <= 48'd0;
            sender_ip          <= 32'd0;
            dest_mac           <= 48'd0;
            dest_ip            <= 32'd0;
            dest_port          <= 16'd0;
            frame_length       <= 11'd0;
            payload_start      <= 6'd0;
            stream             <= 8'd0;
            entry_count        <= 16'd0;
            frame_sequence     <= 32'd0;
            total_words        <= 10'd0;
            word_bytes         <= 4'd4;
            setup_step         <= 4'd0;
            checksum_addend    <= 16'd0;
            checksum_sum       <= 19'd0;
            checksum           <= 16'd0;
            checksum_fold      <= 17'd0;
            ip_length          <= 11'd0;
            udp_length         <= 11'd0;
            frame_start        <= 1'b0;
            sending            <= 1'b0;
            count_record_frame <= 1'b0;
            count_clip_frame   <= 1'b0;
            bytes_left         <= 11'd0;
            header_left        <= 6'd0;
            more_header        <= 1'b0;
            header_index       <= 6'd56;
            is_arp             <= 1'b0;
            quad_index         <= 4'd13;
            quad_current       <= 32'd0;
            last_byte          <= 1'b0;
            record_count       <= 6'd0;
            records_ready      <= 1'b0;
            choose_arp         <= 1'b0;
            choose_response    <= 1'b0;
            choose_records     <= 1'b0;
            choose_clip        <= 1'b0;
            source             <= 4'd0;
            pick               <= 1'b0;
            record_count_q     <= 6'd0;
            record_length      <= 11'd0;
            response_length    <= 11'd0;
            in_header          <= 1'b1;
            header_value       <= 8'h00;
            word_shift         <= 64'd0;
            word_next          <= 64'd0;
            next_valid         <= 1'b0;
            byte_in_word       <= 4'd0;
            word_end           <= 1'b0;
            words_fetched      <= 10'd0;
            words_left         <= 10'd0;
            fetch_pending      <= 1'b0;
            take_request       <= 1'b0;
            pop_request        <= 1'b0;
            fetch_arrive       <= 1'b0;
            discard_count      <= 9'd0;
            discard_last       <= CLIP_LAST == 9'd0;
        end else begin
            frame_start        <= 1'b0;
            count_record_frame <= 1'b0;
            count_clip_frame   <= 1'b0;

            choose_arp      <= arp_wanted;
            choose_response <= response_next;
            choose_records  <= records_next;
            choose_clip     <= clip_next;
            pick            <= state[IDLE];
            record_count_q  <= record_count;
            record_length   <= {record_count + 6'd1, 5'd18};
            response_length <= 11'd58 + {2'd0, response_entries, 3'd0};

            record_count  <= record_available >= {3'd0, RECORDS_PER_FRAME} ?
                             RECORDS_PER_FRAME : record_available[5:0];
            records_ready <= bound && record_available != 9'd0 &&
                             (record_available >= {3'd0, RECORDS_PER_FRAME} || record_flush);

            // word fetch
            take_request  <= fetch_issue && kind[K_RECORDS] && words_fetched[1:0] == 2'd3;
            pop_request   <= (fetch_issue && kind[K_CLIP]) || state[DISCARD];
            fetch_pending <= fetch_issue;
            fetch_arrive  <= fetch_pending;
            if (fetch_issue) begin
                words_fetched <= words_fetched + 10'd1;
                words_left    <= words_left - 10'd1;
            end
            if (fetch_arrive) begin
                word_next  <= fetched_word;
                next_valid <= 1'b1;
            end else if (load_word)
                next_valid <= 1'b0;

            if (state[IDLE]) begin
                header_index    <= 6'd56;
                quad_index      <= 4'd13;
                last_byte       <= 1'b0;
                in_header       <= 1'b1;
                byte_in_word    <= 4'd0;
                words_fetched   <= 10'd0;
                words_left      <= 10'd0;
                next_valid      <= 1'b0;
                setup_step      <= 4'd0;
                checksum_addend <= 16'd0;
                checksum_sum    <= 19'h0C511;
                is_arp          <= pick && choose_arp;

                // The frame is described again in every idle cycle from the
                // choice of that cycle, so the last load is the one of the
                // cycle that starts it. Nothing reads these while idle, and
                // their enables carry no start decision. source is a copy of
                // the choice kept for these loads, so that the choice itself
                // drives only the start.
                source <= {clip_next, records_next, response_next, arp_wanted};

                kind           <= source;
                sender_mac     <= {48{source[K_ARP]}} & arp_card_mac |
                                  {48{source[K_RESPONSE]}} & response_card_mac |
                                  {48{source[K_RECORDS] | source[K_CLIP]}} & card_mac;
                sender_ip      <= {32{source[K_ARP]}} & arp_card_ip |
                                  {32{source[K_RESPONSE]}} & response_card_ip |
                                  {32{source[K_RECORDS] | source[K_CLIP]}} & card_ip;
                dest_mac       <= {48{source[K_ARP]}} & arp_mac |
                                  {48{source[K_RESPONSE]}} & response_mac |
                                  {48{source[K_RECORDS] | source[K_CLIP]}} & binding_mac;
                dest_ip        <= {32{source[K_ARP]}} & arp_ip |
                                  {32{source[K_RESPONSE]}} & response_ip |
                                  {32{source[K_RECORDS] | source[K_CLIP]}} & binding_ip;
                dest_port      <= {16{source[K_RESPONSE]}} & response_port |
                                  {16{source[K_RECORDS] | source[K_CLIP]}} & binding_port;
                stream         <= {6'd0, source[K_RECORDS] | source[K_CLIP],
                                   source[K_RESPONSE] | source[K_CLIP]};
                entry_count    <= {10'd0, {6{source[K_RESPONSE]}} & response_entries |
                                          {6{source[K_RECORDS]}} & record_count_q |
                                          {5'd0, source[K_CLIP]}};
                frame_sequence <= {32{source[K_RESPONSE]}} & response_sequence |
                                  {32{source[K_RECORDS]}} & record_frame_sequence |
                                  {32{source[K_CLIP]}} & clip_frame_sequence;
                frame_length   <= {11{source[K_ARP]}} & 11'd42 |
                                  {11{source[K_RESPONSE]}} & response_length |
                                  {11{source[K_RECORDS]}} & record_length |
                                  {11{source[K_CLIP]}} & CLIP_LENGTH;
                payload_start  <= source[K_ARP] ? 6'd42 : source[K_RESPONSE] ? 6'd58 : 6'd50;
                total_words    <= {10{source[K_RESPONSE]}} & {3'd0, response_entries, 1'b0} |
                                  {10{source[K_RECORDS]}} & {2'd0, record_count_q, 2'd0} |
                                  {10{source[K_CLIP]}} & CLIP_TOTAL;
                word_bytes     <= source[K_RECORDS] ? 4'd8 : 4'd4;
                discard_count  <= 9'd0;
                discard_last   <= CLIP_LAST == 9'd0;

                if (starting) begin
                    count_record_frame <= choose_records;
                    count_clip_frame   <= choose_clip & bound;
                end
            end

            if (state[SETUP]) begin
                // terms are registered a step before they are added
                setup_step      <= setup_step + 4'd1;
                checksum_addend <= checksum_term;
                checksum_sum    <= checksum_sum + {3'd0, checksum_addend};
                if (setup_step == 4'd0) begin
                    words_left <= total_words;
                    ip_length  <= frame_length - 11'd14;
                    udp_length <= frame_length - 11'd34;
                end
                if (setup_step == 4'd7)
                    checksum_fold <= {1'b0, checksum_sum[15:0]} + {14'd0, checksum_sum[18:16]};
                if (setup_done) begin
                    checksum     <= checksum_final;
                    header_value <= dest_mac[47:40];
                    quad_current <= header_bytes[32*14 +: 32];
                    bytes_left   <= frame_length - 11'd1;
                    header_left  <= payload_start - 6'd1;
                    more_header  <= payload_start != 6'd1;
                end
            end

            if (state[READY] && mac_ready) begin
                frame_start <= 1'b1;
                sending     <= 1'b1;
            end

            if (advance) begin
                bytes_left   <= bytes_left - 11'd1;
                last_byte    <= bytes_left == 11'd1;
                in_header    <= next_header;
                header_value <= header_select;
                header_index <= header_index - 6'd1;
                if (header_index[1:0] == 2'd0) begin
                    quad_current <= quad_next;
                    quad_index   <= quad_index - 4'd1;
                end
                if (more_header) begin
                    header_left <= header_left - 6'd1;
                    more_header <= header_left[5:1] != 5'd0;
                end

                // The word shifts in header bytes as well, where nothing
                // reads it, so that its enable is advance alone.
                if (word_due) begin
                    word_shift   <= word_next;
                    byte_in_word <= 4'd0;
                    word_end     <= word_bytes == 4'd1;
                end else begin
                    word_shift   <= {word_shift[55:0], 8'h00};
                    byte_in_word <= byte_in_word + 4'd1;
                    word_end     <= byte_in_word + 4'd2 == word_bytes;
                end

                if (byte_last)
                    sending <= 1'b0;
            end

            if (state[DISCARD]) begin
                discard_count <= discard_count + 9'd1;
                discard_last  <= discard_count == CLIP_LAST - 9'd1;
            end

            state <= state_next;
        end

endmodule
