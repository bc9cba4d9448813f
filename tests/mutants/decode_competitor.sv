module decode_competitor #(
    parameter bit ASSUME_LIST = 1'b1,
    parameter bit ASSUME_READ = 1'b1,
    parameter bit ASSUME_LEAST = 1'b1,
    parameter bit ASSUME_SPACING = 1'b1
) (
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
    input  logic [5:0]  watch_position,
    input  logic [5:0]  watch_magnitude,
    output logic        bad
);

    function automatic logic [5:0] column_of(input logic [5:0] position);
        logic [5:0] value;
        value = 6'd1;
        column_of = 6'd0;
        for (int i = 0; i < 63; i++) begin
            if (position == i[5:0]) begin
                column_of = value;
            end
            value = {value[4:0], 1'b0} ^ (value[5] ? 6'b000011 : 6'b000000);
        end
    endfunction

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

    // every output in every cycle but the error competitor
    logic mismatch;

    always_comb begin
        mismatch = (request_valid[0] != request_valid[1]) || (request_position[0] != request_position[1])
                || (read_valid[0] != read_valid[1]) || (read_bank[0] != read_bank[1])
                || (result_valid[0] != result_valid[1]) || (result_bank[0] != result_bank[1])
                || (result_beta[0] != result_beta[1]) || (result_position[0] != result_position[1])
                || (result_pattern[0] != result_pattern[1]) || (result_metric[0] != result_metric[1])
                || (result_corrects[0] != result_corrects[1]) || (result_error[0] != result_error[1])
                || (result_position_competitor[0] != result_position_competitor[1])
                || (result_classes[0] != result_classes[1]);
    end

    // the list as decode holds it, and one position of the codeword watched with its magnitude
    logic [5:0] held_position [4];
    logic [5:0] held_magnitude [4];
    logic [5:0] watched_position;
    logic [5:0] watched_magnitude;

    always_ff @(posedge clk) begin
        if (capture) begin
            for (int k = 0; k < 4; k++) begin
                held_position[k] <= capture_position[6*k +: 6];
                held_magnitude[k] <= capture_magnitude[6*k +: 6];
            end
            watched_position <= watch_position;
            watched_magnitude <= watch_magnitude;
        end
    end

    // each read, due two cycles after its request
    logic [1:0] due_valid;
    logic [5:0] due_position [2];

    always_ff @(posedge clk) begin
        due_valid <= {due_valid[0], request_valid[0]};
        due_position[0] <= request_position[0];
        due_position[1] <= due_position[0];
    end

    // a listed or watched position's magnitude, and none smaller off the list
    logic due_listed;
    logic read_good;
    logic read_least;

    always_comb begin
        due_listed = 1'b0;
        read_good = 1'b1;
        read_least = 1'b1;
        for (int k = 0; k < 4; k++) begin
            if (due_position[1] == held_position[k]) begin
                due_listed = 1'b1;
                if (read_magnitude != held_magnitude[k]) begin
                    read_good = 1'b0;
                end
            end
            if (read_magnitude < held_magnitude[k]) begin
                read_least = 1'b0;
            end
        end
        if ((due_position[1] == watched_position) && (read_magnitude != watched_magnitude)) begin
            read_good = 1'b0;
        end
    end

    // the list: each entry carries its position's parity-check column, no position twice
    logic list_good;

    always_comb begin
        list_good = 1'b1;
        for (int k = 0; k < 4; k++) begin
            if (capture_column[6*k +: 6] != column_of(capture_position[6*k +: 6])) begin
                list_good = 1'b0;
            end
            for (int j = 0; j < k; j++) begin
                if (capture_position[6*k +: 6] == capture_position[6*j +: 6]) begin
                    list_good = 1'b0;
                end
            end
        end
    end

    // receive captures a list after 16 beats, so two captures are 16 cycles apart or more
    logic [3:0] since_capture;

    always_ff @(posedge clk) begin
        if (capture) begin
            since_capture <= 4'd1;
        end else if (since_capture != 4'd0) begin
            since_capture <= since_capture + 4'd1;
        end
    end

    // The property: where a result corrects the watched position off the
    // list, both error competitors are equal, or both are valid and their
    // margin over the decision plus the watched magnitude lies between 64
    // and 511, which emit's write-back saturates alike.
    logic        error_listed;
    logic        error_used;
    logic [10:0] margin [2];
    logic        competitor_good;

    always_comb begin
        error_listed = 1'b0;
        for (int k = 0; k < 4; k++) begin
            if (result_error[0] == result_position[0][6*k +: 6]) begin
                error_listed = 1'b1;
            end
        end
        error_used = result_valid[0] && result_corrects[0] && !error_listed && (result_error[0] == watched_position);
        for (int s = 0; s < 2; s++) begin
            margin[s] = {2'b00, result_error_competitor[s][8:0]} + {5'd0, watched_magnitude} - {2'b00, result_metric[0]};
        end
        competitor_good = !error_used || (result_error_competitor[0] == result_error_competitor[1])
                       || (result_error_competitor[0][9] && result_error_competitor[1][9]
                           && !margin[0][10] && !margin[0][9] && (margin[0][8:6] != 3'd0)
                           && !margin[1][10] && !margin[1][9] && (margin[1][8:6] != 3'd0));
    end

    // proved with it: both sides hold the same registers but the second and third places
    logic same;

    always_comb begin
        same = (gold.lrp_bank == gate.lrp_bank) && (gold.lrp_beta == gate.lrp_beta)
            && (gold.lrp_position == gate.lrp_position) && (gold.lrp_magnitude == gate.lrp_magnitude)
            && (gold.lrp_column == gate.lrp_column) && (gold.syndrome == gate.syndrome) && (gold.parity == gate.parity)
            && (gold.decode_active == gate.decode_active) && (gold.decode_slot == gate.decode_slot)
            && (gold.pattern_issue == gate.pattern_issue)
            && (gold.issue_valid == gate.issue_valid) && (gold.issue_slot == gate.issue_slot)
            && (gold.issue_pattern == gate.issue_pattern) && (gold.issue_error == gate.issue_error)
            && (gold.issue_listed == gate.issue_listed) && (gold.issue_flip == gate.issue_flip)
            && (gold.issue_change == gate.issue_change) && (gold.issue_sum_a == gate.issue_sum_a)
            && (gold.issue_sum_b == gate.issue_sum_b) && (gold.issue_valid_b == gate.issue_valid_b)
            && (gold.magnitude_valid == gate.magnitude_valid) && (gold.magnitude_slot == gate.magnitude_slot)
            && (gold.magnitude_pattern == gate.magnitude_pattern) && (gold.magnitude_error == gate.magnitude_error)
            && (gold.magnitude_listed == gate.magnitude_listed) && (gold.magnitude_flip == gate.magnitude_flip)
            && (gold.magnitude_sum_a == gate.magnitude_sum_a) && (gold.magnitude_sum_b == gate.magnitude_sum_b)
            && (gold.magnitude_valid_b == gate.magnitude_valid_b)
            && (gold.magnitude_listed_metric == gate.magnitude_listed_metric)
            && (gold.magnitude_listed_less == gate.magnitude_listed_less)
            && (gold.magnitude_listed_equal == gate.magnitude_listed_equal)
            && (gold.magnitude_above == gate.magnitude_above) && (gold.magnitude_within == gate.magnitude_within)
            && (gold.magnitude_threshold == gate.magnitude_threshold)
            && (gold.stage_valid == gate.stage_valid) && (gold.stage_slot == gate.stage_slot)
            && (gold.error_a == gate.error_a) && (gold.metric_a == gate.metric_a) && (gold.metric_b == gate.metric_b)
            && (gold.valid_b == gate.valid_b) && (gold.first_metric == gate.first_metric)
            && (gold.first_pattern == gate.first_pattern) && (gold.first_flip == gate.first_flip)
            && (gold.second_metric == gate.second_metric)
            && (gold.route_a == gate.route_a) && (gold.route_b == gate.route_b)
            && (gold.result_valid == gate.result_valid) && (gold.best_flip == gate.best_flip)
            && (gold.best_metric[0] == gate.best_metric[0]) && (gold.best_pattern[0] == gate.best_pattern[0])
            && (gold.best_valid[0] == gate.best_valid[0])
            && (gold.bin_metric == gate.bin_metric) && (gold.bin_found == gate.bin_found)
            && (gold.hold_metric == gate.hold_metric) && (gold.hold_error == gate.hold_error)
            && (gold.class_entry == gate.class_entry);
    end

    // A trace counts only while every assumption has held, this cycle included.
    logic assumed;
    logic broken;

    assign assumed = (!ASSUME_LIST || !capture || list_good)
                  && (!ASSUME_READ || !due_valid[1] || read_good)
                  && (!ASSUME_LEAST || !due_valid[1] || due_listed || read_least)
                  && (!ASSUME_SPACING || !capture || (since_capture == 4'd0));

    always_ff @(posedge clk) begin
        if (!assumed) begin
            broken <= 1'b1;
        end
    end

    assign bad = (mismatch || !competitor_good || !same) && assumed && !broken;

endmodule
