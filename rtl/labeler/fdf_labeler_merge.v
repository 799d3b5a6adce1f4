// ============================================================================
// fdf_labeler_merge.v  statistics merge of up to three records
// ============================================================================
// The base record, the other region's record and the pixel's record are
// merged in that order, or with the other record first. Only the feature
// references depend on the order. A record that is not merged is left out,
// so with neither merged the base passes unchanged. The base is the
// accumulator for a continuing run and the join record for a new one. The
// selects and valid flags come a cycle ahead and are registered here.
module fdf_labeler_merge #(
    parameter         STATISTICS = "none",
    parameter integer STAT_WIDTH = 1
) (
    input  wire                  pix_clk,

    // Sources and selects of the next merge
    input  wire [STAT_WIDTH-1:0] table_next,
    input  wire                  take_next,
    input  wire [STAT_WIDTH-1:0] pixel_next,
    input  wire                  from_run_next,
    input  wire                  other_valid_next,
    input  wire                  other_first_next,
    input  wire                  pixel_valid_next,

    // Records of this merge
    input  wire [STAT_WIDTH-1:0] accumulator,
    input  wire [STAT_WIDTH-1:0] join_record,
    input  wire [STAT_WIDTH-1:0] other,
    input  wire [STAT_WIDTH-1:0] pixel,
    output wire [STAT_WIDTH-1:0] merged
);

    genvar group, position;

    generate
        if (STATISTICS == "blob" && STAT_WIDTH == 137) begin : blob

            // ================================================================
            // Blob record fields
            // ================================================================
            localparam integer AREA        = 0;
            localparam integer TOP         = 16;
            localparam integer BOTTOM      = 32;
            localparam integer LEFT        = 48;
            localparam integer RIGHT       = 57;
            localparam integer PEAK        = 66;
            localparam integer PEAK_LINE   = 76;
            localparam integer PEAK_COLUMN = 92;
            localparam integer REF_FIRST   = 101;
            localparam integer REF_SECOND  = 118;
            localparam integer CROWDED     = 135;
            localparam integer SET_TAG     = 136;
            localparam integer GROUPS      = 8;

            // ================================================================
            // Registered selects and flags
            // ================================================================
            // The base select drives every bit of the record, so it is held
            // in one kept register per field group. Yosys would merge them
            // otherwise.
            reg [GROUPS-1:0] from_run;

            for (group = 0; group < GROUPS; group = group + 1) begin : base_select
                (* keep *)
                always @(posedge pix_clk)
                    from_run[group] <= from_run_next;
            end

            // Summed and ORed fields of the other and pixel records are
            // cleared here when the record is not merged, so the valid bits
            // reach only the comparisons.
            function automatic [19:0] summed_fields;
                input [STAT_WIDTH-1:0] record;
                input                  valid;
                begin
                    summed_fields = valid ? {record[SET_TAG], record[CROWDED], record[REF_SECOND+16],
                                             record[REF_FIRST+16], record[AREA+:16]} : 20'd0;
                end
            endfunction

            wire [STAT_WIDTH-1:0] other_next = take_next ? accumulator : table_next;

            reg        other_valid,  pixel_valid;
            reg [19:0] other_summed, pixel_summed;
            reg        other_leads;

            always @(posedge pix_clk) begin
                other_valid  <= other_valid_next;
                other_summed <= summed_fields(other_next, other_valid_next);
                other_leads  <= other_valid_next && other_next[REF_FIRST+16] && other_first_next;
                pixel_valid  <= pixel_valid_next;
                pixel_summed <= summed_fields(pixel_next, pixel_valid_next);
            end

            wire [15:0] other_area    = other_summed[15:0],  pixel_area    = pixel_summed[15:0];
            wire        other_ref_1   = other_summed[16],    pixel_ref_1   = pixel_summed[16];
            wire        other_ref_2   = other_summed[17],    pixel_ref_2   = pixel_summed[17];
            wire        other_crowded = other_summed[18],    pixel_crowded = pixel_summed[18];
            wire        other_tag     = other_summed[19],    pixel_tag     = pixel_summed[19];

            // ================================================================
            // Records
            // ================================================================
            wire [STAT_WIDTH-1:0] first;
            wire [STAT_WIDTH-1:0] second       = other;
            wire                  second_valid = other_valid;
            wire [STAT_WIDTH-1:0] third        = pixel;
            wire                  third_valid  = pixel_valid;

            for (position = 0; position < STAT_WIDTH; position = position + 1) begin : base
                localparam integer GROUP = position < TOP         ? 0 :
                                           position < BOTTOM      ? 1 :
                                           position < LEFT        ? 2 :
                                           position < PEAK        ? 3 :
                                           position < PEAK_COLUMN ? 4 :
                                           position < REF_FIRST   ? 5 :
                                           position < REF_SECOND  ? 6 : 7;

                assign first[position] = from_run[GROUP] ? accumulator[position] : join_record[position];
            end

            // ================================================================
            // Area
            // ================================================================
            wire [17:0] area_sum = {2'b00, first[AREA+:16]} + {2'b00, other_area} + {2'b00, pixel_area};

            // ================================================================
            // Lines and columns
            // ================================================================
            // Lines are kept modulo 65,536 and ordered by their difference,
            // which is exact while a blob is under 32,768 lines tall.
            function automatic line_before;
                input [15:0] a;
                input [15:0] b;
                /* verilator lint_off UNUSEDSIGNAL */
                reg   [15:0] step;
                /* verilator lint_on UNUSEDSIGNAL */
                begin
                    step        = b - a;
                    line_before = !step[15] && a != b;
                end
            endfunction

            // b takes the peak from a: larger f, then earlier line, then
            // smaller column. A record that is not merged never takes it.
            // Line and column are ordered by the sign of one 25-bit
            // difference. That sign is exact unless the lines lie 32,768 or
            // more apart, and then the sign of the line difference keeps the
            // peak in place, as the line order does. Both peak orders are
            // written as differences, because Yosys otherwise builds the pair
            // of opposite compares from one carry chain and an equality tree.
            function automatic peak_moves;
                input [9:0]  a_peak;
                input [15:0] a_line;
                input [8:0]  a_column;
                input        b_valid;
                input [9:0]  b_peak;
                input [15:0] b_line;
                input [8:0]  b_column;
                /* verilator lint_off UNUSEDSIGNAL */
                reg   [11:0] peak_rise, peak_fall;
                reg   [15:0] line_step;
                reg   [25:0] place_step;
                /* verilator lint_on UNUSEDSIGNAL */
                begin
                    peak_rise  = {2'b01, a_peak} - {1'b0, b_valid, b_peak};
                    peak_fall  = {1'b0, b_valid, b_peak} - {2'b01, a_peak};
                    line_step  = a_line - b_line;
                    place_step = {a_line, a_column, 1'b0} - {b_line, b_column, 1'b1};
                    peak_moves = peak_rise[11] || (!peak_fall[11] && !line_step[15] && !place_step[25]);
                end
            endfunction

            wire [15:0] top_1 = first[TOP+:16],         top_2 = second[TOP+:16],         top_3 = third[TOP+:16];
            wire [15:0] bot_1 = first[BOTTOM+:16],      bot_2 = second[BOTTOM+:16],      bot_3 = third[BOTTOM+:16];
            wire [8:0]  lft_1 = first[LEFT+:9],         lft_2 = second[LEFT+:9],         lft_3 = third[LEFT+:9];
            wire [8:0]  rgt_1 = first[RIGHT+:9],        rgt_2 = second[RIGHT+:9],        rgt_3 = third[RIGHT+:9];
            wire [9:0]  pk_1  = first[PEAK+:10],        pk_2  = second[PEAK+:10],        pk_3  = third[PEAK+:10];
            wire [15:0] pl_1  = first[PEAK_LINE+:16],   pl_2  = second[PEAK_LINE+:16],   pl_3  = third[PEAK_LINE+:16];
            wire [8:0]  pc_1  = first[PEAK_COLUMN+:9],  pc_2  = second[PEAK_COLUMN+:9],  pc_3  = third[PEAK_COLUMN+:9];

            wire top_2_wins  = second_valid && line_before(top_2, top_1);
            wire top_3_on_1  = third_valid && line_before(top_3, top_1);
            wire top_3_on_2  = third_valid && line_before(top_3, top_2);
            wire bot_2_wins  = second_valid && line_before(bot_1, bot_2);
            wire bot_3_on_1  = third_valid && line_before(bot_1, bot_3);
            wire bot_3_on_2  = third_valid && line_before(bot_2, bot_3);
            wire lft_2_wins  = second_valid && lft_2 < lft_1;
            wire lft_3_on_1  = third_valid && lft_3 < lft_1;
            wire lft_3_on_2  = third_valid && lft_3 < lft_2;
            wire rgt_2_wins  = second_valid && rgt_2 > rgt_1;
            wire rgt_3_on_1  = third_valid && rgt_3 > rgt_1;
            wire rgt_3_on_2  = third_valid && rgt_3 > rgt_2;
            wire pk_2_wins   = peak_moves(pk_1, pl_1, pc_1, second_valid, pk_2, pl_2, pc_2);
            wire pk_3_on_1   = peak_moves(pk_1, pl_1, pc_1, third_valid, pk_3, pl_3, pc_3);
            wire pk_3_on_2   = peak_moves(pk_2, pl_2, pc_2, third_valid, pk_3, pl_3, pc_3);

            wire top_3_wins  = top_2_wins ? top_3_on_2 : top_3_on_1;
            wire bot_3_wins  = bot_2_wins ? bot_3_on_2 : bot_3_on_1;
            wire lft_3_wins  = lft_2_wins ? lft_3_on_2 : lft_3_on_1;
            wire rgt_3_wins  = rgt_2_wins ? rgt_3_on_2 : rgt_3_on_1;
            wire pk_3_wins   = pk_2_wins  ? pk_3_on_2  : pk_3_on_1;

            // ================================================================
            // Feature references
            // ================================================================
            // The merged set is the first two distinct valid references in
            // record order, and a third distinct one marks the blob crowded.
            // The other record's references are compared with the pixel's a
            // cycle ahead, from both of its sources, because the table word
            // arrives too late for the compare and the merge in one cycle.

            // Bit 2i+j is set when reference i of a equals reference j of b
            function automatic [3:0] same_refs;
                input [31:0] a;
                input [31:0] b;
                begin
                    same_refs = {a[31:16] == b[31:16], a[31:16] == b[15:0],
                                 a[15:0]  == b[31:16], a[15:0]  == b[15:0]};
                end
            endfunction

            // Bit 2i+j is set when byte half i of a equals byte half j of b
            function automatic [3:0] same_halves;
                input [15:0] a;
                input [15:0] b;
                begin
                    same_halves = {a[15:8] == b[15:8], a[15:8] == b[7:0],
                                   a[7:0]  == b[15:8], a[7:0]  == b[7:0]};
                end
            endfunction

            wire [31:0] table_refs = {table_next[REF_SECOND+:16], table_next[REF_FIRST+:16]};
            wire [31:0] run_refs   = {accumulator[REF_SECOND+:16], accumulator[REF_FIRST+:16]};
            wire [31:0] pixel_refs = {pixel_next[REF_SECOND+:16], pixel_next[REF_FIRST+:16]};

            /* verilator lint_off UNUSEDSIGNAL */
            wire unused_next = ^{table_next, pixel_next, other_next, second[AREA+:16], second[CROWDED],
                                 second[SET_TAG], second[REF_FIRST+16], second[REF_SECOND+16],
                                 third[AREA+:16], third[CROWDED], third[SET_TAG], third[REF_FIRST+16],
                                 third[REF_SECOND+16]};
            /* verilator lint_on UNUSEDSIGNAL */

            // The table word leaves its block RAM late, so its compares are
            // registered in byte halves and joined after the register.
            reg  [3:0] table_same_high, table_same_low, run_same;
            reg        take;

            always @(posedge pix_clk) begin
                table_same_high <= same_halves({table_refs[31:24], table_refs[15:8]},
                                               {pixel_refs[31:24], pixel_refs[15:8]});
                table_same_low  <= same_halves({table_refs[23:16], table_refs[7:0]},
                                               {pixel_refs[23:16], pixel_refs[7:0]});
                run_same        <= same_refs(run_refs, pixel_refs);
                take            <= take_next;
            end

            wire [3:0]  table_same       = table_same_high & table_same_low;
            wire [3:0]  other_pixel_same = take ? run_same : table_same;
            wire [16:0] ref_first, ref_second;
            wire        ref_crowded;

            fdf_labeler_merge_refs refs (
                .base_first   (first[REF_FIRST+:17]),
                .base_second  (first[REF_SECOND+:17]),
                .other_first  ({other_ref_1, second[REF_FIRST+:16]}),
                .other_second ({other_ref_2, second[REF_SECOND+:16]}),
                .other_leads  (other_leads),
                .pixel_first  ({pixel_ref_1, third[REF_FIRST+:16]}),
                .pixel_second ({pixel_ref_2, third[REF_SECOND+:16]}),
                .same         (other_pixel_same),
                .kept_first   (ref_first),
                .kept_second  (ref_second),
                .crowded      (ref_crowded)
            );

            wire crowded = first[CROWDED] || other_crowded || pixel_crowded || ref_crowded;

            // ================================================================
            // Result
            // ================================================================
            assign merged[AREA+:16]        = area_sum[17:16] != 2'd0 ? 16'hFFFF : area_sum[15:0];
            assign merged[TOP+:16]         = top_3_wins ? top_3 : top_2_wins ? top_2 : top_1;
            assign merged[BOTTOM+:16]      = bot_3_wins ? bot_3 : bot_2_wins ? bot_2 : bot_1;
            assign merged[LEFT+:9]         = lft_3_wins ? lft_3 : lft_2_wins ? lft_2 : lft_1;
            assign merged[RIGHT+:9]        = rgt_3_wins ? rgt_3 : rgt_2_wins ? rgt_2 : rgt_1;
            assign merged[PEAK+:10]        = pk_3_wins  ? pk_3  : pk_2_wins  ? pk_2  : pk_1;
            assign merged[PEAK_LINE+:16]   = pk_3_wins  ? pl_3  : pk_2_wins  ? pl_2  : pl_1;
            assign merged[PEAK_COLUMN+:9]  = pk_3_wins  ? pc_3  : pk_2_wins  ? pc_2  : pc_1;
            assign merged[REF_FIRST+:17]   = ref_first;
            assign merged[REF_SECOND+:17]  = ref_second;
            assign merged[CROWDED]         = crowded;
            assign merged[SET_TAG]         = first[SET_TAG] || other_tag || pixel_tag;

        end else if (STATISTICS == "none") begin : none

            // The feature path keeps its moments in its own table
            assign merged = {STAT_WIDTH{1'b0}};

            /* verilator lint_off UNUSEDSIGNAL */
            wire unused = ^{pix_clk, table_next, take_next, pixel_next, from_run_next, other_valid_next,
                            other_first_next, pixel_valid_next, accumulator, join_record, other, pixel};
            /* verilator lint_on UNUSEDSIGNAL */

        end else begin : unsupported

            // An unknown kind or width stops elaboration here
            fdf_labeler_statistics_unsupported unsupported ();

        end
    endgenerate

endmodule
