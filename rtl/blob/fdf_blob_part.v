// ============================================================================
// fdf_blob_part.v  part closes, part statistics and PART messages
// ============================================================================
module fdf_blob_part #(
    parameter integer STRIPE = 0
) (
    input  wire         pix_clk,
    input  wire         pix_rst,

    // Closes of the blob labeler
    input  wire         close_valid,
    input  wire [9:0]   close_label,
    input  wire [5:0]   close_generation,
    input  wire         close_edge,
    input  wire         close_overflow,
    input  wire [136:0] close_stat,
    input  wire         row_end,
    input  wire [5:0]   row_slot,
    input  wire [4:0]   close_tag,
    input  wire [15:0]  close_line,
    input  wire         row_sweep,
    input  wire         row_uninspected,

    // Records of closed parts, read from the blob labeler
    output wire         closed_read,
    output reg  [9:0]   closed_label,
    input  wire         closed_taken,
    input  wire [100:0] closed_stat,
    input  wire         closed_set,
    input  wire         closed_edge,

    // New parts for the waiting store
    output reg          arrival_write,
    output reg  [71:0]  arrival_entry,
    output reg          arrival_row_end,
    output reg  [8:0]   row_arrivals,

    // Settled parts
    input  wire         release_valid,
    output wire         release_take,
    input  wire [28:0]  release_data,

    // Register sets and swath tags
    input  wire [119:0] set_thresholds,
    input  wire [63:0]  set_line,
    input  wire [9:0]   set_tag,
    input  wire [15:0]  swath_newest,

    // Part channel to the stitch
    output reg          part_valid,
    input  wire         part_ready,
    output reg  [2:0]   part_type,
    output reg  [9:0]   part_label,
    output reg  [5:0]   part_generation,
    output reg          part_edge,
    output reg  [15:0]  part_swath,
    output reg  [15:0]  part_area,
    output reg  [31:0]  part_top,
    output reg  [31:0]  part_bottom,
    output reg  [10:0]  part_left,
    output reg  [10:0]  part_right,
    output reg  [9:0]   part_peak,
    output reg  [31:0]  part_peak_line,
    output reg  [10:0]  part_peak_column,
    output reg  [9:0]   part_threshold,
    output reg  [2:0]   part_class,
    output reg  [7:0]   part_flags,
    output wire         sweep_taken,

    output reg          event_part,
    output reg          event_overflow,
    output reg          event_crowded,
    output reg          event_waiting,
    output reg          event_store_full
);

    localparam [2:0] TYPE_PART = 3'd4,
                     TYPE_END  = 3'd5,
                     TYPE_LOST = 3'd6;

    localparam [1:0] KIND_NONE      = 2'd0,
                     KIND_UNCERTAIN = 2'd1,
                     KIND_WAIT      = 2'd2,
                     KIND_END       = 2'd3;

    localparam [1:0] STRIPE_BITS = STRIPE[1:0];

    function [9:0] threshold_of(input [119:0] sets, input set, input [2:0] class_code);
        reg [59:0] row;
        begin
            row = set ? sets[119:60] : sets[59:0];
            case (class_code)
            3'd0:    threshold_of = row[9:0];
            3'd1:    threshold_of = row[19:10];
            3'd2:    threshold_of = row[29:20];
            3'd3:    threshold_of = row[39:30];
            3'd4:    threshold_of = row[49:40];
            default: threshold_of = row[59:50];
            endcase
        end
    endfunction

    // ========================================================================
    // Close
    // ========================================================================
    // A part settled at its close, without the edge flag and other than an
    // overflow part, is lost there when the close queue holds SHED_LEVEL
    // words, and every part at FULL_LEVEL, which leaves room for the lost
    // word and the end word of the row.
    localparam [9:0] OVERFLOW   = 10'd1023;
    localparam [9:0] SHED_LEVEL = 10'd448;
    localparam [9:0] FULL_LEVEL = 10'd508;

    wire        crowded     = close_stat[135];
    wire        set         = close_stat[136];
    wire [16:0] reference_0 = close_stat[117:101];
    wire [16:0] reference_1 = close_stat[134:118];
    wire [1:0]  kind        = close_overflow || crowded ? KIND_UNCERTAIN :
                              !reference_0[16]          ? KIND_NONE      : KIND_WAIT;

    wire [9:0]  queue_level;
    wire        sheddable   = kind != KIND_WAIT && !close_edge && close_label != OVERFLOW;
    wire        close_lost  = close_valid && (queue_level >= FULL_LEVEL ||
                                              (sheddable && queue_level >= SHED_LEVEL));

    reg  [8:0]  arrivals;
    reg         bypass_write;
    reg  [35:0] bypass_word;
    reg         end_pending;
    reg         end_counted;
    reg         part_write;

    // Top line of the parts lost at their close in this row, modulo 65,536.
    // Every part that closes in a row has the line before the close as its
    // bottom line and the swath tag of that line, so the end word carries
    // the bottom for the lost word ahead of it.
    reg         row_lost;
    reg         row_lost_set;
    reg  [15:0] row_lost_top;
    reg         end_sweep;
    reg         end_uninspected;
    reg  [15:0] end_line;

    wire [15:0] close_top   = close_stat[31:16];
    wire        top_earlier = $signed(close_top - row_lost_top) < 16'sd0;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            arrivals        <= 9'd0;
            arrival_write   <= 1'b0;
            arrival_row_end <= 1'b0;
            bypass_write    <= 1'b0;
            end_pending     <= 1'b0;
            end_counted     <= 1'b0;
            part_write      <= 1'b0;
            row_lost        <= 1'b0;
            event_part      <= 1'b0;
            event_overflow  <= 1'b0;
            event_crowded   <= 1'b0;
        end else begin
            arrival_write   <= close_valid && kind == KIND_WAIT;
            arrival_row_end <= row_end;
            bypass_write    <= (close_valid && !close_lost) || row_end || end_pending;
            end_pending     <= row_end && row_lost;
            end_counted     <= (row_end && !row_lost && !row_uninspected) || (end_pending && !end_uninspected);
            part_write      <= close_valid && !close_lost;
            event_part      <= close_valid;
            event_overflow  <= close_valid && close_overflow;
            event_crowded   <= close_valid && crowded && !close_overflow;

            if (row_end)
                arrivals <= 9'd0;
            else if (close_valid && kind == KIND_WAIT)
                arrivals <= arrivals + 9'd1;

            if (row_end)
                row_lost <= 1'b0;
            else if (close_lost)
                row_lost <= 1'b1;
        end

        if (close_lost) begin
            row_lost_set <= set;
            if (!row_lost || top_earlier)
                row_lost_top <= close_top;
        end

        if (row_end) begin
            end_sweep       <= row_sweep;
            end_uninspected <= row_uninspected;
            end_line        <= close_line;
        end

        arrival_entry <= {close_stat[31:16], set, row_slot, reference_1, reference_0[15:0],
                          close_generation, close_label};
        row_arrivals  <= arrivals;
        if (end_pending)
            bypass_word <= {10'd0, KIND_END, 6'd0, end_uninspected, end_sweep, end_line};
        else if (row_end && !row_lost)
            bypass_word <= {10'd0, KIND_END, 6'd0, row_uninspected, row_sweep, close_line};
        else if (row_end)
            bypass_word <= {1'b1, row_lost_set, row_lost_top, close_tag, 13'd0};
        else
            bypass_word <= {5'd0, close_tag, kind, arrivals[7:0], close_generation, close_label};
    end

    // ========================================================================
    // Records of overflow parts
    // ========================================================================
    // The overflow label is never quarantined, and the next overflow region
    // can overwrite its word in the core within a slot, so the record of
    // every overflow part is queued here at its close. Overflow parts leave
    // in close order, at most one per slot.
    (* ram_style = "distributed" *)
    reg [102:0] overflow_words [0:15];
    reg [3:0]   overflow_write_pointer;
    reg [3:0]   overflow_read_pointer;
    wire        overflow_close = close_valid && close_label == OVERFLOW && !close_lost;
    wire        overflow_load;

    always @(posedge pix_clk)
        if (overflow_close)
            overflow_words[overflow_write_pointer] <= {close_edge, set, close_stat[100:0]};

    always @(posedge pix_clk)
        if (pix_rst) begin
            overflow_write_pointer <= 4'd0;
            overflow_read_pointer  <= 4'd0;
        end else begin
            if (overflow_close)
                overflow_write_pointer <= overflow_write_pointer + 4'd1;
            if (overflow_load)
                overflow_read_pointer <= overflow_read_pointer + 4'd1;
        end

    // ========================================================================
    // Parts settled at their close, the lost word and the end word of a row
    // ========================================================================
    wire        bypass_valid;
    wire        bypass_take;
    wire [35:0] bypass_data;

    /* verilator lint_off PINCONNECTEMPTY */
    fdf_blob_fifo #(.WIDTH(36), .ADDRESS_BITS(9)) bypass_queue (
        .pix_clk     (pix_clk),
        .pix_rst     (pix_rst),
        .write_valid (bypass_write),
        .write_data  (bypass_word),
        .full        (),
        .level       (queue_level),
        .read_valid  (bypass_valid),
        .read_take   (bypass_take),
        .read_data   (bypass_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Output, settled parts of the slot, then parts settled at close, then END
    // ========================================================================
    // While LAG_LIMIT counted rows or more wait for their END and the close
    // queue holds OUTPUT_LEVEL part words, a part without the edge flag and
    // other than an overflow part is read and lost instead of sent. The
    // OUTPUT_LEVEL words left in each of the four stripes pass in 1.6 slots
    // even while a full record queue holds the stitch at the link's 31
    // records per line, so every record is still read within the 8 slots
    // of lag that the quarantine covers.
    // Rows of uninspected slots are not counted, because the stitch waits
    // for the range of such a slot however fast it runs, and neither are
    // the rows that label the blank candidate row of such a slot, because
    // they issue no label. The end word carries one bit for both. The word
    // of a waiting part counts, because the store releases that part later.
    // Lost lines of one swath gather in one range, which leaves as a LOST
    // message before the END of the row or before a lost part of another
    // swath.
    localparam [3:0] O_RELEASE = 4'd0,
                     O_SETTLED = 4'd1,
                     O_BYPASS  = 4'd2,
                     O_CHOOSE  = 4'd3,
                     O_READ    = 4'd4,
                     O_LOAD    = 4'd5,
                     O_DELTA   = 4'd6,
                     O_FINAL   = 4'd7,
                     O_SEND    = 4'd8;

    localparam [9:0] LAG_LIMIT    = 10'd6;
    localparam [9:0] OUTPUT_LEVEL = 10'd12;

    reg  [3:0]  state;
    reg  [3:0]  resume;
    reg  [8:0]  kept;
    reg  [2:0]  send_class;
    reg  [3:0]  send_flags;
    reg  [5:0]  send_generation;
    reg  [4:0]  send_tag;

    // Queue heads come straight from block RAM, so each is registered
    // before it steers the state machine.
    reg  [28:0] settled;
    reg  [35:0] choice;

    wire       choice_lost = choice[35];
    wire [1:0] choice_kind = choice[25:24];
    wire       store_full  = {1'b0, kept} + {2'b00, choice[23:16]} >= 10'd256;

    assign release_take = state == O_RELEASE;
    assign bypass_take  = state == O_BYPASS;

    // Rows of inspected slots whose END has not been taken, and words of
    // parts in the close queue
    reg  [9:0]  rows_waiting;
    reg  [9:0]  part_words;
    wire        end_taken  = state == O_SEND && part_ready && part_type == TYPE_END;
    // The count follows the registered queue head a cycle after the take,
    // because the block RAM output is too late for the counter.
    wire        part_taken = state == O_CHOOSE && !choice_lost && choice_kind != KIND_END;
    wire        lagging    = rows_waiting >= LAG_LIMIT &&
                             (part_taken ? part_words > OUTPUT_LEVEL : part_words >= OUTPUT_LEVEL);

    always @(posedge pix_clk)
        if (pix_rst) begin
            rows_waiting <= 10'd0;
            part_words   <= 10'd0;
        end else begin
            rows_waiting <= rows_waiting + {9'd0, end_counted} - {9'd0, end_taken && !choice[17]};
            part_words   <= part_words + {9'd0, part_write} - {9'd0, part_taken};
        end

    // The core takes a read only in a cycle without a table write. The
    // lines of the part are rebuilt from the newest line of its register
    // set when the part is of the set's newest swath. Any other swath of the
    // set ended before the set could be replaced, so its lines lie below
    // 65,536.
    reg          read_overflow;
    reg          shed;
    reg  [102:0] part_word;

    assign closed_read   = state == O_READ && !read_overflow;
    assign overflow_load = state == O_LOAD && read_overflow;

    wire         part_set    = part_word[101];
    wire         part_last   = send_tag == (part_set ? set_tag[9:5] : set_tag[4:0]);
    wire [31:0]  part_newest = !part_last ? 32'h0000FFFF : part_set ? set_line[63:32] : set_line[31:0];

    reg  [15:0]  newest_high;
    reg  [15:0]  held_swath;
    reg  [9:0]   held_threshold;
    reg  [19:0]  threshold_pair;
    reg          wrap_bottom, wrap_top, wrap_peak;

    wire [31:0]  part_top_line    = {newest_high - {14'd0, {1'b0, wrap_bottom} + {1'b0, wrap_top}},
                                     part_word[31:16]};
    wire [31:0]  part_bottom_line = {newest_high - {15'd0, wrap_bottom}, part_word[47:32]};

    // Lost word of the row, waiting for the bottom line in the end word
    reg          row_loss;
    reg  [21:0]  row_loss_word;

    wire         row_loss_set = row_loss_word[21];
    wire [15:0]  row_loss_top = row_loss_word[20:5];
    wire [4:0]   row_loss_tag = row_loss_word[4:0];

    assign sweep_taken = end_taken && choice[16];

    // Lost range of the output
    reg          lost;
    reg  [4:0]   lost_tag;
    reg  [15:0]  lost_swath;
    reg  [31:0]  lost_top;
    reg  [31:0]  lost_bottom;
    reg          other_swath;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            state            <= O_RELEASE;
            resume           <= O_RELEASE;
            kept             <= 9'd0;
            row_loss         <= 1'b0;
            lost             <= 1'b0;
            part_valid       <= 1'b0;
            part_type        <= TYPE_PART;
            event_waiting    <= 1'b0;
            event_store_full <= 1'b0;
        end else begin
            event_waiting    <= 1'b0;
            event_store_full <= 1'b0;

            case (state)
            O_RELEASE:
                if (release_valid) begin
                    settled <= release_data;
                    state   <= O_SETTLED;
                end

            O_SETTLED:
                if (settled[23]) begin
                    kept  <= settled[8:0];
                    state <= O_BYPASS;
                end else begin
                    closed_label    <= settled[16:7];
                    read_overflow   <= settled[16:7] == OVERFLOW;
                    send_generation <= settled[22:17];
                    send_class      <= settled[6:4];
                    send_flags      <= settled[3:0];
                    send_tag        <= settled[28:24];
                    shed            <= lagging;
                    resume          <= O_RELEASE;
                    state           <= O_READ;
                end

            O_BYPASS:
                if (bypass_valid) begin
                    choice <= bypass_data;
                    state  <= O_CHOOSE;
                end

            O_CHOOSE: begin
                closed_label    <= choice[9:0];
                read_overflow   <= choice[9:0] == OVERFLOW;
                send_generation <= choice[15:10];
                send_tag        <= choice[30:26];
                shed            <= lagging;
                resume          <= O_BYPASS;
                if (choice_lost) begin
                    row_loss      <= 1'b1;
                    row_loss_word <= choice[34:13];
                    state         <= O_BYPASS;
                end else case (choice_kind)
                KIND_END:
                    if (row_loss) begin
                        row_loss         <= 1'b0;
                        part_word[101]   <= row_loss_set;
                        send_tag         <= row_loss_tag;
                        part_word[31:16] <= row_loss_top;
                        part_word[47:32] <= choice[15:0];
                        shed             <= 1'b1;
                        resume           <= O_CHOOSE;
                        state            <= O_DELTA;
                    end else if (lost) begin
                        part_type   <= TYPE_LOST;
                        part_valid  <= 1'b1;
                        part_swath  <= lost_swath;
                        part_top    <= lost_top;
                        part_bottom <= lost_bottom;
                        lost        <= 1'b0;
                        resume      <= O_CHOOSE;
                        state       <= O_SEND;
                    end else begin
                        part_type  <= TYPE_END;
                        part_valid <= 1'b1;
                        resume     <= O_RELEASE;
                        state      <= O_SEND;
                    end
                KIND_WAIT:
                    if (store_full) begin
                        send_class       <= 3'd7;
                        send_flags       <= 4'b0100;
                        event_store_full <= 1'b1;
                        state            <= O_READ;
                    end else begin
                        event_waiting <= 1'b1;
                        state         <= O_BYPASS;
                    end
                KIND_UNCERTAIN: begin
                    send_class <= 3'd7;
                    send_flags <= 4'b1000;
                    state      <= O_READ;
                end
                default: begin
                    send_class <= 3'd0;
                    send_flags <= 4'b0000;
                    state      <= O_READ;
                end
                endcase
            end

            O_READ: begin
                threshold_pair <= {threshold_of(set_thresholds, 1'b1, send_class),
                                   threshold_of(set_thresholds, 1'b0, send_class)};
                if (read_overflow || closed_taken)
                    state <= O_LOAD;
            end

            O_LOAD: begin
                part_word <= read_overflow ? overflow_words[overflow_read_pointer] :
                                             {closed_edge, closed_set, closed_stat};
                shed      <= shed && !read_overflow && !closed_edge;
                state     <= O_DELTA;
            end

            // A line below the newest in its low half has passed a multiple
            // of 65,536 on the way, which takes one from its high half.
            O_DELTA: begin
                newest_high    <= part_newest[31:16];
                held_swath     <= swath_newest - {11'd0, swath_newest[4:0] - send_tag};
                held_threshold <= part_set ? threshold_pair[19:10] : threshold_pair[9:0];
                wrap_bottom    <= part_word[47:32] > part_newest[15:0];
                wrap_top       <= part_word[31:16] > part_word[47:32];
                wrap_peak      <= part_word[91:76] > part_word[47:32];
                other_swath    <= lost && lost_tag != send_tag;
                state          <= O_FINAL;
            end

            O_FINAL:
                if (shed) begin
                    lost        <= 1'b1;
                    lost_tag    <= send_tag;
                    lost_swath  <= held_swath;
                    state       <= resume;
                    if (!lost || part_top_line < lost_top || other_swath)
                        lost_top <= part_top_line;
                    if (!lost || part_bottom_line > lost_bottom || other_swath)
                        lost_bottom <= part_bottom_line;
                    if (other_swath) begin
                        part_type   <= TYPE_LOST;
                        part_valid  <= 1'b1;
                        part_swath  <= lost_swath;
                        part_top    <= lost_top;
                        part_bottom <= lost_bottom;
                        state       <= O_SEND;
                    end
                end else begin
                    part_type        <= TYPE_PART;
                    part_valid       <= 1'b1;
                    part_label       <= closed_label;
                    part_generation  <= send_generation;
                    part_edge        <= part_word[102];
                    part_swath       <= held_swath;
                    part_area        <= part_word[15:0];
                    part_bottom      <= part_bottom_line;
                    part_top         <= part_top_line;
                    part_peak_line   <= {newest_high - {14'd0, {1'b0, wrap_bottom} + {1'b0, wrap_peak}}, part_word[91:76]};
                    part_left        <= {STRIPE_BITS, part_word[56:48]};
                    part_right       <= {STRIPE_BITS, part_word[65:57]};
                    part_peak        <= part_word[75:66];
                    part_peak_column <= {STRIPE_BITS, part_word[100:92]};
                    part_threshold   <= held_threshold;
                    part_class       <= send_class;
                    part_flags       <= {2'b00, send_flags[3], send_flags[2], 1'b0, send_flags[1], 1'b0, send_flags[0]};
                    state            <= O_SEND;
                end

            O_SEND:
                if (part_ready) begin
                    part_valid <= 1'b0;
                    state      <= resume;
                end

            default:
                state <= O_RELEASE;
            endcase
        end
    end

`ifndef SYNTHESIS
    // A label must not close again before its part has left, the overflow
    // records must not outrun their queue, a close must end on the line
    // that the end word carries, and the part words counted must lie in the
    // close queue
    reg [1023:0] unsent;
    reg [4:0]    overflow_waiting;

    always @(posedge pix_clk)
        if (pix_rst) begin
            unsent           <= 1024'd0;
            overflow_waiting <= 5'd0;
        end else begin
            if (state == O_LOAD)
                unsent[closed_label] <= 1'b0;
            if (state == O_CHOOSE && choice_kind == KIND_WAIT && !store_full)
                unsent[choice[9:0]] <= 1'b1;
            if (close_valid) begin
                if (unsent[close_label] && close_label != OVERFLOW)
                    $error("fdf_blob_part: label %0d closed again before its part was sent", close_label);
                unsent[close_label] <= !close_lost;
            end
            if (end_pending && close_valid)
                $error("fdf_blob_part: close in the cycle of a row's end word");
            if (part_words > queue_level + {9'd0, part_taken})
                $error("fdf_blob_part: more part words counted than the close queue holds");
            if (close_valid && close_stat[47:32] != close_line)
                $error("fdf_blob_part: part closed with a bottom line other than the line before its close");
            overflow_waiting <= overflow_waiting + {4'd0, overflow_close} - {4'd0, overflow_load};
            if (overflow_close && overflow_waiting == 5'd16)
                $error("fdf_blob_part: more than 16 overflow parts waiting");
        end
`endif

endmodule
