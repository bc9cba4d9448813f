// Kit flops with 100 ps on Q. Icarus runs the kit's models with no delay, so a
// flop behind more clock buffers than its neighbour would otherwise sample the
// neighbour's new output in the same time step. The netlist's flops are renamed
// to these before simulation.
`timescale 1ns/10ps

module delayed_sg13g2_sdfrbpq_1 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
    wire q;
    sg13g2_sdfrbpq_1 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
    assign #0.1 Q = q;
endmodule

module delayed_sg13g2_sdfrbpq_2 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
    wire q;
    sg13g2_sdfrbpq_2 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
    assign #0.1 Q = q;
endmodule

module delayed_sg13g2_dfrbpq_1 (output Q, input CLK, input D, input RESET_B);
    wire q;
    sg13g2_dfrbpq_1 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
    assign #0.1 Q = q;
endmodule

module delayed_sg13g2_dfrbpq_2 (output Q, input CLK, input D, input RESET_B);
    wire q;
    sg13g2_dfrbpq_2 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
    assign #0.1 Q = q;
endmodule
