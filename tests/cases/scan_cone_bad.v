// Case for make scan-cone-faults: as scan_cone_clean.v, but scan_in also
// reaches the D pin of a plain flop, so the check must fail.
module scan_cone_case (clk, scan_en, scan_in, d, q);
  input clk, scan_en, scan_in, d;
  output q;
  wire scan_buf, qn, qn_plain;
  BUFx2_ASAP7_75t_R u_buf (.A(scan_in), .Y(scan_buf));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_buf), .QN(qn));
  DFFHQNx1_ASAP7_75t_R u_plain (.CLK(clk), .D(scan_buf), .QN(qn_plain));
  NAND2xp33_ASAP7_75t_R u_out (.A(qn), .B(qn_plain), .Y(q));
endmodule
