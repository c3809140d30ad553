module handoff_sdc_case (clk, rst_n, data_in, data_out);
  input clk;
  input rst_n;
  input data_in;
  output data_out;

  wire clk_near;
  wire clk_far;
  wire stage;

  // CLOCK TREE
  sg13g2_buf_1 u_near_buffer (.A(clk), .X(clk_near));
  sg13g2_buf_1 u_far_buffer (.A(clk_near), .X(clk_far));

  // REGISTERS
  sg13g2_dfrbpq_1 u_first (.CLK(clk_near), .D(data_in), .RESET_B(rst_n), .Q(stage));
  sg13g2_dfrbpq_1 u_second (.CLK(clk_far), .D(stage), .RESET_B(rst_n), .Q(data_out));
endmodule
