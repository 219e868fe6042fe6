// Morwong-TNL testbench

module tb_morwong_tnl;

    `include "tb_case.sv"

    // Register map
    localparam logic [11:0] ADDR_CTRL       = 12'h000;
    localparam logic [11:0] ADDR_STATUS     = 12'h004;
    localparam logic [11:0] ADDR_UCODE_ADDR = 12'h008;
    localparam logic [11:0] ADDR_UCODE_LO   = 12'h00C;
    localparam logic [11:0] ADDR_UCODE_HI   = 12'h010;
    localparam logic [11:0] ADDR_CONFIG     = 12'h014;

    localparam logic [31:0] CTRL_RUN           = 32'h1;
    localparam logic [31:0] CTRL_PARITY_INJECT = 32'h2;

    // Status bits
    localparam int STATUS_IDLE     = 0;
    localparam int STATUS_PARITY   = 1;
    localparam int STATUS_PROTOCOL = 2;
    localparam int STATUS_COLOR    = 3;

    // Limits
    localparam int  LATENCY_LIMIT     = 26;
    localparam int  BASE_CLEAR_CYCLES = 64;
    localparam int  APB_TIMEOUT       = 200;
    localparam int  BEAT_TIMEOUT      = 20000;
    localparam int  MAX_LINES         = 16384;
    localparam int  PRINTED_ERRORS    = 40;
    localparam int  SWEEP_READ_PCLKS  = 24;
    localparam real PCLK_PERIOD       = 20.0;
    localparam real PCLK_PHASE        = 7.3;
    localparam real WATCHDOG_NS       = 1.0e6;

    // Merge rate. A STATUS read begun MERGE_RATE_LIMIT cycles after beat 1
    // of the vertex that held the base must show all seven versions merged,
    // which allows two cycles for each of the 448 rows and a few cycles a merge.
    localparam int MERGE_RATE_HELD_ROWS = 56;
    localparam int MERGE_RATE_VERSIONS  = 7;
    localparam int MERGE_RATE_ROWS      = 64;
    localparam int MERGE_RATE_LIMIT     = 1000;
    localparam int MERGE_RATE_WINDOW    = 4000;

    // Output stalls in a paced position draw
    localparam int STALL_LANES    = 4;
    localparam int STALL_VERTICES = 160;
    localparam int STALL_VERTEX   = 60;
    localparam int STALL_OFFSETS  = 4;
    localparam int STALL_LENGTHS  = 8;
    localparam int STALL_CYCLES [STALL_LENGTHS] = '{1, 2, 3, 4, 5, 6, 8, 10};

    // Command beats that must never wait
    localparam logic [1:0] WATCH_NONE       = 2'd0;
    localparam logic [1:0] WATCH_PAYLOAD    = 2'd1;
    localparam logic [1:0] WATCH_EMPTY_DRAW = 2'd2;

    // Clocks and resets
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b1;
    logic presetn = 1'b1;

    // Command stream
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic [63:0] s_axis_tdata = '0;
    logic        s_axis_tlast = 1'b0;

    // Vertex stream
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b1;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tlast;

    // APB
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [11:0] paddr = '0;
    logic [31:0] pwdata = '0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;

    // Test port
    logic       test_mode = 1'b0;
    logic [7:0] scan_out;

    morwong_tnl dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tlast  (s_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .pclk          (pclk),
        .presetn       (presetn),
        .psel          (psel),
        .penable       (penable),
        .pwrite        (pwrite),
        .paddr         (paddr),
        .pwdata        (pwdata),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .scan_en       (1'b0),
        .test_mode     (test_mode),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    // Run settings
    string test_name = "";
    string case_root = "tests/cases";
    real   clk_period = 12.0;
    int    seed = 1;
    int    lanes = 0;
    int    revision = 0;
    int    printed_errors = PRINTED_ERRORS;

    // Verdict
    int errors = 0;
    bit concluded = 0;

    // Microcode image
    logic [63:0] ucode [256];

    // File loading buffers
    logic [67:0] line_buffer [MAX_LINES];
    logic [31:0] meta_buffer [8];

    // Command driver state
    bit command_starts_vertex = 0;
    logic [1:0] command_watch = WATCH_NONE;
    bit command_waited = 0;
    int source_gap_percent = 0;
    int vertex_pace_cycles = 0;
    bit abort_streams = 0;

    // Vertex sink state
    int sink_gap_percent = 0;
    int sink_hold_cycles = 0;

    // Monitor records
    longint cycle = 0;
    logic [64:0] expected_queue [$];
    longint first_beat_cycles [$];
    longint vertex_in_cycles [$];
    int latencies [$];
    longint vertex_out_cycles [$];
    longint vertex_shown_cycles [$];
    longint last_stall_cycle = -1;
    int output_beats = 0;
    int output_vertices = 0;
    int vertices_since_reset = 0;
    int accepted_vertices = 0;
    int valid_cycles = 0;
    bit output_presented = 0;
    bit saturated_seen = 0;
    int core_release_cycles = 0;
    bit stalled_before = 0;
    realtime rst_n_fell = 0.0;
    realtime presetn_fell = 0.0;
    logic [64:0] stalled_beat = '0;
    int watch_wait_cycles [4] = '{0, 0, 0, 0};
    int watch_waited_beats [4] = '{0, 0, 0, 0};

    // Status accumulation
    bit parity_allowed = 0;
    bit protocol_allowed = 0;
    bit parity_seen = 0;
    bit protocol_seen = 0;
    bit color_allowed = 0;
    bit color_seen = 0;

    // APB driver state
    bit apb_reset_seen = 0;
    realtime apb_setup_time = 0.0;
    longint apb_setup_cycle = 0;

    // Clock control: a stopped clock rests low and gives only the pulses asked for
    bit clk_free = 1;
    bit pclk_free = 1;
    int clk_pulses = 0;

    // Clock generation
    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 12.0;
        forever begin
            #(clk_period / 2.0);
            if (clk) begin
                clk = 1'b0;
            end else if (clk_free || clk_pulses > 0) begin
                clk = 1'b1;
                if (!clk_free) clk_pulses--;
            end
        end
    end

    // Start pclk at an odd phase to clk
    initial begin
        #(PCLK_PHASE);
        forever begin
            if (pclk || pclk_free) pclk = ~pclk;
            #(PCLK_PERIOD / 2.0);
        end
    end

    // Reporting tasks
    function automatic void say(string message);
        $display("%12.1f ns  %s", $realtime, message);
    endfunction

    function automatic void fail(string message);
        errors++;
        if (errors <= printed_errors) $display("%12.1f ns  ERROR %s", $realtime, message);
        if (errors == printed_errors) $display("%12.1f ns  further errors are counted, not printed", $realtime);
    endfunction

    task automatic conclude();
        if (concluded) return;
        concluded = 1;
        if (errors == 0) begin
            say($sformatf("test %s: no errors", test_name));
            $display("BENCH PASS");
        end else begin
            say($sformatf("test %s: %0d errors", test_name, errors));
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // Stop the run, and the process that failed with it
    task automatic fatal(string message);
        fail(message);
        conclude();
        wait (1'b0);
    endtask

    // Stop a run that hangs
    initial begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, WATCHDOG_NS));
        conclude();
    end

    // Command and vertex stream monitor
    always @(posedge clk) begin
        cycle <= cycle + 1;

        // Record accepted command beats
        if (s_axis_tvalid && s_axis_tready) begin
            if (!rst_n || core_release_cycles < BASE_CLEAR_CYCLES) begin
                fail($sformatf("command beat accepted %0d cycles after rst_n was released, inside the reset or base clear", core_release_cycles));
            end
            if (command_starts_vertex) begin
                first_beat_cycles.push_back(cycle);
                vertex_in_cycles.push_back(cycle);
                accepted_vertices++;
            end
        end

        // Count the cycles and beats of watched beats that wait
        if (s_axis_tvalid && !s_axis_tready && command_watch != WATCH_NONE) begin
            watch_wait_cycles[command_watch]++;
            if (!command_waited) watch_waited_beats[command_watch]++;
            command_waited = 1;
        end

        // Hold both ports closed in core reset, from the edge after rst_n falls
        if (!rst_n) begin
            if (s_axis_tready && $realtime > rst_n_fell) fail("s_axis_tready is high while rst_n is low");
            if (m_axis_tvalid && $realtime > rst_n_fell) fail("m_axis_tvalid is high while rst_n is low");
            core_release_cycles = 0;
            output_presented = 0;
        end else if (core_release_cycles < 1000000) begin
            core_release_cycles++;
        end

        // Check the vertex stream against the expected beats
        if (rst_n && m_axis_tvalid) begin
            valid_cycles++;

            // Take a vertex's latency when its last beat first shows, counting to the
            // edge before this one, which loaded that beat into the output register
            if (!output_presented && output_beats % 2 == 1 && first_beat_cycles.size() > 0) begin
                latencies.push_back(int'(cycle - 1 - first_beat_cycles.pop_front()));
            end
            if (!output_presented && output_beats % 2 == 0) vertex_shown_cycles.push_back(cycle);
            output_presented = 1;
            if (m_axis_tready) begin
                if (expected_queue.size() == 0) begin
                    fail($sformatf("unexpected output beat %0d: tlast %0d data %016h", output_beats, m_axis_tlast, m_axis_tdata));
                end else begin
                    logic [64:0] wanted;
                    wanted = expected_queue.pop_front();
                    if ({m_axis_tlast, m_axis_tdata} !== wanted) begin
                        fail($sformatf("output beat %0d: tlast %0d data %016h, expected tlast %0d data %016h",
                                       output_beats, m_axis_tlast, m_axis_tdata, wanted[64], wanted[63:0]));
                    end
                end
                if (output_beats % 2 == 1) begin
                    output_vertices++;
                    vertices_since_reset++;
                    vertex_out_cycles.push_back(cycle);
                    for (int i = 4; i < 8; i++) begin
                        if (m_axis_tdata[8*i +: 8] == 8'hFF) saturated_seen = 1;
                    end
                end
                output_beats++;
                output_presented = 0;
            end
        end

        // Note the last cycle with m_axis_tready low
        if (rst_n && !m_axis_tready) last_stall_cycle = cycle;

        // Keep a stalled beat stable until taken
        if (rst_n && stalled_before) begin
            if (!m_axis_tvalid) begin
                fail("m_axis_tvalid fell before the beat was taken");
            end else if ({m_axis_tlast, m_axis_tdata} !== stalled_beat) begin
                fail($sformatf("m_axis beat changed while stalled: %016h became %016h", stalled_beat[63:0], m_axis_tdata));
            end
        end
        stalled_before = rst_n && m_axis_tvalid && !m_axis_tready;
        stalled_beat = {m_axis_tlast, m_axis_tdata};
    end

    // Hold the APB port closed in APB reset
    always @(posedge pclk) begin
        if (!presetn && $realtime > presetn_fell && psel && penable && pready) fail("APB transfer completed while presetn is low");
    end

    // Note when each reset falls
    always @(negedge presetn) begin
        apb_reset_seen = 1;
        presetn_fell = $realtime;
    end

    always @(negedge rst_n) rst_n_fell = $realtime;

    // Note the time before a reset falls, so that a monitor that runs after
    // it at the same edge does not judge that edge
    function automatic void drop_rst_n();
        rst_n_fell = $realtime;
        rst_n = 1'b0;
    endfunction

    function automatic void drop_presetn();
        presetn_fell = $realtime;
        presetn = 1'b0;
    endfunction

    // Note when clk last rose, for the phase of pclk to it
    realtime clk_rose = 0.0;
    realtime pclk_phase = -1.0;

    always @(posedge clk) clk_rose = $realtime;

    // Drive m_axis_tready on the falling edge
    always @(negedge clk) begin
        if (sink_hold_cycles > 0) begin
            m_axis_tready = 1'b0;
            sink_hold_cycles = sink_hold_cycles - 1;
        end else if (sink_gap_percent > 0) begin
            m_axis_tready = ($urandom_range(99) >= sink_gap_percent);
        end else begin
            m_axis_tready = 1'b1;
        end
    end

    // APB requests, served one at a time
    bit          apb_request_write = 0;
    logic [11:0] apb_request_address = '0;
    logic [31:0] apb_request_data = '0;
    logic [31:0] apb_result_data = '0;
    bit          apb_result_error = 0;
    bit          apb_result_ended = 0;
    int          apb_requests = 0;
    int          apb_started = 0;
    int          apb_served = 0;

    // Perform each APB access, abandoned if presetn falls. Inputs change on
    // the falling edge, so that no process order at the rising edge matters.
    initial forever begin
        int waited;
        wait (apb_requests != apb_served);
        apb_result_data = '0;
        apb_result_error = 0;
        apb_result_ended = 0;
        waited = 0;
        if (pclk) @(negedge pclk);
        apb_reset_seen = 0;
        apb_setup_time = $realtime;
        apb_setup_cycle = cycle;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = apb_request_write;
        paddr = apb_request_address;
        pwdata = apb_request_write ? apb_request_data : 32'h0;
        apb_started++;
        @(negedge pclk);
        penable = 1'b1;
        forever begin
            @(posedge pclk);
            if (apb_reset_seen) break;
            if (pready) begin
                apb_result_ended = 1;
                apb_result_error = pslverr;
                apb_result_data = prdata;
                break;
            end
            waited++;
            if (waited >= APB_TIMEOUT) break;
        end
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        apb_served++;
    end

    // Start an access without waiting for it
    task automatic apb_post(bit write, logic [11:0] address, logic [31:0] data);
        apb_request_write = write;
        apb_request_address = address;
        apb_request_data = data;
        apb_requests++;
    endtask

    task automatic apb_collect(output logic [31:0] read_data, output bit error, output bit ended);
        wait (apb_served == apb_requests);
        read_data = apb_result_data;
        error = apb_result_error;
        ended = apb_result_ended;
    endtask

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit ended);
        apb_post(write, address, data);
        apb_collect(read_data, error, ended);
    endtask

    task automatic apb_write(logic [11:0] address, logic [31:0] data);
        logic [31:0] unused;
        bit error;
        bit ended;
        apb_access(1, address, data, unused, error, ended);
        if (!ended) fatal($sformatf("APB write to %03h did not end", address));
        if (error) fail($sformatf("APB write of %08h to %03h ended with pslverr", data, address));
    endtask

    task automatic apb_read(logic [11:0] address, output logic [31:0] data);
        bit error;
        bit ended;
        apb_access(0, address, 0, data, error, ended);
        if (!ended) fatal($sformatf("APB read of %03h did not end", address));
        if (error) fail($sformatf("APB read of %03h ended with pslverr", address));
    endtask

    task automatic apb_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] wanted, string what);
        logic [31:0] data;
        apb_read(address, data);
        if ((data & mask) !== (wanted & mask)) fail($sformatf("%s reads %08h, expected %08h", what, data & mask, wanted & mask));
    endtask

    task automatic apb_write_refused(logic [11:0] address, logic [31:0] data, string why);
        logic [31:0] unused;
        bit error;
        bit ended;
        apb_access(1, address, data, unused, error, ended);
        if (!ended) fatal($sformatf("APB write to %03h did not end (%s)", address, why));
        if (!error) fail($sformatf("APB write to %03h ended without pslverr (%s)", address, why));
    endtask

    task automatic apb_read_refused(logic [11:0] address, string why);
        logic [31:0] data;
        bit error;
        bit ended;
        apb_access(0, address, 0, data, error, ended);
        if (!ended) fatal($sformatf("APB read of %03h did not end (%s)", address, why));
        if (!error) fail($sformatf("APB read of %03h ended without pslverr (%s)", address, why));
        if (data !== 32'h0) fail($sformatf("refused APB read of %03h returned %08h, not 0 (%s)", address, data, why));
    endtask

    // Check a STATUS word and keep its sticky bits
    function automatic void note_status(logic [31:0] status);
        if (status[STATUS_COLOR]) begin
            color_seen = 1;
            if (revision == 0) fail("STATUS bit 3 reads 1; it is reserved in revision 0");
            else if (!color_allowed) fail("STATUS shows COLOR_SATURATION where no vertex sent had a channel above 1.0");
        end
        if (status[15:8] != 8'h00) fail($sformatf("STATUS bits 15:8 read %02h", status[15:8]));
        if (status[STATUS_PARITY]) begin
            parity_seen = 1;
            if (!parity_allowed) fail("STATUS shows PARITY_ERROR where no parity error was injected");
        end
        if (status[STATUS_PROTOCOL]) begin
            protocol_seen = 1;
            if (!protocol_allowed) fail("STATUS shows PROTOCOL_ERROR where the stream has no protocol error");
        end
    endfunction

    task automatic read_status(output logic [31:0] status);
        apb_read(ADDR_STATUS, status);
        note_status(status);
    endtask

    task automatic set_ctrl(logic [31:0] value);
        apb_write(ADDR_CTRL, value);
    endtask

    // Poll STATUS until idle with a number of live versions
    task automatic wait_status_idle(int live, string what, int tries = 40);
        logic [31:0] status;
        for (int i = 0; i < tries; i++) begin
            read_status(status);
            if (status[STATUS_IDLE] && int'(status[7:4]) == live) return;
        end
        fail($sformatf("%s: STATUS %08h never showed IDLE with %0d live versions", what, status, live));
    endtask

    // Poll STATUS until a number of delta slots is live
    task automatic wait_live_versions(int live, string what);
        logic [31:0] status;
        for (int i = 0; i < 200; i++) begin
            read_status(status);
            if (int'(status[7:4]) == live) return;
        end
        fail($sformatf("%s: LIVE_VERSIONS still reads %0d, never %0d", what, status[7:4], live));
    endtask

    task automatic check_vertex_count(string what);
        logic [31:0] status;
        read_status(status);
        if (status[31:16] != vertices_since_reset[15:0]) begin
            fail($sformatf("%s: VERTEX_COUNT is %0d, %0d vertices were sent since rst_n", what, status[31:16], vertices_since_reset));
        end
    endtask

    // Load files
    function automatic bit file_exists(string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) return 0;
        $fclose(handle);
        return 1;
    endfunction

    // Take the revision's own copy of a case file where the case has one
    function automatic string case_file(string folder, string name);
        string own;
        own = $sformatf("%s/%s.r%0d.hex", folder, name, revision);
        if (revision > 0 && file_exists(own)) return own;
        return {folder, "/", name, ".hex"};
    endfunction

    function automatic void read_lines(string path, output int count);
        foreach (line_buffer[i]) line_buffer[i] = {4'hF, 64'h0};
        $readmemh(path, line_buffer);
        count = 0;
        while (count < MAX_LINES && line_buffer[count][67:64] != 4'hF) begin
            if (line_buffer[count][67:65] != 3'b000) fail($sformatf("%s line %0d: first digit is not 0 or 1", path, count + 1));
            count++;
        end
    endfunction

    task automatic load_ucode();
        string path;
        int count;
        path = {case_root, "/ucode.hex"};
        read_lines(path, count);
        if (count != 256) fatal($sformatf("%s: read %0d instructions, expected 256", path, count));
        foreach (ucode[i]) ucode[i] = line_buffer[i][63:0];
    endtask

    task automatic load_case(string name, output tb_case loaded);
        string folder;
        string path;
        string own;
        int count;
        loaded = new(name);
        folder = {case_root, "/", name};
        own = "";

        // Read the summary
        path = case_file(folder, "meta");
        if (path != {folder, "/meta.hex"}) own = {own, " meta"};
        foreach (meta_buffer[i]) meta_buffer[i] = 32'hFFFF_FFFF;
        $readmemh(path, meta_buffer);
        for (int i = 0; i < 5; i++) begin
            if (meta_buffer[i] === 32'hFFFF_FFFF) fatal($sformatf("%s: line %0d is missing", path, i + 1));
            loaded.meta[i] = meta_buffer[i];
        end

        // Read commands, expected beats and colors
        read_lines({folder, "/cmd.hex"}, count);
        for (int i = 0; i < count; i++) loaded.commands.push_back(line_buffer[i][64:0]);
        path = case_file(folder, "expect");
        if (path != {folder, "/expect.hex"}) own = {own, " expect"};
        read_lines(path, count);
        for (int i = 0; i < count; i++) loaded.expected.push_back(line_buffer[i][64:0]);
        path = case_file(folder, "color");
        if (path != {folder, "/color.hex"}) own = {own, " color"};
        read_lines(path, count);
        if (count != loaded.meta[4]) fatal($sformatf("%s: %0d colors, meta says %0d vertices", path, count, loaded.meta[4]));
        for (int i = 0; i < count; i++) loaded.colors.push_back(line_buffer[i][63:0]);
        loaded.parse();
        color_allowed = revision > 0 && loaded.meta[3] != 0;

        // Check the case against its summary
        if (loaded.commands.size() == 0) fatal($sformatf("%s/cmd.hex holds no beats", folder));
        if (loaded.commands.size() != loaded.meta[0]) fail($sformatf("case %s: %0d command beats, meta.hex says %0d", name, loaded.commands.size(), loaded.meta[0]));
        if (loaded.expected.size() != loaded.meta[1]) fail($sformatf("case %s: %0d expected beats, meta.hex says %0d", name, loaded.expected.size(), loaded.meta[1]));
        if (loaded.vertex_first_beat.size() != loaded.meta[4]) fail($sformatf("case %s: the bench finds %0d vertices, meta.hex says %0d", name, loaded.vertex_first_beat.size(), loaded.meta[4]));
        if (loaded.expected.size() != 2 * loaded.vertex_first_beat.size()) fail($sformatf("case %s: %0d expected beats for %0d vertices", name, loaded.expected.size(), loaded.vertex_first_beat.size()));
        say($sformatf("case %s: %0d command beats, %0d packets, %0d draws, %0d vertices, revision %0d%s", name,
                      loaded.commands.size(), loaded.packet_first.size(), loaded.draw_packet.size(), loaded.vertex_first_beat.size(),
                      revision, own == "" ? "" : {", own files:", own}));
    endtask

    // Forget what the engine was expected to send
    function automatic void clear_records();
        expected_queue.delete();
        first_beat_cycles.delete();
        vertex_in_cycles.delete();
        latencies.delete();
        vertex_out_cycles.delete();
        vertex_shown_cycles.delete();
        last_stall_cycle = -1;
        output_beats = 0;
        output_vertices = 0;
        accepted_vertices = 0;
        valid_cycles = 0;
        output_presented = 0;
        saturated_seen = 0;
    endfunction

    // Expect outputs
    function automatic void expect_all(tb_case source);
        foreach (source.expected[i]) expected_queue.push_back(source.expected[i]);
    endfunction

    function automatic void expect_vertex(tb_case source, int vertex, bit last);
        expected_queue.push_back({1'b0, source.expected[2 * vertex][63:0]});
        expected_queue.push_back({last, source.expected[2 * vertex + 1][63:0]});
    endfunction

    // Command beats waiting to be presented: watch, starts_vertex, tlast, tdata
    logic [67:0] command_queue [$];
    bit command_busy = 0;
    longint vertex_presented = 0;

    // Present each queued beat until it is taken, changing inputs on the falling edge
    initial forever begin
        logic [67:0] entry;
        int waited;
        wait (command_queue.size() > 0);
        command_busy = 1;
        entry = command_queue.pop_front();
        if (clk) @(negedge clk);
        while (entry[65] && cycle < vertex_presented + vertex_pace_cycles) @(negedge clk);
        while (source_gap_percent > 0 && $urandom_range(99) < source_gap_percent) begin
            s_axis_tvalid = 1'b0;
            @(negedge clk);
        end
        s_axis_tvalid = 1'b1;
        s_axis_tdata = entry[63:0];
        s_axis_tlast = entry[64];
        command_starts_vertex = entry[65];
        command_watch = entry[67:66];
        command_waited = 0;
        if (entry[65]) vertex_presented = cycle;
        waited = 0;
        forever begin
            @(posedge clk);
            if (abort_streams || s_axis_tready) break;
            waited++;
            if (waited >= BEAT_TIMEOUT) fatal($sformatf("command beat %016h not taken in %0d cycles", entry[63:0], BEAT_TIMEOUT));
        end
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        command_starts_vertex = 1'b0;
        command_watch = WATCH_NONE;
        command_busy = 0;
    end

    // Queue a beat for the player, which sends it while the test goes on
    function automatic void present(logic [63:0] data, bit last, bit starts_vertex, logic [1:0] watch = WATCH_NONE);
        if (!abort_streams) command_queue.push_back({watch, starts_vertex, last, data});
    endfunction

    task automatic wait_sent();
        wait (command_queue.size() == 0 && !command_busy);
    endtask

    // Queue beats of a case
    function automatic void send_beats(tb_case source, int first, int last);
        for (int i = first; i <= last; i++) begin
            present(source.commands[i][63:0], source.commands[i][64], source.beat_starts_vertex[i]);
        end
    endfunction

    function automatic void send_all(tb_case source);
        send_beats(source, 0, source.commands.size() - 1);
    endfunction

    function automatic void send_packet(tb_case source, int packet);
        send_beats(source, source.packet_first[packet], source.packet_last[packet]);
    endfunction

    // Queue the STATE packets that lead up to a draw
    function automatic void send_state_before(tb_case source, int draw);
        for (int p = 0; p < source.draw_packet[draw]; p++) begin
            if (source.packet_opcode[p] == 1) send_packet(source, p);
        end
    endfunction

    // Queue part of a draw as a draw of its own, and expect its outputs
    function automatic void send_draw(tb_case source, int draw, int first, int count);
        int header;
        header = source.packet_first[source.draw_packet[draw]];
        for (int k = 0; k < count; k++) expect_vertex(source, source.draw_first_vertex[draw] + first + k, k == count - 1);
        present(source.commands[header][63:0], 1'b0, 1'b0);
        for (int k = 0; k < count; k++) begin
            int vertex;
            int beat;
            vertex = source.draw_first_vertex[draw] + first + k;
            beat = source.vertex_first_beat[vertex];
            for (int b = 0; b < source.vertex_beats[vertex]; b++) begin
                present(source.commands[beat + b][63:0], k == count - 1 && b == source.vertex_beats[vertex] - 1, b == 0);
            end
        end
    endfunction

    // Wait for the expected beats, then make sure no more come
    task automatic wait_drained(int timeout, string what);
        int waited;
        waited = 0;
        while (expected_queue.size() > 0) begin
            @(posedge clk);
            waited++;
            if (waited >= timeout) begin
                fail($sformatf("%s: %0d output beats still missing after %0d cycles", what, expected_queue.size(), timeout));
                expected_queue.delete();
                return;
            end
        end
        repeat (40) @(posedge clk);
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_output_vertices(int count, int timeout, string what);
        int waited;
        waited = 0;
        while (output_vertices < count) begin
            @(posedge clk);
            waited++;
            if (waited >= timeout) fatal($sformatf("%s: only %0d of %0d vertices out after %0d cycles", what, output_vertices, count, timeout));
        end
    endtask

    task automatic wait_accepted_vertices(int count, int timeout, string what);
        int waited;
        waited = 0;
        while (accepted_vertices < count) begin
            @(posedge clk);
            waited++;
            if (waited >= timeout) fatal($sformatf("%s: only %0d of %0d vertices accepted after %0d cycles", what, accepted_vertices, count, timeout));
        end
    endtask

    task automatic wait_command_ready(string what);
        int waited;
        waited = 0;
        while (!s_axis_tready) begin
            @(posedge clk);
            waited++;
            if (waited >= 400) fatal($sformatf("%s: s_axis_tready still low %0d cycles after rst_n", what, waited));
        end
    endtask

    // Resets
    function automatic void forget_outputs();
        clear_records();
        vertices_since_reset = 0;
        parity_seen = 0;
        protocol_seen = 0;
        color_seen = 0;
    endfunction

    task automatic core_reset(int hold_cycles, real release_delay);
        drop_rst_n();
        forget_outputs();
        repeat (hold_cycles) @(posedge clk);
        #(release_delay);
        rst_n = 1'b1;
        abort_streams = 1;
        command_queue.delete();
    endtask

    task automatic apb_reset(int hold_cycles, real release_delay);
        drop_presetn();
        repeat (hold_cycles) @(posedge pclk);
        #(release_delay);
        presetn = 1'b1;
    endtask

    // Start again from an empty state store
    task automatic fresh_core(string what);
        wait_cycles(2);
        #(1.3);
        core_reset(4, 2.9);
        wait_command_ready(what);
        wait_sent();
        abort_streams = 0;
    endtask

    // Load the microcode over APB
    task automatic load_microcode();
        say("loading microcode");
        apb_write(ADDR_UCODE_ADDR, 32'h0);
        for (int i = 0; i < 256; i++) begin
            apb_write(ADDR_UCODE_LO, ucode[i][31:0]);
            apb_write(ADDR_UCODE_HI, ucode[i][63:32]);
        end
        apb_expect(ADDR_UCODE_ADDR, 32'hFF, 32'h0, "UCODE_ADDR after 256 instructions");
    endtask

    // Finish a case: outputs, idle, counters and sticky bits
    task automatic finish_case(tb_case source, int timeout);
        wait_drained(timeout, source.name);
        wait_status_idle(source.ends_with_open_version() ? 1 : 0, source.name);
        check_vertex_count(source.name);
        if (output_vertices != source.meta[4]) fail($sformatf("case %s: %0d vertices out, expected %0d", source.name, output_vertices, source.meta[4]));
        if (protocol_seen && source.meta[2] == 0) fail($sformatf("case %s: PROTOCOL_ERROR was seen, meta.hex expects none", source.name));
        if (!protocol_seen && source.meta[2] != 0) fail($sformatf("case %s: PROTOCOL_ERROR was never seen, meta.hex expects it", source.name));
        if (source.meta[3] != 0 && !saturated_seen) fail($sformatf("case %s: color saturation expected, no output channel reached 255", source.name));
        if (revision > 0 && source.meta[3] != 0 && !color_seen) fail($sformatf("case %s: a vertex had a channel above 1.0, COLOR_SATURATION never read 1", source.name));
    endtask

    // Stream a whole case with both streams free
    task automatic run_case(string name, output tb_case source);
        load_case(name, source);
        protocol_allowed = source.meta[2] != 0;
        protocol_seen = 0;
        color_seen = 0;
        clear_records();
        expect_all(source);
        set_ctrl(CTRL_RUN);
        say($sformatf("streaming case %s", name));
        send_all(source);
        wait_sent();
        say($sformatf("case %s sent, waiting for %0d output beats", name, expected_queue.size()));
        finish_case(source, 40000);
        say($sformatf("case %s: %0d vertices checked", name, output_vertices));
        protocol_allowed = 0;
    endtask

    // Sustained cycles per vertex: handshake cycle of the last beat of the draw's
    // last vertex minus that of its first vertex, over the vertex count less one
    function automatic real draw_cycles_per_vertex(tb_case source, int draw);
        int first;
        int last;
        first = source.draw_first_vertex[draw];
        last = first + source.draw_vertices[draw] - 1;
        if (last <= first || last >= vertex_out_cycles.size()) return 0.0;
        return real'(vertex_out_cycles[last] - vertex_out_cycles[first]) / real'(last - first);
    endfunction

    task automatic print_latencies(string what);
        string line;
        line = "";
        foreach (latencies[i]) begin
            line = {line, $sformatf(" %0d", latencies[i])};
            if (i % 16 == 15 || i == latencies.size() - 1) begin
                say($sformatf("%s latency, vertices %0d to %0d:%s", what, i - i % 16, i, line));
                line = "";
            end
        end
    endtask

    // Workload: throughput of a position-only and a two-light draw
    task automatic test_workload();
        tb_case source;
        int position;
        int lit;
        run_case("workload", source);
        position = source.find_draw(0, 1'b0);
        lit = source.find_draw(2, 1'b1);
        if (position < 0) fail("workload: no position-only draw");
        if (lit < 0) fail("workload: no two-light draw with normals");
        if (position < 0 || lit < 0 || draw_cycles_per_vertex(source, position) == 0.0 || draw_cycles_per_vertex(source, lit) == 0.0) begin
            fail("workload: throughput could not be measured, so no figures are printed");
            return;
        end
        $display("FIGURE lanes %0d", lanes);
        $display("FIGURE position_cycles_per_vertex %0.2f", draw_cycles_per_vertex(source, position));
        $display("FIGURE lit2_cycles_per_vertex %0.2f", draw_cycles_per_vertex(source, lit));
    endtask

    // Latency: one vertex at a time into an idle engine
    task automatic test_latency();
        tb_case source;
        int highest;
        logic [31:0] status;
        load_case("latency", source);
        clear_records();
        set_ctrl(CTRL_RUN);
        foreach (source.packet_first[p]) begin
            int draw;
            draw = -1;
            foreach (source.draw_packet[d]) if (source.draw_packet[d] == p) draw = d;
            if (draw < 0) begin
                send_packet(source, p);
                wait_sent();
                wait_cycles(30);
                continue;
            end
            if (source.draw_normals[draw] || source.draw_lights[draw] != 0) fail("latency: the case holds a draw that is not position-only");
            say($sformatf("draw %0d: header, then %0d vertices one at a time", draw, source.draw_vertices[draw]));
            present(source.commands[source.packet_first[p]][63:0], 1'b0, 1'b0);
            wait_sent();
            wait_cycles(30);
            for (int k = 0; k < source.draw_vertices[draw]; k++) begin
                int vertex;
                vertex = source.draw_first_vertex[draw] + k;
                expected_queue.push_back(source.expected[2 * vertex]);
                expected_queue.push_back(source.expected[2 * vertex + 1]);
                send_beats(source, source.vertex_first_beat[vertex], source.vertex_first_beat[vertex] + source.vertex_beats[vertex] - 1);
                wait_drained(400, $sformatf("latency vertex %0d", vertex));
                read_status(status);
                if (!status[STATUS_IDLE]) fail($sformatf("latency: STATUS %08h is not idle after vertex %0d", status, vertex));
            end
        end
        finish_case(source, 400);
        print_latencies("position");
        highest = 0;
        foreach (latencies[i]) if (latencies[i] > highest) highest = latencies[i];
        if (latencies.size() != source.vertex_first_beat.size()) fail($sformatf("latency: measured %0d of %0d vertices", latencies.size(), source.vertex_first_beat.size()));
        $display("FIGURE position_latency_cycles %0d", highest);
        if (highest > LATENCY_LIMIT) fail($sformatf("position latency %0d cycles, above %0d", highest, LATENCY_LIMIT));
    endtask

    // Small draws: cycles per draw with one state change each
    task automatic test_small_draws();
        tb_case source;
        real total;
        int counted;
        run_case("small_draws", source);
        total = 0.0;
        counted = 0;
        for (int d = 1; d < source.draw_packet.size(); d++) begin
            int previous;
            int last;
            previous = source.draw_first_vertex[d - 1] + source.draw_vertices[d - 1] - 1;
            last = source.draw_first_vertex[d] + source.draw_vertices[d] - 1;
            if (last < vertex_out_cycles.size()) begin
                say($sformatf("draw %0d: %0d vertices in %0d cycles", d, source.draw_vertices[d], vertex_out_cycles[last] - vertex_out_cycles[previous]));
                total += real'(vertex_out_cycles[last] - vertex_out_cycles[previous]);
                counted++;
            end
        end
        if (counted > 0) $display("FIGURE small_draw_cycles %0.2f", total / counted);
    endtask

    // Checks of one case
    task automatic test_case(string name);
        tb_case source;
        run_case(name, source);
    endtask

    // Move clip w of the lit program behind clip z, where it ends an unlit
    // vertex and issues just before the first light waits for the eye normal.
    // The results do not change, so the cases expect the same beats.
    task automatic load_late_w_program();
        logic [63:0] moved [4];
        if (ucode[19][43:40] != 4'd4 || ucode[20][43:40] != 4'd1 || ucode[22][43:40] != 4'd3 || !ucode[22][58]) begin
            fatal("microcode 19 to 22 is not clip w, x, y, z with end_unlit on z");
        end
        moved[0] = ucode[20];
        moved[1] = ucode[21];
        moved[2] = ucode[22] & ~(64'h1 << 58);
        moved[3] = ucode[19] | (64'h1 << 58);
        say("loading the lit program with clip w after clip z");
        set_ctrl(32'h0);
        apb_write(ADDR_UCODE_ADDR, 19);
        foreach (moved[i]) begin
            apb_write(ADDR_UCODE_LO, moved[i][31:0]);
            apb_write(ADDR_UCODE_HI, moved[i][63:32]);
        end
        apb_expect(ADDR_UCODE_ADDR, 32'hFF, 23, "UCODE_ADDR after the moved instructions");
    endtask

    // Lights, then lit draws followed at once by position-only draws, with the
    // reference lit program and with clip w moved, each from reset
    task automatic test_lights();
        tb_case source;
        run_case("lights", source);
        fresh_core("schedule");
        run_case("schedule", source);
        load_late_w_program();
        fresh_core("schedule with clip w moved");
        run_case("schedule", source);
        set_ctrl(32'h0);
        load_microcode();
        test_diffuse_sign();
        test_operands();
    endtask

    // Version reuse, then every delta slot live after the slot ring wraps, each from reset
    task automatic test_versions();
        tb_case source;
        run_case("versions", source);
        fresh_core("ring");
        run_case("ring", source);
        test_merges();
        test_merge_rate();
    endtask

    // Number limits, then colors at exactly 1.0, each from reset
    task automatic test_arith();
        tb_case source;
        run_case("arith", source);
        fresh_core("color_limit");
        run_case("color_limit", source);
        fresh_core("color_flag");
        run_case("color_flag", source);
        color_flag_sequence();
    endtask

    // Specular terms of lights whose diffuse result is not positive: revision 1
    // drops them, so the case must hold outputs of its own for revision 1
    task automatic test_diffuse_sign();
        tb_case source;
        if (!file_exists({case_root, "/diffuse_sign/expect.r1.hex"})) begin
            fail("diffuse_sign: the case has no expect.r1.hex, so it cannot tell the revisions apart");
        end
        fresh_core("diffuse_sign");
        run_case("diffuse_sign", source);

        // Send each vertex alone, so that no other context overlaps it
        say("diffuse_sign: every vertex as a draw of its own");
        fresh_core("diffuse_sign one at a time");
        clear_records();
        foreach (source.draw_packet[d]) begin
            send_state_before(source, d);
            for (int k = 0; k < source.draw_vertices[d]; k++) begin
                send_draw(source, d, k, 1);
                wait_sent();
                wait_drained(400, $sformatf("diffuse_sign draw %0d vertex %0d", d, k));
            end
        end
        wait_status_idle(0, "diffuse_sign one at a time");
        check_vertex_count("diffuse_sign one at a time");
    endtask

    // Read STATUS and compare COLOR_SATURATION with what the vertices since the last read give
    task automatic expect_color_flag(bit saturated, string what);
        logic [31:0] status;
        bit wanted;
        wanted = revision > 0 && saturated;
        read_status(status);
        if (status[STATUS_COLOR] !== wanted) begin
            fail($sformatf("%s: COLOR_SATURATION reads %0d, expected %0d", what, status[STATUS_COLOR], wanted));
        end
    endtask

    // Load color_flag for a flag test, which reads the flag where it is allowed
    task automatic load_color_flag(output tb_case source, output int saturated);
        load_case("color_flag", source);
        saturated = source.find_saturated_draw();
        if (saturated < 0) fatal("color_flag: the case has no position-only draw above 1.0 on every vertex");
        if (source.draw_vertices[saturated] < 8) fatal("color_flag: the draw above 1.0 is too short to reset in its middle");
        color_allowed = revision > 0;
    endtask

    // COLOR_SATURATION after each draw of color_flag alone, then after every
    // second draw, read twice each time: set, cleared by the read, set again
    task automatic color_flag_sequence();
        tb_case source;
        int saturated;
        bit allowed;
        allowed = color_allowed;
        load_color_flag(source, saturated);
        for (int pass = 0; pass < 2; pass++) begin
            bit pending;
            string line;
            say($sformatf("color_flag: draws one at a time, STATUS read after %0s", pass == 0 ? "each" : "every second"));
            fresh_core("color_flag draws");
            clear_records();
            pending = 0;
            line = "";
            foreach (source.packet_first[p]) begin
                int draw;
                draw = source.packet_draw(p);
                if (draw < 0) begin
                    send_packet(source, p);
                    continue;
                end
                send_draw(source, draw, 0, source.draw_vertices[draw]);
                wait_sent();
                wait_drained(4000, $sformatf("color_flag draw %0d", draw));
                pending |= source.draw_saturated(draw);
                if (pass == 0 || draw % 2 == 0 || draw == source.draw_packet.size() - 1) begin
                    expect_color_flag(pending, $sformatf("color_flag pass %0d, first read after draw %0d", pass, draw));
                    expect_color_flag(0, $sformatf("color_flag pass %0d, second read after draw %0d", pass, draw));
                    line = {line, pending ? "1" : "0"};
                    pending = 0;
                end else begin
                    line = {line, pending ? "s" : "-"};
                end
            end
            say($sformatf("color_flag: above 1.0 by draw (1/0 read, s/- not read): %s", line));
        end
        wait_status_idle(0, "color_flag draws");
        check_vertex_count("color_flag draws");
        color_allowed = allowed;
    endtask

    // Wait for a falling edge of pclk at the phase to clk of the first one
    // taken, so that a STATUS read started there always takes its snapshot
    // in the same clk cycle
    task automatic align_to_pclk();
        for (int i = 0; i < 20; i++) begin
            realtime phase;
            @(negedge pclk);
            phase = $realtime - clk_rose;
            if (pclk_phase < 0.0) pclk_phase = phase;
            if (phase > pclk_phase - 0.001 && phase < pclk_phase + 0.001) return;
        end
        fatal($sformatf("no falling edge of pclk %0.3f ns after a rising edge of clk in 20 tries", pclk_phase));
    endtask

    // One vertex above 1.0 moved across the STATUS snapshot a clk cycle at a
    // time. The read starts a fixed time after an aligned pclk edge, so that
    // the sweep passes through the cycle of the snapshot itself.
    task automatic color_flag_sweep();
        tb_case source;
        int saturated;
        logic [31:0] first_status;
        logic [31:0] second_status;
        int first_count;
        int second_count;
        string line;
        bit allowed;
        allowed = color_allowed;
        load_color_flag(source, saturated);
        say($sformatf("color_flag: one vertex sent 0 to 40 clk cycles after an aligned pclk edge, STATUS read %0d pclk cycles after it", SWEEP_READ_PCLKS));
        fresh_core("color_flag sweep");
        clear_records();
        send_state_before(source, saturated);
        wait_sent();
        wait_cycles(20);
        expect_color_flag(0, "color_flag sweep, before the first vertex");
        first_count = 0;
        second_count = 0;
        line = "";
        for (int offset = 0; offset <= 40; offset++) begin
            bit error;
            bit ended;
            align_to_pclk();
            fork
                begin
                    wait_cycles(offset);
                    send_draw(source, saturated, 0, 1);
                end
                begin
                    repeat (SWEEP_READ_PCLKS) @(negedge pclk);
                    apb_post(0, ADDR_STATUS, 0);
                end
            join
            apb_collect(first_status, error, ended);
            if (!ended || error) fail($sformatf("color_flag offset %0d: STATUS read failed", offset));
            note_status(first_status);
            wait_drained(400, "color_flag sweep vertex");
            read_status(second_status);
            if (revision > 0 && first_status[STATUS_COLOR] + second_status[STATUS_COLOR] != 1) begin
                fail($sformatf("color_flag offset %0d: COLOR_SATURATION in the first read %0d, in the second %0d; exactly one must show it",
                               offset, first_status[STATUS_COLOR], second_status[STATUS_COLOR]));
            end
            first_count += first_status[STATUS_COLOR];
            second_count += second_status[STATUS_COLOR];
            line = {line, first_status[STATUS_COLOR] ? "1" : second_status[STATUS_COLOR] ? "2" : "-"};
        end
        say($sformatf("color_flag: read that saw the flag, vertex offsets 0 to 40 cycles: %s", line));
        if (revision > 0 && (first_count == 0 || second_count == 0)) fail("color_flag: the sweep did not straddle the STATUS snapshot");
        color_allowed = allowed;
    endtask

    // rst_n alone clears COLOR_SATURATION, set and unread or in the middle of a draw above 1.0
    task automatic color_flag_core_reset();
        tb_case source;
        int saturated;
        bit allowed;
        allowed = color_allowed;
        load_color_flag(source, saturated);
        say("color_flag: rst_n alone with the flag set and unread");
        fresh_core("color_flag rst_n");
        clear_records();
        send_state_before(source, saturated);
        send_draw(source, saturated, 0, 1);
        wait_sent();
        wait_drained(400, "color_flag vertex before rst_n");
        #(1.3);
        core_reset(4, 2.9);
        wait_command_ready("color_flag after rst_n");
        wait_sent();
        abort_streams = 0;
        expect_color_flag(0, "color_flag, first read after rst_n");

        // Set again after the reset
        send_state_before(source, saturated);
        send_draw(source, saturated, 0, 1);
        wait_sent();
        wait_drained(400, "color_flag vertex after rst_n");
        expect_color_flag(1, "color_flag, set again after rst_n");
        expect_color_flag(0, "color_flag, second read after rst_n");

        say("color_flag: rst_n alone in the middle of a draw above 1.0");
        send_draw(source, saturated, 0, source.draw_vertices[saturated]);
        wait_output_vertices(4, 2000, "color_flag draw before rst_n");
        #(2.1);
        core_reset(3, 4.3);
        wait_command_ready("color_flag after rst_n in a draw");
        wait_sent();
        abort_streams = 0;
        wait_cycles(100);
        if (output_vertices != 0) fail($sformatf("color_flag: %0d vertices came out after rst_n", output_vertices));
        expect_color_flag(0, "color_flag, first read after rst_n in a draw");
        color_allowed = allowed;
    endtask

    // presetn alone keeps COLOR_SATURATION, set and unread or in the middle of a draw above 1.0
    task automatic color_flag_apb_reset();
        tb_case source;
        int saturated;
        bit allowed;
        allowed = color_allowed;
        load_color_flag(source, saturated);
        say("color_flag: presetn alone with the flag set and unread");
        fresh_core("color_flag presetn");
        set_ctrl(CTRL_RUN);
        clear_records();
        send_state_before(source, saturated);
        send_draw(source, saturated, 0, 1);
        wait_sent();
        wait_drained(400, "color_flag vertex before presetn");
        apb_reset(3, 6.1);
        expect_color_flag(1, "color_flag, first read after presetn");
        expect_color_flag(0, "color_flag, second read after presetn");

        say("color_flag: presetn alone in the middle of a draw above 1.0, RUN set again after it");
        set_ctrl(CTRL_RUN);
        send_draw(source, saturated, 0, source.draw_vertices[saturated]);
        wait_output_vertices(5, 2000, "color_flag draw before presetn");
        #(3.7);
        apb_reset(2, 3.3);
        wait_cycles(200);
        if (expected_queue.size() == 0) fail("color_flag: the draw ended before presetn took effect");
        set_ctrl(CTRL_RUN);
        wait_sent();
        wait_drained(4000, "color_flag draw resumed after presetn");
        expect_color_flag(1, "color_flag, first read after presetn in a draw");
        expect_color_flag(0, "color_flag, second read after presetn in a draw");
        check_vertex_count("color_flag after presetn");
        color_allowed = allowed;
    endtask

    // Both respin points, and COLOR_SATURATION against the snapshot and each reset
    task automatic test_respin();
        tb_case source;
        test_diffuse_sign();
        fresh_core("color_flag");
        run_case("color_flag", source);
        color_flag_sequence();
        color_flag_sweep();
        color_flag_core_reset();
        color_flag_apb_reset();
    endtask

    // Registers, unmapped addresses and the address bits that are ignored
    task automatic check_registers();
        logic [31:0] data;
        logic [11:0] unmapped [4] = '{12'h018, 12'h01C, 12'h400, 12'hFFC};
        say("registers: unmapped addresses, ignored address bits, read-back");
        foreach (unmapped[i]) begin
            apb_read_refused(unmapped[i], "unmapped address");
            apb_write_refused(unmapped[i], 32'hFFFF_FFFF, "unmapped address");
        end
        apb_read(ADDR_CONFIG | 12'h3, data);
        if (data[3:0] != lanes) fail($sformatf("CONFIG at byte address 017 reads %08h", data));
        apb_write(ADDR_UCODE_ADDR | 12'h2, 32'h5A);
        apb_expect(ADDR_UCODE_ADDR, 32'hFF, 32'h5A, "UCODE_ADDR written at byte address 00A");
        apb_write(ADDR_UCODE_ADDR, 32'hA5);
        apb_expect(ADDR_UCODE_ADDR | 12'h1, 32'hFF, 32'hA5, "UCODE_ADDR read at byte address 009");
        apb_write(ADDR_UCODE_ADDR, 32'h0);
        apb_write(ADDR_CTRL, CTRL_PARITY_INJECT);
        apb_expect(ADDR_CTRL, 32'h3, CTRL_PARITY_INJECT, "CTRL");
        apb_write(ADDR_CTRL, 32'h0);
        apb_expect(ADDR_CTRL, 32'h3, 32'h0, "CTRL");
    endtask

    // Write a wrong instruction and expect it refused with nothing changed
    task automatic refused_ucode_write(int address, string why);
        apb_write(ADDR_UCODE_ADDR, address);
        apb_write(ADDR_UCODE_LO, ~ucode[address][31:0]);
        apb_write_refused(ADDR_UCODE_HI, ~ucode[address][63:32], why);
        apb_expect(ADDR_UCODE_ADDR, 32'hFF, address, "UCODE_ADDR after a refused write");
    endtask

    // One parity error moved across the STATUS snapshot
    task automatic parity_sweep(tb_case source, int position);
        logic [63:0] low_words;
        logic [63:0] high_words;
        logic [31:0] first_status;
        logic [31:0] second_status;
        int first_count;
        int second_count;
        string line;
        if (!source.state_row(position, 3, low_words, high_words)) begin
            fail("parity: no STATE packet writes row 3 ahead of the position draw");
            return;
        end
        say("parity: row 3 rewritten with words 2 and 3 corrupt, one vertex per draw, STATUS read around it");
        fresh_core("parity");
        send_state_before(source, position);
        wait_sent();
        wait_cycles(20);
        first_count = 0;
        second_count = 0;
        line = "";
        parity_allowed = 1;
        for (int offset = -12; offset <= 16; offset++) begin
            // Rewrite row 3 with the second beat's words corrupt
            present({4'h1, 54'h0, 6'd3}, 1'b0, 1'b0);
            present(low_words, 1'b0, 1'b0);
            wait_sent();
            wait_cycles(20);
            set_ctrl(CTRL_RUN | CTRL_PARITY_INJECT);
            wait_cycles(20);
            present(high_words, 1'b1, 1'b0);
            wait_sent();
            wait_cycles(20);
            set_ctrl(CTRL_RUN);
            read_status(first_status);
            if (first_status[STATUS_PARITY]) fail($sformatf("parity offset %0d: PARITY_ERROR set before the vertex was sent", offset));

            // Send one vertex and read STATUS around it
            if (offset <= 0) begin
                send_draw(source, position, 0, 1);
                wait_cycles(-offset);
                read_status(first_status);
            end else begin
                bit error;
                bit ended;
                apb_post(0, ADDR_STATUS, 0);
                wait_cycles(offset);
                send_draw(source, position, 0, 1);
                apb_collect(first_status, error, ended);
                if (!ended || error) fail($sformatf("parity offset %0d: STATUS read failed", offset));
                note_status(first_status);
            end
            wait_drained(400, "parity vertex");
            read_status(second_status);
            if (first_status[STATUS_PARITY] + second_status[STATUS_PARITY] != 1) begin
                fail($sformatf("parity offset %0d: PARITY_ERROR in the first read %0d, in the second %0d; exactly one must show it",
                               offset, first_status[STATUS_PARITY], second_status[STATUS_PARITY]));
            end
            first_count += first_status[STATUS_PARITY];
            second_count += second_status[STATUS_PARITY];
            line = {line, first_status[STATUS_PARITY] ? "1" : second_status[STATUS_PARITY] ? "2" : "-"};
        end
        parity_allowed = 0;
        say($sformatf("parity: read that saw the error, vertex offsets -12 to 16 cycles: %s", line));
        if (first_count == 0 || second_count == 0) fail("parity: the sweep did not straddle the STATUS snapshot");
    endtask

    // APB: refused microcode writes, RUN gating, unmapped addresses, parity
    task automatic test_apb();
        tb_case source;
        int position;
        int lit;
        logic [31:0] status;
        load_case("workload", source);
        position = source.find_draw(0, 1'b0);
        lit = source.find_draw(2, 1'b1);
        if (position < 0 || lit < 0) fatal("apb: the workload case lacks a position-only or a two-light draw");
        check_registers();

        // A draw sent before RUN is set produces nothing
        say("apb: draw of 8 vertices sent with RUN clear");
        set_ctrl(32'h0);
        clear_records();
        send_state_before(source, position);
        send_draw(source, position, 0, 8);
        wait_sent();
        wait_cycles(400);
        if (valid_cycles != 0) fail($sformatf("apb: %0d cycles of m_axis_tvalid with RUN clear", valid_cycles));
        read_status(status);
        if (status[STATUS_IDLE]) fail($sformatf("apb: STATUS %08h shows IDLE with vertices waiting", status));

        // Microcode is not written while vertices wait
        refused_ucode_write(1, "vertices wait in the input buffer");
        say("apb: RUN set, the waiting draw must come out");
        set_ctrl(CTRL_RUN);
        wait_drained(2000, "draw sent before RUN");
        wait_status_idle(0, "draw sent before RUN");

        // Microcode is not written while RUN is set and vertices run
        say("apb: whole workload with refused microcode writes during both draws");
        fresh_core("apb workload");
        clear_records();
        expect_all(source);
        send_all(source);
        wait_output_vertices(source.draw_first_vertex[position] + 10, 20000, "apb position draw");
        refused_ucode_write(17, "RUN set during the position draw");
        wait_output_vertices(source.draw_first_vertex[lit] + 10, 40000, "apb lit draw");
        refused_ucode_write(1, "RUN set during the lit draw");
        wait_sent();
        finish_case(source, 40000);

        // Clear RUN in mid-vertex: the vertex finishes, then microcode can be written
        say("apb: RUN cleared inside a lit vertex");
        fresh_core("apb run clear");
        clear_records();
        send_state_before(source, lit);
        wait_sent();
        wait_cycles(20);
        send_draw(source, lit, 0, 1);
        wait_accepted_vertices(1, 2000, "lit vertex");
        wait_cycles(4);
        set_ctrl(32'h0);
        wait_sent();
        wait_drained(1000, "lit vertex started before RUN was cleared");
        wait_status_idle(0, "after RUN was cleared");
        apb_write(ADDR_UCODE_ADDR, 17);
        apb_write(ADDR_UCODE_LO, ucode[17][31:0]);
        apb_write(ADDR_UCODE_HI, ucode[17][63:32]);
        apb_expect(ADDR_UCODE_ADDR, 32'hFF, 18, "UCODE_ADDR after a microcode write");

        // A vertex sent with RUN clear waits for RUN
        say("apb: lit vertex sent with RUN clear");
        send_draw(source, lit, 1, 1);
        wait_sent();
        wait_cycles(300);
        if (output_vertices != 1) fail("apb: a vertex came out with RUN clear");
        read_status(status);
        if (status[STATUS_IDLE]) fail($sformatf("apb: STATUS %08h shows IDLE with a vertex waiting", status));
        set_ctrl(CTRL_RUN);
        wait_drained(1000, "lit vertex after RUN was set");

        // Parity error and color saturation against the snapshot
        parity_sweep(source, position);
        color_flag_sweep();

        // The microcode is whole
        say("apb: whole workload again");
        fresh_core("apb final");
        clear_records();
        expect_all(source);
        send_all(source);
        wait_sent();
        finish_case(source, 40000);
    endtask

    // Assert rst_n at a delay after an access starts
    task automatic access_under_core_reset(bit write, logic [11:0] address, logic [31:0] data, real delay,
                                           output logic [31:0] read_data, output bit error, output bit ended);
        int access;
        access = apb_requests + 1;
        apb_post(write, address, data);
        wait (apb_started == access);
        #(delay);
        drop_rst_n();
        forget_outputs();
        repeat (3) @(posedge clk);
        #(1.7);
        rst_n = 1'b1;
        apb_collect(read_data, error, ended);
    endtask

    // Check a STATUS read that may meet the core in reset
    function automatic void check_status_outcome(logic [31:0] data, bit error, bit ended, string what);
        if (!ended) begin
            fail($sformatf("%s: STATUS read did not end", what));
        end else if (error) begin
            if (data !== 32'h0) fail($sformatf("%s: refused STATUS read returned %08h", what, data));
        end else begin
            note_status(data);
            if (data[31:16] > 16'd400) fail($sformatf("%s: STATUS %08h has an unlikely VERTEX_COUNT", what, data));
        end
    endfunction

    // Check a microcode write that may meet the core in reset
    task automatic check_ucode_outcome(int address, bit error, bit ended, string what);
        if (!ended) begin
            fail($sformatf("%s: UCODE_HI write did not end", what));
            return;
        end
        apb_expect(ADDR_UCODE_ADDR, 32'hFF, error ? address : (address + 1) % 256, {what, ": UCODE_ADDR"});
    endtask

    // Core reset: mid-traffic, inside accesses, refused accesses, recovery
    task automatic test_reset_core();
        tb_case source;
        logic [31:0] data;
        bit error;
        bit ended;
        realtime duration;
        realtime released;
        string line;
        load_case("workload", source);
        set_ctrl(CTRL_RUN);

        // Reset in mid-traffic
        say("reset_core: rst_n in the middle of the workload");
        clear_records();
        expect_all(source);
        send_all(source);
        wait_output_vertices(30, 20000, "reset_core traffic");
        #(3.1);
        core_reset(5, 4.3);
        wait_command_ready("reset_core after mid-traffic reset");
        wait_sent();
        abort_streams = 0;
        wait_status_idle(0, "after mid-traffic reset");
        check_vertex_count("after mid-traffic reset");

        // Accesses to the core are refused while it is in reset
        say("reset_core: accesses while rst_n is low");
        set_ctrl(32'h0);
        drop_rst_n();
        forget_outputs();
        wait_cycles(3);
        apb_read_refused(ADDR_STATUS, "core in reset");
        apb_write(ADDR_UCODE_ADDR, 5);
        apb_write(ADDR_UCODE_LO, ucode[5][31:0]);
        apb_write_refused(ADDR_UCODE_HI, ucode[5][63:32], "core in reset");
        apb_expect(ADDR_UCODE_ADDR, 32'hFF, 5, "UCODE_ADDR after a write refused in core reset");
        apb_expect(ADDR_CONFIG, 32'hF, lanes, "CONFIG in core reset");
        apb_write(ADDR_CTRL, CTRL_RUN);
        apb_expect(ADDR_CTRL, 32'h3, CTRL_RUN, "CTRL in core reset");
        apb_write(ADDR_CTRL, 32'h0);
        wait_cycles(2);
        #(0.9);
        rst_n = 1'b1;
        released = $realtime;

        // Measure how soon the core answers again
        for (int i = 0; i < 20; i++) begin
            apb_access(0, ADDR_STATUS, 0, data, error, ended);
            check_status_outcome(data, error, ended, "STATUS read after rst_n");
            if (!error) break;
        end
        say($sformatf("reset_core: the first STATUS read without pslverr started %0.1f ns after rst_n rose", apb_setup_time - released));
        wait_command_ready("after accesses in reset");

        // Measure an undisturbed STATUS read
        apb_access(0, ADDR_STATUS, 0, data, error, ended);
        duration = $realtime - apb_setup_time;
        check_status_outcome(data, error, ended, "undisturbed STATUS read");
        say($sformatf("reset_core: a STATUS read takes %0.1f ns; rst_n swept across it", duration));

        // Reset at delays inside a STATUS read
        line = "";
        for (real delay = 0.0; delay < duration + 30.0; delay += 7.0) begin
            access_under_core_reset(0, ADDR_STATUS, 0, delay, data, error, ended);
            check_status_outcome(data, error, ended, $sformatf("STATUS read with rst_n at %0.1f ns", delay));
            if (delay == 0.0 && !error) fail("STATUS read with rst_n at its setup edge ended without pslverr");
            line = {line, error ? "E" : "."};
            apb_access(0, ADDR_STATUS, 0, data, error, ended);
            check_status_outcome(data, error, ended, "STATUS read in the first cycle after rst_n");
            line = {line, error ? "e " : "o "};
            wait_command_ready("after reset inside STATUS read");
        end
        say($sformatf("reset_core: STATUS reads (E refused, . ended, then e/o first read after): %s", line));

        // Reset at delays inside a microcode write
        apb_write(ADDR_UCODE_ADDR, 16);
        apb_write(ADDR_UCODE_LO, ucode[16][31:0]);
        apb_access(1, ADDR_UCODE_HI, ucode[16][63:32], data, error, ended);
        duration = $realtime - apb_setup_time;
        check_ucode_outcome(16, error, ended, "undisturbed microcode write");
        if (error) fail("undisturbed microcode write ended with pslverr");
        say($sformatf("reset_core: a microcode write takes %0.1f ns; rst_n swept across it", duration));
        line = "";
        for (int step = 0; 7.0 * step < duration + 30.0; step++) begin
            int address;
            address = 17 + step % 11;
            apb_write(ADDR_UCODE_ADDR, address);
            apb_write(ADDR_UCODE_LO, ucode[address][31:0]);
            access_under_core_reset(1, ADDR_UCODE_HI, ucode[address][63:32], 7.0 * step, data, error, ended);
            check_ucode_outcome(address, error, ended, $sformatf("microcode write with rst_n at %0.1f ns", 7.0 * step));
            if (step == 0 && !error) fail("microcode write with rst_n at its setup edge ended without pslverr");
            line = {line, error ? "E" : "."};
            address = 1 + step % 3;
            apb_write(ADDR_UCODE_ADDR, address);
            apb_write(ADDR_UCODE_LO, ucode[address][31:0]);
            core_reset(3, 5.3);
            wait_sent();
            abort_streams = 0;
            apb_access(1, ADDR_UCODE_HI, ucode[address][63:32], data, error, ended);
            check_ucode_outcome(address, error, ended, "microcode write in the first cycle after rst_n");
            line = {line, error ? "e " : "o "};
            wait_command_ready("after reset inside microcode write");
        end
        say($sformatf("reset_core: microcode writes (E refused, . ended, then e/o first write after): %s", line));

        // Traffic after the resets, with the microcode and RUN kept
        say("reset_core: whole workload after the resets");
        apb_expect(ADDR_CTRL, 32'h3, 32'h0, "CTRL after core resets");
        set_ctrl(CTRL_RUN);
        fresh_core("reset_core final");
        apb_expect(ADDR_CTRL, 32'h3, CTRL_RUN, "CTRL after rst_n");
        clear_records();
        expect_all(source);
        send_all(source);
        wait_sent();
        finish_case(source, 40000);
        color_flag_core_reset();
    endtask

    // APB reset: RUN falls, started vertices finish, access right after
    task automatic test_reset_apb();
        tb_case source;
        int position;
        int lit;
        logic [31:0] data;
        logic [31:0] status;
        bit error;
        bit ended;
        int settled;
        int access;
        string line;
        load_case("workload", source);
        position = source.find_draw(0, 1'b0);
        lit = source.find_draw(2, 1'b1);
        if (position < 0 || lit < 0) fatal("reset_apb: the workload case lacks a position-only or a two-light draw");

        // A started vertex finishes
        say("reset_apb: presetn inside a lit vertex");
        set_ctrl(CTRL_RUN);
        clear_records();
        send_state_before(source, lit);
        wait_sent();
        wait_cycles(20);
        send_draw(source, lit, 0, 1);
        wait_accepted_vertices(1, 2000, "lit vertex");
        wait_cycles(12);
        #(2.3);
        apb_reset(3, 6.1);
        wait_sent();
        apb_expect(ADDR_CTRL, 32'h3, 32'h0, "CTRL in the first cycle after presetn");
        apb_expect(ADDR_UCODE_ADDR, 32'hFF, 32'h0, "UCODE_ADDR after presetn");
        wait_drained(1000, "lit vertex started before presetn");

        // No vertex starts until RUN is set again
        say("reset_apb: lit vertex sent after presetn");
        send_draw(source, lit, 1, 1);
        wait_sent();
        wait_cycles(300);
        if (output_vertices != 1) fail("reset_apb: a vertex came out before RUN was set again");
        read_status(status);
        if (status[STATUS_IDLE]) fail($sformatf("reset_apb: STATUS %08h shows IDLE with a vertex waiting", status));
        set_ctrl(CTRL_RUN);
        wait_drained(1000, "lit vertex after RUN was set again");

        // presetn in the middle of a position draw
        say("reset_apb: presetn in the middle of the position draw");
        fresh_core("reset_apb traffic");
        clear_records();
        send_state_before(source, position);
        send_draw(source, position, 0, source.draw_vertices[position]);
        wait_output_vertices(20, 20000, "reset_apb position draw");
        #(4.7);
        apb_reset(2, 3.3);
        wait_cycles(100);
        settled = output_vertices;
        wait_cycles(300);
        if (output_vertices != settled) fail("reset_apb: vertices still came out 100 cycles after presetn");
        if (expected_queue.size() == 0) fail("reset_apb: the draw ended before presetn took effect");
        say($sformatf("reset_apb: %0d vertices out with RUN cleared by presetn", output_vertices));
        read_status(status);
        if (status[STATUS_IDLE]) fail($sformatf("reset_apb: STATUS %08h shows IDLE with vertices waiting", status));
        set_ctrl(CTRL_RUN);
        wait_sent();
        wait_drained(20000, "position draw resumed after presetn");
        wait_status_idle(0, "position draw resumed after presetn");

        // A transfer offered while presetn is low is not taken
        say("reset_apb: write to CTRL offered while presetn is low");
        drop_presetn();
        @(negedge pclk);
        psel = 1'b1;
        pwrite = 1'b1;
        paddr = ADDR_CTRL;
        pwdata = CTRL_RUN | CTRL_PARITY_INJECT;
        @(negedge pclk);
        penable = 1'b1;
        repeat (3) @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        @(posedge pclk);
        #(4.1);
        presetn = 1'b1;
        apb_expect(ADDR_CTRL, 32'h3, 32'h0, "CTRL after a write offered in presetn");

        // presetn at delays inside microcode writes and STATUS reads
        for (int kind = 0; kind < 2; kind++) begin
            logic [11:0] target;
            realtime duration;
            target = kind == 0 ? ADDR_UCODE_HI : ADDR_STATUS;
            apb_write(ADDR_UCODE_ADDR, 16);
            apb_write(ADDR_UCODE_LO, ucode[16][31:0]);
            apb_access(kind == 0, target, ucode[16][63:32], data, error, ended);
            duration = $realtime - apb_setup_time;
            if (!ended || error) fail($sformatf("reset_apb: undisturbed access to %03h failed", target));
            line = "";
            for (real delay = 0.0; delay < duration + 20.0; delay += 6.1) begin
                int address;
                address = 17 + int'(delay / 6.1) % 11;
                apb_write(ADDR_UCODE_ADDR, address);
                apb_write(ADDR_UCODE_LO, ucode[address][31:0]);
                access = apb_requests + 1;
                apb_post(kind == 0, target, ucode[address][63:32]);
                wait (apb_started == access);
                #(delay);
                apb_reset(2, 2.9);
                apb_collect(data, error, ended);
                line = {line, ended ? (error ? "E" : ".") : "x"};
                if (kind == 0) begin
                    apb_expect(ADDR_UCODE_ADDR, 32'hFF, 32'h0, "UCODE_ADDR in the first cycle after presetn");
                end else begin
                    check_vertex_count("STATUS in the first cycle after presetn");
                end
            end
            say($sformatf("reset_apb: %0s accesses (%0.1f ns) cut by presetn every 6.1 ns (x abandoned, . ended, E refused): %s",
                          kind == 0 ? "UCODE_HI" : "STATUS", duration, line));
        end

        // In test mode both reset pins reach every register directly, so after a
        // reset with the clocks stopped the core is not in reset for the APB unit,
        // and a STATUS read needs only the handshake's own three clk edges
        say("reset_apb: test mode, both resets with the clocks stopped, then a STATUS read given three clk edges");
        clk_free = 0;
        pclk_free = 0;
        wait (!clk && !pclk);
        #(31.0);

        // Pulse both resets in test mode
        test_mode = 1'b1;
        #(7.0);
        drop_rst_n();
        drop_presetn();
        forget_outputs();
        #(7.0);
        presetn = 1'b1;
        rst_n = 1'b1;
        #(7.0);

        // Start the read on pclk alone, then give clk three edges
        pclk_free = 1;
        repeat (4) @(posedge pclk);
        access = apb_requests + 1;
        apb_post(0, ADDR_STATUS, 0);
        repeat (8) @(posedge pclk);
        if (apb_served == access) begin
            apb_collect(data, error, ended);
            fail($sformatf("reset_apb: STATUS read in test mode ended with clk stopped (pslverr %0d)", error));
        end else begin
            clk_pulses = 3;
            wait (clk_pulses == 0 && !clk);
            repeat (8) @(posedge pclk);
            if (apb_served != access) fail("reset_apb: STATUS read in test mode did not end after three clk edges");
            apb_collect(data, error, ended);
            if (!ended || error) fail("reset_apb: STATUS read in test mode failed");
            else note_status(data);
        end

        // Leave test mode once both synchronizers have seen the releases
        clk_free = 1;
        wait_cycles(4);
        @(negedge clk);
        test_mode = 1'b0;
        wait_command_ready("after test mode");

        // RUN again, with the microcode whole
        say("reset_apb: whole workload after the resets");
        apb_expect(ADDR_CTRL, 32'h3, 32'h0, "CTRL after presetn");
        fresh_core("reset_apb final");
        set_ctrl(CTRL_RUN);
        clear_records();
        expect_all(source);
        send_all(source);
        wait_sent();
        finish_case(source, 40000);
        color_flag_apb_reset();
    endtask

    // Backpressure: random gaps, then one 8-cycle stall
    task automatic test_backpressure();
        tb_case source;
        int position;
        int settled;
        load_case("workload", source);
        position = source.find_draw(0, 1'b0);
        if (position < 0) fatal("backpressure: the workload case lacks a position-only draw");
        set_ctrl(CTRL_RUN);

        // Random gaps on both streams
        say("backpressure: workload with 25% gaps in s_axis_tvalid and 30% in m_axis_tready");
        source_gap_percent = 25;
        sink_gap_percent = 30;
        clear_records();
        expect_all(source);
        send_all(source);
        wait_sent();
        finish_case(source, 80000);
        source_gap_percent = 0;
        sink_gap_percent = 0;

        // One 8-cycle stall in a position draw fed at the engine's own rate, so
        // that input queueing does not hide what the stall adds to latency
        vertex_pace_cycles = 16 / lanes;
        say($sformatf("backpressure: position draw, a vertex every %0d cycles, one 8-cycle gap in m_axis_tready", vertex_pace_cycles));
        fresh_core("backpressure stall");
        clear_records();
        send_state_before(source, position);
        wait_sent();
        wait_cycles(20);
        send_draw(source, position, 0, source.draw_vertices[position]);
        wait_output_vertices(40, 20000, "backpressure stall");
        sink_hold_cycles = 8;
        wait_sent();
        wait_drained(20000, "position draw with a stall");
        vertex_pace_cycles = 0;
        print_latencies("stalled position");
        if (latencies.size() > 60) say($sformatf("backpressure: latency %0d before the stall, %0d after it, %0d at the end",
                                                latencies[30], latencies[50], latencies[latencies.size() - 1]));

        // Hold m_axis_tready low until the output buffer, the output unit and the
        // input buffer are full, so that the engine restarts with every stage
        // queued. The workload goes twice, since once fits in the buffers.
        say("backpressure: workload twice, m_axis_tready low until the command stream stops");
        fresh_core("backpressure full");
        clear_records();
        expect_all(source);
        expect_all(source);
        sink_hold_cycles = 1000000;
        send_all(source);
        send_all(source);
        wait_accepted_vertices(1, 2000, "backpressure full");
        settled = 0;
        while (settled < 200) begin
            int earlier;
            earlier = accepted_vertices;
            wait_cycles(20);
            settled = (accepted_vertices == earlier) ? settled + 20 : 0;
        end
        if (valid_cycles == 0) fail("backpressure: m_axis_tvalid never rose while m_axis_tready was held low");
        if (output_beats != 0) fail($sformatf("backpressure: %0d beats taken while m_axis_tready was low", output_beats));
        say($sformatf("backpressure: the command stream stopped after %0d of %0d vertices, m_axis_tready released",
                      accepted_vertices, 2 * source.vertex_first_beat.size()));
        if (accepted_vertices >= 2 * source.vertex_first_beat.size()) fail("backpressure: the whole stream was taken, so no buffer was full");
        sink_hold_cycles = 0;
        wait_sent();
        wait_drained(80000, "workload twice after a full stop");
        wait_status_idle(0, "workload twice after a full stop");
        check_vertex_count("workload twice after a full stop");
        if (output_vertices != 2 * source.meta[4]) fail($sformatf("backpressure: %0d vertices out, expected %0d", output_vertices, 2 * source.meta[4]));
        test_stalls();
    endtask

    // Reserved sources, then draws without normals, each from reset
    task automatic test_operands();
        tb_case source;
        int earlier;
        earlier = errors;
        fresh_core("zero_sources");
        run_case("zero_sources", source);
        say($sformatf("zero_sources: %0d errors", errors - earlier));
        earlier = errors;
        fresh_core("no_normals");
        run_case("no_normals", source);
        say($sformatf("no_normals: %0d errors", errors - earlier));
    endtask

    // Latency of each vertex of one paced draw, from its first command beat
    // taken to its beat 1 taken, and the cycle its first beat was taken
    int paced_latencies [$];
    longint paced_accepted [$];
    int paced_first_later;

    // Play a position draw from reset at one vertex every 4 cycles, with
    // m_axis_tready low for a number of cycles that starts an offset after
    // beat 1 of vertex STALL_VERTEX is taken
    task automatic paced_draw(tb_case source, int draw, int stall, int offset);
        fresh_core($sformatf("stall of %0d cycles at offset %0d", stall, offset));
        clear_records();
        send_state_before(source, draw);
        wait_sent();
        wait_cycles(20);
        vertex_pace_cycles = 16 / STALL_LANES;
        send_draw(source, draw, 0, source.draw_vertices[draw]);

        // Wake in the time step of the handshake, before the next falling edge
        if (stall > 0) begin
            wait (output_vertices > STALL_VERTEX);
            repeat (offset) @(posedge clk);
            sink_hold_cycles = stall;
        end
        wait_sent();
        wait_drained(4000, $sformatf("paced draw, stall of %0d cycles at offset %0d", stall, offset));
        vertex_pace_cycles = 0;

        paced_latencies.delete();
        paced_accepted.delete();
        if (vertex_out_cycles.size() != source.draw_vertices[draw] || vertex_in_cycles.size() != source.draw_vertices[draw] ||
            vertex_shown_cycles.size() != source.draw_vertices[draw]) begin
            fail($sformatf("stalls: %0d vertices in and %0d out, expected %0d", vertex_in_cycles.size(), vertex_out_cycles.size(),
                           source.draw_vertices[draw]));
            return;
        end
        foreach (vertex_out_cycles[k]) begin
            paced_latencies.push_back(int'(vertex_out_cycles[k] - vertex_in_cycles[k]));
            paced_accepted.push_back(vertex_in_cycles[k] - vertex_in_cycles[0]);
        end

        // Find the first vertex that shows on m_axis after the stall
        paced_first_later = source.draw_vertices[draw];
        for (int k = source.draw_vertices[draw] - 1; k > STALL_VERTEX; k--) begin
            if (vertex_shown_cycles[k] > last_stall_cycle) paced_first_later = k;
        end
    endtask

    // Output stalls of 1 to 10 cycles under sustained load: the latency that
    // each adds to every later vertex, against the same draw without a stall.
    // A vertex whose beat shows during the stall waits for it whatever the
    // design, so the later vertices are those that first show after it.
    task automatic test_stalls();
        tb_case source;
        int draw;
        int reference [$];
        longint reference_accepted [$];
        int added [STALL_LENGTHS][STALL_OFFSETS];
        int lowest;
        int highest;
        string line;
        if (lanes != STALL_LANES) begin
            fail($sformatf("stalls: the stall limits hold at LANES %0d, CONFIG reads %0d, so nothing was checked", STALL_LANES, lanes));
            return;
        end
        load_case("stalls", source);
        draw = source.find_draw(0, 1'b0);
        if (draw < 0 || source.draw_vertices[draw] != STALL_VERTICES) fatal($sformatf("stalls: the case has no position draw of %0d vertices", STALL_VERTICES));
        set_ctrl(CTRL_RUN);

        // Measure the draw without a stall
        say($sformatf("stalls: draw of %0d vertices, one every %0d cycles, without a stall", STALL_VERTICES, 16 / STALL_LANES));
        paced_draw(source, draw, 0, 0);
        if (paced_latencies.size() != STALL_VERTICES) return;
        reference = paced_latencies;
        reference_accepted = paced_accepted;
        lowest = reference[0];
        highest = reference[0];
        foreach (reference[k]) begin
            if (reference[k] < lowest) lowest = reference[k];
            if (reference[k] > highest) highest = reference[k];
        end
        say($sformatf("stalls: latency without a stall %0d to %0d cycles", lowest, highest));

        // Stall after beat 1 of vertex STALL_VERTEX is taken
        foreach (STALL_CYCLES[n]) begin
            for (int offset = 0; offset < STALL_OFFSETS; offset++) begin
                int limit;
                int worst;
                int over;
                int moved;
                limit = STALL_CYCLES[n] <= 2 ? 0 : STALL_CYCLES[n] + 1;
                paced_draw(source, draw, STALL_CYCLES[n], offset);
                if (paced_latencies.size() != STALL_VERTICES) return;
                worst = 0;
                moved = 0;
                if (paced_first_later > STALL_VERTEX + 2) begin
                    fail($sformatf("stalls: %0d cycles at offset %0d, vertices %0d to %0d showed during the stall, so it did not start where intended",
                                   STALL_CYCLES[n], offset, STALL_VERTEX + 1, paced_first_later - 1));
                end
                over = 0;
                for (int k = paced_first_later; k < STALL_VERTICES; k++) begin
                    int extra;
                    extra = paced_latencies[k] - reference[k];
                    if (extra > worst) worst = extra;
                    if (extra > limit) over++;
                end
                if (over > 0) begin
                    fail($sformatf("stalls: a stall of %0d cycles at offset %0d adds up to %0d cycles to %0d of the %0d vertices from vertex %0d on, limit %0d",
                                   STALL_CYCLES[n], offset, worst, over, STALL_VERTICES - paced_first_later, paced_first_later, limit));
                end
                foreach (paced_accepted[k]) if (paced_accepted[k] != reference_accepted[k]) moved++;
                if (moved > 0) say($sformatf("stalls: %0d cycles at offset %0d, %0d vertices taken at other cycles than without a stall",
                                             STALL_CYCLES[n], offset, moved));
                added[n][offset] = worst;
            end
        end

        // Print the table
        say($sformatf("stalls: latency added to the vertices that show after the stall, by stall length and offset after beat 1 of vertex %0d is taken",
                      STALL_VERTEX));
        say("stalls:    n  offset 0  offset 1  offset 2  offset 3  limit");
        foreach (STALL_CYCLES[n]) begin
            line = $sformatf("stalls: %4d", STALL_CYCLES[n]);
            for (int offset = 0; offset < STALL_OFFSETS; offset++) line = {line, $sformatf("  %8d", added[n][offset])};
            say({line, $sformatf("  %5d", STALL_CYCLES[n] <= 2 ? 0 : STALL_CYCLES[n] + 1)});
        end
    endtask

    // Queue a packet from a beat on, watching state payload and empty DRAW headers
    function automatic void send_packet_watched(tb_case source, int packet, int first);
        bit empty_draw;
        empty_draw = source.packet_opcode[packet] == 2 && source.packet_first[packet] == source.packet_last[packet];
        for (int i = first; i <= source.packet_last[packet]; i++) begin
            logic [1:0] watch;
            watch = WATCH_NONE;
            if (source.packet_opcode[packet] == 1 && i > source.packet_first[packet]) watch = WATCH_PAYLOAD;
            if (empty_draw) watch = WATCH_EMPTY_DRAW;
            present(source.commands[i][63:0], source.commands[i][64], source.beat_starts_vertex[i], watch);
        end
    endfunction

    // Describe the watched waits since a snapshot of the counters
    function automatic string watched_waits(int cycles [4], int beats [4]);
        return $sformatf("%0d cycles under %0d state payload beats, %0d cycles at %0d empty DRAW headers",
                         watch_wait_cycles[WATCH_PAYLOAD] - cycles[WATCH_PAYLOAD], watch_waited_beats[WATCH_PAYLOAD] - beats[WATCH_PAYLOAD],
                         watch_wait_cycles[WATCH_EMPTY_DRAW] - cycles[WATCH_EMPTY_DRAW], watch_waited_beats[WATCH_EMPTY_DRAW] - beats[WATCH_EMPTY_DRAW]);
    endfunction

    function automatic int watched_wait_cycles(int cycles [4]);
        return watch_wait_cycles[WATCH_PAYLOAD] - cycles[WATCH_PAYLOAD] + watch_wait_cycles[WATCH_EMPTY_DRAW] - cycles[WATCH_EMPTY_DRAW];
    endfunction

    // Merges against state packets and empty draws. Each round holds the base
    // with a vertex that waits for RUN, opens seven versions, then sets RUN
    // and sends the seventh packet's payload while the merges run. The
    // round's first version can merge only between packets, so the seventh
    // header is sent once it has, and is not held for a free slot.
    task automatic test_merges();
        tb_case source;
        int rounds;
        int round;
        int last_lit;
        int round_cycles [4];
        int round_beats [4];
        int payload_cycles [4];
        int payload_beats [4];
        int total;
        int payload_total;
        logic [31:0] status;
        load_case("merges", source);
        protocol_allowed = 0;
        protocol_seen = 0;
        color_seen = 0;
        set_ctrl(32'h0);
        fresh_core("merges");
        clear_records();
        expect_all(source);

        // Find the rounds, each ended by a lit draw right after its seventh state packet
        rounds = 0;
        last_lit = -1;
        foreach (source.packet_first[p]) begin
            int draw;
            draw = source.packet_draw(p);
            if (draw >= 0 && source.draw_normals[draw]) begin
                if (p == 0 || source.packet_opcode[p - 1] != 1) fatal("merges: a lit draw does not follow a state packet");
                rounds++;
                last_lit = p;
            end
        end
        if (rounds == 0 || last_lit == source.packet_first.size() - 1) fatal("merges: the case has no rounds or nothing after them");
        say($sformatf("merges: %0d rounds of seven versions, then %0d packets back to back", rounds, source.packet_first.size() - 1 - last_lit));

        round = 0;
        total = 0;
        payload_total = 0;
        round_cycles = watch_wait_cycles;
        round_beats = watch_waited_beats;
        for (int p = 0; p < source.packet_first.size(); p++) begin
            int draw;
            draw = p + 1 < source.packet_first.size() ? source.packet_draw(p + 1) : -1;

            // Send what follows the rounds with RUN set
            if (p == last_lit + 1) begin
                wait_sent();
                set_ctrl(CTRL_RUN);
                round_cycles = watch_wait_cycles;
                round_beats = watch_waited_beats;
            end
            // Start each round with every version merged
            if (source.packet_opcode[p] == 1 && draw >= 0 && !source.draw_normals[draw]) begin
                wait_sent();
                wait_status_idle(0, $sformatf("merges before round %0d", round), 400);
                round_cycles = watch_wait_cycles;
                round_beats = watch_waited_beats;
            end
            if (source.packet_opcode[p] != 1 || draw < 0 || !source.draw_normals[draw]) begin
                send_packet_watched(source, p, source.packet_first[p]);
                continue;
            end

            // Open the seventh version with the header alone, once six are live
            wait_sent();
            wait_live_versions(6, $sformatf("merges round %0d", round));
            present(source.commands[source.packet_first[p]][63:0], 1'b0, 1'b0);
            wait_sent();
            wait_cycles(4);
            read_status(status);
            if (status[7:4] != 4'd7) fail($sformatf("merges round %0d: LIVE_VERSIONS reads %0d before RUN, expected 7", round, status[7:4]));

            // Set RUN, then send the payload at one beat a cycle
            set_ctrl(CTRL_RUN);
            wait_cycles(round);
            payload_cycles = watch_wait_cycles;
            payload_beats = watch_waited_beats;
            send_packet_watched(source, p, source.packet_first[p] + 1);
            wait_sent();
            say($sformatf("merges round %0d: payload sent %0d cycles after RUN, s_axis_tready low for %s", round, round,
                          watched_waits(payload_cycles, payload_beats)));
            payload_total += watched_wait_cycles(payload_cycles);

            // Let the lit draw through and the merges end, and clear RUN for the next round
            send_packet(source, p + 1);
            wait_sent();
            wait_output_vertices(source.draw_first_vertex[draw] + source.draw_vertices[draw], 20000, $sformatf("merges round %0d", round));
            wait_status_idle(0, $sformatf("merges round %0d", round), 400);
            set_ctrl(32'h0);
            say($sformatf("merges round %0d: in all, s_axis_tready low for %s", round, watched_waits(round_cycles, round_beats)));
            if (watched_wait_cycles(round_cycles) > 0) fail($sformatf("merges round %0d: a merge held up state packets or empty draws", round));
            total += watched_wait_cycles(round_cycles);
            round_cycles = watch_wait_cycles;
            round_beats = watch_waited_beats;
            round++;
            p++;
        end
        say($sformatf("merges: %0d wait cycles over the %0d rounds, %0d of them under the payloads sent after RUN", total, rounds, payload_total));
        wait_sent();
        finish_case(source, 4000);

        // Packets back to back
        say($sformatf("merges back to back: s_axis_tready low for %s", watched_waits(round_cycles, round_beats)));
        if (watched_wait_cycles(round_cycles) > 0) fail("merges back to back: a merge held up state packets or empty draws");
        say($sformatf("merges: %0d vertices checked", output_vertices));
    endtask

    // Merge rate. A vertex that waits for RUN holds the base while seven
    // 64-row versions open, then RUN lets it through and the seven merge one
    // after another with the command stream idle. Back-to-back STATUS reads
    // time the merges from the vertex's beat 1.
    task automatic test_merge_rate();
        tb_case source;
        int sealed;
        int shown;
        int reads;
        int late;
        longint run_cycle;
        longint begun;
        longint last_live;
        longint cleared;
        longint first_late;
        int snapshot_cycles [4];
        int snapshot_beats [4];
        logic [31:0] status;
        load_case("merge_rate", source);
        protocol_allowed = 0;
        protocol_seen = 0;
        color_seen = 0;

        // Find the held vertex's packets, then seven 64-row packets with empty draws
        sealed = 2 + 2 * MERGE_RATE_VERSIONS;
        if (source.packet_first.size() <= sealed || source.packet_opcode[0] != 1 ||
            source.packet_last[0] - source.packet_first[0] != 2 * MERGE_RATE_HELD_ROWS || source.packet_draw(1) != 0 ||
            source.draw_vertices[0] != 1 || source.draw_normals[0] || source.draw_lights[0] != 0) begin
            fatal($sformatf("merge_rate: the case does not start with a %0d-row packet and a one-vertex position draw", MERGE_RATE_HELD_ROWS));
        end
        for (int p = 2; p < sealed; p += 2) begin
            if (source.packet_opcode[p] != 1 || source.packet_last[p] - source.packet_first[p] != 2 * MERGE_RATE_ROWS ||
                source.packet_opcode[p + 1] != 2 || source.packet_first[p + 1] != source.packet_last[p + 1]) begin
                fatal($sformatf("merge_rate: packets %0d and %0d are not a %0d-row state packet and an empty draw", p, p + 1, MERGE_RATE_ROWS));
            end
        end

        // Start from the base clear with RUN clear
        set_ctrl(32'h0);
        fresh_core("merge_rate");
        clear_records();
        expect_all(source);

        // Hold the base with the vertex once its version has merged
        send_packet(source, 0);
        send_packet(source, 1);
        wait_sent();
        wait_live_versions(0, "merge_rate: the held vertex's version");

        // Open seven versions, with no state payload beat or empty draw held up
        snapshot_cycles = watch_wait_cycles;
        snapshot_beats = watch_waited_beats;
        for (int p = 2; p < sealed; p++) send_packet_watched(source, p, source.packet_first[p]);
        wait_sent();
        wait_cycles(4);
        read_status(status);
        say($sformatf("merge_rate: %0d versions opened, LIVE_VERSIONS reads %0d, s_axis_tready low for %s", MERGE_RATE_VERSIONS,
                      status[7:4], watched_waits(snapshot_cycles, snapshot_beats)));
        if (int'(status[7:4]) != MERGE_RATE_VERSIONS) fail($sformatf("merge_rate: LIVE_VERSIONS reads %0d before RUN, expected %0d", status[7:4], MERGE_RATE_VERSIONS));
        if (watched_wait_cycles(snapshot_cycles) > 0) fail("merge_rate: state packets or empty draws waited while the base was held");
        if (output_vertices != 0) fail("merge_rate: the held vertex came out while RUN was clear");

        // Set RUN and read STATUS back to back until every version has merged
        set_ctrl(CTRL_RUN);
        run_cycle = cycle;
        reads = 0;
        late = 0;
        shown = MERGE_RATE_VERSIONS;
        last_live = -1;
        cleared = -1;
        first_late = -1;
        forever begin
            read_status(status);
            begun = apb_setup_cycle;
            reads++;
            if (output_vertices == 0) begin
                if (begun - run_cycle > MERGE_RATE_WINDOW) fatal($sformatf("merge_rate: the held vertex is not out %0d cycles after RUN", begun - run_cycle));
                if (status[7:4] != 4'd0) continue;
                fail("merge_rate: LIVE_VERSIONS reads 0 before the held vertex's beat 1 was taken");
                break;
            end
            begun -= vertex_out_cycles[0];

            // Note each merge as LIVE_VERSIONS steps down
            if (int'(status[7:4]) != shown) begin
                say($sformatf("merge_rate: LIVE_VERSIONS reads %0d at a STATUS read begun %0d cycles after beat 1", status[7:4], begun));
                shown = int'(status[7:4]);
            end
            if (status[7:4] == 4'd0) begin
                cleared = begun;
                break;
            end
            last_live = begun;
            if (begun >= MERGE_RATE_LIMIT) begin
                if (late == 0) first_late = begun;
                late++;
            end
            if (begun > MERGE_RATE_WINDOW) break;
        end

        // Report the merge time
        if (cleared < 0) begin
            fail($sformatf("merge_rate: LIVE_VERSIONS still reads %0d %0d cycles after beat 1", status[7:4], begun));
        end else begin
            say($sformatf("merge_rate: first STATUS read with LIVE_VERSIONS 0 begun %0d cycles after beat 1, last with live versions begun %0d cycles after, %0d reads",
                          cleared, last_live, reads));
        end
        if (late > 0) begin
            fail($sformatf("merge_rate: %0d STATUS reads begun %0d to %0d cycles after beat 1 showed live versions, limit %0d",
                           late, first_late, last_live, MERGE_RATE_LIMIT));
        end

        // Read the merged base with the draws that follow
        for (int p = sealed; p < source.packet_first.size(); p++) send_packet(source, p);
        wait_sent();
        finish_case(source, 4000);
        say($sformatf("merge_rate: %0d vertices checked", output_vertices));
    endtask

    // Reset, configuration and microcode common to every run
    task automatic start_up();
        logic [31:0] data;
        #1;
        drop_rst_n();
        drop_presetn();
        repeat (4) @(posedge clk);
        #(3.3);
        presetn = 1'b1;
        #(5.9);
        rst_n = 1'b1;
        wait_command_ready("start-up");
        apb_expect(ADDR_CTRL, 32'h3, 32'h0, "CTRL after reset");
        apb_expect(ADDR_UCODE_ADDR, 32'hFF, 32'h0, "UCODE_ADDR after reset");
        apb_read(ADDR_CONFIG, data);
        lanes = int'(data[3:0]);
        say($sformatf("CONFIG reads %08h: %0d lanes", data, lanes));
        if (lanes != 2 && lanes != 4) fail($sformatf("CONFIG.LANES is %0d, not 2 or 4", lanes));
        wait_status_idle(0, "start-up");
        check_vertex_count("start-up");
        load_ucode();
        load_microcode();
    endtask

    // Test selected by name, started once the common start-up is done
    localparam int TESTS = 17;
    localparam string TEST_NAMES [TESTS] = '{"workload", "latency", "small_draws", "versions", "viewport", "lights",
                                             "protocol", "arith", "apb", "reset_core", "reset_apb", "backpressure",
                                             "respin", "operands", "stalls", "merges", "merge_rate"};
    int started_test = -1;

    initial begin : main
        int selected;
        if (!$value$plusargs("test=%s", test_name)) test_name = "";
        if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("revision=%d", revision)) revision = 0;
        if (!$value$plusargs("print_errors=%d", printed_errors)) printed_errors = PRINTED_ERRORS;
        void'($urandom(seed));
        say($sformatf("test %s, revision %0d, clk %0.2f ns, pclk %0.2f ns, cases from %s", test_name, revision, clk_period, PCLK_PERIOD, case_root));
        if (revision != 0 && revision != 1) fatal($sformatf("revision %0d is not 0 or 1", revision));
        selected = -1;
        for (int i = 0; i < TESTS; i++) if (TEST_NAMES[i] == test_name) selected = i;
        if (selected < 0) fatal($sformatf("no test named '%s'", test_name));
        start_up();
        started_test = selected;
    end

    // One process per test, which keeps each compiled function small
    initial begin wait (started_test == 0);  test_workload();       conclude(); end
    initial begin wait (started_test == 1);  test_latency();        conclude(); end
    initial begin wait (started_test == 2);  test_small_draws();    conclude(); end
    initial begin wait (started_test == 3);  test_versions();       conclude(); end
    initial begin wait (started_test == 4);  test_case("viewport"); conclude(); end
    initial begin wait (started_test == 5);  test_lights();         conclude(); end
    initial begin wait (started_test == 6);  test_case("protocol"); conclude(); end
    initial begin wait (started_test == 7);  test_arith();          conclude(); end
    initial begin wait (started_test == 8);  test_apb();            conclude(); end
    initial begin wait (started_test == 9);  test_reset_core();     conclude(); end
    initial begin wait (started_test == 10); test_reset_apb();      conclude(); end
    initial begin wait (started_test == 11); test_backpressure();   conclude(); end
    initial begin wait (started_test == 12); test_respin();         conclude(); end
    initial begin wait (started_test == 13); test_operands();       conclude(); end
    initial begin wait (started_test == 14); test_stalls();         conclude(); end
    initial begin wait (started_test == 15); test_merges();         conclude(); end
    initial begin wait (started_test == 16); test_merge_rate();     conclude(); end

endmodule
