module slvt_heavy (
  input a,
  input b,
  output y
);

  wire inverted;
  wire nand_out;
  wire restored;

  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(inverted));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(inverted), .B(b), .Y(nand_out));
  INVx1_ASAP7_75t_R u_restore (.A(nand_out), .Y(restored));
  BUFx2_ASAP7_75t_L u_out (.A(restored), .Y(y));

endmodule
