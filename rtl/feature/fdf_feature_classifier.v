// ============================================================================
// fdf_feature_classifier.v  feature classes from moments, four multipliers
// ============================================================================
module fdf_feature_classifier (
    input  wire         pix_clk,
    input  wire         pix_rst,

    // Bar and serif limits of register sets 0 and 1
    input  wire [25:0]  limits_0,
    input  wire [25:0]  limits_1,

    // Batch taken from the queue
    input  wire         batch_start,
    input  wire [4:0]   batch_count,
    input  wire         entry_valid,
    input  wire [9:0]   entry_label,
    input  wire [5:0]   entry_generation,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [177:0] entry_body,
    /* verilator lint_on UNUSEDSIGNAL */

    // Results of the previous batch
    output wire         results_done,
    input  wire [4:0]   result_address,
    output wire [9:0]   result_label,
    output wire [5:0]   result_generation,
    output wire [2:0]   result_class,
    output wire         result_truncated
);

    // ========================================================================
    // Entry layout
    // ========================================================================
    localparam integer B_SETTAG = 0;
    localparam integer B_TRUNC  = 1;
    localparam integer B_STEP   = 2;
    localparam integer B_AREA   = 5;
    localparam integer B_LEFT   = 18;
    localparam integer B_RIGHT  = 28;
    localparam integer B_FIRST  = 38;
    localparam integer B_LAST   = 44;
    localparam integer B_SUMS   = 50;

    localparam integer L_BAR_WIDTH    = 0;
    localparam integer L_BAR_LENGTH   = 4;
    localparam integer L_SERIF_AREA   = 12;
    localparam integer L_SERIF_EXTENT = 20;

    // Stored entry
    localparam integer E_AREA  = 0;
    localparam integer E_SU    = 13;
    localparam integer E_SUU   = 36;
    localparam integer E_SV    = 68;
    localparam integer E_SVV   = 87;
    localparam integer E_SUV   = 112;
    localparam integer E_NAME  = 141;
    localparam integer ENTRY   = 157;

    localparam [2:0] CLASS_BAR       = 3'd1;
    localparam [2:0] CLASS_SERIF     = 3'd2;
    localparam [2:0] CLASS_JOG       = 3'd3;
    localparam [2:0] CLASS_MAIN      = 3'd4;
    localparam [2:0] CLASS_UNCERTAIN = 3'd7;

    // x operands
    localparam [2:0] X_AREA = 3'd0;
    localparam [2:0] X_SU   = 3'd1;
    localparam [2:0] X_SUU  = 3'd2;
    localparam [2:0] X_SV   = 3'd3;
    localparam [2:0] X_SVV  = 3'd4;
    localparam [2:0] X_SUV  = 3'd5;
    localparam [2:0] X_FILE = 3'd6;

    // y operands
    localparam [1:0] Y_AREA = 2'd0;
    localparam [1:0] Y_SU   = 2'd1;
    localparam [1:0] Y_SV   = 2'd2;
    localparam [1:0] Y_FILE = 2'd3;

    // x file words, at addresses 16 to 23
    localparam [2:0] XF_A2  = 3'd0;
    localparam [2:0] XF_P   = 3'd1;
    localparam [2:0] XF_Q   = 3'd2;
    localparam [2:0] XF_R   = 3'd3;
    localparam [2:0] XF_DPW = 3'd4;
    localparam [2:0] XF_DPL = 3'd5;
    localparam [2:0] XF_R12 = 3'd6;

    // y file words
    localparam [2:0] YF_12  = 3'd0;
    localparam [2:0] YF_WT0 = 3'd1;
    localparam [2:0] YF_WT1 = 3'd2;
    localparam [2:0] YF_LT0 = 3'd3;
    localparam [2:0] YF_LT1 = 3'd4;
    localparam [2:0] YF_DQW = 3'd5;
    localparam [2:0] YF_DQL = 3'd6;
    localparam [2:0] YF_R12 = 3'd7;

    // Chain results
    localparam [3:0] W_NONE = 4'd0;
    localparam [3:0] W_A2   = 4'd1;
    localparam [3:0] W_P    = 4'd2;
    localparam [3:0] W_Q    = 4'd3;
    localparam [3:0] W_R    = 4'd4;
    localparam [3:0] W_DPW  = 4'd5;
    localparam [3:0] W_DQW  = 4'd6;
    localparam [3:0] W_R12  = 4'd7;
    localparam [3:0] W_DPL  = 4'd8;
    localparam [3:0] W_DQL  = 4'd9;

    // Signs kept for the class
    localparam [2:0] C_NONE = 3'd0;
    localparam [2:0] C_AW   = 3'd1;
    localparam [2:0] C_AL   = 3'd2;
    localparam [2:0] C_DW   = 3'd3;
    localparam [2:0] C_DL   = 3'd4;

    // y limb of a row
    localparam [1:0] LIMB_0     = 2'd0;
    localparam [1:0] LIMB_1     = 2'd1;
    localparam [1:0] LIMB_2     = 2'd2;
    localparam [1:0] LIMB_SHORT = 2'd3;

    // A step is decoded in its own cycle and issued in the next. A chain's
    // result is written seven cycles after its last step and read by steps
    // from the seventh on.
    localparam [4:0] STEP_LAST = 5'd30;

    integer k;

    // ========================================================================
    // Entries and results
    // ========================================================================
    // The sums and the name are written as they arrive. The serif test needs
    // only the register set of the entry, so it is made from registered
    // fields over the two cycles after arrival, and only its outcome is kept
    // with the flags. The flags are written two cycles after the entry, the
    // cycle before a start at the earliest reads them.
    reg  [ENTRY-1:0] entries [0:15];
    reg  [3:0]       entry_flags [0:15];
    reg  [19:0]      results [0:31];
    reg  [4:0]       received;
    reg  [4:0]       arrived;
    reg  [4:0]       started;
    reg  [4:0]       decided;
    reg  [4:0]       expected;
    reg              bank;

    always @(posedge pix_clk)
        if (entry_valid)
            entries[received[3:0]] <= {entry_label, entry_generation, entry_body[177:B_SUMS],
                                       entry_body[B_AREA +: 13]};

    reg         arrival_valid;
    reg  [3:0]  arrival_index;
    reg         arrival_set, arrival_truncated, arrival_step;
    reg  [12:0] arrival_area;
    reg  [9:0]  arrival_left, arrival_right;
    reg  [5:0]  arrival_first, arrival_last;

    always @(posedge pix_clk) begin
        if (pix_rst)
            arrival_valid <= 1'b0;
        else
            arrival_valid <= entry_valid;
        arrival_index     <= received[3:0];
        arrival_set       <= entry_body[B_SETTAG];
        arrival_truncated <= entry_body[B_TRUNC];
        arrival_step      <= entry_body[B_STEP];
        arrival_area      <= entry_body[B_AREA +: 13];
        arrival_left      <= entry_body[B_LEFT +: 10];
        arrival_right     <= entry_body[B_RIGHT +: 10];
        arrival_first     <= entry_body[B_FIRST +: 6];
        arrival_last      <= entry_body[B_LAST +: 6];
    end

    wire [7:0] serif_area     = arrival_set ? limits_1[L_SERIF_AREA +: 8] : limits_0[L_SERIF_AREA +: 8];
    wire [5:0] serif_extent   = arrival_set ? limits_1[L_SERIF_EXTENT +: 6] : limits_0[L_SERIF_EXTENT +: 6];
    wire [9:0] arrival_width  = arrival_right - arrival_left + 10'd1;
    wire [6:0] arrival_height = {1'b0, arrival_last - arrival_first} + 7'd1;

    reg        tested_valid;
    reg  [3:0] tested_index;
    reg        tested_set, tested_truncated, tested_step;
    reg        tested_area, tested_width, tested_height;

    always @(posedge pix_clk) begin
        if (pix_rst)
            tested_valid <= 1'b0;
        else
            tested_valid <= arrival_valid;
        tested_index     <= arrival_index;
        tested_set       <= arrival_set;
        tested_truncated <= arrival_truncated;
        tested_step      <= arrival_step;
        tested_area      <= arrival_area <= {5'd0, serif_area};
        tested_width     <= arrival_width <= {4'd0, serif_extent};
        tested_height    <= arrival_height <= {1'b0, serif_extent};
    end

    wire tested_serif = tested_area && tested_width && tested_height;

    always @(posedge pix_clk)
        if (tested_valid)
            entry_flags[tested_index] <= {tested_serif, tested_step, tested_truncated, tested_set};

    assign {result_label, result_generation, result_class, result_truncated} = results[result_address];
    assign results_done = decided == expected;

    // ========================================================================
    // Sequencer
    // ========================================================================
    // The next feature may start in the cycle after STEP_LAST, while the
    // last products of the current one are still in the pipeline.
    reg        issuing;
    reg  [4:0] step;
    reg        step_last;
    reg  [3:0] current;
    reg        limits_ready;
    reg  [2:0] limit_step;

    wire next_free   = !issuing || step_last;
    wire start_ready = next_free && started < arrived && limits_ready && !batch_start;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            received     <= 5'd0;
            arrived      <= 5'd0;
            started      <= 5'd0;
            expected     <= 5'd0;
            bank         <= 1'b0;
            issuing      <= 1'b0;
            step         <= 5'd0;
            step_last    <= 1'b0;
            current      <= 4'd0;
            limits_ready <= 1'b0;
            limit_step   <= 3'd0;
        end else if (batch_start) begin
            received     <= 5'd0;
            arrived      <= 5'd0;
            started      <= 5'd0;
            expected     <= batch_count;
            bank         <= !bank;
            issuing      <= 1'b0;
            step_last    <= 1'b0;
            limits_ready <= 1'b0;
            limit_step   <= 3'd0;
        end else begin
            if (entry_valid)
                received <= received + 5'd1;
            if (arrival_valid)
                arrived <= arrived + 5'd1;

            // Limit terms of both register sets and the constant 12
            if (!limits_ready) begin
                limit_step <= limit_step + 3'd1;
                if (limit_step == 3'd5)
                    limits_ready <= 1'b1;
            end

            if (start_ready) begin
                issuing   <= 1'b1;
                step      <= 5'd0;
                step_last <= 1'b0;
                current   <= started[3:0];
                started   <= started + 5'd1;
            end else if (issuing) begin
                step      <= step + 5'd1;
                step_last <= step == STEP_LAST - 5'd1;
                if (step == STEP_LAST)
                    issuing <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Issuing feature
    // ========================================================================
    wire [ENTRY-1:0] entry_now = entries[current];

    reg  [9:0] f_label;
    reg  [5:0] f_generation;
    reg        f_truncated, f_step, f_set, f_serif;

    always @(posedge pix_clk)
        if (issuing && step == 5'd0) begin
            {f_label, f_generation}               <= entry_now[ENTRY-1:E_NAME];
            {f_serif, f_step, f_truncated, f_set} <= entry_flags[current];
        end

`ifndef SYNTHESIS
    // Every start reads flags written since the entry's index was last read
    reg [15:0] flags_fresh;

    always @(posedge pix_clk)
        if (pix_rst)
            flags_fresh <= 16'd0;
        else begin
            if (issuing && step == 5'd0) begin
                if (!flags_fresh[current])
                    $error("fdf_feature_classifier: entry %0d started before its flags were written", current);
                flags_fresh[current] <= 1'b0;
            end
            if (tested_valid)
                flags_fresh[tested_index] <= 1'b1;
        end
`endif

    // ========================================================================
    // Limit terms
    // ========================================================================
    // W W - 1 and L L - 1 are formed as (V - 1)(V + 1) on the third
    // multiplier, which is idle while the terms are loaded. A limit of 0
    // gives -1.
    reg  [7:0] limit_value;

    always @(*)
        case (limit_step[1:0])
            2'd0:    limit_value = limits_0[L_BAR_LENGTH +: 8];
            2'd1:    limit_value = limits_1[L_BAR_LENGTH +: 8];
            2'd2:    limit_value = {4'd0, limits_0[L_BAR_WIDTH +: 4]};
            default: limit_value = {4'd0, limits_1[L_BAR_WIDTH +: 4]};
        endcase

    wire        limit_load  = !limits_ready && !limit_step[2];
    wire [8:0]  limit_below = {1'b0, limit_value} - 9'd1;
    wire [8:0]  limit_above = {1'b0, limit_value} + 9'd1;

    // ========================================================================
    // Steps
    // ========================================================================
    // With P = A Suu - Su Su, Q = A Svv - Sv Sv and R = A Suv - Su Sv, the
    // tests need a = 12 P - A A (W W - 1), b = 12 Q - A A (W W - 1),
    // r = 12 R and the sign of a b - r r, and the same with L. When
    // a b - r r is positive, a and b have the same sign, so the sign of a
    // stands in for the sign of the trace. The central moments do not
    // depend on the base row of v, so stored sums are used as they are.
    //
    // A block step multiplies two values of up to 34 bits in one cycle. A
    // row step multiplies a value of up to 52 bits by one limb, and
    // the rows of a product go from the low limb up, the accumulator moving
    // down 17 bits before each new limb.
    reg        issue;
    reg  [2:0] issue_x_source, issue_x_at;
    reg  [1:0] issue_y_source;
    reg  [2:0] issue_y_at;
    reg        issue_block;
    reg  [1:0] issue_limb;
    reg        issue_negative, issue_first, issue_shift;
    reg  [3:0] issue_write;
    reg  [2:0] issue_capture;

    wire [2:0] width_term  = f_set ? YF_WT1 : YF_WT0;
    wire [2:0] length_term = f_set ? YF_LT1 : YF_LT0;

    task block(input [2:0] x_source, input [1:0] y_source, input negative, input first, input [3:0] write);
        begin
            issue          = 1'b1;
            issue_x_source = x_source;
            issue_y_source = y_source;
            issue_block    = 1'b1;
            issue_negative = negative;
            issue_first    = first;
            issue_write    = write;
        end
    endtask

    task row(input [2:0] x_word, input [2:0] y_word, input [1:0] limb, input negative, input first,
             input shift, input [3:0] write, input [2:0] capture);
        begin
            issue          = 1'b1;
            issue_x_source = X_FILE;
            issue_x_at     = x_word;
            issue_y_source = Y_FILE;
            issue_y_at     = y_word;
            issue_limb     = limb;
            issue_negative = negative;
            issue_first    = first;
            issue_shift    = shift;
            issue_write    = write;
            issue_capture  = capture;
        end
    endtask

    always @(*) begin
        issue          = 1'b0;
        issue_x_source = X_FILE;
        issue_x_at     = XF_A2;
        issue_y_source = Y_FILE;
        issue_y_at     = YF_12;
        issue_block    = 1'b0;
        issue_limb     = LIMB_0;
        issue_negative = 1'b0;
        issue_first    = 1'b1;
        issue_shift    = 1'b0;
        issue_write    = W_NONE;
        issue_capture  = C_NONE;
        if (issuing)
            case (step)
                // Moments
                5'd0:  block(X_AREA, Y_AREA, 1'b0, 1'b1, W_A2);
                5'd1:  block(X_SUU,  Y_AREA, 1'b0, 1'b1, W_NONE);
                5'd2:  block(X_SU,   Y_SU,   1'b1, 1'b0, W_P);
                5'd3:  block(X_SVV,  Y_AREA, 1'b0, 1'b1, W_NONE);
                5'd4:  block(X_SV,   Y_SV,   1'b1, 1'b0, W_Q);
                5'd5:  block(X_SUV,  Y_AREA, 1'b0, 1'b1, W_NONE);
                5'd6:  block(X_SU,   Y_SV,   1'b1, 1'b0, W_R);

                // Diagonals less the limit terms, and r
                5'd9:  row(XF_P,   YF_12,       LIMB_SHORT, 1'b0, 1'b1, 1'b0, W_NONE, C_NONE);
                5'd10: row(XF_A2,  width_term,  LIMB_SHORT, 1'b1, 1'b0, 1'b0, W_DPW,  C_AW);
                5'd11: row(XF_Q,   YF_12,       LIMB_SHORT, 1'b0, 1'b1, 1'b0, W_NONE, C_NONE);
                5'd12: row(XF_A2,  width_term,  LIMB_SHORT, 1'b1, 1'b0, 1'b0, W_DQW,  C_NONE);
                5'd13: row(XF_R,   YF_12,       LIMB_SHORT, 1'b0, 1'b1, 1'b0, W_R12,  C_NONE);
                5'd14: row(XF_P,   YF_12,       LIMB_SHORT, 1'b0, 1'b1, 1'b0, W_NONE, C_NONE);
                5'd15: row(XF_A2,  length_term, LIMB_SHORT, 1'b1, 1'b0, 1'b0, W_DPL,  C_AL);
                5'd16: row(XF_Q,   YF_12,       LIMB_SHORT, 1'b0, 1'b1, 1'b0, W_NONE, C_NONE);
                5'd17: row(XF_A2,  length_term, LIMB_SHORT, 1'b1, 1'b0, 1'b0, W_DQL,  C_NONE);

                // Determinant with W
                5'd19: row(XF_DPW, YF_DQW, LIMB_0, 1'b0, 1'b1, 1'b0, W_NONE, C_NONE);
                5'd20: row(XF_R12, YF_R12, LIMB_0, 1'b1, 1'b0, 1'b0, W_NONE, C_NONE);
                5'd21: row(XF_DPW, YF_DQW, LIMB_1, 1'b0, 1'b0, 1'b1, W_NONE, C_NONE);
                5'd22: row(XF_R12, YF_R12, LIMB_1, 1'b1, 1'b0, 1'b0, W_NONE, C_NONE);
                5'd23: row(XF_DPW, YF_DQW, LIMB_2, 1'b0, 1'b0, 1'b1, W_NONE, C_NONE);
                5'd24: row(XF_R12, YF_R12, LIMB_2, 1'b1, 1'b0, 1'b0, W_NONE, C_DW);

                // Determinant with L
                5'd25: row(XF_DPL, YF_DQL, LIMB_0, 1'b0, 1'b1, 1'b0, W_NONE, C_NONE);
                5'd26: row(XF_R12, YF_R12, LIMB_0, 1'b1, 1'b0, 1'b0, W_NONE, C_NONE);
                5'd27: row(XF_DPL, YF_DQL, LIMB_1, 1'b0, 1'b0, 1'b1, W_NONE, C_NONE);
                5'd28: row(XF_R12, YF_R12, LIMB_1, 1'b1, 1'b0, 1'b0, W_NONE, C_NONE);
                5'd29: row(XF_DPL, YF_DQL, LIMB_2, 1'b0, 1'b0, 1'b1, W_NONE, C_NONE);
                5'd30: row(XF_R12, YF_R12, LIMB_2, 1'b1, 1'b0, 1'b0, W_NONE, C_DL);
                default: ;
            endcase
    end

    // Decoded step, issued in the next cycle
    reg        issue_q;
    reg  [2:0] issue_x_source_q, issue_x_at_q;
    reg  [1:0] issue_y_source_q;
    reg  [2:0] issue_y_at_q;
    reg        issue_block_q;
    reg  [1:0] issue_limb_q;
    reg        issue_negative_q, issue_first_q, issue_shift_q;
    reg  [3:0] issue_write_q;
    reg  [2:0] issue_capture_q;

    always @(posedge pix_clk) begin
        if (pix_rst)
            issue_q <= 1'b0;
        else
            issue_q <= issue;
        issue_x_source_q <= issue_x_source;
        issue_x_at_q     <= issue_x_at;
        issue_y_source_q <= issue_y_source;
        issue_y_at_q     <= issue_y_at;
        issue_block_q    <= issue_block;
        issue_limb_q     <= issue_limb;
        issue_negative_q <= issue_negative;
        issue_first_q    <= issue_first;
        issue_shift_q    <= issue_shift;
        issue_write_q    <= issue_write;
        issue_capture_q  <= issue_capture;
    end

    // ========================================================================
    // Pipeline
    // ========================================================================
    localparam integer STAGES = 6;

    reg        t_valid    [1:STAGES];
    reg        t_negative [1:STAGES-1];
    reg        t_first    [1:STAGES-1];
    reg        t_shift    [1:STAGES-1];
    reg  [3:0] t_write    [1:STAGES];
    reg  [2:0] t_capture  [1:STAGES];
    reg        t_block;
    reg  [1:0] t_limb;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            for (k = 1; k <= STAGES; k = k + 1)
                t_valid[k] <= 1'b0;
        end else begin
            t_valid[1] <= issue_q;
            for (k = 2; k <= STAGES; k = k + 1)
                t_valid[k] <= t_valid[k-1];
        end
        t_block       <= issue_block_q;
        t_limb        <= issue_limb_q;
        t_negative[1] <= issue_negative_q;
        t_first[1]    <= issue_first_q;
        t_shift[1]    <= issue_shift_q;
        t_write[1]    <= issue_write_q;
        t_capture[1]  <= issue_capture_q;
        for (k = 2; k < STAGES; k = k + 1) begin
            t_negative[k] <= t_negative[k-1];
            t_first[k]    <= t_first[k-1];
            t_shift[k]    <= t_shift[k-1];
        end
        for (k = 2; k <= STAGES; k = k + 1) begin
            t_write[k]   <= t_write[k-1];
            t_capture[k] <= t_capture[k-1];
        end
    end

    // ------------------------------------------------------------------------
    // Value files
    // ------------------------------------------------------------------------
    // Values are signed and 52 bits wide, in limbs of 17, 17 and 18 bits.
    // The x words sit at addresses 16 to 23 because the smoke testbench
    // reads P, Q and R at 17 to 19. Synthesis keeps only those 16 words.
    reg  [51:0] file_x [0:31];
    reg  [51:0] file_y [0:7];
    reg         x_we, y_we;
    reg  [2:0]  x_at, y_at;
    reg  [51:0] file_data;

    reg  signed [35:0] product_value [0:3];
    reg  signed [71:0] running;

    // File writes: limit terms after a batch start, then chain results
    always @(*) begin
        x_we      = 1'b0;
        y_we      = 1'b0;
        x_at      = XF_A2;
        y_at      = YF_12;
        file_data = running[51:0];
        if (!limits_ready) begin
            file_data = {{16{product_value[2][35]}}, product_value[2]};
            y_we      = 1'b1;
            case (limit_step)
                3'd0: begin y_at = YF_12; file_data = 52'd12; end
                3'd2: y_at = YF_LT0;
                3'd3: y_at = YF_LT1;
                3'd4: y_at = YF_WT0;
                3'd5: y_at = YF_WT1;
                default: y_we = 1'b0;
            endcase
        end else if (t_valid[6])
            case (t_write[6])
                W_A2:    begin x_we = 1'b1; x_at = XF_A2; end
                W_P:     begin x_we = 1'b1; x_at = XF_P; end
                W_Q:     begin x_we = 1'b1; x_at = XF_Q; end
                W_R:     begin x_we = 1'b1; x_at = XF_R; end
                W_DPW:   begin x_we = 1'b1; x_at = XF_DPW; end
                W_DPL:   begin x_we = 1'b1; x_at = XF_DPL; end
                W_DQW:   begin y_we = 1'b1; y_at = YF_DQW; end
                W_DQL:   begin y_we = 1'b1; y_at = YF_DQL; end
                W_R12:   begin x_we = 1'b1; x_at = XF_R12; y_we = 1'b1; y_at = YF_R12; end
                default: ;
            endcase
    end

    always @(posedge pix_clk) begin
        if (x_we)
            file_x[{2'b10, x_at}] <= file_data;
        if (y_we)
            file_y[y_at] <= file_data;
    end

    // ------------------------------------------------------------------------
    // Stage 1, operands
    // ------------------------------------------------------------------------
    wire [12:0] e_area = entry_now[E_AREA +: 13];
    wire [22:0] e_su   = entry_now[E_SU +: 23];
    wire [31:0] e_suu  = entry_now[E_SUU +: 32];
    wire [18:0] e_sv   = entry_now[E_SV +: 19];
    wire [24:0] e_svv  = entry_now[E_SVV +: 25];
    wire [28:0] e_suv  = entry_now[E_SUV +: 29];

    reg  [51:0] value_x, value_y;

    always @(posedge pix_clk) begin
        case (issue_x_source_q)
            X_AREA:  value_x <= {39'd0, e_area};
            X_SU:    value_x <= {29'd0, e_su};
            X_SUU:   value_x <= {20'd0, e_suu};
            X_SV:    value_x <= {33'd0, e_sv};
            X_SVV:   value_x <= {27'd0, e_svv};
            X_SUV:   value_x <= {23'd0, e_suv};
            default: value_x <= file_x[{2'b10, issue_x_at_q}];
        endcase
        case (issue_y_source_q)
            Y_AREA:  value_y <= {39'd0, e_area};
            Y_SU:    value_y <= {29'd0, e_su};
            Y_SV:    value_y <= {33'd0, e_sv};
            default: value_y <= file_y[issue_y_at_q];
        endcase
    end

    // ------------------------------------------------------------------------
    // Stage 2, limbs
    // ------------------------------------------------------------------------
    // Limbs 0 and 1 are zero-extended and limb 2 carries the sign, so every
    // limb product fits a signed 18 x 18 multiplier. A short limb is the low
    // 18 bits of a small signed value (12 or a limit term).
    //
    // Block: m0 = x0 y0, m1 = x1 y0, m2 = x0 y1, m3 = x1 y1
    // Row:   m0 = x0 y,  m1 = x1 y,  m2 = 0,     m3 = x2 y
    // so m0 has weight 1, m1 and m2 2^17, m3 2^34 in both.
    wire [17:0] x_limb_0 = {1'b0, value_x[16:0]};
    wire [17:0] x_limb_1 = {1'b0, value_x[33:17]};
    wire [17:0] x_limb_2 = value_x[51:34];
    wire [17:0] y_limb_1 = {1'b0, value_y[33:17]};

    reg  [17:0] y_pick;

    always @(*)
        case (t_limb)
            LIMB_0:  y_pick = {1'b0, value_y[16:0]};
            LIMB_1:  y_pick = y_limb_1;
            LIMB_2:  y_pick = value_y[51:34];
            default: y_pick = value_y[17:0];
        endcase

    reg  [17:0] mul_a [0:3];
    reg  [17:0] mul_b [0:3];

    always @(posedge pix_clk) begin
        mul_a[0] <= x_limb_0;
        mul_b[0] <= y_pick;
        mul_a[1] <= x_limb_1;
        mul_b[1] <= y_pick;
        mul_a[2] <= limit_load ? {{9{limit_below[8]}}, limit_below} : x_limb_0;
        mul_b[2] <= limit_load ? {9'd0, limit_above} : t_block ? y_limb_1 : 18'd0;
        mul_a[3] <= t_block ? x_limb_1 : x_limb_2;
        mul_b[3] <= t_block ? y_limb_1 : y_pick;
    end

    // ------------------------------------------------------------------------
    // Stage 3, the four MULT18X18D
    // ------------------------------------------------------------------------
    always @(posedge pix_clk)
        for (k = 0; k < 4; k = k + 1)
            product_value[k] <= $signed(mul_a[k]) * $signed(mul_b[k]);

    // ------------------------------------------------------------------------
    // Stages 4 and 5, the row or block value
    // ------------------------------------------------------------------------
    wire signed [36:0] high_sum = $signed({product_value[3][35], product_value[3]}) +
                                  $signed({{35{product_value[0][35]}}, product_value[0][35:34]});
    wire signed [36:0] middle_sum = $signed({product_value[1][35], product_value[1]}) +
                                    $signed({product_value[2][35], product_value[2]});

    reg  [70:0] part_outer;
    reg  [36:0] part_middle;
    reg  [71:0] placed;

    wire signed [54:0] placed_high = $signed({part_outer[70], part_outer[70:17]}) +
                                     $signed({{18{part_middle[36]}}, part_middle});

    always @(posedge pix_clk) begin
        part_outer  <= {high_sum, product_value[0][33:0]};
        part_middle <= middle_sum;
        placed      <= {placed_high, part_outer[16:0]};
    end

    // ------------------------------------------------------------------------
    // Stage 6, accumulate
    // ------------------------------------------------------------------------
    // A subtraction inverts the addend and carries one in. Limb bits that
    // leave on a shift only matter for a zero result, so they are ORed into
    // a sticky bit.
    reg                sticky;
    wire signed [71:0] base_value = t_first[5] ? 72'sd0 : t_shift[5] ? running >>> 17 : running;
    wire        [71:0] addend     = placed ^ {72{t_negative[5]}};

    always @(posedge pix_clk)
        if (t_valid[5]) begin
            running <= base_value + $signed(addend) + $signed({71'd0, t_negative[5]});
            sticky  <= !t_first[5] && (sticky || (t_shift[5] && running[16:0] != 17'd0));
        end

    // ------------------------------------------------------------------------
    // Stage 7, signs
    // ------------------------------------------------------------------------
    wire running_positive = !running[71] && (running != 72'sd0 || sticky);

    reg  a_w_positive, a_l_negative, det_w_positive, det_l_positive;
    reg  decide;

    always @(posedge pix_clk) begin
        if (t_valid[6])
            case (t_capture[6])
                C_AW:    a_w_positive   <= running_positive;
                C_AL:    a_l_negative   <= running[71];
                C_DW:    det_w_positive <= running_positive;
                C_DL:    det_l_positive <= running_positive;
                default: ;
            endcase
        if (pix_rst)
            decide <= 1'b0;
        else
            decide <= t_valid[6] && t_capture[6] == C_DL;
    end

    // ========================================================================
    // Class
    // ========================================================================
    // The next feature may have started issuing, so the deciding feature's
    // name and flags are kept from its last issue
    reg  [9:0] d_label;
    reg  [5:0] d_generation;
    reg        d_truncated, d_step, d_serif;
    reg  [3:0] d_index;

    always @(posedge pix_clk)
        if (issuing && step == STEP_LAST) begin
            d_label      <= f_label;
            d_generation <= f_generation;
            d_truncated  <= f_truncated;
            d_step       <= f_step;
            d_serif      <= f_serif;
            d_index      <= current;
        end

    wire thin        = !(a_w_positive && det_w_positive);
    wire long_enough = !(a_l_negative && det_l_positive);

    reg [2:0] code;

    always @(*) begin
        if (d_step)
            code = CLASS_JOG;
        else if (d_truncated)
            code = !long_enough ? CLASS_UNCERTAIN : thin ? CLASS_BAR : CLASS_MAIN;
        else if (thin && long_enough)
            code = CLASS_BAR;
        else if (d_serif)
            code = CLASS_SERIF;
        else
            code = CLASS_MAIN;
    end

    always @(posedge pix_clk) begin
        if (decide)
            results[{bank, d_index}] <= {d_label, d_generation, code, d_truncated};
        if (pix_rst || batch_start)
            decided <= 5'd0;
        else if (decide)
            decided <= decided + 5'd1;
    end

endmodule
