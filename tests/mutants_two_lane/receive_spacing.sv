module receive_spacing #(
    parameter int SPACING = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic        in_first,
    input  logic [15:0] in_channel,
    input  logic [23:0] in_extrinsic,
    input  logic [3:0]  in_alpha,
    input  logic [5:0]  in_beta,
    output logic        bad
);

    logic capture;

    tpd_lane_receive dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (1'b0),
        .in_valid          (in_valid),
        .in_first          (in_first),
        .in_channel        (in_channel),
        .in_extrinsic      (in_extrinsic),
        .in_alpha          (in_alpha),
        .in_beta           (in_beta),
        .write_valid       (),
        .write_bank        (),
        .write_group       (),
        .write_data        (),
        .capture           (capture),
        .capture_bank      (),
        .capture_position  (),
        .capture_magnitude (),
        .capture_column    (),
        .capture_syndrome  (),
        .capture_parity    (),
        .capture_beta      ()
    );

    // cycles since the last capture, held at SPACING
    logic [4:0] since_capture;

    always_ff @(posedge clk) begin
        if (capture) begin
            since_capture <= 5'd1;
        end else if ((since_capture != 5'd0) && (since_capture != 5'(SPACING))) begin
            since_capture <= since_capture + 5'd1;
        end
    end

    // a capture comes SPACING cycles or more after the one before, from any
    // inputs and any resets
    assign bad = capture && (since_capture != 5'd0) && (since_capture < 5'(SPACING));

endmodule
