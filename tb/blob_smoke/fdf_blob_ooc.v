// ============================================================================
// fdf_blob_ooc.v  registered ports for out-of-context timing
// ============================================================================
module fdf_blob_ooc (
    input  wire         pix_clk,
    input  wire         pix_rst,

    input  wire         stripe_valid,
    input  wire         stripe_first,
    input  wire [31:0]  stripe_line,
    input  wire [15:0]  stripe_swath,
    input  wire         stripe_swath_start,
    input  wire         stripe_swath_end,
    input  wire         stripe_inspected,
    input  wire         stripe_pushed,
    input  wire         set_hold,
    output reg          set_busy,

    input  wire         filter_valid,
    input  wire         filter_first,
    input  wire         filter_last,
    input  wire [9:0]   filter_column,
    input  wire [9:0]   filter_f,
    input  wire         filter_candidate,

    input  wire         feature_valid,
    input  wire         feature_first,
    input  wire [9:0]   feature_label,
    input  wire [5:0]   feature_generation,

    input  wire         lookup_ready,
    output reg          lookup_valid,
    output reg  [9:0]   lookup_label,
    output reg  [5:0]   lookup_generation,
    input  wire         answer_valid,
    input  wire         answer_stale,
    input  wire         answer_deep,
    input  wire         answer_known,
    input  wire [2:0]   answer_class,
    input  wire [2:0]   answer_flags,

    input  wire [3:0]   margin,
    input  wire [5:0]   class_deadline,
    input  wire [59:0]  thresholds,

    output reg          edge_valid,
    input  wire         edge_ready,
    output reg  [34:0]  edge_word,

    output reg          part_valid,
    input  wire         part_ready,
    output reg  [211:0] part_word,

    output reg          oldest_valid,
    output reg  [47:0]  oldest_word,

    output reg  [7:0]   events
);

    // ========================================================================
    // Input registers
    // ========================================================================
    reg         rst_q;
    reg         stripe_valid_q, stripe_first_q, stripe_swath_start_q, stripe_swath_end_q, stripe_inspected_q,
                stripe_pushed_q;
    reg         set_hold_q;
    reg  [31:0] stripe_line_q;
    reg  [15:0] stripe_swath_q;
    reg         filter_valid_q, filter_first_q, filter_last_q, filter_candidate_q;
    reg  [9:0]  filter_column_q, filter_f_q;
    reg         feature_valid_q, feature_first_q;
    reg  [9:0]  feature_label_q;
    reg  [5:0]  feature_generation_q;
    reg         lookup_ready_q, answer_valid_q, answer_stale_q, answer_deep_q, answer_known_q;
    reg  [2:0]  answer_class_q, answer_flags_q;
    reg  [3:0]  margin_q;
    reg  [5:0]  class_deadline_q;
    reg  [59:0] thresholds_q;
    reg         edge_ready_q, part_ready_q;

    always @(posedge pix_clk) begin
        rst_q                <= pix_rst;
        stripe_valid_q       <= stripe_valid;
        stripe_first_q       <= stripe_first;
        stripe_line_q        <= stripe_line;
        stripe_swath_q       <= stripe_swath;
        stripe_swath_start_q <= stripe_swath_start;
        stripe_swath_end_q   <= stripe_swath_end;
        stripe_inspected_q   <= stripe_inspected;
        stripe_pushed_q      <= stripe_pushed;
        set_hold_q           <= set_hold;
        filter_valid_q       <= filter_valid;
        filter_first_q       <= filter_first;
        filter_last_q        <= filter_last;
        filter_column_q      <= filter_column;
        filter_f_q           <= filter_f;
        filter_candidate_q   <= filter_candidate;
        feature_valid_q      <= feature_valid;
        feature_first_q      <= feature_first;
        feature_label_q      <= feature_label;
        feature_generation_q <= feature_generation;
        lookup_ready_q       <= lookup_ready;
        answer_valid_q       <= answer_valid;
        answer_stale_q       <= answer_stale;
        answer_deep_q        <= answer_deep;
        answer_known_q       <= answer_known;
        answer_class_q       <= answer_class;
        answer_flags_q       <= answer_flags;
        margin_q             <= margin;
        class_deadline_q     <= class_deadline;
        thresholds_q         <= thresholds;
        edge_ready_q         <= edge_ready;
        part_ready_q         <= part_ready;
    end

    // ========================================================================
    // Unit
    // ========================================================================
    wire         lookup_valid_w;
    wire [9:0]   lookup_label_w;
    wire [5:0]   lookup_generation_w;
    wire         edge_valid_w, part_valid_w;
    wire [2:0]   edge_type_w, part_type_w, part_class_w;
    wire [9:0]   edge_label_w, edge_survivor_w, part_label_w, part_peak_w, part_threshold_w;
    wire [5:0]   edge_generation_w, edge_survivor_generation_w, part_generation_w;
    wire         part_edge_w;
    wire [15:0]  part_swath_w, part_area_w;
    wire [31:0]  part_top_w, part_bottom_w, part_peak_line_w;
    wire [10:0]  part_left_w, part_right_w, part_peak_column_w;
    wire [7:0]   part_flags_w;
    wire [7:0]   events_w;
    wire         oldest_valid_w;
    wire         set_busy_w;
    wire [15:0]  oldest_swath_w;
    wire [31:0]  oldest_line_w;

    fdf_blob #(.STRIPE(1)) unit (
        .pix_clk                  (pix_clk),
        .pix_rst                  (rst_q),
        .stripe_valid             (stripe_valid_q),
        .stripe_first             (stripe_first_q),
        .stripe_line              (stripe_line_q),
        .stripe_swath             (stripe_swath_q),
        .stripe_swath_start       (stripe_swath_start_q),
        .stripe_swath_end         (stripe_swath_end_q),
        .stripe_inspected         (stripe_inspected_q),
        .stripe_pushed            (stripe_pushed_q),
        .stripe_set_hold          (set_hold_q),
        .filter_valid             (filter_valid_q),
        .filter_first             (filter_first_q),
        .filter_last              (filter_last_q),
        .filter_column            (filter_column_q),
        .filter_f                 (filter_f_q),
        .filter_candidate         (filter_candidate_q),
        .feature_valid            (feature_valid_q),
        .feature_first            (feature_first_q),
        .feature_label            (feature_label_q),
        .feature_generation       (feature_generation_q),
        .lookup_ready             (lookup_ready_q),
        .lookup_valid             (lookup_valid_w),
        .lookup_label             (lookup_label_w),
        .lookup_generation        (lookup_generation_w),
        .answer_valid             (answer_valid_q),
        .answer_stale             (answer_stale_q),
        .answer_deep              (answer_deep_q),
        .answer_known             (answer_known_q),
        .answer_class             (answer_class_q),
        .answer_truncated         (answer_flags_q[0]),
        .answer_provisional       (answer_flags_q[1]),
        .answer_uncertain         (answer_flags_q[2]),
        .margin                   (margin_q),
        .class_deadline           (class_deadline_q),
        .threshold_base           (thresholds_q[9:0]),
        .threshold_bar            (thresholds_q[19:10]),
        .threshold_serif          (thresholds_q[29:20]),
        .threshold_jog            (thresholds_q[39:30]),
        .threshold_main           (thresholds_q[49:40]),
        .threshold_lowest         (thresholds_q[59:50]),
        .edge_valid               (edge_valid_w),
        .edge_ready               (edge_ready_q),
        .edge_type                (edge_type_w),
        .edge_label               (edge_label_w),
        .edge_generation          (edge_generation_w),
        .edge_survivor            (edge_survivor_w),
        .edge_survivor_generation (edge_survivor_generation_w),
        .part_valid               (part_valid_w),
        .part_ready               (part_ready_q),
        .part_type                (part_type_w),
        .part_label               (part_label_w),
        .part_generation          (part_generation_w),
        .part_edge                (part_edge_w),
        .part_swath               (part_swath_w),
        .part_area                (part_area_w),
        .part_top                 (part_top_w),
        .part_bottom              (part_bottom_w),
        .part_left                (part_left_w),
        .part_right               (part_right_w),
        .part_peak                (part_peak_w),
        .part_peak_line           (part_peak_line_w),
        .part_peak_column         (part_peak_column_w),
        .part_threshold           (part_threshold_w),
        .part_class               (part_class_w),
        .part_flags               (part_flags_w),
        .oldest_open_valid        (oldest_valid_w),
        .oldest_open_swath        (oldest_swath_w),
        .oldest_open_line         (oldest_line_w),
        .set_busy                 (set_busy_w),
        .event_candidate          (events_w[0]),
        .event_part               (events_w[1]),
        .event_waiting            (events_w[2]),
        .event_store_full         (events_w[3]),
        .event_deadline           (events_w[4]),
        .event_stale              (events_w[5]),
        .event_overflow           (events_w[6]),
        .event_crowded            (events_w[7])
    );

    // ========================================================================
    // Output registers
    // ========================================================================
    always @(posedge pix_clk) begin
        lookup_valid      <= lookup_valid_w;
        lookup_label      <= lookup_label_w;
        lookup_generation <= lookup_generation_w;
        edge_valid        <= edge_valid_w;
        edge_word         <= {edge_type_w, edge_label_w, edge_generation_w, edge_survivor_w,
                              edge_survivor_generation_w};
        part_valid        <= part_valid_w;
        part_word         <= {part_type_w, part_label_w, part_generation_w, part_edge_w, part_swath_w,
                              part_area_w, part_top_w, part_bottom_w, part_left_w, part_right_w,
                              part_peak_w, part_peak_line_w, part_peak_column_w, part_threshold_w,
                              part_class_w, part_flags_w};
        oldest_valid      <= oldest_valid_w;
        oldest_word       <= {oldest_swath_w, oldest_line_w};
        set_busy          <= set_busy_w;
        events            <= events_w;
    end

endmodule
