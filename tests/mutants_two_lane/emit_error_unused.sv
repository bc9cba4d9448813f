module emit_error_unused #(
    parameter bit ASSUME_LISTED = 1'b1
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         result_valid,
    input  logic         result_bank,
    input  logic [5:0]   result_beta,
    input  logic [23:0]  result_position,
    input  logic [3:0]   result_pattern,
    input  logic [8:0]   result_metric,
    input  logic         result_corrects,
    input  logic [5:0]   result_error,
    input  logic [39:0]  result_position_competitor,
    input  logic [9:0]   error_competitor_a,
    input  logic [9:0]   error_competitor_b,
    input  logic [119:0] result_classes,
    input  logic [27:0]  read_data,
    output logic         bad
);

    logic [1:0]  request_bank;
    logic [3:0]  request_group [2];
    logic [1:0]  read_valid;
    logic [1:0]  read_bank;
    logic [3:0]  read_group [2];
    logic [1:0]  out_valid;
    logic [1:0]  out_first;
    logic [3:0]  out_decision [2];
    logic [23:0] out_extrinsic [2];

    // two copies of emit that differ only in the error competitor they get
    for (genvar s = 0; s < 2; s++) begin : side
        tpd_lane_emit u_emit (
            .clk                        (clk),
            .rst_n                      (rst_n),
            .test_mode                  (1'b0),
            .result_valid               (result_valid),
            .result_bank                (result_bank),
            .result_beta                (result_beta),
            .result_position            (result_position),
            .result_pattern             (result_pattern),
            .result_metric              (result_metric),
            .result_corrects            (result_corrects),
            .result_error               (result_error),
            .result_position_competitor (result_position_competitor),
            .result_error_competitor    (s == 0 ? error_competitor_a : error_competitor_b),
            .result_classes             (result_classes),
            .request_bank               (request_bank[s]),
            .request_group              (request_group[s]),
            .read_valid                 (read_valid[s]),
            .read_bank                  (read_bank[s]),
            .read_group                 (read_group[s]),
            .read_data                  (read_data),
            .out_valid                  (out_valid[s]),
            .out_first                  (out_first[s]),
            .out_decision               (out_decision[s]),
            .out_extrinsic              (out_extrinsic[s])
        );
    end

    // every output in every cycle
    logic mismatch;

    assign mismatch = (request_bank[0] != request_bank[1]) || (request_group[0] != request_group[1])
                   || (read_valid[0] != read_valid[1]) || (read_bank[0] != read_bank[1])
                   || (read_group[0] != read_group[1]) || (out_valid[0] != out_valid[1])
                   || (out_first[0] != out_first[1]) || (out_decision[0] != out_decision[1])
                   || (out_extrinsic[0] != out_extrinsic[1]);

    // a result that corrects a position corrects a listed one
    logic error_listed;

    always_comb begin
        error_listed = 1'b0;
        for (int k = 0; k < 4; k++) begin
            if (result_error == result_position[6*k +: 6]) begin
                error_listed = 1'b1;
            end
        end
    end

    // A trace counts only while every assumption has held, this cycle included.
    logic assumed;
    logic broken;

    assign assumed = !ASSUME_LISTED || !result_valid || !result_corrects || error_listed;

    always_ff @(posedge clk) begin
        if (!assumed) begin
            broken <= 1'b1;
        end
    end

    assign bad = mismatch && assumed && !broken;

endmodule
