// List unit: slices layer 2, reads the neighbor table and forms the K candidates.
module sd_list
  import sd_pkg::*;
#(
  parameter int K = 8
) (
  input  logic              clk,
  input  logic              rst_n_q,
  input  logic              scan_en,
  input  logic              rotation_valid,     // n+3079
  input  logic              rotation_first,
  input  logic              rotation_last,
  input  logic [31:0]       rotation_z1,        // n+3080 to n+3082
  input  logic [31:0]       rotation_z2,        // n+3079 to n+3081
  input  layer_factors_t    rotation_factors,   // n+3077 to n+3079
  input  logic [15:0]       pending_radius,
  input  logic              table_req_valid,    // t+5
  input  logic              table_req_write,
  input  logic [7:0]        table_req_index,
  input  logic [47:0]       table_req_wdata,
  output logic              table_rsp_valid,    // t+7 or t+8
  output logic [47:0]       table_rsp_rdata,
  output logic              broadcast_valid,    // n+3086
  output engine_broadcast_t broadcast,          // n+3086 to n+3088
  output logic [6*K-1:0]    broadcast_offset,
  output logic [15:0]       radius,             // n+3091 to n+3093
  output logic              tag_valid,          // n+3093
  output logic              tag_first,
  output logic              tag_last,
  output logic [12*K-1:0]   tag_labels          // candidate k in 12k+11:12k, n+3092 to n+3094
);

  // Vectors arrive at least three cycles apart, so a register that loads
  // with its stage keeps the vector for three cycles. Later stages read it
  // there without a copy.

  // RESET AND STAGE VALIDS
  logic        local_reset_n;
  logic [13:0] stage_valid;   // bit i holds the vector in cycle n+3080+i
  logic [13:0] stage_first;
  logic [13:0] stage_last;

  always_ff @(posedge clk) begin
    local_reset_n <= rst_n_q;
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[12:0], rotation_valid};
      stage_first <= {stage_first[12:0], rotation_first};
      stage_last <= {stage_last[12:0], rotation_last};
    end
  end

  assign broadcast_valid = stage_valid[6];
  assign tag_valid = stage_valid[13];
  assign tag_first = stage_first[13];
  assign tag_last = stage_last[13];

  // CLOCK GATES
  logic clock_scale;
  logic clock_slice;
  logic clock_error;
  logic clock_entry;
  logic clock_broadcast;
  logic clock_label_early;
  logic clock_label_late;
  logic clock_hold;
  logic read_issued;
  logic hold_load;

  clock_gate u_gate_scale (
    .clk         (clk),
    .enable      (rotation_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_scale)
  );

  clock_gate u_gate_slice (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (clock_slice)
  );

  clock_gate u_gate_error (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (clock_error)
  );

  clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (clock_entry)
  );

  clock_gate u_gate_broadcast (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (clock_broadcast)
  );

  clock_gate u_gate_label_early (
    .clk         (clk),
    .enable      (stage_valid[8]),
    .test_enable (scan_en),
    .gated_clk   (clock_label_early)
  );

  clock_gate u_gate_label_late (
    .clk         (clk),
    .enable      (stage_valid[11]),
    .test_enable (scan_en),
    .gated_clk   (clock_label_late)
  );

  clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (clock_hold)
  );

  // LAYER-2 ESTIMATE
  logic signed [15:0] z2_i;
  logic signed [15:0] z2_q;
  logic signed [33:0] product_i;
  logic signed [33:0] product_q;
  logic signed [10:0] estimate_i;
  logic signed [10:0] estimate_q;
  logic signed [15:0] scale_z2_i;
  logic signed [15:0] scale_z2_q;
  logic [15:0]        scale_r11;
  logic [15:0]        scale_r22;
  logic signed [15:0] scale_r12_i;
  logic signed [15:0] scale_r12_q;
  logic [15:0]        scale_inv11;

  assign z2_i = rotation_z2[15:0];
  assign z2_q = rotation_z2[31:16];
  assign product_i = 34'sd4 * z2_i * $signed({1'b0, rotation_factors.inv22});
  assign product_q = 34'sd4 * z2_q * $signed({1'b0, rotation_factors.inv22});

  always_ff @(posedge clock_scale) begin
    estimate_i <= limit_estimate(24'($signed(product_i[33:20])));
    estimate_q <= limit_estimate(24'($signed(product_q[33:20])));
    scale_z2_i <= z2_i;
    scale_z2_q <= z2_q;
    scale_r11 <= rotation_factors.r11;
    scale_r22 <= rotation_factors.r22;
    scale_r12_i <= rotation_factors.r12_i;
    scale_r12_q <= rotation_factors.r12_q;
    scale_inv11 <= rotation_factors.inv11;
  end

  // SLICE AND TABLE INDEX
  logic [5:0] s2_index_i;
  logic [5:0] s2_index_q;
  logic [7:0] table_index;

  always_ff @(posedge clock_slice) begin
    s2_index_i <= slice_index(estimate_i);
    s2_index_q <= slice_index(estimate_q);
    table_index <= {border_class(slice_index(estimate_i)), border_class(slice_index(estimate_q)),
                    position_code(estimate_i), position_code(estimate_q)};
  end

  // RESIDUAL AND ERROR OF THE SLICED POINT
  logic signed [15:0] z1_i;
  logic signed [15:0] z1_q;
  logic signed [6:0]  s2_i;
  logic signed [6:0]  s2_q;
  logic signed [23:0] u0_i;
  logic signed [23:0] u0_q;
  logic signed [23:0] e2_i;
  logic signed [23:0] e2_q;
  logic [5:0]         error_s2_index_i;
  logic [5:0]         error_s2_index_q;
  logic [15:0]        error_r11;
  logic [15:0]        error_r22;
  logic signed [15:0] error_r12_i;
  logic signed [15:0] error_r12_q;
  logic [15:0]        error_inv11;

  assign z1_i = rotation_z1[15:0];
  assign z1_q = rotation_z1[31:16];
  assign s2_i = level_of_index(s2_index_i);
  assign s2_q = level_of_index(s2_index_q);

  always_ff @(posedge clock_error) begin
    u0_i <= 24'sd4 * z1_i - (scale_r12_i * s2_i - scale_r12_q * s2_q);
    u0_q <= 24'sd4 * z1_q - (scale_r12_i * s2_q + scale_r12_q * s2_i);
    e2_i <= 24'sd4 * scale_z2_i - $signed({1'b0, scale_r22}) * s2_i;
    e2_q <= 24'sd4 * scale_z2_q - $signed({1'b0, scale_r22}) * s2_q;
    error_s2_index_i <= s2_index_i;
    error_s2_index_q <= s2_index_q;
    error_r11 <= scale_r11;
    error_r22 <= scale_r22;
    error_r12_i <= scale_r12_i;
    error_r12_q <= scale_r12_q;
    error_inv11 <= scale_inv11;
  end

  // TABLE PORT
  // Priority is the list read, then the held access, then the new request.
  logic        list_read;
  logic        hold_valid;
  logic        hold_write;
  logic [7:0]  hold_index;
  logic [47:0] hold_wdata;
  logic        serve_hold;
  logic        serve_request;
  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_index;
  logic [47:0] port_wdata;
  logic [47:0] table_read_data;
  logic        request_read_issued;

  assign list_read = stage_valid[3];
  assign serve_hold = ~list_read & hold_valid;
  assign serve_request = ~list_read & ~hold_valid & table_req_valid;
  assign hold_load = table_req_valid & ~serve_request & (~hold_valid | serve_hold);
  assign port_enable = list_read | hold_valid | table_req_valid;
  assign port_write = serve_hold ? hold_write : serve_request & table_req_write;
  assign port_index = list_read ? table_index : serve_hold ? hold_index : table_req_index;
  assign port_wdata = serve_hold ? hold_wdata : table_req_wdata;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      hold_valid <= 1'b0;
      read_issued <= 1'b0;
      request_read_issued <= 1'b0;
      table_rsp_valid <= 1'b0;
    end else begin
      hold_valid <= (hold_valid & ~serve_hold) | hold_load;
      read_issued <= port_enable & ~port_write;
      request_read_issued <= (serve_hold & ~hold_write) | (serve_request & ~table_req_write);
      table_rsp_valid <= request_read_issued;
    end
  end

  always_ff @(posedge clock_hold) begin
    hold_write <= table_req_write;
    hold_index <= table_req_index;
    hold_wdata <= table_req_wdata;
  end

  sram_256x48 u_table (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_index),
    .write_data (port_wdata),
    .read_data  (table_read_data)
  );

  // The macro output is registered at its pins for list reads and responses alike.
  logic [47:0] entry;

  always_ff @(posedge clock_entry) begin
    entry <= table_read_data;
  end

  assign table_rsp_rdata = entry;

  // CANDIDATES AND BROADCAST
  logic [6*K-1:0]  offsets;
  logic [12*K-1:0] labels;

  always_comb begin
    for (int k = 0; k < K; k++) begin
      logic signed [2:0] offset_i;
      logic signed [2:0] offset_q;
      logic [5:0]        candidate_i;
      logic [5:0]        candidate_q;
      if (k == 0) begin
        offset_i = 3'sd0;
        offset_q = 3'sd0;
      end else begin
        offset_i = entry[6*(k-1)+3 +: 3];
        offset_q = entry[6*(k-1) +: 3];
      end
      candidate_i = clamp_index(error_s2_index_i, offset_i);
      candidate_q = clamp_index(error_s2_index_q, offset_q);
      offsets[6*k +: 6] = {3'(candidate_i - error_s2_index_i), 3'(candidate_q - error_s2_index_q)};
      labels[12*k +: 12] = {gray_code(candidate_i), gray_code(candidate_q)};
    end
  end

  logic [12*K-1:0] broadcast_labels;

  always_ff @(posedge clock_broadcast) begin
    broadcast.u0_i <= u0_i;
    broadcast.u0_q <= u0_q;
    broadcast.e2_i <= e2_i;
    broadcast.e2_q <= e2_q;
    broadcast.r12_i <= error_r12_i;
    broadcast.r12_q <= error_r12_q;
    broadcast.r22 <= error_r22;
    broadcast.inv11 <= error_inv11;
    broadcast.r11 <= error_r11;
    broadcast_offset <= offsets;
    broadcast_labels <= labels;
  end

  // LABELS FOR THE LLR UNIT
  logic [12*K-1:0] early_labels;

  always_ff @(posedge clock_label_early) begin
    early_labels <= broadcast_labels;
  end

  always_ff @(posedge clock_label_late) begin
    tag_labels <= early_labels;
  end

  // RADIUS
  // The working radius changes when the first vector of a frame reaches it
  // and is broadcast to the engines with every vector.
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      radius <= METRIC_MAX;
    end else if (stage_valid[10] & stage_first[10]) begin
      radius <= pending_radius;
    end
  end

  function automatic logic [5:0] clamp_index(input logic [5:0] index, input logic signed [2:0] offset);
    logic signed [7:0] sum;
    sum = $signed({2'b00, index}) + 8'(offset);
    if (sum > 8'sd63) begin
      return 6'd63;
    end
    if (sum < 8'sd0) begin
      return 6'd0;
    end
    return sum[5:0];
  endfunction

endmodule
