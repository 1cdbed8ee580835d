// Reset synchronizer

module det_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst
);

    reg stage_1;
    reg stage_2;

    // Both edges of the reset pass through both stages
    always @(posedge clk) begin
        stage_1 <= rst_n;
        stage_2 <= stage_1;
    end

    // Scan takes the reset straight from its pin
    assign rst = test_mode ? ~rst_n : ~stage_2;

endmodule
