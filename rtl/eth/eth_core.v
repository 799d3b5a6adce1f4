// ============================================================================
// eth_core.v  Ethernet host port logic behind the DDR cells
// ============================================================================

module eth_core #(
    parameter integer PHY_RESET_CYCLES = 2097152,
    parameter integer RANGE_SLOTS      = 4
) (
    // ------------------------------------------------------------------------
    // Clocks, resets and quiesce handshakes
    // ------------------------------------------------------------------------
    input  wire         eth_tx_clk,
    input  wire         eth_rx_clk,
    input  wire         pix_clk,
    input  wire         mem_clk,

    input  wire         eth_tx_rst,
    input  wire         eth_rx_rst,
    input  wire         pix_rst,
    input  wire         mem_rst,
    input  wire         por_pix_rst,

    input  wire         eth_tx_quiesce_req,
    input  wire         eth_rx_quiesce_req,
    input  wire         pix_quiesce_req,
    input  wire         mem_quiesce_req,
    output wire         eth_tx_quiesce_ack,
    output wire         eth_rx_quiesce_ack,
    output wire         pix_quiesce_ack,
    output wire         mem_quiesce_ack,

    // ------------------------------------------------------------------------
    // Byte streams to the DDR cells, PHY reset
    // ------------------------------------------------------------------------
    input  wire [7:0]   rx_data,
    input  wire         rx_dv,
    input  wire         rx_er,
    output wire [7:0]   tx_data,
    output wire         tx_en,
    output wire         phy_reset_n,

    // ------------------------------------------------------------------------
    // pix domain
    // ------------------------------------------------------------------------
    input  wire         line_pulse,

    input  wire         rec_valid,
    output wire         rec_ready,
    input  wire [255:0] rec_data,
    input  wire [31:0]  rec_line,
    output wire         rec_kept,
    output wire [31:0]  rec_sequence,

    input  wire         range_valid,
    output wire         range_ready,
    input  wire [31:0]  range_first,
    input  wire [31:0]  range_last,
    input  wire [15:0]  range_swath,
    input  wire [7:0]   range_cause,

    output wire         bus_strobe,
    output wire         bus_write,
    output wire [15:0]  bus_address,
    output wire [31:0]  bus_write_data,
    input  wire         bus_done,
    input  wire         bus_hit,
    input  wire [31:0]  bus_read_data,

    input  wire [47:0]  mac_address,
    input  wire [31:0]  ip_address,

    output wire         request_release,
    output wire [4:0]   count_event,

    // ------------------------------------------------------------------------
    // mem domain
    // ------------------------------------------------------------------------
    input  wire         clip_valid,
    output wire         clip_ready,
    input  wire [31:0]  clip_data,
    input  wire         clip_last
);

    // ------------------------------------------------------------------------
    // Quiesce requests and eth_tx power-on reset
    // ------------------------------------------------------------------------
    wire eth_tx_quiesce, eth_rx_quiesce, pix_quiesce, mem_quiesce;

    fdf_sync_bits #(.STAGES(3)) sync_tx_quiesce (
        .clk(eth_tx_clk), .reset(eth_tx_rst),
        .in(eth_tx_quiesce_req), .out(eth_tx_quiesce));
    fdf_sync_bits #(.STAGES(3)) sync_rx_quiesce (
        .clk(eth_rx_clk), .reset(eth_rx_rst),
        .in(eth_rx_quiesce_req), .out(eth_rx_quiesce));
    fdf_sync_bits #(.STAGES(2)) sync_pix_quiesce (
        .clk(pix_clk), .reset(pix_rst),
        .in(pix_quiesce_req), .out(pix_quiesce));
    fdf_sync_bits #(.STAGES(3)) sync_mem_quiesce (
        .clk(mem_clk), .reset(mem_rst),
        .in(mem_quiesce_req), .out(mem_quiesce));

    // power-on reset carried into eth_tx, released on its clock
    reg [2:0] por_eth_tx_chain;

    always @(posedge eth_tx_clk or posedge por_pix_rst)
        if (por_pix_rst)
            por_eth_tx_chain <= 3'b111;
        else
            por_eth_tx_chain <= {por_eth_tx_chain[1:0], 1'b0};

    wire por_eth_tx_rst = por_eth_tx_chain[2];

    // ------------------------------------------------------------------------
    // Crossing guards
    // ------------------------------------------------------------------------
    wire executor_busy, response_busy, record_busy, clip_busy;

    wire request_rx_open, request_rx_clear, request_rx_flushed;
    wire request_pix_open, request_pix_clear, request_pix_flushed;

    eth_cdc_guard #(.A_STAGES(3), .B_STAGES(2)) guard_request (
        .a_clk(eth_rx_clk), .a_rst(eth_rx_rst), .a_close(eth_rx_quiesce), .a_busy(1'b0),
        .a_open(request_rx_open), .a_clear(request_rx_clear), .a_flushed(request_rx_flushed),
        .b_clk(pix_clk), .b_rst(pix_rst), .b_close(pix_quiesce), .b_busy(executor_busy),
        .b_open(request_pix_open), .b_clear(request_pix_clear), .b_flushed(request_pix_flushed));

    wire response_pix_open, response_pix_clear, response_pix_flushed;
    wire response_tx_open, response_tx_clear, response_tx_flushed;

    // eth_tx closes this crossing only once no response is waiting, so the
    // answer to a write that resets eth_tx still goes out.
    wire response_waiting;

    eth_cdc_guard #(.A_STAGES(2), .B_STAGES(3)) guard_response (
        .a_clk(pix_clk), .a_rst(pix_rst), .a_close(pix_quiesce), .a_busy(1'b0),
        .a_open(response_pix_open), .a_clear(response_pix_clear), .a_flushed(response_pix_flushed),
        .b_clk(eth_tx_clk), .b_rst(eth_tx_rst),
        .b_close(eth_tx_quiesce & ~response_waiting & ~response_busy), .b_busy(response_busy),
        .b_open(response_tx_open), .b_clear(response_tx_clear), .b_flushed(response_tx_flushed));

    wire queue_pix_open, queue_tx_open, queue_tx_clear, queue_tx_flushed;

    // The pix side of the record queue never closes, because the queue keeps
    // its contents through resets of both domains. Its open flag tells the
    // queue that eth_tx is neither reset nor quiesced.
    /* verilator lint_off PINCONNECTEMPTY */
    eth_cdc_guard #(.A_STAGES(2), .B_STAGES(3)) guard_queue (
        .a_clk(pix_clk), .a_rst(por_pix_rst), .a_close(1'b0), .a_busy(1'b0),
        .a_open(queue_pix_open), .a_clear(), .a_flushed(),
        .b_clk(eth_tx_clk), .b_rst(eth_tx_rst), .b_close(eth_tx_quiesce), .b_busy(record_busy),
        .b_open(queue_tx_open), .b_clear(queue_tx_clear), .b_flushed(queue_tx_flushed));
    /* verilator lint_on PINCONNECTEMPTY */

    wire clip_mem_open, clip_mem_clear, clip_mem_flushed;
    wire clip_tx_open, clip_tx_clear, clip_tx_flushed;

    eth_cdc_guard #(.A_STAGES(3), .B_STAGES(3)) guard_clip (
        .a_clk(mem_clk), .a_rst(mem_rst), .a_close(mem_quiesce), .a_busy(1'b0),
        .a_open(clip_mem_open), .a_clear(clip_mem_clear), .a_flushed(clip_mem_flushed),
        .b_clk(eth_tx_clk), .b_rst(eth_tx_rst), .b_close(eth_tx_quiesce), .b_busy(clip_busy),
        .b_open(clip_tx_open), .b_clear(clip_tx_clear), .b_flushed(clip_tx_flushed));

    // ------------------------------------------------------------------------
    // Card addresses and host binding into the Ethernet domains
    // ------------------------------------------------------------------------
    wire        bound;
    wire [47:0] binding_mac;
    wire [31:0] binding_ip;
    wire [15:0] binding_port;

    wire [47:0] rx_card_mac;
    wire [31:0] rx_card_ip;

    // The receiver keeps its copy through an eth_rx reset, so a frame that
    // starts in the first cycle after the reset is checked against the
    // current addresses. The copy is refreshed only while RX_DV is low.
    eth_cdc_bundle #(.WIDTH(80), .SOURCE_STAGES(2), .DESTINATION_STAGES(3),
                     .RESET_DATA(0)) bundle_rx_address (
        .source_clk(pix_clk), .source_rst(por_pix_rst),
        .source_data({mac_address, ip_address}),
        .destination_clk(eth_rx_clk), .destination_rst(eth_rx_rst),
        .destination_take(~rx_dv),
        .destination_data({rx_card_mac, rx_card_ip}));

    wire [47:0] tx_card_mac;
    wire [31:0] tx_card_ip;
    wire        tx_bound;
    wire [47:0] tx_binding_mac;
    wire [31:0] tx_binding_ip;
    wire [15:0] tx_binding_port;

    wire builder_idle;

    eth_cdc_bundle #(.WIDTH(177), .SOURCE_STAGES(2), .DESTINATION_STAGES(3)) bundle_tx_address (
        .source_clk(pix_clk), .source_rst(por_pix_rst),
        .source_data({mac_address, ip_address, bound, binding_mac, binding_ip, binding_port}),
        .destination_clk(eth_tx_clk), .destination_rst(eth_tx_rst),
        .destination_take(builder_idle),
        .destination_data({tx_card_mac, tx_card_ip, tx_bound,
                           tx_binding_mac, tx_binding_ip, tx_binding_port}));

    // ------------------------------------------------------------------------
    // Receive path
    // ------------------------------------------------------------------------
    wire [7:0] frame_data;
    wire       frame_valid, frame_end, frame_good, frame_bad;

    eth_mac_rx mac_rx (
        .eth_rx_clk(eth_rx_clk), .eth_rx_rst(eth_rx_rst),
        .rx_data(rx_data), .rx_dv(rx_dv), .rx_er(rx_er),
        .frame_data(frame_data), .frame_valid(frame_valid),
        .frame_end(frame_end), .frame_good(frame_good), .frame_bad(frame_bad));

    wire        request_free;
    wire        ram_write;
    wire [5:0]  ram_address;
    wire [31:0] ram_data;
    wire        request_commit;
    wire [47:0] source_mac;
    wire [31:0] source_ip;
    wire [15:0] source_port;
    wire [7:0]  request_op, request_count, request_status;
    wire [31:0] request_sequence;
    wire        arp_commit;
    wire [47:0] arp_mac;
    wire [31:0] arp_ip;
    wire        event_frame_error, event_request_discarded;

    eth_rx_parse rx_parse (
        .eth_rx_clk(eth_rx_clk), .eth_rx_rst(eth_rx_rst),
        .frame_data(frame_data), .frame_valid(frame_valid), .frame_end(frame_end),
        .frame_good(frame_good), .frame_bad(frame_bad),
        .card_mac(rx_card_mac), .card_ip(rx_card_ip),
        .request_free(request_free),
        .ram_write(ram_write), .ram_address(ram_address), .ram_data(ram_data),
        .request_commit(request_commit), .source_mac(source_mac), .source_ip(source_ip),
        .source_port(source_port), .request_op(request_op), .request_count(request_count),
        .request_sequence(request_sequence), .request_status(request_status),
        .arp_commit(arp_commit), .arp_mac(arp_mac), .arp_ip(arp_ip),
        .event_frame_error(event_frame_error),
        .event_request_discarded(event_request_discarded));

    // ------------------------------------------------------------------------
    // ARP reply request, eth_rx to eth_tx
    // ------------------------------------------------------------------------
    // An eth_rx reset can leave the toggles unequal. The held copy then
    // carries no valid flag and the transmit side just acknowledges it. The
    // eth_tx end is reset by power-on only, because after an eth_tx reset
    // alone the held copy is still valid and its reply would go out again.
    reg         arp_toggle;
    reg         arp_held_valid;
    reg  [47:0] arp_held_mac;
    reg  [31:0] arp_held_ip;
    reg  [47:0] arp_card_mac;
    reg  [31:0] arp_card_ip;
    reg         arp_seen;
    wire        arp_seen_at_rx, arp_toggle_at_tx;
    wire        arp_sent;

    fdf_sync_bits #(.STAGES(3)) sync_arp_seen (
        .clk(eth_rx_clk), .reset(eth_rx_rst),
        .in(arp_seen), .out(arp_seen_at_rx));
    fdf_sync_bits #(.STAGES(3)) sync_arp_toggle (
        .clk(eth_tx_clk), .reset(por_eth_tx_rst),
        .in(arp_toggle), .out(arp_toggle_at_tx));

    always @(posedge eth_rx_clk or posedge eth_rx_rst)
        if (eth_rx_rst) begin
            arp_toggle     <= 1'b0;
            arp_held_valid <= 1'b0;
            arp_held_mac   <= 48'd0;
            arp_held_ip    <= 32'd0;
            arp_card_mac   <= 48'd0;
            arp_card_ip    <= 32'd0;
        end else if (arp_commit && arp_toggle == arp_seen_at_rx) begin
            arp_toggle     <= ~arp_toggle;
            arp_held_valid <= 1'b1;
            arp_held_mac   <= arp_mac;
            arp_held_ip    <= arp_ip;
            arp_card_mac   <= rx_card_mac;
            arp_card_ip    <= rx_card_ip;
        end

    wire arp_waiting = arp_toggle_at_tx != arp_seen;
    wire arp_pending = arp_waiting & arp_held_valid;

    always @(posedge eth_tx_clk or posedge por_eth_tx_rst)
        if (por_eth_tx_rst)
            arp_seen <= 1'b0;
        else if (arp_sent || (arp_waiting && !arp_held_valid))
            arp_seen <= arp_toggle_at_tx;

    // ------------------------------------------------------------------------
    // Register requests
    // ------------------------------------------------------------------------
    wire        response_pending, response_sent;
    wire [5:0]  response_read_address;
    wire [31:0] response_read_data;
    wire [47:0] response_card_mac;
    wire [31:0] response_card_ip;
    wire [47:0] response_mac;
    wire [31:0] response_ip;
    wire [15:0] response_port;
    wire [7:0]  response_op, response_count, response_status;
    wire [31:0] response_sequence;
    wire [5:0]  response_entries;

    eth_reg_request reg_request (
        .eth_rx_clk(eth_rx_clk), .eth_rx_rst(eth_rx_rst),
        .rx_open(request_rx_open), .rx_clear(request_rx_clear),
        .request_free(request_free),
        .ram_write(ram_write), .ram_address(ram_address), .ram_data(ram_data),
        .request_commit(request_commit), .source_mac(source_mac), .source_ip(source_ip),
        .source_port(source_port), .request_op(request_op), .request_count(request_count),
        .request_sequence(request_sequence), .request_status(request_status),
        .pix_clk(pix_clk), .pix_rst(pix_rst), .por_pix_rst(por_pix_rst),
        .pix_open(request_pix_open), .pix_clear(request_pix_clear),
        .response_open(response_pix_open), .response_clear(response_pix_clear),
        .executor_busy(executor_busy), .request_release(request_release),
        .bus_strobe(bus_strobe), .bus_write(bus_write), .bus_address(bus_address),
        .bus_write_data(bus_write_data), .bus_done(bus_done), .bus_hit(bus_hit),
        .bus_read_data(bus_read_data),
        .card_mac(mac_address), .card_ip(ip_address),
        .bound(bound), .binding_mac(binding_mac), .binding_ip(binding_ip),
        .binding_port(binding_port),
        .eth_tx_clk(eth_tx_clk), .eth_tx_rst(eth_tx_rst),
        .tx_open(response_tx_open), .tx_clear(response_tx_clear),
        .response_pending(response_pending), .response_waiting(response_waiting),
        .response_sent(response_sent),
        .response_read_address(response_read_address),
        .response_read_data(response_read_data),
        .response_card_mac(response_card_mac), .response_card_ip(response_card_ip),
        .response_mac(response_mac), .response_ip(response_ip),
        .response_port(response_port), .response_op(response_op),
        .response_count(response_count), .response_status(response_status),
        .response_sequence(response_sequence), .response_entries(response_entries));

    // ------------------------------------------------------------------------
    // Records and uninspected ranges
    // ------------------------------------------------------------------------
    wire        pending_valid, pending_take;
    wire [15:0] pending_swath;
    wire [31:0] pending_first, pending_last;
    wire [7:0]  pending_cause;
    wire        event_record_dropped, event_widened;

    wire [8:0]  record_available;
    wire        record_flush;
    wire [1:0]  record_read_word;
    wire [63:0] record_read_data;
    wire        record_take, record_frame_done;

    eth_range_store #(.SLOTS(RANGE_SLOTS)) range_store (
        .pix_clk(pix_clk), .pix_rst(pix_rst), .por_pix_rst(por_pix_rst),
        .range_valid(range_valid), .range_ready(range_ready),
        .range_first(range_first), .range_last(range_last),
        .range_swath(range_swath), .range_cause(range_cause),
        .pending_valid(pending_valid), .pending_swath(pending_swath),
        .pending_first(pending_first), .pending_last(pending_last),
        .pending_cause(pending_cause), .pending_take(pending_take),
        .event_widened(event_widened));

    eth_record_queue record_queue (
        .pix_clk(pix_clk), .pix_rst(pix_rst), .por_pix_rst(por_pix_rst),
        .bound(bound), .crossing_open(queue_pix_open), .line_pulse(line_pulse),
        .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(rec_data),
        .rec_line(rec_line), .rec_kept(rec_kept), .rec_sequence(rec_sequence),
        .pending_valid(pending_valid), .pending_swath(pending_swath),
        .pending_first(pending_first), .pending_last(pending_last),
        .pending_cause(pending_cause), .pending_take(pending_take),
        .event_record_dropped(event_record_dropped),
        .eth_tx_clk(eth_tx_clk), .eth_tx_rst(eth_tx_rst), .por_eth_tx_rst(por_eth_tx_rst),
        .tx_open(queue_tx_open), .tx_clear(queue_tx_clear),
        .available(record_available), .flush_pending(record_flush),
        .read_word(record_read_word), .read_data(record_read_data),
        .take_record(record_take), .frame_done(record_frame_done));

    // ------------------------------------------------------------------------
    // Clips
    // ------------------------------------------------------------------------
    wire        clip_frame_ready, clip_pop, clip_frame_taken, event_clip_lost;
    wire [31:0] clip_read_data;

    eth_clip_fifo clip_fifo (
        .mem_clk(mem_clk), .mem_rst(mem_rst),
        .mem_open(clip_mem_open), .mem_clear(clip_mem_clear),
        .clip_valid(clip_valid), .clip_ready(clip_ready),
        .clip_data(clip_data), .clip_last(clip_last),
        .eth_tx_clk(eth_tx_clk), .eth_tx_rst(eth_tx_rst),
        .tx_open(clip_tx_open), .tx_clear(clip_tx_clear),
        .frame_ready(clip_frame_ready), .read_pop(clip_pop),
        .read_data(clip_read_data), .frame_taken(clip_frame_taken),
        .event_frame_lost(event_clip_lost));

    // ------------------------------------------------------------------------
    // Transmit path
    // ------------------------------------------------------------------------
    wire       mac_ready, mac_sending, byte_ready, frame_done, frame_start;
    wire [7:0] byte_data;
    wire       byte_last;

    eth_tx_frame tx_frame (
        .eth_tx_clk(eth_tx_clk), .eth_tx_rst(eth_tx_rst), .por_eth_tx_rst(por_eth_tx_rst),
        .hold(eth_tx_quiesce),
        .card_mac(tx_card_mac), .card_ip(tx_card_ip),
        .bound(tx_bound), .binding_mac(tx_binding_mac), .binding_ip(tx_binding_ip),
        .binding_port(tx_binding_port),
        .arp_pending(arp_pending), .arp_mac(arp_held_mac), .arp_ip(arp_held_ip),
        .arp_card_mac(arp_card_mac), .arp_card_ip(arp_card_ip), .arp_sent(arp_sent),
        .response_pending(response_pending),
        .response_card_mac(response_card_mac), .response_card_ip(response_card_ip),
        .response_mac(response_mac),
        .response_ip(response_ip), .response_port(response_port),
        .response_op(response_op), .response_count(response_count),
        .response_status(response_status), .response_sequence(response_sequence),
        .response_entries(response_entries),
        .response_read_address(response_read_address),
        .response_read_data(response_read_data),
        .response_sent(response_sent), .response_busy(response_busy),
        .record_available(record_available), .record_flush(record_flush),
        .record_read_word(record_read_word), .record_read_data(record_read_data),
        .record_take(record_take), .record_frame_done(record_frame_done),
        .record_busy(record_busy),
        .clip_frame_ready(clip_frame_ready), .clip_pop(clip_pop),
        .clip_read_data(clip_read_data), .clip_frame_taken(clip_frame_taken),
        .clip_busy(clip_busy),
        .mac_ready(mac_ready), .byte_ready(byte_ready), .frame_done(frame_done),
        .frame_start(frame_start), .byte_data(byte_data), .byte_last(byte_last),
        .idle(builder_idle));

    eth_mac_tx mac_tx (
        .eth_tx_clk(eth_tx_clk), .eth_tx_rst(eth_tx_rst),
        .frame_start(frame_start), .byte_data(byte_data), .byte_last(byte_last),
        .byte_ready(byte_ready), .mac_ready(mac_ready), .mac_sending(mac_sending),
        .frame_done(frame_done), .tx_data(tx_data), .tx_en(tx_en));

    // ------------------------------------------------------------------------
    // Quiesce acknowledges
    // ------------------------------------------------------------------------
    assign eth_rx_quiesce_ack = request_rx_flushed;
    assign pix_quiesce_ack    = request_pix_flushed & response_pix_flushed & ~executor_busy;
    // eth_tx also waits until the lost clip frames have been counted out,
    // because its reset would clear that count
    assign eth_tx_quiesce_ack = response_tx_flushed & queue_tx_flushed & clip_tx_flushed &
                                builder_idle & ~mac_sending & ~event_clip_lost;
    assign mem_quiesce_ack    = clip_mem_flushed;

    // ------------------------------------------------------------------------
    // Counter events into pix
    // ------------------------------------------------------------------------
    // Gray event counts without reset cross to pix, which counts out the
    // difference one event a cycle, so a reset on either side adds nothing.
    wire [7:0] frame_error_gray, request_discarded_gray, clip_lost_gray;
    wire [7:0] frame_error_at_pix, request_discarded_at_pix, clip_lost_at_pix;

    fdf_sync_count count_frame_error (
        .clk(eth_rx_clk), .event_in(event_frame_error), .gray(frame_error_gray));
    fdf_sync_count count_request_discarded (
        .clk(eth_rx_clk), .event_in(event_request_discarded), .gray(request_discarded_gray));
    fdf_sync_count count_clip_lost (
        .clk(eth_tx_clk), .event_in(event_clip_lost), .gray(clip_lost_gray));

    fdf_sync_bits #(.WIDTH(24), .STAGES(2)) sync_event_counts (
        .clk(pix_clk), .reset(por_pix_rst),
        .in({clip_lost_gray, request_discarded_gray, frame_error_gray}),
        .out({clip_lost_at_pix, request_discarded_at_pix, frame_error_at_pix}));

    wire [2:0] event_pulse;

    eth_event_drain drain_frame_error (
        .pix_clk(pix_clk), .por_pix_rst(por_pix_rst),
        .gray(frame_error_at_pix), .pulse(event_pulse[0]));
    eth_event_drain drain_request_discarded (
        .pix_clk(pix_clk), .por_pix_rst(por_pix_rst),
        .gray(request_discarded_at_pix), .pulse(event_pulse[1]));
    eth_event_drain drain_clip_lost (
        .pix_clk(pix_clk), .por_pix_rst(por_pix_rst),
        .gray(clip_lost_at_pix), .pulse(event_pulse[2]));

    assign count_event = {event_pulse, event_widened, event_record_dropped};

    // ------------------------------------------------------------------------
    // PHY reset
    // ------------------------------------------------------------------------
    localparam [21:0] PHY_RESET_LAST = PHY_RESET_CYCLES[21:0] - 22'd1;

    reg [21:0] phy_reset_count;
    reg        phy_reset_done;

    always @(posedge eth_tx_clk or posedge por_eth_tx_rst)
        if (por_eth_tx_rst) begin
            phy_reset_count <= 22'd0;
            phy_reset_done  <= 1'b0;
        end else if (!phy_reset_done) begin
            phy_reset_count <= phy_reset_count + 22'd1;
            if (phy_reset_count == PHY_RESET_LAST)
                phy_reset_done <= 1'b1;
        end

    assign phy_reset_n = phy_reset_done;

endmodule
