module emit_miter #(
    parameter bit ASSUME_FOUND = 1'b1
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
    input  logic [9:0]   result_error_competitor,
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

    tpd_lane_emit gold (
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
        .result_error_competitor    (result_error_competitor),
        .result_classes             (result_classes),
        .request_bank               (request_bank[0]),
        .request_group              (request_group[0]),
        .read_valid                 (read_valid[0]),
        .read_bank                  (read_bank[0]),
        .read_group                 (read_group[0]),
        .read_data                  (read_data),
        .out_valid                  (out_valid[0]),
        .out_first                  (out_first[0]),
        .out_decision               (out_decision[0]),
        .out_extrinsic              (out_extrinsic[0])
    );

    mutant_tpd_lane_emit gate (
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
        .result_error_competitor    (result_error_competitor),
        .result_classes             (result_classes),
        .request_bank               (request_bank[1]),
        .request_group              (request_group[1]),
        .read_valid                 (read_valid[1]),
        .read_bank                  (read_bank[1]),
        .read_group                 (read_group[1]),
        .read_data                  (read_data),
        .out_valid                  (out_valid[1]),
        .out_first                  (out_first[1]),
        .out_decision               (out_decision[1]),
        .out_extrinsic              (out_extrinsic[1])
    );

    // every output in every cycle
    logic mismatch;

    always_comb begin
        mismatch = (request_bank[0] != request_bank[1]) || (request_group[0] != request_group[1])
                || (read_valid[0] != read_valid[1]) || (read_bank[0] != read_bank[1])
                || (read_group[0] != read_group[1]) || (out_valid[0] != out_valid[1])
                || (out_first[0] != out_first[1]) || (out_decision[0] != out_decision[1])
                || (out_extrinsic[0] != out_extrinsic[1]);
    end

    // decode finds a competitor on both sides of every least reliable position
    logic found_all;

    assign found_all = result_position_competitor[9] && result_position_competitor[19]
                    && result_position_competitor[29] && result_position_competitor[39];

    // A trace counts only while every assumption has held, this cycle included.
    logic assumed;
    logic broken;

    assign assumed = !ASSUME_FOUND || !result_valid || found_all;

    always_ff @(posedge clk) begin
        if (!assumed) begin
            broken <= 1'b1;
        end
    end

    assign bad = mismatch && assumed && !broken;

endmodule
