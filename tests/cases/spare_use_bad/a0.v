// ============================================================================
// a0.v  Small netlist with one spare group, before a change
// ============================================================================

module demo (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire tie_low;
  wire tie_high;
  wire open0;
  wire open1;
  wire open2;
  wire open3;

  NAND2x1_ASAP7_75t_R u_logic (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_out (.A(n1), .Y(y));
  TIELOx1_ASAP7_75t_L \u_spare.u_tie_low (.L(tie_low));
  TIEHIx1_ASAP7_75t_L \u_spare.u_tie_high (.H(tie_high));
  NAND2xp5_ASAP7_75t_L \u_spare.u_nand_0 (.A(tie_high), .B(tie_high), .Y(open0));
  NAND2xp5_ASAP7_75t_L \u_spare.u_nand_1 (.A(tie_high), .B(tie_high), .Y(open1));
  NOR2xp33_ASAP7_75t_L \u_spare.u_nor_0 (.A(tie_low), .B(tie_low), .Y(open2));
  NOR2xp33_ASAP7_75t_L \u_spare.u_nor_1 (.A(tie_low), .B(tie_low), .Y(open3));
endmodule
