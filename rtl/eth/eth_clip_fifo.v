// ============================================================================
// eth_clip_fifo.v  clip frame FIFO from mem to eth_tx
// ============================================================================

module eth_clip_fifo #(
    parameter integer FRAME_WORDS = 260
) (
    // ------------------------------------------------------------------------
    // mem side
    // ------------------------------------------------------------------------
    input  wire        mem_clk,
    input  wire        mem_rst,
    input  wire        mem_open,
    input  wire        mem_clear,

    input  wire        clip_valid,
    output wire        clip_ready,
    input  wire [31:0] clip_data,
    input  wire        clip_last,

    // ------------------------------------------------------------------------
    // eth_tx side
    // ------------------------------------------------------------------------
    input  wire        eth_tx_clk,
    input  wire        eth_tx_rst,
    input  wire        tx_open,
    input  wire        tx_clear,

    output wire        frame_ready,
    input  wire        read_pop,
    output wire [31:0] read_data,
    input  wire        frame_taken,
    output wire        event_frame_lost
);

    localparam [10:0] DEPTH     = 11'd1024;
    localparam [8:0]  LAST_WORD = FRAME_WORDS[8:0] - 9'd1;
    localparam        ONE_WORD  = LAST_WORD == 9'd0;

    function [10:0] to_gray(input [10:0] value);
        to_gray = value ^ {1'b0, value[10:1]};
    endfunction

    function [10:0] from_gray(input [10:0] value);
        integer index;
        begin
            from_gray[10] = value[10];
            for (index = 9; index >= 0; index = index - 1)
                from_gray[index] = from_gray[index+1] ^ value[index];
        end
    endfunction

    function [2:0] count_gray(input [2:0] value);
        count_gray = value ^ {1'b0, value[2:1]};
    endfunction

    function [2:0] count_binary(input [2:0] value);
        count_binary = {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
    endfunction

    reg  [10:0] read_pointer;
    reg  [10:0] read_gray;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    // Every frame is stored as exactly FRAME_WORDS words. A short frame is
    // padded with zeros and the excess of a long one is discarded, so the
    // reader can trust its fixed length.
    localparam [1:0] M_NORMAL  = 2'd0,
                     M_PAD     = 2'd1,
                     M_DISCARD = 2'd2;

    reg  [1:0]  mode;
    reg  [8:0]  word_count;
    reg         word_last;
    reg  [10:0] write_pointer;
    reg  [10:0] write_following;
    wire [10:0] read_gray_at_mem;
    reg  [10:0] read_at_mem;
    reg  [10:0] fill;
    reg         space;

    // The read pointer is decoded from Gray in two cycles, the upper six bits
    // first, as in the record queue.
    reg  [5:0]  read_upper;
    reg  [4:0]  read_lower_gray;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] upper_binary = from_gray({read_gray_at_mem[10:5], 5'd0});
    wire [10:0] lower_binary = from_gray({5'd0, read_upper[0], read_lower_gray});
    /* verilator lint_on UNUSEDSIGNAL */

    fdf_sync_bits #(.WIDTH(11), .STAGES(3)) sync_read (
        .clk(mem_clk), .reset(mem_rst),
        .in(read_gray), .out(read_gray_at_mem));

    assign clip_ready = mem_open && (mode == M_DISCARD || (mode == M_NORMAL && space));

    wire accept      = clip_valid && clip_ready;
    wire store       = mem_open && space && (mode == M_PAD || (mode == M_NORMAL && accept));
    // word_last is word_count == LAST_WORD, prepared with the count
    wire frame_close = store && word_last;

    // The fill level is registered for both outcomes of store, so that only
    // a compare is left ahead of space. The read pointer in it is three
    // cycles behind its synchronizer, which can only hold space back.
    wire [10:0] fill_held   = write_pointer - read_at_mem;
    wire [10:0] fill_stored = write_following - read_at_mem;

    // read data comes two cycles after its address
    eth_block_ram #(.WIDTH(32)) fifo_ram (
        .write_clk(mem_clk), .write_enable(store),
        .write_address(write_pointer[9:0]), .write_data(mode == M_PAD ? 32'd0 : clip_data),
        .read_clk(eth_tx_clk), .read_address(read_pointer[9:0]), .read_data(read_data));

    // Whole frames are counted on both sides without any reset. A flush sets
    // the read count equal to the write count and counts the difference as
    // lost, so neither count has to restart and a reset on either side
    // cannot lose or invent a frame.
    reg [2:0] frames_written;
    reg [2:0] frames_gray;

    initial begin
        frames_written = 3'd0;
        frames_gray    = 3'd0;
    end

    always @(posedge mem_clk)
        if (frame_close) begin
            frames_written <= frames_written + 3'd1;
            frames_gray    <= count_gray(frames_written + 3'd1);
        end

    always @(posedge mem_clk or posedge mem_rst)
        if (mem_rst) begin
            read_upper      <= 6'd0;
            read_lower_gray <= 5'd0;
            read_at_mem     <= 11'd0;
            fill            <= 11'd0;
            space           <= 1'b0;
            mode            <= M_NORMAL;
            word_count      <= 9'd0;
            word_last       <= ONE_WORD;
            write_pointer   <= 11'd0;
            write_following <= 11'd1;
        end else if (mem_clear) begin
            read_upper      <= 6'd0;
            read_lower_gray <= 5'd0;
            read_at_mem     <= 11'd0;
            fill            <= 11'd0;
            space           <= 1'b0;
            word_count      <= 9'd0;
            word_last       <= ONE_WORD;
            write_pointer   <= 11'd0;
            write_following <= 11'd1;

            // the source is still inside the frame that was cut
            if (mode == M_NORMAL && word_count != 9'd0)
                mode <= M_DISCARD;
            else if (mode == M_PAD)
                mode <= M_NORMAL;
        end else begin
            read_upper      <= upper_binary[10:5];
            read_lower_gray <= read_gray_at_mem[4:0];
            read_at_mem     <= {read_upper, lower_binary[4:0]};
            fill            <= store ? fill_stored : fill_held;

            // Space is judged a cycle late, so two words are kept in hand for
            // the writes that can happen before it catches up.
            space <= fill < DEPTH - 11'd2;

            if (store) begin
                write_pointer   <= write_following;
                write_following <= write_following + 11'd1;
                word_count      <= frame_close ? 9'd0 : word_count + 9'd1;
                word_last       <= frame_close ? ONE_WORD : word_count == LAST_WORD - 9'd1;
            end

            case (mode)
            M_NORMAL:
                if (accept && frame_close && !clip_last)
                    mode <= M_DISCARD;
                else if (accept && !frame_close && clip_last)
                    mode <= M_PAD;
            M_PAD:
                if (frame_close)
                    mode <= M_NORMAL;
            default:
                if (accept && clip_last)
                    mode <= M_NORMAL;
            endcase
        end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    reg  [2:0]  frames_read;
    reg  [2:0]  frames_read_gray;
    wire [2:0]  frames_gray_at_tx;
    wire [2:0]  frames_at_tx = count_binary(frames_gray_at_tx);
    reg  [2:0]  lost_count;

    initial begin
        frames_read      = 3'd0;
        frames_read_gray = 3'd0;
    end

    fdf_sync_bits #(.WIDTH(3), .STAGES(3)) sync_frames (
        .clk(eth_tx_clk), .reset(1'b0),
        .in(frames_gray), .out(frames_gray_at_tx));

    wire [2:0] frames_held = frames_at_tx - frames_read;

    // a frame is held when the counts differ, which the Gray codes show
    // without a conversion
    assign frame_ready      = tx_open && frames_gray_at_tx != frames_read_gray;
    assign event_frame_lost = lost_count != 3'd0;

    // frames still held while the crossing is cleared are lost
    always @(posedge eth_tx_clk)
        if (tx_clear) begin
            frames_read      <= frames_at_tx;
            frames_read_gray <= frames_gray_at_tx;
        end else if (frame_taken) begin
            frames_read      <= frames_read + 3'd1;
            frames_read_gray <= count_gray(frames_read + 3'd1);
        end

    always @(posedge eth_tx_clk or posedge eth_tx_rst)
        if (eth_tx_rst)
            lost_count <= 3'd0;
        else
            lost_count <= lost_count - {2'd0, lost_count != 3'd0} +
                          (tx_clear ? frames_held : 3'd0);

    always @(posedge eth_tx_clk or posedge eth_tx_rst)
        if (eth_tx_rst) begin
            read_pointer <= 11'd0;
            read_gray    <= 11'd0;
        end else if (tx_clear) begin
            read_pointer <= 11'd0;
            read_gray    <= 11'd0;
        end else if (read_pop) begin
            read_pointer <= read_pointer + 11'd1;
            read_gray    <= to_gray(read_pointer + 11'd1);
        end

endmodule
