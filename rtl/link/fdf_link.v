// ============================================================================
// fdf_link.v  both link receivers, line stores and the aligner
// ============================================================================
module fdf_link #(
    parameter integer DWELL        = 1200,
    parameter integer LOST_CYCLES  = 2218,
    parameter integer LINE_PERIOD  = 640,
    parameter integer SILENT_LINES = 4,
    parameter integer PUSH_LINES   = 64
) (
    // Link A, scan
    input  wire        eclk_a,
    input  wire        rx_a_clk,
    input  wire        rx_a_reset,
    input  wire        lane_a_ddr_reset,
    input  wire        lane_a_halted,
    input  wire        rx_a_quiesce_request,
    output wire        rx_a_quiesce_acknowledge,
    input  wire [3:0]  link_a_lane,

    // Link B, reference
    input  wire        eclk_b,
    input  wire        rx_b_clk,
    input  wire        rx_b_reset,
    input  wire        lane_b_ddr_reset,
    input  wire        lane_b_halted,
    input  wire        rx_b_quiesce_request,
    output wire        rx_b_quiesce_acknowledge,
    input  wire [3:0]  link_b_lane,

    // Pixel domain
    input  wire        pix_clk,
    input  wire        pix_reset,
    input  wire        pix_quiesce_request,
    output wire        pix_quiesce_acknowledge,

    // Stripe bus
    output wire        stripe_valid,
    output wire        stripe_first,
    output wire        stripe_last,
    output wire [31:0] stripe_line,
    output wire [15:0] stripe_swath,
    output wire        stripe_swath_start,
    output wire        stripe_swath_end,
    output wire        stripe_inspected,
    output wire [31:0] stripe_scan,
    output wire [31:0] stripe_ref,
    output wire        stripe_pushed,

    // Uninspected ranges
    output wire        uninspected_valid,
    input  wire        uninspected_ready,
    output wire [31:0] uninspected_first,
    output wire [31:0] uninspected_last,
    output wire [15:0] uninspected_swath,
    output wire [7:0]  uninspected_cause,

    // Recovery after a pix reset
    input  wire        oldest_open_valid,
    input  wire [31:0] oldest_open_line,
    input  wire [15:0] oldest_open_swath,
    output wire        pending_valid,
    output wire [31:0] pending_line,
    output wire [15:0] pending_swath,

    // Scan lines for the ring, rx_a domain
    output wire        ring_valid,
    output wire        ring_first,
    output wire [15:0] ring_data,
    output wire [31:0] ring_line,
    output wire        ring_end,
    output wire        ring_good,

    // Status, each in its own rx domain
    output wire        link_a_locked,
    output wire [7:0]  link_a_relocks,
    output wire [7:0]  link_a_line_errors,
    output wire [7:0]  link_a_slot_overflows,
    output wire [27:0] link_a_eye_center,
    output wire [31:0] link_a_eye_width,
    output wire [3:0]  link_a_delay_limit,
    output wire        link_b_locked,
    output wire [7:0]  link_b_relocks,
    output wire [7:0]  link_b_line_errors,
    output wire [7:0]  link_b_slot_overflows,
    output wire [27:0] link_b_eye_center,
    output wire [31:0] link_b_eye_width,
    output wire [3:0]  link_b_delay_limit
);

    // ========================================================================
    // Link receivers
    // ========================================================================
    // A link whose lane clock has stopped cannot answer a close, so its rx
    // side counts as closed while the clock sequence holds it halted. The
    // reset sequencer then asserts the rx reset asynchronously.
    wire a_writer_closed, b_writer_closed;

    assign rx_a_quiesce_acknowledge = a_writer_closed || lane_a_halted;
    assign rx_b_quiesce_acknowledge = b_writer_closed || lane_b_halted;

    wire [1:0]   a_writer_state, a_reader_state;
    wire [4:0]   a_commit_gray, a_release_gray;
    wire [3:0]   a_head_slot, a_newest_slot;
    wire [20:0]  a_head_status;
    wire [15:0]  a_newest_line;
    wire [3:0]   a_write_enable;
    wire [47:0]  a_write_address;
    wire [15:0]  a_write_data;

    wire [1:0]   b_writer_state, b_reader_state;
    wire [4:0]   b_commit_gray, b_release_gray;
    wire [3:0]   b_head_slot, b_newest_slot;
    wire [20:0]  b_head_status;
    wire [15:0]  b_newest_line;
    wire [3:0]   b_write_enable;
    wire [47:0]  b_write_address;
    wire [15:0]  b_write_data;

    fdf_link_rx #(
        .DWELL               (DWELL),
        .LOST_CYCLES         (LOST_CYCLES)
    ) link_a (
        .eclk                (eclk_a),
        .rx_clk              (rx_a_clk),
        .rx_reset            (rx_a_reset),
        .ddr_reset           (lane_a_ddr_reset),
        .quiesce_request     (rx_a_quiesce_request),
        .quiesce_acknowledge (a_writer_closed),
        .lane_in             (link_a_lane),
        .reader_state        (a_reader_state),
        .writer_state        (a_writer_state),
        .release_gray        (a_release_gray),
        .commit_gray         (a_commit_gray),
        .head_slot           (a_head_slot),
        .head_status         (a_head_status),
        .newest_slot         (a_newest_slot),
        .newest_line         (a_newest_line),
        .store_write_enable  (a_write_enable),
        .store_write_address (a_write_address),
        .store_write_data    (a_write_data),
        .ring_valid          (ring_valid),
        .ring_first          (ring_first),
        .ring_data           (ring_data),
        .ring_line           (ring_line),
        .ring_end            (ring_end),
        .ring_good           (ring_good),
        .link_locked         (link_a_locked),
        .relock_count        (link_a_relocks),
        .line_error_count    (link_a_line_errors),
        .slot_overflow_count (link_a_slot_overflows),
        .lane_eye_center     (link_a_eye_center),
        .lane_eye_width      (link_a_eye_width),
        .lane_delay_limit    (link_a_delay_limit)
    );

    // The reference link has no ring port
    /* verilator lint_off PINCONNECTEMPTY */
    fdf_link_rx #(
        .DWELL               (DWELL),
        .LOST_CYCLES         (LOST_CYCLES)
    ) link_b (
        .eclk                (eclk_b),
        .rx_clk              (rx_b_clk),
        .rx_reset            (rx_b_reset),
        .ddr_reset           (lane_b_ddr_reset),
        .quiesce_request     (rx_b_quiesce_request),
        .quiesce_acknowledge (b_writer_closed),
        .lane_in             (link_b_lane),
        .reader_state        (b_reader_state),
        .writer_state        (b_writer_state),
        .release_gray        (b_release_gray),
        .commit_gray         (b_commit_gray),
        .head_slot           (b_head_slot),
        .head_status         (b_head_status),
        .newest_slot         (b_newest_slot),
        .newest_line         (b_newest_line),
        .store_write_enable  (b_write_enable),
        .store_write_address (b_write_address),
        .store_write_data    (b_write_data),
        .ring_valid          (),
        .ring_first          (),
        .ring_data           (),
        .ring_line           (),
        .ring_end            (),
        .ring_good           (),
        .link_locked         (link_b_locked),
        .relock_count        (link_b_relocks),
        .line_error_count    (link_b_line_errors),
        .slot_overflow_count (link_b_slot_overflows),
        .lane_eye_center     (link_b_eye_center),
        .lane_eye_width      (link_b_eye_width),
        .lane_delay_limit    (link_b_delay_limit)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Line stores, one per stripe and stream
    // ========================================================================
    wire [51:0] a_read_address, b_read_address;
    wire [31:0] a_read_data, b_read_data;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : stripe
            fdf_line_store scan_store (
                .write_clk     (rx_a_clk),
                .write_enable  (a_write_enable[s]),
                .write_address (a_write_address[12*s +: 12]),
                .write_data    (a_write_data),
                .read_clk      (pix_clk),
                .read_address  (a_read_address[13*s +: 13]),
                .read_data     (a_read_data[8*s +: 8])
            );

            fdf_line_store reference_store (
                .write_clk     (rx_b_clk),
                .write_enable  (b_write_enable[s]),
                .write_address (b_write_address[12*s +: 12]),
                .write_data    (b_write_data),
                .read_clk      (pix_clk),
                .read_address  (b_read_address[13*s +: 13]),
                .read_data     (b_read_data[8*s +: 8])
            );
        end
    endgenerate

    // ========================================================================
    // Aligner
    // ========================================================================
    fdf_aligner #(
        .LINE_PERIOD                   (LINE_PERIOD),
        .SILENT_LINES                  (SILENT_LINES),
        .PUSH_LINES                    (PUSH_LINES)
    ) aligner (
        .pix_clk                       (pix_clk),
        .pix_reset                     (pix_reset),
        .quiesce_request               (pix_quiesce_request),
        .quiesce_acknowledge           (pix_quiesce_acknowledge),
        .scan_locked                   (link_a_locked),
        .scan_writer_state             (a_writer_state),
        .scan_reader_state             (a_reader_state),
        .scan_commit_gray              (a_commit_gray),
        .scan_release_gray             (a_release_gray),
        .scan_head_slot_address        (a_head_slot),
        .scan_head_status              (a_head_status),
        .scan_newest_slot_address      (a_newest_slot),
        .scan_newest_line              (a_newest_line),
        .scan_read_address             (a_read_address),
        .scan_read_data                (a_read_data),
        .reference_locked              (link_b_locked),
        .reference_writer_state        (b_writer_state),
        .reference_reader_state        (b_reader_state),
        .reference_commit_gray         (b_commit_gray),
        .reference_release_gray        (b_release_gray),
        .reference_head_slot_address   (b_head_slot),
        .reference_head_status         (b_head_status),
        .reference_newest_slot_address (b_newest_slot),
        .reference_newest_line         (b_newest_line),
        .reference_read_address        (b_read_address),
        .reference_read_data           (b_read_data),
        .stripe_valid                  (stripe_valid),
        .stripe_first                  (stripe_first),
        .stripe_last                   (stripe_last),
        .stripe_line                   (stripe_line),
        .stripe_swath                  (stripe_swath),
        .stripe_swath_start            (stripe_swath_start),
        .stripe_swath_end              (stripe_swath_end),
        .stripe_inspected              (stripe_inspected),
        .stripe_scan                   (stripe_scan),
        .stripe_ref                    (stripe_ref),
        .stripe_pushed                 (stripe_pushed),
        .uninspected_valid             (uninspected_valid),
        .uninspected_ready             (uninspected_ready),
        .uninspected_first             (uninspected_first),
        .uninspected_last              (uninspected_last),
        .uninspected_swath             (uninspected_swath),
        .uninspected_cause             (uninspected_cause),
        .oldest_open_valid             (oldest_open_valid),
        .oldest_open_line              (oldest_open_line),
        .oldest_open_swath             (oldest_open_swath),
        .pending_valid                 (pending_valid),
        .pending_line                  (pending_line),
        .pending_swath                 (pending_swath)
    );

endmodule
