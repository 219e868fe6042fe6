// Four-phase handshake from pclk to clk

module tnl_apb_handshake (
    // APB end
    input  logic pclk,
    input  logic apb_rst_n,
    input  logic apb_end_rst_n,
    input  logic start,
    input  logic finish,
    output logic acknowledged,

    // core end
    input  logic clk,
    input  logic core_end_rst_n,
    output logic take
);

    logic request;
    logic request_core;
    logic acknowledge;

    // Hold the request from start to finish
    always_ff @(posedge pclk or negedge apb_end_rst_n) begin
        if (!apb_end_rst_n) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (finish) begin
            request <= 1'b0;
        end
    end

    tnl_sync u_request_sync (
        .clk   (clk),
        .rst_n (core_end_rst_n),
        .d     (request),
        .q     (request_core)
    );

    // Acknowledge a cycle after the request arrives, drop it after the request
    always_ff @(posedge clk or negedge core_end_rst_n) begin
        if (!core_end_rst_n) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_core;
        end
    end

    assign take = request_core && !acknowledge;

    // The acknowledge synchronizer is reset by the APB reset alone, so the
    // bus answer never sees an asynchronous edge from a core reset. A core
    // reset clears the acknowledge at its source instead.
    tnl_sync u_acknowledge_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (acknowledge),
        .q     (acknowledged)
    );

endmodule
