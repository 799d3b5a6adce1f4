// ============================================================================
// fdf_feature_engine.v  feature records, triggers, class table and look-ups
// ============================================================================
module fdf_feature_engine #(
    parameter integer QUARANTINE   = 48,
    parameter integer FETCH_DELAY  = 20,
    parameter integer POOL_ADDRESS = 9
) (
    input  wire         pix_clk,
    input  wire         pix_rst,
    output reg          engine_fault,

    // Fine stream as it enters the labeler
    input  wire         fine_valid,
    input  wire         fine_first,
    input  wire         fine_step,
    input  wire [15:0]  row_slot,
    input  wire         row_set,

    // Labeler results
    input  wire         label_valid,
    input  wire [9:0]   label_slot,
    input  wire [9:0]   label_root,
    input  wire [5:0]   label_generation,
    input  wire         union_valid,
    input  wire [9:0]   union_slot,
    input  wire [9:0]   union_absorbed,
    input  wire [5:0]   union_absorbed_generation,
    input  wire [9:0]   union_survivor,
    input  wire         close_valid,
    input  wire [9:0]   close_slot,
    input  wire [9:0]   close_label,
    input  wire [5:0]   close_generation,
    input  wire         close_overflow,

    // Class limits of register sets 0 and 1
    input  wire [51:0]  limits_0,
    input  wire [51:0]  limits_1,

    // Feature rows
    output reg          feature_valid,
    output reg          feature_first,
    output reg  [9:0]   feature_label,
    output reg  [5:0]   feature_generation,

    // Look-up port
    output wire         lookup_ready,
    input  wire         lookup_valid,
    input  wire [9:0]   lookup_label,
    input  wire [5:0]   lookup_generation,
    output reg          answer_valid,
    output reg          answer_stale,
    output reg          answer_deep,
    output reg          answer_known,
    output reg  [2:0]   answer_class,
    output reg  [2:0]   answer_flags,

    // Classifier
    output reg          batch_start,
    output reg  [4:0]   batch_count,
    output reg          entry_valid,
    output reg  [9:0]   entry_label,
    output reg  [5:0]   entry_generation,
    output wire [177:0] entry_body,
    input  wire         results_done,
    output wire [4:0]   result_address,
    input  wire [9:0]   result_label,
    input  wire [5:0]   result_generation,
    input  wire [2:0]   result_class,
    input  wire         result_truncated,

    // Events
    output reg          count_features,
    output reg          count_forced,
    output reg          count_large,
    output reg          count_provisional,
    output reg          count_overflow
);

    // ========================================================================
    // Record layout
    // ========================================================================
    // Control part. The head, bits 13:0, is kept per label with the slot, and
    // bits 63:14 go to the slot's pool word with the sums.
    localparam integer GEN    = 0;
    localparam integer STATE  = 6;
    localparam integer CLASS  = 8;
    localparam integer FLAGS  = 11;
    localparam integer SETTAG = 14;
    localparam integer TRUNC  = 15;
    localparam integer STEP   = 16;
    localparam integer BASE   = 17;
    localparam integer WIDE   = 18;
    localparam integer AREA   = 19;
    localparam integer LEFT   = 32;
    localparam integer RIGHT  = 42;
    localparam integer FIRST  = 52;
    localparam integer LAST   = 58;
    localparam integer HEAD   = 14;
    localparam integer KEPT   = 64;

    // Slot and hold flag, which only the accumulator side carries. A queued
    // record whose pool word is newer than the tables has HOLD set until it
    // is written back. HOLD is never stored and reads as 0, because a stored
    // queued record may have given its slot back since.
    localparam integer SLOT   = 64;
    localparam integer HOLD   = 73;
    localparam integer CTRL   = 74;

    // Head word: generation, state, and the slot or, once classified, the
    // class and flags
    localparam integer WORD   = 17;

    // Sums part, v counted from the base row of the record
    localparam integer SU   = 0;
    localparam integer SUU  = 23;
    localparam integer SV   = 55;
    localparam integer SVV  = 74;
    localparam integer SUV  = 99;
    localparam integer SUMS = 128;
    localparam integer BODY = KEPT - HEAD + SUMS;

    // Class limits
    localparam integer L_DEADLINE     = 0;
    localparam integer L_BAR_WIDTH    = 6;
    localparam integer L_BAR_LENGTH   = 10;
    localparam integer L_SERIF_AREA   = 18;
    localparam integer L_SERIF_EXTENT = 26;
    localparam integer L_LARGE_AREA   = 32;
    localparam integer L_LARGE_EXTENT = 44;

    localparam [1:0] OPEN       = 2'd0;
    localparam [1:0] QUEUED     = 2'd1;
    localparam [1:0] CLASSIFIED = 2'd2;

    localparam [2:0] CLASS_BAR       = 3'd1;
    localparam [2:0] CLASS_SERIF     = 3'd2;
    localparam [2:0] CLASS_JOG       = 3'd3;
    localparam [2:0] CLASS_MAIN      = 3'd4;
    localparam [2:0] CLASS_UNCERTAIN = 3'd7;

    localparam [2:0] FLAG_TRUNCATED   = 3'b001;
    localparam [2:0] FLAG_PROVISIONAL = 3'b010;
    localparam [2:0] FLAG_UNCERTAIN   = 3'b100;

    // Record sources of an operand, LOG i being the record evicted i columns
    // before
    localparam [3:0] SRC_NONE = 4'd0;
    localparam [3:0] SRC_ACC  = 4'd1;
    localparam [3:0] SRC_RAM1 = 4'd2;
    localparam [3:0] SRC_RAM2 = 4'd3;
    localparam [3:0] SRC_LOG1 = 4'd4;
    localparam [3:0] SRC_LOG5 = 4'd8;

    localparam [9:0]  OVERFLOW_LABEL = 10'd1023;
    localparam [9:0]  FLUSH_COLUMN   = 10'd544;
    localparam [9:0]  FIRST_LOOKUP   = 10'd3;
    localparam [9:0]  LAST_LOOKUP    = 10'd542;
    localparam [15:0] EXPIRY         = QUARANTINE[15:0];

    integer i;

    // ========================================================================
    // First allocations
    // ========================================================================
    // After reset the labeler hands out labels 1 to 1,022 in order before
    // any is reused, so a label at or above first_unused has never been
    // allocated and its table entries are not read. No table needs a sweep.
    reg [10:0] first_unused;

    // ========================================================================
    // Row start and row constants
    // ========================================================================
    reg  [FETCH_DELAY-1:0] first_delay;
    reg  [FETCH_DELAY:0]   step_delay;
    reg  [15:0]            row_stamp;
    reg  [5:0]             row_line;
    reg                    row_base;
    reg  [5:0]             row_v;
    reg  [11:0]            row_vv;
    reg                    row_tag;

    wire [5:0]  centre      = row_slot[5:0] - 6'd4;
    wire [4:0]  centre_low  = centre[4:0];
    wire [9:0]  low_square  = {5'd0, centre_low[0] ? centre_low : 5'd0} +
                              {4'd0, centre_low[1] ? centre_low : 5'd0, 1'd0} +
                              {3'd0, centre_low[2] ? centre_low : 5'd0, 2'd0} +
                              {2'd0, centre_low[3] ? centre_low : 5'd0, 3'd0} +
                              {1'd0, centre_low[4] ? centre_low : 5'd0, 4'd0};

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            first_delay <= {FETCH_DELAY{1'b0}};
            step_delay  <= {(FETCH_DELAY+1){1'b0}};
        end else begin
            first_delay <= {first_delay[FETCH_DELAY-2:0], fine_valid && fine_first};
            step_delay  <= {step_delay[FETCH_DELAY-1:0], fine_valid && fine_step};
        end

        // v of the current row is 32 plus its line modulo 32
        if (fine_valid && fine_first) begin
            row_stamp <= row_slot;
            row_line  <= centre;
            row_base  <= centre[5];
            row_v     <= {1'b1, centre_low};
            row_vv    <= 12'd1024 + {1'b0, centre_low, 6'd0} + {2'd0, low_square};
            row_tag   <= row_set;
        end
    end

    wire fetch_start = first_delay[FETCH_DELAY-1];
    wire step_bit    = step_delay[FETCH_DELAY];

    // Every record of a row belongs to the row's segment, so the row's
    // register set applies throughout. It is latched when the fetch starts.
    reg  [5:0]  deadline;
    reg  [11:0] large_area, area_before;
    reg         area_zero;
    reg  [7:0]  large_extent;
    reg  [7:0]  limit_area;
    reg  [9:0]  limit_extent, limit_length, limit_width;
    reg         length_zero;

    always @(posedge pix_clk)
        if (fetch_start) begin
            limit_extent <= {4'd0, row_tag ? limits_1[L_SERIF_EXTENT +: 6] : limits_0[L_SERIF_EXTENT +: 6]};
            limit_length <= {2'd0, row_tag ? limits_1[L_BAR_LENGTH +: 8] : limits_0[L_BAR_LENGTH +: 8]} - 10'd1;
            limit_width  <= {6'd0, row_tag ? limits_1[L_BAR_WIDTH +: 4] : limits_0[L_BAR_WIDTH +: 4]};
            length_zero  <= (row_tag ? limits_1[L_BAR_LENGTH +: 8] : limits_0[L_BAR_LENGTH +: 8]) == 8'd0;
            deadline     <= row_tag ? limits_1[L_DEADLINE +: 6] : limits_0[L_DEADLINE +: 6];
            large_area   <= row_tag ? limits_1[L_LARGE_AREA +: 12] : limits_0[L_LARGE_AREA +: 12];
            area_before  <= (row_tag ? limits_1[L_LARGE_AREA +: 12] : limits_0[L_LARGE_AREA +: 12]) - 12'd1;
            area_zero    <= (row_tag ? limits_1[L_LARGE_AREA +: 12] : limits_0[L_LARGE_AREA +: 12]) == 12'd0;
            large_extent <= row_tag ? limits_1[L_LARGE_EXTENT +: 8] : limits_0[L_LARGE_EXTENT +: 8];
            limit_area   <= row_tag ? limits_1[L_SERIF_AREA +: 8] : limits_0[L_SERIF_AREA +: 8];
        end

    // ========================================================================
    // Support functions
    // ========================================================================
    // Sums moved from the base row 32 lines earlier to the current base
    function [SUMS-1:0] rebase(input [SUMS-1:0] sums, input [12:0] area);
        reg [SUMS-1:0] moved;
        begin
            moved            = sums;
            moved[SV +: 19]  = sums[SV +: 19] - {1'b0, area, 5'd0};
            moved[SVV +: 25] = sums[SVV +: 25] - {sums[SV +: 19], 6'd0} + {2'd0, area, 10'd0};
            moved[SUV +: 29] = sums[SUV +: 29] - {1'b0, sums[SU +: 23], 5'd0};
            rebase           = moved;
        end
    endfunction

    function [WORD-1:0] head_word(input [8:0] slot, input [HEAD-1:0] head);
        head_word = {head[GEN +: 6], head[STATE +: 2],
                     head[STATE +: 2] == CLASSIFIED ? {3'd0, head[FLAGS +: 3], head[CLASS +: 3]} : slot};
    endfunction

    function [5:0] age(input [5:0] line);
        age = row_line - line;
    endfunction

    // Sign of high - low - limit, by one carry-save step and one carry chain:
    // high + ~low + ~limit + 2, the 2 being the spare low carry bit and the
    // carry in
    function below_by(input [9:0] high, input [9:0] low, input [9:0] limit);
        reg [11:0] a, b, c, total, carry;
        begin
            a        = {2'b00, high};
            b        = ~{2'b00, low};
            c        = ~{2'b00, limit};
            carry    = {(a[10:0] & b[10:0]) | (a[10:0] & c[10:0]) | (b[10:0] & c[10:0]), 1'b1};
            total    = (a ^ b ^ c) + carry + 12'd1;
            below_by = total >= 12'h800;
        end
    endfunction

    // Span tests (within serif extent, long, thin)
    function [2:0] span_tests(input [9:0] high, input [9:0] low);
        begin
            span_tests = {below_by(high, low, limit_extent),
                          length_zero || !below_by(high, low, limit_length),
                          below_by(high, low, limit_width)};
        end
    endfunction

    // The same tests on a span that is already formed
    function [2:0] formed_tests(input [9:0] span);
        begin
            formed_tests = {span < limit_extent, length_zero || span >= limit_length, span < limit_width};
        end
    endfunction

    // ========================================================================
    // Labeler results, matched by slot
    // ========================================================================
    wire        label_empty, union_empty, close_empty;
    wire        label_full, union_full, close_full;
    wire [25:0] label_head;
    wire [35:0] union_head;
    wire [26:0] close_head;
    wire        label_take, union_take, close_take;

    fdf_feature_fifo #(.WIDTH(26), .ADDRESS(5)) label_queue (
        .clk       (pix_clk),
        .reset     (pix_rst),
        .push      (label_valid && label_root != 10'd0),
        .push_data ({label_slot, label_root, label_generation}),
        .pop       (label_take),
        .empty     (label_empty),
        .full      (label_full),
        .head      (label_head)
    );

    fdf_feature_fifo #(.WIDTH(36), .ADDRESS(4)) union_queue (
        .clk       (pix_clk),
        .reset     (pix_rst),
        .push      (union_valid),
        .push_data ({union_slot, union_absorbed, union_absorbed_generation, union_survivor}),
        .pop       (union_take),
        .empty     (union_empty),
        .full      (union_full),
        .head      (union_head)
    );

    fdf_feature_fifo #(.WIDTH(27), .ADDRESS(4)) close_queue (
        .clk       (pix_clk),
        .reset     (pix_rst),
        .push      (close_valid),
        .push_data ({close_slot, close_label, close_generation, close_overflow}),
        .pop       (close_take),
        .empty     (close_empty),
        .full      (close_full),
        .head      (close_head)
    );

    // ========================================================================
    // Fetch
    // ========================================================================
    reg         fetch_active;
    reg  [9:0]  fetch_column;
    reg  [18:0] fetch_square;
    reg  [15:0] fetch_product;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            fetch_active <= 1'b0;
            fetch_column <= 10'd0;
        end else if (fetch_start) begin
            fetch_active <= 1'b1;
            fetch_column <= 10'd0;
        end else if (fetch_active) begin
            fetch_active <= fetch_column != FLUSH_COLUMN;
            fetch_column <= fetch_column + 10'd1;
        end

        if (fetch_start) begin
            fetch_square  <= 19'd0;
            fetch_product <= 16'd0;
        end else if (fetch_active) begin
            fetch_square  <= fetch_square + {8'd0, fetch_column, 1'b1};
            fetch_product <= fetch_product + {10'd0, row_v};
        end
    end

    wire       fetch_pixel_slot = fetch_active && fetch_column != FLUSH_COLUMN;
    wire       label_take_now   = fetch_pixel_slot && !label_empty && label_head[25:16] == fetch_column;
    wire       union_take_now   = fetch_pixel_slot && !union_empty && union_head[35:26] == fetch_column;
    wire       close_take_now   = fetch_pixel_slot && !close_empty && close_head[26:17] == fetch_column;
    wire       label_ordinary   = label_take_now && label_head[15:6] != OVERFLOW_LABEL;
    wire       close_ordinary   = close_take_now && close_head[16:7] != OVERFLOW_LABEL;

    assign label_take = label_take_now;
    assign union_take = union_take_now;
    assign close_take = close_take_now;

    // The matched results are registered before the schedule below, with
    // the labels of the two operand ports
    reg        here_valid, flush_here, union_here, close_here;
    reg        here_ordinary, here_close_on;
    reg  [9:0] operand_1, operand_2;
    reg        use_1, use_2;
    reg  [9:0] here_column;
    reg  [9:0] here_root;
    reg  [5:0] here_gen;
    reg  [9:0] here_absorbed, here_survivor, here_closed;
    reg  [5:0] here_absorbed_gen, here_closed_gen;
    reg        here_overflow, here_step;
    reg  [18:0] here_square;
    reg  [15:0] here_product;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            here_valid <= 1'b0;
            flush_here <= 1'b0;
            union_here <= 1'b0;
            close_here <= 1'b0;
            here_ordinary <= 1'b0;
            here_close_on <= 1'b0;
            use_1      <= 1'b0;
            use_2      <= 1'b0;
        end else begin
            here_ordinary <= label_ordinary;
            here_close_on <= close_ordinary;
            use_1      <= union_take_now || label_ordinary || close_ordinary;
            use_2      <= union_take_now;
            here_valid <= fetch_active;
            flush_here <= fetch_active && fetch_column == FLUSH_COLUMN;
            union_here <= union_take_now;
            close_here <= close_take_now;
        end
        here_column       <= fetch_column;
        operand_1         <= union_take_now ? union_head[25:16] :
                             label_ordinary ? label_head[15:6] : close_head[16:7];
        operand_2         <= union_head[9:0];
        here_root         <= label_take_now ? label_head[15:6] : 10'd0;
        here_gen          <= label_take_now ? label_head[5:0] : 6'd0;
        here_absorbed     <= union_head[25:16];
        here_absorbed_gen <= union_head[15:10];
        here_survivor     <= union_head[9:0];
        here_closed       <= close_head[16:7];
        here_closed_gen   <= close_head[6:1];
        here_overflow     <= close_head[0];
        here_step         <= step_bit;
        here_square       <= fetch_square;
        here_product      <= fetch_product;
    end

    // A result that the fetch has passed by, or a full queue, means the
    // labeler ran later than FETCH_DELAY allows.
    reg fetch_late;

    always @(posedge pix_clk)
        fetch_late <= fetch_active &&
                      ((!label_empty && label_head[25:16] < fetch_column) ||
                       (!union_empty && union_head[35:26] < fetch_column) ||
                       (!close_empty && close_head[26:17] < fetch_column)) ||
                      label_full || union_full || close_full;

    // ------------------------------------------------------------------------
    // Schedule of the accumulator label and of evictions
    // ------------------------------------------------------------------------
    reg        acc_valid_f;
    reg  [9:0] acc_label_f;
    reg  [4:0] evicted_valid_f;
    reg  [9:0] evicted_label_f [0:4];

    wire evict_f = (here_ordinary && acc_valid_f && acc_label_f != here_root) ||
                   (flush_here && acc_valid_f);

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            acc_valid_f     <= 1'b0;
            evicted_valid_f <= 5'd0;
        end else begin
            if (here_ordinary)
                acc_valid_f <= 1'b1;
            else if (flush_here)
                acc_valid_f <= 1'b0;
            evicted_valid_f <= {evicted_valid_f[3:0], evict_f};
        end
        if (here_ordinary)
            acc_label_f <= here_root;
        evicted_label_f[0] <= acc_label_f;
        for (i = 1; i < 5; i = i + 1)
            evicted_label_f[i] <= evicted_label_f[i-1];
    end

    // A record evicted less than six columns ago is still on its way to the
    // table, and is taken from the log instead
    function [3:0] source_of(input [9:0] wanted);
        integer back;
        begin
            source_of = SRC_RAM1;
            for (back = 4; back >= 0; back = back - 1)
                if (evicted_valid_f[back] && evicted_label_f[back] == wanted)
                    source_of = SRC_LOG1 + back[3:0];
            if (acc_valid_f && acc_label_f == wanted)
                source_of = SRC_ACC;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Operands and reads
    // ------------------------------------------------------------------------
    // Port 1 is the absorbed label of a union, otherwise the label of an
    // ordinary pixel, otherwise the closed label. Port 2 is the survivor of a
    // union. The core reports a close in the column of a pixel or a union
    // only where the overflow region meets an ordinary one, and then one of
    // the two is the overflow label, which has no record. Port 1 reads the
    // head four cycles before the column executes and the pool word a cycle
    // later, and port 2 one cycle behind it, in the slots of the next
    // column, which never reads.
    wire [3:0] look_1 = use_1 ? source_of(operand_1) : SRC_NONE;
    wire [3:0] look_2 = use_2 ? source_of(operand_2) : SRC_NONE;
    wire       read_1 = look_1 == SRC_RAM1;
    wire       read_2 = look_2 == SRC_RAM1;
    wire [3:0] src_1  = look_1;
    wire [3:0] src_2  = read_2 ? SRC_RAM2 : look_2;

    wire       first_read        = read_1;
    wire       second_read       = read_2;

    reg        slot_taken;

    always @(posedge pix_clk)
        if (pix_rst)
            slot_taken <= 1'b0;
        else
            slot_taken <= second_read;

    wire read_clash = slot_taken && first_read;

    // ------------------------------------------------------------------------
    // Column pipeline, index 0 the first cycle after the fetch, 3 the execute
    // ------------------------------------------------------------------------
    reg         p_valid        [0:3];
    reg  [9:0]  p_column       [0:3];
    reg         p_flush        [0:3];
    reg  [9:0]  p_label        [0:3];
    reg  [5:0]  p_gen          [0:3];
    reg         p_pixel        [0:3];
    reg         p_union        [0:3];
    reg  [9:0]  p_absorbed     [0:3];
    reg  [5:0]  p_absorbed_gen [0:3];
    reg  [9:0]  p_survivor     [0:3];
    reg         p_close        [0:3];
    reg         p_close_on     [0:3];
    reg  [9:0]  p_closed       [0:3];
    reg  [5:0]  p_closed_gen   [0:3];
    reg         p_overflow     [0:3];
    reg         p_step         [0:3];
    reg  [3:0]  p_src_1        [0:3];
    reg  [3:0]  p_src_2        [0:3];
    reg         p_read_1       [0:3];
    reg         p_read_2       [0:3];
    reg  [9:0]  p_read_label_2 [0:3];
    reg         p_evict        [0:3];
    reg  [18:0] p_square       [0:3];
    reg  [15:0] p_product      [0:3];

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            for (i = 0; i < 4; i = i + 1)
                p_valid[i] <= 1'b0;
        end else begin
            p_valid[0] <= here_valid;
            for (i = 1; i < 4; i = i + 1)
                p_valid[i] <= p_valid[i-1];
        end

        p_column[0]       <= here_column;
        p_flush[0]        <= flush_here;
        p_label[0]        <= here_root;
        p_gen[0]          <= here_gen;
        p_pixel[0]        <= here_ordinary;
        p_union[0]        <= union_here;
        p_absorbed[0]     <= here_absorbed;
        p_absorbed_gen[0] <= here_absorbed_gen;
        p_survivor[0]     <= here_survivor;
        p_close[0]        <= close_here;
        p_close_on[0]     <= here_close_on;
        p_closed[0]       <= here_closed;
        p_closed_gen[0]   <= here_closed_gen;
        p_overflow[0]     <= here_overflow;
        p_step[0]         <= here_step;
        p_src_1[0]        <= src_1;
        p_src_2[0]        <= src_2;
        p_read_1[0]       <= first_read;
        p_read_2[0]       <= second_read;
        p_read_label_2[0] <= operand_2;
        p_evict[0]        <= evict_f;
        p_square[0]       <= here_square;
        p_product[0]      <= here_product;

        for (i = 1; i < 4; i = i + 1) begin
            p_column[i]       <= p_column[i-1];
            p_flush[i]        <= p_flush[i-1];
            p_label[i]        <= p_label[i-1];
            p_gen[i]          <= p_gen[i-1];
            p_pixel[i]        <= p_pixel[i-1];
            p_union[i]        <= p_union[i-1];
            p_absorbed[i]     <= p_absorbed[i-1];
            p_absorbed_gen[i] <= p_absorbed_gen[i-1];
            p_survivor[i]     <= p_survivor[i-1];
            p_close[i]        <= p_close[i-1];
            p_close_on[i]     <= p_close_on[i-1];
            p_closed[i]       <= p_closed[i-1];
            p_closed_gen[i]   <= p_closed_gen[i-1];
            p_overflow[i]     <= p_overflow[i-1];
            p_step[i]         <= p_step[i-1];
            p_src_1[i]        <= p_src_1[i-1];
            p_src_2[i]        <= p_src_2[i-1];
            p_read_1[i]       <= p_read_1[i-1];
            p_read_2[i]       <= p_read_2[i-1];
            p_read_label_2[i] <= p_read_label_2[i-1];
            p_evict[i]        <= p_evict[i-1];
            p_square[i]       <= p_square[i-1];
            p_product[i]      <= p_product[i-1];
        end
    end

    wire       x_valid  = p_valid[3];
    wire [9:0] x_column = p_column[3];

    // ========================================================================
    // Record tables
    // ========================================================================
    reg                     head_we;
    reg  [9:0]              head_address;
    reg  [WORD-1:0]         head_data;
    reg  [9:0]              head_read_address;
    wire [WORD-1:0]         head_q;
    reg                     pool_we;
    reg  [POOL_ADDRESS-1:0] pool_address;
    reg  [BODY-1:0]         pool_data;
    reg  [POOL_ADDRESS-1:0] pool_read_address;
    wire [BODY-1:0]         pool_q;

    fdf_feature_ram #(.WIDTH(WORD), .ADDRESS(10)) record_head (
        .clk           (pix_clk),
        .write_enable  (head_we),
        .write_address (head_address),
        .write_data    (head_data),
        .read_address  (head_read_address),
        .read_data     (head_q)
    );

    fdf_feature_ram #(.WIDTH(BODY), .ADDRESS(POOL_ADDRESS)) record_pool (
        .clk           (pix_clk),
        .write_enable  (pool_we),
        .write_address (pool_address),
        .write_data    (pool_data),
        .read_address  (pool_read_address),
        .read_data     (pool_q)
    );

    // Port 2 reads in the head slot of the next column
    always @(*)
        if (p_read_2[0] && p_valid[0])
            head_read_address = p_read_label_2[0];
        else
            head_read_address = operand_1;

    // The head arrives a cycle before its pool word and waits for it, with
    // the class and flags of an unclassified record cleared
    reg  [HEAD+8:0] head_held;
    wire            head_classified = head_q[10:9] == CLASSIFIED;

    always @(posedge pix_clk)
        head_held <= {head_q[8:0], head_classified ? head_q[5:0] : 6'd0, head_q[10:9], head_q[16:11]};

    wire [CTRL-1:0] ram_ctrl_now = {1'b0, head_held[HEAD +: 9], pool_q[KEPT-HEAD-1:0], head_held[HEAD-1:0]};
    wire [SUMS-1:0] ram_sums_now = pool_q[BODY-1:KEPT-HEAD];

    reg  [CTRL-1:0] ram_ctrl_q;
    reg  [SUMS-1:0] ram_sums_q, ram_sums_qq;

    always @(posedge pix_clk) begin
        ram_ctrl_q  <= ram_ctrl_now;
        ram_sums_q  <= ram_sums_now;
        ram_sums_qq <= ram_sums_q;
    end

    assign entry_body = {ram_sums_q, ram_ctrl_q[KEPT-1:HEAD]};

    // ========================================================================
    // Operand records, selected the cycle before the column executes
    // ========================================================================
    // Every source but the accumulator is a register, block RAM output or
    // log entry one cycle ahead, so the execute stage only chooses between
    // the accumulator and these copies.
    reg  [CTRL-1:0] acc_ctrl;
    reg  [CTRL-1:0] log_ctrl [0:1];
    reg  [CTRL-1:0] pre_1, pre_2;
    reg             pre_move_1, pre_move_2;
    reg             pre_fresh;
    reg  [5:0]      pre_age_1, pre_last_1, pre_age_2, pre_last_2, pre_span_1;
    reg  [9:0]      pre_width_1;
    reg             pre_old_1, pre_tall_1;
    reg             pre_acc_1, pre_acc_2, pre_open_1, pre_open_2;

    // Accumulator log of the last sixteen cycles, control and sums
    reg  [3:0]      log_pointer;

    always @(posedge pix_clk)
        if (pix_rst)
            log_pointer <= 4'd0;
        else
            log_pointer <= log_pointer + 4'd1;

    (* ram_style = "distributed" *)
    reg  [CTRL-1:0] ctrl_log [0:15];

    always @(posedge pix_clk)
        ctrl_log[log_pointer] <= acc_ctrl;

    // Source LOG1 + n was in the accumulator n cycles ago. The read
    // addresses are formed a cycle ahead from the sources of the stage
    // before and the next log pointer.
    reg  [3:0]      log_read_1, log_read_2;

    always @(posedge pix_clk) begin
        log_read_1 <= (pix_rst ? 4'd0 : log_pointer + 4'd1) - p_src_1[1] + SRC_LOG1;
        log_read_2 <= (pix_rst ? 4'd0 : log_pointer + 4'd1) - p_src_2[1] + SRC_LOG1;
    end

    wire [CTRL-1:0] logged_ctrl_1 = ctrl_log[log_read_1];
    wire [CTRL-1:0] logged_ctrl_2 = ctrl_log[log_read_2];

`ifndef SYNTHESIS
    always @(posedge pix_clk)
        if (!pix_rst && (log_read_1 != log_pointer - p_src_1[2] + SRC_LOG1 ||
                         log_read_2 != log_pointer - p_src_2[2] + SRC_LOG1))
            $error("fdf_feature_engine: log read address out of step with its source");
`endif

    function [CTRL-1:0] early_ctrl(input [3:0] source);
        begin
            case (source)
                SRC_RAM2:         early_ctrl = ram_ctrl_now;
                SRC_LOG1:         early_ctrl = acc_ctrl;
                SRC_LOG1 + 4'd1,
                SRC_LOG1 + 4'd2,
                SRC_LOG1 + 4'd3,
                SRC_LOG5:         early_ctrl = logged_ctrl_2;
                default:          early_ctrl = {CTRL{1'b0}};
            endcase
        end
    endfunction

    // Ages of the second RAM word are formed apart from those of the other
    // sources, because the word comes straight from the block RAM output
    wire [5:0] raw_first = age(ram_ctrl_now[FIRST +: 6]);
    wire [5:0] raw_last  = age(ram_ctrl_now[LAST +: 6]);
    wire       raw_move  = ram_ctrl_now[STATE +: 2] == OPEN && ram_ctrl_now[BASE] != row_base;

    // Port 1 is always read first, so it never takes the second RAM word
    reg  [CTRL-1:0] early_1;

    always @(*)
        case (p_src_1[2])
            SRC_RAM1:         early_1 = ram_ctrl_q;
            SRC_LOG1:         early_1 = acc_ctrl;
            SRC_LOG1 + 4'd1,
            SRC_LOG1 + 4'd2,
            SRC_LOG1 + 4'd3,
            SRC_LOG5:         early_1 = logged_ctrl_1;
            default:          early_1 = {CTRL{1'b0}};
        endcase
    wire [CTRL-1:0] early_2 = early_ctrl(p_src_2[2]);

    // First and last lines of port 2 from the log sources
    wire [11:0]     lines_2 = p_src_2[2] == SRC_LOG1 ? {acc_ctrl[LAST +: 6], acc_ctrl[FIRST +: 6]}
                                                     : {logged_ctrl_2[LAST +: 6], logged_ctrl_2[FIRST +: 6]};

    wire [5:0]      early_age  = age(early_1[FIRST +: 6]);
    wire            from_ram_1 = p_src_1[2] == SRC_RAM1;

    // An open record is kept against the base row of the current line. A
    // stored one with an older base has its sums moved as they are picked.
    always @(posedge pix_clk) begin
        pre_1 <= early_1;
        pre_2 <= early_2;
        if (early_1[STATE +: 2] == OPEN)
            pre_1[BASE] <= row_base;
        if (early_2[STATE +: 2] == OPEN)
            pre_2[BASE] <= row_base;
        pre_acc_1  <= p_src_1[2] == SRC_ACC;
        pre_acc_2  <= p_src_2[2] == SRC_ACC;
        pre_open_1 <= early_1[STATE +: 2] == OPEN;
        pre_open_2 <= early_2[STATE +: 2] == OPEN;
        pre_move_1 <= from_ram_1 && early_1[STATE +: 2] == OPEN && early_1[BASE] != row_base;
        pre_move_2 <= p_src_2[2] == SRC_RAM2 && raw_move;
        pre_fresh  <= {1'b0, p_label[2]} >= first_unused || early_1[GEN +: 6] != p_gen[2];

        // Port 1 never reads the second RAM word, so its age is formed here
        pre_age_1  <= early_age;
        pre_last_1 <= age(early_1[LAST +: 6]);
        pre_span_1 <= early_1[LAST +: 6] - early_1[FIRST +: 6];
        pre_width_1 <= early_1[RIGHT +: 10] - early_1[LEFT +: 10];
        pre_age_2  <= p_src_2[2] == SRC_RAM2 ? raw_first : age(lines_2[5:0]);
        pre_last_2 <= p_src_2[2] == SRC_RAM2 ? raw_last : age(lines_2[11:6]);
        pre_old_1  <= early_age >= deadline;
        pre_tall_1 <= {2'd0, early_age} >= large_extent;
    end

    // ========================================================================
    // Slot pool
    // ========================================================================
    // Slots never used since reset are issued in order first, as labels
    // are, so the spare list needs no sweep. A returned slot is written to
    // the spare list a cycle later and can be issued two cycles after that.
    localparam [POOL_ADDRESS:0] POOL_SLOTS = 1 << POOL_ADDRESS;

    wire                    slot_take;
    reg                     take_1;
    reg  [24:0]             taken_1;
    reg                     return_valid;
    reg  [8:0]              return_slot;
    reg  [POOL_ADDRESS:0]   slots_issued;
    reg                     issue_new;          // slots_issued != POOL_SLOTS
    reg  [POOL_ADDRESS:0]   spare_head, spare_tail;
    reg                     spare_ready;
    wire [POOL_ADDRESS-1:0] spare_q;

    wire                    slot_ready = issue_new || spare_ready;
    wire [8:0]              new_slot   = issue_new ? {{(9-POOL_ADDRESS){1'b0}}, slots_issued[POOL_ADDRESS-1:0]}
                                                   : {{(9-POOL_ADDRESS){1'b0}}, spare_q};
    wire                    spare_pop  = slot_take && !issue_new && spare_ready;
    wire [POOL_ADDRESS:0]   spare_next = spare_head + {{POOL_ADDRESS{1'b0}}, spare_pop};

`ifndef SYNTHESIS
    always @(posedge pix_clk)
        if (!pix_rst && issue_new != (slots_issued != POOL_SLOTS))
            $error("fdf_feature_engine: issue flag out of step with the issued count");
`endif

    // The head of the list is read every cycle. A read that meets the write
    // of the same entry is marked not ready.
    fdf_feature_ram #(.WIDTH(POOL_ADDRESS), .ADDRESS(POOL_ADDRESS)) spare_list (
        .clk           (pix_clk),
        .write_enable  (return_valid),
        .write_address (spare_tail[POOL_ADDRESS-1:0]),
        .write_data    (return_slot[POOL_ADDRESS-1:0]),
        .read_address  (spare_next[POOL_ADDRESS-1:0]),
        .read_data     (spare_q)
    );

    always @(posedge pix_clk)
        if (pix_rst) begin
            slots_issued <= {(POOL_ADDRESS+1){1'b0}};
            issue_new    <= 1'b1;
            spare_head   <= {(POOL_ADDRESS+1){1'b0}};
            spare_tail   <= {(POOL_ADDRESS+1){1'b0}};
            spare_ready  <= 1'b0;
        end else begin
            if (slot_take && issue_new) begin
                slots_issued <= slots_issued + 1'b1;
                if (slots_issued == POOL_SLOTS - 1'b1)
                    issue_new <= 1'b0;
            end
            spare_head  <= spare_next;
            if (return_valid)
                spare_tail <= spare_tail + 1'b1;
            spare_ready <= spare_next != spare_tail;
        end

    // ========================================================================
    // Execute
    // ========================================================================
    // A union is finished in the cycle after its column, together with the
    // next column, which is always a continuing pixel or background. Other
    // columns finish in their own cycle. Every column's table writes and
    // sums leave one cycle after it executes.
    reg             acc_old, acc_tall;
    reg  [5:0]      acc_last;
    reg  [5:0]      acc_age;
    reg  [9:0]      acc_label;
    reg             union_pending;

    wire x_pixel    = x_valid && p_pixel[3];
    wire x_union    = x_valid && p_union[3];
    wire x_close_on = x_valid && p_close_on[3];
    wire x_continue = pre_acc_1;
    wire u_finish   = union_pending;
    wire u_start    = x_union;
    wire x_normal   = !u_finish && !u_start;
    wire queue_full;

    // Column constants, formed a cycle ahead
    reg  [10:0] column_low, column_high;
    reg         extent_zero, extent_small, edge_column, edge_before;

    always @(posedge pix_clk) begin
        column_low   <= {1'b0, p_column[2]} - {3'd0, large_extent};
        column_high  <= {1'b0, p_column[2]} + {3'd0, large_extent};
        extent_zero  <= large_extent == 8'd0;
        extent_small <= large_extent <= 8'd1;
        edge_column  <= p_column[2] == 10'd4 || p_column[2] == 10'd539;
        edge_before  <= p_column[2] == 10'd5 || p_column[2] == 10'd540;
    end

    // left <= limit for an unsigned column and a signed limit
    function below(input [9:0] column, input [10:0] limit);
        below = !limit[10] && {1'b0, column} <= limit;
    endfunction

    // Flags of the second copy
    wire       pre_old_2  = pre_age_2 >= deadline;
    wire       pre_tall_2 = {2'd0, pre_age_2} >= large_extent;

    // ------------------------------------------------------------------------
    // Continuing pixel
    // ------------------------------------------------------------------------
    // The deadline cannot fire on a continuing pixel, because the record's
    // first line and state were tested at its first pixel of the row, and
    // the width only grows when the pixel lies right of the record.
    reg [CTRL-1:0] continued;
    reg            continue_large;

    always @(*) begin
        continued = acc_ctrl;
        continue_large = 1'b0;
        if (acc_ctrl[STATE +: 2] == OPEN) begin
            continued[AREA +: 13] = acc_ctrl[AREA +: 13] + 13'd1;
            if (x_column > acc_ctrl[RIGHT +: 10]) begin
                continued[RIGHT +: 10] = x_column;
                if (below(acc_ctrl[LEFT +: 10], column_low))
                    continued[WIDE] = 1'b1;
            end
            continued[LAST +: 6] = row_line;
            continued[TRUNC]     = acc_ctrl[TRUNC] || edge_column;
            continued[STEP]      = acc_ctrl[STEP] || p_step[3];
            continue_large = acc_ctrl[AREA +: 13] >= {1'b0, large_area} ||
                             (x_column > acc_ctrl[RIGHT +: 10] && below(acc_ctrl[LEFT +: 10], column_low) &&
                              acc_tall);
            if (continue_large) begin
                continued[STATE +: 2] = CLASSIFIED;
                continued[CLASS +: 3] = CLASS_MAIN;
                continued[FLAGS +: 3] = continued[TRUNC] ? FLAG_TRUNCATED : 3'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Loaded or fresh record
    // ------------------------------------------------------------------------
    // A fresh record is open, has no pixel yet and is 0 lines old. It takes
    // a slot, and without one it is classed uncertain at once.
    wire        loaded_open = pre_fresh ? slot_ready : pre_1[STATE +: 2] == OPEN;
    wire        loaded_old  = !pre_fresh && pre_old_1;
    wire        loaded_tall = pre_fresh ? extent_zero : pre_tall_1;
    wire [5:0]  loaded_age  = pre_fresh ? 6'd0 : pre_age_1;
    wire        load_push   = loaded_open && loaded_old;
    wire        load_add    = loaded_open && !loaded_old;
    wire        load_wide   = extent_zero || (!pre_fresh &&
                              (pre_1[WIDE] || below(pre_1[LEFT +: 10], column_low) ||
                               !column_high[10] && {1'b0, pre_1[RIGHT +: 10]} >= column_high));
    wire        load_area   = pre_fresh ? large_area == 12'd0 : pre_1[AREA +: 13] >= {1'b0, large_area};
    wire        load_large  = load_add && (load_area || (load_wide && loaded_tall));
    wire        load_left   = pre_fresh || x_column < pre_1[LEFT +: 10];
    wire        load_right  = pre_fresh || x_column > pre_1[RIGHT +: 10];

    // ------------------------------------------------------------------------
    // Union, first cycle: the joined record
    // ------------------------------------------------------------------------
    // The survivor is port 2, the absorbed label port 1. Source and state
    // flags of both copies are registered apart to keep the joined record's
    // selects shallow.
    wire            x_is_acc  = pre_acc_2;
    wire            y_is_acc  = pre_acc_1;
    wire            acc_open  = acc_ctrl[STATE +: 2] == OPEN;
    wire [CTRL-1:0] union_x   = x_is_acc ? acc_ctrl : pre_2;
    wire [CTRL-1:0] union_y   = y_is_acc ? acc_ctrl : pre_1;
    wire [5:0]      age_x     = x_is_acc ? acc_age : pre_age_2;
    wire [5:0]      age_y     = y_is_acc ? acc_age : pre_age_1;
    wire            x_open    = x_is_acc ? acc_open : pre_open_2;
    wire            y_open    = y_is_acc ? acc_open : pre_open_1;

    // The joined record is old or tall when either part is
    wire            old_x     = x_is_acc ? acc_old : pre_old_2;
    wire            old_y     = y_is_acc ? acc_old : pre_old_1;
    wire            tall_x    = x_is_acc ? acc_tall : pre_tall_2;
    wire            tall_y    = y_is_acc ? acc_tall : pre_tall_1;

    // Width of two open records, crossed terms against the limit
    wire [10:0] x_left_limit  = {1'b0, union_x[LEFT +: 10]} + {3'd0, large_extent};
    wire [10:0] y_left_limit  = {1'b0, union_y[LEFT +: 10]} + {3'd0, large_extent};
    wire        cross_wide    = {1'b0, union_y[RIGHT +: 10]} >= x_left_limit ||
                                {1'b0, union_x[RIGHT +: 10]} >= y_left_limit;

    reg  [CTRL-1:0] joined;
    reg  [5:0]      joined_age;

    always @(*) begin
        joined     = union_x;
        joined_age = age_x;
        if (x_open && y_open) begin
            joined[AREA +: 13] = union_x[AREA +: 13] + union_y[AREA +: 13];
            if (union_y[LEFT +: 10] < union_x[LEFT +: 10])
                joined[LEFT +: 10] = union_y[LEFT +: 10];
            if (union_y[RIGHT +: 10] > union_x[RIGHT +: 10])
                joined[RIGHT +: 10] = union_y[RIGHT +: 10];
            if (age_y > age_x) begin
                joined[FIRST +: 6] = union_y[FIRST +: 6];
                joined_age         = age_y;
            end
            if (union_y[LAST +: 6] == row_line)
                joined[LAST +: 6] = row_line;
            joined[TRUNC] = union_x[TRUNC] || union_y[TRUNC];
            joined[STEP]  = union_x[STEP] || union_y[STEP];
            joined[WIDE]  = union_x[WIDE] || union_y[WIDE] || cross_wide;
        end else if (x_open) begin
            joined           = union_y;
            joined[GEN +: 6] = union_x[GEN +: 6];
            joined[SETTAG]   = union_x[SETTAG];
            joined_age       = age_y;
        end else if (!y_open) begin
            joined[STATE +: 2] = CLASSIFIED;
            joined[FLAGS +: 3] = union_x[FLAGS +: 3] | union_y[FLAGS +: 3];
            if (!(union_x[STATE +: 2] == CLASSIFIED && union_y[STATE +: 2] == CLASSIFIED &&
                  union_x[CLASS +: 3] == union_y[CLASS +: 3])) begin
                joined[CLASS +: 3] = CLASS_UNCERTAIN;
                joined[FLAGS +: 3] = union_x[FLAGS +: 3] | union_y[FLAGS +: 3] | FLAG_UNCERTAIN;
            end
        end
    end

    // The joined record keeps the earlier first line and the later last
    // line of its parts. Port 2 is the survivor x, port 1 the absorbed y.
    wire       both_open  = x_open && y_open;
    wire [5:0] last_x     = x_is_acc ? acc_last : pre_last_2;
    wire [5:0] last_y     = y_is_acc ? acc_last : pre_last_1;
    wire       newest_x   = !x_open || (both_open && last_x <= last_y);

    // Large width of each part at the union's column, for its own pixel
    function reaches(input [CTRL-1:0] record);
        reaches = record[WIDE] || below(record[LEFT +: 10], column_low) ||
                  !column_high[10] && {1'b0, record[RIGHT +: 10]} >= column_high;
    endfunction

    wire       acc_reaches  = reaches(acc_ctrl);
    wire       pre1_reaches = reaches(pre_1);
    wire       pre2_reaches = reaches(pre_2);

    // Height of the joined record, from the spans of every pairing of first
    // and last line formed beside the picks. It only counts when both parts
    // are open, and then the span is never negative.
    wire       first_y    = (both_open && age_y > age_x) || (x_open && !y_open);
    wire [5:0] span_xx    = age_x - last_x;
    wire [5:0] span_xy    = age_x - last_y;
    wire [5:0] span_yx    = age_y - last_x;
    wire [5:0] span_yy    = age_y - last_y;

    // Sums of a union are added in two parts. Port 1 goes first, because
    // its RAM word arrives a cycle before that of port 2, unless port 2 is
    // held in the accumulator. A part whose sums the join drops is left out.
    wire       x_used      = both_open || !x_open;
    wire       y_used      = x_open;
    wire       x_first     = x_is_acc && x_used;
    wire [3:0] used_src_1  = y_used ? p_src_1[3] : SRC_NONE;
    wire [3:0] used_src_2  = x_used ? p_src_2[3] : SRC_NONE;
    wire [3:0] first_src   = x_first ? used_src_2 : used_src_1;
    wire [3:0] second_src  = x_first ? used_src_1 : used_src_2;

    // Registered union
    reg  [5:0]      j_last, j_span;
    reg  [CTRL-1:0] j_record;
    reg             j_push, j_tall, j_step, j_reaches;
    reg  [9:0]      j_absorbed, j_survivor;
    reg  [5:0]      j_absorbed_gen;
    reg  [3:0]      j_first_src, j_second_src, j_first_address;
    reg             j_second;

    always @(posedge pix_clk) begin
        if (pix_rst)
            union_pending <= 1'b0;
        else
            union_pending <= u_start && !u_finish;
        if (u_start) begin
            j_record       <= joined;
            j_push         <= x_open && y_open && (old_x || old_y);
            j_tall         <= tall_x || tall_y;
            j_reaches      <= extent_zero || (x_is_acc ? acc_reaches : pre2_reaches) ||
                              (y_is_acc ? acc_reaches : pre1_reaches);
            j_step         <= p_step[3];
            j_absorbed     <= p_absorbed[3];
            j_absorbed_gen <= p_absorbed_gen[3];
            j_survivor     <= p_survivor[3];
            j_first_src    <= first_src;
            j_second_src   <= second_src;
            j_first_address <= log_pointer + 4'd4 - first_src;
            j_second       <= second_src != SRC_NONE;
            j_last         <= newest_x ? last_x : last_y;
            j_span         <= first_y ? (newest_x ? span_yx : span_yy) : (newest_x ? span_xx : span_xy);
        end
    end

    // Extents tests for a provisional class, of port 1 and of the joined
    // record. They only count for an open record, whose first line is at
    // most 33 lines old, so its height is the difference of its last and
    // first line modulo 64.
    wire [2:0] early_width = formed_tests(pre_width_1);
    wire [2:0] early_tall  = formed_tests({4'd0, pre_span_1});
    wire [2:0] early_tests = {early_width[2] && early_tall[2], early_width[1] || early_tall[1],
                              early_width[0] || early_tall[0]};

    // Provisional class of port 1
    wire       early_serif = pre_1[AREA +: 13] <= {5'd0, limit_area} && early_tests[2];
    wire [2:0] early_code  = pre_1[STEP]  ? CLASS_JOG :
                             pre_1[TRUNC] ? (!early_tests[1] ? CLASS_UNCERTAIN :
                                             early_tests[0] ? CLASS_BAR : CLASS_MAIN) :
                             early_tests[0] && early_tests[1] ? CLASS_BAR :
                             early_serif ? CLASS_SERIF : CLASS_MAIN;
    wire [5:0] early_class = {pre_1[TRUNC] ? FLAG_TRUNCATED | FLAG_PROVISIONAL : FLAG_PROVISIONAL, early_code};

    // ------------------------------------------------------------------------
    // Union, second cycle: the union's pixel and the next column
    // ------------------------------------------------------------------------
    // The union's pixel and then the next column's pixel, if the record
    // stays open, are both decided from the registered union.
    wire       j_open      = j_record[STATE +: 2] == OPEN;
    wire       j_add       = j_open && !j_push;
    wire       j_area_lim  = j_record[AREA +: 13] >= {1'b0, large_area};
    wire       j_area_one  = area_zero || j_record[AREA +: 13] >= {1'b0, area_before};
    wire       j_width     = j_record[WIDE] || j_reaches;
    wire       j_large     = j_add && (j_area_lim || (j_width && j_tall));
    wire       j_left      = x_column - 10'd1 < j_record[LEFT +: 10];
    wire       j_right     = x_column - 10'd1 > j_record[RIGHT +: 10];
    wire       next_add    = x_pixel && j_add && !j_large;
    wire       next_right  = x_column > j_record[RIGHT +: 10];
    wire       next_wide   = next_right && (below(j_record[LEFT +: 10], column_low) || extent_small);
    wire       next_large  = next_add && (j_area_one || (next_wide && j_tall));
    wire [2:0] j_width_tests = span_tests(j_record[RIGHT +: 10], j_record[LEFT +: 10]);
    wire [2:0] j_tall_tests  = formed_tests({4'd0, j_span});
    wire       j_thin      = j_width_tests[0] || j_tall_tests[0];
    wire       j_long      = j_width_tests[1] || j_tall_tests[1];
    wire       j_extent    = j_width_tests[2] && j_tall_tests[2];
    wire       j_serif     = j_record[AREA +: 13] <= {5'd0, limit_area} && j_extent;
    wire [2:0] j_code      = j_record[STEP]  ? CLASS_JOG :
                             j_record[TRUNC] ? (!j_long ? CLASS_UNCERTAIN : j_thin ? CLASS_BAR : CLASS_MAIN) :
                             j_thin && j_long ? CLASS_BAR :
                             j_serif ? CLASS_SERIF : CLASS_MAIN;
    wire [5:0] j_class     = {j_record[TRUNC] ? FLAG_TRUNCATED | FLAG_PROVISIONAL : FLAG_PROVISIONAL, j_code};

    reg  [7:0]     union_state;
    reg  [CTRL-1:0] finished_union;
    reg  [CTRL-1:0] finished_next;

    always @(*) begin
        if (j_push)
            union_state = queue_full ? {j_class, CLASSIFIED} :
                                       {j_record[FLAGS +: 3], j_record[CLASS +: 3], QUEUED};
        else if (j_large)
            union_state = {j_record[TRUNC] || edge_before ? FLAG_TRUNCATED : 3'd0, CLASS_MAIN, CLASSIFIED};
        else
            union_state = {j_record[FLAGS +: 3], j_record[CLASS +: 3], j_record[STATE +: 2]};

        finished_union = j_record;
        {finished_union[FLAGS +: 3], finished_union[CLASS +: 3], finished_union[STATE +: 2]} = union_state;
        if (j_push)
            finished_union[HOLD] = !queue_full;
        if (j_add) begin
            finished_union[AREA +: 13] = j_record[AREA +: 13] + 13'd1;
            if (j_left)
                finished_union[LEFT +: 10] = x_column - 10'd1;
            if (j_right)
                finished_union[RIGHT +: 10] = x_column - 10'd1;
            finished_union[LAST +: 6] = row_line;
            finished_union[TRUNC]     = j_record[TRUNC] || edge_before;
            finished_union[STEP]      = j_record[STEP] || j_step;
            finished_union[WIDE]      = j_width;
        end

        finished_next = finished_union;
        finished_next[AREA +: 13] = j_record[AREA +: 13] + {12'd0, j_add} + {12'd0, next_add};
        if (next_add) begin
            if (next_right)
                finished_next[RIGHT +: 10] = x_column;
            finished_next[TRUNC] = finished_union[TRUNC] || edge_column;
            finished_next[STEP]  = finished_union[STEP] || p_step[3];
            finished_next[WIDE]  = finished_union[WIDE] || next_wide;
        end
        if (next_large) begin
            finished_next[STATE +: 2] = CLASSIFIED;
            finished_next[CLASS +: 3] = CLASS_MAIN;
            finished_next[FLAGS +: 3] = finished_next[TRUNC] ? FLAG_TRUNCATED : 3'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Close
    // ------------------------------------------------------------------------
    wire close_push = x_normal && x_close_on && !p_overflow[3] && pre_1[STATE +: 2] == OPEN;
    wire close_flag = x_normal && x_close_on && p_overflow[3];
    wire load_now   = x_normal && x_pixel && !x_continue;
    wire push_now   = (load_now && load_push) || close_push || (u_finish && j_push);
    wire provisional = push_now && queue_full;


    reg [7:0] closed_state;

    always @(*) begin
        closed_state = {pre_1[FLAGS +: 3], pre_1[CLASS +: 3], pre_1[STATE +: 2]};
        if (close_flag)
            closed_state = {pre_1[FLAGS +: 3] | FLAG_UNCERTAIN, CLASS_UNCERTAIN, CLASSIFIED};
        else if (close_push)
            closed_state = queue_full ? {early_class, CLASSIFIED} : {pre_1[FLAGS +: 3], pre_1[CLASS +: 3], QUEUED};
    end

    // ------------------------------------------------------------------------
    // Loaded record after its pixel
    // ------------------------------------------------------------------------
    reg [CTRL-1:0] load_result;

    always @(*) begin
        load_result = pre_1;
        if (pre_fresh) begin
            load_result[GEN +: 6]   = p_gen[3];
            load_result[STATE +: 2] = OPEN;
            load_result[CLASS +: 3] = 3'd0;
            load_result[FLAGS +: 3] = 3'd0;
            load_result[SETTAG]     = row_tag;
            load_result[TRUNC]      = 1'b0;
            load_result[STEP]       = 1'b0;
            load_result[BASE]       = row_base;
            load_result[FIRST +: 6] = row_line;
            load_result[SLOT +: 9]  = new_slot;
            load_result[HOLD]       = 1'b0;
            if (!slot_ready) begin
                load_result[STATE +: 2] = CLASSIFIED;
                load_result[CLASS +: 3] = CLASS_UNCERTAIN;
                load_result[FLAGS +: 3] = FLAG_UNCERTAIN;
            end
        end
        if (load_push) begin
            load_result[STATE +: 2] = QUEUED;
            load_result[HOLD]       = !queue_full;
            if (queue_full) begin
                load_result[STATE +: 2] = CLASSIFIED;
                {load_result[FLAGS +: 3], load_result[CLASS +: 3]} = early_class;
            end
        end
        if (load_add) begin
            load_result[AREA +: 13] = (pre_fresh ? 13'd0 : pre_1[AREA +: 13]) + 13'd1;
            if (load_left)
                load_result[LEFT +: 10] = x_column;
            if (load_right)
                load_result[RIGHT +: 10] = x_column;
            load_result[LAST +: 6] = row_line;
            load_result[TRUNC]     = (!pre_fresh && pre_1[TRUNC]) || edge_column;
            load_result[STEP]      = (!pre_fresh && pre_1[STEP]) || p_step[3];
            load_result[WIDE]      = load_wide;
        end
        if (load_large) begin
            load_result[STATE +: 2] = CLASSIFIED;
            load_result[CLASS +: 3] = CLASS_MAIN;
            load_result[FLAGS +: 3] = load_result[TRUNC] ? FLAG_TRUNCATED : 3'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Slot returns
    // ------------------------------------------------------------------------
    // A record gives its slot back when it is classed, and a union gives back
    // the slot of the part whose record the join drops. A queued record's
    // slot stays with its queue entry until the batch has read it. Returns
    // never meet, because a union's two cycles run no other column.
    wire       load_return     = load_now && (load_large || (load_push && queue_full));
    wire       continue_return = x_normal && x_pixel && x_continue && continue_large;
    wire       close_return    = x_normal && x_close_on && pre_1[STATE +: 2] == OPEN && (p_overflow[3] || queue_full);
    wire       union_return    = u_start && (x_open || y_open);
    wire       join_return     = u_finish && ((j_push && queue_full) || j_large || next_large);

    assign slot_take = load_now && pre_fresh;

    always @(posedge pix_clk) begin
        if (pix_rst)
            return_valid <= 1'b0;
        else
            return_valid <= load_return || continue_return || close_return || union_return || join_return || take_1;
        return_slot <= u_finish    ? j_record[SLOT +: 9] :
                       u_start     ? (y_open ? union_y[SLOT +: 9] : union_x[SLOT +: 9]) :
                       take_1      ? taken_1[8:0] :
                       x_continue  ? acc_ctrl[SLOT +: 9] :
                       slot_take   ? new_slot : pre_1[SLOT +: 9];
    end

`ifndef SYNTHESIS
    // A slot is issued only when free and given back only when issued, and
    // the pool never runs dry
    reg [(1<<POOL_ADDRESS)-1:0] slot_in_use;

    always @(posedge pix_clk)
        if (pix_rst)
            slot_in_use <= {(1<<POOL_ADDRESS){1'b0}};
        else begin
            if (return_valid) begin
                if (!slot_in_use[return_slot[POOL_ADDRESS-1:0]])
                    $error("fdf_feature_engine: slot %0d returned but not issued", return_slot);
                slot_in_use[return_slot[POOL_ADDRESS-1:0]] <= 1'b0;
            end
            if (slot_take && slot_ready) begin
                if (slot_in_use[new_slot[POOL_ADDRESS-1:0]])
                    $error("fdf_feature_engine: slot %0d issued twice", new_slot);
                slot_in_use[new_slot[POOL_ADDRESS-1:0]] <= 1'b1;
            end
            if (slot_take && !slot_ready)
                $error("fdf_feature_engine: record pool empty, label %0d classed uncertain", p_label[3]);
        end
`endif

    // ------------------------------------------------------------------------
    // Accumulator, log and events
    // ------------------------------------------------------------------------
    // Age of the accumulator's last line, 0 once a pixel of the row is in
    always @(posedge pix_clk)
        if (u_finish)
            acc_last <= j_add || next_add ? 6'd0 : j_last;
        else if (x_normal && x_pixel)
            acc_last <= x_continue ? (acc_ctrl[STATE +: 2] == OPEN ? 6'd0 : acc_last) :
                        load_add || pre_fresh ? 6'd0 : pre_last_1;

    always @(posedge pix_clk) begin
        if (u_finish) begin
            acc_ctrl <= finished_next;
        end else if (x_normal && x_pixel) begin
            acc_ctrl  <= x_continue ? continued : load_result;
            acc_label <= p_label[3];
            if (!x_continue) begin
                acc_old  <= loaded_old;
                acc_tall <= loaded_tall;
                acc_age  <= loaded_age;
            end
        end else if (u_start) begin
            acc_label <= p_survivor[3];
            acc_old   <= old_x || old_y;
            acc_tall  <= tall_x || tall_y;
            acc_age   <= joined_age;
        end

        log_ctrl[0] <= acc_ctrl;
        log_ctrl[1] <= log_ctrl[0];
    end

    always @(posedge pix_clk)
        if (pix_rst)
            first_unused <= 11'd1;
        else if (load_now && pre_fresh && {1'b0, p_label[3]} >= first_unused)
            first_unused <= {1'b0, p_label[3]} + 11'd1;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            count_features    <= 1'b0;
            count_forced      <= 1'b0;
            count_large       <= 1'b0;
            count_provisional <= 1'b0;
            count_overflow    <= 1'b0;
        end else begin
            count_features    <= x_valid && p_close[3];
            count_forced      <= (load_now && load_push) || (u_finish && j_push);
            count_large       <= (x_normal && x_pixel && (x_continue ? continue_large : load_large)) ||
                                 (u_finish && (j_large || next_large));
            count_provisional <= provisional;
            count_overflow    <= x_valid && p_close[3] && p_overflow[3];
        end
    end

    // Feature rows for the association
    always @(posedge pix_clk) begin
        if (pix_rst) begin
            feature_valid <= 1'b0;
            feature_first <= 1'b0;
        end else begin
            feature_valid <= x_valid && !p_flush[3];
            feature_first <= x_valid && x_column == 10'd0;
        end
        feature_label      <= p_label[3];
        feature_generation <= p_gen[3];
    end

    // ------------------------------------------------------------------------
    // Table writes of each column, one cycle late
    // ------------------------------------------------------------------------
    // A normal column's writes wait one cycle in the v0 registers, a union's
    // are formed in its second cycle and go straight on.
    reg         v0_link_we,  v0_free_we,  v0_state_we;
    reg  [9:0]  v0_link_at,  v0_free_at,  v0_state_at;
    reg  [15:0] v0_link;
    reg  [16:0] v0_free;
    reg  [7:0]  v0_state;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            v0_link_we  <= 1'b0;
            v0_free_we  <= 1'b0;
            v0_state_we <= 1'b0;
        end else begin
            v0_link_we  <= x_normal && x_pixel && !x_continue && pre_fresh;
            v0_free_we  <= (x_normal && x_pixel && !x_continue && pre_fresh) || (x_normal && x_close_on);
            v0_state_we <= (x_normal && (x_pixel || x_close_on)) || (u_finish && x_pixel);
        end
        v0_link_at  <= p_label[3];
        v0_link     <= {p_gen[3], p_label[3]};
        v0_free_at  <= x_pixel ? p_label[3] : p_closed[3];
        v0_free     <= x_pixel ? 17'd0 : {1'b1, row_stamp};
        v0_state_at <= u_finish ? j_survivor : x_pixel ? p_label[3] : p_closed[3];
        v0_state    <= u_finish ? {finished_next[FLAGS +: 3], finished_next[CLASS +: 3], finished_next[STATE +: 2]} :
                       x_pixel ? (x_continue ? {continued[FLAGS +: 3], continued[CLASS +: 3], continued[STATE +: 2]}
                                             : {load_result[FLAGS +: 3], load_result[CLASS +: 3],
                                                load_result[STATE +: 2]}) :
                       closed_state;
    end

    // ========================================================================
    // Sums, two cycles after the control part
    // ========================================================================
    // The operand of column c is chosen one cycle after it executes and
    // added in the next. A union of two open parts adds one part with its
    // own pixel and the other part with the next column, which only ever
    // continues, so one operand path serves every column.
    reg  [SUMS-1:0] acc_sums;

    // Sums of the last sixteen cycles, for records evicted too recently to
    // be read back from the table
    (* ram_style = "distributed" *)
    reg  [SUMS-1:0] log_sums [0:15];

    // Operation of a column: sources and whether its pixel is added
    reg        d_valid, d_add;
    reg  [3:0] d_src_1, d_address;
    reg  [9:0] d_column;
    reg [18:0] d_square;
    reg [15:0] d_product;
    reg        d_evict;
    reg  [9:0] d_evict_label;

    wire [3:0] n_src_1 = x_continue ? SRC_ACC : pre_fresh ? SRC_NONE : p_src_1[3];

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            d_valid <= 1'b0;
            d_evict <= 1'b0;
        end else begin
            d_valid <= (x_normal && x_pixel) || (u_finish && x_pixel);
            d_evict <= x_valid && p_evict[3];
        end
        d_src_1       <= u_finish ? SRC_ACC : n_src_1;
        d_address     <= log_pointer + 4'd4 - n_src_1;
        d_add         <= u_finish ? next_add : x_continue ? acc_ctrl[STATE +: 2] == OPEN : load_add;
        d_column      <= x_column;
        d_square      <= p_square[3];
        d_product     <= p_product[3];
        d_evict_label <= acc_label;
    end

    // The union's own operation, formed in its second cycle
    reg  [9:0]  union_column;
    reg  [18:0] union_square;
    reg  [15:0] union_product;

    always @(posedge pix_clk)
        if (u_start) begin
            union_column  <= x_column;
            union_square  <= p_square[3];
            union_product <= p_product[3];
        end

    // Second part of a union
    reg        second_valid;
    reg  [3:0] second_held, second_address;

    always @(posedge pix_clk) begin
        if (pix_rst)
            second_valid <= 1'b0;
        else
            second_valid <= u_finish && j_second;
        second_held    <= j_second_src;
        second_address <= log_pointer + 4'd3 - j_second_src;
    end

    wire       o_valid   = u_finish || d_valid || second_valid;
    wire [3:0] o_src     = u_finish ? j_first_src : second_valid ? second_held : d_src_1;
    wire       o_acc     = u_finish ? j_first_src == SRC_ACC : second_valid || d_src_1 == SRC_ACC;
    wire       o_add     = u_finish ? j_add : d_add;
    wire [9:0] o_column  = u_finish ? union_column : d_column;
    wire [18:0] o_square = u_finish ? union_square : d_square;
    wire [15:0] o_product = u_finish ? union_product : d_product;

    // RAM word of the last read, moved to the current base and held until
    // the next read. Port 1 is taken while its column executes and port 2
    // a cycle later. A move is only flagged for an open part, and a union
    // uses the sums of an open part only when the other part is open too,
    // so the flag needs no union term.
    reg  [12:0]     ram_area_qq;
    reg  [SUMS-1:0] ram_pick;
    reg             late_read, late_move;

    always @(posedge pix_clk) begin
        ram_area_qq <= ram_ctrl_q[AREA +: 13];
        late_read   <= p_read_2[3];
        late_move   <= pre_move_2;
        if (p_read_1[3] || late_read)
            ram_pick <= (p_read_1[3] ? pre_move_1 : late_move) ? rebase(ram_sums_qq, ram_area_qq) : ram_sums_qq;
    end

    // The log holds the sums after each cycle. Source LOG1 + n is the entry
    // of n + 1 cycles before the operation, one more for the second part of
    // a union. The log address is formed a cycle ahead.
    wire [3:0]      o_address = u_finish ? j_first_address : second_valid ? second_address : d_address;
    wire [SUMS-1:0] logged    = log_sums[o_address];

    // A source without sums clears the register through its reset input.
    // A cycle without an operation adds nothing to the accumulator, so the
    // accumulator and the log take the adder output in every cycle.
    wire            o_ram      = o_src == SRC_RAM1 || o_src == SRC_RAM2;
    wire            o_none     = !o_valid || !o_ram && (o_src < SRC_LOG1 || o_src > SRC_LOG5);
    wire            o_pixel    = o_valid && o_add;
    wire [SUMS-1:0] early_sums = o_ram ? ram_pick : logged;

    reg             s_evict, s_acc;
    reg  [9:0]      s_column;
    reg  [18:0]     s_square;
    reg  [15:0]     s_product;
    reg  [5:0]      s_v;
    reg  [11:0]     s_vv;
    reg  [SUMS-1:0] pre_sums;

    always @(posedge pix_clk) begin
        if (pix_rst)
            s_evict <= 1'b0;
        else
            s_evict <= d_evict;
        s_acc         <= !o_valid || o_acc;
        s_column      <= o_pixel ? o_column : 10'd0;
        s_square      <= o_pixel ? o_square : 19'd0;
        s_product     <= o_pixel ? o_product : 16'd0;
        s_v           <= o_pixel ? row_v : 6'd0;
        s_vv          <= o_pixel ? row_vv : 12'd0;
        pre_sums      <= o_none ? {SUMS{1'b0}} : early_sums;
    end

    wire [SUMS-1:0] held_sums    = s_acc ? acc_sums : {SUMS{1'b0}};
    wire [SUMS-1:0] contribution = {13'd0, s_product, 13'd0, s_vv, 13'd0, s_v, 13'd0, s_square, 13'd0, s_column};

    reg [SUMS-1:0] sums_next;

    always @(*) begin
        sums_next[SU +: 23]  = held_sums[SU +: 23]  + pre_sums[SU +: 23]  + contribution[SU +: 23];
        sums_next[SUU +: 32] = held_sums[SUU +: 32] + pre_sums[SUU +: 32] + contribution[SUU +: 32];
        sums_next[SV +: 19]  = held_sums[SV +: 19]  + pre_sums[SV +: 19]  + contribution[SV +: 19];
        sums_next[SVV +: 25] = held_sums[SVV +: 25] + pre_sums[SVV +: 25] + contribution[SVV +: 25];
        sums_next[SUV +: 29] = held_sums[SUV +: 29] + pre_sums[SUV +: 29] + contribution[SUV +: 29];
    end

    always @(posedge pix_clk) begin
        acc_sums              <= sums_next;
        log_sums[log_pointer] <= sums_next;
    end

    // ========================================================================
    // Class table for look-ups
    // ========================================================================
    // Link table (generation and parent, parent = label for a root) in two
    // copies, release table (flag and slot of the absorb or close) and state
    // table (state, class and flags of a root). Writes of column c reach the
    // tables three cycles after it executes, and a history of two more
    // writes forwards what a read cannot see yet.
    reg         w1_link_we,  w2_link_we,  h1_link_we,  h2_link_we;
    reg  [9:0]  w1_link_at,  w2_link_at,  h1_link_at,  h2_link_at;
    reg  [15:0] w1_link,     w2_link,     h1_link,     h2_link;
    reg         w1_free_we,  w2_free_we,  h1_free_we,  h2_free_we;
    reg  [9:0]  w1_free_at,  w2_free_at,  h1_free_at,  h2_free_at;
    reg  [16:0] w1_free,     w2_free;
    reg         w1_state_we, w2_state_we, h1_state_we, h2_state_we;
    reg  [9:0]  w1_state_at, w2_state_at, h1_state_at, h2_state_at;
    reg  [7:0]  w1_state,    w2_state,    h1_state,    h2_state;

    reg         commit_write;
    reg  [9:0]  commit_root;
    reg  [7:0]  commit_state;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            w1_link_we  <= 1'b0;
            w1_free_we  <= 1'b0;
            w1_state_we <= 1'b0;
        end else begin
            w1_link_we  <= u_finish || (v0_link_we && !commit_write);
            w1_free_we  <= u_finish || (v0_free_we && !commit_write);
            w1_state_we <= u_finish || v0_state_we || commit_write;
        end

        // A union's own writes, formed in its second cycle
        if (u_finish) begin
            w1_link_at  <= j_absorbed;
            w1_link     <= {j_absorbed_gen, j_survivor};
            w1_free_at  <= j_absorbed;
            w1_free     <= {1'b1, row_stamp};
            w1_state_at <= j_survivor;
            w1_state    <= {finished_union[FLAGS +: 3], finished_union[CLASS +: 3], finished_union[STATE +: 2]};
        end else begin
            w1_link_at  <= v0_link_at;
            w1_link     <= v0_link;
            w1_free_at  <= v0_free_at;
            w1_free     <= v0_free;
            w1_state_at <= commit_write ? commit_root : v0_state_at;
            w1_state    <= commit_write ? commit_state : v0_state;
        end

        {w2_link_we, w2_link_at, w2_link}    <= {w1_link_we, w1_link_at, w1_link};
        {h1_link_we, h1_link_at, h1_link}    <= {w2_link_we, w2_link_at, w2_link};
        {h2_link_we, h2_link_at, h2_link}    <= {h1_link_we, h1_link_at, h1_link};
        {w2_free_we, w2_free_at, w2_free}    <= {w1_free_we, w1_free_at, w1_free};
        {h1_free_we, h1_free_at}             <= {w2_free_we, w2_free_at};
        {h2_free_we, h2_free_at}             <= {h1_free_we, h1_free_at};
        {w2_state_we, w2_state_at, w2_state} <= {w1_state_we, w1_state_at, w1_state};
        {h1_state_we, h1_state_at, h1_state} <= {w2_state_we, w2_state_at, w2_state};
        {h2_state_we, h2_state_at, h2_state} <= {h1_state_we, h1_state_at, h1_state};
    end

    reg  [9:0]  view_address_1;
    reg  [9:0]  view_address_2;
    wire [15:0] link_q_1, link_q_2;
    wire [16:0] free_q;
    wire [7:0]  state_q;

    fdf_feature_ram #(.WIDTH(16), .ADDRESS(10)) link_table_1 (
        .clk           (pix_clk),
        .write_enable  (w2_link_we),
        .write_address (w2_link_at),
        .write_data    (w2_link),
        .read_address  (view_address_1),
        .read_data     (link_q_1)
    );

    fdf_feature_ram #(.WIDTH(17), .ADDRESS(10)) free_table (
        .clk           (pix_clk),
        .write_enable  (w2_free_we),
        .write_address (w2_free_at),
        .write_data    (w2_free),
        .read_address  (view_address_1),
        .read_data     (free_q)
    );

    fdf_feature_ram #(.WIDTH(16), .ADDRESS(10)) link_table_2 (
        .clk           (pix_clk),
        .write_enable  (w2_link_we),
        .write_address (w2_link_at),
        .write_data    (w2_link),
        .read_address  (view_address_2),
        .read_data     (link_q_2)
    );

    fdf_feature_ram #(.WIDTH(8), .ADDRESS(10)) state_table (
        .clk           (pix_clk),
        .write_enable  (w2_state_we),
        .write_address (w2_state_at),
        .write_data    (w2_state),
        .read_address  (view_address_2),
        .read_data     (state_q)
    );

    // ========================================================================
    // Look-ups and commits
    // ========================================================================
    // Look-up k is taken while column k + 3 executes and sees the tables as
    // they stand after that column. Its link and release entries are read
    // at that column and completed from the write history, then the root's
    // link and state entries one cycle later. The answer comes six cycles
    // after the request. A commit runs the same way between rows.
    reg         window_commit;
    reg  [4:0]  commit_index;
    reg  [4:0]  commit_count;

    assign lookup_ready = x_valid && x_column >= FIRST_LOOKUP && x_column <= LAST_LOOKUP;

    reg        q_valid  [0:4];
    reg        q_commit [0:4];
    reg  [9:0] q_label  [0:4];
    reg  [5:0] q_gen    [0:4];
    reg  [2:0] q_class  [0:4];
    reg        q_trunc  [0:4];
    reg  [9:0] q_root   [3:4];
    reg  [15:0] q_link  [3:4];
    reg         q_expired [3:4];
    reg  [15:0] link_q_2_r;
    reg  [7:0]  state_q_r;
    reg  [15:0] link_q_1_r;
    reg  [16:0] free_q_r;

    wire take_lookup = lookup_ready && lookup_valid;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            for (i = 0; i < 5; i = i + 1)
                q_valid[i] <= 1'b0;
        end else begin
            q_valid[0] <= take_lookup || window_commit;
            for (i = 1; i < 5; i = i + 1)
                q_valid[i] <= q_valid[i-1];
        end
        q_commit[0] <= window_commit;
        q_label[0]  <= window_commit ? result_label : lookup_label;
        q_gen[0]    <= window_commit ? result_generation : lookup_generation;
        q_class[0]  <= result_class;
        q_trunc[0]  <= result_truncated;
        for (i = 1; i < 5; i = i + 1) begin
            q_commit[i] <= q_commit[i-1];
            q_label[i]  <= q_label[i-1];
            q_gen[i]    <= q_gen[i-1];
            q_class[i]  <= q_class[i-1];
            q_trunc[i]  <= q_trunc[i-1];
        end
        link_q_1_r <= link_q_1;
        free_q_r   <= free_q;
        link_q_2_r <= link_q_2;
        state_q_r  <= state_q;
    end

    always @(*) view_address_1 = q_label[0];

    // First entry: link and release of the label itself. A release still in
    // the write history was made in this row, so it has not expired.
    reg [15:0] link_now;
    wire       free_hit = (h2_free_we && h2_free_at == q_label[2]) || (h1_free_we && h1_free_at == q_label[2]) ||
                          (w2_free_we && w2_free_at == q_label[2]);
    wire       expired  = !free_hit && free_q_r[16] && row_stamp - free_q_r[15:0] > EXPIRY;

    always @(*) begin
        link_now = link_q_1_r;
        if (h2_link_we && h2_link_at == q_label[2])
            link_now = h2_link;
        if (h1_link_we && h1_link_at == q_label[2])
            link_now = h1_link;
        if (w2_link_we && w2_link_at == q_label[2])
            link_now = w2_link;
        view_address_2 = link_now[9:0];
    end

    always @(posedge pix_clk) begin
        q_root[3] <= link_now[9:0];
        q_link[3] <= link_now;
        q_expired[3] <= expired;
        q_root[4] <= q_root[3];
        q_link[4] <= q_link[3];
        q_expired[4] <= q_expired[3];
    end

    // Second entry: link and state of the parent, which must be a root
    reg [15:0] root_link;
    reg [7:0]  root_state;

    always @(*) begin
        root_link  = link_q_2_r;
        root_state = state_q_r;
        if (h2_link_we && h2_link_at == q_root[4])
            root_link = h2_link;
        if (h2_state_we && h2_state_at == q_root[4])
            root_state = h2_state;
    end

    wire        is_root   = root_link[9:0] == q_root[4];
    wire        stale     = q_label[4] == 10'd0 || q_label[4] == OVERFLOW_LABEL ||
                            q_link[4][15:10] != q_gen[4] ||
                            q_expired[4];
    wire        commit_ok = q_valid[4] && q_commit[4] && q_link[4][15:10] == q_gen[4] && is_root &&
                            root_state[1:0] == QUEUED;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            answer_valid <= 1'b0;
            commit_write <= 1'b0;
        end else begin
            answer_valid <= q_valid[4] && !q_commit[4];
            commit_write <= commit_ok;
        end
        answer_stale <= stale;
        answer_deep  <= !stale && !is_root;
        answer_known <= !stale && is_root && root_state[1:0] == CLASSIFIED;
        answer_class <= root_state[4:2];
        answer_flags <= root_state[7:5];
        commit_root  <= q_root[4];
        commit_state <= {q_trunc[4] ? FLAG_TRUNCATED : 3'd0, q_class[4], CLASSIFIED};
    end

    // ========================================================================
    // Record writes
    // ========================================================================
    reg [5:0] commit_generation;

    always @(posedge pix_clk)
        commit_generation <= root_link[15:10];

    // The head is written a cycle ahead of the pool word, so that a head
    // read six columns after the eviction finds it
    always @(*) begin
        head_we      = d_evict || commit_write;
        head_address = d_evict ? d_evict_label : commit_root;
        head_data    = d_evict ? head_word(log_ctrl[0][SLOT +: 9], log_ctrl[0][HEAD-1:0]) : {commit_generation, CLASSIFIED, 3'd0, commit_state[7:2]};
        pool_we      = s_evict && (log_ctrl[1][STATE +: 2] == OPEN || log_ctrl[1][HOLD]);
        pool_address = log_ctrl[1][SLOT +: POOL_ADDRESS];
        pool_data    = {acc_sums, log_ctrl[1][KEPT-1:HEAD]};
    end

    // ========================================================================
    // Window between rows
    // ========================================================================
    // After the flush the previous batch is committed and the next one is
    // taken from the queue, both done well before the next row reads.
    wire [24:0] queue_head;
    wire        queue_empty;
    reg  [7:0]  queue_count;
    reg         take_active;
    reg  [4:0]  take_left;
    reg         take_2;
    reg  [15:0] taken_2;
    reg         bank;
    reg  [4:0]  pending;
    reg         window_busy;
    reg  [1:0]  window_wait;
    reg         flushing;

    // The count is read only in the window, well after the last push of the
    // row, so a push is counted a cycle late.
    reg         pushed;

    wire pop_now   = take_active && take_left != 5'd0;
    wire [4:0] queue_batch = queue_count > 8'd16 ? 5'd16 : queue_count[4:0];

    fdf_feature_fifo #(.WIDTH(25), .ADDRESS(7)) class_queue (
        .clk       (pix_clk),
        .reset     (pix_rst),
        .push      (push_now && !queue_full),
        .push_data (u_finish ? {j_survivor, j_record[GEN +: 6], j_record[SLOT +: 9]} :
                    close_push ? {p_closed[3], p_closed_gen[3], pre_1[SLOT +: 9]} :
                                 {p_label[3], p_gen[3], pre_1[SLOT +: 9]}),
        .pop       (pop_now),
        .empty     (queue_empty),
        .full      (queue_full),
        .head      (queue_head)
    );

    // Between rows the pool is read at the slot of each entry taken
    always @(*)
        if (take_1)
            pool_read_address = taken_1[POOL_ADDRESS-1:0];
        else
            pool_read_address = head_q[POOL_ADDRESS-1:0];

    assign result_address = {!bank, commit_index[3:0]};

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            flushing      <= 1'b0;
            window_wait   <= 2'd0;
            window_busy   <= 1'b0;
            window_commit <= 1'b0;
            commit_index  <= 5'd0;
            commit_count  <= 5'd0;
            take_active   <= 1'b0;
            take_left     <= 5'd0;
            take_1        <= 1'b0;
            take_2        <= 1'b0;
            bank          <= 1'b0;
            pending       <= 5'd0;
            queue_count   <= 8'd0;
            pushed        <= 1'b0;
            batch_start   <= 1'b0;
            batch_count   <= 5'd0;
            entry_valid   <= 1'b0;
            engine_fault  <= 1'b0;
        end else begin
            batch_start <= 1'b0;

            // The flush record is written two cycles after it executes, so the
            // window opens in the third
            if (x_valid && p_flush[3]) begin
                flushing    <= 1'b1;
                window_wait <= 2'd2;
            end else if (flushing) begin
                if (window_wait != 2'd0)
                    window_wait <= window_wait - 2'd1;
                else begin
                    flushing    <= 1'b0;
                    window_busy <= 1'b1;

                    // Commit the previous batch
                    if (pending != 5'd0) begin
                        if (!results_done)
                            engine_fault <= 1'b1;
                        else begin
                            window_commit <= 1'b1;
                            commit_index  <= 5'd0;
                            commit_count  <= pending;
                        end
                    end

                    // Take the next one
                    take_active <= queue_batch != 5'd0;
                    take_left   <= queue_batch;
                    pending     <= queue_batch;
                    bank        <= !bank;
                    batch_start <= 1'b1;
                    batch_count <= queue_batch;
                end
            end

            if (window_commit) begin
                commit_index <= commit_index + 5'd1;
                if (commit_index + 5'd1 == commit_count)
                    window_commit <= 1'b0;
            end

            if (pop_now) begin
                take_left <= take_left - 5'd1;
                if (take_left == 5'd1)
                    take_active <= 1'b0;
            end
            queue_count <= queue_count + {7'd0, pushed} - {7'd0, pop_now};

            pushed      <= push_now && !queue_full;

            // The popped entry addresses the record table a cycle later
            take_1      <= pop_now;
            taken_1     <= queue_head;
            take_2      <= take_1;
            taken_2     <= taken_1[24:9];
            entry_valid <= take_2;

            if (window_busy && !window_commit && !take_active && !take_1 && !take_2 && !entry_valid)
                window_busy <= 1'b0;

            if ((fetch_start && (window_busy || flushing)) || fetch_late || read_clash ||
                (here_close_on && (here_ordinary || union_here)) || (pop_now && queue_empty) ||
                (slot_take && !slot_ready))
                engine_fault <= 1'b1;
        end
        entry_label      <= taken_2[15:6];
        entry_generation <= taken_2[5:0];
    end

endmodule
