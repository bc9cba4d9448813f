module molding_tpd #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         apb_pclk,
    input  logic         apb_presetn,
    input  logic         slot_valid,
    input  logic         slot_sof,
    output logic         slot_ready,
    input  logic [191:0] slot_data,
    output logic         dec_valid,
    output logic         dec_sof,
    output logic         dec_eof,
    output logic         dec_rows,
    input  logic         dec_ready,
    output logic [63:0]  dec_data,
    input  logic [143:0] pt_in,
    output logic [143:0] pt_out,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [7:0]   apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // result beat c of a codeword follows its input beat c by this many
    // cycles, as the lane states
    localparam int LANE_LATENCY = 34;

    // lane count
    // Only two and four lanes divide the 64 codewords and a tile's four rows.
    // Icarus and Yosys stop on the elaboration task. Verilator reports it as
    // a warning only, so the constant function, which it cannot evaluate,
    // stops Verilator instead.
    function automatic int unsupported_lane_count();
        $fatal(1, "LANES must be 2 or 4");
        return 0;
    endfunction

    if (LANES != 2 && LANES != 4) begin : lane_count_check
        $fatal(1, "LANES must be 2 or 4");
        localparam int STOP = unsupported_lane_count();
    end

    // scan chains are stitched by the flow
    assign scan_out = 8'd0;

    // resets
    logic core_reset_n;
    logic core_early_reset_n;
    logic apb_reset_n;
    logic apb_early_reset_n;

    tpd_reset_sync u_core_reset (
        .clk           (clk),
        .reset_n_in    (rst_n),
        .test_mode     (test_mode),
        .early_reset_n (core_early_reset_n),
        .reset_n       (core_reset_n)
    );

    tpd_reset_sync u_apb_reset (
        .clk           (apb_pclk),
        .reset_n_in    (apb_presetn),
        .test_mode     (test_mode),
        .early_reset_n (apb_early_reset_n),
        .reset_n       (apb_reset_n)
    );

    // pass-through
    tpd_passthrough u_passthrough (
        .clk    (clk),
        .pt_in  (pt_in),
        .pt_out (pt_out)
    );

    // APB registers and the crossings
    logic [3:0]  register_count;
    logic [3:0]  register_scale;
    logic [31:0] register_alpha;
    logic [47:0] register_beta;
    logic        status_load;
    logic [1:0]  status_flags;
    logic [15:0] status_decoded;
    logic [15:0] status_dropped;

    tpd_apb_regs u_apb_regs (
        .apb_pclk       (apb_pclk),
        .reset_n        (apb_reset_n),
        .early_reset_n  (apb_early_reset_n),
        .test_mode      (test_mode),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .count          (register_count),
        .llr_scale      (register_scale),
        .alpha          (register_alpha),
        .beta           (register_beta),
        .status_load    (status_load),
        .status_flags   (status_flags),
        .status_decoded (status_decoded),
        .status_dropped (status_dropped)
    );

    logic        copy_start;
    logic        copy_pending;
    logic [3:0]  config_count;
    logic [3:0]  config_scale;
    logic [31:0] config_alpha;
    logic [47:0] config_beta;
    logic        decoder_busy;
    logic        in_frame;
    logic [15:0] frames_decoded;
    logic [15:0] frames_dropped;

    tpd_cdc u_cdc (
        .clk                 (clk),
        .reset_n             (core_reset_n),
        .early_reset_n       (core_early_reset_n),
        .apb_pclk            (apb_pclk),
        .apb_reset_n         (apb_reset_n),
        .apb_early_reset_n   (apb_early_reset_n),
        .test_mode           (test_mode),
        .copy_start          (copy_start),
        .copy_pending        (copy_pending),
        .config_count        (config_count),
        .config_scale        (config_scale),
        .config_alpha        (config_alpha),
        .config_beta         (config_beta),
        .status_busy         (decoder_busy),
        .status_in_frame     (in_frame),
        .status_decoded      (frames_decoded),
        .status_dropped      (frames_dropped),
        .register_count      (register_count),
        .register_scale      (register_scale),
        .register_alpha      (register_alpha),
        .register_beta       (register_beta),
        .status_load         (status_load),
        .status_flags        (status_flags),
        .status_decoded_held (status_decoded),
        .status_dropped_held (status_dropped)
    );

    // demapper into the channel buffer
    logic [1:0]  pair_full;
    logic        config_load;
    logic        fill_pair;
    logic        frame_complete;
    logic        frame_pair;
    logic        fill_valid;
    logic [1:0]  fill_sram;
    logic [7:0]  fill_address;
    logic [15:0] fill_data;
    logic        fill_high;

    tpd_demapper u_demapper (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .early_reset_n  (core_early_reset_n),
        .test_mode      (test_mode),
        .slot_valid     (slot_valid),
        .slot_sof       (slot_sof),
        .slot_data      (slot_data),
        .slot_ready     (slot_ready),
        .copy_start     (copy_start),
        .copy_pending   (copy_pending),
        .llr_scale      (config_scale),
        .pair_full      (pair_full),
        .config_load    (config_load),
        .fill_pair      (fill_pair),
        .frame_complete (frame_complete),
        .frame_pair     (frame_pair),
        .write_valid    (fill_valid),
        .write_sram     (fill_sram),
        .write_address  (fill_address),
        .write_data     (fill_data),
        .write_high     (fill_high),
        .in_frame       (in_frame),
        .frames_dropped (frames_dropped)
    );

    logic             issue_valid;
    logic             issue_first;
    logic             issue_pair;
    logic             issue_soft;
    logic             issue_set;
    logic             issue_order;
    logic             issue_part;
    logic [7:0]       issue_address;
    logic [3:0]       issue_alpha;
    logic [5:0]       issue_beta;
    logic [3:0][31:0] channel_data;
    logic [3:0]       channel_done;
    logic [3:0][47:0] soft_data;
    logic [3:0]       soft_done;

    tpd_chan_buffer u_chan_buffer (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .write_valid   (fill_valid),
        .write_sram    (fill_sram),
        .write_address (fill_address),
        .write_data    (fill_data),
        .write_high    (fill_high),
        .read_valid    (issue_valid),
        .read_pair     (issue_pair),
        .read_address  (issue_address),
        .read_data     (channel_data),
        .read_done     (channel_done)
    );

    // scheduler
    logic [LANES-1:0]       result_valid;
    logic [LANES-1:0]       result_first;
    logic [LANES-1:0][3:0]  result_decision;
    logic [LANES-1:0][23:0] result_extrinsic;
    logic [3:0]             write_valid;
    logic [3:0]             write_order;
    logic [3:0]             write_part;
    logic [7:0]             write_address;
    logic                   deliver_valid;
    logic [1:0]             deliver_slot;
    logic                   deliver_last;
    logic                   deliver_sof;
    logic                   deliver_eof;
    logic                   deliver_rows;
    logic                   slot_free;
    logic                   words_waiting;

    tpd_scheduler #(
        .LANES        (LANES),
        .LANE_LATENCY (LANE_LATENCY)
    ) u_scheduler (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .test_mode      (test_mode),
        .config_load    (config_load),
        .fill_pair      (fill_pair),
        .config_count   (config_count),
        .config_alpha   (config_alpha),
        .config_beta    (config_beta),
        .frame_complete (frame_complete),
        .frame_pair     (frame_pair),
        .pair_full      (pair_full),
        .issue_valid    (issue_valid),
        .issue_first    (issue_first),
        .issue_pair     (issue_pair),
        .issue_soft     (issue_soft),
        .issue_set      (issue_set),
        .issue_order    (issue_order),
        .issue_part     (issue_part),
        .issue_address  (issue_address),
        .issue_alpha    (issue_alpha),
        .issue_beta     (issue_beta),
        .result_valid   (result_valid[0]),
        .result_first   (result_first[0]),
        .write_valid    (write_valid),
        .write_order    (write_order),
        .write_part     (write_part),
        .write_address  (write_address),
        .deliver_valid  (deliver_valid),
        .deliver_slot   (deliver_slot),
        .deliver_last   (deliver_last),
        .deliver_sof    (deliver_sof),
        .deliver_eof    (deliver_eof),
        .deliver_rows   (deliver_rows),
        .slot_free      (slot_free),
        .words_waiting  (words_waiting),
        .busy           (decoder_busy)
    );

    // soft-value store and transpose
    logic [3:0][47:0] write_data;

    tpd_soft_store #(
        .LANES (LANES)
    ) u_soft_store (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .read_valid    (issue_valid & issue_soft),
        .read_set      (issue_set),
        .read_address  (issue_address),
        .write_valid   (write_valid),
        .write_order   (write_order),
        .write_part    (write_part),
        .write_address (write_address),
        .write_data    (write_data),
        .read_data     (soft_data),
        .read_done     (soft_done)
    );

    logic [LANES-1:0]       lane_valid;
    logic [LANES-1:0]       lane_first;
    logic [LANES-1:0][15:0] lane_channel;
    logic [LANES-1:0][23:0] lane_extrinsic;
    logic [LANES-1:0][3:0]  lane_alpha;
    logic [LANES-1:0][5:0]  lane_beta;

    tpd_transpose #(
        .LANES (LANES)
    ) u_transpose (
        .clk              (clk),
        .reset_n          (core_reset_n),
        .test_mode        (test_mode),
        .issue_valid      (issue_valid),
        .issue_first      (issue_first),
        .issue_pair       (issue_pair),
        .issue_soft       (issue_soft),
        .issue_set        (issue_set),
        .issue_order      (issue_order),
        .issue_part       (issue_part),
        .issue_alpha      (issue_alpha),
        .issue_beta       (issue_beta),
        .channel_data     (channel_data),
        .channel_done     (channel_done),
        .soft_data        (soft_data),
        .soft_done        (soft_done),
        .lane_valid       (lane_valid),
        .lane_first       (lane_first),
        .lane_channel     (lane_channel),
        .lane_extrinsic   (lane_extrinsic),
        .lane_alpha       (lane_alpha),
        .lane_beta        (lane_beta),
        .result_extrinsic (result_extrinsic),
        .write_order      (write_order),
        .write_data       (write_data)
    );

    // Chase lanes
    for (genvar j = 0; j < LANES; j++) begin : lane
        tpd_chase_lane u_lane (
            .clk           (clk),
            .rst_n         (core_reset_n),
            .test_mode     (test_mode),
            .in_valid      (lane_valid[j]),
            .in_first      (lane_first[j]),
            .in_channel    (lane_channel[j]),
            .in_extrinsic  (lane_extrinsic[j]),
            .in_alpha      (lane_alpha[j]),
            .in_beta       (lane_beta[j]),
            .out_valid     (result_valid[j]),
            .out_first     (result_first[j]),
            .out_decision  (result_decision[j]),
            .out_extrinsic (result_extrinsic[j])
        );
    end

    // assertions wait for the first reset, because simulation may start from
    // any state; synthesis removes this flag with them
    logic core_reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            core_reset_seen <= 1'b1;
        end
    end

    // the drain count and the write addresses rest on this latency
    lane_latency_check : assert property (
        @(posedge clk) disable iff (!core_early_reset_n || !core_reset_seen)
        !(result_valid[0] && result_first[0]) || $past(lane_valid[0] && lane_first[0], LANE_LATENCY)
    ) else $error("lane result does not follow its input by LANE_LATENCY cycles");

    for (genvar j = 1; j < LANES; j++) begin : lane_alignment
        lane_alignment_check : assert property (
            @(posedge clk) disable iff (!core_early_reset_n || !core_reset_seen)
            result_valid[j] == result_valid[0] && result_first[j] == result_first[0]
        ) else $error("lanes out of step");
    end

    // output
    tpd_output #(
        .LANES (LANES)
    ) u_output (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .early_reset_n  (core_early_reset_n),
        .test_mode      (test_mode),
        .deliver_valid  (deliver_valid),
        .deliver_slot   (deliver_slot),
        .deliver_last   (deliver_last),
        .deliver_sof    (deliver_sof),
        .deliver_eof    (deliver_eof),
        .deliver_rows   (deliver_rows),
        .decision       (result_decision),
        .slot_free      (slot_free),
        .words_waiting  (words_waiting),
        .dec_valid      (dec_valid),
        .dec_sof        (dec_sof),
        .dec_eof        (dec_eof),
        .dec_rows       (dec_rows),
        .dec_ready      (dec_ready),
        .dec_data       (dec_data),
        .frames_decoded (frames_decoded)
    );

endmodule
