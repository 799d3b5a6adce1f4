// ============================================================================
// fdf_stitch_fifo.v  two message queues sharing one block RAM
// ============================================================================
module fdf_stitch_fifo #(
    parameter integer WIDTH         = 34,
    parameter integer ADDRESS_BITS  = 8
) (
    input  wire               clk,
    input  wire               reset,

    input  wire [1:0]         write_valid,
    output wire [1:0]         write_ready,
    input  wire [2*WIDTH-1:0] write_data,

    output reg  [1:0]         read_valid,
    input  wire               read_channel,
    input  wire               read_take,
    output reg  [WIDTH-1:0]   read_data
);

    (* no_rw_check *)
    reg [WIDTH-1:0]        memory [0:(2 << ADDRESS_BITS)-1];
    reg [ADDRESS_BITS:0]   write_pointer [0:1];
    reg [ADDRESS_BITS:0]   read_pointer  [0:1];
    reg                    favour;

    // The valid flags are registered from the next pointers, so that the
    // reader's state decode starts at a flip-flop.
    wire [1:0]            space;
    wire [ADDRESS_BITS:0] write_next [0:1];
    wire [ADDRESS_BITS:0] read_next  [0:1];
    genvar channel;
    generate
        for (channel = 0; channel < 2; channel = channel + 1) begin : pointers
            assign space[channel] = write_pointer[channel] !=
                                    {~read_pointer[channel][ADDRESS_BITS],
                                     read_pointer[channel][ADDRESS_BITS-1:0]};
            assign write_next[channel] = write_pointer[channel] +
                                         {{ADDRESS_BITS{1'b0}}, write_ready[channel]};
            assign read_next[channel]  = read_pointer[channel] +
                                         {{ADDRESS_BITS{1'b0}}, read_take && read_channel == channel};
        end
    endgenerate

    // Write arbitration
    // One write per cycle, the channels taking turns when both offer. A
    // stripe offers at most one message every other cycle on average, so
    // neither side falls behind.
    wire [1:0] offer  = reset ? 2'b00 : write_valid & space;
    wire       second = offer[1] && (!offer[0] || favour);
    assign write_ready = {second, offer[0] && !second};

    wire [ADDRESS_BITS-1:0] write_address = write_pointer[second][ADDRESS_BITS-1:0];
    wire [ADDRESS_BITS-1:0] read_address  = read_pointer[read_channel][ADDRESS_BITS-1:0];

    always @(posedge clk) begin
        if (write_ready != 2'b00)
            memory[{second, write_address}] <= second ? write_data[2*WIDTH-1:WIDTH] : write_data[WIDTH-1:0];
        if (read_take)
            read_data <= memory[{read_channel, read_address}];
`ifndef SYNTHESIS
        if (read_take && write_ready != 2'b00 && {second, write_address} == {read_channel, read_address})
            read_data <= {WIDTH{1'bx}};
`endif
    end

    always @(posedge clk)
        if (reset) begin
            write_pointer[0] <= {(ADDRESS_BITS+1){1'b0}};
            write_pointer[1] <= {(ADDRESS_BITS+1){1'b0}};
            read_pointer[0]  <= {(ADDRESS_BITS+1){1'b0}};
            read_pointer[1]  <= {(ADDRESS_BITS+1){1'b0}};
            read_valid       <= 2'b00;
            favour           <= 1'b0;
        end else begin
            write_pointer[0] <= write_next[0];
            write_pointer[1] <= write_next[1];
            read_pointer[0]  <= read_next[0];
            read_pointer[1]  <= read_next[1];
            read_valid       <= {write_next[1] != read_next[1], write_next[0] != read_next[0]};
            if (write_ready != 2'b00)
                favour <= !second;
        end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!reset) begin
            if ((write_valid & ~space) != 2'b00)
                $error("fdf_stitch_fifo: write to a full queue");
            if (read_take && !read_valid[read_channel])
                $error("fdf_stitch_fifo: read of an empty queue");
        end
`endif

endmodule
