// Case for make scan-cone-faults: as scan_cone_clean.v, with a second scan
// flop whose SE pin comes from a functional input, not from scan_en, so the
// scan select check must fail while the scan_in fan-out check passes.
module scan_cone_case (clk, scan_en, scan_in, d, q);
  input clk, scan_en, scan_in, d;
  output q;
  wire scan_buf, qn, qn_func;
  BUFx2_ASAP7_75t_R u_buf (.A(scan_in), .Y(scan_buf));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_buf), .QN(qn));
  SDFHx1_ASAP7_75t_R u_func (.CLK(clk), .D(qn), .SE(d), .SI(qn), .QN(qn_func));
  NAND2xp33_ASAP7_75t_R u_out (.A(qn), .B(qn_func), .Y(q));
endmodule
