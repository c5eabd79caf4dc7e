// Behavioral model of ICGx1_ASAP7_75t_L

module ICGx1_ASAP7_75t_L (
    input CLK,
    input ENA,
    input SE,
    output GCLK
);

    reg enable_latched;

    // Pass the enable while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
