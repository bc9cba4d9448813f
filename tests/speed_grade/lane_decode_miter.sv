module lane_decode_miter (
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
    input  logic [5:0]  idle_magnitude
);

    // syndrome of a pattern over the captured list, as the frozen decode forms it
    function automatic logic [5:0] list_syndrome(input logic [5:0] start, input logic [3:0] pattern,
                                                 input logic [5:0] columns [4]);
        list_syndrome = start;
        for (int k = 0; k < 4; k++) begin
            if (pattern[k]) begin
                list_syndrome = list_syndrome ^ columns[k];
            end
        end
    endfunction

    logic [1:0]   request_valid;
    logic [5:0]   request_position [2];
    logic [1:0]   read_valid;
    logic [1:0]   read_bank;
    logic [5:0]   magnitude [2];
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

    // the buffer's answer
    // The patched side gets the same magnitude as the frozen one only in the cycle
    // after a read, where the lane's buffer answers the request of two cycles
    // before. In other cycles the buffer returns whatever position request_position
    // last named, which differs between the two before the first capture.
    logic answered;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            answered <= 1'b0;
        end else begin
            answered <= read_valid[0];
        end
    end

    always_comb begin
        magnitude[0] = read_magnitude;
        magnitude[1] = answered ? read_magnitude : idle_magnitude;
    end

    tpd_lane_decode frozen (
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
        .read_magnitude             (magnitude[0]),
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

    patched_lane_decode patched (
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
        .read_magnitude             (magnitude[1]),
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

    // power-up, reset and the first capture
    // Both flags start at zero, unlike the design's registers. The reboot is a
    // reset that is low until the first clock edge.
    logic started = 1'b0;
    logic captured = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
        if (capture) begin
            captured <= 1'b1;
        end
    end

    // state mapping
    // Every register of the frozen decode maps to the same register of the patched
    // one, and so does the latch in each clock gate. The stage registers that the
    // syndrome feeds need to agree only while their stage is valid, since nothing
    // takes them otherwise. syndrome_issue has no counterpart in the frozen decode.
    // It holds the syndrome of pattern_issue over the captured list, once a capture
    // has loaded both.
    logic control_equal;
    logic list_equal;
    logic issue_equal;
    logic magnitude_equal;
    logic stage_equal;
    logic search_equal;
    logic class_equal;
    logic [3:0] class_gate_equal;
    logic gates_equal;
    logic syndrome_held;
    logic active_captured;
    logic mapped;

    for (genvar q = 0; q < 4; q++) begin : class_gate
        assign class_gate_equal[q] = frozen.class_pair[q].u_class_gate.u_cell.enable_held
                                     == patched.class_pair[q].u_class_gate.u_cell.enable_held;
    end

    always_comb begin
        control_equal = (frozen.decode_active == patched.decode_active)
                     && (frozen.decode_slot == patched.decode_slot)
                     && (frozen.pattern_issue == patched.pattern_issue)
                     && (frozen.issue_valid == patched.issue_valid)
                     && (frozen.magnitude_valid == patched.magnitude_valid)
                     && (frozen.stage_valid == patched.stage_valid)
                     && (frozen.result_valid == patched.result_valid)
                     && (answered == frozen.magnitude_valid);

        list_equal = (frozen.lrp_bank == patched.lrp_bank)
                  && (frozen.lrp_beta == patched.lrp_beta)
                  && (frozen.lrp_position == patched.lrp_position)
                  && (frozen.lrp_magnitude == patched.lrp_magnitude)
                  && (frozen.lrp_column == patched.lrp_column)
                  && (frozen.syndrome == patched.syndrome)
                  && (frozen.parity == patched.parity);

        issue_equal = (frozen.issue_slot == patched.issue_slot)
                   && (frozen.issue_pattern == patched.issue_pattern)
                   && (frozen.issue_sum_a == patched.issue_sum_a)
                   && (frozen.issue_sum_b == patched.issue_sum_b)
                   && (!frozen.issue_valid
                       || ((frozen.issue_error == patched.issue_error)
                           && (frozen.issue_listed == patched.issue_listed)
                           && (frozen.issue_flip == patched.issue_flip)
                           && (frozen.issue_change == patched.issue_change)
                           && (frozen.issue_valid_b == patched.issue_valid_b)));

        magnitude_equal = (frozen.magnitude_slot == patched.magnitude_slot)
                       && (frozen.magnitude_pattern == patched.magnitude_pattern)
                       && (frozen.magnitude_sum_a == patched.magnitude_sum_a)
                       && (frozen.magnitude_sum_b == patched.magnitude_sum_b)
                       && (frozen.magnitude_above == patched.magnitude_above)
                       && (frozen.magnitude_within == patched.magnitude_within)
                       && (frozen.magnitude_threshold == patched.magnitude_threshold)
                       && (!frozen.magnitude_valid
                           || ((frozen.magnitude_error == patched.magnitude_error)
                               && (frozen.magnitude_listed == patched.magnitude_listed)
                               && (frozen.magnitude_flip == patched.magnitude_flip)
                               && (frozen.magnitude_valid_b == patched.magnitude_valid_b)
                               && (frozen.magnitude_listed_metric == patched.magnitude_listed_metric)
                               && (frozen.magnitude_listed_less == patched.magnitude_listed_less)
                               && (frozen.magnitude_listed_equal == patched.magnitude_listed_equal)));

        stage_equal = (frozen.stage_slot == patched.stage_slot)
                   && (frozen.metric_b == patched.metric_b)
                   && (!frozen.stage_valid
                       || ((frozen.error_a == patched.error_a)
                           && (frozen.metric_a == patched.metric_a)
                           && (frozen.valid_b == patched.valid_b)
                           && (frozen.first_metric == patched.first_metric)
                           && (frozen.first_pattern == patched.first_pattern)
                           && (frozen.first_flip == patched.first_flip)
                           && (frozen.second_metric == patched.second_metric)
                           && (frozen.route_a == patched.route_a)
                           && (frozen.route_b == patched.route_b)));

        search_equal = (frozen.best_metric == patched.best_metric)
                    && (frozen.best_pattern == patched.best_pattern)
                    && (frozen.best_flip == patched.best_flip)
                    && (frozen.best_valid == patched.best_valid)
                    && (frozen.bin_metric == patched.bin_metric)
                    && (frozen.bin_found == patched.bin_found);

        class_equal = (frozen.hold_metric == patched.hold_metric)
                   && (frozen.hold_error == patched.hold_error)
                   && (frozen.class_entry == patched.class_entry);

        gates_equal = (frozen.u_capture_gate.u_cell.enable_held == patched.u_capture_gate.u_cell.enable_held)
                   && (frozen.u_search_gate.u_cell.enable_held == patched.u_search_gate.u_cell.enable_held)
                   && (frozen.u_hold_gate.u_cell.enable_held == patched.u_hold_gate.u_cell.enable_held)
                   && (class_gate_equal == 4'hf);

        syndrome_held = !captured
                     || (patched.syndrome_issue == list_syndrome(frozen.syndrome, frozen.pattern_issue, frozen.lrp_column));

        active_captured = !frozen.decode_active || captured;

        mapped = control_equal && list_equal && issue_equal && magnitude_equal && stage_equal && search_equal
              && class_equal && gates_equal && syndrome_held && active_captured;
    end

    // the reboot, then the mapping as the proof's invariant
    always_comb begin
        if (!started) begin
            reboot: assume (!rst_n);
            mapped_at_start: assume (mapped);
        end else begin
            control_mapped: assert (control_equal);
            list_mapped: assert (list_equal);
            issue_mapped: assert (issue_equal);
            magnitude_mapped: assert (magnitude_equal);
            stage_mapped: assert (stage_equal);
            search_mapped: assert (search_equal);
            class_mapped: assert (class_equal);
            gates_mapped: assert (gates_equal);
            syndrome_mapped: assert (syndrome_held);
            active_after_capture: assert (active_captured);
        end
    end

    // the outputs
    // request_position is compared once a capture has loaded the list. Before that,
    // request_valid is low and the position names no request.
    always_comb begin
        request_valid_equal: assert (request_valid[0] == request_valid[1]);
        if (captured) begin
            request_position_equal: assert (request_position[0] == request_position[1]);
        end
        read_valid_equal: assert (read_valid[0] == read_valid[1]);
        read_bank_equal: assert (read_bank[0] == read_bank[1]);
        result_valid_equal: assert (result_valid[0] == result_valid[1]);
        result_bank_equal: assert (result_bank[0] == result_bank[1]);
        result_beta_equal: assert (result_beta[0] == result_beta[1]);
        result_position_equal: assert (result_position[0] == result_position[1]);
        result_pattern_equal: assert (result_pattern[0] == result_pattern[1]);
        result_metric_equal: assert (result_metric[0] == result_metric[1]);
        result_corrects_equal: assert (result_corrects[0] == result_corrects[1]);
        result_error_equal: assert (result_error[0] == result_error[1]);
        result_position_competitor_equal: assert (result_position_competitor[0] == result_position_competitor[1]);
        result_error_competitor_equal: assert (result_error_competitor[0] == result_error_competitor[1]);
        result_classes_equal: assert (result_classes[0] == result_classes[1]);
    end

    // reachability
    // The mapping and the reset leave a whole decode possible, and before the
    // first capture request_position can differ, so its compare needs the capture.
    always_comb begin
        decoded: cover (captured && result_valid[0]);
        position_before_capture: cover (!captured && (request_position[0] != request_position[1]));
    end

endmodule
