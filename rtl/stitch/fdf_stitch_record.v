// ============================================================================
// fdf_stitch_record.v  record decision, ranges, near gap and clip tokens
// ============================================================================
module fdf_stitch_record #(
    parameter integer RECORD_SPACING = 5
) (
    input  wire         clk,
    input  wire         pix_rst,
    input  wire         por_rst,

    // Commands from the stitch engine
    input  wire         command_valid,
    output wire         command_ready,
    input  wire         command_slot,
    input  wire         command_lost,
    input  wire         slot_row,
    input  wire [15:0]  slot_swath,
    input  wire [31:0]  slot_line,
    input  wire         slot_inspected,
    input  wire [7:0]   slot_cause,
    input  wire [15:0]  slot_clip_rate,
    input  wire [5:0]   slot_clip_depth,
    input  wire         slot_clips,
    input  wire [199:0] blob,
    input  wire         blob_uncertain,

    // Record queue of the host port
    output reg          rec_valid,
    input  wire         rec_ready,
    output reg  [255:0] rec_data,
    output reg  [31:0]  rec_line,
    input  wire         rec_kept,
    input  wire [31:0]  rec_sequence,

    // Clip requests
    output reg          clip_valid,
    input  wire         clip_ready,
    output reg  [31:0]  clip_sequence,
    output reg  [15:0]  clip_swath,
    output reg  [31:0]  clip_top,
    output reg  [10:0]  clip_left,

    // Counter events
    output reg  [7:0]   event_rejected,
    output reg          event_clips_dropped,
    output reg          event_clip_lost
);

    localparam [21:0] TOKEN        = 22'h010000;
    localparam integer SPACING_LOAD = RECORD_SPACING - 2;

    // ========================================================================
    // State
    // ========================================================================
    localparam [3:0] R_IDLE   = 4'd0,
                     R_LINE   = 4'd1,
                     R_PROBE  = 4'd2,
                     R_STEP   = 4'd3,
                     R_FOUND  = 4'd4,
                     R_MATCH  = 4'd5,
                     R_DECIDE = 4'd6,
                     R_SEND   = 4'd7,
                     R_ACK    = 4'd8,
                     R_LOST   = 4'd9,
                     R_CACHE  = 4'd10,
                     R_SCAN   = 4'd11,
                     R_RANGE  = 4'd12;

    reg  [3:0]   state;
    reg          after_range;
    reg          pending_clip;

    // the threshold is used only as the command arrives
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [199:0] held_blob;
    /* verilator lint_on UNUSEDSIGNAL */
    reg          held_uncertain;
    reg          held_row;
    reg  [15:0]  held_swath;
    reg  [31:0]  held_line;
    reg          held_uninspected;
    reg  [7:0]   held_cause;

    // Values in force for the slot being worked, kept over a pix reset
    reg          clips_enabled;
    reg  [5:0]   depth_in_force;
    reg  [21:0]  bucket;

    reg  [31:0]  sequence_next;

    reg          range_open;
    reg  [7:0]   range_cause;
    reg  [15:0]  range_swath;
    reg  [31:0]  range_first;
    reg  [15:0]  range_last_swath;
    reg  [31:0]  range_last;

    reg  [2:0]   spacing;

    assign command_ready = state == R_IDLE && !pix_rst && !por_rst;

    wire take_command = command_valid && command_ready;

    // ------------------------------------------------------------------------
    // Token bucket arithmetic
    // ------------------------------------------------------------------------
    function [21:0] bucket_full(input [5:0] depth);
        bucket_full = depth > 6'd32 ? 22'h200000 : {depth[5:0], 16'd0};
    endfunction

    wire [22:0] bucket_added = {1'b0, bucket} + {7'd0, slot_clip_rate};
    wire [21:0] slot_full    = bucket_full(slot_clip_depth);
    wire [21:0] bucket_level = bucket_added > {1'b0, slot_full} ? slot_full : bucket_added[21:0];

    // ========================================================================
    // Uninspected lines of the window
    // ========================================================================
    // The uninspected lines among the 64 newest sit in a ring, oldest at
    // gap_head. A shift register marks which of the 64 newest lines are
    // uninspected, so the ring's oldest entry leaves, as the newest older
    // line, when its mark is shifted out.
    (* ram_style = "distributed" *)
    reg  [47:0]  gaps [0:63];
    reg  [5:0]   gap_head;
    reg  [6:0]   gap_count;
    reg  [63:0]  line_marks;
    reg          older_valid;
    reg  [15:0]  older_swath;
    reg  [31:0]  older_line;
    reg  [15:0]  newest_swath;
    reg  [31:0]  newest_line;

    // ------------------------------------------------------------------------
    // Runs of uninspected lines that left the window
    // ------------------------------------------------------------------------
    // A run is a sequence of uninspected lines of one swath that entered one
    // after another, kept as its first and last line. The newest run ends at
    // the older line above and grows in place while lines keep leaving the
    // window uninspected. A blob never spans a run, because its own lines
    // entered inspected, so a run meets its reach exactly when the run's
    // first or last line does.
    localparam integer RUNS = 32;

    (* ram_style = "distributed" *)
    reg  [47:0]  run_starts [0:RUNS-1];
    (* ram_style = "distributed" *)
    reg  [31:0]  run_ends [0:RUNS-1];
    reg  [15:0]  run_swath;
    reg  [4:0]   run_newest;
    reg  [5:0]   run_count;
    reg          run_evicted;
    reg          dropped_marked;

    // A line that leaves the window is written to the runs in the next
    // cycle, from the older line, to keep the window read out of the write
    // enables
    reg          run_pending;
    reg          run_follows;

    wire         run_extend = run_follows && older_swath == run_swath;
    wire [4:0]   run_index  = run_extend ? run_newest : run_newest + 5'd1;

    // ------------------------------------------------------------------------
    // Search for the newest uninspected line at or below bottom + 2
    // ------------------------------------------------------------------------
    // Lines enter in increasing swath and line order between pix resets, so
    // the entries at or below (swath, bottom + 2) form a prefix of the ring.
    // The newest entry is probed first, since a blob usually lies below every
    // gap of the window, and only when it lies above does a binary search
    // over the older entries follow. An empty ring needs no probe.
    reg  [6:0]   search_step;
    reg  [6:0]   position;
    reg          newest_probe;
    reg  [6:0]   older_step;

    // A search also gives the entries on both sides of the prefix's end,
    // the last one found at or below the bound and the last one probed
    // above it. Until the next line enters, every bound between the two
    // has the same prefix, so most blobs of a slot need no search.
    reg          searched;
    reg          above_valid;
    reg  [47:0]  above_entry;
    reg          cache_valid;
    reg  [6:0]   cache_position;
    reg          cache_below_valid;
    reg  [47:0]  cache_below;
    reg          cache_above_valid;
    reg  [47:0]  cache_above;

    function [6:0] top_bit(input [5:0] count);
        integer bit_index;
        begin
            top_bit = 7'd0;
            for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1)
                if (count[bit_index])
                    top_bit = 7'd1 << bit_index;
        end
    endfunction

    wire [31:0]  blob_bottom_held = held_blob[106:75];
    wire [15:0]  blob_swath_held  = held_blob[199:184];

    reg  signed [33:0] query_high;
    reg  signed [33:0] query_low;

    // Each probe reads the entry into a register and compares it in the next
    // cycle. The address of the next probe is formed for both outcomes of
    // the compare, so the distributed RAM is always read from a registered
    // address.
    reg  [5:0]   gap_address;
    wire [47:0]  gap_read = gaps[gap_address];
    wire [5:0]   gap_tail   = gap_head + gap_count[5:0];
    wire         gap_leaves = line_marks[63];

    wire [6:0]   probe_end     = position + search_step;
    wire [6:0]   next_step     = search_step >> 1;
    wire [5:0]   taken_address = gap_head + probe_end[5:0] + next_step[5:0] - 6'd1;
    wire [5:0]   kept_address  = gap_head + position[5:0] + next_step[5:0] - 6'd1;

    function at_most(input [47:0] entry, input [15:0] swath, input signed [33:0] bound);
        reg [15:0] offset;
        begin
            offset  = entry[47:32] - swath;
            at_most = offset[15] || (offset == 16'd0 && $signed({2'b00, entry[31:0]}) <= bound);
        end
    endfunction

    reg  [47:0]  probe_entry;
    reg          probe_inside;

    wire         probe_step = probe_inside && at_most(probe_entry, blob_swath_held, query_high);

    // The cache is compared with the blob as it is taken, so that the
    // compare ends in a register ahead of the state decision.
    wire signed [33:0] blob_high = $signed({2'b00, blob[106:75]}) + 34'sd2;
    wire         cache_hit_next = (!cache_below_valid || at_most(cache_below, blob[199:184], blob_high)) &&
                                  (!cache_above_valid || !at_most(cache_above, blob[199:184], blob_high));
    reg          cache_hit;

    wire signed [33:0] older_signed = $signed({2'b00, older_line});
    wire         older_near = older_valid && older_swath == blob_swath_held &&
                              older_signed <= query_high && older_signed >= query_low;

    reg          found_valid;
    reg          window_hit;
    reg          older_hit;
    reg          late_hit;
    wire         near_gap = window_hit || older_hit || late_hit;

    // ------------------------------------------------------------------------
    // Search of the runs for a late blob
    // ------------------------------------------------------------------------
    // Only a blob whose window prefix is empty and whose bound lies below the
    // older line needs the runs. They are read newest first, one a cycle, up
    // to the first that starts at or below the bound. When every kept run
    // starts above it and runs were evicted, the flag is set.
    reg          late;
    reg  [4:0]   scan_address;
    reg  [5:0]   scan_left;
    reg          scan_loaded;
    reg  [47:0]  scan_start;
    reg  [31:0]  scan_end;

    wire         scan_hit  = scan_loaded && at_most(scan_start, blob_swath_held, query_high);
    wire         scan_near = scan_start[47:32] == blob_swath_held &&
                             $signed({2'b00, scan_end}) >= query_low;

    // ========================================================================
    // Decision
    // ========================================================================
    wire [31:0] held_peak_line   = held_blob[63:32];
    wire [10:0] held_peak_column = held_blob[31:21];
    wire [9:0]  held_peak        = held_blob[116:107];
    wire [2:0]  held_class       = held_blob[10:8];
    wire [3:0]  held_flags       = held_blob[7:4];

    wire        token    = bucket >= TOKEN;
    wire        dropped  = clips_enabled && !token;

    wire [7:0]  record_flags = {2'b00, held_flags[3] | held_uncertain, held_flags[2], dropped,
                                held_flags[1], near_gap, held_flags[0]};

    wire [32:0] height_full = {1'b0, held_blob[106:75]} - {1'b0, held_blob[159:128]} + 33'd1;
    wire [15:0] height      = height_full > 33'd65535 ? 16'hFFFF : height_full[15:0];

    wire [10:0] clip_left_raw  = held_peak_column - 11'd32;
    wire [10:0] clip_left_next = held_peak_column < 11'd32 ? 11'd0 :
                                 clip_left_raw > 11'd1984 ? 11'd1984 : {clip_left_raw[10:2], 2'b00};
    wire [31:0] clip_top_next  = held_peak_line >= 32'd32 ? held_peak_line - 32'd32 : 32'd0;

    wire [255:0] defect_record = {8'h01, record_flags, 5'd0, held_class, 4'd0, held_blob[3:0],
                                  sequence_next, held_blob[199:184], 6'd0, held_peak,
                                  held_peak_line, 5'd0, held_peak_column,
                                  5'd0, held_blob[127:117], 5'd0, held_blob[74:64],
                                  height, held_blob[159:128], 8'd0, held_blob[183:160]};

    wire [255:0] range_record = {8'h02, range_cause, 16'd0, sequence_next,
                                 range_swath, range_last_swath, range_first, range_last, 96'd0};

    // The host port drops every lost record and covers its lines with a
    // cause 4 range
    wire [255:0] lost_record = {8'h04, 24'd0, sequence_next, held_blob[199:184], 96'd0,
                                height, held_blob[159:128], 32'd0};

    wire range_ends = range_open && !(slot_row && !slot_inspected && slot_cause == range_cause);

    // ========================================================================
    // Sequencer
    // ========================================================================
    always @(posedge clk) begin
        if (!pix_rst && !por_rst && state == R_LINE && held_row && held_uninspected)
            gaps[gap_tail] <= {held_swath, held_line};
        if (!pix_rst && !por_rst && run_pending) begin
            run_ends[run_index] <= older_line;
            if (!run_extend)
                run_starts[run_index] <= {older_swath, older_line};
        end
    end

    always @(posedge clk) begin
        event_rejected      <= 8'd0;
        event_clips_dropped <= 1'b0;
        event_clip_lost     <= clip_valid && !clip_ready;
        clip_valid          <= 1'b0;
        if (spacing != 3'd0)
            spacing <= spacing - 3'd1;

        if (pix_rst || por_rst) begin
            state           <= R_IDLE;
            rec_valid       <= 1'b0;
            pending_clip    <= 1'b0;
            after_range     <= 1'b0;
            spacing         <= 3'd0;
            gap_head        <= 6'd0;
            gap_count       <= 7'd0;
            line_marks      <= 64'd0;
            older_valid     <= 1'b0;
            run_newest      <= 5'd0;
            run_count       <= 6'd0;
            run_evicted     <= 1'b0;
            run_pending     <= 1'b0;
            dropped_marked  <= 1'b0;
            cache_valid     <= 1'b0;
            bucket          <= bucket_full(por_rst ? 6'd16 : depth_in_force);
        end else begin
            if (run_pending) begin
                run_pending <= 1'b0;
                run_swath   <= older_swath;
                if (!run_extend) begin
                    run_newest  <= run_index;
                    run_count   <= run_count + {5'd0, run_count != RUNS[5:0]};
                    run_evicted <= run_evicted || run_count == RUNS[5:0];
                end
            end

            case (state)
            R_IDLE:
                if (take_command) begin
                    held_blob      <= blob;
                    held_uncertain <= blob_uncertain;
                    if (command_slot) begin
                        held_row         <= slot_row;
                        held_swath       <= slot_swath;
                        held_line        <= slot_line;
                        held_uninspected <= slot_row && !slot_inspected;
                        held_cause       <= slot_cause;
                        clips_enabled    <= slot_clips;
                        depth_in_force   <= slot_clip_depth;
                        bucket           <= bucket_level;
                        gap_address      <= gap_head;
                        state            <= range_ends ? R_RANGE : R_LINE;
                    end else if (command_lost)
                        state <= R_LOST;
                    else if (blob[116:107] < blob[20:11])
                        event_rejected[blob[10:8]] <= 1'b1;
                    else begin
                        search_step  <= gap_count;
                        position     <= 7'd0;
                        newest_probe <= 1'b1;
                        older_step   <= top_bit(gap_count[5:0] - 6'd1);
                        searched     <= gap_count != 7'd0;
                        above_valid  <= 1'b0;
                        query_high   <= $signed({2'b00, blob[106:75]}) + 34'sd2;
                        cache_hit    <= cache_hit_next;
                        query_low    <= $signed({2'b00, blob[159:128]}) - 34'sd2;
                        gap_address  <= gap_tail - 6'd1;
                        state        <= gap_count == 7'd0 ? R_FOUND : cache_valid ? R_CACHE : R_PROBE;
                    end
                end

            // range and window update for the slot's line
            R_LINE: begin
                if (held_row) begin
                    cache_valid  <= 1'b0;
                    if (held_uninspected) begin
                        if (!range_open) begin
                            range_open  <= 1'b1;
                            range_cause <= held_cause;
                            range_swath <= held_swath;
                            range_first <= held_line;
                        end
                        range_last_swath <= held_swath;
                        range_last       <= held_line;
                    end
                    newest_swath <= held_swath;
                    newest_line  <= held_line;
                    line_marks   <= {line_marks[62:0], held_uninspected};
                    dropped_marked <= gap_leaves;
                    run_pending    <= gap_leaves;
                    run_follows    <= dropped_marked;
                    if (gap_leaves) begin
                        gap_head    <= gap_head + 6'd1;
                        older_valid <= 1'b1;
                        older_swath <= gap_read[47:32];
                        older_line  <= gap_read[31:0];
                    end
                    gap_count <= gap_count + {6'd0, held_uninspected} - {6'd0, gap_leaves};
                end
                state <= R_IDLE;
            end

            R_CACHE:
                if (cache_hit) begin
                    searched    <= 1'b0;
                    position    <= cache_position;
                    gap_address <= gap_head + cache_position[5:0] - 6'd1;
                    state       <= R_FOUND;
                end else
                    state <= R_PROBE;

            R_PROBE: begin
                probe_entry  <= gap_read;
                probe_inside <= probe_end <= gap_count;
                state        <= R_STEP;
            end

            R_STEP: begin
                if (probe_inside && !probe_step) begin
                    above_valid <= 1'b1;
                    above_entry <= probe_entry;
                end
                if (newest_probe) begin
                    newest_probe <= 1'b0;
                    search_step  <= older_step;
                    if (probe_step) begin
                        position <= gap_count;
                        state    <= R_FOUND;
                    end else begin
                        gap_address <= gap_head + older_step[5:0] - 6'd1;
                        state       <= older_step == 7'd0 ? R_FOUND : R_PROBE;
                    end
                end else begin
                    if (probe_step)
                        position <= probe_end;
                    gap_address <= probe_step ? taken_address : kept_address;
                    search_step <= next_step;
                    state       <= search_step == 7'd1 ? R_FOUND : R_PROBE;
                end
            end

            // the address now holds the last entry of the prefix
            R_FOUND: begin
                if (searched) begin
                    cache_valid       <= 1'b1;
                    cache_position    <= position;
                    cache_below_valid <= position != 7'd0;
                    cache_below       <= gap_read;
                    cache_above_valid <= above_valid;
                    cache_above       <= above_entry;
                end
                probe_entry  <= gap_read;
                found_valid  <= position != 7'd0;
                older_hit    <= older_near;
                late         <= position == 7'd0 && older_valid &&
                                !at_most({older_swath, older_line}, blob_swath_held, query_high);
                late_hit     <= 1'b0;
                scan_address <= run_newest;
                scan_left    <= run_count;
                scan_loaded  <= 1'b0;
                state        <= R_MATCH;
            end

            R_MATCH: begin
                window_hit <= found_valid && probe_entry[47:32] == blob_swath_held &&
                              $signed({2'b00, probe_entry[31:0]}) >= query_low;
                state      <= late ? R_SCAN : R_DECIDE;
            end

            R_SCAN: begin
                scan_start   <= run_starts[scan_address];
                scan_end     <= run_ends[scan_address];
                scan_address <= scan_address - 5'd1;
                scan_loaded  <= scan_left != 6'd0;
                if (scan_left != 6'd0)
                    scan_left <= scan_left - 6'd1;
                if (scan_hit) begin
                    late_hit <= scan_near;
                    state    <= R_DECIDE;
                end else if (scan_left == 6'd0) begin
                    late_hit <= run_evicted;
                    state    <= R_DECIDE;
                end
            end

            R_DECIDE: begin
                pending_clip <= clips_enabled && token;
                if (clips_enabled) begin
                    if (token)
                        bucket <= bucket - TOKEN;
                    else
                        event_clips_dropped <= 1'b1;
                end
                clip_swath  <= held_blob[199:184];
                clip_top    <= clip_top_next;
                clip_left   <= clip_left_next;
                rec_data    <= defect_record;
                rec_line    <= held_blob[106:75];
                after_range <= 1'b0;
                state       <= R_SEND;
            end

            // a range that the slot ends leaves ahead of the slot's line
            R_RANGE: begin
                rec_data    <= range_record;
                rec_line    <= range_last;
                range_open  <= 1'b0;
                after_range <= 1'b1;
                state       <= R_SEND;
            end

            R_LOST: begin
                rec_data    <= lost_record;
                rec_line    <= held_blob[106:75];
                after_range <= 1'b0;
                state       <= R_SEND;
            end

            // records are spaced so that the host port's two staging slots
            // never refuse one for lack of room
            R_SEND:
                if (rec_valid && rec_ready) begin
                    rec_valid <= 1'b0;
                    spacing   <= SPACING_LOAD[2:0];
                    state     <= R_ACK;
                end else if (!rec_valid && spacing == 3'd0)
                    rec_valid <= 1'b1;

            // the host port answers in the cycle after it took the record
            R_ACK: begin
                if (rec_kept) begin
                    sequence_next <= rec_sequence + 32'd1;
                    if (pending_clip) begin
                        clip_valid    <= 1'b1;
                        clip_sequence <= rec_sequence;
                    end
                end
                pending_clip <= 1'b0;
                state        <= after_range ? R_LINE : R_IDLE;
            end

            default:
                state <= R_IDLE;
            endcase
        end

        // power-on state that a pix reset keeps
        if (por_rst) begin
            sequence_next  <= 32'd0;
            range_open     <= 1'b0;
            range_cause    <= 8'd0;
            range_swath    <= 16'd0;
            range_first    <= 32'd0;
            range_last_swath <= 16'd0;
            range_last     <= 32'd0;
            clips_enabled  <= 1'b1;
            depth_in_force <= 6'd16;
        end
    end

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Checks of the entry order, the search and the near gap flag
    // ------------------------------------------------------------------------
    reg         line_seen;
    wire [15:0] entering_offset = held_swath - newest_swath;

    // The prefix that the search finds is counted again entry by entry
    function [6:0] prefix_count(input [5:0] head, input [6:0] count, input [15:0] swath,
                                input signed [33:0] bound);
        integer entry_index;
        reg [5:0] address;
        begin
            prefix_count = 7'd0;
            for (entry_index = 0; entry_index < 64; entry_index = entry_index + 1) begin
                address = head + entry_index[5:0];
                if (entry_index < count && at_most(gaps[address], swath, bound))
                    prefix_count = prefix_count + 7'd1;
            end
        end
    endfunction

    // Every uninspected line seen since the reset, as the definition of the
    // near gap flag reads
    localparam integer SEEN = 65536;

    reg  [47:0] seen_lines [0:SEEN-1];
    reg  [15:0] seen_next;
    reg  [16:0] seen_count;
    reg         scan_inexact;

    // The newest seen line at or below the bound decides the flag
    function seen_near(input [15:0] swath, input signed [33:0] low, input signed [33:0] high);
        integer    seen_index;
        reg        done;
        reg [47:0] entry;
        begin
            seen_near = 1'b0;
            done      = 1'b0;
            for (seen_index = 0; seen_index < seen_count && !done; seen_index = seen_index + 1) begin
                entry = seen_lines[seen_next - 16'd1 - seen_index[15:0]];
                if (at_most(entry, swath, high)) begin
                    done      = 1'b1;
                    seen_near = entry[47:32] == swath && $signed({2'b00, entry[31:0]}) >= low;
                end
            end
        end
    endfunction

    always @(posedge clk)
        if (pix_rst || por_rst) begin
            line_seen  <= 1'b0;
            seen_next  <= 16'd0;
            seen_count <= 17'd0;
        end else begin
            if (state == R_LINE && held_row) begin
                line_seen <= 1'b1;
                if (held_uninspected) begin
                    seen_lines[seen_next] <= {held_swath, held_line};
                    seen_next             <= seen_next + 16'd1;
                    if (seen_count != SEEN[16:0])
                        seen_count <= seen_count + 17'd1;
                end
            end
            if (state == R_LINE && held_row && line_seen &&
                !(entering_offset == 16'd0 ? held_line > newest_line :
                  !entering_offset[15]))
                $error("fdf_stitch_record: line %0d of swath %0d entered out of order",
                       held_line, held_swath);
            if (state == R_FOUND && position != prefix_count(gap_head, gap_count, blob_swath_held, query_high))
                $error("fdf_stitch_record: prefix of %0d entries found for bottom line %0d, %0d counted",
                       position, blob_bottom_held,
                       prefix_count(gap_head, gap_count, blob_swath_held, query_high));

            if (state == R_FOUND)
                scan_inexact <= 1'b0;
            if (state == R_SCAN && !scan_hit && scan_left == 6'd0 && run_evicted) begin
                scan_inexact <= 1'b1;
                $error("fdf_stitch_record: near gap of bottom line %0d of swath %0d is not exact, its runs were evicted",
                       blob_bottom_held, blob_swath_held);
            end
            if (state == R_DECIDE && !scan_inexact) begin
                if (seen_count == SEEN[16:0] && !at_most(seen_lines[seen_next], blob_swath_held, query_high))
                    $error("fdf_stitch_record: bottom line %0d lies below the lines kept for the check",
                           blob_bottom_held);
                else if (near_gap != seen_near(blob_swath_held, query_low, query_high))
                    $error("fdf_stitch_record: near gap %0d of bottom line %0d of swath %0d, the lines seen give %0d",
                           near_gap, blob_bottom_held, blob_swath_held,
                           seen_near(blob_swath_held, query_low, query_high));
            end
        end
`endif

endmodule
