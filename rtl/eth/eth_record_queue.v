// ============================================================================
// eth_record_queue.v  record staging, numbering and queue to eth_tx
// ============================================================================

module eth_record_queue (
    // ------------------------------------------------------------------------
    // pix side
    // ------------------------------------------------------------------------
    input  wire         pix_clk,
    input  wire         pix_rst,
    input  wire         por_pix_rst,
    input  wire         bound,
    input  wire         crossing_open,
    input  wire         line_pulse,

    input  wire         rec_valid,
    output wire         rec_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [255:0] rec_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  rec_line,
    output reg          rec_kept,
    output reg  [31:0]  rec_sequence,

    input  wire         pending_valid,
    input  wire [15:0]  pending_swath,
    input  wire [31:0]  pending_first,
    input  wire [31:0]  pending_last,
    input  wire [7:0]   pending_cause,
    output wire         pending_take,

    output reg          event_record_dropped,

    // ------------------------------------------------------------------------
    // eth_tx side
    // ------------------------------------------------------------------------
    input  wire         eth_tx_clk,
    input  wire         eth_tx_rst,
    input  wire         por_eth_tx_rst,
    input  wire         tx_open,
    input  wire         tx_clear,
    output wire [8:0]   available,
    output wire         flush_pending,
    input  wire [1:0]   read_word,
    output wire [63:0]  read_data,
    input  wire         take_record,
    input  wire         frame_done
);

    localparam [8:0] DEPTH         = 9'd256;
    localparam [7:0] CAUSE_DROPPED = 8'h10;

    // item codes 0 and 1 are the record slots
    localparam [1:0] ITEM_RANGE   = 2'd2,
                     ITEM_DROPPED = 2'd3;

    function [8:0] to_gray(input [8:0] value);
        to_gray = value ^ {1'b0, value[8:1]};
    endfunction

    function [8:0] from_gray(input [8:0] value);
        integer index;
        begin
            from_gray[8] = value[8];
            for (index = 7; index >= 0; index = index - 1)
                from_gray[index] = from_gray[index+1] ^ value[index];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Line extent of an arriving record
    // ------------------------------------------------------------------------
    // A saturated height hides the bottom line, so the record's own line is
    // taken as the last line instead.
    wire [15:0] arrival_swath  = rec_data[191:176];
    wire [15:0] arrival_height = rec_data[79:64];
    wire [31:0] arrival_top    = rec_data[63:32];
    wire [31:0] arrival_bottom = arrival_height == 16'hFFFF ? rec_line :
                                 arrival_height == 16'h0000 ? arrival_top :
                                 arrival_top + {16'd0, arrival_height} - 32'd1;

    wire [47:0] arrival_first = {arrival_swath, arrival_top};
    wire [47:0] arrival_last  = {arrival_swath, arrival_bottom};

    // ------------------------------------------------------------------------
    // Staging: two record slots, the store range and the dropped range
    // ------------------------------------------------------------------------
    reg  [1:0]   slot_valid;
    reg  [255:0] slot_zero;
    reg  [255:0] slot_one;

    reg          range_held;
    reg  [7:0]   range_cause;
    reg  [15:0]  range_swath;
    reg  [31:0]  range_first;
    reg  [31:0]  range_last;
    reg  [31:0]  range_sequence;

    reg          drop_held;
    reg  [47:0]  drop_first;
    reg  [47:0]  drop_last;
    reg  [31:0]  drop_sequence;

    reg  [1:0]   order [0:3];
    reg  [1:0]   order_head;
    reg  [2:0]   order_count;
    reg  [31:0]  next_sequence;

    wire arrival    = rec_valid & rec_ready;
    wire lost       = rec_data[255:248] == 8'h04;
    wire slot_free  = ~slot_valid[0] | ~slot_valid[1];
    wire free_index = slot_valid[0];

    // ------------------------------------------------------------------------
    // Gathering range of dropped records
    // ------------------------------------------------------------------------
    reg         dropped;
    reg  [47:0] dropped_first;
    reg  [47:0] dropped_last;
    reg         gather_valid;
    reg  [47:0] gather_first;
    reg  [47:0] gather_last;

    wire keep_gather_first = !dropped || (gather_valid && gather_first < dropped_first);
    wire keep_gather_last  = !dropped || (gather_valid && gather_last > dropped_last);

    wire [47:0] merged_first = keep_gather_first ? gather_first : dropped_first;
    wire [47:0] merged_last  = keep_gather_last  ? gather_last  : dropped_last;

    // ------------------------------------------------------------------------
    // Entry and numbering
    // ------------------------------------------------------------------------
    // Up to three items enter in one cycle and are numbered in the order
    // store range, dropped range, record. A record is accepted only if every
    // gathered drop extent enters with it or before it, so a cause 4 range
    // always precedes the next accepted defect record.
    wire gathered    = gather_valid | dropped;
    wire range_enter = pending_valid & ~range_held;
    wire drop_enter  = gathered & ~drop_held;
    wire room        = slot_free & (~gathered | drop_enter);
    wire keep        = arrival & bound & room & ~lost;
    wire drop        = arrival & ~keep;

    // A defect record that finds no room waits while eth_tx drains the
    // queue to a host. Without a binding or with eth_tx closed nothing
    // drains, so it is dropped instead and the record builder never stalls.
    assign rec_ready = ~pix_rst & ~(bound & crossing_open & ~room & ~lost);

    assign pending_take = ~range_held;

    wire [1:0]  ranges_entering = {1'b0, range_enter} + {1'b0, drop_enter};
    wire [1:0]  items_entering  = ranges_entering + {1'b0, keep};
    wire [31:0] drop_number     = next_sequence + {31'd0, range_enter};
    wire [31:0] record_number   = next_sequence + {30'd0, ranges_entering};

    wire [1:0]  tail            = order_head + order_count[1:0];
    wire [1:0]  drop_position   = tail + {1'b0, range_enter};
    wire [1:0]  record_position = tail + ranges_entering;

    // ------------------------------------------------------------------------
    // Writer
    // ------------------------------------------------------------------------
    reg         writing;
    reg  [1:0]  write_word;
    reg  [8:0]  write_pointer;
    reg  [8:0]  write_gray;
    reg  [8:0]  release_gray;
    wire [8:0]  release_gray_at_pix;
    wire [8:0]  release_at_pix = from_gray(release_gray_at_pix);
    reg  [1:0]  head_item;
    wire [8:0]  filled         = write_pointer - release_at_pix;
    wire        space          = filled < DEPTH;
    wire        item_done      = writing && write_word == 2'd3;

    fdf_sync_bits #(.WIDTH(9), .STAGES(2)) sync_release (
        .clk(pix_clk), .reset(por_pix_rst),
        .in(release_gray), .out(release_gray_at_pix));

    reg [63:0] write_data;

    always @(*)
        case ({head_item, write_word})
        4'b00_00: write_data = slot_zero[255:192];
        4'b00_01: write_data = slot_zero[191:128];
        4'b00_10: write_data = slot_zero[127:64];
        4'b00_11: write_data = slot_zero[63:0];
        4'b01_00: write_data = slot_one[255:192];
        4'b01_01: write_data = slot_one[191:128];
        4'b01_10: write_data = slot_one[127:64];
        4'b01_11: write_data = slot_one[63:0];
        4'b10_00: write_data = {8'h02, range_cause, 16'h0000, range_sequence};
        4'b10_01: write_data = {range_swath, range_swath, range_first};
        4'b10_10: write_data = {range_last, 32'h00000000};
        4'b11_00: write_data = {8'h02, CAUSE_DROPPED, 16'h0000, drop_sequence};
        4'b11_01: write_data = {drop_first[47:32], drop_last[47:32], drop_first[31:0]};
        4'b11_10: write_data = {drop_last[31:0], 32'h00000000};
        default:  write_data = 64'd0;
        endcase

    // ------------------------------------------------------------------------
    // Staging and writer, power-on reset only
    // ------------------------------------------------------------------------
    reg  [1:0] line_count;
    reg  [8:0] flush_mark;

    integer index;

    always @(posedge pix_clk or posedge por_pix_rst)
        if (por_pix_rst) begin
            slot_valid           <= 2'b00;
            slot_zero            <= 256'd0;
            slot_one             <= 256'd0;
            for (index = 0; index < 4; index = index + 1)
                order[index] <= 2'd0;
            range_held           <= 1'b0;
            range_cause          <= 8'd0;
            range_swath          <= 16'd0;
            range_first          <= 32'd0;
            range_last           <= 32'd0;
            range_sequence       <= 32'd0;
            drop_held            <= 1'b0;
            drop_first           <= 48'd0;
            drop_last            <= 48'd0;
            drop_sequence        <= 32'd0;
            dropped              <= 1'b0;
            dropped_first        <= 48'd0;
            dropped_last         <= 48'd0;
            gather_valid         <= 1'b0;
            gather_first         <= 48'd0;
            gather_last          <= 48'd0;
            order_head           <= 2'd0;
            order_count          <= 3'd0;
            next_sequence        <= 32'd0;
            rec_kept             <= 1'b0;
            rec_sequence         <= 32'd0;
            event_record_dropped <= 1'b0;
            writing              <= 1'b0;
            head_item            <= 2'd0;
            write_word           <= 2'd0;
            write_pointer        <= 9'd0;
            write_gray           <= 9'd0;
            line_count           <= 2'd0;
            flush_mark           <= 9'd0;
        end else begin
            rec_kept             <= keep;
            rec_sequence         <= record_number;
            event_record_dropped <= drop;
            dropped              <= drop;
            dropped_first        <= arrival_first;
            dropped_last         <= arrival_last;

            // numbering and staging
            next_sequence <= next_sequence + {30'd0, items_entering};

            // The head item is registered, to keep the order mux off the path
            // into the EBR. An item enters at least a cycle before its
            // writing starts, and no entry meets the head while it is written,
            // so the register is current whenever it is used.
            head_item <= order[order_head];

            for (index = 0; index < 4; index = index + 1) begin
                if (range_enter && tail == index[1:0])
                    order[index] <= ITEM_RANGE;
                if (drop_enter && drop_position == index[1:0])
                    order[index] <= ITEM_DROPPED;
                if (keep && record_position == index[1:0])
                    order[index] <= {1'b0, free_index};
            end

            if (keep) begin
                slot_valid[free_index] <= 1'b1;
                if (free_index)
                    slot_one <= {rec_data[255:224], record_number, rec_data[191:0]};
                else
                    slot_zero <= {rec_data[255:224], record_number, rec_data[191:0]};
            end

            if (range_enter) begin
                range_held       <= 1'b1;
                range_cause      <= pending_cause;
                range_swath      <= pending_swath;
                range_first      <= pending_first;
                range_last       <= pending_last;
                range_sequence   <= next_sequence;
            end

            if (drop_enter) begin
                drop_held     <= 1'b1;
                drop_first    <= merged_first;
                drop_last     <= merged_last;
                drop_sequence <= drop_number;
                gather_valid  <= 1'b0;
            end else if (dropped) begin
                gather_valid <= 1'b1;
                gather_first <= merged_first;
                gather_last  <= merged_last;
            end

            order_count <= order_count + {2'd0, range_enter} + {2'd0, drop_enter} +
                           {2'd0, keep} - {2'd0, item_done};

            // Write the head item, one 64-bit word per cycle. Writing goes on
            // while eth_tx is closed, because its reset does not flush the
            // queue.
            if (!writing) begin
                if (order_count != 3'd0 && space)
                    writing <= 1'b1;
            end else begin
                write_word <= write_word + 2'd1;
                if (item_done) begin
                    writing       <= 1'b0;
                    write_pointer <= write_pointer + 9'd1;
                    write_gray    <= to_gray(write_pointer + 9'd1);
                    order_head    <= order_head + 2'd1;
                    case (head_item)
                    ITEM_RANGE:   range_held <= 1'b0;
                    ITEM_DROPPED: drop_held  <= 1'b0;
                    default:      slot_valid[head_item[0]] <= 1'b0;
                    endcase
                end
            end

            // flush mark every fourth line, covering staged items
            if (line_pulse) begin
                line_count <= line_count + 2'd1;
                if (line_count == 2'd3)
                    flush_mark <= write_pointer + {6'd0, order_count};
            end
        end

    // ------------------------------------------------------------------------
    // eth_tx side
    // ------------------------------------------------------------------------
    wire [8:0] write_gray_at_tx;
    wire [8:0] flush_mark_at_tx;

    fdf_sync_bits #(.WIDTH(9), .STAGES(3)) sync_write (
        .clk(eth_tx_clk), .reset(eth_tx_rst),
        .in(write_gray), .out(write_gray_at_tx));

    eth_cdc_bundle #(.WIDTH(9), .SOURCE_STAGES(2), .DESTINATION_STAGES(3)) bundle_flush_mark (
        .source_clk(pix_clk), .source_rst(por_pix_rst), .source_data(flush_mark),
        .destination_clk(eth_tx_clk), .destination_rst(eth_tx_rst),
        .destination_take(1'b1), .destination_data(flush_mark_at_tx));

    reg  [8:0] read_index;
    reg  [8:0] release_target;
    reg  [8:0] release_pointer;

    reg  [8:0] write_at_tx;
    reg  [8:0] available_count;
    reg        flush_seen;

    // The write pointer is decoded from Gray in two cycles, the upper five
    // bits first, because the whole chain was mapped seven LUTs deep. The
    // parity of the upper bits carries into the lower ones.
    reg  [4:0] write_upper;
    reg  [3:0] write_lower_gray;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0] upper_binary = from_gray({write_gray_at_tx[8:4], 4'd0});
    wire [8:0] lower_binary = from_gray({4'd0, write_upper[0], write_lower_gray});
    /* verilator lint_on UNUSEDSIGNAL */

    wire [8:0] mark_distance = flush_mark_at_tx - read_index;

    // read data comes two cycles after its address
    eth_block_ram #(.WIDTH(64)) queue_ram (
        .write_clk(pix_clk), .write_enable(writing),
        .write_address({write_pointer[7:0], write_word}), .write_data(write_data),
        .read_clk(eth_tx_clk), .read_address({read_index[7:0], read_word}),
        .read_data(read_data));

    // Both are a cycle or two late. They only grow while a frame is being
    // chosen, because records are taken only inside a frame.
    assign available     = available_count;
    assign flush_pending = flush_seen;

    always @(posedge eth_tx_clk or posedge eth_tx_rst)
        if (eth_tx_rst) begin
            write_upper      <= 5'd0;
            write_lower_gray <= 4'd0;
            write_at_tx      <= 9'd0;
            available_count  <= 9'd0;
            flush_seen       <= 1'b0;
        end else begin
            write_upper      <= upper_binary[8:4];
            write_lower_gray <= write_gray_at_tx[3:0];
            write_at_tx      <= {write_upper, lower_binary[3:0]};
            available_count  <= tx_open ? write_at_tx - read_index : 9'd0;
            flush_seen       <= tx_open && mark_distance != 9'd0 && mark_distance <= DEPTH;
        end

    // The read and release pointers survive an eth_tx reset. Reading then
    // resumes at the first record that has not left in a whole frame, so
    // the queue keeps its contents and nothing is sent twice.
    always @(posedge eth_tx_clk or posedge por_eth_tx_rst)
        if (por_eth_tx_rst) begin
            read_index      <= 9'd0;
            release_target  <= 9'd0;
            release_pointer <= 9'd0;
            release_gray    <= 9'd0;
        end else begin
            if (tx_clear)
                read_index <= release_target;
            else if (take_record)
                read_index <= read_index + 9'd1;
            if (frame_done)
                release_target <= read_index;

            // one step a cycle keeps the Gray code to a single bit change
            if (release_pointer != release_target) begin
                release_pointer <= release_pointer + 9'd1;
                release_gray    <= to_gray(release_pointer + 9'd1);
            end
        end

`ifndef SYNTHESIS
    // With a binding, only lost records and records met by a closed eth_tx
    // may be dropped
    always @(posedge pix_clk)
        if (drop && bound && crossing_open && !lost)
            $error("eth_record_queue: defect record of line %0d dropped while the queue drains to the host",
                   rec_line);
`endif

endmodule
