module soft_miter (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             config_load,
    input  logic             fill_pair,
    input  logic [3:0]       config_count,
    input  logic             frame_complete,
    input  logic             frame_pair,
    input  logic             result_valid,
    input  logic             result_first,
    input  logic             slot_free,
    input  logic [3:0][47:0] write_data,
    input  logic [3:0][47:0] sram_data,
    output logic             bad
);

    // the scheduler as the top level has it, every input free
    logic       issue_valid;
    logic       issue_soft;
    logic       issue_set;
    logic [7:0] issue_address;
    logic [3:0] write_valid;
    logic [3:0] write_order;
    logic [3:0] write_part;
    logic [7:0] write_address;

    tpd_scheduler #(
        .LANES        (2),
        .LANE_LATENCY (34)
    ) u_scheduler (
        .clk            (clk),
        .reset_n        (reset_n),
        .test_mode      (1'b0),
        .config_load    (config_load),
        .fill_pair      (fill_pair),
        .config_count   (config_count),
        .config_alpha   (32'd0),
        .config_beta    (48'd0),
        .frame_complete (frame_complete),
        .frame_pair     (frame_pair),
        .pair_full      (),
        .issue_valid    (issue_valid),
        .issue_first    (),
        .issue_pair     (),
        .issue_soft     (issue_soft),
        .issue_set      (issue_set),
        .issue_order    (),
        .issue_part     (),
        .issue_address  (issue_address),
        .issue_alpha    (),
        .issue_beta     (),
        .result_valid   (result_valid),
        .result_first   (result_first),
        .write_valid    (write_valid),
        .write_order    (write_order),
        .write_part     (write_part),
        .write_address  (write_address),
        .deliver_valid  (),
        .deliver_slot   (),
        .deliver_last   (),
        .deliver_sof    (),
        .deliver_eof    (),
        .deliver_rows   (),
        .slot_free      (slot_free),
        .busy           ()
    );

    // the soft-value store from rtl/ and the mutated copy, on the same inputs
    logic [3:0][47:0] read_data [2];
    logic [3:0]       read_done [2];

    tpd_soft_store #(
        .LANES (2)
    ) gold (
        .clk           (clk),
        .reset_n       (reset_n),
        .read_valid    (issue_valid & issue_soft),
        .read_set      (issue_set),
        .read_address  (issue_address),
        .write_valid   (write_valid),
        .write_order   (write_order),
        .write_part    (write_part),
        .write_address (write_address),
        .write_data    (write_data),
        .read_data     (read_data[0]),
        .read_done     (read_done[0])
    );

    mutant_tpd_soft_store #(
        .LANES (2)
    ) gate (
        .clk           (clk),
        .reset_n       (reset_n),
        .read_valid    (issue_valid & issue_soft),
        .read_set      (issue_set),
        .read_address  (issue_address),
        .write_valid   (write_valid),
        .write_order   (write_order),
        .write_part    (write_part),
        .write_address (write_address),
        .write_data    (write_data),
        .read_data     (read_data[1]),
        .read_done     (read_done[1])
    );

    // Both sides see the same SRAM contents. That holds because every SRAM
    // pin that the macro reads agrees in every cycle, which the mismatch
    // below checks.
    assign gold.sv0.cut_data = sram_data[0];
    assign gold.sv1.cut_data = sram_data[1];
    assign gold.sv2.cut_data = sram_data[2];
    assign gold.sv3.cut_data = sram_data[3];
    assign gate.sv0.cut_data = sram_data[0];
    assign gate.sv1.cut_data = sram_data[1];
    assign gate.sv2.cut_data = sram_data[2];
    assign gate.sv3.cut_data = sram_data[3];

    // The macro reads its bit mask only in a write (A_MEN and A_WEN high), so
    // the mask pins count in those cycles and every other pin in every cycle.
    logic mismatch;

    always_comb begin
        mismatch = (gold.enable_q != gate.enable_q) || (gold.write_q != gate.write_q)
                || (gold.address_q != gate.address_q) || (gold.data_q != gate.data_q)
                || (read_data[0] != read_data[1]) || (read_done[0] != read_done[1]);
        for (int i = 0; i < 4; i++) begin
            if (gold.enable_q[i] && gold.write_q[i] && (gold.mask_q[i] != gate.mask_q[i])) begin
                mismatch = 1'b1;
            end
        end
    end

    assign bad = mismatch;

endmodule
