module ros (clk_core,
    clk_ddc,
    data_in,
    data_out);
 input clk_core;
 input clk_ddc;
 input data_in;
 output data_out;

 wire clknet_0;
 wire clknet_gated;
 wire clknet_leaf_0;
 wire enable;
 wire first_q;
 wire second_d;
 wire second_q;
 wire tie_0;
 wire tie_1;
 wire tie_2;
 wire tie_3;

 sg13g2_buf_8 clkbuf_0_clk_core (.A(clk_core),
    .X(clknet_0));
 sg13g2_inv_2 clkload0 (.A(clknet_0));
 sg13g2_sdfrbpq_1 \u_engine_u.first_q$_DFF_P_  (.CLK(clknet_0),
    .D(data_in),
    .Q(first_q),
    .RESET_B(tie_0),
    .SCD(data_in),
    .SCE(tie_3));
 sg13g2_slgcp_1 \u_engine_u.u_gate.u_cell  (.CLK(clknet_0),
    .GATE(first_q),
    .SCE(tie_3),
    .GCLK(clknet_gated));
 sg13g2_dlygate4sd3_1 clkbuf_leaf_0_gated (.A(clknet_gated),
    .X(clknet_leaf_0));
 sg13g2_nand2_2 _000001_ (.A(first_q),
    .B(data_in),
    .Y(second_d));
 sg13g2_sdfrbpq_1 \u_engine_u.second_q$_DFF_P_  (.CLK(clknet_leaf_0),
    .D(second_d),
    .Q(second_q),
    .RESET_B(tie_1),
    .SCD(first_q),
    .SCE(tie_3));
 sg13g2_sdfrbpq_1 \u_ingress.sample_q$_DFF_P_  (.CLK(clk_ddc),
    .D(second_q),
    .Q(data_out),
    .RESET_B(tie_2),
    .SCD(second_q),
    .SCE(tie_3));
 sg13g2_tiehi \u_engine_u.first_q$_DFF_P__1  (.L_HI(tie_0));
 sg13g2_tiehi \u_engine_u.second_q$_DFF_P__2  (.L_HI(tie_1));
 sg13g2_tiehi \u_ingress.sample_q$_DFF_P__3  (.L_HI(tie_2));
 sg13g2_tielo _000002_ (.L_LO(tie_3));
 sg13g2_fill_2 FILLER_0_0 ();
 sg13g2_decap_4 FILLER_0_2 ();
endmodule
