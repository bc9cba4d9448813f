module tpd_lane_emit (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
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
    output logic         request_bank,
    output logic [3:0]   request_group,
    output logic         read_valid,
    output logic         read_bank,
    output logic [3:0]   read_group,
    input  logic [27:0]  read_data,
    output logic         out_valid,
    output logic         out_first,
    output logic [3:0]   out_decision,
    output logic [23:0]  out_extrinsic
);

    logic        codeword_clock;
    logic        codeword_bank;
    logic [5:0]  codeword_beta;
    logic [5:0]  lrp_position [4];
    logic [3:0]  decision_pattern;
    logic [8:0]  decision_metric;
    logic        decision_corrects;
    logic [5:0]  decision_error;
    logic [9:0]  position_competitor [4];
    logic [9:0]  error_competitor;
    logic [5:0]  class_error [8];
    logic [8:0]  class_metric [8];

    logic        emit_active;
    logic [3:0]  emit_beat;
    logic [3:0]  next_beat;

    logic [3:0]  lrp_hit_next [4];
    logic [3:0]  error_hit_next;
    logic [7:0]  class_hit_next [4];
    logic [3:0]  lrp_hit [4];
    logic [3:0]  error_hit;
    logic [7:0]  class_hit [4];
    logic [3:0]  flip_next;
    logic [3:0]  found_next;
    logic [8:0]  competitor_next [4];
    logic [9:0]  value_next [4];

    logic        select_valid;
    logic        select_first;
    logic [3:0]  select_flip;
    logic [3:0]  select_found;
    logic [9:0]  select_value [4];

    logic               soft_sign;
    logic [5:0]         soft_magnitude;
    logic [9:0]         soft_term;
    logic [9:0]         positive_sum;
    logic [9:0]         negative_sum;
    logic [3:0]         decision_bit;
    logic signed [9:0]  extrinsic_next [4];

    logic               stage_valid;
    logic               stage_first;
    logic [3:0]         stage_decision;
    logic signed [9:0]  stage_extrinsic [4];
    logic signed [8:0]  halved;
    logic [23:0]        written;

    // hold the decoded codeword over its 16 beats
    tpd_clock_gate u_codeword_gate (
        .clk       (clk),
        .enable    (result_valid),
        .test_mode (test_mode),
        .gated_clk (codeword_clock)
    );

    always_ff @(posedge codeword_clock) begin
        codeword_bank <= result_bank;
        codeword_beta <= result_beta;
        decision_pattern <= result_pattern;
        decision_metric <= result_metric;
        decision_corrects <= result_corrects;
        decision_error <= result_error;
        error_competitor <= result_error_competitor;
        for (int k = 0; k < 4; k++) begin
            lrp_position[k] <= result_position[6*k +: 6];
            position_competitor[k] <= result_position_competitor[10*k +: 10];
        end
        for (int i = 0; i < 8; i++) begin
            class_metric[i] <= result_classes[15*i +: 9];
            class_error[i] <= result_classes[15*i + 9 +: 6];
        end
    end

    // The beat after the current one has its own counter, so that the many
    // compares with it start from a register and not from an increment.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emit_active <= 1'b0;
            emit_beat <= 4'd0;
            next_beat <= 4'd1;
        end else if (result_valid) begin
            emit_active <= 1'b1;
            emit_beat <= 4'd0;
            next_beat <= 4'd1;
        end else if (emit_active) begin
            emit_active <= (emit_beat != 4'd15);
            emit_beat <= emit_beat + 4'd1;
            next_beat <= next_beat + 4'd1;
        end
    end

    // fetch the beat's soft inputs, requested a cycle ahead and held by the
    // buffer for the next stage
    always_comb begin
        request_bank = result_valid ? result_bank : codeword_bank;
        request_group = result_valid ? 4'd0 : next_beat;
        read_valid = emit_active;
        read_bank = codeword_bank;
        read_group = emit_beat;
    end

    // entries that fall on each position of the next beat
    // They are found a cycle ahead, in the held codeword or at beat 0 of the one
    // about to be held, so that the select stage starts from registered hits.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            for (int l = 0; l < 4; l++) begin
                if (result_valid) begin
                    lrp_hit_next[k][l] = result_position[6*l +: 6] == {4'd0, k[1:0]};
                end else begin
                    lrp_hit_next[k][l] = lrp_position[l] == {next_beat, k[1:0]};
                end
            end
            if (result_valid) begin
                error_hit_next[k] = result_corrects && (result_error == {4'd0, k[1:0]});
            end else begin
                error_hit_next[k] = decision_corrects && (decision_error == {next_beat, k[1:0]});
            end
            for (int i = 0; i < 8; i++) begin
                if (result_valid) begin
                    class_hit_next[k][i] = result_classes[15*i + 9 +: 6] == {4'd0, k[1:0]};
                end else begin
                    class_hit_next[k][i] = class_error[i] == {next_beat, k[1:0]};
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            lrp_hit[k] <= lrp_hit_next[k];
            class_hit[k] <= class_hit_next[k];
        end
        error_hit <= error_hit_next;
    end

    // flips and best competitor of the beat's four positions
    // A position on the list takes its competitor from its side bin. Any other
    // position differs from the decision only in candidates that correct it (its
    // class), or, where the decision corrects it, in every candidate outside the
    // decision's class. The competitor's margin over the decision, which no valid
    // candidate undercuts, or beta where there is none, is kept negated where the
    // decision flips the hard decision.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            flip_next[k] = ((lrp_hit[k] & decision_pattern) != 4'd0) ^ error_hit[k];

            // Entries that correct the same position hold the same class metric
            // (two patterns share a correction only as a pair a and a ^ 15 of
            // one slot pair), so the matching metrics are simply combined.
            found_next[k] = 1'b0;
            competitor_next[k] = 9'd0;
            for (int i = 0; i < 8; i++) begin
                if (class_hit[k][i]) begin
                    found_next[k] = 1'b1;
                    competitor_next[k] = competitor_next[k] | class_metric[i];
                end
            end
            if (lrp_hit[k] != 4'd0) begin
                found_next[k] = 1'b0;
                competitor_next[k] = 9'd0;
                for (int l = 0; l < 4; l++) begin
                    if (lrp_hit[k][l]) begin
                        found_next[k] = found_next[k] | position_competitor[l][9];
                        competitor_next[k] = competitor_next[k] | position_competitor[l][8:0];
                    end
                end
            end else if (error_hit[k]) begin
                found_next[k] = error_competitor[9];
                competitor_next[k] = error_competitor[8:0];
            end

            // the inverse here, and its +1 joins the sum in the next stage
            if (found_next[k]) begin
                value_next[k] = {1'b0, competitor_next[k] - decision_metric} ^ {10{flip_next[k]}};
            end else begin
                value_next[k] = {4'b0000, codeword_beta} ^ {10{flip_next[k]}};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            select_first <= 1'b0;
        end else begin
            select_valid <= emit_active;
            select_first <= emit_active && (emit_beat == 4'd0);
        end
    end

    always_ff @(posedge clk) begin
        select_flip <= flip_next;
        select_found <= found_next;
        for (int k = 0; k < 4; k++) begin
            select_value[k] <= value_next[k];
        end
    end

    // decision and extrinsic
    // With v the competitor's margin, or beta, and d = +1 where the decision bit is 0,
    // e = d * v - y where there is a competitor and d * v where there is none. The
    // decision bit is the hard decision flipped or not, so with A = v negated on a
    // flip, a positive soft input gives e = A - m and a negative one e = m - A, and
    // both sums run beside each other ahead of the sign.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            soft_sign = read_data[7*k + 6];
            soft_magnitude = read_data[7*k +: 6];
            decision_bit[k] = soft_sign ^ select_flip[k];
            soft_term = select_found[k] ? {4'b0000, soft_magnitude} : 10'd0;
            positive_sum = select_value[k] + ~soft_term + {8'd0, select_flip[k], !select_flip[k]};
            negative_sum = ~select_value[k] + soft_term + {9'd0, !select_flip[k]};
            extrinsic_next[k] = soft_sign ? negative_sum : positive_sum;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_first <= 1'b0;
        end else begin
            stage_valid <= select_valid;
            stage_first <= select_first;
        end
    end

    always_ff @(posedge clk) begin
        stage_decision <= decision_bit;
        for (int k = 0; k < 4; k++) begin
            stage_extrinsic[k] <= extrinsic_next[k];
        end
    end

    // write-back: one fractional bit floored, saturated to -32..31
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            halved = 9'(stage_extrinsic[k] >>> 1);
            if (halved > 9'sd31) begin
                written[6*k +: 6] = 6'd31;
            end else if (halved < -9'sd32) begin
                written[6*k +: 6] = 6'b100000;
            end else begin
                written[6*k +: 6] = halved[5:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
        end else begin
            out_valid <= stage_valid;
            out_first <= stage_first;
        end
    end

    always_ff @(posedge clk) begin
        out_decision <= stage_decision;
        out_extrinsic <= written;
    end

endmodule
