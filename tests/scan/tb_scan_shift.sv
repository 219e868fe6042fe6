// Scan shift harness

`timescale 1ns / 1ps

module tb_scan_shift;

    import scan_chains::*;

    localparam realtime PERIOD = 40.0;
    localparam int SEGMENT = LONGEST + MARGIN;
    localparam int CYCLES = 3 * SEGMENT + LONGEST + MARGIN;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;
    logic        s_axis_tready;
    logic        m_axis_tvalid;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tlast;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;

    morwong_tnl dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (64'd0),
        .s_axis_tlast  (1'b0),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b0),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .pclk          (pclk),
        .presetn       (1'b1),
        .psel          (1'b0),
        .penable       (1'b0),
        .pwrite        (1'b0),
        .paddr         (12'd0),
        .pwdata        (32'd0),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Run both clocks in phase at the test period
    always #(PERIOD / 2) begin
        clk = !clk;
        pclk = !pclk;
    end

    // Stimulus of one chain
    // Zeros flush the chain, a single one walks through it, and an
    // alternating stretch follows. The one and the phase of the alternation
    // move with the chain number, so that no chain can pass on another's
    // pattern.
    function automatic bit stimulus(int chain, int cycle);
        if (cycle < SEGMENT) return 1'b0;
        if (cycle < 2 * SEGMENT) return cycle == SEGMENT + chain;
        if (cycle < 3 * SEGMENT) return 1'((cycle + chain) % 2);
        return 1'b0;
    endfunction

    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    int walked [CHAINS];
    int compared [CHAINS];

    initial begin
        bit expected;
        bit seen;
        int failed;

        $display("scan shift: %0d cycles of %0.1f ns on %0d chains", CYCLES, PERIOD, CHAINS);
        for (int k = 0; k < CHAINS; k++) begin
            mismatches[k] = 0;
            first_mismatch[k] = -1;
            walked[k] = -1;
            compared[k] = 0;
        end

        // Apply the inputs 5 ns into a cycle and sample 10 ns later, before
        // the rising edge at 20 ns
        #5;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int k = 0; k < CHAINS; k++) begin
                scan_in[k] = stimulus(k, cycle);
            end
            #10;
            for (int k = 0; k < CHAINS; k++) begin
                seen = scan_out[k] ^ INVERTED[k];
                if (cycle > SEGMENT + k && walked[k] < 0 && seen) begin
                    walked[k] = cycle - SEGMENT - k;
                end
                if (cycle >= LENGTH[k]) begin
                    expected = stimulus(k, cycle - LENGTH[k]);
                    compared[k]++;
                    if (seen != expected) begin
                        mismatches[k]++;
                        if (first_mismatch[k] < 0) first_mismatch[k] = cycle;
                    end
                end
            end
            #(PERIOD - 10);
            if (cycle % 1000 == 999) $display("scan shift: %0d cycles shifted", cycle + 1);
        end

        // Report each chain
        failed = 0;
        for (int k = 0; k < CHAINS; k++) begin
            string walk;
            walk = walked[k] < 0 ? "no one out" : $sformatf("first one out after %0d cycles", walked[k]);
            if (mismatches[k] == 0 && walked[k] == LENGTH[k]) begin
                $display("scan shift: chain %0d length %0d, %s, %0d bits compared: pass", k, LENGTH[k], walk, compared[k]);
            end else begin
                failed++;
                $display("scan shift: chain %0d length %0d, %s, %0d of %0d bits wrong from cycle %0d: FAIL",
                         k, LENGTH[k], walk, mismatches[k], compared[k], first_mismatch[k]);
            end
        end
        if (failed == 0) $display("SCAN PASS");
        else $display("SCAN FAIL");
        $finish;
    end

endmodule
