// ============================================================================
// fdf_blob_near.v  candidate delay, feature association and blob pixels
// ============================================================================
module fdf_blob_near (
    input  wire         pix_clk,
    input  wire         pix_rst,

    // Candidate delay writes from the filter
    input  wire         delay_write,
    input  wire [12:0]  delay_address,
    input  wire [9:0]   delay_value,

    // Feature row, one column per cycle from start
    input  wire         start,
    input  wire [15:0]  column_label,

    // Row context, stable from start to the end of the row
    input  wire         track_on,
    input  wire [3:0]   track_margin,
    input  wire         track_clear,
    input  wire         candidate_due,
    input  wire [3:0]   candidate_row,
    input  wire [3:0]   candidate_margin,
    input  wire         candidate_boundary,
    input  wire         candidate_set,
    input  wire [15:0]  candidate_line,
    input  wire         candidate_all,

    // Pixels to the blob labeler
    output reg          pixel_valid,
    output reg          pixel_first,
    output reg          pixel_set,
    output reg  [136:0] pixel_stat,

    output reg          event_candidate
);

    localparam [9:0] LAST_STEP   = 10'd556;
    localparam [9:0] COLUMN_LAST = 10'd543;
    localparam [9:0] CORE_FIRST  = 10'd16;
    localparam [9:0] CORE_LAST   = 10'd527;
    localparam [4:0] AGE_NEVER   = 5'd31;

    function [4:0] older(input [4:0] age);
        older = age == AGE_NEVER ? AGE_NEVER : age + 5'd1;
    endfunction

    // ========================================================================
    // Step counter
    // ========================================================================
    reg  [9:0] step_count;
    reg        running;

    wire [9:0] step    = start ? 10'd0 : step_count;
    wire       stepping = start || running;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            step_count <= 10'd0;
            running    <= 1'b0;
        end else if (start) begin
            step_count <= 10'd1;
            running    <= 1'b1;
        end else if (running) begin
            step_count <= step_count + 10'd1;
            if (step_count == LAST_STEP)
                running <= 1'b0;
        end
    end

    // ========================================================================
    // Stage 0, feature ring and recency list
    // ========================================================================
    // The ring holds each feature column for 13 - m steps, so that column
    // x + m reaches the list at step x + 13 whatever the margin, and the blob
    // row keeps a fixed distance behind the feature row. A column is read
    // from the ring one step before the list takes it.
    reg  [15:0] ring [0:15];

    always @(posedge pix_clk)
        if (stepping && step <= COLUMN_LAST)
            ring[step[3:0]] <= column_label;

    reg  signed [11:0] read_count;
    wire signed [11:0] read_column = start ? $signed({8'd0, track_margin}) - 12'sd12 : read_count;
    wire               read_now    = track_margin == 4'd12;

    reg         [15:0] consumed;
    reg         [9:0]  consume_column;
    reg                consume_ok;

    always @(posedge pix_clk) begin
        read_count     <= read_column + 12'sd1;
        consumed       <= read_now ? column_label : ring[read_column[3:0]];
        consume_column <= read_column[9:0];
        consume_ok     <= stepping && track_on && read_column >= 12'sd0 &&
                          read_column <= $signed({2'b00, COLUMN_LAST});
    end

    wire consume = consume_ok && consumed[9:0] != 10'd0;

    wire signed [11:0] column_0 = $signed({2'b00, step}) - 12'sd13;
    wire               valid_0  = stepping && step >= 10'd13;
    wire        [8:0]  cell_0   = column_0[8:0] - 9'd16;

    // Labels in order of their last pixel, newest first
    reg  [15:0] recent_label [0:2];
    reg  [9:0]  recent_seen  [0:2];

    always @(posedge pix_clk) begin
        if (start) begin
            recent_label[0] <= 16'd0;
            recent_label[1] <= 16'd0;
            recent_label[2] <= 16'd0;
        end else if (consume) begin
            recent_label[0] <= consumed;
            recent_seen[0]  <= consume_column;
            if (consumed != recent_label[0]) begin
                recent_label[1] <= recent_label[0];
                recent_seen[1]  <= recent_seen[0];
                if (consumed != recent_label[1]) begin
                    recent_label[2] <= recent_label[1];
                    recent_seen[2]  <= recent_seen[1];
                end
            end
        end
    end

    reg               valid_1;
    reg        [9:0]  column_1;
    reg signed [11:0] window_1;

    always @(posedge pix_clk) begin
        if (pix_rst)
            valid_1 <= 1'b0;
        else
            valid_1 <= valid_0;
        column_1 <= column_0[9:0];
        window_1 <= column_0 - $signed({8'd0, track_margin});
    end

    // ========================================================================
    // Stage 1, labels within the margin
    // ========================================================================
    wire in_0 = recent_label[0][9:0] != 10'd0 && $signed({2'b00, recent_seen[0]}) >= window_1;
    wire in_1 = recent_label[1][9:0] != 10'd0 && $signed({2'b00, recent_seen[1]}) >= window_1;
    wire in_2 = recent_label[2][9:0] != 10'd0 && $signed({2'b00, recent_seen[2]}) >= window_1;

    wire       core_1 = column_1 >= CORE_FIRST && column_1 <= CORE_LAST;

    reg        valid_2, core_2;
    reg  [9:0] column_2;
    reg  [15:0] near_0, near_1;
    reg        near_crowd;

    always @(posedge pix_clk) begin
        if (pix_rst)
            valid_2 <= 1'b0;
        else
            valid_2 <= valid_1;
        core_2     <= core_1;
        column_2   <= column_1;
        near_0     <= track_on && in_0 ? recent_label[0] : 16'd0;
        near_1     <= track_on && in_1 ? recent_label[1] : 16'd0;
        near_crowd <= track_on && in_2;
    end

    // ========================================================================
    // Tracker, one read-modify-write per core column and slot
    // ========================================================================
    // word: crowd age, third age, second age and label, first age and label.
    // The column is read at stage 0 into registers at stage 1 and aged at
    // stage 2, because the EBR output alone takes half the cycle.
    reg  [51:0] tracker [0:511];
    reg  [51:0] tracker_read;
    reg         tracker_write;
    reg  [8:0]  tracker_cell;
    reg  [51:0] tracker_new;

    always @(posedge pix_clk) begin
        if (tracker_write)
            tracker[tracker_cell] <= tracker_new;
        tracker_read <= tracker[cell_0];
    end

    reg  [15:0] old_0, old_1;
    reg  [4:0]  stored_age_0, stored_age_1, stored_third, stored_crowd;

    always @(posedge pix_clk) begin
        old_0        <= track_clear ? 16'd0     : tracker_read[15:0];
        stored_age_0 <= track_clear ? AGE_NEVER : tracker_read[20:16];
        old_1        <= track_clear ? 16'd0     : tracker_read[36:21];
        stored_age_1 <= track_clear ? AGE_NEVER : tracker_read[41:37];
        stored_third <= track_clear ? AGE_NEVER : tracker_read[46:42];
        stored_crowd <= track_clear ? AGE_NEVER : tracker_read[51:47];
    end

    // A cleared age stays AGE_NEVER when aged
    wire [4:0] old_age_0 = older(stored_age_0);
    wire [4:0] old_age_1 = older(stored_age_1);
    wire [4:0] old_third = older(stored_third);
    wire [4:0] old_crowd = older(stored_crowd);

    // ========================================================================
    // Stage 2, merge the column's list with the labels of this row
    // ========================================================================

    wire has_0  = near_0[9:0] != 10'd0;
    wire has_1  = near_1[9:0] != 10'd0;
    wire keep_0 = old_0[9:0] != 10'd0 && old_0 != near_0 && old_0 != near_1;
    wire keep_1 = old_1[9:0] != 10'd0 && old_1 != near_0 && old_1 != near_1;

    reg [15:0] new_0, new_1;
    reg [4:0]  new_age_0, new_age_1, new_third;

    always @* begin
        if (has_1) begin
            new_0     = near_0;
            new_age_0 = 5'd0;
            new_1     = near_1;
            new_age_1 = 5'd0;
            new_third = keep_0 ? old_age_0 : keep_1 ? old_age_1 : old_third;
        end else if (has_0) begin
            new_0     = near_0;
            new_age_0 = 5'd0;
            new_1     = keep_0 ? old_0 : keep_1 ? old_1 : 16'd0;
            new_age_1 = keep_0 ? old_age_0 : keep_1 ? old_age_1 : AGE_NEVER;
            new_third = keep_0 && keep_1 ? old_age_1 : old_third;
        end else begin
            new_0     = old_0;
            new_age_0 = old_age_0;
            new_1     = old_1;
            new_age_1 = old_age_1;
            new_third = old_third;
        end
    end

    wire [4:0] new_crowd = near_crowd ? 5'd0 : old_crowd;

    reg        valid_3, core_3;
    reg  [9:0] column_3;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            valid_3       <= 1'b0;
            tracker_write <= 1'b0;
        end else begin
            valid_3       <= valid_2;
            tracker_write <= valid_2 && core_2;
        end
        core_3       <= core_2;
        column_3     <= column_2;
        tracker_cell <= column_2[8:0] - 9'd16;
        tracker_new  <= {new_crowd, new_third, new_age_1, new_1, new_age_0, new_0};
    end

    // ========================================================================
    // Stage 3, near set of a candidate at this column
    // ========================================================================
    wire [4:0] reach   = {candidate_margin, 1'b0};
    wire       near_a  = tracker_new[9:0]  != 10'd0 && tracker_new[20:16] <= reach;
    wire       near_b  = tracker_new[30:21] != 10'd0 && tracker_new[41:37] <= reach;
    wire       crowded = candidate_boundary || tracker_new[46:42] <= reach || tracker_new[51:47] <= reach;

    reg        valid_4, core_4, first_4;
    reg  [8:0] cell_4;
    reg  [16:0] reference_0, reference_1;
    reg        crowded_4;
    reg  [9:0] delayed_f;

    (* no_rw_check *)
    reg  [9:0] delay [0:8191];

    always @(posedge pix_clk) begin
        if (delay_write)
            delay[delay_address] <= delay_value;
        delayed_f <= delay[{candidate_row, column_3[8:0] - 9'd16}];
    end

    always @(posedge pix_clk) begin
        if (pix_rst)
            valid_4 <= 1'b0;
        else
            valid_4 <= valid_3;
        core_4      <= core_3;
        first_4     <= column_3 == 10'd0;
        cell_4      <= column_3[8:0] - 9'd16;
        crowded_4   <= crowded;
        reference_0 <= crowded ? 17'd0 :
                       near_a  ? {1'b1, tracker_new[15:0]} :
                       near_b  ? {1'b1, tracker_new[36:21]} : 17'd0;
        reference_1 <= !crowded && near_a && near_b ? {1'b1, tracker_new[36:21]} : 17'd0;
    end

    // ========================================================================
    // Stage 4, one-pixel blob record
    // ========================================================================
    // f of a non-candidate is stored as 0, so a stored 0 is a candidate only
    // on a row whose threshold was 0 (candidate_all).
    wire candidate = candidate_due && core_4 && (candidate_all || delayed_f != 10'd0);

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            pixel_valid     <= 1'b0;
            pixel_first     <= 1'b0;
            pixel_set       <= 1'b0;
            event_candidate <= 1'b0;
        end else begin
            pixel_valid     <= valid_4;
            pixel_first     <= valid_4 && first_4;
            pixel_set       <= valid_4 && candidate;
            event_candidate <= valid_4 && candidate;
        end
        pixel_stat <= {candidate_set, crowded_4, reference_1, reference_0, cell_4, candidate_line,
                       delayed_f, cell_4, cell_4, candidate_line, candidate_line, 16'd1};
    end

endmodule
