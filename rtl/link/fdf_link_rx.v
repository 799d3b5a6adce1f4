// ============================================================================
// fdf_link_rx.v  lane training, deskew and framing for one link
// ============================================================================
module fdf_link_rx #(
    parameter integer DWELL       = 1200,
    parameter integer LOST_CYCLES = 2218
) (
    input  wire          eclk,
    input  wire          rx_clk,
    input  wire          rx_reset,
    input  wire          ddr_reset,
    input  wire          quiesce_request,
    output wire          quiesce_acknowledge,
    input  wire [3:0]    lane_in,

    // Slot crossing
    input  wire [1:0]    reader_state,
    output wire [1:0]    writer_state,
    input  wire [4:0]    release_gray,
    output reg  [4:0]    commit_gray,
    input  wire [3:0]    head_slot,
    output wire [20:0]   head_status,
    input  wire [3:0]    newest_slot,
    output wire [15:0]   newest_line,

    // Line store write ports
    output reg  [3:0]    store_write_enable,
    output reg  [47:0]   store_write_address,
    output reg  [15:0]   store_write_data,

    // Scan lines for the ring
    output reg           ring_valid,
    output reg           ring_first,
    output reg  [15:0]   ring_data,
    output reg  [31:0]   ring_line,
    output reg           ring_end,
    output reg           ring_good,

    // Status
    output wire          link_locked,
    output wire [7:0]    relock_count,
    output wire [7:0]    line_error_count,
    output wire [7:0]    slot_overflow_count,
    output wire [27:0]   lane_eye_center,
    output wire [31:0]   lane_eye_width,
    output wire [3:0]    lane_delay_limit
);

    localparam [4:0]   POINTER_FIRST = 5'd5;
    localparam [4:0]   POINTER_LAST  = 5'd26;
    localparam [4:0]   GRAY_FIRST    = POINTER_FIRST ^ (POINTER_FIRST >> 1);

    localparam L_TRAIN = 1'b0;
    localparam L_RUN   = 1'b1;

    localparam [10:0] FRAME_LAST = 11'd1039;

    // The CRC-32 register runs on over the received CRC and then holds this
    // constant exactly when the received CRC was the complement of the
    // register before it. It is compared in the cycle after the frame,
    // before it is loaded again.
    localparam [31:0] CRC32_RESIDUE = 32'hC704DD7B;

    // ========================================================================
    // CRC steps, one nibble, most significant bit first
    // ========================================================================
    function [7:0] crc8_nibble;
        input [7:0] crc;
        input [3:0] data;
        integer     bit_index;
        reg   [7:0] next;
        begin
            next = crc;
            for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1)
                next = {next[6:0], 1'b0} ^ ((next[7] ^ data[bit_index]) ? 8'h07 : 8'h00);
            crc8_nibble = next;
        end
    endfunction

    function [31:0] crc32_nibble;
        input [31:0] crc;
        input [3:0]  data;
        integer      bit_index;
        reg   [31:0] next;
        begin
            next = crc;
            for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1)
                next = {next[30:0], 1'b0} ^ ((next[31] ^ data[bit_index]) ? 32'h04C11DB7 : 32'h0);
            crc32_nibble = next;
        end
    endfunction

    function [4:0] gray_to_binary;
        input [4:0] gray;
        integer     bit_index;
        begin
            gray_to_binary[4] = gray[4];
            for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1)
                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    // ========================================================================
    // Sweep sequencer
    // ========================================================================
    // All four lanes sweep in the same cycles, so the dwell counter and the
    // tap are kept once per link. After every choice the sequence starts
    // again from LOAD, whether or not a lane still sweeps. The lanes that
    // go on to SET leave CHOOSE together, so their reload and MOVE pulses
    // are counted once per link as well, and the tap reached is the pulse
    // count.
    localparam integer TAP_LAST_VALUE   = 127;
    localparam integer DWELL_LAST_VALUE = DWELL - 1;

    localparam [6:0]  LAST_TAP   = TAP_LAST_VALUE[6:0];
    localparam [10:0] DWELL_LAST = DWELL_LAST_VALUE[10:0];
    localparam [10:0] SETTLE_END = 11'd16;

    reg         retrain;
    reg         sweep_load;
    reg         sweep_dwell;
    reg         sweep_judge;
    reg         sweep_step;
    reg         sweep_choose;
    reg  [10:0] sweep_count;
    reg  [6:0]  sweep_tap;
    reg         sweep_dwell_end;
    reg         sweep_start;
    reg         tap_start;
    reg         tap_judged;
    reg  [8:0]  set_count;
    reg         set_loaded;

    // The states are one-hot, because they fan out to every lane. LOAD and
    // STEP count 0 to 3 only, so their last cycle needs the low bits alone.
    wire        sweep_turn = sweep_count[1:0] == 2'b11;
    wire        set_turn   = set_count[1:0] == 2'b11;

    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            sweep_load   <= 1'b1;
            sweep_dwell  <= 1'b0;
            sweep_judge  <= 1'b0;
            sweep_step   <= 1'b0;
            sweep_choose <= 1'b0;
            sweep_count  <= 11'd0;
            sweep_tap    <= 7'd0;
        end else if (retrain) begin
            sweep_load   <= 1'b1;
            sweep_dwell  <= 1'b0;
            sweep_judge  <= 1'b0;
            sweep_step   <= 1'b0;
            sweep_choose <= 1'b0;
            sweep_count  <= 11'd0;
        end else begin
            sweep_judge  <= sweep_dwell && sweep_dwell_end;
            sweep_step   <= (sweep_judge && sweep_tap != LAST_TAP) || (sweep_step && !sweep_turn);
            sweep_choose <= sweep_judge && sweep_tap == LAST_TAP;
            sweep_load   <= sweep_choose || (sweep_load && !sweep_turn);
            sweep_dwell  <= ((sweep_load || sweep_step) && sweep_turn) || (sweep_dwell && !sweep_dwell_end);

            if (sweep_load || sweep_dwell || sweep_step)
                sweep_count <= sweep_count + 11'd1;
            if (((sweep_load || sweep_step) && sweep_turn) || (sweep_dwell && sweep_dwell_end) || sweep_choose)
                sweep_count <= 11'd0;
            if (sweep_load && sweep_turn)
                sweep_tap <= 7'd0;
            if (sweep_step && sweep_turn)
                sweep_tap <= sweep_tap + 7'd1;
        end
    end

    // Strobes for the lanes, decoded a cycle ahead: the last cycle of LOAD,
    // the last cycle of LOAD or STEP, and the judged part of a dwell
    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            sweep_dwell_end <= 1'b0;
            sweep_start     <= 1'b0;
            tap_start       <= 1'b0;
            tap_judged      <= 1'b0;
        end else begin
            sweep_dwell_end <= sweep_dwell && sweep_count == DWELL_LAST - 11'd1;
            sweep_start     <= !retrain && sweep_load && sweep_count[1:0] == 2'b10;
            tap_start       <= !retrain && (sweep_load || sweep_step) && sweep_count[1:0] == 2'b10;
            if (retrain || (sweep_dwell && sweep_dwell_end))
                tap_judged <= 1'b0;
            else if (sweep_dwell && sweep_count == SETTLE_END)
                tap_judged <= 1'b1;
        end
    end

    // Reload of tap 0 for four cycles, then one tap every four cycles
    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            set_count  <= 9'd0;
            set_loaded <= 1'b0;
        end else if (sweep_choose) begin
            set_count  <= 9'd0;
            set_loaded <= 1'b0;
        end else if (!set_loaded && set_turn) begin
            set_count  <= 9'd0;
            set_loaded <= 1'b1;
        end else begin
            set_count <= set_count + 9'd1;
        end
    end

    // ========================================================================
    // Lanes
    // ========================================================================
    wire [15:0] lane_nibble;
    wire [3:0]  lane_mark;
    wire [3:0]  lane_locked;
    wire [3:0]  lane_lost;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : lane
            fdf_lane_rx #(
                .LOST_CYCLES   (LOST_CYCLES)
            ) receiver (
                .eclk          (eclk),
                .rx_clk        (rx_clk),
                .rx_reset      (rx_reset),
                .ddr_reset     (ddr_reset),
                .lane_in       (lane_in[k]),
                .retrain       (retrain),
                .sweep_load    (sweep_load),
                .sweep_judge   (sweep_judge),
                .sweep_step    (sweep_step),
                .sweep_choose  (sweep_choose),
                .sweep_start   (sweep_start),
                .tap_start     (tap_start),
                .tap_judged    (tap_judged),
                .sweep_move    (!sweep_count[1]),
                .sweep_tap     (sweep_tap),
                .set_turn      (set_turn),
                .set_move      (!set_count[1]),
                .set_tap       (set_count[8:2]),
                .set_loaded    (set_loaded),
                .nibble        (lane_nibble[4*k +: 4]),
                .sync_mark     (lane_mark[k]),
                .locked        (lane_locked[k]),
                .lost          (lane_lost[k]),
                .eye_center    (lane_eye_center[7*k +: 7]),
                .eye_width     (lane_eye_width[8*k +: 8]),
                .delay_limit   (lane_delay_limit[k])
            );
        end
    endgenerate

    // ========================================================================
    // Deskew
    // ========================================================================
    // Each lane passes through a 16-cycle delay line. The arrival of every
    // lane's sync word is measured again on each frame, and lane k is tapped
    // at 15 minus its arrival, so that the four sync words leave together 16
    // cycles after the first one came in. A sync word can also leave early
    // through the previous frame's tap, so a frame starts only when all four
    // leave together.
    //
    // The taps reset to 15, so that no sync mark leaves a delay line before
    // the first measurement has set them. Taps of 0 would start a frame whose
    // lanes arrive in one cycle 15 cycles early.
    reg [15:0]  lane_delay;
    reg [15:0]  arrival;
    reg [3:0]   arrived;
    reg [3:0]   deskew_timer;
    reg         deskew_armed;
    reg [3:0]   delay_pointer;
    reg [15:0]  nibble;
    reg [3:0]   mark;

    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset)
            delay_pointer <= 4'd0;
        else
            delay_pointer <= delay_pointer + 4'd1;
    end

    // Distributed RAM, written every cycle, read delay+1 entries back
    generate
        for (k = 0; k < 4; k = k + 1) begin : deskew
            reg  [4:0] delay_line [0:15];
            wire [3:0] tap = delay_pointer - 4'd1 - lane_delay[4*k +: 4];

            always @(posedge rx_clk)
                delay_line[delay_pointer] <= {lane_mark[k], lane_nibble[4*k +: 4]};

            always @(posedge rx_clk or posedge rx_reset) begin
                if (rx_reset)
                    {mark[k], nibble[4*k +: 4]} <= 5'd0;
                else
                    {mark[k], nibble[4*k +: 4]} <= delay_line[tap];
            end
        end
    endgenerate

    // ========================================================================
    // Link state
    // ========================================================================
    reg  link_state;
    reg  started;
    reg  fail_once;
    reg  deskew_failed;
    reg  line_done;
    reg  line_good;

    wire all_arrived = &(arrived | lane_mark);

    integer lane_index;

    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            link_state    <= L_TRAIN;
            started       <= 1'b0;
            retrain       <= 1'b0;
            fail_once     <= 1'b0;
            lane_delay    <= 16'hFFFF;
            arrival       <= 16'd0;
            arrived       <= 4'd0;
            deskew_timer  <= 4'd0;
            deskew_armed  <= 1'b0;
            deskew_failed <= 1'b0;
        end else begin
            started       <= 1'b1;
            retrain       <= 1'b0;
            deskew_failed <= 1'b0;

            // Loss: a silent lane or two failed lines in a row
            if (|lane_lost || (link_state == L_RUN && line_done && !line_good && fail_once)) begin
                retrain      <= 1'b1;
                link_state   <= L_TRAIN;
                fail_once    <= 1'b0;
                deskew_armed <= 1'b0;
            end else if (link_state == L_TRAIN) begin
                deskew_armed <= 1'b0;
                if (&lane_locked && !retrain)
                    link_state <= L_RUN;
            end else begin
                if (line_done)
                    fail_once <= !line_good;

                // Arrival of each lane's sync word, counted from the first
                if (!deskew_armed) begin
                    if (|lane_mark) begin
                        deskew_armed <= 1'b1;
                        deskew_timer <= 4'd0;
                        arrived      <= lane_mark;
                        arrival      <= 16'd0;
                    end
                end else begin
                    deskew_timer <= deskew_timer + 4'd1;
                    for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1)
                        if (lane_mark[lane_index] && !arrived[lane_index])
                            arrival[4*lane_index +: 4] <= deskew_timer + 4'd1;
                    arrived <= arrived | lane_mark;
                    if (all_arrived) begin
                        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1)
                            lane_delay[4*lane_index +: 4] <=
                                arrived[lane_index] ? 4'd15 - arrival[4*lane_index +: 4]
                                                    : 4'd14 - deskew_timer;
                        deskew_armed <= 1'b0;
                    end else if (deskew_timer == 4'd15) begin
                        deskew_armed  <= 1'b0;
                        deskew_failed <= 1'b1;
                    end
                end
            end
        end
    end

    // The event counters have no reset, so nothing is counted while the
    // domain is held in reset
    wire training_start = retrain || !started;
    wire training_event = training_start && !rx_reset;

    assign link_locked = link_state == L_RUN;

    // ========================================================================
    // Slot crossing, writer side
    // ========================================================================
    wire       quiesce;
    wire       gate_active;
    wire       gate_open;
    wire [4:0] release_synced;
    reg  [4:0] release_seen;

    fdf_sync_bits #(.WIDTH(1), .STAGES(3)) quiesce_sync (
        .clk   (rx_clk),
        .reset (rx_reset),
        .in    (quiesce_request),
        .out   (quiesce)
    );

    fdf_sync_flush #(.STAGES(3)) gate (
        .clk           (rx_clk),
        .reset         (rx_reset),
        .close         (quiesce),
        .hold          (1'b0),
        .partner_state (reader_state),
        .state         (writer_state),
        .active        (gate_active),
        .open          (gate_open),
        .closed        (quiesce_acknowledge)
    );

    fdf_sync_bits #(.WIDTH(5), .STAGES(3), .INIT(GRAY_FIRST)) release_sync (
        .clk   (rx_clk),
        .reset (rx_reset),
        .in    (release_gray),
        .out   (release_synced)
    );

    // One register past the synchronizer, so that a pointer reset by the
    // reader is never used before the reader's state change has been seen.
    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset)
            release_seen <= GRAY_FIRST;
        else
            release_seen <= gate_active ? release_synced : GRAY_FIRST;
    end

    reg  [4:0] write_pointer;
    reg  [3:0] write_slot;
    reg  [4:0] release_pointer;
    reg        slot_free;

    wire [4:0] write_pointer_next = write_pointer == POINTER_LAST ? POINTER_FIRST
                                                                  : write_pointer + 5'd1;

    // Pointers count 5 to 26, so the store is full when they are 11 apart
    wire       store_full = {1'b0, write_pointer} == {1'b0, release_pointer} + 6'd11 ||
                            {1'b0, write_pointer} + 6'd11 == {1'b0, release_pointer};

    // Registered, so slot_free may lag a release by a cycle, which can only
    // make the store look fuller than it is
    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            release_pointer <= POINTER_FIRST;
            slot_free       <= 1'b0;
        end else begin
            release_pointer <= gray_to_binary(release_seen);
            slot_free       <= !store_full;
        end
    end

    // ========================================================================
    // Framer
    // ========================================================================
    reg         in_frame;
    reg [10:0]  position;
    reg [15:0]  nibble_high;
    reg [111:0] header;
    reg [31:0]  crc8_state;
    reg [127:0] crc32_state;
    reg [3:0]   header_ok;
    wire [3:0]  crc_ok;
    reg         closing;

    // Position strobes, registered for the position they describe
    reg         at_header;
    reg         at_header_crc;
    reg         at_header_check;
    reg         at_choice;
    reg         at_take;
    reg         at_byte;
    reg         at_last;

    wire        frame_start = !in_frame && &mark && !deskew_armed;

    // Positions below 8 and below 1,031, decoded without a carry chain
    wire        before_eight = position[10:3] == 8'd0;
    wire        before_crc   = !position[10] || (position[9:3] == 7'd0 && position[2:0] != 3'd7);

    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            in_frame        <= 1'b0;
            position        <= 11'd0;
            closing         <= 1'b0;
            at_header       <= 1'b0;
            at_header_crc   <= 1'b0;
            at_header_check <= 1'b0;
            at_choice       <= 1'b0;
            at_take         <= 1'b0;
            at_byte         <= 1'b0;
            at_last         <= 1'b0;
        end else begin
            closing <= 1'b0;
            if (link_state != L_RUN || retrain || (in_frame && at_last)) begin
                in_frame        <= 1'b0;
                closing         <= in_frame && at_last && link_state == L_RUN && !retrain;
                at_header       <= 1'b0;
                at_header_crc   <= 1'b0;
                at_header_check <= 1'b0;
                at_choice       <= 1'b0;
                at_take         <= 1'b0;
                at_byte         <= 1'b0;
                at_last         <= 1'b0;
            end else if (!in_frame) begin
                if (frame_start) begin
                    in_frame      <= 1'b1;
                    position      <= 11'd0;
                    at_header     <= 1'b1;
                    at_header_crc <= 1'b1;
                end
            end else begin
                position        <= position + 11'd1;
                at_header       <= before_eight && !(position[2] && position[1]);
                at_header_crc   <= before_eight && (!position[2] || position[1:0] == 2'd0);
                at_header_check <= position == 11'd6;
                at_choice       <= position == 11'd7;
                at_take         <= position == 11'd8;
                at_byte         <= !position[0] && !before_eight && before_crc;
                at_last         <= position == FRAME_LAST - 11'd1;
            end
        end
    end

    // Per-lane header, CRC-8 over its first three bytes, CRC-32 over the frame
    generate
        for (k = 0; k < 4; k = k + 1) begin : check
            wire [3:0]  data       = nibble[4*k +: 4];
            wire [31:0] crc32_next = crc32_nibble(crc32_state[32*k +: 32], data);

            always @(posedge rx_clk or posedge rx_reset) begin
                if (rx_reset) begin
                    nibble_high[4*k +: 4] <= 4'd0;
                    header[28*k +: 28]    <= 28'd0;
                    header_ok[k]          <= 1'b0;
                end else if (in_frame) begin
                    if (!position[0])
                        nibble_high[4*k +: 4] <= data;

                    if (at_header)
                        header[28*k +: 28] <= {header[28*k +: 24], data};

                    if (at_header_check)
                        header_ok[k] <= crc8_state[8*k +: 8] == {header[28*k +: 4], data};
                end
            end

            assign crc_ok[k] = crc32_state[32*k +: 32] == CRC32_RESIDUE;

            // No reset, because both registers are loaded in every cycle
            // outside a frame, so the load maps onto the flip-flops' own
            // synchronous set and clear
            always @(posedge rx_clk) begin
                if (!in_frame) begin
                    crc8_state[8*k +: 8]    <= 8'h00;
                    crc32_state[32*k +: 32] <= 32'hFFFFFFFF;
                end else begin
                    if (at_header_crc)
                        crc8_state[8*k +: 8] <= crc8_nibble(crc8_state[8*k +: 8], data);
                    crc32_state[32*k +: 32] <= crc32_next;
                end
            end
        end
    endgenerate

    // ========================================================================
    // Header choice
    // ========================================================================
    // The header is taken from any lane with a good CRC-8 if all such lanes
    // agree. A line counts as good only when every lane passed both checks.
    reg [17:0] chosen;
    reg        header_valid;
    reg        header_all_good;

    // Reserved header bits 13:8 are ignored
    wire [17:0] candidate0 = header[27:10];
    wire [17:0] candidate1 = header[55:38];
    wire [17:0] candidate2 = header[83:66];
    wire [17:0] candidate3 = header[111:94];
    wire [17:0] first_good = header_ok[0] ? candidate0 :
                             header_ok[1] ? candidate1 :
                             header_ok[2] ? candidate2 : candidate3;

    // Lanes are compared nibble by nibble as the header arrives, over
    // positions 0 to 3 and the two flag bits of position 4
    reg  [5:0]  pair_equal;

    wire        compare_time = in_frame && at_header_crc && position[2:0] != 3'd5;

    function nibble_match;
        input       restart;
        input       so_far;
        input       flags_only;
        input [3:0] first;
        input [3:0] second;
        begin
            nibble_match = (restart || so_far) && first[3:2] == second[3:2] &&
                           (flags_only || first[1:0] == second[1:0]);
        end
    endfunction

    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset)
            pair_equal <= 6'd0;
        else if (compare_time)
            pair_equal <= {nibble_match(position[2:0] == 3'd0, pair_equal[5], position[2], nibble[11:8], nibble[15:12]),
                           nibble_match(position[2:0] == 3'd0, pair_equal[4], position[2], nibble[7:4],  nibble[15:12]),
                           nibble_match(position[2:0] == 3'd0, pair_equal[3], position[2], nibble[7:4],  nibble[11:8]),
                           nibble_match(position[2:0] == 3'd0, pair_equal[2], position[2], nibble[3:0],  nibble[15:12]),
                           nibble_match(position[2:0] == 3'd0, pair_equal[1], position[2], nibble[3:0],  nibble[11:8]),
                           nibble_match(position[2:0] == 3'd0, pair_equal[0], position[2], nibble[3:0],  nibble[7:4])};
    end

    wire        agree = (!header_ok[0] || !header_ok[1] || pair_equal[0]) &&
                        (!header_ok[0] || !header_ok[2] || pair_equal[1]) &&
                        (!header_ok[0] || !header_ok[3] || pair_equal[2]) &&
                        (!header_ok[1] || !header_ok[2] || pair_equal[3]) &&
                        (!header_ok[1] || !header_ok[3] || pair_equal[4]) &&
                        (!header_ok[2] || !header_ok[3] || pair_equal[5]);

    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            chosen          <= 18'd0;
            header_valid    <= 1'b0;
            header_all_good <= 1'b0;
        end else if (in_frame && at_choice) begin
            chosen          <= first_good;
            header_valid    <= |header_ok && agree;
            header_all_good <= &header_ok && agree;
        end
    end

    wire [15:0] header_line  = chosen[17:2];
    wire        header_start = chosen[1];
    wire        header_end   = chosen[0];

    // Verdict on the frame, registered in the cycle after its last nibble
    // was checked. A deskew that times out counts as a failed line.
    reg checked;

    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            checked   <= 1'b0;
            line_done <= 1'b0;
            line_good <= 1'b0;
        end else begin
            checked   <= closing;
            line_done <= closing || deskew_failed;
            line_good <= closing && header_all_good && &crc_ok;
        end
    end

    wire frame_tail = closing || checked;

    // ========================================================================
    // Slot take, line store writes and commit
    // ========================================================================
    reg         writing;
    reg [7:0]   write_base;
    reg         gap_overflow;
    reg         gap_retrain;
    reg         commit_pending;
    reg         overflow_event;
    reg         group_ready;
    reg         second_word;
    reg [9:0]   store_group;
    reg [31:0]  group_bytes;
    reg         line_started;
    reg         ring_active;
    reg [15:0]  line_high;
    reg [15:0]  previous_line;
    reg         take_late;
    reg         wrapped;

    wire take_time  = in_frame && at_take;
    wire byte_ready = in_frame && at_byte;

    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            write_pointer  <= POINTER_FIRST;
            write_slot     <= 4'd0;
            commit_gray    <= GRAY_FIRST;
            writing        <= 1'b0;
            write_base     <= 8'd0;
            gap_overflow   <= 1'b0;
            gap_retrain    <= 1'b1;
            commit_pending <= 1'b0;
            overflow_event <= 1'b0;
        end else begin
            overflow_event <= 1'b0;
            commit_pending <= 1'b0;

            if (training_start)
                gap_retrain <= 1'b1;

            if (!gate_active) begin
                write_pointer <= POINTER_FIRST;
                write_slot    <= 4'd0;
                commit_gray   <= GRAY_FIRST;
                writing       <= 1'b0;
            end else if (commit_pending) begin
                write_pointer <= write_pointer_next;
                commit_gray   <= write_pointer_next ^ (write_pointer_next >> 1);
                write_slot    <= write_slot == 4'd10 ? 4'd0 : write_slot + 4'd1;
            end else if (!in_frame && !frame_tail) begin
                writing <= 1'b0;
            end else if (take_time) begin
                if (header_valid && gate_open && slot_free) begin
                    writing    <= 1'b1;
                    write_base <= {write_slot, 4'd0} + {4'd0, write_slot};
                end else if (header_valid && gate_open) begin
                    gap_overflow   <= 1'b1;
                    overflow_event <= 1'b1;
                end
            end else if (checked && writing) begin
                gap_retrain    <= training_start;
                gap_overflow   <= 1'b0;
                writing        <= 1'b0;
                commit_pending <= 1'b1;
            end
        end
    end

    // Status of each slot, written in the verdict cycle of its line. The slot
    // is selected a cycle ahead. A write into a slot that is then not
    // committed is harmless, because the reader only looks at committed slots.
    // The reader's two ports are asynchronous reads from the pix domain, and
    // a slot is read there only once the commit pointer shows it committed.
    reg        status_write;
    reg [3:0]  status_slot;
    reg [20:0] status_memory [0:15];

    integer status_index;

    initial begin
        for (status_index = 0; status_index < 16; status_index = status_index + 1)
            status_memory[status_index] = 21'd0;
    end

    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            status_write <= 1'b0;
            status_slot  <= 4'd0;
        end else begin
            status_write <= closing && writing;
            status_slot  <= write_slot;
        end
    end

    always @(posedge rx_clk) begin
        if (status_write)
            status_memory[status_slot] <= {gap_retrain, gap_overflow, line_good, header_end, header_start, header_line};
    end

    assign head_status = status_memory[head_slot];
    assign newest_line = status_memory[newest_slot][15:0];

    // Pixel 4g+k arrives as byte g of lane k. Word 0 holds pixels 4g and
    // 4g+1, word 1 pixels 4g+2 and 4g+3, the even column in the low byte.
    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            group_ready <= 1'b0;
            second_word <= 1'b0;
            store_group <= 10'd0;
            group_bytes <= 32'd0;
        end else begin
            group_ready <= byte_ready;
            second_word <= group_ready;
            if (byte_ready) begin
                store_group <= position[10:1];
                group_bytes <= {nibble_high[15:12], nibble[15:12],
                                nibble_high[11:8],  nibble[11:8],
                                nibble_high[7:4],   nibble[7:4],
                                nibble_high[3:0],   nibble[3:0]};
            end
        end
    end

    // Stripe s keeps swath columns 512s-16 to 512s+527, so groups 128s-4 to
    // 128s+131, at word 2g+8-256s of its slot. store_group is g+4, so the
    // word is 2 store_group + 8 - 256s. A slot is 17 times 16 words long, so
    // the base is kept in units of 16 words, and the four stripes differ
    // only in the upper bits.
    wire [10:0] word_offset = {store_group, second_word};
    wire [7:0]  word_upper  = write_base + {1'b0, word_offset[10:4]};

    wire [47:0] stripe_address = {word_upper[7:4] - 4'd3, word_upper[3:0], word_offset[3:0],
                                  word_upper[7:4] - 4'd2, word_upper[3:0], word_offset[3:0],
                                  word_upper[7:4] - 4'd1, word_upper[3:0], word_offset[3:0],
                                  word_upper, word_offset[3:0]};

    // Windows of g+4 in units of 8 groups: below 17, 16 to 32, 32 to 48,
    // from 48
    wire [6:0]  eighth = store_group[9:3];
    wire [3:0]  stripe_window = {eighth[6] || (eighth[5] && eighth[4]),
                                 !eighth[6] && eighth[5] && (!eighth[4] || eighth[3:0] == 4'd0),
                                 !eighth[6] && (eighth[5] ? eighth[4:0] == 5'd0 : eighth[4]),
                                 eighth[6:5] == 2'd0 && (!eighth[4] || eighth[3:0] == 4'd0)};

    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            store_write_enable  <= 4'd0;
            store_write_address <= 48'd0;
            store_write_data    <= 16'd0;
        end else begin
            store_write_enable <= 4'd0;
            if ((group_ready || second_word) && writing && gate_open) begin
                store_write_data    <= second_word ? group_bytes[31:16] : group_bytes[15:0];
                store_write_enable  <= stripe_window;
                store_write_address <= stripe_address;
            end
        end
    end

    // Scan lines for the ring, with a 32-bit line number counted from the
    // swath start by wraps of the 16-bit header number
    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            ring_valid    <= 1'b0;
            ring_first    <= 1'b0;
            ring_data     <= 16'd0;
            ring_line     <= 32'd0;
            ring_end      <= 1'b0;
            ring_good     <= 1'b0;
            ring_active   <= 1'b0;
            line_started  <= 1'b0;
            line_high     <= 16'd0;
            previous_line <= 16'd0;
            take_late     <= 1'b0;
            wrapped       <= 1'b0;
        end else begin
            ring_valid <= 1'b0;
            ring_first <= 1'b0;
            ring_end   <= 1'b0;

            // The number is extended one cycle after the take, still ahead of
            // the first ring word
            take_late <= take_time && header_valid;
            wrapped   <= line_started && header_line < previous_line;

            if (take_time && header_valid)
                ring_active <= 1'b1;

            if (take_late) begin
                line_started  <= 1'b1;
                previous_line <= header_line;
                if (header_start) begin
                    line_high <= 16'd0;
                    ring_line <= {16'd0, header_line};
                end else if (wrapped) begin
                    line_high <= line_high + 16'd1;
                    ring_line <= {line_high + 16'd1, header_line};
                end else begin
                    ring_line <= {line_high, header_line};
                end
            end

            if (ring_active && (group_ready || second_word)) begin
                ring_valid <= 1'b1;
                ring_first <= group_ready && store_group == 10'd4;
                ring_data  <= second_word ? group_bytes[31:16] : group_bytes[15:0];
            end

            if (!in_frame && !frame_tail)
                ring_active <= 1'b0;

            if (checked && ring_active) begin
                ring_end    <= 1'b1;
                ring_good   <= line_good;
                ring_active <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Event counters
    // ========================================================================
    fdf_sync_count relocks (
        .clk      (rx_clk),
        .event_in (training_event),
        .gray     (relock_count)
    );

    fdf_sync_count line_errors (
        .clk      (rx_clk),
        .event_in (line_done && !line_good),
        .gray     (line_error_count)
    );

    fdf_sync_count slot_overflows (
        .clk      (rx_clk),
        .event_in (overflow_event),
        .gray     (slot_overflow_count)
    );

endmodule
