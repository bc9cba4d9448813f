module decode_take_miter #(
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

    // Emit loads the error competitor only with a result. It counts there
    // unless the codeword had a valid pattern b and its listed columns
    // cancel. decode_take_listed.sv proves that such a result corrects no
    // position off the list, and emit_error_unused.sv that emit then leaves
    // the error competitor unused.
    logic b_seen;
    logic rebuilt;
    logic error_used;

    assign error_used = result_valid[0] && !(b_seen && gold.columns_cancel);

    logic mismatch;

    always_comb begin
        mismatch = (request_valid[0] != request_valid[1]) || (request_position[0] != request_position[1])
                || (read_valid[0] != read_valid[1]) || (read_bank[0] != read_bank[1])
                || (result_valid[0] != result_valid[1]) || (result_bank[0] != result_bank[1])
                || (result_beta[0] != result_beta[1]) || (result_position[0] != result_position[1])
                || (result_pattern[0] != result_pattern[1]) || (result_metric[0] != result_metric[1])
                || (result_corrects[0] != result_corrects[1]) || (result_error[0] != result_error[1])
                || (result_position_competitor[0] != result_position_competitor[1])
                || (error_used && (result_error_competitor[0] != result_error_competitor[1]))
                || (result_classes[0] != result_classes[1]);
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

    // The mutant differs in the third place only, and only after a slot of
    // the codeword whose pattern b is valid. These properties are proved with
    // the outputs, on the real side's registers: the same list on both sides
    // but for the third place, a third place that differs only after such a
    // slot, and the stages of one codeword in step with its capture.
    always_ff @(posedge clk) begin
        if (capture) begin
            b_seen <= 1'b0;
            rebuilt <= 1'b0;
        end else if (gold.stage_valid) begin
            b_seen <= b_seen || gold.valid_b;
            rebuilt <= rebuilt || (gold.stage_slot == 3'd0);
        end
    end

    logic held_good;

    always_comb begin
        held_good = (gold.best_flip == gate.best_flip);
        for (int r = 0; r < 2; r++) begin
            held_good = held_good && (gold.best_metric[r] == gate.best_metric[r])
                     && (gold.best_pattern[r] == gate.best_pattern[r]) && (gold.best_valid[r] == gate.best_valid[r]);
        end
        held_good = held_good && (!rebuilt || b_seen
                                  || ((gold.best_metric[2] == gate.best_metric[2])
                                      && (gold.best_pattern[2] == gate.best_pattern[2])
                                      && (gold.best_valid[2] == gate.best_valid[2])));
        held_good = held_good && (!gold.decode_active || (since_capture == 4'(gold.decode_slot) + 4'd1));
        held_good = held_good && (!gold.issue_valid || (since_capture == 4'(gold.issue_slot) + 4'd2));
        held_good = held_good && (!gold.magnitude_valid || (since_capture == 4'(gold.magnitude_slot) + 4'd3));
        held_good = held_good && (!gold.stage_valid || (since_capture == 4'(gold.stage_slot) + 4'd4));
        held_good = held_good && (!gold.result_valid || ((since_capture == 4'd12) && rebuilt));
        held_good = held_good && (!gold.decode_active || (gold.decode_slot == 3'd0)
                                  || (gold.issue_valid && (gold.issue_slot == gold.decode_slot - 3'd1)));
        held_good = held_good && (!gold.issue_valid || (gold.issue_slot == 3'd0)
                                  || (gold.magnitude_valid && (gold.magnitude_slot == gold.issue_slot - 3'd1)));
        held_good = held_good && (!gold.magnitude_valid || (gold.magnitude_slot == 3'd0)
                                  || (gold.stage_valid && (gold.stage_slot == gold.magnitude_slot - 3'd1)));
        held_good = held_good && (!gold.stage_valid || (gold.stage_slot == 3'd0) || rebuilt);
    end

    // A trace counts only while every assumption has held, this cycle included.
    logic assumed;
    logic broken;

    assign assumed = !ASSUME_SPACING || !capture || (since_capture == 4'd0);

    always_ff @(posedge clk) begin
        if (!assumed) begin
            broken <= 1'b1;
        end
    end

    assign bad = (mismatch || !held_good) && assumed && !broken;

endmodule
