// Small scan netlist for the ATPG's own test, with every fault class and an
// SRAM behind a read-data mux whose select, mode, is held at 1
module tiny (clk, scan_en, mode, a, b, c, x, scan_in, y, z, w, v, v2, u, scan_out);
 input clk;
 input scan_en;
 input mode;
 input a;
 input b;
 input c;
 input x;
 input [0:0] scan_in;
 output y;
 output z;
 output w;
 output v;
 output v2;
 output u;
 output [0:0] scan_out;

 wire n1, n2, n3, n4, n5, q1, gclk, t1, nd, na, p1, p2, p3, rb, nm, h1;
 wire [63:0] rd;

 AND2x2_ASAP7_75t_R u_and (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
 OR2x2_ASAP7_75t_R u_or (.A(n2), .B(c), .Y(y));
 AO21x1_ASAP7_75t_R u_dup (.A1(c), .A2(c), .B(b), .Y(n3));
 SDFHx1_ASAP7_75t_R u_f1 (.CLK(clk), .D(n3), .SE(scan_en), .SI(scan_in[0]), .QN(q1));
 ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(q1), .SE(scan_en), .GCLK(gclk));
 SDFHx1_ASAP7_75t_R u_f2 (.CLK(gclk), .D(n4), .SE(scan_en), .SI(q1), .QN(scan_out[0]));
 AND2x2_ASAP7_75t_R u_x (.A(x), .B(a), .Y(n5));
 OR2x2_ASAP7_75t_R u_or2 (.A(n5), .B(b), .Y(n4));
 TIEHIx1_ASAP7_75t_R u_tie (.H(t1));
 AND2x2_ASAP7_75t_R u_and3 (.A(t1), .B(q1), .Y(z));
 INVx1_ASAP7_75t_R u_dangle (.A(c), .Y(nd));
 INVx1_ASAP7_75t_R u_na (.A(a), .Y(na));
 AND2x2_ASAP7_75t_R u_p1 (.A(a), .B(b), .Y(p1));
 AND2x2_ASAP7_75t_R u_p2 (.A(na), .B(c), .Y(p2));
 AND2x2_ASAP7_75t_R u_p3 (.A(b), .B(c), .Y(p3));
 OR3x1_ASAP7_75t_R u_f (.A(p1), .B(p2), .C(p3), .Y(w));
 fakeram_256x64 u_ram (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(8'b0), .wd_in(64'b0), .rd_out(rd));
 INVx1_ASAP7_75t_R u_rinv (.A(rd[0]), .Y(rb));
 INVx1_ASAP7_75t_R u_nmode (.A(mode), .Y(nm));
 AO22x1_ASAP7_75t_R u_rmux (.A1(rb), .A2(nm), .B1(mode), .B2(q1), .Y(v));
 AO22x1_ASAP7_75t_R u_rmux2 (.A1(rb), .A2(nm), .B1(mode), .B2(b), .Y(v2));
 AND2x2_ASAP7_75t_R u_hc (.A(nm), .B(c), .Y(h1));
 OR2x2_ASAP7_75t_R u_ho (.A(h1), .B(b), .Y(u));
endmodule
