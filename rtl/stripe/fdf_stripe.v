// ============================================================================
// fdf_stripe.v  filter, feature and blob paths of one stripe
// ============================================================================
module fdf_stripe #(
    parameter integer STRIPE = 0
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
    input  wire         stripe_detect,
    input  wire         stripe_pushed,
    input  wire         stripe_set_hold,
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

    // Counter events, by offset from 0x220
    output wire [12:0]  count_event,

    // Oldest line with unfinished results
    output wire         oldest_open_valid,
    output wire [15:0]  oldest_open_swath,
    output wire [31:0]  oldest_open_line,

    // Register set left behind still in use
    output wire         set_busy
);

    // ========================================================================
    // Difference and filter
    // ========================================================================
    wire       filter_valid, filter_first, filter_last, filter_candidate;
    wire [9:0] filter_column, filter_f;

    // A line taken with CONTROL bit 0 clear enters the filter as an
    // uninspected line, so it forms no candidate. The feature path and the
    // line status still see it as inspected.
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
        .stripe_inspected    (stripe_inspected && stripe_detect),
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

    wire       lookup_ready, lookup_valid;
    wire [9:0] lookup_label;
    wire [5:0] lookup_generation;
    wire       answer_valid, answer_stale, answer_deep, answer_known;
    wire [2:0] answer_class;
    wire       answer_truncated, answer_provisional, answer_uncertain;

    wire       feature_fault;
    wire       features_closed, features_forced, features_large;
    wire       features_provisional, features_overflowed;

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
        .stripe_set_hold     (stripe_set_hold),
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
        .answer_truncated    (answer_truncated),
        .answer_provisional  (answer_provisional),
        .answer_uncertain    (answer_uncertain),
        .feature_fault       (feature_fault),
        .count_features      (features_closed),
        .count_forced        (features_forced),
        .count_large         (features_large),
        .count_provisional   (features_provisional),
        .count_overflow      (features_overflowed)
    );

    // ========================================================================
    // Blob path
    // ========================================================================
    wire candidates, parts_closed, parts_waiting, parts_store_full;
    wire parts_expired, parts_stale, parts_overflowed, parts_crowded;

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
        .stripe_set_hold          (stripe_set_hold),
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
        .answer_truncated         (answer_truncated),
        .answer_provisional       (answer_provisional),
        .answer_uncertain         (answer_uncertain),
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
        .event_candidate          (candidates),
        .event_part               (parts_closed),
        .event_waiting            (parts_waiting),
        .event_store_full         (parts_store_full),
        .event_deadline           (parts_expired),
        .event_stale              (parts_stale),
        .event_overflow           (parts_overflowed),
        .event_crowded            (parts_crowded),
        .oldest_open_valid        (oldest_open_valid),
        .oldest_open_swath        (oldest_open_swath),
        .oldest_open_line         (oldest_open_line),
        .set_busy                 (set_busy)
    );

    // ========================================================================
    // Counter events
    // ========================================================================
    assign count_event = {parts_crowded,         // 0x22C CROWDED_PARTS
                          parts_overflowed,      // 0x22B BLOB_OVERFLOWS
                          features_overflowed,   // 0x22A FEATURE_OVERFLOWS
                          parts_stale,           // 0x229 STALE_LABELS
                          parts_expired,         // 0x228 DEADLINE_EXPIRED
                          parts_store_full,      // 0x227 STORE_FULL
                          parts_waiting,         // 0x226 BLOBS_WAITING
                          parts_closed,          // 0x225 BLOB_PARTS
                          features_provisional,  // 0x224 PROVISIONAL
                          features_large,        // 0x223 FEATURES_LARGE
                          features_forced,       // 0x222 FEATURES_FORCED
                          features_closed,       // 0x221 FEATURES
                          candidates};           // 0x220 CANDIDATES

`ifndef SYNTHESIS
    // The fault is sticky and has no register, so a simulation reports its
    // rise here
    reg fault_seen;

    always @(posedge pix_clk) begin
        fault_seen <= feature_fault && !pix_rst;
        if (!pix_rst && feature_fault && !fault_seen)
            $error("fdf_stripe %0d: feature engine fault", STRIPE);
    end
`endif

endmodule
