// ============================================================================
// dense_output_tb.sv
// Unit bench of the dense output port
// ============================================================================

`timescale 1ns / 1ps

module dense_output_tb;

    localparam int BEATS = 20000;

    logic        clk = 1'b0;
    logic        rst;
    logic        beat_valid;
    logic [63:0] beat_data;
    logic        beat_last;
    logic        beat_first;
    logic        beat_ready;
    logic [63:0] m_dense_tdata;
    logic        m_dense_tvalid;
    logic        m_dense_tready;
    logic        m_dense_tlast;
    logic        m_dense_tuser;

    always #0.5 clk = ~clk;

    dense_output dut (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .beat_last      (beat_last),
        .beat_first     (beat_first),
        .beat_ready     (beat_ready),
        .m_dense_tdata  (m_dense_tdata),
        .m_dense_tvalid (m_dense_tvalid),
        .m_dense_tready (m_dense_tready),
        .m_dense_tlast  (m_dense_tlast),
        .m_dense_tuser  (m_dense_tuser)
    );

    // Beat n carries n in every field, so order, loss and doubles all show
    function automatic logic [65:0] beat_of(input int n);
        return {n[0], n[1], {4{n[15:0]}}};
    endfunction

    // ------------------------------------------------------------------------
    // Source and sink
    // ------------------------------------------------------------------------

    // Phases: both sides free, a slow source, a slow sink, and a sink that
    // stops for long stretches
    int sent;
    int received;
    int cycle;
    int phase;
    int errors;
    int full_rate_cycles;
    logic [65:0] held_beat;
    logic        held_valid;
    logic        beat_ready_taken;

    initial begin
        rst            = 1'b1;
        beat_valid     = 1'b0;
        beat_data      = '0;
        beat_last      = 1'b0;
        beat_first     = 1'b0;
        m_dense_tready = 1'b1;
        sent           = 0;
        received       = 0;
        cycle          = 0;
        errors         = 0;
        held_valid     = 1'b0;
        beat_ready_taken = 1'b0;
        full_rate_cycles = 0;
        repeat (4) @(negedge clk);
        if (m_dense_tvalid !== 1'b0) begin
            $error("tvalid high in reset");
        end
        rst = 1'b0;
    end

    always @(negedge clk) begin
        cycle <= cycle + 1;
        phase = (received * 4) / BEATS;
        if (!rst) begin
            // The source keeps a beat until it is taken
            if (!beat_valid || beat_ready_taken) begin
                if (sent < BEATS && (phase != 1 || ($urandom % 3) == 0)) begin
                    beat_valid = 1'b1;
                    {beat_first, beat_last, beat_data} = beat_of(sent);
                    sent = sent + 1;
                end else begin
                    beat_valid = 1'b0;
                end
            end
            case (phase)
                0, 1:    m_dense_tready = 1'b1;
                2:       m_dense_tready = ($urandom % 3) == 0;
                default: m_dense_tready = (cycle % 200) < 50;
            endcase
        end
    end

    always @(posedge clk) begin
        beat_ready_taken <= beat_valid & beat_ready;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst) begin
            // A beat offered and not taken stays as it was
            if (held_valid && (!m_dense_tvalid || {m_dense_tuser, m_dense_tlast, m_dense_tdata} !== held_beat)) begin
                $error("beat changed before it was taken");
                errors = errors + 1;
            end
            held_valid = m_dense_tvalid & ~m_dense_tready;
            held_beat  = {m_dense_tuser, m_dense_tlast, m_dense_tdata};

            if (m_dense_tvalid && m_dense_tready) begin
                if ({m_dense_tuser, m_dense_tlast, m_dense_tdata} !== beat_of(received)) begin
                    $error("beat %0d: got %h", received, m_dense_tdata);
                    errors = errors + 1;
                end
                received = received + 1;
            end
            if (phase == 0 && beat_valid) begin
                full_rate_cycles = full_rate_cycles + (beat_ready ? 0 : 1);
            end
        end
    end

    initial begin
        wait (!rst);
        while (received < BEATS && cycle < 40 * BEATS) begin
            @(posedge clk);
        end
        if (received != BEATS) begin
            $error("%0d of %0d beats received", received, BEATS);
            errors = errors + 1;
        end
        if (full_rate_cycles != 0) begin
            $error("beat_ready fell %0d times with the sink always ready", full_rate_cycles);
            errors = errors + 1;
        end
        $display("cycles %0d, beats %0d", cycle, received);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
