module reset_sync(clk, rst_in_n, rst_out_n, rst_early_n);
  input clk;
  input rst_in_n;
  output rst_out_n;
  output rst_early_n;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  DFFHQNx1_ASAP7_75t_L settle2$_DFF_P_ (
    .QN(_01_),
    .CLK(clk),
    .D(rst_early_n)
  );
  DFFHQNx1_ASAP7_75t_L settle1$_DFF_P_ (
    .QN(_02_),
    .CLK(clk),
    .D(_05_)
  );
  DFFASRHQNx1_ASAP7_75t_L capture2$_DFF_PN0_ (
    .QN(_03_),
    .CLK(clk),
    .D(_06_),
    .RESETN(rst_in_n),
    .SETN(_07_)
  );
  DFFASRHQNx1_ASAP7_75t_L capture1$_DFF_PN0_ (
    .QN(_04_),
    .CLK(clk),
    .D(_07_),
    .RESETN(rst_in_n),
    .SETN(_07_)
  );
  INVx1_ASAP7_75t_L _08_ (
    .Y(rst_out_n),
    .A(_01_)
  );
  INVx1_ASAP7_75t_L _09_ (
    .Y(rst_early_n),
    .A(_02_)
  );
  INVx1_ASAP7_75t_L _10_ (
    .Y(_05_),
    .A(_03_)
  );
  INVx1_ASAP7_75t_L _11_ (
    .Y(_06_),
    .A(_04_)
  );
  TIEHIx1_ASAP7_75t_L _12_ (
    .H(_07_)
  );
endmodule
module mod_slice(clk_core, clk_ring, rst_core_n, rst_ring_n, crd_valid, crd_seen);
  input clk_core;
  input clk_ring;
  input rst_core_n;
  input rst_ring_n;
  input crd_valid;
  output crd_seen;
  wire _01_;
  wire _02_;
  wire core_rst_n;
  wire ring_rst_n;
  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .rst_out_n(core_rst_n),
    .rst_early_n()
  );
  reset_sync u_ring_reset (
    .clk(clk_ring),
    .rst_in_n(rst_ring_n),
    .rst_out_n(ring_rst_n),
    .rst_early_n()
  );
  AND2x2_ASAP7_75t_L _03_ (
    .Y(_01_),
    .A(crd_valid),
