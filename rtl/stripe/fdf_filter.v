// ============================================================================
// fdf_filter.v  difference, 5x5 filter and candidate threshold
// ============================================================================
module fdf_filter (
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

    // Filter stream
    output reg          filter_valid,
    output reg          filter_first,
    output reg          filter_last,
    output reg  [9:0]   filter_column,
    output reg  [9:0]   filter_f,
    output reg          filter_candidate,
    output wire         filter_row,
    output wire [31:0]  filter_line,
    output wire [15:0]  filter_swath,
    output wire         filter_inspected,
    output wire [3:0]   filter_segment
);

    localparam [9:0] COLUMN_LAST  = 10'd543;
    localparam [9:0] WINDOW_FIRST = 10'd18;
    localparam [9:0] WINDOW_LAST  = 10'd529;
    localparam [9:0] CORE_FIRST   = 10'd16;
    localparam integer DEPTH      = 8;

    integer age, depth, row, tap, pair;

    // ========================================================================
    // Slot tags
    // ========================================================================
    wire       slot_start;
    wire       slot_row;
    wire [3:0] slot_segment;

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
        .set_hold           (1'b0),
        .slot_start         (slot_start),
        .slot_row           (slot_row),
        .slot_first         (),
        .slot_segment       (slot_segment),
        .slot_new_set       ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Index 0 is the slot being taken, index 2 the centre of the window
    reg  [4:0]  row_tag;
    reg  [3:0]  segment_tag [0:4];
    reg  [31:0] line_tag    [0:2];
    reg  [15:0] swath_tag   [0:2];
    reg  [2:0]  inspected_tag;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            row_tag       <= 5'd0;
            inspected_tag <= 3'd0;
            for (age = 0; age < 5; age = age + 1)
                segment_tag[age] <= 4'd0;
        end else if (slot_start) begin
            row_tag        <= {row_tag[3:0], slot_row};
            inspected_tag  <= {inspected_tag[1:0], stripe_inspected && slot_row};
            segment_tag[0] <= slot_segment;
            for (age = 1; age < 5; age = age + 1)
                segment_tag[age] <= segment_tag[age-1];
        end
    end

    always @(posedge pix_clk) begin
        if (slot_start) begin
            line_tag[0]  <= stripe_line;
            swath_tag[0] <= stripe_swath;
            for (depth = 1; depth < 3; depth = depth + 1) begin
                line_tag[depth]  <= line_tag[depth-1];
                swath_tag[depth] <= swath_tag[depth-1];
            end
        end
    end

    assign filter_row       = row_tag[2];
    assign filter_line      = line_tag[2];
    assign filter_swath     = swath_tag[2];
    assign filter_inspected = inspected_tag[2];
    assign filter_segment   = segment_tag[2];

    // Rows outside the centre's segment fall back towards the centre
    reg same_4, same_3, same_1, same_0;

    always @(posedge pix_clk) begin
        same_4 <= row_tag[4] && segment_tag[4] == segment_tag[2];
        same_3 <= row_tag[3] && segment_tag[3] == segment_tag[2];
        same_1 <= row_tag[1] && segment_tag[1] == segment_tag[2];
        same_0 <= row_tag[0] && segment_tag[0] == segment_tag[2];
    end

    // ========================================================================
    // Registers in force
    // ========================================================================
    // The live copy switches in the first cycle of a swath start line, while
    // the window centre is still two slots back. Both older slots' values are
    // kept so that every row is filtered with the values of its own segment.
    reg [199:0] weight_held,    weight_centre;
    reg [3:0]   shift_held,     shift_centre;
    reg [9:0]   threshold_held, threshold_centre;

    always @(posedge pix_clk) begin
        if (stripe_valid && stripe_first) begin
            weight_held      <= filter_weight;
            shift_held       <= filter_shift;
            threshold_held   <= candidate_threshold;
            weight_centre    <= weight_held;
            shift_centre     <= shift_held;
            threshold_centre <= threshold_held;
        end
    end

    // ========================================================================
    // Difference
    // ========================================================================
    reg        in_line;
    reg  [9:0] column_next;

    wire       accept = stripe_valid && (stripe_first || in_line);
    wire [9:0] column = stripe_first ? 10'd0 : column_next;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            in_line     <= 1'b0;
            column_next <= 10'd0;
        end else if (accept) begin
            in_line     <= column != COLUMN_LAST;
            column_next <= column + 10'd1;
        end
    end

    wire       difference_on = stripe_inspected && !stripe_pushed;
    wire [7:0] magnitude     = stripe_scan >= stripe_ref ? stripe_scan - stripe_ref
                                                         : stripe_ref - stripe_scan;

    reg        valid_1, valid_2;
    reg  [9:0] column_1, column_2;
    reg  [7:0] difference_1, difference_2;
    reg        window_1, first_1, last_1;
    reg        window_2, first_2, last_2;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
        end else begin
            valid_1 <= accept;
            valid_2 <= valid_1;
        end
        column_1     <= column;
        difference_1 <= difference_on ? magnitude : 8'd0;
        window_1     <= column >= WINDOW_FIRST && column <= WINDOW_LAST;
        first_1      <= column == WINDOW_FIRST;
        last_1       <= column == WINDOW_LAST;
        column_2     <= column_1;
        difference_2 <= difference_1;
        window_2     <= window_1;
        first_2      <= first_1;
        last_2       <= last_1;
    end

    // ========================================================================
    // Line buffer
    // ========================================================================
    // Word c holds d of column c for slots t-1 (bits 7:0) to t-4 (31:24).
    // The read data is registered once more in the fabric because the EBR
    // output alone takes 5 ns. Reads run two columns ahead of the write, so
    // a read never meets a write of the same address and no collision logic
    // is needed.
    (* no_rw_check *)
    reg [31:0] older_rows [0:543];
    reg [31:0] older_1, older_2;

    always @(posedge pix_clk) begin
        if (accept)
            older_1 <= older_rows[column];
        if (valid_2)
            older_rows[column_2] <= {older_2[23:0], difference_2};
        older_2 <= older_1;
    end

    // ========================================================================
    // Window
    // ========================================================================
    wire [7:0] at_0 = difference_2;
    wire [7:0] at_1 = older_2[7:0];
    wire [7:0] at_2 = older_2[15:8];
    wire [7:0] at_3 = older_2[23:16];
    wire [7:0] at_4 = older_2[31:24];

    wire [7:0] entering [0:4];

    assign entering[0] = same_4 ? at_4 : same_3 ? at_3 : at_2;
    assign entering[1] = same_3 ? at_3 : at_2;
    assign entering[2] = at_2;
    assign entering[3] = same_1 ? at_1 : at_2;
    assign entering[4] = same_0 ? at_0 : same_1 ? at_1 : at_2;

    // window[5i + j], row i = 0 oldest, column j = 4 newest
    reg [7:0] window [0:24];
    reg       valid_3, first_3, last_3;

    always @(posedge pix_clk) begin
        if (valid_2) begin
            for (row = 0; row < 5; row = row + 1) begin
                window[5*row]     <= window[5*row + 1];
                window[5*row + 1] <= window[5*row + 2];
                window[5*row + 2] <= window[5*row + 3];
                window[5*row + 3] <= window[5*row + 4];
                window[5*row + 4] <= entering[row];
            end
        end
    end

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            valid_3 <= 1'b0;
            first_3 <= 1'b0;
            last_3  <= 1'b0;
        end else begin
            valid_3 <= valid_2 && window_2;
            first_3 <= valid_2 && first_2;
            last_3  <= valid_2 && last_2;
        end
    end

    // ========================================================================
    // Products
    // ========================================================================
    reg signed [16:0] product [0:24];

    always @(posedge pix_clk) begin
        for (tap = 0; tap < 25; tap = tap + 1)
            product[tap] <= $signed(weight_centre[8*tap +: 8]) * $signed({1'b0, window[tap]});
    end

    // ========================================================================
    // Adder tree
    // ========================================================================
    reg signed [17:0] sum_1 [0:12];
    reg signed [18:0] sum_2 [0:6];
    reg signed [19:0] sum_3 [0:3];
    reg signed [20:0] sum_4 [0:1];
    reg signed [21:0] sum_5;

    always @(posedge pix_clk) begin
        for (pair = 0; pair < 12; pair = pair + 1)
            sum_1[pair] <= {product[2*pair][16], product[2*pair]} + {product[2*pair+1][16], product[2*pair+1]};
        sum_1[12] <= {product[24][16], product[24]};

        for (pair = 0; pair < 6; pair = pair + 1)
            sum_2[pair] <= {sum_1[2*pair][17], sum_1[2*pair]} + {sum_1[2*pair+1][17], sum_1[2*pair+1]};
        sum_2[6] <= {sum_1[12][17], sum_1[12]};

        for (pair = 0; pair < 3; pair = pair + 1)
            sum_3[pair] <= {sum_2[2*pair][18], sum_2[2*pair]} + {sum_2[2*pair+1][18], sum_2[2*pair+1]};
        sum_3[3] <= {sum_2[6][18], sum_2[6]};

        for (pair = 0; pair < 2; pair = pair + 1)
            sum_4[pair] <= {sum_3[2*pair][19], sum_3[2*pair]} + {sum_3[2*pair+1][19], sum_3[2*pair+1]};

        sum_5 <= {sum_4[0][20], sum_4[0]} + {sum_4[1][20], sum_4[1]};
    end

    // ========================================================================
    // Shift, clip and saturate
    // ========================================================================
    reg signed [21:0] shifted;
    reg        [9:0]  f_value;

    always @(posedge pix_clk) begin
        shifted <= sum_5 >>> shift_centre;
        f_value <= shifted[21] ? 10'd0 : (|shifted[20:10]) ? 10'd1023 : shifted[9:0];
    end

    // Flags from the window to f_value
    reg [DEPTH-1:0] valid_pipe, first_pipe, last_pipe;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            valid_pipe <= {DEPTH{1'b0}};
            first_pipe <= {DEPTH{1'b0}};
            last_pipe  <= {DEPTH{1'b0}};
        end else begin
            valid_pipe <= {valid_pipe[DEPTH-2:0], valid_3};
            first_pipe <= {first_pipe[DEPTH-2:0], first_3};
            last_pipe  <= {last_pipe[DEPTH-2:0], last_3};
        end
    end

    // ========================================================================
    // Output
    // ========================================================================
    wire out_valid = valid_pipe[DEPTH-1];
    wire out_first = first_pipe[DEPTH-1];

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            filter_valid     <= 1'b0;
            filter_first     <= 1'b0;
            filter_last      <= 1'b0;
            filter_column    <= CORE_FIRST;
            filter_f         <= 10'd0;
            filter_candidate <= 1'b0;
        end else begin
            filter_valid     <= out_valid;
            filter_first     <= out_first;
            filter_last      <= last_pipe[DEPTH-1];
            filter_f         <= row_tag[2] ? f_value : 10'd0;
            filter_candidate <= out_valid && inspected_tag[2] && f_value >= threshold_centre;
            if (out_valid)
                filter_column <= out_first ? CORE_FIRST : filter_column + 10'd1;
        end
    end

endmodule
