// ============================================================================
// lane_array.sv
// Pixel broadcast, footprint lanes and close arbiter
// ============================================================================

module lane_array
    import tof_pkg::*;
#(
    parameter int LANES = 32
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              scan_en,

    // Pixel stream and window loads
    input  pixel_beat_t       beat,
    input  lane_load_t        load,
    output logic [LANES-1:0]  lane_free,

    // Footprint coverage, toward the valley estimator. The beat is delayed
    // without its first flag and amplitudes, which read as zero.
    output pixel_beat_t       covered,
    output logic [1:0]        covered_hit,

    // Closed lanes, one per cycle
    output logic              close_valid,
    output logic              close_parity,
    output logic [5:0]        close_lane,
    output logic [20:0]       close_sum_i,
    output logic [20:0]       close_sum_q,
    output logic [5:0]        close_count,
    output logic [7:0]        close_tile
);

    localparam int GROUPS = (LANES + 7) / 8;

    // Beat fields that the lanes and the valley estimator use
    typedef struct packed {
        logic        valid;
        logic        parity;
        logic        last;
        logic [8:0]  y;
        logic [9:0]  x;
        logic [12:0] i0;
        logic [12:0] q0;
        logic [12:0] i1;
        logic [12:0] q1;
    } broadcast_t;

    // Beat fields that stage 1 of the lanes compares
    typedef struct packed {
        logic        valid;
        logic        parity;
        logic        last;
        logic [8:0]  y;
        logic [9:0]  x;
    } lane_beat_t;

    // Samples, which stage 2 of the lanes adds one cycle later
    typedef struct packed {
        logic [12:0] i0;
        logic [12:0] q0;
        logic [12:0] i1;
        logic [12:0] q1;
    } lane_samples_t;

    // ------------------------------------------------------------------------
    // Broadcast registers
    // ------------------------------------------------------------------------

    // Every broadcast register clocks while its input or its content is
    // valid, so that valid falls behind the last beat, and stops otherwise.
    // The input register is placed beside the combiner and the next one at
    // the centre of the lane array.
    broadcast_t input_beat;
    broadcast_t centre_beat;
    logic       input_clk;
    logic       centre_clk;

    clock_gate input_gate (
        .clk       (clk),
        .enable    (beat.valid | input_beat.valid | rst),
        .scan_en   (scan_en),
        .gated_clk (input_clk)
    );

    always_ff @(posedge input_clk) begin
        input_beat.valid  <= beat.valid;
        input_beat.parity <= beat.parity;
        input_beat.last   <= beat.last;
        input_beat.y      <= beat.y;
        input_beat.x      <= beat.x;
        input_beat.i0     <= beat.i0;
        input_beat.q0     <= beat.q0;
        input_beat.i1     <= beat.i1;
        input_beat.q1     <= beat.q1;
        if (rst) begin
            input_beat.valid <= 1'b0;
        end
    end

    clock_gate centre_gate (
        .clk       (clk),
        .enable    (input_beat.valid | centre_beat.valid | rst),
        .scan_en   (scan_en),
        .gated_clk (centre_clk)
    );

    always_ff @(posedge centre_clk) begin
        centre_beat <= input_beat;
        if (rst) begin
            centre_beat.valid <= 1'b0;
        end
    end

    // Samples wait a cycle at the centre
    lane_samples_t centre_samples;
    logic          centre_samples_clk;

    clock_gate centre_samples_gate (
        .clk       (clk),
        .enable    (centre_beat.valid),
        .scan_en   (scan_en),
        .gated_clk (centre_samples_clk)
    );

    always_ff @(posedge centre_samples_clk) begin
        centre_samples <= {centre_beat.i0, centre_beat.q0, centre_beat.i1, centre_beat.q1};
    end

    // One copy per group of eight lanes
    lane_beat_t    group_beat    [GROUPS];
    lane_samples_t group_samples [GROUPS];

    for (genvar g = 0; g < GROUPS; g++) begin : group
        lane_beat_t    copy;
        lane_samples_t samples;
        logic          group_clk;
        logic          samples_clk;

        clock_gate group_gate (
            .clk       (clk),
            .enable    (centre_beat.valid | copy.valid | rst),
            .scan_en   (scan_en),
            .gated_clk (group_clk)
        );

        always_ff @(posedge group_clk) begin
            copy.valid  <= centre_beat.valid;
            copy.parity <= centre_beat.parity;
            copy.last   <= centre_beat.last;
            copy.y      <= centre_beat.y;
            copy.x      <= centre_beat.x;
            if (rst) begin
                copy.valid <= 1'b0;
            end
        end

        clock_gate samples_gate (
            .clk       (clk),
            .enable    (copy.valid),
            .scan_en   (scan_en),
            .gated_clk (samples_clk)
        );

        always_ff @(posedge samples_clk) begin
            samples <= centre_samples;
        end

        assign group_beat[g]    = copy;
        assign group_samples[g] = samples;
    end

    // ------------------------------------------------------------------------
    // Window loads
    // ------------------------------------------------------------------------

    // Tile of the window centre, x / 40 taken as (x / 8) / 5
    logic [3:0] tile_x;
    logic [3:0] tile_y;

    assign tile_x = 4'(load.px[9:3] / 7'd5);
    assign tile_y = 4'(load.py[8:3] / 6'd5);

    lane_load_t load_stage;
    logic [7:0] load_tile;
    logic       load_clk;

    clock_gate load_gate (
        .clk       (clk),
        .enable    (load.valid | load_stage.valid | rst),
        .scan_en   (scan_en),
        .gated_clk (load_clk)
    );

    always_ff @(posedge load_clk) begin
        load_stage <= load;
        load_tile  <= {tile_y, tile_x};
        if (rst) begin
            load_stage.valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [LANES-1:0] lane_hit_0;
    logic [LANES-1:0] lane_hit_1;
    logic [LANES-1:0] result_load;
    logic [LANES-1:0] result_valid;
    logic [LANES-1:0] result_taken;
    logic [LANES-1:0] result_parity;
    logic [7:0]       result_tile  [LANES];
    logic [5:0]       result_count [LANES];
    logic [18:0]      result_sum_i [LANES];
    logic [18:0]      result_sum_q [LANES];

    for (genvar k = 0; k < LANES; k++) begin : lane
        logic [1:0] hit;

        footprint_lane footprint (
            .clk           (clk),
            .rst           (rst),
            .scan_en       (scan_en),
            .beat_valid    (group_beat[k / 8].valid),
            .beat_parity   (group_beat[k / 8].parity),
            .beat_last     (group_beat[k / 8].last),
            .beat_y        (group_beat[k / 8].y),
            .beat_x        (group_beat[k / 8].x),
            .sample_i0     (group_samples[k / 8].i0),
            .sample_q0     (group_samples[k / 8].q0),
            .sample_i1     (group_samples[k / 8].i1),
            .sample_q1     (group_samples[k / 8].q1),
            .load_valid    (load_stage.valid & (load_stage.lane == 6'(k))),
            .load_parity   (load_stage.parity),
            .load_px       (load_stage.px),
            .load_py       (load_stage.py),
            .load_tile     (load_tile),
            .free          (lane_free[k]),
            .hit           (hit),
            .result_load   (result_load[k]),
            .result_valid  (result_valid[k]),
            .result_taken  (result_taken[k]),
            .result_parity (result_parity[k]),
            .result_tile   (result_tile[k]),
            .result_count  (result_count[k]),
            .result_sum_i  (result_sum_i[k]),
            .result_sum_q  (result_sum_q[k])
        );

        assign lane_hit_0[k] = hit[0];
        assign lane_hit_1[k] = hit[1];
    end

    // ------------------------------------------------------------------------
    // Coverage for the valley estimator
    // ------------------------------------------------------------------------

    // The beat is delayed to meet the hit flags, which are registered in
    // stage 1 of the lanes, two cycles behind the centre register.
    broadcast_t delay_beat [4];
    logic       delay_clk  [3];

    assign delay_beat[0] = centre_beat;

    for (genvar d = 0; d < 3; d++) begin : delay
        broadcast_t held;

        clock_gate delay_gate (
            .clk       (clk),
            .enable    (delay_beat[d].valid | held.valid | rst),
            .scan_en   (scan_en),
            .gated_clk (delay_clk[d])
        );

        always_ff @(posedge delay_clk[d]) begin
            held <= delay_beat[d];
            if (rst) begin
                held.valid <= 1'b0;
            end
        end

        assign delay_beat[d + 1] = held;
    end

    assign covered.valid  = delay_beat[3].valid;
    assign covered.parity = delay_beat[3].parity;
    assign covered.first  = 1'b0;
    assign covered.last   = delay_beat[3].last;
    assign covered.y      = delay_beat[3].y;
    assign covered.x      = delay_beat[3].x;
    assign covered.i0     = delay_beat[3].i0;
    assign covered.q0     = delay_beat[3].q0;
    assign covered.i1     = delay_beat[3].i1;
    assign covered.q1     = delay_beat[3].q1;
    assign covered.amp0   = '0;
    assign covered.amp1   = '0;

    // Clocked with the output stage, whose last clock after a burst takes
    // the hit flags of no beat, which are zero
    always_ff @(posedge delay_clk[2]) begin
        if (rst) begin
            covered_hit <= 2'b00;
        end else begin
            covered_hit <= {|lane_hit_1, |lane_hit_0};
        end
    end

    // ------------------------------------------------------------------------
    // Close arbiter
    // ------------------------------------------------------------------------

    // Lowest waiting lane first. The grant is registered and the result
    // selected in the next cycle, while the lane's result register holds.
    // Priority is resolved within each group of eight and across groups, so
    // that its depth grows with the log of LANES.
    logic [GROUPS-1:0] group_waiting;
    logic [GROUPS-1:0] lower_group_waiting;
    logic [LANES-1:0]  lower_lane_waiting;
    logic [LANES-1:0]  grant;
    logic [LANES-1:0]  granted;

    always_comb begin
        group_waiting = '0;
        for (int k = 0; k < LANES; k++) begin
            group_waiting[k / 8] = group_waiting[k / 8] | result_valid[k];
        end
    end

    always_comb begin
        lower_group_waiting = '0;
        for (int g = 1; g < GROUPS; g++) begin
            lower_group_waiting[g] = lower_group_waiting[g - 1] | group_waiting[g - 1];
        end
    end

    always_comb begin
        lower_lane_waiting = '0;
        for (int k = 0; k < LANES; k++) begin
            if (k % 8 != 0) begin
                lower_lane_waiting[k] = lower_lane_waiting[k - 1] | result_valid[k - 1];
            end
        end
    end

    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            grant[k] = result_valid[k] & ~lower_lane_waiting[k] & ~lower_group_waiting[k / 8];
        end
    end

    assign result_taken = grant;

    // The arbiter clocks from the cycle in which a result arrives until the
    // last one has left. A result that arrives is announced by its lane a
    // cycle ahead, so the wide OR of the lanes ends at a register and not
    // at the clock gate.
    logic result_arriving;
    logic arbiter_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            result_arriving <= 1'b0;
        end else begin
            result_arriving <= |result_load;
        end
    end

    clock_gate arbiter_gate (
        .clk       (clk),
        .enable    (result_arriving | (|granted) | close_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (arbiter_clk)
    );

    always_ff @(posedge arbiter_clk) begin
        if (rst) begin
            granted <= '0;
        end else begin
            granted <= grant;
        end
    end

    // One-hot select of the granted lane
    logic        select_parity;
    logic [5:0]  select_lane;
    logic [7:0]  select_tile;
    logic [5:0]  select_count;
    logic [18:0] select_sum_i;
    logic [18:0] select_sum_q;

    always_comb begin
        select_parity = 1'b0;
        select_lane   = '0;
        select_tile   = '0;
        select_count  = '0;
        select_sum_i  = '0;
        select_sum_q  = '0;
        for (int k = 0; k < LANES; k++) begin
            select_parity = select_parity | (result_parity[k] & granted[k]);
            select_lane   = select_lane | (6'(k) & {6{granted[k]}});
            select_tile   = select_tile | (result_tile[k] & {8{granted[k]}});
            select_count  = select_count | (result_count[k] & {6{granted[k]}});
            select_sum_i  = select_sum_i | (result_sum_i[k] & {19{granted[k]}});
            select_sum_q  = select_sum_q | (result_sum_q[k] & {19{granted[k]}});
        end
    end

    logic close_clk;

    clock_gate close_gate (
        .clk       (clk),
        .enable    (|granted),
        .scan_en   (scan_en),
        .gated_clk (close_clk)
    );

    always_ff @(posedge close_clk) begin
        close_parity <= select_parity;
        close_lane   <= select_lane;
        close_tile   <= select_tile;
        close_count  <= select_count;
        close_sum_i  <= 21'(signed'(select_sum_i));
        close_sum_q  <= 21'(signed'(select_sum_q));
    end

    always_ff @(posedge arbiter_clk) begin
        if (rst) begin
            close_valid <= 1'b0;
        end else begin
            close_valid <= |granted;
        end
    end

    // Loads only into an existing lane with a free pending slot
    logic [63:0] free_by_number;

    assign free_by_number = 64'(lane_free);

    load_into_free_lane: assert property (@(posedge clk) disable iff (rst !== 1'b0) !load.valid || free_by_number[load.lane]);

endmodule
