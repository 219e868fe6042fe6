// Known outputs after reset

`timescale 1ns / 1ps

module tb_reset_known;

    localparam realtime CLK_PERIOD = 12.0;
    localparam realtime PCLK_PERIOD = 20.0;
    localparam realtime PCLK_PHASE = 4.1;
    localparam int RESET_CYCLES = 8;
    localparam int IDLE_CYCLES = 300;
    localparam int ALONE_CYCLES = 100;
    localparam int PRINTED_ERRORS = 20;
    localparam int PHASES = 6;

    // Clocks, and resets that start unknown
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n;
    logic presetn;

    // Outputs under check
    logic        s_axis_tready;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        pready;
    logic        pslverr;
    logic [63:0] m_axis_tdata;
    logic [31:0] prdata;
    logic [7:0]  scan_out;

    // Hold every other input idle in mission mode
    morwong_tnl dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (64'd0),
        .s_axis_tlast  (1'b0),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .pclk          (pclk),
        .presetn       (presetn),
        .psel          (1'b0),
        .penable       (1'b0),
        .pwrite        (1'b0),
        .paddr         (12'd0),
        .pwdata        (32'd0),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    always #(CLK_PERIOD / 2) clk = !clk;

    initial begin
        #(PCLK_PHASE);
        forever #(PCLK_PERIOD / 2) pclk = !pclk;
    end

    // Phases of the run
    string phase_name [PHASES] = '{
        "both resets low",
        "after both resets",
        "rst_n alone low",
        "after rst_n alone",
        "presetn alone low",
        "after presetn alone"
    };
    int phase = -1;
    int samples [PHASES] = '{default: 0};
    int unknown [PHASES] = '{default: 0};
    realtime first_unknown [PHASES] = '{default: -1.0};
    int errors = 0;

    task automatic note(string name, logic value, string clock);
        if (!$isunknown(value)) return;
        unknown[phase]++;
        if (first_unknown[phase] < 0) first_unknown[phase] = $realtime;
        errors++;
        if (errors <= PRINTED_ERRORS) begin
            $error("reset known: %s is %b at %0.1f ns (falling %s, %s)", name, value, $realtime, clock, phase_name[phase]);
        end
    endtask

    // Sample every control output at each falling edge of either clock
    task automatic sample(string clock);
        if (phase < 0) return;
        samples[phase]++;
        note("s_axis_tready", s_axis_tready, clock);
        note("m_axis_tvalid", m_axis_tvalid, clock);
        note("m_axis_tlast", m_axis_tlast, clock);
        note("pready", pready, clock);
        note("pslverr", pslverr, clock);
    endtask

    always @(negedge clk) sample("clk");
    always @(negedge pclk) sample("pclk");

    task automatic start(int next);
        phase = next;
        $display("reset known: %0.1f ns, %s", $realtime, phase_name[phase]);
    endtask

    initial begin
        $display("reset known: clk %0.1f ns, pclk %0.1f ns, outputs sampled at every falling clock edge from the first after the resets fall",
                 CLK_PERIOD, PCLK_PERIOD);

        // Assert both resets from the unknown start
        #1;
        rst_n = 1'b0;
        presetn = 1'b0;
        start(0);
        repeat (RESET_CYCLES) @(posedge clk);

        // Release both and idle
        @(negedge clk);
        rst_n = 1'b1;
        presetn = 1'b1;
        start(1);
        repeat (IDLE_CYCLES) @(posedge clk);

        // Reset the core alone
        @(negedge clk);
        rst_n = 1'b0;
        start(2);
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        start(3);
        repeat (ALONE_CYCLES) @(posedge clk);

        // Reset the APB alone
        @(negedge pclk);
        presetn = 1'b0;
        start(4);
        repeat (RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        start(5);
        repeat (ALONE_CYCLES) @(posedge clk);

        // Report each phase
        for (int k = 0; k < PHASES; k++) begin
            if (unknown[k] == 0) begin
                $display("reset known: %s, %0d samples, all known", phase_name[k], samples[k]);
            end else begin
                $display("reset known: %s, %0d samples, %0d unknown outputs from %0.1f ns",
                         phase_name[k], samples[k], unknown[k], first_unknown[k]);
            end
        end
        if (errors == 0) begin
            $display("RESET KNOWN PASS");
        end else begin
            $error("RESET KNOWN FAIL: %0d unknown outputs", errors);
        end
        $finish;
    end

endmodule
