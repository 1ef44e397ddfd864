// Cone finder test: netlist after the change

module eco_tiny(clk, go, full, hit, mode, code, busy);
  input clk;
  input go;
  input full;
  input hit;
  input [1:0] mode;
  output [1:0] code;
  output busy;
  wire _11_;
  wire _12_;
  wire _13_;
  wire _14_;
  wire _15_;
  wire _16_;
  wire _21_;
  wire _22_;
  wire _23_;
  wire _24_;

  /* Registers, as before */
  DFFHQNx1_ASAP7_75t_R \u_alloc.used[0]$_DFF_P_  (
    .QN(_11_),
    .CLK(clk),
    .D(full)
  );
  DFFHQNx1_ASAP7_75t_R \u_alloc.used[1]$_DFF_P_  (
    .QN(_12_),
    .CLK(clk),
    .D(hit)
  );
  DFFHQNx1_ASAP7_75t_R \u_alloc.open$_DFF_P_  (
    .QN(_13_),
    .CLK(clk),
    .D(go)
  );
  DFFHQNx1_ASAP7_75t_R \u_alloc.code[0]$_DFF_P_  (
    .QN(_14_),
    .CLK(clk),
    .D(_21_)
  );
  DFFHQNx1_ASAP7_75t_R \u_alloc.code[1]$_DFF_P_  (
    .QN(_15_),
    .CLK(clk),
    .D(_23_)
  );
  DFFHQNx1_ASAP7_75t_R \u_alloc.busy$_DFF_P_  (
    .QN(_16_),
    .CLK(clk),
    .D(_24_)
  );

  /* Status code logic after the change, with mode[0] read for the first time */
  AO21x1_ASAP7_75t_L _30_ (
    .Y(_21_),
    .A1(_11_),
    .A2(_12_),
    .B(_13_)
  );
  XOR2xp5_ASAP7_75t_SL _31_ (
    .Y(_22_),
    .A(_11_),
    .B(_13_)
  );
  AND2x2_ASAP7_75t_R _32_ (
    .Y(_23_),
    .A(_22_),
    .B(mode[0])
  );

  /* Busy logic, unchanged but for its instance name */
  AND2x2_ASAP7_75t_R _33_ (
    .Y(_24_),
    .A(go),
    .B(hit)
  );

  /* Output buffers */
  BUFx2_ASAP7_75t_R _34_ (
    .Y(code[0]),
    .A(_14_)
  );
  BUFx2_ASAP7_75t_R _35_ (
    .Y(code[1]),
    .A(_15_)
  );
  BUFx2_ASAP7_75t_R _36_ (
    .Y(busy),
    .A(_16_)
  );
endmodule
