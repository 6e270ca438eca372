// Bad input for the hold-buffer report, a netlist without hold buffers
module chest (clk, scan_in, scan_out);
 input clk;
 input scan_in;
 output scan_out;
 wire net1;
 wire net2;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in),
    .Y(net1));
 SDFHx1_ASAP7_75t_L \u_reg.q_reg  (.CLK(clk),
    .D(net2),
    .SE(net1),
    .SI(net1),
    .QN(scan_out));
 TIELOx1_ASAP7_75t_R tie1 (.L(net2));
endmodule
