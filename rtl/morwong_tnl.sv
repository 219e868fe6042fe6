// Morwong-TNL top level

module morwong_tnl (
    // core clock and reset
    input  logic        clk,
    input  logic        rst_n,

    // command stream
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic [63:0] s_axis_tdata,
    input  logic        s_axis_tlast,

    // vertex stream
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tlast,

    // APB
    input  logic        pclk,
    input  logic        presetn,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [11:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);


    // Reset synchronizers
    logic core_rst_n;
    logic apb_rst_n;

    tnl_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    tnl_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_n)
    );

    // Input buffer to sequencer: vertex beats
    logic        vtx_valid;
    logic        vtx_ready;
    logic [47:0] vtx_data;
    logic        vtx_beat_last;
    logic        vtx_draw_last;

    // Draw descriptors
    logic        draw_valid;
    logic        draw_ready;
    logic [7:0]  draw_entry;
    logic [3:0]  draw_lights;
    logic        draw_normals;
    logic [2:0]  draw_version;

    // Version tables for the lookup
    logic [2:0]        base_version;
    logic [7:0]        slot_live;
    logic [7:0][2:0]   slot_version;
    logic [7:0][63:0]  slot_mask;
    logic              port0_wr_valid;
    logic [8:0]        port0_wr_addr;
    logic              vertex_done_valid;
    logic [2:0]        vertex_done_version;

    // Bank read port
    logic              bank_rd_en;
    logic [8:0]        bank_rd_addr;
    logic [3:0][31:0]  bank_rd_data;

    // Per-draw constants
    logic              const_push;
    logic [1:0]        const_index;
    logic [95:0]       const_data;
    logic              const_room;

    // Operand stage
    logic              op_valid;
    logic              op_ctx;
    logic [3:0]        op_dest;
    logic              op_end;
    logic              op_draw_last;
    logic              op_diffuse_off;
    logic [95:0]       op_b;

    // Array results
    logic              res_valid;
    logic              res_ctx;
    logic [3:0]        res_dest;
    logic [23:0]       res_value;
    logic [23:0]       res_aux;

    // Vertex colors from the light accumulator
    logic              color_valid;
    logic              color_ctx;
    logic              color_draw_last;
    logic [47:0]       color_acc;

    // Special-function results
    logic              recip_valid;
    logic              recip_ctx;
    logic [23:0]       recip_value;
    logic              spec_valid;
    logic              spec_ctx;
    logic [23:0]       spec_value;

    // Output unit to output buffer
    logic              ob_valid;
    logic              ob_ready;
    logic [63:0]       ob_data;
    logic              ob_last;
    logic [1:0]        out_credit;
    logic              out_empty;
    logic              vertex_sent;
    logic              color_over_one;

    // Control and status
    logic              run;
    logic              parity_inject;
    logic              ucode_wr_valid;
    logic [7:0]        ucode_wr_addr;
    logic [63:0]       ucode_wr_data;
    logic              seq_idle;
    logic              input_empty;
    logic              obuf_empty;
    logic              parity_error;
    logic              protocol_error;
    logic [3:0]        live_versions;
    logic              diffuse_not_positive;

    // Parser to state store
    logic              base_clear_busy;
    logic              version_is_open;
    logic              version_can_open;
    logic [2:0]        newest_version;
    logic              version_open;
    logic              version_seal;
    logic              row_write_valid;
    logic              row_write_ready;
    logic [5:0]        row_write_row;
    logic              row_write_half;
    logic [63:0]       row_write_data;
    logic              vertex_accept;
    logic [2:0]        vertex_accept_version;
    logic              draw_busy;
    logic [2:0]        draw_busy_version;
    logic              const_request;
    logic [2:0]        const_request_version;
    logic              const_grant;

    // Parser to input buffer
    logic              beat_valid;
    logic              beat_ready;
    logic [47:0]       beat_data;
    logic              beat_last;
    logic              beat_draw_last;
    logic              parser_empty;

    // Command parser
    tnl_parser u_parser (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .s_axis_tvalid         (s_axis_tvalid),
        .s_axis_tready         (s_axis_tready),
        .s_axis_tdata          (s_axis_tdata),
        .s_axis_tlast          (s_axis_tlast),
        .base_clear_busy       (base_clear_busy),
        .version_is_open       (version_is_open),
        .version_can_open      (version_can_open),
        .newest_version        (newest_version),
        .version_open          (version_open),
        .version_seal          (version_seal),
        .row_write_valid       (row_write_valid),
        .row_write_ready       (row_write_ready),
        .row_write_row         (row_write_row),
        .row_write_half        (row_write_half),
        .row_write_data        (row_write_data),
        .vertex_accept         (vertex_accept),
        .vertex_accept_version (vertex_accept_version),
        .draw_busy             (draw_busy),
        .draw_busy_version     (draw_busy_version),
        .const_request         (const_request),
        .const_request_version (const_request_version),
        .const_grant           (const_grant),
        .beat_valid            (beat_valid),
        .beat_ready            (beat_ready),
        .beat_data             (beat_data),
        .beat_last             (beat_last),
        .beat_draw_last        (beat_draw_last),
        .parser_empty          (parser_empty),
        .draw_valid            (draw_valid),
        .draw_ready            (draw_ready),
        .draw_entry            (draw_entry),
        .draw_lights           (draw_lights),
        .draw_normals          (draw_normals),
        .draw_version          (draw_version),
        .protocol_error        (protocol_error)
    );

    // State store with its four banks
    tnl_state u_state (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .parity_inject         (parity_inject),
        .base_clear_busy       (base_clear_busy),
        .version_is_open       (version_is_open),
        .version_can_open      (version_can_open),
        .newest_version        (newest_version),
        .version_open          (version_open),
        .version_seal          (version_seal),
        .row_write_valid       (row_write_valid),
        .row_write_ready       (row_write_ready),
        .row_write_row         (row_write_row),
        .row_write_half        (row_write_half),
        .row_write_data        (row_write_data),
        .vertex_accept         (vertex_accept),
        .vertex_accept_version (vertex_accept_version),
        .draw_busy             (draw_busy),
        .draw_busy_version     (draw_busy_version),
        .vertex_done_valid     (vertex_done_valid),
        .vertex_done_version   (vertex_done_version),
        .base_version          (base_version),
        .slot_live             (slot_live),
        .slot_version          (slot_version),
        .slot_mask             (slot_mask),
        .live_versions         (live_versions),
        .port0_wr_valid        (port0_wr_valid),
        .port0_wr_addr         (port0_wr_addr),
        .bank_rd_en            (bank_rd_en),
        .bank_rd_addr          (bank_rd_addr),
        .bank_rd_data          (bank_rd_data),
        .const_request         (const_request),
        .const_request_version (const_request_version),
        .const_grant           (const_grant),
        .const_room            (const_room),
        .const_push            (const_push),
        .const_index           (const_index),
        .const_data            (const_data)
    );

    // Input buffer
    tnl_ibuf u_ibuf (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .beat_valid     (beat_valid),
        .beat_ready     (beat_ready),
        .beat_data      (beat_data),
        .beat_last      (beat_last),
        .beat_draw_last (beat_draw_last),
        .parser_empty   (parser_empty),
        .vtx_valid      (vtx_valid),
        .vtx_ready      (vtx_ready),
        .vtx_data       (vtx_data),
        .vtx_beat_last  (vtx_beat_last),
        .vtx_draw_last  (vtx_draw_last),
        .input_empty    (input_empty)
    );

    // Sequencer
    tnl_seq u_seq (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .run                 (run),
        .ucode_wr_valid      (ucode_wr_valid),
        .ucode_wr_addr       (ucode_wr_addr),
        .ucode_wr_data       (ucode_wr_data),
        .seq_idle            (seq_idle),
        .vtx_valid           (vtx_valid),
        .vtx_ready           (vtx_ready),
        .vtx_data            (vtx_data),
        .vtx_beat_last       (vtx_beat_last),
        .vtx_draw_last       (vtx_draw_last),
        .draw_valid          (draw_valid),
        .draw_ready          (draw_ready),
        .draw_entry          (draw_entry),
        .draw_lights         (draw_lights),
        .draw_normals        (draw_normals),
        .draw_version        (draw_version),
        .base_version        (base_version),
        .slot_live           (slot_live),
        .slot_version        (slot_version),
        .slot_mask           (slot_mask),
        .port0_wr_valid      (port0_wr_valid),
        .port0_wr_addr       (port0_wr_addr),
        .vertex_done_valid   (vertex_done_valid),
        .vertex_done_version (vertex_done_version),
        .bank_rd_en          (bank_rd_en),
        .bank_rd_addr        (bank_rd_addr),
        .out_credit       (out_credit),
        .op_valid            (op_valid),
        .op_ctx              (op_ctx),
        .op_dest             (op_dest),
        .op_end              (op_end),
        .op_draw_last        (op_draw_last),
        .op_diffuse_off      (op_diffuse_off),
        .op_b                (op_b),
        .res_valid           (res_valid),
        .res_ctx             (res_ctx),
        .res_dest            (res_dest),
        .res_value           (res_value),
        .spec_valid          (spec_valid),
        .spec_ctx            (spec_ctx),
        .spec_value          (spec_value)
    );

    // Dot-product array and light accumulator
    tnl_array u_array (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .bank_rd_data         (bank_rd_data),
        .op_valid             (op_valid),
        .op_ctx               (op_ctx),
        .op_dest              (op_dest),
        .op_end               (op_end),
        .op_draw_last         (op_draw_last),
        .op_diffuse_off       (op_diffuse_off),
        .op_b                 (op_b),
        .res_valid            (res_valid),
        .res_ctx              (res_ctx),
        .res_dest             (res_dest),
        .res_value            (res_value),
        .res_aux              (res_aux),
        .color_valid          (color_valid),
        .color_ctx            (color_ctx),
        .color_draw_last      (color_draw_last),
        .color_acc            (color_acc),
        .parity_error         (parity_error),
        .diffuse_not_positive (diffuse_not_positive)
    );

    // Special-function unit
    tnl_sfu u_sfu (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .res_valid   (res_valid),
        .res_ctx     (res_ctx),
        .res_dest    (res_dest),
        .res_value   (res_value),
        .res_aux     (res_aux),
        .recip_valid (recip_valid),
        .recip_ctx   (recip_ctx),
        .recip_value (recip_value),
        .spec_valid  (spec_valid),
        .spec_ctx    (spec_ctx),
        .spec_value  (spec_value)
    );

    // Output unit
    tnl_out u_out (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .res_valid       (res_valid),
        .res_ctx         (res_ctx),
        .res_dest        (res_dest),
        .res_value       (res_value),
        .recip_valid     (recip_valid),
        .recip_ctx       (recip_ctx),
        .recip_value     (recip_value),
        .color_valid     (color_valid),
        .color_ctx       (color_ctx),
        .color_draw_last (color_draw_last),
        .color_acc       (color_acc),
        .const_push      (const_push),
        .const_index     (const_index),
        .const_data      (const_data),
        .const_room      (const_room),
        .out_credit   (out_credit),
        .out_empty       (out_empty),
        .ob_valid        (ob_valid),
        .ob_ready        (ob_ready),
        .ob_data         (ob_data),
        .ob_last         (ob_last),
        .vertex_sent     (vertex_sent),
        .color_over_one  (color_over_one)
    );

    // Output buffer and vertex stream master
    tnl_obuf u_obuf (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .ob_valid      (ob_valid),
        .ob_ready      (ob_ready),
        .ob_data       (ob_data),
        .ob_last       (ob_last),
        .obuf_empty    (obuf_empty),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast)
    );

    // APB registers and handshakes to the core
    tnl_apb u_apb (
        .pclk                 (pclk),
        .apb_rst_n            (apb_rst_n),
        .psel                 (psel),
        .penable              (penable),
        .pwrite               (pwrite),
        .paddr                (paddr),
        .pwdata               (pwdata),
        .prdata               (prdata),
        .pready               (pready),
        .pslverr              (pslverr),
        .clk                  (clk),
        .core_rst_n           (core_rst_n),
        .test_mode            (test_mode),
        .scan_en              (scan_en),
        .run                  (run),
        .parity_inject        (parity_inject),
        .ucode_wr_valid       (ucode_wr_valid),
        .ucode_wr_addr        (ucode_wr_addr),
        .ucode_wr_data        (ucode_wr_data),
        .seq_idle             (seq_idle),
        .input_empty          (input_empty),
        .out_empty            (out_empty),
        .obuf_empty           (obuf_empty),
        .parity_error         (parity_error),
        .protocol_error       (protocol_error),
        .live_versions        (live_versions),
        .vertex_sent          (vertex_sent),
        .color_over_one       (color_over_one)
    );

    // Scan chains are stitched in the layout flow
    assign scan_out = '0;

endmodule
