module tpd_apb_regs (
    input  logic apb_pclk,
    input  logic reset_n,
    input  logic early_reset_n,
    input  logic test_mode,

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [7:0]  apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    output logic [3:0]  count,
    output logic [3:0]  llr_scale,
    output logic [31:0] alpha,
    output logic [47:0] beta,

    input  logic        status_load,
    input  logic [1:0]  status_flags,
    input  logic [15:0] status_decoded,
    input  logic [15:0] status_dropped
);

    localparam logic [7:0] ID_ADDRESS = 8'h00;
    localparam logic [7:0] CONTROL_ADDRESS = 8'h04;
    localparam logic [7:0] ALPHA_ADDRESS = 8'h08;
    localparam logic [7:0] BETA_LOW_ADDRESS = 8'h0C;
    localparam logic [7:0] BETA_HIGH_ADDRESS = 8'h10;
    localparam logic [7:0] STATUS_ADDRESS = 8'h14;
    localparam logic [7:0] FRAME_COUNT_ADDRESS = 8'h18;

    localparam logic [31:0] ID_VALUE = 32'h5450_4401;

    logic [1:0]  status_q;
    logic [31:0] frame_count_q;

    // address decode
    logic hit_id;
    logic hit_control;
    logic hit_alpha;
    logic hit_beta_low;
    logic hit_beta_high;
    logic hit_status;
    logic hit_frame_count;
    logic hit_writable;
    logic hit_any;
    logic error;

    assign hit_id = (apb_paddr == ID_ADDRESS);
    assign hit_control = (apb_paddr == CONTROL_ADDRESS);
    assign hit_alpha = (apb_paddr == ALPHA_ADDRESS);
    assign hit_beta_low = (apb_paddr == BETA_LOW_ADDRESS);
    assign hit_beta_high = (apb_paddr == BETA_HIGH_ADDRESS);
    assign hit_status = (apb_paddr == STATUS_ADDRESS);
    assign hit_frame_count = (apb_paddr == FRAME_COUNT_ADDRESS);
    assign hit_writable = hit_control | hit_alpha | hit_beta_low | hit_beta_high;
    assign hit_any = hit_writable | hit_id | hit_status | hit_frame_count;
    assign error = ~hit_any | (apb_pwrite & ~hit_writable);

    // writes take effect at the access-phase edge
    logic access;
    logic write_control;
    logic write_alpha;
    logic write_beta_low;
    logic write_beta_high;

    assign access = apb_psel & apb_penable & apb_pready;
    assign write_control = access & apb_pwrite & hit_control;
    assign write_alpha = access & apb_pwrite & hit_alpha;
    assign write_beta_low = access & apb_pwrite & hit_beta_low;
    assign write_beta_high = access & apb_pwrite & hit_beta_high;

    // each gate stays open during reset, so that the reset value reaches
    // these flops in simulation from any start state
    logic control_clk;
    logic alpha_clk;
    logic beta_low_clk;
    logic beta_high_clk;
    logic status_clk;

    tpd_clock_gate u_control_gate (
        .clk       (apb_pclk),
        .enable    (write_control | ~early_reset_n),
        .test_mode (test_mode),
        .gated_clk (control_clk)
    );

    tpd_clock_gate u_alpha_gate (
        .clk       (apb_pclk),
        .enable    (write_alpha | ~early_reset_n),
        .test_mode (test_mode),
        .gated_clk (alpha_clk)
    );

    tpd_clock_gate u_beta_low_gate (
        .clk       (apb_pclk),
        .enable    (write_beta_low | ~early_reset_n),
        .test_mode (test_mode),
        .gated_clk (beta_low_clk)
    );

    tpd_clock_gate u_beta_high_gate (
        .clk       (apb_pclk),
        .enable    (write_beta_high | ~early_reset_n),
        .test_mode (test_mode),
        .gated_clk (beta_high_clk)
    );

    tpd_clock_gate u_status_gate (
        .clk       (apb_pclk),
        .enable    (status_load | ~early_reset_n),
        .test_mode (test_mode),
        .gated_clk (status_clk)
    );

    // CONTROL
    always_ff @(posedge control_clk or negedge reset_n) begin
        if (!reset_n) begin
            count <= 4'd8;
            llr_scale <= 4'd6;
        end else begin
            count <= apb_pwdata[3:0];
            llr_scale <= apb_pwdata[11:8];
        end
    end

    // ALPHA
    always_ff @(posedge alpha_clk or negedge reset_n) begin
        if (!reset_n) begin
            alpha <= 32'hFFEB_8530;
        end else begin
            alpha <= apb_pwdata;
        end
    end

    // BETA_LOW and BETA_HIGH
    logic [23:0] beta_low;
    logic [23:0] beta_high;

    always_ff @(posedge beta_low_clk or negedge reset_n) begin
        if (!reset_n) begin
            beta_low <= {6'h12, 6'h0E, 6'h0A, 6'h06};
        end else begin
            beta_low <= {apb_pwdata[29:24], apb_pwdata[21:16], apb_pwdata[13:8], apb_pwdata[5:0]};
        end
    end

    always_ff @(posedge beta_high_clk or negedge reset_n) begin
        if (!reset_n) begin
            beta_high <= {6'h22, 6'h1E, 6'h1A, 6'h16};
        end else begin
            beta_high <= {apb_pwdata[29:24], apb_pwdata[21:16], apb_pwdata[13:8], apb_pwdata[5:0]};
        end
    end

    assign beta = {beta_high, beta_low};

    // STATUS and FRAME_COUNT, loaded from each status snapshot
    always_ff @(posedge status_clk or negedge reset_n) begin
        if (!reset_n) begin
            status_q <= 2'd0;
            frame_count_q <= 32'd0;
        end else begin
            status_q <= status_flags;
            frame_count_q <= {status_dropped, status_decoded};
        end
    end

    // read data
    logic [31:0] read_value;

    always_comb begin
        case (1'b1)
            hit_id:          read_value = ID_VALUE;
            hit_control:     read_value = {20'd0, llr_scale, 4'd0, count};
            hit_alpha:       read_value = alpha;
            hit_beta_low:    read_value = {2'd0, beta[23:18], 2'd0, beta[17:12], 2'd0, beta[11:6], 2'd0, beta[5:0]};
            hit_beta_high:   read_value = {2'd0, beta[47:42], 2'd0, beta[41:36], 2'd0, beta[35:30], 2'd0, beta[29:24]};
            hit_status:      read_value = {30'd0, status_q};
            hit_frame_count: read_value = frame_count_q;
            default:         read_value = 32'd0;
        endcase
    end

    // read data and pslverr are registered in the setup phase, and again in
    // each cycle that an access waits for pready after a reset
    logic capture;

    assign capture = apb_psel & (~apb_penable | ~apb_pready);

    // port registers, cleared through D by the early reset alone. pready
    // rises one edge after the early reset releases, and at that same edge
    // prdata loads for an access that waited through the reset.
    always_ff @(posedge apb_pclk) begin
        apb_prdata <= (early_reset_n & capture & ~apb_pwrite & ~error) ? read_value : 32'd0;
        apb_pslverr <= early_reset_n & capture & error;
        apb_pready <= early_reset_n;
    end

endmodule
