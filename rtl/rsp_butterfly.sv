// Radix-2 butterfly lane with Q2.14 coefficients and three pipeline registers.
// In twiddle mode it forms u + v*W and u - v*W; in window mode (first Doppler
// stage) it scales u by coef_re and v by coef_im before the sum and difference.
// Each of the four real multiplies is split on the coefficient byte: the two
// 16x8 partial products are registered first and summed with the rounding in
// the second stage. The last stage adds, halves with rounding and saturates.
module rsp_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        in_valid,
  input  logic [31:0] op_a,
  input  logic [31:0] op_b,
  input  logic [15:0] coef_re,
  input  logic [15:0] coef_im,
  input  logic        window_mode,
  input  logic        halve,

  output logic        out_valid,
  output logic [31:0] res_a,
  output logic [31:0] res_b
);

  logic product_valid;
  logic term_valid;
  logic gated_clk;

  rsp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | product_valid | term_valid | out_valid),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Multiplier operands
  logic signed [15:0] u_re;
  logic signed [15:0] u_im;
  logic signed [15:0] v_re;
  logic signed [15:0] v_im;
  logic signed [3:0][15:0] factor;
  logic        [3:0][15:0] coefficient;

  always_comb begin
    u_re = op_a[15:0];
    u_im = op_a[31:16];
    v_re = op_b[15:0];
    v_im = op_b[31:16];

    factor[0] = v_re;
    factor[1] = window_mode ? u_re : v_im;
    factor[2] = window_mode ? v_im : v_re;
    factor[3] = window_mode ? u_im : v_im;

    coefficient[0] = window_mode ? coef_im : coef_re;
    coefficient[1] = window_mode ? coef_re : coef_im;
    coefficient[2] = coef_im;
    coefficient[3] = coef_re;
  end

  // Stage 1: partial products
  logic [3:0][23:0] product_high;
  logic [3:0][23:0] product_low;
  logic [31:0]      product_u;
  logic             product_window;
  logic             product_halve;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < 4; index++) begin
      product_high[index] <= 24'($signed(factor[index]) * $signed(coefficient[index][15:8]));
      product_low[index] <= 24'($signed(factor[index]) * $signed({1'b0, coefficient[index][7:0]}));
    end
    product_u <= op_a;
    product_window <= window_mode;
    product_halve <= halve;
  end

  // Stage 2: products, rounding, terms
  logic signed [3:0][31:0] product;
  logic signed [31:0]      sum_re;
  logic signed [31:0]      sum_im;
  logic signed [31:0]      scaled_u_re;
  logic signed [31:0]      scaled_u_im;
  logic signed [17:0]      first_re_next;
  logic signed [17:0]      first_im_next;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      product[index] = {{8{product_high[index][23]}}, product_high[index]} * 32'sd256
                     + {{8{product_low[index][23]}}, product_low[index]};
    end

    if (product_window) begin
      sum_re = product[0] + 32'sd8192;
      sum_im = product[2] + 32'sd8192;
    end else begin
      sum_re = product[0] - product[1] + 32'sd8192;
      sum_im = product[2] + product[3] + 32'sd8192;
    end

    scaled_u_re = product[1] + 32'sd8192;
    scaled_u_im = product[3] + 32'sd8192;

    if (product_window) begin
      first_re_next = scaled_u_re[31:14];
      first_im_next = scaled_u_im[31:14];
    end else begin
      first_re_next = 18'($signed(product_u[15:0]));
      first_im_next = 18'($signed(product_u[31:16]));
    end
  end

  logic signed [17:0] first_re;
  logic signed [17:0] first_im;
  logic signed [17:0] second_re;
  logic signed [17:0] second_im;
  logic               term_halve;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= product_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    first_re <= first_re_next;
    first_im <= first_im_next;
    second_re <= sum_re[31:14];
    second_im <= sum_im[31:14];
    term_halve <= product_halve;
  end

  // Stage 3: sum, difference, halving, saturation
  function automatic logic [15:0] scale_and_saturate(input logic signed [18:0] value, input logic halve_value);
    logic signed [19:0] rounded;
    logic signed [18:0] scaled;
    logic        [15:0] result;
    rounded = 20'(value) + 20'sd1;
    scaled = halve_value ? rounded[19:1] : value;
    if (scaled > 19'sd32767) begin
      result = 16'h7fff;
    end else if (scaled < -19'sd32768) begin
      result = 16'h8000;
    end else begin
      result = scaled[15:0];
    end
    return result;
  endfunction

  logic signed [18:0] sum_a_re;
  logic signed [18:0] sum_a_im;
  logic signed [18:0] sum_b_re;
  logic signed [18:0] sum_b_im;

  always_comb begin
    sum_a_re = 19'(first_re) + 19'(second_re);
    sum_a_im = 19'(first_im) + 19'(second_im);
    sum_b_re = 19'(first_re) - 19'(second_re);
    sum_b_im = 19'(first_im) - 19'(second_im);
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= term_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    res_a <= {scale_and_saturate(sum_a_im, term_halve), scale_and_saturate(sum_a_re, term_halve)};
    res_b <= {scale_and_saturate(sum_b_im, term_halve), scale_and_saturate(sum_b_re, term_halve)};
  end

endmodule
