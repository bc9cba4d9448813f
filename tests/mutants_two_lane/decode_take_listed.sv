module decode_take_listed #(
    parameter bit ASSUME_LIST = 1'b1,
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

    logic       result_valid;
    logic       result_corrects;
    logic [5:0] result_error;

    tpd_lane_decode dut (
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
        .request_valid              (),
        .request_position           (),
        .read_valid                 (),
        .read_bank                  (),
        .read_magnitude             (read_magnitude),
        .result_valid               (result_valid),
        .result_bank                (),
        .result_beta                (),
        .result_position            (),
        .result_pattern             (),
        .result_metric              (),
        .result_corrects            (result_corrects),
        .result_error               (result_error),
        .result_position_competitor (),
        .result_error_competitor    (),
        .result_classes             ()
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

    // receive captures a list after 16 beats, so two captures are 16 cycles apart or more
    logic [3:0] since_capture;

    always_ff @(posedge clk) begin
        if (capture) begin
            since_capture <= 4'd1;
        end else if (since_capture != 4'd0) begin
            since_capture <= since_capture + 4'd1;
        end
    end

    // pattern a of a slot, as decode issues it, and the sum of its listed columns
    function automatic logic [3:0] slot_pattern(input logic [2:0] slot, input logic odd);
        logic [3:0] base;
        base = {1'b0, slot[2], slot[1], slot[2] ^ slot[1]};
        return (slot[0] ? ~base : base) ^ {3'b000, !odd};
    endfunction

    function automatic logic [5:0] columns_of(input logic [3:0] pattern, input logic [5:0] column [4]);
        columns_of = 6'd0;
        for (int k = 0; k < 4; k++) begin
            if (pattern[k]) begin
                columns_of = columns_of ^ column[k];
            end
        end
    endfunction

    function automatic logic listed(input logic [5:0] position, input logic [5:0] lrp [4]);
        return (position == lrp[0]) || (position == lrp[1]) || (position == lrp[2]) || (position == lrp[3]);
    endfunction

    // a slot of this codeword whose pattern b is valid, and the class pairs written
    logic       captured;
    logic       b_seen;
    logic [2:0] b_slot;
    logic [3:0] written;

    always_ff @(posedge clk) begin
        if (capture) begin
            captured <= 1'b1;
            b_seen <= 1'b0;
            written <= 4'd0;
        end else begin
            if (dut.stage_valid && dut.valid_b && !b_seen) begin
                b_seen <= 1'b1;
                b_slot <= dut.stage_slot;
            end
            written <= written | dut.class_write;
        end
    end

    // The property: in a result of a codeword with a valid pattern b, whose
    // listed columns cancel, every pattern a corrects a listed position, and
    // so does the decision, whose correction is that of one of them.
    logic wrong;

    always_comb begin
        wrong = result_corrects && !listed(result_error, dut.lrp_position);
        for (int i = 0; i < 8; i++) begin
            if (!listed(dut.class_entry[15*i+9 +: 6], dut.lrp_position)) begin
                wrong = 1'b1;
            end
        end
        wrong = wrong && result_valid && b_seen && dut.columns_cancel;
    end

    // The argument: pattern b of slot s has zero syndrome, so the syndrome is
    // the sum of its listed columns, and pattern a of any slot corrects the
    // position of the column sum of both patterns. They differ in an odd
    // number of listed positions, so with the columns cancelling that sum is
    // one listed column. The properties below, proved with it, hold each
    // stage's correction and each valid pattern b to the registers of the
    // codeword.
    logic       list_held;
    logic       held_good;
    logic [5:0] position_of [64];

    always_comb begin
        for (int c = 0; c < 64; c++) begin
            position_of[c] = dut.POSITION[6*c +: 6];
        end

        list_held = 1'b1;
        for (int k = 0; k < 4; k++) begin
            if (dut.lrp_column[k] != column_of(dut.lrp_position[k])) begin
                list_held = 1'b0;
            end
            for (int j = 0; j < k; j++) begin
                if (dut.lrp_position[k] == dut.lrp_position[j]) begin
                    list_held = 1'b0;
                end
            end
        end

        // the stages of one codeword, in step with its capture
        held_good = !ASSUME_LIST || !captured || list_held;
        held_good = held_good && (!dut.decode_active || (captured && (since_capture == 4'(dut.decode_slot) + 4'd1)
                                  && (dut.pattern_issue == slot_pattern(dut.decode_slot, dut.parity))));
        held_good = held_good && (!dut.issue_valid || ((since_capture == 4'(dut.issue_slot) + 4'd2)
                                  && (dut.issue_pattern == slot_pattern(dut.issue_slot, dut.parity))));
        held_good = held_good && (!dut.magnitude_valid || ((since_capture == 4'(dut.magnitude_slot) + 4'd3)
                                  && (dut.magnitude_pattern == slot_pattern(dut.magnitude_slot, dut.parity))));
        held_good = held_good && (!dut.stage_valid || (since_capture == 4'(dut.stage_slot) + 4'd4));
        held_good = held_good && (!dut.result_valid || ((since_capture == 4'd12) && (written == 4'hF)));
        held_good = held_good && (!dut.decode_active || (dut.decode_slot == 3'd0)
                                  || (dut.issue_valid && (dut.issue_slot == dut.decode_slot - 3'd1)));
        held_good = held_good && (!dut.issue_valid || (dut.issue_slot == 3'd0)
                                  || (dut.magnitude_valid && (dut.magnitude_slot == dut.issue_slot - 3'd1)));
        held_good = held_good && (!dut.magnitude_valid || (dut.magnitude_slot == 3'd0)
                                  || (dut.stage_valid && (dut.stage_slot == dut.magnitude_slot - 3'd1)));
        for (int q = 0; q < 4; q++) begin
            held_good = held_good && (!dut.stage_valid || (4'(dut.stage_slot) <= 4'(2 * q + 1)) || written[q]);
        end

        // each valid pattern b leaves the syndrome as the sum of its columns
        held_good = held_good && (!b_seen
                                  || (dut.syndrome == columns_of(slot_pattern(b_slot, dut.parity) ^ 4'b0001, dut.lrp_column)));
        held_good = held_good && (!dut.issue_valid || !dut.issue_valid_b
                                  || (dut.syndrome == columns_of(dut.issue_pattern ^ 4'b0001, dut.lrp_column)));
        held_good = held_good && (!dut.magnitude_valid || !dut.magnitude_valid_b
                                  || (dut.syndrome == columns_of(dut.magnitude_pattern ^ 4'b0001, dut.lrp_column)));
        held_good = held_good && (!dut.stage_valid || !dut.valid_b
                                  || (dut.syndrome
                                      == columns_of(slot_pattern(dut.stage_slot, dut.parity) ^ 4'b0001, dut.lrp_column)));

        // each stage's correction is that of its slot's pattern a
        held_good = held_good && (!dut.issue_valid
                                  || (dut.issue_error
                                      == position_of[dut.syndrome ^ columns_of(dut.issue_pattern, dut.lrp_column)]));
        held_good = held_good && (!dut.magnitude_valid
                                  || (dut.magnitude_error
                                      == position_of[dut.syndrome ^ columns_of(dut.magnitude_pattern, dut.lrp_column)]));
        held_good = held_good && (!dut.stage_valid
                                  || (dut.error_a == position_of[dut.syndrome
                                      ^ columns_of(slot_pattern(dut.stage_slot, dut.parity), dut.lrp_column)]));
        held_good = held_good && (!dut.stage_valid || !dut.stage_slot[0]
                                  || (dut.hold_error == position_of[dut.syndrome
                                      ^ columns_of(slot_pattern(dut.stage_slot - 3'd1, dut.parity), dut.lrp_column)]));
        for (int i = 0; i < 8; i++) begin
            held_good = held_good && (!written[i / 2]
                                      || (dut.class_entry[15*i+9 +: 6] == position_of[dut.syndrome
                                          ^ columns_of(slot_pattern(3'(i), dut.parity), dut.lrp_column)]));
        end
    end

    // A trace counts only while every assumption has held, this cycle included.
    logic assumed;
    logic broken;

    assign assumed = (!ASSUME_LIST || !capture || list_good)
                  && (!ASSUME_SPACING || !capture || (since_capture == 4'd0));

    always_ff @(posedge clk) begin
        if (!assumed) begin
            broken <= 1'b1;
        end
    end

    assign bad = (wrong || !held_good) && assumed && !broken;

endmodule
