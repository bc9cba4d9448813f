module tpd_soft_store #(
    parameter int LANES = 2
) (
    input  logic clk,
    input  logic reset_n,

    input  logic       read_valid,
    input  logic       read_set,
    input  logic [7:0] read_address,

    input  logic [3:0]       write_valid,
    input  logic [3:0]       write_order,
    input  logic [3:0]       write_part,
    input  logic [7:0]       write_address,
    input  logic [3:0][47:0] write_data,

    output logic [3:0][47:0] read_data,
    output logic [3:0]       read_done
);

    logic [3:0]       enable_q;
    logic [3:0]       write_q;
    logic [3:0][7:0]  address_q;
    logic [3:0][47:0] data_q;
    logic [3:0][47:0] mask_q;
    logic [3:0][47:0] write_mask;
    logic [3:0]       write_select;
    logic [3:0]       read_select;

    // a half-iteration reads one set and writes the other; every select
    // comes straight from registers
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            write_select[i] = write_valid[i];
            read_select[i] = read_valid & (read_set == 1'(i / 2));
        end
    end

    // write mask: the whole word in row order, tile columns 2 part and
    // 2 part + 1 of both word rows in column order
    for (genvar i = 0; i < 4; i++) begin : mask_field
        for (genvar r = 0; r < 2; r++) begin : tile_row
            for (genvar tc = 0; tc < 4; tc++) begin : tile_column
                assign write_mask[i][6*(4*r+tc) +: 6] = {6{!write_order[i] || write_part[i] == 1'(tc / 2)}};
            end
        end
    end

    // SRAM input registers, one set for each SRAM beside its pins. The two
    // SRAMs of a set lie at opposite edges and get equal addresses and
    // enables, so each register is kept from being merged with its twin.
    for (genvar i = 0; i < 4; i++) begin : sram_input
        (* keep *)
        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                enable_q[i] <= 1'b0;
                write_q[i] <= 1'b0;
            end else begin
                enable_q[i] <= write_select[i] | read_select[i];
                write_q[i] <= write_select[i];
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            if (write_select[i] || read_select[i]) begin
                address_q[i] <= write_select[i] ? write_address : read_address;
            end
        end

        // the write data, from the transpose's write crossbar
        always_ff @(posedge clk) begin
            if (write_select[i]) begin
                data_q[i] <= write_data[i];
            end
        end

        // With two lanes every mask bit has a register at its pin, loaded
        // with the data, so that the mask pins get the same input hold as
        // the data pins. Many bits are equal, so each bit is a register of
        // its own and kept from being merged or narrowed. Four lanes write
        // whole words.
        if (LANES == 2) begin : mask
            for (genvar b = 0; b < 48; b++) begin : mask_bit
                (* keep *)
                always_ff @(posedge clk) begin
                    if (write_select[i]) begin
                        mask_q[i][b] <= write_mask[i][b];
                    end
                end
            end
        end else begin : full_mask
            assign mask_q[i] = {48{1'b1}};
        end

        // a read's data comes out of the SRAM in the next cycle, when this
        // flag opens the clock of its pin-band register
        (* keep *)
        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                read_done[i] <= 1'b0;
            end else begin
                read_done[i] <= enable_q[i] & ~write_q[i];
            end
        end
    end

    tpd_sram_256x48 sv0 (
        .clk        (clk),
        .enable     (enable_q[0]),
        .write      (write_q[0]),
        .address    (address_q[0]),
        .write_data (data_q[0]),
        .write_mask (mask_q[0]),
        .read_data  (read_data[0])
    );

    tpd_sram_256x48 sv1 (
        .clk        (clk),
        .enable     (enable_q[1]),
        .write      (write_q[1]),
        .address    (address_q[1]),
        .write_data (data_q[1]),
        .write_mask (mask_q[1]),
        .read_data  (read_data[1])
    );

    tpd_sram_256x48 sv2 (
        .clk        (clk),
        .enable     (enable_q[2]),
        .write      (write_q[2]),
        .address    (address_q[2]),
        .write_data (data_q[2]),
        .write_mask (mask_q[2]),
        .read_data  (read_data[2])
    );

    tpd_sram_256x48 sv3 (
        .clk        (clk),
        .enable     (enable_q[3]),
        .write      (write_q[3]),
        .address    (address_q[3]),
        .write_data (data_q[3]),
        .write_mask (mask_q[3]),
        .read_data  (read_data[3])
    );

    // assertions wait for the first reset, because simulation may start from
    // any state; synthesis removes this flag with them
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            reset_seen <= 1'b1;
        end
    end

    for (genvar i = 0; i < 4; i++) begin : check
        single_access : assert property (
            @(posedge clk) disable iff (!reset_n || !reset_seen)
            !(write_select[i] && read_select[i])
        ) else $error("soft-value SRAM read and written in one cycle");
    end

endmodule
