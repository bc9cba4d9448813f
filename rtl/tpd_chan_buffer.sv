module tpd_chan_buffer (
    input  logic clk,
    input  logic reset_n,

    input  logic        write_valid,
    input  logic [1:0]  write_sram,
    input  logic [7:0]  write_address,
    input  logic [15:0] write_data,
    input  logic        write_high,

    input  logic       read_valid,
    input  logic       read_pair,
    input  logic [7:0] read_address,

    output logic [3:0][31:0] read_data,
    output logic [3:0]       read_done
);

    logic [3:0]       enable_q;
    logic [3:0]       write_q;
    logic [3:0][7:0]  address_q;
    logic [3:0][15:0] data_q;
    logic [3:0]       mask_high_q;
    logic [3:0]       mask_low_q;
    logic [3:0]       write_select;
    logic [3:0]       read_select;

    // the demapper owns one pair and the scheduler the other, so the two
    // selects never meet on one SRAM; both come straight from registers
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            write_select[i] = write_valid & (write_sram == 2'(i));
            read_select[i] = read_valid & (read_pair == 1'(i / 2));
        end
    end

    // SRAM input registers, one set for each SRAM beside its pins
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
                data_q[i] <= write_data;
                mask_high_q[i] <= write_high;
                mask_low_q[i] <= ~write_high;
            end else if (read_select[i]) begin
                address_q[i] <= read_address;
            end
        end
    end

    // a read's data comes out of the SRAM in the next cycle, when this flag
    // opens the clock of its pin-band register
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_done <= 4'd0;
        end else begin
            read_done <= enable_q & ~write_q;
        end
    end

    tpd_sram_256x32 ch0 (
        .clk        (clk),
        .enable     (enable_q[0]),
        .write      (write_q[0]),
        .address    (address_q[0]),
        .write_data ({data_q[0], data_q[0]}),
        .write_mask ({{16{mask_high_q[0]}}, {16{mask_low_q[0]}}}),
        .read_data  (read_data[0])
    );

    tpd_sram_256x32 ch1 (
        .clk        (clk),
        .enable     (enable_q[1]),
        .write      (write_q[1]),
        .address    (address_q[1]),
        .write_data ({data_q[1], data_q[1]}),
        .write_mask ({{16{mask_high_q[1]}}, {16{mask_low_q[1]}}}),
        .read_data  (read_data[1])
    );

    tpd_sram_256x32 ch2 (
        .clk        (clk),
        .enable     (enable_q[2]),
        .write      (write_q[2]),
        .address    (address_q[2]),
        .write_data ({data_q[2], data_q[2]}),
        .write_mask ({{16{mask_high_q[2]}}, {16{mask_low_q[2]}}}),
        .read_data  (read_data[2])
    );

    tpd_sram_256x32 ch3 (
        .clk        (clk),
        .enable     (enable_q[3]),
        .write      (write_q[3]),
        .address    (address_q[3]),
        .write_data ({data_q[3], data_q[3]}),
        .write_mask ({{16{mask_high_q[3]}}, {16{mask_low_q[3]}}}),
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
        ) else $error("channel SRAM read and written in one cycle");
    end

endmodule
