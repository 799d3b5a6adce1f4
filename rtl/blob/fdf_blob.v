// ============================================================================
// fdf_blob.v  residual blob path of one stripe
// ============================================================================
module fdf_blob #(
    parameter integer STRIPE = 0
) (
    input  wire         pix_clk,
    input  wire         pix_rst,

    // Stripe bus, slot control only
    input  wire         stripe_valid,
    input  wire         stripe_first,
    input  wire [31:0]  stripe_line,
    input  wire [15:0]  stripe_swath,
    input  wire         stripe_swath_start,
    input  wire         stripe_swath_end,
    input  wire         stripe_inspected,
    input  wire         stripe_pushed,
    input  wire         stripe_set_hold,

    // Filter stream
    input  wire         filter_valid,
    input  wire         filter_first,
    input  wire         filter_last,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [9:0]   filter_column,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [9:0]   filter_f,
    input  wire         filter_candidate,

    // Feature labels, one row of 544 columns per slot
    input  wire         feature_valid,
    input  wire         feature_first,
    input  wire [9:0]   feature_label,
    input  wire [5:0]   feature_generation,

    // Class look-ups
    input  wire         lookup_ready,
    output wire         lookup_valid,
    output wire [9:0]   lookup_label,
    output wire [5:0]   lookup_generation,
    input  wire         answer_valid,
    input  wire         answer_stale,
    input  wire         answer_deep,
    input  wire         answer_known,
    input  wire [2:0]   answer_class,
    input  wire         answer_truncated,
    input  wire         answer_provisional,
    input  wire         answer_uncertain,

    // Live registers
    input  wire [3:0]   margin,
    input  wire [5:0]   class_deadline,
    input  wire [9:0]   threshold_base,
    input  wire [9:0]   threshold_bar,
    input  wire [9:0]   threshold_serif,
    input  wire [9:0]   threshold_jog,
    input  wire [9:0]   threshold_main,
    input  wire [9:0]   threshold_lowest,

    // Stitch, LEFT, UNION and RIGHT
    output wire         edge_valid,
    input  wire         edge_ready,
    output wire [2:0]   edge_type,
    output wire [9:0]   edge_label,
    output wire [5:0]   edge_generation,
    output wire [9:0]   edge_survivor,
    output wire [5:0]   edge_survivor_generation,

    // Stitch, PART and END
    output wire         part_valid,
    input  wire         part_ready,
    output wire [2:0]   part_type,
    output wire [9:0]   part_label,
    output wire [5:0]   part_generation,
    output wire         part_edge,
    output wire [15:0]  part_swath,
    output wire [15:0]  part_area,
    output wire [31:0]  part_top,
    output wire [31:0]  part_bottom,
    output wire [10:0]  part_left,
    output wire [10:0]  part_right,
    output wire [9:0]   part_peak,
    output wire [31:0]  part_peak_line,
    output wire [10:0]  part_peak_column,
    output wire [9:0]   part_threshold,
    output wire [2:0]   part_class,
    output wire [7:0]   part_flags,

    // Oldest unfinished line, given after the END of each slot has left
    output reg          oldest_open_valid,
    output reg  [15:0]  oldest_open_swath,
    output reg  [31:0]  oldest_open_line,

    // A result of the set not in force can still be on its way to the stitch
    output wire         set_busy,

    // Counter events
    output wire         event_candidate,
    output wire         event_part,
    output wire         event_waiting,
    output wire         event_store_full,
    output wire         event_deadline,
    output wire         event_stale,
    output wire         event_overflow,
    output wire         event_crowded
);

    localparam [2:0] TYPE_LEFT  = 3'd1,
                     TYPE_UNION = 3'd2,
                     TYPE_RIGHT = 3'd3;

    // ========================================================================
    // Slots
    // ========================================================================
    wire       slot_start;
    wire       slot_row;
    wire       slot_first;
    wire [3:0] slot_segment;
    wire       slot_new_set;

    fdf_slot_tracker tracker (
        .pix_clk            (pix_clk),
        .pix_rst            (pix_rst),
        .stripe_valid       (stripe_valid),
        .stripe_first       (stripe_first),
        .stripe_line        (stripe_line),
        .stripe_swath       (stripe_swath),
        .stripe_swath_start (stripe_swath_start),
        .stripe_swath_end   (stripe_swath_end),
        .stripe_pushed      (stripe_pushed),
        .set_hold           (stripe_set_hold),
        .slot_start         (slot_start),
        .slot_row           (slot_row),
        .slot_first         (slot_first),
        .slot_segment       (slot_segment),
        .slot_new_set       (slot_new_set)
    );

    reg [31:0] taken_line;
    reg [15:0] taken_swath;
    reg        taken_inspected;

    always @(posedge pix_clk)
        if (stripe_valid && stripe_first) begin
            taken_line      <= stripe_line;
            taken_swath     <= stripe_swath;
            taken_inspected <= stripe_inspected;
        end

    // Slot numbers count from 0 after a reset, in step with the feature path
    reg  [5:0] slot_number;
    wire [5:0] slot_next = slot_number + 6'd1;

    // ========================================================================
    // Registers in force
    // ========================================================================
    // The live values change in the cycle after the swath start is taken, so
    // they are sampled at slot_start. A swath start that opens a new set
    // toggles the set, and parts keep the set of their segment.
    wire [3:0] margin_live   = margin > 4'd12 ? 4'd12 : margin;
    wire [5:0] deadline_live = class_deadline == 6'd0 ? 6'd1 :
                               class_deadline > 6'd32 ? 6'd32 : class_deadline;

    reg         set_current;
    reg  [59:0] thresholds [0:1];
    reg  [5:0]  deadline   [0:1];
    reg  [31:0] newest     [0:1];
    reg  [4:0]  newest_tag [0:1];

    wire set_next = slot_row && slot_new_set ? ~set_current : set_current;

    // Swaths are told apart by the low five bits of their number, the swath
    // tag. The number is rebuilt from the swath of the newest row, which lies
    // at most 26 swaths ahead of any result in flight.
    reg  [15:0] swath_newest;

    function [15:0] swath_of(input [15:0] newest_swath, input [4:0] tag);
        begin
            swath_of = newest_swath - {11'd0, newest_swath[4:0] - tag};
        end
    endfunction

    always @(posedge pix_clk) begin
        if (pix_rst)
            set_current <= 1'b0;
        else if (slot_start)
            set_current <= set_next;

        if (slot_start && slot_row) begin
            thresholds[set_next] <= {threshold_lowest, threshold_main, threshold_jog,
                                     threshold_serif, threshold_bar, threshold_base};
            deadline[set_next]   <= deadline_live;
            swath_newest         <= taken_swath;
        end
    end

    // ========================================================================
    // Results of the set left behind
    // ========================================================================
    // A result of a line taken before an opening has reached its output
    // queue by the end of the 50th slot after the opening, and the queues
    // drain in slot order. The set left behind is therefore busy until the
    // END of the blob row of that slot has been taken. The first opening
    // after a reset leaves no set behind.
    //
    // A part that the waiting store holds back for a full settled part
    // queue can leave later than that. Every hold therefore marks the END
    // of the second blob row after it as well, which follows the decision
    // that writes the part, and the set is clear only once the last mark
    // has been taken and no hold is pending.
    localparam [5:0] SWEEP_AGE = 6'd50;

    reg        set_left;
    reg        set_clear;
    reg  [5:0] open_age;
    reg  [9:0] marks_out;
    reg  [1:0] hold_rows;
    wire       sweep_taken;
    wire       settle_held;

    wire mark_row  = feature_valid && feature_first && !set_clear &&
                     (open_age == SWEEP_AGE || (open_age > SWEEP_AGE && hold_rows == 2'd1));
    wire last_mark = sweep_taken && marks_out == 10'd1 && !mark_row && hold_rows == 2'd0 && !settle_held;

    assign set_busy = !set_clear;

    always @(posedge pix_clk)
        if (pix_rst) begin
            set_left  <= 1'b0;
            set_clear <= 1'b1;
            open_age  <= 6'd63;
            marks_out <= 10'd0;
            hold_rows <= 2'd0;
        end else begin
            if (slot_start && slot_row && slot_new_set) begin
                set_left  <= 1'b1;
                set_clear <= !set_left;
                open_age  <= 6'd0;
                marks_out <= 10'd0;
                hold_rows <= 2'd0;
            end else begin
                if (last_mark)
                    set_clear <= 1'b1;
                if (slot_start && open_age != 6'd63)
                    open_age <= open_age + 6'd1;
                marks_out <= marks_out + {9'd0, mark_row} - {9'd0, sweep_taken};
                if (settle_held)
                    hold_rows <= 2'd2;
                else if (feature_valid && feature_first && hold_rows != 2'd0)
                    hold_rows <= hold_rows - 2'd1;
            end
        end

    // ========================================================================
    // Margin in force for each segment
    // ========================================================================
    // A lower margin takes effect only after enough blank slots, so that the
    // candidate rows of two segments never share a slot.
    reg        have_segment;
    reg  [3:0] segment_margin;
    reg  [3:0] blanks;

    wire signed [5:0] carried     = $signed({2'b00, segment_margin}) + 6'sd1 - $signed({2'b00, blanks});
    wire        [3:0] carried_cap = carried > 6'sd12 ? 4'd12 : carried[3:0];
    wire        [3:0] fresh_margin = have_segment && carried > $signed({2'b00, margin_live}) ? carried_cap
                                                                                            : margin_live;
    wire        [3:0] slot_margin  = slot_first ? fresh_margin : segment_margin;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            slot_number    <= 6'd63;
            have_segment   <= 1'b0;
            segment_margin <= 4'd0;
            blanks         <= 4'd0;
        end else if (slot_start) begin
            slot_number <= slot_next;
            if (slot_row) begin
                blanks <= 4'd0;
                if (slot_first) begin
                    have_segment   <= 1'b1;
                    segment_margin <= fresh_margin;
                end
            end else if (blanks != 4'd13) begin
                blanks <= blanks + 4'd1;
            end
        end
    end

    // ========================================================================
    // Slot history and candidate row schedule
    // ========================================================================
    // A row of slot u is labeled as candidates in slot u + 4 + m, at most 16
    // slots later, so 32 entries are kept. The slot is recorded a cycle after
    // slot_start, and its context read a cycle later again.
    reg         record;
    reg  [5:0]  record_slot;
    reg         record_row, record_first, record_set, record_uninspected;
    reg  [4:0]  record_tag;
    reg  [3:0]  record_segment, record_margin;
    reg  [31:0] record_line;

    always @(posedge pix_clk) begin
        if (pix_rst)
            record <= 1'b0;
        else
            record <= slot_start;
        record_slot        <= slot_next;
        record_row         <= slot_row;
        record_first       <= slot_first;
        record_uninspected <= slot_row && !taken_inspected;
        record_set         <= set_next;
        record_tag         <= taken_swath[4:0];
        record_segment     <= slot_segment;
        record_margin      <= slot_margin;
        record_line        <= taken_line;
    end

    reg         history_row         [0:31];
    reg         history_first       [0:31];
    reg  [3:0]  history_segment     [0:31];
    reg  [3:0]  history_margin      [0:31];
    reg  [31:0] history_line        [0:31];
    reg         history_set         [0:31];
    reg  [4:0]  history_tag         [0:31];
    reg         history_all         [0:31];
    reg         history_uninspected [0:31];
    reg  [4:0]  due_source          [0:31];

    wire [4:0] due_slot = record_slot[4:0] + 5'd4 + {1'b0, record_margin};

    always @(posedge pix_clk)
        if (record) begin
            history_row[record_slot[4:0]]         <= record_row;
            history_first[record_slot[4:0]]       <= record_first;
            history_segment[record_slot[4:0]]     <= record_segment;
            history_margin[record_slot[4:0]]      <= record_margin;
            history_line[record_slot[4:0]]        <= record_line;
            history_set[record_slot[4:0]]         <= record_set;
            history_tag[record_slot[4:0]]         <= record_tag;
            history_uninspected[record_slot[4:0]] <= record_uninspected;
            if (record_row)
                due_source[due_slot] <= record_slot[4:0];
        end

    // Rows taken and not yet labeled as candidates, in slot order, each
    // with the slot in which it is labeled. Due slots rise with the rows,
    // because a lower margin waits for blank slots (7.2), so only the head
    // can be due.
    reg  [9:0] pending_row [0:31];
    reg  [5:0] pending_write, pending_read;
    reg        context_late;
    reg        context_load;
    reg        context_due;

    wire [4:0] pending_head = pending_row[pending_read[4:0]][4:0];
    wire [4:0] pending_due  = pending_row[pending_read[4:0]][9:5];
    wire       pending_any  = pending_write != pending_read;

    always @(posedge pix_clk) begin
        if (record && record_row)
            pending_row[pending_write[4:0]] <= {due_slot, record_slot[4:0]};

        if (pix_rst) begin
            pending_write <= 6'd0;
            pending_read  <= 6'd0;
            context_late  <= 1'b0;
        end else begin
            if (record && record_row)
                pending_write <= pending_write + 6'd1;
            if (context_load && context_due)
                pending_read <= pending_read + 6'd1;
            context_late <= context_load;
        end
    end

    reg  [5:0] context_slot;
    reg  [4:0] context_source;
    reg        context_uninspected;

    always @(posedge pix_clk) begin
        if (pix_rst)
            context_load <= 1'b0;
        else
            context_load <= record;
        if (record) begin
            context_slot        <= record_slot;
            context_uninspected <= record_uninspected;
            context_due         <= pending_any && pending_due == record_slot[4:0];
            context_source      <= due_source[record_slot[4:0]];
        end
    end

    wire [4:0] feature_slot = context_slot[4:0] - 5'd4;

`ifndef SYNTHESIS
    // Due slot of the newest row, to check that due slots rise
    reg  [4:0] last_due;

    always @(posedge pix_clk)
        if (!pix_rst && record && record_row) begin
            if (pending_write != pending_read && (due_slot - last_due == 5'd0 || due_slot - last_due > 5'd16))
                $error("fdf_blob: candidate row due before the row above it");
            last_due <= due_slot;
        end

    always @(posedge pix_clk)
        if (!pix_rst && context_load && context_due && pending_head != context_source)
            $error("fdf_blob: candidate row labeled out of order");
`endif

    // The line and set of a row are read for the candidate row of the slot
    // and, a cycle later, for the oldest row still to be labeled.
    wire [4:0] source_index = context_load ? context_source : pending_head;

    reg        context_track, context_clear;
    reg  [3:0] context_track_margin, context_track_segment;
    reg  [3:0] context_row_segment, context_row_margin;
    reg  [31:0] context_row_line;
    reg        context_row_set, context_row_all, context_row_blank;
    reg  [4:0] context_row_tag;
    reg        pending_valid;
    reg  [4:0] pending_tag;
    reg  [31:0] pending_line;

    always @(posedge pix_clk) begin
        if (context_load) begin
            context_track         <= history_row[feature_slot];
            context_clear         <= history_row[feature_slot] && history_first[feature_slot];
            context_track_margin  <= history_row[feature_slot] ? history_margin[feature_slot] : 4'd0;
            context_track_segment <= history_segment[feature_slot];
            context_row_segment   <= history_segment[context_source];
            context_row_margin    <= history_margin[context_source];
            context_row_line      <= history_line[source_index];
            context_row_set       <= history_set[source_index];
            context_row_tag       <= history_tag[source_index];
            context_row_all       <= history_all[context_source];
            context_row_blank     <= history_uninspected[context_source];
        end
        if (context_late) begin
            pending_valid <= pending_write != pending_read;
            pending_line  <= history_line[source_index];
            pending_tag   <= history_tag[source_index];
        end
    end

    // ========================================================================
    // Candidate delay writes
    // ========================================================================
    // f is stored only for candidates. A row with a candidate of f = 0 had a
    // threshold of 0, and then every pixel of it is a candidate.
    reg  [4:0] filter_slot;
    reg        zero_candidate;

    wire [4:0] filter_slot_now = filter_first ? slot_number[4:0] - 5'd2 : filter_slot;
    wire       zero_now        = (filter_first ? 1'b0 : zero_candidate) ||
                                 (filter_candidate && filter_f == 10'd0);

    always @(posedge pix_clk) begin
        if (filter_valid) begin
            filter_slot    <= filter_slot_now;
            zero_candidate <= zero_now;
            if (filter_last)
                history_all[filter_slot_now] <= zero_now;
        end
    end

    wire        delay_write   = filter_valid;
    wire [12:0] delay_address = {filter_slot_now[3:0], filter_column[8:0] - 9'd16};
    wire [9:0]  delay_value   = filter_candidate ? filter_f : 10'd0;

    // ========================================================================
    // Row context at the start of each feature row
    // ========================================================================
    reg         start;
    reg  [15:0] column_label;
    reg  [3:0]  tracker_segment;
    reg         row_track, row_clear, row_due, row_boundary, row_set, row_all;
    reg  [3:0]  row_track_margin, row_margin, row_index;
    reg  [31:0] row_line;
    reg  [5:0]  row_slot;
    reg  [4:0]  row_tag, row_before_tag;
    reg  [15:0] row_before_line;
    reg         row_sweep;
    reg         row_uninspected;

    wire [3:0] tracked_segment = context_clear ? context_track_segment : tracker_segment;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            start           <= 1'b0;
            tracker_segment <= 4'd0;
            newest[0]       <= 32'd0;
            newest[1]       <= 32'd0;
            newest_tag[0]   <= 5'd0;
            newest_tag[1]   <= 5'd0;
        end else begin
            start <= feature_valid && feature_first;
            if (feature_valid && feature_first) begin
                tracker_segment <= tracked_segment;
                if (context_due) begin
                    newest[context_row_set]     <= context_row_line;
                    newest_tag[context_row_set] <= context_row_tag;
                end
            end
        end

        column_label <= feature_valid ? {feature_generation, feature_label} : 16'd0;

        if (feature_valid && feature_first) begin
            row_track        <= context_track;
            row_clear        <= context_clear;
            row_track_margin <= context_track_margin;
            row_due          <= context_due;
            row_index        <= context_source[3:0];
            row_margin       <= context_row_margin;
            row_boundary     <= context_row_segment != tracked_segment;
            row_set          <= context_row_set;
            row_all          <= context_row_all;
            row_line         <= context_row_line;
            row_slot         <= context_slot;
            row_tag          <= context_row_tag;
            row_before_tag   <= row_tag;
            row_before_line  <= row_line[15:0];
            row_sweep        <= mark_row;
            row_uninspected  <= context_uninspected || (context_due && context_row_blank);
        end
    end

    // Oldest row still to be labeled, taken for the blob row of this slot
    reg         row_pending_valid;
    reg  [4:0]  row_pending_tag;
    reg  [31:0] row_pending_line;

    always @(posedge pix_clk)
        if (start) begin
            row_pending_valid <= pending_valid;
            row_pending_tag   <= pending_tag;
            row_pending_line  <= pending_line;
        end

`ifndef SYNTHESIS
    always @(posedge pix_clk)
        if (!pix_rst && feature_valid && feature_first && (slot_start || record || context_load))
            $error("fdf_blob: feature row starts within three cycles of its slot");
`endif

    // ========================================================================
    // Association and blob pixels
    // ========================================================================
    wire         pixel_valid, pixel_first, pixel_set;
    wire [136:0] pixel_stat;

    fdf_blob_near near (
        .pix_clk            (pix_clk),
        .pix_rst            (pix_rst),
        .delay_write        (delay_write),
        .delay_address      (delay_address),
        .delay_value        (delay_value),
        .start              (start),
        .column_label       (column_label),
        .track_on           (row_track),
        .track_margin       (row_track_margin),
        .track_clear        (row_clear),
        .candidate_due      (row_due),
        .candidate_row      (row_index),
        .candidate_margin   (row_margin),
        .candidate_boundary (row_boundary),
        .candidate_set      (row_set),
        .candidate_line     (row_line[15:0]),
        .candidate_all      (row_all),
        .pixel_valid        (pixel_valid),
        .pixel_first        (pixel_first),
        .pixel_set          (pixel_set),
        .pixel_stat         (pixel_stat),
        .event_candidate    (event_candidate)
    );

    // ========================================================================
    // Blob labeler
    // ========================================================================
    wire         label_valid, label_first;
    wire [9:0]   label_slot, label_root;
    wire [5:0]   label_generation;
    wire         union_valid, union_edge;
    wire [9:0]   union_absorbed, union_survivor;
    wire [5:0]   union_absorbed_generation, union_survivor_generation;
    wire         close_valid, close_edge, close_overflow;
    wire [9:0]   close_label;
    wire [5:0]   close_generation;
    wire [136:0] close_stat;
    wire         closed_read, closed_taken, closed_edge;
    wire [9:0]   closed_label;

    // Only the fields of a PART message are read back
    /* verilator lint_off UNUSEDSIGNAL */
    wire [136:0] closed_stat;
    /* verilator lint_on UNUSEDSIGNAL */

    /* verilator lint_off PINCONNECTEMPTY */
    fdf_labeler_core #(
        .FIRST_COLUMN (16),
        .LAST_COLUMN  (527),
        .QUARANTINE   (42),
        .STATISTICS   ("blob"),
        .STAT_WIDTH   (137)
    ) labeler (
        .pix_clk                   (pix_clk),
        .pix_rst                   (pix_rst),
        .pixel_valid               (pixel_valid),
        .pixel_first               (pixel_first),
        .pixel_line                (row_line),
        .pixel_set                 (pixel_set),
        .pixel_stat                (pixel_stat),
        .label_valid               (label_valid),
        .label_first               (label_first),
        .label_slot                (label_slot),
        .label_root                (label_root),
        .label_generation          (label_generation),
        .union_valid               (union_valid),
        .union_line                (),
        .union_slot                (),
        .union_absorbed            (union_absorbed),
        .union_absorbed_generation (union_absorbed_generation),
        .union_survivor            (union_survivor),
        .union_survivor_generation (union_survivor_generation),
        .union_edge                (union_edge),
        .close_valid               (close_valid),
        .close_line                (),
        .close_slot                (),
        .close_label               (close_label),
        .close_generation          (close_generation),
        .close_edge                (close_edge),
        .close_overflow            (close_overflow),
        .close_stat                (close_stat),
        .read_valid                (closed_read),
        .read_label                (closed_label),
        .read_taken                (closed_taken),
        .read_stat                 (closed_stat),
        .read_edge                 (closed_edge)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Top lines of the open blob roots
    // ========================================================================
    // One word per label: valid, generation parity and top line modulo
    // 65,536. A root takes the line of the row in which it first appears,
    // and a union gives the survivor the older top of the two. A freed label
    // needs no write, because it comes back with the other parity. Every
    // open root has a pixel in the row just labeled, so the oldest top over
    // that row's pixels is the oldest top of all open roots.
    wire [15:0] open_row = row_line[15:0];

    // Stage 0, reads. The root of the last pixel is held in top_current, so
    // only a new root or the far side of a union is read.
    reg  [9:0]  last_root;
    wire        root_seen     = label_valid && label_root != 10'd0;
    wire        read_survivor = union_valid && union_survivor != last_root;
    wire        read_absorbed = union_valid && union_absorbed != last_root;
    wire        read_root     = root_seen && !union_valid && label_root != last_root;
    wire        read_a        = read_survivor || read_root;

    always @(posedge pix_clk)
        if (pix_rst || (label_valid && label_first))
            last_root <= 10'd0;
        else if (root_seen)
            last_root <= label_root;

    // Table, 1024 x 18 in one EBR. Reads take their ports first, and a word
    // is written on a free port in the cycle after it is formed, or held
    // while both ports read. Both ports take the cleared word of the sweep,
    // which port A never writes because no label comes during the sweep.
    reg         top_sweep;
    reg  [9:0]  top_sweep_label;
    reg         hold_valid;
    reg  [9:0]  hold_label;
    reg  [17:0] hold_word;
    reg         form_valid;
    reg  [9:0]  form_label;
    reg  [17:0] form_word;

    wire        put_valid = hold_valid || form_valid;
    wire [9:0]  put_label = hold_valid ? hold_label : form_label;
    wire [17:0] put_word  = top_sweep ? 18'd0 : hold_valid ? hold_word : form_word;
    wire        put_a     = put_valid && !read_a;
    wire        put_b     = put_valid && read_a && !read_absorbed && !top_sweep;

    wire [9:0]  address_a = read_a ? (union_valid ? union_survivor : label_root) : put_label;
    wire [9:0]  address_b = read_absorbed ? union_absorbed : top_sweep ? top_sweep_label : put_label;

    (* no_rw_check *)
    reg  [17:0] open_top [0:1023];
    reg  [17:0] top_read_a, top_read_b;

    always @(posedge pix_clk) begin
        if (put_a)
            open_top[address_a] <= put_word;
        top_read_a <= open_top[address_a];
    end

    always @(posedge pix_clk) begin
        if (put_b || top_sweep)
            open_top[address_b] <= put_word;
        top_read_b <= open_top[address_b];
    end

    always @(posedge pix_clk)
        if (pix_rst) begin
            top_sweep       <= 1'b1;
            top_sweep_label <= 10'd0;
            hold_valid      <= 1'b0;
        end else begin
            if (top_sweep) begin
                top_sweep_label <= top_sweep_label + 10'd1;
                if (top_sweep_label == 10'd1023)
                    top_sweep <= 1'b0;
            end
            hold_valid <= put_a || put_b ? hold_valid && form_valid : hold_valid || form_valid;
            if ((put_a || put_b) == hold_valid) begin
                hold_label <= form_label;
                hold_word  <= form_word;
            end
        end

`ifndef SYNTHESIS
    always @(posedge pix_clk)
        if (!pix_rst && ((hold_valid && form_valid && !put_a && !put_b) ||
                         (top_sweep && (root_seen || union_valid))))
            $error("fdf_blob: open top write lost");
`endif

    // Stages 1 and 2, the words leave the EBR and are registered
    reg  [1:0]  step_root, step_union, step_first, step_end, step_read_a, step_read_b;
    reg  [9:0]  step_label_a [0:1];
    reg  [9:0]  step_label_b [0:1];
    reg  [1:0]  step_parity_a, step_parity_b;
    reg  [17:0] word_a, word_b;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            step_root  <= 2'b00;
            step_union <= 2'b00;
            step_first <= 2'b00;
            step_end   <= 2'b00;
        end else begin
            step_root  <= {step_root[0], root_seen};
            step_union <= {step_union[0], union_valid};
            step_first <= {step_first[0], label_valid && label_first};
            step_end   <= {step_end[0], label_valid && label_slot == 10'd529};
        end
        step_read_a     <= {step_read_a[0], read_a};
        step_read_b     <= {step_read_b[0], read_absorbed};
        step_label_a[0] <= union_valid ? union_survivor : label_root;
        step_label_a[1] <= step_label_a[0];
        step_label_b[0] <= union_absorbed;
        step_label_b[1] <= step_label_b[0];
        step_parity_a   <= {step_parity_a[0], union_valid ? union_survivor_generation[0] : label_generation[0]};
        step_parity_b   <= {step_parity_b[0], union_absorbed_generation[0]};
        word_a          <= top_read_a;
        word_b          <= top_read_b;
    end

    // Stage 3, a word formed in the four cycles before can still be on its
    // way to the table, so it is forwarded, newest first. The labels are
    // compared and the newest valid match picked a cycle ahead. The word of
    // the event just before needs no forwarding, because its label is the
    // root that the next event holds in top_current.
    reg  [27:0] formed [0:3];
    reg  [3:0]  pick_a, pick_b;
    reg  [9:0]  check_label, check_label_b;

    function [17:0] forward(input [3:0] pick, input [17:0] word, input [16:0] first,
                            input [16:0] second, input [16:0] third, input [16:0] fourth);
        begin
            forward = pick == 4'd0 ? word :
                      {1'b1, {17{pick[0]}} & first  | {17{pick[1]}} & second |
                             {17{pick[2]}} & third  | {17{pick[3]}} & fourth};
        end
    endfunction

    wire [17:0] seen_a   = forward(pick_a, word_a, formed[0][16:0], formed[1][16:0],
                                   formed[2][16:0], formed[3][16:0]);
    wire [17:0] seen_b   = forward(pick_b, word_b, formed[0][16:0], formed[1][16:0],
                                   formed[2][16:0], formed[3][16:0]);
    wire        known_a  = seen_a[17] && seen_a[16] == step_parity_a[1];
    wire        known_b  = seen_b[17] && seen_b[16] == step_parity_b[1];

    reg         check_root, check_union, check_first, check_end, check_read_a, check_read_b;
    reg         check_parity, check_fresh;
    reg  [15:0] check_top_a, check_top_b;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            check_root  <= 1'b0;
            check_union <= 1'b0;
            check_first <= 1'b0;
            check_end   <= 1'b0;
        end else begin
            check_root  <= step_root[1];
            check_union <= step_union[1];
            check_first <= step_first[1];
            check_end   <= step_end[1];
        end
        check_read_a <= step_read_a[1];
        check_read_b <= step_read_b[1];
        check_label  <= step_label_a[1];
        check_label_b <= step_label_b[1];
        check_parity <= step_parity_a[1];
        check_fresh  <= step_read_a[1] && !known_a;
        check_top_a  <= known_a ? seen_a[15:0] : open_row;
        check_top_b  <= known_b ? seen_b[15:0] : open_row;
    end

    // Stage 4, the older top of a union. A top line above the row in its low
    // half lies before the last multiple of 65,536, so it is the older one.
    reg  [15:0] top_current;

    wire [15:0] top_a   = check_read_a ? check_top_a : top_current;
    wire [15:0] top_b   = check_read_b ? check_top_b : top_current;
    wire        wrap_a  = top_a > open_row;
    wire        wrap_b  = top_b > open_row;
    wire        b_older = check_union && (wrap_a != wrap_b ? wrap_b : top_b < top_a);
    wire [15:0] top_new = b_older ? top_b : top_a;
    wire        form    = check_union || (check_root && check_fresh);

    reg         step3_event, step3_first, step3_end, step3_wrap;
    reg  [15:0] step3_top;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            form_valid  <= 1'b0;
            step3_event <= 1'b0;
            step3_first <= 1'b0;
            step3_end   <= 1'b0;
            formed[0]   <= 28'd0;
            formed[1]   <= 28'd0;
            formed[2]   <= 28'd0;
            formed[3]   <= 28'd0;
        end else begin
            form_valid  <= form;
            step3_event <= check_root || check_union;
            step3_first <= check_first;
            step3_end   <= check_end;
            formed[0]   <= {form, check_label, check_parity, top_new};
            formed[1]   <= formed[0];
            formed[2]   <= formed[1];
            formed[3]   <= formed[2];
        end
        form_label <= check_label;
        form_word  <= {1'b1, check_parity, top_new};
        step3_top  <= top_new;
        step3_wrap <= b_older ? wrap_b : wrap_a;
        if (check_root || check_union)
            top_current <= top_new;
    end

    // One-hot pick of the newest formed word of the same label
    function [3:0] lowest_hit(input [3:0] hit);
        begin
            lowest_hit = hit & ~(hit - 4'd1);
        end
    endfunction

    wire [3:0] formed_next = {formed[2][27], formed[1][27], formed[0][27], form};

    always @(posedge pix_clk)
        if (pix_rst) begin
            pick_a <= 4'd0;
            pick_b <= 4'd0;
        end else begin
            pick_a <= lowest_hit(formed_next & {step_label_a[0] == formed[2][26:17],
                                                step_label_a[0] == formed[1][26:17],
                                                step_label_a[0] == formed[0][26:17],
                                                step_label_a[0] == check_label});
            pick_b <= lowest_hit(formed_next & {step_label_b[0] == formed[2][26:17],
                                                step_label_b[0] == formed[1][26:17],
                                                step_label_b[0] == formed[0][26:17],
                                                step_label_b[0] == check_label});
        end

`ifndef SYNTHESIS
    always @(posedge pix_clk)
        if (!pix_rst && formed[0][27] && ((check_read_a && check_label == formed[0][26:17]) ||
                                          (check_read_b && check_label_b == formed[0][26:17])))
            $error("fdf_blob: open top word read before the word just formed");
`endif

    // Stage 5, oldest top of the row. An open root is always older than a
    // row still to be labeled, which counts only when no root is open.
    reg         row_any, row_wrap;
    reg  [15:0] row_top;

    wire step3_older = step3_wrap != row_wrap ? step3_wrap : step3_top < row_top;

    always @(posedge pix_clk)
        if (pix_rst || step3_first)
            row_any <= 1'b0;
        else if (step3_event && (!row_any || step3_older)) begin
            row_any  <= 1'b1;
            row_wrap <= step3_wrap;
            row_top  <= step3_top;
        end

    reg         partial_valid;
    reg  [4:0]  partial_tag;
    reg  [31:0] partial_line;

    always @(posedge pix_clk) begin
        if (step3_end) begin
            partial_valid <= row_any || row_pending_valid;
            partial_tag   <= row_any ? row_tag : row_pending_tag;
            partial_line  <= row_any ? {row_line[31:16] - {15'd0, row_wrap}, row_top} : row_pending_line;
        end
    end

`ifndef SYNTHESIS
    // The row registers hold from the start of a feature row to the end of
    // its blob row
    reg row_open;

    always @(posedge pix_clk)
        if (pix_rst) begin
            row_open <= 1'b0;
        end else begin
            if (start && row_open)
                $error("fdf_blob: feature row started before the last blob row ended");
            if (start)
                row_open <= 1'b1;
            else if (step3_end)
                row_open <= 1'b0;
        end
`endif

    // ========================================================================
    // LEFT, UNION and RIGHT
    // ========================================================================
    // A union at core column 0 comes out with LEFT and is held for a cycle,
    // which is free because unions are two slots apart. The last close of a
    // row is decided at slot 528, so the row is closed for the waiting store
    // one slot later, to leave the next slot's first look-ups the most time.
    wire        left_now  = label_valid && label_slot == 10'd16;
    wire        right_now = label_valid && label_slot == 10'd527;
    wire        union_now = union_valid && union_edge;
    wire        row_end   = label_valid && label_slot == 10'd529;

    wire [34:0] union_word = {TYPE_UNION, union_absorbed, union_absorbed_generation,
                              union_survivor, union_survivor_generation};

    reg         union_held;
    reg  [34:0] union_held_word;

    wire        edge_push = left_now || right_now || union_now || union_held;
    wire [34:0] edge_word = left_now   ? {TYPE_LEFT, label_root, label_generation, 16'd0}  :
                            union_held ? union_held_word                                   :
                            union_now  ? union_word                                        :
                                         {TYPE_RIGHT, label_root, label_generation, 16'd0};

    always @(posedge pix_clk) begin
        if (pix_rst)
            union_held <= 1'b0;
        else
            union_held <= left_now && union_now;
        union_held_word <= union_word;
    end

    reg  [34:0] edge_queue [0:15];
    reg  [3:0]  edge_write_pointer, edge_read_pointer;
    reg  [2:0]  edge_count;

    wire edge_pop = edge_count != 3'd0 && edge_ready;

    always @(posedge pix_clk)
        if (edge_push)
            edge_queue[edge_write_pointer] <= edge_word;

    always @(posedge pix_clk)
        if (pix_rst) begin
            edge_write_pointer <= 4'd0;
            edge_read_pointer  <= 4'd0;
            edge_count         <= 3'd0;
        end else begin
            if (edge_push)
                edge_write_pointer <= edge_write_pointer + 4'd1;
            if (edge_pop)
                edge_read_pointer <= edge_read_pointer + 4'd1;
            edge_count <= edge_count + {2'd0, edge_push} - {2'd0, edge_pop};
        end

`ifndef SYNTHESIS
    always @(posedge pix_clk)
        if (!pix_rst && edge_push && (edge_count == 3'd7 || (union_held && (left_now || right_now || union_now))))
            $error("fdf_blob: stitch edge message lost");
`endif

    wire [34:0] edge_head = edge_queue[edge_read_pointer];

    assign edge_valid               = edge_count != 3'd0;
    assign edge_type                = edge_head[34:32];
    assign edge_label               = edge_head[31:22];
    assign edge_generation          = edge_head[21:16];
    assign edge_survivor            = edge_head[15:6];
    assign edge_survivor_generation = edge_head[5:0];

    // ========================================================================
    // Part closes and output to the stitch
    // ========================================================================
    wire [119:0] set_thresholds = {thresholds[1], thresholds[0]};
    wire [11:0]  set_deadline   = {deadline[1], deadline[0]};
    wire [63:0]  set_line       = {newest[1], newest[0]};
    wire [9:0]   set_tag        = {newest_tag[1], newest_tag[0]};

    wire        arrival_write, arrival_row_end;
    wire [71:0] arrival_entry;
    wire [8:0]  row_arrivals;
    wire        release_valid, release_take;
    wire [28:0] release_data;
    wire        store_done, store_valid;
    wire [4:0]  store_tag;
    wire [31:0] store_line;

    fdf_blob_part #(.STRIPE(STRIPE)) part (
        .pix_clk          (pix_clk),
        .pix_rst          (pix_rst),
        .close_valid      (close_valid),
        .close_label      (close_label),
        .close_generation (close_generation),
        .close_edge       (close_edge),
        .close_overflow   (close_overflow),
        .close_stat       (close_stat),
        .row_end          (row_end),
        .row_slot         (row_slot),
        .close_tag        (row_before_tag),
        .close_line       (row_before_line),
        .row_sweep        (row_sweep),
        .row_uninspected  (row_uninspected),
        .closed_read      (closed_read),
        .closed_label     (closed_label),
        .closed_taken     (closed_taken),
        .closed_stat      (closed_stat[100:0]),
        .closed_set       (closed_stat[136]),
        .closed_edge      (closed_edge),
        .arrival_write    (arrival_write),
        .arrival_entry    (arrival_entry),
        .arrival_row_end  (arrival_row_end),
        .row_arrivals     (row_arrivals),
        .release_valid    (release_valid),
        .release_take     (release_take),
        .release_data     (release_data),
        .set_thresholds   (set_thresholds),
        .set_line         (set_line),
        .set_tag          (set_tag),
        .swath_newest     (swath_newest),
        .part_valid       (part_valid),
        .part_ready       (part_ready),
        .part_type        (part_type),
        .part_label       (part_label),
        .part_generation  (part_generation),
        .part_edge        (part_edge),
        .part_swath       (part_swath),
        .part_area        (part_area),
        .part_top         (part_top),
        .part_bottom      (part_bottom),
        .part_left        (part_left),
        .part_right       (part_right),
        .part_peak        (part_peak),
        .part_peak_line   (part_peak_line),
        .part_peak_column (part_peak_column),
        .part_threshold   (part_threshold),
        .part_class       (part_class),
        .part_flags       (part_flags),
        .sweep_taken      (sweep_taken),
        .event_part       (event_part),
        .event_overflow   (event_overflow),
        .event_crowded    (event_crowded),
        .event_waiting    (event_waiting),
        .event_store_full (event_store_full)
    );

    // ========================================================================
    // Waiting store and class look-ups
    // ========================================================================
    fdf_blob_wait wait_store (
        .pix_clk            (pix_clk),
        .pix_rst            (pix_rst),
        .arrival_write      (arrival_write),
        .arrival_entry      (arrival_entry),
        .row_end            (arrival_row_end),
        .row_arrivals       (row_arrivals),
        .row_start          (start),
        .row_slot           (row_slot),
        .close_tag          (row_before_tag),
        .lookup_ready       (lookup_ready),
        .lookup_valid       (lookup_valid),
        .lookup_label       (lookup_label),
        .lookup_generation  (lookup_generation),
        .answer_valid       (answer_valid),
        .answer_stale       (answer_stale),
        .answer_deep        (answer_deep),
        .answer_known       (answer_known),
        .answer_class       (answer_class),
        .answer_truncated   (answer_truncated),
        .answer_provisional (answer_provisional),
        .answer_uncertain   (answer_uncertain),
        .set_thresholds     (set_thresholds),
        .set_deadline       (set_deadline),
        .set_line           (set_line),
        .set_tag            (set_tag),
        .tag_newest         (swath_newest[4:0]),
        .release_valid      (release_valid),
        .release_take       (release_take),
        .release_data       (release_data),
        .oldest_done        (store_done),
        .oldest_valid       (store_valid),
        .oldest_tag         (store_tag),
        .oldest_line        (store_line),
        .event_deadline     (event_deadline),
        .event_stale        (event_stale),
        .settle_held        (settle_held)
    );

    // ========================================================================
    // Oldest unfinished line
    // ========================================================================
    // The line of slot t is complete once the store has been read in slot
    // t + 1, and it is given only after the END of slot t has left, so that
    // the stitch then holds every part of slot t. The first store read after
    // a reset is that of the slot before the first.
    reg         partial_waiting, store_seen, store_pending;

    // Of two swaths, the one whose tag lies further behind the newest is
    // the older
    wire [4:0]  store_behind   = swath_newest[4:0] - store_tag;
    wire [4:0]  partial_behind = swath_newest[4:0] - partial_tag;

    wire        combine     = store_pending && partial_waiting;
    wire        store_older = store_valid && (!partial_valid ||
                              (store_tag != partial_tag ? store_behind > partial_behind : store_line < partial_line));

    always @(posedge pix_clk)
        if (pix_rst) begin
            partial_waiting <= 1'b0;
            store_seen      <= 1'b0;
            store_pending   <= 1'b0;
        end else begin
            if (store_done)
                store_seen <= 1'b1;
            if (store_done && store_seen)
                store_pending <= 1'b1;
            else if (combine)
                store_pending <= 1'b0;
            if (step3_end)
                partial_waiting <= 1'b1;
            else if (combine)
                partial_waiting <= 1'b0;
        end

`ifndef SYNTHESIS
    always @(posedge pix_clk)
        if (!pix_rst && ((store_done && store_pending) || (step3_end && partial_waiting && !combine)))
            $error("fdf_blob: oldest line of a slot out of step with the store");
`endif

    // A line waits for the END of its slot. Behind it waits only the newest
    // line formed since, so that a line in between is dropped and an older
    // line stays in place.
    reg         next_waiting, next_valid;
    reg  [4:0]  next_swath;
    reg  [31:0] next_line;
    reg  [5:0]  next_tag;
    reg         given_waiting, given_valid;
    reg  [4:0]  given_swath;
    reg  [31:0] given_line;
    reg  [5:0]  given_tag;
    reg  [5:0]  slots_combined, slots_ended;

    wire       slot_ended  = part_valid && part_ready && part_type == 3'd5;
    wire [5:0] given_since = slots_ended - given_tag;
    wire       give        = given_waiting && given_since != 6'd0 && !given_since[5];
    wire       move        = next_waiting && (!given_waiting || give);

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            next_waiting      <= 1'b0;
            given_waiting     <= 1'b0;
            slots_combined    <= 6'd0;
            slots_ended       <= 6'd0;
            oldest_open_valid <= 1'b0;
        end else begin
            if (combine)
                slots_combined <= slots_combined + 6'd1;
            if (slot_ended)
                slots_ended <= slots_ended + 6'd1;
            next_waiting  <= combine || (next_waiting && !move);
            given_waiting <= move || (given_waiting && !give);
            if (give)
                oldest_open_valid <= given_valid;
        end

        if (combine) begin
            next_tag   <= slots_combined;
            next_valid <= partial_valid || store_valid;
            next_swath <= store_older ? store_tag : partial_tag;
            next_line  <= store_older ? store_line : partial_line;
        end
        if (move) begin
            given_tag   <= next_tag;
            given_valid <= next_valid;
            given_swath <= next_swath;
            given_line  <= next_line;
        end
        if (give) begin
            oldest_open_swath <= swath_of(swath_newest, given_swath);
            oldest_open_line  <= given_line;
        end
    end

`ifndef SYNTHESIS
    // The unit testbench follows the slots given through these registers
    reg  [5:0] oldest_slot  /* verilator public_flat_rd */;
    reg  [7:0] oldest_given /* verilator public_flat_rd */;

    always @(posedge pix_clk)
        if (pix_rst) begin
            oldest_given <= 8'd0;
        end else if (give) begin
            oldest_slot  <= given_tag;
            oldest_given <= oldest_given + 8'd1;
        end
`endif

endmodule
