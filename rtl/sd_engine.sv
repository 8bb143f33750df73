// Search engine for one layer-2 candidate: metrics and the three-step enumeration of layer 1.
module sd_engine
  import sd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n_q,
  input  logic              scan_en,
  input  logic              broadcast_valid,    // n+3086
  input  engine_broadcast_t broadcast,          // n+3086 to n+3088
  input  logic [5:0]        broadcast_offset,   // candidate minus s2 in points, I in 5:3, Q in 2:0
  input  logic [15:0]       radius,             // n+3091 to n+3093
  output logic              point_valid,        // step s in n+3093+s
  output logic [15:0]       point_total,
  output logic [11:0]       point_label
);

  // Vectors arrive at least three cycles apart, so a register that loads
  // with its stage keeps the vector for three cycles. Later stages read it
  // there without a copy, and the steps read the total stage three times.

  // RESET AND STAGE VALIDS
  logic       local_reset_n;
  logic [7:0] stage_valid;   // bit i holds the vector in cycle n+3087+i

  always_ff @(posedge clk) begin
    local_reset_n <= rst_n_q;
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:0], broadcast_valid};
    end
  end

  // CLOCK GATES
  logic clock_copy;
  logic clock_residual;
  logic clock_estimate;
  logic clock_error;
  logic clock_square;
  logic clock_total;
  logic clock_step;

  clock_gate u_gate_copy (
    .clk         (clk),
    .enable      (broadcast_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_copy)
  );

  clock_gate u_gate_residual (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (clock_residual)
  );

  clock_gate u_gate_estimate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (clock_estimate)
  );

  clock_gate u_gate_error (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (clock_error)
  );

  clock_gate u_gate_square (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (clock_square)
  );

  clock_gate u_gate_total (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (clock_total)
  );

  clock_gate u_gate_step (
    .clk         (clk),
    .enable      (|stage_valid[7:5]),
    .test_enable (scan_en),
    .gated_clk   (clock_step)
  );

  // REGISTERED COPY OF THE BROADCAST
  logic signed [2:0]  offset_i;
  logic signed [2:0]  offset_q;
  logic signed [23:0] u0_i;
  logic signed [23:0] u0_q;
  logic signed [23:0] e2_i;
  logic signed [23:0] e2_q;
  logic signed [15:0] r12_i;
  logic signed [15:0] r12_q;
  logic [15:0]        r22;
  logic [15:0]        inv11;
  logic [15:0]        r11;
  logic [15:0]        radius_copy;

  always_ff @(posedge clock_copy) begin
    offset_i <= broadcast_offset[5:3];
    offset_q <= broadcast_offset[2:0];
    u0_i <= broadcast.u0_i;
    u0_q <= broadcast.u0_q;
    e2_i <= broadcast.e2_i;
    e2_q <= broadcast.e2_q;
    r12_i <= broadcast.r12_i;
    r12_q <= broadcast.r12_q;
    r22 <= broadcast.r22;
    inv11 <= broadcast.inv11;
    r11 <= broadcast.r11;
  end

  always_ff @(posedge clock_total) begin
    radius_copy <= radius;
  end

  // RESIDUAL AND LAYER-2 ERROR
  // The candidate is s2 + 2 offset, so 4 z - R c = (4 z - R s2) - 2 R offset.
  logic signed [23:0] u1_i;
  logic signed [23:0] u1_q;
  logic signed [23:0] d2_i;
  logic signed [23:0] d2_q;

  always_ff @(posedge clock_residual) begin
    u1_i <= u0_i - 24'sd2 * (r12_i * offset_i - r12_q * offset_q);
    u1_q <= u0_q - 24'sd2 * (r12_i * offset_q + r12_q * offset_i);
    d2_i <= e2_i - 24'sd2 * $signed({1'b0, r22}) * offset_i;
    d2_q <= e2_q - 24'sd2 * $signed({1'b0, r22}) * offset_q;
  end

  // LAYER-1 ESTIMATE AND LAYER-2 SQUARES
  logic signed [39:0] product_i;
  logic signed [39:0] product_q;
  logic signed [10:0] estimate_i;
  logic signed [10:0] estimate_q;
  logic [15:0]        square2_i;
  logic [15:0]        square2_q;

  assign product_i = u1_i * $signed({1'b0, inv11});
  assign product_q = u1_q * $signed({1'b0, inv11});

  always_ff @(posedge clock_estimate) begin
    estimate_i <= limit_estimate(24'($signed(product_i[39:20])));
    estimate_q <= limit_estimate(24'($signed(product_q[39:20])));
    square2_i <= square_metric(d2_i);
    square2_q <= square_metric(d2_q);
  end

  // LAYER-1 SLICE AND ERRORS
  // The neighbour lies one point from s1, so its error differs by 2 R11.
  logic [5:0] index_i;
  logic [5:0] index_q;
  logic [5:0] neighbour_i;
  logic [5:0] neighbour_q;

  assign index_i = slice_index(estimate_i);
  assign index_q = slice_index(estimate_q);
  assign neighbour_i = neighbour_index(estimate_i);
  assign neighbour_q = neighbour_index(estimate_q);

  logic signed [23:0] centre_error_i;
  logic signed [23:0] centre_error_q;
  logic signed [23:0] neighbour_step_i;
  logic signed [23:0] neighbour_step_q;
  logic signed [23:0] error_i;
  logic signed [23:0] error_q;
  logic signed [23:0] error_neighbour_i;
  logic signed [23:0] error_neighbour_q;

  assign centre_error_i = u1_i - $signed({1'b0, r11}) * level_of_index(index_i);
  assign centre_error_q = u1_q - $signed({1'b0, r11}) * level_of_index(index_q);
  assign neighbour_step_i = (neighbour_i > index_i) ? 24'({r11, 1'b0}) : -24'({r11, 1'b0});
  assign neighbour_step_q = (neighbour_q > index_q) ? 24'({r11, 1'b0}) : -24'({r11, 1'b0});

  always_ff @(posedge clock_error) begin
    error_i <= centre_error_i;
    error_q <= centre_error_q;
    error_neighbour_i <= centre_error_i - neighbour_step_i;
    error_neighbour_q <= centre_error_q - neighbour_step_q;
  end

  // LAYER-1 SQUARES
  logic [15:0] square_i;
  logic [15:0] square_q;
  logic [15:0] square_neighbour_i;
  logic [15:0] square_neighbour_q;

  always_ff @(posedge clock_square) begin
    square_i <= square_metric(error_i);
    square_q <= square_metric(error_q);
    square_neighbour_i <= square_metric(error_neighbour_i);
    square_neighbour_q <= square_metric(error_neighbour_q);
  end

  // TOTALS OF THE THREE POINTS
  // The sums run unsaturated, which gives sat16(m2 + m1) since no term is negative.
  logic [15:0] total_centre;
  logic [15:0] total_i;      // neighbour on the I axis
  logic [15:0] total_q;      // neighbour on the Q axis
  logic        i_first;      // m1 of the I neighbour is at most that of the Q neighbour
  logic [5:0]  label_index_i;
  logic [5:0]  label_index_q;
  logic [5:0]  label_neighbour_i;
  logic [5:0]  label_neighbour_q;

  always_ff @(posedge clock_total) begin
    total_centre <= saturate_metric(18'(square2_i) + 18'(square2_q) + 18'(square_i) + 18'(square_q));
    total_i <= saturate_metric(18'(square2_i) + 18'(square2_q) + 18'(square_neighbour_i) + 18'(square_q));
    total_q <= saturate_metric(18'(square2_i) + 18'(square2_q) + 18'(square_i) + 18'(square_neighbour_q));
    i_first <= saturate_metric(18'(square_neighbour_i) + 18'(square_q))
               <= saturate_metric(18'(square_i) + 18'(square_neighbour_q));
    label_index_i <= gray_code(index_i);
    label_index_q <= gray_code(index_q);
    label_neighbour_i <= gray_code(neighbour_i);
    label_neighbour_q <= gray_code(neighbour_q);
  end

  // ENUMERATION STEPS
  // Step 0 streams the sliced point, step 1 the nearer neighbour and step 2
  // the other one, each neighbour only within the radius.
  logic take_i;
  logic inside_i;
  logic inside_q;

  assign take_i = stage_valid[6] ? i_first : ~i_first;
  assign inside_i = total_i <= radius_copy;
  assign inside_q = total_q <= radius_copy;

  always_ff @(posedge clock_step) begin
    if (stage_valid[5]) begin
      point_valid <= 1'b1;
      point_total <= total_centre;
      point_label <= {label_index_i, label_index_q};
    end else if (take_i) begin
      point_valid <= inside_i;
      point_total <= total_i;
      point_label <= {label_neighbour_i, label_index_q};
    end else begin
      point_valid <= inside_q;
      point_total <= total_q;
      point_label <= {label_index_i, label_neighbour_q};
    end
  end

endmodule
