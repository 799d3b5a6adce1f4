// ============================================================================
// fdf_blob_wait.v  waiting store, class look-ups and part settling
// ============================================================================
module fdf_blob_wait (
    input  wire         pix_clk,
    input  wire         pix_rst,

    // Parts that close with feature labels, in close order
    input  wire         arrival_write,
    input  wire [71:0]  arrival_entry,
    input  wire         row_end,
    input  wire [8:0]   row_arrivals,

    // Swath tag of the row before each blob row, by slot
    input  wire         row_start,
    input  wire [5:0]   row_slot,
    input  wire [4:0]   close_tag,

    // Class look-ups, one offered in every cycle of the ready window
    input  wire         lookup_ready,
    output wire         lookup_valid,
    output wire [9:0]   lookup_label,
    output wire [5:0]   lookup_generation,
    input  wire         answer_valid,
    input  wire         answer_stale,
    input  wire         answer_deep,
    input  wire         answer_known,
    input  wire [2:0]   answer_class,
    input  wire         answer_truncated,
    input  wire         answer_provisional,
    input  wire         answer_uncertain,

    // Register sets
    input  wire [119:0] set_thresholds,
    input  wire [11:0]  set_deadline,
    input  wire [63:0]  set_line,
    input  wire [9:0]   set_tag,
    input  wire [4:0]   tag_newest,

    // Settled parts with their swath tags, and one end word per slot with
    // the parts kept
    output reg          release_valid,
    input  wire         release_take,
    output reg  [28:0]  release_data,

    // Oldest top line of the parts read in the last slot
    output reg          oldest_done,
    output reg          oldest_valid,
    output reg  [4:0]   oldest_tag,
    output reg  [31:0]  oldest_line,

    output reg          event_deadline,
    output reg          event_stale,

    // A settled part or an end word held back in this slot
    output reg          settle_held
);

    // Entry: top line, set, close slot, second reference with its valid bit,
    // first reference, generation, label. The first reference is always
    // valid in the store.
    //
    // A part held back keeps its first decision in place of the references
    // and the close slot: swath tag in bits 53 to 49, deadline rule in bit
    // 24, stale rule in bit 23, flags in bits 22 to 19 and class in bits 18
    // to 16. A mark beside the kept word tells the two forms apart, and the
    // words of the reader and the queues carry it in bit HELD.
    localparam integer ENTRY = 72;
    localparam integer HELD  = ENTRY;
    localparam integer LAST  = ENTRY + 1;

    function [9:0] threshold_of(input [119:0] sets, input set, input [2:0] class_code);
        reg [59:0] row;
        begin
            row = set ? sets[119:60] : sets[59:0];
            case (class_code)
            3'd0:    threshold_of = row[9:0];
            3'd1:    threshold_of = row[19:10];
            3'd2:    threshold_of = row[29:20];
            3'd3:    threshold_of = row[39:30];
            3'd4:    threshold_of = row[49:40];
            default: threshold_of = row[59:50];
            endcase
        end
    endfunction

    // ========================================================================
    // Store memories
    // ========================================================================
    // Kept parts and new parts are held apart, so that the settling of one
    // slot and the closes of the next never write the same memory. The new
    // parts of a slot past the store limit are written too and skipped later.
    //
    // Kept parts share their memory with the settled part queue, kept parts
    // in words 0 to 255 and settled parts in words 256 to 511. A settling
    // step writes one or the other, so port A is the only write port. Port B
    // serves the reader first and the queue in the other cycles. The kept
    // parts of a slot never overtake the reader, because a slot keeps at
    // most as many parts as it has read.
    reg  [ENTRY-1:0] shared_memory  [0:511];
    reg  [ENTRY-1:0] arrival_memory [0:511];
    (* ram_style = "distributed" *)
    reg              held_marks     [0:255];
    reg              kept_held, kept_word_held;
    reg  [7:0]       kept_write_pointer, kept_read_pointer;
    reg  [7:0]       settled_write_pointer, settled_read_pointer;
    reg  [8:0]       arrival_write_pointer, arrival_read_pointer;
    reg  [ENTRY-1:0] shared_word, arrival_word;

    reg              kept_write, release_write;
    reg  [ENTRY-1:0] kept_entry;
    reg  [28:0]      release_word;
    reg              kept_read, arrival_read;
    wire             settled_read;

    // Both memories are read in every cycle at their read pointers, and a
    // word is used only when its read was asked for. The read enables would
    // otherwise hang the reader's decision in front of the block RAMs.
    localparam [1:0] R_START  = 2'd0,
                     R_KEPT   = 2'd1,
                     R_ARRIVE = 2'd2;

    reg  [1:0] reader;

    wire [8:0] shared_write_address = kept_write ? {1'b0, kept_write_pointer} : {1'b1, settled_write_pointer};
    wire [8:0] shared_read_address  = reader == R_KEPT ? {1'b0, kept_read_pointer} : {1'b1, settled_read_pointer};

    always @(posedge pix_clk) begin
        if (kept_write || release_write)
            shared_memory[shared_write_address] <= kept_write ? kept_entry : {{(ENTRY-29){1'b0}}, release_word};
        shared_word <= shared_memory[shared_read_address];
    end

    always @(posedge pix_clk) begin
        if (kept_write)
            held_marks[kept_write_pointer] <= kept_held;
        kept_word_held <= held_marks[kept_read_pointer];
    end

    wire [ENTRY-1:0] kept_word = shared_word;

    always @(posedge pix_clk) begin
        if (arrival_write)
            arrival_memory[arrival_write_pointer] <= arrival_entry;
        arrival_word <= arrival_memory[arrival_read_pointer];
    end

    // ========================================================================
    // Hand-over between slots
    // ========================================================================
    // kept_total is the count left by the settling of the last slot, and
    // arrival_total the new parts of the last blob row. The reader takes each
    // once per slot, and the producers never run two slots ahead of it. A
    // slot whose end word found the settled part queue full reports the
    // store as full, so kept_full then lets no new part in.
    reg        kept_total_valid, arrival_total_valid;
    reg  [8:0] kept_total, arrival_total;
    reg        kept_full;
    reg  [8:0] arrivals_written;
    reg        take_kept_total, take_arrival_total;
    reg        settle_end, settle_full;
    reg  [8:0] settle_kept;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            kept_total_valid      <= 1'b1;
            kept_total            <= 9'd0;
            kept_full             <= 1'b0;
            arrival_total_valid   <= 1'b1;
            arrival_total         <= 9'd0;
            arrivals_written      <= 9'd0;
            arrival_write_pointer <= 9'd0;
        end else begin
            if (take_kept_total)
                kept_total_valid <= 1'b0;
            if (settle_end) begin
                kept_total_valid <= 1'b1;
                kept_total       <= settle_kept;
                kept_full        <= settle_full;
            end

            if (take_arrival_total)
                arrival_total_valid <= 1'b0;
            if (row_end) begin
                arrival_total_valid <= 1'b1;
                arrival_total       <= row_arrivals;
            end

            if (arrival_write)
                arrival_write_pointer <= arrival_write_pointer + 9'd1;
            if (row_end)
                arrivals_written <= 9'd0;
            else if (arrival_write)
                arrivals_written <= arrivals_written + 9'd1;
        end
    end

`ifndef SYNTHESIS
    always @(posedge pix_clk)
        if (!pix_rst && ((settle_end && kept_total_valid && !take_kept_total) ||
                         (row_end && arrival_total_valid && !take_arrival_total)))
            $error("fdf_blob_wait: a slot was handed over before the last one was read");
`endif

    // ========================================================================
    // Reader, one slot of look-ups: kept parts, new parts, end
    // ========================================================================
    reg  [8:0] kept_left;
    reg  [8:0] arrival_limit;
    reg  [8:0] arrivals_read;
    reg        read_pending;
    reg        read_from_arrival;

    // Prefetch queue in front of the look-up port. A read word is registered
    // before it is written to the queue, because the block RAM output is too
    // late for the distributed RAM write. Five words in flight cover the
    // three cycles from read to queue head, and the check below stops a run
    // in which the ready window finds the queue empty.
    reg  [LAST:0] prefetch [0:15];
    reg  [3:0]    prefetch_write_pointer, prefetch_read_pointer;
    reg  [2:0]    prefetch_count;
    reg           fetched_valid;
    reg  [LAST:0] fetched_word;

    wire       room           = prefetch_count + {2'b00, read_pending} + {2'b00, fetched_valid} < 3'd5;
    wire [8:0] arrivals_ready = arrival_total_valid ? arrival_total : arrivals_written;
    wire       arrivals_done  = arrival_total_valid &&
                                (arrivals_read == arrival_limit || arrivals_read == arrival_total);
    wire       push_end       = reader == R_ARRIVE && arrivals_done && room && !read_pending;

    always @* begin
        kept_read          = 1'b0;
        arrival_read       = 1'b0;
        take_kept_total    = 1'b0;
        take_arrival_total = 1'b0;
        case (reader)
        R_START:  take_kept_total = kept_total_valid;
        R_KEPT:   kept_read = kept_left != 9'd0 && room;
        R_ARRIVE: begin
            arrival_read       = !arrivals_done && arrivals_read != arrival_limit &&
                                 arrivals_read != arrivals_ready && room;
            take_arrival_total = push_end;
        end
        default: ;
        endcase
    end

    always @(posedge pix_clk) begin
        fetched_word <= !read_pending     ? {2'b10, {ENTRY{1'b0}}} :
                        read_from_arrival ? {2'b00, arrival_word} : {1'b0, kept_word_held, kept_word};
        if (fetched_valid)
            prefetch[prefetch_write_pointer] <= fetched_word;
    end

    // The end word of a slot is held back from the port and taken when the
    // ready window of the slot closes. A held part takes one cycle of the
    // window without a look-up, so the window keeps one cycle per word read.
    wire          head_valid  = prefetch_count != 3'd0;
    wire [LAST:0] head        = prefetch[prefetch_read_pointer];
    wire          head_end    = head[LAST];
    wire          head_held   = head[HELD];
    wire          head_double = head[48];
    reg           head_second;
    reg           window_open;

    wire window_close = window_open && !lookup_ready;
    wire take         = lookup_ready && head_valid && !head_end && !head_held;
    wire pass         = lookup_ready && head_valid && head_held;
    wire pop          = (take && (!head_double || head_second)) || pass ||
                        (window_close && head_valid && head_end);

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            reader                 <= R_START;
            kept_read_pointer      <= 8'd0;
            arrival_read_pointer   <= 9'd0;
            read_pending           <= 1'b0;
            fetched_valid          <= 1'b0;
            prefetch_write_pointer <= 4'd0;
            prefetch_read_pointer  <= 4'd0;
            prefetch_count         <= 3'd0;
            head_second            <= 1'b0;
            window_open            <= 1'b0;
        end else begin
            window_open       <= lookup_ready;
            read_pending      <= kept_read || arrival_read;
            fetched_valid     <= read_pending || push_end;
            read_from_arrival <= arrival_read;

            case (reader)
            R_START:
                if (kept_total_valid) begin
                    kept_left     <= kept_total;
                    arrival_limit <= kept_full ? 9'd0 : 9'd256 - kept_total;
                    arrivals_read <= 9'd0;
                    reader        <= R_KEPT;
                end
            R_KEPT:
                if (kept_left == 9'd0)
                    reader <= R_ARRIVE;
                else if (kept_read) begin
                    kept_read_pointer <= kept_read_pointer + 8'd1;
                    kept_left         <= kept_left - 9'd1;
                end
            R_ARRIVE:
                if (push_end) begin
                    arrival_read_pointer <= arrival_read_pointer + (arrival_total - arrivals_read);
                    reader               <= R_START;
                end else if (arrival_read) begin
                    arrival_read_pointer <= arrival_read_pointer + 9'd1;
                    arrivals_read        <= arrivals_read + 9'd1;
                end
            default:
                reader <= R_START;
            endcase

            if (fetched_valid)
                prefetch_write_pointer <= prefetch_write_pointer + 4'd1;
            if (pop)
                prefetch_read_pointer <= prefetch_read_pointer + 4'd1;
            prefetch_count <= prefetch_count + {2'b00, fetched_valid} - {2'b00, pop};

            if (take)
                head_second <= !pop;
        end
    end

`ifndef SYNTHESIS
    always @(posedge pix_clk)
        if (!pix_rst && ((lookup_ready && !head_valid) || (window_close && !(head_valid && head_end))))
            $error("fdf_blob_wait: look-ups out of step with the ready window");
`endif

    // ========================================================================
    // Swath tags of the parts
    // ========================================================================
    // A part closes in the blob row after its bottom row, so the tag of the
    // row before is kept under the slot of every blob row. A part is decided
    // at most 36 slots after its close, well within the 64 slots kept, and
    // a part held back after that carries its tag in its entry. The table
    // is read only from registered close slots.
    reg  [4:0] close_tags [0:63];

    always @(posedge pix_clk)
        if (row_start)
            close_tags[row_slot] <= close_tag;

    // ========================================================================
    // Oldest top line of the store
    // ========================================================================
    // The parts read in one slot are the store as it stood after the slot
    // before. A top line is rebuilt from the newest line of its register set
    // when the part is of the set's newest swath, and lies below 65,536
    // otherwise, as in fdf_blob_part. Of two swaths, the one whose tag lies
    // further behind the newest is the older.
    reg         read_valid, read_set, read_held;
    reg  [5:0]  read_close;
    reg  [15:0] read_top;
    reg         tagged_valid, tagged_set;
    reg  [4:0]  tagged_tag;
    reg  [15:0] tagged_top;

    // The tag compare, the top line compare and the borrow are formed side
    // by side and combined after them. Chained one after another they made
    // the slowest path of the blob path.
    wire [4:0]  tagged_newest_tag = tagged_set ? set_tag[9:5] : set_tag[4:0];
    wire [31:0] tagged_newest     = tagged_set ? set_line[63:32] : set_line[31:0];
    wire        tagged_last       = tagged_tag == tagged_newest_tag;
    wire        tagged_wrap       = tagged_top > tagged_newest[15:0];
    wire [15:0] tagged_before     = tagged_newest[31:16] - 16'd1;
    wire [15:0] tagged_high       = !tagged_last ? 16'd0 : tagged_wrap ? tagged_before : tagged_newest[31:16];

    always @(posedge pix_clk) begin
        {read_top, read_set, read_close} <= read_from_arrival ? arrival_word[71:49] : kept_word[71:49];
        read_held  <= !read_from_arrival && kept_word_held;
        tagged_set <= read_set;
        tagged_top <= read_top;
        tagged_tag <= read_held ? read_close[4:0] : close_tags[read_close];
        if (pix_rst) begin
            read_valid   <= 1'b0;
            tagged_valid <= 1'b0;
        end else begin
            read_valid   <= read_pending;
            tagged_valid <= read_valid;
        end
    end

    reg        fold_valid;
    reg [4:0]  fold_tag;
    reg [31:0] fold_line;
    reg [2:0]  fold_end;
    reg        best_valid;
    reg [4:0]  best_tag;
    reg [31:0] best_line;

    wire [4:0] fold_behind = tag_newest - fold_tag;
    wire [4:0] best_behind = tag_newest - best_tag;
    wire       fold_older  = !best_valid || (fold_tag != best_tag ? fold_behind > best_behind : fold_line < best_line);

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            fold_valid   <= 1'b0;
            fold_end     <= 3'b000;
            best_valid   <= 1'b0;
            oldest_done  <= 1'b0;
            oldest_valid <= 1'b0;
        end else begin
            fold_valid  <= tagged_valid;
            fold_end    <= {fold_end[1:0], push_end};
            oldest_done <= fold_end[2];
            if (reader == R_START && kept_total_valid)
                best_valid <= 1'b0;
            else if (fold_valid)
                best_valid <= 1'b1;
            if (fold_end[2])
                oldest_valid <= best_valid;
        end
        fold_tag  <= tagged_tag;
        fold_line <= {tagged_high, tagged_top};
        if (fold_valid && fold_older) begin
            best_tag  <= fold_tag;
            best_line <= fold_line;
        end
        if (fold_end[2]) begin
            oldest_tag  <= best_tag;
            oldest_line <= best_line;
        end
    end

    assign lookup_valid      = head_valid && !head_end && !head_held;
    assign lookup_label      = head_second ? head[41:32] : head[25:16];
    assign lookup_generation = head_second ? head[47:42] : head[31:26];

    // ========================================================================
    // Parts waiting for their look-up results
    // ========================================================================
    reg  [LAST:0] flight [0:15];
    reg  [3:0]    flight_write_pointer, flight_read_pointer;
    reg  [4:0]    flight_count;

    wire [LAST:0] flight_head   = flight[flight_read_pointer];
    wire          flight_valid  = flight_count != 5'd0;
    wire          flight_double = flight_head[48];

    // A label that is not one hop from its root is taken as stale. Feature
    // flags are kept as record bits 5, 4, 2 and 0.
    wire       answer_lost = answer_stale || answer_deep;
    wire [3:0] answer_mark = {answer_uncertain, 1'b0, answer_truncated, answer_provisional};

    reg        have_first;
    reg        first_stale, first_known;
    reg  [2:0] first_class;
    reg  [3:0] first_flags;

    // A held part leaves in its place without an answer
    wire flight_end  = flight_valid && flight_head[LAST];
    wire flight_held = flight_valid && !flight_head[LAST] && flight_head[HELD];
    wire flight_done = flight_valid && !flight_head[LAST] && !flight_head[HELD] && answer_valid &&
                       (!flight_double || have_first);
    wire flight_pop  = flight_end || flight_held || flight_done;

    always @(posedge pix_clk) begin
        if (pop)
            flight[flight_write_pointer] <= head;
    end

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            flight_write_pointer <= 4'd0;
            flight_read_pointer  <= 4'd0;
            flight_count         <= 5'd0;
            have_first           <= 1'b0;
        end else begin
            if (pop)
                flight_write_pointer <= flight_write_pointer + 4'd1;
            if (flight_pop)
                flight_read_pointer <= flight_read_pointer + 4'd1;
            flight_count <= flight_count + {4'd0, pop} - {4'd0, flight_pop};

            if (flight_done)
                have_first <= 1'b0;
            else if (answer_valid)
                have_first <= 1'b1;
        end
        if (answer_valid && !have_first) begin
            first_stale <= answer_lost;
            first_known <= answer_known;
            first_class <= answer_class;
            first_flags <= answer_mark;
        end
    end

`ifndef SYNTHESIS
    always @(posedge pix_clk)
        if (!pix_rst && ((pop && flight_count == 5'd16) || (answer_valid && !flight_valid) ||
                         (answer_valid && flight_end) || (answer_valid && flight_held)))
            $error("fdf_blob_wait: answer without a waiting part, or too many in flight");
`endif

    // ========================================================================
    // Settle, one part per cycle
    // ========================================================================
    reg              decide_valid, decide_end, decide_held;
    reg  [ENTRY-1:0] decide_entry;
    reg              decide_double;
    reg              stale_a, known_a, stale_b, known_b;
    reg  [2:0]       class_a, class_b;
    reg  [3:0]       flags_a, flags_b;
    reg  [9:0]       limit_a, limit_b;
    reg              expired;
    reg  [5:0]       slot;

    // Thresholds and the deadline are looked up while the part is in flight.
    // A held part enters the rules with its first decision, which they give
    // back unchanged.
    wire [2:0] class_next  = flight_double ? first_class : answer_class;
    wire       flight_set  = flight_head[55];
    wire [5:0] slot_ahead  = slot + {5'd0, decide_valid && decide_end};
    wire [5:0] waited      = slot_ahead - flight_head[54:49];
    wire [5:0] deadline    = flight_set ? set_deadline[11:6] : set_deadline[5:0];

    wire       held_expired = flight_head[24];
    wire       held_stale   = flight_head[23];
    wire [3:0] held_flags   = flight_head[22:19];
    wire [2:0] held_class   = flight_head[18:16];

    always @(posedge pix_clk) begin
        if (pix_rst)
            decide_valid <= 1'b0;
        else
            decide_valid <= flight_pop;
        decide_end    <= flight_end;
        decide_held   <= flight_head[HELD];
        decide_entry  <= flight_head[ENTRY-1:0];
        decide_double <= flight_double;
        stale_a       <= flight_held ? held_stale : flight_double ? first_stale : answer_lost;
        known_a       <= flight_held ? !held_stale && !held_expired : flight_double ? first_known : answer_known;
        class_a       <= flight_held ? held_class : class_next;
        flags_a       <= flight_held ? held_flags : flight_double ? first_flags : answer_mark;
        stale_b       <= answer_lost;
        known_b       <= answer_known;
        class_b       <= answer_class;
        flags_b       <= answer_mark;
        limit_a       <= threshold_of(set_thresholds, flight_set, class_next);
        limit_b       <= threshold_of(set_thresholds, flight_set, answer_class);
        expired       <= flight_held ? held_expired : waited >= deadline + 6'd2;
    end

    // One compare of the joined keys orders parts by threshold, then by
    // class code, and keeps an equality tree off the settle path
    wire choose_b = decide_double && {limit_b, class_b} < {limit_a, class_a};
    wire stale    = stale_a || (decide_double && stale_b);
    wire known    = known_a && (!decide_double || known_b);

    reg        settled;
    reg  [2:0] settled_class;
    reg  [3:0] settled_flags;

    always @* begin
        settled       = 1'b1;
        settled_class = 3'd7;
        settled_flags = 4'b1000;
        if (stale) begin
            settled_flags = 4'b1000;
        end else if (known) begin
            settled_class = choose_b ? class_b : class_a;
            settled_flags = choose_b ? flags_b : flags_a;
        end else if (expired) begin
            settled_flags = 4'b0001;
        end else begin
            settled = 1'b0;
        end
    end

    // A settled part is written to the queue only while it leaves room for
    // the end word of its slot, and stays in the store otherwise, held with
    // its decision and tag until the queue has room. An end word that finds
    // no room is counted in ends_full and sent once the queue is empty, and
    // until then nothing else is written, so the queue never overruns.
    reg        part_room, end_room;
    reg  [7:0] ends_full;

    wire release_part = settled && part_room;
    wire [4:0] settle_tag = decide_held ? decide_entry[53:49] : close_tags[decide_entry[54:49]];

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            slot           <= 6'd0;
            kept_write     <= 1'b0;
            release_write  <= 1'b0;
            settle_end     <= 1'b0;
            settle_full    <= 1'b0;
            settle_kept    <= 9'd0;
            kept_write_pointer <= 8'd0;
            event_deadline <= 1'b0;
            event_stale    <= 1'b0;
            settle_held    <= 1'b0;
        end else begin
            kept_write     <= decide_valid && !decide_end && !release_part;
            release_write  <= decide_valid && (decide_end ? end_room : release_part);
            settle_end     <= decide_valid && decide_end;
            settle_full    <= decide_valid && decide_end && !end_room;
            event_deadline <= decide_valid && !decide_end && !stale && !known && expired && part_room;
            event_stale    <= decide_valid && !decide_end && stale && part_room;
            settle_held    <= decide_valid && (decide_end ? !end_room : settled && !part_room);

            if (kept_write)
                kept_write_pointer <= kept_write_pointer + 8'd1;
            if (settle_end)
                settle_kept <= 9'd0;
            else if (kept_write)
                settle_kept <= settle_kept + 9'd1;

            if (decide_valid && decide_end)
                slot <= slot + 6'd1;
        end
        release_word <= decide_end ? {5'd0, 1'b1, 14'd0, settle_kept + {8'd0, kept_write}} :
                        {settle_tag, 1'b0, decide_entry[15:0], settled_class, settled_flags};

        // Decision of a part held back, in place of its references
        kept_held  <= settled;
        kept_entry <= decide_entry;
        if (settled)
            kept_entry[54:16] <= {1'b0, settle_tag, 24'd0, !stale && !known && expired, stale, settled_flags,
                                  settled_class};
    end

    // ========================================================================
    // Settled parts to the output stage
    // ========================================================================
    reg  [8:0] settled_count;
    reg        settled_fetch;

    wire release_pop = release_valid && release_take;
    wire release_free = !settled_fetch && (!release_valid || release_pop);

    assign settled_read = reader != R_KEPT && settled_count != 9'd0 && release_free;

    // A full end word reports 256 kept parts, so the output sends every new
    // part of its row as one that found the store full.
    wire full_end_send = ends_full != 8'd0 && settled_count == 9'd0 && !release_write && release_free;

    // Room is judged from the words held and being written one cycle
    // earlier, with one more word allowed for the decision of that cycle.
    wire [8:0] queue_words = settled_count + {8'd0, release_write};
    wire       slot_closing = decide_valid && decide_end;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            settled_write_pointer <= 8'd0;
            settled_read_pointer  <= 8'd0;
            settled_count         <= 9'd0;
            settled_fetch         <= 1'b0;
            release_valid         <= 1'b0;
            ends_full             <= 8'd0;
            part_room             <= 1'b0;
            end_room              <= 1'b0;
        end else begin
            if (release_write)
                settled_write_pointer <= settled_write_pointer + 8'd1;
            if (settled_read)
                settled_read_pointer <= settled_read_pointer + 8'd1;
            settled_count <= settled_count + {8'd0, release_write} - {8'd0, settled_read};
            settled_fetch <= settled_read;
            if (settled_fetch || full_end_send)
                release_valid <= 1'b1;
            else if (release_pop)
                release_valid <= 1'b0;
            ends_full <= ends_full + {7'd0, slot_closing && !end_room} - {7'd0, full_end_send};
            part_room <= queue_words <= 9'd253 && ends_full == 8'd0 && !slot_closing;
            end_room  <= queue_words <= 9'd254 && ends_full == 8'd0 && !slot_closing;
        end
        if (settled_fetch)
            release_data <= shared_word[28:0];
        else if (full_end_send)
            release_data <= {5'd0, 1'b1, 14'd0, 9'd256};
    end

`ifndef SYNTHESIS
    always @(posedge pix_clk)
        if (!pix_rst && ((release_write && settled_count == 9'd256) || (kept_write && release_write) ||
                         (slot_closing && !end_room && ends_full == 8'd255)))
            $error("fdf_blob_wait: settled part queue overrun");

    // The unit testbench follows the model only until the first part held
    // back or end word sent full, and counts the look-ups made behind a held
    // part in the same window
    reg [15:0] parts_held    /* verilator public_flat_rd */;
    reg [15:0] ends_sent_full /* verilator public_flat_rd */;
    reg [15:0] lookups_behind_held /* verilator public_flat_rd */;
    reg        window_passed;

    always @(posedge pix_clk)
        if (pix_rst) begin
            parts_held          <= 16'd0;
            ends_sent_full      <= 16'd0;
            lookups_behind_held <= 16'd0;
            window_passed       <= 1'b0;
        end else begin
            parts_held          <= parts_held + {15'd0, decide_valid && !decide_end && settled && !part_room};
            ends_sent_full      <= ends_sent_full + {15'd0, slot_closing && !end_room};
            lookups_behind_held <= lookups_behind_held + {15'd0, take && window_passed};
            window_passed       <= lookup_ready && (window_passed || pass);
        end

    // A held part must leave with the decision and tag of its first hold
    reg [1023:0] held_valid;
    reg [17:0]   held_decision [0:1023];

    wire [9:0]  held_label    = kept_entry[9:0];
    wire [17:0] held_now      = {kept_entry[15:10], kept_entry[53:49], kept_entry[18:16], kept_entry[22:19]};
    wire [9:0]  release_label = release_word[16:7];
    wire [17:0] release_now   = {release_word[22:17], release_word[28:24], release_word[6:4], release_word[3:0]};

    always @(posedge pix_clk)
        if (pix_rst) begin
            held_valid <= 1024'd0;
        end else begin
            if (kept_write && kept_held) begin
                if (held_valid[held_label] && held_decision[held_label] != held_now)
                    $error("fdf_blob_wait: part %0d held again with another decision", held_label);
                held_valid[held_label]    <= 1'b1;
                held_decision[held_label] <= held_now;
            end
            if (release_write && !release_word[23] && held_valid[release_label]) begin
                if (held_decision[release_label] != release_now)
                    $error("fdf_blob_wait: held part %0d left with another decision", release_label);
                held_valid[release_label] <= 1'b0;
            end
        end
`endif

endmodule
