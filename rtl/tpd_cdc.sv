module tpd_cdc (
    input  logic clk,
    input  logic reset_n,
    input  logic early_reset_n,
    input  logic apb_pclk,
    input  logic apb_reset_n,
    input  logic apb_early_reset_n,
    input  logic test_mode,

    input  logic        copy_start,
    output logic        copy_pending,
    output logic [3:0]  config_count,
    output logic [3:0]  config_scale,
    output logic [31:0] config_alpha,
    output logic [47:0] config_beta,

    input  logic        status_busy,
    input  logic        status_in_frame,
    input  logic [15:0] status_decoded,
    input  logic [15:0] status_dropped,

    input  logic [3:0]  register_count,
    input  logic [3:0]  register_scale,
    input  logic [31:0] register_alpha,
    input  logic [47:0] register_beta,

    output logic        status_load,
    output logic [1:0]  status_flags,
    output logic [15:0] status_decoded_held,
    output logic [15:0] status_dropped_held
);

    logic apb_active;
    logic copy_request;
    logic copy_request_seen;
    logic copy_acknowledge;
    logic copy_acknowledge_seen;
    logic status_request;
    logic status_request_seen;
    logic status_acknowledge;
    logic status_acknowledge_seen;

    // crossings; the APB side counts as in reset from its early reset on
    tpd_sync u_apb_reset_sync (
        .clk      (clk),
        .data_in  (apb_early_reset_n),
        .data_out (apb_active)
    );

    tpd_sync u_copy_request_sync (
        .clk      (apb_pclk),
        .data_in  (copy_request),
        .data_out (copy_request_seen)
    );

    tpd_sync u_copy_acknowledge_sync (
        .clk      (clk),
        .data_in  (copy_acknowledge),
        .data_out (copy_acknowledge_seen)
    );

    tpd_sync u_status_request_sync (
        .clk      (apb_pclk),
        .data_in  (status_request),
        .data_out (status_request_seen)
    );

    tpd_sync u_status_acknowledge_sync (
        .clk      (clk),
        .data_in  (status_acknowledge),
        .data_out (status_acknowledge_seen)
    );

    // configuration copy, core side; an APB reset aborts it and the frame
    // keeps the configuration last copied
    logic copy_complete;
    logic copy_clk;

    assign copy_complete = copy_request & copy_acknowledge_seen;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            copy_pending <= 1'b0;
            copy_request <= 1'b0;
        end else if (copy_start) begin
            copy_pending <= 1'b1;
        end else if (copy_complete || (copy_pending && !apb_active)) begin
            copy_pending <= 1'b0;
            copy_request <= 1'b0;
        end else if (copy_pending && !copy_request && !copy_acknowledge_seen) begin
            copy_request <= 1'b1;
        end
    end

    // open during reset so that the reset value reaches the copy register
    // in simulation from any start state
    tpd_clock_gate u_copy_gate (
        .clk       (clk),
        .enable    (copy_complete | ~early_reset_n),
        .test_mode (test_mode),
        .gated_clk (copy_clk)
    );

    // configuration copy, APB side
    logic        copy_loaded;
    logic        copy_hold;
    logic        copy_hold_clk;
    logic [3:0]  held_count;
    logic [3:0]  held_scale;
    logic [31:0] held_alpha;
    logic [47:0] held_beta;

    assign copy_hold = copy_request_seen & ~copy_acknowledge & ~copy_loaded;

    always_ff @(posedge apb_pclk or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            copy_loaded <= 1'b0;
            copy_acknowledge <= 1'b0;
        end else begin
            copy_loaded <= copy_hold;
            if (copy_loaded) begin
                copy_acknowledge <= 1'b1;
            end else if (!copy_request_seen) begin
                copy_acknowledge <= 1'b0;
            end
        end
    end

    tpd_clock_gate u_copy_hold_gate (
        .clk       (apb_pclk),
        .enable    (copy_hold),
        .test_mode (test_mode),
        .gated_clk (copy_hold_clk)
    );

    // holding register: not reset, so that an APB reset cannot change it
    // while the core loads from it
    always_ff @(posedge copy_hold_clk) begin
        held_count <= register_count;
        held_scale <= register_scale;
        held_alpha <= register_alpha;
        held_beta <= register_beta;
    end

    // core copy register, with the half-iteration count clamped to 1..8
    logic [3:0] clamped_count;

    always_comb begin
        if (held_count == 4'd0) begin
            clamped_count = 4'd1;
        end else if (held_count > 4'd8) begin
            clamped_count = 4'd8;
        end else begin
            clamped_count = held_count;
        end
    end

    always_ff @(posedge copy_clk or negedge reset_n) begin
        if (!reset_n) begin
            config_count <= 4'd8;
            config_scale <= 4'd6;
            config_alpha <= 32'hFFEB_8530;
            config_beta <= {6'h22, 6'h1E, 6'h1A, 6'h16, 6'h12, 6'h0E, 6'h0A, 6'h06};
        end else begin
            config_count <= clamped_count;
            config_scale <= held_scale;
            config_alpha <= held_alpha;
            config_beta <= held_beta;
        end
    end

    // status snapshot, core side: the holding register loads one cycle
    // before the request rises and stays until the acknowledge falls
    logic status_snapshot;
    logic status_loaded;
    logic status_clk;

    // A core reset drops the request while the APB side may still be loading
    // from the holding register, so the register takes no snapshot in reset.
    assign status_snapshot = ~status_loaded & ~status_request & ~status_acknowledge_seen & apb_active & reset_n;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            status_loaded <= 1'b0;
            status_request <= 1'b0;
        end else begin
            status_loaded <= status_snapshot;
            if (status_loaded) begin
                status_request <= 1'b1;
            end else if (status_acknowledge_seen || !apb_active) begin
                status_request <= 1'b0;
            end
        end
    end

    tpd_clock_gate u_status_gate (
        .clk       (clk),
        .enable    (status_snapshot),
        .test_mode (test_mode),
        .gated_clk (status_clk)
    );

    always_ff @(posedge status_clk) begin
        status_flags <= {status_in_frame, status_busy};
        status_decoded_held <= status_decoded;
        status_dropped_held <= status_dropped;
    end

    // status snapshot, APB side
    always_ff @(posedge apb_pclk or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            status_acknowledge <= 1'b0;
        end else if (status_request_seen && !status_acknowledge) begin
            status_acknowledge <= 1'b1;
        end else if (!status_request_seen) begin
            status_acknowledge <= 1'b0;
        end
    end

    assign status_load = status_request_seen & ~status_acknowledge;

endmodule
