// Command parser

module tnl_parser (
    input  logic        clk,
    input  logic        rst_n,

    // command stream
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic [63:0] s_axis_tdata,
    input  logic        s_axis_tlast,

    // versions in the state store
    input  logic        base_clear_busy,
    input  logic        version_is_open,
    input  logic        version_can_open,
    input  logic [2:0]  newest_version,
    output logic        version_open,
    output logic        version_seal,

    // state row writes
    output logic        row_write_valid,
    input  logic        row_write_ready,
    output logic [5:0]  row_write_row,
    output logic        row_write_half,
    output logic [63:0] row_write_data,

    // version use
    output logic        vertex_accept,
    output logic [2:0]  vertex_accept_version,
    output logic        draw_busy,
    output logic [2:0]  draw_busy_version,

    // per-draw constant reads
    output logic        const_request,
    output logic [2:0]  const_request_version,
    input  logic        const_grant,

    // vertex beats to the input buffer
    output logic        beat_valid,
    input  logic        beat_ready,
    output logic [47:0] beat_data,
    output logic        beat_last,
    output logic        beat_draw_last,
    output logic        parser_empty,

    // draw descriptors to the sequencer
    output logic        draw_valid,
    input  logic        draw_ready,
    output logic [7:0]  draw_entry,
    output logic [3:0]  draw_lights,
    output logic        draw_normals,
    output logic [2:0]  draw_version,

    output logic        protocol_error
);

    localparam logic [3:0] OPCODE_STATE = 4'd1;
    localparam logic [3:0] OPCODE_DRAW  = 4'd2;
    localparam int         QUEUE_DEPTH  = 4;

    typedef enum logic [2:0] {
        PHASE_HEADER,
        PHASE_STATE,
        PHASE_ROW_PAD,
        PHASE_DRAW,
        PHASE_VERTEX_PAD,
        PHASE_DISCARD
    } phase_t;

    phase_t      phase;

    // Input and skid registers
    logic        in_valid;
    logic [63:0] in_data;
    logic        in_last;
    logic        skid_valid;
    logic [63:0] skid_data;
    logic        skid_last;
    logic        in_take;
    logic        in_free;
    logic        stream_accept;
    logic        skid_valid_next;

    // Packet progress
    logic [6:0]  row_index;
    logic        row_half;
    logic        overflow_reported;
    logic [1:0]  vertex_beat;
    logic        current_normals;
    logic [2:0]  current_version;
    logic        const_wait;
    logic        error_event;

    // Descriptor queue
    logic [QUEUE_DEPTH-1:0][15:0] queue_entry;
    logic [1:0]  queue_read;
    logic [1:0]  queue_write;
    logic [2:0]  queue_count;
    logic        queue_empty;
    logic        queue_full;
    logic        queue_push;
    logic        queue_pop;
    logic [15:0] header_descriptor;
    logic [15:0] draw_descriptor;

    // Header decode
    logic [3:0]  opcode;
    logic        header_phase;
    logic        state_header;
    logic        draw_header;
    logic        other_header;
    logic        state_header_go;
    logic        draw_header_go;
    logic        other_header_go;
    logic        lights_over;
    logic [3:0]  lights_clamped;

    // Payload decode
    logic        row_in_range;
    logic        state_beat;
    logic        state_beat_go;
    logic        row_pad_go;
    logic        draw_beat;
    logic        first_beat_hold;
    logic        draw_beat_go;
    logic        vertex_pad_go;
    logic        beat_is_last;
    logic        discard_go;

    assign in_free       = !in_valid || in_take;
    assign stream_accept = s_axis_tvalid && s_axis_tready;

    // Decode the header in the input register
    assign opcode       = in_data[63:60];
    assign header_phase = in_valid && (phase == PHASE_HEADER);
    assign state_header = header_phase && (opcode == OPCODE_STATE);
    assign draw_header  = header_phase && (opcode == OPCODE_DRAW);
    assign other_header = header_phase && (opcode != OPCODE_STATE) && (opcode != OPCODE_DRAW);

    assign lights_over    = in_data[11:8] > 4'd8;
    assign lights_clamped = lights_over ? 4'd8 : in_data[11:8];

    // Hold a STATE header while all seven delta slots are live
    assign state_header_go = state_header && (version_is_open || version_can_open);
    assign draw_header_go  = draw_header && (in_last || !queue_full);
    assign other_header_go = other_header;

    // Write state rows, dropping rows past 63
    assign row_in_range  = !row_index[6];
    assign state_beat    = in_valid && (phase == PHASE_STATE);
    assign state_beat_go = state_beat && (!row_in_range || row_write_ready);
    assign row_pad_go    = (phase == PHASE_ROW_PAD) && row_write_ready;

    assign row_write_valid = (state_beat && row_in_range) || (phase == PHASE_ROW_PAD);
    assign row_write_row   = row_index[5:0];
    assign row_write_half  = row_half || (phase == PHASE_ROW_PAD);
    assign row_write_data  = (phase == PHASE_ROW_PAD) ? 64'd0 : in_data;

    // Hold the first vertex beat until the constant queue has room
    assign beat_is_last    = vertex_beat == {current_normals, 1'b1};
    assign draw_beat       = in_valid && (phase == PHASE_DRAW);
    assign first_beat_hold = const_wait && !const_grant;
    assign draw_beat_go    = draw_beat && !first_beat_hold && beat_ready;
    assign vertex_pad_go   = (phase == PHASE_VERTEX_PAD) && beat_ready;

    assign beat_valid     = (draw_beat && !first_beat_hold) || (phase == PHASE_VERTEX_PAD);
    assign beat_data      = (phase == PHASE_VERTEX_PAD) ? 48'd0 : {in_data[55:32], in_data[23:0]};
    assign beat_last      = beat_is_last;
    assign beat_draw_last = beat_is_last && ((phase == PHASE_VERTEX_PAD) || in_last);

    assign discard_go = in_valid && (phase == PHASE_DISCARD);

    assign in_take = state_header_go || draw_header_go || other_header_go ||
                     state_beat_go || draw_beat_go || discard_go;

    // Report version events to the state store
    assign version_open          = state_header_go && !version_is_open;
    assign version_seal          = draw_header_go;
    assign vertex_accept         = draw_beat_go && (vertex_beat == 2'd0);
    assign vertex_accept_version = current_version;
    assign draw_busy_version     = current_version;
    assign const_request         = const_wait;
    assign const_request_version = current_version;

    // Flag vertex words held here, including a first beat behind a DRAW header in the skid register
    assign parser_empty = !(((phase == PHASE_DRAW) && (in_valid || skid_valid)) ||
                            (phase == PHASE_VERTEX_PAD) ||
                            (in_valid && skid_valid && !in_last && (opcode == OPCODE_DRAW) &&
                             (phase != PHASE_STATE) && (phase != PHASE_DISCARD)));

    // Load the input register from the skid register first
    assign skid_valid_next = !in_free && (skid_valid || stream_accept);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid      <= 1'b0;
            skid_valid    <= 1'b0;
            s_axis_tready <= 1'b0;
        end else begin
            if (in_free) begin
                in_valid <= skid_valid || stream_accept;
            end
            skid_valid    <= skid_valid_next;
            s_axis_tready <= !skid_valid_next && !base_clear_busy;
        end
    end

    always_ff @(posedge clk) begin
        if (in_free) begin
            in_data <= skid_valid ? skid_data : s_axis_tdata;
            in_last <= skid_valid ? skid_last : s_axis_tlast;
        end
        if (!in_free && stream_accept) begin
            skid_data <= s_axis_tdata;
            skid_last <= s_axis_tlast;
        end
    end

    // Step through the packets
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase             <= PHASE_HEADER;
            row_index         <= 7'd0;
            row_half          <= 1'b0;
            overflow_reported <= 1'b0;
            vertex_beat       <= 2'd0;
            current_normals   <= 1'b0;
            current_version   <= 3'd0;
            const_wait        <= 1'b0;
            draw_busy         <= 1'b0;
        end else begin
            case (phase)
                PHASE_HEADER: begin
                    if (state_header_go) begin
                        row_index         <= {1'b0, in_data[5:0]};
                        row_half          <= 1'b0;
                        overflow_reported <= 1'b0;
                        if (!in_last) begin
                            phase <= PHASE_STATE;
                        end
                    end
                    if (draw_header_go && !in_last) begin
                        phase           <= PHASE_DRAW;
                        vertex_beat     <= 2'd0;
                        current_normals <= in_data[0];
                        current_version <= newest_version;
                        const_wait      <= 1'b1;
                        draw_busy       <= 1'b1;
                    end
                    if (other_header_go && !in_last) begin
                        phase <= PHASE_DISCARD;
                    end
                end

                PHASE_STATE: begin
                    if (state_beat_go) begin
                        if (row_in_range) begin
                            row_half <= !row_half;
                            if (row_half) begin
                                row_index <= row_index + 7'd1;
                            end
                        end else begin
                            overflow_reported <= 1'b1;
                        end
                        if (in_last) begin
                            phase <= (row_in_range && !row_half) ? PHASE_ROW_PAD : PHASE_HEADER;
                        end
                    end
                end

                PHASE_ROW_PAD: begin
                    if (row_pad_go) begin
                        phase <= PHASE_HEADER;
                    end
                end

                PHASE_DRAW: begin
                    if (draw_beat_go) begin
                        vertex_beat <= beat_is_last ? 2'd0 : vertex_beat + 2'd1;
                        if (in_last) begin
                            if (beat_is_last) begin
                                phase     <= PHASE_HEADER;
                                draw_busy <= 1'b0;
                            end else begin
                                phase <= PHASE_VERTEX_PAD;
                            end
                        end
                    end
                end

                PHASE_VERTEX_PAD: begin
                    if (vertex_pad_go) begin
                        vertex_beat <= beat_is_last ? 2'd0 : vertex_beat + 2'd1;
                        if (beat_is_last) begin
                            phase     <= PHASE_HEADER;
                            draw_busy <= 1'b0;
                        end
                    end
                end

                PHASE_DISCARD: begin
                    if (discard_go && in_last) begin
                        phase <= PHASE_HEADER;
                    end
                end

                default: begin
                    phase <= PHASE_HEADER;
                end
            endcase

            if (const_grant) begin
                const_wait <= 1'b0;
            end
        end
    end

    // Pulse the protocol error once per faulty event
    assign error_event = other_header_go ||
                         (draw_header_go && lights_over) ||
                         (state_beat_go && !row_in_range && !overflow_reported) ||
                         (state_beat_go && row_in_range && in_last && !row_half) ||
                         (draw_beat_go && in_last && !beat_is_last);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            protocol_error <= 1'b0;
        end else begin
            protocol_error <= error_event;
        end
    end

    // Pass a descriptor straight through when the queue is empty
    assign header_descriptor = {in_data[23:16], lights_clamped, in_data[0], newest_version};
    assign queue_empty       = queue_count == 3'd0;
    assign queue_full        = queue_count == 3'(QUEUE_DEPTH);
    assign draw_descriptor   = queue_empty ? header_descriptor : queue_entry[queue_read];

    assign draw_valid   = queue_empty ? (draw_header_go && !in_last) : 1'b1;
    assign draw_entry   = draw_descriptor[15:8];
    assign draw_lights  = draw_descriptor[7:4];
    assign draw_normals = draw_descriptor[3];
    assign draw_version = draw_descriptor[2:0];

    assign queue_pop  = !queue_empty && draw_ready;
    assign queue_push = draw_header_go && !in_last && !(queue_empty && draw_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_read  <= 2'd0;
            queue_write <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (queue_push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue_entry[queue_write] <= header_descriptor;
        end
    end

endmodule
