module decode_miter #(
    parameter bit ASSUME_LIST = 1'b1,
    parameter bit ASSUME_READ = 1'b1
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

    // the list as decode holds it
    logic [5:0] held_position [4];
    logic [5:0] held_magnitude [4];

    always_ff @(posedge clk) begin
        if (capture) begin
            for (int k = 0; k < 4; k++) begin
                held_position[k] <= capture_position[6*k +: 6];
                held_magnitude[k] <= capture_magnitude[6*k +: 6];
            end
        end
    end

    // a listed position's magnitude, due two cycles after its request
    logic       listed;
    logic [5:0] listed_magnitude;
    logic [1:0] due_listed;
    logic [5:0] due_magnitude [2];

    always_comb begin
        listed = 1'b0;
        listed_magnitude = 6'd0;
        for (int k = 0; k < 4; k++) begin
            if (request_position[0] == held_position[k]) begin
                listed = 1'b1;
                listed_magnitude = held_magnitude[k];
            end
        end
    end

    always_ff @(posedge clk) begin
        due_listed <= {due_listed[0], request_valid[0] && listed};
        due_magnitude[0] <= listed_magnitude;
        due_magnitude[1] <= due_magnitude[0];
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

    // A trace counts only while every assumption has held, this cycle included.
    logic assumed;
    logic broken;

    assign assumed = (!ASSUME_LIST || !capture || list_good)
                  && (!ASSUME_READ || !due_listed[1] || (read_magnitude == due_magnitude[1]));

    always_ff @(posedge clk) begin
        if (!assumed) begin
            broken <= 1'b1;
        end
    end

    assign bad = mismatch && assumed && !broken;

endmodule
