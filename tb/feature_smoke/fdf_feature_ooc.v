// ============================================================================
// fdf_feature_ooc.v  registered ports for out-of-context timing
// ============================================================================
module fdf_feature_ooc (
    input  wire        pix_clk,
    input  wire        pix_rst,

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

    input  wire [7:0]  reference_threshold,
    input  wire [5:0]  class_deadline,
    input  wire [3:0]  bar_width,
    input  wire [7:0]  bar_length,
    input  wire [7:0]  serif_area,
    input  wire [5:0]  serif_extent,
    input  wire [11:0] large_area,
    input  wire [7:0]  large_extent,

    output reg         feature_valid,
    output reg         feature_first,
    output reg  [9:0]  feature_label,
    output reg  [5:0]  feature_generation,

    output reg         lookup_ready,
    input  wire        lookup_valid,
    input  wire [9:0]  lookup_label,
    input  wire [5:0]  lookup_generation,
    output reg         answer_valid,
    output reg         answer_stale,
    output reg         answer_deep,
    output reg         answer_known,
    output reg  [2:0]  answer_class,
    output reg         answer_truncated,
    output reg         answer_provisional,
    output reg         answer_uncertain,

    output reg         feature_fault,
    output reg  [4:0]  counts
);

    // ========================================================================
    // Input registers
    // ========================================================================
    reg         rst_q;
    reg         valid_q, first_q, start_q, end_q, inspected_q, pushed_q, set_hold_q;
    reg  [31:0] line_q;
    reg  [15:0] swath_q;
    reg  [7:0]  ref_q;
    reg  [7:0]  threshold_q;
    reg  [5:0]  deadline_q;
    reg  [3:0]  width_q;
    reg  [7:0]  length_q;
    reg  [7:0]  serif_area_q;
    reg  [5:0]  serif_extent_q;
    reg  [11:0] large_area_q;
    reg  [7:0]  large_extent_q;
    reg         lookup_valid_q;
    reg  [9:0]  lookup_label_q;
    reg  [5:0]  lookup_generation_q;

    always @(posedge pix_clk) begin
        rst_q               <= pix_rst;
        valid_q             <= stripe_valid;
        first_q             <= stripe_first;
        line_q              <= stripe_line;
        swath_q             <= stripe_swath;
        start_q             <= stripe_swath_start;
        end_q               <= stripe_swath_end;
        inspected_q         <= stripe_inspected;
        pushed_q            <= stripe_pushed;
        set_hold_q          <= stripe_set_hold;
        ref_q               <= stripe_ref;
        threshold_q         <= reference_threshold;
        deadline_q          <= class_deadline;
        width_q             <= bar_width;
        length_q            <= bar_length;
        serif_area_q        <= serif_area;
        serif_extent_q      <= serif_extent;
        large_area_q        <= large_area;
        large_extent_q      <= large_extent;
        lookup_valid_q      <= lookup_valid;
        lookup_label_q      <= lookup_label;
        lookup_generation_q <= lookup_generation;
    end

    // ========================================================================
    // Unit
    // ========================================================================
    wire       u_feature_valid, u_feature_first;
    wire [9:0] u_feature_label;
    wire [5:0] u_feature_generation;
    wire       u_lookup_ready;
    wire       u_answer_valid, u_answer_stale, u_answer_deep, u_answer_known;
    wire [2:0] u_answer_class;
    wire       u_answer_truncated, u_answer_provisional, u_answer_uncertain;
    wire       u_fault;
    wire [4:0] u_counts;

    fdf_feature unit (
        .pix_clk             (pix_clk),
        .pix_rst             (rst_q),
        .stripe_valid        (valid_q),
        .stripe_first        (first_q),
        .stripe_line         (line_q),
        .stripe_swath        (swath_q),
        .stripe_swath_start  (start_q),
        .stripe_swath_end    (end_q),
        .stripe_inspected    (inspected_q),
        .stripe_pushed       (pushed_q),
        .stripe_set_hold     (set_hold_q),
        .stripe_ref          (ref_q),
        .reference_threshold (threshold_q),
        .class_deadline      (deadline_q),
        .bar_width           (width_q),
        .bar_length          (length_q),
        .serif_area          (serif_area_q),
        .serif_extent        (serif_extent_q),
        .large_area          (large_area_q),
        .large_extent        (large_extent_q),
        .feature_valid       (u_feature_valid),
        .feature_first       (u_feature_first),
        .feature_label       (u_feature_label),
        .feature_generation  (u_feature_generation),
        .lookup_ready        (u_lookup_ready),
        .lookup_valid        (lookup_valid_q),
        .lookup_label        (lookup_label_q),
        .lookup_generation   (lookup_generation_q),
        .answer_valid        (u_answer_valid),
        .answer_stale        (u_answer_stale),
        .answer_deep         (u_answer_deep),
        .answer_known        (u_answer_known),
        .answer_class        (u_answer_class),
        .answer_truncated    (u_answer_truncated),
        .answer_provisional  (u_answer_provisional),
        .answer_uncertain    (u_answer_uncertain),
        .feature_fault       (u_fault),
        .count_features      (u_counts[0]),
        .count_forced        (u_counts[1]),
        .count_large         (u_counts[2]),
        .count_provisional   (u_counts[3]),
        .count_overflow      (u_counts[4])
    );

    // ========================================================================
    // Output registers
    // ========================================================================
    always @(posedge pix_clk) begin
        feature_valid      <= u_feature_valid;
        feature_first      <= u_feature_first;
        feature_label      <= u_feature_label;
        feature_generation <= u_feature_generation;
        lookup_ready       <= u_lookup_ready;
        answer_valid       <= u_answer_valid;
        answer_stale       <= u_answer_stale;
        answer_deep        <= u_answer_deep;
        answer_known       <= u_answer_known;
        answer_class       <= u_answer_class;
        answer_truncated   <= u_answer_truncated;
        answer_provisional <= u_answer_provisional;
        answer_uncertain   <= u_answer_uncertain;
        feature_fault      <= u_fault;
        counts             <= u_counts;
    end

endmodule
