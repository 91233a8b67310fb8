// ============================================================================
// spot_output_tb.sv
// Unit bench of the spot record FIFO
// ============================================================================

`timescale 1ns / 1ps

module spot_output_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #0.46875 clk = ~clk;

    logic        record_valid;
    logic [63:0] record_data;
    logic        record_last;
    logic        record_ready;
    logic [63:0] m_spot_tdata;
    logic        m_spot_tvalid;
    logic        m_spot_tready;
    logic        m_spot_tlast;

    spot_output dut (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .record_valid  (record_valid),
        .record_data   (record_data),
        .record_last   (record_last),
        .record_ready  (record_ready),
        .m_spot_tdata  (m_spot_tdata),
        .m_spot_tvalid (m_spot_tvalid),
        .m_spot_tready (m_spot_tready),
        .m_spot_tlast  (m_spot_tlast)
    );

    // ------------------------------------------------------------------------
    // Source, sink and scoreboard
    // ------------------------------------------------------------------------

    logic [64:0] expected [$];
    int          errors;
    int          sent;
    int          received;
    int          source_rate;
    int          sink_rate;
    logic [64:0] held;
    logic        was_stalled;

    // A record is offered until taken, as the tracker does
    always @(posedge clk) begin
        if (rst) begin
            record_valid  <= 1'b0;
            m_spot_tready <= 1'b0;
            was_stalled    = 1'b0;
        end else begin
            if (record_valid && record_ready) begin
                expected.push_back({record_last, record_data});
                sent++;
            end
            if (!record_valid || record_ready) begin
                record_valid <= (($urandom % 100) < source_rate);
                record_data  <= {$urandom, $urandom};
                record_last  <= ($urandom % 8 == 0);
            end

            // The port holds its word until it is taken
            if (was_stalled && ({m_spot_tlast, m_spot_tdata} != held || !m_spot_tvalid)) begin
                errors++;
                $display("ERROR: the word changed while stalled");
            end
            was_stalled = m_spot_tvalid && !m_spot_tready;
            held        = {m_spot_tlast, m_spot_tdata};

            if (m_spot_tvalid && m_spot_tready) begin
                if ((expected.size() == 0) || (expected[0] != {m_spot_tlast, m_spot_tdata})) begin
                    errors++;
                    $display("ERROR: word %0d out of order", received);
                end else begin
                    void'(expected.pop_front());
                end
                received++;
            end
            m_spot_tready <= (($urandom % 100) < sink_rate);
        end
    end

    task automatic phase(input int source, input int sink, input int cycles);
        source_rate = source;
        sink_rate   = sink;
        repeat (cycles) @(posedge clk);
    endtask

    initial begin
        int start;
        phase(0, 0, 4);
        rst <= 1'b0;

        // Full rate in and out: one record a cycle after the first
        phase(100, 100, 10);
        start = received;
        phase(100, 100, 1000);
        if (received - start < 999) begin
            errors++;
            $display("ERROR: %0d records in 1000 cycles at full rate", received - start);
        end

        // Random pressure on both sides, then drain
        phase(70, 30, 5000);
        phase(30, 90, 5000);
        phase(95, 5, 5000);
        phase(0, 100, 100);

        if (expected.size() != 0) begin
            errors++;
            $display("ERROR: %0d records lost", expected.size());
        end
        $display("%0d records sent, %0d received", sent, received);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed: %0d errors", errors);
        end
        $finish;
    end

endmodule
