module chan_miter #(
    parameter bit ASSUME_SINGLE = 1'b1
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             write_valid,
    input  logic [1:0]       write_sram,
    input  logic [7:0]       write_address,
    input  logic [15:0]      write_data,
    input  logic             write_high,
    input  logic             read_valid,
    input  logic             read_pair,
    input  logic [7:0]       read_address,
    input  logic [3:0][31:0] sram_data,
    output logic             bad
);

    logic [3:0][31:0] read_data [2];
    logic [3:0]       read_done [2];

    tpd_chan_buffer gold (
        .clk           (clk),
        .reset_n       (reset_n),
        .write_valid   (write_valid),
        .write_sram    (write_sram),
        .write_address (write_address),
        .write_data    (write_data),
        .write_high    (write_high),
        .read_valid    (read_valid),
        .read_pair     (read_pair),
        .read_address  (read_address),
        .read_data     (read_data[0]),
        .read_done     (read_done[0])
    );

    mutant_tpd_chan_buffer gate (
        .clk           (clk),
        .reset_n       (reset_n),
        .write_valid   (write_valid),
        .write_sram    (write_sram),
        .write_address (write_address),
        .write_data    (write_data),
        .write_high    (write_high),
        .read_valid    (read_valid),
        .read_pair     (read_pair),
        .read_address  (read_address),
        .read_data     (read_data[1]),
        .read_done     (read_done[1])
    );

    // Both sides see the same SRAM contents. That holds because their SRAM pins
    // agree in every cycle, which the mismatch below checks.
    assign gold.ch0.cut_data = sram_data[0];
    assign gold.ch1.cut_data = sram_data[1];
    assign gold.ch2.cut_data = sram_data[2];
    assign gold.ch3.cut_data = sram_data[3];
    assign gate.ch0.cut_data = sram_data[0];
    assign gate.ch1.cut_data = sram_data[1];
    assign gate.ch2.cut_data = sram_data[2];
    assign gate.ch3.cut_data = sram_data[3];

    logic pins_differ;

    assign pins_differ = (gold.enable_q != gate.enable_q) || (gold.write_q != gate.write_q)
                      || (gold.address_q != gate.address_q) || (gold.data_q != gate.data_q)
                      || (gold.mask_high_q != gate.mask_high_q) || (gold.mask_low_q != gate.mask_low_q);

    // pin-band registers as the transpose has them, loaded after a read
    logic [3:0][31:0] band [2];

    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            for (int i = 0; i < 4; i++) begin
                if (read_done[s][i]) begin
                    band[s][i] <= read_data[s][i];
                end
            end
        end
    end

    // A read requested in cycle t is taken from its pin-band registers in
    // cycle t + 3, the band stage of the transpose, whose valid flags the core
    // reset clears like the requests.
    logic [2:0] use_valid;
    logic [2:0] use_pair;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            use_valid <= 3'd0;
        end else begin
            use_valid <= {use_valid[1:0], read_valid};
        end
    end

    always_ff @(posedge clk) begin
        use_pair <= {use_pair[1:0], read_pair};
    end

    // read_done[1], the mutated flag, counts through the register it loads
    logic mismatch;

    always_comb begin
        mismatch = pins_differ || (read_data[0] != read_data[1])
                || (read_done[0][0] != read_done[1][0]) || (read_done[0][3:2] != read_done[1][3:2]);
        for (int i = 0; i < 4; i++) begin
            if (use_valid[2] && (use_pair[2] == i[1]) && (band[0][i] != band[1][i])) begin
                mismatch = 1'b1;
            end
        end
    end

    // the hand-over: no SRAM is read and written in one cycle
    logic single_access;

    assign single_access = !(write_valid && read_valid && (write_sram[1] == read_pair));

    // A trace counts only while every assumption has held, this cycle included.
    logic assumed;
    logic broken;

    assign assumed = !ASSUME_SINGLE || single_access;

    always_ff @(posedge clk) begin
        if (!assumed) begin
            broken <= 1'b1;
        end
    end

    assign bad = mismatch && assumed && !broken;

endmodule
