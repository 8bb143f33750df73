// Rotation z = G y, forming z2 and then z1 on one set of multipliers.
module sd_rotation
  import sd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n_q,
  input  logic                 scan_en,
  input  logic                 det_valid,        // n+3076
  input  logic                 det_first,
  input  logic                 det_last,
  input  logic [63:0]          det_y,
  input  logic [SET_WIDTH-1:0] det_set,
  output logic                 rotation_valid,   // n+3079
  output logic                 rotation_first,
  output logic                 rotation_last,
  output logic [31:0]          rotation_z1,      // Q in 31:16, I in 15:0, n+3080 to n+3082
  output logic [31:0]          rotation_z2,      // n+3079 to n+3081
  output layer_factors_t       rotation_factors  // n+3077 to n+3079
);

  // Vectors arrive at least three cycles apart, so the multipliers form the
  // products of z2 in one cycle and those of z1 in the next.

  // RESET AND STAGE VALIDS
  logic       local_reset_n;
  logic [2:0] stage_valid;   // bit i holds the vector in cycle n+3077+i
  logic [2:0] stage_first;
  logic [2:0] stage_last;

  always_ff @(posedge clk) begin
    local_reset_n <= rst_n_q;
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], det_valid};
      stage_first <= {stage_first[1:0], det_first};
      stage_last <= {stage_last[1:0], det_last};
    end
  end

  assign rotation_valid = stage_valid[2];
  assign rotation_first = stage_first[2];
  assign rotation_last = stage_last[2];

  // CLOCK GATES
  logic clock_hold;
  logic clock_factor;
  logic clock_product;
  logic clock_z2;
  logic clock_z1;

  clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (det_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_hold)
  );

  clock_gate u_gate_factor (
    .clk         (clk),
    .enable      (det_valid | stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (clock_factor)
  );

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (stage_valid[0] | stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (clock_product)
  );

  clock_gate u_gate_z2 (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (clock_z2)
  );

  clock_gate u_gate_z1 (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (clock_z1)
  );

  // HELD COPY OF THE VECTOR AND ITS FACTORS
  logic [63:0] y;
  logic [15:0] held_g11_i;
  logic [15:0] held_g11_q;
  logic [15:0] held_g12_i;
  logic [15:0] held_g12_q;

  always_ff @(posedge clock_hold) begin
    y <= det_y;
    held_g11_i <= set_field(det_set, FIELD_G11_I);
    held_g11_q <= set_field(det_set, FIELD_G11_Q);
    held_g12_i <= set_field(det_set, FIELD_G12_I);
    held_g12_q <= set_field(det_set, FIELD_G12_Q);
    rotation_factors.r11 <= set_field(det_set, FIELD_R11);
    rotation_factors.r22 <= set_field(det_set, FIELD_R22);
    rotation_factors.r12_i <= set_field(det_set, FIELD_R12_I);
    rotation_factors.r12_q <= set_field(det_set, FIELD_R12_Q);
    rotation_factors.inv11 <= set_field(det_set, FIELD_INV11);
    rotation_factors.inv22 <= set_field(det_set, FIELD_INV22);
  end

  // FACTOR OPERANDS
  // The first pass forms z2 = g21 y1 + g22 y2, the second z1 = g11 y1 + g12 y2.
  logic signed [15:0] y1_i;
  logic signed [15:0] y1_q;
  logic signed [15:0] y2_i;
  logic signed [15:0] y2_q;
  logic signed [15:0] ga_i;
  logic signed [15:0] ga_q;
  logic signed [15:0] gb_i;
  logic signed [15:0] gb_q;

  always_ff @(posedge clock_factor) begin
    ga_i <= det_valid ? set_field(det_set, FIELD_G21_I) : held_g11_i;
    ga_q <= det_valid ? set_field(det_set, FIELD_G21_Q) : held_g11_q;
    gb_i <= det_valid ? set_field(det_set, FIELD_G22_I) : held_g12_i;
    gb_q <= det_valid ? set_field(det_set, FIELD_G22_Q) : held_g12_q;
  end

  assign y1_i = y[15:0];
  assign y1_q = y[31:16];
  assign y2_i = y[47:32];
  assign y2_q = y[63:48];

  // PRODUCTS
  logic signed [31:0] product_a_ii;
  logic signed [31:0] product_a_qq;
  logic signed [31:0] product_a_iq;
  logic signed [31:0] product_a_qi;
  logic signed [31:0] product_b_ii;
  logic signed [31:0] product_b_qq;
  logic signed [31:0] product_b_iq;
  logic signed [31:0] product_b_qi;

  always_ff @(posedge clock_product) begin
    product_a_ii <= ga_i * y1_i;
    product_a_qq <= ga_q * y1_q;
    product_a_iq <= ga_i * y1_q;
    product_a_qi <= ga_q * y1_i;
    product_b_ii <= gb_i * y2_i;
    product_b_qq <= gb_q * y2_q;
    product_b_iq <= gb_i * y2_q;
    product_b_qi <= gb_q * y2_i;
  end

  // SUM, ROUND AND CLAMP
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;
  logic signed [19:0] rounded_i;
  logic signed [19:0] rounded_q;
  logic [31:0]        z;

  assign sum_i = 34'(product_a_ii) - 34'(product_a_qq) + 34'(product_b_ii) - 34'(product_b_qq) + 34'sd8192;
  assign sum_q = 34'(product_a_iq) + 34'(product_a_qi) + 34'(product_b_iq) + 34'(product_b_qi) + 34'sd8192;
  assign rounded_i = 20'(sum_i >>> 14);
  assign rounded_q = 20'(sum_q >>> 14);
  assign z[15:0] = clamp_sample(rounded_i);
  assign z[31:16] = clamp_sample(rounded_q);

  always_ff @(posedge clock_z2) begin
    rotation_z2 <= z;
  end

  always_ff @(posedge clock_z1) begin
    rotation_z1 <= z;
  end

  function automatic logic [15:0] clamp_sample(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
