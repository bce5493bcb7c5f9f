// ============================================================================
// a1_four.v  The same netlist with four spare gates joined
// ============================================================================

module demo (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire tie_low;
  wire tie_high;
  wire a1_p0;
  wire a1_p1;
  wire a1_p2;
  wire a1_p3;

  NAND2x1_ASAP7_75t_R u_logic (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_out (.A(a1_p3), .Y(y));
  TIELOx1_ASAP7_75t_L \u_spare.u_tie_low (.L(tie_low));
  TIEHIx1_ASAP7_75t_L \u_spare.u_tie_high (.H(tie_high));
  NAND2xp5_ASAP7_75t_L \u_spare.u_nand_0 (.A(a), .B(b), .Y(a1_p0));
  NAND2xp5_ASAP7_75t_L \u_spare.u_nand_1 (.A(a1_p0), .B(tie_high), .Y(a1_p1));
  NOR2xp33_ASAP7_75t_L \u_spare.u_nor_0 (.A(a1_p1), .B(n1), .Y(a1_p2));
  NOR2xp33_ASAP7_75t_L \u_spare.u_nor_1 (.A(a1_p2), .B(a1_p2), .Y(a1_p3));
endmodule
