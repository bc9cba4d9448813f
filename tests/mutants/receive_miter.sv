module receive_miter #(
    parameter bit IDLE_ONLY = 1'b1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic        in_first,
    input  logic [15:0] in_channel,
    input  logic [15:0] other_channel,
    input  logic [23:0] in_extrinsic,
    input  logic [3:0]  in_alpha,
    input  logic [5:0]  in_beta,
    output logic        bad
);

    // the second copy takes other channel values in every cycle without a beat
    logic [15:0] channel [2];

    assign channel[0] = in_channel;
    assign channel[1] = (in_valid && IDLE_ONLY) ? in_channel : other_channel;

    logic [1:0]  write_valid;
    logic [1:0]  write_bank;
    logic [3:0]  write_group [2];
    logic [27:0] write_data [2];
    logic [1:0]  capture;
    logic [1:0]  capture_bank;
    logic [23:0] capture_position [2];
    logic [23:0] capture_magnitude [2];
    logic [23:0] capture_column [2];
    logic [5:0]  capture_syndrome [2];
    logic [1:0]  capture_parity;
    logic [5:0]  capture_beta [2];

    for (genvar s = 0; s < 2; s++) begin : side
        tpd_lane_receive receive (
            .clk               (clk),
            .rst_n             (rst_n),
            .test_mode         (1'b0),
            .in_valid          (in_valid),
            .in_first          (in_first),
            .in_channel        (channel[s]),
            .in_extrinsic      (in_extrinsic),
            .in_alpha          (in_alpha),
            .in_beta           (in_beta),
            .write_valid       (write_valid[s]),
            .write_bank        (write_bank[s]),
            .write_group       (write_group[s]),
            .write_data        (write_data[s]),
            .capture           (capture[s]),
            .capture_bank      (capture_bank[s]),
            .capture_position  (capture_position[s]),
            .capture_magnitude (capture_magnitude[s]),
            .capture_column    (capture_column[s]),
            .capture_syndrome  (capture_syndrome[s]),
            .capture_parity    (capture_parity[s]),
            .capture_beta      (capture_beta[s])
        );
    end

    // the buffer takes write_data only with write_valid, decode the list only with capture
    assign bad = (write_valid[0] != write_valid[1]) || (write_bank[0] != write_bank[1])
              || (write_group[0] != write_group[1]) || (capture[0] != capture[1])
              || (capture_bank[0] != capture_bank[1])
              || (write_valid[0] && (write_data[0] != write_data[1]))
              || (capture[0] && ((capture_position[0] != capture_position[1])
                                 || (capture_magnitude[0] != capture_magnitude[1])
                                 || (capture_column[0] != capture_column[1])
                                 || (capture_syndrome[0] != capture_syndrome[1])
                                 || (capture_parity[0] != capture_parity[1])
                                 || (capture_beta[0] != capture_beta[1])));

endmodule
