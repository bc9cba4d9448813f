module tpd_transpose #(
    parameter int LANES = 2
) (
    input  logic clk,
    input  logic reset_n,
    input  logic test_mode,

    input  logic       issue_valid,
    input  logic       issue_first,
    input  logic       issue_pair,
    input  logic       issue_soft,
    input  logic       issue_set,
    input  logic       issue_order,
    input  logic       issue_part,
    input  logic [3:0] issue_alpha,
    input  logic [5:0] issue_beta,

    input  logic [3:0][31:0] channel_data,
    input  logic [3:0]       channel_done,
    input  logic [3:0][47:0] soft_data,
    input  logic [3:0]       soft_done,

    output logic [LANES-1:0]       lane_valid,
    output logic [LANES-1:0]       lane_first,
    output logic [LANES-1:0][15:0] lane_channel,
    output logic [LANES-1:0][23:0] lane_extrinsic,
    output logic [LANES-1:0][3:0]  lane_alpha,
    output logic [LANES-1:0][5:0]  lane_beta,

    input  logic [LANES-1:0][23:0] result_extrinsic,
    input  logic [3:0]             write_order,
    output logic [3:0][47:0]       write_data
);

    localparam int PARTS = 4 / LANES;

    // beat control, one stage for each register of the read path, from the
    // scheduler's issue register on
    logic       address_valid;
    logic       address_first;
    logic       address_pair;
    logic       address_soft;
    logic       address_set;
    logic       address_order;
    logic       address_part;
    logic [3:0] address_alpha;
    logic [5:0] address_beta;
    logic       sram_valid;
    logic       sram_first;
    logic       sram_pair;
    logic       sram_soft;
    logic       sram_set;
    logic       sram_order;
    logic       sram_part;
    logic [3:0] sram_alpha;
    logic [5:0] sram_beta;
    logic       band_valid;
    logic       band_first;
    logic       band_pair;
    logic       band_soft;
    logic       band_set;
    logic       band_order;
    logic       band_part;
    logic [3:0] band_alpha;
    logic [5:0] band_beta;
    logic       middle_valid;
    logic       middle_first;
    logic       middle_order;
    logic       middle_part;
    logic [3:0] middle_alpha;
    logic [5:0] middle_beta;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            address_valid <= 1'b0;
            sram_valid <= 1'b0;
            band_valid <= 1'b0;
            middle_valid <= 1'b0;
        end else begin
            address_valid <= issue_valid;
            sram_valid <= address_valid;
            band_valid <= sram_valid;
            middle_valid <= band_valid;
        end
    end

    always_ff @(posedge clk) begin
        address_first <= issue_first;
        address_pair <= issue_pair;
        address_soft <= issue_soft;
        address_set <= issue_set;
        address_order <= issue_order;
        address_part <= issue_part;
        address_alpha <= issue_alpha;
        address_beta <= issue_beta;
        sram_first <= address_first;
        sram_pair <= address_pair;
        sram_soft <= address_soft;
        sram_set <= address_set;
        sram_order <= address_order;
        sram_part <= address_part;
        sram_alpha <= address_alpha;
        sram_beta <= address_beta;
        band_first <= sram_first;
        band_pair <= sram_pair;
        band_soft <= sram_soft;
        band_set <= sram_set;
        band_order <= sram_order;
        band_part <= sram_part;
        band_alpha <= sram_alpha;
        band_beta <= sram_beta;
        middle_first <= band_first;
        middle_order <= band_order;
        middle_part <= band_part;
        middle_alpha <= band_alpha;
        middle_beta <= band_beta;
    end

    // lane controls, one copy for each lane so that each sits beside its lane
    // rather than one flop driving all of them across the centre band; the
    // copies are equal, so each is kept from being merged with the others
    for (genvar j = 0; j < LANES; j++) begin : lane_control
        (* keep *)
        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                lane_valid[j] <= 1'b0;
            end else begin
                lane_valid[j] <= middle_valid;
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            lane_first[j] <= middle_first;
            lane_alpha[j] <= middle_alpha;
            lane_beta[j] <= middle_beta;
        end
    end

    // pin-band registers: SRAM outputs straight into flops, clocked only
    // after a read, by a flag that each SRAM's own input registers give
    logic [3:0]       channel_clk;
    logic [3:0]       soft_clk;
    logic [3:0][31:0] channel_band;
    logic [3:0][47:0] soft_band;

    for (genvar i = 0; i < 4; i++) begin : band
        tpd_clock_gate u_channel_gate (
            .clk       (clk),
            .enable    (channel_done[i]),
            .test_mode (test_mode),
            .gated_clk (channel_clk[i])
        );

        tpd_clock_gate u_soft_gate (
            .clk       (clk),
            .enable    (soft_done[i]),
            .test_mode (test_mode),
            .gated_clk (soft_clk[i])
        );

        logic [31:0] channel_register;
        logic [47:0] soft_register;

        always_ff @(posedge channel_clk[i]) begin
            channel_register <= channel_data[i];
        end

        always_ff @(posedge soft_clk[i]) begin
            soft_register <= soft_data[i];
        end

        assign channel_band[i] = channel_register;
        assign soft_band[i] = soft_register;
    end

    // pair and set select; the first half-iteration reads no extrinsic
    logic [31:0] middle_channel_first;
    logic [31:0] middle_channel_second;
    logic [47:0] middle_soft_first;
    logic [47:0] middle_soft_second;

    always_ff @(posedge clk) begin
        middle_channel_first <= band_pair ? channel_band[2] : channel_band[0];
        middle_channel_second <= band_pair ? channel_band[3] : channel_band[1];
        if (!band_soft) begin
            middle_soft_first <= 48'd0;
            middle_soft_second <= 48'd0;
        end else begin
            middle_soft_first <= band_set ? soft_band[2] : soft_band[0];
            middle_soft_second <= band_set ? soft_band[3] : soft_band[1];
        end
    end

    // read crossbar: tile entry (tr, tc) sits at 4 tr + tc of the pair's two
    // words; row order gives lane j tile row part * LANES + j, column order
    // tile column part * LANES + j
    localparam logic PART_MASK = 1'(PARTS - 1);

    logic [63:0]                tile_channel;
    logic [95:0]                tile_soft;
    logic [LANES-1:0][3:0][3:0] channel_next;
    logic [LANES-1:0][3:0][5:0] extrinsic_next;

    assign tile_channel = {middle_channel_second, middle_channel_first};
    assign tile_soft = {middle_soft_second, middle_soft_first};

    for (genvar j = 0; j < LANES; j++) begin : read_lane
        for (genvar k = 0; k < 4; k++) begin : entry
            logic [PARTS-1:0][3:0] channel_part;
            logic [PARTS-1:0][5:0] soft_part;

            for (genvar p = 0; p < PARTS; p++) begin : part
                assign channel_part[p] = middle_order ? tile_channel[4*(4*k+LANES*p+j) +: 4]
                                                      : tile_channel[4*(4*(LANES*p+j)+k) +: 4];
                assign soft_part[p] = middle_order ? tile_soft[6*(4*k+LANES*p+j) +: 6]
                                                   : tile_soft[6*(4*(LANES*p+j)+k) +: 6];
            end

            assign channel_next[j][k] = channel_part[middle_part & PART_MASK];
            assign extrinsic_next[j][k] = soft_part[middle_part & PART_MASK];
        end
    end

    always_ff @(posedge clk) begin
        lane_channel <= channel_next;
        lane_extrinsic <= extrinsic_next;
    end

    // write crossbar, the inverse of the read crossbar
    // Each SRAM has its own, which follows its own copy of the order. With
    // two lanes a group returns half a tile. In row order lane j's entries go
    // to word row j of the one SRAM written. In column order they go to tile
    // columns j and j + 2, and the soft store's write mask keeps the two
    // columns of the group's part, so the data depend on the order alone.
    for (genvar i = 0; i < 4; i++) begin : write_crossbar
        for (genvar r = 0; r < 2; r++) begin : tile_row
            for (genvar tc = 0; tc < 4; tc++) begin : tile_column
                assign write_data[i][6*(4*r+tc) +: 6] = write_order[i] ? result_extrinsic[tc % LANES][6*(2*(i%2)+r) +: 6]
                                                                       : result_extrinsic[(2*(i%2)+r) % LANES][6*tc +: 6];
            end
        end
    end

endmodule
