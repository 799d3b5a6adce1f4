// ============================================================================
// fdf_feature.v  feature labeler and classifier of one stripe
// ============================================================================
module fdf_feature #(
    parameter integer QUARANTINE  = 48,
    parameter integer FETCH_DELAY = 20
) (
    input  wire        pix_clk,
    input  wire        pix_rst,

    // Stripe bus
    input  wire        stripe_valid,
    input  wire        stripe_first,
    input  wire [31:0] stripe_line,
    input  wire [15:0] stripe_swath,
    input  wire        stripe_swath_start,
    input  wire        stripe_swath_end,
    input  wire        stripe_inspected,
    input  wire        stripe_pushed,
    input  wire        stripe_set_hold,
    input  wire [7:0]  stripe_ref,

    // Live registers
    input  wire [7:0]  reference_threshold,
    input  wire [5:0]  class_deadline,
    input  wire [3:0]  bar_width,
    input  wire [7:0]  bar_length,
    input  wire [7:0]  serif_area,
    input  wire [5:0]  serif_extent,
    input  wire [11:0] large_area,
    input  wire [7:0]  large_extent,

    // Feature rows
    output wire        feature_valid,
    output wire        feature_first,
    output wire [9:0]  feature_label,
    output wire [5:0]  feature_generation,

    // Look-up port
    output wire        lookup_ready,
    input  wire        lookup_valid,
    input  wire [9:0]  lookup_label,
    input  wire [5:0]  lookup_generation,
    output wire        answer_valid,
    output wire        answer_stale,
    output wire        answer_deep,
    output wire        answer_known,
    output wire [2:0]  answer_class,
    output wire        answer_truncated,
    output wire        answer_provisional,
    output wire        answer_uncertain,

    // Status and events
    output wire        feature_fault,
    output wire        count_features,
    output wire        count_forced,
    output wire        count_large,
    output wire        count_provisional,
    output wire        count_overflow
);

    integer k, j;

    // ========================================================================
    // Slots and row tags
    // ========================================================================
    wire       slot_start;
    wire       slot_row;
    wire [3:0] slot_segment;
    wire       slot_new_set;

    /* verilator lint_off PINCONNECTEMPTY */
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
        .slot_first         (),
        .slot_segment       (slot_segment),
        .slot_new_set       (slot_new_set)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    reg [31:0] slot_number;
    reg [31:0] slot_next;

    // Index 8 is the slot being taken, index 4 the centre of the window
    reg  [8:0] tag_row;
    reg  [3:0] tag_segment [0:8];
    reg  [8:4] tag_set;

    // ------------------------------------------------------------------------
    // Register sets
    // ------------------------------------------------------------------------
    // A swath start that opens a new set switches to the other set and
    // loads it from the live registers, which changed at the end of the
    // swath start line's first cycle. Features and rows of the swaths before
    // keep the old set.
    wire [5:0]  deadline_low  = class_deadline == 6'd0 ? 6'd1 : class_deadline > 6'd32 ? 6'd32 : class_deadline;
    wire [51:0] limits_live   = {large_extent, large_area, serif_extent, serif_area, bar_length, bar_width,
                                 deadline_low};

    reg         set_index;
    reg  [51:0] limits_0, limits_1;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            set_index   <= 1'b0;
            limits_0    <= limits_live;
            limits_1    <= limits_live;
            tag_row     <= 9'd0;
            tag_set     <= 5'd0;
            slot_number <= 32'd0;
            slot_next   <= 32'd0;
            for (k = 0; k < 9; k = k + 1)
                tag_segment[k] <= 4'd0;
        end else if (slot_start) begin
            if (slot_new_set) begin
                set_index <= !set_index;
                if (set_index)
                    limits_0 <= limits_live;
                else
                    limits_1 <= limits_live;
            end
            tag_row     <= {slot_row, tag_row[8:1]};
            tag_set     <= {slot_new_set ? !set_index : set_index, tag_set[8:5]};
            slot_number <= slot_next;
            slot_next   <= slot_next + 32'd1;
            for (k = 0; k < 8; k = k + 1)
                tag_segment[k] <= tag_segment[k+1];
            tag_segment[8] <= slot_segment;
        end
    end

    // ------------------------------------------------------------------------
    // Window rows outside the centre's segment repeat its nearest row
    // ------------------------------------------------------------------------
    reg [8:0]  same;
    reg [35:0] row_source;

    always @(*) begin
        for (k = 0; k < 9; k = k + 1)
            same[k] = tag_row[k] && tag_segment[k] == tag_segment[4];
        same[4] = 1'b1;
        row_source = 36'd0;
        for (k = 0; k < 4; k = k + 1) begin
            row_source[4*k +: 4] = 4'd4;
            for (j = 3; j >= 0; j = j - 1)
                if (j >= k && same[j])
                    row_source[4*k +: 4] = j[3:0];
        end
        row_source[16 +: 4] = 4'd4;
        for (k = 5; k < 9; k = k + 1) begin
            row_source[4*k +: 4] = 4'd4;
            for (j = 5; j < 9; j = j + 1)
                if (j <= k && same[j])
                    row_source[4*k +: 4] = j[3:0];
        end
    end

    // ========================================================================
    // Fine structure
    // ========================================================================
    wire       fine_valid, fine_first, fine_set, fine_step;

    fdf_feature_fine fine (
        .pix_clk             (pix_clk),
        .pix_rst             (pix_rst),
        .in_valid            (stripe_valid),
        .in_first            (stripe_first),
        .in_on               (stripe_inspected && !stripe_pushed),
        .in_reference        (stripe_ref),
        .reference_threshold (reference_threshold),
        .row_source          (row_source),
        .centre_on           (tag_row[4]),
        .fine_valid          (fine_valid),
        .fine_first          (fine_first),
        .fine_set            (fine_set),
        .fine_step           (fine_step)
    );

    // ========================================================================
    // Labeler core
    // ========================================================================
    wire       label_valid, union_valid, close_valid;
    wire [9:0] label_slot, label_root;
    wire [5:0] label_generation;
    wire [9:0] union_slot, union_absorbed, union_survivor;
    wire [5:0] union_absorbed_generation;
    wire [9:0] close_slot, close_label;
    wire [5:0] close_generation;
    wire       close_overflow;

    /* verilator lint_off PINCONNECTEMPTY */
    fdf_labeler #(
        .FIRST_COLUMN (4),
        .LAST_COLUMN  (539),
        .QUARANTINE   (QUARANTINE),
        .STATISTICS   ("none"),
        .STAT_WIDTH   (1)
    ) labeler (
        .pix_clk                   (pix_clk),
        .pix_rst                   (pix_rst),
        .pixel_valid               (fine_valid),
        .pixel_first               (fine_first),
        .pixel_line                (slot_number),
        .pixel_set                 (fine_set),
        .pixel_stat                (1'b0),
        .label_valid               (label_valid),
        .label_first               (),
        .label_slot                (label_slot),
        .label_root                (label_root),
        .label_generation          (label_generation),
        .union_valid               (union_valid),
        .union_line                (),
        .union_slot                (union_slot),
        .union_absorbed            (union_absorbed),
        .union_absorbed_generation (union_absorbed_generation),
        .union_survivor            (union_survivor),
        .union_survivor_generation (),
        .union_edge                (),
        .close_valid               (close_valid),
        .close_line                (),
        .close_slot                (close_slot),
        .close_label               (close_label),
        .close_generation          (close_generation),
        .close_edge                (),
        .close_overflow            (close_overflow),
        .close_stat                ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Records, class table and look-ups
    // ========================================================================
    wire         batch_start, entry_valid, results_done;
    wire [4:0]   batch_count, result_address;
    wire [9:0]   entry_label, result_label;
    wire [5:0]   entry_generation, result_generation;
    wire [177:0] entry_body;
    wire [2:0]   result_class;
    wire         result_truncated;
    wire [2:0]   answer_flags;

    fdf_feature_engine #(
        .QUARANTINE  (QUARANTINE),
        .FETCH_DELAY (FETCH_DELAY)
    ) engine (
        .pix_clk                   (pix_clk),
        .pix_rst                   (pix_rst),
        .engine_fault              (feature_fault),
        .fine_valid                (fine_valid),
        .fine_first                (fine_first),
        .fine_step                 (fine_step),
        .row_slot                  (slot_number[15:0]),
        .row_set                   (tag_set[4]),
        .label_valid               (label_valid),
        .label_slot                (label_slot),
        .label_root                (label_root),
        .label_generation          (label_generation),
        .union_valid               (union_valid),
        .union_slot                (union_slot),
        .union_absorbed            (union_absorbed),
        .union_absorbed_generation (union_absorbed_generation),
        .union_survivor            (union_survivor),
        .close_valid               (close_valid),
        .close_slot                (close_slot),
        .close_label               (close_label),
        .close_generation          (close_generation),
        .close_overflow            (close_overflow),
        .limits_0                  (limits_0),
        .limits_1                  (limits_1),
        .feature_valid             (feature_valid),
        .feature_first             (feature_first),
        .feature_label             (feature_label),
        .feature_generation        (feature_generation),
        .lookup_ready              (lookup_ready),
        .lookup_valid              (lookup_valid),
        .lookup_label              (lookup_label),
        .lookup_generation         (lookup_generation),
        .answer_valid              (answer_valid),
        .answer_stale              (answer_stale),
        .answer_deep               (answer_deep),
        .answer_known              (answer_known),
        .answer_class              (answer_class),
        .answer_flags              (answer_flags),
        .batch_start               (batch_start),
        .batch_count               (batch_count),
        .entry_valid               (entry_valid),
        .entry_label               (entry_label),
        .entry_generation          (entry_generation),
        .entry_body                (entry_body),
        .results_done              (results_done),
        .result_address            (result_address),
        .result_label              (result_label),
        .result_generation         (result_generation),
        .result_class              (result_class),
        .result_truncated          (result_truncated),
        .count_features            (count_features),
        .count_forced              (count_forced),
        .count_large               (count_large),
        .count_provisional         (count_provisional),
        .count_overflow            (count_overflow)
    );

    assign answer_truncated   = answer_flags[0];
    assign answer_provisional = answer_flags[1];
    assign answer_uncertain   = answer_flags[2];

    // ========================================================================
    // Classifier
    // ========================================================================
    // The classifier takes its own copy of the bar and serif limits, placed
    // beside it, to shorten the route into its limit squares. A set is never
    // used in the cycles after it is loaded, so the extra cycle is harmless.
    reg [25:0] class_limits_0, class_limits_1;

    always @(posedge pix_clk) begin
        class_limits_0 <= limits_0[31:6];
        class_limits_1 <= limits_1[31:6];
    end

    fdf_feature_classifier classifier (
        .pix_clk           (pix_clk),
        .pix_rst           (pix_rst),
        .limits_0          (class_limits_0),
        .limits_1          (class_limits_1),
        .batch_start       (batch_start),
        .batch_count       (batch_count),
        .entry_valid       (entry_valid),
        .entry_label       (entry_label),
        .entry_generation  (entry_generation),
        .entry_body        (entry_body),
        .results_done      (results_done),
        .result_address    (result_address),
        .result_label      (result_label),
        .result_generation (result_generation),
        .result_class      (result_class),
        .result_truncated  (result_truncated)
    );

endmodule
