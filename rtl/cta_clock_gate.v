// Integrated clock gate

module cta_clock_gate (
    input clk,
    input enable,
    input test_en,
    output gclk
);

    ICGx1_ASAP7_75t_L u_icg (
        .CLK(clk),
        .ENA(enable),
        .SE(test_en),
        .GCLK(gclk)
    );

endmodule
