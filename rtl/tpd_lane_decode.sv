module tpd_lane_decode (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         capture,
    input  logic         capture_bank,
    input  logic [23:0]  capture_position,
    input  logic [23:0]  capture_magnitude,
    input  logic [5:0]   capture_syndrome,
    input  logic         capture_parity,
    input  logic [5:0]   codeword_beta,
    output logic         read_valid,
    output logic         read_bank,
    output logic [5:0]   read_position,
    input  logic [5:0]   read_magnitude,
    output logic         result_valid,
    output logic         result_bank,
    output logic [5:0]   result_beta,
    output logic [23:0]  result_position,
    output logic [3:0]   result_pattern,
    output logic [8:0]   result_metric,
    output logic         result_corrects,
    output logic [5:0]   result_error,
    output logic [39:0]  result_position_competitor,
    output logic [9:0]   result_error_competitor,
    output logic [119:0] result_classes
);

    // parity-check columns: alpha^i for positions 0 to 62, none for the parity position 63
    function automatic logic [383:0] column_table();
        logic [5:0] value;
        value = 6'd1;
        for (int i = 0; i < 64; i++) begin
            column_table[6*i +: 6] = (i == 63) ? 6'd0 : value;
            value = {value[4:0], 1'b0} ^ (value[5] ? 6'b000011 : 6'b000000);
        end
    endfunction

    // position of each nonzero syndrome; zero maps to the parity position
    function automatic logic [383:0] position_table();
        logic [5:0] value;
        position_table[5:0] = 6'd63;
        value = 6'd1;
        for (int i = 0; i < 63; i++) begin
            position_table[6*value +: 6] = i[5:0];
            value = {value[4:0], 1'b0} ^ (value[5] ? 6'b000011 : 6'b000000);
        end
    endfunction

    localparam logic [383:0] COLUMN = column_table();
    localparam logic [383:0] POSITION = position_table();

    // multiply by alpha in GF(64)
    function automatic logic [5:0] times_alpha(input logic [5:0] value);
        return {value[4:0], 1'b0} ^ (value[5] ? 6'b000011 : 6'b000000);
    endfunction

    // column of one position as alpha^(4c) times alpha^k, cheaper than a 64-entry table
    function automatic logic [5:0] column_of(input logic [5:0] position);
        logic [5:0] value;
        value = COLUMN[24*position[5:2] +: 6];
        for (int k = 0; k < 3; k++) begin
            if (position[1:0] > k[1:0]) begin
                value = times_alpha(value);
            end
        end
        return (position == 6'd63) ? 6'd0 : value;
    endfunction

    logic       decode_clock;
    logic [5:0] column_next [4];
    logic       cancel_next;

    logic       lrp_bank;
    logic [5:0] lrp_position [4];
    logic [5:0] lrp_magnitude [4];
    logic [5:0] lrp_column [4];
    logic [5:0] syndrome;
    logic       parity;
    logic       columns_cancel;

    logic       decode_active;
    logic [2:0] decode_slot;

    logic [3:0] base_pattern;
    logic [3:0] pattern_issue;
    logic [5:0] syndrome_a;
    logic [5:0] syndrome_b;
    logic [3:0] on_lrp_next;
    logic [7:0] partial_sum;
    logic [7:0] sum_a_next;
    logic [7:0] sum_b_next;

    logic       stage_valid;
    logic [2:0] stage_slot;
    logic [3:0] pattern_a;
    logic [5:0] error_a;
    logic [5:0] error_magnitude;
    logic [3:0] on_lrp;
    logic [7:0] sum_a;
    logic [7:0] sum_b;
    logic       valid_b;

    logic [3:0] pattern_b;
    logic [8:0] metric_a;
    logic [8:0] metric_b;
    logic       stage_first;

    logic       search_clock;
    logic [8:0] best_metric [3];
    logic [3:0] best_pattern [3];
    logic       best_valid [3];
    logic [8:0] fresh_metric [2];
    logic [3:0] fresh_pattern [2];
    logic       fresh_valid [2];
    logic       a_before_b;
    logic       held_before [3][2];
    logic [2:0] held_rank [3];
    logic [2:0] fresh_rank [2];
    logic [8:0] best_metric_next [3];
    logic [3:0] best_pattern_next [3];
    logic       best_valid_next [3];

    logic       a_listed;
    logic [3:0] a_lower;
    logic [3:0] b_lower;
    logic [8:0] bin_metric [4][2];
    logic       bin_found [4][2];
    logic       a_in;
    logic       b_in;
    logic [8:0] bin_metric_next [4][2];
    logic       bin_found_next [4][2];

    logic         hold_clock;
    logic [8:0]   hold_metric;
    logic [5:0]   hold_error;
    logic [8:0]   class_first;
    logic [8:0]   class_second;
    logic [3:0]   class_write;
    logic [119:0] class_entry;

    logic [2:0] decision_slot;
    logic [3:0] decision_side;

    // capture the final list and the syndrome
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            column_next[k] = column_of(capture_position[6*k +: 6]);
        end
        cancel_next = (column_next[0] ^ column_next[1] ^ column_next[2] ^ column_next[3]) == 6'd0;
    end

    tpd_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (capture),
        .test_mode (test_mode),
        .gated_clk (decode_clock)
    );

    always_ff @(posedge decode_clock) begin
        lrp_bank <= capture_bank;
        syndrome <= capture_syndrome;
        parity <= capture_parity;
        columns_cancel <= cancel_next;
        for (int k = 0; k < 4; k++) begin
            lrp_position[k] <= capture_position[6*k +: 6];
            lrp_magnitude[k] <= capture_magnitude[6*k +: 6];
            lrp_column[k] <= column_next[k];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decode_active <= 1'b0;
            decode_slot <= 3'd0;
        end else if (capture) begin
            decode_active <= 1'b1;
            decode_slot <= 3'd0;
        end else if (decode_active) begin
            decode_active <= (decode_slot != 3'd7);
            decode_slot <= decode_slot + 3'd1;
        end
    end

    // Each slot issues two patterns. Pattern a leaves odd parity, so it is always valid
    // with one correction, and only it needs the magnitude read. Pattern b = a ^ 1 leaves
    // even parity and is valid only on a zero syndrome. Slots 2q and 2q + 1 issue a and
    // a ^ 15, the only two patterns that can share a correction.
    always_comb begin
        base_pattern = {1'b0, decode_slot[2], decode_slot[1], decode_slot[2] ^ decode_slot[1]};
        pattern_issue = (decode_slot[0] ? ~base_pattern : base_pattern) ^ {3'b000, !parity};
        syndrome_a = syndrome;
        for (int k = 0; k < 4; k++) begin
            if (pattern_issue[k]) begin
                syndrome_a = syndrome_a ^ lrp_column[k];
            end
        end
        syndrome_b = syndrome_a ^ lrp_column[0];
        read_valid = decode_active;
        read_bank = lrp_bank;
        read_position = POSITION[6*syndrome_a +: 6];
        for (int k = 0; k < 4; k++) begin
            on_lrp_next[k] = syndrome_a == lrp_column[k];
        end
        partial_sum = (pattern_issue[1] ? {2'b00, lrp_magnitude[1]} : 8'd0)
                    + (pattern_issue[2] ? {2'b00, lrp_magnitude[2]} : 8'd0)
                    + (pattern_issue[3] ? {2'b00, lrp_magnitude[3]} : 8'd0);
        sum_a_next = partial_sum + (pattern_issue[0] ? {2'b00, lrp_magnitude[0]} : 8'd0);
        sum_b_next = partial_sum + (pattern_issue[0] ? 8'd0 : {2'b00, lrp_magnitude[0]});
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            stage_valid <= decode_active;
            result_valid <= stage_valid && (stage_slot == 3'd7);
        end
    end

    always_ff @(posedge clk) begin
        stage_slot <= decode_slot;
        pattern_a <= pattern_issue;
        error_a <= read_position;
        error_magnitude <= read_magnitude;
        on_lrp <= on_lrp_next;
        sum_a <= sum_a_next;
        sum_b <= sum_b_next;
        valid_b <= syndrome_b == 6'd0;
    end

    // metrics of the slot's two patterns
    always_comb begin
        pattern_b = pattern_a ^ 4'b0001;
        stage_first = stage_slot == 3'd0;
        if ((on_lrp & pattern_a) != 4'd0) begin
            metric_a = {1'b0, sum_a} - {3'b000, error_magnitude};
        end else begin
            metric_a = {1'b0, sum_a} + {3'b000, error_magnitude};
        end
        metric_b = {1'b0, sum_b};
    end

    // three best candidates by metric, then pattern, all compares in one level
    // The third serves a decision whose correction pattern a ^ 15 shares.
    always_comb begin
        fresh_metric[0] = metric_a;
        fresh_pattern[0] = pattern_a;
        fresh_valid[0] = 1'b1;
        fresh_metric[1] = metric_b;
        fresh_pattern[1] = pattern_b;
        fresh_valid[1] = valid_b;
        a_before_b = !valid_b || (metric_a < metric_b) || ((metric_a == metric_b) && !pattern_a[0]);
        for (int i = 0; i < 3; i++) begin
            for (int j = 0; j < 2; j++) begin
                held_before[i][j] = !stage_first && best_valid[i]
                                 && (!fresh_valid[j] || (best_metric[i] < fresh_metric[j])
                                     || ((best_metric[i] == fresh_metric[j]) && (best_pattern[i] < fresh_pattern[j])));
            end
        end
        for (int i = 0; i < 3; i++) begin
            held_rank[i] = i[2:0] + {2'b00, !held_before[i][0]} + {2'b00, !held_before[i][1] && valid_b};
        end
        fresh_rank[0] = {2'b00, !a_before_b} + {2'b00, held_before[0][0]} + {2'b00, held_before[1][0]} + {2'b00, held_before[2][0]};
        fresh_rank[1] = {2'b00, a_before_b} + {2'b00, held_before[0][1]} + {2'b00, held_before[1][1]} + {2'b00, held_before[2][1]};
        for (int r = 0; r < 3; r++) begin
            best_metric_next[r] = 9'd0;
            best_pattern_next[r] = 4'd0;
            best_valid_next[r] = 1'b0;
            for (int i = 0; i < 3; i++) begin
                if (held_rank[i] == r[2:0]) begin
                    best_metric_next[r] = best_metric_next[r] | best_metric[i];
                    best_pattern_next[r] = best_pattern_next[r] | best_pattern[i];
                    best_valid_next[r] = best_valid_next[r] | (best_valid[i] && !stage_first);
                end
            end
            for (int j = 0; j < 2; j++) begin
                if (fresh_rank[j] == r[2:0]) begin
                    best_metric_next[r] = best_metric_next[r] | fresh_metric[j];
                    best_pattern_next[r] = best_pattern_next[r] | fresh_pattern[j];
                    best_valid_next[r] = best_valid_next[r] | fresh_valid[j];
                end
            end
        end
    end

    // smallest metric on each side of each least reliable position
    // When pattern a corrects a listed position, its candidate equals that of the
    // pattern without this position, which some slot brings as a valid pattern b,
    // so the bins skip it. Patterns a and b then share every side but that of
    // position 0, and each bin meets a candidate in one compare level.
    always_comb begin
        a_listed = on_lrp != 4'd0;
        for (int k = 0; k < 4; k++) begin
            a_lower[k] = !bin_found[k][pattern_a[k]] || stage_first || (metric_a < bin_metric[k][pattern_a[k]]);
            b_lower[k] = !bin_found[k][pattern_b[k]] || stage_first || (metric_b < bin_metric[k][pattern_b[k]]);
            for (int s = 0; s < 2; s++) begin
                a_in = !a_listed && (pattern_a[k] == s[0]);
                b_in = valid_b && (pattern_b[k] == s[0]);
                bin_found_next[k][s] = (bin_found[k][s] && !stage_first) || a_in || b_in;
                bin_metric_next[k][s] = bin_metric[k][s];
                if (a_in && a_lower[k] && !(b_in && b_lower[k] && (metric_b < metric_a))) begin
                    bin_metric_next[k][s] = metric_a;
                end else if (b_in && b_lower[k]) begin
                    bin_metric_next[k][s] = metric_b;
                end
            end
        end
    end

    tpd_clock_gate u_search_gate (
        .clk       (clk),
        .enable    (stage_valid),
        .test_mode (test_mode),
        .gated_clk (search_clock)
    );

    always_ff @(posedge search_clock) begin
        for (int r = 0; r < 3; r++) begin
            best_metric[r] <= best_metric_next[r];
            best_pattern[r] <= best_pattern_next[r];
            best_valid[r] <= best_valid_next[r];
        end
        for (int k = 0; k < 4; k++) begin
            for (int s = 0; s < 2; s++) begin
                bin_metric[k][s] <= bin_metric_next[k][s];
                bin_found[k][s] <= bin_found_next[k][s];
            end
        end
    end

    // corrections of pattern a, paired with the partner a ^ 15 when the columns cancel
    always_comb begin
        class_first = hold_metric;
        class_second = metric_a;
        if (columns_cancel) begin
            class_first = (hold_metric < metric_a) ? hold_metric : metric_a;
            class_second = class_first;
        end
    end

    tpd_clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (stage_valid && !stage_slot[0]),
        .test_mode (test_mode),
        .gated_clk (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
        hold_metric <= metric_a;
        hold_error <= error_a;
    end

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            class_write[q] = stage_valid && stage_slot[0] && (stage_slot[2:1] == q[1:0]);
        end
    end

    for (genvar q = 0; q < 4; q++) begin : class_pair
        logic class_clock;

        tpd_clock_gate u_class_gate (
            .clk       (clk),
            .enable    (class_write[q]),
            .test_mode (test_mode),
            .gated_clk (class_clock)
        );

        always_ff @(posedge class_clock) begin
            class_entry[30*q +: 15] <= {hold_error, class_first};
            class_entry[30*q+15 +: 15] <= {error_a, class_second};
        end
    end

    // decision and the competitors that depend on it
    // A correcting decision was pattern a of the slot found by undoing the slot order.
    // Its correction is shared only by its partner d ^ 15, when the columns cancel, so
    // the best candidate outside its class is the second or the third.
    always_comb begin
        result_bank = lrp_bank;
        result_beta = codeword_beta;
        for (int k = 0; k < 4; k++) begin
            result_position[6*k +: 6] = lrp_position[k];
        end
        result_classes = class_entry;
        result_pattern = best_pattern[0];
        result_metric = best_metric[0];
        result_corrects = best_valid[0] && (parity ^ (^best_pattern[0]));
        decision_slot = {best_pattern[0][2] ^ best_pattern[0][3], best_pattern[0][1] ^ best_pattern[0][3], best_pattern[0][3]};
        result_error = class_entry[15*decision_slot+9 +: 6];
        for (int k = 0; k < 4; k++) begin
            decision_side[k] = best_pattern[0][k] ^ (result_corrects && (result_error == lrp_position[k]));
            result_position_competitor[10*k +: 10] = {bin_found[k][!decision_side[k]], bin_metric[k][!decision_side[k]]};
        end
        if (columns_cancel && (best_pattern[1] == ~best_pattern[0])) begin
            result_error_competitor = {best_valid[2], best_metric[2]};
        end else begin
            result_error_competitor = {best_valid[1], best_metric[1]};
        end
    end

endmodule
