module tpd_soft_store (
    input  logic clk,
    input  logic reset_n,

    input  logic       read_valid,
    input  logic       read_set,
    input  logic [7:0] read_address,

    input  logic        write_valid,
    input  logic        write_set,
    input  logic [7:0]  write_address,
    input  logic [47:0] write_first,
    input  logic [47:0] write_second,

    output logic [3:0][47:0] read_data
);

    logic [3:0]       enable_q;
    logic [3:0]       write_q;
    logic [3:0][7:0]  address_q;
    logic [3:0][47:0] data_q;
    logic [3:0]       write_select;
    logic [3:0]       read_select;

    // a half-iteration reads one set and writes the other
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            write_select[i] = write_valid & (write_set == 1'(i / 2));
            read_select[i] = read_valid & (read_set == 1'(i / 2));
        end
    end

    // SRAM input registers, the write data being the transpose's write register
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (int i = 0; i < 4; i++) begin
                enable_q[i] <= 1'b0;
                write_q[i] <= 1'b0;
            end
        end else begin
            for (int i = 0; i < 4; i++) begin
                enable_q[i] <= write_select[i] | read_select[i];
                write_q[i] <= write_select[i];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            if (write_select[i]) begin
                address_q[i] <= write_address;
                data_q[i] <= (i % 2 == 0) ? write_first : write_second;
            end else if (read_select[i]) begin
                address_q[i] <= read_address;
            end
        end
    end

    tpd_sram_256x48 sv0 (
        .clk        (clk),
        .enable     (enable_q[0]),
        .write      (write_q[0]),
        .address    (address_q[0]),
        .write_data (data_q[0]),
        .write_mask ({48{1'b1}}),
        .read_data  (read_data[0])
    );

    tpd_sram_256x48 sv1 (
        .clk        (clk),
        .enable     (enable_q[1]),
        .write      (write_q[1]),
        .address    (address_q[1]),
        .write_data (data_q[1]),
        .write_mask ({48{1'b1}}),
        .read_data  (read_data[1])
    );

    tpd_sram_256x48 sv2 (
        .clk        (clk),
        .enable     (enable_q[2]),
        .write      (write_q[2]),
        .address    (address_q[2]),
        .write_data (data_q[2]),
        .write_mask ({48{1'b1}}),
        .read_data  (read_data[2])
    );

    tpd_sram_256x48 sv3 (
        .clk        (clk),
        .enable     (enable_q[3]),
        .write      (write_q[3]),
        .address    (address_q[3]),
        .write_data (data_q[3]),
        .write_mask ({48{1'b1}}),
        .read_data  (read_data[3])
    );

    for (genvar i = 0; i < 4; i++) begin : check
        single_access : assert property (
            @(posedge clk) disable iff (!reset_n)
            !(write_select[i] && read_select[i])
        ) else $error("soft-value SRAM read and written in one cycle");
    end

endmodule
