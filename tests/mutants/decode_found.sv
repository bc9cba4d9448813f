module decode_found #(
    parameter bit ASSUME_LIST = 1'b1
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

    logic         request_valid;
    logic [5:0]   request_position;
    logic         read_valid;
    logic         read_bank;
    logic         result_valid;
    logic         result_bank;
    logic [5:0]   result_beta;
    logic [23:0]  result_position;
    logic [3:0]   result_pattern;
    logic [8:0]   result_metric;
    logic         result_corrects;
    logic [5:0]   result_error;
    logic [39:0]  result_position_competitor;
    logic [9:0]   result_error_competitor;
    logic [119:0] result_classes;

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
        .request_valid              (request_valid),
        .request_position           (request_position),
        .read_valid                 (read_valid),
        .read_bank                  (read_bank),
        .read_magnitude             (read_magnitude),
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
        .result_classes             (result_classes)
    );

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

    // the property: both side bins of every listed position hold a candidate
    logic found_all;

    assign found_all = result_position_competitor[9] && result_position_competitor[19]
                    && result_position_competitor[29] && result_position_competitor[39];

    // A trace counts only while every assumption has held, this cycle included.
    logic assumed;
    logic broken;

    assign assumed = !ASSUME_LIST || !capture || list_good;

    always_ff @(posedge clk) begin
        if (!assumed) begin
            broken <= 1'b1;
        end
    end

    assign bad = result_valid && !found_all && assumed && !broken;

endmodule
