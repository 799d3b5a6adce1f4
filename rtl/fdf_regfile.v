// ============================================================================
// fdf_regfile.v  register file, shadow and live copies, event counters
// ============================================================================

module fdf_regfile #(
    parameter [31:0]   ID_VALUE         = 32'h46444631,
    parameter [31:0]   VERSION_VALUE    = 32'h00010000,
    parameter [47:0]   MAC_RESET        = 48'h0245544E4100,
    parameter [31:0]   IP_RESET         = 32'hC0A80A02,
    parameter [199:0]  WEIGHT_RESET     = {{5{8'hFE}},
                                           8'hFE, {3{8'h01}}, 8'hFE,
                                           8'hFE, 8'h01, 8'h04, 8'h01, 8'hFE,
                                           8'hFE, {3{8'h01}}, 8'hFE,
                                           {5{8'hFE}}},
    parameter [3:0]    SHIFT_RESET      = 4'd0,
    parameter [9:0]    THRESHOLD_RESET  = 10'd40,
    // words 0x120 to 0x13F, word 0 in the lowest bits
    parameter [1023:0] FEATURE_RESET    = {{10{32'd0}},
                                           32'd52, 32'd52, 32'd200, 32'd200, 32'd200, 32'd52,
                                           {7{32'd0}},
                                           32'd16, 32'd4095, 32'd6, 32'd24, 32'd8, 32'd4,
                                           32'd32, 32'd4, 32'd125},
    // a word with no writable bit is an unused address
    parameter [1023:0] FEATURE_MASK     = {{10{32'd0}},
                                           {6{32'h3FF}},
                                           {7{32'd0}},
                                           32'hFF, 32'hFFF, 32'h3F, 32'hFF, 32'hFF, 32'hF,
                                           32'h3F, 32'hF, 32'hFF},
    parameter [15:0]   CLIP_RATE_RESET  = 16'h22F3,
    parameter [15:0]   CLIP_DEPTH_RESET = 16'd16,
    // counters 0x200-0x20A, 0x210-0x217 and 0x220-0x22D
    parameter [63:0]   COUNTER_USED     = 64'h00003FFF_00FF07FF
) (
    input  wire          pix_clk,
    input  wire          por_pix_rst,

    input  wire          bus_strobe,
    input  wire          bus_write,
    input  wire [15:0]   bus_address,
    input  wire [31:0]   bus_write_data,
    output reg           bus_done,
    output reg           bus_hit,
    output reg  [31:0]   bus_read_data,

    input  wire          request_release,
    input  wire          swath_start_pulse,
    input  wire [3:0]    status,
    input  wire [15:0]   swath_number,
    // events of unused counter addresses are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]   count_event,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [38:0]   stripe_count,

    output wire          control_inspect,
    output wire          control_clips,
    output wire [5:0]    reset_request,
    output wire [47:0]   mac_address,
    output wire [31:0]   ip_address,
    output wire [1951:0] config_live
);

    localparam integer BUFFERED = 61;
    localparam integer COUNTERS = 64;

    // ------------------------------------------------------------------------
    // Double-buffered block: index, reset value and writable bits
    // ------------------------------------------------------------------------
    // index 0-24 FILTER_WEIGHT, 25 FILTER_SHIFT, 26 CANDIDATE_THRESHOLD,
    // 27-58 feature parameters, 59 CLIP_RATE, 60 CLIP_DEPTH
    function [31:0] buffered_mask(input integer index);
        begin
            if (index < 25)
                buffered_mask = 32'h000000FF;
            else if (index == 25)
                buffered_mask = 32'h0000000F;
            else if (index == 26)
                buffered_mask = 32'h000003FF;
            else if (index < 59)
                buffered_mask = FEATURE_MASK[32*(index-27) +: 32];
            else if (index == 59)
                buffered_mask = 32'h0000FFFF;
            else
                buffered_mask = 32'h0000003F;
        end
    endfunction

    function [31:0] buffered_reset(input integer index);
        begin
            if (index < 25)
                buffered_reset = {24'd0, WEIGHT_RESET[8*index +: 8]};
            else if (index == 25)
                buffered_reset = {28'd0, SHIFT_RESET};
            else if (index == 26)
                buffered_reset = {22'd0, THRESHOLD_RESET};
            else if (index < 59)
                buffered_reset = FEATURE_RESET[32*(index-27) +: 32];
            else if (index == 59)
                buffered_reset = {16'd0, CLIP_RATE_RESET};
            else
                buffered_reset = {16'd0, CLIP_DEPTH_RESET};
            buffered_reset = buffered_reset & buffered_mask(index);
        end
    endfunction

    function [31:0] words_used(input [1023:0] mask);
        integer index;
        begin
            for (index = 0; index < 32; index = index + 1)
                words_used[index] = mask[32*index +: 32] != 32'd0;
        end
    endfunction

    localparam [31:0] FEATURE_USED = words_used(FEATURE_MASK);

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------
    wire in_weight    = bus_address >= 16'h0100 && bus_address <= 16'h0118;
    wire in_feature   = bus_address >= 16'h0120 && bus_address <= 16'h013F;
    wire in_counter   = bus_address >= 16'h0200 && bus_address <= 16'h023F;

    reg  [5:0] buffered_index;
    reg        buffered_hit;

    always @(*) begin
        buffered_hit   = 1'b1;
        buffered_index = 6'd0;
        if (in_weight)
            buffered_index = bus_address[5:0];
        else if (in_feature) begin
            buffered_index = 6'd27 + {1'b0, bus_address[4:0]};
            buffered_hit   = FEATURE_USED[bus_address[4:0]];
        end else
            case (bus_address)
            16'h0119: buffered_index = 6'd25;
            16'h011A: buffered_index = 6'd26;
            16'h0150: buffered_index = 6'd59;
            16'h0151: buffered_index = 6'd60;
            default:  buffered_hit   = 1'b0;
            endcase
    end

    reg fixed_hit;

    always @(*)
        case (bus_address)
        16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0004,
        16'h0010, 16'h0011, 16'h0012: fixed_hit = 1'b1;
        default:                       fixed_hit = 1'b0;
        endcase

    // ------------------------------------------------------------------------
    // Shadow and live copies
    // ------------------------------------------------------------------------
    reg  [31:0] shadow [0:BUFFERED-1];
    reg  [31:0] live   [0:BUFFERED-1];
    wire        buffered_write = bus_strobe && bus_write && buffered_hit;

    genvar word;
    generate
        for (word = 0; word < BUFFERED; word = word + 1) begin : buffered
            always @(posedge pix_clk or posedge por_pix_rst)
                if (por_pix_rst) begin
                    shadow[word] <= buffered_reset(word);
                    live[word]   <= buffered_reset(word);
                end else begin
                    // a write in the swath start cycle waits for the next swath
                    if (swath_start_pulse)
                        live[word] <= shadow[word];
                    if (buffered_write && buffered_index == word)
                        shadow[word] <= bus_write_data & buffered_mask(word);
                end

            assign config_live[32*word +: 32] = live[word];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Plain registers
    // ------------------------------------------------------------------------
    reg [1:0]  control;
    reg [47:0] mac;
    reg [31:0] ip;
    reg [5:0]  request_armed;
    reg [5:0]  request_hold;
    reg [3:0]  request_stretch;
    reg        shadow_pending;
    reg        host_written;

    wire fixed_write = bus_strobe && bus_write;
    wire release_now = request_release && request_armed != 6'd0;

    always @(posedge pix_clk or posedge por_pix_rst)
        if (por_pix_rst) begin
            control         <= 2'b11;
            mac             <= MAC_RESET;
            ip              <= IP_RESET;
            request_armed   <= 6'd0;
            request_hold    <= 6'd0;
            request_stretch <= 4'd0;
            shadow_pending  <= 1'b0;
            host_written    <= 1'b0;
        end else begin
            // STATUS bit 4, a write in the pulse cycle stays pending
            if (buffered_write)
                shadow_pending <= 1'b1;
            else if (swath_start_pulse)
                shadow_pending <= 1'b0;

            // Only a write request that ends with status 0 makes write
            // accesses, and the same request sets the host binding, so the
            // first write on the bus stands for STATUS bit 5.
            if (fixed_write)
                host_written <= 1'b1;

            if (fixed_write && bus_address == 16'h0002)
                control <= bus_write_data[1:0];
            if (fixed_write && bus_address == 16'h0010)
                mac[47:32] <= bus_write_data[15:0];
            if (fixed_write && bus_address == 16'h0011)
                mac[31:0] <= bus_write_data;
            if (fixed_write && bus_address == 16'h0012)
                ip <= bus_write_data;

            // Reset requests wait until the response to the write has been
            // handed to eth_tx, then stay up for 16 pix cycles so that the
            // reset sequencer on the 25 MHz ref clock sees them as levels.
            if (fixed_write && bus_address == 16'h0002)
                request_armed <= request_armed | bus_write_data[13:8];
            else if (release_now)
                request_armed <= 6'd0;

            if (release_now) begin
                request_hold    <= request_hold | request_armed;
                request_stretch <= 4'd15;
            end else if (request_stretch != 4'd0)
                request_stretch <= request_stretch - 4'd1;
            else
                request_hold <= 6'd0;
        end

    wire [3:0] status_sync;

    fdf_sync_bits #(.WIDTH(4), .STAGES(2)) sync_status (
        .clk(pix_clk), .reset(por_pix_rst), .in(status), .out(status_sync));

    assign control_inspect = control[0];
    assign control_clips   = control[1];
    assign reset_request   = request_hold;
    assign mac_address     = mac;
    assign ip_address      = ip;

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------
    // Totals are kept in a 64-word distributed RAM. Every used counter has a
    // free-running 10-bit tally, and a scanner adds one counter's tally
    // growth since its last visit into the RAM each cycle. The tally seen at
    // that visit is kept in a second distributed RAM. The stripe counters
    // from 0x220 take up to four events a cycle, one from each stripe, and
    // every other counter takes one. The totals are not put in an EBR,
    // because its clock to output (4.85 ns) ahead of the saturating add
    // fills the pix period.
    //
    // Neither RAM is reset. The first pass after power-on writes every
    // total and tally from zero, and a counter access that comes during it
    // is held until it ends, so no access ever meets an unwritten word.
    (* ram_style = "distributed" *)
    reg  [31:0] counter_ram [0:COUNTERS-1];
    reg  [31:0] counter_read;

    (* ram_style = "distributed" *)
    reg  [9:0]  seen_ram [0:COUNTERS-1];
    reg  [9:0]  seen_read;

    localparam [1:0] C_IDLE = 2'd0,
                     C_READ = 2'd1,
                     C_DONE = 2'd2,
                     C_HOLD = 2'd3;

    reg  [1:0]  access_state;
    reg  [5:0]  access_index;
    reg         access_write;
    reg         first_pass;
    reg  [5:0]  scan_index;
    reg         stage_valid;
    reg  [5:0]  stage_index;
    reg         stage_fresh;
    reg         clear_write;
    reg  [9:0]  clear_tally;
    reg  [9:0]  tally_taken;

    wire        counter_access = bus_strobe && in_counter && COUNTER_USED[bus_address[5:0]];
    wire        counter_start  = access_state == C_IDLE && counter_access;
    wire        scan_take      = (access_state == C_IDLE && !counter_access) ||
                                 (access_state == C_HOLD && first_pass);
    wire [5:0]  read_index     = access_state == C_READ ? access_index : scan_index;

    // A clear acts at the end of its strobe cycle. The tally of that cycle
    // becomes the new start, so an event in the strobe cycle counts, even
    // when the clear is held until the first pass has ended.
    wire        clear_now      = (counter_start && bus_write && !first_pass) ||
                                 (access_state == C_HOLD && !first_pass && access_write);

    // tally of each used counter
    wire [9:0]          tally [0:COUNTERS-1];

    genvar counter;
    generate
        for (counter = 0; counter < COUNTERS; counter = counter + 1) begin : event_tally
            if (COUNTER_USED[counter] && counter >= 32 && counter < 45) begin : stripe
                reg [9:0] value;

                always @(posedge pix_clk or posedge por_pix_rst)
                    if (por_pix_rst)
                        value <= 10'd0;
                    else
                        value <= value + {7'd0, stripe_count[3*(counter-32) +: 3]};

                assign tally[counter] = value;
            end else if (COUNTER_USED[counter]) begin : used
                reg [9:0] value;

                always @(posedge pix_clk or posedge por_pix_rst)
                    if (por_pix_rst)
                        value <= 10'd0;
                    else if (count_event[counter])
                        value <= value + 10'd1;

                assign tally[counter] = value;
            end else begin : unused
                assign tally[counter] = 10'd0;
            end
        end
    endgenerate

    // the scanner and a clear share one tally select
    wire [5:0] tally_index = counter_access ? bus_address[5:0] : scan_index;

    // growth since the last visit, at most 1,023 events
    wire [9:0]  growth      = tally_taken - (stage_fresh ? 10'd0 : seen_read);
    wire [32:0] stage_sum   = {1'b0, counter_read} + {23'd0, growth};
    wire [31:0] stage_value = stage_fresh ? {22'd0, growth} :
                              stage_sum[32] ? 32'hFFFFFFFF : stage_sum[31:0];

    // A clear writes a zero total and its start tally in the first cycle
    // of C_READ, which the access state keeps free of scanner writes.
    wire        ram_write     = stage_valid || clear_write;
    wire [5:0]  write_index   = clear_write ? access_index : stage_index;
    wire [31:0] write_total   = clear_write ? 32'd0 : stage_value;
    wire [9:0]  write_tally   = clear_write ? clear_tally : tally_taken;

    always @(posedge pix_clk) begin
        counter_read <= counter_ram[read_index];
        seen_read    <= seen_ram[scan_index];
        if (ram_write) begin
            counter_ram[write_index] <= write_total;
            seen_ram[write_index]    <= write_tally;
        end
    end

    always @(posedge pix_clk or posedge por_pix_rst)
        if (por_pix_rst) begin
            first_pass  <= 1'b1;
            scan_index  <= 6'd0;
            stage_valid <= 1'b0;
            stage_index <= 6'd0;
            stage_fresh <= 1'b0;
            clear_write <= 1'b0;
            clear_tally <= 10'd0;
            tally_taken <= 10'd0;
        end else begin
            tally_taken <= tally[tally_index];
            if (counter_start)
                clear_tally <= tally[tally_index];

            stage_valid <= scan_take;
            if (scan_take) begin
                stage_index <= scan_index;
                stage_fresh <= first_pass;
                scan_index  <= scan_index + 6'd1;
                if (scan_index == 6'd63)
                    first_pass <= 1'b0;
            end

            clear_write <= clear_now;
        end

    // ------------------------------------------------------------------------
    // Bus response
    // ------------------------------------------------------------------------
    reg [31:0] fixed_read;

    always @(*)
        case (bus_address)
        16'h0000: fixed_read = ID_VALUE;
        16'h0001: fixed_read = VERSION_VALUE;
        16'h0002: fixed_read = {30'd0, control};
        16'h0003: fixed_read = {26'd0, host_written, shadow_pending, status_sync};
        16'h0004: fixed_read = {swath_number, 16'd0};
        16'h0010: fixed_read = {16'd0, mac[47:32]};
        16'h0011: fixed_read = mac[31:0];
        16'h0012: fixed_read = ip;
        default:  fixed_read = shadow[buffered_index];
        endcase

    always @(posedge pix_clk or posedge por_pix_rst)
        if (por_pix_rst) begin
            access_state  <= C_IDLE;
            access_index  <= 6'd0;
            access_write  <= 1'b0;
            bus_done      <= 1'b0;
            bus_hit       <= 1'b0;
            bus_read_data <= 32'd0;
        end else begin
            bus_done <= 1'b0;

            case (access_state)
            C_IDLE:
                if (counter_access) begin
                    access_state <= first_pass ? C_HOLD : C_READ;
                    access_index <= bus_address[5:0];
                    access_write <= bus_write;
                end else if (bus_strobe) begin
                    bus_done      <= 1'b1;
                    bus_hit       <= fixed_hit || buffered_hit;
                    bus_read_data <= fixed_hit || buffered_hit ? fixed_read : 32'd0;
                end

            C_HOLD:
                if (!first_pass)
                    access_state <= C_READ;

            C_READ:
                access_state <= C_DONE;

            default: begin
                access_state  <= C_IDLE;
                bus_done      <= 1'b1;
                bus_hit       <= 1'b1;
                bus_read_data <= counter_read;
            end
            endcase
        end

endmodule
