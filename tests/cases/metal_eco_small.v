// Small design for the metal-only ECO's test (tests/cases/metal_eco_build.tcl): one scan flop
// between two gates and an AND at the output. The build adds one spare module.
module metal_eco_small (
  input  clk,
  input  scan_en,
  input  scan_in,
  input  a,
  input  b,
  input  c,
  output y,
  output z
);
  wire n1, n2, qn;
  NAND2x1_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_L u_inv (.A(n1), .Y(n2));
  SDFHx1_ASAP7_75t_L u_q (.CLK(clk), .D(n2), .SE(scan_en), .SI(scan_in), .QN(qn));
  BUFx2_ASAP7_75t_L u_buf (.A(qn), .Y(y));
  AND2x2_ASAP7_75t_L u_and (.A(c), .B(qn), .Y(z));
endmodule
