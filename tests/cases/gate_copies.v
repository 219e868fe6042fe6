// Hand-made netlist for the equivalence job's folding of clock gate copies
// (make gate-copies-test). u_gate has three copies: copy1 takes its test
// enable through a bufinv_8 pair and its enable through a buffer, and must
// fold; copy2 takes the test enable through one bufinv_8, inverted, and
// copy3 takes another enable, so both must stay.
module gate_copies (clk, en, other_en, scan_en, d, q);
  input clk;
  input en;
  input other_en;
  input scan_en;
  input [3:0] d;
  output [3:0] q;
  wire gclk;
  wire gclk1;
  wire gclk2;
  wire gclk3;
  wire se_n;
  wire se_p;
  wire en_b;
  sky130_fd_sc_hd__sdlclkp_4 u_gate (.CLK(clk), .GATE(en), .SCE(scan_en), .GCLK(gclk));
  sky130_fd_sc_hd__bufinv_8 se_inv1 (.A(scan_en), .Y(se_n));
  sky130_fd_sc_hd__bufinv_8 se_inv2 (.A(se_n), .Y(se_p));
  sky130_fd_sc_hd__buf_2 en_buf (.A(en), .X(en_b));
  sky130_fd_sc_hd__sdlclkp_4 u_gate_copy1 (.CLK(clk), .GATE(en_b), .SCE(se_p), .GCLK(gclk1));
  sky130_fd_sc_hd__sdlclkp_4 u_gate_copy2 (.CLK(clk), .GATE(en), .SCE(se_n), .GCLK(gclk2));
  sky130_fd_sc_hd__sdlclkp_4 u_gate_copy3 (.CLK(clk), .GATE(other_en), .SCE(scan_en), .GCLK(gclk3));
  sky130_fd_sc_hd__dfxtp_1 r0 (.CLK(gclk), .D(d[0]), .Q(q[0]));
  sky130_fd_sc_hd__dfxtp_1 r1 (.CLK(gclk1), .D(d[1]), .Q(q[1]));
  sky130_fd_sc_hd__dfxtp_1 r2 (.CLK(gclk2), .D(d[2]), .Q(q[2]));
  sky130_fd_sc_hd__dfxtp_1 r3 (.CLK(gclk3), .D(d[3]), .Q(q[3]));
endmodule
