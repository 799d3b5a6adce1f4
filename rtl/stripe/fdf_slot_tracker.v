// ============================================================================
// fdf_slot_tracker.v  line slot kind and segment number per slot
// ============================================================================
module fdf_slot_tracker (
    input  wire        pix_clk,
    input  wire        pix_rst,

    input  wire        stripe_valid,
    input  wire        stripe_first,
    input  wire [31:0] stripe_line,
    input  wire [15:0] stripe_swath,
    input  wire        stripe_swath_start,
    input  wire        stripe_swath_end,
    input  wire        stripe_pushed,
    input  wire        set_hold,

    output reg         slot_start,
    output reg         slot_row,
    output reg         slot_first,
    output reg  [3:0]  slot_segment,
    output reg         slot_new_set
);

    reg        previous_row;
    reg        previous_end;
    reg [15:0] previous_swath;
    reg [31:0] next_line;

    wire take = stripe_valid && stripe_first;
    wire row  = !stripe_pushed;

    // Segment rules
    wire follows = previous_row && !previous_end && !stripe_swath_start &&
                   stripe_swath == previous_swath && stripe_line == next_line;
    wire fresh   = row && !follows;

    // A swath start opens a new register set only 52 slots or more after
    // the last one was opened, when every feature and part of the set that
    // it replaces has left the stripe, and not while a blob path still holds
    // a result of that set behind a slow stitch (set_hold). fdf_top counts
    // the same way.
    localparam [5:0] SET_SLOTS = 6'd52;

    reg  [5:0] set_age;
    wire       new_set = row && stripe_swath_start && set_age >= SET_SLOTS && !set_hold;

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            slot_start     <= 1'b0;
            slot_row       <= 1'b0;
            slot_first     <= 1'b0;
            slot_segment   <= 4'd0;
            slot_new_set   <= 1'b0;
            set_age        <= 6'd63;
            previous_row   <= 1'b0;
            previous_end   <= 1'b0;
            previous_swath <= 16'd0;
            next_line      <= 32'd0;
        end else begin
            slot_start <= take;
            if (take) begin
                slot_row     <= row;
                slot_first   <= fresh;
                slot_segment <= slot_segment + {3'd0, fresh};
                slot_new_set <= new_set;
                set_age      <= new_set ? 6'd1 : set_age + {5'd0, set_age != 6'd63};
                previous_row <= row;
                if (row) begin
                    previous_end   <= stripe_swath_end;
                    previous_swath <= stripe_swath;
                    next_line      <= stripe_line + 32'd1;
                end
            end
        end
    end

endmodule
