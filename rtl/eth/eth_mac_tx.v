// ============================================================================
// eth_mac_tx.v  preamble, padding, FCS and inter-frame gap
// ============================================================================

module eth_mac_tx (
    input  wire       eth_tx_clk,
    input  wire       eth_tx_rst,

    input  wire       frame_start,
    input  wire [7:0] byte_data,
    input  wire       byte_last,
    output wire       byte_ready,
    output wire       mac_ready,
    output wire       mac_sending,
    output reg        frame_done,

    output reg  [7:0] tx_data,
    output reg        tx_en
);

    // one-hot state
    localparam integer IDLE     = 0,
                       PREAMBLE = 1,
                       DATA     = 2,
                       PAD      = 3,
                       FCS      = 4,
                       GAP      = 5;

    localparam [5:0] S_IDLE = 6'b000001;

    localparam [5:0] MINIMUM_BYTES = 6'd60;

    localparam [3:0] GAP_BYTES     = 4'd12;

    // ------------------------------------------------------------------------
    // Sequence: one byte a cycle into the output stage
    // ------------------------------------------------------------------------
    reg  [5:0]  state;
    reg  [3:0]  count;
    reg  [5:0]  short;

    reg  [7:0]  stage_byte;
    reg         stage_enable;
    reg         stage_first;
    reg         stage_summed;
    reg         stage_fcs;
    reg  [1:0]  stage_fcs_index;

    reg data_phase;

    assign byte_ready  = data_phase;
    assign mac_ready   = state[IDLE];
    assign mac_sending = !state[IDLE] && !state[GAP];

    // next state, a sum of its transitions for each one-hot bit
    wire preamble_done = count == 4'd7;
    wire data_done     = byte_last;
    wire pad_done      = short == 6'd1;
    wire fcs_done      = count[1:0] == 2'd3;
    wire gap_done      = count == GAP_BYTES - 4'd1;
    wire pad_needed    = short[5:1] != 5'd0;

    wire [5:0] state_next;

    assign state_next[IDLE]     = (state[IDLE] && !frame_start) || (state[GAP] && gap_done);
    assign state_next[PREAMBLE] = (state[IDLE] && frame_start) || (state[PREAMBLE] && !preamble_done);
    assign state_next[DATA]     = (state[PREAMBLE] && preamble_done) || (state[DATA] && !data_done);
    assign state_next[PAD]      = (state[DATA] && data_done && pad_needed) || (state[PAD] && !pad_done);
    assign state_next[FCS]      = (state[DATA] && data_done && !pad_needed) ||
                                  (state[PAD] && pad_done) || (state[FCS] && !fcs_done);
    assign state_next[GAP]      = (state[FCS] && fcs_done) || (state[GAP] && !gap_done);

    always @(posedge eth_tx_clk or posedge eth_tx_rst)
        if (eth_tx_rst) begin
            state           <= S_IDLE;
            data_phase      <= 1'b0;
            count           <= 4'd0;
            short           <= 6'd0;
            frame_done      <= 1'b0;
            stage_byte      <= 8'h00;
            stage_enable    <= 1'b0;
            stage_first     <= 1'b0;
            stage_summed    <= 1'b0;
            stage_fcs       <= 1'b0;
            stage_fcs_index <= 2'd0;
        end else begin
            frame_done      <= 1'b0;
            stage_enable    <= 1'b0;
            stage_first     <= 1'b0;
            stage_summed    <= 1'b0;
            stage_fcs       <= 1'b0;
            stage_byte      <= 8'h00;
            stage_fcs_index <= count[1:0];

            state <= state_next;

            if (state[IDLE])
                count <= 4'd0;

            if (state[PREAMBLE]) begin
                stage_enable <= 1'b1;
                stage_byte   <= preamble_done ? 8'hD5 : 8'h55;
                stage_first  <= preamble_done;
                count        <= count + 4'd1;
                short        <= MINIMUM_BYTES;
                if (preamble_done)
                    data_phase <= 1'b1;
            end

            if (state[DATA]) begin
                stage_enable <= 1'b1;
                stage_summed <= 1'b1;
                stage_byte   <= byte_data;
                // short counts the bytes still missing to the minimum frame
                if (short != 6'd0)
                    short <= short - 6'd1;
                if (data_done) begin
                    count      <= 4'd0;
                    data_phase <= 1'b0;
                end
            end

            if (state[PAD]) begin
                stage_enable <= 1'b1;
                stage_summed <= 1'b1;
                short        <= short - 6'd1;
            end

            if (state[FCS]) begin
                stage_enable <= 1'b1;
                stage_fcs    <= 1'b1;
                count        <= count + 4'd1;
                if (fcs_done) begin
                    count      <= 4'd0;
                    frame_done <= 1'b1;
                end
            end

            if (state[GAP])
                count <= count + 4'd1;
        end

    // ------------------------------------------------------------------------
    // Output stage: CRC over data and pad, FCS least byte first
    // ------------------------------------------------------------------------
    // The CRC register already holds the last data byte when the first FCS
    // byte reaches this stage, because the stage runs a cycle behind.
    reg  [31:0] crc;
    wire [31:0] crc_next;
    wire [31:0] fcs = ~crc;

    eth_crc32 crc_step (.crc_in(crc), .data(stage_byte), .crc_out(crc_next));

    always @(posedge eth_tx_clk or posedge eth_tx_rst)
        if (eth_tx_rst) begin
            crc     <= 32'hFFFFFFFF;
            tx_data <= 8'h00;
            tx_en   <= 1'b0;
        end else begin
            tx_en <= stage_enable;

            if (stage_first)
                crc <= 32'hFFFFFFFF;
            else if (stage_summed)
                crc <= crc_next;

            if (stage_fcs)
                case (stage_fcs_index)
                2'd0:    tx_data <= fcs[7:0];
                2'd1:    tx_data <= fcs[15:8];
                2'd2:    tx_data <= fcs[23:16];
                default: tx_data <= fcs[31:24];
                endcase
            else
                tx_data <= stage_byte;
        end

endmodule
