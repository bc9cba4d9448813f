module tpd_lane_buffer (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        write_valid,
    input  logic        write_bank,
    input  logic [3:0]  write_group,
    input  logic [27:0] write_data,
    input  logic        decode_request,
    input  logic        decode_bank,
    input  logic [5:0]  decode_position,
    output logic [5:0]  decode_magnitude,
    input  logic        emit_bank,
    input  logic [3:0]  emit_group,
    output logic [27:0] emit_data
);

    logic [31:0]  group_write;
    logic [895:0] group_data;
    logic [15:0]  bank_select [2];
    logic [2:0]   decode_entry;
    logic         emit_bank_read;
    logic [27:0]  bank_data [2];
    logic [27:0]  bank_word [2];
    logic [7:0]   decode_word;
    logic         emit_word;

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

    // read addresses and data, registered as in a memory with registered outputs
    // Decode and emit work on different codewords, so on different banks, whenever
    // both read. Each bank therefore needs one group read, addressed by the unit that
    // owns it in that cycle. Requests come a cycle ahead, the groups are registered
    // beside the buffer at the end of the read cycle, and each unit picks its bank
    // and entry from them in the cycle after. The group addresses are kept decoded,
    // so that each select line drives one group.
    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            for (int g = 0; g < 16; g++) begin
                if (decode_request && (decode_bank == b[0])) begin
                    bank_select[b][g] <= decode_position[5:2] == g[3:0];
                end else begin
                    bank_select[b][g] <= emit_group == g[3:0];
                end
            end
        end
        decode_entry <= {decode_bank, decode_position[1:0]};
        emit_bank_read <= emit_bank;
    end

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            bank_data[b] = 28'd0;
            for (int g = 0; g < 16; g++) begin
                if (bank_select[b][g]) begin
                    bank_data[b] = bank_data[b] | group_data[28*(16*b+g) +: 28];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            bank_word[b] <= bank_data[b];
        end
        for (int e = 0; e < 8; e++) begin
            decode_word[e] <= decode_entry == e[2:0];
        end
        emit_word <= emit_bank_read;
    end

    always_comb begin
        decode_magnitude = 6'd0;
        for (int e = 0; e < 8; e++) begin
            if (decode_word[e]) begin
                decode_magnitude = decode_magnitude | bank_word[e/4][7*(e%4) +: 6];
            end
        end
        emit_data = bank_word[emit_word];
    end

endmodule
