// ============================================================================
// fdf_labeler.v  streaming union-find labeler core
// ============================================================================
/* verilator lint_off DECLFILENAME */
module fdf_labeler_core #(
    parameter integer FIRST_COLUMN = 4,
    parameter integer LAST_COLUMN  = 539,
    parameter integer QUARANTINE   = 48,
    parameter         STATISTICS   = "none",
    parameter integer STAT_WIDTH   = 1
) (
    input  wire                  pix_clk,
    input  wire                  pix_rst,

    // Pixel stream
    input  wire                  pixel_valid,
    input  wire                  pixel_first,
    input  wire [31:0]           pixel_line,
    input  wire                  pixel_set,
    input  wire [STAT_WIDTH-1:0] pixel_stat,

    // Labels
    output reg                   label_valid,
    output reg                   label_first,
    output reg  [9:0]            label_slot,
    output reg  [9:0]            label_root,
    output reg  [5:0]            label_generation,

    // Unions
    output reg                   union_valid,
    output reg  [31:0]           union_line,
    output reg  [9:0]            union_slot,
    output reg  [9:0]            union_absorbed,
    output reg  [5:0]            union_absorbed_generation,
    output reg  [9:0]            union_survivor,
    output reg  [5:0]            union_survivor_generation,
    output reg                   union_edge,

    // Closes
    output reg                   close_valid,
    output reg  [31:0]           close_line,
    output reg  [9:0]            close_slot,
    output reg  [9:0]            close_label,
    output reg  [5:0]            close_generation,
    output reg                   close_edge,
    output reg                   close_overflow,
    output reg  [STAT_WIDTH-1:0] close_stat,

    // Records of closed roots
    input  wire                  read_valid,
    input  wire [9:0]            read_label,
    output wire                  read_taken,
    output wire [STAT_WIDTH-1:0] read_stat,
    output wire                  read_edge
);
/* verilator lint_on DECLFILENAME */

    localparam [9:0]   OVERFLOW       = 10'd1023;
    localparam [9:0]   LAST_SLOT      = 10'd543;
    localparam [9:0]   FIRST_ACTIVE   = FIRST_COLUMN[9:0];
    localparam [9:0]   LAST_ACTIVE    = LAST_COLUMN[9:0];
    localparam [9:0]   LABELS         = 10'd1022;
    localparam integer RING           = QUARANTINE + 1;
    localparam integer RING_BITS      = RING > 1 ? $clog2(RING) : 1;
    localparam [5:0]   HOLD_LINES     = QUARANTINE[5:0];
    localparam [RING_BITS-1:0] RING_LAST = RING[RING_BITS-1:0] - 1'b1;
    localparam         HAS_STATISTICS = STATISTICS != "none";
    localparam integer DELAY          = 7;

    integer stage;

    // ========================================================================
    // Input and pixel delay
    // ========================================================================
    reg        column_open;
    reg  [9:0] column_next;

    wire [9:0] input_column = pixel_first ? 10'd0 : column_next;
    wire       input_valid  = pixel_valid && (pixel_first || column_open);
    wire       input_active = input_column >= FIRST_ACTIVE && input_column <= LAST_ACTIVE;
    wire       input_edge   = input_column == FIRST_ACTIVE || input_column == LAST_ACTIVE;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            column_open <= 1'b0;
            column_next <= 10'd0;
        end else if (input_valid) begin
            column_open <= input_column != LAST_SLOT;
            column_next <= input_column + 10'd1;
        end
    end

    reg        delay_valid  [1:DELAY-1];
    reg        delay_first  [1:DELAY];
    reg        delay_set    [1:DELAY];
    reg        delay_edge   [1:DELAY];
    reg  [9:0] delay_column [1:DELAY];
    reg [31:0] line_taken;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            for (stage = 1; stage < DELAY; stage = stage + 1)
                delay_valid[stage] <= 1'b0;
        end else begin
            delay_valid[1] <= input_valid;
            for (stage = 2; stage < DELAY; stage = stage + 1)
                delay_valid[stage] <= delay_valid[stage-1];
        end
        delay_first[1]  <= pixel_first;
        delay_set[1]    <= pixel_set && input_active;
        delay_edge[1]   <= input_edge;
        delay_column[1] <= input_column;
        for (stage = 2; stage <= DELAY; stage = stage + 1) begin
            delay_first[stage]  <= delay_first[stage-1];
            delay_set[stage]    <= delay_set[stage-1];
            delay_edge[stage]   <= delay_edge[stage-1];
            delay_column[stage] <= delay_column[stage-1];
        end
        if (input_valid && pixel_first)
            line_taken <= pixel_line;
    end

    // The last valid stage is held twice, once for the decision logic and
    // once for the enables of the decision registers, so that neither waits
    // on the fan-out of the other. Each copy is a kept register of its own,
    // because Yosys merges equal flip-flops. Other duplicated registers below
    // are kept for the same reason.
    reg decide;
    reg decide_enable;

    (* keep *)
    always @(posedge pix_clk)
        decide <= !pix_rst && delay_valid[DELAY-1];

    (* keep *)
    always @(posedge pix_clk)
        decide_enable <= !pix_rst && delay_valid[DELAY-1];

    // The contribution is merged one cycle after the decision. It is held
    // for DELAY + 1 cycles in distributed RAM rather than in flops.
    reg  [2:0]            stat_pointer;
    reg  [STAT_WIDTH-1:0] stat_delay [0:7];
    reg  [STAT_WIDTH-1:0] contribution;

    wire [STAT_WIDTH-1:0] contribution_next = HAS_STATISTICS ? stat_delay[stat_pointer - 3'd7]
                                                             : {STAT_WIDTH{1'b0}};

    always @(posedge pix_clk) begin
        if (pix_rst)
            stat_pointer <= 3'd0;
        else
            stat_pointer <= stat_pointer + 3'd1;
        stat_delay[stat_pointer] <= pixel_stat;
        contribution <= contribution_next;
    end

    // ========================================================================
    // Decision stage state
    // ========================================================================
    wire       decide_first = delay_first[DELAY];
    wire       decide_set   = delay_set[DELAY];
    wire       decide_edge  = delay_edge[DELAY];
    wire [9:0] decide_slot  = delay_column[DELAY];

    reg        row;                 // parity of the line being decided
    reg        above_valid;         // false for the first line after reset
    reg [31:0] line_decided;
    reg  [8:0] run_count;

    // Current run, kept after its end for the forwards
    reg        run_on;
    reg  [8:0] run_index;
    reg  [9:0] run_root;
    reg        run_overflow;
    reg  [9:0] run_first;
    reg        run_has_parent;
    reg  [8:0] run_parent;
    reg  [8:0] run_key;
    reg        run_leftmost;        // run_key is this run
    reg        run_flag;
    reg        run_edge;
    reg  [5:0] run_generation;

    // Forwards from the latest decision
    reg        forward_valid;       // run_root was touched by it
    reg        absorbed_valid;
    reg  [9:0] forward_absorbed;
    reg        flagged_valid;
    reg  [9:0] flagged_label;
    reg  [8:0] flagged_key;
    reg        flagged_stamp;
    reg        flagged_edge;
    reg  [5:0] flagged_generation;

    // Overflow region
    reg        overflow_live;
    reg  [5:0] overflow_generation;
    reg  [8:0] overflow_key;
    reg        overflow_stamp;
    reg        overflow_edge;

    // Free list
    reg  [9:0] free_head;
    reg  [9:0] free_tail;
    reg        free_wrapped;
    reg [10:0] free_count;
    reg        free_available;
    reg [15:0] head_entry;

    // ========================================================================
    // Row buffer and run table
    // ========================================================================
    wire       row_buffer_write;
    wire [9:0] row_buffer_write_address;
    wire [8:0] row_buffer_write_data;
    wire [8:0] row_buffer_data;

    fdf_labeler_ram #(.ADDRESS_BITS(10), .WIDTH(9)) row_buffer (
        .pix_clk       (pix_clk),
        .write_enable  (row_buffer_write),
        .write_address (row_buffer_write_address),
        .write_data    (row_buffer_write_data),
        .read_address  (input_column),
        .read_data     (row_buffer_data)
    );

    reg lookup_valid, lookup_active;

    always @(posedge pix_clk) begin
        if (pix_rst)
            lookup_valid <= 1'b0;
        else
            lookup_valid <= input_valid;
        lookup_active <= input_active;
    end

    wire [8:0] above_run_1 = lookup_valid && lookup_active && above_valid ? row_buffer_data : 9'd0;

    wire        run_table_write;
    wire [9:0]  run_table_write_address;
    wire [10:0] run_table_write_data;
    wire [10:0] run_table_data;

    fdf_labeler_ram #(.ADDRESS_BITS(10), .WIDTH(11)) run_table (
        .pix_clk       (pix_clk),
        .write_enable  (run_table_write),
        .write_address (run_table_write_address),
        .write_data    (run_table_write_data),
        .read_address  ({~row, above_run_1}),
        .read_data     (run_table_data)
    );

    reg [8:0] above_run_2;

    always @(posedge pix_clk)
        above_run_2 <= above_run_1;

    // ========================================================================
    // Final roots
    // ========================================================================
    wire [9:0] final_data;
    reg  [8:0] above_run_3;
    reg        has_link_3;
    reg  [9:0] link_3;

    wire [9:0] above_final_3 = has_link_3 ? final_data : link_3;

    // The final-root table also holds the quarantine ring, in its upper
    // half. Port B writes the ring entry of a line at the line end and reads
    // the entry due at the next line end in the cycle after. No final root
    // is written in either cycle, and the word read stays on port B until
    // the next ring read, because the port holds its output during writes.
    wire                 final_write = above_run_3 != 9'd0;
    wire [9:0]           ring_count;
    reg                  ring_fetch;
    reg  [RING_BITS-1:0] ring_pointer;
    reg  [RING_BITS-1:0] ring_due;
    reg  [9:0]           freed_in_line;
    reg                  line_end;

    (* no_rw_check *)
    reg  [9:0] final_memory [0:1023];
    reg  [9:0] final_word;
    reg  [9:0] ring_word;
    reg  [9:0] ring_held;

    wire [9:0] ring_address  = {1'b1, {(9-RING_BITS){1'b0}}, line_end ? ring_pointer : ring_due};
    wire [9:0] final_address = final_write ? {1'b0, above_run_3} : ring_address;
    wire [9:0] final_data_in = line_end ? freed_in_line : above_final_3;

    always @(posedge pix_clk) begin
        if (line_end || final_write)
            final_memory[final_address] <= final_data_in;
        else if (ring_fetch)
            ring_word <= final_memory[final_address];
        final_word <= final_memory[{1'b0, run_table_data[8:0]}];
`ifndef SYNTHESIS
        // A collision returns a wrong word, as in fdf_labeler_ram
        if (final_write && above_run_3 == run_table_data[8:0])
            final_word <= ~above_final_3;
`endif
    end

`ifndef SYNTHESIS
    // Ring and final-root accesses share port B. They never meet while the
    // last active column leaves idle cycles before the line end.
    always @(posedge pix_clk)
        if (!pix_rst && final_write && (line_end || ring_fetch))
            $error("fdf_labeler: final-root write meets a quarantine ring access");
`endif

    // The port word comes late, so it is copied into a register before it
    // meets the free count
    always @(posedge pix_clk)
        ring_held <= ring_word;

    assign final_data = final_word;
    assign ring_count = ring_held;

    always @(posedge pix_clk) begin
        above_run_3 <= above_run_2;
        has_link_3  <= run_table_data[10] && above_run_2 != 9'd0;
        link_3      <= run_table_data[9:0];
    end

    // ========================================================================
    // Fetch: equivalence and last run at the final root
    // ========================================================================
    wire        equivalence_write;
    wire [9:0]  equivalence_write_address;
    wire [10:0] equivalence_write_data;
    wire [10:0] equivalence_data;

    // The equivalence word of a decision is written a cycle late, so the
    // decision ends in registers. A read in the cycle of that write is given
    // the registered word in the cycle after, so every read sees the words
    // of all earlier decisions, as with a write in the decision cycle.
    reg         equivalence_write_q;
    reg  [9:0]  equivalence_address_q;
    reg  [10:0] equivalence_data_q;
    reg         pending_write;
    reg  [9:0]  pending_address;
    reg  [10:0] pending_data;

    always @(posedge pix_clk) begin
        equivalence_write_q   <= equivalence_write;
        equivalence_address_q <= equivalence_write_address;
        equivalence_data_q    <= equivalence_write_data;
        pending_write         <= equivalence_write_q;
        pending_address       <= equivalence_address_q;
        pending_data          <= equivalence_data_q;
    end

    fdf_labeler_ram #(.ADDRESS_BITS(10), .WIDTH(11)) equivalence (
        .pix_clk       (pix_clk),
        .write_enable  (equivalence_write_q),
        .write_address (equivalence_address_q),
        .write_data    (equivalence_data_q),
        .read_address  (above_final_3),
        .read_data     (equivalence_data)
    );

    wire        last_run_write;
    wire [10:0] last_run_write_address;
    wire [8:0]  last_run_write_data;
    wire [8:0]  last_run_data;

    fdf_labeler_ram #(.ADDRESS_BITS(11), .WIDTH(9)) last_run (
        .pix_clk       (pix_clk),
        .write_enable  (last_run_write),
        .write_address (last_run_write_address),
        .write_data    (last_run_write_data),
        .read_address  ({~row, above_final_3}),
        .read_data     (last_run_data)
    );

    reg [8:0] above_run_4;
    reg [9:0] above_final_4;

    always @(posedge pix_clk) begin
        above_run_4   <= above_run_3;
        above_final_4 <= above_final_3;
    end

    // ========================================================================
    // Resolve: one hop, F1, P and root state read
    // ========================================================================
    // F1 tests the registered final root, not the hop result. An entry that
    // is not a root already names a live root, so both tests agree. P gives
    // the word of the delayed write that met the read, whose RAM word is
    // undefined.
    wire       final_absorbed = absorbed_valid && above_final_4 == forward_absorbed;
    wire       final_pending  = pending_write && above_final_4 == pending_address;
    wire       final_is_root  = final_pending ? pending_data[10] : equivalence_data[10];

    // The forwards are chosen from registers ahead of the late block RAM
    // word, and kept apart so that the word passes one LUT to the root-state
    // read address.
    (* keep *) wire       final_forward = final_absorbed || final_pending;
    (* keep *) wire [9:0] forward_root  = final_absorbed   ? run_root :
                                          pending_data[10] ? above_final_4 : pending_data[9:0];
    (* keep *) wire [9:0] other_root    = final_forward ? forward_root : above_final_4;

    wire [9:0] resolved_root = final_forward || equivalence_data[10] ? other_root : equivalence_data[9:0];

    wire        root_state_write;
    wire [9:0]  root_state_write_address;
    wire [17:0] root_state_write_data;
    wire [17:0] root_state_data;

    fdf_labeler_ram #(.ADDRESS_BITS(10), .WIDTH(18)) root_state (
        .pix_clk       (pix_clk),
        .write_enable  (root_state_write),
        .write_address (root_state_write_address),
        .write_data    (root_state_write_data),
        .read_address  (resolved_root),
        .read_data     (root_state_data)
    );

    reg  [8:0] resolved_run;
    reg        resolved_last;
    reg  [9:0] resolved_label;
    reg        resolved_moved;

    always @(posedge pix_clk) begin
        resolved_run        <= above_run_4;
        resolved_last       <= last_run_data == above_run_4;
        resolved_label      <= above_run_4 != 9'd0 ? resolved_root : 10'd0;
        resolved_moved      <= final_absorbed || !final_is_root;
    end

    // ========================================================================
    // Advance: forwards of the decision two slots back
    // ========================================================================
    // The root state word read in the cycle of a flag write is not used. The
    // word written by that decision is forwarded whole instead.
    wire advance_renamed = absorbed_valid && resolved_label == forward_absorbed;
    wire advance_take    = forward_valid && (advance_renamed || resolved_label == run_root);
    wire advance_flagged = flagged_valid && resolved_label == flagged_label;

    reg  [8:0] advance_key;
    reg        advance_stamp;
    reg        advance_flag;
    reg        advance_edge;
    reg  [5:0] advance_generation;

    always @* begin
        advance_key        = root_state_data[8:0];
        advance_stamp      = root_state_data[9];
        advance_flag       = root_state_data[10];
        advance_edge       = root_state_data[11];
        advance_generation = root_state_data[17:12];
        if (advance_take) begin
            advance_key        = run_key;
            advance_stamp      = row;
            advance_flag       = run_flag;
            advance_edge       = run_edge;
            advance_generation = run_generation;
        end else if (advance_flagged) begin
            advance_key        = flagged_key;
            advance_stamp      = flagged_stamp;
            advance_flag       = 1'b1;
            advance_edge       = flagged_edge;
            advance_generation = flagged_generation;
        end
    end

    reg  [9:0] east_label;
    reg        east_take;               // F2, compared a cycle ahead
    reg  [9:0] west_root,       north_root;
    reg        west_is_run,     north_is_run;
    // The entering label against every root the current decision can leave.
    // A label renamed by A is the run root, whose relations are known.
    wire [9:0] entering_label       = advance_renamed ? run_root : resolved_label;
    wire       resolved_is_run      = resolved_label == run_root;
    wire       entering_is_run      = advance_renamed || resolved_is_run;
    wire       entering_is_west     = advance_renamed ? west_is_run  : resolved_label == west_root;
    wire       entering_is_north    = advance_renamed ? north_is_run : resolved_label == north_root;
    wire       entering_is_east     = advance_renamed ? east_take :
                                      east_take ? resolved_is_run : resolved_label == east_label;
    wire       entering_is_head     = !advance_renamed && resolved_label == head_entry[9:0];
    wire       entering_is_overflow = advance_renamed ? run_overflow : resolved_label == OVERFLOW;

    // Entering north-east pixel, before F2
    reg  [8:0] east_run;
    reg        east_last;
    reg        east_nonzero;
    reg        east_ordinary;
    reg        east_overflow;
    reg  [8:0] east_key_in;
    reg        east_stamp_in;
    reg        east_flag_in;
    reg        east_edge_in;
    reg  [5:0] east_generation_in;
    reg        east_joined_in;
    reg        east_taken;              // stats forward of the advance stage
    reg        east_flagged;

    reg        take_next, flagged_next;
    always @(posedge pix_clk) begin
        east_run           <= resolved_run;
        east_last          <= resolved_last;
        east_label         <= entering_label;
        east_nonzero       <= resolved_run != 9'd0;
        east_stamp_in      <= advance_stamp;
        east_flag_in       <= advance_flag;
        east_edge_in       <= advance_edge;
        east_generation_in <= advance_generation;
        east_joined_in     <= resolved_moved || advance_stamp == row;
        east_taken         <= advance_take;
        east_take          <= decide && take_next;
        east_flagged       <= decide && flagged_next;
    end

    // ========================================================================
    // Window
    // ========================================================================
    reg  [8:0] west_run,        north_run;
    reg        west_last,       north_last;
    reg                         north_nonzero;
    reg        west_ordinary,   north_ordinary;
    reg        west_overflow,   north_overflow;
    reg  [8:0] west_key,        north_key;
    reg        west_stamp,      north_stamp;
    reg        west_flag,       north_flag;
    reg        west_edge,       north_edge;
    reg  [5:0] west_generation, north_generation;
    reg        west_joined,     north_joined;

    // Relations among the window roots, derived a cycle ahead. The label
    // relations are used only when the entering pixel is not in the run's
    // region, so they are left clear for window entries that are.
    reg        west_is_label,   north_is_label;
    reg        west_is_north;

    // ========================================================================
    // Decision
    // ========================================================================
    // Every label comparison below is between registers, so the comparators
    // work in parallel and the decision is a few levels of selection.

    // F2
    wire west_is_east     = east_take ? west_is_run : west_is_label;
    wire north_is_east    = east_take ? north_is_run : north_is_label;

    wire [9:0] east_root       = east_take ? run_root : east_label;
    wire [8:0] east_key        = east_take ? run_key        : east_key_in;
    wire       east_stamp_row  = east_take || east_stamp_in == row;
    wire       east_flag       = east_take ? run_flag       : east_flag_in || east_flagged;
    wire       east_edge       = east_take ? run_edge       : east_edge_in;
    wire [5:0] east_generation = east_take ? run_generation : east_generation_in;
    wire       east_joined     = east_take || east_joined_in;

    // Survivor comparisons for every case, on the compare copies of the keys
    reg  [8:0] compare_east_key_in, compare_run_key, compare_west_key, compare_north_key;

    wire east_below_run    = compare_east_key_in < compare_run_key;
    wire east_below_west   = east_take ? compare_run_key < compare_west_key
                                       : compare_east_key_in < compare_west_key;
    wire east_below_north  = east_take ? compare_run_key < compare_north_key
                                       : compare_east_key_in < compare_north_key;

    wire west_stamp_row    = west_stamp == row;
    wire north_stamp_row   = north_stamp == row;
    wire overflow_stamp_row = overflow_stamp == row;

    wire [8:0] index_new = run_count + 9'd1;

    reg        start;
    reg        near_overflow;
    reg        from_west, from_north, from_east;
    reg        fresh_label, fresh_overflow, join_overflow;
    reg  [9:0] join_root;
    reg  [8:0] join_key;
    reg        join_stamp_row;
    reg        join_flag;
    reg        join_edge;
    reg  [5:0] join_generation;

    reg        west_in, north_in, east_in;
    reg        overflow_now;
    reg  [8:0] index_now;
    reg  [9:0] root_now;
    reg  [9:0] first_now;
    reg        has_parent_now;
    reg  [8:0] parent_now;
    reg  [8:0] key_now;
    reg        leftmost_now;
    reg        flag_now;
    reg        edge_now;
    reg  [5:0] generation_now;

    reg        meet_overflow, merge, flag_write;
    reg        key_below;
    reg        east_survives;
    reg  [9:0] absorbed;
    reg  [9:0] survivor;
    reg  [5:0] absorbed_generation;
    reg  [5:0] survivor_generation;
    reg        absorbed_edge;
    reg        parent_write;
    reg  [8:0] parent_run;
    reg  [8:0] parent_link;

    reg  [9:0] root_next;
    reg        has_parent_next;
    reg  [8:0] parent_next;
    reg  [8:0] key_next;
    reg        leftmost_next;
    reg        flag_next;
    reg        edge_next;
    reg  [5:0] generation_next;
    reg        run_end;

    reg        west_post, north_post, east_post;
    reg        entering_is_join, entering_is_now;
    reg        north_refresh, east_refresh;
    reg        close;

    always @* begin

        // Start of run
        start          = decide && decide_set && !run_on;
        near_overflow  = west_overflow || north_overflow || east_overflow;
        from_west      = west_ordinary;
        from_north     = !west_ordinary && north_ordinary;
        from_east      = !west_ordinary && !north_ordinary && east_ordinary;
        fresh_label    = !west_ordinary && !north_ordinary && !east_ordinary && !near_overflow &&
                         free_available;
        fresh_overflow = !west_ordinary && !north_ordinary && !east_ordinary && !near_overflow &&
                         !free_available && !overflow_live;
        join_overflow  = !west_ordinary && !north_ordinary && !east_ordinary &&
                         !fresh_label && !fresh_overflow;

        join_root       = OVERFLOW;
        join_key        = overflow_key;
        join_stamp_row  = overflow_stamp_row;
        join_flag       = 1'b1;
        join_edge       = overflow_edge;
        join_generation = overflow_generation;
        if (from_west) begin
            join_root       = west_root;
            join_key        = west_key;
            join_stamp_row  = west_stamp_row;
            join_flag       = west_flag;
            join_edge       = west_edge;
            join_generation = west_generation;
        end else if (from_north) begin
            join_root       = north_root;
            join_key        = north_key;
            join_stamp_row  = north_stamp_row;
            join_flag       = north_flag;
            join_edge       = north_edge;
            join_generation = north_generation;
        end else if (from_east) begin
            join_root       = east_root;
            join_key        = east_key;
            join_stamp_row  = east_stamp_row;
            join_flag       = east_flag;
            join_edge       = east_edge;
            join_generation = east_generation;
        end else if (fresh_label) begin
            join_root       = head_entry[9:0];
            join_stamp_row  = 1'b0;
            join_flag       = 1'b0;
            join_edge       = 1'b0;
            join_generation = head_entry[15:10] + 6'd1;
        end else if (fresh_overflow) begin
            join_stamp_row  = 1'b0;
            join_edge       = 1'b0;
            join_generation = overflow_generation + 6'd1;
        end

        // Window entries in the run's region before this decision
        if (start) begin
            west_in  = from_west || (join_overflow && west_overflow);
            north_in = (from_west && west_is_north) || from_north || (join_overflow && north_overflow);
            east_in  = (from_west && west_is_east) || (from_north && north_is_east) || from_east ||
                       (join_overflow && east_overflow);
        end else begin
            west_in  = west_is_run;
            north_in = north_is_run;
            east_in  = east_take;
        end

        // Run before the union
        overflow_now   = start ? join_overflow || fresh_overflow : run_overflow;
        index_now      = start ? index_new : run_index;
        root_now       = start ? join_root : run_root;
        first_now      = start ? join_root : run_first;
        has_parent_now = start ? join_stamp_row : run_has_parent;
        parent_now     = start ? join_key : run_parent;
        key_now        = start ? (join_stamp_row ? join_key : index_new) : run_key;
        leftmost_now   = start ? !join_stamp_row : run_leftmost;
        flag_now       = start ? join_flag || (near_overflow && !overflow_now) : run_flag;
        edge_now       = start ? join_edge : run_edge;
        generation_now = start ? join_generation : run_generation;

        // Union, or a meeting with the overflow region
        if (start) begin
            merge     = east_ordinary &&
                        (west_ordinary ? !west_is_east : north_ordinary && !north_is_east);
            key_below = west_ordinary ? !west_stamp_row || east_below_west
                                      : !north_stamp_row || east_below_north;
        end else begin
            merge     = east_ordinary && !east_take && !run_overflow;
            key_below = east_below_run;
        end
        merge         = merge && decide && decide_set;
        meet_overflow = decide && decide_set && east_nonzero && !east_in && (overflow_now || east_overflow);
        // A run that starts in the overflow region has no ordinary neighbor,
        // so it never flags one. Only a continuing overflow run writes a
        // flag, which keeps the root-state write enable to a few registers.
        flag_write    = decide && decide_set && run_on && run_overflow && east_nonzero && !east_take;
        east_survives = merge && east_stamp_row && key_below;

        absorbed            = east_survives ? root_now : east_root;
        survivor            = east_survives ? east_root : root_now;
        absorbed_generation = east_survives ? generation_now : east_generation;
        survivor_generation = east_survives ? east_generation : generation_now;
        absorbed_edge       = east_survives ? edge_now : east_edge;

        parent_write = 1'b0;
        parent_run   = key_now;
        parent_link  = east_key;
        if (east_survives && !leftmost_now)
            parent_write = 1'b1;
        else if (merge && !east_survives && east_stamp_row) begin
            parent_write = 1'b1;
            parent_run   = east_key;
            parent_link  = key_now;
        end

        // Run after the decision
        root_next       = east_survives ? east_root : root_now;
        has_parent_next = has_parent_now || (east_survives && leftmost_now);
        parent_next     = east_survives && leftmost_now ? east_key : parent_now;
        key_next        = east_survives ? east_key : key_now;
        leftmost_next   = leftmost_now && !east_survives;
        generation_next = east_survives ? east_generation : generation_now;
        flag_next       = flag_now || (merge && east_flag) || (meet_overflow && east_overflow);
        edge_next       = edge_now || (merge && east_edge) || (decide_set && decide_edge);

        run_end = decide && !decide_set && run_on;

        // Window entries in the run's region after it
        west_post     = west_in  || (merge && west_is_east);
        north_post    = north_in || (merge && north_is_east);
        east_post     = east_in  || merge;
        north_refresh = (decide_set || run_end) && north_post;
        east_refresh  = (decide_set || run_end) && east_post;

        // Close when the last above run of a region passes uncontinued
        close = decide && west_run != 9'd0 && north_run == 9'd0 && west_last && !west_joined &&
                !(decide_set && west_post);

        // F2 for the next decision. The entering label is compared with
        // every root this decision can leave, and the decision picks one. A
        // union leaves both of its roots in one region, so which of them
        // survives does not matter here.
        if (from_west)
            entering_is_join = entering_is_west;
        else if (from_north)
            entering_is_join = entering_is_north;
        else if (from_east)
            entering_is_join = entering_is_east;
        else if (fresh_label)
            entering_is_join = entering_is_head;
        else
            entering_is_join = entering_is_overflow;
        entering_is_now  = start ? entering_is_join : entering_is_run;
        take_next        = resolved_run != 9'd0 && (decide_set || run_end) &&
                           (entering_is_now || (merge && entering_is_east));
        flagged_next     = resolved_run != 9'd0 && flag_write && !take_next && entering_is_east;
    end

    // ========================================================================
    // Table writes
    // ========================================================================
    // The row buffer, run table and last-run table are read only in the next
    // line, so their writes are registered and land a cycle late.
    reg        row_buffer_write_q;
    reg  [9:0] row_buffer_address_q;
    reg  [8:0] row_buffer_data_q;
    reg        run_table_write_q;
    reg  [9:0] run_table_address_q;
    reg [10:0] run_table_data_q;
    reg        last_run_write_q;
    reg [10:0] last_run_address_q;
    reg  [8:0] last_run_data_q;

    always @(posedge pix_clk) begin
        row_buffer_write_q   <= decide_enable && !pix_rst;
        row_buffer_address_q <= decide_slot;
        row_buffer_data_q    <= decide_set ? index_now : 9'd0;
        run_table_write_q    <= (run_end || parent_write) && !pix_rst;
        run_table_address_q  <= run_end ? {row, run_index} : {row, parent_run};
        run_table_data_q     <= run_end ? {run_has_parent, run_has_parent ? {1'b0, run_parent} : run_first}
                                        : {1'b1, 1'b0, parent_link};
        last_run_write_q     <= run_end && !pix_rst;
        last_run_address_q   <= {row, run_root};
        last_run_data_q      <= run_index;
    end

    assign row_buffer_write          = row_buffer_write_q;
    assign row_buffer_write_address  = row_buffer_address_q;
    assign row_buffer_write_data     = row_buffer_data_q;
    assign run_table_write           = run_table_write_q;
    assign run_table_write_address   = run_table_address_q;
    assign run_table_write_data      = run_table_data_q;
    assign last_run_write            = last_run_write_q;
    assign last_run_write_address    = last_run_address_q;
    assign last_run_write_data       = last_run_data_q;

    // Equivalence word, registered before its write, and root state, written
    // in the decision cycle. The survivor select is the latest signal, so it
    // comes last on the write address.
    wire [9:0] fresh_root    = fresh_label ? head_entry[9:0] : OVERFLOW;
    wire [9:0] east_or_fresh = start && !from_west && !from_north ? fresh_root : east_root;

    assign equivalence_write         = merge || (start && (fresh_label || fresh_overflow));
    assign equivalence_write_address = east_survives ? root_now : east_or_fresh;
    assign equivalence_write_data    = merge ? {1'b0, survivor} : {1'b1, fresh_root};

    assign root_state_write          = run_end || flag_write;
    assign root_state_write_address  = run_end ? run_root : east_root;
    assign root_state_write_data     = run_end ? {run_generation, run_edge, run_flag, row, run_key}
                                               : {east_generation, east_edge, 1'b1, east_stamp_row ? row : ~row,
                                                  east_key};

    // ========================================================================
    // Decision registers
    // ========================================================================

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            row                 <= 1'b0;
            above_valid         <= 1'b0;
            run_count           <= 9'd0;
            run_on              <= 1'b0;
            forward_valid       <= 1'b0;
            absorbed_valid      <= 1'b0;
            flagged_valid       <= 1'b0;
            overflow_live       <= 1'b0;
            overflow_generation <= 6'd0;
            west_is_run         <= 1'b0;
            north_is_run        <= 1'b0;
            west_is_north       <= 1'b0;
            west_is_label       <= 1'b0;
            north_is_label      <= 1'b0;
            west_run            <= 9'd0;
            north_run           <= 9'd0;
            north_nonzero       <= 1'b0;
            line_end            <= 1'b0;
        end else begin
            line_end <= decide_enable && decide_slot == LAST_SLOT;

            if (decide_enable) begin
                if (start)
                    run_count <= index_new;
                run_on         <= decide_set;
                forward_valid  <= decide_set || run_end;
                absorbed_valid <= merge;
                flagged_valid  <= flag_write;

                if (start && fresh_overflow) begin
                    overflow_live       <= 1'b1;
                    overflow_generation <= join_generation;
                end
                if (close && west_overflow)
                    overflow_live <= 1'b0;

                west_run       <= north_run;
                north_run      <= east_run;
                north_nonzero  <= east_nonzero;
            end

            // A root that joins the run's region equals the run root after
            // the decision, and the others keep their relations.
            if (decide_enable) begin
                west_is_run    <= north_nonzero && north_post;
                north_is_run   <= east_nonzero && east_post;
                west_is_north  <= north_nonzero && east_nonzero &&
                                  (north_post ? east_post : !east_post && north_is_east);
                west_is_label  <= north_nonzero && resolved_run != 9'd0 && entering_is_north &&
                                  !((decide_set || run_end) && north_post);
                north_is_label <= east_nonzero && resolved_run != 9'd0 && entering_is_east &&
                                  !((decide_set || run_end) && east_post);
            end else begin
                west_is_run    <= 1'b0;
                north_is_run   <= 1'b0;
                west_is_north  <= 1'b0;
                west_is_label  <= 1'b0;
                north_is_label <= 1'b0;
            end

            if (line_end) begin
                row         <= ~row;
                above_valid <= 1'b1;
                run_count   <= 9'd0;
            end
        end
    end

    // The ordinary and overflow flags of the window are held twice, once
    // for the decision and once for the join record selects, which drive
    // every bit of the record.
    reg stat_west_ordinary, stat_north_ordinary, stat_east_ordinary;
    reg stat_west_overflow, stat_north_overflow, stat_east_overflow;

    (* keep *)
    always @(posedge pix_clk) begin
        east_ordinary <= resolved_run != 9'd0 && resolved_label != OVERFLOW;
        east_overflow <= resolved_run != 9'd0 && resolved_label == OVERFLOW;
    end

    (* keep *)
    always @(posedge pix_clk) begin
        stat_east_ordinary <= resolved_run != 9'd0 && resolved_label != OVERFLOW;
        stat_east_overflow <= resolved_run != 9'd0 && resolved_label == OVERFLOW;
    end

    (* keep *)
    always @(posedge pix_clk)
        if (pix_rst) begin
            west_ordinary  <= 1'b0;
            north_ordinary <= 1'b0;
            west_overflow  <= 1'b0;
            north_overflow <= 1'b0;
        end else if (decide_enable) begin
            west_ordinary  <= north_ordinary;
            north_ordinary <= east_ordinary;
            west_overflow  <= north_overflow;
            north_overflow <= east_overflow;
        end

    (* keep *)
    always @(posedge pix_clk)
        if (pix_rst) begin
            stat_west_ordinary  <= 1'b0;
            stat_north_ordinary <= 1'b0;
            stat_west_overflow  <= 1'b0;
            stat_north_overflow <= 1'b0;
        end else if (decide_enable) begin
            stat_west_ordinary  <= stat_north_ordinary;
            stat_north_ordinary <= stat_east_ordinary;
            stat_west_overflow  <= stat_north_overflow;
            stat_north_overflow <= stat_east_overflow;
        end

    always @(posedge pix_clk) begin
        if (decide_enable) begin
            if (decide_set) begin
                run_index      <= index_now;
                run_root       <= root_next;
                run_overflow   <= overflow_now;
                run_first      <= first_now;
                run_has_parent <= has_parent_next;
                run_parent     <= parent_next;
                run_leftmost   <= leftmost_next;
                run_flag       <= flag_next;
                run_edge       <= edge_next;
                run_generation <= generation_next;
            end

            forward_absorbed   <= absorbed;
            flagged_label      <= east_root;
            flagged_key        <= east_key;
            flagged_stamp      <= east_stamp_row ? row : ~row;
            flagged_edge       <= east_edge;
            flagged_generation <= east_generation;

            if (run_end && run_overflow) begin
                overflow_key   <= run_key;
                overflow_stamp <= row;
                overflow_edge  <= run_edge;
            end

            // Window shift with renames, overflow flags and refreshes
            west_last        <= north_last;
            west_root        <= decide_set && north_post ? root_next : north_root;
            west_stamp       <= north_refresh ? row             : north_stamp;
            west_flag        <= north_refresh ? flag_next       : north_flag || (flag_write && north_is_east);
            west_edge        <= north_refresh ? edge_next       : north_edge;
            west_generation  <= north_refresh ? generation_next : north_generation;
            west_joined      <= north_joined || north_refresh;
            north_last       <= east_last;
            north_root       <= decide_set && east_post ? root_next : east_root;
            north_stamp      <= east_refresh ? row              : east_stamp_row ? row : ~row;
            north_flag       <= east_refresh ? flag_next        : east_flag || flag_write;
            north_edge       <= east_refresh ? edge_next        : east_edge;
            north_generation <= east_refresh ? generation_next  : east_generation;
            north_joined     <= east_joined || east_refresh;
        end
    end

    // The keys of the window and the run are held twice. The originals feed
    // the join key, the root state and the window shift, and the compare
    // copies, updated by the same rules, feed only the survivor compares, so
    // that the two groups can be placed apart. Both sit in kept blocks,
    // because equal flip-flops are merged otherwise.
    (* keep *)
    always @(posedge pix_clk) begin
        east_key_in <= advance_key;
        if (decide_enable) begin
            if (decide_set)
                run_key <= key_next;
            west_key  <= north_refresh ? key_next : north_key;
            north_key <= east_refresh  ? key_next : east_key;
        end
    end

    (* keep *)
    always @(posedge pix_clk) begin
        compare_east_key_in <= advance_key;
        if (decide_enable) begin
            if (decide_set)
                compare_run_key <= key_next;
            compare_west_key  <= north_refresh ? key_next : compare_north_key;
            compare_north_key <= east_refresh  ? key_next :
                                 east_take     ? compare_run_key : compare_east_key_in;
        end
    end

    // ========================================================================
    // Statistics, one cycle behind the decision
    // ========================================================================
    // The merges feed no decision, so they run a cycle later on registered
    // selects, and the window keeps a lagging copy of every record. The
    // record at a resolved root is read a cycle after the resolve, from the
    // registered label, so the read sees every run end written back before
    // the advance stage and A and F2 cover the rest.
    reg                  lag_valid;
    reg                  lag_run_end;
    reg  [9:0]           lag_run_root;
    reg                  lag_run_edge;
    reg                  lag_run_overflow;
    reg                  lag_north_refresh;
    reg                  lag_east_refresh;
    reg [STAT_WIDTH-1:0] join_stat;
    reg [STAT_WIDTH-1:0] lag_east_stat;
    reg [STAT_WIDTH-1:0] west_stat;
    reg [STAT_WIDTH-1:0] north_stat;
    reg [STAT_WIDTH-1:0] accumulator;
    reg [STAT_WIDTH-1:0] overflow_stat;

    wire [STAT_WIDTH-1:0] stat_data;
    wire [STAT_WIDTH-1:0] merged_stat;

    // Port B writes the record and edge flag at a run end and serves record
    // reads in the other cycles. A read word stays on the port until the
    // next read, because the port holds its output during a write.
    wire statistics_write = lag_valid && lag_run_end;

    assign read_taken = read_valid && !statistics_write;

    generate
        if (HAS_STATISTICS) begin : records

            (* no_rw_check *)
            reg  [STAT_WIDTH:0] memory [0:1023];
            reg  [STAT_WIDTH:0] resolve_word;
            reg  [STAT_WIDTH:0] read_word;

            wire [9:0] port_address = statistics_write ? lag_run_root : read_label;

            always @(posedge pix_clk) begin
                if (statistics_write)
                    memory[port_address] <= {lag_run_edge, accumulator};
                else if (read_valid)
                    read_word <= memory[port_address];
                resolve_word <= memory[resolved_label];
`ifndef SYNTHESIS
                // A collision returns a wrong word, as in fdf_labeler_ram
                if (statistics_write && lag_run_root == resolved_label)
                    resolve_word <= ~{lag_run_edge, accumulator};
`endif
            end

            assign stat_data = resolve_word[STAT_WIDTH-1:0];
            assign read_stat = read_word[STAT_WIDTH-1:0];
            assign read_edge = read_word[STAT_WIDTH];

            /* verilator lint_off UNUSEDSIGNAL */
            wire unused = resolve_word[STAT_WIDTH];
            /* verilator lint_on UNUSEDSIGNAL */

`ifndef SYNTHESIS
            // A record read must find the word of the label's last close. The
            // word is rewritten only at a run end of the label after it was
            // reissued, and quarantine holds that off for QUARANTINE lines.
            reg [1023:0] rewritten;

            always @(posedge pix_clk)
                if (pix_rst) begin
                    rewritten <= {1024{1'b1}};
                end else begin
                    if (statistics_write)
                        rewritten[lag_run_root] <= 1'b1;
                    if (close)
                        rewritten[west_root] <= 1'b0;
                    if (read_taken && rewritten[read_label])
                        $error("fdf_labeler: record of label %0d read after it was rewritten", read_label);
                end
`endif

        end else begin : no_records

            assign stat_data = {STAT_WIDTH{1'b0}};
            assign read_stat = {STAT_WIDTH{1'b0}};
            assign read_edge = 1'b0;

            /* verilator lint_off UNUSEDSIGNAL */
            wire unused = ^{read_valid, read_label, lag_run_root, lag_run_edge};
            /* verilator lint_on UNUSEDSIGNAL */

        end
    endgenerate

    // Entering and joined records. A record taken from the run here is the
    // accumulator before this cycle's merge. That is the run's record
    // whenever it is used, because a run only starts after a slot without a
    // run and a continuing run never merges its own region.
    wire take_east   = east_take || east_taken;
    wire start_fresh = start && (fresh_label || fresh_overflow);

    wire [STAT_WIDTH-1:0] east_stat_next = take_east ? accumulator : stat_data;

    // The selects below use window registers only, so the wide multiplexer
    // does not wait for the decision. Without an ordinary neighbor a run
    // joins the overflow region exactly when one is near or no label is
    // free while the region lives. The table word comes late from its block
    // RAM, so the register takes it through the last multiplexer.
    wire east_only      = !stat_west_ordinary && !stat_north_ordinary && stat_east_ordinary;
    wire overflow_joins = stat_west_overflow || stat_north_overflow || stat_east_overflow ||
                          (!free_available && overflow_live);

    wire [STAT_WIDTH-1:0] join_stored = stat_west_ordinary  ? north_stat    :
                                        stat_north_ordinary ? lag_east_stat :
                                        overflow_joins      ? overflow_stat : contribution_next;

    // The record a new run joins is the accumulator when the joined window
    // entry was refreshed or taken from the run. That case is kept as a flag
    // and the accumulator picked in the merge cycle, where it still holds
    // the same record, so the join record only chooses among stored words.
    // The flag takes the same window copies as the selects, because the
    // base select it feeds reaches every field group of the merge and must
    // not wait for the decision's own join.
    wire join_run = stat_west_ordinary  ? lag_north_refresh :
                    stat_north_ordinary ? lag_east_refresh  :
                    stat_east_ordinary  ? take_east         : overflow_joins && lag_run_end && lag_run_overflow;

    // A continuing run merges into the accumulator, a new run into the
    // record chosen by its decision
    fdf_labeler_merge #(.STATISTICS(STATISTICS), .STAT_WIDTH(STAT_WIDTH)) merge_unit (
        .pix_clk          (pix_clk),
        .table_next       (stat_data),
        .take_next        (take_east),
        .pixel_next       (contribution_next),
        .from_run_next    (!start || join_run),
        .other_valid_next (merge),
        .other_first_next (east_survives),
        .pixel_valid_next (decide && decide_set && !start_fresh),
        .accumulator      (accumulator),
        .join_record      (join_stat),
        .other            (lag_east_stat),
        .pixel            (contribution),
        .merged           (merged_stat)
    );

    always @(posedge pix_clk) begin
        lag_east_stat      <= east_stat_next;
        join_stat          <= east_only ? stat_data : join_stored;

        lag_valid          <= decide_enable && !pix_rst;
        lag_run_end        <= run_end;
        lag_run_root       <= run_root;
        lag_run_edge       <= run_edge;
        lag_run_overflow   <= run_overflow;
        lag_north_refresh  <= north_refresh;
        lag_east_refresh   <= east_refresh;
    end

    // With no pixel merged, the merge returns the base, so a run end or an
    // idle slot keeps the accumulator. The window copies are refreshed from
    // the accumulator, a merge late. A copy is only used at a run start, and
    // the run end before it refreshes every copy still in the window with
    // the run's final record.
    always @(posedge pix_clk) begin
        accumulator <= merged_stat;
        if (lag_valid) begin
            west_stat  <= lag_north_refresh ? accumulator : north_stat;
            north_stat <= lag_east_refresh ? accumulator : lag_east_stat;
            if (lag_run_end && lag_run_overflow)
                overflow_stat <= accumulator;
        end
    end

    // ========================================================================
    // Free list and quarantine
    // ========================================================================
    // A union and a close can free two labels in one slot. The second waits
    // one cycle in a holding register, which is always empty again before
    // the next free because unions and closes are each two slots apart.
    wire pop        = start && fresh_label;
    wire push_union = merge;
    wire push_close = close && !west_overflow;

    reg        push_union_valid;
    reg        push_close_valid;
    reg        push_held_valid;
    reg [15:0] push_union_entry;
    reg [15:0] push_close_entry;
    reg [15:0] push_held;

    always @(posedge pix_clk) begin
        push_union_valid <= !pix_rst && push_union;
        push_close_valid <= !pix_rst && push_close;
        push_union_entry <= {absorbed_generation, absorbed};
        push_close_entry <= {west_generation, west_root};
    end

    wire [1:0] freed_now = {1'b0, push_union_valid} + {1'b0, push_close_valid};

    wire        free_write      = push_union_valid || push_close_valid || push_held_valid;
    wire [15:0] free_write_data = push_held_valid ? push_held : push_union_valid ? push_union_entry
                                                                                 : push_close_entry;
    wire [15:0] free_data;

    // The queue is read one entry beyond the head, so the next head is ready
    // two cycles after a pop. Allocations are at least two slots apart.
    fdf_labeler_ram #(.ADDRESS_BITS(10), .WIDTH(16)) free_queue (
        .pix_clk       (pix_clk),
        .write_enable  (free_write),
        .write_address (free_tail),
        .write_data    (free_write_data),
        .read_address  (free_head + 10'd1),
        .read_data     (free_data)
    );

    // Positions below 1,022 hold label position + 1 until first written
    wire [9:0]  head_next    = free_head + 10'd1;
    wire        next_virgin  = !free_wrapped && head_next != 10'd0 && head_next < LABELS;
    wire [15:0] next_entry   = next_virgin ? {6'd0, head_next + 10'd1} : free_data;

    // Labels freed in a line are released at the end of the line Q lines
    // later. Ring entries not yet written since reset count as zero. The
    // entry due at the next line end is read ahead from the final-root
    // table, because only the line end writes the ring and never that entry.
    reg                  ring_warm;
    reg  [5:0]           lines_done;

    wire [9:0] released = RING == 1 ? freed_in_line : ring_warm ? ring_count : 10'd0;

    always @(posedge pix_clk)
        ring_fetch <= line_end;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            free_head       <= 10'd0;
            free_tail       <= LABELS;
            free_wrapped    <= 1'b0;
            free_count      <= {1'b0, LABELS};
            free_available  <= 1'b1;
            head_entry      <= 16'd1;
            push_held_valid <= 1'b0;
            freed_in_line   <= 10'd0;
            ring_pointer    <= {RING_BITS{1'b0}};
            ring_due        <= RING == 1 ? {RING_BITS{1'b0}} : {{(RING_BITS-1){1'b0}}, 1'b1};
            ring_warm       <= HOLD_LINES == 6'd0;
            lines_done      <= 6'd0;
        end else begin
            if (pop) begin
                free_head      <= head_next;
                free_count     <= free_count - 11'd1;
                free_available <= free_count != 11'd1;
                head_entry     <= next_entry;
                if (free_head == 10'd1023)
                    free_wrapped <= 1'b1;
            end

            if (free_write)
                free_tail <= free_tail + 10'd1;
            push_held_valid <= push_union_valid && push_close_valid;
            push_held       <= push_close_entry;

            // Frees are counted a cycle late, never across a line end
            if (line_end) begin
                free_count     <= free_count + {1'b0, released};
                free_available <= free_count != 11'd0 || released != 10'd0;
                freed_in_line  <= 10'd0;
                ring_pointer   <= ring_due;
                ring_due       <= ring_due == RING_LAST ? {RING_BITS{1'b0}} : ring_due + 1'b1;
                ring_warm      <= lines_done + 6'd1 >= HOLD_LINES;
                if (lines_done != HOLD_LINES)
                    lines_done <= lines_done + 6'd1;
            end else begin
                freed_in_line <= freed_in_line + {8'd0, freed_now};
            end
        end
    end

    // ========================================================================
    // Outputs
    // ========================================================================
    // Labels and events leave together with the close statistics, two
    // cycles after their decision.
    reg        event_label_valid;
    reg        event_first;
    reg  [9:0] event_slot;
    reg  [9:0] event_label;
    reg  [5:0] event_label_generation;
    reg        event_union;
    reg  [9:0] event_absorbed;
    reg  [5:0] event_absorbed_generation;
    reg  [9:0] event_survivor;
    reg  [5:0] event_survivor_generation;
    reg        event_absorbed_edge;
    reg        event_close;
    reg  [9:0] event_close_label;
    reg  [5:0] event_close_generation;
    reg        event_close_edge;
    reg        event_close_overflow;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            event_label_valid <= 1'b0;
            event_union       <= 1'b0;
            event_close       <= 1'b0;
            label_valid       <= 1'b0;
            union_valid       <= 1'b0;
            close_valid       <= 1'b0;
        end else begin
            event_label_valid <= decide_enable;
            event_union       <= merge;
            event_close       <= close;
            label_valid       <= event_label_valid;
            union_valid       <= event_union;
            close_valid       <= event_close;
        end

        if (decide_enable && decide_first)
            line_decided <= line_taken;

        event_first               <= decide_first;
        event_slot                <= decide_slot;
        event_label               <= decide_set ? root_next : 10'd0;
        event_label_generation    <= decide_set ? generation_next : 6'd0;
        event_absorbed            <= absorbed;
        event_absorbed_generation <= absorbed_generation;
        event_survivor            <= survivor;
        event_survivor_generation <= survivor_generation;
        event_absorbed_edge       <= absorbed_edge;
        event_close_label         <= west_root;
        event_close_generation    <= west_generation;
        event_close_edge          <= west_edge;
        event_close_overflow      <= west_flag;

        label_first               <= event_first;
        label_slot                <= event_slot;
        label_root                <= event_label;
        label_generation          <= event_label_generation;
        union_line                <= line_decided;
        union_slot                <= event_slot;
        union_absorbed            <= event_absorbed;
        union_absorbed_generation <= event_absorbed_generation;
        union_survivor            <= event_survivor;
        union_survivor_generation <= event_survivor_generation;
        union_edge                <= event_absorbed_edge;
        close_line                <= line_decided;
        close_slot                <= event_slot;
        close_label               <= event_close_label;
        close_generation          <= event_close_generation;
        close_edge                <= event_close_edge;
        close_overflow            <= event_close_overflow;
        close_stat                <= west_stat;
    end

endmodule

// ============================================================================
// Core without record reads
// ============================================================================
module fdf_labeler #(
    parameter integer FIRST_COLUMN = 4,
    parameter integer LAST_COLUMN  = 539,
    parameter integer QUARANTINE   = 48,
    parameter         STATISTICS   = "none",
    parameter integer STAT_WIDTH   = 1
) (
    input  wire                  pix_clk,
    input  wire                  pix_rst,

    input  wire                  pixel_valid,
    input  wire                  pixel_first,
    input  wire [31:0]           pixel_line,
    input  wire                  pixel_set,
    input  wire [STAT_WIDTH-1:0] pixel_stat,

    output wire                  label_valid,
    output wire                  label_first,
    output wire [9:0]            label_slot,
    output wire [9:0]            label_root,
    output wire [5:0]            label_generation,

    output wire                  union_valid,
    output wire [31:0]           union_line,
    output wire [9:0]            union_slot,
    output wire [9:0]            union_absorbed,
    output wire [5:0]            union_absorbed_generation,
    output wire [9:0]            union_survivor,
    output wire [5:0]            union_survivor_generation,
    output wire                  union_edge,

    output wire                  close_valid,
    output wire [31:0]           close_line,
    output wire [9:0]            close_slot,
    output wire [9:0]            close_label,
    output wire [5:0]            close_generation,
    output wire                  close_edge,
    output wire                  close_overflow,
    output wire [STAT_WIDTH-1:0] close_stat
);

    /* verilator lint_off PINCONNECTEMPTY */
    fdf_labeler_core #(
        .FIRST_COLUMN (FIRST_COLUMN),
        .LAST_COLUMN  (LAST_COLUMN),
        .QUARANTINE   (QUARANTINE),
        .STATISTICS   (STATISTICS),
        .STAT_WIDTH   (STAT_WIDTH)
    ) core (
        .pix_clk                   (pix_clk),
        .pix_rst                   (pix_rst),
        .pixel_valid               (pixel_valid),
        .pixel_first               (pixel_first),
        .pixel_line                (pixel_line),
        .pixel_set                 (pixel_set),
        .pixel_stat                (pixel_stat),
        .label_valid               (label_valid),
        .label_first               (label_first),
        .label_slot                (label_slot),
        .label_root                (label_root),
        .label_generation          (label_generation),
        .union_valid               (union_valid),
        .union_line                (union_line),
        .union_slot                (union_slot),
        .union_absorbed            (union_absorbed),
        .union_absorbed_generation (union_absorbed_generation),
        .union_survivor            (union_survivor),
        .union_survivor_generation (union_survivor_generation),
        .union_edge                (union_edge),
        .close_valid               (close_valid),
        .close_line                (close_line),
        .close_slot                (close_slot),
        .close_label               (close_label),
        .close_generation          (close_generation),
        .close_edge                (close_edge),
        .close_overflow            (close_overflow),
        .close_stat                (close_stat),
        .read_valid                (1'b0),
        .read_label                (10'd0),
        .read_taken                (),
        .read_stat                 (),
        .read_edge                 ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
