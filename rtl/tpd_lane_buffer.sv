module tpd_lane_buffer (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        write_valid,
    input  logic        write_bank,
    input  logic [3:0]  write_group,
    input  logic [27:0] write_data,
    input  logic        decode_valid,
    input  logic        decode_bank,
    input  logic [5:0]  decode_position,
    output logic [5:0]  decode_magnitude,
    input  logic        emit_bank,
    input  logic [3:0]  emit_group,
    output logic [27:0] emit_data
);

    logic [31:0]  group_write;
    logic [895:0] group_data;
    logic [3:0]   bank_group [2];
    logic [27:0]  bank_data [2];
    logic [27:0]  decode_group;

    // one clock gate for each group of four entries
    always_comb begin
        for (int i = 0; i < 32; i++) begin
            group_write[i] = write_valid && ({write_bank, write_group} == i[4:0]);
        end
    end

    for (genvar b = 0; b < 2; b++) begin : bank
        for (genvar g = 0; g < 16; g++) begin : group
            logic group_clock;

            tpd_clock_gate u_gate (
                .clk       (clk),
                .enable    (group_write[16*b+g]),
                .test_mode (test_mode),
                .gated_clk (group_clock)
            );

            always_ff @(posedge group_clock) begin
                group_data[28*(16*b+g) +: 28] <= write_data;
            end
        end
    end

    // Decode and emit work on different codewords, so on different banks, whenever
    // both are active. Each bank therefore needs one group read, addressed by the
    // unit that owns it in that cycle.
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            bank_group[b] = (decode_valid && (decode_bank == b[0])) ? decode_position[5:2] : emit_group;
            bank_data[b] = group_data[28*(16*b+bank_group[b]) +: 28];
        end
        decode_group = bank_data[decode_bank];
        decode_magnitude = decode_group[7*decode_position[1:0] +: 6];
        emit_data = bank_data[emit_bank];
    end

endmodule
