// ============================================================================
// fdf_slot_reader.v  pix side of one stream's line store slots
// ============================================================================
module fdf_slot_reader (
    input  wire         clk,
    input  wire         reset,
    input  wire         close,
    input  wire         hold,

    // Crossing from the writer
    input  wire [1:0]   writer_state,
    output wire [1:0]   reader_state,
    input  wire [4:0]   commit_gray,
    output reg  [4:0]   release_gray,
    output wire [3:0]   status_head_slot,
    input  wire [20:0]  status_head,
    output wire [3:0]   status_newest_slot,
    input  wire [15:0]  status_newest,

    // Aligner
    input  wire         take,
    input  wire         take_done,
    input  wire         finish,
    input  wire [3:0]   finish_slot,
    output wire         closed,
    output reg          head_valid,
    output reg  [3:0]   head_slot,
    output reg  [20:0]  head_status,
    output reg  [15:0]  newest_line,
    output reg          commit_seen
);

    localparam [4:0] POINTER_FIRST = 5'd5;
    localparam [4:0] POINTER_LAST  = 5'd26;
    localparam [4:0] GRAY_FIRST    = POINTER_FIRST ^ (POINTER_FIRST >> 1);

    function [4:0] gray_to_binary;
        input [4:0] gray;
        integer     bit_index;
        begin
            gray_to_binary[4] = gray[4];
            for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1)
                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    function [4:0] pointer_next;
        input [4:0] pointer;
        begin
            pointer_next = pointer == POINTER_LAST ? POINTER_FIRST : pointer + 5'd1;
        end
    endfunction

    function [3:0] slot_next;
        input [3:0] slot;
        begin
            slot_next = slot == 4'd10 ? 4'd0 : slot + 4'd1;
        end
    endfunction

    // ========================================================================
    // Flush handshake and commit pointer
    // ========================================================================
    wire       active;
    wire       gate_open;
    wire [4:0] commit_synced;
    reg  [4:0] commit_seen_gray;

    fdf_sync_flush #(.STAGES(2)) gate (
        .clk           (clk),
        .reset         (reset),
        .close         (close),
        .hold          (hold),
        .partner_state (writer_state),
        .state         (reader_state),
        .active        (active),
        .open          (gate_open),
        .closed        (closed)
    );

    fdf_sync_bits #(.WIDTH(5), .STAGES(2), .INIT(GRAY_FIRST)) commit_sync (
        .clk   (clk),
        .reset (reset),
        .in    (commit_gray),
        .out   (commit_synced)
    );

    // One register past the synchronizer, so that a pointer reset by the
    // writer is never used before the writer's state change has been seen.
    always @(posedge clk or posedge reset) begin
        if (reset) begin
            commit_seen_gray <= GRAY_FIRST;
            commit_seen      <= 1'b0;
        end else begin
            commit_seen_gray <= active ? commit_synced : GRAY_FIRST;
            commit_seen      <= active && commit_synced != commit_seen_gray;
        end
    end

    wire [4:0] write_pointer = gray_to_binary(commit_seen_gray);

    // ========================================================================
    // Take and release pointers
    // ========================================================================
    // A slot is taken when the aligner decides on its line and released in
    // ring order once it is done, either at once or after its last read.
    reg  [4:0]  take_pointer;
    reg  [3:0]  take_slot;
    reg  [4:0]  release_pointer;
    reg  [3:0]  release_slot;
    reg  [10:0] done;

    wire        release_now = release_pointer != take_pointer && done[release_slot];
    wire [3:0]  write_slot = write_pointer >= 5'd16 ? write_pointer[3:0] : write_pointer[3:0] - 4'd5;
    wire [3:0]  newest_slot = write_slot == 4'd0 ? 4'd10 : write_slot - 4'd1;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            take_pointer    <= POINTER_FIRST;
            take_slot       <= 4'd0;
            release_pointer <= POINTER_FIRST;
            release_slot    <= 4'd0;
            release_gray    <= GRAY_FIRST;
            done            <= 11'd0;
        end else if (!active) begin
            take_pointer    <= POINTER_FIRST;
            take_slot       <= 4'd0;
            release_pointer <= POINTER_FIRST;
            release_slot    <= 4'd0;
            release_gray    <= GRAY_FIRST;
            done            <= 11'd0;
        end else begin
            if (take) begin
                take_pointer <= pointer_next(take_pointer);
                take_slot    <= slot_next(take_slot);
                if (take_done)
                    done[take_slot] <= 1'b1;
            end
            if (finish)
                done[finish_slot] <= 1'b1;
            if (release_now) begin
                done[release_slot] <= 1'b0;
                release_pointer    <= pointer_next(release_pointer);
                release_slot       <= slot_next(release_slot);
                release_gray       <= pointer_next(release_pointer) ^ (pointer_next(release_pointer) >> 1);
            end
        end
    end

    // ========================================================================
    // Head and newest line
    // ========================================================================
    assign status_head_slot   = take_slot;
    assign status_newest_slot = newest_slot;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            head_valid    <= 1'b0;
            head_slot     <= 4'd0;
            head_status   <= 21'd0;
            newest_line   <= 16'd0;
        end else begin
            head_valid    <= gate_open && write_pointer != take_pointer;
            head_slot     <= take_slot;
            head_status   <= status_head;
            newest_line   <= status_newest;
        end
    end

endmodule
