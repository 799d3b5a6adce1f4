// ============================================================================
// labeler_standin.v  registered stand-in for the labeler core, timing only
// ============================================================================
// Every output is a register fed from the pixel inputs, so that synthesis
// keeps all of the unit's logic in place.
module fdf_labeler_core #(
    parameter integer FIRST_COLUMN = 4,
    parameter integer LAST_COLUMN  = 539,
    parameter integer QUARANTINE   = 48,
    parameter         STATISTICS   = "none",
    parameter integer STAT_WIDTH   = 137
) (
    input  wire                  pix_clk,
    input  wire                  pix_rst,

    input  wire                  pixel_valid,
    input  wire                  pixel_first,
    input  wire [31:0]           pixel_line,
    input  wire                  pixel_set,
    input  wire [STAT_WIDTH-1:0] pixel_stat,

    output reg                   label_valid,
    output reg                   label_first,
    output reg  [9:0]            label_slot,
    output reg  [9:0]            label_root,
    output reg  [5:0]            label_generation,

    output reg                   union_valid,
    output reg  [31:0]           union_line,
    output reg  [9:0]            union_slot,
    output reg  [9:0]            union_absorbed,
    output reg  [5:0]            union_absorbed_generation,
    output reg  [9:0]            union_survivor,
    output reg  [5:0]            union_survivor_generation,
    output reg                   union_edge,

    output reg                   close_valid,
    output reg  [31:0]           close_line,
    output reg  [9:0]            close_slot,
    output reg  [9:0]            close_label,
    output reg  [5:0]            close_generation,
    output reg                   close_edge,
    output reg                   close_overflow,
    output reg  [STAT_WIDTH-1:0] close_stat,

    input  wire                  read_valid,
    input  wire [9:0]            read_label,
    output wire                  read_taken,
    output reg  [STAT_WIDTH-1:0] read_stat,
    output reg                   read_edge
);

    reg [9:0] slot;

    // A read is refused in the cycles that a table write would take
    assign read_taken = read_valid && !pixel_stat[73];

    always @(posedge pix_clk)
        if (read_taken) begin
            read_stat <= pixel_stat ^ {{(STAT_WIDTH-10){1'b0}}, read_label};
            read_edge <= ^read_label;
        end

    always @(posedge pix_clk) begin
        slot                      <= pixel_first ? 10'd0 : slot + 10'd1;
        label_valid               <= pixel_valid && !pix_rst;
        label_first               <= pixel_first;
        label_slot                <= slot;
        label_root                <= pixel_stat[9:0] ^ pixel_line[9:0];
        label_generation          <= pixel_stat[15:10];
        union_valid               <= pixel_set && pixel_stat[20];
        union_line                <= pixel_line;
        union_slot                <= slot;
        union_absorbed            <= pixel_stat[30:21];
        union_absorbed_generation <= pixel_stat[36:31];
        union_survivor            <= pixel_stat[46:37];
        union_survivor_generation <= pixel_stat[52:47];
        union_edge                <= pixel_stat[53];
        close_valid               <= pixel_set && pixel_stat[54];
        close_line                <= pixel_line;
        close_slot                <= slot;
        close_label               <= pixel_stat[64:55];
        close_generation          <= pixel_stat[70:65];
        close_edge                <= pixel_stat[71];
        close_overflow            <= pixel_stat[72];
        close_stat                <= pixel_stat;
    end

endmodule
