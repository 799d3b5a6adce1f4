// ============================================================================
// tb_link_smoke.v  smoke test of link receive and line alignment
// ============================================================================
`timescale 1ps / 1ps

module tb_link_smoke #(
    parameter integer LAG_TENTHS     = 23,
    parameter integer SKIP_LINES     = 3,
    parameter integer OVERFLOW_LINES = 0
);

    localparam integer UNIT_PS    = 1924;
    localparam integer LINE_PS    = 4437 * UNIT_PS;
    localparam integer START_PS   = 1000000;
    localparam integer LAG_PS     = LAG_TENTHS * LINE_PS / 10;
    localparam integer PIX_HALF   = 6667;
    localparam integer RANGES_MAX = 64;
    localparam integer EMPTY_MAX  = 8;

    // ========================================================================
    // Sources, link B behind link A
    // ========================================================================
    wire       lane_clock_a, lane_clock_b;
    wire [3:0] lane_a, lane_b;
    wire       done_a, done_b;

    link_source #(
        .UNIT_PS   (UNIT_PS),
        .START_PS  (START_PS),
        .SKEW0_PS  (0),
        .SKEW1_PS  (400),
        .SKEW2_PS  (900),
        .SKEW3_PS  (2500),
        .REFERENCE  (0),
        .SKIP_LINES (SKIP_LINES),
        .SEED       (11)
    ) source_a (
        .clk_p (lane_clock_a),
        .lane  (lane_a),
        .done  (done_a)
    );

    link_source #(
        .UNIT_PS   (UNIT_PS),
        .START_PS  (START_PS + LAG_PS),
        .SKEW0_PS  (100),
        .SKEW1_PS  (3000),
        .SKEW2_PS  (200),
        .SKEW3_PS  (5000),
        .REFERENCE  (1),
        .SKIP_LINES (SKIP_LINES),
        .SEED       (23)
    ) source_b (
        .clk_p (lane_clock_b),
        .lane  (lane_b),
        .done  (done_b)
    );

    // ========================================================================
    // Edge clocks, dividers and resets
    // ========================================================================
    reg  divider_reset_a, divider_reset_b;
    reg  rx_a_reset, rx_b_reset;
    reg  pix_clk, pix_reset;
    wire eclk_a, eclk_b, rx_a_clk, rx_b_clk;

    ECLKSYNCB edge_a (.ECLKI(lane_clock_a), .STOP(1'b0), .ECLKO(eclk_a));
    ECLKSYNCB edge_b (.ECLKI(lane_clock_b), .STOP(1'b0), .ECLKO(eclk_b));

    CLKDIVF #(.DIV("2.0")) divider_a (.CLKI(eclk_a), .RST(divider_reset_a), .ALIGNWD(1'b0), .CDIVX(rx_a_clk));
    CLKDIVF #(.DIV("2.0")) divider_b (.CLKI(eclk_b), .RST(divider_reset_b), .ALIGNWD(1'b0), .CDIVX(rx_b_clk));

    initial begin
        pix_clk = 1'b0;
        forever begin
            #(PIX_HALF) pix_clk = 1'b1;
            #(PIX_HALF - 1) pix_clk = 1'b0;
        end
    end

    initial begin
        divider_reset_a = 1'b1;
        rx_a_reset      = 1'b1;
        #(START_PS + 100000);
        divider_reset_a = 1'b0;
        repeat (32) @(posedge rx_a_clk);
        rx_a_reset <= 1'b0;
    end

    initial begin
        divider_reset_b = 1'b1;
        rx_b_reset      = 1'b1;
        #(START_PS + LAG_PS + 100000);
        divider_reset_b = 1'b0;
        repeat (32) @(posedge rx_b_clk);
        rx_b_reset <= 1'b0;
    end

    initial begin
        pix_reset = 1'b1;
        #200000;
        @(posedge pix_clk);
        pix_reset <= 1'b0;
    end

    // ========================================================================
    // Unit under test
    // ========================================================================
    wire        stripe_valid, stripe_first, stripe_last;
    wire [31:0] stripe_line;
    wire [15:0] stripe_swath;
    wire        stripe_swath_start, stripe_swath_end, stripe_inspected, stripe_pushed;
    wire [31:0] stripe_scan, stripe_ref;
    wire        uninspected_valid;
    reg         uninspected_ready;
    wire [31:0] uninspected_first, uninspected_last;
    wire [15:0] uninspected_swath;
    wire [7:0]  uninspected_cause;
    wire        ring_valid, ring_first, ring_end, ring_good;
    wire [15:0] ring_data;
    wire [31:0] ring_line;
    wire        link_a_locked, link_b_locked;
    wire [27:0] link_a_eye_center, link_b_eye_center;
    wire [31:0] link_a_eye_width, link_b_eye_width;

    /* verilator lint_off PINCONNECTEMPTY */
    fdf_link dut (
        .eclk_a                   (eclk_a),
        .rx_a_clk                 (rx_a_clk),
        .rx_a_reset               (rx_a_reset),
        .lane_a_ddr_reset         (divider_reset_a),
        .lane_a_halted            (1'b0),
        .rx_a_quiesce_request     (1'b0),
        .rx_a_quiesce_acknowledge (),
        .link_a_lane              (lane_a),
        .eclk_b                   (eclk_b),
        .rx_b_clk                 (rx_b_clk),
        .rx_b_reset               (rx_b_reset),
        .lane_b_ddr_reset         (divider_reset_b),
        .lane_b_halted            (1'b0),
        .rx_b_quiesce_request     (1'b0),
        .rx_b_quiesce_acknowledge (),
        .link_b_lane              (lane_b),
        .pix_clk                  (pix_clk),
        .pix_reset                (pix_reset),
        .pix_quiesce_request      (1'b0),
        .pix_quiesce_acknowledge  (),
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
        .oldest_open_valid        (1'b0),
        .oldest_open_line         (32'd0),
        .oldest_open_swath        (16'd0),
        .pending_valid            (),
        .pending_line             (),
        .pending_swath            (),
        .ring_valid               (ring_valid),
        .ring_first               (ring_first),
        .ring_data                (ring_data),
        .ring_line                (ring_line),
        .ring_end                 (ring_end),
        .ring_good                (ring_good),
        .link_a_locked            (link_a_locked),
        .link_a_relocks           (),
        .link_a_line_errors       (),
        .link_a_slot_overflows    (),
        .link_a_eye_center        (link_a_eye_center),
        .link_a_eye_width         (link_a_eye_width),
        .link_a_delay_limit       (),
        .link_b_locked            (link_b_locked),
        .link_b_relocks           (),
        .link_b_line_errors       (),
        .link_b_slot_overflows    (),
        .link_b_eye_center        (link_b_eye_center),
        .link_b_eye_width         (link_b_eye_width),
        .link_b_delay_limit       ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // The range port stalls every third cycle
    integer ready_count;

    initial ready_count = 0;

    always @(posedge pix_clk) begin
        ready_count       <= ready_count + 1;
        uninspected_ready <= ready_count % 3 != 2;
    end

    // ========================================================================
    // Stripe bus checks
    // ========================================================================
    integer errors;
    integer column;
    integer line_number;
    integer line_swath;
    reg     line_inspected;
    integer last_first_cycle;
    integer cycle;
    integer previous_line, previous_swath;
    integer inspected_lines [0:2];
    integer pushed_lines;
    integer bus_lines;
    reg     start_seen, end_seen, third_start_seen, third_end_seen, skipped_seen;
    reg     corrupt;
    integer stripe, swath_column;
    reg [7:0] expected_scan, expected_ref;

    integer range_count;
    integer range_first [0:RANGES_MAX-1];
    integer range_last  [0:RANGES_MAX-1];
    integer range_swath [0:RANGES_MAX-1];
    reg [7:0] range_cause [0:RANGES_MAX-1];
    integer inspected_log_line  [0:511];
    integer inspected_log_swath [0:511];
    integer inspected_log_count;

    // Last swath line and the blank line after it
    reg     row_valid, row_end, after_pushed;
    integer row_line, row_swath;
    reg     blank_pending;
    integer blank_line, blank_swath, blank_cycle;
    reg     blank_ended, blank_clean;
    reg     segment_break;
    integer empty_count;
    integer empty_line  [0:EMPTY_MAX-1];
    integer empty_swath [0:EMPTY_MAX-1];
    reg     empty_ended [0:EMPTY_MAX-1];

    initial begin
        errors              = 0;
        column              = 0;
        last_first_cycle    = -1000;
        cycle               = 0;
        previous_line       = -1;
        previous_swath      = -1;
        inspected_lines[0]  = 0;
        inspected_lines[1]  = 0;
        inspected_lines[2]  = 0;
        pushed_lines        = 0;
        bus_lines           = 0;
        start_seen          = 1'b0;
        end_seen            = 1'b0;
        third_start_seen    = 1'b0;
        third_end_seen      = 1'b0;
        skipped_seen        = 1'b0;
        row_valid           = 1'b0;
        row_end             = 1'b0;
        after_pushed        = 1'b0;
        blank_pending       = 1'b0;
        empty_count         = 0;
        range_count         = 0;
        inspected_log_count = 0;
        corrupt             = $test$plusargs("corrupt") != 0;
    end

    always @(posedge pix_clk) begin
        cycle <= cycle + 1;

        if (stripe_valid && stripe_first) begin
            if (cycle - last_first_cycle < 576) begin
                $display("ERROR: stripe_first %0d cycles after the previous one", cycle - last_first_cycle);
                errors = errors + 1;
            end
            if (bus_lines > 0 && column != 544) begin
                $display("ERROR: %0d valid cycles in the line before swath %0d line %0d",
                         column, stripe_swath, stripe_line);
                errors = errors + 1;
            end
            bus_lines = bus_lines + 1;

            // Empty slot between segments
            segment_break = row_valid && (stripe_swath_start || row_end || {16'd0, stripe_swath} != row_swath ||
                                          stripe_line != row_line + 1);
            if (!stripe_pushed) begin
                if (segment_break && !after_pushed) begin
                    $display("ERROR: swath %0d line %0d follows swath %0d line %0d with no empty slot",
                             stripe_swath, stripe_line, row_swath, row_line);
                    errors = errors + 1;
                end
                if (blank_pending) begin
                    $display("%0t ns  empty slot swath %0d line %0d before swath %0d line %0d, %0d cycles",
                             $time / 1000, blank_swath, blank_line, stripe_swath, stripe_line,
                             cycle - blank_cycle);
                    if (!blank_clean || cycle - blank_cycle >= 1152) begin
                        $display("ERROR: empty slot flags or spacing");
                        errors = errors + 1;
                    end
                    if (empty_count < EMPTY_MAX) begin
                        empty_line[empty_count]  = blank_line;
                        empty_swath[empty_count] = blank_swath;
                        empty_ended[empty_count] = blank_ended;
                    end
                    empty_count = empty_count + 1;
                end
                row_valid     = 1'b1;
                row_end       = stripe_swath_end;
                row_line      = stripe_line;
                row_swath     = {16'd0, stripe_swath};
                blank_pending = 1'b0;
                after_pushed  = 1'b0;
            end else begin
                blank_pending = row_valid && !after_pushed;
                blank_line    = stripe_line;
                blank_swath   = {16'd0, stripe_swath};
                blank_cycle   = cycle;
                blank_ended   = row_end;
                blank_clean   = !stripe_inspected && !stripe_swath_start && !stripe_swath_end &&
                                {16'd0, stripe_swath} == row_swath && stripe_line == row_line + 1;
                after_pushed  = 1'b1;
            end

            last_first_cycle = cycle;
            column           = 0;
            line_number      = stripe_line;
            line_swath       = {16'd0, stripe_swath};
            line_inspected   = stripe_inspected;
            if (line_swath == previous_swath && line_number <= previous_line) begin
                $display("ERROR: line %0d after line %0d in swath %0d", line_number, previous_line, line_swath);
                errors = errors + 1;
            end
            previous_line  = line_number;
            previous_swath = line_swath;
            if (stripe_pushed)
                pushed_lines = pushed_lines + 1;
            if (line_inspected && line_swath <= 2) begin
                inspected_lines[line_swath] = inspected_lines[line_swath] + 1;
                inspected_log_line[inspected_log_count]  = line_number;
                inspected_log_swath[inspected_log_count] = line_swath;
                inspected_log_count = inspected_log_count + 1;
            end
            if (stripe_swath_start && line_swath == 1 && line_number == 0 && line_inspected)
                start_seen = 1'b1;
            if (stripe_swath_end && line_swath == 1 && line_number == 29 && line_inspected)
                end_seen = 1'b1;
            if (stripe_swath_start && line_swath == 2 && line_number == 0 && line_inspected)
                third_start_seen = 1'b1;
            if (stripe_swath_end && line_swath == 2 && line_number == 23 && line_inspected)
                third_end_seen = 1'b1;
            if (line_swath == 2 && line_number == 10 && !line_inspected && !stripe_pushed)
                skipped_seen = 1'b1;
        end

        if (stripe_valid) begin
            if (stripe_last != (column == 543)) begin
                $display("ERROR: stripe_last at column %0d", column);
                errors = errors + 1;
            end
            for (stripe = 0; stripe < 4; stripe = stripe + 1) begin
                swath_column = 512 * stripe - 16 + column;
                if (swath_column < 0)    swath_column = 0;
                if (swath_column > 2047) swath_column = 2047;
                if (line_inspected) begin
                    expected_scan = source_a.pixel(line_swath, line_number, swath_column, 0);
                    expected_ref  = source_a.pixel(line_swath, line_number, swath_column, 1);
                end else begin
                    expected_scan = 8'd0;
                    expected_ref  = 8'd0;
                end
                if (corrupt && line_swath == 1 && line_number == 5 && stripe == 2 && column == 100)
                    expected_scan = expected_scan ^ 8'h01;
                if (stripe_scan[8*stripe +: 8] !== expected_scan ||
                    stripe_ref[8*stripe +: 8] !== expected_ref) begin
                    if (errors < 10)
                        $display("ERROR: swath %0d line %0d stripe %0d column %0d scan %h/%h ref %h/%h",
                                 line_swath, line_number, stripe, column,
                                 stripe_scan[8*stripe +: 8], expected_scan,
                                 stripe_ref[8*stripe +: 8], expected_ref);
                    errors = errors + 1;
                end
            end
            column = column + 1;
        end

        if (uninspected_valid && uninspected_ready) begin
            $display("%0t ns  uninspected swath %0d lines %0d to %0d cause %02h",
                     $time / 1000, uninspected_swath, uninspected_first, uninspected_last, uninspected_cause);
            if (range_count < RANGES_MAX) begin
                range_first[range_count] = uninspected_first;
                range_last[range_count]  = uninspected_last;
                range_swath[range_count] = {16'd0, uninspected_swath};
                range_cause[range_count] = uninspected_cause;
                range_count              = range_count + 1;
            end
        end
    end

    // ========================================================================
    // Ring port checks
    // ========================================================================
    integer ring_words, ring_salt, ring_lines, ring_errors, ring_previous;
    integer word;
    reg [15:0] ring_buffer [0:1023];
    reg [31:0] ring_number;

    initial begin
        ring_words    = 0;
        ring_salt     = 0;
        ring_lines    = 0;
        ring_errors   = 0;
        ring_previous = -1;
    end

    always @(posedge rx_a_clk) begin
        if (ring_valid) begin
            if (ring_first) begin
                ring_words  = 0;
                ring_number = ring_line;
            end
            if (ring_words < 1024)
                ring_buffer[ring_words] = ring_data;
            ring_words = ring_words + 1;
        end
        if (ring_end && ring_good) begin
            if (ring_previous >= 0 && ring_number < ring_previous)
                ring_salt = ring_salt + 1;
            ring_previous = ring_number;
            if (ring_words != 1024)
                ring_errors = ring_errors + 1;
            for (word = 0; word < 1024; word = word + 1)
                if (ring_buffer[word] !== {source_a.pixel(ring_salt, ring_number, 2 * word + 1, 0),
                                           source_a.pixel(ring_salt, ring_number, 2 * word, 0)})
                    ring_errors = ring_errors + 1;
            ring_lines = ring_lines + 1;
        end
    end

    // ========================================================================
    // End of test
    // ========================================================================
    integer r, i, k, n;
    integer overflow_lines;
    reg     covered;

    initial begin
        wait (done_a && done_b);
        #(12 * LINE_PS);

        for (k = 0; k < 4; k = k + 1)
            $display("lane %0d  A eye center %0d width %0d   B eye center %0d width %0d", k,
                     link_a_eye_center[7*k +: 7], link_a_eye_width[8*k +: 8],
                     link_b_eye_center[7*k +: 7], link_b_eye_width[8*k +: 8]);
        $display("inspected lines: swath 0 %0d, swath 1 %0d, swath 2 %0d; pushed lines %0d; empty slots %0d; ",
                 inspected_lines[0], inspected_lines[1], inspected_lines[2], pushed_lines, empty_count,
                 "ranges %0d; ring lines %0d", range_count, ring_lines);

        for (i = 0; i < inspected_log_count; i = i + 1)
            for (r = 0; r < range_count; r = r + 1)
                if (inspected_log_swath[i] == range_swath[r] &&
                    inspected_log_line[i] >= range_first[r] && inspected_log_line[i] <= range_last[r]) begin
                    $display("ERROR: inspected line %0d of swath %0d is inside a reported range",
                             inspected_log_line[i], inspected_log_swath[i]);
                    errors = errors + 1;
                end

        // Lines of swath 2 lost for lack of a slot
        overflow_lines = 0;
        for (r = 0; r < range_count; r = r + 1)
            if (range_swath[r] == 2 && range_cause[r][2])
                overflow_lines = overflow_lines + range_last[r] - range_first[r] + 1;
        if (overflow_lines != OVERFLOW_LINES) begin
            $display("ERROR: %0d lines of swath 2 lost for lack of a slot, %0d expected",
                     overflow_lines, OVERFLOW_LINES);
            errors = errors + 1;
        end

        if (!link_a_locked || !link_b_locked) begin
            $display("ERROR: a link is not locked");
            errors = errors + 1;
        end
        if (inspected_lines[0] < 10 || inspected_lines[1] != 30 ||
            inspected_lines[2] != 24 - SKIP_LINES - OVERFLOW_LINES) begin
            $display("ERROR: inspected lines differ from the expected count");
            errors = errors + 1;
        end
        if (!start_seen || !end_seen || !third_start_seen || !third_end_seen) begin
            $display("ERROR: swath start or end flag missing on swath 1 or 2");
            errors = errors + 1;
        end

        // Skipped lines of swath 2 from line 10, the first put out blank
        for (n = 10; n < 10 + SKIP_LINES; n = n + 1) begin
            covered = 1'b0;
            for (r = 0; r < range_count; r = r + 1)
                if (range_swath[r] == 2 && n >= range_first[r] && n <= range_last[r])
                    covered = 1'b1;
            if (!covered) begin
                $display("ERROR: skipped line %0d of swath 2 is not reported", n);
                errors = errors + 1;
            end
        end
        if (SKIP_LINES > 0 && !skipped_seen) begin
            $display("ERROR: skipped line 10 of swath 2 was not put out blank");
            errors = errors + 1;
        end

        // One empty slot at the back-to-back swaths and one after the skip.
        // It is reported only when the swath before it had not ended.
        if (empty_count != (SKIP_LINES > 0 ? 2 : 1)) begin
            $display("ERROR: %0d empty slots", empty_count);
            errors = errors + 1;
        end
        for (i = 0; i < empty_count && i < EMPTY_MAX; i = i + 1) begin
            covered = 1'b0;
            for (r = 0; r < range_count; r = r + 1)
                if (empty_swath[i] == range_swath[r] &&
                    empty_line[i] >= range_first[r] && empty_line[i] <= range_last[r])
                    covered = 1'b1;
            if (covered == empty_ended[i]) begin
                $display("ERROR: empty slot swath %0d line %0d %s", empty_swath[i], empty_line[i],
                         covered ? "reported after the swath end" : "not reported inside the swath");
                errors = errors + 1;
            end
        end
        if (pushed_lines < 1) begin
            $display("ERROR: no blank line pushed after the swath");
            errors = errors + 1;
        end
        if (ring_lines < 40 || ring_errors != 0) begin
            $display("ERROR: ring port, %0d lines, %0d errors", ring_lines, ring_errors);
            errors = errors + 1;
        end

        if (errors != 0) begin
            $display("FAIL: %0d errors", errors);
            $fatal(1);
        end
        $display("PASS");
        $finish;
    end

    initial begin
        #(40.0e9);
        $display("FAIL: time-out");
        $fatal(1);
    end

endmodule
