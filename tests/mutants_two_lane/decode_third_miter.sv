module decode_third_miter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        capture,
    input  logic        capture_bank,
    input  logic [23:0] capture_position,
    input  logic [23:0] capture_magnitude,
    input  logic [23:0] capture_column,
    input  logic [5:0]  capture_syndrome,
    input  logic        capture_parity,
    input  logic [5:0]  capture_beta,
    input  logic [5:0]  read_magnitude,
    output logic        bad
);

    logic [1:0]   request_valid;
    logic [5:0]   request_position [2];
    logic [1:0]   read_valid;
    logic [1:0]   read_bank;
    logic [1:0]   result_valid;
    logic [1:0]   result_bank;
    logic [5:0]   result_beta [2];
    logic [23:0]  result_position [2];
    logic [3:0]   result_pattern [2];
    logic [8:0]   result_metric [2];
    logic [1:0]   result_corrects;
    logic [5:0]   result_error [2];
    logic [39:0]  result_position_competitor [2];
    logic [9:0]   result_error_competitor [2];
    logic [119:0] result_classes [2];

    tpd_lane_decode gold (
        .clk                        (clk),
        .rst_n                      (rst_n),
        .test_mode                  (1'b0),
        .capture                    (capture),
        .capture_bank               (capture_bank),
        .capture_position           (capture_position),
        .capture_magnitude          (capture_magnitude),
        .capture_column             (capture_column),
        .capture_syndrome           (capture_syndrome),
        .capture_parity             (capture_parity),
        .capture_beta               (capture_beta),
        .request_valid              (request_valid[0]),
        .request_position           (request_position[0]),
        .read_valid                 (read_valid[0]),
        .read_bank                  (read_bank[0]),
        .read_magnitude             (read_magnitude),
        .result_valid               (result_valid[0]),
        .result_bank                (result_bank[0]),
        .result_beta                (result_beta[0]),
        .result_position            (result_position[0]),
        .result_pattern             (result_pattern[0]),
        .result_metric              (result_metric[0]),
        .result_corrects            (result_corrects[0]),
        .result_error               (result_error[0]),
        .result_position_competitor (result_position_competitor[0]),
        .result_error_competitor    (result_error_competitor[0]),
        .result_classes             (result_classes[0])
    );

    mutant_tpd_lane_decode gate (
        .clk                        (clk),
        .rst_n                      (rst_n),
        .test_mode                  (1'b0),
        .capture                    (capture),
        .capture_bank               (capture_bank),
        .capture_position           (capture_position),
        .capture_magnitude          (capture_magnitude),
        .capture_column             (capture_column),
        .capture_syndrome           (capture_syndrome),
        .capture_parity             (capture_parity),
        .capture_beta               (capture_beta),
        .request_valid              (request_valid[1]),
        .request_position           (request_position[1]),
        .read_valid                 (read_valid[1]),
        .read_bank                  (read_bank[1]),
        .read_magnitude             (read_magnitude),
        .result_valid               (result_valid[1]),
        .result_bank                (result_bank[1]),
        .result_beta                (result_beta[1]),
        .result_position            (result_position[1]),
        .result_pattern             (result_pattern[1]),
        .result_metric              (result_metric[1]),
        .result_corrects            (result_corrects[1]),
        .result_error               (result_error[1]),
        .result_position_competitor (result_position_competitor[1]),
        .result_error_competitor    (result_error_competitor[1]),
        .result_classes             (result_classes[1])
    );

    // every output in every cycle
    logic mismatch;

    always_comb begin
        mismatch = (request_valid[0] != request_valid[1]) || (request_position[0] != request_position[1])
                || (read_valid[0] != read_valid[1]) || (read_bank[0] != read_bank[1])
                || (result_valid[0] != result_valid[1]) || (result_bank[0] != result_bank[1])
                || (result_beta[0] != result_beta[1]) || (result_position[0] != result_position[1])
                || (result_pattern[0] != result_pattern[1]) || (result_metric[0] != result_metric[1])
                || (result_corrects[0] != result_corrects[1]) || (result_error[0] != result_error[1])
                || (result_position_competitor[0] != result_position_competitor[1])
                || (result_error_competitor[0] != result_error_competitor[1])
                || (result_classes[0] != result_classes[1]);
    end

    // The mutant differs in the pattern of the third place only. That pattern
    // is read only where the pair's first entry meets the held third entry,
    // and there a different order of two equal metrics leaves the same metric
    // and valid flag in third place, as long as the list stays sorted. These
    // properties are proved with the outputs: both sides hold the same list
    // but for that pattern, the real list is sorted with its valid entries
    // first, the slot's pair is ordered, and the magnitude stage's compare
    // registers agree with its sums.
    logic        listed_less;
    logic        listed_equal;
    logic [9:0]  threshold;
    logic        held_good;

    function automatic logic in_order(input logic [8:0] metric_a, input logic [3:0] pattern_a,
                                      input logic [8:0] metric_b, input logic [3:0] pattern_b);
        return (metric_a < metric_b) || ((metric_a == metric_b) && (pattern_a <= pattern_b));
    endfunction

    always_comb begin
        threshold = {2'b00, gold.magnitude_sum_b} - {2'b00, gold.magnitude_sum_a};
        listed_less = gold.magnitude_listed_metric < {1'b0, gold.magnitude_sum_b};
        listed_equal = gold.magnitude_listed_metric == {1'b0, gold.magnitude_sum_b};
        held_good = (gold.best_flip == gate.best_flip);
        for (int r = 0; r < 3; r++) begin
            held_good = held_good && (gold.best_metric[r] == gate.best_metric[r])
                     && (gold.best_valid[r] == gate.best_valid[r]);
        end
        for (int r = 0; r < 2; r++) begin
            held_good = held_good && (gold.best_pattern[r] == gate.best_pattern[r]);
        end
        held_good = held_good && (!gold.best_valid[1] || gold.best_valid[0]) && (!gold.best_valid[2] || gold.best_valid[1]);
        held_good = held_good && (!gold.best_valid[1]
                                  || in_order(gold.best_metric[0], gold.best_pattern[0], gold.best_metric[1], gold.best_pattern[1]));
        held_good = held_good && (!gold.best_valid[2]
                                  || in_order(gold.best_metric[1], gold.best_pattern[1], gold.best_metric[2], gold.best_pattern[2]));
        held_good = held_good && (!gold.stage_valid || !gold.valid_b
                                  || in_order(gold.first_metric, gold.first_pattern, gold.second_metric, gold.first_pattern ^ 4'b0001));
        held_good = held_good && (!gold.magnitude_valid
                                  || ((gold.magnitude_above == (!threshold[9] && (threshold[8:6] != 3'd0)))
                                      && (gold.magnitude_within == (!threshold[9] && (threshold[8:6] == 3'd0)))
                                      && (gold.magnitude_threshold == threshold[5:0])
                                      && (gold.magnitude_listed_less == listed_less)
                                      && (gold.magnitude_listed_equal == listed_equal)));
    end

    assign bad = mismatch || !held_good;

endmodule
