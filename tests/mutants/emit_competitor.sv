module emit_competitor #(
    parameter bit ASSUME_COMPETITORS = 1'b1,
    parameter bit ASSUME_READ = 1'b1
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
    input  logic [5:0]   error_magnitude,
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

    // every output in every cycle, the extrinsic where it is valid
    // The soft store takes a lane's extrinsic only in the result beats, which
    // the scheduler holds to out_valid, and between codewords emit keeps
    // working on the held codeword with whatever the buffer returns.
    logic mismatch;

    assign mismatch = (request_bank[0] != request_bank[1]) || (request_group[0] != request_group[1])
                   || (read_valid[0] != read_valid[1]) || (read_bank[0] != read_bank[1])
                   || (read_group[0] != read_group[1]) || (out_valid[0] != out_valid[1])
                   || (out_first[0] != out_first[1]) || (out_decision[0] != out_decision[1])
                   || (out_valid[0] && (out_extrinsic[0] != out_extrinsic[1]));

    // the two error competitors, as decode_competitor.sv proves them for a
    // result that corrects a position off the list, with that position's magnitude
    logic        error_listed;
    logic [10:0] margin [2];
    logic        competitor_good;

    always_comb begin
        error_listed = 1'b0;
        for (int k = 0; k < 4; k++) begin
            if (result_error == result_position[6*k +: 6]) begin
                error_listed = 1'b1;
            end
        end
        margin[0] = {2'b00, error_competitor_a[8:0]} + {5'd0, error_magnitude} - {2'b00, result_metric};
        margin[1] = {2'b00, error_competitor_b[8:0]} + {5'd0, error_magnitude} - {2'b00, result_metric};
        competitor_good = !result_corrects || error_listed || (error_competitor_a == error_competitor_b)
                       || (error_competitor_a[9] && error_competitor_b[9]
                           && !margin[0][10] && !margin[0][9] && (margin[0][8:6] != 3'd0)
                           && !margin[1][10] && !margin[1][9] && (margin[1][8:6] != 3'd0));
    end

    // the corrected position's magnitude as the buffer returns it, in the
    // cycle after emit reads its group
    logic [5:0] held_error;
    logic [5:0] held_magnitude;
    logic       data_valid;
    logic [3:0] data_group;
    logic [5:0] data_error;
    logic [5:0] data_magnitude;

    always_ff @(posedge clk) begin
        if (result_valid) begin
            held_error <= result_error;
            held_magnitude <= error_magnitude;
        end
        data_valid <= read_valid[0];
        data_group <= read_group[0];
        data_error <= held_error;
        data_magnitude <= held_magnitude;
    end

    // The argument, proved with the outputs: both sides hold the same
    // registers but the error competitor and the values that come from it,
    // the held codeword keeps the two competitors as decode gave them, the
    // select stage's hits belong to the beat that emit reads, the select stage
    // differs only at the corrected position of that beat, where both margins
    // saturate with the magnitude that the buffer returns, and the extrinsic
    // stage differs only in values that the write-back saturates alike. The
    // select stage holds the margin inverted, as a flip of the hard decision.
    function automatic logic saturates(input logic [9:0] inverted, input logic [5:0] magnitude);
        logic [10:0] sum;
        sum = {1'b0, ~inverted} + {5'd0, magnitude};
        return !sum[10] && !sum[9] && (sum[8:6] != 3'd0);
    endfunction

    function automatic logic [5:0] written_of(input logic signed [9:0] extrinsic);
        logic signed [8:0] halved;
        halved = 9'(extrinsic >>> 1);
        if (halved > 9'sd31) begin
            return 6'd31;
        end else if (halved < -9'sd32) begin
            return 6'b100000;
        end
        return halved[5:0];
    endfunction

    logic       same;
    logic       held_listed;
    logic [9:0] held_margin [2];
    logic [3:0] error_on_beat;
    logic [3:0] lrp_on_beat [4];
    logic       held_good;

    always_comb begin
        same = (side[0].u_emit.codeword_bank == side[1].u_emit.codeword_bank)
            && (side[0].u_emit.codeword_beta == side[1].u_emit.codeword_beta)
            && (side[0].u_emit.lrp_position == side[1].u_emit.lrp_position)
            && (side[0].u_emit.decision_pattern == side[1].u_emit.decision_pattern)
            && (side[0].u_emit.decision_metric == side[1].u_emit.decision_metric)
            && (side[0].u_emit.decision_corrects == side[1].u_emit.decision_corrects)
            && (side[0].u_emit.decision_error == side[1].u_emit.decision_error)
            && (side[0].u_emit.position_competitor == side[1].u_emit.position_competitor)
            && (side[0].u_emit.class_error == side[1].u_emit.class_error)
            && (side[0].u_emit.class_metric == side[1].u_emit.class_metric)
            && (side[0].u_emit.emit_active == side[1].u_emit.emit_active)
            && (side[0].u_emit.emit_beat == side[1].u_emit.emit_beat)
            && (side[0].u_emit.next_beat == side[1].u_emit.next_beat)
            && (side[0].u_emit.lrp_hit == side[1].u_emit.lrp_hit)
            && (side[0].u_emit.error_hit == side[1].u_emit.error_hit)
            && (side[0].u_emit.class_hit == side[1].u_emit.class_hit)
            && (side[0].u_emit.select_valid == side[1].u_emit.select_valid)
            && (side[0].u_emit.select_first == side[1].u_emit.select_first)
            && (side[0].u_emit.select_flip == side[1].u_emit.select_flip)
            && (side[0].u_emit.select_found == side[1].u_emit.select_found)
            && (side[0].u_emit.stage_valid == side[1].u_emit.stage_valid)
            && (side[0].u_emit.stage_first == side[1].u_emit.stage_first)
            && (side[0].u_emit.stage_decision == side[1].u_emit.stage_decision)
            && (side[0].u_emit.out_valid == side[1].u_emit.out_valid)
            && (side[0].u_emit.out_first == side[1].u_emit.out_first)
            && (side[0].u_emit.out_decision == side[1].u_emit.out_decision);

        // the held codeword
        held_listed = 1'b0;
        for (int k = 0; k < 4; k++) begin
            if (side[0].u_emit.decision_error == side[0].u_emit.lrp_position[k]) begin
                held_listed = 1'b1;
            end
        end
        held_margin[0] = ~{1'b0, side[0].u_emit.error_competitor[8:0] - side[0].u_emit.decision_metric};
        held_margin[1] = ~{1'b0, side[1].u_emit.error_competitor[8:0] - side[0].u_emit.decision_metric};
        held_good = same && (held_error == side[0].u_emit.decision_error);
        held_good = held_good && (!side[0].u_emit.decision_corrects || held_listed
                                  || (side[0].u_emit.error_competitor == side[1].u_emit.error_competitor)
                                  || (side[0].u_emit.error_competitor[9] && side[1].u_emit.error_competitor[9]
                                      && (side[0].u_emit.error_competitor[8:0] > side[0].u_emit.decision_metric)
                                      && (side[1].u_emit.error_competitor[8:0] > side[0].u_emit.decision_metric)
                                      && saturates(held_margin[0], held_magnitude)
                                      && saturates(held_margin[1], held_magnitude)));

        // the hits of the beat being read
        for (int k = 0; k < 4; k++) begin
            error_on_beat[k] = side[0].u_emit.decision_corrects
                            && (side[0].u_emit.decision_error == {side[0].u_emit.emit_beat, k[1:0]});
            for (int l = 0; l < 4; l++) begin
                lrp_on_beat[k][l] = side[0].u_emit.lrp_position[l] == {side[0].u_emit.emit_beat, k[1:0]};
            end
        end
        held_good = held_good && (!side[0].u_emit.emit_active
                                  || ((side[0].u_emit.next_beat == side[0].u_emit.emit_beat + 4'd1)
                                      && (side[0].u_emit.error_hit == error_on_beat)
                                      && (side[0].u_emit.lrp_hit == lrp_on_beat)));

        // the select and extrinsic stages
        held_good = held_good && (!side[0].u_emit.select_valid || data_valid);
        for (int k = 0; k < 4; k++) begin
            held_good = held_good && ((side[0].u_emit.select_value[k] == side[1].u_emit.select_value[k]) || !data_valid
                                      || ((data_group == data_error[5:2]) && (k[1:0] == data_error[1:0])
                                          && side[0].u_emit.select_flip[k] && side[0].u_emit.select_found[k]
                                          && saturates(side[0].u_emit.select_value[k], data_magnitude)
                                          && saturates(side[1].u_emit.select_value[k], data_magnitude)));
            held_good = held_good && (!side[0].u_emit.stage_valid
                                      || (written_of(side[0].u_emit.stage_extrinsic[k])
                                          == written_of(side[1].u_emit.stage_extrinsic[k])));
        end
    end

    // A trace counts only while every assumption has held, this cycle included.
    logic assumed;
    logic broken;

    assign assumed = (!ASSUME_COMPETITORS || !result_valid || competitor_good)
                  && (!ASSUME_READ || !data_valid || (data_group != data_error[5:2])
                      || (read_data[7*data_error[1:0] +: 6] == data_magnitude));

    always_ff @(posedge clk) begin
        if (!assumed) begin
            broken <= 1'b1;
        end
    end

    assign bad = (mismatch || !held_good) && assumed && !broken;

endmodule
