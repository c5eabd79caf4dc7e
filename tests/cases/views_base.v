module fillet_cta (clk,
    fb_rd_req_valid,
    l2_req_valid);
 input clk;
 output fb_rd_req_valid;
 input l2_req_valid;

 DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk),
    .D(l2_req_valid),
    .QN(fb_rd_req_valid));
endmodule
