// A plain latch model of the kit's clock gate, used as a second opinion on the
// kit's own model: the enable passes while the clock is low and is held while
// it is high.
module sg13g2_slgcp_1 (
    input  logic GATE,
    input  logic SCE,
    input  logic CLK,
    output logic GCLK
);

    logic enable_held;

    always_latch begin
        if (!CLK) begin
            enable_held = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_held;

endmodule
