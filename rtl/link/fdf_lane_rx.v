// ============================================================================
// fdf_lane_rx.v  one lane: delay, deserializer, tap window, sync search
// ============================================================================
module fdf_lane_rx #(
    parameter integer GOOD_RUN    = 12,
    parameter integer MIN_EYE     = 8,
    parameter integer LOST_CYCLES = 2218
) (
    input  wire       eclk,
    input  wire       rx_clk,
    input  wire       rx_reset,
    input  wire       ddr_reset,
    input  wire       lane_in,
    input  wire       retrain,

    // Sweep sequencer of the link
    input  wire       sweep_load,
    input  wire       sweep_judge,
    input  wire       sweep_step,
    input  wire       sweep_choose,
    input  wire       sweep_start,
    input  wire       tap_start,
    input  wire       tap_judged,
    input  wire       sweep_move,
    input  wire [6:0] sweep_tap,
    input  wire       set_turn,
    input  wire       set_move,
    input  wire [6:0] set_tap,
    input  wire       set_loaded,

    output reg  [3:0] nibble,
    output reg        sync_mark,
    output wire       locked,
    output reg        lost,
    output reg  [6:0] eye_center,
    output reg  [7:0] eye_width,
    output wire       delay_limit
);

    localparam [31:0] SYNC_WORD = 32'h1ACFFC1D;

    localparam integer SILENT_LAST_VALUE = LOST_CYCLES - 1;

    localparam [3:0]  RUN_GOOD    = GOOD_RUN[3:0];
    localparam [7:0]  EYE_MIN     = MIN_EYE[7:0];
    localparam [11:0] SILENT_LAST = SILENT_LAST_VALUE[11:0];

    localparam [1:0] P_SWEEP = 2'd0;
    localparam [1:0] P_SET   = 2'd1;
    localparam [1:0] P_HUNT  = 2'd2;
    localparam [1:0] P_LOCK  = 2'd3;

    // ========================================================================
    // Input delay and deserializer
    // ========================================================================
    reg  delay_loadn;
    reg  delay_move;
    wire delayed;
    wire q0, q1, q2, q3;

    DELAYF #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (0)
    ) delay (
        .A         (lane_in),
        .LOADN     (delay_loadn),
        .MOVE      (delay_move),
        .DIRECTION (1'b0),
        .Z         (delayed),
        .CFLAG     (delay_limit)
    );

    // Word alignment is done in the fabric below, so ALIGNWD is not used.
    // The reset is the divider's, so the gearing leaves reset with CLKDIVF.
    IDDRX2F deserializer (
        .D       (delayed),
        .SCLK    (rx_clk),
        .ECLK    (eclk),
        .RST     (ddr_reset),
        .ALIGNWD (1'b0),
        .Q0      (q0),
        .Q1      (q1),
        .Q2      (q2),
        .Q3      (q3)
    );

    // ========================================================================
    // Bit history
    // ========================================================================
    // raw[3] and history[n+3] hold the earlier bits, as on the wire
    reg [3:0]  raw;
    reg        previous_bit;
    reg [50:0] history;

    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            raw          <= 4'd0;
            previous_bit <= 1'b0;
            history      <= 51'd0;
        end else begin
            raw          <= {q0, q1, q2, q3};
            previous_bit <= raw[0];
            history      <= {history[46:0], raw};
        end
    end

    wire clean = raw[3] != previous_bit && raw[2] != raw[3] &&
                 raw[1] != raw[2] && raw[0] != raw[1];

    // Sync word at each bit offset, preceded by 16 bits of idle. The idle
    // need not be a whole number of rx cycles, so the offset is found again
    // on every sync word.
    reg [3:0]  match;
    reg [1:0]  slip_found;

    wire [3:0] match_now;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : slip_match
            wire [15:0] lead_in = history[s+47:s+32];

            assign match_now[s] = history[s+31:s] == SYNC_WORD &&
                                  (lead_in == 16'h5555 || lead_in == 16'hAAAA);
        end
    endgenerate

    // The lowest matching offset
    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            match      <= 4'd0;
            slip_found <= 2'd0;
        end else begin
            match      <= match_now;
            slip_found <= {!match_now[0] && !match_now[1], !match_now[0] && (match_now[1] || !match_now[2])};
        end
    end

    // The nibble at bit offset n of the cycle before is history[n+7:n+4] now
    reg  [1:0] slip;
    wire [1:0] slip_next = |match ? slip_found : slip;
    wire [6:0] aligned   = history[10:4];

    // ========================================================================
    // Sweep, centering and sync search
    // ========================================================================
    // The link steps every sweeping lane through the same taps in the same
    // cycles, so only the window of good taps is kept here. A lane that
    // found no eye stays with the sweep, which the link starts again after
    // every choice.
    reg [1:0]  phase;
    reg [3:0]  run;
    reg        tap_good;
    reg [6:0]  window_start;
    reg [7:0]  window_length;
    reg [6:0]  best_start;
    reg [7:0]  best_length;
    reg        window_longer;
    reg [11:0] silent;

    wire searching = phase == P_HUNT || phase == P_LOCK;
    wire sync_seen = |match;

    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            phase       <= P_SWEEP;
            delay_loadn <= 1'b0;
            delay_move  <= 1'b0;
            eye_center  <= 7'd0;
            eye_width   <= 8'd0;
        end else if (retrain) begin
            phase       <= P_SWEEP;
            delay_loadn <= 1'b0;
            delay_move  <= 1'b0;
        end else begin
            case (phase)

                P_SWEEP: begin
                    if (sweep_load)
                        delay_loadn <= sweep_start;

                    // One tap up, MOVE high for two cycles
                    if (sweep_step)
                        delay_move <= sweep_move;

                    // Middle of the widest run of good taps
                    if (sweep_choose && best_length >= EYE_MIN) begin
                        eye_center <= best_start + best_length[7:1];
                        eye_width  <= best_length;
                        phase      <= P_SET;
                    end
                end

                // Reload tap 0, then step up to the chosen tap
                P_SET: begin
                    if (!set_loaded) begin
                        delay_loadn <= set_turn;
                    end else if (set_tap == eye_center) begin
                        delay_move <= 1'b0;
                        phase      <= P_HUNT;
                    end else begin
                        delay_move <= set_move;
                    end
                end

                P_HUNT: begin
                    if (|match)
                        phase <= P_LOCK;
                end

                default: ;

            endcase
        end
    end

    // No reset, because the window is cleared at the end of LOAD before any
    // tap is judged, and the clears then map onto the flip-flops' own
    // synchronous reset
    wire sweeping = phase == P_SWEEP && !retrain;

    always @(posedge rx_clk) begin
        if (sweeping) begin

            // Tap 0 and a cleared window
            if (sweep_start) begin
                window_length <= 8'd0;
                best_length   <= 8'd0;
            end

            // A run of GOOD_RUN clean cycles of the idle pattern
            if (tap_judged) begin
                run <= clean ? run + {3'd0, run != RUN_GOOD} : 4'd0;
                if (clean && run == RUN_GOOD - 4'd1)
                    tap_good <= 1'b1;
            end

            // Widest run of good taps so far
            if (sweep_judge) begin
                if (tap_good) begin
                    window_length <= window_length + 8'd1;
                    if (window_length == 8'd0)
                        window_start <= sweep_tap;
                    if (window_longer) begin
                        best_length <= window_length + 8'd1;
                        best_start  <= window_length == 8'd0 ? sweep_tap : window_start;
                    end
                end else begin
                    window_length <= 8'd0;
                end
            end

            // Next tap
            if (tap_start) begin
                run      <= 4'd0;
                tap_good <= 1'b0;
            end
        end
    end

    // Changes only at the end of a dwell, so it is decoded a cycle early. A
    // window never grows past the best one, so reaching it is equality.
    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset)
            window_longer <= 1'b0;
        else
            window_longer <= window_length == best_length;
    end

    // ========================================================================
    // Loss of the sync word
    // ========================================================================
    // Idle cycles do not count, so a link that only idles between swaths is
    // not retrained and its first line after the turnaround is kept.
    //
    // The count is a 12-bit XNOR shift register (taps 12, 6, 4 and 1, period
    // 4,095) instead of a binary counter, because it needs no carry chain.
    // It holds SILENT_STATE after exactly LOST_CYCLES - 1 counts, so
    // LOST_CYCLES must not exceed 4,095.
    function [11:0] silent_after;
        input [11:0] steps;
        integer      step;
        begin
            silent_after = 12'd0;
            for (step = 0; step < steps; step = step + 1)
                silent_after = {silent_after[10:0],
                                ~(silent_after[11] ^ silent_after[5] ^ silent_after[3] ^ silent_after[0])};
        end
    endfunction

    localparam [11:0] SILENT_STATE = silent_after(SILENT_LAST);

    wire silent_end = searching && !retrain && !sync_seen && !clean && silent == SILENT_STATE;

    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset)
            lost <= 1'b0;
        else
            lost <= silent_end;
    end

    // No reset, because the count is cleared in every cycle outside HUNT and
    // LOCK and a reset puts the lane back into the sweep. The clear then maps
    // onto the flip-flops' own synchronous reset.
    always @(posedge rx_clk) begin
        if (!searching || retrain || sync_seen || silent_end)
            silent <= 12'd0;
        else if (!clean)
            silent <= {silent[10:0], ~(silent[11] ^ silent[5] ^ silent[3] ^ silent[0])};
    end

    // ========================================================================
    // Outputs
    // ========================================================================
    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            slip      <= 2'd0;
            nibble    <= 4'd0;
            sync_mark <= 1'b0;
        end else begin
            slip      <= slip_next;
            nibble    <= aligned[{1'b0, slip_next} +: 4];
            sync_mark <= searching && |match;
        end
    end

    assign locked = phase == P_LOCK;

endmodule
