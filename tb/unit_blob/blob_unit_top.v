// ============================================================================
// blob_unit_top.v  filter, feature and blob paths of one stripe
// ============================================================================
module blob_unit_top #(
    parameter integer STRIPE = 3
) (
    input  wire         pix_clk,
    input  wire         pix_rst,

    // Stripe bus
    input  wire         stripe_valid,
    input  wire         stripe_first,
    input  wire [31:0]  stripe_line,
    input  wire [15:0]  stripe_swath,
    input  wire         stripe_swath_start,
    input  wire         stripe_swath_end,
    input  wire         stripe_inspected,
    input  wire         stripe_pushed,
    input  wire [7:0]   stripe_scan,
    input  wire [7:0]   stripe_ref,

    // Live registers
    input  wire [199:0] filter_weight,
    input  wire [3:0]   filter_shift,
    input  wire [9:0]   candidate_threshold,
    input  wire [7:0]   reference_threshold,
    input  wire [3:0]   margin,
    input  wire [5:0]   class_deadline,
    input  wire [3:0]   bar_width,
    input  wire [7:0]   bar_length,
    input  wire [7:0]   serif_area,
    input  wire [5:0]   serif_extent,
    input  wire [11:0]  large_area,
    input  wire [7:0]   large_extent,
    input  wire [9:0]   threshold_base,
    input  wire [9:0]   threshold_bar,
    input  wire [9:0]   threshold_serif,
    input  wire [9:0]   threshold_jog,
    input  wire [9:0]   threshold_main,
    input  wire [9:0]   threshold_lowest,

    // Stitch side
    output wire         edge_valid,
    input  wire         edge_ready,
    output wire [2:0]   edge_type,
    output wire [9:0]   edge_label,
    output wire [5:0]   edge_generation,
    output wire [9:0]   edge_survivor,
    output wire [5:0]   edge_survivor_generation,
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

    // Class look-ups between the two paths, observed
    output wire         lookup_ready,
    output wire         lookup_valid,
    output wire [9:0]   lookup_label,
    output wire [5:0]   lookup_generation,
    output wire         answer_valid,
    output wire         answer_stale,
    output wire         answer_deep,
    output wire         answer_known,
    output wire [2:0]   answer_class,
    output wire [2:0]   answer_flags,

    // Oldest unfinished line
    output wire         oldest_open_valid,
    output wire [15:0]  oldest_open_swath,
    output wire [31:0]  oldest_open_line,

    // Counter events
    output wire [7:0]   blob_events,
    output wire [4:0]   feature_events,
    output wire         feature_fault,

    // Register set hold, as fdf_top forms it from the stripes
    output reg          set_hold
);

    wire set_busy;

    always @(posedge pix_clk)
        set_hold <= !pix_rst && set_busy;

    // ========================================================================
    // Difference and filter
    // ========================================================================
    wire       filter_valid, filter_first, filter_last, filter_candidate;
    wire [9:0] filter_column, filter_f;

    /* verilator lint_off PINCONNECTEMPTY */
    fdf_filter filter (
        .pix_clk             (pix_clk),
        .pix_rst             (pix_rst),
        .stripe_valid        (stripe_valid),
        .stripe_first        (stripe_first),
        .stripe_line         (stripe_line),
        .stripe_swath        (stripe_swath),
        .stripe_swath_start  (stripe_swath_start),
        .stripe_swath_end    (stripe_swath_end),
        .stripe_inspected    (stripe_inspected),
        .stripe_pushed       (stripe_pushed),
        .stripe_scan         (stripe_scan),
        .stripe_ref          (stripe_ref),
        .filter_weight       (filter_weight),
        .filter_shift        (filter_shift),
        .candidate_threshold (candidate_threshold),
        .filter_valid        (filter_valid),
        .filter_first        (filter_first),
        .filter_last         (filter_last),
        .filter_column       (filter_column),
        .filter_f            (filter_f),
        .filter_candidate    (filter_candidate),
        .filter_row          (),
        .filter_line         (),
        .filter_swath        (),
        .filter_inspected    (),
        .filter_segment      ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Feature path
    // ========================================================================
    wire       feature_valid, feature_first;
    wire [9:0] feature_label;
    wire [5:0] feature_generation;

    fdf_feature feature (
        .pix_clk             (pix_clk),
        .pix_rst             (pix_rst),
        .stripe_valid        (stripe_valid),
        .stripe_first        (stripe_first),
        .stripe_line         (stripe_line),
        .stripe_swath        (stripe_swath),
        .stripe_swath_start  (stripe_swath_start),
        .stripe_swath_end    (stripe_swath_end),
        .stripe_inspected    (stripe_inspected),
        .stripe_pushed       (stripe_pushed),
        .stripe_set_hold     (set_hold),
        .stripe_ref          (stripe_ref),
        .reference_threshold (reference_threshold),
        .class_deadline      (class_deadline),
        .bar_width           (bar_width),
        .bar_length          (bar_length),
        .serif_area          (serif_area),
        .serif_extent        (serif_extent),
        .large_area          (large_area),
        .large_extent        (large_extent),
        .feature_valid       (feature_valid),
        .feature_first       (feature_first),
        .feature_label       (feature_label),
        .feature_generation  (feature_generation),
        .lookup_ready        (lookup_ready),
        .lookup_valid        (lookup_valid),
        .lookup_label        (lookup_label),
        .lookup_generation   (lookup_generation),
        .answer_valid        (answer_valid),
        .answer_stale        (answer_stale),
        .answer_deep         (answer_deep),
        .answer_known        (answer_known),
        .answer_class        (answer_class),
        .answer_truncated    (answer_flags[0]),
        .answer_provisional  (answer_flags[1]),
        .answer_uncertain    (answer_flags[2]),
        .feature_fault       (feature_fault),
        .count_features      (feature_events[0]),
        .count_forced        (feature_events[1]),
        .count_large         (feature_events[2]),
        .count_provisional   (feature_events[3]),
        .count_overflow      (feature_events[4])
    );

    // ========================================================================
    // Blob path
    // ========================================================================
    fdf_blob #(.STRIPE(STRIPE)) blob (
        .pix_clk                  (pix_clk),
        .pix_rst                  (pix_rst),
        .stripe_valid             (stripe_valid),
        .stripe_first             (stripe_first),
        .stripe_line              (stripe_line),
        .stripe_swath             (stripe_swath),
        .stripe_swath_start       (stripe_swath_start),
        .stripe_swath_end         (stripe_swath_end),
        .stripe_inspected         (stripe_inspected),
        .stripe_pushed            (stripe_pushed),
        .stripe_set_hold          (set_hold),
        .filter_valid             (filter_valid),
        .filter_first             (filter_first),
        .filter_last              (filter_last),
        .filter_column            (filter_column),
        .filter_f                 (filter_f),
        .filter_candidate         (filter_candidate),
        .feature_valid            (feature_valid),
        .feature_first            (feature_first),
        .feature_label            (feature_label),
        .feature_generation       (feature_generation),
        .lookup_ready             (lookup_ready),
        .lookup_valid             (lookup_valid),
        .lookup_label             (lookup_label),
        .lookup_generation        (lookup_generation),
        .answer_valid             (answer_valid),
        .answer_stale             (answer_stale),
        .answer_deep              (answer_deep),
        .answer_known             (answer_known),
        .answer_class             (answer_class),
        .answer_truncated         (answer_flags[0]),
        .answer_provisional       (answer_flags[1]),
        .answer_uncertain         (answer_flags[2]),
        .margin                   (margin),
        .class_deadline           (class_deadline),
        .threshold_base           (threshold_base),
        .threshold_bar            (threshold_bar),
        .threshold_serif          (threshold_serif),
        .threshold_jog            (threshold_jog),
        .threshold_main           (threshold_main),
        .threshold_lowest         (threshold_lowest),
        .edge_valid               (edge_valid),
        .edge_ready               (edge_ready),
        .edge_type                (edge_type),
        .edge_label               (edge_label),
        .edge_generation          (edge_generation),
        .edge_survivor            (edge_survivor),
        .edge_survivor_generation (edge_survivor_generation),
        .part_valid               (part_valid),
        .part_ready               (part_ready),
        .part_type                (part_type),
        .part_label               (part_label),
        .part_generation          (part_generation),
        .part_edge                (part_edge),
        .part_swath               (part_swath),
        .part_area                (part_area),
        .part_top                 (part_top),
        .part_bottom              (part_bottom),
        .part_left                (part_left),
        .part_right               (part_right),
        .part_peak                (part_peak),
        .part_peak_line           (part_peak_line),
        .part_peak_column         (part_peak_column),
        .part_threshold           (part_threshold),
        .part_class               (part_class),
        .part_flags               (part_flags),
        .oldest_open_valid        (oldest_open_valid),
        .oldest_open_swath        (oldest_open_swath),
        .oldest_open_line         (oldest_open_line),
        .set_busy                 (set_busy),
        .event_candidate          (blob_events[0]),
        .event_part               (blob_events[1]),
        .event_waiting            (blob_events[2]),
        .event_store_full         (blob_events[3]),
        .event_deadline           (blob_events[4]),
        .event_stale              (blob_events[5]),
        .event_overflow           (blob_events[6]),
        .event_crowded            (blob_events[7])
    );

endmodule
