// Cone finder test: netlist before the change

module eco_tiny(clk, go, full, hit, mode, code, busy);
  input clk;
  input go;
  input full;
  input hit;
  input [1:0] mode;
  output [1:0] code;
  output busy;
  wire _0101_;
  wire _0102_;
  wire _0103_;
  wire _0104_;
  wire _0105_;
  wire _0106_;
  wire _0107_;
  wire _0108_;
  wire _0109_;

  /* Registers */
  DFFHQNx1_ASAP7_75t_R \u_alloc.used[0]$_DFF_P_  (
    .QN(_0101_),
    .CLK(clk),
    .D(full)
  );
  DFFHQNx1_ASAP7_75t_R \u_alloc.used[1]$_DFF_P_  (
    .QN(_0102_),
    .CLK(clk),
    .D(hit)
  );
  DFFHQNx1_ASAP7_75t_R \u_alloc.open$_DFF_P_  (
    .QN(_0103_),
    .CLK(clk),
    .D(go)
  );
  DFFHQNx1_ASAP7_75t_R \u_alloc.code[0]$_DFF_P_  (
    .QN(_0104_),
    .CLK(clk),
    .D(_0107_)
  );
  DFFHQNx1_ASAP7_75t_R \u_alloc.code[1]$_DFF_P_  (
    .QN(_0105_),
    .CLK(clk),
    .D(_0108_)
  );
  DFFHQNx1_ASAP7_75t_R \u_alloc.busy$_DFF_P_  (
    .QN(_0106_),
    .CLK(clk),
    .D(_0109_)
  );

  /* Status code logic before the change */
  NAND2xp5_ASAP7_75t_R _0201_ (
    .Y(_0107_),
    .A(_0101_),
    .B(_0102_)
  );
  INVx1_ASAP7_75t_R _0202_ (
    .Y(_0108_),
    .A(_0103_)
  );
  AND2x2_ASAP7_75t_R _0203_ (
    .Y(_0109_),
    .A(go),
    .B(hit)
  );

  /* Output buffers */
  BUFx2_ASAP7_75t_R _0204_ (
    .Y(code[0]),
    .A(_0104_)
  );
  BUFx2_ASAP7_75t_R _0205_ (
    .Y(code[1]),
    .A(_0105_)
  );
  BUFx2_ASAP7_75t_R _0206_ (
    .Y(busy),
    .A(_0106_)
  );
endmodule
