module tpd_sram_256x48 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [47:0] write_data,
    input  logic [47:0] write_mask,
    output logic [47:0] read_data
);

    // the SRAM cut out: soft_miter drives both sides' outputs alike and compares their pins
    logic [47:0] cut_data;

    assign read_data = cut_data;

endmodule
