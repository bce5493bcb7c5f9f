// ============================================================================
// a1_resized.v  One spare gate joined and one logic cell resized
// ============================================================================

module demo (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire tie_low;
  wire tie_high;
  wire a1_p0;
  wire open1;
  wire open2;
  wire open3;

  NAND2x2_ASAP7_75t_R u_logic (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_out (.A(a1_p0), .Y(y));
  TIELOx1_ASAP7_75t_L \u_spare.u_tie_low (.L(tie_low));
  TIEHIx1_ASAP7_75t_L \u_spare.u_tie_high (.H(tie_high));
  NAND2xp5_ASAP7_75t_L \u_spare.u_nand_0 (.A(n1), .B(n1), .Y(a1_p0));
  NAND2xp5_ASAP7_75t_L \u_spare.u_nand_1 (.A(tie_high), .B(tie_high), .Y(open1));
  NOR2xp33_ASAP7_75t_L \u_spare.u_nor_0 (.A(tie_low), .B(tie_low), .Y(open2));
  NOR2xp33_ASAP7_75t_L \u_spare.u_nor_1 (.A(tie_low), .B(tie_low), .Y(open3));
endmodule
