module tpd_lane_decode (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         capture,
    input  logic         capture_bank,
    input  logic [23:0]  capture_position,
    input  logic [23:0]  capture_magnitude,
    input  logic [23:0]  capture_column,
    input  logic [5:0]   capture_syndrome,
    input  logic         capture_parity,
    input  logic [5:0]   capture_beta,
    output logic         request_valid,
    output logic [5:0]   request_position,
    output logic         read_valid,
    output logic         read_bank,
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

    localparam logic [383:0] POSITION = position_table();

    // Each slot issues two patterns. Pattern a leaves odd parity, so it is always valid
    // with one correction, and only it needs the magnitude read. Pattern b = a ^ 1 leaves
    // even parity and is valid only on a zero syndrome. Slots 2q and 2q + 1 issue a and
    // a ^ 15, the only two patterns that can share a correction.
    function automatic logic [3:0] slot_pattern(input logic [2:0] slot, input logic odd);
        logic [3:0] base;
        base = {1'b0, slot[2], slot[1], slot[2] ^ slot[1]};
        return (slot[0] ? ~base : base) ^ {3'b000, !odd};
    endfunction

    logic       decode_clock;

    logic       lrp_bank;
    logic [5:0] lrp_beta;
    logic [5:0] lrp_position [4];
    logic [5:0] lrp_magnitude [4];
    logic [5:0] lrp_column [4];
    logic [5:0] syndrome;
    logic       parity;
    logic       columns_cancel;

    logic       decode_active;
    logic [2:0] decode_slot;

    logic [3:0] pattern_issue;
    logic [5:0] syndrome_a;
    logic [5:0] syndrome_b;
    logic [5:0] error_next;
    logic [3:0] on_lrp_next;
    logic [6:0] listed_change [4];
    logic [6:0] change_next;
    logic [7:0] partial_sum;
    logic [7:0] sum_a_next;
    logic [7:0] sum_b_next;

    logic       issue_valid;
    logic [2:0] issue_slot;
    logic [3:0] issue_pattern;
    logic [5:0] issue_error;
    logic       issue_listed;
    logic [3:0] issue_flip;
    logic [6:0] issue_change;
    logic [7:0] issue_sum_a;
    logic [7:0] issue_sum_b;
    logic       issue_valid_b;

    logic       magnitude_valid;
    logic [2:0] magnitude_slot;
    logic [3:0] magnitude_pattern;
    logic [5:0] magnitude_error;
    logic       magnitude_listed;
    logic [3:0] magnitude_flip;
    logic [7:0] magnitude_sum_a;
    logic [8:0] magnitude_listed_metric;
    logic       magnitude_listed_less;
    logic       magnitude_listed_equal;
    logic       magnitude_above;
    logic       magnitude_within;
    logic [5:0] magnitude_threshold;
    logic [7:0] magnitude_sum_b;
    logic       magnitude_valid_b;

    logic [8:0] listed_metric;
    logic [9:0] threshold;
    logic [8:0] metric_a_next;
    logic [8:0] metric_b_next;
    logic       a_less;
    logic       a_equal;
    logic       a_before_b;

    logic       stage_valid;
    logic [2:0] stage_slot;
    logic [5:0] error_a;
    logic [8:0] metric_a;
    logic [8:0] metric_b;
    logic       valid_b;
    logic [8:0] first_metric;
    logic [3:0] first_pattern;
    logic [3:0] first_flip;
    logic [8:0] second_metric;
    logic [1:0] route_a [4];
    logic [1:0] route_b [4];

    logic       stage_first;

    logic       search_clock;
    logic [8:0] best_metric [3];
    logic [3:0] best_pattern [3];
    logic [3:0] best_flip;
    logic       best_valid [3];
    logic [8:0] fresh_metric [2];
    logic [3:0] fresh_pattern [2];
    logic       fresh_valid [2];
    logic       new_first [3][2];
    logic       take_held;
    logic       take_new;
    logic [8:0] best_metric_next [3];
    logic [3:0] best_pattern_next [3];
    logic [3:0] best_flip_next;
    logic       best_valid_next [3];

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

    // capture the final list, its columns and the syndrome
    tpd_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (capture),
        .test_mode (test_mode),
        .gated_clk (decode_clock)
    );

    always_ff @(posedge decode_clock) begin
        lrp_bank <= capture_bank;
        lrp_beta <= capture_beta;
        syndrome <= capture_syndrome;
        parity <= capture_parity;
        for (int k = 0; k < 4; k++) begin
            lrp_position[k] <= capture_position[6*k +: 6];
            lrp_magnitude[k] <= capture_magnitude[6*k +: 6];
            lrp_column[k] <= capture_column[6*k +: 6];
        end
    end

    // the four columns cancel when some pattern and its complement share a correction
    always_comb begin
        columns_cancel = (lrp_column[0] ^ lrp_column[1] ^ lrp_column[2] ^ lrp_column[3]) == 6'd0;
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

    // the pattern of each slot is registered, ahead of the syndrome and sums
    always_ff @(posedge clk) begin
        if (capture) begin
            pattern_issue <= slot_pattern(3'd0, capture_parity);
        end else if (decode_active) begin
            pattern_issue <= slot_pattern(decode_slot + 3'd1, parity);
        end
    end

    // syndrome and correction of pattern a, and the sums of both patterns
    always_comb begin
        syndrome_a = syndrome;
        for (int k = 0; k < 4; k++) begin
            if (pattern_issue[k]) begin
                syndrome_a = syndrome_a ^ lrp_column[k];
            end
        end
        syndrome_b = syndrome_a ^ lrp_column[0];
        error_next = POSITION[6*syndrome_a +: 6];
        request_valid = decode_active;
        request_position = error_next;
        for (int k = 0; k < 4; k++) begin
            on_lrp_next[k] = syndrome_a == lrp_column[k];
        end

        partial_sum = (pattern_issue[1] ? {2'b00, lrp_magnitude[1]} : 8'd0)
                    + (pattern_issue[2] ? {2'b00, lrp_magnitude[2]} : 8'd0)
                    + (pattern_issue[3] ? {2'b00, lrp_magnitude[3]} : 8'd0);
        sum_a_next = partial_sum + (pattern_issue[0] ? {2'b00, lrp_magnitude[0]} : 8'd0);

        // A correction on a listed position undoes or adds that position. Its
        // signed change to the sum is picked here, so that the next stage only
        // adds it or the magnitude read from the buffer.
        change_next = 7'd0;
        for (int k = 0; k < 4; k++) begin
            listed_change[k] = pattern_issue[k] ? -{1'b0, lrp_magnitude[k]} : {1'b0, lrp_magnitude[k]};
            if (on_lrp_next[k]) begin
                change_next = change_next | listed_change[k];
            end
        end
        sum_b_next = partial_sum + (pattern_issue[0] ? 8'd0 : {2'b00, lrp_magnitude[0]});
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            magnitude_valid <= 1'b0;
            stage_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            issue_valid <= decode_active;
            magnitude_valid <= issue_valid;
            stage_valid <= magnitude_valid;
            result_valid <= stage_valid && (stage_slot == 3'd7);
        end
    end

    always_ff @(posedge clk) begin
        issue_slot <= decode_slot;
        issue_pattern <= pattern_issue;
        issue_error <= error_next;
        issue_listed <= on_lrp_next != 4'd0;
        issue_flip <= pattern_issue ^ on_lrp_next;
        issue_change <= change_next;
        issue_sum_a <= sum_a_next;
        issue_sum_b <= sum_b_next;
        issue_valid_b <= syndrome_b == 6'd0;
    end

    // magnitude of the correction, read from the buffer
    // The buffer registers the group, and the magnitude arrives in the next stage.
    // A listed correction needs no read, and its metric is formed here. For an
    // unlisted one, pattern a comes before b when the magnitude falls below the
    // difference of the two sums, which is formed here too, so that the next
    // stage compares the magnitude beside its add.
    always_comb begin
        read_valid = issue_valid;
        read_bank = lrp_bank;
        listed_metric = {1'b0, issue_sum_a} + {{2{issue_change[6]}}, issue_change};
        threshold = {2'b00, issue_sum_b} - {2'b00, issue_sum_a};
    end

    always_ff @(posedge clk) begin
        magnitude_slot <= issue_slot;
        magnitude_pattern <= issue_pattern;
        magnitude_error <= issue_error;
        magnitude_listed <= issue_listed;
        magnitude_flip <= issue_flip;
        magnitude_sum_a <= issue_sum_a;
        magnitude_sum_b <= issue_sum_b;
        magnitude_valid_b <= issue_valid_b;
        magnitude_listed_metric <= listed_metric;
        magnitude_listed_less <= listed_metric < {1'b0, issue_sum_b};
        magnitude_listed_equal <= listed_metric == {1'b0, issue_sum_b};
        magnitude_above <= !threshold[9] && (threshold[8:6] != 3'd0);
        magnitude_within <= !threshold[9] && (threshold[8:6] == 3'd0);
        magnitude_threshold <= threshold[5:0];
    end

    // the slot's two metrics, also as a pair ordered by metric, then pattern
    // Pattern b = a ^ 1 is the lower pattern exactly when a is odd.
    always_comb begin
        if (magnitude_listed) begin
            metric_a_next = magnitude_listed_metric;
            a_less = magnitude_listed_less;
            a_equal = magnitude_listed_equal;
        end else begin
            metric_a_next = {1'b0, magnitude_sum_a} + {3'b000, read_magnitude};
            a_less = magnitude_above || (magnitude_within && (read_magnitude < magnitude_threshold));
            a_equal = magnitude_within && (read_magnitude == magnitude_threshold);
        end
        metric_b_next = {1'b0, magnitude_sum_b};
        a_before_b = !magnitude_valid_b || a_less || (a_equal && !magnitude_pattern[0]);
    end

    always_ff @(posedge clk) begin
        stage_slot <= magnitude_slot;
        error_a <= magnitude_error;
        metric_a <= metric_a_next;
        metric_b <= metric_b_next;
        valid_b <= magnitude_valid_b;
        first_metric <= a_before_b ? metric_a_next : metric_b_next;
        first_pattern <= a_before_b ? magnitude_pattern : magnitude_pattern ^ 4'b0001;
        first_flip <= a_before_b ? magnitude_flip : magnitude_pattern ^ 4'b0001;
        second_metric <= a_before_b ? metric_b_next : metric_a_next;
        // the bin side that each pattern of the pair updates, if any
        for (int k = 0; k < 4; k++) begin
            for (int t = 0; t < 2; t++) begin
                route_a[k][t] <= !magnitude_listed && (magnitude_pattern[k] == t[0]);
                route_b[k][t] <= magnitude_valid_b && ((magnitude_pattern[k] ^ (k == 0)) == t[0]);
            end
        end
    end

    always_comb begin
        stage_first = stage_slot == 3'd0;
    end

    // three best candidates by metric, then pattern
    // The third serves a decision whose correction pattern a ^ 15 shares. The best
    // also keeps the listed positions at which it differs from the hard decision,
    // its pattern with a listed correction undone. Only the first new entry can
    // take the first place.
    // The slot's ordered pair is merged with the held list as two sorted lists:
    // entry r is held entry i when exactly r - i new entries come before it, or
    // new entry j when exactly r - j held entries do. A second entry that is not
    // valid comes after every held entry.
    always_comb begin
        fresh_metric[0] = first_metric;
        fresh_pattern[0] = first_pattern;
        fresh_valid[0] = 1'b1;
        fresh_metric[1] = second_metric;
        fresh_pattern[1] = first_pattern ^ 4'b0001;
        fresh_valid[1] = valid_b;
        for (int i = 0; i < 3; i++) begin
            for (int j = 0; j < 2; j++) begin
                new_first[i][j] = fresh_valid[j]
                               && (stage_first || !best_valid[i] || (fresh_metric[j] < best_metric[i])
                                   || ((fresh_metric[j] == best_metric[i]) && (fresh_pattern[j] < best_pattern[i])));
            end
        end
        for (int r = 0; r < 3; r++) begin
            best_metric_next[r] = 9'd0;
            best_pattern_next[r] = 4'd0;
            best_valid_next[r] = 1'b0;
            for (int i = 0; i <= r; i++) begin
                take_held = ((r == i) || new_first[i][(r-i-1) & 1]) && ((r - i == 2) || !new_first[i][(r-i) & 1]);
                if (take_held) begin
                    best_metric_next[r] = best_metric_next[r] | best_metric[i];
                    best_pattern_next[r] = best_pattern_next[r] | best_pattern[i];
                    best_valid_next[r] = best_valid_next[r] | (best_valid[i] && !stage_first);
                end
            end
            for (int j = 0; j <= r && j < 2; j++) begin
                take_new = ((r == j) || !new_first[(r-j-1) % 3][j]) && ((r - j == 3) || new_first[(r-j) % 3][j]);
                if (take_new) begin
                    best_metric_next[r] = best_metric_next[r] | fresh_metric[j];
                    best_pattern_next[r] = best_pattern_next[r] | fresh_pattern[j];
                    best_valid_next[r] = best_valid_next[r] | fresh_valid[j];
                end
            end
        end
        best_flip_next = new_first[0][0] ? first_flip : best_flip;
    end

    // smallest metric on each side of each least reliable position
    // When pattern a corrects a listed position, its candidate equals that of the
    // pattern without this position, which some slot brings as a valid pattern b,
    // so the bins skip it. Patterns a and b then share every side but that of
    // position 0, and each bin meets a candidate in one compare level.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            a_lower[k] = !bin_found[k][route_a[k][1]] || stage_first || (metric_a < bin_metric[k][route_a[k][1]]);
            b_lower[k] = !bin_found[k][route_b[k][1]] || stage_first || (metric_b < bin_metric[k][route_b[k][1]]);
            for (int s = 0; s < 2; s++) begin
                a_in = route_a[k][s];
                b_in = route_b[k][s];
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
        best_flip <= best_flip_next;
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
        result_beta = lrp_beta;
        for (int k = 0; k < 4; k++) begin
            result_position[6*k +: 6] = lrp_position[k];
        end
        result_classes = class_entry;
        result_pattern = best_pattern[0];
        result_metric = best_metric[0];
        result_corrects = best_valid[0] && (parity ^ (^best_pattern[0]));
        decision_slot = {best_pattern[0][2] ^ best_pattern[0][3], best_pattern[0][1] ^ best_pattern[0][3], best_pattern[0][3]};
        result_error = 6'd0;
        for (int i = 0; i < 8; i++) begin
            if (decision_slot == i[2:0]) begin
                result_error = result_error | class_entry[15*i+9 +: 6];
            end
        end
        for (int k = 0; k < 4; k++) begin
            result_position_competitor[10*k +: 10] = {bin_found[k][!best_flip[k]], bin_metric[k][!best_flip[k]]};
        end
        if (columns_cancel && (best_pattern[1] == ~best_pattern[0])) begin
            result_error_competitor = {best_valid[2], best_metric[2]};
        end else begin
            result_error_competitor = {best_valid[1], best_metric[1]};
        end
    end

endmodule
