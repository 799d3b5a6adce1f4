// ============================================================================
// fdf_line_store.v  dual-clock store of 11 stripe lines
// ============================================================================
module fdf_line_store (
    input  wire        write_clk,
    input  wire        write_enable,
    input  wire [11:0] write_address,
    input  wire [15:0] write_data,
    input  wire        read_clk,
    input  wire [12:0] read_address,
    output reg  [7:0]  read_data
);

    // 11 slots of 272 words, two stripe columns per word. The read side
    // takes one column at a time, so the block RAM returns the byte and no
    // column select follows it.
    localparam integer COLUMNS = 5984;

    reg [7:0] memory [0:COLUMNS-1];

    always @(posedge write_clk) begin
        if (write_enable) begin
            memory[{write_address, 1'b0}] <= write_data[7:0];
            memory[{write_address, 1'b1}] <= write_data[15:8];
        end
    end

    always @(posedge read_clk)
        read_data <= memory[read_address];

endmodule
