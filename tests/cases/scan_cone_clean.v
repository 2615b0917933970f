// Case for make scan-cone-faults: scan_in reaches only the SI pin of a scan
// flop whose SE pin comes from scan_en.
module scan_cone_case (clk, scan_en, scan_in, d, q);
  input clk, scan_en, scan_in, d;
  output q;
  wire scan_buf, qn;
  BUFx2_ASAP7_75t_R u_buf (.A(scan_in), .Y(scan_buf));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_buf), .QN(qn));
  INVx1_ASAP7_75t_R u_inv (.A(qn), .Y(q));
endmodule
