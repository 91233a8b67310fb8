// ============================================================================
// footprint_lane.sv
// Footprint lane, window match and carry-save accumulation
// ============================================================================

module footprint_lane (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // Group copy of the beat, and its samples one cycle later
    input  logic        beat_valid,
    input  logic        beat_parity,
    input  logic        beat_last,
    input  logic [8:0]  beat_y,
    input  logic [9:0]  beat_x,
    input  logic [12:0] sample_i0,
    input  logic [12:0] sample_q0,
    input  logic [12:0] sample_i1,
    input  logic [12:0] sample_q1,

    // Window load
    input  logic        load_valid,
    input  logic        load_parity,
    input  logic [9:0]  load_px,
    input  logic [8:0]  load_py,
    input  logic [7:0]  load_tile,
    output logic        free,

    // Stage 1 hit flags, pixel 0 and pixel 1
    output logic [1:0]  hit,

    // Closed window, announced a cycle ahead by result_load
    output logic        result_load,
    output logic        result_valid,
    input  logic        result_taken,
    output logic        result_parity,
    output logic [7:0]  result_tile,
    output logic [5:0]  result_count,
    output logic [18:0] result_sum_i,
    output logic [18:0] result_sum_q
);

    // 49 samples of at most 4,095 need 19 bits, so the sums are kept and
    // resolved modulo 2^19 and widened to 21 bits at the close output.
    localparam int SUM_WIDTH  = 19;
    localparam int LOW_WIDTH  = 10;
    localparam int HIGH_WIDTH = SUM_WIDTH - LOW_WIDTH;

    // ------------------------------------------------------------------------
    // Pending window
    // ------------------------------------------------------------------------

    logic       pending_valid;
    logic       pending_parity;
    logic [9:0] pending_px;
    logic [8:0] pending_py;
    logic [7:0] pending_tile;
    logic       pending_clk;
    logic       control_clk;

    // Every other gate of the lane hangs behind the control gate, whose
    // enable covers theirs, so that an idle lane is one leaf of the tree.
    clock_gate pending_gate (
        .clk       (control_clk),
        .enable    (load_valid),
        .scan_en   (scan_en),
        .gated_clk (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
        pending_parity <= load_parity;
        pending_px     <= load_px;
        pending_py     <= load_py;
        pending_tile   <= load_tile;
    end

    assign free = ~pending_valid & ~load_valid;

    // ------------------------------------------------------------------------
    // Stage 1: window match
    // ------------------------------------------------------------------------

    logic               current_active;
    logic               current_parity;
    logic [9:0]         current_px;
    logic [8:0]         current_py;
    logic [7:0]         current_tile;

    logic signed [10:0] offset_x;
    logic signed [9:0]  offset_y;
    logic               match;
    logic               row_hit;
    logic [1:0]         hit_now;
    logic               passing;
    logic               passed_late;
    logic               closing;
    logic               advance;
    logic               start;

    assign offset_x = signed'({1'b0, beat_x} - {1'b0, current_px});
    assign offset_y = signed'({1'b0, beat_y} - {1'b0, current_py});
    assign match    = beat_valid & current_active & (beat_parity == current_parity);
    assign row_hit  = (offset_y >= -10'sd3) & (offset_y <= 10'sd3);

    // Pixel 1 lies one column right of pixel 0
    assign hit_now[0] = match & row_hit & (offset_x >= -11'sd3) & (offset_x <= 11'sd3);
    assign hit_now[1] = match & row_hit & (offset_x >= -11'sd4) & (offset_x <= 11'sd2);

    // A window passed inside its frame closes a cycle late from a register,
    // which keeps the compare off the clock gate enables, and the register
    // blocks a second pass of the same window. This costs nothing, as the
    // lane's next window of the frame lies rows further on. At the frame's
    // last beat the window closes at once, because the next frame's window
    // may start on the very next beat.
    assign passing = match & ~beat_last & ~passed_late & ((offset_y > 10'sd3) | ((offset_y == 10'sd3) & (offset_x >= 11'sd2)));
    assign closing = (match & beat_last) | passed_late;
    assign advance = closing | ~current_active;
    assign start   = advance & pending_valid;

    // Control flags clock on beats of the lane's own frame and while a flag
    // is set, so that an idle lane stops its clock
    logic start_delayed;
    logic restart;
    logic close_delayed;
    logic close_load;

    clock_gate control_gate (
        .clk       (clk),
        .enable    (match | load_valid | start | hit[0] | hit[1] | passed_late | start_delayed | restart | close_delayed | close_load | result_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

    // Window state
    always_ff @(posedge control_clk) begin
        if (rst) begin
            pending_valid  <= 1'b0;
            current_active <= 1'b0;
        end else begin
            if (load_valid) begin
                pending_valid <= 1'b1;
            end else if (start) begin
                pending_valid <= 1'b0;
            end
            if (advance) begin
                current_active <= pending_valid;
            end
        end
    end

    logic current_clk;

    clock_gate current_gate (
        .clk       (control_clk),
        .enable    (start),
        .scan_en   (scan_en),
        .gated_clk (current_clk)
    );

    always_ff @(posedge current_clk) begin
        current_parity <= pending_parity;
        current_px     <= pending_px;
        current_py     <= pending_py;
        current_tile   <= pending_tile;
    end

    // Stage 1 flags. A window taken at the end of one cycle meets its first
    // beat in stage 2 two cycles later, where the restart clears the sums.
    always_ff @(posedge control_clk) begin
        if (rst) begin
            hit           <= 2'b00;
            passed_late   <= 1'b0;
            start_delayed <= 1'b0;
            restart       <= 1'b0;
            close_delayed <= 1'b0;
            close_load    <= 1'b0;
        end else begin
            hit           <= hit_now;
            passed_late   <= passing;
            start_delayed <= start;
            restart       <= start_delayed;
            close_delayed <= closing;
            close_load    <= close_delayed;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: carry-save accumulation
    // ------------------------------------------------------------------------

    // Each sum is held as a binary word with the carry out of its low block
    // saved beside it (0 to 2 at bit 10), so that no carry crosses the block
    // boundary within the cycle and the resolve at close is a short add.
    logic [SUM_WIDTH-1:0] sum_i;
    logic [1:0]           carry_i;
    logic [SUM_WIDTH-1:0] sum_q;
    logic [1:0]           carry_q;
    logic [5:0]           count;

    // Operands isolated by the registered hit flags
    logic [SUM_WIDTH-1:0] operand_i0;
    logic [SUM_WIDTH-1:0] operand_q0;
    logic [SUM_WIDTH-1:0] operand_i1;
    logic [SUM_WIDTH-1:0] operand_q1;

    assign operand_i0 = SUM_WIDTH'(signed'(sample_i0 & {13{hit[0]}}));
    assign operand_q0 = SUM_WIDTH'(signed'(sample_q0 & {13{hit[0]}}));
    assign operand_i1 = SUM_WIDTH'(signed'(sample_i1 & {13{hit[1]}}));
    assign operand_q1 = SUM_WIDTH'(signed'(sample_q1 & {13{hit[1]}}));

    // A restart drops the previous window
    logic [SUM_WIDTH-1:0] base_sum_i;
    logic [1:0]           base_carry_i;
    logic [SUM_WIDTH-1:0] base_sum_q;
    logic [1:0]           base_carry_q;
    logic [5:0]           base_count;

    assign base_sum_i   = sum_i & {SUM_WIDTH{~restart}};
    assign base_carry_i = carry_i & {2{~restart}};
    assign base_sum_q   = sum_q & {SUM_WIDTH{~restart}};
    assign base_carry_q = carry_q & {2{~restart}};
    assign base_count   = count & {6{~restart}};

    // Low blocks, with their carries out
    logic [LOW_WIDTH+1:0] low_i;
    logic [LOW_WIDTH+1:0] low_q;

    assign low_i = (LOW_WIDTH+2)'(base_sum_i[LOW_WIDTH-1:0]) + (LOW_WIDTH+2)'(operand_i0[LOW_WIDTH-1:0]) + (LOW_WIDTH+2)'(operand_i1[LOW_WIDTH-1:0]);
    assign low_q = (LOW_WIDTH+2)'(base_sum_q[LOW_WIDTH-1:0]) + (LOW_WIDTH+2)'(operand_q0[LOW_WIDTH-1:0]) + (LOW_WIDTH+2)'(operand_q1[LOW_WIDTH-1:0]);

    // High blocks, with the carries saved in the previous cycle
    logic [HIGH_WIDTH-1:0] high_i;
    logic [HIGH_WIDTH-1:0] high_q;

    assign high_i = base_sum_i[SUM_WIDTH-1:LOW_WIDTH] + operand_i0[SUM_WIDTH-1:LOW_WIDTH] + operand_i1[SUM_WIDTH-1:LOW_WIDTH] + HIGH_WIDTH'(base_carry_i);
    assign high_q = base_sum_q[SUM_WIDTH-1:LOW_WIDTH] + operand_q0[SUM_WIDTH-1:LOW_WIDTH] + operand_q1[SUM_WIDTH-1:LOW_WIDTH] + HIGH_WIDTH'(base_carry_q);

    logic accumulate_clk;

    clock_gate accumulate_gate (
        .clk       (control_clk),
        .enable    (hit[0] | hit[1] | restart),
        .scan_en   (scan_en),
        .gated_clk (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk) begin
        sum_i   <= {high_i, low_i[LOW_WIDTH-1:0]};
        carry_i <= low_i[LOW_WIDTH+1:LOW_WIDTH];
        sum_q   <= {high_q, low_q[LOW_WIDTH-1:0]};
        carry_q <= low_q[LOW_WIDTH+1:LOW_WIDTH];
        count   <= base_count + 6'(hit[0]) + 6'(hit[1]);
    end

    // ------------------------------------------------------------------------
    // Result register
    // ------------------------------------------------------------------------

    // Tile and parity are taken as the window closes, because the pending
    // window replaces the current one in the same cycle.
    logic result_tag_clk;

    clock_gate result_tag_gate (
        .clk       (control_clk),
        .enable    (closing),
        .scan_en   (scan_en),
        .gated_clk (result_tag_clk)
    );

    always_ff @(posedge result_tag_clk) begin
        result_parity <= current_parity;
        result_tile   <= current_tile;
    end

    // Resolve, two cycles after the window closed
    logic result_data_clk;

    clock_gate result_data_gate (
        .clk       (control_clk),
        .enable    (close_load),
        .scan_en   (scan_en),
        .gated_clk (result_data_clk)
    );

    always_ff @(posedge result_data_clk) begin
        result_sum_i <= {sum_i[SUM_WIDTH-1:LOW_WIDTH] + HIGH_WIDTH'(carry_i), sum_i[LOW_WIDTH-1:0]};
        result_sum_q <= {sum_q[SUM_WIDTH-1:LOW_WIDTH] + HIGH_WIDTH'(carry_q), sum_q[LOW_WIDTH-1:0]};
        result_count <= count;
    end

    assign result_load = close_load;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            result_valid <= 1'b0;
        end else if (close_load) begin
            result_valid <= 1'b1;
        end else if (result_taken) begin
            result_valid <= 1'b0;
        end
    end

    // A result waits at most LANES cycles, far less than the shortest window
    result_free_at_close: assert property (@(posedge clk) disable iff (rst !== 1'b0) !closing || !result_valid);
    pending_free_at_load: assert property (@(posedge clk) disable iff (rst !== 1'b0) !load_valid || !pending_valid || start);

endmodule
