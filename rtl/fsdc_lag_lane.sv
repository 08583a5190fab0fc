// ----------------------------------------------------------------------
// fsdc_lag_lane.sv
// One correlation lag: sample chains, complex MAC, result
// ----------------------------------------------------------------------

module fsdc_lag_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [7:0]  ref_in,
    input  logic [7:0]  load_byte,
    input  logic        load_take,
    input  logic        load_chain,
    input  logic        use_b,
    input  logic        run,
    input  logic        accumulate,
    input  logic        first,
    input  logic        transfer,
    input  logic        result_shift,
    input  logic [7:0]  chain_a_in,
    input  logic [7:0]  chain_b_in,
    output logic [7:0]  chain_a_out,
    output logic [7:0]  chain_b_out,
    input  logic [39:0] result_in,
    output logic [39:0] result_out
);

    // ------------------------------------------------------------------
    // Broadcast registers
    // ------------------------------------------------------------------

    logic [7:0] ref_sample;
    logic [7:0] fill_value;
    logic       fill_take;
    logic       fill_for_b;
    logic       select_b;
    logic       running;
    logic       adding;
    logic       clearing;
    logic       moving;
    logic       shifting;

    always_ff @(posedge clk) begin
        ref_sample <= ref_in;
        fill_value <= load_byte;
        fill_for_b <= load_chain;
        select_b   <= use_b;
        clearing   <= first;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_take <= 1'b0;
            running   <= 1'b0;
            adding    <= 1'b0;
            moving    <= 1'b0;
            shifting  <= 1'b0;
        end else begin
            fill_take <= load_take;
            running   <= run;
            adding    <= accumulate;
            moving    <= transfer;
            shifting  <= result_shift;
        end
    end

    // ------------------------------------------------------------------
    // Sample chains
    // ------------------------------------------------------------------

    // A fill byte takes priority over the shift, because the first fill
    // of the next pass may land on the last shift of this one.
    logic       fill_a;
    logic       fill_b;
    logic       chain_a_clk;
    logic       chain_b_clk;
    logic [7:0] chain_a;
    logic [7:0] chain_b;

    assign fill_a = fill_take & ~fill_for_b;
    assign fill_b = fill_take & fill_for_b;

    fsdc_clock_gate u_chain_a_gate (
        .clk     (clk),
        .enable  (running | fill_a),
        .scan_en (scan_en),
        .gclk    (chain_a_clk)
    );

    fsdc_clock_gate u_chain_b_gate (
        .clk     (clk),
        .enable  (running | fill_b),
        .scan_en (scan_en),
        .gclk    (chain_b_clk)
    );

    always_ff @(posedge chain_a_clk) begin
        chain_a <= fill_a ? fill_value : chain_a_in;
    end

    always_ff @(posedge chain_b_clk) begin
        chain_b <= fill_b ? fill_value : chain_b_in;
    end

    assign chain_a_out = chain_a;
    assign chain_b_out = chain_b;

    // ------------------------------------------------------------------
    // Complex multiply, r times conj(x)
    // ------------------------------------------------------------------

    logic              mac_clk;
    logic [7:0]        sample;
    logic signed [3:0] ref_i;
    logic signed [3:0] ref_q;
    logic signed [3:0] sample_i;
    logic signed [3:0] sample_q;
    logic signed [6:0] product_ii;
    logic signed [6:0] product_qq;
    logic signed [6:0] product_qi;
    logic signed [6:0] product_iq;
    logic signed [7:0] sum_re;
    logic signed [7:0] sum_im;

    assign sample   = select_b ? chain_b : chain_a;
    assign ref_i    = ref_sample[7:4];
    assign ref_q    = ref_sample[3:0];
    assign sample_i = sample[7:4];
    assign sample_q = sample[3:0];

    fsdc_clock_gate u_mac_gate (
        .clk     (clk),
        .enable  (running | adding),
        .scan_en (scan_en),
        .gclk    (mac_clk)
    );

    always_ff @(posedge mac_clk) begin
        product_ii <= ref_i * sample_i;
        product_qq <= ref_q * sample_q;
        product_qi <= ref_q * sample_i;
        product_iq <= ref_i * sample_q;
    end

    always_ff @(posedge mac_clk) begin
        sum_re <= product_ii + product_qq;
        sum_im <= product_qi - product_iq;
    end

    // ------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------

    logic               acc_clk;
    logic signed [19:0] acc_re;
    logic signed [19:0] acc_im;
    logic signed [19:0] base_re;
    logic signed [19:0] base_im;

    assign base_re = clearing ? 20'sd0 : acc_re;
    assign base_im = clearing ? 20'sd0 : acc_im;

    fsdc_clock_gate u_acc_gate (
        .clk     (clk),
        .enable  (adding),
        .scan_en (scan_en),
        .gclk    (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
        acc_re <= base_re + 20'(sum_re);
        acc_im <= base_im + 20'(sum_im);
    end

    // ------------------------------------------------------------------
    // Result register, shifted towards lane 0
    // ------------------------------------------------------------------

    logic result_clk;

    fsdc_clock_gate u_result_gate (
        .clk     (clk),
        .enable  (moving | shifting),
        .scan_en (scan_en),
        .gclk    (result_clk)
    );

    always_ff @(posedge result_clk) begin
        result_out <= moving ? {acc_re, acc_im} : result_in;
    end

endmodule
