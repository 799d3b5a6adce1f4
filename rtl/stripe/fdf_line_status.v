// ============================================================================
// fdf_line_status.v  per-slot line status and causes for the stitch
// ============================================================================
module fdf_line_status #(
    parameter integer DEPTH_BITS = 7,
    parameter integer GUARD      = 16
) (
    input  wire        pix_clk,
    input  wire        pix_rst,

    // Stripe bus, slot fields only
    input  wire        stripe_valid,
    input  wire        stripe_first,
    input  wire [31:0] stripe_line,
    input  wire [15:0] stripe_swath,
    input  wire        stripe_inspected,
    input  wire        stripe_pushed,

    // Live registers
    input  wire [15:0] clip_rate,
    input  wire [5:0]  clip_depth,
    input  wire        control_clips,

    // Uninspected ranges of the aligner
    input  wire        uninspected_valid,
    output wire        uninspected_ready,
    input  wire [31:0] uninspected_first,
    input  wire [31:0] uninspected_last,
    input  wire [15:0] uninspected_swath,
    input  wire [7:0]  uninspected_cause,

    // Line status of every slot, to the stitch
    output wire        status_valid,
    input  wire        status_ready,
    output reg         status_row,
    output reg  [15:0] status_swath,
    output reg  [31:0] status_line,
    output reg         status_inspected,
    output reg  [7:0]  status_cause,
    output reg  [15:0] status_clip_rate,
    output reg  [5:0]  status_clip_depth,
    output reg         status_clips,

    // Uninspected lines that no slot carried
    output reg         spare_valid,
    input  wire        spare_ready,
    output reg  [31:0] spare_first,
    output reg  [31:0] spare_last,
    output reg  [15:0] spare_swath,
    output reg  [7:0]  spare_cause
);

    localparam integer DEPTH = 1 << DEPTH_BITS;

    // the aligner's two causes, used only if a slot finds no range
    localparam [7:0] CAUSE_UNKNOWN = 8'h03;

    // ========================================================================
    // Slot queue
    // ========================================================================
    // A slot is written when it starts, before its cause is known. The
    // resolver fills in the causes in order, and the stitch reads up to it.
    // Entry: row, inspected, swath, line, clip rate, clip depth, clips.
    // The entry memory has one read port, which the resolver and the status
    // reader share, so that it maps to three 512 x 36 block RAMs.
    reg  [72:0] slot_memory  [0:DEPTH-1];
    reg  [7:0]  cause_memory [0:DEPTH-1];

    reg  [DEPTH_BITS:0] write_pointer;
    reg  [DEPTH_BITS:0] resolve_pointer;
    reg  [DEPTH_BITS:0] read_pointer;

    wire queue_full = write_pointer - read_pointer == DEPTH[DEPTH_BITS:0];

    // The live copies change at the end of a swath start line's first
    // cycle, so the slot is written a cycle after stripe_first.
    reg slot_taken;

    always @(posedge pix_clk)
        if (pix_rst)
            slot_taken <= 1'b0;
        else
            slot_taken <= stripe_valid && stripe_first;

    always @(posedge pix_clk)
        if (slot_taken && !queue_full)
            slot_memory[write_pointer[DEPTH_BITS-1:0]] <=
                {!stripe_pushed, stripe_inspected, stripe_swath, stripe_line,
                 clip_rate, clip_depth, control_clips};

    always @(posedge pix_clk)
        if (pix_rst)
            write_pointer <= {(DEPTH_BITS+1){1'b0}};
        else if (slot_taken && !queue_full)
            write_pointer <= write_pointer + 1'b1;

`ifndef SYNTHESIS
    always @(posedge pix_clk)
        if (!pix_rst && slot_taken && queue_full)
            $error("fdf_line_status: slot queue overflow");
`endif

    // ========================================================================
    // Range in hand
    // ========================================================================
    // Keys are the swath number above the swath line. A range is used only
    // GUARD cycles after it arrives, because the aligner can offer it a few
    // cycles before its last line reaches the stripe bus.
    reg         range_valid;
    reg  [47:0] range_next;
    reg  [47:0] range_last;
    reg  [7:0]  range_cause;
    reg  [4:0]  range_guard;

    wire range_armed = range_valid && range_guard == 5'd0;
    wire range_done;

    assign uninspected_ready = !range_valid && !pix_rst;

    // ========================================================================
    // Shared read port
    // ========================================================================
    // The resolver takes the port in the cycle in which it loads an entry,
    // and the status reader fetches its next entry in a cycle that the
    // resolver leaves free. The resolver loads at most every other cycle,
    // and an entry is loaded for its offer no earlier than three cycles
    // after the last handshake or after the entry was written, so the fetch
    // is always done in time.
    reg  [72:0] slot_word;
    reg         word_resolver;
    reg  [49:0] resolve_held;
    reg         resolve_loaded;
    reg         read_fetch, read_fetched;
    reg  [72:0] read_entry;

    wire        queued         = resolve_pointer != write_pointer;
    wire        fetch_resolver = !resolve_loaded && queued;
    wire        fetch_reader   = !fetch_resolver && !read_fetch && !read_fetched &&
                                 read_pointer != write_pointer;
    wire [DEPTH_BITS-1:0] fetch_address = fetch_resolver ? resolve_pointer[DEPTH_BITS-1:0]
                                                         : read_pointer[DEPTH_BITS-1:0];

    always @(posedge pix_clk)
        if (fetch_resolver || fetch_reader)
            slot_word <= slot_memory[fetch_address];

    // The resolver keeps its entry once the reader has taken the port
    always @(posedge pix_clk) begin
        if (fetch_resolver)
            word_resolver <= 1'b1;
        else if (fetch_reader)
            word_resolver <= 1'b0;
        if (word_resolver)
            resolve_held <= slot_word[72:23];
    end

    // ========================================================================
    // Resolver
    // ========================================================================
    wire [49:0] resolve_entry = word_resolver ? slot_word[72:23] : resolve_held;

    wire        entry_row   = resolve_entry[49];
    wire        entry_open  = resolve_entry[49] && !resolve_entry[48];
    wire [47:0] entry_key   = resolve_entry[47:0];
    wire [31:0] line_before = entry_key[31:0] - 32'd1;
    wire [47:0] key_after   = entry_key + 48'd1;

    wire beyond  = range_armed && entry_key > range_last;
    wire covered = range_armed && !beyond && entry_key >= range_next;
    wire behind  = range_armed && entry_key < range_next;

    // Lines of the range in hand that no slot carried go to the spare port:
    // all that is left of it when a slot lies beyond it or none is queued,
    // and the lines before a slot that it covers, with a blank slot's own line.
    wire drain_empty = range_armed && !queued && !resolve_loaded;
    wire drain_all   = resolve_loaded && beyond;
    wire drain_part  = resolve_loaded && covered &&
                       (entry_key != range_next || !entry_row);
    wire [31:0] drain_last = drain_part ? (entry_row ? line_before : entry_key[31:0])
                                        : range_last[31:0];

    wire spare_free = !spare_valid || spare_ready;
    wire drain      = (drain_empty || drain_all || drain_part) && spare_free;

    // A slot is resolved when it needs no cause, or when the range in hand
    // covers it and any lines before it have gone to the spare port.
    wire resolve = resolve_loaded && !beyond &&
                   (!entry_open ? !drain_part || drain : covered ? !drain_part || drain : behind);

    wire [7:0] entry_cause = !entry_open ? 8'h00 : covered ? range_cause : CAUSE_UNKNOWN;

    assign range_done = (drain && !drain_part) ||
                        (resolve && covered && entry_key == range_last);

    always @(posedge pix_clk)
        if (pix_rst) begin
            range_valid <= 1'b0;
            range_guard <= 5'd0;
        end else if (uninspected_valid && uninspected_ready) begin
            range_valid <= 1'b1;
            range_next  <= {uninspected_swath, uninspected_first};
            range_last  <= {uninspected_swath, uninspected_last};
            range_cause <= uninspected_cause;
            range_guard <= GUARD[4:0];
        end else begin
            if (range_guard != 5'd0)
                range_guard <= range_guard - 5'd1;
            if (range_done)
                range_valid <= 1'b0;
            if (resolve && covered)
                range_next <= key_after;
        end

    always @(posedge pix_clk)
        if (resolve)
            cause_memory[resolve_pointer[DEPTH_BITS-1:0]] <= entry_cause;

    always @(posedge pix_clk)
        if (pix_rst) begin
            resolve_pointer <= {(DEPTH_BITS+1){1'b0}};
            resolve_loaded  <= 1'b0;
        end else if (resolve) begin
            resolve_pointer <= resolve_pointer + 1'b1;
            resolve_loaded  <= 1'b0;
        end else if (!resolve_loaded && queued) begin
            resolve_loaded <= 1'b1;
        end

`ifndef SYNTHESIS
    always @(posedge pix_clk)
        if (!pix_rst && resolve && entry_open && !covered)
            $error("fdf_line_status: uninspected line %0d of swath %0d has no range",
                   entry_key[31:0], entry_key[47:32]);
`endif

    // ------------------------------------------------------------------------
    // Spare port
    // ------------------------------------------------------------------------
    always @(posedge pix_clk)
        if (pix_rst)
            spare_valid <= 1'b0;
        else if (drain) begin
            spare_valid <= 1'b1;
            spare_swath <= range_next[47:32];
            spare_first <= range_next[31:0];
            spare_last  <= drain_last;
            spare_cause <= range_cause;
        end else if (spare_ready)
            spare_valid <= 1'b0;

    // ========================================================================
    // Status to the stitch
    // ========================================================================
    // Offers are at least three cycles apart, so the register values stay
    // in place for the cycle after each handshake, where the stitch takes
    // them. The stitch takes a full status queue as an overflow, so an
    // offer is shown only while it is ready. Its queue fills when the
    // aligner holds a long range back and many slots resolve at once.
    reg  [7:0]  read_cause;
    reg         read_loaded;
    reg  [1:0]  read_gap;
    reg         offer;

    wire resolved = read_pointer != resolve_pointer;
    wire handed   = offer && status_ready;

    assign status_valid = handed;

    always @(posedge pix_clk)
        read_cause <= cause_memory[read_pointer[DEPTH_BITS-1:0]];

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            read_fetch   <= 1'b0;
            read_fetched <= 1'b0;
        end else begin
            read_fetch <= fetch_reader;
            if (handed)
                read_fetched <= 1'b0;
            else if (read_fetch)
                read_fetched <= 1'b1;
        end
        if (read_fetch)
            read_entry <= slot_word;
    end

`ifndef SYNTHESIS
    always @(posedge pix_clk)
        if (!pix_rst && read_loaded && !read_fetched)
            $error("fdf_line_status: status offered before its entry was fetched");
`endif

    always @(posedge pix_clk)
        if (pix_rst) begin
            read_pointer <= {(DEPTH_BITS+1){1'b0}};
            read_loaded  <= 1'b0;
            read_gap     <= 2'd0;
            offer        <= 1'b0;
        end else begin
            if (read_gap != 2'd0)
                read_gap <= read_gap - 2'd1;

            if (handed) begin
                offer        <= 1'b0;
                read_pointer <= read_pointer + 1'b1;
                read_gap     <= 2'd2;
            end else if (read_loaded) begin
                read_loaded       <= 1'b0;
                offer             <= 1'b1;
                status_row        <= read_entry[72];
                status_inspected  <= read_entry[71];
                status_swath      <= read_entry[70:55];
                status_line       <= read_entry[54:23];
                status_clip_rate  <= read_entry[22:7];
                status_clip_depth <= read_entry[6:1];
                status_clips      <= read_entry[0];
                status_cause      <= read_cause;
            end else if (!offer && resolved && read_gap == 2'd0) begin
                read_loaded <= 1'b1;
            end
        end

endmodule
