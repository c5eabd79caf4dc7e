// Reset synchronizer

module cta_reset_sync (
    input clk,
    input rst_in_n,
    input test_mode,
    output rst_out_n
);

    reg stage1;
    reg stage2;

    // Assert at once, release after two edges
    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Bypass in test mode so that the tester controls the reset
    assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
