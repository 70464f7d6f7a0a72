// ==============================================================================
// scan_faults.v   Three short scan chains, two of them broken
// ==============================================================================

module scan_faults (clk, scan_en, scan_in, scan_out, data);
  input clk;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input data;
  wire [2:0] first;
  wire [2:0] second;
  wire [2:0] third;

  // Chain 0 is sound
  SDFHx1_ASAP7_75t_R \chain0.stage0  (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(first[0]));
  SDFHx1_ASAP7_75t_R \chain0.stage1  (.CLK(clk), .D(data), .SE(scan_en), .SI(first[0]), .QN(second[0]));
  SDFHx1_ASAP7_75t_R \chain0.stage2  (.CLK(clk), .D(data), .SE(scan_en), .SI(second[0]), .QN(third[0]));
  BUFx2_ASAP7_75t_R \chain0.out  (.A(third[0]), .Y(scan_out[0]));

  // Chain 1 skips its first stage
  SDFHx1_ASAP7_75t_R \chain1.stage0  (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(first[1]));
  SDFHx1_ASAP7_75t_R \chain1.stage1  (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(second[1]));
  SDFHx1_ASAP7_75t_R \chain1.stage2  (.CLK(clk), .D(data), .SE(scan_en), .SI(second[1]), .QN(third[1]));
  BUFx2_ASAP7_75t_R \chain1.out  (.A(third[1]), .Y(scan_out[1]));

  // Chain 2 has a falling-edge stage with no lockup latch
  SDFHx1_ASAP7_75t_R \chain2.stage0  (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[2]), .QN(first[2]));
  SDFLx1_ASAP7_75t_R \chain2.stage1  (.CLK(clk), .D(data), .SE(scan_en), .SI(first[2]), .QN(second[2]));
  SDFHx1_ASAP7_75t_R \chain2.stage2  (.CLK(clk), .D(data), .SE(scan_en), .SI(second[2]), .QN(third[2]));
  BUFx2_ASAP7_75t_R \chain2.out  (.A(third[2]), .Y(scan_out[2]));
endmodule
