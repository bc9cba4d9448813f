module tpd_lane_receive (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        in_valid,
    input  logic        in_first,
    input  logic [15:0] in_channel,
    input  logic [23:0] in_extrinsic,
    input  logic [3:0]  in_alpha,
    input  logic [5:0]  in_beta,
    output logic        write_valid,
    output logic        write_bank,
    output logic [3:0]  write_group,
    output logic [27:0] write_data,
    output logic        capture,
    output logic        capture_bank,
    output logic [23:0] capture_position,
    output logic [23:0] capture_magnitude,
    output logic [5:0]  capture_syndrome,
    output logic        capture_parity,
    output logic [5:0]  codeword_beta
);

    // multiply by alpha^-count in GF(64) with g(x) = x^6 + x + 1
    function automatic logic [5:0] divide_by_alpha(input logic [5:0] value, input int count);
        logic [5:0] result;
        result = value;
        for (int i = 0; i < count; i++) begin
            result = {result[0], result[5:1] ^ {4'b0000, result[0]}};
        end
        return result;
    endfunction

    // the lower key first
    function automatic logic [15:0] ordered(input logic [7:0] first, input logic [7:0] second);
        return (second < first) ? {second, first} : {first, second};
    endfunction

    logic [3:0]        input_beat;
    logic signed [3:0] channel_value [4];
    logic signed [5:0] extrinsic_value [4];
    logic signed [10:0] scaled [4];
    logic signed [7:0] soft_sum [4];
    logic [7:0]        soft_absolute [4];
    logic [3:0]        sign_next;
    logic [5:0]        magnitude_next [4];

    logic       soft_valid;
    logic       soft_first;
    logic [3:0] soft_beat;
    logic       soft_bank;
    logic [3:0] soft_sign;
    logic [5:0] soft_magnitude [4];

    logic [5:0] syndrome_sum;
    logic       parity_sum;
    logic [5:0] beat_columns;

    logic [7:0] sort_key [4];

    logic       sort_valid;
    logic       sort_first;
    logic [3:0] sort_beat;
    logic       sort_bank;
    logic [5:0] sorted_magnitude [4];
    logic [1:0] sorted_lane [4];

    logic       list_clock;
    logic [5:0] list_magnitude [4];
    logic [5:0] list_position [4];
    logic       new_first [4][4];
    logic       take_held;
    logic       take_new;
    logic [5:0] merged_magnitude [4];
    logic [5:0] merged_position [4];

    // soft input y = clamp(c + (alpha * w >>> 3)), kept as sign and magnitude
    always_comb begin
        input_beat = in_first ? 4'd0 : soft_beat + 4'd1;
        for (int k = 0; k < 4; k++) begin
            channel_value[k] = in_channel[4*k +: 4];
            extrinsic_value[k] = in_extrinsic[6*k +: 6];
            scaled[k] = (in_alpha[0] ? 11'(extrinsic_value[k]) : 11'sd0)
                      + (in_alpha[1] ? 11'(extrinsic_value[k]) <<< 1 : 11'sd0)
                      + (in_alpha[2] ? 11'(extrinsic_value[k]) <<< 2 : 11'sd0)
                      + (in_alpha[3] ? 11'(extrinsic_value[k]) <<< 3 : 11'sd0)
                      + (11'(channel_value[k]) <<< 3);
            soft_sum[k] = 8'(scaled[k] >>> 3);
            sign_next[k] = soft_sum[k][7];
            soft_absolute[k] = sign_next[k] ? -soft_sum[k] : soft_sum[k];
            magnitude_next[k] = (soft_absolute[k] > 8'd63) ? 6'd63 : soft_absolute[k][5:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_valid <= 1'b0;
            soft_beat <= 4'd0;
            soft_bank <= 1'b0;
        end else begin
            soft_valid <= in_valid;
            if (in_valid) begin
                soft_beat <= input_beat;
                soft_bank <= soft_bank ^ in_first;
            end
        end
    end

    always_ff @(posedge clk) begin
        soft_first <= in_first;
        soft_sign <= sign_next;
        for (int k = 0; k < 4; k++) begin
            soft_magnitude[k] <= magnitude_next[k];
        end
    end

    // beta is held over the codeword, so take it with the last beat
    always_ff @(posedge clk) begin
        if (in_valid && input_beat == 4'd15) begin
            codeword_beta <= in_beta;
        end
    end

    // buffer write
    always_comb begin
        write_valid = soft_valid;
        write_bank = soft_bank;
        write_group = soft_beat;
        for (int k = 0; k < 4; k++) begin
            write_data[7*k +: 7] = {soft_sign[k], soft_magnitude[k]};
        end
    end

    // syndrome by Horner's rule, one beat of four positions a step
    // The sum ends as alpha^-60 times the syndrome, and alpha^60 = alpha^-3.
    // Position 63 is the overall parity bit and has no column.
    always_comb begin
        beat_columns = {2'b00, soft_sign[3] & (soft_beat != 4'd15), soft_sign[2:0]};
        capture_syndrome = divide_by_alpha(syndrome_sum, 3);
        capture_parity = parity_sum;
    end

    always_ff @(posedge clk) begin
        if (soft_valid) begin
            syndrome_sum <= (soft_first ? 6'd0 : divide_by_alpha(syndrome_sum, 4)) ^ beat_columns;
            parity_sum <= (soft_first ? 1'b0 : parity_sum) ^ (^soft_sign);
        end
    end

    // sort the beat's four pairs by magnitude, then position
    // compare-exchange network: (0,1) (2,3), then (0,2) (1,3), then (1,2)
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            sort_key[k] = {soft_magnitude[k], k[1:0]};
        end
        {sort_key[0], sort_key[1]} = ordered(sort_key[0], sort_key[1]);
        {sort_key[2], sort_key[3]} = ordered(sort_key[2], sort_key[3]);
        {sort_key[0], sort_key[2]} = ordered(sort_key[0], sort_key[2]);
        {sort_key[1], sort_key[3]} = ordered(sort_key[1], sort_key[3]);
        {sort_key[1], sort_key[2]} = ordered(sort_key[1], sort_key[2]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sort_valid <= 1'b0;
        end else begin
            sort_valid <= soft_valid;
        end
    end

    always_ff @(posedge clk) begin
        sort_first <= soft_first;
        sort_beat <= soft_beat;
        sort_bank <= soft_bank;
        for (int k = 0; k < 4; k++) begin
            sorted_magnitude[k] <= sort_key[k][7:2];
            sorted_lane[k] <= sort_key[k][1:0];
        end
    end

    // merge with the held list, the only loop of the receive stage
    // Entry r of the merged list is held entry i when exactly r - i new entries are
    // smaller, or new entry j when exactly r - j held entries are not larger. A held
    // entry wins on equal magnitude, and beat 0 starts an empty list.
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                new_first[i][j] = sort_first || (sorted_magnitude[j] < list_magnitude[i]);
            end
        end
        for (int r = 0; r < 4; r++) begin
            merged_magnitude[r] = 6'd0;
            merged_position[r] = 6'd0;
            for (int i = 0; i <= r; i++) begin
                take_held = ((r == i) || new_first[i][(r-i-1) & 3]) && !new_first[i][r-i];
                if (take_held) begin
                    merged_magnitude[r] = merged_magnitude[r] | list_magnitude[i];
                    merged_position[r] = merged_position[r] | list_position[i];
                end
            end
            for (int j = 0; j <= r; j++) begin
                take_new = ((r == j) || !new_first[(r-j-1) & 3][j]) && new_first[r-j][j];
                if (take_new) begin
                    merged_magnitude[r] = merged_magnitude[r] | sorted_magnitude[j];
                    merged_position[r] = merged_position[r] | {sort_beat, sorted_lane[j]};
                end
            end
        end
    end

    tpd_clock_gate u_list_gate (
        .clk       (clk),
        .enable    (sort_valid),
        .test_mode (test_mode),
        .gated_clk (list_clock)
    );

    always_ff @(posedge list_clock) begin
        for (int r = 0; r < 4; r++) begin
            list_magnitude[r] <= merged_magnitude[r];
            list_position[r] <= merged_position[r];
        end
    end

    // hand the finished list to decode
    always_comb begin
        capture = sort_valid && (sort_beat == 4'd15);
        capture_bank = sort_bank;
        for (int r = 0; r < 4; r++) begin
            capture_position[6*r +: 6] = merged_position[r];
            capture_magnitude[6*r +: 6] = merged_magnitude[r];
        end
    end

endmodule
