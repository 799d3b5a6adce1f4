// ============================================================================
// fdf_top.v  etna-fdf image top level with pins and I/O cells
// ============================================================================

module fdf_top (
    input  wire        clk25,
    input  wire        reset_n,
    output wire [3:0]  led,

    input  wire        link_a_clk_p,
    input  wire [3:0]  link_a_lane_p,
    input  wire        link_b_clk_p,
    input  wire [3:0]  link_b_lane_p,

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq,

    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_reset_n
);

    // ========================================================================
    // Clocks
    // ========================================================================
    // The LPF constrains these wires by name
    wire ref_clk;
    wire pix_clk;
    wire mem_clk;
    wire sdram_phase_clk;
    wire eth_tx_clk;
    wire eth_txc_clk;
    wire lane_a_eclk;
    wire rx_a_clk;
    wire lane_b_eclk;
    wire rx_b_clk;

    wire core_pll_locked, pix_pll_locked;
    wire lane_a_halted, lane_a_ready;
    wire lane_b_halted, lane_b_ready;
    wire rx_a_reset_held, rx_b_reset_held;
    wire lane_a_ddr_reset, lane_b_ddr_reset;
    wire por_ref_rst;

    // The power-on reset of pix is released on pix_clk, and the stitch takes
    // it synchronously while the other pix logic takes it asynchronously.
    /* verilator lint_off SYNCASYNCNET */
    wire por_pix_rst;
    /* verilator lint_on SYNCASYNCNET */

    /* verilator lint_off PINCONNECTEMPTY */
    fdf_clocks clocks (
        .clk25            (clk25),
        .link_a_clk       (link_a_clk_p),
        .link_b_clk       (link_b_clk_p),
        .ref_por          (por_ref_rst),
        .rx_a_reset_held  (rx_a_reset_held),
        .rx_b_reset_held  (rx_b_reset_held),
        .ref_clk          (ref_clk),
        .pix_clk          (pix_clk),
        .mem_clk          (mem_clk),
        .sdram_phase_clk  (sdram_phase_clk),
        .eth_tx_clk       (eth_tx_clk),
        .eth_txc_clk      (eth_txc_clk),
        .core_pll_locked  (core_pll_locked),
        .pix_pll_locked   (pix_pll_locked),
        .lane_a_eclk      (lane_a_eclk),
        .rx_a_clk         (rx_a_clk),
        .lane_a_ddr_reset (lane_a_ddr_reset),
        .lane_a_halted    (lane_a_halted),
        .lane_a_ready     (lane_a_ready),
        .lane_b_eclk      (lane_b_eclk),
        .rx_b_clk         (rx_b_clk),
        .lane_b_ddr_reset (lane_b_ddr_reset),
        .lane_b_halted    (lane_b_halted),
        .lane_b_ready     (lane_b_ready)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Resets
    // ========================================================================
    // Each domain takes its reset asynchronously, and fdf_reset samples it
    // in ref to follow the sequence, so both uses are intended.
    /* verilator lint_off SYNCASYNCNET */
    wire rx_a_rst, rx_b_rst, pix_rst, mem_rst, eth_tx_rst, eth_rx_rst;
    /* verilator lint_on SYNCASYNCNET */
    wire ref_quiesce_req, rx_a_quiesce_req, rx_b_quiesce_req, pix_quiesce_req;
    wire mem_quiesce_req, eth_tx_quiesce_req, eth_rx_quiesce_req;

    wire link_rx_a_ack, link_rx_b_ack, link_pix_ack;
    wire host_eth_tx_ack, host_eth_rx_ack, host_pix_ack, host_mem_ack;
    wire [5:0] register_reset_request;

    // ref has no crossing that needs a flush, so its close is acknowledged
    // at once. No ref logic takes the ref domain reset.
    /* verilator lint_off PINCONNECTEMPTY */
    fdf_reset resets (
        .ref_clk              (ref_clk),
        .rx_a_clk             (rx_a_clk),
        .rx_b_clk             (rx_b_clk),
        .pix_clk              (pix_clk),
        .mem_clk              (mem_clk),
        .eth_tx_clk           (eth_tx_clk),
        .eth_rx_clk           (rgmii_rxc),
        .reset_button_n       (reset_n),
        .core_pll_locked      (core_pll_locked),
        .pix_pll_locked       (pix_pll_locked),
        .lane_a_halted        (lane_a_halted),
        .lane_a_ready         (lane_a_ready),
        .lane_b_halted        (lane_b_halted),
        .lane_b_ready         (lane_b_ready),
        .ref_reset_request    (1'b0),
        .rx_a_reset_request   (register_reset_request[0]),
        .rx_b_reset_request   (register_reset_request[1]),
        .pix_reset_request    (register_reset_request[2]),
        .mem_reset_request    (register_reset_request[3]),
        .eth_tx_reset_request (register_reset_request[4]),
        .eth_rx_reset_request (register_reset_request[5]),
        .ref_quiesce_ack      (ref_quiesce_req),
        .rx_a_quiesce_ack     (link_rx_a_ack),
        .rx_b_quiesce_ack     (link_rx_b_ack),
        .pix_quiesce_ack      (link_pix_ack & host_pix_ack),
        .mem_quiesce_ack      (host_mem_ack),
        .eth_tx_quiesce_ack   (host_eth_tx_ack),
        .eth_rx_quiesce_ack   (host_eth_rx_ack),
        .ref_quiesce_req      (ref_quiesce_req),
        .rx_a_quiesce_req     (rx_a_quiesce_req),
        .rx_b_quiesce_req     (rx_b_quiesce_req),
        .pix_quiesce_req      (pix_quiesce_req),
        .mem_quiesce_req      (mem_quiesce_req),
        .eth_tx_quiesce_req   (eth_tx_quiesce_req),
        .eth_rx_quiesce_req   (eth_rx_quiesce_req),
        .ref_rst              (),
        .rx_a_rst             (rx_a_rst),
        .rx_b_rst             (rx_b_rst),
        .pix_rst              (pix_rst),
        .mem_rst              (mem_rst),
        .eth_tx_rst           (eth_tx_rst),
        .eth_rx_rst           (eth_rx_rst),
        .rx_a_reset_held      (rx_a_reset_held),
        .rx_b_reset_held      (rx_b_reset_held),
        .por_ref_rst          (por_ref_rst),
        .por_pix_rst          (por_pix_rst)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Links and aligner
    // ========================================================================
    wire        stripe_valid, stripe_first;
    wire [31:0] stripe_line;
    wire [15:0] stripe_swath;
    wire        stripe_swath_start, stripe_swath_end;
    wire        stripe_inspected, stripe_pushed;
    wire [31:0] stripe_scan, stripe_ref;

    wire        aligner_range_valid, aligner_range_ready;
    wire [31:0] aligner_range_first, aligner_range_last;
    wire [15:0] aligner_range_swath;
    wire [7:0]  aligner_range_cause;

    wire        oldest_valid;
    wire [31:0] oldest_line;
    wire [15:0] oldest_swath;
    wire        aligner_pending_valid;
    wire [31:0] aligner_pending_line;
    wire [15:0] aligner_pending_swath;

    wire        link_a_locked, link_b_locked;
    wire [7:0]  link_a_relocks, link_a_line_errors;
    wire [7:0]  link_b_relocks, link_b_line_errors;

    // The ring and the eye monitors have no consumer until the SDRAM ring
    // exists.
    /* verilator lint_off PINCONNECTEMPTY */
    fdf_link link (
        .eclk_a                   (lane_a_eclk),
        .lane_a_ddr_reset         (lane_a_ddr_reset),
        .lane_a_halted            (lane_a_halted),
        .rx_a_clk                 (rx_a_clk),
        .rx_a_reset               (rx_a_rst),
        .rx_a_quiesce_request     (rx_a_quiesce_req),
        .rx_a_quiesce_acknowledge (link_rx_a_ack),
        .link_a_lane              (link_a_lane_p),
        .eclk_b                   (lane_b_eclk),
        .lane_b_ddr_reset         (lane_b_ddr_reset),
        .lane_b_halted            (lane_b_halted),
        .rx_b_clk                 (rx_b_clk),
        .rx_b_reset               (rx_b_rst),
        .rx_b_quiesce_request     (rx_b_quiesce_req),
        .rx_b_quiesce_acknowledge (link_rx_b_ack),
        .link_b_lane              (link_b_lane_p),
        .pix_clk                  (pix_clk),
        .pix_reset                (pix_rst),
        .pix_quiesce_request      (pix_quiesce_req),
        .pix_quiesce_acknowledge  (link_pix_ack),
        .stripe_valid             (stripe_valid),
        .stripe_first             (stripe_first),
        .stripe_last              (),
        .stripe_line              (stripe_line),
        .stripe_swath             (stripe_swath),
        .stripe_swath_start       (stripe_swath_start),
        .stripe_swath_end         (stripe_swath_end),
        .stripe_inspected         (stripe_inspected),
        .stripe_scan              (stripe_scan),
        .stripe_ref               (stripe_ref),
        .stripe_pushed            (stripe_pushed),
        .uninspected_valid        (aligner_range_valid),
        .uninspected_ready        (aligner_range_ready),
        .uninspected_first        (aligner_range_first),
        .uninspected_last         (aligner_range_last),
        .uninspected_swath        (aligner_range_swath),
        .uninspected_cause        (aligner_range_cause),
        .oldest_open_valid        (oldest_valid),
        .oldest_open_line         (oldest_line),
        .oldest_open_swath        (oldest_swath),
        .pending_valid            (aligner_pending_valid),
        .pending_line             (aligner_pending_line),
        .pending_swath            (aligner_pending_swath),
        .ring_valid               (),
        .ring_first               (),
        .ring_data                (),
        .ring_line                (),
        .ring_end                 (),
        .ring_good                (),
        .link_a_locked            (link_a_locked),
        .link_a_relocks           (link_a_relocks),
        .link_a_line_errors       (link_a_line_errors),
        .link_a_slot_overflows    (),
        .link_a_eye_center        (),
        .link_a_eye_width         (),
        .link_a_delay_limit       (),
        .link_b_locked            (link_b_locked),
        .link_b_relocks           (link_b_relocks),
        .link_b_line_errors       (link_b_line_errors),
        .link_b_slot_overflows    (),
        .link_b_eye_center        (),
        .link_b_eye_width         (),
        .link_b_delay_limit       ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Live registers
    // ========================================================================
    // Register k of the double-buffered block sits at config_live[32k+31:32k]
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1951:0] config_live;
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [199:0] live_weights;
    integer      weight;

    always @(*)
        for (weight = 0; weight < 25; weight = weight + 1)
            live_weights[8*weight +: 8] = config_live[32*weight +: 8];

    wire [3:0]  live_shift               = config_live[32*25 +: 4];   // 0x119
    wire [9:0]  live_candidate_threshold = config_live[32*26 +: 10];  // 0x11A
    wire [7:0]  live_reference_threshold = config_live[32*27 +: 8];   // 0x120
    wire [3:0]  live_margin              = config_live[32*28 +: 4];   // 0x121
    wire [5:0]  live_class_deadline      = config_live[32*29 +: 6];   // 0x122
    wire [3:0]  live_bar_width           = config_live[32*30 +: 4];   // 0x123
    wire [7:0]  live_bar_length          = config_live[32*31 +: 8];   // 0x124
    wire [7:0]  live_serif_area          = config_live[32*32 +: 8];   // 0x125
    wire [5:0]  live_serif_extent        = config_live[32*33 +: 6];   // 0x126
    wire [11:0] live_large_area          = config_live[32*34 +: 12];  // 0x127
    wire [7:0]  live_large_extent        = config_live[32*35 +: 8];   // 0x128
    wire [9:0]  live_threshold_base      = config_live[32*43 +: 10];  // 0x130
    wire [9:0]  live_threshold_bar       = config_live[32*44 +: 10];  // 0x131
    wire [9:0]  live_threshold_serif     = config_live[32*45 +: 10];  // 0x132
    wire [9:0]  live_threshold_jog       = config_live[32*46 +: 10];  // 0x133
    wire [9:0]  live_threshold_main      = config_live[32*47 +: 10];  // 0x134
    wire [9:0]  live_threshold_lowest    = config_live[32*48 +: 10];  // 0x135
    wire [15:0] live_clip_rate           = config_live[32*59 +: 16];  // 0x150
    wire [5:0]  live_clip_depth          = config_live[32*60 +: 6];   // 0x151

    wire control_clips;
    wire control_inspect;

    // ========================================================================
    // Stripe pipelines
    // ========================================================================
    // CONTROL bit 0 is taken between lines, so that a line is filtered whole
    reg stripe_detect;

    always @(posedge pix_clk or posedge por_pix_rst)
        if (por_pix_rst)
            stripe_detect <= 1'b1;
        else if (!stripe_valid)
            stripe_detect <= control_inspect;

    wire [3:0]   edge_valid, edge_ready;
    wire [11:0]  edge_type;
    wire [39:0]  edge_label, edge_survivor;
    wire [23:0]  edge_generation, edge_survivor_generation;

    wire [3:0]   part_valid, part_ready, part_edge;
    wire [11:0]  part_type, part_class;
    wire [39:0]  part_label, part_peak, part_threshold;
    wire [23:0]  part_generation;
    wire [63:0]  part_swath, part_area;
    wire [127:0] part_top, part_bottom, part_peak_line;
    wire [43:0]  part_left, part_right, part_peak_column;
    wire [31:0]  part_flags;

    wire [12:0]  stripe_event [0:3];

    wire [3:0]   stripe_open_valid;
    wire [63:0]  stripe_open_swath;
    wire [127:0] stripe_open_line;

    // Register set hold, the same for every slot tracker
    wire [3:0]   stripe_set_busy;
    reg          stripe_set_hold;

    always @(posedge pix_clk)
        if (pix_rst)
            stripe_set_hold <= 1'b0;
        else
            stripe_set_hold <= |stripe_set_busy;

    genvar stripe;
    generate
        for (stripe = 0; stripe < 4; stripe = stripe + 1) begin : pipeline
            fdf_stripe #(.STRIPE(stripe)) unit (
                .pix_clk                  (pix_clk),
                .pix_rst                  (pix_rst),
                .stripe_valid             (stripe_valid),
                .stripe_first             (stripe_first),
                .stripe_line              (stripe_line),
                .stripe_swath             (stripe_swath),
                .stripe_swath_start       (stripe_swath_start),
                .stripe_swath_end         (stripe_swath_end),
                .stripe_inspected         (stripe_inspected),
                .stripe_detect            (stripe_detect),
                .stripe_pushed            (stripe_pushed),
                .stripe_set_hold          (stripe_set_hold),
                .stripe_scan              (stripe_scan[8*stripe +: 8]),
                .stripe_ref               (stripe_ref[8*stripe +: 8]),
                .filter_weight            (live_weights),
                .filter_shift             (live_shift),
                .candidate_threshold      (live_candidate_threshold),
                .reference_threshold      (live_reference_threshold),
                .margin                   (live_margin),
                .class_deadline           (live_class_deadline),
                .bar_width                (live_bar_width),
                .bar_length               (live_bar_length),
                .serif_area               (live_serif_area),
                .serif_extent             (live_serif_extent),
                .large_area               (live_large_area),
                .large_extent             (live_large_extent),
                .threshold_base           (live_threshold_base),
                .threshold_bar            (live_threshold_bar),
                .threshold_serif          (live_threshold_serif),
                .threshold_jog            (live_threshold_jog),
                .threshold_main           (live_threshold_main),
                .threshold_lowest         (live_threshold_lowest),
                .edge_valid               (edge_valid[stripe]),
                .edge_ready               (edge_ready[stripe]),
                .edge_type                (edge_type[3*stripe +: 3]),
                .edge_label               (edge_label[10*stripe +: 10]),
                .edge_generation          (edge_generation[6*stripe +: 6]),
                .edge_survivor            (edge_survivor[10*stripe +: 10]),
                .edge_survivor_generation (edge_survivor_generation[6*stripe +: 6]),
                .part_valid               (part_valid[stripe]),
                .part_ready               (part_ready[stripe]),
                .part_type                (part_type[3*stripe +: 3]),
                .part_label               (part_label[10*stripe +: 10]),
                .part_generation          (part_generation[6*stripe +: 6]),
                .part_edge                (part_edge[stripe]),
                .part_swath               (part_swath[16*stripe +: 16]),
                .part_area                (part_area[16*stripe +: 16]),
                .part_top                 (part_top[32*stripe +: 32]),
                .part_bottom              (part_bottom[32*stripe +: 32]),
                .part_left                (part_left[11*stripe +: 11]),
                .part_right               (part_right[11*stripe +: 11]),
                .part_peak                (part_peak[10*stripe +: 10]),
                .part_peak_line           (part_peak_line[32*stripe +: 32]),
                .part_peak_column         (part_peak_column[11*stripe +: 11]),
                .part_threshold           (part_threshold[10*stripe +: 10]),
                .part_class               (part_class[3*stripe +: 3]),
                .part_flags               (part_flags[8*stripe +: 8]),
                .count_event              (stripe_event[stripe]),
                .oldest_open_valid        (stripe_open_valid[stripe]),
                .oldest_open_swath        (stripe_open_swath[16*stripe +: 16]),
                .oldest_open_line         (stripe_open_line[32*stripe +: 32]),
                .set_busy                 (stripe_set_busy[stripe])
            );
        end
    endgenerate

    // ========================================================================
    // Line status
    // ========================================================================
    // The record builder forms the uninspected ranges from the status of
    // each slot. The aligner's own ranges only give each slot its cause
    // bits, and only lines that no slot carried go straight to the host.
    wire        status_valid, status_ready;
    wire        status_row, status_inspected, status_clips;
    wire [15:0] status_swath, status_clip_rate;
    wire [31:0] status_line;
    wire [7:0]  status_cause;
    wire [5:0]  status_clip_depth;

    wire        spare_valid, spare_ready;
    wire [31:0] spare_first, spare_last;
    wire [15:0] spare_swath;
    wire [7:0]  spare_cause;

    fdf_line_status line_status (
        .pix_clk           (pix_clk),
        .pix_rst           (pix_rst),
        .stripe_valid      (stripe_valid),
        .stripe_first      (stripe_first),
        .stripe_line       (stripe_line),
        .stripe_swath      (stripe_swath),
        .stripe_inspected  (stripe_inspected),
        .stripe_pushed     (stripe_pushed),
        .clip_rate         (live_clip_rate),
        .clip_depth        (live_clip_depth),
        .control_clips     (control_clips),
        .uninspected_valid (aligner_range_valid),
        .uninspected_ready (aligner_range_ready),
        .uninspected_first (aligner_range_first),
        .uninspected_last  (aligner_range_last),
        .uninspected_swath (aligner_range_swath),
        .uninspected_cause (aligner_range_cause),
        .status_valid      (status_valid),
        .status_ready      (status_ready),
        .status_row        (status_row),
        .status_swath      (status_swath),
        .status_line       (status_line),
        .status_inspected  (status_inspected),
        .status_cause      (status_cause),
        .status_clip_rate  (status_clip_rate),
        .status_clip_depth (status_clip_depth),
        .status_clips      (status_clips),
        .spare_valid       (spare_valid),
        .spare_ready       (spare_ready),
        .spare_first       (spare_first),
        .spare_last        (spare_last),
        .spare_swath       (spare_swath),
        .spare_cause       (spare_cause)
    );

    // ========================================================================
    // Stitch and record builder
    // ========================================================================
    wire         build_valid, build_ready, build_kept;
    wire [255:0] build_data;
    wire [31:0]  build_line, build_sequence;

    wire         stitch_open_valid;
    wire [15:0]  stitch_open_swath;
    wire [31:0]  stitch_open_line;

    wire [7:0]   rejected_event;
    wire         clips_dropped_event, clip_lost_event, stitch_overflow_event;

    // The SDRAM ring is not built, so no clip request is taken, and every
    // admitted clip counts in CLIPS_LOST.
    /* verilator lint_off PINCONNECTEMPTY */
    fdf_stitch stitch (
        .pix_clk                  (pix_clk),
        .pix_rst                  (pix_rst),
        .por_rst                  (por_pix_rst),
        .status_valid             (status_valid),
        .status_ready             (status_ready),
        .status_row               (status_row),
        .status_swath             (status_swath),
        .status_line              (status_line),
        .status_inspected         (status_inspected),
        .status_cause             (status_cause),
        .clip_rate                (status_clip_rate),
        .clip_depth               (status_clip_depth),
        .control_clips            (status_clips),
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
        .rec_valid                (build_valid),
        .rec_ready                (build_ready),
        .rec_data                 (build_data),
        .rec_line                 (build_line),
        .rec_kept                 (build_kept),
        .rec_sequence             (build_sequence),
        .clip_valid               (),
        .clip_ready               (1'b0),
        .clip_sequence            (),
        .clip_swath               (),
        .clip_top                 (),
        .clip_left                (),
        .oldest_open_valid        (stitch_open_valid),
        .oldest_open_swath        (stitch_open_swath),
        .oldest_open_line         (stitch_open_line),
        .event_rejected           (rejected_event),
        .event_clips_dropped      (clips_dropped_event),
        .event_clip_lost          (clip_lost_event),
        .event_overflow           (stitch_overflow_event)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Records and ranges to the host port
    // ------------------------------------------------------------------------
    wire         rec_valid, rec_ready, rec_kept;
    wire [255:0] rec_data;
    wire [31:0]  rec_line, rec_sequence;

    wire         range_valid, range_ready;
    wire [31:0]  range_first, range_last;
    wire [15:0]  range_swath;
    wire [7:0]   range_cause;

    fdf_record_route record_route (
        .pix_clk        (pix_clk),
        .pix_rst        (pix_rst),
        .build_valid    (build_valid),
        .build_ready    (build_ready),
        .build_data     (build_data),
        .build_line     (build_line),
        .build_kept     (build_kept),
        .build_sequence (build_sequence),
        .spare_valid    (spare_valid),
        .spare_ready    (spare_ready),
        .spare_first    (spare_first),
        .spare_last     (spare_last),
        .spare_swath    (spare_swath),
        .spare_cause    (spare_cause),
        .rec_valid      (rec_valid),
        .rec_ready      (rec_ready),
        .rec_data       (rec_data),
        .rec_line       (rec_line),
        .rec_kept       (rec_kept),
        .rec_sequence   (rec_sequence),
        .range_valid    (range_valid),
        .range_ready    (range_ready),
        .range_first    (range_first),
        .range_last     (range_last),
        .range_swath    (range_swath),
        .range_cause    (range_cause)
    );

    // ========================================================================
    // Oldest unfinished line
    // ========================================================================
    // Kept through a pix reset for the aligner's cause 5 range. The oldest
    // of the stripes, the stitch and the aligner's pending range, or the line
    // after the newest when none of them holds a line.
    reg  [47:0] newest_key;
    reg         newest_valid;
    reg  [47:0] oldest_key;
    reg         oldest_known;
    reg         oldest_held;

    wire [47:0] after_key   = {newest_key[47:32], newest_key[31:0] + 32'd1};
    wire [47:0] stitch_key  = {stitch_open_swath, stitch_open_line};
    wire [47:0] pending_key = {aligner_pending_swath, aligner_pending_line};

    // Older of two keys with valid bits, as {valid, key}
    function [48:0] older;
        input [48:0] first;
        input [48:0] second;
        older = !second[48] || (first[48] && first[47:0] <= second[47:0]) ? first : second;
    endfunction

    wire [48:0] stripe_key_0 = {stripe_open_valid[0], stripe_open_swath[15:0],  stripe_open_line[31:0]};
    wire [48:0] stripe_key_1 = {stripe_open_valid[1], stripe_open_swath[31:16], stripe_open_line[63:32]};
    wire [48:0] stripe_key_2 = {stripe_open_valid[2], stripe_open_swath[47:32], stripe_open_line[95:64]};
    wire [48:0] stripe_key_3 = {stripe_open_valid[3], stripe_open_swath[63:48], stripe_open_line[127:96]};

    // A tree of three registered levels. The keys move once per slot, and a
    // late key is an older one, so the lag only widens a cause 5 range.
    reg  [48:0] older_01, older_23, older_side;
    reg  [48:0] older_stripes, older_rest;

    always @(posedge pix_clk) begin
        older_01      <= older(stripe_key_0, stripe_key_1);
        older_23      <= older(stripe_key_2, stripe_key_3);
        older_side    <= older({stitch_open_valid, stitch_key}, {aligner_pending_valid, pending_key});
        older_stripes <= older(older_01, older_23);
        older_rest    <= older(older_side, {1'b1, after_key});
    end

    // older_rest is always valid, so the valid bit of the pick is not used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [48:0] oldest_pick = older(older_stripes, older_rest);
    /* verilator lint_on UNUSEDSIGNAL */
    wire [47:0] oldest_next = oldest_pick[47:0];

    // The value kept through a pix reset is held until the first line after
    // it, because the stripes show no line before then and the aligner's
    // first decision after the reset can come much later.
    always @(posedge pix_clk or posedge por_pix_rst)
        if (por_pix_rst) begin
            newest_key   <= 48'd0;
            newest_valid <= 1'b0;
            oldest_key   <= 48'd0;
            oldest_known <= 1'b0;
            oldest_held  <= 1'b0;
        end else if (pix_rst)
            oldest_held <= 1'b1;
        else begin
            if (stripe_valid && stripe_first) begin
                oldest_held <= 1'b0;
                if (!stripe_pushed) begin
                    newest_key   <= {stripe_swath, stripe_line};
                    newest_valid <= 1'b1;
                end
            end
            if (newest_valid && !oldest_held) begin
                oldest_key   <= oldest_next;
                oldest_known <= 1'b1;
            end
        end

    assign oldest_valid = oldest_known;
    assign oldest_swath = oldest_key[47:32];
    assign oldest_line  = oldest_key[31:0];

    // ========================================================================
    // Status into pix
    // ========================================================================
    wire link_a_up, link_b_up, plls_locked_async, plls_locked;

    assign plls_locked_async = core_pll_locked & pix_pll_locked;

    fdf_sync_bits #(.WIDTH(3), .STAGES(2)) status_sync (
        .clk   (pix_clk),
        .reset (por_pix_rst),
        .in    ({plls_locked_async, link_b_locked, link_a_locked}),
        .out   ({plls_locked, link_b_up, link_a_up})
    );

    // ------------------------------------------------------------------------
    // Link event counts
    // ------------------------------------------------------------------------
    // Order: CRC_FAILURES_A, CRC_FAILURES_B, RELOCKS_A, RELOCKS_B
    wire [31:0] link_count_gray = {link_b_relocks, link_a_relocks,
                                   link_b_line_errors, link_a_line_errors};
    wire [31:0] link_count_sync;
    wire [3:0]  link_event;

    // The chain has no reset, so its first sample after the power-on reset is valid
    fdf_sync_bits #(.WIDTH(32), .STAGES(2)) link_count_sync_chain (
        .clk   (pix_clk),
        .reset (1'b0),
        .in    (link_count_gray),
        .out   (link_count_sync)
    );

    genvar counter;
    generate
        for (counter = 0; counter < 4; counter = counter + 1) begin : link_count
            eth_event_drain drain (
                .pix_clk     (pix_clk),
                .por_pix_rst (por_pix_rst),
                .gray        (link_count_sync[8*counter +: 8]),
                .pulse       (link_event[counter])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stripe event sums
    // ------------------------------------------------------------------------
    // Registered on the way to the register file, whose stripe counters take
    // up to four events a cycle
    wire [38:0] stripe_count;

    generate
        for (counter = 0; counter < 13; counter = counter + 1) begin : stripe_sum
            reg [2:0] sum;

            always @(posedge pix_clk or posedge por_pix_rst)
                if (por_pix_rst)
                    sum <= 3'd0;
                else
                    sum <= {2'd0, stripe_event[0][counter]} + {2'd0, stripe_event[1][counter]} +
                           {2'd0, stripe_event[2][counter]} + {2'd0, stripe_event[3][counter]};

            assign stripe_count[3*counter +: 3] = sum;
        end
    endgenerate

    // ========================================================================
    // Register file
    // ========================================================================
    wire        bus_strobe, bus_write;
    wire [15:0] bus_address;
    wire [31:0] bus_write_data;
    wire        bus_done, bus_hit;
    wire [31:0] bus_read_data;
    wire [47:0] mac_address;
    wire [31:0] ip_address;
    wire [4:0]  host_event;
    wire        request_release;

    reg  [15:0] swath_number;
    reg         swath_ended;

    wire line_taken = stripe_valid && stripe_first;

    // The live copies change only at a swath start that opens a new register
    // set in the stripes, so this counts slots and takes the set hold as
    // their slot trackers do.
    reg  [5:0] set_age;
    wire       swath_start_pulse = line_taken && stripe_swath_start && !stripe_pushed && set_age >= 6'd52 &&
                                   !stripe_set_hold;

    always @(posedge pix_clk)
        if (pix_rst)
            set_age <= 6'd63;
        else if (line_taken)
            set_age <= swath_start_pulse ? 6'd1 : set_age + {5'd0, set_age != 6'd63};

    always @(posedge pix_clk or posedge por_pix_rst)
        if (por_pix_rst) begin
            swath_number <= 16'd0;
            swath_ended  <= 1'b0;
        end else if (line_taken) begin
            if (stripe_swath_start)
                swath_number <= stripe_swath;
            if (!stripe_pushed)
                swath_ended <= stripe_swath_end;
        end

    // Blank lines pushed after a swath end belong to no swath
    wire uninspected_line = line_taken && !stripe_inspected && !(stripe_pushed && swath_ended);

    wire clips_lost_event;

    fdf_event_sum #(.INPUTS(2), .WIDTH(4)) clips_lost_sum (
        .pix_clk     (pix_clk),
        .por_pix_rst (por_pix_rst),
        .event_in    ({host_event[4], clip_lost_event}),
        .pulse       (clips_lost_event)
    );

    // Counter events by register address offset from 0x200
    wire [63:0] count_event = {18'd0,
                               stitch_overflow_event,  // 0x22D STITCH_OVERFLOWS
                               13'd0,                  // 0x220-0x22C stripe counters, apart
                               8'd0,
                               rejected_event,         // 0x210-0x217 REJECTED
                               5'd0,
                               host_event[1],          // 0x20A RANGES_WIDENED
                               host_event[3],          // 0x209 REQUESTS_DISCARDED
                               host_event[2],          // 0x208 FRAME_ERRORS
                               link_event[3],          // 0x207 RELOCKS_B
                               link_event[2],          // 0x206 RELOCKS_A
                               link_event[1],          // 0x205 CRC_FAILURES_B
                               link_event[0],          // 0x204 CRC_FAILURES_A
                               uninspected_line,       // 0x203 UNINSPECTED_LINES
                               host_event[0],          // 0x202 RECORDS_DROPPED
                               clips_lost_event,       // 0x201 CLIPS_LOST
                               clips_dropped_event};   // 0x200 CLIPS_DROPPED

    /* verilator lint_off PINCONNECTEMPTY */
    fdf_regfile registers (
        .pix_clk           (pix_clk),
        .por_pix_rst       (por_pix_rst),
        .bus_strobe        (bus_strobe),
        .bus_write         (bus_write),
        .bus_address       (bus_address),
        .bus_write_data    (bus_write_data),
        .bus_done          (bus_done),
        .bus_hit           (bus_hit),
        .bus_read_data     (bus_read_data),
        .request_release   (request_release),
        .swath_start_pulse (swath_start_pulse),
        .status            ({plls_locked, 1'b0, link_b_up, link_a_up}),
        .swath_number      (swath_number),
        .count_event       (count_event),
        .stripe_count      (stripe_count),
        .control_inspect   (control_inspect),
        .control_clips     (control_clips),
        .reset_request     (register_reset_request),
        .mac_address       (mac_address),
        .ip_address        (ip_address),
        .config_live       (config_live)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Ethernet host port
    // ========================================================================
    // No clips until the SDRAM ring exists
    /* verilator lint_off PINCONNECTEMPTY */
    eth_host host (
        .eth_tx_clk         (eth_tx_clk),
        .eth_txc_clk        (eth_txc_clk),
        .eth_rx_clk         (rgmii_rxc),
        .pix_clk            (pix_clk),
        .mem_clk            (mem_clk),
        .eth_tx_rst         (eth_tx_rst),
        .eth_rx_rst         (eth_rx_rst),
        .pix_rst            (pix_rst),
        .mem_rst            (mem_rst),
        .por_pix_rst        (por_pix_rst),
        .eth_tx_quiesce_req (eth_tx_quiesce_req),
        .eth_rx_quiesce_req (eth_rx_quiesce_req),
        .pix_quiesce_req    (pix_quiesce_req),
        .mem_quiesce_req    (mem_quiesce_req),
        .eth_tx_quiesce_ack (host_eth_tx_ack),
        .eth_rx_quiesce_ack (host_eth_rx_ack),
        .pix_quiesce_ack    (host_pix_ack),
        .mem_quiesce_ack    (host_mem_ack),
        .rgmii_rx_ctl       (rgmii_rx_ctl),
        .rgmii_rxd          (rgmii_rxd),
        .rgmii_txc          (rgmii_txc),
        .rgmii_tx_ctl       (rgmii_tx_ctl),
        .rgmii_txd          (rgmii_txd),
        .mdc                (mdc),
        .mdio               (mdio),
        .phy_reset_n        (phy_reset_n),
        .line_pulse         (line_taken),
        .rec_valid          (rec_valid),
        .rec_ready          (rec_ready),
        .rec_data           (rec_data),
        .rec_line           (rec_line),
        .rec_kept           (rec_kept),
        .rec_sequence       (rec_sequence),
        .range_valid        (range_valid),
        .range_ready        (range_ready),
        .range_first        (range_first),
        .range_last         (range_last),
        .range_swath        (range_swath),
        .range_cause        (range_cause),
        .bus_strobe         (bus_strobe),
        .bus_write          (bus_write),
        .bus_address        (bus_address),
        .bus_write_data     (bus_write_data),
        .bus_done           (bus_done),
        .bus_hit            (bus_hit),
        .bus_read_data      (bus_read_data),
        .mac_address        (mac_address),
        .ip_address         (ip_address),
        .request_release    (request_release),
        .count_event        (host_event),
        .clip_valid         (1'b0),
        .clip_ready         (),
        .clip_data          (32'd0),
        .clip_last          (1'b0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // SDRAM pins
    // ========================================================================
    // The ring is not built. The bus is held idle with the devices
    // deselected and DQ released, and the clock runs as the clock plan says.
    ODDRX1F sdram_clock_cell (
        .D0   (1'b1),
        .D1   (1'b0),
        .SCLK (sdram_phase_clk),
        .RST  (1'b0),
        .Q    (sdram_clk)
    );

    assign sdram_cke   = 1'b0;
    assign sdram_cs_n  = 1'b1;
    assign sdram_ras_n = 1'b1;
    assign sdram_cas_n = 1'b1;
    assign sdram_we_n  = 1'b1;
    assign sdram_ba    = 2'b00;
    assign sdram_a     = 13'd0;
    assign sdram_dqm   = 4'b1111;

    assign sdram_dq    = {32{1'bz}};

    // ========================================================================
    // LEDs
    // ========================================================================
    assign led = {phy_reset_n, 1'b0, link_b_up, link_a_up};

endmodule
