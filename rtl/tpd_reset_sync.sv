module tpd_reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic early_reset_n,
    output logic reset_n
);

    logic stage1;
    logic stage2;
    logic stage3;

    // assertion and release both pass the two stages, so the domain's
    // outputs change only on clock edges; early_reset_n clears them through D
    always_ff @(posedge clk) begin
        stage1 <= reset_n_in;
        stage2 <= stage1;
        stage3 <= stage2;
    end

    // test bypass
    assign early_reset_n = test_mode ? reset_n_in : stage2;
    assign reset_n = test_mode ? reset_n_in : stage3;

endmodule
