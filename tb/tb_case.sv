// Command case and its packets

class tb_case;

    string name;
    logic [64:0] commands [$];
    logic [64:0] expected [$];
    logic [63:0] colors [$];
    int unsigned meta [5];

    // Packets
    int packet_first [$];
    int packet_last [$];
    int packet_opcode [$];

    // Draws that have vertices
    int draw_packet [$];
    int draw_first_vertex [$];
    int draw_vertices [$];
    int draw_lights [$];
    bit draw_normals [$];

    // Vertices, in the order the engine sends them
    int vertex_first_beat [$];
    int vertex_beats [$];
    bit beat_starts_vertex [$];

    function new(string case_name);
        name = case_name;
    endfunction

    // Split the command stream into packets, draws and vertices
    function void parse();
        int beat;
        beat = 0;
        beat_starts_vertex.delete();
        foreach (commands[i]) beat_starts_vertex.push_back(1'b0);
        while (beat < commands.size()) begin
            int first;
            int last;
            logic [63:0] header;
            first = beat;
            last = beat;
            while (!commands[last][64] && last + 1 < commands.size()) last++;
            header = commands[first][63:0];
            packet_first.push_back(first);
            packet_last.push_back(last);
            packet_opcode.push_back(int'(header[63:60]));
            if (header[63:60] == 4'd2 && last > first) begin
                int per_vertex;
                per_vertex = header[0] ? 4 : 2;
                draw_packet.push_back(packet_first.size() - 1);
                draw_first_vertex.push_back(vertex_first_beat.size());
                draw_vertices.push_back((last - first + per_vertex - 1) / per_vertex);
                draw_lights.push_back(int'(header[11:8]));
                draw_normals.push_back(header[0]);
                for (int b = first + 1; b <= last; b += per_vertex) begin
                    vertex_first_beat.push_back(b);
                    vertex_beats.push_back((last - b + 1 < per_vertex) ? last - b + 1 : per_vertex);
                    beat_starts_vertex[b] = 1'b1;
                end
            end
            beat = last + 1;
        end
    endfunction

    // Find the two beats that last wrote a row before a draw
    function bit state_row(int draw, int row, output logic [63:0] low_words, output logic [63:0] high_words);
        bit found;
        found = 0;
        low_words = '0;
        high_words = '0;
        for (int p = 0; p < draw_packet[draw]; p++) begin
            int first_row;
            int rows;
            if (packet_opcode[p] != 1) continue;
            first_row = int'(commands[packet_first[p]][5:0]);
            rows = (packet_last[p] - packet_first[p]) / 2;
            if (row >= first_row && row < first_row + rows) begin
                low_words = commands[packet_first[p] + 1 + 2 * (row - first_row)][63:0];
                high_words = commands[packet_first[p] + 2 + 2 * (row - first_row)][63:0];
                found = 1;
            end
        end
        return found;
    endfunction

    // Find the first draw with a light count and normals
    function int find_draw(int lights, bit normals);
        foreach (draw_packet[d]) begin
            if (draw_lights[d] == lights && draw_normals[d] == normals) return d;
        end
        return -1;
    endfunction

    // Tell whether a vertex has a U4.12 channel above 1.0
    function bit vertex_saturated(int vertex);
        for (int c = 0; c < 4; c++) begin
            if (colors[vertex][16 * c +: 16] > 16'h1000) return 1;
        end
        return 0;
    endfunction

    function bit draw_saturated(int draw);
        for (int k = 0; k < draw_vertices[draw]; k++) begin
            if (vertex_saturated(draw_first_vertex[draw] + k)) return 1;
        end
        return 0;
    endfunction

    // Find the draw of a packet, or -1
    function int packet_draw(int packet);
        foreach (draw_packet[d]) begin
            if (draw_packet[d] == packet) return d;
        end
        return -1;
    endfunction

    // Find the longest position-only draw whose every vertex is above 1.0
    function int find_saturated_draw();
        int found;
        found = -1;
        foreach (draw_packet[d]) begin
            bit every;
            every = !draw_normals[d] && draw_lights[d] == 0;
            for (int k = 0; k < draw_vertices[d]; k++) begin
                if (!vertex_saturated(draw_first_vertex[d] + k)) every = 0;
            end
            if (every && (found < 0 || draw_vertices[d] > draw_vertices[found])) found = d;
        end
        return found;
    endfunction

    // Tell whether a STATE packet follows the last DRAW
    function bit ends_with_open_version();
        int last_state;
        int last_draw;
        last_state = -1;
        last_draw = -1;
        foreach (packet_opcode[p]) begin
            if (packet_opcode[p] == 1) last_state = p;
            if (packet_opcode[p] == 2) last_draw = p;
        end
        return last_state > last_draw;
    endfunction

endclass
