// ============================================================================
// unit_link_top.v  link unit with its edge clocks, for the harness
// ============================================================================
`timescale 1ps / 1ps

module unit_link_top #(
    parameter integer DWELL = 1200
) (
    input  wire        ref_clk,
    input  wire        ref_por,
    input  wire        pix_clk,

    // Lanes, each already delayed by the harness for its DELAYF tap
    input  wire        lane_clock_a,
    input  wire [3:0]  lane_a,
    input  wire        lane_clock_b,
    input  wire [3:0]  lane_b,

    // Resets and quiesce, driven by the harness as the reset sequencer
    input  wire        rx_a_reset,
    input  wire        rx_b_reset,
    input  wire        held_a,
    input  wire        held_b,
    input  wire        rx_a_quiesce_request,
    input  wire        rx_b_quiesce_request,
    input  wire        pix_reset,
    input  wire        pix_quiesce_request,
    output wire        rx_a_quiesce_acknowledge,
    output wire        rx_b_quiesce_acknowledge,
    output wire        pix_quiesce_acknowledge,
    output wire        rx_a_clk,
    output wire        rx_b_clk,
    output wire        halted_a,
    output wire        halted_b,
    output wire        ready_a,
    output wire        ready_b,

    // Stripe bus and ranges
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
    output wire        uninspected_valid,
    input  wire        uninspected_ready,
    output wire [31:0] uninspected_first,
    output wire [31:0] uninspected_last,
    output wire [15:0] uninspected_swath,
    output wire [7:0]  uninspected_cause,
    input  wire        oldest_open_valid,
    input  wire [31:0] oldest_open_line,
    input  wire [15:0] oldest_open_swath,
    output wire        pending_valid,
    output wire [31:0] pending_line,
    output wire [15:0] pending_swath,

    // Ring port and status
    output wire        ring_valid,
    output wire        ring_first,
    output wire [15:0] ring_data,
    output wire [31:0] ring_line,
    output wire        ring_end,
    output wire        ring_good,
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
    output wire [3:0]  link_b_delay_limit,

    // DELAYF pins and taps, lane k in bits 7k+6:7k of a tap word
    output wire [27:0] tap_a,
    output wire [27:0] tap_b,
    output wire [3:0]  loadn_a,
    output wire [3:0]  loadn_b,
    output wire [3:0]  move_a,
    output wire [3:0]  move_b,

    // Writer pointers of each link's stores, commit then release
    output wire [9:0]  pointers_a,
    output wire [9:0]  pointers_b
);

    wire eclk_a, eclk_b;
    wire ddr_reset_a, ddr_reset_b;

    /* verilator lint_off PINCONNECTEMPTY */
    fdf_eclk_sync edge_a (
        .ref_clk       (ref_clk),
        .ref_por       (ref_por),
        .lane_clk      (lane_clock_a),
        .rx_reset_held (held_a),
        .eclk          (eclk_a),
        .rx_clk        (rx_a_clk),
        .ddr_reset     (ddr_reset_a),
        .lane_halted   (halted_a),
        .lane_ready    (ready_a)
    );

    fdf_eclk_sync edge_b (
        .ref_clk       (ref_clk),
        .ref_por       (ref_por),
        .lane_clk      (lane_clock_b),
        .rx_reset_held (held_b),
        .eclk          (eclk_b),
        .rx_clk        (rx_b_clk),
        .ddr_reset     (ddr_reset_b),
        .lane_halted   (halted_b),
        .lane_ready    (ready_b)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    fdf_link #(
        .DWELL (DWELL)
    ) dut (
        .eclk_a                   (eclk_a),
        .lane_a_ddr_reset         (ddr_reset_a),
        .lane_a_halted            (halted_a),
        .rx_a_clk                 (rx_a_clk),
        .rx_a_reset               (rx_a_reset),
        .rx_a_quiesce_request     (rx_a_quiesce_request),
        .rx_a_quiesce_acknowledge (rx_a_quiesce_acknowledge),
        .link_a_lane              (lane_a),
        .eclk_b                   (eclk_b),
        .lane_b_ddr_reset         (ddr_reset_b),
        .lane_b_halted            (halted_b),
        .rx_b_clk                 (rx_b_clk),
        .rx_b_reset               (rx_b_reset),
        .rx_b_quiesce_request     (rx_b_quiesce_request),
        .rx_b_quiesce_acknowledge (rx_b_quiesce_acknowledge),
        .link_b_lane              (lane_b),
        .pix_clk                  (pix_clk),
        .pix_reset                (pix_reset),
        .pix_quiesce_request      (pix_quiesce_request),
        .pix_quiesce_acknowledge  (pix_quiesce_acknowledge),
        .stripe_valid             (stripe_valid),
        .stripe_first             (stripe_first),
        .stripe_last              (stripe_last),
        .stripe_line              (stripe_line),
        .stripe_swath             (stripe_swath),
        .stripe_swath_start       (stripe_swath_start),
        .stripe_swath_end         (stripe_swath_end),
        .stripe_inspected         (stripe_inspected),
        .stripe_scan              (stripe_scan),
        .stripe_ref               (stripe_ref),
        .stripe_pushed            (stripe_pushed),
        .uninspected_valid        (uninspected_valid),
        .uninspected_ready        (uninspected_ready),
        .uninspected_first        (uninspected_first),
        .uninspected_last         (uninspected_last),
        .uninspected_swath        (uninspected_swath),
        .uninspected_cause        (uninspected_cause),
        .oldest_open_valid        (oldest_open_valid),
        .oldest_open_line         (oldest_open_line),
        .oldest_open_swath        (oldest_open_swath),
        .pending_valid            (pending_valid),
        .pending_line             (pending_line),
        .pending_swath            (pending_swath),
        .ring_valid               (ring_valid),
        .ring_first               (ring_first),
        .ring_data                (ring_data),
        .ring_line                (ring_line),
        .ring_end                 (ring_end),
        .ring_good                (ring_good),
        .link_a_locked            (link_a_locked),
        .link_a_relocks           (link_a_relocks),
        .link_a_line_errors       (link_a_line_errors),
        .link_a_slot_overflows    (link_a_slot_overflows),
        .link_a_eye_center        (link_a_eye_center),
        .link_a_eye_width         (link_a_eye_width),
        .link_a_delay_limit       (link_a_delay_limit),
        .link_b_locked            (link_b_locked),
        .link_b_relocks           (link_b_relocks),
        .link_b_line_errors       (link_b_line_errors),
        .link_b_slot_overflows    (link_b_slot_overflows),
        .link_b_eye_center        (link_b_eye_center),
        .link_b_eye_width         (link_b_eye_width),
        .link_b_delay_limit       (link_b_delay_limit)
    );

    assign pointers_a = {dut.link_a.write_pointer, dut.link_a.release_pointer};
    assign pointers_b = {dut.link_b.write_pointer, dut.link_b.release_pointer};

    // DELAYF taps and control pins, read across the hierarchy
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : pins
            assign tap_a[7*k +: 7] = dut.link_a.lane[k].receiver.delay.tap;
            assign tap_b[7*k +: 7] = dut.link_b.lane[k].receiver.delay.tap;
            assign loadn_a[k]      = dut.link_a.lane[k].receiver.delay.LOADN;
            assign loadn_b[k]      = dut.link_b.lane[k].receiver.delay.LOADN;
            assign move_a[k]       = dut.link_a.lane[k].receiver.delay.MOVE;
            assign move_b[k]       = dut.link_b.lane[k].receiver.delay.MOVE;
        end
    endgenerate

endmodule
