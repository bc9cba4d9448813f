module tpd_chase_lane_invariants (
    input logic        clk,
    input logic        rst_n,
    input logic        write_valid,
    input logic        write_bank,
    input logic [3:0]  write_group,
    input logic [27:0] write_data,
    input logic        capture,
    input logic        capture_bank,
    input logic [23:0] capture_position,
    input logic [23:0] capture_magnitude,
    input logic [23:0] capture_column,
    input logic        decode_request,
    input logic [5:0]  decode_position,
    input logic [5:0]  decode_magnitude,
    input logic        result_valid,
    input logic        emit_valid,
    input logic [3:0]  emit_group,
    input logic [27:0] emit_data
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

    // nothing is judged before a reset, as in the lane's own checks
    logic reset_seen = 1'b0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // magnitudes as the receive stage writes them into the soft-input buffer
    logic [5:0] written [2][64];

    always_ff @(posedge clk) begin
        if (write_valid) begin
            for (int k = 0; k < 4; k++) begin
                written[write_bank][{write_group, k[1:0]}] <= write_data[7*k +: 6];
            end
        end
    end

    // the decoded codeword's magnitudes, from its capture on
    logic [5:0] captured [64];

    always_ff @(posedge clk) begin
        if (capture) begin
            captured <= written[capture_bank];
        end
    end

    // the list that decode captures
    always_ff @(posedge clk) begin
        if (reset_seen && capture) begin
            for (int k = 0; k < 4; k++) begin
                list_column : assert (capture_column[6*k +: 6] == column_of(capture_position[6*k +: 6]))
                else $error("list entry %0d carries column %h for position %0d", k, capture_column[6*k +: 6],
                            capture_position[6*k +: 6]);
                list_magnitude : assert (capture_magnitude[6*k +: 6] == written[capture_bank][capture_position[6*k +: 6]])
                else $error("list entry %0d holds magnitude %0d, the buffer %0d", k, capture_magnitude[6*k +: 6],
                            written[capture_bank][capture_position[6*k +: 6]]);
                for (int j = 0; j < k; j++) begin
                    list_distinct : assert (capture_position[6*k +: 6] != capture_position[6*j +: 6])
                    else $error("list entries %0d and %0d hold position %0d", j, k, capture_position[6*k +: 6]);
                end
            end
        end
    end

    // no position off the list is less reliable than a listed one
    logic       listed;
    logic       least;
    logic [5:0] below;

    always_comb begin
        least = 1'b1;
        below = 6'd0;
        for (int p = 0; p < 64; p++) begin
            listed = 1'b0;
            for (int k = 0; k < 4; k++) begin
                if (capture_position[6*k +: 6] == p[5:0]) begin
                    listed = 1'b1;
                end
            end
            for (int k = 0; k < 4; k++) begin
                if (!listed && (written[capture_bank][p] < capture_magnitude[6*k +: 6])) begin
                    least = 1'b0;
                    below = p[5:0];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset_seen && capture) begin
            list_least : assert (least)
            else $error("position %0d off the list has magnitude %0d, below a listed one", below,
                        written[capture_bank][below]);
        end
    end

    // decode's magnitude reads, answered two cycles after the request
    logic [1:0] request_valid;
    logic [5:0] request_position [2];
    logic [5:0] request_magnitude [2];

    always_ff @(posedge clk) begin
        request_valid <= {request_valid[0], decode_request};
        request_position[0] <= decode_position;
        request_position[1] <= request_position[0];
        request_magnitude[0] <= captured[decode_position];
        request_magnitude[1] <= request_magnitude[0];
    end

    always_ff @(posedge clk) begin
        if (reset_seen && request_valid[1]) begin
            read_magnitude : assert (decode_magnitude == request_magnitude[1])
            else $error("decode read magnitude %0d at position %0d, the codeword has %0d", decode_magnitude,
                        request_position[1], request_magnitude[1]);
        end
    end

    // emit's reads, answered in the next cycle with the magnitudes of the
    // codeword that decode handed over
    logic [5:0] decided [64];
    logic       emit_due;
    logic [3:0] emit_due_group;
    logic [5:0] emit_expected [4];

    always_ff @(posedge clk) begin
        if (result_valid) begin
            decided <= captured;
        end
        emit_due <= emit_valid;
        emit_due_group <= emit_group;
        for (int k = 0; k < 4; k++) begin
            emit_expected[k] <= decided[{emit_group, k[1:0]}];
        end
    end

    always_ff @(posedge clk) begin
        if (reset_seen && rst_n && emit_due) begin
            for (int k = 0; k < 4; k++) begin
                emit_magnitude : assert (emit_data[7*k +: 6] == emit_expected[k])
                else $error("emit read magnitude %0d at position %0d, the codeword has %0d", emit_data[7*k +: 6],
                            {emit_due_group, k[1:0]}, emit_expected[k]);
            end
        end
    end

endmodule

bind tpd_chase_lane tpd_chase_lane_invariants u_invariants (
    .clk               (clk),
    .rst_n             (rst_n),
    .write_valid       (write_valid),
    .write_bank        (write_bank),
    .write_group       (write_group),
    .write_data        (write_data),
    .capture           (capture),
    .capture_bank      (capture_bank),
    .capture_position  (capture_position),
    .capture_magnitude (capture_magnitude),
    .capture_column    (capture_column),
    .decode_request    (decode_request),
    .decode_position   (decode_position),
    .decode_magnitude  (decode_magnitude),
    .result_valid      (result_valid),
    .emit_valid        (emit_valid),
    .emit_group        (emit_group),
    .emit_data         (emit_data)
);
