// Shared constants, bundles and fixed-point functions of the detector.
package sd_pkg;

  // FACTOR SET FIELDS
  localparam int FIELD_G11_I = 0;
  localparam int FIELD_G11_Q = 1;
  localparam int FIELD_G12_I = 2;
  localparam int FIELD_G12_Q = 3;
  localparam int FIELD_G21_I = 4;
  localparam int FIELD_G21_Q = 5;
  localparam int FIELD_G22_I = 6;
  localparam int FIELD_G22_Q = 7;
  localparam int FIELD_R11 = 8;
  localparam int FIELD_R22 = 9;
  localparam int FIELD_R12_I = 10;
  localparam int FIELD_R12_Q = 11;
  localparam int FIELD_INV11 = 12;
  localparam int FIELD_INV22 = 13;
  localparam int SET_FIELDS = 14;
  localparam int SET_WIDTH = 16 * SET_FIELDS;

  // METRICS AND LLRS
  localparam logic [15:0] METRIC_MAX = 16'hFFFF;
  localparam int LABEL_BITS = 24;
  localparam int LLR_WIDTH = 6;
  localparam int LLR_LIMIT = 31;

  // BUNDLES
  typedef struct packed {
    logic [15:0]        r11;
    logic [15:0]        r22;
    logic signed [15:0] r12_i;
    logic signed [15:0] r12_q;
    logic [15:0]        inv11;
    logic [15:0]        inv22;
  } layer_factors_t;

  typedef struct packed {
    logic signed [23:0] u0_i;             // 4 z1 - R12 s2
    logic signed [23:0] u0_q;
    logic signed [23:0] e2_i;             // 4 z2 - R22 s2
    logic signed [23:0] e2_q;
    logic signed [15:0] r12_i;
    logic signed [15:0] r12_q;
    logic [15:0]        r22;
    logic [15:0]        inv11;
    logic [15:0]        r11;
  } engine_broadcast_t;

  // FUNCTIONS
  function automatic logic [15:0] set_field(input logic [SET_WIDTH-1:0] set, input int field);
    return set[16*field +: 16];
  endfunction

  function automatic logic [5:0] gray_code(input logic [5:0] index);
    return index ^ (index >> 1);
  endfunction

  // 2 i - 63 is 2 i + 1 - 64, which only inverts the top bit.
  function automatic logic signed [6:0] level_of_index(input logic [5:0] index);
    return {~index[5], index[4:0], 1'b1};
  endfunction

  // The slicer and the position code depend only on the estimate clamped to
  // [-1024, 1023], so the datapath keeps that range after each estimate.
  function automatic logic signed [10:0] limit_estimate(input logic signed [23:0] estimate);
    if (estimate > 24'sd1023) begin
      return 11'sd1023;
    end
    if (estimate < -24'sd1024) begin
      return -11'sd1024;
    end
    return estimate[10:0];
  endfunction

  function automatic logic [5:0] slice_index(input logic signed [10:0] estimate);
    return {~estimate[10], estimate[9:5]};
  endfunction

  function automatic logic [1:0] position_code(input logic signed [10:0] estimate);
    return estimate[4:3];
  endfunction

  function automatic logic [1:0] border_class(input logic [5:0] index);
    if (index == 6'd63) begin
      return 2'd1;
    end
    if (index == 6'd0) begin
      return 2'd2;
    end
    return 2'd0;
  endfunction

  // At either edge both directions give the same inner neighbour.
  function automatic logic [5:0] neighbour_index(input logic signed [10:0] estimate);
    logic [5:0] index;
    index = slice_index(estimate);
    if (index == 6'd63) begin
      return 6'd62;
    end
    if (index == 6'd0) begin
      return 6'd1;
    end
    return estimate[4] ? index + 6'd1 : index - 6'd1;
  endfunction

  // sat16 of the clamped square, which saturates from a magnitude of 16384.
  function automatic logic [15:0] square_metric(input logic signed [23:0] error);
    logic signed [14:0] bounded;
    logic [29:0]        product;
    bounded = error[14:0];
    product = 30'(bounded * bounded);
    if (error >= 24'sd16384 || error <= -24'sd16384) begin
      return METRIC_MAX;
    end
    return product[27:12];
  endfunction

  function automatic logic [15:0] saturate_metric(input logic [17:0] sum);
    return (sum > 18'(METRIC_MAX)) ? METRIC_MAX : sum[15:0];
  endfunction

endpackage
