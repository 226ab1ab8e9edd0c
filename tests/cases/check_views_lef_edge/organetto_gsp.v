module organetto_gsp (cfg_awvalid,
    core_clk,
    l2_arvalid,
    ld_valid,
    pt_in_valid,
    pt_out_valid);
 input cfg_awvalid;
 input core_clk;
 output l2_arvalid;
 input ld_valid;
 input pt_in_valid;
 output pt_out_valid;

endmodule
