// ============================================================================
// spot_tracker_row.sv
// Elements of the spot row under construction
// ============================================================================

module spot_tracker_row
    import tof_pkg::*;
#(
    parameter  int LANES   = 32,
    localparam int INDEX   = $clog2(LANES),
    localparam int ENTRIES = 2 ** INDEX,
    localparam int GROUPS  = (LANES + 7) / 8
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              scan_en,

    // Comparison with the column of a peak, or with a sort key
    input  logic              key_load,
    input  logic [9:0]        key_value,
    input  logic [4:0]        peak_dy,
    input  logic              peak_dy_valid,
    input  logic [1:0]        window,
    output logic [LANES-1:0]  near,
    output logic [LANES-1:0]  less,
    output logic [LANES-1:0]  equal,

    // Element state
    output logic [LANES-1:0]  eligible,
    output logic [LANES-1:0]  live,
    output logic [LANES-1:0]  dropped,
    output logic              measured,

    // Control updates
    input  logic              clear,
    input  logic              match_valid,
    input  logic [INDEX-1:0]  match_index,
    input  logic              alloc_valid,
    input  logic [INDEX-1:0]  alloc_index,

    // Data write
    input  logic              write_valid,
    input  logic              write_fill,
    input  logic [INDEX-1:0]  write_index,
    input  logic              write_lane,
    input  logic [9:0]        write_x,
    input  logic [5:0]        write_delta,
    input  logic [5:0]        write_drift,
    input  logic [1:0]        write_offset,
    input  logic [3:0]        write_conf,

    // Measurements
    input  lane_result_t      result,

    // Read port
    input  logic [INDEX-1:0]  read_index,
    output logic              read_old,
    output logic              read_matched,
    output logic              read_lane,
    output logic [9:0]        read_x,
    output logic [5:0]        read_delta,
    output logic [5:0]        read_drift,
    output logic [1:0]        read_offset,
    output logic [3:0]        read_conf,
    output logic [15:0]       read_depth,
    output logic [15:0]       read_magnitude
);

    // ------------------------------------------------------------------------
    // Control bits
    // ------------------------------------------------------------------------

    logic [LANES-1:0] valid;
    logic [LANES-1:0] old;
    logic [LANES-1:0] matched;
    logic [LANES-1:0] seen;
    logic [LANES-1:0] lane;
    logic [3:0]       conf [LANES];

    // Measurement register
    logic             result_valid;
    logic [5:0]       result_lane;
    logic [15:0]      result_depth;
    logic [15:0]      result_magnitude;
    logic             result_clk;

    clock_gate result_stage_gate (
        .clk       (clk),
        .enable    (result.valid),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
        result_lane      <= result.lane;
        result_depth     <= result.depth;
        result_magnitude <= result.magnitude;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= result.valid;
        end
    end

    // The control bits change only on these events
    logic control_clk;

    clock_gate control_gate (
        .clk       (clk),
        .enable    (rst | clear | alloc_valid | write_valid | result_valid | match_valid),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

    always_ff @(posedge control_clk) begin
        for (int k = 0; k < LANES; k++) begin
            // A row may open in the cycle that clears the previous one
            if (rst) begin
                valid[k] <= 1'b0;
                seen[k]  <= 1'b0;
            end else begin
                valid[k] <= (valid[k] & ~clear)
                          | (alloc_valid & (alloc_index == INDEX'(k)))
                          | (write_valid & write_fill & (write_index == INDEX'(k)));
                seen[k]  <= (seen[k] & ~clear)
                          | (result_valid & (result_lane == 6'(k)));
            end

            if (rst) begin
                old[k]     <= 1'b0;
                matched[k] <= 1'b0;
            end else if (alloc_valid & (alloc_index == INDEX'(k))) begin
                old[k]     <= 1'b0;
                matched[k] <= 1'b0;
            end else if (write_valid & write_fill & (write_index == INDEX'(k))) begin
                old[k]     <= 1'b1;
                matched[k] <= 1'b0;
            end else if (match_valid & (match_index == INDEX'(k))) begin
                matched[k] <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Element data, results and comparators
    // ------------------------------------------------------------------------

    logic [9:0]  key       [GROUPS];
    logic [9:0]  x         [LANES];
    logic [5:0]  delta     [LANES];
    logic [5:0]  drift     [LANES];
    logic [1:0]  offset    [LANES];
    logic [15:0] depth     [LANES];
    logic [15:0] magnitude [LANES];

    // The key is registered once per group of eight elements, so that each
    // copy drives eight comparators.
    for (genvar g = 0; g < GROUPS; g++) begin : key_copy
        logic       key_clk;
        logic [9:0] stored_key;

        clock_gate key_gate (
            .clk       (clk),
            .enable    (key_load),
            .scan_en   (scan_en),
            .gated_clk (key_clk)
        );

        always_ff @(posedge key_clk) begin
            stored_key <= key_value;
        end

        assign key[g] = stored_key;
    end

    // The element gates hang behind one gate for writes and one for
    // measurements, so that the tree above them is quiet between events.
    logic write_row_clk;
    logic measure_row_clk;

    clock_gate write_row_gate (
        .clk       (clk),
        .enable    (write_valid),
        .scan_en   (scan_en),
        .gated_clk (write_row_clk)
    );

    clock_gate measure_row_gate (
        .clk       (clk),
        .enable    (result_valid),
        .scan_en   (scan_en),
        .gated_clk (measure_row_clk)
    );

    for (genvar k = 0; k < LANES; k++) begin : element
        logic        data_clk;
        logic        measure_clk;
        logic        stored_lane;
        logic [9:0]  stored_x;
        logic [5:0]  stored_delta;
        logic [5:0]  stored_drift;
        logic [1:0]  stored_offset;
        logic [3:0]  stored_conf;
        logic [15:0] stored_depth;
        logic [15:0] stored_magnitude;

        clock_gate data_gate (
            .clk       (write_row_clk),
            .enable    (write_valid & (write_index == INDEX'(k))),
            .scan_en   (scan_en),
            .gated_clk (data_clk)
        );

        always_ff @(posedge data_clk) begin
            stored_lane   <= write_lane;
            stored_x      <= write_x;
            stored_delta  <= write_delta;
            stored_drift  <= write_drift;
            stored_offset <= write_offset;
            stored_conf   <= write_conf;
        end

        clock_gate measure_gate (
            .clk       (measure_row_clk),
            .enable    (result_valid & (result_lane == 6'(k))),
            .scan_en   (scan_en),
            .gated_clk (measure_clk)
        );

        always_ff @(posedge measure_clk) begin
            stored_depth     <= result_depth;
            stored_magnitude <= result_magnitude;
        end

        assign lane[k]      = stored_lane;
        assign x[k]         = stored_x;
        assign delta[k]     = stored_delta;
        assign drift[k]     = stored_drift;
        assign offset[k]    = stored_offset;
        assign conf[k]      = stored_conf;
        assign depth[k]     = stored_depth;
        assign magnitude[k] = stored_magnitude;

        // Column difference, shared by matching and sorting
        logic signed [10:0] difference;
        logic signed [4:0]  row_difference;
        logic signed [4:0]  reach;

        assign difference     = signed'({1'b0, key[k / 8]}) - signed'({1'b0, stored_x});
        assign row_difference = signed'(peak_dy) - signed'({3'b000, stored_offset});
        assign reach          = signed'({3'b000, window});

        assign less[k]  = (difference > 11'sd0);
        assign equal[k] = (difference == 11'sd0);
        assign near[k]  = peak_dy_valid
                        & (difference <= 11'(reach)) & (difference >= -11'(reach))
                        & (row_difference <= reach) & (row_difference >= -reach);
    end

    // ------------------------------------------------------------------------
    // Row state
    // ------------------------------------------------------------------------

    // An old entry stays in the list when it has a lane and either matched or
    // keeps some confidence. New entries always stay.
    logic [LANES-1:0] kept;

    for (genvar k = 0; k < LANES; k++) begin : state
        assign kept[k]     = lane[k] & (matched[k] | (conf[k] != 4'd1));
        assign eligible[k] = valid[k] & old[k] & lane[k] & ~matched[k];
        assign live[k]     = valid[k] & (~old[k] | kept[k]);
        assign dropped[k]  = valid[k] & old[k] & ~kept[k];
    end

    assign measured = &(seen | ~(valid & old & lane));

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    // An index past the last element reads the element half a table below,
    // which keeps the multiplexer at the size of LANES inputs. No value read
    // there is used.
    logic [62:0] entry [ENTRIES];

    for (genvar k = 0; k < ENTRIES; k++) begin : read_entry
        localparam int SOURCE = (k < LANES) ? k : k - ENTRIES / 2;

        assign entry[k] = {old[SOURCE], matched[SOURCE], lane[SOURCE], x[SOURCE], delta[SOURCE],
                           drift[SOURCE], offset[SOURCE], conf[SOURCE], depth[SOURCE], magnitude[SOURCE]};
    end

    assign {read_old, read_matched, read_lane, read_x, read_delta, read_drift, read_offset, read_conf,
            read_depth, read_magnitude} = entry[read_index];

    // Every measurement lands on an old entry of the row that still waits for it
    result_expected: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !result_valid || (valid[result_lane[INDEX-1:0]] & old[result_lane[INDEX-1:0]]
                                & lane[result_lane[INDEX-1:0]] & ~seen[result_lane[INDEX-1:0]]));

endmodule
