module tree (clk, enable, data);
  input clk;
  input enable;
  input data;
  wire clk_trunk;
  wire clk_left;
  wire clk_right;
  wire clk_gated;
  wire [3:0] q;

  BUFx4_ASAP7_75t_L root (.A(clk), .Y(clk_trunk));
  BUFx2_ASAP7_75t_L left (.A(clk_trunk), .Y(clk_left));
  INVx2_ASAP7_75t_L right (.A(clk_trunk), .Y(clk_right));
  ICGx1_ASAP7_75t_L gate (.CLK(clk_trunk), .ENA(enable), .SE(), .GCLK(clk_gated));
  DFFHQNx1_ASAP7_75t_L first (.CLK(clk_left), .D(data), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L second (.CLK(clk_left), .D(data), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L third (.CLK(clk_right), .D(data), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L fourth (.CLK(clk_gated), .D(data), .QN(q[3]));
endmodule
