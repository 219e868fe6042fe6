// APB registers and core handshakes

module tnl_apb
    import tnl_pkg::*;
(
    // APB
    input  logic        pclk,
    input  logic        apb_rst_n,
    input  logic        psel,
    // The answer is registered in the setup phase, so penable is not
    // needed, and paddr[1:0] are ignored
    // verilator lint_off UNUSEDSIGNAL
    input  logic        penable,
    input  logic        pwrite,
    input  logic [11:0] paddr,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // core clock, reset and test
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    // control
    output logic        run,
    output logic        parity_inject,
    output logic        ucode_wr_valid,
    output logic [7:0]  ucode_wr_addr,
    output logic [63:0] ucode_wr_data,
    input  logic        seq_idle,

    // status
    input  logic        input_empty,
    input  logic        out_empty,
    input  logic        obuf_empty,
    input  logic        parity_error,
    input  logic        protocol_error,
    input  logic [3:0]  live_versions,
    input  logic        vertex_sent,

    // respin tap, unused in this revision
    // verilator lint_off UNUSEDSIGNAL
    input  logic        color_over_one
    // verilator lint_on UNUSEDSIGNAL
);

    // Register words, byte address bits 11:2
    localparam logic [9:0] WORD_CTRL       = 10'd0;
    localparam logic [9:0] WORD_STATUS     = 10'd1;
    localparam logic [9:0] WORD_UCODE_ADDR = 10'd2;
    localparam logic [9:0] WORD_UCODE_LO   = 10'd3;
    localparam logic [9:0] WORD_UCODE_HI   = 10'd4;
    localparam logic [9:0] WORD_CONFIG     = 10'd5;

    // Resets across the domains
    logic        core_rst_pclk_n;
    logic        apb_rst_clk_n;
    logic        apb_end_rst_n;
    logic        core_end_rst_n;
    logic        core_in_reset;
    logic        handshake_armed;

    // Decode
    logic [9:0]  word_address;
    logic        unmapped;
    logic        status_read;
    logic        ucode_write;
    logic        local_write;
    logic [31:0] local_data;

    // Bus answer
    logic        answer_due;
    logic        answer_local;
    logic        answer_refused;
    logic        answer;
    logic        answer_error;
    logic [31:0] answer_data;
    logic        read_data_clk;

    // APB registers
    logic        run_register;
    logic        parity_inject_register;
    logic [7:0]  ucode_address;
    logic [31:0] ucode_low;
    logic [31:0] ucode_high;
    logic [7:0]  ucode_write_address;
    logic        ucode_low_clk;
    logic        ucode_high_clk;

    // Handshakes
    logic        status_start;
    logic        status_finish;
    logic        status_pending;
    logic        status_acknowledged;
    // The respin clears its spare flag flop with status_take
    (* keep *)
    logic        status_take;
    logic        ucode_start;
    logic        ucode_finish;
    logic        ucode_pending;
    logic        ucode_acknowledged;
    logic        ucode_take;

    // Core status
    logic        idle;
    logic        parity_error_flag;
    logic        protocol_error_flag;
    logic        color_saturation_flag;
    logic [15:0] vertex_count;
    logic [7:0]  status_core;
    logic [15:0] vertex_count_core;
    logic        status_clk;

    // Core microcode answer
    logic        ucode_allowed;
    logic        ucode_error;

    // Bring each reset into the other domain
    tnl_reset_sync u_core_reset_pclk (
        .clk       (pclk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_pclk_n)
    );

    tnl_reset_sync u_apb_reset_clk (
        .clk       (clk),
        .rst_n_in  (apb_rst_n),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_clk_n)
    );

    assign apb_end_rst_n  = apb_rst_n && core_rst_pclk_n;
    assign core_end_rst_n = core_rst_n && apb_rst_clk_n;

    // The bus answer reads a core reset only through this synchronizer,
    // since the reset synchronizer's output falls asynchronously
    tnl_sync u_core_reset_state_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (!core_rst_pclk_n),
        .q     (core_in_reset)
    );

    // Start a handshake only from the second cycle after its APB end leaves
    // reset. core_in_reset lags that reset and restarts at 0 after an APB
    // reset, so an earlier request could reach the core after the bus has
    // answered with pslverr.
    always_ff @(posedge pclk or negedge apb_end_rst_n) begin
        if (!apb_end_rst_n) begin
            handshake_armed <= 1'b0;
        end else begin
            handshake_armed <= 1'b1;
        end
    end

    // Decode the word address; paddr[1:0] are ignored
    assign word_address = paddr[11:2];
    assign unmapped     = word_address > WORD_CONFIG;
    assign status_read  = (word_address == WORD_STATUS) && !pwrite;
    assign ucode_write  = (word_address == WORD_UCODE_HI) && pwrite;

    always_comb begin
        case (word_address)
            WORD_CTRL:       local_data = {30'd0, parity_inject_register, run_register};
            WORD_UCODE_ADDR: local_data = {24'd0, ucode_address};
            WORD_CONFIG:     local_data = {28'd0, 4'(LANES)};
            default:         local_data = 32'd0;
        endcase
    end

    // Answer a transfer at once, or start its handshake and wait
    assign answer_due     = psel && !pready && !status_pending && !ucode_pending;
    assign answer_local   = answer_due && !status_read && !ucode_write;
    assign answer_refused = answer_due && (status_read || ucode_write) && core_in_reset;
    assign status_start   = answer_due && status_read && !core_in_reset && handshake_armed &&
                            !status_acknowledged;
    assign ucode_start    = answer_due && ucode_write && !core_in_reset && handshake_armed &&
                            !ucode_acknowledged;
    assign local_write    = answer_local && pwrite;

    // End a handshake on its acknowledge, or with pslverr once the core is in reset
    assign status_finish  = status_pending && (status_acknowledged || core_in_reset);
    assign ucode_finish   = ucode_pending && (ucode_acknowledged || core_in_reset);

    assign answer       = answer_local || answer_refused || status_finish || ucode_finish;
    assign answer_error = (answer_local && unmapped) || answer_refused ||
                          (status_finish && !status_acknowledged) ||
                          (ucode_finish && (!ucode_acknowledged || ucode_error));
    assign answer_data  = (status_finish && status_acknowledged) ?
                          {vertex_count_core, 8'd0, status_core} :
                          (answer_local ? local_data : 32'd0);

    // Bus answer and APB registers
    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            pready                 <= 1'b0;
            pslverr                <= 1'b0;
            status_pending         <= 1'b0;
            ucode_pending          <= 1'b0;
            run_register           <= 1'b0;
            parity_inject_register <= 1'b0;
            ucode_address          <= 8'd0;
        end else begin
            pready         <= answer;
            pslverr        <= answer_error;
            status_pending <= status_start || (status_pending && !status_finish);
            ucode_pending  <= ucode_start || (ucode_pending && !ucode_finish);

            if (local_write && (word_address == WORD_CTRL)) begin
                run_register           <= pwdata[0];
                parity_inject_register <= pwdata[1];
            end

            // Step UCODE_ADDR only after a write that the core performed
            if (local_write && (word_address == WORD_UCODE_ADDR)) begin
                ucode_address <= pwdata[7:0];
            end else if (ucode_finish && ucode_acknowledged && !ucode_error) begin
                ucode_address <= ucode_address + 8'd1;
            end
        end
    end

    tnl_clock_gate u_read_data_gate (
        .clk         (pclk),
        .enable      (answer),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
        prdata <= answer_data;
    end

    // Hold the microcode words for the core
    tnl_clock_gate u_ucode_low_gate (
        .clk         (pclk),
        .enable      (local_write && (word_address == WORD_UCODE_LO)),
        .test_enable (scan_en),
        .gated_clk   (ucode_low_clk)
    );

    always_ff @(posedge ucode_low_clk) begin
        ucode_low <= pwdata;
    end

    // Copy UCODE_ADDR beside the upper word, so that an APB reset of
    // UCODE_ADDR cannot move a write that the core is performing
    tnl_clock_gate u_ucode_high_gate (
        .clk         (pclk),
        .enable      (ucode_start),
        .test_enable (scan_en),
        .gated_clk   (ucode_high_clk)
    );

    always_ff @(posedge ucode_high_clk) begin
        ucode_high          <= pwdata;
        ucode_write_address <= ucode_address;
    end

    // Handshakes
    tnl_apb_handshake u_status_handshake (
        .pclk           (pclk),
        .apb_rst_n      (apb_rst_n),
        .apb_end_rst_n  (apb_end_rst_n),
        .start          (status_start),
        .finish         (status_finish),
        .acknowledged   (status_acknowledged),
        .clk            (clk),
        .core_end_rst_n (core_end_rst_n),
        .take           (status_take)
    );

    tnl_apb_handshake u_ucode_handshake (
        .pclk           (pclk),
        .apb_rst_n      (apb_rst_n),
        .apb_end_rst_n  (apb_end_rst_n),
        .start          (ucode_start),
        .finish         (ucode_finish),
        .acknowledged   (ucode_acknowledged),
        .clk            (clk),
        .core_end_rst_n (core_end_rst_n),
        .take           (ucode_take)
    );

    // Control bits into the core
    tnl_sync #(
        .WIDTH (2)
    ) u_control_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     ({parity_inject_register, run_register}),
        .q     ({parity_inject, run})
    );

    // Sticky flags and the vertex count
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            parity_error_flag   <= 1'b0;
            protocol_error_flag <= 1'b0;
            vertex_count        <= 16'd0;
        end else begin
            // Clear a flag at the snapshot edge, which captures it, but keep an event of that cycle
            parity_error_flag   <= parity_error || (parity_error_flag && !status_take);
            protocol_error_flag <= protocol_error || (protocol_error_flag && !status_take);

            if (vertex_sent) begin
                vertex_count <= vertex_count + 16'd1;
            end
        end
    end

    assign idle = seq_idle && input_empty && out_empty && obuf_empty;

    // Reserved flag, tied low in this revision. The respin drives the D pin
    // of status_core[3] from a spare flop that color_over_one sets and
    // status_take clears.
    assign color_saturation_flag = 1'b0;

    // Take the status snapshot
    tnl_clock_gate u_status_gate (
        .clk         (clk),
        .enable      (status_take),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
        status_core       <= {live_versions, color_saturation_flag, protocol_error_flag,
                              parity_error_flag, idle};
        vertex_count_core <= vertex_count;
    end

    // Write microcode only while RUN is clear and the sequencer is idle
    assign ucode_allowed  = !run && seq_idle;
    assign ucode_wr_valid = ucode_take && ucode_allowed;
    assign ucode_wr_addr  = ucode_write_address;
    assign ucode_wr_data  = {ucode_high, ucode_low};

    always_ff @(posedge clk) begin
        if (ucode_take) begin
            ucode_error <= !ucode_allowed;
        end
    end

endmodule
