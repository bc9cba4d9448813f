module tpd_chase_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        in_valid,
    input  logic        in_first,
    input  logic [15:0] in_channel,
    input  logic [23:0] in_extrinsic,
    input  logic [3:0]  in_alpha,
    input  logic [5:0]  in_beta,
    output logic        out_valid,
    output logic        out_first,
    output logic [3:0]  out_decision,
    output logic [23:0] out_extrinsic
);

    // Input beat c is taken in cycle c and leaves as output beat c in cycle c + LANE_LATENCY.
    // Beat 15 is scaled in cycle 15, gets its soft input in 16, is sorted in 17 and
    // merged in 18, and decode takes the list at the end of 18. Decode issues its
    // eight slots in cycles 19 to 26, reads each correction's magnitude a cycle
    // later, forms the metrics a cycle after that and searches in the next, up to
    // cycle 29, and forms the decision in 30. Emit selects and fetches beat c in
    // 31 + c, computes it in 32 + c, and the write-back stage registers it in 33 + c.
    // With codewords back to back, the codeword after next takes beat c in 32 + c and
    // writes it into the soft-input buffer in 34 + c, three cycles after emit fetched
    // the same entries in 31 + c.
    localparam int LANE_LATENCY = 34;

    logic        write_valid;
    logic        write_bank;
    logic [3:0]  write_group;
    logic [27:0] write_data;
    logic        capture;
    logic        capture_bank;
    logic [23:0] capture_position;
    logic [23:0] capture_magnitude;
    logic [23:0] capture_column;
    logic [5:0]  capture_syndrome;
    logic        capture_parity;
    logic [5:0]  capture_beta;

    logic        decode_request;
    logic [5:0]  decode_position;
    logic        decode_valid;
    logic        decode_bank;
    logic [5:0]  decode_magnitude;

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

    logic        emit_request_bank;
    logic [3:0]  emit_request_group;
    logic        emit_valid;
    logic        emit_bank;
    logic [3:0]  emit_group;
    logic [27:0] emit_data;

    logic [15:0] unread [2];

    tpd_lane_receive u_receive (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .in_valid          (in_valid),
        .in_first          (in_first),
        .in_channel        (in_channel),
        .in_extrinsic      (in_extrinsic),
        .in_alpha          (in_alpha),
        .in_beta           (in_beta),
        .write_valid       (write_valid),
        .write_bank        (write_bank),
        .write_group       (write_group),
        .write_data        (write_data),
        .capture           (capture),
        .capture_bank      (capture_bank),
        .capture_position  (capture_position),
        .capture_magnitude (capture_magnitude),
        .capture_column    (capture_column),
        .capture_syndrome  (capture_syndrome),
        .capture_parity    (capture_parity),
        .capture_beta      (capture_beta)
    );

    tpd_lane_buffer u_buffer (
        .clk              (clk),
        .test_mode        (test_mode),
        .write_valid      (write_valid),
        .write_bank       (write_bank),
        .write_group      (write_group),
        .write_data       (write_data),
        .decode_request   (decode_request),
        .decode_bank      (decode_bank),
        .decode_position  (decode_position),
        .decode_magnitude (decode_magnitude),
        .emit_bank        (emit_request_bank),
        .emit_group       (emit_request_group),
        .emit_data        (emit_data)
    );

    tpd_lane_decode u_decode (
        .clk                        (clk),
        .rst_n                      (rst_n),
        .test_mode                  (test_mode),
        .capture                    (capture),
        .capture_bank               (capture_bank),
        .capture_position           (capture_position),
        .capture_magnitude          (capture_magnitude),
        .capture_column             (capture_column),
        .capture_syndrome           (capture_syndrome),
        .capture_parity             (capture_parity),
        .capture_beta               (capture_beta),
        .request_valid              (decode_request),
        .request_position           (decode_position),
        .read_valid                 (decode_valid),
        .read_bank                  (decode_bank),
        .read_magnitude             (decode_magnitude),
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

    tpd_lane_emit u_emit (
        .clk                        (clk),
        .rst_n                      (rst_n),
        .test_mode                  (test_mode),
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
        .result_classes             (result_classes),
        .request_bank               (emit_request_bank),
        .request_group              (emit_request_group),
        .read_valid                 (emit_valid),
        .read_bank                  (emit_bank),
        .read_group                 (emit_group),
        .read_data                  (emit_data),
        .out_valid                  (out_valid),
        .out_first                  (out_first),
        .out_decision               (out_decision),
        .out_extrinsic              (out_extrinsic)
    );

    // Every check below waits until a reset has acted, so that a random start
    // state trips none of them. The flag drives nothing else and synthesis
    // removes it with the checks.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else begin
            reset_seen <= reset_seen;
        end
    end

    // buffer order check: a group written by receive is read by emit before the
    // receive stage writes it again two codewords later, at the earliest three
    // cycles after the read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unread[0] <= 16'd0;
            unread[1] <= 16'd0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                for (int g = 0; g < 16; g++) begin
                    if (write_valid && (write_bank == b[0]) && (write_group == g[3:0])) begin
                        unread[b][g] <= 1'b1;
                    end else if (emit_valid && (emit_bank == b[0]) && (emit_group == g[3:0])) begin
                        unread[b][g] <= 1'b0;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset_seen && rst_n && write_valid) begin
            buffer_read_before_rewrite : assert (!unread[write_bank][write_group]
                                                 || (emit_valid && (emit_bank == write_bank) && (emit_group == write_group)))
            else $error("soft-input group %0d of bank %0d rewritten before emit read it", write_group, write_bank);
        end
    end

    // Decode and emit share each bank's group read, which relies on their banks differing.
    always_ff @(posedge clk) begin
        if (reset_seen && rst_n && decode_valid && emit_valid) begin
            bank_shared_by_codewords : assert (decode_bank != emit_bank)
            else $error("decode and emit read bank %0d in the same cycle", emit_bank);
        end
    end

endmodule
