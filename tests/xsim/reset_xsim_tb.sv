`timescale 1ns/10ps

module reset_xsim_tb;

    localparam real CLK_PERIOD = 7.30;
    localparam real APB_PERIOD = 20.0;
    localparam real RESET_START = 13.0;
    localparam real RESET_LENGTH = 100.0;
    localparam real RUN_AFTER = 1500.0;

    logic clk = 0;
    logic apb_pclk = 0;
    logic rst_n = 1;
    logic apb_presetn = 1;

    wire slot_ready;
    wire dec_valid;
    wire dec_sof;
    wire dec_eof;
    wire dec_rows;
    wire apb_pready;
    wire apb_pslverr;
    wire [7:0] scan_out;

    molding_tpd dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .apb_pclk    (apb_pclk),
        .apb_presetn (apb_presetn),
        .slot_valid  (1'b0),
        .slot_ready  (slot_ready),
        .slot_sof    (1'b0),
        .slot_data   (192'd0),
        .dec_valid   (dec_valid),
        .dec_ready   (1'b1),
        .dec_data    (),
        .dec_sof     (dec_sof),
        .dec_eof     (dec_eof),
        .dec_rows    (dec_rows),
        .pt_in       (144'd0),
        .pt_out      (),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (8'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;

    // both resets at their minimum length, from a start where every state is X
    initial begin
        #(RESET_START);
        rst_n = 0;
        apb_presetn = 0;
        #(RESET_LENGTH);
        rst_n = 1;
        apb_presetn = 1;
    end

    wire [14:0] controls = {scan_out, apb_pslverr, apb_pready, dec_rows, dec_eof, dec_sof, dec_valid, slot_ready};

    function automatic string name_of(int index);
        case (index)
            0: return "slot_ready";
            1: return "dec_valid";
            2: return "dec_sof";
            3: return "dec_eof";
            4: return "dec_rows";
            5: return "apb_pready";
            6: return "apb_pslverr";
            default: return $sformatf("scan_out[%0d]", index - 7);
        endcase
    endfunction

    logic checking = 0;
    int samples = 0;
    int unknown [15];
    realtime first [15];
    int total = 0;

    // every output is sampled before each rising edge of either clock, from
    // the release of the resets on
    always @(negedge clk or negedge apb_pclk) begin
        if (checking) begin
            for (int index = 0; index < 15; index++) begin
                if ($isunknown(controls[index])) begin
                    if (unknown[index] == 0)
                        first[index] = $realtime;
                    unknown[index]++;
                end
            end
            samples++;
        end
    end

    initial begin
        #(RESET_START + RESET_LENGTH);
        checking = 1;
        #(RUN_AFTER);
        for (int index = 0; index < 15; index++) begin
            if (unknown[index] > 0) begin
                $display("%s unknown in %0d samples, first at %0.2f ns", name_of(index), unknown[index], first[index]);
                total += unknown[index];
            end
        end
        $display("%0d samples of 15 control outputs from %0.1f ns to %0.1f ns, %0d unknown",
                 samples, RESET_START + RESET_LENGTH, $realtime, total);
        if (total == 0)
            $display("XSIM PASS");
        else
            $display("XSIM FAIL");
        $finish;
    end

endmodule
