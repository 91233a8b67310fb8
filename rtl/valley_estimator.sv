// ============================================================================
// valley_estimator.sv
// Tile valley means and their subtraction at close
// ============================================================================

module valley_estimator
    import tof_pkg::*;
(
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // Beats with their footprint hits
    input  pixel_beat_t covered,
    input  logic [1:0]  covered_hit,
    input  frame_cfg_t  cfg_even,
    input  frame_cfg_t  cfg_odd,

    // Closed lanes
    input  logic        close_valid,
    input  logic        close_parity,
    input  logic [5:0]  close_lane,
    input  logic [20:0] close_sum_i,
    input  logic [20:0] close_sum_q,
    input  logic [5:0]  close_count,
    input  logic [7:0]  close_tile,

    // Lane sums less the valley of the previous frame
    output logic        corrected_valid,
    output logic        corrected_parity,
    output logic [5:0]  corrected_lane,
    output logic [20:0] corrected_i,
    output logic [20:0] corrected_q,

    // Band writes pending, per frame parity
    output logic [1:0]  busy
);

    localparam int TILE  = 40;
    localparam int TILES = 16;
    localparam int STEPS = 12;

    // Sums of one tile: 1,600 samples of at most 4,095 need 24 bits
    typedef struct packed {
        logic signed [23:0] i;
        logic signed [23:0] q;
        logic        [10:0] n;
    } tile_sum_t;

    // Tile of a position, 40 pixels a tile
    function automatic logic [3:0] tile_of(input logic [9:0] position);
        logic [3:0] tile;
        tile = '0;
        for (int k = 1; k < TILES; k++) begin
            if (position >= 10'(TILE * k)) begin
                tile = 4'(k);
            end
        end
        return tile;
    endfunction

    // Position at a given offset inside its tile
    function automatic logic at_offset(input logic [9:0] position, input int offset);
        logic found;
        found = 1'b0;
        for (int k = 0; k < TILES; k++) begin
            found = found | (position == 10'(TILE * k + offset));
        end
        return found;
    endfunction

    // ------------------------------------------------------------------------
    // Stage 1: free samples and tile position
    // ------------------------------------------------------------------------

    logic [3:0]         tile_x;
    logic [3:0]         tile_y;
    logic [8:0]         height;
    logic signed [12:0] free_i [2];
    logic signed [12:0] free_q [2];

    assign tile_x   = tile_of(covered.x);
    assign tile_y   = tile_of({1'b0, covered.y});
    assign height   = covered.parity ? cfg_odd.height : cfg_even.height;

    // Samples inside a footprint are isolated to zero
    assign free_i[0] = covered_hit[0] ? 13'sd0 : covered.i0;
    assign free_q[0] = covered_hit[0] ? 13'sd0 : covered.q0;
    assign free_i[1] = covered_hit[1] ? 13'sd0 : covered.i1;
    assign free_q[1] = covered_hit[1] ? 13'sd0 : covered.q1;

    logic               free_valid;
    logic               free_parity;
    logic               free_final;
    logic signed [12:0] free_sample_i [2];
    logic signed [12:0] free_sample_q [2];
    logic [1:0]         free_count;
    logic               tile_start;
    logic               tile_end;
    logic               band_start;
    logic               band_end;
    logic [7:0]         free_tile;
    logic               free_clk;

    clock_gate free_gate (
        .clk       (clk),
        .enable    (covered.valid),
        .scan_en   (scan_en),
        .gated_clk (free_clk)
    );

    always_ff @(posedge free_clk) begin
        free_parity   <= covered.parity;
        free_final    <= covered.last;
        free_sample_i <= free_i;
        free_sample_q <= free_q;
        free_count    <= {&(~covered_hit), ^covered_hit};
        tile_start    <= at_offset(covered.x, 0);
        tile_end      <= at_offset(covered.x, TILE - 2);
        band_start    <= at_offset({1'b0, covered.y}, 0);
        band_end      <= at_offset({1'b0, covered.y}, TILE - 1) | (covered.y == height - 9'd1);
        free_tile     <= {tile_y, tile_x};
    end

    // ------------------------------------------------------------------------
    // Stage 2: tile sums
    // ------------------------------------------------------------------------

    // The sixteen tiles of a band are visited in order in every row, so the
    // sums of the other fifteen wait in a ring that turns once per tile. The
    // first row of a band starts every tile from zero, which leaves the ring
    // without a reset.
    tile_sum_t current;
    tile_sum_t base;
    tile_sum_t total;
    tile_sum_t ring [TILES - 1];
    logic      current_clk;
    logic      ring_clk;

    assign base  = (tile_start & band_start) ? '0 : current;
    assign total = '{
        i: base.i + 24'(free_sample_i[0]) + 24'(free_sample_i[1]),
        q: base.q + 24'(free_sample_q[0]) + 24'(free_sample_q[1]),
        n: base.n + 11'(free_count)
    };

    clock_gate current_gate (
        .clk       (clk),
        .enable    (free_valid),
        .scan_en   (scan_en),
        .gated_clk (current_clk)
    );

    always_ff @(posedge current_clk) begin
        current <= tile_end ? ring[0] : total;
    end

    clock_gate ring_gate (
        .clk       (clk),
        .enable    (free_valid & tile_end),
        .scan_en   (scan_en),
        .gated_clk (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
        for (int k = 0; k < TILES - 2; k++) begin
            ring[k] <= ring[k + 1];
        end
        ring[TILES - 2] <= total;
    end

    // A tile whose band is complete waits here for the divider
    logic       emit;
    logic       finished_valid;
    tile_sum_t  finished;
    logic [7:0] finished_tile;
    logic       finished_parity;
    logic       finished_final;
    logic       finished_clk;

    assign emit = free_valid & tile_end & band_end;

    clock_gate finished_gate (
        .clk       (clk),
        .enable    (emit),
        .scan_en   (scan_en),
        .gated_clk (finished_clk)
    );

    always_ff @(posedge finished_clk) begin
        finished        <= total;
        finished_tile   <= free_tile;
        finished_parity <= free_parity;
        finished_final  <= free_final;
    end

    // ------------------------------------------------------------------------
    // Stage 3: rounded means by a serial divider
    // ------------------------------------------------------------------------

    // mean = sign(s) * floor((|s| + floor(c / 2)) / c). The numerator is below
    // 4,096 c, below 2^23, so twelve restoring steps give the quotient, and the
    // remainder fits eleven bits. I and Q share the divisor and the step count.
    logic        divide_busy;
    logic        divide_start;
    logic        divide_done;
    logic        divide_take;
    logic [3:0]  divide_step;
    logic [22:0] work_i;
    logic [22:0] work_q;
    logic [10:0] divisor;
    logic        negative_i;
    logic        negative_q;
    logic        empty;
    logic [7:0]  divide_tile;
    logic        divide_parity;
    logic        divide_final;
    logic        divide_clk;

    function automatic logic [22:0] numerator(input logic signed [23:0] total_value, input logic [10:0] count);
        logic [22:0] folded;
        folded = total_value[22:0] ^ {23{total_value[23]}};
        return folded + 23'(count >> 1) + 23'(total_value[23]);
    endfunction

    function automatic logic [22:0] divide_step_of(input logic [22:0] work, input logic [10:0] divisor_value);
        logic [11:0] partial;
        logic        fits;
        logic [10:0] reduced;
        partial = work[22:11];
        fits    = (partial >= {1'b0, divisor_value});
        reduced = 11'(partial - {1'b0, divisor_value});
        return {fits ? reduced : partial[10:0], work[10:0], fits};
    endfunction

    assign divide_done  = (divide_step == 4'(STEPS));
    assign divide_start = finished_valid & ~divide_busy;

    clock_gate divide_gate (
        .clk       (clk),
        .enable    (divide_start | (divide_busy & ~divide_done)),
        .scan_en   (scan_en),
        .gated_clk (divide_clk)
    );

    always_ff @(posedge divide_clk) begin
        if (divide_start) begin
            work_i        <= numerator(finished.i, finished.n);
            work_q        <= numerator(finished.q, finished.n);
            divisor       <= finished.n;
            negative_i    <= finished.i[23];
            negative_q    <= finished.q[23];
            empty         <= (finished.n == '0);
            divide_tile   <= finished_tile;
            divide_parity <= finished_parity;
            divide_final  <= finished_final;
            divide_step   <= '0;
        end else begin
            work_i      <= divide_step_of(work_i, divisor);
            work_q      <= divide_step_of(work_q, divisor);
            divide_step <= divide_step + 4'd1;
        end
    end

    logic signed [12:0] mean_i;
    logic signed [12:0] mean_q;

    assign mean_i = empty ? 13'sd0 : negative_i ? -signed'({1'b0, work_i[11:0]}) : signed'({1'b0, work_i[11:0]});
    assign mean_q = empty ? 13'sd0 : negative_q ? -signed'({1'b0, work_q[11:0]}) : signed'({1'b0, work_q[11:0]});

    // ------------------------------------------------------------------------
    // Stage 4: read-modify-write of the valley word
    // ------------------------------------------------------------------------

    // A frame writes the half of its parity and keeps the other, which the
    // lanes of the following frame still read. Closes own the port, so the
    // read and the write each wait for a cycle without a close.
    typedef enum logic [1:0] {
        MERGE_READ,
        MERGE_CAPTURE,
        MERGE_WRITE
    } merge_phase_t;

    logic               merge_pending;
    merge_phase_t       merge_phase;
    logic [7:0]         merge_tile;
    logic               merge_parity;
    logic               merge_final;
    logic signed [12:0] merge_i;
    logic signed [12:0] merge_q;
    logic [25:0]        merge_other;
    logic               merge_clk;
    logic               merge_other_clk;
    logic               control_clk;

    logic               memory_read;
    logic               memory_write;
    logic               memory_enable;
    logic               memory_clk;
    logic [7:0]         memory_address;
    logic [63:0]        memory_write_data;
    logic [63:0]        memory_read_data;

    assign divide_take   = divide_busy & divide_done & ~merge_pending;
    assign memory_read   = close_valid | (merge_pending & (merge_phase == MERGE_READ));
    assign memory_write  = ~close_valid & merge_pending & (merge_phase == MERGE_WRITE);
    assign memory_enable = memory_read | memory_write;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            finished_valid <= 1'b0;
            divide_busy    <= 1'b0;
            merge_pending  <= 1'b0;
            merge_phase    <= MERGE_READ;
        end else begin
            finished_valid <= emit | (finished_valid & ~divide_start);
            divide_busy    <= divide_start | (divide_busy & ~divide_take);
            if (divide_take) begin
                merge_pending <= 1'b1;
                merge_phase   <= MERGE_READ;
            end else if (merge_pending) begin
                case (merge_phase)
                    MERGE_READ: begin
                        if (~close_valid) begin
                            merge_phase <= MERGE_CAPTURE;
                        end
                    end
                    MERGE_CAPTURE: begin
                        merge_phase <= MERGE_WRITE;
                    end
                    default: begin
                        if (memory_write) begin
                            merge_pending <= 1'b0;
                        end
                    end
                endcase
            end
        end
    end

    clock_gate merge_gate (
        .clk       (clk),
        .enable    (divide_take),
        .scan_en   (scan_en),
        .gated_clk (merge_clk)
    );

    always_ff @(posedge merge_clk) begin
        merge_tile   <= divide_tile;
        merge_parity <= divide_parity;
        merge_final  <= divide_final;
        merge_i      <= mean_i;
        merge_q      <= mean_q;
    end

    clock_gate merge_other_gate (
        .clk       (clk),
        .enable    (merge_pending & (merge_phase == MERGE_CAPTURE)),
        .scan_en   (scan_en),
        .gated_clk (merge_other_clk)
    );

    always_ff @(posedge merge_other_clk) begin
        merge_other <= merge_parity ? memory_read_data[25:0] : memory_read_data[57:32];
    end

    assign memory_address    = close_valid ? close_tile : merge_tile;
    assign memory_write_data = merge_parity ? {6'd0, merge_q, merge_i, 6'd0, merge_other}
                                            : {6'd0, merge_other, 6'd0, merge_q, merge_i};

    clock_gate memory_gate (
        .clk       (clk),
        .enable    (memory_enable),
        .scan_en   (scan_en),
        .gated_clk (memory_clk)
    );

    sram_256x64 valley_memory (
        .clk        (memory_clk),
        .scan_en    (scan_en),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (memory_write_data),
        .read_data  (memory_read_data)
    );

    // ------------------------------------------------------------------------
    // Bands written, and work pending per parity
    // ------------------------------------------------------------------------

    // Bands are written in order, so the count of a parity is the band of
    // its last complete write plus one. It is not cleared at a frame start,
    // because the previous frame's lanes may still read it.
    logic [3:0] bands_written [2];

    always_ff @(posedge control_clk) begin
        if (rst) begin
            bands_written[0] <= '0;
            bands_written[1] <= '0;
            busy             <= '0;
        end else begin
            if (memory_write & (merge_tile[3:0] == 4'(TILES - 1))) begin
                bands_written[merge_parity] <= merge_tile[7:4] + 4'd1;
            end
            for (int p = 0; p < 2; p++) begin
                busy[p] <= (covered.valid & (covered.parity == 1'(p)))
                         | (busy[p] & ~(memory_write & merge_final & (merge_parity == 1'(p))));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Close: lookup and subtraction
    // ------------------------------------------------------------------------

    // Stage A reads the tile word, stage B takes the previous frame's half,
    // stage C multiplies by the sample count, stage D subtracts.
    logic               lookup_valid;
    logic               lookup_parity;
    logic [5:0]         lookup_lane;
    logic signed [20:0] lookup_sum_i;
    logic signed [20:0] lookup_sum_q;
    logic [5:0]         lookup_count;
    logic               lookup_written;
    logic               lookup_clk;

    clock_gate lookup_gate (
        .clk       (clk),
        .enable    (close_valid),
        .scan_en   (scan_en),
        .gated_clk (lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
        lookup_parity  <= close_parity;
        lookup_lane    <= close_lane;
        lookup_sum_i   <= close_sum_i;
        lookup_sum_q   <= close_sum_q;
        lookup_count   <= close_count;
        lookup_written <= (close_tile[7:4] < bands_written[~close_parity]);
    end

    logic               mean_valid;
    logic               mean_parity;
    logic [5:0]         mean_lane;
    logic signed [20:0] mean_sum_i;
    logic signed [20:0] mean_sum_q;
    logic [5:0]         mean_count;
    logic signed [12:0] previous_i;
    logic signed [12:0] previous_q;
    logic               mean_clk;

    clock_gate mean_gate (
        .clk       (clk),
        .enable    (lookup_valid),
        .scan_en   (scan_en),
        .gated_clk (mean_clk)
    );

    // A lane of an even frame reads the odd half, and the other way round
    always_ff @(posedge mean_clk) begin
        mean_parity <= lookup_parity;
        mean_lane   <= lookup_lane;
        mean_sum_i  <= lookup_sum_i;
        mean_sum_q  <= lookup_sum_q;
        mean_count  <= lookup_count;
        if (~lookup_written) begin
            previous_i <= '0;
            previous_q <= '0;
        end else if (lookup_parity) begin
            previous_i <= memory_read_data[12:0];
            previous_q <= memory_read_data[25:13];
        end else begin
            previous_i <= memory_read_data[44:32];
            previous_q <= memory_read_data[57:45];
        end
    end

    logic               product_valid;
    logic               product_parity;
    logic [5:0]         product_lane;
    logic signed [20:0] product_sum_i;
    logic signed [20:0] product_sum_q;
    logic signed [19:0] product_i;
    logic signed [19:0] product_q;
    logic               product_clk;

    clock_gate product_gate (
        .clk       (clk),
        .enable    (mean_valid),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_parity <= mean_parity;
        product_lane   <= mean_lane;
        product_sum_i  <= mean_sum_i;
        product_sum_q  <= mean_sum_q;
        product_i      <= 20'(signed'({1'b0, mean_count})) * 20'(previous_i);
        product_q      <= 20'(signed'({1'b0, mean_count})) * 20'(previous_q);
    end

    logic corrected_clk;

    clock_gate corrected_gate (
        .clk       (clk),
        .enable    (product_valid),
        .scan_en   (scan_en),
        .gated_clk (corrected_clk)
    );

    always_ff @(posedge corrected_clk) begin
        corrected_parity <= product_parity;
        corrected_lane   <= product_lane;
        corrected_i      <= product_sum_i - 21'(product_i);
        corrected_q      <= product_sum_q - 21'(product_q);
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            free_valid      <= 1'b0;
            lookup_valid    <= 1'b0;
            mean_valid      <= 1'b0;
            product_valid   <= 1'b0;
            corrected_valid <= 1'b0;
        end else begin
            free_valid      <= covered.valid;
            lookup_valid    <= close_valid;
            mean_valid      <= lookup_valid;
            product_valid   <= mean_valid;
            corrected_valid <= product_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Control clock
    // ------------------------------------------------------------------------

    // Valid bits, divider and merge flags and the band counts clock only
    // while a beat, a close or a tile is in flight
    clock_gate control_gate (
        .clk       (clk),
        .enable    (rst | covered.valid | free_valid | finished_valid | divide_busy | merge_pending
                    | close_valid | lookup_valid | mean_valid | product_valid | corrected_valid),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // A band emits a tile every 20 beats and the divider takes 14 cycles, so
    // a waiting tile is taken before the next arrives unless closes hold the
    // port for longer than the lanes can ask
    finished_kept: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(emit && finished_valid && !divide_start));

endmodule
