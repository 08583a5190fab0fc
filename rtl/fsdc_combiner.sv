// ----------------------------------------------------------------------
// fsdc_combiner.sv
// Eight-input sum, rounding and saturation
// ----------------------------------------------------------------------

module fsdc_combiner (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         out_valid,
    input  logic [255:0] out_samples,
    input  logic [7:0]   sum_enable,
    input  logic [1:0]   sum_shift,
    output logic         egress_valid,
    output logic [31:0]  egress_data
);

    localparam int SumWidth = 19;

    logic [SumWidth-1:0] round_term;
    logic                sum_valid;
    logic [1:0]          sum_shift_held;
    logic                partial_clk;
    logic                egress_enable;
    logic                egress_clk;
    logic [31:0]         egress_next;

    // rounding constant, half an output LSB
    always_comb begin
        case (sum_shift)
            2'd1:    round_term = SumWidth'(1);
            2'd2:    round_term = SumWidth'(2);
            2'd3:    round_term = SumWidth'(4);
            default: round_term = SumWidth'(0);
        endcase
    end

    fsdc_clock_gate u_partial_gate (
        .clk     (clk),
        .enable  (out_valid),
        .scan_en (scan_en),
        .gclk    (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
        sum_shift_held <= sum_shift;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= out_valid;
        end
    end

    // I in part 1 (high half), Q in part 0 (low half)
    for (genvar part = 0; part < 2; part++) begin : g_part

        logic [SumWidth-1:0] term [9];
        logic [SumWidth-1:0] sum1 [3];
        logic [SumWidth-1:0] carry1 [3];
        logic [SumWidth-1:0] sum2 [2];
        logic [SumWidth-1:0] carry2 [2];
        logic [SumWidth-1:0] sum3;
        logic [SumWidth-1:0] carry3;
        logic [SumWidth-1:0] sum4;
        logic [SumWidth-1:0] carry4;
        logic [SumWidth-1:0] partial_sum;
        logic [SumWidth-1:0] partial_carry;
        logic [SumWidth-1:0] total;
        logic [SumWidth-1:0] shifted;
        logic                fits;
        logic [15:0]         limited;

        // enabled samples, sign-extended, and the rounding constant
        for (genvar k = 0; k < 8; k++) begin : g_term
            assign term[k] = sum_enable[k] ? SumWidth'($signed(out_samples[32*k+16*part +: 16])) : '0;
        end
        assign term[8] = round_term;

        // Carry-save reduction of the nine terms to two, four full-adder
        // levels. The true sum fits 19 bits, so carries out of the top
        // bit are dropped.
        for (genvar g = 0; g < 3; g++) begin : g_level1
            assign sum1[g]   = term[3*g] ^ term[3*g+1] ^ term[3*g+2];
            assign carry1[g] = ((term[3*g] & term[3*g+1]) | (term[3*g] & term[3*g+2]) | (term[3*g+1] & term[3*g+2])) << 1;
        end

        assign sum2[0]   = sum1[0] ^ carry1[0] ^ sum1[1];
        assign carry2[0] = ((sum1[0] & carry1[0]) | (sum1[0] & sum1[1]) | (carry1[0] & sum1[1])) << 1;
        assign sum2[1]   = carry1[1] ^ sum1[2] ^ carry1[2];
        assign carry2[1] = ((carry1[1] & sum1[2]) | (carry1[1] & carry1[2]) | (sum1[2] & carry1[2])) << 1;

        assign sum3   = sum2[0] ^ carry2[0] ^ sum2[1];
        assign carry3 = ((sum2[0] & carry2[0]) | (sum2[0] & sum2[1]) | (carry2[0] & sum2[1])) << 1;

        assign sum4   = sum3 ^ carry3 ^ carry2[1];
        assign carry4 = ((sum3 & carry3) | (sum3 & carry2[1]) | (carry3 & carry2[1])) << 1;

        always_ff @(posedge partial_clk) begin
            partial_sum   <= sum4;
            partial_carry <= carry4;
        end

        // final sum, shift and saturation
        assign total   = partial_sum + partial_carry;
        assign shifted = SumWidth'($signed(total) >>> sum_shift_held);
        assign fits    = (shifted[SumWidth-1:15] == '0) | (shifted[SumWidth-1:15] == '1);
        assign limited = fits ? shifted[15:0] : {shifted[SumWidth-1], {15{~shifted[SumWidth-1]}}};

        assign egress_next[16*part +: 16] = limited;

    end

    // egress register, cleared by reset
    assign egress_enable = sum_valid | ~rst_n;

    fsdc_clock_gate u_egress_gate (
        .clk     (clk),
        .enable  (egress_enable),
        .scan_en (scan_en),
        .gclk    (egress_clk)
    );

    always_ff @(posedge egress_clk) begin
        if (!rst_n) begin
            egress_data <= 32'h0000_0000;
        end else begin
            egress_data <= egress_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            egress_valid <= 1'b0;
        end else begin
            egress_valid <= sum_valid;
        end
    end

endmodule
